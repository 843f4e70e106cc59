# ----------------------------------------------------------------------------
# rre16w.mk : Release 7.0, the sixteen-channel derivative (revision 4 at N = 16)
# ----------------------------------------------------------------------------

# The sixteen-channel derivative is revision 4 at sixteen channels, under the name rre16w. Its sources are revision
# 4's with the patches of sixteen/ (top level, reference model, vector generator and bench) applied to a further
# copy, and it is laid out afresh in an outline of its own with its own synthesis options, layout settings and
# workload activity, so that no earlier layout's build changes.
SIXTEEN_NAME      := rre16w
SIXTEEN_BUILD     := build/$(SIXTEEN_NAME)
SIXTEEN_SRC       := $(SIXTEEN_BUILD)/src
SIXTEEN_STAMPS    := $(SIXTEEN_BUILD)/stamps
SIXTEEN_LOGS      := $(SIXTEEN_BUILD)/logs
SIXTEEN_PATCHES   := $(wildcard sixteen/*.patch)
SIXTEEN_CONFIG    := signoff/$(SIXTEEN_NAME).toml
SIXTEEN_DESIGN    := sixteen/$(SIXTEEN_NAME).json
SIXTEEN_SOURCES   := $(SIXTEEN_SRC)/applied
SIXTEEN_VCD       := $(SIXTEEN_BUILD)/activity/workload.vcd
SIXTEEN_POWER     := signoff/$(SIXTEEN_NAME)_power.toml
SIXTEEN_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIXTEEN_DESIGN)"))["files"]))')
SIXTEEN_BENCH     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIXTEEN_DESIGN)"))["bench"]["files"]))')

.PHONY: sixteen-sources sixteen-tests

sixteen-sources: $(SIXTEEN_SOURCES)

$(SIXTEEN_STAMPS)/sources.sum: $(WINDOW_SOURCES) $(SIXTEEN_PATCHES) reset/bench_rre16w.patch FORCE
	@$(call stamp,$@,$(WINDOW_STAMPS)/sources.sum $(SIXTEEN_PATCHES) reset/bench_rre16w.patch,sources)

$(SIXTEEN_SOURCES): $(SIXTEEN_STAMPS)/sources.sum
	rm -rf $(SIXTEEN_SRC)
	mkdir -p $(SIXTEEN_SRC)
	cp -r $(addprefix $(WINDOW_SRC)/,$(SOURCE_TREES)) $(SIXTEEN_SRC)/
	rm -rf $(SIXTEEN_SRC)/tb/vectors $(SIXTEEN_SRC)/model/__pycache__
	for patch in $(SIXTEEN_PATCHES); do patch -p1 -s -d $(SIXTEEN_SRC) < $$patch || exit 1; done
	python3 $(SIXTEEN_SRC)/tb/gen_vectors.py > /dev/null
	$(call mend_bench,$(SIXTEEN_SRC),reset/bench_rre16w.patch)
	touch $@

SIXTEEN_XCHECK    := --patch eco/rtl.patch --patch derivative/rtl.patch --patch eco/rre12/rtl.patch --patch window/rtl.patch \
                    $(addprefix --patch ,$(filter %rtl.patch,$(SIXTEEN_PATCHES)))
SIXTEEN_MAKE       = $(MAKE) --no-print-directory TOP=$(SIXTEEN_NAME) BUILD=$(SIXTEEN_BUILD) \
                    DESIGN=$(SIXTEEN_DESIGN) GRADE=$(SIXTEEN_NAME) \
                    GRADE_SETTINGS="flow/$(DERIVATIVE_NAME).tcl flow/$(SIXTEEN_NAME).tcl" \
                    SIGNOFF_CONFIG=$(SIXTEEN_CONFIG) BENCH_DIR=$(SIXTEEN_BUILD)/bench TEST_VIEWS=1 \
                    SYNTH_OPTIONS=tools/synth_$(SIXTEEN_NAME).tcl SYNTH_SDC=constraints/$(SIXTEEN_NAME)_synth.sdc \
                    SYNTHESIS_HINTS=hints SYNTHESIS_JOB=tools/equivalence_gated.yaml POWER_VCD=$(SIXTEEN_VCD) \
                    LAYOUT_PRICES=tools/prices_$(SIXTEEN_NAME).tcl HISTORY_CELL=RM_IHPSG13_2P_512x16_c2_bm_bist \
                    XCHECK_PATCHES="$(SIXTEEN_XCHECK)"

# Every bench run of revision 4 on its RTL, each to BENCH PASS.
sixteen-tests: $(SIXTEEN_SOURCES)
	@$(SIXTEEN_MAKE) tests

ifeq ($(FROZEN_LAYOUT)$(GRADE),)

.PHONY: sixteen-activity sixteen-synth sixteen-place sixteen-layout sixteen-views sixteen-classes sixteen-history sixteen-picture \
        sixteen-equivalence sixteen-area sixteen-feed-points sixteen-power-sources sixteen-ci-place sixteen-signoff

# The workload run of the bench on the layout's RTL, dumped for the layout's power pricing
sixteen-activity: $(SIXTEEN_VCD)

$(SIXTEEN_VCD): $(SIXTEEN_SOURCES)
	mkdir -p $(@D)
	$(call simulate,rre_tb,1,+test=workload +period_ns=$(CLOCK_PERIOD) -vcd $@.new,$(subst $(HISTORY_CELL),RM_IHPSG13_2P_512x16_c2_bm_bist,$(SIMULATION_MODELS)) $(SIXTEEN_RTL) $(SIXTEEN_BENCH),$(@D)/workload.log)
	tail -n 1 $(@D)/workload.log | grep -x "BENCH PASS"
	mv $@.new $@

sixteen-synth: $(SIXTEEN_SOURCES)
	@$(SIXTEEN_MAKE) synth

sixteen-place: sixteen-synth $(SIXTEEN_VCD)
	@$(SIXTEEN_MAKE) $(PLACED_STAGE)

sixteen-layout: sixteen-synth $(SIXTEEN_VCD)
	@$(SIXTEEN_MAKE) $(FINAL_STAGE)

sixteen-views: sixteen-synth $(SIXTEEN_VCD)
	@$(SIXTEEN_MAKE) gds views $(SIXTEEN_BUILD)/reports/stage_balance_routed.rpt

sixteen-classes: sixteen-layout
	@$(SIXTEEN_MAKE) classes

sixteen-history: sixteen-layout
	@$(SIXTEEN_MAKE) history

# The picture covers exactly the die, and each spare cluster is circled on it.
sixteen-picture: sixteen-views
	QT_QPA_PLATFORM=offscreen RRE_HISTORY_CELL=RM_IHPSG13_2P_512x16_c2_bm_bist PICTURE_DEF=$(SIXTEEN_BUILD)/final.def PICTURE_PNG=$(SIXTEEN_BUILD)/layout.png \
	    openroad -exit -no_splash flow/eco1/picture.tcl > $(SIXTEEN_LOGS)/picture.log 2>&1 || \
	    { tail -n 30 $(SIXTEEN_LOGS)/picture.log; exit 1; }
	python3 flow/mark_spares.py $(SIXTEEN_BUILD)/final.def $(SIXTEEN_BUILD)/layout.png \
	    doc/images/$(SIXTEEN_NAME)_layout.png

sixteen-equivalence: sixteen-layout
	@$(SIXTEEN_MAKE) PROVED_NETLIST=$(abspath $(SIXTEEN_BUILD)/final.v) equivalence

# The finished layout's area by stage, class and unit against the compact layout's, and the die that it derives at
# 56%.
sixteen-area: sixteen-layout
	python3 scripts/area_breakdown.py $(SIXTEEN_BUILD) --before $(COMPACT_BUILD) --die-goal 2657000 \
	    > $(SIXTEEN_BUILD)/reports/area.rpt
	sed -n '/^2.6 /,/^3.1 /p' $(SIXTEEN_BUILD)/reports/area.rpt | grep -E "die goal|standard cells at most"

# The feed points follow the layout's own straps. The file is committed, since the sign-off configuration includes
# it, and this target writes it again after a change of the floorplan or grid.
sixteen-power-sources: sixteen-views
	python3 scripts/power_sources.py $(SIXTEEN_BUILD)/final.def --block $(SIXTEEN_NAME) --output $(SIXTEEN_POWER)

# The feed points follow the layout's own straps and must equal the committed file that sign-off reads.
sixteen-feed-points: sixteen-views
	python3 scripts/power_sources.py $(SIXTEEN_BUILD)/final.def --block $(SIXTEEN_NAME) \
	    --output $(SIXTEEN_BUILD)/reports/power_sources.toml
	diff $(SIXTEEN_POWER) $(SIXTEEN_BUILD)/reports/power_sources.toml
	@echo "sixteen-feed-points: the feed points equal $(SIXTEEN_POWER)"

SIXTEEN_OWN_CHECKS   = "$(MAKE) --no-print-directory sixteen-equivalence" \
                      "$(MAKE) --no-print-directory sixteen-feed-points" \
                      "RRE_HISTORY_CELL=RM_IHPSG13_2P_512x16_c2_bm_bist python3 scripts/spare_cells.py $(SIXTEEN_BUILD)/$(PLACED_STAGE).def" \
                      "RRE_HISTORY_CELL=RM_IHPSG13_2P_512x16_c2_bm_bist python3 scripts/spare_cells.py $(SIXTEEN_BUILD)/clock_tree.def" \
                      "RRE_HISTORY_CELL=RM_IHPSG13_2P_512x16_c2_bm_bist python3 scripts/spare_cells.py $(SIXTEEN_BUILD)/final.def"

sixteen-signoff: sixteen-views
	@failed=0; \
	$(SIXTEEN_MAKE) release-signoff || failed=1; \
	for check in $(SIXTEEN_OWN_CHECKS); do \
	    echo "== $$check"; \
	    eval "$$check" || failed=1; \
	done; \
	exit $$failed

# The placement meets the release's end checks, proof and early sign-off, and its spare cells the coverage rule.
sixteen-ci-place: sixteen-synth $(SIXTEEN_VCD)
	@failed=0; \
	for step in ci-place check-floorplan equivalence early; do \
	    echo "== $(SIXTEEN_NAME) $$step"; \
	    $(SIXTEEN_MAKE) $$step || failed=1; \
	done; \
	echo "== $(SIXTEEN_NAME) spare cells"; \
	RRE_HISTORY_CELL=RM_IHPSG13_2P_512x16_c2_bm_bist python3 scripts/spare_cells.py $(SIXTEEN_BUILD)/$(PLACED_STAGE).def || \
	    failed=1; \
	exit $$failed

# One stage of the layout and those before it, for trials judged at a stage
sixteen-stage-%: sixteen-synth $(SIXTEEN_VCD)
	@$(SIXTEEN_MAKE) $*

endif

# ============================================================================
# Continuous integration
# ============================================================================

# Revision 4 at sixteen channels: its model's own tests, then its lock, design, bench, coverage and mutants on its own sources. Its
# placement then meets the release's end checks, proof and early sign-off, and its spare cells the coverage rule.
.PHONY: ci-sixteen-design ci-sixteen-place

ci-sixteen-design: $(SIXTEEN_SOURCES)
	signoff validate $(SIXTEEN_CONFIG)
	python3 -m pytest -q -p no:cacheprovider $(SIXTEEN_SRC)/model
	signoff run $(SIXTEEN_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(SIXTEEN_BUILD)/ci_signoff

ci-sixteen-place: sixteen-ci-place
