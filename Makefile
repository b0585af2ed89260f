SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dragontail_cdr.toml
export TMPDIR := /tmp

.PHONY: all cases test-model function function-eco early ci signoff signoff-1.1 clean-ci

all: place

cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) -m pytest -q model

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function

function-eco: eco-source
	signoff run signoff/dragontail_cdr_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff-function-eco

early: build/flow/results/asap7/dragontail_cdr/base/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff-early

ci:
	bash scripts/ci.sh

# release 1.2: the whole flow to release 1.1's GDS, the ECO on its final database, then sign-off and the
# project's own checks on the ECO'd layout
signoff: eco-final
	bash scripts/signoff.sh $(SIGNOFF_FLAGS)

# release 1.1's own layout
signoff-1.1: final
	SIGNOFF_RELEASE=1.1 bash scripts/signoff.sh $(SIGNOFF_FLAGS)

# picture of the ECO'd GDS
.PHONY: eco-layout-picture
eco-layout-picture:
	klayout -zz -r flow/gds_picture.py -rd gds_path=$(ECO_RESULTS)/6_final.gds \
		-rd lyp_path=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png_path=$(ECO_REPORTS)/6_final.png

include flow/flow.mk
include flow/eco_apb_error.mk
include flow/views.mk
