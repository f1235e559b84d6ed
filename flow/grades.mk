# SPEED GRADES
# One layout serves both grades: it is closed at LAYOUT_GRADE, the faster, and
# signed off at each. A grade is named as its sign-off configuration
# signoff/GRADE.toml, and its design file is written from design.json with the
# core clock's period from the grade's limits (scripts/grade_design.py). The
# constraints read the period from the design file that RSU_DESIGN names, so
# no other file states it. GRADE picks the grade of the own checks.
GRADES        ?= rsu rsu_1200
LAYOUT_GRADE  ?= rsu_1200
GRADE         ?= $(LAYOUT_GRADE)
GRADE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GRADE_BUILD   ?= $(GRADE_ROOT)/build/grades
grade_design   = $(GRADE_BUILD)/$(1)/design.json
LAYOUT_DESIGN := $(call grade_design,$(LAYOUT_GRADE))
GRADE_DESIGN  := $(call grade_design,$(GRADE))

ifeq ($(filter $(LAYOUT_GRADE),$(GRADES)),)
$(error LAYOUT_GRADE $(LAYOUT_GRADE) is none of $(GRADES))
endif
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE $(GRADE) is none of $(GRADES))
endif

# The file is rewritten only when its content changes, so the stages that read
# it rerun only then.
$(GRADE_BUILD)/%/design.json: $(GRADE_ROOT)/scripts/grade_design.py $(GRADE_ROOT)/design.json \
  $(GRADE_ROOT)/signoff/%.limits.toml
	@cd $(GRADE_ROOT) && python3 scripts/grade_design.py --design design.json --limits signoff/$*.limits.toml --out $@

grade-designs: $(foreach grade,$(GRADES),$(call grade_design,$(grade)))

.PHONY: grade-designs

# design.json is the 1.1 GHz grade's design file: its period must be that of
# rsu.limits.toml, and the check must refuse the 1.2 GHz grade's limits.
grade-cases:
	python3 $(GRADE_ROOT)/scripts/grade_design.py --design $(GRADE_ROOT)/design.json \
	  --limits $(GRADE_ROOT)/signoff/rsu.limits.toml --check
	@if python3 $(GRADE_ROOT)/scripts/grade_design.py --design $(GRADE_ROOT)/design.json \
	     --limits $(GRADE_ROOT)/signoff/rsu_1200.limits.toml --check > /dev/null 2>&1; then \
	  echo "grade_design passed design.json against the 1.2 GHz limits"; exit 1; fi
	@echo "grade-cases: design.json is the 1.1 GHz grade's, and the 1.2 GHz limits are refused"

.PHONY: grade-cases
