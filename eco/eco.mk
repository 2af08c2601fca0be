# 1.0 GHZ REVISION BY TIMING ECO
# The rounds in eco/ are applied in order to a copy of the signed-off base database.
# Each round writes a database of its own and is redone only when its inputs change.
# The last one becomes the fill stage of the flow variant eco1g, whose final stage
# extracts and streams it again, as for the variant eco.
ECO1G_ROUNDS = 1 2 3
# Pinned, as the flow's FLOW_THREADS.
ECO1G_THREADS = 8
ECO1G_RESULTS = $(FLOW_BUILD)/results/asap7/mgt/eco1g
ECO1G_REPORTS = $(FLOW_BUILD)/reports/asap7/mgt/eco1g

# A copy of the base database kept elsewhere is given with ECO1G_START and an empty
# ECO1G_BASE, so that the base is not built again.
ECO1G_START ?= $(ECO_RESULTS)/6_final.odb
ECO1G_BASE ?= eco

ECO1G_ORFS = $(ORFS) NUM_CORES=$(ECO1G_THREADS) FLOW_VARIANT=eco1g
ECO1G_COUNT = python3 $(FLOW_PROJECT)/scripts/eco_count.py $(ECO1G_RESULTS)/6_eco_start.odb
ECO1G_VT_SHARE = python3 $(FLOW_PROJECT)/scripts/vt_share.py
ECO1G_MACROS = python3 $(FLOW_PROJECT)/scripts/frozen_macros.py $(ECO1G_RESULTS)/6_eco_start.odb
# The sign-off's proofs of equivalence to the synthesized netlist and to the frozen
# RTL on one round's database (-D database=eco1g/6_eco_roundN), each round's in a
# folder of its own.
ECO1G_PROOF = signoff run signoff/mgt_eco.toml -D flow=$(FLOW_BUILD) -j $(SIGNOFF_CORES) --only equiv,rtl

.PHONY: eco1g eco1g-start signoff-eco1g $(addprefix eco1g-round,$(ECO1G_ROUNDS))

# START
eco1g-start: $(ECO1G_BASE)
	@if $(STAMP) check $(FLOW_STAMPS)/eco1g_start $(ECO1G_START) && test -f $(ECO1G_RESULTS)/6_eco_start.odb; then \
	  echo "eco1g-start: up to date"; \
	else \
	  rm -rf $(ECO1G_RESULTS) $(FLOW_BUILD)/logs/asap7/mgt/eco1g $(ECO1G_REPORTS) \
	    $(FLOW_BUILD)/objects/asap7/mgt/eco1g && \
	  mkdir -p $(ECO1G_RESULTS) && \
	  cp $(ECO1G_START) $(ECO1G_RESULTS)/6_eco_start.odb && \
	  $(STAMP) write $(FLOW_STAMPS)/eco1g_start $(ECO1G_START); \
	fi

# ROUNDS
# Round N reads the database of the stage before it and writes 6_eco_roundN.odb with
# its SDC. After every round the count of changed cells against the start and the
# SLVT share are checked; then the macros are held to the start, and the sign-off
# proves the round's database equivalent to the synthesized netlist and to the
# frozen RTL. The make stops at the first round that breaks a limit, moves a macro
# or changes the logic. The macro check and the proof have a stamp of their own, so
# that a change to them, the sign-off configuration or the RTL runs them again, not
# the round.
ECO1G_STAGES = start $(addprefix round,$(ECO1G_ROUNDS))

define ECO1G_ROUND
ECO1G_ROUND$(1)_INPUTS = $(FLOW_STAMPS)/eco1g_$(2) \
  $(FLOW_PROJECT)/eco/round_$(1).tcl \
  $(FLOW_PROJECT)/eco/load.tcl \
  $(FLOW_PROJECT)/eco/finish.tcl \
  $(FLOW_PROJECT)/eco/reroute.tcl \
  $(FLOW_PROJECT)/scripts/off_access_nets.py \
  $(FLOW_PROJECT)/flow/route_memory.tcl \
  $(FLOW_PROJECT)/eco/extract.tcl \
  $(FLOW_PROJECT)/eco/sram_lead.tcl \
  $(FLOW_PROJECT)/scripts/clock_report.tcl \
  $(FLOW_PROJECT)/constraints/func.sdc \
  "dont_use=$(FLOW_DONT_USE)" "threads=$(ECO1G_THREADS)"
ECO1G_PROOF$(1)_INPUTS = $(FLOW_STAMPS)/eco1g_round$(1) \
  $(FLOW_PROJECT)/scripts/frozen_macros.py \
  $(FLOW_PROJECT)/signoff/mgt_eco.toml \
  $(FLOW_PROJECT)/signoff/mgt.limits.toml \
  $(FLOW_PROJECT)/design.json \
  '$(FLOW_PROJECT)/rtl/*.sv'

eco1g-round$(1): eco1g-$(2)
	@if $$(STAMP) check $$(FLOW_STAMPS)/eco1g_round$(1) $$(ECO1G_ROUND$(1)_INPUTS) \
	    && test -f $$(ECO1G_RESULTS)/6_eco_round$(1).odb; then \
	  echo "eco1g-round$(1): up to date"; \
	else \
	  rm -f $$(ECO1G_RESULTS)/6_eco_round$(1).odb $$(ECO1G_RESULTS)/6_eco_round$(1).sdc && \
	  $$(ECO1G_ORFS) CORNERS="slow typical fast" ECO_PERIOD=1000.0 \
	    ECO_ROUND_INPUT=$$(ECO1G_RESULTS)/6_eco_$(2).odb \
	    ECO_ROUND_OUTPUT=$$(ECO1G_RESULTS)/6_eco_round$(1).odb \
	    RUN_SCRIPT=$$(FLOW_PROJECT)/eco/round_$(1).tcl RUN_LOG_NAME_STEM=6_eco_round$(1) run && \
	  test -f $$(ECO1G_RESULTS)/6_eco_round$(1).odb && \
	  $$(ECO1G_COUNT) $$(ECO1G_RESULTS)/6_eco_round$(1).odb && \
	  $$(ECO1G_VT_SHARE) $$(ECO1G_RESULTS)/6_eco_round$(1).odb && \
	  $$(STAMP) write $$(FLOW_STAMPS)/eco1g_round$(1) $$(ECO1G_ROUND$(1)_INPUTS); \
	fi && \
	if $$(STAMP) check $$(FLOW_STAMPS)/eco1g_proof$(1) $$(ECO1G_PROOF$(1)_INPUTS); then \
	  echo "eco1g-round$(1): proof up to date"; \
	else \
	  rm -f $$(FLOW_STAMPS)/eco1g_proof$(1) && \
	  $$(ECO1G_MACROS) $$(ECO1G_RESULTS)/6_eco_round$(1).odb && \
	  $$(ECO1G_PROOF) -D database=eco1g/6_eco_round$(1) --out build/signoff/mgt_eco_round$(1) && \
	  $$(STAMP) write $$(FLOW_STAMPS)/eco1g_proof$(1) $$(ECO1G_PROOF$(1)_INPUTS); \
	fi
endef
$(foreach round,$(ECO1G_ROUNDS),$(eval $(call ECO1G_ROUND,$(round),$(word $(round),$(ECO1G_STAGES)))))

# FINAL STAGE
ECO1G_LAST = $(lastword $(ECO1G_ROUNDS))
ECO1G_INPUTS = $(FLOW_STAMPS)/eco1g_round$(ECO1G_LAST) \
  $(FLOW_PROJECT)/flow/config.mk@FINAL "threads=$(ECO1G_THREADS)"

eco1g: eco1g-round$(ECO1G_LAST)
	@if $(STAMP) check $(FLOW_STAMPS)/eco1g $(ECO1G_INPUTS) && test -f $(ECO1G_RESULTS)/6_final.odb \
	    && test -f $(ECO1G_RESULTS)/6_final.gds; then \
	  echo "eco1g: up to date"; \
	else \
	  rm -f $(ECO1G_RESULTS)/6_1_fill.* $(ECO1G_RESULTS)/6_final.* && \
	  cp $(ECO1G_RESULTS)/6_eco_round$(ECO1G_LAST).odb $(ECO1G_RESULTS)/6_1_fill.odb && \
	  cp $(ECO1G_RESULTS)/6_eco_round$(ECO1G_LAST).sdc $(ECO1G_RESULTS)/5_route.sdc && \
	  cp $(ECO1G_RESULTS)/6_eco_round$(ECO1G_LAST).sdc $(ECO1G_RESULTS)/6_1_fill.sdc && \
	  $(ECO1G_ORFS) do-6_final.sdc do-6_report && \
	  $(ECO1G_ORFS) do-gds && \
	  $(STAMP) write $(FLOW_STAMPS)/eco1g $(ECO1G_INPUTS); \
	fi

# SIGN-OFF
# Every check runs, and the target fails at the end if any of them failed. Extra
# arguments, such as --only, go in ECO1G_SIGNOFF_ARGS.
ECO1G_SIGNOFF_OUT ?= build/signoff/mgt_eco
ECO1G_SIGNOFF_ARGS ?=

signoff-eco1g: eco1g
	@failed=0; \
	signoff run signoff/mgt_eco.toml -D flow=$(FLOW_BUILD) -j $(SIGNOFF_CORES) --out $(ECO1G_SIGNOFF_OUT) \
	  $(ECO1G_SIGNOFF_ARGS) || failed=1; \
	$(ECO1G_COUNT) $(ECO1G_RESULTS)/6_final.odb || failed=1; \
	$(ECO1G_VT_SHARE) $(ECO1G_RESULTS)/6_final.odb || failed=1; \
	$(ECO1G_MACROS) $(ECO1G_RESULTS)/6_final.odb || failed=1; \
	exit $$failed
