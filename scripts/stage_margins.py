#!/usr/bin/env python3
import argparse
import re
import sys

WORST = 200
REPRODUCE_PS = 10.0       # a re-timed stage further than this from its own record is not used


def fail(message):
    print(f"stage margins: FAIL, {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    header = False
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if line.startswith("#") or not line:
                continue
            if line == "endpoint\tslack_ps":
                header = True
                continue
            words = line.split("\t")
            if not header or len(words) != 2:
                fail(f"unparsed line in {path}: {line[:80]}")
            slacks[words[0]] = float(words[1])
    if not slacks:
        fail(f"no endpoints in {path}")
    return slacks


def read_margins(path, title):
    with open(path) as file:
        text = file.read()
    section = re.search(rf"^{re.escape(title)}\n[~^]+\n(.*?)(?:\n\S[^\n]*\n[-~=^]+\n|\Z)", text, re.M | re.S)
    if not section:
        fail(f"no section '{title}' in {path}")
    margins = {}
    for stage, value in re.findall(r"^(\w[\w ]*?)\s{2,}(\d+) ps(?:\s|$)", section.group(1), re.M):
        margins[stage] = float(value)
    if not margins:
        fail(f"no margins in the table of {path}")
    return margins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--section", default="Stage margins", help="the plan's section that holds the margins")
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--stage", nargs=3, action="append", required=True, metavar=("NAME", "RECORD", "RETIMED"))
    parser.add_argument("--table", help="writes each stage's margin and spread here")
    parser.add_argument("--ports", action="store_true", help="lists the port endpoints among the worst for each stage")
    parser.add_argument("--eco", action="store_true",
                        help="the extracted block is an ECO of the stages' block: endpoints that no stage timed are listed, not refused")
    args = parser.parse_args()

    margins = read_margins(args.plan, args.section)
    extracted = read_slacks(args.extracted)

    # An ECO can create endpoints that no stage timed. They have no prediction,
    # so they are named here and left out of the worst endpoints.
    if args.eco:
        timed = set()
        for name, record_path, retimed_path in args.stage:
            timed.update(read_slacks(retimed_path))
        unpredicted = sorted(endpoint for endpoint in extracted if endpoint not in timed)
        print(f"endpoints created after the stages, without a stage prediction: {len(unpredicted)}")
        for endpoint in unpredicted:
            print(f"  no stage prediction: {endpoint} extracted {extracted[endpoint]:.2f} ps")
            del extracted[endpoint]
    worst = sorted(extracted, key=lambda endpoint: (extracted[endpoint], endpoint))[:WORST]
    print(f"{len(extracted)} endpoints timed on extracted wires; the {len(worst)} worst from "
          f"{extracted[worst[0]]:.2f} to {extracted[worst[-1]]:.2f} ps")

    # PREDICTION BY STAGE
    # The stage's record is its own word for its 200 worst endpoints. The stage
    # timed again gives the rest, once it has been seen to agree with the record.
    failures = []
    spreads = []
    print(f"{'stage':<14}{'margin':>7}{'record':>8}{'agrees':>8}{'checked':>9}{'short':>7}   worst extracted less predicted")
    for name, record_path, retimed_path in args.stage:
        if name not in margins:
            fail(f"the plan gives no margin for the stage '{name}'")
        margin = margins[name]
        record = read_slacks(record_path)
        retimed = read_slacks(retimed_path)
        missing = [endpoint for endpoint in record if endpoint not in retimed]
        if missing:
            fail(f"{name}: {len(missing)} recorded endpoints are not timed again, first {missing[0]}")
        agreement = max(abs(retimed[endpoint] - slack) for endpoint, slack in record.items())
        if agreement > REPRODUCE_PS:
            failures.append((name, f"timed again, the stage is up to {agreement:.2f} ps from its record"))

        shortfalls = []
        for endpoint in worst:
            source = "record" if endpoint in record else "re-timed"
            predicted = record.get(endpoint, retimed.get(endpoint))
            if predicted is None:
                fail(f"{name}: no prediction for {endpoint}")
            if extracted[endpoint] < predicted - margin:
                shortfalls.append((extracted[endpoint] - predicted, endpoint, predicted, source))
        shortfalls.sort()
        deepest = min((extracted[endpoint] - record.get(endpoint, retimed[endpoint]), endpoint) for endpoint in worst)

        # SPREAD
        # How far routed slack fell below the prediction: the worst endpoint and the
        # 95th percentile, misses counted positive.
        misses = sorted(record.get(endpoint, retimed.get(endpoint)) - extracted[endpoint] for endpoint in worst)
        percentile = misses[min(len(misses) - 1, int(round(0.95 * (len(misses) - 1))))]
        spreads.append((name, margin, misses[-1], percentile, len(shortfalls), agreement))
        print(f"{name:<14}{margin:>7.0f}{len(record):>8}{agreement:>8.2f}{len(worst):>9}{len(shortfalls):>7}   "
              f"{deepest[0]:+.2f} at {deepest[1]}")
        for difference, endpoint, predicted, source in shortfalls:
            past = -difference - margin
            note = f", within the {agreement:.2f} ps that the re-timing strays" if source == "re-timed" and past <= agreement else ""
            failures.append((name, f"{endpoint} extracted {extracted[endpoint]:.2f}, predicted {predicted:.2f} "
                                   f"({source}), {past:.2f} ps past the margin{note}"))

    # PORT ENDPOINTS
    # The port budgets count from the register nearest the mean clock arrival, which
    # each timing session chooses anew, so the output ports carry the most repeat
    # spread. Each stage's ports among the worst endpoints are listed.
    if args.ports:
        for name, record_path, retimed_path in args.stage:
            record = read_slacks(record_path)
            retimed = read_slacks(retimed_path)
            ports = [endpoint for endpoint in worst if "/" not in endpoint]
            print(f"{name}: {len(ports)} port endpoints among the {len(worst)} worst")
            for endpoint in ports:
                predicted = record.get(endpoint, retimed.get(endpoint))
                again = retimed.get(endpoint)
                repeat = f"{again - record[endpoint]:+.2f}" if endpoint in record and again is not None else "-"
                print(f"  port {endpoint}: extracted {extracted[endpoint]:.2f}, predicted {predicted:.2f}, "
                      f"miss {predicted - extracted[endpoint]:+.2f}, timed again less record {repeat}")

    print(f"{'stage':<14}{'margin':>7}{'worst miss':>12}{'95th pct':>10}   ps, prediction less extracted slack")
    for name, margin, worst_miss, percentile, short, agreement in spreads:
        print(f"{name:<14}{margin:>7.0f}{worst_miss:>12.1f}{percentile:>10.1f}")
    if args.table:
        with open(args.table, "w") as file:
            file.write("stage\tmargin_ps\tworst_miss_ps\tp95_miss_ps\tendpoints_short\trepeat_ps\n")
            for name, margin, worst_miss, percentile, short, agreement in spreads:
                file.write(f"{name}\t{margin:.0f}\t{worst_miss:.1f}\t{percentile:.1f}\t{short}\t{agreement:.2f}\n")

    for name in dict.fromkeys(stage for stage, _ in failures):
        lines = [text for stage, text in failures if stage == name]
        for text in lines[:5]:
            print(f"FAIL: {name}: {text}")
        if len(lines) > 5:
            print(f"FAIL: {name}: {len(lines) - 5} more endpoints")
    if failures:
        print(f"stage margins: FAIL, {len(failures)} failure{'' if len(failures) == 1 else 's'}")
        sys.exit(1)
    print(f"stage margins: pass, every stage within its margin at the {len(worst)} worst endpoints")


if __name__ == "__main__":
    main()
