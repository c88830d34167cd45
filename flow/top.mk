TOP := $(BUILD)/hsa_top
TOP_RTL := $(call json_files,design.json)
TOP_SDC := constraints/clock.sdc constraints/boundary.sdc constraints/hsa_top_ports.sdc \
  constraints/hsa_top_func.sdc constraints/hsa_top_shift.sdc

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
