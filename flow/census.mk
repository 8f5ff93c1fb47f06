# Spare cell census
.PHONY: check-spares check-spares-bad

CENSUS_STAGES := spares scan_stitch repair placed cts route_global route_detail route_eco final
CENSUS_REVISIONS := eco_a eco_b
CENSUS_TAKEN := $(BUILD)/eco_b/eco_spares_taken.txt
CENSUS_ARGS = $(foreach s,$(CENSUS_STAGES),--stage $(s) $(B)/$(s).def) \
  $(foreach r,$(CENSUS_REVISIONS),--stage $(r) $(BUILD)/$(r)/final.def) \
  $(if $(filter eco_b,$(CENSUS_REVISIONS)),--taken $(CENSUS_TAKEN))

# Judge the size on revision A's synthesized netlist. ECO B adds no cell, and its own netlist is
# synthesized from the spares' mix alone, so its count is not the one judged.
CENSUS_NETLIST = $(BUILD)/eco_a
CENSUS_SYNTH_CELLS = $(shell awk '$$NF == "cells" {print $$1; exit}' $(CENSUS_NETLIST)/synth_cells.rpt 2>/dev/null)
CENSUS_CELL_BAR := 64000

check-spares: $(B)/final.def $(BUILD)/eco_a/final.def $(BUILD)/eco_b/final.def scripts/spare_census.py
	python3 scripts/spare_census.py $(CENSUS_ARGS) \
	  --synth-cells $(or $(CENSUS_SYNTH_CELLS),unknown) --cell-bar $(CENSUS_CELL_BAR) \
	  --out $(B)/spare_census.txt | tee $(B)/spare_census.log | grep -v '^census: reading'; \
	  test $${PIPESTATUS[0]} -eq 0

# See the census fail on a final DEF with one spare input moved and one spare resized
check-spares-bad: $(B)/route_eco.def $(B)/final.def scripts/spare_census.py
	status=0; python3 scripts/spare_census.py --stage route_eco $(B)/route_eco.def --stage final $(B)/final.def \
	  --plant-fault --out $(B)/spare_census_bad.txt > $(B)/spare_census_bad.log || status=$$?; \
	  grep -E '^census: (planted|final|FAIL|PASS)' $(B)/spare_census_bad.log; \
	  test $$status -eq 1 || { echo "FAIL the census exited $$status on the planted fault"; exit 1; }; \
	  cells=$$(sed -n 's/^census: planted fault on \(spare_[^:]*\):.*/\1/p' $(B)/spare_census_bad.log); \
	  test $$(echo $$cells | wc -w) -eq 2 || { echo "FAIL no planted fault reported"; exit 1; }; \
	  for cell in $$cells; do \
	    grep -q "^FAIL \(input\|master\): $$cell " $(B)/spare_census_bad.txt \
	      || { echo "FAIL the census missed the planted fault on $$cell"; exit 1; }; \
	  done
