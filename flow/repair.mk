.PHONY: repair

# ROUTED REPAIR
# Nets that a round changes are timed without wire until its closing extraction, so each later
# round repairs them on their extracted values. Three rounds are run.
repair: $(FLOW_DIR)/6_repair.odb

REPAIR_SPEF = $(FLOW_DIR)/5_route_slow.spef $(FLOW_DIR)/5_route_fast.spef

$(REPAIR_SPEF) &: $(FLOW_DIR)/5_route.odb flow/setup.tcl flow/repair.tcl constraints/func.sdc
	$(RUN) env REPAIR_STEP=extract REPAIR_INPUT=5_route $(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOG_DIR)/6_repair_extract.log

$(FLOW_DIR)/6_repair_1.odb: $(FLOW_DIR)/5_route.odb $(REPAIR_SPEF) flow/setup.tcl flow/repair.tcl constraints/func.sdc
	$(RUN) env REPAIR_STEP=repair REPAIR_INPUT=5_route REPAIR_OUTPUT=6_repair_1 $(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOG_DIR)/6_repair_1.log

$(FLOW_DIR)/6_repair_2.odb: $(FLOW_DIR)/6_repair_1.odb flow/setup.tcl flow/repair.tcl constraints/func.sdc
	$(RUN) env REPAIR_STEP=repair REPAIR_INPUT=6_repair_1 REPAIR_OUTPUT=6_repair_2 $(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOG_DIR)/6_repair_2.log

$(FLOW_DIR)/6_repair.odb: $(FLOW_DIR)/6_repair_2.odb flow/setup.tcl flow/repair.tcl constraints/func.sdc
	$(RUN) env REPAIR_STEP=repair REPAIR_INPUT=6_repair_2 REPAIR_OUTPUT=6_repair $(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOG_DIR)/6_repair.log
