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
   * - ``slice-route-9``
     - committed RTL, M2 reserve 0.20
     - 1, 1 (0.25); 0, 0 (0.20)
     - +30.2 (extracted)
     - +7.9
     - 0
   * - ``slice-route-10``
     - scan enable tree released to all repair
     - 4, 4
     - +4.0 (global route)
     - +10.2 (global route)
     - not run
   * - ``slice-route-11``
     - tree released to slew repair only, SRAM offset 55 ps
     - 2, 0
     - +20.7 (extracted)
     - +5.6
     - 0

``slice-route-8`` in detail, at SS and FF: insertion delay 369 and 229 ps,
register skew 18.7 and 21.9 ps, SRAM offset 69.5 and 41.9 ps, skew including
the SRAMs 88.7 and 56.9 ps, clock-pin slew at most 47.8 ps at SS, 1,114 clock
buffers and 6,176 hold buffers (4,047 of them on scan hops), 13.1% SLVT and
61.9% utilization. From floorplan to the routed report it took 4 min 26 s at
four threads.

On the RTL of the same hour (64,852 cells) global route left one overflowing
track and the skew including the SRAMs was 127.5 ps at SS, over the 120 ps
target, so detailed routing was not started.

``slice-route-9`` is the first pass of the committed flow to GDS
(``make LEVEL=nfa_slice all`` at eight threads). Its first global route left
one M2 edge one track over in the context band, at the mouth of the channel
between stripes 0 and 1 (capacity 8, usage 9). With the M2 reserve lowered
from 0.25 to 0.20 global route had no overflow, and detailed routing ended
with no violation in 48 s. The extracted figures of the final layout, from
``build/nfa_slice/reports/final_timing.txt``::

  latency_mean_slow                 390.9 ps
  skew_registers_slow                29.0 ps
  sram_offset_slow                   78.9 ps  (register mean less SRAM mean)
  skew_with_srams_slow              106.8 ps
  skew_with_srams_fast               66.0 ps
  clock_pin_slew_max                 47.2 ps  (worst corner)
  setup_wns_slow                     30.2 ps
  hold_wns_fast                       7.9 ps
  sram_input_hold_fast               25.4 ps
  cells                           80342.0   (standard cells, taps and fill left out)
  hold_buffers                     7338.0
  slvt_share                         11.4 %
  utilization                        61.9 %

The views of this layout give a clock tree path of 285 to 405 ps at SS and
173 to 246 ps at FF, from the SRAMs' early branch to the latest register.
Hold repair still puts most of its 7,338 buffers on scan hops, which
re-ordering the chains by clock leaf would save. Not checked here: the
slice's sign-off run, which has a record of its own. Still open: keeping each
group's logic in the vector band (the bands should be re-divided with
placement guidance), one A write word per stripe in the context band,
re-ordering the chains by clock leaf after the tree, and a designed SRAM
clock trunk. Not run: a sign-off run on the routed layout, clock slew at the
typical corner, and shift-mode timing of the routed slice.

The slice's first sign-off run (on ``slice-route-9``) failed its slew check
on 43 scan enable pins at SS, up to 461 ps against the 320 ps limit, all on
leaves of the stitcher's scan enable tree in the vector band of group 0::

  fail slew/func/SS: 43 pins over; worst g_group[0].u_group.u_vector.restore_high[33]$_DFF_P_/SE 0.461 ns (at most 0.32)

The tree is built after the first global placement and kept untouchable, so
no later repair mends a leaf whose cells have moved away. In
``slice-route-10`` the tree was released after the clock tree, and the
timing repair's buffer removal then took out 1,070 of its 1,092 buffers
(``RSZ-0059 Removed 1070 buffers``). Global route repaired the bare net and
overflowed by 4 tracks. ``slice-route-11`` releases the tree only for a slew
and capacitance repair with a 20% margin, right after the tree is built, and
holds it again for timing repair. A timing session of the routed slice with
``scan_en`` free then reported no slew violation, against 45 on
``slice-route-9``.

The same run moves the SRAMs' clock from 70 to 55 ps ahead of the
registers, because the engine's flat skew was 120.8 ps at SS with the
slices of ``slice-route-9``, the SRAMs of a slice being the earliest pins.
From ``build/nfa_slice/reports/final_timing.txt`` of ``slice-route-11``::

  latency_mean_slow                 378.6 ps
  skew_registers_slow                25.6 ps
  sram_offset_slow                   59.1 ps  (register mean less SRAM mean)
  skew_with_srams_slow               82.6 ps
  skew_with_srams_fast               58.6 ps
  setup_wns_slow                     20.7 ps
  hold_wns_fast                       5.6 ps
  sram_input_hold_fast               19.4 ps
  cells                           80294.0   (standard cells, taps and fill left out)
  slvt_share                         11.7 %

Its first global route still left 2 tracks over, which the router's later
rounds cleared.


Hand-off views by corner
------------------------

The levels section of the sign-off command's help (version 1.6d) warns that
views written with several corners loaded all carry the slow clock-to-output.
The abstract stage writes each corner's view of the slice in a session of its
own, from the SDC without driving cells. A reading of the three views of
``slice-route-11`` (``build/nfa_slice/abstract/nfa_slice_{fast,typ,slow}.lib``;
for each output's rising-edge arc, the smallest entry of its first delay
table) gave, over the 73 clock-to-output arcs::

  smallest   fast 289.7 ps   typ 364.4 ps   slow 493.6 ps
  median     fast 298.3 ps                  slow 511.3 ps
  arcs on which fast is not below slow: 0

Run ``signoff-top-5`` on these views reads cells as 2.02 times as long at
slow as at fast in both modes (its corners check).

A one-off timing session of ``top-route-19``, whose script is not kept in
the repository, read the sign-off command's SS parasitics once for both
corners and then once a corner (``read_spef -corner``). Both gave the same
worst slacks (setup SS +21.64 ps, hold FF +5.71 ps, hold SS +25.11 ps,
setup FF +173.88 ps), so the flow's reading of the parasitics once is not
what separates its figures from sign-off's; the extraction is.
