CHECKS_DIR := build/checks
FOUR_STATE_LEVEL ?= $(TOP)
SLICE_NETLIST ?= build/$(SLICE)/final.v
TOP_NETLIST ?= build/$(TOP)/final.v
export SLICE_NETLIST TOP_NETLIST

.PHONY: scan-shift four-state scan-shift-mutants four-state-mutant

scan-shift:
	THREADS=$(THREADS) scripts/scan_shift/run.sh $(LEVEL)

four-state:
	scripts/four_state/run.sh $(FOUR_STATE_LEVEL)

# each check must fail on a broken copy of the netlist
netlist_variable = $(if $(filter $(SLICE),$(1)),SLICE_NETLIST,TOP_NETLIST)
netlist = $($(call netlist_variable,$(1)))

scan-shift-mutants:
	@mkdir -p $(CHECKS_DIR)/mutants
	@for mode in swap-si se-low si-stray; do \
	  mutant=$(CHECKS_DIR)/mutants/$(LEVEL)_$$mode; \
	  python3 scripts/scan_shift/mutate.py $$mode $(call netlist,$(LEVEL)) $$mutant.v || exit 1; \
	  if env $(call netlist_variable,$(LEVEL))=$$mutant.v SCAN_WORK=$$mutant THREADS=$(THREADS) \
	      scripts/scan_shift/run.sh $(LEVEL); then \
	    echo "mutant $$mode passed the scan shift check"; exit 1; \
	  fi; \
	  echo "mutant $$mode caught"; \
	done

# a flop whose lost reset leaves a control output unknown
RESET_MUTANT_FLOP_mayapple_slice := u_result.stored[0]_reg
RESET_MUTANT_FLOP_mayapple := u_control.read_step[0]_reg

four-state-mutant:
	@mkdir -p $(CHECKS_DIR)/mutants
	@mutant=$(CHECKS_DIR)/mutants/$(FOUR_STATE_LEVEL)_drop_reset; \
	python3 scripts/scan_shift/mutate.py drop-reset --flop '$(RESET_MUTANT_FLOP_$(FOUR_STATE_LEVEL))' \
	  $(call netlist,$(FOUR_STATE_LEVEL)) $$mutant.v || exit 1; \
	if env $(call netlist_variable,$(FOUR_STATE_LEVEL))=$$mutant.v FOUR_STATE_WORK=$$mutant \
	    scripts/four_state/run.sh $(FOUR_STATE_LEVEL); then \
	  echo "mutant passed the four-state check"; exit 1; \
	fi; \
	echo "mutant caught"

# every load of test_mode and scan_en timed in capture, by default on the
# synthesized netlist. The slice's scan_en reaches its scan flops only once
# the chains are stitched, so its synthesized netlist is checked for
# test_mode alone.
MODE_PORTS_NETLIST ?= build/$(LEVEL)/1_synth.v
MODE_PORTS_mayapple := test_mode scan_en
MODE_PORTS_mayapple_slice := test_mode $(if $(filter %/1_synth.v,$(MODE_PORTS_NETLIST)),,scan_en)
mode_ports = LEVEL=$(LEVEL) NETLIST=$(MODE_PORTS_NETLIST) PORTS="$(strip $(MODE_PORTS_$(LEVEL)))" \
	sta -no_init -exit scripts/mode_ports.tcl

.PHONY: mode-ports mode-ports-mutants

mode-ports: $(MODE_PORTS_NETLIST)
	$(mode_ports)

# the check must fail with test_mode held by case analysis again, and at the
# top without the data checks at the clock selects
MODE_PORT_MUTANTS_mayapple := held no-check
MODE_PORT_MUTANTS_mayapple_slice := held

mode-ports-mutants: $(MODE_PORTS_NETLIST)
	@mkdir -p $(CHECKS_DIR)/mutants
	@for mutant in $(MODE_PORT_MUTANTS_$(LEVEL)); do \
	  sdc=$(CHECKS_DIR)/mutants/$(LEVEL).capture.$$mutant.sdc; \
	  case $$mutant in \
	    held) { cat constraints/$(LEVEL).capture.sdc; echo "set_case_analysis 1 [get_ports test_mode]"; } > $$sdc ;; \
	    no-check) sed '/set_data_check/d' constraints/$(LEVEL).capture.sdc > $$sdc ;; \
	  esac; \
	  if SDC=$$sdc $(mode_ports) > $$sdc.log 2>&1; then \
	    echo "mutant $$mutant passed the mode port check"; exit 1; \
	  fi; \
	  echo "mutant $$mutant caught: $$(grep -m 1 '^FAIL' $$sdc.log)"; \
	done
