# design
# The tile is hardened on its own, so synthesis reads its Liberty view as a
# cell and none of its RTL.
DESIGN := jizera_iqc
TILE_RTL_FILES := rtl/iqc_tile.sv $(wildcard rtl/fir_*.sv)
RTL_FILES := rtl/iqc_pkg.sv $(filter-out rtl/iqc_pkg.sv $(TILE_RTL_FILES),$(sort $(wildcard rtl/*.sv)))
SDC_FILE := constraints/jizera_iqc.sdc
CLOCK_PORT := core_clk
CLOCK_PERIOD := 1000

# hardened tile and SRAMs
# The SRAMs have only a typical view, which stands in at both corners with
# the derate that the SDC puts on it.
export TILE_CELL := iqc_tile
TILE_VIEWS := build/iqc_tile/views
export SRAM_CELLS := fakeregfile_64x64 fakeregfile_128x64
SRAM_LIB_FILES := $(foreach cell,$(SRAM_CELLS),$(LIB_DIR)/$(cell).lib)
export MACRO_LEF_FILES := $(TILE_VIEWS)/$(TILE_CELL).lef $(foreach cell,$(SRAM_CELLS),$(LEF_DIR)/$(cell).lef)
SS_LIB_FILES := $(call vt_libs,SS) $(TILE_VIEWS)/$(TILE_CELL)_ss.lib $(SRAM_LIB_FILES)
FF_LIB_FILES := $(call vt_libs,FF) $(TILE_VIEWS)/$(TILE_CELL)_ff.lib $(SRAM_LIB_FILES)
TT_LIB_FILES := $(call vt_libs,TT) $(TILE_VIEWS)/$(TILE_CELL)_tt.lib $(SRAM_LIB_FILES)
build/jizera_iqc/floorplan.hash: $(MACRO_LEF_FILES) $(SS_LIB_FILES) $(FF_LIB_FILES)

# wire parasitics, with M8 and M9 added for the grid checks
SET_RC_TCL := flow/top_set_rc.tcl

# synthesis
SYNTH_OPTIONS :=
SYNTH_ABC_SCRIPT := flow/abc_delay.script
SYNTH_ABC_LIB_FILES := $(call vt_libs,SS)

# floorplan
# The spine is sized from the scan netlist's cell area, grown by the clock
# tree, repair and hold buffers, at its utilization target. The bands, edge
# columns and channels are derived in the floorplan document.
FLOORPLAN_TCL := flow/top_floorplan.tcl
export SPINE_UTILIZATION := 60
AREA_GROWTH := 1.12
OUTLINE_ASPECT := 0.25
CORE_MARGIN := 0.54
TAP_DISTANCE := 25
export CHANNEL_WIDTH := 4
export EDGE_COLUMN_WIDTH := 10
export NORTH_BAND := 13
export SOUTH_BAND := 21
# The SRAMs' pins stand close together on M4 along one edge, and with a halo
# of 2 um repair buffers crowded that edge until detailed routing found no
# path out of it (top_route_1), so the halo is 8 um.
export SRAM_HALO := 8

# edge registers by name, placed in columns clear of a strip for the port
# buffers
export WEST_REGISTERS := capture_x* capture_y*
export EAST_REGISTERS := out_x* out_y*
export NORTH_REGISTERS := link_out_data* u_coefficient_link.received_data*
export PORT_BUFFER_STRIP := 4

# pins
export WEST_EAST_PIN_LAYER := M4
export NORTH_SOUTH_PIN_LAYER := M5
PIN_LAYERS := M4 M5
PIN_DEPTH := 0.24
WEST_PINS := in_*
EAST_PINS := out_*
NORTH_PINS := link_*
SOUTH_PINS := core_clk cfg_clk core_rst_n cfg_rst_n reg_* scan_*

# power grid
PDN_TCL := flow/top_pdn.tcl
POWER_RAIL_WIDTH := 0.018
M5_STRAP_WIDTH := 0.12
M5_STRAP_SPACING := 0.072
M5_STRAP_PITCH := 5.4
M5_STRAP_OFFSET := 0.3
M6_STRAP_WIDTH := 0.288
M6_STRAP_SPACING := 0.096
M6_STRAP_PITCH := 5.4
M6_STRAP_OFFSET := 0.513
SUPPLY_PIN_LAYER := M9
export M7_STRAP_WIDTH := 0.544
export M7_STRAP_SPACING := 0.544
export M7_STRAP_PITCH := 10.8
export M7_STRAP_OFFSET := 2.7
# M8 and M9 carry no signals, so their straps are as wide as the layers allow
# (2.0 um) at the wide-metal spacing of 1.0 um. A bump then sits within 3 um
# of a strap of its own rail.
export MESH_STRAP_WIDTH := 2.0
export MESH_STRAP_SPACING := 1.0
export MESH_STRAP_PITCH := 6.0
export MESH_STRAP_OFFSET := 5.4
# M5 straps over the SRAMs, across their M4 supply pins
export SRAM_STRAP_WIDTH := 0.12
export SRAM_STRAP_SPACING := 0.072
export SRAM_STRAP_PITCH := 1.08
export SRAM_STRAP_OFFSET := 0.3

# routing layers
# Top signals may use M7, which crosses the tiles upright. M8 and M9 carry
# only the supply mesh. Clock nets stay on M5 to M7, so that the tree's wires
# are no more resistive than M5, with which the tree is sized. On M4 to M7
# the tree, sized with M6, came out 100 to 140 ps later at global route than
# at the tree step (top_route_3, top_route_4).
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M5-M7
TOP_LAYER := M7

# floorplan checks and placement report of the top
CHECK_TCL := scripts/check_top_floorplan.tcl
REPORT_TCL := scripts/report_top_placement.tcl

# tap accumulator and edge register columns
export REGISTER_SETTINGS := flow/top_registers.tcl
build/jizera_iqc/registers.hash: $(REGISTER_SETTINGS)

# placement
# The legalizer may carry a repair buffer from over a tile to a band, in um.
PLACE_DENSITY := 0.62
export LEGALIZER_REACH := 200 100

# timing repair
SETUP_MARGIN := 0
HOLD_MARGIN := 10
MAX_UTILIZATION := 70

# electrical repair margins, in percent
# Routed and extracted, top_route_3's capacitances came out up to 17% over
# the global route's estimate, and slews on nets across a tile up to 1.7
# times it.
export SLEW_MARGIN := 30
export CAP_MARGIN := 20

# scan
# Each tile chain is a chain of its own on ports 0 to 31. The top's flops
# form seven core_clk chains on ports 32 to 38 and one cfg_clk chain on 39.
SCAN_CHAINS := 8
export SCAN_DOMAINS := core_clk:7:32 cfg_clk:1:39
SCAN_NOT_LAST := u_sync_*.meta*

# clock trees
# The trees below the trunk's taps are sized with M5's wire RC and buffered
# every 100 um. The SRAMs' clock pins get a buffer each, fed from above the
# nearest leaf, once the trees are built.
CLOCK_TREE_TCL := flow/top_clock_tree.tcl
CLOCK_WIRE_LAYER := M5
CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CLOCK_BUFFER_DISTANCE := 100
CLOCK_MAX_WIRE := 150

# hold margin of the repair after the tree and at global route, in ps
# At 16 ps the tree step's repair put in 10,955 hold buffers on the trunk,
# and top_route_4 had 18,169 by the end of global route, 8,314 of them on
# the scan chains' shift paths and 3,831 behind the sample inputs. At 10 ps
# it put in 6,664 (trials on top_route_4's placed database). The routed top
# is repaired again on its extracted parasitics (flow/eco.tcl).
TREE_HOLD_MARGIN := 10

# clock leaves and slew
# Leaves of 30 flops on a BUFx8 over 40 um reached 65 to 100 ps of clock slew
# at SS once routed (top_route_3), against the limit of 60 ps. Leaves of 20 on
# a BUFx12 over 30 um, and a slew target of 40 ps on placement parasitics,
# leave room for the routed wires. Clock gates are clustered as tightly.
CLOCK_CLUSTER_SIZE := 20
CLOCK_CLUSTER_DIAMETER := 30
export CLOCK_LEAF_BUFFER := BUFx12_ASAP7_75t_L
export CLOCK_LEAF_SIZES := BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_GATE_CLUSTER_SIZE := 4
export CLOCK_GATE_CLUSTER_DIAMETER := 60
export CLOCK_SLEW_TARGET := 40
export SRAM_CLOCK_BUFFER := BUFx8_ASAP7_75t_L

# The input and output columns are balanced to arrive this much ahead of
# the rest of the tree at global route, in ps. Routed, the spine's clock came
# out about 85 ps earlier at SS than the global route's estimate and the
# columns only about 50 ps earlier (top_route_3). With 50 ps for both
# columns, the routed output column arrived 55.4 ps ahead of the mean at SS,
# and the sign-off clocks check found 176 port registers over its 50 ps port
# skew (worst out_yq[26], 65.5 ps). The input column, 22.5 ps ahead, keeps
# its lead, which holds the input ports' hold at FF (+13.4 ps, top_route_6).
export INPUT_REGISTER_LEAD := 50
export OUTPUT_REGISTER_LEAD := 10

# The routed top is repaired once more on its extracted parasitics, by
# sizing for setup and by buffers for hold (flow/eco.tcl).
export ECO_REPAIR := 1

# routing and extraction
ROUTING_ADJUSTMENT := 0.25
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
FILL_CELLS := $(foreach vt,$(VT_FLAVORS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# clock trunk in the south band: a root buffer at the clock pin, a chain to
# each edge column with a stage every TRUNK_STAGE_LENGTH um, and the taps
# and tile clock pins that hang on it
# A stage every 70 um keeps the chain's delay in its cells, like the pads'
# that balance it, so that the two scale alike between corners. A chain of
# BUFx24 every 150 um was bound by its wires, and the input column's clock,
# balanced at SS, came out 92 ps later than the spine's at FF (a trial on
# top_route_4's placed database).
export TRUNK_HEIGHT := 12
export TRUNK_ROOT_BUFFER := BUFx24_ASAP7_75t_L
export TRUNK_STAGE_LENGTH := 70
export TRUNK_BUFFER := BUFx12_ASAP7_75t_L

# modelled bump sites on M9, pitch and pad in um
export BUMP_PITCH := 50
export BUMP_PAD := 16
export BUMP_FILE := signoff/jizera_iqc_sources.toml
