# Darlington-PCU build and checks
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci tables model-check cases bench unit lock ci-signoff signoff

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

# Sign-off from a clean checkout
# Both levels go to GDS with their ECOs (the top's chain pulls in the
# lane's, and -j2 lets the top place while the lane routes). Then signoff
# runs on each level and our own checks on the final netlists. Every check
# runs, and the target fails if any of them failed.
signoff:
	$(MAKE) -j2 top-eco
	status=0; \
	$(SIGNOFF) run signoff/pcu_lane.toml --out build/signoff/pcu_lane || status=1; \
	$(SIGNOFF) run signoff/pcu_top.toml --out build/signoff/pcu_top || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) scan-map || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

include flow/flow.mk
include flow/checks.mk
