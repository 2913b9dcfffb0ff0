.PHONY: staghorn24-src staghorn24-abandon staghorn24-ci signoff-staghorn24 signoff-derived

# THE 24 FRAMES/S GRADE
# staghorn24 is release 1.1's base revision at MULTIPLIERS = 10 with its own RTL changes, on an
# outline of its own. Its sources are a patched copy, as for the ECO revisions: the fix of release
# 1.1, then the patches in staghorn24/. Its stages are the released rules, run by a make of their
# own with the settings below, in build/staghorn24. It routes on seven threads, so that both lines
# can route side by side on the machine's fifteen cores.
staghorn24_DIR = build/staghorn24
staghorn24_SRC = $(staghorn24_DIR)/src
staghorn24_PATCHES = $(sort $(wildcard eco/fix/*.patch)) $(sort $(wildcard staghorn24/*.patch))
staghorn24_CONFIG = signoff/staghorn24.toml
staghorn24_CONGESTION = $(staghorn24_DIR)/reports/congestion.rpt

STAGHORN24 = $(MAKE) FLOW_DIR=$(staghorn24_DIR) \
  VERILOG_FILES="$(patsubst rtl/%,$(abspath $(staghorn24_SRC))/rtl/%,$(sort $(wildcard rtl/*.sv)))" \
  SYNTH_SCRIPT=$(CURDIR)/flow/synth_register_names.tcl SYNTH_ARGS=-nordff PLACE_TIMING_DRIVEN=1 \
  MACRO_LEAF_DELAY_CELL=sg13g2_dlygate4sd3_1 LONG_NET_MARGIN=10 \
  DIE_WIDTH=2762 DIE_HEIGHT=1841 COLUMN_GAP=106 PLACED_ESTIMATE=60200 ROUTE_THREADS=7 EARLY_CONFIG=$(staghorn24_CONFIG)

# PATCHED SOURCES
# A copy of rtl/ and tb/ in the folder of the target, with the listed patches applied in order.
define patch_copy
rm -rf $(dir $@)
mkdir -p $(dir $@)
cp -r rtl tb $(dir $@)
for patch in $(1); do patch -d $(dir $@) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
touch $@
endef

$(staghorn24_SRC)/patched: $(wildcard rtl/*.sv tb/*.sv) $(staghorn24_PATCHES)
	$(call patch_copy,$(staghorn24_PATCHES))

staghorn24-src: $(staghorn24_SRC)/patched

# ABANDON CASES
# Review row D3: on staghorn24's sources both abandon cases must pass, and without the fix of
# review row C6 both must fail, so that they still reach the false tlast at 10 multipliers.
staghorn24_UNFIXED = $(staghorn24_DIR)/unfixed
ABANDON_CASES = abandon:'+test=malformed +then=abandon' late_abandon:'+test=back_to_back +then=late_abandon'

$(staghorn24_UNFIXED)/patched: $(wildcard rtl/*.sv tb/*.sv) $(sort $(wildcard staghorn24/*.patch))
	$(call patch_copy,$(sort $(wildcard staghorn24/*.patch)))

staghorn24-abandon: $(staghorn24_SRC)/patched $(staghorn24_UNFIXED)/patched
	mkdir -p $(staghorn24_DIR)/bench
	status=0; \
	for entry in $(ABANDON_CASES); do \
	  name=$${entry%%:*}; plusargs=$${entry#*:}; \
	  scripts/bench_multipliers.sh $(staghorn24_SRC)/rtl 10 $(staghorn24_DIR)/bench/$${name}_fixed "$$plusargs" \
	    || { echo "FAILED $$name fails with the fix"; status=1; }; \
	  scripts/bench_multipliers.sh $(staghorn24_UNFIXED)/rtl 10 $(staghorn24_DIR)/bench/$${name}_unfixed "$$plusargs" \
	    > $(staghorn24_DIR)/bench/$${name}_unfixed.log 2>&1 && { echo "FAILED $$name passes without the fix"; status=1; }; \
	  grep -h "BENCH FAIL test=.* output mismatch" $(staghorn24_DIR)/bench/$${name}_unfixed.log \
	    || { echo "FAILED $$name without the fix fails otherwise than by an output mismatch"; status=1; }; \
	done; \
	exit $$status

# The outline, the column gap and the synthesis settings are on make's command line, so
# synthesis and the floorplan are rebuilt when this file changes.
$(staghorn24_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_synth.odb: flow/staghorn24.mk flow/synth_register_names.tcl
$(staghorn24_DIR)/2_floorplan.odb: flow/staghorn24.mk

# STAGES AND CHECKS
# Any released target in staghorn24's build, such as staghorn24-place or staghorn24-check-floorplan.
staghorn24-%: $(staghorn24_SRC)/patched
	$(STAGHORN24) $*

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants at 10 multipliers, the bench of the edge-replicating revision,
# then the flow through placement with the floorplan and scan checks and sign-off's early run on
# the placed database.
staghorn24-ci: $(staghorn24_SRC)/patched
	$(RUN) signoff run $(staghorn24_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_staghorn24 -j 8 2>&1 \
	  | tee build/signoff_ci_staghorn24.log
	$(MAKE) $(staghorn24_eco_DIR)/src/patched
	$(RUN) signoff run $(staghorn24_eco_CONFIG) --only lock,design,bench --out build/signoff/ci_staghorn24_eco -j 8 2>&1 \
	  | tee build/signoff_ci_staghorn24_eco.log
	$(STAGHORN24) ci-flow

# EDGE-REPLICATING REVISION
# staghorn24_eco is the released edge ECO on staghorn24's final database. Its sources are
# staghorn24's with eco/edge on top, synthesized with staghorn24's settings, so that the ECO finds
# the base's register names. Its targets are made inside staghorn24's make, which carries them.
DERIVED_REVISIONS = staghorn24_eco
staghorn24_eco_DIR = build/staghorn24_eco
staghorn24_eco_PATCHES = $(staghorn24_PATCHES) $(sort $(wildcard eco/edge/*.patch))
staghorn24_eco_SETS = edge
staghorn24_eco_CONFIG = signoff/staghorn24_eco.toml
staghorn24_eco_START = $(staghorn24_DIR)
staghorn24_eco_START_ODB = $(abspath $(staghorn24_DIR)/6_final.odb)

# SIGN-OFF
# staghorn24's layout is built first. Then both revisions get their views, sign-off run and the
# project's scripts side by side, as the released revisions do.
STAGHORN24_REVISIONS = staghorn24 staghorn24_eco

signoff-derived: $(FLOW_DIR)/6_final.odb
	status=0; jobs=""; \
	for revision in $(STAGHORN24_REVISIONS); do \
	  $(MAKE) signoff-revision REVISION=$$revision > $(LOG_DIR)/signoff_$$revision.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for revision in $(STAGHORN24_REVISIONS); do \
	  echo "revision $$revision:"; grep -h '^FAILED\|^SIGNOFF' $(LOG_DIR)/signoff_$$revision.log; \
	done; \
	exit $$status

signoff-staghorn24: $(staghorn24_SRC)/patched
	$(STAGHORN24) check-floorplan
	$(STAGHORN24) signoff-derived
