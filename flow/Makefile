# Dunstable-MDL flow: synthesis to detailed placement
FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW)/..)
include $(FLOW)/config.mk

BUILD ?= $(ROOT)/build/flow
LOGS = $(BUILD)/logs
export KIT BUILD FLOW ROOT THREADS FIR_TAPS CLOCK_PERIOD_PS DONT_USE UTILIZATION GROWTH KEEPOUT_RATIO \
       MACRO_HALO EDGE_STRIP CORE_SIDE PAD_GAP RING_SPACE SCAN_CHAINS SCAN_FLOP LOCKUP_LATCH PLACE_DENSITY SIGNAL_LAYERS \
       PORT_FENCE_WIDTH PORT_FENCE_ROWS PAD_DRIVER PAD_SPREAD_NS \
       CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_LEAF_BUFFER \
       CLOCK_LIMITS SETUP_MARGIN HOLD_MARGIN TEST_MODE_BUFFER CTS_BALANCE_BUFFER CTS_BALANCE_STEP CTS_SRAM_EARLY LANE_TAP_BUFFER LANE_PAIR_UM LANE_LAUNCH_BUFFERS \
       LANE_WIDE_TAP_BUFFER LANE_WIDE_PAIR_UM LANE_FAR_TAP_UM LANE_CLOCK_TAP_BUFFER ECO_MEMORY_SLEW_NS \
       TRACK_PITCH_X TRACK_PITCH_Y GRT_ADJUSTMENTS ANTENNA_CELL ANTENNA_MARGIN ROUTE_THREADS FILL_CELLS \
       SLEW_MARGIN CAP_MARGIN MAX_WIRE_UM GRT_HOLD_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_SWAP ANTENNA_ROUNDS \
       REPAIR_DONT_USE SHIFT_HOLD_MARGIN CTS_TRUNK_SINK_BUFFER ECO_MAX_SLEW_NS ECO_DRIVE_BUFFER TRIM_JOBS TRIM_ROUNDS ECO_PATH_SLEW_NS LANE_WIRE \
       ADC_DELAY_CELL SPARE_GROUPS SPARE_CLOCK_CLEARANCE_UM SPARE_CELLS ANTENNA_GATE_BUFFER SHIFT_ECO_HOLD_MARGIN
export TMPDIR = /tmp

ifeq ($(STUB),1)
RTL_FILES := $(wildcard $(ROOT)/rtl/dunstable.sv $(ROOT)/rtl/sram_*.sv $(ROOT)/rtl/cell_*.sv $(ROOT)/rtl/sync2.sv \
             $(ROOT)/rtl/reset_sync.sv) $(BUILD)/stub/stub_core.sv
else
RTL_FILES := $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))'))
endif
export RTL_FILES

OPENROAD = cd $(ROOT) && openroad -no_init -threads $(THREADS) -exit
PYROAD = cd $(ROOT) && openroad -python -threads $(THREADS) -exit
# Each stage logs under build/flow/logs and fails the make if its tool fails.
run = set -o pipefail; mkdir -p $(LOGS) $(BUILD)/reports; $(1) 2>&1 | tee $(LOGS)/$(2).log

SHELL = /bin/bash
.PHONY: all synth floorplan pdn regions place cts spares grt route eco trim clock-eco final gds extract clock-report check check-db early pad-spread clean

# Source stamps
# Stages depend on a stamp for each source, not on the source itself. A stamp is rewritten
# only when its file's checksum changes, so a touched but unchanged file rebuilds nothing.
# Files in the build folder and the installed kit are still judged by their dates. The stamp
# recipe runs under make -n too (the + prefix), so that a dry run lists only the stages due.
STAMPS = $(BUILD)/stamps
stamp = $(foreach file,$(1),$(if $(filter $(BUILD)/%,$(file)),$(file),$(patsubst $(ROOT)/%,$(STAMPS)/%.md5,$(file))))

$(STAMPS)/%.md5: FORCE
	+@mkdir -p $(@D) && sum=$$(md5sum < $(ROOT)/$*) && { [ "$$sum" = "$$(cat $@ 2>/dev/null)" ] || echo "$$sum" > $@; }

FORCE:

# Setting stamps
# A stage also depends on the values of the settings that it reads, kept the same way, so
# that a new hold margin reroutes the chip without synthesising it again.
settings = $(STAMPS)/settings/$(1).txt
$(STAMPS)/settings/%.txt: FORCE
	+@mkdir -p $(@D) && value='$(foreach name,$(SETTINGS_$*),$(name)=$($(name)))' && \
	  { [ "$$value" = "$$(cat $@ 2>/dev/null)" ] || echo "$$value" > $@; }

SETTINGS_synth     = DESIGN FIR_TAPS CLOCK_PERIOD_PS DONT_USE
SETTINGS_floorplan = UTILIZATION GROWTH KEEPOUT_RATIO CORE_SIDE PAD_GAP RING_SPACE SCAN_FLOP
SETTINGS_macros    = MACRO_HALO EDGE_STRIP KEEPOUT_RATIO
SETTINGS_regions   = PORT_FENCE_WIDTH PORT_FENCE_ROWS PAD_DRIVER MACRO_HALO EDGE_STRIP KEEPOUT_RATIO
SETTINGS_place     = PLACE_DENSITY SIGNAL_LAYERS REPAIR_DONT_USE
SETTINGS_stitch    = SCAN_CHAINS SCAN_FLOP LOCKUP_LATCH
SETTINGS_cts       = CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_LEAF_BUFFER \
                     CTS_BALANCE_BUFFER CTS_BALANCE_STEP CTS_SRAM_EARLY LANE_TAP_BUFFER LANE_PAIR_UM LANE_LAUNCH_BUFFERS LOCKUP_LATCH SIGNAL_LAYERS \
                     LANE_WIDE_TAP_BUFFER LANE_WIDE_PAIR_UM LANE_FAR_TAP_UM LANE_CLOCK_TAP_BUFFER
SETTINGS_repair    = SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN MAX_WIRE_UM TEST_MODE_BUFFER SIGNAL_LAYERS REPAIR_DONT_USE \
                     CTS_TRUNK_SINK_BUFFER CTS_BUFFER_DISTANCE
SETTINGS_shift     = SHIFT_HOLD_MARGIN REPAIR_DONT_USE SIGNAL_LAYERS
SETTINGS_spares    = MACRO_HALO FILL_CELLS ADC_DELAY_CELL SPARE_GROUPS SPARE_CLOCK_CLEARANCE_UM SPARE_CELLS
SETTINGS_grt       = TRACK_PITCH_X TRACK_PITCH_Y GRT_ADJUSTMENTS ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS \
                     SETUP_MARGIN GRT_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN MAX_WIRE_UM SIGNAL_LAYERS REPAIR_DONT_USE
SETTINGS_route     = ANTENNA_CELL ANTENNA_ROUNDS ANTENNA_GATE_BUFFER FILL_CELLS SIGNAL_LAYERS ROUTE_THREADS
SETTINGS_trim      = TRIM_JOBS TRIM_ROUNDS LANE_WIRE ANTENNA_CELL ANTENNA_ROUNDS ANTENNA_GATE_BUFFER FILL_CELLS SIGNAL_LAYERS ROUTE_THREADS
SETTINGS_eco       = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_SWAP SLEW_MARGIN CAP_MARGIN MAX_WIRE_UM ANTENNA_CELL ANTENNA_ROUNDS \
                     ANTENNA_GATE_BUFFER SHIFT_ECO_HOLD_MARGIN \
                     FILL_CELLS SIGNAL_LAYERS ROUTE_THREADS REPAIR_DONT_USE ECO_MAX_SLEW_NS ECO_DRIVE_BUFFER CTS_BUFFER_DISTANCE ECO_MEMORY_SLEW_NS ECO_PATH_SLEW_NS
all: place check

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_4_scan_swap.odb
pdn: $(BUILD)/2_5_pdn.odb
regions: $(BUILD)/2_6_regions.odb
place: $(BUILD)/3_3_place.odb
cts: $(BUILD)/4_3_shift_hold.odb
spares: $(BUILD)/4_4_spares.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
trim: $(BUILD)/5_4_lane_trim.odb
clock-eco: $(BUILD)/5_5_clock_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Synthesis
$(BUILD)/pad_cells.v: $(KIT)/sg13g2_io/verilog/sg13g2_io.v
	mkdir -p $(BUILD)
	awk '/^module/ {cell = $$2} /^[ \t]*inout pad;/ { if (cell ~ /IOPadIn$$/) sub(/inout/, "input"); else if (cell ~ /IOPadOut/) sub(/inout/, "output") } {print}' $< > $@

$(BUILD)/1_synth.v: $(call stamp,$(RTL_FILES) $(FLOW)/synth.tcl) $(call settings,synth) $(BUILD)/pad_cells.v
	$(call run,yosys -c $(FLOW)/synth.tcl,1_synth)

$(BUILD)/1_synth.odb: $(BUILD)/1_synth.v $(call stamp,$(FLOW)/load.tcl $(FLOW)/rc.tcl $(FLOW)/liberty.tcl $(FLOW)/synth_odb.tcl)
	$(call run,$(OPENROAD) $(FLOW)/synth_odb.tcl,1_synth_odb)

# Floorplan: outline, pad ring, macros and keep-out, scan flops
$(BUILD)/2_1_outline.odb: $(BUILD)/1_synth.odb $(call stamp,$(FLOW)/floorplan.py $(FLOW)/plan.py $(FLOW)/liberty.tcl) \
                           $(call settings,floorplan)
	$(call run,$(PYROAD) $(FLOW)/floorplan.py,2_1_outline)

$(BUILD)/2_2_padring.odb: $(BUILD)/2_1_outline.odb $(call stamp,$(FLOW)/padring.py $(FLOW)/plan.py)
	$(call run,$(PYROAD) $(FLOW)/padring.py,2_2_padring)

$(BUILD)/2_3_macros.odb: $(BUILD)/2_2_padring.odb $(call stamp,$(FLOW)/macros.py $(FLOW)/plan.py) $(call settings,macros)
	$(call run,$(PYROAD) $(FLOW)/macros.py,2_3_macros)

$(BUILD)/2_4_scan_swap.odb: $(BUILD)/2_3_macros.odb $(call stamp,$(FLOW)/scan_swap.py)
	$(call run,$(PYROAD) $(FLOW)/scan_swap.py,2_4_scan_swap)

# Power grid
$(BUILD)/2_5_pdn.odb: $(BUILD)/2_4_scan_swap.odb $(call stamp,$(FLOW)/pdn.tcl $(FLOW)/load.tcl $(FLOW)/rc.tcl $(FLOW)/liberty.tcl)
	$(call run,$(OPENROAD) $(FLOW)/pdn.tcl,2_5_pdn)

# Port registers fenced by their pads
$(BUILD)/2_6_regions.odb: $(BUILD)/2_5_pdn.odb $(call stamp,$(FLOW)/port_regions.py $(FLOW)/plan.py $(FLOW)/liberty.tcl) \
                           $(call settings,regions)
	$(call run,$(PYROAD) $(FLOW)/port_regions.py,2_6_regions)

# Placement: global, scan stitching, repair and detailed
$(BUILD)/3_1_global.odb: $(BUILD)/2_6_regions.odb $(call stamp,$(FLOW)/global_place.tcl $(FLOW)/load.tcl $(FLOW)/rc.tcl $(FLOW)/liberty.tcl) \
                          $(call settings,place)
	$(call run,$(OPENROAD) $(FLOW)/global_place.tcl,3_1_global)

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_1_global.odb $(call stamp,$(FLOW)/scan_stitch.py $(FLOW)/plan.py) $(call settings,stitch)
	$(call run,$(PYROAD) $(FLOW)/scan_stitch.py,3_2_scan_stitch)

$(BUILD)/3_3_place.odb: $(BUILD)/3_2_scan_stitch.odb $(call stamp,$(FLOW)/detail_place.tcl $(FLOW)/load.tcl $(FLOW)/rc.tcl $(FLOW)/liberty.tcl \
                         $(ROOT)/constraints/func.sdc $(ROOT)/constraints/common.sdc) $(call settings,place)
	$(call run,$(OPENROAD) $(FLOW)/detail_place.tcl,3_3_place)

# Clock trees
$(BUILD)/4_1_cts.odb: $(BUILD)/3_3_place.odb $(call stamp,$(FLOW)/clock_tree.tcl $(FLOW)/load.tcl $(FLOW)/rc.tcl $(FLOW)/liberty.tcl \
                      $(ROOT)/constraints/func.sdc $(ROOT)/constraints/common.sdc) $(call settings,cts)
	$(call run,$(OPENROAD) $(FLOW)/clock_tree.tcl,4_1_cts)

# Setup and hold repair on the trees, at slow and fast
$(BUILD)/4_2_cts_repair.odb: $(BUILD)/4_1_cts.odb $(call stamp,$(FLOW)/cts_repair.tcl $(FLOW)/corners.tcl $(FLOW)/rc.tcl \
                             $(ROOT)/constraints/func.sdc $(ROOT)/constraints/common.sdc) $(call settings,repair)
	$(call run,$(OPENROAD) $(FLOW)/cts_repair.tcl,4_2_cts_repair)

# Hold in scan shift, where the crossings between domains become paths of one clock
$(BUILD)/4_3_shift_hold.odb: $(BUILD)/4_2_cts_repair.odb $(call stamp,$(FLOW)/shift_hold.tcl $(FLOW)/corners.tcl $(FLOW)/rc.tcl \
                             $(ROOT)/constraints/shift.sdc $(ROOT)/constraints/common.sdc) $(call settings,shift)
	$(call run,$(OPENROAD) $(FLOW)/shift_hold.tcl,4_3_shift_hold)

# Revision tie pairs side by side, a delay cell on each ADC data bit, then the spare groups in
# free sites, held from here on
$(BUILD)/4_4_spares.odb: $(BUILD)/4_3_shift_hold.odb $(call stamp,$(FLOW)/tie_pairs.py $(FLOW)/adc_delay.tcl $(FLOW)/load.tcl \
                         $(FLOW)/rc.tcl $(FLOW)/liberty.tcl $(ROOT)/eco/spares.py $(ROOT)/eco/free_sites.py $(ROOT)/eco/clocks.py) \
                         $(call settings,spares)
	$(call run,export TIES_FROM=4_3_shift_hold TIES_TO=4_4_ties && $(PYROAD) $(FLOW)/tie_pairs.py,4_4_ties)
	$(call run,export ADC_FROM=4_4_ties ADC_TO=4_4_adc && $(OPENROAD) $(FLOW)/adc_delay.tcl,4_4_adc)
	$(call run,export SPARES_FROM=4_4_adc SPARES_TO=4_4_spares SPARES_HOLD=1 && $(PYROAD) $(ROOT)/eco/spares.py,4_4_spares)

# Routing: global with antenna repair and fill cells, then detailed on pinned cores
$(BUILD)/5_1_grt.odb: $(BUILD)/4_4_spares.odb $(call stamp,$(FLOW)/global_route.tcl $(FLOW)/corners.tcl $(FLOW)/rc.tcl \
                      $(ROOT)/constraints/func.sdc $(ROOT)/constraints/common.sdc) $(call settings,grt)
	$(call run,$(OPENROAD) $(FLOW)/global_route.tcl,5_1_grt)

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(call stamp,$(FLOW)/detail_route.tcl $(FLOW)/load.tcl $(FLOW)/rc.tcl) $(call settings,route)
	$(call run,cd $(ROOT) && taskset -c $(ROUTE_CPUS) openroad -no_init -threads $(ROUTE_THREADS) -exit $(FLOW)/detail_route.tcl,5_2_route)

# Timing ECO on extracted wiring: repairs, then the touched nets routed again
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(call stamp,$(FLOW)/eco.tcl $(FLOW)/eco_antenna.tcl $(FLOW)/extract.tcl $(FLOW)/corners.tcl $(FLOW)/rc.tcl \
                      $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc $(ROOT)/constraints/common.sdc) $(call settings,eco)
	$(call run,export EXTRACT_DB=$(BUILD)/5_2_route.odb EXTRACT_SPEF=$(BUILD)/5_2_route.spef && \
	  $(OPENROAD) $(FLOW)/extract.tcl,5_3_extract)
	$(call run,export ECO_FROM=5_2_route ECO_STAGE=5_3_eco_1 ECO_TAG=eco_1 ECO_MODE=full && cd $(ROOT) && taskset -c $(ROUTE_CPUS) \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit $(FLOW)/eco.tcl,5_3_eco_1)
	$(call run,export ECO_FROM=5_3_eco_1 ECO_STAGE=5_3_eco_2 ECO_TAG=eco_2 ECO_MODE=full && cd $(ROOT) && taskset -c $(ROUTE_CPUS) \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit $(FLOW)/eco.tcl,5_3_eco_2)
	$(call run,export ECO_FROM=5_3_eco_2 ECO_STAGE=5_3_eco_3 ECO_TAG=eco_3 ECO_MODE=hold && cd $(ROOT) && taskset -c $(ROUTE_CPUS) \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit $(FLOW)/eco.tcl,5_3_eco_3)
	$(call run,export ECO_FROM=5_3_eco_3 ECO_STAGE=5_3_eco ECO_TAG=eco ECO_MODE=shift && cd $(ROOT) && taskset -c $(ROUTE_CPUS) \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit $(FLOW)/eco.tcl,5_3_eco)

# Lane trim: the cells that load the lane registers sized for the window at every corner
# (lane_trim.py), measured on the ECO's wiring, then routed and measured again
$(BUILD)/5_4_lane_trim.odb: $(BUILD)/5_3_eco.odb $(call stamp,$(FLOW)/lane_trim.py $(FLOW)/lane_trim_run.sh $(FLOW)/lane_trim_measure.tcl \
                            $(FLOW)/lane_trim_apply.tcl $(FLOW)/lane_wire_apply.tcl $(FLOW)/eco_antenna.tcl $(FLOW)/load.tcl $(FLOW)/rc.tcl $(FLOW)/liberty.tcl \
                            $(FLOW)/corners.tcl $(ROOT)/constraints/func.sdc $(ROOT)/constraints/common.sdc) $(call settings,trim)
	$(call run,cd $(ROOT) && $(FLOW)/lane_trim_run.sh $(TRIM_ROUNDS) $(ROUTE_CPUS) $(ROUTE_THREADS),5_4_lane_trim)

# Clock ECO: a trunk buffer that the repair step put under a lone register taken out again
# (clock_eco.tcl has the cause), routed and extracted
$(BUILD)/5_5_clock_eco.odb: $(BUILD)/5_4_lane_trim.odb $(call stamp,$(FLOW)/clock_eco.tcl $(FLOW)/eco_antenna.tcl $(FLOW)/load.tcl \
                            $(FLOW)/rc.tcl $(FLOW)/liberty.tcl $(FLOW)/corners.tcl $(ROOT)/constraints/func.sdc) $(call settings,route)
	$(call run,export CLOCK_ECO_FROM=5_4_lane_trim CLOCK_ECO_TO=5_5_clock_eco && cd $(ROOT) && taskset -c $(ROUTE_CPUS) \
	    openroad -no_init -threads $(ROUTE_THREADS) -exit $(FLOW)/clock_eco.tcl,5_5_clock_eco)

# Metal fill, final database and DEF
$(BUILD)/6_final.odb: $(BUILD)/5_5_clock_eco.odb $(call stamp,$(FLOW)/final.tcl $(FLOW)/fill.json $(FLOW)/load.tcl $(FLOW)/rc.tcl)
	$(call run,$(OPENROAD) $(FLOW)/final.tcl,6_final)

# GDS: the DEF streamed by KLayout with the cells', pads' and SRAMs' layouts merged in,
# then Activ and GatPoly fill in its top cell.
# The platform's technology file names no LEF and finds its map beside itself, so a copy
# with both as full paths is made in the build folder.
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
              $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
LAYOUT_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
             $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

$(BUILD)/klayout.lyt: $(PLATFORM)/sg13g2.lyt
	sed -e 's|<lef-files></lef-files>|$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    -e 's|<map-file>sg13g2.map</map-file>|<map-file>$(PLATFORM)/sg13g2.map</map-file>|' $< > $@

# The SRAMs' abstracts name empty bit-cell views, which the merge may leave empty.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt $(call stamp,$(FLOW)/fill_front.py)
	$(call run,cd $(BUILD) && GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def -rd in_files="$(LAYOUT_GDS)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	$(call run,klayout -zz -rd gds=$@ -rd keepout="$$(cat $(BUILD)/6_final.keepout)" -r $(FLOW)/fill_front.py,6_fill_front)

# Checks
CHECK_DB ?= $(BUILD)/3_3_place.odb
check: $(BUILD)/3_3_place.odb check-db
check-db:
	$(call run,export CHECK_DB=$(CHECK_DB) && $(PYROAD) $(FLOW)/check_floorplan.py,check_floorplan)

# Lane pad spread at the slow and the fast corner, each in a session of its own
SPREAD_DB ?= $(BUILD)/3_3_place.odb
SPREAD_SPEF ?=
pad-spread: $(SPREAD_DB) $(call stamp,$(FLOW)/pad_spread.tcl $(FLOW)/rc.tcl $(ROOT)/constraints/func.sdc $(ROOT)/constraints/common.sdc)
	status=0; \
	for corner in slow fast; do \
	    $(call run,export CORNER=$$corner SPREAD_DB=$(SPREAD_DB) SPREAD_SPEF=$(SPREAD_SPEF) && $(OPENROAD) $(FLOW)/pad_spread.tcl,pad_spread_$$corner) || status=1; \
	done; \
	exit $$status

# Parasitics of the final database, extracted as the sign-off extracts them: 6_final.spef at
# nominal capacitance and 6_final_slow.spef and 6_final_fast.spef scaled (rc.tcl)
extract: $(BUILD)/6_final.spef
$(BUILD)/6_final.spef: $(BUILD)/6_final.odb $(call stamp,$(FLOW)/extract.tcl $(FLOW)/load.tcl $(FLOW)/rc.tcl $(FLOW)/liberty.tcl)
	rm -f $(BUILD)/6_final.spef $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef
	$(call run,export EXTRACT_DB=$(BUILD)/6_final.odb EXTRACT_SPEF=$@ && $(OPENROAD) $(FLOW)/extract.tcl,6_extract) \
	    && test -s $(BUILD)/6_final_slow.spef && test -s $(BUILD)/6_final_fast.spef \
	    || { rm -f $(BUILD)/6_final.spef $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef; exit 1; }

# Clock insertion delay and skew at the slow and the fast corner, each in a session of its own
# A placed or clock tree database is timed on wiring estimated from its placement. A routed one
# is timed on its extraction: CLOCK_SPEF names the base, of which CLOCK_SPEF_slow.spef and
# CLOCK_SPEF_fast.spef are read (make extract writes $(BUILD)/6_final).
CLOCK_DB ?= $(BUILD)/4_2_cts_repair.odb
CLOCK_SPEF ?=
CLOCK_CORNERS ?= slow fast
clock-report: $(CLOCK_DB) $(call stamp,$(FLOW)/clock_report.tcl $(FLOW)/load.tcl $(FLOW)/rc.tcl $(FLOW)/liberty.tcl $(ROOT)/constraints/func.sdc)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    $(call run,export CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) && $(OPENROAD) $(FLOW)/clock_report.tcl,clock_report_$$corner) || status=1; \
	done; \
	exit $$status

early: $(BUILD)/3_3_place.odb
	cd $(ROOT) && signoff run signoff/dunstable.toml --early $(BUILD)/3_3_place.odb --out $(BUILD)/early

clean:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/logs $(BUILD)/reports $(STAMPS)
