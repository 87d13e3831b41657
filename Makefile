# =============================================================================
# Makefile : build, test and sign-off of Banteng-FSE
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/grade/grade.mk
include tools/tools.mk
include tools/layout.mk
include tools/layout_top.mk
-include model/model.mk
include tools/layout_backend.mk
include tools/gate_sim.mk
include tools/flat_timing.mk
include flow/checks/handoff.mk
include tools/handoff_views.mk

.PHONY: help lint bench spread-seeds spread-bound spread-bound-test ci ci-function ci-top ci-top-floorplan signoff signoff-fse_bank signoff-fse_top top-bumps clean

help:
	@echo "make ci            the checks that run on every landing"
	@echo "make bench         the testbench runs of design.json, through sign-off"
	@echo "make spread-seeds  both spread tests on seeds 1 to 16"
	@echo "make spread-bound  their write-outs against the string order's bound and the stream check"
	@echo "make model         the protocol models (outside CI)"
	@echo "make synth         synthesis of both levels"
	@echo "make bank-place    the partition through global placement"
	@echo "make top-groute    the top through global route"
	@echo "make signoff       both levels to GDS, the project's checks and sign-off"

# ---- Function ---------------------------------------------------------------

LINT_FILES := rtl/fse_pkg.sv $(filter-out rtl/fse_pkg.sv,$(wildcard rtl/*.sv)) \
              sim/fakeram7_64x256.sv sim/ICGx2_ASAP7_75t_R.sv $(filter-out sim/ICGx2% sim/fakeram%,$(wildcard sim/*.sv))

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module fse_top $(LINT_FILES)

bench:
	signoff run signoff/fse_top.toml --only lock,design,bench

# Both spread runs on seeds 1 to 16, failing on a window below 4,000
# write-outs. They stay outside the landing checks, because the window count
# of several seeds is below it while the rate is sustained (README, open items).
spread-seeds:
	scripts/spread_seeds.sh

# The same runs traced at the L2 ports, each window's write-outs beside the
# most that the order between strings allows on the same grants, and each
# stream held to a line request every cycle and a last write-out within one
# entry's time. FILLS=420 lengthens every run and adds the counts of the
# windows after the bench's own.
spread-bound:
	scripts/spread_bound.sh

# The stream check on one traced run and on two broken copies of its trace
spread-bound-test:
	scripts/spread_bound_test.sh

# ---- Continuous integration -------------------------------------------------

# Its runs keep folders of their own, because the layout lane's early
# sign-off runs of both levels go on beside them.
ci-function:
	signoff run signoff/fse_top.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/function_top
	signoff run signoff/fse_bank.toml --only lock,design,bench -j 4 --out build/ci/function_bank

ci-top: synth-fse_top
	signoff run signoff/fse_top.toml --early build/synth/fse_top/synth.v -j 4

# The top's floorplan on the placed partition's views, held to its targets
ci-top-floorplan:
	$(MAKE) --no-print-directory top-floorplan-check TOP_VIEWS=$(TOP_PLACED_VIEWS)

# Two lanes side by side: the function checks on eight threads, and the
# layout checks one after another on four. The partition's synthesized and
# placed netlists are both proved against the RTL, a few seconds each.
CI_FUNCTION_STEPS := ci-function spread-bound-test
CI_LAYOUT_STEPS   := grade-test bank-place equivalence-fse_bank equivalence-fse_bank-placed \
                     bank-floorplan-check bank-floorplan-check-test bank-early ci-top ci-top-floorplan

ci:
	scripts/ci.sh $(CI_FUNCTION_STEPS) -- $(CI_LAYOUT_STEPS)

# ---- Sign-off ---------------------------------------------------------------

# Both levels from the netlists to GDS, the project's own checks of the final
# layouts with the tests that break them, then the sign-off of each level.
# The partition's run must pass before the top's can. Each run writes its
# figures to runs/signoff.csv, which is committed with the run's record.
# Layout steps keep a fixed thread count, so that they repeat exactly; the
# sign-off runs' job counts only set how many of their checks run at once.
SIGNOFF_THREADS   ?= 8
BANK_SIGNOFF_JOBS ?= $(SIGNOFF_THREADS)
TOP_SIGNOFF_JOBS  ?= $(SIGNOFF_THREADS)

signoff-fse_bank: bank-views
	signoff run signoff/fse_bank.toml -j $(BANK_SIGNOFF_JOBS) --record

# The top's bump feed points follow its M9 straps in the final DEF.
top-bumps: top-finish
	python3 flow/fse_top/bumps.py build/flow/fse_top/final.def signoff/fse_top.bumps.toml

signoff-fse_top: top-finish top-bumps
	signoff run signoff/fse_top.toml -j $(TOP_SIGNOFF_JOBS) --record

# Three phases. The partition's sign-off runs beside the top's layout and
# the project's checks, on six jobs beside their eight threads; the top's
# sign-off runs alone, on twelve.
SIGNOFF_FIRST  := synth bank-views bank-final-image
SIGNOFF_BESIDE := signoff-fse_bank -- top-finish top-final-check top-floorplan-check-test \
                  handoff handoff-test flat-timing flat-timing-test \
                  scan-flush scan-flush-test reset-x reset-x-test
SIGNOFF_LAST   := signoff-fse_top

signoff:
	@export BANK_THREADS=$(SIGNOFF_THREADS) TOP_THREADS=$(SIGNOFF_THREADS); status=0; \
	CI_LOG=signoff_first scripts/ci.sh $(SIGNOFF_FIRST) || status=1; \
	CI_LOG=signoff_beside BANK_SIGNOFF_JOBS=6 scripts/ci.sh $(SIGNOFF_BESIDE) || status=1; \
	CI_LOG=signoff_last TOP_SIGNOFF_JOBS=12 scripts/ci.sh $(SIGNOFF_LAST) || status=1; \
	exit $$status

clean:
	rm -rf build/*
