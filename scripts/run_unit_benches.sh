#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}/checks/unit
threads=2
mkdir -p "$build"

plusargs=()
wanted=()
for word in "$@"; do
  if [[ $word == +* ]]; then
    plusargs+=("$word")
  else
    wanted+=("$word")
  fi
done

# the simulator's command comes from the tools' make include
sim_run=$(make --no-print-directory -s -f tools/tools.mk -f <(printf 'print:\n\t@echo $(SIM_RUN)\n') print THREADS=$threads)
if [ -z "$sim_run" ]; then
  echo "the tools' make include gives no simulator command (SIM_RUN)"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! command -v verilator > /dev/null; then
  echo "verilator is not on PATH"
  echo "0 passed, 1 failed"
  exit 1
fi

selected() {
  local name=$1 word
  [ ${#wanted[@]} -eq 0 ] && return 0
  for word in "${wanted[@]}"; do
    if [ "$name" = "$word" ] || [[ $name == "$word"/* ]]; then
      return 0
    fi
  done
  return 1
}

# a file list is a bench, named FOLDER for files.f and FOLDER/LIST otherwise; a folder without one runs its run.sh
benches=()
for folder in tests/unit/*/; do
  folder=${folder%/}
  name=$(basename "$folder")
  if compgen -G "$folder/*.f" > /dev/null; then
    for list in "$folder"/*.f; do
      bench=$name
      if [ "$(basename "$list")" != files.f ]; then
        bench=$name/$(basename "$list" .f)
      fi
      selected "$bench" && benches+=("$bench list $list")
    done
  elif [ -f "$folder/run.sh" ]; then
    selected "$name" && benches+=("$name script $folder/run.sh")
  else
    selected "$name" && benches+=("$name none -")
  fi
done
if [ ${#benches[@]} -eq 0 ]; then
  echo "no unit bench matches ${wanted[*]}"
  echo "0 passed, 1 failed"
  exit 1
fi

# a run passes when it exits 0 and prints a PASS line and no FAIL
judge() {
  local log=$1 status=$2
  [ "$status" -eq 0 ] && grep -q '^PASS' "$log" && ! grep -q 'FAIL' "$log"
}

elapsed() {
  printf '%.1f' "$(echo "$(date +%s.%N) - $1" | bc)"
}

# the bench module: the last module of the bench's own files
bench_top() {
  local list=$1 file module top=
  while read -r file; do
    [ -n "$file" ] || continue
    if [ ! -f "$file" ]; then
      echo "missing $file"
      return 1
    fi
    if [[ $file == tests/unit/* ]]; then
      module=$(sed -n 's/^\s*module\s\+\([A-Za-z_0-9]\+\).*/\1/p' "$file" | head -1)
      top=${module:-$top}
    fi
  done < "$list"
  if [ -z "$top" ]; then
    echo "no bench module in $list"
    return 1
  fi
  echo "$top"
}

passed=0
failed=0
for entry in "${benches[@]}"; do
  read -r name kind path <<< "$entry"
  work=$build/${name//\//_}
  rm -rf "$work"
  mkdir -p "$work"

  if [ "$kind" = none ]; then
    printf "FAIL %-20s no file list and no run.sh\n" "$name"
    failed=$((failed + 1))
    continue
  fi

  if [ "$kind" = script ]; then
    [ ${#plusargs[@]} -eq 0 ] || echo "note: $path takes no plusargs; ${plusargs[*]} left out"
    interpreter=$(sed -n '1s/^#!\s*//p' "$path")
    start=$(date +%s.%N)
    THREADS=$threads timeout 1800 ${interpreter:-sh} "$path" > "$work/run.log" 2>&1
    status=$?
    seconds=$(elapsed "$start")
    if [ $status -eq 0 ]; then
      printf "PASS %-20s %s, %s s\n" "$name" "$path" "$seconds"
      passed=$((passed + 1))
    else
      printf "FAIL %-20s %s, %s s, exit %d\n" "$name" "$path" "$seconds" $status
      echo "  $work/run.log"
      grep -i -m 5 'fail' "$work/run.log" | sed 's/^/    /'
      failed=$((failed + 1))
    fi
    continue
  fi

  if ! top=$(bench_top "$path"); then
    printf "FAIL %-20s %s\n" "$name" "$top"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s.%N)
  timeout 900 $sim_run -f "$path" --top "$top" --seed 1 "${plusargs[@]}" > "$work/simulator.log" 2>&1
  status=$?
  simulator_seconds=$(elapsed "$start")
  simulator=FAIL
  if judge "$work/simulator.log" $status; then
    simulator=PASS
  fi

  start=$(date +%s.%N)
  verilator=FAIL
  if timeout 900 verilator --binary --timing -Wno-fatal -j $threads --top-module "$top" -f "$path" \
       -Mdir "$work/verilator" > "$work/verilator_build.log" 2>&1; then
    timeout 900 "$work/verilator/V$top" "${plusargs[@]}" > "$work/verilator.log" 2>&1
    status=$?
    if judge "$work/verilator.log" $status; then
      verilator=PASS
    fi
  else
    cp "$work/verilator_build.log" "$work/verilator.log"
  fi
  verilator_seconds=$(elapsed "$start")

  if [ $simulator = PASS ] && [ $verilator = PASS ]; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%s %-20s simulator %s %6s s, verilator %s %6s s\n" $verdict "$name" $simulator "$simulator_seconds" \
    $verilator "$verilator_seconds"
  for run in simulator verilator; do
    if [ ${!run} = FAIL ]; then
      echo "  $work/$run.log"
      grep -m 3 -E 'FAIL|%Error' "$work/$run.log" | sed 's/^/    /'
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
