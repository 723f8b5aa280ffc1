# Rasbora-LOC build

DESIGN := rasbora_loc
LANES ?= 12
THREADS ?= 8

BUILD_ROOT ?= build
BUILD := $(BUILD_ROOT)/$(DESIGN)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
RTL_FILES := $(call json," ".join(d["files"]))
UNIT_MODULES := $(basename $(notdir $(RTL_FILES)))
PARAMETERS := $(if $(filter-out 12,$(LANES)),LANES=$(LANES))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
LIB_SLOW := $(shell echo 'source flow/config.tcl; puts $$::lib_files(slow)' | tclsh)
KIT := $(shell echo 'source flow/config.tcl; puts $$::pdk_dir' | tclsh)
SIM_MODEL_FILES := $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

empty :=
space := $(empty) $(empty)
comma := ,

include tools/flow.mk
include mk/checks.mk
include mk/eco.mk

.PHONY: all synth floorplan place cts route repair final gds views equiv equiv-synth early picture congestion-map signoff bench lanes6 clean FORCE
.PHONY: check-floorplan check-cases check-route
all: place

# Stamps
# A stamp holds the sha256 of a stage's inputs and settings and is rewritten only when that sum changes, so a stage
# is redone when its inputs change in content, not in date.
define stamp
	mkdir -p $(@D)
	{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/.folder:
	mkdir -p "$$(readlink -m $(BUILD))"
	touch $@

# Synthesis
$(BUILD)/synth.sum: FORCE | $(BUILD)/.folder
	@$(call stamp,$(RTL_FILES) tools/synth.tcl tools/flow.mk flow/config.tcl $(SDC_FUNC),$(PARAMETERS))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(synthesize)
	python3 flow/count_cells.py $(REPORTS)/synth/hierarchy.v $(DESIGN) $(LIB_SLOW) > $(REPORTS)/synth/units.rpt
	cat $(REPORTS)/synth/units.rpt

synth: $(BUILD)/synth.v

# Floorplan, scan swap and power grid
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl

$(BUILD)/floorplan.sum: $(BUILD)/synth.v FORCE
	@$(call stamp,$< $(FLOORPLAN_SCRIPTS) flow/stage.tcl flow/config.tcl $(SDC_FUNC) tools/flow.mk,$(THREADS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call layout_stage,floorplan,$(FLOORPLAN_SCRIPTS),$(BUILD)/synth.v)

floorplan: $(BUILD)/floorplan.odb

# Extraction rules of the sign-off corners: capacitance times 1.12 (slow) and 0.88 (fast)
RC_DIR := $(BUILD_ROOT)/rc
KIT_RULES := $(call flow_setting,$$::rcx_rules)
CORNER_RULES_slow := $(RC_DIR)/max.rules
CORNER_RULES_typ := $(KIT_RULES)
CORNER_RULES_fast := $(RC_DIR)/min.rules

$(RC_DIR)/rules.sum: FORCE
	@$(call stamp,$(KIT_RULES) scripts/rc_corners.py,)

$(RC_DIR)/max.rules: $(RC_DIR)/rules.sum
	python3 scripts/rc_corners.py --rules $(KIT_RULES) --out $(RC_DIR)

# Placement and scan stitch
PLACE_SCRIPTS := flow/place.tcl flow/report_place.tcl

$(BUILD)/place.sum: $(BUILD)/floorplan.odb $(RC_DIR)/max.rules FORCE
	@$(call stamp,$< $(RC_DIR)/max.rules $(ESTIMATE_HOOK) scripts/cut_resistance.tcl $(PLACE_SCRIPTS) \
	  flow/scan_stitch.tcl flow/stage.tcl flow/config.tcl $(SDC_FUNC) tools/flow.mk,$(THREADS))

$(BUILD)/place.odb: $(BUILD)/place.sum
	$(call layout_stage,place,$(PLACE_SCRIPTS),$(BUILD)/floorplan.odb)

place: $(BUILD)/place.odb

# Clock tree and routing
CTS_SCRIPTS := flow/cts.tcl flow/report_clocks.tcl
ROUTE_SCRIPTS := flow/route.tcl

$(BUILD)/cts.sum: $(BUILD)/place.odb $(RC_DIR)/max.rules FORCE
	@$(call stamp,$< $(RC_DIR)/max.rules $(ESTIMATE_HOOK) $(CLOCK_TREE_HOOK) scripts/cut_resistance.tcl $(CTS_SCRIPTS) \
	  flow/stage.tcl flow/config.tcl $(SDC_FUNC) tools/flow.mk,$(THREADS))

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call layout_stage,cts,$(CTS_SCRIPTS),$(BUILD)/place.odb,CLOCK_TREE_HOOK=$(CLOCK_TREE_HOOK))

$(BUILD)/route.sum: $(BUILD)/cts.odb $(RC_DIR)/max.rules FORCE
	@$(call stamp,$< $(RC_DIR)/max.rules $(ESTIMATE_HOOK) scripts/cut_resistance.tcl $(ROUTE_SCRIPTS) flow/stage.tcl \
	  flow/config.tcl $(SDC_FUNC) tools/flow.mk,$(THREADS))

$(BUILD)/route.odb: $(BUILD)/route.sum
	$(call layout_stage,route,$(ROUTE_SCRIPTS),$(BUILD)/cts.odb)

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb

# Repair on the routed and extracted block
# Both stages extract the routed block with sign-off's extractor, at the slow and the fast corner's rules.
REPAIR_SCRIPTS := flow/repair.tcl
EXTRACTION_FILES := $(RC_DIR)/max.rules $(RC_DIR)/min.rules flow/parasitics.tcl scripts/extract_spef.tcl \
  scripts/cut_resistance.tcl
EXTRACTION_SETTINGS = MAX_RC_RULES=$(RC_DIR)/max.rules MIN_RC_RULES=$(RC_DIR)/min.rules EXTRACTOR=$(EXTRACTOR)

$(BUILD)/repair.sum: $(BUILD)/route.odb $(RC_DIR)/max.rules FORCE
	@$(call stamp,$< $(EXTRACTION_FILES) $(ESTIMATE_HOOK) $(REPAIR_SCRIPTS) flow/trim_clock.tcl scripts/clock_latency.tcl $(ROUTED_REPAIR_HOOK) flow/stage.tcl \
	  flow/config.tcl $(SDC_FUNC) tools/flow.mk,$(THREADS))

$(BUILD)/repair.odb: $(BUILD)/repair.sum
	$(call layout_stage,repair,$(REPAIR_SCRIPTS),$(BUILD)/route.odb,\
	  ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) $(EXTRACTION_SETTINGS))

repair: $(BUILD)/repair.odb

# Final database and netlist
FINAL_SCRIPTS := flow/final.tcl

$(BUILD)/final.sum: $(BUILD)/repair.odb $(RC_DIR)/max.rules FORCE
	@$(call stamp,$< $(EXTRACTION_FILES) $(ESTIMATE_HOOK) $(FINAL_SCRIPTS) flow/stage.tcl flow/config.tcl $(SDC_FUNC) \
	  tools/flow.mk,$(THREADS))

$(BUILD)/final.odb: $(BUILD)/final.sum
	$(call layout_stage,final,$(FINAL_SCRIPTS),$(BUILD)/repair.odb,$(EXTRACTION_SETTINGS))

final: $(BUILD)/final.odb

# GDS, merged from the kit's cell and SRAM layouts
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SRAM_MASTER := $(call flow_setting,$$::sram_master)
LAYOUT_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT)/libs.ref/sg13g2_sram/gds/$(SRAM_MASTER).gds

$(BUILD)/gds.sum: $(BUILD)/final.odb FORCE
	@$(call stamp,$(BUILD)/final.def flow/gds.py $(LAYOUT_FILES),)

$(BUILD)/final.gds: $(BUILD)/gds.sum
	$(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD)/final.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	  --gds $(LAYOUT_FILES) --map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN) --out $@ > $(LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(LOGS)/gds.log; exit 1; }
	cat $(LOGS)/gds.log

gds: $(BUILD)/final.gds

# Hand-off views: layout, abstract, timing models, parasitics, netlists and constraints
# The timing models come from a copy of the functional constraints without driving cells, which would otherwise be
# counted into every arc of the model. The port timing of the same extraction, under the same constraints, is what
# the check of the views holds the models to.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
PHYSICAL_CELLS := $(call flow_setting,[concat $$::fill_cells $$::decap_cells sg13g2_antennanp])

# $(1) database, $(2) GDS, $(3) views folder, $(4) reports folder, $(5) logs folder, $(6) function of a corner that
# gives its extraction rules, $(7) function of a corner that gives its Liberty files, $(8) technology LEF whose via
# resistance the extraction takes
# The abstract is written early and stands for the whole set, so a failed session takes it away again.
define make_views
	rm -rf $(3)
	mkdir -p $(3) $(4) $(5)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(4)/model.sdc
	$(foreach corner,$(VIEW_CORNERS),$(foreach step,timing model ports,DESIGN=$(DESIGN) CORNER=$(corner) \
	  VIEW_STEP=$(step) INPUT_DB=$(1) VIEW_DIR=$(3) REPORT_DIR=$(4) SDC_FILE=$(SDC_FUNC) \
	  VIEW_RULES=$(call $(6),$(corner)) VIEW_LIBERTY="$(call $(7),$(corner))" VIEW_TECH_LEF=$(8) \
	  VIEW_SDC=$(4)/model.sdc EXTRACTOR=$(EXTRACTOR) \
	  THREADS=$(THREADS) $(call layout_script,flow/views.tcl,$(5)/views_$(corner)_$(step).log) \
	  || { tail -n 20 $(5)/views_$(corner)_$(step).log; rm -f $(3)/$(DESIGN).lef; exit 1; };))
	ln -f $(2) $(3)/$(DESIGN).gds 2> /dev/null || cp $(2) $(3)/$(DESIGN).gds
	cp $(SDC_FUNC) $(SDC_SHIFT) $(3)/
	cat $(4)/timing_*.rpt
endef

view_rules = $(CORNER_RULES_$(1))
view_liberty = $(call CORNER_LIBS,$(1))

$(BUILD)/views.sum: $(BUILD)/final.odb $(RC_DIR)/max.rules FORCE
	@$(call stamp,$< $(RC_DIR)/max.rules $(RC_DIR)/min.rules flow/views.tcl scripts/cut_resistance.tcl $(TECH_LEF) \
	  flow/config.tcl $(SDC_FUNC) $(SDC_SHIFT) tools/flow.mk,$(VIEW_CORNERS))

$(VIEWS)/$(DESIGN).lef: $(BUILD)/views.sum $(BUILD)/final.gds
	$(call make_views,$(BUILD)/final.odb,$(BUILD)/final.gds,$(VIEWS),$(REPORTS)/views,$(LOGS),view_rules,view_liberty,$(TECH_LEF))

views: $(VIEWS)/$(DESIGN).lef

# Tables of the integration notes: outline, pins, supply straps, the chip's TopMetal2 grid, clocks and scan chains
# They read a finished build as it stands and start no stage. INTEGRATION_INPUT names the build folder that is read,
# and integration-tables-eco points it at the late kit ECO.
INTEGRATION_INPUT ?= $(BUILD)
INTEGRATION_DEF ?= $(INTEGRATION_INPUT)/final.def
INTEGRATION_NETLIST ?= $(INTEGRATION_INPUT)/final.v
INTEGRATION_VIEWS ?= $(INTEGRATION_INPUT)/views
INTEGRATION ?= $(BUILD)/integration
INTEGRATION_MODELS = $(foreach corner,$(VIEW_CORNERS),--liberty $(corner) $(INTEGRATION_VIEWS)/$(DESIGN)_$(corner).lib)
INTEGRATION_SKEW = $(wildcard $(foreach corner,$(VIEW_CORNERS),$(INTEGRATION_INPUT)/reports/views/clock_skew_$(corner).rpt))
INTEGRATION_STAMPS = $(wildcard $(addprefix $(INTEGRATION_INPUT)/,final.sum eco.sum views.sum))

.PHONY: integration-tables integration-tables-eco

integration-tables:
	mkdir -p $(INTEGRATION)
	python3 scripts/scan_shift_sim.py $(INTEGRATION_NETLIST) --top $(DESIGN) --liberty $(SCAN_LIBERTY) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --out $(INTEGRATION)/scan > $(INTEGRATION)/scan_chains.log \
	  || { cat $(INTEGRATION)/scan_chains.log; exit 1; }
	python3 scripts/integration_tables.py --def $(INTEGRATION_DEF) --lef $(INTEGRATION_VIEWS)/$(DESIGN).lef \
	  --design $(DESIGN) $(INTEGRATION_MODELS) \
	  $(foreach report,$(INTEGRATION_SKEW),--skew $(patsubst clock_skew_%.rpt,%,$(notdir $(report))) $(report)) \
	  --scan $(INTEGRATION)/scan_chains.log --tm2-width $(call flow_setting,$$::chip_tm2_width) \
	  --tm2-pitch $(call flow_setting,$$::chip_tm2_pitch) \
	  $(foreach net,VDD VSS,--tm2-first $(net) $(call flow_setting,[dict get $$::chip_tm2_first $(net)])) \
	  $(foreach stamp,$(INTEGRATION_STAMPS),--stamp $(notdir $(stamp)) $(stamp)) \
	  --out $(INTEGRATION)/tables.rst --pins $(INTEGRATION)/pins.csv

integration-tables-eco:
	$(MAKE) integration-tables INTEGRATION_INPUT=$(ECO_BUILD) INTEGRATION_DEF=$(ECO_BUILD)/eco.def \
	  INTEGRATION_NETLIST=$(ECO_BUILD)/eco.v INTEGRATION=$(ECO_BUILD)/integration

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py $(BUILD)/place.def
	sh tests/floorplan/run.sh $(BUILD)/place.def
	$(call supply_sources,$(BUILD)/place.def,$(BUILD)/supply_sources.toml)
	@cmp -s $(BUILD)/supply_sources.toml $(SUPPLY_SOURCES) || { diff $(SUPPLY_SOURCES) $(BUILD)/supply_sources.toml | head; \
	  echo "supply_sources: FAIL $(SUPPLY_SOURCES) differs from the placed straps (make supply-sources)"; exit 1; }
	@echo "supply_sources: PASS $(SUPPLY_SOURCES) matches the placed straps"

# Feed points of the supplies for sign-off's drop analysis, from the straps and the chip's TopMetal2 grid
SUPPLY_SOURCES := signoff/$(DESIGN)_sources.toml
supply_sources = python3 scripts/supply_sources.py --def $(1) --width $(call flow_setting,$$::chip_tm2_width) \
  --pitch $(call flow_setting,$$::chip_tm2_pitch) \
  $(foreach net,VDD VSS,--first $(net) $(call flow_setting,[dict get $$::chip_tm2_first $(net)])) --out $(2)

.PHONY: supply-sources
supply-sources: $(BUILD)/place.odb
	$(call supply_sources,$(BUILD)/place.def,$(SUPPLY_SOURCES))

# Test vectors are generated by the model; the committed ones must be what it writes now
check-cases:
	rm -rf $(BUILD_ROOT)/cases
	mkdir -p $(BUILD_ROOT)/cases
	python3 model/make_cases.py --out $(BUILD_ROOT)/cases > $(BUILD_ROOT)/cases.log
	for file in tests/cases/*.vec $(BUILD_ROOT)/cases/*.vec; do cmp -s tests/cases/$$(basename $$file) $(BUILD_ROOT)/cases/$$(basename $$file) \
	  || { echo "vector file out of date or extra: $$(basename $$file)"; exit 1; }; done

# Equivalence of the routed netlist with the RTL, in two links
# The routed repair resizes and buffers after routing, which the synthesis hints no longer cover, so the RTL is
# proven against the routed netlist before the repair, and that netlist against the final one register by register.
$(BUILD)/equiv.sum: $(BUILD)/final.odb FORCE
	@$(call stamp,$(BUILD)/route.v $(RTL_FILES) tools/equiv.yaml tools/drop_port.py tools/flow.mk,$(PARAMETERS))

$(BUILD)/equiv.pass: $(BUILD)/equiv.sum
	$(call equivalence,$(BUILD)/route.v,equiv)
	touch $@

$(BUILD)/equiv_final.sum: $(BUILD)/final.odb FORCE
	@$(call stamp,$(BUILD)/route.v $(BUILD)/final.v tools/drop_port.py tools/flow.mk,)

$(BUILD)/equiv_final.pass: $(BUILD)/equiv_final.sum
	$(call netlist_equivalence,$(BUILD)/route.v,$(BUILD)/final.v,equiv_final)
	touch $@

equiv: $(BUILD)/equiv.pass $(BUILD)/equiv_final.pass

$(BUILD)/equiv_synth.sum: $(BUILD)/synth.v FORCE
	@$(call stamp,$< $(RTL_FILES) tools/equiv.yaml tools/drop_port.py tools/flow.mk,$(PARAMETERS))

$(BUILD)/equiv_synth.pass: $(BUILD)/equiv_synth.sum
	$(call equivalence,$(BUILD)/synth.v,equiv_synth)
	touch $@

equiv-synth: $(BUILD)/equiv_synth.pass

# Early sign-off on the placed layout, or on the netlist before there is one
EARLY_INPUT = $(firstword $(wildcard $(BUILD)/place.def) $(BUILD)/synth.v)

early: $(BUILD)/synth.v
	signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT)

# Layout picture and congestion map
# Both read the build as it stands and never start a layout stage, so they have no layout prerequisites.
PICTURE_DEF = $(lastword $(wildcard $(BUILD)/floorplan.def $(BUILD)/place.def $(BUILD)/cts.def $(BUILD)/route.def \
  $(BUILD)/final.def))
PICTURE_WIDTH ?= 800

picture:
	test -n "$(PICTURE_DEF)" || { echo "FAIL: no layout DEF in $(BUILD)"; exit 1; }
	mkdir -p $(REPORTS)/picture
	python3 flow/picture.py --def $(PICTURE_DEF) --lef $(CELL_LEF) $(SRAM_LEF) --macro $(SRAM_MASTER) \
	  --width $(PICTURE_WIDTH) --out $(REPORTS)/picture/$(DESIGN).png --legend $(REPORTS)/picture/$(DESIGN)_legend.rst

# The map routes the routed database again to read the usage of every gcell, which takes seconds, on fewer threads
# than a layout stage.
CONGESTION := $(REPORTS)/congestion
CONGESTION_THREADS ?= 4

congestion-map:
	test -f $(BUILD)/route.odb || { echo "FAIL: no $(BUILD)/route.odb"; exit 1; }
	mkdir -p $(CONGESTION) $(LOGS)
	INPUT_DB=$(BUILD)/route.odb SDC_FILE=$(SDC_FUNC) OUTPUT=$(CONGESTION)/gcells.txt THREADS=$(CONGESTION_THREADS) \
	  $(call layout_script,$(CONGESTION_DUMP_HOOK),$(LOGS)/congestion_dump.log) \
	  || { tail -n 20 $(LOGS)/congestion_dump.log; exit 1; }
	python3 flow/congestion_map.py --gcells $(CONGESTION)/gcells.txt \
	  $(addprefix --markers ,$(wildcard $(REPORTS)/route/congestion_repair.rpt)) --width $(PICTURE_WIDTH) \
	  --out $(CONGESTION)/$(DESIGN)_congestion.png --summary $(CONGESTION)/summary.txt

# Sign-off of the rebuilt layout, the project's checks, then the late kit ECO and its own sign-off
# The sign-off run empties its output folder when it starts, so the checks that read it come after it. Every part
# runs even if another fails.
# The run writes its figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 6

# A release passes SIGNOFF_FLAGS=--release, which runs every check, bars anything open and compares the figures with
# runs/signoff.csv instead of writing them.
SIGNOFF_FLAGS ?= --record

signoff: $(BUILD)/final.gds $(ECO_BUILD)/eco.gds
	status=0; signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) -k checks || status=1; $(MAKE) eco-timing eco-equiv || status=1; \
	  signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) eco-checks || status=1; exit $$status

# Testbench, one simulation for each run of the sign-off bench, with the checkers bound into the core. Sign-off
# runs the bench without them, because it counts a bind as the bench reaching inside the design.
CHECKERS := tb/rasbora_loc_checks.sv
BENCH_TOP := $(call json,d["bench"]["top"])
BENCH_FILES := $(call json," ".join(d["bench"]["files"]))
BENCH_RUNS := $(call json," ".join(run.replace(" "$(comma) "$(comma)") for run in d["bench"]["plusargs"]))

bench:
	status=0; $(foreach run,$(BENCH_RUNS),$(call simulate,$(BENCH_TOP),$(RTL_FILES) $(BENCH_FILES) $(CHECKERS),\
	  $(subst $(comma),$(space),$(run)) +period_ns=6.25,$(BUILD)/bench/$(subst =,_,$(subst +,,$(run))).log) || status=1;) \
	  exit $$status

# Six-lane build, simulated with its own wrapper bench and the checkers
LANES6_TOP ?= lanes6_tb

lanes6:
	$(call simulate,$(LANES6_TOP),$(RTL_FILES) $(CHECKERS) $(wildcard tests/lanes6/*.sv),,$(BUILD)/lanes6/lanes6.log)

clean:
	rm -rf "$$(readlink -m $(BUILD))"

# Routed layout: no router violation or negative slack that the pending list does not name
check-route: $(VIEWS)/$(DESIGN).lef
	python3 scripts/check_route.py $(REPORTS)/final/drc.rpt $(REPORTS)/route/route_summary.rpt \
	  $(REPORTS)/final/unrouted.rpt $(REPORTS)/views/timing_ tb/pending
	sh tests/check_route/run.sh
