SIGNOFF_CONFIG = signoff/mgt.toml
SIGNOFF_CORES ?= 8
# Extra arguments of the base configuration's run, such as --record or --release;
# those of the 1.0 GHz revision's run go in ECO1G_SIGNOFF_ARGS.
SIGNOFF_ARGS ?=
PYTHON ?= python3

include flow/flow.mk
include eco/eco.mk
include flow/handoff.mk
-include tb/bench.mk

.PHONY: check function model-test vectors early signoff scan-shift xcheck xcheck-gates vt-share own-checks macro-power \
  stage-digests compare-builds

# CI
check: model-test function flow-check early

model-test:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) model/gen_vectors.py

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: global-place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# SIGN-OFF
# The base revision is built through its timing ECO first. Its hand-off views,
# sign-off and own checks then run while the 1.0 GHz revision's rounds are built
# (two jobs; every detailed route waits for its memory), and the 1.0 GHz
# revision's views and checks follow its rounds. The views come first because the
# sign-off compares the committed abstract and timing models with them. Every
# check of both runs, and the target fails at the end if any of them failed. The
# base branch's output goes to build/signoff_base.log.
signoff: eco
	@$(MAKE) --no-print-directory -k -j2 signoff-base-checks signoff-eco1g-checks

.PHONY: signoff-base-checks signoff-eco1g-checks
signoff-base-checks: eco
	@failed=0; \
	{ $(MAKE) --no-print-directory handoff-base || failed=1; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || failed=1; \
	  $(MAKE) --no-print-directory own-checks CHECK_DATABASE=$(ECO_RESULTS)/6_final.odb || failed=1; \
	  $(MAKE) --no-print-directory clock-report || failed=1; \
	  $(MAKE) --no-print-directory macro-power || failed=1; \
	} > build/signoff_base.log 2>&1; \
	cat build/signoff_base.log; \
	echo "base revision: sign-off and own checks $$(test $$failed = 0 && echo passed || echo FAILED)"; \
	exit $$failed

signoff-eco1g-checks: eco1g
	@failed=0; \
	$(MAKE) --no-print-directory handoff-eco1g || failed=1; \
	$(MAKE) --no-print-directory signoff-eco1g || failed=1; \
	$(MAKE) --no-print-directory own-checks CHECK_DATABASE=$(ECO1G_DATABASE) || failed=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DATABASE=$(ECO1G_DATABASE) CLOCK_PERIOD=1000.0 || failed=1; \
	$(MAKE) --no-print-directory macro-power SIGNOFF_OUT=$(ECO1G_SIGNOFF_OUT) || failed=1; \
	echo "1.0 GHz revision: sign-off and own checks $$(test $$failed = 0 && echo passed || echo FAILED)"; \
	exit $$failed

# Each macro's power in the sign-off run against its planned 3, 5 or 9 mW
SIGNOFF_OUT ?= build/signoff/mgt
macro-power:
	$(PYTHON) scripts/macro_power.py --instances $(SIGNOFF_OUT)/power/instances.tsv

# OWN CHECKS
# Placed database until the route lands; the final database replaces it then.
CHECK_DATABASE ?= $(FLOW_RESULTS)/3_place.odb

scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_DATABASE) --report $(FLOW_REPORTS)/3_scan_chains.rpt

xcheck:
	$(PYTHON) scripts/xcheck.py

xcheck-gates:
	$(PYTHON) scripts/xcheck.py --netlist $(CHECK_DATABASE)

vt-share:
	$(PYTHON) scripts/vt_share.py $(CHECK_DATABASE)

own-checks: scan-shift xcheck xcheck-gates vt-share

# BUILD COMPARISON
# A digest of the DEF and the netlist written from every stage's database, and the
# comparison of two builds' tables (OTHER_DIGESTS names the other build's table).
STAGE_DIGESTS ?= $(FLOW_BUILD)/stage_digests.tsv
OTHER_DIGESTS ?=

stage-digests:
	$(PYTHON) scripts/stage_digests.py write --results $(FLOW_BUILD)/results/asap7/mgt \
	  --table $(STAGE_DIGESTS) --scratch $(FLOW_BUILD)

compare-builds:
	test -n "$(OTHER_DIGESTS)" || { echo "OTHER_DIGESTS names no table"; exit 1; }
	$(PYTHON) scripts/stage_digests.py compare $(STAGE_DIGESTS) $(OTHER_DIGESTS)
