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
# The unit benches read the release's sources, or with SRC the ECO's patched copy
SRC := .
SYNC := $(SRC)/rtl/sync2.sv $(wildcard $(SRC)/rtl/sync2_fall.sv)
CSR := $(SRC)/rtl/csr.sv $(wildcard $(SRC)/rtl/revision_bit.sv)
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test test-release test-eco test-eco2 test-flow model units function flow-place checks signoff signoff-steps flow-gds flow-extract own-tree own-final function-final layout-png clean \
        eco-src eco-synth eco-model eco-units eco-function eco-gds eco-own eco-function-final eco-spread-release eco-converge \
        eco-src-copy eco2-src-copy eco2-src eco2-synth eco2-model eco2-units eco2-function eco2-gds eco2-own eco2-function-final

# The test command that CI runs. Its four parts share no build folder and run side by side,
# each in order and with its output kept together. Every level gets the lock, design and bench
# checks; coverage and mutants run on the release RTL and on ECO 2's, which holds ECO 1's.
test:
	$(MAKE) -j4 --output-sync=recurse test-release test-eco test-eco2 test-flow

test-release:
	$(MAKE) -j1 model units function

test-eco:
	$(MAKE) -j1 eco-model eco-units eco-function ECO_FUNCTION_CHECKS=lock,design,bench

test-eco2:
	$(MAKE) -j1 eco2-model eco2-units eco2-function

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

units:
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

# Every level from a clean checkout to GDS, the project's own scripts and the whole sign-off.
# Steps that do not wait for each other run side by side: both ECOs' sources, models, unit benches
# and syntheses beside the release flow, and each level's sign-off and own checks beside the next
# ECO's stages. The router keeps cores 7 to 14 (ROUTE_CPUS in flow/config.mk), and the sign-off
# runs and own checks take cores 0 to 6. The sign-off runs take turns, since each one writes the
# run record as it ends. It keeps going past a failing step (make -k) and fails at the end if any
# step failed.
SIDE := taskset -c 0-6
SIGNOFF_RUN := flock $(CURDIR)/build/signoff.lock $(SIDE) signoff run -j 7
signoff:
	mkdir -p build
	$(MAKE) -k -j8 signoff-steps

signoff-steps: model units flow-gds own-tree own-final function-final eco-model eco-units eco-gds eco-own eco-function-final \
    eco-spread-release eco-converge eco2-model eco2-units eco2-gds eco2-own eco2-function-final

flow-gds: flow-place
	$(MAKE) -j1 -C flow cts grt route eco trim clock-eco final gds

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

# The checks on the placed database as CI runs them, then utilization, scan shift and the
# four-state reset on the routed one, after the trees, the shift hold buffers, the ECO and
# the lane trim
own-final: flow-gds
	status=0; \
	$(SIDE) $(MAKE) -j1 -C checks all || status=1; \
	$(SIDE) $(MAKE) -j1 -k -C checks utilization scan-shift xprop-place UTIL_DB=$(CURDIR)/build/flow/6_final.odb UTIL_ROUTED=1 \
	    SCAN_DB=$(CURDIR)/build/flow/6_final.odb XPROP_STAGE=final BUILD=$(CURDIR)/build/checks/final || status=1; \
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

# The README's picture of the routed chip, drawn from the GDS of the database that goes to chip
# assembly (release 1.4: the ECO 2 database)
layout-png: eco2-gds
	klayout -zz -rd gds=$(CURDIR)/build/eco2/eco2_final.gds -rd out=$(CURDIR)/runs/layout.png -r flow/chip_png.py

clean:
	rm -rf build/units build/signoff build/flow build/eco1 build/eco2

# ECO 1
# The release's RTL, bench, tests and model stay frozen. The ECO's change is one patch
# (eco/eco1.patch), applied here to a copy under build/eco1/src. The copy is renewed file by
# file only where its content changed, so that the stages after it keep their dates.
ECO := build/eco1
ECO_SRC := $(ECO)/src
ECO_FILES := rtl tb tests model design.json

# CI's parts call it side by side, so one copy runs at a time.
eco-src:
	mkdir -p $(ECO)
	flock $(ECO)/src.lock $(MAKE) --no-print-directory eco-src-copy

eco-src-copy:
	rm -rf $(ECO)/src.new && mkdir -p $(ECO)/src.new $(ECO_SRC)
	cp -r $(ECO_FILES) $(ECO)/src.new/
	patch -s -p1 -d $(ECO)/src.new < eco/eco1.patch
	find $(ECO)/src.new -name '*.orig' -delete
	rsync -rc --delete $(ECO)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO)/src.new
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO)/design.json

# The patched RTL through the release's own synthesis script
eco-synth: eco-src
	$(MAKE) -j1 -C flow BUILD=$(CURDIR)/$(ECO) \
	    RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))' | sed 's|build/|$(CURDIR)/build/|g')" \
	    $(CURDIR)/$(ECO)/1_synth.v

# Hand-off views under build/views (views/Makefile). Release 1.4 is release 1.3 with ECO 2, so
# they come from the ECO 2 database, with ECO 1's crossing bound in the functional SDC;
# views-release-1.3 writes release 1.3's from the ECO 1 database under build/views_1_3, and
# views-release-1.2 release 1.2's from build/flow under build/views_1_2. views-docs writes the
# pinout, the data sheet and the spare-cell table into doc/ (VIEWS_RUN names the run).
VIEWS_ECO1 = VIEWS_DB=$(CURDIR)/$(ECO)/eco1_final.odb VIEWS_GDS=$(CURDIR)/$(ECO)/eco1_final.gds FUNC_SDC_EXTRA=eco/crossings.sdc
VIEWS_ECO2 = VIEWS_DB=$(CURDIR)/build/eco2/eco2_final.odb VIEWS_GDS=$(CURDIR)/build/eco2/eco2_final.gds FUNC_SDC_EXTRA=eco/crossings.sdc
VIEWS_RUN ?=
.PHONY: views views-docs views-release-1.3 views-release-1.2
views:
	$(MAKE) -C views $(VIEWS_ECO2)

views-docs:
	$(MAKE) -C views docs $(VIEWS_ECO2)
	$(MAKE) -j1 -C checks spare-table SPARE_DB=$(CURDIR)/build/eco2/eco2_final.odb SPARE_OUT=$(CURDIR)/doc/spare_cells.rst \
	    SPARE_RUN="$(VIEWS_RUN)" BUILD=$(CURDIR)/build/eco2/checks

views-release-1.3:
	$(MAKE) -C views $(VIEWS_ECO1) VIEWS_OUT=$(CURDIR)/build/views_1_3

views-release-1.2:
	$(MAKE) -C views VIEWS_OUT=$(CURDIR)/build/views_1_2

# The patched copy's model, unit benches and the ECO level's function checks
eco-model: eco-src
	python3 -m unittest discover -s $(ECO_SRC)/model
	python3 $(ECO_SRC)/model/make_cases.py --check

eco-units: eco-src
	$(MAKE) -j1 -f Makefile -f eco/units.mk units eco-light SRC=$(ECO_SRC) UNITS=$(CURDIR)/$(ECO)/units

ECO_FUNCTION_CHECKS ?= $(FUNCTION_CHECKS)
eco-function: eco-src
	signoff run signoff/dunstable_eco1.toml --only $(ECO_FUNCTION_CHECKS) --out build/signoff/eco1_function

# ECO 1 on the release database (eco/Makefile): cones, placement, clock leaves, scan, repair,
# routing, fill, GDS and extraction
eco-gds: flow-extract eco-synth
	$(MAKE) -j1 -C eco final gds extract

# The project's own scripts on the ECO database: insertion and skew on its extraction, the
# lane window at every corner, utilization, scan shift through every chain and the four-state
# reset on the ECO's RTL, netlist and routed database
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))')
eco-own: eco-gds
	status=0; \
	$(SIDE) $(MAKE) -j1 -C eco clock-report lanes-final || status=1; \
	$(SIDE) $(MAKE) -j1 -k -C checks utilization scan-shift xprop-rtl xprop-synth xprop-place UTIL_DB=$(CURDIR)/$(ECO)/eco1_final.odb \
	    UTIL_ROUTED=1 SCAN_DB=$(CURDIR)/$(ECO)/eco1_final.odb XPROP_STAGE=eco1 XPROP_SYNTH=$(CURDIR)/$(ECO)/1_synth.v \
	    RTL_FILES="$(ECO_RTL)" BUILD=$(CURDIR)/$(ECO)/checks || status=1; \
	exit $$status

# The ECO level's sign-off, then the board's lane table from its extraction
eco-function-final: eco-gds
	status=0; $(SIGNOFF_RUN) signoff/dunstable_eco1.toml --out build/signoff/eco1_full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -j1 -C flow pad-spread BUILD=$(CURDIR)/$(ECO) SPREAD_DB=$(CURDIR)/$(ECO)/eco1_final.odb \
	    SPREAD_SPEF=$(CURDIR)/build/signoff/eco1_full/parasitics || status=1; \
	exit $$status

# The ECO's spread runs on the release 1.2 RTL: a copy of the project with the patched bench and
# only those runs, judged by the sign-off's bench check (design review E2). It prints the
# release's light-to-record spread as a figure and holds it to no limit.
RELEASE_SPREAD := $(ECO)/release_spread
eco-spread-release: eco-src
	rm -rf $(RELEASE_SPREAD) && mkdir -p $(RELEASE_SPREAD)
	cp -r rtl doc flow constraints model tests signoff design.json $(RELEASE_SPREAD)/
	cp -r $(ECO_SRC)/tb $(RELEASE_SPREAD)/
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = ["+test=spread", \
	    "+test=spread +mon_duty=45"]; open(sys.argv[1], "w").write(json.dumps(d, indent=2) + "\n")' $(RELEASE_SPREAD)/design.json
	cd $(RELEASE_SPREAD) && $(SIDE) signoff run -j 4 signoff/dunstable.toml --only bench --out $(CURDIR)/build/signoff/release_spread

# LMS convergence after the new calibration (design review E4). A further bench and model patch,
# eco/lms_converge.patch, goes on a copy of the ECO's sources, and the sign-off's bench check runs
# only that run there, since the ECO level's bench already holds its limit of twelve runs. The
# model's convergence tests run first, then eco/lms_residual.py, the model's estimate for a plant
# sampled part of a sample late. CONVERGE_ARGS=+break_align=5 puts D five samples off its
# calibration, which the run must fail (CONVERGE_NAME keeps that copy apart).
CONVERGE_NAME ?= converge
CONVERGE := $(ECO)/$(CONVERGE_NAME)
CONVERGE_ARGS ?=
eco-converge: eco-src
	rm -rf $(CONVERGE) && mkdir -p $(CONVERGE)
	cp -r $(ECO_SRC)/. $(CONVERGE)/
	cp -r doc flow constraints signoff $(CONVERGE)/
	patch -s -p1 -d $(CONVERGE) < eco/lms_converge.patch
	python3 -m unittest discover -s $(CONVERGE)/model
	python3 eco/lms_residual.py $(CONVERGE)/model
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = [sys.argv[2]]; \
	    open(sys.argv[1], "w").write(json.dumps(d, indent=2) + "\n")' $(CONVERGE)/design.json "+test=lms_converge +light_record $(CONVERGE_ARGS)"
	cd $(CONVERGE) && $(SIDE) signoff run -j 4 signoff/dunstable.toml --only bench --out $(CURDIR)/build/signoff/eco1_$(CONVERGE_NAME)

# ECO 2
# ECO 2's change is one more patch (eco/eco2.patch), applied on top of ECO 1's patched copy to a
# copy under build/eco2/src, renewed file by file as ECO 1's is.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src

eco2-src: eco-src
	mkdir -p $(ECO2)
	flock $(ECO2)/src.lock $(MAKE) --no-print-directory eco2-src-copy

eco2-src-copy:
	rm -rf $(ECO2)/src.new && mkdir -p $(ECO2)/src.new $(ECO2_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_FILES)) $(ECO2)/src.new/
	patch -s -p1 -d $(ECO2)/src.new < eco/eco2.patch
	find $(ECO2)/src.new -name '*.orig' -delete
	rsync -rc --delete $(ECO2)/src.new/ $(ECO2_SRC)/
	rm -rf $(ECO2)/src.new
	python3 eco/design_json.py $(ECO2_SRC)/design.json $(ECO2_SRC) $(ECO2)/design.json

eco2-synth: eco2-src
	$(MAKE) -j1 -C flow BUILD=$(CURDIR)/$(ECO2) \
	    RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO2)/design.json"))["files"]))' | sed 's|build/|$(CURDIR)/build/|g')" \
	    $(CURDIR)/$(ECO2)/1_synth.v

eco2-model: eco2-src
	python3 -m unittest discover -s $(ECO2_SRC)/model
	python3 $(ECO2_SRC)/model/make_cases.py --check

eco2-units: eco2-src
	$(MAKE) -j1 -f Makefile -f eco/units.mk -f eco/units2.mk units eco-light eco2-resets SRC=$(ECO2_SRC) UNITS=$(CURDIR)/$(ECO2)/units

eco2-function: eco2-src
	signoff run signoff/dunstable_eco2.toml --only $(FUNCTION_CHECKS) --out build/signoff/eco2_function

# ECO 2 on the ECO 1 database (eco/eco2.mk): tie pairs, cones, placement, repair, spares,
# routing, fill, GDS and extraction
eco2-gds: eco-gds eco2-synth
	$(MAKE) -j1 -C eco -f eco2.mk final gds extract

# The project's own scripts on the ECO 2 database: insertion and skew on its extraction, the lane
# window at every corner, the spare table, utilization, scan shift through every chain (with the
# spares' bad input) and the four-state reset on ECO 2's RTL, netlist and routed database
ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2)/design.json"))["files"]))' 2>/dev/null)
eco2-own: eco2-gds
	status=0; \
	$(SIDE) $(MAKE) -j1 -C eco -f eco2.mk clock-report lanes-final spare-table || status=1; \
	$(SIDE) $(MAKE) -j1 -k -C checks utilization scan-shift scan-shift-spare-bad spare-table-bad xprop-rtl xprop-synth xprop-place \
	    UTIL_DB=$(CURDIR)/$(ECO2)/eco2_final.odb UTIL_ROUTED=1 SCAN_DB=$(CURDIR)/$(ECO2)/eco2_final.odb XPROP_STAGE=eco2 \
	    XPROP_SYNTH=$(CURDIR)/$(ECO2)/1_synth.v RTL_FILES="$(ECO2_RTL)" BUILD=$(CURDIR)/$(ECO2)/checks || status=1; \
	exit $$status

# The ECO 2 level's sign-off, then the board's lane table from its extraction
eco2-function-final: eco2-gds
	status=0; $(SIGNOFF_RUN) signoff/dunstable_eco2.toml --out build/signoff/eco2_full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -j1 -C flow pad-spread BUILD=$(CURDIR)/$(ECO2) SPREAD_DB=$(CURDIR)/$(ECO2)/eco2_final.odb \
	    SPREAD_SPEF=$(CURDIR)/build/signoff/eco2_full/parasitics || status=1; \
	exit $$status
