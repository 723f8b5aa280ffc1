# Tool command lines: gatesyn (synthesis), laypnr (layout), poppy (simulation), eqcheck (equivalence)

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis
define synthesize
	rm -rf $(BUILD)/synth_stages
	mkdir -p $(REPORTS)/synth $(LOGS)
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) REPORT_DIR=$(REPORTS)/synth STAGES_DIR=$(BUILD)/synth_stages \
	  RTL_FILES="$(RTL_FILES)" UNIT_MODULES="$(UNIT_MODULES)" PARAMETERS="$(PARAMETERS)" SDC_FILE=$(SDC_FUNC) \
	  THREADS=$(THREADS) $(SYNTH_TOOL) --run-record $(REPORTS)/synth/run.json tools/synth.tcl \
	  > $(LOGS)/synth.log 2>&1 || { tail -n 30 $(LOGS)/synth.log; exit 1; }
	grep -h "FLOW-040" $(LOGS)/synth.log | tail -n 1
endef

# Hook of the routed repair, which uses laypnr's own commands
ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl

# Hook that builds the clock trees, with laypnr's own options of the tree builder
CLOCK_TREE_HOOK := tools/hooks/clock_tree.tcl

# Hook that has the estimates take the slow corner's extraction rules
ESTIMATE_HOOK := tools/hooks/estimate_rules.tcl

# Usage of every gcell after a new global route of the routed database, for the congestion map
CONGESTION_DUMP_HOOK := tools/hooks/congestion_dump.tcl

# Layout stage: $(1) stage, $(2) its scripts, $(3) input netlist or database, $(4) more settings
define layout_stage
	mkdir -p $(REPORTS)/$(1) $(LOGS)
	$(4) DESIGN=$(DESIGN) PROJECT_DIR=$(CURDIR) BUILD_DIR=$(abspath $(BUILD)) STAGE=$(1) \
	  $(if $(filter %.v,$(3)),INPUT_NETLIST,INPUT_DB)=$(3) OUTPUT=$(BUILD)/$(1) REPORT_DIR=$(REPORTS)/$(1) \
	  STAGE_SCRIPTS="$(2)" SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) SDC_SCAN_FREE=1 THREADS=$(THREADS) \
	  ESTIMATE_HOOK=$(ESTIMATE_HOOK) ESTIMATE_RULES=$(abspath $(RC_DIR)/max.rules) \
	  $(LAYOUT_TOOL) -exit -threads $(THREADS) flow/stage.tcl \
	  > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }
endef

# Layout tool on a script of its own: $(1) script, $(2) log; settings go through the environment
layout_script = $(LAYOUT_TOOL) -exit -threads $(THREADS) $(1) > $(2) 2>&1

# Equivalence of the synthesized netlist and the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the resolved build folder
# with its inputs one level down. Scan outputs are tied low in the RTL and rewired by the layout, so both sides lose
# them, and scan_en is held low.
# Equivalence of a netlist with the RTL: $(1) netlist, $(2) name of the run's folder
EQUIV_DIR = $(shell readlink -m $(BUILD))/$(2)
define equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(LOGS)
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(LIB_SLOW)) --remove-port scan_out \
	  $(addprefix -G ,$(PARAMETERS)) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) \
	  > $(LOGS)/$(2)_ref.log 2>&1 || { tail -n 30 $(LOGS)/$(2)_ref.log; exit 1; }
	python3 tools/drop_port.py scan_out $(1) $(EQUIV_DIR)/in/synth.v
	cp -r $(BUILD)/synth_stages $(EQUIV_DIR)/in/stages
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(LIB_SLOW))|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > $(abspath $(LOGS))/$(2).log 2>&1; \
	  status=$$?; tail -n 5 $(abspath $(LOGS))/$(2).log; exit $$status
endef

# Equivalence of two netlists, register by register: $(1) golden, $(2) candidate, $(3) name of the run's folder
NETLIST_EQUIV_DIR = $(shell readlink -m $(BUILD))/$(3)
define netlist_equivalence
	rm -rf $(NETLIST_EQUIV_DIR)
	mkdir -p $(NETLIST_EQUIV_DIR)/in $(LOGS)
	python3 tools/drop_port.py scan_out $(1) $(NETLIST_EQUIV_DIR)/in/golden.v
	python3 tools/drop_port.py scan_out $(2) $(NETLIST_EQUIV_DIR)/in/candidate.v
	cd $(NETLIST_EQUIV_DIR) && $(EQUIV_TOOL) in/golden.v in/candidate.v --top $(DESIGN) $(addprefix --lib ,$(LIB_SLOW)) \
	  --mode strict --const scan_en=0 --clock clk --clock ring_clk --threads $(THREADS) --wall 1800 \
	  --report report.json > $(abspath $(LOGS))/$(3).log 2>&1; status=$$?; tail -n 3 $(abspath $(LOGS))/$(3).log; \
	  exit $$status
endef

# Simulation: $(1) top, $(2) sources, $(3) plusargs, $(4) log, $(5) more options; passes on exit 0 and a last line
# of BENCH PASS. Its exit code has a name of its own, because recipes that run several keep theirs in status. A netlist simulation adds $(NETLIST_SIM) for the kit's cell models without timing.
NETLIST_SIM := -nospecify
simulate = mkdir -p $(dir $(4)) && { $(SIM_TOOL) sim $(addprefix -v ,$(SIM_MODEL_FILES)) $(2) --top $(1) --seed 1 \
  --timescale 1ns/1ps $(5) $(3) > $(4) 2>&1; simulation_status=$$?; echo "$(4):"; tail -n 2 $(4); \
  [ $$simulation_status -eq 0 ] && tail -n 1 $(4) | grep -q "BENCH PASS"; }

# Front ends alone, to see a parameter value accepted or refused at elaboration: $(1) top, $(2) sources,
# $(3) parameters (NAME=VALUE), $(4) log, and for synthesis $(5) the library cells declared with their ports only.
# The exit code is the tool's.
elaborate_synthesis = mkdir -p $(dir $(4)) && $(SYNTH_TOOL) lint --top $(1) $(addprefix -G ,$(3)) --ours $(5) \
  --empty-blackboxes $(2) > $(4) 2>&1
elaborate_simulation = mkdir -p $(dir $(4)) && $(SIM_TOOL) elab --top $(1) $(addprefix -G ,$(3)) \
  $(addprefix -v ,$(SIM_MODEL_FILES)) $(2) > $(4) 2>&1

# Every tool above must be installed
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
