Record of release 1.4
=====================

Run signoff-10 is ``make signoff SIGNOFF_OPTIONS=--record`` on the build of
commit e5a43b9, with 8 threads. It laid out both levels again from the RTL of
release 1.3 with the spare cells of the specification (Spare cells), the
partition once for all four instances in its frozen outline with its pins,
and the top with its floorplan, pins and macro placement. It then ran flat
timing, the scan flush and the four-state check, wrote the hand-off views
and SDCs, signed off the partition and the top, and ran the grid current,
floorplan and delay stage checks, in 3,333 s::

    SIGNOFF PASS carrier_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat_timing.tcl: slow func: setup worst slack 0.498 ns, TNS 0.000 ns; hold worst slack 0.283 ns, TNS 0.000 ns
    flat_timing.tcl: fast func: setup worst slack 2.069 ns, TNS 0.000 ns; hold worst slack 0.116 ns, TNS 0.000 ns
    scan_shift_sim: 14 spare flip-flops (spare_*) in the top and 28 in the partition stay outside the chains by design
    check_em: worst 0.114 of the limit on Metal1, 0 of 436493 segments over
    check_em: worst 0.123 of the limit on Metal1, 0 of 283718 segments over
    measure_floorplan: partition utilization: PASS: 52.96% = (576005 um2 of synthesized cells + 159440 um2 of SRAMs) / 1388689 um2 of core (1181.28 x 1175.58 um), wanted 52% within 1 point
    check_delay_path: PASS

Two earlier attempts stopped in ``make handoff``. The port slack comparison
read the spare cells' open outputs, which have no net, as drivers with
loads but without wires. Commits b5eb02d and e5a43b9 count a pin without a
net as open there and in the boundary timing.

Against release 1.3
-------------------

Release 1.3's figures are those of run signoff-9 and its DEFs (run
release-5 built the same). Cells are counted on the routed DEFs with
``scripts/count_cells.py``, and power by class is the sign-off's
(``runs/power-breakdown-signoff-10.rst`` breaks it down by unit).

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.3
     - partition, 1.4
     - top, 1.3
     - top, 1.4
   * - synthesized cells, registers
     - 35,309, 5,686
     - 35,729, 5,714
     - 12,052, 3,235
     - 12,324, 3,249
   * - spare cells (groups)
     - none
     - 420 (28)
     - none
     - 210 (14)
   * - scan flip-flops, clock gates
     - 5,686, 128
     - 5,686, 128
     - 3,235, 76
     - 3,235, 76
   * - clock buffers
     - 1,204
     - 1,455
     - 872
     - 948
   * - delay cells (hold repair)
     - 260
     - 296
     - 384
     - 589
   * - other buffers, inverters
     - 4,363, 3,312
     - 4,292, 3,483
     - 3,473, 2,125
     - 3,180, 1,904
   * - logic gates, ties, antenna diodes
     - 25,989, 263, 5
     - 25,989, 263, 4
     - 7,441, 325, 571
     - 7,451, 326, 571
   * - cell area, starting utilization
     - 702,311 um2, 52.62%
     - 710,269 um2, 52.96%
     - 351,502 um2
     - 352,884 um2
   * - power, mW (goal)
     - 24.757 (25.3)
     - 25.087 (25.3)
     - 105.787 (108.3)
     - 106.957 (108.3)
   * - clock tree and gates, flip-flops, other logic, mW
     - 3.122, 11.623, 9.351
     - 3.336, 11.639, 9.451
     - 2.011, 3.368, 1.314
     - 1.895, 3.376, 1.270
   * - SRAMs, leakage, mW
     - 0.661, 0.009
     - 0.661, 0.009
     - 0.068 (own), 0.005
     - 0.068 (own), 0.005
   * - block power with the SRAMs weighed as driven, mW
     - 
     - 
     - 113.20
     - 114.38
   * - setup, hold (sign-off), ns
     - +1.272, +0.114
     - +1.253, +0.103
     - +0.384, +0.138
     - +0.516, +0.128
   * - mean clock arrival at the slow corner, ns
     - 1.706
     - 1.795
     - 2.840
     - 2.506
   * - IR drop, VDD and VSS
     - 0.085%, 0.050%
     - 0.071%, 0.058%
     - 0.069%, 0.059%
     - 0.067%, 0.050%
   * - grid current, worst of the limit
     - 0.124 on Metal1
     - 0.114 on Metal1
     - 0.139 on Metal1
     - 0.123 on Metal1
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.786%, 99.748%
     - 99.786%, 99.748%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

Flat timing across both levels gave setup +0.498 ns at the slow corner and
hold +0.116 ns at the fast corner, against +0.555 and +0.110 ns in release
1.3.

The spares reached the final DEFs in full, 15 cells in each group, and the
four chains of each level kept release 1.3's lengths. The placed-design
check reports the groups 19.6 to 233.8 um from their nearest neighbour in
the partition and 115.6 to 288.4 um in the top.

Worst paths
-----------

The top's setup slack rose by 132 ps. Its worst path is still ``scan_en``'s
functional budget into a ring-domain scan cell (now
``u_register_bridge.hold_data[1]``), which counts from the registers' mean
clock arrival, and that arrival came 0.33 ns earlier with the new tree. The
partition's worst path moved from the channel filter
(``u_channel_filter.coefficient[2]`` to ``low_in_phase[24]``, +1.272 ns) to
the lanes' accumulate select (``u_core.addend_accumulate`` to
``u_core.lanes[4].u_lane.u_multiplier.result[31]``, +1.253 ns). Flat
timing's worst path moved to the top's peak tracker,
``u_estimator.u_peak.even_real[1]`` to ``even_magnitude[23]``, with 0.24 ns
of clock skew against it (launch at 2.705 ns, capture at 2.468 ns).

The worst hold paths are ``u_core.out_valid`` to ``u_core.total[7]`` in the
partition (+0.103 ns, was ``received_data[6]`` into the decimator at
+0.114 ns) and ``u_converter_input.pin_data[18]`` to ``stage_data[18]`` in
the top (+0.128 ns, was inside the correlator at +0.138 ns).

The partition's tree builder made 1,455 buffers at eight levels for the same
5,688 sinks, against 1,204 at seven, which moved its mean arrival 89 ps later
and accounts for 0.21 mW of its 0.33 mW more. The cause of the deeper tree
was not found.

Not run
-------

The kit's extra drc rules were not run on either layout (a release run of
over 10,000 cells leaves them out). Density was not checked.
