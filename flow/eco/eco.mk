# release 1.2: the functional ECO on the routed strip of release 1.1
ECO_SOURCE := $(BUILD)/eco
ECO_BUILD := $(BUILD)/ulc_eco
ECO_PATCH := eco/single.patch
eco_inputs := $(wildcard rtl/*.sv rtl/sim/*.sv model/*.py tb/*.sv tests/cases/*.py) design.json checks/xcheck_tb.sv

.PHONY: eco-source eco-vectors eco-bench eco-synth eco-route eco-finish eco-signoff eco-picture eco-checks

# the patched copy of the RTL, model and bench, which fails when the patch does not apply
eco-source: $(ECO_SOURCE)/.done

$(ECO_SOURCE)/.done: $(ECO_PATCH) flow/eco/relocate.py $(eco_inputs)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests $(ECO_SOURCE)/checks
	cp -r rtl model tb $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	cp checks/xcheck_tb.sv $(ECO_SOURCE)/checks/
	cp design.json $(ECO_SOURCE)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	$(PYTHON) flow/eco/relocate.py $(ECO_SOURCE)
	touch $@

eco-vectors: $(ECO_SOURCE)/build/vectors/.done

$(ECO_SOURCE)/build/vectors/.done: $(ECO_SOURCE)/.done
	mkdir -p $(@D)
	$(PYTHON) $(ECO_SOURCE)/tests/cases/make_vectors.py > $(ECO_SOURCE)/build/vectors.log
	touch $@

eco-bench: eco-vectors
	signoff run signoff/ulc_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ulc_eco.bench

eco-synth: $(ECO_BUILD)/synth.v

# the ECO's cells on the routed strip, then fill, GDS and extraction as in the strip's finish
$(ECO_BUILD)/eco.odb: $(TOP_BUILD)/final.gds $(ECO_BUILD)/synth.v flow/eco/single.tcl flow/top/eco_procs.tcl \
  flow/top/settings.tcl flow/parasitics.tcl flow/extract.tcl constraints/ulc.sdc
	mkdir -p $(@D)
	TOP_RESULTS=$(ECO_BUILD) LANE_VIEWS=$(LANE_VIEWS) LANE_LEF=$(TOP_LANE_LEF) ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
	  ECO_START=$(TOP_BUILD)/final.odb ECO_START_SPEF=$(TOP_BUILD)/final.spef \
	  $(call top_run,flow/eco/single.tcl,$(ECO_BUILD)/eco.log)

eco-route: $(ECO_BUILD)/eco.odb
	@grep -E '^eco:|^(before|after) the eco|^(worst slack|tns)' $(ECO_BUILD)/eco.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds &: $(ECO_BUILD)/eco.odb flow/top/finish.tcl flow/merge_gds.py flow/top/settings.tcl $(LANE_GDS) $(TOP_LANE_LEF)
	TOP_RESULTS=$(ECO_BUILD) LANE_VIEWS=$(LANE_VIEWS) LANE_LEF=$(TOP_LANE_LEF) LANE_GDS=$(LANE_GDS) \
	  $(call top_run,flow/top/finish.tcl,$(ECO_BUILD)/finish.log)

eco-finish: $(ECO_BUILD)/final.gds
	@grep -E '^(tns|wns|worst slack)|^wrote .*gds' $(ECO_BUILD)/finish.log

eco-signoff: $(ECO_BUILD)/final.gds eco-vectors
	mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run signoff/ulc_eco.toml -j $(TOP_ROUTE_THREADS) --out $(BUILD)/signoff/ulc_eco | tee $(BUILD)/signoff/ulc_eco.log

# the own checks read the strip after the ECO and its patched RTL
eco_checks = TOP_BUILD=$(ECO_BUILD) ROUTED_TOP_DB=$(ECO_BUILD)/final.odb ROUTED_TOP_SPEF=$(ECO_BUILD)/final.spef \
  CHECK_DESIGN=$(ECO_SOURCE)/design.json CHECK_XBENCH=$(ECO_SOURCE)/checks/xcheck_tb.sv CHECKS=$(BUILD)/checks/ulc_eco \
  CHECK_TOP_ADDED=$(ECO_BUILD)/scan_added.txt

eco-checks:
	$(MAKE) own-checks $(eco_checks)

# the routed strip after the ECO with its cells marked, and the two places that hold them
ECO_PICTURE ?= runs/ulc_eco.png

eco-picture: $(ECO_BUILD)/eco.odb flow/eco/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_RESULTS=$(ECO_BUILD) LANE_LEF=$(TOP_LANE_LEF) PICTURE=$(ECO_BUILD)/picture.png \
	  openroad -exit flow/eco/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 || { tail -n 5 $(ECO_BUILD)/picture.log; exit 1; }
	$(PYTHON) flow/eco/marks.py $(ECO_BUILD)/picture_marks.txt $(ECO_BUILD)
	convert $(ECO_BUILD)/picture.png -resize 1600x -colors 64 -fill none -stroke red -strokewidth 2 \
	  -draw "$$(cat $(ECO_BUILD)/marks_strip.mvg)" $(ECO_PICTURE)
	convert $(ECO_BUILD)/picture_hub.png -colors 64 -fill none -stroke red -strokewidth 2 \
	  -draw "$$(cat $(ECO_BUILD)/marks_hub.mvg)" -resize 800x -colors 32 $(basename $(ECO_PICTURE))_hub.png
	convert $(ECO_BUILD)/picture_west.png -colors 64 -fill none -stroke red -strokewidth 2 \
	  -draw "$$(cat $(ECO_BUILD)/marks_west.mvg)" -resize 800x -colors 32 $(basename $(ECO_PICTURE))_west.png

# the patched copy against a patch whose context no longer matches, where make must stop
.PHONY: test-eco-patch

test-eco-patch:
	mkdir -p $(BUILD)/eco_bad
	sed '0,/^ /s/^ .*/ a line that is not there/' $(ECO_PATCH) > $(BUILD)/eco_bad/single.patch
	! $(MAKE) -s eco-source ECO_PATCH=$(BUILD)/eco_bad/single.patch ECO_SOURCE=$(BUILD)/eco_bad/copy > $(BUILD)/eco_bad/run.log 2>&1 \
	  || { echo "FAIL: the copy was made from a patch that does not apply"; exit 1; }
	grep -q 'FAILED' $(BUILD)/eco_bad/run.log || { echo "FAIL: no failed hunk reported"; tail -n 5 $(BUILD)/eco_bad/run.log; exit 1; }
	@echo "ok: the patch that does not apply stops the copy"
