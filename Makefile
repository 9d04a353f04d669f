SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
CONFIG := signoff/mmt.toml
CI_CORES ?= 8

.PHONY: all cases model-test bench-ci early ci

all: ci

# generated test cases
cases:
	$(PYTHON) tests/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# bench, coverage and mutants on the RTL
bench-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci

# constraints and taps on the globally placed database
early: ci-flow
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(CI_CORES) --out build/signoff/early

ci: model-test bench-ci ci-flow early

include Makefile.flow
