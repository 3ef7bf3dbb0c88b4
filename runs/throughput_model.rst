Throughput model: batch hold for streaming leaves
=================================================

The first run of ``model/throughput.py`` with the scheduler as first specified
(a batch starts as soon as one node is ready) gave 739 cycles per permutation
for streams of 256-leaf trees, one cycle inside the limit of 740. The batch
length was 5,633 cycles at the first latencies (MUL_LATENCY 8, ROW_LATENCY 6).

The cause was the first batch of every tree. The tiles are idle when a tree's
header arrives, so the first batch started with one leaf while the other seven
were still streaming in, and each 256-leaf tree took 67 batches in place of 66.

The fix holds a batch of fewer than eight nodes while a tree packet is still
open at the ingest, for at most 32 cycles, so that a slow source cannot hold
older trees back. The same run then gave:

.. list-table::
   :header-rows: 1

   * - stream
     - no hold
     - hold
   * - 256 leaves
     - 739
     - 728
   * - 256 and 4 alternating
     - 739
     - 729
   * - 128 and 1 alternating
     - 770
     - 747

The 128 and 1 alternation stayed over the limit at that batch length. Two
128-leaf blocks and a one-leaf block need 33 of the 32 slots, so every second
128-leaf tree waits for its predecessor to leave.

The tile's final latencies (MUL_LATENCY 4, ROW_LATENCY 3) shortened the batch
to 5,535 cycles. The same model then gives 715 for 256-leaf streams (the RTL
bench's workload run also gives 715) and 734 for the 128 and 1 alternation,
which is within the limit by 6 cycles. No bench run covers that mix, so it is
listed as a thin margin in the design review. With the window that opens
after the first burst of status beats (see Bench window and gate-level start)
the model gives 735 for that mix, 5 cycles inside the limit.
