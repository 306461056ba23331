# Guillemot-DFU build

include tools/tools.mk
-include scripts/signoff/checks.mk

.DEFAULT_GOAL := place

DESIGN := guillemot_dfu
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8
ROUTE_CORES ?= 8

BUILD ?= $(CURDIR)/build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

SOURCES ?= $(CURDIR)/rtl/dfu_pkg.sv $(filter-out %/dfu_pkg.sv,$(wildcard $(CURDIR)/rtl/*.sv))
SDC ?= $(CURDIR)/constraints/flow.sdc
NETLIST := $(BUILD)/synth/$(DESIGN).v

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin. RVT flip-flops are barred so that the repair at the end
# of the floorplan step keeps them LVT (flow/vt_plan.tcl), as synthesis mapped them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R

# The project's synthesis writes the netlist, so the flow's own synthesis step
# is held off with -o on the files that it would make.
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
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

LAYOUT = $(OPENROAD_EXE) -threads $(NUM_CORES) -exit -no_init
PICTURE = QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui

.PHONY: pin_table readme_picture synth floorplan place check_floorplan check_floorplan_faults early cts grt route final final_checks gds views \
	write_views check_views check_clock_window_fault ci clean

synth: $(RESULTS)/1_2_yosys.v

$(NETLIST): $(SOURCES) $(SDC) tools/synth.tcl
	@test -f $(SDC) || { echo "synth: constraints $(SDC) missing"; exit 1; }
	mkdir -p $(dir $@) $(LOGS)
	DESIGN_NAME=$(DESIGN) SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(BUILD)/synth/stages \
	SYNTH_SOURCES="$(SOURCES)" SYNTH_SDC=$(SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(SYNTH_RUN) > $(LOGS)/1_1_synth.log 2>&1 || { tail -20 $(LOGS)/1_1_synth.log; exit 1; }
	mv $@.tmp $@
	grep -E "$(SYNTH_LOG_SUMMARY)" $(LOGS)/1_1_synth.log

# Hand the netlist to the flow and drop its later stages
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(SDC)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(NETLIST) $(RESULTS)/1_synth.v
	cp $(NETLIST) $@

# Start again from the floorplan when a layout setting or hook changes,
# and from the clock tree when a later hook changes, because the flow's own
# rules do not follow most of them
LATE_HOOKS := flow/cts.tcl flow/clock_tree.tcl flow/clock_plan.py flow/post_cts.tcl flow/clock_window.tcl flow/vt_mix.tcl flow/route_report.tcl flow/layer_rc.tcl
LAYOUT_EXTRA_SCRIPTS ?=
$(BUILD)/layout_scripts.stamp: $(filter-out $(LATE_HOOKS) flow/views.tcl flow/picture.tcl,$(wildcard flow/*.tcl)) $(FLOW_CONFIG) \
	$(LAYOUT_EXTRA_SCRIPTS)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

LAYOUT_LATE_SCRIPTS ?=
$(BUILD)/late_scripts.stamp: $(LATE_HOOKS) $(LAYOUT_LATE_SCRIPTS)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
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
	$(LAYOUT) flow/place_checks.tcl > $(LOGS)/3_checks.log 2>&1 || { grep -v "$(LAYOUT_LOG_NOISE)" $(LOGS)/3_checks.log | tail -20; exit 1; }
	grep "place checks" $(LOGS)/3_checks.log
	python3 flow/bumps.py $(RESULTS)/3_place.def $(BUILD)/bumps.toml
	LAYOUT_DEF=$(RESULTS)/3_place.def LAYOUT_PICTURE=$(BUILD)/3_place.png LAYOUT_CONGESTION=$(BUILD)/3_place_rudy.png \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PICTURE) flow/picture.tcl > $(LOGS)/3_picture.log 2>&1
	grep -E "^(tns|wns|worst slack)" $(REPORTS)/3_detailed_place.rpt

check_floorplan:
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk --pins flow/pins.tcl

# Power-free copy of the SRAM view, read by sign-off's power analysis
MACRO_VIEW := build/views/fakeregfile_128x64.lib

$(MACRO_VIEW): scripts/macro_view.py
	mkdir -p $(dir $@)
	python3 scripts/macro_view.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $@

early: $(MACRO_VIEW)
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def --out build/signoff/early -j $(NUM_CORES)

# Write a DEF of each stage for the other tools, and check the clock cell density
cts: place $(BUILD)/late_scripts.stamp
	$(ORFS) cts
	LAYOUT_DB=$(RESULTS)/4_cts.odb LAYOUT_DEF=$(RESULTS)/4_cts.def \
	$(LAYOUT) flow/write_views.tcl > $(LOGS)/4_views.log 2>&1
	grep -h -E "^(clock tree|post cts|vt mix|clock window):" $(LOGS)/4_1_cts.log
	CLOCK_WINDOW_DB=$(RESULTS)/4_cts.odb $(LAYOUT) flow/clock_window.tcl > $(LOGS)/4_clock_window.log 2>&1; \
	  status=$$?; grep "^clock window:" $(LOGS)/4_clock_window.log; exit $$status

grt: cts
	$(ORFS) grt
	LAYOUT_DB=$(RESULTS)/5_1_grt.odb LAYOUT_DEF=$(RESULTS)/5_1_grt.def \
	$(LAYOUT) flow/write_views.tcl > $(LOGS)/5_views.log 2>&1
	grep -h -E "^(vt mix|$(GRT_LOG_SUMMARY))" $(LOGS)/5_1_grt.log

route: grt
	$(ORFS) route NUM_CORES=$(ROUTE_CORES)
	LAYOUT_DB=$(RESULTS)/5_route.odb LAYOUT_DEF=$(RESULTS)/5_route.def \
	$(LAYOUT) flow/write_views.tcl > $(LOGS)/5_route_views.log 2>&1
	grep -h "^vt mix" $(LOGS)/5_2_route.log
	grep -h "$(ROUTE_LOG_SUMMARY)" $(LOGS)/5_2_route.log | tail -1

# The final stage fills the rows, writes the GDS, and the DEF that sign-off reads
final: route
	$(ORFS) finish
	$(MAKE) --no-print-directory final_checks

# Write the final DEF, check the clock cell density and draw the layout
final_checks:
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_DEF=$(RESULTS)/6_final.def \
	$(LAYOUT) flow/write_views.tcl > $(LOGS)/6_views.log 2>&1
	CLOCK_WINDOW_DB=$(RESULTS)/6_final.odb $(LAYOUT) flow/clock_window.tcl > $(LOGS)/6_clock_window.log 2>&1; \
	  status=$$?; grep "^clock window:" $(LOGS)/6_clock_window.log; exit $$status
	LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_PICTURE=$(BUILD)/6_final.png LAYOUT_PICTURE_WIDTH=800 \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PICTURE) flow/picture.tcl > $(LOGS)/6_picture.log 2>&1
	rm -f $(BUILD)/6_final_units.png
	LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_PICTURE=$(BUILD)/6_final_units.png \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PICTURE) flow/placement_picture.tcl > $(LOGS)/6_units_picture.log 2>&1; \
	  test -s $(BUILD)/6_final_units.png || { tail -20 $(LOGS)/6_units_picture.log; exit 1; }
	grep "^placement picture:" $(LOGS)/6_units_picture.log

# Pin table of the integration notes, generated from the final DEF
pin_table:
	python3 scripts/pin_table.py $(RESULTS)/6_final.def doc/pin_table.rst

# The README's picture: release 1.0's routed layout drawn again from the final
# DEF, 800 pixels wide, reduced to 128 colours by ImageMagick's convert (without
# dithering and metadata, so that it repeats) to stay under README_PICTURE_MAX_BYTES
README_PICTURE := doc/images/layout_readme.png
README_PICTURE_MAX_BYTES ?= 307200
readme_picture:
	@test -s $(RESULTS)/6_final.def || { echo "readme_picture: $(RESULTS)/6_final.def missing, make final first"; exit 1; }
	@command -v convert >/dev/null || { echo "readme_picture: ImageMagick's convert is not installed"; exit 1; }
	mkdir -p $(LOGS)
	rm -f $(BUILD)/readme_layout.png
	LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_PICTURE=$(BUILD)/readme_layout.png LAYOUT_PICTURE_WIDTH=800 \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PICTURE) flow/picture.tcl > $(LOGS)/readme_picture.log 2>&1; \
	  test -s $(BUILD)/readme_layout.png || { tail -20 $(LOGS)/readme_picture.log; exit 1; }
	convert $(BUILD)/readme_layout.png -alpha off +dither -colors 128 -strip PNG8:$(BUILD)/readme_layout_small.png
	@size=$$(wc -c < $(BUILD)/readme_layout_small.png); \
	  if [ $$size -gt $(README_PICTURE_MAX_BYTES) ]; then \
	    echo "readme_picture: FAIL $$size bytes, over $(README_PICTURE_MAX_BYTES)"; exit 1; fi; \
	  cp $(BUILD)/readme_layout_small.png $(README_PICTURE); \
	  echo "readme_picture: $(README_PICTURE) written, $$size bytes"

gds: final

# Hand-off views, each corner in a session of its own
# The corners' parasitics come first, since the mode constraints resolve their
# port budgets on the slow tree and the models are written from func's.
VIEWS := $(BUILD)/views
VIEW_CONSTRAINTS ?= $(CURDIR)/constraints
MODES := func shift bist
CORNER_NAMES := slow typical fast
VIEW_RUNS := $(foreach corner,$(CORNER_NAMES),parasitics/$(corner)) \
	$(foreach mode,$(MODES),mode/slow/$(mode)) \
	$(foreach corner,$(CORNER_NAMES),model/$(corner))

views: final
	$(MAKE) --no-print-directory write_views

write_views:
	mkdir -p $(VIEWS) $(LOGS)
	for run in $(VIEW_RUNS); do \
	  set -- $$(echo $$run | tr / ' '); \
	  log=$(LOGS)/7_views_$$1_$$2$${3:+_$$3}.log; \
	  VIEW_STEP=$$1 VIEW_CORNER=$$2 VIEW_MODE=$$3 VIEWS=$(VIEWS) LAYOUT_DB=$(RESULTS)/6_final.odb \
	  CONSTRAINTS=$(VIEW_CONSTRAINTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep "^views:" $$log; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	python3 scripts/views/scan_chains.py --netlist $(VIEWS)/$(DESIGN).v --chains 16 --out $(VIEWS)/$(DESIGN)_scan_chains.txt

# Read every view back: the abstract and each model on a small top, the
# netlist against the RTL, and each model's port timing against the block's
# own; the port comparison must also fail on a model with one arc scaled
VIEW_TOLERANCE_PS := 5
VIEW_TOLERANCE_PCT := 2

check_views:
	for corner in $(CORNER_NAMES); do \
	  VIEW_CORNER=$$corner VIEWS=$(VIEWS) LAYOUT_DEF=$(RESULTS)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  TEST_DIR=$(CURDIR)/tests/views $(LAYOUT) tests/views/read_back.tcl > $(LOGS)/check_views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/check_views_$$corner.log; echo "check_views: read-back failed at $$corner"; exit 1; }; \
	  grep "^read back:" $(LOGS)/check_views_$$corner.log; \
	done
	for corner in $(CORNER_NAMES); do \
	  python3 scripts/views/port_timing.py --lib $(VIEWS)/$(DESIGN)_$$corner.lib --report $(VIEWS)/$(DESIGN)_$${corner}_ports.rpt \
	    --sdc $(VIEWS)/$(DESIGN)_$${corner}_model.sdc --tolerance-ps $(VIEW_TOLERANCE_PS) --tolerance-pct $(VIEW_TOLERANCE_PCT) || exit 1; \
	done
	@if python3 scripts/views/port_timing.py --lib $(VIEWS)/$(DESIGN)_slow.lib --report $(VIEWS)/$(DESIGN)_slow_ports.rpt \
	    --sdc $(VIEWS)/$(DESIGN)_slow_model.sdc --tolerance-ps $(VIEW_TOLERANCE_PS) --tolerance-pct $(VIEW_TOLERANCE_PCT) \
	    --scale-arc 1.2 > $(LOGS)/check_views_scaled.log 2>&1; then \
	  tail -5 $(LOGS)/check_views_scaled.log; echo "check_views: the scaled arc was not caught"; exit 1; \
	fi
	@grep "^port timing:" $(LOGS)/check_views_scaled.log
	@echo "check_views: the scaled arc was caught"
	$(MAKE) --no-print-directory equiv_views

# The clock cell check must pass the layout and fail it once a window is
# stacked over the limit
check_clock_window_fault:
	CLOCK_WINDOW_DB=$(RESULTS)/4_cts.odb $(LAYOUT) flow/clock_window.tcl > $(LOGS)/clock_window_clean.log 2>&1 \
	  || { grep "^clock window:" $(LOGS)/clock_window_clean.log; echo "check_clock_window_fault: the layout fails the limit"; exit 1; }
	@if CLOCK_WINDOW_DB=$(RESULTS)/4_cts.odb CLOCK_WINDOW_FAULT=1 $(LAYOUT) flow/clock_window.tcl > $(LOGS)/clock_window_fault.log 2>&1; then \
	  echo "check_clock_window_fault: stacked window was not caught"; exit 1; \
	fi
	@grep "^clock window:" $(LOGS)/clock_window_fault.log
	@echo "check_clock_window_fault: stacked window caught"

# Continuous integration: model, bench, coverage and mutants, the revision 2
# patch with its model, bench and counter proof, the 1.25 GHz grade's bench and
# ready watch, release 1.3's bench and the spare checks on small cases,
# revision 3's patch with its model tests and bench, the two-lane
# derivative's bench and ready watch, then
# the flow through placement with its checks, equivalence and the early
# sign-off run
ci: check-tools
	python3 -m pytest -q model/test_model.py
	python3 model/gen_cases.py --check
	$(MAKE) $(MACRO_VIEW)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(NUM_CORES)
	$(MAKE) eco_src
	python3 -m pytest -q build/eco/src/model/test_model.py
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out build/signoff/eco_function -j $(NUM_CORES)
	$(MAKE) formal_counter formal_counter_fault
	$(MAKE) grade_src grade_ready_watch
	signoff run signoff/$(DESIGN)_1g25.toml --only lock,design,bench --out build/signoff/grade_function -j $(NUM_CORES)
	signoff run signoff/$(DESIGN)_1g25r.toml --only lock,design,bench --out build/signoff/recovery_function -j $(NUM_CORES)
	$(MAKE) metal_src
	python3 -m pytest -q -p no:cacheprovider build/1g25m/src/model/test_model.py
	signoff run signoff/$(DESIGN)_1g25m.toml --only lock,design,bench --out build/signoff/metal_function -j $(NUM_CORES)
	$(MAKE) lane2_src
	signoff run signoff/$(DESIGN)_2lane.toml --only lock,design,bench --out build/signoff/lane2_function -j $(NUM_CORES)
	$(MAKE) lane2_ready_watch lane2_ready_watch_fault
	$(MAKE) own_recovery_fixtures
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

# Sign-off: rebuild to GDS and the views, run the whole sign-off, then the IR
# map, the bump currents, the own checks and the read-back of the views, for
# release 1.0, revision 2 (1.1), the 1.25 GHz grade (1.2), its recovery (1.3),
# revision 3 as a metal fix on it (1.4) and the two-lane derivative (1.5); the
# target fails if any of them does
.PHONY: signoff
SIGNOFF_FLAGS ?= --release

signoff: views $(MACRO_VIEW)
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) -j $(NUM_CORES) || status=1; \
	python3 scripts/ir_map.py --ir-dir build/signoff/$(DESIGN)/ir --picture build/signoff/ir_map.png \
	  --worst build/signoff/ir_worst_instances.csv || status=1; \
	python3 scripts/bump_currents.py --ir-dir build/signoff/$(DESIGN)/ir --bumps signoff/$(DESIGN).bumps.toml \
	  > build/signoff/bump_currents.md || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	$(MAKE) --no-print-directory check_views || status=1; \
	$(MAKE) --no-print-directory signoff_eco || status=1; \
	$(MAKE) --no-print-directory signoff_1g25 || status=1; \
	$(MAKE) --no-print-directory signoff_1g25r || status=1; \
	$(MAKE) --no-print-directory signoff_1g25m || status=1; \
	$(MAKE) --no-print-directory signoff_2lane || status=1; \
	exit $$status

# Setup slack by path class at SS with sign-off's parasitics, in every release,
# the combine loop from the SRAM outputs among them (design review R11)
PATH_CLASSES := build/path_classes
PATH_CLASS_RELEASES = 1.0:$(RESULTS):constraints/func.sdc:build/signoff/$(DESIGN) \
	1.1:$(ECO_RESULTS):constraints/func.sdc:build/signoff/$(DESIGN)_eco \
	1.2:$(GRADE_RESULTS):constraints/1g25/func.sdc:build/signoff/$(DESIGN)_1g25 \
	1.3:$(RECOVERY_RESULTS):constraints/1g25/func.sdc:build/signoff/$(DESIGN)_1g25r \
	1.4:$(METAL_RESULTS):constraints/1g25/func.sdc:build/signoff/$(DESIGN)_1g25m \
	1.5:$(LANE2_RESULTS):constraints/func.sdc:$(LANE2_SIGNOFF)

.PHONY: path_classes
path_classes:
	mkdir -p $(PATH_CLASSES)
	status=0; \
	for release in $(PATH_CLASS_RELEASES); do \
	  set -- $$(echo $$release | tr : ' '); \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=slow CHECK_DEF=$$2/6_final.def CHECK_SDC=$$3 \
	  CHECK_SPEF=$$4/parasitics/SS.spef CHECK_RCX= CHECK_WORK=$(PATH_CLASSES) \
	  $(LAYOUT) scripts/path_classes.tcl > $(PATH_CLASSES)/$$1.log 2>&1 || { status=1; tail -5 $(PATH_CLASSES)/$$1.log; continue; }; \
	  echo "== $$1"; grep -E "^(path classes|class):" $(PATH_CLASSES)/$$1.log; \
	done; \
	exit $$status

# Revision 2, an ECO on the routed database of release 1.0, and the formal proofs
include eco/eco.mk
include tests/test_mode_reset/test_mode_reset.mk

# Release 1.2, the 1.25 GHz speed grade of revision 2
include 1g25/grade.mk

# Release 1.3, the grade's recovery with spare cells
include 1g25r/release.mk

# Release 1.4, revision 3 as a metal-only ECO on release 1.3
include 1g25m/release.mk

# Release 1.5, the two-lane derivative of revision 3 in its own outline
include 2lane/release.mk
-include tests/formal/formal.mk
