BENCH_DIR     ?= build/tb
BENCH_THREADS ?= 3
BENCH_PERIOD  ?= 1.0417

BENCH_RUNS ?= test=workload test=registers test=lookups test=backpressure test=maintenance test=aging \
              test=core_reset test=apb_reset test=crossing_resets test=vectors test=random,seed=1

# Packages ahead of the modules that import them
BENCH_RTL     = $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_SOURCES = $(BENCH_RTL) $(wildcard tb/models/*.sv) tb/mgt_tb_pkg.sv tb/mgt_tb.sv

BENCH_FLAGS = --binary --timing --timescale 1ns/1ps --top-module mgt_tb \
              -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-ZERODLY \
              --x-initial unique --x-assign unique -j $(BENCH_THREADS) -CFLAGS -O1

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# Each run is one plusargs entry, with the clock period last as in sign-off
bench: $(BENCH_DIR)/obj/bench
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  log=$(BENCH_DIR)/run.$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -v '^- \|^FIGURE ' $$log | grep . | tail -1); \
	  if grep -q 'BENCH FAIL' $$log || [ "$$verdict" != "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); verdict=$$(grep -m1 'BENCH FAIL' $$log || echo "$$verdict"); \
	  fi; \
	  printf '%-24s %6.2f s  %s\n' "$$run" "$$seconds" "$$verdict"; \
	  grep '^FIGURE ' $$log | sed 's/^/                          /'; \
	done; \
	printf '%-24s %6.2f s  %d failed\n' total "$$total" "$$failed"; \
	[ $$failed -eq 0 ]
