SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8
export THREADS

include $(wildcard tools/*.mk)
include $(wildcard flow/flow.mk)
include $(wildcard flow/top.mk)
include $(wildcard checks/checks.mk)
include $(wildcard checks/lockstep.mk)
include $(wildcard tb/tb.mk)
include $(wildcard tb/bist.mk)
include $(wildcard checks/diagnosis.mk)
include $(wildcard protocol/protocol.mk)
include $(wildcard eco/eco.mk)
include $(wildcard flow/handoff.mk)

SIGNOFF ?= signoff

.PHONY: help ci signoff-rtl signoff-early signoff lock

help:
	@echo "make ci            checks run on every landing"
	@echo "make signoff-rtl   sign-off of design, bench and mutants on the RTL"
	@echo "make signoff       both levels and both ECOs from a clean checkout to GDS, then sign-off, the self-test workload and checks"
	@echo "make bench         testbench runs in the simulator"
	@echo "make latency       lookup and end-to-end latency per bank"
	@echo "make lockstep      release 1.0 and the current RTL side by side on random traffic"
	@echo "make model         protocol models (outside CI)"
	@echo "make handoff       hand-off views of both levels"

lock:
	$(SIGNOFF) lock

signoff-rtl:
	$(SIGNOFF) run signoff/hsa_top.toml --out $(BUILD)/signoff/hsa_top.rtl --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/hsa_top_bist.toml --out $(BUILD)/signoff/hsa_top_bist.rtl --only design,bench

signoff-early: station-place top-synth
	$(SIGNOFF) run signoff/hsa_station.toml --early $(BUILD)/hsa_station/place.def
	$(SIGNOFF) run signoff/hsa_top.toml --early $(BUILD)/hsa_top/synth.v

ci: signoff-rtl xcheck-top xcheck-fails wide-space-fails station-ci station-equiv signoff-early eco-signoff-rtl

# both levels from a clean checkout to GDS, the sign-off runs, then the project's own checks
signoff: station-gds station-views top-gds
	$(SIGNOFF) run signoff/hsa_station.toml
	$(SIGNOFF) run signoff/hsa_station_bist.toml --only bench,gatesim,power,ir
	$(SIGNOFF) run signoff/hsa_top.toml
	$(SIGNOFF) run signoff/hsa_top_bist.toml --only bench,gatesim,power,ir
	$(MAKE) eco-station-gds eco-station-views eco-station-synth eco-gds eco-synth
	$(SIGNOFF) run signoff/hsa_station_eco.toml
	$(SIGNOFF) run signoff/hsa_station_eco_bist.toml --only bench,gatesim,power,ir
	$(SIGNOFF) run signoff/hsa_top_eco.toml
	$(SIGNOFF) run signoff/hsa_top_eco_bist.toml --only bench,gatesim,power,ir
	$(MAKE) checks latency eco-checks lockstep bist-gates diagnosis eco-station-equiv eco-station-fails \
	  eco-station-inverted eco-station-inverted-fails
