#!/bin/sh
# Build and run the lane unit testbench
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
pixels=${PIXELS:-1}
seed=${SEED:-1}
build=${BUILD_DIR:-$root/build/unit/lane}/p$pixels
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=${ASAP7_SEQ_MODELS:-$models/asap7sc7p5t_SEQ_RVT_TT_220101.v}
gates="$models/asap7sc7p5t_AO_RVT_TT_201020.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

# Take every lane module, or another coordinate generator in place of the lane's own
sources=""
for file in "$root"/rtl/lane/*.v; do
  if [ -n "$COORD_GEN" ] && [ "$(basename "$file")" = lsr_coord_gen.v ]; then
    file=$COORD_GEN
  fi
  sources="$sources $file"
done

for file in "$cells" "$root/rtl/lane/lsr_lane.v" "$root/rtl/lane/lsr_coord_gen.v"; do
  if [ ! -f "$file" ]; then
    echo "[lane] missing $file"
    exit 1
  fi
done

echo "[lane] building P=$pixels in $build"
mkdir -p "$build"
${SIM_VERILATE:?the simulator command, from the Makefile} --binary --timing -j 4 -O2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique \
  -GPIXELS="$pixels" -GSEED="$seed" \
  --top-module tb_lsr_lane --Mdir "$build" -o tb_lsr_lane \
  "$here/tb_lsr_lane.sv" \
  "$root"/rtl/common/lsr_clock_gate.v "$root"/rtl/common/lsr_sync.v "$root"/rtl/common/lsr_reset_sync.v \
  $sources "$cells" $gates > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "[lane] running"
"$build/tb_lsr_lane" +verilator+rand+reset+2 +verilator+seed+"$seed"
