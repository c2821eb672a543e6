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
