# ssu on asap7, read by the ORFS Makefile through DESIGN_CONFIG

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = ssu
export DESIGN_NICKNAME = ssu
export PLATFORM        = asap7

# Sources and constraints
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/ssu_pkg.sv \
                        $(filter-out %/ssu_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE       = $(PROJECT_DIR)/constraints/ssu_func.sdc

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export POST_SYNTH_TCL         = $(FLOW_DIR)/check_constraints.tcl

# Analysis corners: SS for setup, FF for hold. The macro has one view, so it goes in both.
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export FLOORPLAN_UTILIZATION = 47
export FLOORPLAN_CORE_WIDTH  = 279.936
export FLOORPLAN_CORE_HEIGHT = 174.960
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS        = $(FLOW_DIR)/pins.tcl

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export MACRO_CHANNEL        = 20

export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# Wire and via RC for every estimate, fitted to sign-off's extraction (the
# platform's values read the loop's long nets up to 145 ps fast in run r13)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Placement
# At 0.62 (run r08) the placer packed the allocation and table logic into the
# column between the inner macros, up to 90% cell area in 10 um bins, and
# detailed routing did not converge there. At 0.50 with one site of padding on
# each side in detailed placement (run r09, variant pC), no bin is over 61%.
export PLACE_DENSITY        = 0.50
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# A region for stage A's loop and the logic that feeds only it, in the
# centre column above the packing logic (LOOP_REGION=1), as the
# specification's floorplan section derives it. Left free, the placer puts
# the loop's registers at the east edge beside the rob pins and the steer
# register at the south beside the packing logic: the RTL of the head placed
# at -201.0 ps without the region and -24.9 ps with it (runs r42 and r41).
# No region of the loop has routed: every u_alloc register at 50% (run r15),
# the strand table alone (run r27, 331 violations after 17 iterations) and
# this one (run r45, 6,583 violations after 7 iterations, nearly all at the
# strand table's read multiplexers north and south of it), while placements
# without a region routed (runs r23 and r34). So the region is off by
# default; the pass-through band below is placed either way.
# LOOP_REGION_CELLS=u_alloc.u_strand_table.* with LOOP_REGION_FREE empty and
# LOOP_REGION_MIDDLE=0.5 gives r27's region.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/regions.tcl
export LOOP_REGION          ?= 0
export LOOP_REGION_DENSITY  ?= 0.50
export LOOP_REGION_CELLS    ?= u_alloc.candidate* u_alloc.record_* u_alloc.pick_* u_alloc.steer_* \
                               u_alloc.w_* u_alloc.busy* u_alloc.a_valid* u_alloc.u_a_gate.* \
                               u_alloc.u_record_gate.* u_alloc.u_steer_gate.*
export LOOP_REGION_FREE     ?= u_alloc.a_* u_alloc.u_strand_table.*
export LOOP_REGION_MIDDLE   ?= 0.40
export PASS_BAND_ROWS       ?= 12
export HOLD_SLACK_MARGIN    = 10

# Repair margins. Run r10's routed paths in the allocation loop were about
# 100 ps slower in sign-off's extraction than the flow's global-route estimate
# had them, and 544 long nets went over the 320 ps slew limit there, so
# repair aims above zero slack and below the slew and load limits.
export SETUP_SLACK_MARGIN   = 40
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 10
export SKIP_REPORT_METRICS  = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Pass-through flops are pulled straight across the corner macros, between
# pt_in and pt_out, and global placement can leave one on a macro more than
# the default 27 um from a free row. Let legalization move them up to 60 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}

# Clock tree: M5 wire estimate, a BUFx12 tree in SLVT, macros hung on the
# register tree afterwards. Timing is repaired in our own hook, after the SDC
# is read again with the tree built, so that port budgets follow the clock
# arrival. An LVT tree at clusters of 24 within 40 um reached 491 ps of
# insertion at SS; SLVT at 30 within 50 um reached 413 ps with 550 buffers.
# Leaves of 30 within 50 um (run r10) left 202 clock pins over sign-off's
# 60 ps at TT, all on the widest leaves, so leaves are now 20 within 25 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 20 -sink_clustering_max_diameter 25 -buf_list BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SSU_FLOW_SDC           = $(SDC_FILE)
export CTS_REPAIR_ITERATIONS ?= 400

# Global route with our own layer adjustments, then our own repair on its
# estimate in place of the flow's incremental repair
export FASTROUTE_TCL           = $(FLOW_DIR)/fastroute.tcl
# The worst tenth of the nets by slack, clock nets among them, are routed with
# the layers' resistance in the cost. On the clock-tree database of run r41's
# RTL and placement this took setup at SS before repair from -282.5 to
# -110.8 ps, because M2 and M3 have 2.5 times the resistance of M6 and M7.
export ENABLE_RESISTANCE_AWARE ?= 1
export GLOBAL_ROUTE_ARGS       ?= -congestion_iterations 30 -congestion_report_iter_step 5 \
                                  -verbose -critical_nets_percentage 10
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_post.tcl
export PREROUTE_SETUP_REPAIR ?= 0
export PREROUTE_SKEW_AIM      ?= 60
export PREROUTE_HOLD_MARGIN   ?= 10
export PREROUTE_HOLD_ITERATIONS ?= 600

# Padding for the cells in and around the strand table ahead of the global
# route, where detailed routing of run r27 stalled on the pin access of
# neighbouring cells. Two sites within 25 um (run r32) cost 2.3% wire and
# 27 ps after repair, and its detailed route ran behind r27's, so it is off.
export TABLE_PAD_SITES        ?= 0
export TABLE_PAD_MARGIN       ?= 25

# Routing layers: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/extract_cuts.tcl
