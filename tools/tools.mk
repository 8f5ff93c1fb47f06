# Tool commands of the wisun_bb flow

THREADS ?= 6
CPUS    ?= 0-5
PINNED  := taskset -c $(CPUS)

# Libraries, from the platform where it has them, as sign-off reads them
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_REF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS    := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
sram_lib  = $(firstword $(wildcard $(PLATFORM)/lib/$(1)_slow_1p08V_125C.lib) $(PDK_REF)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib)
SRAM_LIBS := $(foreach m,$(SRAMS),$(call sram_lib,$(m)))

# Synthesis: netlist, stages for the equivalence check, and the reference without scan outputs
# $(1) output folder, $(2) SDC, $(3) RTL files
define synth_run
SYNTH_CLOCK_GATING=$(CLOCK_GATING) SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LIBS='$(CELL_LIB) $(SRAM_LIBS)' \
  $(PINNED) gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(THREADS) $(3) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
grep -E 'FLOW-040|^cells|^area|worst slack' $(1)/synth.log
$(PINNED) gatesyn ref --top $(DESIGN) --lib $(CELL_LIB) $(foreach l,$(SRAM_LIBS),--lib $(l)) \
  --remove-port scan_out --findings $(1)/ref.findings --threads $(THREADS) -o $(1)/ref.v $(3) > $(1)/ref.log 2>&1 \
  || { tail -20 $(1)/ref.log; exit 1; }
endef

# Place and route: one stage script
# $(1) script, $(2) log
PNR_ENV = DESIGN=$(DESIGN) DESIGN_DIR=$(B) SDC_FILE=$(SDC) THREADS=$(THREADS) \
  FLOW_REPAIR_PRELUDE='set_signoff_parts -noise_cures 0' \
  FLOW_REPAIR_DESIGN_OPTIONS='-case_ports' \
  FLOW_REPAIR_LATE_OPTIONS='$(if $(filter 1,$(CLOCK_GATING)),-case_ports -slew_margin 20)'
define pnr_run
$(PNR_ENV) $(PINNED) laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -20 $(2); exit 1; }
endef

# Simulation
define sim_run
$(PINNED) poppy sim -f $(1) --top $(2) --seed $(3)
endef

# Gate-level scan shift from X, with the cells' timing left out
# $(1) file list, $(2) testbench, $(3) seed, $(4) plusarg file
define scan_sim_run
$(PINNED) poppy sim -f $(1) -f $(4) -nospecify --threads $(THREADS) --top $(2) --seed $(3)
endef

# Equivalence of the scan-stitched netlist with scan_en held low and scan outputs removed
# $(1) run folder (no symbolic link), inputs in $(1)/in
define equiv_run
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/scan.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(DESIGN)'" \
  "verilog_design2_top: '$(DESIGN)'" \
  "liberty_files: [$(EQUIV_LIBS)]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: [clk_bb, clk_ring]" \
  "constants: {scan_en: 0}" \
  "control_rule: off" \
  "hints: ['in/stages']" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "threads: $(THREADS)" \
  "report_json: report.json" \
  "log_file: equiv.log" > $(1)/job.yaml
cd $(1) && $(PINNED) eqcheck --config job.yaml
endef
EQUIV_BUDGET_S ?= 1800
comma := ,
space := $(subst x, ,x)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach l,$(CELL_LIB) $(SRAM_LIBS),'$(l)')))
