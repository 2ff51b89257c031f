# Registers whose state encoding can differ between the release netlist and the ECO's
# One name pattern a line (* matches anything), then the reason. Every register or macro
# pin that reads one of them is taken as changed, since equal names need not mean equal codes.
u_core.u_monitor.capture_state_q*  Yosys recodes the capture state machine one-hot, and ECO 1 adds the LIGHT state
