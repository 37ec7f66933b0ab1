# usr: simulation, implementation and sign-off from the project root

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp
NUM_CORES ?= 4
SIGNOFF = signoff run signoff/usr.toml -j $(NUM_CORES)

include flow/flow.mk

.PHONY: ci bench mutants coverage model cases signoff clean-signoff

# Checks that every landing runs
ci: bench-ci ci-flow

# Mutants join once every bench run passes, coverage at RTL freeze.
bench-ci:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-ci

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff-mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff-coverage

# Murphi models of the sequencing rules, outside CI
model:
	$(MAKE) -C model all

# Bench stimulus and expected results from the reference model
cases:
	python3 model/gen_cases.py

# Every level from a clean checkout to GDS, then the sign-off command
signoff: flow-place
	$(SIGNOFF)

# Layout picture of the placed database, for runs/
PICTURE_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
PICTURE_PNG ?= runs/layout.png
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(CURDIR)/$(PICTURE_PNG) xvfb-run -a openroad -no_init flow/layout_picture.tcl
