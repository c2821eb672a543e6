Derivative top of 1,024 positions a slice
=========================================

These runs took the top at 1,024 positions a slice (``make POSITIONS=1024
LEVEL=nfa_engine all``, eight threads) through the base's scripts, on the
abstract of the derivative slice (``runs/p1024-slice.rst``). The top's own
logic synthesizes to 9,591 cells, of which the four slices and five SRAMs
are 9. The outline script sizes the die from the slice's abstract as it does
for the base: two slices and a 12 um channel across, two slices and the
59.94 um spine high, and 4 um margins.

The first top (``p1024-top-1``, on the slice of 858 rows) reached detailed
routing with setup at +14.7 ps and hold at +10.2 ps, but the router left
21 faults on M4 along the top edge of the south slices: 10 end-of-line
keep-out, 3 end-of-line spacing, 7 minimum area and one metal spacing, all
at y = 236.88 to 236.90 um. The slice's height set the distance from that
edge to the top's M4 tracks, and only the base's height had been routed. The
slice's core is now a whole number of eight-row blocks, as the base's is.

The second top (``p1024-top-2``) routed with no fault and +12.8 ps of setup,
and its floorplan check missed on a scan chain: ``scan_out[34]`` ended on
``u_core_regs.wdata[18]``, a first stage of the AHB-Lite crossing whose D a
buffer drove, so the stitcher had not seen the other clock behind it. The
stitcher now keeps chain ends off such stages as well. In the base top it
finds 47 of them and no chain ended on one, so the base's layout stayed as it
was (its final DEF is byte for byte the same).

The third top (``p1024-top-3``) is the committed one.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p1024-top-3``
   * - die
     - 408.510 x 532.440 um (217,506 um2, 1.30:1 higher than wide)
   * - cells at synthesis, placed
     - 9,591; 13,436 after the route (taps and fill left out)
   * - setup at SS, hold at FF
     - +7.8 ps, +5.5 ps
   * - placed setup with ideal clocks
     - +34.4 ps
   * - skew at SS, SRAMs included (top's registers)
     - 52.4 ps
   * - SLVT share
     - 8.0%
   * - global route overflow, router DRC
     - 0 tracks, 0 violations

The floorplan check passes every target but the aspect, which it reports as
``1.30:1 (408.510 x 532.440 um), target 2.0:1 +- 0.2`` and which stands in
the pending list as ``p1024_nfa_engine_aspect``.
