# METAL-ONLY ECO
# eco/NAME holds the RTL change (rtl.patch), the same change on spare cells
# (patch.txt) and the checks that the bench adds (bench/*.sv). The patch is
# applied to the released layout ECO_BASE (.odb and .def), and every result
# goes to build/eco/NAME. LAYOUT=compact takes the derivative's layout, its
# record and its patch (patch_compact.txt), with results in build/compact/eco.
ECO         ?= trial
ECO_CHANGE  ?= eco/$(ECO)
ECO_DIR     ?= build/eco/$(ECO)
ECO_BASE    ?= $(PNR_DIR)/final
ECO_LEFS    := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)
ECO_RTL     := $(addprefix $(ECO_DIR)/rtl/,$(notdir $(wildcard rtl/*.sv)))
ECO_BENCH   := $(sort $(wildcard $(ECO_CHANGE)/bench/*.sv))
ECO_GATES   ?= $(ECO_CHANGE)/patch.txt
ECO_CONFIG  ?= signoff/rsu_eco.toml

.PHONY: eco eco-synth eco-cases eco-equiv-cases

eco: eco-synth $(ECO_DIR)/design.json $(ECO_DIR)/final.gds $(ECO_DIR)/eco_report.txt

# PATCHED RTL AND DESIGN FILE
$(ECO_RTL) &: $(wildcard rtl/*.sv) $(ECO_CHANGE)/rtl.patch
	@rm -rf $(ECO_DIR)/rtl
	@mkdir -p $(ECO_DIR)/rtl
	cp rtl/*.sv $(ECO_DIR)/rtl/
	patch -s -p1 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_CHANGE)/rtl.patch

$(ECO_DIR)/design.json: scripts/eco_design.py $(LAYOUT_DESIGN) $(ECO_RTL) $(ECO_BENCH)
	python3 scripts/eco_design.py --design $(LAYOUT_DESIGN) --rtl $(ECO_DIR)/rtl --bench $(ECO_BENCH) \
	  $(if $(ECO_BENCH),--bench-top $(ECO_TOP)) --out $@

# Synthesis decides for itself whether the netlist is out of date.
eco-synth: $(ECO_DIR)/synth/rsu.v

$(ECO_DIR)/synth/rsu.v: $(ECO_RTL) FORCE
	@$(MAKE) --no-print-directory -f $(TOOLS_DIR)/tools.mk synth SYNTH_RTL="$(ECO_RTL)" SYNTH_DIR=$(ECO_DIR)/synth

# BASE CHECK
# The base must be the released layout: its DEF's checksum must equal the one
# that the release recorded in runs/, or a rebuilt base, from a changed tool or
# kit, would take the patch without a word. `make release-checksum` writes the
# record from the layout in $(PNR_DIR).
RELEASE_RECORD  := runs/release_17.sha256
ECO_BASE_RECORD ?= $(RELEASE_RECORD)

$(ECO_DIR)/base_check.txt: scripts/base_checksum.py $(ECO_BASE_RECORD) $(ECO_BASE).def
	@mkdir -p $(ECO_DIR)
	python3 scripts/base_checksum.py check --record $(ECO_BASE_RECORD) --def $(ECO_BASE).def > $@ \
	  || { cat $@; rm -f $@; exit 1; }
	@cat $@

release-checksum: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	@test "$(LAYOUT)" = release || { echo "release-checksum: the derivative's record is written by compact-checksum"; exit 1; }
	python3 scripts/base_checksum.py record --record $(RELEASE_RECORD) --def $(PNR_DIR)/final.def \
	  --gds $(PNR_DIR)/final.gds --commit $$(git rev-parse --short HEAD)

.PHONY: release-checksum

# PATCH CHECK
$(ECO_DIR)/patch.tcl $(ECO_DIR)/summary.txt &: scripts/eco_patch.py $(ECO_GATES) $(ECO_BASE).def \
  $(ECO_DIR)/base_check.txt
	@rm -f $(ECO_DIR)/patch.tcl $(ECO_DIR)/summary.txt
	@mkdir -p $(ECO_DIR)
	python3 scripts/eco_patch.py --def $(ECO_BASE).def --lef $(ECO_LEFS) --patch $(ECO_GATES) \
	  --tcl $(ECO_DIR)/patch.tcl --summary $(ECO_DIR)/summary.txt

# REWIRED NETLIST
# The patch is applied to the base database in a session of its own, and the
# netlist it gives must be proved equal to the patched RTL before routing.
ECO_REWIRE_LOG = $(ECO_DIR)/logs/eco_rewire.log
eco_env = $(PNR_ENV) PNR_DIR=$(ECO_DIR) ECO_DB=$(ECO_BASE).odb ECO_PATCH=$(ECO_DIR)/patch.tcl \
  ECO_SUMMARY=$(ECO_DIR)/summary.txt

$(ECO_DIR)/rewired.v: $(FLOW_DIR)/eco_rewire.tcl $(FLOW_DIR)/eco_apply.tcl $(ECO_BASE).odb $(ECO_DIR)/patch.tcl \
  $(ECO_DIR)/summary.txt
	@mkdir -p $(ECO_DIR)/logs
	@echo "$(PNR_RUN) $(FLOW_DIR)/eco_rewire.tcl"
	@$(eco_env) $(PNR_RUN) $(FLOW_DIR)/eco_rewire.tcl > $(ECO_REWIRE_LOG) 2>&1 \
	  || { tail -25 $(ECO_REWIRE_LOG); rm -f $@; exit 1; }
	@grep '^eco_rewire:' $(ECO_REWIRE_LOG)

# The same change on the base's placed netlist, which the proof passes through.
# Repair after placement rebuilds buffer and inverter chains under new names,
# so each net of the patch is followed back to its source cell in the base
# netlist and taken from there. A claimed spare flop takes the name of the
# register that the ECO's synthesis adds.
ECO_BASE_PLACED ?= $(PNR_DIR)/placed.v

$(ECO_DIR)/rewired_placed.v: scripts/eco_placed_patch.py $(ECO_GATES) $(ECO_BASE).v $(ECO_BASE_PLACED) \
  $(ECO_DIR)/synth/rsu.v $(ECO_DIR)/base_check.txt
	python3 scripts/eco_placed_patch.py --final $(ECO_BASE).v --placed $(ECO_BASE_PLACED) --patch $(ECO_GATES) \
	  --synthesis $(ECO_DIR)/synth/rsu.v -o $@ || { rm -f $@; exit 1; }

# EQUIVALENCE
# The equivalence tool's run is the tools include's eco-equiv. It prints the
# verdict of each job and keeps them in equiv/verdict.txt, and only a proof is
# copied to equiv.txt, on which routing waits.
$(ECO_DIR)/equiv.txt: $(ECO_DIR)/rewired.v $(ECO_DIR)/rewired_placed.v $(ECO_RTL)
	@rm -f $@
	@$(MAKE) --no-print-directory -f $(TOOLS_DIR)/tools.mk eco-equiv ECO_EQ_NETLIST=$(ECO_DIR)/rewired.v \
	  ECO_EQ_PLACED=$(ECO_DIR)/rewired_placed.v ECO_EQ_RTL="$(ECO_RTL)" ECO_EQ_DIR=$(ECO_DIR)/equiv
	@cp $(ECO_DIR)/equiv/verdict.txt $@

# ROUTING
# If the router finds a pin without access (DRT-1231), which happens on nets
# the patch did not touch, those nets lose their wires too and the stage runs
# once more. A result with routing violations is not kept.
ECO_LOG = $(ECO_DIR)/logs/metal_eco.log

$(ECO_DIR)/final.odb: $(FLOW_DIR)/metal_eco.tcl $(FLOW_DIR)/eco_apply.tcl $(STAGE_INPUTS) $(ECO_BASE).odb \
  $(ECO_DIR)/patch.tcl $(ECO_DIR)/summary.txt $(ECO_DIR)/equiv.txt
	@mkdir -p $(ECO_DIR)/logs
	@echo "$(PNR_RUN) $(FLOW_DIR)/metal_eco.tcl"
	@$(eco_env) ECO_REROUTE= $(PNR_RUN) $(FLOW_DIR)/metal_eco.tcl > $(ECO_LOG) 2>&1 || { \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOG) | sort -u | paste -sd ' '); \
	  if [ -z "$$pins" ]; then tail -25 $(ECO_LOG); exit 1; fi; \
	  echo "metal_eco: no access point on $$pins, rerouting their nets as well"; \
	  mv $(ECO_LOG) $(ECO_DIR)/logs/metal_eco_first.log; \
	  $(eco_env) ECO_REROUTE="$$pins" $(PNR_RUN) $(FLOW_DIR)/metal_eco.tcl > $(ECO_LOG) 2>&1 \
	    || { tail -25 $(ECO_LOG); exit 1; }; }
	@grep '^metal_eco:' $(ECO_LOG)
	@grep 'Number of violations' $(ECO_LOG) | tail -1
	@grep -A1 -E '^metal_eco (setup|hold)' $(ECO_LOG) | grep 'worst slack'
	@test -f $(ECO_DIR)/reports/metal_eco_drc.rpt || { echo "metal_eco: no routing report"; rm -f $@; exit 1; }
	@if grep -q '^violation type' $(ECO_DIR)/reports/metal_eco_drc.rpt; then \
	  echo "metal_eco: $$(grep -c '^violation type' $(ECO_DIR)/reports/metal_eco_drc.rpt) routing violations"; \
	  rm -f $@; exit 1; fi
	@cmp -s $(ECO_DIR)/rewired.v $(ECO_DIR)/final.v \
	  || { echo "metal_eco: the routed netlist is not the proved one, $(ECO_DIR)/rewired.v"; rm -f $@; exit 1; }

$(ECO_DIR)/final.def: $(ECO_DIR)/final.odb
	@test -f $@

$(ECO_DIR)/final.gds: $(FLOW_DIR)/merge_gds.py $(ECO_DIR)/final.def
	$(call merge_gds,$(ECO_DIR)/final.def,$@,$(ECO_DIR)/logs/gds.log)

# REPORT
# The report fails on rewired nets other than those of the patch. Moved
# cells and changed masks are sign-off's to judge, under [frozen].
$(ECO_DIR)/eco_report.txt: scripts/eco_report.py $(ECO_BASE).def $(ECO_DIR)/final.def $(ECO_DIR)/summary.txt
	python3 scripts/eco_report.py --base $(ECO_BASE).def --eco $(ECO_DIR)/final.def --tech-lef $(TECH_LEF) \
	  --summary $(ECO_DIR)/summary.txt --out $@ || { rm -f $@; exit 1; }
	@cat $@

# BAD PATCHES
# Each must be refused for its own fault and at its own line, and the good
# patch accepted. The report must fail on the good patch's layout with one
# more net rewired than the patch lists.
ECO_CASES     := tests/cases/eco
ECO_CASES_OUT := build/cases/eco

define eco_case
	@if python3 scripts/eco_patch.py --def $(ECO_CASES)/block.def --lef $(ECO_LEFS) --patch $(ECO_CASES)/$(1).txt \
	     > $(ECO_CASES_OUT)/$(1).log 2>&1; then echo "eco_patch accepted $(1)"; exit 1; fi
	@grep -q '^REFUSED line $(2)' $(ECO_CASES_OUT)/$(1).log \
	  || { echo "eco_patch refused $(1) without 'REFUSED line $(2)'"; cat $(ECO_CASES_OUT)/$(1).log; exit 1; }

endef

eco-cases:
	@rm -rf $(ECO_CASES_OUT)
	@mkdir -p $(ECO_CASES_OUT)
	@python3 scripts/eco_patch.py --def $(ECO_CASES)/block.def --lef $(ECO_LEFS) --patch $(ECO_CASES)/good.txt \
	  --tcl $(ECO_CASES_OUT)/good.tcl --summary $(ECO_CASES_OUT)/good.txt > $(ECO_CASES_OUT)/good.log 2>&1 \
	  || { echo "eco_patch refused the good patch"; cat $(ECO_CASES_OUT)/good.log; exit 1; }
	@grep -q '^net eco_gated$$' $(ECO_CASES_OUT)/good.txt && grep -q 'dbNet_create' $(ECO_CASES_OUT)/good.tcl \
	  || { echo "eco_patch wrote no new net for the good patch"; exit 1; }
	$(call eco_case,not_spare,1: not a free spare: u_nand is not a spare cell)
	$(call eco_case,used_spare,2: not a free spare: input spare_c1_inv0/A is on din)
	$(call eco_case,base_layer,2: base-layer change)
	$(call eco_case,two_drivers,4: net n_nand has two drivers)
	$(call eco_case,unclaimed_pin,1: .* is a pin of an unclaimed spare)
	$(call eco_case,output_pin,1: u_inv/Y is an output pin of a cell that is not a claimed spare)
	$(call eco_case,supply_net,2: VDD is a supply net)
	$(call eco_case,port,1: port scan_out cannot be rewired)
	$(call eco_case,unused_spare,1: claimed spare spare_c1_nand2_0 is unused: its output Y is on no net)
	$(call eco_case,no_driver,3: net eco_floating has a load without a driver)
	$(call eco_case,pin_on_net,2: u_nand/A is already on net din)
	$(call eco_case,open_input,2: input u_inv/A is left open)
	@if python3 scripts/eco_report.py --base $(ECO_CASES)/block.def --eco $(ECO_CASES)/stray_net.def \
	     --tech-lef $(TECH_LEF) --summary $(ECO_CASES_OUT)/good.txt --out $(ECO_CASES_OUT)/stray_net.txt \
	     > $(ECO_CASES_OUT)/stray_net.log 2>&1; then echo "eco_report passed a stray rewired net"; exit 1; fi
	@grep -q '^eco_report: rewired nets differ from the patch summary: .*n_stray' $(ECO_CASES_OUT)/stray_net.log \
	  || { echo "eco_report refused stray_net without naming n_stray"; cat $(ECO_CASES_OUT)/stray_net.log; exit 1; }
	@python3 scripts/base_checksum.py check --record $(ECO_CASES)/base_record.txt --def $(ECO_CASES)/block.def \
	  > $(ECO_CASES_OUT)/base_same.log 2>&1 || { echo "base_checksum refused the recorded base"; \
	  cat $(ECO_CASES_OUT)/base_same.log; exit 1; }
	@if python3 scripts/base_checksum.py check --record $(ECO_CASES)/base_record.txt --def $(ECO_CASES)/stray_net.def \
	     > $(ECO_CASES_OUT)/base_changed.log 2>&1; then echo "base_checksum passed a changed base"; exit 1; fi
	@grep -q '^base_checksum: REFUSED DEF .*stray_net.def is not the released block.def' $(ECO_CASES_OUT)/base_changed.log \
	  || { echo "base_checksum refused the changed base for another reason"; cat $(ECO_CASES_OUT)/base_changed.log; exit 1; }
	@echo "eco-cases: the good patch was accepted, every bad one refused, the stray net found and the changed base refused"

# BAD PATCH FOR THE EQUIVALENCE STAGE
# The first trial patch on the 1.3 layout took net1390, the output enable
# itself there, for its inverse, and failed sign-off at rec_ready. Rewired
# onto the release database, it must be refused as not equivalent to the
# trial's RTL, with the difference at rec_ready. The trial's own patch is
# proved by every make eco, which CI leaves out for its time. The case needs
# the release layout in $(PNR_DIR).
ECO_EQ_CASES_OUT := build/cases/eco_equiv
ECO_EQ_BAD       := $(ECO_EQ_CASES_OUT)/net1390

eco-equiv-cases:
	@rm -rf $(ECO_EQ_CASES_OUT)
	@$(MAKE) --no-print-directory ECO=trial ECO_DIR=$(ECO_EQ_BAD) ECO_GATES=$(ECO_CASES)/trial_net1390.txt \
	  $(ECO_EQ_BAD)/rewired.v $(ECO_EQ_BAD)/rewired_placed.v
	@$(MAKE) --no-print-directory -f $(TOOLS_DIR)/tools.mk eco-equiv ECO_EQ_NETLIST=$(ECO_EQ_BAD)/rewired.v \
	  ECO_EQ_PLACED=$(ECO_EQ_BAD)/rewired_placed.v ECO_EQ_DIR=$(ECO_EQ_BAD)/equiv \
	  ECO_EQ_RTL="$(addprefix $(ECO_EQ_BAD)/rtl/,$(notdir $(wildcard rtl/*.sv)))" \
	  ECO_EQ_EXPECT=differ ECO_EQ_DIFFER_AT=rec_ready
	@echo "eco-equiv-cases: the net1390 patch was refused at rec_ready"
