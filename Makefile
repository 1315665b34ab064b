# Darlington-PCU build and checks
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci test tables model-check bench unit signoff-early lock

all: test

# lookup tables of the lane arithmetic
tables:
	$(PYTHON) model/tables.py

model-check:
	$(PYTHON) tests/model/check_model.py

cases:
	$(PYTHON) tests/gen_cases.py

bench:
	bash tests/run_bench.sh

lock:
	$(SIGNOFF) lock

-include flow/flow.mk
