Top sign-off, first run
=======================

``signoff-top-1`` was the first whole run of ``signoff/nfa_engine.toml``, on
the layout of ``top-route-10`` with the slices of ``slice-route-11``, whose
own run (``signoff-slice-3``) read OPEN. It ran at six cores and was stopped
after 2,576 s, because its DRC deck reads the merged GDS, the four slices'
contents included, in 740 windows, and had finished 43 of them in about ten
minutes. At that rate the deck alone takes about three hours. The mutants,
levels, goals and record checks had not ended either. The items that it
finished::

  PASS  size         2 of 2 items passed, 42 s
  FAIL  structure    5 of 6 items passed, 44 s
  PASS  design       14 of 14 items passed, 63 s
  PASS  electrical   13 of 13 items passed, 138 s
  PASS  parasitics   3 of 3 items passed, 139 s
  PASS  slack        42 of 42 items passed, 140 s
  PASS  corners      11 of 11 items passed, 141 s
  PASS  placement    4 of 4 items passed, 169 s
  PASS  crossings    8 of 8 items passed, 215 s
  PASS  grid         7 of 7 items passed, 272 s
  PASS  equiv        6 of 6 items passed, 408 s
  PASS  clocks       16 of 16 items passed, 620 s
  PASS  constrained  19 of 19 items passed, 646 s
  PASS  exceptions   3 of 3 items passed, 703 s
  PASS  sdc          23 of 23 items passed, 1060 s
  PASS  power        4 of 4 items passed, 1180 s
  PASS  bench        16 of 16 items passed, 1195 s
  PASS  rtl          6 of 6 items passed, 1198 s
  PASS  routing      6 of 6 items passed, 1247 s
  PASS  coverage     3 of 3 items passed, 1278 s
  PASS  macros       15 of 15 items passed, 1303 s
  PASS  gatesim      24 of 24 items passed, 1346 s
  FAIL  ir           0 of 2 items passed, 1505 s
  PASS  lvs          7 of 7 items passed, 1877 s

Two checks failed::

  fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": ahb_addr[16], ahb_addr[17], ...
  fail drop/VDD: 2.0721 % (at most 1), 14.5 mV at u_slice1 (492.858, 425.607)
  fail drop/VSS: 2.1099 % (at most 1), 14.8 mV at u_flow_table.u_high.u_macro (75.731, 270.864)

The unread inputs are those that the interface leaves unread
(``ahb_addr[31:16]``, ``ahb_burst``, ``ahb_prot`` and ``ahb_trans[0]``), and
they are now listed under ``[[allow]]`` with that reason. The drop came
mostly from the vias between the top's M7 straps, 0.544 um wide every
10.8 um, and the M6 straps of the slices and the spine. Run ``top-route-11``
makes the M7 straps 1.088 um wide every 5.4 um, so that one crosses every M6
strap with twice the cuts.
