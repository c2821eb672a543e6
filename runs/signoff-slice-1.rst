Slice sign-off, first run
=========================

``signoff-slice-1`` was the first whole run of ``signoff/nfa_slice.toml``, on
the layout of ``slice-route-9``, at four cores. It was stopped after 3,258 s,
with the DRC deck at window 103 of 160 and the mutants still running, because
its one failure had already been fixed in ``slice-route-11`` and that layout
needed a run of its own. So it has no verdict. The items that it finished::

  PASS  design       14 of 14 items passed, 46 s
  PASS  size         2 of 2 items passed, 65 s
  PASS  structure    6 of 6 items passed, 92 s
  PASS  placement    4 of 4 items passed, 104 s
  PASS  grid         7 of 7 items passed, 173 s
  PASS  crossings    2 of 2 items passed, 246 s
  PASS  lvs          7 of 7 items passed, 381 s
  PASS  equiv        6 of 6 items passed, 492 s
  PASS  macros       7 of 7 items passed, 570 s
  PASS  rtl          6 of 6 items passed, 994 s
  PASS  parasitics   3 of 3 items passed, 1009 s
  FAIL  electrical   7 of 13 items passed, 1009 s
  PASS  slack        36 of 36 items passed, 1014 s
  PASS  corners      11 of 11 items passed, 1014 s
  PASS  bench        15 of 15 items passed, 1422 s
  PASS  coverage     3 of 3 items passed, 1501 s
  PASS  exceptions   3 of 3 items passed, 2161 s
  PASS  constrained  19 of 19 items passed, 2162 s
  PASS  clocks       10 of 10 items passed, 2162 s
  PASS  sdc          20 of 20 items passed, 2162 s
  PASS  power        3 of 3 items passed, 2227 s
  PASS  ir           2 of 2 items passed, 2512 s
  PASS  routing      6 of 6 items passed, 2631 s
  PASS  gatesim      24 of 24 items passed, 3258 s

The electrical check failed on slew alone, in both modes at all three
corners, on the leaves of the scan enable tree::

  fail slew/func/SS: 43 pins over; worst g_group[0].u_group.u_vector.restore_high[33]$_DFF_P_/SE 0.461 ns (at most 0.32)
  fail slew/func/FF: 13 pins over; worst g_group[0].u_group.u_vector.restore_high[33]$_DFF_P_/SE 0.3559 ns (at most 0.32)

The cause and the fix are in ``slice-route.rst`` (run ``slice-route-11``).

The 103 DRC windows that had finished held these rule classes, as read from
their result databases (counts summed over the windows)::

  20538 V5.M6.AUX.2      16827 V4.M5.AUX.2     10915 LIG.S.4-5
   8242 V2.M3.AUX.2       4434 M4.S.5           1166 GATE.S.1
   1096 M5.S.5             303 V0.S.1            245 GCUT.AUX.1
    132 M4.W.5              52 M4.S.3             38 M4.S.4
     20 ACTIVE.AUX.1        19 V1.M2.EN.2         18 M2.A.1
      8 M5.W.5               1 GATE.ACTIVE.S.4     1 M2.S.2
      1 M2.S.6

Whether these classes lie beyond a stock block's is for the DRC check to
judge, which this run did not reach. Not run: drc, mutants, levels, goals.
