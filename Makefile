# =============================================================================
# Makefile
# Build, test and sign-off targets of Natrolite-HPE
# =============================================================================

SHELL   := /bin/bash
ROOT    := $(abspath .)
CONFIG  := signoff/natrolite_hpe.toml
THREADS ?= 8

include flow/flow.mk
include scripts/sim_checks.mk
include scripts/lockstep.mk
include scripts/layout_checks.mk
include scripts/path_reports.mk
include scripts/revb_checks.mk
include scripts/revc_checks.mk
include eco/revb.mk
include eco/revc.mk
include flow/views.mk

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "lint bench bench-sc4 mutants coverage model synth floorplan place check-floorplan early ci revb revc signoff release"

# =============================================================================
# Function
# =============================================================================

RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MACRO_MODELS = model/macros/fakeram7_64x256.v model/macros/fakeram_256x128.v
CELL_MODELS  = model/cells/ICGx1_ASAP7_75t_R.v

.PHONY: lint
lint:
	verilator --lint-only -Wall --top-module natrolite_hpe $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)

# The bench as sign-off runs it, on the RTL
.PHONY: bench
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

# The whole bench on a copy of the top with four slot comparators
SC4_DIR = build/bench_sc4
.PHONY: bench-sc4
bench-sc4:
	@mkdir -p $(SC4_DIR)
	sed 's/parameter int SLOT_COMPARATORS *= *8/parameter int SLOT_COMPARATORS = 4/' rtl/natrolite_hpe.sv > $(SC4_DIR)/natrolite_hpe.sv
	@grep -q 'SLOT_COMPARATORS = 4' $(SC4_DIR)/natrolite_hpe.sv || { echo "bench-sc4: parameter default not found"; exit 1; }
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps -Itb --top-module natrolite_hpe_tb -Mdir $(SC4_DIR)/obj -o bench \
	  $(filter-out rtl/natrolite_hpe.sv,$(RTL_FILES)) $(SC4_DIR)/natrolite_hpe.sv $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_FILES) > $(SC4_DIR)/build.log 2>&1
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SC4_DIR)/runs.txt
	@fail=0; while read -r run; do \
	  log=$(SC4_DIR)/$$(echo "$$run" | tr -d '+' | tr ' =' '_-').log; \
	  timeout 300 $(SC4_DIR)/obj/bench $$run +slot_comparators=4 +period_ns=0.9259 > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "PASS $$run"; else echo "FAIL $$run ($$log)"; fail=1; fi; \
	done < $(SC4_DIR)/runs.txt; exit $$fail

.PHONY: mutants coverage
mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(THREADS)
coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(THREADS)

# =============================================================================
# Protocol models (outside CI)
# =============================================================================

MODELS    = messages pipeline
MODEL_DIR = build/model

# rumur's checker needs 128-bit compare-and-swap, hence -mcx16
.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODELS); do \
	  rumur --threads 4 protocol/$$name.m -o $(MODEL_DIR)/$$name.c || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  timeout 600 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
	  grep -E "states|No error found|error" $(MODEL_DIR)/$$name.log | tail -3; \
	  [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$$name.log || { echo "model: $$name failed"; exit 1; }; \
	done

# =============================================================================
# Sign-off
# =============================================================================

.PHONY: early
early: place
	signoff run $(CONFIG) --early build/flow/place/natrolite_hpe.odb --out build/signoff/early -j $(THREADS)

.PHONY: early-legal
early-legal: legal
	signoff run $(CONFIG) --early build/flow/legal/natrolite_hpe.odb --out build/signoff/early -j $(THREADS)

# CI: the function checks, revisions B's and C's configurations, then the flow through
# global placement with its checks, the four-state reset simulation of the
# synthesized netlist, the floorplan check and the early sign-off run on
# legal positions
.PHONY: ci
ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(THREADS)
	signoff validate $(REVB_CONFIG)
	signoff validate $(REVC_CONFIG)
	$(MAKE) flow-ci
	$(MAKE) check-xprop
	$(MAKE) check-xprop-fault
	$(MAKE) check-floorplan-legal
	$(MAKE) early-legal

# =============================================================================
# Full sign-off
# =============================================================================

# All three revisions to GDS, the sign-off command on each, the project's own
# checks of each and the hand-off views with their read-back. Every check runs
# even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the same runs.
SIGNOFF_OUT      = build/signoff/natrolite_hpe
REVB_CONFIG      = signoff/natrolite_hpe_revb.toml
REVB_SIGNOFF_OUT = build/signoff/natrolite_hpe_revb
REVC_CONFIG      = signoff/natrolite_hpe_revc.toml
REVC_SIGNOFF_OUT = build/signoff/natrolite_hpe_revc
PROJECT_CHECKS   = check-floorplan check-scan check-scan-shift check-xprop check-layout check-clocks \
                   check-floorplan-fault check-scan-fault check-scan-shift-fault check-xprop-fault \
                   check-layout-fault check-clocks-fault check-lockstep check-lockstep-fault
REVB_CHECKS      = check-revb check-revb-clocks check-revb-fault check-lockstep-revb
REVC_ROUND_CHECKS = $(addprefix revc-round-checks,$(REVC_ROUNDS))

# A routed ECO round can take 42 GB of the machine's 47, so the rounds of
# revisions B and C run first and alone. A whole sign-off run holds about
# 11 GB in the command itself, and two side by side on 5 threads each
# reached 36 GB with their simulator builds: three side by side ran out of
# memory at commit 4637135, and the kernel killed revision A's. The runs
# therefore go in waves, and a wave starts only when the machine has
# SIGNOFF_RUN_GB of available memory for each of its runs.
#
# Each run's thread count is pinned so that runs repeat. The rtl check's
# random item still differs from run to run: on run-30's database it passed
# alone and failed in the whole run, both on 7 threads (signoff/pending).
# Revision C's run takes 7 threads too, so that it fits beside the others.
SIGNOFF_RUN_GB = 18
SIGNOFF_WAVES  = $(REVC_CONFIG):$(REVC_SIGNOFF_OUT):7 \
                 $(CONFIG):$(SIGNOFF_OUT):7+$(REVB_CONFIG):$(REVB_SIGNOFF_OUT):7

# signoff_waves(waves, flags): each wave's runs (CONFIG:OUT:THREADS, joined
# by + within a wave) side by side, one wave after another, with the log of
# each beside its output folder
signoff_waves = for wave in $(1); do \
	  runs=$$(echo $$wave | tr '+' ' '); count=$$(echo $$runs | wc -w); need=$$(( count * $(SIGNOFF_RUN_GB) )); \
	  while [ $$(awk '/^MemAvailable:/ { print int($$2 / 1048576) }' /proc/meminfo) -lt $$need ]; do sleep 30; done; \
	  pids=""; \
	  for run in $$runs; do \
	    config=$${run%%:*}; rest=$${run\#*:}; out=$${rest%%:*}; threads=$${rest\#*:}; \
	    echo "sign-off wave: $$config on $$threads threads into $$out"; \
	    signoff run $$config --out $$out -j $$threads $(2) > $$out.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done

.PHONY: signoff
signoff: final
	@status=0; \
	mkdir -p build/signoff; \
	$(MAKE) --no-print-directory revb || { echo "signoff: revb failed"; status=1; }; \
	$(MAKE) --no-print-directory revc || { echo "signoff: revc failed"; status=1; }; \
	$(call signoff_waves,$(SIGNOFF_WAVES),$(SIGNOFF_FLAGS)); \
	cat $(SIGNOFF_OUT).log $(REVB_SIGNOFF_OUT).log $(REVC_SIGNOFF_OUT).log; \
	for check in views views-compare $(REVC_ROUND_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check HPE_CHECK_STAGE=final || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	for check in $(REVB_CHECKS) $(REVC_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The sign-off runs alone, on databases already built: SIGNOFF_WAVES picks
# the runs (CONFIG:OUT:THREADS, joined by + within a wave)
.PHONY: signoff-runs
signoff-runs:
	@status=0; mkdir -p build/signoff; \
	$(call signoff_waves,$(SIGNOFF_WAVES),$(SIGNOFF_FLAGS)); \
	exit $$status

# The release bars on the databases that the last whole run signed off, in
# the same waves as the whole runs
RELEASE_OUT     = build/signoff/release
RELEASE_WAVES   = $(REVC_CONFIG):$(RELEASE_OUT)/natrolite_hpe_revc:7 \
                  $(CONFIG):$(RELEASE_OUT)/natrolite_hpe:7+$(REVB_CONFIG):$(RELEASE_OUT)/natrolite_hpe_revb:7

.PHONY: release
release:
	@status=0; \
	mkdir -p $(RELEASE_OUT); \
	$(call signoff_waves,$(RELEASE_WAVES),--release); \
	cat $(RELEASE_OUT)/natrolite_hpe.log $(RELEASE_OUT)/natrolite_hpe_revb.log $(RELEASE_OUT)/natrolite_hpe_revc.log; \
	exit $$status

# Renews runs/signoff.csv from a whole run
.PHONY: signoff-record
signoff-record: final
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) --record

.PHONY: feed-points
feed-points: floorplan
	HPE_CHECK_ODB=$(FLOW_BUILD)/power/natrolite_hpe.odb HPE_FEED_POINTS=signoff/natrolite_hpe.sources.toml \
	  $(OPENROAD_RUN) scripts/feed_points.tcl
