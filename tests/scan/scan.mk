# Scan shift simulation of wisun_bb

.PHONY: scan-shift scan-shift-bad

SCAN := $(BUILD)/scan
SCAN_TB := tests/scan/scan_shift_tb.sv
CELL_VERILOG := $(PDK_REF)/sg13g2_stdcell/verilog
SCAN_MODELS := $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v $(BENCH_SRAMS)
SCAN_SEED ?= 1
SCAN_TIMEOUT_S ?= 600

# Chain and flop that the broken copy bypasses
SCAN_BAD_CHAIN ?= 3
SCAN_BAD_POSITION ?= 700

# Write the netlist's chain lengths, counted by clock and held against the stitch report
# $(1) netlist, $(2) plusarg file
scan_lengths = python3 tests/scan/chain_lengths.py $(1) $(B)/scan_chains.rpt -o $(2)

# Write the file list of one scan run
# $(1) netlist, $(2) file list
scan_file_list = printf '%s\n' +define+FUNCTIONAL $(SCAN_MODELS) $(1) $(SCAN_TB) > $(2)

LENGTH_INPUTS := $(B)/scan_chains.rpt tests/scan/chain_lengths.py flow/settings.tcl

$(SCAN)/final.lengths: $(B)/final.v $(LENGTH_INPUTS)
	@mkdir -p $(SCAN)
	@$(call scan_lengths,$<,$@)

$(SCAN)/scan_shift.log: $(B)/final.v $(SCAN)/final.lengths $(SCAN_TB) $(SCAN_MODELS) tests/scan/scan.mk
	@$(call scan_file_list,$<,$(SCAN)/scan_shift.f)
	@echo "scan shift of $<"
	@start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT_S) $(call scan_sim_run,$(SCAN)/scan_shift.f,scan_shift_tb,$(SCAN_SEED),$(SCAN)/final.lengths) \
	  > $@.new 2>&1 || { tail -20 $@.new; echo "scan shift: simulation failed or ran out of time"; exit 1; }; \
	echo "scan shift: $$(( $$(date +%s) - start )) s" | tee $(SCAN)/scan_shift.time
	@test "$$(tail -1 $@.new)" = "SCAN PASS" || { tail -20 $@.new; echo "scan shift: no SCAN PASS"; exit 1; }
	@test "$$(grep -c ': length [0-9]* as expected' $@.new)" -eq "$$(wc -l < $(SCAN)/final.lengths)" \
	  || { echo "scan shift: not every chain was checked"; exit 1; }
	@mv $@.new $@
	@grep -E '^chain|^SCAN' $@

scan-shift: $(SCAN)/scan_shift.log

# Bypass one flop of a chain in a copy of the netlist and see the check fail on it
$(SCAN)/bad_final.v: $(B)/final.v scripts/break_scan_chain.py tests/scan/scan.mk
	@mkdir -p $(SCAN)
	@python3 scripts/break_scan_chain.py $< $@ --chain $(SCAN_BAD_CHAIN) --position $(SCAN_BAD_POSITION)

$(SCAN)/bad_final.lengths: $(SCAN)/bad_final.v $(LENGTH_INPUTS)
	@$(call scan_lengths,$<,$@)

scan-shift-bad: $(SCAN)/bad_final.v $(SCAN)/bad_final.lengths $(SCAN_TB) $(SCAN_MODELS)
	@$(call scan_file_list,$<,$(SCAN)/scan_shift_bad.f)
	@echo "scan shift of $<, which must fail"
	@if timeout $(SCAN_TIMEOUT_S) $(call scan_sim_run,$(SCAN)/scan_shift_bad.f,scan_shift_tb,$(SCAN_SEED),$(SCAN)/bad_final.lengths) \
	  > $(SCAN)/scan_shift_bad.log 2>&1; then tail -20 $(SCAN)/scan_shift_bad.log; echo "scan shift passed a broken chain"; exit 1; fi
	@grep -E 'chain [0-9]+: ' $(SCAN)/scan_shift_bad.log | grep -v 'as expected'
	@length=$$(sed -n 's/^+chain_length_$(SCAN_BAD_CHAIN)=//p' $(SCAN)/bad_final.lengths); \
	message="chain $(SCAN_BAD_CHAIN): length $$((length - 1)), expected $$length"; \
	grep -q "$$message" $(SCAN)/scan_shift_bad.log || { tail -20 $(SCAN)/scan_shift_bad.log; echo "scan shift: no '$$message'"; exit 1; }
	@test "$$(grep -c ': length [0-9]* as expected' $(SCAN)/scan_shift_bad.log)" -eq "$$(( $$(wc -l < $(SCAN)/bad_final.lengths) - 1 ))" \
	  || { echo "scan shift: the other chains did not all pass"; exit 1; }
	@! grep -q '^SCAN PASS' $(SCAN)/scan_shift_bad.log
	@echo "scan shift failed on the broken chain, as it must"
