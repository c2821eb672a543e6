Top placement
=============

The top was first placed on views of a stand-in slice and then on the placed
slice's own abstract. In ``top-place-1`` the worst path ran from a slice's
``event_valid`` into the merge unit's round-robin grant (-13.8 ps), and without
a placement region for the merge unit ``m_axis_tready`` into its counters
missed by 36 ps. A 125 um region at the east end of the spine keeps the merge
unit next to the match pins. Wider regions (200 to 300 um) were far worse
(-162 and -365 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells (placed)
     - SLVT
   * - ``top-place-1``
     - -13.8
     - -61.9
     - 18,052
     - 13.2%
   * - ``top-place-2``
     - +13.2
     - 0
     - 18,277
     - 12.3%

``top-place-2`` ran the committed flow from synthesis (8,773 cells, 9 of them
macros) on the slice abstract of ``slice-place-4``. Its worst setup path is
the recovery check of the core reset synchronizer. The die is 655.8 x
542.7 um (1.21:1) against the 2:1 that was asked, an open deviation. The
slice scan outputs drive about 455 ps of slew into the top against a 320 ps
limit, because the slice does not buffer them. Not run: the clock tree,
routing and hold at the fast corner.

``top-place-3`` is the top of ``make ci`` on a clean checkout of commit
6426492, on the abstract of ``slice-place-5``, whose slice is 3.8 um taller:
9,298 cells at synthesis, placed WNS +7.2 ps, TNS 0, 19,136 cells and 15.2%
SLVT. The margin toward 0.666 ns is thin at the top, and its spine paths
need work before the RTL freeze.
