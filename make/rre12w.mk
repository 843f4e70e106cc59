# ----------------------------------------------------------------------------
# rre12w.mk : Release 6.0, the long-window derivative (revision 4)
# ----------------------------------------------------------------------------

# Revision 4 is revision 3 with a history window of 128 samples in 512 x 16 banks, under the name rre12w. Its
# sources are revision 3's with the patches of window/ (RTL, reference model, vector generator and bench) applied
# to a further copy, and it is laid out afresh in an outline of its own with its own synthesis options, layout
# settings and workload activity, so that no earlier layout's build changes.
WINDOW_NAME      := rre12w
WINDOW_BUILD     := build/$(WINDOW_NAME)
WINDOW_SRC       := $(WINDOW_BUILD)/src
WINDOW_STAMPS    := $(WINDOW_BUILD)/stamps
WINDOW_LOGS      := $(WINDOW_BUILD)/logs
WINDOW_PATCHES   := $(wildcard window/*.patch)
WINDOW_CONFIG    := signoff/$(WINDOW_NAME).toml
WINDOW_DESIGN    := window/$(WINDOW_NAME).json
WINDOW_SOURCES   := $(WINDOW_SRC)/applied
WINDOW_VCD       := $(WINDOW_BUILD)/activity/workload.vcd
WINDOW_POWER     := signoff/$(WINDOW_NAME)_power.toml
WINDOW_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WINDOW_DESIGN)"))["files"]))')
WINDOW_BENCH     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WINDOW_DESIGN)"))["bench"]["files"]))')

.PHONY: window-sources window-tests

window-sources: $(WINDOW_SOURCES)

$(WINDOW_STAMPS)/sources.sum: $(REVISION3_SOURCES) $(WINDOW_PATCHES) reset/bench_rre_eco1.patch FORCE
	@$(call stamp,$@,$(REVISION3_STAMPS)/sources.sum $(WINDOW_PATCHES) reset/bench_rre_eco1.patch,sources)

$(WINDOW_SOURCES): $(WINDOW_STAMPS)/sources.sum
	rm -rf $(WINDOW_SRC)
	mkdir -p $(WINDOW_SRC)
	cp -r $(addprefix $(REVISION3_SRC)/,$(SOURCE_TREES)) $(WINDOW_SRC)/
	rm -rf $(WINDOW_SRC)/tb/vectors $(WINDOW_SRC)/model/__pycache__
	for patch in $(WINDOW_PATCHES); do patch -p1 -s -d $(WINDOW_SRC) < $$patch || exit 1; done
	python3 $(WINDOW_SRC)/tb/gen_vectors.py > /dev/null
	$(call mend_bench,$(WINDOW_SRC),reset/bench_rre_eco1.patch)
	touch $@

WINDOW_XCHECK    := --patch eco/rtl.patch --patch derivative/rtl.patch --patch eco/rre12/rtl.patch \
                    $(addprefix --patch ,$(filter %rtl.patch,$(WINDOW_PATCHES)))
WINDOW_MAKE       = $(MAKE) --no-print-directory TOP=$(WINDOW_NAME) BUILD=$(WINDOW_BUILD) \
                    DESIGN=$(WINDOW_DESIGN) GRADE=$(WINDOW_NAME) \
                    GRADE_SETTINGS="flow/$(DERIVATIVE_NAME).tcl flow/$(WINDOW_NAME).tcl" \
                    SIGNOFF_CONFIG=$(WINDOW_CONFIG) BENCH_DIR=$(WINDOW_BUILD)/bench TEST_VIEWS=1 \
                    SYNTH_OPTIONS=tools/synth_$(WINDOW_NAME).tcl SYNTH_SDC=constraints/$(WINDOW_NAME)_synth.sdc \
                    SYNTHESIS_HINTS=hints SYNTHESIS_JOB=tools/equivalence_gated.yaml POWER_VCD=$(WINDOW_VCD) \
                    LAYOUT_PRICES=tools/prices_$(WINDOW_NAME).tcl HISTORY_CELL=RM_IHPSG13_2P_512x16_c2_bm_bist \
                    XCHECK_PATCHES="$(WINDOW_XCHECK)"

# Every bench run of revision 4 on its RTL, each to BENCH PASS.
window-tests: $(WINDOW_SOURCES)
	@$(WINDOW_MAKE) tests

ifeq ($(FROZEN_LAYOUT)$(GRADE),)

.PHONY: window-activity window-synth window-place window-layout window-views window-classes window-history window-picture \
        window-equivalence window-area window-feed-points window-power-sources window-ci-place window-signoff

# The workload run of the bench on the layout's RTL, dumped for the layout's power pricing
window-activity: $(WINDOW_VCD)

$(WINDOW_VCD): $(WINDOW_SOURCES)
	mkdir -p $(@D)
	$(call simulate,rre_tb,1,+test=workload +period_ns=$(CLOCK_PERIOD) -vcd $@.new,$(subst $(HISTORY_CELL),RM_IHPSG13_2P_512x16_c2_bm_bist,$(SIMULATION_MODELS)) $(WINDOW_RTL) $(WINDOW_BENCH),$(@D)/workload.log)
	tail -n 1 $(@D)/workload.log | grep -x "BENCH PASS"
	mv $@.new $@

window-synth: $(WINDOW_SOURCES)
	@$(WINDOW_MAKE) synth

window-place: window-synth $(WINDOW_VCD)
	@$(WINDOW_MAKE) $(PLACED_STAGE)

window-layout: window-synth $(WINDOW_VCD)
	@$(WINDOW_MAKE) $(FINAL_STAGE)

window-views: window-synth $(WINDOW_VCD)
	@$(WINDOW_MAKE) gds views $(WINDOW_BUILD)/reports/stage_balance_routed.rpt

window-classes: window-layout
	@$(WINDOW_MAKE) classes

window-history: window-layout
	@$(WINDOW_MAKE) history

# The picture covers exactly the die, and each spare cluster is circled on it.
window-picture: window-views
	QT_QPA_PLATFORM=offscreen RRE_HISTORY_CELL=RM_IHPSG13_2P_512x16_c2_bm_bist PICTURE_DEF=$(WINDOW_BUILD)/final.def PICTURE_PNG=$(WINDOW_BUILD)/layout.png \
	    openroad -exit -no_splash flow/eco1/picture.tcl > $(WINDOW_LOGS)/picture.log 2>&1 || \
	    { tail -n 30 $(WINDOW_LOGS)/picture.log; exit 1; }
	python3 flow/mark_spares.py $(WINDOW_BUILD)/final.def $(WINDOW_BUILD)/layout.png \
	    doc/images/$(WINDOW_NAME)_layout.png

window-equivalence: window-layout
	@$(WINDOW_MAKE) PROVED_NETLIST=$(abspath $(WINDOW_BUILD)/final.v) equivalence

# The finished layout's area by stage, class and unit against the compact layout's, and the die that it derives at
# 56%.
window-area: window-layout
	python3 scripts/area_breakdown.py $(WINDOW_BUILD) --before $(COMPACT_BUILD) --die-goal 2362000 \
	    > $(WINDOW_BUILD)/reports/area.rpt
	sed -n '/^2.6 /,/^3.1 /p' $(WINDOW_BUILD)/reports/area.rpt | grep -E "die goal|standard cells at most"

# The feed points follow the layout's own straps. The file is committed, since the sign-off configuration includes
# it, and this target writes it again after a change of the floorplan or grid.
window-power-sources: window-views
	python3 scripts/power_sources.py $(WINDOW_BUILD)/final.def --block $(WINDOW_NAME) --output $(WINDOW_POWER)

# The feed points follow the layout's own straps and must equal the committed file that sign-off reads.
window-feed-points: window-views
	python3 scripts/power_sources.py $(WINDOW_BUILD)/final.def --block $(WINDOW_NAME) \
	    --output $(WINDOW_BUILD)/reports/power_sources.toml
	diff $(WINDOW_POWER) $(WINDOW_BUILD)/reports/power_sources.toml
	@echo "window-feed-points: the feed points equal $(WINDOW_POWER)"

WINDOW_OWN_CHECKS   = "$(MAKE) --no-print-directory window-equivalence" \
                      "$(MAKE) --no-print-directory window-feed-points" \
                      "RRE_HISTORY_CELL=RM_IHPSG13_2P_512x16_c2_bm_bist python3 scripts/spare_cells.py $(WINDOW_BUILD)/$(PLACED_STAGE).def" \
                      "RRE_HISTORY_CELL=RM_IHPSG13_2P_512x16_c2_bm_bist python3 scripts/spare_cells.py $(WINDOW_BUILD)/clock_tree.def" \
                      "RRE_HISTORY_CELL=RM_IHPSG13_2P_512x16_c2_bm_bist python3 scripts/spare_cells.py $(WINDOW_BUILD)/final.def"

window-signoff: window-views
	@failed=0; \
	$(WINDOW_MAKE) release-signoff || failed=1; \
	for check in $(WINDOW_OWN_CHECKS); do \
	    echo "== $$check"; \
	    eval "$$check" || failed=1; \
	done; \
	exit $$failed

# The placement meets the release's end checks, proof and early sign-off, and its spare cells the coverage rule.
window-ci-place: window-synth $(WINDOW_VCD)
	@failed=0; \
	for step in ci-place check-floorplan equivalence early; do \
	    echo "== $(WINDOW_NAME) $$step"; \
	    $(WINDOW_MAKE) $$step || failed=1; \
	done; \
	echo "== $(WINDOW_NAME) spare cells"; \
	RRE_HISTORY_CELL=RM_IHPSG13_2P_512x16_c2_bm_bist python3 scripts/spare_cells.py $(WINDOW_BUILD)/$(PLACED_STAGE).def || \
	    failed=1; \
	exit $$failed

# One stage of the layout and those before it, for trials judged at a stage
window-stage-%: window-synth $(WINDOW_VCD)
	@$(WINDOW_MAKE) $*

endif

# ============================================================================
# Continuous integration
# ============================================================================

# Revision 4: its model's own tests, then its lock, design, bench, coverage and mutants on its own sources. Its
# placement then meets the release's end checks, proof and early sign-off, and its spare cells the coverage rule.
.PHONY: ci-window-design ci-window-place

ci-window-design: $(WINDOW_SOURCES)
	signoff validate $(WINDOW_CONFIG)
	python3 -m pytest -q -p no:cacheprovider $(WINDOW_SRC)/model
	signoff run $(WINDOW_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(WINDOW_BUILD)/ci_signoff

ci-window-place: window-ci-place
