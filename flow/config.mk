# Flow settings by stage

# Every stage
export FLOW_VT = LVT SLVT
export MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export PLACE_SITE = asap7sc7p5t
export FLOW_DONT_USE = DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# Synthesis: the clock gate that it infers, and the fewest register bits behind one
export CLOCK_GATE_CELL = ICGx3_ASAP7_75t_L
export CLOCK_GATE_BITS = 16

# Floorplan: the outline of release 1.1, in um, sized from its synthesis as the stage does when it is left empty
# (for CORE_UTILIZATION)
export DIE_SIZE = 298.08 223.56
export CORE_UTILIZATION = 62
export CORE_MARGIN = 1.08
export KEEPOUT_SIZE = 35
export KEEPOUT_FEED_SIZE = 20
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7

# Macro placement
export MACROS_STAGING = u_append.u_stage*
export MACROS_BANK0 = u_bank0.u_way*
export MACROS_BANK1 = u_bank1.u_way*
export MACROS_ASSEMBLY = u_read.u_asm*
export MACROS_GATHER = u_gather.g_ring*
export MACRO_CHANNEL = 6.048
export MACRO_ROW_GAP = 8.1
export MACROS_WEST_STRIP = 16.2
export MACROS_EAST_STRIP = 10.8

# Pin placement
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL = M5 M7
export PIN_CORNER_AVOIDANCE = 5
export PIN_MIN_DISTANCE = 0.192

# Taps
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export MACRO_HALO_X = 1.08
export MACRO_HALO_Y = 0.81

# Power grid: strap width and pitch of each VDD and VSS pair, in um
export POWER_M5 = 0.12 5.4
export POWER_M6 = 0.288 5.4
export POWER_M7 = 0.544 10.8
export POWER_M8 = 1.6 5.4
export POWER_M9 = 1.6 5.4
export POWER_MACRO_M5 = 0.12 2.4
export POWER_BAND = 15
export SUPPLY_VOLTS = 0.63

# Scan
export SCAN_ENABLE = scan_en
export SCAN_OTHER_CLOCKS = tck
export SCAN_EXCLUDE = u_test.u_mbist.u_run_sync.sync_stage1*
export SCAN_CHAINS = 16
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24

# Scan enable tree, rebuilt on the placement: leaf and upper buffers, the sizes a driver may take, the leaves' and the
# upper levels' fanout and span (half perimeter, um), and the slew target on estimated wires at the slow corner (ps)
export SCAN_ENABLE_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
export SCAN_ENABLE_SIZES = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SCAN_ENABLE_LEAF_SPAN = 40
export SCAN_ENABLE_UPPER_FANOUT = 8
export SCAN_ENABLE_SPAN = 80
export SCAN_ENABLE_SLEW = 150

# Placement
export PLACE_DENSITY = 0.68
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export CASE_PORTS = test_mode
export PLACE_REPAIR_TIMING = 1
export PLACE_SETUP_MARGIN = 0
# Share of density overflow under which timing-driven global placement keeps the buffers and sizes of its own repair
# passes; 0 keeps none, and the repair after placement buffers the placed design alone. At 1, release 1.4's placement
# kept 574 um2 of them (+4.0% of cell area), and 2,644 more cells reached the final stage (record Release 1.5).
export PLACE_KEEP_RESIZE = 0
export PLACE_UTILIZATION_MAX = 75

# Drop estimate of the placed design
export IR_INPUT_ACTIVITY = 0.2
export IR_GLOBAL_ACTIVITY = 0.1
export IR_TRIAL_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export IR_MACRO_MW = fakeram_256x128 4.0 fakeram_256x64 2.5 fakeram7_64x256 4.5

# Clock tree, and timing repair in both modes at both corners from here on
export TIMING_CORNERS = slow fast
export TIMING_MODES = func constraints/func.sdc mbist constraints/mbist.sdc
export CTS_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_NDR = half
export CTS_SRAM_BUFFER = BUFx8_ASAP7_75t_L
export CTS_SRAM_LEAD = 50
export CTS_SRAM_LEAD_MAX = 140
export CTS_SETUP_MARGIN = 45
export CTS_HOLD_MARGIN = 2

# Skew window of the port registers around the mean clock arrival: a share of the period, or a least value in ps
export PORT_SKEW_PCT = 5
export PORT_SKEW_PS = 30

# Global route, and repair on its wires
# The hold margins after the tree and on the global route are small, because the hold ECO pads the ends that the
# routed wires leave under its margin (from the same placement, 95,628 cells at margins of 2 and 3 ps against 96,489
# at 5 and 9 ps, record Release 1.1, hold ECO).
export ROUTE_ADJUSTMENT =
export ROUTE_SETUP_MARGIN = 45
export ROUTE_HOLD_MARGIN = 3
export ANTENNA_MARGIN = 10

# Detailed route
export ROUTE_END_ITERATION = 64
export ROUTE_SEED = 0

# ECO on the routed design: the slew target on extracted wires at the slow corner (ps), the buffer sizes that a
# driver may step through, the buffer that it adds, the rounds of repair and rerouting it may take
export ECO_SLEW = 300
export ECO_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
	BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export ECO_BUFFER = BUFx8_ASAP7_75t_L
export ECO_ROUNDS = 6

# Hold ECO on the routed design: the margin to which it pads ends on the flow's extracted wires (ps), the setup margin
# that the padding keeps (ps), and the rounds of padding and rerouting it may take
# The margin is the release's hold target of 5 ps and the most that sign-off read worse than the flow's final stage at
# an end near the target, 5.5 ps (record Release 1.1, hold ECO), rounded up.
export HOLD_ECO_MARGIN = 11
export HOLD_ECO_SETUP_MARGIN = 45
export HOLD_ECO_ROUNDS = 2

# Functional ECO on the routed design: the setup margin that its repair keeps on the flow's extracted wires (ps),
# the goal of 45 ps at the slow corner; its hold repair takes the hold ECO's margins above
export ECO_REPAIR_SETUP_MARGIN = 45

# Fill
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# GDS merge: the SRAM macros have no layout in the platform
export GDS_ALLOW_EMPTY = fakeram.*
