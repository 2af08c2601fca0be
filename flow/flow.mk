FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/mgt/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/mgt/base
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/mgt/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_GENERATED = $(FLOW_BUILD)/generated
# Every stage runs on 8 threads. The placer, the resizer and the router can take
# other decisions at another count, so the count is part of every stage's inputs,
# and a build made at another count (make FLOW_THREADS=N) is another build.
FLOW_THREADS = 8
FLOW_HOME ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS with '=', so the list is given on the command line.
# DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# -j1: a stage of OpenROAD-flow-scripts runs its steps one after another, also
# when the project's make runs two jobs (make signoff).
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) \
  FLOW_GENERATED=$(FLOW_GENERATED) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

STAMP = python3 $(FLOW_PROJECT)/flow/stamp.py

# STAGE INPUTS
# A stage is redone when the content of its inputs changes, whatever the file dates.
SYNTH_INPUTS = $(or $(VERILOG_FILES),'$(FLOW_PROJECT)/rtl/*.sv') \
  $(FLOW_PROJECT)/constraints/func.sdc \
  $(FLOW_PROJECT)/flow/config.mk@SYNTHESIS,CORNERS \
  "dont_use=$(FLOW_DONT_USE)" "threads=$(FLOW_THREADS)"
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth \
  $(FLOW_PROJECT)/flow/config.mk@FLOORPLAN,REPAIR,ROUTING \
  $(FLOW_PROJECT)/flow/floorplan.py \
  $(FLOW_PROJECT)/flow/scan_swap.tcl \
  $(FLOW_PROJECT)/flow/tapcell.tcl \
  $(FLOW_PROJECT)/flow/pdn.tcl \
  "threads=$(FLOW_THREADS)"
GLOBAL_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan \
  $(FLOW_PROJECT)/flow/config.mk@PLACEMENT,REPAIR \
  $(FLOW_PROJECT)/flow/scan_stitch.tcl \
  $(FLOW_PROJECT)/flow/global_connect.tcl \
  "threads=$(FLOW_THREADS)"
PLACE_INPUTS = $(FLOW_STAMPS)/global_place \
  $(FLOW_PROJECT)/flow/config.mk@PLACEMENT,REPAIR \
  $(FLOW_PROJECT)/flow/pre_resize.tcl \
  "threads=$(FLOW_THREADS)"

# CLOCK_TREE=spine builds the designed tree (flow/clock_spine.tcl) in place of the
# tree builder's stock tree and its hooks.
CLOCK_TREE ?= stock
ifeq ($(CLOCK_TREE),spine)
CTS_INPUTS = $(FLOW_STAMPS)/place \
  $(FLOW_PROJECT)/flow/config.mk@CLOCK\ TREE,REPAIR \
  $(FLOW_PROJECT)/flow/clock_spine.tcl \
  "clock_tree=spine" "threads=$(FLOW_THREADS)"
else
CTS_INPUTS = $(FLOW_STAMPS)/place \
  $(FLOW_PROJECT)/flow/config.mk@CLOCK\ TREE,REPAIR \
  $(FLOW_PROJECT)/flow/pre_cts.tcl \
  $(FLOW_PROJECT)/flow/post_cts.tcl \
  "threads=$(FLOW_THREADS)"
endif
GLOBAL_ROUTE_INPUTS = $(FLOW_STAMPS)/cts \
  $(FLOW_PROJECT)/flow/config.mk@ROUTING,REPAIR \
  $(FLOW_PROJECT)/flow/post_global_route.tcl \
  "threads=$(FLOW_THREADS)"
ROUTE_INPUTS = $(FLOW_STAMPS)/global_route \
  $(FLOW_PROJECT)/flow/config.mk@DETAILED\ ROUTE \
  $(FLOW_PROJECT)/flow/pre_detail_route.tcl \
  $(FLOW_PROJECT)/flow/route_memory.tcl \
  "threads=$(FLOW_THREADS)"
FINAL_INPUTS = $(FLOW_STAMPS)/route \
  $(FLOW_PROJECT)/flow/config.mk@FINAL \
  $(FLOW_PROJECT)/flow/pre_final_report.tcl \
  $(FLOW_PROJECT)/flow/post_final_report.tcl \
  "threads=$(FLOW_THREADS)"

.PHONY: synth floorplan global-place place cts global-route route final eco clock-report layout-image flow-check

# SYNTHESIS
synth:
	@if $(STAMP) check $(FLOW_STAMPS)/synth $(SYNTH_INPUTS) && test -f $(FLOW_RESULTS)/1_synth.odb; then \
	  echo "synth: up to date"; \
	else \
	  $(ORFS) clean_synth && \
	  $(ORFS) synth && \
	  $(STAMP) write $(FLOW_STAMPS)/synth $(SYNTH_INPUTS); \
	fi

# FLOORPLAN
floorplan: synth
	@if $(STAMP) check $(FLOW_STAMPS)/floorplan $(FLOORPLAN_INPUTS) && test -f $(FLOW_RESULTS)/2_floorplan.odb; then \
	  echo "floorplan: up to date"; \
	else \
	  python3 $(FLOW_PROJECT)/flow/floorplan.py \
	    --synth-stat $(FLOW_REPORTS)/synth_stat.txt \
	    --platform $(FLOW_HOME)/platforms/asap7 \
	    --out $(FLOW_GENERATED) && \
	  $(ORFS) clean_floorplan && \
	  $(ORFS) do-floorplan && \
	  $(STAMP) write $(FLOW_STAMPS)/floorplan $(FLOORPLAN_INPUTS); \
	fi

# PLACEMENT
global-place: floorplan
	@if $(STAMP) check $(FLOW_STAMPS)/global_place $(GLOBAL_PLACE_INPUTS) && test -f $(FLOW_RESULTS)/3_3_place_gp.odb; then \
	  echo "global-place: up to date"; \
	else \
	  $(ORFS) clean_place && \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(STAMP) write $(FLOW_STAMPS)/global_place $(GLOBAL_PLACE_INPUTS); \
	fi

place: global-place
	@if $(STAMP) check $(FLOW_STAMPS)/place $(PLACE_INPUTS) && test -f $(FLOW_RESULTS)/3_place.odb; then \
	  echo "place: up to date"; \
	else \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(STAMP) write $(FLOW_STAMPS)/place $(PLACE_INPUTS); \
	fi

# CLOCK TREE AND GLOBAL ROUTE
cts: place
	@if $(STAMP) check $(FLOW_STAMPS)/cts $(CTS_INPUTS) && test -f $(FLOW_RESULTS)/4_cts.odb; then \
	  echo "cts: up to date"; \
	else \
	  $(ORFS) clean_cts && \
	  $(if $(filter spine,$(CLOCK_TREE)), \
	    $(ORFS) RUN_SCRIPT=$(FLOW_PROJECT)/flow/clock_spine.tcl RUN_LOG_NAME_STEM=4_1_cts run && \
	    test -f $(FLOW_RESULTS)/4_1_cts.odb && \
	    $(ORFS) do-4_cts, \
	    $(ORFS) do-cts) && \
	  $(STAMP) write $(FLOW_STAMPS)/cts $(CTS_INPUTS); \
	fi

global-route: cts
	@if $(STAMP) check $(FLOW_STAMPS)/global_route $(GLOBAL_ROUTE_INPUTS) && test -f $(FLOW_RESULTS)/5_1_grt.odb; then \
	  echo "global-route: up to date"; \
	else \
	  $(ORFS) do-5_1_grt && \
	  $(STAMP) write $(FLOW_STAMPS)/global_route $(GLOBAL_ROUTE_INPUTS); \
	fi

# DETAILED ROUTE AND FINAL STAGE
route: global-route
	@if $(STAMP) check $(FLOW_STAMPS)/route $(ROUTE_INPUTS) && test -f $(FLOW_RESULTS)/5_route.odb; then \
	  echo "route: up to date"; \
	else \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(STAMP) write $(FLOW_STAMPS)/route $(ROUTE_INPUTS); \
	fi

final: route
	@if $(STAMP) check $(FLOW_STAMPS)/final $(FINAL_INPUTS) && test -f $(FLOW_RESULTS)/6_final.odb \
	    && test -f $(FLOW_RESULTS)/6_final.gds; then \
	  echo "final: up to date"; \
	else \
	  $(ORFS) do-finish && \
	  $(ORFS) do-gds && \
	  $(STAMP) write $(FLOW_STAMPS)/final $(FINAL_INPUTS); \
	fi

# TIMING ECO
# Two passes on the routed database, each with the three corners loaded. The first,
# flow/eco.tcl, mends clock sinks and repairs slew, setup and hold; the second,
# eco/base_round.tcl, extracts that result again, resizes the taps of SRAMs whose
# clock leads too little, and repairs hold once more on the extracted parasitics.
# Its database becomes the fill stage of the variant 'eco', whose final stage
# extracts and streams it again. Sign-off and the project's checks read the
# variant's final database.
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/mgt/eco
ECO_REPAIR_INPUTS = $(FLOW_STAMPS)/final \
  $(FLOW_PROJECT)/flow/config.mk@ECO,REPAIR \
  $(FLOW_PROJECT)/flow/eco.tcl \
  $(FLOW_PROJECT)/eco/extract.tcl \
  $(FLOW_PROJECT)/eco/reroute.tcl \
  $(FLOW_PROJECT)/scripts/off_access_nets.py \
  $(FLOW_PROJECT)/flow/route_memory.tcl \
  $(FLOW_PROJECT)/constraints/func.sdc \
  "dont_use=$(FLOW_DONT_USE)" "threads=$(FLOW_THREADS)"
ECO_ROUND_INPUTS = $(FLOW_STAMPS)/eco_repair \
  $(FLOW_PROJECT)/flow/config.mk@ECO \
  $(FLOW_PROJECT)/eco/base_round.tcl \
  $(FLOW_PROJECT)/eco/sram_lead.tcl \
  $(FLOW_PROJECT)/eco/load.tcl \
  $(FLOW_PROJECT)/eco/finish.tcl \
  $(FLOW_PROJECT)/eco/reroute.tcl \
  $(FLOW_PROJECT)/scripts/off_access_nets.py \
  $(FLOW_PROJECT)/flow/route_memory.tcl \
  $(FLOW_PROJECT)/eco/extract.tcl \
  $(FLOW_PROJECT)/scripts/clock_report.tcl \
  $(FLOW_PROJECT)/constraints/func.sdc \
  "dont_use=$(FLOW_DONT_USE)" "threads=$(FLOW_THREADS)"
ECO_INPUTS = $(FLOW_STAMPS)/eco_round \
  $(FLOW_PROJECT)/flow/config.mk@FINAL "threads=$(FLOW_THREADS)"

.PHONY: eco-repair eco-round

eco-repair: final
	@if $(STAMP) check $(FLOW_STAMPS)/eco_repair $(ECO_REPAIR_INPUTS) && test -f $(ECO_RESULTS)/6_eco_repair.odb; then \
	  echo "eco-repair: up to date"; \
	else \
	  rm -rf $(ECO_RESULTS) $(FLOW_BUILD)/logs/asap7/mgt/eco $(FLOW_BUILD)/reports/asap7/mgt/eco \
	    $(FLOW_BUILD)/objects/asap7/mgt/eco && \
	  mkdir -p $(ECO_RESULTS) && \
	  $(ORFS) CORNERS="slow typical fast" ECO_RESULTS=$(ECO_RESULTS) \
	    RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco run && \
	  mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_eco_repair.odb && \
	  $(STAMP) write $(FLOW_STAMPS)/eco_repair $(ECO_REPAIR_INPUTS); \
	fi

eco-round: eco-repair
	@if $(STAMP) check $(FLOW_STAMPS)/eco_round $(ECO_ROUND_INPUTS) && test -f $(ECO_RESULTS)/6_eco_round.odb; then \
	  echo "eco-round: up to date"; \
	else \
	  rm -f $(ECO_RESULTS)/6_eco_round.* && \
	  $(ORFS) FLOW_VARIANT=eco CORNERS="slow typical fast" \
	    ECO_ROUND_INPUT=$(ECO_RESULTS)/6_eco_repair.odb ECO_ROUND_OUTPUT=$(ECO_RESULTS)/6_eco_round.odb \
	    RUN_SCRIPT=$(FLOW_PROJECT)/eco/base_round.tcl RUN_LOG_NAME_STEM=6_eco_round run && \
	  test -f $(ECO_RESULTS)/6_eco_round.odb && \
	  $(STAMP) write $(FLOW_STAMPS)/eco_round $(ECO_ROUND_INPUTS); \
	fi

eco: eco-round
	@if $(STAMP) check $(FLOW_STAMPS)/eco $(ECO_INPUTS) && test -f $(ECO_RESULTS)/6_final.odb \
	    && test -f $(ECO_RESULTS)/6_final.gds; then \
	  echo "eco: up to date"; \
	else \
	  rm -f $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_final.* && \
	  cp $(ECO_RESULTS)/6_eco_round.odb $(ECO_RESULTS)/6_1_fill.odb && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  $(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report && \
	  $(ORFS) FLOW_VARIANT=eco do-gds && \
	  $(STAMP) write $(FLOW_STAMPS)/eco $(ECO_INPUTS); \
	fi

# STAGE REPORTS
# make -f flow/flow.mk report-3_place, report-4_cts and so on.
report-%:
	cd $(FLOW_PROJECT) && FLOW_RESULTS=$(FLOW_RESULTS) FLOW_HOME=$(FLOW_HOME) \
	  FLOW_STAGE=$* FLOW_SDC_NAME=$(if $(filter 3_%,$*),3_place.sdc,$*.sdc) \
	  $(if $(filter 3_% 2_%,$*),,FLOW_CLOCK_WIRES=M5) \
	  $(if $(filter 6_final,$*),FLOW_SPEF=$(FLOW_RESULTS)/6_final.spef) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(FLOW_REPORTS)/$*_timing.rpt -exit flow/report_stage.tcl

# CLOCK REPORT
# Insertion delay, skew, clock tree slew, hold at the SRAM inputs, the skew term on
# the worst setup and hold paths and, at the slow corner, the setup slack spread,
# on the signed-off database and its SPEF. Each corner in each mode is a session
# of its own, since a second SDC read into a session adds to the first, and the
# six run side by side on one thread each. It fails where an SRAM clock leads the
# registers by less than 35 ps at the fast corner, where an SRAM input misses hold
# at any corner, or where a session stops before its last line, on an error or a
# crash.
#
# The designed clock tree's targets at SS are a skew of at most 60 ps and a mean
# insertion delay of at most 350 ps over the clk registers, and at most 60 ps of
# slew at every clock tree pin in both modes. They fail the report only with
# CLOCK_TREE_TARGETS=1 and are otherwise shown as not judged. A placed database
# has no SPEF and is timed on a placement estimate with CLOCK_ESTIMATE=1.
#
# The sessions read run-time copies of the sequential libraries whose clock gates
# pass the clock whatever SE is (scripts/clock_gate_liberty.py). With the kit's
# files no clock reaches the registers behind the gates in shift mode.
CLOCK_DATABASE ?= $(ECO_RESULTS)/6_final.odb

CLOCK_PERIOD ?=
CLOCK_REPORTS ?= $(dir $(subst /results/,/reports/,$(CLOCK_DATABASE)))
CLOCK_TREE_TARGETS ?= $(if $(filter spine,$(CLOCK_TREE)),1,0)
CLOCK_ESTIMATE ?= 0
CLOCK_LIBERTY = $(CLOCK_REPORTS)/clock_liberty

clock-report:
	rm -rf $(CLOCK_LIBERTY) && mkdir -p $(CLOCK_LIBERTY)
	cd $(FLOW_PROJECT) && for process in SS TT FF; do for vt in LVT SLVT; do \
	  python3 scripts/clock_gate_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_$${process}_nldm_*.lib* \
	    --out $(CLOCK_LIBERTY)/asap7sc7p5t_SEQ_$${vt}_$${process}.lib || exit 1; \
	done; done
	cd $(FLOW_PROJECT) && for corner in slow typical fast; do for mode in func shift; do \
	  report=$(CLOCK_REPORTS)/clock_$${corner}_$$mode.rpt; \
	  { CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_SPEF=$(basename $(CLOCK_DATABASE)).spef \
	    CLOCK_SEQUENTIAL=$(CLOCK_LIBERTY) CLOCK_PERIOD=$(CLOCK_PERIOD) CLOCK_TREE_TARGETS=$(CLOCK_TREE_TARGETS) \
	    CLOCK_ESTIMATE=$(CLOCK_ESTIMATE) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads 1 \
	    -exit scripts/clock_report.tcl > $$report 2>&1 || echo "exit status $$?" >> $$report; } & \
	done; done; wait
	@cd $(FLOW_PROJECT) && failed=""; for corner in slow typical fast; do for mode in func shift; do \
	  report=$(CLOCK_REPORTS)/clock_$${corner}_$$mode.rpt; \
	  cat $$report; \
	  test "$$(tail -n 1 $$report)" = "clock report $$corner $$mode: done" || failed="$$failed $$corner/$$mode"; \
	done; done; \
	if test -n "$$failed"; then echo "clock-report: FAIL in$$failed"; exit 1; fi

# LAYOUT PICTURE
# Drawn from the final database in OpenROAD's Python, which also loads the KLayout module.
layout-image:
	cd $(FLOW_PROJECT) && openroad -python -no_init -no_splash -exit \
	  flow/layout_image.py $(ECO_RESULTS)/6_final.odb doc/images/layout.png

# CLOCK TREE PICTURE
# The designed tree of clk, from a database built with CLOCK_TREE=spine.
CLOCK_IMAGE_DATABASE ?= $(ECO_RESULTS)/6_final.odb

.PHONY: clock-image
clock-image:
	cd $(FLOW_PROJECT) && openroad -python -no_init -no_splash -exit \
	  flow/clock_image.py $(CLOCK_IMAGE_DATABASE) doc/images/clock_tree.png

# CI CHECK
# The globally placed design must be fully constrained, with legal macros and every
# supply pin connected, and must meet the floorplan and scan targets.
flow-check: global-place
	cd $(FLOW_PROJECT) && FLOW_RESULTS=$(FLOW_RESULTS) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(FLOW_LOGS)/check_placed.log -exit scripts/check_placed.tcl
	cd $(FLOW_PROJECT) && python3 scripts/check_floorplan.py \
	  --results $(FLOW_RESULTS) --generated $(FLOW_GENERATED) --config flow/config.mk
