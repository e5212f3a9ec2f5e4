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

# POWER
# Written by scripts/power_sources.py: the chip's M8 straps feed the M7 straps where they cross.
[power]
sources.VDD = [["M7", 5.832, 10.0], ["M7", 11.232, 10.0], ["M7", 16.632, 10.0], ["M7", 22.032, 10.0], ["M7", 27.432, 10.0], ["M7", 32.832, 10.0], ["M7", 38.232, 10.0], ["M7", 43.632, 10.0], ["M7", 49.032, 10.0], ["M7", 54.432, 10.0], ["M7", 59.832, 10.0], ["M7", 65.232, 10.0], ["M7", 70.632, 10.0], ["M7", 76.032, 10.0], ["M7", 81.432, 10.0], ["M7", 86.832, 10.0], ["M7", 92.232, 10.0], ["M7", 97.632, 10.0], ["M7", 103.032, 10.0], ["M7", 108.432, 10.0], ["M7", 113.832, 10.0], ["M7", 119.232, 10.0], ["M7", 124.632, 10.0], ["M7", 130.032, 10.0], ["M7", 135.432, 10.0], ["M7", 140.832, 10.0], ["M7", 146.232, 10.0], ["M7", 151.632, 10.0], ["M7", 157.032, 10.0], ["M7", 162.432, 10.0], ["M7", 167.832, 10.0], ["M7", 173.232, 10.0], ["M7", 178.632, 10.0], ["M7", 184.032, 10.0], ["M7", 189.432, 10.0], ["M7", 194.832, 10.0], ["M7", 200.232, 10.0], ["M7", 205.632, 10.0], ["M7", 211.032, 10.0], ["M7", 216.432, 10.0], ["M7", 221.832, 10.0], ["M7", 227.232, 10.0], ["M7", 232.632, 10.0], ["M7", 5.832, 50.0], ["M7", 11.232, 50.0], ["M7", 16.632, 50.0], ["M7", 22.032, 50.0], ["M7", 27.432, 50.0], ["M7", 32.832, 50.0], ["M7", 38.232, 50.0], ["M7", 43.632, 50.0], ["M7", 49.032, 50.0], ["M7", 54.432, 50.0], ["M7", 59.832, 50.0], ["M7", 65.232, 50.0], ["M7", 70.632, 50.0], ["M7", 76.032, 50.0], ["M7", 81.432, 50.0], ["M7", 86.832, 50.0], ["M7", 92.232, 50.0], ["M7", 97.632, 50.0], ["M7", 103.032, 50.0], ["M7", 108.432, 50.0], ["M7", 113.832, 50.0], ["M7", 119.232, 50.0], ["M7", 124.632, 50.0], ["M7", 130.032, 50.0], ["M7", 135.432, 50.0], ["M7", 140.832, 50.0], ["M7", 146.232, 50.0], ["M7", 151.632, 50.0], ["M7", 157.032, 50.0], ["M7", 162.432, 50.0], ["M7", 167.832, 50.0], ["M7", 173.232, 50.0], ["M7", 178.632, 50.0], ["M7", 184.032, 50.0], ["M7", 189.432, 50.0], ["M7", 194.832, 50.0], ["M7", 200.232, 50.0], ["M7", 205.632, 50.0], ["M7", 211.032, 50.0], ["M7", 216.432, 50.0], ["M7", 221.832, 50.0], ["M7", 227.232, 50.0], ["M7", 232.632, 50.0], ["M7", 5.832, 90.0], ["M7", 11.232, 90.0], ["M7", 16.632, 90.0], ["M7", 22.032, 90.0], ["M7", 27.432, 90.0], ["M7", 32.832, 90.0], ["M7", 38.232, 90.0], ["M7", 43.632, 90.0], ["M7", 49.032, 90.0], ["M7", 54.432, 90.0], ["M7", 59.832, 90.0], ["M7", 65.232, 90.0], ["M7", 70.632, 90.0], ["M7", 76.032, 90.0], ["M7", 81.432, 90.0], ["M7", 86.832, 90.0], ["M7", 92.232, 90.0], ["M7", 97.632, 90.0], ["M7", 103.032, 90.0], ["M7", 108.432, 90.0], ["M7", 113.832, 90.0], ["M7", 119.232, 90.0], ["M7", 124.632, 90.0], ["M7", 130.032, 90.0], ["M7", 135.432, 90.0], ["M7", 140.832, 90.0], ["M7", 146.232, 90.0], ["M7", 151.632, 90.0], ["M7", 157.032, 90.0], ["M7", 162.432, 90.0], ["M7", 167.832, 90.0], ["M7", 173.232, 90.0], ["M7", 178.632, 90.0], ["M7", 184.032, 90.0], ["M7", 189.432, 90.0], ["M7", 194.832, 90.0], ["M7", 200.232, 90.0], ["M7", 205.632, 90.0], ["M7", 211.032, 90.0], ["M7", 216.432, 90.0], ["M7", 221.832, 90.0], ["M7", 227.232, 90.0], ["M7", 232.632, 90.0], ["M7", 5.832, 130.0], ["M7", 11.232, 130.0], ["M7", 16.632, 130.0], ["M7", 22.032, 130.0], ["M7", 27.432, 130.0], ["M7", 32.832, 130.0], ["M7", 38.232, 130.0], ["M7", 43.632, 130.0], ["M7", 49.032, 130.0], ["M7", 54.432, 130.0], ["M7", 59.832, 130.0], ["M7", 65.232, 130.0], ["M7", 70.632, 130.0], ["M7", 76.032, 130.0], ["M7", 81.432, 130.0], ["M7", 86.832, 130.0], ["M7", 92.232, 130.0], ["M7", 97.632, 130.0], ["M7", 103.032, 130.0], ["M7", 108.432, 130.0], ["M7", 113.832, 130.0], ["M7", 119.232, 130.0], ["M7", 124.632, 130.0], ["M7", 130.032, 130.0], ["M7", 135.432, 130.0], ["M7", 140.832, 130.0], ["M7", 146.232, 130.0], ["M7", 151.632, 130.0], ["M7", 157.032, 130.0], ["M7", 162.432, 130.0], ["M7", 167.832, 130.0], ["M7", 173.232, 130.0], ["M7", 178.632, 130.0], ["M7", 184.032, 130.0], ["M7", 189.432, 130.0], ["M7", 194.832, 130.0], ["M7", 200.232, 130.0], ["M7", 205.632, 130.0], ["M7", 211.032, 130.0], ["M7", 216.432, 130.0], ["M7", 221.832, 130.0], ["M7", 227.232, 130.0], ["M7", 232.632, 130.0]]
sources.VSS = [["M7", 5.160, 30.0], ["M7", 10.560, 30.0], ["M7", 15.960, 30.0], ["M7", 21.360, 30.0], ["M7", 26.760, 30.0], ["M7", 32.160, 30.0], ["M7", 37.560, 30.0], ["M7", 42.960, 30.0], ["M7", 48.360, 30.0], ["M7", 53.760, 30.0], ["M7", 59.160, 30.0], ["M7", 64.560, 30.0], ["M7", 69.960, 30.0], ["M7", 75.360, 30.0], ["M7", 80.760, 30.0], ["M7", 86.160, 30.0], ["M7", 91.560, 30.0], ["M7", 96.960, 30.0], ["M7", 102.360, 30.0], ["M7", 107.760, 30.0], ["M7", 113.160, 30.0], ["M7", 118.560, 30.0], ["M7", 123.960, 30.0], ["M7", 129.360, 30.0], ["M7", 134.760, 30.0], ["M7", 140.160, 30.0], ["M7", 145.560, 30.0], ["M7", 150.960, 30.0], ["M7", 156.360, 30.0], ["M7", 161.760, 30.0], ["M7", 167.160, 30.0], ["M7", 172.560, 30.0], ["M7", 177.960, 30.0], ["M7", 183.360, 30.0], ["M7", 188.760, 30.0], ["M7", 194.160, 30.0], ["M7", 199.560, 30.0], ["M7", 204.960, 30.0], ["M7", 210.360, 30.0], ["M7", 215.760, 30.0], ["M7", 221.160, 30.0], ["M7", 226.560, 30.0], ["M7", 231.960, 30.0], ["M7", 5.160, 70.0], ["M7", 10.560, 70.0], ["M7", 15.960, 70.0], ["M7", 21.360, 70.0], ["M7", 26.760, 70.0], ["M7", 32.160, 70.0], ["M7", 37.560, 70.0], ["M7", 42.960, 70.0], ["M7", 48.360, 70.0], ["M7", 53.760, 70.0], ["M7", 59.160, 70.0], ["M7", 64.560, 70.0], ["M7", 69.960, 70.0], ["M7", 75.360, 70.0], ["M7", 80.760, 70.0], ["M7", 86.160, 70.0], ["M7", 91.560, 70.0], ["M7", 96.960, 70.0], ["M7", 102.360, 70.0], ["M7", 107.760, 70.0], ["M7", 113.160, 70.0], ["M7", 118.560, 70.0], ["M7", 123.960, 70.0], ["M7", 129.360, 70.0], ["M7", 134.760, 70.0], ["M7", 140.160, 70.0], ["M7", 145.560, 70.0], ["M7", 150.960, 70.0], ["M7", 156.360, 70.0], ["M7", 161.760, 70.0], ["M7", 167.160, 70.0], ["M7", 172.560, 70.0], ["M7", 177.960, 70.0], ["M7", 183.360, 70.0], ["M7", 188.760, 70.0], ["M7", 194.160, 70.0], ["M7", 199.560, 70.0], ["M7", 204.960, 70.0], ["M7", 210.360, 70.0], ["M7", 215.760, 70.0], ["M7", 221.160, 70.0], ["M7", 226.560, 70.0], ["M7", 231.960, 70.0], ["M7", 5.160, 110.0], ["M7", 10.560, 110.0], ["M7", 15.960, 110.0], ["M7", 21.360, 110.0], ["M7", 26.760, 110.0], ["M7", 32.160, 110.0], ["M7", 37.560, 110.0], ["M7", 42.960, 110.0], ["M7", 48.360, 110.0], ["M7", 53.760, 110.0], ["M7", 59.160, 110.0], ["M7", 64.560, 110.0], ["M7", 69.960, 110.0], ["M7", 75.360, 110.0], ["M7", 80.760, 110.0], ["M7", 86.160, 110.0], ["M7", 91.560, 110.0], ["M7", 96.960, 110.0], ["M7", 102.360, 110.0], ["M7", 107.760, 110.0], ["M7", 113.160, 110.0], ["M7", 118.560, 110.0], ["M7", 123.960, 110.0], ["M7", 129.360, 110.0], ["M7", 134.760, 110.0], ["M7", 140.160, 110.0], ["M7", 145.560, 110.0], ["M7", 150.960, 110.0], ["M7", 156.360, 110.0], ["M7", 161.760, 110.0], ["M7", 167.160, 110.0], ["M7", 172.560, 110.0], ["M7", 177.960, 110.0], ["M7", 183.360, 110.0], ["M7", 188.760, 110.0], ["M7", 194.160, 110.0], ["M7", 199.560, 110.0], ["M7", 204.960, 110.0], ["M7", 210.360, 110.0], ["M7", 215.760, 110.0], ["M7", 221.160, 110.0], ["M7", 226.560, 110.0], ["M7", 231.960, 110.0], ["M7", 5.160, 150.0], ["M7", 10.560, 150.0], ["M7", 15.960, 150.0], ["M7", 21.360, 150.0], ["M7", 26.760, 150.0], ["M7", 32.160, 150.0], ["M7", 37.560, 150.0], ["M7", 42.960, 150.0], ["M7", 48.360, 150.0], ["M7", 53.760, 150.0], ["M7", 59.160, 150.0], ["M7", 64.560, 150.0], ["M7", 69.960, 150.0], ["M7", 75.360, 150.0], ["M7", 80.760, 150.0], ["M7", 86.160, 150.0], ["M7", 91.560, 150.0], ["M7", 96.960, 150.0], ["M7", 102.360, 150.0], ["M7", 107.760, 150.0], ["M7", 113.160, 150.0], ["M7", 118.560, 150.0], ["M7", 123.960, 150.0], ["M7", 129.360, 150.0], ["M7", 134.760, 150.0], ["M7", 140.160, 150.0], ["M7", 145.560, 150.0], ["M7", 150.960, 150.0], ["M7", 156.360, 150.0], ["M7", 161.760, 150.0], ["M7", 167.160, 150.0], ["M7", 172.560, 150.0], ["M7", 177.960, 150.0], ["M7", 183.360, 150.0], ["M7", 188.760, 150.0], ["M7", 194.160, 150.0], ["M7", 199.560, 150.0], ["M7", 204.960, 150.0], ["M7", 210.360, 150.0], ["M7", 215.760, 150.0], ["M7", 221.160, 150.0], ["M7", 226.560, 150.0], ["M7", 231.960, 150.0]]
