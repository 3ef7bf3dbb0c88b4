Giewont-MTB Interface
=====================

``giewont_mtb`` takes packets on a 256-bit input stream and returns digests
and status beats on a 256-bit output stream. Both streams use a valid/ready
handshake on ``clk``. A packet is a header beat followed by its data beats. A
tree packet carries the leaves of one tree, and a constant packet carries the
224 round constants. For each header the output stream carries one status
beat, and for a complete tree the status beat follows the tree's digests.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 28 42

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk`` or ``shift_clk``
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Asynchronous
     - Reset, active low, through a two-flop synchronizer
   * - ``in_valid``
     - in
     - 1
     - Registered at the pin
     - A beat is on ``in_data``
   * - ``in_ready``
     - out
     - 1
     - From a flop, gated by the synchronized reset
     - The block takes a beat at this edge if ``in_valid`` is high
   * - ``in_data``
     - in
     - 256
     - Registered at the pin
     - Input beat, lane n in bits [32n + 31 : 32n]
   * - ``out_valid``
     - out
     - 1
     - From a flop, gated by the synchronized reset
     - A beat is on ``out_data``
   * - ``out_ready``
     - in
     - 1
     - Registered at the pin
     - The sink takes the beat at this edge if ``out_valid`` is high
   * - ``out_data``
     - out
     - 256
     - From flops
     - Output beat, lanes as on ``in_data``
   * - ``scan_en``
     - in
     - 1
     - Held 0 in ``func``, 1 in ``shift``
     - Scan shift enable, also SE of the clock gates
   * - ``scan_in``
     - in
     - 92
     - ``shift_clk``
     - Chain inputs. Bit 9t + c is chain c of tile t (t = 0 to 7, c = 0 to
       8). Bits 72 to 91 are the top's 20 chains.
   * - ``scan_out``
     - out
     - 92
     - ``shift_clk``
     - Chain outputs, numbered as ``scan_in``. The RTL ties them low and the
       flow stitches them.

No input reaches an output through logic alone. The port budgets are given in
the integration notes.

Handshake
---------

A transfer happens at a rising edge of ``clk`` at which valid and ready are
both high. The rules below hold on both streams.

1. ``in_ready`` does not depend on ``in_valid`` or ``in_data`` in the same
   cycle, and ``out_valid`` and ``out_data`` do not depend on ``out_ready`` in
   the same cycle.
2. The source may raise or drop ``in_valid`` in any cycle and may change
   ``in_data`` in any cycle. The block reads ``in_data`` only at an edge where
   a transfer happens.
3. Once ``out_valid`` is high, it stays high and ``out_data`` stays unchanged
   until the beat is taken. Only a reset drops ``out_valid`` earlier.
4. ``in_ready`` may be low for any number of cycles, and ``out_ready`` may be
   low for any number of cycles. Nothing is lost while either is low.

Input packets
-------------

A beat with ``in_data[255]`` set is a header. Bit 255 is bit 31 of lane 7,
which no canonical element sets, so a data beat never looks like a header and
framing is found again at the next header after any error.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Values
   * - 255
     - marker
     - 1
   * - 254:252
     - type
     - 0 tree, 1 constants, 2 to 7 bad header
   * - 251:248
     - k
     - Tree of 2^k leaves, 0 to 8. 9 to 15 is a bad header. Ignored for
       constants.
   * - 247
     - all_digests
     - Tree: 1 for every digest, 0 for the root alone. Ignored for constants.
   * - 246:16
     - reserved
     - Ignored
   * - 15:0
     - tag
     - Returned in the status beat

Data beats
~~~~~~~~~~

A data beat has bit 255 clear and holds eight lanes, lane n in bits
[32n + 31 : 32n].

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Packet
     - Data beats
     - Lane n of beat b
   * - Tree (type 0)
     - 2^k
     - Element n of leaf b
   * - Constants (type 1)
     - 28
     - Round constant c[8b + n]

In each data beat of an accepted packet, a lane x at or above p is
replaced by x mod p and counted. That is x - p for p <= x <= 2^32 - 3, and 0
or 1 for x = 2^32 - 2 or 2^32 - 1. In lane 7 only x = p can occur. The count
is the number of such lanes over the packet's accepted data beats, so one beat
can add up to 8.

Constants-valid flag
~~~~~~~~~~~~~~~~~~~~

A tree header is taken as a tree only while the constants-valid flag is set.
Reset clears the flag. The first constant of a packet clears it when it is written (the header
does not), and the 28th beat sets it once written. A tree header while the flag
is clear gets NO_CONSTANTS.

Output beats
------------

Digest beat
~~~~~~~~~~~

Lane e holds element e of the digest in bits [32e + 30 : 32e]. Bit 31 of each
lane is 0, so ``out_data[255]`` is 0 in a digest beat.

Status beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Value
   * - 255
     - marker
     - 1
   * - 254:252
     - type
     - As received
   * - 251:248
     - k
     - As received
   * - 247
     - all_digests
     - As received
   * - 246:244
     -
     - 0
   * - 243:240
     - code
     - Status code
   * - 239:48
     -
     - 0
   * - 47:32
     - count
     - Reduced lanes in the packet's accepted data beats, 0 for BAD_HEADER
       and NO_CONSTANTS
   * - 31:16
     -
     - 0
   * - 15:0
     - tag
     - As received

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 7 17 44 32

   * - Code
     - Name
     - Cause
     - Following beats
   * - 0
     - OK
     - The packet was complete
     - Taken normally
   * - 1
     - BAD_HEADER
     - Type 2 to 7, or a tree with k above 8, whatever the constants-valid
       flag
     - Discarded up to the next header
   * - 2
     - TRUNCATED
     - A header arrived while the packet was open. The new header is then
       decoded normally.
     - Belong to the new header
   * - 3
     - NO_CONSTANTS
     - A tree header while the constants-valid flag is clear
     - Discarded up to the next header

Output order
------------

Each header gives one status beat, and status beats leave in header arrival
order, whatever the type or code. A tree with code OK emits its digests before
its status beat. With all_digests set, these are the levels in order from
level 0 to the root (level k), each level in index order, 2^(k + 1) - 1 beats
in all. With all_digests clear, the root alone is emitted. A one-leaf tree
gives one digest beat either way. An errored tree, a constant packet and a
bad header give their status beat alone. A tree that finishes hashing before an
older one still waits for the older one's status beat.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Constant packet while trees are in flight
     - The header is accepted when a job entry is free. Its data beats are not
       accepted (``in_ready`` low) until all trees accepted before it have
       finished hashing. Those trees use the old constants, and trees after
       the packet use the new ones. All status beats still leave in arrival
       order.
   * - Header while a packet is open
     - The open packet gets TRUNCATED, and the new header is decoded normally.
       A cut-short tree emits its status beat alone, with the count of its
       accepted beats.
   * - Constant packet cut short
     - TRUNCATED. The constants already written stay in place. If at least one
       data beat was written the constants-valid flag stays clear, so the next
       tree gets NO_CONSTANTS until a complete constant packet arrives. A
       constant packet cut short before its first data beat leaves the flag
       and the constants as they were.
   * - Tree header before any constants
     - After reset, or after a cut-short constant packet, a tree header gets
       NO_CONSTANTS with count 0, and its leaf beats are discarded.
   * - Job table or row blocks full
     - A header of any type enters the job table only when one of the 16
       entries is free, and a tree header only when an aligned block of its
       size is free as well. Both are freed when the oldest packets' status
       beats leave. A header taken while no entry or block is free is held in
       the beat register, with ``in_ready`` low, until they are. While all 16
       entries are taken, ``in_ready`` rises only in the cycle after one in
       which a data beat was offered with ``in_ready`` low. Data beats are then
       taken at most every other cycle, and a source that drops ``in_valid``
       while ``in_ready`` is low sees no ready until a status beat leaves,
       even in the middle of a tree. Leaf beats of a tree in the job table
       always have rows.
   * - Output stalled with trees in flight
     - Nothing is lost and nothing is overwritten. Hashing stops when the next
       level would overwrite rows not yet emitted, the input stops when job
       entries or blocks run out, and both resume when ``out_ready`` returns.
   * - Data beats outside a packet
     - A data beat after a complete packet, after BAD_HEADER or NO_CONSTANTS,
       or with no header since reset is discarded with no status and no count.
   * - Lanes at or above p
     - Reduced and counted in data beats of accepted packets only. Header
       lanes are not data and are not reduced. Discarded beats are not
       counted.
   * - Reserved header bits, and k or all_digests of a constant header
     - Ignored. k and all_digests are returned in the status beat as received.
   * - SRAM ports
     - Leaf writes, tile loads, digest writes, output reads and constant
       accesses share single-port SRAMs. The order in which the top serves
       them is free and shows only as timing at the ports. A row is never read
       before it is written, nor overwritten before its parent has read it and
       the output path has emitted it. The constant SRAM is written only while
       no tree is being hashed.
   * - Nodes of several trees in one batch
     - Which tile hashes which node is free and is not visible at the ports.

Reset at the ports
------------------

``rst_n`` must be low for at least the minimum reset length of the
specification. The synchronized reset asserts two or three rising edges after
``rst_n`` falls and releases two or three rising edges after it rises. Edges
below are the rising edges of ``clk``, counted from the first edge after
``rst_n`` falls and from the first edge after it rises.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Edges
     - Transfers
   * - Edges 1 and 2 after the fall
     - Can complete. An input beat taken there is lost to the reset. An
       output beat taken there is a beat of the stream before the reset.
   * - Edge 3 after the fall
     - Can complete only if ``rst_n`` fell inside the setup window of edge 1
   * - Edge 4 after the fall to edge 2 after the rise
     - None. ``in_ready`` and ``out_valid`` are low.
   * - Edges 3 and 4 after the rise (to edge 5 with a late release)
     - None. ``in_ready`` is low, because the top's logic leaves reset one
       edge after the synchronizer.
   * - Edge 5 (edge 6 with a late release) and later
     - Can complete once ``in_ready`` is high. ``in_ready`` is first high in
       the cycle that ends at edge 5 (edge 6).

The reset clears all packets in flight. An open packet gives no status, and
output that had not left is dropped. The output beats before the reset are
therefore a prefix of the outputs that the stream sent before the reset would
have given. After the reset the block starts afresh, and its outputs follow
from the beats sent after the reset alone.

The first beat taken after the reset is the first beat of the new stream and
is decoded normally. A header there is taken, a data beat there is
discarded as outside a packet, and a tree header there gets NO_CONSTANTS
because reset cleared the constants-valid flag.

Hash tile ports
---------------

All ports of ``hash_tile`` are registered inside the tile at its edge, and the
micro-op, load and reset inputs reach all eight tiles in the same cycle. The
fields of ``uop_code``, the latencies and the rules that the micro-op program
must meet are given in the specification (Hash tile, Micro-op and Micro-op
timing).

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 22 48

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk`` or ``shift_clk``
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Registered at the edge
     - Synchronous reset, active low, from the top's reset stages
   * - ``uop_valid``
     - in
     - 1
     - Registered at the edge
     - Qualifies the enables in ``uop_code``
   * - ``uop_code``
     - in
     - 34
     - Registered at the edge
     - Micro-op (``uop_t``)
   * - ``uop_const``
     - in
     - 31
     - Registered at the edge
     - Constant added to the MDS row issued in the same micro-op
   * - ``load_valid``
     - in
     - 1
     - Registered at the edge
     - This tile's load strobe
   * - ``load_half``
     - in
     - 1
     - Registered at the edge
     - 0 loads bank elements 0 to 7, 1 loads bank elements 8 to 15
   * - ``load_data``
     - in
     - 248
     - Registered at the edge
     - Element i of the half in bits [31i + 30 : 31i], shared by all tiles
   * - ``digest_valid``
     - out
     - 1
     - From a flop
     - A digest element is on ``digest_data``
   * - ``digest_data``
     - out
     - 31
     - From flops
     - Digest elements 0 to 7, one a cycle, in order
   * - ``scan_en``
     - in
     - 1
     - Held 0 in ``func``, 1 in ``shift``
     - Scan shift enable, SE of the clock gates
   * - ``scan_in``
     - in
     - 9
     - ``shift_clk``
     - Chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 9
     - ``shift_clk``
     - Chain outputs, tied low in the RTL and stitched by the flow
