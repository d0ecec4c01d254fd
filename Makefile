include tools/tools.mk

BUILD ?= build/flow
SIGNOFF ?= signoff
STAGE = python3 scripts/stage.py
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := constraints/drsd.sdc
SETUP := flow/setup.tcl $(SDC)
export FLOW_BUILD := $(BUILD)

.PHONY: all synth floorplan place cts route gds image clock-report signoff handoff early check-floorplan check-floorplan-broken equivalence bench ci scan-checks tools-present

all: gds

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
	$(STAGE) $(BUILD)/place/stamp --inputs $(BUILD)/floorplan/floorplan.odb $(SETUP) flow/place.tcl flow/scan_stitch.tcl \
	    --outputs $(BUILD)/place/placed.def $(BUILD)/place/placed.v $(BUILD)/place/scan_chains.txt --log $(BUILD)/place/log.txt \
	    -- $(LAYOUT) flow/place.tcl

# CLOCK TREE AND TIMING REPAIR
cts: place
	$(STAGE) $(BUILD)/cts/stamp --inputs $(BUILD)/place/placed.odb $(SETUP) flow/cts.tcl \
	    --outputs $(BUILD)/cts/cts.odb --log $(BUILD)/cts/log.txt \
	    -- $(LAYOUT) flow/cts.tcl

# ROUTING, FILL AND FINAL VIEWS
route: cts
	$(STAGE) $(BUILD)/route/stamp --inputs $(BUILD)/cts/cts.odb $(SETUP) flow/route.tcl \
	    --outputs $(BUILD)/final/drsd.def $(BUILD)/final/drsd.v $(BUILD)/final/drsd.odb --log $(BUILD)/route/log.txt \
	    -- $(LAYOUT) flow/route.tcl

# GDS from the final DEF, the kit's cell layouts and its layer map
gds: route
	$(STAGE) $(BUILD)/final/gds.stamp --inputs $(BUILD)/final/drsd.def scripts/merge_gds.py \
	    --outputs $(BUILD)/final/drsd.gds --log $(BUILD)/final/gds.log \
	    -- python3 scripts/merge_gds.py $(BUILD)/final/drsd.def $(BUILD)/final/drsd.gds

image: route
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -no_init scripts/layout_image.tcl

clock-report: route
	$(LAYOUT) scripts/clock_report.tcl

# SIGN-OFF
# A clean checkout builds to GDS first; the sign-off configuration reads build/flow. Our own
# floorplan and clock checks run on the final layout after the command, and any failure fails.
signoff:
	$(MAKE) BUILD=build/flow gds
	status=0; \
	$(SIGNOFF) run signoff/drsd.toml --out build/flow/signoff || status=1; \
	python3 scripts/check_floorplan.py --def build/flow/final/drsd.def --layers flow/floorplan.tcl flow/place.tcl flow/cts.tcl flow/route.tcl || status=1; \
	$(MAKE) BUILD=build/flow clock-report || status=1; \
	$(MAKE) BUILD=build/flow scan-flush SCAN_NETLIST=build/flow/final/drsd.v || status=1; \
	$(MAKE) BUILD=build/flow four-state || status=1; \
	exit $$status

# HAND-OFF VIEWS
handoff: route gds
	$(STAGE) $(BUILD)/handoff/stamp --inputs $(BUILD)/final/drsd.odb $(BUILD)/final/drsd.gds $(SETUP) flow/handoff.tcl \
	    --outputs $(BUILD)/handoff/drsd.lef --log $(BUILD)/handoff/log.txt \
	    -- $(LAYOUT) flow/handoff.tcl
	for corner in slow fast; do \
	    env FLOW_CORNER=$$corner $(LAYOUT) flow/timing_model.tcl > $(BUILD)/handoff/$$corner.log || exit 1; \
	done

# CHECKS
equivalence: place
	$(STAGE) $(BUILD)/equivalence.stamp --inputs $(BUILD)/place/placed.v $(BUILD)/synth/files.f $(BUILD)/synth/stages $(RTL) $(EQUIVALENCE_SCRIPT) \
	    --outputs $(BUILD)/equivalence/report.json --log $(BUILD)/equivalence.log \
	    -- $(EQUIVALENCE) $(BUILD)/place/placed.v $(BUILD)/synth/files.f $(BUILD)/synth/stages $(BUILD)/equivalence

early: place
	$(SIGNOFF) run signoff/drsd.toml --early $(BUILD)/place/placed.def

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(BUILD)/place/placed.def --layers flow/floorplan.tcl flow/place.tcl

# The rules must fail on a placement whose cells are all SLVT.
check-floorplan-broken: place
	sed -e 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(BUILD)/place/placed.def > $(BUILD)/place/all_slvt.def
	@if python3 scripts/check_floorplan.py --def $(BUILD)/place/all_slvt.def --layers flow/floorplan.tcl flow/place.tcl \
	    > $(BUILD)/place/all_slvt.log 2>&1; then echo "check-floorplan-broken: an all-SLVT placement passed"; exit 1; fi
	grep "^FAIL slvt_share" $(BUILD)/place/all_slvt.log

bench:
	$(SIGNOFF) run signoff/drsd.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff_function

# Every step runs, and any failure fails ci.
ci:
	$(MAKE) -k -j 2 bench scan-checks

scan-checks:
	$(MAKE) -k tools-present place equivalence early check-floorplan check-floorplan-broken scan-flush scan-flush-broken four-state four-state-broken

# Kept last, so that the scan targets don't become the default goal.
include flow/scan.mk

# Every tool that the flow calls must be installed; a missing one fails here, not later as a skipped step.
tools-present:
	@for tool in $(REQUIRED_TOOLS) signoff verilator python3; do \
	    command -v $$tool > /dev/null || { echo "tools-present: $$tool is not installed"; exit 1; }; \
	done
