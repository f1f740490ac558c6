#!/bin/sh

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../build/protocol}
[ $# -gt 0 ] && shift
models=${*:-"$here/tlsrx_messages.m $here/tlsrx_pipeline.m"}
limit=300
threads=2

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

mkdir -p "$build" || exit 1
failed=0

for model in $models; do
  name=$(basename "$model" .m)
  log=$build/$name.log

  if ! rumur --quiet --threads "$threads" --output "$build/$name.c" "$model"; then
    echo "FAIL: $name does not translate"
    failed=1
    continue
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL: $name does not compile"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$log" | tail -n 1)

  # the verifier counts a cover that is never hit as an error
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past $limit s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "FAIL: $name, exit $status, see $log"
    grep -A 2 "error trace for the error" "$log" | tail -n 1
    grep "not hit" "$log"
    failed=1
  else
    echo "PASS: $name, $states states, $seconds s"
  fi
done

exit "$failed"
