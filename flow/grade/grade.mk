# =============================================================================
# grade.mk : grade values built from the kit, and their test
# =============================================================================

PYTHON     ?= python3
GRADE_FILE ?= build/constraints/grade_values.tcl

.PHONY: grade grade-test

$(GRADE_FILE): flow/grade/build_grade.py signoff/fse_top.limits.toml signoff/fse_bank.limits.toml
	$(PYTHON) flow/grade/build_grade.py --out $@

grade: $(GRADE_FILE)

grade-test:
	$(PYTHON) flow/grade/test_build_grade.py
