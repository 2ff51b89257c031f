# Bad input for the four-state reset check: lane A's clock toggle register loses its reset
/lane_a_toggle_q <= 1'b0;/d
