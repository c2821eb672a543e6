Runs
====

Each run that decided something has a record here. ``signoff.csv`` is
written by the sign-off command's ``--record`` option and holds the figures
that its record check compares. Figures are at the slow
corner with ideal clocks, from the placement estimate of the wires, unless a
record says otherwise. Hold is before hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``slice-synth-1``
     - slice
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 9,567
     - ``sizing.rst``
   * - ``slice-place-2``
     - slice
     - placement
     - -134.9
     - -12,447.5
     - +18.7
     -
     -
     - 12,837
     - ``slice-placement.rst``
   * - ``slice-place-3``
     - slice
     - placement
     - -144.8
     -
     -
     -
     -
     -
     - ``slice-placement.rst``
   * - ``slice-place-4``
     - slice
     - placement
     - +42.6
     - 0
     - +24.8
     - 745 (trial global route)
     -
     - 12,850
     - ``slice-placement.rst``
   * - ``slice-route-1``
     - slice
     - global route
     - -35.3
     -
     - met
     - 1,415
     -
     -
     - ``slice-route.rst``
   * - ``slice-route-8``
     - slice
     - detailed route
     - +19.6 (extracted)
     - 0
     - +5.8 (FF)
     - 0
     - 0
     -
     - ``slice-route.rst``
   * - ``slice-place-5``
     - slice
     - placement
     - +42.1
     - 0
     - +16.8
     -
     -
     - 13,671
     - ``slice-placement.rst``
   * - ``top-place-1``
     - top
     - placement
     - -13.8
     - -61.9
     -
     -
     -
     -
     - ``top-placement.rst``
   * - ``top-place-2``
     - top
     - placement
     - +13.2
     - 0
     - +23.2
     -
     -
     - 2,054
     - ``top-placement.rst``
   * - ``top-place-3``
     - top
     - placement
     - +7.2
     - 0
     -
     -
     -
     - 2,115
     - ``top-placement.rst``
   * - ``bench-1``
     - both
     - RTL bench
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - ``bench-2``
     - both
     - RTL bench, mutants
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - ``slice-route-9``
     - slice
     - GDS
     - +30.2 (extracted)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 14,408
     - ``slice-route.rst``
   * - ``top-route-1``
     - top
     - GDS
     - -109.1 (extracted)
     - -2,420.3
     - +9.7 (FF)
     - 0
     - 0
     -
     - ``top-route.rst``
   * - ``top-route-2``
     - top
     - GDS
     - +4.0 (extracted)
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 2,214
     - ``top-route.rst``
   * - ``slice-route-10``
     - slice
     - global route
     - +4.0
     - 0
     - +10.2 (FF)
     - 4
     -
     -
     - ``slice-route.rst``
   * - ``slice-route-11``
     - slice
     - GDS
     - +20.7 (extracted)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 14,416
     - ``slice-route.rst``
   * - ``top-route-3``
     - top
     - GDS
     - +25.1 (extracted)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 2,307
     - ``top-route.rst``
   * - ``top-route-4``
     - top
     - GDS
     - +9.8 (extracted)
     - 0
     - +5.3 (FF)
     - 0
     - 0
     -
     - ``top-route.rst``
   * - ``top-route-5``
     - top
     - GDS
     - +0.9 (extracted)
     - 0
     - +5.9 (FF)
     - 0
     - 0
     -
     - ``top-route.rst``
   * - ``top-route-6``
     - top
     - GDS
     - +3.3 (extracted)
     - 0
     - +3.9 (FF)
     - 0
     - 0
     -
     - ``top-route.rst``
   * - ``top-route-7``
     - top
     - clock tree
     - -44.3
     -
     -
     -
     -
     -
     - ``top-route.rst``
   * - ``top-route-8``
     - top
     - GDS
     - -12.6 (extracted)
     - not kept
     - +6.5 (FF)
     - 0
     - 0
     -
     - ``top-route.rst``
   * - ``top-route-9``
     - top
     - GDS
     - +9.0 (extracted)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     -
     - ``top-route.rst``
   * - ``top-route-10``
     - top
     - GDS
     - +16.0 (extracted)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 2,348
     - ``top-route.rst``
   * - ``top-route-11``
     - top
     - GDS
     - +10.9 (extracted)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 2,265
     - ``top-route.rst``
   * - ``top-route-12``
     - top
     - global route
     - -5.4
     -
     - +0.4 (FF)
     - 1
     -
     -
     - ``top-route.rst``
   * - ``top-route-13``
     - top
     - GDS
     - +12.5 (extracted)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     -
     - ``top-route.rst``
   * - ``top-route-14``
     - top
     - GDS
     - -4.7 (extracted)
     -
     - +10.0 (FF)
     - 0
     - 0
     -
     - ``top-route.rst``
   * - ``top-route-15``
     - top
     - GDS
     - +7.2 (extracted)
     - 0
     - +5.5 (FF)
     - 0
     - 0
     -
     - ``top-route.rst``
   * - ``signoff-slice-4``
     - slice
     - sign-off, whole
     - +21.5
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 14,416
     - ``signoff-slice-3.rst``
   * - ``signoff-top-3``
     - top
     - sign-off, whole
     - +7.9
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 2,114
     - ``signoff-top-3.rst``
   * - ``top-route-16``
     - top
     - GDS
     - +10.9 (extracted)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     -
     - ``top-route.rst``
   * - ``signoff-top-4``
     - top
     - sign-off, whole
     - +23.8
     - 0
     - -1.9 (FF)
     - 0
     - 0
     - 2,156
     - ``signoff-top-3.rst``
   * - ``top-route-17``
     - top
     - GDS
     - +7.7 (extracted)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     -
     - ``top-route.rst``
   * - ``top-route-18``
     - top
     - GDS
     - +10.6 (extracted)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     -
     - ``top-route.rst``
   * - ``top-route-19``
     - top
     - GDS
     - +14.7 (extracted)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     -
     - ``top-route.rst``
   * - ``signoff-top-5``
     - top
     - sign-off, whole
     - +25.4
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 2,156
     - ``signoff-top-3.rst``
   * - ``bench-4``
     - both
     - RTL bench, assertions
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - ``signoff-slice-5``
     - slice
     - sign-off, whole, clean checkout
     - +22.4
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 14,356
     - ``signoff-base.rst``
   * - ``signoff-top-6``
     - top
     - sign-off, whole, clean checkout
     - +17.6
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 2,244
     - ``signoff-base.rst``
   * - ``feasibility-666``
     - both
     - timing of the routed base at 0.666 ns
     - -17.1 (top), -15.8 (slice)
     -
     - 0 failing
     -
     -
     -
     - ``feasibility-666.rst``
   * - ``eco-1``
     - both
     - ECO round, GDS, at 0.666 ns
     - +9.5 (top), +9.0 (slice), extracted
     - 0
     - +9.9, +5.7 (FF)
     - 0
     - 0
     -
     - ``eco-1.rst``
   * - ``signoff-slice-eco-3``
     - slice
     - ECO sign-off, whole, at 0.666 ns
     - +13.8
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 14,356
     - ``eco-1.rst``
   * - ``release-1.0``
     - both
     - release sign-off of both revisions, clean checkout
     - base +22.4 (slice), +17.6 (top); ECO +13.8, +10.5
     - 0
     - +5.9, +8.7; +5.9, +8.7 (FF)
     - 0
     - 0
     -
     - ``release-1.0.rst``
   * - ``p1024-slice-1`` to ``-4``
     - derivative slice
     - global route (the fourth also detailed route)
     - +10.2 to +12.5, global route
     - 0
     -
     - 1, 1 to 3 tracks over the reserve
     - 0 (fourth)
     -
     - ``p1024-slice.rst``
   * - ``p1024-slice-5``
     - derivative slice
     - GDS, abstract and sign-off
     - +23.0, extracted
     - 0
     - +3.4 (FF)
     - 1 track over the reserve, free tracks
     - 0
     - 9,188
     - ``p1024-slice.rst``
   * - ``p1024-top-1``
     - derivative top
     - detailed route
     - +14.7, extracted
     - 0
     - +10.2 (FF)
     - 0
     - 21 (M4)
     -
     - ``p1024-top.rst``
   * - ``p1024-top-2``
     - derivative top
     - GDS, floorplan check missed a chain end
     - +12.8, extracted
     - 0
     -
     - 1 track over the reserve, free tracks
     - 0
     -
     - ``p1024-top.rst``
   * - ``p1024-top-3``
     - derivative top
     - GDS; sign-off failed its port-buffer check
     - +7.8, extracted
     - 0
     - +5.5 (FF)
     - 0
     - 0
     -
     - ``p1024-top.rst``
   * - ``p1024-top-4``
     - derivative top
     - GDS; hold missed at FF
     - +9.4, extracted
     - 0
     - -1.3 (FF)
     - 0
     - 0
     -
     - ``p1024-top.rst``
   * - ``p1024-top-5``
     - derivative top
     - GDS, abstract and sign-off
     - +22.3, extracted
     - 0
     - +2.8 (FF)
     - 1 track over the reserve, free tracks
     - 0
     - 2,145
     - ``p1024-top.rst``, ``p1024.rst``
   * - ``release-1.1``
     - all
     - release sign-off of the base, the ECO revision and the derivative,
       clean checkout
     - base +22.4 (slice), +17.6 (top); ECO +13.8, +10.5; derivative
       +23.2, +32.4
     - 0
     - +5.9, +8.7; +5.9, +8.7; +0.5 (TT), +2.7 (FF)
     - 0
     - 0
     -
     - ``release-1.1.rst``
   * - ``bench-5``
     - both
     - RTL bench, the workload's rate window
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - ``bench-6``
     - both
     - RTL bench, resets at the bus
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - ``top-route-20``
     - top
     - GDS, after the RTL change at the bus
     - +10.6, extracted
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 2,244
     - ``fabric-reset.rst``
   * - ``eco-2``
     - top, ECO revision
     - ECO round 1 on ``top-route-20``, GDS
     - +2.2, extracted (0.666 ns)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 2,243
     - ``fabric-reset.rst``
   * - ``p1024-top-6``
     - derivative top
     - GDS, after the RTL change at the bus
     - +16.3, extracted
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 2,139
     - ``fabric-reset.rst``
   * - ``signoff-fabric-reset``
     - all
     - ``make signoff --record`` of the three builds, working build
     - base +22.4 (slice), +18.3 (top); ECO +13.8, +2.8; derivative
       +23.2, +22.4
     - 0
     - +5.9, +9.9; +5.9, +7.4; +0.5 (TT), +9.1 (FF)
     - 0
     - 0
     -
     - ``fabric-reset.rst``
   * - ``bench-7``
     - both
     - RTL bench, flow prefetch after short start segments
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - ``bench-8``
     - both
     - RTL bench, spaced pairs in every group
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - ``slice-route-12``
     - slice
     - GDS, after the RTL change of the slice context
     - +11.3, extracted
     - 0
     - +8.8 (FF)
     - 43 tracks over the reserve, with free tracks
     - 0
     - 14,408
     - ``prefetch.rst``
   * - ``top-route-21``
     - top
     - GDS, on ``slice-route-12``
     - +12.9, extracted
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 2,223
     - ``prefetch.rst``
   * - ``eco-3``
     - both, ECO revision
     - ECO round 1 on ``slice-route-12`` and ``top-route-21``, GDS
     - +3.3 (slice), +2.5 (top), extracted (0.666 ns)
     - 0
     - +8.8, +6.9 (FF)
     - 0
     - 0
     -
     - ``prefetch.rst``
   * - ``p1024-slice-6``
     - derivative slice
     - GDS, after the RTL change of the slice context
     - +15.1, extracted
     - 0
     - +3.7 (FF)
     - 0
     - 0
     -
     - ``prefetch.rst``
   * - ``p1024-top-7``
     - derivative top
     - GDS, on ``p1024-slice-6``
     - +7.2, extracted
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 2,286
     - ``prefetch.rst``
   * - ``signoff-prefetch``
     - all
     - sign-off runs with ``--record`` and own checks of the three builds,
       working build
     - base +11.7 (slice), +20.7 (top); ECO +8.8, +5.5; derivative
       +21.5, +17.8
     - 0
     - +8.4, +7.1; +8.8, +7.1; +3.6, +9.7 (FF)
     - 0
     - 0
     -
     - ``prefetch.rst``
