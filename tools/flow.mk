# ==========================================================================
# flow.mk  Tool commands of the flow, included by the Makefile
# ==========================================================================

THREADS ?= 8
comma := ,
space := $(subst ,, )

# ==========================================================================
# Synthesis
# ==========================================================================

# $(call synthesize,OUT,FILES): the log's summary line is shown
synthesize = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(THREADS) $(2) > $(1)/synth.log 2>&1 && \
  grep -h "FLOW-040" $(1)/synth.log

# ==========================================================================
# Layout
# ==========================================================================

# $(call layout,SCRIPT,LOG): one session a stage, each reading the last
# stage's database from the build folder; the log's end is shown on failure
layout = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null || { tail -n 20 $(2); false; }

# $(call picture,SCRIPT,LOG): laypnr draws no picture, so OpenROAD reads
# the DEF for it
picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -log $(2) $(1) > /dev/null || { tail -n 20 $(2); false; }

# ==========================================================================
# Simulation
# ==========================================================================

kit_models := \
  $(foreach size,512x64 256x64 512x32,-v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# $(call bench_build,OUT,TOP,TIMESCALE,INCLUDES,FILES)
bench_build = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique \
  --timescale $(3) --top-module $(2) --Mdir $(1) -o bench \
  $(addprefix -I,$(4)) $(5) $(kit_models) > $(1).log 2>&1

# ==========================================================================
# Equivalence
# ==========================================================================

kit_libs := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,512x64 256x64 512x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

# $(call reference,FOLDER,FILES,REMOVED): the RTL as word-level cells,
# without the output ports REMOVED
reference = gatesyn ref --top winterset --names slang $(addprefix --lib ,$(kit_libs)) $(addprefix --remove-port ,$(3)) \
  --findings $(1)/ref.findings -o $(1)/ref.v $(2) > $(1)/ref.log 2>&1

equivalence_job := tools/eqcheck.yaml

# $(call equivalence,FOLDER,CONSTANTS): the job from $(equivalence_job), with
# the inputs held as CONSTANTS ({scan_en: 0}, or {} for none), run in the
# real folder because the checker refuses a path through a link. Where the
# reference holds values that the RTL leaves open, an x of the reference
# may match any value.
equivalence = open=free; grep -q -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings && open=dont_care; \
  sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(kit_libs)))|" -e "s|@GOLDEN_X@|$$open|" -e "s|@CONSTANTS@|$(2)|" $(equivalence_job) > $(1)/job.yaml && \
  cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -h -o "Verdict: [A-Z]* (exit [0-9]*)" eqcheck.log; exit $$status; }

# ==========================================================================
# Sign-off
# ==========================================================================

signoff_run = signoff run signoff/winterset.toml
