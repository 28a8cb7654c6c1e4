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
