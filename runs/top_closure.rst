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

Top closure, second pass: hold on scan inputs, the views' derates, the router's time
====================================================================================

This pass routes the first build of the pass above to the end (build s10: the
release run's tile with the mended views, the first pass's top flow up to
global route) and takes up the items that it left open.

Hold on scan paths between SRAM read-data registers
---------------------------------------------------

The hold patch reads a failing path's pins from the endpoint back. It took the
third pin as the input of the cell that drives the endpoint, but on a path of
one net, a register's output straight into the next register's ``SI``, the
third pin is the launching register's clock pin, whose setup slack is that of
all its paths. The patch therefore skipped the path at
``u_digest1_low.read_data[100]`` (``SI``), -14.6 ps at FF on the global routes,
where the capture clock arrived 103.4 ps after the launch clock (450.9 against
554.3 ps). The patch now never puts a delay cell on a clock pin, and where the
driver's input is a clock pin or lacks the 80 ps setup reserve, it puts the
cell at the endpoint, if the endpoint keeps the reserve
(``flow/scripts/hold_patch.tcl``). On the first build's global-route database
with global-route parasitics, a script that runs the stage's two patch calls
again added 10 delay cells and took hold at FF from -14.6 to +25.0 ps, with
setup unchanged at -0.07 ps. The routed build below carries that patch; a
build of the flow makes it inside the stage, before the last slew repair.

Derates on the views' output arcs
---------------------------------

The top's cell derates reach the tile's clock-to-output arcs, so the arcs
that the first pass fitted to the tile's derated arrivals counted the derate
twice, and at FF gave hold at the top 5% of the arc too much. They are now
fitted to arrivals without the derates (``runs/tile_views.rst``, Derates on
the output arcs). The routed build below has the mended views from before that
fit, whose arcs are ``write_timing_model``'s own, within 1% of the new ones.

Global route that ends congested
--------------------------------

The build on the tile with the 25 ps input budget stopped because an
incremental route after the hold repair ended congested and the next estimate
found no routes (``EST-0005``). Each incremental route of the stage is now
followed by an estimate, and on ``EST-0005`` the stage routes the whole design
again. With the first estimate made to fail on the first build's global-route
database, the stage routed again in under four minutes and went on (hold
+11.6 ps, setup -1.2 ps on the new routes).

The router on a quiet machine
-----------------------------

The first build's detailed route was run again on the patched global-route
database, at twelve threads, with nothing else on the machine but runs of at
most three cores (the tile's views, a hand-off, a one-core lvs run and short
scripts):

.. list-table::
   :header-rows: 1

   * - pass
     - release run (beside other runs)
     - this build (quiet)
   * - pin access
     - 3 min 52 s
     - 3 min 0 s
   * - first pass
     - 55 min 6 s, 8 h 23 min of processor time, 14,049 violations
     - 35 min 2 s, 6 h 27 min, 11,456
   * - second pass
     - 61 min 35 s, 10 h 59 min, 1,747
     - 48 min 30 s, 9 h 5 min, 1,342
   * - third pass
     - 31 min 8 s, 5 h 6 min, 1,253
     - 28 min 27 s, 4 h 31 min, 988
   * - fourth pass
     - 25 min 51 s, 4 h 2 min, 27
     - 17 min 31 s, 2 h 34 min, 37
   * - later passes
     - 21 min 10 s (four, the last over stubborn tiles 15 min 15 s)
     - 10 min 58 s (three, the last over stubborn tiles 6 min 57 s)
   * - detailed routing in all
     - 3 h 14 min 56 s, 31 h 35 min
     - 2 h 20 min 33 s, 24 h 3 min

The first pass kept 11.05 cores busy on the quiet machine against 9.1 beside
other runs, and its processor time fell by a quarter too, so most of the gain
is the machine's and not the grid's. The router and the tile's flow, which
both run alone in ``make signoff``, now take fourteen threads
(``TOP_ROUTE_CORES``, ``TILE_THREADS``).

After the second pass 1,300 of the 1,342 violations lay in the spine and 35
over the SRAMs. 597 of the spine's lay within 0.4 um of a core M5 strap, a
band that covers 15% of the spine, so the straps' via stacks hold three times
their share. By type they were chiefly spacing on M3 (266), end-of-line
keep-outs on M2 (213) and rechecks on M2 and M3 (141 and 123).

The routed build
----------------

After the router, the fill stage's threshold-voltage ECO read setup -4.79 ps
and hold +9.37 ps on the flow's extraction, no pin over the slew limit, and a
port-register spread of 43.95 ps at SS. It moved four cells on setup paths to
LVT (setup +7.36 ps after). The final report read setup +7.85 ps and hold
+9.37 ps. ``signoff run`` then ran on the routed top with every check but
DRC, the mutants, the bench, coverage and gate-level simulation, which judge
the RTL or take most of an hour, and left out of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - this build
   * - setup at SS (func)
     - +9.4 ps
     - +5.7 ps
   * - hold at FF
     - +6.6 ps
     - +9.4 ps
   * - pins over the 320 ps slew limit
     - 2 at SS
     - none at any corner
   * - port registers outside the 44.4 ps band at SS
     - 1 (``status_sent``, 46.96 ps)
     - none; the widest is ``u_east_stage/load_data_out[221]`` at +43.95 ps
   * - clock pins over sign-off's 60 ps clock slew at TT
     - none
     - 1, ``u_reset_sync.rst_meta_n`` at 141.0 ps
   * - drop
     - VDD 1.26%, VSS 1.28%
     - 1.29%
   * - n-wells without a tap (``lvs``)
     - 1,040 (``tool:`` row)
     - 1,040
   * - cell area, power
     - 5,995 um2, 143.7 mW
     - 6,224 um2, 145.6 mW

The run ended SIGNOFF FAIL. Besides the clock slew and the well item, the
``record`` check failed on the cell area against the release run's recorded
figure, as it must on any build but the one recorded, and the pending rows of
the slew and port-skew items failed because nothing failed under them.

The clock slew fault was new on this build. The synchronizer's first flop sat
by ``rst_n`` in the channel at the north edge, 74 um above the net that fed it,
which also drives ten BUFx12 leaf buffers in the spine. In the release run it
was on the same net, which then had eleven pins in place of thirteen. Two
steps now address it, neither yet routed: before the tree the first flop moves
beside the second (on this build's placement, from (246.7, 245.4) to
(189.4, 165.8) um, with other cells moved at most 0.3 um), and after the tree a
register left on a net that drives further clock buffers moves to a nearby
leaf, or gets a clock buffer of its own beside the net's driver, which on this
build's tree took the flop's clock slew at SS on placement parasitics from
93.2 to 65.1 ps (``flow/scripts/top_trunk_sinks.tcl``).

The own checks ran on this build (``make check-own``): floorplan, scan (92
chains of 367 to 393 flops), the four-state simulation, the SLVT share (0%),
the clock report and the n-well taps passed. Flat timing needed the tile's
sign-off netlist and extraction named (``FLAT_TILE_NETLIST``,
``FLAT_TILE_SPEF``), since the tile's sign-off folder was copied from the
release run, and it passed in both modes:

.. code-block:: text

   FIGURE flat_setup_slack_func_SS_ps 0.6
   FIGURE flat_hold_slack_func_FF_ps 2.9
   PASS flat timing: no negative slack in func at SS and FF
   PASS flat timing: no negative slack in shift at SS and FF

The worst setup path is no longer into a tile but from ``out_ready`` into
``status_sent``. Across the tile boundary, where the release run missed by
20.6 ps, the top's repair on the mended views now holds the paths.

Port registers after routing
----------------------------

The tree step moves port registers outside 30 ps of the mean on the
placement estimate. On this build the routed spread reached 43.95 ps, 0.45 ps
inside sign-off's band. Taken register by register, the offsets from the mean
at SS moved by -59.4 to +46.6 ps between the tree (after its repair, placement
parasitics) and the routed top (flow extraction), with a median of -12.2 ps:
the ``out_data`` registers went from +19.7 to -39.6 ps, and
``u_east_stage/load_data_out[221]`` from +34.4 to +43.9 ps. Four registers
were already over 30 ps after the tree's repair. The placement estimate of
the clock wires does not hold the band through routing, so the margin on this
item is not yet under control.

From the global routes the same registers' offsets moved only by -29.4 to
+10.6 ps (median -2.2) to the routed top, and 14 of them were more than 30 ps
from the mean there. Run on this build's global-route database, the tree's
port-register step, moving clock pins inside an incremental route and
estimating after it, moved ``u_east_stage/load_data_out[221]`` and ``[247]``
from +40.0 and +38.5 ps to leaves about 4 ps from the mean, and the widest
offset went from 40.0 to 34.5 ps. That trial ran only an estimate and a timing
report after the move. In the flow, on the top built on the release tile's
views (below), the step found 38 of 566 port registers more than 30 ps out on
the global routes, up to +57.9 ps, moved 5, and the setup repair after it
stopped the stage on ``EST-0104`` (inconsistent parasitics state), as the same
step did after global route in the first pass. The step was taken out of the
stage again, and the port-register band stays without margin. **Open.**

The top on the release tile's views
-----------------------------------

In the clean clone of the tile at fourteen threads, the top was built from
synthesis with this flow (commit ``91de6bb``, with the step above) to global
route. Synthesis to the tree took 22 minutes. Before the tree the
synchronizer's first flop moved beside the second, to (192.7, 162.0) um, and
after it no register was left on a trunk net. After the tree's repair, setup
was +11.2 ps and hold +17.1 ps, with the mean arrival at 780.3 ps at SS
(754.0 ps on the first build). The three incremental routes before the
port-register step each ended with an estimate, as the guard above now does,
and none needed a whole new route. The stage then stopped on the port step's
``EST-0104`` after 36 minutes, so the hold patch and the last slew repair did
not run in the flow on this build.

The tile at fourteen threads
----------------------------

``make tile-views tile-image`` ran at the committed ``TILE_THREADS`` of 14 in a
clean clone, beside the routed build's own checks for its first ten minutes
and short scripts after, in 74 min 21 s: synthesis 2 min, floorplan 4 min,
placement 12 min, the tree 4 min, global route 10.5 min, detailed route 28 min
(24 min of routing, against 68.6 min at four threads), the final stages 8.5
min and the views 8 min. Its netlist and DEF came out byte for byte those of
the release run's tile, built at four threads, so it will sign off as that
one did, and the final report matched it (setup +17.90 ps, hold +4.77 ps). Its
views equal those written from the release tile with this flow.

Run time from the steps
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - release run
     - measured since, or estimated
   * - tile, synthesis to views
     - 1 h 50 min at four threads
     - 74 min at fourteen threads
   * - top, synthesis to the tree
     - 31 min
     - not measured again
   * - top, global route
     - 47 min at twelve threads
     - about 50 min (one more port step)
   * - top, detailed route
     - 3 h 21 min beside other runs
     - 2 h 21 min alone at twelve threads; fourteen not measured
   * - top, fill, final report and GDS
     - 14 min
     - 10 min on the routed build
   * - top sign-off, with the own checks beside it
     - 61 min, then 48 min of own checks
     - about 61 min (the checks took 10 min and flat timing 19 min on the routed build)

These add up to about six hours, so the aim is neither met nor missed by the
figures at hand. Only a whole run on a quiet machine will tell.

Top closure, third pass: clock trim cells for the port band
============================================================

Where the port registers' offsets move
--------------------------------------

The second pass compared the tree's database with the routed one, so
placement changes and the model were mixed. Here both sides are the second
pass's routed top (``6_final.odb``): the offsets of the 558 port registers from
the mean at SS with the flow's placement estimate of the clock wires
(``set_wire_rc -clock -layer M5``, as the tree step uses) against sign-off's
extraction of the same top (``parasitics/SS.spef``). Scripts were run in
OpenROAD at one thread beside the release run; none is part of the flow.

- The offsets moved by -30.8 to +43.0 ps, with a spread (standard deviation)
  of 18.1 ps, on the same placement and the same tree.
- Within one leaf net the registers moved together, within 6 ps. The moves go
  by branch: the ``out_data`` registers under ``u_out_gate.u_icg_2`` moved by
  +42 ps, those under ``u_icg_3`` by -30 ps.
- No wire model removes it. Sixteen pairs of clock wire resistance (0.008 to
  0.026 kohm/um) and capacitance (0.09 to 0.17 fF/um) all left a spread of
  17.9 to 18.5 ps. The pair 0.0193 and 0.12 matched the mean (703.4 against
  702.4 ps) but not the spread.
- The large errors sit on a few long nets high in the tree. Of 976 clock pins
  on the port registers' paths, 15 moved by more than 5 ps. The net from
  ``clkbuf_5_24__f_clock_spine_regs`` read 35.4 fF and 31.9 ps of wire delay
  on the estimate, and 42.6 fF and 59.7 ps routed, with 183 ps of slew at its
  far end. ``delaynet_30_core_clk`` read 19.9 fF and 8.8 ps, and 31.8 fF and
  28.8 ps routed: its route runs north to about y = 160 um and back, round the
  blocked layers between its driver at (329, 124) um and its load at (290, 126)
  um.

The offsets are only known on the routed top. There the threshold-voltage ECO
(``flow/scripts/top_eco_vt_run.tcl``) reads its own extraction, within 0.1 ps
of sign-off's, and can swap a clock cell for its twin of the other flavour
without touching a route. With only LVT clock cells it could delay an early
register but do nothing for a late one. Both the release run's miss
(``status_sent``, +47.0 ps) and the second pass's widest register
(``load_data_out[221]``, +43.95 ps) were late.

On the routed top, swapping one LVT clock buffer for its RVT twin delayed
``u_east_stage/load_data_out[247]`` by 7.4 ps (``clock_align_0_18615155``,
light load), 22.3 ps (``clkbuf_leaf_177_clock_spine_regs``, behind the slow
edge above) or 12.8 ps (``clkbuf_5_24__f_clock_spine_regs``).

Trim cells
----------

``flow/scripts/top_clock_trim.tcl`` runs in the tree step before the branches
are aligned. Each clock buffer that drives a port register's clock pin becomes
its RVT twin (``TOP_CLOCK_TRIM``), which has the same layout. The alignment
then pads each branch with that delay counted. On the routed top the ECO now
also swaps RVT clock cells above a port register more than
``TOP_ECO_PORT_BAND`` ps late back to LVT, on the same terms as the early side:
the register must gain, the worst offset must not grow, and hold, setup and
slew keep their marks.

The tree step was run from the placed top of the second pass's clone on the
release tile's views (``do-4_1_cts`` at two threads), with and without the
trims. Offsets are on the placement estimate, after the tree's repair.

.. list-table::
   :header-rows: 1

   * - figure
     - without trims
     - with trims
   * - clock buffers made RVT
     - 0
     - 80, above 558 port registers
   * - port register offsets at SS
     - -24.9 to +24.6 ps
     - -20.2 to +31.6 ps
   * - their mean and spread
     - -6.4 and 7.9 ps
     - -5.4 and 7.2 ps
   * - registers more than 20 ps out
     - 41
     - 3
   * - port registers outside 30 ps (the tree's own step)
     - 0
     - 1 (``u_digest1_high.read_data[0]``, +31.6 ps, no leaf within 25 um)
   * - mean arrival at SS
     - 780.3 ps
     - 780.4 ps
   * - setup and hold after the tree's repair
     - +11.2 and +17.1 ps
     - +12.5 and +18.0 ps

The alignment took up the trims' delay: the port registers sit 1 ps later on
average, not 7 to 22.

The ECO's new side was run on the second pass's routed top with one trim put
in by hand, ``clock_align_0_18615155`` as RVT above
``u_east_stage/load_data_out[247]``. The register then read +50.02 ps. The ECO
swapped that one cell back to LVT and the widest offset came to 43.95 ps, that
build's figure; setup and hold after the ECO were +7.36 and +9.37 ps on its
extraction. The two registers it listed as still over 40 ps have no RVT cell
above them on that build, which had no trims.

Not yet shown: a routed top built with the trims, and how far the ECO then
holds the band. The trims cost no cells and no area.

The release run that stopped at global route
--------------------------------------------

``make signoff`` ran in a clean clone of ``9694c6a`` with an empty build
folder and nothing else on the machine but the one-thread scripts above. The
tile's flow at fourteen threads took 70 min to its views (07:36 to 08:46), and
the tile's sign-off, beside the top's flow, passed. The top's synthesis to
the tree took 17 min, and its tree came out as on the top built on the release
tile's views (setup +11.18 ps, hold +17.11 ps, mean arrival 780.3 ps at SS).
After 42 min of global-route stage, the setup repair after the port-buffer
step stopped it on ``EST-0104``, at 2 h 16 min into the run. The stage had no
port-register step this time and made no port buffer.

The cause is the supply connection (``global_connect``) that the port-buffer
step ran inside its incremental route. Run on the second pass's global-route
database, the sequence estimate, incremental route, ``global_connect``,
legalization, end of the incremental route, two estimates, incremental route
and setup repair stopped on ``EST-0104``; the same sequence without
``global_connect`` ran the repair. The supply nets' parasitics stay marked
stale, and no estimate on the global routes clears them. The port-register
step on the global routes, taken out in the second pass for this stop, was
therefore not its cause. The first pass's three stops at the same place came
from builds that ran the same connection; they were not tried again.

The step now leaves the new buffers' supplies to the connection before
detailed route (``pre_detail_route.tcl``), as for the repairs' buffers. The
run was started again in the same clone on that commit and on the trim cells
above, so it is not a clean run of ``make signoff``: the tile's views were
checked and kept, its sign-off ran again, and the top went on from the tree.

The restarted run to the routed top
-----------------------------------

The restarted run (``ed4ecc6``) built the top from the tree to the routed,
ECO'd top; its sign-off started at 14:33 and was stopped unfinished with the
session. Figures are the flow's own, not sign-off's.

.. list-table::
   :header-rows: 1

   * - step
     - time and result
   * - the tree (with the trims)
     - 13 min at four threads; 80 trims; setup +12.46, hold +18.00 ps
   * - global route
     - 63 min; setup -10.65 ps (one endpoint), hold +2.58 ps, no overflow;
       hold patch 41 delay cells; last slew repair 68 pins, 18 cells resized
   * - detailed route at fourteen threads
     - 2 h 21 min, 0 violations, 26.0 GB peak
   * - ECO on its own extraction
     - setup -13.42 to +5.05 ps, hold +1.73 ps, 1 pin over the slew limit left;
       port skew 58.82 to 49.08 ps (2 cells to RVT, 2 trims to LVT)

Port skew is still missed. On the global routes the port registers read
-33.2 to +53.8 ps (38 beyond 30 ps); five late ones stay over 40 ps after the
ECO, up to ``u_west_stage/load_data_out[6]`` at +49.08 ps, against sign-off's
44.4. The trims gave each of them at most one LVT swap. **Open.**

The port-register step on the global routes was tried again on this run's
global-route database, without the supply connection. It moved the registers
to a widest offset of 36.3 ps (from 53.8), none beyond 40 ps, but the setup
and hold repairs after it stopped on ``EST-0104`` too. Moving clock pins inside
the incremental route is a second cause of that stop, so the step stays out.
Run time by step of a clean run on this flow, from the two runs: tile 70 min,
top to the tree about 30 min, global route 63 min, detailed route 2 h 21 min,
final stages about 12 min, sign-off about 61 min: about 6 h 15 min.

Sign-off of the restarted run's top
-----------------------------------

The restarted run's routed top (``ed4ecc6``, build rel8, not a clean run) was
signed off in a later session with ``signoff run signoff/giewont_mtb.toml -j
8`` on its own output folder, nothing else changed. It took 71 min, the
design-rule check the last to end (4,253 s). Verdict: SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - check
     - result on the restarted run's top
   * - electrical (slew at SS)
     - 1 pin over, ``u_tile_0/load_data[28]`` at 320.6 ps (limit 320)
   * - clocks, port skew
     - 5 of 558 port registers over 44.4 ps at SS, TT and FF, the widest
       ``u_west_stage/load_data_out[6]`` at +49.1 ps (SS)
   * - clocks, clock-pin slew at TT
     - 3 of 7,357 pins over 60 ps, the widest 63.3 ps, all on
       ``clknet_leaf_132_clock_spine_regs``
   * - record
     - cell area 6,273.9 um2 against 5,995 recorded in ``runs/signoff.csv``
   * - lvs
     - the wells row (``tool:``), 1,040 as before
   * - setup and hold (sign-off's extraction)
     - +5.05 and +1.73 ps; drc, ir, mutants, gatesim and the rest passed

Port skew: drift from global route to the routed top
----------------------------------------------------

On the same top, the port registers' offsets from the mean at SS were read
twice, on the global routes' estimate and on the extraction of the routed
database before the ECO (the run's ``5_3_eco_vt.spef``). Against the
placement estimate the spread was 18 ps (above); against the global routes
it is 7.3 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - registers compared
     - 558
   * - routed less global route, mean and standard deviation
     - -1.9 and 7.3 ps
   * - routed less global route, range
     - -17.5 to +7.4 ps
   * - fit, routed against global route
     - slope 1.059, residual standard deviation 7.3 ps
   * - the five late registers
     - +50.4 to +53.8 ps on the global routes, +55.3 to +58.8 ps routed

The global routes therefore place the late registers well enough to move
them there, and a band of 25 ps at that stage leaves 19.4 ps to sign-off's
44.4 ps, more than the widest difference above.

The second cause of EST-0104
----------------------------

The estimator keeps a set of nets whose parasitics are stale. A netlist edit
made outside a repair (a clock pin moved, a cell connected to a supply) adds
its nets to that set. A repair stops with ``EST-0104`` (inconsistent
parasitics state) when it starts with the set not empty. An estimate from
placement clears the set; an estimate from the global routes does not. This
is why no global-route estimate after the port step or after
``global_connect`` let the next repair run. On the restarted run's
global-route database the port step, then a placement estimate and a
global-route estimate, let both repairs run (the same sequence without the
placement estimate stopped twice in the previous session).

The global-route stage now runs the port step first, once, with its own band
(``TOP_PORT_CLOCK_GRT_BAND``, 25 ps), moving clock pins only, and then both
estimates.

Repairs moved to the tree
-------------------------

The global-route stage took 63 min in the restarted run, 44 min of it in two
repairs: the slew repair (705 s, 577 pins, 1,029 buffers) and the timing
repair (1,694 s). Each net that a repair changes there is routed again at
once, so a move costs about ten times what it costs at the tree. The tree's
stage now runs the same slew repair first, on the signal wire capacitance
raised by a fifth as at global route. Two trials ran the global-route stage at
three threads from the restarted run's placement, on the release tile's
views: A with the port step alone, B with the port step and the repair at
the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - restarted run
     - trial A
     - trial B
   * - slew repair at the tree
     - none
     - none
     - 258 pins, 455 buffers, 24 s
   * - port step at global route
     - none
     - 86 outside 25 ps, 19 moved
     - 54 outside 25 ps, 10 moved
   * - slew repair at global route
     - 577 pins, 705 s
     - 577 pins, 726 s
     - 449 pins, 763 buffers, 552 s
   * - setup repair at global route
     - 296 endpoints (one call with hold, 1,694 s)
     - 296 endpoints, 368 s
     - 233 endpoints, 88 s
   * - hold repair at global route
     - 1,038 endpoints
     - 1,035 endpoints
     - 381 endpoints, 375 s
   * - setup and hold at the end of the stage
     - -10.65 and +2.58 ps
     - (see below)
     - +10.43 and +10.61 ps, no overflow
   * - stage time
     - 63 min at 14 threads
     - (see below)
     - 48 min at 3 threads, 12 of them in pin access (3 min at 14 threads)

In trial A the port step moved the five late registers (+49.4 to +52.7 ps at
SS on the global routes) to leaves 10.6 to 12.9 ps from the mean. The
registers it could not move, for want of a leaf within 25 um, are the
``out_data`` registers 25 to 34 ps early, which lead the mean by design, and
six east-stage registers at +29.7 to +32.0 ps.

Trial A ended its global-route stage in the same way as the restarted run's:
its hold repair took 1,420 s (1,035 endpoints, worst left -11.9 ps at
``u_digest_collector.digest_write_data[32]``), against 375 s in trial B. The
stage's four repairs took 2,556 s in A and 1,105 s in B. Trial B's stage is
the one routed below.

Clock-pin slew at TT
--------------------

Sign-off holds clock-pin slew to 60 ps at TT. On the restarted run's routed
top three pins were over, all on ``clknet_leaf_132_clock_spine_regs``, read
at TT and SS on sign-off's layout and extraction:

.. list-table::
   :header-rows: 1

   * - pin on ``clknet_leaf_132``
     - place (um)
     - TT (ps)
     - SS (ps)
   * - ``u_east_stage/digest_data_out[54]``, ``[56]``, ``load_valid_out[1]``
     - about (408, 160), 31 um west of the leaf's buffer
     - 62.9 to 63.3
     - 74.4 to 74.7
   * - ``u_digest0_high.u_macro/clk`` (SRAM)
     - (417.5, 165.7), on the way to them
     - 46.1
     -
   * - ``u_east_stage/digest_data_out[48]``, ``[51]``, ``[57]``
     - about (453, 159), 31 um east
     - 41.1
     -

The leaf's buffer is already LVT, and the trim cells are not on it. Each
SRAM's clock pin loads 25 fF, and the tree step tied it straight to the
nearest register leaf after the tree was built; the pins beyond it on the
leaf's west arm read 22 ps more slew at TT than those on the east arm. The step now gives
each SRAM a clock buffer of its own at its pin. Hung from the leaf (trial C,
the tree at two threads from the same placement), the SRAMs clocked one
buffer later and the global-route stage found 841 hold endpoints against
trial B's 381, the worst at ``u_leaf_low.u_macro/wd_in[123]`` (-43.7 ps);
trial C was stopped there. The buffer now hangs from the net that drives the
leaf's buffer, beside it, so the SRAM clocks about as before (trial D).

Over the restarted run's clock pins above 30 ps, SS slew was 1.12 to 1.48
times TT slew. The threshold-voltage ECO, which swaps clock cells to RVT for
hold and port skew, now refuses any swap that adds a register clock pin over
67 ps at SS (``TOP_ECO_CLOCK_SLEW_SS``), and its summary counts them. On the
restarted run's routed top it counts 3, as sign-off did at TT, and its swaps
are unchanged. On a bad input, ``clkbuf_leaf_132`` made RVT by hand, the
count goes from 3 to 6, and the ECO would refuse that swap.

Trial D, the tree with the SRAM clock buffers beside the leaves' buffers (two
threads, same placement), reached the end of the global-route stage with 435
hold endpoints at its hold repair (trial B 381), setup +2.83 ps, hold +14.29
ps and no overflow. On its global routes the pins of ``clknet_leaf_132`` read
33.9 ps at SS, against 93.8 ps on trial B's. The same estimate showed a new
slow leaf: ``clknet_leaf_151``, with the same five sinks as on trial B, ran
40 um north and back on M2 in the global routes, and its three far sinks read
190 ps at SS (84 ps on trial B's routes, where the routed top read 71.4 ps at
TT, below).

Clock-pin slew on the global routes
-----------------------------------

A leaf that the global router sends round a congested patch is slow however
the tree was balanced, and the routes follow the guides. The global-route
stage now reads every register clock pin at SS on the global routes first,
and each pin over ``TOP_GRT_CLOCK_SLEW`` (80 ps) gets a clock buffer, one for
each net's such pins, at their centre, before the repairs
(``flow/scripts/top_grt_clock_slew.tcl``). On the slowest clock pins of the
restarted run's top the global routes read 1.26 to 1.35 times the routed
extraction's slew at SS, and SS read 1.12 to 1.48 times TT, so 80 ps keeps a
pin near 60 ps at TT.

Run on trial D's global-route database the step buffered the three sinks of
``clknet_leaf_151`` and left none over 80 ps, and the repair after it ran.
Run there after the repairs, it took hold from +14.29 to -16.04 ps, so it
runs before them.

Trial F ran the whole global-route stage on trial D's tree with the step in
place, at two threads (55 min, 18 of them in pin access). The step buffered
the same three sinks and left none over 80 ps; the repairs after it found 393
hold endpoints and ran. The stage ended at setup +10.16 ps, hold +17.37 ps,
no overflow. On its global routes the slowest register clock pin read 66.6 ps
at SS (``u_west_stage/load_valid_out[2]``), against 190 ps on trial D's and
93.8 ps on trial B's.

The fourth pass's routed top
----------------------------

Trial B's global-route database was routed and finished on the flow of
``f3b5fe9`` with the ECO's clock-slew guard of ``4978ac2`` (run closure-6), on the
release tile's views, and signed off with ``signoff run --record``; the own
checks ran beside it. It has neither the SRAM clock buffers nor the step
above, which came after.

.. list-table::
   :header-rows: 1

   * - step
     - time and result
   * - detailed route at fourteen threads
     - 2 h 17 min (iterations 36, 50, 28, 14 and 4 min), 0 violations,
       24.9 GB peak; the second iteration shared the machine with the
       trials above
   * - ECO on its own extraction
     - setup -7.85 to +8.40 ps, hold +5.34 ps, no pin over the slew limit;
       port skew 38.95 ps before it (no swap needed); 6 clock pins over
       67 ps at SS
   * - fill with the ECO, final report and merged GDS
     - 10 min

Run time of a clean run on this flow
------------------------------------

No clean run of ``make signoff`` has yet been made on this flow. From the
steps as measured:

.. list-table::
   :header-rows: 1

   * - step
     - before (release run rel8 and its restart)
     - this flow, estimated from
   * - tile flow at fourteen threads
     - 61 min
     - 61 min (unchanged)
   * - tile views
     - 9 min, one session after another at each corner
     - about 3 min: the 18 sessions side by side (the same bytes; 15 jobs at
       most)
   * - top to the tree, four threads
     - about 30 min
     - about 30 min
   * - global-route stage
     - 63 min at fourteen threads
     - about 40 min: trial B took 48 min at three threads, 12 of them in pin
       access that takes 3 min at fourteen; the step above adds a few
   * - detailed route
     - 2 h 21 min at fourteen threads
     - 2 h 17 min at fourteen threads beside other runs (closure-6); fifteen
       threads alone now
   * - fill, ECO, final, GDS
     - about 12 min
     - 10 min (closure-6)
   * - top sign-off with the own checks beside it
     - about 61 min at twelve jobs
     - not yet timed on this flow (closure-6's, below)

That comes to about 5 h 45 min, under six hours by a margin that a whole run
has still to show.

``signoff run --record`` at twelve jobs took 49 min (18:55 to 19:44), the
design-rule check the last to end (2,929 s), with the own checks beside it
for the first 26 min. Verdict: SIGNOFF FAIL, on the items below; the failures
under the pending rows for port skew and slew were the rows themselves, which
sign-off asks to remove since nothing failed under them.

.. list-table::
   :header-rows: 1

   * - check
     - closure-6
   * - setup and hold (sign-off's extraction)
     - +7.72 ps at SS, +5.77 ps at FF
   * - electrical, slew at every corner and mode
     - pass (no pin over)
   * - clocks, port skew at SS, TT and FF
     - pass
   * - clocks, clock-pin slew at TT
     - fail: 6 of 7,357 pins over 60 ps, the widest
       ``u_digest_collector.digest_write_data[1]`` at 71.4 ps
       (``clknet_leaf_151``); the others on ``clknet_leaf_132``, past the
       SRAM's clock pin
   * - lvs
     - the wells row (``tool:``), 1,040
   * - drc, ir, routing, mutants, gatesim, rtl, bench, coverage and the rest
     - pass
   * - figures
     - cell area 6,177.8 um2, wire 759,784 um, 143.79 mW; recorded in
       ``runs/signoff.csv``

The own checks (``make check-own``) all passed: floorplan, scan (92 chains
of 367 to 393 flops at the top), four-state, SLVT share (0% at the top),
clocks (top insertion 719.5 ps at SS with 83.6 ps skew, 422.4 ps at FF),
n-well taps, and flat timing in both modes (func: setup +1.6 ps at SS, hold
+1.9 ps at FF).

The check-flat and slew rows are taken out of ``signoff/pending``, and the
port-skew row too. The clock-pin slew at TT is not listed there: the SRAM
clock buffers and the step on the global routes above were made for it, and
the next whole run is their test.
