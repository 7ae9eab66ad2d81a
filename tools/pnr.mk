# Layout stages of both levels in laypnr, the layout pictures in openroad.
# Each stage reruns only when its inputs' content changes (scripts/stamp).

LAYPNR := $(shell command -v laypnr)
OPENROAD := $(shell command -v openroad)
PNR_THREADS ?= 4
PNR := $(LAYPNR) -threads $(PNR_THREADS) -exit

BANK_DIR := $(BUILD)/acq_bank
TOP_DIR := $(BUILD)/acq_top
BANK_SDC := constraints/acq_bank_func.sdc
BANK_SHIFT_SDC := constraints/acq_bank_shift.sdc
TOP_SDC := constraints/acq_top_func.sdc
SDC_SOURCES := constraints/acq_derates.sdc /opt/signoff/sdc.tcl
FLOW_COMMON := $(wildcard flow/common/*.tcl)

# stage environment: where a level's files go and what it reads
bank_env = DESIGN_DIR=$(BANK_DIR) NETLIST=$(BANK_SYNTH)/synth.v SDC_FILE=$(BANK_SDC)
BANK_VIEW_DIR := $(BANK_DIR)/views
BANK_LEF := $(BANK_VIEW_DIR)/acq_bank.lef
BANK_SLOW := $(BANK_VIEW_DIR)/acq_bank_slow.lib
BANK_FAST := $(BANK_VIEW_DIR)/acq_bank_fast.lib
BANK_TYPICAL := $(BANK_VIEW_DIR)/acq_bank_typical.lib
BANK_SCAN := $(BANK_DIR)/scan_chains.tsv
# laypnr's own options beyond OpenROAD's, with the limits from the bank's settings
BANK_TOOL_OPTIONS := PNR_TREE_OPTIONS='-max_skew $$clock_max_skew -max_slew $$clock_max_slew' \
  PNR_HOLD_OPTIONS=-hold_missed_only
# the bank's stages after placement run on cores of their own, beside the top's
BANK_CPUS ?= 7-10
top_env = DESIGN_DIR=$(TOP_DIR) NETLIST=$(TOP_SYNTH)/synth.v SDC_FILE=$(TOP_SDC) \
  EXTRA_LEFS=$(BANK_LEF) EXTRA_LIBS_SLOW=$(BANK_SLOW) EXTRA_LIBS_FAST=$(BANK_FAST) \
  EXTRA_LIBS_TYPICAL=$(BANK_TYPICAL) BANK_SCAN=$(BANK_SCAN)

# $(call pnr_stage,LEVEL_DIR,NAME,INPUTS,ENV,SCRIPT)
pnr_stage = $(STAMP) -l $(1)/logs/$(2).log $(1)/stamps/$(2) $(3) $(5) $(FLOW_COMMON) -- \
  env $(4) $(PNR) $(5)

# $(call bank_stage,NAME,INPUTS,SCRIPT), pinned to BANK_CPUS
bank_stage = $(STAMP) -l $(BANK_DIR)/logs/$(1).log $(BANK_DIR)/stamps/$(1) $(2) $(3) $(FLOW_COMMON) -- \
  env $(bank_env) $(BANK_TOOL_OPTIONS) taskset -c $(BANK_CPUS) $(PNR) $(3)

# picture of a placed level: $(call picture,LEVEL_DIR,LEFS)
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_64x256.lef
picture = $(STAMP) -l $(1)/logs/picture.log $(1)/stamps/picture $(1)/2_place.def flow/common/picture.tcl -- \
  env QT_QPA_PLATFORM=offscreen LEFS="$(2)" DEF=$(1)/2_place.def IMAGE=$(1)/layout.png \
  $(OPENROAD) -no_init -exit flow/common/picture.tcl

# picture of a routed level, signal wires shown or not (1 or 0):
# $(call picture_of,LEVEL_DIR,NAME,DEF,LEFS,PIXELS,SIGNALS)
picture_of = $(STAMP) -l $(1)/logs/$(2).log $(1)/stamps/$(2) $(3) flow/common/picture.tcl -- \
  env QT_QPA_PLATFORM=offscreen LEFS="$(4)" DEF=$(3) IMAGE=$(1)/$(2).png PIXELS=$(5) SIGNALS=$(6) \
  $(OPENROAD) -no_init -exit flow/common/picture.tcl

# GDS of a routed level from the kit's cell layouts; memories stay empty:
# $(call merge_gds,LEVEL_DIR,LEFS,EMPTY_MASTERS)
KLAYOUT := $(shell command -v klayout)
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
merge_gds = $(STAMP) -l $(1)/logs/gds.log $(1)/stamps/gds $(1)/final/final.def flow/common/gds.py $(KIT_GDS) $(2) -- \
  $(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(1)/final/final.def -rd gds_file=$(1)/final/final.gds \
  -rd technology_file=$(KIT)/KLayout/asap7.lyt -rd lef_files="$(2)" -rd cell_gds="$(KIT_GDS)" -rd empty_masters="$(3)"

# floorplan and scan targets, on the floorplan and on the placement:
# $(call check_floorplan,LEVEL_DIR,LEVEL,ENV)
check_floorplan = $(STAMP) -l $(1)/logs/check_floorplan.log $(1)/stamps/check_floorplan \
  $(1)/1_floorplan.odb $(1)/2_place.odb scripts/check_floorplan.tcl flow/$(2)/settings.tcl $(FLOW_COMMON) -- \
  bash -c 'env $(3) CHECK_LEVEL=$(2) CHECK_DB=$(1)/1_floorplan.odb $(PNR) scripts/check_floorplan.tcl && \
    env $(3) CHECK_LEVEL=$(2) CHECK_DB=$(1)/2_place.odb $(PNR) scripts/check_floorplan.tcl'

.PHONY: floorplan-bank power-bank place-bank views-bank check-bank picture-bank ir-bank
.PHONY: cts-bank groute-bank route-bank final-bank timing-bank clock-bank
.PHONY: floorplan-top power-top place-top check-top picture-top ir-top pnr-bank pnr-top

floorplan-bank: synth-bank
	$(call pnr_stage,$(BANK_DIR),1_floorplan,$(BANK_SYNTH)/synth.v $(BANK_SDC) $(SDC_SOURCES) flow/bank/settings.tcl,$(bank_env),flow/bank/floorplan.tcl)

power-bank: floorplan-bank
	$(call pnr_stage,$(BANK_DIR),1_power,$(BANK_DIR)/1_floorplan.odb flow/bank/settings.tcl,$(bank_env),flow/bank/power.tcl)

place-bank: power-bank
	$(call pnr_stage,$(BANK_DIR),2_place,$(BANK_DIR)/1_power.odb $(BANK_SDC) $(SDC_SOURCES) flow/bank/settings.tcl,$(bank_env),flow/bank/place.tcl)

cts-bank: place-bank
	$(call bank_stage,3_cts,$(BANK_DIR)/2_place.odb $(BANK_SDC) $(BANK_SHIFT_SDC) $(SDC_SOURCES) flow/bank/settings.tcl,flow/bank/cts.tcl)

groute-bank: cts-bank
	$(call bank_stage,4_groute,$(BANK_DIR)/3_cts.odb $(BANK_SDC) $(BANK_SHIFT_SDC) $(SDC_SOURCES) flow/bank/settings.tcl,flow/bank/groute.tcl)

route-bank: groute-bank
	$(call bank_stage,5_route,$(BANK_DIR)/4_groute.odb $(BANK_SDC) $(BANK_SHIFT_SDC) $(SDC_SOURCES) flow/bank/settings.tcl,flow/bank/route.tcl)

final-bank: route-bank
	$(call bank_stage,6_final,$(BANK_DIR)/5_route.odb $(BANK_SDC) $(BANK_SHIFT_SDC) $(SDC_SOURCES) flow/bank/settings.tcl,flow/bank/final.tcl)
	$(call merge_gds,$(BANK_DIR),$(KIT_LEFS),fakeram_256x128 fakeram7_64x256)

# one corner a session, so that each view keeps its own clock-to-output
views-bank: final-bank
	$(call pnr_stage,$(BANK_DIR),views_slow,$(BANK_DIR)/final/final.odb $(BANK_SDC) $(SDC_SOURCES),$(bank_env) CORNER=slow,flow/bank/abstract.tcl)
	$(call pnr_stage,$(BANK_DIR),views_fast,$(BANK_DIR)/final/final.odb $(BANK_SDC) $(SDC_SOURCES),$(bank_env) CORNER=fast,flow/bank/abstract.tcl)
	$(call pnr_stage,$(BANK_DIR),views_typical,$(BANK_DIR)/final/final.odb $(BANK_SDC) $(SDC_SOURCES),$(bank_env) CORNER=typical,flow/bank/abstract.tcl)

# the final database timed on parasitics extracted in OpenROAD from its DEF,
# as the sign-off extracts them, beside the router's own
timing-bank: final-bank
	$(STAMP) -l $(BANK_DIR)/logs/extract_final.log $(BANK_DIR)/stamps/extract_final $(BANK_DIR)/final/final.def \
	  scripts/extract_parasitics.tcl flow/common/platform.tcl -- env EXTRACT_DEF=$(BANK_DIR)/final/final.def \
	  EXTRACT_SPEF=$(BANK_DIR)/final/final.rcx.spef taskset -c $(BANK_CPUS) $(OPENROAD) -no_init -threads 1 -exit scripts/extract_parasitics.tcl
	$(call bank_stage,timing,$(BANK_DIR)/final/final.odb $(BANK_DIR)/final/final.rcx.spef $(BANK_DIR)/final/final.spef \
	  $(BANK_SDC) $(BANK_SHIFT_SDC) $(SDC_SOURCES) flow/bank/settings.tcl,flow/bank/timing.tcl)

check-bank: place-bank
	$(call check_floorplan,$(BANK_DIR),bank,$(bank_env))

# insertion, skew and SLVT share of the routed bank, held to the limits
clock-bank: final-bank
	$(STAMP) -l $(BANK_DIR)/logs/clock_report.log $(BANK_DIR)/stamps/clock_report $(BANK_DIR)/final/final.odb \
	  $(BANK_SDC) $(SDC_SOURCES) scripts/clock_report.tcl flow/bank/settings.tcl $(FLOW_COMMON) -- \
	  env $(bank_env) CLOCK_LEVEL=bank CLOCK_DB=$(BANK_DIR)/final/final.odb $(PNR) scripts/clock_report.tcl

# the routed bank, and a small copy for the README
picture-bank: final-bank
	$(call picture_of,$(BANK_DIR),layout,$(BANK_DIR)/final/final.def,$(KIT_LEFS),2000,1)
	$(call picture_of,$(BANK_DIR),layout_small,$(BANK_DIR)/final/final.def,$(KIT_LEFS),480,0)

# static drop estimate at the default activity, reported and not judged
ir-bank: place-bank
	$(call pnr_stage,$(BANK_DIR),ir,$(BANK_DIR)/2_place.odb $(BANK_SDC) flow/bank/settings.tcl,$(bank_env),flow/bank/ir.tcl)

pnr-bank: place-bank check-bank ir-bank cts-bank groute-bank route-bank final-bank timing-bank views-bank clock-bank picture-bank

floorplan-top: synth-top views-bank
	$(call pnr_stage,$(TOP_DIR),1_floorplan,$(TOP_SYNTH)/synth.v $(TOP_SDC) $(SDC_SOURCES) $(BANK_LEF) $(BANK_SLOW) flow/top/settings.tcl,$(top_env),flow/top/floorplan.tcl)

power-top: floorplan-top
	$(call pnr_stage,$(TOP_DIR),1_power,$(TOP_DIR)/1_floorplan.odb flow/top/settings.tcl,$(top_env),flow/top/power.tcl)

place-top: power-top
	$(call pnr_stage,$(TOP_DIR),2_place,$(TOP_DIR)/1_power.odb $(TOP_SDC) $(SDC_SOURCES) $(BANK_SLOW) $(BANK_SCAN) flow/top/settings.tcl flow/top/clock.tcl,$(top_env),flow/top/place.tcl)

check-top: place-top
	$(call check_floorplan,$(TOP_DIR),top,$(top_env))

picture-top: place-top
	$(call picture,$(TOP_DIR),$(KIT_LEFS) $(BANK_LEF))

ir-top: place-top
	$(call pnr_stage,$(TOP_DIR),ir,$(TOP_DIR)/2_place.odb $(TOP_SDC) flow/top/settings.tcl,$(top_env),flow/top/ir.tcl)

pnr-top: place-top check-top picture-top ir-top

# names that the Makefile reads
BANK_LAYOUT := pnr-bank
TOP_LAYOUT = pnr-top pnr-top-routed gds-top views-top
PNR_ALL := pnr-bank pnr-top
BANK_VIEWS := views-bank
BANK_SLOW_LIB := $(BANK_SLOW)
BANK_EARLY := $(BANK_DIR)/2_place.def
TOP_EARLY := $(TOP_DIR)/2_place.def
BANK_HANDOFF := $(BANK_LEF) $(BANK_SLOW) $(BANK_TYPICAL) $(BANK_FAST) $(BANK_DIR)/final/final.gds $(BANK_DIR)/final/final.def
TOP_HANDOFF := $(TOP_DIR)/2_place.def
-include tools/pnr_top.mk
-include tools/pnr_eco.mk
