# ==========================================================================
# Makefile  Build, layout and checks of the winterset level
# ==========================================================================

include tools/flow.mk

# Release 1.1 is built in build/winterset. With LAYOUT=eco every target
# below works on release 1.2, the ECO of that database, in build/eco,
# with the RTL and bench of the patched copy.
LAYOUT   ?= release
RELEASE  := build/winterset
ECO      := build/eco
ECO_TREE := $(ECO)/tree

ifeq ($(LAYOUT),eco)
BUILD       := $(ECO)
DESIGN_JSON := $(ECO_TREE)/design.json
else
BUILD       := $(RELEASE)
DESIGN_JSON := design.json
endif
export DESIGN_JSON

.PHONY: synth floorplan place bench equivalence equivalence-layout equivalence-final early layout-check layout-check-routed power-breakdown cell-area ci signoff clean doc-image FORCE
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

$(BUILD)/synth.sum: FORCE
	$(call stamp,$@,$(rtl_files) constraints/func.sdc constraints/winterset.sdc tools/synth.tcl)

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(call synthesize,$(BUILD),$(rtl_files))
	@cat $(BUILD)/synth_units.txt

$(BUILD)/constraints.sum: FORCE
	$(call stamp,$@,$(constraints))

# The layout constraints as one file, for the layout stages
$(BUILD)/synth.sdc: $(BUILD)/constraints.sum
	awk '/^source / && /winterset.sdc/ { while ((getline line < "constraints/winterset.sdc") > 0) print line; next } { print }' constraints/layout.sdc > $@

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

ifneq ($(LAYOUT),eco)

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

endif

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
ifeq ($(LAYOUT),eco)
signoff_out := build/signoff/winterset-eco
else
signoff_out := build/signoff/winterset
endif

power-breakdown: $(signoff_out)/power/instances.tsv $(BUILD)/final.v $(signoff_out)/report.json
	python3 scripts/power_breakdown.py $^ > $(BUILD)/power_breakdown.txt; status=$$?; cat $(BUILD)/power_breakdown.txt; exit $$status

cell-area: $(BUILD)/finish.done
	python3 scripts/cell_area.py $(BUILD)/final.def > $(BUILD)/cell_area.txt; status=$$?; cat $(BUILD)/cell_area.txt; exit $$status

# What CI runs on every landing: release 1.1's checks and layout, then the
# ECO configuration's function checks on the patched copy and the ECO stage
# through fill, with its router markers and slack held to signoff/pending
ci:
	$(signoff_run) -j $(THREADS) --only lock,design,bench,coverage,mutants
	$(MAKE) finish
	python3 scripts/layout_gate.py $(BUILD)
	$(MAKE) early
	$(MAKE) layout-check
	$(MAKE) equivalence-layout
	$(MAKE) eco-tree
	$(eco_signoff_run) -j $(THREADS) --only lock,design,bench
	$(MAKE) LAYOUT=eco finish
	python3 scripts/layout_gate.py $(ECO) winterset-eco 7_fill_drc.rpt

# Sign-off from a clean build folder: release 1.1 to GDS and its sign-off,
# the ECO on that database and release 1.2's sign-off, then the project's
# own checks on the ECO result. Each check runs whatever the others give,
# and the target fails at the end if any of them failed.
eco_signoff_run := signoff run signoff/winterset-eco.toml
project_checks  := clock-report timing-paths xcheck-netlist scan-check layout-check-routed cell-area power-breakdown equivalence-final views

# A run whose figures are to be kept is made with SIGNOFF_FLAGS=--record,
# which writes runs/signoff.csv for the record check.
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(RELEASE) $(ECO)
	$(MAKE) gds
	@failed=""; \
	$(signoff_run) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off-1.1"; \
	if $(MAKE) eco-tree && $(MAKE) LAYOUT=eco gds; then \
	  $(eco_signoff_run) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off-1.2"; \
	  for check in $(project_checks); do \
	    echo "==== $$check"; \
	    $(MAKE) LAYOUT=eco $$check || failed="$$failed $$check"; \
	  done; \
	else \
	  failed="$$failed eco"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both sign-offs and the project checks passed"

clean:
	rm -rf $(BUILD)

# ==========================================================================
# Release 1.2: the counter clear as a functional ECO
# ==========================================================================

# The patches of eco/patches apply, in the order of their names, to a copy
# of the release 1.1 RTL, model and bench under build/eco/tree, which gets
# a design.json of its own. A patch that does not apply exactly, with no
# offset or fuzz, stops make.
release_rtl   := $(shell DESIGN_JSON=design.json tclsh scripts/design.tcl files)
release_bench := $(shell DESIGN_JSON=design.json tclsh scripts/design.tcl bench.files)
eco_patches   := $(sort $(wildcard eco/patches/*.patch))
eco_sources   := $(release_rtl) $(sort $(wildcard model/*.py)) $(release_bench) design.json

.PHONY: eco-tree eco eco-edit eco-route

eco-tree: $(ECO_TREE)/design.json

$(ECO)/tree.sum: FORCE
	$(call stamp,$@,$(eco_sources) $(eco_patches) eco/design_json.py)

$(ECO_TREE)/design.json: $(ECO)/tree.sum
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl model tb $(ECO_TREE)/
	@for patch in $(eco_patches); do \
	  echo "eco-tree: $$patch"; \
	  if ! patch -d $(ECO_TREE) -p1 -F0 -N --no-backup-if-mismatch -r - -s -i $(CURDIR)/$$patch > $(ECO)/patch.log 2>&1 \
	     || grep -q -i -e offset -e fuzz -e hunk -e reversed $(ECO)/patch.log; then \
	    cat $(ECO)/patch.log; echo "eco-tree: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	done
	python3 eco/design_json.py design.json $(ECO_TREE) > $@.new
	mv $@.new $@

# The ECO from the patched copy to its GDS, with release 1.1 built first
eco: eco-tree
	$(MAKE) LAYOUT=eco gds

ifeq ($(LAYOUT),eco)

# The routed database of release 1.1, which the ECO starts from
$(RELEASE)/finish.done: FORCE
	$(MAKE) LAYOUT=release BUILD=$(RELEASE) finish

# The patched synthesis (make synth, into build/eco) gives the read-data
# cones, the held request's and the clear register's, and the netlist that
# the ECO is proved against.
eco_cone_registers := 'u_host.u_bus.reg_rdata[[]*' 'u_host.u_bus.cfg_clear$$*' 'u_host.u_core.clear_q$$*'

$(BUILD)/cones.tcl: $(BUILD)/synth.v eco/cones.py
	python3 eco/cones.py $(BUILD)/synth.v $@.new $(eco_cone_registers)
	mv $@.new $@

eco-edit: $(BUILD)/edit.done
eco-route: $(BUILD)/route.done
finish: $(BUILD)/finish.done
gds: $(BUILD)/final.gds

$(BUILD)/edit.sum: $(RELEASE)/finish.done $(BUILD)/cones.tcl $(BUILD)/synth.sdc FORCE
	$(call stamp,$@,$(RELEASE)/finish.done $(BUILD)/cones.tcl eco/edit.tcl tools/layout_hooks.tcl $(flow_settings))

$(BUILD)/edit.done: $(BUILD)/edit.sum
	@echo "layout: eco/edit.tcl"
	@ECO_START=$(RELEASE)/6_final.odb $(call hooked_layout,eco/edit.tcl,$(BUILD)/edit.log)
	cp $< $@

$(BUILD)/route.sum: $(BUILD)/edit.done FORCE
	$(call stamp,$@,$(BUILD)/edit.done eco/route.tcl tools/layout_hooks.tcl $(flow_settings))

$(BUILD)/route.done: $(BUILD)/route.sum
	@echo "layout: eco/route.tcl"
	@$(call hooked_layout,eco/route.tcl,$(BUILD)/route.log)
	cp $< $@

$(BUILD)/finish.sum: $(BUILD)/route.done FORCE
	$(call stamp,$@,$(BUILD)/route.done eco/finish.tcl tools/layout_hooks.tcl $(flow_settings))

$(BUILD)/finish.done: $(BUILD)/finish.sum
	@echo "layout: eco/finish.tcl"
	@$(call hooked_layout,eco/finish.tcl,$(BUILD)/finish.log)
	cp $< $@

$(BUILD)/final.gds: $(BUILD)/finish.done flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@

endif

# Four-state reset check and scan shift check
include tools/checks.mk

# ==========================================================================
# Hand-off views
# ==========================================================================

# GDS, LEF, Liberty, netlist, SPEF and constraints for chip integration,
# with the check of the Liberty models
include tools/handoff.mk
