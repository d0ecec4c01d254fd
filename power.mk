# POWER ESTIMATE
# Power of the layout in $(BUILD) as it stands, before routing by default. The bench's workload
# runs on a netlist written from the stage's database and gives every net's activity, and the
# layout tool reports power at SS in functional mode with parasitics estimated from the
# placement. POWER_STAGE=final takes the routed database with its SPEF (POWER_SPEF= estimates
# there too). The limits' macro adder is added as a row of its own.
include tools/power.mk

.PHONY: power-estimate power-estimate-broken

POWER_STAGE ?= cts
POWER_OUT ?= $(BUILD)/power_estimate/$(POWER_STAGE)
POWER_LIMITS ?= signoff/drsd.limits.toml
POWER_TEST ?= workload
ifeq ($(POWER_STAGE),final)
POWER_DB = final/drsd.odb
POWER_SPEF ?= $(BUILD)/final/drsd.spef
else ifeq ($(POWER_STAGE),cts)
POWER_DB = cts/cts.odb
POWER_SPEF ?=
else
$(error POWER_STAGE is cts or final, not $(POWER_STAGE))
endif
# The scripts import their neighbours; -B keeps byte code out of scripts/.
POWER_TABLES = python3 -B scripts/power_breakdown.py table --limits $(POWER_LIMITS) --units $(POWER_OUT)/units.csv

power-estimate:
	@test -f $(BUILD)/$(POWER_DB) || { echo "power-estimate: no database $(BUILD)/$(POWER_DB)"; exit 1; }
	mkdir -p $(POWER_OUT)
	env POWER_DB=$(POWER_DB) POWER_OUT=$(POWER_OUT) $(LAYOUT) scripts/power_netlist.tcl > $(POWER_OUT)/netlist.log 2>&1 \
	    || { tail -20 $(POWER_OUT)/netlist.log; exit 1; }
	python3 -B scripts/power_activity.py --simulate "$(ACTIVITY_SIMULATE)" --design $(DESIGN) --test $(POWER_TEST) \
	    --netlist $(POWER_OUT)/netlist.v --out $(POWER_OUT)/activity
	env SIGNOFF_MODE=func POWER_DB=$(POWER_DB) POWER_OUT=$(POWER_OUT) POWER_SAIF=$(POWER_OUT)/activity/pins.saif \
	    POWER_SPEF=$(POWER_SPEF) $(LAYOUT) scripts/power_estimate.tcl > $(POWER_OUT)/power.log 2>&1 \
	    || { tail -20 $(POWER_OUT)/power.log; exit 1; }
	python3 -B scripts/power_breakdown.py tsv --json $(POWER_OUT)/instances.json --cells $(POWER_OUT)/cells.tsv \
	    --out $(POWER_OUT)/instances.tsv
	python3 scripts/unit_size.py $(POWER_OUT)/netlist.v --instance-map $(POWER_OUT)/units.csv > $(POWER_OUT)/units.txt
	$(POWER_TABLES) $(POWER_OUT)/instances.tsv --groups $(POWER_OUT)/groups.json \
	    --title "$(BUILD)/$(POWER_DB) on the $(POWER_TEST) run" > $(POWER_OUT)/power.txt \
	    || { cat $(POWER_OUT)/power.txt; exit 1; }
	cat $(POWER_OUT)/power.txt

# On the outputs of power-estimate: the summary must fail on a table without its total column,
# on a missing table and on limits without a [power] section, the power session on activity
# that leaves out one instance's pins, and the activity run on a test that the bench lacks.
POWER_BROKEN = $(POWER_OUT)/broken
power-estimate-broken:
	mkdir -p $(POWER_BROKEN)
	cut -f 1-5 $(POWER_OUT)/instances.tsv > $(POWER_BROKEN)/no_total.tsv
	@if $(POWER_TABLES) $(POWER_BROKEN)/no_total.tsv > $(POWER_BROKEN)/no_total.log 2>&1; then \
	    echo "power-estimate-broken: a table without total_w passed"; exit 1; fi
	grep "^power_breakdown: FAIL: .*no_total.tsv has no column total_w$$" $(POWER_BROKEN)/no_total.log
	@if $(POWER_TABLES) $(POWER_BROKEN)/absent.tsv > $(POWER_BROKEN)/absent.log 2>&1; then \
	    echo "power-estimate-broken: a missing table passed"; exit 1; fi
	grep "^power_breakdown: FAIL: missing .*absent.tsv$$" $(POWER_BROKEN)/absent.log
	sed -e 's/^\[power\]$$/[power_unused]/' $(POWER_LIMITS) > $(POWER_BROKEN)/no_power.toml
	@if python3 -B scripts/power_breakdown.py table $(POWER_OUT)/instances.tsv --limits $(POWER_BROKEN)/no_power.toml \
	    --units $(POWER_OUT)/units.csv > $(POWER_BROKEN)/no_power.log 2>&1; then \
	    echo "power-estimate-broken: limits without [power] passed"; exit 1; fi
	grep "^power_breakdown: FAIL: .*no_power.toml has no \[power\] section$$" $(POWER_BROKEN)/no_power.log
	awk '/^\(INSTANCE / && !cut && $$2 ~ /^u_/ { cut = 1; skip = 1 } skip { if ($$0 == ")" && ++closed == 2) skip = 0; next } { print }' \
	    $(POWER_OUT)/activity/pins.saif > $(POWER_BROKEN)/cut.saif
	@if cmp -s $(POWER_OUT)/activity/pins.saif $(POWER_BROKEN)/cut.saif; then \
	    echo "power-estimate-broken: no instance was cut from the activity"; exit 1; fi
	@if env SIGNOFF_MODE=func POWER_DB=$(POWER_DB) POWER_OUT=$(POWER_BROKEN) POWER_SAIF=$(POWER_BROKEN)/cut.saif \
	    POWER_SPEF=$(POWER_SPEF) $(LAYOUT) scripts/power_estimate.tcl > $(POWER_BROKEN)/cut.log 2>&1; then \
	    echo "power-estimate-broken: activity without one instance's pins passed"; exit 1; fi
	grep "^power_estimate: [0-9]* pins from the activity file, [1-9][0-9]* without$$" $(POWER_BROKEN)/cut.log
	@if python3 -B scripts/power_activity.py --simulate "$(ACTIVITY_SIMULATE)" --design $(DESIGN) --test unknown_test \
	    --netlist $(POWER_OUT)/netlist.v --out $(POWER_BROKEN)/activity > $(POWER_BROKEN)/unknown_test.log 2>&1; then \
	    echo "power-estimate-broken: a test that the bench lacks passed"; exit 1; fi
	grep "^power_activity: FAIL: +test=unknown_test is not one of the bench runs" $(POWER_BROKEN)/unknown_test.log
