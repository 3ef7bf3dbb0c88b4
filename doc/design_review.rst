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
     - Runs reset_transfer (reset in each cycle of a transfer, with the first
       beat after each reset taken at edge 5 after the rise) and reset_random
       (minimum length from a random state), pass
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
       sign-off's routing check, pass. ``make check-top-floorplan`` on the
       fifth release run's routed top finds the stream pins on M7 and every
       signal wire on M1 to M7, pass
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
     - The top has 7,355 scanned flops. In sixteen chains of at most 400
       flops they do not fit, since the longest chain would need 460.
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

Mutant survivors
----------------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and a survivor is one that no bench run catches and no proof of the
command shows equivalent. The release run of ``make signoff`` left nine. Each
was traced to the one change that it makes. Where a sequence at the level's
ports shows the change, a bench run now catches it. Where none does, a proof in
``formal/`` shows it (``make formal``). The tile's mutants go
into ``u_tile_0`` of the top bench, and the tile also has a bench of its own
ports (``tb/hash_tile_ports_tb.sv``, runs ``registers`` and ``arithmetic``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Survivor
     - What it changes
     - Answer
   * - Tile 0 (all), ``tile_regfile.sv`` line 70
     - Bit 15 of entry 35 inverted in the port C read of bits 8 to 15. The
       sequencer reads port C only at the accumulators, entries 16 to 31.
     - Caught by ``registers``, which reads every entry on every port with a
       value and then its complement
   * - Tile 4 (all), ``const_add.sv`` line 35
     - Bit 3 of the row sum taken as 1 in the all-ones term of the final
       adder. The sum then changes only for a row sum of 0x7ffffff7 with a
       carry of 0x7fffffff, which a pass row gives from a bank element of
       p - 8 and the constant p. The top sends only reduced constants.
     - Caught by ``arithmetic``, which adds p as well. The final adder proof
       (``formal/final_add.sby``) also fails on it.
   * - Tile 8 (all), ``tile_regfile.sv`` line 70
     - The port C term of entry 38 lost in bits 0 to 7
     - Caught by ``registers``
   * - Tile 9 (all), ``tile_regfile.sv`` line 70
     - Bit 3 of the port A read of entries 0 to 14 held at 0. The sequencer
       reads a base entry on port A only through the bypass, in the cycle
       that its row writes it.
     - Caught by ``registers``
   * - Tile 94 (control), ``mul_reduce.sv`` line 100
     - ``staged_valid`` held high, so the last product is written again in
       every cycle. The top never writes one entry on both W0 and W1, so the
       repeated write puts back the value that the entry holds.
     - Caught by ``registers``, which writes the base entries on W0 and then
       on W1
   * - Top 13 (all), ``sram_256x128.sv`` line 16
     - The write enable of the leaf buffer's upper macro held high, so each
       leaf read also writes the held input row into the row that it reads.
       Only a second read of that row before it is written again would show
       it. The scheduler reads each leaf once, after the leaf is written.
     - Open. It has no proof, since one needs the scheduler's whole job
       table and tile assignment, and ``abc pdr`` on the top with one
       watched row did not finish within 45 minutes.
   * - Top 18 (all), ``job_scheduler.sv`` line 864
     - Entry 0 counted in the head view whenever it is valid. Entries are
       taken at the tail and freed at the head, so the head entry is valid
       whenever any entry is.
     - Equivalent, ``formal/head_view.sby``. It fails when the same term is
       held at 0, which hides the head when the head is entry 0.
   * - Top 98 (control), ``tile_regfile.sv`` line 38
     - The W0 term of the clock enable of entry 10 in ``u_tile_1`` held at 0.
       The sequencer's multiply destinations are accumulators and cubes, 16
       to 47, so W0 never writes a base entry at the top.
     - Equivalent, ``formal/base_write.sby``, over every input of the
       sequencer. It fails when the sequencer's accumulator offset loses bit
       4.
   * - Top 103 (control), ``job_scheduler.sv`` line 279
     - ``last_third`` takes the inverse of ``last_second``, so a scan reports
       done early and a part-full batch starts before the scan has counted
       the younger trees. Only the timing of the output shows it.
     - Caught by ``stream_1`` and ``stream_2``, whose figures the bench holds
       within 1% of the batch model since the model follows the scheduler's
       scan rule: with the mutant they read 723 and 738 cycles per
       permutation against 692 and 725.

The mutant survivors run (Mutant survivors, in the run records) ran
``signoff run`` with ``--only lock,design,bench,mutants`` at three jobs on
both levels with these benches, and with a twelfth top run (``batch_hold``)
that was later left out for ``mixed_128_1``. Counts are the mutants caught,
with those that the command proved equivalent or set aside in parentheses.
Survivor 103 was then caught by ``stream_1`` and ``stream_2`` as above, on
the mutated RTL, outside sign-off's draw.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Draw
     - Release run of ``make signoff``
     - Mutant survivors run
   * - Tile, all modules
     - 26 of 30 (1 equivalent)
     - 30 of 30 (1 equivalent)
   * - Tile, control
     - 19 of 20
     - 20 of 20
   * - Top, all modules
     - 28 of 30 (2 equivalent, 1 set aside)
     - 28 of 30 (2 equivalent, 1 set aside)
   * - Top, control
     - 18 of 20 (1 equivalent)
     - 19 of 20 (1 equivalent)

The survivors left in that run are top 13, top 18 and top 98. The proofs above
cover 18 and 98, which the command could not decide, so top 13 is the one
survivor that stays without an answer. The tile's own bench counts in the
mutants check but not at a release, where the draws are judged on the top
bench alone, and there the tile still catches 26 of 30 and 19 of 20.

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
