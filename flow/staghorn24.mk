.PHONY: staghorn24-src staghorn24-ci signoff-staghorn24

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
  DIE_WIDTH=2790 DIE_HEIGHT=1860 COLUMN_GAP=106 PLACED_ESTIMATE=60200 ROUTE_THREADS=7 EARLY_CONFIG=$(staghorn24_CONFIG)

# PATCHED SOURCES
$(staghorn24_SRC)/patched: $(wildcard rtl/*.sv tb/*.sv) $(staghorn24_PATCHES)
	rm -rf $(staghorn24_SRC)
	mkdir -p $(staghorn24_SRC)
	cp -r rtl tb $(staghorn24_SRC)/
	for patch in $(staghorn24_PATCHES); do patch -d $(staghorn24_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

staghorn24-src: $(staghorn24_SRC)/patched

# STAGES AND CHECKS
# Any released target in staghorn24's build, such as staghorn24-place or staghorn24-check-floorplan.
staghorn24-%: $(staghorn24_SRC)/patched
	$(STAGHORN24) $*

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants at 10 multipliers, then the flow through placement with the
# floorplan and scan checks and sign-off's early run on the placed database.
staghorn24-ci: $(staghorn24_SRC)/patched
	$(RUN) signoff run $(staghorn24_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_staghorn24 -j 8 2>&1 \
	  | tee build/signoff_ci_staghorn24.log
	$(STAGHORN24) ci-flow

# SIGN-OFF
# The layout, its sign-off run and the project's scripts, as for a revision of the released line.
signoff-staghorn24: $(staghorn24_SRC)/patched
	$(STAGHORN24) check-floorplan
	$(STAGHORN24) signoff-revision REVISION=staghorn24
