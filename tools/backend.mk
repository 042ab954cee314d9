# ==========================================================================
# backend.mk  Clock tree, routing, finishing, GDS and timing reports
# ==========================================================================

# Included by the Makefile after its placement rules, since the rules below
# use BUILD, stamp and place.done from there.

# $(call hooked_layout,SCRIPT,LOG): a stage run through the tool's hooks in
# layout_hooks.tcl; the log's end is shown on failure
hooked_layout = LAYOUT_SCRIPT=$(1) laypnr -exit -no_splash -threads $(THREADS) -log $(2) tools/layout_hooks.tcl > /dev/null || { tail -n 20 $(2); false; }

# $(call clock_run,MODE,CORNER,LOG)
clock_run = CLOCK_MODE=$(1) CLOCK_CORNER=$(2) laypnr -exit -no_splash -threads $(THREADS) -log $(3) scripts/clock_report.tcl > /dev/null

clock_modes   := func shift
clock_corners := slow typ fast

# $(call paths_run,MODE,CORNER,REPORT,LOG)
paths_run = TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_REPORT=$(3) laypnr -exit -no_splash -threads $(THREADS) -log $(4) scripts/timing_paths.tcl > /dev/null

# Hold at the fast corner in both modes, the loop's setup at the slow one
path_runs := func:fast shift:fast func:slow

.PHONY: cts route eco finish gds clock-report timing-paths

# ==========================================================================
# Stages
# ==========================================================================

cts: $(BUILD)/cts.done
route: $(BUILD)/route.done
eco: $(BUILD)/eco.done
finish: $(BUILD)/finish.done
gds: $(BUILD)/final.gds

$(BUILD)/cts.sum: $(BUILD)/place.done FORCE
	$(call stamp,$@,$(BUILD)/place.done flow/cts.tcl tools/layout_hooks.tcl $(flow_settings))

$(BUILD)/cts.done: $(BUILD)/cts.sum
	@echo "layout: flow/cts.tcl"
	@$(call hooked_layout,flow/cts.tcl,$(BUILD)/cts.log)
	cp $< $@

$(BUILD)/route.sum: $(BUILD)/cts.done FORCE
	$(call stamp,$@,$(BUILD)/cts.done flow/route.tcl tools/layout_hooks.tcl $(flow_settings))

$(BUILD)/route.done: $(BUILD)/route.sum
	@echo "layout: flow/route.tcl"
	@$(call hooked_layout,flow/route.tcl,$(BUILD)/route.log)
	cp $< $@

$(BUILD)/eco.sum: $(BUILD)/route.done FORCE
	$(call stamp,$@,$(BUILD)/route.done flow/eco.tcl tools/layout_hooks.tcl $(flow_settings))

$(BUILD)/eco.done: $(BUILD)/eco.sum
	@echo "layout: flow/eco.tcl"
	@$(call hooked_layout,flow/eco.tcl,$(BUILD)/eco.log)
	cp $< $@

$(BUILD)/finish.sum: $(BUILD)/eco.done FORCE
	$(call stamp,$@,$(BUILD)/eco.done flow/finish.tcl tools/layout_hooks.tcl $(flow_settings))

$(BUILD)/finish.done: $(BUILD)/finish.sum
	@echo "layout: flow/finish.tcl"
	@$(call hooked_layout,flow/finish.tcl,$(BUILD)/finish.log)
	cp $< $@

# The GDS merge runs in KLayout's Python module.
$(BUILD)/final.gds: $(BUILD)/finish.done flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@

# ==========================================================================
# Clock report
# ==========================================================================

# Every mode at every corner; each run fails on its own misses.
clock-report: $(BUILD)/finish.done
	@failed=0; \
	for mode in $(clock_modes); do \
	  for corner in $(clock_corners); do \
	    log=$(BUILD)/clock_$${mode}_$${corner}.log; \
	    if $(call clock_run,$$mode,$$corner,$$log); then :; else failed=$$((failed + 1)); fi; \
	    grep -h -e '^core_clk' -e '^host_clk' -e '^  ' -e '^clock slew' -e '^FAULT' -e '^CLOCK REPORT' $$log; \
	  done; \
	done; \
	test $$failed -eq 0

# ==========================================================================
# Timing paths
# ==========================================================================

# Each corner's report joins its modes in the order of path_runs, in files
# named after the core period (CORE_PERIOD_NS). Every run goes ahead after
# a failed one, and the target then fails.
timing-paths: $(BUILD)/finish.done
	@failed=0; \
	for run in $(path_runs); do rm -f $(BUILD)/timing_paths_$${run#*:}_$(CORE_PERIOD_NS).txt; done; \
	for run in $(path_runs); do \
	  mode=$${run%:*}; \
	  corner=$${run#*:}; \
	  part=$(BUILD)/timing_paths_$${mode}_$${corner}_$(CORE_PERIOD_NS).txt; \
	  log=$(BUILD)/timing_paths_$${mode}_$${corner}_$(CORE_PERIOD_NS).log; \
	  rm -f $$part; \
	  if $(call paths_run,$$mode,$$corner,$$part,$$log); then :; else failed=$$((failed + 1)); fi; \
	  if [ -f $$part ]; then cat $$part >> $(BUILD)/timing_paths_$${corner}_$(CORE_PERIOD_NS).txt; else echo "timing-paths: no report from $$mode $$corner, see $$log"; fi; \
	  grep -h -e '^FAULT' -e '^TIMING PATHS' $$log; \
	done; \
	test $$failed -eq 0
