# ============================================================================
# flow.mk : tool commands of the synthesis and layout steps
# ============================================================================
# Synthesis runs gatesyn on tools/synth.tcl with 4 threads; every layout stage
# runs one script of flow/ in laypnr with 8 threads.

SYNTH_THREADS := 4
PNR_THREADS   := 8

# $(call synthesize,TOP,SDC,NETLIST,FILES,BOXES,MACRO_LIBS)
synthesize = gatesyn tools/synth.tcl top $(1) sdc $(2) netlist $(3) \
             files "$(4)" boxes "$(5)" macro_libs "$(6)" threads $(SYNTH_THREADS) \
             > $(basename $(3)).log 2>&1

# $(call layout,BUILD_DIR,SCRIPT,LOG,FLOW_DIR)
layout = BUILD_DIR=$(1) FLOW_DIR=$(4) laypnr -threads $(PNR_THREADS) -no_splash -exit -log $(3) $(2) > /dev/null

# One layout session of the project's own reports, 4 threads, one corner
export LAYOUT_SESSION := laypnr -threads 4 -no_splash -exit
