# ============================================================================
# Makefile : qme build, flow stages and checks
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
WORK_HOME    := $(CURDIR)/build/flow
NUM_CORES    ?= 4
PYTHON       ?= python3
PYTHON_EXE   ?= python3

# The platform overwrites DONT_USE_CELLS, so it is repeated here.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's own steps run one at a time, because some of them read files
# that its rules do not name.
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

RESULTS   = $(WORK_HOME)/results/asap7/qme/$(FLOW_VARIANT)
REPORTS   = $(WORK_HOME)/reports/asap7/qme/$(FLOW_VARIANT)
FLOORPLAN = $(WORK_HOME)/floorplan/$(FLOW_VARIANT)

.PHONY: all synth floorplan place cts route final eco views handoff plan ir congestion picture snapshot triage check-floorplan model bench early xcheck ci clean-flow \
        scan-final xcheck-final bist-final vt-final check-final ir-bist clock-final clock-stage chain-order own-final handoff-ir views-write views-check tap-map shift-hold signoff placed-checks

all: place

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
synth:
	$(ORFS) synth

plan: synth
	mkdir -p $(FLOORPLAN)
	openroad -python -exit flow/floorplan.py plan $(RESULTS)/1_synth.odb $(FLOORPLAN)

floorplan: plan
	$(ORFS) floorplan
	openroad -python -exit flow/floorplan.py sources $(RESULTS)/2_floorplan.odb $(FLOORPLAN)
	$(PYTHON) -c 'import sys; a, b = (open(f).read().splitlines()[1:] for f in sys.argv[1:]); sys.exit(0 if a == b else "signoff/power_sources.toml differs from the floorplan: copy it again")' \
	  $(FLOORPLAN)/power_sources.toml signoff/power_sources.toml

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# The ECO writes the fill stage of a variant of its own, whose final report
# and GDS then run as usual.
ECO_VARIANT    = $(FLOW_VARIANT)_eco
SIGNED         = $(WORK_HOME)/results/asap7/qme/$(ECO_VARIANT)
SIGNED_REPORTS = $(WORK_HOME)/reports/asap7/qme/$(ECO_VARIANT)
ORFS_ECO       = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) QME_FLOORPLAN_DIR=$(FLOORPLAN)

eco: final
	mkdir -p $(SIGNED)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(RESULTS)/scan_chains.txt $(RESULTS)/5_route.sdc $(SIGNED)/
	cp $(RESULTS)/5_route.sdc $(SIGNED)/6_1_fill.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=eco QME_ECO_SOURCE=$(RESULTS)
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, because with
# both corners loaded the fast view takes the slow clock-to-output delays, and
# from the final SDC without its driving cells (flow/views.tcl).
# Hand-off, own checks and sign-off take the ECO variant.
HANDOFF = build/handoff

# The timing model leaves out the SDC's derates and gives one clock-to-output
# delay, so each corner gets a late and an early view scaled to the block's
# own derated arcs, and views-check compares them with the block again.
VIEW_CORNERS = slow fast

views: eco
	$(MAKE) --no-print-directory views-write views-check

views-write:
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner && \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/views_arcs.tcl RUN_LOG_NAME_STEM=views_arcs_$$corner CORNERS=$$corner && \
	  $(PYTHON) scripts/views_liberty.py $(SIGNED)/qme_$${corner}_model.lib $(SIGNED)/qme_$${corner}_arcs.csv \
	    $(SIGNED)/qme_$$corner.lib $(SIGNED)/qme_$${corner}_early.lib || exit 1; \
	done
	openroad -python -exit scripts/views_lef.py $(SIGNED)/6_final.odb $(SIGNED)/qme_abstract.lef $(FLOORPLAN) \
	  $(SIGNED)/qme.lef $(SIGNED_REPORTS)/views_lef.txt

views-check:
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_timing_$$corner \
	    CORNERS=$$corner QME_VIEWS_TIMING=$(SIGNED_REPORTS)/views_timing_$$corner.csv && \
	  $(PYTHON) scripts/views_check.py $$corner $(SIGNED)/qme_$$corner.lib $(SIGNED)/qme_$${corner}_early.lib \
	    $(SIGNED_REPORTS)/views_timing_$$corner.csv $(SIGNED_REPORTS)/views_check_$$corner.rst \
	    $(SIGNED)/qme_$${corner}_model.lib || exit 1; \
	done

# Timing reports of each mode, SS and FF in sessions of their own
HANDOFF_MODES = func shift bist

handoff: views
	mkdir -p $(HANDOFF)
	cp $(SIGNED)/6_final.gds $(SIGNED)/6_final.odb $(SIGNED)/6_final.v $(SIGNED)/6_final.spef $(HANDOFF)/
	cp $(SIGNED)/qme.lef $(foreach corner,$(VIEW_CORNERS),$(SIGNED)/qme_$(corner).lib $(SIGNED)/qme_$(corner)_early.lib) $(HANDOFF)/
	cp $(SIGNED_REPORTS)/views_check_slow.rst $(SIGNED_REPORTS)/views_check_fast.rst $(SIGNED_REPORTS)/views_lef.txt $(HANDOFF)/
	cp flow/sdc/func.sdc flow/sdc/shift.sdc flow/sdc/bist.sdc $(HANDOFF)/
	$(MAKE) --no-print-directory chain-order
	$(PYTHON) scripts/tap_map.py --out $(HANDOFF)/tap_register_map.txt
	for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner \
	    CORNERS=$$corner QME_TIMING_MODE=$$mode QME_TIMING_DB=$(SIGNED)/6_final.odb \
	    QME_TIMING_SPEF=$(SIGNED)/6_final.spef QME_TIMING_OUT=$(CURDIR)/$(HANDOFF)/timing || exit 1; \
	done; done

# Shift-path endpoints under the 10 ps margin at FF, in the shift SDC
SHIFT_MARGIN ?= 10

shift-hold:
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold_report.tcl RUN_LOG_NAME_STEM=shift_hold \
	  CORNERS=fast QME_SHIFT_MARGIN=$(SHIFT_MARGIN) QME_TIMING_DB=$(SIGNED)/6_final.odb QME_TIMING_SPEF=$(SIGNED)/6_final.spef

# The drop reports read the BIST run of ir-bist and the bench workload of the
# sign-off run, both of which follow the hand-off.
handoff-ir:
	$(PYTHON_EXE) flow/handoff_ir.py signoff build/signoff/qme --workload bench \
	  --odb $(SIGNED)/6_final.odb --floorplan $(FLOORPLAN) --limits signoff/qme.limits.toml \
	  --sources signoff/power_sources.toml --out $(HANDOFF)/ir
	$(PYTHON_EXE) flow/handoff_ir.py flow $(SIGNED_REPORTS)/ir_bist --workload bist \
	  --log $(WORK_HOME)/logs/asap7/qme/$(ECO_VARIANT)/ir_bist.log --activity build/own/bist/bist.vcd \
	  --odb $(SIGNED)/6_final.odb --floorplan $(FLOORPLAN) --limits signoff/qme.limits.toml --out $(HANDOFF)/ir

# ----------------------------------------------------------------------------
# Own checks of the final netlist and database
# ----------------------------------------------------------------------------
# The hand-off's chain order, which the scan shift simulation reads too
chain-order:
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/chain_order.py --chains $(SIGNED)/scan_chains.txt --netlist $(SIGNED)/6_final.v \
	  --out $(HANDOFF)/chain_order.txt

scan-final: chain-order
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SIGNED)/6_final.v --order $(HANDOFF)/chain_order.txt \
	  --chains $(SIGNED)/scan_chains.txt --work build/own/scan

xcheck-final:
	$(PYTHON) scripts/xcheck_reset.py --netlist $(SIGNED)/6_final.v --work build/own/xcheck

bist-final:
	$(PYTHON) scripts/bist_tap_sim.py --netlist $(SIGNED)/6_final.v --work build/own/bist \
	  --vcd build/own/bist/bist.vcd

vt-final:
	openroad -python -exit scripts/vt_mix.py $(SIGNED)/6_final.odb

# Clock tree figures at each corner, in a session of its own
clock-final:
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_slow CORNERS=slow \
	  QME_CLOCK_DB=$(SIGNED)/6_final.odb QME_CLOCK_SPEF=$(SIGNED)/6_final.spef \
	  QME_CLOCK_OUT=$(SIGNED_REPORTS)/clock_tree_slow.txt
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_fast CORNERS=fast \
	  QME_CLOCK_DB=$(SIGNED)/6_final.odb QME_CLOCK_SPEF=$(SIGNED)/6_final.spef \
	  QME_CLOCK_OUT=$(SIGNED_REPORTS)/clock_tree_fast.txt

check-final:
	$(MAKE) --no-print-directory check-floorplan CHECKED_DB=$(SIGNED)/6_final.odb CHECK_REPORTS=$(SIGNED_REPORTS)

ir-bist: bist-final
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/ir.tcl RUN_LOG_NAME_STEM=ir_bist \
	  QME_IR_DB=$(SIGNED)/6_final.odb QME_IR_SPEF=$(SIGNED)/6_final.spef \
	  QME_IR_VCD=$(CURDIR)/build/own/bist/bist.vcd QME_IR_SCOPE=bist_tap_tb/dut \
	  QME_IR_SDC=$(CURDIR)/flow/sdc/bist.sdc QME_IR_OUT=$(SIGNED_REPORTS)/ir_bist

# Every own check runs, and the target fails at the end if any of them failed.
OWN_CHECKS = scan-final xcheck-final vt-final check-final ir-bist clock-final

own-final:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: handoff
	@status=0; $(MAKE) --no-print-directory own-final || status=1; \
	signoff run signoff/qme.toml -D variant=$(ECO_VARIANT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory handoff-ir || status=1; exit $$status

# ----------------------------------------------------------------------------
# Analysis of the placed database
# ----------------------------------------------------------------------------
STAGE ?= 3_place

ir:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir.tcl RUN_LOG_NAME_STEM=ir \
	  QME_IR_DB=$(RESULTS)/$(STAGE).odb QME_IR_OUT=$(REPORTS)/ir

congestion:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  QME_GRT_DB=$(RESULTS)/$(STAGE).odb QME_GRT_OUT=$(REPORTS)/congestion

MACRO_LEFS = $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x34,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

picture:
	$(PYTHON_EXE) flow/gds_picture.py $(SIGNED)/6_final.gds $(SIGNED_REPORTS)/qme_routed.png $(MACRO_LEFS)
	openroad -python -exit flow/placement_picture.py $(SIGNED)/6_final.odb $(SIGNED_REPORTS)/qme_units.png

# Clock tree figures of a stage before routing, with wires estimated from
# placement: make clock-stage STAGE=4_cts
clock-stage:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(STAGE)_$$corner CORNERS=$$corner \
	    QME_CLOCK_DB=$(RESULTS)/$(STAGE).odb QME_CLOCK_SPEF=placement \
	    QME_CLOCK_OUT=$(REPORTS)/clock_$(STAGE)_$$corner.txt || exit 1; \
	done

snapshot:
	openroad -python -exit flow/snapshot.py dump $(RESULTS)/$(STAGE).odb $(REPORTS)/$(STAGE).json
	$(PYTHON_EXE) flow/snapshot.py draw $(REPORTS)/$(STAGE).json $(REPORTS)/$(STAGE).png

triage:
	mkdir -p $(REPORTS)/triage
	for mode in func shift bist; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_paths.tcl RUN_LOG_NAME_STEM=timing_$$mode QME_SCAN_EN_FREE=0 \
	    QME_DB=$(RESULTS)/$(STAGE).odb QME_MODE=$$mode QME_MODE_SDC=$(CURDIR)/flow/sdc/$$mode.sdc \
	    QME_PATHS=$(REPORTS)/triage/paths_$$mode || exit 1; \
	done
	$(PYTHON) scripts/triage_timing.py $(REPORTS)/triage --netlist $(RESULTS)/1_2_yosys.v > $(REPORTS)/triage/triage.txt; \
	  status=$$?; cat $(REPORTS)/triage/triage.txt; exit $$status

CHECKED_DB    ?= $(RESULTS)/$(STAGE).odb
CHECK_REPORTS ?= $(REPORTS)

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/2_floorplan.odb $(CHECKED_DB) \
	  $(FLOORPLAN)/floorplan.json flow/config.mk $(RESULTS)/scan_chains.txt $(CHECK_REPORTS)/floorplan_check.json

# ----------------------------------------------------------------------------
# Models and bench
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model

bench:
	signoff run signoff/qme.toml --only lock,design,bench,mutants,coverage --out build/signoff-bench

clean-flow:
	rm -rf $(WORK_HOME)/results/asap7/qme/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/qme/$(FLOW_VARIANT) \
	  $(WORK_HOME)/reports/asap7/qme/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/qme/$(FLOW_VARIANT) $(FLOORPLAN)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
early:
	signoff run signoff/qme.toml -D variant=$(FLOW_VARIANT) --early $(RESULTS)/3_place.odb

xcheck:
	$(PYTHON) scripts/xcheck_reset.py --rtl --work build/xcheck/rtl

# The TAP map of the interface document against the RTL package
tap-map:
	$(PYTHON) scripts/tap_map.py

# .ci/run makes this with -j2, so that the bench runs beside the flow; the
# checks of the placed database wait for placement.
ci: bench xcheck tap-map placed-checks

placed-checks: place
	$(MAKE) --no-print-directory early check-floorplan

