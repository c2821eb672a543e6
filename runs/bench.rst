Bench runs
==========

``bench-1`` ran the twelve runs of the testbench on the first complete RTL in
Verilator. Every run failed on one fault: the AHB-Lite slave ignored a
transfer whose address phase fell on the second rising edge of ``hclk`` after
``hresetn`` rose, which the specification says is taken. The ``ID`` read
there completed at once with 0x00000000. No event mismatch appeared in any
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ``bench-1``
   * - ``bytes_per_cycle``
     - at least 2.0
     - 1.965
   * - ``segment_cycles``
     - at most 540
     - 531
   * - ``match_latency_cycles``
     - at most 20
     - 20

The rate loses about nine cycles a segment, with one flow or several, so the
loss is not in the flow switch alone. The runs took 23 to 29 s together.

Two faults were behind ``bench-1``. The specification counted the slave's
release edge as the first that takes transfers, while a two-stage
synchronizer releases the slave at that edge, so the specification and the
bench were corrected to the next edge. The rate loss came from the slice's
hit slots: each hit held the pair two behind it for a cycle. In 14,931
cycles of the rate window the normalizer lacked a pair credit in 262, all of
them behind holds of slice 3, and the spine added no bubble.

``bench-2`` ran on commit 6426492 in ``make ci`` on a clean checkout. All
twelve runs pass at both levels (52 s of simulation with the build), and the
workload and flows runs now fail when the engine misses the stated rate,
latency or segment time. The random run loads random tables over every
position and scans random bytes over all 64 flows. It found that
``SEGMENTS`` counted a segment only when its last beat reached the buffer,
which read one segment low in 10 of 200 seeds; the count now follows the
port. The mutant check caught 24 of 30 mutants over all modules (26 needed)
and 14 of 20 in control logic (14 needed), against 20 and 14 before the
bench was strengthened.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ``bench-1``
     - ``bench-2``
   * - ``bytes_per_cycle``
     - at least 2.0
     - 1.965
     - 2.000
   * - ``segment_cycles``
     - at most 540
     - 531
     - 526
   * - ``match_latency_cycles``
     - at most 20
     - 20
     - 19

``bench-3`` is the bench of commit ``ec9f098``. The streams, flows and random
runs gained a hit-slot step, flows held across switches, and start, class
and accept probes, and the streams run now checks one event a cycle while
two or more slices owe events (63 events in 63 cycles). The twelve runs take
40.4 s of wall time together (39.3 s before), and the three figures are
unchanged. The mutant check caught 26 of 30 over all modules and 19 of 20 in
control logic, and the slice's own draw 27 of 30, against 24, 15 and 24
with ``bench-2``. Each new check was seen to fail on the mutant that it
targets, and the rate check on an RTL copy whose merge unit skips the queue
only every other cycle ("63 events in 126 cycles"). Not checked: the rate of
one slice alone, which the interface does not state.

``bench-4`` ran on the RTL of commit ``1250a45``, which removes the flow
table's forward path and the context's wait of a save on the restore's low
half, and lets the merge unit pick its grant from ``arriving``, a registered
copy of each slice's ``event_next``. The rules behind these changes are
internal, and the sign-off command's design check refuses a bench that
names a signal inside ``dut``, as a trial showed:

.. code-block:: none

   fail bench/inside: 2 places where the bench reaches inside the design: tb/nfa_engine_tb.sv:268 dut.u_flow_table, ...

The rules were therefore added as immediate assertions in
``nfa_flow_table``, ``nfa_slice_context`` and ``nfa_merge``, and the bench
is unchanged. The reference run passed on the RTL with the assertions:

.. code-block:: none

   signoff run signoff/nfa_engine.toml --only design,bench,coverage -j 2 --out build/bench
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 199 s

The slice's design check (``signoff/nfa_slice.toml``) also passes, and
synthesis parses the three modules with their assertions. A comment above
the context's assertions was reworded after this run, and only the design
check was repeated on it.

Each assertion was then seen to fail on a copy of the RTL with one planted
fault. The bench was built in Verilator with the sign-off command's options
from the file lists of ``design.json``, with the faulty file in place of its
original and a latch model of the clock-gate cell, and run with
``+test=workload``, ``+test=streams``, ``+test=flows`` and ``+test=random
+seed=1``. Every run of every fault stopped at the assertion. The first
line of each workload run:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Planted fault
     - Failure
   * - ``nfa_flow_table``: ``wanted <= request`` (a consume no longer
       clears ``wanted``)
     - ``[6174000] %Error: nfa_flow_table.sv:108: Assertion failed in
       nfa_engine_tb.dut.u_flow_table: flow table: write-back of flow 60
       pending while flow 61 is wanted``
   * - ``nfa_slice_context``: ``if (update_switch | start)`` in the save
       step (every fetch start also starts a save)
     - ``[6003000] %Error: nfa_slice_context.sv:167: Assertion failed in
       nfa_engine_tb.dut.u_slice0.u_context: slice context: save of flow 0
       while the restore of flow 60 reads its low half``
   * - ``nfa_slice_context``: ``RESTORE_READY`` steps to ``RESTORE_EMPTY``
       (the restore register empties one cycle after it becomes ready)
     - ``[6006000] %Error: nfa_slice_context.sv:170: Assertion failed in
       nfa_engine_tb.dut.u_slice0.u_context: slice context: flow switch
       from flow 0 with the restore register empty``
   * - ``nfa_slice_hits``: ``event_next`` taken from a second register
       after ``drain_next``
     - ``[6010000] %Error: nfa_merge.sv:143: Assertion failed in
       nfa_engine_tb.dut.u_merge: merge: arriving 0000 differs from
       event_valid 0100``

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the assertions
     - ``bench-4``
   * - lines covered
     - 1,205 of 1,206
     - 1,208 of 1,209
   * - branches covered
     - 541 of 542
     - 544 of 545
   * - run time of the twelve runs
     - 39.2 s
     - 34.4 s

The three bench figures are unchanged (19 cycles, 526 cycles, 2.0 bytes a
cycle), and the line left uncovered is still the ``default`` item of the
table address decode in ``nfa_core_regs``. The run times were taken with
other work on the machine. The mutant and gate-level checks were not run.
The netlists carry no assertions, so the rules are checked on the RTL only.
