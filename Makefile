include tools/tools.mk
include tools/top.mk
include tools/checks.mk

SHELL := /bin/bash
# a stage that fails after writing its database is not taken as done by the next make
.DELETE_ON_ERROR:
PYTHON ?= python3
LEVEL ?= ulc

.PHONY: all model-test vectors lint bench sim test-bench-checks synth-lane synth-top lane lane-place lane-picture \
        check-floorplan ci-bench ci-flow ci-equiv ci-early ci-mutants ci-coverage proof-mutants \
        proof-mutants-estimator test-proof-mutants signoff test-signoff-gate top-check-edges misses probe-margins clean

all: lane-place

# reference model
model-test:
	$(PYTHON) model/test_ulc_model.py

# bench vectors, written by the scenario generator from the model
vectors: $(BUILD)/vectors/.done

$(BUILD)/vectors/.done: tests/cases/make_vectors.py model/ulc_model.py
	mkdir -p $(BUILD)/vectors
	$(PYTHON) tests/cases/make_vectors.py > $(BUILD)/vectors.log
	touch $@

# testbench runs in the simulator: one with 'make sim RUN=name', every run of design.json with 'make bench'
bench_files = $(wildcard rtl/sim/*.sv) $(call level_files,ulc) \
  $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
bench_runs = $(shell $(PYTHON) -c 'import json; print(" ".join(a.split()[0].split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
RUN ?= workload

sim: vectors
	$(call simulate,$(bench_files),ulc_tb,+test=$(RUN) +period_ns=1)

bench: vectors
	@mkdir -p $(BUILD)/bench; failed=0; \
	for run in $(bench_runs); do \
	  start=$$(date +%s%N); \
	  $(call simulate,$(bench_files),ulc_tb,+test=$$run +period_ns=1) > $(BUILD)/bench/$$run.log 2>&1; \
	  code=$$?; \
	  printf '%-14s %6.2f s  %s\n' $$run $$(( ($$(date +%s%N) - start) / 1000000 ))e-3 "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/bench/$$run.log | tail -n 1)"; \
	  grep -qx 'BENCH PASS' $(BUILD)/bench/$$run.log && [ $$code -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# bench runs that fail on the present RTL, listed in signoff/pending and kept out of the sign-off
# bench until the RTL is repaired; each prints its verdict, and the target fails while any fails
MISSES :=

misses: vectors
	@mkdir -p $(BUILD)/bench; failed=0; \
	for run in $(MISSES); do \
	  $(call simulate,$(bench_files),ulc_tb,+test=$$run +period_ns=1) > $(BUILD)/bench/$$run.log 2>&1; \
	  printf '%-14s %s\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/bench/$$run.log | tail -n 1)"; \
	  grep -qx 'BENCH PASS' $(BUILD)/bench/$$run.log || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# two margins that pending rows quote, measured on the present RTL: the skew run's largest lag, and the
# gap from the top's last ring read to the estimator's first read after a release
probe-margins: vectors
	SIMULATE="$(call simulate,,ulc_tb)" $(PYTHON) tests/cases/probes/probe_margins.py

# the testbench's own checks against spoilt vectors
test-bench-checks: vectors
	SIMULATE="$(call simulate,,ulc_tb)" $(PYTHON) tests/cases/test_bench_checks.py

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module ulc $(call level_files,ulc)

# lane, synthesis to placement
synth-lane: $(BUILD)/ulc_lane/synth.v
synth-top: $(BUILD)/ulc/synth.v

$(BUILD)/ulc_lane/floorplan.odb: $(BUILD)/ulc_lane/synth.v
$(BUILD)/ulc_lane/pdn.odb: $(BUILD)/ulc_lane/floorplan.odb
$(BUILD)/ulc_lane/scan_swap.odb: $(BUILD)/ulc_lane/pdn.odb
$(BUILD)/ulc_lane/place.odb: $(BUILD)/ulc_lane/scan_swap.odb flow/lane/scan_stitch.tcl

lane-place: $(BUILD)/ulc_lane/place.def

# lane, clock tree to views
$(BUILD)/ulc_lane/cts.odb: $(BUILD)/ulc_lane/place.odb
$(BUILD)/ulc_lane/route.odb: $(BUILD)/ulc_lane/cts.odb

$(BUILD)/ulc_lane/final.odb: $(BUILD)/ulc_lane/route.odb flow/lane/finish.tcl flow/merge_gds.py flow/lane/settings.tcl flow/parasitics.tcl flow/extract.tcl constraints/ulc_lane.sdc
	$(call layout_stage,ulc_lane,finish,finish)

$(BUILD)/ulc_lane/final.def $(BUILD)/ulc_lane/final.spef $(BUILD)/ulc_lane/final.gds: $(BUILD)/ulc_lane/final.odb
	test -f $@

$(BUILD)/ulc_lane/views/ulc_lane_%.lib: $(BUILD)/ulc_lane/final.spef flow/lane/views.tcl flow/lane/settings.tcl
	VIEW_CORNER=$* $(call layout_stage,ulc_lane,views,views_$*)

$(BUILD)/ulc_lane/ulc_lane_blocked.lef $(BUILD)/ulc_lane/ulc_lane.v $(BUILD)/ulc_lane/ulc_lane.spef: $(BUILD)/ulc_lane/views/ulc_lane_typical.lib
	test -f $@

# the abstract with channels from the lane's edge to each pin, cut on the pin's layer
# 0.08 um beside it, so that the top's wires reach the pins without touching the block
$(BUILD)/ulc_lane/views/ulc_lane.lef: $(BUILD)/ulc_lane/ulc_lane_blocked.lef flow/lane/open_pins.py
	$(PYTHON) flow/lane/open_pins.py $< $@ 0.08

# both levels take their parasitics from the same extraction
$(BUILD)/ulc/route.odb $(BUILD)/ulc/eco.odb $(BUILD)/ulc/final.gds: flow/parasitics.tcl flow/extract.tcl

lane: $(BUILD)/ulc_lane/final.gds $(foreach corner,slow typical fast,$(BUILD)/ulc_lane/views/ulc_lane_$(corner).lib) $(BUILD)/ulc_lane/views/ulc_lane.lef

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the recorded figures
SIGNOFF_FLAGS ?=

lane-signoff: lane
	mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run signoff/ulc_lane.toml $(SIGNOFF_FLAGS) -j 8 --out $(BUILD)/signoff/ulc_lane | tee $(BUILD)/signoff/ulc_lane.log

lane-picture: $(BUILD)/ulc_lane/place.def flow/lane/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=runs/ulc_lane_place.png openroad -no_splash -exit flow/lane/picture.tcl > $(BUILD)/ulc_lane/picture.log 2>&1

check-floorplan: $(BUILD)/ulc_lane/place.def
	openroad -no_splash -exit checks/check_floorplan.tcl
	$(PYTHON) tests/cases/test_check_floorplan.py

# landing checks
ci-bench: vectors
	signoff run signoff/$(LEVEL).toml --only lock,design,bench --out $(BUILD)/signoff/$(LEVEL).bench

ci-flow: $(BUILD)/ulc_lane/place.def

ci-equiv: $(BUILD)/ulc_lane/equiv_place/equiv.json

ci-early: $(BUILD)/ulc_lane/place.def $(BUILD)/ulc/synth.v
	signoff run signoff/$(LEVEL).toml --early $(if $(filter ulc_lane,$(LEVEL)),$(BUILD)/ulc_lane/place.def,$(BUILD)/ulc/synth.v) --out $(BUILD)/signoff/$(LEVEL).early

ci-mutants: vectors
	signoff run signoff/ulc.toml --only mutants -j 8 --out $(BUILD)/signoff/ulc.mutants

# A whole build takes about 5 GB and the sign-off folders of both levels about 15 GB more.
SIGNOFF_SPACE_GB ?= 30

# every level from the RTL to GDS, then sign-off of each level, the strip's pin sides, the own checks
# and the hand-off clocks, in one long run; each step goes on after a failed one, every step's verdict
# is written to the gate file, and the run fails unless every step passed and both levels gave
# SIGNOFF PASS
SIGNOFF_GATE := $(BUILD)/signoff/gate.txt
signoff_steps := lane,lane-signoff+top-finish,top-signoff,top-check-edges,own-checks,handoff-clocks
gate_step = $(MAKE) -k $2 && echo "pass $1" >> $(SIGNOFF_GATE) || echo "fail $1" >> $(SIGNOFF_GATE)

signoff: vectors
	$(PYTHON) checks/free_space.py $(BUILD) $(SIGNOFF_SPACE_GB)
	mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_GATE)
	$(call gate_step,lane,lane)
	$(call gate_step,lane-signoff+top-finish,-j 2 lane-signoff top-finish)
	$(call gate_step,top-signoff,top-signoff)
	$(call gate_step,top-check-edges,top-check-edges)
	$(call gate_step,own-checks,own-checks)
	$(call gate_step,handoff-clocks,handoff-clocks HANDOFF=$(BUILD)/checks/handoff)
	$(PYTHON) checks/signoff_gate.py $(SIGNOFF_GATE) $(signoff_steps) $(BUILD)/signoff/ulc_lane.log $(BUILD)/signoff/ulc.log

# the strip's floorplan check on its floorplan and, but for the RU ports' reach to the lane pins, on the
# routed strip, then on a copy of the routed strip with du_valid moved to the north edge, where it must fail
edge_check = TOP_RESULTS=$(TOP_BUILD) CHECK_DB=$1 $(PNR) -threads $(THREADS) -no_splash -exit -log $2 \
  flow/top/check_floorplan.tcl > /dev/null 2>&1

top-check-edges:
	$(call edge_check,$(TOP_BUILD)/pdn.odb,$(TOP_BUILD)/check_edges_floorplan.log) \
	  || { grep fault $(TOP_BUILD)/check_edges_floorplan.log | head -n 20; exit 1; }
	CHECK_ROUTED=1 $(call edge_check,$(TOP_BUILD)/final.odb,$(TOP_BUILD)/check_edges.log) \
	  || { grep fault $(TOP_BUILD)/check_edges.log | head -n 20; exit 1; }
	tail -n 1 $(TOP_BUILD)/check_edges.log
	CHECK_DB=$(TOP_BUILD)/final.odb MOVE_PORT=du_valid MOVED_DB=$(TOP_BUILD)/check_edges_bad.odb \
	  $(call top_run,tests/cases/move_port.tcl,$(TOP_BUILD)/check_edges_bad_db.log)
	! CHECK_ROUTED=1 $(call edge_check,$(TOP_BUILD)/check_edges_bad.odb,$(TOP_BUILD)/check_edges_bad.log)
	grep -q "fault: port du_valid is on the 'north' edge, not the 'east' edge" $(TOP_BUILD)/check_edges_bad.log
	@echo "ok: the edge check fails with du_valid on the north edge"
	rm -f $(TOP_BUILD)/check_edges_bad.odb

# the gate against its bad inputs
test-signoff-gate:
	$(PYTHON) tests/cases/test_signoff_gate.py

# mutants that no bench can tell apart, each proved to change no output of its module
proof-mutants:
	$(PYTHON) tests/cases/proofs/mutant_miter.py --scratch $(BUILD)/proofs ingress_reset_bit ingress_symbol_unreset

# the estimator's mutants, which abc pdr has not decided within the limit: listed misses
proof-mutants-estimator:
	$(PYTHON) tests/cases/proofs/mutant_miter.py --scratch $(BUILD)/proofs --timeout 2400 estimator_held_exponent \
	  estimator_busy estimator_ref_ready

# the same proofs with the mutant's guard removed, where each must find a counterexample
test-proof-mutants:
	$(PYTHON) tests/cases/proofs/test_mutant_miter.py

# coverage of lines and branches over every bench run, at both levels
ci-coverage: vectors
	signoff run signoff/ulc.toml --only coverage --out $(BUILD)/signoff/ulc.coverage
	signoff run signoff/ulc_lane.toml --only coverage --out $(BUILD)/signoff/ulc_lane.coverage

clean:
	rm -rf $(BUILD)/ulc_lane $(BUILD)/ulc $(BUILD)/vectors $(BUILD)/signoff

include flow/handoff/handoff.mk
