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

Slice sizes
-----------

The build sets ``POSITIONS`` through the define ``NFA_POSITIONS`` (1,792
where unset), and the sign-off command passes the optional ``defines`` key of
the design configuration to the RTL and bench builds. To run the bench at
another size, you copy ``design.json`` with ``"defines":
["NFA_POSITIONS=1024"]``, copy ``signoff/nfa_engine.toml`` with a ``design``
line that names the copy, and run the copy with ``--only design,bench``.
These copies are not kept in the repository. The runs of this section name
them ``signoff/scratch_N.toml``.

At 1,024 positions on commit ``c09729a``, nine runs passed and three failed
while loading their first tables:

.. code-block:: none

   signoff run signoff/scratch_1024.toml --only design,bench -j 4 --out build/so_1024_before
   fail run/test=streams: BENCH FAIL 55.948 ns cycle 81: bench: pattern x at 1100 crosses the end of slice 2
   fail run/test=decode: BENCH FAIL 55.948 ns cycle 81: bench: pattern j at 1200 crosses the end of slice 1
   fail run/test=reload: BENCH FAIL 55.948 ns cycle 81: bench: pattern mn at 1500 crosses the end of slice 3

The bench reads ``POSITIONS`` from ``PARAMS`` and places most patterns from
it, but these three sets had positions chosen for 1,792. The event-rate step
of the streams run also expected 112 and 160 events, which are 16 a group in
seven groups. At 1,280 on ``c09729a`` the reload run failed in the same way,
and the streams run stopped on its watchdog in that step, waiting for events
that never came.

The three patterns are now placed by group from the size that ``PARAMS``
reports, with *g* groups a slice. Each formula gives the old position at
1,792, so every run at 1,792 loads the same tables as before and the
patterns keep their place counted from the slice end at every size.

.. list-table::
   :header-rows: 1

   * - Run
     - Pattern
     - Before
     - Now
     - At 1,024
   * - ``streams``
     - ``x`` in slice 2
     - 1,100
     - 256 (*g* - 3) + 76
     - 332
   * - ``decode``
     - ``j`` in slice 1
     - 1,200
     - 256 (*g* - 3) + 176
     - 432
   * - ``reload``
     - ``mn``, ``mc`` and ``mn`` in slice 3
     - 1,500
     - 256 (*g* - 1) - 36
     - 732

The event-rate step expects 16 *g* events from slice 0 alone and 16 *g* + 48
from all four slices. The bench takes sizes of 1,024 to 1,792 from
``PARAMS``, the range that the design accepts, because the placements need
at least four groups, and a pattern placed before position 0 now fails the
load. The model keeps vectors of 1,792 bits. At 1,792 each of the twelve
runs takes the same beats, bytes, events and cycles as on ``c09729a``, so no
case was moved.

The runs below were made on commit ``41dff25``, at 1,792 with the files as
committed:

.. code-block:: none

   signoff run signoff/scratch_1024.toml --only design,bench -j 4 --out build/so_1024
   signoff run signoff/scratch_1280.toml --only design,bench -j 4 --out build/so_1280
   signoff run signoff/scratch_1536.toml --only design,bench -j 4 --out build/so_1536
   signoff run signoff/nfa_engine.toml --only design,bench -j 4 --out build/so_1792

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,024 on ``c09729a``
     - 1,024
     - 1,280
     - 1,536
     - 1,792
   * - runs passed
     - 9 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - ``bytes_per_cycle``
     - 2.000
     - 2.000
     - 1.999
     - 1.999
     - 2.000
   * - ``segment_cycles``
     - 526
     - 526
     - 526
     - 526
     - 526
   * - ``match_latency_cycles``
     - 19
     - 19
     - 19
     - 19
     - 19
   * - run time of the twelve runs
     - 22.1 s
     - 22.2 s
     - 24.5 s
     - 29.8 s
     - 32.8 s

The rate at 1,280 and 1,536 reads 1.999, under the goal of 2.0, because the
window took 29,212 bytes in 14,610 cycles at 1,280 (29,368 in 14,686 at
1,792, which rounds to 2.000). The workload run uses none of the moved
patterns and gives the same 29,212 bytes in 14,610 cycles at 1,280 on
``c09729a``. The bench's own rate check passes, with its 16-byte allowance
for the window's ends.

The mutant checks of both configurations and the coverage check ran at
1,792 on ``41dff25``:

.. code-block:: none

   signoff run signoff/nfa_engine.toml --only mutants -j 4 --out build/mut_engine
   signoff run signoff/nfa_slice.toml --only mutants -j 4 --out build/mut_slice
   signoff run signoff/nfa_engine.toml --only lock,design,bench,coverage -j 4 --out build/cov

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.0
     - ``41dff25``
   * - engine, all modules
     - 27 of 30
     - 27 of 30
   * - engine, control logic
     - 19 of 20
     - 19 of 20
   * - slice, all modules
     - 27 of 30
     - 27 of 30
   * - slice, control logic
     - 16 of 20
     - 16 of 20

The engine's survivors are the slice gate's tail counter, the wake hold's
reload bit, the flow table's write enable and, in control logic, self word
48 of slice 1. The slice's survivors in its draw over all
modules are class word 18, bit 36 of an event offset and ``slot_one[0]``, as
listed in the Verification plan, section Surviving mutants. Coverage passes
with 1,216 of 1,217 lines and 544 of 545 branches, and the line left is the
``default`` item of the table address decode in ``nfa_core_regs``. The lock
check had no lock file to compare.

Not checked: the mutant, coverage and gate-level checks at 1,024, 1,280 and
1,536 positions, the goals check at any size, and the layout of any size but
1,792. The run times were taken with other work on the machine.

Rate window
-----------

The workload's ``bytes_per_cycle`` read 2.000 at 1,792 positions from
29,368 bytes in 14,686 cycles (1.99973), and 1.999 at 1,280 and 1,536
positions, against a goal of at least 2.0. To find the missing cycles, a
copy of the bench outside the repository printed every cycle of the window
from the ports, the window's state and the normalizer's pair outputs, and
ran in the simulator at all four sizes. The simulator gave the same bytes
and cycles as Verilator at 1,792 and 1,280. The opening and closing beats at
1,792 (valid, ready, kept bytes of a last beat, window full):

.. code-block:: none

   11224  tvalid 1  tready 0                window full
   11225  tvalid 1  tready 1                window full   opening beat
   ...
   25910  tvalid 1  tready 0  tlast 1  2 B  window full
   25911  tvalid 1  tready 1  tlast 1  2 B  window full   closing beat

No cycle is lost inside the window. The normalizer emits a pair of two
bytes in every cycle of every window, at every size, and ``s_axis_tready``
is low only between beats, one of which is taken about every four cycles.
The loss lies at the ends. After every beat taken in the window (3,684 of
3,684 at 1,792), the engine holds exactly the bytes of the last 516 beats,
which are the 512 of the buffer and two in each queue beside it. The cycles
between two beats taken are therefore spent on the beats 516 places
earlier, not on the beats taken, and the partial last beats among those
516 differ at the two ends:

.. list-table::
   :header-rows: 1

   * - Positions
     - Bytes short of 516 full beats, opening
     - Same, closing
     - Cycles missing
   * - 1,024
     - 10
     - 14
     - 2
   * - 1,280
     - 20
     - 28
     - 4
   * - 1,536
     - 20
     - 28
     - 4
   * - 1,792
     - 12
     - 16
     - 2

Moving the ends by a beat does not help. At 1,792, counting the cycles as
last minus first plus one gives 1.99959, and counting the opening beat
instead of the closing one (a partial beat of 2 bytes) gives 2.00041, more
than the engine can decode.

``bench-5`` is the bench of commit ``eee0df3``. Each beat taken in the
workload's window counts the bytes of the beat 516 places before it, and
the figure is printed with five decimals. At every beat the count must
equal two bytes for each cycle since the window opened, and the window must
open with 516 beats behind it. The workload's end check no longer allows 16
bytes. The flows run keeps its window and allowance.

.. code-block:: none

   signoff run signoff/nfa_engine.toml --only lock,design,bench -j 4 --out build/h26_base
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 67 s
   signoff run signoff/nfa_engine_p1024.toml --only lock,design,bench -j 4 --out build/h26_p1024
   PASS  bench        16 of 16 items passed, 64 s
   signoff run build/scratch/scratch_1280.toml --only design,bench -j 4 --out build/h26_1280
   PASS  bench        16 of 16 items passed, 70 s
   signoff run build/scratch/scratch_1536.toml --only design,bench -j 4 --out build/h26_1536
   PASS  bench        16 of 16 items passed, 72 s

.. list-table::
   :header-rows: 1

   * - Positions
     - Before
     - ``bench-5``
   * - 1,024
     - 29,426 bytes in 14,715 cycles, 2.000
     - 29,430 bytes in 14,715 cycles, 2.00000
   * - 1,280
     - 29,212 bytes in 14,610 cycles, 1.999
     - 29,220 bytes in 14,610 cycles, 2.00000
   * - 1,536
     - 29,076 bytes in 14,542 cycles, 1.999
     - 29,084 bytes in 14,542 cycles, 2.00000
   * - 1,792
     - 29,368 bytes in 14,686 cycles, 2.000
     - 29,372 bytes in 14,686 cycles, 2.00000

The figures before at 1,024 and 1,536 come from the simulator's runs of the
traced copy, the others from the runs in Slice sizes. The other two figures
are unchanged (526 and 19 cycles at every size).

Each new check was seen to fail on a copy outside the repository. With an
RTL copy whose normalizer skips its decision in one cycle (core cycle
18,000), the workload run in the simulator failed and printed the lost
cycle, while the previous bench passed it with 2.000 (29,368 bytes in
14,687 cycles):

.. code-block:: none

   BENCH FAIL 12528.435 ns cycle 18052: rate window: 13652 bytes decoded in the 6827 cycles since it opened, not two a cycle
   FIGURE bytes_per_cycle 1.99986
   BENCH FAIL 24535.948 ns cycle 35354: the engine decoded 29372 bytes in 14687 cycles with the buffer full, fewer than two a cycle

Bench copies with a lag of 515 and 517 beats failed at cycles 11,445 and
11,448, about 220 cycles after the opening, and one with 800 failed
at the opening ("rate window opened after only 772 beats, fewer than the
800 that the engine holds").

The flows run's windows, which count the beats taken, read 4,520 bytes in
2,245 cycles (2.013) and 3,048 bytes in 1,487 cycles (2.050) at 1,792 in
``bench-5``, and the simulator gave 2,231 cycles for the first. In these
windows the segment list limits ingress and the engine's content grows
(from 984 to 1,046 bytes in the simulator's trace of 64-byte segments).
In three cycles and two cycles of them the normalizer emitted a one-byte
pair or none, all in or after segments of flows 3 and 8, which the trace
shows holding a ``%`` and a ``%`` with a digit from the earlier traffic.
The flows check cannot show these cycles, and it was not changed.

Not checked: the mutant, coverage, gate-level and goals checks, and the
rate of the flows run with a window like the workload's. The lag of 516
beats holds while the buffer, not the segment list, limits ingress, as in
the workload run.

Resets at the bus
-----------------

``bench-6`` ran the bench of commit ``3556dfa`` on the RTL of commit
``733c69e`` and on two copies of the RTL in the build folder. Commit
``733c69e`` takes ``hresetn`` as the slave's synchronous reset, so that the
slave serves a transfer from the first ``hclk`` edge after the release, and
it loads the crossing's response only in an access's last cycle before the
acknowledge, with an assertion that the response stands still while the
acknowledge is high. On the RTL of commit ``36f7c58`` a transfer at the
first or second edge after the release ended with a zero-wait OKAY and did
nothing, and a core reset in the acknowledge phase cleared ``response_ok``
and reloaded ``response_rdata`` while the slave could still sample them.

The bench's master had held its first address phase until the third edge
after the release, to suit the old slave. The bench now releases
``hresetn`` 50 ps after a rising edge of ``hclk``, and the master starts at
once, so the ``ID`` read of every run and the reads after each release of
``hresetn`` alone fall on the first edge. The fabric_reset run gained seven
transfers at the first and second edge after a release, and the
reset_sweep run a fall of ``rst_n`` in each ``clk`` cycle of an ``EVENTS``
read (16 falls) and of a ``CONTROL`` write with its read-back (32 falls).
The twelve runs are the most that the sign-off command takes, so both tests
are steps of existing runs. The two copies were run through copies of
``design.json`` and ``signoff/nfa_engine.toml`` that name them:

.. code-block:: none

   signoff run signoff/nfa_engine.toml --only lock,design,bench -j 4 --out build/so_head
   signoff run signoff/nfa_engine.toml --only lock,design,bench,coverage -j 4 --out build/so_head_cov
   signoff run signoff/nfa_engine_p1024.toml --only lock,design,bench -j 4 --out build/so_p1024
   signoff run build/scratch/nfa_engine_old.toml --only lock,design,bench -j 4 --out build/so_old
   signoff run build/scratch/nfa_engine_planted.toml --only lock,design,bench -j 4 --out build/so_planted

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - RTL
     - Runs passed
     - Failures
   * - ``733c69e``
     - 12 of 12
     - none, and no assertion in any log
   * - ``733c69e``, derivative of 1,024 positions
     - 12 of 12
     - none
   * - ``36f7c58`` (every RTL file of that commit)
     - 0 of 12
     - every run at its first ``ID`` read, and fabric_reset, reset_minimum
       and reset_sweep at reads after a release of ``hresetn``
   * - ``733c69e`` with the response loaded in every reset cycle and
       ``response_ok`` cleared by the reset
     - 8 of 12
     - tables, core_reset, fabric_reset and reset_sweep stop at the
       assertion

On ``36f7c58`` every run failed at its first transfer:

.. code-block:: none

   BENCH FAIL 33.438 ns hclk edge 27: transfer completed without a wait state
   BENCH FAIL 33.448 ns cycle 48: ID read at hclk edge 1 after hresetn rose: OKAY after 0 wait states, 0x00000000

The fabric_reset run stopped after 20 errors at the fourth of the seven new
transfers. A scratch build of the same bench with that limit raised to
1,000 showed all seven failing alike, and both ``CONTROL`` writes reading
back 0:

.. code-block:: none

   BENCH FAIL 5643.448 ns cycle 8132: write 0x0008 at hclk edge 1 after hresetn rose: OKAY after 0 wait states, the core is up and the transfer must be performed
   BENCH FAIL 5653.448 ns cycle 8146: CONTROL read OKAY 0x00000000 after a write of 1 at hclk edge 1 after hresetn rose
   BENCH FAIL 5833.448 ns cycle 8406: read 0x0010 at hclk edge 2 after hresetn rose: OKAY after 0 wait states, the core is up and the transfer must be performed

On ``733c69e`` each of the seven ends with OKAY, the core-side transfers
after 6 wait states and ``ID`` after 1.

The ``clk`` sweep shows the response fault at the ports only as ERROR in
place of OKAY, which the interface allows. ``36f7c58`` has no assertion,
and in that scratch build the sweep's own step passed. The fault shows
through the assertion in the planted copy. Its reset_sweep run stopped at
874 ns in the older ``hclk`` sweep, and a rerun of the sign-off command's
build with ``+verilator+error+limit+100000`` gave 21 failures within the new
step: falls 7 to 13 of the ``EVENTS`` read, and falls 7 to 13 and 23 to 29
of the write and its read-back, each in an acknowledge phase. The first of
them:

.. code-block:: none

   [8043000] %Error: nfa_core_regs.sv:309: Assertion failed in nfa_engine_tb.dut.u_core_regs: core registers: response changed at an edge with the acknowledge high (ok 1 to 0, data 0x00000008 to 0x0000000a)

The counts for ``36f7c58`` come from the scratch build, and those of the
planted copy from the rerun.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Falls in the ``clk`` sweep
     - ``733c69e``
     - ``36f7c58``
     - planted copy
   * - ``EVENTS`` read ERROR
     - 8
     - 12
     - 12
   * - ``EVENTS`` read OKAY, reading 8
     - 8
     - 4
     - 4
   * - write ERROR, read-back ERROR
     - 8
     - 11
     - 11
   * - write OKAY, read-back ERROR
     - 17
     - 16
     - 16
   * - write OKAY, read-back OKAY reading 1
     - 7
     - 5
     - 5

The three bench figures are unchanged (19 cycles, 526 cycles, 2.000 bytes
a cycle) at both sizes. Coverage gives 1,218 of 1,219 lines and 539 of 541
branches, the same as the bench before these commits gives on ``733c69e``.
The branches left are the ``default`` item of the table address decode and
the ``else`` of ``ARMING`` in ``nfa_core_regs``, which no core reset of the
stated length reaches now that the core no longer sees the fabric reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of ``733c69e``
     - ``bench-6``
   * - run time of the twelve runs, bench check
     - 32.6 s
     - 37.5 s
   * - run time of the twelve runs, coverage check
     - 29.6 s
     - 31.4 s

The reset_sweep run took 1.4 to 1.6 s before and 1.9 to 2.5 s after, and
the rest of the spread came from other work on the machine. Not run: the
gate-level, mutant and goals checks, the ECO configuration, and the sizes
1,280 and 1,536. At that commit the Engine interface document, section Resets, still gave
the slave's release at the second ``hclk`` edge after ``hresetn`` rose.

Flow prefetch after short start segments
----------------------------------------

``bench-7`` ran the bench of commit ``4d90bcf``, whose flows run now ends
with the prefetch steps of the Verification plan, on the RTL of commit
``526db97`` and on the mended slice context of commit ``614d2db``. On the
old RTL each slice took the head off its announcement queue when a fetch of
the restore register started, and released the register at a first commit
only when it was not empty. After short segments with the start flag, a
first commit could fall in the cycle that the empty register started the
fetch for that very segment, and from then on every fetch named a segment
that had already begun. Commit ``614d2db`` takes each entry off at the
commit of its segment's first pair and releases the register at every first
commit.

.. list-table::
   :header-rows: 1

   * - 10-byte segments on flows in turn, segments 40 to 359 of 400
     - ``526db97``
     - ``614d2db``
   * - before the short segments, by first beats and by events
     - 5.00 cycles a segment
     - 5.00 cycles a segment
   * - after the short segments, by first beats and by events
     - 8.00 cycles a segment, 1.250 bytes a cycle
     - 5.00 cycles a segment, 2.000 bytes a cycle
   * - flows run
     - fails at the prefetch steps
     - passes

The other eleven runs passed on both. The three new assertions of the slice
context were seen to fail on planted copies of the mended RTL in the build
folder, each at the assertion it was planted for, in every run that failed:
announcements captured eight cycles late (every run, "commits with no
announcement queued"), a head register loaded by every push (ten runs,
"commits against the announcement of flow"), and a queue of four entries
(the decode, flows and random runs, "meets a full queue"). The old queue
order fails the first two in every run, since its head had always moved on
to the next segment by the commit.

A scratch run mode in the build folder, not committed, timed repeated
patterns of segments on the mended RTL with the buffer full, from the
acceptance of each segment's first beat, with no start flags. "Other" is a
segment on a new flow and "same" one on the flow before. Each pattern ran
200 times and was timed over periods 40 to 160, and the runs of one length
ran 600 times and show every interval once the segment list had filled.

.. list-table::
   :header-rows: 1

   * - Pattern, repeated
     - Cycles a period
   * - runs of one flow, 0 to 5 bytes
     - 3
   * - runs of one flow, 8 bytes, 10 bytes
     - 4, 5
   * - each segment on a new flow, 0 to 5, 8 and 10 bytes
     - 5
   * - 1 byte other, 1 byte same
     - 6
   * - 1 byte other, 1 byte same, 1 byte same
     - 9
   * - 2 bytes same, 1 byte other
     - 6
   * - 5 bytes same, 1 byte other
     - 6
   * - empty other, empty same
     - 6
   * - 8 bytes same, 1 byte other
     - 7
   * - 2,000 segments of 0 to 8 bytes, each on one of 8 flows at random
     - 4.59 a segment

The flows run took 5.3 to 6.5 s with the prefetch steps, against 3.2 s
before, and the twelve runs 49 to 50 s together in the bench check on a
loaded machine. Not run here: the coverage, mutant and gate-level checks,
which the sign-off runs of the Flow prefetch record give.

Spaced pairs in every group
---------------------------

``bench-8`` ran the bench of commit ``0ca64e9``, whose streams run now ends
with 12 pairs that hit two words in every group of slice 0, spaced so that
both hit slots of each group are used in turn, and times their events. The
derivative slice's mutant draw had kept ``first_single`` stuck at 0 in
``slot_two[0]`` of group 1, which refuses the pair behind such a hit pair
for one cycle. With that change planted in slice 0 by a copy of the RTL in
the build folder, the streams run failed at 1,024 positions:

.. code-block:: text

   spaced pairs: event 0 of hit pair 1 taken in cycle 25491, expected in
   25490, fewer than two bytes a cycle

.. list-table::
   :header-rows: 1

   * - Spaced pairs
     - Planted, 1,024
     - RTL, 1,024
     - RTL, 1,792
   * - events, cycles
     - 96 in 135
     - 96 in 129
     - 168 in 201
   * - bench
     - streams run fails
     - passes
     - passes

The step adds 241 cycles to the streams run at 1,792 positions. Its event
count guard was not seen to fail, and the sizes 1,280 and 1,536 were not
run.
