# Dunstable-MDL ECO 2 on the ECO 1 database: revision register and spare cells
#   make -C eco -f eco2.mk
# The ECO 1 stage scripts serve here as they are, read through a copy whose stage and cell
# prefix is eco2_ instead of eco1_ (so that the new cells' names cannot meet ECO 1's).
ECO := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(ECO)/..)
FLOW := $(ROOT)/flow
include $(FLOW)/config.mk
include $(ECO)/config.mk

BUILD ?= $(ROOT)/build/eco2
ECO1 = $(ROOT)/build/eco1
LOGS = $(BUILD)/logs
SCRIPTS = $(BUILD)/scripts

# Start: ECO 1's final database, its netlist and its extraction
ECO_START       = $(ECO1)/eco1_final.odb
START_SPEF      = $(ECO1)/eco1_final
RELEASE_NETLIST = $(ECO1)/1_synth.v
ECO_NETLIST     = $(BUILD)/1_synth.v
FINAL_FROM      = eco2_8_hold

# Spare groups: name, clock domain and where it stands (spares.py)
SPARE_GROUPS ?= core1 core2 core3 core4 core5 dco mon spi
# The DCO group and its tie nets stand this far from every DCO tree cell and lane spine
SPARE_CLOCK_CLEARANCE_UM = 60
SPARE_CELLS = sg13g2_sdfrbp_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_nand2_1 sg13g2_nor2_1 \
              sg13g2_buf_1 sg13g2_inv_1 sg13g2_inv_1

export KIT BUILD FLOW ROOT ECO THREADS FINAL_FROM ECO_DRIVE_BUFFER ECO_MAX_SLEW_NS ECO_FIX_HOLD_MARGIN SIZE_SLEW_NS SIZE_ROUNDS SIZE_HOLD_MARGIN ECO_START RELEASE_NETLIST ECO_NETLIST SCAN_FLOP LOCKUP_LATCH SCAN_CHAINS \
       ANTENNA_CELL ANTENNA_ROUNDS FILL_CELLS SIGNAL_LAYERS ROUTE_THREADS REPAIR_DONT_USE SLEW_MARGIN CAP_MARGIN \
       MAX_WIRE_UM ECO_SETUP_MARGIN ECO_HOLD_MARGIN SHIFT_HOLD_MARGIN ECO_FANOUT_LIMIT ECO_MAX_DISPLACEMENT \
       ECO_CLOCK_REACH_UM ECO_CLOCK_CANDIDATES ECO_HOLD_ROUNDS ECO_HOLD_CELL ECO_HOLD_SETUP_ROOM MACRO_HALO GRT_ADJUSTMENTS \
       SPARE_GROUPS SPARE_CLOCK_CLEARANCE_UM SPARE_CELLS
export TMPDIR = /tmp

OPENROAD = cd $(ROOT) && openroad -no_init -threads $(ECO_THREADS) -exit
PYROAD = cd $(ROOT) && openroad -python -threads $(ECO_THREADS) -exit
ROUTER = cd $(ROOT) && taskset -c $(ROUTE_CPUS) openroad -no_init -threads $(ROUTE_THREADS) -exit
PYROUTER = cd $(ROOT) && taskset -c $(ROUTE_CPUS) openroad -python -threads $(ROUTE_THREADS) -exit
run = (set -o pipefail; mkdir -p $(LOGS) $(BUILD)/reports; start=$$(date +%s); $(1) 2>&1 | tee $(LOGS)/$(2).log; \
      status=$$?; echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.txt; exit $$status)

SHELL = /bin/bash
.SHELLFLAGS := -o pipefail -c
.PHONY: all ties cones place repair spares route fix final gds extract lanes-start lanes-route lanes-fix lanes-final \
        clock-report spare-table changes

STAMPS = $(BUILD)/stamps
stamp = $(foreach file,$(1),$(if $(filter $(BUILD)/%,$(file)),$(file),$(patsubst $(ROOT)/%,$(STAMPS)/%.md5,$(file))))

$(STAMPS)/%.md5: FORCE
	+@mkdir -p $(@D) && sum=$$(md5sum < $(ROOT)/$*) && { [ "$$sum" = "$$(cat $@ 2>/dev/null)" ] || echo "$$sum" > $@; }

FORCE:

settings = $(STAMPS)/settings/eco2_$(1).txt
$(STAMPS)/settings/eco2_%.txt: FORCE
	+@mkdir -p $(@D) && value='$(foreach name,$(SETTINGS_$*),$(name)=$($(name)))' && \
	  { [ "$$value" = "$$(cat $@ 2>/dev/null)" ] || echo "$$value" > $@; }

SETTINGS_ties   = ECO_START ECO_NETLIST
SETTINGS_cones  = RELEASE_NETLIST ECO_NETLIST SCAN_FLOP ANTENNA_CELL
SETTINGS_place  = MACRO_HALO ECO_FANOUT_LIMIT ECO_MAX_DISPLACEMENT ECO_CLOCK_REACH_UM SCAN_FLOP
SETTINGS_repair = ECO_START START_SPEF ECO_MAX_SLEW_NS ECO_FIX_HOLD_MARGIN ECO_HOLD_ROUNDS ECO_HOLD_CELL ECO_HOLD_SETUP_ROOM \
                  MACRO_HALO ECO_SETUP_MARGIN ECO_HOLD_MARGIN SHIFT_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN MAX_WIRE_UM \
                  REPAIR_DONT_USE SIGNAL_LAYERS ECO_MAX_DISPLACEMENT ANTENNA_CELL
SETTINGS_spares = SPARE_GROUPS SPARE_CLOCK_CLEARANCE_UM SPARE_CELLS MACRO_HALO
SETTINGS_final  = FINAL_FROM
SETTINGS_size   = ECO_MAX_SLEW_NS ECO_DRIVE_BUFFER ANTENNA_CELL ECO_SETUP_MARGIN SIZE_SLEW_NS SIZE_ROUNDS SIZE_HOLD_MARGIN \
                  ECO_HOLD_CELL ECO_HOLD_SETUP_ROOM ECO_MAX_DISPLACEMENT
SETTINGS_route  = ECO_START GRT_ADJUSTMENTS SIGNAL_LAYERS FILL_CELLS ROUTE_THREADS ANTENNA_CELL ANTENNA_ROUNDS

# ECO 1's scripts under the ECO 2 prefix. ECO 1's clock leaf buffers stay held in repair.
DERIVED = $(addprefix $(SCRIPTS)/,cones.py place.py repair.tcl size.tcl final.tcl netlist.py clocks.py)
$(DERIVED): $(SCRIPTS)/%: $(STAMPS)/eco/%.md5
	mkdir -p $(@D)
	sed -e 's/eco1_clkleaf_/eco?_clkleaf_/g' -e 's/eco1_/eco2_/g' -e 's/ECO 1/ECO 2/g' $(ECO)/$* > $@

# The monitor's capture state machine has the same states in ECO 1 and ECO 2, so no register
# is taken as recoded here
$(SCRIPTS)/encoded.txt: $(call stamp,$(ECO)/encoded2.txt)
	mkdir -p $(@D)
	cp $(ECO)/encoded2.txt $@

COMMON = $(SCRIPTS)/netlist.py $(SCRIPTS)/clocks.py

all: final gds extract

ties: $(BUILD)/eco2_0_ties.odb
cones: $(BUILD)/eco2_1_cones.odb
place: $(BUILD)/eco2_2_place.odb
repair: $(BUILD)/eco2_5_shift.odb
spares: $(BUILD)/eco2_5_spares.odb
route: $(BUILD)/eco2_6_route.odb
fix: $(BUILD)/eco2_8_route.odb
final: $(BUILD)/eco2_final.odb
gds: $(BUILD)/eco2_final.gds
extract: $(BUILD)/eco2_final.spef

# Revision tie pairs from the ECO netlist, both cells of each pair side by side; fill cells
# and metal fill come off
$(BUILD)/eco2_0_ties.odb: $(ECO_START) $(ECO_NETLIST) $(call stamp,$(ECO)/ties.py $(ECO)/free_sites.py) \
                          $(COMMON) $(call settings,ties)
	$(call run,$(PYROAD) $(ECO)/ties.py,eco2_0_ties)

# Cones of the changed endpoints, read from the tie pairs
$(BUILD)/eco2_1_cones.odb: $(BUILD)/eco2_0_ties.odb $(SCRIPTS)/cones.py $(SCRIPTS)/encoded.txt $(COMMON) \
                           $(RELEASE_NETLIST) $(ECO_NETLIST) $(call settings,cones)
	$(call run,export ECO_START=$(BUILD)/eco2_0_ties.odb && $(PYROAD) $(SCRIPTS)/cones.py,eco2_1_cones)

# New cells in free sites, every existing cell held. ECO 2 adds no register, so ECO 1's clock
# and scan stages have nothing to do and are left out.
$(BUILD)/eco2_2_place.odb: $(BUILD)/eco2_1_cones.odb $(SCRIPTS)/place.py $(COMMON) $(call stamp,$(FLOW)/plan.py) \
                           $(call settings,place)
	$(call run,$(PYROAD) $(SCRIPTS)/place.py,eco2_2_place)

# Setup and hold on the touched nets; the untouched nets keep ECO 1's extraction
REPAIR_SOURCES = $(SCRIPTS)/repair.tcl $(call stamp,$(ECO)/touched.py $(ECO)/spef_keep.py $(ECO)/crossings.sdc \
                 $(FLOW)/corners.tcl $(FLOW)/rc.tcl $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc \
                 $(ROOT)/constraints/common.sdc) $(START_SPEF)_slow.spef $(START_SPEF)_fast.spef $(call settings,repair)
repair_step = $(call run,export TOUCHED_DB=$(BUILD)/$(1).odb TOUCHED_OUT=$(BUILD)/$(2)_input.touched && \
                $(PYROAD) $(ECO)/touched.py,$(2)_touched) && \
              for corner in slow fast; do \
                  if [ -n "$(4)" ]; then cp $(4)_$$corner.spef $(BUILD)/$(2)_keep_$$corner.spef; \
                  else python3 $(ECO)/spef_keep.py $(START_SPEF)_$$corner.spef $(BUILD)/$(2)_keep_$$corner.spef \
                      $(BUILD)/$(2)_input.touched || exit 1; fi; \
              done && \
              $(call run,export REPAIR_FROM=$(1) REPAIR_TO=$(2) REPAIR_MODE=$(3) $(5) && $(OPENROAD) $(SCRIPTS)/repair.tcl,$(2))

$(BUILD)/eco2_5_repair.odb: $(BUILD)/eco2_2_place.odb $(REPAIR_SOURCES)
	$(call repair_step,eco2_2_place,eco2_5_repair,func)

$(BUILD)/eco2_5_shift.odb: $(BUILD)/eco2_5_repair.odb $(REPAIR_SOURCES)
	$(call repair_step,eco2_5_repair,eco2_5_shift,shift)

# Spare groups in free sites, every existing cell held
$(BUILD)/eco2_5_spares.odb: $(BUILD)/eco2_5_shift.odb $(call stamp,$(ECO)/spares.py $(ECO)/free_sites.py) $(COMMON) \
                            $(call settings,spares)
	$(call run,$(PYROAD) $(ECO)/spares.py,eco2_5_spares)

# Touched nets routed again, antenna rounds, extraction (ECO 1's route step)
route_step = $(call run,export TOUCHED_DB=$(BUILD)/$(1).odb TOUCHED_OUT=$(BUILD)/$(2).touched ECO_START=$(3) && \
               $(PYROAD) $(ECO)/touched.py,$(2)_touched) && \
             $(call run,export ROUTE_FROM=$(1) ROUTE_STAGE=$(2) && $(PYROUTER) $(ECO)/route.py,$(2)) && \
             $(call run,export ANTENNA_STAGE=$(2) && $(ROUTER) $(ECO)/antenna.tcl,$(2)_antenna)
ROUTE_SOURCES = $(call stamp,$(ECO)/route.py $(ECO)/touched.py $(ECO)/antenna.tcl $(ECO)/crossings.sdc $(FLOW)/corners.tcl \
                $(FLOW)/rc.tcl $(ROOT)/constraints/func.sdc) $(call settings,route)

$(BUILD)/eco2_6_route.odb: $(BUILD)/eco2_5_spares.odb $(ROUTE_SOURCES)
	$(call route_step,eco2_5_spares,eco2_6_route,$(ECO_START))

# Sizing, hold and setup on the routed and extracted wiring, then those nets routed again
FIX_ENV = ANTENNA_CELL=none ECO_SETUP_MARGIN=0
SIZE_SOURCES = $(SCRIPTS)/size.tcl $(call stamp,$(ECO)/crossings.sdc $(FLOW)/corners.tcl $(FLOW)/rc.tcl \
               $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc) $(call settings,size)
$(BUILD)/eco2_7_size.odb: $(BUILD)/eco2_6_route.odb $(SIZE_SOURCES)
	$(call run,export SIZE_FROM=eco2_6_route SIZE_TO=eco2_7_size SIZE_MODE=func SIZE_SPEF=eco2_6_route && \
	  $(OPENROAD) $(SCRIPTS)/size.tcl,eco2_7_size)

$(BUILD)/eco2_7_size_shift.odb: $(BUILD)/eco2_7_size.odb $(SIZE_SOURCES)
	$(call run,export SIZE_FROM=eco2_7_size SIZE_TO=eco2_7_size_shift SIZE_MODE=shift SIZE_SPEF=eco2_6_route && \
	  $(OPENROAD) $(SCRIPTS)/size.tcl,eco2_7_size_shift)

$(BUILD)/eco2_7_fix.odb: $(BUILD)/eco2_7_size_shift.odb $(REPAIR_SOURCES)
	$(call repair_step,eco2_7_size_shift,eco2_7_fix,fix,$(BUILD)/eco2_6_route,$(FIX_ENV))

$(BUILD)/eco2_7_shift.odb: $(BUILD)/eco2_7_fix.odb $(REPAIR_SOURCES)
	$(call repair_step,eco2_7_fix,eco2_7_shift,fix_shift,$(BUILD)/eco2_6_route,$(FIX_ENV))

$(BUILD)/eco2_8_route.odb: $(BUILD)/eco2_7_shift.odb $(ROUTE_SOURCES)
	$(call route_step,eco2_7_shift,eco2_8_route,$(BUILD)/eco2_6_route.odb)

# Spares dont_touch from here on: the repair rounds above clear dont_touch when they end
$(BUILD)/eco2_8_hold.odb: $(BUILD)/eco2_8_route.odb $(call stamp,$(ECO)/spare_hold.py)
	$(call run,$(PYROAD) $(ECO)/spare_hold.py,eco2_8_hold)

# Fill cells, metal fill, final database and DEF
$(BUILD)/eco2_final.odb: $(BUILD)/$(FINAL_FROM).odb $(SCRIPTS)/final.tcl $(call stamp,$(FLOW)/fill.json $(FLOW)/load.tcl \
                         $(FLOW)/rc.tcl) $(call settings,final)
	$(call run,$(OPENROAD) $(SCRIPTS)/final.tcl,eco2_final)

# GDS as the release streams it, front-end fill included
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
              $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
LAYOUT_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
             $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

$(BUILD)/klayout.lyt: $(PLATFORM)/sg13g2.lyt
	mkdir -p $(@D)
	sed -e 's|<lef-files></lef-files>|$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    -e 's|<map-file>sg13g2.map</map-file>|<map-file>$(PLATFORM)/sg13g2.map</map-file>|' $< > $@

$(BUILD)/eco2_final.gds: $(BUILD)/eco2_final.odb $(BUILD)/klayout.lyt $(call stamp,$(FLOW)/fill_front.py)
	$(call run,cd $(BUILD) && GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/eco2_final.def -rd in_files="$(LAYOUT_GDS)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py,eco2_gds)
	$(call run,klayout -zz -rd gds=$@ -rd keepout="$$(cat $(BUILD)/eco2_final.keepout)" -r $(FLOW)/fill_front.py,eco2_fill_front)

# Parasitics of the final database at slow, typical and fast
$(BUILD)/eco2_final.spef: $(BUILD)/eco2_final.odb $(call stamp,$(ECO)/extract.tcl $(FLOW)/load.tcl $(FLOW)/rc.tcl $(FLOW)/liberty.tcl)
	rm -f $(BUILD)/eco2_final.spef $(BUILD)/eco2_final_{slow,typ,fast}.spef
	$(call run,export EXTRACT_DB=$(BUILD)/eco2_final.odb EXTRACT_SPEF=$@ && $(OPENROAD) $(ECO)/extract.tcl,eco2_extract) \
	    && test -s $(BUILD)/eco2_final_slow.spef && test -s $(BUILD)/eco2_final_typ.spef && test -s $(BUILD)/eco2_final_fast.spef \
	    || { rm -f $(BUILD)/eco2_final.spef $(BUILD)/eco2_final_{slow,typ,fast}.spef; exit 1; }

# Lane window at every corner with the release's measuring script, beside ECO 1's
lanes = for corner in slow typ fast; do \
            $(call run,export CORNER=$$corner TRIM_DB=$(1) TRIM_SPEF=$(2)_$$corner.spef TRIM_CHANGES= \
                TRIM_OUT=$(BUILD)/reports/$(3)_lanes_$$corner.txt && \
                cd $(ROOT) && openroad -no_init -threads 1 -exit $(FLOW)/lane_trim_measure.tcl,$(3)_lanes_$$corner) || exit 1; \
        done; python3 $(ECO)/lanes.py $(BUILD)/reports $(3) $(4) | tee $(BUILD)/reports/$(3)_lanes.txt

START_LANES = $(BUILD)/reports/eco1_lanes.txt
$(START_LANES): $(ECO_START) $(START_SPEF)_slow.spef
	$(call lanes,$(ECO_START),$(START_SPEF),eco1)

lanes-start: $(START_LANES)

lanes-route: $(BUILD)/eco2_6_route.odb $(START_LANES)
	$(call lanes,$<,$(BUILD)/eco2_6_route,eco2_6_route,eco1)

lanes-fix: $(BUILD)/eco2_8_route.odb $(START_LANES)
	$(call lanes,$<,$(BUILD)/eco2_8_route,eco2_8_route,eco1)

lanes-final: $(BUILD)/eco2_final.spef $(START_LANES)
	$(call lanes,$(BUILD)/eco2_final.odb,$(BUILD)/eco2_final,eco2_final,eco1)

# Insertion delay and skew of every clock on the ECO 2 extraction (design review F2)
clock-report: $(BUILD)/eco2_final.spef
	$(MAKE) -C $(FLOW) clock-report BUILD=$(BUILD) CLOCK_DB=$(BUILD)/eco2_final.odb CLOCK_SPEF=$(BUILD)/eco2_final

# The spare cells as placed, with their ties and their distance to the DCO tree
spare-table: $(BUILD)/eco2_final.odb
	$(MAKE) -C $(ROOT)/checks spare-table SPARE_DB=$(BUILD)/eco2_final.odb SPARE_OUT=$(BUILD)/reports/spare_table.rst

# Cells added, removed, resized and moved, and nets rerouted, against ECO 1's database
changes: $(BUILD)/eco2_final.odb
	$(call run,export CHANGES_DB=$< CHANGES_OUT=$(BUILD)/reports/eco2_final_changes.txt && \
	  $(PYROAD) $(ECO)/changes.py,eco2_changes)
