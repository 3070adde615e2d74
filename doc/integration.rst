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
partition, measured from the block's supply pins. The grid has been checked
for connection only; the drop is not computed yet.

Hand-off views
--------------

``make handoff`` writes the views of both levels and collects them in
``build/handoff/carrier_canceller`` and ``build/handoff/echo_canceller``. It
builds what is missing of each level's layout first. The files are named after
the level.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
     - target that writes it
   * - ``LEVEL.gds``
     - the routed layout; the top's holds the partition's and the
       estimator SRAMs' layouts
     - ``carrier_canceller-final``, ``echo_canceller-final``
   * - ``LEVEL.lef``
     - the abstract, with each layer that the level uses obstructed over the
       whole block
     - ``carrier_canceller-views``, ``echo_canceller-views``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and
       -40 C, on the extracted wires
     - ``carrier_canceller-views``, ``echo_canceller-views``
   * - ``LEVEL.v``
     - the final netlist
     - ``carrier_canceller-final``, ``echo_canceller-final``
   * - ``LEVEL.spef``
     - the extracted wires of the level, without the partition's inside the top
     - ``carrier_canceller-final``, ``echo_canceller-final``
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - the same wires with the capacitance of the max-RC and the min-RC
       corner, which the views and the hand-off constraints are timed on
     - ``carrier_canceller-final``, ``echo_canceller-final``
   * - ``LEVEL.sdc``, ``LEVEL_shift.sdc``
     - the hand-off constraints of the functional and the scan shift mode,
       which a timer reads on their own (see below)
     - ``handoff-sdc``
   * - ``LEVEL_clock_arrival.csv``
     - the clock arrivals that the hand-off constraints take in, for each
       mode, corner and clock
     - ``handoff-sdc``
   * - ``echo_canceller_pins.csv``, ``echo_canceller_pins.rst``
     - the top's pin map: port, direction, bit, edge, layer and the pin's
       centre in um from the die's lower left corner
     - ``echo_canceller-pin-map``

Each timing view is written in a session of its own from the functional
constraints without their driving cells, so its arcs assume no driver. Add
your own drivers when you time the block. The top's views leave out the clock
crossing exceptions, so their arcs across the two clocks may be tighter than
the layout's.

``make echo_canceller-pin-map`` fails if a port has no pin shape, if a pin
does not touch the die's edge, or if it sits on another edge than the top
ports table of the interface description gives.
``make echo_canceller-pin-map-bad`` shows it failing on a copy of the DEF with
three broken pins.

The top has not passed its sign-off, so treat these views as preliminary.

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
``set_input_delay 5.5288 -max`` and its output budget becomes
``set_output_delay 2.6912 -max``. The last command of each file propagates
the clocks, which the figures need.

Each arrival is the mean over the level's flip-flops, macros and clock
gates left out, of the derated arrival that the sign-off's timer takes at a
reference pin: the late one for ``-max`` delays at the slow corner and the
early one for ``-min`` delays at the fast corner. Run ``handoff-sdc-1``
measured them on the routed layouts with the max-RC and min-RC extraction,
one session a corner. Both modes gave the same figures.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - flip-flops
     - slow mean, ns
     - slow late, for ``-max``, ns
     - fast mean, ns
     - fast early, for ``-min``, ns
   * - ``carrier_canceller``
     - ``core_clk``
     - 5,638
     - 1.3513
     - 1.4188
     - 0.5458
     - 0.5185
   * - ``echo_canceller``
     - ``core_clk``
     - 2,610
     - 2.1069
     - 2.2123
     - 0.8415
     - 0.7994
   * - ``echo_canceller``
     - ``ring_clk``
     - 72
     - 0.8465
     - 0.8888
     - 0.3432
     - 0.3261

The top's bounds between its two clocks ignore clock latency, and the
sign-off's timer then also drops the reference pin's arrival from an output
delay. The top's functional hand-off SDC therefore gives each output a bound
of its own, which is the bound between the clocks less the arrival: 6.2577 ns
from ``ring_clk`` to the outputs of ``core_clk`` and 7.5812 ns from
``core_clk`` to the ring outputs. In this layout only ``scan_out[3]``, the end
of a chain in the ring domain, has such a path, and it keeps its budget.

``make handoff-sdc-timing`` reads every hand-off SDC alone in OpenSTA with the
level's netlist, libraries and the corner's SPEF, and the project's SDC in the
same setup. It fails if the setup slack of any port at the slow corner, or its
hold slack at the fast corner, differs by more than 5 ps. In run
``handoff-sdc-1`` the largest difference was 2.7 ps, at the top's
``core_clk`` ports, because the helper's reference pin sits slightly off the
mean. ``make handoff`` runs this comparison, and fails if a hand-off SDC still
sources a file, calls the helper, names a reference pin or holds an absolute
path.

Note these limits when you time the block with the hand-off SDCs:

- The figures belong to the layout that they were measured on.
  ``make handoff`` measures them again whenever it builds a new layout, so
  always take the SDCs with the netlist and SPEF of the same hand-off.
- Time setup at the slow corner and hold at the fast corner, each with that
  corner's SPEF. At another corner the registers' clock moves but the figures
  do not, so a port's slack there differs from the project's timing by up to
  the change in arrival (1.3 ns at the top's ``core_clk`` from the slow to the
  fast corner). The nominal ``LEVEL.spef`` gives an arrival 41 ps (partition)
  and 87 ps (top) earlier than the max-RC extraction at the slow corner.
- The figures hold the SDC's derates of 5% on the clock. A timer that derates
  the clock otherwise moves the registers but not the figures.
