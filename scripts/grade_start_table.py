#!/usr/bin/env python3
"""Failing endpoints of the routed block at a faster grade, by family and cause.

Reads the TSVs that scripts/grade_start_timing.tcl writes, one per mode, corner
and check, and prints:

* the totals: endpoints timed and failing for each mode, corner and check;
* a table of families (each a regular expression on the endpoint's name, first
  match wins): endpoints failing, worst slack, the cause of its worst paths and
  its worst path;
* the worst path of each family in a short form.

Usage:
    python3 scripts/grade_start_table.py [--rst FILE] TSV...

Every input must parse completely: a missing file, a line that does not parse, a
row that disagrees with its file's header or its own figures, a file cut short or
no endpoint timed at all ends the script with exit code 1 and no table.

CAUSE OF A PATH
The rules are applied in this order to the figures of the worst path to an
endpoint; the first that holds names the cause.

1. SRAM access   the path starts at a fakeram_256x64 output (start_kind sram):
                 its launch arc is the macro's clock-to-output access time.
2. clock latency or skew
                 the clock skew against the path is more than SKEW_PS (75 ps).
                 Against setup this is launch less capture latency less the
                 reconvergence credit (crpr); against hold, capture less launch
                 less the credit. At a port the latency of the budget's
                 reference register (nearest the mean clock arrival) stands for
                 the outside register. Between two registers, where on-chip
                 variation on the unshared branches makes most of it, this figure
                 is 9 to 48 ps on the failing paths of release 1.2 at 1.2 GHz, so
                 more than 75 ps means a clock pin far off the mean arrival, such
                 as a clock gate early in the tree.
3. port          the path starts at an input port or ends at an output port: the
                 port budget (450 ps in, 400 ps out, from the mean clock arrival)
                 takes its share of the shorter period.
4. wire length   the net arcs take more than NET_SHARE (20%) of the data path
                 delay (cell plus net), or the net arcs and the repeaters that
                 split the wires (buffers and inverters) take more than
                 WIRE_SHARE (50%) of it.
5. logic depth   none of the above: the path's own logic cells take the time.

CAUSE OF A FAMILY
The cause that most of the family's WORST (5) worst paths have; a tie goes to
the cause of the family's worst path. The mix over all of its endpoints is
printed beside it.
"""

import argparse
import collections
import math
import re
import sys

COLUMNS = [
    "endpoint", "mode", "corner", "check", "slack_ps", "startpoint", "role", "path_group",
    "launch_clock", "capture_clock", "launch_latency_ps", "capture_latency_ps", "skew_ps",
    "crpr_ps", "port_in_ps", "margin_ps", "stages", "cell_ps", "net_ps", "launch_arc_ps",
    "repeaters", "repeater_ps", "max_net_ps", "max_net", "start_kind", "end_kind",
    "start_cell", "end_cell", "arrival_ps",
]
FLOATS = {
    "slack_ps", "launch_latency_ps", "capture_latency_ps", "skew_ps", "crpr_ps", "port_in_ps",
    "margin_ps", "cell_ps", "net_ps", "launch_arc_ps", "repeater_ps", "max_net_ps", "arrival_ps",
}
INTS = {"stages", "repeaters"}
META_REQUIRED = ["mode", "corner", "check", "endpoints_timed", "endpoints_failing",
                 "worst_slack_ps", "tns_ps"]
START_KINDS = {"sram", "port", "register", "other"}
END_KINDS = {"sram", "port", "clock_gate", "register", "other"}

# FAMILIES
# (name, regular expression on the endpoint pin, what it holds); first match wins.
FAMILIES = [
    ("SRAM inputs", r"\.u_sram\.u_macro/",
     "any fakeram_256x64 input pin (wd_in, addr_in, we_in, ce_in)"),
    ("ring walk", r"^u_ring\.(p0_|walk_|carry|slot_count)",
     "u_ring.p0_removed and the walk registers (walk_*, carry, slot_count)"),
    ("sweeper scrub", r"^u_table\.u_sweeper\.",
     "u_table.u_sweeper: judge_scrub_data, check_word"),
    ("output ports", r"^(out_data|out_status|out_instance)(\[\d+\])?$|^(out_valid|in_ready)$",
     "out_data, out_valid, out_status, out_instance and in_ready"),
    ("table candidates and words",
     r"^u_table\.(candidate_\w+|g_candidate\[\d+\]\.\w+|s6_word|s6_victim_order|s4_overlay_\w+)",
     "u_table: candidate_ready/urgent, g_candidate[*] way/row, s6_word, s6_victim_order, "
     "s4_overlay_word/hit"),
    ("table stage 5", r"^u_table\.s5_",
     "u_table.s5_data, s5_restore_instance (decide write-back into stage 5)"),
    ("update queue", r"^u_table\.u_update_queue\.",
     "u_table.u_update_queue: entry_valid, entry_waiting, entry clock gate enables"),
    ("hash", r"^u_hash\.s2_", "u_hash.s2_row, s2_slot, s2_signature"),
    ("ingress", r"^u_ingress\.", "u_ingress.ready_q, event_bubble, input clock gate enable"),
    ("egress", r"^u_egress\.", "u_egress: entry clock gate enables, head_q"),
    ("configuration", r"^u_config\.", "u_config: s7_own_data, timeout clock gate enable"),
    ("others", r"", "anything else"),
]
FAMILY_RES = [(name, re.compile(pattern)) for name, pattern, _ in FAMILIES]

CAUSES = ["SRAM access", "clock latency or skew", "port", "wire length", "logic depth"]


class InputError(Exception):
    pass


def parse_tsv(path):
    """One TSV of grade_start_timing.tcl: its header facts and its rows."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: cannot read: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != "# grade_start_timing\t1":
        raise InputError(f"{path}:1: not a grade_start_timing TSV (first line {lines[0]!r})"
                         if lines else f"{path}: empty file")
    meta = {}
    rows = []
    header_seen = False
    end_count = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if end_count is not None:
            raise InputError(f"{where}: line after the end marker")
        if line.startswith("#"):
            parts = line[1:].strip().split("\t")
            if len(parts) != 2 or not parts[0]:
                raise InputError(f"{where}: malformed comment line {line!r}")
            key, value = parts
            if key == "end":
                end_count = parse_int(value, where)
                continue
            if header_seen:
                raise InputError(f"{where}: header fact {key} after the column names")
            if key in meta:
                raise InputError(f"{where}: {key} given twice")
            meta[key] = value
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != COLUMNS:
                raise InputError(f"{where}: column names differ from {len(COLUMNS)} expected")
            header_seen = True
            continue
        if len(fields) != len(COLUMNS):
            raise InputError(f"{where}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        for key in FLOATS:
            row[key] = parse_float(row[key], f"{where}: {key}")
        for key in INTS:
            row[key] = parse_int(row[key], f"{where}: {key}")
        check_row(row, where)
        row["line"] = where
        rows.append(row)
    for key in META_REQUIRED:
        if key not in meta:
            raise InputError(f"{path}: header fact {key} missing")
    if not header_seen:
        raise InputError(f"{path}: no column names")
    if end_count is None:
        raise InputError(f"{path}: no end marker, the file is cut short")
    meta["endpoints_timed"] = parse_int(meta["endpoints_timed"], f"{path}: endpoints_timed")
    meta["endpoints_failing"] = parse_int(meta["endpoints_failing"], f"{path}: endpoints_failing")
    meta["worst_slack_ps"] = parse_float(meta["worst_slack_ps"], f"{path}: worst_slack_ps")
    meta["tns_ps"] = parse_float(meta["tns_ps"], f"{path}: tns_ps")
    if meta["check"] not in ("setup", "hold"):
        raise InputError(f"{path}: check {meta['check']!r} is neither setup nor hold")
    if meta["endpoints_timed"] <= 0:
        raise InputError(f"{path}: no endpoint timed")
    if not (meta["endpoints_failing"] == end_count == len(rows)):
        raise InputError(f"{path}: {len(rows)} rows, header says {meta['endpoints_failing']}, "
                         f"end marker {end_count}")
    if meta["endpoints_failing"] > meta["endpoints_timed"]:
        raise InputError(f"{path}: more endpoints failing than timed")
    seen = set()
    for row in rows:
        for key in ("mode", "corner", "check"):
            if row[key] != meta[key]:
                raise InputError(f"{row['line']}: {key} {row[key]!r}, file is {meta[key]!r}")
        if row["endpoint"] in seen:
            raise InputError(f"{row['line']}: endpoint {row['endpoint']} listed twice")
        seen.add(row["endpoint"])
    if rows:
        worst = min(row["slack_ps"] for row in rows)
        if abs(worst - meta["worst_slack_ps"]) > 0.01:
            raise InputError(f"{path}: worst row slack {worst}, header {meta['worst_slack_ps']}")
        tns = sum(row["slack_ps"] for row in rows)
        if abs(tns - meta["tns_ps"]) > 0.01 * len(rows) + 0.01:
            raise InputError(f"{path}: rows add up to {tns:.2f} ps, header tns {meta['tns_ps']}")
    return meta, rows


def parse_float(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not finite")
    return value


def parse_int(text, where):
    if not re.fullmatch(r"-?\d+", text or ""):
        raise InputError(f"{where}: {text!r} is not a whole number")
    return int(text)


def check_row(row, where):
    if not row["endpoint"] or not row["startpoint"]:
        raise InputError(f"{where}: empty endpoint or startpoint")
    if row["check"] not in ("setup", "hold"):
        raise InputError(f"{where}: check {row['check']!r}")
    if row["slack_ps"] >= 0:
        raise InputError(f"{where}: slack {row['slack_ps']} is not failing")
    if row["start_kind"] not in START_KINDS:
        raise InputError(f"{where}: start_kind {row['start_kind']!r}")
    if row["end_kind"] not in END_KINDS:
        raise InputError(f"{where}: end_kind {row['end_kind']!r}")
    if row["stages"] < 0 or row["repeaters"] > row["stages"]:
        raise InputError(f"{where}: {row['repeaters']} repeaters of {row['stages']} stages")
    if abs(row["launch_latency_ps"] - row["capture_latency_ps"] - row["skew_ps"]) > 0.15:
        raise InputError(f"{where}: skew is not launch less capture latency")
    if row["start_kind"] in ("register", "sram", "port"):
        total = row["launch_latency_ps"] + row["port_in_ps"] + row["cell_ps"] + row["net_ps"]
        if abs(total - row["arrival_ps"]) > 0.5:
            raise InputError(f"{where}: latency, port, cell and net delays add up to "
                             f"{total:.1f} ps, arrival is {row['arrival_ps']} ps")
    if row["max_net_ps"] > row["net_ps"] + 0.15 and row["net_ps"] >= 0:
        raise InputError(f"{where}: largest net {row['max_net_ps']} above the net total")


def family_of(endpoint):
    for name, pattern in FAMILY_RES:
        if pattern.search(endpoint):
            return name
    raise AssertionError("the last family matches everything")


def skew_against(row):
    """Clock skew that the check pays, in ps; positive hurts."""
    if row["check"] == "setup":
        return row["skew_ps"] - row["crpr_ps"]
    return -row["skew_ps"] - row["crpr_ps"]


def shares(row):
    data = row["cell_ps"] + row["net_ps"]
    if data <= 0:
        return 0.0, 0.0
    return row["net_ps"] / data, (row["net_ps"] + row["repeater_ps"]) / data


def cause_of(row, limits):
    if row["start_kind"] == "sram":
        return "SRAM access"
    if skew_against(row) > limits.skew_ps:
        return "clock latency or skew"
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "port"
    net_share, wire_share = shares(row)
    if net_share > limits.net_share or wire_share > limits.wire_share:
        return "wire length"
    return "logic depth"


def family_cause(rows, limits):
    worst = [row["cause"] for row in rows[:limits.worst]]
    counts = collections.Counter(worst)
    best = max(counts.values())
    tied = [cause for cause in counts if counts[cause] == best]
    return rows[0]["cause"] if rows[0]["cause"] in tied else tied[0]


def short(name, width=60):
    return name if len(name) <= width else name[:width - 3] + "..."


def path_line(row):
    net_share, wire_share = shares(row)
    return (f"{row['startpoint']} -> {row['endpoint']}: slack {row['slack_ps']:.1f} ps, "
            f"{row['stages']} stages ({row['repeaters']} repeaters), cell {row['cell_ps']:.1f} "
            f"(launch arc {row['launch_arc_ps']:.1f}, repeaters {row['repeater_ps']:.1f}) / net "
            f"{row['net_ps']:.1f} ps (net {net_share:.0%}, net+repeaters {wire_share:.0%}, "
            f"largest net {row['max_net_ps']:.1f} ps {row['max_net']}), latency launch "
            f"{row['launch_latency_ps']:.1f} / capture {row['capture_latency_ps']:.1f}, skew "
            f"{row['skew_ps']:.1f}, crpr {row['crpr_ps']:.1f}, against the path "
            f"{skew_against(row):.1f} ps"
            + (f", port {row['port_in_ps']:.1f} ps in" if row["start_kind"] == "port" else "")
            + (f", output budget {row['margin_ps']:.1f} ps" if row["end_kind"] == "port" else "")
            + f" [{row['mode']} {row['corner']} {row['check']}; cause {row['cause']}]")


def text_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        first = True
        for cell in row:
            text = str(cell).replace("\n", " ")
            lines.append(f"   {'* -' if first else '  -'} {text}".rstrip())
            first = False
    return "\n".join(lines)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("tsv", nargs="+", help="TSVs of grade_start_timing.tcl")
    parser.add_argument("--skew-ps", type=float, default=75.0,
                        help="skew against the path above which the cause is the clock (75)")
    parser.add_argument("--net-share", type=float, default=0.20,
                        help="net share of the data path above which the cause is wire (0.20)")
    parser.add_argument("--wire-share", type=float, default=0.50,
                        help="net and repeater share above which the cause is wire (0.50)")
    parser.add_argument("--worst", type=int, default=5,
                        help="worst paths of a family that decide its cause (5)")
    parser.add_argument("--rst", help="also write the tables as reStructuredText to this file")
    limits = parser.parse_args(argv)
    if limits.worst < 1:
        parser.error("--worst must be at least 1")

    runs = []
    seen = {}
    for path in limits.tsv:
        meta, rows = parse_tsv(path)
        key = (meta["mode"], meta["corner"], meta["check"])
        if key in seen:
            raise InputError(f"{path}: {' '.join(key)} already read from {seen[key]}")
        seen[key] = path
        runs.append((path, meta, rows))
    timed_total = sum(meta["endpoints_timed"] for _, meta, _ in runs)
    if timed_total <= 0:
        raise InputError("no endpoint timed in any input")

    rows = [row for _, _, file_rows in runs for row in file_rows]
    for row in rows:
        row["family"] = family_of(row["endpoint"])
        row["cause"] = cause_of(row, limits)
    rows.sort(key=lambda row: row["slack_ps"])

    out = []
    rst = []

    # TOTALS
    total_header = ["mode", "corner", "check", "endpoints timed", "failing", "worst slack ps",
                    "TNS ps", "file"]
    total_rows = []
    for path, meta, file_rows in sorted(runs, key=lambda run: (run[1]["mode"], run[1]["check"])):
        total_rows.append([meta["mode"], meta["corner"], meta["check"], meta["endpoints_timed"],
                           len(file_rows), f"{meta['worst_slack_ps']:.1f}",
                           f"{meta['tns_ps']:.1f}", path])
    failing_total = len(rows)
    out.append("Endpoints timed and failing")
    out.append(text_table(total_header, total_rows))
    out.append(f"total: {failing_total} failing endpoint checks of {timed_total} timed "
               f"in {len(runs)} mode/corner/check runs")
    rst.append(rst_table(total_header, total_rows))

    # FAMILIES
    by_family = collections.OrderedDict((name, []) for name, _, _ in FAMILIES)
    for row in rows:
        by_family[row["family"]].append(row)
    family_header = ["family", "failing", "worst slack ps", "cause", "causes of all",
                     "worst path start -> end"]
    family_rows = []
    for name, family_rows_all in by_family.items():
        if not family_rows_all:
            continue
        cause = family_cause(family_rows_all, limits)
        mix = collections.Counter(row["cause"] for row in family_rows_all)
        mix_text = ", ".join(f"{cause_name} {mix[cause_name]}" for cause_name in CAUSES
                             if mix[cause_name])
        worst = family_rows_all[0]
        family_rows.append([name, len(family_rows_all), worst["slack_ps"], cause, mix_text,
                            worst["startpoint"], worst["endpoint"]])
    family_rows.sort(key=lambda row: row[2])
    quiet = [name for name, family in by_family.items() if not family]
    out.append("")
    out.append("Failing endpoints by family, worst first")
    text_rows = [row[:2] + [f"{row[2]:.1f}"] + row[3:5] + [f"{row[5]} -> {row[6]}"]
                 for row in family_rows]
    out.append(text_table(family_header, text_rows) if family_rows else "(no failing endpoint)")
    if quiet:
        out.append("families without a failing endpoint: " + ", ".join(quiet))
    rst_rows = [row[:2] + [f"{row[2]:.1f}"] + row[3:5] + [f"``{row[5]}`` -> ``{row[6]}``"]
                for row in family_rows]
    rst.append(rst_table(family_header, rst_rows) if family_rows else "No failing endpoint.")

    out.append("")
    out.append("Family expressions (first match wins)")
    for name, pattern, holds in FAMILIES:
        out.append(f"  {name}: /{pattern}/  {holds}")

    out.append("")
    out.append(f"Cause rules, in order: SRAM access if the path starts at an SRAM output; "
               f"clock latency or skew if the skew against the path (less crpr) exceeds "
               f"{limits.skew_ps:.0f} ps; port if it starts or ends at a port; wire length if nets "
               f"exceed {limits.net_share:.0%} of the data path delay or nets and repeaters "
               f"{limits.wire_share:.0%}; else logic depth. A family takes the cause of most of "
               f"its {limits.worst} worst paths (ties: its worst path's).")

    # WORST PATHS
    out.append("")
    out.append("Worst path of each family")
    rst_worst = ["::", ""]
    for row in family_rows:
        family = by_family[row[0]]
        out.append(f"  {row[0]}: {path_line(family[0])}")
        rst_worst.append(f"    {row[0]}: {path_line(family[0])}")
    rst.append("\n".join(rst_worst))

    print("\n".join(out))
    if limits.rst:
        with open(limits.rst, "w", encoding="utf-8") as handle:
            handle.write("\n\n".join(rst) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except InputError as error:
        print(f"grade_start_table: {error}", file=sys.stderr)
        sys.exit(1)
