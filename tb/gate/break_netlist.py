#!/usr/bin/env python3
# =============================================================================
# break_netlist.py : faulty netlist copies for the gate-level check tests
# =============================================================================

import argparse
import re
from pathlib import Path

import netlist
import scan_bench


def statement(text, name):
    """Start and end of the instance statement with the given name."""
    pattern = re.compile(r"^\s*\S+\s+" + re.escape(netlist.verilog_name(name).rstrip()) + r"\s*\(", re.M)
    match = pattern.search(text)
    if match is None:
        raise SystemExit(f"break_netlist: no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def connection(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if match is None:
        raise SystemExit(f"break_netlist: {name} has no pin {pin}")
    return start + match.start(1), start + match.end(1), match.group(1).strip()


def reconnect(text, name, pin, net):
    low, high, _ = connection(text, name, pin)
    return text[:low] + net + text[high:]


def rename(text, old, new):
    start, end = statement(text, old)
    head = text[start:end]
    head = head.replace(netlist.verilog_name(old).rstrip(), netlist.verilog_name(new).rstrip(), 1)
    return text[:start] + head + text[end:]


def chain_flop(chains, chain, position):
    entries = chains.get(chain)
    if entries is None:
        raise SystemExit(f"break_netlist: no chain {chain} in the report")
    flops = [entry[1] for entry in entries if entry[0] == "flop"]
    if position is None:
        position = len(flops) // 2
    return position, flops[position]


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist copy with one deliberate fault.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="chain report, for the scan faults")
    parser.add_argument("--models", nargs="+", help="cell models, for the reset fault")
    parser.add_argument("--bank-netlist", help="partition netlist, for the reset fault at the top")
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument("--cut", type=int, metavar="CHAIN", help="tie the SI of a chain's middle flop to 0")
    faults.add_argument("--cross", type=int, nargs=2, metavar="CHAIN",
                        help="swap the SI nets of the middle flops of two chains")
    faults.add_argument("--reorder", type=int, metavar="CHAIN",
                        help="swap the names of a chain's middle flop and the flop two places on")
    faults.add_argument("--unreset", metavar="PORT", help="feed the flop behind an output port from its own QN")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    chains = scan_bench.read_chains(args.chains) if args.chains else None

    if args.cut is not None:
        position, name = chain_flop(chains, args.cut, None)
        text = reconnect(text, name, "SI", "1'b0")
        print(f"break_netlist: chain {args.cut} cut at flop {position} ({name}), SI tied to 0")

    elif args.cross is not None:
        first, second = args.cross
        position, name_a = chain_flop(chains, first, None)
        _, name_b = chain_flop(chains, second, position)
        _, _, net_a = connection(text, name_a, "SI")
        _, _, net_b = connection(text, name_b, "SI")
        text = reconnect(text, name_a, "SI", net_b)
        text = reconnect(text, name_b, "SI", net_a)
        print(f"break_netlist: chains {first} and {second} cross at flop {position} ({name_a}, {name_b})")

    elif args.reorder is not None:
        position, name_a = chain_flop(chains, args.reorder, None)
        _, name_b = chain_flop(chains, args.reorder, position + 2)
        spare = name_a + "_swapped"
        text = rename(rename(rename(text, name_a, spare), name_b, name_a), spare, name_b)
        print(f"break_netlist: chain {args.reorder} flops {position} and {position + 2} swapped "
              f"({name_a}, {name_b})")

    else:
        module = next(iter(netlist.read_modules(args.netlist).values()))
        bank = next(iter(netlist.read_modules(args.bank_netlist).values())) if args.bank_netlist else None
        design = scan_bench.Design(module, bank, netlist.cell_outputs(args.models))
        kind, where, _ = design.trace([], args.unreset)
        if kind != "flop":
            raise SystemExit(f"break_netlist: {args.unreset} is not driven through repeaters by a flop")
        name = where[-1]
        _, _, qn = connection(text, name, "QN")
        text = reconnect(text, name, "D", qn)
        print(f"break_netlist: {name}, behind {args.unreset}, takes D from its own QN and loses its reset")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
