# ----------------------------------------------------------------------------
# rre12_eco1.mk : Release 3.1, revision 3 as a metal-only ECO
# ----------------------------------------------------------------------------

# ============================================================================
# Release 3.1: revision 3 of the derivative as a metal-only ECO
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
                    DESIGN=$(REVISION3_DESIGN) GRADE=$(DERIVATIVE_NAME) GRADE_SETTINGS=flow/$(DERIVATIVE_NAME).tcl \
                    SIGNOFF_CONFIG=$(REVISION3_CONFIG) BENCH_DIR=$(REVISION3_BUILD)/bench FROZEN_LAYOUT=1 \
                    TEST_VIEWS=1 XCHECK_PATCHES="--patch eco/rtl.patch --patch derivative/rtl.patch \
                    $(addprefix --patch ,$(filter %rtl.patch,$(REVISION3_PATCHES)))"

.PHONY: revision3-sources revision3-tests

revision3-sources: $(REVISION3_SOURCES)

$(REVISION3_STAMPS)/sources.sum: $(DERIVATIVE_SOURCES) $(REVISION3_PATCHES) FORCE
	@$(call stamp,$@,$(DERIVATIVE_STAMPS)/sources.sum $(REVISION3_PATCHES),sources)

$(REVISION3_SOURCES): $(REVISION3_STAMPS)/sources.sum
	rm -rf $(REVISION3_SRC)
	mkdir -p $(REVISION3_SRC)
	cp -r $(addprefix $(DERIVATIVE_SRC)/,$(SOURCE_TREES)) $(REVISION3_SRC)/
	rm -rf $(REVISION3_SRC)/tb/vectors $(REVISION3_SRC)/model/__pycache__
	for patch in $(REVISION3_PATCHES); do patch -p1 -s -d $(REVISION3_SRC) < $$patch || exit 1; done
	python3 $(REVISION3_SRC)/tb/gen_vectors.py > /dev/null
	touch $@

ifeq ($(FROZEN_LAYOUT)$(GRADE),)

revision3-tests: $(REVISION3_SOURCES)
	@$(REVISION3_MAKE) tests

# The patched RTL is synthesized, and its equivalence proved, by the release's rules on the ECO's folder.
REVISION3_SYNTH  := $(REVISION3_BUILD)/synth/$(DERIVATIVE_NAME).v

.PHONY: revision3-synth

revision3-synth: $(REVISION3_SOURCES)
	@$(REVISION3_MAKE) synth

# ----------------------------------------------------------------------------
# The layout
# ----------------------------------------------------------------------------

# The plan finds the taps by function in the released netlist and proves them, takes spare cells by distance and
# puts each join on the driver side of its tapped net. The route stage reconnects the spares on a copy of the
# released database and routes only the new branches and the nets whose pins move, on Metal2 and Metal3, with
# every other net held. The splice joins each branch to its released wire, and the finish stage reads the result
# back, checks it and writes the netlist and parasitics.
REVISION3_PLAN   := $(REVISION3_BUILD)/plan
REVISION3_LOGS   := $(REVISION3_BUILD)/logs
REVISION3_ODB    := $(REVISION3_BUILD)/finish.odb
REVISION3_ENV     = RRE_BUILD=$(abspath $(REVISION3_BUILD)) RRE_GRADE_SETTINGS=flow/$(DERIVATIVE_NAME).tcl \
                    RRE_SDC=$(abspath constraints/$(DERIVATIVE_NAME)_func.sdc) RRE_ECO_PLAN=$(abspath $(REVISION3_PLAN))
DERIVATIVE_ODB   := $(DERIVATIVE_BUILD)/$(FINAL_STAGE).odb
CELL_LEF         := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

$(REVISION3_STAMPS)/plan.sum: $(DERIVATIVE_ODB) flow/eco12/plan.py flow/eco1/find_taps.py FORCE
	@$(call stamp,$@,$(DERIVATIVE_BUILD)/final.v $(DERIVATIVE_BUILD)/final.def flow/eco12/plan.py flow/eco1/find_taps.py,plan)

$(REVISION3_PLAN)/plan.tcl: $(REVISION3_STAMPS)/plan.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 flow/eco12/plan.py $(DERIVATIVE_BUILD)/final.v $(DERIVATIVE_BUILD)/final.def --liberty $(SLOW_CELL_LIB) \
	    --cell-lef $(CELL_LEF) --output $(@D)

$(REVISION3_STAMPS)/release.sum: $(DERIVATIVE_ODB) FORCE
	@$(call stamp,$@,$(DERIVATIVE_ODB),release)

$(REVISION3_BUILD)/release.odb: $(REVISION3_STAMPS)/release.sum
	cp $(DERIVATIVE_ODB) $@

$(REVISION3_STAMPS)/route.sum: $(REVISION3_BUILD)/release.odb $(REVISION3_PLAN)/plan.tcl flow/eco12/route.tcl \
                               $(FLOW_COMMON) flow/$(DERIVATIVE_NAME).tcl FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_ID))

$(REVISION3_BUILD)/route.def: $(REVISION3_STAMPS)/route.sum
	mkdir -p $(REVISION3_LOGS)
	$(REVISION3_ENV) $(call lay_out,flow/eco12/route.tcl,$(REVISION3_LOGS)/route.log) || \
	    { tail -n 30 $(REVISION3_LOGS)/route.log; exit 1; }

$(REVISION3_BUILD)/splice.def: $(REVISION3_BUILD)/route.def flow/eco12/splice.py
	python3 flow/eco12/splice.py $< $(REVISION3_PLAN)/joins.txt $@

$(REVISION3_STAMPS)/finish.sum: $(REVISION3_BUILD)/splice.def flow/eco12/finish.tcl $(FLOW_COMMON) \
                                $(DERIVATIVE_BUILD)/reports/scan_chains.rpt FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_ID))

# The chains are those of Release 3.0, since no flop moves between them, so their report is the release's; the
# scan flush then proves it against the ECO's netlist.
$(REVISION3_ODB): $(REVISION3_STAMPS)/finish.sum
	$(REVISION3_ENV) $(call lay_out,flow/eco12/finish.tcl,$(REVISION3_LOGS)/finish.log) || \
	    { tail -n 30 $(REVISION3_LOGS)/finish.log; exit 1; }
	cp $(DERIVATIVE_BUILD)/reports/scan_chains.rpt $(REVISION3_BUILD)/reports/scan_chains.rpt

.PHONY: revision3-layout revision3-views revision3-equivalence revision3-abstract revision3-picture \
        revision3-signoff revision3-antenna revision3-read-path revision3-masks

revision3-layout: $(REVISION3_ODB)

# Views, the routed stage balance and the equivalence proof come from the release's rules on the ECO's folder.
revision3-views: $(REVISION3_ODB) $(REVISION3_SOURCES)
	@$(REVISION3_MAKE) gds views $(REVISION3_BUILD)/reports/stage_balance_routed.rpt

# The abstract is Release 3.0's but for the antenna figures of the changed nets.
revision3-abstract: revision3-views
	python3 scripts/check_views.py same-abstract $(REVISION3_BUILD)/views/$(DERIVATIVE_NAME).lef \
	    $(DERIVATIVE_BUILD)/views/$(DERIVATIVE_NAME).lef

# The layout proof pairs the used spare flop with the revision 3 register by a hint that the checker proves.
revision3-equivalence: $(REVISION3_ODB) revision3-synth
	@$(REVISION3_MAKE) PROVED_NETLIST=$(abspath $(REVISION3_BUILD)/final.v) \
	    EXTRA_HINTS=$(REVISION3_PLAN)/hints.lec equivalence

# The picture covers exactly the die, and the used spare cells are marked on it.
revision3-picture: revision3-views
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(REVISION3_BUILD)/final.def PICTURE_PNG=$(REVISION3_BUILD)/layout.png \
	    openroad -exit -no_splash flow/eco1/picture.tcl > $(REVISION3_LOGS)/picture.log 2>&1 || \
	    { tail -n 30 $(REVISION3_LOGS)/picture.log; exit 1; }
	python3 flow/mark_spares.py $(REVISION3_BUILD)/final.def $(REVISION3_BUILD)/layout.png \
	    doc/images/$(REVISION3_NAME)_layout.png --used $(REVISION3_PLAN)/used_cells.txt

# No diode can be added, so the ECO's GDS also meets the stricter copy of the kit's antenna deck, which counts a
# driver only where the lower metals join it. The deck is written into the build folder from the kit's own.
ANTENNA_DECKS    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA   := $(REVISION3_BUILD)/reports/antenna_strict.lyrdb

revision3-antenna: $(STRICT_ANTENNA)

$(STRICT_ANTENNA): $(REVISION3_BUILD)/final.gds
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(REVISION3_BUILD)/antenna_strict.drc
	klayout -b -r $(REVISION3_BUILD)/antenna_strict.drc -rd input=$(abspath $<) -rd topcell=$(DERIVATIVE_NAME) \
	    -rd report=$(abspath $@).new > $(REVISION3_LOGS)/antenna_strict.log 2>&1 || { tail -n 30 $(REVISION3_LOGS)/antenna_strict.log; exit 1; }
	mv $@.new $@
	python3 flow/eco12/antenna_report.py $@ | tee $(REVISION3_BUILD)/reports/antenna_strict.rpt

# The parameter memory's read path into the read data, timed alike on Release 3.0 and on the ECO. The ECO merges
# its read terms on the register side only, so the path keeps its gates: the worst slack may differ by the
# neighbouring wires' coupling, 5 ps at most.
READ_PATHS       := $(DERIVATIVE_BUILD)/reports/read_path.rpt $(REVISION3_BUILD)/reports/read_path.rpt

$(DERIVATIVE_BUILD)/reports/read_path.rpt: $(DERIVATIVE_ODB) flow/eco12/read_path.tcl
	$(subst $(REVISION3_BUILD),$(DERIVATIVE_BUILD),$(REVISION3_ENV)) \
	    $(call lay_out,flow/eco12/read_path.tcl,$(DERIVATIVE_BUILD)/logs/read_path.log)

$(REVISION3_BUILD)/reports/read_path.rpt: $(REVISION3_ODB) flow/eco12/read_path.tcl
	$(REVISION3_ENV) $(call lay_out,flow/eco12/read_path.tcl,$(REVISION3_LOGS)/read_path.log)

revision3-read-path: $(READ_PATHS)
	@before=$$(awk '/slack \(/ {print $$1; exit}' $(word 1,$(READ_PATHS))); \
	after=$$(awk '/slack \(/ {print $$1; exit}' $(word 2,$(READ_PATHS))); \
	test -n "$$before" && test -n "$$after" || { echo "revision3-read-path: FAIL: no slack read"; exit 1; }; \
	echo "revision3-read-path: parameter memory to u_csr.read_data, worst slack $$before ns released, $$after ns after the ECO"; \
	awk -v b=$$before -v a=$$after 'BEGIN { exit !(a >= b - 0.005) }' || { echo "revision3-read-path: FAIL"; exit 1; }; \
	echo "revision3-read-path: PASS"

# Every drawn layer of the ECO's GDS against Release 3.0's: only Metal1 to Metal3 with Via1 and Via2 may differ.
revision3-masks: $(REVISION3_BUILD)/final.gds $(DERIVATIVE_BUILD)/final.gds
	$(or $(PYTHON_EXE),python3) flow/eco12/mask_difference.py $(DERIVATIVE_BUILD)/final.gds $(REVISION3_BUILD)/final.gds \
	    $(DERIVATIVE_NAME) --allowed Metal1 Via1 Metal2 Via2 Metal3 | tee $(REVISION3_BUILD)/reports/masks.rpt

REVISION3_CHECK_DIR := $(REVISION3_BUILD)/checks
REVISION3_OWN_CHECKS = "$(MAKE) --no-print-directory revision3-equivalence" \
                       "$(MAKE) --no-print-directory revision3-abstract" \
                       "$(MAKE) --no-print-directory revision3-read-path" \
                       "$(MAKE) --no-print-directory revision3-masks" \
                       "python3 scripts/stage_balance.py $(REVISION3_BUILD)/reports/stage_balance_routed.rpt --period $(CLOCK_PERIOD)" \
                       "python3 scripts/clone_report.py $(DERIVATIVE_BUILD)/reports/clone_groups.rpt" \
                       "RRE_GRADE_SETTINGS=flow/$(DERIVATIVE_NAME).tcl python3 scripts/check_floorplan.py $(REVISION3_BUILD)/final.def" \
                       "python3 scripts/spare_cells.py $(REVISION3_BUILD)/final.def --used $(REVISION3_PLAN)/used_cells.txt" \
                       "python3 scripts/scan_flush.py $(REVISION3_BUILD)/final.v $(REVISION3_CHECK_DIR) --simulator '$(SIMULATION_COMMAND)' --models $(SIMULATION_MODELS)" \
                       "python3 scripts/xcheck.py $(REVISION3_CHECK_DIR) --patch eco/rtl.patch --patch derivative/rtl.patch --patch eco/rre12/rtl.patch --simulator '$(SIMULATION_COMMAND)' --models $(SIMULATION_MODELS)" \
                       "python3 scripts/pipeline_latency.py $(REVISION3_BUILD)/final.v $(REVISION3_CHECK_DIR)"

revision3-signoff: revision3-views revision3-synth
	@failed=0; \
	signoff run $(REVISION3_CONFIG) $(SIGNOFF_ARGS) || failed=1; \
	for check in $(REVISION3_OWN_CHECKS); do \
	    echo "== $$check"; \
	    eval "$$check" || failed=1; \
	done; \
	exit $$failed

endif

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci-revision3-bench ci-spare-cases ci-antenna-case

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

# The strict antenna report must fail on a report that holds a violation.
ci-antenna-case:
	@mkdir -p $(REVISION3_BUILD); \
	if python3 flow/eco12/antenna_report.py tests/cases/antenna_strict_one.lyrdb > $(REVISION3_BUILD)/antenna_case.log 2>&1; \
	then echo "ci-antenna-case: FAIL: a violation passed"; exit 1; fi; \
	grep -x "antenna_report: FAIL" $(REVISION3_BUILD)/antenna_case.log > /dev/null || \
	    { echo "ci-antenna-case: FAIL: no verdict line"; exit 1; }; \
	echo "ci-antenna-case: PASS (the case with one violation fails)"
