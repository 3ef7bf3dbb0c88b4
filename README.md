# Giewont-MTB

Giewont-MTB builds Rescue-Prime Merkle trees over the Mersenne-31 field for a STARK
prover chip. It takes leaf rows and in-band configuration packets on a 256-bit
valid/ready input stream and returns every digest (or the root alone) and a status
beat for each packet on a 256-bit output stream. Eight hardened `hash_tile`
partitions each compute one permutation at a time, in lockstep under micro-ops that
the flat `giewont_mtb` top broadcasts. The top also holds seven SRAMs for leaves,
digests and round constants. The target is ASAP7 at 1.125 GHz (888 ps), built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![giewont_mtb after routing](doc/images/giewont_mtb_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the port-level
behaviour is [doc/interface.rst](doc/interface.rst), and the hand-off is described in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Figures are from the release run of `make signoff` on a clean checkout
(`runs/release_run.rst`), which built both levels on the flow of `f740410`. They are
`signoff run` on the routed database with extracted parasitics, and `runs/signoff.csv`
now holds the record of a later routed top (closure-6, `runs/top_closure.rst`). The tile signs off. The top does not yet, and each miss stands in
`signoff/pending`. Timing through the SRAMs rests on the kit's typical-only view and is
an estimate.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 888 ps | tile +17.9 ps; top +9.4 ps; flat timing -20.6 ps on the load bus into `u_tile_0`, where the tile's views did not model the slew at its pins nor the tile's own OCV (`runs/tile_views.rst`) | `signoff run` at each level, `make check-flat` |
| hold, FF, 8 ps uncertainty | 0 ps | tile +4.8 ps; top +6.6 ps (SS +41.4 ps, TT +23.4 ps); flat timing +2.9 ps at FF, +20.6 ps at SS | `signoff run`, `make check-flat` |
| throughput, sustained on a leaf stream | 740 cycles per permutation | 715 (workload), at most 725 over all bench runs; 735 on `mixed_128_1`, added since (`runs/throughput_model.rst`) | bench on the RTL |
| modes | func and scan shift | both timed at SS and FF at both levels | `signoff run` |
| scan chains | at most 400 flops | tile 9 chains of 392 or 393; top 92 chains of 367 to 393 shift end to end | `make check-scan` on the routed netlists |
| clock gating in every tile | present | 71 clock gates a tile | tile synthesis |
| stream I/O budget | 400 ps in and out | in the SDC from the mean clock arrival; met at every corner | `signoff run` |
| tile utilization | 52% | 51.70% placed and scan-swapped (4,097.7 um2 in a 113.346 x 69.930 um core) | `make check-floorplan` |
| top outline | 2:1, long edge north, channels at most 12 um | die 496.260 x 248.130 um, channels 10 um | `make top-final` |
| routing layers | tile M1 to M5, top M1 to M7, M8 and M9 power | as set; routing check passes at both levels | `signoff run` |
| SLVT share at each level | at most 25% | tile 0.41%, top 0% | `make check-vt` |
| static IR drop | 2% (0.5% tile, 1.5% top) | tile 0.28%; top VDD 1.26%, VSS 1.28% | `signoff run` |
| clock tree | none given | tile 311.8 ps insertion (SS) with 75.4 ps skew; top 727.4 ps (SS) with 87.2 ps skew, 431.9 ps (FF) with 60.5 ps | `make check-clocks` |
| tile size | about 28,000 cells | 28,046 cells after synthesis (RF_DEPTH 48) | `signoff run` |
| top size | about 14,000 cells | 21,485 cells after synthesis by sign-off's count | `signoff run` |
| power | none given | tile 10.05 mW, top 143.7 mW with eight tiles and seven SRAMs at 3 mW (workload, TT) | `signoff run` |

## Status

The RTL is frozen at this build. A later RTL change needs a reason from a report,
a review or a failing test. The tile's outline is 115.506 x 72.090 um
(die_area_um2 8,326.83), at 52% utilization of its placed, scan-swapped cells.

In the release run (`runs/release_run.rst`) the tile passes sign-off in full (SIGNOFF
PASS). The top ends SIGNOFF OPEN: 27 checks pass, DRC, routing, slack, ir, mutants and levels among them, with setup met at every
corner (+9.4 ps at SS), hold met (+6.6 ps at FF) and the drop at 1.26% on VDD and 1.28% on VSS. Three items stay
open in `signoff/pending`. Two pins are over the 320 ps slew limit at SS (326.0 and
321.6 ps), `status_sent` is clocked 2.6 ps outside the 44.4 ps port-skew band, and the
n-well item is a fault of the command (below). The threshold-voltage ECO that the flow
runs on the routed top mends none of the three, since each needs new routes.
Of the own checks, floorplan, scan (92 chains of 367 to 393 flops at the top), the
four-state simulation, the SLVT share, the clock report and the n-well taps pass. Flat
timing misses setup at SS by 20.6 ps on the load bus into `u_tile_0`, an item in
`signoff/pending`, and passes hold (+2.9 ps at FF) and the shift mode.

A second release run of `make signoff` (on `9694c6a`) stopped at the top's global route on
EST-0104, caused by a supply connection inside an incremental route, now removed (`ed4ecc6`).
Restarted in the same clone, so not a clean run, it routed the top with RVT trim cells above
the port registers. The ECO still left five late port registers over 40 ps (up to +49.08 ps),
so port skew stays open, and that run's sign-off did not finish (`runs/top_closure.rst`, third
pass). No build has yet passed both levels.

The fourth closure pass (`runs/top_closure.rst`) moved the port-register step to the
global routes as well, where the routed offsets differ by -17.5 to +7.4 ps against 18 ps of
spread on the placement estimate; the stop on EST-0104 that this step used to cause came
from the estimator's set of stale nets, which only a placement estimate clears. The slew
repair now runs at the tree first, which took the global-route stage's repairs from 2,556 s
to 1,105 s on the same placement. A top routed on that flow (closure-6, not a release run)
was signed off: port skew, slew, setup (+7.72 ps at SS) and hold (+5.77 ps at FF) pass at
every corner, and so do DRC, IR drop and mutants, and every own check passes, flat timing among them (+1.6 ps setup at
SS, +1.9 ps hold at FF). Its clock-pin slew at TT fails on 6 pins (71.4 ps at worst against
60 ps), on two leaves: one carried an SRAM's 25 fF clock pin, and the global router sent the
other round a congested patch. Since that build, each SRAM has a clock buffer of its own,
clock pins over 80 ps at SS on the global routes get a buffer before the repairs, and the
ECO refuses any swap that adds a clock pin over 67 ps at SS; no routed build has shown
these yet. A clean run on this flow is estimated at about 5 h 45 min, which no whole run
has yet shown.

Since the release run the flow has changed in ways that no release run has yet
built, and `runs/top_closure.rst` records each change with the runs that judged it.
The tile's views give each input's setup and hold as tables over the slew at the pin,
with the tile's own on-chip variation, a 320 ps transition limit on each input, and
clock-to-output arcs fitted to the tile's arrivals without derates, since the top's
cell derates reach them (`runs/tile_views.rst`). At the top, the core's M5 straps are
5.4 um apart with the in-between straps only across the channels, port registers
outside 30 ps of the mean move to a nearby clock leaf when the tree is built, the slew
repair runs again after the timing repairs, and the hold patch now also mends scan
paths of one net. A hold budget of 25 ps on the tile's functional inputs was tried and
taken back: the top built on that tile stopped at global route, congested after mending
1,510 hold endpoints, for a cause not separated from the other changes; a congested
incremental route now leads to a full one in place of a stop. No RTL has changed.

A top built this way on the release run's tile (`runs/top_closure.rst`, the routed
build) was routed and signed off in every check but DRC and the RTL-level ones: setup
+5.7 ps at SS, hold +9.4 ps at FF, no pin over the slew limit, every port register
inside the band (the widest at 43.95 of 44.4 ps), and flat timing passing in both
modes (+0.6 ps setup at SS, +2.9 ps hold at FF). It failed sign-off's 60 ps clock slew
at TT on one pin, the reset synchronizer's first flop (141.0 ps), which placement had
drawn to `rst_n` at the north edge; the flop now sits beside the second stage, and
registers left on trunk nets move to a leaf, but no routed build has shown either. The
port-register band is held with 0.45 ps to spare: between the tree and the routed top
the registers' offsets moved by -59 to +47 ps, so that item is not yet under control.
The routing ECO step (`TOP_ECO_ROUTE`) stays off (`runs/top_eco.rst`).

On this machine the release run took about nine hours: the tile 1 h 50 min at four
threads, the top 4 h 50 min (3 h 21 min of it in the detailed router at twelve threads,
beside other runs), then the top's sign-off (about an hour at twelve jobs) and the own
checks (about 45 minutes). On a quiet machine the same router took 2 h 21 min, its first
pass keeping 11.05 of twelve threads busy against 9.1. The tile's flow and the top's
router now take fourteen threads, each alone on the machine, and the own checks run two
at a time beside the top's sign-off. The tile at fourteen threads took 74 minutes to its
views and came out byte for byte the release run's tile. From the steps' own times a
whole run comes to about six hours, which no whole run has yet shown
(`runs/top_closure.rst`, Run time from the steps).

Other open items stand in `signoff/pending`. The locked planned cell counts are twice
the specification's estimates, which loosens the size check. The bench took 30 s on
a quiet machine and 87 s beside the flow in the release run, against an aim of 40 s,
and a twelfth run has been added since. Alternating 128-leaf and one-leaf trees, the
stream with the least margin, read 735 cycles per permutation on that run
(`mixed_128_1`), as in the batch model (`runs/throughput_model.rst`). One mutant
of the top survives every bench run without a proof of equivalence, the leaf buffer's
write enable held high (design review, Mutant survivors).

## Test

```
make ci
```

`.ci/run` calls it on every landing. It runs the reference model's self-check,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow
from a clean build through global placement with the floorplan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed tile, and
`signoff run --early` on the top's synthesized netlist. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on
the tile beside the top's build and then on the top, and runs the project's own checks
(`make check-own`) beside the top's sign-off, those that read its extraction once its
parasitics check has reported: placed utilization, a scan shift through every chain, a four-state
reset simulation in Icarus, the SLVT share, flat timing across both levels in both modes
at SS and FF on one SPEF joined from both levels' extractions (`scripts/spef_stitch`),
the clock report, and n-well taps in both levels' GDS. No SDC limits clock-path slew, so
no own check measures it. The top's sign-off takes twelve jobs (`TOP_SIGNOFF_CORES`),
since at four its DRC windows alone took hours. It runs outside CI. Run again, it picks up where it
stopped. Each stage of both flows records the sha256 of its hooks, its settings, its other
inputs and the stage before it (`flow/scripts/stage_stamp.py`), and a change there removes
that stage's results and the later ones. A fresh checkout with new file dates rebuilds
nothing. Thread counts are pinned (`TILE_THREADS`, `CORES`, `TOP_ROUTE_CORES`,
`TOP_SIGNOFF_CORES`), since placement and routing depend on them, and the own checks run
two at a time (`CHECK_JOBS`).

`make handoff`, after `make signoff`, writes the integration team's files into
`build/handoff` (GDS, netlists, the SPEF that sign-off timed, standalone SDC for each
mode, LEF and Liberty at SS, FF and TT for both levels, the sign-off reports and a
manifest) and reads the top's views back in a fresh OpenROAD session, which must agree
with the routed top within 2 ps (doc/integration.rst, Hand-off views). It has run on the
release build only (`runs/handoff.rst`). `make formal` runs the three proofs in `formal/`
(about 40 s).

The top's sign-off fails its n-well item on the wells inside the tiles. The check counts
those wells but credits only the top's own taps, since it traces a hardened tile to its
pins alone, so the item stays open in `signoff/pending` as a fault of the command. The
own check `scripts/well_taps` stands in for it: it reads the merged GDS, tiles included,
and requires a tap in every n-well.

## Tools

The sign-off is the installed `signoff` command, which this project needs and does
not contain; only its SIGNOFF PASS signs a level off. The flow needs
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, and Python 3 with the `klayout`
module (`PYTHON_EXE` names that interpreter, `python3` by default).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `giewont_pkg.sv` holds the shared sizes and micro-op timing |
| `tb/` | the self-checking top-level testbench, the bench of the tile's ports and the SRAM simulation models |
| `model/` | the bit-exact reference model and the batch-level throughput model |
| `tests/` | the vector generator, its vectors in `tests/cases/`, unit benches |
| `formal/` | proofs of the tile's final modular adder, of the multiply destinations at the top and of the scheduler's head view |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks by level, shared scripts in `flow/scripts/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
