# ----------------------------------------------------------------------------
# rre12_eco1.mk : revision 3 of the twelve-channel derivative
# ----------------------------------------------------------------------------

# ============================================================================
# Revision 3 of the twelve-channel derivative
# ============================================================================

# Revision 3's sources are the derivative's with the patches of eco/rre12/ applied to a further copy. The folder
# lies outside the reach of Release 1.1's eco/*.patch, so no earlier release takes them.
REVISION3_NAME   := rre12_eco1
REVISION3_BUILD  := build/$(REVISION3_NAME)
REVISION3_SRC    := $(REVISION3_BUILD)/src
REVISION3_STAMPS := $(REVISION3_BUILD)/stamps
REVISION3_PATCHES:= $(wildcard eco/rre12/*.patch)
REVISION3_CONFIG := signoff/$(REVISION3_NAME).toml
REVISION3_DESIGN := eco/rre12/$(REVISION3_NAME).json
REVISION3_SOURCES:= $(REVISION3_SRC)/applied
REVISION3_MAKE    = $(MAKE) --no-print-directory TOP=$(DERIVATIVE_NAME) BUILD=$(REVISION3_BUILD) \
                    DESIGN=$(REVISION3_DESIGN) GRADE=$(DERIVATIVE_NAME) \
                    GRADE_SETTINGS="flow/$(DERIVATIVE_NAME).tcl flow/$(REVISION3_NAME).tcl" \
                    SIGNOFF_CONFIG=$(REVISION3_CONFIG) BENCH_DIR=$(REVISION3_BUILD)/bench \
                    TEST_VIEWS=1 XCHECK_PATCHES="--patch eco/rtl.patch --patch derivative/rtl.patch \
                    $(addprefix --patch ,$(filter %rtl.patch,$(REVISION3_PATCHES)))"

.PHONY: revision3-sources revision3-tests

revision3-sources: $(REVISION3_SOURCES)

$(REVISION3_STAMPS)/sources.sum: $(DERIVATIVE_SOURCES) $(REVISION3_PATCHES) reset/bench_rre_eco1.patch FORCE
	@$(call stamp,$@,$(DERIVATIVE_STAMPS)/sources.sum $(REVISION3_PATCHES) reset/bench_rre_eco1.patch,sources)

$(REVISION3_SOURCES): $(REVISION3_STAMPS)/sources.sum
	rm -rf $(REVISION3_SRC)
	mkdir -p $(REVISION3_SRC)
	cp -r $(addprefix $(DERIVATIVE_SRC)/,$(SOURCE_TREES)) $(REVISION3_SRC)/
	rm -rf $(REVISION3_SRC)/tb/vectors $(REVISION3_SRC)/model/__pycache__
	for patch in $(REVISION3_PATCHES); do patch -p1 -s -d $(REVISION3_SRC) < $$patch || exit 1; done
	python3 $(REVISION3_SRC)/tb/gen_vectors.py > /dev/null
	$(call mend_bench,$(REVISION3_SRC),reset/bench_rre_eco1.patch)
	touch $@

ifeq ($(FROZEN_LAYOUT)$(GRADE),)

revision3-tests: $(REVISION3_SOURCES)
	@$(REVISION3_MAKE) tests

# ----------------------------------------------------------------------------
# The layout
# ----------------------------------------------------------------------------

# Revision 3 is laid out afresh by the derivative's stages and settings, in Release 3.0's outline with its pins,
# since the derivative's own layout no longer keeps Release 3.0's base layers for a metal-only change to build on.
.PHONY: revision3-synth revision3-place revision3-layout revision3-views revision3-equivalence revision3-abstract \
        revision3-picture revision3-feed-points revision3-signoff

revision3-synth: $(REVISION3_SOURCES)
	@$(REVISION3_MAKE) synth

revision3-place: revision3-synth
	@$(REVISION3_MAKE) $(PLACED_STAGE)

revision3-layout: revision3-synth
	@$(REVISION3_MAKE) $(FINAL_STAGE)

revision3-views: revision3-synth
	@$(REVISION3_MAKE) gds views $(REVISION3_BUILD)/reports/stage_balance_routed.rpt

# The picture covers exactly the die, and each spare cluster is circled on it.
revision3-picture: revision3-views
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(REVISION3_BUILD)/final.def PICTURE_PNG=$(REVISION3_BUILD)/layout.png \
	    openroad -exit -no_splash flow/eco1/picture.tcl > $(REVISION3_BUILD)/logs/picture.log 2>&1 || \
	    { tail -n 30 $(REVISION3_BUILD)/logs/picture.log; exit 1; }
	python3 flow/mark_spares.py $(REVISION3_BUILD)/final.def $(REVISION3_BUILD)/layout.png \
	    doc/images/$(REVISION3_NAME)_layout.png

revision3-equivalence: revision3-layout
	@$(REVISION3_MAKE) PROVED_NETLIST=$(abspath $(REVISION3_BUILD)/final.v) equivalence

# The layout drops into Release 3.0's place: its abstract equals Release 3.0's but for the antenna figures, and
# its feed points equal the committed ones of the derivative.
revision3-abstract: revision3-views derivative-views
	python3 scripts/check_views.py same-abstract $(REVISION3_BUILD)/views/$(DERIVATIVE_NAME).lef \
	    $(DERIVATIVE_BUILD)/views/$(DERIVATIVE_NAME).lef

revision3-feed-points: revision3-views
	python3 scripts/power_sources.py $(REVISION3_BUILD)/final.def --block $(DERIVATIVE_NAME) \
	    --output $(REVISION3_BUILD)/reports/power_sources.toml
	diff signoff/$(DERIVATIVE_NAME)_power.toml $(REVISION3_BUILD)/reports/power_sources.toml
	@echo "revision3-feed-points: the feed points equal the derivative's"

REVISION3_OWN_CHECKS = "$(MAKE) --no-print-directory revision3-equivalence" \
                       "$(MAKE) --no-print-directory revision3-abstract" \
                       "$(MAKE) --no-print-directory revision3-feed-points" \
                       "python3 scripts/spare_cells.py $(REVISION3_BUILD)/$(PLACED_STAGE).def" \
                       "python3 scripts/spare_cells.py $(REVISION3_BUILD)/final.def"

revision3-signoff: revision3-views
	@failed=0; \
	$(REVISION3_MAKE) release-signoff || failed=1; \
	for check in $(REVISION3_OWN_CHECKS); do \
	    echo "== $$check"; \
	    eval "$$check" || failed=1; \
	done; \
	exit $$failed

endif

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci-revision3-bench ci-spare-cases

# Revision 3 of the derivative: its model's own tests, then its lock, design, bench, coverage and mutants.
ci-revision3-bench: $(REVISION3_SOURCES)
	signoff validate $(REVISION3_CONFIG)
	python3 -m pytest -q -p no:cacheprovider $(REVISION3_SRC)/model
	signoff run $(REVISION3_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(REVISION3_BUILD)/ci_signoff

# The spare-cell cases of tests/cases: each runs with its list of used cells (- for none), and the checks that fail
# on it must be exactly those given ("setup" where the script stops before its checks).
SPARE_CASES := "spare_good.def - none" "spare_mix.def - mix" "spare_count.def - count" "spare_far.def - coverage" \
               "spare_channel.def - channel" "spare_ties.def - ties" "spare_output.def - gates" \
               "spare_placed.def - fixed" "spare_flop.def - flops" "floorplan_good.def - setup" \
               "spare_used.def spare_used.txt none" "spare_used.def - gates,flops" \
               "spare_used.def spare_used_unlisted.txt flops" "spare_used.def spare_used_idle.txt used" \
               "spare_used.def spare_used_idle_flop.txt used" "spare_used.def spare_used_line.txt flops,used" \
               "spare_used.def spare_used_twice.txt used" "spare_used.def spare_used_unknown.txt used" \
               "spare_used.def spare_used_tie.txt used" "spare_partial.def spare_partial.txt none" \
               "spare_partial.def - gates,flops"

# Lines that the report of a case with its list must hold
SPARE_REPORTS := "spare_used.def spare_used.txt|gates: 54 gates, 2 listed as used" \
                 "spare_used.def spare_used.txt|flops: 12 flops in chains 1, 1 listed as used" \
                 "spare_used.def spare_used.txt|used: 3 listed cells in 2 clusters" \
                 "spare_used.def spare_used.txt|used: spare_00: a21o_0 flop_0" \
                 "spare_used.def spare_used.txt|used: spare_02: inv_0" \
                 "spare_used.def spare_used.txt|used: free cells nand2 12, nor2 12, inv 11, mux2 6, a21o 5, buf 6, flop 11, 63 of 66 in total" \
                 "spare_used.def spare_used.txt|used: 6 clusters hold a free flop: the farthest register reg_2 at 111.2 um from spare_00, 0 of 8 beyond 150 um (not judged)" \
                 "spare_used.def spare_used.txt|used: 5 clusters hold a free gate of each kind left (nand2 nor2 inv mux2 a21o buf): the farthest register reg_1 at 333.6 um from spare_02, 3 of 8 beyond 150 um (not judged)" \
                 "spare_partial.def spare_partial.txt|used: free cells nand2 10, nor2 12, inv 12, mux2 6, a21o 6, buf 6, flop 8, 60 of 66 in total" \
                 "spare_partial.def spare_partial.txt|used: 4 clusters hold a free flop: the farthest register reg_2 at 111.2 um from spare_00, 0 of 8 beyond 150 um (not judged)"

ci-spare-cases:
	@failed=0; \
	for case in $(SPARE_CASES); do \
	    set -- $$case; \
	    used=; [ "$$2" = - ] || used="--used tests/cases/$$2"; \
	    output=$$(python3 scripts/spare_cells.py tests/cases/$$1 $$used); status=$$?; \
	    got=$$(printf '%s\n' "$$output" | \
	           awk '/^spare_cells: FAIL: / && !/ checks$$/ {print "setup"} NF == 2 && $$2 == "FAIL" {print $$1}' | \
	           paste -sd, -); \
	    [ -n "$$got" ] || got=none; \
	    want=1; [ "$$3" != none ] || want=0; \
	    if [ "$$got" = "$$3" ] && [ $$status -eq $$want ]; then echo "pass  $$1 $$2: $$got"; \
	    else echo "FAIL  $$1 $$2: expected $$3, got $$got (exit $$status)"; failed=1; fi; \
	done; \
	for entry in $(SPARE_REPORTS); do \
	    set -- $${entry%%|*}; \
	    line=$${entry#*|}; \
	    if python3 scripts/spare_cells.py tests/cases/$$1 --used tests/cases/$$2 | grep -xF "  $$line" > /dev/null; \
	    then echo "pass  $$1 $$2: $$line"; else echo "FAIL  $$1 $$2: no line '$$line'"; failed=1; fi; \
	done; \
	exit $$failed
