TOP_BUILD := $(BUILD)/ulc
LANE_VIEWS := $(BUILD)/ulc_lane/views
TOP_LANE_LEF ?= $(if $(wildcard $(LANE_VIEWS)/ulc_lane.lef),$(LANE_VIEWS)/ulc_lane.lef,$(TOP_BUILD)/lane_early/ulc_lane.lef)
TOP_LANE_LIB ?= $(if $(wildcard $(LANE_VIEWS)/ulc_lane_slow.lib),$(LANE_VIEWS)/ulc_lane_slow.lib,$(TOP_BUILD)/lane_early/ulc_lane_slow.lib)
TOP_PICTURE ?= runs/ulc_place.png

top_layout = $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/place.odb
top_run = $(PNR) -threads $(THREADS) -no_splash -exit -log $2 $1 > /dev/null 2>&1 || { grep -E 'ERROR|Error|fault' $2 | tail -n 20; exit 1; }

.PHONY: top-cells top-floorplan top-place top-check-floorplan top-check-scan top-picture top

# cells of the top's own logic, the lanes as black boxes
top-cells: $(TOP_BUILD)/synth.v
	@grep -E '^(cells|registers|area) ' $(TOP_BUILD)/synth.log
	@grep -E '_ASAP7_|ulc_lane' $(TOP_BUILD)/synth_cells.txt | sort -k1 -n -r | head -n 12

# early lane views from the placed lane, until its own views exist
$(TOP_BUILD)/lane_early/ulc_lane.lef: $(BUILD)/ulc_lane/place.odb flow/top/lane_abstract.tcl flow/top/settings.tcl
	mkdir -p $(@D)
	LANE_LEF=$@ $(call top_run,flow/top/lane_abstract.tcl,$(@D)/lane_abstract.log)

$(TOP_BUILD)/lane_early/ulc_lane_slow.lib: $(BUILD)/ulc_lane/place.odb constraints/ulc_lane.sdc flow/top/lane_timing.tcl flow/top/settings.tcl
	mkdir -p $(@D)
	LANE_LIB=$@ $(call top_run,flow/top/lane_timing.tcl,$(@D)/lane_timing.log)

# layout stages, each from the database of the one before
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_LANE_LEF)
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb $(filter-out none,$(TOP_LANE_LIB))
$(top_layout): export TOP_RESULTS = $(TOP_BUILD)
$(top_layout): export TOP_NETLIST = $(TOP_BUILD)/synth.v
$(top_layout): export LANE_LEF = $(TOP_LANE_LEF)
$(top_layout): export LANE_LIB = $(TOP_LANE_LIB)

top-floorplan: $(TOP_BUILD)/pdn.odb top-check-floorplan

top-place: $(TOP_BUILD)/place.def top-check-scan top-picture
	@grep -E '^(before|warning|cells|tns|wns|worst slack|Design area)' $(TOP_BUILD)/place.log

# checks
top-check-floorplan: $(TOP_BUILD)/pdn.odb flow/top/check_floorplan.tcl
	TOP_RESULTS=$(TOP_BUILD) $(call top_run,flow/top/check_floorplan.tcl,$(TOP_BUILD)/check_floorplan.log)
	@tail -n 1 $(TOP_BUILD)/check_floorplan.log

top-check-scan: $(TOP_BUILD)/place.odb flow/top/check_scan.tcl
	TOP_RESULTS=$(TOP_BUILD) $(call top_run,flow/top/check_scan.tcl,$(TOP_BUILD)/check_scan.log)
	@tail -n 1 $(TOP_BUILD)/check_scan.log

# picture of the placed strip
top-picture: $(TOP_PICTURE)

$(TOP_PICTURE): $(TOP_BUILD)/place.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_RESULTS=$(TOP_BUILD) LANE_LEF=$(TOP_LANE_LEF) PICTURE=$@ \
	  openroad -exit flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail -n 5 $(TOP_BUILD)/picture.log; exit 1; }

top: top-floorplan top-place

# clock tree, routing and finish, which need the lane's own views
TOP_ROUTE_THREADS ?= 8
TOP_ROUTED_PICTURE ?= runs/ulc_route.png
LANE_GDS ?= $(BUILD)/ulc_lane/final.gds
top_late = $(TOP_BUILD)/cts.odb $(TOP_BUILD)/route.odb $(TOP_BUILD)/eco.odb

.PHONY: top-cts top-global-route top-route top-finish top-routed-picture top-slack top-signoff

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb $(LANE_VIEWS)/ulc_lane_slow.lib $(LANE_VIEWS)/ulc_lane_fast.lib
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/cts.odb
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb flow/top/eco_procs.tcl
$(top_late): export TOP_RESULTS = $(TOP_BUILD)
$(top_late): export LANE_VIEWS := $(LANE_VIEWS)
$(top_late): export LANE_LEF = $(TOP_LANE_LEF)
$(TOP_BUILD)/route.odb $(TOP_BUILD)/eco.odb: export ROUTE_THREADS = $(TOP_ROUTE_THREADS)

top-cts: $(TOP_BUILD)/cts.odb
	@grep -E '^(before|after)|^(tns|wns|worst slack)|CTS-0901' $(TOP_BUILD)/cts.log

# global route alone, to judge a change before detailed routing
top-global-route: $(TOP_BUILD)/cts.odb
	TOP_RESULTS=$(TOP_BUILD) LANE_VIEWS=$(LANE_VIEWS) ROUTE_THREADS=$(TOP_ROUTE_THREADS) TOP_ROUTE_STOP=global \
	  $(call top_run,flow/top/route.tcl,$(TOP_BUILD)/groute.log)
	@grep -E '^(at global|after)|^(tns|worst slack)|GRT-901[01]' $(TOP_BUILD)/groute.log

top-route: $(TOP_BUILD)/route.odb
	@grep -E '^(tns|worst slack)|DRT-9910|Number of violations' $(TOP_BUILD)/route.log | tail -n 4

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds &: $(TOP_BUILD)/eco.odb flow/top/finish.tcl flow/merge_gds.py flow/top/settings.tcl $(LANE_GDS) $(TOP_LANE_LEF)
	TOP_RESULTS=$(TOP_BUILD) LANE_VIEWS=$(LANE_VIEWS) LANE_LEF=$(TOP_LANE_LEF) LANE_GDS=$(LANE_GDS) \
	  $(call top_run,flow/top/finish.tcl,$(TOP_BUILD)/finish.log)

top-finish: $(TOP_BUILD)/final.gds
	@grep -E '^(tns|wns|worst slack)|^wrote .*gds' $(TOP_BUILD)/finish.log

# pictures of the routed strip, one small enough for the README
top-routed-picture: $(TOP_ROUTED_PICTURE)

$(TOP_ROUTED_PICTURE): $(TOP_BUILD)/route.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_RESULTS=$(TOP_BUILD) LANE_LEF=$(TOP_LANE_LEF) PICTURE=$@ PICTURE_DEF=$(TOP_BUILD)/route.def \
	  openroad -exit flow/top/picture.tcl > $(TOP_BUILD)/routed_picture.log 2>&1 || { tail -n 5 $(TOP_BUILD)/routed_picture.log; exit 1; }
	convert $@ -resize 1600x -colors 64 $(basename $@)_small.png

# sign-off of the strip: slack and limits between layouts, and the whole run
top-slack: $(TOP_BUILD)/final.gds
	signoff run signoff/ulc.toml --only slack,electrical -j $(TOP_ROUTE_THREADS) --out $(BUILD)/signoff/ulc.slack

top-signoff: $(TOP_BUILD)/final.gds
	mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run signoff/ulc.toml $(SIGNOFF_FLAGS) -j $(TOP_ROUTE_THREADS) --out $(BUILD)/signoff/ulc | tee $(BUILD)/signoff/ulc.log
