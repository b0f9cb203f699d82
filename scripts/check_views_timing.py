#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import views_liberty  # noqa: E402

KINDS = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]


def sdc_environment(path):
    """Global derates and port loads of the constraints that both sides were timed with."""
    text = Path(path).read_text()
    derate = {}
    for side, value, rest in re.findall(r"^set_timing_derate -(early|late) ([\d.]+)(.*)$", text, re.M):
        if rest.strip():
            continue
        derate[side] = float(value)
    for line in re.findall(r"^set_timing_derate .*$", text, re.M):
        if ("-cell_delay" in line or "-net_delay" in line) and "[get_" not in line:
            sys.exit(f"views-check timing: cell and net derates differ, so the model's delays can't be scaled: {line}")
    if set(derate) != {"early", "late"}:
        sys.exit(f"views-check timing: no global early and late derate in {path}")
    loads = {port: float(value) for value, port in
             re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", text, re.M)}
    return derate, loads


def model_figures(path, derate, loads):
    """{(port, clock, kind): ps} of a timing model, at ideal slews and the constraints' loads.

    The model's delay arcs leave the on-chip variation out, as the chip's own derate
    applies to them, so the same global derate is put on them here.
    """
    library = views_liberty.read(path)
    templates = views_liberty.templates(library)
    cells = library.find("cell")
    if len(cells) != 1:
        sys.exit(f"views-check timing: {path} must hold one cell")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins += bus.find("pin")
    found = {}

    def keep(key, value, pick):
        found[key] = pick(found[key], value) if key in found else value

    for pin in pins:
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "")
            clock = timing.attrs.get("related_pin", "")
            tables = {group.kind: views_liberty.Table(group, templates) for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                point = lambda table: {name: 0.0 for name in table.variables}
                value = max(tables[name].lookup(**point(tables[name]))
                            for name in ("rise_constraint", "fall_constraint") if name in tables)
                keep((pin.name(), clock, kind.split("_")[0]), value, max)
            elif kind == "rising_edge":
                early = "sdf_cond" in timing.attrs
                if pin.name() not in loads:
                    sys.exit(f"views-check timing: the constraints set no load on {pin.name()}")
                # The load tables count the whole net, of which the pin's own capacitance is the
                # block's wire to the port; a timer adds that to the port's load.
                net = loads[pin.name()] + float(pin.attrs.get("capacitance", 0))
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": net}
                delays = [tables[name].lookup(**{v: point[v] for v in tables[name].variables})
                          for name in ("cell_rise", "cell_fall") if name in tables]
                if early:
                    keep((pin.name(), clock, "clock_to_output_min"), min(delays) * derate["early"], min)
                else:
                    keep((pin.name(), clock, "clock_to_output_max"), max(delays) * derate["late"], max)
    return found


def flat_figures(paths):
    found = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        fields = lines[0].lstrip("# ").split("\t")
        clock = fields[fields.index("clock") + 1]
        for line in lines[2:]:
            port, kind, value = line.split("\t")
            found[(port, clock, kind)] = float(value)
    return found


def bus_of(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def pessimism(kind, gap):
    """How far the model errs on the safe side: later data, earlier clocks."""
    return -gap if kind == "clock_to_output_min" else gap


def compare(corner, model, flat, bounds):
    optimistic, pessimistic = bounds
    rows = []
    failures = []
    for key in sorted(set(model) | set(flat)):
        port, clock, kind = key
        if key not in flat:
            failures.append(f"{corner} {port} {kind} {clock}: in the model only, no such path in the block")
            continue
        if key not in model:
            failures.append(f"{corner} {port} {kind} {clock}: no arc in the model")
            continue
        gap = model[key] - flat[key]
        safe = pessimism(kind, gap)
        rows.append((port, clock, kind, model[key], flat[key], gap, safe))
        if safe < -optimistic or safe > pessimistic:
            side = "optimistic" if safe < 0 else "pessimistic"
            failures.append(f"{corner} {port} {kind} {clock}: model {model[key]:.2f} ps, flat "
                            f"{flat[key]:.2f} ps, {abs(safe):.2f} ps {side} (bounds {optimistic:g} ps "
                            f"optimistic, {pessimistic:g} ps pessimistic)")
    return rows, failures


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_rst(path, results, bounds, views="views", target="views-check"):
    optimistic, pessimistic = bounds
    lines = [
        "Timing models against flat timing",
        "=================================",
        "",
        f"Generated by scripts/check_views_timing.py (make {target}) from the timing models",
        f"{views}/slb_ss.lib and {views}/slb_ff.lib and from flat timing of the routed block with its",
        "SPEF in sta, one session for each corner and clock. Do not edit by hand.",
        "",
        "Both sides are timed from the clock at its port, with ideal slews at the ports, the",
        "constraints' loads and derates and no clock uncertainty. The model's setup and hold",
        "checks carry the block's derates. Its delay arcs leave them out, since the chip's own",
        "derate applies to them, so the comparison puts the constraints' global derate on them.",
        "A figure is pessimistic where the model asks for more setup or hold than the block",
        "needs, or gives a later clock to output for setup or an earlier one for hold.",
        "",
        f"A figure may be at most {optimistic:g} ps optimistic and {pessimistic:g} ps pessimistic. The model",
        "is written from the layout tool's own timing graph, so most differences come from",
        "interpolating its load tables at the port load and from the slews that it assumes at",
        "its pins, which stay within a picosecond or two. That timer finds some early paths",
        "several ps faster than sta does, which makes the model's hold and early clock to",
        "output pessimistic by as much (the hold and clock_to_output_min rows), and the",
        "pessimistic bound leaves room for that. An arc that moves by 20 ps fails either bound.",
        "",
        "Summary",
        "-------",
        "",
    ]
    summary = []
    for corner, rows, failures in results:
        for kind in KINDS:
            safe = [row[6] for row in rows if row[2] == kind]
            if safe:
                summary.append((corner, kind, len(safe), f"{min(safe):+.2f}", f"{max(safe):+.2f}",
                                sum(value < -optimistic or value > pessimistic for value in safe)))
        missing = sum("model only" in f or "no arc" in f for f in failures)
        summary.append((corner, "unmatched arcs", missing, "", "", missing))
    lines += rst_table(("Corner", "Figure", "Count", "Least pessimism (ps)", "Most pessimism (ps)",
                        "Out of bounds"), summary)
    for corner, rows, failures in results:
        title = f"Ports at {corner.upper()}"
        lines += ["", title, "-" * len(title), "",
                  "Each row holds a port or a bus, with its least pessimistic bit.", ""]
        groups = defaultdict(list)
        for row in rows:
            groups[(bus_of(row[0]), row[1], row[2])].append(row)
        table = []
        for (bus, clock, kind), members in sorted(groups.items(), key=lambda item: (KINDS.index(item[0][2]), item[0])):
            port, _, _, model, flat, gap, safe = min(members, key=lambda row: row[6])
            table.append((bus, clock, kind, len(members), port, f"{model:.2f}", f"{flat:.2f}", f"{safe:+.2f}"))
        lines += rst_table(("Port", "Clock", "Figure", "Bits", "Bit", "Model (ps)", "Flat (ps)",
                            "Pessimism (ps)"), table)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs="+", action="append", required=True,
                        metavar="NAME LIBERTY FLAT...", help="a corner, its model and its flat figures")
    parser.add_argument("--sdc", required=True, help="constraints of the flat timing")
    parser.add_argument("--optimistic", type=float, required=True, help="most optimism allowed, ps")
    parser.add_argument("--pessimistic", type=float, required=True, help="most pessimism allowed, ps")
    parser.add_argument("--rst", help="write the comparison here")
    parser.add_argument("--rst-views", default="views", help="folder of the committed models, named in the record")
    parser.add_argument("--rst-target", default="views-check", help="make target of the check, named in the record")
    args = parser.parse_args()

    derate, loads = sdc_environment(args.sdc)
    results = []
    failed = 0
    for name, liberty, *flats in args.corner:
        if not flats:
            sys.exit(f"views-check timing: {name}: no flat figures")
        model = model_figures(liberty, derate, loads)
        flat = flat_figures(flats)
        rows, failures = compare(name, model, flat, (args.optimistic, args.pessimistic))
        results.append((name, rows, failures))
        for line in failures:
            print(f"views-check timing: FAIL: {line}")
        least = min((row[6] for row in rows), default=float("nan"))
        most = max((row[6] for row in rows), default=float("nan"))
        print(f"views-check timing: {name}: {len(rows)} figures compared, pessimism {least:+.2f} to "
              f"{most:+.2f} ps, {len(failures)} failures")
        if not rows:
            failures.append("nothing compared")
        failed += len(failures)
    if args.rst:
        write_rst(args.rst, results, (args.optimistic, args.pessimistic), args.rst_views, args.rst_target)
        print(f"views-check timing: table in {args.rst}")
    if failed:
        print(f"views-check timing: fail, {failed} figures out of bound or unmatched")
        sys.exit(1)
    print("views-check timing: pass")


if __name__ == "__main__":
    main()
