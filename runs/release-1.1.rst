Release 1.1 from a clean checkout
=================================

One ``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
``a69d745`` with an empty ``build/`` and an empty ``HOME``, from 18:36 to
21:39 UTC on 2026-12-25 (3 hours 3 minutes, the layouts at eight threads).
It judged all three builds that ``SIGNOFF_REVISIONS`` names by default:

* the base revision at 1,792 positions a slice and 1.44 GHz: both levels
  rebuilt from the RTL to GDS, the sign-off command with the release bars on
  the slice and then on the top, every own check of the base, the four-state,
  scan-flush and activity runs with their failing runs, and the hand-off
  views of both levels with the hand-off check's failing runs;
* the ECO revision at 1.5 GHz: the ECO rounds of both levels on the rebuilt
  base, the command with the release bars on both ECO configurations, every
  own check of the revision and its hand-off views;
* the derivative of 1,024 positions a slice at 1.44 GHz: both levels
  rebuilt from the RTL to GDS in ``build/<level>_p1024/``, the command with
  the release bars on both, and every own check, the four-state, scan-flush
  and activity runs and the hand-off views of the derivative.

The clone sat beside the project's folder, so the lock check compared the
locked limits; at a release the record check compares every main figure
with ``runs/signoff.csv``. CI (``.ci/run`` on a clean clone, empty ``HOME``)
passed on the same commit in 1,100 s.

The six release runs::

  SIGNOFF PASS nfa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS nfa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS nfa_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS nfa_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS nfa_slice_p1024: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS nfa_engine_p1024: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the end of the target::

  key                                          figure  verdict
  nfa_engine_aspect                             1.193  OPEN, in the pending list
  nfa_engine_flat_hold                        5.688ps  PASS
  nfa_engine_flat_setup                      13.776ps  PASS
  nfa_engine_flat_skew                       96.524ps  PASS
  nfa_engine_idle_power                        3.182%  PASS
  nfa_engine_slice_channels                  11.964um  PASS
  nfa_engine_slvt_share                       15.452%  PASS
  nfa_slice_idle_power                         0.981%  PASS
  nfa_slice_slice_utilization                 57.939%  PASS
  nfa_slice_slvt_share                         9.110%  PASS
  eco_nfa_engine_eco_other_changes              0.000  PASS
  eco_nfa_engine_eco_touched                   1.083%  PASS
  eco_nfa_engine_flat_hold                    5.655ps  PASS
  eco_nfa_engine_flat_setup                   3.591ps  PASS
  eco_nfa_engine_flat_skew                   96.398ps  PASS
  eco_nfa_engine_idle_power                    3.185%  PASS
  eco_nfa_engine_slice_channels              11.964um  PASS
  eco_nfa_engine_slvt_share                   15.810%  PASS
  eco_nfa_slice_eco_other_changes               0.000  PASS
  eco_nfa_slice_eco_touched                    0.049%  PASS
  eco_nfa_slice_idle_power                     0.981%  PASS
  eco_nfa_slice_slice_utilization             57.939%  PASS
  eco_nfa_slice_slvt_share                     9.127%  PASS
  p1024_nfa_engine_aspect                       1.303  OPEN, in the pending list
  p1024_nfa_engine_flat_hold                  2.928ps  PASS
  p1024_nfa_engine_flat_setup                 5.554ps  PASS
  p1024_nfa_engine_flat_skew                 94.877ps  PASS
  p1024_nfa_engine_idle_power                  4.380%  PASS
  p1024_nfa_engine_slice_channels            11.928um  PASS
  p1024_nfa_engine_slvt_share                  9.516%  PASS
  p1024_nfa_slice_idle_power                   1.177%  PASS
  p1024_nfa_slice_slice_utilization           58.154%  PASS
  p1024_nfa_slice_slvt_share                   6.225%  PASS
  signoff: every step ran, and every miss of the project's checks is pending

Not applicable, as the command says: ``frozen`` in the base and the
derivative (they have no frozen start), ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no committed view is compared), ``levels`` in the
slices (they hold no hardened block) and ``faults`` (the project lists no
fault of its own). The two aspects are the pending rows
``nfa_engine_aspect`` and ``p1024_nfa_engine_aspect``.

Figures
-------

Every figure that the record check compares (15 of each slice
configuration, 16 of each top configuration) equals its row in
``runs/signoff.csv`` to the file's six digits, so the release's figures are
the recorded ones: those of the base and the ECO revision are release 1.0's,
and the ECO top's ``max_delays_ns`` is the 0.666 ns that its shift mode now
takes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nfa_slice``
     - ``nfa_engine``
     - ``nfa_slice_eco``
     - ``nfa_engine_eco``
     - ``nfa_slice_p1024``
     - ``nfa_engine_p1024``
   * - core period
     - 0.694 ns
     - 0.694 ns
     - 0.666 ns
     - 0.666 ns
     - 0.694 ns
     - 0.694 ns
   * - cells at synthesis
     - 64,349
     - 9,637
     - 64,349
     - 9,637
     - 41,632
     - 9,582
   * - die area
     - 76,550 um2
     - 360,523 um2
     - 76,550 um2
     - 360,523 um2
     - 45,090 um2
     - 217,507 um2
   * - setup, worst corner
     - +22.4 ps
     - +17.6 ps
     - +13.8 ps
     - +10.5 ps
     - +23.2 ps
     - +32.4 ps
   * - hold, worst corner
     - +5.9 ps (FF)
     - +8.7 ps (FF)
     - +5.9 ps (FF)
     - +8.7 ps (FF)
     - +0.5 ps (TT)
     - +2.7 ps (FF)
   * - static IR drop, worst rail
     - 0.75%
     - 0.54%
     - 0.77%
     - 0.55%
     - 0.80%
     - 0.63%
   * - power at TT, workload
     - 126.7 mW
     - 535.8 mW
     - 128.9 mW
     - 545.8 mW
     - 74.0 mW
     - 324.3 mW
   * - ``bytes_per_cycle``, ``segment_cycles``, ``match_latency_cycles``
     - 2.0, 526, 19
     - 2.0, 526, 19
     - 2.0, 526, 19
     - 2.0, 526, 19
     - 2.0, 526, 19
     - 2.0, 526, 19
   * - mutants caught, all and control
     - 90%, 80%
     - 90%, 95%
     - 90%, 80%
     - 90%, 95%
     - 90%, 85%
     - 87%, 85%
   * - cells added, removed, resized, moved (the command's count)
     -
     -
     - 2, 0, 37, 2
     - 0, 67, 86, 1
     -
     -
   * - DRC windows read, violations
     - 160 of 800, 0
     - 726 of 3,630, 0
     - 160 of 800, 0
     - 726 of 3,630, 0
     - 96 of 480, 0
     - 443 of 2,214, 0

Hand-off views
--------------

The run built the checked hand-off folders of all six builds. Those of the
base and the derivative (``build/nfa_slice/handoff``,
``build/nfa_engine/handoff``, ``build/nfa_slice_p1024/handoff`` and
``build/nfa_engine_p1024/handoff``) have ``SHA256SUMS`` files equal line for
line to the working build's, eleven views each, GDS included; the working
build has no ECO hand-off folders to compare. The GDS files' sums::

  1058ade5d62e17d19668fc1bc18f527c938b6f8982818065e4e247778e740647  nfa_slice.gds         (base)
  01539feff685e860a399e4eeaf9268cb5eb94de8641c9339bd2e3abfed6b6b1a  nfa_engine.gds        (base)
  9794cdb8a954ced499d87a152f619c6bc4793d48b753954a945cf23115fa2c33  nfa_slice.gds         (ECO)
  6b6f74f3177c8878f329c43471f0efa7203cbea4d105b68f936838a082079708  nfa_engine.gds        (ECO)
  9a27a95d802f593f53466dd9cbc3997c006253ed462ab4cbb27dde3f681b9fe0  nfa_slice.gds         (derivative)
  a77ae639d8af479d410e1966dbc1da496999a9328dc2d4642a4d5b3a704f772a  nfa_engine.gds        (derivative)

After the record runs, ``make handoff-all`` ran end to end on the same
clone in 2 minutes 28 seconds: it rebuilt nothing, built and checked the six
hand-off folders, saw the hand-off check fail on a bad copy six times, as
it must, and left every ``SHA256SUMS`` as the release run wrote it. The run left 45 GB under ``build/``.

The record
----------

The release bars forbid ``--record`` in the same run. ``runs/signoff.csv``
had its rows written by ``--record`` runs of the same design: those of the
derivative and of ``nfa_engine_eco`` on the working build at the commits
that ``p1024.rst`` names, those of ``nfa_slice``, ``nfa_engine`` and
``nfa_slice_eco`` before release 1.0 (their figures have not moved since).
After the release run, the command ran again with ``--record`` on the
release's own build, one configuration at a time in two streams (slices and
tops), each run with its own ``--out``.

Renewal
~~~~~~~

The runs with ``--record`` on the release's build, from the clone of
``a69d745``:

* ``nfa_slice``, 21:56 to 22:32 on seven cores: SIGNOFF PASS, its 15
  figures written.
* ``nfa_slice_eco``, 22:32 to 23:08 on seven cores: SIGNOFF PASS, its 15
  figures written.
* ``nfa_engine``, 21:56 to 22:57 on seven cores beside the slice's run:
  its 16 figures written, but SIGNOFF FAIL on its levels check. The
  command took the slice's record run, then still under way in the folder
  beside its own, as the newest run on the slice's GDS, and that run's
  report said FAIL until it ended. The top's run was made again alone from
  23:08 to 23:44, after the slice's had ended: SIGNOFF PASS, 29 checks
  passed, its 16 figures written.
* ``nfa_engine_eco`` was stopped before its end, since it had started
  beside the ECO slice's run in the same way. ``nfa_slice_p1024`` and
  ``nfa_engine_p1024`` did not run again; their rows, and that of
  ``nfa_engine_eco``, are from the ``--record`` runs on the working build
  that ``p1024.rst`` records.

Every figure that these runs wrote equals the one that the file held, to
its six digits, so ``runs/signoff.csv`` did not change by a byte.

Unchecked
---------

The tops' DRC is judged on a draw of windows, and the slices there as
checked by their own runs, which also read a draw. The SRAMs' timing,
power and IR drop rest on their typical views and the specification's
per-macro power. No full-die DRC ran. The derivative's thin margins stand
as the working build gave them: slice hold +0.5 ps at TT, top hold +2.7 ps
at FF, flat hold +2.9 ps and flat setup +5.6 ps.
