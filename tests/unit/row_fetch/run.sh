#!/bin/sh
# Build and run the row fetch unit testbench
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
seed=${SEED:-1}
build=${BUILD_DIR:-$root/build/unit/row_fetch}

echo "[row_fetch] building in $build"
mkdir -p "$build"
${SIM_VERILATE:?the simulator command, from the Makefile} --binary --timing -j 4 -O2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module tb_row_fetch --Mdir "$build" -o tb_row_fetch \
  "$here/tb_row_fetch.sv" \
  "$root"/rtl/top/row_fetch.v "$root"/rtl/top/row_fetch_noc.v "$root"/rtl/top/row_fetch_token.v \
  "$root"/rtl/top/row_fetch_bound.v "$root"/rtl/top/row_fetch_table.v "$root"/rtl/top/row_fetch_issue.v \
  "$root"/rtl/top/row_fetch_fill.v "$root"/rtl/common/lsr_async_fifo.v "$root"/rtl/common/lsr_sync.v \
  "$root"/rtl/common/lsr_reset_sync.v "$root"/rtl/common/lsr_clock_gate.v \
  "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "[row_fetch] running"
"$build/tb_row_fetch" +verilator+seed+"$seed" +seed="$seed" "$@"
