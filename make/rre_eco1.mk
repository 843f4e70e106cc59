# ----------------------------------------------------------------------------
# rre_eco1.mk : Release 1.1, revision 2 as a functional ECO
# ----------------------------------------------------------------------------

# ============================================================================
# Release 1.1: the saturation status as a functional ECO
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

# The ECO's own rules stand only in the top build, since the runs on the ECO's and the grade's folders reuse the
# release's.
ifeq ($(FROZEN_LAYOUT)$(GRADE),)

# The patched RTL is synthesized, and its equivalence proved, by the release's rules run on the ECO's folder.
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

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci-eco-bench

# Revision 2: its model's own tests, then the same checks of the patched bench in a folder of their own.
ci-eco-bench: $(ECO_SOURCES)
	signoff validate $(ECO_CONFIG)
	python3 -m pytest -q $(ECO_SRC)/model
	signoff run $(ECO_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(ECO_BUILD)/ci_signoff
