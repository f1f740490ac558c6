#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 1

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: tests/formal/prove.sh [--bad] OUTPUT_DIR"
  exit 1
fi
out=$1
jobs=${FORMAL_JOBS:-2}
job=front_end_buffer
assertions="never_three held_at_most_three ready_leaves_room apply_after_empty"

# stage the job beside its sources
rm -rf "$out"
mkdir -p "$out" || exit 1
cp rtl/tlsrx_pkg.sv rtl/tlsrx_clock_gate.sv rtl/tlsrx_sram_256x128.sv rtl/tlsrx_sram_256x64.sv \
  rtl/tlsrx_front_end.sv tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  tests/formal/front_end_buffer_check.sv tests/formal/$job.sby "$out"/ || exit 1
sha256sum rtl/tlsrx_front_end.sv | tee "$out/front_end.sha256"

# The bad copy admits a first beat while the buffer and the first beats in flight
# already number three, which lets a third entry in.
if [ $bad -eq 1 ]; then
  sed -i "s/^\(  assign firsts_fit = .*\) < 4'(BUFFER_DEPTH);\$/\1 <= 4'(BUFFER_DEPTH);/" "$out/tlsrx_front_end.sv"
  if cmp -s rtl/tlsrx_front_end.sv "$out/tlsrx_front_end.sv"; then
    echo "bad copy: the firsts_fit line no longer matches the edit"
    exit 1
  fi
  diff rtl/tlsrx_front_end.sv "$out/tlsrx_front_end.sv"
fi

# run both tasks
start=$(date +%s)
(cd "$out" && TMPDIR=/tmp sby -f -j "$jobs" $job.sby > sby.log 2>&1)
echo "proof exit code $? after $(( $(date +%s) - start )) s, log $out/sby.log"
grep 'summary:' "$out/sby.log" | sed 's/^SBY *[0-9:]* //'

# each task's result, and each assertion's, so that a bind that did not attach fails too
task_result() {
  cut -d' ' -f1 "$out/${job}_$1/status" 2>/dev/null
}

assertion_rows() {
  sby --statusfmt csv "$out/${job}_$1" 2>/dev/null \
    | awk -F, -v task="$1" -v name="$2" '$2 == task && $7 == "ASSERT" && $5 ~ ("[.]" name "$")'
}

assertion_result() {
  assertion_rows "$1" "$2" | cut -d, -f8 | sort -u | paste -sd/
}

failed=0
if [ $bad -eq 0 ]; then
  for task in pdr induction; do
    result=$(task_result $task)
    echo "$task: ${result:-no result}"
    [ "$result" = "PASS" ] || failed=1
    for name in $assertions; do
      status=$(assertion_result $task "$name")
      echo "  $name: ${status:-missing}"
      [ "$status" = "PASS" ] || failed=1
    done
  done
  if [ $failed -ne 0 ]; then
    echo "proof failed"
    exit 1
  fi
  echo "proof passed"
else
  # pdr must find the third entry, and induction must not close
  result=$(task_result pdr)
  status=$(assertion_result pdr never_three)
  trace=$(assertion_rows pdr never_three | awk -F, '$8 == "FAIL" { print $9 }' | head -n 1)
  echo "pdr: ${result:-no result}, never_three ${status:-missing}, trace ${trace:-none}"
  if [ "$result" != "FAIL" ] || [ "$status" != "FAIL" ] || [ -z "$trace" ] || [ ! -s "$out/$trace" ]; then
    failed=1
  fi
  result=$(task_result induction)
  echo "induction: ${result:-no result}"
  if [ -z "$result" ] || [ "$result" = "PASS" ] || [ "$result" = "ERROR" ]; then
    failed=1
  fi
  if [ $failed -ne 0 ]; then
    echo "bad copy: the proof did not fail as it must"
    exit 1
  fi
  echo "bad copy: the proof failed as it must"
fi
