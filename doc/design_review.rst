Giewont-MTB Design Review
=========================

The plan was reviewed before design work by reviewers who had no part in it,
working from the requirements and the plan alone. Each finding below came with
a failing case, was checked against the plan and led to the fix shown. Cases
C1 to C4 were found on a second reading of the fixed plan. Cases C5 and C6
follow from the flop counts of the resized design, and C7 from the throughput
model. The test or run named in the last column covers the case. A row marked
open has no fix or no passing run yet.

Bench runs are selected by ``+test=NAME`` on ``tb/giewont_mtb_tb.sv``, with
their vectors from ``tests/gen_cases.py``. Model figures are the steady
cycles per permutation that ``python3 model/throughput.py`` prints for its
review cases, before and after the fix, against the specification's 740.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One tree at a time leaves the last batches of each level part empty. At
       a batch of 5,535 cycles a stream of 64-leaf trees then takes 18 batches
       for 127 permutations, 785 cycles each, and 128-leaf trees take 34
       batches for 255 (738, with 2 cycles to spare).
     - Serious
     - Several trees in flight, each batch filled from the oldest tree first,
       and an aligned block of rows for each tree
     - Model table in the specification. Runs workload, stream_128,
       stream_16, stream_4, stream_2 and stream_1 pass at 715, 695, 714,
       711, 725 and 692.
   * - R2
     - With several trees in flight, younger trees' digests wait in a
       one-batch collector until the older tree's root and status have left.
       The collector stays full, the next batch cannot unload, and the older
       root is never produced.
     - Serious
     - Digest rows are written to the digest SRAMs as soon as they are turned,
       and output beats are read back in packet order. A row is not
       overwritten before its parent has read it and it has been emitted.
     - Run traffic (``out_ready`` low across tree boundaries with several
       trees in flight, random rates on both streams), pass
   * - R3
     - With lanes reduced, every 256-bit value is a legal leaf, so a header
       cannot be told from data. After a bad header (k = 9) the leaves are
       decoded as headers, and one of them can load constants, so later roots
       are wrong with a clean status. A cut-short tree swallows the next
       header the same way.
     - Serious
     - A header is marked by ``in_data[255]``, which no canonical lane sets.
       An error discards beats up to the next header, and a header inside an
       open packet closes it with TRUNCATED.
     - Run errors (k = 9 with leaves, then constants and a tree, and a
       7-of-8 tree then a valid tree), pass
   * - R4
     - A loaded state sits in the MDS bank, whose only output is a circulant
       row, so a leaf enters the first round as M s instead of s and every
       digest is wrong.
     - Moderate
     - Pass mode in ``mds_row`` (row i = bank element i, constant 0) to inject
       the loaded state
     - Runs stream_1 and stream_2, bit-exact against the model, pass
   * - R5
     - ``rst_n`` falls during a transfer. The asynchronous assertion reaches
       synchronous-reset logic at an arbitrary phase while ``in_ready`` stays
       high to the next edge, so a beat completes at the edge where the ingest
       resets and is lost.
     - Moderate
     - ``reset_sync`` is two plain flops, so reset asserts and releases at an
       edge. ``in_ready`` and ``out_valid`` are gated by the synchronized
       reset of the logic behind them.
     - Runs reset_transfer (reset in each cycle of a transfer, with an access
       in the first cycle after release) and reset_random (minimum length from
       a random state), pass
   * - R6
     - After reset a tree arrives before any constant packet. Its leaves are
       buffered to wait for constants, the constant packet waits for the trees
       in flight, and nothing moves until the next reset.
     - Moderate
     - A tree header while the constants-valid flag is clear gets
       NO_CONSTANTS, and its beats are discarded
     - Run errors (a tree before any constants, then constants and a tree),
       pass
   * - R7
     - The tile was sized on unscanned cells. SDFHx1 is 0.073 um2 larger than
       DFFHQNx1, so about 2,700 flops put the placed tile at 55% against the
       specification's 52%, before the clock tree.
     - Serious
     - Utilization is taken on the placed, scan-swapped cells, taps included,
       and the tile outline is derived from that area
     - ``scripts/check_floorplan.tcl`` on the placed tile (``make
       check-floorplan``) gives 51.70%, 4,097.7 um2 of cells in a
       7,926.3 um2 core, pass
   * - R8
     - M6 is horizontal in the ASAP7 technology LEF, so stream wires cannot
       cross the north tile row on M6, and pins on M5 would sit over the
       tiles' own M5.
     - Moderate
     - Stream pins on M7, crossing the north row on M7. M6 carries horizontal
       runs in the spine.
     - The top's routing with the routed tile's abstract: global route without
       overflow (M7 at 2.5% usage), detailed route to no violation, and
       sign-off's routing check, pass
   * - C1
     - With row reuse, the root of a 4-leaf tree B is written over B's leaf
       digest 0 while an older tree A is still emitting, so B's root must wait
       for B's leaves to leave. Throughput falls to 1,442, and the
       design hangs if the collector holds the write.
     - Serious
     - Trees of up to 16 leaves own a row for every digest
     - Model, 700 with own rows. Run stream_4 passes bit-exact.
   * - C2
     - A constant packet cut short leaves a mix of old and new constants. If
       the constants-valid flag stayed set, later trees would be hashed with
       the mixed set and report OK.
     - Serious
     - The flag is cleared when the first constant of a packet is written and
       set after the 28th
     - Run errors (set B cut short after 10 beats while set A is valid, a tree
       that must get NO_CONSTANTS, then a full set B and a tree hashed with
       it), pass
   * - C3
     - One-leaf trees with eight job entries. An entry is held until its
       status beat has left, so a batch starts with the few trees admitted
       since the last one, and throughput falls to 1,371. That figure came
       from a model that started a part-full batch between two packets. With
       the scheduler's scan rule, which the model now follows, the batch
       waits while trees stream in, and eight entries give 694.
     - Serious
     - 16 job entries
     - Model, 692 with 16 entries. Run stream_1 passes bit-exact at 692.
   * - C4
     - Alternating 256-leaf and 4-leaf trees. The large tree holds every slot
       until its status beat has left, so each small tree waits and runs in
       nearly empty batches (749).
     - Serious
     - A tree of 32 or more leaves releases the slots of its block that are
       not multiples of 4 once its level 5 is complete and its level 4 has
       been emitted
     - Model, 717 with the release. Run mixed_256_4 passes at 716.
   * - C5
     - The top has 7,381 flops. In sixteen chains of at most 400 flops they
       do not fit, since the longest chain would need 462.
     - Serious
     - Twenty top chains. With the tiles' nine, the scan ports are 92 bits
       wide.
     - ``flow/scripts/scan_stitch.tcl`` stops on a chain over 400 flops.
       ``make check-scan`` on the routed netlists shifts all 92 chains (367
       to 393 flops), pass
   * - C6
     - At RF_DEPTH = 48 the tile has 3,530 flops, over the 3,200 that eight
       chains of 400 can hold.
     - Serious
     - Nine tile chains, the longest 393 flops
     - ``flow/scripts/scan_stitch.tcl`` in the placement run at 48 entries
       (nine chains of 392 or 393). ``scripts/check_floorplan.tcl`` traces
       and counts the chains, and ``make check-scan`` shifts them in the
       routed tile, pass
   * - C7
     - Alternating 128-leaf and one-leaf trees. Two 128-leaf blocks and a
       one-leaf block do not fit in the 32 row slots, so each new tree waits
       for a release and batches start less full. The model gives 735, 5
       cycles inside the limit and the least margin of any stream.
     - Moderate
     - None, since the RTL keeps the figure within the limit
     - Run mixed_128_1 (1, 128 and 1 leaves) passes at 735, the model's
       figure for the same trees. Two periods of the mix, run once outside
       the bench, read 736.

Logic that no input reaches
---------------------------

The tile's mutants run leaves five survivors that no sequence at the tile's
ports can expose. Each was traced through the RTL, and a probe bound into all
eight tiles over the eleven bench runs saw none of the conditions they need.
The logic stays, since the register file is built as full ports over every
entry, but these cells serve no function at the current micro-op schedule.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Why no input reaches it
   * - Port C read mux terms for entries outside 16 to 31
       (``tile_regfile.sv`` lines 69 and 70)
     - The sequencer reads port C only at ``ELEMENTS + gather_element``,
       the accumulators.
   * - Port A read mux output for entries 0 to 15
     - Port A reads a base entry only in ``OP_SQUARE_BASE``, exactly
       ROW_LATENCY after the row that writes it, so the write-port bypass
       always supplies the value.
   * - Write port W0 hits on entries 0 to 15 (lines 48 and 49)
     - The multiplier writes only entries 16 to 47. These are also the only
       lines of the tile that coverage does not reach.
   * - The all-ones carry term of the final adder (``const_add.sv`` line 35)
     - It changes the sum only for a sum of 0x7ffffff7 with a carry of
       0x7fffffff. A Yosys ``sat`` query over three cycles of ``mds_row``
       with every input and start value free found no such pair.
   * - ``staged_valid`` held high in ``mul_reduce``
     - The repeated write puts back the value the entry already holds.
       After a reset it writes a stale product into an entry from 16 up,
       which every batch writes before it reads, and from the all-ones start
       that sign-off uses its destination is entry 63, which does not exist.

The reviewers also recomputed and found sound the multiply count (5,376 slots,
and 45 and 39-multiply chains from d = 0x66666665), the MDS row bound, the
register-file ports and entries, the floorplan algebra and the 2:1 outline, the
SRAM sizes, the scan chain counts, the broadcast hop lengths, the stream port
budgets and the IR split.

The model rows were run with ``python3 model/throughput.py``. The bench was run
on the RTL at RF_DEPTH = 48 with ``signoff run signoff/giewont_mtb.toml --only
lock,design,bench``, and all twelve runs passed (errors, reset_transfer,
reset_random, stream_1, stream_2, stream_4, traffic, stream_16, stream_128,
mixed_256_4, mixed_128_1 and workload). R7, R8, C5 and C6 rest on the first
build of both levels to GDS (``runs/tile_route.rst``, ``runs/top_route.rst``).
