# Hand-off views of both revisions in laypnr, under build/handoff/REVISION/LEVEL.
# The views are written from the final databases on the sign-off's
# parasitics, and the sign-off's results must be at least as new as the
# layouts that they judged.

HANDOFF_CPUS ?= 0,1
HANDOFF_THREADS ?= 2
HANDOFF_PNR := $(LAYPNR) -threads $(HANDOFF_THREADS) -exit
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_SCRIPT := scripts/handoff_views.tcl
HANDOFF_BASE = $(HANDOFF)/acq_top
HANDOFF_ECO = $(HANDOFF)/acq_top-eco
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
handoff_bank_views = $(BANK_SLOW) $(BANK_FAST) $(BANK_TYPICAL)
handoff_bank_libs = EXTRA_LIBS_SLOW=$(BANK_SLOW) EXTRA_LIBS_FAST=$(BANK_FAST) EXTRA_LIBS_TYPICAL=$(BANK_TYPICAL)

# The sign-off's extraction of the level; override it only to try the
# rules on a layout that has not been signed off yet
HANDOFF_BANK_SPEF ?= $(HANDOFF_SIGNOFF)/acq_bank/parasitics/SS.spef
HANDOFF_TOP_SPEF ?= $(HANDOFF_SIGNOFF)/acq_top/parasitics/SS.spef
HANDOFF_ECO_SPEF ?= $(HANDOFF_SIGNOFF)/acq_top-eco/parasitics/SS.spef

# $(call handoff_session,OUT,NAME,INPUTS,ENV), with a log and a stamp of the
# revision's own
handoff_session = $(STAMP) -l $(dir $(1))logs/$(notdir $(1))/$(2).log $(dir $(1))stamps/$(notdir $(1))/$(2) \
  $(3) $(HANDOFF_SCRIPT) $(FLOW_COMMON) -- env $(4) HANDOFF_OUT=$(1) \
  taskset -c $(HANDOFF_CPUS) $(HANDOFF_PNR) $(HANDOFF_SCRIPT)

# The slacks at every port with the project's constraints, which the
# written file must give again: $(call handoff_record,OUT,MODE)
handoff_record = $(dir $(1))stamps/$(notdir $(1))/$(2).slacks

# A mode's constraints written from the timer, then read again alone:
# $(call handoff_mode,OUT,LEVEL,DB,SPEF,MODE,SDC,ENV)
handoff_sdc_env = HANDOFF_DB=$(3) HANDOFF_SPEF=$(4) HANDOFF_RECORD=$(call handoff_record,$(1),$(5))
define handoff_mode
	$(call handoff_session,$(1),sdc_$(5),$(3) $(4) $(6) $(SDC_SOURCES) $(handoff_bank_views),$(7) $(handoff_sdc_env) HANDOFF_TASK=sdc HANDOFF_MODE=$(5) HANDOFF_SDC=$(6))
	$(call handoff_session,$(1),check_$(5),$(3) $(4) $(1)/$(2)_$(5).sdc $(call handoff_record,$(1),$(5)) $(handoff_bank_views),$(7) $(handoff_sdc_env) HANDOFF_TASK=check HANDOFF_SDC=$(1)/$(2)_$(5).sdc)
	tail -n 1 $(dir $(1))logs/$(notdir $(1))/check_$(5).log
endef

# The top's LEF and the Liberty of one corner a session, so that each
# keeps its own clock-to-output: $(call handoff_view,OUT,DB,SPEF,SDC,CORNER)
handoff_view = $(call handoff_session,$(1),views_$(5),$(2) $(3) $(4) $(SDC_SOURCES) $(handoff_bank_views),\
  $(handoff_bank_libs) HANDOFF_TASK=views CORNER=$(5) HANDOFF_DB=$(2) HANDOFF_SPEF=$(3) HANDOFF_SDC=$(4))

# Layout, parasitics under each corner's name (one extraction serves all
# three), the sign-off's netlists and the pin table:
# $(call handoff_copies,OUT,LEVEL,FINAL_DIR,SIGNOFF_DIR)
define handoff_copies
	mkdir -p $(1)
	cp $(3)/final.gds $(1)/$(2).gds
	cp $(4)/layout/final.v $(1)/$(2).v
	cp $(4)/layout/final.pg.v $(1)/$(2).pg.v
	cp $(4)/parasitics/SS.spef $(1)/$(2)_SS.spef
	cd $(1) && ln -f $(2)_SS.spef $(2)_TT.spef && ln -f $(2)_SS.spef $(2)_FF.spef
	python3 scripts/pin_order.py $(3)/final.def $(1)/$(2).pins.tsv --groups $(1)/$(2).pin_groups.tsv
endef

# $(call handoff_top,OUT,DB,SPEF,FUNC_SDC,SHIFT_SDC)
define handoff_top
	$(call handoff_view,$(1),$(2),$(3),$(4),slow)
	$(call handoff_view,$(1),$(2),$(3),$(4),typical)
	$(call handoff_view,$(1),$(2),$(3),$(4),fast)
	$(call handoff_mode,$(1),acq_top,$(2),$(3),func,$(4),$(handoff_bank_libs))
	$(call handoff_mode,$(1),acq_top,$(2),$(3),shift,$(5),$(handoff_bank_libs))
endef

.PHONY: handoff-base handoff-eco handoff-bank-views handoff-top-views handoff-eco-views
.PHONY: handoff-sdc-broken

# The base revision: both layouts brought up to date, then the views
handoff-base: $(BANK_LAYOUT) $(TOP_LAYOUT)
	$(MAKE) handoff-bank-views handoff-top-views

# The later revision is an ECO on the routed base top, so its hand-off
# starts only from its own routed database
handoff-eco:
	@test -f $(ECO_FINAL)/final.odb || { echo "handoff: FAIL $(ECO_FINAL)/final.odb is missing:" \
	  "the later revision's hand-off needs its routed layout (make pnr-eco)"; exit 1; }
	$(MAKE) gds-eco
	$(MAKE) handoff-bank-views handoff-eco-views

# The bank is the same in both revisions. Its LEF and Liberty are the views
# that the top was built and signed off with.
handoff-bank-views:
	python3 scripts/handoff_results.py signoff/acq_bank.toml $(HANDOFF_SIGNOFF)/acq_bank $(HANDOFF_BASE)/acq_bank/signoff
	$(call handoff_copies,$(HANDOFF_BASE)/acq_bank,acq_bank,$(BANK_DIR)/final,$(HANDOFF_SIGNOFF)/acq_bank)
	cp $(BANK_LEF) $(HANDOFF_BASE)/acq_bank/acq_bank.lef
	for pair in $(HANDOFF_CORNERS); do cp $(BANK_VIEW_DIR)/acq_bank_$${pair%%:*}.lib $(HANDOFF_BASE)/acq_bank/acq_bank_$${pair#*:}.lib; done
	$(call handoff_mode,$(HANDOFF_BASE)/acq_bank,acq_bank,$(BANK_DIR)/final/final.odb,$(HANDOFF_BANK_SPEF),func,$(BANK_SDC),)
	$(call handoff_mode,$(HANDOFF_BASE)/acq_bank,acq_bank,$(BANK_DIR)/final/final.odb,$(HANDOFF_BANK_SPEF),shift,$(BANK_SHIFT_SDC),)

handoff-top-views:
	python3 scripts/handoff_results.py signoff/acq_top.toml $(HANDOFF_SIGNOFF)/acq_top $(HANDOFF_BASE)/acq_top/signoff
	$(call handoff_copies,$(HANDOFF_BASE)/acq_top,acq_top,$(TOP_FINAL),$(HANDOFF_SIGNOFF)/acq_top)
	$(call handoff_top,$(HANDOFF_BASE)/acq_top,$(TOP_FINAL)/final.odb,$(HANDOFF_TOP_SPEF),$(TOP_SDC),constraints/acq_top_shift.sdc)

handoff-eco-views: handoff-bank-views
	python3 scripts/handoff_results.py signoff/acq_top-eco.toml $(HANDOFF_SIGNOFF)/acq_top-eco $(HANDOFF_ECO)/acq_top/signoff
	rm -rf $(HANDOFF_ECO)/acq_bank && mkdir -p $(HANDOFF_ECO) && cp -r $(HANDOFF_BASE)/acq_bank $(HANDOFF_ECO)/acq_bank
	$(call handoff_copies,$(HANDOFF_ECO)/acq_top,acq_top,$(ECO_FINAL),$(HANDOFF_SIGNOFF)/acq_top-eco)
	$(call handoff_top,$(HANDOFF_ECO)/acq_top,$(ECO_FINAL)/final.odb,$(HANDOFF_ECO_SPEF),$(ECO_SDC),$(ECO_SHIFT_SDC))

# The read-back check must refuse the bank's written constraints with one
# port budget moved by 10 ps, and with the helper sourced again
HANDOFF_BROKEN = $(HANDOFF)/broken
handoff-sdc-broken: handoff-bank-views
	rm -rf $(HANDOFF_BROKEN) && mkdir -p $(HANDOFF_BROKEN)
	sed 's/^set_input_delay 270.0000 \(.*-max.*smp_i\[2\].*\)$$/set_input_delay 260.0000 \1/' \
	  $(HANDOFF_BASE)/acq_bank/acq_bank_func.sdc > $(HANDOFF_BROKEN)/moved.sdc
	! cmp -s $(HANDOFF_BROKEN)/moved.sdc $(HANDOFF_BASE)/acq_bank/acq_bank_func.sdc
	{ cat $(HANDOFF_BASE)/acq_bank/acq_bank_func.sdc; echo "source /opt/signoff/sdc.tcl"; } > $(HANDOFF_BROKEN)/sourcing.sdc
	@for name in moved sourcing; do \
	  result=0; env HANDOFF_TASK=check HANDOFF_DB=$(BANK_DIR)/final/final.odb HANDOFF_SPEF=$(HANDOFF_BANK_SPEF) \
	    HANDOFF_SDC=$(HANDOFF_BROKEN)/$$name.sdc HANDOFF_OUT=$(HANDOFF_BROKEN) \
	    HANDOFF_RECORD=$(call handoff_record,$(HANDOFF_BASE)/acq_bank,func) \
	    taskset -c $(HANDOFF_CPUS) $(HANDOFF_PNR) $(HANDOFF_SCRIPT) > $(HANDOFF_BROKEN)/$$name.log 2>&1 || result=$$?; \
	  if [ $$result -ne 1 ] || ! grep -q '^handoff: FAIL' $(HANDOFF_BROKEN)/$$name.log; then \
	    echo "FAIL the read-back check took $$name.sdc (status $$result)"; exit 1; fi; \
	  grep '^handoff: \(FAIL\|slacks\)' $(HANDOFF_BROKEN)/$$name.log; \
	done; echo "PASS the read-back check refuses both broken copies"
