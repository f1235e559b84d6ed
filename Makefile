SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/grades.mk
include tools/tools.mk
include flow/flow.mk
include flow/eco.mk

SIGNOFF     ?= signoff
CONFIG      := signoff/rsu.toml
# RECORD=1 renews runs/signoff.csv from each grade's run, and RELEASE=1 holds
# each run to the release bars
RECORD      ?=
RELEASE     ?=
SIGNOFF_FLAGS = $(if $(RECORD),--record) $(if $(RELEASE),--release)
SIGNOFF_OUT := build/signoff
JOBS        ?= 8

# FUNCTION
model-test:
	python3 -m pytest -q tests/model

# The bench at each grade's period
bench: grade-designs
	@status=0; for grade in $(GRADES); do \
	  echo "$(SIGNOFF) run signoff/$$grade.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_$$grade"; \
	  $(SIGNOFF) run signoff/$$grade.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_$$grade -j $(JOBS) \
	    || status=1; done; exit $$status

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(JOBS)

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j $(JOBS)

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: $(PNR_DIR)/placed.def grade-designs
	$(SIGNOFF) run signoff/$(LAYOUT_GRADE).toml --early $(PNR_DIR)/placed.def --out $(SIGNOFF_OUT)/early -j $(JOBS)

# Every check of a landing, in the order of their cost
ci: model-test grade-cases bench mutants coverage synth check-cases place equiv equiv-placed early check-floorplan \
    test-check-floorplan own-cases views-cases eco-cases eco-bench eco-bench-cases reset-x-mutant mutant-proof \
    bench-seeds bench-seeds-cases

# LAYOUT TO GDS
layout: synth gds final-image check-floorplan

# Full sign-off of the one layout at each grade, then the checks the sign-off
# command does not make, at that grade's period. Run from an empty build folder
# it rebuilds every result from the committed files.
signoff: layout grade-designs
	@status=0; for grade in $(GRADES); do \
	  echo "$(SIGNOFF) run signoff/$$grade.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$grade"; \
	  $(SIGNOFF) run signoff/$$grade.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$grade || status=1; \
	  $(MAKE) --no-print-directory own-checks GRADE=$$grade || status=1; \
	done; exit $$status

handoff: layout views top-trial

# METAL-ONLY ECO
# The ECO's frozen start is its base layout, the release's unless ECO_BASE
# names another.
eco-signoff: eco
	$(SIGNOFF) run signoff/rsu_eco.toml -D eco=$(ECO) -D base=$(ECO_BASE) -j $(JOBS) --out $(SIGNOFF_OUT)/eco_$(ECO)

.PHONY: model-test bench mutants coverage early ci layout signoff handoff eco-signoff
