# SYNTHESIS
DESIGN := pixel_pair
MACROS := fakeregfile_128x64
BLOCKS :=
SYNTH_BLACKBOXES :=
SYNTH_PARAMETERS :=
SYNTH_ARGS :=
KEEP_REGISTERS :=
CLOCK_PERIOD := 937.5
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script

# FLOORPLAN
# The outline follows each synthesis by the rule in doc/floorplan.rst up to
# the RTL freeze, and keeps the side derived then (core 116.64 um, outline
# 118.80 um) from there on; the rule still runs and must not exceed it.
CORE_SIDE := 116.64
TARGET_UTILIZATION := 0.54
AREA_GROWTH := 1.30
HOLD_BUFFERS_PER_INPUT := 5
HOLD_BUFFER := BUFx2_ASAP7_75t_L
CORE_MARGIN := 1.08
MACRO_ROW_HALO := 1.08
MACRO_GAP := 2.16
HOLD_ZONE := 2.16
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
MIN_CLOCK_LAYER := M4
PIN_LAYER := M5
SDC := constraints/pixel_pair.func.sdc
SHIFT_SDC := constraints/pixel_pair.shift.sdc

# PLACEMENT
PLACE_DENSITY := 0.62
PLACE_ARGS :=
SCAN_CHAINS := clk:0,1,2,3,4,5
SCAN_CHAIN_LENGTH := 1500
SCAN_BAND := 0
# Inputs under case analysis in the functional constraints
TEST_INPUTS := scan_en test_mode

# CLOCK TREE AND REPAIR
# Hold inside the partition reads a few picoseconds worse in flat timing
# than alone, so the partition keeps 10 ps of hold margin.
SETUP_MARGIN := 5
HOLD_MARGIN := 10
# P9 met hold at global route with 3.2 ps left on two port inputs, and
# extraction found -8.4 ps there, so hold repair at global route keeps 16 ps.
ROUTE_HOLD_MARGIN := 16

# ROUTING
# Global routing keeps most of M2 and M3 free, where the detailed router's
# spacing violations gathered in the first partition run, and sends the
# wiring up to M4 and above, which were nearly empty.
ROUTING_ADJUSTMENT := M2 0.6 M3 0.4 M4 0.2 M5 0.15 M6 0.15
