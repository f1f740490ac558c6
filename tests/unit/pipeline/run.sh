#!/bin/sh
# Runs the flow pipeline's unit bench in the four-state simulator and in
# Verilator, for the seeds in SEEDS. Any failed run, or one that cannot run,
# fails the script. PIPELINE_FILES and PIPELINE_OUT name another file list and
# output folder.
set -u
cd "$(dirname "$0")/../../.." || exit 1
files="${PIPELINE_FILES:-tests/unit/pipeline/files.f}"
out="${PIPELINE_OUT:-${BUILD:-build}/pipeline}"
seeds="${SEEDS:-1 2 3}"
threads="${THREADS:-2}"
mkdir -p "$out" || exit 1
status=0

# the simulator's command comes from the make include of the tools
sim_run=$(printf 'print:\n\t@echo $(SIM_RUN)\n' | make --no-print-directory -f tools/tools.mk -f - print) || exit 1
if [ -z "$sim_run" ]; then
  echo "no simulator command"
  exit 1
fi

verdict() {
  if [ "$2" -eq 0 ] && grep -q '^PASS pipeline' "$3" && ! grep -q '^ERROR' "$3"; then
    echo "$1: passed"
  else
    tail -n 20 "$3"
    echo "$1: failed, see $3"
    status=1
  fi
}

for seed in $seeds; do
  log="$out/four_state_$seed.log"
  $sim_run -f "$files" --top tb --seed "$seed" > "$log" 2>&1
  verdict "four-state seed $seed" $? "$log"
done

log="$out/verilator_build.log"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-WIDTH -Wno-UNUSED -f "$files" \
    --top-module tb -Mdir "$out/verilator" -o tb_pipeline > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "Verilator build: failed, see $log"
  exit 1
fi
for seed in $seeds; do
  log="$out/verilator_$seed.log"
  "$out/verilator/tb_pipeline" +verilator+seed+"$seed" > "$log" 2>&1
  verdict "Verilator seed $seed" $? "$log"
done
exit $status
