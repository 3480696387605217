#!/bin/sh
# Build and run the row cache unit testbench
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
pixels=${PIXELS:-1}
seed=${SEED:-1}
build=${BUILD_DIR:-$root/build/unit/row_cache}/p$pixels
cells=${ASAP7_SEQ_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}

if [ ! -f "$cells" ]; then
  echo "[row_cache] missing $cells"
  exit 1
fi

echo "[row_cache] building P=$pixels in $build"
mkdir -p "$build"
${SIM_VERILATE:?the simulator command, from the Makefile} --binary --timing -j 4 -O2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  -GPIXELS="$pixels" \
  --top-module tb_row_cache --Mdir "$build" -o tb_row_cache \
  "$here/tb_row_cache.sv" \
  "$root"/rtl/top/row_cache.v "$root"/rtl/top/row_cache_lane.v "$root"/rtl/top/row_cache_queue.v \
  "$root"/rtl/top/row_cache_plan.v "$root"/rtl/top/row_cache_first.v "$root"/rtl/top/row_cache_relate.v "$root"/rtl/top/row_cache_step.v "$root"/rtl/top/row_cache_subst.v \
  "$root"/rtl/top/row_cache_fill.v "$root"/rtl/top/row_cache_bank.v "$root"/rtl/top/xbar_grant.v \
  "$root"/rtl/top/xbar_return.v "$root"/rtl/common/lsr_bank.v "$root"/rtl/common/lsr_clock_gate.v \
  "$root"/tb/models/fakeram_256x128.v "$cells" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "[row_cache] running"
"$build/tb_row_cache" +verilator+seed+"$seed" +seed="$seed" "$@"
