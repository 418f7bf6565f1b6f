SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.EXPORT_ALL_VARIABLES:

BUILD ?= build
RTL_DIR ?= rtl
THREADS ?= 4
CORE_SIDE ?=
FLOW_HOME ?= /opt/orfs/flow

include flow/platform.mk
include flow/$(LEVEL).mk

LEVEL_DIR := $(BUILD)/$(LEVEL)
LOGS := $(LEVEL_DIR)/logs
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FILES := $(sort $(wildcard constraints/$(LEVEL).*.sdc))
FLOW_TEST_SDC := constraints/flow_test.sdc

# MACRO VIEWS
# A hardened partition is read by its abstract and its timing model of
# each corner, written by the partition's own run.
MACRO_LEFS := $(foreach macro,$(MACROS),$(call SRAM_LEF,$(macro))) \
  $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block).lef)
SRAM_LIBS := $(foreach macro,$(MACROS),$(call SRAM_LIB,$(macro)))
block_libs = $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block)_$(1).lib)
# Synthesis also reads the views of the macros inside a blackboxed block,
# because the wrappers that hold them are elaborated all the same.
MACRO_LIBS := $(SRAM_LIBS) $(foreach macro,$(BLOCK_MACROS),$(call SRAM_LIB,$(macro)))
MACRO_LIBS_SS := $(SRAM_LIBS) $(call block_libs,SS)
MACRO_LIBS_TT := $(SRAM_LIBS) $(call block_libs,TT)
MACRO_LIBS_FF := $(SRAM_LIBS) $(call block_libs,FF)
BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block).lef) \
  $(call block_libs,SS) $(call block_libs,TT) $(call block_libs,FF)
CORNERS := SS

stamp = STAMP_SETTINGS='$(foreach name,$(1),$(name)=$($(name));)' flow/stamp.sh $@ $(2)
openroad = openroad -no_init -no_splash -exit $(1) > $(LOGS)/$(2).log 2>&1 \
  || { tail -40 $(LOGS)/$(2).log; exit 1; }; grep -E '^[0-9A-Z_]+: ' $(LOGS)/$(2).log || true

.PHONY: synth floorplan place cts grt route eco metal final abstract check FORCE

synth: $(LEVEL_DIR)/1_synth.v
floorplan: $(LEVEL_DIR)/2_floorplan.odb
place: $(LEVEL_DIR)/3_place.odb
cts: $(LEVEL_DIR)/4_cts.odb
grt: $(LEVEL_DIR)/5_1_grt.odb
route: $(LEVEL_DIR)/5_2_route.odb
eco: $(LEVEL_DIR)/5_3_eco.odb
final: $(LEVEL_DIR)/6_final.gds
abstract: $(LEVEL_DIR)/$(DESIGN).lef
check: $(LEVEL_DIR)/3_place.odb
	$(call openroad,flow/checks/floorplan_check.tcl,check)
	grep -E '^(PASS|FAIL)' $(LOGS)/check.log

$(KIT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@

$(LOGS):
	mkdir -p $@

# SYNTHESIS
SYNTH_SETTINGS := DESIGN MACROS SYNTH_BLACKBOXES SYNTH_PARAMETERS SYNTH_ARGS KEEP_REGISTERS \
  CLOCK_PERIOD DONT_USE VT_TAGS TIE_HI TIE_LO SS_LIBS FLOP_LIB MACRO_LIBS
$(LEVEL_DIR)/1_synth.sha: FORCE
	@$(call stamp,$(SYNTH_SETTINGS),$(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT))

$(LEVEL_DIR)/1_synth.v: $(LEVEL_DIR)/1_synth.sha | $(SS_LIBS) $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	grep -E 'cells$$|Chip area' $(LEVEL_DIR)/synth_stat.txt | head -3

# FLOORPLAN
FLOORPLAN_SETTINGS := CORE_SIDE TARGET_UTILIZATION AREA_GROWTH HOLD_BUFFERS_PER_INPUT HOLD_BUFFER CORE_MARGIN \
  PARTITION_GAP NOTCH_CHANNEL CORRIDOR TEXTURE_ORIGIN TEXTURE_CHANNEL TEXTURE_PAIR_GAP \
  MACRO_ROW_HALO MACRO_GAP HOLD_ZONE MESH_WIDTH MESH_SPACING MESH_PITCH \
  MESH_OFFSET MESH_CUT_PITCH STRAP_WIDTH STRAP_SPACING STRAP_PITCH STRAP_OFFSET STRAP_CUT_PITCH \
  BUMP_PITCH BUMP_PAD BUMP_ORIGIN \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER PIN_LAYER SDC TAP_CELL DONT_USE \
  MACRO_LEFS MACRO_LIBS_SS CORNERS
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/load.tcl flow/scan.tcl flow/pins.tcl \
  flow/$(LEVEL)_floorplan.tcl flow/$(LEVEL)_pdn.tcl flow/bumps.tcl
$(LEVEL_DIR)/2_floorplan.sha: $(LEVEL_DIR)/1_synth.v $(BLOCK_VIEWS) FORCE
	@$(call stamp,$(FLOORPLAN_SETTINGS),$(LEVEL_DIR)/1_synth.v $(BLOCK_VIEWS) $(FLOORPLAN_SCRIPTS) $(SDC_FILES))

$(LEVEL_DIR)/2_floorplan.odb: $(LEVEL_DIR)/2_floorplan.sha | $(LOGS)
	$(call openroad,flow/floorplan.tcl,2_floorplan)

# PLACEMENT
PLACE_SETTINGS := PLACE_DENSITY PLACE_ARGS SCAN_CHAINS SCAN_CHAIN_LENGTH SCAN_BAND TEST_INPUTS SDC DONT_USE CORNERS MACRO_LIBS_SS
PLACE_SCRIPTS := flow/place.tcl flow/load.tcl flow/scan.tcl flow/image.py
$(LEVEL_DIR)/3_place.sha: $(LEVEL_DIR)/2_floorplan.odb FORCE
	@$(call stamp,$(PLACE_SETTINGS),$(LEVEL_DIR)/2_floorplan.odb $(call block_libs,SS) $(PLACE_SCRIPTS) $(SDC_FILES))

$(LEVEL_DIR)/3_place.odb: $(LEVEL_DIR)/3_place.sha | $(LOGS)
	$(call openroad,flow/place.tcl,3_place)

# CLOCK TREE
# From the tree on, repair sees the slow corner for setup and the fast one
# for hold.
CTS_ARGS ?=
# Design repair keeps slews this many percent under the limit, since
# extraction read a few pins 1% over the 0.32 ns limit at SS (P9).
SLEW_MARGIN ?= 10
GATE_DELAY_STEP ?= 0
BLOCK_CLOCK_SPACING ?= 60
CTS_SETTINGS := SLEW_MARGIN CTS_ROOT_BUFFER CTS_BUFFERS CTS_LEAF_BUFFER CTS_ARGS GATE_DELAY_STEP BLOCK_CLOCK_SPACING CLOCK_WIRE_LAYER \
  PORT_REGISTER_OFFSET SETUP_MARGIN HOLD_MARGIN HOLD_CELLS SDC DONT_USE CORNERS MACRO_LIBS_SS MACRO_LIBS_FF
CTS_SCRIPTS := flow/cts.tcl flow/cts_repair.tcl flow/repair.tcl flow/clock.tcl flow/load.tcl
$(LEVEL_DIR)/4_cts.sha $(LEVEL_DIR)/4_cts.odb: private CORNERS := SS FF
$(LEVEL_DIR)/4_cts.sha: $(LEVEL_DIR)/3_place.odb FORCE
	@$(call stamp,$(CTS_SETTINGS),$(LEVEL_DIR)/3_place.odb $(call block_libs,SS) $(call block_libs,FF) $(CTS_SCRIPTS) $(SDC_FILES) $(FLOW_TEST_SDC))

$(LEVEL_DIR)/4_cts.odb: $(LEVEL_DIR)/4_cts.sha $(FF_LIBS) | $(LOGS)
	$(call openroad,flow/cts.tcl,4_cts)

# GLOBAL ROUTE
# Hold repair here takes its own margin, since extraction can find less
# hold slack than the global routes gave. Partition clock pins are timed
# again on the global routes to within BLOCK_CLOCK_TOLERANCE ps.
ROUTE_HOLD_MARGIN ?= $(HOLD_MARGIN)
BLOCK_CLOCK_TOLERANCE ?= 14
# Clock sinks farther than this from their leaf buffer get a copy of it (0: off)
LEAF_REACH ?= 0
# Parasitics of the bulk of the hold repair: global_routing, or frozen (the
# global routes' parasitics read back from a file), followed by a pass on
# the global routes (see grt_repair.tcl)
GRT_HOLD_ESTIMATE ?= global_routing
GRT_SETTINGS := SLEW_MARGIN ROUTING_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
  SETUP_MARGIN ROUTE_HOLD_MARGIN HOLD_CELLS HOLD_CELLS_SMALL BLOCKS BLOCK_CLOCK_TOLERANCE LEAF_REACH GRT_HOLD_ESTIMATE CTS_ROOT_BUFFER SDC DONT_USE CORNERS
$(LEVEL_DIR)/5_1_grt.sha $(LEVEL_DIR)/5_1_grt.odb: private CORNERS := SS FF
$(LEVEL_DIR)/5_1_grt.sha: $(LEVEL_DIR)/4_cts.odb FORCE
	@$(call stamp,$(GRT_SETTINGS),$(LEVEL_DIR)/4_cts.odb $(call block_libs,SS) flow/grt.tcl flow/groute.tcl flow/grt_repair.tcl flow/repair.tcl flow/clock.tcl flow/load.tcl $(SDC_FILES) $(FLOW_TEST_SDC))

$(LEVEL_DIR)/5_1_grt.odb: $(LEVEL_DIR)/5_1_grt.sha | $(LOGS)
	$(call openroad,flow/grt.tcl,5_1_grt)

# DETAILED ROUTE
ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER THREADS
$(LEVEL_DIR)/5_2_route.sha: $(LEVEL_DIR)/5_1_grt.odb FORCE
	@$(call stamp,$(ROUTE_SETTINGS),$(LEVEL_DIR)/5_1_grt.odb flow/route.tcl flow/opens.tcl flow/load.tcl)

$(LEVEL_DIR)/5_2_route.odb: $(LEVEL_DIR)/5_2_route.sha | $(LOGS)
	$(call openroad,flow/route.tcl,5_2_route)
	grep -E '^ROUTE:' $(LOGS)/5_2_route.log

# ECO
# Clock leaves and register outputs over the slew targets are rewired first (new
# wiring on the routed database). Setup misses are then repaired with
# extracted parasitics by Vt swaps alone, and hold misses by swaps to a
# slower Vt where setup allows. A database that meets every target passes
# unchanged.
# Slew targets at SS in ps, below sign-off's limits (60 ps at a register's
# clock pin at TT, 320 ps on data), since its parasitics read the worst
# nets about 12% slower than the flow's extraction
ECO_CLOCK_SLEW ?= 45
ECO_SLEW ?= 280
ECO_BUFFER ?= BUFx4_ASAP7_75t_R
ECO_SETTINGS := SDC DONT_USE CORNERS RCX_RULES SETUP_MARGIN ECO_CLOCK_SLEW ECO_SLEW ECO_BUFFER \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT THREADS
$(LEVEL_DIR)/5_3_eco.sha $(LEVEL_DIR)/5_3_eco.odb: private CORNERS := SS FF
$(LEVEL_DIR)/5_3_eco.sha: $(LEVEL_DIR)/5_2_route.odb FORCE
	@$(call stamp,$(ECO_SETTINGS),$(LEVEL_DIR)/5_2_route.odb flow/eco.tcl flow/eco_setup.tcl \
	  flow/eco_wiring.tcl flow/eco_route.tcl flow/eco_slew.tcl flow/opens.tcl flow/clock.tcl flow/load.tcl $(SDC_FILES) $(FLOW_TEST_SDC))

$(LEVEL_DIR)/5_3_eco.odb: $(LEVEL_DIR)/5_3_eco.sha | $(LOGS)
	$(call openroad,flow/eco.tcl,5_3_eco)
	grep -E '^ECO:' $(LOGS)/5_3_eco.log

# METAL EDITS
# Single routed wires edited by hand, for a marker that the detailed router
# leaves and sign-off finds. A level without an edit list goes from its ECO
# database straight to the final views. The corner spacing is the kit's
# M2 and M3 rule, checked on the edited nets.
METAL_EDITS ?=
METAL_CORNER_SPACING ?= 20
FINAL_SOURCE := $(if $(METAL_EDITS),5_4_metal,5_3_eco)
metal: $(LEVEL_DIR)/$(FINAL_SOURCE).odb

$(LEVEL_DIR)/5_4_metal.sha: $(LEVEL_DIR)/5_3_eco.odb FORCE
	@$(call stamp,METAL_EDITS METAL_CORNER_SPACING,$(LEVEL_DIR)/5_3_eco.odb $(METAL_EDITS) flow/metal.tcl flow/opens.tcl flow/load.tcl)

$(LEVEL_DIR)/5_4_metal.odb: $(LEVEL_DIR)/5_4_metal.sha | $(LOGS)
	$(call openroad,flow/metal.tcl,5_4_metal)

# FILL AND FINAL VIEWS
# The hand-off views: database, DEF, netlist, SDC, SPEF and GDS, with a
# partition's GDS merged into the top's.
FINAL_VIEWS := $(foreach ext,odb def v sdc spef gds png,$(LEVEL_DIR)/6_final.$(ext))
BLOCK_GDS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/6_final.gds)
FINAL_SETTINGS := FILL_CELLS SDC CORNERS RCX_RULES CELL_GDS BLOCK_GDS GDS_ALLOW_EMPTY
$(LEVEL_DIR)/6_final.sha $(FINAL_VIEWS): private CORNERS := SS FF
$(LEVEL_DIR)/6_final.sha: $(LEVEL_DIR)/$(FINAL_SOURCE).odb $(BLOCK_GDS) FORCE
	@$(call stamp,$(FINAL_SETTINGS),$(LEVEL_DIR)/$(FINAL_SOURCE).odb $(BLOCK_GDS) flow/final.tcl flow/opens.tcl flow/gds.py flow/image.py flow/load.tcl $(SDC_FILES))

$(FINAL_VIEWS) &: $(LEVEL_DIR)/6_final.sha | $(LOGS)
	$(call openroad,flow/final.tcl,6_final)

# ABSTRACT
# Each corner's timing model is written in a session of its own, so that no
# view takes another corner's delays. The views come from the routed
# partition; CI, which stops at placement, takes them from the placed one
# (ABSTRACT_SOURCE=3_place), and those are estimates.
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_INPUTS := $(LEVEL_DIR)/$(ABSTRACT_SOURCE).odb $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(LEVEL_DIR)/6_final.spef)
ABSTRACT_VIEWS := $(LEVEL_DIR)/$(DESIGN).lef $(foreach corner,SS TT FF,$(LEVEL_DIR)/$(DESIGN)_$(corner).lib)
$(LEVEL_DIR)/7_abstract.sha: $(ABSTRACT_INPUTS) FORCE
	@$(call stamp,ABSTRACT_SOURCE DONT_USE,$(ABSTRACT_INPUTS) flow/abstract.tcl flow/load.tcl $(SDC_FILES))

$(ABSTRACT_VIEWS) &: $(LEVEL_DIR)/7_abstract.sha $(TT_LIBS) $(FF_LIBS) | $(LOGS)
	for corner in SS TT FF; do \
	  CORNERS=$$corner $(call openroad,flow/abstract.tcl,7_abstract_$$corner); \
	done

# LAYOUT TARGETS
# The partition's utilization and the top's channels are each checked at
# their own level, with the SLVT share at both.
DATABASE ?= $(LEVEL_DIR)/6_final.odb
layout-targets: $(DATABASE) | $(LOGS)
	$(call openroad,flow/checks/layout_targets.tcl,layout_targets)
	grep -E '^(PASS|FAIL)' $(LOGS)/layout_targets.log

# FLAT TIMING
# Run at the top. Each copy of the partition is timed by its own netlist
# and SPEF, one mode and corner a session.
FLAT_DIR ?= $(BUILD)/flat
PARTITION_NETLIST ?= $(BUILD)/pixel_pair/6_final.v
PARTITION_SPEF ?= $(BUILD)/pixel_pair/6_final.spef
TOP_NETLIST ?= $(LEVEL_DIR)/6_final.v
TOP_SPEF ?= $(LEVEL_DIR)/6_final.spef
FLAT_INPUTS := $(PARTITION_NETLIST) $(TOP_NETLIST) $(if $(filter 1,$(SKIP_SPEF)),,$(PARTITION_SPEF) $(TOP_SPEF))
REPORT_DIR = $(FLAT_DIR)
flat_sta = sta -no_init -exit $(1) > $(FLAT_DIR)/$(2).log 2>&1 \
  || { grep -E '^(PASS|FAIL|NOT A|time:)' $(FLAT_DIR)/$(2).log; exit 1; }; grep -E '^(PASS|FAIL|time:)' $(FLAT_DIR)/$(2).log

.PHONY: layout-targets flat-timing port-skew
flat-timing: flat-timing-func-SS flat-timing-func-FF flat-timing-shift-SS flat-timing-shift-FF
port-skew: port-skew-SS port-skew-FF

flat-timing-%: $(FLAT_INPUTS) $(SS_LIBS) $(FF_LIBS)
	mkdir -p $(FLAT_DIR)
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  $(call flat_sta,flow/checks/flat_timing.tcl,flat_timing_$*)

port-skew-%: $(FLAT_INPUTS) $(SS_LIBS) $(FF_LIBS)
	mkdir -p $(FLAT_DIR)
	CORNER=$* $(call flat_sta,flow/checks/port_skew.tcl,port_skew_$*)
