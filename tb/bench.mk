BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/bench
BENCH_PERIOD := 1.176
BENCH_JOBS ?= 4
BENCH_KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
BENCH_DESIGN = $(sort $(wildcard sim/*.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv))
BENCH_SOURCES := tb/mayapple_bench_pkg.sv tb/mayapple_tb.sv

# one run per word, with commas between plusargs
BENCH_RUNS := +test=workload +test=latency +test=order +test=forward +test=resets +test=table \
	+test=breach +test=axi +test=vectors +test=random,+seed=1 +test=random,+seed=2 +test=shift \
	+test=back_to_back,+format=fp32 +test=back_to_back,+format=bf16 +test=small_lines

# known misses, left out of the runs above
BENCH_MISSES :=

.PHONY: bench bench-misses model-test vectors

$(BENCH_BIN): $(BENCH_DESIGN) $(BENCH_SOURCES) tb/bench.mk
	@test -n "$(BENCH_KIT_MODELS)" || { echo "no ASAP7 cell models under FLOW_HOME=$(FLOW_HOME)"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module mayapple_tb --Mdir $(BENCH_DIR)/obj -o bench \
		$(BENCH_DESIGN) $(BENCH_KIT_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 5 "%Error" $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line before the simulator's report is BENCH PASS.
bench: $(BENCH_BIN)
	@failed=0; start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  args="$$(echo $$run | tr ',' ' ')"; name="$$(echo $$run | tr -d '+' | tr ',=' '__')"; \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  verdict="$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | grep -v '^FIGURE' | tail -n 1)"; \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $(BENCH_DIR)/$$name.log; then \
	    echo "$$name pass"; \
	  else \
	    echo "$$name FAIL, log in $(BENCH_DIR)/$$name.log"; grep -m 3 "^ERROR" $(BENCH_DIR)/$$name.log; failed=1; \
	  fi; \
	  grep "^FIGURE" $(BENCH_DIR)/$$name.log || true; \
	done; \
	echo "all runs in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	exit $$failed

# a known miss is reported, and fails the target once it passes, so that it is taken off the list
bench-misses: $(BENCH_BIN)
	@failed=0; \
	if [ -z "$(strip $(BENCH_MISSES))" ]; then echo "no known misses"; fi; \
	for run in $(BENCH_MISSES); do \
	  args="$$(echo $$run | tr ',' ' ')"; name="$$(echo $$run | tr -d '+' | tr ',=' '__')"; \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_DIR)/$$name.log; then \
	    echo "$$name passes now, take it off the known misses"; failed=1; \
	  else \
	    echo "$$name known miss, log in $(BENCH_DIR)/$$name.log"; grep -m 3 "^ERROR" $(BENCH_DIR)/$$name.log; \
	  fi; \
	done; \
	exit $$failed

model-test:
	python3 -m model.selftest

vectors:
	python3 -m model.vectors
