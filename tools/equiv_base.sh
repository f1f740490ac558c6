#!/bin/bash
# Proves units of the work tree equal to a base commit's RTL from a reset: gatesyn writes each unit of the
# base as a reference, synthesizes the work tree's unit with its registers kept (tools/unit_synth.tcl), and
# eqcheck compares the two with registers free, so that registers may be added, removed or moved behind a
# clock gate, and with clock gates taken as enables. A register that no reset sets may hold, after the
# reset, whatever the comparison picks; the verdict line says so.
# usage: EQUIV_LIBS='LIBERTY..' tools/equiv_base.sh [--bad] BASE WORK_FOLDER UNIT...
#   --bad  takes a broken copy of the event queue, whose head after a pop is the oldest entry and not the
#          one after it; the check must then fail on that unit
set -uo pipefail
cd "$(dirname "$0")/.." || exit 1
root=$(pwd)

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
if [ $# -lt 3 ] || [ -z "${EQUIV_LIBS:-}" ]; then
  echo "usage: EQUIV_LIBS='LIBERTY..' tools/equiv_base.sh [--bad] BASE WORK_FOLDER UNIT..." >&2
  exit 2
fi
base=$1
work=$2
shift 2
units=("$@")

if ! git cat-file -e "$base:design.json" 2>/dev/null; then
  echo "FAIL the base $base has no design.json"
  exit 1
fi

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/base" "$work/tree" || exit 1
work=$(realpath "$work")

# the base's RTL and the work tree's, each with the files that its own design file lists
git archive "$base" rtl design.json | tar -x -C "$work/base" || exit 1
mkdir -p "$work/tree/rtl"
cp design.json "$work/tree/"
cp rtl/*.sv "$work/tree/rtl/"
if [ $bad -eq 1 ]; then
  file=$work/tree/rtl/tlsrx_event_queue.sv
  sed -i 's/^  assign second_pointer = write_pointer - POINTER'"'"'(level) + 1'"'"'b1;$/  assign second_pointer = write_pointer - POINTER'"'"'(level);/' "$file"
  if cmp -s rtl/tlsrx_event_queue.sv "$file"; then
    echo "FAIL the broken copy's edit no longer matches rtl/tlsrx_event_queue.sv"
    exit 1
  fi
  diff rtl/tlsrx_event_queue.sv "$file"
fi
files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1/design.json"
}
defines() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])).get("defines") or {}; print(" ".join(f"{k}={v}" for k, v in d.items()))' "$1/design.json"
}

# each copy's files and defines, as NAME=VALUE; the reference takes them as -D NAME=VALUE
base_files=$(files "$work/base")
tree_files=$(files "$work/tree")
tree_defines=$(defines "$work/tree")
base_defines=()
for define in $(defines "$work/base"); do
  base_defines+=(-D "$define")
done

libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
lib_list=$(printf "'%s', " $EQUIV_LIBS)

failed=0
for unit in "${units[@]}"; do
  job=$work/$unit
  mkdir -p "$job/in"
  # shellcheck disable=SC2086
  if ! (cd "$work/base" && gatesyn ref --top "$unit" "${base_defines[@]}" "${libs[@]}" --ignore-assertions \
        --findings "$job/in/ref.findings" -o "$job/in/ref.v" $base_files) > "$job/ref.log" 2>&1; then
    tail -n 20 "$job/ref.log"
    echo "FAIL $unit: the base's reference could not be written, see $job/ref.log"
    failed=1
    continue
  fi
  if ! (cd "$work/tree" && UNIT_TOP=$unit UNIT_DEFINES="$tree_defines" \
        UNIT_FILES="$tree_files" UNIT_LIBS="$EQUIV_LIBS" UNIT_OUT="$job/in/net.v" THREADS="${THREADS:-2}" \
        gatesyn "$root/tools/unit_synth.tcl") > "$job/synth.log" 2>&1; then
    tail -n 20 "$job/synth.log"
    echo "FAIL $unit: the work tree's unit could not be synthesized, see $job/synth.log"
    failed=1
    continue
  fi

  # an x of the base (a read past an end, a written x) may take any value in the work tree
  golden_x=free
  if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$job/in/ref.findings"; then
    golden_x=dont_care
  fi
  cat > "$job/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${lib_list%, }]
mode: reset
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 2
unset_registers: chosen_after_reset
clock_gates: as_enables
constants: {scan_en: 0}
coarse_cells: true
golden_x: $golden_x
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-2}
budget_wall_s: ${EQUIV_WALL_S:-1800}
EOF
  start=$(date +%s)
  (cd "$job" && eqcheck --config job.yaml) > "$job/run.log" 2>&1
  status=$?
  verdict=$(sed -n 's/.*Verdict: //p' "$job/run.log" | tail -n 1)
  # only exit 0 is a proof; 1 is a difference, 2 no answer
  if [ $status -eq 0 ]; then
    echo "PASS $unit equal to $base's from a reset, $(( $(date +%s) - start )) s: $verdict"
  else
    echo "FAIL $unit against $base's, exit $status after $(( $(date +%s) - start )) s: ${verdict:-no verdict, see $job/run.log}"
    failed=1
  fi
done

if [ $bad -eq 1 ]; then
  if [ $failed -eq 0 ]; then
    echo "bad copy: every unit passed, the check missed the broken event queue"
    exit 1
  fi
  echo "bad copy: the check failed as it must"
  exit 0
fi
exit $failed
