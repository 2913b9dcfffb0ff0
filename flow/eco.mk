.PHONY: eco eco-fix eco-synth eco-picture

# FUNCTIONAL ECOS
# Each revision patches a copy of the frozen sources with its patch sets and resynthesizes it as
# the base is synthesized. Its ECO stage edits a routed database with the changes of the sets that
# it adds. Revision fix, the base revision 1.1, fixes the flush-cycle beat on release 1.0's final
# base database. Revision eco, the ECO revision 1.1, adds edge replication on top of that.
REVISIONS = fix eco
fix_DIR = build/fix
fix_SOURCES = fix
fix_SETS = fix
fix_CONFIG = signoff/staghorn.toml
eco_DIR = build/eco
eco_SOURCES = fix edge
eco_SETS = edge
eco_CONFIG = signoff/staghorn_eco.toml

# The base database is named by its absolute path, so that make compares its time but never
# rebuilds the base from its own rules.
ECO_BASE = $(abspath $(FLOW_DIR)/6_final.odb)
fix_START = $(FLOW_DIR)
fix_START_ODB = $(ECO_BASE)
eco_START = $(fix_DIR)
eco_START_ODB = $(fix_DIR)/6_final.odb

define ECO_RULES
$(1)_SRC = $$($(1)_DIR)/src
$(1)_PATCHES ?= $$(foreach set,$$($(1)_SOURCES),$$(sort $$(wildcard eco/$$(set)/*.patch)))
$(1)_REGISTERS = $$(foreach set,$$($(1)_SETS),eco/$$(set)/registers.txt)
$(1)_SYNTH_DIR = $$($(1)_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base

# PATCHED SOURCES
# Each patch names its files from the project's root (rtl/... or tb/...), as git writes them.
$$($(1)_SRC)/patched: $$(wildcard rtl/*.sv tb/*.sv) $$($(1)_PATCHES)
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)
	cp -r rtl tb $$($(1)_SRC)/
	for patch in $$($(1)_PATCHES); do patch -d $$($(1)_SRC) -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	touch $$@

# SYNTHESIS
$$($(1)_DIR)/1_synth.v: $$($(1)_SRC)/patched flow/config.mk constraints/func.sdc
	mkdir -p $$($(1)_DIR)/logs
	$$(RUN) $$(MAKE) -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(CURDIR)/flow/config.mk WORK_HOME=$$(abspath $$($(1)_DIR)/orfs) \
	  VERILOG_FILES="$$(patsubst rtl/%,$$(abspath $$($(1)_SRC))/rtl/%,$$(sort $$(wildcard rtl/*.sv)))" \
	  clean_synth synth 2>&1 | tee $$($(1)_DIR)/logs/1_synth.log
	cp $$($(1)_SYNTH_DIR)/1_2_yosys.v $$@
	$$(RUN) env SYNTH_ODB=$$($(1)_SYNTH_DIR)/1_synth.odb $$(OPENROAD) flow/cell_count.tcl 2>&1 | tee $$($(1)_DIR)/logs/1_cell_count.log

# ECO STAGE
$$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.v &: $$($(1)_START_ODB) $$($(1)_DIR)/1_synth.v \
    $$($(1)_REGISTERS) flow/setup.tcl flow/eco.tcl flow/eco_patch.py flow/scan_balance.tcl constraints/func.sdc
	mkdir -p $$($(1)_DIR)/logs
	$$(RUN) env ECO_DIR=$$($(1)_DIR) ECO_START=$$($(1)_START) ECO_SETS="$$($(1)_SETS)" $$(OPENROAD) flow/eco.tcl 2>&1 | tee $$($(1)_DIR)/logs/6_eco.log

# GDS
# As for the base, with the technology file beside the ECO's DEF.
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.odb
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(KLAYOUT_TECH) --output $$($(1)_DIR)/klayout.lyt \
	  --lef-files $$(TECH_LEFS) --reference-dir $$($(1)_DIR) --map-files $$(LAYER_MAP)
	$$(RUN) env GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$$($(1)_DIR)/6_final.def -rd in_files="$$(STDCELL_GDS) $$(MACRO_GDS)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$$($(1)_DIR)/klayout.lyt -rd layer_map=$$(LAYER_MAP) \
	  -r $$(FLOW_HOME)/util/def2stream.py 2>&1 | tee $$($(1)_DIR)/logs/6_gds.log

# The run record's pictures are these, copied to doc/images.
$$($(1)_DIR)/eco_area.png: $$($(1)_DIR)/6_final.gds scripts/eco_picture.py
	klayout -zz -rd gds_file=$$< -rd boxes_file=$$($(1)_DIR)/reports/eco_cells.txt -rd png_file=$$@ -r scripts/eco_picture.py
endef

# Revisions of the derived grades, such as staghorn24_eco, take the same rules.
$(foreach revision,$(REVISIONS) $(DERIVED_REVISIONS),$(eval $(call ECO_RULES,$(revision))))

eco-fix: $(fix_DIR)/6_final.gds
eco: $(eco_DIR)/6_final.gds
eco-synth: $(fix_DIR)/1_synth.v $(eco_DIR)/1_synth.v
eco-picture: $(fix_DIR)/eco_area.png $(eco_DIR)/eco_area.png
