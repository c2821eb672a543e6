Sizing of the slice
===================

Run ``slice-synth-1`` synthesized the slice at the planned 1,792 positions,
with registers kept under their RTL names and clock gating, at the slow
corner. It gave 62,129 cells (21 of them macros, 22,510 registers) and
42,244.9 um2, of which the macros are 32,678.1 um2. The same RTL after the
first path fixes gave 59,959 cells and 10,356.7 um2 of standard cells.

The sizing rule sets ``POSITIONS`` to the value in 1,024 to 1,792 (steps of
256) whose slice comes nearest 71,000 cells. The count scales with the
positions, so every smaller value gives fewer cells and 1,792 is nearest.
``POSITIONS`` stays at 1,792, and the engine keeps its 89 macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Macros
   * - slice
     - 71,000
     - 59,959
     - 21
   * - top's own
     - 30,000
     - 8,773
     - 5 (and the four slices)

The top is far below its estimate because the spine keeps its large state
(segment buffer, flow records, match queue) in macros.

Outline
-------

The slice's width is fixed by its seven stripes of 45.25 um, 316.76 um. The
height follows from 58% utilization of cells, taps and macros over the core:

.. code-block:: none

   core area = (10,356.7 + 324 + 32,678.1) / 0.58 = 74,757 um2
   height    = 74,757 / 316.76 = 236.0 um, rounded to rows: 236.25 um

With a 0.54 um margin for the rails the slice is 317.84 x 237.33 um, and the
floorplan check measures 57.94% with the placed taps (300.5 um2). Placement
with scan and repair raised it to 60.8%. The top then measures 655.8 x
542.7 um (1.21:1).
