# Choiseul-ACQ build: synthesis, layout, sign-off and hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

BUILD := build

# A stage reruns only when its command or the content of its inputs changes,
# so a fresh checkout over an old build/ redoes nothing that is still valid.
STAMP := scripts/stamp

# RTL files of a level, in the order that designs/LEVEL.json lists them
design_files = $(shell python3 -c 'import glob, json, sys; \
  names = [name for pattern in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(pattern))]; \
  print(*dict.fromkeys(names))' designs/$(1).json)

bench_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' designs/$(1).json)

BANK_FILES := $(call design_files,acq_bank)
TOP_FILES := $(call design_files,acq_top)
BANK_SYNTH := $(BUILD)/acq_bank/synth
TOP_SYNTH := $(BUILD)/acq_top/synth

include tools/tools.mk
-include tools/pnr.mk
-include tools/handoff.mk
include tools/checks.mk
include eco/eco.mk

# The layout flow may name the bank's slow Liberty view (BANK_SLOW_LIB) and the
# target that writes it (BANK_VIEWS). The top is then synthesized against it,
# else with the bank as a black box.
BANK_SLOW_LIB ?= -
BANK_VIEWS ?=

.PHONY: all synth synth-bank synth-top equiv-bank equiv-top sim signoff early handoff clean

all: synth $(PNR_ALL)

synth: synth-bank synth-top

synth-bank:
	@$(call synthesize,acq_bank,$(BANK_SYNTH),constraints/acq_bank_func.sdc,-,$(BANK_FILES))

synth-top: $(BANK_VIEWS)
	@$(call synthesize,acq_top,$(TOP_SYNTH),constraints/acq_top_func.sdc,$(BANK_SLOW_LIB),$(TOP_FILES))

# synthesized netlists against the RTL
equiv-bank: synth-bank
	@$(call prove_synthesis,acq_bank,$(BANK_SYNTH),$(BANK_FILES),)

equiv-top: synth-top
	@$(call prove_synthesis,acq_top,$(TOP_SYNTH),$(TOP_FILES),acq_bank)

# one run of the testbench on the RTL, with the macro and clock gate models
TEST ?= systems
SIM := $(BUILD)/sim
sim:
	mkdir -p $(SIM)
	@$(call simulate,$(SIM)/$(TEST).log,$(TOP_FILES) $(wildcard models/*.sv) $(call bench_files,acq_top),+test=$(TEST))
	tail -n 3 $(SIM)/$(TEST).log
	grep -q '^BENCH PASS' $(SIM)/$(TEST).log && ! grep -q '^BENCH FAIL' $(SIM)/$(TEST).log

# Sign-off of both levels and of the later revision, then the project's own
# checks on what they judged. The bank's run may go beside the top's layout
# (make -j 2), the top's follows it, since it reads the bank's result, and
# the revision's ECO is built beside the top's run and signed off after it,
# so that one whole sign-off runs at a time. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
.PHONY: signoff-bank signoff-top signoff-eco project-checks eco-checks
signoff: project-checks eco-checks

signoff-bank: synth-bank $(BANK_LAYOUT)
	signoff run signoff/acq_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-bank synth-top $(TOP_LAYOUT) $(SIGNOFF_INPUTS)
	signoff run signoff/acq_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

project-checks: signoff-top
	$(MAKE) $(PROJECT_CHECKS)

signoff-eco: signoff-top pnr-eco
	signoff run signoff/acq_top-eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco-checks: signoff-eco
	$(MAKE) $(ECO_CHECKS)

# Constraints and taps before routing, on the placed DEF where the layout flow
# names one (BANK_EARLY, TOP_EARLY), else on the synthesized netlist.
BANK_EARLY ?= $(BANK_SYNTH)/synth.v
TOP_EARLY ?= $(TOP_SYNTH)/synth.v
early: synth
	signoff run signoff/acq_bank.toml --early $(BANK_EARLY)
	signoff run signoff/acq_top.toml --early $(TOP_EARLY)

# Hand-off views of both revisions in build/handoff/REVISION/LEVEL. They
# are built from the layouts and the last sign-off results, which are not
# rerun here and must be at least as new as the layouts they judged. The
# later revision's part follows the base's, since both write the bank's
# views, and it fails until the revision's routed layout exists.
HANDOFF := $(BUILD)/handoff
handoff:
	@status=0; $(MAKE) handoff-base || status=1; $(MAKE) handoff-eco || status=1; exit $$status

# The pin table of a small die with a pin on every edge and in every
# orientation must match the one checked by hand, and a die with a signal pin
# off the edges must be refused
.PHONY: handoff-pins-test
handoff-pins-test:
	mkdir -p $(HANDOFF)/tests
	python3 scripts/pin_order.py tests/cases/pin_order/edges.def $(HANDOFF)/tests/edges.tsv
	diff tests/cases/pin_order/edges.tsv $(HANDOFF)/tests/edges.tsv
	@result=0; python3 scripts/pin_order.py tests/cases/pin_order/stray.def $(HANDOFF)/tests/stray.tsv || result=$$?; \
	if [ $$result -ne 1 ]; then echo "FAIL the pin table took stray.def (status $$result)"; exit 1; fi; \
	echo "PASS the pin table matches edges.tsv and refuses stray.def"

clean:
	rm -rf $(BUILD)/acq_bank $(BUILD)/acq_top $(HANDOFF)

# Every landing, in lanes side by side. The function lane runs lock,
# design, bench, coverage and mutants on cores of its own. The layout lane
# runs the flow at full size through routing at both levels. Once the bank
# is routed, its clock gating, its gate on the flow's own results, the
# equivalence of its synthesized and final netlists and its early sign-off
# go beside the top's layout, which is followed by the same for the top and
# the project's reset and scan checks, while the top's early sign-off runs
# on the placed top. The layout keeps the flow's default thread count, so
# that CI repeats the recorded runs exactly. scripts/ci_steps runs each
# step, keeps going, and fails at the end if any step failed. CI stops
# before it starts when one of the installed tools is missing.
CI_OUT := $(BUILD)/ci
CI_JOBS ?= 6
CI_CPUS ?= 0-6
.PHONY: ci check-tools
check-tools:
	tools/check_tools.sh

ci: check-tools
	mkdir -p $(CI_OUT)
	taskset -c $(CI_CPUS) scripts/ci_steps \
	  "bank function" "signoff run signoff/acq_bank.toml -j $(CI_JOBS) --only lock,design,bench,coverage --out $(CI_OUT)/bank-function" \
	  "top function" "signoff run signoff/acq_top.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function" \
	  > $(CI_OUT)/function.log 2>&1 & function_lane=$$!; \
	layout_status=0; \
	scripts/ci_steps "bank layout" "$(MAKE) pnr-bank" || layout_status=$$?; \
	scripts/ci_steps \
	  "bank gating" "taskset -c 7-10 $(MAKE) gating-bank gating-broken record-queue-broken queue-reset-broken read-reset-broken RECORD_CPUS=7-10" \
	  "bank gate" "$(MAKE) gate-bank gate-broken gate-checks-broken GATE_CPUS=7-10" \
	  "bank equivalence" "$(MAKE) equiv-bank equiv-bank-final equiv-final-broken EQUIV_CPUS=7-10" \
	  "bank early" "taskset -c 7-10 signoff run signoff/acq_bank.toml -j 4 --early $(BUILD)/acq_bank/2_place.def --out $(CI_OUT)/bank-early" \
	  > $(CI_OUT)/bank-checks.log 2>&1 & bank_lane=$$!; \
	scripts/ci_steps "top placement" "$(MAKE) pnr-top" || layout_status=$$?; \
	scripts/ci_steps \
	  "top early" "taskset -c 7-10 signoff run signoff/acq_top.toml -j 4 --early $(BUILD)/acq_top/2_place.def --out $(CI_OUT)/top-early" \
	  > $(CI_OUT)/top-early.log 2>&1 & early_lane=$$!; \
	scripts/ci_steps \
	  "top routing" "$(MAKE) pnr-top-routed" \
	  "top gating" "taskset -c 11-14 $(MAKE) gating-top" \
	  "top gate" "$(MAKE) gate-top GATE_CPUS=11-14" \
	  "top equivalence" "$(MAKE) equiv-top equiv-top-final EQUIV_CPUS=11-14" \
	  "reset and scan checks" "$(MAKE) check-reset-x check-scan" || layout_status=$$?; \
	bank_status=0; \
	wait $$bank_lane || bank_status=$$?; \
	echo "=== bank checks"; \
	cat $(CI_OUT)/bank-checks.log; \
	wait $$early_lane || bank_status=$$?; \
	echo "=== top early"; \
	cat $(CI_OUT)/top-early.log; \
	function_status=0; \
	wait $$function_lane || function_status=$$?; \
	echo "=== function lane"; \
	cat $(CI_OUT)/function.log; \
	[ $$layout_status -eq 0 ] && [ $$bank_status -eq 0 ] && [ $$function_status -eq 0 ]
