#!/usr/bin/env python3
# =============================================================================
# spread_bound.py : spread run write-outs against the string order bound
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict, deque

WINDOW = 4000
STRING_SLOTS = 32
BANKS = 8
LINES_PER_BANK = 32
STRING_LINES = 64
DELAYS = range(0, 41)

# One entry's time in the engine is the tolerated ownership latency plus the
# RTL's own 24 cycles from dispatch to release (specification, section 4.8)
OWNERSHIP_LIMIT = 7 * LINES_PER_BANK
ENTRY_TIME = OWNERSHIP_LIMIT + 24

BENCH_WINDOW = re.compile(r"window: (\d+) write-outs in cycles (\d+) to (\d+)$")


class TraceError(Exception):
    pass


class Line:
    def __init__(self, string, requested):
        self.string = string
        self.requested = requested
        self.granted = None


class String:
    def __init__(self, slot):
        self.slot = slot
        self.lines = []
        self.ungranted = 0


# =============================================================================
# Log
# =============================================================================

def numbers(words, count, number):
    if len(words) != count + 1:
        raise TraceError(f"line {number}: expected {count} fields after {words[0]}, found {len(words) - 1}")
    try:
        return [int(word) for word in words[1:]]
    except ValueError:
        raise TraceError(f"line {number}: field that is not a whole number in '{' '.join(words)}'") from None


def tag_of(values, number):
    slot, bank, entry = values
    if not (0 <= slot < STRING_SLOTS and 0 <= bank < BANKS and 0 <= entry < LINES_PER_BANK):
        raise TraceError(f"line {number}: tag {slot} {bank} {entry} out of range")
    return slot, bank, entry


def read_log(stream):
    strings = []
    lines = []
    writes = []
    windows = []
    bench_windows = []
    pending = defaultdict(deque)
    newest = {}
    last_cycle = None

    for number, text in enumerate(stream, 1):
        words = text.split()
        if not words:
            continue
        key = words[0]

        if key == "window:":
            match = BENCH_WINDOW.match(text.strip())
            if match:
                bench_windows.append(tuple(int(value) for value in match.groups()))
            continue
        if key not in ("l2req", "l2gnt", "l2wr", "l2window"):
            continue

        if key == "l2window":
            windows.append(numbers(words, 1, number)[0])
            continue

        values = numbers(words, 1 if key == "l2wr" else 4, number)
        cycle = values[0]
        if last_cycle is not None and cycle < last_cycle:
            raise TraceError(f"line {number}: cycle {cycle} after cycle {last_cycle}")
        last_cycle = cycle

        if key == "l2wr":
            writes.append(cycle)
            continue

        tag = tag_of(values[1:], number)
        slot = tag[0]

        # A string is cut after STRING_LINES requests. Slots are taken in
        # turn and freed only once written out, so a new string must take the
        # slot after the previous one and find the slot's old string granted.
        if key == "l2req":
            current = newest.get(slot)
            if current is None or len(strings[current].lines) == STRING_LINES:
                if strings and slot != (strings[-1].slot + 1) % STRING_SLOTS:
                    raise TraceError(f"line {number}: string {len(strings)} starts in slot {slot}, "
                                     f"expected slot {(strings[-1].slot + 1) % STRING_SLOTS}")
                if current is not None and strings[current].ungranted:
                    raise TraceError(f"line {number}: slot {slot} taken again while string {current} "
                                     f"has {strings[current].ungranted} lines not granted")
                newest[slot] = len(strings)
                strings.append(String(slot))
            line = Line(newest[slot], cycle)
            strings[line.string].lines.append(line)
            strings[line.string].ungranted += 1
            lines.append(line)
            pending[tag].append(line)
            continue

        # Grants go to the oldest request still waiting on their tag
        if not pending[tag]:
            raise TraceError(f"line {number}: grant at cycle {cycle} for tag {' '.join(map(str, tag))} "
                             "with no request waiting")
        line = pending[tag].popleft()
        line.granted = cycle
        strings[line.string].ungranted -= 1

    return strings, lines, writes, windows, bench_windows


def check(strings, lines, writes, windows, bench_windows):
    if not windows:
        raise TraceError("no window line")
    if len(windows) > 1:
        raise TraceError(f"{len(windows)} window lines, expected one")
    if not writes:
        raise TraceError("no write-outs")
    if not lines:
        raise TraceError("no requests")
    for index, string in enumerate(strings):
        if len(string.lines) != STRING_LINES:
            raise TraceError(f"string {index} in slot {string.slot} has {len(string.lines)} lines, "
                             f"expected {STRING_LINES}")
        if string.ungranted:
            raise TraceError(f"string {index} in slot {string.slot} has {string.ungranted} lines never granted")
    if len(writes) != len(lines):
        raise TraceError(f"{len(writes)} write-outs for {len(lines)} requested lines")


# =============================================================================
# Bound
# =============================================================================

def earliest_cycles(strings):
    cycles = []
    older = None
    for string in strings:
        for line in string.lines:
            cycles.append(line.granted if older is None else max(line.granted, older))
        latest = max(line.granted for line in string.lines)
        older = latest if older is None else max(older, latest)
    return sorted(cycles)


def greedy(earliest, delay):
    written = []
    cycle = None
    for ready in earliest:
        cycle = ready + delay if cycle is None else max(ready + delay, cycle + 1)
        written.append(cycle)
    return written


def inside(cycles, start):
    return sum(1 for cycle in cycles if start <= cycle < start + WINDOW)


# Later windows follow the bench's back to back and are counted only while
# requests are still taken one a cycle. A window that reaches the program's
# last request is left out, since its count would include the tail drain.
def later_windows(lines, writes, start):
    last_request = lines[-1].requested
    requested = {line.requested for line in lines}
    counts = []
    first = start + WINDOW
    while first + WINDOW - 1 < last_request:
        idle = [cycle for cycle in range(first, first + WINDOW) if cycle not in requested]
        if idle:
            raise TraceError(f"no request in {len(idle)} cycles of the window from cycle {first} to "
                             f"{first + WINDOW - 1}, the first at cycle {idle[0]}")
        counts.append(inside(writes, first))
        first += WINDOW
    return counts


# Every window of WINDOW cycles from the bench's own that ends by the last
# request, counted from the cycles of the events
def sliding(cycles, first, last):
    counts = [0] * (last + 2)
    for cycle in cycles:
        if cycle <= last:
            counts[cycle + 1] += 1
    for cycle in range(1, last + 2):
        counts[cycle] += counts[cycle - 1]
    return [counts[start + WINDOW] - counts[start] for start in range(first, last - WINDOW + 2)]


# The stream is sustained when the engine takes a line request in every
# cycle from the first to the last, and its last write-out leaves within one
# entry's time of the last request.
def sustained_rate(strings, lines, writes, start):
    first_request = lines[0].requested
    last_request = lines[-1].requested
    requested = [line.requested for line in lines]
    if len(set(requested)) != len(requested):
        raise TraceError("two requests in one cycle")
    idle = last_request - first_request + 1 - len(requested)
    latency = max(line.granted - line.requested for line in lines)
    drain = writes[-1] - last_request
    if start + WINDOW - 1 > last_request:
        raise TraceError(f"the window from cycle {start} ends after the last request at cycle {last_request}")

    written = sliding(writes, start, last_request)
    earliest = earliest_cycles(strings)
    ideal = max(min(sliding(greedy(earliest, delay), start, last_request)) for delay in DELAYS)
    reasons = []
    if idle:
        reasons.append(f"{idle} cycles without a request")
    if latency > OWNERSHIP_LIMIT:
        reasons.append(f"ownership after {latency} cycles")
    if drain > ENTRY_TIME:
        reasons.append(f"last write-out {drain} cycles after the last request")
    return {
        "stream_first": first_request,
        "stream_last": last_request,
        "stream_idle": idle,
        "latency_max": latency,
        "drain": drain,
        "windows": len(written),
        "windows_requests": min(sliding(requested, start, last_request)),
        "windows_lowest": min(written),
        "windows_highest": max(written),
        "windows_ideal": ideal,
        "sustained": "no: " + ", ".join(reasons) if reasons else "yes",
    }


def ranges(values):
    spans = []
    for value in values:
        if spans and value == spans[-1][1] + 1:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in spans)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write-outs of a spread run and the most the string order allows.")
    parser.add_argument("log", nargs="?", help="log of make spread-trace, standard input if left out")
    arguments = parser.parse_args()

    try:
        if arguments.log:
            with open(arguments.log) as stream:
                trace = read_log(stream)
        else:
            trace = read_log(sys.stdin)
        check(*trace)
    except (TraceError, OSError) as error:
        print(f"spread_bound: {error}", file=sys.stderr)
        return 1

    strings, lines, writes, windows, bench_windows = trace
    start = windows[0]
    before = sum(1 for cycle in writes if cycle < start)
    within = inside(writes, start)

    # The bench's own count must agree, or the cycles are read differently
    for count, first, last in bench_windows:
        if (first, last, count) != (start, start + WINDOW - 1, within):
            print(f"spread_bound: bench counts {count} write-outs in cycles {first} to {last}, "
                  f"the trace {within} in cycles {start} to {start + WINDOW - 1}", file=sys.stderr)
            return 1

    try:
        later = later_windows(lines, writes, start)
        rate = sustained_rate(strings, lines, writes, start)
    except TraceError as error:
        print(f"spread_bound: {error}", file=sys.stderr)
        return 1

    earliest = earliest_cycles(strings)
    counts = {delay: inside(greedy(earliest, delay), start) for delay in DELAYS}
    best = max(counts.values())

    print(f"strings         {len(strings)}")
    print(f"lines           {len(lines)}")
    print(f"window_start    {start}")
    print(f"written_before  {before}")
    print(f"written_inside  {within}")
    print(f"written_by_end  {before + within}")
    print(f"ideal_inside    {best}")
    print(f"ideal_delays    {ranges([delay for delay in DELAYS if counts[delay] == best])}")
    print(f"later_windows   {' '.join(str(count) for count in later)}".rstrip())
    for name, value in rate.items():
        print(f"{name:<17} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
