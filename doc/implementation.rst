Implementation notes
====================

These notes record how the design was sized and laid out, and the figures
that decided it. Each figure names the run that made it; the runs are kept in
``runs/``.

Size and the number of taps
---------------------------

``TAPS`` sets the number of complex multiply lanes in each partition and is
the main size lever. The plan allowed 8 to 16 taps, planned 12, to be set
after trial synthesis to come nearest 18,000 cells per partition. Trial
synthesis of the whole partition at the slow corner, with registers kept and
clock gates instantiated, gave the following (run ``trial-synthesis``).

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells
     - registers
     - area, um2, with the two SRAMs
   * - 8
     - 30,016
     - 4,424
     - 628,717
   * - 12
     - 38,174
     - 5,297
     - 744,165
   * - 16
     - 45,998
     - 6,165
     - 857,018

Each tap costs about 2,000 cells, of which a 16 x 16 multiplier with its two
register stages is about 1,350. The mixer (3,800 cells with its table) and
the three half-band stages (5,800) are fixed costs. ``TAPS`` = 8 is therefore
the default, and the planned size is corrected to about 30,000 cells per
partition. The design was neither padded nor cut to reach a figure.

The top's own logic synthesizes to 10,446 cells (run ``trial-synthesis``),
against a planned 15,000, with the estimator at about 7,500 of them.

The channel filter, added before RTL freeze to reject the neighbouring
carriers, brings the partition to 35,127 cells and 5,638 registers
(725,955 um2 with the SRAMs), under the partition's ceiling of 36,000. The
frozen top synthesizes to 10,547 cells. The total is then about
4 x 35,100 + 10,500 = 151,000 cells and 10 SRAMs, against a planned 87,000.
The difference comes from the partitions.

With 8 taps the window spans eight samples around the echo peak, and the
estimator's ``lead`` is 4. The reference buffer still covers loop delays up
to 1,016 samples (138 us).

Release 1.1 as a change on the routed top
-----------------------------------------

Release 1.1 changes the realign command (design review F2) and nothing
else. The partition and its database stayed exactly as released, and all
four instances kept using it. The top's change was made as a functional ECO
on the released top's routed database, as make rebuilt it for release 1.0,
so that every release cell kept its place and every untouched net its wires.
The stage that did this exists at commit 709c0c2 only, and ``make release``
there rebuilds release 1.1 with it.

At that commit the released files stay as they are. The patches in ``eco/``
(RTL, model and bench) are applied to a copy of ``rtl/``, ``tb/``,
``model/`` and ``tests/`` in the build folder, and the change is built from
that copy in these steps.

#. The patched top is synthesized with the release's script and libraries,
   on the partition's routed views.
#. The cells that differ are found by function, against the routed
   netlist of the release, because synthesis names its combinational cells
   afresh on every run and the layout buffers, sizes and renames them.
   Registers, ports and macro pins keep their names in both netlists and are
   the cut points. Every net of both netlists is simulated on the same random
   values at the cut points (and on every value where a net depends on 14
   cut points or fewer), and a patched net is taken from the release where a
   release net has the same values. Each register, clock gate, macro or port
   input whose net differs is rebuilt from the patched netlist back to nets
   that the release has, and release cells that then drive nothing are
   removed. The scan pins, the lockup latch and the scan outputs, which only
   the layout has, must keep the release's function. The sign-off's
   equivalence check then proves the changed layout against the patched
   synthesis.
#. The changes go into the routed database with every release cell held in
   place. A new cell starts at the centre of the cells that it joins over
   nets of a few pins and is legalized onto free sites, where fill cells give
   way. A new input on a net that the layout buffered (a clock, a reset or a
   repaired net) joins the nearest branch of the same polarity that has room
   for one more load, and a net that the new loads would take over the
   fanout limit gets a buffer for them. Only the touched nets are routed, and
   the free sites are filled again.
#. The release's final stage, views, flat timing, simulation checks and
   sign-off run on the result, with the release's frozen layout as the
   reference of the frozen check.

In release 1.1 the new status register does not join a scan chain. Joining
it would re-stitch one of the top's chains on the routed layout and change
that chain's length and order, and with them the released test patterns, for
one register that the ring reads and clears. Its faults are left to the
functional test, whose realign runs read and clear bit 5. The scan flush of
all 20 chains on the changed netlist shows that the chains are those of the
release.

From release 1.2 on, the realign change stands in ``rtl/``, ``model/`` and
``tb/``, and both levels are laid out again from them. The status register
is then placed and stitched like every other register of the top, and the
scan flush names no flip-flop outside the chains but the spare flip-flops
(Spare cells below).

Spare cells
-----------

The layout carries the spare cells that the specification plans (Spare
cells) through three scripts in ``flow/``, which share the cell table and
the procedures of ``spares.tcl``.

#. ``add_spares.tcl`` reads synthesis's ``LEVEL_synthesized.v`` and writes
   ``LEVEL.v`` in the same folder with the groups ``spare_g00`` and on. This
   is the netlist that the sign-off and the equivalence checks compare with.
   The cells of a group, and the order in which its three low ties share the
   21 tied inputs (7 each, the flip-flop's ``CLK`` and ``D`` among them), are
   the table in ``spares.tcl``.
#. The layout starts from ``LEVEL_synthesized.v``, without the spares. After
   global placement, ``place_spares.tcl`` adds the same groups with the same
   procedure, joins them to the supply nets, marks every spare cell and tie
   net dont_touch and puts each group as a block of three rows at its point,
   ahead of the chain stitching. The legalization that follows puts the cells
   on sites around it. The removal of unloaded cells, the buffer repairs and
   the resizer leave the spares alone.
#. The placed check (``check_placed.tcl``), the floorplan check and both
   layout pictures count the spares by type and give each group's place and
   its distance to the nearest group. The placed check also finds every
   spare input on its group's ties.

Because the spares join after global placement, the placer sees the
synthesized netlist alone, and a level's placement is that of the same
netlist without spares except next to the groups. Added to the netlist
before placement, the same spares moved the partition's registers by a
median of 220 to 470 um and cost it about 0.4 ns of setup (runs
spare-cells and spare-cells-tied).

The spare flip-flops stay plain. The scan swap and the stitching pass over
every cell whose name begins with ``spare_``, and the scan checks accept a
flip-flop outside the chains under that prefix alone.

Each level's flow settings give the plan:

.. list-table::
   :header-rows: 1

   * - setting
     - partition
     - top
   * - ``SPARE_GRID``, columns and rows of the spread groups
     - 5 4, over the core below the SRAMs' keep-out
     - 4 2, along the band
   * - ``SPARE_STAGGER``, shift of every second row in column pitches
     - 0
     - 0.5
   * - ``SPARE_BESIDE``, one entry of name prefixes for each dense group
     - 8
     - 6

A group that would overlap a placement blockage, a fence, a macro or another
group takes the nearest place clear of them. A metal-only change that uses a
spare must first lift dont_touch from the cell and from its tie net, because
the database refuses to reconnect either while it is set.
