# SYNTHESIS
DESIGN := rop
MACROS := fakeram7_256x32
BLOCKS := pixel_pair
BLOCK_MACROS := fakeregfile_128x64
SYNTH_BLACKBOXES := pixel_pair
SYNTH_PARAMETERS :=
SYNTH_ARGS :=
# The corridor copies and the reset tree's registers for each unit
KEEP_REGISTERS := u_reset.* g_corridor*
CLOCK_PERIOD := 938
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script

# FLOORPLAN
# The outline is the bounding box less its upper-right quarter. Each
# quarter is sized from the partition's abstract by the rule in
# doc/floorplan.rst.
PARTITION_GAP := 10
NOTCH_CHANNEL := 10
CORRIDOR := 20
CORE_MARGIN := 2.16
TEXTURE_ORIGIN := 50 10.8
TEXTURE_CHANNEL := 12
TEXTURE_PAIR_GAP := 8
MACRO_ROW_HALO := 1.08
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
# The mesh straps take the widest M8 and M9 allow (2 um) everywhere, which
# covers the partitions' load, since these layers carry nothing else.
MESH_WIDTH := 2.0
MESH_SPACING := 8.4
MESH_PITCH := 25
MESH_OFFSET := 5
# The deck wants wider via spacing between M8 and M9 than pdngen's default.
MESH_CUT_PITCH := 0.114
MIN_CLOCK_LAYER := M4
SDC := constraints/rop.func.sdc
SHIFT_SDC := constraints/rop.shift.sdc

# PLACEMENT
PLACE_DENSITY := 0.55
SCAN_CHAINS := clk:24,25,26,27,28,29,30,31,32,33,34,35,36,37,38 reg_clk:39
SCAN_CHAIN_LENGTH := 1500

# CLOCK TREE AND REPAIR
# The tree builder puts the clock gates on its macro branch. Its default
# clusters span 238 um there, which put 200 ps of wire on that branch and
# as much delay at the root of the register branch; clusters of 40 um keep
# each buffer near its gates.
CTS_ARGS := -macro_clustering_size 30 -macro_clustering_max_diameter 40
# The builder clocks every gate at about one depth. Gates whose registers
# come out early get BUFx12 delays in front, one for each 25 ps (their delay
# at SS with one gate as load). The partition met its gating checks without
# them.
GATE_DELAY_STEP := 25
BLOCK_CLOCK_SPACING := 60
SETUP_MARGIN := 5
HOLD_MARGIN := 5
# T9 met hold at global route with 4.7 ps to spare, and extraction found
# -9.7 ps on corridor registers, so hold repair there keeps 16 ps.
ROUTE_HOLD_MARGIN := 16

# ROUTING
# Global routing keeps most of M2 and M3 free, where the detailed router's
# spacing violations gathered in the first partition run, and sends the
# wiring up to M4 and above, which were nearly empty.
ROUTING_ADJUSTMENT := M2 0.6 M3 0.4 M4 0.2 M5 0.15 M6 0.15 M7 0.15
