# Formal proofs, included by the top-level Makefile

FORMAL_BUILD ?= $(CURDIR)/build/formal
RTL_DIR ?= build/eco/src/rtl
FORMAL_PDR_SECONDS ?= 1200

FORMAL_SURVIVORS := survivor8 survivor95 survivor96
FORMAL_PROOFS := $(FORMAL_SURVIVORS) $(addsuffix _fault,$(FORMAL_SURVIVORS))

# survivor 96 with a reset of one cycle, shorter than specified, which must differ
FORMAL_EXTRA := survivor96_short_reset

.PHONY: formal_counter formal_counter_fault formal_mutants $(addprefix formal_,$(FORMAL_PROOFS) $(FORMAL_EXTRA))

# 32-bit status counts of revision 2, on the patched RTL
formal_counter:
	python3 tests/formal/counter.py --rtl $(RTL_DIR) --work $(FORMAL_BUILD)/counter

# The same proof must fail on each count given a carry from a zero low half.
formal_counter_fault:
	python3 tests/formal/counter.py --rtl $(RTL_DIR) --work $(FORMAL_BUILD)/counter_fault_rejected --fault rejected
	python3 tests/formal/counter.py --rtl $(RTL_DIR) --work $(FORMAL_BUILD)/counter_fault_saturated --fault saturated

# Mutation survivors of release 1.0, each with a fault on the same line that must be found
formal_mutants: $(addprefix formal_,$(FORMAL_PROOFS))

$(addprefix formal_,$(FORMAL_PROOFS) $(FORMAL_EXTRA)): formal_%:
	python3 tests/formal/equivalence.py --rtl rtl --work $(FORMAL_BUILD)/mutants --proof $* \
	  --pdr-seconds $(FORMAL_PDR_SECONDS)
