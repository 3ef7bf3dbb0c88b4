Top: ECOs on the routed top and the power grid against the drop
================================================================

All runs here start from the third pass's routed top (``runs/top_route3.rst``,
flow at ``77da13c``), whose sign-off misses setup at SS by 5.8 ps, hold at FF by
13.3 ps, the slew limit on two pins and the drop limit on both rails.

The routing ECO's detailed route
--------------------------------

The ECO step that adds cells (``flow/scripts/top_eco.tcl``, ``TOP_ECO=1``) had
reported 543,082 violations at 30% of the router's first pass. Three runs,
each loading the routed top (``5_2_route.odb``) in a session of its own, read
where that comes from:

* The ECO's edits, with the router stubbed out: 134 new or resized cells, and
  264 nets without wires before the router (0 when loaded), exactly the nets
  that the step destroys. Incremental global routing rips up no other net.
* The router on the reloaded top with no edit at all (four threads): the first
  pass, which skips nets that have wires, reached 10% with 0 violations after
  6 minutes and 20% with 218 after 28 minutes, then stopped on DRT-1231: the
  scan-enable pin of ``u_digest_collector.g_column[1].column[0][92]``, a flop
  the ECO does not touch, has no access point. A pass over the die costs about
  as much with no net to route as the full route's first pass did.
* The ECO's edits with fill put back after the router, not before (eight
  threads): 0 violations at 10%, 235,584 at 20%, stopped there.

So the router neither finishes on this top once it is reloaded nor keeps the
edits local, and each attempt costs an hour or more. The routing ECO stays off.

Threshold-voltage ECO
---------------------

An RVT cell and its LVT twin share one layout but for the implant, so swapping
one for the other moves no pin and no wire. The step (``TOP_ECO_VT=1``, on by
default) runs in the fill stage. ``flow/scripts/top_eco_vt_run.tcl`` loads the
routed top in an OpenROAD session of its own, extracts it, and chooses:

1. cells on setup paths within 5 ps of a miss at SS, RVT to LVT, while hold
   through each keeps 5 ps at FF;
2. the drivers of pins over the slew limit, RVT to LVT;
3. on hold misses, the clock buffers and gates above the launch register, LVT
   to RVT, which delays the launch, kept only where the endpoint gains and the
   worst hold and setup over the top get no worse; clock cells above the 565
   registers at the ports (reached from the stream ports through logic) stay
   as they are, since the port-skew band is sign-off's;
4. LVT cells on the paths that still miss hold, to RVT, while setup through
   each keeps 5 ps.

``flow/scripts/top_eco_vt.tcl`` then applies the swaps to the fill stage's own
database. The first version swapped in the extracted session itself: the
extraction rewrites every net's wires as joined paths and drops the router's
patches, and sign-off then read 26,000 routing-rule misses (Min_Area on M2
20,649, Corner_Spacing on M3 1,607 and others) and 11 M2 stubs missing from
the GDS, which KLayout's DEF reader lost on the joined paths. That version's
clock swaps also put 7 port registers outside the port-skew band, against 4.

Both steps stop the flow (FLW-0954) if a swapped pair differs in size or in
any pin shape (``flow/scripts/top_eco_vt_layout.tcl``). That comparison, run
on library pairs:

.. code-block:: text

   BUFx2_ASAP7_75t_R  BUFx2_ASAP7_75t_L   same layout
   AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L  same layout
   BUFx2_ASAP7_75t_R  BUFx2_ASAP7_75t_SL  same layout
   BUFx2_ASAP7_75t_R  BUFx3_ASAP7_75t_R   differs
   AND3x1_ASAP7_75t_R AND3x2_ASAP7_75t_R  differs

On the third pass's routed top (the step's report, ``5_3_eco_vt.rpt``):

.. list-table::
   :header-rows: 1

   * - extracted
     - setup (SS)
     - hold (FF)
     - pins over the slew limit
   * - before
     - -5.60 ps, 2 endpoints
     - -13.33 ps, 23 endpoints
     - 2
   * - after
     - +11.88 ps
     - -3.94 ps, 10 endpoints
     - 0

It swapped 24 cells: 3 for setup (``_29229_``, ``_29230_`` and
``place9632``), 2 drivers for slew (``place10294``, ``place9291``), 15 clock
buffers and gates for hold and 4 data-path cells. Without the port-register
rule the clock swaps reached -3.56 ps on 7 endpoints. The paths that still
miss hold end on the ingest's beat and leaf-write registers (-3.94 ps at
worst, most from the stream inputs), on ``u_west_stage/digest_data_out[92]``
(-2.93 ps) and on the scheduler's entry 11 (-0.63 ps); they need new cells.

Sign-off on the ECO'd third pass
--------------------------------

The third pass's routed top went through the fill stage again with the ECO
(``bc91366``, in a clone with the third pass's build copied in), then the
final report and the GDS merge. The DEF keeps the router's segments (850,184
route lines, as before the ECO) and KLayout's merge reported no joined path.
``signoff run signoff/giewont_mtb.toml`` (ten jobs, 62 minutes, beside the
runs below) passed 25 checks, among them DRC (3 of 3 items), routing (6 of
6), mutants, levels, goals and record, and ended FAIL on electrical only
through the pending slew row, which had nothing left under it and is now
removed. Open:

* slack: hold at FF -3.98 ps in both modes on 12 of 18,343 endpoints (-20.5
  ps in all), worst from ``in_data[38]`` into ``u_stream_ingest.beat[38]``;
  setup passes at every corner (+10.5 ps at SS; the ECO's own extraction read
  +11.88 ps), hold passes at SS and TT;
* clocks: port skew at SS 58.6 ps against 44.4 ps, 6 of 557 port registers
  over (4 before the ECO, at 58.9 ps);
* ir: VDD 1.62%, VSS 1.65% on this grid;
* lvs: the n-well item, a fault of the command (1,040), as before; the GDS
  now holds every wire of the database.

With the slew row removed, ``signoff run --only
bench,size,placement,routing,power,sdc,slack,constrained,exceptions,electrical,clocks
--record`` (eight jobs) passed electrical (13 of 13 items) and renewed
``runs/signoff.csv``: setup +10.5 ps, hold -4.0 ps, power 146.6 mW, cell area
5,521.5 um2, as in the full run.

``make check-own`` (four cores) on the ECO'd top and the third pass's tile:
floorplan (51.70%), scan shift, the four-state simulation, the SLVT share
(0.41% and 0%), the clock report (top 734.1 ps at SS with 127.0 ps of skew,
437.8 ps at FF with 73.8 ps) and the n-well taps pass. Flat timing misses
hold at FF by 24.6 ps in both modes (-199.6 ps in all in func), worst from
``scan_in[59]`` into ``u_tile_6``, then -1.5 ps from ``u_tile_2``'s
``sum[27]`` into ``u_east_stage``; func at SS now passes (setup +11.0 ps, hold
+3.1 ps; -4.6 and -4.4 ps before the ECO).

Power grid against the drop
---------------------------

Each probe below takes the routed top, rips up its grid and builds it again
with a changed ``top_pdn.tcl`` (``pdngen -ripup``, then the script), and runs
``signoff run --only ir`` on the result. The signal routes stay as they were,
so a probe reads the grid against the routed top's currents; it is not a
layout that routes.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - as built (sign-off of the third pass)
     - 1.62%
     - 1.65%
   * - A: the same script, built again
     - 1.61%
     - 1.59%
   * - M8 and M9 straps 2.0 um wide (from 1.6)
     - 1.51%
     - 1.58%
   * - B: SRAM grid with its own M5 straps at 1.8 um and M5 to M8 vias;
       tile halo of 1 um
     - 1.29%
     - 1.59%
   * - C: B with the core's M5 straps at 2.7 um (from 5.4)
     - 1.11%
     - 0.82%

VDD's worst point is the SRAM ``u_constants``, an 8.4 um wide macro that the
core grid crossed with two M5 straps; the SRAM grid's own straps bring it
under the limit. VSS's worst is a cluster of input and hold buffers at the top
of the channel between ``u_tile_0`` and ``u_tile_1`` (11.1 mV at 125.3,
245.7 um), fed over the M1 and M2 rails from M5 straps 5.4 um apart; the
wider halo alone left it unchanged, and straps at 2.7 um halve that distance.
Grid C goes into the flow; it takes 7% of M5's and 3% of M3's routing
resources at global route.

Fourth pass with grid C and the new margins (stopped in detailed routing)
------------------------------------------------------------------------

The top was built again from synthesis with grid C and the repair margins of
``f35a8d1`` (hold 30 ps, setup 10 ps, slew 25%), on the third pass's tile
views, at four threads to global route and twelve for the router, beside the
runs above.

* Global route: no overflow, 832,200 um of wire (808,000 on the third pass).
  The slew repair put in 979 buffers (648 at a 20% margin), setup reached
  +10.3 ps against the 10 ps margin, and hold stopped at +7.4 ps against 30 ps
  on ``u_stream_ingest.beat[80]`` from the stream inputs, where the setup
  margin leaves no room; the delay-cell patch added 77 cells. The stage took
  50.6 minutes (39.2 on the third pass).
* Detailed route: the first pass ended with 13,968 violations in 61 minutes,
  against 10,488 in 51 minutes on the third pass. The run was stopped there to
  free the cores for the sign-off above; its later passes are not known. Grid
  C's extra M2 to M5 via stacks double the V2 to V4 shapes the router sees
  (V2 161,835 against 81,867).

Routing ECO for the last slew pin and port register
----------------------------------------------------

After the threshold-voltage ECO the fourth pass keeps two misses that no swap
can mend (``runs/top_route4.rst``): ``_30346_/B`` at 328.2 ps against the
320 ps slew limit at SS, on a 23.7 fF net from ``_30345_`` (NAND2x1, LVT
already), and ``status_sent``, whose clock arrives 47.07 ps after the mean at
SS behind clock cells that are all LVT. A probe on the sign-off database moved
the two BUFx5 cells ahead of ``_30345_`` to LVT: the pin's slew fell only to
326.0 ps, since the load sets it.

The routing ECO (``flow/scripts/top_eco_route.tcl``, ``TOP_ECO_ROUTE=1``, off
by default) runs in the fill stage after the threshold-voltage swaps. A
session of its own loads the stage's database as it stands after the swaps,
extracts it and chooses the edits (``flow/scripts/top_eco_route_run.tcl``);
the stage's own session makes them, legalizes the resized cells with every
other cell locked, puts fill back, strips the wires of the nets whose pins
changed, and runs the incremental global route and the detailed router. Where
the router stops on a pin without an access point (DRT-1231) on a net that was
not touched, as on the third pass's reloaded top, that net loses its wires
too and the router runs again. A third session extracts the result and
reports slack, slew and port skew. The extraction stays out of the stage's
own session because it rewrites every net's wires (see the threshold-voltage
ECO above); the older ECO (``flow/scripts/top_eco.tcl``) extracts in the
session that then routes, which may be where its 235,584 to 543,082
violations came from. That was not tested.

The port-register procedures that both ECOs use moved to
``flow/scripts/top_eco_ports.tcl``. On the fourth pass's routed top, the fill
stage with the moved procedures wrote the same 12 threshold-voltage swaps as
the fourth pass's own fill stage (the two swap files hold the same lines).

On the fourth pass's routed top (``5_2_route.odb``, fill stage at three
threads, ``5_3_eco_route_choose.rpt``):

.. code-block:: text

   extracted, before the routing ECO: setup 5.81 ps, hold 4.97 ps, 1 pins over the slew limit,
     port skew 47.07 ps (1 of 558 port registers outside 40 ps)
   slew: _30345_ NAND2x1_ASAP7_75t_L -> NAND2x2_ASAP7_75t_L for _30346_/B
   port skew: u_digest_collector.status_sent$_SDFF_PN0_ from clknet_leaf_34_clock_spine_regs
     (+47.07 ps) to clknet_leaf_30_clock_spine_regs (about -0.05 ps); setup in 78.23,
     hold out 68.07, hold in 4.97, setup out 214.82 ps

The stage's session then made both edits: the NAND2x2 legalized in place
(0.0 um displacement), 138,021 fill cells went back, and 5 nets lost their
wires. The detailed router's first pass reached 10% with no violation. Both
trials were stopped there, at 14:12 and 15:08, by a memory guard that
protects the release run: beside the release run's router (21.9 GB at twelve
threads) the ECO's router took 16.5 GB at three threads, and the machine has
47 GB. A pass of the router over this top costs about as much with five nets
to route as with all of them (see the first section), so the step is still
untested past that point, and it stays off until a run routes it to the end
and sign-off reads the result.

A third trial ran on the release run's own routed top (build rel7, the fill
stage at three threads, with nothing else of that size on the machine at
first). Its choice:

.. code-block:: text

   extracted, before the routing ECO: setup 6.12 ps, hold 5.20 ps, 2 pins over the slew limit,
     port skew 46.96 ps (1 of 558 port registers outside 40 ps)
   slew: no equivalent cell of u_digest1_low.read_data\[92\]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
     brings _25151_/C2 within the limit
   slew: _30345_ NAND2x1_ASAP7_75t_L -> NAND2x2_ASAP7_75t_L for _30346_/B
   port skew: u_digest_collector.status_sent$_SDFF_PN0_ from clknet_leaf_34_clock_spine_regs
     (+46.96 ps) to clknet_leaf_30_clock_spine_regs (about +0.01 ps)

The router's first pass reached 10% with no violation after 9 minutes and
14.2 GB. The trial was stopped there to give its memory to a new build of the
top, since at that pace the first pass alone takes about 90 minutes at three
threads. Even routed, the step would leave ``_25151_/C2``, whose driver is a
flop with no larger twin, so the slew repair before the router is where that
pin is mended (``runs/top_closure.rst``). The step stays off.

The routing ECO on the third release build
------------------------------------------

The third release run's routed top needed no edit from the routing ECO: after
the threshold-voltage swaps no pin was over the slew limit and no port
register was outside the 40 ps band. To make the routing ECO act, the fill
stage was run again on a copy of that build (``8cba3a5``, nothing else of
size on the machine), with ``TOP_ECO_ROUTE=1`` and narrower port bands than
the flow's. ``TOP_ECO_PORT_BAND`` also sets the threshold-voltage step's band,
so that step went first each time:

.. list-table::
   :header-rows: 1

   * - band, radius
     - threshold-voltage step
     - routing ECO
   * - 35 ps, 20 um
     - 2 clock cells to RVT; port skew 39.95 to 34.59 ps
     - nothing to change
   * - 30 ps, 20 um
     - 7 clock cells swapped; 27.19 ps
     - nothing to change
   * - 20 ps, 20 um
     - 12 clock cells swapped; 27.08 ps, 3 registers left outside
     - no clock net within 20 um serves any of the 3
   * - 20 ps, 60 um
     - the same
     - 1 edit: ``u_digest1_high.read_data[0]`` from +20.24 ps to a net at
       about +11.31 ps; no net within 60 um serves the other two

So the threshold-voltage step alone can bring the port registers to within
27.1 ps of the mean on this top, well inside the 44.4 ps band. The flow keeps
its 40 ps band.

With the one edit the stage's session placed 137,876 filler cells back with no
displacement, stripped the 2 nets whose pins changed and ran the router. Its
passes over the die:

.. list-table::
   :header-rows: 1

   * - pass
     - time at fifteen threads
     - violations
   * - first
     - 33 min 35 s
     - 1,158: metal spacing 462 on M1 and 675 on M2, and 21 others
   * - second
     - 34 min 40 s
     - 1,138: the same metal spacing on M1 and M2

The router left the metal spacing on M1 and M2 unchanged in its second pass,
so the run was stopped there as not converging, after 1 h 12 min, at 21.9 GB
(peak 25.9 GB). M1 holds no routed wire in this top, so those spacing
violations lie between shapes that the router does not move, such as cell and
filler shapes, or pins and the vias on them. Where they lie was not read: the
router writes its report of markers only at its end. The routed top of the
same build, routed from global route, ended with no violation, and its DRC at
sign-off passes. A router pass on the reloaded top with no edit at all also
found violations there (218 at 20%, the first section).

The routing ECO therefore stays off by default. It has now run past its
router's first pass, but not to its end, and sign-off has not read its result.
