# Unit benches of the light toggle and the record tied to it, read at the end of the top Makefile

# The light rule replaces the record's old start from the flagged entry
MONITOR_BREAKS := $(MONITOR_BREAKS) +break_phase=1 +break_ref=1
MONITOR_MESSAGES := $(MONITOR_MESSAGES) "record from the" "first light after the arm is flip"
comma := ,
MONITOR_RESET_BREAKS := +break_light=1
MONITOR_RESET_MESSAGES := $(subst "samples after the flagged entry","after its light$(comma) expected",$(MONITOR_RESET_MESSAGES))

# Chip sweeps of the light over MON_CLK, at 50% duty and off it (design review E1, E5)
MONITOR_FILES = $(SRC)/tests/monitor_tb.sv $(SRC)/rtl/monitor.sv $(SYNC) $(SRC)/rtl/sram_tp_512x32.sv $(SRAM_TP)
LIGHT_FILES = $(SRC)/tests/light_tb.sv $(SRC)/rtl/clock_reset.sv $(SRC)/rtl/dac_fifo.sv $(SRC)/rtl/monitor.sv $(SYNC) \
              $(SRC)/rtl/reset_sync.sv $(SRC)/rtl/cell_clock_mux.sv $(SRC)/rtl/cell_lane_gate.sv $(SRC)/rtl/sram_tp_512x32.sv \
              $(SRAM_TP) $(CELLS)

.PHONY: eco-light
eco-light:
	$(call unit,monitor_sweep_c0,$(MONITOR_FILES),+sweep=1)
	$(call unit,monitor_sweep_c,$(MONITOR_FILES),+sweep=2)
	$(call unit,monitor_duty45,$(MONITOR_FILES),+duty=45 +sweep=1)
	$(call unit,monitor_duty55,$(MONITOR_FILES),+duty=55 +sweep=1)
	$(call unit,light,$(LIGHT_FILES))
	rm -f $(UNITS)/light_break.log && $(call unit,light_break,$(LIGHT_FILES),+break_dco_reset=1 +break_dco_stop=1 \
	  +break_mon_reset=1 +break_first=1) && { echo "light checks passed planted faults"; exit 1; } \
	  || for message in "away from a DCO edge" "port A writes and the capture outstanding before the next shot" \
	    "record on the next shot's light: record on flip" "port A writes and the capture outstanding before the DCO restarted" \
	    "record after the restart: record on flip" "no acknowledge within" "first capture after the chip reset: record" \
	    "first capture after the DCO reset" "first capture after the datapath reset" "first capture after the DCO stopped" \
	    "first capture after the MON_CLK reset" "first capture after a chip reset that met the wait"; do \
	    grep -q "$$message" $(UNITS)/light_break.log || { echo "no \"$$message\" on its planted fault"; exit 1; }; done
