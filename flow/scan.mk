include tools/scan.mk

.PHONY: scan-flush scan-flush-broken four-state four-state-broken four-state-netlist four-state-netlist-broken four-state-routed

SCAN_NETLIST ?= $(BUILD)/place/placed.v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
SIM_MODELS = sim/icg_cell_model.sv sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeregfile_64x64.sv

# SCAN FLUSH
# Every chain shifts a pattern through a gate-level simulation of the layout netlist.
scan-flush: place
	$(STAGE) $(BUILD)/scan_flush/stamp --inputs $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_flush.py $(SIM_MODELS) \
	    --outputs $(BUILD)/scan_flush/result.txt --log $(BUILD)/scan_flush/log.txt \
	    -- python3 scripts/scan_flush.py --simulate "$(SIMULATE)" --netlist $(SCAN_NETLIST) \
	    --chains $(SCAN_CHAINS) --out $(BUILD)/scan_flush

# The flush must fail once a link of chain 5 skips a flip-flop.
scan-flush-broken: place
	@mkdir -p $(BUILD)/scan_flush_broken
	@if python3 scripts/scan_flush.py --simulate "$(SIMULATE)" --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(BUILD)/scan_flush_broken --break 5:400 > $(BUILD)/scan_flush_broken/log.txt 2>&1; then \
	    echo "scan-flush-broken: the flush passed a broken chain"; exit 1; fi
	grep -E "^flush: pclk offset -?[0-9]+ ps, [0-9]+ compares, [1-9][0-9]* mismatches" $(BUILD)/scan_flush_broken/log.txt

# FOUR-STATE RESET RUN
# The RTL starts from x, and both resets are applied at their minimum lengths.
four-state:
	python3 scripts/four_state.py --simulate "$(SIMULATE)" --design $(DESIGN) --out $(BUILD)/four_state

# The run must fail on a copy of the RTL whose report FIFO fill count has no reset, and on one
# whose status request has none, which leaves the status handshake unknown.
four-state-broken:
	@mkdir -p $(BUILD)/four_state_broken $(BUILD)/four_state_broken_request
	@if python3 scripts/four_state.py --simulate "$(SIMULATE)" --out $(BUILD)/four_state_broken \
	    --remove-reset rtl/report_port.sv:fill > $(BUILD)/four_state_broken/log.txt 2>&1; then \
	    echo "four-state-broken: the run passed without the fill count's reset"; exit 1; fi
	grep -m 1 "rpt_valid is x" $(BUILD)/four_state_broken/log.txt
	@if python3 scripts/four_state.py --simulate "$(SIMULATE)" --out $(BUILD)/four_state_broken_request \
	    --remove-reset rtl/status_crossing.sv:status_req > $(BUILD)/four_state_broken_request/log.txt 2>&1; then \
	    echo "four-state-broken: the run passed without the status request's reset"; exit 1; fi
	grep -m 1 "irq is low after pclk edge [0-9]*, with every cause enabled" $(BUILD)/four_state_broken_request/log.txt

# FOUR-STATE RESET RUN ON THE NETLIST
# The same run on the synthesized netlist, where an if with an unknown condition no longer
# reads as false, so an unknown handshake state stays unknown.
four-state-netlist: synth
	python3 scripts/four_state.py --simulate "$(SIMULATE)" --netlist $(BUILD)/synth/drsd.v --out $(BUILD)/four_state_netlist

# The same run on the routed netlist of the final layout, among the own checks.
four-state-routed:
	python3 scripts/four_state.py --simulate "$(SIMULATE)" --netlist $(BUILD)/final/drsd.v --stitched \
	    --out $(BUILD)/four_state_routed

# The run must fail on a netlist synthesized from a copy of the RTL whose status crossing has no
# quiet time after a core reset. irq then stays unknown to the last pclk edge.
NO_QUIET_BUILD = $(BUILD)/no_quiet
STATUS_CROSSING = $(filter %/status_crossing.sv,$(RTL))
four-state-netlist-broken:
	@mkdir -p $(NO_QUIET_BUILD)/src
	sed -e "s/quiet_count == 6'(QUIET_CYCLES) && //" $(STATUS_CROSSING) > $(NO_QUIET_BUILD)/src/status_crossing.sv
	@if cmp -s $(STATUS_CROSSING) $(NO_QUIET_BUILD)/src/status_crossing.sv; then \
	    echo "four-state-netlist-broken: no quiet time in the crossing to leave out"; exit 1; fi
	sed -e 's|"$(STATUS_CROSSING)"|"$(NO_QUIET_BUILD)/src/status_crossing.sv"|' $(DESIGN) > $(NO_QUIET_BUILD)/design.json
	grep -q '"$(NO_QUIET_BUILD)/src/status_crossing.sv"' $(NO_QUIET_BUILD)/design.json
	$(MAKE) synth BUILD=$(NO_QUIET_BUILD) DESIGN=$(NO_QUIET_BUILD)/design.json
	@if python3 scripts/four_state.py --simulate "$(SIMULATE)" --netlist $(NO_QUIET_BUILD)/synth/drsd.v \
	    --out $(NO_QUIET_BUILD)/four_state > $(NO_QUIET_BUILD)/four_state.txt 2>&1; then \
	    cat $(NO_QUIET_BUILD)/four_state.txt; echo "four-state-netlist-broken: the run passed without the quiet time"; exit 1; fi
	grep "^four_state: irq is x after [0-9]* pclk edges, from edge [0-9]* to edge 164 of 164$$" $(NO_QUIET_BUILD)/four_state.txt
