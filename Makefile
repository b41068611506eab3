# configurations: xrc, the four-lane block of release 1.0, and xrc6, its six-lane derivative from the
# same RTL. CONFIG selects the lane count, the design description, the sign-off configuration and the
# build folder; make CONFIG=xrc6 GOAL builds the derivative in build/xrc6.
CONFIG ?= xrc
config_lanes.xrc :=
config_lanes.xrc6 := 6
config_design.xrc := design.json
config_design.xrc6 := designs/xrc6.json
config_build.xrc := build
config_build.xrc6 := build/xrc6
ifeq ($(origin config_design.$(CONFIG)),undefined)
$(error CONFIG is xrc or xrc6, not $(CONFIG))
endif
NUM_LANES ?= $(config_lanes.$(CONFIG))
DESIGN := $(config_design.$(CONFIG))
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
BUILD ?= $(config_build.$(CONFIG))
export XRC_CONFIG := $(CONFIG)

include tools/tools.mk
include flow/handoff.mk

PYTHON ?= python3

rtl := $(sort $(wildcard rtl/*.v))
constraints := $(sort $(wildcard constraints/*.sdc))
stamps := $(BUILD)/stamps

# layout stages in order, kept in step with the layout scripts
# each stage runs flow/STAGE.tcl on the result of the stage before and leaves BUILD/STAGE/xrc.odb and
# xrc.def, a stage whose script is not written yet is left out, and CI runs the flow up to placement.
layout_order := floorplan scan_insert pdn place cts route eco finish
ci_order := floorplan scan_insert pdn place cts route
floorplan_check := scripts/check_floorplan.tcl

layout_stages := $(foreach stage,$(layout_order),$(if $(wildcard flow/$(stage).tcl),$(stage)))
ci_stage := $(lastword $(foreach stage,$(ci_order),$(if $(wildcard flow/$(stage).tcl),$(stage))))
last_stage := $(lastword $(layout_stages))
# the layout that the project checks read
CHECK_STAGE ?= $(last_stage)
check_stage := $(CHECK_STAGE)

.PHONY: all synth sim equiv equiv-layout equiv-layout-bad signoff release early design-check floorplan-check ci ci-goals handoff FORCE $(layout_stages)

all: synth

# build/ is normally a link to a cache, and a fresh checkout gets a plain folder
$(stamps):
	mkdir -p $@

# content stamps
# $(call stamp,file,inputs,words): the file is rewritten only when the inputs' content or the words
# change, so that a step reruns on a real change and never on a date alone
stamp = { echo '$(3)'; md5sum $(2); } > $(1).new && \
	if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi

# synthesis
synth_inputs := $(rtl) $(constraints) $(SYNTH_SCRIPT) tools/tools.mk

$(stamps)/synth.md5: FORCE | $(stamps)
	@$(call stamp,$@,$(synth_inputs),$(call synthesize,$(BUILD)/synth,$(NUM_LANES)))

$(BUILD)/synth/xrc.v: $(stamps)/synth.md5
	mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,$(NUM_LANES)) > $(BUILD)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/xrc.v

# place and route
flow_common = $(filter-out $(addprefix flow/,$(addsuffix .tcl,$(layout_stages))) $(floorplan_check) $(filter-out flow/handoff_abstract.tcl,$(wildcard flow/handoff*)),$(wildcard flow/*.tcl flow/*.py) tools/pnr_hooks.tcl)
layout_env = XRC_BUILD_DIR=$(abspath $(BUILD)) XRC_NETLIST=$(abspath $(BUILD))/synth/xrc.v

define layout_stage
$(stamps)/$(1).md5: $(2) flow/$(1).tcl $$(flow_common) $(constraints) FORCE | $(stamps)
	@$$(call stamp,$$@,$(2) flow/$(1).tcl $$(flow_common) $(constraints),$$(call place_and_route,flow/$(1).tcl,$(1).log))

$(BUILD)/$(1)/xrc.odb: $(stamps)/$(1).md5
	mkdir -p $(BUILD)/$(1)
	$$(layout_env) $$(call place_and_route,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) > $(BUILD)/$(1)/$(1).out 2>&1 || \
		{ tail -30 $(BUILD)/$(1)/$(1).out; exit 1; }

$(BUILD)/$(1)/xrc.def: $(BUILD)/$(1)/xrc.odb

$(1): $(BUILD)/$(1)/xrc.odb
endef

previous := $(BUILD)/synth/xrc.v
$(foreach stage,$(layout_stages),$(eval $(call layout_stage,$(stage),$(previous)))$(eval previous := $(BUILD)/$(stage)/xrc.odb))

# the check reads the placed DEF; xrc6's CI goes no further than placement
floorplan_check_after.xrc := $(ci_stage)
floorplan_check_after.xrc6 := place
floorplan-check: $(BUILD)/$(floorplan_check_after.$(CONFIG))/xrc.odb
	mkdir -p $(BUILD)/checks
	$(layout_env) $(call place_and_route,$(floorplan_check),$(BUILD)/checks/floorplan.log)

# simulation
# each run of the testbench, with the plusargs that the design description gives it and the first clock's period last
bench_runs = $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); b = d["bench"]; \
	period = d["clocks"][0]["period_ns"]; \
	[print(words, "+period_ns=%g" % period) for words in (b.get("plusargs") or [""])]'
bench_files = $(PYTHON) -c 'import json; b = json.load(open("$(DESIGN)"))["bench"]; \
	print(b["top"]); [print(name) for name in b["files"]]'

sim: $(rtl)
	mkdir -p $(BUILD)/sim
	$(bench_files) > $(BUILD)/sim/bench.txt
	$(bench_runs) > $(BUILD)/sim/runs.txt
	{ printf '%s\n' $(rtl) tb/models/*.v; tail -n +2 $(BUILD)/sim/bench.txt; } > $(BUILD)/sim/files.f
	@top=$$(head -1 $(BUILD)/sim/bench.txt); failed=0; run=0; \
	while read -r words; do \
		run=$$((run + 1)); \
		if $(call simulate,$(BUILD)/sim/files.f,$$top,$$words) > $(BUILD)/sim/run$$run.log 2>&1 && \
			grep -q '^BENCH PASS' $(BUILD)/sim/run$$run.log && ! grep -q '^BENCH FAIL' $(BUILD)/sim/run$$run.log; then \
			echo "pass $$words"; \
		else \
			echo "FAIL $$words ($(BUILD)/sim/run$$run.log)"; failed=$$((failed + 1)); \
		fi; \
	done < $(BUILD)/sim/runs.txt; \
	echo "sim: $$((run - failed)) passed, $$failed failed"; test $$failed -eq 0

# the outage of every lane of 30,000 windows and more, too long for the bench lines that the sign-off
# also runs on gate-level netlists, in the simulator on the RTL alone
long-outage: $(rtl)
	mkdir -p $(BUILD)/sim
	$(bench_files) > $(BUILD)/sim/long_bench.txt
	{ printf '%s\n' $(rtl) tb/models/*.v; tail -n +2 $(BUILD)/sim/long_bench.txt; } > $(BUILD)/sim/long_files.f
	@top=$$(head -1 $(BUILD)/sim/long_bench.txt); period=$$($(bench_runs) | head -1 | grep -o '+period_ns=[^ ]*'); \
	$(call simulate,$(BUILD)/sim/long_files.f,$$top,+test=longfast $$period) > $(BUILD)/sim/long_outage.log 2>&1; \
	grep -E 'windows down|^BENCH' $(BUILD)/sim/long_outage.log; \
	grep -q '^BENCH PASS' $(BUILD)/sim/long_outage.log && ! grep -q '^BENCH FAIL' $(BUILD)/sim/long_outage.log

# equivalence of the synthesized netlist and the RTL
equiv: $(BUILD)/synth/xrc.v
	rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in
	cp -r $(BUILD)/synth/xrc.v $(BUILD)/synth/stages $(BUILD)/equiv/in/
	$(call reference,$(BUILD)/equiv/in/ref.v,$(rtl)) > $(BUILD)/equiv/reference.log 2>&1 || { tail -20 $(BUILD)/equiv/reference.log; exit 1; }
	$(call prove,"$$(readlink -f $(BUILD)/equiv)")

# equivalence of the last layout netlist and the RTL
# the chains are stitched in layout, so the scan outputs are taken off both sides and the scan
# controls are held off. Fill, decap and tap cells and antenna diodes stay in the netlist, because
# the check leaves out cells that drive nothing.
EQUIV_LAYOUT_DEF ?= $(BUILD)/$(ci_stage)/xrc.def
# the signoff/pending row under which an undecided proof of this netlist stands as a listed miss
EQUIV_PENDING_KEY ?= $(CONFIG)-equiv-layout
equiv_layout_dir := $(BUILD)/equiv_layout
scan_controls := scan_en test_mode
scan_outputs := scan_out

$(equiv_layout_dir)/netlist.md5: $(EQUIV_LAYOUT_DEF) FORCE
	@mkdir -p $(@D)
	@$(call stamp,$@,$(EQUIV_LAYOUT_DEF) scripts/equiv_netlist.tcl,$(abspath $(EQUIV_LAYOUT_DEF)) $(scan_outputs))

$(equiv_layout_dir)/xrc.v: $(equiv_layout_dir)/netlist.md5
	$(layout_env) XRC_CHECK_DEF=$(abspath $(EQUIV_LAYOUT_DEF)) XRC_EQUIV_NETLIST=$(abspath $@) XRC_OUTPUTS_OFF="$(scan_outputs)" \
		$(call place_and_route,scripts/equiv_netlist.tcl,$(@D)/netlist.log) > $(@D)/netlist.out 2>&1 || \
		{ tail -20 $(@D)/netlist.out; exit 1; }

# $(call equiv_layout_inputs,folder): the reference without the scan outputs and the stages of
# synthesis as hints
define equiv_layout_inputs
rm -rf $(1) && mkdir -p $(1)/in
cp -r $(BUILD)/synth/stages $(1)/in/
$(call reference,$(1)/in/ref.v,$(rtl),$(scan_outputs)) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
endef

equiv-layout: $(equiv_layout_dir)/xrc.v $(BUILD)/synth/xrc.v
	$(call equiv_layout_inputs,$(equiv_layout_dir)/pass)
	cp $< $(equiv_layout_dir)/pass/in/xrc.v
	$(call prove_layout,"$$(readlink -f $(equiv_layout_dir)/pass)",$(scan_controls),$(EQUIV_PENDING_KEY))

# the proof must fail on the same netlist with one gate's function changed
equiv-layout-bad: $(equiv_layout_dir)/xrc.v $(BUILD)/synth/xrc.v
	$(call equiv_layout_inputs,$(equiv_layout_dir)/bad)
	sed -f tests/cases/equiv_layout_bad.sed $< > $(equiv_layout_dir)/bad/in/xrc.v
	! cmp -s $< $(equiv_layout_dir)/bad/in/xrc.v
	$(call prove_layout_differs,"$$(readlink -f $(equiv_layout_dir)/bad)",$(scan_controls))

# project checks: Gray pointer buses, control outputs after reset, scan chains
checks_dir := $(BUILD)/checks

# the Gray buses are judged on the final layout's extracted parasitics once it has them, and on the
# estimate of the last stage until then
final_spef := $(wildcard $(BUILD)/$(check_stage)/xrc_ss_100C_1v60.spef)
GRAY_LAYOUT ?= $(BUILD)/$(check_stage)/xrc.def
GRAY_SDC ?= constraints/xrc_func.sdc

gray-bus: $(GRAY_LAYOUT)
	mkdir -p $(checks_dir)
	$(layout_env) XRC_CHECK_DEF=$(GRAY_LAYOUT) XRC_SDC=$(GRAY_SDC) $(if $(final_spef),XRC_SPEF=$(BUILD)/$(check_stage)/xrc_CORNER.spef) \
		$(call place_and_route,scripts/gray_bus_report.tcl,$(checks_dir)/gray_bus.log)

xprop: $(BUILD)/synth/xrc.v
	$(PYTHON) scripts/xprop_check --work $(checks_dir)/xprop --netlist $(BUILD)/synth/xrc.v $(XPROP_OPTIONS) \
		--simulate '$(call simulate,{files},{top},)'

SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/$(check_stage)/xrc.v) $(checks_dir)/scan/xrc.v)
SCAN_CHAINS ?= $(BUILD)/place/chains.rpt

$(checks_dir)/scan/xrc.v: $(BUILD)/$(check_stage)/xrc.def
	mkdir -p $(@D)
	$(layout_env) XRC_CHECK_DEF=$< XRC_SCAN_NETLIST=$@ $(call place_and_route,scripts/scan_netlist.tcl,$(@D)/netlist.log)

scan-flush: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_flush --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(checks_dir)/scan \
		--simulate '$(call simulate,{files},{top},)'

# sustained lane-rate run with the occupancy of every buffer
lane-rate: $(rtl)
	scripts/lane_rate --work $(checks_dir)/lane_rate --simulate '$(call simulate,{files},{top},)'

# the floorplan check must reject a layout that breaks its targets
floorplan-check-bad:
	mkdir -p $(checks_dir)
	! $(layout_env) XRC_CHECK_DEF=tests/cases/floorplan_bad.def $(call place_and_route,$(floorplan_check),$(checks_dir)/floorplan_bad.log)
	! $(layout_env) XRC_CHECK_DEF=tests/cases/floorplan_sparse.def $(call place_and_route,$(floorplan_check),$(checks_dir)/floorplan_sparse.log)
	grep -q '^FAIL  utilisation.core' $(checks_dir)/floorplan_sparse.log

# the reference model's own tests
model-test:
	$(PYTHON) -m pytest -q model

# insertion delay, skew and port-register offset of every clock, on extracted parasitics
CLOCK_LAYOUT ?= $(BUILD)/$(check_stage)
CLOCK_REPORT_DIR ?= $(checks_dir)
clock-report: $(CLOCK_LAYOUT)/xrc.def
	mkdir -p $(CLOCK_REPORT_DIR)
	$(layout_env) XRC_CHECK_DEF=$(abspath $(CLOCK_LAYOUT))/xrc.def XRC_SPEF=$(abspath $(CLOCK_LAYOUT))/xrc_CORNER.spef \
		XRC_CLOCK_REPORT=$(abspath $(CLOCK_REPORT_DIR))/clock_report_func.txt \
		$(call place_and_route,scripts/clock_report.tcl,$(CLOCK_REPORT_DIR)/clock_func.log)
	$(layout_env) XRC_CHECK_DEF=$(abspath $(CLOCK_LAYOUT))/xrc.def XRC_SPEF=$(abspath $(CLOCK_LAYOUT))/xrc_CORNER.spef \
		XRC_SDC=$(abspath constraints/xrc_shift.sdc) XRC_CLOCK_REPORT=$(abspath $(CLOCK_REPORT_DIR))/clock_report_shift.txt \
		$(call place_and_route,scripts/clock_report.tcl,$(CLOCK_REPORT_DIR)/clock_shift.log)

# routed core_clk insertion of the build and of two builds whose expected-store guide is moved a
# row up and a row down, each in a folder of its own; the check must fail on a limit of 1 ps. A
# build whose clock report misses a limit is still compared, and a report that is missing or
# cannot be read fails the comparison
variation_dir := $(BUILD)/variation
variation_shifts := 1 -1
variation_reports = base=$(variation_dir)/base/clock_report_func.txt \
	$(foreach shift,$(variation_shifts),shift$(shift)=$(variation_dir)/shift$(shift)/clock_report_func.txt)
variation_report = $(layout_env) XRC_CHECK_DEF=$(abspath $(1))/xrc.def XRC_SPEF=$(abspath $(1))/xrc_CORNER.spef \
	XRC_CLOCK_REPORT=$(abspath $(2))/clock_report_func.txt $(call place_and_route,scripts/clock_report.tcl,$(2)/clock_func.log)
clock-variation: $(BUILD)/route/xrc.def
	mkdir -p $(variation_dir)/base
	rm -f $(variation_dir)/*/clock_report_func.txt
	$(call variation_report,$(BUILD)/route,$(variation_dir)/base) || true
	for shift in $(variation_shifts); do \
		XRC_STORE_GUIDE_SHIFT_ROWS=$$shift $(MAKE) --no-print-directory BUILD=$(variation_dir)/shift$$shift \
			$(variation_dir)/shift$$shift/route/xrc.def || exit 1; \
		$(call variation_report,$(variation_dir)/shift$$shift/route,$(variation_dir)/shift$$shift) || true; \
	done
	$(PYTHON) scripts/clock_variation.py --limit 0.15 $(variation_reports) > $(variation_dir)/variation.txt; \
		verdict=$$?; cat $(variation_dir)/variation.txt; exit $$verdict
	! $(PYTHON) scripts/clock_variation.py --limit 0.001 $(variation_reports) > $(variation_dir)/variation_bad.txt

# the clock report must fail on limits that the layout does not meet
clock-report-bad: $(CLOCK_LAYOUT)/xrc.def
	mkdir -p $(checks_dir)
	! $(layout_env) XRC_CHECK_DEF=$(abspath $(CLOCK_LAYOUT))/xrc.def XRC_SPEF=$(abspath $(CLOCK_LAYOUT))/xrc_CORNER.spef \
		XRC_CLOCK_LIMITS="core_clk 3.0 0.2" XRC_CLOCK_REPORT=$(abspath $(checks_dir))/clock_report_tight.txt \
		$(call place_and_route,scripts/clock_report.tcl,$(checks_dir)/clock_tight.log)

# paths of the floorplan review on the routed database: pivot step by lane, SRAM paths and port-register distances
floorplan-paths: $(BUILD)/$(check_stage)/xrc.def
	mkdir -p $(checks_dir)
	$(layout_env) XRC_CHECK_DEF=$(abspath $<) XRC_SPEF=$(abspath $(BUILD)/$(check_stage))/xrc_CORNER.spef XRC_PATHS_REPORT=$(abspath $(checks_dir))/floorplan_paths.txt \
		$(call place_and_route,scripts/floorplan_paths.tcl,$(checks_dir)/floorplan_paths.log)
	cat $(checks_dir)/floorplan_paths.txt

# the small picture of the routed layout that the README shows, drawn by flow/picture.tcl
# (runs/CONFIG_layout.png)
PICTURE_STAGE ?= $(last_stage)
layout-picture: $(BUILD)/$(PICTURE_STAGE)/xrc.def
	$(layout_env) QT_QPA_PLATFORM=offscreen XRC_PICTURE_STAGE=$(PICTURE_STAGE) XRC_PICTURE_WIDTH=480 \
		XRC_PICTURE=$(CURDIR)/runs/$(CONFIG)_layout.png openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(PICTURE_STAGE)/readme_picture.log 2>&1

# free spare cells of each kind nearest a place for the next ECO, on the finished database:
# make spares-near SPARES_AT="X Y" (um)
SPARES_DEF ?= $(BUILD)/$(last_stage)/xrc.def
SPARES_AT ?=
cell_lef := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
spares-near: $(SPARES_DEF)
	@test -n "$(SPARES_AT)" || { echo 'spares-near: give SPARES_AT="X Y" in um'; exit 1; }
	$(PYTHON) scripts/spares_near.py --def $(SPARES_DEF) --lef $(cell_lef) --at $(SPARES_AT)

# the spare list must refuse a place outside the die and a layout without spares
spares-near-bad: $(SPARES_DEF)
	mkdir -p $(checks_dir)
	! $(PYTHON) scripts/spares_near.py --def $(SPARES_DEF) --lef $(cell_lef) --at -10 100 > $(checks_dir)/spares_outside.log
	grep -q 'outside the die' $(checks_dir)/spares_outside.log
	! $(PYTHON) scripts/spares_near.py --def tests/cases/floorplan_bad.def --lef $(cell_lef) --at 100 100 > $(checks_dir)/spares_none.log
	grep -q 'has no instance named spare_' $(checks_dir)/spares_none.log

# free spares of each kind left in each region
spares-left: $(SPARES_DEF)
	$(PYTHON) scripts/spares_near.py --def $(SPARES_DEF) --lef $(cell_lef) --regions

# no stage after placement changes a spare or its tie: cell, place, status and pins of the placed
# layout against the finished one, and the check must fail on a copy with one spare moved a site
spares-kept: $(BUILD)/place/xrc.def $(BUILD)/finish/xrc.def
	$(PYTHON) scripts/spares_kept.py --before $(BUILD)/place/xrc.def --after $(BUILD)/finish/xrc.def

spares-kept-bad: $(BUILD)/place/xrc.def $(BUILD)/finish/xrc.def
	mkdir -p $(checks_dir)
	awk '$$2 == "spare_shared_buf_1" && $$5 == "FIXED" { $$7 += 460; $$0 = "    " $$0 } { print }' $(BUILD)/finish/xrc.def \
		> $(checks_dir)/spares_moved.def
	! cmp -s $(BUILD)/finish/xrc.def $(checks_dir)/spares_moved.def
	! $(PYTHON) scripts/spares_kept.py --before $(BUILD)/place/xrc.def --after $(checks_dir)/spares_moved.def \
		> $(checks_dir)/spares_moved.log
	grep -q '^  spare_shared_buf_1: ' $(checks_dir)/spares_moved.log

# distance from every port's pin to the farthest cell on its net, on the last layout, within the
# bound of the hand-off; a copy of the finished layout with core_rst_n's pin moved 500 um must fail it
PORT_REACH_BOUND ?= 200
port_reach = $(PYTHON) scripts/port_reach.py --lef $(cell_lef) --rows 12 --detail $(PORT_REACH_BOUND) --bound $(PORT_REACH_BOUND)
port-reach: $(BUILD)/$(check_stage)/xrc.def
	mkdir -p $(checks_dir)
	$(port_reach) --def $< --stage $(foreach stage,$(layout_stages),$(stage)=$(BUILD)/$(stage)/xrc.def) \
		> $(checks_dir)/port_reach.txt; verdict=$$?; cat $(checks_dir)/port_reach.txt; exit $$verdict

port-reach-bad: $(BUILD)/finish/xrc.def
	mkdir -p $(checks_dir)
	awk '$$2 == "core_rst_n" && $$3 == "+" { moving = 1 } moving && $$1 == "+" && $$2 == "FIXED" { $$4 += 500000; $$0 = "        " $$0; moving = 0 } \
		{ print }' $< > $(checks_dir)/port_moved.def
	! cmp -s $< $(checks_dir)/port_moved.def
	! $(port_reach) --def $(checks_dir)/port_moved.def > $(checks_dir)/port_reach_bad.txt
	grep -q '^port_reach: FAIL.*core_rst_n' $(checks_dir)/port_reach_bad.txt

# the router must leave no violation
route-clean: $(BUILD)/route/xrc.def
	grep -q '^router violations 0$$' $(BUILD)/route/run.rpt
	grep -q '^antenna violations 0$$' $(BUILD)/route/run.rpt

# SRAM input pins against the antenna limits without diffusion, on the routed database, and on the
# routed stage ahead of the ECO's pin buffers, which must fail
sram-antennas: $(BUILD)/$(check_stage)/xrc.odb
	mkdir -p $(checks_dir)
	$(layout_env) XRC_ANTENNA_STAGE=$(check_stage) $(call place_and_route,scripts/sram_antennas.tcl,$(checks_dir)/sram_antennas.log)

sram-antennas-bad: $(BUILD)/route/xrc.odb
	mkdir -p $(checks_dir)
	! $(layout_env) XRC_ANTENNA_STAGE=route $(call place_and_route,scripts/sram_antennas.tcl,$(checks_dir)/sram_antennas_bad.log) \
		> $(checks_dir)/sram_antennas_bad.out
	grep -q '^sram_antennas: FAIL' $(checks_dir)/sram_antennas_bad.out

# the final layout's netlist against the RTL
equiv-final: $(BUILD)/$(check_stage)/xrc.def
	$(MAKE) --no-print-directory equiv-layout EQUIV_LAYOUT_DEF=$< EQUIV_PENDING_KEY=$(CONFIG)-equiv-final

checks: gray-bus xprop scan-flush lane-rate long-outage clock-report floorplan-check handoff-check sram-antennas port-reach spares-kept \
	equiv-final

.PHONY: gray-bus xprop scan-flush lane-rate long-outage floorplan-check-bad spares-near spares-near-bad spares-left spares-kept spares-kept-bad port-reach port-reach-bad equiv-final model-test checks clock-report clock-report-bad clock-variation route-clean layout-picture ci-clock-report floorplan-paths sram-antennas sram-antennas-bad

# sign-off
design-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/$(CONFIG).design

early: $(BUILD)/place/xrc.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/xrc.def --out $(BUILD)/signoff/$(CONFIG).early

signoff: $(BUILD)/synth/xrc.v $(BUILD)/$(last_stage)/xrc.def
	signoff run $(SIGNOFF_CONFIG) --record --out $(BUILD)/signoff/$(CONFIG); \
	verdict=$$?; $(MAKE) --no-print-directory checks || verdict=1; exit $$verdict

# the release run: every check under the release bars, with nothing open, its figures compared
# with runs/signoff.csv, which make signoff writes, and the project's own checks
release: $(BUILD)/synth/xrc.v $(BUILD)/$(last_stage)/xrc.def
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/$(CONFIG); \
	verdict=$$?; $(MAKE) --no-print-directory checks || verdict=1; exit $$verdict

# in CI the clocks are judged on the routed stage's own extraction
ci-clock-report:
	$(MAKE) --no-print-directory clock-report clock-report-bad CLOCK_LAYOUT=$(BUILD)/route

# CI: xrc through detailed routing and its checks, and the finished layout for the Gray buses, the
# scan flush and the bad inputs of the port-reach and spare checks, and xrc6 beside it through its
# lock, design and bench checks, synthesis, placement, the early check and the floorplan check
ci_goals.xrc := model-test design-check synth equiv $(ci_stage) route-clean equiv-layout equiv-layout-bad early \
	floorplan-check floorplan-check-bad xprop lane-rate long-outage gray-bus scan-flush port-reach-bad spares-kept-bad ci-clock-report
ci_goals.xrc6 := design-check synth place early floorplan-check xprop lane-rate long-outage

ci-goals:
	@passed=0; failed=0; \
	for goal in $(ci_goals.$(CONFIG)); do \
		if $(MAKE) --no-print-directory $$goal; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); echo "ci: $(CONFIG) $$goal failed"; \
		fi; \
	done; \
	echo "ci: $(CONFIG) $$passed passed, $$failed failed"; test $$failed -eq 0

ci:
	@mkdir -p build/xrc6
	@$(MAKE) --no-print-directory CONFIG=xrc6 ci-goals > build/xrc6/ci.log 2>&1 & six=$$!; \
	$(MAKE) --no-print-directory CONFIG=xrc ci-goals; four=$$?; \
	wait $$six; six=$$?; \
	echo "ci: xrc6 log follows"; cat build/xrc6/ci.log; \
	test $$four -eq 0 && test $$six -eq 0
