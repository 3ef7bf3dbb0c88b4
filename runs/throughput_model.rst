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

Scan rule, launch and trim
--------------------------

The bench read 692 cycles per permutation on ``stream_1`` against the
model's 707, and 725 on ``stream_2`` against 714. A copy of the bench, kept
outside the repository, printed each batch launch of ``job_scheduler`` with
its node count, each ``batch_done`` and each status beat. The bench's windows
are counted right. On ``stream_1`` the window opens at the status beat of the
eighth tree, at cycle 5,951, and closes at the last tree's, at cycle 33,636.
That is five batches 5,537 cycles apart, 27,685 cycles for 40 trees.

The model's batches differed from the RTL's from the first batch on.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL batches
     - Model batches, before
   * - ``stream_1``
     - 8, 8, 8, 8, 8, 8
     - 1, 8, 8, 8, 8, 8, 7
   * - ``stream_2``
     - 8 eleven times, 6, 2
     - 2, 8 eleven times, 5, 1

The model started a part-full batch in the cycle between two back-to-back
one-leaf packets, when no tree is open. A two-leaf or four-leaf packet closed
before its last leaves were written, and the model started the batch with the
leaves it saw. The RTL starts a part-full batch only on a scan that began
after the last leaf write or packet close. In a stream of small trees every
scan is stale, so the batch waits until eight nodes are ready. The first
bursts then hold eight trees and four trees, and the windows and figures
follow. The model was wrong and the bench was right. The RTL matches the
specification's Scheduler section.

The same trace showed two more timings that the model lacked. The RTL
launches a batch two cycles after the last one's ``batch_done``, so full
batches start 5,537 cycles apart, not 5,535. The early release of a large
tree's rows comes from a sweep over the job entries, some cycles after the
batch that allows it. With the scan rule alone the model lost a batch on
``mixed_256_4`` (705 against the bench's 716). It freed the 256-leaf tree's
rows in the cycle its level-5 batch ended and took the last 4-leaf tree's
leaves into the level-6 batch. The RTL launched that batch at cycle 365,793
with four nodes, two cycles after ``batch_done``, and the 4-leaf tree opened
at 365,799.

The model now takes all three. A part-full batch starts no sooner than 21
cycles, one scan, after the last leaf write or tree close. The next batch
launches two cycles after a batch ends. A trim frees its rows 11 cycles after
its conditions are met, the mean wait of the sweep. Any trim delay from 3 to
18 cycles gives the same figures. On the eight throughput runs and on two
periods of the 128 and 1 mix, the model's batches now hold the same node
counts as the RTL's, batch for batch. The bench now fails a run whose figure
is more than 1% away from the model's, in place of 10%.

Figures are cycles per permutation, with the window's cycles in parentheses. The
bench's figures are those of the runs after the change. No RTL changed, and
the bench's windows on the seven older runs are the same cycle counts as
before.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Model, before
     - Model, after
   * - ``workload``
     - 715 (365,484)
     - 715 (365,324)
     - 715 (365,454)
   * - ``stream_128``
     - 695 (177,184)
     - 695 (177,120)
     - 695 (177,184)
   * - ``stream_16``
     - 714 (22,148)
     - 714 (22,140)
     - 714 (22,148)
   * - ``stream_4``
     - 711 (49,792)
     - 712 (49,807)
     - 712 (49,825)
   * - ``stream_2``
     - 725 (60,865)
     - 714 (66,420 for 93 permutations)
     - 725 (60,899)
   * - ``stream_1``
     - 692 (27,685)
     - 707 (33,222 for 47 permutations)
     - 692 (27,685)
   * - ``mixed_256_4``
     - 716 (371,021)
     - 716 (370,863)
     - 716 (370,991)
   * - ``mixed_128_1``
     - 735 (188,269)
     - 735 (188,192)
     - 735 (188,260)

Among the model's own streams, one-leaf trees go from 694 to 692, two-leaf
from 696 to 698, four-leaf from 699 to 700, eight-leaf from 683 to 691,
64-leaf from 697 to 698, and alternating 256-leaf and 4-leaf from 716 to 717.
The 128 and 1 alternation stays at 735. Among the review cases, one-leaf trees
with eight job entries fall from 1,371 to 694. That case's failing figure
came from the part-full batch between two packets.

Alternating 128-leaf and one-leaf trees on the bench
----------------------------------------------------

The bench run ``mixed_128_1`` sends a one-leaf tree, a 128-leaf tree and a
one-leaf tree. The first tree's batch opens the window, so the window holds
one period of the mix. The 128-leaf tree starts on idle tiles, takes 16 leaf
batches with the last one-leaf tree in the last of them, and drains alone to
its root, 34 batches in the window for 256 permutations. It reads 735 (188,269
cycles) against the model's 735 (188,260), 5 cycles inside the
specification's 740. It takes 173 us of simulation, as long as
``stream_128``.

In a longer stream each 128-leaf tree also waits for the one before it to
leave. A second 128-leaf tree doubles the run, so the bench leaves that wait
out. Two periods (128, 1, 128 and 1 leaves) were run once on the RTL in the
copy of the bench. They read 736 (188,300 cycles for 256 permutations)
against the model's 735 (188,270), 4 cycles inside the limit. The second
128-leaf tree's first batch launched 44 cycles after the first tree's root
batch ended.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/giewont_mtb.toml --only lock,design,bench``, before, at ``-j 2``
     - pass, eleven runs, figures 692 to 725, 96 s of runs on a loaded machine
   * - The same, after
     - pass, twelve runs, figures 692 to 735, 110 s of runs on a loaded machine
   * - The same with coverage and mutants added, after
     - pass, lines 99.7%, branches 99.4%, mutants 28 of 30 and 19 of 20
   * - ``signoff run signoff/hash_tile.toml --only lock,design,bench``, after
     - pass, eleven runs, figures 692 to 725, 90 s of runs
   * - ``python3 model/check_model.py`` and ``python3 model/throughput.py``, after
     - pass, every figure within 740
   * - The bench after the change on the earlier vectors of ``stream_1`` and ``stream_2``, whose index holds the earlier model's 707 and 714
     - both fail, 692 against 707 and 725 against 714
   * - The copy of the bench on the eight throughput runs and on two periods of the mix
     - batch node counts equal to the model's in every batch of every run

The quiet-machine times were not measured. Gate-level runs were not made,
since this record has no netlist. The tile's coverage and mutants were not
run again.
