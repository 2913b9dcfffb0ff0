.PHONY: eco eco-synth eco-picture

# EDGE-REPLICATION ECO
# The revision staghorn_eco patches a copy of the frozen sources, resynthesizes it as the base is
# synthesized, and edits the base's final routed database.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_LOG_DIR = $(ECO_DIR)/logs
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR = $(ECO_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO_DIR)/orfs) \
           VERILOG_FILES="$(patsubst rtl/%,$(abspath $(ECO_SRC))/rtl/%,$(sort $(wildcard rtl/*.sv)))"

# The base database is named by its absolute path, so that make compares its time but never
# rebuilds the base from its own rules.
ECO_BASE = $(abspath $(FLOW_DIR)/6_final.odb)

eco: $(ECO_DIR)/6_final.gds

# PATCHED SOURCES
# Each patch names its files from the project's root (rtl/... or tb/...), as git writes them.
$(ECO_SRC)/patched: $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# SYNTHESIS
eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.v: $(ECO_SRC)/patched flow/config.mk constraints/func.sdc
	mkdir -p $(ECO_LOG_DIR)
	$(RUN) $(ECO_ORFS) clean_synth synth 2>&1 | tee $(ECO_LOG_DIR)/1_synth.log
	cp $(ECO_SYNTH_DIR)/1_2_yosys.v $@
	$(RUN) env SYNTH_ODB=$(ECO_SYNTH_DIR)/1_synth.odb $(OPENROAD) flow/cell_count.tcl 2>&1 | tee $(ECO_LOG_DIR)/1_cell_count.log

# ECO STAGE
$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v &: $(ECO_BASE) $(ECO_DIR)/1_synth.v \
    flow/setup.tcl flow/eco.tcl flow/eco_patch.py constraints/func.sdc
	mkdir -p $(ECO_LOG_DIR)
	$(RUN) env ECO_DIR=$(ECO_DIR) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_LOG_DIR)/6_eco.log

# GDS
# As for the base, with the technology file beside the ECO's DEF.
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(ECO_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEFS) --reference-dir $(ECO_DIR) --map-files $(LAYER_MAP)
	$(RUN) env GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_DIR)/6_final.def \
	  -rd in_files="$(STDCELL_GDS) $(MACRO_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map=$(LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOG_DIR)/6_gds.log

# The run record's picture is this one, copied to doc/images/eco_area.png.
eco-picture: $(ECO_DIR)/eco_area.png

$(ECO_DIR)/eco_area.png: $(ECO_DIR)/6_final.gds scripts/eco_picture.py
	klayout -zz -rd gds_file=$< -rd boxes_file=$(ECO_DIR)/reports/eco_cells.txt -rd png_file=$@ -r scripts/eco_picture.py
