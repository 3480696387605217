#!/bin/sh
# Build and run the top-level testbench on a top built with PIXELS = 2
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
pixels=${PIXELS:-2}
seed=${SEED:-1}
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
build=${BUILD_DIR:-$root/build/unit/top_pixels}/p$pixels
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_AO_RVT_TT_201020.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

for file in $cells "$rtl/top/meaford_lsr.v" "$root/design.json"; do
  if [ ! -f "$file" ]; then
    echo "[top_pixels] missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Copy the RTL, set the top's own PIXELS default and define LSR_PIXELS, as a
# build at P = 2 does. A top that keeps its lanes at their own default fails
# the run, and one whose lanes differ from it stops at elaboration.
echo "[top_pixels] copying $rtl with meaford_lsr at PIXELS=$pixels"
rm -rf "$build/rtl"
mkdir -p "$build"
cp -r "$rtl" "$build/rtl"
sed -i -E "s/^(\s*parameter\s+PIXELS\s*=\s*)(1|\`LSR_PIXELS)\b/\1$pixels/" "$build/rtl/top/meaford_lsr.v"
if [ "$(grep -cE "^\s*parameter\s+PIXELS\s*=\s*$pixels\b" "$build/rtl/top/meaford_lsr.v")" != 1 ]; then
  echo "[top_pixels] meaford_lsr.v has no single PIXELS default"
  echo "0 passed, 1 failed"
  exit 1
fi

# Take the design's and the testbench's files in the order of design.json
files=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(sys.argv[2] + name[3:] if name.startswith("rtl/") else sys.argv[3] + "/" + name)
for name in design["bench"]["files"]:
    print(sys.argv[3] + "/" + name)
' "$root/design.json" "$build/rtl" "$root")

echo "[top_pixels] building in $build"
${SIM_VERILATE:?the simulator command, from the Makefile} --binary --timing -j 4 -O2 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique \
  +define+LSR_PIXELS=$pixels \
  --top-module meaford_lsr_tb --Mdir "$build/obj" -o meaford_lsr_tb \
  "$root/tb/models/fakeram_256x128.v" $cells $files > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

# Run from the checkout, where the testbench finds its cases
echo "[top_pixels] running full_rate"
cd "$root"
status=0
"$build/obj/meaford_lsr_tb" +verilator+seed+"$seed" +seed="$seed" +test=full_rate +period_ns=0.714 \
  > "$build/full_rate.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|ERROR|BENCH|lane [0-9]: [0-9]+ busy)' "$build/full_rate.log" | sed 's/^/[top_pixels] /'
if [ "$status" = 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$build/full_rate.log")" = "BENCH PASS" ]; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
