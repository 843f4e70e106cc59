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
# $(call stamp,file,inputs,words)
stamp = mkdir -p $(dir $(1)) && { echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new && \
        if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi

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
tests:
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
FLOW_COMMON      := flow/settings.tcl flow/stage_report.tcl flow/spare_cells.tcl flow/spare_sites.py $(GRADE_SETTINGS) \
                    $(if $(POWER_VCD),$(POWER_VCD) tools/power_test.tcl)
stage_input       = $(shell sed -n 's/^load_design \([a-z_0-9]*\).*/\1/p' flow/$(1).tcl | head -n 1)
stage_database    = $(if $(filter synth,$(1)),$(SYNTH_NETLIST),$(BUILD)/$(1).odb)

export RRE_BUILD   = $(abspath $(BUILD))
export RRE_NETLIST = $(abspath $(SYNTH_NETLIST))
export RRE_SDC     = $(abspath $(FUNC_SDC))
export RRE_THREADS = $(THREADS)
export RRE_GRADE_SETTINGS = $(GRADE_SETTINGS)
export RRE_POWER_VCD = $(if $(POWER_VCD),$(abspath $(POWER_VCD)))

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

# The README's picture, drawn off screen by OpenROAD's viewer and reduced to a small palette.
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
# twelve-channel derivative, the metal-only ECO of revision 3 on it and the low-power layout of revision 3. Each
# part runs whole, so that a failure of one does not hide the state of the others.
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory release-signoff || failed=1; \
	$(MAKE) --no-print-directory eco-signoff || failed=1; \
	$(MAKE) --no-print-directory grade-signoff || failed=1; \
	$(MAKE) --no-print-directory derivative-signoff || failed=1; \
	$(MAKE) --no-print-directory revision3-signoff || failed=1; \
	$(MAKE) --no-print-directory lowpower-signoff || failed=1; \
	exit $$failed

.PHONY: release-signoff
release-signoff: $(FINAL_GDS) $(VIEWS) $(ROUTED_STAGES) $(BUILD)/$(PLACED_STAGE).odb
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
# Release 1.1: the saturation status as a functional ECO
# ============================================================================

# The RTL, model and testbench of revision 2 are patches on a copy of the release's sources, so that the targets
# above still build Release 1.0 exactly. The patched bench reads vectors from its own copy of the generator.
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

$(ECO_STAMPS)/sources.sum: $(shell find $(SOURCE_TREES) -type f -not -name '*.pyc') $(ECO_PATCHES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),sources)

$(ECO_SOURCES): $(ECO_STAMPS)/sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(SOURCE_TREES) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tb/vectors $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/tb/gen_vectors.py > /dev/null
	touch $@

# The ECO's own rules stand only in the top build, since the runs on the ECO's and the grade's folders reuse the
# release's.
ifeq ($(FROZEN_LAYOUT)$(GRADE),)

# The patched RTL is synthesized, and its equivalence proved, by the rules above run on the ECO's folder.
ECO_MAKE          = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" FROZEN_LAYOUT=1
ECO_SYNTH        := $(ECO_BUILD)/synth/$(TOP).v

.PHONY: eco-synth eco-layout eco-views eco-picture eco-equivalence eco-signoff

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SOURCES) FORCE
	@$(ECO_MAKE) synth

# ----------------------------------------------------------------------------
# The piece
# ----------------------------------------------------------------------------

# The piece reads nets of the released netlist, some of which the script finds by their function, and is
# synthesized alone with the polarity of those nets.
ECO_PIECE        := $(ECO_BUILD)/piece
ECO_TAPS         := $(ECO_PIECE)/taps.tcl
ECO_WRAPPER      := $(ECO_PIECE)/splice.sv
ECO_PIECE_SYNTH  := $(ECO_PIECE)/synth/saturation_splice.v
ECO_CELLS        := $(ECO_PIECE)/cells.tcl
SLOW_CELL_LIB    := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_STAMPS)/taps.sum: $(FINAL_ODB) flow/eco1/find_taps.py FORCE
	@$(call stamp,$@,$(FINAL_NETLIST) flow/eco1/find_taps.py,taps)

$(ECO_TAPS) $(ECO_WRAPPER) &: $(ECO_STAMPS)/taps.sum
	mkdir -p $(ECO_PIECE)
	python3 flow/eco1/find_taps.py $(FINAL_NETLIST) --liberty $(SLOW_CELL_LIB) --taps $(ECO_TAPS) --wrapper $(ECO_WRAPPER)

$(ECO_STAMPS)/piece.sum: $(ECO_WRAPPER) flow/eco1/saturation_piece.sv flow/eco1/piece.sdc $(SYNTHESIS_SCRIPT) tools/tools.mk FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(SYNTHESIS_ID))

$(ECO_PIECE_SYNTH): $(ECO_STAMPS)/piece.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize,$(@D),saturation_splice,-,flow/eco1/piece.sdc,flow/eco1/saturation_piece.sv $(ECO_WRAPPER)) || \
	    { tail -n 30 $(@D)/synth.log; exit 1; }

$(ECO_STAMPS)/cells.sum: $(ECO_PIECE_SYNTH) $(ECO_SYNTH) flow/eco1/piece_cells.py FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),cells)

$(ECO_CELLS): $(ECO_STAMPS)/cells.sum
	python3 flow/eco1/piece_cells.py $(ECO_PIECE_SYNTH) --synthesis $(ECO_SYNTH) --output $@

# ----------------------------------------------------------------------------
# The layout
# ----------------------------------------------------------------------------

# The splice starts from a copy of the released database, which stays untouched in its own folder. The repair
# stage is named eco and the last stage finish, as in the release, so that the release's finish, report and view
# scripts serve the ECO's folder as well.
ECO_FINAL_ODB    := $(ECO_BUILD)/finish.odb
ECO_FINAL_DEF    := $(ECO_BUILD)/final.def
ECO_FINAL_GDS    := $(ECO_BUILD)/final.gds
ECO_FINAL_NETLIST:= $(ECO_BUILD)/final.v
ECO_ENV           = RRE_BUILD=$(abspath $(ECO_BUILD)) RRE_ECO_PIECE=$(abspath $(ECO_PIECE)) \
                    RRE_RELEASE_REPORTS=$(abspath $(BUILD)/reports)

$(ECO_STAMPS)/release.sum: $(FINAL_ODB) FORCE
	@$(call stamp,$@,$(FINAL_ODB),release)

$(ECO_BUILD)/release.odb: $(ECO_STAMPS)/release.sum
	cp $(FINAL_ODB) $@

$(ECO_STAMPS)/splice.sum: $(ECO_BUILD)/release.odb $(ECO_TAPS) $(ECO_CELLS) flow/eco1/splice.tcl $(FLOW_COMMON) \
                          $(SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) $(BUILD)/reports/scan_chains.rpt,$(LAYOUT_ID))

$(ECO_BUILD)/splice.odb: $(ECO_STAMPS)/splice.sum
	mkdir -p $(ECO_LOGS)
	$(ECO_ENV) $(call lay_out,flow/eco1/splice.tcl,$(ECO_LOGS)/splice.log) || { tail -n 30 $(ECO_LOGS)/splice.log; exit 1; }

$(ECO_STAMPS)/eco.sum: $(ECO_BUILD)/splice.odb flow/eco1/repair.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_ID))

$(ECO_BUILD)/eco.odb: $(ECO_STAMPS)/eco.sum
	$(ECO_ENV) $(call lay_out,flow/eco1/repair.tcl,$(ECO_LOGS)/repair.log) || { tail -n 30 $(ECO_LOGS)/repair.log; exit 1; }

$(ECO_STAMPS)/finish.sum: $(ECO_BUILD)/eco.odb flow/finish.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_ID))

$(ECO_FINAL_ODB): $(ECO_STAMPS)/finish.sum
	$(ECO_ENV) $(call lay_out,flow/finish.tcl,$(ECO_LOGS)/finish.log) || { tail -n 30 $(ECO_LOGS)/finish.log; exit 1; }

eco-layout: $(ECO_FINAL_ODB)

# Views, the routed stage balance and the equivalence proof come from the release's rules on the ECO's folder. The
# ECO keeps the release's abstract, so its LEF must equal the release's.
eco-views: $(ECO_FINAL_ODB) $(VIEW_DIR)/rre.lef
	@$(ECO_MAKE) gds views $(ECO_BUILD)/reports/stage_balance_routed.rpt
	diff $(VIEW_DIR)/rre.lef $(ECO_BUILD)/views/rre.lef > $(ECO_BUILD)/reports/lef_difference.rpt || \
	    { echo "eco-views: the ECO's LEF differs from the release's"; head -n 20 $(ECO_BUILD)/reports/lef_difference.rpt; exit 1; }
	@echo "eco-views: the ECO's LEF equals the release's"

# The picture of the ECO layout covers exactly the die, and the added cells are circled on it.
eco-picture: eco-views
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$(ECO_BUILD)/layout.png \
	    openroad -exit -no_splash flow/eco1/picture.tcl > $(ECO_LOGS)/picture.log 2>&1 || { tail -n 30 $(ECO_LOGS)/picture.log; exit 1; }
	python3 flow/eco1/mark_cells.py $(ECO_FINAL_DEF) $(ECO_BUILD)/release_cells.txt $(ECO_BUILD)/layout.png \
	    doc/images/rre_eco1_layout.png

eco-equivalence: $(ECO_FINAL_ODB) $(ECO_SYNTH)
	@$(ECO_MAKE) PROVED_NETLIST=$(abspath $(ECO_FINAL_NETLIST)) equivalence

# The command judges the ECO layout against the same limits, and the project's own scripts judge it as they judge
# the release: the clone groups are the release's, since the splice refuses to touch a cloned register's net, and
# the four-state check runs the patched RTL.
ECO_CHECK_DIR    := $(ECO_BUILD)/checks
ECO_OWN_CHECKS    = "$(MAKE) --no-print-directory eco-equivalence" \
                    "python3 scripts/stage_balance.py $(ECO_BUILD)/reports/stage_balance_routed.rpt" \
                    "python3 scripts/clone_report.py $(BUILD)/reports/clone_groups.rpt" \
                    "python3 scripts/check_floorplan.py $(ECO_FINAL_DEF)" \
                    "python3 scripts/scan_flush.py $(ECO_FINAL_NETLIST) $(ECO_CHECK_DIR) --simulator '$(SIMULATION_COMMAND)' --models $(SIMULATION_MODELS)" \
                    "python3 scripts/xcheck.py $(ECO_CHECK_DIR) --patch eco/rtl.patch --simulator '$(SIMULATION_COMMAND)' --models $(SIMULATION_MODELS)" \
                    "python3 scripts/pipeline_latency.py $(ECO_FINAL_NETLIST) $(ECO_CHECK_DIR)"

eco-signoff: eco-views $(ECO_SYNTH)
	@failed=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || failed=1; \
	for check in $(ECO_OWN_CHECKS); do \
	    echo "== $$check"; \
	    eval "$$check" || failed=1; \
	done; \
	exit $$failed

endif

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

$(DERIVATIVE_STAMPS)/sources.sum: $(ECO_SOURCES) $(DERIVATIVE_PATCHES) FORCE
	@$(call stamp,$@,$(ECO_STAMPS)/sources.sum $(DERIVATIVE_PATCHES),sources)

$(DERIVATIVE_SOURCES): $(DERIVATIVE_STAMPS)/sources.sum
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(SOURCE_TREES)) $(DERIVATIVE_SRC)/
	rm -rf $(DERIVATIVE_SRC)/tb/vectors $(DERIVATIVE_SRC)/model/__pycache__
	for patch in $(DERIVATIVE_PATCHES); do patch -p1 -s -d $(DERIVATIVE_SRC) < $$patch || exit 1; done
	python3 $(DERIVATIVE_SRC)/tb/gen_vectors.py > /dev/null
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

$(LOWPOWER_STAMPS)/sources.sum: $(REVISION3_SOURCES) $(LOWPOWER_PATCHES) FORCE
	@$(call stamp,$@,$(REVISION3_STAMPS)/sources.sum $(LOWPOWER_PATCHES),sources)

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
	touch $@

# The built bench, model and vectors must equal revision 3's byte for byte.
lowpower-bench-copy: $(LOWPOWER_SOURCES) $(REVISION3_SOURCES)
	@diff -r -x __pycache__ $(REVISION3_SRC)/tb $(LOWPOWER_SRC)/tb > $(LOWPOWER_BUILD)/bench_difference.txt && \
	 diff -r -x __pycache__ $(REVISION3_SRC)/model $(LOWPOWER_SRC)/model >> $(LOWPOWER_BUILD)/bench_difference.txt || \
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

# ============================================================================
# Continuous integration
# ============================================================================

SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS          := ci-validate model ci-bench ci-place equivalence early check-floorplan ci-eco-bench \
                     ci-grade-bench ci-grade-place ci-derivative-bench ci-derivative-place ci-revision3-bench ci-spare-cases \
                     ci-antenna-case ci-power-cases ci-lowpower-bench ci-lowpower-place ci-area-cases

.PHONY: ci-validate ci-bench ci-eco-bench ci-grade-bench ci-grade-place ci-derivative-bench ci-derivative-place \
        ci-spare-cases ci-revision3-bench ci-antenna-case

ci-validate:
	signoff validate $(SIGNOFF_CONFIG)

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS)

# Revision 2: its model's own tests, then the same checks of the patched bench in a folder of their own.
ci-eco-bench: $(ECO_SOURCES)
	signoff validate $(ECO_CONFIG)
	python3 -m pytest -q $(ECO_SRC)/model
	signoff run $(ECO_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(ECO_BUILD)/ci_signoff

# The grade runs revision 2's sources, whose coverage and mutants the step above judges, so its own checks are the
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

# The derivative's sources differ from revision 2's once elaborated at twelve channels, so it gets coverage and
# mutants of its own.
ci-derivative-bench: $(DERIVATIVE_SOURCES)
	signoff validate $(DERIVATIVE_CONFIG)
	signoff run $(DERIVATIVE_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(DERIVATIVE_BUILD)/ci_signoff

ci-derivative-place: derivative-ci-place

# The strict antenna report must fail on a report that holds a violation.
ci-antenna-case:
	@mkdir -p $(REVISION3_BUILD); \
	if python3 flow/eco12/antenna_report.py tests/cases/antenna_strict_one.lyrdb > $(REVISION3_BUILD)/antenna_case.log 2>&1; \
	then echo "ci-antenna-case: FAIL: a violation passed"; exit 1; fi; \
	grep -x "antenna_report: FAIL" $(REVISION3_BUILD)/antenna_case.log > /dev/null || \
	    { echo "ci-antenna-case: FAIL: no verdict line"; exit 1; }; \
	echo "ci-antenna-case: PASS (the case with one violation fails)"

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

# Every step runs, so that one failure does not hide the state of the others.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD) $(BENCH_DIR)

FORCE:
