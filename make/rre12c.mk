# ----------------------------------------------------------------------------
# rre12c.mk : Release 5.0, the compact layout of revision 3
# ----------------------------------------------------------------------------

# The compact layout lays revision 3 out afresh under the derivative's name, in a smaller outline. Its sources are
# revision 3's with the RTL patches of compact/ applied to a further copy, and it runs the release's rules on a
# folder of its own with its own synthesis options, layout settings and workload activity.
COMPACT_NAME     := rre12c
COMPACT_BUILD    := build/$(COMPACT_NAME)
COMPACT_SRC      := $(COMPACT_BUILD)/src
COMPACT_STAMPS   := $(COMPACT_BUILD)/stamps
COMPACT_LOGS     := $(COMPACT_BUILD)/logs
COMPACT_PATCHES  := $(wildcard compact/*.patch)
COMPACT_CONFIG   := signoff/$(COMPACT_NAME).toml
COMPACT_DESIGN   := compact/$(COMPACT_NAME).json
COMPACT_SOURCES  := $(COMPACT_SRC)/applied
COMPACT_VCD      := $(COMPACT_BUILD)/activity/workload.vcd
COMPACT_POWER    := signoff/rre12c_power.toml
COMPACT_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_DESIGN)"))["files"]))')
COMPACT_BENCH    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_DESIGN)"))["bench"]["files"]))')
COMPACT_XCHECK   := --patch eco/rtl.patch --patch derivative/rtl.patch --patch eco/rre12/rtl.patch \
                    $(addprefix --patch ,$(COMPACT_PATCHES))
COMPACT_MAKE      = $(MAKE) --no-print-directory TOP=$(DERIVATIVE_NAME) BUILD=$(COMPACT_BUILD) \
                    DESIGN=$(COMPACT_DESIGN) GRADE=$(DERIVATIVE_NAME) \
                    GRADE_SETTINGS="flow/$(DERIVATIVE_NAME).tcl flow/$(COMPACT_NAME).tcl" \
                    SIGNOFF_CONFIG=$(COMPACT_CONFIG) BENCH_DIR=$(COMPACT_BUILD)/bench TEST_VIEWS=1 \
                    SYNTH_OPTIONS=tools/synth_$(COMPACT_NAME).tcl SYNTH_SDC=constraints/$(COMPACT_NAME)_synth.sdc \
                    SYNTHESIS_HINTS=hints SYNTHESIS_JOB=tools/equivalence_gated.yaml POWER_VCD=$(COMPACT_VCD) \
                    LAYOUT_PRICES=tools/prices_$(COMPACT_NAME).tcl \
                    XCHECK_PATCHES="$(COMPACT_XCHECK)"

.PHONY: compact-sources compact-bench-copy

compact-sources: $(COMPACT_SOURCES)

$(COMPACT_STAMPS)/sources.sum: $(REVISION3_SOURCES) $(COMPACT_PATCHES) reset/bench_rre_eco1.patch FORCE
	@$(call stamp,$@,$(REVISION3_STAMPS)/sources.sum $(COMPACT_PATCHES) reset/bench_rre_eco1.patch,sources)

# The folder holds RTL patches only: a patch that names any file outside rtl/ is refused, so that the bench, the
# model and the vector generator stay those of revision 3.
$(COMPACT_SOURCES): $(COMPACT_STAMPS)/sources.sum
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(addprefix $(REVISION3_SRC)/,$(SOURCE_TREES)) $(COMPACT_SRC)/
	rm -rf $(COMPACT_SRC)/tb/vectors $(COMPACT_SRC)/model/__pycache__
	for patch in $(COMPACT_PATCHES); do \
	    outside=$$(grep -E '^(---|\+\+\+) ' $$patch | grep -v -E '^(--- a|\+\+\+ b)/rtl/[^ ]+\.sv$$'); \
	    if [ -n "$$outside" ]; then echo "compact: $$patch touches more than the RTL: $$outside"; exit 1; fi; \
	    patch -p1 -s -d $(COMPACT_SRC) < $$patch || exit 1; \
	done
	python3 $(COMPACT_SRC)/tb/gen_vectors.py > /dev/null
	$(call mend_bench,$(COMPACT_SRC),reset/bench_rre_eco1.patch)
	touch $@

# The built bench, model and vectors must equal revision 3's byte for byte.
compact-bench-copy: $(COMPACT_SOURCES) $(REVISION3_SOURCES)
	@diff -r -x __pycache__ $(REVISION3_SRC)/tb $(COMPACT_SRC)/tb > $(COMPACT_BUILD)/bench_difference.txt && \
	 diff -r -x __pycache__ $(REVISION3_SRC)/model $(COMPACT_SRC)/model >> $(COMPACT_BUILD)/bench_difference.txt && \
	 diff -r $(REVISION3_SRC)/bench $(COMPACT_SRC)/bench >> $(COMPACT_BUILD)/bench_difference.txt || \
	    { echo "compact-bench-copy: FAIL: the bench, model or vectors differ from revision 3's"; \
	      head -n 20 $(COMPACT_BUILD)/bench_difference.txt; exit 1; }
	@echo "compact-bench-copy: PASS ($$(find $(COMPACT_SRC)/tb $(COMPACT_SRC)/model -type f -not -path '*__pycache__*' | wc -l) files equal to revision 3's)"

ifeq ($(FROZEN_LAYOUT)$(GRADE),)

.PHONY: compact-tests compact-activity compact-synth compact-place compact-layout compact-views compact-classes \
        compact-picture compact-equivalence compact-equivalence-case compact-rtl-proof compact-area \
        compact-feed-points compact-power-sources compact-ci-place compact-signoff

compact-tests: $(COMPACT_SOURCES)
	@$(COMPACT_MAKE) tests

# The workload run of the bench on the layout's RTL, dumped for the layout's power pricing
compact-activity: $(COMPACT_VCD)

$(COMPACT_VCD): $(COMPACT_SOURCES)
	mkdir -p $(@D)
	$(call simulate,rre_tb,1,+test=workload +period_ns=$(CLOCK_PERIOD) -vcd $@.new,$(SIMULATION_MODELS) $(COMPACT_RTL) $(COMPACT_BENCH),$(@D)/workload.log)
	tail -n 1 $(@D)/workload.log | grep -x "BENCH PASS"
	mv $@.new $@

compact-synth: $(COMPACT_SOURCES)
	@$(COMPACT_MAKE) synth

compact-place: compact-synth $(COMPACT_VCD)
	@$(COMPACT_MAKE) $(PLACED_STAGE)

compact-layout: compact-synth $(COMPACT_VCD)
	@$(COMPACT_MAKE) $(FINAL_STAGE)

compact-views: compact-synth $(COMPACT_VCD)
	@$(COMPACT_MAKE) gds views $(COMPACT_BUILD)/reports/stage_balance_routed.rpt

compact-classes: compact-layout
	@$(COMPACT_MAKE) classes

# The picture covers exactly the die, and each spare cluster is circled on it. A release after the first names a
# picture of its own.
COMPACT_PICTURE  ?= doc/images/$(COMPACT_NAME)_layout.png

compact-picture: compact-views
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPACT_BUILD)/final.def PICTURE_PNG=$(COMPACT_BUILD)/layout.png \
	    openroad -exit -no_splash flow/eco1/picture.tcl > $(COMPACT_LOGS)/picture.log 2>&1 || \
	    { tail -n 30 $(COMPACT_LOGS)/picture.log; exit 1; }
	python3 flow/mark_spares.py $(COMPACT_BUILD)/final.def $(COMPACT_BUILD)/layout.png $(COMPACT_PICTURE)

compact-equivalence: compact-layout
	@$(COMPACT_MAKE) PROVED_NETLIST=$(abspath $(COMPACT_BUILD)/final.v) equivalence

# The same proof must not pass two faulty copies of the finished netlist: one whose first output port is inverted,
# on which it must find a counterexample (NOT-EQUIVALENT), and one whose first output register holds its own value, on which it ends
# without an answer at its budget (a weakness of the proof, listed in the case table).
COMPACT_CASE     := $(COMPACT_BUILD)/equivalence_case
COMPACT_CASES    := "inverted_output make_inverted_output.py NOT" "held_output make_held_output.py INCONCLUSIVE"

compact-equivalence-case: compact-equivalence
	@failed=0; \
	for entry in $(COMPACT_CASES); do \
	    set -- $$entry; folder=$(COMPACT_CASE)/$$1; \
	    rm -rf $$folder; mkdir -p $$folder/equivalence; \
	    python3 tests/cases/$$2 $(COMPACT_BUILD)/final.v $$folder/faulty.v || { failed=1; continue; }; \
	    cp -r $(COMPACT_BUILD)/equivalence/synthesis $$folder/equivalence/; \
	    status=0; \
	    $(COMPACT_MAKE) PROVED_NETLIST=$(abspath $(COMPACT_CASE))/$$1/faulty.v \
	        EQUIVALENCE_DIR=$(abspath $(COMPACT_CASE))/$$1/equivalence equivalence > $$folder/make.log 2>&1 || status=$$?; \
	    verdict=$$(grep -h -o "Verdict: [A-Z-]*" $$folder/equivalence/layout/equivalence.log 2> /dev/null | head -n 1); \
	    if [ $$status -eq 0 ] || [ -z "$$verdict" ]; then \
	        echo "compact-equivalence-case: FAIL: $$1: the proof passed or gave no verdict ($$verdict)"; failed=1; \
	    elif [ "$$3" = NOT ] && ! echo "$$verdict" | grep -q "NOT-EQUIVALENT"; then \
	        echo "compact-equivalence-case: FAIL: $$1: no counterexample ($$verdict)"; failed=1; \
	    else echo "compact-equivalence-case: $$1: the proof does not pass ($$verdict)"; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "compact-equivalence-case: PASS"; fi; \
	exit $$failed

# While compact/ holds no patch, the layout's RTL is revision 3's byte for byte and needs no proof of its own.
compact-rtl-proof: $(COMPACT_SOURCES) $(REVISION3_SOURCES)
	@if [ -n "$(COMPACT_PATCHES)" ]; then \
	    echo "compact-rtl-proof: FAIL: compact/ holds RTL patches and no proof of them against revision 3"; exit 1; fi
	@diff -r $(REVISION3_SRC)/rtl $(COMPACT_SRC)/rtl > /dev/null || \
	    { echo "compact-rtl-proof: FAIL: the RTL differs from revision 3's"; exit 1; }
	@echo "compact-rtl-proof: PASS (no patch in compact/, the RTL equals revision 3's)"

# The finished layout's area by stage, class and unit against Release 4.0's, and the die that it derives at 56%.
compact-area: compact-layout
	python3 scripts/area_breakdown.py $(COMPACT_BUILD) --before $(LOWPOWER_BUILD) --die-goal 2020000 \
	    > $(COMPACT_BUILD)/reports/area.rpt
	sed -n '/^2.6 /,/^3.1 /p' $(COMPACT_BUILD)/reports/area.rpt | grep -E "die goal|standard cells at most"

# The feed points follow the layout's own straps. The file is committed, since the sign-off configuration includes
# it, and this target writes it again after a change of the floorplan or grid.
compact-power-sources: compact-views
	python3 scripts/power_sources.py $(COMPACT_BUILD)/final.def --block $(COMPACT_NAME) --output $(COMPACT_POWER)

# The feed points follow the layout's own straps and must equal the committed file that sign-off reads.
compact-feed-points: compact-views
	python3 scripts/power_sources.py $(COMPACT_BUILD)/final.def --block $(COMPACT_NAME) \
	    --output $(COMPACT_BUILD)/reports/power_sources.toml
	diff $(COMPACT_POWER) $(COMPACT_BUILD)/reports/power_sources.toml
	@echo "compact-feed-points: the feed points equal $(COMPACT_POWER)"

COMPACT_CHECK_DIR  := $(COMPACT_BUILD)/checks
COMPACT_OWN_CHECKS  = "$(MAKE) --no-print-directory compact-bench-copy" \
                      "$(MAKE) --no-print-directory compact-rtl-proof" \
                      "$(MAKE) --no-print-directory compact-equivalence" \
                      "$(MAKE) --no-print-directory compact-equivalence-case" \
                      "$(MAKE) --no-print-directory compact-feed-points" \
                      "python3 scripts/spare_cells.py $(COMPACT_BUILD)/$(PLACED_STAGE).def" \
                      "python3 scripts/spare_cells.py $(COMPACT_BUILD)/clock_tree.def" \
                      "python3 scripts/spare_cells.py $(COMPACT_BUILD)/final.def"

compact-signoff: compact-views
	@failed=0; \
	$(COMPACT_MAKE) release-signoff || failed=1; \
	for check in $(COMPACT_OWN_CHECKS); do \
	    echo "== $$check"; \
	    eval "$$check" || failed=1; \
	done; \
	exit $$failed

# The placement meets the release's end checks, proof and early sign-off, and its spare cells the coverage rule.
compact-ci-place: compact-synth $(COMPACT_VCD)
	@failed=0; \
	for step in ci-place check-floorplan equivalence early; do \
	    echo "== $(COMPACT_NAME) $$step"; \
	    $(COMPACT_MAKE) $$step || failed=1; \
	done; \
	echo "== $(COMPACT_NAME) spare cells"; \
	python3 scripts/spare_cells.py $(COMPACT_BUILD)/$(PLACED_STAGE).def || failed=1; \
	echo "== $(COMPACT_NAME) RTL"; \
	$(MAKE) --no-print-directory compact-rtl-proof || failed=1; \
	exit $$failed

endif

# ============================================================================
# Continuous integration
# ============================================================================

# While compact/ holds no patch, the layout's bench, coverage and mutants are revision 3's, which
# ci-revision3-bench judges, so its own checks are the lock, the design description and the bench copy. Its
# placement then meets the release's end checks, proof and early sign-off, and its spare cells the coverage rule.
.PHONY: ci-compact-design ci-compact-place

ci-compact-design: $(COMPACT_SOURCES)
	signoff validate $(COMPACT_CONFIG)
	$(MAKE) --no-print-directory compact-bench-copy
	signoff run $(COMPACT_CONFIG) --only $(if $(COMPACT_PATCHES),$(SIGNOFF_CI_CHECKS),lock,design) \
	    --out $(COMPACT_BUILD)/ci_signoff

ci-compact-place: compact-ci-place

# The area breakdown on its own cases: the good ones must print every line of their expected tables, and each bad
# one must fail with its message.
AREA_RUN         := python3 scripts/area_breakdown.py --decimals 3
AREA_GOOD        := tests/cases/area_small --stages floorplan,scan_swap,clock_tree,finish
AREA_BEFORE      := --before tests/cases/area_small_before
AREA_NETLIST     := --def tests/cases/area_small_nonets.def --netlist tests/cases/area_small.v
AREA_BAD         := "tests/cases/area_small|no DEF of stage pdn: tests/cases/area_small/pdn.def" \
                    "--def tests/cases/area_small_nosize.def|tests/cases/area_small_nosize.def: no LEF size for sg13g2_nand2_6 of _101_" \
                    "--def tests/cases/area_small_nonets.def --netlist tests/cases/area_small_lacking.v|the netlist lacks instance hold2 of the DEF" \
                    "--def tests/cases/area_small_nonets.def|tests/cases/area_small_nonets.def has no NETS, and no netlist is given for it"

.PHONY: ci-area-cases
ci-area-cases:
	@failed=0; \
	for entry in "area_small.expected|$(AREA_GOOD)" "area_small_compare.expected|$(AREA_GOOD) $(AREA_BEFORE)" \
	             "area_small_netlist.expected|$(AREA_NETLIST)" "area_small_outline.expected|--derive-area 1149984"; do \
	    expected=$${entry%%|*}; args=$${entry#*|}; \
	    output=$$($(AREA_RUN) $$args); status=$$?; \
	    missing=$$(printf '%s\n' "$$output" | sed 's/^ *//; s/  */ /g' | grep -vxFf - tests/cases/$$expected); \
	    if [ $$status -eq 0 ] && [ -z "$$missing" ]; then echo "pass  $$expected"; \
	    else echo "FAIL  $$expected (exit $$status), missing: $$(printf '%s' "$$missing" | head -n 3)"; failed=1; fi; \
	done; \
	for entry in $(AREA_BAD); do \
	    args=$${entry%%|*}; message=$${entry#*|}; \
	    last=$$($(AREA_RUN) $$args | tail -n 1); \
	    if [ "$$last" = "area_breakdown: FAIL: $$message" ]; then echo "pass  $$args: fails as expected"; \
	    else echo "FAIL  $$args: expected '$$message', got '$$last'"; failed=1; fi; \
	done; \
	exit $$failed
