KLAYOUT := /usr/bin/time -f 'elapsed %e s' klayout -zz
ASAP7 := /opt/orfs/flow/platforms/asap7
ORFS_UTILS := /opt/orfs/flow/util
LIB_BACK := $(LIB_OPENROAD) flow/lib/route.tcl flow/lib/region.tcl

PORT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeregfile_128x64.lef
PORT_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: tcc_port_back
tcc_port_back: $(PORT)/7_final.gds $(PORT)/7_final.odb

# PARTITION CLOCK TREE
$(PORT)/5_cts.stamp: $(PORT)/4_scan.odb FORCE
	@$(STAMP) $@ $< $(PORT_SDC) $(LIB_BACK) flow/lib/scan.tcl flow/lib/top.tcl flow/tcc_port/setup.tcl flow/tcc_port/clock.tcl \
	  $(OPENROAD_VERSION)
$(PORT)/5_cts.odb: $(PORT)/5_cts.stamp
	SDC_FILE=$(PORT_SDC) $(OPENROAD) flow/tcc_port/clock.tcl 2>&1 | tee $(PORT)/5_cts.log

# PARTITION ROUTING
$(PORT)/6_global.stamp: $(PORT)/5_cts.odb FORCE
	@$(STAMP) $@ $< $(PORT_SDC) $(LIB_BACK) flow/lib/scan.tcl flow/lib/top.tcl flow/tcc_port/setup.tcl flow/tcc_port/groute.tcl $(OPENROAD_VERSION)
$(PORT)/6_global.odb: $(PORT)/6_global.stamp
	SDC_FILE=$(PORT_SDC) $(OPENROAD) flow/tcc_port/groute.tcl 2>&1 | tee $(PORT)/6_global.log

$(PORT)/6_route.stamp: $(PORT)/6_global.odb FORCE
	@$(STAMP) $@ $< $(PORT_SDC) $(LIB_BACK) flow/tcc_port/setup.tcl flow/tcc_port/droute.tcl $(OPENROAD_VERSION)
$(PORT)/6_route.odb: $(PORT)/6_route.stamp
	SDC_FILE=$(PORT_SDC) $(OPENROAD) flow/tcc_port/droute.tcl 2>&1 | tee $(PORT)/6_route.log

# PARTITION ECO
# The routed block is extracted and repaired where its own parasitics show
# misses, with only the nets that changed routed again
$(PORT)/6_route_spef.stamp: $(PORT)/6_route.odb FORCE
	@$(STAMP) $@ $< $(LIB_BACK) flow/tcc_port/setup.tcl flow/tcc_port/extract.tcl $(OPENROAD_VERSION)
$(PORT)/6_route.spef: $(PORT)/6_route_spef.stamp
	EXTRACT_STAGE=6_route $(OPENROAD) flow/tcc_port/extract.tcl 2>&1 | tee $(PORT)/6_route_spef.log

$(PORT)/6_eco.stamp: $(PORT)/6_route.odb $(PORT)/6_route.spef FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PORT_SDC) $(LIB_BACK) flow/lib/eco.tcl flow/lib/finish.tcl \
	  flow/tcc_port/setup.tcl flow/tcc_port/eco.tcl $(OPENROAD_VERSION)
$(PORT)/6_eco.odb: $(PORT)/6_eco.stamp
	SDC_FILE=$(PORT_SDC) $(OPENROAD) flow/tcc_port/eco.tcl 2>&1 | tee $(PORT)/6_eco.log

# PARTITION SWAPS
# The misses that the ECO's routing leaves are mended by threshold-voltage
# swaps on its extraction, which need no routing
$(PORT)/6_eco_spef.stamp: $(PORT)/6_eco.odb FORCE
	@$(STAMP) $@ $< $(LIB_BACK) flow/tcc_port/setup.tcl flow/tcc_port/extract.tcl $(OPENROAD_VERSION)
$(PORT)/6_eco.spef: $(PORT)/6_eco_spef.stamp
	EXTRACT_STAGE=6_eco $(OPENROAD) flow/tcc_port/extract.tcl 2>&1 | tee $(PORT)/6_eco_spef.log

$(PORT)/6_swap.stamp: $(PORT)/6_eco.odb $(PORT)/6_eco.spef FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) constraints/tcc_port/capture.sdc $(LIB_BACK) flow/lib/swap.tcl \
	  flow/tcc_port/setup.tcl flow/tcc_port/swap.tcl $(OPENROAD_VERSION)
$(PORT)/6_swap.odb: $(PORT)/6_swap.stamp
	$(OPENROAD) flow/tcc_port/swap.tcl 2>&1 | tee $(PORT)/6_swap.log

# PARTITION VIEWS AND PARASITICS
$(PORT)/7_final.stamp: $(PORT)/6_swap.odb FORCE
	@$(STAMP) $@ $< $(PORT_SDC) $(LIB_BACK) flow/lib/finish.tcl flow/tcc_port/setup.tcl flow/tcc_port/final.tcl \
	  $(OPENROAD_VERSION)
$(PORT)/7_final.odb $(PORT)/7_final.def $(PORT)/7_final.v $(PORT)/7_final.spef $(PORT)/7_final.png &: $(PORT)/7_final.stamp
	SDC_FILE=$(PORT_SDC) $(OPENROAD) flow/tcc_port/final.tcl 2>&1 | tee $(PORT)/7_final.log

# PARTITION GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is written next to the DEF. The register files have no GDS and stay empty
# cells, which the stream allows by name.
$(PORT)/klayout.stamp: FORCE
	@$(STAMP) $@ $(ASAP7)/KLayout/asap7.lyt $(PORT_LEFS)
$(PORT)/klayout.lyt: $(PORT)/klayout.stamp
	python3 $(ORFS_UTILS)/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt --output $@ \
	  --reference-dir $(PORT) --lef-files $(PORT_LEFS)
$(PORT)/7_final.gds: $(PORT)/7_final.def $(PORT)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -rd design_name=tcc_port -rd in_def=$(PORT)/7_final.def \
	  -rd in_files="$(PORT_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(PORT)/klayout.lyt -rd layer_map= \
	  -r $(ORFS_UTILS)/def2stream.py 2>&1 | tee $(PORT)/7_final_gds.log

# The partition's sign-off feed points, at the crossings of the top's M7
# straps; rerun when the partition's grid or flow/lib/grid.tcl changes.
.PHONY: crossing_sources
crossing_sources: $(PORT)/7_final.def
	python3 scripts/flow/crossing_sources.py $< --update signoff/tcc_port.common.toml
