Slice clock tree and routing
============================

These runs took the placed slice through the clock tree, global route and
detailed route (``make LEVEL=nfa_slice route``). They ran on a frozen copy of
the RTL taken while the slice's rate fix was in progress (65,412 synthesized
cells), so they show what the floorplan and clock plan need rather than
final figures.

The first global route (``slice-route-1``, committed floorplan and the flow's
default layer reserves) overflowed by 1,468 tracks, all of it in the A row.
Vertical overflow sat in the channels of stripes 3 and 4 (339 and 280
tracks) and stripe 0 (109), and horizontal overflow ran on M6 over the A
macros of stripes 2 to 4. Three causes were found. The placer put the vector
and slot logic of three groups into the context band, so their read and
save buses crossed the A row. The single 256-bit A write word of the
configuration unit sits in the middle of the vector band and feeds all seven
A macros, which was also the worst setup path (-35 ps into
``u_reach_a_g[6]``). And logic cells sat in the A row's channels where the
256 read pins leave each macro. Soft placement blockages in those channels
and lower reserves on the upper layers were each needed: reserves alone left
60 tracks, blockages alone 96, both together none.

With a balanced tree, hold at the SRAM inputs failed at FF by 24 ps on 974
pins. The SRAM clock pins now get 70 ps of latency ahead of the registers on
their own branch. That measured 62 to 70 ps at SS and 37 to 42 ps at FF,
left 16 to 21 ps of hold margin at the SRAM inputs, and needed hold buffers on
only 19 of about 11,000 SRAM data pins. The cost at SS matches the plan's
65 ps, and the skew including the SRAMs stayed under 90 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (first, last)
     - Setup SS (ps)
     - Hold FF (ps)
     - Router DRC
   * - ``slice-route-1``
     - committed floorplan, default reserves
     - 1,468, 1,415
     - -35.3 (global route)
     - met
     - not run
   * - ``slice-route-3``
     - frozen RTL, lower upper-layer reserves
     - 90, 77
     - +6.9
     - met
     - not run
   * - ``slice-route-8``
     - A-row channel blockages and reserves
     - 0, 0
     - +19.6 (extracted)
     - +5.8
     - 0

``slice-route-8`` in detail, at SS and FF: insertion delay 369 and 229 ps,
register skew 18.7 and 21.9 ps, SRAM offset 69.5 and 41.9 ps, skew including
the SRAMs 88.7 and 56.9 ps, clock-pin slew at most 47.8 ps at SS, 1,114 clock
buffers and 6,176 hold buffers (4,047 of them on scan hops), 13.1% SLVT and
61.9% utilization. From floorplan to the routed report it took 4 min 26 s at
four threads.

On the RTL of the same hour (64,852 cells) global route left one overflowing
track and the skew including the SRAMs was 127.5 ps at SS, over the 120 ps
target, so detailed routing was not started. Still open: keeping each
group's logic in the vector band (the bands should be re-divided with
placement guidance), one A write word per stripe in the context band,
re-ordering the chains by clock leaf after the tree, and a designed SRAM
clock trunk. Not run: a sign-off run on the routed layout, clock slew at the
typical corner, and shift-mode timing of the routed slice.
