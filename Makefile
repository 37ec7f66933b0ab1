# usr: simulation, implementation and sign-off from the project root

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp
NUM_CORES ?= 4
export NUM_CORES
# Trial runs (hold-only repair after the tree, none after global routing)
# are named by USR_TRIAL=1 and a FLOW_VARIANT of their own
USR_TRIAL ?= 0
export USR_TRIAL
SIGNOFF = signoff run signoff/usr.toml -j $(NUM_CORES) -D variant=$(FLOW_VARIANT)

include flow/flow.mk
include flow/checks.mk
include flow/em.mk
include flow/eco.mk

.PHONY: ci bench mutants coverage model cases signoff clean-signoff views release-settings

# Checks that every landing runs
# The sign-off checks of the sources and the flow share no files, so they
# run side by side, and the target fails if either fails.
ci:
	mkdir -p build
	status=0; \
	$(MAKE) bench-ci > build/ci-bench.log 2>&1 & bench=$$!; \
	$(MAKE) ci-flow || status=1; \
	wait $$bench || status=1; \
	cat build/ci-bench.log; \
	exit $$status

bench-ci:
	$(SIGNOFF) --only lock,design,bench,goals,coverage,mutants --out build/signoff-ci

bench:
	$(SIGNOFF) --only lock,design,bench,goals --out build/signoff-bench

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
# The project's own checks run whatever the command's verdict, and the target
# fails if any of them fails.
FINAL = $(FLOW_RESULTS)/6_final
release-settings:
	@if [ "$(USR_TRIAL)" != 0 ]; then echo "A trial build (USR_TRIAL=$(USR_TRIAL)) is not signed off or handed over"; exit 1; fi

signoff: release-settings flow-gds
	status=0; \
	$(SIGNOFF) --out build/signoff/usr || status=1; \
	$(MAKE) supply-em || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) scan-shift bist-netlist SCAN_ODB=$(FINAL).odb BIST_ODB=$(FINAL).odb || status=1; \
	$(MAKE) clock-check CLOCK_CHECK_ODB=$(FINAL).odb CLOCK_CHECK_SPEF=$(FINAL).spef || status=1; \
	$(MAKE) trunk-width TRUNK_ODB=$(FINAL).odb || status=1; \
	exit $$status

# Hand-off views of the routed database. Each timing model is written in a
# session that loads only its own corner.
VIEWS = build/views
views: release-settings flow-gds
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/usr.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/usr.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/usr.spef
	cp $(FLOW_RESULTS)/6_final.sdc $(VIEWS)/usr.sdc
	for corner in slow fast; do \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
	    FLOW_VARIANT=$(FLOW_VARIANT) DESIGN_JSON=$(CURDIR)/design.json CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(FLOW_RESULTS)/usr_$$corner.lib $(VIEWS)/usr_$$corner.lib; \
	done
	cp $(FLOW_RESULTS)/usr.lef $(VIEWS)/usr.lef

# Layout picture of the placed database, for runs/
PICTURE_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
PICTURE_PNG ?= runs/layout.png
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(CURDIR)/$(PICTURE_PNG) xvfb-run -a openroad -no_init flow/layout_picture.tcl
