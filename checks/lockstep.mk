LOCKSTEP := $(BUILD)/lockstep
LOCKSTEP_RELEASE := 2ee517a
LOCKSTEP_PREFIX := r10_
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_CYCLES ?= 300000
LOCKSTEP_JOBS := 4

.PHONY: lockstep lockstep-fails

# release 1.0 from git, every module and package renamed so that both releases build into one simulation
$(LOCKSTEP)/release/files.txt: checks/release_prefix.py
	rm -rf $(@D) && mkdir -p $(@D)/git
	git archive $(LOCKSTEP_RELEASE) rtl design.json | tar -x -C $(@D)/git
	checks/release_prefix.py $(LOCKSTEP_PREFIX) $(@D)/git/design.json $(@D) > $@.part
	mv $@.part $@

# $(call lockstep_build,DIR,CURRENT RTL,OPTIONS)
define lockstep_build
	@rm -rf $(1) && mkdir -p $(1)
	$(VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -MAKEFLAGS OPT_FAST=-O2 --x-initial unique $(3) --top-module lockstep_tb -Mdir $(1) $(TB_MODELS) tb/bench_pkg.sv \
	  $$(cat $(LOCKSTEP)/release/files.txt) $(2) checks/lockstep_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

LOCKSTEP_SOURCES := $(LOCKSTEP)/release/files.txt $(TOP_RTL) checks/lockstep_tb.sv tb/bench_pkg.sv

$(LOCKSTEP)/build/Vlockstep_tb: $(LOCKSTEP_SOURCES)
	$(call lockstep_build,$(@D),$(TOP_RTL),--assert)

# $(call lockstep_runs,DIR,BINARY,SEEDS): one run a seed, LOCKSTEP_JOBS at a time, each with its
# exit status beside its log. Odd seeds start from random register and memory values.
lockstep_runs = rm -rf $(1) && mkdir -p $(1) && printf '%s\n' $(3) | xargs -P $(LOCKSTEP_JOBS) -I {} sh -c \
  'start=; if [ $$(({} % 2)) -eq 1 ]; then start="+verilator+rand+reset+2 +verilator+seed+{}"; fi; status=0; \
  $(2) +seed={} +cycles=$(LOCKSTEP_CYCLES) +period_ns=$(TB_PERIOD) $$start > $(1)/seed_{}.log 2>&1 || status=$$?; \
  echo $$status > $(1)/seed_{}.log.status'
lockstep_logs = $(foreach seed,$(2),$(1)/seed_$(seed).log)

lockstep: $(LOCKSTEP)/build/Vlockstep_tb
	@start=$$SECONDS; $(call lockstep_runs,$(LOCKSTEP)/runs,$<,$(LOCKSTEP_SEEDS)); \
	echo "$(words $(LOCKSTEP_SEEDS)) runs of $(LOCKSTEP_CYCLES) cycles in $$((SECONDS - start)) s, $(LOCKSTEP_JOBS) at a time"
	checks/lockstep_summary.py $(call lockstep_logs,$(LOCKSTEP)/runs,$(LOCKSTEP_SEEDS))

# Each fault is planted in a copy of one file of the current RTL, built without the RTL's
# assertions, and every run of the lockstep seeds below must stop at a difference on the east link.
LOCKSTEP_FAULTS := ring_wrap result_gate quality
LOCKSTEP_FAULT_FILE.ring_wrap := rtl/hsa_slots.sv
LOCKSTEP_FAULT_FILE.result_gate := rtl/hsa_bank.sv
LOCKSTEP_FAULT_FILE.quality := rtl/hsa_bank.sv
LOCKSTEP_FAULT_SEEDS := 1 2

$(LOCKSTEP)/fault/%/Vlockstep_tb: tests/cases/lockstep_%.sed $(LOCKSTEP_SOURCES)
	@mkdir -p $(LOCKSTEP)/fault
	sed -f $< $(LOCKSTEP_FAULT_FILE.$*) > $(LOCKSTEP)/fault/$*.sv
	@! cmp -s $(LOCKSTEP_FAULT_FILE.$*) $(LOCKSTEP)/fault/$*.sv || { echo "fault $*: nothing planted"; exit 1; }
	$(call lockstep_build,$(@D),$(patsubst $(LOCKSTEP_FAULT_FILE.$*),$(LOCKSTEP)/fault/$*.sv,$(TOP_RTL)),--no-assert)

# Also a run too short for any frame to leave, which must fail for want of survivors, and a
# summary of a run that left no log.
lockstep-fails: $(foreach fault,$(LOCKSTEP_FAULTS),$(LOCKSTEP)/fault/$(fault)/Vlockstep_tb) $(LOCKSTEP)/build/Vlockstep_tb
	@status=0; $(LOCKSTEP)/build/Vlockstep_tb +seed=1 +cycles=60 > $(LOCKSTEP)/fault/short.log 2>&1 || status=$$?; \
	$(call failed,$(LOCKSTEP)/fault/short.log,^LOCKSTEP FAIL no survivor from station 0)
	@status=0; checks/lockstep_summary.py $(LOCKSTEP)/fault/absent.log > $(LOCKSTEP)/fault/absent.txt 2>&1 || status=$$?; \
	$(call failed,$(LOCKSTEP)/fault/absent.txt,no log or exit status)
	@$(foreach fault,$(LOCKSTEP_FAULTS),\
	  $(call lockstep_runs,$(LOCKSTEP)/fault/$(fault)/runs,$(LOCKSTEP)/fault/$(fault)/Vlockstep_tb,$(LOCKSTEP_FAULT_SEEDS));)
	@missed=0; \
	for fault in $(LOCKSTEP_FAULTS); do \
	  dir=$(LOCKSTEP)/fault/$$fault; \
	  for log in $(call lockstep_logs,$$dir/runs,$(LOCKSTEP_FAULT_SEEDS)); do \
	    if grep -q '^LOCKSTEP FAIL cycle' $$log && [ "$$(cat $$log.status)" != 0 ]; then \
	      echo "caught  $$fault: $$(grep -m 1 '^LOCKSTEP FAIL cycle' $$log | cut -c 15- | cut -d : -f 1) ($$log)"; \
	    else \
	      missed=$$((missed + 1)); echo "missed  $$fault: $$log has no difference (exit $$(cat $$log.status))"; \
	    fi; \
	  done; \
	  if checks/lockstep_summary.py $(call lockstep_logs,$$dir/runs,$(LOCKSTEP_FAULT_SEEDS)) > $$dir/summary.txt; then \
	    missed=$$((missed + 1)); echo "missed  $$fault: the summary passed"; \
	  fi; \
	done; \
	echo "$$missed runs missed a planted fault"; \
	[ $$missed -eq 0 ]
