include = "signoff/acq_bank.limits.toml"
design = "designs/acq_bank.json"

[files]
synth = "build/acq_bank/synth/synth.v"
def = "build/acq_bank/final/final.def"
gds = "build/acq_bank/final/final.gds"

# Port budgets of the bank. Inputs come from top registers across up to
# 300 um of spine, and outputs go to top registers across the same spine;
# constraints/acq_bank_func.sdc derives the figures.
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "smp_*", "ld_*", "rec_ready"]
modes = ["func"]
input_ns = [0.0, 0.27]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rec_valid", "rec_slot*", "rec_search*", "rec_tag*", "rec_peak*", "rec_phase*", "rec_noise*", "rec_flags*"]
modes = ["func"]
output_ns = [0.0, 0.23]
load_ff = 10

# scan and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan shift at 100 MHz, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/acq_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_bank_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after placement"
