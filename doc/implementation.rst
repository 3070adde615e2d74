Implementation notes
====================

These notes record how the design was sized and laid out, and the figures
that decided it. Each figure names the run that made it; the runs are kept in
``runs/``.

Size and the number of taps
---------------------------

``TAPS`` sets the number of complex multiply lanes in each partition and is
the main size lever. The plan allowed 8 to 16 taps, planned 12, to be set
after trial synthesis to come nearest 18,000 cells per partition. Trial
synthesis of the whole partition at the slow corner, with registers kept and
clock gates instantiated, gave the following (run ``trial-synthesis``).

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells
     - registers
     - area, um2, with the two SRAMs
   * - 8
     - 30,016
     - 4,424
     - 628,717
   * - 12
     - 38,174
     - 5,297
     - 744,165
   * - 16
     - 45,998
     - 6,165
     - 857,018

Each tap costs about 2,000 cells, of which a 16 x 16 multiplier with its two
register stages is about 1,350. The mixer (3,800 cells with its table) and
the three half-band stages (5,800) are fixed costs. ``TAPS`` = 8 is therefore
the default, and the planned size is corrected to about 30,000 cells per
partition. The design was neither padded nor cut to reach a figure.

The top's own logic synthesizes to 10,446 cells (run ``trial-synthesis``),
against a planned 15,000, with the estimator at about 7,500 of them.

The channel filter, added before RTL freeze to reject the neighbouring
carriers, brings the partition to 35,127 cells and 5,638 registers
(725,955 um2 with the SRAMs), under the partition's ceiling of 36,000. The
frozen top synthesizes to 10,547 cells. The total is then about
4 x 35,100 + 10,500 = 151,000 cells and 10 SRAMs, against a planned 87,000.
The difference comes from the partitions.

With 8 taps the window spans eight samples around the echo peak, and the
estimator's ``lead`` is 4. The reference buffer still covers loop delays up
to 1,016 samples (138 us).
