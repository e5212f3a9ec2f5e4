#!/usr/bin/env python3
"""Compare the stage checkpoints of two runs (flow/checkpoint.tcl).

    compare_checkpoints.py RUN_A RUN_B

Each run's folder holds NN_step.def and NN_step.guide files. The script lists every file
with 'equal' or 'differs'; for the first DEF that differs it counts the cells that were added,
removed, moved or resized, the nets whose connections differ and the nets whose routed wires
differ, and prints a few of each. It exits 0 if every file is equal, 1 if any differs, and 2 if
the two folders do not hold the same files or hold none.
"""
import hashlib
import os
import re
import sys


def digest(path):
    h = hashlib.sha256()
    with open(path, 'rb') as f:
        for block in iter(lambda: f.read(1 << 20), b''):
            h.update(block)
    return h.hexdigest()


def read_def(path):
    """Cells as name -> (master, x, y, orient, status); nets as name -> (connections, wires)."""
    cells, nets = {}, {}
    section = None
    text = open(path).read()
    for statement in text.split(';'):
        words = statement.split()
        while words and words[0] == 'END':
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS', 'PINS'):
            section = words[0]
            continue
        if section == 'COMPONENTS' and words[0] == '-':
            name, master = words[1], words[2]
            place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', statement)
            cells[name] = (master,) + (place.groups() if place else ('UNPLACED',))
        elif section == 'NETS' and words[0] == '-':
            name = words[1]
            connections = tuple(sorted(re.findall(r'\( (\S+) (\S+) \)', statement.split('+')[0])))
            wires = ' '.join(statement.split('+')[1:])
            nets[name] = (connections, hashlib.sha256(wires.encode()).hexdigest())
    return cells, nets


def explain(a, b):
    cells_a, nets_a = read_def(a)
    cells_b, nets_b = read_def(b)
    added = sorted(set(cells_b) - set(cells_a))
    removed = sorted(set(cells_a) - set(cells_b))
    common = set(cells_a) & set(cells_b)
    resized = sorted(c for c in common if cells_a[c][0] != cells_b[c][0])
    moved = sorted(c for c in common if cells_a[c][1:] != cells_b[c][1:])
    common_nets = set(nets_a) & set(nets_b)
    reconnected = sorted(n for n in common_nets if nets_a[n][0] != nets_b[n][0])
    rewired = sorted(n for n in common_nets if nets_a[n][1] != nets_b[n][1])
    new_nets = sorted(set(nets_b) ^ set(nets_a))
    print(f'  cells: {len(cells_a)} and {len(cells_b)}; only in the first {len(removed)}, only in the second {len(added)}, '
          f'other master {len(resized)}, other place {len(moved)}')
    print(f'  nets: {len(nets_a)} and {len(nets_b)}; in one only {len(new_nets)}, other connections {len(reconnected)}, '
          f'other wires {len(rewired)}')
    for label, names, table_a, table_b in (('only in the first', removed, cells_a, cells_a),
                                           ('only in the second', added, cells_b, cells_b),
                                           ('other master', resized, cells_a, cells_b),
                                           ('other place', moved, cells_a, cells_b)):
        for name in names[:5]:
            print(f'    {label}: {name} {table_a[name]} {table_b[name]}')
    for name in reconnected[:5]:
        print(f'    other connections: {name}')
    for name in rewired[:5]:
        print(f'    other wires: {name}')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    run_a, run_b = sys.argv[1:]
    files_a = sorted(f for f in os.listdir(run_a) if f.endswith(('.def', '.guide')))
    files_b = sorted(f for f in os.listdir(run_b) if f.endswith(('.def', '.guide')))
    if not files_a or files_a != files_b:
        print(f'the runs hold different checkpoints: {files_a} against {files_b}')
        return 2
    differs = 0
    explained = False
    for name in files_a:
        equal = digest(os.path.join(run_a, name)) == digest(os.path.join(run_b, name))
        print(f'{name}: {"equal" if equal else "differs"}')
        if not equal:
            differs += 1
            if name.endswith('.def') and not explained:
                explain(os.path.join(run_a, name), os.path.join(run_b, name))
                explained = True
    print(f'{len(files_a) - differs} of {len(files_a)} checkpoints equal')
    return 1 if differs else 0


if __name__ == '__main__':
    sys.exit(main())
