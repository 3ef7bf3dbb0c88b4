Giewont-MTB Specification
=========================

Giewont-MTB builds Merkle trees with the Rescue-Prime permutation over the
Mersenne-31 field. It takes leaf rows and configuration packets from a 256-bit
input stream and returns the digests of each tree, or its root alone, followed
by a status beat on a 256-bit output stream. The block runs in one clock
domain at 1.125 GHz on ASAP7.

Eight hash tiles (``hash_tile``, instances ``u_tile_0`` to ``u_tile_7``) each
compute one permutation at a time. They run in lockstep under micro-ops and
round constants that a sequencer in the top broadcasts, and one batch hashes
up to eight nodes. The top (``giewont_mtb``) decodes the input stream, keeps
leaves and digests in six SRAMs, schedules the nodes of the packets in flight
and turns the tiles' results back into output beats. A seventh SRAM holds the
round constants, which are loaded in-band. The hardware holds no constant
table. The tile is hardened once and placed eight times. The top is
implemented flat around the tile macros and the SRAMs.

The ports, beat formats, status codes and ordering rules seen at the ports are
specified in the Giewont-MTB Interface document.


Arithmetic
----------

Field
~~~~~

Elements are integers modulo p = 2^31 - 1 in canonical form (0 <= x < p). The
tile holds an element in 31 bits. Stream lanes and SRAM rows carry it in 32
bits with bit 31 clear.

Permutation
~~~~~~~~~~~

The state has 16 elements s_0 to s_15 (width 16, rate 8, capacity 8). The
permutation is seven rounds, r = 0 to 6, and each round applies four steps in
order. All arithmetic is modulo p.

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - Step
     - Operation
     - Constants
   * - 1
     - s_e = s_e^5 for each element
     -
   * - 2
     - s = M s, then s_e = s_e + c[32r + e]
     - c[32r] to c[32r + 15]
   * - 3
     - s_e = s_e^d for each element, with d = 5^-1 mod (p - 1) = 0x66666665
     -
   * - 4
     - s = M s, then s_e = s_e + c[32r + 16 + e]
     - c[32r + 16] to c[32r + 31]

The seven rounds use 224 constants, c[0] to c[223].

MDS matrix
~~~~~~~~~~

M is the 16 x 16 circulant matrix with first row

   m = [1, 1, 51, 1, 11, 17, 2, 1, 101, 63, 15, 2, 67, 22, 13, 3]

and (M s)_i = sum over j of m[(j - i) mod 16] s_j. The row is the width-16
small circulant row of Plonky3 (crate p3-mds, module util,
``MATRIX_CIRC_MDS_16_SML``, listed there as MDS for Mersenne-31). Its entries
sum to 371, and a row before reduction is therefore below 371 x 2^31 < 2^40.
No entry exceeds 101, which keeps each product a short shift-and-add.

Round constants
~~~~~~~~~~~~~~~

The hardware accepts any 224 canonical values in a constant packet. The model
and the test vectors use the constants of "Rescue-Prime: a Standard
Specification (SoK)", section on round constants, for p = 2^31 - 1, width 16,
capacity 8 and 128-bit security:

1. The seed is the ASCII string ``Rescue-XLIX(2147483647,16,8,128)``.
2. SHAKE256 of the seed is read for 5 x 224 = 1,120 bytes.
3. Constant c[n] is the little-endian integer of bytes 5n to 5n + 4, reduced
   modulo p.

Leaves, nodes and trees
~~~~~~~~~~~~~~~~~~~~~~~

A leaf is one row of eight elements. Its hash permutes the leaf in elements 0
to 7 with the capacity padding row (1, 0, 0, 0, 0, 0, 0, 0) in elements 8 to 15,
and keeps elements 0 to 7. A node hash permutes the
state (left child digest, right child digest) and keeps elements 0 to 7.

A tree has 2^k leaves, k = 0 to 8. Level 0 holds the 2^k leaf digests, and
level j holds 2^(k - j) nodes. Node i of level j hashes nodes 2i and 2i + 1 of
level j - 1. The root is the single node of level k, which for k = 0 is the
leaf digest itself. A tree takes 2^(k + 1) - 1 permutations.


Hash tile
---------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Contents
   * - ``tile_regfile``
     - RF_DEPTH x 31-bit register file with read ports A and B (multiplier),
       read port C (MDS gather), write port W0 (multiplier) and write port W1
       (row results). One clock gate per entry. A read in the same cycle as a
       write to the same entry returns the new value.
   * - ``mul_reduce``
     - 31 x 31 multiplier and reduction modulo p, one issue a cycle, fully
       pipelined. The 62-bit product is folded as low half plus high half,
       followed by a conditional subtraction of p.
   * - ``mds_row``
     - 16-element bank, loaded one half (eight elements) a cycle from the load
       bus or one element a cycle from port C. It issues one circulant row a
       cycle with shift-and-add constant multipliers. In pass mode row i is
       bank element i, which injects a loaded state.
   * - ``const_add``
     - Adds the broadcast constant to each row result, modulo p.
   * - ``tile_ctrl``
     - Port registers, micro-op decode and the local copies of the
       register-file addresses and the row index. The multiplier input
       stage is clock-gated in cycles without a multiply.

All tile ports are registered inside the tile at its edge. Inputs go to flops
first and outputs come from flops.

Register file
~~~~~~~~~~~~~

RF_DEPTH is 48. The architecture accepts 34 to 48 with the same throughput,
and the tile and the sequencer share the value through ``giewont_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Entries
     - Contents
   * - 0 to 15
     - Base of element e (entry e), the input of each phase
   * - 16 to 31
     - Accumulator of element e (entry 16 + e)
   * - 32 to RF_DEPTH - 1
     - x^3 of element e (entry 32 + e) for the windowed chain. With
       RF_DEPTH = 48, every element has one.

The depth was chosen as the one that brings the tile nearest the planned
28,000 cells. The counts below are the cells after the flow's synthesis of
the tile, and the address copies are described under Port registers.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Tile
     - Cells
     - Flops
   * - RF_DEPTH = 40
     - 26,412
     -
   * - RF_DEPTH = 48, one address register per port
     - 27,071
     -
   * - RF_DEPTH = 48, copied address registers
     - 28,046
     - 3,530

Port registers
~~~~~~~~~~~~~~

Each read address and the row index are registered at the tile edge in
several copies, to keep their fan-out off the one-cycle read and the MDS row
select. Each copy drives a slice of the loads, and synthesis is told to keep
the copies apart.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Field
     - Copies
     - Loads of one copy
   * - ``row_index``
     - 16
     - The row select of one MDS bank element
   * - ``gather_addr`` (port C)
     - 4
     - A quarter of the port C operand register (8 bits)
   * - ``mul_a``, ``mul_b`` (ports A and B)
     - 2 each
     - Half of the port's operand register (16 or 15 bits)

The copies change no latency. The register-file read is still one cycle and
carries no timing exception.

Micro-op
~~~~~~~~

A micro-op is ``uop_code`` (34 bits, the ``uop_t`` structure of
``giewont_pkg``) with ``uop_valid`` and the 31-bit constant ``uop_const``.
``uop_valid`` qualifies all enables in the code.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Field
     - Bits
     - Meaning
   * - ``mul_en``
     - 33
     - Issue a multiply RF[mul_a] x RF[mul_b] mod p, written to RF[mul_dest]
   * - ``mul_a``
     - 32:27
     - Read port A address
   * - ``mul_b``
     - 26:21
     - Read port B address
   * - ``mul_dest``
     - 20:15
     - W0 destination, carried down the multiplier pipeline
   * - ``gather_en``
     - 14
     - Read RF[gather_addr] on port C into bank element gather_addr[3:0]
   * - ``gather_addr``
     - 13:8
     - Port C address, always 0 to 31 in the program
   * - ``row_en``
     - 7
     - Issue MDS row ``row_index``
   * - ``row_index``
     - 6:3
     - Row i. The result is (M bank)_i, or bank element i in pass mode.
   * - ``row_pass``
     - 2
     - Pass mode
   * - ``row_write``
     - 1
     - Write the row result plus ``uop_const``, mod p, to RF[row_index] on W1
   * - ``row_digest``
     - 0
     - Send the row result plus ``uop_const``, mod p, out on ``digest_data``

The sum with ``uop_const`` is reduced modulo p for every 31-bit constant, so
the all-ones value, which is p itself, adds 0. The top sends only constants
that its input stream has reduced, but the tile's own bench also sends p.

Micro-op timing
~~~~~~~~~~~~~~~

Cycles are counted at the tile's input register. Cycle t is the cycle in which
a micro-op sits in the tile's input register, that is, in the local address
flops. The latencies are localparams of ``giewont_pkg``, and the sequencer
derives all offsets of its program from them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Latency
     - Cycles
     - Guarantee
   * - MUL_LATENCY (ML)
     - 4
     - A multiply issued at t is readable on any port by micro-ops at t + 4
       and later.
   * - GATHER_LATENCY (GL)
     - 2
     - A row issued at t sees all gathers issued at t - 2 or earlier.
   * - ROW_LATENCY (RL)
     - 3
     - A row issued at t with ``row_write`` is readable at t + 3 and later.
   * - LOAD_LATENCY (LL)
     - 2
     - A row issued at t sees all loads that were in the tile's input
       register at t - 2 or earlier.
   * - Digest
     - 3
     - A row issued at t with ``row_digest`` gives ``digest_valid`` at t + 3,
       and the eight digest rows give eight consecutive elements.

The digest latency is exact. The others are bounds, so the tile may be
faster than the table, and the program follows the parameters of
``giewont_pkg``. The figures derived from them below use the values in the
table.

The program must meet three rules, and the tile relies on them. One entry is
never written from W0 and W1 in the same cycle. No entry is read before its
value is ready by the latencies above. The bank is not changed between the
first and the last row of a set.

The register-file read, from the local address flop through decode, the
RF_DEPTH-to-1 multiplexer and the bypass into the operand register, takes one
cycle and carries no timing exception.

Tile reset clears all pipeline valid bits and ``digest_valid``. The register
file and the data pipelines have no reset. ``rst_n`` is registered at the
tile's edge, so ``digest_valid`` is low from the second rising edge at which
``rst_n`` is low, and a micro-op or load that is not complete by that edge is
dropped.

Element loop
~~~~~~~~~~~~

The 16 elements are interleaved. The k-th operation of element e issues in
slot 16k + e of a phase. A dependent multiply of one element therefore reads
its operand 16 cycles after the previous read of that element. The element
loop, from that read through the multiply, the reduction and the write-back to
the next read, must fit in these 16 cycles. It is MUL_LATENCY, 4 cycles. The loop
is kept well inside the budget because each of the 14 phase boundaries of a
batch waits for the last element's result, and a cycle more in the loop adds a
cycle to each boundary.

Power chains
~~~~~~~~~~~~

x^5 takes three multiplies in slots k = 0 to 2, x^2 = x x, x^4 = x^2 x^2 and
x^5 = x^4 x, each written to the accumulator.

The exponent d = 0x66666665 is 110 0110 0110 0110 0110 0110 0110 0101 in
binary, with its top bit at bit 30. The plain chain starts from x and takes
bits 29 to 0 in turn. Each bit costs a squaring of the accumulator, and a set
bit adds a multiply by x. That is 30 squarings and 15 multiplies, 45 in all.
The first squaring reads x from the base entry, and the result ends in the
accumulator.

An element with an x^3 entry (e < RF_DEPTH - 32, which at RF_DEPTH = 48 is
every element) takes the windowed chain of 39 multiplies:

1. x^2 = x x into the accumulator, then x^3 = x^2 x into entry 32 + e. These
   cover bits 30 and 29.
2. Bits 28 to 4 are 0 followed by six times 0110. Each 0 bit costs a squaring,
   and each 11 pair costs two squarings and a multiply by x^3. The first
   squaring reads entry 32 + e, since the accumulator still holds x^2.
3. Bits 3 to 0 (0101) are taken as in the plain chain.

Slots k = 39 to 44 of a windowed element issue nothing (``mul_en`` low), and
the multiplier's input stage is clock-gated for them. The phase keeps its 16 x
45 slots, so RF_DEPTH changes only the multiplier's energy and not the
throughput.


Batch program
-------------

All tiles run the same program in lockstep, and one run of it is a batch.
Cycles below are counted at the tile's input register from L0, the first load
cycle, and A0 and B0 stand for A0(r) and B0(r) of the current round. The values
in the last column follow from the latencies of the micro-op timing.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Step
     - Cycle
     - Value
   * - Load, tile n half 0
     - L0 + 2n
     - L0 to L0 + 14
   * - Load, tile n half 1
     - L0 + 2n + 1
     - L0 + 1 to L0 + 15
   * - Inject row i (pass, write, constant 0)
     - I0 + i, with I0 = L0 + 15 + LL
     - I0 = L0 + 17
   * - Round start
     - A0(0) = I0 + RL
     - L0 + 20
   * - x^5, slot k = 0 to 2
     - A0 + 16k + e
     -
   * - Gather entry 16 + e
     - A0 + 32 + ML + e
     - A0 + 36 + e
   * - First row set, row i with c[32r + i]
     - A0 + 47 + ML + GL + i
     - A0 + 53 + i
   * - Chain start
     - B0 = A0 + 47 + ML + GL + RL
     - A0 + 56
   * - x^d, slot k = 0 to 44
     - B0 + 16k + e
     -
   * - Gather entry 16 + e
     - B0 + 704 + ML + e
     - B0 + 708 + e
   * - Second row set, row i with c[32r + 16 + i]
     - B0 + 719 + ML + GL + i
     - B0 + 725 + i
   * - Next round start
     - A0(r + 1) = B0 + 719 + ML + GL + RL
     - B0 + 728

Each wait is the shortest that the latencies allow. The last x^5 multiply of
element e issues at A0 + 32 + e, and its result can be gathered ML cycles later.
The first row waits GL cycles after the last gather, and the chain waits RL
cycles after the first row, whose result is its operand.

A load sends one half of the state to one tile. For a leaf, half 0 is the leaf
row from the leaf buffer and half 1 is the padding row. For a node of level j,
half 0 is the left child and half 1 the right child, both from digest buffer
(j - 1) mod 2. Tiles with no node in the batch get no load, and their results
are ignored. Injection writes the loaded state into entries 0 to 15 through the
pass mode with a zero constant.

The first row set writes entry i (``row_write``). The second row set also
writes entry i in rounds 0 to 5. In round 6 only rows 0 to 7 are issued, with
``row_digest`` and without ``row_write``, and these are the digest.

Batch length
~~~~~~~~~~~~

A round is 768 multiplier slots, 16 x (3 + 45), and two phase boundaries. At
each boundary the next phase waits ML + GL + RL - 1 = 8 idle cycles after the
last issue. A round takes

   R = 16 x 48 + 2 (ML + GL + RL - 1) = 784 cycles.

The last digest row issues at

   L0 + 15 + LL + RL + 6 R + (47 + ML + GL + RL) + (719 + ML + GL + 7)
   = L0 + 5,512,

and the micro-ops of one batch span 5,513 cycles, the 16 load cycles included.
The rest of the batch is fixed overhead. Before L0 the scheduler reads the
first load row from its SRAM (two cycles with the output register) and the
load passes the broadcast stages. After the last digest row the digest takes
the tile's digest latency and the return stage, and the collector writes the
eight digest rows into one digest buffer, one row a cycle. The batch ends when
the last row is written. The throughput model takes 22 cycles for this
overhead (loads, SRAM read, broadcast, digest return and collector writes),
which gives

   T_batch = 5,513 + 22 = 5,535 cycles.

The scheduler launches the next batch two cycles after the batch ends, so full
batches start 5,537 cycles apart, or 692.1 cycles per permutation. The model
states the same batch as 5,497 cycles from the last load cycle plus an
allowance of 38 cycles that includes the 16 load cycles.


Top
---

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - ``stream_ingest``
     - Input handshake, the beat register, lane reduction and count,
       leaf-buffer writes
   * - ``config_decoder``
     - Header checks, packet framing, status codes, the constants-valid flag
       and constant-SRAM writes
   * - ``job_scheduler``
     - The job table, the row allocator, batch selection and tile loads from
       the leaf buffer or a digest buffer
   * - ``sequencer``
     - The batch program by counters, constant reads, the broadcast root
   * - ``digest_collector``
     - Digest return stages, corner turn into digest rows, digest-row writes,
       output beats read back from the digest buffers, status beats
   * - ``reset_sync``
     - Two-flop reset synchronizer
   * - ``sram_256x128``, ``sram_256x32``
     - Wrappers of the kit macros ``fakeram_256x128`` (six) and
       ``fakeram7_256x32`` (one)
   * - ``clock_gate``
     - Wrapper of ``ICGx1_ASAP7_75t_R``, with SE on ``scan_en``

Broadcast
~~~~~~~~~

The micro-op, the constant, the load bus, the eight load strobes and the tile
reset leave the sequencer from the centre register at the spine centre. They
pass a west or an east regional register and land in the tile's input
register. All tiles therefore see each micro-op in the same cycle, three
register stages after the sequencer. A hop is at most about 150 um. Each
tile's digest stream returns to the collector through one register stage, the
same for all tiles.

The sequencer reads each round constant from the constant SRAM ahead of use,
so that it travels in ``uop_const`` with its row micro-op.

Memories
~~~~~~~~

The SRAMs are single-port, and the top arbitrates between their users. Each
SRAM output is registered before use. The kit macro gives an unknown word after a
cycle without ``ce_in``, and the register therefore loads only after a read.

.. list-table::
   :header-rows: 1
   :widths: 20 26 16 38

   * - Memory
     - Macros
     - Size
     - Contents
   * - Leaf buffer
     - two ``sram_256x128``, lanes 0 to 3 in the low macro
     - 256 x 256
     - One leaf a row
   * - Digest buffer 0
     - two ``sram_256x128``
     - 256 x 256
     - One digest a row, even levels
   * - Digest buffer 1
     - two ``sram_256x128``
     - 256 x 256
     - One digest a row, odd levels
   * - Constants
     - one ``sram_256x32``
     - 256 x 32
     - Entry n holds c[n], 224 entries used

Row allocation
~~~~~~~~~~~~~~

Rows are allocated in 32 slots of eight rows. A tree takes an aligned block of
slots at its header, the lowest free one, and owns the same rows in the leaf
buffer and in both digest buffers. Leaf i of a tree is in leaf-buffer row
base + i. Node i of level j is in digest buffer j mod 2.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 30 36

   * - k
     - Leaves
     - Slots
     - Layout
     - Row of node i, level j
   * - 0 to 2
     - 1 to 4
     - 1
     - Own row for every digest
     - base + 2^(k+1) - 2^(k+1-j) + i
   * - 3
     - 8
     - 2
     - Own row for every digest
     - base + 2^(k+1) - 2^(k+1-j) + i
   * - 4
     - 16
     - 4
     - Own row for every digest
     - base + 2^(k+1) - 2^(k+1-j) + i
   * - 5 to 8
     - 32 to 256
     - 2^k / 8
     - Reuse
     - base + i x 2^j

In the own-row layout, level j starts after the 2^(k+1) - 2^(k+1-j) digests of
the levels below it. The 2^(k+1) - 1 digests of the tree have distinct row
indices, and nothing is overwritten while the tree is in flight. A small tree
can thus be hashed to its root while an older tree is still emitting.

In the reuse layout, level j + 2 overwrites rows of level j in the same buffer.
The scheduler does not start level j + 2 of such a tree before level j has
been read by level j + 1 (which follows from the level order) and, with all
digests requested, emitted. A row counts as emitted once the output path has
read it from the digest SRAM, even if the beat still waits for ``out_ready``
in the output register.

All slots of a tree are released when its status beat has left. A tree with
k >= 5 also releases the slots of its block whose index within the block is
not a multiple of 4, once its level 5 is complete and its level 4 has been
emitted (with the root only, once level 5 is complete). From then on the tree
uses only rows whose offset is a multiple of 32, and the released slots can
take small trees while the large tree finishes its upper levels.

Job table
~~~~~~~~~

Each packet in flight, whether a tree, a constant packet or an errored
header, holds one of 16 job entries in arrival order from its header until its
status beat has left. A header is accepted, that is, entered in the job
table, only when an entry is free, and a tree header only when an aligned
block of the tree's size is free as well. An
entry holds the header fields, the status code, the reduced-lane count, the
block base and the progress of each level.

Sixteen entries let eight trees wait with their leaves buffered while eight
others are hashed and emitted. One-leaf trees then still fill whole batches.

Scheduler
~~~~~~~~~

A batch starts when the previous batch has ended and at least one node is
ready. A leaf is ready once it is written into the leaf buffer. A node of level
j >= 1 is ready once all nodes of level j - 1 of its tree are complete, that
is, written to its digest SRAM. For k >= 5 with all digests requested and
j >= 2, level j - 2 of that tree must also have been emitted.

Within a tree, nodes are taken level by level in index order. A batch takes
ready nodes from the oldest tree first, then from younger trees, up to eight.
Tile n takes the n-th node chosen. Leaves and internal nodes may share a batch,
since a batch always loads in 16 cycles.

A batch with fewer than eight ready nodes is held while a tree packet is still
receiving leaf beats. It starts when eight nodes are ready or the packet
closes, or else on the first scan that completes once 32 cycles have passed
since the end of the scan that first found its nodes, whichever comes first.
The hold keeps a leaf stream from starting a batch with its first few leaves.

The scheduler finds the ready nodes by a scan of the job table, and a
part-full batch never starts on a scan that began before the last leaf write
or packet close, except that a header that closes the open tree and opens
none, taken as a scan completes, lets the batch start on that scan, with any
leaves of the tree that it cut short (hashed, never emitted). Headers of this
kind are constant headers, headers of type 2 to 7 and tree headers with k
above 8. When one reaches the decoder at the edge that completes a scan, no
tree is open from that edge, and the close marks the scan stale
(``scan_stale`` in ``job_scheduler``) only one edge later.

Between two back-to-back tree packets no tree is open for one cycle, after the
first packet closes and before the next header is taken. The scan is stale
there, so the scheduler scans again, finds the next tree open and keeps
holding the batch. A stream of small trees therefore fills its first batch.

The scan reads one job entry a cycle in age order, and while no batch runs a
new scan starts every 21 cycles. A held batch whose only node is a leaf of an
open tree is therefore launched (``launch`` in ``job_scheduler``) 62 - n to
82 - n edges after the edge that takes the leaf beat, where n is the number of
older packets in the job table (0 to 15). The leaf beat that closes a one-leaf
tree adds 4 edges, because the tree takes no nodes until its close has reached
the job table.

The early release of a large tree's rows is found by a sweep that visits one
job entry a cycle and frees the rows three cycles after its visit. When the
release follows the end of a batch, the next batch has launched by then, so
the leaves of a tree that waited for those rows go into the batch after.

Collector and output
~~~~~~~~~~~~~~~~~~~~

The collector takes eight digest elements from each tile (``digest_valid``),
turns the 8 x 8 x 31 bits into eight digest rows and writes each row into its
digest buffer as soon as it is turned. The output path reads digest rows back
from the digest buffers in the output order of the interface document, and it
builds each status beat from the job entry. A digest of a tree is never
emitted before the tree's last leaf beat has been accepted, because a tree that
is cut short emits nothing but its status.

A stalled output holds the rows that it has not yet emitted, which stops the
scheduler from starting a level that would overwrite them. Nothing is lost,
and the input stops once the job table or the row blocks run out.


Reset
-----

There is one clock domain and one reset. ``rst_n`` is asynchronous at the pin.
``reset_sync`` passes it through two plain flops, which are not scanned. The
synchronized reset therefore asserts and releases at a clock edge. All other
flops, the tiles' included, have a synchronous reset or, for data, none. The
synchronized reset reaches the tiles through the three broadcast stages.

A reset clears the constants-valid flag, all packets in flight, the job
table, the row allocation, the output stream and the tiles' pipelines. SRAM
contents are left as they were but are never read before they are written
again. ``in_ready`` and ``out_valid`` are low in each cycle in which the
synchronized reset is asserted. The edges at which the ports accept nothing
are given in the interface document.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 8 rising edges of ``clk``.

The length is set by the path from the pin to the last flop that must be
cleared before the top leaves reset:

1. The synchronizer asserts two or three edges after ``rst_n`` falls (three if
   ``rst_n`` falls inside the first flop's setup window) and releases two or
   three edges after it rises. The top's logic takes the synchronized reset
   one edge later. With ``rst_n`` low for N edges, the top's logic therefore
   sees N - 1 edges of reset or more.
2. The tile's logic is first reset two edges after the top's logic, because
   its reset passes the centre register, the regional register and the tile's
   edge register against the top's one stage. Until that edge a tile's
   ``digest_valid`` can still be high. The return stage, which is reset with
   the top's logic, must be in reset at that edge to keep the element from
   the collector, so the top's logic must see at least 2 + 1 = 3 edges of
   reset.
3. The longest pipelines are the multiplier and the MDS row path. Their valid
   bits are all cleared at the first edge of the tile's reset, and they add
   nothing to the length.

Hence N - 1 >= 3, N >= 4. The specification's 8 edges leave four edges of
margin. After release the top leaves reset two cycles before the tiles,
which is harmless because the first micro-op of a batch needs a constant
packet of 29 beats and a tree header first.


Throughput
----------

Figure
~~~~~~

The throughput figure is measured in steady state, with ``in_valid`` and
``out_ready`` held high and the constant packet sent first. The trees that
finish in the first tree's batch leave their status beats in one burst, taken
as the first tree's status beat and each later tree status beat that comes
within 2,048 cycles of the one before. The status beats of one batch leave
within a few hundred cycles and batches end about 5,500 cycles apart, so the
gap separates bursts. The window opens at the last status beat of the first
burst and closes at the last tree's status beat, and

   N = (cycles in the window) / (permutations of the trees whose status
   beats fall after the opening),

rounded to the nearest integer. A tree of 2^k leaves counts 2^(k + 1) - 1
permutations. The window leaves out the fill, including the trees hashed in
the first batch, and the drain after the last tree, which a sustained stream
does not see.

The specification's limit is 740 cycles per permutation on the workload and
on every other throughput run. The workload is a one-leaf tree followed by a
256-leaf tree, with all digests, so its window holds the 256-leaf tree alone
(511 permutations). A 256-leaf tree owns every row and starts only after the
tree before it has left, whatever its size, so it runs as it would inside a
stream of 256-leaf trees.

The bench prints ``FIGURE cycles_per_permutation N`` for each throughput run,
with the model's figure for the same stream. A run fails when its figure is
more than 1% above or below the model's. The limit itself is judged by
sign-off on the printed figures, so a near miss is still recorded.

Model
~~~~~

The throughput model (``model/throughput.py``) runs the scheduler of this
specification at batch level. It reads the latencies and RF_DEPTH from
``giewont_pkg``, takes the batch of 5,535 cycles derived above, and feeds one
beat a cycle with the output always ready. It follows the RTL's scheduler in
three timings. It approximates the hold of a part-full batch (Scheduler) by
32 cycles from the first ready node and by one scan of 21 cycles after the
last leaf write or packet close. The next batch launches two cycles
after a batch ends. A trim frees its rows 11 cycles after its conditions are
met, the mean wait of the sweep. The table is the output of
``python3 model/throughput.py`` with the package at RF_DEPTH = 48.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 10 10 10 10 10

   * - Stream
     - Trees
     - Window permutations
     - Batches
     - Nodes per batch
     - Steady, all digests
     - Steady, root only
     - Whole run
   * - 1 leaf
     - 320
     - 312
     - 40
     - 8.00
     - 692
     - 692
     - 692
   * - 2 leaves
     - 160
     - 468
     - 61
     - 7.87
     - 698
     - 698
     - 704
   * - 4 leaves
     - 80
     - 546
     - 72
     - 7.78
     - 700
     - 700
     - 712
   * - 8 leaves
     - 48
     - 705
     - 92
     - 7.83
     - 691
     - 691
     - 708
   * - 16 leaves
     - 24
     - 713
     - 96
     - 7.75
     - 699
     - 699
     - 714
   * - 32 leaves
     - 8
     - 441
     - 66
     - 7.64
     - 703
     - 703
     - 725
   * - 64 leaves
     - 6
     - 635
     - 98
     - 7.78
     - 698
     - 698
     - 712
   * - 128 leaves
     - 4
     - 765
     - 130
     - 7.85
     - 695
     - 695
     - 706
   * - 256 leaves
     - 3
     - 1,022
     - 198
     - 7.74
     - 715
     - 715
     - 715
   * - 256 and 4 alternating
     - 6
     - 1,043
     - 201
     - 7.73
     - 717
     - 717
     - 716
   * - 128 and 1 alternating
     - 8
     - 768
     - 136
     - 7.53
     - 735
     - 735
     - 735

The steady columns are the figure defined above, over the permutations in the
window, with every digest requested or with the root alone. The whole-run
column counts from the first accepted tree header to the last status beat and
divides by the permutations of every tree, so it includes the fill and the
drain. It is given for comparison and is not the specification's figure.

Bench figures
~~~~~~~~~~~~~

The bench runs below were made on the RTL at RF_DEPTH = 48 with
``signoff run signoff/giewont_mtb.toml --only lock,design,bench``. All twelve
runs pass, and every digest is bit-exact. The trees of each run are listed by
their leaves, in order, and all request every digest. The last column is the
model's figure for the same trees.

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 16 15 15

   * - Run
     - Trees
     - Window cycles
     - Window permutations
     - Figure
     - Model
   * - ``workload``
     - 1, 256
     - 365,484
     - 511
     - 715
     - 715
   * - ``stream_128``
     - 4, 128
     - 177,184
     - 255
     - 695
     - 695
   * - ``stream_16``
     - 16, 16
     - 22,148
     - 31
     - 714
     - 714
   * - ``stream_4``
     - 12 of 4
     - 49,792
     - 70
     - 711
     - 712
   * - ``stream_2``
     - 32 of 2
     - 60,865
     - 84
     - 725
     - 725
   * - ``stream_1``
     - 48 of 1
     - 27,685
     - 40
     - 692
     - 692
   * - ``mixed_256_4``
     - 4, 256, 4
     - 371,021
     - 518
     - 716
     - 716
   * - ``mixed_128_1``
     - 1, 128, 1
     - 188,269
     - 256
     - 735
     - 735

The largest figure is 735 on ``mixed_128_1``, 5 cycles inside the limit, and
the workload's 715 leaves 25. Every window agrees with the model's to within
34 cycles, the same batches in the same order, and every figure to within one
cycle.

Alternating 128-leaf and one-leaf trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream of alternating 128-leaf and one-leaf trees has the least margin,
735 cycles in the model against 740, and fills its batches least (7.53
nodes). A 128-leaf tree takes an aligned block of 16 of the 32 row slots, so
two 128-leaf blocks and a one-leaf block never fit at once. Each new tree
waits for a release by an older one, and fewer nodes are ready when a batch
starts. Each 128-leaf tree then runs alone from its first leaf batch to its
root, and with the one-leaf tree that shares its last leaf batch it takes 34
batches for 256 permutations.

The bench run ``mixed_128_1`` holds one period of the mix in its window, a
128-leaf tree and a one-leaf tree started on idle tiles, and reads 735 against
the model's 735. It leaves out the wait for the release, since a second
128-leaf tree would double the run. A run of two periods (128, 1, 128, 1) was
made once on the RTL outside the bench and reads 736 (188,300 cycles for 256
permutations) against the model's 735 (188,270 cycles), 4 cycles inside the
limit. Between the first tree's root and the second tree's first batch the
tiles stand idle for 44 cycles.


Floorplan
---------

The die is a 2:1 rectangle with its long edge north. Four tiles sit north of a
horizontal spine in orientation R0 with their ports on the south edge, and
four sit south of it mirrored (MX) with their ports on the north edge. Tiles
``u_tile_0`` to ``u_tile_3`` form the north row from west to east, and
``u_tile_4`` to ``u_tile_7`` the south row. The outlines of the tile, the die
and the spine and the channel width are derived under Sizes and margins.

Spine
~~~~~

The seven SRAMs stand upright in the spine in R0 or MY, so that their pins
(M4, on one vertical edge) face the logic that uses them. A rotated macro
would need M5 access to its M4 pins. West to east, the spine holds the ingest
and the leaf-buffer pair under the ``in_`` pins, the constant SRAM, the
sequencer and the broadcast root at the centre, and the four digest SRAMs and
the collector under the ``out_`` pins. The macros take 8,778 um2 of the
spine's 49,600 um2 (6 x 16.72 x 84 um plus 8.36 x 42 um). The top's cells,
decap and the broadcast repeaters use the rest.

Tile
~~~~

A port band runs along the tile's south edge, which faces the spine. Above it
are three abutting regions: ``mul_reduce`` to the west, ``tile_regfile`` in the
middle, and ``mds_row`` with ``const_add`` to the east. The register file is
one region that abuts both of the others, and the floorplan check holds this.
Its read multiplexers are the densest logic in the tile and sit against the
31 x 31 multiplier. The region therefore gets cell padding or a lower target
density. The load and digest pins sit under the MDS region and the micro-op pins under
the register file.

Pins
~~~~

The stream pins are on the north edge on M7, ``in_`` over the west half and
``out_`` over the east half, in the order that the integration notes give.
``in_valid`` and ``in_ready`` sit in the middle of the input bus, because
``in_valid`` must reach all 256 beat registers within its budget.
M7 is the only vertical layer above the tiles' M5. Stream wires cross the
north tile row on M7 alone, and M6 carries horizontal runs in the spine.
``clk`` and ``rst_n`` are at the centre of the north edge. ``scan_en`` and
``scan_in`` are on the west edge and ``scan_out`` on the east edge, within the
spine's height.


Clocking
--------

The clock enters at the centre of the north edge and runs down the middle
channel of the north tile row to the spine centre. There the top's tree
branches west and east to the spine registers, the SRAMs and the eight tile
clock pins. The top's tree is balanced against the tile's insertion delay,
which the tile's timing view gives, and flat timing across both levels checks
the balance. The SRAM clock pins hang on the register tree and not on the
macro tree, which clocks the SRAMs with the registers that launch and capture
their data. A top clock gate is copied where it drives more than 32 registers,
registers both in the spine and in a channel between tiles, or registers more
than 50 um apart along the spine. Each copy drives one run of at most 32. The
output registers' gates are aligned 10 ps ahead of the other registers, which
gives the stream outputs that much more of their budget and stays inside the
port skew limit.

Each tile has a tree of its own from its clock pin on the spine-facing edge,
with one clock gate for each register-file entry and one for the multiplier's
input stage.

In the top, clock gates sit ahead of registers that load rarely, such as the
ingest's reduced row, the SRAM output registers and parts of the scheduler
and the collector. The input beat register is not gated and loads through a
plain enable instead. ``in_valid`` reaches it 400 ps into the cycle, and a
gate's clock pin runs ahead of the registers below it by the delay of their
subtree, which would leave the gate's enable no time.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - Clock
     - Mode
     - Period
     - Use
   * - ``core_clk``
     - ``func``
     - 888 ps
     - Functional, ``scan_en`` held 0
   * - ``shift_clk``
     - ``shift``
     - 10 ns
     - Scan shift, ``scan_en`` held 1

Both clocks are defined on port ``clk``. Setup uncertainty is 27 ps and hold
uncertainty 8 ps. Setup is checked at the slow corner (SS, 0.63 V, 100 C) with
5% derates, and hold also at the fast corner.


Power and layers
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Signal layers
     - Supply
   * - ``hash_tile``
     - M1 to M5
     - M1 and M2 rails, M5 straps, M4 and M5 core ring, pins on M5
   * - ``giewont_mtb``
     - M1 to M7
     - M8 and M9 mesh over the die

The tile's grid departs from the plan, which gave it M4 and M5 straps. Its
rails are 0.27 um apart, so an M4 strap over the rows would cut the rails
beneath it off from M5 (the grid generator's PDN-0178 and PDN-0179). The tile therefore has M1 and M2 rails,
M5 straps every 5.4 um that are tied to the rails through via stacks, and a
ring of M4 and M5 around the core that joins the ends of the straps. The M5
straps are the tile's supply pins.

The mesh on M8 and M9 reaches the tiles' M5 straps and the SRAMs' M4 pins
through via stacks. Each stack from M5 to M8 keeps seven cuts a layer, because
a full stack under a 1.6 um M8 strap leaves M6 pads taller than the 640 nm that
M6 allows. The top's own M5 straps stop at a tile's halo, so the top's rows end
2.3 um from a tile, where both rails of the last row still reach a strap; the
flow checks after the grid is built that no rail runs more than 6 um from a
via to M5. The top's analysis feeds it at the bump sites on M9 that
the integration notes give, and counts 3 mW for each SRAM. The levels' shares
of the static drop limit are given under Sizes and margins (Static drop).

SLVT cells are at most 25% of the cells at each level.


Scan
----

All flops except the two in ``reset_sync`` are scanned. The flow swaps each
flop for SDFHx1 by an odb script after the floorplan, and stitches the chains
by location after global placement. Every chain must be at most 400 flops
long, and the stitch script stops with an error when the flops do not fit in
the configured chains. The chain counts follow from the flop counts.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 20 32

   * - Level
     - Flops
     - Chains
     - Longest chain
     - ``scan_in`` bits
   * - ``hash_tile`` (each)
     - 3,530
     - 9
     - 393
     - 9t to 9t + 8 for tile t
   * - ``giewont_mtb``
     - 7,355
     - 20
     - 368
     - 72 to 91

The top's flops would need chains of 460 with sixteen chains, and the tile's
would need 442 with eight. Tile chains go straight to top ports, so the top
has SCAN_CHAINS = 9 x 8 + 20 = 92 chains, and chain c of tile t is bit
9t + c. The clock gates are ICGs with SE on ``scan_en``, which opens them all
in the shift mode.

SDFHx1 has only an inverted output, and each stage of a chain inverts. A bit
shifted through a chain of n flops leaves ``scan_out`` inverted when n is odd,
and the scan shift simulation checks each chain against its stitched length.


Sizes and margins
-----------------

The sizes below follow from the causes given with them. Measured sizes are
from the release run of ``make signoff``, built from commit ``f740410``
(build rel7), unless the text names another run. The third release run
(``8cba3a5``, release 1.0) synthesizes the same 21,485 top cells and builds the
same tile, die and floorplan. The timing, clock and drop figures under Port
budgets, Clock insertion and Static drop are from that third run.

Top size
~~~~~~~~

The top's planned size is 21,485 standard cells, as the release run
synthesizes it and sign-off counts it. The tiles and the SRAMs are macros and
are not among them. The statement of work estimated 14,000 cells. Sign-off's
size check counts 19,983 of the 21,485, leaving out 1,500 buffers and 2 tie
cells, and holds them to 1.5 times the locked planned size of 28,000 cells.
The locked planned sizes of both levels are twice the estimates, which stands
as an open item (``limits_planned_cells``). At 14,000 planned cells the bound
would be 21,000, which the 19,983 counted cells meet. The design is neither
padded nor cut toward the estimate.

The flow synthesizes the top flat and keeps only the two broadcast stages as
modules, so that their identical registers are not merged. The flat netlist
names the flops and clock gates of each unit, but 13,118 of its logic cells
carry generated names and belong to no unit. The split by unit below comes
from a second run of the flow's synthesis with every module kept
(``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``), made at commit
``5389452``, whose RTL, synthesis settings and tile view are those of the
release run. Without the two settings the same run gives a netlist identical
to the release run's. With them it gives 23,006 cells, 1,521 more, because
logic is no longer simplified across the units' boundaries. The flops are
counted by instance name in the release run's flat netlist.

.. list-table::
   :header-rows: 1
   :widths: 26 13 13 48

   * - Unit
     - Cells, modules kept
     - Flops, release run synthesis
     - Largest registers
   * - ``job_scheduler``
     - 7,897
     - 1,978
     - Sixteen job entries of 66 bits (1,056 flops)
   * - ``digest_collector``
     - 6,368
     - 2,642
     - Corner turn of 8 x 8 x 31 bits (1,984 flops), output beat (256),
       digest row (248)
   * - ``stream_ingest``
     - 2,993
     - 542
     - Beat register (256), leaf row (248)
   * - ``sequencer``
     - 1,600
     - 395
     - Load bus (248), constant (31), micro-op
   * - ``broadcast_stage``, two
     - 1,810
     - 896
     - One regional register of 448 bits each
   * - ``config_decoder``
     - 676
     - 111
     - Header fields and packet state
   * - SRAM wrappers, seven
     - 1,635
     - 795
     - Registered outputs of 128 bits (six) and 32 bits (one)
   * - ``reset_sync`` and the top module
     - 27
     - 5
     - Synchronizer and the logic's reset stage
   * - Total
     - 23,006
     - 7,364
     -

The flops alone are 7,364 of the 21,485 cells, more than half of the estimate.
The scheduler and the collector take 14,265 of the cells counted by module.
Their largest parts are set by the architecture, the sixteen job entries (Top,
Job table) and the corner turn of eight tiles' eight digest elements (Top,
Collector and output).

Tile outline
~~~~~~~~~~~~

Tile utilization is the area of the placed, scan-swapped standard cells, taps
included, over the tile core, measured on the placed database before the
clock tree. The specification fixes it at 52%. Scan swaps each DFFHQNx1
(0.292 um2) for an SDFHx1 (0.365 um2), which adds 0.073 um2 a flop. The tile's
floorplan script therefore sets the core area from the synthesized netlist as

   A_t = (A_synth + 0.073 N_ff + A_tap) g / 0.52

where A_synth is the cell area with plain flops, N_ff the number of flops,
A_tap the area of the taps and end caps, and g = 1.035 the growth of the cell
area through the placement repair. The die sets the core's aspect (Die and
spine), so that its width exceeds its height by D = 43.5 um. The core height
is

   H_core = (sqrt(D^2 + 4 A_t) - D) / 2,

rounded to whole rows, and the width is then rounded to whole sites. The core
sits m = 1.08 um inside the outline on each side, because rails on the edge of
a block lose their vias. The outline was fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Item
     - Release run
     - Formula
   * - Synthesized cells A_synth
     - 3,692.4 um2
     -
   * - Scan swap, 3,530 flops
     - 257.3 um2
     - 0.073 N_ff
   * - Taps and end caps, 1,105 cells
     - 32.2 um2
     -
   * - Tile core A_t
     - 7,926.3 um2
     - (A_synth + 0.073 N_ff + A_tap) g / 0.52
   * - Tile core
     - 113.346 x 69.930 um (259 rows)
     - H_core, then A_t / H_core
   * - Tile outline W_t x H_t
     - 115.506 x 72.090 um
     - core + 2m
   * - Placed cells, utilization
     - 4,097.7 um2, 51.70%
     - placed cells / A_t

Die and spine
~~~~~~~~~~~~~

With tile outline W_t x H_t, spine height S, channel width c and edge margin
e, the die is

   W = 4 W_t + 3 c + 2 e
   H = 2 H_t + S + 2 e

and the 2:1 outline (W = 2 H) ties the tile's aspect to the spine,

   W_t - H_t = D = (2 S + 2 e - 3 c) / 4.

The spine holds the SRAMs upright, 84 um tall for ``fakeram_256x128``, with
room for the grid and for pin access above and below, which needs about 100 um.
With S = 100 um, e = 2 um and c = 10 um this gives D = 43.5 um, which the
tile's outline takes to within its rounding (43.416 um). The top's floorplan
script reads W_t and H_t from the tile's LEF and sets
S = 2 W_t + 1.5 c - 2 H_t - e, raised to the SRAM height plus 6 um above and
below if it would be lower.
It rounds the die height up to whole rows (0.27 um), sets the width to twice
the height, and lets the east and west margins take up the rounding.

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - Size
     - From the formula
     - Release run
   * - Spine S
     - 99.832 um
     - 99.950 um, after the die height is rounded up to 919 rows
   * - Die W x H
     - 496.024 x 248.012 um
     - 496.260 x 248.130 um
   * - Core
     - die less 1.08 um on each side
     - 494.100 x 245.970 um
   * - Channel c
     - 10 um
     - 9.990 to 10.026 um between tile outlines
   * - East and west margins
     - e = 2 um, 2.118 um after the rounding
     - 2.124 and 2.106 um
   * - North and south margins
     - e = 2 um
     - 2.000 um

The tile positions are rounded to the placement grid, which moves the
channels and the east and west margins by up to 0.026 um.

Channels
~~~~~~~~

The channels between the tiles of a row are 10 um wide, inside the 12 um that
the specification allows for a plain channel. A channel holds the top's M5
straps of both rails, which come within 1 um of a tile, and 6 um of rows
between row halos of 2 um. The middle channel of the north row also carries
the clock trunk down to the spine.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers of its level,
so a port register's offset from that mean adds to or takes from its budget.
Sign-off holds each port register within 44.4 ps (5% of the period) of the
mean. The port delays, drivers and loads are tabulated in the integration
notes.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Ports
     - Outside
     - Cause
   * - Stream ports, ``func``
     - 400 ps
     - The statement of work's figure, because the NoC router abuts the block.
       Each stream input goes straight into a flop and each output comes from
       one, which leaves 461 ps inside for the wire between pin and flop, less
       the flop's setup or clock-to-output time.
   * - Tile ports, ``func``
     - 60%, 532.8 ps
     - Every tile port is registered at the tile's edge. The top's side carries
       the regional register's fan-out to four tiles along half the spine, and
       the tile's side only the port band. The top takes the larger share.
   * - Top scan ports, ``func``
     - 10%, 88.8 ps
     - The chip holds them in this mode, and their chains cross the spine to
       the far tiles (up to 450 um).
   * - Scan and stream ports, ``shift``
     - 40% at the top, 60% at the tile
     - The shift period of 10 ns leaves every chain several nanoseconds.
   * - ``rst_n``
     - One period
     - Asynchronous, into the first synchronizer flop only.

The third release run meets the stream budgets with +4.83 ps of setup on the
inputs and +27.2 ps on the outputs at SS. Its worst hold at FF, +9.89 ps, lies
on a path inside the top, and the outputs hold with +42.4 ps. The output
registers' clock gates lead the other registers by design (Clocking), and the
output port registers see the edge 14.9 ps before the mean at SS, which the
outputs' margin includes.

Clock insertion
~~~~~~~~~~~~~~~

The tile's own tree sets the top's insertion delay. The tile's registers see
the edge 311.8 ps after its clock pin at SS (269.2 to 344.6 ps) and 176.9 ps
after it at FF (151.3 to 196.9 ps), by the tile's clock report. The top's tree
runs from the clock pin at the centre of the north edge to the tile clock
pins, the farthest about 190 um along the spine and 174 um below the clock
pin. It then delays its own registers by the tile's delay beyond the tile
pins, so that both levels' registers see the edge together.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock pins
     - SS (ps)
     - FF (ps)
     - Source
   * - Tile clock pins
     - 430.6 to 468.9
     - 253.5 to 282.0
     - Clock report
   * - Top registers, mean (range)
     - 723.3 (683.4 to 763.8)
     - 425.4 (394.9 to 457.0)
     - Clock report
   * - Tile registers, mean (range)
     - 727.6 (663.5 to 777.4)
     - 424.8 (381.6 to 454.7)
     - Flat timing

Flat timing reads the tiles' registers 4.3 ps after the top's at SS and 7.4 ps
at FF, and a skew of 113.9 ps over all 35,604 registers at SS. It reads the
top's own registers at 723.3 ps at SS, as the clock report does, but at
417.4 ps at FF, 8.0 ps before the clock report's figure; the cause of that
difference at FF was not traced. The top's mean
arrival is the reference of the stream budgets, and the chip's tree balances
the block's clock pin against it (Giewont-MTB Integration Notes, Clock).

Static drop
~~~~~~~~~~~

The specification allows 2% of static drop per rail. A cell in a tile sees the
top's drop at the tile's pins plus the drop inside the tile, and the two levels
share the limit. The tile takes 10.05 mW of the block's 143.8 mW (workload, TT)
and is fed from the top's mesh along each of its M5 straps, 5.4 um apart. Its
path from pin to cell is short and gets the small share. The top's mesh carries
the whole block from bump sites 50 um apart. The top's analysis takes the bump
sites as ideal supplies, and the chip's grid up to them has no share.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Level
     - Share
     - Third release run, VDD
     - Third release run, VSS
   * - ``giewont_mtb``
     - 1.5%
     - 1.27%, 8.86 mV at ``u_tile_7``
     - 1.28%, 8.99 mV at ``u_tile_0``
   * - ``hash_tile``
     - 0.5%
     - 0.28%, 1.95 mV
     - 0.24%, 1.70 mV

The drops are at the 0.7 V of the analysis. The worst top and tile drops add
to at most 1.56%, 0.44% inside the limit. The power of the SRAMs rests on the
statement of work's 3 mW a macro, and these drops are therefore estimates.
