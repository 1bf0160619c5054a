# OWN SIMULATION CHECKS
# Included after the root Makefile has set PORT, TOP, STAMP and the tool
# commands. Each check prints PASSED or FAILED, and a failure stops make.
SIM := build/checks_sim

# NETLISTS AND CHAIN DEFINITIONS
# The final netlists, and the chain definitions of the hand-off, by default.
# Earlier ones can stand in, for example
#   make check_sim PORT_SIM_NETLIST=build/checks_sim/tcc_port/4_scan.v TOP_SIM_NETLIST=build/checks_sim/tcc_top/4_scan.v \
#     PORT_SIM_CHAINS=build/checks_sim/tcc_port/4_scan_chains.txt TOP_SIM_CHAINS=build/checks_sim/tcc_top/4_scan_chains.txt
#   make check_mbist_sim PORT_SIM_NETLIST=build/tcc_port/1_synth.v TOP_SIM_NETLIST=build/tcc_top/1_synth.v
# The scan bench reads the hand-off format only, not the scan stage's own
# chain files, so the scan-stage definitions are written in that format below.
PORT_SIM_NETLIST ?= $(PORT)/7_final.v
TOP_SIM_NETLIST ?= $(TOP)/7_final.v
PORT_SIM_CHAINS ?= build/handoff/tcc_port/tcc_port_chains.txt
TOP_SIM_CHAINS ?= build/handoff/tcc_top/tcc_top_chains.txt

# Verilator builds take three threads, so the checks run one after another.
# With --x-initial unique a run can start every flop and memory at zeros,
# ones or random values.
VERILATOR := /usr/bin/time -f 'elapsed %e s' verilator --binary --timing -j 3 --timescale 1ns/1ps --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
RANDOM_START := +verilator+rand+reset+2 +verilator+seed+5
VERILATOR_VERSION := --command 'verilator --version'
IVERILOG := iverilog -g2012
IVERILOG_VERSION := --command 'iverilog -V'
SIM_CELLS := $(SIM)/cells.v
SIM_MACROS := models/fakeregfile_128x64.sv models/fakeram7_256x256.sv
KIT_SEQ_MODELS := /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN)'))['files']))")

.PHONY: check_sim check_sim_faults
.PHONY: check_scan_sim_port check_scan_sim_top check_mbist_sim check_reset_x_sim check_reset_x_sim_netlist
.PHONY: check_scan_sim_fault check_scan_sim_reset_fault check_scan_sim_chains_fault check_scan_sim_enable_fault
.PHONY: check_mbist_sim_fault
.PHONY: check_reset_x_sim_fault check_reset_x_sim_netlist_fault check_reset_x_resolve_fault
.NOTPARALLEL: check_sim check_sim_faults

check_sim: check_scan_sim_port check_scan_sim_top check_mbist_sim check_reset_x_sim check_reset_x_sim_netlist
check_sim_faults: check_scan_sim_fault check_scan_sim_reset_fault check_scan_sim_chains_fault \
  check_scan_sim_enable_fault check_mbist_sim_fault check_reset_x_sim_fault \
  check_reset_x_sim_netlist_fault check_reset_x_resolve_fault

# CELL MODELS
$(SIM)/cells.stamp: FORCE
	@$(STAMP) $@ scripts/check/sim/cells.tcl tb/gate/clock_gate_cell.sv flow/lib/kit.tcl $(YOSYS_VERSION)
$(SIM_CELLS): $(SIM)/cells.stamp
	TCC_CELLS=$@ $(YOSYS) -c scripts/check/sim/cells.tcl

# SCAN-STAGE NETLISTS
# Written like the final ones, for work before routing, each with its chain
# definitions written as the hand-off's are
$(SIM)/tcc_port/4_scan.v: $(PORT)/4_scan.odb scripts/check/sim/write_netlist.tcl
	@mkdir -p $(@D)
	TCC_CHECK_DB=$< TCC_NETLIST=$@ $(OPENROAD) scripts/check/sim/write_netlist.tcl
$(SIM)/tcc_top/4_scan.v: $(TOP)/4_scan.odb scripts/check/sim/write_netlist.tcl
	@mkdir -p $(@D)
	TCC_CHECK_DB=$< TCC_NETLIST=$@ $(OPENROAD) scripts/check/sim/write_netlist.tcl
$(SIM)/tcc_port/4_scan_chains.txt: $(PORT)/4_scan.odb scripts/test/chain_file.tcl
	@mkdir -p $(@D)
	TCC_LEVEL=tcc_port TCC_CHAIN_DB=$< TCC_CHAIN_FILE=$@ $(OPENROAD) scripts/test/chain_file.tcl
$(SIM)/tcc_top/4_scan_chains.txt: $(TOP)/4_scan.odb $(SIM)/tcc_port/4_scan_chains.txt scripts/test/chain_file.tcl
	@mkdir -p $(@D)
	TCC_LEVEL=tcc_top TCC_CHAIN_DB=$< TCC_PORT_CHAINS=$(SIM)/tcc_port/4_scan_chains.txt TCC_CHAIN_FILE=$@ \
	  $(OPENROAD) scripts/test/chain_file.tcl

# VERILATOR BUILDS
# Each build NAME has its files in SIM_FILES_NAME, its bench in SIM_TOP_NAME
# and its options in SIM_FLAGS_NAME. It is rebuilt when the content or the
# path of a file changes, or this file does.
SIM_FILES_scan_port = $(SIM_CELLS) models/fakeregfile_128x64.sv $(PORT_SIM_NETLIST) tb/gate/scan_shift_tb.sv
SIM_TOP_scan_port := scan_shift_tb
SIM_FILES_scan_top = $(SIM_CELLS) $(SIM_MACROS) $(PORT_SIM_NETLIST) $(TOP_SIM_NETLIST) tb/gate/scan_shift_tb.sv
SIM_TOP_scan_top := scan_shift_tb
SIM_FLAGS_scan_top := -DTCC_SCAN_TOP
SIM_FILES_scan_fault = $(SIM_CELLS) models/fakeregfile_128x64.sv $(SIM)/fault/tcc_port_scan.v tb/gate/scan_shift_tb.sv
SIM_TOP_scan_fault := scan_shift_tb
SIM_FILES_mbist = $(SIM_CELLS) $(SIM_MACROS) $(PORT_SIM_NETLIST) $(TOP_SIM_NETLIST) tb/gate/mbist_tb.sv
SIM_TOP_mbist := mbist_tb
SIM_FILES_mbist_fault = $(SIM_CELLS) $(SIM_MACROS) $(SIM)/fault/tcc_port_mbist.v $(TOP_SIM_NETLIST) tb/gate/mbist_tb.sv
SIM_TOP_mbist_fault := mbist_tb

$(SIM)/scan_port.stamp: $(SIM_CELLS) $(PORT_SIM_NETLIST) FORCE
	@$(STAMP) $@ $(SIM_FILES_scan_port) flow/checks_sim.mk $(VERILATOR_VERSION)
$(SIM)/scan_top.stamp: $(SIM_CELLS) $(PORT_SIM_NETLIST) $(TOP_SIM_NETLIST) FORCE
	@$(STAMP) $@ $(SIM_FILES_scan_top) flow/checks_sim.mk $(VERILATOR_VERSION)
$(SIM)/scan_fault.stamp: $(SIM_CELLS) $(SIM)/fault/tcc_port_scan.v FORCE
	@$(STAMP) $@ $(SIM_FILES_scan_fault) flow/checks_sim.mk $(VERILATOR_VERSION)
$(SIM)/mbist.stamp: $(SIM_CELLS) $(PORT_SIM_NETLIST) $(TOP_SIM_NETLIST) FORCE
	@$(STAMP) $@ $(SIM_FILES_mbist) flow/checks_sim.mk $(VERILATOR_VERSION)
$(SIM)/mbist_fault.stamp: $(SIM_CELLS) $(SIM)/fault/tcc_port_mbist.v $(TOP_SIM_NETLIST) FORCE
	@$(STAMP) $@ $(SIM_FILES_mbist_fault) flow/checks_sim.mk $(VERILATOR_VERSION)

$(SIM)/%/obj/sim: $(SIM)/%.stamp
	@mkdir -p $(SIM)/$*
	$(VERILATOR) --top-module $(SIM_TOP_$*) $(SIM_FLAGS_$*) -Mdir $(SIM)/$*/obj -o sim $(SIM_FILES_$*) \
	  > $(SIM)/$*/build.log 2>&1 || { tail -20 $(SIM)/$*/build.log; false; }
	@tail -1 $(SIM)/$*/build.log

# SCAN SHIFT
# The bench follows the test procedure of the chain definitions, and fails on
# any line of them that it does not read. A top run reads the partition's
# definitions as well, for the cells of the partition segments.
check_scan_sim_port: $(SIM)/scan_port/obj/sim $(PORT_SIM_CHAINS)
	$< +chains=$(PORT_SIM_CHAINS) $(RANDOM_START) 2>&1 | tee $(SIM)/scan_port.log
	grep -q '^SCAN SHIFT PASSED' $(SIM)/scan_port.log

check_scan_sim_top: $(SIM)/scan_top/obj/sim $(TOP_SIM_CHAINS) $(PORT_SIM_CHAINS)
	$< +chains=$(TOP_SIM_CHAINS) +partition_chains=$(PORT_SIM_CHAINS) $(RANDOM_START) 2>&1 | tee $(SIM)/scan_top.log
	grep -q '^SCAN SHIFT PASSED' $(SIM)/scan_top.log

# The partition netlist loses flop 100 of chain 3, and the definitions do
# not change, so the check must name chain 3 and no other.
$(SIM)/fault/tcc_port_scan.stamp: $(PORT_SIM_NETLIST) $(PORT_SIM_CHAINS) FORCE
	@$(STAMP) $@ $(PORT_SIM_NETLIST) $(PORT_SIM_CHAINS) scripts/check/sim/netlist_fault.tcl flow/checks_sim.mk
$(SIM)/fault/tcc_port_scan.v: $(SIM)/fault/tcc_port_scan.stamp
	tclsh scripts/check/sim/netlist_fault.tcl $(PORT_SIM_NETLIST) $@ bypass $(PORT_SIM_CHAINS) 3 100

check_scan_sim_fault: $(SIM)/scan_fault/obj/sim $(PORT_SIM_CHAINS)
	! $< +chains=$(PORT_SIM_CHAINS) $(RANDOM_START) > $(SIM)/scan_fault.log 2>&1
	grep '^FAIL' $(SIM)/scan_fault.log
	grep -q '^FAIL chain 3: length' $(SIM)/scan_fault.log
	test -z "$$(grep '^FAIL' $(SIM)/scan_fault.log | grep -v '^FAIL chain 3: ')"
	grep -q '^SCAN SHIFT FAILED' $(SIM)/scan_fault.log
	@echo "scan shift check fails on the broken netlist, as it must"

# Copies of the partition's definitions: one gives chain 5 two flops more
# than it has, the other flips the LOAD of flop 300 on chain 2. Each run must
# fail in simulation and name that chain alone.
check_scan_sim_chains_fault: $(SIM)/scan_port/obj/sim $(PORT_SIM_CHAINS)
	@mkdir -p $(SIM)/fault
	awk '$$1 == "chain" { chain = $$2; if (chain == 5) $$5 += 2 } { print }' $(PORT_SIM_CHAINS) \
	  > $(SIM)/fault/tcc_port_length.txt
	! cmp -s $(PORT_SIM_CHAINS) $(SIM)/fault/tcc_port_length.txt
	! $< +chains=$(SIM)/fault/tcc_port_length.txt $(RANDOM_START) > $(SIM)/scan_length_fault.log 2>&1
	grep '^FAIL' $(SIM)/scan_length_fault.log
	grep -q '^FAIL chain 5: length [0-9]* parity [01], the definitions give length' $(SIM)/scan_length_fault.log
	test -z "$$(grep '^FAIL' $(SIM)/scan_length_fault.log | grep -v '^FAIL chain 5: ')"
	grep -q '^SCAN SHIFT FAILED' $(SIM)/scan_length_fault.log
	awk '$$1 == "chain" { chain = $$2 } chain == 2 && $$1 == 300 { $$6 = 1 - $$6 } { print }' $(PORT_SIM_CHAINS) \
	  > $(SIM)/fault/tcc_port_load.txt
	! cmp -s $(PORT_SIM_CHAINS) $(SIM)/fault/tcc_port_load.txt
	! $< +chains=$(SIM)/fault/tcc_port_load.txt $(RANDOM_START) > $(SIM)/scan_load_fault.log 2>&1
	grep '^FAIL' $(SIM)/scan_load_fault.log
	grep -q '^FAIL chain 2: .* after load 1 from the pattern as LOAD gives it, first position 300 ' \
	  $(SIM)/scan_load_fault.log
	test -z "$$(grep '^FAIL' $(SIM)/scan_load_fault.log | grep -v '^FAIL chain 2: ')"
	grep -q '^SCAN SHIFT FAILED' $(SIM)/scan_load_fault.log
	@echo "scan shift check fails on both broken chain definitions, as it must"

# The top bench toggles rst_core_n twice within the settling time before the
# first capture pulse, and in a second run once between the last pulse and
# the rise of scan_en. Each run must name every pin, and the chains must
# still pass.
RESET_PINS := rst_core_n u_port0/rst_core_n u_port1/rst_core_n u_port2/rst_core_n u_port3/rst_core_n

check_scan_sim_reset_fault: $(SIM)/scan_top/obj/sim $(TOP_SIM_CHAINS) $(PORT_SIM_CHAINS)
	! $< +chains=$(TOP_SIM_CHAINS) +partition_chains=$(PORT_SIM_CHAINS) $(RANDOM_START) +reset_fault=settle \
	  > $(SIM)/scan_reset_settle.log 2>&1
	grep -m 5 '^FAIL' $(SIM)/scan_reset_settle.log
	for pin in $(RESET_PINS); do grep -q "^FAIL $$pin changed at .* settling time" $(SIM)/scan_reset_settle.log || exit 1; done
	! grep -q '^FAIL chain' $(SIM)/scan_reset_settle.log
	grep -q '^SCAN SHIFT FAILED' $(SIM)/scan_reset_settle.log
	! $< +chains=$(TOP_SIM_CHAINS) +partition_chains=$(PORT_SIM_CHAINS) $(RANDOM_START) +reset_fault=window \
	  > $(SIM)/scan_reset_window.log 2>&1
	grep -m 5 '^FAIL' $(SIM)/scan_reset_window.log
	for pin in $(RESET_PINS); do grep -q "^FAIL $$pin changed to .* before scan_en rose" $(SIM)/scan_reset_window.log || exit 1; done
	! grep -q '^FAIL chain' $(SIM)/scan_reset_window.log
	grep -q '^SCAN SHIFT FAILED' $(SIM)/scan_reset_window.log
	@echo "capture reset check fails when rst_core_n moves, as it must"

# The partition bench moves, in one run, each clk_core rise that follows a
# change of scan_en, and in another each change that follows a rise, a
# quarter of the way into the gap that the procedure gives. Each run must
# name every change of its three captures and nothing else, so the chains
# must still pass. The second pulse of the first capture falls inside the
# settling time as well. A copy of the definitions without the scan_en entry
# must fail too.
check_scan_sim_enable_fault: $(SIM)/scan_port/obj/sim $(PORT_SIM_CHAINS)
	@mkdir -p $(SIM)/fault
	! $< +chains=$(PORT_SIM_CHAINS) $(RANDOM_START) +enable_fault=settle > $(SIM)/scan_enable_settle.log 2>&1
	grep -m 8 '^FAIL' $(SIM)/scan_enable_settle.log
	test "$$(grep -c '^FAIL clk_core rose at .* after scan_en changed to 1, inside the .* settling time' \
	  $(SIM)/scan_enable_settle.log)" = 3
	test "$$(grep -c '^FAIL clk_core rose at .* after scan_en changed to 0, inside the .* settling time' \
	  $(SIM)/scan_enable_settle.log)" -ge 3
	test -z "$$(grep '^FAIL' $(SIM)/scan_enable_settle.log | grep -v '^FAIL clk_core rose at .* settling time')"
	grep -q '^SCAN SHIFT FAILED' $(SIM)/scan_enable_settle.log
	! $< +chains=$(PORT_SIM_CHAINS) $(RANDOM_START) +enable_fault=after > $(SIM)/scan_enable_after.log 2>&1
	grep -m 6 '^FAIL' $(SIM)/scan_enable_after.log
	test "$$(grep -c '^FAIL scan_en changed to 0 at .* after clk_core rose in shift, inside the .* after the last shift pulse' \
	  $(SIM)/scan_enable_after.log)" = 3
	test "$$(grep -c '^FAIL scan_en changed to 1 at .* after clk_core rose in capture, inside the .* after the last capture pulse' \
	  $(SIM)/scan_enable_after.log)" = 3
	test "$$(grep -c '^FAIL' $(SIM)/scan_enable_after.log)" = 6
	grep -q '^SCAN SHIFT FAILED' $(SIM)/scan_enable_after.log
	grep -v '^# procedure scan_en ' $(PORT_SIM_CHAINS) > $(SIM)/fault/tcc_port_no_enable.txt
	! cmp -s $(PORT_SIM_CHAINS) $(SIM)/fault/tcc_port_no_enable.txt
	! $< +chains=$(SIM)/fault/tcc_port_no_enable.txt $(RANDOM_START) > $(SIM)/scan_enable_missing.log 2>&1
	grep '^FAIL' $(SIM)/scan_enable_missing.log
	grep -q '^FAIL the chain definitions give no scan_en settle$$' $(SIM)/scan_enable_missing.log
	grep -q '^SCAN SHIFT FAILED' $(SIM)/scan_enable_missing.log
	@echo "scan enable gap check fails on pulses inside the gap and on definitions without it, as it must"

# MBIST
# From flops and memories at zeros, at ones and at random values
check_mbist_sim: $(SIM)/mbist/obj/sim
	for start in 0 1 2; do \
	  $< +verilator+rand+reset+$$start +verilator+seed+5 2>&1 | tee $(SIM)/mbist_start$$start.log || exit 1; \
	  grep -q '^MBIST CHECK PASSED' $(SIM)/mbist_start$$start.log || exit 1; \
	done

# One register file of the partition (bank 1, slice 2, macro 5) is never
# written, so every partition must report macro 5 failing.
$(SIM)/fault/tcc_port_mbist.stamp: $(PORT_SIM_NETLIST) FORCE
	@$(STAMP) $@ $(PORT_SIM_NETLIST) scripts/check/sim/netlist_fault.tcl flow/checks_sim.mk
$(SIM)/fault/tcc_port_mbist.v: $(SIM)/fault/tcc_port_mbist.stamp
	tclsh scripts/check/sim/netlist_fault.tcl $(PORT_SIM_NETLIST) $@ tie 'u_state_mem.g_bank[1].g_slice[2].u_ram.u_macro' \
	  wen_in "1'b0"

check_mbist_sim_fault: $(SIM)/mbist_fault/obj/sim
	! $< > $(SIM)/mbist_fault.log 2>&1
	grep '^FAIL' $(SIM)/mbist_fault.log
	for port in 0 1 2 3; do grep -q "(port $$port macro 5 fail) reads 1" $(SIM)/mbist_fault.log || exit 1; done
	grep -q '^MBIST CHECK FAILED' $(SIM)/mbist_fault.log
	@echo "MBIST check fails on the broken netlist, as it must"

# RESET AND UNKNOWN VALUES
# Icarus runs the RTL, and then the netlists, with every register and memory
# unknown at the start.
$(SIM)/reset_x.stamp: FORCE
	@$(STAMP) $@ --design $(TOP_DESIGN) $(SIM_MACROS) tb/gate/reset_x_tb.sv flow/checks_sim.mk $(IVERILOG_VERSION)
$(SIM)/reset_x/sim.vvp: $(SIM)/reset_x.stamp
	@mkdir -p $(@D)
	$(IVERILOG) -o $@ -s reset_x_tb $(KIT_SEQ_MODELS) $(SIM_MACROS) \
	  $(TOP_RTL) tb/gate/reset_x_tb.sv > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; false; }

check_reset_x_sim: $(SIM)/reset_x/sim.vvp
	vvp -n $< 2>&1 | tee $(SIM)/reset_x.log
	grep -q '^RESET X CHECK PASSED' $(SIM)/reset_x.log

# The netlist run takes the reset of each register in tb/gate/reset_x_resolve.txt
# from a proof on the top's netlist, where four-state simulation reads X for a
# value that the gates define; the list file gives each reason.
$(SIM)/reset_x_netlist.stamp: $(SIM_CELLS) $(PORT_SIM_NETLIST) $(TOP_SIM_NETLIST) FORCE
	@$(STAMP) $@ $(SIM_CELLS) $(SIM_MACROS) $(PORT_SIM_NETLIST) $(TOP_SIM_NETLIST) tb/gate/reset_x_tb.sv \
	  tb/gate/reset_x_resolve.txt scripts/check/sim/reset_resolve.tcl flow/checks_sim.mk $(IVERILOG_VERSION) \
	  $(YOSYS_VERSION)
$(SIM)/reset_x_netlist/sim.vvp: $(SIM)/reset_x_netlist.stamp
	@mkdir -p $(@D)
	tclsh scripts/check/sim/reset_resolve.tcl tb/gate/reset_x_resolve.txt $(TOP_SIM_NETLIST) $(SIM_CELLS) \
	  $(@D)/proof.tcl $(@D)/resolve.sv
	$(YOSYS) -l $(@D)/proof.log -c $(@D)/proof.tcl > $(@D)/proof.out 2>&1 || { grep -v '^Warning' $(@D)/proof.out | tail -5; false; }
	grep '^RESET PROOFS PASSED: ' $(@D)/proof.out
	$(IVERILOG) -o $@ -s reset_x_tb -s reset_x_resolve $(SIM_CELLS) $(SIM_MACROS) $(PORT_SIM_NETLIST) $(TOP_SIM_NETLIST) \
	  tb/gate/reset_x_tb.sv $(@D)/resolve.sv > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; false; }

check_reset_x_sim_netlist: $(SIM)/reset_x_netlist/sim.vvp
	vvp -n $< 2>&1 | tee $(SIM)/reset_x_netlist.log
	grep -q '^RESET X CHECK PASSED' $(SIM)/reset_x_netlist.log

# The AHB slave loses the reset value of ahb_hreadyout
check_reset_x_sim_fault:
	@mkdir -p $(SIM)/reset_x_fault
	sed "0,/hreadyout_q <= 1'b1;/s//hreadyout_q <= hreadyout_q;/" rtl/top/tcc_ahb_slave.sv \
	  > $(SIM)/reset_x_fault/tcc_ahb_slave.sv
	! cmp -s rtl/top/tcc_ahb_slave.sv $(SIM)/reset_x_fault/tcc_ahb_slave.sv
	$(IVERILOG) -o $(SIM)/reset_x_fault/sim.vvp -s reset_x_tb $(KIT_SEQ_MODELS) \
	  $(SIM_MACROS) $(subst rtl/top/tcc_ahb_slave.sv,$(SIM)/reset_x_fault/tcc_ahb_slave.sv,$(TOP_RTL)) \
	  tb/gate/reset_x_tb.sv > $(SIM)/reset_x_fault/build.log 2>&1 || { cat $(SIM)/reset_x_fault/build.log; false; }
	! vvp -n $(SIM)/reset_x_fault/sim.vvp > $(SIM)/reset_x_fault.log 2>&1
	grep -m 5 '^FAIL' $(SIM)/reset_x_fault.log
	grep -q '^FAIL .*ahb_hreadyout is x' $(SIM)/reset_x_fault.log
	grep -q '^RESET X CHECK FAILED' $(SIM)/reset_x_fault.log
	@echo "reset X check fails on the broken RTL, as it must"

# The netlist run, with its proven resets, fails when the flop of ahb_hreadyout
# in the top's netlist holds its unknown start instead of taking its reset
$(SIM)/reset_x_netlist_fault/tcc_top.v: $(TOP_SIM_NETLIST) scripts/check/sim/netlist_fault.tcl
	@mkdir -p $(@D)
	tclsh scripts/check/sim/netlist_fault.tcl $(TOP_SIM_NETLIST) $@ hold 'ahb_hreadyout$$_SDFFCE_PN1P_'
check_reset_x_sim_netlist_fault: $(SIM)/reset_x_netlist/sim.vvp $(SIM)/reset_x_netlist_fault/tcc_top.v
	$(IVERILOG) -o $(SIM)/reset_x_netlist_fault/sim.vvp -s reset_x_tb -s reset_x_resolve $(SIM_CELLS) $(SIM_MACROS) \
	  $(PORT_SIM_NETLIST) $(SIM)/reset_x_netlist_fault/tcc_top.v tb/gate/reset_x_tb.sv $(SIM)/reset_x_netlist/resolve.sv \
	  > $(SIM)/reset_x_netlist_fault/build.log 2>&1 || { cat $(SIM)/reset_x_netlist_fault/build.log; false; }
	! vvp -n $(SIM)/reset_x_netlist_fault/sim.vvp > $(SIM)/reset_x_netlist_fault.log 2>&1
	grep -m 5 '^FAIL' $(SIM)/reset_x_netlist_fault.log
	grep -q '^FAIL .*ahb_hreadyout is x' $(SIM)/reset_x_netlist_fault.log
	grep -q '^RESET X CHECK FAILED' $(SIM)/reset_x_netlist_fault.log
	@echo "reset X check fails on the broken netlist, as it must"

# Each reset proof of the netlist run fails when it asks for the opposite value
check_reset_x_resolve_fault: $(SIM_CELLS)
	@mkdir -p $(SIM)/reset_x_resolve_fault
	tclsh scripts/check/sim/reset_resolve.tcl tb/gate/reset_x_resolve.txt $(TOP_SIM_NETLIST) $(SIM_CELLS) \
	  $(SIM)/reset_x_resolve_fault/proof.tcl $(SIM)/reset_x_resolve_fault/resolve.sv invert
	! $(YOSYS) -l $(SIM)/reset_x_resolve_fault/proof.log -c $(SIM)/reset_x_resolve_fault/proof.tcl \
	  > $(SIM)/reset_x_resolve_fault/proof.out 2>&1
	grep -q 'proof did fail' $(SIM)/reset_x_resolve_fault/proof.out
	! grep -q '^RESET PROOFS PASSED' $(SIM)/reset_x_resolve_fault/proof.out
	@echo "reset proof fails on the opposite value, as it must"
