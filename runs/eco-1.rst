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

Not run yet: the sign-off command on ``signoff/nfa_slice_eco.toml`` and
``signoff/nfa_engine_eco.toml``, the idle power, IR drop and flat skew of
the ECO revision, and the hand-off views of the revision.
