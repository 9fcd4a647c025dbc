# ----------------------------------------------------------------
# abstract.mk: routed block's physical abstract against release 1.0
# ----------------------------------------------------------------

# Included by the Makefile, which sets CHECK_BUILD, LAYOUT_BUILD, REVISION
# and VIEWS_DIR. The targets read the routed DEF and the LEF view as they
# stand and build neither, so make route and make views (or make revb and
# make REVISION=b views) come first. A missing file fails the check.

ABSTRACT_WORK      ?= $(CHECK_BUILD)/checks
ABSTRACT_DEF       ?= $(LAYOUT_BUILD)/final.def
ABSTRACT_LEF       ?= $(VIEWS_DIR)/fold_engine.lef
ABSTRACT_REFERENCE ?= runs/abstract/revision_$(REVISION).txt

ABSTRACT_COMPARE = python3 scripts/abstract_reference.py compare \
	--lef $(ABSTRACT_LEF) --reference $(ABSTRACT_REFERENCE)

.PHONY: check-abstract check-abstract-fault

# ================================================================
# Abstract check
# ================================================================

check-abstract:
	mkdir -p $(ABSTRACT_WORK)
	$(ABSTRACT_COMPARE) --def $(ABSTRACT_DEF) > $(ABSTRACT_WORK)/abstract.log 2>&1 || \
	    { cat $(ABSTRACT_WORK)/abstract.log; exit 1; }
	cat $(ABSTRACT_WORK)/abstract.log

# ================================================================
# Faults
# ================================================================

# The same compare on the DEF with in_valid moved by 1 nm, then with one
# met5 strap shortened, must fail on exactly that pin and that strap. The
# altered copy is piped, so no second 220 MB DEF is written. Exit status 2
# (DEF unreadable) is not taken for a detected fault.
check-abstract-fault:
	mkdir -p $(ABSTRACT_WORK)
	sed -f tests/cases/abstract_fault.sed $(ABSTRACT_DEF) | $(ABSTRACT_COMPARE) --def /dev/stdin \
	    > $(ABSTRACT_WORK)/abstract_fault.log 2>&1; \
	    test $$? -eq 1 || { cat $(ABSTRACT_WORK)/abstract_fault.log; exit 1; }
	grep "^  -PIN in_valid " $(ABSTRACT_WORK)/abstract_fault.log
	grep "^  +PIN in_valid " $(ABSTRACT_WORK)/abstract_fault.log
	sed -f tests/cases/abstract_fault_strap.sed $(ABSTRACT_DEF) | $(ABSTRACT_COMPARE) --def /dev/stdin \
	    > $(ABSTRACT_WORK)/abstract_fault_strap.log 2>&1; \
	    test $$? -eq 1 || { cat $(ABSTRACT_WORK)/abstract_fault_strap.log; exit 1; }
	grep "^  -STRAP [^ ]* met5 " $(ABSTRACT_WORK)/abstract_fault_strap.log
	grep "^  +STRAP [^ ]* met5 " $(ABSTRACT_WORK)/abstract_fault_strap.log
	@echo "check-abstract-fault: the moved pin and the shortened met5 strap both fail, as they must"
