# Layout stages of the top after placement, in laypnr, pinned to cores of
# their own beside the bank's stages. The GDS is merged in KLayout and the
# pictures are drawn in openroad.

TOP_CPUS ?= 11-14
TOP_HOOKS := tools/pnr_top_hooks.tcl
TOP_FLOW := flow/top/settings.tcl flow/top/clock.tcl $(TOP_HOOKS) $(FLOW_COMMON)
TOP_FINAL := $(TOP_DIR)/final
BANK_GDS := $(BANK_DIR)/final/final.gds

# $(call top_stage,NAME,INPUTS,SCRIPT)
top_stage = $(STAMP) -l $(TOP_DIR)/logs/$(1).log $(TOP_DIR)/stamps/$(1) $(2) $(3) $(TOP_FLOW) -- \
  env $(top_env) PNR_HOOKS=$(TOP_HOOKS) taskset -c $(TOP_CPUS) $(PNR) $(3)

.PHONY: cts-top groute-top route-top fill-top extract-fill-top hold-repair-top final-top gds-top picture-routed-top ir-final-top pnr-top-routed

cts-top: place-top
	$(call top_stage,3_cts,$(TOP_DIR)/2_place.odb $(TOP_SDC) $(SDC_SOURCES) $(BANK_SLOW) $(BANK_FAST),flow/top/cts.tcl)

groute-top: cts-top
	$(call top_stage,4_groute,$(TOP_DIR)/3_cts.odb $(TOP_SDC) $(SDC_SOURCES) $(BANK_SLOW) $(BANK_FAST),flow/top/groute.tcl)

route-top: groute-top
	$(call top_stage,5_route,$(TOP_DIR)/4_groute.odb $(TOP_SDC) $(SDC_SOURCES) $(BANK_SLOW) $(BANK_FAST),flow/top/route.tcl)

fill-top: route-top
	$(call top_stage,6_fill,$(TOP_DIR)/5_route.odb $(TOP_SDC) $(SDC_SOURCES) $(BANK_SLOW) $(BANK_FAST),flow/top/final.tcl)

# Parasitics of the filled and of the final database, extracted in OpenROAD
# from the DEF as the sign-off extracts them. The last hold repair times on
# the first, and the gate and the timing report on the second.
# $(call extract_top,NAME,DEF,SPEF)
extract_top = $(STAMP) -l $(TOP_DIR)/logs/$(1).log $(TOP_DIR)/stamps/$(1) $(2) $(BANK_LEF) scripts/extract_parasitics.tcl \
  flow/common/platform.tcl -- env EXTRACT_DEF=$(2) EXTRACT_SPEF=$(3) EXTRA_LEFS=$(BANK_LEF) \
  taskset -c $(TOP_CPUS) $(OPENROAD) -no_init -threads 1 -exit scripts/extract_parasitics.tcl

extract-fill-top: fill-top
	$(call extract_top,extract_fill,$(TOP_DIR)/6_fill.def,$(TOP_DIR)/6_fill.spef)

hold-repair-top: extract-fill-top
	$(call top_stage,final,$(TOP_DIR)/6_fill.odb $(TOP_DIR)/6_fill.spef $(TOP_SDC) $(SDC_SOURCES) $(BANK_SLOW) $(BANK_FAST),flow/top/eco_hold.tcl)

final-top: hold-repair-top
	$(call extract_top,extract_final,$(TOP_FINAL)/final.def,$(TOP_FINAL)/final.spef)
	$(call top_stage,timing,$(TOP_FINAL)/final.odb $(TOP_FINAL)/final.spef $(TOP_SDC) $(SDC_SOURCES) $(BANK_SLOW) $(BANK_FAST),flow/top/timing.tcl)

# the bank's layout comes from its own GDS, after the kit's cells
gds-top: final-top
	$(STAMP) -l $(TOP_DIR)/logs/gds.log $(TOP_DIR)/stamps/gds $(TOP_FINAL)/final.def flow/common/gds.py $(KIT_GDS) $(BANK_GDS) -- \
	  $(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(TOP_FINAL)/final.def -rd gds_file=$(TOP_FINAL)/final.gds \
	  -rd technology_file=$(KIT)/KLayout/asap7.lyt -rd lef_files="$(KIT_LEFS) $(abspath $(BANK_LEF))" \
	  -rd cell_gds="$(KIT_GDS) $(BANK_GDS)" -rd empty_masters=""

# The placement's picture goes to the same file, so this one follows it
picture-routed-top: final-top picture-top
	$(STAMP) -l $(TOP_DIR)/logs/picture_routed.log $(TOP_DIR)/stamps/picture_routed $(TOP_FINAL)/final.def flow/top/picture.tcl \
	  $(TOP_DIR)/stamps/picture -- \
	  bash -c 'env QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS) $(BANK_LEF)" DEF=$(TOP_FINAL)/final.def \
	    IMAGE=$(TOP_DIR)/layout.png PIXELS=2400 $(OPENROAD) -no_init -exit flow/top/picture.tcl && \
	    env QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS) $(BANK_LEF)" DEF=$(TOP_FINAL)/final.def \
	    IMAGE=$(TOP_DIR)/layout_small.png PIXELS=640 $(OPENROAD) -no_init -exit flow/top/picture.tcl'

# LEF and Liberty of the routed top for the chip, one corner a session
.PHONY: views-top
TOP_VIEW_DIR := $(TOP_DIR)/views
views-top: final-top
	$(call pnr_stage,$(TOP_DIR),views_slow,$(TOP_FINAL)/final.odb $(TOP_SDC) $(SDC_SOURCES) $(BANK_SLOW) flow/top/settings.tcl,$(top_env) CORNER=slow,flow/top/abstract.tcl)
	$(call pnr_stage,$(TOP_DIR),views_fast,$(TOP_FINAL)/final.odb $(TOP_SDC) $(SDC_SOURCES) $(BANK_FAST) flow/top/settings.tcl,$(top_env) CORNER=fast,flow/top/abstract.tcl)
	$(call pnr_stage,$(TOP_DIR),views_typical,$(TOP_FINAL)/final.odb $(TOP_SDC) $(SDC_SOURCES) $(BANK_TYPICAL) flow/top/settings.tcl,$(top_env) CORNER=typical,flow/top/abstract.tcl)

# global-route congestion over the die, beside the banks' outlines
.PHONY: picture-congestion-top
picture-congestion-top: groute-top final-top
	$(STAMP) -l $(TOP_DIR)/logs/congestion.log $(TOP_DIR)/stamps/congestion $(TOP_FINAL)/final.def \
	  $(TOP_DIR)/4_groute_congestion.rpt $(BANK_LEF) flow/common/congestion.py -- \
	  $(KLAYOUT) -zz -r flow/common/congestion.py -rd def_file=$(TOP_FINAL)/final.def \
	  -rd report=$(TOP_DIR)/4_groute_congestion.rpt -rd macro_lefs="$(BANK_LEF)" \
	  -rd image=$(TOP_DIR)/congestion.png -rd pixels=1600

# drop estimate again with the clock tree's own power
ir-final-top: final-top
	$(STAMP) -l $(TOP_DIR)/logs/ir_final.log $(TOP_DIR)/stamps/ir_final $(TOP_FINAL)/final.odb $(TOP_SDC) $(BANK_TYPICAL) \
	  flow/top/ir.tcl $(TOP_FLOW) -- env $(top_env) IR_DB=$(TOP_FINAL)/final.odb taskset -c $(TOP_CPUS) $(PNR) flow/top/ir.tcl

# insertion, skew and SLVT share of the routed top, the banks at their views
.PHONY: clock-top
clock-top: final-top
	$(STAMP) -l $(TOP_DIR)/logs/clock_report.log $(TOP_DIR)/stamps/clock_report $(TOP_FINAL)/final.odb \
	  $(TOP_SDC) $(SDC_SOURCES) $(BANK_SLOW) $(BANK_FAST) scripts/clock_report.tcl $(TOP_FLOW) -- \
	  env $(top_env) CLOCK_LEVEL=top CLOCK_DB=$(TOP_FINAL)/final.odb taskset -c $(TOP_CPUS) $(PNR) scripts/clock_report.tcl

pnr-top-routed: final-top picture-routed-top picture-congestion-top ir-final-top clock-top

# The feed points that the drop estimate wrote go to sign-off, and the
# copy in signoff/ is committed with them
.PHONY: sources-top
sources-top: ir-final-top
	cmp -s $(TOP_DIR)/power_sources.toml signoff/acq_top.bumps.toml || cp $(TOP_DIR)/power_sources.toml signoff/acq_top.bumps.toml
SIGNOFF_INPUTS += sources-top

PNR_ALL += pnr-top-routed gds-top views-top
TOP_HANDOFF := $(TOP_FINAL)/final.gds $(TOP_FINAL)/final.def $(TOP_FINAL)/final.v \
  $(TOP_VIEW_DIR)/acq_top.lef $(TOP_VIEW_DIR)/acq_top_slow.lib $(TOP_VIEW_DIR)/acq_top_fast.lib \
  $(TOP_VIEW_DIR)/acq_top_typical.lib
