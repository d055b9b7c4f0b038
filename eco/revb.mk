# =============================================================================
# revb.mk
# Revision B timing ECO rounds on revision A's database
# =============================================================================

# Round 2 resizes cells and routes their nets again, which reruns the
# router's passes over the whole die. It is needed only where round 1 leaves
# setup endpoints under the round's margin: REVB_ROUNDS="1 2".
REVB_ROUNDS ?= 1
REVB_SCRIPTS = $(HPE_ROOT)/eco/revb_round.tcl $(HPE_ROOT)/eco/revb_finish.tcl \
               $(HPE_ROOT)/eco/natrolite_hpe_revb.flow.sdc $(HPE_ROOT)/flow/stream_gds.py \
               $(HPE_ROOT)/flow/setup.tcl $(HPE_ROOT)/flow/report_corners.tcl $(HPE_ROOT)/flow/report_timing.tcl \
               $(HPE_ROOT)/constraints/natrolite_hpe.clocks.sdc $(HPE_ROOT)/constraints/natrolite_hpe.interfaces.sdc

# Round N reads round N-1's views, and the first reads revision A's
revb_input = $(if $(filter 1,$(1)),$(FLOW_BUILD)/final,$(FLOW_BUILD)/revb_round$(shell echo $$(($(1) - 1)))/final)
revb_stamp = $(if $(filter 1,$(1)),$(FLOW_BUILD)/final/stamp,$(FLOW_BUILD)/revb_round$(shell echo $$(($(1) - 1)))/stamp)

define revb_round_rule
.PHONY: revb-round$(1)
revb-round$(1): $(if $(filter 1,$(1)),final,revb-round$(shell echo $$(($(1) - 1))))
	$$(call hpe_stage,revb_round$(1),$(call revb_stamp,$(1)) $(REVB_SCRIPTS), \
	  REVB_ROUND=$(1) REVB_ROUND_DIR=$(FLOW_BUILD)/revb_round$(1) \
	  REVB_INPUT_ODB=$(call revb_input,$(1))/natrolite_hpe.odb REVB_INPUT_SPEF=$(call revb_input,$(1))/natrolite_hpe.spef \
	    $(OPENROAD_RUN) $(HPE_ROOT)/eco/revb_round.tcl && \
	  REVB_ROUND=$(1) REVB_ROUND_DIR=$(FLOW_BUILD)/revb_round$(1) \
	    $(OPENROAD_RUN) $(HPE_ROOT)/eco/revb_finish.tcl && \
	  HPE_VIEWS_DIR=$(FLOW_BUILD)/revb_round$(1)/final $(PYTHON_EXE) $(HPE_ROOT)/flow/stream_gds.py)
endef
$(foreach round,$(REVB_ROUNDS),$(eval $(call revb_round_rule,$(round))))

REVB_LAST = $(lastword $(REVB_ROUNDS))

# Revision B's views are the last round's
.PHONY: revb
revb: revb-round$(REVB_LAST)
	@rm -rf $(FLOW_BUILD)/revb/final
	@mkdir -p $(FLOW_BUILD)/revb
	cp -r $(FLOW_BUILD)/revb_round$(REVB_LAST)/final $(FLOW_BUILD)/revb/final
	cat $(foreach round,$(REVB_ROUNDS),$(FLOW_BUILD)/revb_round$(round)/touched.txt) | sort -u > $(FLOW_BUILD)/revb/final/touched.txt
	@echo "revb: $$(wc -l < $(FLOW_BUILD)/revb/final/touched.txt) cells touched in rounds $(REVB_ROUNDS)"
