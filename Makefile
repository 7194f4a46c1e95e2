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

# $(call write_stamp,INPUTS)
define write_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(1) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# $(call stage_rule,LEVEL_DIR,FLOW_DIR,STAGE,PREVIOUS,SHARED,ALIAS)
define stage_rule
$(1)/$(3).odb: $(1)/$(3).stamp
	$$(call layout,$(1),$(call script_path,$(2),$(3)),$(1)/$(3).log,flow/$(2))

$(1)/$(3).stamp: $(4) $(call script_path,$(2),$(3)) $(5) FORCE
	$$(call write_stamp,$(4) $(call script_path,$(2),$(3)) $(5))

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
TILE_SHARED := flow/kit.tcl flow/tile/timing.tcl $(TILE_SDC)
TILE_STAGES := 1_floorplan 2_scan_swap 3_taps 4_power 5_pins \
               6_place_initial 7_stitch 8_place 9_repair

.PHONY: tile-synth tile-abstract tile-early tile-check tile-picture tile-vt

tile-synth: $(TILE_DIR)/synth.v

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp
	$(call synthesize,tlr_tile,$(TILE_SDC),$@,$(TILE_FILES),,)

$(TILE_DIR)/synth.stamp: $(TILE_FILES) tools/synth.tcl $(TILE_SDC) FORCE
	$(call write_stamp,$(TILE_FILES) tools/synth.tcl $(TILE_SDC))

$(call level_rules,$(TILE_DIR),tile,$(TILE_DIR)/synth.v,$(TILE_STAGES),$(TILE_SHARED),tile)

# Abstract for the top, from the placed tile, one session a corner
TILE_VIEWS := $(TILE_DIR)/tlr_tile.lef $(TILE_DIR)/tlr_tile_ss.lib $(TILE_DIR)/tlr_tile_tt.lib $(TILE_DIR)/tlr_tile_ff.lib

tile-abstract: $(TILE_VIEWS)

$(TILE_VIEWS) &: $(TILE_DIR)/abstract.stamp
	CORNER=SS $(call layout,$(TILE_DIR),flow/tile/abstract.tcl,$(TILE_DIR)/abstract_ss.log,flow/tile)
	CORNER=TT $(call layout,$(TILE_DIR),flow/tile/abstract.tcl,$(TILE_DIR)/abstract_tt.log,flow/tile)
	CORNER=FF $(call layout,$(TILE_DIR),flow/tile/abstract.tcl,$(TILE_DIR)/abstract_ff.log,flow/tile)

$(TILE_DIR)/abstract.stamp: $(TILE_DIR)/9_repair.odb flow/tile/abstract.tcl $(TILE_SHARED) FORCE
	$(call write_stamp,$(TILE_DIR)/9_repair.odb flow/tile/abstract.tcl $(TILE_SHARED))

tile-early: $(TILE_DIR)/9_repair.odb
	signoff run signoff/tlr_tile.toml --early $(TILE_DIR)/9_repair.def --out $(BUILD)/signoff/tlr_tile.early -j 4

tile-check: $(TILE_DIR)/9_repair.odb
	LEVEL=tile DEF=$(TILE_DIR)/9_repair.def openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL)'

tile-vt: $(TILE_DIR)/9_repair.odb
	tclsh scripts/vt_share.tcl $(TILE_DIR)/9_repair.def

tile-picture: $(TILE_DIR)/9_repair.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TILE_DIR)/9_repair.def IMAGE=$(TILE_DIR)/9_repair.png \
	    openroad -no_splash -exit scripts/picture.tcl > $(TILE_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
TOP_FILES  := $(call design_files,design.json)
TOP_SDC    := constraints/tlr_func.sdc
TOP_MACROS := $(KIT_LIB)/fakeregfile_128x64.lib
TOP_VIEWS  := $(TILE_VIEWS)
TOP_SHARED := flow/kit.tcl flow/top/timing.tcl flow/top/views.tcl $(TOP_SDC) $(TOP_VIEWS)
TOP_STAGES := 1_floorplan 2_scan_swap 3_taps 4_power 5_pins \
              6_place_initial 7_stitch 8_place 9_repair

.PHONY: top-synth top-early top-early-placed top-check top-picture top-vt

top-synth: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(call synthesize,tlr,$(TOP_SDC),$@,$(TOP_FILES),tlr_tile,$(TOP_MACROS))

$(TOP_DIR)/synth.stamp: $(TOP_FILES) tools/synth.tcl $(TOP_SDC) FORCE
	$(call write_stamp,$(TOP_FILES) tools/synth.tcl $(TOP_SDC))

$(call level_rules,$(TOP_DIR),top,$(TOP_DIR)/synth.v,$(TOP_STAGES),$(TOP_SHARED),top)

top-early: $(TOP_DIR)/synth.v $(TILE_VIEWS)
	signoff run signoff/tlr.toml --early $(TOP_DIR)/synth.v --out $(BUILD)/signoff/tlr.early -j 4

top-early-placed: $(TOP_DIR)/9_repair.odb
	signoff run signoff/tlr.toml --early $(TOP_DIR)/9_repair.def --out $(BUILD)/signoff/tlr.early_placed -j 4

top-check: $(TOP_DIR)/9_repair.odb
	LEVEL=top DEF=$(TOP_DIR)/9_repair.def LEFS="$(KIT_LEF)/fakeregfile_128x64.lef $(TILE_DIR)/tlr_tile.lef" \
	    openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL)'

top-vt: $(TOP_DIR)/9_repair.odb
	tclsh scripts/vt_share.tcl $(TOP_DIR)/9_repair.def

top-picture: $(TOP_DIR)/9_repair.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/9_repair.def IMAGE=$(TOP_DIR)/9_repair.png \
	    LEFS="$(KIT_LEF)/fakeregfile_128x64.lef $(TILE_DIR)/tlr_tile.lef" \
	    openroad -no_splash -exit scripts/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench, the tile through placement with its floorplan and scan targets,
# and both levels' constraints; the top's on its synthesised netlist.
.PHONY: ci

ci:
	signoff run signoff/tlr.toml --only lock,design,bench -j 4
	$(MAKE) tile-check
	$(MAKE) tile-early
	$(MAKE) top-early
