ci_dir := build/ci
ci_cores := 4

# Steps in one lane run in order. The lanes run side by side, four cores each,
# because the slice's placement alone takes most of the time.
ci_lane_top := ci-lock ci-function-top ci-synth-top ci-mode-ports-top ci-early-top
ci_lane_slice := ci-function-slice
ci_lane_flow := ci-flow ci-mode-ports-slice ci-early-slice ci-targets-slice
ci_steps := $(ci_lane_top) $(ci_lane_slice) $(ci_lane_flow)

.PHONY: ci ci-lane-top ci-lane-slice ci-lane-flow $(filter-out ci-flow,$(ci_steps))

ci:
	@rm -rf $(ci_dir)/steps
	@mkdir -p $(ci_dir)/steps
	@$(MAKE) --no-print-directory -j 3 ci-lane-top ci-lane-slice ci-lane-flow
	@passed=0; failed=0; \
	for step in $(ci_steps); do \
	  echo "== $$step"; \
	  cat $(ci_dir)/steps/$$step.log; \
	  if [ "$$(cat $(ci_dir)/steps/$$step.result)" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "== $$(cat $(ci_dir)/steps/$$step.time)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every step of a lane runs, so that one failure does not hide the next
ci-lane-top ci-lane-slice ci-lane-flow: ci-lane-%:
	@for step in $(ci_lane_$*); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(ci_dir)/steps/$$step.log 2>&1; then \
	    result=passed; \
	  else \
	    result=failed; \
	  fi; \
	  echo $$result > $(ci_dir)/steps/$$step.result; \
	  echo "$$step $$result in $$(( $$(date +%s) - start )) s" | tee $(ci_dir)/steps/$$step.time; \
	done

ci-lock:
	signoff lock

ci-function-top:
	signoff run signoff/mayapple.toml --only lock,design,bench,coverage,mutants -j $(ci_cores) --out $(ci_dir)/mayapple.function

ci-function-slice:
	signoff run signoff/mayapple_slice.toml --only lock,design,bench,coverage,mutants -j $(ci_cores) --out $(ci_dir)/mayapple_slice.function

# the slice's target check counts the top's flops in this netlist, so both
# lanes may ask for it and take turns
ci-synth-top:
	@mkdir -p $(ci_dir)
	flock $(ci_dir)/synth_top.lock $(MAKE) --no-print-directory synth LEVEL=mayapple

ci-mode-ports-top:
	$(MAKE) --no-print-directory mode-ports mode-ports-mutants LEVEL=mayapple

ci-mode-ports-slice:
	$(MAKE) --no-print-directory mode-ports mode-ports-mutants LEVEL=mayapple_slice

ci-early-top:
	signoff run signoff/mayapple.toml --early build/mayapple/1_synth.v -j $(ci_cores) --out $(ci_dir)/mayapple.early

ci-early-slice:
	signoff run signoff/mayapple_slice.toml --early build/mayapple_slice/5_1_global.odb -j $(ci_cores) --out $(ci_dir)/mayapple_slice.early

ci-targets-slice: ci-synth-top
	LEVEL=mayapple_slice PLACED=5_1_global openroad -exit -no_init -threads $(ci_cores) scripts/check_targets.tcl
