# grenadine-hre

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
export TMPDIR ?= /tmp

.PHONY: all test test-model cases check-cases model bench signoff-ci flow-ci own-checks signoff clean

all: test

# The test command that CI runs
test: test-model check-cases bench own-checks signoff-ci flow-ci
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

# Protocol model check, outside CI
model:
	bash model/murphi/run.sh

# Bench on the RTL, with the project's own Verilator runs
bench:
	bash tb/run.sh

# Sign-off groups that CI runs
signoff-ci:
	signoff run signoff/hre_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-hre_slice
	signoff run signoff/hre.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-hre

# Own checks on the RTL
own-checks:
	bash checks/fourstate/run.sh
	bash checks/latency/run.sh

# Slice through global placement, its gates and the early sign-off of both levels
flow-ci: slice-place top-synth
	LEVEL=hre_slice bash checks/placed/run.sh
	LEVEL=hre_slice bash checks/floorplan/run.sh
	signoff run signoff/hre_slice.toml --early $(SLICE_BUILD)/place.odb -j 8 --out build/signoff/early-hre_slice
	signoff run signoff/hre.toml --early $(TOP_BUILD)/synth.v -j 8 --out build/signoff/early-hre

include flow/flow.mk
include flow/backend.mk
include flow/top_backend.mk

# Full sign-off of both levels from a clean checkout, outside CI
signoff: slice-gds slice-abstract top-gds
	bash checks/run_all.sh

clean:
	rm -rf build/*
