RELEASE := 2ee517a
RELEASE_UNITS := hsa_bank hsa_slots hsa_station hsa_frame hsa_top
RELEASE_EQUIV := $(BUILD)/equiv_release
RELEASE_BUDGET ?= 1200

.PHONY: equiv-release equiv-release-fails $(addprefix equiv-release-,$(RELEASE_UNITS))

# each unit of the current RTL against release 1.0, sequentially from reset
$(addprefix equiv-release-,$(RELEASE_UNITS)): equiv-release-%:
	mkdir -p $(RELEASE_EQUIV)
	RELEASE=$(RELEASE) BUDGET=$(RELEASE_BUDGET) tools/equiv_release.sh $* $(RELEASE_EQUIV)/$* > $(RELEASE_EQUIV)/$*.log 2>&1 \
	  || { tail -n 30 $(RELEASE_EQUIV)/$*.log; exit 1; }
	tail -n 2 $(RELEASE_EQUIV)/$*.log
equiv-release: $(addprefix equiv-release-,$(RELEASE_UNITS))

# a bank whose request gate opens on an idle cycle instead of a lookup must be refused
equiv-release-fails:
	mkdir -p $(RELEASE_EQUIV)
	sed -f tests/cases/inverted_bank_gate.sed rtl/hsa_bank.sv > $(RELEASE_EQUIV)/hsa_bank_inverted.sv
	status=0; RELEASE=$(RELEASE) BUDGET=$(RELEASE_BUDGET) tools/equiv_release.sh hsa_bank $(RELEASE_EQUIV)/hsa_bank_inverted \
	  rtl/hsa_bank.sv=$(RELEASE_EQUIV)/hsa_bank_inverted.sv > $(RELEASE_EQUIV)/hsa_bank_inverted.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the release comparison did not refuse an inverted bank gate (exit $$status)"; exit 1; fi
	@echo "the release comparison refused the inverted bank gate"
