# Checks of our own that the sign-off command does not make, from the project root

CHECKS_WORK ?= build/checks
BIST_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
SCAN_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: four-state scan-shift bist-netlist trunk-width trunk-width-fixtures

# No control output unknown after either reset, in Icarus on the RTL
four-state:
	python3 scripts/four_state_reset.py --work $(CHECKS_WORK)/four_state

# Every chain of SCAN_ODB shifts a pattern in test_mode
scan-shift: flow-place
	python3 scripts/scan_shift_simulation.py --odb $(SCAN_ODB) --work $(CHECKS_WORK)/scan_shift

# BIST through the test access port, then with one macro broken, on the
# synthesised netlist and on the netlist of BIST_ODB
bist-netlist: flow-place
	python3 scripts/bist_netlist_simulation.py $(FLOW_RESULTS)/1_2_yosys.v --work $(CHECKS_WORK)/bist_netlist/synth
	python3 scripts/bist_netlist_simulation.py $(BIST_ODB) --work $(CHECKS_WORK)/bist_netlist/placed

# Every clock trunk net of TRUNK_ODB routed at double width on Metal2 to
# Metal5; the fixtures must give one pass and three misses
TRUNK_ODB ?= $(FLOW_RESULTS)/6_final.odb
trunk-width:
	openroad -python -exit scripts/trunk_width_check.py -- --odb $(TRUNK_ODB)

trunk-width-fixtures:
	openroad -python -exit scripts/trunk_width_check.py -- --fixtures --platform $(FLOW_HOME)/platforms/ihp-sg13g2
