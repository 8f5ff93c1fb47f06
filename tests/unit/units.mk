# Unit testbenches of wisun_bb

SRAM_MODELS := $(PDK_REF)/sg13g2_sram/verilog
CELL_MODELS := tests/models/sg13g2_slgcp_1.v

UNITS := hop_engine demod_slice demod_nco slice_allocator cca_decision slot_timer tx_path gfsk_modulator rx_stream ring

UNIT_FILES_hop_engine := rtl/wisun_pkg.sv rtl/clock_gate.sv $(CELL_MODELS) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  rtl/sram_sp_512x32.sv rtl/sram_sp_64x64.sv \
  rtl/hop_sweep.sv rtl/hop_slot.sv rtl/hop_hash.sv rtl/hop_reduce.sv rtl/hop_engine.sv
UNIT_ARGS_hop_engine := +vectors=tests/cases/hop_vectors.txt

UNIT_FILES_demod_slice := rtl/wisun_pkg.sv $(sort $(wildcard rtl/demod_*.sv)) rtl/clock_gate.sv $(CELL_MODELS)

UNIT_FILES_demod_nco := $(UNIT_FILES_demod_slice)
UNIT_ARGS_demod_nco := +vectors=tests/cases/nco_vectors.txt

UNIT_FILES_slice_allocator := rtl/wisun_pkg.sv rtl/slice_allocator_lowest.sv rtl/slice_allocator_victim.sv \
  rtl/slice_allocator.sv
UNIT_ARGS_slice_allocator := +vectors=tests/cases/alloc_vectors.txt

UNIT_FILES_cca_decision := rtl/cca_decision.sv
UNIT_FILES_slot_timer := rtl/slot_timer.sv
UNIT_FILES_tx_path := rtl/wisun_pkg.sv rtl/tx_ingest.sv rtl/tx_control.sv

UNIT_FILES_gfsk_modulator := rtl/wisun_pkg.sv rtl/gfsk_modulator.sv rtl/gfsk_pulse_table.sv rtl/gfsk_sine_table.sv \
  rtl/clock_gate.sv $(CELL_MODELS)
UNIT_FILES_rx_stream := rtl/wisun_pkg.sv rtl/rx_stream.sv rtl/rx_stream_output.sv rtl/rx_stream_sweep_fifo.sv \
  rtl/clock_gate.sv $(CELL_MODELS)

UNIT_FILES_ring := rtl/wisun_pkg.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/ring_node.sv rtl/ring_bridge.sv \
  rtl/config_registers.sv

U := $(BUILD)/unit

# Run one unit testbench in the simulator and keep its log
$(U)/%.log: tests/unit/%_tb.sv $$(UNIT_FILES_$$*) tests/unit/units.mk
	@mkdir -p $(U)
	@printf '%s\n' $(UNIT_FILES_$*) tests/unit/$*_tb.sv > $(U)/$*.f
	@echo "unit $*"
	@$(call sim_run,$(U)/$*.f,$*_tb,1) $(UNIT_ARGS_$*) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep -q '^UNIT PASS' $@.new || { tail -20 $@.new; echo "unit $*: no UNIT PASS"; exit 1; }
	@mv $@.new $@
	@grep '^UNIT' $@

unit: $(foreach u,$(UNITS),$(U)/$(u).log)

# Top-level bench runs in the simulator, from the runs that design.json lists
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(p.split('=')[1].split()[0] for p in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_SRAMS := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach m,$(SRAMS),$(SRAM_MODELS)/$(m).v)
BENCH_FILES := $(BENCH_SRAMS) $(CELL_MODELS) $(RTL_FILES) tb/bench_pkg.sv tb/wisun_bb_tb.sv

$(U)/bench_%.log: $(BENCH_FILES) design.json
	@mkdir -p $(U)
	@printf '%s\n' +define+FUNCTIONAL $(BENCH_FILES) > $(U)/bench.f
	@echo "bench +test=$*"
	@$(call sim_run,$(U)/bench.f,wisun_bb_tb,1) +test=$* > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@test "$$(tail -1 $@.new)" = "BENCH PASS" || { tail -20 $@.new; echo "bench $*: no BENCH PASS"; exit 1; }
	@mv $@.new $@
	@grep '^FIGURE' $@ || true

bench: $(foreach r,$(BENCH_RUNS),$(U)/bench_$(r).log)

# Probe beside survivor 8 of the sign-off draw (the load enable of slice 2's oscillator carry inverted):
# rxlong on a copy of the RTL with that mutation and the unchanged phase computed beside it. It is no
# check: it prints each change of the phase difference, each word change that can cause one, and the
# bench's verdict, and fails only when the run ends without a verdict.
PROBE_8 := $(U)/probe_8
PROBE_8_PATCH := tests/cases/mutant_8_probe.patch
.PHONY: probe-survivor-8
probe-survivor-8: $(BENCH_FILES) $(PROBE_8_PATCH) design.json
	@rm -rf $(PROBE_8) && mkdir -p $(PROBE_8)
	@cp -r rtl $(PROBE_8)/rtl
	@patch -s -d $(PROBE_8) -p1 --no-backup-if-mismatch < $(PROBE_8_PATCH)
	@printf '%s\n' +define+FUNCTIONAL $(patsubst rtl/%,$(PROBE_8)/rtl/%,$(BENCH_FILES)) > $(PROBE_8)/bench.f
	@echo "bench +test=rxlong on $(PROBE_8)/rtl, with mutant 8 and its probe"
	@$(call sim_run,$(PROBE_8)/bench.f,wisun_bb_tb,1) +test=rxlong > $(PROBE_8)/rxlong.log 2>&1 || true
	@grep -E '^PROBE|^BENCH (PASS|FAIL)' $(PROBE_8)/rxlong.log
	@grep -qE '^BENCH (PASS|FAIL)' $(PROBE_8)/rxlong.log || { tail -20 $(PROBE_8)/rxlong.log; echo "probe-survivor-8: no verdict"; exit 1; }
