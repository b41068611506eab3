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
simulate = $(SIM) sim --threads $(SIM_THREADS) -f $(1) --top $(2) $(3)

# equivalence
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 3600
EQUIV_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
# $(call reference,verilog out,sources)
reference = $(SYNTH) ref --top xrc $(addprefix --lib ,$(EQUIV_LIBERTY)) -o $(1) $(2)
comma := ,
equiv_quoted = $(subst ' ','$(comma) ',$(foreach word,$(1),'$(word)'))
equiv_clocks = core_clk hclk scan_clk $(foreach lane,$(shell seq 0 $$(($(or $(NUM_LANES),4) - 1))),rx_clk[$(lane)])
# $(call prove,folder): the job and its inputs lie one folder below it, on no linked path
prove = printf '%s\n' \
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
	"hints: ['in/stages']" \
	"threads: $(EQUIV_THREADS)" \
	"budget_wall_s: $(EQUIV_WALL_S)" > $(1)/job.yaml && \
	cd $(1) && $(EQUIV) --config job.yaml

# every tool that the build names must be installed
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
