#!/usr/bin/env python3
# =============================================================================
# spine_crossing.py : times one spine crossing to size partition budgets
# =============================================================================

import argparse
import gzip
import math
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = [PLATFORM / "lib" / "NLDM" / name for name in (
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
)]

# ---- Crossing ---------------------------------------------------------------

LENGTH_UM = 560.0
PITCH_UM = 80.0
LOCAL_UM = 10.0
PIN_WIRE_UM = 20.0
LAYER = "M4"
REGISTER = "DFFHQNx2_ASAP7_75t_L"
REPEATER = "BUFx12f_ASAP7_75t_L"
BANK_INPUT = "BUFx4_ASAP7_75t_L"
OR_STAGE = "OR3x2_ASAP7_75t_L"
OR_STAGES = 4
PERIOD_PS = 1000.0
SETUP_UNCERTAINTY_PS = 30.0
ALLOWANCE = 0.10
MAX_TRANSITION_PS = 120.0
SEGMENT_NODES = 8


def pin_capacitance(cell, pin):
    text = read_liberty(LIBERTY[0])
    body = re.search(rf"cell \({cell}\)(.*?)\n  cell \(", text, re.S)
    found = body and re.search(rf"pin \({pin}\).*?capacitance : ([0-9.]+);", body.group(1), re.S)
    if not found:
        sys.exit(f"spine_crossing: no capacitance for {cell}/{pin}")
    return float(found.group(1))


def read_liberty(path):
    with gzip.open(path, "rt") as handle:
        return handle.read()


def layer_rc(layer):
    text = (PLATFORM / "setRC.tcl").read_text()
    found = re.search(rf"set_layer_rc -layer {layer} -resistance (\S+) -capacitance (\S+)", text)
    if not found:
        sys.exit(f"spine_crossing: no RC for {layer} in {PLATFORM / 'setRC.tcl'}")
    return float(found.group(1)), float(found.group(2))


def aged_slow_derates(grade_file):
    text = grade_file.read_text()
    row = re.search(r"set grade_derate\(aged,SS\)\s+\{(.*)\}", text)
    if not row:
        sys.exit(f"spine_crossing: no aged SS row in {grade_file}")
    fields = dict(re.findall(r"(\w+) \{(\S+) \S+\}", row.group(1)))
    return float(fields["data"]), float(fields["net"])

# ---- Netlist and parasitics -------------------------------------------------


def write_design(folder, resistance, capacitance):
    count = math.ceil(LENGTH_UM / PITCH_UM)
    wire = [LENGTH_UM / count] * count
    nets = []
    cells = []

    # input crossing
    cells.append(f"{REGISTER} u_launch (.CLK(clk), .D(launch_d), .QN(in_0));")
    nets.append(("in_0", "u_launch:QN", "u_in_rep_1:A", LOCAL_UM))
    for index in range(1, count + 1):
        output = f"in_{index}" if index < count else "bank_in"
        cells.append(f"{REPEATER} u_in_rep_{index} (.A(in_{index - 1}), .Y({output}));")
        load = f"u_in_rep_{index + 1}:A" if index < count else "bank_in"
        nets.append((output, f"u_in_rep_{index}:Y", load, wire[index - 1]))

    # output crossing, one OR stage a column
    columns = {1 + column * count // OR_STAGES for column in range(OR_STAGES)}
    source, source_pin, length = "bank_out", "bank_out", PIN_WIRE_UM
    for index in range(1, count + 1):
        if index in columns:
            cells.append(f"{OR_STAGE} u_out_or_{index} (.A({source}), .B(zero), .C(zero), .Y(out_or_{index}));")
            nets.append((source, source_pin, f"u_out_or_{index}:A", length))
            source, source_pin, length = f"out_or_{index}", f"u_out_or_{index}:Y", LOCAL_UM
        cells.append(f"{REPEATER} u_out_rep_{index} (.A({source}), .Y(out_{index}));")
        nets.append((source, source_pin, f"u_out_rep_{index}:A", length))
        source, source_pin, length = f"out_{index}", f"u_out_rep_{index}:Y", wire[index - 1]
    nets.append((source, source_pin, "u_capture:D", length))
    cells.append(f"{REGISTER} u_capture (.CLK(clk), .D({source}), .QN(capture_qn));")

    names = ", ".join(name for name, *_ in nets if not name.startswith("bank_"))
    verilog = [
        "module spine (input clk, input launch_d, input bank_out, input zero, output bank_in, output capture_qn);",
        f"  wire {names};",
        *[f"  {cell}" for cell in cells],
        "endmodule",
    ]
    (folder / "spine.v").write_text("\n".join(verilog) + "\n")

    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "spine"', '*DATE "0"', '*VENDOR "0"', '*PROGRAM "0"',
            '*VERSION "0"', '*DESIGN_FLOW "0"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "",
            "*PORTS", "clk I", "launch_d I", "bank_out I", "zero I", "bank_in O", "capture_qn O", ""]
    for name, driver, load, length in nets:
        spef.append(f"*D_NET {name} {length * capacitance:.5f}")
        spef.append("*CONN")
        spef.append(f"*P {driver} I" if ":" not in driver else f"*I {driver} O")
        spef.append(f"*P {load} O" if ":" not in load else f"*I {load} I")
        nodes = [driver] + [f"{name}:{step}" for step in range(1, SEGMENT_NODES)] + [load]
        share = length * capacitance / SEGMENT_NODES
        spef.append("*CAP")
        for index, node in enumerate(nodes, start=1):
            spef.append(f"{index} {node} {share / (2 if node in (driver, load) else 1):.6f}")
        spef.append("*RES")
        for index in range(SEGMENT_NODES):
            spef.append(f"{index + 1} {nodes[index]} {nodes[index + 1]} {length * resistance / SEGMENT_NODES:.6f}")
        spef.append("*END")
        spef.append("")
    (folder / "spine.spef").write_text("\n".join(spef) + "\n")
    return count

# ---- Timing -----------------------------------------------------------------


def time_crossing(folder, data_derate, net_derate, pin_load):
    script = [f"read_liberty {path}" for path in LIBERTY] + [
        "read_verilog spine.v",
        "link_design spine",
        "read_spef spine.spef",
        f"create_clock -name clk -period {PERIOD_PS} [get_ports clk]",
        f"set_clock_uncertainty -setup {SETUP_UNCERTAINTY_PS} [get_clocks clk]",
        "set_case_analysis 0 [get_ports zero]",
        "set_input_delay 0 -clock clk [get_ports {launch_d bank_out}]",
        "set_output_delay 0 -clock clk [get_ports {bank_in capture_qn}]",
        f"set_driving_cell -lib_cell {BANK_INPUT} -pin Y [get_ports bank_out]",
        f"set_load {pin_load:.3f} [get_ports bank_in]",
        f"set_timing_derate -late -cell_delay {data_derate}",
        f"set_timing_derate -late -net_delay {net_derate}",
        f"set_max_transition {MAX_TRANSITION_PS} [current_design]",
        "report_checks -to [get_ports bank_in] -digits 1 -fields {slew cap}",
        "report_checks -from [get_ports bank_out] -to [get_pins u_capture/D] -digits 1 -fields {slew cap}",
        "report_check_types -max_slew -violators -digits 1",
    ]
    (folder / "spine.tcl").write_text("\n".join(script) + "\nexit\n")
    timer = os.environ.get("TIMER", "sta")
    result = subprocess.run([timer, "-no_init", "-no_splash", "-exit", "spine.tcl"], cwd=folder,
                            capture_output=True, text=True)
    (folder / "spine.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        sys.exit(f"spine_crossing: {timer} failed, see {folder / 'spine.log'}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Time one spine crossing at the slow corner of the aged grade.")
    parser.add_argument("--grade", type=Path, default=Path("build/constraints/grade_values.tcl"))
    parser.add_argument("--folder", type=Path, default=Path("build/constraints/spine"))
    arguments = parser.parse_args()
    if not arguments.grade.exists():
        sys.exit(f"spine_crossing: {arguments.grade} is missing; run flow/grade/build_grade.py first")

    resistance, capacitance = layer_rc(LAYER)
    data_derate, net_derate = aged_slow_derates(arguments.grade)
    arguments.folder.mkdir(parents=True, exist_ok=True)
    count = write_design(arguments.folder, resistance, capacitance)
    pin_load = PIN_WIRE_UM * capacitance + pin_capacitance(REPEATER, "A")
    report = time_crossing(arguments.folder, data_derate, net_derate, pin_capacitance(BANK_INPUT, "A"))

    paths = report.split("Startpoint:")[1:]
    if len(paths) != 2:
        sys.exit("spine_crossing: expected two paths in the report")
    arrivals = [float(re.search(r"([\d.]+)\s+data arrival time", path).group(1)) for path in paths]
    required = float(re.search(r"([\d.]+)\s+data required time", paths[1]).group(1))
    launch = float(re.search(r"([\d.]+)\s+[\d.]+ [v^] u_launch/QN", paths[0]).group(1))
    slews = []
    for numbers in re.findall(r"^\s*((?:[\d.]+\s+){3,4})[v^] ", report, re.M):
        values = numbers.split()
        slews.append(float(values[-3]))
    setup = PERIOD_PS - SETUP_UNCERTAINTY_PS - required

    wire_in = arrivals[0] - launch
    budget_in = math.ceil((launch + wire_in * (1 + ALLOWANCE)) / 10) * 10
    budget_out = math.ceil((arrivals[1] * (1 + ALLOWANCE) + setup) / 10) * 10
    rows = [
        ("input: top register clock to output", launch),
        (f"input: {LENGTH_UM:g} um of {LAYER}, {count} x {REPEATER}", wire_in),
        (f"input: allowance, {ALLOWANCE:.0%} of the wire", wire_in * ALLOWANCE),
        ("input budget", budget_in),
        (f"output: {LENGTH_UM:g} um of {LAYER}, {count} x {REPEATER}, {OR_STAGES} x {OR_STAGE}", arrivals[1]),
        (f"output: allowance, {ALLOWANCE:.0%} of the crossing", arrivals[1] * ALLOWANCE),
        ("output: top register setup", setup),
        ("output budget", budget_out),
        ("worst slew on the crossing", max(slews)),
        ("load at a bank output (fF)", math.ceil(pin_load)),
    ]
    for label, value in rows:
        print(f"{label:<66} {value:7.1f}")
    if "VIOLATED" in report or max(slews) > MAX_TRANSITION_PS:
        print(f"spine_crossing: a slew is over {MAX_TRANSITION_PS:g} ps", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
