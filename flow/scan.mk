include tools/scan.mk

.PHONY: scan-flush scan-flush-broken four-state four-state-broken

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
