# =============================================================================
# lockstep.mk
# Random lockstep simulation of the RTL against a netlist
# =============================================================================

HPE_ROOT     ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD   ?= $(HPE_ROOT)/build/flow
SIMCHECK_DIR ?= $(FLOW_BUILD)/simcheck
SIM_CELLS    ?= python3 $(HPE_ROOT)/scripts/cell_models.py

LOCKSTEP_NETLIST       ?= $(FLOW_BUILD)/final/natrolite_hpe.v
LOCKSTEP_DIR           ?= $(SIMCHECK_DIR)/lockstep
LOCKSTEP_FAULT_DIR     ?= $(SIMCHECK_DIR)/lockstep_fault
LOCKSTEP_SEED          ?= 1
LOCKSTEP_CYCLES        ?= 30000
LOCKSTEP_JOBS          ?= 2
LOCKSTEP_BUILD_TIMEOUT ?= 1800
LOCKSTEP_TIMEOUT       ?= 900

LOCKSTEP_RTL ?= $(addprefix $(HPE_ROOT)/,$(shell python3 -c 'import json; \
  print(" ".join(json.load(open("$(HPE_ROOT)/design.json"))["files"]))'))

# The RTL's clock gate and macros need models of their own, so the wrappers
# are read for cells beside the netlist
LOCKSTEP_CELL_SOURCES = $(HPE_ROOT)/rtl/hpe_clock_gate.sv $(HPE_ROOT)/rtl/hpe_sram_64x256.sv \
                        $(HPE_ROOT)/rtl/hpe_sram_256x128.sv

# =============================================================================
# Simulation run
# =============================================================================

# The routed netlist holds over a million filler, tap and decap cells without
# signal pins. Their lines are dropped from the copy that Verilator reads, and
# the top is renamed so that it can stand beside the RTL.
LOCKSTEP_PREPARE = next if /^\s*(FILLER|FILLERxp5|TAPCELL|DECAP\w*)_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$$/; \
  s/^module\s+natrolite_hpe\b/module natrolite_hpe_netlist/; print

# Registers without reset start at random values in both models
LOCKSTEP_PLUSARGS = +seed=$(LOCKSTEP_SEED) +cycles=$(LOCKSTEP_CYCLES) \
                    +verilator+rand+reset+2 +verilator+seed+$(LOCKSTEP_SEED)

# $(call lockstep_sim,DIRECTORY,NETLIST)
# Passes when the log holds the PASS line and no FAIL line.
lockstep_sim = { \
  start=$$(date +%s); \
  perl -ne '$(LOCKSTEP_PREPARE)' $(2) > $(1)/natrolite_hpe_netlist.v && \
  { test $$(grep -c '^module natrolite_hpe_netlist\b' $(1)/natrolite_hpe_netlist.v) -eq 1 \
    || { echo "lockstep: no single natrolite_hpe module in $(2)"; false; }; } && \
  $(SIM_CELLS) --out $(1)/cells.v $(1)/natrolite_hpe_netlist.v $(LOCKSTEP_CELL_SOURCES) && \
  timeout $(LOCKSTEP_BUILD_TIMEOUT) verilator --binary --timing -j $(LOCKSTEP_JOBS) --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -CFLAGS -O1 \
    --top-module lockstep_tb -Mdir $(1)/obj -o lockstep \
    $(HPE_ROOT)/model/hpe_ref_pkg.sv $(LOCKSTEP_RTL) $(1)/cells.v $(1)/natrolite_hpe_netlist.v \
    $(HPE_ROOT)/tb/lockstep_tb.sv > $(1)/build.log 2>&1 && \
  built=$$(date +%s) && \
  echo "lockstep build: $$(( built - start )) s, log $(1)/build.log" && \
  timeout $(LOCKSTEP_TIMEOUT) $(1)/obj/lockstep $(LOCKSTEP_PLUSARGS) > $(1)/lockstep.log 2>&1; \
  grep -E '^(MISMATCH|ERROR|FAIL|lockstep:|LOCKSTEP)' $(1)/lockstep.log | head -40; \
  echo "lockstep simulation: $$(( $$(date +%s) - $${built:-$$start} )) s, log $(1)/lockstep.log"; \
  grep -qE '^LOCKSTEP PASS cycles=[0-9]+ lookups=[0-9]+ results=[0-9]+ reads=[0-9]+ apb=[0-9]+$$' $(1)/lockstep.log \
    && ! grep -q 'LOCKSTEP FAIL' $(1)/lockstep.log; }

# =============================================================================
# Lockstep
# =============================================================================

.PHONY: check-lockstep
check-lockstep:
	@test -f $(LOCKSTEP_NETLIST) || { echo "check-lockstep: no netlist $(LOCKSTEP_NETLIST)"; exit 1; }
	@rm -rf $(LOCKSTEP_DIR) && mkdir -p $(LOCKSTEP_DIR)
	@$(call lockstep_sim,$(LOCKSTEP_DIR),$(LOCKSTEP_NETLIST)) \
	  || { echo "check-lockstep: FAIL"; exit 1; }
	@echo "check-lockstep: PASS"

# The enable mux in front of bit 2 of the first hash register becomes an
# OR-AND gate, which corrupts that bit of candidate 0's bucket index. The
# flip-flop and the gate that drives its D pin must each be found once, and
# the simulation must end with mismatches.
LOCKSTEP_FAULT_FLOP ?= \u_addr/u_hash/out_hash0[2]$$_DFFE_PP_

# Read statement by statement, since a whole-file match on the routed
# netlist takes minutes
LOCKSTEP_FAULT_EDIT = \
  my %swap = (AO21x1 => "OA21x2", AO21x2 => "OA21x2", OA21x2 => "AO21x2", \
              AND2x2 => "OR2x2", OR2x2 => "AND2x2", NAND2x1 => "NOR2x1", NOR2x1 => "NAND2x1", \
              XOR2x1 => "XNOR2x1", XNOR2x1 => "XOR2x1", XOR2x2 => "XNOR2x2", XNOR2x2 => "XOR2x2"); \
  local $$/ = ";"; \
  open my $$netlist, "<", $$ARGV[0] or die "fault: cannot read $$ARGV[0]\n"; \
  my @data; \
  while (<$$netlist>) { push @data, $$1 if /^\s*\w+\s+\Q$$ENV{FAULT_FLOP}\E\s*\(.*\.D\(\s*([^()]*?)\s*\)/s; } \
  die "fault: flip-flop $$ENV{FAULT_FLOP} found " . scalar(@data) . " times\n" unless @data == 1; \
  seek $$netlist, 0, 0; \
  my $$count = 0; \
  while (<$$netlist>) { \
    if (s/^(\s*)(\w+?)(_ASAP7_75t_\w+)(\s+\S+\s*\(.*\.Y\(\s*\Q$$data[0]\E\s*\))/$$1$$swap{$$2}$$3$$4/s) { \
      die "fault: no other function for $$2\n" unless $$swap{$$2}; \
      print STDERR "fault: $$2$$3 driving $$data[0] becomes $$swap{$$2}$$3\n"; \
      $$count++; \
    } \
    print; \
  } \
  die "fault: driver of $$data[0] found $$count times\n" unless $$count == 1;

.PHONY: check-lockstep-fault
check-lockstep-fault:
	@test -f $(LOCKSTEP_NETLIST) || { echo "check-lockstep-fault: no netlist $(LOCKSTEP_NETLIST)"; exit 1; }
	@rm -rf $(LOCKSTEP_FAULT_DIR) && mkdir -p $(LOCKSTEP_FAULT_DIR)
	FAULT_FLOP='$(LOCKSTEP_FAULT_FLOP)' perl -e '$(LOCKSTEP_FAULT_EDIT)' $(LOCKSTEP_NETLIST) \
	  > $(LOCKSTEP_FAULT_DIR)/faulty.v
	@if $(call lockstep_sim,$(LOCKSTEP_FAULT_DIR),$(LOCKSTEP_FAULT_DIR)/faulty.v); then \
	  echo "check-lockstep-fault: passed a netlist with a swapped gate"; exit 1; \
	fi
	@grep -q '^LOCKSTEP FAIL mismatches=[1-9]' $(LOCKSTEP_FAULT_DIR)/lockstep.log \
	  || { echo "check-lockstep-fault: the simulation did not finish with mismatches"; exit 1; }
	@echo "check-lockstep-fault: failed as it must"

# Revisions B and C, each on its own final netlist
.PHONY: check-lockstep-revb check-lockstep-revc
check-lockstep-revb check-lockstep-revc: check-lockstep-%:
	@$(MAKE) --no-print-directory check-lockstep LOCKSTEP_NETLIST=$(FLOW_BUILD)/$*/final/natrolite_hpe.v \
	  LOCKSTEP_DIR=$(SIMCHECK_DIR)/lockstep_$*
