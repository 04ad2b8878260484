# Live stream held idle
#
# Tie the D input of the flop that drives live_valid (queue_valid[0] of the
# live path) low, so that live_valid stays low and known after reset. The
# synthesis and the final netlist both name the flop queue_valid[0]. The
# script applies this to a copy of the netlist, and the reset X check must
# then fail on live_data, which takes no sample in bist_mode 0.
/ [^ ]*queue_valid\[0\]\$_DFF_PN0_ /,/);/s/\.D([^)]*)/.D(1'b0)/
