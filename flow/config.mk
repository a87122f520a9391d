# Puccoon-DSC layout settings

export DESIGN_NAME     = puccoon_dsc
export DESIGN_NICKNAME = puccoon_dsc
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
FLOW_SCRIPTS = $(FLOW_DIR)/scripts

export WORK_HOME    = $(PROJECT_DIR)/build/flow
export FLOW_VARIANT = base

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/puccoon_dsc.v
export SDC_FILE            ?= $(FLOW_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE      ?= $(FLOW_DIR)/constraints/shift.sdc

# Leave scan_en free in the flow's constraints, so that repair also sees the
# shift paths. Sign-off holds it low in the functional mode.
export SCAN_EN_FREE = 1

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_MASTERS = fakeram_256x64 fakeram7_256x256 fakeram_256x128 \
                fakeregfile_128x64 fakeram7_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells
# DFFHQx4 and the flops with asynchronous set or reset have no scan twin, so
# repair must not bring them in. The platform sets this list after this file,
# hence the override, which must repeat the platform's own entries.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFLQx4* DFFASRHQN*

# The macros come without layout, so the GDS merge must accept their empty cells.
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export PRE_FLOORPLAN_TCL      = $(FLOW_SCRIPTS)/floorplan.tcl
export FLOORPLAN_UTILIZATION  = 62
export FLOORPLAN_MARGIN       = 2.16
# Side fixed at RTL freeze: 62% of the frozen netlist's area gave 259.20 um
export FLOORPLAN_SIDE         = 259.20
export FOOTPRINT_TCL          = $(FLOW_SCRIPTS)/pins.tcl
export NOTCH_PIN_SETBACK      = 0.096
export NOTCH_PIN_LENGTH       = 1.8
export NOTCH_CLEAR_BAND       = 1.5
# Space beside each notch pin in the band: the kit's spacing to wide metal,
# which the band's blockages count as
export NOTCH_PIN_LANE         = 0.072
export POST_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL    = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_HALO             = 1.08
export MACRO_ROWS_HALO_X      = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y      = $(MACRO_HALO)
export MACRO_PLACE_HALO       = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_CHANNEL_MIN      = 5.0
export MACRO_BACK_SPACING     = 0.072
export WEIGHT_CHANNEL         = 10.8

# Taps and power grid
export TAPCELL_TCL            = $(FLOW_SCRIPTS)/taps.tcl
export TAP_DISTANCE           = 20
export PDN_TCL                = $(FLOW_SCRIPTS)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.62
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/place_padding.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/place_padding.tcl
export SPARSE_CELLS           = u_reg_file.*
export SPARSE_PADDING         = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS            = 16
export SCAN_ENABLE_FANOUT     = 32
export SCAN_BUFFER            = BUFx4_ASAP7_75t_L

# Clock tree
# The hook before the tree lays the trunk and the three branches, below which
# the tree builder builds and balances the rest. Timing repair runs in the hook
# after it, once the constraints are read again with the tree in place.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE          = $(SDC_FILE)
export CLOCK_BUFFER           = BUFx16f_ASAP7_75t_L
export CLOCK_REPEATER_SPACING = 60
export CLOCK_WIRE_LAYERS      = M4 M5
export CLOCK_MAX_SLEW         = 40
export CLOCK_MAX_SKEW         = 40
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 32
export CTS_CLUSTER_DIAMETER   = 40
# Input registers that end the worst input paths may be clocked up to 25 ps
# after the mean arrival, under the 30 ps that the specification allows port
# registers.
export PORT_SKEW_BUFFER       = BUFx2_ASAP7_75t_L
export PORT_SKEW_STEP         = 20
export PORT_SKEW_LIMIT        = 25
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15
export SRAM_HOLD_UNCERTAINTY  = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/route_macro_access.tcl

# ECO on the routed layout
# Setup is repaired to sign-off's bar. Hold keeps 6 ps at the fast corner,
# because flat timing of the NPU reads a block's hold 4 to 6 ps worse than
# the block alone.
export ECO_SETUP_MARGIN       = 0
export ECO_HOLD_MARGIN        = 6

# Reports
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/layer_rc.tcl
