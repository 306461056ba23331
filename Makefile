# Guillemot-DFU build

include tools/tools.mk
-include scripts/signoff/checks.mk

.DEFAULT_GOAL := place

DESIGN := guillemot_dfu
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 4

BUILD ?= $(CURDIR)/build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

SOURCES ?= $(CURDIR)/rtl/dfu_pkg.sv $(filter-out %/dfu_pkg.sv,$(wildcard $(CURDIR)/rtl/*.sv))
SDC ?= $(CURDIR)/constraints/flow.sdc
NETLIST := $(BUILD)/synth/$(DESIGN).v

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The project's synthesis writes the netlist, so the flow's own synthesis step
# is held off with -o on the files that it would make.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(RESULTS) \
	REPORTS_DIR=$(REPORTS) \
	LOG_DIR=$(LOGS) \
	OBJECTS_DIR=$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	SYNTH_NETLIST_FILES=$(NETLIST) \
	SDC_FILE=$(SDC) \
	DONT_USE_CELLS='$(DONT_USE)' \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

LAYOUT = $(OPENROAD_EXE) -exit -no_init
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -gui

.PHONY: synth floorplan place check_floorplan check_floorplan_faults early cts route final gds ci clean

synth: $(RESULTS)/1_2_yosys.v

$(NETLIST): $(SOURCES) $(SDC) tools/synth.tcl
	@test -f $(SDC) || { echo "synth: constraints $(SDC) missing"; exit 1; }
	mkdir -p $(dir $@) $(LOGS)
	DESIGN_NAME=$(DESIGN) SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(BUILD)/synth/stages \
	SYNTH_SOURCES="$(SOURCES)" SYNTH_SDC=$(SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(SYNTH_RUN) > $(LOGS)/1_1_synth.log 2>&1 || { tail -20 $(LOGS)/1_1_synth.log; exit 1; }
	mv $@.tmp $@
	grep -E "FLOW-040|^cells|^area|worst slack" $(LOGS)/1_1_synth.log

# Hand the netlist to the flow and drop its later stages
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(SDC)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(NETLIST) $(RESULTS)/1_synth.v
	cp $(NETLIST) $@

# Start again from the floorplan when a layout setting or hook changes,
# because the flow's own rules do not follow most of them
$(BUILD)/layout_scripts.stamp: $(wildcard flow/*.tcl) flow/config.mk
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

floorplan: synth $(BUILD)/layout_scripts.stamp
	$(ORFS) floorplan
	LAYOUT_DB=$(RESULTS)/2_floorplan.odb LAYOUT_DEF=$(RESULTS)/2_floorplan.def \
	$(LAYOUT) flow/write_views.tcl > $(LOGS)/2_views.log 2>&1

place: floorplan
	$(ORFS) place
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_DEF=$(RESULTS)/3_place.def LAYOUT_NETLIST=$(RESULTS)/3_place.v \
	$(LAYOUT) flow/write_views.tcl > $(LOGS)/3_views.log 2>&1
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_SDC=$(RESULTS)/3_place.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT) flow/place_checks.tcl > $(LOGS)/3_checks.log 2>&1 || { grep -v "PSM-0038" $(LOGS)/3_checks.log | tail -20; exit 1; }
	grep "place checks" $(LOGS)/3_checks.log
	python3 flow/bumps.py $(RESULTS)/3_place.def $(BUILD)/bumps.toml
	LAYOUT_DEF=$(RESULTS)/3_place.def LAYOUT_PICTURE=$(BUILD)/3_place.png LAYOUT_CONGESTION=$(BUILD)/3_place_rudy.png \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PICTURE) flow/picture.tcl > $(LOGS)/3_picture.log 2>&1
	grep -E "^(tns|wns|worst slack)" $(REPORTS)/3_detailed_place.rpt

check_floorplan:
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk --pins flow/pins.tcl

early:
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def --out build/signoff/early -j $(NUM_CORES)

cts route: place
	$(ORFS) $@

final: route
	$(ORFS) finish

gds: final

# Continuous integration: model, bench, coverage and mutants, then the flow
# through placement with its checks, equivalence and the early sign-off run
ci: check-tools
	python3 -m pytest -q model/test_model.py
	python3 model/gen_cases.py --check
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(NUM_CORES)
	$(MAKE) place
	$(MAKE) check_floorplan
	$(MAKE) check_floorplan_faults
	$(MAKE) equiv
	$(MAKE) early

# Each deliberate defect must make the floorplan check fail
check_floorplan_faults:
	@for defect in pin_order orientation grid halo chain layer; do \
	  if python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk \
	      --pins flow/pins.tcl --mutate $$defect > $(LOGS)/check_floorplan_$$defect.log 2>&1; then \
	    echo "check_floorplan_faults: $$defect was not caught"; exit 1; \
	  fi; \
	  echo "check_floorplan_faults: $$defect caught"; \
	done

clean:
	rm -rf $(BUILD)
