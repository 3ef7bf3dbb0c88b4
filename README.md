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

The routed top of the third release run (`8cba3a5`), drawn by `make top-image` in that run.

The specification is [doc/specification.rst](doc/specification.rst), the port-level
behaviour is [doc/interface.rst](doc/interface.rst), and the hand-off is described in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Figures are from the third release run of `make signoff` (`runs/release_run.rst`): one
uninterrupted run of 5 h 33 min on a clean checkout of `8cba3a5`, with an empty build
folder and an empty HOME. They are `signoff run` on the routed databases with extracted parasitics, or the
own check named. Timing through the SRAMs rests on the kit's typical-only view and is an
estimate.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 888 ps | tile +17.9 ps; top +4.83 ps; flat timing +7.2 ps, +12.3 ps into the tiles | `signoff run` at each level, `make check-flat` |
| hold, FF, 8 ps uncertainty | 0 ps | tile +4.77 ps; top +9.89 ps; flat timing +2.9 ps | `signoff run`, `make check-flat` |
| throughput, sustained on a leaf stream | 740 cycles per permutation | 715 (workload), at most 725 over the first eleven bench runs; 735 on `mixed_128_1` (`runs/throughput_model.rst`) | bench on the RTL |
| modes | func and scan shift | both timed at SS and FF at both levels | `signoff run` |
| scan chains | at most 400 flops | tile 9 chains of 392 or 393; top 92 chains of 367 to 393 shift end to end | `make check-scan` on the routed netlists |
| clock gating in every tile | present | 71 clock gates a tile | tile synthesis |
| stream I/O budget | 400 ps in and out | in the SDC from the mean clock arrival; met at every corner; port registers within 39.95 ps of the mean (band 44.4 ps) | `signoff run` |
| tile utilization | 52% | 51.70% placed and scan-swapped (4,097.7 um2 in a 113.346 x 69.930 um core) | `make check-floorplan` |
| top outline | 2:1, long edge north, channels at most 12 um | die 496.260 x 248.130 um, channels 9.990 to 10.026 um, lower tile row MX, stream pins on the north edge in the router's order (fifth release run's routed top) | `make check-top-floorplan` on the routed top; CI on the top's floorplan |
| routing layers | tile M1 to M5, top M1 to M7, M8 and M9 power | as set; routing check passes at both levels; the top's signal wires on M1 to M7 (fifth release run) | `signoff run`, `make check-top-floorplan` |
| SLVT share at each level | at most 25% | tile 0.41%, top 0% | `make check-vt` |
| static IR drop | 2% (0.5% tile, 1.5% top) | tile 0.28%; top VDD 1.266%, VSS 1.285% | `signoff run` |
| clock tree | none given | tile 311.8 ps insertion (SS) with 75.4 ps skew; top 723.3 ps (SS) with 80.4 ps skew, 425.4 ps (FF) with 62.1 ps; clock-pin slew 55.7 ps at TT (sign-off's bar 60 ps) | `make check-clocks`, `signoff run` |
| tile size | about 28,000 cells | 28,046 cells after synthesis (RF_DEPTH 48), 25,916 counted by the size check (at most 42,000; fourth release run) | `signoff run` |
| top size | about 14,000 cells | 21,485 cells after synthesis by sign-off's count; with the scheduler mend 21,575, of which the size check counts 20,042 (at most 21,000; `signoff run --only size` on the fourth release run's netlist) | `signoff run` |
| power | none given | tile 10.05 mW, top 143.8 mW with eight tiles and seven SRAMs at 3 mW (workload, TT) | `signoff run` |

## Status

Release 1.0 is the build of commit `8cba3a5`: the third release run of `make signoff`,
and `make handoff` on the same build. The hand-off tree and every figure above come
from it, except the bench figures that name `runs/throughput_model.rst`, which come
from bench runs on the RTL of that build.

- The tile passes sign-off in full: SIGNOFF PASS, and SIGNOFF PASS with `--release`.
- The top ends SIGNOFF OPEN with 29 checks passed and one open, the n-well item of lvs,
  a fault of the command (below). With `--release`, which allows no open item, that
  item fails and the top gives SIGNOFF FAIL; every other check passes there too. So
  the top is not signed off by the sign-off command, and the own check
  `scripts/well_taps` stands in for that one item.
- The seven own checks of that commit pass (`make check-own`): placed utilization, scan
  shift, the four-state reset run, the SLVT share, flat timing (+7.2 ps setup at SS,
  +2.9 ps hold at FF), the clock report and the n-well taps. `make signoff` ends with
  12 of 13 steps passing, the thirteenth being the top's OPEN sign-off. The top
  floorplan check came later and has not run on that build.
- `make handoff` passes: the standalone SDC read back, and the top's LEF and Liberty
  read back in a fresh OpenROAD session agree with the routed top within 2 ps on
  5,160 arcs at each of SS, FF and TT (`runs/handoff.rst`).

Release 1.0 holds a scheduler fault, the lost batch: a beat or a closing header
taken as a part-full batch launched could clear the batch's tile assignment before
its loads were read. The batch's nodes were then counted done and their digest rows
read out unwritten, with status OK, or the batch ran with no nodes and a held root
left a batch later. Main mends it in `job_scheduler`, and the bench's errors run
sweeps beats and closing headers across such launches (`runs/scheduler_fault.rst`).

The sixth release run of `make signoff` (on `90b9789`, from an empty build folder,
`runs/release_run.rst`) lays out main with the mend. The tile gives SIGNOFF PASS (28
checks). The top, routed with no DRC violation, gives SIGNOFF OPEN with 29 checks
passed and only the n-well item of lvs open, the `tool:` row below; clocks and
electrical pass (setup +5.07 ps, hold +5.42 ps, 143.02 mW, 21,590 cells). All eight
own checks pass, flat timing among them (+7.5 ps setup at SS, +2.9 ps hold at FF),
and `make handoff` passes. No release has been tagged from this run. The commits
after `90b9789` change documents, run records, the text of a pending row, and
comments in the RTL and in the bench's case generator, and no logic.

Still open, in `signoff/pending`: the n-well `tool:` row and the bench's run time. One
mutant of the top survives every bench run without a proof of equivalence, the leaf
buffer's write enable held high (design review, Mutant survivors). Two ECO steps stay
in the tree, off by default and outside CI: the step that adds cells and routes
them again (`TOP_ECO`, run at `bc91366`) and the routing ECO (`TOP_ECO_ROUTE`, run
at `8cba3a5`), both on copies of routed builds (`runs/top_eco.rst`). The tile's
outline is 115.506 x 72.090 um (die_area_um2 8,326.83). The closure work behind
release 1.0 is recorded in `runs/top_closure.rst`, and the release runs in
`runs/release_run.rst`.

## Test

```
make ci
```

`.ci/run` calls it on every landing. It runs the reference model's self-check,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow
from a clean build through global placement with the floorplan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed tile, and
`signoff run --early` on the top's synthesized netlist, and the top's floorplan stage on
that netlist with the top's floorplan check (`scripts/check_top_floorplan.tcl`). It ends
with a line `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on
the tile beside the top's build and then on the top, and runs the project's own checks
(`make check-own`) beside the top's sign-off, those that read its extraction once its
parasitics check has reported: placed utilization, the top's floorplan and routing
layers on its routed database, a scan shift through every chain, a four-state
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
second and third release builds (`runs/handoff.rst`). `make formal` runs the three proofs in `formal/`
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
