#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
case_name=${1:-smoke}
trees=${2:-3}
throttle=${3:-0}
work=build/top_rtl/${WORK:-smoke}
tiles=${TILE_SOURCES:-"rtl/clock_gate.sv rtl/mul_reduce.sv rtl/tile_regfile.sv rtl/mds_row.sv rtl/const_add.sv rtl/tile_ctrl.sv rtl/hash_tile.sv"}

mkdir -p "$work"
if [ ! -x "$work/obj/Vtop_smoke_tb" ] || [ -n "$REBUILD" ]; then
  verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module top_smoke_tb -Mdir "$work/obj" \
    rtl/giewont_pkg.sv $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $tiles rtl/node_address.sv rtl/broadcast_stage.sv rtl/reset_sync.sv \
    rtl/sram_256x128.sv rtl/sram_256x32.sv rtl/stream_ingest.sv rtl/config_decoder.sv \
    rtl/job_scheduler.sv rtl/sequencer.sv rtl/digest_collector.sv rtl/giewont_mtb.sv \
    tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tests/unit/top/top_smoke_tb.sv > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; exit 1; }
fi
python3 tests/unit/top/smoke_vectors.py "$case_name" "$work/$case_name" --trees "$trees"
"$work/obj/Vtop_smoke_tb" +input="$work/$case_name/input.hex" +expected="$work/$case_name/expected.hex" \
  $(cat "$work/$case_name/counts.txt") +throttle="$throttle" +verilator+seed+7
