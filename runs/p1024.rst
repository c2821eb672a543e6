Derivative of 1,024 positions and the revisions at 1,792
========================================================

These runs made the engine of 1,024 positions a slice a build of its own
and checked that the two revisions of release 1.0 did not move. They ran in
the working build on eight layout threads, on the commits named below, and
the sign-off command's runs are whole runs without the release bars. The
clean-checkout ``make signoff`` of all six configurations, with the release
bars, ran afterwards on commit ``a69d745``, gave SIGNOFF PASS on every one
and the same figures, and is recorded in ``release-1.1.rst``.

The size of a build
-------------------

The package takes ``POSITIONS`` from the define ``NFA_POSITIONS`` (1,792
where unset), and ``make POSITIONS=<size>`` passes it to synthesis, the
equivalence reference and the simulations, and builds into folders named
after the size. The design configurations of the derivative
(``designs/nfa_*_p1024.json``) give the define to the sign-off command.

At 1,792 positions the build gives the netlists of release 1.0 byte for byte.
Both levels were synthesized from commit ``1d8d169`` (release 1.0 and its
records) and again with the define, and ``cmp`` found the two ``synth.v``
files of each level equal (64,370 cells in the slice, 9,646 in the top).
The base's layouts were then rebuilt with every later change to the flow's
scripts, and their final DEFs are byte for byte those of ``1d8d169``. The
base's own checks give release 1.0's figures (flat setup +13.776 ps, flat
hold +5.688 ps, flat skew 96.524 ps, idle power 3.182%), and the ECO rounds
touch the same 39 and 153 instances. The sign-off command's runs of
``nfa_slice``, ``nfa_engine`` and ``nfa_slice_eco`` on the working build gave
SIGNOFF PASS with their record checks, so their figures stay within
``runs/signoff.csv``.

The ECO revision's shift mode
-----------------------------

The ECO configurations and hand-off now read ``constraints/eco/period.sdc``
ahead of the shift mode's SDC too. The ECO top's run (``nfa_engine_eco``,
commit ``e3740c7``) passed every check but the record, which failed on the
figure that the fix moves:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail max_delays_ns: 0.666, recorded as 1.36 (within 0.0272)

The longest bound on a crossing or an asynchronous input is now the
revision's 666 ps in both modes, as the shift mode's SDC intends. Its
setup, hold, IR drop and power are the release's (+10.5 ps, +8.7 ps,
0.55%, 545.8 mW). The run repeated with ``--record`` gave SIGNOFF PASS, and
``max_delays_ns`` is the only figure of ``nfa_engine_eco`` that changed in
``runs/signoff.csv``.

Repeatable GDS
--------------

The final stage writes every GDS with its library and structure headers
dated 2000-01-01 00:00:00, so a rebuild of a layout gives the same bytes.
CI's clean clones of commits ``e3740c7`` and ``65f5d66`` and the working
build, whose base inputs are those of both commits, built the base's
hand-off folders of both levels three times, and their ``SHA256SUMS`` files
are equal line for line: GDS, LEF, Liberty, netlist, SPEF and SDCs. The base's
GDS files now have these sums:

.. code-block:: text

   1058ade5d62e17d19668fc1bc18f527c938b6f8982818065e4e247778e740647  nfa_slice.gds
   01539feff685e860a399e4eeaf9268cb5eb94de8641c9339bd2e3abfed6b6b1a  nfa_engine.gds

The derivative's sign-off
-------------------------

The layouts are recorded in ``p1024-slice.rst`` and ``p1024-top.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``signoff run signoff/nfa_slice_p1024.toml --record``, commit ``e3740c7``
     - SIGNOFF PASS, 28 checks passed
     - setup +23.2 ps at SS, hold +0.5 ps (worst corner, TT), IR 0.80%,
       power 74.0 mW, coverage 100% of lines and branches, mutants 27 of 30
       and 17 of 20
   * - ``signoff run signoff/nfa_engine_p1024.toml --record``, commit ``d26d28e``
     - SIGNOFF PASS, 29 checks passed
     - setup +32.4 ps at SS, hold +2.7 ps (worst corner, FF), IR 0.63%,
       power 324.3 mW, coverage 99.8% of lines and 99.6% of branches,
       mutants 26 of 30 and 17 of 20
   * - own checks of the slice, ``make POSITIONS=1024 checks-nfa_slice``
     - every check passed
     - SLVT 6.2%, utilization 58.15%, idle power 1.18%
   * - own checks of the top, ``make POSITIONS=1024 checks-nfa_engine``, commit ``9b3d7de``
     - every check passed
     - SLVT 9.5%, channels 11.93 um, flat setup +5.6 ps, flat hold +2.9 ps,
       flat skew 94.9 ps, idle power 4.38%
   * - scan flush, four-state reset run and equivalence of both levels
     - passed
     - 36 chains at the top, both final netlists equivalent to the RTL

The first run of the top's configuration failed its port-buffer check on
eleven ``ahb_addr`` inputs whose buffers the placer's repair had taken out
(``p1024-top.rst``). The four-state reset run first failed on its own table
loading at this size, since it wrote reach words for seven groups, and now
reads ``PARAMS``.

The requirements' claims
------------------------

"At 1,024 positions the engine is a third smaller and runs at the same
rate." The figures below compare the derivative with the base from the same
kinds of runs: synthesis, the routed layouts' reports, and the project's
power checks at TT on the bench's workload and idle runs (standard cells
only, the four slices and the top's own cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1,792
     - Derivative, 1,024
     - Change
   * - engine die area
     - 360,523 um2 (655.830 x 549.720 um)
     - 217,507 um2 (408.510 x 532.440 um)
     - -39.7%
   * - standard cells at synthesis, engine
     - 267,033 (4 x 64,349 + 9,637)
     - 176,110 (4 x 41,632 + 9,582)
     - -34.0%
   * - standard cells placed and routed, engine
     - 330,159 (4 x 79,013 + 14,107)
     - 214,795 (4 x 50,358 + 13,363)
     - -34.9%
   * - SRAMs
     - 89
     - 53
     - -40.4%
   * - SRAM area
     - 132,995 um2
     - 76,975 um2
     - -42.1%
   * - power at TT, workload, SRAMs at the specification's figures
     - 535.8 mW
     - 324.3 mW
     - -39.5%
   * - standard-cell power at TT, workload
     - 150.1 mW
     - 87.6 mW
     - -41.6%
   * - standard-cell power at TT, idle
     - 4.78 mW
     - 3.84 mW
     - -19.6%
   * - ``bytes_per_cycle``
     - 2.000
     - 2.000
     -
   * - ``segment_cycles``
     - 526
     - 526
     -
   * - ``match_latency_cycles``
     - 19
     - 19
     -
   * - one slice's event burst
     - 112 events in 112 cycles
     - 64 events in 64 cycles
     -

The engine comes out 39.7% smaller in die area, more than a third. The
slices take 85% of the base's die, and each shrinks by 41% (45,090 against
76,550 um2), because a slice's SRAMs and standard cells scale with its
positions (12 SRAMs instead of 21, 41,632 cells instead of 64,349) while
only its configuration and lookup logic stay. The spine runs the width of
two slices and shortens with them, so the die shrinks by a little less than
the slices alone. The rate is the same: the derivative's
bench gives 2.0 bytes a cycle, 526 cycles for a new flow's segment, 19 cycles
of match latency and one event a cycle from one slice. Idle power falls less
than the workload's because the spine's clock tree and the root gates do
not shrink with the positions.

Not run
-------

The clean-checkout ``make signoff`` of the six configurations, with the
release bars, ran later and is recorded in ``release-1.1.rst``. Mutants and
coverage at 1,024 positions ran only through the slice's configuration.
