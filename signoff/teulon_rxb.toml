include = ["signoff/teulon_rxb.limits.toml", "signoff/teulon_rxb.$workload.toml", "signoff/teulon_rxb.bumps.toml"]
name = "teulon_rxb$tag"
design = "designs/teulon_rxb.json"
patience = 4

# views: the partition's final views, or views_placed before it is routed
# workload: full (default) or shift for power, run with -D workload=shift -D tag=-shift
[vars]
views = "views"
workload = "full"
tag = ""

[files]
synth = "build/teulon_rxb/synth.v"
odb = "build/teulon_rxb/final.odb"
gds = "build/teulon_rxb/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/teulon_rxb.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/teulon_rxb.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teulon_rxb.shift.sdc"]

# hardened partition and memories
[[macro]]
name = "rxb_part"
lef = "build/rxb_part/$views/rxb_part.lef"
gds = "build/rxb_part/final.gds"
lib = { slow = "build/rxb_part/$views/rxb_part_slow.lib", typical = "build/rxb_part/$views/rxb_part_typical.lib", fast = "build/rxb_part/$views/rxb_part_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# structure
[[allow]]
what = "latch"
names = ["top_scan_lockup*"]
reason = "the top's chain segments end in lockup latches, open while the clock is low, so that the next segment on an earlier shift phase takes the last bit a half cycle later"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and its bits [1:0] are ignored (Interface, Register port)"

# clock domain crossings: the register port's four-phase handshake between
# reg_clk and clk (Interface, Register port), the two raw resets, and the
# test frame's links into the register port's reg_clk registers
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each raw reset enters a reset synchronizer of its own clock (u_clock_ctrl.u_reset_sync, u_regport.u_reg_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_hold", "u_regport.core_ack"]
reason = "the request level into clk and the acknowledge level back into reg_clk, each through a two-flop synchronizer (u_req_sync, u_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_regport.req_we", "u_regport.req_addr", "u_regport.req_wdata"]
reason = "the request fields are loaded before req_hold rises and held until the acknowledge returns; the core side reads them only once req_hold has crossed through u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_rdata", "u_regport.core_err"]
reason = "the core's answer is held under core_ack until the request falls; the register side takes it only once core_ack has crossed through u_ack_sync"

[[crossing]]
scheme = "static"
from = ["u_clock_ctrl.scan_enable"]
reason = "the scan enable register is low from the first cycle while test_mode is low (an assertion in the clock controller holds this), so the scan enable pins of the register port's reg_clk flops never change in functional use"

[[crossing]]
scheme = "other"
from = ["top_scan_lockup0_1", "top_scan_lockup0_2"]
reason = "scan links of the top's chain segment into the register port's reg_clk flops; their SI pins are read only while the scan enable is high, which is only in test mode, where the shift clock clocks both sides"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# port budgets that the locked limits leave open
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "ecr*_ready"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["rx*", "ufc*", "out*", "ecr*", "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_err", "scan_in*", "scan_out*"]
modes = ["capture", "shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
