SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

YOSYS := /usr/bin/time -f 'elapsed %e s' yosys -q
OPENROAD := /usr/bin/time -f 'elapsed %e s' scripts/flow/openroad.sh
STAMP := python3 scripts/flow/stamp.py
YOSYS_VERSION := --command 'yosys -V'
OPENROAD_VERSION := --command 'openroad -version'

PORT_DESIGN ?= designs/tcc_port.json
PORT_SDC ?= constraints/tcc_port/func.sdc
TOP_DESIGN ?= designs/tcc_top.json
TOP_SDC ?= constraints/tcc_top/flow.sdc

PORT := build/tcc_port
TOP := build/tcc_top
PARTITION_VIEWS := $(PORT)/tcc_port.lef $(PORT)/tcc_port_slow.lib $(PORT)/tcc_port_typical.lib $(PORT)/tcc_port_fast.lib
LIB_SYNTH := flow/lib/kit.tcl flow/lib/synth.tcl scripts/flow/design_files.py
LIB_OPENROAD := flow/lib/kit.tcl flow/lib/openroad.tcl flow/lib/grid.tcl

.PHONY: all tcc_port tcc_top synth floorplan place abstract FORCE

all: tcc_port tcc_top tcc_port_back abstract tcc_top_back
tcc_port: $(PORT)/3_place.odb $(PORT)/3_place.ir
tcc_top: $(TOP)/3_place.odb $(TOP)/3_place.ir
synth: $(PORT)/1_synth.v $(TOP)/1_synth.v
floorplan: $(PORT)/2_floorplan.odb $(TOP)/2_floorplan.odb
place: $(PORT)/3_place.odb $(TOP)/3_place.odb
abstract: $(PARTITION_VIEWS)

# Each stage depends on a stamp of its inputs' content, which is rewritten only
# when that content changes. Dates of sources alone never start a stage.

# PARTITION
$(PORT)/1_synth.stamp: FORCE
	@$(STAMP) $@ --design $(PORT_DESIGN) $(LIB_SYNTH) flow/tcc_port/setup.tcl flow/tcc_port/synth.tcl $(YOSYS_VERSION)
$(PORT)/1_synth.v: $(PORT)/1_synth.stamp
	DESIGN_JSON=$(PORT_DESIGN) $(YOSYS) -l $(PORT)/1_synth.log -c flow/tcc_port/synth.tcl

$(PORT)/2_floorplan.stamp: $(PORT)/1_synth.v FORCE
	@$(STAMP) $@ $< $(PORT_SDC) $(LIB_OPENROAD) flow/tcc_port/setup.tcl flow/tcc_port/floorplan.tcl \
	  flow/tcc_port/pdn.tcl $(OPENROAD_VERSION)
$(PORT)/2_floorplan.odb: $(PORT)/2_floorplan.stamp
	SDC_FILE=$(PORT_SDC) $(OPENROAD) flow/tcc_port/floorplan.tcl 2>&1 | tee $(PORT)/2_floorplan.log

$(PORT)/3_place.stamp: $(PORT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(PORT_SDC) $(LIB_OPENROAD) flow/lib/region.tcl flow/tcc_port/setup.tcl flow/tcc_port/place.tcl \
	  $(OPENROAD_VERSION)
$(PORT)/3_place.odb: $(PORT)/3_place.stamp
	SDC_FILE=$(PORT_SDC) $(OPENROAD) flow/tcc_port/place.tcl 2>&1 | tee $(PORT)/3_place.log

$(PORT)/3_place_ir.stamp: $(PORT)/3_place.odb FORCE
	@$(STAMP) $@ $< $(PORT_SDC) $(LIB_OPENROAD) flow/tcc_port/setup.tcl flow/tcc_port/ir.tcl $(OPENROAD_VERSION)
$(PORT)/3_place.ir: $(PORT)/3_place_ir.stamp
	SDC_FILE=$(PORT_SDC) $(OPENROAD) flow/tcc_port/ir.tcl 2>&1 | tee $(PORT)/3_place_ir.log

# The top is built on the routed partition's views. CI, which stops at
# placement, sets PORT_VIEW_STAGE=3_place.
PORT_VIEW_STAGE ?= 7_final
PORT_VIEW_FILES := $(PORT)/$(PORT_VIEW_STAGE).odb $(if $(filter 7_final,$(PORT_VIEW_STAGE)),$(PORT)/7_final.spef)
$(PORT)/abstract.stamp: $(PORT_VIEW_FILES) FORCE
	@$(STAMP) $@ $(PORT_VIEW_FILES) $(PORT_SDC) constraints/tcc_top/shared.tcl $(LIB_OPENROAD) flow/tcc_port/setup.tcl flow/lib/liberty.tcl \
	  flow/tcc_port/abstract.tcl \
	  $(OPENROAD_VERSION)
$(PARTITION_VIEWS) &: $(PORT)/abstract.stamp
	SDC_FILE=$(PORT_SDC) VIEW=lef VIEW_STAGE=$(PORT_VIEW_STAGE) $(OPENROAD) flow/tcc_port/abstract.tcl 2>&1 | tee $(PORT)/abstract_lef.log
	SDC_FILE=$(PORT_SDC) VIEW=slow VIEW_STAGE=$(PORT_VIEW_STAGE) $(OPENROAD) flow/tcc_port/abstract.tcl 2>&1 | tee $(PORT)/abstract_slow.log
	SDC_FILE=$(PORT_SDC) VIEW=typical VIEW_STAGE=$(PORT_VIEW_STAGE) $(OPENROAD) flow/tcc_port/abstract.tcl 2>&1 | tee $(PORT)/abstract_typical.log
	SDC_FILE=$(PORT_SDC) VIEW=fast VIEW_STAGE=$(PORT_VIEW_STAGE) $(OPENROAD) flow/tcc_port/abstract.tcl 2>&1 | tee $(PORT)/abstract_fast.log

# TOP
$(TOP)/1_synth.stamp: FORCE
	@$(STAMP) $@ --design $(TOP_DESIGN) $(LIB_SYNTH) flow/tcc_top/setup.tcl flow/tcc_top/synth.tcl $(YOSYS_VERSION)
$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	DESIGN_JSON=$(TOP_DESIGN) $(YOSYS) -l $(TOP)/1_synth.log -c flow/tcc_top/synth.tcl

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(LIB_OPENROAD) flow/tcc_top/setup.tcl flow/tcc_top/floorplan.tcl \
	  flow/tcc_top/pdn.tcl $(OPENROAD_VERSION)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/tcc_top/floorplan.tcl 2>&1 | tee $(TOP)/2_floorplan.log

$(TOP)/3_place.stamp: $(TOP)/2_floorplan.odb $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(LIB_OPENROAD) flow/tcc_top/setup.tcl flow/tcc_top/place.tcl $(OPENROAD_VERSION)
$(TOP)/3_place.odb: $(TOP)/3_place.stamp
	SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/tcc_top/place.tcl 2>&1 | tee $(TOP)/3_place.log

$(TOP)/3_place_ir.stamp: $(TOP)/3_place.odb $(PARTITION_VIEWS) signoff/tcc_top.common.toml FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(LIB_OPENROAD) flow/tcc_top/setup.tcl flow/tcc_top/ir.tcl $(OPENROAD_VERSION)
$(TOP)/3_place.ir: $(TOP)/3_place_ir.stamp
	SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/tcc_top/ir.tcl 2>&1 | tee $(TOP)/3_place_ir.log

# LATER STAGES
include flow/scan.mk
include flow/back.mk
include flow/top_back.mk

# OWN CHECKS
include flow/checks_sim.mk
include flow/checks_sta.mk
include flow/test.mk
include flow/handoff.mk

# MODEL CHECKING
include model/murphi/model.mk

# SIGN-OFF OF BOTH LEVELS
# Builds both levels and runs each level's sign-off with --record (the
# partition's parallel MBIST configuration before the top, whose MBIST
# configuration reads it), then the top's drop in the parallel MBIST
# scenario. Each run writes its own folder under build/signoff.
SIGNOFF_CORES ?= 12
.PHONY: signoff
signoff: all
	signoff run signoff/tcc_port.toml --record -j $(SIGNOFF_CORES)
	signoff run signoff/tcc_port_mbist.toml --record -j $(SIGNOFF_CORES)
	signoff run signoff/tcc_top.toml --record -j $(SIGNOFF_CORES)
	signoff run signoff/tcc_top_mbist.toml --only power,ir -j $(SIGNOFF_CORES) --out build/signoff/tcc_top_mbist_ir

# CONTINUOUS INTEGRATION
# The README's test command. Each signoff run gets its own folder, since a run
# empties the one it writes.
CI := build/ci
SIGNOFF_RUN := signoff run
CI_CORES ?= 8

.PHONY: ci ci-function ci-coverage ci-mutants ci-flow ci-early ci-floorplan

ci: ci-function ci-coverage ci-mutants ci-flow ci-early ci-floorplan
	@echo "ci: 6 passed, 0 failed"

ci-function:
	$(SIGNOFF_RUN) signoff/tcc_port.toml --only lock,design,bench -j $(CI_CORES) --out $(CI)/port_function
	$(SIGNOFF_RUN) signoff/tcc_top.toml --only lock,design,bench -j $(CI_CORES) --out $(CI)/top_function

ci-coverage: ci-function
	$(SIGNOFF_RUN) signoff/tcc_port.toml --only coverage -j $(CI_CORES) --out $(CI)/port_coverage
	$(SIGNOFF_RUN) signoff/tcc_top.toml --only coverage -j $(CI_CORES) --out $(CI)/top_coverage

ci-mutants: ci-function
	$(SIGNOFF_RUN) signoff/tcc_port.toml --only mutants -j $(CI_CORES) --out $(CI)/port_mutants
	$(SIGNOFF_RUN) signoff/tcc_top.toml --only mutants -j $(CI_CORES) --out $(CI)/top_mutants

ci-flow:
	$(MAKE) PORT_VIEW_STAGE=3_place $(PORT)/3_place.odb $(PARTITION_VIEWS) $(TOP)/1_synth.v

ci-early: ci-flow
	$(SIGNOFF_RUN) signoff/tcc_port.toml --early $(PORT)/3_place.odb -j $(CI_CORES) --out $(CI)/port_early
	$(SIGNOFF_RUN) signoff/tcc_top.toml --early $(TOP)/1_synth.v -j $(CI_CORES) --out $(CI)/top_early

# The floorplan check must pass on the placed partition and fail on a copy
# with one macro turned and one supply pin cut loose.
ci-floorplan: ci-flow
	@mkdir -p $(CI)
	TCC_CHECK_DB=$(PORT)/3_place.odb $(OPENROAD) scripts/check/floorplan_port.tcl 2>&1 | tee $(CI)/floorplan.log
	TCC_CHECK_DB=$(PORT)/3_place.odb TCC_FAULT_DB=$(CI)/floorplan_fault.odb $(OPENROAD) scripts/check/floorplan_port_fault.tcl
	! TCC_CHECK_DB=$(CI)/floorplan_fault.odb $(OPENROAD) scripts/check/floorplan_port.tcl > $(CI)/floorplan_fault.log 2>&1
	grep -q "FLOORPLAN CHECK FAILED" $(CI)/floorplan_fault.log
