export PLATFORM = asap7
export DESIGN_NAME = fdp
export DESIGN_NICKNAME = fdp

FDP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FDP_RTL ?= $(FDP_ROOT)/rtl
FDP_FAKERAMS = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_128x64
FDP_KIT = $(FLOW_HOME)/platforms/asap7

include $(FDP_ROOT)/flow/outline.mk

# synthesis
export SYNTH_HDL_FRONTEND = slang
# the sram models only declare the macros' ports here: slang blackboxes every Liberty cell, and
# the Liberty read for synthesis drops the macros' bus pins
export VERILOG_FILES = $(FDP_RTL)/fdp_pkg.sv $(filter-out %/fdp_pkg.sv,$(sort $(wildcard $(FDP_RTL)/*.sv))) \
  $(foreach ram,$(FDP_FAKERAMS),$(FDP_ROOT)/tb/models/$(ram).sv)
export SDC_FILE = $(FDP_ROOT)/constraints/fdp_func.sdc
# the functional sdc leaves scan_en free in the flow, so that shift paths get hold repair
export FDP_SCAN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
# the first flavour gives the flops, ties and taps
export ASAP7_USE_VT ?= RVT LVT SLVT
export SYNTH_HIERARCHICAL = 1
# every module is kept, the clock gate and reset synchronizer wrappers too
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# macros
export ADDITIONAL_LEFS = $(foreach ram,$(FDP_FAKERAMS),$(FDP_KIT)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(FDP_FAKERAMS),$(FDP_KIT)/lib/NLDM/$(ram).lib)

# repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
# routed leaf arrivals came out up to 25 ps apart from the estimate, and 10 ps left an input port 4.7 ps short
export HOLD_SLACK_MARGIN = 15
# routing slowed a 92-load scan enable net from within its 320 ps limit to 376 ps
export SLEW_MARGIN = 20

# floorplan
export FOOTPRINT_TCL = $(FDP_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(FDP_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FDP_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(FDP_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(FDP_ROOT)/flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FDP_ROOT)/flow/post_global_place.tcl

# clock tree: pre_cts makes the leaf level (a gate copy or a buffer beside every cluster of registers
# and every memory clock pin), and the tree builder balances the trunk from each port buffer to those
# cells alone, with strong fast buffers
export PRE_CTS_TCL = $(FDP_ROOT)/flow/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
  -clk_nets {clk_core_root clk_ctrl_root} -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FDP_ROOT)/flow/post_cts.tcl
export FDP_SDC_FILE = $(SDC_FILE)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FDP_ROOT)/flow/pre_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(FDP_ROOT)/flow/final_report.tcl

# the kit's fakerams have an abstract only, so the GDS holds them as empty cells
export GDS_ALLOW_EMPTY = fakeram.*

# hooks that ORFS does not track
ifneq ($(WORK_HOME),)
FDP_RESULTS = $(WORK_HOME)/results/asap7/fdp/$(or $(FLOW_VARIANT),base)
$(FDP_RESULTS)/2_1_floorplan.odb: $(FDP_ROOT)/flow/scan_swap.tcl $(FDP_ROOT)/flow/outline.mk
$(FDP_RESULTS)/3_3_place_gp.odb: $(FDP_ROOT)/flow/post_global_place.tcl $(FDP_ROOT)/flow/spares.tcl $(FDP_ROOT)/flow/scan_stitch.tcl $(FDP_ROOT)/flow/scan_enable_tree.tcl $(FDP_ROOT)/flow/clusters.tcl
$(FDP_RESULTS)/4_1_cts.odb: $(FDP_ROOT)/flow/pre_cts.tcl $(FDP_ROOT)/flow/clusters.tcl $(FDP_ROOT)/flow/clock_balance.tcl $(FDP_ROOT)/flow/post_cts.tcl
$(FDP_RESULTS)/5_1_grt.odb: $(FDP_ROOT)/flow/pre_global_route.tcl
endif
