# Status counts across a short reset with test_mode raised, on revision 2

TEST_MODE_RESET_WORK ?= $(ECO_BUILD)/test_mode_reset
TEST_MODE_RESET = python3 scripts/test_mode_reset.py --simulator "$(SIM_FOUR_STATE)"

.PHONY: eco_test_mode_reset eco_test_mode_reset_fault

# Run on the patched RTL and on the hand-off netlist that eco_views wrote
eco_test_mode_reset: eco_src
	$(TEST_MODE_RESET) --rtl $(ECO_SRC)/rtl --work $(TEST_MODE_RESET_WORK)/rtl
	$(TEST_MODE_RESET) --netlist $(ECO_BUILD)/views/$(DESIGN).v --work $(TEST_MODE_RESET_WORK)/views

# Move the seven count bits of runs/015 back to the synchronizer's third stage
# in a copy of the hand-off netlist; only a FAIL with exit 1 shows the fault
eco_test_mode_reset_fault:
	@status=0; $(TEST_MODE_RESET) --netlist $(ECO_BUILD)/views/$(DESIGN).v \
	  --work $(TEST_MODE_RESET_WORK)/fault --fault early-reset || status=$$?; \
	if [ $$status -eq 1 ]; then echo "eco_test_mode_reset_fault: fault shown"; \
	else echo "eco_test_mode_reset_fault: fault NOT shown (exit $$status)"; exit 1; fi
