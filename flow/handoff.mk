HANDOFF_DIR ?= $(FLOW_PROJECT)/build/handoff
HANDOFF_THREADS ?= $(FLOW_THREADS)
HANDOFF_BASE_DATABASE ?= $(ECO_RESULTS)/6_final.odb
ECO1G_DATABASE ?= $(FLOW_BUILD)/results/asap7/mgt/eco1g/6_final.odb

.PHONY: handoff handoff-base handoff-eco1g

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
  HANDOFF_LOGS=$(HANDOFF_LOGS) FLOW_HOME=$(FLOW_HOME) $(3) \
  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/$(1) \
  > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(2).log; exit 1; }; \
  grep '^HANDOFF' $(HANDOFF_LOGS)/$(2).log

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
	@$(call handoff_session,handoff_liberty.tcl,liberty_slow,HANDOFF_CORNER=slow)
	@$(call handoff_session,handoff_liberty.tcl,liberty_typical,HANDOFF_CORNER=typical)
	@$(call handoff_session,handoff_liberty.tcl,liberty_fast,HANDOFF_CORNER=fast)
	@$(call handoff_session,handoff_check.tcl,check)
	rm -rf $(HANDOFF_FOLDER) && mv $(HANDOFF_WORK) $(HANDOFF_FOLDER)
