Top clock tree, routing and first sign-off
==========================================

The top was built from synthesis to GDS with ``make top-bumps top-cts`` at
four threads and ``make top-final top-image`` (detailed routing at eight), on
the routed tile's views (try 3 of ``runs/tile_route.rst``). Sign-off then ran
in full with ``signoff run signoff/giewont_mtb.toml --record -j 8``, and the
project's own checks with ``make check-own``. Several checks fail. Each miss
stands in ``signoff/pending`` with its figure, and none of them needs an RTL
change.

Stream input
------------

In the first tree trials the ingest's beat register sat behind a clock gate
whose enable came from ``in_valid``. The gate's clock pin leads the 256
registers below it, and ``in_valid`` arrives 400 ps into the cycle, so the
enable path missed by 107.6 ps after the tree. The register now loads through
a plain enable. That path then missed by 50.6 ps in the tree stage's repair,
because ``in_valid`` entered at the east end of the input bus and had to reach
registers up to 240 um away. ``in_valid`` and ``in_ready`` moved to the middle
of the bus (``flow/scripts/top_pins.tcl``):

.. list-table::
   :header-rows: 1

   * - stage
     - beat gate
     - plain enable, pin at the end
     - plain enable, pin in the middle
   * - placement, ideal clock
     - -255.9 ps (before repair)
     - -138.5 ps
     - -87.1 ps (an output path)
   * - after the tree and repair
     - -107.6 ps
     - -27.6 ps
     - -2.05 ps

Clock tree and global route
---------------------------

The tree stage copies the 89 clock gates that drive more than 32 registers,
aligns every register branch to the tiles' insertion delay and repairs with
the SDC read again. Global route has no overflow (14.3% usage, M2 24.1%, M4
24.0%, M7 2.5%). Its repair left one hold endpoint, ``beat[2]`` at -2.74 ps,
because the resizer buffers the register's D net, which the ``in_valid``
enable shares, and gives up (RSZ-0064). ``flow/scripts/hold_patch.tcl`` puts a
delay cell at the input of the cell that drives such an endpoint instead.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - mean arrival slow / fast
     - time
   * - clock tree (3,106 hold buffers)
     - -2.05 ps
     - +8.88 ps
     - 757.8 / 441.7 ps
     - 4.2 min
   * - global route with repair and hold patch (one delay cell)
     - -1.37 ps
     - +10.01 ps
     - 791.2 / 464.8 ps
     - 19.4 min
   * - detailed route
     - 
     - 
     - 
     - 112 min, 24 GB

Detailed routing went from 13,709 violations after the first pass to 1,490,
800, 18, 9, 9 and 0, and took 1 h 52 min at eight threads. The routed top
has 31,372 cells besides fill, none of them SLVT, and 760 mm of wire.

Sign-off
--------

The flow's final report read -25.9 ps at ``beat[223]``, but it times the input
ports from the reference register chosen at global route, 50 ps above the
extracted mean (704.4 ps slow). Sign-off reads the SDC afresh. Its verdict:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, design, structure, crossings, grid, equiv,
       parasitics, bench, corners, coverage, power, exceptions, constrained,
       sdc, macros, routing, gatesim, rtl, mutants
     - pass
   * - slack
     - output setup -22.7 ps at ``out_data[251]`` (2 of 350 endpoints); every
       other group passes, hold included
   * - electrical
     - 86 pins over the 320 ps slew limit at SS (worst 425.6 ps), 2 at TT, 1 at
       FF; ``scan_out[91]`` has no port buffer
   * - clocks
     - port skew 58.5 ps at SS against 44.4 on 5 output registers; clock slew
       122.7 ps at TT against 60 on 24 register clock pins
   * - lvs
     - 1,040 n-wells reach no tap, all at x = 57.75 um inside north tiles
   * - ir
     - VDD 19.9%, VSS 9.07% against 1.5%

The misses fall into four classes. Long data nets were repaired against
global-route capacitance, which reads low against extraction, as it did in the
tile, where the hook now scales it by 1.2; the top's hook does not yet. The
output registers under the collector's gate copies are clocked late and some
hang on long clock stubs, which gives the port skew, the clock slew and the
output setup miss together. The top's grid does not reach the edge rails of
the spine rows next to the tiles, so the drop lies along the spine's top row
(VDD) and bottom row (VSS). The n-well fault sits in the tiles' part of the
merged GDS, and its cause is not traced.

Own checks
----------

``make check-own`` on the same databases: the placed tile's utilization is
51.70% (4,097.7 um2 of cells in 7,926.3 um2), the four-state simulation has no
unknown control output in 11,384 cycles, the SLVT share is 0.41% in the tile
and 0% at the top, and the tile's nine chains shift. Flat timing in the
functional mode misses setup at SS by 20.8 ps (the output paths above) and
hold at FF by 27.7 ps (total -128.6 ps) on ``scan_in`` paths into the tiles,
where the tile's registers are clocked up to 76 ps after the top's mean. The
top's scan shift first failed to build, because both levels name their
netlist ``6_final.v`` and the script's copies overwrote each other; that is
fixed in the script.
