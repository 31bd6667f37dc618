# Macros, scan, latches and crossings of seam_aligner, shared by every
# release's configuration. Each configuration defines its own modes, since
# a mode can't be defined twice and the speed grade times another period.

# The kit's macro models OR a write into the old word, so the project's own models stand in
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# Lock-up latches where a scan chain passes from clk to pclk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain that passes between clk and pclk registers needs a lock-up latch, transparent while its clock is low"

# Clock-domain crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_regs.ack_q", "u_regs.in_reset_q", "u_apb.bist_request_q", "u_bist.bist_ack"]
reason = "the APB request and acknowledge, the core's in-reset flag and the BIST request and acknowledge are levels of a four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q"]
modes = ["func", "bist"]
reason = "the core reset pin is asynchronous and only its synchronizer samples it"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1_q"]
modes = ["func", "bist"]
reason = "the APB reset pin is asynchronous and only its synchronizer samples it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write_q", "u_apb.request_wdata_q", "u_apb.request_addr_q"]
gated_by = ["u_apb.request_q"]
reason = "direction, address and write data are held while the APB request is high, and the core uses them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata_q", "u_regs.ack_error_q"]
gated_by = ["u_regs.ack_q"]
reason = "read data and error are held while the core's acknowledge is high, and the bridge takes them only after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bist.bist_result"]
gated_by = ["u_bist.bist_ack"]
reason = "the BIST result is held while the BIST acknowledge is high, and the bridge takes it only after its synchronized acknowledge"
