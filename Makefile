# Implementation flow of wisun_bb

SHELL  := /bin/bash
DESIGN := wisun_bb
BUILD  := build
B      := $(BUILD)/$(DESIGN)

RTL_FILES := rtl/wisun_pkg.sv $(filter-out rtl/wisun_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC       ?= constraints/func.sdc
SDC_FILES := $(SDC) $(filter-out $(SDC),$(wildcard constraints/*.sdc))

# Spare cells in the base, for a metal-only ECO B (0 builds the base of release 1.x without them)
BASE_SPARES ?= 1

# Clock gates from register enables in synthesis, for the lower-power base (0 builds release 2.1's base)
CLOCK_GATING ?= 0

include tools/tools.mk
include tools/proofs.mk

.SECONDEXPANSION:
include tests/unit/units.mk
include tests/scan/scan.mk
include tests/reset/reset.mk
include flow/backend.mk
include flow/eco.mk
include flow/census.mk

FLOW_COMMON := flow/common.tcl flow/settings.tcl tools/tools.mk $(SDC_FILES)

.PHONY: all synth floorplan pdn place ci-flow equiv check-floorplan check-floorplan-bad check-placed picture clean unit model generated check-stage check-stage-bad signoff-function signoff-early ci FORCE
.DELETE_ON_ERROR:

all: place

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
place: $(B)/placed.odb

# Make the build folder, a plain one where no link is there
$(B):
	@test -d $(BUILD) || mkdir -p $(BUILD)
	@mkdir -p $(B)

# Write the hash of a stage's inputs, and touch it only when it changes
define stamp
@sha256sum $(filter-out FORCE $(B),$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Note the start of a stage, and its run time at the end
start_clock = @date +%s > $(B)/$(1).start
define stop_clock
@echo "$(1) $$(( $$(date +%s) - $$(cat $(B)/$(1).start) )) s" | tee $(B)/$(1).time
@rm -f $(B)/$(1).start
endef

# Synthesis, redone where the clock gating setting changes
$(B)/gating.mode: FORCE | $(B)
	@echo "CLOCK_GATING=$(CLOCK_GATING)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): CLOCK_GATING=$(CLOCK_GATING)"; fi

$(B)/synth.inputs: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(B)/gating.mode FORCE | $(B)
	$(stamp)

$(B)/synth.v: $(B)/synth.inputs
	@echo "synthesis of $(DESIGN)"
	@rm -rf $(B)/stages
	$(call start_clock,synth)
	$(call synth_run,$(B),$(SDC),$(RTL_FILES))
	$(call stop_clock,synth)

# Spare cells for later metal-only changes, in a stage between global placement and scan stitching
STITCH_FROM := $(if $(filter 1,$(BASE_SPARES)),spares,place_global)

# Layout stages, each from the one before
$(B)/floorplan.inputs: $(B)/synth.v flow/floorplan.tcl flow/pin_order.tcl $(FLOW_COMMON) FORCE | $(B)
	$(stamp)
$(B)/pdn.inputs: $(B)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE | $(B)
	$(stamp)
$(B)/scan_swap.inputs: $(B)/pdn.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE | $(B)
	$(stamp)
$(B)/place_global.inputs: $(B)/scan_swap.odb flow/place_global.tcl $(FLOW_COMMON) FORCE | $(B)
	$(stamp)
$(B)/spares.inputs: $(B)/place_global.odb flow/spares.tcl $(FLOW_COMMON) FORCE | $(B)
	$(stamp)
$(B)/scan_stitch.inputs: $(B)/$(STITCH_FROM).odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE | $(B)
	$(stamp)
$(B)/repair.inputs: $(B)/scan_stitch.odb flow/repair.tcl $(FLOW_COMMON) FORCE | $(B)
	$(stamp)
$(B)/placed.inputs: $(B)/repair.odb flow/place_detail.tcl $(FLOW_COMMON) FORCE | $(B)
	$(stamp)

$(B)/%.odb: $(B)/%.inputs
	@echo "stage $*"
	$(call start_clock,$*)
	$(call pnr_run,flow/$(or $(STAGE_SCRIPT_$*),$*).tcl,$(B)/$*.log)
	$(call stop_clock,$*)

STAGE_SCRIPT_placed := place_detail
$(B)/scan_stitch.odb: export STITCH_FROM := $(STITCH_FROM)

$(B)/scan.v: $(B)/scan_stitch.odb

# Picture of the placed layout
# $(1) stage, $(2) width in pixels, $(3) picture file
define picture_run
DESIGN_DIR=$(B) PICTURE_STAGE=$(1) PICTURE_WIDTH=$(2) PICTURE_FILE=$(3) QT_QPA_PLATFORM=offscreen \
  $(PINNED) openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(B)/picture.log 2>&1 \
  || { tail -20 $(B)/picture.log; exit 1; }
endef

$(B)/placed.png: $(B)/placed.odb flow/picture.tcl
	$(call picture_run,placed,2400,$@)

picture: $(B)/placed.png

# Small picture of the placed layout for the run records
runs/wisun_bb_placed.png: $(B)/placed.odb flow/picture.tcl
	$(call picture_run,placed,900,$@)

# Equivalence of the scan-stitched netlist with the RTL
EQUIV_DIR = $(realpath $(B))/equiv
equiv: $(B)/scan.v $(B)/synth.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(B)/ref.v $(B)/ref.v.boxes $(EQUIV_DIR)/in/
	cp -r $(B)/stages $(EQUIV_DIR)/in/stages
	python3 scripts/remove_ports.py $(B)/scan.v $(EQUIV_DIR)/in/scan.v scan_out
	$(call equiv_run,$(EQUIV_DIR))

# Floorplan and scan checks, after stitching and on the placed design
check-floorplan: $(B)/scan_stitch.odb
	python3 scripts/check_floorplan.py $(B)/scan_stitch.def

check-placed: $(B)/placed.odb
	python3 scripts/check_floorplan.py $(B)/placed.def

# Derive a bad floorplan (a turned macro, a lost keep-out) and see the check fail on it
check-floorplan-bad: $(B)/scan_stitch.odb
	sed -e 's/^\(    - u_nbr_bank0\.u_sram .*\) FS ;/\1 N ;/' \
	    -e '/PLACEMENT + COMPONENT u_plan_list/d' -e 's/ ( u_rx_stream\.u_clock_gate\.u_icg SCE )//' \
	    $(B)/scan_stitch.def > $(B)/bad_floorplan.def
	python3 scripts/check_floorplan.py $(B)/bad_floorplan.def > $(B)/bad_floorplan.txt; test $$? -eq 1
	grep -E '^FAIL|passed' $(B)/bad_floorplan.txt
	grep -q '^FAIL macro orientation: u_nbr_bank0' $(B)/bad_floorplan.txt
	grep -q '^FAIL macro keep-outs: no halo at u_plan_list' $(B)/bad_floorplan.txt
	grep -q "^FAIL clock gates' test enables on scan_en: 1 of .* u_rx_stream.u_clock_gate.u_icg" $(B)/bad_floorplan.txt

# Readiness of the globally placed design in each mode: constraints that match, no unconstrained endpoint,
# legal macros, connected supplies
check-stage: $(B)/scan_stitch.odb flow/check_stage.tcl
	@for sdc in constraints/func.sdc constraints/shift.sdc; do \
	  echo "check scan_stitch in $$sdc"; \
	  CHECK_STAGE=scan_stitch CHECK_SDC=$$sdc CHECK_GRID=0 $(call pnr_run,flow/check_stage.tcl,$(B)/check_$$(basename $$sdc .sdc).log) || exit 1; \
	  grep '^check:' $(B)/check_$$(basename $$sdc .sdc).log; \
	done

# See the readiness check fail on constraints with a pin that does not exist and an output without a budget
check-stage-bad: $(B)/scan_stitch.odb flow/check_stage.tcl tests/cases/bad_constraints.sdc
	@echo "check scan_stitch in tests/cases/bad_constraints.sdc, which must fail"
	@if (CHECK_STAGE=scan_stitch CHECK_SDC=tests/cases/bad_constraints.sdc CHECK_GRID=0 \
	  $(call pnr_run,flow/check_stage.tcl,$(B)/check_bad.log)) > /dev/null; then echo "check passed a bad input"; exit 1; fi
	@grep '^FAIL' $(B)/check_bad.log
	@grep -q '^FAIL constraint matches nothing: get_pins' $(B)/check_bad.log
	@grep -q '^FAIL check_setup -no_output_delay' $(B)/check_bad.log

# Through scan stitching, with the checks and the equivalence run
ci-flow: check-stage check-stage-bad check-floorplan check-floorplan-bad equiv check-reset-capture-scan \
  check-reset-capture-scan-bad

clean:
	rm -rf $(B)

# Reference models and their self-tests
MODEL_TESTS := hop_model.py:--self-test alloc_model.py: alloc_model.py:--revision=A alloc_model.py:--revision=B \
  cca_model.py: cca_model.py:--revision=B demod_model.py: tx_model.py:

model:
	@for entry in $(MODEL_TESTS); do \
	  script=$${entry%%:*}; args=$${entry#*:}; \
	  echo "model $$script"; \
	  python3 model/$$script $$args > $(B)/model_$$script.log 2>&1 || { tail -20 $(B)/model_$$script.log; exit 1; }; \
	  tail -1 $(B)/model_$$script.log; \
	  grep -q ' passed, 0 failed$$' $(B)/model_$$script.log || exit 1; \
	done

model: | $(B)

# Generated test inputs and tables must equal what their generators write now (the first line names the path)
generated: | $(B)
	@mkdir -p $(B)/generated
	python3 model/gen_hop_vectors.py -o $(B)/generated/hop_vectors.txt --seed 7 --groups 60
	diff <(tail -n +2 $(B)/generated/hop_vectors.txt) <(tail -n +2 tests/cases/hop_vectors.txt) > /dev/null
	python3 model/alloc_model.py --vectors $(B)/generated/alloc_vectors.txt --seed 1 --cycles 4000 > /dev/null
	diff <(tail -n +2 $(B)/generated/alloc_vectors.txt) <(tail -n +2 tests/cases/alloc_vectors.txt) > /dev/null
	python3 model/alloc_model.py --vectors $(B)/generated/alloc_vectors_a.txt --seed 1 --cycles 4000 --revision A > /dev/null
	diff <(tail -n +2 $(B)/generated/alloc_vectors_a.txt) <(tail -n +2 tests/cases/alloc_vectors_a.txt) > /dev/null
	python3 model/cca_model.py --vectors $(B)/generated/cca_vectors_b.txt --seed 1 --cycles 4000 --revision B > /dev/null
	diff <(tail -n +2 $(B)/generated/cca_vectors_b.txt) <(tail -n +2 tests/cases/cca_vectors_b.txt) > /dev/null
	python3 model/demod_model.py --nco-vectors $(B)/generated/nco_vectors.txt --seed 1 --cycles 3000 > /dev/null
	diff <(tail -n +2 $(B)/generated/nco_vectors.txt) <(tail -n +2 tests/cases/nco_vectors.txt) > /dev/null
	python3 model/gfsk_tables.py --write $(B)/generated > /dev/null
	cmp $(B)/generated/gfsk_pulse_table.sv rtl/gfsk_pulse_table.sv
	cmp $(B)/generated/gfsk_sine_table.sv rtl/gfsk_sine_table.sv

# Sign-off command: function checks on the sources, and the early checks on the globally placed design
SIGNOFF_JOBS  ?= 12
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function:
	$(PINNED) signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff-function -j $(SIGNOFF_JOBS)

signoff-early: $(B)/scan_stitch.odb
	$(PINNED) signoff run signoff/$(DESIGN).toml --early $(B)/scan_stitch.def --out $(BUILD)/signoff-early -j $(SIGNOFF_JOBS)

# Everything that runs at each landing, in two groups side by side on their own cores
# The flow through global placement takes the first four cores, the function checks the rest.
CI_CORES          := $(shell nproc)
CI_FLOW_STEPS     := ci-flow check-stage signoff-early
CI_FUNCTION_STEPS := model generated unit bench reset-x reset-x-bad signoff-function
CI_FLOW_VARS      := CPUS=0-3 THREADS=4 SIGNOFF_JOBS=4
CI_FUNCTION_VARS  := CPUS=4-$(shell echo $$(( $(CI_CORES) - 1 ))) THREADS=4 SIGNOFF_JOBS=$(shell echo $$(( $(CI_CORES) - 4 )))

ci: | $(B)
	@test $(CI_CORES) -ge 8 || { echo "ci: needs 8 cores or more, found $(CI_CORES)"; exit 1; }
	@start=$$(date +%s); \
	scripts/ci_steps.sh flow "$(CI_FLOW_VARS)" $(CI_FLOW_STEPS) & flow=$$!; \
	scripts/ci_steps.sh function "$(CI_FUNCTION_VARS)" $(CI_FUNCTION_STEPS); function_status=$$?; \
	wait $$flow; flow_status=$$?; \
	echo "ci: flow exit $$flow_status, function exit $$function_status, $$(( $$(date +%s) - start )) s in all"; \
	test $$flow_status -eq 0 -a $$function_status -eq 0
