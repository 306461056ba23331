# Tool names and commands, included by the top-level Makefile

SYNTH_EXE ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr

# The ECO stage's repair, with the layout tool's options that hold released cells
ECO_REPAIR_TCL := $(CURDIR)/tools/eco_repair.tcl
export ECO_REPAIR_TCL

# Synthesis runs the script with its inputs in the environment
SYNTH_RUN = $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl

export OPENROAD_EXE

# Lines of the tools' logs that the project's rules print or leave out:
# synthesis's summary, a placement-check message that buries the failing
# lines, the router's violation count, and global route's summary lines
SYNTH_LOG_SUMMARY := FLOW-040|^cells|^area|worst slack
LAYOUT_LOG_NOISE := PSM-0038
ROUTE_LOG_SUMMARY := Number of violations
GRT_LOG_SUMMARY := worst slack|tns|Total {2}

# Check that the tools are installed
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_EXE) $(OPENROAD_EXE) openroad signoff; do \
	  command -v $$tool >/dev/null || { echo "check-tools: $$tool missing"; exit 1; }; \
	  echo "check-tools: $$tool found"; \
	done

# Equivalence of the placed netlist with the RTL, with scan_en low
.PHONY: equiv
equiv:
	WORK_DIR=$(BUILD)/equiv THREADS=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
	tools/eqcheck/run.sh $(RESULTS)/3_place.v $(BUILD)/synth/stages

# Equivalence of the hand-off netlist, without physical-only cells, with the RTL
# The clock tree step clones each gate for its leaves, so the copy of the hand-off
# netlist that is checked has the clones folded back onto their gates. After a
# metal fix, EQUIV_RENAME_LIST gives the spare flip-flops their registers' names.
.PHONY: equiv_views
equiv_views:
	WORK_DIR=$(BUILD)/equiv_views THREADS=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) FOLD_GATES=1 RENAME_LIST=$(EQUIV_RENAME_LIST) \
	tools/eqcheck/run.sh $(VIEWS)/$(DESIGN).v $(BUILD)/synth/stages
	@if python3 tools/eqcheck/fold_gates.py $(VIEWS)/$(DESIGN).v $(BUILD)/equiv_views/mutated.v --mutate; then \
	  echo "equiv_views: a clone with another enable was folded"; exit 1; \
	fi
	@echo "equiv_views: a clone with another enable was refused"

# Equivalence of the synthesized netlist with the RTL (RTL_FILES for another RTL)
.PHONY: equiv_synth
equiv_synth:
	WORK_DIR=$(BUILD)/equiv_synth$(WORK_SUFFIX) THREADS=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
	tools/eqcheck/run.sh $(BUILD)/synth/$(DESIGN).v $(BUILD)/synth/stages

# Simulator commands of the own sign-off checks
-include $(dir $(lastword $(MAKEFILE_LIST)))sim.mk
