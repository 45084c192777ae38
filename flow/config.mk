export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = fillet_bcc
export DESIGN_NICKNAME = fillet_bcc

# design files come from design.json by flow.mk
export VERILOG_FILES = $(DESIGN_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc

# macros
export MACRO_MASTERS = fakeram_256x64 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*
# instance names of each macro group, any pattern matching
export CODEBOOK_MACROS = *codebook*
export BEAM_MACROS = *beam_mem*
export GRAM_MACROS = *gram_bank* *g_bank*
export PROJ_MACROS = *proj* *u_rf.*

# synthesis
# SLVT: synthesis runs without it (flow.mk), its LEF joins the database at the tree (cts_pre.tcl),
# placement has it barred (DONT_USE in flow.mk), and the tree's cells and the repairs after the
# tree and at global route use it (flow/slvt.tcl), up to the specification's cap of 25% of cells,
# which check_floorplan and sign-off count. The fill cells come in all three, since the filler
# placer needs a filler of each cell's Vt beside it (DPL-0050 on SLVTN without the SLVT ones, run
# R10).
export ASAP7_USE_VT = LVT RVT SLVT
export SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export CORNER = WC
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
# ABC's buffers are taken out at the floorplan and placement repairs the nets again, which also
# skips the floorplan's timing repair on ideal wires
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_REGISTERS = 4
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Hold is repaired after the tree to 10 ps: at 20 ps the repair put a buffer on 17,913 scan inputs
# (run R10), nearly one a register, since a scan flop's clock-to-QN at FF (about 29 ps) less the
# hold time, the 8 ps uncertainty and the derates' spread over a tap leaves 0 to 20 ps on most scan
# paths; those buffers took 4 points of routed utilization. The routed ECO repairs what is left.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
# Setup repair after the tree aims 20 ps above zero with the signal wires' estimate scaled by 1.4
# (cts_post.tcl), since the global route's parasitics took 100 to 400 ps from paths that met with
# placement's (run R8), and removes no buffers, so that the buffers that repair_design put on long
# nets stay.
export CTS_SETUP_MARGIN = 20
export CTS_WIRE_SCALE = 1.4
export SKIP_BUFFER_REMOVAL = 1
# Setup repair works on every endpoint for the worst slack but only on the worst 5% for the total,
# since a pass over thousands of failing endpoints takes hours at this size.
export TNS_END_PERCENT = 5

# The stock metrics reports take about ten minutes a stage at this size; scripts/placed_paths.tcl
# and the sign-off command give the timing instead.
export SKIP_REPORT_METRICS = 1

# every stage: layer RC and the long-life setup
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/stage_setup.tcl

# floorplan: core of 9112 sites by 456 rows (492.0 x 123.1 um) inside a 2.16 um ring. The first
# synthesis gave 15,460 um2 of cells and 10,545 um2 of macros; with about 15% more cells after scan,
# repair and the tree, 53% utilization needs about 60,000 um2 at 4:1.
export DIE_AREA = 0 0 496.368 127.44
export CORE_AREA = 2.16 2.16 494.208 125.28
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/fences.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# pins are placed once, in the floorplan, and the placement stage keeps them
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl

# placement
# The detailed router's markers in run R4 followed the pin density (60% on M2 at pin access, up to
# 19 pins/um2 in the lane logic under the bank row), so cells get a site of padding on each side.
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Routability-driven placement is left off to keep the CI run short; congestion is judged at global route.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_RESIZE_TCL = $(FLOW_DIR)/fences_release.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan: chain 0 holds the sample domain, chains 1 to 7 the core domain
export SCAN_DOMAINS = smp_clk 1 core_clk 7
export SCAN_ASYNC_PORTS = core_rst_n smp_rst_n
export SCAN_BUFFER = BUFx2_ASAP7_75t_R

# clock tree: trunk, own tree and reset synchronizers by hook, macro clock pins and timing repair
# after the SDC is read again
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_TRUNK_CELL = BUFx24_ASAP7_75t_SL
export CTS_TRUNK_STAGES = 4
# drives the reset pins' scan bypass from beside the pins
export RESET_PIN_BUFFER = BUFx6f_ASAP7_75t_L
# the reset pins' port buffer, ahead of the first synchronizer stage and the bypass buffer
export RESET_PORT_BUFFER = BUFx4f_ASAP7_75t_SL
# The leaf drivers clock at most 32 registers within 20 um, an ICGx8DC for a gated cluster and a
# BUFx12f of about its delay for an ungated one. The first level above them has buffers for at most
# 8 leaf drivers within 40 um, in both domains (10 gave 67 ps of slew at the leaf gates). In the sample domain the levels above have fanouts
# of 8, 6 and 3 until the pin buffer and its twin drive at most twelve buffers; the core domain's are the spine.
export CLOCK_LEAF_SINKS = 32
export CLOCK_LEAF_SPAN = 20
export CLOCK_LEAF_GATE = ICGx8DC_ASAP7_75t_SL
export CLOCK_LEAF_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_TREE_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_TREE_FANOUT = 8 8 6 3
export CLOCK_TREE_ROOT_FANOUT = 12
# Clusters of the first three levels span at most 40, 80 and 120 um, and a top buffer more than 60 um
# from the trunk's end gets a repeater (the sample domain's tree).
export CLOCK_TREE_SPAN = 40 80 120
export CLOCK_TREE_REPEAT = 60
# The core domain's tree above its first level is a spine (clock_tree.tcl): split east and west
# along a rail 3 um above the south edge into columns at most 60 um wide, north to each column's
# centre, then halved into taps at most 64 um on a side (16 taps of 55 x 64 um), with repeaters
# cutting every branch into pieces of at most 60 um. With 120 um, the two rail branches of 110 um
# and the column branches of 86 um had no repeater, and routed they reached 65 to 84 ps of slew at
# their nodes, and 21 ps of spread between the column nodes (run R10), against the 60 ps limit.
export CLOCK_SPINE_RAIL = 3
export CLOCK_SPINE_COLUMN = 60
export CLOCK_SPINE_REGION = 64
export CLOCK_SPINE_PITCH = 60
# a tap buffer drives at most four first-level buffers (eight gave 80 ps of slew at global route,
# run R8; with four, the tap stage added 10 ps of spread between taps of one and of four loads,
# routed run R10; with two, run R13's routed core skew rose to 122 ps from R10's 94 and 16
# first-level buffer inputs behind the taps reached 97 ps of slew); a crowded tap gets several
# side by side
export CLOCK_SPINE_TAP_FANOUT = 4
# data nets after the tree: buffers on nets over 100 um, 20% margin on slew and capacitance
export REPAIR_MAX_WIRE_LENGTH = 100
export REPAIR_SLEW_MARGIN = 20
export CTS_REPAIR_SETUP = 1
export CTS_REPAIR_SETUP_ITERATIONS = 400
export CTS_REPAIR_HOLD = 1
# hold misses that the repair leaves get a buffer ahead of the pin per round (hold_patch.tcl)
export HOLD_PATCH_CELL = BUFx2_ASAP7_75t_R
export HOLD_PATCH_ROUNDS = 6
export HOLD_PATCH_SETUP_SLACK = 100
export FLOW_SDC_FILE = $(SDC_FILE)
# the tree is saved before the hook, so that the hook can be run again on it
export CTS_SNAPSHOTS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
# global-route capacity held back per layer (route_layers.tcl): M2 and M3 keep room for the detailed
# router's pin access (run R4's markers), M6 and M7 little, since they were 35% and 8% used and
# held 251 of run R8's 287 overflowed edges; with 0.05 there and 0.2 on M4 the same tree routed
# with none and 6% less wire (trial R8g)
export GRT_ADJUST_M2 = 0.5
export GRT_ADJUST_M3 = 0.4
export GRT_ADJUST_M4 = 0.2
export GRT_ADJUST_M5 = 0.15
export GRT_ADJUST_M6 = 0.05
export GRT_ADJUST_M7 = 0.05
# layers of the clock nets above the leaf drivers
export CLOCK_ROUTE_LAYERS = M6-M7
# The kit has no antenna diode, and the global-route stage's antenna repair with overflow left
# dropped the global routes (EST-0005 in the estimate after it, run R2). Antennas are checked, and
# repaired where the router can, after detailed routing.
export SKIP_ANTENNA_REPAIR = 1
# Timing is repaired again at global route with the global route's parasitics.
export SKIP_INCREMENTAL_REPAIR = 0
export GRT_REPAIR_ITERATIONS = 600
# Hold at global route is repaired to 10 ps: with 5 ps, run R13's routed database read hold misses of
# up to 11.7 ps at FF on 39 endpoints, which the routed ECO's Vt swaps (about 6 ps at FF from an LVT
# to an RVT scan flop) do not cover alone
export GRT_HOLD_SLACK_MARGIN = 10
# Data nets are repaired again at global route (route_layers.tcl) to 20% under the slew and
# capacitance limits: run R13's detailed route read 5,672 pins over the limit at SS where its global
# route's parasitics showed 4,039
export GRT_REPAIR_SLEW_MARGIN = 20
# After the stage's repairs, loads over the data slew limit on detoured global routes take buffers
# along the guide's path (grt_detours.tcl): GRT_DETOUR_ROUNDS rounds of buffering and incremental
# route, a buffer per GRT_DETOUR_SEGMENT_UM of a path that is at least GRT_DETOUR_MIN_UM long and
# GRT_DETOUR_RATIO times the pins' distance (run R15: 405 of the 466 worst-corner pins over the
# limit after routing lay on nets that the stage's incremental routes had sent round a Gram bank pair).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_detours.tcl
export GRT_DETOUR_ROUNDS = 3
export GRT_DETOUR_MIN_UM = 80
export GRT_DETOUR_RATIO = 1.5
export GRT_DETOUR_SEGMENT_UM = 60
export GRT_DETOUR_BUFFER = BUFx4f_ASAP7_75t_L
# With the tree builder's double-spacing rule on clock nets, global routing overflowed over the
# Gram bank row by 10,887 wires after five rounds (run R1); without the rule 188 were left after
# five. Thirty rounds took 38 minutes and still left 34 edges after the tree of run R2, so fifteen
# are run and the detailed router resolves the rest (route_layers.tcl skips the flow's later
# incremental routes, which would stop on it).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
# The detailed router runs to its own convergence, at most 20 rounds (the last counts from 0). In
# run R3 the first round took 48 minutes at 7 threads and a peak of 46 GB and left 35,418 markers
# on a global route with overflow; runs from R10 on start from a global route without overflow.
export DETAILED_ROUTE_END_ITERATION = 19
# Without an antenna diode in the kit each repair round would only run the router again; antennas
# are judged by the sign-off command.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl

# ECO on the routed database (eco.tcl): after the fill stage's copy, with the extracted parasitics.
# First a round of Vt swaps, which changes no wire (on R10's routed database the swaps alone took
# setup from -106.8 to +5.0 ps with 322 cells). Then, with ECO_REROUTE = 1, a rerouting round in a
# process of its own (eco_reroute.tcl): buffers along detoured nets over the slew limit, the
# resizer's slew, setup and hold repair, the changed nets and their neighbours' nets routed again
# globally (the router's incremental mode, which gives them guides) and in detail, and the V1
# corner check (v1_corner.tcl). On run R13 a rerouting round that copied the split nets' guides to
# the new nets instead left the detailed router with 2.9 million markers at 70% of its first pass.
# In run R15 the rerouting round's detailed route stopped with DRT-1231 at 60% of its first pass,
# and its retry in the same session ended with 6,490 markers (3,694 shorts, new nets against old
# ones) that stayed from its 3rd to its 19th iteration, the count that the stopped try had reached.
# The round now writes its database before the detailed route, and each try of the route runs in a
# process of its own from that database (eco_route.tcl), with the nets of the pins that earlier
# tries named in DRT-1231 unrouted.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_REROUTE = 1
# With ECO_RR_REPAIR = 1 the rerouting round also buffers detoured nets and repairs slew, setup and
# hold. In run R16 (R15's routed database) its route converged (12,037 markers after the first
# pass, none after the third), but sign-off read setup -565 ps and 228 pins over the slew limit at
# SS against R15's -2.2 ps and 516: the round's new nets, routed globally in the incremental mode,
# went round the Gram bank pairs again (net106542, three pins about 51 um apart, 319 um of wire and
# 0.62 ns of slew at FF), and the round had not barred DONT_USE_CELLS (twelve HB1xp67 cells, one on
# the worst path). The round now runs with the repair off, for the V1 corner mend alone; the buffers
# for detoured nets are placed at global route (grt_detours.tcl), before the detailed route.
export ECO_RR_REPAIR = 0
# Re-driving (eco_redrive.tcl): each load of a setup endpoint short of ECO_SETUP_MARGIN, and with
# ECO_REDRIVE_SLEW = 1 each load over the slew limit, takes its signal from the point of its own
# repeater tree (same polarity, outside its own fan-out) that gives the earliest estimated arrival
# (setup: the point's arrival and ECO_REDRIVE_PS_PER_UM for each um, a gain of at least
# ECO_REDRIVE_GAIN_PS) or the nearest point (slew, at most half the driver's distance), at most
# ECO_REDRIVE_MAX_UM away by a path that crosses no macro, keeping ECO_HOLD_MARGIN at the load. A
# setup load with no such point may take one of the other polarity through a new
# ECO_REDRIVE_INVERTER beside it (ECO_REDRIVE_INVERTER_PS in the estimate). In run R17 the worst
# setup paths (-16.3 ps at SS) reached the Gram bank port clock gates through 12 buffers that ran
# east and back, while points of the same tree stood 10 to 60 um from the gates, about 200 to 290 ps
# earlier; a trial on R17's database with sign-off's SS extraction moved 20 loads and removed 18
# repeaters left without loads.
export ECO_REDRIVE = 1
export ECO_REDRIVE_SLEW = 1
export ECO_REDRIVE_PASSES = 2
# Re-driving every load along the worst paths (ECO_REDRIVE_PATHS = 1, from the second round) took
# run R23's setup from -12.6 to -74.1 ps and its slew misses from 9 to 36 in the next extraction,
# whatever the round's own reading (+5.1 ps, none): the new wires of up to 60 um cost far more than
# the 0.5 ps a um of the estimate. It is off.
export ECO_REDRIVE_PATHS = 0
export ECO_REDRIVE_PATHS_FROM_ROUND = 2
export ECO_REDRIVE_MAX_UM = 60
export ECO_REDRIVE_PS_PER_UM = 0.5
export ECO_REDRIVE_GAIN_PS = 20
export ECO_REDRIVE_INVERTER = INVx3_ASAP7_75t_SL
export ECO_REDRIVE_INVERTER_PS = 15
# With ECO_RR_DETOUR = 1 (and ECO_RR_REPAIR = 0) the rerouting round buffers detoured nets over the
# slew limit along their routed paths (detour_lib.tcl, with the ECO_DETOUR_ settings below) and
# repairs nothing else; loads with less than ECO_DETOUR_SETUP_FLOOR ps of setup slack are left.
# In run R18, 50 of the 55 pins over the limit at SS lay on nets with 80 to 133 um of wire, 1.5 to
# 3 times their pins' distance, driven by BUFx3 to BUFx6f cells. The buffers are SLVT since no Vt
# round follows the rerouting round. Run R19 (a floor of 30 ps, 80 um and 1.5 times) left 15 pins
# over the limit at SS: 8 on such nets with 8 to 24 ps of setup slack, 4 on nets of 67 to 117 um
# whose path to the load was shorter than 80 um or under 1.5 times the pins' distance, and 3 flop
# inputs behind RVT drivers; hence 5 ps (ECO_SETUP_MARGIN), 60 um and 1.3 times. A buffer at the
# middle of about 100 um of wire costs about what the halved wire saves, and the sharper edge
# speeds the load.
export ECO_RR_DETOUR = 1
export ECO_DETOUR_SETUP_FLOOR = 5
# From rerouting round ECO_DETOUR_NO_FLOOR_ROUND on (0: never) the floor is dropped (eco_reroute.tcl),
# and that round's sizing and the final Vt round repair the setup that the buffers cost. Round 3
# reaches setup within 9 ps at its own reading with the floor (run R28: the final Vt round then met
# setup at +5.1 ps), but leaves 45 of its 52 pins over the aim for the floor alone, among them
# _146668_/A at 265 ps behind 29 fF of wire for pins 31 um apart; round 4 buffers them all.
export ECO_DETOUR_NO_FLOOR_ROUND = 4
# Detoured nets: a load over the slew limit whose routed path is at least ECO_DETOUR_MIN_UM and
# ECO_DETOUR_RATIO times the pins' distance takes a buffer every ECO_DETOUR_SEGMENT_UM along the
# path. On R14's routed database 405 of the 466 pins over the limit lay on such paths.
export ECO_DETOUR_MIN_UM = 60
export ECO_DETOUR_RATIO = 1.3
export ECO_DETOUR_SEGMENT_UM = 60
export ECO_DETOUR_BUFFER = BUFx4f_ASAP7_75t_SL
# With ECO_NEIGHBOUR_NETS = 1, cells within ECO_NEIGHBOUR_UM across (and a row above and below) a
# new or moved cell have their signal nets routed again too (see eco_reroute.tcl: off, since on
# R14's database it made the route as heavy as a whole block's). A detailed route that stops on
# DRT-1231 (a pin without an access point) runs again, in a new process, with that pin's net
# unrouted, up to ECO_ROUTE_RETRIES times; on R14's database one such pin, a scan flop's SE, routed
# on the retry. ECO_V1_PASSES bounds the routes that the V1 corner check may ask for.
# The rerouting round aims at ECO_RR_SLEW_MARGIN_PS under the data slew limit (in run R19 sign-off
# read three flop inputs 0.2 to 1.3 ps over the limit that this round's estimate had under it),
# and with ECO_RR_LONG_MIN_UM above 0 a load still over that aim whose routed path is at least so
# long takes buffers along it, detoured or not (run R20's round left 6 pins on paths under the
# detour bounds). ECO_RR_DROP_SEED names the file of pins that earlier ECO routes of this
# placement named in DRT-1231, whose nets the first route try drops (see eco.tcl).
# ECO_RR_ROUNDS rerouting rounds, each from an extraction of the last one's route (see eco.tcl);
# the first round reads the nets that it changes without wires, so its own figures are optimistic.
# A later round stops the stage where its input meets every timing and slew limit already: round 5
# runs only where the extraction of round 4's route still reads a setup, hold or slew miss.
export ECO_RR_ROUNDS = 5
# With ECO_RR_HOLD = 1 each rerouting round gives hold misses short of ECO_HOLD_MARGIN hold buffers
# (eco_reroute.tcl); with ECO_RR_SIZE = N above 0 rounds N and later size up the cells of short
# setup paths, with no buffer. With ECO_FINAL_VT = 1 a last Vt round follows the rerouting rounds,
# on an extraction of the last one's route (eco_vt_final.tcl), with at most ECO_FINAL_VT_ITERATIONS
# setup moves.
export ECO_RR_HOLD = 1
export ECO_RR_SIZE = 3
export ECO_FINAL_VT = 1
export ECO_FINAL_VT_ITERATIONS = 1000
export ECO_RR_SLEW_MARGIN_PS = 4
export ECO_RR_LONG_MIN_UM = 30
export ECO_RR_LONG_SEGMENT_UM = 25
export ECO_RR_DROP_SEED = eco_drop_seed.txt
export ECO_NEIGHBOUR_NETS = 0
export ECO_NEIGHBOUR_UM = 1.0
export ECO_ROUTE_RETRIES = 4
export ECO_V1_PASSES = 2
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 3
export ECO_SLEW_MARGIN = 0
export ECO_SETUP_ITERATIONS = 300
export ECO_SIZE_ITERATIONS = 100
export ECO_HOLD_ITERATIONS = 300
export ECO_ROUTE_END_ITERATION = 19
export ECO_FILL_CELLS = $(FILL_CELLS)
