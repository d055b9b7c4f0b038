# =============================================================================
# layout_checks.mk
# Keep-out, pin, utilization and clock checks of the layout
# =============================================================================

LAYOUT_STAGE      = $(or $(HPE_CHECK_STAGE),final)
HPE_LAYOUT_ODB   ?= $(FLOW_BUILD)/$(LAYOUT_STAGE)/natrolite_hpe.odb
HPE_LAYOUT_SPEF  ?= $(FLOW_BUILD)/$(LAYOUT_STAGE)/natrolite_hpe.spef
LAYOUT_CHECK_DIR  = $(FLOW_BUILD)/layoutcheck
LAYOUT_REPORTS    = $(FLOW_BUILD)/reports

# -----------------------------------------------------------------------------
# Keep-out, pins, utilization and Vt mix
# -----------------------------------------------------------------------------

.PHONY: check-layout
check-layout:
	@mkdir -p $(LAYOUT_REPORTS)
	@rm -f $(LAYOUT_REPORTS)/layout_checks.txt
	HPE_CHECK_ODB=$(HPE_LAYOUT_ODB) HPE_CHECK_REPORT=$(LAYOUT_REPORTS)/layout_checks.txt \
	  $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_layout.tcl

# The check must fail on a copy with one cell and one wire in the keep-out
# and one east pin on the west edge, and must name all three faults.
.PHONY: check-layout-fault
check-layout-fault:
	@mkdir -p $(LAYOUT_CHECK_DIR) $(LAYOUT_REPORTS)
	@rm -f $(LAYOUT_CHECK_DIR)/layout_fault.odb $(LAYOUT_REPORTS)/layout_checks_fault.txt
	HPE_CHECK_ODB=$(HPE_LAYOUT_ODB) HPE_FAULT_COPY=$(LAYOUT_CHECK_DIR)/layout_fault.odb \
	  $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_layout.tcl > $(LAYOUT_CHECK_DIR)/layout_fault_copy.log 2>&1
	@grep '^fault copy' $(LAYOUT_CHECK_DIR)/layout_fault_copy.log
	@if HPE_CHECK_ODB=$(LAYOUT_CHECK_DIR)/layout_fault.odb HPE_CHECK_REPORT=$(LAYOUT_REPORTS)/layout_checks_fault.txt \
	     $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_layout.tcl > $(LAYOUT_CHECK_DIR)/layout_fault.log 2>&1; then \
	  echo "check-layout-fault: the check passed the faulty copy"; exit 1; \
	fi; \
	for check in keepout_cells keepout_metal pin_edges; do \
	  grep "^FAIL $$check " $(LAYOUT_REPORTS)/layout_checks_fault.txt || \
	    { echo "check-layout-fault: $$check did not fail"; tail -20 $(LAYOUT_CHECK_DIR)/layout_fault.log; exit 1; }; \
	done; \
	echo "check-layout-fault: failed as it must"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

CLOCK_MODES   = func shift
CLOCK_CORNERS = slow fast

# Each mode and corner runs in a session of its own. Every run is made and
# reported before the target fails.
.PHONY: check-clocks
check-clocks:
	@mkdir -p $(LAYOUT_CHECK_DIR) $(LAYOUT_REPORTS)
	@failed=""; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    log=$(LAYOUT_CHECK_DIR)/clocks_$${mode}_$${corner}.log; \
	    rm -f $(LAYOUT_REPORTS)/clocks_$${mode}_$${corner}.txt; \
	    echo "check-clocks: $$mode at $$corner"; \
	    HPE_CHECK_MODE=$$mode HPE_CHECK_CORNER=$$corner \
	    HPE_CHECK_ODB=$(HPE_LAYOUT_ODB) HPE_CHECK_SPEF=$(HPE_LAYOUT_SPEF) \
	      $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_clocks.tcl > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	    grep -E '^(PASS|FAIL)' $$log || tail -20 $$log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "check-clocks: failed in$$failed"; exit 1; fi; \
	echo "check-clocks: all passed"

# The check must fail on a copy in which one macro hangs on the latest leaf
# net and one register's clock pin is open, and must name both. The copy no
# longer matches the extracted parasitics, so both runs estimate them.
.PHONY: check-clocks-fault
check-clocks-fault:
	@mkdir -p $(LAYOUT_CHECK_DIR) $(LAYOUT_REPORTS)
	@rm -f $(LAYOUT_CHECK_DIR)/clocks_fault.odb $(LAYOUT_CHECK_DIR)/clocks_fault.odb.names \
	  $(LAYOUT_REPORTS)/clocks_fault.txt
	HPE_CHECK_MODE=func HPE_CHECK_CORNER=fast HPE_CHECK_ODB=$(HPE_LAYOUT_ODB) HPE_CHECK_SPEF= \
	HPE_FAULT_COPY=$(LAYOUT_CHECK_DIR)/clocks_fault.odb \
	  $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_clocks.tcl > $(LAYOUT_CHECK_DIR)/clocks_fault_copy.log 2>&1
	@grep '^fault copy' $(LAYOUT_CHECK_DIR)/clocks_fault_copy.log
	@if HPE_CHECK_MODE=func HPE_CHECK_CORNER=fast HPE_CHECK_SPEF= \
	    HPE_CHECK_ODB=$(LAYOUT_CHECK_DIR)/clocks_fault.odb HPE_CHECK_REPORT=$(LAYOUT_REPORTS)/clocks_fault.txt \
	     $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_clocks.tcl > $(LAYOUT_CHECK_DIR)/clocks_fault.log 2>&1; then \
	  echo "check-clocks-fault: the check passed the faulty copy"; exit 1; \
	fi; \
	[ -s $(LAYOUT_CHECK_DIR)/clocks_fault.odb.names ] || { echo "check-clocks-fault: the copy names no fault"; exit 1; }; \
	while read -r name; do \
	  grep '^FAIL' $(LAYOUT_REPORTS)/clocks_fault.txt | grep -F -- "$$name" || \
	    { echo "check-clocks-fault: no failure names $$name"; tail -20 $(LAYOUT_CHECK_DIR)/clocks_fault.log; exit 1; }; \
	done < $(LAYOUT_CHECK_DIR)/clocks_fault.odb.names; \
	echo "check-clocks-fault: failed as it must"
