#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 1

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
if [ $# -ne 2 ]; then
  echo "usage: tests/formal/prove.sh [--bad] front_end_buffer|tag_checker_fold OUTPUT_DIR"
  exit 1
fi
job=$1
out=$2
jobs=${FORMAL_JOBS:-2}

# sources, assertions and the one that the bad copy must break
proof=$job
induction_only=
case $job in
  front_end_buffer)
    unit=rtl/tlsrx_front_end.sv
    sources="rtl/tlsrx_pkg.sv rtl/tlsrx_clock_gate.sv rtl/tlsrx_sram_256x128.sv rtl/tlsrx_sram_256x64.sv
      tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v"
    assertions="never_three held_at_most_three ready_leaves_room apply_after_empty"
    # the commit register's, which induction alone proves
    induction_only="commit_in_sweep commit_sweep_idle commit_one_word commit_or_buffer commit_newest
      buffer_newest memory_newest merge_newest fetch_newest before_sweep sweep_quiet sweep_known s1_read
      apply_read"
    broken=never_three
    ;;
  tag_checker_fold)
    unit=rtl/tlsrx_tag_checker.sv
    sources="rtl/tlsrx_pkg.sv rtl/tlsrx_clock_gate.sv rtl/tlsrx_gf128_multiplier.sv tb/models/ICGx1_ASAP7_75t_R.v"
    assertions="beat_only_streaming fold_stage_idle fold_launched"
    broken=fold_stage_idle
    ;;
  *)
    echo "unknown proof $job"
    exit 1
    ;;
esac
copy=$out/$(basename "$unit")

# stage the job beside its sources
rm -rf "$out"
mkdir -p "$out" || exit 1
cp $sources "$unit" tests/formal/${proof}_check.sv tests/formal/$proof.sby "$out"/ || exit 1
sha256sum "$unit" | tee "$out/unit.sha256"

# The formal front end reads no concurrent assertion. The tag checker's own
# one rests on the key store's timing, which is free here, so it is dropped.
if [ $job = tag_checker_fold ]; then
  sed -i '/^ *assert property (.*);$/d' "$copy"
  if grep -q 'assert property' "$copy"; then
    echo "staged copy: a concurrent assertion is left in $(basename "$unit")"
    exit 1
  fi
fi

# Bad copies: the front end admits a first beat while the buffer and the
# first beats in flight already number three, which lets a third entry in.
# The tag checker launches the fold's multiply in PHASE_LOAD_H already, so the
# stage is busy in PHASE_FOLD.
if [ $bad -eq 1 ]; then
  cp "$copy" "$copy.orig"
  case $job in
    front_end_buffer)
      sed -i "s/^\(  assign firsts_fit = .*\) < 4'(BUFFER_DEPTH);\$/\1 <= 4'(BUFFER_DEPTH);/" "$copy"
      ;;
    tag_checker_fold)
      sed -i 's/^        PHASE_FOLD: begin$/        PHASE_LOAD_H, PHASE_FOLD: begin/' "$copy"
      ;;
  esac
  if cmp -s "$copy.orig" "$copy"; then
    echo "bad copy: the edit no longer matches $(basename "$unit")"
    exit 1
  fi
  diff "$copy.orig" "$copy"
  rm "$copy.orig"
fi

# run both tasks
start=$(date +%s)
(cd "$out" && TMPDIR=/tmp sby -f -j "$jobs" $proof.sby > sby.log 2>&1)
echo "proof exit code $? after $(( $(date +%s) - start )) s, log $out/sby.log"
grep 'summary:' "$out/sby.log" | sed 's/^SBY *[0-9:]* //'

# each task's result, and each assertion's, so that a bind that did not attach fails too
task_result() {
  cut -d' ' -f1 "$out/${proof}_$1/status" 2>/dev/null
}

assertion_rows() {
  sby --statusfmt csv "$out/${proof}_$1" 2>/dev/null \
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
    names=$assertions
    [ $task = induction ] && names="$assertions $induction_only"
    for name in $names; do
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
  # pdr must find a trace to the broken assertion, and induction must not close
  result=$(task_result pdr)
  status=$(assertion_result pdr $broken)
  trace=$(assertion_rows pdr $broken | awk -F, '$8 == "FAIL" { print $9 }' | head -n 1)
  echo "pdr: ${result:-no result}, $broken ${status:-missing}, trace ${trace:-none}"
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
