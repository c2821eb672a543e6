Resets at the AHB-Lite crossing
===============================

Two faults of the AHB-Lite front end and its crossing were found after the
RTL freeze of release 1.1 (commit ``df0a4f3``), and commit ``733c69e``
mends both in the RTL:

* The slave was held in reset by a two-stage synchronizer of ``hresetn``,
  so a transfer whose address phase fell on the first or the second rising
  edge of ``hclk`` after ``hresetn`` rose ended with a zero-wait OKAY and
  did nothing. The slave now takes ``hresetn`` as a synchronous reset, since
  AHB-Lite releases it just after a rising edge of ``hclk``, and takes no
  transfer while in reset. The core no longer sees the fabric reset, which
  drops the request.
* The core loaded its response registers in every reset cycle, so ``rst_n``
  in the acknowledge phase of an access changed them while the slave could
  still sample them. They now load only before the acknowledge rises.

The change touches only the top's own logic (``nfa_ahb_slave``,
``nfa_core_regs`` and ``nfa_engine``). The slice's RTL and scripts are
unchanged, so its three layouts are rebuilt as they were. The top was laid
out again by a new run of the same scripts, of the base, of the ECO revision
from the new base, and of the derivative, rather than by an ECO with an RTL
patch. The bench runs of the change are ``bench-5`` and ``bench-6`` in the
Bench runs record.

Layouts
-------

All runs at eight threads, on commit ``a1a928e`` (the RTL of ``733c69e``
and the ECO round's fix below). Figures from the flow's final reports and
the project's flat check (``make checks-nfa_engine``, ``make eco-checks``
and the same with ``POSITIONS=1024``); hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Setup at SS
     - Hold
     - Flat setup, hold, skew
     - Cells, hold buffers
   * - ``top-route-20``
     - base top, 0.694 ns
     - +10.6 ps (+4.7 at global route)
     - +8.6 ps
     - +10.6, +5.7, 99.3 ps
     - 14,126, 1,645
   * - ``eco-2``
     - ECO round 1 on ``top-route-20``, 0.666 ns
     - -17.4 ps (36 ends) before, +2.2 ps after, extracted
     - +8.6 ps
     - +6.4, +2.8, 99.2 ps
     - 14,123, 1,642
   * - ``p1024-top-6``
     - derivative top, 0.694 ns
     - +16.3 ps
     - +9.7 ps
     - +16.3, +8.7, 92.6 ps
     - 13,257, 1,275

The top's own logic synthesizes to 9,651 cells at 1,792 positions (9,646
before). Global route had no overflow at either top, and the router left no
violation. The outlines, the pins' sides, the grid and the slice placements
are those of release 1.1; the pin placer put some pins on the other layer
of their pair, and the integration notes' tables give the new layers.

The ECO round first stopped on the new base: its hold-buffer trim looked up
each failing end as a register pin, and one end was the output port
``m_axis_tdata[19]``. The round now looks a port up first (commit
``a1a928e``), and otherwise runs as in ``eco-1``: it took out 7 hold
buffers, resized 147 cells and added 4, 158 of the top's 14,147 placed
instances (1.12%, against 3%), with nothing moved. The slice's ECO round is
unchanged (39 instances, 0.05%).

A partial sign-off of the base top before the ECO (``--only`` structure,
crossings, equivalence and timing) passed every check it ran, with setup
+18.3 ps and hold +9.9 ps; the crossing check takes ``hresetn`` as an input
on ``hclk``, which the SDC gives the AHB-Lite budget of 600 ps.

Other places of the same pattern
--------------------------------

The other ports and values across the crossing were read in the RTL for the
same two patterns. ``s_axis_tready`` is a register that the core reset
clears and that rises only once ``CONTROL.ENABLE`` is written, and each
stream port's copy of the reset synchronizer gates it as well;
``m_axis_tvalid`` comes from valid bits that the reset clears. The request's
address, direction and write data were loaded at any ``take`` of the slave,
which its reset values allowed while the core could still see a request that
the reset had just dropped; the slave now takes no transfer while in reset.
The slave's view of the core reset and of the acknowledge are levels through
synchronizers of their own.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on the working build at commit
``6c762e6`` (the records and documents after it change nothing that the
command reads), from 12:13 to 15:14 UTC, through the base's and the ECO
revision's steps. It found every layout up to date and rewrote the hand-off
folders. The derivative's steps were then run by their own commands in the
same order, except that the derivative slice's sign-off had been started
apart at 14:30, beside the DRC of the ECO top's run. Each configuration gave
SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks passed
     - Setup at SS
     - Hold
     - IR drop
     - Power at TT
   * - ``nfa_slice``
     - 28
     - +22.4 ps
     - +5.9 ps
     - 0.75%
     - 126.7 mW
   * - ``nfa_engine``
     - 29
     - +18.3 ps
     - +9.9 ps
     - 0.54%
     - 535.9 mW
   * - ``nfa_slice_eco``
     - 29
     - +13.8 ps (0.666 ns)
     - +5.9 ps
     - 0.77%
     - 128.9 mW
   * - ``nfa_engine_eco``
     - 30
     - +2.8 ps (0.666 ns)
     - +7.4 ps
     - 0.55%
     - 545.8 mW
   * - ``nfa_slice_p1024``
     - 28
     - +23.2 ps
     - +0.5 ps (TT)
     - 0.80%
     - 74.0 mW
   * - ``nfa_engine_p1024``
     - 29
     - +22.4 ps
     - +9.1 ps
     - 0.44%
     - 323.9 mW

The ECO configurations' frozen checks passed against the new base. The
slice rows of ``runs/signoff.csv`` came out unchanged, and the tops' rows
were rewritten. Mutants: the engine's draw caught 27 of 30 and 19 of 20
(base), the slice's 28 of 30 and 16 of 20, the derivative engine's 26 of 30
and 17 of 20 and the derivative slice's 27 of 30 and 17 of 20. Coverage of
the engine's runs is 99.9% of lines and 99.6% of branches. The bench's
twelve runs took 45.4 s together in the base top's run and 42.4 s in the ECO
top's, against the 40 s that the command asks for; it noted this and
failed nothing.

The project's own checks all passed but the two listed aspects, and the
summary ended "every step ran, and every miss of the project's checks is
pending":

.. code-block:: text

   nfa_engine_flat_setup                      10.593ps  PASS
   nfa_engine_flat_hold                        5.688ps  PASS
   nfa_engine_flat_skew                       99.285ps  PASS
   eco_nfa_engine_eco_touched                   1.117%  PASS
   eco_nfa_engine_flat_setup                   6.436ps  PASS
   eco_nfa_engine_flat_hold                    2.767ps  PASS
   eco_nfa_engine_flat_skew                   99.226ps  PASS
   p1024_nfa_engine_flat_setup                16.286ps  PASS
   p1024_nfa_engine_flat_hold                  8.686ps  PASS
   p1024_nfa_engine_flat_skew                 92.609ps  PASS

The four-state, scan-flush and activity checks passed, each failing check
was seen to fail on its bad input again, and the six hand-off folders were
written and checked. The ECO top's setup of +2.8 ps at 0.666 ns is on the
ingress inputs (``s_axis_tdata[30]`` to ``u_ingress.slot[1].data[30]``),
and its flat hold of +2.8 ps on ``s_axis_tdata[27]``; release 1.1 had
+10.5 ps and +5.7 ps there.

Not run: a clean-checkout ``make signoff`` with the release bars of this
design. CI (``.ci/run``, a clean clone with an empty home) passed at
commit ``6c762e6`` in 32 minutes, beside this sign-off.

The hand-off comparison of the ECO and hand-off notes (each level's and
mode's stand-alone SDC against the constraints it was written from, on the
final SPEF with three corners loaded) was made again on the new hand-off
folders, in read-only sessions set up like ``flow/common/handoff_sdc.tcl``
whose scripts were not kept: the worst slacks were equal for all four
levels and modes at all three corners, and the ECO and hand-off notes give
them.
