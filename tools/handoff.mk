# ==========================================================================
# handoff.mk  Tool commands of the hand-off views and Liberty check
# ==========================================================================

# Included by the Makefile after its other rules, since the rules below use
# BUILD, stamp, constraints, flow_settings and the finishing stage from
# there.

handoff_dir := $(BUILD)/handoff

# $(call handoff_view,VIEW,CORNER,MODE,LOG): one view of flow/handoff.tcl in
# a session of its own
handoff_view = HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) $(call layout,flow/handoff.tcl,$(4))

# $(call port_timing,CORNER,LOG): the block's own timing of the sample ports
port_timing = PORT_CORNER=$(1) PORT_SDC=$(handoff_model) $(call layout,scripts/port_timing.tcl,$(2))

handoff_corners := slow fast
handoff_modes   := func shift

# Constraints of both speed grades, each at its core period, named after
# its configuration. The Liberty model and its check take the 133 MHz
# grade's.
handoff_grades := winterset winterset-133
grade_period    = $(if $(filter winterset-133,$(1)),7.5,8.0)
handoff_model  := $(BUILD)/handoff_model_winterset-133_func.sdc

handoff_files := \
  $(handoff_dir)/winterset.gds \
  $(handoff_dir)/winterset.lef \
  $(handoff_dir)/winterset.v \
  $(foreach corner,$(handoff_corners),$(handoff_dir)/winterset_$(corner).lib $(handoff_dir)/winterset_$(corner).spef) \
  $(foreach grade,$(handoff_grades),$(foreach mode,$(handoff_modes),$(handoff_dir)/$(grade)_$(mode).sdc))

.PHONY: handoff views liberty-check

# ==========================================================================
# Views
# ==========================================================================

views: $(handoff_files) liberty-check

handoff: views

$(BUILD)/handoff.sum: $(BUILD)/finish.done $(BUILD)/final.gds FORCE
	$(call stamp,$@,$(BUILD)/finish.done $(BUILD)/final.gds flow/handoff.tcl $(constraints) $(flow_settings))

$(handoff_dir)/winterset.gds: $(BUILD)/handoff.sum
	@mkdir -p $(handoff_dir)
	cp $(BUILD)/final.gds $@

$(handoff_dir)/winterset.v: $(BUILD)/handoff.sum
	@mkdir -p $(handoff_dir)
	cp $(BUILD)/final.v $@

$(handoff_dir)/winterset.lef: $(BUILD)/handoff.sum
	@echo "hand-off: LEF abstract"
	@$(call handoff_view,lef,,,$(BUILD)/handoff_lef.log)
	@grep -h -e '^FAULT' -e '^LEF CHECK' $(BUILD)/handoff_lef.log

$(handoff_dir)/winterset_%.spef: $(BUILD)/handoff.sum
	@echo "hand-off: parasitics at $*"
	@$(call handoff_view,parasitics,$*,,$(BUILD)/handoff_spef_$*.log)

# The constraints of each mode count their port delays from the mean clock
# arrival at both corners, so they wait for both SPEF files. Each run also
# writes the constraints of a Liberty model of its mode, and the models are
# written from those of func.
define grade_constraints
$(handoff_dir)/$(1)_%.sdc $(BUILD)/handoff_model_$(1)_%.sdc: $(foreach corner,$(handoff_corners),$(handoff_dir)/winterset_$(corner).spef)
	@echo "hand-off: constraints of $$* at $(call grade_period,$(1)) ns"
	@CORE_PERIOD_NS=$(call grade_period,$(1)) HANDOFF_NAME=$(1) $$(call handoff_view,constraints,,$$*,$(BUILD)/handoff_sdc_$(1)_$$*.log)
	@grep -h -e '^mean arrival' -e '^constraints:' $(BUILD)/handoff_sdc_$(1)_$$*.log
endef
$(foreach grade,$(handoff_grades),$(eval $(call grade_constraints,$(grade))))

$(handoff_dir)/winterset_%.lib: $(handoff_dir)/winterset_%.spef $(handoff_model)
	@echo "hand-off: Liberty at $*"
	@HANDOFF_MODEL_SDC=$(handoff_model) $(call handoff_view,liberty,$*,,$(BUILD)/handoff_lib_$*.log)

# ==========================================================================
# Liberty check
# ==========================================================================

# Each corner's model against the block's own timing of the sample ports;
# the full tables stay in liberty_check_CORNER.txt.
liberty-check: $(foreach corner,$(handoff_corners),$(handoff_dir)/winterset_$(corner).lib)
	@failed=0; \
	for corner in $(handoff_corners); do \
	  report=$(BUILD)/port_timing_$$corner.txt; \
	  rm -f $$report; \
	  if $(call port_timing,$$corner,$(BUILD)/port_timing_$$corner.log); then :; else failed=$$((failed + 1)); continue; fi; \
	  if python3 scripts/check_liberty.py $(handoff_dir)/winterset_$$corner.lib $$report > $(BUILD)/liberty_check_$$corner.txt; then :; else failed=$$((failed + 1)); fi; \
	  grep -h -e '^FAIL' -e '^LIBERTY CHECK' $(BUILD)/liberty_check_$$corner.txt; \
	done; \
	test $$failed -eq 0
