Trial synthesis and the number of taps
======================================

The partition was synthesized at the slow corner with ``TAPS`` of 8, 12 and
16, with registers kept, instantiated clock gates kept and the layout
estimate of wires (``make carrier_canceller-synth``, commit 2210b5a with the
parameter overridden by hand).

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells
     - registers
     - area, um2
     - estimated slack, ns
   * - 8
     - 30,016
     - 4,424
     - 628,717
     - +0.19
   * - 12
     - 38,174
     - 5,297
     - 744,165
     - +0.19
   * - 16
     - 45,998
     - 6,165
     - 857,018
     - +0.31

Each lane costs about 1,870 cells, 1,343 of them in its two-stage
multiplier. The plan's 18,000 cells per partition had counted the lanes at
about a third of that. 8 taps comes nearest the plan, so it became the
default, and the planned size was corrected to about 30,000 cells. The top's
own logic synthesizes to 10,457 cells against a plan of 15,000.

What was not run: no synthesis with the multipliers built another way.
