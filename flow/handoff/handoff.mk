# views of the routed strip for the multiplexer
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The layout's outputs are named by their full path, which no layout rule matches, so that the
# views never start the layout; make stops if one is missing.
HANDOFF_SOURCE ?= $(abspath $(BUILD))
# the strip that ships
HANDOFF_TOP := $(HANDOFF_SOURCE)/ulc
HANDOFF_LANE := $(HANDOFF_SOURCE)/ulc_lane

handoff_libs := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ulc_$(corner).lib)
handoff_sdcs := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/ulc_$(mode).sdc)
handoff_lane := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ulc_lane_$(corner).lib) \
  $(addprefix $(HANDOFF)/ulc_lane,.lef .v .spef)
handoff_views := $(addprefix $(HANDOFF)/ulc,.gds .lef .v .spef) $(handoff_libs) $(handoff_sdcs) $(handoff_lane)
handoff_scripts := flow/handoff/settings.tcl flow/top/settings.tcl

# $(call handoff_run,SCRIPT,LOG)
handoff_run = TOP_RESULTS=$(HANDOFF_TOP) LANE_VIEWS=$(HANDOFF_LANE)/views HANDOFF=$(HANDOFF) \
  $(PNR) -threads $(THREADS) -no_splash -exit -log $(HANDOFF)/work/$2.log flow/handoff/$1.tcl > /dev/null 2>&1 \
  || { grep -E 'ERROR|Error' $(HANDOFF)/work/$2.log | tail -n 5; exit 1; }

.PHONY: handoff

handoff: $(handoff_views)
	@for corner in $(HANDOFF_CORNERS); do \
	  printf '%-8s ' $$corner; grep -h '^worst slack' $(HANDOFF)/work/views_$$corner.log | paste -s -d ' '; \
	done

$(HANDOFF)/ulc.gds: $(HANDOFF_TOP)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ulc.spef: $(HANDOFF_TOP)/final.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ulc.v $(HANDOFF)/work/ulc_blocked.lef &: $(HANDOFF_TOP)/final.odb flow/handoff/abstract.tcl $(handoff_scripts)
	mkdir -p $(HANDOFF)/work
	$(call handoff_run,abstract,abstract)

# pins opened from the edge on their own layer, 0.08 um wider on each side, as in the lane's abstract
$(HANDOFF)/ulc.lef: $(HANDOFF)/work/ulc_blocked.lef flow/lane/open_pins.py
	$(PYTHON) flow/lane/open_pins.py $< $@ 0.08

$(handoff_libs): $(HANDOFF)/ulc_%.lib: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_LANE)/views/ulc_lane_%.lib \
  flow/handoff/views.tcl $(handoff_scripts) constraints/ulc.sdc
	mkdir -p $(HANDOFF)/work
	VIEW_CORNER=$* $(call handoff_run,views,views_$*)

$(handoff_sdcs): $(HANDOFF)/ulc_%.sdc: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef flow/handoff/constraints.tcl \
  $(handoff_scripts) constraints/ulc.sdc constraints/ulc_shift.sdc
	mkdir -p $(HANDOFF)/work
	HANDOFF_MODE=$* $(call handoff_run,constraints,constraints_$*)

# the lane's own views, beside the strip's
$(HANDOFF)/ulc_lane_%.lib: $(HANDOFF_LANE)/views/ulc_lane_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ulc_lane.lef: $(HANDOFF_LANE)/views/ulc_lane.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ulc_lane.v $(HANDOFF)/ulc_lane.spef: $(HANDOFF)/%: $(HANDOFF_LANE)/%
	mkdir -p $(@D)
	cp $< $@

# clock arrival at the port registers at each corner, for the integration notes
handoff_clocks := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/clocks_$(corner).txt)

.PHONY: handoff-clocks handoff-doc

handoff-clocks: $(handoff_clocks)
	@for corner in $(HANDOFF_CORNERS); do echo "== $$corner"; cat $(HANDOFF)/work/clocks_$$corner.txt; done
	@echo "== the lane's own tree at 20 ps of slew on its clock pin"
	@$(PYTHON) flow/handoff/lane_tree.py 20 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/views/ulc_lane_$(corner).lib)

$(handoff_clocks): $(HANDOFF)/work/clocks_%.txt: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef \
  $(HANDOFF_LANE)/views/ulc_lane_%.lib $(HANDOFF)/ulc_func.sdc flow/handoff/clocks.tcl $(handoff_scripts) constraints/ulc.sdc
	mkdir -p $(@D)
	VIEW_CORNER=$* $(call handoff_run,clocks,clocks_$*)

# the pin tables of the integration notes, which are committed
handoff-doc: doc/integration_pins.rst

doc/integration_pins.rst: $(HANDOFF)/ulc.lef flow/handoff/pin_table.py
	$(PYTHON) flow/handoff/pin_table.py $< $@

# read-back checks of the views, and each check against its bad inputs
.PHONY: handoff-check test-handoff-checks

handoff_check_env = HANDOFF=$(HANDOFF) TOP_RESULTS=$(HANDOFF_TOP) TOP_DEF=$(HANDOFF_TOP)/final.def \
  LANE_VIEWS=$(HANDOFF_LANE)/views LANE_RESULTS=$(HANDOFF_LANE) LANE_LEF=$(HANDOFF)/ulc_lane.lef ROUTER="$(check_router)"
TIMER ?= sta

handoff-check: handoff
	@mkdir -p $(CHECKS); status=0; \
	$(handoff_check_env) $(PYTHON) checks/check_lef.py $(HANDOFF)/ulc.lef || status=1; \
	$(handoff_check_env) SCRATCH=$(CHECKS)/liberty $(PYTHON) checks/check_liberty.py || status=1; \
	$(handoff_check_env) SCRATCH=$(CHECKS)/liberty_lane $(PYTHON) checks/check_liberty.py --level ulc_lane || status=1; \
	for mode in $(HANDOFF_MODES); do \
	  CHECK_SDC=$(HANDOFF)/ulc_$$mode.sdc STRIP_NETLIST=$(HANDOFF)/ulc.v LANE_LIB=$(HANDOFF)/ulc_lane_slow.lib \
	    $(TIMER) -no_splash -exit checks/check_sdc.tcl > $(CHECKS)/sdc_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|Error)|^  ' $(CHECKS)/sdc_$$mode.log || { echo "FAIL sdc $$mode: no verdict"; status=1; }; \
	done; \
	exit $$status

test-handoff-checks: handoff
	$(handoff_check_env) $(PYTHON) tests/cases/test_check_lef.py
	$(handoff_check_env) $(PYTHON) tests/cases/test_check_liberty.py
	$(handoff_check_env) TIMER="$(TIMER)" $(PYTHON) tests/cases/test_check_sdc.py
	HANDOFF=$(HANDOFF) SCRATCH=$(CHECKS)/lib_diff_cases $(PYTHON) tests/cases/test_lib_diff.py
