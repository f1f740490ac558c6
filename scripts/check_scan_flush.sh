#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build_root=${BUILD:-build}
layout=$build_root/layout
design=design.json
while [ $# -gt 0 ]; do
  case $1 in
    --layout) layout=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -gt 1 ] || [[ ${1:-} == -* ]]; then
  echo "usage: $0 [--design FILE] [--layout DIR] [NETLIST.v | NETLIST.def]"
  exit 2
fi
build=$build_root/checks/scan
bench=tests/scan/tb_scan_flush.sv
chains=16
threads=2
mkdir -p $build

fail() {
  echo "FAIL scan flush: $*"
  exit 1
}

# the simulator's command and options come from the tools' make include
tool_value() {
  make --no-print-directory -s -f tools/tools.mk -f <(printf 'print:\n\t@echo $(%s)\n' "$1") print THREADS=$threads
}
sim_run=$(tool_value SIM_RUN)
netlist_options=$(tool_value SIM_NETLIST)
if [ -z "$sim_run" ]; then
  fail "the tools' make include gives no simulator command (SIM_RUN)"
fi
if [ -z "$netlist_options" ]; then
  fail "the tools' make include gives no netlist options (SIM_NETLIST)"
fi

lefs=${FLOW_HOME:-}/platforms/asap7/lef
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
for file in $lefs/asap7_tech_1x_201209.lef $bench tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v; do
  if [ ! -f "$file" ]; then
    fail "missing input $file"
  fi
done
if ! compgen -G "$cells/asap7sc7p5t_*.v" > /dev/null; then
  fail "no cell models in $cells"
fi

# top and defines of the configuration
[ -f "$design" ] || fail "missing design file $design"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("top", ""))' "$design")
[ -n "$top" ] || fail "$design names no top"
mapfile -t defines < <(python3 -c 'import json, sys; [print(f"-D{name}={value}") for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()]' "$design")

# a layout DEF as a Verilog netlist
to_verilog() {
  local source=$1 out=$2
  if [[ $source != *.def ]]; then
    cp "$source" "$out"
    return
  fi
  NETLIST_DEF=$source NETLIST_OUT=$out NETLIST_LEFS="$lefs/asap7_tech_1x_201209.lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef \
    $lefs/asap7sc7p5t_28_R_1x_220121a.lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef $lefs/fakeram_256x128.lef \
    $lefs/fakeram_256x64.lef" ${OPENROAD:-openroad} -no_init -no_splash -threads $threads -exit \
    tests/scan/def_to_verilog.tcl > $build/netlist.log 2>&1 || fail "$source could not be read (see $build/netlist.log)"
}

# scan inputs that reach a pin of the netlist
connected_inputs() {
  local count=0 chain
  for ((chain = 0; chain < chains; chain++)); do
    if grep -q -F "(scan_in[$chain])" "$1"; then
      count=$((count + 1))
    fi
  done
  echo $count
}

# the netlist: the one named, else the final one, else the latest stage whose chains are stitched
netlist=$build/netlist.v
if [ $# -gt 0 ]; then
  [ -f "$1" ] || fail "missing input $1"
  source=$1
  to_verilog "$source" $netlist
else
  source=
  mapfile -t candidates < <(ls $layout/final.v $layout/final.def 2> /dev/null
    for stage in $(ls -t $layout/[0-9]*_*.v $layout/[0-9]*_*.def 2> /dev/null); do
      echo "$(basename "$stage" | cut -d_ -f1) $stage"
    done | sort -k1,1nr -s | cut -d' ' -f2)
  for candidate in "${candidates[@]}"; do
    to_verilog "$candidate" $netlist
    if [ "$(connected_inputs $netlist)" -eq $chains ]; then
      source=$candidate
      break
    fi
    echo "not stitched: $candidate"
  done
  if [ -z "$source" ]; then
    fail "no stitched netlist under $layout yet (final.v, final.def or a stage's .v or .def)"
  fi
fi
grep -q -E "^\s*module\s+$top\b" $netlist || fail "$source has no module $top"
inputs=$(connected_inputs $netlist)
if [ "$inputs" -ne $chains ]; then
  fail "$source: $inputs of $chains scan inputs are connected, so its chains are not stitched"
fi

# every cell on the kit's RVT models, which are the same function at each Vt
sed -E -i 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $netlist
flops=$(awk '$1 ~ /^(ASYNC_DFF|DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_R$/ {count++} END {print count + 0}' $netlist)
if [ "$flops" -lt $chains ]; then
  fail "$source holds $flops flip-flops"
fi
echo "netlist: $source, $flops flip-flops"

{ ls "$cells"/asap7sc7p5t_*.v; printf '%s\n' tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $netlist $bench; } \
  > $build/files.f
log=$build/scan_flush.log
start=$(date +%s.%N)
# shellcheck disable=SC2086
timeout 1800 $sim_run $netlist_options "${defines[@]}" -DTLSRX_TOP=$top -f $build/files.f --top scan_flush_tb +flops=$flops > $log 2>&1
status=$?
seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
grep -E '^(chain|SCAN)' $log
last=$(grep -v '^\s*$' $log | tail -1)
if [ $status -ne 0 ] || [[ $last != "SCAN PASS"* ]] || grep -q 'SCAN FAIL' $log; then
  grep -q '^SCAN' $log || tail -n 5 $log
  fail "$source (${seconds} s, exit $status, see $log)"
fi
echo "PASS scan flush: $source in $seconds s"
