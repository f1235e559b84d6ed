SHELL := /bin/bash
.DEFAULT_GOAL := ci

# LAYOUT=compact builds and signs off the compact derivative instead of the
# release, with its settings and under its own build folder.
LAYOUT ?= release
ifeq ($(LAYOUT),compact)
include flow/compact.mk
else ifneq ($(LAYOUT),release)
$(error LAYOUT $(LAYOUT) is neither release nor compact)
endif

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
SIGNOFF_OUT ?= build/signoff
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

# CI
# The checks of a landing run as steps in three lanes side by side. The
# simulation lane runs sign-off's bench, mutants and coverage at 7 jobs. The
# release lane synthesizes, places and routes the release, and the compact
# lane places the derivative and then checks both placements, each with
# sign-off at 4 jobs. Every tool keeps its pinned thread count (4 for a layout
# or simulator run, one for a seed run), so the lanes take 15 cores at most
# and the results repeat. Each step's output goes to build/ci/STEP.log, and
# make ci ends with the table of steps and their times.
CI_DIR         := build/ci
CI_SIM_JOBS    := 7
CI_LAYOUT_JOBS := 4

CI_FIRST   := model-test grade-cases ci-inputs
CI_SIM     := bench mutants coverage gating-cases
CI_PLACED  := synth check-cases place check-floorplan own-cases
CI_ROUTED  := layout eco-base-cases equiv equiv-placed mutant-proof views-cases
CI_COMPACT := compact-placed
CI_CHECKS  := early test-check-floorplan macro-clock-check-placed macro-clock-cases floorplan-cases reset-x-mutant \
              eco-cases power-cases bench-seeds bench-seeds-cases
CI_STEPS   := $(CI_FIRST) $(CI_SIM) $(CI_PLACED) $(CI_ROUTED) $(CI_COMPACT) $(CI_CHECKS)

# Arguments: lane, sign-off jobs, steps. A step's make gets no job server, so
# it builds its prerequisites one at a time as it would alone.
define ci_lane
	@for step in $(3); do \
	  MAKEFLAGS= MFLAGS= scripts/ci_steps.sh run $(CI_DIR) $(1) $$step "jobs $(2)" \
	    $(MAKE) --no-print-directory $$step JOBS=$(2) || exit 1; done
endef

ci:
	@rm -rf $(CI_DIR)
	@status=0; $(MAKE) --no-print-directory -k -j3 ci-simulation ci-routed ci-checks || status=1; \
	  scripts/ci_steps.sh table $(CI_DIR) $(CI_STEPS) || status=1; exit $$status

# The grades' design files, which every lane reads, are made before the lanes
# start. Other shared inputs are made in one lane before the others need them
# (the cell list and cell models in the release lane's placed steps).
ci-inputs:
	$(MAKE) --no-print-directory grade-designs
	$(MAKE) --no-print-directory LAYOUT=compact grade-designs

ci-first:
	$(call ci_lane,first,$(CI_LAYOUT_JOBS),$(CI_FIRST))

ci-simulation: ci-first
	$(call ci_lane,sim,$(CI_SIM_JOBS),$(CI_SIM))

ci-placed: ci-first
	$(call ci_lane,release,$(CI_LAYOUT_JOBS),$(CI_PLACED))

ci-routed: ci-placed
	$(call ci_lane,release,$(CI_LAYOUT_JOBS),$(CI_ROUTED))

ci-compact: ci-first
	$(call ci_lane,compact,$(CI_LAYOUT_JOBS),$(CI_COMPACT))

ci-checks: ci-compact ci-placed
	$(call ci_lane,compact,$(CI_LAYOUT_JOBS),$(CI_CHECKS))

# COMPACT DERIVATIVE, PLACED
# Its own synthesis and placement, floorplan check, early sign-off and macro
# clock gates
compact-placed:
	$(MAKE) --no-print-directory LAYOUT=compact synth place check-floorplan early macro-clock-check-placed

# Each layout's floorplan check must refuse the other's placement: the release
# for its 400 rows and the derivative for its start.
FLOORPLAN_CASES_OUT := build/cases/floorplan

floorplan-cases:
	@mkdir -p $(FLOORPLAN_CASES_OUT)
	@if $(MAKE) --no-print-directory LAYOUT=compact check-floorplan-other CHECK_DIR=build/pnr \
	     > $(FLOORPLAN_CASES_OUT)/release_as_compact.log 2>&1; then \
	  echo "the derivative's floorplan check passed the release placement"; exit 1; fi
	@grep -q '^MISS core has 400 rows, not the outline.s 378' $(FLOORPLAN_CASES_OUT)/release_as_compact.log \
	  || { echo "the derivative's check refused the release without its rows"; cat $(FLOORPLAN_CASES_OUT)/release_as_compact.log; exit 1; }
	@if $(MAKE) --no-print-directory check-floorplan-other CHECK_DIR=build/compact/pnr \
	     > $(FLOORPLAN_CASES_OUT)/compact_as_release.log 2>&1; then \
	  echo "the release's floorplan check passed the derivative's placement"; exit 1; fi
	@grep -q '^MISS utilisation .* is off 52\.0 %' $(FLOORPLAN_CASES_OUT)/compact_as_release.log \
	  || { echo "the release's check refused the derivative without its start"; cat $(FLOORPLAN_CASES_OUT)/compact_as_release.log; exit 1; }
	@echo "floorplan-cases: $$(grep -c ^MISS $(FLOORPLAN_CASES_OUT)/release_as_compact.log) misses on the release as the derivative, \
	  $$(grep -c ^MISS $(FLOORPLAN_CASES_OUT)/compact_as_release.log) on the derivative as the release"

# LAYOUT TO GDS
layout: synth gds final-image check-floorplan

# Full sign-off of a layout at each of its grades, then the checks the sign-off
# command does not make, at that grade's period, and once the macro clock
# gates of the routed netlist. The release's run also holds its DEF and GDS to
# the released checksums and then signs off the compact derivative. Run from an
# empty build folder it rebuilds every result from the committed files.
signoff: layout grade-designs
	@status=0; for grade in $(GRADES); do \
	  echo "$(SIGNOFF) run signoff/$$grade.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$grade"; \
	  $(SIGNOFF) run signoff/$$grade.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$grade || status=1; \
	  $(MAKE) --no-print-directory own-checks GRADE=$$grade || status=1; \
	done; \
	$(MAKE) --no-print-directory macro-clock-check || { echo "macro-clock-check FAIL"; status=1; }; \
	$(MAKE) --no-print-directory layout-checksums || { echo "layout-checksums FAIL"; status=1; }; \
	$(if $(filter release,$(LAYOUT)),$(MAKE) --no-print-directory signoff LAYOUT=compact || status=1;) \
	exit $$status

# Each layout must be the one released, to the byte
LAYOUT_RECORD = $(if $(filter compact,$(LAYOUT)),$(COMPACT_RECORD),$(RELEASE_RECORD))

layout-checksums: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	python3 scripts/base_checksum.py check --record $(LAYOUT_RECORD) --def $(PNR_DIR)/final.def --gds $(PNR_DIR)/final.gds

# The release's hand-off builds the derivative's views as well, and shows that
# each layout's ECO base check refuses the other layout.
handoff: layout views top-trial
	$(if $(filter release,$(LAYOUT)),$(MAKE) --no-print-directory handoff LAYOUT=compact)
	$(if $(filter compact,$(LAYOUT)),$(MAKE) --no-print-directory eco-base-cases)

# CHECKSUMS OF THE DERIVATIVE
COMPACT_RECORD ?= runs/compact_17.sha256

compact-checksum:
	$(MAKE) --no-print-directory LAYOUT=compact layout
	python3 scripts/base_checksum.py record --record $(COMPACT_RECORD) --def build/compact/pnr/final.def \
	  --gds build/compact/pnr/final.gds --commit $$(git rev-parse --short HEAD) --layout "compact derivative's layout" \
	  --use "make eco LAYOUT=compact refuses a base whose DEF differs."

# ECO BASES
# Each layout's ECO base check takes its own layout and refuses the other's.
# CI routes only the release, so the derivative is given by the DEF digest
# of its record. The release DEF must be in build/pnr.
ECO_BASE_CASES_OUT := build/cases/eco_base

define eco_base_refusal
	@if python3 scripts/base_checksum.py check $(2) > $(ECO_BASE_CASES_OUT)/$(1).log 2>&1; then \
	  echo "$(1): the base check took it"; exit 1; fi
	@grep -q '^base_checksum: REFUSED DEF .* is not the released final.def' $(ECO_BASE_CASES_OUT)/$(1).log \
	  || { echo "$(1): refused for another reason"; cat $(ECO_BASE_CASES_OUT)/$(1).log; exit 1; }
	@echo "$(1): $$(cat $(ECO_BASE_CASES_OUT)/$(1).log)"

endef

eco-base-cases:
	@rm -rf $(ECO_BASE_CASES_OUT)
	@mkdir -p $(ECO_BASE_CASES_OUT)
	python3 scripts/base_checksum.py check --record $(RELEASE_RECORD) --def build/pnr/final.def
	python3 scripts/base_checksum.py check --record $(COMPACT_RECORD) --recorded-def $(COMPACT_RECORD)
	$(call eco_base_refusal,release_as_compact,--record $(COMPACT_RECORD) --def build/pnr/final.def)
	$(call eco_base_refusal,compact_as_release,--record $(RELEASE_RECORD) --recorded-def $(COMPACT_RECORD))
	@echo "eco-base-cases: each layout's base check refused the other layout"

# METAL-ONLY ECO
# The ECO's frozen start is its base layout, the layout's own unless ECO_BASE
# names another. RECORD=1 renews the ECO's row of runs/signoff.csv.
eco-signoff: eco
	$(SIGNOFF) run $(ECO_CONFIG) -D eco=$(ECO) -D base=$(ECO_BASE) -j $(JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/eco_$(ECO)

# POWER PLAN
# Each power run's instance table split by unit and kind, checked against its
# report.json, and the registers behind clock gates in the layout's netlist.
# POWER_TABLES lists the tables of the grades in POWER_GRADES, in that order.
POWER_GRADES  ?= $(GRADES)
POWER_TABLES  ?= $(foreach grade,$(POWER_GRADES),build/signoff/$(grade)/power/instances.tsv)
POWER_NETLIST ?= $(PNR_DIR)/final.v
POWER_CLOCKS  ?= core_clk ring_clk
POWER_LIBS     = $(LIBS_TT) $(MACRO_LIB)
POWER_OUT     ?= build/power

define power_units
	python3 scripts/power_by_unit.py $(2) --report $(dir $(2))../report.json --limits signoff/$(1).limits.toml \
	  --netlist $(POWER_NETLIST) --lib $(POWER_LIBS) $(addprefix --clock ,$(POWER_CLOCKS)) \
	  --title "$(2), grade $(1)" --csv $(POWER_OUT)/units_$(1).csv > $(POWER_OUT)/units_$(1).txt; \
	  status=$$?; cat $(POWER_OUT)/units_$(1).txt; exit $$status

endef

power-plan:
	@test $(words $(POWER_GRADES)) -eq $(words $(POWER_TABLES)) \
	  || { echo "power-plan: $(words $(POWER_TABLES)) tables for $(words $(POWER_GRADES)) grades"; exit 1; }
	@mkdir -p $(POWER_OUT)
	$(foreach pair,$(join $(POWER_GRADES),$(addprefix :,$(POWER_TABLES))),\
	  $(call power_units,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))
	python3 scripts/gated_registers.py $(POWER_NETLIST) --lib $(POWER_LIBS) --title "$(POWER_NETLIST)" \
	  > $(POWER_OUT)/gated_registers.txt; status=$$?; cat $(POWER_OUT)/gated_registers.txt; exit $$status

# Each bad input must make its script fail, and for its own fault
POWER_CASES     := tests/cases/power
POWER_CASES_OUT := build/cases/power

define power_case
	@if $(1) > $(POWER_CASES_OUT)/$(2).log 2>&1; then echo "$(2): passed"; exit 1; fi
	@grep -q '$(3)' $(POWER_CASES_OUT)/$(2).log || { echo "$(2): refused without '$(3)'"; \
	  tail -5 $(POWER_CASES_OUT)/$(2).log; exit 1; }
	@echo "$(2): refused, $(3)"

endef

power_case_units = python3 scripts/power_by_unit.py $(POWER_CASES)/$(1) --report $(POWER_CASES)/report.json \
  --limits signoff/rsu.limits.toml --netlist $(POWER_CASES)/block.v --lib $(POWER_CASES)/cells.lib --clock clk
power_case_gated = python3 scripts/gated_registers.py $(POWER_CASES)/$(1).v --lib $(POWER_CASES)/cells.lib
power_case_activity = python3 scripts/sram_activity.py report --lib $(MACRO_LIB) \
  --grade rsu $(POWER_CASES)/activity/$(1).log $(POWER_CASES)/activity/design.json

power-cases:
	@rm -rf $(POWER_CASES_OUT)
	@mkdir -p $(POWER_CASES_OUT)
	$(call power_case_units,instances.tsv) > $(POWER_CASES_OUT)/good_table.log \
	  || { echo "power_by_unit failed on the good table"; tail -5 $(POWER_CASES_OUT)/good_table.log; exit 1; }
	$(call power_case_gated,block) > $(POWER_CASES_OUT)/good_netlist.log \
	  || { echo "gated_registers failed on the good netlist"; tail -5 $(POWER_CASES_OUT)/good_netlist.log; exit 1; }
	$(call power_case_activity,good) > $(POWER_CASES_OUT)/good_activity.log \
	  || { echo "sram_activity failed on the good log"; tail -5 $(POWER_CASES_OUT)/good_activity.log; exit 1; }
	$(call power_case,$(call power_case_units,short_table.tsv),short_table,sequential_power_mw .* MISS)
	$(call power_case,$(call power_case_units,bad_row.tsv),bad_row,cannot read)
	$(call power_case,$(call power_case_units,missing_instance.tsv),missing_instance,are not in)
	$(call power_case,$(call power_case_gated,open_clock),open_clock,has no driver)
	$(call power_case,$(call power_case_gated,unknown_cell),unknown_cell,is in no Liberty)
	$(call power_case,$(call power_case_activity,no_window),no_window,no core edge counted)
	$(call power_case,$(call power_case_activity,wrong_period),wrong_period,design file gives)
	$(call power_case,$(call power_case_activity,ungated),ungated,wclk rose)
	$(call power_case,$(call power_case_activity,failed_run),failed_run,exited 1)
	$(call power_case,$(call power_case_activity,missing_bank),missing_bank,activity of banks)
	@echo "power-cases: every bad input was refused"

.PHONY: model-test bench mutants coverage early ci ci-inputs ci-first ci-simulation ci-placed ci-routed ci-compact ci-checks compact-placed floorplan-cases compact-checksum eco-base-cases layout signoff layout-checksums handoff eco-signoff power-plan power-cases
