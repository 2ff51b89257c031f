# Project checks: scan shift, four-state reset, utilization, spare cells
CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(CHECKS)/..)
BUILD ?= $(ROOT)/build/checks
CASES := $(ROOT)/tests/cases
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
THREADS ?= 4

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.PHONY: all scan-shift xprop xprop-rtl xprop-synth xprop-place utilization spare-table tm2-space \
        selftest scan-shift-bad scan-shift-spare-bad xprop-bad utilization-bad spare-table-bad clock-report-bad tm2-space-bad

all: scan-shift xprop utilization

# Kit models
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
PAD_MODELS := $(KIT)/sg13g2_io/verilog/sg13g2_io.v

# The kit's flop and latch models switch Q in zero time, so in Icarus a flop behind a
# deeper clock tree can capture its neighbour's new value. Gate-level runs take a copy,
# generated under the build folder, whose flop and latch outputs have 0.1 ns of delay.
Q_DELAY_MODELS := $(BUILD)/models/cells_q_delay.v
$(Q_DELAY_MODELS): $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E '/^module sg13g2_(s?df|dl)/,/^endmodule/ s/^(\s*)buf \((Q|Q_N),/\1buf #0.1 (\2,/' $< > $@
	grep -q 'buf #0.1 (Q,' $@

GATE_MODELS := $(Q_DELAY_MODELS) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(PAD_MODELS) $(SRAM_MODELS)
simulate = iverilog -g2012 -DFUNCTIONAL -o $(1).vvp $(2) 2>&1 | { grep -v 'sorry' || true; } && \
           timeout $(3) vvp -n $(1).vvp $(4) | tee $(1).log && grep -q '^PASS' $(1).log

# Verilog netlist of a placed database
write_netlist = cd $(ROOT) && NETLIST_DB=$(1) NETLIST_OUT=$(2) \
                openroad -no_init -threads $(THREADS) -exit $(CHECKS)/write_netlist.tcl > $(2:.v=.log) 2>&1

# Scan shift through every chain of the placed netlist
SCAN_DB ?= $(ROOT)/build/flow/3_3_place.odb
SCAN_DIR ?= $(BUILD)/scan

scan-shift: $(Q_DELAY_MODELS)
	mkdir -p $(SCAN_DIR)
	test -f $(SCAN_DB)
	$(call write_netlist,$(SCAN_DB),$(SCAN_DIR)/dunstable_scan.v)
	python3 $(CHECKS)/scan_chains.py $(SCAN_DIR)/dunstable_scan.v --plusargs $(SCAN_DIR)/plusargs.txt \
	    --order $(SCAN_DIR)/order.txt | tee $(SCAN_DIR)/chains.txt
	$(call simulate,$(SCAN_DIR)/scan_shift,$(CHECKS)/scan_shift_tb.sv $(SCAN_DIR)/dunstable_scan.v $(GATE_MODELS),\
	    1800,$$(cat $(SCAN_DIR)/plusargs.txt))

# Four-state reset: RTL, synthesized netlist, placed netlist
XPROP_DIR ?= $(BUILD)/xprop
XPROP_SYNTH ?= $(ROOT)/build/flow/1_synth.v
XPROP_DB ?= $(SCAN_DB)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
# XPROP_SWAP names files that stand in for the RTL files of the same name.
XPROP_RTL = $(foreach file,$(RTL_FILES),$(or $(filter %/$(notdir $(file)),$(XPROP_SWAP)),$(ROOT)/$(file)))

xprop: xprop-rtl xprop-synth xprop-place

xprop-rtl:
	mkdir -p $(XPROP_DIR)
	$(call simulate,$(XPROP_DIR)/rtl,$(CHECKS)/xprop_tb.sv $(XPROP_RTL) $(CELL_MODELS) $(PAD_MODELS) $(SRAM_MODELS),300)

xprop-synth: $(Q_DELAY_MODELS)
	mkdir -p $(XPROP_DIR)
	test -f $(XPROP_SYNTH)
	$(call simulate,$(XPROP_DIR)/synth,$(CHECKS)/xprop_tb.sv $(XPROP_SYNTH) $(GATE_MODELS),600)

# XPROP_STAGE names the netlist and its run (place, or final on the routed database).
XPROP_STAGE ?= place

xprop-place: $(Q_DELAY_MODELS)
	mkdir -p $(XPROP_DIR)
	test -f $(XPROP_DB)
	$(call write_netlist,$(XPROP_DB),$(XPROP_DIR)/dunstable_$(XPROP_STAGE).v)
	$(call simulate,$(XPROP_DIR)/$(XPROP_STAGE),$(CHECKS)/xprop_tb.sv $(XPROP_DIR)/dunstable_$(XPROP_STAGE).v $(GATE_MODELS),600)

# Utilization of a database against the specification's target
UTIL_DB ?= $(ROOT)/build/flow/3_3_place.odb
UTIL_ROUTED ?= 0

utilization:
	mkdir -p $(BUILD)
	cd $(ROOT) && UTIL_DB=$(UTIL_DB) UTIL_ROUTED=$(UTIL_ROUTED) openroad -python -no_init -exit $(CHECKS)/utilization.py 2>&1 \
	    | grep -v '^OpenROAD\|^Features\|^This program\|^Components' | tee $(BUILD)/utilization.log

# Spare-cell table of a database with spare groups
SPARE_DB ?= $(SCAN_DB)
SPARE_OUT ?= $(BUILD)/spare/spare_table.rst

spare-table:
	mkdir -p $(dir $(SPARE_OUT)) $(BUILD)/spare
	cd $(ROOT) && SPARE_DB=$(SPARE_DB) SPARE_OUT=$(SPARE_OUT) openroad -python -no_init -threads $(THREADS) -exit eco/spare_table.py 2>&1 \
	    | grep -v '^OpenROAD\|^Features\|^This program\|^Components' | tee $(BUILD)/spare/$(notdir $(SPARE_OUT:.rst=.log))

# TopMetal2 wide-line space (the kit's TM2.bR) on the streamed chip, in place of the kit's deck,
# whose two-layer form of the rule reports nothing on its bad case (tm2_wide_space.drc)
TM2_GDS ?= $(ROOT)/build/flow/6_final.gds
TM2_TOP ?= dunstable
TM2_LOG ?= $(BUILD)/tm2_wide_space.log

tm2-space:
	mkdir -p $(dir $(TM2_LOG))
	test -f $(TM2_GDS)
	klayout -b -r $(CHECKS)/tm2_wide_space.drc -rd gds=$(TM2_GDS) -rd top=$(TM2_TOP) > $(TM2_LOG) 2>&1 \
	    || { grep -v '^  ' $(TM2_LOG); exit 1; }
	cat $(TM2_LOG)
	grep -q '^TM2 WIDE PASS' $(TM2_LOG)

# Each check on a bad input from tests/cases: the check must fail, with its own message
BAD := $(BUILD)/bad
bad_db = mkdir -p $(BAD) && cd $(ROOT) && BAD_IN=$(1) BAD_OUT=$(2) openroad -python -no_init -exit $(3) > $(2:.odb=.log) 2>&1

# The spare cases join the selftest when the scan database holds spare cells, as the bad
# netlist of scan-shift-bad shows.
selftest: scan-shift-bad xprop-bad utilization-bad tm2-space-bad
	if grep -qE '^ *sg13g2_[a-z0-9_]+ +spare_' $(BAD)/scan/dunstable_scan.v; then \
	    $(MAKE) --no-print-directory scan-shift-spare-bad spare-table-bad; \
	else \
	    echo "selftest: $(SCAN_DB) holds no spare cells, so their cases do not apply"; \
	fi

scan-shift-bad:
	$(call bad_db,$(SCAN_DB),$(BAD)/cs_clear.odb,$(CASES)/scan_cs_clear.py)
	! $(MAKE) --no-print-directory scan-shift SCAN_DB=$(BAD)/cs_clear.odb SCAN_DIR=$(BAD)/scan > $(BAD)/scan-shift.log 2>&1
	grep -E '^(chain|FAIL)' $(BAD)/scan/scan_shift.log | tail -5
	grep -q '^FAIL' $(BAD)/scan/scan_shift.log

# A database without spare cells fails here with the case's own message.
scan-shift-spare-bad:
	$(call bad_db,$(SCAN_DB),$(BAD)/spare_loaded.odb,$(CASES)/scan_spare_loaded.py) \
	    || { grep '^scan_spare_loaded' $(BAD)/spare_loaded.log; exit 1; }
	! $(MAKE) --no-print-directory scan-shift SCAN_DB=$(BAD)/spare_loaded.odb SCAN_DIR=$(BAD)/spare_scan \
	    > $(BAD)/scan-shift-spare.log 2>&1
	grep '^scan_chains' $(BAD)/spare_scan/chains.txt
	grep -q '^scan_chains: spare flop .* outside the chains: Q drives' $(BAD)/spare_scan/chains.txt

xprop-bad:
	mkdir -p $(BAD)/xprop
	sed -f $(CASES)/xprop_lane_toggle_no_reset.sed $(ROOT)/rtl/dac_fifo.sv > $(BAD)/xprop/dac_fifo.sv
	! cmp -s $(ROOT)/rtl/dac_fifo.sv $(BAD)/xprop/dac_fifo.sv
	! $(MAKE) --no-print-directory xprop-rtl XPROP_SWAP=$(BAD)/xprop/dac_fifo.sv XPROP_DIR=$(BAD)/xprop > $(BAD)/xprop.log 2>&1
	tail -4 $(BAD)/xprop/rtl.log
	grep -q '^FAIL' $(BAD)/xprop/rtl.log
	mkdir -p $(BAD)/xprop_read
	sed -f $(CASES)/xprop_unlisted_unknown.sed $(ROOT)/rtl/csr.sv > $(BAD)/xprop_read/csr.sv
	! cmp -s $(ROOT)/rtl/csr.sv $(BAD)/xprop_read/csr.sv
	! $(MAKE) --no-print-directory xprop-rtl XPROP_SWAP=$(BAD)/xprop_read/csr.sv XPROP_DIR=$(BAD)/xprop_read > $(BAD)/xprop_read.log 2>&1
	grep 'REVISION' $(BAD)/xprop_read/rtl.log
	grep -q '^REVISION read has unknown bits' $(BAD)/xprop_read/rtl.log

utilization-bad:
	$(call bad_db,$(UTIL_DB),$(BAD)/crowded.odb,$(CASES)/utilization_crowded.py)
	! $(MAKE) --no-print-directory utilization UTIL_DB=$(BAD)/crowded.odb BUILD=$(BAD) > $(BAD)/utilization-run.log 2>&1
	grep 'utilization\|FAIL' $(BAD)/utilization.log
	grep -q 'FAIL: utilization .* over the 52% target' $(BAD)/utilization.log
	! $(MAKE) --no-print-directory utilization UTIL_DB=$(BAD)/crowded.odb UTIL_ROUTED=1 BUILD=$(BAD)/high > $(BAD)/utilization-high.log 2>&1
	grep -q 'FAIL: utilization .* over the band' $(BAD)/high/utilization.log
	$(call bad_db,$(UTIL_DB),$(BAD)/sparse.odb,$(CASES)/utilization_sparse.py)
	! $(MAKE) --no-print-directory utilization UTIL_DB=$(BAD)/sparse.odb UTIL_ROUTED=1 BUILD=$(BAD)/low > $(BAD)/utilization-low.log 2>&1
	grep 'utilization\|FAIL' $(BAD)/low/utilization.log
	grep -q 'FAIL: utilization .* under the band' $(BAD)/low/utilization.log

# Two TopMetal2 rails 10 um wide and 4 um apart over 200 um, as the core ring had them
tm2-space-bad:
	mkdir -p $(BAD)/tm2
	klayout -b -r $(CASES)/tm2_wide_space.py -rd out=$(BAD)/tm2/tm2_wide_space.gds
	! $(MAKE) --no-print-directory tm2-space TM2_GDS=$(BAD)/tm2/tm2_wide_space.gds TM2_TOP=tm2_wide_space \
	    TM2_LOG=$(BAD)/tm2/check.log > $(BAD)/tm2/run.log 2>&1
	grep 'TM2' $(BAD)/tm2/check.log | head -3
	grep -q '^TM2.bR marker at (100.00, 12.00) um' $(BAD)/tm2/check.log
	grep -q 'TM2 WIDE FAIL: 1 place(s) with TopMetal2 space under 5.0 um' $(BAD)/tm2/check.log

# An open spare input, then a spare output that drives a gate (the scan check's spare case)
spare-table-bad:
	$(call bad_db,$(SPARE_DB),$(BAD)/spare_open.odb,$(CASES)/spare_input_open.py) \
	    || { grep '^spare_input_open' $(BAD)/spare_open.log; exit 1; }
	! $(MAKE) --no-print-directory spare-table SPARE_DB=$(BAD)/spare_open.odb SPARE_OUT=$(BAD)/spare/open.rst \
	    > $(BAD)/spare-table-open.log 2>&1
	grep '^SPARE FAIL' $(BUILD)/spare/open.log
	grep -q '^SPARE FAIL: group .* not tied, first .* is open' $(BUILD)/spare/open.log
	$(call bad_db,$(SPARE_DB),$(BAD)/spare_table_loaded.odb,$(CASES)/scan_spare_loaded.py) \
	    || { grep '^scan_spare_loaded' $(BAD)/spare_table_loaded.log; exit 1; }
	! $(MAKE) --no-print-directory spare-table SPARE_DB=$(BAD)/spare_table_loaded.odb SPARE_OUT=$(BAD)/spare/loaded.rst \
	    > $(BAD)/spare-table-loaded.log 2>&1
	grep '^SPARE FAIL' $(BUILD)/spare/loaded.log
	grep -q '^SPARE FAIL: group .* loaded, first .*/Q drives' $(BUILD)/spare/loaded.log

# The clock report on the routed database at slow (make -C flow clock-report), outside the
# selftest since CI builds no clock tree: a tighter insertion limit, an extraction that
# stops after 20,000 nets, and no extraction at all
CLOCK_DB ?= $(ROOT)/build/flow/6_final.odb
CLOCK_SPEF ?= $(ROOT)/build/flow/6_final
clock_report = ! $(MAKE) --no-print-directory -C $(ROOT)/flow clock-report CLOCK_CORNERS=slow CLOCK_DB=$(CLOCK_DB) \
               BUILD=$(BAD)/clock/$(1) $(2) > $(BAD)/clock/$(1).log 2>&1

clock-report-bad:
	mkdir -p $(BAD)/clock
	test -f $(CLOCK_DB)
	test -s $(CLOCK_SPEF)_slow.spef
	$(call clock_report,tight,CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_LIMITS=CORE_CLK:2.0:0.6)
	grep 'CLOCK FAIL' $(BAD)/clock/tight.log
	grep -q 'CLOCK FAIL: CORE_CLK (rise): insertion delay .* limit 2.000 ns' $(BAD)/clock/tight.log
	awk '{ print } /^\*END/ && ++nets == 20000 { exit }' $(CLOCK_SPEF)_slow.spef > $(BAD)/clock/partial_slow.spef
	$(call clock_report,partial,CLOCK_SPEF=$(BAD)/clock/partial)
	grep 'CLOCK FAIL' $(BAD)/clock/partial.log
	grep -q 'CLOCK FAIL: .* drivers with loads have no parasitics' $(BAD)/clock/partial.log
	$(call clock_report,unextracted,CLOCK_SPEF=)
	grep 'CLOCK FAIL' $(BAD)/clock/unextracted.log
	grep -q 'CLOCK FAIL: .* is routed and has no extraction' $(BAD)/clock/unextracted.log
