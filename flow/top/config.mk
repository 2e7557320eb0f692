include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
# the filter's multipliers missed by up to 56 ps after placement with LVT and RVT alone;
# SLVT serves the paths that need it, within the specification's 25% of cells: synthesis
# leaves it out (TOP_SYNTH_DONT_USE in the Makefile) and timing repair swaps it in
export ASAP7_USE_VT = LVT RVT SLVT

export DESIGN_NAME = botley_mctf
export DESIGN_NICKNAME = botley_mctf
export VERILOG_FILES = $(shell python3 $(PROJECT_ROOT)/flow/scripts/design_files.py design.json --hardened designs/mctf_grain.json flow/top/mctf_grain_blackbox.sv)
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/botley_mctf_func.sdc
export MCTF_SDC_FILE = $(SDC_FILE)
export SYNTH_BLACKBOXES = mctf_grain mctf_pll
# register arrays become flops before synth, so their bits keep the rtl's names
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_memories.tcl

# partition views, one liberty file per corner
export GRAIN_VIEWS ?= $(PROJECT_ROOT)/build/grain/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PROJECT_ROOT)/views/mctf_pll.lef \
                         $(GRAIN_VIEWS)/mctf_grain.lef
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/grain/results/asap7/mctf_grain/base/6_final.gds
export ADDITIONAL_LIBS = $(ASAP7_LIB)/fakeram_256x64.lib \
                        $(ASAP7_LIB)/fakeram_256x128.lib \
                        $(ASAP7_LIB)/fakeregfile_64x64.lib
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                      $(PROJECT_ROOT)/views/mctf_pll_ss.lib $(GRAIN_VIEWS)/mctf_grain_slow.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                      $(PROJECT_ROOT)/views/mctf_pll_ff.lib $(GRAIN_VIEWS)/mctf_grain_fast.lib

# repair aims 20% inside the slew and capacitance limits: the partition's placement met them
# on the flow's estimates, and 66 pins were still up to 84 ps over 320 ps at sign-off
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# repair keeps 25 ps of setup slack in hand: paths moved by up to 56 ps between global route
# and the extracted layout of run 016, and hold repair at global route, held only to a zero
# setup margin, put buffers on paths that then failed at sign-off (run record 021)
export SETUP_SLACK_MARGIN = 25

# clock tree: the memories' clock gates are sized up before the tree is built
# (flow/scripts/top_cts_pre.tcl); sink clusters of at most 25 um, since leaf nets of up to
# 55 um behind the reference read's clock gates left 123 register clock pins over 60 ps of
# slew at TT in run 016. The cluster size alone did not keep leaves out of the next channel
# (176 pins in run 025): flow/scripts/clock_leaves.tcl splits them after the tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_cts_pre.tcl
export CTS_CLUSTER_DIAMETER = 25
# the tree builder balances each clock gate's subtree with chains of delay buffers. In run 016
# the registers behind four to six of them came out 75 to 130 ps after those behind none or
# one, and were the latest of the tree (run record 021): the chains overshoot. The share of
# the balancing delay that is inserted
CTS_DELAY_BUFFER_DERATE ?= 1.0
# The clock gates get a tree of their own (CTS-0011), clustered by the default of 367 um. In
# run 025 it came out one level deep, and one buffer fed nine loads over 326 um of wire.
# Clustered within 60 um in groups of 4 (run 031, first start), it grew deeper, the balancer
# put 55 delay buffers on it instead of 21, and the memories' clock pins came out 898 ps
# late at SS against 461 ps at the registers (hold -399 ps at their write data), so the
# default stays
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {$(CTS_BUF_LIST)} -delay_buffer_derate $(CTS_DELAY_BUFFER_DERATE)
# after the tree: leaves split at the bank columns, the partition's clock pin buffered and the
# clock gates balanced to the registers' mean latency, ahead of the steps of both levels
# (flow/scripts/top_cts_post.tcl)
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_cts_post.tcl

# global route is timed again after its hold repair
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/global_route_report.tcl

# floorplan
export DIE_AREA = 0 0 322.704 216.0
export CORE_AREA = 1.08 1.08 321.624 214.92
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/top_macros.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/scripts/top_pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_pdn.tcl
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/top_pll_halo.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_route_pre.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# place
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# finish
export GDS_ALLOW_EMPTY = fake.*|mctf_pll
