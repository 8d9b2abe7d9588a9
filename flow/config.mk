PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = molalla_pru
export DESIGN_NICKNAME = molalla_pru

# memories
MACROS = fakeregfile_128x64 fakeram7_128x64 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners: setup at SS, hold at FF; the memories have a typical view only
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT gives the flops and clock buffers; the RVT library holds the cells that the RTL instantiates
export ASAP7_USE_VT = LVT RVT SLVT

# constraints; SDC_FILE is unset after synthesis, so the clock tree hook reads FLOW_SDC_FILE
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc
# The platform's full-adder map turned the loop engine's accumulators into FAx1 ripple chains that
# missed 1 GHz by 358 ps after placement (run p2); without it adders stay Kogge-Stone.
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 20000
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/synth_units.tcl

# floorplan: core size from the synthesized area, see flow/floorplan.tcl
export FLOORPLAN_UTILIZATION = 0.54
export FLOORPLAN_ASPECT_RATIO = 1.6
export FLOORPLAN_MARGIN = 0.216 2.16
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan_post.tcl

# macros with their row halo, report receiver region, taps and grid
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/receiver_region.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/port_buffers.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree: the SDC is read again once the tree is built, because port budgets count from its mean arrival
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
# Margins against the extraction after routing. Run r1 routed with sign-off setup 18 ps short of
# the flow's last estimate, and a scan_en net at 422 ps of slew where repair had read it under 320.
# Hold: scripts/hold_estimate.tcl and scripts/hold_margin.py set the global-route estimate at FF
# against sign-off's routed hold slack, endpoint by endpoint, over the 200 worst routed endpoints
# of runs r2 and r3 (func mode). The routed slack came out lower than the estimate by up to
# 8.6 ps in r2 and 14.5 ps in r3 (99th percentile 7.2 and 11.5 ps, median 2.1 and 2.8 ps),
# the largest drops on scan inputs. With 10 ps, r3 ended at -0.17 ps. 20 ps leaves at least
# 5.5 ps at sign-off for the largest drop seen, and the route stage's own repair
# (flow/route_repair.tcl) mends what is left on the routed extraction. The table is in the run
# record of run r4 (runs/r4_closing.rst).
export HOLD_SLACK_MARGIN = 20
# Scan hops between two stages on one leaf net (flow/hold_repair.tcl). Over such endpoints whose
# global-route estimate is under 40 ps, the routed slack fell by at most 8.42 ps on release 1.0's
# database (2,746 endpoints), 8.97 ps on run b0's and 9.35 ps on attempt h1's (4,843), against 14.32 ps
# for hops between leaves and 10.51 ps for memory inputs (runs/b0_hold_breakdown.rst,
# runs/h1_hold_repair.rst). 10 ps covers the largest drop seen.
export HOLD_SCAN_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# final report: resistance of M8 and M9 for the flow's own drop analysis, supply pins of do-not-touch cells
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report_pre.tcl

# detailed routing: an end to its passes, so that a run that does not converge stops with its markers
# written instead of growing until the machine runs out of memory (run a3: 49 GB in pass 7)
export DETAILED_ROUTE_END_ITERATION = 30

# repair on the routed extraction inside the route stage's own run, followed by a second detailed
# route there (flow/route_repair.tcl); own names, since the route stage erases the flow's margins
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_repair.tcl
export ROUTE_REPAIR_RCX_RULES = $(RCX_RULES)
export ROUTE_REPAIR_HOLD_MARGIN = 5
export ROUTE_REPAIR_SETUP_MARGIN = 5

# closure: an ECO on the routed database, run as the fill step of its own variant
ifeq ($(FLOW_VARIANT),closure)
export POST_DENSITY_FILL_TCL = $(PROJECT_DIR)/flow/eco_closure.tcl
export CLOSURE_ROUTE_END_ITERATION = $(DETAILED_ROUTE_END_ITERATION)
# repair only what the extraction shows, since each repair here costs a whole detailed route
export SLEW_MARGIN = 0
export CAP_MARGIN = 0
endif
