# hand-off views of the hard block, from the finish stage's database
# this file is read ahead of the main Makefile's own settings, so it names the build folder itself
BUILD ?= build
HANDOFF_SOURCE ?= $(BUILD)/finish
handoff_dir := $(BUILD)/handoff
handoff_work := $(BUILD)/handoff_work
# the layout extracts the slow and fast corners, and the hand-off extracts the typical one itself
layout_corners := ss_100C_1v60 ff_n40C_1v95
handoff_corners := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
handoff_modes := func shift
handoff_libraries := $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(handoff_dir)/xrc_$(mode)_$(corner).lib))
handoff_source_files := $(addprefix $(HANDOFF_SOURCE)/,xrc.odb xrc.def xrc.gds xrc.v $(foreach corner,$(layout_corners),xrc_$(corner).spef))
handoff_env = $(layout_env) XRC_HANDOFF_SOURCE=$(abspath $(HANDOFF_SOURCE)) XRC_HANDOFF_DIR=$(abspath $(handoff_dir)) \
	XRC_HANDOFF_WORK=$(abspath $(handoff_work)) XRC_HANDOFF_HOOKS=$(CURDIR)/tools/handoff_hooks.tcl
handoff_check_dir := $(BUILD)/checks/handoff
STA ?= sta
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(BUILD)/stamps/handoff.md5: $(HANDOFF_SOURCE)/xrc.odb FORCE | $(BUILD)/stamps
	@$(call stamp,$@,$(handoff_source_files) flow/handoff.tcl flow/handoff_corner.tcl flow/handoff_settings.tcl flow/extract.tcl \
		flow/handoff_abstract.tcl flow/settings.tcl $(constraints) tools/pnr_hooks.tcl tools/handoff_hooks.tcl,$(abspath $(HANDOFF_SOURCE)))

$(handoff_work)/started: $(BUILD)/stamps/handoff.md5
	rm -rf $(handoff_dir) $(handoff_work)
	mkdir -p $(handoff_dir) $(handoff_work)
	touch $@

# parasitics, reference timing and clock arrivals, one session for each corner
$(handoff_work)/timing_%.rpt: $(handoff_work)/started
	$(handoff_env) XRC_HANDOFF_CORNER=$* $(call place_and_route,flow/handoff_corner.tcl,$(handoff_work)/corner_$*.log) \
		> $(handoff_work)/corner_$*.out 2>&1 || { tail -30 $(handoff_work)/corner_$*.out; exit 1; }

handoff_references := $(foreach corner,$(handoff_corners),$(handoff_work)/timing_$(corner).rpt)

# abstract, netlists and constraints, and the layout as the finish stage streamed it
$(handoff_dir)/xrc.lef: $(handoff_references)
	$(handoff_env) $(call place_and_route,flow/handoff.tcl,$(handoff_work)/handoff.log) > $(handoff_work)/handoff.out 2>&1 || \
		{ tail -30 $(handoff_work)/handoff.out; exit 1; }

# timing views, one session for each mode and corner
$(handoff_dir)/xrc_%.lib: $(handoff_dir)/xrc.lef flow/handoff_view.tcl
	$(handoff_env) XRC_VIEW=$* $(call place_and_route,flow/handoff_view.tcl,$(handoff_work)/view_$*.log) \
		> $(handoff_work)/view_$*.out 2>&1 || { tail -30 $(handoff_work)/view_$*.out; exit 1; }

$(handoff_dir)/xrc_pins.txt: $(handoff_dir)/xrc.lef flow/handoff_pins.py
	$(PYTHON) flow/handoff_pins.py $(HANDOFF_SOURCE)/xrc.def $@

# $(call handoff_manifest,folder): every file of the folder with its size and sha256
handoff_manifest = cd $(1) && { echo "file bytes sha256"; for file in $$(ls | grep -v '^manifest.txt$$'); do \
	echo "$$file $$(stat -L -c %s $$file) $$(sha256sum < $$file | cut -d ' ' -f 1)"; done; } > manifest.txt

$(handoff_dir)/manifest.txt: $(handoff_dir)/xrc.lef $(handoff_libraries) $(handoff_dir)/xrc_pins.txt
	$(call handoff_manifest,$(handoff_dir))

handoff: $(handoff_dir)/manifest.txt

handoff_check = $(KLAYOUT_PYTHON) scripts/check_handoff.py --layout-def $(HANDOFF_SOURCE)/xrc.def \
	--reference-timing $(handoff_references) --sta $(STA)

handoff-check: $(handoff_dir)/manifest.txt
	mkdir -p $(handoff_check_dir)
	$(handoff_check) --handoff $(handoff_dir) --work $(handoff_check_dir)/pass > $(handoff_check_dir)/pass.log 2>&1; \
		verdict=$$?; cat $(handoff_check_dir)/pass.log; exit $$verdict

# the check must reject an abstract with one pin moved by 10 um
handoff-check-bad: $(handoff_dir)/manifest.txt
	rm -rf $(handoff_check_dir)/bad && mkdir -p $(handoff_check_dir)/bad/views
	for file in $(abspath $(handoff_dir))/*; do ln -s $$file $(handoff_check_dir)/bad/views/; done
	rm $(handoff_check_dir)/bad/views/xrc.lef $(handoff_check_dir)/bad/views/manifest.txt
	awk '/^  PIN res_tvalid$$/ { moved = 1 } moved && $$1 == "RECT" { $$3 += 10; $$5 += 10; $$0 = "        " $$0 } \
		/^  END res_tvalid$$/ { moved = 0 } { print }' $(handoff_dir)/xrc.lef > $(handoff_check_dir)/bad/views/xrc.lef
	! cmp -s $(handoff_dir)/xrc.lef $(handoff_check_dir)/bad/views/xrc.lef
	$(call handoff_manifest,$(handoff_check_dir)/bad/views)
	! $(handoff_check) --handoff $(handoff_check_dir)/bad/views --work $(handoff_check_dir)/bad --parts files,geometry \
		> $(handoff_check_dir)/bad.log 2>&1
	cat $(handoff_check_dir)/bad.log
	grep -q '^FAIL LEF pin res_tvalid ' $(handoff_check_dir)/bad.log

.PHONY: handoff-check handoff-check-bad
