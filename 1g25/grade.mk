# Release 1.2: revision 2 laid out anew at 1.25 GHz

GRADE := $(CURDIR)/build/1g25
GRADE_SRC := $(GRADE)/src
GRADE_BUILD := $(GRADE)/flow
GRADE_RESULTS := $(GRADE_BUILD)/results
GRADE_PATCHES := $(sort $(wildcard 1g25/*.patch))
GRADE_CORES ?= 8
GRADE_RTL = $(GRADE_SRC)/rtl/dfu_pkg.sv $(filter-out %/dfu_pkg.sv,$(wildcard $(GRADE_SRC)/rtl/*.sv))

# SLVT flip-flops are barred as RVT ones are, so that every register stays LVT
GRADE_DONT_USE := $(DONT_USE) DFF*_ASAP7_75t_SL

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) NUM_CORES=$(GRADE_CORES) ROUTE_CORES=$(GRADE_CORES) \
	SDC=$(CURDIR)/constraints/1g25/flow.sdc FLOW_CONFIG=$(CURDIR)/flow/1g25/config.mk \
	VIEW_CONSTRAINTS=$(CURDIR)/constraints/1g25 DONT_USE='$(GRADE_DONT_USE)'

.PHONY: grade_src grade_synth grade_place grade_cts grade_grt grade_route grade_final grade_views \
	grade_check_views grade_equiv_synth own_checks_1g25 signoff_1g25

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
