# COMPACT DERIVATIVE
# rsu_compact is the release's RTL on a smaller outline, synthesized, placed and
# closed at the 1.1 GHz grade alone. Everything it builds stays under
# build/compact, so that its layout and the release's coexist. The settings
# below stand beside the release's values in flow.mk, by stage, and are read
# only when LAYOUT=compact.
COMPACT_BUILD := build/compact
BUILD         := $(abspath $(COMPACT_BUILD))
GRADES        := rsu_compact
LAYOUT_GRADE  := rsu_compact

# SYNTHESIS
NETLIST       := $(COMPACT_BUILD)/synth/rsu.v
DONT_USE_FILE := $(COMPACT_BUILD)/lib/dont_use.txt

# FLOORPLAN
# The outline is the target: the largest 1.5:1 die within 17,360 um2 has 378
# rows. The columns sit so that the west and east bands lose width in
# proportion to what they hold in the release.
PNR_DIR         := $(COMPACT_BUILD)/pnr
CORE_ROWS       := 378
MACRO_EAST_BAND := 0.182
CORE_UTIL       := 58.2
UTIL_TOLERANCE  := 1.0

# SPARE CELLS
# The ring unit's clusters are chosen from the floorplan, east of the last
# macro column and north of the channel.
SPARE_RING_AREA := macros

# CLOCK TREE AND REPAIR
# The first closure ended at +9.5 ps of hold at FF in sign-off, on scan links
# between registers, against a goal of +9.3 ps. The hold repair's margin goes
# up by 3 ps to keep room above the goal.
HOLD_MARGIN := 16

# METAL-ONLY ECO
# The derivative's ECO is made on its own layout, checked against its own
# record, with a gate patch written against its own netlist.
ECO_DIR         ?= $(COMPACT_BUILD)/eco/$(ECO)
ECO_BASE_RECORD := runs/compact_17.sha256
ECO_GATES       ?= $(ECO_CHANGE)/patch_compact.txt
ECO_CONFIG      := signoff/rsu_compact_eco.toml

# SIGN-OFF, OWN CHECKS AND VIEWS
SIGNOFF_OUT := $(COMPACT_BUILD)/signoff
GRADE_SPEF   = $(BUILD)/signoff/$(GRADE)/parasitics
VIEWS_DIR   := $(COMPACT_BUILD)/views
TOP_DIR     := $(COMPACT_BUILD)/top_trial
PLAN_OUT     = $(COMPACT_BUILD)/plan/$(GRADE)
TOP_ABSTRACT  := $(VIEWS_DIR)/rsu.lef
VIEWS_SIGNOFF := $(SIGNOFF_OUT)/$(LAYOUT_GRADE)
PORT_SPEF_DIR := $(SIGNOFF_OUT)/$(LAYOUT_GRADE)/parasitics
PORT_OUT_DIR  := $(COMPACT_BUILD)/plan/ports
