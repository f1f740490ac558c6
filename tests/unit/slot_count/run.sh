#!/bin/sh
# The pipeline bench at other slot counts, each with a copy of the package in
# which SLOTS is changed. The bench checks that every free slot takes its
# candidate, up to the sixth of a beat.
set -u
cd "$(dirname "$0")/../../.." || exit 1
out=build/slot_count
slot_counts="${SLOT_COUNTS:-8}"
status=0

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

  echo "SLOTS $slots"
  SEEDS=1 PIPELINE_FILES="$work/files.f" PIPELINE_OUT="$work" sh tests/unit/pipeline/run.sh || status=1
done
exit $status
