# Late kit ECO on the frozen routed database

ECO_BUILD := $(BUILD_ROOT)/$(DESIGN)_eco
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_RULES := $(ECO_BUILD)/rules
ECO_REPAIR_HOOK ?= tools/hooks/eco_repair.tcl
LATE_RULES := $(LATE_KIT)/$(notdir $(RCX_RULES))
LATE_TECH_LEF := $(LATE_KIT)/$(notdir $(TECH_LEF))
LATE_KIT_FILES := $(LATE_RULES) $(LATE_TECH_LEF) $(LATE_KIT)/setRC.tcl $(addprefix $(LATE_KIT)/,$(notdir $(CELL_LIBS)))

.PHONY: eco eco-timing eco-signoff eco-views

eco: $(ECO_BUILD)/eco.gds

# Late kit views
# The derived files are hashed with their sources, so a change in the kit or the script redoes the ECO.
$(ECO_BUILD)/late_kit.sum: FORCE
	@$(call stamp,scripts/late_kit.py $(TECH_LEF) $(RCX_RULES) $(PLATFORM_DIR)/setRC.tcl $(CELL_LIBS),$(LATE_KIT))

$(LATE_KIT)/banned_cells.txt: $(ECO_BUILD)/late_kit.sum
	$(MAKE) late-kit LATE_KIT=$(LATE_KIT)

# Replacement, legalization, routing and repair
# The script writes its database even when a limit fails, for inspection, so make drops it then.
$(ECO_BUILD)/eco.sum: $(BUILD)/final.odb $(LATE_KIT)/banned_cells.txt FORCE
	@$(call stamp,$< $(LATE_KIT_FILES) $(RCX_RULES) eco/late_kit.tcl scripts/cut_resistance.tcl \
	  scripts/extract_spef.tcl scripts/clock_keepout.py scripts/clock_latency.tcl scripts/rc_corners.py $(ECO_REPAIR_HOOK) flow/config.tcl $(SDC_FUNC) mk/eco.mk \
	  tools/flow.mk,$(THREADS))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.sum
	mkdir -p $(ECO_REPORTS)/eco $(ECO_LOGS)
	python3 scripts/rc_corners.py --rules $(LATE_RULES) --name late --out $(ECO_RULES)
	python3 scripts/rc_corners.py --rules $(RCX_RULES) --name nominal --out $(ECO_RULES)
	INPUT_DB=$(BUILD)/final.odb LATE_KIT=$(LATE_KIT) OUTPUT=$(ECO_BUILD)/eco REPORT_DIR=$(ECO_REPORTS)/eco \
	  RULES_MAX=$(ECO_RULES)/late_max.rules RULES_MIN=$(ECO_RULES)/late_min.rules \
	  SDC_FILE=$(SDC_FUNC) SDC_SCAN_FREE=1 ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) EXTRACTOR=$(EXTRACTOR) THREADS=$(THREADS) \
	  $(call layout_script,eco/late_kit.tcl,$(ECO_LOGS)/eco.log) \
	  || { tail -n 30 $(ECO_LOGS)/eco.log; rm -f $(ECO_BUILD)/eco.odb; exit 1; }
	cat $(ECO_REPORTS)/eco/eco_summary.rpt

# GDS of the ECO, merged as for the frozen layout
# The reader looks for a relative LEF path beside the DEF and drops the vias with a warning only, so the late LEF
# goes by its absolute path.
$(ECO_BUILD)/gds.sum: $(ECO_BUILD)/eco.odb FORCE
	@$(call stamp,$(ECO_BUILD)/eco.def $(LATE_TECH_LEF) flow/gds.py mk/eco.mk $(LAYOUT_FILES),)

$(ECO_BUILD)/eco.gds: $(ECO_BUILD)/gds.sum
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_BUILD)/eco.def --lef $(abspath $(LATE_TECH_LEF)) $(CELL_LEF) $(SRAM_LEF) \
	  --gds $(LAYOUT_FILES) --map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN) --out $@ > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/gds.log; exit 1; }
	cat $(ECO_LOGS)/gds.log

# Slack of the ECO, every corner and mode, with the nominal and the late rules
# Each corner takes its rules as sign-off does: the slow one the raised capacitance, the typical one the rules as
# given and the fast one the lowered capacitance. Only the late rules decide: any negative slack there fails.
ECO_TIMING := $(ECO_REPORTS)/timing
corner_rules_slow = $(ECO_RULES)/$(1)_max.rules
corner_rules_typ = $(2)
corner_rules_fast = $(ECO_RULES)/$(1)_min.rules

eco_session = CORNER=$(1) MODE=$(2) RULES=$(3) RULES_FILE=$(4) SDC_FILE=constraints/$(2).sdc \
  INPUT_DB=$(ECO_BUILD)/eco.odb REPORT_DIR=$(ECO_TIMING) EXTRACTOR=$(EXTRACTOR) THREADS=$(THREADS) \
  $(call layout_script,scripts/late_kit_timing.tcl,$(ECO_TIMING)/$(1)_$(2)_$(3).log) \
  || tail -n 5 $(ECO_TIMING)/$(1)_$(2)_$(3).log;

eco-timing: $(ECO_BUILD)/eco.odb
	rm -rf $(ECO_TIMING)
	mkdir -p $(ECO_TIMING)
	@$(foreach corner,slow typ fast,$(foreach mode,func shift,\
	  $(call eco_session,$(corner),$(mode),nominal,$(call corner_rules_$(corner),nominal,$(RCX_RULES))) \
	  $(call eco_session,$(corner),$(mode),late,$(call corner_rules_$(corner),late,$(LATE_RULES)))))
	rm -f $(ECO_TIMING)/*.spef
	python3 scripts/late_kit_report.py --sessions $(ECO_TIMING) --design $(ECO_BUILD)/eco.def \
	  --out $(ECO_REPORTS)/eco_timing.rpt
	@if grep -h " late: " $(ECO_TIMING)/*_late.summary | grep -q "WNS -"; then \
	  echo "eco_timing: FAIL negative slack under the late rules"; exit 1; fi
	@echo "eco_timing: PASS no negative slack under the late rules"

# Sign-off of the ECO with its own configuration
eco-signoff: $(ECO_BUILD)/eco.gds
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS)

# Equivalence of the ECO netlist with the frozen one, register by register
.PHONY: eco-equiv
eco-equiv: $(ECO_BUILD)/eco.odb
	$(call netlist_equivalence,$(BUILD)/final.v,$(ECO_BUILD)/eco.v,equiv_eco)

# Hand-off views of the ECO, built as those of the frozen layout with the late kit's Liberty and extraction rules
# Each corner takes the late rules as sign-off does. The SRAM keeps the kit's Liberty, which the late kit leaves as is.
ECO_VIEWS := $(ECO_BUILD)/views
eco_view_rules = $(call corner_rules_$(1),late,$(LATE_RULES))
eco_view_liberty = $(foreach file,$(call CORNER_LIBS,$(1)),$(firstword $(wildcard $(LATE_KIT)/$(notdir $(file))) $(file)))

$(ECO_BUILD)/views.sum: $(ECO_BUILD)/eco.odb FORCE
	@$(call stamp,$< $(ECO_RULES)/late_max.rules $(ECO_RULES)/late_min.rules $(LATE_KIT_FILES) flow/views.tcl \
	  scripts/cut_resistance.tcl flow/config.tcl $(SDC_FUNC) $(SDC_SHIFT) mk/eco.mk tools/flow.mk,$(VIEW_CORNERS))

$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_BUILD)/views.sum $(ECO_BUILD)/eco.gds
	$(call make_views,$(ECO_BUILD)/eco.odb,$(ECO_BUILD)/eco.gds,$(ECO_VIEWS),$(ECO_REPORTS)/views,$(ECO_LOGS),\
	  eco_view_rules,eco_view_liberty,$(LATE_TECH_LEF))

eco-views: $(ECO_VIEWS)/$(DESIGN).lef

# Project checks on the ECO
# The frozen layout's checks run again on the ECO's netlist, DEF and GDS, with the late technology LEF and cell
# Liberty, and on the parasitics and supply currents of the ECO's own sign-off run. The late kit timing check is
# left out, because it times the frozen layout under the late kit and the ECO replaces that layout. No layout step
# is a prerequisite, so the checks read the ECO as it stands. Every check runs even if another fails.
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_eco
ECO_CHECK_TARGETS := check-tm2 check-em check-clock-slew check-clock-tree check-scan check-xprop eco-changes eco-timer-table

.PHONY: eco-checks eco-changes eco-report eco-timer-table

eco-checks:
	$(MAKE) -k $(ECO_CHECK_TARGETS) CHECKS=$(ECO_CHECKS) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  CHECK_GDS=$(ECO_BUILD)/eco.gds CHECK_DEF=$(ECO_BUILD)/eco.def CHECK_TECH_LEF=$(LATE_TECH_LEF) \
	  CHECK_CELL_LIB_DIR=$(LATE_KIT) SCAN_INPUT=$(ECO_BUILD)/eco.v XPROP_NETLIST=$(ECO_BUILD)/eco.v

# Changes beyond the replacement of banned cells, counted from the DEFs apart from the ECO script's own count
ECO_CHANGES = python3 scripts/eco_changes.py $(BUILD)/final.def $(ECO_BUILD)/eco.def --lef $(CELL_LEF) $(SRAM_LEF)

eco-changes:
	$(ECO_CHANGES)
	@grep -h "changes beyond the replacement" $(ECO_REPORTS)/eco/eco_summary.rpt | sed 's/^/ECO summary: /' || true

# Hold cells that the ECO added, and the hold slack against the frozen layout's in the same timing sessions
# The slack comes from make eco-timing and, for the frozen layout, make check-late-kit-timing.
eco-report:
	mkdir -p $(ECO_REPORTS)
	$(ECO_CHANGES) --hold-cells --liberty $(LATE_KIT)/$(notdir $(word 2,$(CELL_LIBS))) --timing $(ECO_TIMING) \
	  --frozen-timing $(LATE_KIT_TIMING) > $(ECO_REPORTS)/hold_cells.rpt || { cat $(ECO_REPORTS)/hold_cells.rpt; exit 1; }
	cat $(ECO_REPORTS)/hold_cells.rpt

# The ECO's timer against sign-off's at the ten worst setup and hold endpoints, within 10 ps
# The sessions are those of make eco-timing with the late rules, and sign-off's slack that of the ECO's own run.
ECO_SIGNOFF_TIMING = $(ECO_SIGNOFF_OUT)/timing/func

eco-timer-table:
	mkdir -p $(ECO_REPORTS)
	python3 scripts/timer_table.py --setup-session $(ECO_TIMING)/slow_func_late_endpoints.tsv \
	  --hold-session $(ECO_TIMING)/fast_func_late_endpoints.tsv \
	  --setup-signoff $(ECO_SIGNOFF_TIMING)/slow_1p08V_125C/sta.tsv \
	  --hold-signoff $(ECO_SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv > $(ECO_REPORTS)/timer_table.rpt; \
	  status=$$?; cat $(ECO_REPORTS)/timer_table.rpt; exit $$status

# Trial of a second remedy for the clock branch means: smaller buffers at the roots of the earliest branches
# It works on a copy of an ECO database (ECO_TRIAL_DB, with its DEF and netlist beside it) and leaves that as it
# is. scripts/clock_balance.tcl chooses the buffers on OpenROAD's extraction of the input at slow, and the clock tree
# check reads the same extraction of the input and of the result.
ECO_TRIAL := $(ECO_BUILD)/balance_trial
ECO_TRIAL_DB ?= $(ECO_BUILD)/eco.odb
ECO_TRIAL_GOAL ?= 0.065
trial_lefs = $(LATE_TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
trial_extract = DEF=$(1).def LEFS="$(trial_lefs)" RULES=$(ECO_RULES)/late_max.rules SPEF=$(ECO_TRIAL)/$(2).spef \
  $(EXTRACTOR) -no_splash -no_init -threads 1 -exit scripts/extract_spef.tcl > $(ECO_TRIAL)/$(2)_extract.log 2>&1
trial_tree = CORNER=slow LIBERTY="$(call eco_view_liberty,slow)" DESIGN=$(DESIGN) NETLIST=$(1).v \
  SPEF=$(ECO_TRIAL)/$(2).spef SDC=$(SDC_FUNC) DEF=$(1).def LEF="$(trial_lefs)" REPORT_DIR=$(ECO_TRIAL)/$(2) \
  sta -no_init -exit scripts/check_clock_tree.tcl > $(ECO_TRIAL)/$(2)_clock_tree.log 2>&1

.PHONY: eco-balance-trial
eco-balance-trial:
	rm -rf $(ECO_TRIAL)
	mkdir -p $(ECO_TRIAL)
	$(call trial_extract,$(basename $(ECO_TRIAL_DB)),before)
	-$(call trial_tree,$(basename $(ECO_TRIAL_DB)),before)
	LIBERTY="$(call eco_view_liberty,slow)" NETLIST=$(basename $(ECO_TRIAL_DB)).v SPEF=$(ECO_TRIAL)/before.spef \
	  SDC=$(SDC_FUNC) DESIGN=$(DESIGN) GOAL=$(ECO_TRIAL_GOAL) OUT=$(ECO_TRIAL)/resizes.txt \
	  sta -no_init -exit scripts/clock_balance.tcl > $(ECO_TRIAL)/balance.log 2>&1 \
	  || { tail -n 5 $(ECO_TRIAL)/balance.log; exit 1; }
	grep "^clock_balance" $(ECO_TRIAL)/balance.log
	INPUT_DB=$(ECO_TRIAL_DB) RESIZES=$(ECO_TRIAL)/resizes.txt OUTPUT=$(ECO_TRIAL)/eco REPORT_DIR=$(ECO_TRIAL) \
	  THREADS=$(THREADS) $(call layout_script,eco/clock_balance.tcl,$(ECO_TRIAL)/resize.log) \
	  || { tail -n 20 $(ECO_TRIAL)/resize.log; exit 1; }
	$(call trial_extract,$(ECO_TRIAL)/eco,after)
	-$(call trial_tree,$(ECO_TRIAL)/eco,after)
	rm -f $(ECO_TRIAL)/*.spef
	@grep -h "clk  \|span\|check_clock_tree: [PF]" $(ECO_TRIAL)/before_clock_tree.log $(ECO_TRIAL)/after_clock_tree.log
