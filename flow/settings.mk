# DESIGN
DESIGN_TOP = ntb_engine
MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x28
MACRO_COUNTS = fakeram_256x64:18 fakeram_256x128:12 fakeram7_256x32:4 fakeram7_64x28:2
THREADS = 8

# FLOORPLAN
# Cells and macros over the core, with scan, clock tree and hold padding counted ahead.
UTILIZATION = 62
ASPECT_RATIO = 1.5
SITE = asap7sc7p5t
ROW_HEIGHT_GRID = 2.16
CHANNEL_MIN = 8
MACRO_ROW_HALO = 1.0
MACRO_STACK_GAP = 0.576
CTS_SINKS_PER_BUFFER = 16
CTS_BUFFER = BUFx8_ASAP7_75t_R
HOLD_BUFFERS_PER_MACRO_INPUT = 5
HOLD_BUFFER = BUFx2_ASAP7_75t_R
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25

# ROUTING LAYERS
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
M7_TRACK_KEEP = 2
M7_TRACK_OF = 3

# POWER GRID
M5_STRAP_PITCH = 2.7
M6_STRAP_PITCH = 5.4
M7_STRAP_PITCH = 21.6
M8_STRAP_PITCH = 10.8
M9_STRAP_PITCH = 21.6
DOORBELL_MACRO = fakeram7_64x28
POWER_NET = VDD
GROUND_NET = VSS
SUPPLY_PIN_LAYERS = M8 M9

# SCAN
SCAN_CHAINS = 32
SCAN_MAX_LENGTH = 1000
SCAN_FLOPS = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
SCAN_GATE = AND2x2_ASAP7_75t_R

# PLACEMENT
# Cells that repair may not choose: the weak sizes, which crowd the routes, and
# flops without a scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
PLACE_DENSITY = 0.62
PLACE_SEED = 1
SETUP_MARGIN = 0

# CLOCK TREE
# Skew inside each tree: the 40 ps of spread that the crossing budget leaves after
# the 20 ps between the clocks' mean arrivals.
CTS_MAX_SKEW = 40
# SLVT tree buffers, for the 380 ps insertion cap on clk_core.
CTS_BUFFERS = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
# Sizes in the root cluster that differ from the RTL's, as pairs of RTL cell and size.
ROOT_CLUSTER_SIZES = DFFHQNx1_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CLOCK_WIRE_LAYERS = M4 M5
# Height of the root cluster in the channel between the centre log columns, and
# how far up the trunk the clk_core root mux is fed (flow/cts.tcl). Trial trees
# with the cluster at 200, 230, 260 and 290 um spanned 395 to 428, 376 to 406,
# 380 to 402 and 381 to 411 ps on estimated wires, against 410 to 436 ps at the
# registers' middle height (run 19).
ROOT_CLUSTER_Y = 230
CORE_ROOT_ADVANCE = 30
HOLD_MARGIN = 5

# ROUTING
# Global routing leaves a share of each layer for the detailed router, which met
# more nets than tracks at the mouths of the macro channels without it. With the
# M2 rails and the larger RTL of run 08, a share of 0.15 and M5 straps of 0.216 um
# left shorts on M6 in the middle of the die; 0.10 and straps of 0.12 um routed
# clean.
ROUTING_ADJUSTMENT = 0.10
# The first routed design overflowed 59 gcell edges on M6 below the log columns, by
# one or two tracks each, and the detailed router routed them clean: M6 keeps a
# smaller share.
ROUTING_ADJUSTMENT_M6 = 0.05
FILL_CELLS = FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL

# ECO
# Sign-off extracts the routed wires on its own and times every delay about 1%
# longer than the flow: on the worst fabric input path of run 19 it read the
# budget's reference 5.0 ps later, the data path 4.5 ps longer and the capture
# clock 3.3 ps later, 6.2 ps worse in all, and missed setup by 0.024 ps. The
# repairs aim at a setup margin of 12 ps, and the second round on the routed
# repair runs again where an end lies within 8 ps. Repeaters placed late on long
# nets came within 6% of the slew limit.
ECO_SETUP_MARGIN = 12
ECO_RECHECK_MARGIN = 8
# Port registers whose clock arrives within this much of the sign-off's bar (5% of
# the period from the mean) stay on their leaf; the others move to a leaf net
# within reach (ps, um). The leaves that took six moved registers came out about
# 10 ps later than timed in run 19, the worst 35.0 ps from the mean against a bar
# of 35.7 ps, so the margin is 12 ps, and the second round moves again any that
# the routed wires bring within 4 ps of the bar.
PORT_CLOCK_MARGIN = 12
PORT_CLOCK_RECHECK = 4
PORT_CLOCK_REACH = 60
SLEW_MARGIN = 10
# Sign-off read 367 ps of slew at the far end of a 204 um scan hop that the flow
# read at 245 ps, with the same extracted wire, so wires that long get repeaters
# ahead of the tree and timing repair. Repeaters added this way in the ECO left a
# macro address path 159 ps short.
MAX_WIRE_LENGTH = 150
# That scan hop and the other slew misses of run 10 lie on long, thin wires whose
# far end the place-and-route tool's delay calculation reads far lower than the
# sign-off timer (253 against 393 ps with the same extraction). The ECO takes the
# timer's list of pins within SLEW_MARGIN of the slow library's limit and puts a
# buffer ahead of each.
SLEW_LIMIT = 320
ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_R
