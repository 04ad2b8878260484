# Lane 0 without reset, final netlist
#
# Tie the reset pin of every scan flop of lane 0 high, as if the reset net of
# the lane had been left unconnected. The final netlist is flat, so the flops
# are found by their lane0/ prefix. The script applies this to a copy of the
# netlist, and the reset X check must then fail on lane0_ready.
/^ *sg13g2_sdfrbpq_[12] \\lane0\//,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
