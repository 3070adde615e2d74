Interface description
=====================

This page gives what you see at the ports and registers of both levels:
``echo_canceller``, the top, and ``carrier_canceller``, the partition. Times
are in ``core_clk`` cycles unless the ring is named. Values are two's
complement where they are signed.


Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     - north
     -
     - core clock, 118 MHz
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - ring clock, 25 MHz, asynchronous
   * - ``core_rst_n``
     - in
     - 1
     - north
     - async
     - core reset, active low
   * - ``conv_data``
     - in
     - 32
     - west
     - core
     - wideband sample, I in 31:16, Q in 15:0
   * - ``conv_valid``
     - in
     - 1
     - west
     - core
     - sample strobe, every second cycle
   * - ``scan_in``
     - in
     - 20
     - west
     - core
     - chain inputs; bits 3:0 the top's, 4p+7:4p+4 partition p's
   * - ``scan_en``
     - in
     - 1
     - west
     - static
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - reset synchronizer bypass
   * - ``framer_slot``
     - in
     - 1
     - east
     - core
     - framer's slot strobe
   * - ``framer_data``
     - out
     - 32
     - east
     - core
     - carrier word, I in 31:16, Q in 15:0
   * - ``framer_index``
     - out
     - 2
     - east
     - core
     - carrier of the word
   * - ``framer_valid``
     - out
     - 1
     - east
     - core
     - word valid
   * - ``scan_out``
     - out
     - 20
     - east
     - core
     - chain outputs, numbered as ``scan_in``
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - async
     - ring reset, active low
   * - ``ring_node_id``
     - in
     - 4
     - south
     - static
     - this node's number on the ring
   * - ``ring_in_data``
     - in
     - 8
     - south
     - ring
     - packet byte in
   * - ``ring_in_frame``
     - in
     - 1
     - south
     - ring
     - first byte of a packet in
   * - ``ring_out_data``
     - out
     - 8
     - south
     - ring
     - packet byte out
   * - ``ring_out_frame``
     - out
     - 1
     - south
     - ring
     - first byte of a packet out

The RTL declares the scan ports. Before scan insertion ``scan_out`` is 0 and
``scan_in`` drives nothing.


Partition ports
---------------

Every port is on the partition's pin edge. Every port except ``core_rst_n``,
``scan_en``, ``test_mode`` and the chain ends is registered inside the
partition next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, pin at the middle of the pin edge
   * - ``core_rst_n``
     - in
     - 1
     - reset from the top's core reset root, synchronized again inside
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the partition's four chains
   * - ``wide_data``
     - in
     - 32
     - wideband sample, I in 31:16, Q in 15:0
   * - ``wide_valid``
     - in
     - 1
     - high in slot cycles 0, 2, ..., 14
   * - ``slot_start``
     - in
     - 1
     - one cycle per slot, marks slot cycle 0
   * - ``pilot_symbol``
     - in
     - 2
     - pilot symbol of the slot, valid with ``slot_start``
   * - ``delay_value``
     - in
     - 10
     - bulk delay command, valid with ``delay_load``
   * - ``delay_load``
     - in
     - 1
     - one-cycle command strobe
   * - ``cleaned_data``
     - out
     - 32
     - y[n], I in 31:16, Q in 15:0
   * - ``cleaned_valid``
     - out
     - 1
     - one cycle per slot from partition slot 2, which carries y[0]; none in
       slots 0 and 1
   * - ``received_data``
     - out
     - 32
     - d[n], I in 31:16, Q in 15:0
   * - ``received_valid``
     - out
     - 1
     - one cycle per slot from partition slot 2, which carries d[0], in the
       same cycle as ``cleaned_valid``; none in slots 0 and 1
   * - ``cfg_select``
     - in
     - 1
     - one-cycle register access strobe
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, valid with ``cfg_select``
   * - ``cfg_address``
     - in
     - 6
     - register address, valid with ``cfg_select``
   * - ``cfg_wdata``
     - in
     - 8
     - write data, valid with ``cfg_select``
   * - ``cfg_rdata``
     - out
     - 8
     - read data

A register access on the ``cfg_`` bus is one cycle of ``cfg_select`` at the
partition's pins. A write takes effect in the register two cycles later. For
a read, ``cfg_rdata`` at the pins holds the register's value from three
cycles after ``cfg_select`` until the next read. The top starts at most one
access in four cycles.


Ring packet
-----------

A packet is four bytes in four consecutive ``ring_clk`` cycles, with
``ring_in_frame`` high with the first. Every byte leaves on ``ring_out_data``
two ring cycles after it arrived, with ``ring_out_frame`` delayed alike.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0
     - 7:4
     - node number; the packet is for this node if it equals ``ring_node_id``
   * - 0
     - 3
     - 1 for a write, 0 for a read
   * - 0
     - 2:0
     - block: 0 the top, 1 to 4 partitions 0 to 3, 7 fetch; 5 and 6 are
       unknown
   * - 1
     - 5:0
     - register address; bits 7:6 are ignored and passed on
   * - 2
     - 7:0
     - write data; in a returned fetch, the read data; unchanged in every
       other packet
   * - 3
     - 7:0
     - status, set as below in a packet for this node

The node replaces bits 3:0 of the status byte of a packet for this node
with the outcome below, 0 where none applies, and passes bits 7:4
unchanged. A packet for another node leaves exactly as it came.

.. list-table::
   :header-rows: 1

   * - status bit
     - name
     - set when
   * - 0
     - ``read_return``
     - a fetch returns read data in byte 2
   * - 1
     - ``busy``
     - the bridge was busy or a side was in reset, so nothing was done; for a
       fetch, the read is still in flight
   * - 2
     - ``unknown_block``
     - the block is 5 or 6, or a fetch is marked as a write; nothing was done
   * - 3
     - ``no_data``
     - a fetch found no read waiting

How a request is handled
~~~~~~~~~~~~~~~~~~~~~~~~

A write or read to blocks 0 to 4 is handed to the register bridge when
byte 2 has arrived, if the bridge is idle and neither side is in reset.
Otherwise the packet leaves with ``busy`` and the access never happens. The
access is performed once in the core domain. For a read, its data is kept in
the ring domain until a fetch takes it. A later read replaces data that was
never fetched. A fetch is a read packet for block 7. It does not use the
bridge, and its address and incoming data are ignored.

Packets for one node whose data bytes are at least 8 ring cycles apart are
never refused. A fetch whose byte 0 comes at least 8 ring cycles after the
data byte of a read always finds the read complete.

After a reset
~~~~~~~~~~~~~

The core side of the bridge tells the ring side that it is out of reset
through an active flag (``u_register_bridge.core_active``), which the ring
side takes through a two-flop synchronizer (``u_core_active_sync``) and then
into ``bridge_active``. Count the ``ring_clk`` rising edges after
``core_rst_n`` falls as edge 1, 2, 3 and so on. A packet for this node with
a register block whose byte 2 is taken at edge 4 or later, until the bridge
opens again, is marked ``busy``. One whose byte 2 is taken at edge 3 is
marked ``busy`` too, unless the fall comes within a setup time of edge 1. One
taken at edge 2 or earlier is accepted as at any other time, and the core
performs it once after the reset. An access that the reset cuts short is
performed again from its start after the reset, and a read then returns the
value that it reads after the reset.

After ``core_rst_n`` rises, the bridge stays closed for two or three more
ring cycles, because the release passes through a reset synchronizer and a
flag synchronizer in turn:

#. The core reset root (``u_core_reset``) releases at the second
   ``core_clk`` edge after ``core_rst_n`` rises, or at the third if the
   first edge comes too close to the rise, and ``core_active`` is set at the
   next ``core_clk`` edge.
#. The ring side of the bridge sees ``core_active`` at the second
   ``ring_clk`` edge after it is set, and ``bridge_active`` is set at the
   next ring edge.

The node decides the status of a packet in the ring cycle after the edge
that takes its byte 2, and marks the packet ``busy`` while ``bridge_active``
is low. Count the ``ring_clk`` rising edges after ``core_rst_n`` rises as
edge 1, 2, 3 and so on.

.. list-table::
   :header-rows: 1

   * - byte 0 taken at
     - byte 2 taken at
     - outcome
   * - an edge before the rise
     - edge 2 or earlier
     - ``busy``, nothing done
   * - edge 1
     - edge 3
     - accepted if edge 1 comes more than 3 core cycles (25.41 ns) after
       the rise, ``busy`` if it comes within 2 core cycles (16.94 ns); between
       the two, either, as the core clock's phase decides
   * - edge 2 or later
     - edge 4 or later
     - accepted, unless the bridge is busy with an earlier packet

The busy window therefore ends at ring edge 3 or 4, between 97 and 146 ns
after the rise. Which of the two edges ends it depends on the phase of the
two clocks at the rise. Both crossings are asynchronous, and either can
take one cycle more where a clock edge meets its input's change, so you
cannot know the end to better than one ring cycle.

An accepted packet is always performed. The bridge's access steps release
with the core reset root, and every partition's reset root two core cycles
after it. A request accepted before the window starts its access one core
cycle after the root releases, and reaches a partition's pins one cycle
later, after the partition's root has released. A request accepted after the
window reaches the core domain at least 100 ns after the partitions' roots
release. A fetch in the window is marked ``busy`` too. A core reset leaves
the ring side's read data as it was, so a fetch after the window still finds
a read that completed before the reset, and a read accepted before the window
completes after the reset.
A packet for block 5 or 6 is marked ``unknown_block`` in the window as at any
other time.

After ``ring_rst_n`` rises, count the ring edges from that rise instead. The
node and the ring side of the bridge leave reset at edge 2, the ring side
sees ``core_active`` again at edge 4, and ``bridge_active`` is set at edge 5. A packet whose byte 0 comes at edge 2 or
earlier is lost, because the node does not see its frame, and the bytes
that the node takes from edge 3 on leave unchanged. A packet whose byte 0
comes at edge 3 or later has its byte 2 at edge 5 or later and is accepted,
so no packet is marked ``busy`` after a ring reset. Only the phase of
``ring_rst_n`` against ``ring_clk`` moves these edges, by at most one.

With ``test_mode`` high the reset synchronizers are bypassed, and
``bridge_active`` is set at the third ring edge after both resets are high,
or at the fourth if the first comes within one core cycle of the rise of
``core_rst_n``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a packet while the bridge is busy
     - the packet is marked ``busy``; the access in flight completes
   * - a write of 1 to clear a sticky bit in the cycle in which the
       hardware sets it
     - the bit stays set
   * - a counter write in the cycle in which the hardware counts
     - the counters are read-only, so there is no write
   * - a partition command (clear taps) and a delay command at one slot
       start
     - the taps are cleared first, then the delay is taken; with cleared
       taps the shift leaves them clear
   * - a direct delay command in tracking mode
     - the value is stored and not sent
   * - a tracker decision in direct mode
     - nothing is sent
   * - a write to a search register during a search
     - the search in progress goes on with the old value; the new value
       takes effect at the next search
   * - a phase increment byte 0 to 2 written without byte 3
     - the increment in use does not change
   * - an access to an address with no register
     - a write is ignored and a read returns 0
   * - a bit that a register's description does not name
     - a write to it is ignored and it reads 0
   * - a ring reset during a packet that carries a register write
     - the write is performed once or not at all; the host can repeat it
   * - a realign command and a core reset
     - the command and status bit 5 are cleared, and nothing is reported
   * - a realign command and a ring reset after its register write
     - the command is judged as usual; status bit 5 keeps its value


Top registers, block 0
----------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``identity``
     - R
     - 0xEC
     - fixed value
   * - 0x01
     - ``control``
     - RW
     - 0x01
     - bit 0 estimator enable, bit 1 direct mode; bit 2 realign, write 1 to
       check that ``conv_valid`` is in phase with the slot timer (reads 0,
       see the converter interface). Every write sets bits 0 and 1 too, so
       write their current values with bit 2.
   * - 0x02
     - ``carrier_select``
     - RW
     - 0
     - bits 1:0, the carrier that the estimator correlates
   * - 0x03
     - ``base_lag_low``
     - RW
     - 0
     - B, bits 7:0
   * - 0x04
     - ``base_lag_high``
     - RW
     - 0
     - B, bits 9:8 in bits 1:0
   * - 0x05
     - ``group_count``
     - RW
     - 31
     - bits 4:0, G - 1
   * - 0x06
     - ``dwell_length``
     - RW
     - 127
     - N / 16 - 1 (N = 2,048 after reset)
   * - 0x07
     - ``threshold``
     - RW
     - 32
     - peak acceptance, in quarters of the mean magnitude
   * - 0x08
     - ``lead``
     - RW
     - 4
     - samples between the window start and the echo peak
   * - 0x09
     - ``hysteresis``
     - RW
     - 3
     - sixteenths of a sample added to half a sample
   * - 0x0A
     - ``track_shift``
     - RW
     - 2
     - bits 3:0, tracking smoothing shift
   * - 0x0B
     - ``move_limit``
     - RW
     - 64
     - largest tracked move in sixteenths of a sample
   * - 0x0C
     - ``direct_delay_low``
     - RW
     - 0
     - direct D, bits 7:0
   * - 0x0D
     - ``direct_delay_high``
     - RW
     - 0
     - direct D, bits 9:8 in bits 1:0; a write sends the command in direct
       mode
   * - 0x10
     - ``status``
     - R, W1C
     - 0
     - sticky bits: 0 missing sample, 1 out-of-phase sample, 2 sample
       dropped at the framer, 3 weak peak, 4 delay commanded, 5 realign
       refused (from release 1.1; reads 0 in release 1.0)
   * - 0x11
     - ``missing_count``
     - R
     - 0
     - missing samples, saturating at 255
   * - 0x12
     - ``phase_error_count``
     - R
     - 0
     - out-of-phase samples, saturating at 255
   * - 0x13
     - ``drop_count``
     - R
     - 0
     - samples dropped at the framer, saturating at 255
   * - 0x14
     - ``delay_low``
     - R
     - 2
     - D_cur, bits 7:0
   * - 0x15
     - ``delay_high``
     - R
     - 0
     - D_cur, bits 9:8
   * - 0x16
     - ``tracked_low``
     - R
     - 0
     - T, bits 7:0
   * - 0x17
     - ``tracked_high``
     - R
     - 0
     - T, bits 15:8
   * - 0x18
     - ``measured_low``
     - R
     - 0
     - M of the last search, bits 7:0
   * - 0x19
     - ``measured_high``
     - R
     - 0
     - M of the last search, bits 15:8
   * - 0x1A
     - ``search_count``
     - R
     - 0
     - completed searches, wrapping at 256
   * - 0x1B
     - ``tracker_state``
     - R
     - 0
     - bit 0 T valid, bit 1 candidate held, bit 2 last search accepted

A 16-bit value is read in two accesses, which are not atomic. Read the low
byte, the high byte and the low byte again, and repeat if the two low bytes
differ.


Partition registers, blocks 1 to 4
----------------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00 to 0x03
     - ``phase_increment``
     - RW
     - 0
     - mixer phase increment, byte 0 least significant; byte 3 applies all
       four
   * - 0x04
     - ``control``
     - RW
     - 0x07
     - bit 0 cancel enable, bit 1 adapt enable, bit 2 pilot enable; bit 3
       clear taps, write 1 to clear at the next slot start (reads 0)
   * - 0x05
     - ``mu_shift``
     - RW
     - 4
     - bits 3:0, step size 2^-mu_shift
   * - 0x06
     - ``epsilon``
     - RW
     - 1
     - regularization, added to the window power as epsilon * 2^16
   * - 0x07
     - ``pilot_level``
     - RW
     - 8
     - pilot amplitude A = 16 * pilot_level
   * - 0x08
     - ``status``
     - R, W1C
     - 0
     - sticky bit 0, a delay command was clamped
   * - 0x09
     - ``delay_low``
     - R
     - 2
     - D, bits 7:0
   * - 0x0A
     - ``delay_high``
     - R
     - 0
     - D, bits 9:8
   * - 0x0B
     - ``taps``
     - R
     - 8
     - the ``TAPS`` parameter

Reading a phase increment byte returns the value that was written, applied
or not.


Framer interface
----------------

A strobe on ``framer_slot`` in cycle *c* grants one word. The output
registers hold it in cycle *c* + 2, with ``framer_valid`` high for that cycle
only. A strobe finds no word when no sample is waiting, and ``framer_valid``
is then low in cycle *c* + 2. Words follow the order carrier 0, 1, 2, 3 of
one sample, then the next sample. The framer must grant at least four words
in every 16 consecutive cycles. It may grant in every cycle.


Converter interface
-------------------

``conv_valid`` is high in every second cycle. The first ``conv_valid`` after
reset fixes the even cycles. A sample missing in an even cycle is replaced by
zero, and a sample in an odd cycle is dropped, as the specification
describes.

A realign command (bit 2 of ``control``) may be written at any time, and it
never changes the length of a slot. It is judged at the end of the slot in
which it takes effect (the cycle after the register write). It is accepted
and changes nothing if ``conv_valid`` was high at the pins in cycle 14 of
that slot. Otherwise it is refused and bit 5 of ``status`` is set. A command
that takes effect before the timer's first slot is dropped. To take up a new
phase of the stream, apply a core reset. The specification's section on the
realign command gives every case.

In release 1.0 a realign while ``conv_valid`` paused at the end of a slot
stopped the slot timer, which stretched one partition slot beyond 16 cycles
and left the partitions' outputs undefined until the next core reset. In
that release, write the realign only while ``conv_valid`` is low, before the
stream starts.
