.PHONY: eco

# ROUTED REPAIR
# Nets that a round changes are timed without wire until its closing extraction, so each later
# round repairs them on their extracted values. Three rounds are run.
eco: $(FLOW_DIR)/6_eco.odb

ECO_SPEF = $(FLOW_DIR)/5_route_slow.spef $(FLOW_DIR)/5_route_fast.spef

$(ECO_SPEF) &: $(FLOW_DIR)/5_route.odb flow/setup.tcl flow/eco.tcl constraints/func.sdc
	$(RUN) env ECO_STEP=extract ECO_INPUT=5_route $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/6_eco_extract.log

$(FLOW_DIR)/6_eco_1.odb: $(FLOW_DIR)/5_route.odb $(ECO_SPEF) flow/setup.tcl flow/eco.tcl constraints/func.sdc
	$(RUN) env ECO_STEP=repair ECO_INPUT=5_route ECO_OUTPUT=6_eco_1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/6_eco_1.log

$(FLOW_DIR)/6_eco_2.odb: $(FLOW_DIR)/6_eco_1.odb flow/setup.tcl flow/eco.tcl constraints/func.sdc
	$(RUN) env ECO_STEP=repair ECO_INPUT=6_eco_1 ECO_OUTPUT=6_eco_2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/6_eco_2.log

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/6_eco_2.odb flow/setup.tcl flow/eco.tcl constraints/func.sdc
	$(RUN) env ECO_STEP=repair ECO_INPUT=6_eco_2 ECO_OUTPUT=6_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/6_eco.log
