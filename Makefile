# ==========================================================================
# Makefile  Build, layout and checks of the winterset level
# ==========================================================================

include tools/flow.mk

# Every target works in build/winterset. Releases 1.2, 1.1 and 1.0 are
# rebuilt by make signoff on a checkout of their own commits (README).
BUILD       := build/winterset
DESIGN_JSON := design.json
export DESIGN_JSON

# The core period of the layout, for synthesis and every layout stage. The
# project's checks read the constraints at CORE_PERIOD_NS, the layout's
# period unless given, so that make timing-paths CORE_PERIOD_NS=8.0 times
# the same layout at the specification's period. Sign-off sets the period
# in each configuration's modes.
LAYOUT_PERIOD_NS := 7.5
CORE_PERIOD_NS   ?= $(LAYOUT_PERIOD_NS)
export CORE_PERIOD_NS

.PHONY: sram-clocks synth floorplan place bench equivalence equivalence-layout equivalence-final early layout-check layout-check-routed power-breakdown cell-area ci signoff clean doc-image FORCE
.DELETE_ON_ERROR:

# ==========================================================================
# Sources
# ==========================================================================

# Packages are read first where no design.json gives the order yet.
ifneq ($(wildcard $(DESIGN_JSON)),)
rtl_files := $(shell tclsh scripts/design.tcl files)
else
packages  := rtl/wbsd_pkg.sv $(wildcard rtl/wbsd_tables_pkg.sv)
rtl_files := $(packages) $(filter-out $(packages),$(sort $(wildcard rtl/*.sv)))
endif

constraints   := $(sort $(wildcard constraints/*.sdc))
flow_settings := $(wildcard flow/config.tcl flow/lib.tcl flow/rc.tcl flow/scan.tcl) $(BUILD)/synth.sdc

# ==========================================================================
# Content stamps
# ==========================================================================

# A stage is redone when the sums of its inputs change, whatever their
# dates. $(call stamp,SUMS,FILES) rewrites SUMS only when they differ.
define stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ==========================================================================
# Synthesis
# ==========================================================================

synth: $(BUILD)/synth.v $(BUILD)/synth.sdc

# The layout's period, as a file whose content the stamps below read
$(BUILD)/period.txt: FORCE
	@mkdir -p $(BUILD)
	@echo "$(LAYOUT_PERIOD_NS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.sum: $(BUILD)/period.txt FORCE
	$(call stamp,$@,$(BUILD)/period.txt $(rtl_files) constraints/func.sdc constraints/winterset.sdc tools/synth.tcl)

$(BUILD)/synth.v: $(BUILD)/synth.sum
	CORE_PERIOD_NS=$(LAYOUT_PERIOD_NS) $(call synthesize,$(BUILD),$(rtl_files))
	@cat $(BUILD)/synth_units.txt

$(BUILD)/constraints.sum: $(BUILD)/period.txt FORCE
	$(call stamp,$@,$(BUILD)/period.txt $(constraints))

# The layout constraints as one file, for the layout stages, at the
# layout's period
$(BUILD)/synth.sdc: $(BUILD)/constraints.sum
	{ echo "set ::env(CORE_PERIOD_NS) $(LAYOUT_PERIOD_NS)"; \
	  awk '/^source / && /winterset.sdc/ { while ((getline line < "constraints/winterset.sdc") > 0) print line; next } { print }' constraints/layout.sdc; } > $@

# ==========================================================================
# Layout
# ==========================================================================

# The layout scripts take their folder, inputs and thread count from these.
export FLOW_RESULTS := $(BUILD)
export FLOW_NETLIST := $(BUILD)/synth.v
export FLOW_SDC     := $(BUILD)/synth.sdc
export FLOW_THREADS := $(THREADS)

# $(call stages,SCRIPTS): each script in a session of its own, in order
define stages
@for script in $(1); do \
  echo "layout: $$script"; \
  $(call layout,$$script,$(BUILD)/$$(basename $$script .tcl).log) || exit 1; \
done
endef

floorplan: $(BUILD)/floorplan.done
place: $(BUILD)/place.done $(BUILD)/3_place.png

# Floorplan, scan swap and power grid
$(BUILD)/floorplan.sum: $(BUILD)/synth.v $(BUILD)/synth.sdc FORCE
	$(call stamp,$@,$(BUILD)/synth.v $(BUILD)/synth.sdc flow/floorplan.tcl flow/pdn.tcl $(flow_settings))

$(BUILD)/floorplan.done: $(BUILD)/floorplan.sum
	$(call stages,flow/floorplan.tcl flow/pdn.tcl)
	cp $< $@

# Placement and scan stitching
$(BUILD)/place.sum: $(BUILD)/floorplan.done FORCE
	$(call stamp,$@,$(BUILD)/floorplan.done flow/place.tcl tools/layout_hooks.tcl $(flow_settings))

$(BUILD)/place.done: $(BUILD)/place.sum
	@echo "layout: flow/place.tcl"
	@$(call hooked_layout,flow/place.tcl,$(BUILD)/place.log)
	cp $< $@

$(BUILD)/3_place.png: $(BUILD)/place.done flow/image.tcl
	$(call picture,flow/image.tcl,$(BUILD)/image.log)

# Clock tree, routing, finishing and GDS, and the clock and path reports
include tools/backend.mk

# Picture of the routed layout
$(BUILD)/final.png: $(BUILD)/finish.done flow/image.tcl
	IMAGE_STAGE=final $(call picture,flow/image.tcl,$(BUILD)/image_final.log)

# The README's small picture, reduced with ImageMagick (Debian package
# imagemagick); it is committed, so neither CI nor sign-off runs this.
doc-image: $(BUILD)/final.png
	convert $< -resize 820x -colors 32 -strip doc/img/layout.png

# ==========================================================================
# Bench
# ==========================================================================

ifneq ($(wildcard $(DESIGN_JSON)),)
bench_top       := $(shell tclsh scripts/design.tcl bench.top)
bench_files     := $(shell tclsh scripts/design.tcl bench.files)
bench_includes  := $(shell tclsh scripts/design.tcl inc) $(shell tclsh scripts/design.tcl bench.inc)
bench_timescale := $(or $(shell tclsh scripts/design.tcl bench.timescale),1ns/1ps)
bench_period    := $(shell tclsh scripts/design.tcl period)
endif

$(BUILD)/bench.sum: FORCE
	@test -f $(DESIGN_JSON) || { echo "bench: $(DESIGN_JSON) is missing"; exit 1; }
	$(call stamp,$@,$(rtl_files) $(bench_files) $(DESIGN_JSON) tools/flow.mk)

$(BUILD)/bench/bench: $(BUILD)/bench.sum
	$(call bench_build,$(BUILD)/bench,$(bench_top),$(bench_timescale),$(bench_includes),$(rtl_files) $(bench_files))

# Each plusargs entry of design.json is one run, from the project's root,
# with the first clock's period added last. A run passes when it exits 0,
# its last line before the simulator's own report is BENCH PASS, and no
# line says BENCH FAIL or reports an error.
bench: $(BUILD)/bench/bench
	@tclsh scripts/design.tcl bench.plusargs > $(BUILD)/bench/runs.txt
	@failed=0; \
	while read -r words; do \
	  name=$$(echo "$$words" | sed 's/^+//; s/ +/,/g'); \
	  log="$(BUILD)/bench/$$name.log"; \
	  timeout 300 $(BUILD)/bench/bench $$words +period_ns=$(bench_period) > "$$log" 2>&1 < /dev/null; \
	  code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' "$$log" | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$$log"; then \
	    echo "PASS  $$name"; \
	  else \
	    echo "FAIL  $$name  ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	  grep -h '^FIGURE ' "$$log" | sed 's/^/      /'; \
	done < $(BUILD)/bench/runs.txt; \
	test $$failed -eq 0

# ==========================================================================
# Equivalence
# ==========================================================================

# The checker wants its inputs one folder below the job. equivalence proves
# the synthesized netlist.
equivalence: $(BUILD)/equivalence/proved
equivalence-layout: $(BUILD)/equivalence_layout/proved

$(BUILD)/equivalence.sum: $(BUILD)/synth.v FORCE
	$(call stamp,$@,$(rtl_files) $(BUILD)/synth.v $(equivalence_job))

$(BUILD)/equivalence/proved: $(BUILD)/equivalence.sum
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence/in
	cp $(BUILD)/synth.v $(BUILD)/equivalence/in/net.v
	cp -r $(BUILD)/stages $(BUILD)/equivalence/in/stages
	$(call reference,$(BUILD)/equivalence/in,$(rtl_files))
	$(call equivalence,$(BUILD)/equivalence,{})
	cp $< $@

# A layout netlist is compared with scan_en low. Its scan outputs, which
# the RTL ties low, are taken off both sides. equivalence-layout proves the
# placed, scan-stitched netlist, equivalence-final the netlist of the
# finished layout.
# $(call equivalence_netlist,FOLDER,NETLIST)
define equivalence_netlist
rm -rf $(1)
mkdir -p $(1)/in
sed -e '/^ *scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' $(2) > $(1)/in/net.v
cp -r $(BUILD)/stages $(1)/in/stages
$(call reference,$(1)/in,$(rtl_files),scan_out)
$(call equivalence,$(1),{scan_en: 0})
endef

$(BUILD)/3_place.v: $(BUILD)/place.done ;
$(BUILD)/final.v: $(BUILD)/finish.done ;

$(BUILD)/equivalence_layout.sum: $(BUILD)/3_place.v FORCE
	$(call stamp,$@,$(rtl_files) $(BUILD)/3_place.v $(equivalence_job))

$(BUILD)/equivalence_layout/proved: $(BUILD)/equivalence_layout.sum
	$(call equivalence_netlist,$(BUILD)/equivalence_layout,$(BUILD)/3_place.v)
	cp $< $@

$(BUILD)/equivalence_final.sum: $(BUILD)/final.v FORCE
	$(call stamp,$@,$(rtl_files) $(BUILD)/final.v $(equivalence_job))

$(BUILD)/equivalence_final/proved: $(BUILD)/equivalence_final.sum
	$(call equivalence_netlist,$(BUILD)/equivalence_final,$(BUILD)/final.v)
	cp $< $@

equivalence-final: $(BUILD)/equivalence_final/proved

# ==========================================================================
# Checks
# ==========================================================================

placed_def := $(BUILD)/3_place.def

early: $(BUILD)/place.done
	$(signoff_run) --early $(placed_def)

# The project's own check of the layout against the floorplan, placed and
# routed
layout-check: $(BUILD)/place.done
	$(call layout,scripts/check_layout.tcl,$(BUILD)/check_layout.log)

layout-check-routed: $(BUILD)/finish.done
	CHECK_DEF=$(BUILD)/final.def CHECK_STAGE=routed $(call layout,scripts/check_layout.tcl,$(BUILD)/check_layout_routed.log)

# Power of the sign-off's workload by cell class, and cell area by class of
# the routed design
# POWER_CONFIG names the sign-off run whose workload power is broken down.
POWER_CONFIG ?= winterset
signoff_out  := build/signoff/$(POWER_CONFIG)

power-breakdown: $(signoff_out)/power/instances.tsv $(BUILD)/final.v $(signoff_out)/report.json
	python3 scripts/power_breakdown.py $^ > $(BUILD)/power_breakdown_$(POWER_CONFIG).txt; status=$$?; cat $(BUILD)/power_breakdown_$(POWER_CONFIG).txt; exit $$status

# The 512-word SRAMs' clocks against their capture registers, and the
# slack of their reads and inputs, at both corners
sram-clocks: $(BUILD)/finish.done
	@failed=0; \
	for corner in slow fast; do \
	  if SRAM_CORNER=$$corner $(call layout,scripts/sram_clocks.tcl,$(BUILD)/sram_clocks_$$corner.log); then :; else failed=$$((failed + 1)); fi; \
	  grep -h -e '^FAULT' -e '^SRAM CLOCKS' $(BUILD)/sram_clocks_$$corner.log; \
	done; \
	test $$failed -eq 0

cell-area: $(BUILD)/finish.done
	python3 scripts/cell_area.py $(BUILD)/final.def > $(BUILD)/cell_area.txt; status=$$?; cat $(BUILD)/cell_area.txt; exit $$status

# The 133 MHz grade's sign-off, of the same layout, into its own folder
signoff_run_133 := signoff run signoff/winterset-133.toml --out build/signoff/winterset-133

# What CI runs on every landing: the function checks of both grades (the
# 133 MHz grade's design file first checked against design.json), the layout through
# fill with its router markers and slack held to signoff/pending, the early
# sign-off, the layout check and the proof of the placed netlist
ci:
	python3 scripts/design_grade.py --check design.json 7.5 design-133.json
	$(signoff_run) -j $(THREADS) --only lock,design,bench,coverage,mutants
	$(signoff_run_133) -j $(THREADS) --only lock,design,bench
	$(MAKE) finish
	python3 scripts/layout_gate.py $(BUILD) winterset-133 6_fill_drc.rpt
	$(MAKE) early
	$(MAKE) layout-check
	$(MAKE) equivalence-layout

# Sign-off from a clean build folder: the layout to GDS, its sign-off at
# 8.0 ns and at 7.5 ns, then the project's own checks, those that depend on
# the period at both. Each check runs whatever the others give, and the
# target fails at the end if any of them failed.
project_checks := clock-report sram-clocks xcheck-netlist scan-check layout-check-routed cell-area equivalence-final views
grade_checks   := 8.0:winterset 7.5:winterset-133

# A run whose figures are to be kept is made with SIGNOFF_FLAGS=--record,
# which writes runs/signoff.csv for the record check.
SIGNOFF_FLAGS ?=

# The verdict of a configuration's whole run, from its report: only PASS is
# signed off. A run exits 0 on OPEN (every failure on signoff/pending) and
# PARTIAL too, so the exit status alone does not tell.
signoff_verdict = python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))["verdict"]; print("verdict " + v + ": " + sys.argv[1]); sys.exit(v != "PASS")' $(1)/report.json

signoff:
	rm -rf $(BUILD)
	@failed=""; \
	if $(MAKE) gds; then \
	  $(signoff_run) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	  $(call signoff_verdict,build/signoff/winterset) || failed="$$failed sign-off-verdict"; \
	  $(signoff_run_133) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off-133"; \
	  $(call signoff_verdict,build/signoff/winterset-133) || failed="$$failed sign-off-133-verdict"; \
	  for check in $(project_checks); do \
	    echo "==== $$check"; \
	    $(MAKE) $$check || failed="$$failed $$check"; \
	  done; \
	  for grade in $(grade_checks); do \
	    for check in timing-paths power-breakdown; do \
	      echo "==== $$check at $${grade%:*} ns"; \
	      $(MAKE) CORE_PERIOD_NS=$${grade%:*} POWER_CONFIG=$${grade#*:} $$check || failed="$$failed $$check-$${grade%:*}"; \
	    done; \
	  done; \
	else \
	  failed="$$failed gds"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both sign-offs and the project checks passed"

clean:
	rm -rf $(BUILD)

# Four-state reset check and scan shift check
include tools/checks.mk

# ==========================================================================
# Hand-off views
# ==========================================================================

# GDS, LEF, Liberty, netlist, SPEF and constraints for chip integration,
# with the check of the Liberty models
include tools/handoff.mk
