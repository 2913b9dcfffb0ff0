include flow/config.mk

FLOW_DIR = build/flow
LOG_DIR = $(FLOW_DIR)/logs
ORFS_WORK = $(FLOW_DIR)/orfs
SYNTH_DIR = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
SYNTH_ODB = $(SYNTH_DIR)/1_synth.odb
SYNTH_NETLIST = $(FLOW_DIR)/1_synth.v

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK)
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
RUN = mkdir -p $(LOG_DIR) && set -o pipefail && /usr/bin/time -f "$@: %e s, %M kB peak"

export FLOW_DIR
export SYNTH_ODB
SHELL = /bin/bash

.PHONY: ci four-state-sim scan-shift-sim synth floorplan pdn place ci-flow check-floorplan check-select-registers macro-advance early clean-flow
.DELETE_ON_ERROR:

# SYNTHESIS
synth: $(SYNTH_ODB)

$(SYNTH_ODB): $(VERILOG_FILES) flow/config.mk constraints/func.sdc
	$(RUN) $(ORFS) clean_synth synth 2>&1 | tee $(LOG_DIR)/1_synth.log
	cp $(SYNTH_DIR)/1_2_yosys.v $(SYNTH_NETLIST)
	$(RUN) $(OPENROAD) flow/cell_count.tcl 2>&1 | tee $(LOG_DIR)/1_cell_count.log

# FLOORPLAN, SCAN REPLACEMENT AND GRID
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_ODB) flow/setup.tcl flow/floorplan.tcl
	$(RUN) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

pdn: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl
	$(RUN) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/3_pdn.log

# PLACEMENT
place: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/place.png

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb flow/setup.tcl flow/place.tcl flow/merge_ties.tcl flow/scan_stitch.tcl constraints/func.sdc
	$(RUN) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/4_place.log

$(FLOW_DIR)/%.png: $(FLOW_DIR)/4_%.odb scripts/layout_picture.tcl scripts/layout_picture.py
	$(RUN) env PICTURE_ODB=$< PICTURE_BOXES=$(FLOW_DIR)/$*_boxes.txt $(OPENROAD) scripts/layout_picture.tcl > $(LOG_DIR)/$*_picture.log 2>&1
	klayout -zz -rd boxes_file=$(FLOW_DIR)/$*_boxes.txt -rd png_file=$@ -r scripts/layout_picture.py

# CHECKS
check-select-registers: $(SYNTH_ODB)
	$(RUN) scripts/check_select_registers.sh $(SYNTH_NETLIST) 2>&1 | tee $(LOG_DIR)/check_select_registers.log

check-floorplan: $(FLOW_DIR)/4_place.odb
	$(RUN) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

macro-advance: $(FLOW_DIR)/4_place.odb
	$(RUN) $(OPENROAD) scripts/macro_clock_advance.tcl 2>&1 | tee $(LOG_DIR)/macro_clock_advance.log

EARLY_CONFIG = signoff/staghorn.toml

early: $(FLOW_DIR)/4_place.odb
	$(RUN) signoff run $(EARLY_CONFIG) --early $(FLOW_DIR)/4_place.odb 2>&1 | tee $(LOG_DIR)/early.log

ci-flow: check-select-registers check-floorplan macro-advance early

# GATE-LEVEL SIMULATION
FOUR_STATE_NETLIST = $(SYNTH_NETLIST)

four-state-sim: $(SYNTH_ODB)
	$(RUN) scripts/four_state_sim.sh $(FOUR_STATE_NETLIST) 2>&1 | tee $(LOG_DIR)/four_state_sim.log

scan-shift-sim: $(FLOW_DIR)/4_place.odb
	$(RUN) scripts/scan_shift_sim.sh 2>&1 | tee $(LOG_DIR)/scan_shift_sim.log

# CONTINUOUS INTEGRATION
# The model's tests, the bench and its mutants on the base revision's patched sources, the ECO
# revision's bench and the flow through placement with its checks. Then staghorn24: both abandon
# cases with and without the fix of review row C6, its bench, coverage and mutants, and its flow
# through placement with the same checks.
ci:
	python3 model/test_model.py
	$(MAKE) $(fix_DIR)/src/patched $(eco_DIR)/src/patched
	$(RUN) signoff run signoff/staghorn.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8 2>&1 | tee build/signoff_ci.log
	$(RUN) signoff run signoff/staghorn_eco.toml --only lock,design,bench --out build/signoff/ci_eco -j 8 2>&1 | tee build/signoff_ci_eco.log
	$(MAKE) ci-flow
	$(MAKE) staghorn24-abandon
	$(MAKE) staghorn24-ci

# staghorn24's settings come first, since the sign-off rules name its build folder in their prerequisites.
include flow/staghorn24.mk
include flow/eco.mk
include flow/backend.mk
include flow/repair.mk

clean-flow:
	rm -rf $(FLOW_DIR)
