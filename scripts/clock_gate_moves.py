#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"clock gate moves: FAIL, {message}")
    sys.exit(1)


def read_gates(path):
    gates = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0] != "gate\tmaster\tx_um\ty_um":
        fail(f"no header in {path}")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 4:
            fail(f"unparsed line in {path}: {line[:80]}")
        gates[words[0]] = (words[1], float(words[2]), float(words[3]))
    if not gates:
        fail(f"no clock gates in {path}")
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    placed = read_gates(args.placed)
    routed = read_gates(args.routed)
    if set(placed) != set(routed):
        fail(f"the stages hold different gates: {sorted(set(placed) ^ set(routed))[:3]}")

    moves = []
    with open(args.out, "w") as file:
        file.write("gate\tplaced_master\trouted_master\tmove_um\n")
        for name in sorted(placed):
            master, x, y = placed[name]
            routed_master, routed_x, routed_y = routed[name]
            move = abs(routed_x - x) + abs(routed_y - y)
            moves.append((move, name, master != routed_master))
            file.write(f"{name}\t{master}\t{routed_master}\t{move:.3f}\n")
    moves.sort()
    resized = sum(1 for _, _, changed in moves if changed)
    moved = sum(1 for move, _, _ in moves if move > 0)
    median = moves[len(moves) // 2][0]
    print(f"clock gates: {len(moves)}, moved {moved} (median {median:.1f} um, most {moves[-1][0]:.1f} um "
          f"at {moves[-1][1]}), resized {resized}")


if __name__ == "__main__":
    main()
