Top clock tree (trials)
=======================

The top's tree was tried on the placed top against provisional tile views. No
routed top exists yet.

.. list-table::
   :header-rows: 1

   * - trial
     - tile view
     - result
     - cause and fix
   * - 1
     - placed tile
     - 847 delay buffers, mean register latency 3.3 ns, ``out_data`` slack -3,455 ps
     - the placed tile's clock net is unbuffered (1,678 ps insertion), and the
       tree balanced the top to it; views now come from the tile after its tree
       (214 ps slow, 128 ps fast)
   * - 2
     - tile after its tree
     - stream port registers up to 80.5 ps early
     - the builder's delay estimate disagrees with placement timing;
       ``flow/scripts/top_clock_align.tcl`` adds a buffer a pass at each early
       leaf net (worst port register then -18.7 ps slow, -20.9 ps fast)
   * - 3
     - same
     - repair at -780.6 ps on ``u_tile_3/scan_en``
     - the flow leaves ``scan_en`` free for hold repair and so timed its setup;
       the flow's branch of the func SDC removes that setup check (sign-off
       holds ``scan_en`` at 0 and never reads the branch)
   * - 4
     - same
     - 6,857 hold buffers, RSZ-0060, hold -116.4 ps
     - tile clock pins reached their flops up to 72 ps before the top's mean;
       the alignment script also delays each tile clock pin
   * - 5
     - same
     - 6,839 hold buffers, hold -83.7 ps, setup -205.4 ps at tile scan inputs
     - gate branches spread from 611 to 750 ps, each tight within itself, and
       5% derates on about 400 ps of unshared tree; aligned every gate and leaf
       to the 90th percentile and freed the HB delay cells for hold repair
   * - 6
     - same
     - setup -78.4 ps (9 endpoints), hold +9.2 ps with 445 hold buffers; mean
       arrival 715.4 ps slow, 409.0 ps fast
     - open: the input beat register's clock gate takes its enable from
       ``in_valid`` with the 400 ps budget, and the gate's clock runs ahead of
       the register mean

Still open after these trials: the scan-input paths that cross up to 350 um
of spine from the west edge leave 85 ps after the 40% budget outside the block
and the tile's own setup at its pin.

Both open items were then answered in the RTL and the constraints, not by the
tree. The beat register loads through a plain enable in place of its clock
gate, ``in_valid`` and ``in_ready`` moved to the middle of the input bus, and
the scan ports get the whole period in the functional mode, where the chip
holds them. No trial of this record was run again after these changes.
