# HAND-OFF VIEWS
# Included after the root Makefile has set PORT, TOP, STAMP and the tool
# commands. Each level's folder is filled from the databases and views that
# exist. None of them is a prerequisite, so that make never starts a stage
# from here: stamps of their content decide what is copied or written again,
# and a missing file stops the stamp.
HANDOFF := build/handoff
HANDOFF_PORT := $(HANDOFF)/tcc_port
HANDOFF_TOP := $(HANDOFF)/tcc_top
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TEST_DIR ?= build/test
HANDOFF_LEVELS ?= tcc_port tcc_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_JOBS ?= 2
HANDOFF_STA := /usr/bin/time -f "elapsed %e s" sta -no_init -no_splash -exit
STA_VERSION := --command 'sta -version'

# The modes that sign-off times at each level
handoff_modes = $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' signoff/$(1).common.toml)
HANDOFF_MODES_tcc_port := $(call handoff_modes,tcc_port)
HANDOFF_MODES_tcc_top := $(call handoff_modes,tcc_top)

# One SDC for each mode and corner, since the clock arrivals that they
# resolve differ by corner
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))
handoff_sessions = $(foreach mode,$(HANDOFF_MODES_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# $(1) level, $(2) sessions named MODE_CORNER
define handoff_write_sdcs
test -n '$(HANDOFF_MODES_$(1))'
printf '%s\n' $(2) | xargs -P $(HANDOFF_JOBS) -I SESSION sh -c \
  'session=SESSION; mode=$${session%_*}; corner=$${session#*_}; \
  HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_PORT_DIR=$(HANDOFF_PORT) HANDOFF_MODE=$$mode \
  HANDOFF_CORNER=$$corner HANDOFF_FLOW_SDC=constraints/$(1)/$$mode.sdc \
  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$$session.sdc \
  $(HANDOFF_STA) scripts/handoff/sdc.tcl > $(HANDOFF_WORK)/$(1)_sdc_$$session.log 2>&1 || \
  { echo "$(1) $$session: no SDC, see $(HANDOFF_WORK)/$(1)_sdc_$$session.log"; exit 1; }'
endef

HANDOFF_FILES_tcc_port := $(addprefix $(HANDOFF_PORT)/tcc_port,.gds .v .spef .lef _slow.lib _typical.lib _fast.lib) \
  $(call handoff_sdcs,tcc_port) $(HANDOFF_PORT)/tcc_port_chains.txt
HANDOFF_FILES_tcc_top := $(addprefix $(HANDOFF_TOP)/tcc_top,.gds .v .spef .lef _slow.lib _typical.lib _fast.lib) \
  $(call handoff_sdcs,tcc_top) $(HANDOFF_TOP)/tcc_top_chains.txt

.PHONY: handoff check_handoff check_handoff_sdc check_handoff_fault check_handoff_sdc_fault

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level)))
	for level in $(HANDOFF_LEVELS); do \
	  (cd $(HANDOFF)/$$level && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS); \
	done
	$(MAKE) --no-print-directory check_handoff

# PARTITION
# The routed block and the views that the top was built on, copied as they
# are. The kit has one set of extraction rules, so one SPEF serves every
# corner.
$(HANDOFF_WORK)/tcc_port_copy.stamp: FORCE
	@$(STAMP) $@ $(PORT)/7_final.gds $(PORT)/7_final.v $(PORT)/7_final.spef $(PARTITION_VIEWS)
$(filter-out %.sdc %_chains.txt,$(HANDOFF_FILES_tcc_port)) &: $(HANDOFF_WORK)/tcc_port_copy.stamp
	mkdir -p $(HANDOFF_PORT)
	cp $(PORT)/7_final.gds $(HANDOFF_PORT)/tcc_port.gds
	cp $(PORT)/7_final.v $(HANDOFF_PORT)/tcc_port.v
	cp $(PORT)/7_final.spef $(HANDOFF_PORT)/tcc_port.spef
	cp $(PARTITION_VIEWS) $(HANDOFF_PORT)/

$(HANDOFF_WORK)/tcc_port_sdc.stamp: FORCE
	@$(STAMP) $@ $(foreach mode,$(HANDOFF_MODES_tcc_port),constraints/tcc_port/$(mode).sdc) scripts/handoff/design.tcl \
	  scripts/handoff/sdc.tcl flow/lib/kit.tcl $(STA_VERSION)
$(call handoff_sdcs,tcc_port) &: $(HANDOFF_WORK)/tcc_port_sdc.stamp $(HANDOFF_PORT)/tcc_port.v $(HANDOFF_PORT)/tcc_port.spef
	$(call handoff_write_sdcs,tcc_port,$(call handoff_sessions,tcc_port))

$(HANDOFF_PORT)/tcc_port_chains.txt: $(HANDOFF_TEST_DIR)/tcc_port_chains.txt
	mkdir -p $(@D)
	cp $< $@

# TOP
# The abstract and the timing views are written here as the partition's are,
# one corner a session, from the routed top with its own parasitics and the
# partition's hand-off views.
$(HANDOFF_WORK)/tcc_top_copy.stamp: FORCE
	@$(STAMP) $@ $(TOP)/7_final.gds $(TOP)/7_final.v $(TOP)/7_final.spef
$(addprefix $(HANDOFF_TOP)/tcc_top,.gds .v .spef) &: $(HANDOFF_WORK)/tcc_top_copy.stamp
	mkdir -p $(HANDOFF_TOP)
	cp $(TOP)/7_final.gds $(HANDOFF_TOP)/tcc_top.gds
	cp $(TOP)/7_final.v $(HANDOFF_TOP)/tcc_top.v
	cp $(TOP)/7_final.spef $(HANDOFF_TOP)/tcc_top.spef

$(HANDOFF_WORK)/tcc_top_views.stamp: $(HANDOFF_PORT)/tcc_port.lef $(HANDOFF_PORT)/tcc_port_slow.lib \
  $(HANDOFF_PORT)/tcc_port_typical.lib $(HANDOFF_PORT)/tcc_port_fast.lib FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP)/7_final.odb $(TOP)/7_final.spef $(TOP_SDC) flow/lib/kit.tcl \
	  flow/lib/openroad.tcl flow/lib/liberty.tcl flow/tcc_top/setup.tcl scripts/handoff/top_views.tcl $(OPENROAD_VERSION)
$(addprefix $(HANDOFF_TOP)/tcc_top,.lef _slow.lib _typical.lib _fast.lib) &: $(HANDOFF_WORK)/tcc_top_views.stamp
	mkdir -p $(HANDOFF_TOP)
	for view in lef slow typical fast; do \
	  VIEW=$$view SDC_FILE=$(TOP_SDC) HANDOFF_DIR=$(HANDOFF_TOP) HANDOFF_PORT_DIR=$(HANDOFF_PORT) \
	    $(OPENROAD) scripts/handoff/top_views.tcl > $(HANDOFF_WORK)/tcc_top_view_$$view.log 2>&1 || \
	    { tail -5 $(HANDOFF_WORK)/tcc_top_view_$$view.log; exit 1; }; \
	done

$(HANDOFF_WORK)/tcc_top_sdc.stamp: FORCE
	@$(STAMP) $@ $(foreach mode,$(HANDOFF_MODES_tcc_top),constraints/tcc_top/$(mode).sdc) scripts/handoff/design.tcl \
	  scripts/handoff/sdc.tcl flow/lib/kit.tcl $(STA_VERSION)
$(call handoff_sdcs,tcc_top) &: $(HANDOFF_WORK)/tcc_top_sdc.stamp $(HANDOFF_TOP)/tcc_top.v $(HANDOFF_TOP)/tcc_top.spef \
  $(HANDOFF_PORT)/tcc_port_slow.lib $(HANDOFF_PORT)/tcc_port_typical.lib $(HANDOFF_PORT)/tcc_port_fast.lib
	$(call handoff_write_sdcs,tcc_top,$(call handoff_sessions,tcc_top))

$(HANDOFF_TOP)/tcc_top_chains.txt: $(HANDOFF_TEST_DIR)/tcc_top_chains.txt
	mkdir -p $(@D)
	cp $< $@

# READ BACK
# Every level's folder as it stands: the abstract and timing views in
# OpenROAD, the GDS in KLayout, and the netlist, SPEF and SDCs in sta by the
# SDC check. A missing file fails.
check_handoff: check_handoff_sdc
	mkdir -p $(HANDOFF_WORK)
	for level in $(HANDOFF_LEVELS); do \
	  HANDOFF_LEVEL=$$level HANDOFF_DIR=$(HANDOFF)/$$level HANDOFF_PORT_DIR=$(HANDOFF_PORT) \
	    $(OPENROAD) scripts/handoff/read_back.tcl > $(HANDOFF_WORK)/read_back_$$level.log 2>&1 || \
	    { tail -5 $(HANDOFF_WORK)/read_back_$$level.log; exit 1; }; \
	  grep -v '^\[INFO\|^elapsed' $(HANDOFF_WORK)/read_back_$$level.log; \
	  python3 scripts/handoff/gds.py $(HANDOFF)/$$level/$$level.gds $(HANDOFF)/$$level/$$level.lef $$level \
	    $$(test $$level = tcc_top && echo tcc_port) || exit 1; \
	done

# HAND-OFF SDC AGAINST THE FLOW'S
# Each mode and corner is timed in sta on the hand-off netlist and SPEF (the
# top with the partition's hand-off Liberty views, as sign-off times it),
# once with the flow's SDC and once with the hand-off SDC. The worst setup
# and hold slack, over all paths and over the port paths, must agree within
# 0.1 ps, with the same count of unconstrained endpoints.
HANDOFF_SDC_DIR ?= $(HANDOFF)
HANDOFF_SDC_OUT ?= $(HANDOFF_WORK)/sdc_check

# Sessions are named LEVEL/MODE_CORNER_KIND
HANDOFF_SDC_SESSIONS = $(foreach level,$(HANDOFF_LEVELS),$(foreach session,$(call handoff_sessions,$(level)),\
  $(level)/$(session)_flow $(level)/$(session)_handoff))

check_handoff_sdc:
	rm -rf $(HANDOFF_SDC_OUT)
	mkdir -p $(addprefix $(HANDOFF_SDC_OUT)/,$(HANDOFF_LEVELS))
	printf '%s\n' $(HANDOFF_SDC_SESSIONS) | xargs -P $(HANDOFF_JOBS) -I SESSION sh -c \
	  'session=SESSION; level=$${session%/*}; name=$${session#*/}; mode=$${name%%_*}; rest=$${name#*_}; \
	  corner=$${rest%_*}; kind=$${rest#*_}; sdc=$(HANDOFF_SDC_DIR)/$$level/$${level}_$${mode}_$$corner.sdc; \
	  test $$kind = flow && sdc=constraints/$$level/$$mode.sdc; \
	  HANDOFF_LEVEL=$$level HANDOFF_DIR=$(HANDOFF)/$$level HANDOFF_PORT_DIR=$(HANDOFF_PORT) HANDOFF_MODE=$$mode \
	  HANDOFF_CORNER=$$corner HANDOFF_TIMED_SDC=$$sdc HANDOFF_SDC_KIND=$$kind \
	  HANDOFF_RESULT=$(HANDOFF_SDC_OUT)/$$session.txt \
	  $(HANDOFF_STA) scripts/handoff/slack.tcl > $(HANDOFF_SDC_OUT)/$$session.log 2>&1' || true
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),tclsh scripts/handoff/compare.tcl $(HANDOFF_SDC_OUT)/$(level) $(level) \
	  "$(HANDOFF_MODES_$(level))" "$(HANDOFF_CORNERS)" | tee $(HANDOFF_SDC_OUT)/$(level).txt || status=1;) \
	exit $$status

# CHECKS ON BAD INPUTS
# The SDC check must fail on a copy of the partition's func SDC at the slow
# corner whose clk_core arrival is 5 ps later for every maximum input delay
HANDOFF_FAULT := $(HANDOFF_WORK)/fault

check_handoff_sdc_fault:
	rm -rf $(HANDOFF_FAULT)/sdc
	mkdir -p $(HANDOFF_FAULT)/sdc/tcc_port
	awk '/^set_input_delay / && / -max / && /get_clocks \{clk_core\}/ {$$2 = sprintf("%.4f", $$2 + 5)} {print}' \
	  $(HANDOFF_PORT)/tcc_port_func_slow.sdc > $(HANDOFF_FAULT)/sdc/tcc_port/tcc_port_func_slow.sdc
	! cmp -s $(HANDOFF_PORT)/tcc_port_func_slow.sdc $(HANDOFF_FAULT)/sdc/tcc_port/tcc_port_func_slow.sdc
	! $(MAKE) --no-print-directory check_handoff_sdc HANDOFF_LEVELS=tcc_port HANDOFF_MODES_tcc_port=func \
	  HANDOFF_CORNERS=slow HANDOFF_SDC_DIR=$(HANDOFF_FAULT)/sdc HANDOFF_SDC_OUT=$(HANDOFF_FAULT)/sdc_check \
	  > $(HANDOFF_FAULT)/sdc.log 2>&1
	grep '^MISMATCH tcc_port func_slow setup from inputs: flow' $(HANDOFF_FAULT)/sdc.log
	grep '^HANDOFF SDC CHECK FAILED' $(HANDOFF_FAULT)/sdc.log

# The read-back must fail on a copy of the partition's views with one pin of
# the fast Liberty view renamed
check_handoff_fault:
	rm -rf $(HANDOFF_FAULT)/views
	mkdir -p $(HANDOFF_FAULT)/views
	cp $(HANDOFF_PORT)/tcc_port.lef $(HANDOFF_PORT)/tcc_port_slow.lib $(HANDOFF_PORT)/tcc_port_typical.lib \
	  $(HANDOFF_FAULT)/views/
	sed 's/pin("ctx_credit")/pin("ctx_credit_renamed")/' $(HANDOFF_PORT)/tcc_port_fast.lib \
	  > $(HANDOFF_FAULT)/views/tcc_port_fast.lib
	! cmp -s $(HANDOFF_PORT)/tcc_port_fast.lib $(HANDOFF_FAULT)/views/tcc_port_fast.lib
	! HANDOFF_LEVEL=tcc_port HANDOFF_DIR=$(HANDOFF_FAULT)/views $(OPENROAD) scripts/handoff/read_back.tcl \
	  > $(HANDOFF_FAULT)/views.log 2>&1
	grep 'tcc_port_fast.lib differs from tcc_port.lef: missing {ctx_credit}, extra {ctx_credit_renamed}' \
	  $(HANDOFF_FAULT)/views.log
