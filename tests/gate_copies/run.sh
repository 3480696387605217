#!/bin/sh
# Clock gate copy merge on small netlists

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases=$root/tests/cases/gate_copies
build=${BUILD_DIR:-$root/build/gate_copies}
libraries=${GATE_COPIES_LIBS:?the libraries, from the Makefile}
prover=${GATE_COPIES_PROVER:?the prover command, from the Makefile}
cd "$root" || exit 1
passed=0
failed=0

for file in "$cases/synth.v" $libraries; do
  if [ ! -f "$file" ]; then
    echo "[gate copies] missing $file"
    exit 1
  fi
done
library_options=""
for library in $libraries; do
  library_options="$library_options --lib $library"
done
if [ -z "$library_options" ]; then
  echo "[gate copies] no libraries given"
  exit 1
fi

# Merge one case and compare the outcome and one line of the messages:
# check NAME NETLIST merged|refused TEXT [OPTION]...
check() {
  name=$1
  netlist=$2
  outcome=$3
  text=$4
  shift 4
  folder=$build/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  python3 scripts/merge_gate_copies.py --top gate_copies --synthesized "$cases/synth.v" $library_options \
    --cone-dir "$folder/cones" "$@" "$cases/$netlist.v" "$folder/merged.v" > "$folder/merge.log" 2>&1
  status=$?
  why=""
  if [ "$outcome" = merged ]; then
    [ $status -eq 0 ] || why="exit $status"
    [ -n "$why" ] || ! grep -q 'u_icg_1 ' "$folder/merged.v" || why="a copy is left in the merged netlist"
  else
    [ $status -eq 1 ] || why="exit $status"
    [ -n "$why" ] || [ ! -f "$folder/merged.v" ] || why="a merged netlist was written"
  fi
  [ -n "$why" ] || grep -qF -- "$text" "$folder/merge.log" || why="no message with '$text'"
  if [ -z "$why" ]; then
    echo "[gate copies] $name: PASS, $outcome"
    passed=$((passed + 1))
  else
    echo "[gate copies] $name: FAIL, not $outcome ($why), log in $folder/merge.log"
    sed 's/^/  /' "$folder/merge.log" | tail -5
    failed=$((failed + 1))
  fi
}

# Copies that keep the original's enable or rebuild it equal
check buffered buffered merged "every copy matches its original in cell kind, inputs and loads"
check rebuilt_equal rebuilt_equal merged "proved equal in all 4 rows of their leaves (2 leaves, 4 gates)"
check wide_proved wide_equal merged "proved equal by the prover (24 leaves, 46 gates" --prover "$prover"
check wide_evaluated wide_equal merged "proved equal in all 16777216 rows" --cone-leaves 24

# Copies whose rebuilt enable or clock differs
check rebuilt_wrong rebuilt_wrong refused "differs from that of u_small.u_icg (small_enable) where a_n=1 and the other leaf at 0"
check clock_rebuilt clock_rebuilt refused "u_small.u_icg_1 takes CLK from other logic (clock_both) than u_small.u_icg (clk)"
check wide_wrong_proved wide_wrong refused "differs from that of u_wide.u_icg (wide_enable) by the prover" --prover "$prover"
check wide_wrong_evaluated wide_wrong refused "where wide[22]=1 and the other 23 leaves at 0" --cone-leaves 24

# Cones that are not decided
check wide_unproved wide_equal refused "not proved equal because the cones have 24 leaves, more than the 20"
check wide_too_many_gates wide_equal refused "not proved equal because the cones hold more than the 30 gates" \
  --cone-gates 30 --prover "$prover"
check prover_missing wide_equal refused "not proved equal because the prover could not run" \
  --prover "$build/no_such_prover"
check prover_without_answer wide_equal refused "not proved equal because the prover ended with exit 2" \
  --prover "sh -c 'exit 2' prover"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
