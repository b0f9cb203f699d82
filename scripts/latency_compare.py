#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^set_clock_latency (-?\d+(?:\.\d+)?) \[get_pins \{([^}]+)\}\]$")


def read_latencies(path):
    latencies = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("set_clock_latency 0 [all_registers") or line.startswith("set_clock_uncertainty"):
                continue
            found = LINE.match(line)
            if not found:
                sys.exit(f"latency_compare: FAIL: {path}:{number}: unparsed line: {line}")
            latencies[found[2]] = float(found[1])
    if not latencies:
        sys.exit(f"latency_compare: FAIL: no pin latencies in {path}")
    return latencies


parser = argparse.ArgumentParser(description="Compares a clock latency file with one measured on a routed block.")
parser.add_argument("--file", required=True, help="the latency file that the stages read")
parser.add_argument("--measured", required=True, help="the same file written from the final layout")
parser.add_argument("--limit-ps", type=float, default=10.0)
parser.add_argument("--report", required=True)
args = parser.parse_args()

committed = read_latencies(args.file)
measured = read_latencies(args.measured)
missing = sorted(set(measured) - set(committed))
stale = sorted(set(committed) - set(measured))
rows = []
for pin in sorted(set(committed) & set(measured)):
    kind = "gate" if pin.endswith("/CLK") and "u_icg" in pin else "sram"
    rows.append((abs(measured[pin] - committed[pin]), pin, kind, committed[pin], measured[pin]))
rows.sort(reverse=True)

with open(args.report, "w") as report:
    report.write("pin\tkind\tfile_ps\tfinal_ps\tdifference_ps\n")
    for difference, pin, kind, old, new in rows:
        report.write(f"{pin}\t{kind}\t{old:.1f}\t{new:.1f}\t{new - old:+.1f}\n")

status = 0
for kind in ("gate", "sram"):
    group = [row for row in rows if row[2] == kind]
    if not group:
        print(f"latency_compare: FAIL: no {kind} pins in both files")
        status = 1
        continue
    worst = group[0]
    over = sum(1 for row in group if row[0] > args.limit_ps)
    verdict = "pass" if over == 0 else "FAIL"
    print(f"{kind}: {len(group)} pins, largest difference {worst[4] - worst[3]:+.1f} ps at {worst[1]}, "
          f"{over} over {args.limit_ps:.0f} ps: {verdict}")
    if over:
        status = 1
for pin in missing:
    print(f"latency_compare: FAIL: {pin} is in the final layout but not in {args.file}")
    status = 1
for pin in stale:
    print(f"latency_compare: FAIL: {pin} is in {args.file} but not in the final layout")
    status = 1
print(f"latency_compare: {'pass' if status == 0 else 'FAIL'} ({args.report})")
sys.exit(status)
