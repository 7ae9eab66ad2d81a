# Command lines of synthesis, simulation and equivalence (gatesyn, poppy,
# eqcheck). The layout's own command lines are in tools/pnr.mk.

GATESYN := $(shell command -v gatesyn)
POPPY := $(shell command -v poppy)
EQCHECK := $(shell command -v eqcheck)

# SS libraries and views that synthesis reads
KIT := $(FLOW_HOME)/platforms/asap7
SYNTH_VT ?= LVT SLVT
SYNTH_KIT_FILES := $(KIT)/setRC.tcl $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*) \
    $(KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram7_64x256.lib \
  $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_64x256.lef

# synthesis of one level: $(call synthesize,LEVEL,FOLDER,SDC,BANK_LIB,FILES)
synthesize = $(STAMP) -l $(2)/synth.log $(2)/stamp $(GATESYN) tools/synth.tcl $(SYNTH_KIT_FILES) \
  $(wildcard constraints/$(1)_*.sdc) constraints/acq_derates.sdc /opt/signoff/sdc.tcl $(filter-out -,$(4)) $(5) -- \
  $(GATESYN) tools/synth.tcl $(1) $(2) $(3) "$(SYNTH_VT)" $(4) $(5)

# Reference of the RTL and a proof of the synthesized netlist against it:
# $(call prove_synthesis,LEVEL,FOLDER,FILES,BLACKBOXES). eqcheck refuses links
# and inputs in its working folder, so it runs in the real folder above in/.
SYNTH_LIBS = $(filter %.lib %.lib.gz,$(SYNTH_KIT_FILES))
prove_synthesis = $(STAMP) -l $(2)/equiv.log $(2)/equiv/stamp $(EQCHECK) $(GATESYN) tools/equiv.sh \
  $(SYNTH_LIBS) $(2)/synth.v $(3) -- \
  tools/equiv.sh $(1) $(2) "$(SYNTH_LIBS)" "$(4)" $(3)

# testbench on the RTL: $(call simulate,LOG,FILES,PLUSARGS)
simulate = $(POPPY) sim --threads 4 --top acq_tb --seed 1 $(3) $(2) > $(1) 2>&1

# Routed netlists against the RTL in functional mode, pinned to cores of
# their own: $(call prove_final,LEVEL,LEVEL_DIR,NETLIST,NAME,FILES,BLACKBOXES[,--expect-difference])
EQUIV_CPUS ?= 4-6
EQUIV_THREADS ?= 3
EQUIV_BUDGET_S ?= 3600
prove_final = $(STAMP) -l $(2)/logs/$(4).log $(2)/stamps/$(4) $(EQCHECK) $(GATESYN) tools/equiv_final.sh \
  $(SYNTH_LIBS) $(3) $(2)/synth/synth.v $(5) -- \
  env EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) taskset -c $(EQUIV_CPUS) \
  tools/equiv_final.sh $(7) $(1) $(3) $(2)/synth/stages $(2)/$(4) "$(SYNTH_LIBS)" "$(6)" $(5)

.PHONY: equiv-bank-final equiv-top-final equiv-final-broken

equiv-bank-final: final-bank
	@$(call prove_final,acq_bank,$(BANK_DIR),$(BANK_DIR)/final/final.v,equiv_final,$(BANK_FILES),)
	@tail -n 2 $(BANK_DIR)/logs/equiv_final.log

equiv-top-final: final-top
	@$(call prove_final,acq_top,$(TOP_DIR),$(TOP_DIR)/final/final.v,equiv_final,$(TOP_FILES),acq_bank)
	@tail -n 2 $(TOP_DIR)/logs/equiv_final.log

# The bank's routed netlist with one gate's inputs swapped must fail the
# proof with a difference (tests/cases/equiv_final)
BROKEN_NETLIST = $(BANK_DIR)/equiv_final_broken.v
equiv-final-broken: final-bank
	@python3 tests/cases/equiv_final/swap_inputs.py $(BANK_DIR)/final/final.v $(BROKEN_NETLIST)
	@$(call prove_final,acq_bank,$(BANK_DIR),$(BROKEN_NETLIST),equiv_final_broken,$(BANK_FILES),,--expect-difference)
	@tail -n 2 $(BANK_DIR)/logs/equiv_final_broken.log
