# Release 1.4: revision 3 as a metal-only ECO on the routed database of release 1.3

METAL := $(CURDIR)/build/1g25m
METAL_SRC := $(METAL)/src
METAL_BUILD := $(METAL)/flow
METAL_RESULTS := $(METAL_BUILD)/results
METAL_LOGS := $(METAL_BUILD)/logs
METAL_NETLIST := $(METAL_BUILD)/synth/$(DESIGN).v
METAL_CASES := $(wildcard eco/rev3_cases/*/*.hex)
METAL_RTL = $(METAL_SRC)/rtl/dfu_pkg.sv $(filter-out %/dfu_pkg.sv,$(wildcard $(METAL_SRC)/rtl/*.sv))
METAL_LIST := $(METAL_RESULTS)/eco_list.tsv

METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) NUM_CORES=$(GRADE_CORES) ROUTE_CORES=$(GRADE_CORES) \
	SDC=$(CURDIR)/constraints/1g25/flow.sdc FLOW_CONFIG=$(CURDIR)/flow/1g25r/config.mk \
	VIEW_CONSTRAINTS=$(CURDIR)/constraints/1g25 DONT_USE='$(GRADE_DONT_USE)'

.PHONY: metal_src metal_synth metal_eco metal_views

# Copy revision 2's sources, apply the revision 3 patch, and add the cases that the patched model writes
metal_src: $(METAL)/src.stamp

$(METAL)/src.stamp: $(ECO)/src.stamp eco/rev3.patch $(METAL_CASES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL)
	cp -r $(ECO_SRC) $(METAL_SRC)
	patch -s -d $(METAL_SRC) -p1 < eco/rev3.patch
	cp -r eco/rev3_cases/. $(METAL_SRC)/tests/cases/
	cd $(METAL_SRC) && python3 model/gen_cases.py --check
	touch $@

# Synthesize revision 3 with 1.3's script and constraints; the netlist is only
# the reference of sign-off's equivalence check, never a source of the layout
metal_synth: $(METAL)/synth.stamp

$(METAL)/synth.stamp: $(METAL)/src.stamp $(CURDIR)/constraints/1g25/flow.sdc tools/synth.tcl
	$(METAL_MAKE) $(METAL_NETLIST) SOURCES="$(METAL_SRC)/rtl/dfu_pkg.sv $$(ls $(METAL_SRC)/rtl/*.sv | grep -v dfu_pkg.sv | tr '\n' ' ')"
	touch $@

# Patch a copy of 1.3's routed database through its spares, then fill, report
# and stream it as the flow's final stage does
metal_eco: $(METAL)/layout.stamp

$(METAL)/layout.stamp: flow/1g25m/eco.tcl flow/1g25m/eco_procs.tcl | recovery_final
	rm -rf $(METAL_RESULTS) $(METAL_LOGS)
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS)
	ECO_START_DB=$(RECOVERY_RESULTS)/6_final.odb ECO_RESULTS=$(METAL_RESULTS) \
	$(LAYOUT) flow/1g25m/eco.tcl > $(METAL_LOGS)/eco.log 2>&1 || { grep -v "^read " $(METAL_LOGS)/eco.log | tail -20; exit 1; }
	grep -E "^eco: [0-9]+ spares" $(METAL_LOGS)/eco.log
	cp $(RECOVERY_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	$(METAL_MAKE) eco_finish
	touch $@

metal_views: $(METAL)/layout.stamp
	$(METAL_MAKE) write_views

# Spare flip-flop trial (design review T1, runs/023): the flag and entry bit
# 123 wired on unrouted copies of 1.3's database, with the spare's name kept
# and renamed, each judged by sign-off's logic group against revision 3
METAL_TRIAL := $(METAL)/trial

.PHONY: metal_trial
metal_trial: $(METAL)/synth.stamp | recovery_final
	for case in keep:0 rename:1; do \
	  set -- $$(echo $$case | tr : ' '); \
	  rm -rf $(METAL_TRIAL)/$$1; mkdir -p $(METAL_TRIAL)/$$1; \
	  ECO_TRIAL=1 ECO_RENAME=$$2 ECO_START_DB=$(RECOVERY_RESULTS)/6_final.odb ECO_RESULTS=$(METAL_TRIAL)/$$1 \
	  $(LAYOUT) flow/1g25m/eco.tcl > $(METAL_TRIAL)/$$1.log 2>&1 || { tail -20 $(METAL_TRIAL)/$$1.log; exit 1; }; \
	  grep "^eco: trial" $(METAL_TRIAL)/$$1.log; \
	  signoff run signoff/$(DESIGN)_1g25m.toml --only logic -D results=$(METAL_TRIAL)/$$1 \
	    --out build/signoff/metal_trial_$$1 -j $(NUM_CORES) | grep -E "^(PASS|FAIL|ERROR|SIGNOFF)|registers" || true; \
	done

# Setup at SS and hold at FF of the paths through every pin that the ECO
# joined, with sign-off's parasitics, in every mode; the fault is the
# functional mode with the clock tightened to 500 ps
METAL_PATHS := $(METAL)/paths
METAL_SPEF := build/signoff/$(DESIGN)_1g25m/parasitics

.PHONY: metal_paths metal_paths_fault
metal_paths:
	mkdir -p $(METAL_PATHS)
	status=0; \
	for mode in func shift bist; do for corner in slow:SS fast:FF; do \
	  set -- $$(echo $$corner | tr : ' '); \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=$$1 CHECK_DEF=$(METAL_RESULTS)/6_final.def \
	  CHECK_SDC=constraints/1g25/$$mode.sdc CHECK_SPEF=$(METAL_SPEF)/$$2.spef CHECK_RCX= CHECK_WORK=$(METAL_PATHS) \
	  ECO_LIST=$(METAL_LIST) $(LAYOUT) scripts/eco_paths.tcl > $(METAL_PATHS)/$${mode}_$$1.log 2>&1 || status=1; \
	  echo "$$mode $$1: $$(grep -E '^eco paths: (PASS|FAIL)' $(METAL_PATHS)/$${mode}_$$1.log || tail -n 3 $(METAL_PATHS)/$${mode}_$$1.log)"; \
	done; done; exit $$status

metal_paths_fault:
	mkdir -p $(METAL_PATHS)
	sed -e 's/^set core_clk_period 800/set core_clk_period 500/' \
	  -e 's|\[file dirname \[info script\]\]|$(CURDIR)/constraints/1g25|' constraints/1g25/func.sdc > $(METAL_PATHS)/tight.sdc
	@if PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=slow CHECK_DEF=$(METAL_RESULTS)/6_final.def \
	    CHECK_SDC=$(METAL_PATHS)/tight.sdc CHECK_SPEF=$(METAL_SPEF)/SS.spef CHECK_RCX= CHECK_WORK=$(METAL_PATHS) \
	    ECO_LIST=$(METAL_LIST) $(LAYOUT) scripts/eco_paths.tcl > $(METAL_PATHS)/fault.log 2>&1; then \
	  echo "metal_paths_fault: the 500 ps clock was not caught"; exit 1; \
	fi
	@grep -E "^eco paths: FAIL" $(METAL_PATHS)/fault.log
	@echo "metal_paths_fault: the 500 ps clock was caught"

.PHONY: metal_check_views metal_equiv_synth metal_lef metal_ready_watch metal_test_mode_reset \
	metal_test_mode_reset_fault own_checks_1g25m own_checks_faults_1g25m signoff_1g25m

# The hand-off netlist proved against revision 3's RTL with test_mode free, the
# spare flip-flop under the name of the register it holds, and revision 3's
# synthesized netlist against its RTL
metal_check_views:
	awk -F '\t' '$$1 == "register" {print $$2 "\t" $$3}' $(METAL_LIST) > $(METAL)/register_names.tsv
	$(METAL_MAKE) RTL_FILES="$(METAL_RTL)" EQUIV_RENAME_LIST=$(METAL)/register_names.tsv check_views

metal_equiv_synth:
	$(METAL_MAKE) RTL_FILES="$(METAL_RTL)" equiv_synth

# A metal-only fix keeps the block's abstract
metal_lef:
	cmp $(METAL_BUILD)/views/$(DESIGN).lef $(RECOVERY_BUILD)/views/$(DESIGN).lef
	@echo "metal_lef: the LEF equals release 1.3's"

metal_ready_watch: metal_src
	python3 scripts/ready_watch.py --source $(METAL_SRC) --work $(METAL)/ready_watch --simulator "$(SIM_FOUR_STATE)"

# The test-mode reset test of revision 3, flag included, from the patched copy of the script
METAL_TEST_MODE_RESET = cd $(METAL_SRC) && python3 scripts/test_mode_reset.py --simulator "$(SIM_FOUR_STATE)"

metal_test_mode_reset: metal_src
	$(METAL_TEST_MODE_RESET) --rtl rtl --work $(METAL)/test_mode_reset/rtl
	$(METAL_TEST_MODE_RESET) --netlist $(METAL_BUILD)/views/$(DESIGN).v --work $(METAL)/test_mode_reset/views

metal_test_mode_reset_fault: metal_src
	@for fault in early-reset early-flag-reset; do \
	  status=0; $(METAL_TEST_MODE_RESET) --netlist $(METAL_BUILD)/views/$(DESIGN).v \
	    --work $(METAL)/test_mode_reset/fault_$$fault --fault $$fault > $(METAL)/test_mode_reset_$$fault.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "metal_test_mode_reset_fault: $$fault shown"; \
	  else echo "metal_test_mode_reset_fault: $$fault NOT shown (exit $$status)"; exit 1; fi; \
	done

# Own checks on the ECO layout; the spare check reads the ECO's list of the spares it took
OWN_1G25M = BUILD=$(METAL_BUILD) OWN_WORK=build/own_1g25m OWN_SPEF_DIR=build/signoff/$(DESIGN)_1g25m/parasitics \
	OWN_MODES="constraints/1g25/func.sdc constraints/1g25/shift.sdc constraints/1g25/bist.sdc" \
	OWN_SYNTH=$(METAL_NETLIST) OWN_SPARE_USE=$(METAL_LIST)

own_checks_1g25m:
	$(MAKE) --no-print-directory -k $(OWN_1G25M) own_checks own_hold_cells own_spare_use

own_checks_faults_1g25m:
	$(MAKE) --no-print-directory $(OWN_1G25M) own_checks_faults own_spare_use_fault
	@$(call OWN_FAULT,$(OWN)/hold_cells.py --netlist $(OWN_FAULT_NETLIST),hold_cells on release 1.2's netlist)

# Sign off release 1.4 with the same reports as 1.3, and the ECO's own checks
signoff_1g25m: metal_views metal_synth $(MACRO_VIEW)
	status=0; \
	signoff run signoff/$(DESIGN)_1g25m.toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_1g25m -j $(NUM_CORES) || status=1; \
	python3 scripts/ir_map.py --ir-dir build/signoff/$(DESIGN)_1g25m/ir --picture build/signoff/ir_map_1g25m.png \
	  --worst build/signoff/ir_worst_instances_1g25m.csv || status=1; \
	python3 scripts/bump_currents.py --ir-dir build/signoff/$(DESIGN)_1g25m/ir --bumps signoff/$(DESIGN).bumps.toml \
	  > build/signoff/bump_currents_1g25m.md || status=1; \
	$(MAKE) --no-print-directory own_checks_1g25m || status=1; \
	$(MAKE) --no-print-directory own_checks_faults_1g25m || status=1; \
	$(MAKE) --no-print-directory metal_paths metal_paths_fault || status=1; \
	$(MAKE) --no-print-directory metal_ready_watch || status=1; \
	$(MAKE) --no-print-directory metal_lef || status=1; \
	$(MAKE) --no-print-directory metal_check_views || status=1; \
	$(MAKE) --no-print-directory metal_equiv_synth || status=1; \
	$(MAKE) --no-print-directory metal_test_mode_reset metal_test_mode_reset_fault || status=1; \
	$(MAKE) --no-print-directory metal_gds_layers || status=1; \
	exit $$status

# The GDS layers whose shapes differ from 1.3's: the masks that the fix needs.
# It is a hand-off figure; sign-off's frozen check judges the base layers.
.PHONY: metal_gds_layers
metal_gds_layers:
	python3 scripts/gds_layers.py $(RECOVERY_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds --threads 4 \
	  --rst $(METAL)/gds_layers.rst

# Picture of the spare islands on the ECO layout, the spares taken in green
.PHONY: spare_map_1g25m
spare_map_1g25m:
	python3 scripts/spare_map.py --def $(METAL_RESULTS)/6_final.def --used $(METAL_LIST) --picture $(METAL)/spare_map.png

# DRC draws over every window that holds a net of the fix (design review T7).
# On the layout of runs 035 and 036 these seeds cover all 64 such windows
# without the release run's own draw, which is read as well.
METAL_DRC := build/drc_coverage/$(DESIGN)_1g25m
METAL_DRC_SEEDS := 1973 25413 60883 25193

.PHONY: metal_drc_coverage
metal_drc_coverage:
	mkdir -p $(METAL_DRC)
	printf '%s\n' $(METAL_DRC_SEEDS) | xargs -P $(DRC_JOBS) -I @ sh -c 'log=$(METAL_DRC)/seed@.log; \
	  signoff run signoff/$(DESIGN)_1g25m.toml --only drc --seed @ --out $(METAL_DRC)/seed@ \
	    -j $(DRC_CORES) > $$log 2>&1; echo "metal_drc_coverage: seed @ exited $$?: $$(grep -E "^(PASS|FAIL|ERROR) +drc" $$log)"'
	python3 scripts/drc_windows.py --def $(METAL_RESULTS)/6_final.def --eco-list $(METAL_LIST) \
	  build/signoff/$(DESIGN)_1g25m $(addprefix $(METAL_DRC)/seed,$(METAL_DRC_SEEDS))

# Mutants of revision 3's new logic (a clear that wins, the pair formed on
# is_config or is_status, the late stage left impure, no reset): each must
# make a bench run fail, and the unchanged copy must pass every run
.PHONY: metal_mutants
metal_mutants: metal_src
	python3 scripts/rev3_mutants.py --source $(METAL_SRC) --work $(METAL)/mutants
