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

The third top (``p1024-top-3``) routed with +7.8 ps of setup and +5.5 ps of
hold and passed every own check but the listed aspect, and the sign-off
command failed it on one check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 74 s
           fail port_buffers: 9 ports meet logic with no buffer or pad between: ahb_addr[12], ahb_addr[13], ahb_addr[14], ahb_addr[15], ahb_addr[5] and 4 more

The flow buffers every port before global placement, and the base top kept
every buffer, but in this top the placer's timing-driven repair took out the
buffers of eleven ``ahb_addr`` inputs, each of which then met an OR gate of
the address decode and a request flop. The hook that keeps port buffers
after global placement now inserts a buffer on such an input and keeps it.
In the fourth top (``p1024-top-4``) the new buffers stood at the ports, 86 um
from their loads in the north channel, and ``ahb_addr[10]`` missed hold at FF
by 1.3 ps after the detailed route although global route had left 10 ps. The
hook now places each new buffer among its loads, and in the base top it adds
none (its final DEF is byte for byte the same).

The fifth top (``p1024-top-5``) is the committed one, and the sign-off command
passes it (``runs/p1024.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p1024-top-3``
     - ``p1024-top-5``
   * - die
     - 408.510 x 532.440 um
     - 408.510 x 532.440 um (217,507 um2, 1.30:1 higher than wide)
   * - cells at synthesis, placed
     - 9,591; 13,436
     - 9,591; 13,363 after the route (taps and fill left out)
   * - setup at SS, hold at FF (flow's report)
     - +7.8 ps, +5.5 ps
     - +22.3 ps, +2.8 ps
   * - skew at SS, SRAMs included (top's registers)
     - 52.4 ps
     - 61.4 ps
   * - SLVT share
     - 8.0%
     - 9.5%
   * - global route overflow, router DRC
     - 0 tracks, 0 violations
     - 1 track over the reserve with free tracks, 0 violations
   * - port-buffer check of the sign-off command
     - failed on 9 ports
     - passed

The floorplan check passes every target but the aspect, which it reports as
``1.30:1 (408.510 x 532.440 um), target 2.0:1 +- 0.2`` and which stands in
the pending list as ``p1024_nfa_engine_aspect``.
