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

``make power-breakdown SIGNOFF_BUILD=DIR`` (``scripts/power_breakdown.py``)
reads, at each level, the sign-off's per-instance power, the activity of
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
fails on any line of its inputs that it cannot read.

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
starts in top slot 0. The run's 1,560 slots therefore hold the 16 fill
slots and the first 1,544 dwell slots of group 0. That needs 12,344 reads and
12,352 writes in each SRAM, 7.91 and 7.92 per slot. The pins show 7.91
reads and 7.91 writes per slot, so the SRAMs make the accesses that the
search needs and no more.

The sign-off under-counts the SRAM power. It takes the three enables as
independent when it weighs the state-dependent energy of A_CLK, but the RTL
drives A_REN as A_MEN and not A_WEN, so a read has the probability of
A_REN's duty and not the product of three duties. Weighed as the pins are
driven, the A_CLK power of each reference buffer SRAM is 1.18 mW instead of
0.32 mW, and that of each estimator SRAM 4.87 mW instead of 3.85 mW. The
block's true power on the workload is therefore about 8.9 mW higher than
recorded (4 x 1.71 mW in the partitions and 2.03 mW at the top), about
136.4 mW. The recorded figures are left as they are.

Tables
------

The tables below are the output of ``make power-breakdown`` on run
release-3's build.

.. Tables written by scripts/power_breakdown.py from /var/cache/echo-canceller/rel3-build; do not edit them here.

Partition tables (carrier_canceller)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power by unit and class at the typical corner on the workload, total 27.90 mW as recorded.

.. list-table::
   :header-rows: 1

   * - unit
     - clock tree, mW
     - clock gates, mW
     - flip-flops, mW
     - combinational, mW
     - SRAM, mW
     - tie and antenna, mW
     - total, mW
   * - lane multipliers (8)
     - 1.309
     - 0.068
     - 3.992
     - 4.652
     - 0.000
     - 0.000
     - 10.022
   * - channel filter
     - 0.703
     - 0.010
     - 2.087
     - 1.607
     - 0.000
     - 0.000
     - 4.407
   * - mixer
     - 0.636
     - 0.035
     - 1.885
     - 1.748
     - 0.000
     - 0.000
     - 4.304
   * - lanes, taps and samples (8)
     - 0.377
     - 0.077
     - 0.969
     - 0.208
     - 0.000
     - 0.000
     - 1.630
   * - decimator, first stage
     - 0.292
     - 0.042
     - 0.879
     - 0.285
     - 0.000
     - 0.000
     - 1.498
   * - core, error, norm and step
     - 0.315
     - 0.035
     - 0.621
     - 0.504
     - 0.000
     - 0.000
     - 1.474
   * - reference buffer
     - 0.317
     - 0.017
     - 0.415
     - 0.051
     - 0.660
     - 0.000
     - 1.460
   * - decimator, second stage
     - 0.233
     - 0.029
     - 0.615
     - 0.253
     - 0.000
     - 0.000
     - 1.130
   * - decimator, third stage
     - 0.231
     - 0.023
     - 0.538
     - 0.281
     - 0.000
     - 0.000
     - 1.073
   * - partition ports and slot logic
     - 0.144
     - 0.013
     - 0.231
     - 0.046
     - 0.000
     - 0.000
     - 0.433
   * - step multiplier
     - 0.048
     - 0.005
     - 0.108
     - 0.124
     - 0.000
     - 0.000
     - 0.286
   * - registers
     - 0.074
     - 0.018
     - 0.014
     - 0.001
     - 0.000
     - 0.000
     - 0.106
   * - decimator, output
     - 0.025
     - 0.005
     - 0.024
     - 0.001
     - 0.000
     - 0.000
     - 0.055
   * - reset synchronizer
     - 0.011
     - 0.000
     - 0.011
     - 0.000
     - 0.000
     - 0.000
     - 0.022
   * - total
     - 4.713
     - 0.376
     - 12.389
     - 9.763
     - 0.660
     - 0.000
     - 27.900

Clock tree buffers by the source of their clock, with their power split by the kind of leaf that they drive.

.. list-table::
   :header-rows: 1

   * - clock
     - buffers
     - power, mW
     - to clock gates, mW
     - to flip-flops, mW
     - to SRAM, mW
     - to macro, mW
   * - below a gate
     - 980
     - 2.676
     - 0.000
     - 2.676
     - 0.000
     - 0.000
   * - from core_clk
     - 141
     - 2.037
     - 1.115
     - 0.872
     - 0.049
     - 0.000

Clock gates: GATE pin duty, the gated clock's edges per clock edge, the flip-flops behind each gate and their power, and the gate with the tree buffers below it.

.. list-table::
   :header-rows: 1

   * - gate
     - unit
     - GATE duty
     - GCLK / CLK
     - flip-flops
     - flip-flops, mW
     - gate and tree below, mW
   * - u_cfg_gate
     - registers
     - 0.0007
     - 0.0007
     - 15
     - 0.001
     - 0.002
   * - u_channel_filter.u_line_gate
     - channel filter
     - 0.0603
     - 0.0603
     - 960
     - 0.446
     - 0.107
   * - u_channel_filter.u_output_gate
     - channel filter
     - 0.0603
     - 0.0603
     - 32
     - 0.055
     - 0.006
   * - u_channel_filter.u_sum_gate
     - channel filter
     - 0.9650
     - 0.9650
     - 62
     - 0.413
     - 0.161
   * - u_core.lanes[0].u_lane.u_current_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.033
     - 0.006
   * - u_core.lanes[0].u_lane.u_multiplier.u_partial_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 68
     - 0.316
     - 0.114
   * - u_core.lanes[0].u_lane.u_multiplier.u_result_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 34
     - 0.177
     - 0.039
   * - u_core.lanes[0].u_lane.u_previous_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.016
     - 0.006
   * - u_core.lanes[0].u_lane.u_tap_gate_im
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.034
     - 0.006
   * - u_core.lanes[0].u_lane.u_tap_gate_re
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.036
     - 0.006
   * - u_core.lanes[1].u_lane.u_current_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.034
     - 0.006
   * - u_core.lanes[1].u_lane.u_multiplier.u_partial_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 68
     - 0.311
     - 0.096
   * - u_core.lanes[1].u_lane.u_multiplier.u_result_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 34
     - 0.187
     - 0.060
   * - u_core.lanes[1].u_lane.u_previous_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.016
     - 0.006
   * - u_core.lanes[1].u_lane.u_tap_gate_im
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.036
     - 0.006
   * - u_core.lanes[1].u_lane.u_tap_gate_re
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.036
     - 0.005
   * - u_core.lanes[2].u_lane.u_current_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.034
     - 0.005
   * - u_core.lanes[2].u_lane.u_multiplier.u_partial_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 68
     - 0.314
     - 0.096
   * - u_core.lanes[2].u_lane.u_multiplier.u_result_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 34
     - 0.191
     - 0.039
   * - u_core.lanes[2].u_lane.u_previous_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.016
     - 0.006
   * - u_core.lanes[2].u_lane.u_tap_gate_im
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.035
     - 0.005
   * - u_core.lanes[2].u_lane.u_tap_gate_re
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.035
     - 0.005
   * - u_core.lanes[3].u_lane.u_current_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.034
     - 0.006
   * - u_core.lanes[3].u_lane.u_multiplier.u_partial_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 68
     - 0.315
     - 0.114
   * - u_core.lanes[3].u_lane.u_multiplier.u_result_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 34
     - 0.177
     - 0.046
   * - u_core.lanes[3].u_lane.u_previous_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.018
     - 0.006
   * - u_core.lanes[3].u_lane.u_tap_gate_im
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.035
     - 0.005
   * - u_core.lanes[3].u_lane.u_tap_gate_re
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.038
     - 0.006
   * - u_core.lanes[4].u_lane.u_current_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.033
     - 0.006
   * - u_core.lanes[4].u_lane.u_multiplier.u_partial_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 68
     - 0.311
     - 0.095
   * - u_core.lanes[4].u_lane.u_multiplier.u_result_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 34
     - 0.192
     - 0.042
   * - u_core.lanes[4].u_lane.u_previous_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.016
     - 0.006
   * - u_core.lanes[4].u_lane.u_tap_gate_im
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.037
     - 0.006
   * - u_core.lanes[4].u_lane.u_tap_gate_re
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.035
     - 0.005
   * - u_core.lanes[5].u_lane.u_current_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.033
     - 0.006
   * - u_core.lanes[5].u_lane.u_multiplier.u_partial_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 68
     - 0.316
     - 0.099
   * - u_core.lanes[5].u_lane.u_multiplier.u_result_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 34
     - 0.178
     - 0.044
   * - u_core.lanes[5].u_lane.u_previous_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.016
     - 0.006
   * - u_core.lanes[5].u_lane.u_tap_gate_im
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.035
     - 0.006
   * - u_core.lanes[5].u_lane.u_tap_gate_re
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.035
     - 0.006
   * - u_core.lanes[6].u_lane.u_current_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.033
     - 0.006
   * - u_core.lanes[6].u_lane.u_multiplier.u_partial_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 68
     - 0.310
     - 0.090
   * - u_core.lanes[6].u_lane.u_multiplier.u_result_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 34
     - 0.179
     - 0.041
   * - u_core.lanes[6].u_lane.u_previous_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.016
     - 0.006
   * - u_core.lanes[6].u_lane.u_tap_gate_im
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.037
     - 0.006
   * - u_core.lanes[6].u_lane.u_tap_gate_re
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.036
     - 0.006
   * - u_core.lanes[7].u_lane.u_current_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.033
     - 0.006
   * - u_core.lanes[7].u_lane.u_multiplier.u_partial_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 68
     - 0.310
     - 0.096
   * - u_core.lanes[7].u_lane.u_multiplier.u_result_gate
     - lane multipliers (8)
     - 0.6036
     - 0.6036
     - 34
     - 0.170
     - 0.061
   * - u_core.lanes[7].u_lane.u_previous_gate
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 32
     - 0.016
     - 0.006
   * - u_core.lanes[7].u_lane.u_tap_gate_im
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.036
     - 0.006
   * - u_core.lanes[7].u_lane.u_tap_gate_re
     - lanes, taps and samples (8)
     - 0.0604
     - 0.0604
     - 24
     - 0.036
     - 0.006
   * - u_core.u_buffer.memory[0].u_address_gate
     - reference buffer
     - 0.2717
     - 0.2717
     - 9
     - 0.021
     - 0.008
   * - u_core.u_buffer.memory[0].u_capture_gate
     - reference buffer
     - 0.2415
     - 0.2416
     - 33
     - 0.069
     - 0.018
   * - u_core.u_buffer.memory[0].u_data_gate
     - reference buffer
     - 0.0302
     - 0.0302
     - 32
     - 0.017
     - 0.004
   * - u_core.u_buffer.memory[1].u_address_gate
     - reference buffer
     - 0.2717
     - 0.2717
     - 9
     - 0.019
     - 0.008
   * - u_core.u_buffer.memory[1].u_capture_gate
     - reference buffer
     - 0.2415
     - 0.2416
     - 33
     - 0.075
     - 0.020
   * - u_core.u_buffer.memory[1].u_data_gate
     - reference buffer
     - 0.0302
     - 0.0302
     - 32
     - 0.014
     - 0.004
   * - u_core.u_delay_gate
     - core, error, norm and step
     - 0.0000
     - 0.0000
     - 10
     - 0.000
     - 0.002
   * - u_core.u_error_gate_im
     - core, error, norm and step
     - 0.0604
     - 0.0604
     - 16
     - 0.017
     - 0.004
   * - u_core.u_error_gate_re
     - core, error, norm and step
     - 0.0604
     - 0.0604
     - 16
     - 0.017
     - 0.004
   * - u_core.u_exponent_gate
     - core, error, norm and step
     - 0.0604
     - 0.0604
     - 6
     - 0.004
     - 0.003
   * - u_core.u_mantissa_gate
     - core, error, norm and step
     - 0.0604
     - 0.0604
     - 14
     - 0.010
     - 0.004
   * - u_core.u_offset_gate
     - core, error, norm and step
     - 0.0000
     - 0.0000
     - 3
     - 0.000
     - 0.002
   * - u_core.u_reciprocal_gate
     - core, error, norm and step
     - 0.0604
     - 0.0603
     - 16
     - 0.010
     - 0.004
   * - u_core.u_sample_gate
     - core, error, norm and step
     - 0.0603
     - 0.0603
     - 32
     - 0.016
     - 0.006
   * - u_core.u_scaled_gate
     - core, error, norm and step
     - 0.1207
     - 0.1207
     - 19
     - 0.019
     - 0.008
   * - u_core.u_slot_gate
     - core, error, norm and step
     - 0.0604
     - 0.0604
     - 103
     - 0.041
     - 0.015
   * - u_core.u_step_gate_im
     - core, error, norm and step
     - 0.0603
     - 0.0603
     - 16
     - 0.011
     - 0.004
   * - u_core.u_step_gate_re
     - core, error, norm and step
     - 0.0603
     - 0.0603
     - 16
     - 0.012
     - 0.004
   * - u_core.u_step_multiplier.u_partial_gate
     - step multiplier
     - 0.1207
     - 0.1207
     - 64
     - 0.067
     - 0.017
   * - u_core.u_step_multiplier.u_result_gate
     - step multiplier
     - 0.1207
     - 0.1207
     - 32
     - 0.036
     - 0.010
   * - u_core.u_total_gate
     - core, error, norm and step
     - 0.1811
     - 0.1811
     - 36
     - 0.061
     - 0.014
   * - u_core.u_tree_gate
     - core, error, norm and step
     - 0.1811
     - 0.1811
     - 72
     - 0.165
     - 0.036
   * - u_decimator.u_in_phase_gate
     - decimator, output
     - 0.0603
     - 0.0603
     - 16
     - 0.009
     - 0.006
   * - u_decimator.u_quadrature_gate
     - decimator, output
     - 0.0603
     - 0.0603
     - 16
     - 0.009
     - 0.006
   * - u_decimator.u_stage_first.u_even_in_phase_gate
     - decimator, first stage
     - 0.2415
     - 0.2415
     - 16
     - 0.050
     - 0.012
   * - u_decimator.u_stage_first.u_even_quadrature_gate
     - decimator, first stage
     - 0.2415
     - 0.2414
     - 16
     - 0.049
     - 0.013
   * - u_decimator.u_stage_first.u_group_gate
     - decimator, first stage
     - 0.4829
     - 0.4829
     - 47
     - 0.171
     - 0.052
   * - u_decimator.u_stage_first.u_issue_gate
     - decimator, first stage
     - 0.4829
     - 0.4829
     - 67
     - 0.311
     - 0.085
   * - u_decimator.u_stage_first.u_odd_in_phase_gate
     - decimator, first stage
     - 0.2414
     - 0.2414
     - 32
     - 0.080
     - 0.021
   * - u_decimator.u_stage_first.u_odd_quadrature_gate
     - decimator, first stage
     - 0.2414
     - 0.2414
     - 32
     - 0.081
     - 0.022
   * - u_decimator.u_stage_first.u_parity_gate
     - decimator, first stage
     - 0.4829
     - 0.4829
     - 1
     - 0.006
     - 0.006
   * - u_decimator.u_stage_first.u_rest_in_phase_gate
     - decimator, first stage
     - 0.2414
     - 0.2414
     - 23
     - 0.055
     - 0.018
   * - u_decimator.u_stage_first.u_rest_quadrature_gate
     - decimator, first stage
     - 0.2414
     - 0.2414
     - 23
     - 0.053
     - 0.017
   * - u_decimator.u_stage_second.u_even_in_phase_gate
     - decimator, second stage
     - 0.1207
     - 0.1207
     - 32
     - 0.039
     - 0.012
   * - u_decimator.u_stage_second.u_even_quadrature_gate
     - decimator, second stage
     - 0.1207
     - 0.1207
     - 32
     - 0.041
     - 0.011
   * - u_decimator.u_stage_second.u_group_gate
     - decimator, second stage
     - 0.2414
     - 0.2414
     - 55
     - 0.103
     - 0.029
   * - u_decimator.u_stage_second.u_issue_gate
     - decimator, second stage
     - 0.2414
     - 0.2414
     - 84
     - 0.215
     - 0.051
   * - u_decimator.u_stage_second.u_odd_in_phase_gate
     - decimator, second stage
     - 0.1207
     - 0.1207
     - 64
     - 0.068
     - 0.020
   * - u_decimator.u_stage_second.u_odd_quadrature_gate
     - decimator, second stage
     - 0.1207
     - 0.1207
     - 64
     - 0.067
     - 0.019
   * - u_decimator.u_stage_second.u_parity_gate
     - decimator, second stage
     - 0.2414
     - 0.2414
     - 1
     - 0.003
     - 0.004
   * - u_decimator.u_stage_second.u_rest_in_phase_gate
     - decimator, second stage
     - 0.1207
     - 0.1207
     - 27
     - 0.031
     - 0.011
   * - u_decimator.u_stage_second.u_rest_quadrature_gate
     - decimator, second stage
     - 0.1207
     - 0.1207
     - 27
     - 0.031
     - 0.010
   * - u_decimator.u_stage_third.u_even_in_phase_gate
     - decimator, third stage
     - 0.0603
     - 0.0603
     - 80
     - 0.045
     - 0.013
   * - u_decimator.u_stage_third.u_even_quadrature_gate
     - decimator, third stage
     - 0.0603
     - 0.0603
     - 80
     - 0.042
     - 0.013
   * - u_decimator.u_stage_third.u_group_gate
     - decimator, third stage
     - 0.1207
     - 0.1207
     - 67
     - 0.064
     - 0.023
   * - u_decimator.u_stage_third.u_issue_gate
     - decimator, third stage
     - 0.1207
     - 0.1207
     - 135
     - 0.175
     - 0.040
   * - u_decimator.u_stage_third.u_odd_in_phase_gate
     - decimator, third stage
     - 0.0603
     - 0.0603
     - 160
     - 0.078
     - 0.021
   * - u_decimator.u_stage_third.u_odd_quadrature_gate
     - decimator, third stage
     - 0.0603
     - 0.0603
     - 160
     - 0.079
     - 0.022
   * - u_decimator.u_stage_third.u_parity_gate
     - decimator, third stage
     - 0.1207
     - 0.1207
     - 1
     - 0.002
     - 0.003
   * - u_decimator.u_stage_third.u_rest_in_phase_gate
     - decimator, third stage
     - 0.0603
     - 0.0603
     - 32
     - 0.018
     - 0.007
   * - u_decimator.u_stage_third.u_rest_quadrature_gate
     - decimator, third stage
     - 0.0603
     - 0.0603
     - 32
     - 0.018
     - 0.008
   * - u_delay_gate
     - partition ports and slot logic
     - 0.0000
     - 0.0000
     - 10
     - 0.000
     - 0.002
   * - u_mixer.u_coefficient_gate
     - mixer
     - 0.9660
     - 0.9660
     - 15
     - 0.124
     - 0.030
   * - u_mixer.u_first_product_gate
     - mixer
     - 0.4830
     - 0.4829
     - 66
     - 0.285
     - 0.076
   * - u_mixer.u_output_gate
     - mixer
     - 0.9658
     - 0.9658
     - 17
     - 0.127
     - 0.034
   * - u_mixer.u_partial_gate
     - mixer
     - 0.9660
     - 0.9659
     - 98
     - 0.683
     - 0.240
   * - u_mixer.u_phase_gate
     - mixer
     - 0.4830
     - 0.4830
     - 74
     - 0.306
     - 0.119
   * - u_mixer.u_sum_gate
     - mixer
     - 0.4829
     - 0.4829
     - 68
     - 0.297
     - 0.083
   * - u_output_gate
     - partition ports and slot logic
     - 0.0603
     - 0.0603
     - 64
     - 0.034
     - 0.012
   * - u_registers.u_control_gate
     - registers
     - 0.0000
     - 0.0000
     - 3
     - 0.000
     - 0.002
   * - u_registers.u_epsilon_gate
     - registers
     - 0.0000
     - 0.0000
     - 8
     - 0.000
     - 0.002
   * - u_registers.u_mu_shift_gate
     - registers
     - 0.0000
     - 0.0000
     - 4
     - 0.000
     - 0.002
   * - u_registers.u_phase_apply_gate
     - registers
     - 0.0000
     - 0.0000
     - 32
     - 0.003
     - 0.002
   * - u_registers.u_phase_byte0_gate
     - registers
     - 0.0000
     - 0.0000
     - 8
     - 0.000
     - 0.002
   * - u_registers.u_phase_byte1_gate
     - registers
     - 0.0000
     - 0.0000
     - 8
     - 0.000
     - 0.002
   * - u_registers.u_phase_byte2_gate
     - registers
     - 0.0000
     - 0.0000
     - 8
     - 0.000
     - 0.002
   * - u_registers.u_pilot_level_gate
     - registers
     - 0.0000
     - 0.0000
     - 8
     - 0.000
     - 0.002
   * - u_registers.u_read_gate
     - registers
     - 0.0005
     - 0.0005
     - 8
     - 0.000
     - 0.002
   * - u_slot_gate
     - partition ports and slot logic
     - 0.0604
     - 0.0604
     - 2
     - 0.001
     - 0.002
   * - u_wide_gate
     - partition ports and slot logic
     - 0.4830
     - 0.4830
     - 32
     - 0.117
     - 0.034

Flip-flops without a gate, by unit: data rate is Q toggles per clock cycle, rare is under 0.0625 (one cycle in 16), still never toggles.

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - power, mW
     - mean data rate
     - rare
     - rare, mW
     - still
   * - channel filter
     - 160
     - 1.174
     - 0.3589
     - 2
     - 0.011
     - 0
   * - core, error, norm and step
     - 38
     - 0.239
     - 0.1589
     - 11
     - 0.057
     - 2
   * - reference buffer
     - 42
     - 0.200
     - 0.0522
     - 30
     - 0.132
     - 4
   * - partition ports and slot logic
     - 14
     - 0.078
     - 0.0864
     - 11
     - 0.057
     - 0
   * - mixer
     - 6
     - 0.064
     - 0.8049
     - 1
     - 0.006
     - 0
   * - lane multipliers (8)
     - 8
     - 0.040
     - 0.1208
     - 0
     - 0.000
     - 0
   * - decimator, first stage
     - 3
     - 0.023
     - 0.4829
     - 0
     - 0.000
     - 0
   * - decimator, second stage
     - 3
     - 0.018
     - 0.2414
     - 0
     - 0.000
     - 0
   * - decimator, third stage
     - 3
     - 0.016
     - 0.1207
     - 0
     - 0.000
     - 0
   * - reset synchronizer
     - 2
     - 0.011
     - 0.0001
     - 2
     - 0.011
     - 0
   * - registers
     - 2
     - 0.010
     - 0.0000
     - 2
     - 0.010
     - 2
   * - decimator, output
     - 1
     - 0.006
     - 0.1207
     - 0
     - 0.000
     - 0
   * - step multiplier
     - 1
     - 0.005
     - 0.1207
     - 0
     - 0.000
     - 0
   * - total
     - 283
     - 1.884
     - 0.2666
     - 59
     - 0.284
     - 8

Fit of the power of 5506 sg13g2_sdfrbpq_1: 0.0387 pJ per clock cycle at the clock pin, 0.0638 pJ per output toggle, 304.159 nW constant, root mean square error 431.88 nW.

SRAMs: enable duties, reads and writes per 16 cycles over the whole run and per slot while the slots run, Liberty energy of one read and one write at A_CLK, the sign-off's internal power, and A_CLK power with the enables taken as independent (as the sign-off does) and as driven (REN = MEN and not WEN).

.. list-table::
   :header-rows: 1

   * - SRAM
     - MEN duty
     - REN duty
     - WEN duty
     - reads / 16 cycles
     - writes / 16 cycles
     - reads / slot
     - writes / slot
     - read, pJ
     - write, pJ
     - internal, mW
     - A_CLK independent, mW
     - A_CLK as driven, mW
   * - u_core.u_buffer.memory[0].u_sram.u_macro
     - 0.2717
     - 0.2415
     - 0.0302
     - 3.86
     - 0.48
     - 4.00
     - 0.50
     - 36.01
     - 42.32
     - 0.328
     - 0.321
     - 1.178
   * - u_core.u_buffer.memory[1].u_sram.u_macro
     - 0.2717
     - 0.2415
     - 0.0302
     - 3.86
     - 0.48
     - 4.00
     - 0.50
     - 36.01
     - 42.32
     - 0.328
     - 0.321
     - 1.178

Top tables (echo_canceller)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power by unit and class at the typical corner on the workload, total 127.46 mW as recorded.

The partitions' own power is counted once for each of the four, with the partition's figure, and is not in this table.

.. list-table::
   :header-rows: 1

   * - unit
     - clock tree, mW
     - clock gates, mW
     - flip-flops, mW
     - combinational, mW
     - SRAM, mW
     - tie and antenna, mW
     - total, mW
   * - estimator correlator
     - 0.382
     - 0.020
     - 1.129
     - 0.586
     - 8.088
     - 0.000
     - 10.205
   * - converter input
     - 0.476
     - 0.008
     - 1.130
     - 0.267
     - 0.000
     - 0.000
     - 1.881
   * - framer interleave and FIFOs
     - 0.381
     - 0.054
     - 0.551
     - 0.110
     - 0.000
     - 0.000
     - 1.096
   * - top registers
     - 0.238
     - 0.002
     - 0.520
     - 0.001
     - 0.000
     - 0.000
     - 0.760
   * - register bridge
     - 0.204
     - 0.010
     - 0.241
     - 0.001
     - 0.000
     - 0.000
     - 0.456
   * - slot timer
     - 0.128
     - 0.007
     - 0.176
     - 0.010
     - 0.000
     - 0.000
     - 0.321
   * - estimator peak tracker
     - 0.039
     - 0.005
     - 0.081
     - 0.108
     - 0.000
     - 0.000
     - 0.232
   * - estimator delay tracker
     - 0.108
     - 0.016
     - 0.064
     - 0.014
     - 0.000
     - 0.000
     - 0.201
   * - partitions (macros)
     - 0.201
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.201
   * - received sample capture
     - 0.054
     - 0.010
     - 0.047
     - 0.005
     - 0.000
     - 0.000
     - 0.117
   * - estimator sample capture
     - 0.024
     - 0.005
     - 0.035
     - 0.028
     - 0.000
     - 0.000
     - 0.092
   * - estimator search sequencer
     - 0.031
     - 0.004
     - 0.050
     - 0.007
     - 0.000
     - 0.000
     - 0.092
   * - ring node
     - 0.035
     - 0.000
     - 0.044
     - 0.008
     - 0.000
     - 0.000
     - 0.087
   * - estimator pilot delay line
     - 0.011
     - 0.003
     - 0.025
     - 0.014
     - 0.000
     - 0.000
     - 0.053
   * - top ports and glue
     - 0.020
     - 0.000
     - 0.023
     - 0.000
     - 0.000
     - 0.000
     - 0.043
   * - reset synchronizers
     - 0.005
     - 0.000
     - 0.011
     - 0.000
     - 0.000
     - 0.000
     - 0.017
   * - total
     - 2.337
     - 0.144
     - 4.128
     - 1.158
     - 8.088
     - 0.000
     - 15.855

Clock tree buffers by the source of their clock, with their power split by the kind of leaf that they drive.

.. list-table::
   :header-rows: 1

   * - clock
     - buffers
     - power, mW
     - to clock gates, mW
     - to flip-flops, mW
     - to SRAM, mW
     - to macro, mW
   * - below a gate
     - 509
     - 0.272
     - 0.000
     - 0.272
     - 0.000
     - 0.000
   * - from core_clk
     - 142
     - 2.015
     - 0.477
     - 1.300
     - 0.037
     - 0.201
   * - from ring_clk
     - 13
     - 0.050
     - 0.009
     - 0.041
     - 0.000
     - 0.000

Clock gates: GATE pin duty, the gated clock's edges per clock edge, the flip-flops behind each gate and their power, and the gate with the tree buffers below it.

.. list-table::
   :header-rows: 1

   * - gate
     - unit
     - GATE duty
     - GCLK / CLK
     - flip-flops
     - flip-flops, mW
     - gate and tree below, mW
   * - g_received[0].u_capture_gate
     - received sample capture
     - 0.0603
     - 0.0603
     - 24
     - 0.012
     - 0.005
   * - g_received[1].u_capture_gate
     - received sample capture
     - 0.0603
     - 0.0603
     - 24
     - 0.012
     - 0.005
   * - g_received[2].u_capture_gate
     - received sample capture
     - 0.0603
     - 0.0603
     - 24
     - 0.011
     - 0.005
   * - g_received[3].u_capture_gate
     - received sample capture
     - 0.0603
     - 0.0603
     - 24
     - 0.012
     - 0.005
   * - u_converter_input.u_stage_gate
     - converter input
     - 0.4831
     - 0.4831
     - 32
     - 0.157
     - 0.032
   * - u_estimator.u_correlator.u_capture_gate
     - estimator correlator
     - 0.4775
     - 0.4775
     - 96
     - 0.397
     - 0.102
   * - u_estimator.u_correlator.u_context_gate
     - estimator correlator
     - 0.0624
     - 0.0624
     - 23
     - 0.007
     - 0.005
   * - u_estimator.u_correlator.u_stream_gate
     - estimator correlator
     - 0.0000
     - 0.0000
     - 18
     - 0.005
     - 0.002
   * - u_estimator.u_correlator.u_sum_gate
     - estimator correlator
     - 0.4778
     - 0.4778
     - 96
     - 0.441
     - 0.091
   * - u_estimator.u_peak.u_absolute_gate
     - estimator peak tracker
     - 0.0000
     - 0.0000
     - 114
     - 0.064
     - 0.002
   * - u_estimator.u_peak.u_magnitude_gate
     - estimator peak tracker
     - 0.0000
     - 0.0000
     - 66
     - 0.002
     - 0.002
   * - u_estimator.u_peak.u_peak_gate
     - estimator peak tracker
     - 0.0000
     - 0.0000
     - 146
     - 0.000
     - 0.002
   * - u_estimator.u_pilot.u_window_gate
     - estimator pilot delay line
     - 0.0624
     - 0.0624
     - 33
     - 0.025
     - 0.006
   * - u_estimator.u_sample.u_held_gate
     - estimator sample capture
     - 0.0603
     - 0.0603
     - 26
     - 0.012
     - 0.005
   * - u_estimator.u_sample.u_sample_gate
     - estimator sample capture
     - 0.0623
     - 0.0623
     - 26
     - 0.019
     - 0.005
   * - u_estimator.u_sequencer.u_snapshot_gate
     - estimator search sequencer
     - 0.0000
     - 0.0000
     - 25
     - 0.000
     - 0.002
   * - u_estimator.u_sequencer.u_state_gate
     - estimator search sequencer
     - 0.0604
     - 0.0604
     - 19
     - 0.007
     - 0.004
   * - u_estimator.u_tracker.u_decision_gate
     - estimator delay tracker
     - 0.0000
     - 0.0000
     - 32
     - 0.000
     - 0.002
   * - u_estimator.u_tracker.u_delay_gate
     - estimator delay tracker
     - 0.0000
     - 0.0000
     - 10
     - 0.000
     - 0.002
   * - u_estimator.u_tracker.u_division_gate
     - estimator delay tracker
     - 0.0000
     - 0.0000
     - 30
     - 0.004
     - 0.002
   * - u_estimator.u_tracker.u_parameter_gate
     - estimator delay tracker
     - 0.0000
     - 0.0000
     - 37
     - 0.000
     - 0.002
   * - u_estimator.u_tracker.u_pending_gate
     - estimator delay tracker
     - 0.0000
     - 0.0000
     - 10
     - 0.000
     - 0.002
   * - u_estimator.u_tracker.u_product_gate
     - estimator delay tracker
     - 0.0000
     - 0.0000
     - 74
     - 0.000
     - 0.002
   * - u_estimator.u_tracker.u_result_gate
     - estimator delay tracker
     - 0.0000
     - 0.0000
     - 53
     - 0.003
     - 0.002
   * - u_estimator.u_tracker.u_setup_gate
     - estimator delay tracker
     - 0.0000
     - 0.0000
     - 107
     - 0.000
     - 0.002
   * - u_estimator.u_tracker.u_tracker_gate
     - estimator delay tracker
     - 0.0000
     - 0.0000
     - 59
     - 0.000
     - 0.002
   * - u_framer_interleave.g_carrier[0].u_capture_gate
     - framer interleave and FIFOs
     - 0.0603
     - 0.0603
     - 32
     - 0.022
     - 0.008
   * - u_framer_interleave.g_carrier[0].u_fifo.g_entry[0].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.007
     - 0.003
   * - u_framer_interleave.g_carrier[0].u_fifo.g_entry[1].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.007
     - 0.003
   * - u_framer_interleave.g_carrier[0].u_fifo.g_entry[2].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.007
     - 0.003
   * - u_framer_interleave.g_carrier[0].u_fifo.g_entry[3].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.007
     - 0.003
   * - u_framer_interleave.g_carrier[0].u_transfer_gate
     - framer interleave and FIFOs
     - 0.0603
     - 0.0603
     - 32
     - 0.020
     - 0.005
   * - u_framer_interleave.g_carrier[1].u_capture_gate
     - framer interleave and FIFOs
     - 0.0603
     - 0.0603
     - 33
     - 0.016
     - 0.006
   * - u_framer_interleave.g_carrier[1].u_fifo.g_entry[0].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.007
     - 0.003
   * - u_framer_interleave.g_carrier[1].u_fifo.g_entry[1].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.007
     - 0.003
   * - u_framer_interleave.g_carrier[1].u_fifo.g_entry[2].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.007
     - 0.003
   * - u_framer_interleave.g_carrier[1].u_fifo.g_entry[3].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.008
     - 0.003
   * - u_framer_interleave.g_carrier[1].u_transfer_gate
     - framer interleave and FIFOs
     - 0.0603
     - 0.0603
     - 32
     - 0.018
     - 0.005
   * - u_framer_interleave.g_carrier[2].u_capture_gate
     - framer interleave and FIFOs
     - 0.0603
     - 0.0603
     - 32
     - 0.019
     - 0.008
   * - u_framer_interleave.g_carrier[2].u_fifo.g_entry[0].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.007
     - 0.003
   * - u_framer_interleave.g_carrier[2].u_fifo.g_entry[1].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.007
     - 0.003
   * - u_framer_interleave.g_carrier[2].u_fifo.g_entry[2].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.007
     - 0.003
   * - u_framer_interleave.g_carrier[2].u_fifo.g_entry[3].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.008
     - 0.003
   * - u_framer_interleave.g_carrier[2].u_transfer_gate
     - framer interleave and FIFOs
     - 0.0603
     - 0.0603
     - 32
     - 0.019
     - 0.005
   * - u_framer_interleave.g_carrier[3].u_capture_gate
     - framer interleave and FIFOs
     - 0.0603
     - 0.0603
     - 32
     - 0.016
     - 0.006
   * - u_framer_interleave.g_carrier[3].u_fifo.g_entry[0].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.007
     - 0.003
   * - u_framer_interleave.g_carrier[3].u_fifo.g_entry[1].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.007
     - 0.003
   * - u_framer_interleave.g_carrier[3].u_fifo.g_entry[2].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.008
     - 0.003
   * - u_framer_interleave.g_carrier[3].u_fifo.g_entry[3].u_entry_gate
     - framer interleave and FIFOs
     - 0.0151
     - 0.0151
     - 32
     - 0.007
     - 0.003
   * - u_framer_interleave.g_carrier[3].u_transfer_gate
     - framer interleave and FIFOs
     - 0.0603
     - 0.0603
     - 32
     - 0.018
     - 0.005
   * - u_framer_interleave.u_output_gate
     - framer interleave and FIFOs
     - 0.2412
     - 0.2412
     - 32
     - 0.067
     - 0.012
   * - u_register_bridge.g_partition[0].u_cfg_gate
     - register bridge
     - 0.0007
     - 0.0007
     - 15
     - 0.000
     - 0.002
   * - u_register_bridge.g_partition[1].u_cfg_gate
     - register bridge
     - 0.0007
     - 0.0007
     - 15
     - 0.000
     - 0.002
   * - u_register_bridge.g_partition[2].u_cfg_gate
     - register bridge
     - 0.0007
     - 0.0007
     - 15
     - 0.000
     - 0.002
   * - u_register_bridge.g_partition[3].u_cfg_gate
     - register bridge
     - 0.0007
     - 0.0007
     - 15
     - 0.000
     - 0.002
   * - u_register_bridge.u_core_read_gate
     - register bridge
     - 0.0029
     - 0.0029
     - 8
     - 0.003
     - 0.002
   * - u_register_bridge.u_fetch_gate
     - register bridge
     - 0.0137
     - 0.0137
     - 8
     - 0.000
     - 0.000
   * - u_register_bridge.u_hold_gate
     - register bridge
     - 0.0172
     - 0.0172
     - 18
     - 0.001
     - 0.001
   * - u_slot_timer.g_partition[0].u_delay_gate
     - slot timer
     - 0.0000
     - 0.0000
     - 10
     - 0.000
     - 0.002
   * - u_slot_timer.g_partition[1].u_delay_gate
     - slot timer
     - 0.0000
     - 0.0000
     - 10
     - 0.000
     - 0.002
   * - u_slot_timer.g_partition[2].u_delay_gate
     - slot timer
     - 0.0000
     - 0.0000
     - 10
     - 0.000
     - 0.002
   * - u_slot_timer.g_partition[3].u_delay_gate
     - slot timer
     - 0.0000
     - 0.0000
     - 10
     - 0.000
     - 0.002
   * - u_top_registers.u_read_gate
     - top registers
     - 0.0007
     - 0.0007
     - 8
     - 0.000
     - 0.002

Flip-flops without a gate, by unit: data rate is Q toggles per clock cycle, rare is under 0.0625 (one cycle in 16), still never toggles.

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - power, mW
     - mean data rate
     - rare
     - rare, mW
     - still
   * - converter input
     - 168
     - 0.973
     - 0.2129
     - 1
     - 0.006
     - 1
   * - top registers
     - 104
     - 0.520
     - 0.0002
     - 104
     - 0.520
     - 90
   * - estimator correlator
     - 44
     - 0.278
     - 0.1826
     - 28
     - 0.147
     - 24
   * - register bridge
     - 53
     - 0.235
     - 0.0033
     - 53
     - 0.235
     - 0
   * - framer interleave and FIFOs
     - 43
     - 0.218
     - 0.0701
     - 26
     - 0.121
     - 9
   * - slot timer
     - 35
     - 0.175
     - 0.0854
     - 26
     - 0.116
     - 1
   * - estimator delay tracker
     - 11
     - 0.056
     - 0.0000
     - 11
     - 0.056
     - 10
   * - ring node
     - 38
     - 0.044
     - 0.0786
     - 27
     - 0.029
     - 3
   * - estimator search sequencer
     - 6
     - 0.043
     - 0.3119
     - 2
     - 0.010
     - 1
   * - top ports and glue
     - 4
     - 0.023
     - 0.1206
     - 0
     - 0.000
     - 0
   * - estimator peak tracker
     - 3
     - 0.015
     - 0.0000
     - 3
     - 0.015
     - 3
   * - reset synchronizers
     - 2
     - 0.011
     - 0.0001
     - 2
     - 0.011
     - 0
   * - estimator sample capture
     - 1
     - 0.005
     - 0.1206
     - 0
     - 0.000
     - 0
   * - total
     - 512
     - 2.597
     - 0.1083
     - 283
     - 1.267
     - 142

Fit of the power of 2548 sg13g2_sdfrbpq_1: 0.0390 pJ per clock cycle at the clock pin, 0.0609 pJ per output toggle, 114.881 nW constant, root mean square error 357.09 nW.

SRAMs: enable duties, reads and writes per 16 cycles over the whole run and per slot while the slots run, Liberty energy of one read and one write at A_CLK, the sign-off's internal power, and A_CLK power with the enables taken as independent (as the sign-off does) and as driven (REN = MEN and not WEN).

.. list-table::
   :header-rows: 1

   * - SRAM
     - MEN duty
     - REN duty
     - WEN duty
     - reads / 16 cycles
     - writes / 16 cycles
     - reads / slot
     - writes / slot
     - read, pJ
     - write, pJ
     - internal, mW
     - A_CLK independent, mW
     - A_CLK as driven, mW
   * - u_estimator.u_correlator.u_memory_even.u_macro
     - 0.9553
     - 0.4775
     - 0.4778
     - 7.64
     - 7.64
     - 7.91
     - 7.91
     - 37.82
     - 48.44
     - 4.015
     - 3.849
     - 4.865
   * - u_estimator.u_correlator.u_memory_odd.u_macro
     - 0.9553
     - 0.4775
     - 0.4778
     - 7.64
     - 7.64
     - 7.91
     - 7.91
     - 37.82
     - 48.44
     - 4.023
     - 3.849
     - 4.865
