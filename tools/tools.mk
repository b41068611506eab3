# the define that selects the lane count of a configuration, for every tool that reads the RTL
lane_defines := $(if $(NUM_LANES),XRC_NUM_LANES=$(NUM_LANES))

# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl
# $(call synthesize,folder,lanes)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(CURDIR) $(1) $(SYNTH_THREADS) $(2)

# place and route
PNR := laypnr
PNR_THREADS := 8
# $(call place_and_route,script,log)
PNR_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl
place_and_route = XRC_PNR_HOOKS=$(PNR_HOOKS) $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS) -log $(2) $(1)

# simulation
SIM := poppy
SIM_THREADS := 4
# $(call simulate,file list,top,plusargs)
simulate = $(SIM) sim --threads $(SIM_THREADS) $(addprefix -D ,$(lane_defines)) -f $(1) --top $(2) $(3)

# equivalence
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 3600
EQUIV_LAYOUT_WALL_S := 900
EQUIV_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
# $(call reference,verilog out,sources,outputs taken off)
reference = $(SYNTH) ref --top xrc $(addprefix -D ,$(lane_defines)) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(3)) -o $(1) $(2)
comma := ,
equiv_quoted = $(subst ' ','$(comma) ',$(foreach word,$(1),'$(word)'))
equiv_zeros = $(subst $(comma),: 0$(comma),$(call equiv_quoted,$(1))): 0
equiv_lanes = $(shell seq 0 $$(($(or $(NUM_LANES),4) - 1)))
equiv_clocks = core_clk hclk scan_clk $(foreach lane,$(equiv_lanes),rx_clk[$(lane)])
equiv_resets = core_rst_n hresetn $(foreach lane,$(equiv_lanes),rx_rst_n[$(lane)])
# $(call equiv_job,folder,wall seconds,further lines): the job and its inputs lie one folder below it,
# on no linked path
equiv_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/xrc.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: xrc" \
	"verilog_design2_top: xrc" \
	"liberty_files: [$(call equiv_quoted,$(EQUIV_LIBERTY))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [$(call equiv_quoted,$(equiv_clocks))]" \
	"control_rule: off" \
	$(3) \
	"hints: ['in/stages']" \
	"threads: $(EQUIV_THREADS)" \
	"budget_wall_s: $(2)" > $(1)/job.yaml
# $(call prove,folder)
prove = $(call equiv_job,$(1),$(EQUIV_WALL_S)) && cd $(1) && $(EQUIV) --config job.yaml

# layout netlist
# the clock tree's copies of a clock gate and the lockup latches have no partner in the RTL, and from
# any power-up the checker related no registers of the routed netlist to the RTL's, so that netlist is
# compared from a reset of every domain
equiv_layout_lines = "constants: {$(call equiv_zeros,$(1))}" "reset: {$(call equiv_zeros,$(equiv_resets))}" "reset_cycles: 3"
# $(call prove_layout,folder,inputs held at 0,pending key): an undecided proof (exit 2) fails
# unless signoff/pending lists it under the key, and is then reported as that listed miss
prove_layout = $(call equiv_job,$(1),$(EQUIV_LAYOUT_WALL_S),$(call equiv_layout_lines,$(2))) && \
	cd $(1) && { $(EQUIV) --config job.yaml; verdict=$$?; test $$verdict -eq 0 || \
	{ test $$verdict -eq 2 && grep -q '^$(3) ' $(CURDIR)/signoff/pending && \
	echo "equiv-layout: INCONCLUSIVE, not proved; listed in signoff/pending as $(3)"; }; }
# $(call prove_layout_differs,folder,inputs held at 0): passes on a verdict of not equivalent alone, so
# that a run that gives no answer fails
prove_layout_differs = $(call equiv_job,$(1),$(EQUIV_LAYOUT_WALL_S),$(call equiv_layout_lines,$(2))) && \
	cd $(1) && { $(EQUIV) --config job.yaml; test $$? -eq 1; }

# every tool that the build names must be installed
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
