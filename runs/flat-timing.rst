Flat timing of the signed-off layout
====================================

Run ``flat-timing-6`` is the flat timing step of run ``signoff-6``:
``make echo_canceller-flat-timing``, which ``make signoff`` runs ahead of the
hand-off, on the build of commit c7f59c9. The layout is the one that the flow
of commit d07e75e built with the corner extractions (max RC at the slow
corner, min RC at the fast one), and the one that run ``signoff-6`` signed
off at both levels.

Each of the four sessions (slow and fast, func and shift) reads the
partition's and the top's final netlists, links the four instances with
176,074 leaf cells, reads the top's SPEF of the corner and the partition's on
each instance path, and times the mode's project SDC on the built trees. It
found no driver without wires and no negative slack, and ended with PASS.

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - setup WNS, ns
     - setup TNS, ns
     - hold WNS, ns
     - hold TNS, ns
     - inside each partition, setup / hold, ns
   * - slow
     - func
     - +0.429
     - 0
     - +0.293
     - 0
     - +1.094 / +0.411
   * - slow
     - shift
     - +16.949
     - 0
     - +0.293
     - 0
     - +32.624 / +0.411
   * - fast
     - func
     - +2.213
     - 0
     - +0.099
     - 0
     - +5.315 / +0.127
   * - fast
     - shift
     - +18.729
     - 0
     - +0.099
     - 0
     - +36.845 / +0.127

The last column is the worst path into the 5,821 register inputs of each
instance. All four instances give the same figures, because those paths
start and end inside one instance and the top's part of its clock cancels.

Worst paths
-----------

The worst setup path is in the top's peak tracker. The derated clock reaches
its launching flip-flop 0.25 ns after the capturing one, and 0.146 ns of
that comes back as reconvergence pessimism.

::

   Startpoint: u_estimator.u_peak.even_real[1]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_estimator.u_peak.even_magnitude[23]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

      Delay     Time   Description
   -----------------------------------------------------------
      0.000    0.000   clock core_clk (rise edge)
      2.269    2.269   clock network delay (propagated)
      0.000    2.269 ^ u_estimator.u_peak.even_real[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.471    2.741 ^ u_estimator.u_peak.even_real[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      ...              (44 gates left out)
      0.176    9.617 ^ _12120_/Y (sg13g2_xnor2_1)
      0.000    9.617 ^ u_estimator.u_peak.even_magnitude[23]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
               9.617   data arrival time

      8.470    8.470   clock core_clk (rise edge)
      2.019   10.489   clock network delay (propagated)
     -0.250   10.239   clock uncertainty
      0.146   10.385   clock reconvergence pessimism
              10.385 ^ u_estimator.u_peak.even_magnitude[23]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
     -0.340   10.045   library setup time
              10.045   data required time
   -----------------------------------------------------------
              10.045   data required time
              -9.617   data arrival time
   -----------------------------------------------------------
               0.429   slack (MET)

The worst hold path, in both modes at the fast corner, runs from the
correlator's sum register into its SRAM.

::

   Startpoint: u_estimator.u_correlator.sum_even[44]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_estimator.u_correlator.u_memory_even.u_macro
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min

      Delay     Time   Description
   -----------------------------------------------------------
      0.000    0.000   clock core_clk (rise edge)
      0.782    0.782   clock network delay (propagated)
      0.000    0.782 ^ u_estimator.u_correlator.sum_even[44]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.130    0.912 ^ u_estimator.u_correlator.sum_even[44]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.074    0.986 ^ rebuffer2209/X (sg13g2_buf_1)
      0.072    1.057 ^ load_slew2638/X (sg13g2_buf_1)
      0.001    1.058 ^ u_estimator.u_correlator.u_memory_even.u_macro/A_DIN[44] (RM_IHPSG13_1P_256x48_c2_bm_bist)
               1.058   data arrival time

      0.000    0.000   clock core_clk (rise edge)
      0.579    0.579   clock network delay (propagated)
      0.050    0.629   clock uncertainty
     -0.049    0.580   clock reconvergence pessimism
               0.580 ^ u_estimator.u_correlator.u_memory_even.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
      0.378    0.958   library hold time
               0.958   data required time
   -----------------------------------------------------------
               0.958   data required time
              -1.058   data arrival time
   -----------------------------------------------------------
               0.099   slack (MET)

Both paths lie inside the top, and their slacks equal those of the top's
routed report on the same extractions (+0.429 ns setup at the slow corner,
+0.099 ns hold at the fast corner).

The sign-off of run ``signoff-6`` timed the same layout with its own
extraction and found other worst paths (run ``worst-paths``). The table
compares them.

.. list-table::
   :header-rows: 1

   * - path
     - sign-off, ns
     - flat, ns
   * - setup, slow func, ``scan_en`` into ``u_ring_node.ring_out_data[1]``
     - +0.4375 (its worst)
     - +0.554
   * - setup, slow func, ``u_estimator.u_peak.even_real[1]`` into
       ``even_magnitude[23]``
     - +0.5226
     - +0.429 (the worst)
   * - hold, fast func, ``ring_in_data[6]`` into ``u_ring_node.stage_data[6]``
     - +0.1106 (its worst)
     - +0.116
   * - hold, fast func, ``sum_even[44]`` into the even SRAM
     - at least +0.1106
     - +0.099 (the worst)

Not checked
-----------

- The typical corner, which the flat timing does not run.
- Why the flow's extraction carries more capacitance than the sign-off's
  (see below). Flat timing is the lower of the two on the register paths, so
  its figures stand in the integration notes.
- The antenna diodes (3 in the partition, 569 in the top) are in the SPEFs
  but not in the netlists. The timer warned about each of their pins, up to
  its limit of 1,000 messages of one kind, and left their capacitance out.

Flat timing on the sign-off's extraction
----------------------------------------

Run ``flat-extraction-1`` is ``scripts/flat_timing.tcl`` at the slow and
the fast corner in func mode, on the build of run release-2 (the same
layout), with the inputs that ``make echo_canceller-flat-timing`` gives it
but one: each level's SPEF was the sign-off's own extraction of the corner
(``signoff/parasitics`` of each level) in place of the flow's. No make
target runs it. No driver lacked wires, and both sessions ended with PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flat, flow's extraction
     - flat, sign-off's extraction
   * - setup, slow func, peak tracker ``even_real[1]`` into
       ``even_magnitude[23]``
     - +0.5226
     - +0.429
     - +0.522
   * - setup inside each partition, slow func
     - +1.193 (partition's sign-off)
     - +1.094
     - +1.192
   * - setup, slow func, ``scan_en`` into ``u_ring_node.ring_out_data[1]``
     - +0.4375
     - +0.554
     - +0.518
   * - hold, fast func, worst
     - +0.1106
     - +0.099 (SRAM data input)
     - +0.100 (``scan_in[1]`` into ``u_converter_input.pin_data[2]``)
   * - hold inside each partition, fast func
     - +0.075 (partition's sign-off)
     - +0.127
     - +0.136

On the sign-off's extraction, flat timing gives the sign-off's register
path slacks to 1 ps at both levels, so the 94 ps on the peak tracker's path
and the 99 ps in the partition come from the extraction alone. Both
extractions come from the same rules file (the kit's OpenRCX pattern
rules) and the same extraction command, scaled alike (capacitance times
1.12 at the slow corner). The flow's SPEF of the top holds 437,308 coupling
and 81,388 grounded capacitors, the sign-off's 261,148 and 101,811. Over
the top's 14,893 nets the flow's total capacitance is 2.8% higher, and the
median net's 5.5%. What makes the two extractions differ (the database they
read, or settings that the sign-off's script does not show) was not found.
The ``scan_en`` path keeps 80 ps of its difference on the same extraction:
that is the port budget, which the sign-off counts against the reference
register's clock arrival (run worst-paths). Flat hold inside the partitions
is looser than the partition's sign-off because the partition's worst hold
path starts at its ``scan_in`` port, whose budget flat timing replaces with
the top's own driver.
