Giewont-MTB Design Review
=========================

The plan was reviewed before design work by reviewers who had no part in it,
working from the requirements and the plan alone. Each finding below came with
a failing case, was checked against the plan and led to the fix shown. Cases
C1 to C4 were found on a second reading of the fixed plan. The test or run
named in the last column covers the case. A row marked open has a run that
does not pass yet, and a row marked not yet run has no result.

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
       stream_16, stream_4, stream_2 and stream_1 (FIGURE lines), open.
   * - R2
     - With several trees in flight, younger trees' digests wait in a
       one-batch collector until the older tree's root and status have left.
       The collector stays full, the next batch cannot unload, and the older
       root is never produced.
     - Serious
     - Digest rows are written to the digest SRAMs as soon as they are turned,
       and output beats are read back in packet order. A row is not
       overwritten before its parent has read it and it has been emitted.
     - Runs stall (``out_ready`` low across tree boundaries with several trees
       in flight) and random, open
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
       7-of-8 tree then a valid tree), open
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
       a random state), open
   * - R6
     - After reset a tree arrives before any constant packet. Its leaves are
       buffered to wait for constants, the constant packet waits for the trees
       in flight, and nothing moves until the next reset.
     - Moderate
     - A tree header while the constants-valid flag is clear gets
       NO_CONSTANTS, and its beats are discarded
     - Run errors (a tree before any constants, then constants and a tree),
       open
   * - R7
     - The tile was sized on unscanned cells. SDFHx1 is 0.073 um2 larger than
       DFFHQNx1, so about 2,700 flops put the placed tile at 55% against the
       specification's 52%, before the clock tree.
     - Serious
     - Utilization is taken on the placed, scan-swapped cells, taps included,
       and the tile outline is derived from that area
     - Floorplan check in CI on the placed tile, not yet run
   * - R8
     - M6 is horizontal in the ASAP7 technology LEF, so stream wires cannot
       cross the north tile row on M6, and pins on M5 would sit over the
       tiles' own M5.
     - Moderate
     - Stream pins on M7, crossing the north row on M7. M6 carries horizontal
       runs in the spine.
     - Floorplan check (pin layers and sides) and the top's global route with
       the tile abstracts, not yet run
   * - C1
     - With row reuse, the root of a 4-leaf tree B is written over B's leaf
       digest 0 while an older tree A is still emitting, so B's root must wait
       for B's leaves to leave. Throughput falls to 1,441, and the
       design hangs if the collector holds the write.
     - Serious
     - Trees of up to 16 leaves own a row for every digest
     - Model, 691 with own rows. Run stream_4 passes bit-exact.
   * - C2
     - A constant packet cut short leaves a mix of old and new constants. If
       the constants-valid flag stayed set, later trees would be hashed with
       the mixed set and report OK.
     - Serious
     - The flag is cleared when the first constant of a packet is written and
       set after the 28th
     - Run errors (set B cut short after 10 beats while set A is valid, a tree
       that must get NO_CONSTANTS, then a full set B and a tree hashed with
       it), open
   * - C3
     - One-leaf trees with eight job entries. An entry is held until its
       status beat has left, so a batch starts with the few trees admitted
       since the last one, and throughput falls to 1,371.
     - Serious
     - 16 job entries
     - Model, 694 with 16 entries. Run stream_1 passes bit-exact.
   * - C4
     - Alternating 256-leaf and 4-leaf trees. The large tree holds every slot
       until its status beat has left, so each small tree waits and runs in
       nearly empty batches (764).
     - Serious
     - A tree of 32 or more leaves releases the slots of its block that are
       not multiples of 4 once its level 5 is complete and its level 4 has
       been emitted
     - Model, 716 with the release. Run mixed_256_4, open.

The reviewers also recomputed and found sound the multiply count (5,376 slots,
and 45 and 39-multiply chains from d = 0x66666665), the MDS row bound, the
register-file ports and entries, the floorplan algebra and the 2:1 outline, the
SRAM sizes, the scan chain counts, the broadcast hop lengths, the stream port
budgets and the IR split.

The model rows were run with ``python3 model/throughput.py``. The bench was run
on the RTL with ``signoff run signoff/giewont_mtb.toml --only design,bench``.
Runs stream_1, stream_2 and stream_4 pass bit-exact and print 736, 847 and 743
cycles per permutation, so the two short streams of small trees are over the
specification's 740 although the model's longer streams are not. The nine
other runs stop with no transfer for 40,000 cycles, and the rows marked open
rest on them. The floorplan check and the top's global route (R7, R8) have not
been run.
