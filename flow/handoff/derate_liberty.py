#!/usr/bin/env python3
# =============================================================================
# derate_liberty.py : late and early Liberty copies with grade factors
# =============================================================================

import argparse
import bisect
import gzip
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', re.M)
LIBRARY = re.compile(r'\blibrary\s*\(\s*"?([^"\s)]+)"?\s*\)')
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")

# Only the delay tables scale, as set_timing_derate -cell_delay does. Slews,
# checks and power keep the kit's values. A table group holds no braces of
# its own, and its values hold no parentheses.
DELAY_TABLE = re.compile(r"(\b(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^{}]*?\bvalues\s*\()([^)]*)(\))")

SIDES = ("late", "early")


class DerateError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def derate(text, factor, suffix):
    library = LIBRARY.search(text)
    if not library:
        raise DerateError("no library group")
    starts = []
    names = []
    for cell in CELL.finditer(text):
        starts.append(cell.start())
        names.append(cell.group(1))
    counts = {}

    def table(match):
        index = bisect.bisect_right(starts, match.start()) - 1
        if index < 0:
            raise DerateError("a delay table outside any cell")
        name = names[index]
        counts[name] = counts.get(name, 0) + 1
        values = NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.9g}", match.group(2))
        return match.group(1) + values + match.group(3)

    text = DELAY_TABLE.sub(table, text)
    text = text[:library.start()] + f"library ({library.group(1)}{suffix})" + text[library.end():]
    return text, counts


# One library read once and written for both sides
def derate_file(path, out, factors):
    text = read_text(path)
    counts = {}
    for side, factor in zip(SIDES, factors):
        derated, counts = derate(text, factor, f"_{side}")
        if not counts:
            raise DerateError("no delay table")
        (out / side).mkdir(parents=True, exist_ok=True)
        (out / side / path.name.removesuffix(".gz")).write_text(derated)
    return counts


# ---- Command ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write late and early Liberty copies whose delay tables "
                                                 "carry the grade's factors.")
    parser.add_argument("--out", type=Path, required=True, help="folder that gets late/ and early/")
    parser.add_argument("--factors", type=float, nargs=2, required=True, metavar=("LATE", "EARLY"))
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("libraries", type=Path, nargs="+")
    args = parser.parse_args()

    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = {path: pool.submit(derate_file, path, args.out, args.factors)
                for path in args.libraries}
        for path, job in jobs.items():
            try:
                counts = job.result()
            except (DerateError, OSError) as error:
                print(f"derate_liberty: {path}: {error}", file=sys.stderr)
                return 1
            print(f"derate_liberty: {path.name} {sum(counts.values())} delay tables in {len(counts)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
