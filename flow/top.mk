TOP := $(BUILD)/hsa_top
TOP_RTL := $(call json_files,design.json)
TOP_SDC := constraints/clock.sdc constraints/boundary.sdc constraints/hsa_top_ports.sdc \
  constraints/hsa_top_func.sdc constraints/hsa_top_shift.sdc constraints/hsa_top_bist.sdc

.PHONY: top-synth

# synthesis, with the partitions as black boxes
$(TOP)/synth.sha256: FORCE
	@flow/stamp.sh $@ $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk
$(TOP)/synth.v: $(TOP)/synth.sha256
	mkdir -p $(TOP)/logs
	SYNTH_TOP=hsa_top SYNTH_OUT=$(TOP) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=constraints/hsa_top_func.sdc SYNTH_BLACKBOX=hsa_station \
	  $(SYNTHESIZE) > $(TOP)/logs/synth.log 2>&1 || { tail -n 30 $(TOP)/logs/synth.log; exit 1; }
	@flow/cell_counts.sh $(TOP)/reports/synth.cells.rpt
top-synth: $(TOP)/synth.v

# the partition's abstract, timing views and layout stand in for it at the top
STATION_VIEWS := $(STATION)/views/hsa_station.lef $(foreach corner,slow typ fast,$(STATION)/views/hsa_station_$(corner).lib)
TOP_ENV := MACRO_LEFS="$(MACRO_LEFS) $(STATION)/views/hsa_station.lef" \
  SLOW_LIBS="$(SLOW_LIBS) $(STATION)/views/hsa_station_slow.lib" \
  TYP_LIBS="$(TYP_LIBS) $(STATION)/views/hsa_station_typ.lib" \
  FAST_LIBS="$(FAST_LIBS) $(STATION)/views/hsa_station_fast.lib" \
  MACRO_GDS="$(MACRO_GDS) $(STATION)/final.gds"
TOP_SESSION := flow/kit.tcl flow/top.tcl flow/open.tcl flow/report.tcl $(PNR_HOOKS) $(TOP_SDC)
top_stage = $(call run_level,$(TOP),top,$(1),$(2),$(TOP_ENV) $(3))

.PHONY: top-floorplan top-place top-early top-cts top-groute top-route top-reset top-final top-gds top-views top-picture

# floorplan, scan flops and power grid
$(TOP)/floorplan.sha256: $(TOP)/synth.v $(STATION)/views/hsa_station.lef FORCE
	@flow/stamp.sh $@ $(TOP)/synth.v $(STATION_VIEWS) flow/floorplan.tcl flow/floorplan_top.tcl flow/grid_top.tcl \
	  flow/scan_swap.tcl $(TOP_SESSION)
$(TOP)/floorplan.odb: $(TOP)/floorplan.sha256
	$(call top_stage,flow/floorplan.tcl,floorplan)
top-floorplan: $(TOP)/floorplan.odb

# placement and scan chains
$(eval $(call layout_stage,top,$(TOP),place,floorplan,flow/place.tcl flow/spares.tcl flow/spares_top.tcl flow/scan_stitch.tcl,$(TOP_SESSION),$(TOP_ENV)))

# early sign-off of constraints on the placed top, scan ports stitched
top-early: $(TOP)/place.odb
	$(SIGNOFF) run signoff/hsa_top.toml --early $(TOP)/place.def

# clock tree and timing repair
$(eval $(call layout_stage,top,$(TOP),cts,place,flow/cts.tcl,$(TOP_SESSION),$(TOP_ENV)))

# diodes at the partitions, global routing, repair and antennas
$(eval $(call layout_stage,top,$(TOP),groute,cts,flow/groute.tcl flow/block_diodes.tcl,$(TOP_SESSION),$(TOP_ENV)))

# fill and detailed routing
$(eval $(call layout_stage,top,$(TOP),route,groute,flow/route.tcl,$(TOP_SESSION),$(TOP_ENV)))

# a repeater chain of its own from the reset tree's root to each partition's rst_n
$(eval $(call layout_stage,top,$(TOP),reset,route,flow/reset.tcl,$(TOP_SESSION),$(TOP_ENV)))

# extracted timing in both modes, and the final database, DEF and netlist
$(TOP)/final.sha256: $(TOP)/reset.odb FORCE
	@flow/stamp.sh $@ $< flow/extract.tcl flow/finish.tcl flow/mode_timing.tcl $(TOP_SESSION)
$(TOP)/final.def: $(TOP)/final.sha256
	$(call extract,$(TOP),$(TOP_ENV) FINAL_FROM=reset)
	$(call top_stage,flow/finish.tcl,final,FINAL_FROM=reset)
	$(call top_stage,flow/mode_timing.tcl,final_shift,TIMING_MODE=shift)
	$(call top_stage,flow/mode_timing.tcl,final_bist,TIMING_MODE=bist)
top-final: $(TOP)/final.def

# layout with four copies of the partition's
$(TOP)/final.gds: $(TOP)/final.def $(STATION)/final.gds flow/gds.py
	$(TOP_ENV) $(KLAYOUT) -zz -r flow/gds.py -rd def=$< -rd gds=$@ > $(TOP)/logs/gds.log 2>&1 || { tail -n 20 $(TOP)/logs/gds.log; exit 1; }
	tail -n 1 $(TOP)/logs/gds.log
top-gds: $(TOP)/final.gds

# abstract and timing views, one corner a session, as the partition's
$(TOP)/views.sha256: $(TOP)/final.def FORCE
	@flow/stamp.sh $@ $< $(STATION_VIEWS) flow/views.tcl flow/top.tcl $(TOP_SDC)
$(TOP)/views/hsa_top.lef $(VIEW_CORNERS:%=$(TOP)/views/hsa_top_%.lib) &: $(TOP)/views.sha256
	$(foreach corner,$(VIEW_CORNERS),$(call top_stage,flow/views.tcl,views_$(corner),VIEW_CORNER=$(corner));)
top-views: $(TOP)/views/hsa_top.lef

runs/hsa_top.png: $(TOP)/final.def flow/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=6.0 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture.tcl > $(TOP)/logs/picture.log 2>&1 || { tail -n 20 $(TOP)/logs/picture.log; exit 1; }
top-picture: runs/hsa_top.png runs/hsa_top_reset.png

# the reset repeaters' nets alone over the top's cells
runs/hsa_top_reset.png: $(TOP)/final.def flow/reset_picture.tcl
	$(TOP_ENV) PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=3.0 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/reset_picture.tcl > $(TOP)/logs/reset_picture.log 2>&1 || { tail -n 20 $(TOP)/logs/reset_picture.log; exit 1; }

# placement trials of the routability aim, each from the committed flow to global route in a folder of its own
ROUTABILITY_TRIALS := off mode aim90 aim85 aim85_from_0.2
ROUTABILITY := $(BUILD)/trial/routability
.PHONY: top-routability-trials
top-routability-trials: $(STATION_VIEWS)
	@mkdir -p $(BUILD)/trial; for trial in $(ROUTABILITY_TRIALS); do \
	  ROUTABILITY_TRIAL=$$trial $(MAKE) --no-print-directory top-groute TOP=$(ROUTABILITY)/$$trial > $(ROUTABILITY)-$$trial.log 2>&1 \
	    || { tail -n 20 $(ROUTABILITY)-$$trial.log; exit 1; }; \
	done
	flow/routability_table.sh $(ROUTABILITY) $(ROUTABILITY_TRIALS) | tee $(ROUTABILITY).txt
