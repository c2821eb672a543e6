Top sign-off, whole runs
========================

``signoff-top-3`` is the first whole run of ``signoff/nfa_engine.toml``,
the DRC deck included, in both modes at SS, TT and FF, on the layout of
``top-route-15``, at fourteen cores and with ``--record`` (51 minutes; the
deck took about 45 of them on 740 of the die's 3,696 windows). The slice's
run ``signoff-slice-4`` had signed off on the same slice GDS before it
began. Every check passed but one::

  FAIL  drc          3 of 4 items passed, 3070 s
        fail rule/M7.W.2: 240 of 'Max. horizontal width of M7 : 640nm' at (81.60, 275.27) in nfa_engine, (84.30, 275.27) in nfa_engine, (87.00, 275.27) in nfa_engine and 237 more; stock blocks have none
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL nfa_engine (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

The markers stand every 2.7 um along the spine, on the M7 straps, which were
1.088 um wide. ``top-route-16`` draws the same metal as 0.544 um straps every
2.7 um. Excerpts of the run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS / TT / FF
     - +7.9 / +108.6 / +163.4 ps (worst: ``m_axis_tready`` to
       ``u_merge.out_data``)
   * - hold, func, SS / TT / FF
     - +25.4 / +15.0 / +4.1 ps (worst at FF: ``s_axis_tdata[0]`` to
       ``u_ingress.slot[1].data[0]``)
   * - setup, shift, SS / TT / FF
     - +322.0 / +418.0 / +466.2 ps
   * - clock skew and latency of the top's own registers, port register skew
     - 23.4 ps, 638.4 ps, 11.0 ps
   * - clock slew
     - 30.3 ps
   * - static IR drop, VDD / VSS
     - 0.906% (6.34 mV, at ``u_slice0``) / 0.730%, at most 1%
   * - power on ``test=workload``
     - 534.3 mW, of which SRAMs and slices 529.5 mW, clock 2.9 mW
   * - mutants
     - 26 of 30 (86.7%), 19 of 20 in control logic
   * - coverage
     - 99.4% of lines, 99.3% of branches
   * - cells
     - 9,486 synthesized, 13,682 placed, 2,114 um2 of cells; 268,380 in all
       levels

The deck ran on a draw of windows, as the run notes, and 501,239 markers lie
in 16 rules that the stock blocks break too, which the command does not
judge. The slices are traced to their pins at the top, and checked inside
by their own run.

``signoff-top-4`` is the whole run on ``top-route-16``, whose M7 straps are
0.544 um wide every 2.7 um, at ten cores (59 minutes)::

  FAIL  slack        40 of 42 items passed, 63 s
        fail hold/func/FF: -0.001916 ns (at least 0), m_axis_tready to u_merge.out_data[55]$_DFFE_PP_/D; 4 of 6517 endpoints miss, by 0.004741 ns in all
        fail hold/shift/FF: -0.001916 ns (at least 0), m_axis_tready to u_merge.out_data[55]$_DFFE_PP_/D; 4 of 6517 endpoints miss, by 0.004741 ns in all
  FAIL  ir           1 of 2 items passed, 1006 s
        fail drop/VSS: 1.0481 % (at most 1), 7.34 mV at clkbuf_leaf_21_clk (323.676, 449.55)
  SIGNOFF FAIL nfa_engine (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

The deck passed, with no marker of M7.W.2 left. Setup was +23.8 ps at SS,
the VDD drop 0.539% (3.77 mV at ``u_slice0``), and power 533.9 mW. The
causes of the two failures and the runs that followed are in
``top-route.rst``.

``signoff-top-5`` is the whole run on ``top-route-19`` (M5 pairs every
2.7 um in the spine and the channels), at fourteen cores and with
``--record`` (48 minutes). It signs off::

  PASS  drc          3 of 3 items passed, 2842 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS nfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS / TT / FF
     - +25.4 / +132.5 / +183.3 ps (worst at SS: ``u_normalizer.valid[7]`` to
       ``u_normalizer.held_digit[0]``)
   * - hold, func, SS / TT / FF
     - +25.1 / +12.4 / +5.7 ps (worst at FF: ``u_ingress.entry[6].start`` to
       the scan input of ``u_ingress.entry[5].flow[2]``)
   * - setup, shift, SS / TT / FF
     - +315.5 / +415.1 / +464.0 ps
   * - clock skew and latency of the top's own registers, port register skew
     - 27.8 ps, 665.4 ps, 15.0 ps
   * - clock slew
     - 28.5 ps
   * - static IR drop, VDD / VSS
     - 0.539% (3.77 mV, at ``u_slice0``) / 0.531% (3.72 mV, at
       ``u_slice1``), at most 1%
   * - power on ``test=workload``
     - 534.0 mW, of which SRAMs and slices 529.5 mW, clock 2.5 mW, leakage
       0.7 mW
   * - mutants
     - 26 of 30 (86.7%), 19 of 20 in control logic
   * - coverage
     - 99.4% of lines, 99.3% of branches
   * - cells
     - 9,486 synthesized, 14,241 placed, 2,156 um2 of cells; 268,380 in all
       levels

The deck again ran on 740 of the die's 3,696 windows, and 536,154 markers
lie in the 16 rules that stock blocks break too. ``runs/signoff.csv`` holds
this run's figures.
