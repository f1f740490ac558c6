#!/bin/bash
# Differential check of the front end's commit register: every top-level bench run of the slice (4 slots)
# and of the derivative (8 slots) in Verilator, with tests/bench/writeback_diff.sv bound into the design,
# which runs the front end of the base commit beside it and compares every output port in every cycle.
# usage: tests/bench/writeback_diff.sh [--bad] [4|8 ...]
#   --bad  runs a broken copy of the front end, whose S1 merge ignores the commit register; the check
#          must then fail
# REF names the base commit (default 5f17312), DIFF_BUILD the output folder.
set -u
cd "$(dirname "$0")/../.." || exit 1

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
slot_counts=("$@")
[ ${#slot_counts[@]} -gt 0 ] || slot_counts=(4 8)
ref=${REF:-5f17312}
out=${DIFF_BUILD:-${BUILD:-build}/writeback_diff}/$([ $bad -eq 1 ] && echo bad || echo good)
threads=${THREADS:-2}
period=0.943

if ! git cat-file -e "$ref:rtl/tlsrx_front_end.sv" 2>/dev/null; then
  echo "FAIL the base $ref has no rtl/tlsrx_front_end.sv"
  exit 1
fi
# The reference takes the base's front end and every other unit, the top included, from the work
# tree, so that units changed since the base keep their own ports in both copies.
others=$(git diff --name-only "$ref" -- rtl/ | grep -v -x -e rtl/tlsrx_front_end.sv)
[ -z "$others" ] || echo "note: units other than the front end differ from $ref and are shared: $others"

rm -rf "$out"
mkdir -p "$out" || exit 1

# the reference front end and top under names of their own
git show "$ref:rtl/tlsrx_front_end.sv" | sed 's/^module tlsrx_front_end$/module tlsrx_front_end_ref/' \
  > "$out/tlsrx_front_end_ref.sv"
sed -e 's/^module tlsrx$/module tlsrx_ref/' -e 's/^module tlsrx_s8$/module tlsrx_ref/' \
  -e 's/^  tlsrx_front_end u_front_end ($/  tlsrx_front_end_ref u_front_end (/' rtl/tlsrx.sv > "$out/tlsrx_ref.sv"
if ! grep -q '^module tlsrx_front_end_ref$' "$out/tlsrx_front_end_ref.sv" \
   || [ "$(grep -c '^module tlsrx_ref$' "$out/tlsrx_ref.sv")" != 2 ] \
   || ! grep -q '^  tlsrx_front_end_ref u_front_end ($' "$out/tlsrx_ref.sv"; then
  echo "FAIL the reference's module names could not be changed"
  exit 1
fi

# A resume or a match applied to a fetched word has stored the flow's true last byte since commit
# 637d108; before it the straddle held a partial header's type. A reference from before that commit,
# which reads the memory's word there, is made to do the same; a later one already does.
tracked="      applied_word.state_word.straddle = {straddle_last_byte(memory_word.state_word.straddle), 4'd0};"
if grep -q "^      applied_word\.state_word\.straddle\[3:0\] = '0;\$" "$out/tlsrx_front_end_ref.sv"; then
  sed -i "s/^      applied_word\.state_word\.straddle\[3:0\] = '0;\$/$tracked/" "$out/tlsrx_front_end_ref.sv"
  if ! grep -q -x -F "$tracked" "$out/tlsrx_front_end_ref.sv"; then
    echo "FAIL the reference's straddle on a resume or a match could not be changed"
    exit 1
  fi
elif ! grep -q '^      applied_word\.state_word\.straddle = {straddle_last_byte(' "$out/tlsrx_front_end_ref.sv"; then
  echo "FAIL the reference neither clears the straddle's low bits on a resume or a match nor stores the last byte"
  exit 1
fi

# the design's front end, or its broken copy
front_end=rtl/tlsrx_front_end.sv
if [ $bad -eq 1 ]; then
  front_end=$out/tlsrx_front_end.sv
  sed 's/^    if (commit_valid && commit_flow == s1_flow) begin$/    if (1'"'"'b0) begin/' rtl/tlsrx_front_end.sv > "$front_end"
  if cmp -s rtl/tlsrx_front_end.sv "$front_end"; then
    echo "FAIL the broken copy's edit no longer matches rtl/tlsrx_front_end.sv"
    exit 1
  fi
  diff rtl/tlsrx_front_end.sv "$front_end"
fi

failed=0
unbuilt=0
for slots in "${slot_counts[@]}"; do
  case $slots in
    4) design=design.json; defines=(); top=tlsrx ;;
    8) design=design_s8.json; defines=(+define+TLSRX_SLOTS=8 +define+TLSRX_S8); top=tlsrx_s8 ;;
    *) echo "FAIL no configuration has $slots slots"; failed=1; continue ;;
  esac
  work=$out/slots_$slots
  mkdir -p "$work/logs"
  {
    printf '%s\n' "${defines[@]}" "+define+TLSRX_TOP=$top"
    sed "s#^rtl/tlsrx_front_end.sv\$#$front_end#" tests/bench/tlsrx_tb.f
    echo "$out/tlsrx_front_end_ref.sv"
    echo "$out/tlsrx_ref.sv"
    echo tests/bench/writeback_diff.sv
  } > "$work/files.f"

  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module tlsrx_tb -f "$work/files.f" \
       -Mdir "$work/verilator" > "$work/logs/build.log" 2>&1; then
    grep '%Error' "$work/logs/build.log" | head -20
    echo "FAIL $slots slots: Verilator build, see $work/logs/build.log"
    failed=1
    unbuilt=1
    continue
  fi
  echo "$slots slots: built in $(( $(date +%s) - start )) s"

  mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $design)
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +.*//; s/^test=//')
    log=$work/logs/$name.log
    start=$(date +%s)
    # shellcheck disable=SC2086
    timeout 900 "$work/verilator/Vtlsrx_tb" $run +period_ns=$period > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    bench=FAIL
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      bench=PASS
    fi
    diff=FAIL
    if grep -q '^DIFF PASS top' "$log" && grep -q '^DIFF PASS front end' "$log" && ! grep -q '^DIFF FAIL' "$log"; then
      diff=PASS
    fi
    printf "%s %d slots %-11s bench %s, ports %s, %3d s; %s\n" "$([ $diff = PASS ] && [ $bench = PASS ] && echo PASS || echo FAIL)" \
      "$slots" "$name" $bench $diff $seconds "$(sed -n 's/^DIFF commit: //p' "$log")"
    if [ $diff != PASS ] || [ $bench != PASS ]; then
      grep -m 4 -E '^DIFF (top|front end) cycle|BENCH FAIL' "$log" | sed 's/^/    /'
      failed=1
    fi
  done
done

if [ $bad -eq 1 ]; then
  # a copy that cannot be built has judged nothing
  if [ $unbuilt -ne 0 ]; then
    echo "bad copy: a build failed, so the check did not run"
    exit 1
  fi
  if [ $failed -eq 0 ]; then
    echo "bad copy: every run passed, the check missed the broken commit bypass"
    exit 1
  fi
  echo "bad copy: the check failed as it must"
  exit 0
fi
if [ $failed -ne 0 ]; then
  echo "writeback diff: some runs failed"
  exit 1
fi
echo "writeback diff: every run passed, every port alike"
