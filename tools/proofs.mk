# Register-by-register proofs of the equivalence tool, for must-fail cases

# Register-by-register equivalence of two netlists that hold the same registers, with scan_en held low, and a
# trace of the first difference
# $(1) run folder (no symbolic link), inputs in $(1)/in
define equiv_paired_run
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/scan.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(DESIGN)'" \
  "verilog_design2_top: '$(DESIGN)'" \
  "liberty_files: [$(EQUIV_LIBS)]" \
  "registers: paired" \
  "coarse_cells: false" \
  "clock: [clk_bb, clk_ring]" \
  "constants: {scan_en: 0}" \
  "control_rule: off" \
  "budget_wall_s: $(EQUIV_PAIRED_BUDGET_S)" \
  "threads: $(THREADS)" \
  "trace_vcd: trace.vcd" \
  "report_json: report.json" \
  "log_file: equiv.log" > $(1)/job.yaml && \
cd $(1) && $(PINNED) eqcheck --config job.yaml
endef
EQUIV_PAIRED_BUDGET_S ?= 600

# Pass only where a run folder's report refutes the proof in frame 1 or 2 at one of the registers listed in a
# file, one name a line, and holds a trace of it
# $(1) run folder, $(2) file of register names
define equiv_refuted
python3 -c "import json, re, sys; \
report = json.load(open('$(1)/report.json')); \
names = set(open('$(2)').read().split()); \
why = report.get('why', ''); \
found = re.search(r'differ at (\S+?):\w+ in frame (\d+)', why); \
print('refutation:', report['verdict'], why); \
sys.exit(0 if report['verdict'] == 'NOT-EQUIVALENT' and report['exit_code'] == 1 and found \
  and found.group(1) in names and int(found.group(2)) <= 2 else 1)" && \
test -s $(1)/trace.vcd
endef

# Print the verdict line of a run folder's log, and pass only where the verdict is not a pass
# $(1) run folder
define equiv_not_passed
grep -h 'Verdict' $(1)/equiv.log | cut -c1-160 && \
! grep -q 'Verdict: EQUIVALENT' $(1)/equiv.log
endef
