#!/usr/bin/env python3
# =============================================================================
# test_derate.py : Liberty and SDF derating on small made-up files
# =============================================================================

import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import derate_liberty  # noqa: E402
import derate_sdf  # noqa: E402

LIBERTY = """library (made_up) {
  time_unit : "1ps";
  cell (BUFx2) {
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (delay_template) {
          index_1 ("5, 10");
          index_2 ("1.44, 2.88");
          values ( \\
            "10, 20", \\
            "30, 40" \\
          );
        }
        rise_transition (delay_template) {
          index_1 ("5, 10");
          index_2 ("1.44, 2.88");
          values ("5, 6", "7, 8");
        }
        cell_fall (scalar) {
          values ("100");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (constraint_template) {
          values ("50, 50");
        }
      }
    }
  }
}
"""

SDF = """(DELAYFILE
 (SDFVERSION "3.0")
 (DESIGN "made_up")
 (TIMESCALE 1ps)
 (CELL
  (CELLTYPE "made_up")
  (INSTANCE)
  (DELAY
   (ABSOLUTE
    (INTERCONNECT clk clkbuf/A (1.000::2.000) (1.000::2.000))
    (INTERCONNECT a\\[0\\] u\\.reg/D (10.000::20.000) (10.000::20.000))
   )
  )
 )
 (CELL
  (CELLTYPE "BUFx12f")
  (INSTANCE clkbuf)
  (DELAY
   (ABSOLUTE
    (IOPATH A Y (10.000::20.000) (10.000::20.000))
   )
  )
 )
 (CELL
  (CELLTYPE "ICGx1")
  (INSTANCE u\\.gate\\[1\\])
  (DELAY
   (ABSOLUTE
    (COND (~ENA)
     (IOPATH CLK GCLK () (10.000::20.000)))
   )
  )
  (TIMINGCHECK
   (SETUP ENA (posedge CLK) (5.000::5.000))
  )
 )
 (CELL
  (CELLTYPE "BUFx2")
  (INSTANCE data_buffer)
  (DELAY
   (ABSOLUTE
    (IOPATH A Y (10.000::20.000) (10.000::20.000))
   )
  )
 )
)
"""

failures = 0


def check(name, condition):
    global failures
    print(f"{'pass' if condition else 'FAIL'}  {name}")
    failures += 0 if condition else 1


# ---- Liberty ----------------------------------------------------------------

text, counts = derate_liberty.derate(LIBERTY, 1.5, "_late")
check("library renamed", "library (made_up_late)" in text)
check("delay tables scaled", '"15, 30", \\' in text and '"45, 60"' in text and 'values ("150")' in text)
check("indices kept", text.count('index_1 ("5, 10")') == 2 and text.count('index_2 ("1.44, 2.88")') == 2)
check("slews and checks kept", 'values ("5, 6", "7, 8")' in text and 'values ("50, 50")' in text)
check("tables counted by cell", counts == {"BUFx2": 2})

with tempfile.TemporaryDirectory() as folder:
    source = Path(folder) / "made_up.lib"
    source.write_text(LIBERTY)
    derate_liberty.derate_file(source, Path(folder) / "out", (1.1, 0.9))
    late = (Path(folder) / "out" / "late" / "made_up.lib").read_text()
    early = (Path(folder) / "out" / "early" / "made_up.lib").read_text()
    check("late and early copies", 'values ("110")' in late and 'values ("90")' in early)

try:
    derate_liberty.derate("cell (x) { }", 1.1, "_late")
    check("no library group refused", False)
except derate_liberty.DerateError:
    check("no library group refused", True)

# ---- SDF --------------------------------------------------------------------

clock = {"clkbuf": (1.04, 1.0), "u.gate[1]": (1.04, 1.0)}
text, wires, cells = derate_sdf.derate_sdf(SDF, (1.05, 0.95), None, clock, set())
check("wires scaled early and late", "(INTERCONNECT clk clkbuf/A (0.9500::2.1000)" in text)
check("escaped wire kept", "(INTERCONNECT a\\[0\\] u\\.reg/D (9.5000::21.0000)" in text)
check("grouped cell scaled", "(IOPATH A Y (10.0000::20.8000) (10.0000::20.8000))" in text)
check("escaped cell found", "(INSTANCE u\\.gate\\[1\\])" in text and "(IOPATH CLK GCLK () (10.0000::20.8000)))" in text)
check("other cells and checks dropped", "data_buffer" not in text and "TIMINGCHECK" not in text)
check("counts", wires == 2 and cells == 2)
check("balanced", text.count("(") == text.count(")"))

text, wires, cells = derate_sdf.derate_sdf(SDF, (1.05, 0.95), (1.1, 0.9), clock, set())
check("other cells take the cell factors", "(INSTANCE data_buffer)" in text
      and "(IOPATH A Y (9.0000::22.0000) (9.0000::22.0000))" in text and cells == 3)

text, wires, cells = derate_sdf.derate_sdf(SDF, (1.05, 0.95), (1.1, 0.9), clock, {"data_buffer", "clkbuf"})
check("skipped cells left out", "data_buffer" not in text and "(INSTANCE clkbuf)" not in text and cells == 1)

try:
    derate_sdf.derate_sdf(SDF, (1.05, 0.95), None, {"no_such_cell": (1.0, 1.0)}, set())
    check("missing grouped cell refused", False)
except derate_sdf.DerateError:
    check("missing grouped cell refused", True)

print(f"DERATE TEST {'FAIL: ' + str(failures) if failures else 'PASS'}")
sys.exit(1 if failures else 0)
