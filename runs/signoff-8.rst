Record of release 1.2
=====================

Run signoff-8 is ``make signoff SIGNOFF_OPTIONS=--record`` on the build of
commit 57c6bfe, with 8 threads. It rebuilt nothing of the partition, whose
layout the power trials had left current, laid out the top again from its
synthesis on, ran flat timing, the scan flush and the four-state check,
wrote the hand-off views, signed off the partition and the top, and ran the
grid current, floorplan and delay stage checks, in 2,973 s::

    SIGNOFF PASS carrier_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat_timing.tcl: slow func: setup worst slack 0.358 ns, TNS 0.000 ns; hold worst slack 0.160 ns, TNS 0.000 ns
    flat_timing.tcl: fast func: setup worst slack 2.121 ns, TNS 0.000 ns; hold worst slack 0.091 ns, TNS 0.000 ns
    check_em: worst 0.130 of the limit on Metal1, 0 of 432557 segments over
    check_em: worst 0.115 of the limit on Metal1, 0 of 257610 segments over
    measure_floorplan: partition utilization: PASS: 52.62% = (571280 um2 of synthesized cells + 159440 um2 of SRAMs) / 1388689 um2 of core
    check_delay_path: PASS

A first attempt on commit 1b4713d stopped in flat timing, which counted
eight drivers without wires: two inverters of the partition whose outputs
drive nothing, in each of the four partitions. No SPEF can annotate a net
without a load, so commit dbc4a99 counts only drivers that have one, and the
missing-SPEF case still fails. A second attempt on dbc4a99 was stopped before the sign-off,
because the top's pins had moved from release 1.0's (commit 4bb4bd8 places
them from its pin map).

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - power, mW
     - 24.872
     - 114.021
   * - distance to the power goal, mW
     - +1.273
     - +5.721
   * - setup, hold, ns
     - +1.078, +0.084
     - +0.309, +0.115
   * - IR drop
     - 0.092%
     - 0.051%
   * - synthesized cells
     - 35,309
     - 10,415
   * - coverage, lines and branches
     - 100%, 100%
     - 99.694%, 99.576%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - step recovery, RTL and netlists
     - 112
     - 112

The mutant draws changed with the RTL. The top's new survivor is
``rtl/sample_capture.sv`` line 74, bit 5 of the sample difference inverted,
which no read register shows; the partition's survivors are the three that
the verification notes explain. The kit's extra drc rules ran apart on the
partition (``make carrier_canceller-drc-whole-deck``, 2,979 s, no marker) and
not on the top. Density was not checked.
