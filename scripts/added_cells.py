#!/usr/bin/env python3
# ============================================================================
# added_cells.py
# Cells added by each flow stage, by kind
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

STAGES = ["place", "cts", "repair", "grt", "drt", "eco", "postroute", "port_eco", "timing_eco", "final_eco", "skew_eco", "slew_eco", "final"]

# Name patterns, first match wins
KINDS = [
    ("antenna diodes",     lambda name, master: "antenna" in master.lower()),
    ("port delay cells",   lambda name, master: name.startswith(("clock_forward_", "port_hold_"))),
    ("clock tree cells",   lambda name, master: re.match(r"(clkbuf_|clkload|clock_|delaybuf)", name)),
    ("hold cells",         lambda name, master: name.startswith("hold")),
    ("timing buffers",     lambda name, master: re.match(r"(rebuffer|split|gate_clone|clone)", name)),
    ("slew and cap buffers", lambda name, master: re.match(r"(wire|max_cap|max_length|load_slew|fanout)", name)),
    ("port buffers",       lambda name, master: re.match(r"(input|output)\d+$", name)),
]


def kind_of(name, master):
    for kind, match in KINDS:
        if match(name, master):
            return kind
    return "other"


def load(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"added_cells: unparsed line in {path}: {line.rstrip()}")
            name, master, mtype, area = fields
            cells[name] = (master, mtype, float(area))
    return cells


def counted(mtype):
    return mtype.startswith("CORE") and mtype != "CORE_SPACER"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    dumps = []
    for stage in STAGES:
        database = os.path.join(args.flow, f"{stage}.odb")
        if not os.path.exists(database):
            sys.exit(f"added_cells: missing {database}")
        dump = os.path.join(args.flow, f"cells_{stage}.txt")
        env = dict(os.environ, CHECK_DB=database, DUMP_OUT=dump)
        result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/cell_dump.tcl"],
                                env=env, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(dump):
            sys.exit(f"added_cells: could not read {database}\n{result.stdout}{result.stderr}")
        dumps.append((stage, load(dump)))

    lines = [f"{'stage':<10} {'kind':<22} {'added':>7} {'removed':>7} {'net um2':>10}"]
    total = 0.0
    for (before_stage, before), (stage, after) in zip(dumps, dumps[1:]):
        rows = {}
        for name, (master, mtype, area) in after.items():
            if counted(mtype) and (name not in before or before[name][0] != master):
                old = before[name][2] if name in before else 0.0
                row = rows.setdefault(kind_of(name, master) if name not in before else "resized", [0, 0, 0.0])
                row[0] += 1 if name not in before else 0
                row[2] += area - old
        for name, (master, mtype, area) in before.items():
            if counted(mtype) and name not in after:
                row = rows.setdefault(kind_of(name, master), [0, 0, 0.0])
                row[1] += 1
                row[2] -= area
        for kind in sorted(rows):
            added, removed, area = rows[kind]
            total += area
            lines.append(f"{stage:<10} {kind:<22} {added:>7} {removed:>7} {area:>10.0f}")
    lines.append(f"{'total':<10} {'':<22} {'':>7} {'':>7} {total:>10.0f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
