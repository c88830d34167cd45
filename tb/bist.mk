BIST := $(TB)/bist
BIST_BENCH := tb/bench_pkg.sv model/hsa_model.sv tb/hsa_bist_tb.sv
BIST_RUNS := +test=bist +test=functional +test=mode_fall +test=mode_reset +test=restart +test=scan_start +test=mode_rise
BIST_FAULT_MODEL := tests/cases/hsa_sram_fault.sv
BIST_FAULTS := $(sort $(wildcard tests/cases/faults/*.patch))

.PHONY: bist-bench bist-bench-4state bist-gates bist-faults bist-bench-model bist-edge-faults bist-gates-fault

$(BIST)/rtl/Vhsa_bist_tb: $(TB_RTL) $(BIST_BENCH) $(TB_SHARED)
	$(call tb_build,$(@D),hsa_bist_tb,$(TB_RTL) $(BIST_BENCH))

# every self-test run on the RTL
bist-bench: $(BIST)/rtl/Vhsa_bist_tb
	tb/runs.sh $(BIST)/rtl $(TB_PERIOD) "$(BIST_RUNS)" $<

bist-bench-4state:
	tb/runs.sh $(BIST)/four-state $(TB_PERIOD) "$(BIST_RUNS)" $(call SIM_RUN,+incdir+tb $(TB_MODELS) $(TB_RTL) $(BIST_BENCH),hsa_bist_tb)

# The sign-off command runs this bench on the RTL alone, so it is run here on
# the routed netlists of both levels with the kit's cell models, where a scan
# shift moves the chains.
BIST_NETLISTS ?= $(STATION)/final.v $(TOP)/final.v

bist-gates: $(BIST_NETLISTS)
	tb/runs.sh $(BIST)/gates $(TB_PERIOD) "$(BIST_RUNS)" $(call SIM_RUN,+incdir+tb $(TB_MODELS) rtl/hsa_pkg.sv $(BIST_NETLISTS) $(BIST_BENCH),hsa_bist_tb)

# Each patch plants one memory fault in a copy of the RTL under build/, and
# brings in the fault model by an include from the project's root. The clean
# run must then flag exactly the station, port and address that the patch's
# expected line names, and the fault must sit in one macro alone.
$(BIST)/fault/%/Vhsa_bist_tb: tests/cases/faults/%.patch $(BIST_FAULT_MODEL) $(TB_RTL) $(BIST_BENCH) $(TB_SHARED)
	rm -rf $(BIST)/fault-src/$* && mkdir -p $(BIST)/fault-src/$*
	cp -r rtl $(BIST)/fault-src/$*/
	patch -s -d $(BIST)/fault-src/$* -p1 --no-backup-if-mismatch < $<
	$(call tb_build,$(@D),hsa_bist_tb,+incdir+. $(addprefix $(BIST)/fault-src/$*/,$(TB_RTL)) $(BIST_BENCH))

bist-faults: $(foreach patch,$(BIST_FAULTS),$(BIST)/fault/$(basename $(notdir $(patch)))/Vhsa_bist_tb)
	@caught=0; missed=0; \
	for fault in $(basename $(notdir $(BIST_FAULTS))); do \
	  dir=$(BIST)/fault/$$fault; \
	  expected=$$(sed -n 's/^expected: //p' tests/cases/faults/$$fault.patch); \
	  status=0; \
	  tb/runs.sh $$dir $(TB_PERIOD) "+test=bist,$${expected// /,}" $$dir/Vhsa_bist_tb > $$dir/runs.txt || status=$$?; \
	  planted=$$(cat $$dir/*.log | grep -c '^FAULT PLANTED' || true); \
	  if [ -z "$$expected" ]; then \
	    missed=$$((missed + 1)); echo "missed  $$fault: the patch has no expected line"; \
	  elif [ $$planted -ne 1 ]; then \
	    missed=$$((missed + 1)); echo "missed  $$fault: planted in $$planted macros"; \
	  elif [ $$status -ne 0 ]; then \
	    missed=$$((missed + 1)); echo "missed  $$fault: $$(grep -m 1 '^FAIL' $$dir/runs.txt | cut -c 7-)"; \
	  else \
	    caught=$$((caught + 1)); echo "caught  $$fault: $$(cat $$dir/*.log | grep -m 1 '^MBIST FAULT' | cut -c 13-)"; \
	  fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ] && [ $$caught -gt 0 ]

# The faults run on the project's memory model, the kit's core with a read fault in each bank and
# port in turn, as the sign-off command runs it (the configurations name that model).
BIST_MODEL_RUNS := +test=faults,+memory_faults=rotate
$(BIST)/model/Vhsa_bist_tb: TB_MODELS := $(filter-out %/RM_IHPSG13_2P_256x16_c2_bm_bist.v,$(TB_MODELS)) tb/hsa_memory_model.sv
$(BIST)/model/Vhsa_bist_tb: $(TB_RTL) $(BIST_BENCH) $(TB_SHARED) tb/hsa_memory_model.sv
	$(call tb_build,$(@D),hsa_bist_tb,$(TB_RTL) $(BIST_BENCH))

bist-bench-model: $(BIST)/model/Vhsa_bist_tb
	tb/runs.sh $(BIST)/model $(TB_PERIOD) "$(BIST_MODEL_RUNS) +test=bist" $<

# Each script plants a fault of the top's start register in a copy of rtl/hsa_top.sv. The run that
# its fails line names must fail, and every other run must pass.
BIST_EDGE_FAULTS := bist_held_start bist_scan_start

$(BIST)/edge/%/Vhsa_bist_tb: tests/cases/%.sed $(TB_RTL) $(BIST_BENCH) $(TB_SHARED)
	@mkdir -p $(BIST)/edge
	sed -f $< rtl/hsa_top.sv > $(BIST)/edge/$*.hsa_top.sv
	@! cmp -s $(BIST)/edge/$*.hsa_top.sv rtl/hsa_top.sv || { echo "$*: nothing planted"; exit 1; }
	$(call tb_build,$(@D),hsa_bist_tb,$(patsubst rtl/hsa_top.sv,$(BIST)/edge/$*.hsa_top.sv,$(TB_RTL)) $(BIST_BENCH))

bist-edge-faults: $(foreach fault,$(BIST_EDGE_FAULTS),$(BIST)/edge/$(fault)/Vhsa_bist_tb)
	@caught=0; missed=0; \
	for fault in $(BIST_EDGE_FAULTS); do \
	  dir=$(BIST)/edge/$$fault; \
	  expected=$$(sed -n 's/^# fails: //p' tests/cases/$$fault.sed); \
	  tb/runs.sh $$dir $(TB_PERIOD) "$(BIST_RUNS)" $$dir/Vhsa_bist_tb > $$dir/runs.txt || true; \
	  failed=$$(sed -n 's/^FAIL  \([^ ]*\).*/\1/p' $$dir/runs.txt | tr '\n' ' ' | sed 's/ $$//'); \
	  if [ -n "$$expected" ] && [ "$$failed" = "$$expected" ]; then \
	    caught=$$((caught + 1)); echo "caught  $$fault: $$(grep -m 1 '^FAIL' $$dir/runs.txt | cut -c 7-)"; \
	  else \
	    missed=$$((missed + 1)); echo "missed  $$fault: expected $$expected to fail, failed: $${failed:-none}"; \
	  fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ]

# The same on the routed top: scan_start must fail with a run after a load of zeros.
bist-gates-fault: $(BIST_NETLISTS)
	@mkdir -p $(BIST)/gates-fault
	sed -f tests/cases/bist_armed_netlist.sed $(lastword $(BIST_NETLISTS)) > $(BIST)/gates-fault/hsa_top.v
	@! cmp -s $(BIST)/gates-fault/hsa_top.v $(lastword $(BIST_NETLISTS)) || { echo "bist_armed_netlist: nothing planted"; exit 1; }
	tb/runs.sh $(BIST)/gates-fault $(TB_PERIOD) +test=scan_start $(call SIM_RUN,+incdir+tb $(TB_MODELS) rtl/hsa_pkg.sv $(firstword $(BIST_NETLISTS)) $(BIST)/gates-fault/hsa_top.v $(BIST_BENCH),hsa_bist_tb) > $(BIST)/gates-fault/runs.txt || true
	@cat $(BIST)/gates-fault/runs.txt
	@grep -q '^FAIL  test=scan_start  BENCH FAIL .*bist_done 1' $(BIST)/gates-fault/runs.txt
