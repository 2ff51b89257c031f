# Unit benches of the lock-in's light marker, the BIAS write, the shot window fit, the LMS rounding and
# the windows held off by N = 0 or H = 0, read at the end of the top Makefile

# The flag of one flip of the light moved to the other sample of its entry
MONITOR_BREAKS := $(MONITOR_BREAKS) +break_marker=1
MONITOR_MESSAGES := $(MONITOR_MESSAGES) "flagged sample"

BIAS_TRACKER_FILES = $(SRC)/tests/bias_tracker_tb.sv $(SRC)/rtl/bias_tracker.sv $(SRC)/rtl/cell_clock_gate.sv $(CELLS)
LMS_FILES = $(SRC)/tests/lms_tb.sv $(SRC)/rtl/lms.sv $(SRC)/rtl/monitor.sv $(SYNC) $(SRC)/rtl/cell_clock_gate.sv \
            $(SRC)/rtl/sram_tp_512x32.sv $(SRC)/rtl/sram_sp_512x32.sv $(SRAM_TP) $(SRAM_SP) $(CELLS)

# Copies of the RTL with one repair taken back out, as release 1.4 has it. Each run on them must
# fail with its messages.
RELEASE_FAULTS = $(UNITS)/release_faults
BIAS_WRITE_FAULT := s/ & divide_live_q//
SHOT_FIT_FAULT := s/{8'd0, bias_offset} + {1'b0, window_length_q}) <= 18'd1024/{7'd0, bias_offset} + window_length_q) <= 17'd1024/
ROUNDING_FAULT := s/6'd19 + {2'd0, lms_mu}/5'd19 + {1'b0, lms_mu}/
WINDOWS_OFF_FAULT := s/ | ~windows_on_q;/;/

.PHONY: eco3-benches
eco3-benches:
	$(call unit,bias_write,$(BIAS_TRACKER_FILES),+test=bias_write)
	$(call unit,bias_write_first,$(BIAS_TRACKER_FILES),+test=bias_write +race_offset=1)
	$(call unit,bias_shot_fit,$(BIAS_TRACKER_FILES),+test=shot_fit)
	$(call unit,bias_windows_off,$(BIAS_TRACKER_FILES),+test=windows_off)
	$(call unit,lms_rounding,$(LMS_FILES),+test=rounding)
	$(call unit,lms_rounding_6,-P lms_tb.FIR_TAPS=6 $(LMS_FILES),+test=rounding)
	rm -f $(UNITS)/bias_marker_break.log && $(call unit,bias_marker_break,$(BIAS_TRACKER_FILES),+break_marker=1) \
	  && { echo "window checks passed second-sample markers taken as first-sample ones"; exit 1; } \
	  || grep -q "set main: 12 windows differ from the model" $(UNITS)/bias_marker_break.log
	mkdir -p $(RELEASE_FAULTS)/bias_write $(RELEASE_FAULTS)/shot_fit $(RELEASE_FAULTS)/rounding $(RELEASE_FAULTS)/windows_off
	sed -e "$(BIAS_WRITE_FAULT)" $(SRC)/rtl/bias_tracker.sv > $(RELEASE_FAULTS)/bias_write/bias_tracker.sv
	! cmp -s $(SRC)/rtl/bias_tracker.sv $(RELEASE_FAULTS)/bias_write/bias_tracker.sv
	rm -f $(UNITS)/bias_write_break.log && $(call unit,bias_write_break,$(subst $(SRC)/rtl/bias_tracker.sv,$(RELEASE_FAULTS)/bias_write/bias_tracker.sv,$(BIAS_TRACKER_FILES)),+test=bias_write) \
	  && { echo "BIAS write checks passed a write that keeps a step under way"; exit 1; } \
	  || for message in "BIAS write 0 cycles after window" "BIAS write 17 cycles after window"; do \
	    grep -q "$$message" $(UNITS)/bias_write_break.log || { echo "no \"$$message\" without the step discard"; exit 1; }; done
	sed -e "$(SHOT_FIT_FAULT)" $(SRC)/rtl/bias_tracker.sv > $(RELEASE_FAULTS)/shot_fit/bias_tracker.sv
	! cmp -s $(SRC)/rtl/bias_tracker.sv $(RELEASE_FAULTS)/shot_fit/bias_tracker.sv
	rm -f $(UNITS)/bias_shot_fit_break.log && $(call unit,bias_shot_fit_break,$(subst $(SRC)/rtl/bias_tracker.sv,$(RELEASE_FAULTS)/shot_fit/bias_tracker.sv,$(BIAS_TRACKER_FILES)),+test=shot_fit) \
	  && { echo "shot window fit checks passed a 17-bit sum"; exit 1; } \
	  || for message in "first window shot at t=1022" "first window shot at t=1023"; do \
	    grep -q "$$message" $(UNITS)/bias_shot_fit_break.log || { echo "no \"$$message\" with a 17-bit sum"; exit 1; }; done
	sed -e "$(ROUNDING_FAULT)" $(SRC)/rtl/lms.sv > $(RELEASE_FAULTS)/rounding/lms.sv
	! cmp -s $(SRC)/rtl/lms.sv $(RELEASE_FAULTS)/rounding/lms.sv
	rm -f $(UNITS)/lms_rounding_break.log && $(call unit,lms_rounding_break,$(subst $(SRC)/rtl/lms.sv,$(RELEASE_FAULTS)/rounding/lms.sv,$(LMS_FILES)),+test=rounding) \
	  && { echo "rounding checks passed a 5-bit shift amount"; exit 1; } \
	  || for message in "rounding at mu 13: write" "rounding at mu 14: write" "rounding at mu 15: write"; do \
	    grep -q "$$message" $(UNITS)/lms_rounding_break.log || { echo "no \"$$message\" with a 5-bit shift amount"; exit 1; }; done \
	  && ! grep -q "rounding at mu 12: write" $(UNITS)/lms_rounding_break.log
	sed -e "$(WINDOWS_OFF_FAULT)" $(SRC)/rtl/bias_tracker.sv > $(RELEASE_FAULTS)/windows_off/bias_tracker.sv
	! cmp -s $(SRC)/rtl/bias_tracker.sv $(RELEASE_FAULTS)/windows_off/bias_tracker.sv
	rm -f $(UNITS)/bias_windows_off_break.log && $(call unit,bias_windows_off_break,$(subst $(SRC)/rtl/bias_tracker.sv,$(RELEASE_FAULTS)/windows_off/bias_tracker.sv,$(BIAS_TRACKER_FILES)),+test=windows_off) \
	  && { echo "window checks passed windows that run on while N or H is 0"; exit 1; } \
	  || for message in "windows finished while N = 0" "LOCKIN moved while N = 0" "windows finished while H = 0" \
	    "BIAS moved while H = 0" "after N went back to non-zero, before a marker" "after H went back to non-zero, before a marker"; do \
	    grep -q "$$message" $(UNITS)/bias_windows_off_break.log || { echo "no \"$$message\" while the windows run on"; exit 1; }; done
