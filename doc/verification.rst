Verification plan
=================

The engine is verified at its ports by one self-checking testbench,
``nfa_engine_tb``. It drives the two streams and the AHB-Lite slave, and it
compares everything that the engine returns with a reference model written
from the Engine interface document. The bench never looks inside the design,
so it runs unchanged on the RTL and on every netlist. A few rules that the
ports cannot show are asserted in the RTL instead, and every bench run on
the RTL checks them.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/nfa_model.sv``
     - Reference model (package ``nfa_model``): the decoder of every flow with
       its offset and partial escape, the tables and vectors of each slice
       with the vector equation, the event order, and the register and table
       map with every access outcome.
   * - ``tb/nfa_scoreboard.sv``
     - Scoreboard (package ``nfa_scoreboard``): one expected-event queue per
       slice, the reset history as the fabric side sees it, the access
       judgement and the figures.
   * - ``tb/nfa_stimulus.sv``
     - Random numbers, segments, a pattern compiler that turns pattern text
       into class maps, bits and reach words, and a traffic generator that
       keeps one text stream per flow and cuts it into segments.
   * - ``tb/nfa_ahb_master.sv``
     - AHB-Lite master with pipelined transfers, bursts, IDLE and BUSY
       transfers, an unselected slave and a held ``ahb_ready``. It also
       checks every response the slave gives.
   * - ``tb/nfa_stream_source.sv``
     - Ingress source. It holds a beat until it is taken, inserts gaps, and
       fills ``tuser`` after the first beat and unkept bytes with random
       values. It also drives ``tkeep`` values that the specification does
       not support, random before the last beat and any pattern of the
       right count on it, which the engine decodes as the supported ones.
   * - ``tb/nfa_stream_sink.sv``
     - ``m_axis_tready`` patterns: always high, random, low, toggling and
       periodic.
   * - ``tb/nfa_engine_tb.sv``
     - The top: clocks, resets, the engine, the monitors and the runs.

``clk`` runs at the period given by ``+period_ns`` (0.694 ns by default) and
``hclk`` at 1.25 ns, started 0.313 ns later, so the two clocks slide past
each other through every phase. ``rst_n`` rises and falls at any phase, and
``hresetn`` falls at any phase but rises 50 ps after a rising edge of
``hclk``, as AHB-Lite releases it. Reset edges are placed at least 4 ps away
from every clock edge. Each run starts with both resets asserted for 24
edges of each clock (16 in ``reset_minimum``), reads ``ID`` at the first
``hclk`` edge after ``hresetn`` rises, and reads ``PARAMS``. The model takes
``POSITIONS`` and the number of slices from ``PARAMS``, and every pattern
layout is derived from them.

A pattern set is loaded by the writes that bring the model's view of the
tables to the set. Because the core reset leaves the reach table as it was,
the first load commits a reach word for every group and every class that
the class map uses, class 0 included. The model marks any reach bit, stage
word or table word whose state a reset made uncertain, and it fails a run
that scans through such a bit. Every load touches all four slices, so that
the vector clear after a table write is the same whichever slice was
written.

What is checked
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Interface
     - Check
   * - ``m_axis``
     - Every event taken is compared with the head of its slice's queue:
       flow, slice, position and offset. An event found further down is
       reported as loss, any other as a mismatch. ``tvalid`` and ``tdata``
       hold until the event is taken. At the end every queue is empty.
   * - ``s_axis``
     - No beat is taken while ``rst_n`` is low or in the two ``clk`` edges
       after it rises, and no segment starts while ``CONTROL.ENABLE`` is 0.
       A begun segment must be taken to its end (watchdog).
   * - Resets
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low 5 ps after ``rst_n``
       falls and at every edge while it is low. ``ahb_readyout`` is high and
       ``ahb_resp`` low from the second ``hclk`` edge after ``hresetn`` falls.
   * - AHB-Lite
     - Each transfer has at least one wait state, ERROR takes exactly two
       cycles, and the bus reads OKAY with no wait state outside a data
       phase, after IDLE and BUSY transfers, for an unselected slave and while
       ``ahb_ready`` is held low by another slave. The master starts
       transfers from the first ``hclk`` edge after ``hresetn`` rises, and
       these are judged like any other.
   * - Access outcomes
     - Every transfer's response is predicted from the access table. Table
       writes are predicted as refused when ``ENABLE`` is 1, a segment is
       open or events are outstanding, and as accepted once ``STATUS.IDLE``
       has read 1 with no beat since. Refused writes must change nothing.
   * - Registers
     - ``ID``, ``PARAMS`` and ``CONTROL`` read as written, unlisted bits read
       0, ``STATUS.IDLE`` never reads 1 while a segment is open or an event is
       outstanding, and ``STATUS.ENABLE`` equals ``CONTROL.ENABLE`` with no
       segment open. ``SEGMENTS`` and ``EVENTS`` lie between the port counts
       at the address phase and at completion.
   * - Core reset on the bus
     - ``BRIDGE`` reads 0 from the fourth ``hclk`` edge after ``rst_n`` falls
       and 1 from the fourth after the core's reset ends. An access to a
       core-side address that is in progress when ``rst_n`` falls must end
       with ERROR if it completes five or more ``hclk`` edges after the fall.
       An access that starts while ``BRIDGE`` reads 0 must end with ERROR.
       A ``SEGMENTS`` or ``EVENTS`` read that ``rst_n`` meets and that ends
       with OKAY must return a count between the port counts at its address
       phase and at the fall.
   * - Rates and latency
     - The workload run fails when a latency probe takes more than 20 cycles,
       when the segment probe takes more than 540 cycles, or when the engine
       decodes other than two bytes a cycle while the buffer is full. The
       flows run checks the payload bytes taken against two a cycle for
       64-byte and 128-byte segments of 48 flows, which switch flows every
       32 or 64 cycles. It also fails when 10-byte segments on flows in turn
       take more than 5 cycles each (fewer than two bytes a cycle), before or
       after short segments with the start flag. The streams run fails when a
       burst of events leaves slower than one event a cycle with
       ``m_axis_tready`` high, and when the events of spaced pairs that hit
       every group of slice 0 fall behind two bytes a cycle.
   * - Watchdog
     - Every run fails if nothing moves (no beat, event or access) for 20 us,
       or when it passes its time limit, and every wait in a run has its own
       limit.

The margins of four and five edges are one edge wider than the three edges
that the Engine interface document gives for the synchronizer, because the
slave registers every output.

The flows run's rate check allows 16 bytes (two beats) against two bytes a
cycle over the whole window, because its window opens and closes on accepted
beats and counts their bytes. It also fails when the buffer stays full for
fewer than 400 cycles, so that it never passes on a window too short to
measure. The workload's rate check allows nothing, because its window counts
the bytes that the engine decoded (see Figures).

The 10-byte segments fill the 16-entry segment list, not the buffer, so the
flows run times them by segment rather than by byte. Each group of 400 is
timed from its 41st to its 360th segment, once from the first beats taken
and once from the events of the last bytes. The 40 segments left out at
each end hold the fill and drain of the segment list and the traffic on
either side. The run also fails when the engine has not yet held ingress
back by the 41st segment of the first group.

An event burst is timed from the cycle in which its first event is taken to
the cycle in which its last is taken, both counted. The burst of one slice
is timed over all of its events, 16 in each group (112 at 1,792 positions),
and its window must be exactly as many cycles long. The burst of four slices
is timed over the events taken while two or more slices owe events, at
least 48 events must be taken in that state, and its window may be 2 cycles
longer than the number of events in it, because the slices do not start and
finish owing events in the same cycle.

The spaced pairs are 12 hit pairs in one segment of a new flow, placed
2G + 3 pairs apart, where G is the number of groups (4 at 1,024 positions
and 7 at 1,792). The first byte of a hit pair hits one word and its second
byte another word in every group of slice 0, and all other bytes hit
nothing. Each hit pair gives a burst of 2G events. With ``m_axis_tready``
high, the events of a burst must leave in consecutive cycles, and each
burst must start exactly 2G + 3 cycles after the one before, because the
slice takes one pair a cycle. The spacing lets every group's queued words
leave before the next hit pair arrives, so the hit slots must take the
pairs behind a hit pair without a stall. The spacing is odd, and the hit
pairs therefore load the two slots of every group in turn.

The RTL relies on internal rules that the bench cannot reach, because the
sign-off command keeps the bench out of the design. They are written as
immediate assertions in the modules concerned. Those of the flow table, the
context and the merge unit are sampled at every rising edge of the module's
clock while its reset is low. The context's clock is the slice's register
clock, the gated copy of ``clk``, and a cycle in which that gate is closed
moves none of the registers involved. The core registers' assertion must
hold through a core reset, so it is sampled at every falling edge of
``clk`` from the first reset on, reset included, and compares the response
with its value before the last rising edge. A failed assertion stops the
run with ``Assertion failed`` and the instance, and the sign-off command
fails the run. The netlists carry no assertions, so these rules are checked
on the RTL only.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Module
     - Assertion
     - Planted fault that broke it
   * - ``nfa_flow_table``
     - ``pending`` and ``wanted`` are never high together. A write-back is
       pending only in the cycle after a consume, which clears ``wanted``,
       so the port needs no forward path from the pending write-back.
     - ``wanted`` no longer cleared by a consume
   * - ``nfa_slice_context``
     - ``save_state`` is never ``SAVE_WRITE`` while ``restore_state`` is
       ``RESTORE_LOW``, so a save needs no wait for the restore's low half.
     - every fetch start also starts a save
   * - ``nfa_slice_context``
     - ``update_switch`` is never high while ``restore_state`` is
       ``RESTORE_EMPTY``. This is the rule behind the one above, because a
       save writes in the cycle after its switch and a fetch starts only
       from ``RESTORE_EMPTY``.
     - the restore register empties one cycle after it becomes ready
   * - ``nfa_slice_context``
     - At every first commit the announcement queue holds an entry, and its
       head names the flow of the committing pair, so each segment takes
       its own announcement.
     - announcements captured eight cycles late (no entry), and the head
       register loaded by every push (wrong entry)
   * - ``nfa_slice_context``
     - No announcement arrives while the queue holds ``ANNOUNCE_DEPTH``
       entries.
     - a queue of four entries
   * - ``nfa_merge``
     - ``arriving``, the registered copy of every slice's ``event_next``,
       equals ``event_valid`` in every cycle, so the grant can be picked
       from it.
     - ``event_next`` delayed by one more register in ``nfa_slice_hits``
   * - ``nfa_core_regs``
     - ``response_ok`` and ``response_rdata`` never change at a ``clk`` edge
       at which ``acknowledge`` was high before it, because the slave may
       sample them behind its synchronizer until it sees the acknowledge
       fall.
     - the response loaded in every reset cycle, with ``response_ok``
       cleared by the reset

Each assertion was seen to fail on its planted fault and to pass on the RTL
(``bench-4`` in the Bench runs record, ``bench-6`` for the core registers
and ``bench-7`` for the announcement queue).

Runs
----

Each run is one plusargs entry of the bench and runs from the project root.
The references to findings are to the Design review document.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it covers
     - Answers
   * - ``+test=workload``
     - Tables of all four slices with patterns in every group, across group
       boundaries and at the last position. Four latency probes (one beat on
       a new flow into an idle engine), the 1,024-byte segment probe, about
       39 KB of unescaped traffic on 48 flows with the source never idle, a
       segment of 263 beats, and then 9 KB of mixed traffic with escapes,
       start flags, ingress gaps and a random ``m_axis_tready``. Prints the
       three figures and the activity window for power, and checks them
       against the Rates and latency section of the Engine interface
       document.
     - findings 5, 6 and 13
   * - ``+test=tables``
     - Every register, the unmapped addresses, every size and alignment,
       writes to read-only registers and reads of tables, IDLE, BUSY and
       unselected transfers, ``ahb_ready`` held low, bursts, a load of every
       word of slice 0 after a long idle time, writes refused while
       ``ENABLE`` is 1, while a segment is half received and while an event
       waits on ``m_axis``, accesses while the core is in reset, cleared
       tables and a kept reach table after ``rst_n``, and the staged word
       cleared by ``rst_n``.
     - finding 8 (table load at idle)
   * - ``+test=streams``
     - Dense hits in one slice (``aa``, ``q+``) under a toggling
       ``m_axis_tready``, in all four slices (``x``) under a random one,
       ``m_axis_tready`` low until ingress stops and then released, ingress
       gaps, and event bursts from four slices. Then, with
       ``m_axis_tready`` high, one byte that completes 16 patterns in each
       group of slice 0 and one that completes those and 16 more in each
       other slice are each sent twice into an idle engine, and each burst
       is checked for one event a cycle. The spaced pairs follow, whose
       bytes hit two words in every group of slice 0, and their bursts are
       timed against two bytes a cycle.
     - findings 1, 2 (stalls) and 13
   * - ``+test=decode``
     - ``%61b``, ``%4z``, ``%%41``, case folding, escapes split across
       segments with other flows between, a restart after ``100%`` and after
       ``%4`` (also by an empty start segment), a start segment ``%`` followed
       by ``62`` with and without another flow between, one-byte segments
       and single-byte escapes under stalls, ``?xab`` for the order within a
       pair, short A, B, A segments, empty segments, a 263-beat segment with
       a match and an escape at its split, and a full segment list. The run
       ends with a byte-lane sweep. Slice 0 sends an event for the low
       nibble of every decoded byte and slice 1 one for the high nibble, and
       eight segments send ``%``, the byte value and ``0`` for every value,
       each segment starting one lane later, so that every value passes every
       lane of a beat as a hex digit candidate.
     - findings 2, 3, 5 and 7, cases R3 and R4
   * - ``+test=flows``
     - All 64 flows hold part of a match while the others run, then random
       interleaving of all flows with short, long and escaped segments, and
       the scan rate with a flow switch every 64 or 128 bytes. After a core
       reset, slice 0 gets a class for every letter and a ``z`` pattern, and
       the run sends 400 segments of 10 random letters ending in ``z`` on
       flows 1 to 7 and 0 in turn, then five pairs of 2-byte segments on one
       flow with the start flag on the second, 100 2-byte segments with the
       start flag, and the 400 segments again. All of it goes back to back
       with ``m_axis_tready`` high. These last steps run alone with
       ``+test=prefetch``.
     - finding 5
   * - ``+test=reload``
     - Flow 3 ends in ``a``, ``dc`` is loaded, flow 3 goes on with ``c``, with
       and without flow 8 between. A vector saved before a reload, offsets
       and partial escapes carried over a reload, a refused write that keeps
       the vectors, and reloads between bursts of traffic.
     - finding 10, case R1
   * - ``+test=idle_events``
     - Events sent while ``m_axis_tready`` is low, the engine left alone
       until its slices idle, ``m_axis_tready`` raised later, three times,
       and traffic with many events afterwards.
     - finding 8 (events draining), case R2
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic with register reads running and a
       write in the first ``hclk`` cycle after the core's reset ends, three
       times. Tables, flow offsets, escapes and vectors cleared and the reach
       table kept. Reset after a long idle time, and reset while 300 or more
       events wait on ``m_axis``.
     - findings 8 (reset with gates closed) and 9
   * - ``+test=fabric_reset``
     - ``hresetn`` alone in mid-traffic with reads or writes running, an
       access at the first ``hclk`` edge after the release, a ``CONTROL``
       write cut by ``hresetn`` and read back, and both resets in mid-traffic
       with either released first. Then ``hresetn`` alone at the minimum
       length, each time followed by one transfer at the first or the second
       edge after the release: a ``CONTROL`` write of 1 and an ``ID`` read at
       each edge, and ``STATUS``, ``PARAMS`` and ``SEGMENTS`` reads at the
       second. With the core out of reset, each must end with OKAY after a
       wait state, the write must read back 1 and let a segment through, and
       ``ID`` must read 0x4E464131.
     - finding 9
   * - ``+test=reset_minimum``
     - Power-up with both resets at the minimum length, then ``rst_n`` alone,
       ``hresetn`` alone and both together at the minimum length in
       mid-traffic, each followed by an access in the first cycle.
     - finding 9
   * - ``+test=reset_sweep``
     - ``rst_n``, ``hresetn`` and both started in each ``hclk`` cycle (with a
       varying fraction) of a ``STATUS`` or ``SEGMENTS`` read, a ``CONTROL``
       write and a ``REACH_COMMIT`` write, at the minimum length, each
       followed by a check of ``CONTROL``. Then ``rst_n`` alone at the
       minimum length, falling in each ``clk`` cycle from the address phase
       to the end of the data phase of an ``EVENTS`` read, while every byte
       of a 96-byte segment sends an event, and of a ``CONTROL`` write of 1
       followed by a ``CONTROL`` read. A read-back that ends with OKAY after
       an OKAY write must return 1, and ``CONTROL`` must read 0 after the
       reset.
     - finding 9
   * - ``+test=random +seed=1``
     - Random tables over every position of every slice: five random classes
       a slice with a reach word for each class in every group, a random
       class map, random start and self words, one accept bit in half of the
       accept words, and every class map word. The writes of all four
       slices are shuffled, with about a quarter of the class words first
       written with other values.
       Then 4 KB of random bytes of every value, with escapes, in segments
       of 0 to 48 bytes on all 64 flows. After that, one round of random
       patterns over a small alphabet with ``%`` and digits, random traffic,
       ready patterns and gaps, ``ENABLE`` cleared in mid-segment, and a
       reload.
     - all of the above at random

Findings 4, 11 and 12 concern wiring, the outline and the clock tree, and no
bench run can show them.

Figures
-------

The workload run prints these lines, and the sign-off command judges them
against the engine's goals.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Line
     - Measurement
   * - ``FIGURE match_latency_cycles``
     - The largest number of ``clk`` cycles from the acceptance of a probe
       beat to the acceptance of its event, over four probes. Each probe is
       one 8-byte beat on a new flow whose last byte completes a pattern,
       sent when ``STATUS.IDLE`` has read 1 and 200 more cycles have passed.
   * - ``FIGURE segment_cycles``
     - Cycles from the acceptance of the first beat of a new flow's
       1,024-byte unescaped segment, sent into an idle engine, to the
       acceptance of the event for its last byte.
   * - ``FIGURE bytes_per_cycle``
     - Decoded bytes a cycle, printed with five decimals, over the cycles
       between the first beat taken after ``s_axis_tready`` has been low for
       two cycles with the source valid (the buffer is full) and the last
       beat of the unescaped traffic, with ``m_axis_tready`` high throughout.
       These segments are 576 to 1,500 bytes long and even, so the segment
       buffer, not the segment list, limits ingress. See below for the bytes
       that the window counts.

While the buffer is full, the engine holds 516 beats (the buffer's 512 and
two in each queue beside it) and takes a beat only when it has finished
one. Each beat taken after the window opens therefore counts the bytes of
the beat 516 places before it in the stream, and the window's cycles are
those in which the engine decoded exactly these bytes. Counting the taken
beats' own bytes instead would be off by the partial last beats that the
engine holds at either end. At every beat taken, the count must equal two
bytes for each cycle since the window opened, so the run fails at the
first beat after a lost cycle. A window that opens with fewer than 516
beats behind it fails too. In the window of about 14,700 cycles one lost
cycle reads 1.99986 (``bench-5`` in the Bench runs record).

The run also prints the average over the whole sustained run, fill and
drain included, and the times at which its traffic starts and ends, which
you can use as the window for power.

Building and running
--------------------

From the project root, build with the RTL, the memory models and a model of
the clock-gate cell (the sign-off command supplies the kit's own):

.. code-block:: none

   verilator --binary --timing -Wno-fatal --top-module nfa_engine_tb -Irtl \
       rtl/nfa_pkg.sv <other rtl/*.sv> rtl/models/*.sv <clock-gate model> \
       tb/*.sv
   obj_dir/Vnfa_engine_tb +test=workload +period_ns=0.694

The bench files include their packages by path from the project root, with
guards, so they build in any order. A run ends with ``BENCH PASS`` or with
``BENCH FAIL`` and the number of errors, and each error line gives the time,
the ``clk`` cycle, what was expected and what was seen. A run stops after 20
errors. The twelve runs take 41 to 50 s together on the RTL in the
sign-off runs of ``runs/prefetch.rst``, with other work on the machine.

The bench sizes itself from ``PARAMS``, so the same runs check every accepted
slice size. Add ``-DNFA_POSITIONS=1024`` (or 1,280 or 1,536) to the build to
run them on a smaller engine; the derivative's design configurations pass the
define to the sign-off command, and CI runs the bench at 1,024 and at 1,792
positions.
A run that fails on the current design is listed in ``signoff/pending`` with
its reason.

Mutants the ports cannot show
-----------------------------

The sign-off mutant check draws mutants from the RTL, and some of them change
only the clocking or an internal handshake that the ports never see. These
are answered here rather than by a test, because no legal stimulus can make
them visible.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why the ports cannot show it
   * - Tail counter of a slice's root clock gate never counts down
       (``nfa_slice_gate``, ``tail_count != 0`` stuck at 0)
     - The counter keeps the value that the reset loads, so the gate enable
       stays high after every reset and the slice clock runs in every
       cycle. The gate only saves power, so the slice behaves exactly as
       with the gate open, and only the power figure changes.
   * - Wake hold reload value 8 read as 12 (``nfa_broadcast``, bit 2 of
       ``wake_hold``)
     - The slices' wake stays high four cycles longer after each transfer.
       The wake opens clock gates and allows transfers, so a longer hold
       only keeps the slices clocked for longer. No transfer is allowed
       earlier or refused, and no port changes.
   * - Core register state machine leaves ``ARMING`` without waiting for
       the request to fall (``nfa_core_regs``, ``~request_seen`` stuck at 1)
     - The wait only matters for a request that is still high when the
       core's reset ends. The slave drops its request within three ``hclk``
       edges of seeing the core in reset (about 4 ns), and the core reset
       lasts at least 16 ``clk`` and 16 ``hclk`` edges (more than 11 ns), so
       the request is always low again before the core leaves reset. Only a
       core reset shorter than the Engine interface document allows would
       show the mutant.

Surviving mutants
-----------------

The sign-off runs recorded in ``runs/prefetch.rst`` drew the same mutants
for the base and the ECO revision, since they share the RTL. The engine's
draw caught 27 of the 30 mutants over all modules (26 are needed) and 19 of
the 20 in control logic (14 are needed), with one more proved equivalent,
and the slice's draw 26 of 30 and 15 of 20, with the slice tested where it
stands in the engine. The derivative's draws, made at 1,024 positions,
caught 26 of 30 and 18 of 20 in the engine, with one more proved
equivalent, and 26 of 30 and 16 of 20 in the slice. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Mutant
     - Status
   * - engine draw, ``nfa_slice_gate``: tail counter stuck
     - cannot be seen at the ports, see above
   * - engine draw, ``nfa_broadcast``: wake hold reload bit 2 inverted
     - cannot be seen at the ports, see above
   * - engine draw, ``nfa_sram_64x28``: the flow table's write enable high
       on every access
     - cannot be seen at the ports. A record is read only for a flow other
       than the current one, and that flow is always written back before its
       record is read again, so the stray write is always overwritten. This
       is reasoned from the RTL and seen in all runs and six more random
       seeds, not proved.
   * - engine draw, ``nfa_slice_config``: the self-bit write enable of
       group 6 of slice 1 stuck at 0 (control)
     - open, needs a read-back of every self bit, about 860 more table
       writes
   * - slice draws, ``nfa_slice_context``: ``wanted`` stuck at 0
     - cannot be seen at the ports. The announcement queue keeps each
       segment's entry until its first pair commits, so by the time a
       switching pair is read the restore register holds or is fetching its
       flow. Neither an abort nor a demand fetch then happens, and
       ``wanted`` feeds nothing else. Reasoned from the RTL, and the
       coverage check finds the demand fetch's branch never taken.
   * - slice draws, ``nfa_sram_64x256``: the write enable of group 0's
       context store high whenever the store is enabled
     - cannot be seen at the ports. The store is enabled for a save or a
       fetch, and a fetch then reads the old word before it writes the
       save register's contents over it. The flow so written is saved
       again when it is switched away, before the store can be read for it
       again. Reasoned from the RTL, not proved.
   * - slice draws, ``nfa_slice_context``: ``start`` stuck at 1 in the
       store's enable (control)
     - cannot be seen at the ports. The store then also reads in cycles
       without a fetch, at the address of the queue's head, which does not
       change while the restore register fills. Reasoned from the RTL, not
       proved.
   * - slice draws, ``nfa_slice_class``: bit 7 of class-map word 18 stuck
       at 0
     - cannot be seen at the ports. The word's bytes (0x48 to 0x4B) are
       upper case and are folded before the lookup.
   * - slice draws, ``nfa_slice_hits``: bit 38 of ring record 4 stuck at 0
     - cannot be seen at the ports. It holds bit 36 of an event offset, far
       beyond any offset that a run reaches.
   * - slice draws, ``nfa_slice_hits``: the slots' and heads' terms of the
       busy flag stuck at 0 (control)
     - open
   * - slice draw, ``nfa_slice_config``: the reset term of group 5's
       self-bit enable stuck at 0 (control)
     - open
   * - slice draw, ``nfa_slice_config``: the word match of group 5's
       self-bit enable stuck at 1 (control)
     - open, as for the self bits above
   * - slice draws, ``nfa_slice_gate``: the busy register inverted in the
       gate enable (control)
     - open
   * - derivative draws, ``nfa_slice_config``: the class-map region match
       stuck at 1 in the class enable (control)
     - open
   * - derivative engine draw, ``nfa_slice_config``: the accept region match
       stuck at 1 in group 0's accept enable of slice 1 (control)
     - open
   * - derivative engine draw, ``nfa_slice_vector``: bit 46 of the second
       step of group 3 in slice 3 stuck at 1
     - open

The flow table has no forward path. ``pending`` is high only in the cycle
after a write-back, and a write-back always comes with a consume, which clears
``wanted``, so a record is never read while a write-back waits. The flow
table asserts this rule (see What is checked).

Coverage
--------

The sign-off command's coverage check runs all twelve runs on the RTL. In
the engine's sign-off run of ``runs/prefetch.rst`` it gives 99.9% of lines
(1,219 of 1,220) and 99.4% of branches (539 of 542), against 90%, and in
the slice's 100% of lines and 99.5% of branches (199 of 200). The wait of a
save on the restore's low half, which no run reached, has been removed, and
the context asserts that a save never meets that half. The line not reached is the
``default`` item of the table address decode in ``nfa_core_regs``, which a
table access at offsets 0x500 to 0x7FF of a slice would reach and which the
tables run does not make. The ``else`` of ``ARMING`` in ``nfa_core_regs``
is taken only when the core leaves its reset with the request still high.
The slave drops its request within three ``hclk`` edges of seeing the core
in reset, and the core reset lasts at least 16 edges of each clock, so no
legal stimulus reaches it. The slice context's demand fetch (the
``read_flow`` branch of ``target_flow``) is taken only when the queue's head
does not name the flow of a switching pair in the read stage, and each
entry stays at the head until its segment's first pair commits, so no run
reaches it either.

Checks beyond the bench
-----------------------

These run under ``make signoff`` and each is shown to fail on a bad input
kept in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Target
     - What it checks
     - Bad input
   * - ``make four-state``
     - The engine RTL in four states from unknown registers. Both resets
       are held for their minimum length, then 500 idle cycles, an ``ID``
       read, a table load and five segments (one empty) with
       ``m_axis_tready`` dropped for 25 cycles. ``s_axis_tready``,
       ``m_axis_tvalid``, ``ahb_readyout``, ``ahb_resp`` and ``scan_out`` must
       be known at every edge of their clock after the resets, and the data
       outputs while they are valid (3,507 core and 1,944 fabric checks).
     - the merge unit's output head pointer (``head``) without its reset
       (``four-state-fails``)
   * - ``make LEVEL=<level> scan-flush``
     - Every chain of the level's final netlist, shifted from an unknown
       state with ``scan_en`` high and the kit's cell models, returns its
       random input delayed by its length and inverted at every stage. The
       chains are also traced in the netlist against the stitcher's order.
       At the top the slices' netlists are loaded, so all 36 chains run.
     - two scan inputs of chain 0 swapped (``scan-flush-fails``)
   * - ``make activity``
     - The idle run (``+test=idle``: the workload's tables loaded, the engine
       enabled, 20,000 cycles with no traffic and no access, failing on any
       beat or event) and the workload run, each written as SAIF over its
       steady window for the idle power check.
     - a SAIF file of the wrong length, scope and names
       (``activity-fails``)

``+test=idle`` is not among the sign-off command's runs, which are the
twelve above. The scan flush does not see the one clock gate in each slice
that clocks only SRAMs, and the eight reset synchronizer flops at the top,
which have an asynchronous reset and no scan twin, are on no chain. The
flush runs without delays, so it does not check hold on the scan hops.

Limits of the bench
-------------------

These are not checked.

* Offsets near 2\ :sup:`45` and counters near 2\ :sup:`32` are not reached.
* A repeated write has no visible effect, so the rule that no reset repeats
  an access is checked only for created and lost writes.
* The event rate is checked only in the bursts of the streams run, where
  ``m_axis_tready`` is held high so that the merge queue stays empty. The
  ports do not show when the queue holds events, so the rate of 0.5 events
  a cycle is not checked. In the burst of four slices, the events taken
  after only one slice still owes events are not timed.
* The single-cycle ``s_axis_tready`` drops for buffer bank conflicts are
  allowed anywhere.
* In the flows run the segment list, not the buffer, limits ingress, and the
  engine's content still grows during the rate window, so the window reads
  above two bytes a cycle (4,520 bytes in 2,245 cycles and 3,048 in 1,487
  at 1,792 positions, ``bench-5`` in the Bench runs record) and would not
  show a few lost cycles. Some of its flows also carry a partial escape from
  the earlier traffic into the window.
* ``STATUS.ENABLE`` is compared only with no segment open, and ``IDLE`` is
  only checked for reading 1 too early and for reaching 1 in time.
* Scan ports are held at 0 and ``scan_out`` is not read.
* The assertions in the RTL are not checked on the netlists.
* Whether a write to one slice's tables also clears the other slices'
  vectors is not distinguished, because every load writes to all four
  slices.
* A ``CONTROL`` write that ``rst_n`` meets shows its effect only through a
  read-back performed before the fall, because the reset clears
  ``CONTROL``. A write that ends with OKAY and whose read-back ends with
  ERROR is checked for its response alone.
