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
CLOCK_PERIOD := 937.5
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
# The mesh straps take the widest M8 and M9 allow (2 um) at an eighth of
# the bump pitch, since these layers carry nothing else. The offset puts
# three VDD M9 straps under each VDD bump and two VSS straps under each VSS
# bump. M7 straps, narrower than the deck's 640 nm wide-metal width, join
# the M6 straps to the mesh at the same pitch: at twice that pitch the drop
# estimated on T13's power was 1.90% in place of 1.29%, and the top's
# signals hardly use M7 (0.01% at T13's global route).
MESH_WIDTH := 2.0
MESH_SPACING := 1.125
MESH_PITCH := 6.25
MESH_OFFSET := 4.09
STRAP_WIDTH := 0.544
STRAP_SPACING := 2.581
STRAP_PITCH := 6.25
STRAP_OFFSET := 3
# The deck wants wider via spacing on V6 and V8 than pdngen's default.
STRAP_CUT_PITCH := 0.34 0.08
MESH_CUT_PITCH := 0.114
# Bumps of each rail on a 50 um grid with 16 um pads, VSS half a pitch from
# VDD both ways (to be confirmed at chip integration)
BUMP_PITCH := 50
BUMP_PAD := 16
BUMP_ORIGIN := 25 25
MIN_CLOCK_LAYER := M4
SDC := constraints/rop.func.sdc
SHIFT_SDC := constraints/rop.shift.sdc

# PLACEMENT
# The corridor under P2 carries the span bus to P3 and the write-out queue's
# lanes of P2 and P3, and overflowed at global route with the cells placed
# for timing alone (2,915 gcell overflows on T19's placement), so the placer
# also spreads cells out of congested gcells.
PLACE_DENSITY := 0.55
PLACE_ARGS := -routability_driven
SCAN_CHAINS := clk:24,25,26,27,28,29,30,31,32,33,34,35,36,37,38 reg_clk:39
SCAN_CHAIN_LENGTH := 1500
# Chains cross their stripe in bands of 20 rows, see scan.tcl
SCAN_BAND := 5.4
# Inputs under case analysis in the functional constraints. A scan input
# without a buffer drove the wire to its chain's first flop from the pin (T13).
TEST_INPUTS := scan_en test_mode scan_in[*]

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
# A BUFx12 leaf reaching 63 um to each side broke the clock slew limit (T13).
LEAF_REACH := 45
# T15's hold repair on the global routes took 6,209 cells and about 80
# minutes inside the router's update after each cell; the bulk now runs on
# the routes' parasitics read back from a file (see grt_repair.tcl).
GRT_HOLD_ESTIMATE := frozen

# ROUTING
# Global routing keeps most of M2 to M4 free and sends the wiring up. In
# T13 the detailed router's first pass left 19,363 violations, nearly all
# on M2 to M4, which held 81% of the wire, while M5 to M7 held 19% and M7
# almost none; its first three passes took 2 h 23 min.
ROUTING_ADJUSTMENT := M2 0.7 M3 0.55 M4 0.45 M5 0.25 M6 0.25 M7 0.25

# METAL EDITS
METAL_EDITS := flow/rop_metal.tcl
