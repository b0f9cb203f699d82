#!/usr/bin/env python3
"""Print a miter trace of formal/mutants/uq_miter.sv as one line a cycle.

Usage: trace_table.py TRACE.vcd

Reads the VCD that yosys-smtbmc or abc writes for a failed check and prints
the queue's inputs and both copies' outputs in each cycle (step), where the
cycle is the value of the step counter, 0 being the reset cycle. Vectors
of 12 entries are in hexadecimal, entry 0 in the lowest bit; wait counts are
one hex digit an entry, entry 11 first. A line that ends in '<<' is one
where the two copies differ in the compared outputs.
"""
import sys


def parse(path):
    names = {}          # id -> full name
    scope = []
    values = {}         # full name -> current value string
    steps = []          # snapshots at each step time
    time = None
    with open(path) as f:
        in_header = True
        for line in f:
            line = line.strip()
            if not line:
                continue
            if in_header:
                parts = line.split()
                if parts[0] == '$scope':
                    scope.append(parts[2])
                elif parts[0] == '$upscope':
                    scope.pop()
                elif parts[0] == '$var':
                    ident, name = parts[3], parts[4]
                    names.setdefault(ident, []).append('.'.join(scope[1:] + [name]))
                elif parts[0] == '$enddefinitions':
                    in_header = False
                continue
            if line.startswith('#'):
                if time is not None and time % 10 == 0:
                    steps.append(dict(values))
                time = int(line[1:])
                continue
            if line[0] in 'bB':
                val, ident = line[1:].split()
            elif line[0] in '01xXzZ':
                val, ident = line[0], line[1:]
            else:
                continue
            for name in names.get(ident, []):
                values[name] = val
    if time is not None and time % 10 == 0:
        steps.append(dict(values))
    return steps


def num(snapshot, name):
    v = snapshot.get(name)
    if v is None or any(c in 'xXzZ' for c in v):
        return None
    return int(v, 2)


def hx(value, digits=3):
    return '-' * digits if value is None else format(value, '0%dx' % digits)


def nibbles(value):
    if value is None:
        return '?' * 12
    return ''.join(format((value >> (4 * i)) & 0xF, 'x') for i in reversed(range(12)))


def main():
    steps = parse(sys.argv[1])
    header = ('step rst fl alloc(idx set.way new yng) sup rep wset.way  issue  prot  cand | '
              'valid r/m   waiting r/m  newest&v r/m overdue&v r/m expired&v r/m busy open wb drop | '
              'wait_count ref / mut (entry 11 first)')
    print(header)
    for s in steps:
        step = num(s, 'smt_step')
        g = lambda n: num(s, n)
        valid_r, valid_m = g('ref_valid'), g('mut_valid')
        alloc = '-'
        if g('allocate'):
            alloc = '%2d %03x.%d %d %d' % (g('ref_allocate_index') or 0, g('allocate_set') or 0,
                                           g('allocate_way') or 0, g('allocate_newest') or 0,
                                           g('allocate_young') or 0)
        wset = '%03x.%d' % (g('write_set') or 0, g('write_way') or 0)
        newest_r = None if valid_r is None or g('ref_newest') is None else valid_r & g('ref_newest')
        newest_m = None if valid_m is None or g('mut_newest') is None else valid_m & g('mut_newest')
        over_r = None if valid_r is None or g('ref_overdue') is None else valid_r & g('ref_overdue')
        over_m = None if valid_m is None or g('mut_overdue') is None else valid_m & g('mut_overdue')
        exp_r = None if valid_r is None or g('ref_expired') is None else valid_r & g('ref_expired')
        exp_m = None if valid_m is None or g('mut_expired') is None else valid_m & g('mut_expired')
        differs = (valid_r != valid_m or g('ref_waiting') != g('mut_waiting') or newest_r != newest_m
                   or over_r != over_m or exp_r != exp_m or g('ref_busy') != g('mut_busy')
                   or g('ref_open') != g('mut_open') or g('ref_raw_open') != g('mut_raw_open')
                   or g('ref_wait_bubble') != g('mut_wait_bubble')
                   or g('ref_expired_dropped') != g('mut_expired_dropped')
                   or g('ref_allocate_index') != g('mut_allocate_index')
                   or any(g('diff_' + f) for f in ('set', 'way', 'word')))
        print('%4s %3s %2s %-16s %3s %3s %-8s %5s %5s %5s | %s/%s %s/%s %s/%s %s/%s %s/%s %s/%s %s/%s %s/%s %s/%s | '
              '%s / %s%s' % (
            step, g('rst'), g('flush'), alloc, g('supersede'), g('replace'), wset,
            hx(g('issue')), hx(g('protect')), hx(g('candidate')),
            hx(valid_r), hx(valid_m), hx(g('ref_waiting')), hx(g('mut_waiting')),
            hx(newest_r), hx(newest_m), hx(over_r), hx(over_m), hx(exp_r), hx(exp_m),
            g('ref_busy'), g('mut_busy'), g('ref_open'), g('mut_open'),
            g('ref_wait_bubble'), g('mut_wait_bubble'),
            g('ref_expired_dropped'), g('mut_expired_dropped'),
            nibbles(g('u_ref.wait_count')), nibbles(g('u_mut.wait_count')),
            '  <<' if step and differs else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
