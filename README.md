# Giewont-MTB

Giewont-MTB builds Rescue-Prime Merkle trees over the Mersenne-31 field for a STARK
prover chip. It takes leaf rows and in-band configuration packets on a 256-bit
valid/ready input stream and returns every digest (or the root alone) and a status
beat for each packet on a 256-bit output stream. Eight hardened `hash_tile`
partitions each compute one permutation at a time, in lockstep under micro-ops that
the flat `giewont_mtb` top broadcasts. The top also holds seven SRAMs for leaves,
digests and round constants. The target is ASAP7 at 1.125 GHz (888 ps), built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![giewont_mtb after placement](doc/images/giewont_mtb_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the port-level
behaviour is [doc/interface.rst](doc/interface.rst), and the hand-off is described in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Measured figures are from the runs named beside them. "Placed" figures use the
slow corner with ideal clocks and placement parasitics, so they are estimates until
the routed sign-off run; SRAM timing rests on the kit's typical-only view.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 888 ps | placed worst slack: tile +6.15 ps, top +2.02 ps | `make tile-place`, `make top-place` (`runs/tile_placement.rst`, `runs/top_placement.rst`) |
| hold, FF, 8 ps uncertainty | 0 ps | not yet measured after the clock tree | |
| throughput, sustained on a leaf stream | 740 cycles per permutation | 715 (workload), at most 716 over all bench runs | bench on the RTL (`make function`) |
| modes | func and scan shift | both constrained; `signoff --early` passes sdc, constrained, exceptions | `make ci` |
| scan chains | at most 400 flops | tile 9 chains of 392 or 393; top 20 chains of 367 or 368 | stitch reports of `make tile-place` and `make top-place` |
| clock gating in every tile | present | 71 clock gates a tile | tile synthesis at 48 entries |
| stream I/O budget | 400 ps in and out | in the SDC through `at_mean_arrival`; judged by `signoff --early` | `make ci` |
| tile utilization | 52% | 52.0% placed (core 113.346 x 69.930 um) | `make tile-place`, `scripts/check_floorplan.tcl` |
| top outline | 2:1, long edge north, channels at most 12 um | die 496.260 x 248.130 um, channels 10 um | `make top-place` |
| routing layers | tile M1 to M5, top M1 to M7, M8 and M9 power | set in the flow; checked on the placed tile by `scripts/check_floorplan.tcl` | `make ci` |
| SLVT share at each level | at most 25% | placed: tile 0.13%, top 0% | `scripts/vt_share --placed` |
| static IR drop | 2% (0.5% tile, 1.5% top) | not yet measured with the tiles' power | |
| tile size | about 28,000 cells | 28,046 cells after synthesis (RF_DEPTH 48) | tile synthesis |
| top size | about 14,000 cells | 16,591 cells at first synthesis; 24,566 placed, 5,010 of them buffers | `runs/cell_counts.rst`, `make top-place` |

## Status

Both levels are placed on their designed floorplans and meet the placement target
(WNS no worse than -44 ps). The RTL passes its bench, coverage and mutants at both
levels. Neither level is signed off: the clock trees, routing, GDS, hand-off views
from the routed tile and the full `signoff run` are not yet done, so most sign-off
checks have not run. The RTL is not frozen.

Open items stand in `signoff/pending`. The locked planned cell counts are twice the
specification's estimates, which loosens the size check; the bench takes 44 s
against an aim of 40 s. Alternating 128-leaf and one-leaf trees reach 734 cycles per
permutation in the batch model, the least margin of any stream, and no bench run
covers that mix.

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

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the whole
sign-off. It takes hours and runs outside CI.

## Tools

The sign-off is the installed `signoff` command, which this project needs and does
not contain; only its SIGNOFF PASS signs a level off. The flow needs
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with its standard
library.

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
