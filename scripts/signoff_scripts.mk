OWN_CHECKS_MK := $(lastword $(MAKEFILE_LIST))
OWN_CHECKS_DIR := build/own_checks
OWN_CHECK_MODES := func shift capture
OWN_CHECK_CORNERS := SS FF
OWN_CHECK_JOBS := 4
OWN_STA := sta -no_init -exit
OWN_OPENROAD := openroad -no_init -no_splash -exit -threads 1

# signoff's own outputs: final netlists and extracted parasitics of each level
TOP_SIGNOFF_OUT ?= build/signoff/mayapple
SLICE_SIGNOFF_OUT ?= build/signoff/mayapple_slice

# OWN_CHECKS_PLACED=1 runs the scripts on netlists written from the placed
# databases, without parasitics. Such a run is for developing the scripts and
# never a result, so own-checks refuses it.
OWN_CHECKS_PLACED ?=
ifeq ($(OWN_CHECKS_PLACED),1)
own_inputs = NO_SPEF=1 TOP_NETLIST=$(OWN_CHECKS_DIR)/placed/mayapple.v SLICE_NETLIST=$(OWN_CHECKS_DIR)/placed/mayapple_slice.v
own_stage = 5_place
own_out = $(OWN_CHECKS_DIR)/placed
else
own_inputs = NO_SPEF=0 TOP_OUT=$(TOP_SIGNOFF_OUT) SLICE_OUT=$(SLICE_SIGNOFF_OUT)
own_stage = final
own_out = $(OWN_CHECKS_DIR)
endif

flat_runs := $(foreach mode,$(OWN_CHECK_MODES),$(foreach corner,$(OWN_CHECK_CORNERS),flat-timing-$(mode)-$(corner)))
stagger_runs := $(foreach corner,$(OWN_CHECK_CORNERS),stagger-$(corner))

.PHONY: own-checks flat-timing stagger final-shares own-checks-placed-netlists $(flat_runs) $(stagger_runs)

# every check runs, so that one failure does not hide the next
own-checks:
	@if [ "$(OWN_CHECKS_PLACED)" = 1 ]; then echo "own-checks runs on routed layouts only"; exit 1; fi
	@failed=0; \
	for check in flat-timing stagger final-shares; do \
	  $(MAKE) --no-print-directory -f $(OWN_CHECKS_MK) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own-checks: $$failed of 3 checks failed"; \
	test $$failed -eq 0

flat-timing:
	@$(MAKE) --no-print-directory -f $(OWN_CHECKS_MK) -k -j $(OWN_CHECK_JOBS) $(flat_runs)

stagger:
	@$(MAKE) --no-print-directory -f $(OWN_CHECKS_MK) -k -j $(OWN_CHECK_JOBS) $(stagger_runs)

# one session for each mode and corner, with only the verdicts shown here
$(flat_runs): flat-timing-%:
	@mkdir -p $(own_out)/flat
	@run=$*; mode=$${run%-*}; corner=$${run##*-}; log=$(own_out)/flat/$${mode}_$$corner.log; \
	$(own_inputs) MODE=$$mode CORNER=$$corner OUT_DIR=$(own_out)/flat $(OWN_STA) scripts/flat_timing.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E "^(FAIL|flat_timing )" $$log || echo "flat_timing $$mode $$corner: no verdict, exit $$status, log in $$log"; \
	exit $$status

$(stagger_runs): stagger-%:
	@mkdir -p $(own_out)/stagger
	@log=$(own_out)/stagger/$*.log; \
	$(own_inputs) CORNER=$* OUT_DIR=$(own_out)/stagger $(OWN_STA) scripts/stagger.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E "^(FAIL|g[0-9]|stagger )" $$log || echo "stagger $*: no verdict, exit $$status, log in $$log"; \
	exit $$status

final-shares:
	@mkdir -p $(own_out)
	@STAGE=$(own_stage) $(OWN_OPENROAD) scripts/final_shares.tcl > $(own_out)/final_shares.log 2>&1; \
	status=$$?; cat $(own_out)/final_shares.log; exit $$status

# netlists of the placed databases, for OWN_CHECKS_PLACED=1
own-checks-placed-netlists:
	@mkdir -p $(OWN_CHECKS_DIR)/placed
	@for level in mayapple_slice mayapple; do \
	  echo "read_db build/$$level/5_place.odb; write_verilog $(OWN_CHECKS_DIR)/placed/$$level.v" > $(OWN_CHECKS_DIR)/placed/write_$$level.tcl; \
	  $(OWN_OPENROAD) $(OWN_CHECKS_DIR)/placed/write_$$level.tcl > $(OWN_CHECKS_DIR)/placed/write_$$level.log 2>&1 \
	    || { tail -n 5 $(OWN_CHECKS_DIR)/placed/write_$$level.log; exit 1; }; \
	  echo "$(OWN_CHECKS_DIR)/placed/$$level.v"; \
	done
