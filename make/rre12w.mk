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

$(WINDOW_STAMPS)/sources.sum: $(REVISION3_SOURCES) $(WINDOW_PATCHES) FORCE
	@$(call stamp,$@,$(REVISION3_STAMPS)/sources.sum $(WINDOW_PATCHES),sources)

$(WINDOW_SOURCES): $(WINDOW_STAMPS)/sources.sum
	rm -rf $(WINDOW_SRC)
	mkdir -p $(WINDOW_SRC)
	cp -r $(addprefix $(REVISION3_SRC)/,$(SOURCE_TREES)) $(WINDOW_SRC)/
	rm -rf $(WINDOW_SRC)/tb/vectors $(WINDOW_SRC)/model/__pycache__
	for patch in $(WINDOW_PATCHES); do patch -p1 -s -d $(WINDOW_SRC) < $$patch || exit 1; done
	python3 $(WINDOW_SRC)/tb/gen_vectors.py > /dev/null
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
