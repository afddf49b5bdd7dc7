# Sign-off settings shared by gesso_abi and gesso_abi_w4

[[mode]]
name = "func"
sdc = ["constraints/gesso_abi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gesso_abi.shift.sdc"]

# Our own simulation models: the kit's fakeram model ORs writes, and its fakeregfile model has other ports.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops, stitches the chains after global placement and again by clock leaf after the clock tree"

[[allow]]
what = "unread_input"
names = ["hdr_meta"]
reason = "hdr_meta bits 31:20, 47:46 and 63:56 are reserved and zero by the ingress pipeline's definition"

[[allow]]
what = "unread_input"
names = ["hdr_data[0]", "hdr_data[1]", "hdr_data[2]", "hdr_data[3]", "hdr_data[4]", "hdr_data[5]", "hdr_data[6]",
  "hdr_data[7]", "hdr_data[8]", "hdr_data[9]", "hdr_data[10]", "hdr_data[11]", "hdr_data[12]", "hdr_data[13]",
  "hdr_data[14]", "hdr_data[15]", "hdr_data[16]", "hdr_data[17]", "hdr_data[18]", "hdr_data[19]", "hdr_data[20]",
  "hdr_data[21]", "hdr_data[22]", "hdr_data[23]", "hdr_data[24]", "hdr_data[25]", "hdr_data[26]", "hdr_data[27]",
  "hdr_data[28]", "hdr_data[29]", "hdr_data[30]", "hdr_data[31]", "hdr_data[32]", "hdr_data[33]", "hdr_data[34]",
  "hdr_data[35]", "hdr_data[36]", "hdr_data[37]", "hdr_data[38]", "hdr_data[39]", "hdr_data[40]", "hdr_data[41]",
  "hdr_data[42]", "hdr_data[43]", "hdr_data[44]", "hdr_data[45]", "hdr_data[46]", "hdr_data[47]"]
reason = "bytes 0 to 5 of a frame are its destination MAC, which no check reads"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches before each falling-edge piece of a scan chain; they hold only shift data"

[[allow]]
what = "constant_output"
names = ["verdict_data[12]"]
reason = "verdict_data[12] is bit 3 of the reason code, which no code sets (0 to 6, 16 to 23 and 32)"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_pkt_n", "rst_core_n", "rst_apb_n"]
reason = "reset ports, each released through its own domain's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reset_ctrl.core_run_root", "event_queue.reader.pointer_clear"]
reason = "the core reset and the queue clear reach clk_apb and clk_core through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["apb_bridge.request_toggle", "apb_bridge.acknowledge_toggle"]
reason = "toggle handshake of the APB bridge"

[[crossing]]
scheme = "synchroniser"
from = ["event_queue.writer.write_pointer_gray", "event_queue.reader.read_pointer_gray"]
reason = "Gray-coded event queue pointers"

[[crossing]]
scheme = "qualified"
from = ["apb_bridge.held_address", "apb_bridge.held_write", "apb_bridge.held_write_data"]
reason = "held by clk_apb from the request toggle until the acknowledge returns; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_regs.access_read_data"]
reason = "held by clk_core from the access until the next request; clk_apb takes it on the synchronized acknowledge"

