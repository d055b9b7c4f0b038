# =============================================================================
# revc.mk
# Revision C timing ECO rounds on revision A's database
# =============================================================================

# Round N uses the Nth lever. A swap round keeps every footprint and needs no
# routing. A size round upsizes cells and places them, and routes every signal
# net again. A capture round swaps the capture registers and what is left on
# their paths, each swap timed.
# The size round routes every signal net again. On run-30's database its
# first pass took the worst setup slack from -33.7 to -27.3 ps and the two
# others nothing, and its routing had not ended after 80 minutes at 40 GB,
# so it is left out of the default and named when wanted:
# REVC_LEVERS="swap size capture".
REVC_LEVERS ?= swap capture
REVC_ROUNDS  = $(shell seq 1 $(words $(REVC_LEVERS)))
REVC_COMMON  = $(HPE_ROOT)/eco/revc_cells.tcl $(HPE_ROOT)/eco/revc_finish.tcl \
               $(HPE_ROOT)/eco/natrolite_hpe_revc.flow.sdc $(HPE_ROOT)/eco/natrolite_hpe_revc.transport.sdc \
               $(HPE_ROOT)/flow/stream_gds.py $(HPE_ROOT)/flow/setup.tcl $(HPE_ROOT)/flow/report_corners.tcl \
               $(HPE_ROOT)/flow/report_timing.tcl \
               $(HPE_ROOT)/constraints/natrolite_hpe.clocks.sdc $(HPE_ROOT)/constraints/natrolite_hpe.interfaces.sdc
REVC_SCRIPTS_swap   = $(HPE_ROOT)/eco/revc_swap.tcl $(REVC_COMMON)
REVC_SCRIPTS_size   = $(HPE_ROOT)/eco/revc_size.tcl $(REVC_COMMON)
REVC_SCRIPTS_capture = $(HPE_ROOT)/eco/revc_capture.tcl $(REVC_COMMON)
REVC_EDIT_swap      = $(OPENROAD_RUN) $(HPE_ROOT)/eco/revc_swap.tcl
REVC_EDIT_size      = $(OPENROAD_RUN) $(HPE_ROOT)/eco/revc_size.tcl
REVC_EDIT_capture   = $(OPENROAD_RUN) $(HPE_ROOT)/eco/revc_capture.tcl

# Round N reads round N-1's views, and the first reads revision A's
revc_previous = $(shell echo $$(($(1) - 1)))
revc_lever    = $(word $(1),$(REVC_LEVERS))
revc_input    = $(if $(filter 1,$(1)),$(FLOW_BUILD)/final,$(FLOW_BUILD)/revc_round$(call revc_previous,$(1))/final)
revc_stamp    = $(if $(filter 1,$(1)),$(FLOW_BUILD)/final/stamp,$(FLOW_BUILD)/revc_round$(call revc_previous,$(1))/stamp)

define revc_round_rule
.PHONY: revc-round$(1)
revc-round$(1): $(if $(filter 1,$(1)),final,revc-round$(call revc_previous,$(1)))
	$$(call hpe_stage,revc_round$(1),$(call revc_stamp,$(1)) $(REVC_SCRIPTS_$(call revc_lever,$(1))), \
	  export REVC_ROUND=$(1) REVC_ROUND_DIR=$(FLOW_BUILD)/revc_round$(1) \
	    REVC_INPUT_ODB=$(call revc_input,$(1))/natrolite_hpe.odb REVC_INPUT_SPEF=$(call revc_input,$(1))/natrolite_hpe.spef && \
	  $(REVC_EDIT_$(call revc_lever,$(1))) && \
	  $(OPENROAD_RUN) $(HPE_ROOT)/eco/revc_finish.tcl && \
	  HPE_VIEWS_DIR=$(FLOW_BUILD)/revc_round$(1)/final $(PYTHON_EXE) $(HPE_ROOT)/flow/stream_gds.py)
endef
$(foreach round,$(REVC_ROUNDS),$(eval $(call revc_round_rule,$(round))))

REVC_LAST = $(lastword $(REVC_ROUNDS))

# Revision C's views are the last round's
.PHONY: revc
revc: revc-round$(REVC_LAST)
	@rm -rf $(FLOW_BUILD)/revc/final
	@mkdir -p $(FLOW_BUILD)/revc
	cp -r $(FLOW_BUILD)/revc_round$(REVC_LAST)/final $(FLOW_BUILD)/revc/final
	cat $(foreach round,$(REVC_ROUNDS),$(FLOW_BUILD)/revc_round$(round)/touched.txt) | sort -u > $(FLOW_BUILD)/revc/final/touched.txt
	@echo "revc: $$(wc -l < $(FLOW_BUILD)/revc/final/touched.txt) cells touched in rounds $(REVC_ROUNDS)"

# -----------------------------------------------------------------------------
# Round reports and equivalence
# -----------------------------------------------------------------------------

# Each round's database is timed on its own extraction in both modes (setup
# at SS, hold at SS, TT and FF), proved equivalent to revision A's netlist
# and frozen structure by the sign-off command, and compared with revision A
# and with the round before it. Every part runs before the target fails.
REVC_ROUND_RUNS = slow:setup slow:hold typical:hold fast:hold

.PHONY: $(addprefix revc-round-checks,$(REVC_ROUNDS))
$(addprefix revc-round-checks,$(REVC_ROUNDS)): revc-round-checks%:
	@dir=$(FLOW_BUILD)/revc_round$*; status=0; \
	test -f $$dir/final/natrolite_hpe.odb || { echo "revc-round-checks$*: round $* has no database"; exit 1; }; \
	mkdir -p $$dir/parasitics $$dir/reports; \
	for corner in SS TT FF; do ln -sfn ../final/natrolite_hpe.spef $$dir/parasitics/$$corner.spef; done; \
	signoff run signoff/natrolite_hpe_revc.toml -D revc=$$dir/final --only equiv,frozen \
	  --out build/signoff/revc_round$* -j 4 > $$dir/reports/equivalence.log 2>&1 & proof=$$!; \
	$(MAKE) --no-print-directory path-reports PATH_REVISION=revc PATH_RUNS="$(REVC_ROUND_RUNS)" \
	  PATH_REPORT_ODB=$$dir/final/natrolite_hpe.odb PATH_REPORT_SPEFS=$$dir/parasitics \
	  PATH_REPORT_DIR=$$dir/reports || status=1; \
	$(MAKE) --no-print-directory check-revc HPE_REVC_ODB=$$dir/final/natrolite_hpe.odb \
	  REVC_REPORTS=$$dir/reports || status=1; \
	wait $$proof || status=1; \
	tail -3 $$dir/reports/equivalence.log; \
	exit $$status
