CHECKS := $(BUILD)/checks
STATION_ORDER := $(STATION)/scan_chains.tsv
TOP_ORDER := $(TOP)/scan_chains.tsv
STA ?= sta -no_splash -exit -threads $(THREADS)
COPIES := u_station0 u_station1 u_station2 u_station3

.PHONY: checks checks-fails scan-sim scan-sim-station scan-sim-top scan-sim-fails xcheck xcheck-top xcheck-station \
  xcheck-fails flat-timing flat-timing-station flat-timing-top flat-timing-fails wide-space wide-space-fails

checks: scan-sim xcheck flat-timing wide-space
checks-fails: scan-sim-fails xcheck-fails flat-timing-fails wide-space-fails

# $(call passed,LOG,LINES,VERDICT): the run's own lines; it passes on exit 0 with its verdict line
passed = grep -E '$(2)' $(1) || true; \
  if [ $$status -ne 0 ] || ! grep -Eq '$(3)' $(1); then echo "$(1): fail (exit $$status)"; exit 1; fi

# $(call failed,LOG,LINE): a run on a bad input fails, and on the planted fault
failed = if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; fi; \
  grep -Eq '$(2)' $(1) || { echo "$(1): failed, but not on the planted fault"; tail -n 20 $(1); exit 1; }; \
  echo "$(1): failed as it must: $$(grep -Em 1 '$(2)' $(1))"

# Scan shift through every chain of the routed netlists, in the four-state simulator with
# the kit's Verilog cell models at zero delay, which keeps the bits of flops behind the
# clock tree.
# $(call scan_shift,LOG,DEFINES,NETLISTS,ORDER FILES)
scan_shift = mkdir -p $(dir $(1)); status=0; lengths=$$(checks/scan_lengths.py $(4)); \
  $(call SIM_RUN,$(TB_MODELS) $(2) rtl/hsa_pkg.sv $(3) checks/scan_shift_tb.sv,scan_shift_tb) $$lengths > $(1) 2>&1 || status=$$?

scan-sim: scan-sim-station scan-sim-top

scan-sim-station: $(STATION)/final.v $(STATION_ORDER)
	@$(call scan_shift,$(CHECKS)/scan_station.log,,$<,$(STATION_ORDER)); \
	$(call passed,$(CHECKS)/scan_station.log,^scan:|ERROR,^scan: .* without error)

scan-sim-top: $(TOP)/final.v $(TOP_ORDER) $(STATION)/final.v $(STATION_ORDER)
	@$(call scan_shift,$(CHECKS)/scan_top.log,+define+TOP_LEVEL,$(TOP)/final.v $(STATION)/final.v,\
	  $(STATION_ORDER) $(TOP_ORDER) $(words $(COPIES))); \
	$(call passed,$(CHECKS)/scan_top.log,^scan:|ERROR,^scan: .* without error)

# one flop of chain 1 bypassed
scan-sim-fails: $(STATION)/final.v $(STATION_ORDER)
	mkdir -p $(CHECKS)/skipped_flop
	tests/cases/skipped_flop.py $< $(STATION_ORDER) 1 500 $(CHECKS)/skipped_flop/final.v
	@$(call scan_shift,$(CHECKS)/skipped_flop/scan.log,,$(CHECKS)/skipped_flop/final.v,$(STATION_ORDER)); \
	$(call failed,$(CHECKS)/skipped_flop/scan.log,^scan: chain 1 .* errors [1-9])

# Space beside wide TopMetal2 lines in the top's GDS, the partitions' layouts merged: the kit's rule
# TM2.bR, which the sign-off DRC did not report on top-12's GDS.
# $(call wide_space,LOG,GDS)
wide_space = mkdir -p $(dir $(1)); status=0; $(KLAYOUT) -zz -r checks/wide_space.py -rd gds=$(2) > $(1) 2>&1 || status=$$?

wide-space: $(TOP)/final.gds
	@$(call wide_space,$(CHECKS)/wide_space_top.log,$<); \
	$(call passed,$(CHECKS)/wide_space_top.log,^wide space:,^wide space: pass$$)

# the case's two planted pairs, and its four pairs at the edge of the rule passed
wide-space-fails:
	mkdir -p $(CHECKS)/wide_space_case
	$(KLAYOUT) -zz -r tests/cases/wide_space_case.py -rd gds=$(CHECKS)/wide_space_case/case.gds
	@$(call wide_space,$(CHECKS)/wide_space_case/check.log,$(CHECKS)/wide_space_case/case.gds); \
	$(call failed,$(CHECKS)/wide_space_case/check.log,^wide space: fail: 2 violations)

# four-state reset, with the memories unknown
# $(call xcheck_run,LOG,SOURCES)
xcheck_run = mkdir -p $(dir $(1)); status=0; \
  $(call SIM_RUN,$(TB_MODELS) +incdir+checks $(2) checks/xcheck_tb.sv,xcheck_tb) > $(1) 2>&1 || status=$$?

xcheck: xcheck-top xcheck-station

xcheck-top: $(TOP_RTL)
	@$(call xcheck_run,$(CHECKS)/xcheck_top.log,+define+TOP_LEVEL $(TOP_RTL)); \
	$(call passed,$(CHECKS)/xcheck_top.log,^xcheck:|ERROR,^xcheck: no unknown)

xcheck-station: $(STATION)/final.v
	mkdir -p $(CHECKS)/xcheck_station
	checks/xcheck_probes.py $< $(CHECKS)/xcheck_station/xcheck_probes.svh
	@$(call xcheck_run,$(CHECKS)/xcheck_station.log,+incdir+$(CHECKS)/xcheck_station rtl/hsa_pkg.sv $<); \
	$(call passed,$(CHECKS)/xcheck_station.log,^xcheck:|ERROR,^xcheck: no unknown)

# liveness read by an indexed select, which lets an unknown memory word through
xcheck-fails: $(TOP_RTL)
	mkdir -p $(CHECKS)/indexed_liveness
	sed -f tests/cases/indexed_liveness.sed rtl/hsa_bank.sv > $(CHECKS)/indexed_liveness/hsa_bank.sv
	@! cmp -s rtl/hsa_bank.sv $(CHECKS)/indexed_liveness/hsa_bank.sv || { echo "indexed_liveness: nothing planted"; exit 1; }
	@$(call xcheck_run,$(CHECKS)/indexed_liveness/xcheck.log,+define+TOP_LEVEL \
	  $(patsubst rtl/hsa_bank.sv,$(CHECKS)/indexed_liveness/hsa_bank.sv,$(TOP_RTL))); \
	$(call failed,$(CHECKS)/indexed_liveness/xcheck.log,^xcheck: cycle [0-9]+: dut.surv_valid)

# flat timing, one corner and mode a session, the partition alone first for its own port timing
FLAT_RUNS := func_slow func_fast shift_slow shift_fast bist_slow bist_fast

# Each corner reads the parasitics extracted at its own RC.
# $(call flat_run,LOG,MODE_CORNER,LEVEL,SETTINGS)
flat_corner = $(lastword $(subst _, ,$(1)))
flat_run = mkdir -p $(dir $(1)); status=0; FLAT_CORNER=$(call flat_corner,$(2)) \
  FLAT_SDC=constraints/$(3)_$(firstword $(subst _, ,$(2))).sdc FLAT_TABLE=$(CHECKS)/flat/hsa_station_$(2).tsv \
  STATION_NETLIST=$(STATION)/final.v STATION_SPEF=$(STATION)/final_$(call flat_corner,$(2)).spef $(4) \
  $(STA) checks/flat_timing.tcl > $(1) 2>&1 || status=$$?
flat_lines := ^(flat|setup|hold|budget|macro clock|[0-9]+ (ports|outputs|inputs)|Error)

flat-timing: flat-timing-station flat-timing-top
flat-timing-station: $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat/hsa_station_$(run).tsv)
flat-timing-top: $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat/hsa_top_$(run).pass)

$(CHECKS)/flat/hsa_station_%.tsv: FORCE
	@$(call flat_run,$(CHECKS)/flat/hsa_station_$*.log,$*,hsa_station); \
	$(call passed,$(CHECKS)/flat/hsa_station_$*.log,$(flat_lines),^flat timing: pass)

$(CHECKS)/flat/hsa_top_%.pass: $(CHECKS)/flat/hsa_station_%.tsv FORCE
	@$(call flat_run,$(CHECKS)/flat/hsa_top_$*.log,$*,hsa_top,TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final_$(call flat_corner,$*).spef \
	  FLAT_COPIES="$(COPIES)"); \
	$(call passed,$(CHECKS)/flat/hsa_top_$*.log,$(flat_lines),^flat timing: pass)
	touch $@

# a missing parasitics file, and a top without its input registers
flat-timing-fails: $(CHECKS)/flat/hsa_station_func_slow.tsv
	@$(call flat_run,$(CHECKS)/flat/missing.log,func_slow,hsa_station,STATION_SPEF=$(CHECKS)/flat/absent.spef); \
	$(call failed,$(CHECKS)/flat/missing.log,missing .*absent.spef)
	tests/cases/unregistered_top.py $(CHECKS)/flat/unregistered_top.v $(CHECKS)/flat/unregistered_top.spef
	@$(call flat_run,$(CHECKS)/flat/unregistered_top.log,func_slow,hsa_top,TOP_NETLIST=$(CHECKS)/flat/unregistered_top.v \
	  TOP_SPEF=$(CHECKS)/flat/unregistered_top.spef FLAT_COPIES="$(COPIES)"); \
	$(call failed,$(CHECKS)/flat/unregistered_top.log,^budget u_station0 input late: miss)
