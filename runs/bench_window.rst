Bench window and gate-level start
=================================

Assertions before reset
-----------------------

The sign-off run on a copy of the second routed tile (see Tile routing)
failed gate-level simulation in every run, on the synthesized and the final
netlist, from the third random start and from all ones:

::

   [2000] %Error: digest_collector.sv:381: Assertion failed in giewont_mtb_tb.dut.u_digest_collector: 'assert' failed.

The assertion holds the tiles' ``digest_valid`` bits equal. A gate-level run
starts from random or all-ones flops, where the reset synchronizer can start
released, so the design's assertions judged the tiles before reset had reached
them. The RTL was not at fault. The bench now switches assertions off at time
0 and on again after the first 12 edges of reset, before ``rst_n`` rises.

Window bias
-----------

The window used to run from the first tree's status beat to the last, over
the permutations of every tree but the first. In the RTL the first batch of a
stream of one-leaf trees holds eight trees and that of two-leaf trees four,
because a part-full batch is held while leaves stream in. Their status beats
leave together, and the trees hashed with the first were counted in a window
that opened after they were done. ``stream_1`` read 591 and ``stream_2`` 655
against the model's 707 and 714. The model starts its first batch with the
first tree alone, so the bias showed in the bench only.

The window now opens at the last status beat of the first burst, a burst
being status beats at most 2,048 cycles apart, and counts the trees after
it. The model and the bench apply the same rule. A run now fails when its
figure is more than 10% away from the model's, in either direction, where it
used to fail only when 10% slower.

The workload used to be two 256-leaf trees, with the second in the window.
Its first tree is now a one-leaf tree. A 256-leaf tree owns every row and waits
for the tree before it to leave whatever its size, so the window and the
figure are unchanged, and the workload's simulated time falls from 650 to
330 us. ``stream_4`` was shortened from 16 trees to 12.

Results
-------

Figures are cycles per permutation, the model's in parentheses.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``workload``
     - 715 (715)
     - 715 (715)
   * - ``stream_128``
     - 695 (695)
     - 695 (695)
   * - ``stream_16``
     - 714 (714)
     - 714 (714)
   * - ``stream_4``
     - 686 (685)
     - 711 (712)
   * - ``stream_2``
     - 655 (714)
     - 725 (714)
   * - ``stream_1``
     - 591 (707)
     - 692 (707)
   * - ``mixed_256_4``
     - 716 (716)
     - 716 (716)
   * - Largest over the runs
     - 716
     - 725
   * - Run time, eleven runs alone, quiet machine
     - 38.6 s
     - 30.2 s
   * - Run time under ``signoff run -j 4``
     - 41.8 s
     - 37.5 s

The ``stream_4`` figures before the change are for its earlier 16 trees.

Tile mutant survivor
--------------------

Mutants of the tile on the new bench caught 26 of 30 in the draw over all
modules, exactly the bar, with the same four survivors as before (three in the
register file's port C and port A read multiplexers, one in the constant
adder). The control draw caught 19 of 20, against 20 of 20 before. The new
survivor is

::

   survivor 94 (control): rtl/mul_reduce.sv:100: u_mul.staged_valid stuck at 1

Before, ``reset_transfer`` caught it with a wrong digest in its 12th segment.
Sign-off now starts each mutant run from all ones (``+verilator+rand+reset+1``
on its command line, which the earlier runs lacked). The mutant's bench was
run again by hand with ``+test=reset_transfer +signoff_mutant=94``. From all
zeros it fails with the same wrong digest, from all ones it passes, and from
all zeros without the mutant it passes. From zeros the stuck valid can write
the stage's zero into entry 0 before the first multiply. From all ones the
stage's destination is 63, which is no entry, and after the first multiply it
only writes the last product back into its own entry. No run answers this
mutant yet.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/giewont_mtb.toml --only lock,design,bench``, before
     - pass, figures 715, 591 to 716, 41.8 s of runs
   * - The same, after, at ``-j 2``
     - pass, figures 715, 692 to 725, 37.4 s of runs on a loaded machine
   * - Top coverage and mutants, after
     - pass, lines 99.7%, branches 99.4%, mutants 28 of 30 and 18 of 20
   * - Tile lock, design, bench, coverage and mutants, after
     - pass, lines 99.0%, branches 95.8%, mutants 26 of 30 and 19 of 20
   * - Tile gate-level runs on the synthesized and routed netlists of try 3
     - pass, all eleven runs from three random starts and all ones
   * - Top gate-level runs on the synthesized netlist
     - pass, all eleven runs from three random starts and all ones
   * - Mutant 94 of the tile, ``reset_transfer``, from zeros and from ones
     - fails from zeros, passes from ones

The top's gate-level runs on a routed netlist could not run, since the top
has no routed database yet, and sign-off reports that as an error. The quiet
machine times were not measured again for this record.
