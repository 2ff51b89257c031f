# Unit benches of the CSR resets in pairs, read at the end of the top Makefile

# CSR resets in pairs and all three together over the DAC FIFO and monitor crossings
CSR_RESET_FILES = $(SRC)/tests/csr_reset_tb.sv $(SRC)/rtl/clock_reset.sv $(SRC)/rtl/dac_fifo.sv $(SRC)/rtl/monitor.sv $(SYNC) \
                  $(SRC)/rtl/reset_sync.sv $(SRC)/rtl/cell_clock_mux.sv $(SRC)/rtl/cell_lane_gate.sv $(SRC)/rtl/sram_tp_512x32.sv \
                  $(SRAM_TP) $(CELLS)

# Planted faults of the bench and the messages that each must print
CSR_RESET_BREAKS := +break_pointer=1 +break_alive=1 +break_read=1 +break_credit=1 +break_count=1 +break_entry=1 \
    +break_ready=1 +break_gray=1 +break_mon_ready=1 +break_fifo=1 +break_pop=1 +break_hold=1 +break_pair=1 +break_gap=1 \
    +break_stale=1 +break_marker=1 +break_handshake=1 +break_drop=1 +break_ack=1 +break_capture=1 +break_light=1 \
    +break_flip=1 +break_stuck=1 +break_arm=1 +break_cover=1
CSR_RESET_MESSAGES := "DAC FIFO not empty at the" "credit returned" "fifo_ready high while" "DAC FIFO underrun with" \
    "adds up to" "write into a full FIFO" "from a DCO edge inside the reset" "with no pair issued since the reset" \
    "before fifo_ready" "expected pair" "DAC FIFO write Gray pointer stepped" "DAC FIFO read Gray pointer stepped" \
    "pairs on the lanes in 150 core cycles" "1000 core cycles after the last release" \
    "light flipped away from a DCO edge" "flips of the light" "mon_ready high" "MON side not clear at its release" \
    "monitor FIFO not empty at mon_ready" "while the MON side is in reset" "is not one rising and the next falling" \
    "with samples missing" "not the first pair taken" "monitor entries in 100 core cycles" \
    "monitor FIFO write Gray pointer stepped" "monitor FIFO read Gray pointer stepped" "without a shot" \
    "has no flagged entry" "acknowledge without an open arm" "after the MON_CLK reset met it" "capture_done and" \
    "which a reset met" "dropped without a reset" "with no capture armed" "after the MON_CLK reset met capture" \
    "port A writes" "port A write 100 of capture" "word 0 starts with the" "the first after its arm is flip" \
    "still outstanding" "did not arm" "met that state"

# A copy of clock_reset in which each RESET bit acts only while it is the only one set. The single
# reset benches pass on it.
ONE_HOT = $(UNITS)/one_hot
ONE_HOT_MESSAGES := "fifo_ready high while" "mon_ready high" "from a DCO edge inside the reset" \
    "after the MON_CLK reset met it"

.PHONY: eco2-resets
eco2-resets:
	$(call unit,csr_reset,$(CSR_RESET_FILES),+seed=1)
	$(call unit,csr_reset_seed2,$(CSR_RESET_FILES),+seed=2)
	rm -f $(UNITS)/csr_reset_break.log && $(call unit,csr_reset_break,$(CSR_RESET_FILES),+seed=1 +rounds=1 $(CSR_RESET_BREAKS)) \
	  && { echo "CSR reset checks passed planted faults"; exit 1; } \
	  || for message in $(CSR_RESET_MESSAGES); do \
	    grep -q "$$message" $(UNITS)/csr_reset_break.log || { echo "no \"$$message\" on its planted fault"; exit 1; }; done
	mkdir -p $(ONE_HOT) && sed -f $(SRC)/tests/cases/csr_reset_one_hot.sed $(SRC)/rtl/clock_reset.sv > $(ONE_HOT)/clock_reset.sv
	! cmp -s $(SRC)/rtl/clock_reset.sv $(ONE_HOT)/clock_reset.sv
	rm -f $(UNITS)/csr_reset_one_hot.log && $(call unit,csr_reset_one_hot,$(subst $(SRC)/rtl/clock_reset.sv,$(ONE_HOT)/clock_reset.sv,$(CSR_RESET_FILES)),+seed=1 +rounds=1) \
	  && { echo "CSR reset checks passed a RESET decode that drops every pair"; exit 1; } \
	  || for message in $(ONE_HOT_MESSAGES); do \
	    grep -q "$$message" $(UNITS)/csr_reset_one_hot.log || { echo "no \"$$message\" on the one-hot decode"; exit 1; }; done
