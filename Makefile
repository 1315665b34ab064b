# Darlington-PCU build and checks
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci tables model-check cases bench unit lock ci-signoff

all: ci

# CI: the model and unit checks, sign-off's function groups at both levels,
# then the lane's flow through placement with its own checks
ci: model-check unit ci-signoff ci-flow

ci-signoff:
	$(SIGNOFF) run signoff/pcu_lane.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_lane
	$(SIGNOFF) run signoff/pcu_top.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_top

# lookup tables of the lane arithmetic
tables:
	$(PYTHON) model/tables.py

model-check:
	$(PYTHON) tests/model/check_model.py

cases:
	$(PYTHON) tests/gen_cases.py

bench:
	bash tests/run_bench.sh

unit:
	$(PYTHON) tests/unit/run_datapath.py

smoke:
	$(MAKE) -C tests/lane
	bash tests/top/run_smoke.sh

lock:
	$(SIGNOFF) lock

include flow/flow.mk
include flow/checks.mk
