# grenadine-hre

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
export TMPDIR ?= /tmp

.PHONY: all test model cases bench check-cases signoff signoff-slice signoff-top early clean

all: test

# Reference model and generated cases
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# Fail when the committed cases differ from what the generator writes
check-cases:
	$(PYTHON) model/make_cases.py --out build/cases-check
	diff -r tests/cases build/cases-check

# Protocol model check, outside CI
model:
	bash model/murphi/run.sh

# Bench on the RTL, with the project's own Verilator runs
bench:
	bash tb/run.sh

# Sign-off groups that CI runs
signoff-ci:
	signoff run signoff/hre_slice.toml --only lock,design,bench
	signoff run signoff/hre.toml --only lock,design,bench

include flow/flow.mk

clean:
	rm -rf build/*
