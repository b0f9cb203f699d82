#!/usr/bin/env python3
import argparse
import statistics
import sys


def fail(message):
    print(f"stage paths: FAIL, {message}")
    sys.exit(1)


def read_paths(path):
    paths = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.rstrip("\n").split("\t")
            if words[0] == "end" and len(words) == 4:
                current = {"slack": float(words[2]), "required": float(words[3]), "points": []}
                paths[words[1]] = current
            elif words[0] == "point" and len(words) == 4 and current is not None:
                current["points"].append((words[1], float(words[2]), words[3]))
            else:
                fail(f"unparsed line in {path}: {line[:80]}")
    if not paths:
        fail(f"no paths in {path}")
    return paths


# SPLIT
# The miss is the stage's slack less the routed block's. Its parts: the capture
# clock (stage's required time less the routed one, with the pessimism removal),
# the launch (clock and clock-to-output up to the first data point), and along the
# data path the cell arcs and the wire arcs into input pins. Paths whose points
# differ between the two are counted whole only.
def split(stage, routed):
    rows = []
    for endpoint, final in routed.items():
        if endpoint not in stage:
            fail(f"{endpoint} is not timed on the stage")
        early = stage[endpoint]
        row = {"endpoint": endpoint, "miss": early["slack"] - final["slack"],
               "capture": early["required"] - final["required"]}
        if [point[0] for point in early["points"]] == [point[0] for point in final["points"]]:
            row["launch"] = final["points"][0][1] - early["points"][0][1]
            row["cell"] = row["wire"] = 0.0
            for index in range(1, len(final["points"])):
                step = (final["points"][index][1] - final["points"][index - 1][1]) \
                    - (early["points"][index][1] - early["points"][index - 1][1])
                row["cell" if final["points"][index][2] == "output" else "wire"] += step
        rows.append(row)
    return sorted(rows, key=lambda row: -row["miss"])


def summary(label, rows):
    whole = [row for row in rows if "launch" in row]
    print(f"{label}: {len(rows)} paths, {len(whole)} with the same points")
    if not whole:
        return
    print(f"  {'part':<22}{'mean':>8}{'sd':>7}{'min':>8}{'max':>8}")
    for key, name in (("miss", "miss"), ("capture", "capture clock"), ("launch", "launch and clock-to-Q"),
                      ("cell", "data cell arcs"), ("wire", "data wire arcs")):
        values = [row[key] for row in whole]
        deviation = statistics.pstdev(values) if len(values) > 1 else 0.0
        print(f"  {name:<22}{statistics.mean(values):>8.1f}{deviation:>7.1f}{min(values):>8.1f}{max(values):>8.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--name", default="stage")
    parser.add_argument("--above", type=float, default=20.0)
    args = parser.parse_args()

    rows = split(read_paths(args.stage), read_paths(args.routed))
    misses = sorted(row["miss"] for row in rows)
    percentile = misses[min(len(misses) - 1, int(round(0.95 * (len(misses) - 1))))]
    print(f"{args.name}: worst miss {misses[-1]:.1f} ps, 95th percentile {percentile:.1f} ps, "
          f"mean {statistics.mean(misses):.1f} ps over {len(rows)} endpoints")
    print("  capture: stage less routed required time; launch, cell, wire: routed less stage delay")
    print(f"  {'endpoint':<58}{'miss':>7}{'capture':>8}{'launch':>8}{'cell':>7}{'wire':>7}")
    for row in rows[:10]:
        parts = "".join(f"{row[key]:>{width}.1f}" if key in row else f"{'-':>{width}}"
                        for key, width in (("launch", 8), ("cell", 7), ("wire", 7)))
        print(f"  {row['endpoint'][:58]:<58}{row['miss']:>7.1f}{row['capture']:>8.1f}{parts}")
    summary("all", rows)
    summary(f"misses over {args.above:.0f} ps", [row for row in rows if row["miss"] > args.above])


if __name__ == "__main__":
    main()
