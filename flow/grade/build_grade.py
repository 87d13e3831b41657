#!/usr/bin/env python3
# =============================================================================
# build_grade.py : grade values built from the installed kit
# =============================================================================

import argparse
import gzip
import os
import re
import sys
import tomllib
from pathlib import Path

# ---- Grade ------------------------------------------------------------------

# late and early factors by grade and corner
DERATES = {
    ("aged", "SS"): {"data": (1.113, 0.95), "clock": (1.113, 0.95), "net": (1.05, 0.95), "sram": (1.166, 0.90)},
    ("aged", "FF"): {"data": (1.05, 0.95), "clock": (1.092, 0.95), "net": (1.05, 0.95), "sram": (1.10, 0.90)},
    ("fresh", "SS"): {"data": (1.05, 0.95), "clock": (1.05, 0.95), "net": (1.05, 0.95), "sram": (1.10, 0.90)},
    ("fresh", "FF"): {"data": (1.05, 0.95), "clock": (1.05, 0.95), "net": (1.05, 0.95), "sram": (1.10, 0.90)},
}

# The typical corner has no row of its own. It takes the slow corner's row,
# so that no corner is timed more kindly than the slow one.
TYPICAL_ROW = "SS"

# least margin each way: 5% on-chip variation, 10% on a typical-only view
FLOOR = {"data": 0.05, "clock": 0.05, "net": 0.05, "sram": 0.10}

MAX_TRANSITION_PS = {"data": 120.0, "clock": 70.0}
TRUNK_LAYERS = {"fse_top": ("M6", "M7"), "fse_bank": ("M5", "M6")}
SRAM_CELL = "fakeram7_64x256"

# ---- Kit --------------------------------------------------------------------

FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("RVT", "LVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"


class GradeError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def liberty_limit_ps(path):
    """Tightest max_transition of one Liberty file, in ps."""
    text = read_text(path)
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        raise GradeError(f"{path}: no time_unit of 1ps or 1ns")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    values = [float(value) for value in re.findall(r"(?<!\w)(?:default_)?max_transition\s*:\s*([0-9.eE+-]+)", text)]
    if not values:
        raise GradeError(f"{path}: no max_transition")
    return min(values) * scale


def kit_liberty(platform):
    folder = platform / "lib" / "NLDM"
    found = {}
    for family in FAMILIES:
        for flavour in FLAVOURS:
            for corner in CORNERS:
                files = sorted(folder.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
                if not files:
                    raise GradeError(f"{folder}: no Liberty for {family} {flavour} {corner}")
                for path in files:
                    found[path] = liberty_limit_ps(path)
    sram = folder / f"{SRAM_CELL}.lib"
    if not sram.exists():
        raise GradeError(f"{sram}: missing")
    found[sram] = liberty_limit_ps(sram)
    return found


def kit_layers(platform):
    text = read_text(platform / TECH_LEF)
    routing = [name for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S)
               if re.search(r"TYPE\s+ROUTING", body)]
    if not routing:
        raise GradeError(f"{platform / TECH_LEF}: no routing layer")
    config = read_text(platform / "config.mk")
    lowest = re.search(r"^export MIN_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
    highest = re.search(r"^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
    if not lowest or not highest:
        raise GradeError(f"{platform / 'config.mk'}: no MIN_ROUTING_LAYER or MAX_ROUTING_LAYER")
    return routing, lowest.group(1), highest.group(1)


def level_top_layer(limits):
    with open(limits, "rb") as handle:
        layer = tomllib.load(handle).get("routing", {}).get("top_layer")
    if not layer:
        raise GradeError(f"{limits}: no [routing] top_layer")
    return layer

# ---- Checks -----------------------------------------------------------------


def check_derates(derates, floor):
    for (grade, corner), row in derates.items():
        for kind, (late, early) in row.items():
            if late < 1.0 + floor[kind] - 1e-9 or early > 1.0 - floor[kind] + 1e-9:
                raise GradeError(f"{grade} {corner} {kind}: late {late} / early {early} is looser than "
                                 f"{1 + floor[kind]:.2f} / {1 - floor[kind]:.2f}")
    for (grade, corner), row in derates.items():
        fresh = derates.get(("fresh", corner))
        if grade != "aged" or not fresh:
            continue
        for kind, (late, early) in row.items():
            if late < fresh[kind][0] or early > fresh[kind][1]:
                raise GradeError(f"aged {corner} {kind} is easier than fresh")


def check_trunks(trunks, routing, lowest, top_layers):
    for level, layers in trunks.items():
        if level not in top_layers:
            raise GradeError(f"{level}: no top routing layer")
        allowed = routing[routing.index(lowest):routing.index(top_layers[level]) + 1]
        for layer in layers:
            if layer not in allowed:
                raise GradeError(f"{level}: trunk layer {layer} lies outside {allowed[0]} to {allowed[-1]}")

# ---- Output -----------------------------------------------------------------


def grade_values(platform, limits_dir, derates=DERATES, trunks=TRUNK_LAYERS, transitions=MAX_TRANSITION_PS):
    check_derates(derates, FLOOR)
    limits = kit_liberty(platform)
    kit_tightest = min(limits.values())
    routing, lowest, highest = kit_layers(platform)
    top_layers = {}
    for level in trunks:
        layer = level_top_layer(limits_dir / f"{level}.limits.toml")
        if routing.index(layer) > routing.index(highest):
            raise GradeError(f"{level}: top layer {layer} lies above the kit's {highest}")
        top_layers[level] = layer
    check_trunks(trunks, routing, lowest, top_layers)

    rows = dict(derates)
    for grade in ("aged", "fresh"):
        rows[grade, "TT"] = derates[grade, TYPICAL_ROW]
    return {
        "platform": platform,
        "liberty_files": len(limits),
        "kit_max_transition_ps": kit_tightest,
        "max_transition_ps": {kind: min(value, kit_tightest) for kind, value in transitions.items()},
        "derates": rows,
        "sram_cell": SRAM_CELL,
        "lowest_layer": lowest,
        "top_layers": top_layers,
        "trunks": trunks,
    }


def write_tcl(values, out):
    settings = [
        ("grade_platform", values["platform"]),
        ("grade_liberty_files", values["liberty_files"]),
        ("grade_kit_transition", f"{values['kit_max_transition_ps']:g}"),
        ("grade_data_transition", f"{values['max_transition_ps']['data']:g}"),
        ("grade_clock_transition", f"{values['max_transition_ps']['clock']:g}"),
        ("grade_sram_cell", values["sram_cell"]),
    ]
    for (grade, corner), row in sorted(values["derates"].items()):
        fields = " ".join(f"{kind} {{{late:g} {early:g}}}" for kind, (late, early) in row.items())
        settings.append((f"grade_derate({grade},{corner})", f"{{{fields}}}"))
    for level in sorted(values["trunks"]):
        settings.append((f"grade_trunk_layers({level})", f"{{{' '.join(values['trunks'][level])}}}"))
        settings.append((f"grade_routing_layers({level})", f"{{{values['lowest_layer']} {values['top_layers'][level]}}}"))
    lines = ["# Grade values, generated by flow/grade/build_grade.py from the kit below. Do not edit."]
    lines += [f"set {name:<32} {value}" for name, value in settings]
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_suffix(".tmp")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(out)


def main():
    parser = argparse.ArgumentParser(description="Build the grade values from the installed kit.")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--limits", type=Path, default=Path("signoff"))
    parser.add_argument("--out", type=Path, default=Path("build/constraints/grade_values.tcl"))
    arguments = parser.parse_args()
    try:
        values = grade_values(arguments.platform, arguments.limits)
    except (GradeError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"build_grade: {error}", file=sys.stderr)
        return 1
    write_tcl(values, arguments.out)
    print(f"build_grade: {values['liberty_files']} Liberty files, kit limit {values['kit_max_transition_ps']:g} ps, "
          f"data {values['max_transition_ps']['data']:g} ps, clock {values['max_transition_ps']['clock']:g} ps "
          f"-> {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
