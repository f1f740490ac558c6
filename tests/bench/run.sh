#!/bin/bash
# Runs every top-level bench run in the four-state simulator and in Verilator.
# usage: tests/bench/run.sh [verilator|simulator|both] [RUN ...]
set -u
cd "$(dirname "$0")/../.."

simulators=${1:-both}
shift || true
build=${BENCH_BUILD:-${BUILD:-build}/bench}
list=${BENCH_LIST:-tests/bench/tlsrx_tb.f}
period=0.943
mkdir -p $build/logs

# the simulator's command comes from the tools' make include
sim_run=${SIM_RUN:-$(make --no-print-directory -s -f tools/tools.mk -f <(printf 'sim_run:\n\t@echo $(SIM_RUN)\n') sim_run)}

# runs as design.json lists them, unless named on the command line
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench runs found"
  exit 1
fi

# the file list must name what design.json names; the own checks' list adds to it, and may take an
# RTL file from a copy under BUILD
python3 - "$list" "${BUILD:-build}/" <<'EOF' || exit 1
import json, sys
design = json.load(open("design.json"))
wanted = design["files"] + design["bench"]["files"]
listed = [l.strip() for l in open(sys.argv[1]) if l.strip()]
listed = ["rtl/" + l.split("/")[-1] if l.startswith(sys.argv[2]) else l for l in listed if not l.startswith("tests/bench/")]
if sorted(wanted) != sorted(listed):
    print("file list and design.json differ:", sorted(set(wanted) ^ set(listed)))
    sys.exit(1)
EOF

failed=0

# a run passes on BENCH PASS as its last line, with no failure printed
judge() {
  local log=$1 status=$2
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|\$error|Assertion|assertion failed' "$log"; then
    return 1
  fi
  return 0
}

run_all() {
  local simulator=$1
  local total=0
  if [ "$simulator" = verilator ]; then
    echo "building the bench in Verilator"
    if ! verilator --binary --timing -Wno-fatal -j 2 --top-module tlsrx_tb -f $list -Mdir $build/verilator \
         > $build/logs/verilator_build.log 2>&1; then
      grep '%Error' $build/logs/verilator_build.log | head -20
      echo "FAIL verilator build"
      failed=1
      return
    fi
  fi
  for run in "${runs[@]}"; do
    local name log start seconds status
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log=$build/logs/${simulator}_${name//[^A-Za-z0-9_=,.-]/_}.log
    start=$(date +%s.%N)
    if [ "$simulator" = verilator ]; then
      # shellcheck disable=SC2086
      timeout 300 $build/verilator/Vtlsrx_tb $run +period_ns=$period > "$log" 2>&1
    else
      # shellcheck disable=SC2086
      timeout 600 $sim_run -f $list --top tlsrx_tb --seed 1 $run +period_ns=$period > "$log" 2>&1
    fi
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    if judge "$log" $status; then
      printf "PASS %-10s %-24s %6.1f s\n" "$simulator" "$name" "$seconds"
    else
      printf "FAIL %-10s %-24s %6.1f s  %s\n" "$simulator" "$name" "$seconds" "$log"
      grep -m 3 'BENCH FAIL' "$log"
      failed=1
    fi
  done
  printf "%s runs took %.1f s together\n" "$simulator" "$total"
}

case $simulators in
  verilator|simulator) run_all "$simulators" ;;
  both) run_all verilator; run_all simulator ;;
  *) echo "unknown simulator $simulators"; exit 1 ;;
esac

if [ $failed -ne 0 ]; then
  echo "bench: some runs failed"
  exit 1
fi
echo "bench: every run passed"
