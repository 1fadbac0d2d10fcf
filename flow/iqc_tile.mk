# design
DESIGN := iqc_tile
RTL_FILES := rtl/iqc_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/farrow_weights.sv rtl/farrow.sv \
    $(sort $(wildcard rtl/fir_*.sv)) rtl/iqc_tile.sv
SDC_FILE := constraints/iqc_tile.sdc
CLOCK_PORT := core_clk
CLOCK_PERIOD := 1000

# synthesis
SYNTH_OPTIONS :=
SYNTH_ABC_SCRIPT := flow/abc_delay.script
SYNTH_ABC_LIB_FILES := $(call vt_libs,SS)

# floorplan
# The core is sized from the scan netlist's cell area, grown by the clock
# tree, repair and hold buffers, at the routed utilization target.
TARGET_UTILIZATION := 58
AREA_GROWTH := 1.08
OUTLINE_ASPECT := 2
CORE_MARGIN := 0.54
TAP_DISTANCE := 25

# pins
PIN_LAYER := M5
PIN_LAYERS := M5
PIN_DEPTH := 0.24
SOUTH_PINS := core_clk rst_n in_* out_* scan_*
NORTH_PINS := coef_*
SUPPLY_PIN_LAYER := M6

# power grid
POWER_RAIL_WIDTH := 0.018
M5_STRAP_WIDTH := 0.12
M5_STRAP_SPACING := 0.072
M5_STRAP_PITCH := 5.4
M5_STRAP_OFFSET := 0.3
M6_STRAP_WIDTH := 0.288
M6_STRAP_SPACING := 0.096
M6_STRAP_PITCH := 5.4
M6_STRAP_OFFSET := 0.513

# routing layers
# M1 carries only cell pins and rails. Nothing of the tile goes above M6,
# which the top crosses on M7.
SIGNAL_LAYERS := M2-M6
CLOCK_LAYERS := M4-M6
TOP_LAYER := M6
MACRO_ORIENTATION := R0

# placement
PLACE_DENSITY := 0.62

# timing repair
SETUP_MARGIN := 0
HOLD_MARGIN := 10
MAX_UTILIZATION := 70

# electrical repair margins at global route, in percent
export SLEW_MARGIN := 0
export CAP_MARGIN := 0

# scan
SCAN_CHAINS := 4
SCAN_NOT_LAST :=

# clock tree
CLOCK_WIRE_LAYER := M5
CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CLOCK_BUFFER_DISTANCE := 30
CLOCK_CLUSTER_SIZE := 30
CLOCK_CLUSTER_DIAMETER := 40
CLOCK_MAX_WIRE := 60

# timing repair after the tree
# Hold on the FF corner lost 5 ps from global-route to extracted parasitics,
# and a block's hold reads 4 to 6 ps worse in flat timing at the top.
TREE_HOLD_MARGIN := 16

# routing
ROUTING_ADJUSTMENT := 0.25
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# fill
# Each gap takes filler of its neighbours' threshold flavour, so both
# flavours are listed.
FILL_CELLS := $(foreach vt,$(VT_FLAVORS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
