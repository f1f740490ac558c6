# usage: grade_design.py DESIGN_JSON GRADE_SDC [GRADE_JSON]
# Prints the design file of a speed grade, or with GRADE_JSON fails unless that file holds it.
import json
import re
import sys

design_path, sdc_path = sys.argv[1:3]
with open(design_path) as stream:
    design = json.load(stream)
with open(sdc_path) as stream:
    periods = re.findall(r"^set clk_core_period ([0-9.]+)\s*$", stream.read(), re.MULTILINE)
if len(periods) != 1:
    sys.exit(f"FAIL grade design: {sdc_path} sets clk_core_period {len(periods)} times, not once")

# the SDC is in ps, the design file in ns
period_ns = round(float(periods[0]) / 1000.0, 6)
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(clocks) != 1:
    sys.exit(f"FAIL grade design: {design_path} has no single clk_core clock")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns
design["flow"]["sdc"] = [sdc_path]

if len(sys.argv) < 4:
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    sys.exit(0)

grade_path = sys.argv[3]
with open(grade_path) as stream:
    grade = json.load(stream)
if grade != design:
    differ = sorted(key for key in set(grade) | set(design) if grade.get(key) != design.get(key))
    sys.exit(f"FAIL grade design: {grade_path} differs from {design_path} with {sdc_path} in {', '.join(differ)}")
print(f"PASS grade design: {grade_path} is {design_path} at clk_core {period_ns} ns")
