# Revision 2: the status-count ECO on the routed database of release 1.0

ECO := $(CURDIR)/build/eco
ECO_SRC := $(ECO)/src
ECO_BUILD := $(ECO)/flow
ECO_RESULTS := $(ECO_BUILD)/results
ECO_LOGS := $(ECO_BUILD)/logs
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_CASES := $(wildcard eco/cases/*/*.hex)
ECO_LIBS = $(sort $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: eco_src eco_synth eco eco_views eco_check_views signoff_eco own_checks_eco

# Copy the sources, apply the revision 2 patch, and add the cases that the patched model writes
eco_src: $(ECO)/src.stamp

$(ECO)/src.stamp: eco/rev2.patch $(ECO_CASES) $(wildcard rtl/*.sv rtl/models/*.sv model/*.py tb/*.sv) scripts/run_bench.sh
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests scripts $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 < eco/rev2.patch
	cp -r eco/cases/. $(ECO_SRC)/tests/cases/
	cd $(ECO_SRC) && python3 model/gen_cases.py --check
	touch $@

# Synthesize the patched RTL with the release's script and constraints
eco_synth: $(ECO)/synth.stamp

$(ECO)/synth.stamp: $(ECO)/src.stamp $(SDC) tools/synth.tcl
	$(MAKE) --no-print-directory $(ECO_NETLIST) BUILD=$(ECO_BUILD) \
	  SOURCES="$(ECO_SRC)/rtl/dfu_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v dfu_pkg.sv | tr '\n' ' ')"
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_NETLIST) $(ECO_RESULTS)/1_synth.v
	touch $@

# Patch the routed database of 1.0, then fill, report and stream it as the flow's final stage does
eco: $(ECO)/layout.stamp

$(ECO)/patch.tcl: $(ECO)/synth.stamp flow/eco_patch.py $(RESULTS)/6_final.v
	mkdir -p $(ECO_LOGS)
	python3 flow/eco_patch.py --routed $(RESULTS)/6_final.v --patched $(ECO_NETLIST) --liberty $(ECO_LIBS) \
	  --out $(ECO)/patch.json --tcl $@.tmp > $(ECO_LOGS)/eco_patch.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_patch.log; exit 1; }
	mv $@.tmp $@
	grep -v "^eco patch: changed" $(ECO_LOGS)/eco_patch.log

$(ECO)/layout.stamp: $(ECO)/patch.tcl flow/eco.tcl flow/clock_window.tcl $(ECO_REPAIR_TCL) $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	ECO_START_DB=$(RESULTS)/6_final.odb ECO_SDC=$(RESULTS)/6_final.sdc ECO_CLOCK_PLAN=$(RESULTS)/clock_plan.txt \
	ECO_PATCH=$(ECO)/patch.tcl ECO_RESULTS=$(ECO_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT) flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || { grep -v "^read " $(ECO_LOGS)/eco.log | tail -20; exit 1; }
	grep -E "^(eco|clock window):" $(ECO_LOGS)/eco.log | grep -v "linked ahead"
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) eco_finish
	touch $@

# Run in the ECO's build folder
.PHONY: eco_finish
eco_finish:
	$(ORFS) do-finish do-gds
	$(MAKE) --no-print-directory final_checks

# Hand-off views of revision 2, and their read-back
eco_views: $(ECO)/layout.stamp
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) write_views

# The read-back includes the ECO netlist against the patched RTL itself, with the
# tree's clones folded and test_mode free. On the netlist of run 013 that proof
# gave no answer, because seven copied count cells read the reset ahead of the
# test-mode bypass (runs/015). The synthesized patched netlist is also proved
# against the patched RTL.
eco_check_views:
	status=0; \
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" check_views || status=1; \
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" equiv_synth || status=1; \
	exit $$status

ECO_RTL = $(ECO_SRC)/rtl/dfu_pkg.sv $(filter-out %/dfu_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))

own_checks_eco:
	$(MAKE) --no-print-directory -k BUILD=$(ECO_BUILD) OWN_WORK=build/own_eco \
	  OWN_SPEF_DIR=build/signoff/$(DESIGN)_eco/parasitics own_checks

# Sign off revision 2 on the ECO layout, with the same reports as release 1.0
signoff_eco: eco_views $(MACRO_VIEW)
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_eco -j $(NUM_CORES) || status=1; \
	python3 scripts/ir_map.py --ir-dir build/signoff/$(DESIGN)_eco/ir --picture build/signoff/ir_map_eco.png \
	  --worst build/signoff/ir_worst_instances_eco.csv || status=1; \
	python3 scripts/bump_currents.py --ir-dir build/signoff/$(DESIGN)_eco/ir --bumps signoff/$(DESIGN).bumps.toml \
	  > build/signoff/bump_currents_eco.md || status=1; \
	$(MAKE) --no-print-directory own_checks_eco || status=1; \
	$(MAKE) --no-print-directory eco_check_views || status=1; \
	$(MAKE) --no-print-directory eco_test_mode_reset eco_test_mode_reset_fault || status=1; \
	$(MAKE) --no-print-directory formal_counter formal_counter_fault || status=1; \
	exit $$status
