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

# ================================================================
# Scan order against the recorded layout
# ================================================================

# The netlist view's scan chains, flop by flop, against those of the
# recorded layout (runs/abstract/scan_order.txt, which scan_order.py
# --write made from its netlist view). Revision B's change leaves every
# flop and its scan input as they were, so both revisions compare with the
# same file. The fault swaps two flops of chain 0 in a copy of the view,
# and the compare must fail on that chain alone. Release 1.0's chains
# stay in runs/abstract/scan_order_release_1.0.txt; the register port's
# reset synchronizers added four flops and the layout was made again, so
# its order no longer holds.
SCAN_ORDER_REFERENCE = runs/abstract/scan_order.txt
SCAN_ORDER_NETLIST   = $(VIEWS_DIR)/fold_engine.v

.PHONY: scan-order scan-order-fault

scan-order:
	test -s $(SCAN_ORDER_NETLIST) || { echo "scan-order: FAIL missing $(SCAN_ORDER_NETLIST)"; exit 1; }
	mkdir -p $(ABSTRACT_WORK)
	python3 scripts/scan_order.py $(SCAN_ORDER_REFERENCE) $(SCAN_ORDER_NETLIST) > $(ABSTRACT_WORK)/scan_order.log 2>&1 || \
	    { cat $(ABSTRACT_WORK)/scan_order.log; exit 1; }
	tail -n 1 $(ABSTRACT_WORK)/scan_order.log

scan-order-fault:
	test -s $(SCAN_ORDER_NETLIST) || { echo "scan-order-fault: FAIL missing $(SCAN_ORDER_NETLIST)"; exit 1; }
	mkdir -p $(ABSTRACT_WORK)
	python3 tests/cases/scan_order_fault.py $(SCAN_ORDER_NETLIST) > $(ABSTRACT_WORK)/scan_order_fault.v
	python3 scripts/scan_order.py $(SCAN_ORDER_REFERENCE) $(ABSTRACT_WORK)/scan_order_fault.v \
	    > $(ABSTRACT_WORK)/scan_order_fault.log 2>&1; test $$? -eq 1 || { cat $(ABSTRACT_WORK)/scan_order_fault.log; exit 1; }
	grep "^chain  0: .* another order" $(ABSTRACT_WORK)/scan_order_fault.log
	test $$(grep -c "another order" $(ABSTRACT_WORK)/scan_order_fault.log) -eq 1
	rm -f $(ABSTRACT_WORK)/scan_order_fault.v
	@echo "scan-order-fault: the two swapped flops of chain 0 fail the compare, as they must"
