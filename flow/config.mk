# usr on IHP SG13G2, flat, through OpenROAD-flow-scripts

export DESIGN_NAME = usr
export DESIGN_NICKNAME = usr
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
export FLOW_DIR PROJECT_DIR

export NUM_CORES ?= 4

# Sources
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
RTL_LIST = import json, os; d = json.load(open("$(DESIGN_JSON)")); \
  print(" ".join(os.path.join("$(PROJECT_DIR)", f) for f in d["$(1)"] or []))
export VERILOG_FILES := $(shell python3 -c '$(call RTL_LIST,files)')
export VERILOG_INCLUDE_DIRS := $(shell python3 -c '$(call RTL_LIST,inc)')
export SDC_FILE = $(PROJECT_DIR)/constraints/usr.sdc

# SRAM macros, with slow and fast views for the two-corner flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# A repeatable netlist carries no source paths, so that a checkout in
# another folder does not look like a change to the later stages.
export SYNTH_REPEATABLE_BUILD = 1
# ABC's speed script (ABC_AREA = 0) mapped the RTL of commit 25c8852 to
# 82,176 logic cells against 99,378 with the area script, and the placed
# design came out at -4.15 ns against -11.24 ns (runs speed and base-12d).
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8510

# Floorplan
# The outline is derived from the synthesised area in outline.tcl, so
# neither CORE_UTILIZATION nor DIE_AREA is set here.
export OUTLINE_UTILIZATION = 0.52
export OUTLINE_ASPECT_RATIO = 1.6
export OUTLINE_MARGIN = 11.3
export KEEPOUT_WIDTH_FRACTION = 0.30
export KEEPOUT_HEIGHT_FRACTION = 0.40
export ARRAY_STRIP_WIDTH = 200
# The gap between the payload columns is the only vertical path across the
# array's two middle rows, since the SRAMs block Metal1 to Metal4. At 100 um
# it overflowed in global routing (run full1).
export PAYLOAD_COLUMN_GAP = 300
export MACRO_HALO = 15
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl

# Routing layers, signals only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Tracks on the cells' grid, and adjustments that keep Metal2 for pin access
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Placement
# Nesterov steps are capped below the default 1.05: in run merge1 the
# placement diverged (wire length up tenfold) right after its second
# timing-driven resize, at an overflow of 0.2.
export PLACE_DENSITY = 0.60
export MAX_PLACE_STEP_COEF = 1.03
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
include $(FLOW_DIR)/backend.mk
