# Release 1.5 checks and sign-off

LANE2_CHECKS = $(LANE2)/checks
LANE2_SIGNOFF = build/signoff/$(DESIGN)_2lane
LANE2_PLACED_DEF = $(LANE2_RESULTS)/3_place.def

# Goals and figures
# Hold cell goals of the derivative (Guillemot-DFU specification, The two-lane
# derivative (release 1.5)), set from its estimates before the first layout
LANE2_HOLD_CELLS_MAX := 1800
LANE2_SCAN_HOLD_CELLS_MAX := 600

# Synthesized area with the SRAMs from which the outline was derived (flow/2lane/config.mk)
LANE2_FREEZE_AREA := 6911.9

# Layout stage that the own checks read. Set it to 3_place to try the checks
# that need no clock tree on the placed design.
LANE2_STAGE ?= 6_final

# Own checks
# The insertion delay check is left out because it holds a layout to release
# 1.1's tree for the first part's slot. The derivative's insertion delay is
# its own and is given in its timing models.
OWN_2LANE = BUILD=$(LANE2_BUILD) OWN_WORK=build/own_2lane OWN_SPEF_DIR=$(LANE2_SIGNOFF)/parasitics \
	OWN_MODES="constraints/func.sdc constraints/shift.sdc constraints/bist.sdc" \
	OWN_DEF=$(LANE2_RESULTS)/$(LANE2_STAGE).def OWN_ODB=$(LANE2_RESULTS)/$(LANE2_STAGE).odb \
	OWN_NETLIST=$(LANE2_RESULTS)/$(LANE2_STAGE).v OWN_SPEF=$(LANE2_RESULTS)/$(LANE2_STAGE).spef \
	OWN_FLOW_CONFIG=flow/2lane/config.mk OWN_FREEZE_AREA=$(LANE2_FREEZE_AREA) \
	OWN_HOLD_CELLS_ARGS="--max-total $(LANE2_HOLD_CELLS_MAX) --max-scan $(LANE2_SCAN_HOLD_CELLS_MAX)" \
	OWN_SPARE_DISTANCE_ARGS="--inventory build/own_2lane/spare_inventory.csv"
LANE2_OWN_CHECKS := own_scan_shift own_reset_x own_clock_skew own_clock_window own_vt_share own_utilization \
	own_pins own_clock_slew own_hold_cells own_spare_distance

.PHONY: own_checks_2lane own_checks_faults_2lane own_lane2_faults

own_checks_2lane:
	$(MAKE) --no-print-directory -k $(OWN_2LANE) $(LANE2_OWN_CHECKS)

own_checks_faults_2lane:
	$(MAKE) --no-print-directory $(OWN_2LANE) own_lane2_faults own_recovery_faults
	$(MAKE) --no-print-directory lane2_check_floorplan_faults

# Show each check of the list failing on a broken input, with the OWN_* files that own_checks_faults_2lane sets
own_lane2_faults:
	@$(call OWN_FAULT,$(OWN)/scan_shift.py --netlist $(OWN_NETLIST) --work $(OWN_WORK)/faults/scan_shift \
	  --simulator "$(SIM_FOUR_STATE)" --mutate scan-enable,scan_shift with one scan enable tied low)
	@$(call OWN_FAULT,$(OWN)/scan_shift.py --netlist $(OWN_NETLIST) --work $(OWN_WORK)/faults/scan_spares \
	  --simulator "$(SIM_FOUR_STATE)" --mutate spare-enable,scan_shift with a spare's scan enable on scan_en)
	@$(call OWN_FAULT,$(OWN)/reset_x.py --netlist $(OWN_NETLIST) --work $(OWN_WORK)/faults/reset_x \
	  --simulator "$(SIM_FOUR_STATE)" --mutate open-tdo,reset_x with tdo cut from its driver)
	@$(call OWN_FAULT,$(OWN)/clock_skew.py --def $(OWN_DEF) --sdc $(OWN_FUNC_SDC) --spef-dir $(OWN_SPEF_DIR) \
	  --spef $(OWN_SPEF) --work $(OWN_WORK)/faults/clock_skew --mutate late-sram,clock_skew with 200 fF on one SRAM clock net)
	@$(call OWN_FAULT,CLOCK_WINDOW_DB=$(OWN_ODB) CLOCK_WINDOW_FAULT=1 $(OPENROAD_EXE) -exit -no_init -threads 4 flow/clock_window.tcl,clock_window with five clock cells in one window)
	@$(call OWN_FAULT,$(OWN)/vt_share.py --def $(OWN_DEF) --mutate slvt,vt_share with a third more SLVT cells)
	@$(call OWN_FAULT,$(OWN)/utilization.py --def $(OWN_DEF) --synth $(OWN_SYNTH) --config $(OWN_FLOW_CONFIG) \
	  --freeze-area $(OWN_FREEZE_AREA) --mutate grow,utilization with a quarter of the core added)
	@$(call OWN_FAULT,python3 scripts/check_floorplan.py --def $(OWN_DEF) --config $(OWN_FLOW_CONFIG) \
	  --pins flow/pins.tcl --max-utilization 0.65 --mutate pin_order,check_floorplan with two stream pins swapped)
	@$(call OWN_FAULT,$(OWN)/clock_slew.py --def $(OWN_DEF) --sdc tests/cases/own_checks/tight_clock_slew.sdc \
	  --spef-dir $(OWN_SPEF_DIR) --spef $(OWN_SPEF) --work $(OWN_WORK)/faults/clock_slew,clock_slew with a 5 ps clock-path limit)

# Floorplan check of the placed design
LANE2_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/2lane/config.mk --pins flow/pins.tcl
LANE2_FLOORPLAN_DEFECTS := pin_order orientation grid halo chain layer

.PHONY: lane2_check_floorplan lane2_check_floorplan_faults

lane2_check_floorplan:
	$(LANE2_FLOORPLAN) --def $(LANE2_PLACED_DEF)

# Each defect must fail a rule that the placed design passes. Rules that the
# clean run already fails are set aside, so that a failing floorplan cannot
# make every defect look caught.
lane2_check_floorplan_faults:
	@mkdir -p $(LANE2_CHECKS)/floorplan
	@status=0; $(LANE2_FLOORPLAN) --def $(LANE2_PLACED_DEF) > $(LANE2_CHECKS)/floorplan/clean.log 2>&1 || status=$$?; \
	if [ $$status -gt 1 ]; then tail -3 $(LANE2_CHECKS)/floorplan/clean.log; \
	  echo "lane2_check_floorplan_faults: the clean check could not run (exit $$status)"; exit 1; fi; \
	grep "^FAIL " $(LANE2_CHECKS)/floorplan/clean.log > $(LANE2_CHECKS)/floorplan/clean_fails.txt || true; \
	echo "lane2_check_floorplan_faults: $$(wc -l < $(LANE2_CHECKS)/floorplan/clean_fails.txt) rules fail on the clean design"
	@for defect in $(LANE2_FLOORPLAN_DEFECTS); do \
	  log=$(LANE2_CHECKS)/floorplan/$$defect.log; \
	  status=0; $(LANE2_FLOORPLAN) --def $(LANE2_PLACED_DEF) --mutate $$defect > $$log 2>&1 || status=$$?; \
	  caught=$$(grep "^FAIL " $$log | grep -vxF -f $(LANE2_CHECKS)/floorplan/clean_fails.txt | head -1); \
	  if [ $$status -ne 1 ] || [ -z "$$caught" ]; then \
	    echo "lane2_check_floorplan_faults: $$defect was not caught (exit $$status)"; exit 1; \
	  fi; \
	  echo "lane2_check_floorplan_faults: $$defect caught: $$caught"; \
	done

# Hand-off checks
# The views read back, the hand-off netlist proved against the derivative's
# RTL with test_mode free, and the synthesized netlist proved against it
.PHONY: lane2_check_views lane2_equiv_synth

lane2_check_views:
	$(LANE2_MAKE) RTL_FILES="$(LANE2_RTL)" check_views

lane2_equiv_synth:
	$(LANE2_MAKE) RTL_FILES="$(LANE2_RTL)" equiv_synth

# Test-mode reset of revision 3 at two lanes, from the derivative's copy of the
# script and its bench. Python is kept from writing its caches into that copy,
# which the layout reads its sources from.
LANE2_HANDOFF_NETLIST ?= $(LANE2_BUILD)/views/$(DESIGN).v
LANE2_TEST_MODE_RESET = cd $(LANE2_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 scripts/test_mode_reset.py \
	--simulator "$(SIM_FOUR_STATE)"

.PHONY: lane2_test_mode_reset lane2_test_mode_reset_fault

lane2_test_mode_reset: lane2_src
	$(LANE2_TEST_MODE_RESET) --rtl rtl --work $(LANE2_CHECKS)/test_mode_reset/rtl
	$(LANE2_TEST_MODE_RESET) --netlist $(LANE2_HANDOFF_NETLIST) --work $(LANE2_CHECKS)/test_mode_reset/views

lane2_test_mode_reset_fault: lane2_src
	@mkdir -p $(LANE2_CHECKS)
	@for fault in early-reset early-flag-reset; do \
	  status=0; $(LANE2_TEST_MODE_RESET) --netlist $(LANE2_HANDOFF_NETLIST) \
	    --work $(LANE2_CHECKS)/test_mode_reset/fault_$$fault --fault $$fault \
	    > $(LANE2_CHECKS)/test_mode_reset_$$fault.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "lane2_test_mode_reset_fault: $$fault shown"; \
	  else tail -3 $(LANE2_CHECKS)/test_mode_reset_$$fault.log; \
	    echo "lane2_test_mode_reset_fault: $$fault NOT shown (exit $$status)"; exit 1; fi; \
	done

# IR map, worst instances and bump currents
# The bump currents read the derivative's own feed points, which must match
# the source squares of its sign-off IR run.
.PHONY: lane2_ir_map lane2_bump_currents

lane2_ir_map:
	python3 scripts/ir_map.py --ir-dir $(LANE2_SIGNOFF)/ir --picture build/signoff/ir_map_2lane.png \
	  --worst build/signoff/ir_worst_instances_2lane.csv

lane2_bump_currents:
	python3 scripts/bump_currents.py --ir-dir $(LANE2_SIGNOFF)/ir --bumps signoff/$(DESIGN)_2lane.bumps.toml \
	  > build/signoff/bump_currents_2lane.md

# Picture of the spare islands and their 20 um reach
.PHONY: lane2_spare_map

lane2_spare_map:
	@mkdir -p $(LANE2_CHECKS)
	python3 scripts/spare_map.py --def $(LANE2_RESULTS)/$(LANE2_STAGE).def --picture $(LANE2_CHECKS)/spare_map.png

# DRC over every window of the derivative's die
# Sign-off draws 36 of the 160 windows, weighted by wire, so the windows along
# the empty margins come up rarely. These twelve draws cover every window of
# the layout of run 036; another layout weights the windows otherwise.
LANE2_DRC_SEEDS ?= 108360 103867 37097 51868 141736 35285 57063 144423 28889 22236 22503 115654

.PHONY: lane2_drc_coverage

lane2_drc_coverage:
	$(MAKE) --no-print-directory drc_coverage CONFIG=signoff/$(DESIGN)_2lane.toml RESULTS_DIR=$(LANE2_RESULTS) \
	  SEEDS="$(LANE2_DRC_SEEDS)"

# Hold cells by path class
# HOLD_TRACE_DEF points the trace at another build's DEF, and HOLD_TRACE_BUILD
# puts its output under another folder than build/
HOLD_TRACE_BUILD ?= $(CURDIR)/build
LANE2_HOLD_TRACE = $(HOLD_TRACE_BUILD)/2lane/hold_trace
LANE2_HOLD_TRACE_DEF = $(or $(HOLD_TRACE_DEF),$(LANE2_RESULTS)/6_final.def)

.PHONY: lane2_hold_trace lane2_hold_trace_fault

lane2_hold_trace:
	@mkdir -p $(LANE2_HOLD_TRACE)
	python3 scripts/hold_trace.py --def $(LANE2_HOLD_TRACE_DEF) --label 1.5 \
	  --csv $(LANE2_HOLD_TRACE)/classes.csv --cells $(LANE2_HOLD_TRACE)/cells.csv

# Cut the first hold cell's output out of its net in a copy of the DEF. The
# trace must stop on it with exit 2 instead of leaving the cell out.
lane2_hold_trace_fault:
	@mkdir -p $(LANE2_HOLD_TRACE)/fault
	sed '0,/( hold[0-9]* Y )/s/( hold[0-9]* Y )//' $(LANE2_HOLD_TRACE_DEF) > $(LANE2_HOLD_TRACE)/fault/cut.def
	@status=0; python3 scripts/hold_trace.py --def $(LANE2_HOLD_TRACE)/fault/cut.def \
	  --csv $(LANE2_HOLD_TRACE)/fault/classes.csv > $(LANE2_HOLD_TRACE)/fault/cut.log 2>&1 || status=$$?; \
	tail -1 $(LANE2_HOLD_TRACE)/fault/cut.log; \
	if [ $$status -eq 2 ]; then echo "lane2_hold_trace_fault: cut output net shown"; \
	else echo "lane2_hold_trace_fault: cut output net NOT shown (exit $$status)"; exit 1; fi

# Sign-off
# Rebuild to the views, run the whole sign-off, then every check above; the
# target fails if any of them does
.PHONY: signoff_2lane

signoff_2lane: lane2_views $(MACRO_VIEW)
	status=0; \
	signoff run signoff/$(DESIGN)_2lane.toml $(SIGNOFF_FLAGS) --out $(LANE2_SIGNOFF) -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory lane2_ir_map || status=1; \
	$(MAKE) --no-print-directory lane2_bump_currents || status=1; \
	$(MAKE) --no-print-directory lane2_check_floorplan || status=1; \
	$(MAKE) --no-print-directory own_checks_2lane || status=1; \
	$(MAKE) --no-print-directory own_checks_faults_2lane || status=1; \
	$(MAKE) --no-print-directory lane2_ready_watch lane2_ready_watch_fault || status=1; \
	$(MAKE) --no-print-directory lane2_check_views || status=1; \
	$(MAKE) --no-print-directory lane2_equiv_synth || status=1; \
	$(MAKE) --no-print-directory lane2_test_mode_reset lane2_test_mode_reset_fault || status=1; \
	$(MAKE) --no-print-directory lane2_spare_map || status=1; \
	exit $$status
