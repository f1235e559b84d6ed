ifndef LIBS_SS
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
endif
ifndef LAYOUT_DESIGN
include $(dir $(lastword $(MAKEFILE_LIST)))grades.mk
endif

FLOW_DIR ?= flow
PNR_DIR  ?= build/pnr
NETLIST  ?= build/synth/rsu.v
SDC      ?= constraints/rsu.sdc
DONT_USE_FILE ?= build/lib/dont_use.txt

# FLOORPLAN
# The release keeps the outline that chip integration reserves, 400 rows in a
# 170.1 x 113.4 um die, and the utilisation target checks what fills it.
CORE_ROWS      ?= 400
CORE_UTIL      ?= 52
UTIL_TOLERANCE ?= 1.0
CORE_ASPECT    ?= 1.5
DIE_MARGIN     ?= 2.7
MACRO_HALO     ?= 2.0
MACRO_CHANNEL  ?= 18

# POWER GRID
MESH_WIDTH  ?= 1.6
MESH_PITCH  ?= 10.8
MESH_OFFSET ?= 2.7
RAIL_STRAP_PITCH ?= 5.4

# SCAN
# Reset synchronisers keep both stages and signal synchronisers their first
# stage as plain flops. The patterns match the flat instance names.
SCAN_KEEP        ?= *reset_sync*stage1* *reset_sync*stage2* *sync*stage1*
SCAN_CORE_CHAINS ?= 7
SCAN_RING_CHAIN  ?= 7

# SPARE CELLS
SPARE_MIX     ?= $(FLOW_DIR)/spares.cfg
SPARE_COLUMNS ?= 8
SPARE_ROWS    ?= 5
SPARE_TIE_LOW  ?= TIELOx1_ASAP7_75t_L
SPARE_TIE_HIGH ?= TIEHIx1_ASAP7_75t_L
# The ring unit's flops sit east of the last macro column and north of the
# channel, where clusters give one of their flops to ring_clk.
SPARE_RING_AREA ?= 136.3 75.1 167.4 110.7

# PLACEMENT
PLACE_DENSITY  ?= 0.60
PORT_BUFFER    ?= BUFx2_ASAP7_75t_R
SIGNAL_LAYERS  ?= M2-M7
TOP_SIGNAL_LAYER ?= M7
SUPPLY_LAYERS  ?= M8 M9

# CLOCK TREE
CLOCK_WIRE_LAYER    ?= M5
CLOCK_ROOT_BUFFER   ?= BUFx24_ASAP7_75t_L
CLOCK_BUFFERS       ?= BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CLOCK_MAX_SKEW      ?= 25
CLOCK_CLUSTER_SIZE  ?= 30
CLOCK_CLUSTER_DIAMETER ?= 50
MACRO_CLOCK_BUFFER  ?= BUFx12_ASAP7_75t_L
MACRO_BUFFER_DELAY  ?= 25
MACRO_GATE_DELAY    ?= 40
MACRO_CLOCK_ADVANCE ?= 5
MACRO_EARLY_LIMIT   ?= 10
SETUP_MARGIN        ?= 40
# Scan links between registers of neighbouring drain words end 2 to 4 ps
# nearer the +9.3 ps hold goal in sign-off than in the flow, so the repair
# keeps 16 ps.
HOLD_MARGIN         ?= 16

# ROUTING
GRT_ADJUSTMENT   ?= 0.3
ROUTE_ITERATIONS ?= 64

# FINISH
# FINISH_FROM=timing_eco finishes the timing ECO's database instead of the routed one
FINISH_FROM ?= route
FILL_CELLS ?= $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PYTHON_EXE ?= python3

PNR_LOGS := $(PNR_DIR)/logs
PNR_ENV = FLOW_DIR=$(FLOW_DIR) PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) SDC=$(SDC) RSU_DESIGN=$(LAYOUT_DESIGN) \
  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEF="$(MACRO_LEF)" \
  LIBS_SS="$(LIBS_SS)" MACRO_LIB="$(MACRO_LIB)" DONT_USE_FILE=$(DONT_USE_FILE) \
  PLACE_SITE=$(PLACE_SITE) TAP_CELL=$(TAP_CELL) TAP_DISTANCE=$(TAP_DISTANCE) \
  TRACKS_TCL=$(TRACKS_TCL) RC_TCL=$(RC_TCL) \
  MESH_WIDTH=$(MESH_WIDTH) MESH_PITCH=$(MESH_PITCH) MESH_OFFSET=$(MESH_OFFSET) RAIL_STRAP_PITCH=$(RAIL_STRAP_PITCH) \
  SCAN_KEEP="$(SCAN_KEEP)" SCAN_CORE_CHAINS=$(SCAN_CORE_CHAINS) SCAN_RING_CHAIN=$(SCAN_RING_CHAIN) \
  PLACE_DENSITY=$(PLACE_DENSITY) PORT_BUFFER=$(PORT_BUFFER) SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
  LIBS_FF="$(LIBS_FF)" CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) CLOCK_ROOT_BUFFER=$(CLOCK_ROOT_BUFFER) \
  CLOCK_BUFFERS="$(CLOCK_BUFFERS)" CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
  CLOCK_CLUSTER_SIZE=$(CLOCK_CLUSTER_SIZE) CLOCK_CLUSTER_DIAMETER=$(CLOCK_CLUSTER_DIAMETER) MACRO_CLOCK_ADVANCE=$(MACRO_CLOCK_ADVANCE) MACRO_EARLY_LIMIT=$(MACRO_EARLY_LIMIT) \
  MACRO_CLOCK_BUFFER=$(MACRO_CLOCK_BUFFER) MACRO_BUFFER_DELAY=$(MACRO_BUFFER_DELAY) MACRO_GATE_DELAY=$(MACRO_GATE_DELAY) MACRO_HALO=$(MACRO_HALO) \
  HOLD_MARGIN=$(HOLD_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) \
  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) FINISH_FROM=$(FINISH_FROM) FILL_CELLS="$(FILL_CELLS)" EXTRACTION_RULES=$(EXTRACTION_RULES)

# STAGE RUNS
# Each stage keeps its log, and only its tail is shown when it fails.
define pnr_stage
	@mkdir -p $(PNR_LOGS)
	@echo "$(PNR_RUN) $(FLOW_DIR)/$(1).tcl"
	@$(PNR_ENV) $(PNR_RUN) $(FLOW_DIR)/$(1).tcl > $(PNR_LOGS)/$(1).log 2>&1 || { tail -25 $(PNR_LOGS)/$(1).log; exit 1; }
endef

# A stage's settings live in a file that is rewritten only when they change,
# so a new value on the command line reruns that stage and the ones after it.
define settings_file
$(PNR_DIR)/$(1).settings: FORCE
	@mkdir -p $(PNR_DIR)
	@echo '$(2)' | cmp -s - $$@ || echo '$(2)' > $$@
endef

$(eval $(call settings_file,floorplan,$(NETLIST) $(CORE_UTIL) $(CORE_ASPECT) $(DIE_MARGIN) $(MACRO_HALO) $(MACRO_CHANNEL)$(if $(CORE_ROWS), $(CORE_ROWS) $(MACRO_EAST_BAND))))
$(eval $(call settings_file,pdn,$(MESH_WIDTH) $(MESH_PITCH) $(MESH_OFFSET) $(RAIL_STRAP_PITCH)))
$(eval $(call settings_file,scan,$(SCAN_KEEP)))
$(eval $(call settings_file,spares,$(SPARE_COLUMNS) $(SPARE_ROWS) $(SPARE_TIE_LOW) $(SPARE_TIE_HIGH) $(SPARE_RING_AREA)))
$(eval $(call settings_file,place,$(SDC) $(SCAN_CORE_CHAINS) $(SCAN_RING_CHAIN) $(PLACE_DENSITY) $(PORT_BUFFER) $(SIGNAL_LAYERS)))

.PHONY: floorplan pdn scan spares place congestion congestion-map image check-floorplan check-floorplan-other test-check-floorplan clean-pnr FORCE

floorplan: $(PNR_DIR)/floorplan.odb
pdn: $(PNR_DIR)/pdn.odb
scan: $(PNR_DIR)/scan.odb
spares: $(PNR_DIR)/spares.odb
place: $(PNR_DIR)/placed.def
congestion: $(PNR_DIR)/reports/congestion.rpt
image: $(PNR_DIR)/placed.png

$(PNR_DIR)/floorplan_geom.tcl: $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/pin_order.cfg $(NETLIST) $(PNR_DIR)/floorplan.settings
	@mkdir -p $(PNR_LOGS)
	python3 $(FLOW_DIR)/floorplan.py --netlist $(NETLIST) --lef $(CELL_LEFS) $(MACRO_LEF) \
	  --pins $(FLOW_DIR)/pin_order.cfg --macro $(MACRO) --util $(CORE_UTIL) --aspect $(CORE_ASPECT) \
	  --margin $(DIE_MARGIN) --halo $(MACRO_HALO) --channel $(MACRO_CHANNEL) --tcl $@ \
	  $(if $(CORE_ROWS),--rows $(CORE_ROWS)) $(if $(MACRO_EAST_BAND),--east-band $(MACRO_EAST_BAND)) \
	  > $(PNR_LOGS)/floorplan_geom.log || { cat $(PNR_LOGS)/floorplan_geom.log; exit 1; }
	@cat $(PNR_LOGS)/floorplan_geom.log

$(PNR_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.tcl $(PNR_DIR)/floorplan_geom.tcl
	$(call pnr_stage,floorplan)

$(PNR_DIR)/pdn.odb: $(FLOW_DIR)/pdn.tcl $(PNR_DIR)/floorplan.odb $(PNR_DIR)/pdn.settings
	$(call pnr_stage,pdn)

$(PNR_DIR)/scan.odb: $(FLOW_DIR)/scan_swap.tcl $(PNR_DIR)/pdn.odb $(PNR_DIR)/scan.settings
	$(call pnr_stage,scan_swap)

$(PNR_DIR)/spares_geom.tcl: $(FLOW_DIR)/spares.py $(SPARE_MIX) $(PNR_DIR)/scan.odb $(PNR_DIR)/spares.settings
	python3 $(FLOW_DIR)/spares.py --def $(PNR_DIR)/scan.def --lef $(CELL_LEFS) --mix $(SPARE_MIX) \
	  --columns $(SPARE_COLUMNS) --rows $(SPARE_ROWS) --tie-low $(SPARE_TIE_LOW) --tie-high $(SPARE_TIE_HIGH) \
	  --ring-area $(SPARE_RING_AREA) --tcl $@ > $(PNR_LOGS)/spares_geom.log || { cat $(PNR_LOGS)/spares_geom.log; exit 1; }
	@cat $(PNR_LOGS)/spares_geom.log

$(PNR_DIR)/spares.odb: $(FLOW_DIR)/spares.tcl $(PNR_DIR)/spares_geom.tcl
	$(call pnr_stage,spares)

$(PNR_DIR)/placed.odb: $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(PNR_DIR)/spares.odb $(SDC) $(LAYOUT_DESIGN) \
  $(wildcard $(DONT_USE_FILE)) $(PNR_DIR)/place.settings
	$(call pnr_stage,place)

$(PNR_DIR)/placed.def: $(PNR_DIR)/placed.odb
	@test -f $@

$(PNR_DIR)/reports/congestion.rpt: $(FLOW_DIR)/congestion.tcl $(PNR_DIR)/placed.odb
	$(call pnr_stage,congestion)
	@grep -E 'GRT-9010|GRT-9011|^Total ' $(PNR_LOGS)/congestion.log

# Map of the placed design's global route, from its guides
congestion-map: $(PNR_DIR)/congestion.png

$(PNR_DIR)/congestion.png: scripts/congestion_map.py $(PNR_DIR)/reports/congestion.rpt
	python3 scripts/congestion_map.py $(PNR_DIR)/reports/congestion.guide --def $(PNR_DIR)/placed.def \
	  --halo $(MACRO_HALO) --adjustment $(GRT_ADJUSTMENT) --png $@ --title "$(PNR_DIR), placed" \
	  > $(PNR_DIR)/reports/congestion_map.txt || { cat $(PNR_DIR)/reports/congestion_map.txt; exit 1; }
	@cat $(PNR_DIR)/reports/congestion_map.txt

# The picture is drawn by OpenROAD itself, since the layout tool draws none.
$(PNR_DIR)/placed.png: $(FLOW_DIR)/image.tcl $(PNR_DIR)/placed.def
	@$(PNR_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_DIR)/image.tcl \
	  > $(PNR_LOGS)/image.log 2>&1 || { tail -25 $(PNR_LOGS)/image.log; exit 1; }

# The check reads the layout in $(1) against this layout's outline and start.
floorplan_check = python3 scripts/check_floorplan.py --def $(1)/placed.def --floorplan-def $(1)/floorplan.def \
  --lef $(CELL_LEFS) $(MACRO_LEF) --pins $(FLOW_DIR)/pin_order.cfg --macro $(MACRO) \
  --util $(CORE_UTIL) --tolerance $(UTIL_TOLERANCE) --aspect $(CORE_ASPECT) --margin $(DIE_MARGIN) \
  --halo $(MACRO_HALO) --channel $(MACRO_CHANNEL) --top-signal-layer $(TOP_SIGNAL_LAYER) --supply-layers $(SUPPLY_LAYERS) \
  --core-chains $(SCAN_CORE_CHAINS) --ring-chain $(SCAN_RING_CHAIN) --keep $(foreach p,$(SCAN_KEEP),'$(p)') \
  $(if $(CORE_ROWS),--rows $(CORE_ROWS))

check-floorplan: $(PNR_DIR)/placed.def
	$(call floorplan_check,$(PNR_DIR))

# Without prerequisites, so that it never starts a layout run: CHECK_DIR holds
# another layout's placement, which this layout's settings must refuse.
CHECK_DIR ?= $(PNR_DIR)

check-floorplan-other:
	$(call floorplan_check,$(CHECK_DIR))

# The bad layout must be rejected, among others for its portrait die, or the
# check itself is broken.
test-check-floorplan:
	@mkdir -p build/cases
	@! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	  --floorplan-def tests/cases/floorplan_bad.def --lef $(CELL_LEFS) $(MACRO_LEF) \
	  --pins tests/cases/floorplan_bad.cfg --macro $(MACRO) --util $(CORE_UTIL) --halo $(MACRO_HALO) \
	  --aspect $(CORE_ASPECT) --margin $(DIE_MARGIN) \
	  --top-signal-layer $(TOP_SIGNAL_LAYER) --supply-layers $(SUPPLY_LAYERS) \
	  --core-chains 1 --ring-chain $(SCAN_RING_CHAIN) --keep $(foreach p,$(SCAN_KEEP),'$(p)') \
	  > build/cases/floorplan_bad.log
	@grep -q "^MISS die .* not $(CORE_ASPECT):1" build/cases/floorplan_bad.log \
	  || { echo "the floorplan check missed the die ratio"; cat build/cases/floorplan_bad.log; exit 1; }
	@echo "floorplan check rejects the bad layout: $$(grep -c ^MISS build/cases/floorplan_bad.log) misses"

FORCE:

clean-pnr:
	rm -rf $(PNR_DIR)

# CLOCK TREE TO GDS
$(eval $(call settings_file,cts,$(LIBS_FF) $(CLOCK_WIRE_LAYER) $(CLOCK_ROOT_BUFFER) $(CLOCK_BUFFERS) $(CLOCK_MAX_SKEW) $(CLOCK_CLUSTER_SIZE) $(CLOCK_CLUSTER_DIAMETER) $(MACRO_CLOCK_BUFFER) $(MACRO_BUFFER_DELAY) $(MACRO_GATE_DELAY) $(MACRO_CLOCK_ADVANCE) $(MACRO_EARLY_LIMIT) $(SETUP_MARGIN) $(HOLD_MARGIN)))
$(eval $(call settings_file,route,$(GRT_ADJUSTMENT) $(ROUTE_ITERATIONS)))
$(eval $(call settings_file,finish,$(FINISH_FROM) $(FILL_CELLS) $(EXTRACTION_RULES)))

STAGE_INPUTS := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/reports.tcl $(SDC) $(LAYOUT_DESIGN) $(wildcard $(DONT_USE_FILE))

.PHONY: cts route finish gds timing-eco final-image

cts: $(PNR_DIR)/cts.def
route: $(PNR_DIR)/route.def
finish: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds
final-image: $(PNR_DIR)/final.png

$(PNR_DIR)/cts.odb: $(FLOW_DIR)/cts.tcl $(STAGE_INPUTS) $(PNR_DIR)/placed.odb $(PNR_DIR)/cts.settings
	$(call pnr_stage,cts)

$(PNR_DIR)/route.odb: $(FLOW_DIR)/route.tcl $(STAGE_INPUTS) $(PNR_DIR)/cts.odb $(PNR_DIR)/route.settings
	$(call pnr_stage,route)

$(PNR_DIR)/final.odb: $(FLOW_DIR)/finish.tcl $(STAGE_INPUTS) $(PNR_DIR)/$(FINISH_FROM).odb $(PNR_DIR)/finish.settings
	$(call pnr_stage,finish)

$(PNR_DIR)/cts.def $(PNR_DIR)/route.def $(PNR_DIR)/final.def: $(PNR_DIR)/%.def: $(PNR_DIR)/%.odb
	@test -f $@

# The timing ECO is run by hand when the routed design still has violations,
# and is then finished with FINISH_FROM=timing_eco.
timing-eco: $(PNR_DIR)/timing_eco.odb

$(PNR_DIR)/timing_eco.odb: $(FLOW_DIR)/timing_eco.tcl $(STAGE_INPUTS) $(PNR_DIR)/route.odb
	$(call pnr_stage,timing_eco)

# GDS from a DEF: $(1) DEF, $(2) GDS, $(3) log
define merge_gds
	$(PYTHON_EXE) $(FLOW_DIR)/merge_gds.py --def $(1) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --gds $(foreach vt,R L SL,$(GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --black-box $(MACRO) --out $(2) > $(3) 2>&1 || { tail -25 $(3); exit 1; }
	@tail -3 $(3)
endef

$(PNR_DIR)/final.gds: $(FLOW_DIR)/merge_gds.py $(PNR_DIR)/final.def
	$(call merge_gds,$(PNR_DIR)/final.def,$@,$(PNR_LOGS)/gds.log)

# Map of the spare clusters, with the cells that an ECO's summary claims. The
# PNG's font is named because ImageMagick finds no default one here.
SPARE_MAP_CLAIMED ?= $(wildcard $(ECO_DIR)/summary.txt)
SPARE_MAP_FONT    ?= /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf

spare-map: $(PNR_DIR)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $(PNR_DIR)/final.def $(if $(SPARE_MAP_CLAIMED),--claimed $(SPARE_MAP_CLAIMED)) \
	  --out $(PNR_DIR)/spares.svg
	magick -font $(SPARE_MAP_FONT) -density 144 $(PNR_DIR)/spares.svg $(PNR_DIR)/spares.png

.PHONY: spare-map

$(PNR_DIR)/final.png: $(FLOW_DIR)/final_image.tcl $(PNR_DIR)/final.def
	@$(PNR_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_DIR)/final_image.tcl \
	  > $(PNR_LOGS)/final_image.log 2>&1 || { tail -25 $(PNR_LOGS)/final_image.log; exit 1; }

# MACRO CLOCK GATES
# The targets have no prerequisites, so that a check never starts a layout
# run. A missing netlist fails them.
MACRO_CLOCK_CHECK := python3 scripts/check_macro_clocks.py --macro $(MACRO)

.PHONY: macro-clock-check macro-clock-check-placed macro-clock-cases

macro-clock-check:
	$(MACRO_CLOCK_CHECK) $(PNR_DIR)/final.v

macro-clock-check-placed:
	$(MACRO_CLOCK_CHECK) $(PNR_DIR)/placed.v

# Each bad netlist must fail for its own fault, and the good one must pass
MACRO_CLOCK_CASES     := tests/cases/macro_clocks
MACRO_CLOCK_CASES_OUT := build/cases/macro_clocks

define macro_clock_case
	@if $(MACRO_CLOCK_CHECK) $(2) > $(MACRO_CLOCK_CASES_OUT)/$(1).log 2>&1; then \
	  echo "macro clock check passed on $(1)"; exit 1; fi
	@grep -qF '$(strip $(3))' $(MACRO_CLOCK_CASES_OUT)/$(1).log \
	  || { echo "macro clock check refused $(1) without '$(strip $(3))'"; cat $(MACRO_CLOCK_CASES_OUT)/$(1).log; exit 1; }
	@echo "$(1): refused, $(strip $(3))"

endef

macro-clock-cases:
	@rm -rf $(MACRO_CLOCK_CASES_OUT)
	@mkdir -p $(MACRO_CLOCK_CASES_OUT)
	@$(MACRO_CLOCK_CHECK) $(MACRO_CLOCK_CASES)/good.v --macros 1 > $(MACRO_CLOCK_CASES_OUT)/good.log 2>&1 \
	  && grep -q '^MACRO CLOCKS PASS$$' $(MACRO_CLOCK_CASES_OUT)/good.log \
	  || { echo "macro clock check refused the good netlist"; cat $(MACRO_CLOCK_CASES_OUT)/good.log; exit 1; }
	@echo "good: passed, $$(grep -c ' pass$$' $(MACRO_CLOCK_CASES_OUT)/good.log) pins"
	$(call macro_clock_case,buffer_clock,$(MACRO_CLOCK_CASES)/buffer_clock.v --macros 1,MISS no clock gate: on macro_clkbuf_0)
	$(call macro_clock_case,other_bank,$(MACRO_CLOCK_CASES)/other_bank.v --macros 2,\
	  MISS ENA from g_bank[1].u_bank.read_enable)
	$(call macro_clock_case,read_on_write,$(MACRO_CLOCK_CASES)/read_on_write.v --macros 1,\
	  MISS ENA from g_bank[0].u_bank.write_enable)
	$(call macro_clock_case,ena_tied,$(MACRO_CLOCK_CASES)/ena_tied.v --macros 1,MISS ENA tied by tie_read_enable)
	$(call macro_clock_case,se_not_scan_en,$(MACRO_CLOCK_CASES)/se_not_scan_en.v --macros 1,MISS SE from port test_mode)
	$(call macro_clock_case,se_inverted,$(MACRO_CLOCK_CASES)/se_inverted.v --macros 1,MISS SE is the complement of scan_en)
	$(call macro_clock_case,inverted_enable,$(MACRO_CLOCK_CASES)/inverted_enable.v --macros 1,\
	  MISS ENA is the complement of g_bank[0].u_bank.write_enable)
	$(call macro_clock_case,shared_gate,$(MACRO_CLOCK_CASES)/shared_gate.v --macros 1,MISS gate shared with)
	$(call macro_clock_case,truncated,$(MACRO_CLOCK_CASES)/truncated.v --macros 1,the netlist was not read)
	$(call macro_clock_case,macro_count,$(MACRO_CLOCK_CASES)/good.v,MISS 1 macro of $(MACRO))
	$(call macro_clock_case,missing_file,$(MACRO_CLOCK_CASES)/missing.v,cannot read)
	@echo "macro-clock-cases: every bad netlist was refused"

# HAND-OFF VIEWS
# Each mode's timing model at each corner is written in a session of its own,
# from a copy of the constraints without set_driving_cell. With several corners
# loaded the fast model takes the slow clock-to-output, and the model would
# count the input driver into every arc. Sign-off's parasitics are taken when
# its copy of the layout is the current one, and the layout's own extraction
# otherwise.
VIEWS_DIR         ?= build/views
VIEWS_CORNERS     ?= SS TT FF
VIEWS_MODES       ?= func shift
VIEWS_MODEL_MODES ?= func shift
VIEWS_SIGNOFF     ?= build/signoff/$(LAYOUT_GRADE)
VIEWS_LOGS        := $(VIEWS_DIR)/logs
# Each grade has its own standalone constraints, GRADE_MODE.sdc; the timing
# models and the port checks take the layout grade's.
views_sdc_file     = $(VIEWS_DIR)/$(2)_$(1).sdc
# The func models keep the plain name rsu_CORNER, the others carry their mode
# (rsu_shift_SS.lib), and each library is named as its file.
views_model        = $(VIEWS_DIR)/rsu_$(if $(filter-out func,$(1)),$(1)_)$(2).lib
VIEWS_OUT         := $(VIEWS_DIR)/rsu.lef $(VIEWS_DIR)/rsu.v $(VIEWS_DIR)/rsu.gds \
  $(foreach grade,$(GRADES),$(foreach mode,$(VIEWS_MODES),$(call views_sdc_file,$(mode),$(grade)))) \
  $(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_model,$(mode),$(corner)))) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rsu_$(corner).spef)

define views_run
	@echo "$(PNR_RUN) $(FLOW_DIR)/views.tcl ($(1) $(2))"
	@PNR_DIR=$(PNR_DIR) VIEW_LIBS="$(LIBS_$(2))" MACRO_LIB=$(MACRO_LIB) RSU_MODE=$(1) RSU_DESIGN=$(LAYOUT_DESIGN) \
	  VIEW_SDC=$(VIEWS_LOGS)/model.sdc VIEW_SPEF=$(VIEWS_DIR)/rsu_$(2).spef VIEW_LIB=$(call views_model,$(1),$(2)) \
	  $(if $(and $(filter $(1),$(firstword $(VIEWS_MODEL_MODES))),$(filter $(2),$(firstword $(VIEWS_CORNERS)))),VIEW_LEF=$(VIEWS_LOGS)/abstract.lef) \
	  $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(VIEWS_LOGS)/views_$(1)_$(2).log 2>&1 \
	  || { tail -25 $(VIEWS_LOGS)/views_$(1)_$(2).log; exit 1; }

endef

# The standalone constraints of a mode are written with every corner loaded,
# so that one reference pin serves them all.
define views_sdc
	@echo "$(PNR_RUN) scripts/write_handoff_sdc.tcl ($(1), $(2))"
	@RSU_MODE=$(1) RSU_DESIGN=$(call grade_design,$(2)) SDC_MODE="$(1) mode, grade $(2)" \
	  SDC=$(PNR_DIR)/final.sdc SDC_CORNERS="$(VIEWS_CORNERS)" \
	  $(foreach corner,$(VIEWS_CORNERS),LIBS_$(corner)="$(LIBS_$(corner))") MACRO_LIB=$(MACRO_LIB) \
	  SDC_DB=$(PNR_DIR)/final.odb SDC_SPEF=$(PNR_DIR)/final.spef SDC_OUT=$(call views_sdc_file,$(1),$(2)) \
	  $(PNR_RUN) scripts/write_handoff_sdc.tcl > $(VIEWS_LOGS)/sdc_$(2)_$(1).log 2>&1 \
	  || { tail -25 $(VIEWS_LOGS)/sdc_$(2)_$(1).log; exit 1; }

endef

.PHONY: views check-views views-cases

views: $(VIEWS_OUT) check-views

$(VIEWS_OUT) &: $(FLOW_DIR)/views.tcl scripts/open_pin_access.py scripts/write_handoff_sdc.tcl \
  $(foreach grade,$(GRADES),$(call grade_design,$(grade))) $(PNR_DIR)/final.odb $(PNR_DIR)/final.gds $(wildcard $(VIEWS_SIGNOFF)/parasitics/*.spef)
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_LOGS)
	sed '/^[[:space:]]*set_driving_cell/d' $(PNR_DIR)/final.sdc > $(VIEWS_LOGS)/model.sdc
	@for corner in $(VIEWS_CORNERS); do \
	  spef=$(VIEWS_SIGNOFF)/parasitics/$$corner.spef; \
	  if [ ! -f $$spef ] || ! cmp -s $(VIEWS_SIGNOFF)/layout/final.def $(PNR_DIR)/final.def; then \
	    spef=$(PNR_DIR)/final.spef; fi; \
	  echo "cp $$spef $(VIEWS_DIR)/rsu_$$corner.spef"; cp $$spef $(VIEWS_DIR)/rsu_$$corner.spef; done
	$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_run,$(mode),$(corner))))
	python3 scripts/open_pin_access.py $(VIEWS_LOGS)/abstract.lef --tech-lef $(TECH_LEF) --out $(VIEWS_DIR)/rsu.lef
	$(foreach grade,$(GRADES),$(foreach mode,$(VIEWS_MODES),$(call views_sdc,$(mode),$(grade))))
	cp $(PNR_DIR)/final.v $(VIEWS_DIR)/rsu.v
	cp $(PNR_DIR)/final.gds $(VIEWS_DIR)/rsu.gds

# READ-BACK CHECKS
# Ports are timed on the routed layout with its own extraction, one session for
# each mode and corner. The constraints are then read back by the plain timer.
VIEWS_CHECK   := $(VIEWS_DIR)/check
STA           ?= sta
# Pins must match to one database unit (um). An arc may be off by the larger
# of ARC_TOLERANCE (ps) and ARC_SHARE of its value, because the model reduces
# each output net to a load table, which put scan outputs 1.5% low at SS.
PIN_TOLERANCE ?= 0.001
ARC_TOLERANCE ?= 3
ARC_SHARE     ?= 0.02

define views_timing
	@echo "$(PNR_RUN) scripts/port_timing.tcl ($(1) $(2))"
	@TIMING_LIBS="$(LIBS_$(2))" MACRO_LIB=$(MACRO_LIB) TIMING_DB=$(PNR_DIR)/final.odb \
	  TIMING_SPEF=$(VIEWS_DIR)/rsu_$(2).spef TIMING_SDC=$(call views_sdc_file,$(1),$(LAYOUT_GRADE)) \
	  TIMING_LATENCY=$(VIEWS_CHECK)/latency_$(1)_$(2).csv TIMING_CLOCKS=$(VIEWS_CHECK)/clocks_$(1)_$(2).csv \
	  TIMING_ARCS=$(if $(filter $(1),$(VIEWS_MODEL_MODES)),$(VIEWS_CHECK)/ports_$(1)_$(2).csv) \
	  $(PNR_RUN) scripts/port_timing.tcl > $(VIEWS_CHECK)/timing_$(1)_$(2).log 2>&1 \
	  || { tail -25 $(VIEWS_CHECK)/timing_$(1)_$(2).log; exit 1; }

endef

# The log is judged by the check, so the timer's exit code goes into it.
define views_read_back
	@echo "$(STA) scripts/read_sdc_back.tcl ($(1))"
	@SDC_LIBS="$(LIBS_$(firstword $(VIEWS_CORNERS))) $(MACRO_LIB)" SDC_NETLIST=$(2) SDC_TOP=rsu SDC_FILE=$(3) \
	  $(STA) -no_init -no_splash -exit scripts/read_sdc_back.tcl > $(4) 2>&1; echo "exit $$?" >> $(4)

endef

check-views: $(VIEWS_OUT) scripts/check_views.py scripts/port_timing.tcl scripts/read_sdc_back.tcl $(APPROVED)
	@rm -rf $(VIEWS_CHECK)
	@mkdir -p $(VIEWS_CHECK)
	python3 scripts/cell_audit.py $(VIEWS_DIR)/rsu.v --approved $(APPROVED) --macro $(MACRO)
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_timing,$(mode),$(corner))))
	$(foreach grade,$(GRADES),$(foreach mode,$(VIEWS_MODES),$(call views_read_back,$(mode),$(VIEWS_DIR)/rsu.v,$(call views_sdc_file,$(mode),$(grade)),$(VIEWS_CHECK)/read_back_$(grade)_$(mode).log)))
	python3 scripts/check_views.py --lef $(VIEWS_DIR)/rsu.lef --def $(PNR_DIR)/final.def --tech-lef $(TECH_LEF) \
	  --netlist $(VIEWS_DIR)/rsu.v --physical $(FILL_CELLS) $(TAP_CELL) \
	  --pin-tolerance $(PIN_TOLERANCE) --arc-tolerance $(ARC_TOLERANCE) --arc-share $(ARC_SHARE) \
	  $(foreach mode,$(VIEWS_MODEL_MODES),--model-sdc $(mode)=$(call views_sdc_file,$(mode),$(LAYOUT_GRADE)) \
	    $(foreach corner,$(VIEWS_CORNERS),--lib $(mode):$(corner)=$(call views_model,$(mode),$(corner)) \
	      --timing $(mode):$(corner)=$(VIEWS_CHECK)/ports_$(mode)_$(corner).csv \
	      --clocks $(mode):$(corner)=$(VIEWS_CHECK)/clocks_$(mode)_$(corner).csv)) \
	  $(foreach grade,$(GRADES),$(foreach mode,$(VIEWS_MODES),--sdc $(grade)_$(mode)=$(call views_sdc_file,$(mode),$(grade)) \
	    --timer-log $(grade)_$(mode)=$(VIEWS_CHECK)/read_back_$(grade)_$(mode).log)) \
	  $(foreach mode,$(VIEWS_MODES),\
	    $(foreach corner,$(VIEWS_CORNERS),--latency $(mode):$(corner)=$(VIEWS_CHECK)/latency_$(mode)_$(corner).csv)) \
	  --arcs-out $(VIEWS_CHECK)/arcs.csv --latency-out $(VIEWS_DIR)/rsu_clock_latency.csv --notes $(VIEWS_DIR)/README.md

# Each bad input must make its check fail, and for its own fault
VIEWS_CASES     := tests/cases/views
VIEWS_CASES_OUT := build/cases/views

define views_case
	@if $(1) > $(VIEWS_CASES_OUT)/$(strip $(2)).log 2>&1; then echo "check_views passed on $(strip $(2))"; exit 1; fi
	@grep -q '$(strip $(3))' $(VIEWS_CASES_OUT)/$(strip $(2)).log || { \
	  echo "check_views refused $(strip $(2)) without '$(strip $(3))'"; tail -5 $(VIEWS_CASES_OUT)/$(strip $(2)).log; exit 1; }

endef

# The shift cases: a good model, one without scan_en's arcs, and scan_en's
# setup timed on the other clock's crossing
views_shift_check = python3 scripts/check_views.py --lib shift:SS=$(VIEWS_CASES)/$(1) \
  --timing shift:SS=$(VIEWS_CASES)/$(2) --model-sdc shift=$(VIEWS_CASES)/shift_block.sdc

views-cases:
	@rm -rf $(VIEWS_CASES_OUT)
	@mkdir -p $(VIEWS_CASES_OUT)
	$(call views_case,python3 scripts/check_views.py --lef $(VIEWS_CASES)/moved_pin.lef --def $(VIEWS_CASES)/block.def \
	  --tech-lef $(TECH_LEF),moved_pin,MISS pin din: layout shape)
	$(call views_case,python3 scripts/check_views.py --lef $(VIEWS_CASES)/covered_pin.lef --def $(VIEWS_CASES)/block.def \
	  --tech-lef $(TECH_LEF),covered_pin,MISS pin dout: M4 obstruction)
	$(call views_case,python3 scripts/check_views.py --lef $(VIEWS_CASES)/short_supply.lef --def $(VIEWS_CASES)/block.def \
	  --tech-lef $(TECH_LEF),short_supply,MISS pin VDD: M9 shape .* does not reach the outline)
	$(call views_case,python3 scripts/check_views.py --lib SS=$(VIEWS_CASES)/arc_off.lib \
	  --timing SS=$(VIEWS_CASES)/timing.csv --model-sdc $(VIEWS_CASES)/block.sdc,arc_off,MISS SS: din/clk/setup/rise)
	@$(call views_shift_check,shift_model.lib,shift_timing.csv) > $(VIEWS_CASES_OUT)/shift_model.log 2>&1 \
	  || { echo "check_views refused the good shift model"; cat $(VIEWS_CASES_OUT)/shift_model.log; exit 1; }
	$(call views_case,$(call views_shift_check,shift_no_scan_en.lib,shift_timing.csv),\
	  shift_no_scan_en,MISS shift SS: port group scan_en against core_clk has no compared arc)
	@if grep '^MISS' $(VIEWS_CASES_OUT)/shift_no_scan_en.log | grep -v scan_en; then \
	  echo "check_views refused shift_no_scan_en for another port"; exit 1; fi
	$(call views_case,$(call views_shift_check,shift_model.lib,shift_exception.csv),\
	  shift_exception,MISS shift SS: scan_en/core_clk/setup/rise is timed on a path exception alone)
	$(call views_read_back,missing_port,$(VIEWS_CASES)/block.v,$(VIEWS_CASES)/missing_port.sdc,\
	  $(VIEWS_CASES_OUT)/missing_port_timer.log)
	$(call views_case,python3 scripts/check_views.py --sdc func=$(VIEWS_CASES)/missing_port.sdc \
	  --timer-log func=$(VIEWS_CASES_OUT)/missing_port_timer.log,missing_port,not found)
	@if $(MAKE) --no-print-directory top-trial TOP_ABSTRACT=$(VIEWS_CASES)/covered_pin.lef \
	     TOP_DIR=$(VIEWS_CASES_OUT)/top_trial > $(VIEWS_CASES_OUT)/top_trial.log 2>&1; then \
	  echo "top-trial passed on covered_pin"; exit 1; fi
	@grep -q 'block pins reached 0 of' $(VIEWS_CASES_OUT)/top_trial.log \
	  || { echo "top-trial refused covered_pin without unreached pins"; tail -5 $(VIEWS_CASES_OUT)/top_trial.log; exit 1; }
	@echo "views-cases: every bad input was refused"

# TOP-LEVEL ROUTING TRIAL
# The abstract is placed as a fixed macro in a die TOP_MARGIN larger on every
# side, and each signal pin is routed to a top pin on the same edge. The
# margin must be a multiple of 8.64 um, where the tracks of M2 to M7 repeat.
TOP_ABSTRACT ?= build/views/rsu.lef
TOP_DIR      ?= build/top_trial
TOP_MARGIN   ?= 17.28

.PHONY: top-trial

top-trial: $(FLOW_DIR)/top_trial.py $(FLOW_DIR)/top_trial.tcl $(TOP_ABSTRACT)
	@rm -rf $(TOP_DIR)
	@mkdir -p $(TOP_DIR)
	python3 $(FLOW_DIR)/top_trial.py top --lef $(TOP_ABSTRACT) --margin $(TOP_MARGIN) \
	  --verilog $(TOP_DIR)/rsu_top.v --tcl $(TOP_DIR)/top_geom.tcl
	@echo "$(PNR_RUN) $(FLOW_DIR)/top_trial.tcl"
	@TOP_DIR=$(TOP_DIR) TOP_ABSTRACT=$(TOP_ABSTRACT) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  PLACE_SITE=$(PLACE_SITE) TRACKS_TCL=$(TRACKS_TCL) SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
	  GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(PNR_RUN) $(FLOW_DIR)/top_trial.tcl > $(TOP_DIR)/top_trial.log 2>&1 || { tail -25 $(TOP_DIR)/top_trial.log; exit 1; }
	@grep -E '^Total +[0-9]|Number of violations' $(TOP_DIR)/top_trial.log | sed -n '1p;$$p'
	python3 $(FLOW_DIR)/top_trial.py check --lef $(TOP_ABSTRACT) --tech-lef $(TECH_LEF) \
	  --def $(TOP_DIR)/routed.def --drc $(TOP_DIR)/drc.rpt

# CLOSURE CLASSES
# Times a routed layout at the grade GRADE with given parasitics, and sorts
# the endpoints under PLAN_BELOW ps of setup slack at SS into the closure
# plan's classes (flow/closure.rst).
PLAN_LAYOUT ?= $(PNR_DIR)/final.odb
PLAN_SPEF   ?= $(PNR_DIR)/final.spef
PLAN_BELOW  ?= 15
PLAN_OUT    ?= build/plan/$(GRADE)

plan-classes: $(GRADE_DESIGN)
	@mkdir -p $(PLAN_OUT)
	@SLACK_LIBS="$(LIBS_SS)" MACRO_LIB=$(MACRO_LIB) SLACK_LAYOUT=$(PLAN_LAYOUT) SLACK_SPEF=$(PLAN_SPEF) SDC=$(SDC) \
	  RSU_MODE=func RSU_DESIGN=$(GRADE_DESIGN) SLACK_OUT=$(PLAN_OUT)/endpoints.csv SLACK_BELOW=$(PLAN_BELOW) \
	  $(PNR_RUN) scripts/endpoint_slack.tcl > $(PLAN_OUT)/endpoint_slack.log 2>&1 \
	  || { tail -20 $(PLAN_OUT)/endpoint_slack.log; exit 1; }
	python3 scripts/endpoint_classes.py $(PLAN_OUT)/endpoints.csv --below $(PLAN_BELOW) \
	  --title "$(PLAN_LAYOUT) at $(GRADE), parasitics $(PLAN_SPEF)" | tee $(PLAN_OUT)/classes.txt

.PHONY: plan-classes

# SLACK THROUGH PINS
# Setup at SS and hold at FF through each pin of PIN_SLACK_PINS, on a routed
# database and its parasitics, with the flow's corners and constraints
PIN_SLACK_DB   ?= $(PNR_DIR)/final.odb
PIN_SLACK_SPEF ?= $(basename $(PIN_SLACK_DB)).spef
PIN_SLACK_PINS ?=
PIN_SLACK_OUT  ?= $(dir $(PIN_SLACK_DB))reports/pin_slack.txt

pin-slack: $(PIN_SLACK_DB) $(LAYOUT_DESIGN)
	@test -n "$(PIN_SLACK_PINS)" || { echo "pin-slack: no PIN_SLACK_PINS"; exit 1; }
	@mkdir -p $(dir $(PIN_SLACK_OUT))
	@$(PNR_ENV) PIN_SLACK_DB=$(PIN_SLACK_DB) PIN_SLACK_SPEF=$(PIN_SLACK_SPEF) PIN_SLACK_PINS="$(PIN_SLACK_PINS)" \
	  $(PNR_RUN) scripts/pin_slack.tcl > $(PIN_SLACK_OUT).log 2>&1 || { tail -20 $(PIN_SLACK_OUT).log; exit 1; }
	@grep -E '^(worst slack|pin_slack:)' $(PIN_SLACK_OUT).log | tee $(PIN_SLACK_OUT)

.PHONY: pin-slack

# ONE NET
# The net on NET_PIN with its pins by slew, wire and load at NET_CORNER, and
# the macros' outlines, on the finished layout. NET_DETACH names load cells
# whose share of the slew is then estimated, and NET_LIST a pattern of nets
# to list by load.
NET_PIN    ?= clkbuf_leaf_76_core_clk/A
NET_DETACH ?=
NET_LIST   ?=
NET_CORNER ?= SS
NET_SPEF   ?= $(PNR_DIR)/final.spef
NET_OUT    ?= $(dir $(PLAN_OUT))net_$(NET_CORNER).txt

net-report: $(PNR_DIR)/final.odb $(LAYOUT_DESIGN)
	@mkdir -p $(dir $(NET_OUT))
	@NET_LIBS="$(LIBS_$(NET_CORNER))" MACRO_LIB=$(MACRO_LIB) NET_LAYOUT=$(PNR_DIR)/final.odb SDC=$(SDC) \
	  RSU_DESIGN=$(LAYOUT_DESIGN) NET_SPEF=$(NET_SPEF) NET_PIN=$(NET_PIN) NET_CORNER=$(NET_CORNER) \
	  NET_DETACH="$(NET_DETACH)" NET_LIST="$(NET_LIST)" RC_TCL=$(RC_TCL) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
	  $(PNR_RUN) scripts/net_report.tcl > $(NET_OUT).log 2>&1 || { tail -20 $(NET_OUT).log; exit 1; }
	@grep -E '^(net|driver|load|macro|estimate|list) ' $(NET_OUT).log | tee $(NET_OUT)

.PHONY: net-report

# LEAKAGE BY FLAVOUR
# The SLVT share's leakage against the rest, at TT, on the finished layout.
LEAK_CORNER ?= TT
LEAK_OUT    ?= build/plan/leakage_$(LEAK_CORNER).txt

leakage: $(PNR_DIR)/final.odb
	@mkdir -p $(dir $(LEAK_OUT))
	@LEAK_LIBS="$(LIBS_$(LEAK_CORNER))" MACRO_LIB=$(MACRO_LIB) LEAK_LAYOUT=$(PNR_DIR)/final.odb \
	  LEAK_CORNER=$(LEAK_CORNER) LEAK_OUT=$(LEAK_OUT) $(PNR_RUN) scripts/leakage_by_vt.tcl \
	  > $(LEAK_OUT).log 2>&1 || { tail -20 $(LEAK_OUT).log; exit 1; }
	@cat $(LEAK_OUT)

.PHONY: leakage

# PORT SLACK BY GRADE
# Worst setup at SS and hold at FF of each port group, at each grade's period,
# on sign-off's parasitics of the layout grade's run.
PORT_SPEF_DIR ?= build/signoff/$(LAYOUT_GRADE)/parasitics
PORT_OUT_DIR  ?= build/plan/ports

define port_slack_run
	@PORT_LIBS="$(LIBS_$(2))" MACRO_LIB=$(MACRO_LIB) PORT_LAYOUT=$(PNR_DIR)/final.odb PORT_SPEF=$(PORT_SPEF_DIR)/$(2).spef \
	  SDC=$(SDC) RSU_DESIGN=$(call grade_design,$(1)) CORNER=$(2) PORT_OUT=$(PORT_OUT_DIR)/$(1)_$(2).csv \
	  $(PNR_RUN) scripts/port_slack.tcl > $(PORT_OUT_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(PORT_OUT_DIR)/$(1)_$(2).log; exit 1; }
	@cat $(PORT_OUT_DIR)/$(1)_$(2).csv

endef

port-slack: $(PNR_DIR)/final.odb $(foreach grade,$(GRADES),$(call grade_design,$(grade)))
	@rm -rf $(PORT_OUT_DIR)
	@mkdir -p $(PORT_OUT_DIR)
	$(foreach grade,$(GRADES),$(foreach corner,SS FF,$(call port_slack_run,$(grade),$(corner))))

.PHONY: port-slack
