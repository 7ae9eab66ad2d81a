# Command lines of the project's own checks: the reset check and the scan
# shift in poppy, the netlists, estimates and flat timing in laypnr. The
# scripts take these as environment variables and name no tool themselves.

OWN_CHECKS := $(BUILD)/own_checks
CHECK_LAYPNR := $(shell command -v laypnr) -threads 4 -exit
CHECK_POPPY := $(shell command -v poppy) sim --threads 4 --seed 1

# Poppy runs in four states by default. The kit's cell models run with
# their specify blocks off, as zero-delay logic.
check_env = OWN_CHECKS=$(OWN_CHECKS) \
  RESET_X_SIM="$(CHECK_POPPY) --top acq_reset_x_tb" \
  SCAN_SIM="$(CHECK_POPPY) --top acq_scan_shift_tb -nospecify" \
  SCAN_PNR="$(CHECK_LAYPNR)" FLAT_PNR="$(CHECK_LAYPNR)" FLAT_STA="$(CHECK_LAYPNR)"

.PHONY: own-checks check-reset-x check-scan check-flat own-checks-broken

# what make signoff runs after the sign-off of both levels
PROJECT_CHECKS = own-checks gate-bank gate-top gating-bank gating-top gating-broken record-queue-broken queue-reset-broken read-reset-broken check-latency check-latency-gates equiv-top-final

check-reset-x:
	$(check_env) scripts/reset_x.sh

check-scan:
	$(check_env) scripts/scan_shift.sh

check-flat:
	$(check_env) scripts/flat_timing.sh

# every check runs, and the target fails if any of them failed
own-checks:
	@status=0; \
	for check in reset_x scan_shift flat_timing; do \
	  $(check_env) scripts/$$check.sh || status=1; \
	done; \
	exit $$status

# Each check on its broken input must end with a failed check (exit 1),
# neither a pass nor a run that could not start.
own-checks-broken:
	@status=0; \
	for check in reset_x scan_shift flat_timing; do \
	  result=0; \
	  $(check_env) scripts/$$check.sh --broken || result=$$?; \
	  if [ $$result -eq 1 ]; then \
	    echo "PASS $$check rejects its broken input"; \
	  else \
	    echo "FAIL $$check on its broken input ended with status $$result"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Gate on the layout flow's own results of each level: laypnr writes the
# findings of the final database, and the gate fails on any that
# signoff/pending does not list.
GATE_CPUS ?= 4-6
GATE_THREADS ?= 3
GATE_LAYPNR := $(shell command -v laypnr) -threads $(GATE_THREADS) -exit
GATE_CASES := tests/cases/flow_gate
GATE_BROKEN := unlisted_drc missing_check failed_check miscounted listed_unconstrained

# $(call flow_checks,LEVEL_DIR,LEVEL,ENV,DRC_REPORT,ROUTE_INPUT,INPUTS)
flow_checks = $(STAMP) -l $(1)/logs/flow_checks.log $(1)/stamps/flow_checks $(1)/final/final.odb \
  $(1)/final/final.spef $(4) $(6) scripts/flow_checks.tcl flow/$(2)/settings.tcl $(FLOW_COMMON) -- \
  env $(3) CHECK_LEVEL=$(2) DRC_REPORT=$(4) ROUTE_INPUT=$(5) \
  taskset -c $(GATE_CPUS) $(GATE_LAYPNR) scripts/flow_checks.tcl

# $(call flow_gate,LEVEL_DIR)
flow_gate = $(STAMP) $(1)/stamps/flow_gate $(1)/flow_checks.txt signoff/pending scripts/flow_gate.py -- \
  python3 scripts/flow_gate.py $(1)/flow_checks.txt signoff/pending

.PHONY: gate-bank gate-top gate-broken gate-checks-broken

# The router's last report is the route stage's at the bank and the final
# stage's fresh check at the top.
BANK_GATE_INPUTS = $(BANK_SDC) $(BANK_SHIFT_SDC) $(SDC_SOURCES)
TOP_GATE_INPUTS = $(wildcard constraints/acq_top_*.sdc) $(SDC_SOURCES) $(BANK_LEF) $(BANK_SLOW) $(BANK_FAST)

gate-bank: final-bank
	$(call flow_checks,$(BANK_DIR),bank,$(bank_env),$(BANK_DIR)/5_route_drc.rpt,$(BANK_DIR)/4_groute.odb,$(BANK_GATE_INPUTS))
	$(call flow_gate,$(BANK_DIR))

gate-top: final-top
	$(call flow_checks,$(TOP_DIR),top,$(top_env),$(TOP_DIR)/final_drc.rpt,$(TOP_DIR)/5_route.odb,$(TOP_GATE_INPUTS))
	$(call flow_gate,$(TOP_DIR))

# The gate must reject each broken result file (exit 1) and pass the one
# whose findings are all listed.
gate-broken:
	@status=0; \
	for case in $(GATE_BROKEN); do \
	  result=0; \
	  python3 scripts/flow_gate.py $(GATE_CASES)/$$case.txt $(GATE_CASES)/pending | sed 's/^/    /' || result=$$?; \
	  if [ $$result -eq 1 ]; then \
	    echo "PASS the gate rejects $$case"; \
	  else \
	    echo "FAIL the gate on $$case ended with status $$result"; \
	    status=1; \
	  fi; \
	done; \
	result=0; \
	python3 scripts/flow_gate.py $(GATE_CASES)/listed.txt $(GATE_CASES)/pending | sed 's/^/    /' || result=$$?; \
	if [ $$result -eq 0 ]; then \
	  echo "PASS the gate accepts listed"; \
	else \
	  echo "FAIL the gate on listed ended with status $$result"; \
	  status=1; \
	fi; \
	exit $$status

# The bank's final database under broken constraints (tests/cases/flow_gate)
# must give unconstrained record outputs and a constraint that matches
# nothing, and the gate must reject them.
GATE_BROKEN_DIR = $(BANK_DIR)/gate_broken
gate-checks-broken: final-bank
	tests/cases/flow_gate/break_constraints.sh $(GATE_BROKEN_DIR)/func.sdc
	env $(bank_env) SDC_FILE=$(GATE_BROKEN_DIR)/func.sdc CHECK_OUTPUT=$(GATE_BROKEN_DIR)/flow_checks.txt \
	  CHECK_LEVEL=bank DRC_REPORT=$(BANK_DIR)/5_route_drc.rpt ROUTE_INPUT=$(BANK_DIR)/4_groute.odb \
	  taskset -c $(GATE_CPUS) $(GATE_LAYPNR) scripts/flow_checks.tcl > $(GATE_BROKEN_DIR)/flow_checks.log 2>&1
	@result=0; \
	python3 scripts/flow_gate.py $(GATE_BROKEN_DIR)/flow_checks.txt signoff/pending > $(GATE_BROKEN_DIR)/gate.log || result=$$?; \
	sed 's/^/    /' $(GATE_BROKEN_DIR)/gate.log; \
	if [ $$result -eq 1 ] && grep -q '^NEW .*[.]unconstrained[.]func[.]rec_' $(GATE_BROKEN_DIR)/gate.log \
	  && grep -q '^NEW .*[.]sdc[.]func[.]' $(GATE_BROKEN_DIR)/gate.log; then \
	  echo "PASS the gate rejects the bank under broken constraints"; \
	else \
	  echo "FAIL the gate on the bank under broken constraints ended with status $$result"; \
	  exit 1; \
	fi

# Clock gating of each level's synthesized netlist. Every free register
# group of 8 bits or more must match a row of the level's reason files, and
# every row must match a free group.
GATING_CASES := tests/cases/gating
GATING_BROKEN := broken untraced unparsed missing

# $(call gating,SYNTH_DIR,LEVEL,REASON_FILES)
gating = $(STAMP) $(1)/gating.stamp $(1)/synth.v $(1)/registers.tsv $(3) scripts/gating_report.py -- \
  python3 scripts/gating_report.py --level $(2) --netlist $(1)/synth.v --record $(1)/registers.tsv \
    $(addprefix --reasons ,$(3)) --out $(1)/gating.txt --flops $(1)/gating_flops.tsv

.PHONY: gating-bank gating-top gating-eco gating-broken

gating-bank: synth-bank
	$(call gating,$(BANK_SYNTH),acq_bank,designs/acq_bank.free.tsv)

gating-top: synth-top
	$(call gating,$(TOP_SYNTH),acq_top,designs/acq_top.free.tsv)

gating-eco: synth-top-eco
	$(call gating,$(ECO)/synth,acq_top-eco,designs/acq_top.free.tsv designs/acq_top-eco.free.tsv)

ECO_CHECKS += gating-eco

# Each broken case must fail (exit 1) with exactly the faults of its .faults
# file, and the tiny level with all its reasons must pass.
gating-broken:
	@mkdir -p $(OWN_CHECKS)/gating; status=0; \
	for case in $(GATING_BROKEN); do \
	  report=$(OWN_CHECKS)/gating/$$case.txt; result=0; \
	  python3 scripts/gating_report.py --level $$case $$(cat $(GATING_CASES)/$$case.args) --out $$report \
	    > /dev/null 2>&1 || result=$$?; \
	  { grep '^FAULT' $$report || true; } | sed 's/^/    /'; \
	  if [ $$result -eq 1 ] && { grep '^FAULT' $$report || true; } | diff -q $(GATING_CASES)/$$case.faults - > /dev/null; then \
	    echo "PASS the gating measure rejects $$case"; \
	  else \
	    echo "FAIL the gating measure on $$case ended with status $$result and other faults than $$case.faults"; \
	    status=1; \
	  fi; \
	done; \
	result=0; \
	python3 scripts/gating_report.py --level tiny $$(cat $(GATING_CASES)/tiny.args) \
	  --out $(OWN_CHECKS)/gating/tiny.txt > /dev/null 2>&1 || result=$$?; \
	if [ $$result -eq 0 ] && grep -q '^GATING PASS tiny$$' $(OWN_CHECKS)/gating/tiny.txt; then \
	  echo "PASS the gating measure accepts tiny"; \
	else \
	  echo "FAIL the gating measure on tiny ended with status $$result"; \
	  status=1; \
	fi; \
	exit $$status

# Sample latency from the pins to each bank's segment buffer: the bench's
# latency monitor (tb/sample_latency.py) in poppy and Verilator on the RTL,
# and in poppy on the routed netlists of the bank and the top. A revision
# with another figure sets SAMPLE_LATENCY.
SAMPLE_LATENCY ?= 4
LATENCY_CPUS ?= 0-2
LATENCY_OUT := $(OWN_CHECKS)/sample_latency
LATENCY_CASES := tests/cases/sample_latency
latency_env = SAMPLE_LATENCY=$(SAMPLE_LATENCY) \
  LATENCY_SIM="$(shell command -v poppy) sim --threads 3 --seed 1 --top acq_tb -nospecify" \
  LATENCY_VERILATOR="verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j 3 --output-groups 3 --output-split-cfuncs 1000 --top-module acq_tb"

.PHONY: check-latency check-latency-gates latency-broken

check-latency:
	$(latency_env) taskset -c $(LATENCY_CPUS) tb/sample_latency.py --out $(LATENCY_OUT) rtl verilator

check-latency-gates:
	$(latency_env) taskset -c $(LATENCY_CPUS) tb/sample_latency.py --out $(LATENCY_OUT) --tests samples bank top

# Each broken copy of the RTL must fail the check (exit 1) with the
# monitor's own message: a sample 5 cycles late, and entries that hold the
# value of the cycle before their sample.
latency-broken:
	@status=0; \
	for case in "extra_stage:takes 5 cycles for sample" "late_values:entry [0-9]* holds .* after the write of sample"; do \
	  name=$${case%%:*}; out=$(LATENCY_OUT)/broken/$$name; result=0; rm -rf $$out; \
	  $(LATENCY_CASES)/broken_copy.sh $$name $$out || result=$$?; \
	  [ $$result -ne 0 ] || $(latency_env) taskset -c $(LATENCY_CPUS) tb/sample_latency.py \
	    --out $$out --rtl $$out/rtl --tests samples rtl > $$out/check.log 2>&1 || result=$$?; \
	  [ ! -f $$out/check.log ] || sed 's/^/    /' $$out/check.log; \
	  if [ $$result -eq 1 ] && grep -q "^SAMPLE LATENCY FAIL .*: bank [0-7] $${case#*:}" $$out/rtl/samples.log; then \
	    echo "PASS the latency check rejects $$name"; \
	  else \
	    echo "FAIL the latency check on $$name ended with status $$result"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The record stage's assertion in its own bench (tests/cases/record_queue),
# in poppy and in Verilator: with the top's service every record is taken and
# nothing fires, and with rec_ready held low the second push must stop the
# run with the assertion's message.
RECORD_CPUS ?= 4-6
RECORD_OUT := $(OWN_CHECKS)/record_queue
RECORD_FILES := rtl/acq_pkg.sv rtl/lib/acq_clock_gate.sv models/ICGx2_ASAP7_75t_L.sv \
  rtl/bank/acq_record_queue.sv tests/cases/record_queue/acq_record_queue_tb.sv

.PHONY: record-queue-broken

record-queue-broken:
	@rm -rf $(RECORD_OUT); mkdir -p $(RECORD_OUT); status=0; \
	taskset -c $(RECORD_CPUS) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
	  --Mdir $(RECORD_OUT)/obj --top-module acq_record_queue_tb -o bench $(RECORD_FILES) > $(RECORD_OUT)/build.log 2>&1 || status=1; \
	for run in poppy:served poppy:held verilator:served verilator:held; do \
	  simulator=$${run%%:*}; case=$${run#*:}; log=$(RECORD_OUT)/$$simulator.$$case.log; result=0; \
	  if [ $$simulator = poppy ]; then \
	    taskset -c $(RECORD_CPUS) $(shell command -v poppy) sim --threads 1 --seed 1 --top acq_record_queue_tb \
	      +case=$$case $(RECORD_FILES) > $$log 2>&1 || result=$$?; \
	  else \
	    $(RECORD_OUT)/obj/bench +case=$$case > $$log 2>&1 || result=$$?; \
	  fi; \
	  fired=0; grep -q 'record pushed while the head waits' $$log && fired=1; \
	  if [ $$case = served ] && [ $$result -eq 0 ] && [ $$fired -eq 0 ] && grep -q '^RECORD PASS served' $$log; then \
	    echo "PASS $$simulator takes every served record without the assertion"; \
	  elif [ $$case = held ] && [ $$result -ne 0 ] && [ $$fired -eq 1 ]; then \
	    echo "PASS $$simulator stops the held run on the assertion"; \
	  else \
	    echo "FAIL $$simulator on $$case ended with status $$result (see $$log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# A bench run on the RTL with the two-clock queue replaced by an earlier one
# from tests/cases must end with BENCH FAIL on the fault that the earlier
# queue gives: $(call bench_rejects,RUN,QUEUE FILE,FIRST FAULT REGEX,WHAT)
bench_rejects = mkdir -p $(OWN_CHECKS)/$(1); result=0; \
	$(call simulate,$(OWN_CHECKS)/$(1)/unmended.log,$(subst rtl/top/acq_async_fifo.sv,$(2),$(TOP_FILES)) \
	  $(wildcard models/*.sv) $(call bench_files,acq_top),+test=$(1)) || result=$$?; \
	{ grep '^BENCH' $(OWN_CHECKS)/$(1)/unmended.log || true; } | sed 's/^/    /'; \
	if [ $$result -eq 0 ] && grep -q '^BENCH FAIL [0-9]* faults, the first: $(3)' $(OWN_CHECKS)/$(1)/unmended.log; then \
	  echo "PASS the $(1) run rejects $(4)"; \
	else \
	  echo "FAIL the $(1) run on $(4) ended with status $$result (see $(OWN_CHECKS)/$(1)/unmended.log)"; \
	  exit 1; \
	fi

.PHONY: queue-reset-broken read-reset-broken

# The queue_reset run, with the queue from before its reset gating
# (tests/cases/queue_reset): the first fault must be a write that waited
# through a core reset and completed OKAY at the third hclk edge after
# core_rst_n fell.
queue-reset-broken:
	@$(call bench_rejects,queue_reset,tests/cases/queue_reset/acq_async_fifo_unmended.sv,.* write waiting at core reset [0-9]* ended OKAY at hclk edge 3 after core_rst_n fell,the queue without reset gating)

# The read_reset run, with the queue patched so that its entries load while
# their write half is in reset (tests/cases/read_reset): the first fault must be a read
# that waited through a core reset and ended OKAY with 0 at the third hclk
# edge after core_rst_n fell.
READ_RESET_QUEUE := $(OWN_CHECKS)/read_reset/acq_async_fifo.sv
read-reset-broken:
	@mkdir -p $(OWN_CHECKS)/read_reset
	patch -s -F0 -o - rtl/top/acq_async_fifo.sv < tests/cases/read_reset/entries_load_in_reset.patch > $(READ_RESET_QUEUE)
	@$(call bench_rejects,read_reset,$(READ_RESET_QUEUE),.* read waiting at read reset [0-9]* (hclk [0-9.]* ns) ended OKAY at hclk edge 3 after core_rst_n fell with 00000000,the queue whose entries load in reset)
