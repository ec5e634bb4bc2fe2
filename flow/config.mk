# ==============================================================================
# config.mk: ofdm_evm flow settings, by stage
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON  ?= $(PROJECT_ROOT)/design.json

export DESIGN_NAME     = ofdm_evm
export DESIGN_NICKNAME = ofdm_evm
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------ libraries
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS         = slow fast

# ------------------------------------------------------------------ synthesis
# RTL file list, include folders and defines come from the design description
DESIGN_KEY = $(shell python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print(" ".join(v for k in sys.argv[2:] for v in d.get(k) or []))' $(DESIGN_JSON) $(1))

export SYNTH_HDL_FRONTEND  = slang
export VERILOG_FILES       = $(addprefix $(PROJECT_ROOT)/,$(call DESIGN_KEY,files))
export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_ROOT)/,$(call DESIGN_KEY,inc))
export VERILOG_DEFINES     = $(addprefix -D,$(call DESIGN_KEY,defines))
export SDC_FILE            = $(PROJECT_ROOT)/constraints/ofdm_evm_func.sdc

# Synthesis maps at the slow corner, against the core clock.
export LIB_FILES              = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA               = 1
export SYNTH_HIERARCHICAL     = 1
# Booth-coded multipliers: a lane took 13% fewer cells (16,139 to 14,001)
# with no loss of placed timing (runs/place_split.rst).
export SYNTH_ARGS             = -booth
export REMOVE_ABC_BUFFERS     = 1

# ------------------------------------------------------------------ floorplan
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 1.5
# Outline fixed at RTL freeze, from the frozen netlist at 54% and 1.5:1
export CORE_WIDTH        = 2233.92
export CORE_HEIGHT       = 1489.32
export CORE_MARGIN       = 10
export MACRO_HALO        = 40
export EDGE_MACRO_HALO   = 10
export RASTER_CHANNEL    = 100
export TRACK_PITCH_X     = 0.48
export TRACK_PITCH_Y     = 0.42
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# The clock tree's inner nets route on the two upper layers, which have a
# quarter of the resistance of Metal2 and Metal3; leaf nets keep the signal
# layers (runs/clock_power.rst).
export CLOCK_ROUTING_LAYERS = Metal4-Metal5
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

# ------------------------------------------------------------------ scan
export SCAN_CHAINS  = 8
export LOCKUP_CELL  = sg13g2_dllrq_1

# ------------------------------------------------------------------ power grid
export PDN_RAIL_WIDTH    = 0.44
export PDN_TOP_WIDTH     = 2.2
export PDN_TOP_PITCH     = 75.6
export PDN_TOP_OFFSET    = 13.6
export PDN_MACRO_WIDTH   = 2.0
export PDN_MACRO_PITCH   = 16.0

# ------------------------------------------------------------------ placement
export PLACE_DENSITY        = 0.62
export SETUP_SLACK_MARGIN   = 0.05
export HOLD_SLACK_MARGIN    = 0.08
# Estimates and the ECO's extraction scale capacitance as sign-off does:
# maximum RC at the slow corner, minimum RC at the fast one.
export RC_MAX_CAP_SCALE     = 1.12
export RC_MIN_CAP_SCALE     = 0.88
# repair_design keeps this share (%) below each slew and capacitance limit,
# since routed wires come out longer than the estimates.
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20

# ------------------------------------------------------------------ clock tree
export CTS_CLUSTER_SIZE  = 8
export CTS_CLUSTER_DIAMETER = 60
# After the tree is built, a register farther than this (um) from its leaf
# buffer moves to a nearer leaf of the same tree and depth, and one on an
# inner level to a leaf within this reach (flow/cts.tcl, runs/clock_power.rst).
export CTS_FAR_SINK = 200
# Buffers 300 um apart on the inner levels, sg13g2_buf_16 there and
# sg13g2_buf_8 at the leaf clusters. Release 1.1 had 100 um and buf_16
# everywhere: its registers saw the clock 2.18 ns after the pin, and the tree
# drew 15.3 mW (runs/clock_power.rst).
export CTS_BUF_DISTANCE  = 300
export CTS_BUF_CELL      = sg13g2_buf_8
export CTS_TREE_BUF      = sg13g2_buf_16
export CTS_SINK_BUF      = sg13g2_buf_8

# ------------------------------------------------------------------ routing and finish
export FILL_CELLS     = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export DECAP_CELLS    = sg13g2_decap_8 sg13g2_decap_4
export DIODE_CELL     = sg13g2_antennanp
export DETAIL_ROUTE_ITERATIONS = 64
# Global-route capacity kept back on each layer. A flat 0.3 left Metal4 and
# Metal5 at 5 to 6% use and Metal2 and Metal3 at 31 and 35%, and the
# detailed router's first pass then ended with 20,383 violations, 16,149 of
# them on Metal2 (runs/frozen_route.rst). These values move demand upward.
export GRT_ADJUST_METAL2 = 0.65
export GRT_ADJUST_METAL3 = 0.5
export GRT_ADJUST_UPPER  = 0.15

# ------------------------------------------------------------------ constraints
# The flow times the functional view with scan enable and test mode free.
export FLOW_SDC = constraints/ofdm_evm_common.sdc constraints/ofdm_evm_func.sdc constraints/ofdm_evm_flow.sdc
