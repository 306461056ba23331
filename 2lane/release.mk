# Release 1.5: the two-lane derivative, revision 3 at LANES = 2 laid out anew in its own outline

LANE2 := $(CURDIR)/build/2lane
LANE2_SRC := $(LANE2)/src
LANE2_BUILD ?= $(LANE2)/flow
LANE2_RESULTS := $(LANE2_BUILD)/results
LANE2_PATCHES := $(sort $(wildcard 2lane/*.patch))
LANE2_CORES ?= 8
LANE2_RTL = $(LANE2_SRC)/rtl/dfu_pkg.sv $(filter-out %/dfu_pkg.sv,$(wildcard $(LANE2_SRC)/rtl/*.sv))

# Revision 3's sources with the top's LANES default set to 2, so that sign-off's
# design file and the bench, which may not override parameters, see the
# derivative; then the derivative's own patches (its bench hunks). Only files
# whose content changed are copied, so that a bench patch leaves the RTL's
# dates and the layout built from it alone
lane2_src: $(LANE2)/src.stamp

$(LANE2)/src.stamp: $(METAL)/src.stamp $(LANE2_PATCHES)
	rm -rf $(LANE2)/src.new
	mkdir -p $(LANE2)
	cp -r $(METAL_SRC) $(LANE2)/src.new
	sed -i 's/^  parameter int LANES = 4$$/  parameter int LANES = 2/' $(LANE2)/src.new/rtl/guillemot_dfu.sv
	@test "$$(grep -c '^  parameter int LANES = 2$$' $(LANE2)/src.new/rtl/guillemot_dfu.sv)" = 1 \
	  || { echo "lane2_src: the top's LANES default was not set to 2"; exit 1; }
	for patch in $(LANE2_PATCHES); do patch -s -d $(LANE2)/src.new -p1 < $$patch || exit 1; done
	rsync -rc --delete $(LANE2)/src.new/ $(LANE2_SRC)/
	rm -rf $(LANE2)/src.new
	touch $@

.PHONY: lane2_src

# The derivative is laid out with 1.0's constraints at 889 ps and 1.3's
# practices: the HB delay cells free for hold repair and every register LVT
# until the recovery (GRADE_DONT_USE)
LANE2_MAKE = $(MAKE) --no-print-directory BUILD=$(LANE2_BUILD) NUM_CORES=$(LANE2_CORES) ROUTE_CORES=$(LANE2_CORES) \
	SDC=$(CURDIR)/constraints/flow.sdc FLOW_CONFIG=$(CURDIR)/flow/2lane/config.mk \
	VIEW_CONSTRAINTS=$(CURDIR)/constraints DONT_USE='$(GRADE_DONT_USE)' \
	LAYOUT_EXTRA_SCRIPTS='$(wildcard flow/2lane/*.tcl) flow/1g25r/spares.tcl flow/1g25r/place_spares.tcl' \
	LAYOUT_LATE_SCRIPTS='flow/1g25r/post_cts.tcl flow/1g25r/scan_restitch.tcl flow/1g25r/vt_recovery.tcl'

.PHONY: lane2_synth lane2_floorplan lane2_place lane2_cts lane2_grt lane2_route lane2_final lane2_views

# Each stage runs the release's targets in the derivative's folder, on its sources and settings
lane2_synth lane2_floorplan lane2_place lane2_cts lane2_grt lane2_route lane2_final: lane2_src
	$(LANE2_MAKE) SOURCES="$(LANE2_SRC)/rtl/dfu_pkg.sv $$(ls $(LANE2_SRC)/rtl/*.sv | grep -v dfu_pkg.sv | tr '\n' ' ')" \
	  $(patsubst lane2_%,%,$@)

lane2_views: lane2_final
	$(LANE2_MAKE) write_views

# The derivative's bench checks, and its own and hand-off checks
include 2lane/bench.mk
include 2lane/checks.mk

# Pin table of the derivative for the integration notes, from its final DEF
.PHONY: lane2_pin_table
lane2_pin_table:
	python3 scripts/pin_table.py $(LANE2_RESULTS)/6_final.def doc/pin_table_2lane.rst \
	  --title "Guillemot-DFU two-lane derivative pin table"
