# ----------------------------------------------------------------------------
# Makefile : build, layout and sign-off of rre
# ----------------------------------------------------------------------------

include tools/tools.mk
include tools/commands.mk

.DEFAULT_GOAL    := all

SHELL            := /bin/bash
.SHELLFLAGS      := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP              := rre
BUILD            := build/$(TOP)
STAMPS           := $(BUILD)/stamps
LOGS             := $(BUILD)/logs
SIGNOFF_CONFIG   := signoff/$(TOP).toml
DESIGN           := design.json

# A speed grade's build names its own design description, constraints and layout settings.
GRADE            :=
GRADE_SETTINGS   :=

RTL_FILES        := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC_FILES        := $(wildcard constraints/*.sdc)
FUNC_SDC         := constraints/$(TOP)_func.sdc
SYNTH_SDC        := $(FUNC_SDC)
SYNTH_DIR        := $(BUILD)/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/$(TOP).v

.PHONY: all model tests synth ci-place check-floorplan equivalence early signoff ci clean FORCE

all: synth

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds one sum over the contents of a step's inputs and the words that steer it. It is rewritten only
# when that sum changes, so a step runs again for new contents and never for new dates.
# Each make writes its sum to a file of its own first, since builds side by side sum the same shared stamps.
# $(call stamp,file,inputs,words)
stamp = mkdir -p $(dir $(1)) && { echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new.$$$$ && \
        if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi

# ============================================================================
# Testbench of the reset change
# ============================================================================

# Every layout's bench is its frozen bench with the reset change's own patch applied to a copy in the layout's
# source folder, here for Release 1.0 and in each later release's source rule for the others.
# $(call mend_bench,source folder,patch)
mend_bench = mkdir -p $(1)/bench && patch -s -F 0 -o - $(1)/tb/rre_tb.sv < $(2) > $(1)/bench/rre_tb.sv

BASE_SRC         := build/rre/src
BASE_BENCH       := $(BASE_SRC)/bench/rre_tb.sv

$(BASE_BENCH): tb/rre_tb.sv reset/bench_base.patch
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)/tb
	cp tb/rre_tb.sv $(BASE_SRC)/tb/
	$(call mend_bench,$(BASE_SRC),reset/bench_base.patch)

# ============================================================================
# Reference model
# ============================================================================

# The reference model's own tests.
model:
	python3 -m pytest -q model

# ============================================================================
# Testbench
# ============================================================================

BENCH_DIR        := build/bench
BENCH_TOP        := $(shell python3 -c 'import json; b = json.load(open("$(DESIGN)"))["bench"] or {}; print(b.get("top", ""))')
BENCH_FILES      := $(shell python3 -c 'import json; b = json.load(open("$(DESIGN)"))["bench"] or {}; print(" ".join(b.get("files", [])))')
BENCH_RUNS       := $(shell python3 -c 'import json; b = json.load(open("$(DESIGN)"))["bench"] or {}; print(len(b.get("plusargs", [])))')
CLOCK_PERIOD     := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')

# Each run of the bench under the simulator, as the design description lists them. A run passes when its last line
# says so.
tests: $(BASE_BENCH)
	@test -n "$(BENCH_TOP)" || { echo "design.json names no bench"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@for run in $$(seq 0 $$(( $(BENCH_RUNS) - 1 ))); do \
	    args=$$(python3 -c "import json; print(json.load(open('$(DESIGN)'))['bench']['plusargs'][$$run])"); \
	    log=$(BENCH_DIR)/run$$run.log; \
	    $(call simulate,$(BENCH_TOP),1,$$args +period_ns=$(CLOCK_PERIOD),$(SIMULATION_MODELS) $(RTL_FILES) $(BENCH_FILES),$$log); \
	    last=$$(tail -n 1 $$log); \
	    if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$args"; else echo "FAIL  $$args: $$last"; failed=1; fi; \
	done; \
	exit $${failed:-0}

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_NETLIST)

# A build may name a file of its own synthesis options and a synthesis view of its constraints.
SYNTH_OPTIONS    :=

$(STAMPS)/synth.sum: $(RTL_FILES) $(SDC_FILES) $(SYNTHESIS_SCRIPT) tools/tools.mk $(SYNTH_OPTIONS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(SYNTHESIS_ID))

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(TOP),-,$(SYNTH_SDC),$(RTL_FILES)) || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# ============================================================================
# Layout
# ============================================================================

# Each stage script reads the database of the stage that its load_design line names and saves its own, so the
# order of the stages follows from the scripts themselves.
STAGES           := $(basename $(notdir $(shell grep -l '^save_stage' flow/*.tcl)))
# A layout priced for power also reads the workload's VCD and the layout tool's hooks for it.
POWER_VCD        :=
LAYOUT_PRICES    :=
FLOW_COMMON      := flow/settings.tcl flow/stage_report.tcl flow/spare_cells.tcl flow/spare_sites.py $(GRADE_SETTINGS) \
                    $(if $(POWER_VCD),$(POWER_VCD) tools/power_test.tcl) $(LAYOUT_PRICES)
stage_input       = $(shell sed -n 's/^load_design \([a-z_0-9]*\).*/\1/p' flow/$(1).tcl | head -n 1)
stage_database    = $(if $(filter synth,$(1)),$(SYNTH_NETLIST),$(BUILD)/$(1).odb)

export RRE_BUILD   = $(abspath $(BUILD))
export RRE_NETLIST = $(abspath $(SYNTH_NETLIST))
export RRE_SDC     = $(abspath $(FUNC_SDC))
export RRE_THREADS = $(THREADS)
export RRE_GRADE_SETTINGS = $(GRADE_SETTINGS)
export RRE_POWER_VCD = $(if $(POWER_VCD),$(abspath $(POWER_VCD)))
export RRE_HISTORY_CELL = $(HISTORY_CELL)

define stage_rules
$(STAMPS)/$(1).sum: $(call stage_database,$(call stage_input,$(1))) flow/$(1).tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$$(LAYOUT_ID))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	mkdir -p $(LOGS)
	$$(call lay_out,flow/$(1).tcl,$(LOGS)/$(1).log) || { tail -n 30 $(LOGS)/$(1).log; exit 1; }

.PHONY: $(1)
$(1): $(BUILD)/$(1).odb
endef

# A build of a frozen layout (the ECO's folder) takes its finished database as given and has no stage rules.
ifeq ($(FROZEN_LAYOUT),)
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))
endif

# ============================================================================
# Placed design
# ============================================================================

# CI proves the netlist of the detailed placement, the last of its flow, against the synthesized one. The end checks
# of the placement, the early sign-off and the floorplan and scan plan are judged on the same stage, which is legal,
# cloned and has its chains stitched.
CI_STAGE         := detail_place
CI_DEF           := $(BUILD)/$(CI_STAGE).def
CI_NETLIST       := $(BUILD)/$(CI_STAGE).v
PLACED_STAGE     := detail_place
PLACED_DEF       := $(BUILD)/$(PLACED_STAGE).def

# Placement ends on the checks that the layout tool makes of its own database: legal cells and macros, a connected
# grid and every register clocked. The early sign-off then holds every endpoint and constraint.
ci-place: $(BUILD)/$(PLACED_STAGE).odb
	RRE_CHECK_STAGE=$(PLACED_STAGE) $(call lay_out_checked,$(PLACE_CHECKS),$(LOGS)/place_checks.log) || \
	    { tail -n 30 $(LOGS)/place_checks.log; exit 1; }

check-floorplan: $(BUILD)/$(PLACED_STAGE).odb
	python3 scripts/check_floorplan.py $(PLACED_DEF)

$(CI_NETLIST): $(BUILD)/$(CI_STAGE).odb
	mkdir -p $(LOGS)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(BUILD)/write_netlist.tcl
	$(call lay_out,$(BUILD)/write_netlist.tcl,$(LOGS)/write_netlist.log)

# ============================================================================
# Equivalence
# ============================================================================

# The proof runs in two steps that chain: the synthesized netlist against the RTL, guided by the inner stages of
# synthesis, and the placed netlist against the synthesized one, guided by hints that pair each clone with its
# register. The checker refuses paths through links and inputs in its own folder, so each step runs in the real
# build folder with its inputs one level below. PROVED_NETLIST may name another placed netlist to prove.
EQUIVALENCE_DIR  := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence
PROVED_NETLIST   := $(CI_NETLIST)
EXTRA_HINTS      :=

# Synthesis with clock gating writes hints on the gated registers beside its stages, and the proof reads those
# with the gates taken as enables.
SYNTHESIS_HINTS  := stages
SYNTHESIS_JOB    := tools/equivalence_synthesis.yaml

equivalence: $(EQUIVALENCE_DIR)/layout/pass

$(STAMPS)/equivalence_synthesis.sum: $(SYNTH_NETLIST) $(RTL_FILES) tools/tools.mk $(EQUIVALENCE_JOBS) $(SYNTHESIS_JOB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(EQUIVALENCE_ID))

$(EQUIVALENCE_DIR)/synthesis/pass: $(STAMPS)/equivalence_synthesis.sum
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(@D)/in/
	cp $(SYNTH_NETLIST) $(@D)/in/netlist.v
	cp -r $(SYNTH_DIR)/$(SYNTHESIS_HINTS) $(@D)/in/stages
	$(call equivalence_job,$(SYNTHESIS_JOB),$(@D)/job.yaml)
	cd $(@D) && $(call prove,job.yaml,equivalence.log) || { tail -n 30 equivalence.log; exit 1; }
	tail -n 1 $(@D)/equivalence.log
	touch $@

$(STAMPS)/equivalence_layout.sum: $(PROVED_NETLIST) $(SYNTH_NETLIST) tools/tools.mk $(EQUIVALENCE_JOBS) \
                                  tools/strip_ports.py tools/clone_hints.py $(EXTRA_HINTS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(EQUIVALENCE_ID))

# Scan is compared in functional mode, so the chain outputs leave both netlists.
$(EQUIVALENCE_DIR)/layout/pass: $(STAMPS)/equivalence_layout.sum $(EQUIVALENCE_DIR)/synthesis/pass
	rm -rf $(@D)
	mkdir -p $(@D)/in/clones
	python3 tools/strip_ports.py $(SYNTH_NETLIST) $(@D)/in/synthesized.v scan_out
	python3 tools/strip_ports.py $(PROVED_NETLIST) $(@D)/in/placed.v scan_out
	python3 tools/clone_hints.py $(@D)/in/synthesized.v $(@D)/in/placed.v $(@D)/in/clones
	$(if $(EXTRA_HINTS),cat $(EXTRA_HINTS) >> $(@D)/in/clones/hints.lec)
	$(call equivalence_job,tools/equivalence_layout.yaml,$(@D)/job.yaml)
	cd $(@D) && $(call prove,job.yaml,equivalence.log) || { tail -n 30 equivalence.log; exit 1; }
	tail -n 1 $(@D)/equivalence.log
	touch $@

# ============================================================================
# Sign-off
# ============================================================================

early: $(BUILD)/$(PLACED_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# ============================================================================
# Finished layout and hand-off views
# ============================================================================

FINAL_STAGE      := finish
FINAL_DEF        := $(BUILD)/final.def
FINAL_GDS        := $(BUILD)/final.gds
FINAL_ODB        := $(BUILD)/$(FINAL_STAGE).odb
VIEW_DIR         := $(BUILD)/views
VIEW_REPORTS     := $(BUILD)/reports
VIEW_MODES       := func shift
SLOW_VIEW        := $(VIEW_DIR)/$(TOP)_slow_1p08V_125C
FAST_VIEW        := $(VIEW_DIR)/$(TOP)_fast_1p32V_m40C
VIEW_SDC         := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)
VIEW_READS       := $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(LOGS)/views_read_$(mode)_$(corner).log))
VIEW_CHECK       := $(VIEW_REPORTS)/views_check.rpt
VIEW_FILES       := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v \
                    $(SLOW_VIEW).lib $(SLOW_VIEW).spef $(FAST_VIEW).lib $(FAST_VIEW).spef $(VIEW_SDC)
VIEW_TIMING      := $(VIEW_REPORTS)/views_slow.rpt $(VIEW_REPORTS)/views_fast.rpt

# A build with TEST_VIEWS set also hands over a test-mode timing view of each corner under its own name.
TEST_VIEWS       :=
TEST_SLOW_VIEW   := $(VIEW_DIR)/$(TOP)_test_slow_1p08V_125C
TEST_FAST_VIEW   := $(VIEW_DIR)/$(TOP)_test_fast_1p32V_m40C
ifneq ($(TEST_VIEWS),)
VIEW_FILES       += $(TEST_SLOW_VIEW).lib $(TEST_FAST_VIEW).lib
VIEW_TIMING      += $(VIEW_REPORTS)/views_test_slow.rpt $(VIEW_REPORTS)/views_test_fast.rpt
endif

# The views count as built once their check has passed.
VIEWS            := $(VIEW_FILES) $(VIEW_CHECK)

$(VIEW_DIR)/$(TOP).gds: $(FINAL_ODB) flow/gds.py
	mkdir -p $(VIEW_DIR) $(LOGS)
	python3 flow/gds.py $(FINAL_DEF) $@ $(TOP) > $(LOGS)/gds.log 2>&1 || { tail -n 30 $(LOGS)/gds.log; exit 1; }

# Sign-off reads the layout beside the other stages' files.
$(FINAL_GDS): $(VIEW_DIR)/$(TOP).gds
	cp $< $@

$(VIEW_DIR)/$(TOP).v: $(FINAL_ODB)
	mkdir -p $(VIEW_DIR)
	cp $(BUILD)/final.v $@

# The layout tool's extraction leaves out the resistance of the vias, about a fifth of the total on this layout,
# so the views take OpenROAD's, as sign-off does. The kit has one set of rules, at nominal, and as in sign-off the
# slow corner takes 12% more capacitance and the fast corner 12% less, with the resistance as extracted.
NOMINAL_SPEF     := $(BUILD)/views_nominal.spef
SLOW_RC_SCALE    := 1.12
FAST_RC_SCALE    := 0.88

$(NOMINAL_SPEF): $(FINAL_ODB) flow/views_rc.tcl $(FLOW_COMMON)
	mkdir -p $(LOGS)
	openroad -exit -no_splash -threads $(THREADS) -log $(LOGS)/views_rc.log flow/views_rc.tcl > /dev/null || \
	    { tail -n 30 $(LOGS)/views_rc.log; exit 1; }

$(SLOW_VIEW).spef: $(NOMINAL_SPEF) flow/spef_corner.py
	mkdir -p $(VIEW_DIR)
	python3 flow/spef_corner.py $< $@ --capacitance $(SLOW_RC_SCALE)

$(FAST_VIEW).spef: $(NOMINAL_SPEF) flow/spef_corner.py
	mkdir -p $(VIEW_DIR)
	python3 flow/spef_corner.py $< $@ --capacitance $(FAST_RC_SCALE)

# Each corner's timing view is written in a session of its own.
VIEW_SCRIPTS     := flow/views.tcl flow/lef_antenna.py $(FLOW_COMMON) $(SDC_FILES)

$(VIEW_DIR)/$(TOP).lef $(SLOW_VIEW).lib $(VIEW_REPORTS)/views_slow.rpt &: $(FINAL_ODB) $(SLOW_VIEW).spef $(VIEW_SCRIPTS)
	RRE_VIEW_CORNER=slow $(call lay_out,flow/views.tcl,$(LOGS)/views_slow.log) || { tail -n 30 $(LOGS)/views_slow.log; exit 1; }

$(FAST_VIEW).lib $(VIEW_REPORTS)/views_fast.rpt &: $(FINAL_ODB) $(FAST_VIEW).spef $(VIEW_SCRIPTS)
	RRE_VIEW_CORNER=fast $(call lay_out,flow/views.tcl,$(LOGS)/views_fast.log) || { tail -n 30 $(LOGS)/views_fast.log; exit 1; }

# The test views are timed in the shift mode with scan_en left free, on the same extracted parasitics.
$(TEST_SLOW_VIEW).lib $(VIEW_REPORTS)/views_test_slow.rpt &: $(FINAL_ODB) $(SLOW_VIEW).spef $(VIEW_SCRIPTS)
	RRE_VIEW_MODE=test RRE_VIEW_CORNER=slow $(call lay_out,flow/views.tcl,$(LOGS)/views_test_slow.log) || \
	    { tail -n 30 $(LOGS)/views_test_slow.log; exit 1; }

$(TEST_FAST_VIEW).lib $(VIEW_REPORTS)/views_test_fast.rpt &: $(FINAL_ODB) $(FAST_VIEW).spef $(VIEW_SCRIPTS)
	RRE_VIEW_MODE=test RRE_VIEW_CORNER=fast $(call lay_out,flow/views.tcl,$(LOGS)/views_test_fast.log) || \
	    { tail -n 30 $(LOGS)/views_test_fast.log; exit 1; }

$(VIEW_DIR)/$(TOP)_%.sdc: $(FINAL_ODB) $(SLOW_VIEW).spef $(FAST_VIEW).spef flow/views_sdc.tcl $(FLOW_COMMON) $(SDC_FILES)
	RRE_VIEW_MODE=$* $(call lay_out,flow/views_sdc.tcl,$(LOGS)/views_sdc_$*.log) || { tail -n 30 $(LOGS)/views_sdc_$*.log; exit 1; }

# Each hand-off constraint file is read again with nothing but one corner's libraries and the netlist.
$(LOGS)/views_read_%.log: $(VIEW_SDC) $(VIEW_DIR)/$(TOP).v flow/views_sdc_read.tcl
	RRE_VIEW_MODE=$(word 1,$(subst _, ,$*)) RRE_VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(call lay_out,flow/views_sdc_read.tcl,$@) || { tail -n 30 $@; exit 1; }

# A test view is held to the layout as the functional one is, with the shift mode's derates and loads, and must
# check scan_en against both clocks, which no functional view may do.
TEST_VIEW_CHECK   = python3 scripts/check_views.py timing --corner slow_1p08V_125C --liberty $(TEST_SLOW_VIEW).lib \
                        --report $(VIEW_REPORTS)/views_test_slow.rpt --constraints $(VIEW_DIR)/$(TOP)_shift.sdc && \
                    python3 scripts/check_views.py timing --corner fast_1p32V_m40C --liberty $(TEST_FAST_VIEW).lib \
                        --report $(VIEW_REPORTS)/views_test_fast.rpt --constraints $(VIEW_DIR)/$(TOP)_shift.sdc &&

$(VIEW_CHECK): $(VIEW_FILES) $(VIEW_TIMING) $(VIEW_READS) scripts/check_views.py
	{ python3 scripts/check_views.py timing --corner slow_1p08V_125C --liberty $(SLOW_VIEW).lib \
	      --report $(VIEW_REPORTS)/views_slow.rpt --constraints $(VIEW_DIR)/$(TOP)_func.sdc && \
	  python3 scripts/check_views.py timing --corner fast_1p32V_m40C --liberty $(FAST_VIEW).lib \
	      --report $(VIEW_REPORTS)/views_fast.rpt --constraints $(VIEW_DIR)/$(TOP)_func.sdc && \
	  $(if $(TEST_VIEWS),$(TEST_VIEW_CHECK)) \
	  python3 scripts/check_views.py scan-enable --corner slow_1p08V_125C --functional $(SLOW_VIEW).lib \
	      $(if $(TEST_VIEWS),--test $(TEST_SLOW_VIEW).lib) && \
	  python3 scripts/check_views.py scan-enable --corner fast_1p32V_m40C --functional $(FAST_VIEW).lib \
	      $(if $(TEST_VIEWS),--test $(TEST_FAST_VIEW).lib) && \
	  python3 scripts/check_views.py constraints $(VIEW_SDC) --logs $(VIEW_READS) && \
	  python3 scripts/check_views.py abstract $(VIEW_DIR)/$(TOP).lef $(FINAL_DEF) && \
	  python3 scripts/check_views.py names --top $(TOP) --gds $(VIEW_DIR)/$(TOP).gds --lef $(VIEW_DIR)/$(TOP).lef \
	      --netlist $(VIEW_DIR)/$(TOP).v --liberty $(filter %.lib,$(VIEW_FILES)) --spef $(filter %.spef,$(VIEW_FILES)) \
	      --sdc $(VIEW_SDC); } > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: gds views
gds: $(FINAL_GDS)
views: $(VIEWS)

# Stage balance again on the extracted parasitics of the finished layout
ROUTED_STAGES    := $(BUILD)/reports/stage_balance_routed.rpt

$(ROUTED_STAGES): $(BUILD)/$(FINAL_STAGE).odb flow/routed_report.tcl flow/stage_report.tcl
	$(call lay_out,flow/routed_report.tcl,$(LOGS)/routed_report.log) || { tail -n 30 $(LOGS)/routed_report.log; exit 1; }

# Setup slack by class of endpoint on the placement, the clock tree and the finished layout, as the grade's trial
# counted it.
CLASS_STAGES     := $(PLACED_STAGE) clock_tree $(FINAL_STAGE)

.PHONY: classes
classes: $(BUILD)/$(FINAL_STAGE).odb
	for stage in $(CLASS_STAGES); do \
	    RRE_CLASS_STAGE=$$stage $(call lay_out,flow/class_report.tcl,$(LOGS)/classes_$$stage.log) || exit 1; \
	    cat $(VIEW_REPORTS)/classes_$$stage.rpt; \
	done

# Read, address and hold slack at the history SRAMs after the tree and on the finished layout, with the worst read in
# full.
.PHONY: history
history: $(BUILD)/$(FINAL_STAGE).odb
	for stage in clock_tree $(FINAL_STAGE); do \
	    RRE_HISTORY_STAGE=$$stage $(call lay_out,flow/history_report.tcl,$(LOGS)/history_$$stage.log) || exit 1; \
	    cat $(VIEW_REPORTS)/history_$$stage.rpt; \
	done

# Release 1.0's picture in the release notes, drawn off screen by OpenROAD's viewer and reduced to a small palette.
PICTURE          := doc/images/rre_layout.png

picture: $(FINAL_GDS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(BUILD)/layout.png \
	    openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -n 30 $(LOGS)/picture.log; exit 1; }
	convert $(BUILD)/layout.png -resize 720x -colors 64 PNG8:$(PICTURE)

# ============================================================================
# Sign-off of the finished layout
# ============================================================================

# The command judges the finished layout. The project's own scripts then judge what it does not measure: stage
# balance and clone-group fanout from the placed reports, the floorplan and scan plan, the scan chains, unknown
# control outputs after reset, and the pipeline latency.
CHECK_DIR        := $(BUILD)/checks

FINAL_NETLIST    := $(BUILD)/final.v

OWN_CHECKS        = "python3 scripts/stage_balance.py $(BUILD)/reports/stage_balance.rpt --period $(CLOCK_PERIOD)" \
                    "python3 scripts/stage_balance.py $(ROUTED_STAGES) --period $(CLOCK_PERIOD)" \
                    "python3 scripts/clone_report.py $(BUILD)/reports/clone_groups.rpt" \
                    "python3 scripts/check_floorplan.py $(PLACED_DEF)" \
                    "python3 scripts/check_floorplan.py $(FINAL_DEF)" \
                    "python3 scripts/scan_flush.py $(FINAL_NETLIST) $(CHECK_DIR) --simulator '$(SIMULATION_COMMAND)' --models $(SIMULATION_MODELS)" \
                    "python3 scripts/xcheck.py $(CHECK_DIR) $(XCHECK_PATCHES) --simulator '$(SIMULATION_COMMAND)' --models $(SIMULATION_MODELS)" \
                    "python3 scripts/pipeline_latency.py $(FINAL_NETLIST) $(CHECK_DIR)"

# make signoff judges every layout: Release 1.0, the ECO of revision 2 on it, the 150 MHz grade, the
# twelve-channel derivative, the metal-only ECO of revision 3 on it, the low-power and compact layouts of revision 3
# and the long-window derivative. Each part runs whole, so that a failure of one does not hide the state of the
# others.
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory release-signoff || failed=1; \
	$(MAKE) --no-print-directory eco-signoff || failed=1; \
	$(MAKE) --no-print-directory grade-signoff || failed=1; \
	$(MAKE) --no-print-directory derivative-signoff || failed=1; \
	$(MAKE) --no-print-directory revision3-signoff || failed=1; \
	$(MAKE) --no-print-directory lowpower-signoff || failed=1; \
	$(MAKE) --no-print-directory compact-signoff || failed=1; \
	$(MAKE) --no-print-directory window-signoff || failed=1; \
	$(MAKE) --no-print-directory sixteen-signoff || failed=1; \
	exit $$failed

.PHONY: release-signoff
release-signoff: $(FINAL_GDS) $(VIEWS) $(ROUTED_STAGES) $(BUILD)/$(PLACED_STAGE).odb $(BASE_BENCH)
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed=1; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    eval "$$check" || failed=1; \
	done; \
	exit $$failed

# The feed points follow the TopMetal1 straps of the finished layout. The file is committed, since the sign-off
# configuration includes it, and this target writes it again after a change of the floorplan or grid.
power-sources: $(FINAL_GDS)
	python3 scripts/power_sources.py $(FINAL_DEF) --output signoff/rre_power.toml

# ============================================================================
# Later releases
# ============================================================================

include make/rre_eco1.mk
include make/rre150.mk
include make/rre12.mk
include make/rre12_eco1.mk
include make/rre12lp.mk
include make/rre12c.mk
include make/rre12w.mk
include make/rre16w.mk

# ============================================================================
# Continuous integration
# ============================================================================

SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
# The placements of the grade and of the low-power layout are left to make signoff, since the long-window and
# sixteen-channel jobs left their sources and settings alone and their GDS bytes unchanged. The low-power layout's
# stepper proof case stays. The steps run in two lanes side by side, each on half the threads, after every patched
# source tree has been built once, so that no two steps build the same tree.
CI_LANE_ONE       := ci-validate model ci-bench ci-place equivalence early check-floorplan ci-eco-bench \
                     ci-grade-bench ci-derivative-bench ci-derivative-place ci-revision3-bench ci-spare-cases \
                     ci-power-cases ci-lowpower-bench ci-lowpower-proof-case ci-area-cases \
                     ci-compact-design ci-compact-place
CI_LANE_TWO       := ci-window-design ci-window-place ci-sixteen-design ci-sixteen-place
CI_STEPS          := $(CI_LANE_ONE) $(CI_LANE_TWO)
CI_LANE_THREADS   := $(shell echo $$(( ($(THREADS) + 1) / 2 )))
CI_LOGS           := $(BUILD)/ci

.PHONY: ci-validate ci-bench ci-sources

ci-validate:
	signoff validate $(SIGNOFF_CONFIG)

ci-bench: $(BASE_BENCH)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS)

ci-sources: $(BASE_BENCH) $(ECO_SOURCES) $(DERIVATIVE_SOURCES) $(REVISION3_SOURCES) $(LOWPOWER_SOURCES) \
            $(COMPACT_SOURCES) $(WINDOW_SOURCES) $(SIXTEEN_SOURCES)

# Every step runs, so that one failure does not hide the state of the others. Each lane keeps a log of its own,
# printed whole when both have ended.
ci: ci-sources
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	for lane in one two; do \
	    if [ $$lane = one ]; then steps="$(CI_LANE_ONE)"; else steps="$(CI_LANE_TWO)"; fi; \
	    ( for step in $$steps; do \
	          start=$$(date +%s); \
	          echo "== $$step"; \
	          if $(MAKE) --no-print-directory THREADS=$(CI_LANE_THREADS) $$step; then result=passed; else result=failed; fi; \
	          echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	      done ) > $(CI_LOGS)/lane_$$lane.log 2>&1 & \
	done; \
	wait; \
	cat $(CI_LOGS)/lane_one.log $(CI_LOGS)/lane_two.log; \
	passed=$$(cat $(CI_LOGS)/lane_one.log $(CI_LOGS)/lane_two.log | grep -cE '^== [^ ]+ passed in'); \
	failed=$$(cat $(CI_LOGS)/lane_one.log $(CI_LOGS)/lane_two.log | grep -cE '^== [^ ]+ failed in'); \
	echo "$$passed passed, $$failed failed of $(words $(CI_STEPS)) steps"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

clean:
	rm -rf $(BUILD) $(BENCH_DIR)

FORCE:
