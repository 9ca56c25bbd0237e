# ============================================================================
# config.mk : flow settings of qme for ASAP7
# ============================================================================

QME_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export QME_ROOT

export PLATFORM      = asap7
export DESIGN_NAME   = qme
export FLOW_VARIANT ?= base

# Generated floorplan (die, macros, pins), written by flow/floorplan.py
export QME_FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
-include $(QME_FLOORPLAN_DIR)/die.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# A run can be pinned to a copy of the RTL with QME_RTL_DIR.
export QME_RTL_DIR       ?= $(QME_ROOT)/rtl
export VERILOG_FILES      = $(sort $(wildcard $(QME_RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(QME_ROOT)/flow/sdc/func.sdc
export QME_SDC            = $(SDC_FILE)
export QME_SCAN_EN_FREE   = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
QME_MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach m,$(QME_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(QME_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# LVT first gives the flops and clock buffers; SLVT is held below 35% of cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DONT_USE_CELLS is also given on make's command line, because the platform
# overwrites it: flops must not map to DFFHQx4, which has no scan twin.
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL = $(QME_ROOT)/flow/macro_place.tcl
export POST_FLOORPLAN_TCL  = $(QME_ROOT)/flow/post_floorplan.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(QME_ROOT)/flow/pdn.tcl
export LAYER_PARASITICS_FILE = $(QME_ROOT)/flow/layer_rc.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(QME_ROOT)/flow/post_global_place.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The placement stage clears the platform's buffer variables before the scan
# stitch runs, so the scan_out buffer is named here.
export QME_SCAN_OUT_BUFFER    = BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(QME_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(QME_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree builder clocks the ungated registers only: clock gates and macros
# are hung on it afterwards, and its buffers sized for skew
# (flow/post_cts.tcl). Dummy loads are left out, because the sizing evens the
# loads instead. Leaves of 12 registers within 25 um gave the same skew in
# the trials and 43% more buffers (trials h7 and h8 in runs/r15).
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Each clock gate drives its 12 to 18 flops through one leaf buffer, or two
# where the flops spread over more than 30 um around; the gates go behind
# shared buffers in groups of up to 4 within 20 um.
export QME_GATE_MASTER      = ICGx2_ASAP7_75t_L
export QME_GATE_LEAF_BUFFER = BUFx8_ASAP7_75t_L
export QME_GATE_LEAF_SPAN   = 30
export QME_GATE_GROUP_SIZE  = 4
export QME_GATE_GROUP_UM    = 20
export QME_GATE_DRIVER      = BUFx8_ASAP7_75t_L

# Macros are clocked 30 ps ahead of the registers' mean at SS: the macros ask
# 50 ps of hold at their inputs, and their output paths gain the 30 ps.
export QME_MACRO_EARLY        = 30
export QME_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Tap search and sizing for skew (flow/post_cts.tcl)
export QME_TAP_LEVELS  = 3
export QME_TAP_ROUNDS  = 4
export QME_TAP_SHARE   = 3
export QME_SIZE_ROUNDS = 2
export QME_SIZE_PS     = 5

# Hold is repaired 14 ps past zero, so that functional paths keep 6 ps after
# extraction: r14 lost up to 7 ps from the flow's estimate to sign-off.
export HOLD_SLACK_MARGIN      = 14
export TNS_END_PERCENT        = 100

# Routed and extracted, r08 lost about 50 ps of setup and ran slew up to 70%
# past the flow's estimate at global route, so both are repaired with margin.
export SETUP_SLACK_MARGIN     = 50
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 20

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Shift paths take delay cells after global routing up to 22 ps past zero at
# FF: 10 ps kept for a parent's flat timing, and 12 ps for what they lose
# from the flow's estimate to extraction (r16 lost up to 8.3 ps from 18 ps
# and left two endpoints under 10 ps, the worst at 9.72 ps).
export POST_GLOBAL_ROUTE_TCL = $(QME_ROOT)/flow/post_global_route.tcl
export QME_SCAN_HOLD_MARGIN  = 22
export QME_SCAN_DELAY_CELL   = BUFx2_ASAP7_75t_R

# Macro inputs take delay cells up to 32 ps, estimated: 10 ps must remain at
# FF after extraction, and r16's map macro inputs lost up to 19 ps from the
# flow's estimate. A cell goes in only where 50 ps of setup remain before it,
# so that the input path keeps setup slack after the cell's own delay at SS.
# The macros' input paths had 72 ps or more in r15.
export QME_MACRO_HOLD_MARGIN      = 32
export QME_MACRO_HOLD_SETUP_FLOOR = 50

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Threshold-voltage swaps aim past zero by the spread seen between the flow's
# extraction and sign-off's.
export QME_ECO_SETUP_MARGIN = 15

# Hold swaps aim 8 ps past zero, 6 ps for a parent's flat timing and 2 ps of
# room. The hold session, which adds buffers and routes again, runs only for
# a miss and repairs to the same margin.
export QME_ECO_HOLD_MARGIN  = 8

# Shift paths are held to 10 ps past zero at FF, the 4 to 6 ps that a
# parent's flat timing read worse than the block alone, with room. The ECO
# counts the endpoints under it and gives them delay cells only when its hold
# session runs for a miss.
export QME_ECO_SCAN_HOLD_MARGIN = 10
export QME_ECO_SCAN_DELAY_CELL  = $(QME_SCAN_DELAY_CELL)

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(QME_ROOT)/flow/supply_rc.tcl
