# Release 1.3: the 1.25 GHz grade laid out again with recovery and spare cells

RECOVERY := $(CURDIR)/build/1g25r
RECOVERY_BUILD ?= $(RECOVERY)/flow
RECOVERY_RESULTS := $(RECOVERY_BUILD)/results

RECOVERY_MAKE = $(MAKE) --no-print-directory BUILD=$(RECOVERY_BUILD) NUM_CORES=$(GRADE_CORES) ROUTE_CORES=$(GRADE_CORES) \
	SDC=$(CURDIR)/constraints/1g25/flow.sdc FLOW_CONFIG=$(CURDIR)/flow/1g25r/config.mk \
	VIEW_CONSTRAINTS=$(CURDIR)/constraints/1g25 DONT_USE='$(GRADE_DONT_USE)' \
	LAYOUT_EXTRA_SCRIPTS='$(wildcard flow/1g25/*.tcl) flow/1g25r/spares.tcl flow/1g25r/place_spares.tcl' \
	LAYOUT_LATE_SCRIPTS='flow/1g25r/post_cts.tcl flow/1g25r/scan_restitch.tcl flow/1g25r/vt_recovery.tcl'

.PHONY: recovery_synth recovery_place recovery_cts recovery_grt recovery_route recovery_final recovery_views

# Each stage runs the release's targets in its own folder, on revision 2's RTL
recovery_synth recovery_place recovery_cts recovery_grt recovery_route recovery_final: grade_src
	$(RECOVERY_MAKE) SOURCES="$(GRADE_SRC)/rtl/dfu_pkg.sv $$(ls $(GRADE_SRC)/rtl/*.sv | grep -v dfu_pkg.sv | tr '\n' ' ')" \
	  $(patsubst recovery_%,%,$@)

recovery_views: recovery_final
	$(RECOVERY_MAKE) write_views

# Spare-cell trial (design review P1, runs/019): one island on a copy of 1.2's
# routed database, first with one flip-flop chained (logic checks, unrouted),
# then with both out of the chains and the island routed (logic and constraint checks)
SPARE_TRIAL := $(RECOVERY)/spare_trial

.PHONY: spare_trial
spare_trial:
	mkdir -p $(SPARE_TRIAL)/chained $(SPARE_TRIAL)/unchained
	for case in chained:1:0:logic unchained:0:1:logic,constrained,parasitics; do \
	  set -- $$(echo $$case | tr : ' '); \
	  cp $(GRADE_RESULTS)/1_synth.v $(SPARE_TRIAL)/$$1/; \
	  TRIAL_JOIN=$$2 TRIAL_ROUTE=$$3 TRIAL_DB=$(GRADE_RESULTS)/6_final.odb TRIAL_OUT=$(SPARE_TRIAL)/$$1 \
	  FLOW_SCRIPTS=$(CURDIR)/flow $(LAYOUT) flow/1g25r/spare_trial.tcl > $(SPARE_TRIAL)/$$1.log 2>&1 \
	    || { tail -20 $(SPARE_TRIAL)/$$1.log; exit 1; }; \
	  grep "^spare trial:" $(SPARE_TRIAL)/$$1.log | head -2; \
	  signoff run signoff/$(DESIGN)_1g25.toml --only $$4 -D results=$(SPARE_TRIAL)/$$1 \
	    --out build/signoff/spare_trial_$$1 -j $(NUM_CORES) | grep -E "^(PASS|FAIL|ERROR|SIGNOFF)|error" || true; \
	done

.PHONY: recovery_check_views recovery_equiv_synth own_checks_1g25r own_checks_faults_1g25r recovery_figures_1g25r \
	recovery_test_mode_reset signoff_1g25r

recovery_check_views:
	$(RECOVERY_MAKE) RTL_FILES="$(GRADE_RTL)" check_views

recovery_equiv_synth:
	$(RECOVERY_MAKE) RTL_FILES="$(GRADE_RTL)" equiv_synth

# Own checks on the recovery's layout, the recovery checks among them, each seen to fail once
OWN_1G25R = BUILD=$(RECOVERY_BUILD) OWN_WORK=build/own_1g25r OWN_SPEF_DIR=build/signoff/$(DESIGN)_1g25r/parasitics \
	OWN_MODES="constraints/1g25/func.sdc constraints/1g25/shift.sdc constraints/1g25/bist.sdc"

own_checks_1g25r:
	$(MAKE) --no-print-directory -k $(OWN_1G25R) own_checks own_recovery_checks

own_checks_faults_1g25r:
	$(MAKE) --no-print-directory $(OWN_1G25R) own_checks_faults own_recovery_faults

# Power by cell class and scan link wire, of 1.2 and of 1.3, for the run records
recovery_figures_1g25r:
	$(MAKE) --no-print-directory $(OWN_1G25) OWN_WORK=build/own_1g25 recovery_figures
	$(MAKE) --no-print-directory $(OWN_1G25R) recovery_figures

# The test-mode reset test of revision 2 on the recovery's hand-off netlist
recovery_test_mode_reset:
	$(TEST_MODE_RESET) --netlist $(RECOVERY_BUILD)/views/$(DESIGN).v --work $(RECOVERY)/test_mode_reset

# Sign off the recovery with the same reports as the grade
signoff_1g25r: recovery_views $(MACRO_VIEW)
	status=0; \
	signoff run signoff/$(DESIGN)_1g25r.toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_1g25r -j $(NUM_CORES) || status=1; \
	python3 scripts/ir_map.py --ir-dir build/signoff/$(DESIGN)_1g25r/ir --picture build/signoff/ir_map_1g25r.png \
	  --worst build/signoff/ir_worst_instances_1g25r.csv || status=1; \
	python3 scripts/bump_currents.py --ir-dir build/signoff/$(DESIGN)_1g25r/ir --bumps signoff/$(DESIGN).bumps.toml \
	  > build/signoff/bump_currents_1g25r.md || status=1; \
	$(MAKE) --no-print-directory own_checks_1g25r || status=1; \
	$(MAKE) --no-print-directory own_checks_faults_1g25r || status=1; \
	$(MAKE) --no-print-directory recovery_figures_1g25r || status=1; \
	$(MAKE) --no-print-directory grade_ready_watch || status=1; \
	$(MAKE) --no-print-directory recovery_check_views || status=1; \
	$(MAKE) --no-print-directory recovery_equiv_synth || status=1; \
	$(MAKE) --no-print-directory recovery_test_mode_reset || status=1; \
	exit $$status

# Metal-only dry run, not released: one spare NAND2 in each of two islands
# wired to existing nets on a copy of the routed database, routed again and
# streamed, then judged by sign-off's frozen check with only the base layers
# kept, and by its routing, DRC and LVS checks
DRY_RUN := $(RECOVERY)/metal_dry_run
DRY_RUN_ISLANDS := r1c2 r2c5

.PHONY: metal_dry_run
metal_dry_run:
	rm -rf $(DRY_RUN)
	mkdir -p $(DRY_RUN)/flow/results $(DRY_RUN)/flow/logs
	cp $(RECOVERY_RESULTS)/1_synth.v $(RECOVERY_RESULTS)/6_final.sdc $(DRY_RUN)/flow/results/
	cp $(RECOVERY_RESULTS)/6_final.sdc $(DRY_RUN)/flow/results/5_route.sdc
	DRY_RUN_DB=$(RECOVERY_RESULTS)/6_final.odb DRY_RUN_RESULTS=$(DRY_RUN)/flow/results DRY_RUN_ISLANDS="$(DRY_RUN_ISLANDS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) flow/1g25r/metal_dry_run.tcl > $(DRY_RUN)/flow/logs/dry_run.log 2>&1 \
	  || { tail -20 $(DRY_RUN)/flow/logs/dry_run.log; exit 1; }
	grep "^metal dry run:" $(DRY_RUN)/flow/logs/dry_run.log
	$(MAKE) --no-print-directory BUILD=$(DRY_RUN)/flow FLOW_CONFIG=$(CURDIR)/flow/1g25r/config.mk eco_finish
	signoff run signoff/$(DESIGN)_1g25r_metal.toml --only frozen,routing,drc,lvs --out build/signoff/$(DESIGN)_1g25r_metal -j $(NUM_CORES)

# Setup slack by path class at SS with sign-off's parasitics, of 1.2 and of 1.3
.PHONY: path_classes_1g25r
path_classes_1g25r:
	mkdir -p $(RECOVERY)/path_classes
	for release in 1g25:$(GRADE_RESULTS) 1g25r:$(RECOVERY_RESULTS); do \
	  set -- $$(echo $$release | tr : ' '); \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=slow CHECK_DEF=$$2/6_final.def CHECK_SDC=constraints/1g25/func.sdc \
	  CHECK_SPEF=build/signoff/$(DESIGN)_$$1/parasitics/SS.spef CHECK_RCX= CHECK_WORK=$(RECOVERY)/path_classes \
	  $(LAYOUT) scripts/path_classes.tcl > $(RECOVERY)/path_classes/$$1.log 2>&1 || { tail -20 $(RECOVERY)/path_classes/$$1.log; exit 1; }; \
	  echo "== $$1"; grep "^path classes:" $(RECOVERY)/path_classes/$$1.log; \
	done

# Hold cells by path class, with the DEF and output folder movable as for lane2_hold_trace
HOLD_TRACE_BUILD ?= $(CURDIR)/build
RECOVERY_HOLD_TRACE = $(HOLD_TRACE_BUILD)/1g25r/hold_trace

.PHONY: hold_trace_1g25r
hold_trace_1g25r:
	@mkdir -p $(RECOVERY_HOLD_TRACE)
	python3 scripts/hold_trace.py --def $(or $(HOLD_TRACE_DEF),$(RECOVERY_RESULTS)/6_final.def) --label 1.3 \
	  --csv $(RECOVERY_HOLD_TRACE)/classes.csv --cells $(RECOVERY_HOLD_TRACE)/cells.csv

# DRC over every window of the recovery's layout of runs 035 and 036, with the
# grade's seeds
RECOVERY_DRC_SEEDS := 67308 175258 3775 128892 35896 45124 265 122011 158886 7673 31257

.PHONY: recovery_drc_coverage
recovery_drc_coverage:
	$(MAKE) --no-print-directory drc_coverage CONFIG=signoff/$(DESIGN)_1g25r.toml RESULTS_DIR=$(RECOVERY_RESULTS) \
	  SEEDS="$(RECOVERY_DRC_SEEDS)"

# Picture of the spare islands and their 20 um reach over the placed cells (design review P4)
.PHONY: spare_map_1g25r
spare_map_1g25r:
	python3 scripts/spare_map.py --def $(RECOVERY_RESULTS)/6_final.def --picture $(RECOVERY)/spare_map.png
