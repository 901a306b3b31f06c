# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = dorris_iq
export DESIGN_NICKNAME = dorris_iq

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export TECH_DIR ?= $(PROJECT_DIR)/build/tech
include $(TECH_DIR)/tech.mk

export VERILOG_FILES = $(PROJECT_DIR)/rtl/dorris_iq_pkg.sv \
                       $(filter-out %/dorris_iq_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export CELL_AREA_UM2 = 7266
export RAM_AREA_UM2 := $(shell awk 'BEGIN { print 8 * 6.08 * 16.8 }')
export CORE_UTILIZATION_TARGET = 0.46
export CORE_MARGIN_UM = 2.16
export OUTLINE_GRID_UM = 2.16

L_CORE_AREA_UM2 := $(shell awk 'BEGIN { print ($(CELL_AREA_UM2) + $(RAM_AREA_UM2)) / $(CORE_UTILIZATION_TARGET) }')
export BOX_UM := $(shell awk 'BEGIN { m = $(CORE_MARGIN_UM); size = (4 * m + sqrt(4 * m * m + 3 * $(L_CORE_AREA_UM2))) / 1.5; \
                                    print $(OUTLINE_GRID_UM) * int(size / $(OUTLINE_GRID_UM) + 0.5) }')
export DIE_AREA := $(shell awk 'BEGIN { s = $(BOX_UM); h = s / 2; print 0, 0, s, 0, s, h, h, h, h, s, 0, s }')
export CORE_AREA := $(shell awk 'BEGIN { s = $(BOX_UM); h = s / 2; m = $(CORE_MARGIN_UM); \
                                       print m, m, s - m, m, s - m, h - m, h - m, h - m, h - m, s - m, m, s - m }')

export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export RAM_CHANNEL_UM = $(MACRO_ROWS_HALO_X)

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# At 0.60 the placer packed the cells towards the inside corner and left the outer edges bare,
# and the router's end-of-line markers on M2 and M3 gathered in the corner (runs/route_markers.rst).
# A target near the core's mean cell density (about 0.52 after the tree) spreads them out.
export PLACE_DENSITY = 0.52
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place.tcl
export SCAN_CHAINS = 16
# Groups of eleven spare cells for a metal-only fix, spread over the units in proportion to their
# cell area (flow/spare_cells.tcl).
export SPARE_GROUPS = 36
# Setup repair at placement (flow/detail_place.tcl) aims 10 ps above zero with ideal clocks. The
# tree's own repair aims higher (SETUP_SLACK_MARGIN, flow/backend.mk), so placement needs little
# margin of its own; the 10 ps leave room for the legalizer's moves after the repair.
# Without it, placement held -53.1 ps in the eighth pass.
export PLACE_SETUP_MARGIN = 10
# BACKEND
include $(PROJECT_DIR)/flow/backend.mk
