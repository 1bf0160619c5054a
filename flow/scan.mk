# PARTITION SCAN
# Included after the root Makefile has set PORT, STAMP and the tool commands.

.PHONY: scan check_scan

scan: $(PORT)/4_scan.odb

$(PORT)/4_scan.stamp: $(PORT)/3_place.odb FORCE
	@$(STAMP) $@ $< $(PORT_SDC) $(LIB_OPENROAD) flow/lib/scan.tcl flow/lib/region.tcl flow/tcc_port/setup.tcl flow/tcc_port/scan.tcl \
	  $(OPENROAD_VERSION)
$(PORT)/4_scan.odb $(PORT)/scan_chains.txt $(PORT)/4_scan.rpt &: $(PORT)/4_scan.stamp
	SDC_FILE=$(PORT_SDC) $(OPENROAD) flow/tcc_port/scan.tcl 2>&1 | tee $(PORT)/4_scan.log

check_scan: $(PORT)/4_scan.odb $(PORT)/scan_chains.txt
	TCC_CHECK_DB=$(PORT)/4_scan.odb TCC_CHECK_CHAINS=$(PORT)/scan_chains.txt \
	  $(OPENROAD) scripts/check/scan_chains.tcl 2>&1 | tee $(PORT)/check_scan.log
