Top sign-off on the final layout
================================

``signoff-top-2`` ran every check of ``signoff/nfa_engine.toml`` but the DRC
deck on the layout of ``top-route-11``, at six cores, with ``--record`` (43
minutes). The deck was left out because it reads the four slices' contents
again in 740 windows, about three hours on this machine (see
``signoff-top-1.rst``). The run began on the bench before commit
``ec9f098``, so its mutant check still drew on the older bench::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  design       14 of 14 items passed, 50 s
  PASS  crossings    8 of 8 items passed, 181 s
  PASS  equiv        6 of 6 items passed, 197 s
  PASS  parasitics   3 of 3 items passed, 198 s
  PASS  electrical   13 of 13 items passed, 198 s
  PASS  slack        42 of 42 items passed, 200 s
  PASS  corners      11 of 11 items passed, 200 s
  PASS  placement    4 of 4 items passed, 275 s
  PASS  grid         7 of 7 items passed, 1019 s
  PASS  bench        16 of 16 items passed, 1191 s
  PASS  constrained  19 of 19 items passed, 1228 s
  PASS  clocks       16 of 16 items passed, 1228 s
  PASS  exceptions   3 of 3 items passed, 1230 s
  PASS  sdc          23 of 23 items passed, 1268 s
  PASS  power        4 of 4 items passed, 1340 s
  PASS  routing      6 of 6 items passed, 1343 s
  PASS  coverage     3 of 3 items passed, 1378 s
  PASS  rtl          6 of 6 items passed, 1384 s
  PASS  macros       15 of 15 items passed, 1412 s
  PASS  gatesim      24 of 24 items passed, 1437 s
  OPEN  ir           1 of 2 items passed, 1659 s
  PASS  lvs          7 of 7 items passed, 1698 s
  OPEN  mutants      1 of 2 items passed, 2558 s
  OPEN  levels       0 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL nfa_engine (not signed off): 25 passed; open: mutants, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

The open items were all on the pending list when the run began: the mutant
score (24 of 30, since raised to 26 by the new bench), the static drop of
1.0026% on VDD at the flow table's SRAM, and the slice's own verdict, which
read OPEN for its mutant score. Its figures at the top::

  setup_slack_ns=0.00981 hold_slack_ns=0.009191 power_mw=534.61
  synth_cells=9486 cell_area_um2=2265.3 timed_endpoints=13420

The structure check passes with the unread AHB inputs listed. Not run: the
DRC deck at the top, and a whole run with the strengthened bench.
