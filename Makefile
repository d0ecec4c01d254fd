include tools/tools.mk

BUILD ?= build/flow
DESIGN ?= design.json
SIGNOFF ?= signoff
STAGE = python3 scripts/stage.py
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
SDC := constraints/drsd.sdc
SETUP := flow/setup.tcl $(SDC)
export FLOW_BUILD := $(BUILD)

.PHONY: skip-mutants eco-1.1 hold-buffers status-crossing-unit status-crossing-unit-broken power-up power-up-broken m1-unit m1-unit-broken m1-mutants m1-mutants-broken m1-layers m1-layers-broken m1-picture handoff-views handoff-m1 own-checks-m1 eco-m1 bench-m1 m1-start m1-start-broken m1-binding-broken m1-cone m1-route final-m1 all synth outline-def floorplan eco eco-route port-compare port-compare-broken signoff-builds base-gds final-drop bench-final pin-identity pin-identity-broken own-checks handoff-all place cts route gds image clock-report signoff handoff early check-floorplan check-floorplan-broken equivalence bench ci scan-checks tools-present

all: gds

# SYNTHESIS
synth:
	@mkdir -p $(BUILD)/synth
	@python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN)'))['files']))" > $(BUILD)/synth/files.f
	$(STAGE) $(BUILD)/synth/stamp --inputs $(BUILD)/synth/files.f $(RTL) tools/synth.tcl $(SDC) \
	    --outputs $(BUILD)/synth/drsd.v $(BUILD)/synth/reference.v --log $(BUILD)/synth/log.txt \
	    -- $(SYNTHESIZE) $(BUILD)/synth $(BUILD)/synth/files.f $(SDC)

# FLOORPLAN, GRID AND SCAN FLIP-FLOPS
floorplan: synth
	$(STAGE) $(BUILD)/floorplan/stamp --inputs $(BUILD)/synth/drsd.v $(SETUP) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(OUTLINE_DEF) \
	    --outputs $(BUILD)/floorplan/floorplan.odb --log $(BUILD)/floorplan/log.txt \
	    -- $(LAYOUT) flow/floorplan.tcl

# OUTLINE AND PINS
# The committed outline-and-pin DEF is written here: the floorplan derives the outline and
# places the pins once, and the file keeps the die, rows, tracks and pins for both revisions.
OUTLINE_DEF := flow/drsd_outline.def
outline-def: synth
	mkdir -p $(BUILD)/outline
	env FLOW_DERIVE_OUTLINE=1 FLOW_BUILD=$(BUILD)/outline FLOW_NETLIST=$(BUILD)/synth/drsd.v \
	    $(LAYOUT) flow/floorplan.tcl > $(BUILD)/outline/log.txt 2>&1 || { tail -20 $(BUILD)/outline/log.txt; exit 1; }
	python3 scripts/outline_def.py $(BUILD)/outline/floorplan/outline_full.def $(OUTLINE_DEF) \
	    --source "the derived floorplan of flow/floorplan.tcl (make outline-def)"

# PLACEMENT
place: floorplan
	$(STAGE) $(BUILD)/place/stamp --inputs $(BUILD)/floorplan/floorplan.odb $(SETUP) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_plan.txt \
	    --outputs $(BUILD)/place/placed.def $(BUILD)/place/placed.v $(BUILD)/place/scan_chains.txt --log $(BUILD)/place/log.txt \
	    -- $(LAYOUT) flow/place.tcl

# CLOCK TREE AND TIMING REPAIR
cts: place
	$(STAGE) $(BUILD)/cts/stamp --inputs $(BUILD)/place/placed.odb $(SETUP) flow/cts.tcl flow/scan_stitch.tcl \
	    --outputs $(BUILD)/cts/cts.odb $(BUILD)/cts/scan_chains.txt --log $(BUILD)/cts/log.txt \
	    -- $(LAYOUT) flow/cts.tcl

# ROUTING, FILL AND FINAL VIEWS
route: cts
	$(STAGE) $(BUILD)/route/stamp --inputs $(BUILD)/cts/cts.odb $(SETUP) flow/route.tcl \
	    --outputs $(BUILD)/route/filled.odb --log $(BUILD)/route/log.txt \
	    -- $(LAYOUT) flow/route.tcl

# ECO ON THE ROUTED DATABASE
# Hold repair in shift mode and then in functional mode, each in a session of its own, with
# the layout's own extraction; it writes the final views.
eco-route: route
	$(STAGE) $(BUILD)/eco/stamp --inputs $(BUILD)/route/filled.odb $(SETUP) flow/eco.tcl \
	    --outputs $(BUILD)/final/drsd.def $(BUILD)/final/drsd.v $(BUILD)/final/drsd.odb $(BUILD)/final/drsd.spef \
	    --log $(BUILD)/eco/log.txt \
	    -- sh -c 'env FLOW_ECO_MODE=shift $(LAYOUT) flow/eco.tcl && env FLOW_ECO_MODE=func $(LAYOUT) flow/eco.tcl'

# GDS from the final DEF, the kit's cell layouts and its layer map
gds: eco-route
	$(STAGE) $(BUILD)/final/gds.stamp --inputs $(BUILD)/final/drsd.def scripts/merge_gds.py \
	    --outputs $(BUILD)/final/drsd.gds --log $(BUILD)/final/gds.log \
	    -- python3 scripts/merge_gds.py $(BUILD)/final/drsd.def $(BUILD)/final/drsd.gds

image: gds
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -no_init scripts/layout_image.tcl

clock-report: gds
	$(LAYOUT) scripts/clock_report.tcl

# HOLD CELLS
# Path class and cause of the hold cells of a finished layout, with the sign-off's hold slack on
# their endpoints. HOLD_SIGNOFF is the timing folder of that layout's sign-off run, and
# HOLD_TREE_DEF the DEF written after the clock tree's repair, which tells its hold cells from
# those of the repair on global routes. The timing sessions of both modes and the endpoint
# table stay in HOLD_WORK.
HOLD_SIGNOFF ?= $(BUILD)/signoff/timing
HOLD_TREE_DEF ?= $(BUILD)/cts/cts.def
HOLD_WORK ?= $(BUILD)/hold_analysis
HOLD_REPORT ?= $(HOLD_WORK)/hold_buffers.rst
HOLD_TITLE ?= layout in $(BUILD)
hold-buffers:
	mkdir -p $(HOLD_WORK)
	for mode in func shift; do \
	    rm -f $(HOLD_WORK)/$$mode.tsv; \
	    env FLOW_BUILD=$(BUILD) FLOW_CORNER=fast HOLD_MODE=$$mode HOLD_OUTPUT=$(HOLD_WORK)/$$mode.tsv \
	        $(LAYOUT) scripts/hold_buffers.tcl > $(HOLD_WORK)/$$mode.log 2>&1 \
	        || { tail -3 $(HOLD_WORK)/$$mode.log; exit 1; }; \
	done
	python3 scripts/hold_buffers.py --func $(HOLD_WORK)/func.tsv --shift $(HOLD_WORK)/shift.tsv \
	    --tree-def $(HOLD_TREE_DEF) --signoff $(HOLD_SIGNOFF) --title "$(HOLD_TITLE)" \
	    --report $(HOLD_REPORT) --endpoints $(HOLD_WORK)/endpoints.tsv

# FINAL DROP
# The final drop's RTL and bench are the frozen base's with the patches of eco/ applied, in a
# copy under build/final_drop/src that design_final.json names: release 1.1's final drop and
# metal revision 1's change, which this all-layer revision carries in its RTL. The same flow
# builds it from the same outline-and-pin DEF.
FINAL_BUILD = build/final_drop
RELEASE_1_1_PATCHES = eco/rtl.patch eco/tb.patch
ECO_PATCHES = $(RELEASE_1_1_PATCHES) eco/m1_rtl.patch eco/m1_tb.patch
eco:
	rm -rf $(FINAL_BUILD)/src
	mkdir -p $(FINAL_BUILD)/src
	cp -r rtl tb $(FINAL_BUILD)/src/
	for patch in $(ECO_PATCHES); do \
	    patch --batch --forward --no-backup-if-mismatch -p1 -d $(FINAL_BUILD)/src < $$patch || exit 1; \
	done

# FINAL DROP WITHOUT METAL REVISION 1'S CHANGE
# The final drop's RTL without the patches of metal revision 1, for the unit test that must fail on it.
FINAL_1_1_BUILD = build/final_1_1
eco-1.1:
	rm -rf $(FINAL_1_1_BUILD)/src
	mkdir -p $(FINAL_1_1_BUILD)/src
	cp -r rtl tb $(FINAL_1_1_BUILD)/src/
	for patch in $(RELEASE_1_1_PATCHES); do \
	    patch --batch --forward --no-backup-if-mismatch -p1 -d $(FINAL_1_1_BUILD)/src < $$patch || exit 1; \
	done
	sed -e 's|build/final_drop/src/|$(FINAL_1_1_BUILD)/src/|' design_final.json > $(FINAL_1_1_BUILD)/design.json

# METAL REVISION 1 OF RELEASE 1.2
# Made in metal alone on release 1.1's final-drop database, which `make release-1.2` rebuilds
# from that release's commit; the start check below stops these targets on any other
# database. The scripts serve a later metal fix on this revision's databases.
# The fix's RTL and bench are the final drop's with the patches of metal revision 1 applied
# after the final drop's, in build/final_m1/src that design_final_m1.json names.
M1_BUILD = build/final_m1
M1_PATCHES = $(RELEASE_1_1_PATCHES) eco/m1_rtl.patch eco/m1_tb.patch
eco-m1:
	rm -rf $(M1_BUILD)/src
	mkdir -p $(M1_BUILD)/src
	cp -r rtl tb $(M1_BUILD)/src/
	for patch in $(M1_PATCHES); do \
	    patch --batch --forward --no-backup-if-mismatch -p1 -d $(M1_BUILD)/src < $$patch || exit 1; \
	done

bench-m1: eco-m1
	$(SIGNOFF) run signoff/drsd_final_m1.toml --only lock,design,bench,coverage,mutants -j 6 --out $(M1_BUILD)/signoff_function

# The fix starts from release 1.1's routed final drop, which must be the released one: its DEF's
# checksum is recorded from the 1.1 release build.
M1_START = $(FINAL_BUILD)/final/drsd.def
M1_ECO = $(M1_BUILD)/eco
M1_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
m1-start:
	python3 scripts/check_start.py $(M1_START) eco/m1_start.sha256

m1-start-broken: m1-start
	mkdir -p $(M1_ECO)
	sed -e '0,/ PLACED ( /s/ PLACED ( \([0-9]*\) / PLACED ( 1\1 /' $(M1_START) > $(M1_ECO)/changed_start.def
	@if python3 scripts/check_start.py $(M1_ECO)/changed_start.def eco/m1_start.sha256 > $(M1_ECO)/changed_start.log 2>&1; then \
	    echo "m1-start-broken: a changed start passed"; exit 1; fi
	grep "is not release 1.1" $(M1_ECO)/changed_start.log

# Changed cone over the released nets, its synthesis onto the spare masters and the binding
m1-cone: eco-m1 m1-start
	$(MAKE) BUILD=$(M1_BUILD) DESIGN=design_final_m1.json synth
	mkdir -p $(M1_ECO)
	$(STAGE) $(M1_ECO)/cone.stamp --inputs $(M1_START) $(FINAL_BUILD)/final/drsd.v scripts/m1_cone.py tools/synth_cone.tcl eco/m1_anchors.txt \
	    --outputs $(M1_ECO)/edits.txt $(M1_ECO)/routes.txt $(M1_ECO)/binding.csv --log $(M1_ECO)/cone.log \
	    -- sh -c 'python3 scripts/m1_cone.py cone --netlist $(FINAL_BUILD)/final/drsd.v --def $(M1_START) \
	        --verilog $(M1_ECO)/m1_cone.v --inputs $(M1_ECO)/inputs.json --masters $(M1_ECO)/spare_masters.txt && \
	    cd $(M1_ECO) && $(CONE_SYNTHESIZE:tools/%=$(CURDIR)/tools/%) cone_mapped.v m1_cone.v spare_masters.txt && cd $(CURDIR) && \
	    python3 scripts/m1_cone.py bind --netlist $(FINAL_BUILD)/final/drsd.v --def $(M1_START) --inputs $(M1_ECO)/inputs.json \
	        --cone $(M1_ECO)/cone_mapped.v --anchors eco/m1_anchors.txt --edits $(M1_ECO)/edits.txt \
	        --changed $(M1_ECO)/changed.txt --binding $(M1_ECO)/binding.csv --routes $(M1_ECO)/routes.txt'

# Connection edits, routing on M2 to M5 with every other net held, and the splice
m1-route: m1-cone
	$(STAGE) $(M1_ECO)/route.stamp --inputs $(M1_START) $(M1_ECO)/edits.txt $(M1_ECO)/routes.txt flow/m1_edit.tcl flow/m1_route.tcl scripts/m1_wires.py \
	    --outputs $(M1_BUILD)/final/drsd.def --log $(M1_ECO)/route.log \
	    -- sh -c 'env FLOW_ECO_DIR=$(M1_ECO) FLOW_START_DEF=$(M1_START) $(LAYOUT) flow/m1_edit.tcl && \
	    python3 scripts/m1_wires.py scratch --patched $(M1_ECO)/patched.def --routes $(M1_ECO)/routes.txt \
	        --scratch $(M1_ECO)/scratch.def --lef $(M1_LEF) && \
	    env FLOW_ECO_DIR=$(M1_ECO) $(LAYOUT) flow/m1_route.tcl && mkdir -p $(M1_BUILD)/final && \
	    python3 scripts/m1_wires.py splice --patched $(M1_ECO)/patched.def --routes $(M1_ECO)/routes.txt \
	        --routed $(M1_ECO)/routed.def --lef $(M1_LEF) --out $(M1_BUILD)/final/drsd.def'

# Database, netlist, rule check and timing of each mode, then the GDS
final-m1: final-drop m1-route
	$(STAGE) $(M1_ECO)/views.stamp --inputs $(M1_BUILD)/final/drsd.def flow/m1_views.tcl flow/m1_timing.tcl flow/setup.tcl $(SDC) \
	    --outputs $(M1_BUILD)/final/drsd.odb $(M1_BUILD)/final/drsd.v $(M1_BUILD)/final/drsd.spef --log $(M1_ECO)/views.log \
	    -- sh -c 'env FLOW_BUILD=$(M1_BUILD) $(LAYOUT) flow/m1_views.tcl && \
	    env FLOW_BUILD=$(M1_BUILD) FLOW_ECO_MODE=shift $(LAYOUT) flow/m1_timing.tcl > $(M1_ECO)/timing_shift.log && \
	    env FLOW_BUILD=$(M1_BUILD) FLOW_ECO_MODE=func $(LAYOUT) flow/m1_timing.tcl > $(M1_ECO)/timing_func.log'
	$(STAGE) $(M1_BUILD)/final/gds.stamp --inputs $(M1_BUILD)/final/drsd.def scripts/merge_gds.py \
	    --outputs $(M1_BUILD)/final/drsd.gds --log $(M1_BUILD)/final/gds.log \
	    -- python3 scripts/merge_gds.py $(M1_BUILD)/final/drsd.def $(M1_BUILD)/final/drsd.gds

# The spare rule must fail on the fix's layout when one used spare is left out of the binding.
# Layers of the fix against its start: every wiring element of the DEFs counted on the masks it
# draws; M6 to M9 and V5 to V8 must be unchanged. The added wires feed the layout picture.
M1_HELD = M6 M7 M8 M9 V5 V6 V7 V8
m1-layers: final-m1
	python3 scripts/def_layers.py $(M1_START) $(M1_BUILD)/final/drsd.def --held $(M1_HELD) \
	    --added $(M1_ECO)/added_wires.csv > $(M1_ECO)/layers.txt || { cat $(M1_ECO)/layers.txt; exit 1; }
	cat $(M1_ECO)/layers.txt

m1-layers-broken: m1-layers
	sed -e '0,/NEW M7 32 + SHAPE DRCFILL ( /s//NEW M7 32 + SHAPE DRCFILL ( 1/' $(M1_BUILD)/final/drsd.def > $(M1_ECO)/moved_m7.def
	@if python3 scripts/def_layers.py $(M1_START) $(M1_ECO)/moved_m7.def --held $(M1_HELD) > $(M1_ECO)/moved_m7.log 2>&1; then \
	    echo "m1-layers-broken: a moved M7 shape passed"; exit 1; fi
	grep "^FAIL held layers changed: M7$$" $(M1_ECO)/moved_m7.log
	rm $(M1_ECO)/moved_m7.def

# Unit test of the fix's APB registers, with the core side driven directly so that CSI_DROP takes
# any value. The final drop without metal revision 1's change has no bit 5, so the test must fail
# there.
M1_UNIT = python3 scripts/apb_irq_unit.py --simulate "$(SIMULATE)"
M1_UNIT_OUT = $(M1_BUILD)/apb_irq_unit
m1-unit: eco
	$(M1_UNIT) --design design_final.json --out $(M1_UNIT_OUT)/final_drop

m1-unit-broken: eco-1.1
	@mkdir -p $(M1_UNIT_OUT)
	@if $(M1_UNIT) --design $(FINAL_1_1_BUILD)/design.json --out $(M1_UNIT_OUT)/final_1_1 > $(M1_UNIT_OUT)/final_1_1.txt 2>&1; then \
	    cat $(M1_UNIT_OUT)/final_1_1.txt; echo "m1-unit-broken: the unit test passed on release 1.1's final drop"; exit 1; fi
	grep "^apb_irq_unit: FAIL on $(FINAL_1_1_BUILD)/design.json" $(M1_UNIT_OUT)/final_1_1.txt
	grep -m 1 "^apb_irq: FAIL .*IRQ_STATUS read 00000000, expected 00000020" $(M1_UNIT_OUT)/final_1_1.txt

# UNIT TEST OF THE STATUS CROSSING
# core_rst_n low for 8 and for 20 clk cycles from each of the 32 start states of the crossing's
# synchronizer and acknowledge flip-flops, at four pclk phases, with the snapshot period judged
# after each reset.
STATUS_UNIT = python3 scripts/status_crossing_unit.py --simulate "$(SIMULATE)" --design $(DESIGN)
STATUS_UNIT_OUT = $(BUILD)/status_crossing_unit
status-crossing-unit:
	$(STATUS_UNIT) --out $(STATUS_UNIT_OUT)/design

# The test must fail on a copy of the crossing without the quiet time after a core reset, which then
# forces status_req low while a request edge may still sit in the pclk synchronizer.
status-crossing-unit-broken:
	@mkdir -p $(STATUS_UNIT_OUT)
	sed -e "s/quiet_count == 6'(QUIET_CYCLES) && //" rtl/status_crossing.sv > $(STATUS_UNIT_OUT)/status_crossing_no_quiet.sv
	@if cmp -s rtl/status_crossing.sv $(STATUS_UNIT_OUT)/status_crossing_no_quiet.sv; then \
	    echo "status-crossing-unit-broken: no quiet time in the crossing to leave out"; exit 1; fi
	@if $(STATUS_UNIT) --crossing $(STATUS_UNIT_OUT)/status_crossing_no_quiet.sv --out $(STATUS_UNIT_OUT)/no_quiet \
	    > $(STATUS_UNIT_OUT)/no_quiet.txt 2>&1; then \
	    cat $(STATUS_UNIT_OUT)/no_quiet.txt; echo "status-crossing-unit-broken: the test passed without the quiet time"; exit 1; fi
	grep "^status_crossing: rst_n 8 cycles: 32 of 128 runs fail" $(STATUS_UNIT_OUT)/no_quiet.txt

# POWER-UP RUN
# Both resets at their minimum lengths, falling together at time 0, on the RTL of both revisions:
# from an unknown start, from two forced start states of the configuration crossing and the APB
# side, and from eight random start states. The core must capture nothing that the APB side did
# not send after its reset.
POWER_UP = python3 scripts/power_up.py --simulate "$(SIMULATE)" --random-simulate "$(RANDOM_START_SIMULATE)"
POWER_UP_OUT = $(BUILD)/power_up
power-up: eco
	status=0; \
	$(POWER_UP) --design design.json --out $(POWER_UP_OUT)/base || status=1; \
	$(POWER_UP) --design design_final.json --out $(POWER_UP_OUT)/final_drop || status=1; \
	exit $$status

# The run must fail on a copy of the crossing whose capture is live from the end of the core's reset,
# without the hold-off that covers the APB side's reset.
POWER_UP_CROSSING = $(POWER_UP_OUT)/config_crossing_no_hold.sv
power-up-broken:
	@mkdir -p $(POWER_UP_OUT)
	sed -e "s/assign capture = capture_allowed && /assign capture = core_rst_n \&\& /" rtl/config_crossing.sv > $(POWER_UP_CROSSING)
	@if cmp -s rtl/config_crossing.sv $(POWER_UP_CROSSING); then \
	    echo "power-up-broken: no hold-off in the crossing to leave out"; exit 1; fi
	@if $(POWER_UP) --crossing $(POWER_UP_CROSSING) --out $(POWER_UP_OUT)/no_hold > $(POWER_UP_OUT)/no_hold.txt 2>&1; then \
	    cat $(POWER_UP_OUT)/no_hold.txt; echo "power-up-broken: the run passed without the hold-off"; exit 1; fi
	grep "^power_up: FAIL on design.json: [0-9]* of 11 runs fail (unknown, held_request, early_send" $(POWER_UP_OUT)/no_hold.txt

# A fault of the skip count that the bench passed before its position accounting (check_positions in
# tb/drsd_tb.sv), which the workload and long_window runs must catch on both revisions.
SKIP_MUTANTS = python3 scripts/bench_mutants.py --simulate "$(COMPARE_SIMULATE)" tests/cases/skip_mutants/pass_scheduler.json
skip-mutants: eco
	$(SKIP_MUTANTS) --design design.json --out $(BUILD)/skip_mutants
	$(SKIP_MUTANTS) --design design_final.json --out $(FINAL_BUILD)/skip_mutants

# Hand-written mutants of the fix's new logic, each of which the csi_irq run or the unit test must
# catch, and a change that neither can see, which the check must report as not caught.
M1_MUTANTS = python3 scripts/bench_mutants.py --simulate "$(COMPARE_SIMULATE)" --unit-simulate "$(SIMULATE)" \
    --design design_final.json
m1-mutants: eco
	$(M1_MUTANTS) tests/cases/m1_mutants/new_logic.json --out $(M1_BUILD)/m1_mutants

m1-mutants-broken: eco
	@if $(M1_MUTANTS) tests/cases/m1_mutants/unseen.json --out $(M1_BUILD)/m1_mutants_unseen > $(M1_BUILD)/m1_mutants_unseen.txt 2>&1; then \
	    cat $(M1_BUILD)/m1_mutants_unseen.txt; echo "m1-mutants-broken: a change that the bench can't see was caught"; exit 1; fi
	grep "^bench_mutants: FAIL: not caught: reference_reset$$" $(M1_BUILD)/m1_mutants_unseen.txt

# The fix's layout picture: cells by unit, drawn faint, with the used spares and the added wires
m1-picture: m1-layers
	python3 scripts/unit_size.py $(M1_BUILD)/final/drsd.v --instance-map $(M1_ECO)/units.csv > $(M1_ECO)/units.txt
	python3 scripts/layout_picture.py $(M1_BUILD)/final/drsd.def $(M1_BUILD)/layout.png --units $(M1_ECO)/units.csv \
	    --binding $(M1_ECO)/binding.csv --added $(M1_ECO)/added_wires.csv --width 900

m1-binding-broken:
	grep -v '^spare_g26_' $(M1_ECO)/binding.csv > $(M1_ECO)/binding_short.csv
	@if cmp -s $(M1_ECO)/binding.csv $(M1_ECO)/binding_short.csv; then \
	    echo "m1-binding-broken: group g26 holds no used spare to leave out"; exit 1; fi
	@if python3 scripts/check_floorplan.py --revision final --def $(M1_BUILD)/final/drsd.def --binding $(M1_ECO)/binding_short.csv \
	    --layers flow/floorplan.tcl flow/place.tcl flow/cts.tcl flow/route.tcl > $(M1_ECO)/binding_short.log 2>&1; then \
	    echo "m1-binding-broken: a used spare missing from the binding passed"; exit 1; fi
	grep "^FAIL spares.*spare_g26_.* not on its group's tie cell" $(M1_ECO)/binding_short.log

final-drop: eco
	$(MAKE) BUILD=$(FINAL_BUILD) DESIGN=design_final.json gds

bench-final: eco
	$(SIGNOFF) run signoff/drsd_final.toml --only lock,design,bench,coverage,mutants -j 6 --out $(FINAL_BUILD)/signoff_function

# PORT COMPARISON
# The final drop's bench runs on its RTL and on a copy with one change, from three starts each, and
# every port is compared at every clk and pclk edge. The copies are the survivors of the mutant
# draw that the specification argues: carrier 3's register file read at every cell-state read, the
# CRS pass flag loaded outside the final step, bit 1 of the SSS write count left out of its compare,
# and the correlator's clock gate always open. Each
# must leave the ports as they are. A scan that goes on past a restart changes them, and the
# comparison must say so.
PORT_COMPARE = python3 scripts/port_compare.py --simulate "$(COMPARE_SIMULATE)" --design design_final.json --jobs 1
PORT_OUT = $(FINAL_BUILD)/port_compare
port-compare: eco
	$(PORT_COMPARE) --out $(PORT_OUT)/read_enable --file cell_state.sv \
	    --change "(read_carrier == 2'(c));" "(read_carrier == 2'(c) || c == 3);"
	$(PORT_COMPARE) --out $(PORT_OUT)/final_step --file crs_detector.sv \
	    --change "      pass_first <= 1'b0;\n" "" \
	    --change "        pass_first <= final_kept && final_pass;\n" "" \
	    --change "  // RESULT\n" "  // RESULT\n  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n      pass_first <= 1'b0;\n    end else if (!(state == FINAL && step == 7'(FINAL_STEPS)) && !hypothesis) begin\n      pass_first <= final_kept && final_pass;\n    end\n  end\n\n"
	$(PORT_COMPARE) --out $(PORT_OUT)/write_count --file sss_detector.sv \
	    --change "write_issue && write_count == 6'(LAST_Z);" "write_issue && {write_count[5:2], 1'b0, write_count[0]} == 6'(LAST_Z);"
	$(PORT_COMPARE) --out $(PORT_OUT)/gate_enable --file correlator.sv \
	    --change "pass_sample | (active_count != '0);" "1'b1;"

port-compare-broken: eco
	@mkdir -p $(PORT_OUT)
	@if $(PORT_COMPARE) --out $(PORT_OUT)/scan_restart --file verifier.sv --runs "+test=apb,csi_rescan" \
	    --change "!scan_complete && !scan_restart;" "!scan_complete;" > $(PORT_OUT)/scan_restart.txt 2>&1; then \
	    echo "port-compare-broken: a scan that ignores its restart left the ports equal"; exit 1; fi
	grep -m 1 "DIFFERS" $(PORT_OUT)/scan_restart.txt

# Every pin of both layouts must match the outline-and-pin DEF, and the checker must fail on
# a layout with one pin moved by a track.
pin-identity:
	python3 scripts/pin_identity.py $(OUTLINE_DEF) build/flow/final/drsd.def $(FINAL_BUILD)/final/drsd.def

pin-identity-broken:
	python3 scripts/move_pin.py build/flow/final/drsd.def build/flow/final/moved_pin.def
	@if python3 scripts/pin_identity.py $(OUTLINE_DEF) build/flow/final/moved_pin.def; then \
	    echo "pin-identity-broken: a moved pin passed"; exit 1; fi

# SIGN-OFF
# A clean checkout builds both revisions; the sign-off configurations read build/flow and
# build/final_drop. Our own checks run on each final layout after the command, and any failure
# fails. SIGNOFF_ARGS may add --record or --release.
SIGNOFF_ARGS ?=
# The two sign-off runs go one after the other: side by side, their gate simulations share the
# cores and the base's longest run came within 15% of its time-out.
signoff:
	$(MAKE) -j 2 signoff-builds
	status=0; \
	$(SIGNOFF) run signoff/drsd.toml $(SIGNOFF_ARGS) --out build/flow/signoff > build/flow/signoff.log 2>&1 || status=1; \
	$(SIGNOFF) run signoff/drsd_final.toml $(SIGNOFF_ARGS) --out $(FINAL_BUILD)/signoff > $(FINAL_BUILD)/signoff.log 2>&1 || status=1; \
	tail -n 3 build/flow/signoff.log $(FINAL_BUILD)/signoff.log; \
	for build in build/flow $(FINAL_BUILD); do \
	    python3 scripts/worst_paths.py $$build/signoff/timing --count 3 > $$build/worst_paths.rst || status=1; \
	done; \
	$(MAKE) own-checks BUILD=build/flow || status=1; \
	$(MAKE) own-checks BUILD=$(FINAL_BUILD) DESIGN=design_final.json REVISION=final || status=1; \
	$(MAKE) pin-identity pin-identity-broken || status=1; \
	exit $$status

signoff-builds: base-gds final-drop

base-gds:
	$(MAKE) BUILD=build/flow gds

# Our own checks of one revision's final layout: floorplan and SLVT rules, clock report, scan
# flush of the routed netlist and the four-state reset run.
REVISION ?= base
own-checks:
	status=0; \
	python3 scripts/check_floorplan.py --revision $(REVISION) --pending signoff/pending --def $(BUILD)/final/drsd.def \
	    $(if $(BINDING),--binding $(BINDING)) --layers flow/floorplan.tcl flow/place.tcl flow/cts.tcl flow/route.tcl || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) scan-flush SCAN_NETLIST=$(BUILD)/final/drsd.v SCAN_CHAINS=$(BUILD)/cts/scan_chains.txt || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) four-state-routed || status=1; \
	exit $$status

# The fix's own checks: the floorplan rules with its binding, the clock report, the scan flush
# of its routed netlist along the final drop's chains, which the fix leaves as they are, and the
# four-state run of its RTL. The floorplan rules run without the pending list, whose
# utilization rows are release 1.3's, while the fix is cut from release 1.1's final drop.
own-checks-m1:
	status=0; \
	$(MAKE) m1-layers || status=1; \
	python3 scripts/check_floorplan.py --revision final --def $(M1_BUILD)/final/drsd.def --binding $(M1_ECO)/binding.csv \
	    --layers flow/floorplan.tcl flow/place.tcl flow/cts.tcl flow/route.tcl || status=1; \
	env FLOW_BUILD=$(M1_BUILD) $(LAYOUT) scripts/clock_report.tcl || status=1; \
	python3 scripts/scan_flush.py --simulate "$(SIMULATE)" --netlist $(M1_BUILD)/final/drsd.v \
	    --chains $(FINAL_BUILD)/place/scan_chains.txt --out $(M1_BUILD)/scan_flush || status=1; \
	$(MAKE) four-state BUILD=$(M1_BUILD) DESIGN=design_final_m1.json || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Into $(BUILD)/handoff: GDS, database and DEF, abstract LEF, netlist, SPEF, the SDC of each
# mode and a Liberty timing view at the slow and the fast corner, each view in a session of
# its own. handoff-all writes them for both revisions and metal revision 1.
handoff: gds
	$(MAKE) handoff-views

# The views of the layout in $(BUILD) as it stands; with BINDING, the spare inventory marks the
# spares that a metal revision's binding uses.
handoff-views:
	for mode in func shift; do \
	    env SIGNOFF_MODE=$$mode FLOW_BINDING=$(BINDING) $(LAYOUT) flow/handoff.tcl > $(BUILD)/handoff_$$mode.log 2>&1 \
	        || { tail -20 $(BUILD)/handoff_$$mode.log; exit 1; }; \
	done
	for corner in slow fast; do \
	    env FLOW_CORNER=$$corner $(LAYOUT) flow/timing_model.tcl > $(BUILD)/handoff_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/handoff_$$corner.log; exit 1; }; \
	done
	python3 scripts/handoff_list.py $(BUILD)/handoff

handoff-all:
	$(MAKE) BUILD=build/flow handoff
	$(MAKE) eco
	$(MAKE) BUILD=$(FINAL_BUILD) DESIGN=design_final.json handoff

# Metal revision 1 of the final drop: its views, and the spare inventory with the used spares
handoff-m1: final-m1
	$(MAKE) BUILD=$(M1_BUILD) DESIGN=design_final_m1.json BINDING=$(M1_ECO)/binding.csv handoff-views

# CHECKS
equivalence: place
	$(STAGE) $(BUILD)/equivalence.stamp --inputs $(BUILD)/place/placed.v $(BUILD)/synth/files.f $(BUILD)/synth/stages $(RTL) $(EQUIVALENCE_SCRIPT) \
	    --outputs $(BUILD)/equivalence/report.json --log $(BUILD)/equivalence.log \
	    -- $(EQUIVALENCE) $(BUILD)/place/placed.v $(BUILD)/synth/files.f $(BUILD)/synth/stages $(BUILD)/equivalence

early: place
	$(SIGNOFF) run signoff/drsd.toml --early $(BUILD)/place/placed.def

PLACED_RULES = python3 scripts/check_floorplan.py --revision base --layers flow/floorplan.tcl flow/place.tcl
check-floorplan: place
	$(PLACED_RULES) --pending signoff/pending --def $(BUILD)/place/placed.def

# The rules must fail on a placement whose cells are all SLVT, on one that has lost a spare
# cell, on one with a spare cell moved 20 um off its planned place, on one with a single
# revision tie cell and on one with a strap in the keep-out. The base's utilization must fail
# when its row is left out of the pending list, and when the row stands but 2,850 unplaced
# buffers (1,247 um2) bring the placement into the target.
check-floorplan-broken: place
	sed -e 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(BUILD)/place/placed.def > $(BUILD)/place/all_slvt.def
	@if $(PLACED_RULES) --pending signoff/pending --def $(BUILD)/place/all_slvt.def \
	    > $(BUILD)/place/all_slvt.log 2>&1; then echo "check-floorplan-broken: an all-SLVT placement passed"; exit 1; fi
	grep "^FAIL slvt_share" $(BUILD)/place/all_slvt.log
	grep -v '^ *- spare_g17_xnor ' $(BUILD)/place/placed.def > $(BUILD)/place/no_spare.def
	@if cmp -s $(BUILD)/place/placed.def $(BUILD)/place/no_spare.def; then \
	    echo "check-floorplan-broken: no spare_g17_xnor in the placement to leave out"; exit 1; fi
	@if $(PLACED_RULES) --pending signoff/pending --def $(BUILD)/place/no_spare.def \
	    > $(BUILD)/place/no_spare.log 2>&1; then echo "check-floorplan-broken: a placement without spare_g17_xnor passed"; exit 1; fi
	grep "^FAIL spares.*spare_g17_xnor missing" $(BUILD)/place/no_spare.log
	awk '$$2 == "spare_g03_nand0" { $$7 += 20000 } { print }' $(BUILD)/place/placed.def > $(BUILD)/place/moved_spare.def
	@if $(PLACED_RULES) --pending signoff/pending --def $(BUILD)/place/moved_spare.def \
	    > $(BUILD)/place/moved_spare.log 2>&1; then echo "check-floorplan-broken: a moved spare passed"; exit 1; fi
	grep "^FAIL spares.*spare_g03_nand0 .* from its planned place" $(BUILD)/place/moved_spare.log
	sed -e '/^ *- u_apb_regs.u_metal_bit0.u_high /d' $(BUILD)/place/placed.def > $(BUILD)/place/one_tie.def
	@if $(PLACED_RULES) --pending signoff/pending --def $(BUILD)/place/one_tie.def \
	    > $(BUILD)/place/one_tie.log 2>&1; then echo "check-floorplan-broken: a lost revision tie cell passed"; exit 1; fi
	grep "^FAIL revision_ties: 7 of 8" $(BUILD)/place/one_tie.log
	sed -e 's/M9 1200 + SHAPE STRIPE ( 225100 126080 ) ( 225100 127530 )/M9 1200 + SHAPE STRIPE ( 225100 126080 ) ( 225100 127780 )/' \
	    $(BUILD)/place/placed.def > $(BUILD)/place/strap_in_keepout.def
	@if cmp -s $(BUILD)/place/placed.def $(BUILD)/place/strap_in_keepout.def; then \
	    echo "check-floorplan-broken: no M9 strap under the keep-out to carry into it"; exit 1; fi
	@if $(PLACED_RULES) --pending signoff/pending --def $(BUILD)/place/strap_in_keepout.def \
	    > $(BUILD)/place/strap_in_keepout.log 2>&1; then echo "check-floorplan-broken: an M9 strap 0.1 um into the keep-out passed"; exit 1; fi
	grep "^FAIL keepout: .*VDD wire on M9" $(BUILD)/place/strap_in_keepout.log
	grep -v '^utilization_base[[:space:]]' signoff/pending > $(BUILD)/place/pending_without_base
	@if cmp -s signoff/pending $(BUILD)/place/pending_without_base; then \
	    echo "check-floorplan-broken: signoff/pending has no utilization_base row to leave out"; exit 1; fi
	@if $(PLACED_RULES) --pending $(BUILD)/place/pending_without_base --def $(BUILD)/place/placed.def \
	    > $(BUILD)/place/pending_without_base.log 2>&1; then echo "check-floorplan-broken: the base's utilization passed without its pending row"; exit 1; fi
	grep "^FAIL utilization: .*, base target .* um2 of the cells$$" $(BUILD)/place/pending_without_base.log
	awk '{ print } /^COMPONENTS / { for (n = 0; n < 2850; n++) print "    - pad_" n " BUFx24_ASAP7_75t_L ;" }' \
	    $(BUILD)/place/placed.def > $(BUILD)/place/padded.def
	@if $(PLACED_RULES) --pending signoff/pending --def $(BUILD)/place/padded.def \
	    > $(BUILD)/place/padded.log 2>&1; then echo "check-floorplan-broken: a padded placement passed with utilization_base listed"; exit 1; fi
	grep "^FAIL utilization: .*listed but passes" $(BUILD)/place/padded.log

bench:
	$(SIGNOFF) run signoff/drsd.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff_function

# Every step runs, and any failure fails ci.
ci:
	$(MAKE) -k -j 4 bench bench-final scan-checks port-compare port-compare-broken \
	    m1-unit m1-unit-broken m1-mutants m1-mutants-broken status-crossing-unit status-crossing-unit-broken \
	    power-up power-up-broken skip-mutants

scan-checks:
	$(MAKE) -k tools-present place equivalence early check-floorplan check-floorplan-broken scan-flush scan-flush-broken four-state four-state-broken \
	    four-state-netlist-broken

# Kept last, so that the scan targets don't become the default goal.
include flow/scan.mk

# Every tool that the flow calls must be installed; a missing one fails here, not later as a skipped step.
tools-present:
	@for tool in $(REQUIRED_TOOLS) signoff verilator python3; do \
	    command -v $$tool > /dev/null || { echo "tools-present: $$tool is not installed"; exit 1; }; \
	done
include release.mk
include power.mk
