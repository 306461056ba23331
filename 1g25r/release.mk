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
