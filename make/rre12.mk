# ----------------------------------------------------------------------------
# rre12.mk : Release 3.0, the twelve-channel derivative
# ----------------------------------------------------------------------------

# ============================================================================
# Release 3.0: the twelve-channel derivative
# ============================================================================

# The derivative hardens revision 2 at twelve channels as a macro of its own name. Its sources are revision 2's
# with the derivative's patches applied to a further copy, and it runs the release's rules on a folder of its own.
DERIVATIVE_NAME  := rre12
DERIVATIVE_BUILD := build/$(DERIVATIVE_NAME)
DERIVATIVE_SRC   := $(DERIVATIVE_BUILD)/src
DERIVATIVE_STAMPS:= $(DERIVATIVE_BUILD)/stamps
DERIVATIVE_PATCHES := $(wildcard derivative/*.patch)
DERIVATIVE_CONFIG:= signoff/$(DERIVATIVE_NAME).toml
DERIVATIVE_DESIGN:= derivative/$(DERIVATIVE_NAME).json
DERIVATIVE_SOURCES := $(DERIVATIVE_SRC)/applied
DERIVATIVE_MAKE   = $(MAKE) --no-print-directory TOP=$(DERIVATIVE_NAME) BUILD=$(DERIVATIVE_BUILD) \
                    DESIGN=$(DERIVATIVE_DESIGN) GRADE=$(DERIVATIVE_NAME) GRADE_SETTINGS=flow/$(DERIVATIVE_NAME).tcl \
                    SIGNOFF_CONFIG=$(DERIVATIVE_CONFIG) PICTURE=doc/images/$(DERIVATIVE_NAME)_layout.png \
                    BENCH_DIR=$(DERIVATIVE_BUILD)/bench TEST_VIEWS=1 \
                    XCHECK_PATCHES="--patch eco/rtl.patch --patch derivative/rtl.patch"

.PHONY: derivative-sources derivative-tests

derivative-sources: $(DERIVATIVE_SOURCES)

$(DERIVATIVE_STAMPS)/sources.sum: $(ECO_SOURCES) $(DERIVATIVE_PATCHES) reset/bench_rre_eco1.patch FORCE
	@$(call stamp,$@,$(ECO_STAMPS)/sources.sum $(DERIVATIVE_PATCHES) reset/bench_rre_eco1.patch,sources)

$(DERIVATIVE_SOURCES): $(DERIVATIVE_STAMPS)/sources.sum
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(SOURCE_TREES)) $(DERIVATIVE_SRC)/
	rm -rf $(DERIVATIVE_SRC)/tb/vectors $(DERIVATIVE_SRC)/model/__pycache__
	for patch in $(DERIVATIVE_PATCHES); do patch -p1 -s -d $(DERIVATIVE_SRC) < $$patch || exit 1; done
	python3 $(DERIVATIVE_SRC)/tb/gen_vectors.py > /dev/null
	$(call mend_bench,$(DERIVATIVE_SRC),reset/bench_rre_eco1.patch)
	touch $@

ifeq ($(FROZEN_LAYOUT)$(GRADE),)

derivative-tests: $(DERIVATIVE_SOURCES)
	@$(DERIVATIVE_MAKE) tests

.PHONY: derivative-synth derivative-place derivative-layout derivative-views derivative-picture \
        derivative-equivalence derivative-classes derivative-ci-place derivative-feed-points derivative-signoff

derivative-synth: $(DERIVATIVE_SOURCES)
	@$(DERIVATIVE_MAKE) synth

derivative-place: derivative-synth
	@$(DERIVATIVE_MAKE) $(PLACED_STAGE)

derivative-layout: derivative-synth
	@$(DERIVATIVE_MAKE) $(FINAL_STAGE)

# The derivative also hands over a test-mode timing view of each corner.
derivative-views: derivative-synth
	@$(DERIVATIVE_MAKE) gds views $(DERIVATIVE_BUILD)/reports/stage_balance_routed.rpt

# The derivative's picture covers exactly the die, and each spare cluster is circled on it.
derivative-picture: derivative-views
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DERIVATIVE_BUILD)/final.def PICTURE_PNG=$(DERIVATIVE_BUILD)/layout.png \
	    openroad -exit -no_splash flow/eco1/picture.tcl > $(DERIVATIVE_BUILD)/logs/picture.log 2>&1 || \
	    { tail -n 30 $(DERIVATIVE_BUILD)/logs/picture.log; exit 1; }
	python3 flow/mark_spares.py $(DERIVATIVE_BUILD)/final.def $(DERIVATIVE_BUILD)/layout.png \
	    doc/images/$(DERIVATIVE_NAME)_layout.png

derivative-classes: derivative-layout
	@$(DERIVATIVE_MAKE) classes

derivative-equivalence: derivative-layout
	@$(DERIVATIVE_MAKE) PROVED_NETLIST=$(abspath $(DERIVATIVE_BUILD)/final.v) equivalence

# The derivative's feed points follow its own straps: those written from its finished layout must equal the
# committed ones that its sign-off reads.
derivative-feed-points: derivative-views
	python3 scripts/power_sources.py $(DERIVATIVE_BUILD)/final.def --block $(DERIVATIVE_NAME) \
	    --output $(DERIVATIVE_BUILD)/reports/power_sources.toml
	diff signoff/$(DERIVATIVE_NAME)_power.toml $(DERIVATIVE_BUILD)/reports/power_sources.toml
	@echo "derivative-feed-points: the feed points equal the committed ones"

DERIVATIVE_OWN_CHECKS = "$(MAKE) --no-print-directory derivative-equivalence" \
                        "$(MAKE) --no-print-directory derivative-feed-points" \
                        "python3 scripts/spare_cells.py $(DERIVATIVE_BUILD)/$(PLACED_STAGE).def" \
                        "python3 scripts/spare_cells.py $(DERIVATIVE_BUILD)/final.def"

derivative-signoff: derivative-views
	@failed=0; \
	$(DERIVATIVE_MAKE) release-signoff || failed=1; \
	for check in $(DERIVATIVE_OWN_CHECKS); do \
	    echo "== $$check"; \
	    eval "$$check" || failed=1; \
	done; \
	exit $$failed

# The derivative's placement meets the release's end checks, proof and early sign-off, and its spare cells the
# coverage rule.
derivative-ci-place: derivative-synth
	@failed=0; \
	for step in ci-place check-floorplan equivalence early; do \
	    echo "== $(DERIVATIVE_NAME) $$step"; \
	    $(DERIVATIVE_MAKE) $$step || failed=1; \
	done; \
	echo "== $(DERIVATIVE_NAME) spare cells"; \
	python3 scripts/spare_cells.py $(DERIVATIVE_BUILD)/$(PLACED_STAGE).def || failed=1; \
	exit $$failed

endif

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci-derivative-bench ci-derivative-place

# The derivative's sources differ from revision 2's once elaborated at twelve channels, so it gets coverage and
# mutants of its own.
ci-derivative-bench: $(DERIVATIVE_SOURCES)
	signoff validate $(DERIVATIVE_CONFIG)
	signoff run $(DERIVATIVE_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(DERIVATIVE_BUILD)/ci_signoff

ci-derivative-place: derivative-ci-place
