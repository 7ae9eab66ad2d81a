# Layout stages of both levels in laypnr, the layout pictures in openroad.
# Each stage reruns only when its inputs' content changes (scripts/stamp).

LAYPNR := $(shell command -v laypnr)
OPENROAD := $(shell command -v openroad)
PNR_THREADS ?= 4
PNR := $(LAYPNR) -threads $(PNR_THREADS) -exit

BANK_DIR := $(BUILD)/acq_bank
TOP_DIR := $(BUILD)/acq_top
BANK_SDC := constraints/acq_bank_func.sdc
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
top_env = DESIGN_DIR=$(TOP_DIR) NETLIST=$(TOP_SYNTH)/synth.v SDC_FILE=$(TOP_SDC) \
  EXTRA_LEFS=$(BANK_LEF) EXTRA_LIBS_SLOW=$(BANK_SLOW) EXTRA_LIBS_FAST=$(BANK_FAST) \
  EXTRA_LIBS_TYPICAL=$(BANK_TYPICAL) BANK_SCAN=$(BANK_SCAN)

# $(call pnr_stage,LEVEL_DIR,NAME,INPUTS,ENV,SCRIPT)
pnr_stage = $(STAMP) -l $(1)/logs/$(2).log $(1)/stamps/$(2) $(3) $(5) $(FLOW_COMMON) -- \
  env $(4) $(PNR) $(5)

# picture of a placed level: $(call picture,LEVEL_DIR,LEFS)
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_64x256.lef
picture = $(STAMP) -l $(1)/logs/picture.log $(1)/stamps/picture $(1)/2_place.def flow/common/picture.tcl -- \
  env QT_QPA_PLATFORM=offscreen LEFS="$(2)" DEF=$(1)/2_place.def IMAGE=$(1)/layout.png \
  $(OPENROAD) -no_init -exit flow/common/picture.tcl

# floorplan and scan targets, on the floorplan and on the placement:
# $(call check_floorplan,LEVEL_DIR,LEVEL,ENV)
check_floorplan = $(STAMP) -l $(1)/logs/check_floorplan.log $(1)/stamps/check_floorplan \
  $(1)/1_floorplan.odb $(1)/2_place.odb scripts/check_floorplan.tcl flow/$(2)/settings.tcl $(FLOW_COMMON) -- \
  bash -c 'env $(3) CHECK_LEVEL=$(2) CHECK_DB=$(1)/1_floorplan.odb $(PNR) scripts/check_floorplan.tcl && \
    env $(3) CHECK_LEVEL=$(2) CHECK_DB=$(1)/2_place.odb $(PNR) scripts/check_floorplan.tcl'

.PHONY: floorplan-bank power-bank place-bank views-bank check-bank picture-bank ir-bank
.PHONY: floorplan-top power-top place-top check-top picture-top ir-top pnr-bank pnr-top

floorplan-bank: synth-bank
	$(call pnr_stage,$(BANK_DIR),1_floorplan,$(BANK_SYNTH)/synth.v $(BANK_SDC) $(SDC_SOURCES) flow/bank/settings.tcl,$(bank_env),flow/bank/floorplan.tcl)

power-bank: floorplan-bank
	$(call pnr_stage,$(BANK_DIR),1_power,$(BANK_DIR)/1_floorplan.odb flow/bank/settings.tcl,$(bank_env),flow/bank/power.tcl)

place-bank: power-bank
	$(call pnr_stage,$(BANK_DIR),2_place,$(BANK_DIR)/1_power.odb $(BANK_SDC) $(SDC_SOURCES) flow/bank/settings.tcl,$(bank_env),flow/bank/place.tcl)

# one corner a session, so that each view keeps its own clock-to-output
views-bank: place-bank
	$(call pnr_stage,$(BANK_DIR),views_slow,$(BANK_DIR)/2_place.odb $(BANK_SDC) $(SDC_SOURCES),$(bank_env) CORNER=slow,flow/bank/abstract.tcl)
	$(call pnr_stage,$(BANK_DIR),views_fast,$(BANK_DIR)/2_place.odb $(BANK_SDC) $(SDC_SOURCES),$(bank_env) CORNER=fast,flow/bank/abstract.tcl)
	$(call pnr_stage,$(BANK_DIR),views_typical,$(BANK_DIR)/2_place.odb $(BANK_SDC) $(SDC_SOURCES),$(bank_env) CORNER=typical,flow/bank/abstract.tcl)

check-bank: place-bank
	$(call check_floorplan,$(BANK_DIR),bank,$(bank_env))

picture-bank: place-bank
	$(call picture,$(BANK_DIR),$(KIT_LEFS))

# static drop estimate at the default activity, reported and not judged
ir-bank: place-bank
	$(call pnr_stage,$(BANK_DIR),ir,$(BANK_DIR)/2_place.odb $(BANK_SDC) flow/bank/settings.tcl,$(bank_env),flow/bank/ir.tcl)

pnr-bank: place-bank views-bank check-bank picture-bank ir-bank

floorplan-top: synth-top views-bank
	$(call pnr_stage,$(TOP_DIR),1_floorplan,$(TOP_SYNTH)/synth.v $(TOP_SDC) $(SDC_SOURCES) $(BANK_LEF) $(BANK_SLOW) flow/top/settings.tcl,$(top_env),flow/top/floorplan.tcl)

power-top: floorplan-top
	$(call pnr_stage,$(TOP_DIR),1_power,$(TOP_DIR)/1_floorplan.odb flow/top/settings.tcl,$(top_env),flow/top/power.tcl)

place-top: power-top
	$(call pnr_stage,$(TOP_DIR),2_place,$(TOP_DIR)/1_power.odb $(TOP_SDC) $(SDC_SOURCES) $(BANK_SLOW) $(BANK_SCAN) flow/top/settings.tcl,$(top_env),flow/top/place.tcl)

check-top: place-top
	$(call check_floorplan,$(TOP_DIR),top,$(top_env))

picture-top: place-top
	$(call picture,$(TOP_DIR),$(KIT_LEFS) $(BANK_LEF))

ir-top: place-top
	$(call pnr_stage,$(TOP_DIR),ir,$(TOP_DIR)/2_place.odb $(TOP_SDC) flow/top/settings.tcl,$(top_env),flow/top/ir.tcl)

pnr-top: place-top check-top picture-top ir-top

# names that the Makefile reads
PNR_ALL := pnr-bank pnr-top
BANK_VIEWS := views-bank
BANK_SLOW_LIB := $(BANK_SLOW)
BANK_EARLY := $(BANK_DIR)/2_place.def
TOP_EARLY := $(TOP_DIR)/2_place.def
BANK_HANDOFF := $(BANK_LEF) $(BANK_SLOW) $(BANK_TYPICAL) $(BANK_FAST)
TOP_HANDOFF := $(TOP_DIR)/2_place.def
