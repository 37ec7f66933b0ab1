# Implementation through global placement and its checks, from the project root

FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/usr/$(FLOW_VARIANT)
FLOW_STAGES = python3 flow/stages.py --work $(FLOW_WORK) --variant $(FLOW_VARIANT)

.PHONY: flow-synth flow-floorplan flow-place flow-detail flow-cts flow-grt flow-route flow-gds \
	flow-checks floorplan-check early-signoff ci-flow clock-check

flow-synth:
	$(FLOW_STAGES) constraints

flow-floorplan:
	$(FLOW_STAGES) pdn

flow-place:
	$(FLOW_STAGES) global_place

flow-detail:
	$(FLOW_STAGES) detail_place

flow-cts:
	$(FLOW_STAGES) cts

flow-grt:
	$(FLOW_STAGES) global_route

flow-route:
	$(FLOW_STAGES) detail_route

flow-gds:
	$(FLOW_STAGES) gds

# Skew and insertion delay at both corners, on the database with its tree,
# with exactly the library files that the flow reads at each corner
CLOCK_CHECK_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_CHECK_SPEF ?=
FLOW_PRINT = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(FLOW_VARIANT) DESIGN_JSON=$(CURDIR)/design.json
clock-check:
	status=0; \
	for corner in slow fast; do \
	  variable=$$(echo $$corner | tr a-z A-Z)_LIB_FILES; \
	  libs=$$($(FLOW_PRINT) print-$$variable | sed -n "s/^$$variable: //p"); \
	  CHECK_LIBS="$$libs" CHECK_ODB=$(CLOCK_CHECK_ODB) CHECK_SPEF=$(CLOCK_CHECK_SPEF) CHECK_CORNER=$$corner \
	  PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_init -exit scripts/clock_tree_check.tcl || status=1; \
	done; \
	exit $$status

# Placed timing in func, and in every mode the constraints, unconstrained
# endpoints, supplies and macros
flow-checks:
	$(FLOW_STAGES) checks

floorplan-check: flow-place
	python3 scripts/check_floorplan.py --results $(FLOW_RESULTS) --stage placed

early-signoff: flow-detail
	signoff run signoff/usr.toml --early $(FLOW_RESULTS)/3_place.odb

ci-flow: flow-checks floorplan-check early-signoff supply-em-fixtures trunk-width-fixtures
