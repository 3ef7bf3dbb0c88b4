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

Tile figures are from the release run of `make signoff` on a clean checkout
(`runs/top_route2.rst`); top figures are from the third routing pass, built with the
committed flow on the release run's tile views (`runs/top_route3.rst`), after the
threshold-voltage ECO that the flow now runs on the routed top (`runs/top_eco.rst`). Both are
`signoff run` on the routed database with extracted parasitics, and the record is
`runs/signoff.csv`. The tile signs off. The top does not yet, and each miss stands in
`signoff/pending`. Timing through the SRAMs rests on the kit's typical-only view and is
an estimate.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 888 ps | tile +17.9 ps; top +10.5 ps; flat timing -16.2 ps on the load bus into `u_tile_0`, where the tile's view ignores a 303.5 ps input slew (`runs/flat_timing.rst`) | `signoff run` at each level, `make check-flat` |
| hold, FF, 8 ps uncertainty | 0 ps | tile +4.8 ps; top -4.0 ps on 12 endpoints from the stream inputs and the scheduler (SS and TT met); flat timing -6.5 ps at FF inside the top from the ingest's `beat[104]`, SS met | `signoff run`, `make check-flat` |
| throughput, sustained on a leaf stream | 740 cycles per permutation | 715 (workload), at most 725 over all bench runs | bench on the RTL |
| modes | func and scan shift | both timed at SS and FF at both levels | `signoff run` |
| scan chains | at most 400 flops | tile 9 chains of 392 or 393; top 92 chains of 367 to 393 shift end to end | `make check-scan` on the routed netlists |
| clock gating in every tile | present | 71 clock gates a tile | tile synthesis |
| stream I/O budget | 400 ps in and out | in the SDC from the mean clock arrival; met at SS, hold at FF misses on stream inputs (above) | `signoff run` |
| tile utilization | 52% | 51.70% placed and scan-swapped (4,097.7 um2 in a 113.346 x 69.930 um core) | `make check-floorplan` |
| top outline | 2:1, long edge north, channels at most 12 um | die 496.260 x 248.130 um, channels 10 um | `make top-final` |
| routing layers | tile M1 to M5, top M1 to M7, M8 and M9 power | as set; routing check passes at both levels | `signoff run` |
| SLVT share at each level | at most 25% | tile 0.41%, top 0% | `make check-vt` |
| static IR drop | 2% (0.5% tile, 1.5% top) | tile 0.28%; top VDD 1.62%, VSS 1.65% on the third pass's grid; the flow's grid reads 1.11% and 0.82% built on the same routing, not yet routed | `signoff run` |
| clock tree | none given | tile 311.8 ps insertion (SS) with 75.4 ps skew; top 734.1 ps (SS) with 127.0 ps skew, 437.8 ps (FF) with 73.8 ps | `make check-clocks` |
| tile size | about 28,000 cells | 28,046 cells after synthesis (RF_DEPTH 48) | `signoff run` |
| top size | about 14,000 cells | 21,485 cells after synthesis by sign-off's count | `signoff run` |
| power | none given | tile 10.05 mW, top 146.6 mW with eight tiles and seven SRAMs at 3 mW (workload, TT) | `signoff run` |

## Status

The RTL is frozen at this build. A later RTL change needs a reason from a report,
a review or a failing test. The tile's outline is 115.506 x 72.090 um
(die_area_um2 8,326.83), at 52% utilization of its placed, scan-swapped cells.

The tile passes sign-off in full (SIGNOFF PASS). The top's latest build is the third
routing pass (`runs/top_route3.rst`) with the threshold-voltage ECO on it
(`runs/top_eco.rst`): the ECO swaps 24 cells between RVT and LVT, whose layouts are
the same, and so changes no route. Sign-off on it (`signoff run` at ten jobs)
passes 25 checks, DRC, routing, mutants and record among them, and failed electrical
only on a pending row that the ECO's slew swaps left with nothing under it (removed
since). It misses slack, clocks, lvs and ir, each with its figure in
`signoff/pending`: hold at FF by 4.0 ps on 12 endpoints (setup now passes at every
corner, as does the slew limit), six port registers arrive up to 58.6 ps from the mean
at SS against the 44.4 ps port-skew limit, and the drop reaches 1.62% on VDD and 1.65%
on VSS against 1.5%. The hold misses that are left need hold cells, and the ECO step
that adds cells and routes them (`flow/scripts/top_eco.tcl`) is off by default: on the
reloaded top the router stops on a pin it cannot reach even with no edit. The flow's
power grid now has M5 straps every 2.7 um and the SRAMs' own straps; built on the same
routed top it reads 1.11% and 0.82%, but no top has been routed with it yet, and its
first detailed-route pass left a third more violations to clear than the third pass
did. The n-well item is a fault of the command (below). None of the misses needs an
RTL change. `make signoff` has not yet run from a clean checkout on this flow; its last
release run is the one in `runs/top_route2.rst`, and on this machine such a run takes
about seven and a half hours (tile 1 h 45 min at four threads, top 4 h with 2 h 52 min
of detailed routing at twelve, sign-off 47 min, own checks 47 min).

Other open items stand in `signoff/pending`. The locked planned cell counts are twice
the specification's estimates, which loosens the size check. The bench takes 30 s on
a quiet machine and 87 s beside the flow in the release run, against an aim of 40 s.
Alternating 128-leaf and one-leaf trees reach 735 cycles per permutation in the batch
model, the least margin of any stream, and no bench run covers that mix. Design
review lists logic in the tile that no input reaches.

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
(`make check-own`): placed utilization, a scan shift through every chain, a four-state
reset simulation in Icarus, the SLVT share, flat timing across both levels in both modes
at SS and FF on one SPEF joined from both levels' extractions (`scripts/spef_stitch`),
the clock report, and n-well taps in both levels' GDS. No SDC limits clock-path slew, so
no own check measures it. In the release run on 15 cores
the tile took 111 minutes to its views and the top 208 minutes to GDS; the top's
sign-off at four jobs then needed hours more for its DRC windows, so it now takes twelve
jobs (`TOP_SIGNOFF_CORES`), with which the top's whole sign-off took 47 minutes on the
third pass. It runs outside CI.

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
| `tb/` | the self-checking top-level testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model and the batch-level throughput model |
| `tests/` | the vector generator, its vectors in `tests/cases/`, unit benches |
| `formal/` | the proof of the tile's final modular adder |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks by level, shared scripts in `flow/scripts/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
