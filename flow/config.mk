# ============================================================================
# config.mk    Flow settings for hakeon_iqc
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN_JSON  := $(PROJECT_ROOT)/design.json

design_field = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); \
  print(' '.join(str(x) for x in $(1)))" 2>/dev/null)

# ============================================================================
# Design
# ============================================================================

export PLATFORM      = ihp-sg13g2
export DESIGN_NAME   = hakeon_iqc
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)

export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(call design_field,d['files']))
export FLOW_SDC      := $(addprefix $(PROJECT_ROOT)/,$(call design_field,d['flow']['sdc']))
export SDC_FILE      := $(firstword $(FLOW_SDC))

# Threads of every flow stage and of the sign-off command. The build machine
# has 15 cores; a clean run has it alone, and detailed routing, the ECO
# stages' routing and the sign-off checks scale with threads. Results repeat
# exactly only at the same count.
export NUM_CORES     = 14

# ============================================================================
# Libraries
# ============================================================================

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# The platform's own list: clock gates are instantiated by hand, and
# sg13g2_dfrbp_2 and sg13g2_sighold stay out of repairs.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Synthesis maps against the slow corner, where every target holds.
export LIB_FILES      = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl
export ABC_AREA               = 1

# The solver's program ROM is read as a 1024 x 33 memory and built from
# logic, so the memory guard is set above it.
export SYNTH_MEMORY_MAX_BITS  = 40000
export ABC_CLOCK_PERIOD_IN_PS := $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); \
  print(int(1000 * min(c['period_ns'] for c in d['clocks'])))" 2>/dev/null)

# ============================================================================
# Floorplan
# ============================================================================

export REMOVE_ABC_BUFFERS      = 1
export DIE_ASPECT_RATIO        = 1.6

# Outline frozen with the RTL at 53% starting utilization: 435 rows of
# 3.78 um between margins of 11.34 um, and the width at 1.6 times that.
export DIE_WIDTH               = 2667.17
export DIE_HEIGHT              = 1666.98
export START_UTILIZATION       = 0.53
export CORE_MARGIN             = 10
export KEEPOUT_WIDTH_FRACTION  = 0.20
export KEEPOUT_HEIGHT_FRACTION = 0.25
export MAKE_TRACKS             = $(PROJECT_ROOT)/flow/make_tracks.tcl

# ============================================================================
# Macros
# ============================================================================

export MACRO_HALO        = 10
export MACRO_CHANNEL     = 100
export MACRO_BACK_GAP    = 20
# Gaps within the north rows carry every vertical route out of the north
# channels: at 40 um the channels overflowed in global routing.
export MACRO_ROW_GAP     = 120
export MACRO_NORTH_OFFSET = 120
export MACRO_EAST_MARGIN = 80

# ============================================================================
# Pins
# ============================================================================

export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# ============================================================================
# Scan
# ============================================================================

export SCAN_CHAINS_CORE = 6
export SCAN_CHAINS_CONV = 2

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_ROUTABILITY_OPTIONS = -routability_inflation_ratio_coef 5 -routability_max_inflation_ratio 8

# Channel fences hold each SRAM's wrapper, collar and BIST stage at this
# density. At 0.55 legalization could not place the read registers of LB0H
# once the north channels were closed to the global placer, and at 0.70 it
# could not place every collar cell.
export CHANNEL_FENCE_DENSITY  = 0.40
export SRAM_INPUT_BUFFER      = sg13g2_buf_4

# Port fences (flow/global_place.tcl) hold the logic of these input ports,
# up to and including the first registers and clock gates, beside their
# pins. R23's global route: rsp_ready -0.384 ns at u_command's skid gate,
# bb0_valid -0.81 and bb1_valid -0.69 ns at the pre-correctors' sample
# gates, each through ten detour buffers (1.9 to 2.8 ns of wire).
# Left empty in this variant (R26): R24's global route with the fences had
# 10 gcells of overflow in the solver area (R23 without them: none).
export PORT_FENCE_PORTS       =
export PORT_FENCE_WIDTH       = 24

# Setup repair after legal placement aims past zero, because the clock tree
# and routing still take slack.
export SETUP_SLACK_MARGIN     = 0.1

# ============================================================================
# Clock trees, routing and finishing
# ============================================================================

include $(PROJECT_ROOT)/flow/backend.mk
