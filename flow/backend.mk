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

# Full sign-off run on the finished layout
signoff: $(B)/final.def $(B)/final.gds $(B)/synth.v
	$(PINNED) signoff run signoff/$(DESIGN).toml --out $(BUILD)/signoff-full -j $(THREADS)
