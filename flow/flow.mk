STATION := $(BUILD)/hsa_station

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
STATION_RTL := $(call json_files,designs/hsa_station.json)

# kit and memory views
KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
MEMORY := RM_IHPSG13_2P_256x16_c2_bm_bist
PDK_HOME := $(or $(PDK_ROOT),/opt/pdk)
MEMORY_VIEWS := $(PDK_HOME)/ihp-sg13g2/libs.ref/sg13g2_sram
export PLATFORM_DIR := $(KIT)
export TECH_LEF := $(KIT)/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(MEMORY_VIEWS)/lef/$(MEMORY).lef
export SLOW_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MEMORY_VIEWS)/lib/$(MEMORY)_slow_1p08V_125C.lib
export TYP_LIBS := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(MEMORY_VIEWS)/lib/$(MEMORY)_typ_1p20V_25C.lib
export FAST_LIBS := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MEMORY_VIEWS)/lib/$(MEMORY)_fast_1p32V_m55C.lib
export CELL_GDS := $(KIT)/gds/sg13g2_stdcell.gds
export MACRO_GDS := $(MEMORY_VIEWS)/gds/$(MEMORY).gds
export RCX_RULES := $(PDK_HOME)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export LAYER_MAP := $(KIT)/sg13g2.map
export LAYOUT_TECH := $(KIT)/sg13g2.lyt

STATION_SDC := constraints/clock.sdc constraints/boundary.sdc constraints/hsa_station_ports.sdc \
  constraints/hsa_station_func.sdc constraints/hsa_station_shift.sdc constraints/hsa_station_bist.sdc
SESSION := flow/kit.tcl flow/station.tcl flow/open.tcl flow/report.tcl $(PNR_HOOKS) $(STATION_SDC)

# A stage runs with its level's settings and build folder, writes its log there and stops make on failure.
run_level = mkdir -p $(1)/logs && $(5) LEVEL=$(2) BUILD=$(1) $(PNR) $(3) > $(1)/logs/$(4).log 2>&1 \
  || { tail -n 30 $(1)/logs/$(4).log; exit 1; }; grep -h '^timing \|^scan: chain\|^check' $(1)/logs/$(4).log || true
run_stage = $(call run_level,$(STATION),station,$(1),$(2),$(3))

# parasitics of the routed layout at each corner's RC
extract = BUILD=$(1) $(2) $(OPENROAD) flow/extract.tcl > $(1)/logs/extract.log 2>&1 || { tail -n 30 $(1)/logs/extract.log; exit 1; }

# A stage that reads the previous stage's database and runs flow/STAGE.tcl redoes when that database,
# its scripts or its session change: $(call layout_stage,LEVEL,FOLDER,STAGE,PREVIOUS,SCRIPTS,SESSION,ENV)
define layout_stage
$(2)/$(3).sha256: $(2)/$(4).odb FORCE
	@flow/stamp.sh $$@ $$< $(5) $(6)
$(2)/$(3).odb: $(2)/$(3).sha256
	$$(call run_level,$(2),$(1),flow/$(3).tcl,$(3),$(7))
$(1)-$(3): $(2)/$(3).odb
endef

.PHONY: FORCE station-synth station-floorplan station-place station-equiv station-check \
  station-check-fails station-equiv-fails station-ci station-cts station-groute station-route station-final station-gds station-views \
  station-picture station-counts
FORCE:
.DELETE_ON_ERROR:

# synthesis
$(STATION)/synth.sha256: FORCE
	@flow/stamp.sh $@ $(STATION_RTL) $(STATION_SDC) tools/synth.tcl tools/tools.mk
$(STATION)/synth.v: $(STATION)/synth.sha256
	mkdir -p $(STATION)/logs
	SYNTH_TOP=hsa_station SYNTH_OUT=$(STATION) SYNTH_RTL="$(STATION_RTL)" SYNTH_SDC=constraints/hsa_station_func.sdc \
	  $(SYNTHESIZE) > $(STATION)/logs/synth.log 2>&1 || { tail -n 30 $(STATION)/logs/synth.log; exit 1; }
station-synth: $(STATION)/synth.v station-counts

station-counts: $(STATION)/synth.v
	@flow/cell_counts.sh $(STATION)/reports/synth.cells.rpt

# floorplan, scan flops and power grid
$(STATION)/floorplan.sha256: $(STATION)/synth.v FORCE
	@flow/stamp.sh $@ $< flow/floorplan.tcl flow/floorplan_station.tcl flow/grid_station.tcl flow/scan_swap.tcl flow/station_pins.tsv $(SESSION)
$(STATION)/floorplan.odb: $(STATION)/floorplan.sha256
	$(call run_stage,flow/floorplan.tcl,floorplan)
station-floorplan: $(STATION)/floorplan.odb

# The pin table was written from the floorplan of release 1.1 and is kept as committed.
station-pin-table:
	@test -n "$(PIN_DB)" || { echo "give PIN_DB, the database whose pins the table takes"; exit 1; }
	PIN_DB=$(PIN_DB) PIN_TABLE=flow/station_pins.tsv PIN_SOURCE="pins of release 1.1, and the self-test pins of release 1.3" \
	  $(PNR) flow/pin_table.tcl
.PHONY: station-pin-table

# the same for the top, whose pins of release 1.2 stay where they were
top-pin-table:
	@test -n "$(PIN_DB)" || { echo "give PIN_DB, the database whose pins the table takes"; exit 1; }
	PIN_DB=$(PIN_DB) PIN_TABLE=flow/top_pins.tsv PIN_SOURCE="pins of release 1.2, and the self-test pins of release 1.3" \
	  $(PNR) flow/pin_table.tcl
.PHONY: top-pin-table

# placement and scan chains
$(eval $(call layout_stage,station,$(STATION),place,floorplan,flow/place.tcl flow/spares.tcl flow/spares_station.tcl flow/scan_stitch.tcl,$(SESSION)))

# equivalence of the placed netlist with the RTL
$(STATION)/equiv.sha256: $(STATION)/place.odb FORCE
	@flow/stamp.sh $@ $(STATION)/place.v $(STATION_RTL) tools/equiv.sh
$(STATION)/equiv.pass: $(STATION)/equiv.sha256
	$(EQUIV_CHECK) hsa_station $(STATION)/place.v $(STATION)/stages $(STATION)/equiv $(STATION_RTL) \
	  > $(STATION)/logs/equiv.log 2>&1 || { tail -n 30 $(STATION)/logs/equiv.log; exit 1; }
	tail -n 1 $(STATION)/logs/equiv.log | tee $@
station-equiv: $(STATION)/equiv.pass

station-equiv-fails: $(STATION)/place.odb
	tests/cases/damaged_netlist.sh $(STATION)/place.v $(STATION)/damaged.v
	status=0; $(EQUIV_CHECK) hsa_station $(STATION)/damaged.v $(STATION)/stages $(STATION)/equiv_damaged $(STATION_RTL) \
	  > $(STATION)/logs/equiv_damaged.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the equivalence check did not refuse a damaged netlist (exit $$status)"; exit 1; fi
	@echo "the equivalence check refused the damaged netlist"

# floorplan and scan targets, on the placed design and on a damaged copy that must fail
station-check: $(STATION)/place.odb
	$(call run_stage,flow/check_floorplan.tcl,check_floorplan,CHECK_DB=$(STATION)/place.odb)
station-check-fails: $(STATION)/place.odb
	BUILD=$(STATION) $(PNR) tests/cases/damaged_floorplan.tcl > $(STATION)/logs/damage.log 2>&1
	if CHECK_DB=$(STATION)/damaged.odb BUILD=$(STATION) $(PNR) flow/check_floorplan.tcl > $(STATION)/logs/check_damaged.log 2>&1; then \
	  echo "the floorplan check passed a damaged floorplan"; exit 1; fi
	for item in memories memory_pins keep_outs pin_sides scan_chains grid_layers; do \
	  grep -q "^check $$item: miss" $(STATION)/logs/check_damaged.log || { echo "the floorplan check missed a fault: $$item"; exit 1; }; \
	done
	@echo "the floorplan check failed the damaged floorplan on every planted fault"

station-ci: station-synth station-place station-check station-check-fails station-equiv station-equiv-fails

# clock tree and timing repair
$(eval $(call layout_stage,station,$(STATION),cts,place,flow/cts.tcl,$(SESSION)))

# global routing, repair and antennas
$(eval $(call layout_stage,station,$(STATION),groute,cts,flow/groute.tcl,$(SESSION)))

# fill and detailed routing
$(eval $(call layout_stage,station,$(STATION),route,groute,flow/route.tcl,$(SESSION)))

# extracted timing and the final database, DEF and netlist
$(STATION)/final.sha256: $(STATION)/route.odb FORCE
	@flow/stamp.sh $@ $< flow/extract.tcl flow/finish.tcl flow/mode_timing.tcl $(SESSION)
$(STATION)/final.def: $(STATION)/final.sha256
	$(call extract,$(STATION))
	$(call run_stage,flow/finish.tcl,final)
	$(call run_stage,flow/mode_timing.tcl,final_shift,TIMING_MODE=shift)
	$(call run_stage,flow/mode_timing.tcl,final_bist,TIMING_MODE=bist)
station-final: $(STATION)/final.def

$(STATION)/final.gds: $(STATION)/final.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$< -rd gds=$@ > $(STATION)/logs/gds.log 2>&1 || { tail -n 20 $(STATION)/logs/gds.log; exit 1; }
	tail -n 1 $(STATION)/logs/gds.log
station-gds: $(STATION)/final.gds

# abstract and timing views, one corner a session
VIEW_CORNERS := slow typ fast
$(STATION)/views.sha256: $(STATION)/final.def FORCE
	@flow/stamp.sh $@ $< flow/views.tcl flow/station.tcl $(STATION_SDC)
$(STATION)/views/hsa_station.lef $(VIEW_CORNERS:%=$(STATION)/views/hsa_station_%.lib) &: $(STATION)/views.sha256
	$(foreach corner,$(VIEW_CORNERS),$(call run_stage,flow/views.tcl,views_$(corner),VIEW_CORNER=$(corner));)
station-views: $(STATION)/views/hsa_station.lef

$(STATION)/station.png: $(STATION)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=3.0 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture.tcl > $(STATION)/logs/picture.log 2>&1 || { tail -n 20 $(STATION)/logs/picture.log; exit 1; }
station-picture: $(STATION)/station.png
