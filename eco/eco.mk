ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := Makefile design.json designs rtl tb model tools

.PHONY: eco-src eco-bench

# a copy of the project's RTL, model and bench with the change applied
$(ECO)/src.sha256: FORCE
	@mkdir -p $(ECO)
	@flow/stamp.sh $@ $(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) eco/eco.mk eco/design.py
$(ECO)/design.json: $(ECO)/src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) $@
eco-src: $(ECO)/design.json

# the patched bench at RTL, every run of the patched design description
eco-bench: $(ECO)/design.json
	$(MAKE) -C $(ECO_SRC) BUILD=build bench
