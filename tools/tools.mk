TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT      ?= $(abspath $(TOOLS_DIR)/..)
BUILD     ?= $(ROOT)/build

ifndef LIBS_SS
include $(ROOT)/flow/config.mk
endif
ifeq ($(LAYOUT),compact)
ifndef COMPACT_BUILD
include $(ROOT)/flow/compact.mk
endif
endif
ifndef LAYOUT_DESIGN
include $(ROOT)/flow/grades.mk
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

$(APPROVED) $(DONT_USE) &: $(ROOT)/scripts/cell_list.py $(ROOT)/flow/config.mk $(CELL_LEFS)
	python3 $(ROOT)/scripts/cell_list.py --out $(LIB_OUT) $(LIBS_SS) --lef $(CELL_LEFS)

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
  RSU_MODE=$(SYNTH_MODE) RSU_DESIGN=$(LAYOUT_DESIGN) DESIGN_DIR=$(dir $(LAYOUT_DESIGN))

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_SDC) $(LAYOUT_DESIGN) $(TOOLS_DIR)/synth.tcl $(DONT_USE)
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

# Arguments: job name, netlist, and the job's folder if not $(EQ_DIR)/NAME
define eq_job
	sed -e 's|@TOP@|$(SYNTH_TOP)|g' -e 's|@NETLIST@|$(2)|g' \
	    -e 's|@LIBS@|$(call eq_list,$(EQ_LIBS))|g' -e 's|@CLOCKS@|$(call eq_list,$(EQ_CLOCKS))|g' \
	    -e 's|@THREADS@|$(THREADS)|g' -e 's|@WALL@|$(EQ_WALL)|g' \
	    $(TOOLS_DIR)/eqcheck/$(1).yaml >$(or $(3),$(EQ_DIR)/$(1))/job.yaml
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
	python3 $(ROOT)/scripts/remove_port.py $(EQ_PLACED_NETLIST) --top $(SYNTH_TOP) --port $(EQ_SCAN_OUTS) \
	  -o $(EQ_DIR)/placed/in/netlist.v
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

# ECO EQUIVALENCE
# eqcheck gives no answer on the rewired layout netlist against the RTL, nor on the release's own
# final netlist, so the proof takes two jobs. The layout job proves the rewired netlist equal to
# ECO_EQ_PLACED, the same change on the base's placed netlist, which shares its names. The RTL job
# proves that netlist equal to the patched RTL as equiv-placed does. Each job's verdict line goes to
# verdict.txt. A pass needs exit 0, EQUIVALENT in the report and in the verdict line of both jobs.
# ECO_EQ_EXPECT=differ is for a bad patch: the layout job must still pass and the RTL job must end
# with exit 1 and NOT-EQUIVALENT, its first difference at ECO_EQ_DIFFER_AT, so that a crash, a
# time-out or an open proof fails in either case.
ECO_EQ_NETLIST   ?= $(BUILD)/eco/$(ECO)/rewired.v
ECO_EQ_PLACED    ?= $(BUILD)/eco/$(ECO)/rewired_placed.v
ECO_EQ_RTL       ?= $(sort $(wildcard $(BUILD)/eco/$(ECO)/rtl/*.sv))
ECO_EQ_DIR       ?= $(BUILD)/eco/$(ECO)/equiv
ECO_EQ_EXPECT    ?= equal
ECO_EQ_DIFFER_AT ?=

eco_eq_want = $(if $(filter differ,$(ECO_EQ_EXPECT)),1 NOT-EQUIVALENT $(or $(ECO_EQ_DIFFER_AT),-),0 EQUIVALENT -)
eco_eq_report = import json, sys; report = json.load(open(sys.argv[1])); \
  first = report["comparison"]["differences"][:1]; \
  print(report["exit_code"], report["verdict"], first[0]["golden"] if first else "-")

# Arguments: job folder, then the exit, verdict and first differing output it must give
define eco_eq_run
	cd $$(realpath $(1)) && { start=$$(date +%s); $(EQCHECK) --config job.yaml >eqcheck.log 2>&1; \
	  echo $$? >exit.txt; echo $$(( $$(date +%s) - start )) >seconds.txt; }
	@cd $(1) && status=$$(cat exit.txt); \
	  verdict=$$(grep -m1 -o 'Verdict: .*' eqcheck.log) || verdict="no verdict line"; \
	  echo "$(notdir $(1)): $$verdict" | tee -a $(abspath $(ECO_EQ_DIR))/verdict.txt; \
	  report=$$(python3 -c '$(eco_eq_report)' report.json 2>/dev/null) || report="none"; \
	  echo "eco-equiv $(notdir $(1)): exit $$status after $$(cat seconds.txt) s, report $$report, expected $(2)"; \
	  [ "$$status $$report" = "$(firstword $(2)) $(2)" ] \
	    && case "$$verdict" in "Verdict: $(word 2,$(2)) (exit $(firstword $(2)))"*) true;; *) false;; esac \
	    || { echo "eco-equiv: the $(notdir $(1)) job did not end as expected, see $(1)/eqcheck.log"; exit 1; }

endef

eco-equiv:
	@for netlist in $(ECO_EQ_NETLIST) $(ECO_EQ_PLACED); do \
	  test -f $$netlist || { echo "eco-equiv: no netlist $$netlist"; exit 1; }; done
	@test -n "$(ECO_EQ_RTL)" || { echo "eco-equiv: no patched RTL"; exit 1; }
	@test -n "$(filter equal differ,$(ECO_EQ_EXPECT))" || { echo "eco-equiv: ECO_EQ_EXPECT is equal or differ"; exit 1; }
	@rm -rf $(ECO_EQ_DIR)
	@mkdir -p $(ECO_EQ_DIR)/layout/in $(ECO_EQ_DIR)/rtl/in
	python3 $(ROOT)/scripts/remove_port.py $(ECO_EQ_NETLIST) --top $(SYNTH_TOP) --port $(EQ_SCAN_OUTS) \
	  -o $(ECO_EQ_DIR)/layout/in/netlist.v
	python3 $(ROOT)/scripts/remove_port.py $(ECO_EQ_PLACED) --top $(SYNTH_TOP) --port $(EQ_SCAN_OUTS) \
	  -o $(ECO_EQ_DIR)/layout/in/placed.v
	cp $(ECO_EQ_DIR)/layout/in/placed.v $(ECO_EQ_DIR)/rtl/in/netlist.v
	$(SYNTH) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBS)) --threads $(THREADS) \
	  --remove-port $(EQ_SCAN_OUTS) --findings $(ECO_EQ_DIR)/rtl/in/ref.found \
	  -o $(ECO_EQ_DIR)/rtl/in/ref.v $(ECO_EQ_RTL) >$(ECO_EQ_DIR)/rtl/ref.log 2>&1 \
	  || { tail -5 $(ECO_EQ_DIR)/rtl/ref.log; exit 1; }
	$(call eq_job,eco,in/netlist.v,$(ECO_EQ_DIR)/layout)
	$(call eq_job,placed,in/netlist.v,$(ECO_EQ_DIR)/rtl)
	$(call eco_eq_run,$(ECO_EQ_DIR)/layout,0 EQUIVALENT -)
	$(call eco_eq_run,$(ECO_EQ_DIR)/rtl,$(eco_eq_want))

.PHONY: cell-list synth synth-units equiv equiv-placed eco-equiv check-cases

# OWN CHECKS
# Own checks run at GRADE, whose design file gives the constraints their period,
# and read the parasitics of that grade's sign-off run.
OWN_DIR    ?= $(BUILD)/own/$(GRADE)
GRADE_SPEF ?= $(BUILD)/signoff/$(GRADE)/parasitics
LAYOUT_DIR ?= $(BUILD)/pnr

# Approved cells, SLVT share and spares
SPARE_SHARE ?= 1.0
AUDIT_INPUT ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.def) $(LAYOUT_DIR)/placed.def)

cell-audit: $(APPROVED)
	python3 $(ROOT)/scripts/cell_audit.py $(AUDIT_INPUT) --approved $(APPROVED) --macro $(MACRO) --min-spares $(SPARE_SHARE)

# Clock insertion delay and skew
# One layout session runs for each mode and corner. Sign-off's parasitics are read when they
# exist for the final layout, and estimated from the placement otherwise.
CLOCK_LAYOUT   ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/route.odb \
                    $(LAYOUT_DIR)/cts.odb) \
                    $(LAYOUT_DIR)/placed.odb)
CLOCK_SPEF_DIR ?= $(if $(filter %/final.odb %/final.def,$(CLOCK_LAYOUT)),$(GRADE_SPEF))
CLOCK_SDC      ?= $(ROOT)/constraints/rsu.sdc
CLOCK_MODES    ?= func shift
CLOCK_CORNERS  ?= SS TT FF
CLOCK_LIMITS   ?= --max-insertion 350 --max-skew 80
CLOCK_OUT      ?= $(OWN_DIR)/clock

define clock_run
	@echo "clock report $(1) $(2)"
	@CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_LIBS="$(LIBS_$(2))" MACRO_LIB=$(MACRO_LIB) MACRO=$(MACRO) \
	  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEF=$(MACRO_LEF) RC_TCL=$(RC_TCL) \
	  SDC=$(CLOCK_SDC) RSU_MODE=$(1) RSU_DESIGN=$(GRADE_DESIGN) CORNER=$(2) CLOCK_NAME=core_clk \
	  CLOCK_SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$(2).spef) CLOCK_OUT=$(CLOCK_OUT)/$(1)_$(2).txt \
	  $(PNR_RUN) $(ROOT)/scripts/clock_report.tcl >$(CLOCK_OUT)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(CLOCK_OUT)/$(1)_$(2).log; exit 1; }

endef

clock-report: $(GRADE_DESIGN)
	@test -f $(CLOCK_LAYOUT) || { echo "clock-report: no layout $(CLOCK_LAYOUT)"; exit 1; }
	@rm -rf $(CLOCK_OUT)
	@mkdir -p $(CLOCK_OUT)
	@echo "clock report on $(CLOCK_LAYOUT)"
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(call clock_run,$(mode),$(corner))))
	python3 $(ROOT)/scripts/clock_judge.py $(CLOCK_LIMITS) $(foreach mode,$(CLOCK_MODES),\
	  $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_OUT)/$(mode)_$(corner).txt))

# Scan-enable tree and its slack in shift mode
# One layout session runs for each corner, with sign-off's parasitics where they exist.
SE_LAYOUT  ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/placed.odb))
SE_SPEF_DIR ?= $(if $(filter %/final.odb,$(SE_LAYOUT)),$(GRADE_SPEF))
SE_SDC     ?= $(ROOT)/constraints/rsu.sdc
SE_CORNERS ?= SS FF
SE_OUT     ?= $(OWN_DIR)/scan_enable

define scan_enable_run
	@echo "scan-enable report shift $(1)"
	@SE_LAYOUT=$(SE_LAYOUT) SE_LIBS="$(LIBS_$(1))" MACRO_LIB=$(MACRO_LIB) RC_TCL=$(RC_TCL) \
	  SDC=$(SE_SDC) RSU_MODE=shift RSU_DESIGN=$(GRADE_DESIGN) CORNER=$(1) \
	  SE_SPEF=$(if $(SE_SPEF_DIR),$(SE_SPEF_DIR)/$(1).spef) SE_OUT=$(SE_OUT)/shift_$(1).txt \
	  $(PNR_RUN) $(ROOT)/scripts/scan_enable_report.tcl >$(SE_OUT)/shift_$(1).log 2>&1 \
	  || { grep -E 'scan_enable_report|Error' $(SE_OUT)/shift_$(1).log; exit 1; }
	@grep -h scan_enable_report: $(SE_OUT)/shift_$(1).log

endef

scan-enable-report: $(GRADE_DESIGN)
	@test -f "$(SE_LAYOUT)" || { echo "scan-enable-report: no layout"; exit 1; }
	@rm -rf $(SE_OUT)
	@mkdir -p $(SE_OUT)
	$(foreach corner,$(SE_CORNERS),$(call scan_enable_run,$(corner)))

# Five worst setup endpoints at SS and hold endpoints at FF in each mode, on sign-off's parasitics
PATH_LAYOUT ?= $(LAYOUT_DIR)/final.odb
PATH_SPEF_DIR ?= $(GRADE_SPEF)
PATH_OUT    ?= $(OWN_DIR)/paths

define worst_paths_run
	@PATH_LAYOUT=$(PATH_LAYOUT) PATH_LIBS="$(LIBS_$(2))" MACRO_LIB=$(MACRO_LIB) SDC=$(ROOT)/constraints/rsu.sdc \
	  RSU_MODE=$(1) RSU_DESIGN=$(GRADE_DESIGN) CORNER=$(2) PATH_SPEF=$(PATH_SPEF_DIR)/$(2).spef PATH_OUT=$(PATH_OUT)/$(1)_$(2).txt \
	  $(PNR_RUN) $(ROOT)/scripts/worst_paths.tcl >$(PATH_OUT)/$(1)_$(2).log 2>&1 \
	  || { grep -E 'worst_paths|Error' $(PATH_OUT)/$(1)_$(2).log; exit 1; }
	@echo "worst paths $(1) $(2): $(PATH_OUT)/$(1)_$(2).txt"

endef

worst-paths: $(GRADE_DESIGN)
	@rm -rf $(PATH_OUT)
	@mkdir -p $(PATH_OUT)
	$(foreach mode,func shift,$(foreach corner,SS FF,$(call worst_paths_run,$(mode),$(corner))))

.PHONY: worst-paths

# Cell models for gate-level runs
# The kit ships Verilog models of the R flavour only, so the L and SL cells are
# renamed copies, kept in the build folder.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODEL    ?= $(ROOT)/rtl/macro/$(MACRO).sv
SIM_MODELS     := $(OWN_DIR)/models

$(SIM_MODELS)/cells.f:
	rm -rf $(SIM_MODELS)
	mkdir -p $(SIM_MODELS)
	for model in $(CELL_MODEL_DIR)/asap7sc7p5t_*.v; do \
	  name=$$(basename $$model .v); cp $$model $(SIM_MODELS)/$$name.v; \
	  for flavour in L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model >$(SIM_MODELS)/$${name}_$$flavour.v; done; done
	cp $(CELL_MODEL_DIR)/empty.v $(SIM_MODELS)/
	ls $(SIM_MODELS)/*.v >$@

GATE_SIM = $(SIM_RUN) -nospecify -f $(SIM_MODELS)/cells.f $(MACRO_MODEL)

# Outputs after reset from an unknown state
RESET_NETLISTS ?= $(SYNTH_NETLIST) $(wildcard $(LAYOUT_DIR)/final.v)
RESET_TB       ?= $(ROOT)/tests/reset_x/rsu_reset_x_tb.sv
RESET_OUT      ?= $(OWN_DIR)/reset_x

reset-x: $(SIM_MODELS)/cells.f
	@mkdir -p $(RESET_OUT)
	@status=0; for netlist in $(RESET_NETLISTS); do \
	  log=$(RESET_OUT)/$$(basename $$netlist .v).log; \
	  echo "reset-x on $$netlist"; \
	  if [ ! -f $$netlist ]; then echo "reset-x: no netlist $$netlist"; status=1; continue; fi; \
	  $(GATE_SIM) $$netlist $(RESET_TB) --top rsu_reset_x_tb >$$log 2>&1 || status=1; \
	  grep -E '^ERROR|^reset_x:' $$log | head -8; \
	done; exit $$status

# Reset check on a drain whose channel_preferred has no reset
# That mutant passes every two-state bench run. The reset bench must pass on the RTL and fail on
# the patched copy, both as RTL and as a netlist.
MUTANTS          := $(ROOT)/tests/cases/mutants
RESET_MUTANT     ?= $(MUTANTS)/drain_preferred_reset.patch
RESET_MUTANT_DIR ?= $(OWN_DIR)/mutants/reset_x
RESET_MUTANT_RTL  = $(addprefix $(RESET_MUTANT_DIR)/rtl/,$(notdir $(SYNTH_RTL)))

reset-x-mutant: $(SIM_MODELS)/cells.f
	@rm -rf $(RESET_MUTANT_DIR)
	@mkdir -p $(RESET_MUTANT_DIR)
	@cp -r $(ROOT)/rtl $(RESET_MUTANT_DIR)/rtl
	@patch -s -p1 -d $(RESET_MUTANT_DIR) <$(RESET_MUTANT)
	@echo "reset-x on the RTL"
	@$(GATE_SIM) $(SYNTH_RTL) $(RESET_TB) --top rsu_reset_x_tb >$(RESET_MUTANT_DIR)/rtl.log 2>&1; status=$$?; \
	  grep -E '^ERROR|^reset_x:' $(RESET_MUTANT_DIR)/rtl.log | head -8; exit $$status
	@echo "reset-x on the RTL with $(notdir $(RESET_MUTANT))"
	@if $(GATE_SIM) $(RESET_MUTANT_RTL) $(RESET_TB) --top rsu_reset_x_tb >$(RESET_MUTANT_DIR)/mutant.log 2>&1; then \
	  echo "reset-x passed on the RTL with $(notdir $(RESET_MUTANT))"; exit 1; fi
	@grep -E '^reset_x:' $(RESET_MUTANT_DIR)/mutant.log
	@$(MAKE) --no-print-directory -f $(TOOLS_DIR)/tools.mk synth SYNTH_RTL="$(RESET_MUTANT_RTL)" \
	  SYNTH_DIR=$(RESET_MUTANT_DIR)/synth >$(RESET_MUTANT_DIR)/synth.out 2>&1 || { tail -5 $(RESET_MUTANT_DIR)/synth.out; exit 1; }
	@echo "reset-x on the netlist with $(notdir $(RESET_MUTANT))"
	@if $(MAKE) --no-print-directory -f $(TOOLS_DIR)/tools.mk reset-x RESET_NETLISTS=$(RESET_MUTANT_DIR)/synth/rsu.v \
	     RESET_OUT=$(RESET_MUTANT_DIR)/netlist >$(RESET_MUTANT_DIR)/netlist.out 2>&1; then \
	  echo "reset-x passed on the netlist with $(notdir $(RESET_MUTANT))"; exit 1; fi
	@grep -E '^reset_x:' $(RESET_MUTANT_DIR)/netlist/rsu.log; grep -m1 -E '^ERROR' $(RESET_MUTANT_DIR)/netlist/rsu.log
	@echo "reset-x-mutant: pass on the RTL, fail on both mutated copies"

# Proof that a drain mutant changes no output
# A copy of the drain with the patch is compared with the drain by k-induction. Only a full proof
# passes, and a copy without the channel_wait term must end with a counterexample.
PROOF_RUN   ?= sby
PROOF_SBY   ?= $(ROOT)/tests/formal/drain_mutant.sby
PROOF_DIR   ?= $(OWN_DIR)/mutants/proof
PROOF_PATCH ?= $(MUTANTS)/drain_capture_term.patch
PROOF_BAD   ?= $(MUTANTS)/drain_wait_term.patch

define drain_proof
	@rm -rf $(PROOF_DIR)/$(1)
	@mkdir -p $(PROOF_DIR)/$(1)/in
	@cp $(PROOF_SBY) $(ROOT)/tests/formal/icg_blackbox.v $(ROOT)/rtl/rsu_clock_gate.sv $(ROOT)/rtl/rsu_drain.sv \
	  $(PROOF_DIR)/$(1)/in/
	@patch -s -o $(PROOF_DIR)/$(1)/patched.sv $(ROOT)/rtl/rsu_drain.sv $(2)
	@sed 's/^module rsu_drain (/module rsu_drain_mutant (/' $(PROOF_DIR)/$(1)/patched.sv >$(PROOF_DIR)/$(1)/in/rsu_drain_mutant.sv
	@echo "proof with $(notdir $(2))"
	@cd $(PROOF_DIR)/$(1)/in && $(PROOF_RUN) -f -d ../run $(notdir $(PROOF_SBY)) >../proof.log 2>&1; \
	  grep -E 'summary: (engine|successful|counterexample|Elapsed clock)|DONE' $(PROOF_DIR)/$(1)/proof.log \
	  || tail -3 $(PROOF_DIR)/$(1)/proof.log

endef

mutant-proof:
	$(call drain_proof,capture_term,$(PROOF_PATCH))
	@read result rest <$(PROOF_DIR)/capture_term/run/status && [ "$$result" = PASS ] \
	  && grep -q 'successful proof by k-induction' $(PROOF_DIR)/capture_term/proof.log \
	  || { echo "mutant-proof: no full proof with $(notdir $(PROOF_PATCH))"; exit 1; }
	$(call drain_proof,wait_term,$(PROOF_BAD))
	@read result rest <$(PROOF_DIR)/wait_term/run/status && [ "$$result" = FAIL ] \
	  || { echo "mutant-proof: no counterexample with $(notdir $(PROOF_BAD))"; exit 1; }
	@echo "mutant-proof: $(notdir $(PROOF_PATCH)) proved equivalent, $(notdir $(PROOF_BAD)) refused"
	$(call sram_proof,read_gate_open,$(SRAM_PROOF_PATCH))
	@read result rest <$(PROOF_DIR)/read_gate_open/run/status && [ "$$result" = PASS ] \
	  && grep -q 'successful proof by k-induction' $(PROOF_DIR)/read_gate_open/proof.log \
	  || { echo "mutant-proof: no full proof with $(notdir $(SRAM_PROOF_PATCH))"; exit 1; }
	$(call sram_proof,read_gate_closed,$(SRAM_PROOF_BAD))
	@read result rest <$(PROOF_DIR)/read_gate_closed/run/status && [ "$$result" = FAIL ] \
	  || { echo "mutant-proof: no counterexample with $(notdir $(SRAM_PROOF_BAD))"; exit 1; }
	@echo "mutant-proof: $(notdir $(SRAM_PROOF_PATCH)) proved equivalent, $(notdir $(SRAM_PROOF_BAD)) refused"

# Proof that the SRAM wrapper with its read gate held open has the wrapper's outputs
# The macro's read port acts only while ren_in is high, so the extra read clocks change nothing.
# The macro model is read without its port events, which only post to the testbench, and the
# copy must still hold its read port. A copy with the read gate held closed must end with a
# counterexample.
SRAM_PROOF_SBY   ?= $(ROOT)/tests/formal/sram_gate_mutant.sby
SRAM_PROOF_PATCH ?= $(ROOT)/tests/cases/gating/read_gate_open.patch
SRAM_PROOF_BAD   ?= $(MUTANTS)/sram_read_gate_closed.patch

define sram_proof
	@rm -rf $(PROOF_DIR)/$(1)
	@mkdir -p $(PROOF_DIR)/$(1)/in
	@cp $(SRAM_PROOF_SBY) $(ROOT)/tests/models/ICGx8DC_ASAP7_75t_L.sv $(ROOT)/rtl/rsu_macro_clock_gate.sv \
	  $(ROOT)/rtl/rsu_sram.sv $(PROOF_DIR)/$(1)/in/
	@sed -e '/^package /,/^endpackage/d' -e '/^  \/\/ EVENTS/,/^  \/\/ READ PORT/{/READ PORT/!d}' $(MACRO_MODEL) \
	  >$(PROOF_DIR)/$(1)/in/$(MACRO).sv
	@! grep -qE '_events|post\(' $(PROOF_DIR)/$(1)/in/$(MACRO).sv && grep -q 'posedge rclk' $(PROOF_DIR)/$(1)/in/$(MACRO).sv \
	  || { echo "mutant-proof: port events not taken cleanly out of $(MACRO_MODEL)"; exit 1; }
	@patch -s -o $(PROOF_DIR)/$(1)/patched.sv $(ROOT)/rtl/rsu_sram.sv $(2)
	@sed 's/^module rsu_sram (/module rsu_sram_mutant (/' $(PROOF_DIR)/$(1)/patched.sv >$(PROOF_DIR)/$(1)/in/rsu_sram_mutant.sv
	@echo "proof with $(notdir $(2))"
	@cd $(PROOF_DIR)/$(1)/in && $(PROOF_RUN) -f -d ../run $(notdir $(SRAM_PROOF_SBY)) >../proof.log 2>&1; \
	  grep -E 'summary: (engine|successful|counterexample|Elapsed clock)|DONE' $(PROOF_DIR)/$(1)/proof.log \
	  || tail -3 $(PROOF_DIR)/$(1)/proof.log

endef

.PHONY: reset-x-mutant mutant-proof

# Scan shift through every chain
# Without a netlist from the layout flow, one is written from the placed database.
SCAN_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/placed.v) $(OWN_DIR)/placed.v)
SCAN_LOG     ?= $(LAYOUT_DIR)/logs/place.log
SCAN_TB      ?= $(ROOT)/tests/scan/rsu_scan_tb.sv
SCAN_OUT     ?= $(OWN_DIR)/scan
SCAN_CHAINS  ?= 8

$(OWN_DIR)/placed.v: $(LAYOUT_DIR)/placed.odb
	@mkdir -p $(OWN_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) $(ROOT)/scripts/write_netlist.tcl >$(OWN_DIR)/placed_v.log 2>&1 \
	  || { tail -20 $(OWN_DIR)/placed_v.log; exit 1; }

$(SCAN_OUT)/chains.txt: $(SCAN_NETLIST) $(ROOT)/scripts/scan_chains.py
	python3 $(ROOT)/scripts/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  $(if $(wildcard $(SCAN_LOG)),--log $(SCAN_LOG)) --out $@

scan-shift: $(SCAN_OUT)/chains.txt $(SIM_MODELS)/cells.f
	@echo "scan-shift on $(SCAN_NETLIST)"
	@$(GATE_SIM) $(SCAN_NETLIST) $(SCAN_TB) --top rsu_scan_tb +chains=$(SCAN_OUT)/chains.txt \
	  >$(SCAN_OUT)/scan.log 2>&1; status=$$?; \
	  grep -E '^ERROR|^scan:' $(SCAN_OUT)/scan.log | head -24; exit $$status

# Each run even when another fails
OWN_CHECKS := cell-audit clock-report scan-enable-report reset-x scan-shift

own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(TOOLS_DIR)/tools.mk $$check || { echo "own-checks: $$check FAIL"; status=1; }; \
	done; exit $$status

# Each bad input must make its check fail, and the audit must pass a layout whose SLVT cells are fill
OWN_CASES := $(ROOT)/tests/cases

own-cases: $(APPROVED) $(SIM_MODELS)/cells.f $(SCAN_OUT)/chains.txt
	@for layout in $(OWN_CASES)/cell_audit/*; do \
	  if python3 $(ROOT)/scripts/cell_audit.py $$layout --approved $(APPROVED) --macro $(MACRO) >/dev/null 2>&1; then \
	    echo "cell audit passed on $$layout"; exit 1; fi; done
	@for layout in $(OWN_CASES)/cell_audit_pass/*; do \
	  python3 $(ROOT)/scripts/cell_audit.py $$layout --approved $(APPROVED) --macro $(MACRO) >/dev/null 2>&1 \
	    || { echo "cell audit failed on $$layout, whose logic is within the limits"; exit 1; }; done
	@if python3 $(ROOT)/scripts/cell_audit.py $(OWN_CASES)/cell_audit_pass/slvt_fill.def --approved $(APPROVED) \
	     --macro $(MACRO) --min-spares $(SPARE_SHARE) > $(OWN_DIR)/cases_spares.log 2>&1 \
	     || ! grep -q "FAIL spare instances" $(OWN_DIR)/cases_spares.log; then \
	  echo "cell audit did not refuse a layout without spares"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(TOOLS_DIR)/tools.mk clock-report CLOCK_MODES=func CLOCK_CORNERS=SS \
	     CLOCK_SDC=$(OWN_CASES)/clock_report/slew_limit.sdc CLOCK_LIMITS="--max-insertion 1 --max-skew 1" \
	     CLOCK_OUT=$(OWN_DIR)/cases/clock >/dev/null 2>&1; then \
	  echo "clock report passed with a 1 ps limit and a 5 ps clock slew limit"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(TOOLS_DIR)/tools.mk reset-x RESET_NETLISTS=$(OWN_CASES)/reset_x/rsu_unreset.sv \
	     RESET_OUT=$(OWN_DIR)/cases/reset_x >/dev/null 2>&1; then \
	  echo "reset-x passed on a design without reset"; exit 1; fi
	@if python3 $(ROOT)/scripts/scan_chains.py $(OWN_CASES)/scan/open_chain.v --chains 2 \
	     --out $(OWN_DIR)/cases/open_chain.txt >/dev/null 2>&1; then \
	  echo "chain tracing passed on an open chain"; exit 1; fi
	@if $(GATE_SIM) $(SCAN_NETLIST) $(SCAN_TB) --top rsu_scan_tb +chains=$(OWN_CASES)/scan/wrong_chains.txt \
	     >$(OWN_DIR)/cases_scan.log 2>&1; then \
	  echo "scan shift passed with wrong chain lengths and polarity"; exit 1; fi
	@mkdir -p $(OWN_DIR)/cases
	@for rule in $(OWN_CASES)/scan/*.sed; do \
	  name=$$(basename $$rule .sed); netlist=$(OWN_DIR)/cases/scan_$$name.v; log=$(OWN_DIR)/cases/scan_$$name.log; \
	  sed -f $$rule $(SCAN_NETLIST) >$$netlist || exit 1; \
	  if cmp -s $(SCAN_NETLIST) $$netlist; then echo "$$name changes nothing in $(SCAN_NETLIST)"; exit 1; fi; \
	  if $(GATE_SIM) $$netlist $(SCAN_TB) --top rsu_scan_tb +chains=$(SCAN_OUT)/chains.txt >$$log 2>&1; then \
	    echo "scan shift passed with $$name"; exit 1; fi; \
	  grep -q '^scan: macro clocks, ' $$log && grep -q '^ERROR: .*macro clock: ' $$log \
	    && ! grep -q 'scan: chain [0-9]* FAIL' $$log \
	    || { echo "scan shift refused $$name, but not for its macro clocks: $$log"; exit 1; }; \
	done
	@if $(MAKE) --no-print-directory -f $(TOOLS_DIR)/tools.mk scan-enable-report SE_CORNERS=SS \
	     SE_SDC=$(OWN_CASES)/scan_enable/held.sdc SE_OUT=$(OWN_DIR)/cases/scan_enable >/dev/null 2>&1; then \
	  echo "scan-enable report passed with scan_en held by case analysis"; exit 1; fi
	@echo "own-cases: every bad input was refused"

.PHONY: cell-audit clock-report scan-enable-report reset-x scan-shift own-checks own-cases

# TOOLS ON THE PATH
tool-check:
	@for tool in $(SYNTH) $(EQCHECK) $(firstword $(PNR_RUN)) $(firstword $(SIM_RUN)); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

.PHONY: tool-check

# ECO BENCH
# The release bench runs in the simulator under the ECO's bench top, which holds its port-level
# checkers, with the ECO's probes bound into the design. eco-bench runs both on a copy of the RTL
# with the ECO's patch. eco-bench-cases runs the checkers alone on the release RTL, where they must be the
# only part to fail while the release bench passes. Then both run on copies of the patched RTL with
# each bad input of tests/cases/eco patched on top, where every error must come from the probes.
ECO             ?= trial
ECO_SRC         ?= $(ROOT)/eco/$(ECO)
ECO_PATCH       ?= $(ECO_SRC)/rtl.patch
ECO_OUT         ?= $(BUILD)/eco/$(ECO)/sim
ECO_RUNS        ?= reset_core:8 reset_both:10 flush:6
ECO_CASE_RUNS   ?= reset_both:10
ECO_PROBE_CASES ?= $(sort $(wildcard $(ROOT)/tests/cases/eco/$(ECO)_*.patch))
ECO_ICG         := $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tests/models/ICGx8DC_ASAP7_75t_L.sv
ECO_TB          := $(ROOT)/tb/rsu_tb_pkg.sv $(ROOT)/tb/rsu_tb.sv
ECO_TOP         ?= rsu_$(ECO)_tb
ECO_CHECK       := $(sort $(wildcard $(ECO_SRC)/bench/*.sv))
ECO_PROBE       := $(sort $(wildcard $(ECO_SRC)/probe/*.sv))

# Poppy reports $error as "ERROR: FILE:LINE: message" and exits 1, while a failing release bench
# prints BENCH FAIL, so both are read. Each part's closing line shows that it was bound and ran to
# the end. Arguments: RTL folder, part files, runs, log folder, pass condition, failure text.
define eco_runs
	@mkdir -p $(4)
	@status=0; for run in $(3); do \
	  test=$${run%:*}; seed=$${run#*:}; log=$(4)/$$test-$$seed.log; \
	  cd $(ROOT) && $(SIM_RUN) $(1)/*.sv $(ECO_ICG) $(MACRO_MODEL) $(ECO_TB) $(2) \
	    --top $(ECO_TOP) --timescale 1ns/1ps +test=$$test +seed=$$seed >$$log 2>&1; code=$$?; \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  errors=$$(grep -c '^ERROR:' $$log); \
	  check=$$(grep -c '^ERROR: [^ ]*: $(ECO): ' $$log); probe=$$(grep -c '^ERROR: [^ ]*: $(ECO) probe: ' $$log); \
	  echo "$$test seed $$seed: exit $$code, $${bench:-no verdict}, $$errors errors ($$check checker, $$probe probe)"; \
	  grep '^ERROR:' $$log | sed -E 's/^ERROR: [^ ]*: //; s/[0-9]+/N/g' | sort | uniq -c; \
	  grep -E '^$(ECO)( probe)?: ' $$log; \
	  closing=$$(grep -cE '^$(ECO)( probe)?: [0-9]+ resets' $$log); \
	  if [ $$closing -ne $(if $(filter $(ECO_PROBE),$(2)),2,1) ] || ! { $(5); }; then \
	    echo "$@: $(strip $(6)), see $$log"; status=1; fi; \
	done; exit $$status
endef

eco-rtl:
	@test -f $(ECO_PATCH) || { echo "eco-rtl: no patch $(ECO_PATCH)"; exit 1; }
	@rm -rf $(ECO_OUT)/rtl
	@mkdir -p $(ECO_OUT)
	@cp -r $(ROOT)/rtl $(ECO_OUT)/rtl
	@patch -s -p1 -d $(ECO_OUT) <$(ECO_PATCH)

eco-parts:
	@test -n "$(ECO_CHECK)" || { echo "$(ECO): no checker in $(ECO_SRC)/bench"; exit 1; }
	@test -n "$(ECO_PROBE)" || { echo "$(ECO): no probe in $(ECO_SRC)/probe"; exit 1; }

eco-bench: eco-rtl eco-parts
	$(call eco_runs,$(ECO_OUT)/rtl,$(ECO_CHECK) $(ECO_PROBE),$(ECO_RUNS),$(ECO_OUT)/runs,\
	  [ $$code -eq 0 ] && [ "$$bench" = "BENCH PASS" ] && [ $$errors -eq 0 ],failed)
	@echo "eco-bench: $(ECO) passed $(words $(ECO_RUNS)) runs"

define eco_probe_case
	@rm -rf $(ECO_OUT)/cases/$(1)
	@mkdir -p $(ECO_OUT)/cases/$(1)
	@cp -r $(ECO_OUT)/rtl $(ECO_OUT)/cases/$(1)/rtl
	@patch -s -p1 -d $(ECO_OUT)/cases/$(1) <$(2)
	@echo "checkers and probes on the patched RTL with $(notdir $(2))"
	$(call eco_runs,$(ECO_OUT)/cases/$(1)/rtl,$(ECO_CHECK) $(ECO_PROBE),$(ECO_CASE_RUNS),$(ECO_OUT)/cases/$(1),\
	  [ $$code -ne 0 ] && [ $$probe -gt 0 ] && [ $$probe -eq $$errors ],not refused by the probes alone)

endef

eco-bench-cases: eco-rtl eco-parts
	@test -n "$(ECO_PROBE_CASES)" || { echo "eco-bench-cases: no case in $(ROOT)/tests/cases/eco"; exit 1; }
	@echo "checkers on the release RTL"
	$(call eco_runs,$(ROOT)/rtl,$(ECO_CHECK),$(ECO_CASE_RUNS),$(ECO_OUT)/cases/release,\
	  [ $$code -ne 0 ] && [ "$$bench" = "BENCH PASS" ] && [ $$check -gt 0 ] && [ $$check -eq $$errors ],\
	  not refused by the checkers alone)
	$(foreach case,$(ECO_PROBE_CASES),$(call eco_probe_case,$(basename $(notdir $(case))),$(case)))
	@echo "eco-bench-cases: the $(ECO) checkers refused the release RTL, the probes $(notdir $(ECO_PROBE_CASES))"

.PHONY: eco-rtl eco-parts eco-bench eco-bench-cases

# WORKLOAD FIGURE OVER SEEDS AND PERIODS
# The release bench's workload run at every seed of BENCH_SEEDS and core period of BENCH_PERIODS,
# BENCH_JOBS side by side. Each run leaves its log and exit status whatever its outcome, so that the
# judge sees a failed run. Poppy compiles in threads of its own, which are capped as well.
BENCH_SEEDS   ?= 1 2 3 4 5 6 7 8
BENCH_PERIODS ?= 0.909 0.833
BENCH_GOAL    ?= 3500
BENCH_JOBS    ?= 4
BENCH_THREADS ?= 1
BENCH_OUT     ?= $(OWN_DIR)/bench_seeds
BENCH_TB      ?= $(ROOT)/tb/rsu_tb.sv
BENCH_FILES   := $(SYNTH_RTL) $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tests/models/ICGx8DC_ASAP7_75t_L.sv $(MACRO_MODEL) \
                 $(ROOT)/tb/rsu_tb_pkg.sv $(abspath $(BENCH_TB))
BENCH_LOGS    := $(foreach period,$(BENCH_PERIODS),$(foreach seed,$(BENCH_SEEDS),$(BENCH_OUT)/runs/$(period)_$(seed).log))
BENCH_CASES   := $(sort $(wildcard $(ROOT)/tests/cases/bench_seeds/*/))

$(BENCH_OUT)/runs/%.log:
	@mkdir -p $(@D)
	@echo "workload seed $(lastword $(subst _, ,$*)) at $(firstword $(subst _, ,$*)) ns"
	@cd $(ROOT) && $(SIM_RUN) --build-threads $(THREADS) $(BENCH_FILES) --top rsu_tb --timescale 1ns/1ps \
	  +test=workload +seed=$(lastword $(subst _, ,$*)) +period_ns=$(firstword $(subst _, ,$*)) >$(abspath $@) 2>&1; \
	  echo $$? >$(abspath $(@:.log=.exit))

bench-seeds:
	@rm -rf $(BENCH_OUT)
	@$(MAKE) --no-print-directory -f $(TOOLS_DIR)/tools.mk -j $(BENCH_JOBS) THREADS=$(BENCH_THREADS) $(BENCH_LOGS)
	python3 $(ROOT)/scripts/bench_seeds.py $(BENCH_OUT)/runs --periods $(BENCH_PERIODS) --seeds $(BENCH_SEEDS) \
	  --goal $(BENCH_GOAL) --csv $(BENCH_OUT)/figures.csv

# Each case folder holds the runs of seed 1 at 0.909 ns and, in expect.txt, the fault it must be refused for
bench-seeds-cases:
	@test -n "$(BENCH_CASES)" || { echo "bench-seeds-cases: no case in $(ROOT)/tests/cases/bench_seeds"; exit 1; }
	@mkdir -p $(OWN_DIR)/cases/bench_seeds
	@for case in $(BENCH_CASES); do \
	  name=$$(basename $$case); out=$(OWN_DIR)/cases/bench_seeds/$$name.txt; \
	  if python3 $(ROOT)/scripts/bench_seeds.py $$case --periods 0.909 --seeds 1 --goal 3500 --no-model \
	       >$$out 2>&1; then \
	    echo "bench-seeds passed on $$name"; exit 1; fi; \
	  grep -qF "$$(cat $$case/expect.txt)" $$out || { echo "bench-seeds refused $$name for another fault:"; cat $$out; exit 1; }; \
	  echo "$$name: refused, $$(cat $$case/expect.txt)"; \
	done
	@echo "bench-seeds-cases: every bad input was refused"

.PHONY: bench-seeds bench-seeds-cases

# SRAM PORT ACTIVITY
# The power check's run of the release bench (design.json's first bench run, whose window [power]
# names) under a top that counts each bank's SRAM port edges in that window, at each grade's period
# from its design file. SRAM_REPORT_DIR/SRAM_REPORT_PREFIXGRADE, where it holds a power run of the
# ungated layout, adds the block's power with gated ports.
SRAM_TEST          ?= workload
SRAM_SEED          ?= 1
SRAM_OUT           ?= $(BUILD)/power/sram_activity
SRAM_REPORT_DIR    ?= $(BUILD)/signoff
SRAM_REPORT_PREFIX ?=
SRAM_FILES         := $(BENCH_FILES) $(ROOT)/tests/power/rsu_sram_activity_tb.sv

sram_report = $(wildcard $(SRAM_REPORT_DIR)/$(SRAM_REPORT_PREFIX)$(1)/report.json)

define sram_run
	@echo "sram activity: $(SRAM_TEST) seed $(SRAM_SEED), grade $(1)"
	@period=$$(python3 $(ROOT)/scripts/sram_activity.py period $(call grade_design,$(1))) || exit 1; \
	  cd $(ROOT) && $(SIM_RUN) --build-threads $(THREADS) $(SRAM_FILES) --top rsu_sram_activity_tb \
	    --timescale 1ns/1ps +test=$(SRAM_TEST) +seed=$(SRAM_SEED) +period_ns=$$period >$(SRAM_OUT)/$(1).log 2>&1; \
	  echo $$? >$(SRAM_OUT)/$(1).exit

endef

sram-activity: $(foreach grade,$(GRADES),$(call grade_design,$(grade)))
	@rm -rf $(SRAM_OUT)
	@mkdir -p $(SRAM_OUT)
	$(foreach grade,$(GRADES),$(call sram_run,$(grade)))
	python3 $(ROOT)/scripts/sram_activity.py report --lib $(MACRO_LIB) --macro $(MACRO) \
	  --test $(SRAM_TEST) --seed $(SRAM_SEED) --csv $(SRAM_OUT)/activity.csv \
	  $(foreach grade,$(GRADES),--grade $(grade) $(SRAM_OUT)/$(grade).log $(call grade_design,$(grade)) \
	    $(if $(call sram_report,$(grade)),--power $(grade) $(call sram_report,$(grade)) $(ROOT)/signoff/$(grade).limits.toml))

.PHONY: sram-activity
# GATED SRAM PORT CLOCKS
# The locked bench runs its workload on copies of the RTL. The release copy must pass clean. Each
# case in GATING_CASES (patch name and assertion) patches its copy, and every concurrent assertion
# that fails there must be the named one. A case passes only on exit 1 with the bench's verdict
# printed, so a compile error, a crash or a run that stopped early fails like a clean run.
GATING_CASES ?= read_gate_open:read_clock_follows_enable write_gate_closed:write_clock_follows_enable
GATING_DIR   ?= $(ROOT)/tests/cases/gating
GATING_RUN   ?= +test=workload +seed=1
GATING_OUT   ?= $(BUILD)/cases/gating
GATING_FILES := $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tests/models/ICGx8DC_ASAP7_75t_L.sv $(MACRO_MODEL) \
                $(ROOT)/tb/rsu_tb_pkg.sv $(ROOT)/tb/rsu_tb.sv

# Arguments: case name, patch, assertion. The release run has neither patch nor assertion.
define gating_run
	@rm -rf $(GATING_OUT)/$(1)
	@mkdir -p $(GATING_OUT)/$(1)
	@cp -r $(ROOT)/rtl $(GATING_OUT)/$(1)/rtl
	$(if $(2),@patch -s -p1 -d $(GATING_OUT)/$(1) <$(2) || { echo "$@: $(notdir $(2)) does not apply"; exit 1; }
	@if diff -rq $(ROOT)/rtl $(GATING_OUT)/$(1)/rtl >/dev/null; then echo "$@: $(notdir $(2)) changes nothing"; exit 1; fi)
	@log=$(GATING_OUT)/$(1)/sim.log; \
	  cd $(ROOT) && $(SIM_RUN) --build-threads $(THREADS) $(GATING_OUT)/$(1)/rtl/*.sv $(GATING_FILES) \
	    --top rsu_tb --timescale 1ns/1ps $(GATING_RUN) >$$log 2>&1; code=$$?; \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  failed=$$(grep -c '\[ProcAssertFail\]' $$log); \
	  named=$$(grep -A1 '\[ProcAssertFail\]' $$log | grep -cE 'Scope: [^ ]*\.u_sram\.$(or $(3),-)$$'); \
	  banks=$$(grep -A1 '\[ProcAssertFail\]' $$log | grep -oE 'g_bank\[[0-9]+\][^ ]*\.u_sram\.$(or $(3),-)$$' | sort -u | wc -l); \
	  echo "$(1): exit $$code, $${bench:-no verdict}, $$failed assertion failures, $(if $(3),$$named of them $(3) in $$banks banks,$$(grep -c '^ERROR' $$log) errors)"; \
	  grep -A1 '\[ProcAssertFail\]' $$log | grep -oE 'Scope: .*' | sed -E 's/g_bank\[[0-9]+\]/g_bank[N]/' | sort | uniq -c; \
	  $(if $(3),[ $$code -eq 1 ] && [ -n "$$bench" ] && [ $$named -gt 0 ] && [ $$named -eq $$failed ],\
	    [ $$code -eq 0 ] && [ "$$bench" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log) \
	  || { echo "$@: $(1) $(if $(3),did not fail on $(3) alone,did not pass clean), see $$log"; exit 1; }

endef

gating-cases:
	@test -n "$(GATING_CASES)" || { echo "gating-cases: no case"; exit 1; }
	$(call gating_run,release,,)
	$(foreach case,$(GATING_CASES),$(call gating_run,$(firstword $(subst :, ,$(case))),\
	  $(GATING_DIR)/$(firstword $(subst :, ,$(case))).patch,$(lastword $(subst :, ,$(case)))))
	@echo "gating-cases: the release RTL ran clean, and each case failed on its own assertion"

.PHONY: gating-cases
