# ----------------------------------------------------------------------------
# rre_eco1.mk : revision 2 in the release's outline
# ----------------------------------------------------------------------------

# ============================================================================
# Revision 2: the saturation status
# ============================================================================

# The RTL, model and testbench of revision 2 are patches on a copy of the release's sources, so that the release's
# own targets still build Release 1.0 exactly. The patched bench reads vectors from its own copy of the generator.
ECO_NAME         := rre_eco1
ECO_BUILD        := build/$(ECO_NAME)
ECO_SRC          := $(ECO_BUILD)/src
ECO_STAMPS       := $(ECO_BUILD)/stamps
ECO_LOGS         := $(ECO_BUILD)/logs
ECO_PATCHES      := $(wildcard eco/*.patch)
ECO_CONFIG       := signoff/$(ECO_NAME).toml
ECO_DESIGN       := eco/$(ECO_NAME).json
ECO_RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SOURCES      := $(ECO_SRC)/applied
SOURCE_TREES     := rtl tb model

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SOURCES)

$(ECO_STAMPS)/sources.sum: $(shell find $(SOURCE_TREES) -type f -not -name '*.pyc') $(ECO_PATCHES) reset/bench_rre_eco1.patch FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) reset/bench_rre_eco1.patch,sources)

$(ECO_SOURCES): $(ECO_STAMPS)/sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(SOURCE_TREES) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tb/vectors $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/tb/gen_vectors.py > /dev/null
	$(call mend_bench,$(ECO_SRC),reset/bench_rre_eco1.patch)
	touch $@

# ----------------------------------------------------------------------------
# The layout
# ----------------------------------------------------------------------------

# Revision 2 is laid out afresh by the release's stages and settings in the release's outline, with its pins and
# grid, as the grade is at 150 MHz. The release's own layout no longer keeps the base that Release 1.1's ECO was
# made on, and the ECO's splice and repair on the relaid base rerouted 474 nets against the 450 of its plan.
ifeq ($(FROZEN_LAYOUT)$(GRADE),)

ECO_MAKE          = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN) GRADE=$(ECO_NAME) \
                    SIGNOFF_CONFIG=$(ECO_CONFIG) PICTURE=doc/images/$(ECO_NAME)_layout.png \
                    XCHECK_PATCHES="--patch eco/rtl.patch"

.PHONY: eco-synth eco-place eco-layout eco-views eco-picture eco-equivalence eco-abstract eco-feed-points \
        eco-signoff

eco-synth: $(ECO_SOURCES)
	@$(ECO_MAKE) synth

eco-place: eco-synth
	@$(ECO_MAKE) $(PLACED_STAGE)

eco-layout: eco-synth
	@$(ECO_MAKE) $(FINAL_STAGE)

eco-views: eco-synth
	@$(ECO_MAKE) gds views $(ECO_BUILD)/reports/stage_balance_routed.rpt

eco-picture: eco-views
	@$(ECO_MAKE) picture

eco-equivalence: eco-layout
	@$(ECO_MAKE) PROVED_NETLIST=$(abspath $(ECO_BUILD)/final.v) equivalence

# The layout drops into the release's place: its abstract equals the release's but for the antenna figures, and
# its straps stand where the release's do, so its feed points equal the committed ones.
eco-abstract: eco-views $(VIEW_DIR)/rre.lef
	python3 scripts/check_views.py same-abstract $(ECO_BUILD)/views/rre.lef $(VIEW_DIR)/rre.lef

eco-feed-points: eco-views
	python3 scripts/power_sources.py $(ECO_BUILD)/final.def --output $(ECO_BUILD)/reports/power_sources.toml
	diff signoff/rre_power.toml $(ECO_BUILD)/reports/power_sources.toml
	@echo "eco-feed-points: the feed points equal the release's"

ECO_OWN_CHECKS    = "$(MAKE) --no-print-directory eco-equivalence" \
                    "$(MAKE) --no-print-directory eco-abstract" \
                    "$(MAKE) --no-print-directory eco-feed-points"

eco-signoff: eco-views
	@failed=0; \
	$(ECO_MAKE) release-signoff || failed=1; \
	for check in $(ECO_OWN_CHECKS); do \
	    echo "== $$check"; \
	    eval "$$check" || failed=1; \
	done; \
	exit $$failed

endif

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci-eco-bench

# Revision 2: its model's own tests, then the same checks of the patched bench in a folder of their own.
ci-eco-bench: $(ECO_SOURCES)
	signoff validate $(ECO_CONFIG)
	python3 -m pytest -q $(ECO_SRC)/model
	signoff run $(ECO_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(ECO_BUILD)/ci_signoff
