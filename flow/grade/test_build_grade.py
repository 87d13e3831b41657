#!/usr/bin/env python3
# =============================================================================
# test_build_grade.py : the grade builder on small made-up kits
# =============================================================================

import copy
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import build_grade  # noqa: E402

LIBERTY = """library (made_up) {{
  time_unit : "{unit}";
  default_max_transition : {default};
  cell (BUFx2) {{ pin (Y) {{ direction : output; max_transition : {pin}; }} }}
}}
"""

TECH_LEF = """LAYER M1
  TYPE ROUTING ;
END M1
LAYER V1
  TYPE CUT ;
END V1
""" + "".join(f"LAYER M{index}\n  TYPE ROUTING ;\nEND M{index}\n" for index in range(2, 10))

CONFIG = "export MIN_ROUTING_LAYER       ?= M2\nexport MAX_ROUTING_LAYER       ?= M7\n"


def make_kit(folder, pin_ps=320.0, sram_ns=0.227):
    platform = folder / "platform"
    libraries = platform / "lib" / "NLDM"
    libraries.mkdir(parents=True)
    for family in build_grade.FAMILIES:
        for flavour in build_grade.FLAVOURS:
            for corner in build_grade.CORNERS:
                text = LIBERTY.format(unit="1ps", default=320, pin=320)
                if (family, flavour, corner) == ("SIMPLE", "LVT", "FF"):
                    text = LIBERTY.format(unit="1ps", default=320, pin=pin_ps)
                (libraries / f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_211120.lib").write_text(text)
    (libraries / f"{build_grade.SRAM_CELL}.lib").write_text(LIBERTY.format(unit="1ns", default=sram_ns, pin=sram_ns))
    (platform / "lef").mkdir()
    (platform / build_grade.TECH_LEF).write_text(TECH_LEF)
    (platform / "config.mk").write_text(CONFIG)
    limits = folder / "limits"
    limits.mkdir()
    (limits / "fse_top.limits.toml").write_text('[routing]\ntop_layer = "M7"\n')
    (limits / "fse_bank.limits.toml").write_text('[routing]\ntop_layer = "M6"\n')
    return platform, limits

# ---- Cases ------------------------------------------------------------------


def grade_as_written(folder):
    values = build_grade.grade_values(*make_kit(folder))
    assert values["max_transition_ps"] == {"data": 120.0, "clock": 70.0}, values["max_transition_ps"]
    assert values["derates"]["aged", "SS"]["sram"] == (1.166, 0.90)
    assert values["derates"]["aged", "TT"] == values["derates"]["aged", "SS"]
    out = folder / "grade_values.tcl"
    build_grade.write_tcl(values, out)
    text = out.read_text()
    lines = {line.split()[1]: line.split(None, 2)[2] for line in text.splitlines() if line.startswith("set ")}
    assert "sram {1.166 0.9}" in lines["grade_derate(aged,SS)"], text
    assert lines["grade_routing_layers(fse_bank)"] == "{M2 M6}", text
    assert lines["grade_trunk_layers(fse_top)"] == "{M6 M7}", text


def tighter_kit_limit_is_kept(folder):
    values = build_grade.grade_values(*make_kit(folder, pin_ps=90.0))
    assert values["max_transition_ps"] == {"data": 90.0, "clock": 70.0}, values["max_transition_ps"]


def tighter_sram_limit_is_kept(folder):
    values = build_grade.grade_values(*make_kit(folder, sram_ns=0.060))
    assert values["max_transition_ps"] == {"data": 60.0, "clock": 60.0}, values["max_transition_ps"]


def looser_derate_is_refused(folder):
    derates = copy.deepcopy(build_grade.DERATES)
    derates["fresh", "FF"]["net"] = (1.04, 0.95)
    expect_refusal(lambda: build_grade.grade_values(*make_kit(folder), derates=derates), "looser")


def early_credit_is_refused(folder):
    derates = copy.deepcopy(build_grade.DERATES)
    derates["aged", "FF"]["sram"] = (1.10, 0.95)
    expect_refusal(lambda: build_grade.grade_values(*make_kit(folder), derates=derates), "looser")


def aged_easier_than_fresh_is_refused(folder):
    derates = copy.deepcopy(build_grade.DERATES)
    derates["fresh", "SS"]["data"] = (1.12, 0.95)
    expect_refusal(lambda: build_grade.grade_values(*make_kit(folder), derates=derates), "easier")


def trunk_above_level_is_refused(folder):
    trunks = {"fse_top": ("M6", "M7"), "fse_bank": ("M6", "M7")}
    expect_refusal(lambda: build_grade.grade_values(*make_kit(folder), trunks=trunks), "outside")


def missing_kit_file_is_refused(folder):
    platform, limits = make_kit(folder)
    next((platform / "lib" / "NLDM").glob("asap7sc7p5t_SEQ_RVT_SS*")).unlink()
    expect_refusal(lambda: build_grade.grade_values(platform, limits), "no Liberty")


def expect_refusal(action, words):
    try:
        action()
    except build_grade.GradeError as error:
        assert words in str(error), error
        return
    raise AssertionError(f"no refusal with '{words}'")


CASES = [grade_as_written, tighter_kit_limit_is_kept, tighter_sram_limit_is_kept, looser_derate_is_refused,
         early_credit_is_refused, aged_easier_than_fresh_is_refused, trunk_above_level_is_refused,
         missing_kit_file_is_refused]


def main():
    passed = failed = 0
    for case in CASES:
        with tempfile.TemporaryDirectory() as folder:
            try:
                case(Path(folder))
            except AssertionError as error:
                failed += 1
                print(f"FAIL {case.__name__}: {error}")
                continue
        passed += 1
        print(f"pass {case.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
