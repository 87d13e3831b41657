#!/usr/bin/env python3
# =============================================================================
# scan_bench.py : scan flush testbench generator for final netlists
# =============================================================================

import argparse
import re
from pathlib import Path

import netlist

SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")

# Shift stream: 0011 repeated, with the 0 at a chain's own marker position
# turned to 1, so that the run 111 appears once and tells the chains apart.
MARKER_FIRST = 9
MARKER_PITCH = 4
TAIL = 24


def read_chains(path):
    """Chains of a report as {index: [("flop", name) | ("bank", inst, chain)]}."""
    chains = {}
    declared = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        head = re.match(r"chain (\d+) flops (\d+)$", line)
        bank = re.match(r"chain (\d+) partition (\S+) chain (\d+) between (\d+) stage registers$", line)
        if head:
            current = int(head.group(1))
            declared[current] = int(head.group(2))
            chains[current] = []
        elif bank:
            current = int(bank.group(1))
            declared[current] = None
            chains[current] = []
        elif line.startswith("  ") and current is not None:
            entry = line.strip()
            link = re.match(r"(\S+)/scan_in\[(\d+)\] to (\S+)/scan_out\[(\d+)\]$", entry)
            if link:
                if link.group(1) != link.group(3) or link.group(2) != link.group(4):
                    raise SystemExit(f"scan_bench: chain {current}: partition link '{entry}' is not one chain")
                chains[current].append(("bank", link.group(1), int(link.group(2))))
            else:
                chains[current].append(("flop", entry.replace("\\", "")))
        else:
            raise SystemExit(f"scan_bench: {path}: unreadable line '{line}'")
    for index, count in declared.items():
        if count is not None and count != len(chains[index]):
            raise SystemExit(f"scan_bench: chain {index} declares {count} flops and lists {len(chains[index])}")
    return chains


class Design:
    """A level's netlist, with the partition's netlist beneath it where given."""

    def __init__(self, top, bank, outputs):
        self.modules = {top.name: top}
        if bank is not None:
            self.modules[bank.name] = bank
        self.top = top.name
        self.outputs = outputs
        self.drivers = {name: self.driver_map(module) for name, module in self.modules.items()}

    def base_cell(self, cell):
        return FLAVOUR.sub("_ASAP7_75t_R", cell)

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports[pin][0] == "output"
        outputs = self.outputs.get(self.base_cell(cell))
        if outputs is None:
            raise SystemExit(f"scan_bench: no model gives the pins of {cell}")
        return pin in outputs

    def pin_bits(self, cell, pin, nets):
        if cell in self.modules:
            return list(zip(self.modules[cell].port_bits(pin), nets))
        return [(pin, nets[0])] if nets else []

    def driver_map(self, module):
        drivers = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                if not self.is_output(cell, pin):
                    continue
                for bit, net in self.pin_bits(cell, pin, nets):
                    drivers[net] = (name, bit)
        return drivers

    def instance_net(self, path, pin_bit):
        """Net on an instance pin bit, the instance given by its path."""
        *parents, name = path
        module = self.modules[self.module_of(parents)]
        cell, pins = module.instances[name]
        pin = pin_bit.split("[")[0]
        for bit, net in self.pin_bits(cell, pin, pins.get(pin, [])):
            if bit == pin_bit:
                return net
        return None

    def module_of(self, path):
        module = self.top
        for name in path:
            module = self.modules[module].instances[name][0]
        return module

    def trace(self, path, net):
        """Walks back from a net through repeaters to a flop, a port or a cell.

        Returns (kind, where, inversions), kind being flop, port or stop."""
        inversions = 0
        while True:
            module = self.modules[self.module_of(path)]
            driver = self.drivers[module.name].get(net)
            if driver is None:
                port = net.split("[")[0]
                if port in module.ports and module.ports[port][0] == "input":
                    if not path:
                        return "port", net, inversions
                    net = self.instance_net(path, net)
                    path = path[:-1]
                    if net is None:
                        return "stop", "open partition pin", inversions
                    continue
                return "stop", f"undriven net {net}", inversions
            name, pin = driver
            cell, pins = module.instances[name]
            if cell in self.modules:
                path = path + [name]
                net = pin
                continue
            base = self.base_cell(cell)
            if SCAN_FLOP.match(base) and pin == "QN":
                return "flop", tuple(path + [name]), inversions
            if BUFFER.match(base) or INVERTER.match(base):
                if INVERTER.match(base):
                    inversions += 1
                net = pins["A"][0]
                continue
            return "stop", f"{'/'.join(path + [name])} ({cell}.{pin})", inversions

    def scan_flops(self, path=()):
        module = self.modules[self.module_of(list(path))]
        for name, (cell, pins) in module.instances.items():
            if cell in self.modules:
                yield from self.scan_flops(path + (name,))
            elif SCAN_FLOP.match(self.base_cell(cell)):
                yield path + (name,)


def expand(chains, bank_chains):
    """Each chain as its list of flop paths, scan_in first."""
    flat = {}
    for index, entries in chains.items():
        flops = []
        for entry in entries:
            if entry[0] == "flop":
                flops.append((entry[1],))
            else:
                _, inst, chain = entry
                if bank_chains is None or chain not in bank_chains:
                    raise SystemExit(f"scan_bench: chain {index} names partition chain {chain}, which is not reported")
                flops += [(inst, name) for _, name in bank_chains[chain]]
        flat[index] = flops
    return flat


def link_chains(design, flat, notes):
    """Inversion parity after each flop, and scan_in to scan_out, from the netlist."""
    parities = {}
    polarity = {}
    for index, flops in flat.items():
        expected = ("port", f"scan_in[{index}]")
        inversions = 0
        parity = []
        for flop in flops:
            kind, where, count = design.trace(list(flop[:-1]), design.instance_net(list(flop), "SI"))
            if (kind, where) != expected:
                notes.append(f"chain {index}: {'/'.join(flop)} SI traces to {kind} {display(where)}, "
                             f"not to {expected[0]} {display(expected[1])}")
            inversions += count + 1
            parity.append(inversions % 2)
            expected = ("flop", flop)
        # A port bit is the net of its own name in these netlists
        kind, where, count = design.trace([], f"scan_out[{index}]")
        if (kind, where) != expected:
            notes.append(f"chain {index}: scan_out[{index}] traces to {kind} {display(where)}, "
                         f"not to {expected[0]} {display(expected[1])}")
        parities[index] = parity
        polarity[index] = (inversions + count) % 2
    return parities, polarity


def display(where):
    return "/".join(where) if isinstance(where, tuple) else where


def reference(path):
    return "dut." + ".".join(netlist.verilog_name(name) for name in path)


def write_bench(out, design, flat, parities, polarity, notes, unchained, sources):
    top = design.modules[design.top]
    indices = sorted(flat)
    count = len(indices)
    lengths = [len(flat[index]) for index in indices]
    markers = [MARKER_FIRST + MARKER_PITCH * index for index in indices]
    shifts = max(lengths) + max(markers) + TAIL
    is_top = "tclk" in top.ports
    shift_clock = "tclk" if is_top else "clk"

    lines = []
    emit = lines.append
    emit("// " + "=" * 76)
    emit(f"// {out.name} : scan flush testbench of {design.top}")
    emit("// " + "=" * 76)
    emit(f"// Generated by tb/gate/scan_bench.py from {', '.join(sources)}. Do not edit.")
    emit("")
    emit("`timescale 1ns/1ps")
    emit("")
    emit("module scan_flush_tb;")
    emit("")
    emit(f"  localparam int CHAINS = {count};")
    emit(f"  localparam int SHIFTS = {shifts};")
    emit("  localparam int PERIOD = 10;")
    emit("")
    emit("  // Chains as reported, with the polarity the netlist gives them")
    emit(f"  int scan_bit  [CHAINS] = '{{{', '.join(str(index) for index in indices)}}};")
    emit(f"  int length    [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};")
    emit(f"  int marker    [CHAINS] = '{{{', '.join(str(value) for value in markers)}}};")
    emit(f"  bit inverting [CHAINS] = '{{{', '.join(str(polarity[index]) for index in indices)}}};")
    emit(f"  int unchained = {len(unchained)};")
    emit(f"  int untraced  = {len(notes)};")
    emit("")

    emit("  // Shift mode (specification, section 2.1): test_mode and scan_en high, the")
    emit("  // test clock on the registers, functional inputs idle and out of reset")
    emit("  logic shift_clock = 1'b0;")
    width = top.ports["scan_in"][1] + 1
    emit(f"  logic [{width - 1}:0] scan_in = '0;")
    emit(f"  wire  [{width - 1}:0] scan_out;")
    connections = []
    for name, (direction, msb, lsb) in top.ports.items():
        if name == "scan_in" or name == "scan_out":
            connections.append(f".{name}({name})")
        elif name == shift_clock:
            connections.append(f".{name}(shift_clock)")
        elif direction == "input":
            value = "1'b1" if name in ("scan_en", "test_mode", "rst_n") else "'0"
            connections.append(f".{name}({value})")
        else:
            connections.append(f".{name}()")
    emit(f"  {design.top} dut (")
    emit("    " + ",\n    ".join(connections))
    emit("  );")
    emit("")
    emit("  always #(PERIOD / 2.0) shift_clock = ~shift_clock;")
    emit("")

    emit("  // Stream")
    emit("  function automatic logic stream(int chain, int cycle);")
    emit("    if (cycle < 0) return 1'bx;")
    emit("    return logic'((cycle >> 1) & 1) | logic'(cycle == marker[chain]);")
    emit("  endfunction")
    emit("")
    emit("  logic observed [CHAINS][SHIFTS + 1];")
    emit("  int errors = 0;")
    emit("")
    emit("  function automatic bit follows(int chain, int delay, bit invert);")
    emit("    for (int cycle = delay; cycle <= SHIFTS; cycle++) begin")
    emit("      if (observed[chain][cycle] !== (stream(chain, cycle - delay) ^ invert)) return 0;")
    emit("    end")
    emit("    return 1;")
    emit("  endfunction")
    emit("")
    emit("  // Lengths and sequences")
    emit("  task automatic check_outputs();")
    emit("    for (int chain = 0; chain < CHAINS; chain++) begin")
    emit("      int measured = -1;")
    emit("      int mirrored = -1;")
    emit("      for (int delay = 1; delay <= SHIFTS - marker[chain] - 2; delay++) begin")
    emit("        if (measured < 0 && follows(chain, delay, inverting[chain])) measured = delay;")
    emit("        if (mirrored < 0 && follows(chain, delay, !inverting[chain])) mirrored = delay;")
    emit("      end")
    emit("      if (measured == length[chain]) begin")
    emit("        $display(\"scan chain %0d: length %0d, report %0d, %s, pass\", scan_bit[chain], measured,")
    emit("                 length[chain], inverting[chain] ? \"inverting\" : \"non-inverting\");")
    emit("      end else begin")
    emit("        errors++;")
    emit("        if (measured > 0)")
    emit("          $error(\"scan chain %0d: length %0d, report %0d\", scan_bit[chain], measured, length[chain]);")
    emit("        else if (mirrored > 0)")
    emit("          $error(\"scan chain %0d: length %0d with the wrong polarity, report %0d\", scan_bit[chain], mirrored,")
    emit("                 length[chain]);")
    emit("        else begin")
    emit("          int first = -1;")
    emit("          for (int cycle = SHIFTS; cycle >= length[chain]; cycle--)")
    emit("            if (observed[chain][cycle] !== (stream(chain, cycle - length[chain]) ^ inverting[chain])) first = cycle;")
    emit("          $error(\"scan chain %0d: no length gives the shifted sequence, report %0d, first wrong shift %0d\",")
    emit("                 scan_bit[chain], length[chain], first);")
    emit("        end")
    emit("      end")
    emit("    end")
    emit("  endtask")
    emit("")

    emit("  // Flop contents against the report order")
    emit("  int flop_errors [CHAINS];")
    emit("")
    emit("  task automatic flop(int chain, int position, bit parity, logic qn, string name);")
    emit("    logic expected = stream(chain, SHIFTS - 1 - position) ^ parity;")
    emit("    if (qn !== expected) begin")
    emit("      flop_errors[chain]++;")
    emit("      if (flop_errors[chain] <= 3)")
    emit("        $error(\"scan chain %0d: flop %0d (%s) holds %b, expected %b\", scan_bit[chain], position, name, qn,")
    emit("               expected);")
    emit("    end")
    emit("  endtask")
    emit("")
    emit("  task automatic check_flops();")
    for chain, index in enumerate(indices):
        for position, (path, parity) in enumerate(zip(flat[index], parities[index])):
            emit(f"    flop({chain}, {position}, {parity}, {reference(path)}.QN, \"{'/'.join(path)}\");")
    emit("    for (int chain = 0; chain < CHAINS; chain++) begin")
    emit("      if (flop_errors[chain] > 0) begin")
    emit("        errors++;")
    emit("        $error(\"scan chain %0d: %0d flops out of report order\", scan_bit[chain], flop_errors[chain]);")
    emit("      end")
    emit("    end")
    emit("  endtask")
    emit("")

    emit("  // Shift")
    emit("  initial begin")
    emit("    $display(\"scan flush of %s: %0d chains, %0d shifts at %0d ns\", \"" + design.top + "\", CHAINS, SHIFTS, PERIOD);")
    emit("    for (int cycle = 0; cycle <= SHIFTS; cycle++) begin")
    emit("      @(negedge shift_clock);")
    emit("      for (int chain = 0; chain < CHAINS; chain++) begin")
    emit("        observed[chain][cycle] = scan_out[scan_bit[chain]];")
    emit("        scan_in[scan_bit[chain]] = stream(chain, cycle);")
    emit("      end")
    emit("    end")
    emit("    if (untraced > 0) $display(\"%0d chain links are not plain repeaters in the netlist\", untraced);")
    emit("    check_outputs();")
    emit("    check_flops();")
    emit("    if (unchained > 0) begin")
    emit("      errors++;")
    emit("      $error(\"%0d scan flops of the netlist are on no reported chain\", unchained);")
    emit("    end")
    emit("    if (errors > 0) begin")
    emit("      $error(\"SCAN FLUSH FAIL: %0d errors\", errors);")
    emit("    end else begin")
    emit("      $display(\"SCAN FLUSH PASS: %0d chains\", CHAINS);")
    emit("    end")
    emit("    $finish;")
    emit("  end")
    emit("")
    emit("endmodule")
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the scan flush testbench of a final netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bank-netlist")
    parser.add_argument("--bank-chains")
    parser.add_argument("--models", nargs="+", required=True, help="cell models that give pin directions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = netlist.cell_outputs(args.models)
    top = next(iter(netlist.read_modules(args.netlist).values()))
    bank = None
    bank_chains = None
    sources = [args.netlist, args.chains]
    if args.bank_netlist:
        bank = next(iter(netlist.read_modules(args.bank_netlist).values()))
        bank_chains = read_chains(args.bank_chains)
        sources += [args.bank_netlist, args.bank_chains]
    design = Design(top, bank, outputs)

    chains = read_chains(args.chains)
    flat = expand(chains, bank_chains)
    notes = []
    parities, polarity = link_chains(design, flat, notes)

    chained = {flop for flops in flat.values() for flop in flops}
    unchained = [flop for flop in design.scan_flops() if flop not in chained]

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    write_bench(out, design, flat, parities, polarity, notes, unchained, sources)

    for index in sorted(flat):
        print(f"scan_bench: chain {index}: {len(flat[index])} flops, "
              f"{'inverting' if polarity[index] else 'non-inverting'}")
    for note in notes[:20]:
        print(f"scan_bench: note: {note}")
    if len(notes) > 20:
        print(f"scan_bench: note: {len(notes) - 20} more links not as reported")
    for flop in unchained[:10]:
        print(f"scan_bench: note: {'/'.join(flop)} is on no reported chain")
    print(f"scan_bench: {sum(len(flops) for flops in flat.values())} chained flops, "
          f"{len(unchained)} unchained, {len(notes)} links not as reported; wrote {out}")


if __name__ == "__main__":
    main()
