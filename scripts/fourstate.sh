#!/bin/bash
set -u

if [ $# -lt 2 ]; then
  echo "usage: scripts/fourstate.sh OUT_DIR DESIGN_FILE..."
  exit 1
fi
out=$1
shift
bench=tb/fourstate/amu_fourstate_tb.sv
log=$out/fourstate.log

for file in "$bench" "$@"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file does not exist"
    exit 1
  fi
done
mkdir -p "$out"

# compile
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s amu_fourstate_tb "$@" "$bench" > "$out/compile.log" 2>&1; then
  grep -v "sorry: \(constant selects\|ifnone\)" "$out/compile.log" | head -20
  echo "FAIL: iverilog stopped, see $out/compile.log"
  exit 1
fi

# run
timeout 900 vvp -n "$out/fourstate.vvp" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -5 "$log"
  echo "FAIL: vvp stopped with code $status (124 is the time-out)"
  exit 1
fi

# judge
grep "^FOURSTATE" "$log"
unread=$(grep -v -E '^(FOURSTATE (ERROR|PASS|FAIL)|[0-9.]+ ns [a-z ]+: (response|register) |.*: \$finish called at )' "$log")
if [ -n "$unread" ]; then
  echo "$unread" | head -5
  echo "FAIL: unread lines in $log"
  exit 1
fi
if grep -q "^FOURSTATE \(ERROR\|FAIL\)" "$log" || ! grep -q "^FOURSTATE PASS$" "$log"; then
  echo "FAIL: unknown control outputs after reset, see $log"
  exit 1
fi
echo "PASS: no control output unknown once reset has acted"
