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
