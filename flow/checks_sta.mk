# FLAT TIMING
# Included after the root Makefile has set PORT, TOP and the tool commands.
# Every mode of the top at both corners, one sta session each, at most
# FLAT_JOBS at a time.
STA := /usr/bin/time -f "elapsed %e s" sta -no_init -no_splash -exit
CHECKS_STA := build/checks_sta

FLAT_TOP_NETLIST ?= $(TOP)/7_final.v
FLAT_PORT_NETLIST ?= $(PORT)/7_final.v
FLAT_TOP_SPEF ?= $(TOP)/7_final.spef
FLAT_PORT_SPEF ?= $(PORT)/7_final.spef
FLAT_SDC_DIR ?= constraints/tcc_top
FLAT_CLOCKS ?= propagated
FLAT_OUT ?= $(CHECKS_STA)/flat
FLAT_MODES ?= func shift capture mbist jtag
FLAT_CORNERS ?= slow fast
FLAT_JOBS ?= 2

.PHONY: check_flat check_flat_dev check_flat_fault

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS)

# The inputs are checked, not built, so a missing one fails the check. A
# session that stops leaves no report, which the summary fails too.
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_PORT_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PORT_SPEF) \
  $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_DIR)/$(mode).sdc)

check_flat:
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	@for file in $(FLAT_INPUTS); do \
	  test -r $$file || { echo "FLAT TIMING FAILED: $$file is missing" | tee $(FLAT_OUT)/summary.txt; exit 1; }; \
	done
	printf '%s\n' $(FLAT_SESSIONS) | xargs -P $(FLAT_JOBS) -I SESSION sh -c \
	  'session=SESSION; mode=$${session%_*}; $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$${session#*_} \
	  FLAT_SDC=$(FLAT_SDC_DIR)/$$mode.sdc FLAT_REPORT=$(FLAT_OUT)/$$session.rpt \
	  $(STA) scripts/check/flat_sta.tcl > $(FLAT_OUT)/$$session.log 2>&1' || true
	tclsh scripts/check/flat_summary.tcl $(FLAT_OUT) "$(FLAT_MODES)" "$(FLAT_CORNERS)"

# FLAT TIMING BEFORE ROUTING
# The same check on the scanned partition and the placed top, with placement
# estimates for parasitics and ideal clocks, while the final files are
# missing. The netlists are written afresh from the databases named, which
# are not rebuilt.
FLAT_DEV_PORT_DB ?= $(PORT)/4_scan.odb
FLAT_DEV_TOP_DB ?= $(TOP)/3_place.odb
FLAT_DEV_PORT := $(CHECKS_STA)/tcc_port_$(basename $(notdir $(FLAT_DEV_PORT_DB)))
FLAT_DEV_TOP := $(CHECKS_STA)/tcc_top_$(basename $(notdir $(FLAT_DEV_TOP_DB)))
FLAT_DEV = FLAT_TOP_NETLIST=$(FLAT_DEV_TOP).v FLAT_PORT_NETLIST=$(FLAT_DEV_PORT).v FLAT_TOP_SPEF=$(FLAT_DEV_TOP).spef \
  FLAT_CLOCKS=ideal

.PHONY: flat_dev_inputs
flat_dev_inputs:
	mkdir -p $(CHECKS_STA)
	FLAT_LEVEL=tcc_port FLAT_DB=$(FLAT_DEV_PORT_DB) FLAT_NETLIST=$(FLAT_DEV_PORT).v FLAT_SPEF=$(FLAT_DEV_PORT).spef \
	  $(OPENROAD) scripts/check/flat_netlist.tcl > $(FLAT_DEV_PORT).log 2>&1
	FLAT_LEVEL=tcc_top FLAT_DB=$(FLAT_DEV_TOP_DB) FLAT_NETLIST=$(FLAT_DEV_TOP).v FLAT_SPEF=$(FLAT_DEV_TOP).spef \
	  $(OPENROAD) scripts/check/flat_netlist.tcl > $(FLAT_DEV_TOP).log 2>&1

check_flat_dev: flat_dev_inputs
	$(MAKE) --no-print-directory check_flat $(FLAT_DEV) FLAT_PORT_SPEF=$(FLAT_DEV_PORT).spef

# FLAT TIMING ON BAD INPUTS
# func at the slow corner must fail once with one net left out of the
# partition's SPEF, and once with the core period cut to 1000 ps, each for its
# own reason
FLAT_FAULT := $(CHECKS_STA)/fault/flat
FLAT_FAULT_RUN = $(MAKE) --no-print-directory check_flat FLAT_MODES=func FLAT_CORNERS=slow $(FLAT_DEV)

check_flat_fault: flat_dev_inputs
	rm -rf $(FLAT_FAULT)
	mkdir -p $(FLAT_FAULT)/sdc
	awk '/^\*D_NET / && ++count == 100 {skip = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
	  $(FLAT_DEV_PORT).spef > $(FLAT_FAULT)/dropped_net.spef
	! $(FLAT_FAULT_RUN) FLAT_PORT_SPEF=$(FLAT_FAULT)/dropped_net.spef FLAT_OUT=$(FLAT_FAULT)/spef > $(FLAT_FAULT)/spef.log 2>&1
	grep '^FAIL func_slow: .*unannotated' $(FLAT_FAULT)/spef.log
	sed 's/-period 1111 \[get_ports clk_core\]/-period 1000 [get_ports clk_core]/' constraints/tcc_top/func.sdc \
	  > $(FLAT_FAULT)/sdc/func.sdc
	! cmp -s constraints/tcc_top/func.sdc $(FLAT_FAULT)/sdc/func.sdc
	! $(FLAT_FAULT_RUN) FLAT_PORT_SPEF=$(FLAT_DEV_PORT).spef FLAT_SDC_DIR=$(FLAT_FAULT)/sdc FLAT_OUT=$(FLAT_FAULT)/period \
	  > $(FLAT_FAULT)/period.log 2>&1
	grep '^FAIL func_slow: setup slack -' $(FLAT_FAULT)/period.log
	@echo "flat timing failed on both bad inputs, each for its own reason"

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Each level from its latest database, the routed one once it exists. A
# level's table fails on a miss that has no row in signoff/pending.
TARGETS_PORT_DB ?= $(firstword $(wildcard $(PORT)/7_final.odb $(PORT)/5_cts.odb $(PORT)/4_scan.odb $(PORT)/3_place.odb))
TARGETS_TOP_DB ?= $(firstword $(wildcard $(TOP)/7_final.odb $(TOP)/5_cts.odb $(TOP)/4_scan.odb $(TOP)/3_place.odb))
TARGETS_PORT_CHAINS ?= $(PORT)/scan_chains.txt
TARGETS_TOP_CHAINS ?= $(TOP)/scan_chains.txt
TARGETS_PENDING ?= signoff/pending
TARGETS_RUN = TARGETS_PENDING=$(TARGETS_PENDING) $(OPENROAD) scripts/check/targets.tcl

.PHONY: check_targets check_targets_fault

check_targets:
	mkdir -p $(CHECKS_STA)
	TARGETS_LEVEL=tcc_port TARGETS_DB=$(TARGETS_PORT_DB) TARGETS_CHAINS=$(TARGETS_PORT_CHAINS) $(TARGETS_RUN) \
	  > $(CHECKS_STA)/targets_port.log 2>&1; port=$$?; \
	TARGETS_LEVEL=tcc_top TARGETS_DB=$(TARGETS_TOP_DB) TARGETS_CHAINS=$(TARGETS_TOP_CHAINS) $(TARGETS_RUN) \
	  > $(CHECKS_STA)/targets_top.log 2>&1; top=$$?; \
	for log in $(CHECKS_STA)/targets_port.log $(CHECKS_STA)/targets_top.log; do \
	  grep -q '^targets of' $$log && sed -n '/^targets of/,/^TARGETS/p' $$log || tail -5 $$log; \
	done; \
	test $$port -eq 0 && test $$top -eq 0

# The partition's table must fail with 20 flops moved from chain 1 to chain
# 0, with the scan wire limit cut to 0.5%, with the wire of scan_in[0]
# removed from a copy of its database, and with ten scan flops moved 3 um off
# their routes in another copy, each for its own reason. The moved flops'
# nets can no longer be tied to their pins, so they count whole and the
# scan-only wire must grow. The scan wire runs read a pending list without
# the scan wire rows, which would excuse them.
TARGETS_FAULT := $(CHECKS_STA)/fault/targets
TARGETS_FAULT_RUN = TARGETS_LEVEL=tcc_port TARGETS_CHAINS=$(TARGETS_PORT_CHAINS) \
  TARGETS_PENDING=$(TARGETS_FAULT)/pending $(OPENROAD)

check_targets_fault:
	rm -rf $(TARGETS_FAULT)
	mkdir -p $(TARGETS_FAULT)/unrouted $(TARGETS_FAULT)/moved
	awk '/^chain 0 / {$$5 += 20} /^chain 1 / {$$5 -= 20; held = $$0; moving = 20; next} \
	  moving > 0 {print; if (--moving == 0) print held; next} {print}' $(TARGETS_PORT_CHAINS) \
	  > $(TARGETS_FAULT)/unbalanced_chains.txt
	! TARGETS_LEVEL=tcc_port TARGETS_DB=$(TARGETS_PORT_DB) TARGETS_CHAINS=$(TARGETS_FAULT)/unbalanced_chains.txt \
	  $(TARGETS_RUN) > $(TARGETS_FAULT)/targets.log 2>&1
	grep '^scan chain lengths .* MISS$$' $(TARGETS_FAULT)/targets.log
	grep '^TARGETS FAILED' $(TARGETS_FAULT)/targets.log
	grep -v '^\(tcc_port\.\)\?scan_wirelength' $(TARGETS_PENDING) > $(TARGETS_FAULT)/pending
	sed 's/^set scan_wire_limit 3.0 /set scan_wire_limit 0.5 /' scripts/check/targets.tcl > $(TARGETS_FAULT)/limit.tcl
	! cmp -s scripts/check/targets.tcl $(TARGETS_FAULT)/limit.tcl
	! TARGETS_DB=$(TARGETS_PORT_DB) $(TARGETS_FAULT_RUN) $(TARGETS_FAULT)/limit.tcl > $(TARGETS_FAULT)/limit.log 2>&1
	grep '^scan-only wire, .* under 0.5% .*[0-9]% (.* MISS$$' $(TARGETS_FAULT)/limit.log
	grep '^TARGETS FAILED' $(TARGETS_FAULT)/limit.log
	printf '%s\n' 'read_db $(TARGETS_PORT_DB)' 'set net [[ord::get_db_block] findNet {scan_in[0]}]' \
	  'odb::dbWire_destroy [$$net getWire]' 'write_db $(TARGETS_FAULT)/unrouted/7_final.odb' > $(TARGETS_FAULT)/unroute.tcl
	$(OPENROAD) $(TARGETS_FAULT)/unroute.tcl > $(TARGETS_FAULT)/unroute.log 2>&1
	! TARGETS_DB=$(TARGETS_FAULT)/unrouted/7_final.odb $(TARGETS_FAULT_RUN) scripts/check/targets.tcl \
	  > $(TARGETS_FAULT)/unrouted.log 2>&1
	grep '^scan-only wire, .* no routed wire on 1 signal net, first scan_in\[0\] *MISS$$' $(TARGETS_FAULT)/unrouted.log
	grep '^TARGETS FAILED' $(TARGETS_FAULT)/unrouted.log
	printf '%s\n' 'read_db $(TARGETS_PORT_DB)' 'set flops {}' \
	  'foreach inst [[ord::get_db_block] getInsts] {if {[string match SDFH* [[$$inst getMaster] getName]]} {lappend flops $$inst}}' \
	  'foreach inst [lrange $$flops 0 9] {lassign [$$inst getLocation] x y; $$inst setLocation [expr {$$x + 3000}] [expr {$$y + 3000}]}' \
	  'write_db $(TARGETS_FAULT)/moved/7_final.odb' > $(TARGETS_FAULT)/move.tcl
	$(OPENROAD) $(TARGETS_FAULT)/move.tcl > $(TARGETS_FAULT)/move.log 2>&1
	! TARGETS_DB=$(TARGETS_FAULT)/moved/7_final.odb $(TARGETS_FAULT_RUN) scripts/check/targets.tcl \
	  > $(TARGETS_FAULT)/moved.log 2>&1
	grep '^scan-only wire, .* [1-9][0-9]* shared nets not tied to their pins and counted whole) *MISS$$' \
	  $(TARGETS_FAULT)/moved.log
	test $$(sed -n 's/^scan-only wire, [^(]*(\([0-9]*\) of .*/\1/p' $(TARGETS_FAULT)/moved.log) \
	  -gt $$(sed -n 's/^scan-only wire, [^(]*(\([0-9]*\) of .*/\1/p' $(TARGETS_FAULT)/limit.log)
	grep '^TARGETS FAILED' $(TARGETS_FAULT)/moved.log
	@echo "the targets table failed on all four bad inputs, each for its own reason"

# RESET CROSSING OF HRESETN
# hresetn may fall between two hclk edges. Every flop or clock gate whose
# next value it reaches through logic must be one that it resets, so that the
# second low edge puts it right. The flops that it resets may each see the
# assertion or not, so a flop or clock gate that it does not reset must read
# at most one of them. check_rdc reads the top's final netlist, and
# check_rdc_synth its synthesis netlist, rebuilt first if the RTL has changed.
RDC := build/checks_rdc
RDC_NETLIST ?= $(TOP)/7_final.v
RDC_NAME = $(notdir $(basename $(RDC_NETLIST)))
RDC_RUN = $(YOSYS) -c scripts/check/reset_crossing.tcl

.PHONY: check_rdc check_rdc_synth check_rdc_fault

check_rdc:
	mkdir -p $(RDC)
	@test -r $(RDC_NETLIST) || { echo "RDC CHECK FAILED: $(RDC_NETLIST) is missing" | tee $(RDC)/$(RDC_NAME).rpt; exit 1; }
	RDC_NETLIST=$(RDC_NETLIST) RDC_REPORT=$(RDC)/$(RDC_NAME).rpt $(RDC_RUN) 2>&1 | tee $(RDC)/$(RDC_NAME).log
	grep -q '^RDC CHECK PASSED' $(RDC)/$(RDC_NAME).rpt

check_rdc_synth: $(TOP)/1_synth.v
	$(MAKE) --no-print-directory check_rdc RDC_NETLIST=$<

# The test case's request flop and eight holding flops take hresetn through
# their start term and have no reset. Its eight capture flops and their clock
# gate have no reset and are enabled by the AND of two flops that hresetn
# resets, while last_q reads one of them only. The check must fail and name
# those eighteen alone, once with the case's synchronizer listed, and once
# without the list, when it must name the synchronizer's first stage as well.
RDC_FAULT := $(RDC)/fault
RDC_FAULT_RUN = RDC_TOP=tcc_reset_crossing_fault RDC_CLOCKS=hclk RDC_NETLIST=$(RDC_FAULT)/case.v $(RDC_RUN)

check_rdc_fault:
	rm -rf $(RDC_FAULT)
	mkdir -p $(RDC_FAULT)
	RDC_CASE_NETLIST=$(RDC_FAULT)/case.v $(YOSYS) -l $(RDC_FAULT)/case_synth.log -c scripts/check/reset_crossing_case.tcl
	! RDC_SYNCHRONIZERS=tests/cases/reset_crossing_synchronizers.txt RDC_REPORT=$(RDC_FAULT)/listed.rpt $(RDC_FAULT_RUN) \
	  > $(RDC_FAULT)/listed.log 2>&1
	grep 'not reset by hresetn$$' $(RDC_FAULT)/listed.rpt
	grep -q '^request_q\S* .* D  *not reset by hresetn$$' $(RDC_FAULT)/listed.rpt
	test $$(grep -c '^hold_q\[[0-7]\]\S* .* CLK  *not reset by hresetn$$' $(RDC_FAULT)/listed.rpt) -eq 8
	test $$(grep -c 'not reset by hresetn$$' $(RDC_FAULT)/listed.rpt) -eq 9
	grep -q '^u_sync_reset\.meta_q\S* .* D  *listed: ' $(RDC_FAULT)/listed.rpt
	grep -q '^9 state elements that hresetn reaches but does not reset$$' $(RDC_FAULT)/listed.rpt
	grep 'armed_q\S*, ready_q\S*$$' $(RDC_FAULT)/listed.rpt
	test $$(grep -c '^capture_q\[[0-7]\]\S* .* CLK  *armed_q\S*, ready_q\S*$$' $(RDC_FAULT)/listed.rpt) -eq 8
	grep -q '^\S\S*  *ICG\S*  *ENA  *armed_q\S*, ready_q\S*$$' $(RDC_FAULT)/listed.rpt
	test $$(grep -c 'armed_q\S*, ready_q\S*$$' $(RDC_FAULT)/listed.rpt) -eq 9
	! grep -q '^last_q' $(RDC_FAULT)/listed.rpt
	grep -q '^  one of them  *1$$' $(RDC_FAULT)/listed.rpt
	grep -q '^9 state elements that read two or more flops that hresetn resets$$' $(RDC_FAULT)/listed.rpt
	grep -q '^RDC CHECK FAILED' $(RDC_FAULT)/listed.rpt
	! RDC_REPORT=$(RDC_FAULT)/unlisted.rpt $(RDC_FAULT_RUN) > $(RDC_FAULT)/unlisted.log 2>&1
	grep -q '^u_sync_reset\.meta_q\S* .* D  *first stage, not listed$$' $(RDC_FAULT)/unlisted.rpt
	grep -q '^10 state elements that hresetn reaches but does not reset$$' $(RDC_FAULT)/unlisted.rpt
	grep -q '^9 state elements that read two or more flops that hresetn resets$$' $(RDC_FAULT)/unlisted.rpt
	grep -q '^RDC CHECK FAILED' $(RDC_FAULT)/unlisted.rpt
	@echo "reset crossing check fails on the test case, as it must"

# SCAN ENABLE TIMING
# Each level in shift and capture at SS: every load of scan_en (SE pins, clock
# gates, scan-out gates and the partitions' pins) must lie on a path from the
# port, and the worst setup and hold slack of those paths must be met. The
# final databases are read with their SPEF. Set the SPEF empty for a database
# before routing, which then takes placement estimates.
SCAN_ENABLE_PORT_DB ?= $(PORT)/7_final.odb
SCAN_ENABLE_TOP_DB ?= $(TOP)/7_final.odb
SCAN_ENABLE_PORT_SPEF ?= $(PORT)/7_final.spef
SCAN_ENABLE_TOP_SPEF ?= $(TOP)/7_final.spef
SCAN_ENABLE_SDC_DIR ?= constraints
SCAN_ENABLE_OUT ?= $(CHECKS_STA)/scan_enable
SCAN_ENABLE_LEVELS ?= tcc_port tcc_top
SCAN_ENABLE_MODES ?= shift capture
SCAN_ENABLE_RUN := scripts/flow/openroad.sh

.PHONY: check_scan_enable check_scan_enable_fault

check_scan_enable:
	rm -rf $(SCAN_ENABLE_OUT)
	mkdir -p $(SCAN_ENABLE_OUT)
	for level in $(SCAN_ENABLE_LEVELS); do for mode in $(SCAN_ENABLE_MODES); do echo $$level $$mode; done; done | \
	  xargs -P 2 -L 1 sh -c 'level=$$0; mode=$$1; \
	  if [ $$level = tcc_port ]; then db=$(SCAN_ENABLE_PORT_DB); spef=$(SCAN_ENABLE_PORT_SPEF); \
	  else db=$(SCAN_ENABLE_TOP_DB); spef=$(SCAN_ENABLE_TOP_SPEF); fi; \
	  SCAN_ENABLE_LEVEL=$$level SCAN_ENABLE_DB=$$db SCAN_ENABLE_SPEF=$$spef \
	  SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC_DIR)/$$level/$$mode.sdc SCAN_ENABLE_REPORT=$(SCAN_ENABLE_OUT)/$${level}_$$mode.rpt \
	  $(SCAN_ENABLE_RUN) scripts/check/scan_enable.tcl > $(SCAN_ENABLE_OUT)/$${level}_$$mode.log 2>&1' || true
	@failed=0; for level in $(SCAN_ENABLE_LEVELS); do for mode in $(SCAN_ENABLE_MODES); do \
	  report=$(SCAN_ENABLE_OUT)/$${level}_$$mode.rpt; \
	  if [ -r $$report ] && grep -q '^result' $$report; then grep '^\(PASS\|FAIL\) ' $$report; \
	  else echo "FAIL $$level $$mode: no report, see $(SCAN_ENABLE_OUT)/$${level}_$$mode.log"; failed=1; fi; \
	  grep -q '^result PASS$$' $$report 2>/dev/null || failed=1; \
	done; done; \
	if [ $$failed = 1 ]; then echo "SCAN ENABLE TIMING FAILED"; exit 1; fi; echo "scan enable timing passed"

# The same check on the partition in capture with scan_en held at 0, as
# before it was timed, must fail on untimed loads
SCAN_ENABLE_FAULT := $(CHECKS_STA)/fault/scan_enable

check_scan_enable_fault:
	rm -rf $(SCAN_ENABLE_FAULT)
	mkdir -p $(SCAN_ENABLE_FAULT)/sdc/tcc_port
	{ cat constraints/tcc_port/capture.sdc; echo 'set_case_analysis 0 [get_ports scan_en]'; } \
	  > $(SCAN_ENABLE_FAULT)/sdc/tcc_port/capture.sdc
	! $(MAKE) --no-print-directory check_scan_enable SCAN_ENABLE_LEVELS=tcc_port SCAN_ENABLE_MODES=capture \
	  SCAN_ENABLE_SDC_DIR=$(SCAN_ENABLE_FAULT)/sdc SCAN_ENABLE_OUT=$(SCAN_ENABLE_FAULT)/out > $(SCAN_ENABLE_FAULT)/run.log 2>&1
	grep '^FAIL tcc_port capture setup: \([0-9]*\) loads of scan_en, \1 untimed, worst slack none$$' $(SCAN_ENABLE_FAULT)/run.log
	grep '^SCAN ENABLE TIMING FAILED' $(SCAN_ENABLE_FAULT)/run.log
	@echo "scan enable timing failed with scan_en held, as it must"
