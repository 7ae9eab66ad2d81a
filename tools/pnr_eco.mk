# The later revision's layout ECO on the routed base top, in laypnr, with
# the parasitics extracted in openroad and the GDS merged in KLayout. The
# synthesis of the patched RTL comes from eco/eco.mk.

ECO_CPUS ?= 7,8
ECO_THREADS ?= 2
ECO_PNR := $(LAYPNR) -threads $(ECO_THREADS) -exit
ECO_FINAL = $(ECO)/final
ECO_SHIFT_SDC = $(ECO)/constraints/acq_top_shift.sdc
ECO_FLOW := $(wildcard flow/eco/*.tcl) flow/top/settings.tcl flow/top/clock.tcl $(TOP_HOOKS) $(FLOW_COMMON)

# The base top's routed database and its extraction. ECO_START_TARGET may
# be emptied to start from a copy elsewhere without rebuilding the base.
ECO_START ?= $(TOP_FINAL)
ECO_START_TARGET ?= final-top
eco_env = DESIGN_DIR=$(ECO) SDC_FILE=$(ECO_SDC) EXTRA_LEFS=$(BANK_LEF) EXTRA_LIBS_SLOW=$(BANK_SLOW) \
  EXTRA_LIBS_FAST=$(BANK_FAST) EXTRA_LIBS_TYPICAL=$(BANK_TYPICAL) PNR_HOOKS=$(TOP_HOOKS) \
  BASE_DB=$(ECO_START)/final.odb BASE_SPEF=$(ECO_START)/final.spef ECO_PATCH=$(ECO)/patch.tsv

# $(call eco_stage,NAME,INPUTS,SCRIPT)
eco_stage = $(STAMP) -l $(ECO)/logs/$(1).log $(ECO)/stamps/$(1) $(2) $(3) $(ECO_FLOW) -- \
  env $(eco_env) taskset -c $(ECO_CPUS) $(ECO_PNR) $(3)

.PHONY: patch-eco layout-eco hold-eco extract-eco timing-eco gds-eco pnr-eco
.PHONY: eco-count eco-count-broken check-pins-eco check-pins-eco-broken check-scan-eco equiv-eco-final

# cones of the changed registers, from both syntheses
patch-eco: synth-top-eco synth-top
	$(STAMP) -l $(ECO)/logs/patch.log $(ECO)/stamps/patch $(TOP_SYNTH)/synth.v $(TOP_SYNTH)/registers.tsv \
	  $(ECO)/synth/synth.v $(ECO)/synth/registers.tsv flow/eco/cones.py -- \
	  python3 flow/eco/cones.py $(TOP_SYNTH) $(ECO)/synth $(ECO)/patch.tsv

layout-eco: patch-eco $(ECO_START_TARGET)
	$(call eco_stage,edit,$(ECO_START)/final.odb $(ECO_START)/final.spef $(ECO)/patch.tsv $(ECO_SDC_ALL) \
	  $(ECO_SHIFT_SDC) $(SDC_SOURCES) $(BANK_SLOW) $(BANK_FAST),flow/eco/edit.tcl)

# Parasitics as the sign-off extracts them, of the edited and of the final
# database. The last repair times on the first, the timing report on the
# second. $(call extract_eco,NAME,DEF,SPEF)
extract_eco = $(STAMP) -l $(ECO)/logs/$(1).log $(ECO)/stamps/$(1) $(2) $(BANK_LEF) scripts/extract_parasitics.tcl \
  flow/common/platform.tcl -- env EXTRACT_DEF=$(2) EXTRACT_SPEF=$(3) EXTRA_LEFS=$(BANK_LEF) \
  taskset -c $(ECO_CPUS) $(OPENROAD) -no_init -threads 1 -exit scripts/extract_parasitics.tcl

hold-eco: layout-eco
	$(call extract_eco,extract_edit,$(ECO)/edit.def,$(ECO)/edit.spef)
	$(call eco_stage,hold,$(ECO)/edit.odb $(ECO)/edit.spef $(ECO_SDC_ALL) $(ECO_SHIFT_SDC) \
	  $(SDC_SOURCES) $(BANK_SLOW) $(BANK_FAST),flow/eco/hold.tcl)

extract-eco: hold-eco
	$(call extract_eco,extract_final,$(ECO_FINAL)/final.def,$(ECO_FINAL)/final.spef)

timing-eco: extract-eco
	$(call eco_stage,timing,$(ECO_FINAL)/final.odb $(ECO_FINAL)/final.spef $(ECO_SDC_ALL) $(ECO_SHIFT_SDC) \
	  $(SDC_SOURCES) $(BANK_SLOW) $(BANK_FAST),flow/eco/timing.tcl)

gds-eco: hold-eco
	$(STAMP) -l $(ECO)/logs/gds.log $(ECO)/stamps/gds $(ECO_FINAL)/final.def flow/common/gds.py $(KIT_GDS) $(BANK_GDS) -- \
	  $(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(ECO_FINAL)/final.def -rd gds_file=$(ECO_FINAL)/final.gds \
	  -rd technology_file=$(KIT)/KLayout/asap7.lyt -rd lef_files="$(KIT_LEFS) $(abspath $(BANK_LEF))" \
	  -rd cell_gds="$(KIT_GDS) $(BANK_GDS)" -rd empty_masters=""

# cells added and moved against the base's, at most 3%
eco-count: hold-eco
	python3 scripts/eco_count.py $(ECO_START)/final.def $(ECO_FINAL)/final.def --list $(ECO)/eco_cells.tsv

# Over the limit (tests/cases/eco_count) the count must fail, within it pass
eco-count-broken:
	@result=0; python3 scripts/eco_count.py tests/cases/eco_count/start.def tests/cases/eco_count/over.def || result=$$?; \
	if [ $$result -ne 1 ]; then echo "FAIL the count on over.def ended with status $$result"; exit 1; fi; \
	python3 scripts/eco_count.py tests/cases/eco_count/start.def tests/cases/eco_count/within.def; \
	echo "PASS the count rejects over.def and accepts within.def"

check-pins-eco: hold-eco
	python3 flow/eco/check_pins.py $(ECO_START)/final.def $(ECO_FINAL)/final.def

# the base's own pins, with the samples on the west edge, must fail
check-pins-eco-broken:
	@result=0; python3 flow/eco/check_pins.py $(ECO_START)/final.def $(ECO_START)/final.def || result=$$?; \
	if [ $$result -eq 1 ]; then echo "PASS the pin check rejects the base's pins"; \
	else echo "FAIL the pin check on the base's pins ended with status $$result"; exit 1; fi

# the scan shift through the revision's chains, with the base's bank
ECO_SCAN = $(ECO)/scan_check
check-scan-eco: hold-eco
	rm -rf $(ECO_SCAN)
	$(check_env) OWN_CHECKS=$(ECO_SCAN) SCAN_TOP_DIR=$(ECO) taskset -c $(ECO_CPUS) scripts/scan_shift.sh

equiv-eco-final: hold-eco
	@$(call prove_final,acq_top,$(ECO),$(ECO_FINAL)/final.v,equiv_final,$(eco_files),acq_bank)
	@tail -n 2 $(ECO)/logs/equiv_final.log

pnr-eco: layout-eco timing-eco gds-eco eco-count check-pins-eco check-scan-eco

# Flat timing of the revision across the hierarchy, on the sign-off's
# netlists and extraction of the revision and of the bank
check-flat-eco:
	$(check_env) OWN_CHECKS=$(ECO)/own_checks FLAT_TOP_BUILD=acq_top-eco FLAT_SDC_DIR=$(ECO)/constraints \
	  scripts/flat_timing.sh

# The sample latency monitor on the revision's routed netlists
check-latency-eco-gates: SAMPLE_LATENCY := 5
check-latency-eco-gates: hold-eco
	$(latency_env) taskset -c $(LATENCY_CPUS) tb/sample_latency.py --out $(ECO)/sample_latency --rtl $(ECO)/rtl \
	  --top-netlist $(ECO_FINAL)/final.v --tests samples top

# Insertion, skew and SLVT share of the revision's routed top, the banks at
# their views, to compare with the base's clock report
clock-eco: hold-eco
	$(STAMP) -l $(ECO)/logs/clock_report.log $(ECO)/stamps/clock_report $(ECO_FINAL)/final.odb $(ECO_SDC_ALL) \
	  $(SDC_SOURCES) $(BANK_SLOW) $(BANK_FAST) scripts/clock_report.tcl $(ECO_FLOW) -- \
	  env $(eco_env) CLOCK_LEVEL=top CLOCK_DB=$(ECO_FINAL)/final.odb taskset -c $(ECO_CPUS) $(ECO_PNR) scripts/clock_report.tcl

# the layout picture of the revision's routed top
.PHONY: picture-eco
picture-eco: hold-eco
	$(STAMP) -l $(ECO)/logs/picture.log $(ECO)/stamps/picture $(ECO_FINAL)/final.def flow/top/picture.tcl -- \
	  bash -c 'for size in layout:2400 layout_small:640; do \
	    env QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS) $(BANK_LEF)" DEF=$(ECO_FINAL)/final.def \
	      IMAGE=$(ECO)/$${size%%:*}.png PIXELS=$${size#*:} $(OPENROAD) -no_init -exit flow/top/picture.tcl || exit 1; done'

# what make signoff runs on the revision after its sign-off
ECO_CHECKS = eco-count eco-count-broken check-pins-eco check-scan-eco equiv-eco-final check-flat-eco \
  check-latency-eco check-latency-eco-gates clock-eco picture-eco
.PHONY: check-flat-eco check-latency-eco-gates clock-eco
