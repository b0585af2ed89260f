SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dragontail_cdr.toml
export TMPDIR := /tmp

.PHONY: all cases test-model function early ci signoff clean-ci

all: place

cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) -m pytest -q model

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function

early: build/flow/results/asap7/dragontail_cdr/base/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff-early

ci:
	bash scripts/ci.sh

# the whole flow to GDS, then sign-off and the project's own checks on the final layout
signoff: final
	bash scripts/signoff.sh $(SIGNOFF_FLAGS)

include flow/flow.mk
include flow/views.mk
