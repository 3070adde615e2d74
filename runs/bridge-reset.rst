Register bridge on one reset a side
===================================

Cause
-----

Up to release 1.4, each side of the register bridge was cleared by a reset
synchronizer of its own domain that saw both reset roots and asserted
asynchronously. A ring reset alone therefore cleared the core side's request
synchronizer and ``request_seen`` at any phase of ``core_clk``, while
``access_step``, which only the core reset clears, kept sampling their
difference. The two flip-flops sit on one reset net, but their reset
arrival and clear-to-output times differ by some tens of picoseconds, and
nothing bounds that difference. A core edge between the two clears saw a new
request and started an access with the holding registers' last contents, so
a ring reset after an odd number of accepted requests could perform the last
register access again (a second clear-taps write, a second direct delay
command). Zero-delay simulation clears both flip-flops in one instant, so
the ``reset_crossing`` run passed. A simulation of the bridge with the clear
of ``request_seen`` 30 ps late repeated 3 of 847 writes over a sweep of the
reset's fall in 10 ps steps across one core period, and 6 of 847 at 60 ps.

A core reset alone did the same to the ring side under the running ring
node: ``bridge_active``, ``read_waiting``, ``read_in_flight``, ``read_data``,
the request toggle and the acknowledge synchronizer were cleared at one
ring edge's phase while the node sampled them through different logic, so a
fetch could leave with ``read_return`` and cleared data, or a packet be
marked accepted and never performed. The crossing entry that waived the
reset crossing from both roots gave a reason that the RTL did not bear out.

Fix
---

Each side of the bridge now runs on its own domain's reset alone, so its
registers change only at its own clock edges. A side sees the other side's
reset through a two-flop synchronizer of that side's active flag
(``core_active``, ``ring_side_active``). The ring side takes
``bridge_active`` from the core's flag and marks packets busy while it is
low. The request toggle passes one flop more than the ring side's flag
(``request_late``), so the core sees a ring reset no later than the change
that the reset makes to the toggle. The core side's seen and acknowledge
toggles are one flop without reset (``request_seen``), set when an access
ends and cleared while the ring side is in reset, so a core reset keeps a
request that the ring side accepted and performs it once after the reset,
and cannot leave one seen but unacknowledged. The read data loads one edge
before the acknowledge into a register without reset, so a core reset
cannot change it while the ring side takes it, and the four capture
registers go. The top loses 30 registers (3,205 against 3,235 before the
spares).

The crossing configuration lists the two active flags with the handshake
toggles as synchronizers, and the reset entry for the two roots is gone,
because each root now reaches only its own domain.

The change was made as a new layout of the top, not in metal. It adds six
flip-flops and removes 36, and six of the top's 14 spare flip-flops, which
stay outside the scan chains, would have carried registers of the bridge.
The partition was not changed. Its DEF and netlist rebuilt from this
commit are equal byte for byte to those rebuilt from release 1.4's commit
b9e1ff1 with the same thread count.

Tests
-----

The bench ``tests/bridge/bridge_reset_skew_tb.sv`` (verification notes,
Register bridge reset skew) holds a watcher on each of the bridge's
handshake registers, which delays the register's asynchronous clear by 30 ps
or 5 ns against the others of its side. Its figures, ``+seed=1``, 10 ps
steps:

.. list-table::
   :header-rows: 1

   * - configuration
     - release 1.4's bridge (``make bridge-reset-skew-bad``)
     - this bridge (``make bridge-reset-skew``)
   * - ring reset after one write, ``request_seen`` late by 30 ps, 847
       positions over one core period
     - 3 writes performed twice, at 8,443, 8,453 and 8,463 ps after a core
       edge
     - 847 accesses for 847 writes, no clear held
   * - the same, ``u_request_sync.stage_last`` late
     - the same 3 repeated
     - 847 for 847
   * - the same, ``ring_side_active`` or ``request_toggle`` late by 30 ps
       or 5 ns
     - no such flag
     - 847 for 847 in each
   * - core reset at a fetch, ``read_data`` early by 30 ps, 41 positions
       over +-200 ps around the deciding edge
     - ``read_return`` with data 00 at -27, -17 and -7 ps
     - 41 of 41 return the read
   * - core reset at a fetch, each of the other ring-side configurations
     - 17 to 20 of 41 find no read waiting
     - 41 of 41 return the read
   * - core reset across a write, 42 falls
     - writes accepted at ring edges 4 and 5 never performed
     - every accepted write performed once, no busy one performed

By hand, ``ring_side_active`` 20 ns late (over two core periods) made every
one of the 847 ring resets repeat the write, as the reasoning on the flag
and the toggle gives. The top bench's ``reset_crossing`` run now requires an
accepted write across a core reset to be performed, and failed release
1.4's bridge at offset 4 with seed 9. All 12 bench runs pass on the RTL, and
``make reset-window-bad`` still fails its two planted copies of the bridge.

The new bridge's write latency is one core cycle longer, and in the ``ring``
run 3 of 12 writes at 4-cycle spacing were refused as busy (0 before). One
of them set partition 0's phase increment, which had left the partition's
coverage of the quarter-wave table complete by chance. The ``delay_walk``
case now sets an increment that reads every entry (verification notes,
Quarter-wave table coverage).

Layout and sign-off
-------------------

Run signoff-11 laid out both levels again and gave SIGNOFF PASS at both, the
partition's figures being release 1.4's (``runs/signoff-11.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (signoff-10)
     - this change (signoff-11)
   * - top registers, synthesized cells
     - 3,249, 12,324
     - 3,219, 12,282
   * - top setup, hold, ns
     - +0.516, +0.128
     - +0.238, +0.143
   * - flat setup, hold, ns
     - +0.498, +0.116
     - +0.531, +0.097
   * - whole-block power, mW
     - 106.96
     - 107.03

The top's crossing check passed 8 of 8 items without the reset entry for
the two roots, with the active flags listed as synchronizers. The top's setup slack is lower on
``scan_en``'s functional budget to the ring node, whose flip-flops the new
placement put farther along that port's buffers.
