Slice sign-off on the routed pass
=================================

``signoff-slice-2`` and ``signoff-slice-3`` are whole runs of
``signoff/nfa_slice.toml`` on the layout of ``slice-route-11``, in both modes
at SS, TT and FF, at eight cores (46 and 47 minutes). Run 2 failed on two
items::

  FAIL  mutants      1 of 2 items passed, 2758 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for nfa_slice: run once with --record, and commit it
  SIGNOFF FAIL nfa_slice (not signed off): 26 passed; failed: mutants, record

The mutant score went into ``signoff/pending`` and run 3 was made with
``--record``, which wrote the slice's figures to ``runs/signoff.csv``::

  SIGNOFF OPEN nfa_slice (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every other check passed, the DRC deck with its 258 rules included, and the
slew failure of ``signoff-slice-1`` is gone. Excerpts of run 3's
``report.json``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS / TT / FF
     - +21.5 / +96.9 / +134.3 ps (worst at SS: ``pair_first`` to
       ``u_queue.in_first``)
   * - hold, func, SS / TT / FF
     - +12.4 / +9.2 / +5.8 ps (worst: ``wake`` to ``u_gate.wake_captured``)
   * - setup, shift, SS
     - +7,727.5 ps
   * - port register skew, func, SS / FF
     - 11.0 / 18.6 ps, at most 34.7
   * - clock slew at TT
     - 32.4 ps, at most 60
   * - static IR drop, VDD / VSS
     - 0.51% / 0.49%, at most 1.5% (the slice's share)
   * - power on ``test=workload`` at TT
     - 126.2 mW, of which SRAMs 103.0 mW, clock 12.0 mW, leakage 2.9 mW
   * - cells
     - 64,831 synthesized, 80,294 placed, 14,416 um2 of cells

The SRAMs have typical views only, so the slack of their paths and the power
and drop are estimates, as the run notes. ASAP7 has no LVS deck and no
antenna rules, so LVS traced the GDS's metal to the cells' pins and the
antenna check does not apply. The fill is filler and decap cells, since the
platform has no metal fill rules. Not covered: a flat timing of the slice
inside the top, which is the project's own check.
