#!/bin/bash
set -euo pipefail

if [ $# -lt 2 ] || [ -z "${EQUIV_FILES:-}" ] || [ -z "${EQUIV_LIBS:-}" ]; then
  echo "usage: EQUIV_FILES='RTL..' EQUIV_LIBS='LIBERTY..' [EQUIV_TOP=tlsrx] [EQUIV_DEFINES='NAME=VALUE..']" \
    "tools/equiv.sh NETLIST WORK_FOLDER [STAGES_FOLDER]" >&2
  exit 2
fi
netlist=$1
work=$2
stages=${3:-}
top=${EQUIV_TOP:-tlsrx}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work"/in/* "$work"/report.json "$work"/eqcheck.log "$work"/eqcheck.work.*

libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done

defines=()
for define in ${EQUIV_DEFINES:-}; do
  defines+=(-D "$define")
done

# reference without the scan outputs, which only the stitched netlist drives
gatesyn ref --top "$top" "${defines[@]}" "${libs[@]}" --ignore-assertions --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_FILES

# the netlist without scan_out and without taps and fill, which have no function
python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
top = sys.argv[3]
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("equiv: no module " + top + " in " + sys.argv[1])
ports = [p.strip() for p in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("equiv: " + top + " has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n  ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equiv: scan_out is declared %d times" % count)
text = re.sub(r"\n\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);", "", text)
open(sys.argv[2], "w").write(text)
EOF

hints=""
if [ -n "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# an x of the RTL (a read past an end, a written x) may take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv: the RTL leaves values open, so its x may be any value:"
  grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/ref.findings"
fi

lib_list=$(printf "'%s', " $EQUIV_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core']
reset: {rst_core_n: 0, rst_cfg_n: 0}
reset_cycles: 4
control_rule: off
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-2}
budget_wall_s: ${EQUIV_WALL_S:-1800}
$hints
EOF

# only exit 0 is a proof; 2 is no answer
cd "$work"
eqcheck --config job.yaml
