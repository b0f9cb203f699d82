#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

X_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def fail(message):
    sys.exit(f"equiv_job: {message}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Writes an equivalence job of a netlist against the RTL reference.")
    parser.add_argument("--work", required=True, help="the job's own folder, no link on its path")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", required=True, help="file with one Liberty path a line")
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE input held in the comparison")
    parser.add_argument("--ignore-cells", default="", help="comma-separated cells without function, such as taps and fill")
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work)
    if work.resolve() != work.absolute():
        fail(f"{work} passes through a symbolic link")
    inputs = work / "in"
    for name in ("ref.v", "ref.v.boxes", "ref.findings"):
        if not (inputs / name).is_file():
            fail(f"missing {inputs / name}; write the reference first")

    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")
    text = netlist.read_text()
    top = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not top:
        fail(f"no module in {netlist}")
    (inputs / "net.v").write_text(text)

    hints = []
    if args.hints:
        if not Path(args.hints, "ladder.txt").is_file():
            fail(f"no stages in {args.hints}")
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(args.hints, inputs / "stages")
        hints = ["in/stages"]

    libraries = [line.strip() for line in Path(args.libs).read_text().splitlines() if line.strip()]
    if not libraries:
        fail(f"no libraries in {args.libs}")
    kinds = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        fail("the reference was not written (finding 'stop')")

    held = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {item}: the value is 0 or 1")
        held[name] = value

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top[1]}'",
        f"verilog_design2_top: '{top[1]}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & X_KINDS else 'free'}",
        "coarse_cells: true",
        "clock: ['clk_core', 'clk_ts']",
        "control_rule: off",
    ]
    if held:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}")
    if args.ignore_cells:
        lines.append(f"ignored_cells: {quoted(args.ignore_cells.split(','))}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
