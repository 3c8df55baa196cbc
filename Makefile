SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

LEVEL ?= mayapple_slice
SLICE := mayapple_slice
TOP := mayapple
THREADS := 4

export TMPDIR := /tmp
YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# design sources by level
RTL_COMMON = $(sort $(wildcard rtl/common/*.sv))
RTL_SLICE = $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP = $(sort $(wildcard rtl/top/*.sv))
RTL_mayapple_slice ?= $(RTL_SLICE) $(RTL_COMMON)
RTL_mayapple ?= $(RTL_TOP) $(RTL_COMMON) $(RTL_SLICE)
BLACKBOX_mayapple_slice ?=
BLACKBOX_mayapple ?= $(SLICE)
SDC_mayapple_slice ?= constraints/mayapple_slice.func.sdc
SDC_mayapple ?= constraints/mayapple.func.sdc

# the top reads the placed slice through these views
SLICE_VIEWS := build/$(SLICE)/views
VIEW_CORNERS := ss tt ff
VIEW_FILES := $(SLICE_VIEWS)/$(SLICE).lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/$(SLICE)_$(corner).lib)
VIEWS_mayapple := $(VIEW_FILES)
VIEWS_mayapple_slice :=

stage_env = LEVEL=$* BUILD_DIR=build/$* SDC=$(SDC_$*) SLICE_VIEWS=$(SLICE_VIEWS) \
	RTL_FILES="$(RTL_$*)" BLACKBOX_MODULES="$(BLACKBOX_$*)"

# a stage runs again only when the content of its inputs changes, because the
# checkout is laid anew each time while build/ is kept.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p build/$*/logs
	@echo "$* $(1)"
	@start=$$(date +%s); \
	if ! $(stage_env) $(2) > build/$*/logs/$(1).log 2>&1; then \
	  tail -n 30 build/$*/logs/$(1).log; echo "$* $(1) failed, log in build/$*/logs/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> build/$*/logs/times.txt; \
	echo "$* $(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: synth floorplan pdn scan global place views slice-place top-place ci-flow clean-level FORCE

synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
pdn: build/$(LEVEL)/3_pdn.odb
scan: build/$(LEVEL)/4_scan.odb
global: build/$(LEVEL)/5_1_global.odb
place: build/$(LEVEL)/5_place.odb
views: $(VIEW_FILES)

slice-place:
	$(MAKE) place LEVEL=$(SLICE)

top-place: slice-place
	$(MAKE) place LEVEL=$(TOP)

# synthesis
build/%/1_synth.hash: FORCE
	$(call record_inputs,flow/common.tcl flow/synth.tcl $(RTL_$*),$(BLACKBOX_$*))

build/%/1_synth.v: build/%/1_synth.hash
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

# floorplan
build/%/2_floorplan.hash: build/%/1_synth.v $$(VIEWS_$$*) FORCE
	$(call record_inputs,flow/common.tcl flow/floorplan.tcl $< $(SDC_$*) $(VIEWS_$*))

build/%/2_floorplan.odb: build/%/2_floorplan.hash
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# power grid
build/%/3_pdn.hash: build/%/2_floorplan.odb FORCE
	$(call record_inputs,flow/common.tcl flow/pdn.tcl $<)

build/%/3_pdn.odb: build/%/3_pdn.hash
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

# scan flops
build/%/4_scan.hash: build/%/3_pdn.odb FORCE
	$(call record_inputs,flow/common.tcl flow/scan.tcl $<)

build/%/4_scan.odb: build/%/4_scan.hash
	$(call run_stage,4_scan,$(OPENROAD) flow/scan.tcl)

# placement
build/%/5_1_global.hash: build/%/4_scan.odb FORCE
	$(call record_inputs,flow/common.tcl flow/global_place.tcl $< $(SDC_$*))

build/%/5_1_global.odb: build/%/5_1_global.hash
	$(call run_stage,5_1_global,$(OPENROAD) flow/global_place.tcl)

build/%/5_place.hash: build/%/5_1_global.odb FORCE
	$(call record_inputs,flow/common.tcl flow/place.tcl flow/picture.py $< $(SDC_$*))

build/%/5_place.odb: build/%/5_place.hash
	$(call run_stage,5_place,$(OPENROAD) flow/place.tcl)

# abstract and timing views of the placed slice, one corner a session
$(SLICE_VIEWS)/views.hash: build/$(SLICE)/5_place.odb FORCE
	$(call record_inputs,flow/common.tcl flow/views.tcl $< $(SDC_$(SLICE)))

$(SLICE_VIEWS)/$(SLICE).lef: $(SLICE_VIEWS)/views.hash
	$(call slice_view,lef,lef)

$(SLICE_VIEWS)/$(SLICE)_%.lib: $(SLICE_VIEWS)/views.hash
	$(call slice_view,lib_$*,lib $*)

define slice_view
	@mkdir -p build/$(SLICE)/logs
	@echo "$(SLICE) view $(2)"
	@start=$$(date +%s); \
	if ! LEVEL=$(SLICE) BUILD_DIR=build/$(SLICE) SDC=$(SDC_$(SLICE)) VIEW="$(2)" \
	  $(OPENROAD) flow/views.tcl > build/$(SLICE)/logs/6_view_$(1).log 2>&1; then \
	  tail -n 30 build/$(SLICE)/logs/6_view_$(1).log; exit 1; \
	fi; \
	echo "6_view_$(1) $$(( $$(date +%s) - start )) s" >> build/$(SLICE)/logs/times.txt; \
	echo "$(SLICE) view $(2) done in $$(( $$(date +%s) - start )) s"
endef

# the slice through global placement, with the checks that gate a landing
ci-flow: build/$(SLICE)/5_1_global.odb
	@LEVEL=$(SLICE) BUILD_DIR=build/$(SLICE) SDC=$(SDC_$(SLICE)) \
	  $(OPENROAD) flow/check.tcl 2>&1 | tee build/$(SLICE)/logs/check.log

clean-level:
	rm -rf build/$(LEVEL)

FORCE:

# tests, models and CI
include tb/bench.mk
include formal/model.mk
include ci.mk
