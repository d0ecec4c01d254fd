# Every run gets a fixed thread count, so that results repeat.
THREADS ?= 4

# Synthesis: tools/synth.tcl OUT_DIR FILE_LIST SDC, where FILE_LIST names the RTL in compile order
SYNTHESIZE = env FLOW_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout: laypnr runs the OpenROAD scripts of flow/
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence of a layout netlist with the RTL in functional mode:
# tools/eqcheck.sh NETLIST FILE_LIST STAGES_DIR OUT_DIR
EQUIVALENCE = env FLOW_THREADS=$(THREADS) tools/eqcheck.sh

# The equivalence script, an input of its stage
EQUIVALENCE_SCRIPT = tools/eqcheck.sh

# Commands that CI needs on the machine
REQUIRED_TOOLS = gatesyn laypnr eqcheck poppy

# Synthesis of metal revision 1's changed cone onto the spare cells' masters:
# tools/synth_cone.tcl NETLIST CONE MASTERS, where MASTERS lists the start's spare masters
CONE_SYNTHESIZE = env FLOW_THREADS=1 gatesyn tools/synth_cone.tcl
