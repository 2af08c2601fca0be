HANDOFF_DIR ?= $(FLOW_PROJECT)/build/handoff
HANDOFF_THREADS ?= $(FLOW_THREADS)
HANDOFF_BASE_DATABASE ?= $(ECO_RESULTS)/6_final.odb
ECO1G_DATABASE ?= $(FLOW_BUILD)/results/asap7/mgt/eco1g/6_final.odb

.PHONY: handoff handoff-base handoff-eco1g model-check model-check-base model-check-eco1g

# REVISIONS
# With the default databases the target builds them first; a database given on
# the command line is only read.
handoff: handoff-base handoff-eco1g
handoff-base: $(if $(filter $(ECO_RESULTS)/6_final.odb,$(HANDOFF_BASE_DATABASE)),eco)
handoff-eco1g: $(if $(filter $(ECO1G_RESULTS)/6_final.odb,$(ECO1G_DATABASE)),eco1g)

handoff-base: HANDOFF_REVISION = base
handoff-base: HANDOFF_DATABASE = $(HANDOFF_BASE_DATABASE)
handoff-base: HANDOFF_PERIOD = 1041.7

handoff-eco1g: HANDOFF_REVISION = eco1g
handoff-eco1g: HANDOFF_DATABASE = $(ECO1G_DATABASE)
handoff-eco1g: HANDOFF_PERIOD = 1000.0

HANDOFF_FOLDER = $(abspath $(HANDOFF_DIR))/$(HANDOFF_REVISION)
HANDOFF_WORK = $(HANDOFF_FOLDER).partial
HANDOFF_LOGS = $(abspath $(HANDOFF_DIR))/logs/$(HANDOFF_REVISION)

# One OpenROAD session: $(1) script, $(2) log name, $(3) further environment.
# Each script prints a line that starts with HANDOFF when it is done.
handoff_session = cd $(FLOW_PROJECT) && \
  env HANDOFF_DATABASE=$(abspath $(HANDOFF_DATABASE)) HANDOFF_OUT=$(HANDOFF_WORK) \
  HANDOFF_LOGS=$(HANDOFF_LOGS) HANDOFF_REVISION=$(HANDOFF_REVISION) FLOW_HOME=$(FLOW_HOME) $(3) \
  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/$(1) \
  > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(2).log; exit 1; }; \
  grep '^HANDOFF' $(HANDOFF_LOGS)/$(2).log

# TIMING MODELS
# Each corner and mode has a late model (the library of late, max timing) and an
# early one (min timing), written by scripts/write_model.py from a sweep of the
# block's own timing (flow/handoff_model.tcl). The axes cover the SDC's
# BUFx2_ASAP7_75t_L driver, whose transitions at the pins run from about 3 to
# 175 ps over the corners, and its 5 and 10 fF loads, with room on both sides.
MODEL_TRANSITIONS = 2 5 10 20 40 80 160 320
MODEL_LOADS = 1 2.5 5 10 20 40
# Sessions side by side, and threads in each. Each holds about 2 GB. The hand-off
# of the base revision runs beside the 1.0 GHz revision's routes, that of the
# 1.0 GHz revision alone, before its sign-off. The figures do not depend on them.
HANDOFF_BASE_JOBS ?= 3
HANDOFF_ECO1G_JOBS ?= 6
handoff-base model-check-base: MODEL_JOBS ?= $(HANDOFF_BASE_JOBS)
handoff-eco1g model-check-eco1g: MODEL_JOBS ?= $(HANDOFF_ECO1G_JOBS)
MODEL_THREADS ?= 2

# MODEL CHECK
# Times the block's ports with the netlist and SPEF and with the models, at each
# corner in each mode, and compares (flow/model_check.tcl, scripts/model_check.py).
# The check points lie between the axes' points: data transition and output load
# in pairs, crossed with the clock transitions, and the SDC's own driver and loads.
CHECK_POINTS = {3 1.6} {28 7} {113 14} {226 28}
CHECK_CLOCK_TRANSITIONS = 3 28 113
# $(1) views folder, $(2) folder of the check's runs, $(3) revision
model_check_run = $(PYTHON) scripts/handoff_models.py check --views $(1) --work $(2) --revision $(3) \
  --flow-home $(FLOW_HOME) --jobs $(MODEL_JOBS) --threads $(MODEL_THREADS) \
  --points "$(CHECK_POINTS)" --clock-transitions "$(CHECK_CLOCK_TRANSITIONS)"

# VIEWS
# The database is only read, and a missing one stops the target, which never runs
# the flow. The views are written to a scratch folder that replaces the old one only
# once every view is written and checked.
handoff-base handoff-eco1g:
	@test -f $(HANDOFF_DATABASE) || { echo "$@: no database $(HANDOFF_DATABASE)"; exit 1; }
	@test -f $(basename $(HANDOFF_DATABASE)).gds || { echo "$@: no GDS beside $(HANDOFF_DATABASE)"; exit 1; }
	@rm -rf $(HANDOFF_WORK) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@echo "$@: views of $(HANDOFF_DATABASE) with clk at $(HANDOFF_PERIOD) ps"
	cp $(basename $(HANDOFF_DATABASE)).gds $(HANDOFF_WORK)/mgt.gds
	@$(call handoff_session,handoff_extract.tcl,extract)
	@$(call handoff_session,handoff_lef.tcl,lef)
	@$(call handoff_session,handoff_netlist.tcl,netlist)
	@$(call handoff_session,handoff_sdc.tcl,sdc_func,HANDOFF_MODE=func HANDOFF_PERIOD=$(HANDOFF_PERIOD))
	@$(call handoff_session,handoff_sdc.tcl,sdc_shift,HANDOFF_MODE=shift HANDOFF_PERIOD=$(HANDOFF_PERIOD))
	@$(PYTHON) scripts/handoff_models.py models --views $(HANDOFF_WORK) --logs $(HANDOFF_LOGS) \
	  --database $(HANDOFF_DATABASE) --revision $(HANDOFF_REVISION) --flow-home $(FLOW_HOME) \
	  --jobs $(MODEL_JOBS) --threads $(MODEL_THREADS) \
	  --transitions "$(MODEL_TRANSITIONS)" --loads "$(MODEL_LOADS)"
	@$(PYTHON) scripts/handoff_check.py --views $(HANDOFF_WORK) > $(HANDOFF_LOGS)/check.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/check.log; exit 1; }; cat $(HANDOFF_LOGS)/check.log
	@{ $(call model_check_run,$(HANDOFF_WORK),$(HANDOFF_LOGS)/check,$(HANDOFF_REVISION)); } \
	  > $(HANDOFF_LOGS)/model_check.txt 2>&1; status=$$?; cat $(HANDOFF_LOGS)/model_check.txt; exit $$status
	rm -rf $(HANDOFF_FOLDER) && mv $(HANDOFF_WORK) $(HANDOFF_FOLDER)

# The model check alone, on the views that make handoff wrote.
model-check: model-check-base model-check-eco1g
model-check-base: HANDOFF_REVISION = base
model-check-eco1g: HANDOFF_REVISION = eco1g
model-check-base model-check-eco1g:
	@test -f $(HANDOFF_FOLDER)/lib/mgt_func_slow_late.lib || { echo "$@: no views in $(HANDOFF_FOLDER); run make handoff"; exit 1; }
	@{ $(call model_check_run,$(HANDOFF_FOLDER),$(abspath $(HANDOFF_DIR))/check/$(HANDOFF_REVISION),$(HANDOFF_REVISION)); } \
	  > $(abspath $(HANDOFF_DIR))/model_check_$(HANDOFF_REVISION).txt 2>&1; status=$$?; \
	  cat $(abspath $(HANDOFF_DIR))/model_check_$(HANDOFF_REVISION).txt; exit $$status
