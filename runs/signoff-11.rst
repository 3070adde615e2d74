Record of release 1.5
=====================

Run signoff-11 is ``make signoff SIGNOFF_OPTIONS=--record`` with 8 threads on
the build of commit 0624807, which holds the register bridge that keeps each
side on its own domain's reset (``runs/bridge-reset.rst``). It laid out both
levels again from committed files, ran flat timing, the scan flush and the
four-state check, wrote the hand-off views and SDCs, signed off the
partition and the top, and ran the grid current, floorplan and delay stage
checks, in 2,464 s::

    SIGNOFF PASS carrier_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat_timing.tcl: slow func: setup worst slack 0.531 ns, TNS 0.000 ns; hold worst slack 0.049 ns, TNS 0.000 ns
    flat_timing.tcl: fast func: setup worst slack 2.088 ns, TNS 0.000 ns; hold worst slack 0.097 ns, TNS 0.000 ns
    scan_shift_sim: 14 spare flip-flops (spare_*) in the top and 28 in the partition stay outside the chains by design
    check_em: worst 0.114 of the limit on Metal1, 0 of 436493 segments over
    check_em: worst 0.119 of the limit on Metal1, 0 of 284466 segments over
    check_delay_path: PASS

The partition's RTL, constraints and flow did not change. Its final DEF and
netlist are equal byte for byte to those of a rebuild of release 1.4's
commit b9e1ff1 with the same thread count, and its GDS holds the same shapes
(KLayout's layout comparison), so its figures are release 1.4's.

Two earlier runs on the same layout stopped at the partition's coverage
check (86.4% of lines, 77.9% of branches, every miss in the quarter-wave
sine table), and the top's with it (83.6% of branches). The new bridge's
longer write latency had left one run without the write that had covered
the table by chance. Commit 0572c7b covers it in the ``delay_walk`` case
(verification notes, Quarter-wave table coverage). The top's run there also
failed its record check on the new setup slack, which this run records.

Against release 1.4
-------------------

Release 1.4's figures are those of run signoff-10. Cells are counted on the
routed DEF with ``scripts/count_cells.py``, and the power as driven comes
from ``make power-breakdown SIGNOFF_BUILD=build RUN=signoff-11``
(``runs/power-breakdown-signoff-11.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - top, 1.4
     - top, 1.5
   * - synthesized cells, registers
     - 12,324, 3,249
     - 12,282, 3,219
   * - scan flip-flops, clock gates, lockup latches
     - 3,235, 76, 1
     - 3,205, 75, 1
   * - scan chain lengths
     - 809, 809, 809, 808
     - 802, 802, 802, 799
   * - clock buffers, delay cells (hold repair)
     - 948, 589
     - 803, 385
   * - other buffers, inverters, logic gates
     - 3,180, 1,904, 7,451
     - 3,114, 2,034, 7,464
   * - cell area
     - 352,884 um2
     - 349,359 um2
   * - setup, hold (sign-off), ns
     - +0.516, +0.128
     - +0.238, +0.143
   * - flat timing, setup (slow) and hold (fast), ns
     - +0.498, +0.116
     - +0.531, +0.097
   * - mean clock arrival at the slow corner, ns
     - 2.506
     - 2.815
   * - whole-block power (goal 108.3 mW), as driven, mW
     - 106.96, 114.38
     - 107.03, 114.45
   * - IR drop, grid current (worst of the limit)
     - 0.067%, 0.123 on Metal1
     - 0.049%, 0.119 on Metal1
   * - coverage, lines and branches
     - 99.786%, 99.748%
     - 99.786%, 99.832%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20

The top's worst setup path is still ``scan_en``'s functional budget, here to
``u_ring_node.last_position[1]``: the port's 4.11 ns input delay after the
clock arrival of its reference register, 2.956 ns, then 0.84 ns of buffers
across the die, against a maximum delay of one period. The worst path
between registers has +0.663 ns. The new layout placed the ring node's
flip-flops farther along ``scan_en``'s buffers than release 1.4's, so the
top's setup slack is 278 ps below release 1.4's, with the target met. The
clock tree has 145 fewer buffers and the hold repair 204 fewer delay cells.
Flat hold at the fast corner is 19 ps below release 1.4's, with the target
met. Its worst path lies outside the partitions, whose own worst hold there
is +0.134 ns.

The top's mutant survivor is new: ``u_estimator.u_sample.arriving_difference[5]``
inverted in one branch of ``rtl/sample_capture.sv:74``, the branch that the
verification notes already name as unreached (Results), so no run can show
it. The mutants are drawn again for each RTL, and the 30 of release 1.4 did
not include it.
