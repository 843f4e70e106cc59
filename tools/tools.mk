# ----------------------------------------------------------------------------
# tools.mk : the tools behind each step of the build
# ----------------------------------------------------------------------------

THREADS          ?= 8
KIT_REF          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HISTORY_CELL     ?= RM_IHPSG13_2P_256x16_c2_bm_bist

# ============================================================================
# Synthesis
# ============================================================================

SYNTHESIS        := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_ID      = $(shell $(SYNTHESIS) --version 2>&1 | head -n 1)
SYNTHESIS_LIBS   := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(KIT_REF)/sg13g2_sram/lib/$(HISTORY_CELL)_slow_1p08V_125C.lib \
                    $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# $(call synthesize,folder,top,channels,sdc,files)
synthesize = THREADS=$(THREADS) RRE_SYNTH_OPTIONS=$(SYNTH_OPTIONS) $(SYNTHESIS) --run-record $(1)/run.json $(SYNTHESIS_SCRIPT) \
             $(1) $(2) $(3) $(4) $(5) > $(1)/synth.log 2>&1

# ============================================================================
# Layout
# ============================================================================

LAYOUT           := laypnr
LAYOUT_ID         = $(shell $(LAYOUT) -version 2>&1 | tail -n 1)
PLACE_CHECKS     := tools/place_checks.tcl

# $(call lay_out,script,log)
lay_out = $(LAYOUT) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# $(call lay_out_checked,script,log): the run record makes the exit code follow the checks that the script names.
lay_out_checked = $(LAYOUT) -exit -no_splash -threads $(THREADS) --run-record $(basename $(2)).run.json \
                  -log $(2) $(1) > /dev/null

# ============================================================================
# Simulation
# ============================================================================

SIMULATOR        := poppy
SIMULATOR_ID      = $(shell $(SIMULATOR) --version 2>&1 | head -n 1)
SIMULATION_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(KIT_REF)/sg13g2_sram/verilog/$(HISTORY_CELL).v \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# $(call simulate,top,seed,plusargs,files,log)
# The kit models carry specify blocks whose checks mean nothing in a simulation without delays.
simulate = $(SIMULATOR) sim -nospecify --top $(1) --seed $(2) $(4) $(3) > $(5) 2>&1

# The project's own gate-level and four-state checks take the simulator's command line whole.
SIMULATION_COMMAND = $(SIMULATOR) sim -nospecify --seed 1

# ============================================================================
# Equivalence
# ============================================================================

EQUIVALENCE      := eqcheck
EQUIVALENCE_ID    = $(shell $(EQUIVALENCE) --version 2>&1 | head -n 1)
EQUIVALENCE_JOBS := tools/equivalence_synthesis.yaml tools/equivalence_layout.yaml

# $(call equivalence_job,template,file)
equivalence_job = sed 's|@KIT_REF@|$(KIT_REF)|g; s|RM_IHPSG13_2P_256x16_c2_bm_bist|$(HISTORY_CELL)|g; s|@TOP@|$(TOP)|g; s|@THREADS@|$(THREADS)|' \
                  $(1) > $(2)

# $(call prove,job,log) from the job's own folder
prove = $(EQUIVALENCE) --config $(1) > $(2) 2>&1
