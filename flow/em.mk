# Supply electromigration on the currents of the last sign-off run, from the project root

SUPPLY_EM_RUN ?= build/signoff/usr
SUPPLY_EM_REPORT ?= build/checks/supply_em.txt
SUPPLY_EM_TECH = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Cells and the SRAMs of the flow configuration, whose supply pins carry current
SUPPLY_EM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
                   RM_IHPSG13_1P_256x64_c2_bm_bist \
                   RM_IHPSG13_1P_512x16_c2_bm_bist
SUPPLY_EM_LEFS = $(SUPPLY_EM_TECH) \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $(foreach macro,$(SUPPLY_EM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

.PHONY: supply-em supply-em-fixtures

# Every power wire and via under 60% of the LEF DC limit at 1.25 times the
# workload's currents. It reads ir/ and layout/final.def of a run that
# included the power and ir checks, and never runs sign-off itself.
supply-em:
	mkdir -p $(dir $(SUPPLY_EM_REPORT))
	set -o pipefail; python3 scripts/supply_em.py $(addprefix --lef ,$(SUPPLY_EM_LEFS)) $(SUPPLY_EM_RUN)/ir \
	  | tee $(SUPPLY_EM_REPORT)

# The good fixture must pass, and each broken one must fail.
supply-em-fixtures:
	python3 scripts/supply_em.py --lef $(SUPPLY_EM_TECH) tests/em/good/ir
	for fixture in over_limit cut_line; do \
	  if python3 scripts/supply_em.py --lef $(SUPPLY_EM_TECH) tests/em/$$fixture/ir; then \
	    echo "supply_em passed the broken fixture $$fixture"; exit 1; \
	  fi; \
	done
