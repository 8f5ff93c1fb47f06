# Back end of wisun_bb: clock tree, routing, GDS and sign-off

.PHONY: cts route eco finish gds signoff

cts: $(B)/cts.odb
route: $(B)/route_detail.odb
eco: $(B)/route_eco.odb
finish: $(B)/final.odb
gds: $(B)/final.gds

BACKEND_COMMON = flow/backend.tcl $(FLOW_COMMON)

# Layout stages, each from the one before
$(B)/cts.inputs: $(B)/placed.odb flow/cts.tcl $$(BACKEND_COMMON) FORCE | $(B)
	$(stamp)
$(B)/route_global.inputs: $(B)/cts.odb flow/route_global.tcl $$(BACKEND_COMMON) FORCE | $(B)
	$(stamp)
$(B)/route_detail.inputs: $(B)/route_global.odb flow/route_detail.tcl $$(BACKEND_COMMON) FORCE | $(B)
	$(stamp)
$(B)/route_eco.inputs: $(B)/route_detail.odb flow/route_eco.tcl $$(BACKEND_COMMON) FORCE | $(B)
	$(stamp)
$(B)/final.inputs: $(B)/route_eco.odb flow/finish.tcl $$(BACKEND_COMMON) FORCE | $(B)
	$(stamp)

STAGE_SCRIPT_final := finish

$(B)/final.def $(B)/final.v: $(B)/final.odb ;

# Merge the cells' and macros' layouts into the routed design
GDS_FILES = $(PLATFORM)/gds/sg13g2_stdcell.gds \
  $(foreach m,$(SRAMS),$(firstword $(wildcard $(PLATFORM)/gds/$(m).gds) $(PDK_REF)/sg13g2_sram/gds/$(m).gds))
LEF_FILES = $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(SRAMS),$(firstword $(wildcard $(PLATFORM)/lef/$(m).lef) $(PDK_REF)/sg13g2_sram/lef/$(m).lef))

$(B)/final.gds: $(B)/final.def scripts/merge_gds.py
	@echo "stream $(DESIGN) to GDS"
	$(call start_clock,gds)
	$(PINNED) $(PYTHON_EXE) scripts/merge_gds.py --def $(B)/final.def --top $(DESIGN) \
	  --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  $(foreach f,$(LEF_FILES),--lef $(f)) $(foreach f,$(GDS_FILES),--gds $(f)) \
	  -o $@ > $(B)/gds.log 2>&1 || { tail -20 $(B)/gds.log; exit 1; }
	$(call stop_clock,gds)
	@tail -3 $(B)/gds.log

# Picture of the routed layout for the run records
runs/wisun_bb_routed.png: $(B)/final.def flow/picture.tcl
	$(call picture_run,final,900,$@)

# Picture of the routing congestion, from the open router's own global routes of the same placement
runs/wisun_bb_congestion.png: $(B)/route_global.odb flow/congestion_picture.tcl flow/backend.tcl
	DESIGN=$(DESIGN) DESIGN_DIR=$(B) THREADS=$(THREADS) PICTURE_WIDTH=900 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -threads $(THREADS) -no_splash -exit flow/congestion_picture.tcl > $(B)/congestion_picture.log 2>&1 \
	  || { tail -20 $(B)/congestion_picture.log; exit 1; }

# Checks of the finished layout that the sign-off command does not make
.PHONY: check-final check-gds-layers check-gds-layers-bad check-eco-room check-eco-room-bad check-eco-spares-bad own-checks

# Floorplan, pins, layers and scan chains again, and the utilization after routing
check-final: $(B)/final.def
	python3 scripts/check_floorplan.py $(B)/final.def

# TopMetal2 and its vias stay with the chip
GDS_EMPTY_LAYERS := TopMetal2 TopVia2
check-gds-layers: $(B)/final.gds
	$(PINNED) $(PYTHON_EXE) scripts/check_gds_layers.py --gds $< --top $(DESIGN) --map $(PLATFORM)/sg13g2.map \
	  --empty $(GDS_EMPTY_LAYERS)

# See the layer check fail on a copy with one TopMetal2 rectangle
check-gds-layers-bad: $(B)/final.gds
	$(PINNED) $(PYTHON_EXE) scripts/plant_shape.py --gds $< --top $(DESIGN) --layer 134/0 --box 100 100 110 160 \
	  -o $(B)/bad_layers.gds
	$(PINNED) $(PYTHON_EXE) scripts/check_gds_layers.py --gds $(B)/bad_layers.gds --top $(DESIGN) \
	  --map $(PLATFORM)/sg13g2.map --empty $(GDS_EMPTY_LAYERS) > $(B)/bad_layers.txt; test $$? -eq 1
	grep '^FAIL TopMetal2' $(B)/bad_layers.txt

# Allocator loop slack, free room and, where the flow inserted them, spare cells for the two ECOs
check-eco-room: $(B)/final.odb flow/check_eco_room.tcl
	(CHECK_STAGE=final CHECK_SPARES=$(BASE_SPARES) $(call pnr_run,flow/check_eco_room.tcl,$(B)/check_eco_room.log)) > /dev/null; \
	  grep -E '^(PASS|FAIL|check:)' $(B)/check_eco_room.log; grep -q '^check: .* 0 failed' $(B)/check_eco_room.log

# See it fail with clk_bb at 5 ns and a room demand larger than the core
check-eco-room-bad: $(B)/final.odb flow/check_eco_room.tcl tests/cases/eco_room_bad.tcl
	(CHECK_STAGE=final CHECK_SPARES=$(BASE_SPARES) CHECK_OVERRIDE=tests/cases/eco_room_bad.tcl $(call pnr_run,flow/check_eco_room.tcl,$(B)/check_eco_room_bad.log)) > /dev/null; \
	  grep -E '^(PASS|FAIL|check:)' $(B)/check_eco_room_bad.log; grep -q '^check: .* 4 failed' $(B)/check_eco_room_bad.log

# See the spare count fail where ECO B would need one AOI221 more at cca_decision than its room holds
check-eco-spares-bad: $(B)/final.odb flow/check_eco_room.tcl tests/cases/eco_spares_bad.tcl
	(CHECK_STAGE=final CHECK_SPARES=1 CHECK_OVERRIDE=tests/cases/eco_spares_bad.tcl \
	  $(call pnr_run,flow/check_eco_room.tcl,$(B)/check_eco_spares_bad.log)) > /dev/null; \
	  grep -E '^(PASS|FAIL|check:)' $(B)/check_eco_spares_bad.log; grep -q '^check: .* 1 failed' $(B)/check_eco_spares_bad.log \
	  && grep -q '^FAIL free spares within 250 um of u_cca_decision' $(B)/check_eco_spares_bad.log

# The outputs of the reset synchronizers are asserted asynchronously. They may reach reset pins, their own
# chain, scan data pins and the first stages of the listed synchronizers, and no other flip-flop or macro pin.
# The bad case moves the loads of the ring node's synchronizer of the baseband reset onto its input.
RESET_CAPTURE_ARGS := $(foreach l,$(CELL_LIB) $(SRAM_LIBS),--liberty $(l)) \
  --source u_reset_sync_bb. --source u_reset_sync_ring. --source u_reset_sync_bb_ring. \
  --allow 'u_ring_bridge.u_sync_alive.stage1*' --allow 'u_ring_node.u_sync_alive.stage1*'

# $(1) target, $(2) netlist
define reset_capture_rules
.PHONY: $(1) $(1)-bad
$(1): $(2) scripts/check_reset_capture.py
	python3 scripts/check_reset_capture.py --netlist $(2) $$(RESET_CAPTURE_ARGS)

$(1)-bad: $(2) scripts/check_reset_capture.py
	python3 scripts/check_reset_capture.py --netlist $(2) $$(RESET_CAPTURE_ARGS) \
	  --plant-bypass u_ring_node.u_sync_alive --write $$(basename $(2))_bad_capture.v
	python3 scripts/check_reset_capture.py --netlist $$(basename $(2))_bad_capture.v $$(RESET_CAPTURE_ARGS) \
	  > $$(basename $(2))_bad_capture.txt; test $$$$? -eq 1
	grep -q '^check_reset_capture: .* reaches u_ring_node.bb_reset_seen' $$(basename $(2))_bad_capture.txt
	grep '^check_reset_capture: FAIL' $$(basename $(2))_bad_capture.txt
endef
$(eval $(call reset_capture_rules,check-reset-capture,$(B)/final.v))
$(eval $(call reset_capture_rules,check-reset-capture-scan,$(B)/scan.v))

own-checks: check-final check-gds-layers check-gds-layers-bad check-eco-room check-eco-room-bad \
  $$(if $$(filter 1,$$(BASE_SPARES)),check-eco-spares-bad) scan-shift scan-shift-bad reset-x reset-x-bad \
  check-reset-capture check-reset-capture-bad

# Full sign-off runs of the base and both revisions, side by side on their own cores, after the project's
# own checks of each
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_LEVELS ?= $(DESIGN) $(DESIGN)_eco_a $(DESIGN)_eco_b
# Three levels at once, 5 jobs each on 5 cores, reached 45.3 GB of resident memory together (18.7 to 19.0 GB
# a level, 4.5 to 8 GB of it in the sign-off process itself) and left 1.6 GB free with 5.6 GB swapped, in the
# run of runs/signoff_release_1_1.rst. Two levels at once come to about twice 19 GB, and two with 7 jobs
# each completed before, so the base and revision A start together and revision B starts on the cores of
# the first to end. Each level's resident memory, the free
# memory and the swap in use are sampled into build/signoff-LEVEL.memory.
SIGNOFF_CPUS_$(DESIGN) ?= 0-6
SIGNOFF_CPUS_$(DESIGN)_eco_a ?= 7-13
SIGNOFF_CPUS_$(DESIGN)_eco_b ?= free
SIGNOFF_JOBS_$(DESIGN) ?= 7
SIGNOFF_JOBS_$(DESIGN)_eco_a ?= 7
SIGNOFF_JOBS_$(DESIGN)_eco_b ?= 7
SIGNOFF_START_$(DESIGN) ?= now
SIGNOFF_START_$(DESIGN)_eco_a ?= now
SIGNOFF_START_$(DESIGN)_eco_b ?= next

SIGNOFF_REVISIONS = $(patsubst $(DESIGN)_%,%,$(filter $(DESIGN)_eco_%,$(SIGNOFF_LEVELS)))

signoff: own-checks views $(foreach r,$(SIGNOFF_REVISIONS),$(r)-own-checks $(r)-views $(r)-gds) \
  $(if $(filter 1,$(BASE_SPARES)),check-spares check-spares-bad)
	bash scripts/signoff_levels.sh $(BUILD) "$(SIGNOFF_RECORD)" $(foreach level,$(SIGNOFF_LEVELS),\
	  $(level):$(SIGNOFF_CPUS_$(level)):$(SIGNOFF_JOBS_$(level)):$(SIGNOFF_START_$(level)))

# Hand-off views: abstract, a timing model for each corner in a session of its own, parasitics, constraints,
# netlist and GDS
VIEWS := $(B)/views
VIEW_SDC := constraints/views.sdc

.PHONY: views
views: $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN).v \
  $(VIEWS)/$(DESIGN).gds

# Constraints of the shift mode, in a session of their own
$(VIEWS)/$(DESIGN)_shift.sdc: $(B)/final.odb flow/handoff.tcl constraints/views_shift.sdc constraints/clocks.sdc constraints/crossings.sdc
	@mkdir -p $(VIEWS)
	VIEW_MODE=shift VIEW_DIR=$(VIEWS) VIEW_SDC=constraints/views_shift.sdc $(call pnr_run,flow/handoff.tcl,$(VIEWS)/handoff_shift.log)
	@grep '^handoff:' $(VIEWS)/handoff_shift.log

$(VIEWS)/$(DESIGN)_%.lib: $(B)/final.odb flow/handoff.tcl $(VIEW_SDC) constraints/clocks.sdc constraints/crossings.sdc
	@mkdir -p $(VIEWS)
	@echo "views at the $* corner"
	VIEW_CORNER=$* VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEW_SDC) $(call pnr_run,flow/handoff.tcl,$(VIEWS)/handoff_$*.log)
	@grep '^handoff:' $(VIEWS)/handoff_$*.log

$(VIEWS)/$(DESIGN)_fast.lib: | $(VIEWS)/$(DESIGN)_slow.lib

$(VIEWS)/$(DESIGN).v: $(B)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(B)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Power by unit, kind and enable group from a sign-off run of the base, with the saving of gating each group
# POWER_RUN is the sign-off run's folder, and POWER_NETLIST the routed netlist that it read.
POWER_RUN ?= $(BUILD)/signoff-$(DESIGN)
POWER_NETLIST ?= $(B)/final.v
.PHONY: power-breakdown
power-breakdown: scripts/power_breakdown.py | $(B)
	python3 scripts/power_breakdown.py --liberty $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --netlist $(POWER_NETLIST) --power $(POWER_RUN)/power/instances.tsv \
	  --activity $(POWER_RUN)/activity/activity.tcl > $(B)/power_breakdown.txt
	@head -40 $(B)/power_breakdown.txt
