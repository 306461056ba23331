# Own sign-off checks, included by the top-level Makefile

OWN_DEF ?= $(RESULTS)/6_final.def
OWN_ODB ?= $(RESULTS)/6_final.odb
OWN_NETLIST ?= $(RESULTS)/6_final.v
OWN_SYNTH ?= $(RESULTS)/1_synth.v
OWN_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
OWN_SPEF ?= $(RESULTS)/6_final.spef
OWN_WORK ?= build/own
OWN_MODES ?= constraints/func.sdc constraints/shift.sdc constraints/bist.sdc
OWN_FUNC_SDC ?= $(firstword $(OWN_MODES))
OWN_FLOW_CONFIG ?= flow/config.mk
OWN_CHECKS := own_scan_shift own_reset_x own_clock_skew own_clock_insertion own_clock_window own_vt_share \
	own_utilization own_pins own_clock_slew

OWN = python3 scripts/signoff

.PHONY: own_checks own_checks_faults $(OWN_CHECKS)

# Run every check, and fail at the end if one failed
own_checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

own_scan_shift:
	$(OWN)/scan_shift.py --netlist $(OWN_NETLIST) --work $(OWN_WORK)/scan_shift --simulator "$(SIM_FOUR_STATE)"

own_reset_x:
	$(OWN)/reset_x.py --netlist $(OWN_NETLIST) --work $(OWN_WORK)/reset_x --simulator "$(SIM_FOUR_STATE)"

own_clock_skew:
	$(OWN)/clock_skew.py --def $(OWN_DEF) --sdc $(OWN_FUNC_SDC) --spef-dir $(OWN_SPEF_DIR) \
	  --spef $(OWN_SPEF) --work $(OWN_WORK)/clock_skew

# The chip's tree for the slot is balanced to release 1.1's mean insertion delay,
# measured by this check on the 1.1 layout with its sign-off parasitics (run 013)
INSERTION_SLOW_PS := 246.9
INSERTION_FAST_PS := 144.2

own_clock_insertion:
	$(OWN)/clock_insertion.py --def $(OWN_DEF) --sdc $(OWN_FUNC_SDC) --spef-dir $(OWN_SPEF_DIR) \
	  --spef $(OWN_SPEF) --work $(OWN_WORK)/clock_insertion \
	  --reference-slow-ps $(INSERTION_SLOW_PS) --reference-fast-ps $(INSERTION_FAST_PS)

# The layout's own window check serves here too
own_clock_window:
	CLOCK_WINDOW_DB=$(OWN_ODB) $(OPENROAD_EXE) -exit -no_init -threads 4 flow/clock_window.tcl

own_vt_share:
	$(OWN)/vt_share.py --def $(OWN_DEF)

# The outline was fixed from the frozen netlist's synthesized area (Guillemot-DFU
# specification, RTL freeze), and the closure changes to the RTL do not move it
OWN_FREEZE_AREA ?= 9110.9

own_utilization:
	$(OWN)/utilization.py --def $(OWN_DEF) --synth $(OWN_SYNTH) --config $(OWN_FLOW_CONFIG) --freeze-area $(OWN_FREEZE_AREA)

own_pins:
	python3 scripts/check_floorplan.py --def $(OWN_DEF) --config $(OWN_FLOW_CONFIG) --pins flow/pins.tcl --max-utilization 0.65

own_clock_slew:
	$(OWN)/clock_slew.py --def $(OWN_DEF) $(addprefix --sdc ,$(OWN_MODES)) --spef-dir $(OWN_SPEF_DIR) \
	  --spef $(OWN_SPEF) --work $(OWN_WORK)/clock_slew

# Show each check failing on a broken input: only a FAIL with exit 1 counts
OWN_FAULT = status=0; $(1) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "fault shown: $(2)"; else echo "fault NOT shown: $(2) (exit $$status)"; exit 1; fi

own_checks_faults:
	@$(call OWN_FAULT,$(OWN)/scan_shift.py --netlist $(OWN_NETLIST) --work $(OWN_WORK)/faults/scan_shift \
	  --simulator "$(SIM_FOUR_STATE)" --mutate scan-enable,scan_shift with one scan enable tied low)
	@$(call OWN_FAULT,$(OWN)/reset_x.py --netlist $(OWN_NETLIST) --work $(OWN_WORK)/faults/reset_x \
	  --simulator "$(SIM_FOUR_STATE)" --mutate open-tdo,reset_x with tdo cut from its driver)
	@$(call OWN_FAULT,$(OWN)/clock_skew.py --def $(OWN_DEF) --sdc $(OWN_FUNC_SDC) --spef-dir $(OWN_SPEF_DIR) \
	  --spef $(OWN_SPEF) --work $(OWN_WORK)/faults/clock_skew --mutate late-sram,clock_skew with 200 fF on one SRAM clock net)
	@$(call OWN_FAULT,$(OWN)/clock_insertion.py --def $(OWN_DEF) --sdc $(OWN_FUNC_SDC) --spef-dir $(OWN_SPEF_DIR) \
	  --spef $(OWN_SPEF) --work $(OWN_WORK)/faults/clock_insertion --reference-slow-ps $(INSERTION_SLOW_PS) \
	  --reference-fast-ps $(INSERTION_FAST_PS) --mutate late-root,clock_insertion with 100 fF on the clock's root net)
	@$(call OWN_FAULT,CLOCK_WINDOW_DB=$(OWN_ODB) CLOCK_WINDOW_FAULT=1 $(OPENROAD_EXE) -exit -no_init -threads 4 flow/clock_window.tcl,clock_window with five clock cells in one window)
	@$(call OWN_FAULT,$(OWN)/vt_share.py --def $(OWN_DEF) --mutate slvt,vt_share with a third more SLVT cells)
	@$(call OWN_FAULT,$(OWN)/utilization.py --def $(OWN_DEF) --synth $(OWN_SYNTH) --config $(OWN_FLOW_CONFIG) --freeze-area $(OWN_FREEZE_AREA) \
	  --mutate grow,utilization with a quarter of the core added)
	@$(call OWN_FAULT,python3 scripts/check_floorplan.py --def $(OWN_DEF) --config $(OWN_FLOW_CONFIG) \
	  --pins flow/pins.tcl --mutate pin_order,check_floorplan with two stream pins swapped)
	@$(call OWN_FAULT,$(OWN)/clock_slew.py --def $(OWN_DEF) --sdc tests/cases/own_checks/tight_clock_slew.sdc \
	  --spef-dir $(OWN_SPEF_DIR) --spef $(OWN_SPEF) --work $(OWN_WORK)/faults/clock_slew,clock_slew with a 5 ps clock-path limit)

# DRC over the whole die. Sign-off's drc check runs its deck on a draw of the
# die's windows, 40 of 198 on this layout, and favours windows with many signal
# wires. Each seed gives a fixed draw, and the default seeds together cover every
# window of the layouts of release 1.0 and of the revision 2 ECO
# (release 1.1) in runs 035 and 036. Another layout may need other seeds, as the grade does
# (1g25/grade.mk), and drc_windows.py lists the windows that its draws leave
# unchecked.
RESULTS_DIR ?= $(RESULTS)
CONFIG ?= signoff/$(DESIGN).toml
SEEDS ?= 180389 161803 120356 144300 137266 118843 194247 79811 144710 135652 141605
DRC_CORES ?= 4
DRC_JOBS ?= 2
DRC_COVERAGE ?= build/drc_coverage/$(basename $(notdir $(CONFIG)))

.PHONY: drc_coverage

# Run DRC_JOBS draws side by side, 8 threads at the defaults. The exit status of
# a draw is only printed, because drc_windows.py fails on any draw that did not
# pass or left no report.
drc_coverage:
	mkdir -p $(DRC_COVERAGE)
	printf '%s\n' $(SEEDS) | xargs -P $(DRC_JOBS) -I @ sh -c 'log=$(DRC_COVERAGE)/seed@.log; \
	  signoff run $(CONFIG) -D results=$(RESULTS_DIR) --only drc --seed @ --out $(DRC_COVERAGE)/seed@ \
	    -j $(DRC_CORES) > $$log 2>&1; echo "drc_coverage: seed @ exited $$?: $$(grep -E "^(PASS|FAIL|ERROR) +drc" $$log)"'
	python3 scripts/drc_windows.py --def $(RESULTS_DIR)/6_final.def $(addprefix $(DRC_COVERAGE)/seed,$(SEEDS))

# Recovery checks and figures of release 1.3. The fault of the hold cell check
# is release 1.2's own netlist, whose hold cells are over both limits. The hold
# cell goals of 1.3 are the script's defaults, and another release gives its own
# in OWN_HOLD_CELLS_ARGS; OWN_SPARE_DISTANCE_ARGS can ask for the spare inventory.
OWN_RECOVERY_CHECKS := own_hold_cells own_spare_distance
OWN_FAULT_NETLIST ?= build/1g25/flow/results/6_final.v
OWN_HOLD_CELLS_ARGS ?=
OWN_SPARE_DISTANCE_ARGS ?=
OWN_POWER_TSV ?= $(patsubst %/parasitics,%,$(OWN_SPEF_DIR))/power/instances.tsv

.PHONY: own_recovery_checks own_recovery_faults own_recovery_fixtures recovery_figures $(OWN_RECOVERY_CHECKS)

own_recovery_checks:
	$(MAKE) --no-print-directory -k $(OWN_RECOVERY_CHECKS)

own_hold_cells:
	$(OWN)/hold_cells.py --netlist $(OWN_NETLIST) $(OWN_HOLD_CELLS_ARGS)

own_spare_distance:
	$(OWN)/spare_distance.py --def $(OWN_DEF) $(OWN_SPARE_DISTANCE_ARGS)

own_recovery_faults:
	@$(call OWN_FAULT,$(OWN)/hold_cells.py --netlist $(OWN_FAULT_NETLIST) $(OWN_HOLD_CELLS_ARGS),hold_cells on release 1.2's netlist)
	@$(call OWN_FAULT,$(OWN)/spare_distance.py --def $(OWN_DEF) --mutate one-island,spare_distance with one island left)

# Write the power by cell class and the scan link figures of a layout
recovery_figures:
	mkdir -p $(OWN_WORK)/recovery
	$(OWN)/power_classes.py --power $(OWN_POWER_TSV) --def $(OWN_DEF) \
	  --rst $(OWN_WORK)/recovery/power_classes.rst --csv $(OWN_WORK)/recovery/power_classes.csv
	$(OWN)/scan_links.py --def $(OWN_DEF) --rst $(OWN_WORK)/recovery/scan_links.rst \
	  --csv $(OWN_WORK)/recovery/scan_links.csv

# The spare checks on small cases, for continuous integration: each passes on
# its case and fails on the case broken
own_recovery_fixtures:
	$(OWN)/spare_distance.py --def tests/cases/own_checks/spare_islands.def
	@$(call OWN_FAULT,$(OWN)/spare_distance.py --def tests/cases/own_checks/spare_islands.def --mutate one-island,spare_distance with one island left)
	$(OWN)/scan_shift.py --netlist tests/cases/own_checks/scan_spares.v --work $(OWN_WORK)/fixtures/scan_spares \
	  --simulator "$(SIM_FOUR_STATE)"
	@$(call OWN_FAULT,$(OWN)/scan_shift.py --netlist tests/cases/own_checks/scan_spares.v \
	  --work $(OWN_WORK)/fixtures/scan_spares_fault --simulator "$(SIM_FOUR_STATE)" --mutate spare-enable,scan_shift with a spare's scan enable on scan_en)

# Spares after a metal-only fix of release 1.3 (revision 3, release 1.4). The
# ECO stage writes a list of the spares that it takes and the nets that it
# changes. Every listed spare must be wired, and every other one must be as
# release 1.3 left it. The inventory of used and left spares is a hand-off file.
OWN_SPARE_USE ?=
OWN_SPARE_INVENTORY ?= $(OWN_WORK)/spare_inventory.csv
SPARE_USE_CASE := tests/cases/own_checks/spare_islands_used

.PHONY: own_spare_use own_spare_use_fault own_spare_use_fixtures

NO_SPARE_USE = { echo "spare_distance: FAIL cannot run: OWN_SPARE_USE names no list of the metal fix"; exit 2; }

own_spare_use:
	@test -n "$(OWN_SPARE_USE)" || $(NO_SPARE_USE)
	$(OWN)/spare_distance.py --def $(OWN_DEF) --used $(OWN_SPARE_USE) --inventory $(OWN_SPARE_INVENTORY)

own_spare_use_fault:
	@test -n "$(OWN_SPARE_USE)" || $(NO_SPARE_USE)
	@$(call OWN_FAULT,$(OWN)/spare_distance.py --def $(OWN_DEF) --used $(OWN_SPARE_USE) \
	  --mutate unlisted-use,spare_distance with a used spare dropped from the list)

# The used mode on a small case with two spares wired: it passes with the list,
# and fails on each broken list and without the list
own_spare_use_fixtures:
	$(OWN)/spare_distance.py --def $(SPARE_USE_CASE).def --used $(SPARE_USE_CASE).tsv \
	  --inventory $(OWN_WORK)/fixtures/spare_inventory.csv
	@$(call OWN_FAULT,$(OWN)/spare_distance.py --def $(SPARE_USE_CASE).def --used $(SPARE_USE_CASE).tsv \
	  --mutate unlisted-use,spare_distance with a used spare dropped from the list)
	@$(call OWN_FAULT,$(OWN)/spare_distance.py --def $(SPARE_USE_CASE).def --used $(SPARE_USE_CASE).tsv \
	  --mutate idle-listed,spare_distance with an idle spare listed)
	@$(call OWN_FAULT,$(OWN)/spare_distance.py --def $(SPARE_USE_CASE).def,spare_distance without the list on wired spares)

# Continuous integration runs these with the other spare cases
own_recovery_fixtures: own_spare_use_fixtures
