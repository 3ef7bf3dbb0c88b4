run,level,rtl,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
model-hold,model,RF_DEPTH 40,batch model,,,,,,,,throughput_model.rst
tile-place-40,hash_tile,RF_DEPTH 40,detailed placement,-4.64,-26.76,-0.14,,,,52.17,tile_placement.rst
tile-place-48,hash_tile,RF_DEPTH 48 with fan-out copies,detailed placement,6.15,0,,,,4098,52.0,tile_placement.rst
top-place-early,giewont_mtb,top RTL before depth fixes,global placement,-134.9,,,,,,,top_placement.rst
top-place-1,giewont_mtb,top RTL with depth fixes,placement repair,1.9,0,0.5,,,,,top_placement.rst
top-place-48,giewont_mtb,RF_DEPTH 48 tile views,placement repair,2.02,0,,,,,,top_placement.rst
bench-1,giewont_mtb,RF_DEPTH 40,RTL bench (12 runs),,,,,,,,bench_runtime.rst
bench-2,giewont_mtb,RF_DEPTH 48,RTL bench (11 runs),,,,,,,,bench_runtime.rst
tile-cts-40,hash_tile,RF_DEPTH 40,clock tree and repair,0.08,,9.85,,,4002,54,tile_clock_tree.rst
tile-grt-40,hash_tile,RF_DEPTH 40,global route with repair,-86.0,-635,-51.5,0,,4283,57.7,tile_clock_tree.rst
top-cts-trial-6,giewont_mtb,RF_DEPTH 40 tile views after the tree,clock tree and repair,-78.4,-392,9.2,,,,,top_clock_tree.rst
tile-route-1,hash_tile,RF_DEPTH 48,final report,-61.90,-1214,4.35,0,0,4547,57.4,tile_route.rst
tile-route-2,hash_tile,RF_DEPTH 48,final report,-2.36,-4.16,5.06,0,0,4554,57.5,tile_route.rst
tile-route-3,hash_tile,RF_DEPTH 48,final report,17.90,0,4.77,0,0,4566,57.6,tile_route.rst
tile-route-4,hash_tile,RF_DEPTH 48,detailed route stopped (timing at global route),-0.64,-0.64,12.97,0,3,,,tile_route.rst
bench-3,giewont_mtb,RF_DEPTH 48,RTL bench (11 runs),,,,,,,,bench_window.rst
top-cts-1,giewont_mtb,frozen RTL (beat enable),clock tree and repair,-2.05,-2.05,8.88,,,,,top_route.rst
top-grt-1,giewont_mtb,frozen RTL (beat enable),global route with repair,-1.37,-1.37,10.01,0,,,,top_route.rst
top-final-1,giewont_mtb,frozen RTL (beat enable),sign-off (FAIL: slack electrical clocks lvs ir drc),-22.7,-33.0,1.1,0,969,5346.6,,top_route.rst
release-1-tile,hash_tile,frozen RTL,sign-off in make signoff (PASS),17.9,0,4.8,0,0,4535.18,,top_route2.rst
release-1-top-grt,giewont_mtb,frozen RTL,global route with repair (make signoff),0.65,0,7.38,0,,,,top_route2.rst
release-1-top,giewont_mtb,frozen RTL,sign-off in make signoff (drc not ended; open: slack electrical clocks lvs ir),-1.9,-3.5,-13.1,0,,5475.93,,top_route2.rst
trial-walls-bumps-grt,giewont_mtb,frozen RTL,global route with repair (trial: SRAM edges and centred bumps),1.29,0,10.01,0,,,,top_route2.rst
release-1-own,both,frozen RTL,own checks on the release build (open: check-flat),-2.1,-3.9,-20.4,,,,51.70,top_route3.rst
third-top-eco,giewont_mtb,frozen RTL,ECO detailed route (stopped: 543082 violations at 30% of the first iteration),,,,,,,,top_route3.rst
third-top,giewont_mtb,frozen RTL,sign-off (FAIL: clocks on a stale pending row; open: slack electrical lvs ir),-5.8,-11.4,-13.3,0,0,5521.5,,top_route3.rst
third-top-reload-drt,giewont_mtb,frozen RTL,detailed route of the reloaded routed top with no edit (stopped: DRT-1231 at 20% of the first pass),,,,,,,,top_eco.rst
third-top-eco-fill-after,giewont_mtb,frozen RTL,ECO detailed route with fill after the router (stopped: 235584 violations at 20% of the first pass),,,,,,,,top_eco.rst
third-top-vt-eco,giewont_mtb,frozen RTL,sign-off after the threshold-voltage ECO (FAIL: electrical on a stale pending row; open: slack clocks lvs ir),10.5,0,-4.0,0,0,5521.5,,top_eco.rst
grid-probes,giewont_mtb,frozen RTL,grid rebuilt on the third pass's routing (grid C: drop VDD 1.11% VSS 0.82%),,,,,,,,top_eco.rst
fourth-top-gridc,giewont_mtb,frozen RTL,detailed route first pass (stopped: 13968 violations; figures at global route),10.3,0,7.4,0,,,,top_eco.rst
flat-stitch,both,frozen RTL,flat timing on one joined SPEF of the third pass after the ECO (FAIL: func SS setup -16.2; FF hold -6.5),-16.2,-50.8,-6.5,,,,,flat_timing.rst
fourth-top-route,giewont_mtb,frozen RTL,sign-off after the threshold-voltage ECO (FAIL: electrical one slew pin; record renewed; open: clocks port skew and lvs wells),9.3,0,5.7,0,0,5995.0,,top_route4.rst
fourth-top-port-eco,giewont_mtb,frozen RTL,tail again with the ECO port-skew step; signoff --only slack electrical clocks (open: one slew pin; port skew 1 of 558 over),9.9,0,5.4,0,,,,top_route4.rst
route-eco-trial,giewont_mtb,frozen RTL,fill stage with the routing ECO on the fourth top (edits chosen and made; router stopped at 10% of its first pass by the memory guard),5.8,,5.0,,,,,top_eco.rst
tile-views-slew,both,frozen RTL,sign-off's timing sessions of the fourth top on tile views with slew tables and OCV (setup into u_tile_3 -23.7 against -19.9 flat),-23.7,-88.1,5.4,,,,,tile_views.rst
release-run,both,frozen RTL,make signoff from a clean checkout to the end (tile SIGNOFF PASS; top SIGNOFF OPEN: electrical 2 slew pins and clocks port skew and lvs wells; check-flat open at -20.6),9.4,0,6.6,0,0,5995.0,,release_run.rst
model-scan,model,frozen RTL,batch model with the scheduler's scan rule and launch and trim timings,,,,,,,,throughput_model.rst
bench-4,giewont_mtb,frozen RTL,RTL bench (12 runs),,,,,,,,throughput_model.rst
mutants-1,both,frozen RTL,lock design bench and mutants at three jobs (tile 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20; survivors top 13 18 98),,,,,,,,mutant_survivors.rst
grid-probe,giewont_mtb,frozen RTL,release top's grid rebuilt with M5 at 5.4 um and 2.7 um across the channels then signoff --only ir (VDD 1.26% VSS 1.28%),,,,,,,,top_closure.rst
route-eco-trial-3,giewont_mtb,frozen RTL,fill stage with the routing ECO on the release top (edits chosen; router stopped at 10% of its first pass after 9 min at three threads),6.1,,5.2,,,,,top_eco.rst
tile-hold25,hash_tile,frozen RTL,tile rebuilt with a 25 ps hold budget on its functional inputs to GDS and views; signoff slack sdc constrained exceptions pass,17.9,0,2.4,0,,4514.3,,top_closure.rst
closure-1,giewont_mtb,frozen RTL,top on the release tile's mended views with this pass's flow to global route (no overflow) and the detailed router's first two passes (11318 and 1417 violations),-0.1,-0.1,-14.6,0,1417,,,top_closure.rst
flat-readback,both,frozen RTL,check-flat on the release build with the stitch's read-back of every joined net (func SS setup -20.6; FF hold +2.9; shift pass),-20.6,-69.4,2.9,,,,,flat_timing.rst
handoff-rel7,both,frozen RTL,make handoff on the release build (views read back within 2 ps at SS FF TT; SDCs read back clean),,,,,,,,handoff.rst
closure-2,giewont_mtb,frozen RTL,top on the 25 ps hold-budget tile's views with this pass's flow (global route stopped after the hold repair on congestion: EST-0005),10.3,,12.5,,,,,top_closure.rst
closure-3,giewont_mtb,frozen RTL,closure-1's global route with the mended hold patch (10 delay cells) routed at twelve threads on a quiet machine (2 h 20 min) to GDS; signoff without drc mutants bench coverage gatesim: slew and port skew pass (43.95 ps of 44.4) and clock slew fails at TT (141.0 ps of 60); check-flat passes (func SS +0.6 ps; FF hold +2.9 ps),5.7,0,9.4,0,0,6224.3,,top_closure.rst
views-noderate,hash_tile,frozen RTL,release tile's views with the output arcs fitted to arrivals without derates (within -0.92% to +0.19% of write_timing_model's),,,,,,,,tile_views.rst
handoff-rel7-b,both,frozen RTL,make handoff on the release build with views without derates on the output arcs (read-back within 2 ps at SS FF TT with a 5% instance derate; fails without it),,,,,,,,handoff.rst
closure-4,giewont_mtb,frozen RTL,top on the release tile's views (tile at fourteen threads byte-identical to the release tile) with 91de6bb's flow: tree setup +11.2 hold +17.1; global route stopped on EST-0104 in the setup repair after the port step on the global routes (38 of 566 port registers beyond 30 ps; step taken out),11.2,,17.1,,,,,top_closure.rst
closure-5,giewont_mtb,frozen RTL,restarted make signoff on ed4ecc6 (trims; no global_connect at global route): global route setup -10.65 hold +2.58; routed 0 violations in 2 h 21 min at fourteen threads; ECO setup +5.05 hold +1.73 port skew 49.08 ps (5 over 40); sign-off not finished,5.05,,1.73,0,0,,,top_closure.rst
closure-6a,giewont_mtb,frozen RTL,trial A: global-route stage from the restarted run's tree with the port step on the global routes (86 outside 25 ps; 19 moved; the five late ones to within 13 ps); repairs ran (2556 s),,,,,,,,top_closure.rst
closure-6,giewont_mtb,frozen RTL,trial B (slew repair at the tree and the port step at global route) routed at fourteen threads in 2 h 17 min (0 violations) and signed off with --record: port skew and slew pass; clock-pin slew at TT fails (6 pins; 71.4 ps); all own checks pass (flat setup +1.6 ps at SS; hold +1.9 ps at FF),7.72,0,5.77,0,0,6177.8,,top_closure.rst
closure-6d,giewont_mtb,frozen RTL,trial D: tree with SRAM clock buffers beside the leaves' buffers; global-route stage setup +2.83 hold +14.29 no overflow; clknet_leaf_132 93.8 to 33.9 ps at SS on the global routes; clknet_leaf_151 190 ps (detour),2.83,,14.29,0,,,,top_closure.rst
closure-6f,giewont_mtb,frozen RTL,trial F: trial D's tree through the global-route stage with the clock-slew step (3 sinks of clknet_leaf_151 buffered; slowest clock pin 66.6 ps at SS on the global routes); no overflow,10.16,,17.37,0,,,,top_closure.rst
release-run-2,both,frozen RTL,make signoff on a clean checkout of 2522628 without a stop in 5 h 33 min (tile SIGNOFF PASS and PASS with --release; top SIGNOFF OPEN on the lvs wells tool row only; own checks: check-flat -0.0 ps on an input-port path and check-clocks on its SRAM rule did not pass),6.98,0,10.42,0,0,6169.8,,release_run.rst
release-run-3,both,frozen RTL,make signoff on a clean checkout of 8cba3a5 without a stop in 5 h 33 min (tile SIGNOFF PASS and PASS with --release; top SIGNOFF OPEN on the lvs wells tool row only; all seven own checks pass: flat timing +7.2 ps setup at SS and +2.9 ps hold at FF),4.83,0,9.89,0,0,6169.8,,release_run.rst
release-run-4,both,scheduler mend (1ca6e21),make signoff on a clean checkout of 1ca6e21: tile SIGNOFF PASS with the release figures; top global route stopped after 35 min on EST-0104 in the setup repair after two scan outputs got port buffers (mend afa2b31); no top layout or sign-off,,,,,,,,release_run.rst
grt-afa2b31,giewont_mtb,scheduler mend (1ca6e21),global route alone again on the fourth release run's tree with afa2b31: passed the port buffers' repair; 42 min at fifteen threads; no overflow; detailed route not run,-30.32,-40.04,2.58,0,,,,release_run.rst
release-run-5,both,scheduler mend (4f49db5),make signoff on 4f49db5 with the fourth run's build kept: tile SIGNOFF PASS; top routed with 0 DRC violations; top SIGNOFF FAIL on clocks (clock-pin slew 92.5 ps at TT on 85 pins; port skew 60.6 ps at SS on 4 registers) and electrical (one load pin 352.9 ps); lvs wells open; own checks flat hold -2.8 ps at FF and the SRAM clock report fail,5.79,0,0.60,0,0,6187.7,,release_run.rst
route-31a200f,giewont_mtb,scheduler mend (4f49db5),top rebuilt from the tree with the port clock step capped at 20 sinks a leaf (31a200f) on a copy of the fifth release run build: 98 registers moved (203 before); detailed route 1 h 52 min to 0 violations; ECO extraction: no clock pin over 67 ps at SS and no slew violation; port skew 61.26 ps at SS; no sign-off,7.92,,1.18,,0,,,release_run.rst
release-run-6,both,closing-header mend (90b9789),make signoff on 90b9789 from an empty build (tile views by make tile-views first): tile SIGNOFF PASS; top routed with 0 DRC violations in 2 h 36 min; top SIGNOFF OPEN on the n-well tool row alone with 29 checks passed; all eight own checks pass; make handoff passes,5.07,0,5.42,0,0,6127.5,,release_run.rst
