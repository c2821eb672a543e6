Base revision from a clean checkout
===================================

One ``make signoff SIGNOFF_REVISIONS=base SIGNOFF_ARGS=--record`` ran on a
fresh clone of commit ``3ed66f8`` with an empty ``build/``, from 17:34 to
19:01 UTC (87 minutes at eight threads). It built both levels from the RTL
of the final freeze (``df0a4f3``) to GDS, ran the sign-off command on the
slice (``signoff-slice-5``) and then on the top (``signoff-top-6``), and then
every own check. ``runs/signoff.csv`` comes from this run. The lock check
reads as not applicable in a clone outside the project's folder. Its last
lines::

  SIGNOFF PASS nfa_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS nfa_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  nfa_engine_aspect                             1.193  OPEN, in the pending list
  signoff: every step ran, and every miss of the project's checks is pending

Two earlier attempts at the same commit range did not finish. In the first,
gate-level simulation of the slice stopped at the merge unit's RTL assertion
at time 0, before any reset (fixed by ``96bee08``). The second was stopped by
the machine's memory limit while a second sign-off run shared the machine.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (``signoff-slice-5``)
     - Top (``signoff-top-6``)
   * - setup at SS, 0.694 ns
     - +22.4 ps
     - +17.6 ps
   * - hold at FF
     - +5.9 ps
     - +8.7 ps
   * - static IR drop
     - 0.75%
     - 0.54%
   * - power
     - 126.7 mW
     - 535.8 mW
   * - mutants caught, all and control
     - 90%, 80%
     - 90%, 95%
   * - lines, branches
     - 100%, 100%
     - 99.9%, 99.8%
   * - DRC windows read
     - 160 of 800
     - 726 of 3,630
   * - die area
     - 76,550 um2 (goal 76,640 at most)
     - 360,520 um2
   * - cells at synthesis
     - 64,349
     - 9,637

The project's own checks::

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

The four-state run passed and failed on its bad case, the scan flush passed
on all 36 chains at the top and 8 in the slice and failed on its broken hop,
and the activity runs wrote both windows.

Unchecked
---------

The top's DRC is judged on a draw of windows, and the slices there as
checked by their own run. The top's aspect (1.19:1 against about 2:1) is
the one open item.
