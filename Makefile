# Darlington-PCU build and checks
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci tables model-check cases bench unit lock ci-signoff-lane ci-signoff-top signoff

all: ci

# CI: the model and unit checks, then sign-off's function groups at both
# levels beside the flow through global placement (flow/flow.mk), on 5, 7
# and 3 threads. The bench, coverage and mutant builds are each one C++
# compile of over five minutes, and sign-off starts one only with three
# threads free, so a level's mutant build waits for the other two. The top
# gets the spare thread because its mutants take longest. Every part runs
# when another fails.
ci: model-check unit
	$(MAKE) --no-print-directory -k -j 5 ci-signoff-lane ci-signoff-top ci-flow

ci-signoff-lane:
	$(SIGNOFF) run -j 5 signoff/pcu_lane.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_lane

ci-signoff-top:
	$(SIGNOFF) run -j 7 signoff/pcu_top.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_top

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
# lane's, and -j3 lets the top place while the lane routes). The lane's
# sign-off starts once the lane is finished, beside the top's routing, and
# the top's waits for it, because the top's levels check reads the lane's
# report. Our own checks run on the final netlists, and the clock report
# and the boundary slack on the top's sign-off parasitics once that is
# done. Every check runs, and the target fails if the build or any check
# failed. When the top's ECO fails or runs out of time, the checks judge
# the routed top as it stood before the ECO. The hand-off views come last,
# from the final databases and sign-off's extraction. SIGNOFF_FLAGS=--release
# holds both levels to the release bars, where nothing may be open.
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) -k -j3 top-eco signoff-lane-built || status=1; \
	$(MAKE) -k -j4 signoff-top check-floorplan scan-map scan-sim own-checks mbist-map-check sram-paths || status=1; \
	$(MAKE) -k clock-report boundary-slack BOUNDARY_RUN="make signoff of $$(git rev-parse --short HEAD)" || status=1; \
	$(MAKE) -k views || status=1; \
	exit $$status

.PHONY: signoff-lane signoff-lane-built signoff-top
signoff-lane:
	$(SIGNOFF) run -j 6 signoff/pcu_lane.toml $(SIGNOFF_FLAGS) --out build/signoff/pcu_lane

signoff-lane-built: lane-abstract
	$(MAKE) --no-print-directory signoff-lane

signoff-top:
	$(SIGNOFF) run -j 6 signoff/pcu_top.toml $(SIGNOFF_FLAGS) --out build/signoff/pcu_top

include flow/flow.mk
include flow/checks.mk
