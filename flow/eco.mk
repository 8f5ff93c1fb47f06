# Functional ECOs of wisun_bb on the routed database
# Each revision patches a copy of the sources, synthesizes it, takes the netlist difference against the
# database it starts from, and applies that difference as a script. rtl/ and tb/ stay as frozen.

ECO_REVISIONS := eco_a eco_b

ECO_PATCHES_eco_a := eco/eco_a.patch
ECO_PATCHES_eco_b := eco/eco_a.patch eco/eco_b.patch

# Folder of the database each revision starts from
ECO_START_eco_a := $(B)
ECO_START_eco_b := $(BUILD)/eco_a

# Sources of the RTL each revision starts from, and what they are made from
ECO_START_SRC_eco_a := .
ECO_START_SRC_eco_b := $(BUILD)/eco_a/src
ECO_START_DEPS_eco_a := $(RTL_FILES)
ECO_START_DEPS_eco_b := $(BUILD)/eco_a/design.json

# Points where each change enters the routed database, if the revision has them
$(foreach r,$(ECO_REVISIONS),$(eval ECO_POINTS_$(r) := $(wildcard eco/$(r).points)))
$(foreach r,$(ECO_REVISIONS),$(eval ECO_POINT_NETLISTS_$(r) := $(if $(ECO_POINTS_$(r)),$(BUILD)/$(r)/points_old/synth.v $(BUILD)/$(r)/points_new/synth.v)))

# Script of each revision's change on the routed database, and its sign-off configuration
ECO_SCRIPT_eco_a := flow/eco_a.tcl
ECO_SCRIPT_eco_b := flow/eco_b.tcl
$(foreach r,$(ECO_REVISIONS),$(eval ECO_SIGNOFF_$(r) := signoff/$(DESIGN)_$(r).toml))
ECO_SIGNOFF_eco_b := signoff/$(DESIGN)_eco_b_all_layers.toml

# Spare cells of a base built with BASE_SPARES=1, by the prefix and mix of flow/settings.tcl
spare_setting = $(shell echo 'source flow/settings.tcl; puts $(1)' | tclsh)
SPARE_PREFIX = $(call spare_setting,$$spare_prefix)
SPARE_CELLS = $(filter-out sg13g2_antennanp,$(call spare_setting,[lsort -unique [concat [dict keys $$spare_mix_room] [dict keys $$spare_mix_grid]]]))
ECO_DIFF_SPARES = $(if $(filter 1,$(BASE_SPARES)), --spares '$(SPARE_PREFIX)*')

# ECO B as a metal-only change on a spared revision A: its difference is synthesized from the spare mix's
# gates alone and mapped onto the free spares, and no cell is added, removed, moved or resized
ECO_B_METAL ?= $(BASE_SPARES)
ifeq ($(ECO_B_METAL),1)
ifneq ($(BASE_SPARES),1)
$(error ECO_B_METAL=1 needs a base with spares, BASE_SPARES=1)
endif
ECO_SCRIPT_eco_b := flow/eco_b_metal.tcl
ECO_SIGNOFF_eco_b := signoff/$(DESIGN)_eco_b.toml
ECO_CHECKS_eco_b := check-mask-change eco_b-metal-bad eco_b-metal-cases
ECO_EXCEPT_eco_b := --metal
$(BUILD)/eco_b/synth.v $(BUILD)/eco_b/points_old/synth.v $(BUILD)/eco_b/points_new/synth.v: export SYNTH_CELLS = $(SPARE_CELLS)
# Sign-off's equivalence check proves the routed netlist against files.synth. The spare mix's synthesis
# builds the unchanged logic from other gates too, and the hop engine's dividers, which the routed
# revision B keeps from revision A, then left 20 next states undecided in the release 2.0 run. Sign-off
# therefore reads a synthesis of the same RTL with the base's full cell set, as revision A's is made.
ECO_SIGNOFF_SYNTH_eco_b := $(BUILD)/eco_b/signoff_synth/synth.v
$(BUILD)/eco_b/signoff_synth/synth.v: export SYNTH_CELLS :=
$(BUILD)/eco_b/signoff_synth/synth.v: $(BUILD)/eco_b/design.json $(SDC_FILES) tools/synth.tcl tools/tools.mk
	@echo "synthesis of eco_b with the base's cells, for sign-off's equivalence check"
	@mkdir -p $(BUILD)/eco_b/signoff_synth && rm -rf $(BUILD)/eco_b/signoff_synth/stages
	$(call synth_run,$(BUILD)/eco_b/signoff_synth,$(SDC),$(addprefix $(BUILD)/eco_b/src/,$(RTL_FILES)))
.PHONY: eco_b-signoff-synth
eco_b-signoff-synth: $(ECO_SIGNOFF_SYNTH_eco_b)
signoff: $(if $(filter eco_b,$(SIGNOFF_REVISIONS)),$(ECO_SIGNOFF_SYNTH_eco_b))
endif

# Note which kind of change revision B was last made by, so that a change of ECO_B_METAL makes it again
$(BUILD)/eco_b/metal.inputs: FORCE | $(BUILD)/eco_b
	@echo "ECO_B_METAL=$(ECO_B_METAL) $(if $(filter 1,$(ECO_B_METAL)),$(SPARE_CELLS))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
ECO_MODE_eco_b := $(BUILD)/eco_b/metal.inputs

ECO_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) $(wildcard tests/cases/*) design.json \
  doc/interface.rst
ECO_LIBS := $(CELL_LIB) $(SRAM_LIBS)

ECO_TARGETS := src synth diff-bad equiv equiv-bad equiv-cell-bad gds frozen-list check-final check-gds-layers check-eco-room scan-shift reset-x own-checks views
.PHONY: $(ECO_REVISIONS) $(foreach t,$(ECO_TARGETS),$(addsuffix -$(t),$(ECO_REVISIONS)))

# $(1) revision
define eco_rules
$(1)-src: $(BUILD)/$(1)/design.json
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1): $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds

$(BUILD)/$(1):
	@mkdir -p $$@

# Patched copy of the sources
$(BUILD)/$(1)/src.inputs: $(ECO_SOURCES) $(ECO_PATCHES_$(1)) scripts/eco_design.py FORCE | $(BUILD)/$(1)
	$$(stamp)

$(BUILD)/$(1)/design.json: $(BUILD)/$(1)/src.inputs
	@echo "sources of $(1)"
	@rm -rf $(BUILD)/$(1)/src && mkdir -p $(BUILD)/$(1)/src
	@cp -r rtl tb model tests doc design.json $(BUILD)/$(1)/src/
	@for patch in $(ECO_PATCHES_$(1)); do \
	  echo "apply $$$$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(BUILD)/$(1)/src < $$$$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(BUILD)/$(1)/src -o $$@

# Synthesis of the patched RTL, with the base's script and constraints
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/design.json $(SDC_FILES) tools/synth.tcl tools/tools.mk $(ECO_MODE_$(1))
	@echo "synthesis of $(1)"
	@rm -rf $(BUILD)/$(1)/stages
	$$(call synth_run,$(BUILD)/$(1),$(SDC),$$(addprefix $(BUILD)/$(1)/src/,$(RTL_FILES)))

# The old and the new RTL synthesized with the signals of eco/REV.points kept by name, so that the netlist
# difference finds the nets where the change enters
$(BUILD)/$(1)/points_old/synth.v: $(ECO_POINTS_$(1)) scripts/eco_keep.py $(ECO_START_DEPS_$(1)) $(SDC_FILES) tools/synth.tcl tools/tools.mk \
  $(ECO_MODE_$(1))
	@echo "synthesis of the RTL that $(1) starts from, with its points kept"
	@rm -rf $(BUILD)/$(1)/points_old && mkdir -p $(BUILD)/$(1)/points_old
	python3 scripts/eco_keep.py --points $(ECO_POINTS_$(1)) --side old --src $(ECO_START_SRC_$(1)) --out $(BUILD)/$(1)/points_old
	$$(call synth_run,$(BUILD)/$(1)/points_old,$(SDC),$$(addprefix $(BUILD)/$(1)/points_old/,$(RTL_FILES)))

$(BUILD)/$(1)/points_new/synth.v: $(ECO_POINTS_$(1)) scripts/eco_keep.py $(BUILD)/$(1)/design.json $(SDC_FILES) tools/synth.tcl tools/tools.mk \
  $(ECO_MODE_$(1))
	@echo "synthesis of the RTL of $(1), with its points kept"
	@rm -rf $(BUILD)/$(1)/points_new && mkdir -p $(BUILD)/$(1)/points_new
	python3 scripts/eco_keep.py --points $(ECO_POINTS_$(1)) --side new --src $(BUILD)/$(1)/src --out $(BUILD)/$(1)/points_new
	$$(call synth_run,$(BUILD)/$(1)/points_new,$(SDC),$$(addprefix $(BUILD)/$(1)/points_new/,$(RTL_FILES)))

# Difference of the patched netlist against the database's own netlist
$(BUILD)/$(1)/change.tcl: $(BUILD)/$(1)/synth.v $(ECO_START_$(1))/final.v scripts/eco_diff.py $(wildcard eco/$(1).exact) \
  $(ECO_POINTS_$(1)) $(ECO_POINT_NETLISTS_$(1))
	@echo "netlist difference of $(1)"
	$(PINNED) python3 scripts/eco_diff.py --base $(ECO_START_$(1))/final.v --changed $(BUILD)/$(1)/synth.v \
	  $(foreach l,$(ECO_LIBS),--liberty $(l)) --inserted 'scan_out*' $(if $(wildcard eco/$(1).exact),--exact eco/$(1).exact)$(ECO_DIFF_SPARES) \
	  $(if $(ECO_POINTS_$(1)),--points $(ECO_POINTS_$(1)) --points-old $(BUILD)/$(1)/points_old/synth.v --points-new $(BUILD)/$(1)/points_new/synth.v) \
	  --tag $(1) --out $$@ > $(BUILD)/$(1)/eco_diff.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/eco_diff.log; exit 1; }
	@grep -E 'endpoints|new gates|new register|point|cells for' $(BUILD)/$(1)/eco_diff.log | grep -v 'not in z3'

# See the difference's final comparison fail when one changed pin is left on its old net
$(1)-diff-bad: $(BUILD)/$(1)/change.tcl
	@echo "netlist difference of $(1) with a planted fault, which must fail"
	@if $(PINNED) python3 scripts/eco_diff.py --base $(ECO_START_$(1))/final.v --changed $(BUILD)/$(1)/synth.v \
	  $(foreach l,$(ECO_LIBS),--liberty $(l)) --inserted 'scan_out*' $(if $(wildcard eco/$(1).exact),--exact eco/$(1).exact)$(ECO_DIFF_SPARES) \
	  $(if $(ECO_POINTS_$(1)),--points $(ECO_POINTS_$(1)) --points-old $(BUILD)/$(1)/points_old/synth.v --points-new $(BUILD)/$(1)/points_new/synth.v) \
	  --tag $(1) --plant-fault --out $(BUILD)/$(1)/change_bad.tcl > $(BUILD)/$(1)/eco_diff_bad.log 2>&1; then \
	  echo "the difference passed a planted fault"; exit 1; fi
	@grep -h 'fault planted\|differs from the changed netlist' $(BUILD)/$(1)/eco_diff_bad.log | cut -c1-160
	@grep -q 'differs from the changed netlist' $(BUILD)/$(1)/eco_diff_bad.log

$(BUILD)/$(1)/eco_start.odb: $(ECO_START_$(1))/final.odb | $(BUILD)/$(1)
	cp $$< $$@

# The change on the routed database, routed, repaired and filled
$(BUILD)/$(1)/final.odb: private B := $(BUILD)/$(1)
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/change.tcl $(BUILD)/$(1)/eco_start.odb $(ECO_SCRIPT_$(1)) flow/eco.tcl \
  flow/eco_change.tcl $$(BACKEND_COMMON) $(ECO_MODE_$(1))
	@echo "ECO $(1) on the routed database"
	$$(call start_clock,$(1))
	ECO_CHANGE=$(BUILD)/$(1)/change.tcl $$(call pnr_run,$(ECO_SCRIPT_$(1)),$(BUILD)/$(1)/eco.log)
	$$(call stop_clock,$(1))
	@grep '^eco' $(BUILD)/$(1)/eco.log

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb ;

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def scripts/merge_gds.py
	@echo "stream $(1) to GDS"
	$(PINNED) $(PYTHON_EXE) scripts/merge_gds.py --def $$< --top $(DESIGN) \
	  --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  $(foreach f,$(LEF_FILES),--lef $(f)) $(foreach f,$(GDS_FILES),--gds $(f)) \
	  -o $$@ > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/gds.log

# Equivalence of the changed database's netlist with the patched RTL, in two proofs: the patched synthesis
# against the RTL, with the synthesis stages as hints, and the database's netlist against that synthesis
$(1)-equiv: $(BUILD)/$(1)/final.v $(BUILD)/$(1)/synth.v
	@rm -rf $$(realpath $(BUILD)/$(1))/equiv && mkdir -p $$(realpath $(BUILD)/$(1))/equiv/synth/in $$(realpath $(BUILD)/$(1))/equiv/final/in
	@echo "equivalence of the synthesis of $(1) with its RTL"
	cp $(BUILD)/$(1)/ref.v $(BUILD)/$(1)/ref.v.boxes $$(realpath $(BUILD)/$(1))/equiv/synth/in/
	cp -r $(BUILD)/$(1)/stages $$(realpath $(BUILD)/$(1))/equiv/synth/in/stages
	python3 scripts/remove_ports.py $(BUILD)/$(1)/synth.v $$(realpath $(BUILD)/$(1))/equiv/synth/in/scan.v scan_out
	$$(call equiv_run,$$(realpath $(BUILD)/$(1))/equiv/synth)
	@echo "equivalence of the routed netlist of $(1) with its synthesis"
	python3 scripts/remove_ports.py $(BUILD)/$(1)/synth.v $$(realpath $(BUILD)/$(1))/equiv/final/in/ref.v scan_out
	cp $(BUILD)/$(1)/ref.v.boxes $$(realpath $(BUILD)/$(1))/equiv/final/in/
	python3 scripts/remove_ports.py $(BUILD)/$(1)/final.v $$(realpath $(BUILD)/$(1))/equiv/final/in/scan.v scan_out
	$$(call equiv_run,$$(realpath $(BUILD)/$(1))/equiv/final)

# See the second proof fail on the start database's netlist, which lacks the change
$(1)-equiv-bad: $(ECO_START_$(1))/final.v $(BUILD)/$(1)/synth.v
	@rm -rf $$(realpath $(BUILD)/$(1))/equiv/bad && mkdir -p $$(realpath $(BUILD)/$(1))/equiv/bad/in
	@echo "equivalence of the unchanged netlist with the synthesis of $(1), which must not pass; it ends INCONCLUSIVE, not in a counterexample,"
	@echo "since the two differ only after a long sequence (see $(1)-equiv-cell-bad for a case that is refuted)"
	@python3 scripts/remove_ports.py $(BUILD)/$(1)/synth.v $$(realpath $(BUILD)/$(1))/equiv/bad/in/ref.v scan_out
	@cp $(BUILD)/$(1)/ref.v.boxes $$(realpath $(BUILD)/$(1))/equiv/bad/in/
	@python3 scripts/remove_ports.py $(ECO_START_$(1))/final.v $$(realpath $(BUILD)/$(1))/equiv/bad/in/scan.v scan_out
	@if $(MAKE) --no-print-directory $(1)-equiv-bad-run > $(BUILD)/$(1)/equiv/bad.log 2>&1; then \
	  echo "equivalence passed a netlist without the change"; exit 1; fi
	@$$(call equiv_not_passed,$$(realpath $(BUILD)/$(1))/equiv/bad)

$(1)-equiv-bad-run:
	$$(call equiv_run,$$(realpath $(BUILD)/$(1))/equiv/bad)

# See a register-by-register proof refute, in frame 1 or 2 and at a register that the cell drives, a copy of
# the routed netlist in which scripts/equiv_bad_cell.py gave one cell of the change the complementary
# function; the same proof must pass the routed netlist against itself. The proof pairs every register by
# name, so its golden is the routed netlist, which holds the same spare flops.
$(1)-equiv-cell-bad: $(BUILD)/$(1)/final.v $(ECO_START_$(1))/final.v scripts/equiv_bad_cell.py scripts/remove_ports.py
	@rm -rf $$(realpath $(BUILD)/$(1))/equiv/cell_bad $$(realpath $(BUILD)/$(1))/equiv/cell_good
	@mkdir -p $$(realpath $(BUILD)/$(1))/equiv/cell_bad/in $$(realpath $(BUILD)/$(1))/equiv/cell_good/in
	python3 scripts/equiv_bad_cell.py --start $(ECO_START_$(1))/final.v --revision $(BUILD)/$(1)/final.v \
	  $(foreach l,$(ECO_LIBS),--liberty $(l)) --out $(BUILD)/$(1)/equiv/cell_bad.v \
	  --registers-out $(BUILD)/$(1)/equiv/cell_bad.registers | tee $(BUILD)/$(1)/equiv/cell_bad.txt
	@for case in good bad; do \
	  python3 scripts/remove_ports.py $(BUILD)/$(1)/final.v $$(realpath $(BUILD)/$(1))/equiv/cell_$$$$case/in/ref.v scan_out > /dev/null || exit 1; \
	  cp $(BUILD)/$(1)/ref.v.boxes $$(realpath $(BUILD)/$(1))/equiv/cell_$$$$case/in/; \
	done
	@python3 scripts/remove_ports.py $(BUILD)/$(1)/final.v $$(realpath $(BUILD)/$(1))/equiv/cell_good/in/scan.v scan_out > /dev/null
	@python3 scripts/remove_ports.py $(BUILD)/$(1)/equiv/cell_bad.v $$(realpath $(BUILD)/$(1))/equiv/cell_bad/in/scan.v scan_out > /dev/null
	@echo "register-by-register proof of the routed netlist of $(1) against itself, which must pass"
	@($$(call equiv_paired_run,$$(realpath $(BUILD)/$(1))/equiv/cell_good)) > $(BUILD)/$(1)/equiv/cell_good.log 2>&1 \
	  || { tail -3 $(BUILD)/$(1)/equiv/cell_good.log; echo "the paired proof failed the routed netlist itself"; exit 1; }
	@echo "register-by-register proof of the bad copy against the routed netlist, which must end in a counterexample"
	@if ($$(call equiv_paired_run,$$(realpath $(BUILD)/$(1))/equiv/cell_bad)) > $(BUILD)/$(1)/equiv/cell_bad.log 2>&1; then \
	  echo "the paired proof passed the bad copy"; exit 1; fi
	$$(call equiv_refuted,$$(realpath $(BUILD)/$(1))/equiv/cell_bad,$(BUILD)/$(1)/equiv/cell_bad.registers)
	@echo "the same reading of the report on the passed proof, which must fail"
	@if ($$(call equiv_refuted,$$(realpath $(BUILD)/$(1))/equiv/cell_good,$(BUILD)/$(1)/equiv/cell_bad.registers)); then \
	  echo "a passed proof read as refuted"; exit 1; fi

# Own checks of the revision: floorplan and scan targets, TopMetal2, the ECO allowances, scan shift with the
# new chain lengths, and the four-state reset check of the patched RTL
$(1)-check-final: $(BUILD)/$(1)/final.def
	python3 scripts/check_floorplan.py $$<

$(1)-check-gds-layers: $(BUILD)/$(1)/final.gds
	$(PINNED) $(PYTHON_EXE) scripts/check_gds_layers.py --gds $$< --top $(DESIGN) --map $(PLATFORM)/sg13g2.map \
	  --empty $(GDS_EMPTY_LAYERS)

$(1)-check-eco-room: private B := $(BUILD)/$(1)
$(1)-check-eco-room: $(BUILD)/$(1)/final.odb flow/check_eco_room.tcl
	(CHECK_STAGE=final $$(call pnr_run,flow/check_eco_room.tcl,$(BUILD)/$(1)/check_eco_room.log)) > /dev/null; \
	  grep -E '^(PASS|FAIL|check:)' $(BUILD)/$(1)/check_eco_room.log; grep -q '^check: .* 0 failed' $(BUILD)/$(1)/check_eco_room.log

$(BUILD)/$(1)/scan/final.lengths: $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.odb tests/scan/chain_lengths.py flow/settings.tcl
	@mkdir -p $(BUILD)/$(1)/scan
	@python3 tests/scan/chain_lengths.py $(BUILD)/$(1)/final.v $(BUILD)/$(1)/scan_chains.rpt -o $$@

$(1)-scan-shift: $(BUILD)/$(1)/scan/final.lengths $(SCAN_TB) $(SCAN_MODELS)
	@$$(call scan_file_list,$(BUILD)/$(1)/final.v,$(BUILD)/$(1)/scan/scan_shift.f)
	@echo "scan shift of $(BUILD)/$(1)/final.v"
	@timeout $(SCAN_TIMEOUT_S) $$(call scan_sim_run,$(BUILD)/$(1)/scan/scan_shift.f,scan_shift_tb,$(SCAN_SEED),$$<) \
	  > $(BUILD)/$(1)/scan/scan_shift.log 2>&1 || { tail -20 $(BUILD)/$(1)/scan/scan_shift.log; echo "scan shift: failed or ran out of time"; exit 1; }
	@test "$$$$(tail -1 $(BUILD)/$(1)/scan/scan_shift.log)" = "SCAN PASS" || { echo "scan shift: no SCAN PASS"; exit 1; }
	@test "$$$$(grep -c ': length [0-9]* as expected' $(BUILD)/$(1)/scan/scan_shift.log)" -eq "$$$$(wc -l < $$<)" \
	  || { echo "scan shift: not every chain was checked"; exit 1; }
	@grep -E '^chain|^SCAN' $(BUILD)/$(1)/scan/scan_shift.log

$(1)-reset-x: $(BUILD)/$(1)/design.json $(BENCH_SRAMS) tests/reset/reset_x_tb.sv
	@mkdir -p $(BUILD)/$(1)/reset
	@printf '%s\n' +define+FUNCTIONAL $(BENCH_SRAMS) $(CELL_MODELS) $$(addprefix $(BUILD)/$(1)/src/,$(RTL_FILES)) \
	  tests/reset/reset_x_tb.sv > $(BUILD)/$(1)/reset/reset_x.f
	@echo "reset-x on $(BUILD)/$(1)/src/rtl"
	@$$(call sim_run,$(BUILD)/$(1)/reset/reset_x.f,reset_x_tb,1) > $(BUILD)/$(1)/reset/reset_x.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/reset/reset_x.log; exit 1; }
	@test "$$$$(tail -1 $(BUILD)/$(1)/reset/reset_x.log)" = "RESET X PASS" || { echo "reset-x: no RESET X PASS"; exit 1; }
	@grep -E '^RESET X' $(BUILD)/$(1)/reset/reset_x.log

# The frozen table of the revision's sign-off must list exactly what its ECO added, removed and moved
$(1)-frozen-list: $(BUILD)/$(1)/final.odb scripts/eco_except.py
	python3 scripts/eco_except.py --check $(ECO_SIGNOFF_$(1)) $(BUILD)/$(1)$(if $(ECO_EXCEPT_$(1)), $(ECO_EXCEPT_$(1)))

$(1)-own-checks: $(1)-diff-bad $(1)-frozen-list $(1)-check-final $(1)-check-gds-layers $(1)-check-eco-room $(1)-scan-shift $(1)-reset-x $(1)-equiv $(1)-equiv-bad \
  $(1)-equiv-cell-bad $(1)-check-reset-capture $(ECO_CHECKS_$(1))

# Hand-off views of the revision, each corner in a session of its own
$(BUILD)/$(1)/views/$(DESIGN)_%.lib: private B := $(BUILD)/$(1)
$(BUILD)/$(1)/views/$(DESIGN)_%.lib: $(BUILD)/$(1)/final.odb flow/handoff.tcl $(VIEW_SDC) constraints/clocks.sdc constraints/crossings.sdc
	@mkdir -p $(BUILD)/$(1)/views
	@echo "views of $(1) at the $$* corner"
	VIEW_CORNER=$$* VIEW_DIR=$(BUILD)/$(1)/views VIEW_SDC=$(VIEW_SDC) $$(call pnr_run,flow/handoff.tcl,$(BUILD)/$(1)/views/handoff_$$*.log)
	@grep '^handoff:' $(BUILD)/$(1)/views/handoff_$$*.log

$(BUILD)/$(1)/views/$(DESIGN)_fast.lib: | $(BUILD)/$(1)/views/$(DESIGN)_slow.lib

$(BUILD)/$(1)/views/$(DESIGN)_shift.sdc: private B := $(BUILD)/$(1)
$(BUILD)/$(1)/views/$(DESIGN)_shift.sdc: $(BUILD)/$(1)/final.odb flow/handoff.tcl constraints/views_shift.sdc \
  constraints/clocks.sdc constraints/crossings.sdc
	@mkdir -p $(BUILD)/$(1)/views
	VIEW_MODE=shift VIEW_DIR=$(BUILD)/$(1)/views VIEW_SDC=constraints/views_shift.sdc \
	  $$(call pnr_run,flow/handoff.tcl,$(BUILD)/$(1)/views/handoff_shift.log)
	@grep '^handoff:' $(BUILD)/$(1)/views/handoff_shift.log

$(1)-views: $(BUILD)/$(1)/views/$(DESIGN)_slow.lib $(BUILD)/$(1)/views/$(DESIGN)_fast.lib \
  $(BUILD)/$(1)/views/$(DESIGN)_shift.sdc $(BUILD)/$(1)/final.gds
	cp $(BUILD)/$(1)/final.v $(BUILD)/$(1)/views/$(DESIGN).v
	cp $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/views/$(DESIGN).gds
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_rules,$(revision))))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call reset_capture_rules,$(revision)-check-reset-capture,$(BUILD)/$(revision)/final.v)))

# See the metal-only change stop where no spare lies within reach, and where a cell of the start moved
ifeq ($(ECO_B_METAL),1)
.PHONY: eco_b-metal-bad
eco_b-metal-bad: private B := $(BUILD)/eco_b/metal_bad
eco_b-metal-bad: $(BUILD)/eco_b/change.tcl $(BUILD)/eco_b/eco_start.odb flow/eco_b_metal.tcl \
  tests/cases/eco_b_metal_reach_bad.tcl tests/cases/eco_b_metal_moved_bad.tcl
	@mkdir -p $(B) && ln -sf $(abspath $(BUILD)/eco_b/eco_start.odb) $(B)/eco_start.odb
	@for case in reach moved; do \
	  echo "metal-only ECO B with tests/cases/eco_b_metal_$${case}_bad.tcl, which must stop"; \
	  if (ECO_CHANGE=$(BUILD)/eco_b/change.tcl ECO_OVERRIDE=tests/cases/eco_b_metal_$${case}_bad.tcl \
	    $(call pnr_run,flow/eco_b_metal.tcl,$(B)/$${case}.log)) > /dev/null; then \
	    echo "the change passed a bad input"; exit 1; fi; \
	  grep -h '^eco: FAIL' $(B)/$${case}.log | head -3 | cut -c1-160; \
	done
	@grep -q '^eco: FAIL .*nearest free' $(B)/reach.log
	@grep -q '^eco: FAIL .* changed, removed or moved' $(B)/moved.log

# Run the metal-only change once on each case of tests/cases that needs one of its later steps: the antenna
# step (eco_b_metal_antenna.tcl) and a repair round (eco_b_metal_hold.tcl). Each run must pass, show its step
# at work, and stay metal-only: every cell kept (the script's own comparison), only metal and via layers
# changed against revision A's GDS, the spare census, and sign-off's frozen check on a copy of revision B's
# configuration that reads the case's DEF and GDS.
ECO_B_METAL_CASES := antenna hold
ECO_B_METAL_ACTED_antenna := ^eco: [1-9][0-9]* spare diodes tied to rerouted nets
ECO_B_METAL_ACTED_hold := ^eco: spare_.*_dlygate4sd3_.* takes 1 loads
ECO_B_METAL_CLEAN_antenna := ^eco: antenna round [2-9], 0 of [0-9]* rerouted nets above
ECO_B_METAL_CLEAN_hold := ^eco: round [2-9], 0 misses on changed nets

.PHONY: eco_b-metal-cases
eco_b-metal-cases: $(addprefix eco_b-metal-case-,$(ECO_B_METAL_CASES))

eco_b-metal-case-%: private B = $(BUILD)/eco_b/metal_$*
eco_b-metal-case-%: $(BUILD)/eco_b/change.tcl $(BUILD)/eco_b/eco_start.odb flow/eco_b_metal.tcl tests/cases/eco_b_metal_%.tcl \
  $(BUILD)/eco_a/final.gds $(BUILD)/eco_a/final.def $(ECO_SIGNOFF_SYNTH_eco_b) scripts/merge_gds.py scripts/compare_gds_layers.py \
  scripts/spare_census.py $(ECO_SIGNOFF_eco_b)
	@rm -rf $(B) && mkdir -p $(B) && ln -sf $(abspath $(BUILD)/eco_b/eco_start.odb) $(B)/eco_start.odb
	@echo "metal-only ECO B with tests/cases/eco_b_metal_$*.tcl, which must pass with its step at work"
	(ECO_CHANGE=$(BUILD)/eco_b/change.tcl ECO_OVERRIDE=tests/cases/eco_b_metal_$*.tcl \
	  $(call pnr_run,flow/eco_b_metal.tcl,$(B)/eco.log)) > /dev/null
	@grep -E '^eco: (round|antenna round|.* tied to|.*dlygate4sd3.* takes|.* spare diodes tied|no miss|all .* cells kept)' $(B)/eco.log \
	  | cut -c1-160
	@grep -q '$(ECO_B_METAL_ACTED_$*)' $(B)/eco.log || { echo "the case did not make its step act"; exit 1; }
	@grep -q '$(ECO_B_METAL_CLEAN_$*)' $(B)/eco.log || { echo "the step did not end clean in a later round"; exit 1; }
	@grep -q '^eco: all .* cells kept, fill included: 0 added, 0 removed, 0 moved, 0 resized' $(B)/eco.log
	$(PINNED) $(PYTHON_EXE) scripts/merge_gds.py --def $(B)/final.def --top $(DESIGN) \
	  --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  $(foreach f,$(LEF_FILES),--lef $(f)) $(foreach f,$(GDS_FILES),--gds $(f)) \
	  -o $(B)/final.gds > $(B)/gds.log 2>&1 || { tail -20 $(B)/gds.log; exit 1; }
	$(call mask_compare,$(BUILD)/eco_a/final.gds,$(B)/final.gds,$(B)/mask_changes.txt)
	python3 scripts/spare_census.py --stage eco_a $(BUILD)/eco_a/final.def --stage eco_b $(B)/final.def \
	  --taken $(B)/eco_spares_taken.txt --out $(B)/spare_census.txt > $(B)/spare_census.log
	@grep -E '^census: (eco_b|FAIL|PASS)' $(B)/spare_census.log | cut -c1-160
	sed -e 's|build/eco_b/final.def|$(B)/final.def|; s|build/eco_b/final.gds|$(B)/final.gds|' $(ECO_SIGNOFF_eco_b) > $(B)/signoff.toml
	@grep -q '^def = "$(B)/final.def"' $(B)/signoff.toml && grep -q '^gds = "$(B)/final.gds"' $(B)/signoff.toml
	$(PINNED) signoff run $(B)/signoff.toml --only frozen --out $(B)/signoff-frozen -j $(THREADS) > $(B)/signoff-frozen.log 2>&1; \
	  status=$$?; grep '^SIGNOFF' $(B)/signoff-frozen.log; test $$status -eq 0 && grep -q '^SIGNOFF .* 1 passed' $(B)/signoff-frozen.log
endif

# Write the revisions' frozen exceptions from their ECOs' lists
.PHONY: eco-except
# Picture of the cells that both ECOs added, around the allocator, for the run records
runs/$(DESIGN)_eco_cells.png: $(BUILD)/eco_b/final.def flow/eco_picture.tcl
	DESIGN_DIR=$(BUILD)/eco_b PICTURE_AREA="1100 450 2100 1250" PICTURE_WIDTH=1200 PICTURE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen $(PINNED) openroad -gui -threads $(THREADS) -no_splash -exit flow/eco_picture.tcl \
	  > $(BUILD)/eco_b/picture.log 2>&1 || { tail -20 $(BUILD)/eco_b/picture.log; exit 1; }
	@grep '^eco_picture' $(BUILD)/eco_b/picture.log

eco-except: $(BUILD)/eco_a/final.odb $(BUILD)/eco_b/final.odb
	$(foreach r,$(ECO_REVISIONS),python3 scripts/eco_except.py $(ECO_SIGNOFF_$(r)) $(BUILD)/$(r)$(if $(ECO_EXCEPT_$(r)), $(ECO_EXCEPT_$(r)));)

# Mask layers that revision B changes against revision A, the second stepping's mask-change list. Any
# layer below Metal1 fails it, so it joins revision B's own checks only where ECO B is a metal-only change.
MASK_METAL_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
mask_compare = $(PINNED) $(PYTHON_EXE) scripts/compare_gds_layers.py --old $(1) --new $(2) --top $(DESIGN) \
  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --metal $(MASK_METAL_LAYERS) --list $(3)

.PHONY: check-mask-change check-mask-change-bad
check-mask-change: $(BUILD)/eco_a/final.gds $(BUILD)/eco_b/final.gds scripts/compare_gds_layers.py
	$(call mask_compare,$(BUILD)/eco_a/final.gds,$(BUILD)/eco_b/final.gds,$(BUILD)/eco_b/mask_changes.txt)

# See it pass a copy of revision A with one more Metal2 rectangle, and fail one with an Activ rectangle
check-mask-change-bad: $(BUILD)/eco_a/final.gds scripts/compare_gds_layers.py scripts/plant_shape.py
	$(PINNED) $(PYTHON_EXE) scripts/plant_shape.py --gds $< --top $(DESIGN) --layer 10/0 --box 100 100 110 160 \
	  -o $(BUILD)/eco_a/mask_metal.gds
	$(call mask_compare,$<,$(BUILD)/eco_a/mask_metal.gds,$(BUILD)/eco_a/mask_metal.txt) > $(BUILD)/eco_a/mask_metal.log
	grep -x 'Metal2.drawing 10/0' $(BUILD)/eco_a/mask_metal.txt
	$(PINNED) $(PYTHON_EXE) scripts/plant_shape.py --gds $< --top $(DESIGN) --layer 1/0 --box 100 100 110 160 \
	  -o $(BUILD)/eco_a/mask_base.gds
	$(call mask_compare,$<,$(BUILD)/eco_a/mask_base.gds,$(BUILD)/eco_a/mask_base.txt) > $(BUILD)/eco_a/mask_base.log; \
	  test $$? -eq 1
	grep '^FAIL     Activ.drawing (1/0)' $(BUILD)/eco_a/mask_base.log
	@rm -f $(BUILD)/eco_a/mask_metal.gds $(BUILD)/eco_a/mask_base.gds

# Compare the three levels' final DEFs and GDS files with release 2.2's record: the DEFs byte for byte, the
# GDS files with their date records blanked
RELEASE_DIGESTS := runs/release_2_2_digests.txt
.PHONY: check-release-digests check-release-digests-bad
check-release-digests: $(B)/final.def $(B)/final.gds $(foreach r,$(ECO_REVISIONS),$(BUILD)/$(r)/final.def $(BUILD)/$(r)/final.gds) \
  scripts/gds_digest.py $(RELEASE_DIGESTS)
	python3 scripts/gds_digest.py --record $(RELEASE_DIGESTS)

# See the comparison fail on a record with one DEF digest changed, and the digest differ on a copy of the
# base's GDS with one Metal2 rectangle more
check-release-digests-bad: $(B)/final.gds scripts/gds_digest.py scripts/plant_shape.py $(RELEASE_DIGESTS)
	sed -e '0,/^def \([0-9a-f]\)/s//def x/' $(RELEASE_DIGESTS) | sed -e 's/^def x/def f/' > $(B)/digests_bad.txt
	@! cmp -s $(RELEASE_DIGESTS) $(B)/digests_bad.txt
	python3 scripts/gds_digest.py --record $(B)/digests_bad.txt > $(B)/digests_bad.log; test $$? -eq 1
	grep '^FAIL def' $(B)/digests_bad.log
	$(PINNED) $(PYTHON_EXE) scripts/plant_shape.py --gds $(B)/final.gds --top $(DESIGN) --layer 10/0 --box 100 100 110 160 \
	  -o $(B)/digest_planted.gds
	python3 scripts/gds_digest.py --same $(B)/final.gds $(B)/digest_planted.gds; test $$? -eq 1
	@rm -f $(B)/digest_planted.gds
