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
	python3 eco/design.py $(ECO_SRC)/designs/hsa_station_bist.json $(ECO_SRC) $(ECO)/hsa_station_bist.json
	python3 eco/design.py $(ECO_SRC)/designs/hsa_top_bist.json $(ECO_SRC) $(ECO)/hsa_top_bist.json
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

# The mask's ECO on the base's routed top, then the same final steps as the base. From release 1.4
# the ECO'd partition's views and layout stand in all four places.
ECO_TOP := $(BUILD)/hsa_top_eco
STATION_ECO := $(BUILD)/hsa_station_eco
STATION_ECO_VIEWS := $(STATION_ECO)/views/hsa_station.lef $(foreach corner,slow typ fast,$(STATION_ECO)/views/hsa_station_$(corner).lib)
ECO_TOP_ENV := MACRO_LEFS="$(MACRO_LEFS) $(STATION_ECO)/views/hsa_station.lef" \
  SLOW_LIBS="$(SLOW_LIBS) $(STATION_ECO)/views/hsa_station_slow.lib" \
  TYP_LIBS="$(TYP_LIBS) $(STATION_ECO)/views/hsa_station_typ.lib" \
  FAST_LIBS="$(FAST_LIBS) $(STATION_ECO)/views/hsa_station_fast.lib" \
  MACRO_GDS="$(MACRO_GDS) $(STATION_ECO)/final.gds"
eco_stage = $(call run_level,$(ECO_TOP),top,$(1),$(2),$(ECO_TOP_ENV) $(3))

$(ECO_TOP)/eco.sha256: $(TOP)/final.def $(STATION_ECO_VIEWS) FORCE
	@flow/stamp.sh $@ $(TOP)/final.odb $(STATION_ECO_VIEWS) eco/mask.tcl $(TOP_SESSION)
$(ECO_TOP)/route.odb: $(ECO_TOP)/eco.sha256
	mkdir -p $(ECO_TOP)/reports
	cp $(TOP)/final.odb $(ECO_TOP)/base.odb
	$(call eco_stage,eco/mask.tcl,eco)
	grep -h '^eco' $(ECO_TOP)/logs/eco.log
eco-route: $(ECO_TOP)/route.odb

$(ECO_TOP)/final.sha256: $(ECO_TOP)/route.odb FORCE
	@flow/stamp.sh $@ $< $(STATION_ECO_VIEWS) flow/extract.tcl flow/finish.tcl flow/mode_timing.tcl eco/mask_report.tcl eco/open_final.tcl $(TOP_SESSION)
$(ECO_TOP)/final.def: $(ECO_TOP)/final.sha256
	$(call extract,$(ECO_TOP),$(ECO_TOP_ENV))
	$(call eco_stage,flow/finish.tcl,final)
	$(call eco_stage,flow/mode_timing.tcl,final_shift,TIMING_MODE=shift)
	$(call eco_stage,flow/mode_timing.tcl,final_bist,TIMING_MODE=bist)
	$(call eco_stage,eco/mask_report.tcl,mask_report)
	grep -h '^mask' $(ECO_TOP)/logs/mask_report.log
eco-final: $(ECO_TOP)/final.def

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(STATION_ECO)/final.gds flow/gds.py
	$(ECO_TOP_ENV) $(KLAYOUT) -zz -r flow/gds.py -rd def=$< -rd gds=$@ > $(ECO_TOP)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_TOP)/logs/gds.log; exit 1; }
	tail -n 1 $(ECO_TOP)/logs/gds.log
eco-gds: $(ECO_TOP)/final.gds

$(ECO_TOP)/views.sha256: $(ECO_TOP)/final.def FORCE
	@flow/stamp.sh $@ $< $(STATION_ECO_VIEWS) flow/views.tcl flow/top.tcl $(TOP_SDC)
$(ECO_TOP)/views/hsa_top.lef $(VIEW_CORNERS:%=$(ECO_TOP)/views/hsa_top_%.lib) &: $(ECO_TOP)/views.sha256
	$(foreach corner,$(VIEW_CORNERS),$(call eco_stage,flow/views.tcl,views_$(corner),VIEW_CORNER=$(corner));)
eco-views: $(ECO_TOP)/views/hsa_top.lef

.PHONY: eco-synth eco-route eco-final eco-gds eco-views

# The project's checks on the ECO'd partition and top. Neither ECO moves a flop, so the chain order
# files of the base stand.
ECO_CHECKS := $(CHECKS)/eco

.PHONY: eco-checks eco-scan-sim eco-flat-timing eco-xcheck eco-xcheck-station eco-latency eco-bist-gates eco-diagnosis \
  eco-wide-space

eco-checks: eco-scan-sim eco-flat-timing eco-xcheck eco-xcheck-station eco-latency eco-bist-gates eco-diagnosis \
  eco-wide-space

eco-wide-space: $(ECO_TOP)/final.gds
	@$(call wide_space,$(ECO_CHECKS)/wide_space_top.log,$<); \
	$(call passed,$(ECO_CHECKS)/wide_space_top.log,^wide space:,^wide space: pass$$)

eco-scan-sim: $(ECO_TOP)/final.def $(TOP_ORDER) $(STATION_ECO)/final.def $(STATION_ORDER)
	@$(call scan_shift,$(ECO_CHECKS)/scan_station.log,,$(STATION_ECO)/final.v,$(STATION_ORDER)); \
	$(call passed,$(ECO_CHECKS)/scan_station.log,^scan:|ERROR,^scan: .* without error)
	@$(call scan_shift,$(ECO_CHECKS)/scan_top.log,+define+TOP_LEVEL,$(ECO_TOP)/final.v $(STATION_ECO)/final.v,\
	  $(STATION_ORDER) $(TOP_ORDER) $(words $(COPIES))); \
	$(call passed,$(ECO_CHECKS)/scan_top.log,^scan:|ERROR,^scan: .* without error)

# flat timing with the ECO'd partition, alone first for its own port timing and then in the top
eco_station_flat = FLAT_TABLE=$(ECO_CHECKS)/flat/hsa_station_$(1).tsv STATION_NETLIST=$(STATION_ECO)/final.v \
  STATION_SPEF=$(STATION_ECO)/final_$(call flat_corner,$(1)).spef
eco-flat-timing: $(foreach run,$(FLAT_RUNS),$(ECO_CHECKS)/flat/hsa_top_$(run).pass)

$(ECO_CHECKS)/flat/hsa_station_%.tsv: $(STATION_ECO)/final.def FORCE
	@$(call flat_run,$(ECO_CHECKS)/flat/hsa_station_$*.log,$*,hsa_station,$(call eco_station_flat,$*)); \
	$(call passed,$(ECO_CHECKS)/flat/hsa_station_$*.log,$(flat_lines),^flat timing: pass)

$(ECO_CHECKS)/flat/hsa_top_%.pass: $(ECO_CHECKS)/flat/hsa_station_%.tsv $(ECO_TOP)/final.def FORCE
	@$(call flat_run,$(ECO_CHECKS)/flat/hsa_top_$*.log,$*,hsa_top,TOP_NETLIST=$(ECO_TOP)/final.v \
	  TOP_SPEF=$(ECO_TOP)/final_$(call flat_corner,$*).spef FLAT_COPIES="$(COPIES)" $(call eco_station_flat,$*)); \
	$(call passed,$(ECO_CHECKS)/flat/hsa_top_$*.log,$(flat_lines),^flat timing: pass)
	touch $@

# the self-test testbench on both ECO'd routed netlists, with the patched reference model
eco-bist-gates: $(STATION_ECO)/final.def $(ECO_TOP)/final.def $(ECO)/design.json
	$(MAKE) --no-print-directory bist-gates BIST=$(TB)/bist_eco BIST_NETLISTS="$(STATION_ECO)/final.v $(ECO_TOP)/final.v" \
	  BIST_BENCH="tb/bench_pkg.sv $(ECO_SRC)/model/hsa_model.sv tb/hsa_bist_tb.sv"

# diagnosis by scan unload on the ECO'd partition
eco-diagnosis: $(STATION_ECO)/final.def
	$(MAKE) --no-print-directory diagnosis DIAGNOSIS_NETLIST=$(STATION_ECO)/final.v DIAGNOSIS=$(ECO_CHECKS)/diagnosis

# the four-state reset check and the latency bench on the patched RTL, in the patched copy
eco-xcheck: $(ECO)/design.json
	$(MAKE) -C $(ECO_SRC) BUILD=build xcheck-top

# the four-state reset check on the ECO'd partition's routed netlist
eco-xcheck-station: $(STATION_ECO)/final.def
	mkdir -p $(ECO_CHECKS)/xcheck_station
	checks/xcheck_probes.py $(STATION_ECO)/final.v $(ECO_CHECKS)/xcheck_station/xcheck_probes.svh
	@$(call xcheck_run,$(ECO_CHECKS)/xcheck_station.log,+incdir+$(ECO_CHECKS)/xcheck_station rtl/hsa_pkg.sv $(STATION_ECO)/final.v); \
	$(call passed,$(ECO_CHECKS)/xcheck_station.log,^xcheck:|ERROR,^xcheck: no unknown)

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
	$(SIGNOFF) run signoff/hsa_station_eco.toml --out $(BUILD)/signoff/hsa_station_eco.rtl --only design,bench
	$(SIGNOFF) run signoff/hsa_top_eco_bist.toml --out $(BUILD)/signoff/hsa_top_eco_bist.rtl --only design,bench
.PHONY: eco-signoff-rtl

# Release 1.4: the quality-0 rule in metal on the base's routed partition, then the same final
# steps and views as the base
ECO_STATION_SYNTH := $(ECO)/hsa_station
eco_station_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO)/hsa_station.json)
station_eco_stage = $(call run_level,$(STATION_ECO),station,$(1),$(2),$(3))

# the patched partition RTL synthesised, the reference of the ECO's equivalence
$(ECO_STATION_SYNTH)/synth.sha256: $(ECO)/design.json FORCE
	@mkdir -p $(ECO_STATION_SYNTH)
	@flow/stamp.sh $@ $(ECO)/hsa_station.json $(shell find $(ECO_SRC)/rtl -type f 2>/dev/null | sort) $(STATION_SDC) tools/synth.tcl tools/tools.mk
$(ECO_STATION_SYNTH)/synth.v: $(ECO_STATION_SYNTH)/synth.sha256
	mkdir -p $(ECO_STATION_SYNTH)/logs
	SYNTH_TOP=hsa_station SYNTH_OUT=$(ECO_STATION_SYNTH) SYNTH_RTL="$(eco_station_files)" SYNTH_SDC=constraints/hsa_station_func.sdc \
	  $(SYNTHESIZE) > $(ECO_STATION_SYNTH)/logs/synth.log 2>&1 || { tail -n 30 $(ECO_STATION_SYNTH)/logs/synth.log; exit 1; }
eco-station-synth: $(ECO_STATION_SYNTH)/synth.v

$(STATION_ECO)/eco.sha256: $(STATION)/final.def FORCE
	@mkdir -p $(STATION_ECO)
	@flow/stamp.sh $@ $(STATION)/final.odb eco/quality.tcl $(SESSION)
$(STATION_ECO)/route.odb: $(STATION_ECO)/eco.sha256
	mkdir -p $(STATION_ECO)/reports
	cp $(STATION)/final.odb $(STATION_ECO)/base.odb
	$(call station_eco_stage,eco/quality.tcl,eco)
	grep -h '^eco' $(STATION_ECO)/logs/eco.log
eco-station-route: $(STATION_ECO)/route.odb

$(STATION_ECO)/final.sha256: $(STATION_ECO)/route.odb FORCE
	@flow/stamp.sh $@ $< flow/extract.tcl flow/finish.tcl flow/mode_timing.tcl eco/quality_report.tcl eco/open_final.tcl $(SESSION)
$(STATION_ECO)/final.def: $(STATION_ECO)/final.sha256
	$(call extract,$(STATION_ECO))
	$(call station_eco_stage,flow/finish.tcl,final)
	$(call station_eco_stage,flow/mode_timing.tcl,final_shift,TIMING_MODE=shift)
	$(call station_eco_stage,flow/mode_timing.tcl,final_bist,TIMING_MODE=bist)
	$(call station_eco_stage,eco/quality_report.tcl,quality_report)
	grep -h '^quality' $(STATION_ECO)/logs/quality_report.log
eco-station-final: $(STATION_ECO)/final.def

$(STATION_ECO)/final.gds: $(STATION_ECO)/final.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$< -rd gds=$@ > $(STATION_ECO)/logs/gds.log 2>&1 || { tail -n 20 $(STATION_ECO)/logs/gds.log; exit 1; }
	tail -n 1 $(STATION_ECO)/logs/gds.log
eco-station-gds: $(STATION_ECO)/final.gds

# The views are written again from the ECO'd database, one corner a session; the abstract must
# equal the base's, since the top's layout is not touched.
$(STATION_ECO)/views.sha256: $(STATION_ECO)/final.def FORCE
	@flow/stamp.sh $@ $< flow/views.tcl flow/station.tcl $(STATION_SDC)
$(STATION_ECO_VIEWS) &: $(STATION_ECO)/views.sha256 $(STATION)/views/hsa_station.lef
	$(foreach corner,$(VIEW_CORNERS),$(call station_eco_stage,flow/views.tcl,views_$(corner),VIEW_CORNER=$(corner));)
	cmp $(STATION)/views/hsa_station.lef $(STATION_ECO)/views/hsa_station.lef
	@echo "eco: the ECO'd partition's abstract equals the base's"
eco-station-views: $(STATION_ECO)/views/hsa_station.lef

.PHONY: eco-station-synth eco-station-route eco-station-final eco-station-gds eco-station-views

# equivalence of the ECO'd partition with the patched RTL resynthesised
$(STATION_ECO)/equiv.pass: $(STATION_ECO)/final.def $(ECO_STATION_SYNTH)/synth.v
	$(EQUIV_CHECK) hsa_station $(STATION_ECO)/final.v $(ECO_STATION_SYNTH)/stages $(STATION_ECO)/equiv $(eco_station_files) \
	  > $(STATION_ECO)/logs/equiv.log 2>&1 || { tail -n 30 $(STATION_ECO)/logs/equiv.log; exit 1; }
	tail -n 1 $(STATION_ECO)/logs/equiv.log | tee $@
eco-station-equiv: $(STATION_ECO)/equiv.pass

# The script must stop on a cut at surv_valid's input alone, whose cone misses the record; the
# same cut made unchecked must fail equivalence, since the record of a quality-0 candidate stays.
WRONG_CUT := $(STATION_ECO)/wrong_cut
WRONG_CUT_PIN := u_slots.surv_valid$$_DFF_PP0_/D
eco-station-fails: $(STATION_ECO)/route.odb $(ECO_STATION_SYNTH)/synth.v
	mkdir -p $(WRONG_CUT)/logs $(WRONG_CUT)/reports
	cp $(STATION)/final.odb $(WRONG_CUT)/base.odb
	status=0; ECO_CUT_AT='$(WRONG_CUT_PIN)' LEVEL=station BUILD=$(WRONG_CUT) $(PNR) eco/quality.tcl \
	  > $(WRONG_CUT)/logs/checked.log 2>&1 || status=$$?; \
	$(call failed,$(WRONG_CUT)/logs/checked.log,eco: cone check: the fanout of .* is not exactly)
	ECO_CUT_AT='$(WRONG_CUT_PIN)' ECO_UNCHECKED_CUT=1 LEVEL=station BUILD=$(WRONG_CUT) $(PNR) eco/quality.tcl \
	  > $(WRONG_CUT)/logs/unchecked.log 2>&1 || { tail -n 20 $(WRONG_CUT)/logs/unchecked.log; exit 1; }
	status=0; $(EQUIV_CHECK) hsa_station $(WRONG_CUT)/unchecked.v $(ECO_STATION_SYNTH)/stages $(WRONG_CUT)/equiv $(eco_station_files) \
	  > $(WRONG_CUT)/logs/equiv.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the equivalence check did not refuse the cut at surv_valid alone (exit $$status)"; exit 1; fi
	@echo "the equivalence check refused the cut at surv_valid alone"

.PHONY: eco-station-equiv eco-station-fails

# The script's other branch, on a case of the routed partition whose compare has the inverted sense
# at surv_valid: equal to the base RTL before the ECO and to the patched RTL after it.
INVERTED := $(STATION_ECO)/inverted
INVERTED_CASE := $(INVERTED)/case
eco-station-inverted: $(STATION_ECO)/route.odb $(ECO_STATION_SYNTH)/synth.v
	rm -rf $(INVERTED) && mkdir -p $(INVERTED)
	cp $(STATION)/final.odb $(INVERTED)/base.odb
	$(call run_level,$(INVERTED),station,tests/cases/inverted_compare.tcl,case,QUALITY_ECO_LOG=$(STATION_ECO)/logs/eco.log)
	grep -h '^case' $(INVERTED)/logs/case.log
	$(EQUIV_CHECK) hsa_station $(INVERTED_CASE)/base.v $(STATION)/stages $(INVERTED)/equiv_case $(STATION_RTL) \
	  > $(INVERTED)/logs/equiv_case.log 2>&1 || { status=$$?; tail -n 30 $(INVERTED)/logs/equiv_case.log; \
	  echo "the inverted case is not equivalent to the base RTL (exit $$status)"; exit 1; }
	tail -n 1 $(INVERTED)/logs/equiv_case.log
	$(call run_level,$(INVERTED_CASE),station,eco/quality.tcl,eco,ECO_NETLIST_ONLY=1)
	grep -h '^eco' $(INVERTED_CASE)/logs/eco.log
	grep -q '^eco: cut .*, inverted survival at surv_valid$$' $(INVERTED_CASE)/logs/eco.log \
	  || { echo "the ECO did not find inverted survival on the case"; exit 1; }
	grep -q '^eco: .* spares used: .*spare_g[0-9]*_or2_' $(INVERTED_CASE)/logs/eco.log \
	  || { echo "the ECO used no or2 spare on the case"; exit 1; }
	$(EQUIV_CHECK) hsa_station $(INVERTED_CASE)/eco.v $(ECO_STATION_SYNTH)/stages $(INVERTED)/equiv $(eco_station_files) \
	  > $(INVERTED)/logs/equiv.log 2>&1 || { status=$$?; tail -n 30 $(INVERTED)/logs/equiv.log; \
	  echo "the ECO on the inverted case is not equivalent to the patched RTL (exit $$status)"; exit 1; }
	tail -n 1 $(INVERTED)/logs/equiv.log
	@echo "eco: the inverted compare, gated with an or2 spare, equals the patched RTL"

# With one load left without its inverter the case differs from the RTL, and the target must stop
# at its first equivalence. CASE_UNINVERTED_LOAD reaches the case script through make's environment.
eco-station-inverted-fails: $(STATION_ECO)/route.odb $(ECO_STATION_SYNTH)/synth.v
	status=0; $(MAKE) --no-print-directory eco-station-inverted INVERTED=$(STATION_ECO)/inverted_fails CASE_UNINVERTED_LOAD=1 \
	  > $(STATION_ECO)/inverted_fails.log 2>&1 || status=$$?; \
	$(call failed,$(STATION_ECO)/inverted_fails.log,^the inverted case is not equivalent to the base RTL \(exit 1\))
	grep -h '^case: .* without its inverter' $(STATION_ECO)/inverted_fails.log

.PHONY: eco-station-inverted eco-station-inverted-fails

# the nets of the quality ECO over the partition's cells around them
runs/hsa_station_eco.png: $(STATION_ECO)/final.def eco/quality_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) eco/quality_picture.tcl > $(STATION_ECO)/logs/picture.log 2>&1 || { tail -n 20 $(STATION_ECO)/logs/picture.log; exit 1; }
eco-station-picture: runs/hsa_station_eco.png
.PHONY: eco-station-picture
