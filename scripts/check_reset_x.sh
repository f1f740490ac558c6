#!/bin/bash
set -u
cd "$(dirname "$0")/.."

rtl_root=.
design_file=design.json
synth_netlist=
final_netlist=
rtl_only=0
while [ $# -gt 0 ]; do
  case $1 in
    --design) design_file=$2; shift 2 ;;
    --rtl) rtl_root=$2; shift 2 ;;
    --synth) synth_netlist=$2; shift 2 ;;
    --final) final_netlist=$2; shift 2 ;;
    --rtl-only) rtl_only=1; shift ;;
    *) echo "usage: $0 [--design FILE] [--rtl DIR] [--synth NETLIST] [--final NETLIST] [--rtl-only]"; exit 2 ;;
  esac
done

build_root=${BUILD:-build}
build=$build_root/checks/reset_x
bench=tests/reset_x/tb_reset_x.sv
rtl_seeds="1 2 3"
netlist_seeds="1"
threads=2
mkdir -p $build

passed=0
failed=0
skipped=0
fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

# the simulator's command and options come from the tools' make include
tool_value() {
  make --no-print-directory -s -f tools/tools.mk -f <(printf 'print:\n\t@echo $(%s)\n' "$1") print \
    THREADS=$threads "${@:2}"
}
sim_run=$(tool_value SIM_RUN)
netlist_options=$(tool_value SIM_NETLIST)
if [ -z "$sim_run" ]; then
  echo "FAIL the tools' make include gives no simulator command (SIM_RUN)"
  exit 1
fi

# sources, top and defines, from a copy of the design file and rtl/ where --rtl names one
design=$design_file
if [[ $design_file != /* ]] && [ -f "$rtl_root/$design_file" ]; then
  design=$rtl_root/$design_file
fi
if [ ! -f "$design" ]; then
  echo "FAIL missing design file $design"
  exit 1
fi
mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
if [ ${#rtl_files[@]} -eq 0 ]; then
  echo "FAIL $design names no RTL files"
  exit 1
fi
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("top", ""))' "$design")
if [ -z "$top" ]; then
  echo "FAIL $design names no top"
  exit 1
fi
mapfile -t defines < <(python3 -c 'import json, sys; [print(f"-D{name}={value}") for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()]' "$design")
# a netlist holds no package, so its bench takes the top's name from here
netlist_top=("-DTLSRX_TOP=$top")
synth_netlist=${synth_netlist:-$build_root/synth/$top.v}
rtl_files=("${rtl_files[@]/#/$rtl_root/}")
models=(tb/models/ICGx1_ASAP7_75t_R.v tb/models/TIEHIx1_ASAP7_75t_L.v tb/models/TIELOx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v)
memory_models=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v)
missing=0
for file in "${rtl_files[@]}" "${models[@]}" $bench; do
  if [ ! -f "$file" ]; then
    fail "missing input $file"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "$passed passed, $failed failed, $skipped skipped"
  exit 1
fi

# one simulation: name, file list, options; its digest goes into digests[name]
declare -A digests
simulate() {
  local name=$1 list=$2
  shift 2
  local log=$build/$name.log
  local start
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 1800 $sim_run "$@" -f "$list" --top reset_x_tb > "$log" 2>&1
  local status=$?
  local seconds
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  local last
  last=$(grep -v '^\s*$' "$log" | tail -1)
  if [ $status -ne 0 ] || [ "$last" != "RESET X PASS" ] || grep -q 'RESET X FAIL' "$log"; then
    fail "$name (${seconds} s, exit $status, see $log)"
    grep -m 5 'RESET X FAIL' "$log" || tail -n 3 "$log"
    return
  fi
  digests[$name]=$(sed -n 's/.*digest \([0-9a-f]*\)$/\1/p' "$log" | tail -1)
  printf "PASS %-22s %6s s  digest %s\n" "$name" "$seconds" "${digests[$name]}"
  passed=$((passed + 1))
}

# a four-state run from X and runs from random two-state starts, which must all give the same outputs
check_design() {
  local design=$1 seeds=$2 list=$3
  shift 3
  local seed random_options
  simulate "$design" "$list" "$@"
  for seed in $seeds; do
    random_options=$(tool_value SIM_RANDOM_START RANDOM_SEED=$seed RANDOM_MODULE=$top)
    if [ -z "$random_options" ]; then
      fail "$design-random$seed: the tools' make include gives no random start options (SIM_RANDOM_START)"
      continue
    fi
    # shellcheck disable=SC2086
    simulate "$design-random$seed" "$list" "$@" $random_options
  done
  local runs=("$design") distinct
  for seed in $seeds; do
    runs+=("$design-random$seed")
  done
  distinct=$(for run in "${runs[@]}"; do echo "${digests[$run]:-}"; done | grep -v '^$' | sort -u | wc -l)
  if [ "$distinct" -gt 1 ]; then
    fail "$design: the outputs after reset depend on the start state ($distinct different digests)"
  fi
}

# a netlist with every cell on the kit's RVT models, which are the same function at each Vt
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
netlist_list() {
  local name=$1 netlist=$2
  if ! compgen -G "$cells/asap7sc7p5t_*.v" > /dev/null; then
    fail "$name: no cell models in $cells"
    return 1
  fi
  if ! grep -q -E "^\s*module\s+$top\b" "$netlist"; then
    fail "$name: $netlist has no module $top"
    return 1
  fi
  sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > $build/${name}_netlist.v
  { ls "$cells"/asap7sc7p5t_*.v; printf '%s\n' "${memory_models[@]}" $build/${name}_netlist.v $bench; } > $build/$name.f
}

# a layout DEF as a Verilog netlist
def_netlist() {
  local def=$1 out=$2
  local lefs=${FLOW_HOME:-}/platforms/asap7/lef
  NETLIST_DEF=$def NETLIST_OUT=$out NETLIST_LEFS="$lefs/asap7_tech_1x_201209.lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef \
    $lefs/asap7sc7p5t_28_R_1x_220121a.lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef $lefs/fakeram_256x128.lef \
    $lefs/fakeram_256x64.lef" ${OPENROAD:-openroad} -no_init -no_splash -threads $threads -exit \
    tests/scan/def_to_verilog.tcl > $out.log 2>&1
}

# rtl
{ printf '%s\n' "${rtl_files[@]}" "${models[@]}" $bench; } > $build/rtl.f
check_design rtl "$rtl_seeds" $build/rtl.f "${defines[@]}"

if [ $rtl_only -eq 1 ]; then
  echo "SKIP synth, final: only the RTL was asked for"
  echo "$passed passed, $failed failed, $((skipped + 2)) skipped"
  [ $failed -eq 0 ]
  exit
fi

# synthesized netlist
if [ -f "$synth_netlist" ]; then
  if [ -z "$netlist_options" ]; then
    fail "synth: the tools' make include gives no netlist options (SIM_NETLIST)"
  elif netlist_list synth "$synth_netlist"; then
    # shellcheck disable=SC2086
    check_design synth "$netlist_seeds" $build/synth.f $netlist_options "${defines[@]}" "${netlist_top[@]}"
  fi
else
  fail "synth: $synth_netlist is not built"
fi

# final netlist
if [ -z "$final_netlist" ]; then
  for candidate in $build_root/layout/final.v $build_root/layout/final.def; do
    if [ -f $candidate ]; then
      final_netlist=$candidate
      break
    fi
  done
fi
if [ -z "$final_netlist" ]; then
  fail "final: the layout has written no final netlist ($build_root/layout/final.v or final.def)"
elif [ ! -f "$final_netlist" ]; then
  fail "missing input $final_netlist"
elif [ -z "$netlist_options" ]; then
  fail "final: the tools' make include gives no netlist options (SIM_NETLIST)"
else
  if [[ $final_netlist == *.def ]]; then
    if ! def_netlist "$final_netlist" $build/final_from_def.v; then
      fail "final: $final_netlist could not be read (see $build/final_from_def.v.log)"
      final_netlist=
    else
      final_netlist=$build/final_from_def.v
    fi
  fi
  if [ -n "$final_netlist" ] && netlist_list final "$final_netlist"; then
    # shellcheck disable=SC2086
    check_design final "$netlist_seeds" $build/final.f $netlist_options "${defines[@]}" "${netlist_top[@]}"
  fi
fi

echo "$passed passed, $failed failed, $skipped skipped"
[ $failed -eq 0 ]
