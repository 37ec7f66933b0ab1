# Implementation through global placement and its checks, from the project root

FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/usr/$(FLOW_VARIANT)
FLOW_STAGES = python3 flow/stages.py --work $(FLOW_WORK) --variant $(FLOW_VARIANT)

.PHONY: flow-synth flow-floorplan flow-place flow-checks floorplan-check early-signoff ci-flow

flow-synth:
	$(FLOW_STAGES) constraints

flow-floorplan:
	$(FLOW_STAGES) pdn

flow-place:
	$(FLOW_STAGES) global_place

# Placed timing in func, and in every mode the constraints, unconstrained
# endpoints, supplies and macros
flow-checks:
	$(FLOW_STAGES) checks

floorplan-check: flow-place
	python3 scripts/check_floorplan.py --results $(FLOW_RESULTS) --stage placed

early-signoff: flow-place
	signoff run signoff/usr.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb

ci-flow: flow-checks floorplan-check early-signoff
