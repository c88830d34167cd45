TB := $(BUILD)/tb
TB_TOP := hsa_top_tb
VERILATOR ?= verilator

# files, runs and clock of the bench, as the design description gives them
TB_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TB_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
TB_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# code that the benches share, included from tb/
TB_SHARED := tb/bench_pkg.sv tb/bench_common.svh tb/hsa_top_dut.svh

# simulation models of the SRAM macro and of the kit cells in the RTL
TB_KIT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
TB_MODELS := +define+FUNCTIONAL \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(call tb_build,DIR,TOP,SOURCES)
define tb_build
	@rm -rf $(1) && mkdir -p $(1)
	$(VERILATOR) --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN --top-module $(2) -Mdir $(1) +incdir+tb $(TB_MODELS) $(3) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

.PHONY: bench bench-4state bench-starts latency bench-fault bank-test bank-test-fault

$(TB)/verilator/V$(TB_TOP): $(TB_RTL) $(TB_BENCH) $(TB_SHARED)
	$(call tb_build,$(@D),$(TB_TOP),$(TB_RTL) $(TB_BENCH))

bench: $(TB)/verilator/V$(TB_TOP)
	tb/runs.sh $(TB)/verilator $(TB_PERIOD) "$(TB_RUNS)" $<

bench-4state:
	tb/runs.sh $(TB)/four-state $(TB_PERIOD) "$(TB_RUNS)" $(call SIM_RUN,+incdir+tb $(TB_MODELS) $(TB_RTL) $(TB_BENCH),$(TB_TOP))

# every run from random register and memory values, and from all ones
TB_STARTS := $(shell seq 1 20) ones

$(TB)/starts/V$(TB_TOP): $(TB_RTL) $(TB_BENCH) $(TB_SHARED)
	$(call tb_build,$(@D),$(TB_TOP),--x-initial unique $(TB_RTL) $(TB_BENCH))

bench-starts: $(TB)/starts/V$(TB_TOP)
	@failed=0; \
	for start in $(TB_STARTS); do \
	  options="+verilator+rand+reset+2 +verilator+seed+$$start"; \
	  if [ $$start = ones ]; then options=+verilator+rand+reset+1; fi; \
	  tb/runs.sh $(TB)/starts/$$start $(TB_PERIOD) "$(TB_RUNS)" $< $$options > $(TB)/starts/$$start.txt || failed=$$((failed + 1)); \
	  echo "start $$start: $$(tail -n 1 $(TB)/starts/$$start.txt)"; \
	  grep '^FAIL' $(TB)/starts/$$start.txt || true; \
	done; \
	echo "$$failed of $(words $(TB_STARTS)) starts failed"; \
	[ $$failed -eq 0 ]

# lookup latency per bank and end-to-end latency, with probes inside the partitions
$(TB)/latency/Vhsa_latency_tb: $(TB_RTL) tb/hsa_latency_tb.sv $(TB_SHARED)
	$(call tb_build,$(@D),hsa_latency_tb,$(TB_RTL) tb/hsa_latency_tb.sv)

latency: $(TB)/latency/Vhsa_latency_tb
	tb/runs.sh $(TB)/latency $(TB_PERIOD) +test=latency $<
	@grep '^LATENCY' $(TB)/latency/test=latency.log

# Each fault is planted in a copy of the reference model, the latency testbench
# or an RTL file under build/, and at least one run must fail on it.
TB_MODEL_FAULTS := tie window two_cycle order threshold
TB_RTL_FAULTS := test_mode reuse clear_even clear_odd close_early close_late bypass_prior write_late
TB_FAULT.tie := s/holder.quality >= challenger.quality/holder.quality > challenger.quality/
TB_FAULT.window := s/now - holder.arrival < WINDOW/now - holder.arrival < WINDOW - 1/
TB_FAULT.two_cycle := s/last_accepted\[s\] == now - 1/last_accepted[s] == now - 2/
TB_FAULT.order := s/return a\[41:40\] < b\[41:40\]/return a[41:40] > b[41:40]/
TB_FAULT.threshold := s/candidate.count >= candidate.threshold/candidate.count > candidate.threshold/
TB_FAULT.latency := s/EVEN_LATENCY = 5/EVEN_LATENCY = 4/
TB_FAULT.test_mode := s/assign reset_n = reset_sampled_n | test_mode;/assign reset_n = reset_sampled_n;/
TB_FAULT_FILE.test_mode := rtl/hsa_top.sv
TB_FAULT.reuse := s/claim_set\[1\]\[slot\] = requester_wins && compare_parity/claim_set[1][slot] = requester_wins \&\& (compare_parity || slot == 13)/
TB_FAULT_FILE.reuse := rtl/hsa_bank.sv
TB_FAULT.clear_even := s/(displaced\[slot\] && !compare_parity)/(displaced[slot] \&\& (slot == 18 ? compare_parity : !compare_parity))/
TB_FAULT_FILE.clear_even := rtl/hsa_bank.sv
TB_FAULT.clear_odd := s/(displaced\[slot\] && compare_parity)/(displaced[slot] \&\& (slot == 18 ? !compare_parity : compare_parity))/
TB_FAULT_FILE.clear_odd := rtl/hsa_bank.sv
TB_FAULT.close_early := s/EVEN_CLOSE_TAP = WINDOW + 2/EVEN_CLOSE_TAP = WINDOW - 1/;s/ODD_CLOSE_TAP = WINDOW + 3/ODD_CLOSE_TAP = WINDOW - 1/
TB_FAULT_FILE.close_early := rtl/hsa_pkg.sv
TB_FAULT.close_late := s/EVEN_CLOSE_TAP = WINDOW + 2/EVEN_CLOSE_TAP = WINDOW + 4/;s/ODD_CLOSE_TAP = WINDOW + 3/ODD_CLOSE_TAP = WINDOW + 4/
TB_FAULT_FILE.close_late := rtl/hsa_pkg.sv
TB_FAULT.bypass_prior = $(TB_FAULT.prior)
TB_FAULT_FILE.bypass_prior := rtl/hsa_bank.sv
TB_FAULT.write_late := s/^);$$/);\n\n  logic late_enable;\n  logic [7:0] late_addr;\n  logic [15:0] late_data;\n\n  always_ff @(posedge clk) begin\n    late_enable <= write_enable;\n    late_addr <= write_addr;\n    late_data <= write_data;\n  end/;s/(write_enable)/(late_enable)/;s/(write_addr)/(late_addr)/;s/(write_data)/(late_data)/
TB_FAULT_FILE.write_late := rtl/hsa_sram.sv
tb_fault_file = $(or $(TB_FAULT_FILE.$(1)),model/hsa_model.sv)

# $(call tb_plant,FAULT,FILE): a copy of the file with the fault, beside the build
tb_planted = $(TB)/fault/$(1).$(notdir $(2))
define tb_plant
	@mkdir -p $(TB)/fault
	sed -e '$(TB_FAULT.$(1))' $(2) > $(call tb_planted,$(1),$(2))
	@! cmp -s $(call tb_planted,$(1),$(2)) $(2) || { echo "fault $(1): nothing planted"; exit 1; }
endef

# RTL faults build without the RTL's assertions, as the mutation check runs them
$(TB)/fault/%/V$(TB_TOP): $(TB_RTL) $(TB_BENCH) $(TB_SHARED)
	$(call tb_plant,$*,$(call tb_fault_file,$*))
	$(call tb_build,$(@D),$(TB_TOP),$(if $(TB_FAULT_FILE.$*),--no-assert) $(patsubst $(call tb_fault_file,$*),$(call tb_planted,$*,$(call tb_fault_file,$*)),$(TB_RTL) $(TB_BENCH)))

$(TB)/fault/latency/Vhsa_latency_tb: $(TB_RTL) tb/hsa_latency_tb.sv $(TB_SHARED)
	$(call tb_plant,latency,tb/hsa_latency_tb.sv)
	$(call tb_build,$(@D),hsa_latency_tb,$(TB_RTL) $(call tb_planted,latency,tb/hsa_latency_tb.sv))

# shell lines that count each fault caught when at least one of its runs fails
tb_catch = for fault in $(1); do \
	  dir=$(TB)/fault/$$fault; \
	  if tb/runs.sh $$dir $(TB_PERIOD) "$(3)" $$dir/$(2) > $$dir/runs.txt; then \
	    missed=$$((missed + 1)); echo "missed  $$fault: every run passed"; \
	  else \
	    caught=$$((caught + 1)); \
	    echo "caught  $$fault: $$(tail -n 1 $$dir/runs.txt), first $$(grep -m 1 '^FAIL' $$dir/runs.txt | cut -c 7-)"; \
	  fi; \
	done;

bench-fault: $(foreach fault,$(TB_MODEL_FAULTS) $(TB_RTL_FAULTS),$(TB)/fault/$(fault)/V$(TB_TOP)) $(TB)/fault/latency/Vhsa_latency_tb
	@caught=0; missed=0; \
	$(call tb_catch,$(TB_MODEL_FAULTS) $(TB_RTL_FAULTS),V$(TB_TOP),$(TB_RUNS)) \
	$(call tb_catch,latency,Vhsa_latency_tb,+test=latency) \
	echo "$$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ]

# bank engine alone, with the bypass driven beyond what the partition's ports reach
TB_BANK_RTL := rtl/hsa_pkg.sv rtl/hsa_clock_gate.sv rtl/hsa_sram.sv rtl/hsa_bank.sv
TB_BANK_RUNS := +seed=1 +seed=2 +seed=3
TB_FAULT.prior := s/compare_use_prior <= result_valid && result_address == lookup_address;/compare_use_prior <= 0;/
TB_FAULT.result := s/compare_use_result <= compare_valid && compare_address == lookup_address;/compare_use_result <= 0;/
TB_FAULT.address := s/compare_use_result <= compare_valid && compare_address == lookup_address;/compare_use_result <= compare_valid \&\& compare_address[7:2] == lookup_address[7:2] \&\& compare_address[0] == lookup_address[0];/
TB_FAULT.write = $(TB_FAULT.write_late)
TB_FAULT_FILE.write := rtl/hsa_sram.sv
TB_BANK_FAULTS := prior result address write
tb_bank_fault_file = $(or $(TB_FAULT_FILE.$(1)),rtl/hsa_bank.sv)

$(TB)/bank/Vhsa_bank_tb: $(TB_BANK_RTL) tb/hsa_bank_tb.sv $(TB_SHARED)
	$(call tb_build,$(@D),hsa_bank_tb,--x-initial unique $(TB_BANK_RTL) tb/bench_pkg.sv tb/hsa_bank_tb.sv)

# from zero and from random register and memory values
bank-test: $(TB)/bank/Vhsa_bank_tb
	tb/runs.sh $(TB)/bank/zero $(TB_PERIOD) "$(TB_BANK_RUNS)" $<
	tb/runs.sh $(TB)/bank/random $(TB_PERIOD) "$(TB_BANK_RUNS)" $< +verilator+rand+reset+2 +verilator+seed+7

$(TB)/fault/%/Vhsa_bank_tb: $(TB_BANK_RTL) tb/hsa_bank_tb.sv $(TB_SHARED)
	$(call tb_plant,$*,$(call tb_bank_fault_file,$*))
	$(call tb_build,$(@D),hsa_bank_tb,--x-initial unique $(patsubst $(call tb_bank_fault_file,$*),$(call tb_planted,$*,$(call tb_bank_fault_file,$*)),$(TB_BANK_RTL)) tb/bench_pkg.sv tb/hsa_bank_tb.sv)

bank-test-fault: $(foreach fault,$(TB_BANK_FAULTS),$(TB)/fault/$(fault)/Vhsa_bank_tb)
	@caught=0; missed=0; \
	$(call tb_catch,$(TB_BANK_FAULTS),Vhsa_bank_tb,$(TB_BANK_RUNS)) \
	echo "$$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ]
