# ==========================================================================
# checks.mk  Simulator commands of the reset and scan checks
# ==========================================================================

BUILD   ?= build/winterset
THREADS ?= 8

.PHONY: xcheck xcheck-rtl xcheck-netlist scan-check scan-check-placed

check_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ==========================================================================
# Four-state reset check
# ==========================================================================

# $(call xcheck_run,LOG,LIST,NETLIST,OPTIONS)
xcheck_run = tclsh tests/xcheck/run_xcheck.tcl -log $(1) -timeout 900 -files $(2) $(addprefix -input ,$(3)) -- \
  poppy sim -f $(2) $(3) --top xcheck_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS) $(4)

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call xcheck_run,$(BUILD)/xcheck/rtl.log,tests/xcheck/xcheck.f)

# The specify blocks of the kit's cell models hold only zero delays and
# limits, so they are left out.
xcheck-netlist: $(BUILD)/synth.v
	$(call xcheck_run,$(BUILD)/xcheck/synth.log,tests/xcheck/xcheck_netlist.f,$(BUILD)/synth.v,-nospecify)

# ==========================================================================
# Scan shift check
# ==========================================================================

scan_models := \
  $(check_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach size,512x64 256x64 512x32,$(check_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

# $(call scan_run,NETLIST,OUT)
scan_run = tclsh tests/scan/run_scan.tcl -netlist $(1) $(addprefix -cells ,$(scan_models)) \
  -chains 16 -out $(2) -timeout 900 -- \
  poppy sim -f tests/scan/scan_shift.f $(1) -nospecify --top scan_shift_tb --seed 1 \
  --threads $(THREADS) --build-threads $(THREADS)

# The hand-off netlist, and the placed one for a check before the clock tree
scan-check: $(BUILD)/finish.done
	$(call scan_run,$(BUILD)/final.v,$(BUILD)/scan)

scan-check-placed: $(BUILD)/place.done
	$(call scan_run,$(BUILD)/3_place.v,$(BUILD)/scan_placed)
