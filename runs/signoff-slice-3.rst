Slice sign-off with the strengthened bench
==========================================

``signoff-slice-4`` is a whole run of ``signoff/nfa_slice.toml`` on the
layout of ``slice-route-11``, unchanged since runs 2 and 3, with the bench of
commit ``ec9f098``, in both modes at SS, TT and FF, at eight cores and with
``--record`` (37 minutes). It is the first run of the slice that signs off::

  SIGNOFF PASS nfa_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant score, the only item that run 3 left open, now reads 90% of all
mutants and 85% of the control mutants. Excerpts of its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS / TT / FF
     - +21.5 / +96.9 / +134.3 ps (worst at SS: ``pair_first`` to
       ``u_queue.in_first``)
   * - hold, func, SS / TT / FF
     - +12.4 / +9.2 / +5.8 ps (worst: ``wake`` to ``u_gate.wake_captured``)
   * - setup, shift, SS / TT / FF
     - +7,727.5 / +7,802.9 / +7,840.3 ps
   * - clock skew and latency, port register skew
     - 32.7 ps, 376.6 ps, 18.6 ps
   * - clock slew
     - 32.4 ps, at most 60
   * - static IR drop, VDD
     - 0.51% (3.57 mV), at most 1.5% (the slice's share)
   * - power on ``test=workload``
     - 126.3 mW, of which SRAMs 103.1 mW, clock 12.0 mW, leakage 2.9 mW
   * - coverage
     - 100% of lines, 99.5% of branches
   * - cells
     - 64,831 synthesized, 80,294 placed, 14,416 um2 of cells

The notes of the run are those of run 3: the SRAMs have typical views only,
so the slack of their paths and the power and drop are estimates; ASAP7 has
no LVS deck and no antenna rules. ``runs/signoff.csv`` holds the run's
figures.
