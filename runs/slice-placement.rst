Slice placement
===============

The first placements of the full slice (``slice-place-2`` and
``slice-place-3``) missed the 0.694 ns clock by 135 and 145 ps on about 200
endpoints. Two causes were mixed in them.

The flow reads the function-mode constraints with ``scan_en`` free, so that
repair also covers the shift paths. The slice's constraints still gave
``scan_en`` its 400 ps port budget in that setting, and repair chased the
scan-enable paths at -490 ps on about 23,000 endpoints. It resized 73,000
gates, and the function-mode slack fell with it. With ``scan_en`` free of a
budget in the flow's reading of the constraints, the same RTL placed at
+28 ps.

The RTL paths behind the rest were the class lookup, a 256:1 selection
followed by a 210 um broadcast to the far stripe in one cycle, and the hit
slot extraction (a find-first followed by a 64:1 word mux). Both were
shortened in the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - ``slice-place-2``
     - -134.9
     - -12,447.5
     - 78,192
   * - ``slice-place-4``
     - +42.6
     - 0
     - 76,077

The worst paths of ``slice-place-4`` are the slot extraction (``u_slot.words``
to ``u_slot.out_bits``, +42.6 ps), then a reach macro's read data into the
slot words (+43.8 ps). SLVT is 5.1% of the instances and placed utilization
60.8%.

A trial global route of ``slice-place-4`` outside the flow gave 31.9% usage
and 745 overflows, with the hottest spot at 113% near (52, 193) um, and
setup 110 ps worse with global-route parasitics (WNS -66 ps). That margin
has to come back before the clock tree. Not run: the clock tree, detailed
routing and hold repair.

The rate fix of the hit slots (per-group hit queues and a tag ring) added
779 flops and 79 clock gates. ``slice-place-5`` is the slice of ``make ci`` on
a clean checkout of commit 6426492: 64,852 cells at synthesis, an outline of
316.76 x 240.03 um at 57.92%, and placed WNS +42.1 ps, TNS 0, 82,037 cells,
9.6% SLVT and 61.0% utilization. The worst path runs from a reach macro's
read data into the hit words. The ECO to 0.666 ns needs at least 28 ps here.
