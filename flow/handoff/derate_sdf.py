#!/usr/bin/env python3
# =============================================================================
# derate_sdf.py : wire and cell delays of an SDF with grade factors
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

TRIPLE = re.compile(r"\(([^():]*):([^():]*):([^():]*)\)")
ESCAPED = re.compile(r"\\.")
QUOTED = re.compile(r'"[^"]*"')


class DerateError(Exception):
    pass


def scale(value, factor):
    return value if value.strip() == "" else f"{float(value) * factor:.4f}"


# The early value of a triple takes the early factor and the late value the
# late factor. A typical value, if any, is kept.
def derate_line(line, late, early):
    return TRIPLE.sub(lambda match: f"({scale(match.group(1), early)}:{match.group(2)}:"
                                    f"{scale(match.group(3), late)})", line)


def depth_change(line):
    bare = QUOTED.sub("", ESCAPED.sub("", line))
    return bare.count("(") - bare.count(")")


def plain_name(name):
    return ESCAPED.sub(lambda match: match.group(0)[1], name)


# Cell entries as (instance, instance line, cell type line, delay lines), and
# the header ahead of them. Delay lines are those inside the DELAY group.
def read_sdf(text):
    lines = text.splitlines()
    first = next((index for index, line in enumerate(lines) if line.strip() == "(CELL"), None)
    if first is None:
        raise DerateError("no CELL entry")
    cells = []
    depth = 0
    instance = named = celltype = delay = None
    for line in lines[first:]:
        stripped = line.strip()
        after = depth + depth_change(line)
        if depth == 0 and stripped == "(CELL":
            instance = named = celltype = delay = None
        elif depth == 1 and stripped.startswith("(CELLTYPE"):
            celltype = line
        elif depth == 1 and stripped.startswith("(INSTANCE"):
            instance = plain_name(stripped[len("(INSTANCE"):].rstrip(")").strip())
            named = line
        elif depth == 1 and stripped == "(DELAY":
            delay = []
        elif delay is not None and after >= 2:
            delay.append(line)
        elif delay is not None:
            cells.append((instance, named, celltype, delay))
            delay = None
        depth = after
        if depth < 0:
            break
    return lines[:first], cells


def derate_sdf(text, wire_factors, cell_factors, groups, skipped):
    header, entries = read_sdf(text)
    design = [entry for entry in entries if entry[0] == ""]
    if len(design) != 1:
        raise DerateError("no single entry for the design")
    instance, named, celltype, lines = design[0]
    wires = [derate_line(line, *wire_factors) for line in lines if line.strip().startswith("(INTERCONNECT")]
    if not wires:
        raise DerateError("no INTERCONNECT entry")

    body = [" (CELL", celltype, "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"] + wires + ["   )", "  )", " )"]
    found = set()
    cells = 0
    for instance, named, celltype, lines in entries:
        if instance == "" or instance in skipped:
            continue
        factors = groups.get(instance, cell_factors)
        if factors is None:
            continue
        found.add(instance)
        cells += 1
        body += [" (CELL", celltype, named, "  (DELAY"]
        body += [derate_line(line, *factors) for line in lines]
        body += ["  )", " )"]
    missing = sorted(set(groups) - found - skipped)
    if missing:
        raise DerateError(f"{len(missing)} listed cells have no delays, such as {', '.join(missing[:3])}")
    return "\n".join(header + body + [")"]) + "\n", len(wires), cells


# ---- Command ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the wire and cell delays of an SDF file with late and "
                                                 "early factors.")
    parser.add_argument("--wire-factors", type=float, nargs=2, required=True, metavar=("LATE", "EARLY"))
    parser.add_argument("--cell-factors", type=float, nargs=2, metavar=("LATE", "EARLY"),
                        help="factors of every cell neither grouped nor skipped; without them such cells are left out")
    parser.add_argument("--group", nargs=3, action="append", default=[], metavar=("FILE", "LATE", "EARLY"),
                        help="file of instance names, one a line, and their factors")
    parser.add_argument("--skip", type=Path, action="append", default=[], help="file of instances left out")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("sdf", type=Path)
    args = parser.parse_args()
    try:
        groups = {}
        for name, late, early in args.group:
            for instance in Path(name).read_text().split():
                groups[instance] = (float(late), float(early))
        skipped = set()
        for name in args.skip:
            skipped.update(name.read_text().split())
        text, wires, cells = derate_sdf(args.sdf.read_text(), args.wire_factors, args.cell_factors, groups, skipped)
    except (DerateError, OSError, ValueError) as error:
        print(f"derate_sdf: {args.sdf}: {error}", file=sys.stderr)
        return 1
    args.out.write_text(text)
    print(f"derate_sdf: {wires} wire delays and {cells} cells in {args.out.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
