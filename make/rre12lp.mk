# ----------------------------------------------------------------------------
# rre12lp.mk : Release 4.0, the low-power layout of revision 3
# ----------------------------------------------------------------------------

# ============================================================================
# Release 4.0: the low-power layout of revision 3
# ============================================================================

# The low-power layout lays revision 3 out afresh under the derivative's name. Its sources are revision 3's with
# the RTL patches of lowpower/ applied to a further copy, and it runs the release's rules on a folder of its own
# with its own synthesis options, layout settings and workload activity.
LOWPOWER_NAME    := rre12lp
LOWPOWER_BUILD   := build/$(LOWPOWER_NAME)
LOWPOWER_SRC     := $(LOWPOWER_BUILD)/src
LOWPOWER_STAMPS  := $(LOWPOWER_BUILD)/stamps
LOWPOWER_LOGS    := $(LOWPOWER_BUILD)/logs
LOWPOWER_PATCHES := $(wildcard lowpower/*.patch)
LOWPOWER_CONFIG  := signoff/$(LOWPOWER_NAME).toml
LOWPOWER_DESIGN  := lowpower/$(LOWPOWER_NAME).json
LOWPOWER_SOURCES := $(LOWPOWER_SRC)/applied
LOWPOWER_VCD     := $(LOWPOWER_BUILD)/activity/workload.vcd
LOWPOWER_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOWPOWER_DESIGN)"))["files"]))')
LOWPOWER_BENCH   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOWPOWER_DESIGN)"))["bench"]["files"]))')
LOWPOWER_XCHECK  := --patch eco/rtl.patch --patch derivative/rtl.patch --patch eco/rre12/rtl.patch \
                    $(addprefix --patch ,$(LOWPOWER_PATCHES))
LOWPOWER_MAKE     = $(MAKE) --no-print-directory TOP=$(DERIVATIVE_NAME) BUILD=$(LOWPOWER_BUILD) \
                    DESIGN=$(LOWPOWER_DESIGN) GRADE=$(DERIVATIVE_NAME) \
                    GRADE_SETTINGS="flow/$(DERIVATIVE_NAME).tcl flow/$(LOWPOWER_NAME).tcl" \
                    SIGNOFF_CONFIG=$(LOWPOWER_CONFIG) BENCH_DIR=$(LOWPOWER_BUILD)/bench TEST_VIEWS=1 \
                    SYNTH_OPTIONS=tools/synth_$(LOWPOWER_NAME).tcl SYNTH_SDC=constraints/$(LOWPOWER_NAME)_synth.sdc \
                    SYNTHESIS_HINTS=hints SYNTHESIS_JOB=tools/equivalence_gated.yaml POWER_VCD=$(LOWPOWER_VCD) XCHECK_PATCHES="$(LOWPOWER_XCHECK)"

.PHONY: lowpower-sources lowpower-bench-copy

lowpower-sources: $(LOWPOWER_SOURCES)

$(LOWPOWER_STAMPS)/sources.sum: $(REVISION3_SOURCES) $(LOWPOWER_PATCHES) reset/bench_rre_eco1.patch FORCE
	@$(call stamp,$@,$(REVISION3_STAMPS)/sources.sum $(LOWPOWER_PATCHES) reset/bench_rre_eco1.patch,sources)

# The folder holds RTL patches only: a patch that names any file outside rtl/ is refused, so that the bench, the
# model and the vector generator stay those of revision 3.
$(LOWPOWER_SOURCES): $(LOWPOWER_STAMPS)/sources.sum
	rm -rf $(LOWPOWER_SRC)
	mkdir -p $(LOWPOWER_SRC)
	cp -r $(addprefix $(REVISION3_SRC)/,$(SOURCE_TREES)) $(LOWPOWER_SRC)/
	rm -rf $(LOWPOWER_SRC)/tb/vectors $(LOWPOWER_SRC)/model/__pycache__
	for patch in $(LOWPOWER_PATCHES); do \
	    outside=$$(grep -E '^(---|\+\+\+) ' $$patch | grep -v -E '^(--- a|\+\+\+ b)/rtl/[^ ]+\.sv$$'); \
	    if [ -n "$$outside" ]; then echo "lowpower: $$patch touches more than the RTL: $$outside"; exit 1; fi; \
	    patch -p1 -s -d $(LOWPOWER_SRC) < $$patch || exit 1; \
	done
	python3 $(LOWPOWER_SRC)/tb/gen_vectors.py > /dev/null
	$(call mend_bench,$(LOWPOWER_SRC),reset/bench_rre_eco1.patch)
	touch $@

# The built bench, model and vectors must equal revision 3's byte for byte.
lowpower-bench-copy: $(LOWPOWER_SOURCES) $(REVISION3_SOURCES)
	@diff -r -x __pycache__ $(REVISION3_SRC)/tb $(LOWPOWER_SRC)/tb > $(LOWPOWER_BUILD)/bench_difference.txt && \
	 diff -r -x __pycache__ $(REVISION3_SRC)/model $(LOWPOWER_SRC)/model >> $(LOWPOWER_BUILD)/bench_difference.txt && \
	 diff -r $(REVISION3_SRC)/bench $(LOWPOWER_SRC)/bench >> $(LOWPOWER_BUILD)/bench_difference.txt || \
	    { echo "lowpower-bench-copy: FAIL: the bench, model or vectors differ from revision 3's"; \
	      head -n 20 $(LOWPOWER_BUILD)/bench_difference.txt; exit 1; }
	@echo "lowpower-bench-copy: PASS ($$(find $(LOWPOWER_SRC)/tb $(LOWPOWER_SRC)/model -type f -not -path '*__pycache__*' | wc -l) files equal to revision 3's)"

ifeq ($(FROZEN_LAYOUT)$(GRADE),)

.PHONY: lowpower-tests lowpower-activity lowpower-synth lowpower-place lowpower-layout lowpower-views \
        lowpower-picture lowpower-equivalence lowpower-rtl-proof lowpower-rtl-proof-case lowpower-abstract \
        lowpower-feed-points \
        lowpower-classes lowpower-ci-place lowpower-signoff

lowpower-tests: $(LOWPOWER_SOURCES)
	@$(LOWPOWER_MAKE) tests

# The workload run of the bench on the patched RTL, dumped for the layout's power pricing
lowpower-activity: $(LOWPOWER_VCD)

$(LOWPOWER_VCD): $(LOWPOWER_SOURCES)
	mkdir -p $(@D)
	$(call simulate,rre_tb,1,+test=workload +period_ns=$(CLOCK_PERIOD) -vcd $@.new,$(SIMULATION_MODELS) $(LOWPOWER_RTL) $(LOWPOWER_BENCH),$(@D)/workload.log)
	tail -n 1 $(@D)/workload.log | grep -x "BENCH PASS"
	mv $@.new $@

lowpower-synth: $(LOWPOWER_SOURCES)
	@$(LOWPOWER_MAKE) synth

lowpower-place: lowpower-synth $(LOWPOWER_VCD)
	@$(LOWPOWER_MAKE) $(PLACED_STAGE)

lowpower-layout: lowpower-synth $(LOWPOWER_VCD)
	@$(LOWPOWER_MAKE) $(FINAL_STAGE)

lowpower-views: lowpower-synth $(LOWPOWER_VCD)
	@$(LOWPOWER_MAKE) gds views $(LOWPOWER_BUILD)/reports/stage_balance_routed.rpt

lowpower-classes: lowpower-layout
	@$(LOWPOWER_MAKE) classes

# The picture covers exactly the die, and each spare cluster is circled on it.
lowpower-picture: lowpower-views
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LOWPOWER_BUILD)/final.def PICTURE_PNG=$(LOWPOWER_BUILD)/layout.png \
	    openroad -exit -no_splash flow/eco1/picture.tcl > $(LOWPOWER_LOGS)/picture.log 2>&1 || \
	    { tail -n 30 $(LOWPOWER_LOGS)/picture.log; exit 1; }
	python3 flow/mark_spares.py $(LOWPOWER_BUILD)/final.def $(LOWPOWER_BUILD)/layout.png \
	    doc/images/$(LOWPOWER_NAME)_layout.png

lowpower-equivalence: lowpower-layout
	@$(LOWPOWER_MAKE) PROVED_NETLIST=$(abspath $(LOWPOWER_BUILD)/final.v) equivalence

# The isolated stepper against revision 3's, with every output and bank register paired, by an SBY proof in the
# functional mode: the equivalence checker compares the gated data pins one by one and cannot take the clock gate
# into account. The other RTL files must equal revision 3's byte for byte. The case takes the p3 data of each bank
# through the next bank's select, and the same proof must fail on those registers.
FORMAL_BUILD     := build/formal
FORMAL_FILES     := formal/stepper_isolation.sby formal/stepper_miter.sv formal/slgcp_model.sv
FORMAL_CASE      := tests/cases/stepper_isolation_wrong_select.patch

lowpower-rtl-proof: $(REVISION3_SOURCES) $(LOWPOWER_SOURCES) $(FORMAL_FILES)
	@changed=$$(diff -rq $(REVISION3_SRC)/rtl $(LOWPOWER_SRC)/rtl | grep -v -F 'trajectory_stepper.sv'); \
	if [ -n "$$changed" ]; then echo "lowpower-rtl-proof: FAIL: more than the stepper differs: $$changed"; exit 1; fi
	mkdir -p $(FORMAL_BUILD)
	sby -f -d $(FORMAL_BUILD)/proof formal/stepper_isolation.sby proof > $(FORMAL_BUILD)/proof.log 2>&1 || \
	    { tail -n 20 $(FORMAL_BUILD)/proof.log; echo "lowpower-rtl-proof: FAIL"; exit 1; }
	grep -F "successful proof by k-induction" $(FORMAL_BUILD)/proof.log
	grep -F "summary: Elapsed clock time" $(FORMAL_BUILD)/proof.log
	@echo "lowpower-rtl-proof: PASS (trajectory_stepper.sv alone differs, and it is proved equal to revision 3's)"

lowpower-rtl-proof-case: $(REVISION3_SOURCES) $(LOWPOWER_SOURCES) $(FORMAL_FILES) $(FORMAL_CASE)
	rm -rf $(FORMAL_BUILD)/wrong_select
	mkdir -p $(FORMAL_BUILD)/wrong_select/rtl
	cp $(LOWPOWER_SRC)/rtl/trajectory_stepper.sv $(FORMAL_BUILD)/wrong_select/rtl/
	patch -p1 -s -d $(FORMAL_BUILD)/wrong_select < $(FORMAL_CASE)
	@status=0; \
	sby -f -d $(FORMAL_BUILD)/wrong_select/run formal/stepper_isolation.sby wrong_select \
	    > $(FORMAL_BUILD)/wrong_select.log 2>&1 || status=$$?; \
	line=$$(grep -n 'g_bank\[c\]\.p3 ==' formal/stepper_miter.sv | cut -d: -f1); \
	if [ $$status -ne 2 ]; then \
	    tail -n 20 $(FORMAL_BUILD)/wrong_select.log; \
	    echo "lowpower-rtl-proof-case: FAIL: the proof ended with status $$status, not a counterexample"; exit 1; fi; \
	grep -F "failed assertion" $(FORMAL_BUILD)/wrong_select.log; \
	grep -q "failed assertion .* at stepper_miter\.sv:$$line\." $(FORMAL_BUILD)/wrong_select.log || \
	    { echo "lowpower-rtl-proof-case: FAIL: no failure of the p3 registers (stepper_miter.sv line $$line)"; exit 1; }; \
	echo "lowpower-rtl-proof-case: PASS (the proof fails on the p3 registers)"

# The layout drops into Release 3.0's place: its abstract equals Release 3.0's but for the antenna figures, and
# its feed points equal the committed ones of the derivative.
lowpower-abstract: lowpower-views
	python3 scripts/check_views.py same-abstract $(LOWPOWER_BUILD)/views/$(DERIVATIVE_NAME).lef \
	    $(DERIVATIVE_BUILD)/views/$(DERIVATIVE_NAME).lef

lowpower-feed-points: lowpower-views
	python3 scripts/power_sources.py $(LOWPOWER_BUILD)/final.def --block $(DERIVATIVE_NAME) \
	    --output $(LOWPOWER_BUILD)/reports/power_sources.toml
	diff signoff/$(DERIVATIVE_NAME)_power.toml $(LOWPOWER_BUILD)/reports/power_sources.toml
	@echo "lowpower-feed-points: the feed points equal the derivative's"

LOWPOWER_CHECK_DIR := $(LOWPOWER_BUILD)/checks
LOWPOWER_OWN_CHECKS = "$(MAKE) --no-print-directory lowpower-bench-copy" \
                      "$(MAKE) --no-print-directory lowpower-rtl-proof" \
                      "$(MAKE) --no-print-directory lowpower-rtl-proof-case" \
                      "$(MAKE) --no-print-directory lowpower-equivalence" \
                      "$(MAKE) --no-print-directory lowpower-abstract" \
                      "$(MAKE) --no-print-directory lowpower-feed-points" \
                      "python3 scripts/spare_cells.py $(LOWPOWER_BUILD)/$(PLACED_STAGE).def" \
                      "python3 scripts/spare_cells.py $(LOWPOWER_BUILD)/clock_tree.def" \
                      "python3 scripts/spare_cells.py $(LOWPOWER_BUILD)/final.def"

lowpower-signoff: lowpower-views
	@failed=0; \
	$(LOWPOWER_MAKE) release-signoff || failed=1; \
	for check in $(LOWPOWER_OWN_CHECKS); do \
	    echo "== $$check"; \
	    eval "$$check" || failed=1; \
	done; \
	exit $$failed

# The placement meets the release's end checks, proof and early sign-off, and its spare cells the coverage rule.
# The stepper proof must fail on its broken case here; the proof itself takes about six minutes on one solver
# thread and runs in make signoff.
lowpower-ci-place: lowpower-synth $(LOWPOWER_VCD)
	@failed=0; \
	for step in ci-place check-floorplan equivalence early; do \
	    echo "== $(LOWPOWER_NAME) $$step"; \
	    $(LOWPOWER_MAKE) $$step || failed=1; \
	done; \
	echo "== $(LOWPOWER_NAME) spare cells"; \
	python3 scripts/spare_cells.py $(LOWPOWER_BUILD)/$(PLACED_STAGE).def || failed=1; \
	echo "== $(LOWPOWER_NAME) RTL proof case"; \
	$(MAKE) --no-print-directory lowpower-rtl-proof-case || failed=1; \
	exit $$failed

endif

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The power breakdown on its own cases: the good ones must print every line of their expected tables, and each bad
# one must fail with its message.
POWER_RUN        := python3 scripts/power_breakdown.py
POWER_GOOD       := --instances tests/cases/power_small.tsv --report tests/cases/power_small_report.json \
                    --netlist tests/cases/power_small.v
POWER_BEFORE     := --before-instances tests/cases/power_small_before.tsv \
                    --before-report tests/cases/power_small_before_report.json --before-netlist tests/cases/power_small.v
POWER_BAD        := "power_small_extra.tsv power_small_report.json power_small.v|the netlist lacks instance _111_ of the power table" \
                    "power_small_missing.tsv power_small_report.json power_small.v|the power table lacks instance _107_ of the netlist" \
                    "power_small_column.tsv power_small_report.json power_small.v|tests/cases/power_small_column.tsv: no column leakage_w" \
                    "power_small.tsv power_small_sum_report.json power_small.v|total power of the instance table 4.021 mW is not within 0.5% of the report's 4.100 mW" \
                    "power_small.tsv power_small_report.json power_small_unparsed.v|tests/cases/power_small_unparsed.v: connections of _107_ do not parse: '_n8_a'" \
                    "power_small.tsv power_small_report.json power_small_pin.v|pin Z of _107_ is not in the Liberty model of sg13g2_inv_1"

.PHONY: ci-power-cases
ci-power-cases:
	@failed=0; \
	for entry in "power_small.expected|$(POWER_GOOD)" "power_small_compare.expected|$(POWER_GOOD) $(POWER_BEFORE)"; do \
	    expected=$${entry%%|*}; args=$${entry#*|}; \
	    output=$$($(POWER_RUN) $$args); status=$$?; \
	    missing=$$(printf '%s\n' "$$output" | sed 's/^ *//; s/  */ /g' | grep -vxFf - tests/cases/$$expected); \
	    if [ $$status -eq 0 ] && [ -z "$$missing" ]; then echo "pass  $$expected"; \
	    else echo "FAIL  $$expected (exit $$status), missing: $$(printf '%s' "$$missing" | head -n 3)"; failed=1; fi; \
	done; \
	for entry in $(POWER_BAD); do \
	    set -- $${entry%%|*}; message=$${entry#*|}; \
	    last=$$($(POWER_RUN) --instances tests/cases/$$1 --report tests/cases/$$2 --netlist tests/cases/$$3 | tail -n 1); \
	    if [ "$$last" = "power_breakdown: FAIL: $$message" ]; then echo "pass  $$1 $$3: fails as expected"; \
	    else echo "FAIL  $$1 $$3: expected '$$message', got '$$last'"; failed=1; fi; \
	done; \
	exit $$failed

# The low-power layout: its lock, design, bench, coverage and mutants on the patched RTL, with the bench, model and
# vectors held to revision 3's, then its placement with the end checks, spare cells, proofs and early sign-off.
.PHONY: ci-lowpower-bench ci-lowpower-place

ci-lowpower-bench: $(LOWPOWER_SOURCES)
	signoff validate $(LOWPOWER_CONFIG)
	$(MAKE) --no-print-directory lowpower-bench-copy
	signoff run $(LOWPOWER_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(LOWPOWER_BUILD)/ci_signoff

ci-lowpower-place: lowpower-ci-place

# The stepper proof's failing case alone, for a CI that leaves the layout's placement to make signoff
.PHONY: ci-lowpower-proof-case
ci-lowpower-proof-case: lowpower-rtl-proof-case
