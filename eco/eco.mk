ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
# The station mask's patches of release 1.2, in the order it applied them, then the partition's
# quality change of release 1.4, whose hunks need the mask's context in the bench and model.
ECO_MASK_PATCHES := eco/checks.patch eco/design.patch eco/model.patch eco/rtl.patch eco/tb.patch eco/tb_rtl_faults.patch
ECO_QUALITY_PATCHES := eco/quality_rtl.patch eco/quality_model.patch eco/quality_tb.patch eco/quality_design.patch
ECO_PATCHES := $(ECO_MASK_PATCHES) $(ECO_QUALITY_PATCHES)
ECO_COPIED := Makefile design.json designs rtl tb model tools checks flow constraints

.PHONY: eco-src eco-bench

# a copy of the project's RTL, model and bench with the change applied
$(ECO)/src.sha256: FORCE
	@mkdir -p $(ECO)
	@flow/stamp.sh $@ $(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) eco/eco.mk eco/design.py
$(ECO)/design.json: $(ECO)/src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design.py $(ECO_SRC)/designs/hsa_station.json $(ECO_SRC) $(ECO)/hsa_station.json
	python3 eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) $@
eco-src: $(ECO)/design.json

# the patched bench at RTL, every run of the patched design description
eco-bench: $(ECO)/design.json
	$(MAKE) -C $(ECO_SRC) BUILD=build bench

# the patched RTL synthesised, the reference of the ECO's equivalence
ECO_SYNTH := $(ECO)/hsa_top
eco_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO)/design.json)

$(ECO_SYNTH)/synth.sha256: $(ECO)/design.json FORCE
	@flow/stamp.sh $@ $(ECO)/design.json $(shell find $(ECO_SRC)/rtl -type f 2>/dev/null | sort) $(TOP_SDC) tools/synth.tcl tools/tools.mk
$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/synth.sha256
	mkdir -p $(ECO_SYNTH)/logs
	SYNTH_TOP=hsa_top SYNTH_OUT=$(ECO_SYNTH) SYNTH_RTL="$(eco_files)" SYNTH_SDC=constraints/hsa_top_func.sdc SYNTH_BLACKBOX=hsa_station \
	  $(SYNTHESIZE) > $(ECO_SYNTH)/logs/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH)/logs/synth.log; exit 1; }
eco-synth: $(ECO_SYNTH)/synth.v

# the ECO on the base's routed top, then the same final steps as the base
ECO_TOP := $(BUILD)/hsa_top_eco
eco_stage = $(call run_level,$(ECO_TOP),top,$(1),$(2),$(TOP_ENV) $(3))

$(ECO_TOP)/eco.sha256: $(TOP)/final.def FORCE
	@flow/stamp.sh $@ $(TOP)/final.odb eco/mask.tcl $(TOP_SESSION)
$(ECO_TOP)/route.odb: $(ECO_TOP)/eco.sha256
	mkdir -p $(ECO_TOP)/reports
	cp $(TOP)/final.odb $(ECO_TOP)/base.odb
	$(call eco_stage,eco/mask.tcl,eco)
	grep -h '^eco' $(ECO_TOP)/logs/eco.log
eco-route: $(ECO_TOP)/route.odb

$(ECO_TOP)/final.sha256: $(ECO_TOP)/route.odb FORCE
	@flow/stamp.sh $@ $< flow/extract.tcl flow/finish.tcl flow/mode_timing.tcl eco/mask_report.tcl $(TOP_SESSION)
$(ECO_TOP)/final.def: $(ECO_TOP)/final.sha256
	$(call extract,$(ECO_TOP),$(TOP_ENV))
	$(call eco_stage,flow/finish.tcl,final)
	$(call eco_stage,flow/mode_timing.tcl,final_shift,TIMING_MODE=shift)
	$(call eco_stage,flow/mode_timing.tcl,final_bist,TIMING_MODE=bist)
	$(call eco_stage,eco/mask_report.tcl,mask_report)
	grep -h '^mask' $(ECO_TOP)/logs/mask_report.log
eco-final: $(ECO_TOP)/final.def

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(STATION)/final.gds flow/gds.py
	$(TOP_ENV) $(KLAYOUT) -zz -r flow/gds.py -rd def=$< -rd gds=$@ > $(ECO_TOP)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_TOP)/logs/gds.log; exit 1; }
	tail -n 1 $(ECO_TOP)/logs/gds.log
eco-gds: $(ECO_TOP)/final.gds

$(ECO_TOP)/views.sha256: $(ECO_TOP)/final.def FORCE
	@flow/stamp.sh $@ $< $(STATION_VIEWS) flow/views.tcl flow/top.tcl $(TOP_SDC)
$(ECO_TOP)/views/hsa_top.lef $(VIEW_CORNERS:%=$(ECO_TOP)/views/hsa_top_%.lib) &: $(ECO_TOP)/views.sha256
	$(foreach corner,$(VIEW_CORNERS),$(call eco_stage,flow/views.tcl,views_$(corner),VIEW_CORNER=$(corner));)
eco-views: $(ECO_TOP)/views/hsa_top.lef

.PHONY: eco-synth eco-route eco-final eco-gds eco-views

# the project's checks on the ECO'd top, with the base's partitions and chain order
ECO_CHECKS := $(CHECKS)/eco

.PHONY: eco-checks eco-scan-sim eco-flat-timing eco-xcheck eco-latency

eco-checks: eco-scan-sim eco-flat-timing eco-xcheck eco-latency

eco-scan-sim: $(ECO_TOP)/final.def $(TOP_ORDER) $(STATION)/final.v $(STATION_ORDER)
	@$(call scan_shift,$(ECO_CHECKS)/scan_top.log,+define+TOP_LEVEL,$(ECO_TOP)/final.v $(STATION)/final.v,\
	  $(STATION_ORDER) $(TOP_ORDER) $(words $(COPIES))); \
	$(call passed,$(ECO_CHECKS)/scan_top.log,^scan:|ERROR,^scan: .* without error)

eco-flat-timing: $(foreach run,$(FLAT_RUNS),$(ECO_CHECKS)/flat/hsa_top_$(run).pass)

$(ECO_CHECKS)/flat/hsa_top_%.pass: $(CHECKS)/flat/hsa_station_%.tsv $(ECO_TOP)/final.def FORCE
	@$(call flat_run,$(ECO_CHECKS)/flat/hsa_top_$*.log,$*,hsa_top,TOP_NETLIST=$(ECO_TOP)/final.v \
	  TOP_SPEF=$(ECO_TOP)/final_$(call flat_corner,$*).spef FLAT_COPIES="$(COPIES)"); \
	$(call passed,$(ECO_CHECKS)/flat/hsa_top_$*.log,$(flat_lines),^flat timing: pass)
	touch $@

# the four-state reset check and the latency bench on the patched RTL, in the patched copy
eco-xcheck: $(ECO)/design.json
	$(MAKE) -C $(ECO_SRC) BUILD=build xcheck-top

eco-latency: $(ECO)/design.json
	$(MAKE) -C $(ECO_SRC) BUILD=build latency

# the ECO's nets alone over the top's cells
runs/hsa_top_eco.png: $(ECO_TOP)/final.def eco/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=3.0 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) eco/picture.tcl > $(ECO_TOP)/logs/picture.log 2>&1 || { tail -n 20 $(ECO_TOP)/logs/picture.log; exit 1; }
eco-picture: runs/hsa_top_eco.png
.PHONY: eco-picture

# the sign-off command's design and bench checks on the patched RTL
eco-signoff-rtl: $(ECO)/design.json
	$(SIGNOFF) run signoff/hsa_top_eco.toml --out $(BUILD)/signoff/hsa_top_eco.rtl --only lock,design,bench
.PHONY: eco-signoff-rtl
