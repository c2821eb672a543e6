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
