Mutant survivors
================

The release run of ``make signoff`` passed the mutants check at both levels
but left nine survivors, five in the tile and four in the top. Sign-off named
them as follows.

::

   survivor 0 (all): rtl/tile_regfile.sv:70: u_regfile.g_entry[35].value[15] inverted in 'values[e] & {ELEMENT_BITS{addr == RF_ADDR_BITS'(e)}}', in the logic of u_regfile.g_c_slice[1].value (Yosys's $and, pin A, bit 15 of 16)
   survivor 4 (all): rtl/const_add.sv:35: u_mds.result_sum[3] stuck at 1 in 'x & y', in the logic of u_add.sum (Yosys's $and, pin A, bit 3 of 31)
   survivor 8 (all): rtl/tile_regfile.sv:70: 'addr == RF_ADDR_BITS'(e)' stuck at 0, in the logic of u_regfile.g_c_slice[0].value
   survivor 9 (all): rtl/tile_regfile.sv:70: bit 3 of 'value |= values[e] & {ELEMENT_BITS{addr == RF_ADDR_BITS'(e)}}' stuck at 0 in 'value |= values[e] & {ELEMENT_BITS{addr == RF_ADDR_BITS'(e)}}', in the logic of u_regfile.g_ab_slice[0].a (Yosys's $or, pin A, bit 3 of 16)
   survivor 94 (control): rtl/mul_reduce.sv:100: u_mul.staged_valid stuck at 1
   survivor 13 (all): rtl/sram_256x128.sv:16: u_leaf_high.write stuck at 1 at pin we_in of u_leaf_high.u_macro
   survivor 18 (all): rtl/job_scheduler.sv:864: u_job_scheduler.head_select[0] stuck at 1 in 'entry_valid[e] & head_select[e]', in the logic of u_job_scheduler.view_valid
   survivor 98 (control): rtl/tile_regfile.sv:38: u_tile_1.u_regfile.g_entry[10].write0_hit stuck at 0 in 'write0_hit || write1_hit', in the logic of u_tile_1.u_regfile.g_entry[10].u_gate.enable
   survivor 103 (control): rtl/job_scheduler.sv:279: u_job_scheduler.last_second inverted in 'if (!rst_n) begin', in the logic of u_job_scheduler.last_third

The netlist of the draw gives the entries that the tile's lines leave out: 38
for survivor 8, and the terms of entries 0 to 14 for survivor 9. The
design review (Mutant survivors) gives what each mutant changes and why the
benches missed it.

Changes
-------

The five tile survivors all need micro-ops that the sequencer never sends, so
no run of the top bench can reach them. A bench of the tile's own ports
(``tb/hash_tile_ports_tb.sv``) drives micro-ops directly, keeps its own model
of the register file and the bank, and checks every digest element and its
latency. Its ``registers`` run writes every entry with a value and then its
complement, writes the base entries on W0 and then on W1, and reads every
entry on ports A, B and C. Its ``arithmetic`` run adds constants up to p
itself to pass rows and checks whole circulant row sets. The runs take 4,787
and 677 cycles. The bench is an ``[[extra_bench]]`` of the tile's sign-off
configuration.

Survivor 103 changes only when a batch starts. Since the throughput model
follows the scheduler's scan rule (``runs/throughput_model.rst``), the bench
holds each throughput run within 1% of the model, and that catches it. Built
on the mutated RTL, ``stream_1`` read 723 cycles per permutation against the
model's 692 and ``stream_2`` 738 against 725, and both failed. A twelfth top
run for it, ``batch_hold`` (eight one-leaf trees sent back to back to an idle
scheduler, whose status beats had to leave within 2,048 cycles), was written
first and then left out, because the bench holds at most twelve runs and the
twelfth is ``mixed_128_1``.

Survivors 18 and 98 change nothing at the top's ports. ``formal/head_view.sby``
and ``formal/base_write.sby`` (``make formal``) show this by k-induction on smtbmc with z3,
starting from all flops at 0 as sign-off's own proof does. Clock gates are
modelled as a latch and a gate and turned into clock enables by
``formalff -declockgate``, so gated flops keep their enables.

Checks on bad inputs
--------------------

Each mutant was made by hand in a copy of the RTL and run through the new
bench or proof. The tile bench was also built on sign-off's mutated netlist
of the release draw with each mutant selected, with the same results.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Mutant
     - Result
   * - Tile 0
     - ``registers``: ``BENCH FAIL registers: pass 0, entry 35 on port C gave 1db75043, expected 1db7d043``
   * - Tile 4
     - ``arithmetic``: ``BENCH FAIL arithmetic: pass row 7ffffff7 plus 7fffffff gave 00000000, expected 7ffffff7``.
       ``formal/final_add.sby`` fails on the same copy.
   * - Tile 8
     - ``registers``: ``BENCH FAIL registers: pass 0, entry 38 on port C gave 09dd8a00, expected 09dd8a25``
   * - Tile 9
     - ``registers``: ``BENCH FAIL registers: pass 0, entry 0 after W0 gave 2a2a12be, expected 6c860c2b``
   * - Tile 94
     - ``registers``: ``BENCH FAIL registers: pass 0, entry 0 after W0 gave 00000000, expected 6c860c2b``
   * - Top 103
     - ``stream_1``: ``BENCH FAIL stream_1: 723 cycles per permutation against 692 in the batch-level model``,
       and ``stream_2``: ``738 ... against 725``.
   * - Sequencer accumulator offset with bit 4 lost
     - ``formal/base_write.sby`` fails in the base case at step 33, where a multiply writes a base entry.
       It passes on the RTL in 6 s.
   * - Head view with entry 0's term held at 0
     - ``formal/head_view.sby`` fails in the base case at step 9 on the head view's assertion. It passes on
       the RTL in 18 s.

On sign-off's mutated netlist of the tile, the tile bench alone catches 50 of
the 51 mutants of both draws. The other is mutant 23, which sign-off proves
equivalent.

Results
-------

Both levels were run with ``signoff run CONFIG --only
lock,design,bench,mutants -j 3``, since the mutants check needs the design
and a passing bench.

::

   PASS  mutants      2 of 2 items passed, 1052 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Draw
     - Release run
     - This run
   * - Tile, all modules
     - 26 of 30 (1 equivalent), survivors 0, 4, 8, 9
     - 30 of 30 (1 equivalent)
   * - Tile, control
     - 19 of 20, survivor 94
     - 20 of 20
   * - Top, all modules
     - 28 of 30 (2 equivalent, 1 set aside), survivors 13, 18
     - 28 of 30 (2 equivalent, 1 set aside), survivors 13, 18
   * - Top, control
     - 18 of 20 (1 equivalent), survivors 98, 103
     - 19 of 20 (1 equivalent), survivor 98
   * - Mutants check time, tile and top
     - 4,745 s and 2,166 s
     - 1,052 s and 1,447 s at three jobs

The tile's bench runs took 106 s and the top's twelve runs 98 s, on a loaded
machine. The seven throughput figures are those of the release run.

The tile's coverage was run as well (``--only lock,design,bench,coverage -j
2``). With its own bench the tile reaches 193 of 193 lines and 24 of 24
branches, where the release run missed W0's write of a base entry
(``tile_regfile.sv`` lines 48 and 49). On the top bench alone the figures stay
at 99.0% and 95.8%, which is what binds at a release.

What was not run
----------------

The top's coverage, gate-level simulation and the release bars were not run. The tile's
own bench does not count at a release, so there the tile's draws stay at 26 of
30 and 19 of 20. Survivor 13 has no proof. ``abc pdr`` on the top with one
watched row of the leaf buffer did not finish within 45 minutes, and a
k-induction proof would need invariants over the whole job table and the tile
assignment.
