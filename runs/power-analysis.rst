Power analysis of release 1.0
=============================

Run ``power-analysis`` reads the power and activity of the sign-off in run
release-3 at both levels, before any change to the design: the partition
(``carrier_canceller``) and release 1.0's top (``echo_canceller``). Nothing
was built or signed off again. The sign-off computed the power of every cell
at the typical corner (1.20 V, 25 C) with the routed parasitics and the
activity of a simulation of the routed netlist on the bench's ``workload``
case (``+test=workload +seed=1``, 25,833 cycles of ``core_clk`` at 8.47 ns,
218.8 us). Its figures are those of ``signoff.csv``: 27.90 mW for each
partition and 127.46 mW for the block, of which 15.86 mW is the top's own
logic and SRAMs and 4 x 27.90 mW the partitions.

``make power-breakdown SIGNOFF_BUILD=DIR RUN=release-3``
(``scripts/power_breakdown.py``) reads, at each level, the sign-off's per-instance power, the activity of
every pin, the routed netlist, the clock groups of the sign-off's timer and
the Liberty files. It attributes every cell to a unit of the RTL hierarchy,
by its name where the name carries the hierarchy, and otherwise (synthesis
and repair cells, clock tree buffers) by connectivity: a cell's power is
split over the units of the registers, gates and SRAM pins that its output
cone reaches, each load counting equally, and a cell whose cone reaches only
ports takes the units of its input cone. The classes are the sign-off's own
groups: clock tree buffers and clock gates (the sign-off's clock figure),
flip-flops (sequential), SRAMs (macro) and the rest (combinational). The
script fails if the instances do not add up to the recorded total, or if its
classes differ from the sign-off's class figures by more than 2 uW, and it
fails on any line of its inputs that it cannot read. ``make
power-breakdown-bad`` saw it fail on a copy of the partition's power table
with one flip-flop left out and on a copy of its activity with one line
garbled (the second case first passed, and the activity reader was
tightened to take numbers alone). It also traces each flip-flop's clock back
to a gate or the clock port, splits the clock tree into the buffers above
and below the gates, and fits the flip-flop power to its clock and output
rates.

Note that the activity is the average over the whole simulation, as is the
sign-off's power. The stream runs for 19,301 of the 25,833 cycles. The slots
keep running with ``conv_valid`` low while the bench reads the registers
after the stream, so the partitions and the estimator process zero samples
for the last 22 % of the run, and the slot enables are high in 96.6 % of the
run's cycles. The simulation has no cell delays, so glitches are not in any
figure.

Where the power goes
--------------------

In the partition, the eight lane multipliers take 10.02 mW, 36 % of the
27.90 mW. The channel filter (4.41 mW) and the mixer (4.30 mW) follow. By
class, the flip-flops take 12.39 mW, the combinational cells 9.76 mW, the
clock tree 4.71 mW, the clock gates 0.38 mW and the two reference buffer
SRAMs 0.66 mW. Of the top's own 15.86 mW, the estimator correlator takes
10.21 mW, of which 8.09 mW is its two SRAMs.

Nearly every register is already behind a clock gate. The partition has 122
gates covering 5,357 of its 5,640 flip-flops, and the top has 63 gates
covering 2,170 of its 2,682. The gates sit at the leaves of the tree, so the
141 buffers from ``core_clk`` to the gates and ungated flip-flops toggle in
every cycle and take 2.04 mW in the partition. The 980 buffers below the
gates take 2.68 mW, most of it below the gates with a high duty (mixer,
multipliers, channel filter sum).

The flip-flop power fits a simple model over the 5,506 ``sg13g2_sdfrbpq_1``
of the partition: 0.039 pJ for each clock cycle at the clock pin and
0.064 pJ for each output toggle (0.039 and 0.061 pJ in the top). A flip-flop
clocked in every cycle therefore takes 4.6 uW before its data moves.

SRAM accesses
-------------

The A_CLK pin of each SRAM draws an energy that depends on the state of
A_MEN, A_WEN and A_REN at the clock edge (Liberty of the typical corner):

.. list-table::
   :header-rows: 1

   * - SRAM
     - read, pJ
     - write, pJ
     - idle, pJ
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (reference buffer)
     - 36.01
     - 42.32
     - 0
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (estimator)
     - 37.82
     - 48.44
     - 0

The reference buffer reads a window of eight samples for each carrier
sample, four from each bank, and writes one sample, into each bank every
other sample. The pins show 4.00 reads and 0.50 writes per bank and slot
while the slots run, exactly what the eight taps need from a buffer that
holds no window in registers.

The estimator's search (Delay estimator, Search) reads, adds and writes
each of the 16 lags of the group in each dwell slot, eight in each SRAM, and
makes no access in the 16 fill slots. The first dwell slot writes without
reading, and the last reads without writing. The workload enables the
estimator in direct mode with the reset values ``group_count`` 31 and
``dwell_length`` 127, so G = 32 and N = 2,048, and a search of 66,048 slots
starts in top slot 0. The run therefore holds the 16 fill slots and the
first dwell slots of group 0, and no last slot.

To confirm the counts, the bench was run on the RTL (``+test=workload
+seed=1``, BENCH PASS) with a monitor bound into the search sequencer, the
correlator and the reference buffer from a scratch file outside the
repository. It counted the slots by their phase at cycle 12, when the
correlator takes the slot's context, and the accesses by the phase of the
slot that issued them.

.. list-table::
   :header-rows: 1

   * - count in the RTL run
     - fill
     - first dwell
     - other dwell
     - last dwell
     - at the pins
   * - estimator slots
     - 16
     - 1
     - 1,542
     - 0
     -
   * - reads issued, each SRAM
     - 0
     - 0
     - 12,336
     - 0
     - 12,335
   * - writes issued, each SRAM
     - 0
     - 8
     - 12,334
     - 0
     - 12,342
   * - reads needed, each SRAM
     - 0
     - 0
     - 12,336 (8 a slot)
     - 0
     -
   * - writes needed, each SRAM
     - 0
     - 8
     - 12,336 (8 a slot)
     - 0
     -

The two writes short and the one read short at the pins are the accesses
of the last slot that the simulation ended before. The pin counts equal the
sign-off's duties on the routed netlist (0.4775 and 0.4778 of 25,833
cycles). The reference buffer of partition 0 made 6,240 reads and 779
writes in each bank for 1,560 windows and 1,558 written samples, 4 reads a
bank and window. The SRAMs therefore make exactly the accesses that the
specified organisation needs and no more, so selects on needed accesses
alone save nothing on this workload.

The sign-off under-counts the SRAM power. It takes the three enables as
independent when it weighs the state-dependent energy of A_CLK, but the RTL
drives A_REN as A_MEN and not A_WEN, so a read has the probability of
A_REN's duty and not the product of three duties. The independent
weighing gives 0.321 mW and 3.849 mW at A_CLK, which with the data pins
reproduces the sign-off's 0.328 mW and 4.015 to 4.023 mW of internal power
of each SRAM, so this is how the figures were made. Weighed as the pins are
driven, the A_CLK power of each reference buffer SRAM is 1.18 mW instead of
0.32 mW, and that of each estimator SRAM 4.87 mW instead of 3.85 mW. The
block's true power on the workload is therefore about 8.9 mW higher than
recorded (4 x 1.71 mW in the partitions and 2.03 mW at the top), about
136.3 mW. The recorded figures are left as they are.

Discarded arithmetic
--------------------

The scratch monitor also counted, at each clock edge, the operand bits of
each arithmetic block that changed in the cycle before, split by whether the
register that takes the block's result was enabled at that edge. It also
counted the changes that would remain if the operands held their last taken
value in the other cycles, which is what operand isolation gives.

.. list-table::
   :header-rows: 1

   * - block (partition 0 and the top, RTL run)
     - operand bits
     - cycles taken
     - bit changes, taken cycles
     - bit changes, discarded cycles
     - with operands held
     - saved by holding
   * - lane 0 multiplier, Booth array to ``partial_*``
     - 33
     - 15,594 of 25,776
     - 213,554
     - 23,048
     - 214,234
     - 9.5 %
   * - lane 0 multiplier, final adder to ``result``
     - 102
     - 15,594
     - 531,723
     - 13,102
     - 544,801
     - 0.0 %
   * - step multiplier, Booth array
     - 33
     - 3,118
     - 35,139
     - 11,751
     - 34,893
     - 25.6 %
   * - step multiplier, final adder
     - 102
     - 3,118
     - 96,308
     - 12,787
     - 96,035
     - 12.0 %
   * - mixer products
     - 47
     - 24,953
     - 327,137
     - 0
     - 327,117
     - 0.0 %
   * - channel filter products
     - 50
     - 24,929
     - 510,418
     - 36
     - 510,418
     - 0.0 %
   * - correlator adders
     - 126
     - 12,342 of 25,780
     - 625,386
     - 194
     - 625,382
     - 0.0 %

The other seven lanes save 9.0 to 9.3 % with operands held. The lane multiplier runs
10 products in each slot (cycles 15 and 0 to 4 for the update and for the
window power, cycles 11 to 14 for the estimate), so its partial registers
are enabled in 0.604 of the cycles. In the six cycles without a product the
operand selects fall back to the real part of the previous sample squared,
and the Booth array evaluates that product once for nothing. On the routed
netlist the array's 8,928 cells toggle 0.26 times a cycle on average, while
the partial registers take a result in 0.60 of the cycles and their outputs
toggle 0.23 times a cycle. The mixer, the channel filter and the correlator
hold their operands whenever the result is not taken, so nothing is to be
had there.

To turn the operand bits into power, the partition's cells were split
between the multiplier's two stages by the registers that their output cone
reaches. The eight Booth arrays take 3.64 mW of combinational power
(6.90 mW with their partial registers and the tree below their gates), the
final adders 1.01 mW (2.80 mW). Taking power as proportional to the operand
bit changes, about 9.3 % of the arrays' 3.64 mW, 0.34 mW for each partition, is
spent in cycles whose result no register takes. The step multiplier adds
about 0.03 mW. This is an estimate from a zero-delay simulation. A Booth
array glitches, so the true share is likely higher.

The lanes also spend 16 of their 80 products in each slot on the window
power P[n] of the Normalized step, each lane squaring its own sample. P[n]
is a sum of exact squares, so P[n] = P[n - 1] + \|r_n[0]\|^2 -
\|r_(n-1)[7]\|^2 while D holds, which needs 4 products in a slot. Taking
the lane multipliers' 9.71 mW as spread evenly over their 80 products, the
12 products saved are worth about 1.4 mW for each partition.

Candidate measures
------------------

The savings are for the workload at the typical corner, against the
recorded figures unless marked "as driven", which weighs the SRAMs as their
pins are driven. Measured means read from the sign-off's power or the RTL
run's counts, estimated means derived from them with the stated model, and
nothing was rebuilt to check any of them.

.. list-table::
   :header-rows: 1

   * - measure
     - evidence for and against
     - per partition, mW
     - per block, mW
   * - Estimator accumulators in registers instead of the two SRAMs
     - Only the 16 accumulators of the current group are live. The final
       sums go to the peak tracker from the adders, and no word is read
       after its group's last slot. 768 flip-flops written once a slot (at
       0.039 pJ a clock and 0.061 pJ a toggle, with muxes and gates) come to
       about 0.8 mW against the SRAMs' 8.09 mW and the 0.5 mW of the capture
       registers. Against: the specification's Search section and its SRAM
       table fix the two ``sram_256x48``, so it needs a change of the
       specification, and it adds 768 scan flip-flops to the top (about
       60,000 um2 with the muxes, against 141,700 um2 of macros). Estimated.
     - 0
     - 7.8 (9.4 as driven)
   * - Reference window shifted through the lanes, one SRAM read a sample
     - The lanes already hold the window, and r_(n+1)[k + 1] = r_n[k], so
       only r_(n+1)[0] is new. Seven of the eight reads go, 36.01 pJ each at
       7.13 M slots a second. Against: a delay step, a clear and the start
       still need the whole window, so the read schedule stays for those
       slots, and each lane's sample register takes a 32-bit mux. Estimated
       from the Liberty energies and the measured access counts.
     - 0.6 (1.8 as driven)
     - 2.4 (7.2 as driven)
   * - Window power kept as a running sum
     - 12 of the 80 lane products of each slot go, bit-exact because P[n] is
       a sum of exact squares. Against: a delay step, a clear and a reset
       need the whole sum again from the lanes' squares, and the energy of a
       square was taken as that of an average product. Estimated.
     - 1.4
     - 5.6
   * - Operand isolation of the lane multipliers (hold the operand selects
       in the cycles without a product)
     - 9.0 to 9.5 % of the Booth arrays' operand bit changes are discarded
       (measured), of 3.64 mW combinational. The selects are registers in
       the core, so holding them costs nearly nothing. The final adders gain
       nothing. The mixer, channel filter and correlator discard nothing
       (measured). Estimated power, and glitches are not counted.
     - 0.34
     - 1.4
   * - Gates on the ungated flip-flops that rarely take new data
     - The top's 104 register flip-flops take new data in 0.0002 of the
       cycles (90 never), the register bridge's 53 in 0.0033, and 283 of the
       top's 512 ungated flip-flops and 59 of the partition's 283 take new
       data in fewer than one cycle in 16. The table's gating estimate less
       the synchronizers and the ring node, before the gates' own cost of
       about 12 uW each. Estimated.
     - 0.43
     - 3.6
   * - One gate for the lanes' gates with the same enable
     - The eight lanes' ``previous``, ``tap_re`` and ``tap_im`` gates share
       their enables except for the per-lane ``drop`` of a delay step, so 24
       gates could be 3. Each gate costs about 3 uW and its clock pin about
       9 uW of the tree from ``core_clk``. Against: ``drop`` needs a hold mux
       in each lane, and one larger subtree below a gate is deeper. Estimated.
     - 0.25
     - 1.0
   * - Gates at the decimator stages and on the carrier sample enables
     - Already in the design. The stage gates run at 0.48, 0.24, 0.12 and
       0.06, the stage rates, and every slot-rate register is behind a gate
       at 0.060. Measured.
     - 0
     - 0
   * - Gates higher in the tree, so that whole subtrees stop
     - Every gate already sits at the top of its own subtree. The 980
       buffers below the gates (2.68 mW) stop with them, and the 141 above
       (2.04 mW) reach 122 gates and 283 ungated flip-flops, which must be
       clocked. The partition and the estimator run in every slot of the
       workload, so a gate over a whole block would stay open. Measured.
     - 0 (beyond the two gate rows)
     - 0
   * - Larger clock tree clusters and smaller clock buffers
     - The tree is built with a cluster size of 8 under the constraints'
       ``set_max_fanout 8``, so a leaf buffer below a gate drives 7.0 clock
       pins. The leaf buffers' internal power is 0.98 mW below the gates and
       0.53 mW above them, and 417 buffers of sizes 8 and 16 take 3.28 of the
       tree's 4.71 mW. Halving the leaf buffers would save about half their
       internal power. Against: the fan-out limit holds for clock nets too,
       and skew and hold would need a new tree and sign-off. Estimated, not
       measured.
     - about 0.75
     - about 3
   * - Fewer and smaller timing repair buffers
     - The partition's 3,881 repair buffers take 1.57 mW with +1.19 ns of
       setup slack at the slow corner. How many could go is unknown without
       a repair run. Not estimated beyond that bound.
     - at most 1.57
     - at most 6.3
   * - Estimator disabled in direct mode
     - The workload runs the search in direct mode, as specified, for the
       status registers alone. Clearing ``control`` bit 0 stops the
       correlator's 10.21 mW. This is a choice of the system, not of the
       design. Measured.
     - 0
     - 10.2 (11.9 as driven)

The first five rows are design changes of the RTL, and the first three
change how a function is computed while keeping its results, so each would
need the bench's bit-exact runs and a new sign-off. Together the first five
rows come to about 21 mW of the recorded 127.5 mW (about 27 mW of the
136.3 mW as driven), most of it from the estimator SRAMs and the lanes.
The estimates overlap little, because they act on different cells, except
that operand isolation gains less once the window power products go.

What was not done
-----------------

No measure was built or simulated at gate level, and no figure was signed
off again. The RTL monitor lives outside the repository and was run once on
the workload. Activity and power are the sign-off's averages over the whole
run, including the 22 % after the stream, and leave glitches out. The split
of synthesis cells over units by their cones is an attribution, not a
measurement. Only the typical corner and the ``workload`` case were read.

Tables
------

The tables are generated by ``make power-breakdown`` on run release-3's
build and kept in ``runs/power-breakdown-release-3.rst``. They give the power
by unit and class at each level, the clock tree buffers by the source of
their clock, every clock gate with its duty and flip-flops, the flip-flop
fit, the ungated flip-flops by unit, and each SRAM's accesses and A_CLK
power. The lines below are taken from them.

.. list-table::
   :header-rows: 1

   * - partition unit
     - clock tree and gates, mW
     - flip-flops, mW
     - combinational, mW
     - SRAM, mW
     - total, mW
   * - lane multipliers (8)
     - 1.377
     - 3.992
     - 4.652
     - 0
     - 10.022
   * - channel filter
     - 0.713
     - 2.087
     - 1.607
     - 0
     - 4.407
   * - mixer
     - 0.671
     - 1.885
     - 1.748
     - 0
     - 4.304
   * - all 14 units
     - 5.089
     - 12.389
     - 9.763
     - 0.660
     - 27.900

.. list-table::
   :header-rows: 1

   * - SRAM
     - reads and writes a slot
     - sign-off's internal power, mW
     - A_CLK, enables independent, mW
     - A_CLK as driven, mW
   * - ``u_core.u_buffer.memory[0]`` (each partition, two)
     - 4.00, 0.50
     - 0.328
     - 0.321
     - 1.178
   * - ``u_estimator.u_correlator.u_memory_even`` (top, two)
     - 7.91, 7.91
     - 4.015
     - 3.849
     - 4.865
