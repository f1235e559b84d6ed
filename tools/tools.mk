TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT      ?= $(abspath $(TOOLS_DIR)/..)
BUILD     ?= $(ROOT)/build

ifndef LIBS_SS
include $(ROOT)/flow/config.mk
endif

# TOOL INVOCATIONS
THREADS  ?= 4
SYNTH    ?= gatesyn
EQCHECK  ?= eqcheck
PNR_RUN  ?= laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM_RUN  ?= poppy sim --threads $(THREADS)

# APPROVED CELLS
LIB_OUT  := $(BUILD)/lib
APPROVED := $(LIB_OUT)/approved.txt
DONT_USE := $(LIB_OUT)/dont_use.txt

$(APPROVED) $(DONT_USE) &: $(ROOT)/scripts/cell_list.py $(ROOT)/flow/config.mk
	python3 $(ROOT)/scripts/cell_list.py --out $(LIB_OUT) $(LIBS_SS)

cell-list: $(APPROVED)

# SYNTHESIS
SYNTH_TOP     ?= rsu
SYNTH_RTL     ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
SYNTH_SDC     ?= $(ROOT)/constraints/rsu.sdc
SYNTH_MODE    ?= func
SYNTH_DIR     ?= $(BUILD)/synth$(if $(filter rsu,$(SYNTH_TOP)),,/$(SYNTH_TOP))
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_LOG     := $(SYNTH_DIR)/synth.log

# SDC-001 and SDC-002 are a file or a line that could not run or matched nothing, SDC-003 registers
# without a clock and SDC-006 ports without a delay. gatesyn only warns on them, so the recipe fails.
SYNTH_SDC_FAULTS := SDC-00[1236]

synth_env = SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(1) SYNTH_KEEP="$(2)" SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIB=$(MACRO_LIB) SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)" \
  SYNTH_DONT_USE=$(DONT_USE) SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=/opt/signoff \
  RSU_MODE=$(SYNTH_MODE)

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_SDC) $(TOOLS_DIR)/synth.tcl $(DONT_USE)
	rm -rf $(SYNTH_DIR)/stages $@
	mkdir -p $(SYNTH_DIR)
	$(call synth_env,$(SYNTH_DIR)) $(SYNTH) $(TOOLS_DIR)/synth.tcl >$(SYNTH_LOG) 2>&1 \
	  || { grep -E 'ERROR|synth.tcl:' $(SYNTH_LOG); rm -f $@; exit 1; }
	@if grep -E '$(SYNTH_SDC_FAULTS)' $(SYNTH_LOG); then \
	  echo "synth: constraint faults in $(SYNTH_LOG)"; rm -f $@; exit 1; fi
	@grep -E 'FLOW-04[012]' $(SYNTH_LOG) || true
	@cat $(SYNTH_DIR)/units.rpt

# The flat netlist names only registers by unit, so cells are counted in a second run that keeps the
# units apart. The handshake exceptions find no registers there and are dropped, which that run may
# do as it only reports.
SYNTH_UNITS    ?= rsu_input rsu_key_lane rsu_bank rsu_drain rsu_ring
SYNTH_UNIT_DIR := $(SYNTH_DIR)/units

$(SYNTH_UNIT_DIR)/units.rpt: $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_UNIT_DIR)
	$(call synth_env,$(SYNTH_UNIT_DIR),$(SYNTH_UNITS)) $(SYNTH) $(TOOLS_DIR)/synth.tcl \
	  >$(SYNTH_UNIT_DIR)/synth.log 2>&1 || { grep -E 'ERROR|synth.tcl:' $(SYNTH_UNIT_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]' $(SYNTH_UNIT_DIR)/synth.log || true
	@cat $@

synth: $(SYNTH_NETLIST)

synth-units: $(SYNTH_UNIT_DIR)/units.rpt

# EQUIVALENCE
# eqcheck refuses links and inputs in its own folder, so it runs in the real build folder with
# copies of its inputs one level down
EQ_DIR       ?= $(BUILD)/equiv
EQ_WALL      ?= 3600
EQ_CLOCKS    ?= core_clk ring_clk
EQ_LIBS      := $(LIBS_SS) $(MACRO_LIB)
EQ_SCAN_OUTS := scan_out

# Netlist after scan stitching and placement, given by the layout flow
EQ_PLACED_NETLIST ?= $(BUILD)/pnr/placed.v

eq_list = [$(subst $() ,$(comma) ,$(strip $(1)))]
comma := ,

define eq_job
	sed -e 's|@TOP@|$(SYNTH_TOP)|g' -e 's|@NETLIST@|$(2)|g' \
	    -e 's|@LIBS@|$(call eq_list,$(EQ_LIBS))|g' -e 's|@CLOCKS@|$(call eq_list,$(EQ_CLOCKS))|g' \
	    -e 's|@THREADS@|$(THREADS)|g' -e 's|@WALL@|$(EQ_WALL)|g' \
	    $(TOOLS_DIR)/eqcheck/$(1).yaml >$(EQ_DIR)/$(1)/job.yaml
endef

equiv: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/synth
	mkdir -p $(EQ_DIR)/synth/in
	cp $(SYNTH_NETLIST) $(EQ_DIR)/synth/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/synth/in/stages
	$(SYNTH) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBS)) --threads $(THREADS) \
	  --findings $(EQ_DIR)/synth/in/ref.found -o $(EQ_DIR)/synth/in/ref.v $(SYNTH_RTL)
	$(call eq_job,synth,in/netlist.v)
	cd $$(realpath $(EQ_DIR)/synth) && $(EQCHECK) --config job.yaml >eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, see $(EQ_DIR)/synth/eqcheck.log"; exit 1; fi

# Scan outputs come off both sides, and scan_en is held at 0, so only functional mode is compared
equiv-placed: $(EQ_PLACED_NETLIST)
	rm -rf $(EQ_DIR)/placed
	mkdir -p $(EQ_DIR)/placed/in
	sed -E -e '/^module $(SYNTH_TOP)\b/,/;/s/,?\s*\\?$(EQ_SCAN_OUTS)\b//' \
	       -e 's/^(\s*)output(\s.*\b$(EQ_SCAN_OUTS)\s*;)/\1wire\2/' \
	       $(EQ_PLACED_NETLIST) >$(EQ_DIR)/placed/in/netlist.v
	$(SYNTH) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBS)) --threads $(THREADS) \
	  --remove-port $(EQ_SCAN_OUTS) --findings $(EQ_DIR)/placed/in/ref.found \
	  -o $(EQ_DIR)/placed/in/ref.v $(SYNTH_RTL)
	$(call eq_job,placed,in/netlist.v)
	cd $$(realpath $(EQ_DIR)/placed) && $(EQCHECK) --config job.yaml >eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, see $(EQ_DIR)/placed/eqcheck.log"; exit 1; fi

# BAD INPUTS
# Each case must make its check fail
CASES := $(ROOT)/tests/cases

check-cases: $(DONT_USE)
	@for lib in $(CASES)/cell_list/*.lib; do \
	  if python3 $(ROOT)/scripts/cell_list.py --out $(BUILD)/cases/lib $$lib; then \
	    echo "cell list passed on $$lib"; exit 1; fi; done
	@for sdc in $(CASES)/synth/*.sdc; do \
	  if $(MAKE) --no-print-directory -f $(TOOLS_DIR)/tools.mk synth SYNTH_TOP=rsu_key_lane \
	       SYNTH_DIR=$(BUILD)/cases/synth SYNTH_SDC=$$sdc \
	       SYNTH_RTL="$(addprefix $(ROOT)/rtl/,rsu_key_lane.sv rsu_cell_index.sv rsu_hash.sv rsu_clock_gate.sv)"; then \
	    echo "synthesis passed with $$sdc"; exit 1; fi; done
	@echo "check-cases: every bad input was refused"

.PHONY: cell-list synth synth-units equiv equiv-placed check-cases
