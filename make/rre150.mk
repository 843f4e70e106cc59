# ----------------------------------------------------------------------------
# rre150.mk : Release 2.0, the 150 MHz grade of revision 2
# ----------------------------------------------------------------------------

# ============================================================================
# Release 2.0: the 150 MHz grade
# ============================================================================

# The grade lays out revision 2 afresh at 150 MHz in the release's outline, with the same pins and grid. It runs
# the release's rules on a folder of its own, with its own design description, constraints and layout settings.
GRADE_NAME       := rre150
GRADE_BUILD      := build/$(GRADE_NAME)
GRADE_CONFIG     := signoff/$(GRADE_NAME).toml
GRADE_DESIGN     := grade/$(GRADE_NAME).json
GRADE_MAKE        = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_DESIGN) GRADE=$(GRADE_NAME) \
                    GRADE_SETTINGS=flow/$(GRADE_NAME).tcl FUNC_SDC=constraints/$(GRADE_NAME)_func.sdc \
                    SIGNOFF_CONFIG=$(GRADE_CONFIG) PICTURE=doc/images/$(GRADE_NAME)_layout.png \
                    XCHECK_PATCHES="--patch eco/rtl.patch"

ifeq ($(FROZEN_LAYOUT)$(GRADE),)

.PHONY: grade-synth grade-place grade-layout grade-views grade-picture grade-equivalence grade-abstract \
        grade-feed-points grade-classes grade-signoff

grade-synth: $(ECO_SOURCES)
	@$(GRADE_MAKE) synth

grade-place: grade-synth
	@$(GRADE_MAKE) $(PLACED_STAGE)

grade-layout: grade-synth
	@$(GRADE_MAKE) $(FINAL_STAGE)

grade-views: grade-synth
	@$(GRADE_MAKE) gds views $(GRADE_BUILD)/reports/stage_balance_routed.rpt

grade-picture: grade-views
	@$(GRADE_MAKE) picture

grade-classes: grade-layout
	@$(GRADE_MAKE) classes

grade-equivalence: grade-layout
	@$(GRADE_MAKE) PROVED_NETLIST=$(abspath $(GRADE_BUILD)/final.v) equivalence

# The grade drops into the release's place, so its abstract must equal the release's but for the antenna figures,
# which follow its own routing.
grade-abstract: grade-views $(VIEW_DIR)/rre.lef
	python3 scripts/check_views.py same-abstract $(GRADE_BUILD)/views/rre.lef $(VIEW_DIR)/rre.lef

# The grade's straps must stand where the release's do, so that the chip's feed points hold: the feed points written
# from its finished layout must equal the committed ones.
grade-feed-points: grade-views
	python3 scripts/power_sources.py $(GRADE_BUILD)/final.def --output $(GRADE_BUILD)/reports/power_sources.toml
	diff signoff/rre_power.toml $(GRADE_BUILD)/reports/power_sources.toml
	@echo "grade-feed-points: the grade's feed points equal the release's"

GRADE_OWN_CHECKS  = "$(MAKE) --no-print-directory grade-equivalence" \
                    "$(MAKE) --no-print-directory grade-abstract" \
                    "$(MAKE) --no-print-directory grade-feed-points"

grade-signoff: grade-views
	@failed=0; \
	$(GRADE_MAKE) release-signoff || failed=1; \
	for check in $(GRADE_OWN_CHECKS); do \
	    echo "== $$check"; \
	    eval "$$check" || failed=1; \
	done; \
	exit $$failed

endif

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci-grade-bench ci-grade-place

# The grade runs revision 2's sources, whose coverage and mutants ci-eco-bench judges, so its own checks are the
# lock, the design description and the bench. Its placement then meets the same end checks, proof and early
# sign-off as the release's.
ci-grade-bench:
	signoff validate $(GRADE_CONFIG)
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(GRADE_BUILD)/ci_signoff

ci-grade-place: grade-synth
	@failed=0; \
	for step in ci-place check-floorplan equivalence early; do \
	    echo "== $(GRADE_NAME) $$step"; \
	    $(GRADE_MAKE) $$step || failed=1; \
	done; \
	exit $$failed
