include = ["signoff/acq_top.limits.toml", "signoff/acq_top.bumps.toml"]
design = "designs/acq_top.json"

[files]
synth = "build/acq_top/synth/synth.v"
def = "build/acq_top/final/final.def"
gds = "build/acq_top/final/final.gds"

# the hardened bank, placed eight times
[[macro]]
name = "acq_bank"
lef = "build/acq_bank/views/acq_bank.lef"
gds = "build/acq_bank/final/final.gds"
lib = { slow = "build/acq_bank/views/acq_bank_slow.lib", typical = "build/acq_bank/views/acq_bank_typical.lib", fast = "build/acq_bank/views/acq_bank_fast.lib" }

# memories inside the bank
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/acq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after placement"

# AHB-Lite inputs that the slave does not decode
[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "htrans[0]", "hburst", "hprot"]
reason = "only haddr[11:0] and htrans[1] are decoded, and hburst and hprot are accepted and ignored"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_command_queue.write_pointer_gray", "u_command_queue.read_pointer_gray", "u_command_queue.write_released", "u_command_queue.read_released", "u_reply_queue.write_pointer_gray", "u_reply_queue.read_pointer_gray", "u_reply_queue.write_released", "u_reply_queue.read_released"]
reason = "the queues' Gray pointers and each half's released flag, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_command_queue.storage", "u_reply_queue.storage"]
reason = "queue words, written before the pointer that announces them and read only under the synchronized pointer"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously and released through the reset synchronizers of the core and of each queue half"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_command_queue.u_read_reset_sync.release_pipe", "u_reply_queue.u_write_reset_sync.release_pipe"]
reason = "resets the core half of both queues through their reset synchronizers, as core_rst_n does"

# scan inputs in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_bank[*].u_bank.scan_in"]
modes = ["func"]
reason = "the banks' chains take scan_in only while scan_en is 1, in the shift mode; in the functional mode scan_en is 0 and the port is held by the tester, so its false path into each bank carries no data"

# code that no input reaches, left out of coverage
[[coverage.exclude]]
module = "acq_scheduler"
text = ["default: begin"]
reason = "the command phase holds only the five codes that the case lists, so its default arm is never taken"
