# Release 1.2: revision 2 laid out anew at 1.25 GHz

GRADE := $(CURDIR)/build/1g25
GRADE_SRC := $(GRADE)/src
GRADE_BUILD ?= $(GRADE)/flow
GRADE_RESULTS := $(GRADE_BUILD)/results
GRADE_PATCHES := $(sort $(wildcard 1g25/*.patch))
GRADE_CORES ?= 8
GRADE_RTL = $(GRADE_SRC)/rtl/dfu_pkg.sv $(filter-out %/dfu_pkg.sv,$(wildcard $(GRADE_SRC)/rtl/*.sv))

# Free the kit's HB delay cells for hold repair
# Release 1.0 inserted about 7,000 hold buffers, three quarters of them ahead of a
# scan input. The HB cells give more delay for their area, and every other small
# cell that the platform's *xp* pattern bars stays barred, by name.
GRADE_XP_CELLS := $(shell sed -n 's/^MACRO \(.*xp.*\)_ASAP7_75t_R$$/\1/p' \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef | grep -v '^HB')

# SLVT flip-flops are barred as RVT ones are, so that every register stays LVT
GRADE_DONT_USE := $(filter-out *xp*_ASAP7*,$(DONT_USE)) $(addsuffix _ASAP7*,$(GRADE_XP_CELLS)) DFF*_ASAP7_75t_SL

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) NUM_CORES=$(GRADE_CORES) ROUTE_CORES=$(GRADE_CORES) \
	SDC=$(CURDIR)/constraints/1g25/flow.sdc FLOW_CONFIG=$(CURDIR)/flow/1g25/config.mk \
	VIEW_CONSTRAINTS=$(CURDIR)/constraints/1g25 DONT_USE='$(GRADE_DONT_USE)' \
	LAYOUT_EXTRA_SCRIPTS='$(wildcard flow/1g25/*.tcl)'

.PHONY: grade_src grade_synth grade_place grade_cts grade_grt grade_route grade_final grade_views \
	grade_check_views grade_equiv_synth grade_equiv_rev2 own_checks_1g25 own_checks_faults_1g25 signoff_1g25

# Copy revision 2's sources and apply the grade's timing patches on top
grade_src: $(GRADE)/src.stamp

$(GRADE)/src.stamp: $(ECO)/src.stamp $(GRADE_PATCHES)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE)
	cp -r $(ECO_SRC) $(GRADE_SRC)
	for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_SRC) -p1 < $$patch || exit 1; done
	touch $@

# Each stage runs the release's targets in the grade's folder, on the grade's RTL and settings
grade_synth grade_place grade_cts grade_grt grade_route grade_final: grade_src
	$(GRADE_MAKE) SOURCES="$(GRADE_SRC)/rtl/dfu_pkg.sv $$(ls $(GRADE_SRC)/rtl/*.sv | grep -v dfu_pkg.sv | tr '\n' ' ')" \
	  $(patsubst grade_%,%,$@)

grade_views: grade_final
	$(GRADE_MAKE) write_views

grade_check_views:
	$(GRADE_MAKE) RTL_FILES="$(GRADE_RTL)" check_views

grade_equiv_synth:
	$(GRADE_MAKE) RTL_FILES="$(GRADE_RTL)" equiv_synth

# Revision 2's RTL, which the grade's RTL equals while it has no patch of its own
grade_equiv_rev2:
	$(GRADE_MAKE) RTL_FILES="$(ECO_RTL)" WORK_SUFFIX=_rev2 equiv_synth

# Own checks on the grade's layout, with its constraints and sign-off parasitics,
# and each check seen to fail on a broken input
OWN_1G25 = BUILD=$(GRADE_BUILD) OWN_WORK=build/own_1g25 OWN_SPEF_DIR=build/signoff/$(DESIGN)_1g25/parasitics \
	OWN_MODES="constraints/1g25/func.sdc constraints/1g25/shift.sdc constraints/1g25/bist.sdc"

own_checks_1g25:
	$(MAKE) --no-print-directory -k $(OWN_1G25) own_checks

own_checks_faults_1g25:
	$(MAKE) --no-print-directory $(OWN_1G25) own_checks_faults

# Sign off the grade with the same reports as releases 1.0 and 1.1
signoff_1g25: grade_views $(MACRO_VIEW)
	status=0; \
	signoff run signoff/$(DESIGN)_1g25.toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_1g25 -j $(NUM_CORES) || status=1; \
	python3 scripts/ir_map.py --ir-dir build/signoff/$(DESIGN)_1g25/ir --picture build/signoff/ir_map_1g25.png \
	  --worst build/signoff/ir_worst_instances_1g25.csv || status=1; \
	python3 scripts/bump_currents.py --ir-dir build/signoff/$(DESIGN)_1g25/ir --bumps signoff/$(DESIGN).bumps.toml \
	  > build/signoff/bump_currents_1g25.md || status=1; \
	$(MAKE) --no-print-directory own_checks_1g25 || status=1; \
	$(MAKE) --no-print-directory own_checks_faults_1g25 || status=1; \
	$(MAKE) --no-print-directory grade_ready_watch || status=1; \
	$(MAKE) --no-print-directory grade_check_views || status=1; \
	$(MAKE) --no-print-directory grade_equiv_synth || status=1; \
	$(MAKE) --no-print-directory grade_equiv_rev2 || status=1; \
	exit $$status

# G3: s_axis_tready stays high through each frequency's output burst of a
# subframe-major tile with the source packed back to back, and the check fails
# on a copy with one FIFO entry and credit fewer, as an added stage would leave it
.PHONY: grade_ready_watch
grade_ready_watch: grade_src
	python3 scripts/ready_watch.py --source $(GRADE_SRC) --work $(GRADE)/ready_watch --simulator "$(SIM_FOUR_STATE)"
	@if python3 scripts/ready_watch.py --source $(GRADE_SRC) --work $(GRADE)/ready_watch_fault \
	    --simulator "$(SIM_FOUR_STATE)" --fault > $(GRADE)/ready_watch_fault.log 2>&1; then \
	  tail -4 $(GRADE)/ready_watch_fault.log; echo "grade_ready_watch: the short FIFO was not caught"; exit 1; \
	fi
	@grep "^ready watch:" $(GRADE)/ready_watch_fault.log | tail -3
	@echo "grade_ready_watch: the short FIFO was caught"

# Port timing of revision 2 at 1.125 GHz, of the grade, its recovery, revision 3
# on it and the two-lane derivative, for the integration notes
.PHONY: port_timing
port_timing:
	python3 scripts/views/port_summary.py --names "1.1 (889 ps)" "1.2 (800 ps)" "1.3 (800 ps)" "1.4 (800 ps)" "1.5 (889 ps, 2 lanes)" \
	  --slow $(ECO_BUILD)/views/$(DESIGN)_slow_ports.rpt $(GRADE_BUILD)/views/$(DESIGN)_slow_ports.rpt \
	    $(RECOVERY_BUILD)/views/$(DESIGN)_slow_ports.rpt $(METAL_BUILD)/views/$(DESIGN)_slow_ports.rpt \
	    $(LANE2_BUILD)/views/$(DESIGN)_slow_ports.rpt \
	  --fast $(ECO_BUILD)/views/$(DESIGN)_fast_ports.rpt $(GRADE_BUILD)/views/$(DESIGN)_fast_ports.rpt \
	    $(RECOVERY_BUILD)/views/$(DESIGN)_fast_ports.rpt $(METAL_BUILD)/views/$(DESIGN)_fast_ports.rpt \
	    $(LANE2_BUILD)/views/$(DESIGN)_fast_ports.rpt \
	  --out doc/port_timing.rst

# DRC over every window of the grade's layout of runs 035 and 036. The same seeds
# cover the recovery's layout too (1g25r/release.mk).
GRADE_DRC_SEEDS := 67308 175258 3775 128892 35896 45124 265 122011 158886 7673 31257

.PHONY: grade_drc_coverage
grade_drc_coverage:
	$(MAKE) --no-print-directory drc_coverage CONFIG=signoff/$(DESIGN)_1g25.toml RESULTS_DIR=$(GRADE_RESULTS) \
	  SEEDS="$(GRADE_DRC_SEEDS)"
