# ============================================================================
# flow.mk : tool commands of synthesis, layout, proof and scan test
# ============================================================================
# Synthesis runs gatesyn on tools/synth.tcl with 4 threads; every layout stage
# runs one script of flow/ in laypnr with 8 threads, eqcheck takes 8, the
# scan test's simulation in poppy 4, and the timing reports and the
# floorplan and scan targets check laypnr with 4.

SYNTH_THREADS  := 4
PNR_THREADS    := 8
PROOF_THREADS  := 8
SIM_THREADS    := 4
REPORT_THREADS := 4

# $(call synthesize,TOP,SDC,NETLIST,FILES,BOXES,MACRO_LIBS)
synthesize = gatesyn tools/synth.tcl top $(1) sdc $(2) netlist $(3) \
             files "$(4)" boxes "$(5)" macro_libs "$(6)" threads $(SYNTH_THREADS) \
             > $(basename $(3)).log 2>&1

# $(call layout,BUILD_DIR,SCRIPT,LOG,FLOW_DIR)
layout = BUILD_DIR=$(1) FLOW_DIR=$(4) laypnr -threads $(PNR_THREADS) -no_splash -exit -log $(3) $(2) > /dev/null

# A timing report's session; the report script adds its own and its log
report_session = laypnr -threads $(REPORT_THREADS) -no_splash -exit

# ----------------------------------------------------------------------------
# Equivalence of a layout netlist with the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses inputs in its working folder and paths through a symbolic
# link, so a proof runs in the real folder with its inputs in in/. Scan
# shift is held off, and the scan outputs, which the RTL ties low, are left
# out of both sides. Registers without a reset (the FIFO and queue words)
# may power up as the reset leaves them.
#
# An x of the reference may take any value (golden_x: dont_care), as the
# help of gatesyn ref asks where its findings name x. Its only x are the
# FIFO's head reads at a read pointer of 6 or 7, past the end of the six
# entries (SV-276): the language leaves that value open and the netlist
# picks one. Under golden_x: free the netlist had to match every value
# there, and the proof ended undecided at its budget. The tile's proof
# stops where the reference has any other x.
#
# The tile's netlist holds the spare cells, whose outputs are open. With
# free registers eqcheck takes them as stores that no compare point sees
# and needs no key for them. Its refusal of registers that nothing reads
# (unread: refuse) belongs to the per-register reset rule (resets), which
# this job does not set. The key that accepts them (unread: spare) lets off
# every such register, whatever its name, and is refused beside
# golden_x: dont_care.

comma := ,
empty :=
space := $(empty) $(empty)

# $(call reference,TOP,LIBS,FILES,OUT,REMOVED_PORTS)
reference = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(5)) \
            -o $(4) --findings $(4).findings $(3) > $(4).log 2>&1

# $(call proof_job,FILE,TOP,LIBS,CLOCK,RESET)
define proof_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(2)'" \
	    "verilog_design2_top: '$(2)'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(3),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['$(4)']" \
	    "reset: {$(5): 0}" \
	    "reset_cycles: 4" \
	    "unset_registers: chosen_after_reset" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(PROOF_THREADS)" \
	    "budget_wall_s: 600" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(1)
endef

# $(call prove,JOB_DIR)
prove = cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.out 2>&1

# ----------------------------------------------------------------------------
# Scan shift test
# ----------------------------------------------------------------------------
# Four-state simulation from unknown flops, without cell delays or timing
# checks (-nospecify): the shift timing is the sign-off's. poppy exits 1 when
# the bench calls $error.

# $(call scan_shift,DIR)
scan_shift = poppy sim -f $(1)/files.f -f $(1)/plusargs.f --top tlr_scan_tb -nospecify \
             --threads $(SIM_THREADS) > $(1)/sim.log 2>&1
