#!/usr/bin/env python3
import argparse
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    print(f"route nets: FAIL, {message}")
    sys.exit(1)


def read_lengths(path, tool):
    nets = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("tool net total_wl #pins #vias"):
        fail(f"no header in {path}")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 15 or words[0] != f"{tool}:":
            fail(f"unparsed line in {path}: {line[:80]}")
        nets[words[1]] = {"length": float(words[2]), "vias": int(words[4]),
                          "layers": dict(zip(LAYERS, map(float, words[5:14])))}
    if not nets:
        fail(f"no nets in {path}")
    return nets


def read_layer_rc(path):
    resistance = {}
    with open(path) as file:
        for layer, value in re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+)", file.read()):
            resistance[layer] = float(value) * 1000.0
    if not resistance:
        fail(f"no layer resistance in {path}")
    return resistance


def resistance_of(net, table):
    return sum(length * table.get(layer, 0.0) for layer, length in net["layers"].items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="endpoint and net of each hop of the worst paths")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--global-route", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    routed = read_lengths(args.routed, "drt")
    planned = read_lengths(args.global_route, "grt")
    table = read_layer_rc(args.layer_rc)
    paths = {}
    with open(args.paths) as file:
        for line in file:
            endpoint, net = line.rstrip("\n").split("\t")
            paths.setdefault(endpoint, []).append(net)
    nets = sorted({net for hops in paths.values() for net in hops})
    missing = [net for net in nets if net not in routed or net not in planned]
    if missing:
        fail(f"{len(missing)} nets lack a length, first {missing[0]}")

    # TOTALS BY LAYER
    print(f"{len(paths)} worst endpoints, {len(nets)} nets on their paths")
    print(f"{'layer':<8}{'global route um':>16}{'routed um':>12}{'ratio':>8}")
    for layer in LAYERS[1:7]:
        global_length = sum(planned[net]["layers"][layer] for net in nets)
        routed_length = sum(routed[net]["layers"][layer] for net in nets)
        ratio = routed_length / global_length if global_length else float("nan")
        print(f"{layer:<8}{global_length:>16.1f}{routed_length:>12.1f}{ratio:>8.2f}")
    global_vias = sum(planned[net]["vias"] for net in nets)
    routed_vias = sum(routed[net]["vias"] for net in nets)
    print(f"{'vias':<8}{global_vias:>16}{routed_vias:>12}{routed_vias / global_vias:>8.2f}")

    # NETS THAT GREW
    # Wire resistance from the set-up's figure of each layer, global route against routed.
    rows = []
    for net in nets:
        grown = resistance_of(routed[net], table) - resistance_of(planned[net], table)
        rows.append((grown, net))
    rows.sort(reverse=True)
    print(f"{'net':<44}{'length gr/dr um':>18}{'vias gr/dr':>12}{'R gr/dr ohm':>16}   routed layers um")
    for grown, net in rows[:args.top]:
        a, b = planned[net], routed[net]
        layers = " ".join(f"{layer} {length:.0f}" for layer, length in b["layers"].items() if length >= 1)
        print(f"{net[:43]:<44}{a['length']:>8.1f} {b['length']:>8.1f}{a['vias']:>6} {b['vias']:>5}"
              f"{resistance_of(a, table):>8.0f} {resistance_of(b, table):>7.0f}   {layers}")

    # BY PATH
    print(f"{'endpoint':<52}{'length gr/dr um':>18}{'R gr/dr ohm':>16}")
    grown_paths = []
    for endpoint, hops in paths.items():
        a = sum(planned[net]["length"] for net in hops)
        b = sum(routed[net]["length"] for net in hops)
        ra = sum(resistance_of(planned[net], table) for net in hops)
        rb = sum(resistance_of(routed[net], table) for net in hops)
        grown_paths.append((rb - ra, endpoint, a, b, ra, rb))
    grown_paths.sort(reverse=True)
    for _, endpoint, a, b, ra, rb in grown_paths[:args.top]:
        print(f"{endpoint[:51]:<52}{a:>8.1f} {b:>8.1f}{ra:>8.0f} {rb:>7.0f}")


if __name__ == "__main__":
    main()
