ECO round 1
===========

The first ECO round of each level ran on the routed base of the RTL of
commit ``df0a4f3`` with ``make LEVEL=nfa_engine eco``, which builds the slice's round
first and times the top's round on the slice's ECO views. Both rounds start
from the base's routed database and its final extraction, time the
revision's period of 666 ps, and end with fill, extraction, GDS and views in
``build/<level>_eco``. The base's databases and GDS are not touched.

Slice
-----

The slice failed at one event output (``event_position[0]``, -16.0 ps), a
flop, an inverter and the output buffer against the 430 ps that the spine
takes. Setup repair with a 10 ps margin sized 37 cells and added 2 buffers,
and hold repair found nothing to do::

  eco: before the round, setup -16.0 ps (TNS -16.0 ps, 1 endpoints) at SS, hold 5.7 ps at FF
  eco: after hold repair, setup 10.0 ps (TNS 0.0 ps, 0 endpoints) at SS, hold 5.7 ps at FF
  eco: touched added 2 resized 37 moved 0 removed 0
  eco: after the round, extracted, setup 9.0 ps (TNS 0.0 ps, 0 endpoints) at SS, hold 5.7 ps at FF

Top
---

On the rebuilt base of commit ``96bee08`` the top failed on 70 endpoints,
almost all inputs (``s_axis_tdata`` into the ingress slots, ``m_axis_tready``
into the output head), each behind hold buffers whose hold at FF had some
35 ps to spare. The round first takes out, one at a time, a hold buffer on a
failing path while the hold through it keeps the 5 ps margin and 30 ps for
the buffer. It took out 67, and setup repair then sized 86 cells::

  eco: before the round, setup -14.2 ps (TNS -253.9 ps, 70 endpoints) at SS, hold 9.9 ps at FF
  eco: took out 67 hold buffers
  eco: touched added 0 resized 86 moved 0 removed 67
  eco: after the round, extracted, setup 9.5 ps (TNS 0.0 ps, 0 endpoints) at SS, hold 9.9 ps at FF

With 20 ps kept for the buffer, the round took out 69 and the top's own
hold stayed at +9.9 ps, but flat hold from ``m_axis_tready`` to
``u_merge.head`` read -3.1 ps, because flat timing refers the port budgets
to a mean arrival that includes the slices' registers. At 30 ps it reads
+5.7 ps.

A first try on the earlier base left hold repair its default padding of
narrow ends, which added 257 buffers and resized 93 cells at the top (3.3%
in all) and 759 buffers in the slice. The rounds now give hold repair
``-hold_missed_only``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice base
     - Slice ECO
     - Top base
     - Top ECO
   * - setup at SS, 666 ps, flow's report
     - -16.0 ps
     - +9.0 ps
     - -14.2 ps
     - +9.5 ps
   * - hold at FF
     - +5.7 ps
     - +5.7 ps
     - +9.9 ps
     - +9.9 ps
   * - instances touched (``make checks-eco-touched-<level>``)
     -
     - 39 of 79,034 (0.05%)
     -
     - 153 of 14,130 (1.08%)
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - SLVT share (the project's check)
     - 9.1%
     - 9.1%
     - 15.5%
     - 15.8%
   * - core skew with the SRAMs at SS
     - 85.1 ps
     - 85.1 ps
     - 96.5 ps (flat)
     - 96.4 ps (flat)

Flat at 666 ps on both ECO netlists and extractions (the project's flat
check with ``CHECK_PERIOD_SDC=constraints/eco/period.sdc``), setup +3.6 ps
(``u_merge.head`` to ``m_axis_tdata[36]``) and hold +5.7 ps. The equivalence checker proved both ECO netlists equal to
the RTL (``make equiv-<level> EQUIV_NETLIST=build/<level>_eco/final.v``).

Sign-off runs
-------------

The sign-off command ran on both ECO configurations in the working
checkout, one run at a time, on the databases above (commits ``b3d1836`` to
``8f3bb82``, which change no input of the layouts).

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - What failed, and why
   * - ``signoff-slice-eco-1``
     - ``nfa_slice_eco``, whole, ``--record``
     - FAIL
     - power and IR: the workload ran the core clock at the base's 0.694 ns
       while the function mode signs off 0.666 ns. Both ECO configurations
       now name the workload with ``+period_ns=0.666`` (``4418dc5``).
   * - ``signoff-slice-eco-2``
     - ``nfa_slice_eco``, ``--only power,ir``
     - PARTIAL, both passed
     - 128.9 mW, IR 0.77%
   * - ``signoff-top-eco-1``
     - ``nfa_engine_eco``, whole, ``--record``
     - FAIL
     - levels only: the slice's ECO report still said FAIL from
       ``signoff-slice-eco-1``, so the top also read the slices' power as
       unknown (29.99 mW, IR 0.44%); every other check passed
   * - ``signoff-slice-eco-3``
     - ``nfa_slice_eco``, whole, ``--record``
     - SIGNOFF PASS
     - 29 passed
   * - ``signoff-top-eco-2``
     - ``nfa_engine_eco``, ``--only power,levels``, ``--record``
     - PARTIAL, both passed
     - 545.8 mW with the slices' power

Last lines of ``signoff-slice-eco-3``::

  SIGNOFF PASS nfa_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check of both runs found 0 changes to ports, logic, pins, pin
order, outline and clock tree. Its own count of the rounds: slice 2 cells
added, 37 resized, 2 moved (the resized cells that also moved); top 67
removed, 86 resized, 1 moved, 418 nets rerouted. The whole top run on the
slice's passing report is the release run of the clean checkout
(``runs/release-1.0.rst``).

Before and after
----------------

Setup is at SS and hold at FF from the sign-off command, but for the base
timed at 666 ps, whose setup, TNS and hold come from the round's own report
before it changed anything; TNS is from the rounds' reports, SLVT share, idle power and flat skew from the project's
checks (``make eco-checks``, with the activity at 0.666 ns in
``build/checks/activity_eco``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice base, 694 ps
     - Slice base at 666 ps
     - Slice ECO, 666 ps
     - Top base, 694 ps
     - Top base at 666 ps
     - Top ECO, 666 ps
   * - WNS
     - +22.4 ps
     - -16.0 ps
     - +13.8 ps
     - +17.6 ps
     - -14.2 ps
     - +10.5 ps
   * - TNS
     - 0
     - -16.0 ps
     - 0
     - 0
     - -253.9 ps
     - 0
   * - hold at FF
     - +5.9 ps
     - +5.7 ps
     - +5.9 ps
     - +8.7 ps
     - +9.9 ps
     - +8.7 ps
   * - SLVT share
     - 9.1%
     - 9.1%
     - 9.1%
     - 15.5%
     - 15.5%
     - 15.8%
   * - core skew, flat, SRAMs included, at SS
     -
     -
     -
     - 96.5 ps
     - 96.5 ps
     - 96.4 ps
   * - standard-cell idle power
     - 0.98%
     -
     - 0.98%
     - 3.18% (engine)
     -
     - 3.19% (engine)
   * - static IR drop, worst rail
     - 0.75%
     -
     - 0.77%
     - 0.54%
     -
     - 0.55% (release run)

The flat check at 666 ps gives setup +3.6 ps (``u_merge.head`` to
``m_axis_tdata[36]``) and hold +5.7 ps; the top's own worst setup is now
``s_axis_tuser[0]`` into the ingress slot, and the worst hold
``ahb_wdata[18]`` at the AHB-Lite slave.

Not judged here: the top's DRC reads a draw of 726 of 3,630 windows and the
slice's 160 of 800, as in the base; the SRAMs' timing and power rest on
their typical views.
