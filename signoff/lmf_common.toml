# LMF slice sign-off settings of both speed grades

# SRAM views are the kit's; the simulation models are the project's own
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; scan_out is tied low in the RTL"

# Port environment of the card: a BUFx4 drives every input, 10 fF loads every output
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports: budgeted in shift mode here, and in func mode by each grade once stitched
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Register port handshake between clk_reg and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.ack_level", "u_regs.core_busy"]
reason = "request, acknowledge and core-busy levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_reg_n"]
reason = "asynchronous reset pins, each through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_write", "u_regs.command_address", "u_regs.command_wdata"]
reason = "held while the request level is up; the core reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold", "u_regs.err_hold"]
reason = "held while the acknowledge level is up; clk_reg loads them only behind the synchronized acknowledge"

# Fixed AXI fields: every burst is INCR of 32-byte beats, writes are single full beats on ID 0
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_wlast",
         "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "AXI fields that the interface fixes: ARSIZE and AWSIZE 5, INCR bursts, AWID 0, single-beat writes with full strobes, ARLEN at most 2"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "every write uses ID 0, so B responses are taken in order and BID carries nothing"

[[allow]]
what = "constant_output"
names = [
    "match_data[87]", "match_data[88]", "match_data[89]", "match_data[90]", "match_data[91]", "match_data[92]",
    "match_data[93]", "match_data[94]", "match_data[95]", "match_data[96]", "match_data[97]", "match_data[98]",
    "match_data[99]", "match_data[100]", "match_data[101]", "match_data[102]", "match_data[103]", "match_data[104]",
    "match_data[105]", "match_data[106]", "match_data[107]", "match_data[108]", "match_data[109]", "match_data[110]",
    "match_data[111]", "match_data[112]", "match_data[113]", "match_data[114]", "match_data[115]", "match_data[116]",
    "match_data[117]", "match_data[118]", "match_data[119]", "match_data[120]", "match_data[121]", "match_data[122]",
    "match_data[123]", "match_data[124]", "match_data[125]", "match_data[126]", "match_data[127]",
]
reason = "record bits 127 to 87 are reserved and always zero"
