include tools/tools.mk

BUILD ?= build/flow
SIGNOFF ?= signoff
STAGE = python3 scripts/stage.py
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := constraints/drsd.sdc
SETUP := flow/setup.tcl $(SDC)
export FLOW_BUILD := $(BUILD)

.PHONY: all synth floorplan place early check-floorplan eqcheck bench ci

all: place

# SYNTHESIS
synth:
	@mkdir -p $(BUILD)/synth
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $(BUILD)/synth/files.f
	$(STAGE) $(BUILD)/synth/stamp --inputs $(BUILD)/synth/files.f $(RTL) tools/synth.tcl $(SDC) \
	    --outputs $(BUILD)/synth/drsd.v $(BUILD)/synth/reference.v --log $(BUILD)/synth/log.txt \
	    -- $(SYNTHESIZE) $(BUILD)/synth $(BUILD)/synth/files.f $(SDC)

# FLOORPLAN, GRID AND SCAN FLIP-FLOPS
floorplan: synth
	$(STAGE) $(BUILD)/floorplan/stamp --inputs $(BUILD)/synth/drsd.v $(SETUP) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
	    --outputs $(BUILD)/floorplan/floorplan.odb --log $(BUILD)/floorplan/log.txt \
	    -- $(LAYOUT) flow/floorplan.tcl

# PLACEMENT
place: floorplan
	$(STAGE) $(BUILD)/place/stamp --inputs $(BUILD)/floorplan/floorplan.odb $(SETUP) flow/place.tcl \
	    --outputs $(BUILD)/place/placed.def $(BUILD)/place/placed.v --log $(BUILD)/place/log.txt \
	    -- $(LAYOUT) flow/place.tcl

# CHECKS
eqcheck: place
	$(STAGE) $(BUILD)/eqcheck.stamp --inputs $(BUILD)/place/placed.v $(BUILD)/synth/files.f $(BUILD)/synth/stages $(RTL) tools/eqcheck.sh \
	    --outputs $(BUILD)/eqcheck/report.json --log $(BUILD)/eqcheck.log \
	    -- $(EQUIVALENCE) $(BUILD)/place/placed.v $(BUILD)/synth/files.f $(BUILD)/synth/stages $(BUILD)/eqcheck

early: place
	$(SIGNOFF) run signoff/drsd.toml --early $(BUILD)/place/placed.def

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(BUILD)/place/placed.def --layers flow/floorplan.tcl flow/place.tcl

bench:
	$(SIGNOFF) run signoff/drsd.toml --only lock,design,bench

# Every step runs, and any failure fails ci.
ci:
	$(MAKE) -k bench place eqcheck early check-floorplan
