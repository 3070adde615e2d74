Integration notes
=================

These notes are for you if you place ``echo_canceller`` in the chip. The
interface description gives every port and register, and the specification
gives the behaviour behind them.

Placement and pins
------------------

The block is a rectangle of 2439.84 x 2804.76 um. Its clocks and core reset
enter on the north edge in the middle, the converter bus and the scan inputs
on the west edge, the framer bus and the scan outputs on the east edge, and
the ring on the south edge in the middle. Place it with the converter block
against its west edge. The framer sits at the chip's far corner, so route
``framer_slot`` and the framer bus with repeaters and keep the delays within
the budgets below. The pin map among the hand-off views gives each pin's edge,
layer and position.

The chip carries two of these blocks, one per antenna branch. Give them
different ``ring_node_id`` values and chain them on one ring.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - what the block needs
   * - ``core_clk``
     - 118 MHz, with the same insertion delay to the converter and framer
       as to the block's registers, because the port budgets count from the
       mean clock arrival at the registers
   * - ``ring_clk``
     - 25 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - asynchronous, active low, held low for at least 160 ns (4 ``ring_clk``
       cycles, 19 ``core_clk`` cycles)
   * - ``ring_rst_n``
     - asynchronous, active low, held low for at least 160 ns (4 ``ring_clk``
       cycles)
   * - ``scan_en``, ``test_mode``
     - 0 in functional mode; both 1 while scan shifts at 25 MHz

The minimum reset lengths are the specification's (section Resets, under
Clocks, resets and modes). Each side of the register bridge sees the other
side's reset through a synchronizer of its own clock, so a reset must last
three cycles of the slower clock, plus one for margin. The partitions'
resets come from the top's core reset root, and you never drive them. After
``core_rst_n`` rises, the block marks register packets ``busy`` until the
third or fourth ring edge, so let the ring host wait or repeat them. The
interface description gives the window.

Clock insertion delay
---------------------

The table gives the clock trees of release 1.4's layout (run
``signoff-10``), from the routed reports of each level
(``make carrier_canceller-final`` and ``make echo_canceller-final``), each
corner on its own extraction: max RC at the slow corner, nominal at typical
and min RC at the fast corner. The partition's figures run from its own
``core_clk`` pin, the top's from its clock ports. Macros and clock gates are
not counted among the flip-flops, and neither are the spare flip-flops,
whose clocks are tied.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - corner
     - flip-flops
     - insertion delay, ns
     - mean, ns
     - skew, ns
   * - ``carrier_canceller``
     - ``core_clk``
     - slow
     - 5,686
     - 1.644 to 1.914
     - 1.789
     - 0.270
   * - ``carrier_canceller``
     - ``core_clk``
     - typical
     - 5,686
     - 0.984 to 1.157
     - 1.078
     - 0.173
   * - ``carrier_canceller``
     - ``core_clk``
     - fast
     - 5,686
     - 0.606 to 0.716
     - 0.668
     - 0.110
   * - ``echo_canceller``
     - ``core_clk``
     - slow
     - 3,163
     - 2.365 to 2.762
     - 2.572
     - 0.397
   * - ``echo_canceller``
     - ``core_clk``
     - typical
     - 3,163
     - 1.411 to 1.632
     - 1.537
     - 0.220
   * - ``echo_canceller``
     - ``core_clk``
     - fast
     - 3,163
     - 0.861 to 0.995
     - 0.938
     - 0.134
   * - ``echo_canceller``
     - ``ring_clk``
     - slow
     - 72
     - 1.085 to 1.244
     - 1.140
     - 0.159
   * - ``echo_canceller``
     - ``ring_clk``
     - typical
     - 72
     - 0.656 to 0.740
     - 0.686
     - 0.084
   * - ``echo_canceller``
     - ``ring_clk``
     - fast
     - 72
     - 0.414 to 0.449
     - 0.427
     - 0.035

In the top, ``core_clk`` reaches the four partitions' clock pins at 0.754 to
0.801 ns (slow), 0.461 to 0.491 ns (typical) and 0.292 to 0.313 ns (fast),
through a feed buffer, a delay buffer and a driver for each partition, all
kept through the tree. Adding the partition's own mean, a partition's
flip-flops see the clock between 29 ps before and 18 ps after the top's mean
at the slow corner, 2 to 32 ps after it at the typical corner and 22 to 43 ps
after it at the fast corner. The sum is approximate, because the partition's
own figures were taken with the SDC's driving cell at its pin.

The hand-off SDCs hold the derated arrivals of the table under Hand-off
constraints, whose means lie within 2 ps of the ones above. The sign-off's
clock check gives its own means from its timing of the same layout, as
below (run ``signoff-10``, the same in both modes). They differ from the
routed reports by up to 66 ps (the top's ``core_clk`` at the slow corner),
and no hand-off figure uses them.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - slow mean, ns
     - typical mean, ns
     - fast mean, ns
   * - ``carrier_canceller``
     - ``core_clk``
     - 1.795
     - 1.093
     - 0.690
   * - ``echo_canceller``
     - ``core_clk``
     - 2.506
     - 1.508
     - 0.929
   * - ``echo_canceller``
     - ``ring_clk``
     - 1.088
     - 0.659
     - 0.415

Interface budgets
-----------------

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside the block
     - clock
   * - ``conv_data``, ``conv_valid``
     - at most 3.80 ns
     - ``core_clk``
   * - ``framer_slot`` in, ``framer_data``, ``framer_index``, ``framer_valid``
       out
     - at most 5.50 ns
     - ``core_clk``
   * - ``ring_in_data``, ``ring_in_frame`` in, ``ring_out_data``,
       ``ring_out_frame`` out
     - at most 20 ns
     - ``ring_clk``

The framer must grant at least four slots in every 16 consecutive cycles.
The converter must deliver a sample in every second cycle.

Partition port budgets
----------------------

You need these budgets only if you time ``carrier_canceller`` on its own,
with its hand-off views. One set holds for all four placed instances, because every
partition port except ``core_rst_n``, ``test_mode``, ``scan_en`` and the chain
ends is registered next to its pin, and the top drives and captures it from a
register next to the same pin. Each side of such a path has half of what the
uncertainty leaves of the period: (8.47 - 0.25) / 2 = 4.11 ns in the
functional mode and (40.0 - 0.25) / 2 = 19.875 ns in scan shift. The minimum
is 0, as if the other side's register stood at the pin.

Every delay is against ``core_clk`` and counts from the mean arrival of
``core_clk`` at the partition's flip-flops, not from its clock pin. The
hand-off SDC gives the same budgets as plain figures with that arrival taken
in (1.8767 ns for ``-max`` at the slow corner, 0.6343 ns for ``-min`` at the
fast corner, on release 1.4's layout in run ``signoff-10``). Inputs are driven
by ``sg13g2_buf_4`` (``sg13g2_buf_8`` for
``core_clk``, ``core_rst_n``, ``scan_en`` and ``test_mode``), and each output
drives 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - delay outside, max / min, ns
     - hand-off SDC, ``-max`` / ``-min``, ns
   * - inputs ``wide_data``, ``wide_valid``, ``slot_start``,
       ``pilot_symbol``, ``delay_value``, ``delay_load``, ``cfg_select``,
       ``cfg_write``, ``cfg_address``, ``cfg_wdata``, ``scan_in``
     - func
     - 4.11 / 0
     - 5.9867 / 0.6343
   * - the same inputs
     - shift
     - 19.875 / 0
     - 21.7517 / 0.6343
   * - input ``scan_en``
     - func
     - 4.11 / 0
     - 5.9867 / 0.6343
   * - outputs ``cleaned_data``, ``cleaned_valid``, ``received_data``,
       ``received_valid``, ``cfg_rdata``, ``scan_out``
     - func
     - 4.11 / 0
     - 2.2333 / -0.6343
   * - the same outputs
     - shift
     - 19.875 / 0
     - 17.9983 / -0.6343
   * - input ``core_rst_n``
     - func
     - at most 8.47 ns to the reset synchronizer, clock latency ignored,
       no hold check
     - the same
   * - input ``core_rst_n``
     - shift
     - at most 40.0 ns to every flip-flop through the bypass, no hold check
     - the same
   * - inputs ``test_mode`` (0 in func, 1 in shift), ``scan_en`` (1 in shift)
     - both
     - held constant, not timed
     - the same

The boundary timing of run ``boundary-1`` found every instance's boundary
paths on the views of an earlier layout within 8 ps of flat timing. It was
not run on release 1.4's layout.

Carrier spacing and the pilot
-----------------------------

Carriers on one branch may sit at 5 MHz spacing, because the channel filter
rejects a neighbour's traffic by at least 49.3 dB. The pilot is different.
Every partition adds the same pilot, white over the 7.375 MHz of its carrier
rate, so a neighbour's pilot spreads from 1.31 to 8.69 MHz away from this
carrier's centre, and the part inside this carrier's band passes the channel
filter like the wanted signal. The block therefore needs one of the following
at integration.

- The master limits each carrier's echo to +-2.5 MHz around its centre. A
  neighbour's pilot echo then reaches d[n] at -26.4 dB against the carrier's
  own pilot echo.
- Otherwise, you accept a neighbour's pilot echo in ``cleaned_data`` and in
  the searches, at the levels below, and set ``threshold`` with it counted in
  a search's mean.

If a neighbour's pilot echo returns white across its own carrier rate, with
the same pilot level and echo coupling as this carrier's, the shares of pilot
power that reach d[n] are as follows (the model's test of the neighbour's
pilot, ``test_neighbour_pilot_reaches_d``).

.. list-table::
   :header-rows: 1

   * - pilot
     - share at d[n]
     - against the own pilot echo
   * - the carrier's own
     - 0.680
     - 0 dB
   * - one neighbour at 5 MHz
     - 0.159, of which 0.138 inside +-2.25 MHz
     - -6.3 dB
   * - neighbours at both sides
     - 0.318
     - -3.3 dB

A neighbour's pilot echo is this carrier's pilot turned by 5 MHz, so its
correlation with the pilot adds no coherent term at any lag of a search and
it is uncorrelated with the canceller's reference. It therefore moves neither
the estimator's peak nor the taps. It cannot be cancelled either. It reaches
``cleaned_data`` and the base station inside the carrier, and it raises the
mean magnitude of a search, so the peak-to-mean ratio of a carrier without
traffic falls.

Power
-----

The block's supply pins are its TopMetal2 straps. The static drop limit of
3% per rail is shared out as 1.0% in the top's grid and 2.0% inside each
partition, each measured from its level's own supply pins.

The sign-off measures the power on the ``workload`` test (seed 1) in the
functional mode at the typical corner (1.20 V, 25 C), with ``core_clk`` at
8.47 ns and ``ring_clk`` at 40 ns, on the routed netlist and its extracted
wires. The activity comes from a simulation without cell delays, so glitch
power is left out. The top counts each partition with the figure of the
partition's own run.

The sign-off's figure under-counts the SRAMs. It weighs the energy of each
SRAM's clock pin as if the enables ``A_MEN``, ``A_WEN`` and ``A_REN`` were
independent, but the RTL drives ``A_REN`` as ``A_MEN`` and not ``A_WEN``, so
a read is as likely as ``A_REN`` is high (run ``power-analysis``). Weighed as
their pins are driven, each reference buffer SRAM draws 0.86 mW more and each
estimator SRAM 1.02 mW more, which adds 1.71 mW to each partition and
8.88 mW to the block in release 1.2. From release 1.3 on, the estimator
SRAMs are accessed once in 16 dwell slots, and each draws 0.28 mW more than
the sign-off's figure, so the block draws 7.42 mW more in releases 1.3 to
1.5. Budget the chip's power with the figure as driven.

.. list-table::
   :header-rows: 1

   * - release
     - run
     - partition, sign-off, mW
     - partition, SRAMs as driven, mW
     - top's own logic and SRAMs, sign-off, mW
     - whole block, sign-off, mW
     - whole block, SRAMs as driven, mW
   * - 1.0
     - ``signoff-6``
     - 27.90
     - 29.61
     - 15.86
     - 127.46
     - 136.34
   * - 1.2
     - ``signoff-8``
     - 24.87
     - 26.59
     - 14.53
     - 114.02
     - 122.90
   * - 1.3
     - ``signoff-9``
     - 24.76
     - 26.47
     - 6.76
     - 105.79
     - 113.20
   * - 1.4
     - ``signoff-10``
     - 25.09
     - 26.80
     - 6.61
     - 106.96
     - 114.38
   * - 1.5
     - ``signoff-11``
     - 25.09
     - 26.80
     - 6.68
     - 107.03
     - 114.45

The figures as driven come from ``make power-breakdown`` on the sign-off of
each run (the breakdowns of runs ``release-3``, which rebuilt release 1.0's
layout unchanged, ``signoff-8`` to ``signoff-11``). Release
1.1 changed only the top's realign logic and drew 127.47 mW (run
``signoff-7``). The average current at 1.20 V is as follows.

.. list-table::
   :header-rows: 1

   * - release
     - run
     - sign-off's figure, mA
     - SRAMs as driven, mA
   * - 1.2
     - ``signoff-8``
     - 95.0
     - 102.4
   * - 1.3
     - ``signoff-9``
     - 88.2
     - 94.3
   * - 1.4
     - ``signoff-10``
     - 89.1
     - 95.3
   * - 1.5
     - ``signoff-11``
     - 89.2
     - 95.4

The power of releases 1.2, 1.3 and 1.4 splits into the sign-off's classes as
follows (runs ``signoff-8``, ``signoff-9`` and ``signoff-10``). The clock
column holds the clock gates as well as the tree. The spare cells of release
1.4 draw only leakage, 50 nW in a partition and 25 nW in the top's own
logic, because their inputs and their flip-flops' clocks are tied
(specification, Spare cells).

.. list-table::
   :header-rows: 1

   * - release
     - level
     - total, mW
     - clock tree and gates, mW
     - flip-flops, mW
     - other logic, mW
     - macros, mW
     - leakage, mW
   * - 1.2
     - ``carrier_canceller``
     - 24.87
     - 3.18
     - 11.62
     - 9.41
     - 0.66 (two SRAMs)
     - 0.009
   * - 1.2
     - ``echo_canceller``, whole block
     - 114.02
     - 1.92
     - 3.20
     - 1.32
     - 107.58 (four partitions at 24.87, and the remaining 8.09 in the two
       estimator SRAMs)
     - 0.004, without the partitions'
   * - 1.3
     - ``carrier_canceller``
     - 24.76
     - 3.12
     - 11.62
     - 9.35
     - 0.66 (two SRAMs)
     - 0.009
   * - 1.3
     - ``echo_canceller``, whole block
     - 105.79
     - 2.01
     - 3.37
     - 1.31
     - 99.09 (four partitions at 24.76, and the remaining 0.06 in the two
       estimator SRAMs)
     - 0.005, without the partitions'
   * - 1.4
     - ``carrier_canceller``
     - 25.09
     - 3.34
     - 11.64
     - 9.45
     - 0.66 (two SRAMs)
     - 0.009
   * - 1.4
     - ``echo_canceller``, whole block
     - 106.96
     - 1.90
     - 3.38
     - 1.27
     - 100.42 (four partitions at 25.09, and the remaining 0.07 in the two
       estimator SRAMs)
     - 0.005, without the partitions'

The sign-off computes the static drop from ideal supplies at each level's
pins: the partition's 16 VDD and 17 VSS pin shapes on TopMetal1, and the
top's 56 of each on TopMetal2. Release 1.4's worst drops are these (run
``signoff-10``).

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - limit
     - worst drop
     - at
   * - ``carrier_canceller``
     - VDD
     - 2.0%
     - 0.071% (0.852 mV)
     - ``rebuffer4034`` (1167.87, 903.25)
   * - ``carrier_canceller``
     - VSS
     - 2.0%
     - 0.058% (0.695 mV)
     - ``clkbuf_leaf_97_core_clk`` (1179.06, 884.83)
   * - ``echo_canceller``
     - VDD
     - 1.0%
     - 0.067% (0.805 mV)
     - ``clkbuf_leaf_49_core_clk`` (48.07, 1307.60)
   * - ``echo_canceller``
     - VSS
     - 1.0%
     - 0.050% (0.595 mV)
     - ``_11917_`` (82.90, 1304.33)

The two levels' worst drops add up to 0.138% on VDD and 0.108% on VSS, far
inside the 3%. The dynamic drop was not computed.

Flat timing
-----------

The sign-off times the top with the partitions as their timing views.
``make echo_canceller-flat-timing`` times both levels flat instead: it links
the top's final netlist with the partition's, reads the top's SPEF of the
corner and the partition's on each instance path, and times the mode's
constraints on the built trees. It fails on an unlinked cell, a driver with
loads but without wires, or a negative slack. The spare cells' open outputs
(1,386 in the whole block) have neither loads nor wires and are only
counted. The flat timing of run ``signoff-10``, on the layout of release
1.4's views, gave the figures below.

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - setup WNS, ns
     - hold WNS, ns
     - inside each partition, setup / hold, ns
   * - slow
     - func
     - +0.498
     - +0.283
     - +1.170 / +0.397
   * - slow
     - shift
     - +16.561
     - +0.283
     - +32.700 / +0.397
   * - fast
     - func
     - +2.069
     - +0.116
     - +5.363 / +0.134
   * - fast
     - shift
     - +18.651
     - +0.116
     - +36.893 / +0.134

TNS is 0 in all four. The last column takes the worst path into the data
inputs (``D``) of each instance's registers, which is the same for all four
instances. The worst setup path (slow, func) runs inside the top's peak
tracker, from ``u_estimator.u_peak.even_real[1]`` to ``even_magnitude[23]``.
The worst hold path (fast) runs inside ``u_partition3``, from
``u_core.out_valid`` to the scan data input of ``u_core.total[7]``, so it is
not in the last column. Neither path crosses a partition boundary. The
sign-off's own timing gives the peak tracker's path +0.638 ns, 140 ps more
than flat timing, and the partition's hold path +0.103 ns, 13 ps less. On
release 1.0's layout, flat timing on the sign-off's own extraction matched
the sign-off's slack on the peak tracker's path to 1 ps (run
flat-extraction-1). The difference there came from the flow's extraction,
which carried 2.8% more capacitance than the sign-off's of the same layout.
That comparison was not repeated on release 1.4's layout.

Hand-off views
--------------

The views come from the layout that run ``signoff-6`` signed off at both
levels, and run ``handoff-sdc-1`` wrote the hand-off SDCs and arrival tables
from it. The release run of release 1.0 (run ``release-2``) rebuilt that
layout unchanged from a clean checkout and wrote the hand-off folder again;
no file in it names a path of the machine that built it. Release 1.1 keeps
the partition's views and changes the top's for the realign command. Its
views are those that ``make release`` writes at commit 709c0c2, where the
top's change stage put them in ``build/handoff/release_1.1`` beside release
1.0's. Release 1.4's views are those that run ``signoff-10`` wrote in
``build/handoff`` from the layout that it signed off. Take each release's
views from a build of its own commit, because the sources of later commits
describe the next release.

``make handoff`` builds what is missing of each level's layout,
writes the SDCs, times them against the project's (see below) and collects
the views in ``build/handoff``. The files are named after the level::

   build/handoff/carrier_canceller/
      carrier_canceller.gds  carrier_canceller.lef  carrier_canceller.v
      carrier_canceller_slow.lib  carrier_canceller_typical.lib  carrier_canceller_fast.lib
      carrier_canceller.spef  carrier_canceller_slow.spef  carrier_canceller_fast.spef
      carrier_canceller.sdc  carrier_canceller_shift.sdc  carrier_canceller_clock_arrival.csv
   build/handoff/echo_canceller/
      echo_canceller.gds  echo_canceller.lef  echo_canceller.v
      echo_canceller_slow.lib  echo_canceller_typical.lib  echo_canceller_fast.lib
      echo_canceller.spef  echo_canceller_slow.spef  echo_canceller_fast.spef
      echo_canceller.sdc  echo_canceller_shift.sdc  echo_canceller_clock_arrival.csv
      echo_canceller_pins.csv  echo_canceller_pins.rst

``make carrier_canceller-final`` and ``make echo_canceller-final`` write the
GDS, netlist and SPEFs, the ``-views`` targets the LEF and Liberty,
``make handoff-sdc`` the SDCs and arrival tables, and
``make echo_canceller-pin-map`` the pin map.

.. list-table::
   :header-rows: 1

   * - file
     - what you use it for
     - what it leaves out
   * - ``LEVEL.gds``
     - the routed layout, with the kit's pin and label layers, to merge into
       the chip; the partition's holds its two reference buffer SRAMs, the
       top's the four partitions and the two estimator SRAMs
     - metal fill; density was not checked at either level
   * - ``LEVEL.lef``
     - the abstract for the chip's floorplan and routing: size, signal pins
       with their antenna data, and the supply pins (TopMetal1 in the
       partition, TopMetal2 in the top)
     - the inside: each layer that the level uses is obstructed over the
       whole block, so nothing of the chip routes across it
   * - ``LEVEL_slow.lib``
     - timing at 1.08 V and 125 C, written on the max-RC extraction; time
       setup with it
     - as for every Liberty view: power, the scan shift mode, the driving
       cells, and ``test_mode``, which has no arc
   * - ``LEVEL_typical.lib``
     - timing at 1.20 V and 25 C, written on the nominal extraction
     - as above
   * - ``LEVEL_fast.lib``
     - timing at 1.32 V and -40 C (the SRAMs' at -55 C, the kit's fast SRAM
       corner), written on the min-RC extraction; time hold with it
     - as above
   * - ``LEVEL.v``
     - the final netlist, for LVS, simulation and flat timing; the top's
       holds the partitions as instances of ``carrier_canceller``, so read
       the partition's netlist with it
     - fill cells and antenna diodes (4 in the partition, 571 in the top in
       release 1.4), which are in the GDS only
   * - ``LEVEL.spef``
     - the nominal extraction of the level's own wires
     - the partitions' wires, which the top's does not hold; read the
       partition's SPEF on each instance path
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - the same wires at the max-RC and the min-RC corner, for setup at the
       slow and hold at the fast corner with the hand-off SDCs
     - any other change than the capacitance, which is the nominal one times
       1.12 or 0.88 through the ``*C_UNIT`` line alone; a reader that ignores
       the unit gets the nominal figures
   * - ``LEVEL.sdc``, ``LEVEL_shift.sdc``
     - the functional and the scan shift constraints, which a timer reads on
       their own, with figures for this layout (see below)
     - the typical corner; the figures fit setup at the slow corner and hold
       at the fast corner only
   * - ``LEVEL_clock_arrival.csv``
     - the early, mean and late clock arrival at the level's flip-flops for
       each mode, corner and clock, and the reference flip-flop with its
       early and late arrival, which the SDCs' figures hold
     - the typical corner, and the macros and clock gates, which are not in
       the mean
   * - ``echo_canceller_pins.csv``, ``echo_canceller_pins.rst``
     - the top's pin map: port, direction, bit, edge, layer and the pin's
       centre in um from the die's lower left corner
     - the supply pins, which the LEF gives; the partition has no pin map

Each timing view is written in a session of its own from the functional
constraints without their driving cells, so its arcs assume no driver. Add
your own drivers when you time the block. The top's views leave out the clock
crossing exceptions, so their arcs across the two clocks may be tighter than
the layout's. When you read a SPEF with the netlist, the timer warns that the
antenna diodes' pins are missing and leaves their capacitance out. It also
counts the spare cells' open outputs among the drivers without wires.

``make echo_canceller-pin-map`` fails if a port has no pin shape, if a pin
does not touch the die's edge, or if it sits on another edge than the top
ports table of the interface description gives.
``make echo_canceller-pin-map-bad`` shows it failing on a copy of the DEF with
three broken pins.

Hand-off constraints
--------------------

The project's constraints in ``constraints/`` give every port budget from
the mean clock arrival at the level's flip-flops. The sign-off's SDC helper
finds that arrival on the routed layout while the SDC is read, and names a
register near the mean as the reference pin of each port delay. These files
keep the helper, because they are the constraints that the sign-off judges,
and you can only read them where the sign-off is installed.

The hand-off SDCs hold the same clocks, case analysis, drivers, loads,
limits and exceptions, with each port delay as a plain figure against its
clock. The arrival is already in the figure: an input delay is the budget
plus the arrival, and an output delay is the budget less the arrival. The
partition's functional input budget of 4.11 ns, for example, becomes
``set_input_delay 5.9867 -max`` and its output budget becomes
``set_output_delay 2.2333 -max`` in release 1.4. The last command of each
file propagates the clocks, which the figures need.

Each arrival is the derated arrival at the flip-flop that the project's SDC
takes as its reference pin when OpenSTA reads it with the level's final
netlist and the corner's SPEF, as ``make handoff-sdc-timing`` does. The
figures take its late arrival for ``-max`` delays at the slow corner and its
early arrival for ``-min`` delays at the fast corner. In that reading the
SDC helper counts the clock pins of the SRAMs, and at the top those of the
four partitions, in its mean, so the reference flip-flop can lie a few
picoseconds from the mean over the flip-flops alone (3.0 ps for the top's
``core_clk`` at the slow corner in release 1.4). This method dates from run
``handoff-sdc-2``. Run ``signoff-10`` measured the arrivals below on release
1.4's final netlists with the max-RC and min-RC extraction, one session a
corner, and both modes gave the same figures. The means in the table leave
out the macros, the clock gates and the spare flip-flops.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - flip-flops
     - slow mean, ns
     - slow late at the reference, for ``-max``, ns
     - fast mean, ns
     - fast early at the reference, for ``-min``, ns
   * - ``carrier_canceller``
     - ``core_clk``
     - 5,686
     - 1.7875
     - 1.8767
     - 0.6678
     - 0.6343
   * - ``echo_canceller``
     - ``core_clk``
     - 3,163
     - 2.5705
     - 2.6959
     - 0.9376
     - 0.8898
   * - ``echo_canceller``
     - ``ring_clk``
     - 72
     - 1.1392
     - 1.1962
     - 0.4267
     - 0.4062

The top's bounds between its two clocks ignore clock latency, and the
sign-off's timer then also drops the reference pin's arrival from an output
delay. The top's functional hand-off SDC therefore gives each output a bound
of its own, which is the bound between the clocks less the arrival. In
release 1.4 these are 5.7741 ns from ``ring_clk`` to the outputs of
``core_clk`` and 7.2738 ns from ``core_clk`` to the ring outputs. In this
layout only ``scan_out[3]``, the end of a chain in the ring domain, has such
a path, and it keeps its budget.

``make handoff-sdc-timing`` reads every hand-off SDC alone in OpenSTA with the
level's netlist, libraries and the corner's SPEF, and the project's SDC in the
same setup. It compares each port's setup slack at the slow corner and its
hold slack at the fast corner. It fails if the hand-off SDC gives a port more
slack than the project's SDC by over 1 ps, or less slack by over 10 ps. In
run ``signoff-10``, as in run ``handoff-sdc-2``, every port of both levels,
in both modes and at both corners, lay within 0.1 ps of the project's SDC.
``make handoff-sdc-timing-bad`` shows the comparison failing on a copy of the
partition's SDC with its output delays 3 ps early (kinder) and on one with
its input delays 12 ps late (more pessimistic). ``make handoff`` runs the
comparison, and fails if a hand-off SDC still sources a file, calls the
helper, names a reference pin or holds an absolute path.

The hand-off SDCs of release 1.3's own folder were written before run
``handoff-sdc-2``, from arrivals that the layout tool measured on the routed
database. That database holds the antenna diodes, which the final netlist
lacks, and the layout tool's session of the SDC helper leaves the
partitions' clock pins out of its mean. At the top it therefore took another
reference flip-flop, whose late arrival of 3.0554 ns lies 6.1 ps after that
of the project's reference flip-flop in OpenSTA. Those SDCs are kinder than
the project's SDC at every output in setup and at every input in hold, and
more pessimistic at the other ports, by these amounts (a positive figure is
more slack with the hand-off SDC).

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - setup, inputs, ps
     - setup, outputs, ps
     - hold, inputs, ps
     - hold, outputs, ps
   * - ``carrier_canceller``
     - ``core_clk``
     - -1.5 to -1.4
     - +1.4 to +1.5
     - +0.3 to +0.4
     - -0.4 to -0.3
   * - ``echo_canceller``
     - ``core_clk``
     - -6.1 to -6.0
     - +6.0 to +6.1
     - +1.9 to +2.0
     - -2.0 to -1.9
   * - ``echo_canceller``
     - ``ring_clk``
     - -1.2 to -1.1
     - +1.1 to +1.2
     - +0.4 to +0.5
     - -0.5 to -0.4

The functional setup of ``scan_out[3]`` is the exception, at 0.0 ps,
because its own bound across the clocks sets it. If you time with release
1.3's hand-off SDCs, allow for these amounts at the outputs' setup and the
inputs' hold. Release 1.4's hand-off folder holds the SDCs that run
``signoff-10`` wrote from the arrivals in OpenSTA, so these amounts do not
apply to it.

Note these limits when you time the block with the hand-off SDCs:

- The figures belong to the layout that they were measured on.
  ``make handoff`` measures them again whenever it builds a new layout, so
  always take the SDCs with the netlist and SPEF of the same hand-off.
- Time setup at the slow corner and hold at the fast corner, each with that
  corner's SPEF. At another corner the registers' clock moves but the figures
  do not, so a port's slack there differs from the project's timing by up to
  the change in arrival (1.6 ns at the top's ``core_clk`` from the slow to the
  fast corner in release 1.4). On release 1.0's layout the nominal
  ``LEVEL.spef`` gave an arrival 41 ps (partition) and 87 ps (top) earlier
  than the max-RC extraction at the slow corner (run ``handoff-sdc-1``).
- The figures hold the SDC's derates of 5% on the clock. A timer that derates
  the clock otherwise moves the registers but not the figures.
