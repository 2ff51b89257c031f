# Dunstable-MDL: model, unit benches, sign-off and the flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_SP := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_TP := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UNITS := build/units
# Planted faults of the monitor benches and the messages that each must print; the ECO's
# benches add their own (eco/units.mk)
MONITOR_BREAKS := +break_gray=1 +break_arm=1 +break_select=1
MONITOR_MESSAGES := "monitor FIFO write Gray pointer" "monitor FIFO read Gray pointer" "arm_delay_q moved" \
                    "monitor FIFO read select"
MONITOR_RESET_BREAKS :=
MONITOR_RESET_MESSAGES := "acknowledge without an open arm" "after the MON_CLK reset met it" "capture_done and" \
    "which a reset met" "dropped without a reset" "with no capture armed" "after the MON_CLK reset met capture" \
    "port A write 100 of capture" "acknowledged after 511 port A writes" "samples after the flagged entry" \
    "without a shot" "has no flagged entry" "not one rising and the next falling" "after 000" "not the first pair taken" \
    "while the MON side is in reset" "MON side not clear at its release" "not empty at mon_ready" \
    "monitor FIFO write Gray pointer stepped" "monitor FIFO read Gray pointer stepped" "monitor entries in 100 core cycles"
# The unit benches read the sources under SRC
SRC := .
SYNC := $(SRC)/rtl/sync2.sv $(wildcard $(SRC)/rtl/sync2_fall.sv)
CSR := $(SRC)/rtl/csr.sv $(wildcard $(SRC)/rtl/revision_bit.sv)
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
# lms_busy as it was before it covered the two cycles from lms_commit to the FIR's commit pending
BUSY_FAULT := s/ || lms_commit || commit_tail_q;/;/
BUSY_MESSAGES := "shot at idle +0 armed a capture" "shot at idle +1 armed a capture" \
                 "cycle idle +0 has lms_busy 0 and commit_pending 0" "cycle idle +1 has lms_busy 0 and commit_pending 0"

.PHONY: test test-release test-flow model units unit-runs function flow-place checks signoff signoff-steps flow-gds flow-extract own-tree \
        own-final function-final layout-png clean

# The test command that CI runs. Its two parts share no build folder and run side by side, each
# in order and with its output kept together: the model, the unit benches and the sign-off's
# function checks on the RTL, and the flow through placement with its early sign-off and the
# own checks on the placed database.
test:
	$(MAKE) -j2 --output-sync=recurse test-release test-flow

test-release:
	$(MAKE) -j1 model units function

test-flow:
	$(MAKE) -j1 flow-place checks

# Reference model and the generated cases
model:
	python3 -m unittest discover -s model
	python3 model/make_cases.py --check

# Unit benches: each must end with its PASS line and print no FAIL
unit = mkdir -p $(UNITS) && iverilog -g2012 -DFUNCTIONAL -o $(UNITS)/$(1).vvp $(2) 2>&1 | { grep -v sorry || true; } && \
       vvp -n $(UNITS)/$(1).vvp $(3) | tee $(UNITS)/$(1).log | tail -3 && \
       grep -q PASS $(UNITS)/$(1).log && ! grep -qE '^(FAIL|ERROR)|BENCH FAIL' $(UNITS)/$(1).log

units: unit-runs eco-light eco2-resets eco3-benches

unit-runs:
	$(call unit,datapath,$(SRC)/tests/datapath_tb.sv $(SRC)/rtl/wave_player.sv $(SRC)/rtl/linearizer.sv $(SRC)/rtl/fir.sv $(SRC)/rtl/dac_fifo.sv \
	  $(SRC)/rtl/sram_sp_512x32.sv $(SYNC) $(SRC)/rtl/reset_sync.sv $(SRC)/rtl/cell_clock_gate.sv $(SRC)/rtl/cell_lane_gate.sv $(SRAM_SP) $(CELLS))
	$(call unit,datapath_late,$(SRC)/tests/datapath_tb.sv $(SRC)/rtl/wave_player.sv $(SRC)/rtl/linearizer.sv $(SRC)/rtl/fir.sv $(SRC)/rtl/dac_fifo.sv \
	  $(SRC)/rtl/sram_sp_512x32.sv $(SYNC) $(SRC)/rtl/reset_sync.sv $(SRC)/rtl/cell_clock_gate.sv $(SRC)/rtl/cell_lane_gate.sv $(SRAM_SP) $(CELLS),+extra_stage=1) \
	  && { echo "latency check passed a late FIFO write"; exit 1; } || grep -q "latency 13 differs" $(UNITS)/datapath_late.log
	rm -f $(UNITS)/datapath_gray.log && $(call unit,datapath_gray,$(SRC)/tests/datapath_tb.sv $(SRC)/rtl/wave_player.sv $(SRC)/rtl/linearizer.sv $(SRC)/rtl/fir.sv $(SRC)/rtl/dac_fifo.sv \
	  $(SRC)/rtl/sram_sp_512x32.sv $(SYNC) $(SRC)/rtl/reset_sync.sv $(SRC)/rtl/cell_clock_gate.sv $(SRC)/rtl/cell_lane_gate.sv $(SRAM_SP) $(CELLS),+break_gray=1) \
	  && { echo "Gray pointer check passed a broken DAC FIFO pointer"; exit 1; } \
	  || { grep -q "DAC FIFO write Gray pointer" $(UNITS)/datapath_gray.log && grep -q "DAC FIFO read Gray pointer" $(UNITS)/datapath_gray.log; }
	$(call unit,dac_fifo_reset,$(SRC)/tests/dac_fifo_reset_tb.sv $(SRC)/rtl/clock_reset.sv $(SRC)/rtl/dac_fifo.sv $(SYNC) $(SRC)/rtl/reset_sync.sv \
	  $(SRC)/rtl/cell_clock_mux.sv $(SRC)/rtl/cell_lane_gate.sv $(CELLS))
	rm -f $(UNITS)/dac_fifo_reset_break.log && $(call unit,dac_fifo_reset_break,$(SRC)/tests/dac_fifo_reset_tb.sv $(SRC)/rtl/clock_reset.sv $(SRC)/rtl/dac_fifo.sv \
	  $(SYNC) $(SRC)/rtl/reset_sync.sv $(SRC)/rtl/cell_clock_mux.sv $(SRC)/rtl/cell_lane_gate.sv $(CELLS),+break_pointer=1 +break_alive=1 +break_read=1 \
	  +break_credit=1 +break_gray=1) && { echo "DAC FIFO reset checks passed planted faults"; exit 1; } \
	  || for message in "DAC FIFO not empty at the" "credit returned" "fifo_ready high while" "underrun with" "adds up to" \
	    "write into a full FIFO" "from a DCO edge inside the reset" "with no pair issued since the reset" "before fifo_ready" \
	    "expected pair" "DAC FIFO write Gray pointer stepped" "DAC FIFO read Gray pointer stepped"; do \
	    grep -q "$$message" $(UNITS)/dac_fifo_reset_break.log || { echo "no \"$$message\" on its planted fault"; exit 1; }; done
	$(call unit,spi_csr,$(SRC)/tests/spi_csr_tb.sv $(SRC)/rtl/clock_reset.sv $(SRC)/rtl/spi_slave.sv $(CSR) $(SYNC) $(SRC)/rtl/reset_sync.sv \
	  $(SRC)/rtl/cell_clock_gate.sv $(SRC)/rtl/cell_clock_mux.sv $(CELLS))
	rm -f $(UNITS)/spi_csr_break.log && $(call unit,spi_csr_break,$(SRC)/tests/spi_csr_tb.sv $(SRC)/rtl/clock_reset.sv $(SRC)/rtl/spi_slave.sv $(CSR) $(SYNC) \
	  $(SRC)/rtl/reset_sync.sv $(SRC)/rtl/cell_clock_gate.sv $(SRC)/rtl/cell_clock_mux.sv $(CELLS),+break_ack=1 +break_rdata=1 +break_release=1) \
	  && { echo "SPI crossing checks passed a broken handshake and reset release"; exit 1; } \
	  || { grep -q "acknowledge .* without an open request" $(UNITS)/spi_csr_break.log && grep -q "held_rdata changed" $(UNITS)/spi_csr_break.log \
	  && grep -q "SCK domain reset released 6 edges" $(UNITS)/spi_csr_break.log; }
	rm -f $(UNITS)/spi_cs_break.log && $(call unit,spi_cs_break,$(SRC)/tests/spi_csr_tb.sv $(SRC)/rtl/clock_reset.sv $(SRC)/rtl/spi_slave.sv $(CSR) $(SYNC) \
	  $(SRC)/rtl/reset_sync.sv $(SRC)/rtl/cell_clock_gate.sv $(SRC)/rtl/cell_clock_mux.sv $(CELLS),+break_cs_clear=1 +break_cs_toggle=1) \
	  && { echo "chip select checks passed a kept frame position and a cleared write toggle"; exit 1; } \
	  || for message in "MISO 1 with chip select high" "cut at edge 33 + 10.0 ns: read" "6 core cycles later" \
	    "0 write pulses for one frame" "2 write pulses for one frame"; do \
	    grep -q "$$message" $(UNITS)/spi_cs_break.log || { echo "no \"$$message\" on its planted fault"; exit 1; }; done
	$(call unit,monitor,$(SRC)/tests/monitor_tb.sv $(SRC)/rtl/monitor.sv $(SYNC) $(SRC)/rtl/sram_tp_512x32.sv $(SRAM_TP))
	rm -f $(UNITS)/monitor_break.log && $(call unit,monitor_break,$(SRC)/tests/monitor_tb.sv $(SRC)/rtl/monitor.sv $(SYNC) $(SRC)/rtl/sram_tp_512x32.sv $(SRAM_TP),$(MONITOR_BREAKS)) \
	  && { echo "monitor checks passed planted faults"; exit 1; } \
	  || for message in $(MONITOR_MESSAGES); do \
	    grep -q "$$message" $(UNITS)/monitor_break.log || { echo "no \"$$message\" on its planted fault"; exit 1; }; done
	$(call unit,monitor_reset,$(SRC)/tests/monitor_reset_tb.sv $(SRC)/rtl/clock_reset.sv $(SRC)/rtl/monitor.sv $(SYNC) $(SRC)/rtl/reset_sync.sv $(SRC)/rtl/cell_clock_mux.sv \
	  $(SRC)/rtl/sram_tp_512x32.sv $(SRAM_TP) $(CELLS))
	rm -f $(UNITS)/monitor_reset_break.log && $(call unit,monitor_reset_break,$(SRC)/tests/monitor_reset_tb.sv $(SRC)/rtl/clock_reset.sv $(SRC)/rtl/monitor.sv \
	  $(SYNC) $(SRC)/rtl/reset_sync.sv $(SRC)/rtl/cell_clock_mux.sv $(SRC)/rtl/sram_tp_512x32.sv $(SRAM_TP) $(CELLS),+break_ack=1 +break_handshake=1 \
	  +break_drop=1 +break_capture=1 +break_marker=1 +break_fifo=1 +break_gray=1 $(MONITOR_RESET_BREAKS)) && { echo "monitor reset checks passed planted faults"; exit 1; } \
	  || for message in $(MONITOR_RESET_MESSAGES); do \
	    grep -q "$$message" $(UNITS)/monitor_reset_break.log || { echo "no \"$$message\" on its planted fault"; exit 1; }; done
	$(call unit,bias_tracker,$(SRC)/tests/bias_tracker_tb.sv $(SRC)/rtl/bias_tracker.sv $(SRC)/rtl/cell_clock_gate.sv $(CELLS))
	$(call unit,lms,$(SRC)/tests/lms_tb.sv $(SRC)/rtl/lms.sv $(SRC)/rtl/monitor.sv $(SYNC) $(SRC)/rtl/cell_clock_gate.sv $(SRC)/rtl/sram_tp_512x32.sv \
	  $(SRC)/rtl/sram_sp_512x32.sv $(SRAM_TP) $(SRAM_SP) $(CELLS))
	rm -f $(UNITS)/lms_break.log && $(call unit,lms_break,$(SRC)/tests/lms_tb.sv $(SRC)/rtl/lms.sv $(SRC)/rtl/monitor.sv $(SYNC) $(SRC)/rtl/cell_clock_gate.sv \
	  $(SRC)/rtl/sram_tp_512x32.sv $(SRC)/rtl/sram_sp_512x32.sv $(SRAM_TP) $(SRAM_SP) $(CELLS),+break_arm=1) \
	  && { echo "arm delay check passed a moved arm delay"; exit 1; } || grep -q "arm_delay_q moved" $(UNITS)/lms_break.log
	mkdir -p $(UNITS)/busy_fault && sed -e "$(BUSY_FAULT)" $(SRC)/rtl/lms.sv > $(UNITS)/busy_fault/lms.sv
	! cmp -s $(SRC)/rtl/lms.sv $(UNITS)/busy_fault/lms.sv
	rm -f $(UNITS)/lms_busy_break.log && $(call unit,lms_busy_break,$(SRC)/tests/lms_tb.sv $(UNITS)/busy_fault/lms.sv $(SRC)/rtl/monitor.sv $(SYNC) \
	  $(SRC)/rtl/cell_clock_gate.sv $(SRC)/rtl/sram_tp_512x32.sv $(SRC)/rtl/sram_sp_512x32.sv $(SRAM_TP) $(SRAM_SP) $(CELLS)) \
	  && { echo "commit gap checks passed an lms_busy that drops at lms_commit"; exit 1; } \
	  || for message in $(BUSY_MESSAGES); do \
	    grep -q "$$message" $(UNITS)/lms_busy_break.log || { echo "no \"$$message\" with lms_busy dropping at lms_commit"; exit 1; }; done \
	  && ! grep -qE "shot at idle (-2|-1|\+2|\+3) armed" $(UNITS)/lms_busy_break.log
	$(call unit,lms_6,-P lms_tb.FIR_TAPS=6 $(SRC)/tests/lms_tb.sv $(SRC)/rtl/lms.sv $(SRC)/rtl/monitor.sv $(SYNC) $(SRC)/rtl/cell_clock_gate.sv \
	  $(SRC)/rtl/sram_tp_512x32.sv $(SRC)/rtl/sram_sp_512x32.sv $(SRAM_TP) $(SRAM_SP) $(CELLS))

# Sign-off's own function checks on the RTL and the chip bench
function:
	signoff run signoff/dunstable.toml --only $(FUNCTION_CHECKS) --out build/signoff/function

# The flow through placement, its floorplan check and the early sign-off of the placed database
flow-place:
	$(MAKE) -j1 -C flow place check pad-spread early

# Own checks on the placed database: scan shift through every chain, no unknown control output
# after reset, utilization; each also seen failing on its bad input
checks: flow-place
	$(MAKE) -j1 -C checks scan-shift xprop utilization selftest

# The chip from a clean checkout to GDS, the project's own scripts and the whole sign-off. The
# model and the unit benches run beside the flow, and the own checks beside the sign-off. The
# router keeps cores 7 to 14 (ROUTE_CPUS in flow/config.mk), and the sign-off and own checks take
# cores 0 to 6. It keeps going past a failing step (make -k) and fails at the end if any step
# failed.
SIDE := taskset -c 0-6
SIGNOFF_RUN := flock $(CURDIR)/build/signoff.lock $(SIDE) signoff run -j 7
signoff:
	mkdir -p build
	$(MAKE) -k -j4 signoff-steps

signoff-steps: model units flow-gds own-tree own-final function-final

flow-gds: flow-place
	$(MAKE) -j1 -C flow cts spares grt route eco trim clock-eco final gds

# Clock insertion and skew on the routed database, with the flow's own extraction of it at
# slow and fast (the sign-off's SPEF), then the report on its bad inputs. A miss here fails
# make signoff at the end without holding back the checks and the sign-off. The lane pad
# spread is judged on the routed database after the sign-off (function-final).
flow-extract: flow-gds
	$(MAKE) -j1 -C flow extract

own-tree: flow-extract
	status=0; \
	$(SIDE) $(MAKE) -j1 -C flow clock-report CLOCK_DB=$(CURDIR)/build/flow/6_final.odb CLOCK_SPEF=$(CURDIR)/build/flow/6_final \
	    || status=1; \
	$(SIDE) $(MAKE) -j1 -C checks clock-report-bad || status=1; \
	exit $$status

# The checks on the placed database as CI runs them, then utilization, scan shift, the four-state
# reset and the spare table on the routed one, after the trees, the spares, the shift hold buffers,
# the ECO and the lane trim, with the spares' bad inputs, and the TopMetal2 wide-line space on the
# streamed chip
own-final: flow-gds
	status=0; \
	$(SIDE) $(MAKE) -j1 -C checks all || status=1; \
	$(SIDE) $(MAKE) -j1 -k -C checks utilization scan-shift scan-shift-spare-bad xprop-place spare-table spare-table-bad tm2-space \
	    TM2_GDS=$(CURDIR)/build/flow/6_final.gds UTIL_DB=$(CURDIR)/build/flow/6_final.odb UTIL_ROUTED=1 SCAN_DB=$(CURDIR)/build/flow/6_final.odb XPROP_STAGE=final \
	    BUILD=$(CURDIR)/build/checks/final || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run, for the commit that follows it.
# The board designer's lane table (build/flow/reports/pad_spread.rst) follows, on the routed
# database with the sign-off's own extraction, whether or not the sign-off passed. The database
# is held as signed off: a stage stamp that came in with a later commit must not rebuild it here.
SIGNOFF_FLAGS ?=
function-final: flow-gds
	status=0; $(SIGNOFF_RUN) signoff/dunstable.toml --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -j1 -C flow pad-spread SPREAD_DB=$(CURDIR)/build/flow/6_final.odb -o $(CURDIR)/build/flow/6_final.odb \
	    SPREAD_SPEF=$(CURDIR)/build/signoff/full/parasitics || status=1; \
	exit $$status

# The README's picture of the routed chip, drawn from its GDS
layout-png: flow-gds
	klayout -zz -rd gds=$(CURDIR)/build/flow/6_final.gds -rd out=$(CURDIR)/runs/layout.png -r flow/chip_png.py

clean:
	rm -rf build/units build/signoff build/flow build/checks build/views


# Hand-off views under build/views (views/Makefile), from the release database. views-docs writes
# the pinout, the data sheet and the spare-cell table into doc/ (VIEWS_RUN names the run).
VIEWS_RUN ?=
.PHONY: views views-docs
views:
	$(MAKE) -C views

views-docs:
	$(MAKE) -C views docs
	$(MAKE) -j1 -C checks spare-table SPARE_DB=$(CURDIR)/build/flow/6_final.odb SPARE_OUT=$(CURDIR)/doc/spare_cells.rst \
	    SPARE_RUN="$(VIEWS_RUN)" BUILD=$(CURDIR)/build/checks/final

# Unit benches that the light toggle, the CSR resets and the lock-in's light marker brought
include eco/units.mk eco/units2.mk eco/units3.mk
