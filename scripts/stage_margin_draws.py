#!/usr/bin/env python3
import argparse
import math
import statistics
import sys

STAGES = ["placement", "clock tree", "global route"]
COLUMNS = ["stage", "margin_ps", "worst_miss_ps", "p95_miss_ps", "endpoints_short", "repeat_ps"]
MINIMUM_DRAWS = 8


def fail(message):
    print(f"stage margin draws: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"no header in {path}")
    rows = {}
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != len(COLUMNS) or words[0] not in STAGES:
            fail(f"unparsed line in {path}: {line[:80]}")
        rows[words[0]] = {"worst": float(words[2]), "p95": float(words[3]), "repeat": float(words[5])}
    missing = [stage for stage in STAGES if stage not in rows]
    if missing:
        fail(f"{path} has no figures for {', '.join(missing)}")
    return rows


def round_up(value, step=5.0):
    return step * math.ceil(value / step - 1e-9)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", nargs=2, action="append", required=True, metavar=("SEED", "TABLE"))
    parser.add_argument("--final-seed", required=True)
    parser.add_argument("--period-ps", type=float, default=1000.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    seeds = [seed for seed, _ in args.draw]
    if args.final_seed in seeds:
        fail(f"seed {args.final_seed} is the final layout's and cannot calibrate it")
    if len(set(seeds)) != len(seeds):
        fail("a seed is drawn twice")
    if len(seeds) < MINIMUM_DRAWS:
        fail(f"{len(seeds)} draws, at least {MINIMUM_DRAWS} are needed")
    draws = [(seed, read_table(path)) for seed, path in args.draw]

    # MARGINS
    # The larger of the worst miss over all draws and the draws' mean worst miss
    # plus three standard deviations, plus the repeat spread, rounded up to 5 ps.
    results = []
    for stage in STAGES:
        worst = [table[stage]["worst"] for _, table in draws]
        mean = statistics.mean(worst)
        deviation = statistics.stdev(worst)
        spread = max(table[stage]["repeat"] for _, table in draws)
        base = max(max(worst), mean + 3 * deviation)
        margin = round_up(base + spread)
        results.append((stage, max(worst), mean, deviation, spread, margin))

    with open(args.out, "w") as file:
        file.write("# Written by scripts/stage_margin_draws.py from the stage-margin tables of the draws\n")
        file.write("seed\t" + "\t".join(f"{stage} worst\t{stage} p95" for stage in STAGES) + "\n")
        for seed, table in draws:
            file.write(seed + "\t" + "\t".join(f"{table[stage]['worst']:.1f}\t{table[stage]['p95']:.1f}"
                                                for stage in STAGES) + "\n")
        file.write("\nstage\tworst_ps\tmean_ps\tsd_ps\tmean_3sd_ps\trepeat_ps\tmargin_ps\tmargin_pct\n")
        for stage, worst, mean, deviation, spread, margin in results:
            file.write(f"{stage}\t{worst:.1f}\t{mean:.1f}\t{deviation:.1f}\t{mean + 3 * deviation:.1f}\t"
                       f"{spread:.2f}\t{margin:.0f}\t{100 * margin / args.period_ps:.1f}\n")

    print(f"{len(draws)} draws, seeds {', '.join(seeds)}; final layout seed {args.final_seed}")
    print(f"{'stage':<14}{'worst':>8}{'mean':>8}{'sd':>7}{'mean+3sd':>10}{'repeat':>8}{'margin':>8}")
    for stage, worst, mean, deviation, spread, margin in results:
        print(f"{stage:<14}{worst:>8.1f}{mean:>8.1f}{deviation:>7.1f}{mean + 3 * deviation:>10.1f}"
              f"{spread:>8.2f}{margin:>8.0f}")


if __name__ == "__main__":
    main()
