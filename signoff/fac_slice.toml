include = "signoff/fac_slice.limits.toml"
design = "design.json"

# The flat layout holds 62,000 cells on 6.3 mm2, so every tool gets three
# times its usual time
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/fac_slice/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fac_slice/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fac_slice/base/6_final.gds"

# bitmap, live and record memories; the bench's model plants a stuck bit for the BIST failure run
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_model.sv"]

# Modes in the order of the plan. The constraints switch on SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/fac_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fac_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fac_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fac_slice.sdc"]

# Ports that the specification gives no budget in a mode. Each is allowed
# 1 ns outside the block, so that every port keeps a bound in every mode.
[[timing.port]]
name = "bist_done"
output_ns = [0.0, 1.0]

[[timing.port]]
name = "bist_fail"
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "lane*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "live*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "bulk*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "rec*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan flops and chains, which the flow adds to the RTL's ports
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

# Bypass selects of the staggered group clocks
[[allow]]
what = "latch"
names = ["*u_select_latch1", "*u_select_latch3"]
reason = "each holds the delay bypass select of a staggered scan group and opens only while both inputs of its clock mux are low"

# Lockup latches where a scan chain crosses between shift groups
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "each lockup latch holds the bit of a chain that crosses from one shift group to the next, transparent while the launching group's clock is low"

# Bit 29 of a lane word, which every lane word type ignores
[[allow]]
what = "unread_input"
names = ["lane0_data[29]", "lane1_data[29]"]
reason = "bit 29 of a lane word is ignored by every word type of the interface, so the lane receivers never read it"

# Reset pin
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pin, released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses reset_sync, so rst_n reaches every register directly. The tester holds rst_n high while scan_clk runs."

[power]
workload = "test=workload"
from_ns = "unload_start_ns"
to_ns = "unload_end_ns"
# Chip taps on the TopMetal2 ring: one at each tenth of the core width, on the
# ring's centre line, north and south in turn
sources.VDD = [["TopMetal2", 316.13, 2283.32], ["TopMetal2", 827.42, 22.48], ["TopMetal2", 1338.72, 2283.32], ["TopMetal2", 1850.02, 22.48], ["TopMetal2", 2361.31, 2283.32]]
sources.VSS = [["TopMetal2", 316.13, 46.48], ["TopMetal2", 827.42, 2259.32], ["TopMetal2", 1338.72, 46.48], ["TopMetal2", 1850.02, 2259.32], ["TopMetal2", 2361.31, 46.48]]
