SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

LEVEL ?= mayapple_slice
SLICE := mayapple_slice
TOP := mayapple
# threads by level, pinned, since a run repeats exactly only at a fixed
# count: eight for the slice and seven for the top, so that one run of each
# fits the machine's 15 cores side by side
THREADS := 8
THREADS_mayapple_slice := 8
THREADS_mayapple := 7
level_threads = $(or $(THREADS_$*),$(THREADS))
# the top's detailed route and ECO stage run alone, after the slice's
# stages, at fourteen threads
ROUTE_THREADS_mayapple := 14
route_threads = $(or $(ROUTE_THREADS_$*),$(level_threads))
# the top's global route overflows across the slice column, and its
# detailed route ends after this many iterations
ROUTE_ITERATIONS_mayapple := 20

export TMPDIR := /tmp
YOSYS := yosys
OPENROAD = openroad -no_init -no_splash -exit -threads $(level_threads)
ROUTE_OPENROAD = openroad -no_init -no_splash -exit -threads $(route_threads)
KLAYOUT := klayout

# macros that have no layout of their own
EMPTY_CELLS := fakeram7_256x256 fakeregfile_64x64 fakeregfile_128x64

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

# the top reads the slice through these views, written from the routed slice.
# SLICE_VIEW_STAGE=6_cts writes them from the slice's clock tree instead, with
# placement parasitics, so that the top can start while the slice routes.
SLICE_VIEW_STAGE ?= final
SLICE_VIEWS ?= build/$(SLICE)/views$(if $(filter final,$(SLICE_VIEW_STAGE)),,_$(SLICE_VIEW_STAGE))
VIEW_CORNERS := ss tt ff
VIEW_FILES := $(SLICE_VIEWS)/$(SLICE).lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/$(SLICE)_$(corner).lib)
# the top's floorplan and placement need the slice's abstract, and its clock
# tree the slice's timing views, which give the latency that the tree is
# balanced to. A new timing view therefore reruns the top from its clock tree.
SLICE_ABSTRACT := build/$(SLICE)/abstract/$(SLICE).lef
LAYOUT_VIEWS_mayapple := $(SLICE_ABSTRACT) $(SLICE_VIEWS)/$(SLICE).lef
LAYOUT_VIEWS_mayapple_slice :=
TIMING_VIEWS_mayapple := $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/$(SLICE)_$(corner).lib)
TIMING_VIEWS_mayapple_slice :=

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

.PHONY: synth floorplan pdn scan global place cts repair global-route detail-route eco final gds views slice-place top-place \
	slice-final top-final ci-flow clean-level FORCE

synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
pdn: build/$(LEVEL)/3_pdn.odb
scan: build/$(LEVEL)/4_scan.odb
global: build/$(LEVEL)/5_1_global.odb
place: build/$(LEVEL)/5_place.odb
cts: build/$(LEVEL)/6_cts.odb
repair: build/$(LEVEL)/6_repair.odb
global-route: build/$(LEVEL)/7_1_global_route.odb
detail-route: build/$(LEVEL)/7_2_detail_route.odb
eco: build/$(LEVEL)/7_3_eco.odb
final: build/$(LEVEL)/final.odb
gds: build/$(LEVEL)/final.gds
views: $(VIEW_FILES)

slice-place:
	$(MAKE) place LEVEL=$(SLICE)

top-place: views
	$(MAKE) place LEVEL=$(TOP)

slice-final:
	$(MAKE) gds LEVEL=$(SLICE)

top-final: views slice-final
	$(MAKE) gds LEVEL=$(TOP)

# synthesis
build/%/1_synth.hash: FORCE
	$(call record_inputs,flow/common.tcl flow/synth.tcl $(RTL_$*),$(BLACKBOX_$*))

build/%/1_synth.v: build/%/1_synth.hash
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

# floorplan
build/%/2_floorplan.hash: build/%/1_synth.v $$(LAYOUT_VIEWS_$$*) FORCE
	$(call record_inputs,flow/common.tcl flow/grid.tcl flow/floorplan.tcl $< $(SDC_$*) $(filter $(SLICE_ABSTRACT),$(LAYOUT_VIEWS_$*)))

# the floorplan reads the slice's timing views too, but its result does not
# depend on them
build/%/2_floorplan.odb: build/%/2_floorplan.hash | $$(TIMING_VIEWS_$$*)
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# power grid
build/%/3_pdn.hash: build/%/2_floorplan.odb FORCE
	$(call record_inputs,flow/common.tcl flow/grid.tcl flow/pdn.tcl $<)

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

# clock tree
# at the top, a second session moves the delay chains after early clock
# gates ahead of them (flow/cts_gates.tcl)
CTS_GATES_mayapple := flow/cts_gates.tcl
CTS_GATES_mayapple_slice :=

build/%/6_cts.hash: build/%/5_place.odb $$(TIMING_VIEWS_$$*) FORCE
	$(call record_inputs,flow/common.tcl flow/cts.tcl $(CTS_GATES_$*) $< $(SDC_$*) $(TIMING_VIEWS_$*))

build/%/6_cts.odb: build/%/6_cts.hash
	$(call run_stage,6_cts,$(OPENROAD) flow/cts.tcl)
	$(if $(CTS_GATES_$*),$(call run_stage,6_cts_gates,$(OPENROAD) $(CTS_GATES_$*)))

# repair in the modes that the flow's functional constraints leave out, and
# hold in every mode, one pass a session with both corners. Every mode is
# reported before and after, one corner a session, and the stage fails if
# one got worse.
MODES := func shift capture

build/%/6_repair.hash: build/%/6_cts.odb FORCE
	$(call record_inputs,flow/common.tcl flow/repair_modes.tcl scripts/mode_check.tcl $< \
	  $(foreach mode,$(MODES),constraints/$*.$(mode).sdc) $(REPAIR_GUARD_$*) $(SETUP_ROOM_$*))

# at the top, the nets into clock gates' enables with little setup slack are
# marked dont_touch before the hold passes (flow/repair_guard.tcl)
REPAIR_GUARD_mayapple := flow/repair_guard.tcl
REPAIR_GUARD_mayapple_slice :=

# the top's AXI clock gets its hold at the fast corner alone, and hold cells
# on paths that then miss func setup at SS come out again
# (flow/repair_setup_room.tcl)
AXI_HOLD_mayapple = MODE=func PASS=hold CORNERS=ff IN_DB=$@.work OUT_DB=$@.work $(OPENROAD) flow/repair_modes.tcl
AXI_HOLD_mayapple_slice = true
SETUP_ROOM_mayapple := flow/repair_setup_room.tcl
SETUP_ROOM_mayapple_slice :=

build/%/6_repair.odb: build/%/6_repair.hash
	@rm -f build/$*/reports/repair_modes.txt
	@cp build/$*/6_cts.odb $@.work
	$(call run_stage,6_report_func_before_ss,MODE=func PASS=report LABEL=before CORNERS=ss IN_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_report_func_before_ff,MODE=func PASS=report LABEL=before CORNERS=ff IN_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_report_shift_before_ss,MODE=shift PASS=report LABEL=before CORNERS=ss IN_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_report_shift_before_ff,MODE=shift PASS=report LABEL=before CORNERS=ff IN_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_report_capture_before_ss,MODE=capture PASS=report LABEL=before CORNERS=ss IN_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_report_capture_before_ff,MODE=capture PASS=report LABEL=before CORNERS=ff IN_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_repair_capture_setup,MODE=capture PASS=setup IN_DB=$@.work OUT_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(if $(REPAIR_GUARD_$*),$(call run_stage,6_repair_guard,IN_DB=$@.work OUT_DB=$@.work $(OPENROAD) $(REPAIR_GUARD_$*)))
	$(call run_stage,6_repair_func_hold,MODE=func PASS=hold IN_DB=$@.work OUT_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_repair_capture_hold,MODE=capture PASS=hold IN_DB=$@.work OUT_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_repair_shift_hold,MODE=shift PASS=hold IN_DB=$@.work OUT_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_repair_axi_hold,$(AXI_HOLD_$*))
	$(if $(SETUP_ROOM_$*),$(call run_stage,6_repair_setup_room,IN_DB=$@.work OUT_DB=$@.work $(OPENROAD) $(SETUP_ROOM_$*)))
	$(call run_stage,6_report_func_after_ss,MODE=func PASS=report LABEL=after CORNERS=ss IN_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_report_func_after_ff,MODE=func PASS=report LABEL=after CORNERS=ff IN_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_report_shift_after_ss,MODE=shift PASS=report LABEL=after CORNERS=ss IN_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_report_shift_after_ff,MODE=shift PASS=report LABEL=after CORNERS=ff IN_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_report_capture_after_ss,MODE=capture PASS=report LABEL=after CORNERS=ss IN_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	$(call run_stage,6_report_capture_after_ff,MODE=capture PASS=report LABEL=after CORNERS=ff IN_DB=$@.work $(OPENROAD) flow/repair_modes.tcl)
	tclsh scripts/mode_check.tcl build/$*/reports/repair_modes.txt
	@mv $@.work $@

build/%/7_1_global_route.hash: build/%/6_repair.odb FORCE
	$(call record_inputs,flow/common.tcl flow/global_route.tcl $< $(SDC_$*))

build/%/7_1_global_route.odb: build/%/7_1_global_route.hash
	$(call run_stage,7_1_global_route,$(OPENROAD) flow/global_route.tcl)

build/%/7_2_detail_route.hash: build/%/7_1_global_route.odb FORCE
	$(call record_inputs,flow/common.tcl flow/detail_route.tcl $<,$(ROUTE_ITERATIONS_$*))

build/%/7_2_detail_route.odb: build/%/7_2_detail_route.hash
	$(call run_stage,7_2_detail_route,ROUTE_ITERATIONS=$(ROUTE_ITERATIONS_$*) $(ROUTE_OPENROAD) flow/detail_route.tcl)

# repair on extracted parasitics: leaf nets over the clock slew limit split
# and routed again, a second extraction, then threshold-voltage changes
# alone, setup at the slow corner and hold with both corners, and a report at
# each corner, each in a session of its own. A pass whose incremental route
# stops on a pin without an access point leaves its nets unrouted with their
# guides, and the reroute pass after it routes them in a fresh session.
# Setup and hold get a second flavour pass on the last extraction, since a
# reroute moves slack by a few picoseconds.
# The passes that add cells route incrementally, and the router then works
# again on every region that holds a marker; a pass whose route stops on a
# pin without an access point leaves the block to the reroute pass. The
# delay pass picks its endpoints at FF alone and inserts at SS alone.
ECO_ROUTE_mayapple_slice := 1
ECO_ROUTE_mayapple := 1

build/%/7_3_eco.hash: build/%/7_2_detail_route.odb FORCE
	$(call record_inputs,flow/common.tcl flow/eco.tcl $< $(SDC_$*),$(ECO_ROUTE_$*))

build/%/7_3_eco.odb: build/%/7_3_eco.hash
	@rm -f build/$*/7_3_eco.reroute
	$(call run_stage,7_3_eco_extract_route,ECO_PASS=extract ECO_DB=build/$*/7_2_detail_route.odb $(ROUTE_OPENROAD) flow/eco.tcl)
	$(if $(ECO_ROUTE_$*),$(call run_stage,7_3_eco_clock,ECO_PASS=clock $(ROUTE_OPENROAD) flow/eco.tcl),cp build/$*/7_2_detail_route.odb $@)
	$(if $(ECO_ROUTE_$*),$(call run_stage,7_3_eco_reroute_clock,ECO_PASS=reroute $(ROUTE_OPENROAD) flow/eco.tcl))
	$(if $(ECO_ROUTE_$*),$(call run_stage,7_3_eco_extract,ECO_PASS=extract ECO_DB=build/$*/7_3_eco.odb $(ROUTE_OPENROAD) flow/eco.tcl))
	$(call run_stage,7_3_eco_setup,ECO_PASS=setup $(ROUTE_OPENROAD) flow/eco.tcl)
	$(call run_stage,7_3_eco_hold,ECO_PASS=hold $(ROUTE_OPENROAD) flow/eco.tcl)
	$(if $(ECO_ROUTE_$*),$(call run_stage,7_3_eco_delay_pick,ECO_PASS=delay_pick $(ROUTE_OPENROAD) flow/eco.tcl))
	$(if $(ECO_ROUTE_$*),$(call run_stage,7_3_eco_delay,ECO_PASS=delay $(ROUTE_OPENROAD) flow/eco.tcl))
	$(if $(ECO_ROUTE_$*),$(call run_stage,7_3_eco_reroute_delay,ECO_PASS=reroute $(ROUTE_OPENROAD) flow/eco.tcl))
	$(if $(ECO_ROUTE_$*),$(call run_stage,7_3_eco_extract_delay,ECO_PASS=extract ECO_DB=build/$*/7_3_eco.odb $(ROUTE_OPENROAD) flow/eco.tcl))
	$(if $(ECO_ROUTE_$*),$(call run_stage,7_3_eco_setup_last,ECO_PASS=setup $(ROUTE_OPENROAD) flow/eco.tcl))
	$(if $(ECO_ROUTE_$*),$(call run_stage,7_3_eco_hold_last,ECO_PASS=hold $(ROUTE_OPENROAD) flow/eco.tcl))
	$(call run_stage,7_3_eco_report_ss,ECO_PASS=report ECO_CORNER=SS $(ROUTE_OPENROAD) flow/eco.tcl)
	$(call run_stage,7_3_eco_report_ff,ECO_PASS=report ECO_CORNER=FF $(ROUTE_OPENROAD) flow/eco.tcl)

build/%/final.hash: build/%/7_3_eco.odb FORCE
	$(call record_inputs,flow/common.tcl flow/fill.tcl $<)

build/%/final.odb: build/%/final.hash
	$(call run_stage,7_3_fill,$(OPENROAD) flow/fill.tcl)

# GDS, with the slice's own GDS in the top's
GDS_mayapple_slice :=
GDS_mayapple := build/$(SLICE)/final.gds
KIT_GDS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds))

build/%/final.gds: build/%/final.odb $$(GDS_$$*) flow/gds.py
	$(call run_stage,8_gds,$(KLAYOUT) -zz -r flow/gds.py -rd def_file=build/$*/final.def -rd top_name=$* \
	  -rd gds_files="$(KIT_GDS) $(GDS_$*)" -rd empty_cells="$(EMPTY_CELLS)" -rd gds_out=$@)
	@test -s $@ || { tail -n 5 build/$*/logs/8_gds.log; echo "$* 8_gds wrote no GDS"; exit 1; }

# abstract and timing views of the routed slice, one corner a session
$(SLICE_VIEWS)/views.hash: build/$(SLICE)/$(SLICE_VIEW_STAGE).odb FORCE
	$(call record_inputs,flow/common.tcl flow/views.tcl $< $(SDC_$(SLICE)))

# the abstract comes from the slice's power grid stage, which fixes its pins
# and straps, and every stage of views gets the same file
build/$(SLICE)/abstract/views.hash: build/$(SLICE)/3_pdn.odb FORCE
	$(call record_inputs,flow/common.tcl flow/views.tcl $<)

$(SLICE_ABSTRACT): build/$(SLICE)/abstract/views.hash
	$(call slice_view,lef,lef,3_pdn,$(@D))

$(SLICE_VIEWS)/$(SLICE).lef: $(SLICE_ABSTRACT)
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_VIEWS)/$(SLICE)_%.lib: $(SLICE_VIEWS)/views.hash
	$(call slice_view,lib_$*,lib $*,$(SLICE_VIEW_STAGE),$(SLICE_VIEWS))

define slice_view
	@mkdir -p build/$(SLICE)/logs
	@echo "$(SLICE) view $(2)"
	@start=$$(date +%s); \
	if ! LEVEL=$(SLICE) BUILD_DIR=build/$(SLICE) SDC=$(SDC_$(SLICE)) VIEW="$(2)" VIEW_STAGE=$(3) SLICE_VIEWS=$(4) \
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

# hand-off of both levels, from their final databases: GDS, abstract,
# netlists, parasitics and Liberty by corner, standalone constraints by mode
# and corner, and sign-off's power and IR reports of both workloads
HANDOFF := build/handoff
HANDOFF_LEVELS := $(SLICE) $(TOP)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture
HANDOFF_JOBS ?= 2
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 1
HANDOFF_RUNS := $(SLICE) $(SLICE)-shift $(TOP) $(TOP)-shift
HANDOFF_FILES := \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib \
	    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level).$(mode).$(corner).sdc))) \
	$(foreach run,$(HANDOFF_RUNS),$(HANDOFF)/ir/$(run)/summary.txt)

.PHONY: handoff handoff-files handoff-check handoff-check-mutants

handoff:
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files
	@$(MAKE) --no-print-directory handoff-check

handoff-files: $(HANDOFF_FILES)

handoff-check:
	python3 scripts/handoff_check.py $(HANDOFF)

# the check must fail on a fast view with the slow clock-to-output, on a
# view without operating conditions and on constraints that source a helper
HANDOFF_MUTANTS := build/checks/handoff_mutants

handoff-check-mutants:
	@for mutant in slow-fast no-conditions helper; do \
	  folder=$(HANDOFF_MUTANTS)/$$mutant; rm -rf $$folder; mkdir -p $$folder; \
	  for file in $(HANDOFF)/*; do ln -s $(CURDIR)/$$file $$folder/; done; \
	  case $$mutant in \
	    slow-fast) rm $$folder/$(SLICE)_ff.lib; \
	      sed -e 's/$(SLICE)_ss/$(SLICE)_ff/; s/PVT_0P63V_100C/PVT_0P77V_0C/g; s/voltage : 0.63/voltage : 0.77/; s/temperature : 100/temperature : 0/' \
	        -e 's/nom_voltage *: 0.63/nom_voltage : 0.77/; s/nom_temperature *: 100.0/nom_temperature : 0.0/' \
	        $(HANDOFF)/$(SLICE)_ss.lib > $$folder/$(SLICE)_ff.lib ;; \
	    no-conditions) rm $$folder/$(TOP)_tt.lib; \
	      sed '/operating_conditions (/,/}/d; /default_operating_conditions/d' $(HANDOFF)/$(TOP)_tt.lib > $$folder/$(TOP)_tt.lib ;; \
	    helper) rm $$folder/$(TOP).shift.ss.sdc; \
	      { cat $(HANDOFF)/$(TOP).shift.ss.sdc; echo "source /opt/signoff/sdc.tcl"; } > $$folder/$(TOP).shift.ss.sdc ;; \
	  esac; \
	  if python3 scripts/handoff_check.py $$folder --build build > $$folder.log 2>&1; then \
	    echo "mutant $$mutant passed the hand-off check"; exit 1; \
	  fi; \
	  echo "mutant $$mutant caught: $$(grep -m 1 '^FAIL' $$folder.log)"; \
	done

# the top's views and port delays are taken with the slice's hand-off views
handoff_slice_views = $(if $(filter $(TOP),$(1)),$(HANDOFF)/$(SLICE)_$(2).lib)

define handoff_session
	@mkdir -p build/$(1)/logs
	@echo "$(1) hand-off $(2)"
	@LEVEL=$(1) BUILD_DIR=build/$(1) HANDOFF_DIR=$(HANDOFF) SLICE_VIEWS=$(HANDOFF) SDC=$(SDC_$(1)) $(3) \
	  $(HANDOFF_OPENROAD) $(4) > build/$(1)/logs/9_handoff_$(subst $() ,_,$(2)).log 2>&1 \
	  || { tail -n 20 build/$(1)/logs/9_handoff_$(subst $() ,_,$(2)).log; echo "$(1) hand-off $(2) failed"; exit 1; }
endef

define handoff_level
$(HANDOFF)/$(1).lef $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_power.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef) &: \
	  build/$(1)/final.odb flow/common.tcl flow/handoff.tcl
	$$(call handoff_session,$(1),abstract,VIEW=abstract,flow/handoff.tcl)

$(HANDOFF)/$(1).gds: build/$(1)/final.gds
	@mkdir -p $(HANDOFF)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)_$(corner).lib: $(HANDOFF)/$(1)_$(corner).spef $(SDC_$(1)) flow/handoff.tcl $(call handoff_slice_views,$(1),$(corner))
	$$(call handoff_session,$(1),lib $(corner),VIEW="lib $(corner)",flow/handoff.tcl)
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1).$(mode).$(corner).sdc: $(HANDOFF)/$(1)_$(corner).spef constraints/$(1).$(mode).sdc flow/handoff_sdc.tcl \
	  $(call handoff_slice_views,$(1),$(corner))
	$$(call handoff_session,$(1),sdc $(mode) $(corner),MODE=$(mode) CORNER=$(corner) STEP=write,flow/handoff_sdc.tcl)
	$$(call handoff_session,$(1),sdc check $(mode) $(corner),MODE=$(mode) CORNER=$(corner) STEP=check,flow/handoff_sdc.tcl)
	@grep "^handoff_sdc " build/$(1)/logs/9_handoff_sdc_check_$(mode)_$(corner).log
))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# sign-off's power and IR reports of both workloads, which make signoff
# writes. make handoff does not start sign-off's steps itself, since the
# top's whole run needs the machine to itself, and the copy refuses a report
# of another final database.
$(HANDOFF)/ir/%/summary.txt: scripts/handoff_reports.py $$(wildcard build/signoff/$$*/report.json)
	python3 scripts/handoff_reports.py --run build/signoff/$* --odb build/$(firstword $(subst -, ,$*))/final.odb --out $(@D)

# the chain map of the test document, from the scan-stitched final databases
.PHONY: chain-map chain-map-broken

chain-map: build/$(SLICE)/final.odb build/$(TOP)/final.odb
	SLICE_ODB=build/$(SLICE)/final.odb TOP_ODB=build/$(TOP)/final.odb OUT=doc/chain_map.rst \
	  $(HANDOFF_OPENROAD) doc/chain_map.tcl

# the map must refuse a database with a broken link
chain-map-broken: build/$(SLICE)/final.odb build/$(TOP)/final.odb
	@mkdir -p build/checks
	@if BREAK_CHAIN=1 SLICE_ODB=build/$(SLICE)/final.odb TOP_ODB=build/$(TOP)/final.odb OUT=build/checks/chain_map_broken.rst \
	    $(HANDOFF_OPENROAD) doc/chain_map.tcl > build/checks/chain_map_broken.log 2>&1; then \
	  echo "the chain map passed a broken chain"; exit 1; \
	fi; \
	grep -m 3 "^FAIL\|^BREAK" build/checks/chain_map_broken.log; echo "broken chain caught"

clean-level:
	rm -rf build/$(LEVEL)

# picture of the routed level, as in runs/
.PHONY: picture

picture: build/$(LEVEL)/final.odb
	LEVEL=$(LEVEL) BUILD_DIR=build/$(LEVEL) SLICE_VIEWS=$(SLICE_VIEWS) $(OPENROAD) flow/picture.tcl > build/$(LEVEL)/logs/picture.log 2>&1
	@echo build/$(LEVEL)/final.png

# the flow's parasitic estimates against sign-off's extraction, on the routed
# databases and sign-off's SPEF of a build (CORRELATION_BUILD, by default this
# one), for the 100 worst func paths at SS. The extracted run picks the paths,
# which the estimates then time on the same pins. Not part of CI.
CORRELATION_BUILD ?= build
CORRELATION_THREADS := 2
CORRELATION_DIR := build/correlation

.PHONY: correlation

define correlate
	@mkdir -p $(CORRELATION_DIR)/$(1)
	@for parasitics in extracted placement global_route; do \
	  echo "$(1) $$parasitics"; \
	  LEVEL=$(1) BUILD_DIR=build/$(1) SDC=$(SDC_$(1)) SLICE_VIEWS=$(CORRELATION_BUILD)/$(SLICE)/views \
	    PARASITICS=$$parasitics CORRELATION_ODB=$(CORRELATION_BUILD)/$(1)/final.odb \
	    CORRELATION_SPEF=$(CORRELATION_BUILD)/signoff/$(1)/parasitics/SS.spef CORRELATION_DIR=$(CORRELATION_DIR)/$(1) \
	    openroad -no_init -no_splash -exit -threads $(CORRELATION_THREADS) flow/correlation.tcl > $(CORRELATION_DIR)/$(1)/$$parasitics.log 2>&1 \
	    || { grep -v STA-1212 $(CORRELATION_DIR)/$(1)/$$parasitics.log | tail -n 5; exit 1; }; \
	done
	tclsh flow/correlation_table.tcl $(CORRELATION_DIR)/$(1) | tee $(CORRELATION_DIR)/$(1)/table.txt
endef

correlation:
	$(call correlate,$(SLICE))
	$(call correlate,$(TOP))

# sign-off of both levels. The slice's steps run while the top is built, and
# the top's short steps side by side ahead of its whole run, which needs the
# machine's memory to itself. The top's check of levels reads the slice's own
# run, and the own checks read both runs' netlists and parasitics. Every step
# runs even when one before it failed, so that every miss is known, and the
# target fails at the end. A step calls its command directly, not through
# make, so that no two makes check the build's stages at once.
SIGNOFF_THREADS := 8
SIGNOFF_JOBS := 3
# With SIGNOFF_RECORD=1 the two levels' main runs (not the shift workload's)
# also write their figures to runs/signoff.csv (signoff run --record), which
# is committed after a change that moves them. CI does not record.
SIGNOFF_RECORD ?=
RECORD_FLAG := $(if $(filter 1,$(SIGNOFF_RECORD)),--record)
SIGNOFF_STEPS := signoff-slice signoff-slice-shift scan-shift-slice \
	signoff-top-shift scan-shift-top four-state signoff-top own-checks
STEP_DIR := build/signoff/steps

.PHONY: signoff $(SIGNOFF_STEPS) scan-shift-slice scan-shift-top

signoff:
	@rm -rf $(STEP_DIR)
	@mkdir -p $(STEP_DIR)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix $(STEP_DIR)/,$(SIGNOFF_STEPS)) || true
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(STEP_DIR)/$$step 2> /dev/null || echo "not run"); \
	  echo "$$step: exit $$status"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; \
	exit $$failed

step_signoff-slice = signoff run signoff/$(SLICE).toml -j $(SIGNOFF_THREADS) $(RECORD_FLAG)
step_signoff-slice-shift = signoff run signoff/$(SLICE).toml -D workload=shift --only power,ir -j $(SIGNOFF_THREADS) \
	--out build/signoff/$(SLICE)-shift
step_scan-shift-slice = $(MAKE) --no-print-directory scan-shift LEVEL=$(SLICE)
step_scan-shift-top = $(MAKE) --no-print-directory scan-shift LEVEL=$(TOP)
step_four-state = $(MAKE) --no-print-directory four-state
step_own-checks = $(MAKE) --no-print-directory own-checks

# each step's log beside its exit status
$(STEP_DIR)/%:
	@echo "$* started $$(date +%H:%M:%S)"
	@( $(step_$*) ) > $@.log 2>&1; status=$$?; echo $$status > $@; \
	tail -n 4 $@.log; echo "$* ended $$(date +%H:%M:%S), exit $$status, log in $@.log"

$(STEP_DIR)/signoff-slice $(STEP_DIR)/signoff-slice-shift: build/$(SLICE)/final.gds
$(STEP_DIR)/signoff-slice-shift: | $(STEP_DIR)/signoff-slice
# the top's main run counts each slice at the power of the slice's own run,
# which a run of the slice empties until it ends, and its shift run at the
# power of the slice's shift run
$(STEP_DIR)/signoff-top-shift: | $(STEP_DIR)/signoff-slice-shift
$(STEP_DIR)/scan-shift-slice: build/$(SLICE)/final.odb
$(STEP_DIR)/signoff-top-shift $(STEP_DIR)/signoff-top: build/$(TOP)/final.gds $(VIEW_FILES) signoff/$(TOP).bumps.toml
$(STEP_DIR)/scan-shift-top $(STEP_DIR)/four-state: build/$(TOP)/final.odb build/$(SLICE)/final.odb
$(STEP_DIR)/signoff-top: | $(addprefix $(STEP_DIR)/,$(filter-out signoff-top own-checks,$(SIGNOFF_STEPS)))
$(STEP_DIR)/own-checks: | $(STEP_DIR)/signoff-slice $(STEP_DIR)/signoff-top

# each step alone
scan-shift-slice: build/$(SLICE)/final.odb
	$(step_scan-shift-slice)

scan-shift-top: build/$(TOP)/final.odb build/$(SLICE)/final.odb
	$(step_scan-shift-top)

signoff-slice: build/$(SLICE)/final.gds
	$(step_signoff-slice)

signoff-slice-shift: build/$(SLICE)/final.gds
	$(step_signoff-slice-shift)

# bump feed points for the top's drop analysis, from its power grid stage
signoff/$(TOP).bumps.toml: build/$(TOP)/3_pdn.odb scripts/bump_sources.tcl
	BUMPS=build/$(TOP)/reports/bumps.txt ODB=$< OUT=$@ $(OPENROAD) scripts/bump_sources.tcl

# The top's whole run needs more memory than 47 GB: its process reached
# 43 GB, next to Yosys proofs of up to 33 GB. On a machine with less than
# 90 GiB of memory and swap together, its checks therefore run in three
# groups, one after another, each in a folder of its own; the layout checks
# hold the GDS with four slices. A run with --only is no sign-off (SIGNOFF
# PARTIAL), so with 90 GiB or more (or TOP_SIGNOFF_WHOLE=1) they run in one.
TOP_SIGNOFF_WHOLE ?= $(shell awk '/^(MemTotal|SwapTotal):/ {kb += $$2} END {print (kb >= 90 * 1024 * 1024) ? 1 : 0}' /proc/meminfo)
TOP_SIGNOFF_REST := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults

ifeq ($(TOP_SIGNOFF_WHOLE),1)
step_signoff-top = signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(RECORD_FLAG)
else
step_signoff-top = failed=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(RECORD_FLAG) --only $(TOP_SIGNOFF_REST) || failed=1; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(RECORD_FLAG) --only routing,drc --out build/signoff/$(TOP)-layout || failed=1; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(RECORD_FLAG) --only lvs --out build/signoff/$(TOP)-lvs || failed=1; \
	exit $$failed
endif
# A hardened block counts at its own main run's power unless power.macro_mw
# names it, so the top's shift run includes the slice's shift-run power,
# written from that run's report. Without slice_power the configuration
# includes an empty file instead.
SLICE_SHIFT_POWER := build/signoff/$(SLICE)-shift.power.toml
step_signoff-top-shift = python3 scripts/macro_power.py build/signoff/$(SLICE)-shift/report.json $(SLICE) \
	$(SLICE_SHIFT_POWER) && \
	signoff run signoff/$(TOP).toml -D workload=shift -D slice_power=$(SLICE_SHIFT_POWER) --only power,ir \
	-j $(SIGNOFF_THREADS) --out build/signoff/$(TOP)-shift

signoff-top: build/$(TOP)/final.gds $(VIEW_FILES) signoff/$(TOP).bumps.toml
	@$(step_signoff-top)

signoff-top-shift: build/$(TOP)/final.gds $(VIEW_FILES) signoff/$(TOP).bumps.toml
	$(step_signoff-top-shift)

FORCE:

# tests, models and CI
include tb/bench.mk
include formal/model.mk
include scripts/checks.mk
include scripts/signoff_scripts.mk
include ci.mk
