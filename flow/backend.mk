export ROUTE_THREADS = 8
KLAYOUT_TECH = $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyt
LAYER_MAP = $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.map

VIEWS_DIR = $(FLOW_DIR)/views
STDCELL_GDS = $(FLOW_HOME)/platforms/$(PLATFORM)/gds/sg13g2_stdcell.gds
MACRO_GDS = $(foreach sram,$(SRAMS),$(FLOW_HOME)/platforms/$(PLATFORM)/gds/$(sram).gds)
TECH_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
            $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
            $(ADDITIONAL_LEFS)

.PHONY: cts route finish gds views pins cts-advance routed-advance check-layout check-routed-floorplan signoff signoff-released

# CLOCK TREE
cts: $(FLOW_DIR)/5_cts.odb

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/setup.tcl flow/cts.tcl constraints/func.sdc
	$(RUN) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/5_cts.log

cts-advance: $(FLOW_DIR)/5_cts.odb
	$(RUN) env CHECK_ODB=$< CLOCK_TREE_BUILT=1 $(OPENROAD) scripts/macro_clock_advance.tcl 2>&1 | tee $(LOG_DIR)/5_cts_advance.log

# ROUTING
route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_cts.odb flow/setup.tcl flow/route.tcl
	$(RUN) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/5_route.log

# FILL, FINAL DATABASE AND GDS
finish gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def &: $(FLOW_DIR)/6_repair.odb flow/setup.tcl flow/finish.tcl
	$(RUN) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/6_finish.log

# The technology file lists the LEFs relative to the DEF's folder, as KLayout reads them from there.
# The SRAM streams hold empty bit-cell placeholders, which the merge must accept.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(FLOW_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEFS) --reference-dir $(FLOW_DIR) --map-files $(LAYER_MAP)
	$(RUN) env GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(STDCELL_GDS) $(MACRO_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map=$(LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/6_gds.log

# The README's picture is this one, copied to doc/images/layout.png.
$(FLOW_DIR)/routed.png: $(FLOW_DIR)/6_final.gds scripts/routed_picture.py
	klayout -zz -rd gds_file=$< -rd png_file=$@ -r scripts/routed_picture.py

check-layout: $(FLOW_DIR)/6_final.odb
	$(RUN) $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(LOG_DIR)/check_layout.log

# The floorplan and scan targets once more on the routed layout, where the keep-out must also be
# free of Metal1 to Metal4 wires.
check-routed-floorplan: $(FLOW_DIR)/6_final.odb
	$(RUN) env CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_routed_floorplan.log

routed-advance: $(VIEWS_DIR)/$(DESIGN_NAME).lef
	$(RUN) env CHECK_ODB=$(FLOW_DIR)/6_final.odb CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_CORNER.spef CLOCK_TREE_BUILT=1 \
	  $(OPENROAD) scripts/macro_clock_advance.tcl 2>&1 | tee $(LOG_DIR)/6_final_advance.log

# HAND-OFF VIEWS
# Each view comes from a session of its own. The Liberty sessions load one corner each, so that
# no corner's clock-to-output leaks into another's model. The flow itself times only the slow and
# fast corners, and the typical one is added here for the chip.
VIEW_CORNERS = slow typical fast
export TYPICAL_LIB_FILES = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                           $(foreach sram,$(SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
LAYOUT_VIEWS = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v \
               $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)

views: $(LAYOUT_VIEWS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
       $(foreach mode,func shift,$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)

$(LAYOUT_VIEWS) &: $(FLOW_DIR)/6_final.odb flow/views.tcl
	$(RUN) env VIEW=layout $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/7_views_layout.log

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef flow/views.tcl constraints/func.sdc
	$(RUN) env VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/7_views_$*.log

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef \
                                   flow/views.tcl flow/setup.tcl constraints/%.sdc
	$(RUN) env VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/7_views_$*_sdc.log

# PIN ORDER
# One file for each neighbour, committed under pins/ and compared with these by sign-off.
PIN_FILES = $(foreach edge,west_frame_store east_display south_chip,$(FLOW_DIR)/pins/$(edge).txt)

pins: $(PIN_FILES)

$(PIN_FILES) &: $(FLOW_DIR)/6_final.odb scripts/pin_order.tcl
	$(RUN) $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(LOG_DIR)/7_pin_order.log

# SIGN-OFF
# make signoff builds and signs off the released line and staghorn24 side by side, each in a make
# of its own whose output goes to its log. The released line runs on 4 threads (8 in routing) and
# staghorn24 on 4 (7 in routing), so that the two never ask for more than the machine's 15 cores.
# Run side by side from two clean checkouts at these counts, the released line took 3 h 59 min
# (run rebuild-1.1) and staghorn24's first pass about 3 h 20 min (run s24-pass-1).
signoff:
	mkdir -p build
	status=0; \
	$(MAKE) signoff-released > build/signoff_released.log 2>&1 & released=$$!; \
	$(MAKE) signoff-staghorn24 > build/signoff_staghorn24.log 2>&1 & derivative=$$!; \
	wait $$released || { echo "FAILED released line"; status=1; }; \
	wait $$derivative || { echo "FAILED staghorn24"; status=1; }; \
	grep -h '^revision\|^FAILED\|^SIGNOFF' build/signoff_released.log build/signoff_staghorn24.log; \
	exit $$status

# From a clean checkout this builds release 1.0's base layout and the base revision's ECO, then
# finishes and signs off both revisions of release 1.1, each in a make of its own whose output goes
# to its log: its views, its sign-off run and the project's scripts on its final database, netlist
# and views. Every check runs, and the target fails if any one failed.
REVISION_CHECKS = revision-signoff-run revision-check-routed-floorplan revision-check-layout revision-routed-advance \
                  revision-scan-shift-sim revision-four-state-sim

signoff-released: $(FLOW_DIR)/6_final.odb $(fix_DIR)/6_final.odb
	status=0; jobs=""; \
	for revision in $(REVISIONS); do \
	  $(MAKE) signoff-revision REVISION=$$revision > $(LOG_DIR)/signoff_$$revision.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	$(MAKE) check-floorplan || { echo "FAILED check-floorplan"; status=1; }; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for revision in $(REVISIONS); do \
	  echo "revision $$revision:"; grep -h '^FAILED\|^SIGNOFF' $(LOG_DIR)/signoff_$$revision.log; \
	done; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS =
REVISION = fix
REVISION_DIR = $($(REVISION)_DIR)

signoff-revision: $(REVISION_DIR)/6_final.gds
	$(MAKE) views pins FLOW_DIR=$(REVISION_DIR) -o $(REVISION_DIR)/6_final.odb
	status=0; for check in $(REVISION_CHECKS); do \
	  $(MAKE) $$check REVISION=$(REVISION) || { echo "FAILED $$check ($(REVISION))"; status=1; }; \
	done; exit $$status

# A sign-off run waits for one of SIGNOFF_SLOTS machine-wide slots (scripts/slot.sh), so that no
# more than two run at once.
SIGNOFF_SLOTS = 2

revision-signoff-run: $(REVISION_DIR)/6_final.gds
	$(RUN) env SLOTS=$(SIGNOFF_SLOTS) scripts/slot.sh signoff run $($(REVISION)_CONFIG) --out build/signoff/$(REVISION) -j 8 $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(LOG_DIR)/signoff_$(REVISION)_run.log

revision-check-routed-floorplan: $(REVISION_DIR)/6_final.odb
	$(RUN) env CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/$(REVISION)_check_routed_floorplan.log

revision-check-layout: $(REVISION_DIR)/6_final.odb
	$(MAKE) check-layout FLOW_DIR=$(REVISION_DIR) CHECK_CONGESTION=$(or $($(REVISION)_CONGESTION),$(REVISION_DIR)/reports/congestion_eco.rpt) \
	  -o $(REVISION_DIR)/6_final.odb

revision-routed-advance: $(REVISION_DIR)/views/$(DESIGN_NAME).lef
	$(MAKE) routed-advance FLOW_DIR=$(REVISION_DIR) -o $(REVISION_DIR)/6_final.odb -o $(REVISION_DIR)/views/$(DESIGN_NAME).lef

revision-scan-shift-sim: $(REVISION_DIR)/6_final.v
	$(RUN) env SIM_WORK=build/bench/$(REVISION)_scan_shift scripts/scan_shift_sim.sh $(REVISION_DIR)/6_final.v $(REVISION_DIR)/reports/scan_chains.txt 2>&1 \
	  | tee $(LOG_DIR)/$(REVISION)_scan_shift_sim.log

revision-four-state-sim: $(REVISION_DIR)/6_final.v $(REVISION_DIR)/src/patched
	$(RUN) env SIM_WORK=build/bench/$(REVISION)_four_state scripts/four_state_sim.sh $(REVISION_DIR)/6_final.v $(REVISION_DIR)/src/tb/staghorn_four_state_tb.sv 2>&1 \
	  | tee $(LOG_DIR)/$(REVISION)_four_state_sim.log
