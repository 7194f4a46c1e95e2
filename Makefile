# ============================================================================
# Makefile : synthesis and layout stages of the tile and the top
# ============================================================================
# A stage runs again when the content of one of its inputs changes. Each
# stage has a stamp file holding the hashes of its inputs, rewritten only
# when they differ, and the stage's result depends on the stamp alone.

include tools/flow.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD   := build
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
           $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_SS_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                 $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
KIT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
            $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

TILE_DIR := $(BUILD)/tlr_tile
TOP_DIR  := $(BUILD)/tlr

.PHONY: FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# RTL file lists of the design descriptions
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Stage name without its number: 2_scan_swap gives scan_swap
script_of = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))

# A level's own script of a stage, else the one both levels share
script_path = $(firstword $(wildcard flow/$(1)/$(call script_of,$(2)).tcl) flow/$(call script_of,$(2)).tcl)

# $(call stream,LEVEL_DIR,TOP,LEFS,GDS_FILES,ALLOW_EMPTY): the final DEF as
# GDS by KLayout, with the kit's layer map and the cells kept as instances.
# The technology file names its LEFs from the DEF's folder, or the vias are
# lost.
define stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	    --lef-files $(3) --reference-dir $(1) > $(1)/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(5)' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final.def \
	    -rd in_files="$(4)" -rd seal_file="" -rd out_file=$(1)/final.gds \
	    -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(1)/gds.log 2>&1
endef

# $(call write_stamp,INPUTS)
define write_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(1) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Inputs of one stage beside its script, as STAGE_INPUTS_<flow dir>_<stage>
STAGE_INPUTS_tile_9_spares   := flow/tile/spare_plan.tcl
STAGE_INPUTS_top_9_spares    := flow/top/spare_plan.tcl
STAGE_INPUTS_tile_7_stitch   := flow/scan_rule.tcl
STAGE_INPUTS_top_7_stitch    := flow/scan_rule.tcl
STAGE_INPUTS_tile_12_restitch := flow/scan_rule.tcl
STAGE_INPUTS_top_15_eco      := flow/top/eco_hold_endpoints.txt
STAGE_INPUTS_tile_16_hold_recovery := flow/tile/hold_endpoints.txt

# $(call stage_rule,LEVEL_DIR,FLOW_DIR,STAGE,PREVIOUS,SHARED,ALIAS)
define stage_rule
$(1)/$(3).odb: $(1)/$(3).stamp
	STAGE=$(3) PREVIOUS=$(4) $$(call layout,$(1),$(call script_path,$(2),$(3)),$(1)/$(3).log,flow/$(2))

$(1)/$(3).stamp: $(4) $(call script_path,$(2),$(3)) $(5) $(STAGE_INPUTS_$(2)_$(3)) FORCE
	$$(call write_stamp,$(4) $(call script_path,$(2),$(3)) $(5) $(STAGE_INPUTS_$(2)_$(3)))

.PHONY: $(6)-$(call script_of,$(3))
$(6)-$(call script_of,$(3)): $(1)/$(3).odb
endef

# $(call level_rules,LEVEL_DIR,FLOW_DIR,FIRST_INPUT,STAGES,SHARED,ALIAS)
define level_rules
$(eval previous := $(3))
$(foreach stage,$(4),\
  $(eval $(call stage_rule,$(1),$(2),$(stage),$(previous),$(5),$(6)))\
  $(eval previous := $(1)/$(stage).odb))
endef

# ----------------------------------------------------------------------------
# Tile partition
# ----------------------------------------------------------------------------
TILE_FILES  := $(call design_files,designs/tlr_tile.json)
TILE_SDC    := constraints/tlr_tile_func.sdc
TILE_SHARED := flow/kit.tcl flow/tile/timing.tcl flow/tile/margins.tcl $(TILE_SDC)
TILE_STAGES := 1_floorplan 2_scan_swap 3_taps 4_power 5_pins \
               6_place_initial 7_stitch 8_place 9_spares 10_repair \
               11_cts 12_restitch 13_cts_repair \
               14_global_route 15_detail_route 16_hold_recovery 17_finish

.PHONY: tile-synth tile-abstract tile-gds tile-proof tile-early tile-check tile-picture tile-vt

tile-synth: $(TILE_DIR)/synth.v

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp
	$(call synthesize,tlr_tile,$(TILE_SDC),$@,$(TILE_FILES),,)

$(TILE_DIR)/synth.stamp: $(TILE_FILES) tools/synth.tcl $(TILE_SDC) FORCE
	$(call write_stamp,$(TILE_FILES) tools/synth.tcl $(TILE_SDC))

$(call level_rules,$(TILE_DIR),tile,$(TILE_DIR)/synth.v,$(TILE_STAGES),$(TILE_SHARED),tile)

# Abstract for the top, from the routed tile, one session a corner
TILE_VIEWS := $(TILE_DIR)/tlr_tile.lef $(TILE_DIR)/tlr_tile_ss.lib $(TILE_DIR)/tlr_tile_tt.lib $(TILE_DIR)/tlr_tile_ff.lib

tile-abstract: $(TILE_VIEWS)

$(TILE_VIEWS) &: $(TILE_DIR)/abstract.stamp
	CORNER=SS $(call layout,$(TILE_DIR),flow/tile/abstract.tcl,$(TILE_DIR)/abstract_ss.log,flow/tile)
	CORNER=TT $(call layout,$(TILE_DIR),flow/tile/abstract.tcl,$(TILE_DIR)/abstract_tt.log,flow/tile)
	CORNER=FF $(call layout,$(TILE_DIR),flow/tile/abstract.tcl,$(TILE_DIR)/abstract_ff.log,flow/tile)

$(TILE_DIR)/abstract.stamp: $(TILE_DIR)/17_finish.odb flow/tile/abstract.tcl $(TILE_SHARED) FORCE
	$(call write_stamp,$(TILE_DIR)/17_finish.odb $(TILE_DIR)/final.spef flow/tile/abstract.tcl $(TILE_SHARED))

# Layout of the routed tile, streamed with the kit's cells
tile-gds: $(TILE_DIR)/final.gds

$(TILE_DIR)/final.gds: $(TILE_DIR)/17_finish.odb
	$(call stream,$(TILE_DIR),tlr_tile,$(KIT_LEFS),$(KIT_GDS),)

# Equivalence of the placed tile's netlist with the RTL, scan shift held off.
# The netlist is proved with its spare cells as placed, under no setting of
# their own: nothing reads a spare, so no compare point sees one. A netlist
# written without them would prove less than the one that is built, and the
# setting that accepts unread registers is not limited to the spares.
TILE_PROOF := $(TILE_DIR)/proof

tile-proof: $(TILE_DIR)/10_repair.odb
	rm -rf $(TILE_PROOF) && mkdir -p $(TILE_PROOF)/in
	cp -r $(TILE_DIR)/synth.stages $(TILE_PROOF)/in/stages
	cp $(TILE_DIR)/10_repair.v $(TILE_PROOF)/in/net.v
	python3 -c 'import sys; p = sys.argv[1]; s = open(p).read(); s = s.replace(",\n    scan_out);", ");", 1).replace(" output [3:0] scan_out;", " wire [3:0] scan_out;", 1); open(p, "w").write(s)' $(TILE_PROOF)/in/net.v
	$(call reference,tlr_tile,$(KIT_SS_LIBS),$(TILE_FILES),$(TILE_PROOF)/in/ref.v,scan_out)
	@# The job lets the reference's x take any value: stop at any x but the FIFO's head reads
	! grep -E '^(x|z|undriven|full_case|parallel_case) ' $(TILE_PROOF)/in/ref.v.findings | grep -vxE 'x (Index in tlr_tile|u_fifo\.head_[a-z_]+)'
	! grep 'SV-276' $(TILE_PROOF)/in/ref.v.log | grep -v 'tlr_tile_fifo.sv:[0-9]*: this read of stored_'
	$(call proof_job,$(TILE_PROOF)/job.yaml,tlr_tile,$(KIT_SS_LIBS),clk,rst_n)
	$(call prove,$(TILE_PROOF))

tile-early: $(TILE_DIR)/10_repair.odb
	signoff run signoff/tlr_tile.toml --early $(TILE_DIR)/10_repair.def --out $(BUILD)/signoff/tlr_tile.early -j 4

tile-check: $(TILE_DIR)/10_repair.odb
	LEVEL=tile DEF=$(TILE_DIR)/10_repair.def $(report_session) scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL)'

tile-vt: $(TILE_DIR)/10_repair.odb
	tclsh scripts/vt_share.tcl $(TILE_DIR)/10_repair.def

# Pictures of placement and routing: final_placement.png and final_routing.png
tile-picture: $(TILE_DIR)/17_finish.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TILE_DIR)/final.def IMAGE=$(TILE_DIR)/final.png \
	    openroad -no_splash -exit scripts/picture.tcl > $(TILE_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
TOP_FILES  := $(call design_files,design.json)
TOP_SDC    := constraints/tlr_func.sdc
TOP_MACROS := $(KIT_LIB)/fakeregfile_128x64.lib
TOP_VIEWS  := $(TILE_VIEWS)
TOP_SHARED := flow/kit.tcl flow/top/timing.tcl flow/top/views.tcl flow/top/margins.tcl $(TOP_SDC) $(TOP_VIEWS)
TOP_STAGES := 1_floorplan 2_scan_swap 3_taps 4_power 5_pins \
              6_place_initial 7_stitch 8_place 9_spares 10_repair \
              11_cts 12_cts_repair 13_global_route 14_detail_route 15_eco 16_finish

.PHONY: top-synth top-gds top-early top-early-synth top-early-placed top-check top-clock top-picture top-vt

top-synth: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(call synthesize,tlr,$(TOP_SDC),$@,$(TOP_FILES),tlr_tile,$(TOP_MACROS))

$(TOP_DIR)/synth.stamp: $(TOP_FILES) tools/synth.tcl $(TOP_SDC) FORCE
	$(call write_stamp,$(TOP_FILES) tools/synth.tcl $(TOP_SDC))

$(call level_rules,$(TOP_DIR),top,$(TOP_DIR)/synth.v,$(TOP_STAGES),$(TOP_SHARED),top)

# Layout of the routed top, with the tile's layout merged in. The register
# files are black boxes with no layout of their own.
top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/final.gds: $(TOP_DIR)/16_finish.odb $(TILE_DIR)/final.gds
	$(call stream,$(TOP_DIR),tlr,$(KIT_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef $(TILE_DIR)/tlr_tile.lef,$(KIT_GDS) $(TILE_DIR)/final.gds,fakeregfile.*)

top-early: $(TOP_DIR)/synth.v $(TILE_VIEWS)
	signoff run signoff/tlr.toml --early $(TOP_DIR)/synth.v --out $(BUILD)/signoff/tlr.early -j 4

# The same before the tile is laid out: the tile has its RTL's ports only
top-early-synth: $(TOP_DIR)/synth.v
	signoff run signoff/tlr.toml --early $(TOP_DIR)/synth.v -D tile=$(CI_DIR)/no_tile_views \
	    --out $(BUILD)/signoff/tlr.early_synth -j 4

top-early-placed: $(TOP_DIR)/10_repair.odb
	signoff run signoff/tlr.toml --early $(TOP_DIR)/10_repair.def --out $(BUILD)/signoff/tlr.early_placed -j 4

top-check: $(TOP_DIR)/10_repair.odb
	LEVEL=top DEF=$(TOP_DIR)/10_repair.def LEFS="$(KIT_LEF)/fakeregfile_128x64.lef $(TILE_DIR)/tlr_tile.lef" \
	    $(report_session) scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL)'

top-clock: $(TOP_DIR)/16_finish.odb
	FINAL=16_finish $(call layout,$(TOP_DIR),scripts/clock_targets.tcl,$(TOP_DIR)/clock_targets.log,flow/top) || \
	    { grep -E '^(PASS|FAIL)? ' $(TOP_DIR)/clock_targets.log; exit 1; }
	grep -E '^(PASS|FAIL)? ' $(TOP_DIR)/clock_targets.log

top-vt: $(TOP_DIR)/10_repair.odb
	tclsh scripts/vt_share.tcl $(TOP_DIR)/10_repair.def

# SLVT share of both levels' routed layouts
.PHONY: vt-final

vt-final: $(TILE_DIR)/17_finish.odb $(TOP_DIR)/16_finish.odb
	tclsh scripts/vt_share.tcl $(TILE_DIR)/final.def
	tclsh scripts/vt_share.tcl $(TOP_DIR)/final.def

# Pictures of placement and routing: final_placement.png and final_routing.png
top-picture: $(TOP_DIR)/16_finish.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/final.def IMAGE=$(TOP_DIR)/final.png \
	    LEFS="$(KIT_LEF)/fakeregfile_128x64.lef $(TILE_DIR)/tlr_tile.lef" \
	    openroad -no_splash -exit scripts/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Scan shift test
# ----------------------------------------------------------------------------
# A pattern through each of the 20 chains of the routed top and its sixteen
# tiles in shift mode, each chain's length checked against the stitch logs.
# Another netlist or log can be given on the command line.
SCAN_DIR       := $(BUILD)/scan
SCAN_TOP       := $(TOP_DIR)/final.v
SCAN_TILE      := $(TILE_DIR)/final.v
SCAN_TOP_PLAN  := $(TOP_DIR)/7_stitch.log
SCAN_TILE_PLAN := $(TILE_DIR)/12_restitch.log

.PHONY: scan-test scan-spare-fault

scan-test: $(SCAN_TOP) $(SCAN_TILE) $(SCAN_TOP_PLAN) $(SCAN_TILE_PLAN)
	scripts/scan_inputs.sh $(SCAN_DIR) $(SCAN_TOP) $(SCAN_TILE) $(SCAN_TOP_PLAN) $(SCAN_TILE_PLAN)
	@$(call scan_shift,$(SCAN_DIR)); status=$$?; \
	grep -E '^(PASS|FAIL|SCAN) ' $(SCAN_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log; then \
	    grep -q '^SCAN ' $(SCAN_DIR)/sim.log || echo "SCAN FAIL: no verdict, exit $$status (see $(SCAN_DIR)/sim.log)"; \
	    exit 1; \
	fi

# The floorplan and scan targets check on a copy of the tile's placed DEF in
# which one spare flop's SE is off its tie net. It must fail there, naming
# that flop, and pass on an unchanged copy.
SCAN_SPARE_FAULT := $(BUILD)/scan_spare_fault

scan-spare-fault: $(TILE_DIR)/10_repair.odb
	tclsh scripts/scan_spare_fault.tcl $(TILE_DIR)/10_repair.def $(SCAN_SPARE_FAULT)
	LEVEL=tile DEF=$(SCAN_SPARE_FAULT)/same.def $(report_session) scripts/check_floorplan.tcl > $(SCAN_SPARE_FAULT)/check_same.txt 2>&1 || \
	    { grep -E '^(PASS|FAIL)' $(SCAN_SPARE_FAULT)/check_same.txt; echo "FAULT TEST BROKEN: the check fails on the unchanged copy"; exit 1; }
	@echo "unchanged copy: $$(grep -E '^PASS floorplan' $(SCAN_SPARE_FAULT)/check_same.txt)"
	@LEVEL=tile DEF=$(SCAN_SPARE_FAULT)/untied.def $(report_session) scripts/check_floorplan.tcl > $(SCAN_SPARE_FAULT)/check_untied.txt 2>&1; \
	status=$$?; flop=$$(cat $(SCAN_SPARE_FAULT)/flop.txt); grep -E '^(PASS|FAIL)' $(SCAN_SPARE_FAULT)/check_untied.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL spares .*$$flop SE not tied low" $(SCAN_SPARE_FAULT)/check_untied.txt; then \
	    echo "FAULT CAUGHT: the floorplan and scan targets check fails on $$flop with SE untied"; \
	else echo "FAULT MISSED: the check did not fail on $$flop with SE untied"; exit 1; fi

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A level's spare list holds every spare cell of one of its databases with
# its location and connections. The spare stage's list is the spare
# report's reference, and the routed level's list goes to the hand-off.
# spare-report judges both routed levels against their spare stages' lists
# and prints each level's summary and faults. spare-report-fault plants a
# removed, a moved and a clocked spare in a copy of the routed tile and
# passes only if the report passes on an unmodified copy and fails on the
# faulty one, naming each fault.
SPARE_DIR     := $(BUILD)/spares
SPARE_FAULT   := $(SPARE_DIR)/fault
SPARE_CLUSTER ?= c07

$(TILE_DIR)/%.spare_list.txt: $(TILE_DIR)/%.odb scripts/spare_list.tcl
	DATABASE=$< OUT=$@ $(call layout,$(TILE_DIR),scripts/spare_list.tcl,$(TILE_DIR)/$*.spare_list.log,flow/tile)

$(TOP_DIR)/%.spare_list.txt: $(TOP_DIR)/%.odb scripts/spare_list.tcl
	DATABASE=$< OUT=$@ $(call layout,$(TOP_DIR),scripts/spare_list.tcl,$(TOP_DIR)/$*.spare_list.log,flow/top)

# $(call spare_run,LEVEL_DIR,FLOW_DIR,DATABASE,REPORT): the report's shell
# commands; they print its summary and faults and set failed=1 unless it
# exits 0 with SPARES PASS
spare_run = rm -f $(4); \
	DATABASE=$(3) REFERENCE=$(1)/9_spares.spare_list.txt REPORT=$(4) \
	    $(call layout,$(1),scripts/spare_report.tcl,$(basename $(4)).log,$(2)); status=$$?; \
	grep -E '^(SPARES|FAIL) ' $(4) 2>/dev/null; \
	if [ $$status -ne 0 ] || ! grep -q '^SPARES PASS' $(4) 2>/dev/null; then \
	    failed=1; grep -q '^SPARES ' $(4) 2>/dev/null || \
	        echo "SPARES FAIL $(3): no verdict, exit $$status (see $(basename $(4)).log)"; \
	fi

.PHONY: spare-report spare-report-fault

spare-report: $(TILE_DIR)/17_finish.odb $(TILE_DIR)/9_spares.spare_list.txt $(TOP_DIR)/16_finish.odb $(TOP_DIR)/9_spares.spare_list.txt \
              scripts/spare_report.tcl
	@mkdir -p $(SPARE_DIR); failed=0; \
	$(call spare_run,$(TILE_DIR),flow/tile,$(TILE_DIR)/17_finish.odb,$(SPARE_DIR)/tlr_tile.txt); \
	$(call spare_run,$(TOP_DIR),flow/top,$(TOP_DIR)/16_finish.odb,$(SPARE_DIR)/tlr.txt); \
	exit $$failed

spare-report-fault: $(TILE_DIR)/17_finish.odb $(TILE_DIR)/9_spares.spare_list.txt scripts/spare_report.tcl scripts/spare_fault.tcl
	@mkdir -p $(SPARE_FAULT)
	rm -f $(SPARE_FAULT)/*.odb $(SPARE_FAULT)/faults.txt
	DATABASE=$(TILE_DIR)/17_finish.odb CLUSTER=$(SPARE_CLUSTER) SAME=$(SPARE_FAULT)/same.odb \
	    FAULTY=$(SPARE_FAULT)/faulty.odb FAULTS=$(SPARE_FAULT)/faults.txt \
	    $(call layout,$(TILE_DIR),scripts/spare_fault.tcl,$(SPARE_FAULT)/fault.log,flow/tile)
	@failed=0; $(call spare_run,$(TILE_DIR),flow/tile,$(SPARE_FAULT)/same.odb,$(SPARE_FAULT)/same.txt); \
	if [ $$failed -ne 0 ]; then echo "FAULT TEST BROKEN: the report fails on the unmodified copy"; exit 1; fi
	@failed=0; $(call spare_run,$(TILE_DIR),flow/tile,$(SPARE_FAULT)/faulty.odb,$(SPARE_FAULT)/faulty.txt); \
	missed=0; \
	while read kind name; do \
	    if grep -q "^FAIL $$kind $$name:" $(SPARE_FAULT)/faulty.txt; then echo "FAULT CAUGHT: $$kind $$name"; \
	    else echo "FAULT MISSED: $$kind $$name"; missed=1; fi; \
	done < $(SPARE_FAULT)/faults.txt; \
	if [ $$failed -eq 0 ] || [ $$(wc -l < $(SPARE_FAULT)/faults.txt) -ne 3 ]; then \
	    echo "FAULT MISSED: the report does not fail on the three planted faults"; exit 1; fi; \
	exit $$missed

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The model tests, the bench, coverage and mutants, the comparison with
# release 1.2's RTL and the clock gate enable report, the tile
# through placement with its floorplan and scan targets, both levels' constraints (the top's on its
# synthesised netlist, without the tile's views) and the proof of the placed
# tile's netlist. The checks of the RTL and the layout steps run side by
# side, each group in order; every step runs whatever failed before it, and
# its log is kept in build/ci.
CI_DIR := $(BUILD)/ci

.PHONY: ci

ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.status; \
	step() { name=$$1; shift; \
	    if "$$@" > $(CI_DIR)/$$name.log 2>&1; then echo passed > $(CI_DIR)/$$name.status; echo "PASS $$name"; \
	    elif grep -q "^ci_$$name[[:space:]]" signoff/pending; then echo listed > $(CI_DIR)/$$name.status; \
	        echo "MISS $$name, listed in signoff/pending (see $(CI_DIR)/$$name.log)"; \
	    else echo failed > $(CI_DIR)/$$name.status; echo "FAIL $$name (see $(CI_DIR)/$$name.log)"; fi; }; \
	{ step model      python3 -m pytest -q -p no:cacheprovider model; \
	  step top-bench  signoff run signoff/tlr.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_tlr -j 4; \
	  step tile-bench signoff run signoff/tlr_tile.toml --only lock,design,bench --out $(BUILD)/signoff/ci_tlr_tile -j 4; \
	  step trace-compare $(MAKE) --no-print-directory trace-compare; \
	  step gate-enables  $(MAKE) --no-print-directory gate-enables; } & \
	{ step tile-place $(MAKE) --no-print-directory tile-repair; \
	  step tile-check $(MAKE) --no-print-directory tile-check; \
	  step tile-early $(MAKE) --no-print-directory tile-early; \
	  step top-early  $(MAKE) --no-print-directory top-early-synth; \
	  step tile-proof $(MAKE) --no-print-directory tile-proof; } & \
	wait; \
	passed=$$(grep -l passed $(CI_DIR)/*.status | wc -l); failed=$$(grep -l failed $(CI_DIR)/*.status | wc -l); \
	listed=$$(grep -l listed $(CI_DIR)/*.status | wc -l); \
	echo "$$listed listed misses"; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# ----------------------------------------------------------------------------
# Reports, sign-off and hand-off
# ----------------------------------------------------------------------------
# The project's own reports read both levels' final netlists and parasitics,
# with the sign-off runs' own views where they have run.
.PHONY: reports alignment neighbours clocks ir-sum signoff handoff

reports: $(TILE_DIR)/final.gds $(TOP_DIR)/final.gds
	LAYOUT_SESSION='$(report_session)' TILE_SIGNOFF=$(BUILD)/signoff/tlr_tile TOP_SIGNOFF=$(BUILD)/signoff/tlr \
	    scripts/run_reports.sh

# IR drop of both levels' sign-off runs, summed per rail
ir-sum:
	python3 scripts/ir_sum.py $(BUILD)/signoff/tlr/report.json $(BUILD)/signoff/tlr_tile/report.json

alignment:
	scripts/run_reports.sh alignment_report

neighbours:
	LAYOUT_SESSION='$(report_session)' scripts/run_reports.sh neighbour_report

clocks:
	LAYOUT_SESSION='$(report_session)' scripts/run_reports.sh clock_report

# Every level from a clean checkout to GDS and its hand-off views, then the
# sign-off command at each level, tile first, and the project's own reports,
# scan test, power tables, idle power, the drop-in check, the spare
# report, and the fault tests of the spare report, the scan targets check's
# spare rule and the fix stage. The views are built first, because the sign-off compares the
# committed copies in handoff/ with them.
# SIGNOFF_FLAGS passes --record or --release to both runs; SIGNOFF_JOBS sets
# the number of checks that each run takes at once (it changes no result).
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 8

signoff: tile-gds tile-abstract top-gds handoff-views
	signoff run signoff/tlr_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/tlr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory reports tile-check top-check vt-final top-clock scan-test ir-sum power-tables idle-power \
	    dropin-check spare-report spare-report-fault scan-spare-fault fix-fault

# ----------------------------------------------------------------------------
# Power: tables by unit and class, and the idle figures
# ----------------------------------------------------------------------------
# power-tables sums each level's sign-off power table by unit, cell class
# and register group. idle-power runs the sign-off's power check on the
# idle window (the idle case of the run '+case=idle,one_column') and judges
# the idle goals: the tile by signoff/tlr_tile_idle.toml, then the top with
# its sixteen tiles at the tile's idle figure, by a configuration written into the build folder
# (the figure comes from the tile's run, so it is not committed).
IDLE_DIR    := $(BUILD)/idle
IDLE_CHECKS := bench,placement,power,goals

.PHONY: power-tables idle-power

power-tables:
	python3 scripts/power_table.py $(BUILD)/signoff/tlr_tile > $(BUILD)/signoff/tlr_tile_power_table.txt
	python3 scripts/power_table.py $(BUILD)/signoff/tlr > $(BUILD)/signoff/tlr_power_table.txt
	head -20 $(BUILD)/signoff/tlr_tile_power_table.txt $(BUILD)/signoff/tlr_power_table.txt

idle-power:
	@mkdir -p $(IDLE_DIR)
	signoff run signoff/tlr_tile_idle.toml --only $(IDLE_CHECKS) --out $(BUILD)/signoff/tlr_tile_idle -j 4
	python3 scripts/idle_config.py signoff/tlr_idle.toml $(BUILD)/signoff/tlr_tile_idle/report.json > $(IDLE_DIR)/tlr_idle.toml
	signoff run $(IDLE_DIR)/tlr_idle.toml --only $(IDLE_CHECKS) --out $(BUILD)/signoff/tlr_idle -j 4
	python3 scripts/power_table.py $(BUILD)/signoff/tlr_tile_idle > $(BUILD)/signoff/tlr_tile_idle_power_table.txt
	python3 scripts/power_table.py $(BUILD)/signoff/tlr_idle > $(BUILD)/signoff/tlr_idle_power_table.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# make handoff writes the views to build/handoff. The small text views (the
# tile's LEF and Liberty, the top's SDC of each mode, each level's spare
# list) are copied to handoff/ and committed, and the manifest there lists
# every view with its size and checksum. The views and manifests of
# releases 1.0, 1.1 and 1.2 stay in handoff/release-1.0, handoff/release-1.1
# and handoff/release-1.2 as records; each is rebuilt from its own commit.
# Release 1.2's tile LEF and top pin list there are the reference of the
# drop-in check. ASAP7 has one set of extraction rules, so the parasitics of
# the three corners are one extraction under three names.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_SMALL   := $(HANDOFF_DIR)/tlr_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tlr_tile_$(corner).lib) \
                   $(HANDOFF_DIR)/tlr_func.sdc $(HANDOFF_DIR)/tlr_shift.sdc \
                   $(HANDOFF_DIR)/tlr_tile_spares.txt $(HANDOFF_DIR)/tlr_spares.txt
HANDOFF_LARGE   := $(foreach level,tlr tlr_tile,$(HANDOFF_DIR)/$(level).gds $(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level)_physical.v \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).spef))

.PHONY: handoff-views

handoff-views: $(HANDOFF_SMALL) $(HANDOFF_LARGE)

handoff: handoff-views scripts/handoff_manifest.sh scripts/gds_digest.py
	cp $(HANDOFF_SMALL) handoff/
	RELEASE=2.1 scripts/handoff_manifest.sh $(HANDOFF_SMALL) $(HANDOFF_LARGE) > handoff/manifest.txt

# Tile abstract and timing views, under the project's banner
$(HANDOFF_DIR)/tlr_tile.lef: $(TILE_DIR)/tlr_tile.lef scripts/handoff_header.tcl
	@mkdir -p $(@D)
	tclsh scripts/handoff_header.tcl $< $@ "abstract of the tile partition"

$(HANDOFF_DIR)/tlr_tile_%.lib: $(TILE_DIR)/tlr_tile_%.lib scripts/handoff_header.tcl
	@mkdir -p $(@D)
	tclsh scripts/handoff_header.tcl $< $@ "timing view of the tile partition, corner $*"

# Top constraints of each mode, standing alone
$(HANDOFF_DIR)/tlr_%.sdc: constraints/tlr_%.sdc $(TOP_DIR)/16_finish.odb $(TILE_VIEWS) \
                          scripts/handoff_sdc.tcl scripts/handoff_header.tcl
	@mkdir -p $(@D)
	FINAL=16_finish MODE=$* OUT=$(TOP_DIR)/handoff_$*.sdc $(call layout,$(TOP_DIR),scripts/handoff_sdc.tcl,$(TOP_DIR)/handoff_$*.log,flow/top)
	tclsh scripts/handoff_header.tcl $(TOP_DIR)/handoff_$*.sdc $@ "top constraints, mode $*" \
	    "The reason for each exception is given in constraints/tlr_$*.sdc."

# Netlists with and without physical cells
$(HANDOFF_DIR)/tlr.v $(HANDOFF_DIR)/tlr_physical.v &: $(TOP_DIR)/16_finish.odb scripts/handoff_netlist.tcl
	@mkdir -p $(@D)
	STAGE=16_finish NETLIST=$(HANDOFF_DIR)/tlr.v PHYSICAL=$(HANDOFF_DIR)/tlr_physical.v \
	    $(call layout,$(TOP_DIR),scripts/handoff_netlist.tcl,$(TOP_DIR)/handoff_netlist.log,flow/top)

$(HANDOFF_DIR)/tlr_tile.v $(HANDOFF_DIR)/tlr_tile_physical.v &: $(TILE_DIR)/17_finish.odb scripts/handoff_netlist.tcl
	@mkdir -p $(@D)
	STAGE=17_finish NETLIST=$(HANDOFF_DIR)/tlr_tile.v PHYSICAL=$(HANDOFF_DIR)/tlr_tile_physical.v \
	    $(call layout,$(TILE_DIR),scripts/handoff_netlist.tcl,$(TILE_DIR)/handoff_netlist.log,flow/tile)

# Spare cells of each routed level
$(HANDOFF_DIR)/tlr_tile_spares.txt: $(TILE_DIR)/17_finish.spare_list.txt scripts/handoff_header.tcl
	@mkdir -p $(@D)
	tclsh scripts/handoff_header.tcl $< $@ "spare cells of the tile partition"

$(HANDOFF_DIR)/tlr_spares.txt: $(TOP_DIR)/16_finish.spare_list.txt scripts/handoff_header.tcl
	@mkdir -p $(@D)
	tclsh scripts/handoff_header.tcl $< $@ "spare cells of the top"

# Layouts (the top's with the sixteen tiles merged) and parasitics
$(HANDOFF_DIR)/tlr.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tlr_tile.gds: $(TILE_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tlr_$(corner).spef): $(TOP_DIR)/16_finish.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/final.spef $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tlr_tile_$(corner).spef): $(TILE_DIR)/17_finish.odb
	@mkdir -p $(@D)
	cp $(TILE_DIR)/final.spef $@

# ----------------------------------------------------------------------------
# Drop-in check against release 1.2
# ----------------------------------------------------------------------------
# dropin-check compares the built tile LEF with release 1.2's (size, class,
# site and every pin's direction, use, layers and shapes; obstructions
# aside) and the pin list of the built top, written to build/dropin, with
# release 1.2's (die area and every pin's shapes and placement). It reads
# the views as they stand, so make signoff builds them first; DROPIN_LEF and
# DROPIN_DEF judge another build. dropin-fault moves one pin in a copy of
# each reference and passes only if the check fails on each copy and passes
# on the unmoved copies.
DROPIN_DIR       := $(BUILD)/dropin
DROPIN_LEF       ?= $(TILE_DIR)/tlr_tile.lef
DROPIN_DEF       ?= $(TOP_DIR)/final.def
DROPIN_COMMIT    ?= $(shell git rev-parse --short HEAD)
DROPIN_REFERENCE := --ref-lef handoff/release-1.2/tlr_tile.lef --ref-pins handoff/release-1.2/tlr_pins.txt

.PHONY: dropin-check dropin-fault

dropin-check:
	@mkdir -p $(DROPIN_DIR)
	python3 scripts/dropin_check.py $(DROPIN_REFERENCE) --pins-out $(DROPIN_DIR)/tlr_pins.txt \
	    --commit $(DROPIN_COMMIT) $(DROPIN_LEF) $(DROPIN_DEF) | tee $(DROPIN_DIR)/report.txt

# Each moved copy must make the check exit non-zero with DROPIN FAIL and
# name the moved pin.
DROPIN_FAULT := $(DROPIN_DIR)/fault

dropin-fault:
	python3 scripts/dropin_fault.py handoff/release-1.2/tlr_tile.lef handoff/release-1.2/tlr_pins.txt $(DROPIN_FAULT)
	python3 scripts/dropin_check.py $(DROPIN_REFERENCE) $(DROPIN_FAULT)/same_tile.lef $(DROPIN_FAULT)/same_pins.txt \
	    > $(DROPIN_FAULT)/check_same.txt || { cat $(DROPIN_FAULT)/check_same.txt; echo "FAULT TEST BROKEN: the unmoved copies fail"; exit 1; }
	@python3 scripts/dropin_check.py $(DROPIN_REFERENCE) $(DROPIN_FAULT)/moved_tile.lef $(DROPIN_FAULT)/same_pins.txt \
	    > $(DROPIN_FAULT)/check_moved_lef.txt; status=$$?; cat $(DROPIN_FAULT)/check_moved_lef.txt; \
	if [ $$status -ne 0 ] && tail -1 $(DROPIN_FAULT)/check_moved_lef.txt | grep -qx 'DROPIN FAIL' && \
	    grep -q '^DIFF  MACRO tlr_tile PIN dn_in\[0\]:' $(DROPIN_FAULT)/check_moved_lef.txt; then \
	    echo "FAULT CAUGHT: the drop-in check fails on the tile pin moved one track"; \
	else echo "FAULT MISSED: the drop-in check did not fail on the moved tile pin"; exit 1; fi
	@python3 scripts/dropin_check.py $(DROPIN_REFERENCE) $(DROPIN_FAULT)/same_tile.lef $(DROPIN_FAULT)/moved_pins.txt \
	    > $(DROPIN_FAULT)/check_moved_pins.txt; status=$$?; cat $(DROPIN_FAULT)/check_moved_pins.txt; \
	if [ $$status -ne 0 ] && tail -1 $(DROPIN_FAULT)/check_moved_pins.txt | grep -qx 'DROPIN FAIL' && \
	    grep -q '^DIFF  top prim_data\[0\]:' $(DROPIN_FAULT)/check_moved_pins.txt; then \
	    echo "FAULT CAUGHT: the drop-in check fails on the top pin moved one track"; \
	else echo "FAULT MISSED: the drop-in check did not fail on the moved top pin"; exit 1; fi

# ----------------------------------------------------------------------------
# Port trace and clock gate enable checks
# ----------------------------------------------------------------------------
# Release 1.2's RTL, taken from git, and the working tree's RTL each run
# every bench run of design.json in Verilator, with a port trace monitor and
# a counter on every clock gate's enable bound in from scripts/trace (the
# bench is not edited). trace-compare passes only if the bench passes on
# both (the reference may instead end with the bench's throughput verdict
# alone, which is printed as let pass) and, on every run, each band's record stream and every register read
# are the same on both; the port traces must also be equal cycle for cycle
# on the runs that TRACE_EXACT_RUNS selects: steady, the runs of
# TRACE_STEADY_RUNS, or all. gate-enables passes only if every gate's enable
# of the working tree's RTL is high at some cycle and low at another.
# trace-fault, trace-fault-swap and gate-fault plant one fault in a copy of
# the working tree's RTL and pass only if the check fails on it. Builds take
# two jobs each, side by side, and the runs four at a time.
TRACE_DIR           := $(BUILD)/trace
TRACE_REFERENCE     ?= 0870da6
TRACE_LIMIT_S       := 600
GATE_FAULT_FILE     ?= tlr_tile_stepper.sv
GATE_FAULT_INSTANCE ?= u_gate

# Runs that hold strip_ready high and in which admission never stalls on
# release 1.2's RTL, named as the sign-off names them
TRACE_STEADY_RUNS   := test=workload,case=workload case=small_draws,one_band case=reset \
                       case=draw_rate case=peak_flush
# Release 2.1 charges no credit for a step into a slot outside the close
# mask (specification 7.3), so admission takes items earlier wherever release
# 1.2 waited for credits, as in every run that stalls prim_ready or
# strip_ready and in the close streams of one_column. Only the steady runs
# stay cycle exact; records and reads are compared on every run.
TRACE_EXACT_RUNS    ?= steady
trace_exact         := $(if $(filter all,$(TRACE_EXACT_RUNS)),all,$(TRACE_STEADY_RUNS))
trace_check          = python3 scripts/trace/compare.py $(TRACE_DIR)/reference $(1) '$(trace_exact)'

.PHONY: trace-sources trace-runs trace-compare gate-enables trace-fault trace-fault-swap gate-fault

trace-sources:
	@git cat-file -e $(TRACE_REFERENCE)^{commit} 2>/dev/null || git fetch --quiet --unshallow 2>/dev/null || true
	@git cat-file -e $(TRACE_REFERENCE)^{commit} || \
	    { echo "TRACE FAIL: commit $(TRACE_REFERENCE) (release 1.2's RTL) is not in this clone"; exit 1; }
	@git diff --quiet $(TRACE_REFERENCE) -- tb/tlr_tb.sv || \
	    { echo "TRACE FAIL: tb/tlr_tb.sv differs from $(TRACE_REFERENCE)"; exit 1; }
	rm -rf $(TRACE_DIR)/reference/src $(TRACE_DIR)/work/src
	mkdir -p $(TRACE_DIR)/reference/src $(TRACE_DIR)/work/src
	git archive $(TRACE_REFERENCE) rtl design.json | tar -x -C $(TRACE_DIR)/reference/src
	cp -r rtl design.json $(TRACE_DIR)/work/src/

trace-runs: trace-sources
	@start=$$(date +%s); \
	scripts/trace/build.sh $(TRACE_DIR)/reference/src $(TRACE_DIR)/reference/obj 2 & reference=$$!; \
	scripts/trace/build.sh $(TRACE_DIR)/work/src $(TRACE_DIR)/work/obj 2 & work=$$!; \
	wait $$reference; first=$$?; wait $$work; second=$$?; \
	[ $$first -eq 0 ] && [ $$second -eq 0 ] && \
	scripts/trace/run_bench.sh $(TRACE_LIMIT_S) $(TRACE_DIR)/reference $(TRACE_DIR)/work && \
	echo "TRACE wall time $$(( $$(date +%s) - start )) s for both builds and both copies' runs"

trace-compare: trace-runs
	$(call trace_check,$(TRACE_DIR)/work) | tee $(TRACE_DIR)/compare.txt

gate-enables: trace-runs
	python3 scripts/trace/gate_enables.py $(TRACE_DIR)/work scripts/trace/constant_gates.txt $(TRACE_DIR)/gate_enables.txt

# strip_valid and strip_data one register later
trace-fault: trace-runs
	python3 scripts/trace/make_fault.py $(TRACE_DIR)/work/src $(TRACE_DIR)/fault_delay/src delay_strip
	scripts/trace/build.sh $(TRACE_DIR)/fault_delay/src $(TRACE_DIR)/fault_delay/obj 4
	scripts/trace/run_bench.sh $(TRACE_LIMIT_S) $(TRACE_DIR)/fault_delay
	@! $(call trace_check,$(TRACE_DIR)/fault_delay) > $(TRACE_DIR)/fault_delay/compare.txt; \
	cat $(TRACE_DIR)/fault_delay/compare.txt; \
	if grep -q 'port trace first difference' $(TRACE_DIR)/fault_delay/compare.txt; then \
	    echo "FAULT CAUGHT: the cycle-exact port trace fails on the delayed strip output"; \
	else echo "FAULT MISSED: the port trace comparison found no difference"; exit 1; fi

# The two records of the first beat that carries two of one band swapped
trace-fault-swap: trace-runs
	python3 scripts/trace/make_fault.py $(TRACE_DIR)/work/src $(TRACE_DIR)/fault_swap/src swap_records
	scripts/trace/build.sh $(TRACE_DIR)/fault_swap/src $(TRACE_DIR)/fault_swap/obj 4
	scripts/trace/run_bench.sh $(TRACE_LIMIT_S) $(TRACE_DIR)/fault_swap
	@! $(call trace_check,$(TRACE_DIR)/fault_swap) > $(TRACE_DIR)/fault_swap/compare.txt; \
	cat $(TRACE_DIR)/fault_swap/compare.txt; \
	if grep -q 'records: record stream of band' $(TRACE_DIR)/fault_swap/compare.txt; then \
	    echo "FAULT CAUGHT: the record stream comparison fails on the swapped pair of records"; \
	else echo "FAULT MISSED: the record stream comparison found no difference"; exit 1; fi

# One gate's enable tied to 1'b1; the trace comparison is shown as well
gate-fault: trace-runs
	python3 scripts/trace/make_fault.py $(TRACE_DIR)/work/src $(TRACE_DIR)/fault_gate/src tie_gate $(GATE_FAULT_FILE) $(GATE_FAULT_INSTANCE)
	scripts/trace/build.sh $(TRACE_DIR)/fault_gate/src $(TRACE_DIR)/fault_gate/obj 4
	scripts/trace/run_bench.sh $(TRACE_LIMIT_S) $(TRACE_DIR)/fault_gate
	-$(call trace_check,$(TRACE_DIR)/fault_gate) | tail -2
	@! python3 scripts/trace/gate_enables.py $(TRACE_DIR)/fault_gate scripts/trace/constant_gates.txt \
	    $(TRACE_DIR)/fault_gate/gate_enables.txt > $(TRACE_DIR)/fault_gate/report.txt; \
	grep -E 'FAIL|^GATES' $(TRACE_DIR)/fault_gate/report.txt; \
	if grep -q 'FAIL enable always high' $(TRACE_DIR)/fault_gate/report.txt; then \
	    echo "FAULT CAUGHT: the gate enable report fails on the gate tied open"; \
	else echo "FAULT MISSED: the gate enable report found no constant gate"; exit 1; fi

# ----------------------------------------------------------------------------
# Metal-only fix
# ----------------------------------------------------------------------------
# make tile-fix PATCH=FILE (or top-fix) applies a patch ("Patches of metal-only fixes") to
# the level's routed base with spare cells, routes only the changed nets
# with every other wire held, splices their wiring into the base's DEF,
# checks fill and wiring, extracts, and times at SS, TT and FF: the tile
# alone and flat at the top, the top flat with its tiles. Hold that the fix
# breaks is repaired with spare buffers, each round a further patch entry
# applied from the base again. Then the GDS, the base's timing for the
# comparison, the fix's record and its sign-off configuration are written.
# Everything goes to build/fix_<level>. The base is read as it stands in
# build/tlr_tile and build/tlr, and is never rebuilt from here.
FIX_ROUNDS      := 4
FIX_CORNERS     := SS TT FF

# Hold margin of the repair, as in the flow's routed repair
FIX_HOLD_MARGIN := 2

fix_dir_tile    := $(BUILD)/fix_tlr_tile
fix_dir_top     := $(BUILD)/fix_tlr
fix_flow_tile   := flow/tile
fix_flow_top    := flow/top
fix_base_tile   := $(TILE_DIR)
fix_base_top    := $(TOP_DIR)

# Each level's routed base: its last stage
fix_odb_tile    := $(TILE_DIR)/17_finish.odb
fix_odb_top     := $(TOP_DIR)/16_finish.odb
fix_lefs_tile   :=
fix_lefs_top    := $(KIT_LEF)/fakeregfile_128x64.lef $(TILE_DIR)/tlr_tile.lef
fix_config_tile := signoff/tlr_tile_fix.toml
fix_config_top  := signoff/tlr_fix.toml

# Timing views: name, tile folder, top folder (empty for the tile alone)
fix_views_tile  := tile:FIX: flat:FIX:$(TOP_DIR)
fix_views_top   := flat:$(TILE_DIR):FIX
fix_repair_view_tile := tile
fix_repair_view_top  := flat

FIX_DIR  = $(fix_dir_$(FIX))
FIX_FLOW = $(fix_flow_$(FIX))
FIX_BASE = $(fix_base_$(FIX))

# $(call fix_session,SCRIPT,LOG_NAME): one session of the fix stage
fix_session = EXTRA_LEFS="$(fix_lefs_$(FIX))" $(call layout,$(FIX_DIR),$(1),$(FIX_DIR)/$(2).log,$(FIX_FLOW))

# $(call fix_timing,SIDE): every view at every corner, SIDE fix or base. A
# view's FIX stands for the fix's folder, or on the base's side for the
# level's base folder.
define fix_timing
	fix=$$([ $(1) = fix ] && echo $(FIX_DIR) || echo $(FIX_BASE)); \
	for view in $(fix_views_$(FIX)); do for corner in $(FIX_CORNERS); do \
	    name=$${view%%:*}; rest=$${view#*:}; tile=$${rest%%:*}; top=$${rest#*:}; \
	    tile=$${tile/FIX/$$fix}; top=$${top/FIX/$$fix}; out=$(FIX_DIR)/timing/$(1)_$${name}_$$corner; \
	    ( if [ -n "$$top" ]; then export TOP_NETLIST=$$top/final.v TOP_SPEF=$$top/final.spef; fi; \
	      CORNER=$$corner OUT=$$out CHANGED=$(FIX_DIR)/changed_nets.txt \
	      CHANGED_IN=$$([ $(FIX) = tile ] && echo tiles || echo top) \
	      TILE_NETLIST=$$tile/final.v TILE_SPEF=$$tile/final.spef \
	      $(call layout,$(FIX_DIR),flow/fix/timing.tcl,$$out.log,$(FIX_FLOW)) ) || exit 1; \
	done; done
endef

.PHONY: tile-fix top-fix fix-level fix-round fix-base-timing

tile-fix:
	$(MAKE) --no-print-directory fix-level FIX=tile PATCH=$(PATCH)

top-fix:
	$(MAKE) --no-print-directory fix-level FIX=top PATCH=$(PATCH)

fix-level:
	@test -f "$(PATCH)" || { echo "fix: name a patch file, as make $(FIX)-fix PATCH=eco/NAME.patch"; exit 1; }
	rm -rf $(FIX_DIR) && mkdir -p $(FIX_DIR)/timing
	cp $(PATCH) $(FIX_DIR)/patch.txt
	: > $(FIX_DIR)/repair.patch
	@round=1; while true; do \
	    $(MAKE) --no-print-directory fix-round FIX=$(FIX) || exit 1; \
	    python3 flow/fix/repair.py $(FIX_DIR)/timing/fix_$(fix_repair_view_$(FIX)) $$round $(FIX_HOLD_MARGIN) $(FIX) \
	        $(FIX_CORNERS) > $(FIX_DIR)/repair_$$round.patch; status=$$?; \
	    [ $$status -eq 3 ] && break; \
	    [ $$status -eq 0 ] || { echo "fix: hold repair failed in round $$round"; exit 1; }; \
	    [ $$round -lt $(FIX_ROUNDS) ] || { echo "fix: hold still short after $(FIX_ROUNDS) rounds"; exit 1; }; \
	    cat $(FIX_DIR)/repair_$$round.patch >> $(FIX_DIR)/repair.patch; \
	    round=$$((round + 1)); \
	done
	$(MAKE) --no-print-directory fix-base-timing FIX=$(FIX)
	$(if $(filter tile,$(FIX)),$(call stream,$(FIX_DIR),tlr_tile,$(KIT_LEFS),$(KIT_GDS),),$(call stream,$(FIX_DIR),tlr,$(KIT_LEFS) $(fix_lefs_top),$(KIT_GDS) $(TILE_DIR)/final.gds,fakeregfile.*))
	python3 scripts/fix_config.py $(fix_config_$(FIX)) $(FIX_DIR) $(FIX_BASE)/final.def $(FIX_DIR)/changed_nets.txt \
	    > $(FIX_DIR)/signoff.toml
	python3 flow/fix/record.py $(FIX_DIR) $(FIX_BASE)/final.def "$(fix_views_$(FIX))" $(FIX_CORNERS) | tee $(FIX_DIR)/record.txt

# One round: patch, route, splice, checks and extraction, timing
fix-round:
	BASE=$(fix_odb_$(FIX)) PATCH_FILES="$(FIX_DIR)/patch.txt $(FIX_DIR)/repair.patch" \
	    $(call fix_session,flow/fix/patch.tcl,patch)
	$(call fix_session,flow/fix/route.tcl,route)
	python3 flow/fix/splice.py $(FIX_DIR)/patched.def $(FIX_DIR)/routed.def $(FIX_DIR)/changed_nets.txt $(FIX_DIR)/final.def
	$(call fix_session,flow/fix/finish.tcl,finish)
	$(call fix_timing,fix)

# The base timed as the fix is, with the fix's changed nets marked
fix-base-timing:
	$(call fix_timing,base)

# Sign-off of a fix in its own configuration, which holds the level's
# locked limits and freezes the base: the frozen check and the goals alone
# (fix-check), or every check (fix-signoff)
.PHONY: tile-fix-check top-fix-check tile-fix-signoff top-fix-signoff

tile-fix-check top-fix-check: %-fix-check:
	signoff run $(fix_dir_$*)/signoff.toml --only frozen,goals --out $(BUILD)/signoff/fix_$*_frozen -j 4

tile-fix-signoff top-fix-signoff: %-fix-signoff:
	signoff run $(fix_dir_$*)/signoff.toml -j 4 --out $(BUILD)/signoff/fix_$* $(SIGNOFF_FLAGS)

# Bad input of the stage's setup check: a spare delay cell ahead of one of
# the tile's worst setup endpoints. Passes only if the stage stops on it and
# names that endpoint; the fix goes to a folder of its own.
FIX_FAULT_DIR := $(BUILD)/fix_fault_setup

.PHONY: fix-fault
fix-fault:
	@mkdir -p $(BUILD)
	python3 scripts/fault_patch.py eco/fault_setup.patch $(TILE_DIR)/final.v 'u_return.dn_payload[344]$$_DFF_P_' D \
	    > $(BUILD)/fix_fault_setup.patch
	@if $(MAKE) --no-print-directory tile-fix PATCH=$(BUILD)/fix_fault_setup.patch fix_dir_tile=$(FIX_FAULT_DIR) \
	        > $(BUILD)/fix_fault_setup.log 2>&1; then \
	    echo "FAIL fix-fault: the stage accepted a patch that misses setup"; exit 1; fi
	@grep -q 'misses setup at u_return.dn_payload\[344\]' $(BUILD)/fix_fault_setup.log || \
	    { echo "FAIL fix-fault: the stage stopped, but not on the setup miss (see $(BUILD)/fix_fault_setup.log)"; exit 1; }
	@grep 'misses setup' $(BUILD)/fix_fault_setup.log | head -3
	@echo "PASS fix-fault: the stage stopped on the setup miss"

# Qualification trials of the stage, not released (design review M-4)
.PHONY: trial-tile trial-top

trial-tile:
	$(MAKE) --no-print-directory tile-fix PATCH=eco/trial_tile.patch
	$(MAKE) --no-print-directory tile-fix-signoff

trial-top:
	$(MAKE) --no-print-directory top-fix PATCH=eco/trial_top.patch
	$(MAKE) --no-print-directory top-fix-signoff

# The base's sign-off slack (its own configuration, slack alone) beside the
# fix's sign-off run, on the endpoints that the patch does not reach
fix_signoff_base_tile := signoff/tlr_tile.toml
fix_signoff_base_top  := signoff/tlr.toml

.PHONY: tile-fix-compare top-fix-compare

tile-fix-compare top-fix-compare: %-fix-compare:
	signoff run $(fix_signoff_base_$*) --only slack --out $(BUILD)/signoff/fix_$*_base_slack -j 4
	python3 flow/fix/signoff_compare.py $(BUILD)/signoff/fix_$*_base_slack $(BUILD)/signoff/fix_$* \
	    $(fix_dir_$*)/timing/fix_$(fix_repair_view_$*) func $(FIX_CORNERS) | tee $(fix_dir_$*)/signoff_compare.txt

# ----------------------------------------------------------------------------
# Flat hold list of the top's ECO stage
# ----------------------------------------------------------------------------
# make eco-hold-list writes flow/top/eco_hold_endpoints.txt from the sign-off
# runs' netlists and parasitics: the top endpoints under ECO_HOLD_MARGIN ps
# of hold in flat timing at SS, TT or FF (scripts/flat_hold_list.tcl, one
# corner a session). The list is committed; the top's ECO stage reads it.
ECO_HOLD_MARGIN := 3
ECO_HOLD_DIR    := $(BUILD)/eco_hold

# make tile-hold-list writes flow/tile/hold_endpoints.txt from the tile's
# sign-off run: endpoints under 1 ps of hold at any corner, each with at
# least 25 ps of setup slack at SS, or the script fails.
.PHONY: tile-hold-list
tile-hold-list:
	python3 scripts/tile_hold_list.py 1 25 $(BUILD)/signoff/tlr_tile/timing > flow/tile/hold_endpoints.txt.new
	mv flow/tile/hold_endpoints.txt.new flow/tile/hold_endpoints.txt

.PHONY: eco-hold-list
eco-hold-list:
	mkdir -p $(ECO_HOLD_DIR)
	for corner in SS TT FF; do \
	    CORNER=$$corner HOLD_MARGIN=$(ECO_HOLD_MARGIN) LIST=$(ECO_HOLD_DIR)/$$corner.txt \
	    REPORT_DIR=$(ECO_HOLD_DIR) SDC=constraints/tlr_func.sdc \
	    TILE_NETLIST=$(BUILD)/signoff/tlr_tile/layout/final.v TOP_NETLIST=$(BUILD)/signoff/tlr/layout/final.v \
	    TILE_SPEF=$(BUILD)/signoff/tlr_tile/parasitics/$$corner.spef TOP_SPEF=$(BUILD)/signoff/tlr/parasitics/$$corner.spef \
	    $(report_session) scripts/flat_hold_list.tcl > $(ECO_HOLD_DIR)/$$corner.log 2>&1 & done; \
	wait
	python3 scripts/eco_hold_list.py $(ECO_HOLD_MARGIN) $(ECO_HOLD_DIR)/SS.txt $(ECO_HOLD_DIR)/TT.txt $(ECO_HOLD_DIR)/FF.txt \
	    > flow/top/eco_hold_endpoints.txt
