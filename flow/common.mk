export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# libraries
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = WC BC
export ASAP7_LIB = $(PLATFORM_DIR)/lib/NLDM

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_HDL_FRONTEND = slang
export SYNTH_MEMORY_MAX_BITS = 8192

# repair and clocks
export REMOVE_ABC_BUFFERS = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
export MIN_ROUTING_LAYER = M2
export TNS_END_PERCENT = 100

# place
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
