#!/usr/bin/env python3
"""Write the sources of the port trace: two renamed copies of the RTL and a top
that drives both from the testbench and compares every output port.

usage: make_sources.py REFERENCE_COMMIT OUT_DIR [--break FILE:OLD:NEW]
"""
import json
import re
import subprocess
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*([A-Za-z_][A-Za-z_0-9]*)\s*,?\s*(//.*)?$")
DECLARED = re.compile(r"^\s*(module|package)\s+([A-Za-z_][A-Za-z_0-9]*)", re.M)


def fail(message):
    print(f"port trace: {message}")
    sys.exit(1)


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


def top_ports(text, name):
    # the port list of the top, which the RTL writes with one port a line
    start = text.find("(\n", text.find("import tlsrx_pkg::*;"))
    end = text.find(");", start)
    if start < 0 or end < 0:
        fail(f"no port list found in the {name} top")
    ports = []
    for line in text[start + 2:end].splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        match = PORT.match(line)
        if not match:
            fail(f"unparsed port line in the {name} top: {line.strip()}")
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    if not ports:
        fail(f"the {name} top has no ports")
    return ports


def renamed(texts, prefix, only=None):
    # the modules and packages of the copy, or only those named, get the prefix, and the copy names
    # no top macro
    names = set()
    for text in texts.values():
        names.update(match.group(2) for match in DECLARED.finditer(text))
    if only is not None:
        names &= only
    if not names:
        fail(f"no module found for the {prefix} copy")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    result = {}
    for path, text in texts.items():
        text = "\n".join(line for line in text.splitlines() if not re.match(r"\s*`define\s+TLSRX_TOP\b", line))
        result[path] = pattern.sub(lambda match: prefix + match.group(1), text) + "\n"
    return result


def main():
    args = sys.argv[1:]
    breaks = []
    while "--break" in args:
        index = args.index("--break")
        breaks.append(args[index + 1])
        del args[index:index + 2]
    if len(args) != 2:
        fail("usage: make_sources.py REFERENCE_COMMIT OUT_DIR [--break FILE:OLD:NEW]")
    commit, out = args
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)

    design_files = json.load(open("design.json"))["files"]
    reference_files = json.loads(git_show(commit, "design.json"))["files"]
    current = {path: Path(path).read_text() for path in design_files}
    reference = {path: git_show(commit, path) for path in reference_files}

    for item in breaks:
        path, old, new = item.split(":", 2)
        if path not in current or old not in current[path]:
            fail(f"cannot break {path}: '{old}' not found")
        current[path] = current[path].replace(old, new, 1)

    ports = top_ports(current["rtl/tlsrx.sv"], "current")
    if ports != top_ports(reference["rtl/tlsrx.sv"], "reference"):
        fail("the tops' port lists differ")

    listed = []
    # The testbench imports tlsrx_pkg, so the current copy renames only its tops.
    for prefix, texts, only in (("current_", current, {"tlsrx", "tlsrx_s8"}), ("reference_", reference, None)):
        for path, text in renamed(texts, prefix, only).items():
            target = out / prefix.rstrip("_") / Path(path).name
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
            listed.append(str(target))

    # the top that the testbench instantiates, under the product's own name
    lines = ["module `TLSRX_TOP", "  import tlsrx_pkg::*;", "("]
    lines += [f"  {direction} logic {width} {name}," for direction, width, name in ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    for width, name in outputs:
        lines.append(f"  logic {width} reference_{name};")
    lines.append("")
    lines.append("`ifdef TLSRX_S8")
    lines.append("  current_tlsrx_s8 u_current (.*);")
    lines.append("  reference_tlsrx_s8 u_reference (")
    lines.append("`else")
    lines.append("  current_tlsrx u_current (.*);")
    lines.append("  reference_tlsrx u_reference (")
    lines.append("`endif")
    connections = []
    for direction, width, name in ports:
        signal = f"reference_{name}" if direction == "output" else name
        connections.append(f"    .{name} ({signal})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // every output port against the reference, at each falling edge")
    lines.append("  int unsigned mismatches = 0;")
    lines.append("  longint unsigned cycle = 0;")
    lines.append("")
    lines.append("  always @(negedge clk_core) begin")
    lines.append("    cycle <= cycle + 1;")
    for width, name in outputs:
        lines.append(f"    if ({name} !== reference_{name}) begin")
        lines.append("      mismatches = mismatches + 1;")
        lines.append("      if (mismatches <= 20) begin")
        lines.append(f"        $display(\"PORT TRACE MISMATCH cycle %0d {name} %h reference %h\", cycle, {name}, reference_{name});")
        lines.append("      end")
        lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    lines.append("    $display(\"PORT TRACE %0d cycles, %0d mismatches\", cycle, mismatches);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    top = out / "trace_top.sv"
    top.write_text("\n".join(lines) + "\n")
    listed.append(str(top))
    (out / "rtl.f").write_text("\n".join(listed) + "\n")
    print(f"port trace: {len(outputs)} outputs of {len(ports)} ports, reference {commit}")


if __name__ == "__main__":
    main()
