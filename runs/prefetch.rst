Flow prefetch of the slices
===========================

After short segments with the start flag, each slice prefetched the vector
of a segment that had already begun instead of the next one, and stayed so
until a table write or ``rst_n``. Every later flow switch then waited for
its vector, and 10-byte segments on flows in turn took 8 cycles each
(1.25 bytes a cycle) instead of 5. The slice context queued the next
segments' announcements and took the head off when a fetch of the restore
register started, but released the register at a first commit only when
it was not empty. A first commit in the cycle that the empty register
started a fetch left that segment's own vector in the register for the
segment after it. Commit ``614d2db`` takes each entry off at the commit of
its segment's first pair, on every path, and releases the register at
every first commit, so a fetch that starts in that cycle is dropped. The
bench runs of the change are ``bench-7`` in the Bench runs record.

The normalizer's record prefetch holds no queue. The flow table reads the
record of the segment list's next entry, which the list gives afresh in
every cycle, drops the request taken in the cycle of a consume, and empties
at every consume, so it cannot fall behind the segments. A probe in a
scratch copy of the RTL, not committed, asserted at every consume that the
record held or answered at once was read for the flow of the segment being
entered. It passed in all twelve runs of the bench of commit ``4d90bcf`` on
the mended RTL, and fired in ten of them when the table kept its record
after a consume. The broadcast passes each announcement to the slices
through one register.

Layouts
-------

The slice's RTL changed, so both levels of all three builds were laid out
again by new runs of the same scripts at eight threads, and the ECO
revision by the same ECO rounds on the new base. The slice's synthesis gives
64,978 cells and 21 SRAMs (64,349 before), the same core of 316.764 x
239.760 um at 58.02%, and the top's outline, grid and slice placements are
unchanged. The derivative's slice synthesizes to 41,738 cells, and its core
grew by one site to 193.158 um, so its slice is 194.238 x 232.200 um and
its top 408.618 x 532.440 um, with the same channels. Figures from the flow's final reports and the project's flat
checks, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Setup
     - Hold
     - Global route
     - Cells, hold buffers
   * - ``slice-route-12``
     - base slice, 0.694 ns
     - +11.3 ps
     - +8.8 ps
     - 43 tracks over the reserve, all with free tracks
     - 80,202, 7,390
   * - ``top-route-21``
     - base top, 0.694 ns
     - +12.9 ps, flat +12.9 ps
     - +6.9 ps, flat +6.9 ps, flat skew 83.1 ps
     - no overflow
     - 13,839, 1,487
   * - ``eco-3``
     - ECO round 1 of each level on them, 0.666 ns
     - slice -10.3 ps (21 ends) before, +3.3 ps after; top -15.1 ps (37
       ends) before, +2.5 ps after, flat +4.2 ps
     - slice +8.8 ps, top +6.9 ps
     - routed again incrementally
     - top 13,832, 1,480
   * - ``p1024-slice-6``
     - derivative slice, 0.694 ns
     - +15.1 ps
     - +3.7 ps
     - one track over the reserve at first, none at the end
     - 50,259, 4,386
   * - ``p1024-top-7``
     - derivative top, 0.694 ns
     - +7.2 ps
     - +10.7 ps
     - no overflow
     - 14,149, 1,858

The router left no violation in any of them. The slice's global route ended
with edges over the router's reserve at SRAM pins that still had free
tracks, which the route stage's gate lets through, and the detailed route
was clean.

The top's ECO round did not end on the first try. Its hold-buffer trim
picked a buffer on an ingress path that the resizer would not take out, and
found the same path and buffer again for 28 minutes until the run was
stopped. Commit ``e199d29`` lists such a buffer and passes over it. The
round then took out 8 hold buffers and passed over 41, resized 195 cells
and added one, 204 of the top's 13,859 placed instances (1.47%, against
3%). The slice's round resized 299 of 80,223 (0.37%). Both rounds moved
nothing.

Sign-off
--------

The sign-off command ran on each configuration with ``--record`` on the
working build, beside the project's own checks, the four-state, scan-flush
and activity runs, their failing runs and the hand-off views of ``make
signoff``, which all passed but the two listed aspects. The first run of the
derivative slice failed its mutant check with 25 of 30 caught against 26,
and commit ``0ca64e9`` then gave the streams run a check that catches one of
the survivors (``bench-8`` in the Bench runs record). Every configuration
but the base slice was then signed off with that bench. The base slice's
run used the bench before it (commit ``b938ef5``), and the ECO slice's run,
which draws the same mutants from the same RTL with the new bench, found
the same survivors.

Runs started three at a time ran out of memory twice, and the kernel
stopped the ECO slice's, the base top's and the ECO top's runs. Two older
runs were stopped by hand to make room. Each was started again, with at most
one top beside one other run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold
     - IR drop
     - Power at TT
   * - ``nfa_slice``
     - PASS, 28 checks
     - +11.7 ps
     - +8.4 ps
     - 0.59%
     - 125.4 mW
   * - ``nfa_engine``
     - PASS, 29 checks
     - +20.7 ps
     - +7.1 ps
     - 0.53%
     - 530.4 mW
   * - ``nfa_slice_eco``
     - PASS, 29 checks
     - +8.8 ps (0.666 ns)
     - +8.8 ps
     - 0.60%
     - 127.6 mW
   * - ``nfa_engine_eco``
     - PASS, 30 checks
     - +5.5 ps (0.666 ns)
     - +7.1 ps
     - 0.54%
     - 540.2 mW
   * - ``nfa_slice_p1024``
     - PASS, 28 checks
     - +21.5 ps
     - +3.6 ps
     - 0.52%
     - 74.3 mW
   * - ``nfa_engine_p1024``
     - PASS, 29 checks
     - +17.8 ps
     - +9.7 ps
     - 0.44%
     - 326.7 mW

Hold is the worst of the three corners, at FF in every configuration.
Mutants: the engine's draw caught 27 of 30 and 19 of 20, the slice's 26 of
30 and 15 of 20, the derivative engine's 26 of 30 and 18 of 20 and the
derivative slice's 26 of 30 and 16 of 20. Coverage of the engine's runs is
99.9% of lines (1,219 of 1,220) and 99.4% of branches (539 of 542), and of
the slice's 100% of lines and 99.5% of branches. The project's own checks:

.. code-block:: text

   nfa_engine_aspect                             1.193  OPEN, in the pending list
   nfa_engine_flat_hold                        6.936ps  PASS
   nfa_engine_flat_setup                      12.881ps  PASS
   nfa_engine_flat_skew                       83.078ps  PASS
   eco_nfa_engine_eco_touched                   1.472%  PASS
   eco_nfa_engine_flat_hold                    6.936ps  PASS
   eco_nfa_engine_flat_setup                   4.156ps  PASS
   eco_nfa_engine_flat_skew                   83.148ps  PASS
   eco_nfa_slice_eco_touched                    0.373%  PASS
   p1024_nfa_engine_aspect                       1.303  OPEN, in the pending list
   p1024_nfa_engine_flat_hold                  7.368ps  PASS
   p1024_nfa_engine_flat_setup                 7.159ps  PASS
   p1024_nfa_engine_flat_skew                100.308ps  PASS
   signoff: every step ran, and every miss of the project's checks is pending

The hand-off comparison of the ECO and hand-off notes (each level's and
mode's stand-alone SDC against the constraints it was written from, on the
final SPEF with three corners loaded) was made again on the final hand-off
folders, in read-only sessions whose scripts were not kept. The worst slacks
were equal for all four levels and modes at all three corners, and the ECO
and hand-off notes give them.

Not run: a clean-checkout ``make signoff`` with the release bars of this
design, and the base slice's sign-off with the final bench.

CI (``.ci/run`` on a clean clone with an empty home) passed at commit
``7de4767``, which holds the RTL, bench and scripts of this record, in
43 minutes beside the last sign-off runs.
