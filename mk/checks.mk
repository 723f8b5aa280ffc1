# Project checks beside the sign-off command

CHECKS := $(BUILD)/checks
LATE_KIT := $(BUILD_ROOT)/late_kit
SIGNOFF_OUT := build/signoff/$(DESIGN)
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

flow_setting = $(shell echo 'source flow/config.tcl; puts $(1)' | tclsh)
TECH_LEF := $(call flow_setting,$$::tech_lef)
CELL_LEF := $(call flow_setting,$$::cell_lef)
SRAM_LEF := $(call flow_setting,$$::sram_lef)
RCX_RULES := $(call flow_setting,$$::rcx_rules)
PLATFORM_DIR := $(call flow_setting,$$::platform_dir)
CORNER_LIBS = $(call flow_setting,$$::lib_files($(1)))
CELL_LIBS := $(foreach corner,slow typ fast,$(firstword $(call CORNER_LIBS,$(corner))))

# Inputs of the checks
# They are the frozen layout's and the kit's. The late kit ECO runs the same checks with its own, named on the
# command line: its GDS and DEF, the late technology LEF and a folder of late cell Liberty, which stands in for the
# kit's cell Liberty of the same name while the SRAM Liberty stays the kit's.
CHECK_GDS := $(BUILD)/final.gds
CHECK_DEF := $(BUILD)/final.def
CHECK_TECH_LEF := $(TECH_LEF)
CHECK_CELL_LIB_DIR :=
check_libs = $(strip $(foreach file,$(call CORNER_LIBS,$(1)),\
  $(if $(and $(CHECK_CELL_LIB_DIR),$(filter $(file),$(CELL_LIBS))),$(CHECK_CELL_LIB_DIR)/$(notdir $(file)),$(file))))

# Kit names of the sign-off corners
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

.PHONY: late-kit count-banned check-tm2 check-em check-clock-slew check-clock-tree check-scan check-xprop
.PHONY: check-late-kit-timing check-views check-eco-views checks growth area-table path-classes density-report power-groups
.PHONY: power-table power-shift
.PHONY: checks-test test-scan test-xprop test-lanes-param elaborate-synthesis elaborate-simulation

checks: check-tm2 check-em check-clock-slew check-clock-tree check-scan check-xprop check-late-kit-timing

# Late kit
late-kit:
	python3 scripts/late_kit.py --out $(LATE_KIT) --tech-lef $(TECH_LEF) --rules $(RCX_RULES) \
	  --setrc $(PLATFORM_DIR)/setRC.tcl --liberty $(CELL_LIBS)

BANNED_INPUT = $(lastword $(wildcard $(BUILD)/synth.v $(BUILD)/place.def $(BUILD)/route.def $(BUILD)/final.def))

count-banned:
	@test -n "$(BANNED_INPUT)" || { echo "count_banned: FAIL no netlist or DEF in $(BUILD)"; exit 1; }
	python3 scripts/count_banned.py $(BANNED_INPUT)

# Routed slack under the late kit
# One session per corner, mode and rules file. A session that fails leaves no summary, so the report fails on it.
# Each corner takes the rules as sign-off does: capacitance times 1.12 at slow and 0.88 at fast.
LATE_KIT_TIMING := $(CHECKS)/late_kit_timing
EXTRACTOR ?= openroad
late_kit_rules_slow = $(LATE_KIT_TIMING)/rules/$(1)_max.rules
late_kit_rules_typ = $(2)
late_kit_rules_fast = $(LATE_KIT_TIMING)/rules/$(1)_min.rules
LATE_KIT_RULES = $(LATE_KIT)/$(notdir $(RCX_RULES))

late_kit_session = CORNER=$(1) MODE=$(2) RULES=$(3) RULES_FILE=$(4) SDC_FILE=constraints/$(2).sdc \
  INPUT_DB=$(BUILD)/final.odb REPORT_DIR=$(LATE_KIT_TIMING) EXTRACTOR=$(EXTRACTOR) THREADS=$(THREADS) \
  $(call layout_script,scripts/late_kit_timing.tcl,$(LATE_KIT_TIMING)/$(1)_$(2)_$(3).log) \
  || tail -n 5 $(LATE_KIT_TIMING)/$(1)_$(2)_$(3).log;

check-late-kit-timing: late-kit
	rm -rf $(LATE_KIT_TIMING)
	mkdir -p $(LATE_KIT_TIMING)
	python3 scripts/rc_corners.py --rules $(RCX_RULES) --name nominal --out $(LATE_KIT_TIMING)/rules
	python3 scripts/rc_corners.py --rules $(LATE_KIT_RULES) --name late --out $(LATE_KIT_TIMING)/rules
	@$(foreach corner,slow typ fast,$(foreach mode,func shift,\
	  $(call late_kit_session,$(corner),$(mode),nominal,$(call late_kit_rules_$(corner),nominal,$(RCX_RULES))) \
	  $(call late_kit_session,$(corner),$(mode),late,$(call late_kit_rules_$(corner),late,$(LATE_KIT_RULES)))))
	rm -f $(LATE_KIT_TIMING)/*.spef
	python3 scripts/late_kit_report.py --sessions $(LATE_KIT_TIMING) --design $(BUILD)/final.def \
	  --out $(CHECKS)/late_kit_timing.rpt

# TopMetal2
check-tm2:
	$(CHECK_PYTHON) scripts/check_tm2.py $(CHECK_GDS)

# Layer density for the chip's fill
# The GDS is read as it lies, and is not made here: a missing one fails the report.
density-report:
	mkdir -p $(REPORTS)
	$(CHECK_PYTHON) scripts/metal_density.py $(CHECK_GDS) --top $(DESIGN) --kit $(KIT) --macro $(SRAM_MASTER) \
	  > $(REPORTS)/density.rpt || { cat $(REPORTS)/density.rpt; exit 1; }
	cat $(REPORTS)/density.rpt

# Supply electromigration
# The sign-off run writes one current table per supply net and empties its folder when it starts, so this runs
# after it.
SUPPLY_NETS := VDD VSS

check-em:
	mkdir -p $(CHECKS)
	python3 scripts/check_em.py --tech-lef $(CHECK_TECH_LEF) --lef $(CELL_LEF) $(SRAM_LEF) --def $(CHECK_DEF) \
	  --geometry $(CHECKS)/supply_shapes.txt $(foreach net,$(SUPPLY_NETS),$(SIGNOFF_OUT)/ir/$(net).current.csv)

# Clock slew, every corner and mode
# The netlist and parasitics are those of the sign-off run.
clock_slew = CORNER=$(1) MODE=$(2) LIBERTY="$(call check_libs,$(1))" DESIGN=$(DESIGN) \
  NETLIST=$(SIGNOFF_OUT)/layout/final.v SPEF=$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_$(1)).spef \
  SDC=constraints/$(2).sdc sta -no_init -exit scripts/check_clock_slew.tcl > $(CHECKS)/clock_slew_$(1)_$(2).log 2>&1 \
  || status=1; grep "^check_clock_slew" $(CHECKS)/clock_slew_$(1)_$(2).log | tail -n 5;

check-clock-slew:
	mkdir -p $(CHECKS)
	@status=0; $(foreach corner,slow typ fast,$(foreach mode,func shift,$(call clock_slew,$(corner),$(mode)))) \
	  exit $$status

# Clock tree and utilization, every corner
# Netlist, parasitics and DEF are those of the sign-off run, so that they match.
clock_tree = CORNER=$(1) LIBERTY="$(call check_libs,$(1))" DESIGN=$(DESIGN) \
  NETLIST=$(SIGNOFF_OUT)/layout/final.v SPEF=$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_$(1)).spef \
  SDC=constraints/func.sdc DEF=$(SIGNOFF_OUT)/layout/final.def LEF="$(CHECK_TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
  REPORT_DIR=$(CHECKS) sta -no_init -exit scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_$(1).log 2>&1 \
  || status=1; grep "^check_clock_tree" $(CHECKS)/clock_tree_$(1).log;

check-clock-tree:
	mkdir -p $(CHECKS)
	@status=0; $(foreach corner,slow typ fast,$(call clock_tree,$(corner))) exit $$status

# Scan shift
# Until the final netlist exists, the placed and stitched DEF serves.
SCAN_INPUT ?= $(firstword $(wildcard $(BUILD)/final.v $(BUILD)/place.def) $(BUILD)/final.v)
SCAN_LIBERTY := $(firstword $(call check_libs,typ))

# $(1) netlist or DEF, $(2) top, $(3) output folder
scan_shift = python3 scripts/scan_shift_sim.py $(1) --top $(2) --liberty $(SCAN_LIBERTY) \
  --lef $(CHECK_TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --out $(3) && \
  $(call simulate,scan_shift_tb,$(3)/cells.v $(3)/netlist.v $(3)/scan_shift_tb.sv,,$(3)/simulation.log)

check-scan:
	$(call scan_shift,$(SCAN_INPUT),$(DESIGN),$(CHECKS)/scan)

# Four-state simulation of the netlist
XPROP_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/synth.v)

check-xprop:
	test -f $(XPROP_NETLIST) || { echo "xprop: FAIL missing $(XPROP_NETLIST)"; exit 1; }
	$(call simulate,xprop_tb,$(XPROP_NETLIST) scripts/xprop_sim.sv,,$(CHECKS)/xprop/simulation.log)

# Hand-off views read back, for the installed kit and for the late kit ECO
# $(1) views folder, $(2) reports folder with the port timing, $(3) technology LEF
check_views = $(CHECK_PYTHON) scripts/check_views.py --views $(1) --reports $(2) --design $(DESIGN) \
  --corners $(VIEW_CORNERS) --tech-lef $(3) --sdc $(SDC_FUNC) $(SDC_SHIFT) --physical-cells $(PHYSICAL_CELLS)

check-views: views
	$(call check_views,$(VIEWS),$(REPORTS)/views,$(TECH_LEF))

check-eco-views: eco-views
	$(call check_views,$(ECO_VIEWS),$(ECO_REPORTS)/views,$(LATE_TECH_LEF))

# Tests of the checks on inputs with known faults
CHECK_TESTS := bench_status power_groups power_table late_kit tm2 em clock_slew late_kit_timing clock_tree cut_resistance supply_sources growth integration_tables views eco_changes \
  metal_density timer_table area_table rls_hold restart_reset restart_proof

# $(1) command that must fail, $(2) logs, $(3) expected message
expect_failure = if { $(1); } > $(firstword $(2)) 2>&1; then echo "passed on a planted fault, see $(2)"; exit 1; fi; \
  grep -h "$(3)" $(2) 2>/dev/null | head -n 1 | sed 's/^/failed as expected: /'; \
  grep -q "$(3)" $(2) 2>/dev/null || { echo "the message '$(3)' is missing from $(2)"; exit 1; }

SCAN_TEST := $(CHECKS)/test_scan

test-scan:
	rm -rf $(SCAN_TEST)
	mkdir -p $(SCAN_TEST)
	$(call scan_shift,tests/scan/tiny_scan.v,tiny_scan,$(SCAN_TEST)/good)
	python3 tests/scan/break_chain.py cut tests/scan/tiny_scan.v $(SCAN_TEST)/cut.v
	@$(call expect_failure,$(call scan_shift,$(SCAN_TEST)/cut.v,tiny_scan,$(SCAN_TEST)/cut),\
	  $(SCAN_TEST)/cut.log,is broken after)
	python3 tests/scan/break_chain.py invert tests/scan/tiny_scan.v $(SCAN_TEST)/invert.v
	@$(call expect_failure,$(call scan_shift,$(SCAN_TEST)/invert.v,tiny_scan,$(SCAN_TEST)/invert),\
	  $(SCAN_TEST)/invert.log $(SCAN_TEST)/invert/simulation.log,arrived as)

XPROP_TEST := $(CHECKS)/test_xprop

test-xprop: $(XPROP_NETLIST)
	rm -rf $(XPROP_TEST)
	mkdir -p $(XPROP_TEST)
	python3 tests/xprop/cut_reset.py $(XPROP_NETLIST) $(XPROP_TEST)/cut.v
	@$(call expect_failure,\
	  $(call simulate,xprop_tb,$(XPROP_TEST)/cut.v scripts/xprop_sim.sv,,$(XPROP_TEST)/simulation.log),\
	  $(XPROP_TEST)/cut.log $(XPROP_TEST)/simulation.log,control outputs unknown)

# Lane counts at elaboration
# tests/lanes_param/run.sh calls the two elaboration targets once for each lane count.
LANES_PARAM_TEST := $(CHECKS)/test_lanes_param
ELABORATION_LANES ?= 12
ELABORATION_LOG ?= $(LANES_PARAM_TEST)/elaboration.log
ELABORATION_CELLS := tests/lanes_param/cells.sv

elaborate-synthesis:
	@$(call elaborate_synthesis,$(DESIGN),$(RTL_FILES),LANES=$(ELABORATION_LANES),$(ELABORATION_LOG),$(ELABORATION_CELLS))

elaborate-simulation:
	@$(call elaborate_simulation,$(DESIGN),$(RTL_FILES),LANES=$(ELABORATION_LANES),$(ELABORATION_LOG))

test-lanes-param:
	sh tests/lanes_param/run.sh $(LANES_PARAM_TEST)

checks-test: test-scan test-xprop test-lanes-param
	status=0; for test in $(CHECK_TESTS); do \
	  sh tests/$$test/run.sh $(CHECKS)/test_$$test || status=1; done; exit $$status

# Growth of the cell count and area after synthesis, by class and unit
# Clock arrivals at the hold cells come from the sign-off run's fast corner, when there is one.
GROWTH_STAGES = $(BUILD)/synth.v $(wildcard $(foreach stage,floorplan place cts route repair final,$(BUILD)/$(stage).def))
GROWTH_TIMING = $(wildcard $(SIGNOFF_OUT)/timing/func/$(SIGNOFF_CORNER_fast)/sta.tsv)

growth:
	mkdir -p $(CHECKS)
	python3 scripts/cell_growth.py --lef $(CELL_LEF) --lef $(SRAM_LEF) $(if $(GROWTH_TIMING),--timing $(GROWTH_TIMING)) \
	  $(GROWTH_STAGES) > $(CHECKS)/growth.rpt || { cat $(CHECKS)/growth.rpt; exit 1; }
	cat $(CHECKS)/growth.rpt

# Final area by unit and class
# It reads a build's synthesized netlist, final DEF, synthesis unit report and growth report, and may read another
# build (AREA_BUILD) while its report goes to this one.
AREA_BUILD ?= $(BUILD)

area-table:
	mkdir -p $(CHECKS)
	python3 scripts/area_table.py --lef $(CELL_LEF) --lef $(SRAM_LEF) $(AREA_BUILD) > $(CHECKS)/area_table.rpt \
	  || { cat $(CHECKS)/area_table.rpt; exit 1; }
	cat $(CHECKS)/area_table.rpt

# Worst setup and hold endpoints of the sign-off run by class, the worst paths timed again for cell and wire delay
PATH_DETAIL ?= 10

path-classes:
	mkdir -p $(CHECKS)
	python3 scripts/path_classes.py $(SIGNOFF_OUT)/timing --paths $(PATH_DETAIL) --design $(DESIGN) \
	  --netlist $(SIGNOFF_OUT)/layout/final.v --sdc $(SDC_FUNC) \
	  --spef-slow $(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_slow).spef \
	  --spef-fast $(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_fast).spef \
	  --liberty-slow "$(call CORNER_LIBS,slow)" --liberty-fast "$(call CORNER_LIBS,fast)" \
	  > $(CHECKS)/path_classes.rpt || { cat $(CHECKS)/path_classes.rpt; exit 1; }
	cat $(CHECKS)/path_classes.rpt

# The flow's final timing against sign-off's at the ten worst setup and hold endpoints, within 10 ps
# The flow's endpoints come from the final stage, which times the layout on sign-off's extraction. Sign-off's slack
# comes from a run of its timing group alone on the same final layout (make signoff-timing).
TIMING_SIGNOFF_OUT := build/signoff/timing_only
TIMING_SIGNOFF = $(TIMING_SIGNOFF_OUT)/timing/func

.PHONY: signoff-timing flow-timer-table

signoff-timing: $(BUILD)/final.odb
	signoff run signoff/$(DESIGN).toml --only timing --out $(TIMING_SIGNOFF_OUT) -j $(SIGNOFF_JOBS)

flow-timer-table:
	mkdir -p $(CHECKS)
	python3 scripts/timer_table.py --setup-session $(REPORTS)/final/endpoints.tsv \
	  --hold-session $(REPORTS)/final/endpoints.tsv \
	  --setup-signoff $(TIMING_SIGNOFF)/$(SIGNOFF_CORNER_slow)/sta.tsv \
	  --hold-signoff $(TIMING_SIGNOFF)/$(SIGNOFF_CORNER_fast)/sta.tsv > $(CHECKS)/flow_timer_table.rpt; \
	  status=$$?; cat $(CHECKS)/flow_timer_table.rpt; exit $$status

# Power of the sign-off run's workload by group (clock network, registers, combinational logic, SRAMs)
power-groups:
	mkdir -p $(CHECKS)
	python3 scripts/power_groups.py $(SIGNOFF_OUT)/power/instances.tsv > $(CHECKS)/power_groups.rpt \
	  || { cat $(CHECKS)/power_groups.rpt; exit 1; }
	cat $(CHECKS)/power_groups.rpt

# Power of a sign-off run by unit and group, with the flops' changes and clock gates
# POWER_RUN is the sign-off folder whose power, activity and netlist are read, and POWER_COMPARE names instance
# tables of other runs of the same netlist (LABEL=FILE) for the tables by group and unit.
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_COMPARE ?=

power-table:
	mkdir -p $(CHECKS)
	python3 scripts/power_table.py --instances $(POWER_RUN)/power/instances.tsv \
	  --activity $(POWER_RUN)/activity/activity.tcl --netlist $(POWER_RUN)/layout/final.v \
	  --lef $(CELL_LEF) --lef $(SRAM_LEF) --liberty $(firstword $(call CORNER_LIBS,typ)) \
	  $(foreach run,$(POWER_COMPARE),--compare $(run)) > $(CHECKS)/power_table.rpt || { cat $(CHECKS)/power_table.rpt; exit 1; }
	cat $(CHECKS)/power_table.rpt

# Power in scan shift at the typical corner, with the parasitics of POWER_RUN
# No bench shifts, so the activity is set: half a toggle per shift cycle at every register output.
SHIFT_POWER := $(CHECKS)/power_shift

power-shift:
	rm -rf $(SHIFT_POWER)
	mkdir -p $(SHIFT_POWER)
	LEF="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(CHECK_DEF) LIBERTY="$(call CORNER_LIBS,typ)" \
	  SPEF=$(POWER_RUN)/parasitics/$(SIGNOFF_CORNER_typ).spef SDC=$(SDC_SHIFT) OUT=$(SHIFT_POWER) \
	  openroad -no_splash -no_init -threads 4 -exit scripts/shift_power.tcl > $(SHIFT_POWER)/shift_power.log 2>&1 \
	  || { tail -n 20 $(SHIFT_POWER)/shift_power.log; exit 1; }
	grep -q "^shift_power: done" $(SHIFT_POWER)/shift_power.log \
	  || { echo "power_shift: FAIL no instance table, see $(SHIFT_POWER)/shift_power.log"; exit 1; }
	python3 scripts/power_groups.py $(SHIFT_POWER)/instances.tsv
