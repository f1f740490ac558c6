#!/bin/bash
# Runs the top-level testbench on the current RTL and on the RTL of a reference commit side by side,
# and fails on any output port that differs in any cycle, or on a run that does not pass.
# usage: tests/bench/port_trace/run.sh [--bad] [--reference COMMIT] [slice|derivative ...]
set -u
cd "$(dirname "$0")/../../.." || exit 1

reference=5f17312
bad=0
products=()
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=1 ;;
    --reference) reference=$2; shift ;;
    slice|derivative) products+=("$1") ;;
    *) echo "unknown argument $1"; exit 1 ;;
  esac
  shift
done
[ ${#products[@]} -gt 0 ] || products=(slice derivative)

out=${BUILD:-build}/port_trace
threads=${THREADS:-2}
mkdir -p "$out"

# the simulator's command comes from the tools' make include
sim_run=$(make --no-print-directory -s -f tools/tools.mk -f <(printf 'print:\n\t@echo $(SIM_RUN)\n') print THREADS=$threads)
if [ -z "$sim_run" ]; then
  echo "the tools' make include gives no simulator command"
  echo "0 passed, 1 failed"
  exit 1
fi

# The broken copy frees no slot when a chain's next header is missing, which changes the ports of
# every case with a lost segment.
break_args=()
if [ $bad -eq 1 ]; then
  break_args=(--break "rtl/tlsrx_candidate_tracker.sv:slot_free[slot] = |(here[slot] & complete & (~match | {LANES{count_at_limit(cur.count[slot])}}));:slot_free[slot] = 1'b0;")
  out=$out/bad
fi

sources=$out/sources
if ! python3 tests/bench/port_trace/make_sources.py "$reference" "$sources" "${break_args[@]}"; then
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
declare -A caught
for product in "${products[@]}"; do
  caught[$product]=0
  if [ "$product" = slice ]; then
    design=design.json
    defines="+define+TLSRX_TOP=tlsrx"
  else
    design=design_s8.json
    defines="+define+TLSRX_S8=1 +define+TLSRX_SLOTS=8 +define+TLSRX_TOP=tlsrx_s8"
  fi
  list=$out/$product.f
  {
    for define in $defines; do echo "$define"; done
    cat "$sources/rtl.f"
    python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' $design
  } > "$list"
  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $design)
  mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $design)
  if [ ${#runs[@]} -eq 0 ]; then
    echo "FAIL $product: $design lists no bench runs"
    failed=$((failed + 1))
    continue
  fi

  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g')
    log=$out/${product}_$name.log
    # shellcheck disable=SC2086
    timeout 1200 $sim_run -f "$list" --top tlsrx_tb --seed 1 $run +period_ns=$period > "$log" 2>&1
    status=$?
    summary=$(grep -m 1 '^PORT TRACE [0-9]* cycles' "$log")
    cycles=$(echo "$summary" | sed -n 's/^PORT TRACE \([0-9]*\) cycles, \([0-9]*\) mismatches$/\1/p')
    mismatches=$(echo "$summary" | sed -n 's/^PORT TRACE \([0-9]*\) cycles, \([0-9]*\) mismatches$/\2/p')
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" \
       && [ -n "$cycles" ] && [ "$cycles" -gt 0 ] && [ "$mismatches" = 0 ]; then
      printf "PASS %-10s %-40s %8s cycles\n" "$product" "$name" "$cycles"
      passed=$((passed + 1))
    else
      printf "FAIL %-10s %-40s exit %d, %s\n" "$product" "$name" $status "${summary:-no trace summary}"
      grep -m 3 -E 'PORT TRACE MISMATCH|BENCH FAIL|Error' "$log" | sed 's/^/    /'
      failed=$((failed + 1))
      if [ -n "$mismatches" ] && [ "$mismatches" -gt 0 ]; then
        caught[$product]=$((caught[$product] + 1))
      fi
    fi
  done
done

# on the broken copy, some run of every product must end with port mismatches
if [ $bad -eq 1 ]; then
  missed=0
  for product in "${products[@]}"; do
    echo "broken copy: ${caught[$product]} runs of the $product show port mismatches"
    [ "${caught[$product]}" -gt 0 ] || missed=$((missed + 1))
  done
  echo "$(( ${#products[@]} - missed )) passed, $missed failed"
  [ $missed -eq 0 ]
  exit
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
