# at-speed recorder and replay in the four-state simulator: the RTL with the bench's time unit and the memories'
# functional models, a netlist as gate-level simulation runs it, and the replay's toggle counts as SAIF
AT_SPEED_SIM = $(SIM) +define+FUNCTIONAL --timescale 1ns/1ps
AT_SPEED_GATE_SIM = $(SIM) $(SIM_GATE_OPTIONS)
at_speed_activity = --activity $(1) --activity-from 0
