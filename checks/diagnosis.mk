DIAGNOSIS := $(CHECKS)/diagnosis
DIAGNOSIS_NETLIST ?= $(STATION)/final.v
DIAGNOSIS_ORDER ?= $(STATION_ORDER)

# Bank, port, address and bit of each planted fault. Read faults are used because they are the
# only kind that the self-test finds on one port alone: a stuck cell or a lost write also fails
# the other port's reads of that word.
DIAGNOSIS_FAULTS := 0_A_17_0 0_B_200_15 1_A_93_6 1_B_6_9 2_A_255_3 2_B_128_12 3_A_0_10 3_B_61_5

.PHONY: diagnosis diagnosis-fails

# $(call diagnosis_check,DIR,ORDER)
diagnosis_check = mkdir -p $(1); status=0; \
  checks/diagnosis.sh $(1) $(DIAGNOSIS_NETLIST) $(2) "$(DIAGNOSIS_FAULTS)" \
  $(call SIM_RUN,$(TB_MODELS) $(BIST_FAULT_MODEL) rtl/hsa_pkg.sv $(1)/planted.v checks/diagnosis_tb.sv,diagnosis_tb) \
  > $(1)/diagnosis.log 2>&1 || status=$$?

# self-test with one memory fault, then a scan unload that must show exactly that bank's and port's flag
diagnosis: $(DIAGNOSIS_NETLIST) $(DIAGNOSIS_ORDER)
	@$(call diagnosis_check,$(DIAGNOSIS),$(DIAGNOSIS_ORDER)); \
	$(call passed,$(DIAGNOSIS)/diagnosis.log,^diagnosis:,^diagnosis: pass)

# fail_a and fail_b of bank 0 swapped in the chain order
diagnosis-fails: $(DIAGNOSIS_NETLIST) $(DIAGNOSIS_ORDER)
	mkdir -p $(DIAGNOSIS)/swapped
	tests/cases/swapped_flags.py $(DIAGNOSIS_ORDER) 0 $(DIAGNOSIS)/swapped/scan_chains.tsv
	@$(call diagnosis_check,$(DIAGNOSIS)/swapped,$(DIAGNOSIS)/swapped/scan_chains.tsv); \
	$(call failed,$(DIAGNOSIS)/swapped/diagnosis.log,^diagnosis: bank 0 port A: fail_a of bank 0 at chain [0-9]+ position [0-9]+ reads 0, not 1)
