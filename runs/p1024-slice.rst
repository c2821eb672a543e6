Derivative slice of 1,024 positions
===================================

These runs took the slice at 1,024 positions (``make POSITIONS=1024
LEVEL=nfa_slice all``, eight threads) through the flow's scripts, which count
the stripes from the macros. The RTL is the frozen RTL with ``NFA_POSITIONS``
set to 1,024. Synthesis gives 41,644 cells, 12 of them SRAMs (four in each
macro set), against 64,370 and 21 at 1,792.

Four stripes of 45.25 um make a core 181 um wide, and 58% utilization then
asks for about 250 um of height, 1.38:1 on end. The first floorplan
(``p1024-slice-1``) widened the core until it was square, 211.68 um, and
gave the spare width to the channels (19.67 um each). The vector and context
bands came out 42.84 and 26.64 um high, so the standard cells' area over the
two bands was 0.483 um2 a um2, against 0.357 in the base slice: the square
put a larger share of the core into the macro rows. Its global route
overflowed by one M3 track at the pin edge of ``u_reach_a_g[2]``, where the
read data of ``u_reach_b_g[2]`` crossed the A row on its way to logic that
the placer had put into the context band. The base slice does the same (its
B read data reaches up to the context band too), with a third more room in
its bands.

The second floorplan gave all the spare width to the middle channel, which
the wires from the slice pins cross, and moved the overflow into the context
band. The third (``p1024-slice-3``) stopped widening the core at 1.2 times as
high as wide (193.32 x 231.66 um), which brought the bands to 53.64 and
35.28 um and their cell density to 0.413 um2 a um2, 16% over the base. Its
global route and the fourth's, with the spare width shared by every channel
(15.08 um each), each left one edge one track over the reserve at the first
route and three after the repair at global route, on M3 within 1.4 um of a
context SRAM's pin edge. The router reported every such edge with free
tracks (GRT-9010), so the overflow stood against the 15% reserve that
``grt.tcl`` keeps for the detailed router, not against the tracks. The
detailed route of the fourth floorplan ended with no violation.

The route stage's gate now reads whether every edge over the reserve still
has free tracks, and stops only where one has none. The base slice's core is
wider than it is high, so neither the aspect bound nor the spare width
changes it; its rebuild with these scripts gave a final DEF byte for byte
equal to the one before.

The fourth floorplan's core was 858 rows high. The top built on it
(``p1024-top-1``) left 21 faults after its detailed route, all on M4 along
the top edge of the south slices (y = 236.88 um): end-of-line keep-out and
spacing, minimum area and one metal spacing. Rows (0.27 um) and M4 tracks
(0.048 um) repeat together every eight rows, 2.16 um, and the base slice's
888 rows are such a multiple while 858 are not, so the top's M4 tracks stood
0.012 um nearer the derivative's slice edge than the base's. The outline now
rounds the core to whole blocks of eight rows (the base's stays 888), which
made the derivative's core 193.104 x 231.120 um (856 rows, 58.2% reached),
and the next top routed with no fault.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Channels (um)
     - Bands (um)
     - Overflow (first, last)
     - Setup SS at global route (ps)
   * - ``p1024-slice-1``
     - 211.68 x 211.68
     - 19.67 each
     - 42.84, 26.64
     - 1, 1 (M3, A row)
     - +10.2
   * - ``p1024-slice-2``
     - 211.68 x 211.68
     - 12, 42.67 in the middle
     - 42.84, 26.64
     - 1, 1 (context band)
     - +12.5
   * - ``p1024-slice-3``
     - 193.32 x 231.66
     - 12, 24.31 in the middle
     - 53.64, 35.28
     - 1, 3, free tracks (M3)
     - +10.2
   * - ``p1024-slice-4``
     - 193.32 x 231.66
     - 15.08 each
     - 53.64, 35.28
     - 1, 3, free tracks (M3)
     - +11.7
   * - ``p1024-slice-5``
     - 193.104 x 231.120
     - 15.02 each
     - 53.64, 35.28
     - 1, 1, free tracks
     - +21.7

The routed fifth floorplan, the committed one, has the following figures
(``final_timing.txt`` of ``build/nfa_slice_p1024``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative slice
   * - die
     - 194.184 x 232.200 um (45,089 um2, 1.20:1)
   * - setup at SS, hold at FF
     - +23.0 ps, +3.4 ps
   * - skew at SS, SRAMs included
     - 75.8 ps
   * - cells placed (taps and fill left out)
     - 50,358, of which 4,652 hold buffers
   * - SLVT share
     - 6.2%
   * - router DRC
     - 0 violations
