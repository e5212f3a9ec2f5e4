include = "signoff/rpdcch.limits.toml"
design = "design.json"

[files]
synth = "build/rpdcch/synth.v"
odb = "build/rpdcch/6_final.odb"
gds = "build/rpdcch/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped for mux-D flops and stitched into chains by the flow after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both raw resets are asynchronous pins, each synchronized in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the reset synchronizers are scan flops too, and in shift mode they still take the raw resets first"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.xfer_req_reg", "u_apb_regs.u_ack_sync.d_reg", "rst_reg"]
reason = "four-phase request and acknowledge of the APB crossing, and the core reset state seen by the APB slave"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.xfer_write_reg", "u_apb_regs.xfer_addr[*]_reg", "u_apb_regs.xfer_wdata[*]_reg", "u_apb_regs.xfer_rdata[*]_reg", "u_apb_regs.xfer_err_reg"]
reason = "held stable while the synchronized request or acknowledge qualifies them"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_rdata"]
reason = "reserved register bits read 0, and the ID constant is 0 in some of the bits they share"

[[allow]]
what = "unread_input"
names = ["apb_addr", "apb_wdata"]
reason = "accesses are word aligned, so apb_addr[1:0] is ignored, and no register has write bits above bit 20"

[[allow]]
what = "constant_output"
names = ["res_data[60]", "res_data[61]"]
reason = "bits 61:60 are reserved in both record formats and always 0"
