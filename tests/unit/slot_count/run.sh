#!/bin/sh
# The pipeline bench at other slot counts, built with TLSRX_SLOTS defined as
# the derivative's build defines it. The bench checks that every free slot
# takes its candidate, up to the sixth of a beat.
set -u
cd "$(dirname "$0")/../../.." || exit 1
out="${BUILD:-build}/slot_count"
slot_counts="${SLOT_COUNTS:-8}"
status=0

for slots in $slot_counts; do
  work="$out/slots_$slots"
  mkdir -p "$work" || exit 1

  # the define goes ahead of the pipeline bench's own files
  { echo "+define+TLSRX_SLOTS=$slots"; cat tests/unit/pipeline/files.f; } > "$work/files.f" || exit 1

  echo "SLOTS $slots"
  SEEDS=1 PIPELINE_FILES="$work/files.f" PIPELINE_OUT="$work" sh tests/unit/pipeline/run.sh || status=1

  # a build that missed the define runs at the package's default and must not pass
  for log in "$work/four_state_1.log" "$work/verilator_1.log"; do
    if ! grep -q "^PASS pipeline, .* at $slots slots$" "$log"; then
      echo "SLOTS $slots: $log shows no pass at $slots slots"
      status=1
    fi
  done
done
exit $status
