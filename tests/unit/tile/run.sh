#!/bin/sh
set -e

simulator=${1:-verilator}
out=${UNIT_OUT:-build/unit/tile}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tile="rtl/giewont_pkg.sv rtl/clock_gate.sv rtl/mul_reduce.sv rtl/tile_regfile.sv rtl/mds_row.sv
      rtl/const_add.sv rtl/tile_ctrl.sv rtl/hash_tile.sv"

mkdir -p $out
python3 tests/unit/tile/tile_vectors.py $out

# each run must end in PASS, so a bench that does not build or crashes fails
run() {
  bench=$1
  shift
  log=$out/$bench.$simulator.log
  rm -rf $log $out/$bench $out/$bench.vvp
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 -o $out/$bench.vvp -s $bench "$@" tests/unit/tile/$bench.sv $cells > $out/$bench.build.log 2>&1 || true
    vvp -n $out/$bench.vvp +vectors=$out > $log 2>&1 || true
    runs=1
  else
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $bench -Mdir $out/$bench \
      "$@" tests/unit/tile/$bench.sv $cells > $out/$bench.build.log 2>&1 || true
    $out/$bench/V$bench +vectors=$out > $log 2>&1 || true
    $out/$bench/V$bench +vectors=$out +pause=10 >> $log 2>&1 || true
    runs=2
  fi
  grep "^PASS\|^FAIL\|LATENCY" $log || true
  if grep -q FAIL $log || [ "$(grep -c '^PASS' $log)" != $runs ]; then
    echo "$bench failed on $simulator, see $log"
    status=1
  fi
}

status=0
run mul_reduce_tb rtl/giewont_pkg.sv rtl/clock_gate.sv rtl/mul_reduce.sv
run hash_tile_tb $tile
exit $status
