#!/bin/sh
# The pipeline bench at other slot counts, each with a copy of the package in
# which SLOTS is changed. The bench checks that every free slot takes its
# candidate, up to the sixth of a beat.
set -u
cd "$(dirname "$0")/../../.." || exit 1
out=build/slot_count
slot_counts="${SLOT_COUNTS:-8}"
threads="${THREADS:-2}"
mkdir -p "$out" || exit 1
status=0

# the simulator's command comes from the make include of the tools
sim_run=$(printf 'print:\n\t@echo $(SIM_RUN)\n' | make --no-print-directory -f tools/tools.mk -f - print THREADS="$threads") || exit 1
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

for slots in $slot_counts; do
  work="$out/slots_$slots"
  mkdir -p "$work" || exit 1

  # package and file list
  sed "s/^\( *parameter int SLOTS = \)[0-9]*;/\1$slots;/" rtl/tlsrx_pkg.sv > "$work/tlsrx_pkg.sv"
  if ! grep -q "^ *parameter int SLOTS = $slots;" "$work/tlsrx_pkg.sv"; then
    echo "SLOTS $slots: no SLOTS parameter to change in rtl/tlsrx_pkg.sv"
    exit 1
  fi
  sed "s|^rtl/tlsrx_pkg.sv$|$work/tlsrx_pkg.sv|" tests/unit/pipeline/files.f > "$work/files.f"
  if ! grep -q "^$work/tlsrx_pkg.sv$" "$work/files.f"; then
    echo "SLOTS $slots: the pipeline file list names no rtl/tlsrx_pkg.sv"
    exit 1
  fi

  log="$work/four_state.log"
  $sim_run -f "$work/files.f" --top tb --seed 1 > "$log" 2>&1
  verdict "SLOTS $slots, four-state" $? "$log"

  log="$work/verilator_build.log"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-WIDTH -Wno-UNUSED -f "$work/files.f" \
      --top-module tb -Mdir "$work/verilator" -o tb_pipeline > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "SLOTS $slots, Verilator build: failed, see $log"
    status=1
    continue
  fi
  log="$work/verilator.log"
  "$work/verilator/tb_pipeline" +verilator+seed+1 > "$log" 2>&1
  verdict "SLOTS $slots, Verilator" $? "$log"
done
exit $status
