#!/bin/bash
# Every bench run with the memory clock checker bound into the design, in Verilator, and the
# access duty of each memory by run. With --bad, the wrappers clock their memories in every cycle,
# and every run must fail.
set -u
cd "$(dirname "$0")/../.."

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
fi
build=${BUILD:-build}/gate_checks/$([ $bad -eq 1 ] && echo bad || echo good)
rm -rf "$build"
mkdir -p "$build"
cp tests/bench/tlsrx_tb.f "$build/list.f"
echo tests/bench/tlsrx_gate_checks.sv >> "$build/list.f"

# the mutant that only costs power: each memory's gate held open
if [ $bad -eq 1 ]; then
  for wrapper in tlsrx_sram_256x128 tlsrx_sram_256x64; do
    sed 's/\.enable *(enable)/.enable      (1'"'"'b1)/' rtl/$wrapper.sv > "$build/$wrapper.sv"
    if cmp -s rtl/$wrapper.sv "$build/$wrapper.sv"; then
      echo "bad copy: the gate's enable was not found in rtl/$wrapper.sv"
      exit 1
    fi
    sed -i "s#^rtl/$wrapper.sv\$#$build/$wrapper.sv#" "$build/list.f"
  done
fi

BENCH_LIST=$build/list.f BENCH_BUILD=$build bash tests/bench/run.sh verilator > "$build/bench.log" 2>&1
status=$?
for log in "$build"/logs/verilator_test=*.log; do
  run=$(basename "$log" .log)
  grep '^- memory clock' "$log" | sed "s/^- memory clock /${run#verilator_} /"
done > "$build/duty.txt"

if [ $bad -eq 1 ]; then
  failed=$(grep -c '^FAIL' "$build/bench.log")
  runs=$(grep -c -E '^(PASS|FAIL)' "$build/bench.log")
  if [ "$runs" -gt 0 ] && [ "$failed" -eq "$runs" ]; then
    echo "gate checks: all $runs runs failed with the memory gates held open, as they must"
    exit 0
  fi
  echo "gate checks: $failed of $runs runs failed with the memory gates held open; all must fail"
  exit 1
fi
cat "$build/bench.log"
if [ $status -ne 0 ] || [ ! -s "$build/duty.txt" ]; then
  echo "gate checks: failed, see $build"
  exit 1
fi
python3 tests/bench/duty_table.py "$build/duty.txt" > "$build/duty_table.txt" || exit 1
cat "$build/duty_table.txt"
echo "gate checks: every run passed; duties in $build/duty_table.txt"
