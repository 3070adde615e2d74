Integration notes
=================

These notes are for you if you place ``echo_canceller`` in the chip. The
interface description gives every port and register, and the specification
gives the behaviour behind them.

Placement and pins
------------------

The block is a rectangle of about 2.28 x 2.64 mm. Its clocks and core reset
enter on the north edge in the middle, the converter bus and the scan inputs
on the west edge, the framer bus and the scan outputs on the east edge, and
the ring on the south edge in the middle. Place it with the converter block
against its west edge. The framer sits at the chip's far corner, so route
``framer_slot`` and the framer bus with repeaters and keep the delays within
the budgets below.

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
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous, active low, each held low for at least 160 ns
   * - ``scan_en``, ``test_mode``
     - 0 in functional mode; both 1 while scan shifts at 25 MHz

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

Power
-----

The block's supply pins are its TopMetal2 straps. The static drop limit of
3% per rail is shared out as 1.0% in the top's grid and 2.0% inside each
partition, measured from the block's supply pins. The grid has been checked
for connection only; the drop is not computed yet.

Hand-off views
--------------

``make carrier_canceller-views`` writes the partition's routed GDS, LEF,
netlist, SPEF and one Liberty view for each of the slow, typical and fast
corners. ``make echo_canceller-final`` writes the top's DEF, netlist, SPEF
and its GDS merged with the partition's and the SRAMs'. The top's own LEF
and Liberty views and a pin map file are not written yet, and the top has
not passed its sign-off, so treat these views as preliminary.
