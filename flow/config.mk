# DESIGN
export DESIGN_NAME = osimo_ipf
export DESIGN_NICKNAME = osimo_ipf
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export NUM_CORES ?= 8

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner. Every later stage times and repairs the slow and fast corners together.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT, named first, gives the flops, ties and clock buffers, and ABC takes SLVT cells on critical paths only.
# Without the adder map and with one ABC pass for delay, the first synthesis placed 65 ps short of 1176 ps
# with 13% SLVT cells, close enough for repair, so ABC_AREA stays 0.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ABC_AREA = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The first synthesis, 16,234 um2 with the macros, fills a 246.24 um x 122.04 um core to 54%.
export DIE_AREA = 0 0 248.4 124.2
export CORE_AREA = 1.08 1.08 247.32 123.12
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# Scan flops are swapped in before placement and chained by location after it.
export ASYNC_PORTS = core_rst_n reg_rst_n
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_post.tcl
export PLACE_DENSITY = 0.62
# Repair works to 10% inside the slew and capacitance limits, so routed wires do not end over them.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# The tree splits the sinks evenly at every level. With the builder's 60/40 split the last level drove
# 9 to 23 leaf buffers, and their outputs spread over 20 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -clustering_unbalance_ratio 0.5
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# Hold repair aims 10 ps past the 8 ps hold uncertainty. On release 1.0's 6,640 hold-repaired endpoints at FF,
# extracted slack less placement-estimated slack was +0.2 ps at the median, -8.0 ps at the 2nd percentile and
# -10.7 ps at the 1st (runs/hold_split/release1.rst). 10 ps keeps 99% of them at 0 or above after
# extraction; the ECO repairs the rest on extracted parasitics. Release 1.0 aimed 20 ps past it and spent
# 7,072 hold buffers.
export HOLD_SLACK_MARGIN = 10
export OSIMO_FLOW_SDC = $(SDC_FILE)

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Repair after the tree and at global route aims 15 ps past zero, since sign-off's extraction read 13 ps worse.
export SETUP_SLACK_MARGIN = 15
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
