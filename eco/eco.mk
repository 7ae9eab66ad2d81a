# Later revision of the top, built from the base sources and eco/acq_top-eco.patch

ECO := $(BUILD)/acq_top-eco
ECO_PATCH := eco/acq_top-eco.patch
ECO_BASE := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*)) constraints/acq_top_func.sdc constraints/acq_top_shift.sdc \
  constraints/acq_top_crossings.sdc constraints/acq_derates.sdc
ECO_SDC := $(ECO)/constraints/acq_top_func.sdc
ECO_SDC_ALL := $(ECO_SDC) $(ECO)/constraints/acq_top_crossings.sdc $(ECO)/constraints/acq_derates.sdc

# Listed by designs/acq_top-eco.json, so read only once the copy exists
eco_files = $(call design_files,acq_top-eco)

.PHONY: eco-top synth-top-eco equiv-top-eco check-latency-eco

# patched copies of rtl/, tb/ and the top's constraints
eco-top:
	@$(STAMP) -l $(ECO)/apply.log $(ECO)/apply.stamp eco/apply.sh $(ECO_PATCH) $(ECO_BASE) -- \
	  eco/apply.sh $(ECO) $(ECO_PATCH)

# The synthesis stamp hashes the base constraints only, so a change of the
# revision's constraints drops it first.
synth-top-eco: eco-top $(BANK_VIEWS)
	@$(STAMP) $(ECO)/synth/constraints.stamp $(ECO_SDC_ALL) -- rm -f $(ECO)/synth/stamp
	@$(call synthesize,acq_top,$(ECO)/synth,$(ECO_SDC),$(BANK_SLOW_LIB),$(eco_files))

equiv-top-eco: synth-top-eco
	@$(call prove_synthesis,acq_top,$(ECO)/synth,$(eco_files),acq_bank)
	@tail -n 2 $(ECO)/synth/equiv.log

# The sample latency monitor on the revision's RTL, held to its own figure,
# which the bench runs of designs/acq_top-eco.json also carry
check-latency-eco: SAMPLE_LATENCY := 5
check-latency-eco: eco-top
	$(latency_env) taskset -c $(LATENCY_CPUS) tb/sample_latency.py --out $(ECO)/sample_latency --rtl $(ECO)/rtl rtl
