export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export FLOW_GENERATED ?= $(WORK_HOME)/generated

export DESIGN_NAME = mgt
export DESIGN_NICKNAME = mgt
export PLATFORM = asap7

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1041.7
export CORNER = WC
# LVT gives the flops and clock buffers, and SLVT is left to timing repair.
export ASAP7_USE_VT = LVT SLVT
# The stock adder map and Yosys's own ABC pass give slow logic at this size.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# The walk-context file is built of flops and is larger than the default limit.
export SYNTH_MEMORY_MAX_BITS = 16384

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
-include $(FLOW_GENERATED)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_GENERATED)/macros.tcl
export IO_CONSTRAINTS = $(FLOW_GENERATED)/pins.tcl
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# PLACEMENT
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl

# CLOCK TREE
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The walk contexts hang behind 24 clock gates, whose subtrees the tree builder
# leaves up to 90 ps apart unless it balances their levels.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L

# REPAIR
# Setup is repaired to 60 ps beyond the 960 MHz clock, the part of the 1.0 GHz
# raise that the timing ECO must not have to find.
export SETUP_SLACK_MARGIN = 60
# Extracted parasitics took about 20 ps of hold at the inputs of two macros whose
# clock taps hung on a long wire, which the taps now avoid, and put 128 pins up to
# 12% over the 320 ps slew limit, so slew and load are repaired with room for that.
# A hold margin of 30 ps asked for a buffer on nearly every scan path (9,348
# endpoints) and stopped at the resizer's buffer limit; 15 ps is kept.
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
# Clock drivers that the global route shows too weak are strengthened there
# (flow/post_global_route.tcl).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
# The kit has no antenna rules and no diode cell, so a repair round after routing
# would only cost another routing pass.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/post_final_report.tcl

# REPORTS
# The stage metrics take minutes a stage at this size, so flow/report_stage.tcl reports instead.
export SKIP_REPORT_METRICS = 1

# ECO
# The timing ECO on the routed database (flow/eco.tcl) repairs hold at all three
# corners, the typical one too, and slew and load, with these margins. Its hold
# repair reads the layout before the stage's own incremental route, which reroutes
# the repaired nets and moves some neighbours and clock wires: on the fourth route
# u_way3.key_e2[61] left the repair at 5 ps or more at FF and read -2.1 ps in
# sign-off, and on the third route the TT corner read +0.1 ps after a repair to
# 5 ps. A margin of 12 ps covers that.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ECO_HOLD_MARGIN = 12
export ECO_SLEW_MARGIN = 10
