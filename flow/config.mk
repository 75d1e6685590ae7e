# rsd on sky130hd
export DESIGN_NAME = rsd
export DESIGN_NICKNAME = rsd
export PLATFORM = sky130hd

RSD_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export RSD_FLOW_DIR = $(RSD_ROOT)/flow
export RSD_DESIGN_JSON ?= $(RSD_ROOT)/design.json
export RSD_VIEWS ?= $(RSD_ROOT)/build/flow/views

# Macro views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(RSD_VIEWS)/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(RSD_VIEWS)/$(SRAM)_TT_1p8V_25C.lib

# Corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# Run
export NUM_CORES = 8
export OR_SEED = 7
export SKIP_REPORT_METRICS = 1

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(RSD_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RSD_DESIGN_JSON)))
export SDC_FILE = $(RSD_FLOW_DIR)/rsd_func.sdc
export RSD_FLOW_SDC = $(RSD_FLOW_DIR)/rsd_func.sdc
export RSD_SDC_FILES = $(RSD_FLOW_DIR)/rsd_func.sdc $(RSD_FLOW_DIR)/rsd_shift.sdc
# Scan enable stays free in the flow's own timing, see rsd_func.sdc
export RSD_SCAN_ENABLE_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 13333
export SYNTH_HIERARCHICAL = 1
# The default ABC script: run r02 met timing with it at 17,000 fewer cells than
# with -noabc and the delay script
export ABC_AREA = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS =

# Floorplan
# The core is fixed at the plan's 6,403 sites by 774 rows, the outline that
# the synthesized area gave at 45% utilization and aspect 1.4 in runs r06 to
# r09. Sizing it from each synthesis let the die grow with every RTL change
# (run r12: 6,407 sites, over the specification's 6.31 mm2), so the script
# now only checks that the synthesized cells and macros still fit.
export RSD_CORE_SITES = 6403
export RSD_CORE_ROWS = 774
export RSD_CORE_UTILIZATION = 0.45
export PRE_FLOORPLAN_TCL = $(RSD_FLOW_DIR)/core_area.tcl
export POST_FLOORPLAN_TCL = $(RSD_FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(RSD_FLOW_DIR)/macros.tcl
# Halos of 20 um leave room for wires along the macro edges and round their
# corners: in run r08, with 8 um, the global route kept overflowing where
# the port 0 address and control wires of macros 3 and 6 turned round their
# west corners between the west zone and the pin bands
export RSD_MACRO_HALO = 20 20
export MACRO_PLACE_HALO = $(RSD_MACRO_HALO)
export RSD_WEST_ZONE = 330
# Gaps between the macros of a row: 80 um ran at 110-118% of the vertical
# tracks in run r06
export RSD_MACRO_GAP = 160
export RSD_PIN_BAND = 16
export TAPCELL_TCL = $(RSD_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(RSD_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(RSD_FLOW_DIR)/checks.tcl
export MAX_ROUTING_LAYER = met4
export HOLD_SLACK_MARGIN = 0.15

# Placement
# In run r08 the buffer's and the lanes' logic packed to the target density
# of 0.50 at the west end of the channel between rows 1 and 2 (1,706 nets in
# 170 x 220 um), and the global route overflowed there
export PLACE_DENSITY = 0.40
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_IO_PLACEMENT_TCL = $(RSD_FLOW_DIR)/pins.tcl
# The SRAMs give read data after the falling edge, so the capture registers
# have half a period. Fix them at the dout pins before global placement. In
# run r10 a dout pin's nearest load lay up to 234 um away after placement,
# and at sign-off five dout pins drove over their 27.56 fF limit (85.52 fF).
export PRE_GLOBAL_PLACE_TCL = $(RSD_FLOW_DIR)/sram_outputs.tcl
export PRE_RESIZE_TCL = $(RSD_FLOW_DIR)/sram_drivers.tcl
export POST_GLOBAL_PLACE_TCL = $(RSD_FLOW_DIR)/checks.tcl
export PRE_DETAIL_PLACE_TCL = $(RSD_FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(RSD_FLOW_DIR)/checks_legal.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RSD_FLOW_DIR)/pre_cts.tcl
export RSD_CORE_CHAINS = 8
export RSD_SCAN_BAND = 40
export RSD_GATE_OFFSET = 20
export RSD_CLOCK_ROOT_CELL = sky130_fd_sc_hd__clkbuf_16
# Sink clusters of up to 100 um: on run r07's placement the tree's insertion
# fell from 5.56 to 5.25 ns (skew 1.22 to 1.20 ns) against the default 50 um
export CTS_CLUSTER_DIAMETER = 100
# The core clock's tree is built by clock_trunk.tcl before this stage, so the
# tree builder is given pclk alone
export CTS_ARGS = -clk_nets pclk -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER)
export RSD_CLOCK_MATCH_CELL = sky130_fd_sc_hd__clkbuf_2
export POST_CTS_TCL = $(RSD_FLOW_DIR)/post_cts.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(RSD_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RSD_FLOW_DIR)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT :=
