# TOP LATER STAGES
# Included after flow/back.mk, whose tool commands and kit paths it uses.
# Every stage reads the partitions through their views, so it starts again
# when those change.
LIB_TOP_BACK := $(LIB_BACK) flow/lib/scan.tcl flow/lib/top.tcl flow/lib/mesh.tcl
TOP_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram7_256x256.lef $(PORT)/tcc_port.lef
TOP_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: tcc_top_back check_top_scan

tcc_top_back: $(TOP)/7_final.gds $(TOP)/7_final.odb

# TOP SCAN
$(TOP)/4_scan.stamp: $(TOP)/3_place.odb $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(LIB_TOP_BACK) flow/tcc_top/setup.tcl flow/tcc_top/scan.tcl \
	  $(OPENROAD_VERSION)
$(TOP)/4_scan.odb $(TOP)/scan_chains.txt $(TOP)/4_scan.rpt &: $(TOP)/4_scan.stamp
	SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/tcc_top/scan.tcl 2>&1 | tee $(TOP)/4_scan.log

# The check must pass on the stitched top and fail on a copy with one lockup
# latch bypassed and one flop cut out of its chain.
check_top_scan: $(TOP)/4_scan.odb $(TOP)/scan_chains.txt
	TCC_CHECK_DB=$(TOP)/4_scan.odb TCC_CHECK_CHAINS=$(TOP)/scan_chains.txt \
	  $(OPENROAD) scripts/check/top_scan_chains.tcl 2>&1 | tee $(TOP)/check_scan.log
	TCC_CHECK_DB=$(TOP)/4_scan.odb TCC_FAULT_DB=$(TOP)/scan_fault.odb $(OPENROAD) scripts/check/top_scan_chains_fault.tcl
	! TCC_CHECK_DB=$(TOP)/scan_fault.odb TCC_CHECK_CHAINS=$(TOP)/scan_chains.txt \
	  $(OPENROAD) scripts/check/top_scan_chains.tcl > $(TOP)/check_scan_fault.log 2>&1
	grep -q "TOP SCAN CHAIN CHECK FAILED" $(TOP)/check_scan_fault.log

# TOP CLOCK TREE
$(TOP)/5_cts.stamp: $(TOP)/4_scan.odb $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(LIB_TOP_BACK) flow/tcc_top/setup.tcl flow/tcc_top/layer_rc.tcl flow/tcc_top/clock.tcl \
	  $(OPENROAD_VERSION)
$(TOP)/5_cts.odb: $(TOP)/5_cts.stamp
	SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/tcc_top/clock.tcl 2>&1 | tee $(TOP)/5_cts.log

# TOP ROUTING
# Global routing with its repairs, global routing again with a slew repair,
# and detailed routing are sessions and targets of their own, so that a
# failed detailed route keeps the global databases to start from again.
$(TOP)/6_global.stamp: $(TOP)/5_cts.odb $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(LIB_TOP_BACK) flow/lib/eco.tcl flow/lib/finish.tcl \
	  flow/tcc_top/setup.tcl flow/tcc_top/layer_rc.tcl flow/tcc_top/route.tcl $(OPENROAD_VERSION)
$(TOP)/6_global.odb: $(TOP)/6_global.stamp
	SDC_FILE=$(TOP_SDC) ROUTE_STEP=global $(OPENROAD) flow/tcc_top/route.tcl 2>&1 | tee $(TOP)/6_route_global.log

$(TOP)/6_slew.stamp: $(TOP)/6_global.odb $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(LIB_TOP_BACK) flow/lib/eco.tcl flow/lib/finish.tcl \
	  flow/tcc_top/setup.tcl flow/tcc_top/layer_rc.tcl flow/tcc_top/route.tcl $(OPENROAD_VERSION)
$(TOP)/6_slew.odb: $(TOP)/6_slew.stamp
	SDC_FILE=$(TOP_SDC) ROUTE_STEP=slew $(OPENROAD) flow/tcc_top/route.tcl 2>&1 | tee $(TOP)/6_route_slew.log

$(TOP)/6_route.stamp: $(TOP)/6_slew.odb $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(LIB_TOP_BACK) flow/lib/eco.tcl flow/lib/finish.tcl \
	  flow/tcc_top/setup.tcl flow/tcc_top/layer_rc.tcl flow/tcc_top/route.tcl $(OPENROAD_VERSION)
$(TOP)/6_route.odb: $(TOP)/6_route.stamp
	SDC_FILE=$(TOP_SDC) ROUTE_STEP=detail $(OPENROAD) flow/tcc_top/route.tcl 2>&1 | tee $(TOP)/6_route_detail.log

# TOP ECO
# The routed top is extracted and repaired where its own parasitics show
# misses, as the partition is
$(TOP)/6_route_spef.stamp: $(TOP)/6_route.odb $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LIB_TOP_BACK) flow/tcc_top/setup.tcl flow/tcc_top/extract.tcl $(OPENROAD_VERSION)
$(TOP)/6_route.spef: $(TOP)/6_route_spef.stamp
	EXTRACT_STAGE=6_route $(OPENROAD) flow/tcc_top/extract.tcl 2>&1 | tee $(TOP)/6_route_spef.log

$(TOP)/6_eco.stamp: $(TOP)/6_route.odb $(TOP)/6_route.spef $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(LIB_TOP_BACK) flow/lib/eco.tcl flow/lib/finish.tcl \
	  flow/tcc_top/setup.tcl flow/tcc_top/eco.tcl $(OPENROAD_VERSION)
$(TOP)/6_eco.odb: $(TOP)/6_eco.stamp
	SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/tcc_top/eco.tcl 2>&1 | tee $(TOP)/6_eco.log

# TOP THRESHOLD-VOLTAGE SWAP
# The hold misses left on the extracted top are mended by swapping cells to
# their RVT twins, which needs no routing
$(TOP)/6_swap.stamp: $(TOP)/6_route.odb $(TOP)/6_route.spef $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(LIB_TOP_BACK) flow/lib/swap.tcl flow/tcc_top/setup.tcl flow/tcc_top/swap.tcl \
	  $(OPENROAD_VERSION)
$(TOP)/6_swap.odb: $(TOP)/6_swap.stamp
	SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/tcc_top/swap.tcl 2>&1 | tee $(TOP)/6_swap.log

# TOP FILL, NETLIST AND PARASITICS
# The final views come from the swap stage, since the ECO stage's routing
# does not finish in a session (runs T7 and T8). TOP_FINAL_FROM=6_eco takes
# the ECO stage, and 6_route the routed database as it is.
TOP_FINAL_FROM ?= 6_swap
$(TOP)/7_final.stamp: $(TOP)/$(TOP_FINAL_FROM).odb $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(LIB_TOP_BACK) flow/lib/finish.tcl flow/tcc_top/setup.tcl \
	  flow/tcc_top/final.tcl $(OPENROAD_VERSION)
$(TOP)/7_final.odb $(TOP)/7_final.def $(TOP)/7_final.v $(TOP)/7_final.spef $(TOP)/7_final.png &: $(TOP)/7_final.stamp
	TCC_FINAL_FROM=$(TOP_FINAL_FROM) SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/tcc_top/final.tcl 2>&1 | tee $(TOP)/7_final.log

# TOP GDS
# The partitions come in as the routed partition's own GDS. The log macros
# and the partition's register files have no GDS and stay empty cells, which
# the stream allows by name.
$(TOP)/klayout.stamp: $(PORT)/tcc_port.lef FORCE
	@$(STAMP) $@ $(ASAP7)/KLayout/asap7.lyt $(TOP_LEFS)
$(TOP)/klayout.lyt: $(TOP)/klayout.stamp
	python3 $(ORFS_UTILS)/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt --output $@ \
	  --reference-dir $(TOP) --lef-files $(TOP_LEFS)
$(TOP)/7_final.gds: $(TOP)/7_final.def $(TOP)/klayout.lyt $(PORT)/7_final.gds
	GDS_ALLOW_EMPTY='fakeram7_256x256|fakeregfile_128x64' $(KLAYOUT) -rd design_name=tcc_top \
	  -rd in_def=$(TOP)/7_final.def -rd in_files="$(TOP_GDS) $(PORT)/7_final.gds" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP)/klayout.lyt -rd layer_map= -r $(ORFS_UTILS)/def2stream.py 2>&1 | tee $(TOP)/7_final_gds.log

# SIGN-OFF FEED POINTS
# The bump feed points at the end of signoff/tcc_top.common.toml, which both
# of the top's sign-off configurations include, rewritten from the routed
# top's DEF. Run it when the die or the M9 straps change.
# WIRE PARASITICS OF THE TOP
# The per-layer figures that the top's global-route estimates use, rewritten
# from the routed top's DEF and extraction. Run it when the floorplan, the
# supply grid or the routing layers change.
.PHONY: rc_correlation
rc_correlation: $(TOP)/7_final.def $(TOP)/7_final.spef
	python3 scripts/flow/rc_correlation.py $^ --tcl flow/tcc_top/layer_rc.tcl --note "$(RC_NOTE)"

.PHONY: bump_sources
bump_sources: $(TOP)/7_final.def
	python3 scripts/flow/bump_sources.py $< --update signoff/tcc_top.common.toml
