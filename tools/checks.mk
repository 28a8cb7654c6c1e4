# own checks, see doc/checks.rst
# They read what the flows have built and fail when it is missing, so they name no flow output as a
# prerequisite, which would start the flow.
CHECKS := $(BUILD)/checks
CHECK_TOP_NETLIST ?= $(CHECKS)/ulc_place.v
CHECK_LANE_NETLIST ?= $(BUILD)/ulc_lane/place.v
scan_simulate = $(SIM) sim -nospecify --top scan_flush_tb --seed $(SEED)
xcheck_simulate = $(SIM) sim --top xcheck_tb --seed $(SEED)
lane_bench_simulate = $(SIM) sim --top ulc_lane_tb --seed $(SEED)
check_router = $(PNR) -threads $(THREADS) -no_splash -exit

# the top's netlist and the estimated parasitics of both levels before routing
check_placed_inputs = mkdir -p $(CHECKS)/flat && \
  TOP_DB=$(TOP_BUILD)/place.odb TOP_NETLIST=$(CHECKS)/ulc_place.v \
    $(call top_run,checks/write_top_netlist.tcl,$(CHECKS)/write_top_netlist.log) && \
  CHECK_DB=$(BUILD)/ulc_lane/place.odb CHECK_SPEF=$(CHECKS)/flat/ulc_lane_place.spef \
    $(call top_run,checks/estimate_spef.tcl,$(CHECKS)/flat/estimate_lane.log) && \
  CHECK_DB=$(TOP_BUILD)/place.odb CHECK_SPEF=$(CHECKS)/flat/ulc_place.spef LANE_LIB=$(TOP_LANE_LIB) \
    $(call top_run,checks/estimate_spef.tcl,$(CHECKS)/flat/estimate_top.log)

.PHONY: check-placed-inputs check-scan-flush check-xcheck check-vt-share check-outline check-flat-timing \
  check-routed-inputs check-flat-timing-routed test-flat-timing-routed test-checks test-lane-bench

check-placed-inputs:
	$(check_placed_inputs)

check-scan-flush: check-placed-inputs
	SIMULATE="$(scan_simulate)" LANE_NETLIST=$(CHECK_LANE_NETLIST) $(PYTHON) checks/scan_flush.py lane
	SIMULATE="$(scan_simulate)" LANE_NETLIST=$(CHECK_LANE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  $(PYTHON) checks/scan_flush.py strip

CHECK_DESIGN ?= design.json
CHECK_XBENCH ?= checks/xcheck_tb.sv

check-xcheck:
	SIMULATE="$(xcheck_simulate)" $(PYTHON) checks/xcheck.py --design $(CHECK_DESIGN) --bench $(CHECK_XBENCH) --scratch $(CHECKS)/xcheck

check-vt-share: check-placed-inputs
	LANE_NETLIST=$(BUILD)/ulc_lane/ulc_lane.v TOP_NETLIST=$(CHECK_TOP_NETLIST) $(PYTHON) checks/vt_share.py

check-outline:
	CHECK_LEVEL=lane openroad -no_splash -exit checks/check_outline.tcl
	CHECK_LEVEL=top LANE_LEF=$(TOP_LANE_LEF) openroad -no_splash -exit checks/check_outline.tcl

# flat timing of the placed strip, until both levels are routed
check-flat-timing: check-placed-inputs
	ROUTER="$(check_router)" CLOCKS=ideal TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECKS)/flat/ulc_place.spef \
	  LANE_NETLIST=$(BUILD)/ulc_lane/place.v LANE_SPEF=$(CHECKS)/flat/ulc_lane_place.spef \
	  LANE_VIEW_SLOW=$(TOP_LANE_LIB) $(PYTHON) checks/flat_timing.py

# flat timing of the routed strip, which may read the routed levels of another build
ROUTED_BUILD ?= $(BUILD)
ROUTED_TOP_DB ?= $(ROUTED_BUILD)/ulc/final.odb
ROUTED_TOP_SPEF ?= $(ROUTED_BUILD)/ulc/final.spef
ROUTED_LANE_NETLIST ?= $(ROUTED_BUILD)/ulc_lane/ulc_lane.v
ROUTED_LANE_SPEF_SLOW ?= $(ROUTED_BUILD)/ulc_lane/final.spef
ROUTED_LANE_SPEF_FAST ?= $(ROUTED_BUILD)/ulc_lane/final.spef
ROUTED_LANE_VIEW_SLOW ?= $(ROUTED_BUILD)/ulc_lane/views/ulc_lane_slow.lib
ROUTED_LANE_VIEW_FAST ?= $(ROUTED_BUILD)/ulc_lane/views/ulc_lane_fast.lib
CHECK_ROUTED_NETLIST ?= $(CHECKS)/ulc_route.v
routed_inputs = ROUTER="$(check_router)" CLOCKS=propagated TOP_DB=$(ROUTED_TOP_DB) TOP_NETLIST=$(CHECK_ROUTED_NETLIST) \
  TOP_SPEF=$(ROUTED_TOP_SPEF) LANE_NETLIST=$(ROUTED_LANE_NETLIST)

check-routed-inputs:
	mkdir -p $(CHECKS)/flat_routed
	TOP_DB=$(ROUTED_TOP_DB) TOP_NETLIST=$(CHECK_ROUTED_NETLIST) \
	  $(call top_run,checks/write_top_netlist.tcl,$(CHECKS)/flat_routed/write_top_netlist.log)

check-flat-timing-routed: check-routed-inputs
	$(routed_inputs) LANE_SPEF_SLOW=$(ROUTED_LANE_SPEF_SLOW) LANE_SPEF_FAST=$(ROUTED_LANE_SPEF_FAST) \
	  LANE_VIEW_SLOW=$(ROUTED_LANE_VIEW_SLOW) LANE_VIEW_FAST=$(ROUTED_LANE_VIEW_FAST) SCRATCH=$(CHECKS)/flat_routed \
	  $(PYTHON) checks/flat_timing.py

test-flat-timing-routed: check-routed-inputs
	$(routed_inputs) LANE_SPEF=$(ROUTED_LANE_SPEF_SLOW) SCRATCH=$(CHECKS)/flat_routed_cases \
	  $(PYTHON) tests/cases/test_flat_timing.py

# the lane's own bench on the RTL and on the mutants that only it catches
test-lane-bench:
	SIMULATE="$(lane_bench_simulate)" SCRATCH=$(CHECKS)/lane_bench_cases $(PYTHON) tests/cases/test_lane_bench.py

# each check against its bad inputs
test-checks: check-placed-inputs
	SIMULATE="$(scan_simulate)" TOP_NETLIST=$(CHECK_TOP_NETLIST) $(PYTHON) tests/cases/test_scan_flush.py
	SIMULATE="$(xcheck_simulate)" $(PYTHON) tests/cases/test_xcheck.py
	TOP_NETLIST=$(CHECK_TOP_NETLIST) $(PYTHON) tests/cases/test_vt_share.py
	LANE_LEF=$(TOP_LANE_LEF) $(PYTHON) tests/cases/test_check_outline.py
	ROUTER="$(check_router)" TOP_NETLIST=$(CHECK_TOP_NETLIST) $(PYTHON) tests/cases/test_flat_timing.py
	$(MAKE) test-wells

# the own checks on the routed levels, for the whole sign-off run
ROUTED_LANE_SCAN_NETLIST ?= $(BUILD)/ulc_lane/ulc_lane.v

.PHONY: own-checks check-scan-flush-routed check-vt-share-routed check-outline-routed check-wells-routed test-wells

own-checks: check-scan-flush-routed check-vt-share-routed check-xcheck check-outline-routed check-flat-timing-routed \
  check-wells-routed check-equiv-routed

# equivalence of the routed lane's netlist, with its scan chains, clock tree and repair buffers, with
# the RTL in functional mode; its bad input leaves scan_en free, where the chains' first flops take
# scan_in and the proof must end not equivalent
ROUTED_LANE_NETLIST ?= $(BUILD)/ulc_lane/ulc_lane.v
equiv_functional := scan_en: 0, test_mode: 0
equiv_scan_free := test_mode: 0
# $(call equiv_routed,FOLDER,CONSTANTS): CONSTANTS names the variable that holds them
equiv_routed = test -s $(ROUTED_LANE_NETLIST) || { echo "FAIL: $(ROUTED_LANE_NETLIST) is missing or empty"; exit 1; }; \
  mkdir -p $(BUILD)/ulc_lane/$1 && SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_CONSTANTS="$($2)" \
  tools/equiv.sh ulc_lane $(call level_config,ulc_lane) $(ROUTED_LANE_NETLIST) $1 > $(BUILD)/ulc_lane/$1/run.log 2>&1

.PHONY: check-equiv-routed test-equiv-routed

check-equiv-routed:
	$(call equiv_routed,equiv_route,equiv_functional) || { tail -n 20 $(BUILD)/ulc_lane/equiv_route/run.log; exit 1; }
	grep -h Verdict $(BUILD)/ulc_lane/equiv_route/run.log

test-equiv-routed:
	$(call equiv_routed,equiv_route_free,equiv_scan_free) \
	  && { echo "FAIL: equivalent with scan_en free"; exit 1; } || true
	grep -q 'Verdict: NOT-EQUIVALENT' $(BUILD)/ulc_lane/equiv_route_free/run.log \
	  || { echo "FAIL: no verdict of not equivalent with scan_en free"; exit 1; }
	@echo "ok: not equivalent with scan_en free"

# the chains that an ECO's flops joined, as its stage wrote them
CHECK_TOP_ADDED ?=

check-scan-flush-routed: check-routed-inputs
	SIMULATE="$(scan_simulate)" LANE_NETLIST=$(ROUTED_LANE_SCAN_NETLIST) SCRATCH=$(CHECKS) $(PYTHON) checks/scan_flush.py lane
	SIMULATE="$(scan_simulate)" LANE_NETLIST=$(ROUTED_LANE_SCAN_NETLIST) TOP_NETLIST=$(CHECK_ROUTED_NETLIST) \
	  TOP_ADDED=$(CHECK_TOP_ADDED) SCRATCH=$(CHECKS) $(PYTHON) checks/scan_flush.py strip

check-vt-share-routed: check-routed-inputs
	LANE_NETLIST=$(ROUTED_LANE_SCAN_NETLIST) TOP_NETLIST=$(CHECK_ROUTED_NETLIST) $(PYTHON) checks/vt_share.py

check-outline-routed:
	CHECK_LEVEL=lane LANE_DEF=$(BUILD)/ulc_lane/final.def openroad -no_splash -exit checks/check_outline.tcl
	CHECK_LEVEL=top TOP_DEF=$(TOP_BUILD)/final.def LANE_LEF=$(TOP_LANE_LEF) openroad -no_splash -exit checks/check_outline.tcl

# every n-well of the routed lane and strip reaches a tap (Own checks, Wells)
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-wells-routed:
	$(LAYOUT_PYTHON) checks/check_wells.py $(BUILD)/ulc_lane/final.gds
	$(LAYOUT_PYTHON) checks/check_wells.py $(TOP_BUILD)/final.gds

test-wells:
	LANE_GDS=$(BUILD)/ulc_lane/final.gds SCRATCH=$(CHECKS)/wells_cases $(LAYOUT_PYTHON) tests/cases/test_check_wells.py
