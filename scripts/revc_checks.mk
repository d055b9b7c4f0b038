# =============================================================================
# revc_checks.mk
# Revision C layout, clock and scan checks against revision A
# =============================================================================

HPE_REVA_ODB     ?= $(FLOW_BUILD)/final/natrolite_hpe.odb
HPE_REVC_ODB     ?= $(FLOW_BUILD)/revc/final/natrolite_hpe.odb
HPE_REVC_SPEF    ?= $(FLOW_BUILD)/revc/final/natrolite_hpe.spef
HPE_REVC_NETLIST ?= $(FLOW_BUILD)/revc/final/natrolite_hpe.v
REVC_CHECK_DIR   ?= $(FLOW_BUILD)/revc/check
REVC_REPORTS     ?= $(FLOW_BUILD)/revc/reports

REVC_CHECKS = check-revc check-revc-clocks check-revc-scan \
              check-revc-fault check-revc-clocks-fault check-revc-scan-fault check-lockstep-revc

# Revision C has no limit on the count of touched instances. Its touched
# item fails instead on an added or removed register or clock-tree cell and
# on a moved macro, and the macros get an item of their own.
REVC_CHECK_ENV = HPE_ECO_REVISION=C HPE_TOUCHED_LIMIT=none HPE_CHECK_MACROS=1 HPE_REVA_ODB=$(HPE_REVA_ODB)

# -----------------------------------------------------------------------------
# Touched instances, macros, Vt mix, power grid and keep-out
# -----------------------------------------------------------------------------

.PHONY: check-revc
check-revc:
	@mkdir -p $(REVC_REPORTS)
	@rm -f $(REVC_REPORTS)/revc_checks.txt
	$(REVC_CHECK_ENV) HPE_REVC_ODB=$(HPE_REVC_ODB) HPE_CHECK_REPORT=$(REVC_REPORTS)/revc_checks.txt \
	  $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_revb.tcl

# Each fault copy must fail every item listed after its name, and each
# failure line must name what the copy changed. A database that can't be
# read must fail too.
REVC_FAULTS = register:touched_cells tree:touched_cells macro:touched_cells,macros slvt:slvt_cap \
              grid:power_grid keepout:keepout_cells blockage:keepout_unchanged metal:keepout_metal

.PHONY: check-revc-fault
check-revc-fault:
	@mkdir -p $(REVC_CHECK_DIR) $(REVC_REPORTS)
	@failed=""; \
	for pair in $(REVC_FAULTS); do \
	  fault=$${pair%%:*}; items=$$(echo $${pair#*:} | tr , ' '); \
	  copy=$(REVC_CHECK_DIR)/revc_$$fault.odb; \
	  report=$(REVC_REPORTS)/revc_fault_$$fault.txt; \
	  rm -f $$copy $$copy.names $$report; \
	  if ! $(REVC_CHECK_ENV) HPE_FAULT_KIND=$$fault HPE_CHECK_SOURCE=$(HPE_REVC_ODB) HPE_FAULT_COPY=$$copy \
	       $(OPENROAD_RUN) $(HPE_ROOT)/scripts/revb_fault.tcl > $(REVC_CHECK_DIR)/revc_$${fault}_copy.log 2>&1; then \
	    echo "check-revc-fault: no $$fault copy was made"; tail -5 $(REVC_CHECK_DIR)/revc_$${fault}_copy.log; \
	    failed="$$failed $$fault"; continue; \
	  fi; \
	  grep '^fault copy' $(REVC_CHECK_DIR)/revc_$${fault}_copy.log; \
	  if $(REVC_CHECK_ENV) HPE_REVC_ODB=$$copy HPE_CHECK_REPORT=$$report \
	     $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_revb.tcl > $(REVC_CHECK_DIR)/revc_$$fault.log 2>&1; then \
	    echo "check-revc-fault: the check passed the $$fault copy"; failed="$$failed $$fault"; continue; \
	  fi; \
	  [ -s $$copy.names ] || { echo "check-revc-fault: the $$fault copy names no change"; failed="$$failed $$fault"; }; \
	  for item in $$items; do \
	    if ! grep "^FAIL $$item " $$report; then \
	      echo "check-revc-fault: $$item did not fail on the $$fault copy"; failed="$$failed $$fault"; continue; \
	    fi; \
	    while read -r name; do \
	      grep "^FAIL $$item " $$report | grep -qF -- "$$name" || \
	        { echo "check-revc-fault: no $$item failure names $$name"; failed="$$failed $$fault"; }; \
	    done < $$copy.names; \
	  done; \
	done; \
	report=$(REVC_REPORTS)/revc_fault_unreadable.txt; \
	rm -f $$report; \
	echo "not a database" > $(REVC_CHECK_DIR)/revc_unreadable.odb; \
	if $(REVC_CHECK_ENV) HPE_REVC_ODB=$(REVC_CHECK_DIR)/revc_unreadable.odb HPE_CHECK_REPORT=$$report \
	   $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_revb.tcl > $(REVC_CHECK_DIR)/revc_unreadable.log 2>&1; then \
	  echo "check-revc-fault: the check passed an unreadable database"; failed="$$failed unreadable"; \
	elif ! grep '^FAIL inputs ' $$report; then \
	  echo "check-revc-fault: an unreadable database did not fail the inputs"; failed="$$failed unreadable"; \
	fi; \
	if [ -n "$$failed" ]; then echo "check-revc-fault: wrong outcome on$$failed"; exit 1; fi; \
	echo "check-revc-fault: failed as it must"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Register skew and macro lead as check-clocks measures them, on revision C's
# database with its own constraints
.PHONY: check-revc-clocks
check-revc-clocks:
	@mkdir -p $(REVC_CHECK_DIR) $(REVC_REPORTS)
	@failed=""; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    log=$(REVC_CHECK_DIR)/clocks_$${mode}_$${corner}.log; \
	    report=$(REVC_REPORTS)/clocks_$${mode}_$${corner}.txt; \
	    rm -f $$report; \
	    echo "check-revc-clocks: $$mode at $$corner"; \
	    HPE_CHECK_MODE=$$mode HPE_CHECK_CORNER=$$corner HPE_CHECK_SDC=$(HPE_ROOT)/eco/natrolite_hpe_revc.$$mode.sdc \
	    HPE_CHECK_ODB=$(HPE_REVC_ODB) HPE_CHECK_SPEF=$(HPE_REVC_SPEF) HPE_CHECK_REPORT=$$report \
	      $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_clocks.tcl > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	    grep -E '^(PASS|FAIL)' $$log || tail -20 $$log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "check-revc-clocks: failed in$$failed"; exit 1; fi; \
	echo "check-revc-clocks: all passed"

# The check must fail on a copy of revision C in which one macro hangs on
# the latest leaf net and one register's clock pin is open, and must name
# both. The copy no longer matches the extracted parasitics, so both runs
# estimate them.
.PHONY: check-revc-clocks-fault
check-revc-clocks-fault:
	@mkdir -p $(REVC_CHECK_DIR) $(REVC_REPORTS)
	@rm -f $(REVC_CHECK_DIR)/clocks_fault.odb $(REVC_CHECK_DIR)/clocks_fault.odb.names $(REVC_REPORTS)/clocks_fault.txt
	HPE_CHECK_MODE=func HPE_CHECK_CORNER=fast HPE_CHECK_SDC=$(HPE_ROOT)/eco/natrolite_hpe_revc.func.sdc \
	HPE_CHECK_ODB=$(HPE_REVC_ODB) HPE_CHECK_SPEF= HPE_FAULT_COPY=$(REVC_CHECK_DIR)/clocks_fault.odb \
	  $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_clocks.tcl > $(REVC_CHECK_DIR)/clocks_fault_copy.log 2>&1 \
	  || { tail -5 $(REVC_CHECK_DIR)/clocks_fault_copy.log; echo "check-revc-clocks-fault: no copy was made"; exit 1; }
	@grep '^fault copy' $(REVC_CHECK_DIR)/clocks_fault_copy.log
	@if HPE_CHECK_MODE=func HPE_CHECK_CORNER=fast HPE_CHECK_SDC=$(HPE_ROOT)/eco/natrolite_hpe_revc.func.sdc \
	    HPE_CHECK_SPEF= HPE_CHECK_ODB=$(REVC_CHECK_DIR)/clocks_fault.odb HPE_CHECK_REPORT=$(REVC_REPORTS)/clocks_fault.txt \
	     $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_clocks.tcl > $(REVC_CHECK_DIR)/clocks_fault.log 2>&1; then \
	  echo "check-revc-clocks-fault: the check passed the faulty copy"; exit 1; \
	fi; \
	[ -s $(REVC_CHECK_DIR)/clocks_fault.odb.names ] || { echo "check-revc-clocks-fault: the copy names no fault"; exit 1; }; \
	[ -s $(REVC_REPORTS)/clocks_fault.txt ] || \
	  { echo "check-revc-clocks-fault: the check ended before its report"; tail -5 $(REVC_CHECK_DIR)/clocks_fault.log; exit 1; }; \
	while read -r name; do \
	  grep '^FAIL' $(REVC_REPORTS)/clocks_fault.txt | grep -F -- "$$name" || \
	    { echo "check-revc-clocks-fault: no failure names $$name"; tail -20 $(REVC_CHECK_DIR)/clocks_fault.log; exit 1; }; \
	done < $(REVC_CHECK_DIR)/clocks_fault.odb.names; \
	echo "check-revc-clocks-fault: failed as it must"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The chain trace on revision C's database and the scan shift simulation of
# its netlist. Both run before the target fails.
REVC_SCAN_DIR = $(REVC_CHECK_DIR)/scan_shift

.PHONY: check-revc-scan
check-revc-scan:
	@mkdir -p $(REVC_SCAN_DIR) $(REVC_REPORTS)
	@failed=""; \
	HPE_CHECK_ODB=$(HPE_REVC_ODB) $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_scan.tcl \
	  > $(REVC_REPORTS)/scan_chains.txt 2>&1 || failed="$$failed trace"; \
	grep -E '^(PASS|FAIL|scan checks)' $(REVC_REPORTS)/scan_chains.txt || tail -5 $(REVC_REPORTS)/scan_chains.txt; \
	if [ ! -f $(HPE_REVC_NETLIST) ]; then \
	  echo "check-revc-scan: no netlist $(HPE_REVC_NETLIST)"; failed="$$failed shift"; \
	elif ! $(SIM_TRACE) $(HPE_REVC_NETLIST) --table $(REVC_SCAN_DIR)/chains.txt; then \
	  failed="$$failed shift"; \
	elif ! $(call scan_shift_sim,$(REVC_SCAN_DIR),$(HPE_REVC_NETLIST),$(REVC_SCAN_DIR)/chains.txt); then \
	  failed="$$failed shift"; \
	fi; \
	if [ -n "$$failed" ]; then echo "check-revc-scan: failed in$$failed"; exit 1; fi; \
	echo "check-revc-scan: all passed"

# The trace must fail on a copy of revision C's database with one scan input
# tied back into its own chain, and the simulation on a netlist copy with one
# chain broken.
.PHONY: check-revc-scan-fault
check-revc-scan-fault:
	@mkdir -p $(REVC_CHECK_DIR) $(REVC_REPORTS)
	@rm -f $(REVC_CHECK_DIR)/scan_broken.odb $(REVC_REPORTS)/scan_chains_fault.txt
	HPE_CHECK_SOURCE=$(HPE_REVC_ODB) HPE_CHECK_ODB=$(REVC_CHECK_DIR)/scan_broken.odb \
	  $(OPENROAD_RUN) $(HPE_ROOT)/scripts/break_chain.tcl > $(REVC_CHECK_DIR)/scan_broken_copy.log 2>&1 \
	  || { tail -5 $(REVC_CHECK_DIR)/scan_broken_copy.log; echo "check-revc-scan-fault: no copy was made"; exit 1; }
	@grep break_chain: $(REVC_CHECK_DIR)/scan_broken_copy.log
	@if HPE_CHECK_ODB=$(REVC_CHECK_DIR)/scan_broken.odb $(OPENROAD_RUN) $(HPE_ROOT)/scripts/check_scan.tcl \
	     > $(REVC_REPORTS)/scan_chains_fault.txt 2>&1; then \
	  echo "check-revc-scan-fault: the trace passed a broken chain"; exit 1; \
	fi; \
	grep '^FAIL chain_trace ' $(REVC_REPORTS)/scan_chains_fault.txt || \
	  { echo "check-revc-scan-fault: the chain trace did not fail"; tail -5 $(REVC_REPORTS)/scan_chains_fault.txt; exit 1; }
	$(MAKE) --no-print-directory check-scan-shift-fault SCAN_NETLIST=$(HPE_REVC_NETLIST) \
	  SIMCHECK_DIR=$(REVC_CHECK_DIR)
	@echo "check-revc-scan-fault: failed as it must"
