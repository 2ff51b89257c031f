# Dunstable-MDL ECO 1 on the release 1.2 database
ECO := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(ECO)/..)
FLOW := $(ROOT)/flow
include $(FLOW)/config.mk
include $(ECO)/config.mk

BUILD ?= $(ROOT)/build/eco1
RELEASE = $(ROOT)/build/flow
LOGS = $(BUILD)/logs
export KIT BUILD FLOW ROOT ECO THREADS FINAL_FROM ECO_DRIVE_BUFFER ECO_MAX_SLEW_NS ECO_FIX_HOLD_MARGIN SIZE_SLEW_NS SIZE_ROUNDS SIZE_HOLD_MARGIN ECO_START RELEASE_NETLIST ECO_NETLIST SCAN_FLOP LOCKUP_LATCH SCAN_CHAINS \
       ANTENNA_CELL ANTENNA_ROUNDS FILL_CELLS SIGNAL_LAYERS ROUTE_THREADS REPAIR_DONT_USE SLEW_MARGIN CAP_MARGIN \
       MAX_WIRE_UM ECO_SETUP_MARGIN ECO_HOLD_MARGIN SHIFT_HOLD_MARGIN ECO_FANOUT_LIMIT ECO_MAX_DISPLACEMENT \
       ECO_CLOCK_REACH_UM ECO_CLOCK_CANDIDATES ECO_HOLD_ROUNDS ECO_HOLD_CELL ECO_HOLD_SETUP_ROOM MACRO_HALO GRT_ADJUSTMENTS
export TMPDIR = /tmp

OPENROAD = cd $(ROOT) && openroad -no_init -threads $(ECO_THREADS) -exit
PYROAD = cd $(ROOT) && openroad -python -threads $(ECO_THREADS) -exit
ROUTER = cd $(ROOT) && taskset -c $(ROUTE_CPUS) openroad -no_init -threads $(ROUTE_THREADS) -exit
PYROUTER = cd $(ROOT) && taskset -c $(ROUTE_CPUS) openroad -python -threads $(ROUTE_THREADS) -exit
# Each step logs under build/eco1/logs with its run time, and fails the make if its tool fails.
run = (set -o pipefail; mkdir -p $(LOGS) $(BUILD)/reports; start=$$(date +%s); $(1) 2>&1 | tee $(LOGS)/$(2).log; \
      status=$$?; echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.txt; exit $$status)

SHELL = /bin/bash
.SHELLFLAGS := -o pipefail -c
.PHONY: all cones place clock scan repair route fix final gds extract lanes-route lanes-fix lanes-final lanes-release \
        clock-report pad-spread timing scan-check changes reports

# Source and setting stamps, as in flow/Makefile: a stage depends on each source's checksum
# and on the values of the settings that it reads
STAMPS = $(BUILD)/stamps
stamp = $(foreach file,$(1),$(if $(filter $(BUILD)/%,$(file)),$(file),$(patsubst $(ROOT)/%,$(STAMPS)/%.md5,$(file))))

$(STAMPS)/%.md5: FORCE
	+@mkdir -p $(@D) && sum=$$(md5sum < $(ROOT)/$*) && { [ "$$sum" = "$$(cat $@ 2>/dev/null)" ] || echo "$$sum" > $@; }

FORCE:

settings = $(STAMPS)/settings/eco1_$(1).txt
$(STAMPS)/settings/eco1_%.txt: FORCE
	+@mkdir -p $(@D) && value='$(foreach name,$(SETTINGS_$*),$(name)=$($(name)))' && \
	  { [ "$$value" = "$$(cat $@ 2>/dev/null)" ] || echo "$$value" > $@; }

SETTINGS_cones  = ECO_START RELEASE_NETLIST ECO_NETLIST SCAN_FLOP ANTENNA_CELL
SETTINGS_place  = MACRO_HALO ECO_FANOUT_LIMIT ECO_MAX_DISPLACEMENT ECO_CLOCK_REACH_UM SCAN_FLOP
SETTINGS_clock  = ECO_FANOUT_LIMIT ECO_MAX_DISPLACEMENT ECO_CLOCK_REACH_UM ECO_CLOCK_CANDIDATES ANTENNA_CELL
SETTINGS_scan   = SCAN_FLOP LOCKUP_LATCH SCAN_CHAINS
SETTINGS_repair = ECO_MAX_SLEW_NS ECO_FIX_HOLD_MARGIN ECO_HOLD_ROUNDS ECO_HOLD_CELL ECO_HOLD_SETUP_ROOM MACRO_HALO ECO_SETUP_MARGIN ECO_HOLD_MARGIN SHIFT_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN MAX_WIRE_UM REPAIR_DONT_USE \
                  SIGNAL_LAYERS ECO_MAX_DISPLACEMENT ANTENNA_CELL
SETTINGS_final  = FINAL_FROM
SETTINGS_size   = ECO_MAX_SLEW_NS ECO_DRIVE_BUFFER ANTENNA_CELL ECO_SETUP_MARGIN SIZE_SLEW_NS SIZE_ROUNDS SIZE_HOLD_MARGIN ECO_HOLD_CELL ECO_HOLD_SETUP_ROOM ECO_MAX_DISPLACEMENT
SETTINGS_route  = GRT_ADJUSTMENTS SIGNAL_LAYERS FILL_CELLS ROUTE_THREADS ANTENNA_CELL ANTENNA_ROUNDS

all: final gds extract

cones: $(BUILD)/eco1_1_cones.odb
place: $(BUILD)/eco1_2_place.odb
clock: $(BUILD)/eco1_3_clock.odb
scan: $(BUILD)/eco1_4_scan.odb
repair: $(BUILD)/eco1_5_shift.odb
route: $(BUILD)/eco1_6_route.odb
fix: $(BUILD)/eco1_8_route.odb
final: $(BUILD)/eco1_final.odb
gds: $(BUILD)/eco1_final.gds
extract: $(BUILD)/eco1_final.spef

# Cones of the changed endpoints from the ECO netlist; fill cells and metal fill come off
$(BUILD)/eco1_1_cones.odb: $(call stamp,$(ECO)/cones.py $(ECO)/netlist.py $(ECO)/clocks.py $(ECO)/encoded.txt \
                           $(ECO_START) $(RELEASE_NETLIST)) $(ECO_NETLIST) $(call settings,cones)
	$(call run,$(PYROAD) $(ECO)/cones.py,eco1_1_cones)

# New cells in free sites, every existing cell held
$(BUILD)/eco1_2_place.odb: $(BUILD)/eco1_1_cones.odb $(call stamp,$(ECO)/place.py $(ECO)/clocks.py $(FLOW)/plan.py) \
                           $(call settings,place)
	$(call run,$(PYROAD) $(ECO)/place.py,eco1_2_place)

# New registers on leaves of their own trees
$(BUILD)/eco1_3_clock.odb: $(BUILD)/eco1_2_place.odb $(call stamp,$(ECO)/clock.py $(ECO)/clocks.py) $(call settings,clock)
	$(call run,$(PYROAD) $(ECO)/clock.py,eco1_3_clock)

# New flops stitched into the chains
$(BUILD)/eco1_4_scan.odb: $(BUILD)/eco1_3_clock.odb $(call stamp,$(ECO)/scan.py $(FLOW)/plan.py) $(call settings,scan)
	$(call run,$(PYROAD) $(ECO)/scan.py,eco1_4_scan)

# Setup and hold on the touched nets, functional mode then scan shift. The untouched nets
# keep the release's extraction (each corner's SPEF less the touched nets).
REPAIR_SOURCES = $(call stamp,$(ECO)/repair.tcl $(ECO)/touched.py $(ECO)/spef_keep.py $(ECO)/crossings.sdc \
                 $(FLOW)/corners.tcl $(FLOW)/rc.tcl $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc \
                 $(ROOT)/constraints/common.sdc $(RELEASE)/6_final_slow.spef $(RELEASE)/6_final_fast.spef) $(call settings,repair)
repair_step = $(call run,export TOUCHED_DB=$(BUILD)/$(1).odb TOUCHED_OUT=$(BUILD)/$(2)_input.touched && \
                $(PYROAD) $(ECO)/touched.py,$(2)_touched) && \
              for corner in slow fast; do \
                  if [ -n "$(4)" ]; then cp $(4)_$$corner.spef $(BUILD)/$(2)_keep_$$corner.spef; \
                  else python3 $(ECO)/spef_keep.py $(RELEASE)/6_final_$$corner.spef $(BUILD)/$(2)_keep_$$corner.spef \
                      $(BUILD)/$(2)_input.touched || exit 1; fi; \
              done && \
              $(call run,export REPAIR_FROM=$(1) REPAIR_TO=$(2) REPAIR_MODE=$(3) $(5) && $(OPENROAD) $(ECO)/repair.tcl,$(2))

$(BUILD)/eco1_5_repair.odb: $(BUILD)/eco1_4_scan.odb $(REPAIR_SOURCES)
	$(call repair_step,eco1_4_scan,eco1_5_repair,func)

$(BUILD)/eco1_5_shift.odb: $(BUILD)/eco1_5_repair.odb $(REPAIR_SOURCES)
	$(call repair_step,eco1_5_repair,eco1_5_shift,shift)

# Touched nets routed again (global route of the nets without wires, detailed route), then antenna rounds
# and the extraction at slow, typical and fast in a session of their own (antenna.tcl).
# ROUTE_BASE is the database whose wires the touched nets are judged against.
route_step = $(call run,export TOUCHED_DB=$(BUILD)/$(1).odb TOUCHED_OUT=$(BUILD)/$(2).touched ECO_START=$(3) && \
               $(PYROAD) $(ECO)/touched.py,$(2)_touched) && \
             $(call run,export ROUTE_FROM=$(1) ROUTE_STAGE=$(2) && $(PYROUTER) $(ECO)/route.py,$(2)) && \
             $(call run,export ANTENNA_STAGE=$(2) && $(ROUTER) $(ECO)/antenna.tcl,$(2)_antenna)
ROUTE_SOURCES = $(call stamp,$(ECO)/route.py $(ECO)/touched.py $(ECO)/antenna.tcl $(ECO)/crossings.sdc $(FLOW)/corners.tcl \
                $(FLOW)/rc.tcl $(ROOT)/constraints/func.sdc) $(call settings,route)

$(BUILD)/eco1_6_route.odb: $(BUILD)/eco1_5_shift.odb $(ROUTE_SOURCES)
	$(call route_step,eco1_5_shift,eco1_6_route,$(ECO_START))

# Hold and setup once more on the routed and extracted wiring, then those nets routed again.
# The antenna diodes are left free there (no cell is held as a diode): buffering a routed net
# with a diode on it stopped repair_design (RSZ-3006), and the route step checks antennas again.
# Setup is left to the sizing step before it, with no margin here: repair_timing on the routed
# database stopped on a neighbour's net (ODB-0373).
FIX_ENV = ANTENNA_CELL=none ECO_SETUP_MARGIN=0
$(BUILD)/eco1_7_size.odb: $(BUILD)/eco1_6_route.odb $(call stamp,$(ECO)/size.tcl $(ECO)/crossings.sdc $(FLOW)/corners.tcl \
                          $(FLOW)/rc.tcl $(ROOT)/constraints/func.sdc) $(call settings,size)
	$(call run,export SIZE_FROM=eco1_6_route SIZE_TO=eco1_7_size SIZE_MODE=func SIZE_SPEF=eco1_6_route && $(OPENROAD) $(ECO)/size.tcl,eco1_7_size)

$(BUILD)/eco1_7_size_shift.odb: $(BUILD)/eco1_7_size.odb $(call stamp,$(ECO)/size.tcl $(FLOW)/corners.tcl $(FLOW)/rc.tcl \
                                $(ROOT)/constraints/shift.sdc) $(call settings,size)
	$(call run,export SIZE_FROM=eco1_7_size SIZE_TO=eco1_7_size_shift SIZE_MODE=shift SIZE_SPEF=eco1_6_route && $(OPENROAD) $(ECO)/size.tcl,eco1_7_size_shift)

$(BUILD)/eco1_7_fix.odb: $(BUILD)/eco1_7_size_shift.odb $(REPAIR_SOURCES)
	$(call repair_step,eco1_7_size_shift,eco1_7_fix,fix,$(BUILD)/eco1_6_route,$(FIX_ENV))

$(BUILD)/eco1_7_shift.odb: $(BUILD)/eco1_7_fix.odb $(REPAIR_SOURCES)
	$(call repair_step,eco1_7_fix,eco1_7_shift,fix_shift,$(BUILD)/eco1_6_route,$(FIX_ENV))

$(BUILD)/eco1_8_route.odb: $(BUILD)/eco1_7_shift.odb $(ROUTE_SOURCES)
	$(call route_step,eco1_7_shift,eco1_8_route,$(BUILD)/eco1_6_route.odb)

# Fill cells, metal fill, final database and DEF
$(BUILD)/eco1_final.odb: $(BUILD)/$(FINAL_FROM).odb $(call stamp,$(ECO)/final.tcl $(FLOW)/fill.json $(FLOW)/load.tcl $(FLOW)/rc.tcl) \
                          $(call settings,final)
	$(call run,$(OPENROAD) $(ECO)/final.tcl,eco1_final)

# GDS as the release streams it (flow/Makefile, 6_final.gds), front-end fill included
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
              $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
LAYOUT_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
             $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

$(BUILD)/klayout.lyt: $(PLATFORM)/sg13g2.lyt
	sed -e 's|<lef-files></lef-files>|$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    -e 's|<map-file>sg13g2.map</map-file>|<map-file>$(PLATFORM)/sg13g2.map</map-file>|' $< > $@

$(BUILD)/eco1_final.gds: $(BUILD)/eco1_final.odb $(BUILD)/klayout.lyt $(call stamp,$(FLOW)/fill_front.py)
	$(call run,cd $(BUILD) && GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/eco1_final.def -rd in_files="$(LAYOUT_GDS)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py,eco1_gds)
	$(call run,klayout -zz -rd gds=$@ -rd keepout="$$(cat $(BUILD)/eco1_final.keepout)" -r $(FLOW)/fill_front.py,eco1_fill_front)

# Parasitics of the final database at slow, typical and fast
$(BUILD)/eco1_final.spef: $(BUILD)/eco1_final.odb $(call stamp,$(ECO)/extract.tcl $(FLOW)/load.tcl $(FLOW)/rc.tcl $(FLOW)/liberty.tcl)
	rm -f $(BUILD)/eco1_final.spef $(BUILD)/eco1_final_{slow,typ,fast}.spef
	$(call run,export EXTRACT_DB=$(BUILD)/eco1_final.odb EXTRACT_SPEF=$@ && $(OPENROAD) $(ECO)/extract.tcl,eco1_extract) \
	    && test -s $(BUILD)/eco1_final_slow.spef && test -s $(BUILD)/eco1_final_typ.spef && test -s $(BUILD)/eco1_final_fast.spef \
	    || { rm -f $(BUILD)/eco1_final.spef $(BUILD)/eco1_final_{slow,typ,fast}.spef; exit 1; }

# Lane window at every corner with the release's measuring script (flow/lane_trim_measure.tcl)
lanes = for corner in slow typ fast; do \
            $(call run,export CORNER=$$corner TRIM_DB=$(1) TRIM_SPEF=$(2)_$$corner.spef TRIM_CHANGES= \
                TRIM_OUT=$(BUILD)/reports/$(3)_lanes_$$corner.txt && \
                cd $(ROOT) && openroad -no_init -threads 1 -exit $(FLOW)/lane_trim_measure.tcl,$(3)_lanes_$$corner) || exit 1; \
        done; python3 $(ECO)/lanes.py $(BUILD)/reports $(3) $(4) | tee $(BUILD)/reports/$(3)_lanes.txt

# The release's own figures, which every later table sets beside its own
RELEASE_LANES = $(BUILD)/reports/release_lanes.txt
$(RELEASE_LANES): $(RELEASE)/6_final.odb
	$(call lanes,$(RELEASE)/6_final.odb,$(RELEASE)/5_5_clock_eco,release)

lanes-release: $(RELEASE_LANES)

lanes-route: $(BUILD)/eco1_6_route.odb $(RELEASE_LANES)
	$(call lanes,$<,$(BUILD)/eco1_6_route,eco1_6_route,release)

lanes-fix: $(BUILD)/eco1_8_route.odb $(RELEASE_LANES)
	$(call lanes,$<,$(BUILD)/eco1_8_route,eco1_8_route,release)

lanes-final: $(BUILD)/eco1_final.spef $(RELEASE_LANES)
	$(call lanes,$(BUILD)/eco1_final.odb,$(BUILD)/eco1_final,eco1_final,release)

# Insertion delay and skew, and the lane pad spread, with the release's own scripts
clock-report: $(BUILD)/eco1_final.spef
	$(MAKE) -C $(FLOW) clock-report BUILD=$(BUILD) CLOCK_DB=$(BUILD)/eco1_final.odb CLOCK_SPEF=$(BUILD)/eco1_final

pad-spread: $(BUILD)/eco1_final.spef
	$(MAKE) -C $(FLOW) pad-spread BUILD=$(BUILD) SPREAD_DB=$(BUILD)/eco1_final.odb

# Timing at every corner in both modes, and the new registers' clock arrival
TIMING_DB ?= $(BUILD)/eco1_final.odb
TIMING_TAG ?= eco1_final
timing: $(BUILD)/eco1_final.spef
	for mode in func shift; do for corner in slow typ fast; do \
	    $(call run,export CORNER=$$corner TIMING_MODE=$$mode TIMING_DB=$(TIMING_DB) TIMING_TAG=$(TIMING_TAG) \
	        TIMING_SPEF=$(basename $(TIMING_DB))_$$corner.spef && $(OPENROAD) $(ECO)/timing.tcl,$(TIMING_TAG)_$${mode}_$$corner) \
	        || exit 1; \
	done; done

# Scan shift through every chain with the release's check
scan-check: $(BUILD)/eco1_final.odb
	$(MAKE) -C $(ROOT)/checks scan-shift SCAN_DB=$(BUILD)/eco1_final.odb BUILD=$(BUILD)/checks

# Cells added, removed, resized and moved, and nets rerouted, against the release database
changes: $(BUILD)/eco1_final.odb
	$(call run,export CHANGES_DB=$< CHANGES_OUT=$(BUILD)/reports/eco1_final_changes.txt && \
	  $(PYROAD) $(ECO)/changes.py,eco1_changes)

reports: lanes-final clock-report pad-spread timing scan-check changes
