# grenadine-hre

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
export TMPDIR ?= /tmp

.PHONY: all test test-model cases check-cases model bench bench-no-clear bench-mutants signoff-ci flow-ci own-checks signoff flat-timing \
  scan-enable budgets hold-cells power-groups clean

all: test

# The test command that CI runs
test: test-model check-cases model bench own-checks signoff-ci flow-ci
	@echo "make test: every step passed"

# Reference model and generated cases
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# Fail when the committed cases differ from what the generator writes
check-cases:
	rm -rf build/cases-check
	$(PYTHON) model/make_cases.py --out build/cases-check > /dev/null
	diff -r tests/cases build/cases-check

# Protocol model check
model:
	bash model/murphi/run.sh

# Bench on the RTL, with the project's own Verilator runs
bench:
	bash tb/run.sh

# Bench runs on RTL copies without the clear after reset, outside CI
bench-no-clear:
	bash tb/no_clear.sh

# Bench runs on RTL copies with each mutant that sign-off left alive and each mutant of the echo_ttl logic, outside CI
bench-mutants:
	bash tb/mutants.sh

# Sign-off groups that CI runs
SIGNOFF_JOBS ?= 8

signoff-ci:
	signoff run signoff/hre_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-hre_slice
	signoff run signoff/hre.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-hre

# Own checks on the RTL
own-checks:
	bash checks/fourstate/run.sh
	bash checks/latency/run.sh

# Slice through global placement, its gates and the early sign-off of both levels
flow-ci: slice-place top-synth
	LEVEL=hre_slice bash checks/placed/run.sh
	LEVEL=hre_slice bash checks/floorplan/run.sh
	signoff run signoff/hre_slice.toml --early $(SLICE_BUILD)/place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early-hre_slice
	signoff run signoff/hre.toml --early $(TOP_BUILD)/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early-hre

include flow/flow.mk
include flow/backend.mk
include flow/top_backend.mk

# Full sign-off of both levels from a clean checkout, outside CI
signoff: slice-gds slice-abstract top-gds
	TOP_RUN=$(TOP_RUN) SLICE_RUN=$(SLICE_RUN) bash checks/run_all.sh

# Flat timing of both final levels, every mode and corner, outside CI
flat-timing:
	env INPUTS=final bash checks/flat_timing/run.sh

# Scan enable tree of both final levels in shift, outside CI
scan-enable:
	env LEVEL=hre_slice bash checks/scan_enable/run.sh
	env LEVEL=hre bash checks/scan_enable/run.sh

# Port budget table from the last flat timing run and the top's layout
budgets:
	bash checks/budgets/run.sh

# Hold cells of both final levels by stage and cause, against the release's targets, outside CI
hold-cells:
	env LEVEL=hre_slice bash checks/hold_cells/run.sh
	env LEVEL=hre bash checks/hold_cells/run.sh

# Power of both levels by group, from the last sign-off runs, outside CI
power-groups:
	env LEVEL=hre_slice bash checks/power_groups/run.sh
	env LEVEL=hre bash checks/power_groups/run.sh

clean:
	rm -rf build/*

# Hand-off
# The pin tables, the floorplan drawing and the manifest are generated and committed. The run of each
# final database is the one that runs/final_databases.tsv records for its checksums, and a database that
# it does not record is refused. TOP_RUN or SLICE_RUN given on the command line must agree with it.
# BUDGET_TABLE is the port budget table that make signoff writes. None of these targets builds a
# layout; make signoff does.
BUDGET_TABLE ?= build/checks/budgets/budgets.tsv
HANDOFF_ENV = TOP_RUN=$(TOP_RUN) SLICE_RUN=$(SLICE_RUN) BUDGET_TABLE=$(BUDGET_TABLE)

.PHONY: pins pin-check handoff

pins:
	$(HANDOFF_ENV) bash handoff/pins.sh

pin-check:
	bash checks/pins/run.sh

handoff: pins pin-check
	$(HANDOFF_ENV) bash handoff/build.sh
