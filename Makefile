SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= iqc_tile
THREADS ?= 8

include flow/asap7.mk
include flow/$(LEVEL).mk
include flow/eco_vt.mk

BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs

# stage scripts that a level may replace
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl
REGISTERS_TCL ?= flow/place_registers.tcl
CHECK_TCL ?= scripts/check_floorplan.tcl
REPORT_TCL ?= scripts/report_placement.tcl
CLOCK_TREE_TCL ?= flow/clock_tree.tcl
GLOBAL_ROUTE_TCL ?= flow/global_route.tcl
ROUTED_REPORT_TCL ?= scripts/report_routed.tcl

export FLOW_HOME LEVEL THREADS BUILD DESIGN
export TECH_LEF SC_LEF_FILES SS_LIB_FILES FF_LIB_FILES TT_LIB_FILES DFF_LIB_FILE
export DONT_USE_CELLS SYNTH_DONT_USE_CELLS TIE_HI_CELL TIE_LO_CELL TAP_CELL HOLD_BUFFER_CELL
export SITE ROW_HEIGHT SITE_WIDTH MAKE_TRACKS_TCL SET_RC_TCL PLATFORM_DIR GDS_FILES
export RTL_FILES SDC_FILE CLOCK_PORT CLOCK_PERIOD
export SYNTH_OPTIONS SYNTH_ABC_SCRIPT SYNTH_ABC_LIB_FILES
export TARGET_UTILIZATION AREA_GROWTH OUTLINE_ASPECT CORE_MARGIN TAP_DISTANCE
export PIN_LAYER PIN_LAYERS PIN_DEPTH SOUTH_PINS NORTH_PINS WEST_PINS EAST_PINS SUPPLY_PIN_LAYER
export POWER_RAIL_WIDTH M5_STRAP_WIDTH M5_STRAP_SPACING M5_STRAP_PITCH M5_STRAP_OFFSET
export M6_STRAP_WIDTH M6_STRAP_SPACING M6_STRAP_PITCH M6_STRAP_OFFSET
export SIGNAL_LAYERS CLOCK_LAYERS TOP_LAYER MACRO_ORIENTATION REGISTER_GROUPS PLACE_DENSITY
export SETUP_MARGIN HOLD_MARGIN MAX_UTILIZATION SCAN_CHAINS SCAN_NOT_LAST
export CLOCK_WIRE_LAYER CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_BUFFER_DISTANCE CLOCK_CLUSTER_SIZE
export CLOCK_CLUSTER_DIAMETER CLOCK_MAX_WIRE TREE_HOLD_MARGIN ROUTING_ADJUSTMENT FILL_CELLS RCX_RULES
export ECO_VT_LEF ECO_VT_SS_LIB_FILES ECO_VT_FF_LIB_FILES ECO_VT_TT_LIB_FILES

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys -c

# Each stage's hash covers its inputs, its scripts and the settings, with the
# thread count whether it was given or not: a shortcut such as top-% that
# left THREADS to its default hashed differently from THREADS=8 on the
# command line and rebuilt the top from synthesis. The hash file is
# rewritten only when the hash changes, so a stage reruns when its inputs'
# content changes, never because of a newer date.
SETTINGS := flow/asap7.mk flow/$(LEVEL).mk
define stage_hash
	@mkdir -p $(LOGS)
	@{ sha256sum $(filter-out FORCE,$^); \
	   grep -hv '^\s*\(#\|$$\)' $(SETTINGS); \
	   echo '$(strip THREADS=$(THREADS) $(filter-out LEVEL=% THREADS=%,$(MAKEOVERRIDES)))'; \
	   $(if $(STAGE_OPTIONS),echo '$(STAGE_OPTIONS)';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan scan pdn registers gpl chains place report views views-copy check picture early clean shell FORCE
.PHONY: cts grt route eco final gds spef routed-report routed-check routed-picture routed-paths bumps
all: place

# Timing repair after the tree may be skipped for a first pass that only has
# to show the violations (SKIP_TIMING_REPAIR=1 in the environment), and the
# routing stages may take other clock layers (ROUTE_CLOCK_LAYERS), and the ECO
# stage repairs only with ECO_REPAIR=1 (flow/eco.tcl says why). The stages
# that they change record them in their hashes.
$(BUILD)/cts.hash: private STAGE_OPTIONS = $(if $(SKIP_TIMING_REPAIR),skip_timing_repair=$(SKIP_TIMING_REPAIR))
$(BUILD)/eco.hash: private STAGE_OPTIONS = $(strip $(if $(ECO_REPAIR),eco_repair=$(ECO_REPAIR)) $(ECO_VT_SETTINGS))
$(BUILD)/final.hash: private STAGE_OPTIONS = $(if $(ECO_VT),eco_vt_fill=$(ECO_VT_FILL_CELLS))
$(BUILD)/grt.hash $(BUILD)/routed.hash: private STAGE_OPTIONS = $(strip \
    $(if $(SKIP_TIMING_REPAIR),skip_timing_repair=$(SKIP_TIMING_REPAIR)) \
    $(if $(ROUTE_CLOCK_LAYERS),route_clock_layers=$(ROUTE_CLOCK_LAYERS)))

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.hash: flow/synth.tcl $(SYNTH_ABC_SCRIPT) $(RTL_FILES) FORCE
	$(stage_hash)
$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(YOSYS) flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null || { tail -20 $(LOGS)/synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_cells.txt

# floorplan, pins and taps
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.hash: $(BUILD)/synth.v $(FLOORPLAN_TCL) flow/common.tcl $(SDC_FILE) FORCE
	$(stage_hash)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(OPENROAD) $(FLOORPLAN_TCL) 2>&1 | tee $(LOGS)/floorplan.log

# scan flops
scan: $(BUILD)/scan.odb
$(BUILD)/scan.hash: $(BUILD)/floorplan.odb flow/scan_replace.tcl flow/common.tcl $(SDC_FILE) FORCE
	$(stage_hash)
$(BUILD)/scan.odb: $(BUILD)/scan.hash
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(LOGS)/scan.log

# power grid
pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.hash: $(BUILD)/scan.odb $(PDN_TCL) flow/common.tcl FORCE
	$(stage_hash)
$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	$(OPENROAD) $(PDN_TCL) 2>&1 | tee $(LOGS)/pdn.log

# pipeline register columns
registers: $(BUILD)/registers.odb
$(BUILD)/registers.hash: $(BUILD)/pdn.odb $(REGISTERS_TCL) FORCE
	$(stage_hash)
$(BUILD)/registers.odb: $(BUILD)/registers.hash
	$(OPENROAD) $(REGISTERS_TCL) 2>&1 | tee $(LOGS)/registers.log

# global placement, with the checks that CI relies on
gpl: $(BUILD)/gpl.odb
	CHECK_ODB=$< CHECK_STAGE=gpl $(OPENROAD) $(CHECK_TCL) 2>&1 | tee $(LOGS)/check_gpl.log
$(BUILD)/gpl.hash: $(BUILD)/registers.odb flow/global_place.tcl flow/common.tcl $(SDC_FILE) FORCE
	$(stage_hash)
$(BUILD)/gpl.odb: $(BUILD)/gpl.hash
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/gpl.log

# scan chains by location
chains: $(BUILD)/chains.odb
$(BUILD)/chains.hash: $(BUILD)/gpl.odb flow/scan_stitch.tcl FORCE
	$(stage_hash)
$(BUILD)/chains.odb: $(BUILD)/chains.hash
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/chains.log

# detailed placement and timing repair
place: $(BUILD)/placed.odb report
$(BUILD)/placed.hash: $(BUILD)/chains.odb flow/detail_place.tcl flow/common.tcl $(SDC_FILE) FORCE
	$(stage_hash)
$(BUILD)/placed.odb: $(BUILD)/placed.hash
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/place.log

# register sites, threshold mix, utilization and slack of the placed tile
report: $(BUILD)/placed.odb
	$(OPENROAD) scripts/register_sites.tcl 2>&1 | tee $(LOGS)/register_sites.log
	$(OPENROAD) $(REPORT_TCL) 2>&1 | tee $(LOGS)/report_placement.log

# clock tree, then timing repair on the propagated clocks
cts: $(BUILD)/cts.odb
$(BUILD)/cts.hash: $(BUILD)/placed.odb $(CLOCK_TREE_TCL) flow/clock_balance.tcl flow/common.tcl $(SDC_FILE) FORCE
	$(stage_hash)
$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(OPENROAD) $(CLOCK_TREE_TCL) 2>&1 | tee $(LOGS)/cts.log

# global route, with repair on its parasitics
grt: $(BUILD)/grt.odb
$(BUILD)/grt.hash: $(BUILD)/cts.odb $(GLOBAL_ROUTE_TCL) flow/global_route_hold.tcl flow/block_layers.tcl flow/clock_balance.tcl flow/common.tcl $(SDC_FILE) FORCE
	$(stage_hash)
$(BUILD)/grt.odb: $(BUILD)/grt.hash
	$(OPENROAD) $(GLOBAL_ROUTE_TCL) 2>&1 | tee $(LOGS)/grt.log
	$(OPENROAD) flow/global_route_hold.tcl 2>&1 | tee $(LOGS)/grt_hold.log

# detailed route
route: $(BUILD)/routed.odb
$(BUILD)/routed.hash: $(BUILD)/grt.odb flow/detail_route.tcl FORCE
	$(stage_hash)
$(BUILD)/routed.odb: $(BUILD)/routed.hash
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/route.log

# timing ECO on the routed database, passed on unchanged when timing is met
# At the top, flow/eco_vt.tcl follows (ECO_VT=1 in flow/eco_vt.mk): port
# skew and hold, each corner timed in a session of its own, mended by RVT
# twins that leave every wire as it is.
eco: $(BUILD)/eco.odb
ECO_VT_FILES := $(if $(ECO_VT),flow/eco_vt.tcl $(ECO_VT_LEF) $(ECO_VT_SS_LIB_FILES) $(ECO_VT_FF_LIB_FILES))
$(BUILD)/eco.hash: $(BUILD)/routed.odb flow/eco.tcl flow/route_stub.tcl flow/extract.tcl flow/common.tcl $(SDC_FILE) \
    $(ECO_VT_FILES) FORCE
	$(stage_hash)
$(BUILD)/eco.odb: $(BUILD)/eco.hash
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log
ifneq ($(ECO_VT),)
	rm -f $(BUILD)/eco_skew_swaps.txt $(BUILD)/eco_hold_swaps.txt $(BUILD)/eco_hold_barred.txt
	@for step in skew choose_1 check_1 choose_2 check_2 choose_3 check_3 apply report_ff report_ss report_tt; do \
	  ECO_VT_STEP=$${step%_*} ECO_VT_CORNER=$${step#*_} $(ECO_VT_SETTINGS) \
	    $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(LOGS)/eco_vt_$$step.log || exit 1; \
	done
endif

# fill, then the final database, DEF and netlist
$(BUILD)/final.hash: $(BUILD)/eco.odb flow/final.tcl flow/common.tcl FORCE
	$(stage_hash)
$(BUILD)/final.odb: $(BUILD)/final.hash
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

# GDS by the platform's KLayout technology, with the cells as instances
# The technology's LEF paths are taken from the DEF's folder, so the DEF is
# named by its real path and the paths are made relative to it. A via that
# KLayout can't find is only a warning, so any warning stops the stage but
# the stock one on the DEF's units.
# At the top the macros' LEFs are read too, the tile's cell comes from the
# tile's own GDS, and the SRAMs, which the platform gives no layout, stay
# empty cells (black boxes), by name. KLayout's note that it joined a
# router path whose end segment is shorter than its half width stops the
# stage: in top_route_3 the 17 paths so joined were missing from the GDS
# as the sign-off LVS read it.
MACRO_GDS_FILES := $(if $(TILE_CELL),build/$(TILE_CELL)/final.gds)
GDS_EMPTY_CELLS := $(if $(SRAM_CELLS),^($(subst $(eval) ,|,$(strip $(SRAM_CELLS))))$$)
gds: $(BUILD)/final.gds
# The top's Vt ECO brings RVT cells (ECO_VT), so their layout and LEF go
# in, and the sessions that time its database read their Liberty too.
ECO_VT_ENV := $(if $(ECO_VT),SS_LIB_FILES='$(SS_LIB_FILES) $(ECO_VT_SS_LIB_FILES)' \
    FF_LIB_FILES='$(FF_LIB_FILES) $(ECO_VT_FF_LIB_FILES)' TT_LIB_FILES='$(TT_LIB_FILES) $(ECO_VT_TT_LIB_FILES)')
LEVEL_GDS_FILES := $(GDS_FILES) $(if $(ECO_VT),$(ECO_VT_GDS))
LEVEL_LEF_FILES := $(SC_LEF_FILES) $(if $(ECO_VT),$(ECO_VT_LEF))
$(BUILD)/gds.hash: $(BUILD)/final.odb $(KLAYOUT_TECH) $(LEVEL_GDS_FILES) $(MACRO_GDS_FILES) $(MACRO_LEF_FILES) FORCE
	$(stage_hash)
$(BUILD)/final.gds: $(BUILD)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	    --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --lef-files $(TECH_LEF) $(LEVEL_LEF_FILES) $(MACRO_LEF_FILES)
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(realpath $(BUILD))/final.def \
	    -rd in_files="$(LEVEL_GDS_FILES) $(MACRO_GDS_FILES)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log
	@! grep -i 'warn\|error' $(LOGS)/gds.log | grep -v 'DEF UNITS does not match' \
	    | grep -v "^\\[WARNING\\] LEF Cell '[^']*' ignored. Matches GDS_ALLOW_EMPTY.$$"

# parasitics of the routed level, for its views and flat timing above it
spef: $(BUILD)/views/$(DESIGN).spef
$(BUILD)/spef.hash: $(BUILD)/final.odb flow/extract.tcl FORCE
	$(stage_hash)
$(BUILD)/views/$(DESIGN).spef: $(BUILD)/spef.hash
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract.log

# register sites, area, slack and clock tree of the routed level
routed-report: $(BUILD)/final.odb $(BUILD)/views/$(DESIGN).spef
	REPORT_ODB=$< $(OPENROAD) scripts/register_sites.tcl 2>&1 | tee $(LOGS)/register_sites_final.log
	for corner in ss tt ff; do \
	  REPORT_CORNER=$$corner $(ECO_VT_ENV) $(OPENROAD) $(ROUTED_REPORT_TCL) 2>&1 | tee $(LOGS)/report_routed_$$corner.log || exit 1; \
	done

# the hand-off views and reports of the routed level
final: $(BUILD)/final.gds $(BUILD)/views/$(DESIGN).lef routed-report

# abstract and timing views for the level above, one corner a session
views: $(BUILD)/views/$(DESIGN).lef
ifeq ($(LEVEL),jizera_iqc)
# The top's views are for the chip. Its Liberty is timed on the tile's, and
# its abstract takes its supply pins from the bump sites of BUMP_FILE.
$(BUILD)/views.hash: $(BUILD)/final.odb $(BUILD)/views/$(DESIGN).spef flow/top_views.tcl scripts/top_abstract.py \
    scripts/abstract_pins.py $(BUMP_FILE) $(SDC_FILE) $(SS_LIB_FILES) $(FF_LIB_FILES) $(TT_LIB_FILES) \
    $(if $(ECO_VT),$(ECO_VT_SS_LIB_FILES) $(ECO_VT_FF_LIB_FILES) $(ECO_VT_TT_LIB_FILES)) FORCE
	$(stage_hash)
$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views.hash
	VIEW_CORNER=ss $(ECO_VT_ENV) $(OPENROAD) flow/top_views.tcl 2>&1 | tee $(LOGS)/views_ss.log
	VIEW_CORNER=ff $(ECO_VT_ENV) $(OPENROAD) flow/top_views.tcl 2>&1 | tee $(LOGS)/views_ff.log
	VIEW_CORNER=tt $(ECO_VT_ENV) $(OPENROAD) flow/top_views.tcl 2>&1 | tee $(LOGS)/views_tt.log
	python3 scripts/top_abstract.py $(BUILD)/views/$(DESIGN)_cover.lef $(BUILD)/views/$(DESIGN)_exact.lef $(BUMP_FILE) $@
else
$(BUILD)/views.hash: $(BUILD)/final.odb $(BUILD)/views/$(DESIGN).spef flow/views.tcl scripts/abstract_pins.py $(SDC_FILE) FORCE
	$(stage_hash)
$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views.hash
	VIEW_CORNER=ss $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_ss.log
	VIEW_CORNER=ff $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_ff.log
	VIEW_CORNER=tt $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_tt.log
	python3 scripts/abstract_pins.py $(BUILD)/views/$(DESIGN)_bloated.lef $(BUILD)/views/$(DESIGN)_exact.lef $@
endif

# The top's abstract and Liberty files are committed, and sign-off compares
# them with the ones just built. After a routed run of the top, copy them
# with the run's name: make top-views-copy RUN=top_route_5
TOP_VIEWS := $(foreach view,.lef _ss.lib _tt.lib _ff.lib,jizera_iqc$(view))
views-copy:
	@[ "$(LEVEL)" = jizera_iqc ] || { echo "views-copy: only the top's views are committed"; exit 1; }
	@[ -n "$(RUN)" ] || { echo "views-copy: name the run, as in RUN=top_route_5"; exit 1; }
	@for view in $(TOP_VIEWS); do [ -s $(BUILD)/views/$$view ] || { echo "views-copy: $(BUILD)/views/$$view missing"; exit 1; }; done
	mkdir -p views/jizera_iqc
	cp $(addprefix $(BUILD)/views/,$(TOP_VIEWS)) views/jizera_iqc/
	printf '%s\n' "Written by flow/top_views.tcl and scripts/top_abstract.py (make top-views) from the routed" \
	    "top of $(RUN), and copied here by make top-views-copy. The Liberty files are timed in the" \
	    "functional mode with no driver on the clock ports, and carry no derate or clock uncertainty." \
	    > views/jizera_iqc/README

# floorplan and scan targets on the placed database
check: $(BUILD)/placed.odb
	CHECK_ODB=$< CHECK_STAGE=placed $(OPENROAD) $(CHECK_TCL) 2>&1 | tee $(LOGS)/check_placed.log

# floorplan and scan targets on the final database
routed-check: $(BUILD)/final.odb
	CHECK_ODB=$< CHECK_STAGE=final $(OPENROAD) $(CHECK_TCL) 2>&1 | tee $(LOGS)/check_final.log

# layout pictures of the placed and the final database, and the final
# database's worst setup and hold paths on its extracted parasitics
PICTURE_WIDTH ?= $(if $(filter iqc_tile,$(LEVEL)),720,1920)
picture: $(BUILD)/placed.odb
	PICTURE_ODB=$< PICTURE_PNG=$(BUILD)/placed.png PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD) scripts/layout_picture.tcl
routed-picture: $(BUILD)/final.odb
	PICTURE_ODB=$< PICTURE_PNG=$(BUILD)/routed.png PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD) scripts/layout_picture.tcl
routed-paths: $(BUILD)/final.odb $(BUILD)/views/$(DESIGN).spef
	PICTURE_ODB=$< PICTURE_SPEF=$(BUILD)/views/$(DESIGN).spef PICTURE_PATHS=1 PICTURE_PNG=$(BUILD)/routed_paths.png \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD) scripts/layout_picture.tcl 2>&1 | tee $(LOGS)/routed_paths.log

# modelled bump sites, written as the sign-off command's power sources
bumps: $(BUILD)/pdn.odb
	BUMP_ODB=$< $(OPENROAD) scripts/bump_sources.tcl 2>&1 | tee $(LOGS)/bumps.log

# sign-off constraint check before routing
early: $(BUILD)/gpl.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/gpl.odb

clean:
	rm -rf $(BUILD)

# level shortcuts, such as tile-gpl or top-synth
tile-%:
	$(MAKE) LEVEL=iqc_tile $*
top-%:
	$(MAKE) LEVEL=jizera_iqc $*

# an OpenROAD session with the level's settings, optionally running SCRIPT
shell:
	openroad -no_init -threads $(THREADS) $(if $(SCRIPT),-exit $(SCRIPT))

# full sign-off
# Both levels are rebuilt to GDS, then judged by the sign-off command and the
# project's own checks, side by side in lanes (scripts/run_signoff.sh). Every
# check runs even after one fails, so that a run lists all the open work.
# SIGNOFF OPEN exits 0, but only SIGNOFF PASS counts. SIGNOFF_OPTIONS are
# passed to both sign-off runs, such as --record or --release.
.PHONY: signoff signoff-checks
signoff:
	$(MAKE) tile-final
	$(MAKE) top-final
	scripts/run_signoff.sh $(SIGNOFF_OPTIONS)
signoff-checks:
	scripts/run_signoff.sh $(SIGNOFF_OPTIONS)
