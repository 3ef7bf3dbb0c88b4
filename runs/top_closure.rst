Top closure, first pass: grid, port registers, slew and the tile's hold budget
==============================================================================

This pass builds the top on the mended tile views (slew tables, the tile's own
OCV and a 320 ps limit on the inputs) and takes up the release run's open
items at the stages that cause them. The release run of ``make signoff``
(``runs/release_run.rst``, commit ``f740410``, build rel7) is the reference.

Power grid for the router
-------------------------

Grid C put the core's M5 straps every 2.7 um, and its via stacks down to M2
doubled the V2 to V4 shapes that the detailed router sees (161,835 against
81,867 at 5.4 um). The fourth pass's router took half as long again as the
third's (``runs/top_route4.rst``). The cluster that needed the denser straps
sits in a channel between two tiles, so the grid now keeps 5.4 um in the spine
and at the edges and adds the in-between straps only across the channels
(``flow/scripts/top_pdn.tcl``). On the release run's routed top, with its grid
ripped up and built again this way, ``signoff run --only ir`` passed:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop VDD
     - worst drop VSS
     - mean drop VDD
     - mean drop VSS
   * - C, 2.7 um throughout (release run's sign-off)
     - 1.26%
     - 1.28%
     - 0.93 mV
     - 0.90 mV
   * - 5.4 um, 2.7 um across the channels (probe)
     - 1.26%
     - 1.28%
     - 1.08 mV
     - 1.06 mV

Both worst points lie inside tiles (``u_tile_7`` for VDD, ``u_tile_0`` for
VSS), which the M8 straps above them feed. Among the top's own cells the worst
VDD drop rises from 4.76 mV (``input65`` at the top of a channel) to 7.36 mV
(``clkbuf_leaf_25_clock_spine`` in the spine, 1.05%), and the worst VSS drop
from 4.61 mV to 5.24 mV, against the limit of 10.5 mV (1.5%). The probe keeps the release run's signal routes and placement, so it
reads the grid against that run's currents. The router's time on this grid is
measured by the build below.

Port registers on their own clock leaves
----------------------------------------

Sign-off holds every register on a port path within 44.4 ps of the mean clock
arrival at every corner. In the release run one register (``status_sent``) was
2.6 ps late at SS, behind clock cells that were already LVT; before it, the
fourth pass had 21 ``out_data`` registers early, which the threshold-voltage
ECO then moved. Both came from the tree: the clock align step delays early
branches toward the 90th percentile of the arrivals, the output registers'
gates lead that by ``TOP_CLOCK_LEAD``, and nothing moved a register whose leaf
came out late.

After the align step the tree step now runs ``flow/scripts/top_port_clock.tcl``.
Every port register outside 30 ps of the mean at SS or FF, on the placement
estimate, moves to the leaf within 25 um, under the same clock gates, whose
sinks sit nearest the mean at both corners; one that is early at both corners
and that no leaf serves gets a clock buffer of its own. The lead of the output
gates is cut from 20 to 10 ps, since at 20 ps the ``out_data`` registers sat
33 to 38 ps ahead of the mean on the tree's estimate of the release top.

Run on the release top's tree (``4_cts.odb`` of build rel7) the step found 63
port registers outside 30 ps, ``status_sent`` among them at +56.1 ps (SS) and
+35.3 ps (FF), and moved it to a leaf at +0.9 ps. On this pass's first build
it moved 7 registers on grid C and 2 on the lighter grid below, and left none
outside 30 ps either time; on the build on the rebuilt tile it moved 96. At
global route the first build's estimate had 17 of them more than 30 ps from
the mean, the ``out_data`` registers up to 35.3 ps early at SS, all inside
sign-off's 44.4 ps.

The same step after global route, on the routed tree's estimate, stopped the
stage three times with ``EST-0104`` (inconsistent parasitics state): once when
it buffered a clock pin, and twice after it had only moved clock pins, with
the parasitics estimated inside the incremental route and, in a trial on a
copy, before it. It runs after the tree alone.

Slew after the timing repairs
-----------------------------

The release run's routed top kept two pins over the 320 ps limit at SS. The
slew repair after global route had run on an estimate with the layer
capacitance raised by a fifth, but the timing repairs and the hold patch after
it change nets again, and no repair looked at slew after them. It now runs once
more at the end of the global-route stage, on the same raised estimate. On
this pass's first build it found 27 pins over the limit there, which it mended
with 46 buffers and 5 resized cells in 67 s:

.. code-block:: text

   [INFO RSZ-0034] Found 573 slew violations.
   [INFO RSZ-0038] Inserted 1017 buffers in 532 nets.
   ...
   [INFO RSZ-0034] Found 27 slew violations.
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 46 buffers in 26 nets.

The tile's hold budget on its inputs
------------------------------------

Flat timing's worst setup path into a tile (``runs/flat_timing.rst``) spends
183.2 ps at SS in four hold buffers just inside the tile pin. The tile's hold
repair put one to five buffers behind every one of its 327 inputs (three or
more behind 288 of them), because the tile's constraints gave every input a
hold budget of 0 ps after the mean clock arrival. The top drives each of them
from a register of its own, through its clock-to-output and a wire, and flat
timing at FF had every path into a tile but four scan paths at least 39 ps
over its hold. The functional inputs now get 25 ps in both modes, and the scan
inputs keep 0 ps. The top's timing on the tile's views holds the rest, and
repairs it on the top's side where a path needs it.

The tile was built again at four threads with its outline kept:

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - rebuilt tile
   * - hold buffers from the repair after the tree
     - 2,228
     - 1,545
   * - instances (final report)
     - 32,215
     - 31,515
   * - cell area
     - 4,565.5 um2
     - 4,514.3 um2
   * - setup at the final report
     - +17.90 ps
     - +17.86 ps
   * - hold at the final report
     - +2.52 ps
     - -0.06 ps
   * - sign-off slack, setup at SS / hold at FF
     - +17.9 / +4.8 ps
     - +17.9 / +2.4 ps

Its first sign-off failed hold in shift mode only, at -18.3 ps at FF on
``uop_const[3]`` into ``u_ctrl/row_constant[3]``, because the shift mode's
constraints still gave the functional inputs 0 ps while the flow had repaired
them against 25 ps, and its sdc check failed on the same inputs, since the
tile's sign-off configuration still held every input's earliest change to
0 ps after the mean. That run was stopped after 22 checks (20 passed,
DRC, gatesim, mutants and the drop not reached). With the shift mode's budget
matched and the configuration's port entries at 25 ps for the functional
inputs and 0 ps for ``scan_in``, ``signoff run --only
slack,sdc,constrained,exceptions`` on the rebuilt tile passed all four.

The top was then built on the rebuilt tile's views with this pass's flow
(build s9b2). After the tree it held setup +10.3 ps and hold +12.5 ps, and
the port-register step had moved 96 registers (2 on the first build). At
global route the setup and hold repair found 1,510 endpoints with hold
violations against 634 on the first build, the worst on scan paths between
SRAM read-data registers (-62.7 ps at ``u_digest0_low.read_data[57]`` ``SI``)
and on ``u_stream_ingest.beat[179]``, where the repair stayed for 130 of its
rows; none of the rows it printed was a path into a tile. After their repair
the incremental global route ended congested (``GRT-0115``), and the next
parasitic estimate stopped the stage:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

This build differs from the first in three inputs, the tile's budget, the
fitted clock-to-output arcs of its views and a tree on which the port-register
step moved many more registers, and the run does not tell which of them raised
the hold count. Until a build separates them the budget is back at 0 ps in both
modes and in the tile's sign-off configuration, the flow whose global route
ended with no overflow. The tile's share of the flat-timing miss is left to the top's
repair on the mended views, which on the first build held setup into the tiles
at +12.6 ps on the global routes (``u_tile_3/load_data[98]``).

The router on the lighter grid
------------------------------

A first build of this pass (build s9: the release run's tile with the mended
views, this pass's top flow) reached global route with no overflow, setup
-0.07 ps and hold -14.6 ps at FF on the global routes (release run: +10.3 ps
and +10.4 ps). The hold miss is a scan path between two SRAM read-data
registers (``u_digest0_low.read_data[95]`` into ``u_digest1_low.read_data[100]``
at ``SI``), which the hold patch left because the input of the buffer that
drives the endpoint has less setup slack than the patch's reserve of 80 ps. A
version of the patch that then puts the delay cell at the endpoint itself was
tried on that build's global-route database with placement parasitics: it
added 1,114 delay cells, and some of them went ahead of register clock pins,
so it was not taken into the flow. The miss stays open for the next build.

Its detailed route ran at twelve threads, beside other runs that kept the
machine over its 15 cores, so its wall times are longer than a quiet run's and
its processor times are the figure to compare. The first pass left 11,318
violations in 8 h 10 min of processor time (66.7 min), against the release
run's 14,049 in 8 h 23 min (55.1 min):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   release run, grid C, first pass
   Metal Spacing      115    193      0   1278      0    359      0    333      0    230      0     54
   Recheck             13   2067      0   1620      0    831      0    313      0    121      0     42
   Short                0    641     21    299     11    321     50    355      3     84     15     51
   eolKeepOut           0   1896      0    320      0    864      0    144      0     26      0     18
   this pass, 5.4 um with the channels at 2.7 um, first pass
   Metal Spacing      110    167      0    752      0    306      0    283      0    203      0     47
   Recheck             13   2077      0   1323      0    421      0    230      0     92      0     25
   Short                0    607     23    247     14    242     38    251      3     83     19     47
   eolKeepOut           0   1677      0    291      0    484      0    126      0     22      0     29

The router saw 91,215 V2 shapes, against 161,835 on grid C. The violations
fell most on M3 and M4 (spacing on M3 by 41%, rechecks and end-of-line
keep-outs on M4 by half), where the M2 to M5 via stacks put their pads, while
those on M2, at the cells' pins, stayed where they were. The first pass's
processor time hardly moved. The second pass left 1,417 violations (release
run 1,747) in 12 h 27 min of processor time (78.7 min), against 10 h 58 min
(61.6 min). With more threads than cores, processor time grows too, so neither
figure of this build is clean, and the grid's effect on the router's time is
not shown. The router was still in its third pass when this record was
written.

Not yet run
-----------

No release run of ``make signoff`` has built this pass's flow. The first
build's detailed route was still running when this record was written, so
its routed slew, port skew, hold, flat timing and the router's total time are
not known, nor whether the 27 slew pins that the second slew repair mended stay
mended once routed. The tile's 25 ps budget is not in the flow (above). The
routing ECO is still untested past its router's first tenth. The hand-off
(``runs/handoff.rst``) has been built from the release run only.
