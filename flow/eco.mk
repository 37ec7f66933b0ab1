# ECOs on the routed database, outside CI
# Each copies the routed database of FLOW_VARIANT into a variant of its own,
# applies its script before the final report, and writes the final database,
# netlist, parasitics and GDS there. Judge the result with
# signoff run ... -D variant=$(ECO_VARIANT).

ECO_VARIANT = $(FLOW_VARIANT)-names
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/usr/$(ECO_VARIANT)

.PHONY: eco-names

# Netlist names of the layouts routed at commit 897e094 (flow/eco/net_names.tcl)
eco-names: release-settings flow-gds
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
	  FLOW_VARIANT=$(ECO_VARIANT) DESIGN_JSON=$(CURDIR)/design.json \
	  PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/eco/net_names.tcl do-6_report do-gds
	grep -q "^Renamed [0-9]* nets" $(FLOW_WORK)/logs/ihp-sg13g2/usr/$(ECO_VARIANT)/6_report.log
