#!/bin/bash
# Bank constraints with the record outputs' budgets left out and one input
# delay on a port that does not exist: break_constraints.sh OUTPUT
set -euo pipefail
mkdir -p "$(dirname "$1")"
grep -v 'set_output_delay .* \$bank_outputs' constraints/acq_bank_func.sdc > "$1"
echo 'set_input_delay 50 -clock [get_clocks core_clk] [get_ports no_such_port]' >> "$1"
