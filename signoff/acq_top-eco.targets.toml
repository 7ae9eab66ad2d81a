# Choiseul-ACQ later revision of the top: port budgets that differ from the base

# Report stream at 65% of the period, for the tracking processor's tighter input
# timing. This file comes ahead of the base limits, whose rpt_* entry would
# otherwise bind first.
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.441]
output_ns = [0.0, 0.441]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
