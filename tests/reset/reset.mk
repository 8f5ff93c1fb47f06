# Four-state reset check of wisun_bb

RESET_DIR   := $(BUILD)/reset
RESET_FILES := $(BENCH_SRAMS) $(CELL_MODELS) $(RTL_FILES) tests/reset/reset_x_tb.sv
RESET_PATCH := tests/cases/reset_x_bad.patch

.PHONY: reset-x reset-x-bad

# Run the check on the RTL from the four-state start
$(RESET_DIR)/reset_x.log: $(RESET_FILES) tests/reset/reset.mk
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(RESET_FILES) > $(RESET_DIR)/reset_x.f
	@echo "reset-x on rtl/"
	@$(call sim_run,$(RESET_DIR)/reset_x.f,reset_x_tb,1) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@test "$$(tail -1 $@.new)" = "RESET X PASS" || { tail -20 $@.new; echo "reset-x: no RESET X PASS"; exit 1; }
	@mv $@.new $@
	@grep -E ' ns: |^RESET X' $@

reset-x: $(RESET_DIR)/reset_x.log

# Remove the reset of rx_axis_tvalid in a copy of the RTL, and see the check fail on it
$(RESET_DIR)/bad/reset_x.log: $(RESET_FILES) $(RESET_PATCH) tests/reset/reset.mk
	@rm -rf $(RESET_DIR)/bad
	@mkdir -p $(RESET_DIR)/bad
	@cp -r rtl $(RESET_DIR)/bad/rtl
	@patch -s -d $(RESET_DIR)/bad -p1 --no-backup-if-mismatch < $(RESET_PATCH)
	@printf '%s\n' +define+FUNCTIONAL $(patsubst rtl/%,$(RESET_DIR)/bad/rtl/%,$(RESET_FILES)) > $(RESET_DIR)/bad/reset_x.f
	@echo "reset-x on $(RESET_DIR)/bad/rtl, which must fail"
	@if $(call sim_run,$(RESET_DIR)/bad/reset_x.f,reset_x_tb,1) > $@.new 2>&1; then \
	  tail -20 $@.new; echo "reset-x-bad: the check passed a bad input"; exit 1; fi
	@grep -q '^RESET X FAIL' $@.new || { tail -20 $@.new; echo "reset-x-bad: no RESET X FAIL"; exit 1; }
	@grep -q 'rx_axis_tvalid is x at clk_bb cycle [0-9]* ([a-z]* edge) after the release of rst_bb_n, power-up reset' $@.new \
	  || { tail -20 $@.new; echo "reset-x-bad: rx_axis_tvalid not reported after the power-up reset"; exit 1; }
	@mv $@.new $@
	@grep -E ', (power-up|clk_bb|clk_ring) reset$$|^RESET X' $@

reset-x-bad: $(RESET_DIR)/bad/reset_x.log
