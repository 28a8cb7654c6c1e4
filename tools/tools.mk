SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
THREADS ?= 4
SEED ?= 1
BUILD ?= build

level_flow = flow/$(if $(filter ulc,$1),top,lane)
level_config = $(if $(filter ulc,$1),design.json,designs/$1.json)
level_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call level_config,$1) 2>/dev/null)

# synthesis of a level
.SECONDEXPANSION:
$(BUILD)/%/synth.v: tools/synth.tcl constraints/%.sdc $$(call level_config,$$*) $$(call level_files,$$*)
	mkdir -p $(@D)
	$(SYNTH) --run-record $(@D)/synth.run.json tools/synth.tcl $* $(call level_config,$*) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^registers|^area|worst slack' $(@D)/synth.log

# a layout stage of a level, which reads the database of the stage before
$(BUILD)/%.odb: $$(call level_flow,$$(*D))/$$(*F).tcl $$(call level_flow,$$(*D))/settings.tcl constraints/$$(*D).sdc
	$(PNR) -threads $(THREADS) -no_splash -exit -log $(basename $@).log $< > /dev/null 2>&1 || { grep -E 'ERROR|Error' $(basename $@).log | tail -n 5; exit 1; }

$(BUILD)/%/place.def: $(BUILD)/%/place.odb
	test -f $@

# simulation: $(call simulate,FILES,TOP,PLUSARGS)
simulate = $(SIM) sim $1 --top $2 --seed $(SEED) $3

# equivalence of a level's netlist with its RTL
$(BUILD)/%/equiv/equiv.json: $(BUILD)/%/synth.v tools/equiv.sh
	mkdir -p $(@D)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh $* $(call level_config,$*) > $(@D)/run.log 2>&1 || { tail -n 20 $(@D)/run.log; exit 1; }
	grep -h Verdict $(@D)/run.log

# equivalence of a job file: $(call prove,JOB)
prove = $(EQUIV) --config $1

# every tool that the flow calls must be installed
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff openroad verilator klayout; do \
	  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "missing: the ASAP7 platform under FLOW_HOME"; exit 1; }

# equivalence of a level's placed netlist, with its scan chains, with the RTL
$(BUILD)/%/equiv_place/equiv.json: $(BUILD)/%/place.def $(BUILD)/%/synth.v tools/equiv.sh
	mkdir -p $(@D)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh $* $(call level_config,$*) $(BUILD)/$*/place.v > $(@D)/run.log 2>&1 || { tail -n 20 $(@D)/run.log; exit 1; }
	grep -h Verdict $(@D)/run.log

# a layout stage whose database is named apart from its script: $(call layout_stage,LEVEL,SCRIPT,LOG)
layout_stage = $(PNR) -threads $(THREADS) -no_splash -exit -log $(BUILD)/$1/$3.log $(call level_flow,$1)/$2.tcl > /dev/null 2>&1 || { grep -E 'ERROR|Error' $(BUILD)/$1/$3.log | tail -n 5; exit 1; }
