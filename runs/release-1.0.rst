Release 1.0 from a clean checkout
=================================

One ``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
``1d7a117`` with an empty ``build/``, from 23:01 to 02:22 UTC
(3 hours 21 minutes at eight threads for the layouts). It rebuilt both levels of the base revision from
the RTL of the final freeze to GDS, ran the sign-off command with the
release bars on the slice and then on the top, then every own check of the
base and its hand-off views; then it built the ECO rounds of both levels on
the rebuilt base, ran the command with the release bars on both ECO
configurations, every own check of the ECO revision and its hand-off views.
The clone sat beside the project's folder, so the lock check compared the
locked limits; at a release the record check compares every main figure
with ``runs/signoff.csv``. The checkout's CI (``.ci/run``, empty ``HOME``)
passed on the same commit in 30 minutes, on the same machine while this run
went on.

The four release runs::

  SIGNOFF PASS nfa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS nfa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS nfa_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS nfa_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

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
  signoff: every step ran, and every miss of the project's checks is pending

Not applicable, as the command says: ``frozen`` in the base (it has no
frozen start), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
committed view is compared), ``levels`` in the slice (it holds no hardened
block) and ``faults`` (the project lists no fault of its own).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nfa_slice``
     - ``nfa_engine``
     - ``nfa_slice_eco``
     - ``nfa_engine_eco``
   * - core period
     - 0.694 ns
     - 0.694 ns
     - 0.666 ns
     - 0.666 ns
   * - setup at SS
     - +22.4 ps
     - +17.6 ps
     - +13.8 ps
     - +10.5 ps
   * - hold at FF
     - +5.9 ps
     - +8.7 ps
     - +5.9 ps
     - +8.7 ps
   * - static IR drop, worst rail
     - 0.75%
     - 0.54%
     - 0.77%
     - 0.55%
   * - power at TT, workload
     - 126.7 mW
     - 535.8 mW
     - 128.9 mW
     - 545.8 mW
   * - mutants caught, all and control
     - 90%, 80%
     - 90%, 95%
     - 90%, 80%
     - 90%, 95%
   * - frozen check
     -
     -
     - 0 changes
     - 0 changes
   * - cells added, removed, resized, moved (the command's count)
     -
     -
     - 2, 0, 37, 2
     - 0, 67, 86, 1
   * - DRC windows read, violations
     - 160 of 800, 0
     - 726 of 3,630, 0
     - 160 of 800, 0
     - 726 of 3,630, 0

The project's own checks of the base (``build/checks``)::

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

and of the ECO revision (``build/checks/eco``), at 0.666 ns::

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

The four-state run, the scan flush of both levels, the activity runs, the
ECO check's failing runs and the hand-off check's failing runs all behaved
as they must. Every figure equals the one of the working checkout's runs
(``runs/eco-1.rst``, ``runs/signoff-base.rst``). The hand-off folders of
both revisions match the working checkout's in every view but the GDS files,
whose bytes differ. Read record by record against the working checkout's,
each of the four GDS files of this run holds the same records and differs
only in the dates of its library header and of its structure headers (every
field of those records is a date): 298 structure headers of 16,007,899
records in the slice's base GDS, 303 in its ECO GDS, 401 of 21,134,311 in
the top's base GDS and 404 in its ECO GDS.

Unchecked
---------

The top's DRC is judged on a draw of windows, and the slices there as
checked by their own run, which also reads a draw. The SRAMs' timing,
power and IR drop rest on their typical views and the specification's
per-macro power. No full-die DRC ran.
