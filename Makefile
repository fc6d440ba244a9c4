include tools/tools.mk

SHELL := /bin/bash

# a recipe that fails leaves no target behind, so the next make redoes it
.DELETE_ON_ERROR:
THREADS := 4
VT_LIST := RVT LVT
MACROS := fakeram_256x64 fakeregfile_128x64
# DFFHQx4 and DFFLQx4 have no scan twin, and the thin cells crowd the pins
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
export DONT_USE
PLATFORM := $(FLOW_HOME)/platforms/asap7

# speed grade
# GRADE=fast builds the 1.2 GHz grade of the same RTL in build/fast, with its
# own flow settings (flow/settings/fast), change files (eco/fast), views
# (views/fast) and sign-off configurations (signoff/*_fast.toml). The period
# of each grade comes from constraints/grades.tcl alone.
GRADE ?= standard
export GRADE
GRADE_PERIOD_PS := $(shell echo 'source constraints/grades.tcl; puts $$grade_period' | GRADE=$(GRADE) tclsh 2>&1)
ifneq ($(shell echo '$(GRADE_PERIOD_PS)' | grep -xE '[0-9]+'),$(GRADE_PERIOD_PS))
$(error constraints/grades.tcl gives no period for GRADE $(GRADE): $(GRADE_PERIOD_PS))
endif
ifeq ($(GRADE),standard)
GRADE_DIR :=
GRADE_SUFFIX :=
else
GRADE_DIR := $(GRADE)/
GRADE_SUFFIX := _$(GRADE)
endif
SLICE := build/$(GRADE_DIR)vaslui_slice
TOP := build/$(GRADE_DIR)vaslui
# sign-off configurations and their output folders
SLICE_NAME := vaslui_slice$(GRADE_SUFFIX)
TOP_NAME := vaslui$(GRADE_SUFFIX)
SLICE_CONFIG := signoff/$(SLICE_NAME).toml
TOP_CONFIG := signoff/$(TOP_NAME).toml
# the grade's threshold plan (the specification's "Threshold plan") may set
# VT_LIST and DONT_USE here
-include flow/settings/$(GRADE_DIR)grade.mk

# rtl files and the flow's constraints, as signoff reads them
json_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))" 2>/dev/null)
json_sdc = $(shell python3 -c "import json; print(json.load(open('$(1)'))['flow']['sdc'][0])" 2>/dev/null)
SLICE_FILES ?= $(call json_files,designs/vaslui_slice.json)
TOP_FILES ?= $(call json_files,designs/vaslui.json)
SLICE_SDC ?= $(call json_sdc,designs/vaslui_slice.json)
TOP_SDC ?= $(call json_sdc,designs/vaslui.json)
SDC_MODE ?= func
export SDC_MODE

FLOW_COMMON := flow/common.tcl flow/checks.tcl
SLICE_SETTINGS := flow/settings/vaslui_slice.tcl $(wildcard flow/settings/$(GRADE_DIR)vaslui_slice.tcl flow/settings/$(GRADE_DIR)grade.mk)
TOP_SETTINGS := flow/settings/vaslui.tcl $(wildcard flow/settings/$(GRADE_DIR)vaslui.tcl flow/settings/$(GRADE_DIR)grade.mk)

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-grt slice-route \
        slice-final slice-eco top-eco slice-gds slice-views slice-equivalence slice-signoff-timing \
        top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-final top-gds top-signoff-timing place ci ci-flow images check-floorplan bumps FORCE

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-pdn: $(SLICE)/pdn.odb
slice-place: $(SLICE)/place.odb
slice-cts: $(SLICE)/cts.odb
slice-grt: $(SLICE)/grt.odb
slice-route: $(SLICE)/route.odb
slice-final: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE)/views/vaslui_slice.lef
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
place: slice-place top-place

# content stamps
# $(call stamp,FILE,INPUT_FILES,WORDS) rewrites FILE only when the hash of the
# input files and words changes, so a stage runs again only then
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) < /dev/null | sed 's/ .*//'; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include eco/codes.mk

# layout stage environment
slice_env = LEVEL=vaslui_slice BUILD_DIR=$(SLICE) VT_LIST="$(VT_LIST)" THREADS=$(THREADS) \
  MACROS="$(MACROS)" BLOCK_VIEWS="" SDC=$(SLICE_SDC)
top_env = LEVEL=vaslui BUILD_DIR=$(TOP) VT_LIST="$(VT_LIST)" THREADS=$(THREADS) \
  MACROS="" BLOCK_VIEWS="$(SLICE_VIEWS)" SDC=$(TOP_SDC)

# slice synthesis
$(eval $(call stamp,$(SLICE)/stamps/synth,$(SLICE_FILES) $(SLICE_SDC) constraints/grades.tcl tools/synth.tcl tools/tools.mk,$(VT_LIST) $(MACROS) $(SDC_MODE) $(DONT_USE) $(GRADE) $(GRADE_PERIOD_PS)))
$(SLICE)/synth.v: $(SLICE)/stamps/synth
	@test -n "$(SLICE_FILES)" -a -n "$(SLICE_SDC)" || { echo "designs/vaslui_slice.json names no RTL files or constraints"; exit 1; }
	mkdir -p $(SLICE)/synth
	printf '%s\n' $(SLICE_FILES) > $(SLICE)/synth/files.f
	$(call synthesize,vaslui_slice,$(SLICE)/synth,$(SLICE_SDC),$(SLICE)/synth/files.f,$(MACROS))
	cp $(SLICE)/synth/vaslui_slice.v $@
	$(call cell_report,$(SLICE)/synth,26000,$(SLICE)/cells.txt)

# slice layout
$(eval $(call stamp,$(SLICE)/stamps/floorplan,$(SLICE)/synth.v $(SLICE_SDC) constraints/grades.tcl flow/floorplan_slice.tcl $(FLOW_COMMON) $(SLICE_SETTINGS),$(VT_LIST) $(SDC_MODE) $(GRADE) $(GRADE_PERIOD_PS)))
$(SLICE)/floorplan.odb: $(SLICE)/stamps/floorplan
	mkdir -p $(SLICE)/logs
	$(slice_env) NETLIST=$(SLICE)/synth.v $(call layout,flow/floorplan_slice.tcl,$(SLICE)/logs/floorplan.log)

$(eval $(call stamp,$(SLICE)/stamps/pdn,$(SLICE)/floorplan.odb $(SLICE_SDC) constraints/grades.tcl flow/pdn_slice.tcl $(FLOW_COMMON) $(SLICE_SETTINGS),$(VT_LIST) $(SDC_MODE) $(GRADE) $(GRADE_PERIOD_PS)))
$(SLICE)/pdn.odb: $(SLICE)/stamps/pdn
	$(slice_env) $(call layout,flow/pdn_slice.tcl,$(SLICE)/logs/pdn.log)

$(eval $(call stamp,$(SLICE)/stamps/place,$(SLICE)/pdn.odb $(SLICE_SDC) constraints/grades.tcl flow/place.tcl flow/lane_channels.tcl flow/channel_place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl flow/summary.tcl $(FLOW_COMMON) $(SLICE_SETTINGS),$(VT_LIST) $(SDC_MODE) $(DONT_USE) $(GRADE) $(GRADE_PERIOD_PS)))
$(SLICE)/place.odb: $(SLICE)/stamps/place
	$(slice_env) $(call layout,flow/place.tcl,$(SLICE)/logs/place.log)
	$(call placement_overflow,$(SLICE)/logs/place.log,$(SLICE)/place_summary.txt)
	cat $(SLICE)/place_summary.txt

# slice clock tree, routing and fill
# the router runs on a fixed count of threads, so its result repeats
ROUTE_THREADS := 8
SLICE_ROUTE_FLOW := flow/corners.tcl flow/timing.tcl $(FLOW_COMMON) $(SLICE_SETTINGS)

# $(call stage_timing,STAGE,CORNERS): a saved stage timed one corner a session
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
stage_timing = for corner in $(2); do \
    $(slice_env) STAGE=$(1) CORNER=$$corner $(call layout,flow/timing.tcl,$(SLICE)/logs/$(1)_timing_$$corner.log); \
  done; grep -H . $(foreach corner,$(call lower,$(2)),$(SLICE)/reports/$(1)_$(corner)_summary.txt)

# $(call endpoints,ENV,BUILD,STAGE): the spare cells of a saved stage, and
# its func endpoints under 15 ps of hold at FF. The hold change files come
# from sign-off's timing of every mode instead.
endpoints = $(call $(1),FF) SDC_MODE=func STAGE=$(3) HOLD_LIMIT_PS=15 \
    $(call layout,flow/hold_ends.tcl,$(2)/logs/$(3)_ends.log); \
  grep -c . $(2)/reports/$(3)_min_ends_func_ff.tsv $(2)/reports/$(3)_spares.tsv

$(eval $(call stamp,$(SLICE)/stamps/cts,$(SLICE)/place.odb $(SLICE_SDC) constraints/grades.tcl flow/cts.tcl flow/channel_place.tcl $(SLICE_ROUTE_FLOW),$(VT_LIST) $(SDC_MODE) $(DONT_USE) $(GRADE) $(GRADE_PERIOD_PS)))
$(SLICE)/cts.odb: $(SLICE)/stamps/cts
	$(slice_env) $(call layout,flow/cts.tcl,$(SLICE)/logs/cts.log)
	grep -E 'CTS-0901|CTS-0912' $(SLICE)/logs/cts.log
	$(call stage_timing,cts,SS FF)

$(eval $(call stamp,$(SLICE)/stamps/grt,$(SLICE)/cts.odb $(SLICE_SDC) constraints/grades.tcl flow/grt.tcl $(SLICE_ROUTE_FLOW),$(VT_LIST) $(SDC_MODE) $(DONT_USE) $(GRADE) $(GRADE_PERIOD_PS)))
$(SLICE)/grt.odb: $(SLICE)/stamps/grt
	$(slice_env) $(call layout,flow/grt.tcl,$(SLICE)/logs/grt.log)
	$(call route_congestion,$(SLICE)/logs/grt.log,$(SLICE)/reports/grt_congestion.txt)
	$(call stage_timing,grt,SS FF)

$(eval $(call stamp,$(SLICE)/stamps/route,$(SLICE)/grt.odb $(SLICE_SDC) constraints/grades.tcl flow/drt.tcl $(SLICE_ROUTE_FLOW),$(VT_LIST) $(SDC_MODE) $(ROUTE_THREADS) $(GRADE) $(GRADE_PERIOD_PS)))
$(SLICE)/route.odb: $(SLICE)/stamps/route
	$(slice_env) THREADS=$(ROUTE_THREADS) $(call layout,flow/drt.tcl,$(SLICE)/logs/route.log)
	grep 'router violations' $(SLICE)/logs/route.log

# the routed and filled base, which the ECO stage starts from
$(eval $(call stamp,$(SLICE)/stamps/base,$(SLICE)/route.odb $(SLICE_SDC) constraints/grades.tcl flow/final.tcl flow/hold_ends.tcl $(SLICE_ROUTE_FLOW),$(VT_LIST) $(SDC_MODE) $(ROUTE_THREADS) $(GRADE) $(GRADE_PERIOD_PS)))
$(SLICE)/base.odb: $(SLICE)/stamps/base
	$(slice_env) THREADS=$(ROUTE_THREADS) $(call layout,flow/final.tcl,$(SLICE)/logs/base.log)
	grep 'router violations' $(SLICE)/logs/base.log
	$(call stage_timing,base,SS TT FF)
	$(call endpoints,slice_corner_env,$(SLICE),base)

# ECO: the change file in eco/ on the base, rerouted, extracted and written
# as the level's final database, DEF, netlist and SPEF
SLICE_ECO := eco/$(GRADE_DIR)vaslui_slice.eco
$(eval $(call stamp,$(SLICE)/stamps/final,$(SLICE)/base.odb $(SLICE_ECO) flow/eco.tcl flow/hold_ends.tcl $(SLICE_SDC) constraints/grades.tcl $(SLICE_ROUTE_FLOW),$(VT_LIST) $(SDC_MODE) $(ROUTE_THREADS) $(GRADE) $(GRADE_PERIOD_PS)))
$(SLICE)/final.odb: $(SLICE)/stamps/final
	$(slice_env) THREADS=$(ROUTE_THREADS) ECO_FILE=$(SLICE_ECO) $(call layout,flow/eco.tcl,$(SLICE)/logs/eco.log)
	grep -E '^change file:|router violations' $(SLICE)/logs/eco.log
	$(call stage_timing,final,SS TT FF)
$(SLICE)/final.def: $(SLICE)/final.odb
slice-eco: $(SLICE)/final.odb

# slice gds, with the cells' layouts; the macros have none
empty :=
space := $(empty) $(empty)
vt_tag = $(patsubst %VT,%,$(1))
SLICE_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
SLICE_CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
$(SLICE)/final.gds: $(SLICE)/final.def flow/gds.py tools/tools.mk
	$(call stream,$(SLICE)/final.def,$(SLICE_LEFS),$(SLICE_CELL_GDS),$(subst $(space),|,$(MACROS)),$@,$(SLICE)/logs/gds.log)
	tail -1 $(SLICE)/logs/gds.log

# slice views for the top, one corner a session
# the top's sign-off reads them in every mode, so they come from the func
# constraints with scan_en left free
SLICE_VIEWS := $(SLICE)/views/vaslui_slice.lef $(SLICE)/views/vaslui_slice_ss.lib
$(eval $(call stamp,$(SLICE)/stamps/views,$(SLICE)/final.odb $(SLICE)/final.gds $(SLICE_SDC) constraints/grades.tcl flow/views.tcl $(FLOW_COMMON) $(SLICE_SETTINGS),$(VT_LIST) SS FF TT func $(GRADE) $(GRADE_PERIOD_PS)))
$(SLICE)/views/vaslui_slice.lef: $(SLICE)/stamps/views
	mkdir -p $(SLICE)/views
	$(slice_env) SDC_MODE=func CORNER=SS $(call layout,flow/views.tcl,$(SLICE)/logs/views_ss.log)
	$(slice_env) SDC_MODE=func CORNER=FF $(call layout,flow/views.tcl,$(SLICE)/logs/views_ff.log)
	$(slice_env) SDC_MODE=func CORNER=TT $(call layout,flow/views.tcl,$(SLICE)/logs/views_tt.log)
	cp $(SLICE)/final.gds $(SLICE)/views/vaslui_slice.gds
$(SLICE)/views/vaslui_slice_ss.lib: $(SLICE)/views/vaslui_slice.lef

# slice timing at sign-off, every mode at the slow and fast corners
slice-signoff-timing: $(SLICE)/final.def $(SLICE)/final.gds
	signoff run $(SLICE_CONFIG) --only slack,electrical,clocks -j $(THREADS) --out $(SLICE)/so_slack

# filter RAM lanes of the routed slice: clock at every SRAM pin, the lane
# mux, the tree and the coefficient paths, every mode at every corner
.PHONY: slice-lanes
slice-lanes: $(SLICE)/final.odb
	$(foreach mode,func shift bist,$(foreach corner,SS TT FF,$(slice_env) SDC_MODE=$(mode) CORNER=$(corner) \
	  $(call layout,flow/report_lanes.tcl,$(SLICE)/logs/lanes_$(mode)_$(corner).log);))
	head -n 14 $(SLICE)/reports/lanes_*_??.txt | grep -v '^$$'

# slice equivalence, placed netlist against the rtl
SLICE_LIBERTY = $(foreach vt,$(VT_LIST),$(foreach group,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)) \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_SS_nldm_220123.lib $(foreach macro,$(MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)
$(eval $(call stamp,$(SLICE)/stamps/equivalence,$(SLICE)/place.odb $(SLICE_FILES) flow/eq_netlist.tcl tools/equivalence.sh,$(VT_LIST) $(GRADE) $(GRADE_PERIOD_PS)))
$(SLICE)/equivalence.pass: $(SLICE)/stamps/equivalence
	rm -f $@
	$(slice_env) $(call layout,flow/eq_netlist.tcl,$(SLICE)/logs/eq_netlist.log)
	$(call equivalence,vaslui_slice,$(SLICE)/equivalence,$(SLICE)/eq_netlist.v,$(SLICE)/synth/stages,$(SLICE)/synth/files.f,$(SLICE_LIBERTY))
	touch $@
slice-equivalence: $(SLICE)/equivalence.pass

# top synthesis, the slice a black box
$(eval $(call stamp,$(TOP)/stamps/synth,$(TOP_FILES) $(TOP_SDC) constraints/grades.tcl tools/synth.tcl tools/tools.mk,$(VT_LIST) $(SDC_MODE) $(DONT_USE) $(GRADE) $(GRADE_PERIOD_PS)))
$(TOP)/synth.v: $(TOP)/stamps/synth
	@test -n "$(TOP_FILES)" -a -n "$(TOP_SDC)" || { echo "designs/vaslui.json names no RTL files or constraints"; exit 1; }
	mkdir -p $(TOP)/synth
	printf '%s\n' $(TOP_FILES) > $(TOP)/synth/files.f
	$(call synthesize,vaslui,$(TOP)/synth,$(TOP_SDC),$(TOP)/synth/files.f,,vaslui_slice)
	cp $(TOP)/synth/vaslui.v $@
	$(call cell_report,$(TOP)/synth,12000,$(TOP)/cells.txt)

# top layout
$(eval $(call stamp,$(TOP)/stamps/floorplan,$(TOP)/synth.v $(SLICE_VIEWS) $(TOP_SDC) constraints/grades.tcl flow/floorplan_top.tcl $(FLOW_COMMON) $(TOP_SETTINGS),$(VT_LIST) $(SDC_MODE) $(GRADE) $(GRADE_PERIOD_PS)))
$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan
	mkdir -p $(TOP)/logs
	$(top_env) NETLIST=$(TOP)/synth.v $(call layout,flow/floorplan_top.tcl,$(TOP)/logs/floorplan.log)

$(eval $(call stamp,$(TOP)/stamps/pdn,$(TOP)/floorplan.odb $(TOP_SDC) constraints/grades.tcl flow/pdn_top.tcl floorplan/bumps.csv $(FLOW_COMMON) $(TOP_SETTINGS),$(VT_LIST) $(SDC_MODE) $(GRADE) $(GRADE_PERIOD_PS)))
$(TOP)/pdn.odb: $(TOP)/stamps/pdn
	$(top_env) $(call layout,flow/pdn_top.tcl,$(TOP)/logs/pdn.log)

# placement times the slice from its Liberty view, so the view's content is
# an input of the stage
$(eval $(call stamp,$(TOP)/stamps/place,$(TOP)/pdn.odb $(SLICE_VIEWS) $(TOP_SDC) constraints/grades.tcl flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl flow/summary.tcl $(FLOW_COMMON) $(TOP_SETTINGS),$(VT_LIST) $(SDC_MODE) $(DONT_USE) $(GRADE) $(GRADE_PERIOD_PS)))
$(TOP)/place.odb: $(TOP)/stamps/place
	$(top_env) $(call layout,flow/place.tcl,$(TOP)/logs/place.log)
	$(call placement_overflow,$(TOP)/logs/place.log,$(TOP)/place_summary.txt)
	cat $(TOP)/place_summary.txt

# top clock tree, routing and fill
# the router runs on four threads here, the machine's share for one run
TOP_ROUTE_THREADS := 4
TOP_VIEWS := $(SLICE_VIEWS) $(SLICE)/views/vaslui_slice_ff.lib
TOP_ROUTE_FLOW := flow/corners.tcl flow/corners_top.tcl $(TOP_VIEWS) $(FLOW_COMMON) $(TOP_SETTINGS)
$(SLICE)/views/vaslui_slice_ff.lib: $(SLICE)/views/vaslui_slice.lef

# each corner reads the slice's view of that corner
top_corner_env = $(top_env) CORNER=$(1) BLOCK_VIEWS="$(SLICE)/views/vaslui_slice.lef $(SLICE)/views/vaslui_slice_$(call lower,$(1)).lib"

# $(call top_timing,STAGE,CORNERS): a saved top stage timed one corner a
# session, with the tree's budgets at SS
top_timing = $(foreach corner,$(2),$(call top_corner_env,$(corner)) STAGE=$(1) \
    $(call layout,flow/timing_top.tcl,$(TOP)/logs/$(1)_timing_$(corner).log);) \
  grep -H . $(foreach corner,$(call lower,$(2)),$(TOP)/reports/$(1)_$(corner)_summary.txt) $(TOP)/reports/$(1)_ss_budgets.txt

$(eval $(call stamp,$(TOP)/stamps/cts,$(TOP)/place.odb $(TOP_SDC) constraints/grades.tcl flow/cts_top.tcl flow/clock_trunk.tcl flow/timing_top.tcl $(TOP_ROUTE_FLOW),$(VT_LIST) $(SDC_MODE) $(DONT_USE) $(GRADE) $(GRADE_PERIOD_PS)))
$(TOP)/cts.odb: $(TOP)/stamps/cts
	$(top_env) $(call layout,flow/cts_top.tcl,$(TOP)/logs/cts.log)
	grep -E 'CTS-0901|CTS-0912' $(TOP)/logs/cts.log
	$(call top_timing,cts,SS FF)

$(eval $(call stamp,$(TOP)/stamps/grt,$(TOP)/cts.odb $(TOP_SDC) constraints/grades.tcl flow/grt_top.tcl flow/timing_top.tcl $(TOP_ROUTE_FLOW),$(VT_LIST) $(SDC_MODE) $(DONT_USE) $(GRADE) $(GRADE_PERIOD_PS)))
$(TOP)/grt.odb: $(TOP)/stamps/grt
	$(top_env) $(call layout,flow/grt_top.tcl,$(TOP)/logs/grt.log)
	$(call route_congestion,$(TOP)/logs/grt.log,$(TOP)/reports/grt_congestion.txt)
	$(call top_timing,grt,SS FF)

$(eval $(call stamp,$(TOP)/stamps/route,$(TOP)/grt.odb $(TOP_SDC) constraints/grades.tcl flow/drt_top.tcl $(TOP_ROUTE_FLOW),$(VT_LIST) $(SDC_MODE) $(TOP_ROUTE_THREADS) $(GRADE) $(GRADE_PERIOD_PS)))
$(TOP)/route.odb: $(TOP)/stamps/route
	$(top_env) THREADS=$(TOP_ROUTE_THREADS) $(call layout,flow/drt_top.tcl,$(TOP)/logs/route.log)
	grep 'router violations' $(TOP)/logs/route.log

$(eval $(call stamp,$(TOP)/stamps/base,$(TOP)/route.odb $(TOP_SDC) constraints/grades.tcl flow/final_top.tcl flow/hold_ends.tcl flow/timing_top.tcl $(TOP_ROUTE_FLOW),$(VT_LIST) $(SDC_MODE) $(TOP_ROUTE_THREADS) $(GRADE) $(GRADE_PERIOD_PS)))
$(TOP)/base.odb: $(TOP)/stamps/base
	$(top_env) THREADS=$(TOP_ROUTE_THREADS) $(call layout,flow/final_top.tcl,$(TOP)/logs/base.log)
	grep 'router violations' $(TOP)/logs/base.log
	$(call top_timing,base,SS FF)
	$(call endpoints,top_corner_env,$(TOP),base)

TOP_ECO := eco/$(GRADE_DIR)vaslui.eco
$(eval $(call stamp,$(TOP)/stamps/final,$(TOP)/base.odb $(TOP_ECO) flow/eco.tcl flow/hold_ends.tcl $(TOP_SDC) constraints/grades.tcl flow/timing_top.tcl $(TOP_ROUTE_FLOW),$(VT_LIST) $(SDC_MODE) $(TOP_ROUTE_THREADS) $(GRADE) $(GRADE_PERIOD_PS)))
$(TOP)/final.odb: $(TOP)/stamps/final
	$(top_env) THREADS=$(TOP_ROUTE_THREADS) ECO_FILE=$(TOP_ECO) $(call layout,flow/eco.tcl,$(TOP)/logs/eco.log)
	grep -E '^change file:|router violations' $(TOP)/logs/eco.log
	$(call top_timing,final,SS FF)
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb
top-eco: $(TOP)/final.odb

# top gds, the slice's layout and the cells' merged in; the slice's macros
# have none. The stream reads a relative LEF path from the DEF's folder, so
# the abstract is named by its full path. Without ORIGIN in the abstract it
# mirrors the lower row about the wrong line, so it reads a copy with one.
$(TOP)/gds/vaslui_slice.lef: $(SLICE)/views/vaslui_slice.lef
	mkdir -p $(@D)
	sed 's/^  FOREIGN vaslui_slice 0 0 ;/  ORIGIN 0 0 ;\n&/' $< > $@
	grep -q '^  ORIGIN 0 0 ;' $@
TOP_LEFS = $(SLICE_LEFS) $(abspath $(TOP)/gds/vaslui_slice.lef)
TOP_GDS = $(SLICE)/views/vaslui_slice.gds $(SLICE_CELL_GDS)
$(TOP)/final.gds: $(TOP)/final.def $(TOP)/gds/vaslui_slice.lef $(TOP_GDS) flow/gds.py tools/tools.mk
	$(call stream,$(TOP)/final.def,$(TOP_LEFS),$(TOP_GDS),$(subst $(space),|,$(MACROS)),$@,$(TOP)/logs/gds.log)
	tail -1 $(TOP)/logs/gds.log

# hand-off views of each level: GDS, LEF, netlist, SPEF at SS and FF, the
# constraints of every mode and a timing model of each mode and corner, one
# corner a session
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := SS TT FF
RUN ?= unnamed
.PHONY: slice-handoff top-handoff handoff handoff-check handoff-bad-inputs handoff-commit

slice_corner_env = $(slice_env) CORNER=$(1)

# $(call handoff_sessions,ENV,BUILD): the constraints of each mode at SS, then
# each mode's model at each corner
handoff_sessions = $(foreach mode,$(HANDOFF_MODES),$(call $(1),SS) HANDOFF_PART=constraints SDC_MODE=$(mode) \
    $(call layout,flow/handoff.tcl,$(2)/logs/handoff_$(mode).log);) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call $(1),$(corner)) HANDOFF_PART=model SDC_MODE=$(mode) \
    $(call layout,flow/handoff.tcl,$(2)/logs/handoff_$(mode)_$(call lower,$(corner)).log);))

$(eval $(call stamp,$(SLICE)/stamps/handoff,$(SLICE)/final.odb $(SLICE)/final.gds $(SLICE_SDC) constraints/grades.tcl flow/handoff.tcl $(FLOW_COMMON) $(SLICE_SETTINGS),$(VT_LIST) $(HANDOFF_MODES) $(HANDOFF_CORNERS) $(GRADE) $(GRADE_PERIOD_PS)))
$(SLICE)/handoff/vaslui_slice.v: $(SLICE)/stamps/handoff
	rm -rf $(SLICE)/handoff $(SLICE)/handoff_work
	mkdir -p $(SLICE)/handoff $(SLICE)/logs
	$(call handoff_sessions,slice_corner_env,$(SLICE))
	cp $(SLICE)/final.gds $(SLICE)/handoff/vaslui_slice.gds
	rm -rf $(SLICE)/handoff_work
slice-handoff: $(SLICE)/handoff/vaslui_slice.v
	python3 flow/manifest.py $(SLICE)/handoff --run $(RUN)

$(eval $(call stamp,$(TOP)/stamps/handoff,$(TOP)/final.odb $(TOP)/final.gds $(TOP_SDC) constraints/grades.tcl flow/handoff.tcl flow/corners.tcl flow/corners_top.tcl $(TOP_VIEWS) $(SLICE)/views/vaslui_slice_tt.lib $(FLOW_COMMON) $(TOP_SETTINGS),$(VT_LIST) $(HANDOFF_MODES) $(HANDOFF_CORNERS) $(GRADE) $(GRADE_PERIOD_PS)))
$(TOP)/handoff/vaslui.v: $(TOP)/stamps/handoff
	rm -rf $(TOP)/handoff $(TOP)/handoff_work
	mkdir -p $(TOP)/handoff $(TOP)/logs
	$(call handoff_sessions,top_corner_env,$(TOP))
	cp $(TOP)/final.gds $(TOP)/handoff/vaslui.gds
	rm -rf $(TOP)/handoff_work
top-handoff: $(TOP)/handoff/vaslui.v
	python3 flow/manifest.py $(TOP)/handoff --run $(RUN)

# each level's netlist against its own func model at SS
handoff-check:
	PNR_TOOL=$(PNR_TOOL) VT_LIST="$(VT_LIST)" MODEL_LEVEL=vaslui_slice tests/handoff/model_check.sh
	PNR_TOOL=$(PNR_TOOL) VT_LIST="$(VT_LIST)" MODEL_LEVEL=vaslui tests/handoff/model_check.sh
handoff-bad-inputs:
	PNR_TOOL=$(PNR_TOOL) VT_LIST="$(VT_LIST)" tests/handoff/bad_inputs.sh
handoff: slice-handoff top-handoff codes-slice-handoff codes-top-handoff
	$(MAKE) handoff-check codes-handoff-check

# the committed abstracts, which sign-off's rebuilt check compares with the
# hand-off just built; another grade's go to views/GRADE
HANDOFF_COMMITTED = $(foreach level,vaslui_slice vaslui,$(level).lef \
  $(foreach mode,func shift,$(foreach corner,ss tt ff,$(level)_$(mode)_$(corner).lib)))
VIEWS_DIR := $(patsubst %/,%,views/$(GRADE_DIR))
handoff-commit:
	mkdir -p $(VIEWS_DIR)
	for file in $(HANDOFF_COMMITTED); do \
	  level=$${file%%_func_*}; level=$${level%%_shift_*}; level=$${level%.lef}; \
	  cp build/$(GRADE_DIR)$$level/handoff/$$file $(VIEWS_DIR)/$$file || exit 1; \
	done
	git status --short $(VIEWS_DIR)

# outline and pins of the fast grade's abstracts against the standard ones
LEF_MATCH ?= views/fast/vaslui_slice.lef views/fast/vaslui.lef
.PHONY: lef-match lef-match-bad-inputs
lef-match:
	python3 tests/views/lef_match.py $(LEF_MATCH)
lef-match-bad-inputs:
	tests/views/bad_inputs.sh

# the ECO stage on faulty change files must stop
.PHONY: eco-bad-inputs slice-base top-base
eco-bad-inputs: $(SLICE)/final.odb
	PNR_TOOL=$(PNR_TOOL) VT_LIST="$(VT_LIST)" tests/eco/bad_inputs.sh
slice-base: $(SLICE)/base.odb
top-base: $(TOP)/base.odb

# hold margin change files from sign-off's timing of each base. They are
# written with these targets and committed, so that the layout rebuilds from
# the committed change. At the top, 3 ps over the margin would take 176 of
# the 225 spare buffers, nearly all for scan inputs timed in func mode, so
# its file takes 1 ps.
.PHONY: slice-eco-file top-eco-file
slice-eco-file: $(SLICE)/base.odb
	signoff run $(SLICE_CONFIG) -D stage=base --only slack -j $(THREADS) --out build/signoff_base/$(SLICE_NAME) | tail -n 3
	python3 eco/hold_fix.py --level vaslui_slice --timing build/signoff_base/$(SLICE_NAME)/timing --def $(SLICE)/base.def \
	  --spares $(SLICE)/reports/base_spares.tsv --out $(SLICE_ECO)
top-eco-file: $(TOP)/base.odb
	signoff run $(TOP_CONFIG) -D stage=base --only slack -j $(THREADS) --out build/signoff_base/$(TOP_NAME) | tail -n 3
	python3 eco/hold_fix.py --level vaslui --timing build/signoff_base/$(TOP_NAME)/timing --def $(TOP)/base.def \
	  --spares $(TOP)/reports/base_spares.tsv --allowance 1 --out $(TOP_ECO)

# the reserved output codes (release 1.3): an ECO on the grade's layouts. The
# patch in eco/ is applied to a copy of the sources (eco/codes.mk); the
# slice's change file wires spare gates into the slice's final layout, which
# is release 1.2's, and the top keeps the grade's top database and takes the
# changed slice.
CODES := build/$(GRADE_DIR)codes
CODES_SLICE := $(CODES)/vaslui_slice
CODES_TOP := $(CODES)/vaslui
CODES_SLICE_NAME := vaslui_slice$(GRADE_SUFFIX)_codes
CODES_TOP_NAME := vaslui$(GRADE_SUFFIX)_codes
CODES_ECO := eco/codes/$(GRADE_DIR)vaslui_slice.eco
CODES_SLICE_FILES = $(call json_files,designs/vaslui_slice_codes.json)
codes_slice_env = $(slice_env) BUILD_DIR=$(CODES_SLICE)
codes_slice_corner_env = $(codes_slice_env) CORNER=$(1)
codes_top_corner_env = $(top_env) BUILD_DIR=$(CODES_TOP) CORNER=$(1) \
  BLOCK_VIEWS="$(CODES_SLICE)/views/vaslui_slice.lef $(CODES_SLICE)/views/vaslui_slice_$(call lower,$(1)).lib"
.PHONY: codes-slice-synth codes-eco-file codes-slice codes-slice-gds codes-slice-views codes-slice-handoff \
        codes-top codes-top-gds codes-top-handoff codes-handoff codes-layout

# synthesis of the patched sources, which the equivalence check compares with
# the changed layout
$(eval $(call stamp,$(CODES_SLICE)/stamps/synth,$(CODES_SRC_STAMP) $(SLICE_SDC) constraints/grades.tcl tools/synth.tcl tools/tools.mk,$(VT_LIST) $(MACROS) $(SDC_MODE) $(DONT_USE) $(GRADE) $(GRADE_PERIOD_PS)))
$(CODES_SLICE)/synth.v: $(CODES_SLICE)/stamps/synth
	@test -n "$(CODES_SLICE_FILES)" || { echo "designs/vaslui_slice_codes.json names no RTL files"; exit 1; }
	mkdir -p $(CODES_SLICE)/synth
	printf '%s\n' $(CODES_SLICE_FILES) > $(CODES_SLICE)/synth/files.f
	$(call synthesize,vaslui_slice,$(CODES_SLICE)/synth,$(SLICE_SDC),$(CODES_SLICE)/synth/files.f,$(MACROS))
	cp $(CODES_SLICE)/synth/vaslui_slice.v $@
	$(call cell_report,$(CODES_SLICE)/synth,26000,$(CODES_SLICE)/cells.txt)
codes-slice-synth: $(CODES_SLICE)/synth.v

# the change file, written from the released layout and committed, so that
# the ECO rebuilds from the committed change
codes-eco-file: $(SLICE)/final.odb
	mkdir -p $(dir $(CODES_ECO))
	python3 eco/codes_fix.py --level vaslui_slice --netlist $(SLICE)/final.v --def $(SLICE)/final.def --out $(CODES_ECO)

# the ECO on the released slice
$(eval $(call stamp,$(CODES_SLICE)/stamps/final,$(SLICE)/final.odb $(CODES_ECO) flow/eco.tcl $(SLICE_SDC) constraints/grades.tcl $(SLICE_ROUTE_FLOW),$(VT_LIST) $(SDC_MODE) $(ROUTE_THREADS) $(GRADE) $(GRADE_PERIOD_PS)))
$(CODES_SLICE)/final.odb: $(CODES_SLICE)/stamps/final
	mkdir -p $(CODES_SLICE)/logs
	$(codes_slice_env) THREADS=$(ROUTE_THREADS) ECO_START=$(SLICE)/final.odb ECO_FILE=$(CODES_ECO) \
	  $(call layout,flow/eco.tcl,$(CODES_SLICE)/logs/eco.log)
	grep -E '^change file:|router violations' $(CODES_SLICE)/logs/eco.log
	for corner in SS TT FF; do \
	  $(codes_slice_env) STAGE=final CORNER=$$corner $(call layout,flow/timing.tcl,$(CODES_SLICE)/logs/final_timing_$$corner.log); \
	done; grep -H . $(CODES_SLICE)/reports/final_{ss,tt,ff}_summary.txt
$(CODES_SLICE)/final.def: $(CODES_SLICE)/final.odb
codes-slice: $(CODES_SLICE)/final.odb

$(CODES_SLICE)/final.gds: $(CODES_SLICE)/final.def flow/gds.py tools/tools.mk
	$(call stream,$(CODES_SLICE)/final.def,$(SLICE_LEFS),$(SLICE_CELL_GDS),$(subst $(space),|,$(MACROS)),$@,$(CODES_SLICE)/logs/gds.log)
	tail -1 $(CODES_SLICE)/logs/gds.log
codes-slice-gds: $(CODES_SLICE)/final.gds

# views of the changed slice for the top, one corner a session
CODES_SLICE_VIEWS := $(CODES_SLICE)/views/vaslui_slice.lef $(CODES_SLICE)/views/vaslui_slice_ss.lib \
  $(CODES_SLICE)/views/vaslui_slice_tt.lib $(CODES_SLICE)/views/vaslui_slice_ff.lib
$(eval $(call stamp,$(CODES_SLICE)/stamps/views,$(CODES_SLICE)/final.odb $(CODES_SLICE)/final.gds $(SLICE_SDC) constraints/grades.tcl flow/views.tcl $(FLOW_COMMON) $(SLICE_SETTINGS),$(VT_LIST) SS FF TT func $(GRADE) $(GRADE_PERIOD_PS)))
$(CODES_SLICE)/views/vaslui_slice.lef: $(CODES_SLICE)/stamps/views
	mkdir -p $(CODES_SLICE)/views
	for corner in SS FF TT; do \
	  $(codes_slice_env) SDC_MODE=func CORNER=$$corner $(call layout,flow/views.tcl,$(CODES_SLICE)/logs/views_$$corner.log); \
	done
	cp $(CODES_SLICE)/final.gds $(CODES_SLICE)/views/vaslui_slice.gds
$(filter-out %.lef,$(CODES_SLICE_VIEWS)): $(CODES_SLICE)/views/vaslui_slice.lef
codes-slice-views: $(CODES_SLICE)/views/vaslui_slice.lef

$(eval $(call stamp,$(CODES_SLICE)/stamps/handoff,$(CODES_SLICE)/final.odb $(CODES_SLICE)/final.gds $(SLICE_SDC) constraints/grades.tcl flow/handoff.tcl $(FLOW_COMMON) $(SLICE_SETTINGS),$(VT_LIST) $(HANDOFF_MODES) $(HANDOFF_CORNERS) $(GRADE) $(GRADE_PERIOD_PS)))
$(CODES_SLICE)/handoff/vaslui_slice.v: $(CODES_SLICE)/stamps/handoff
	rm -rf $(CODES_SLICE)/handoff $(CODES_SLICE)/handoff_work
	mkdir -p $(CODES_SLICE)/handoff $(CODES_SLICE)/logs
	$(call handoff_sessions,codes_slice_corner_env,$(CODES_SLICE))
	cp $(CODES_SLICE)/final.gds $(CODES_SLICE)/handoff/vaslui_slice.gds
	rm -rf $(CODES_SLICE)/handoff_work
codes-slice-handoff: $(CODES_SLICE)/handoff/vaslui_slice.v
	python3 flow/manifest.py $(CODES_SLICE)/handoff --run $(RUN)

# the top: the grade's top database, copied unchanged, with the changed
# slice's layout merged into its GDS
CODES_TOP_FILES := final.odb final.def final.v final.spef
$(addprefix $(CODES_TOP)/,$(CODES_TOP_FILES)): $(CODES_TOP)/%: $(TOP)/%
	mkdir -p $(CODES_TOP)/logs
	cp $< $@
codes-top: $(addprefix $(CODES_TOP)/,$(CODES_TOP_FILES))

$(CODES_TOP)/gds/vaslui_slice.lef: $(CODES_SLICE)/views/vaslui_slice.lef
	mkdir -p $(@D)
	sed 's/^  FOREIGN vaslui_slice 0 0 ;/  ORIGIN 0 0 ;\n&/' $< > $@
	grep -q '^  ORIGIN 0 0 ;' $@
CODES_TOP_GDS = $(CODES_SLICE)/views/vaslui_slice.gds $(SLICE_CELL_GDS)
$(CODES_TOP)/final.gds: $(CODES_TOP)/final.def $(CODES_TOP)/gds/vaslui_slice.lef $(CODES_SLICE)/views/vaslui_slice.lef flow/gds.py tools/tools.mk
	$(call stream,$(CODES_TOP)/final.def,$(SLICE_LEFS) $(abspath $(CODES_TOP)/gds/vaslui_slice.lef),$(CODES_TOP_GDS),$(subst $(space),|,$(MACROS)),$@,$(CODES_TOP)/logs/gds.log)
	tail -1 $(CODES_TOP)/logs/gds.log
codes-top-gds: $(CODES_TOP)/final.gds

$(eval $(call stamp,$(CODES_TOP)/stamps/handoff,$(CODES_TOP)/final.odb $(CODES_TOP)/final.gds $(TOP_SDC) constraints/grades.tcl flow/handoff.tcl flow/corners.tcl flow/corners_top.tcl $(CODES_SLICE_VIEWS) $(FLOW_COMMON) $(TOP_SETTINGS),$(VT_LIST) $(HANDOFF_MODES) $(HANDOFF_CORNERS) $(GRADE) $(GRADE_PERIOD_PS)))
$(CODES_TOP)/handoff/vaslui.v: $(CODES_TOP)/stamps/handoff
	rm -rf $(CODES_TOP)/handoff $(CODES_TOP)/handoff_work
	mkdir -p $(CODES_TOP)/handoff $(CODES_TOP)/logs
	$(call handoff_sessions,codes_top_corner_env,$(CODES_TOP))
	cp $(CODES_TOP)/final.gds $(CODES_TOP)/handoff/vaslui.gds
	rm -rf $(CODES_TOP)/handoff_work
codes-top-handoff: $(CODES_TOP)/handoff/vaslui.v
	python3 flow/manifest.py $(CODES_TOP)/handoff --run $(RUN)

# the clamp's paths, out_pix to the registers of u_quad_out, before and after
# the ECO, func mode at SS and FF
CODES_CLAMP := $(foreach stage,base final,$(foreach corner,ss ff,$(CODES_SLICE)/reports/clamp_$(stage)_$(corner).tsv))
$(CODES_CLAMP) &: $(CODES_SLICE)/final.odb $(SLICE)/final.odb flow/report_clamp.tcl
	mkdir -p $(CODES_SLICE)/reports
	$(codes_slice_env) SDC_MODE=func CORNER=SS CLAMP_ODB=$(SLICE)/final.odb CLAMP_OUT=$(CODES_SLICE)/reports/clamp_base_ss.tsv \
	  $(call layout,flow/report_clamp.tcl,$(CODES_SLICE)/logs/clamp_base_ss.log)
	$(codes_slice_env) SDC_MODE=func CORNER=FF CLAMP_ODB=$(SLICE)/final.odb CLAMP_OUT=$(CODES_SLICE)/reports/clamp_base_ff.tsv \
	  $(call layout,flow/report_clamp.tcl,$(CODES_SLICE)/logs/clamp_base_ff.log)
	$(codes_slice_env) SDC_MODE=func CORNER=SS CLAMP_ODB=$(CODES_SLICE)/final.odb CLAMP_OUT=$(CODES_SLICE)/reports/clamp_final_ss.tsv \
	  $(call layout,flow/report_clamp.tcl,$(CODES_SLICE)/logs/clamp_final_ss.log)
	$(codes_slice_env) SDC_MODE=func CORNER=FF CLAMP_ODB=$(CODES_SLICE)/final.odb CLAMP_OUT=$(CODES_SLICE)/reports/clamp_final_ff.tsv \
	  $(call layout,flow/report_clamp.tcl,$(CODES_SLICE)/logs/clamp_final_ff.log)
.PHONY: codes-clamp
codes-clamp: $(CODES_CLAMP)

# the grade's slice, rebuilt here, against release 1.2's digests, and the ECO
# top's copy of the top against the top
.PHONY: release-match release-match-bad-input
release-match:
	tests/release/base_match.sh
	tests/release/top_match.sh
release-match-bad-input:
	tests/release/bad_input.sh

# each ECO level's netlist against its own func model at SS
.PHONY: codes-handoff-check
codes-handoff-check:
	PNR_TOOL=$(PNR_TOOL) VT_LIST="$(VT_LIST)" MODEL_LEVEL=vaslui_slice MODEL_HANDOFF=$(CODES_SLICE)/handoff \
	  MODEL_BUILD=$(CODES)/model_check/vaslui_slice tests/handoff/model_check.sh
	PNR_TOOL=$(PNR_TOOL) VT_LIST="$(VT_LIST)" MODEL_LEVEL=vaslui MODEL_HANDOFF=$(CODES_TOP)/handoff \
	  MODEL_BUILD=$(CODES)/model_check/vaslui MODEL_SLICE_VIEWS=$(CODES_SLICE)/views tests/handoff/model_check.sh

# the changed slice's committed abstracts, which its sign-off's rebuilt check
# compares with the hand-off just built
CODES_VIEWS_DIR := views/$(GRADE_DIR)codes
.PHONY: codes-handoff-commit
codes-handoff-commit:
	mkdir -p $(CODES_VIEWS_DIR)
	for file in vaslui_slice.lef $(foreach mode,func shift,$(foreach corner,ss tt ff,vaslui_slice_$(mode)_$(corner).lib)); do \
	  cp $(CODES_SLICE)/handoff/$$file $(CODES_VIEWS_DIR)/$$file || exit 1; \
	done
	git status --short $(CODES_VIEWS_DIR)

# the changed slice's abstract keeps the released outline, pins and pin order
.PHONY: codes-lef-match
codes-lef-match:
	python3 tests/views/lef_match.py --reference-dir $(SLICE)/handoff $(CODES_SLICE)/handoff/vaslui_slice.lef

# slice latency on the patched RTL and bench
.PHONY: codes-latency
codes-latency:
	LATENCY_DESIGN=designs/vaslui_slice_codes$(GRADE_SUFFIX).json LATENCY_OUT=$(CODES)/latency tests/latency/run.sh

# the ECO top's copies of the top's database (its netlist and parasitics too,
# which make release-match compares) and its GDS with the changed slice
codes-layout: $(CODES_SLICE)/synth.v $(CODES_SLICE)/final.gds $(CODES_SLICE)/views/vaslui_slice.lef \
  $(addprefix $(CODES_TOP)/,$(CODES_TOP_FILES)) $(CODES_TOP)/final.gds
codes-handoff: codes-slice-handoff codes-top-handoff

# top timing at sign-off, every mode at the slow and fast corners
top-signoff-timing: $(TOP)/final.def $(TOP)/final.gds
	signoff run $(TOP_CONFIG) --only slack,electrical,clocks -j $(THREADS) --out $(TOP)/so_slack

# bump map
floorplan/bumps.csv: floorplan/bumps.tcl $(TOP_SETTINGS)
	tclsh floorplan/bumps.tcl > $@
bumps: floorplan/bumps.csv

# floorplan and scan targets of the placed levels
check-floorplan: $(SLICE)/place.odb
	$(slice_env) $(call layout,scripts/check_floorplan.tcl,$(SLICE)/logs/check_floorplan.log)
	grep -E '^(PASS|FAIL)' $(SLICE)/logs/check_floorplan.log
	if [ -f $(TOP)/place.odb ]; then \
	  $(top_env) $(call layout,scripts/check_floorplan.tcl,$(TOP)/logs/check_floorplan.log); \
	  grep -E '^(PASS|FAIL)' $(TOP)/logs/check_floorplan.log; \
	fi

ci-flow: $(SLICE)/place.odb $(SLICE)/equivalence.pass
	$(slice_env) $(call layout,scripts/check_floorplan.tcl,$(SLICE)/logs/check_floorplan.log)
	grep -E '^(PASS|FAIL)' $(SLICE)/logs/check_floorplan.log

# continuous integration, the test command of the README
ci:
	bash scripts/ci.sh

# every level from its sources to GDS, sign-off at each and the project's own
# checks, outside CI
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# pictures
# another grade's pictures go to doc/images/GRADE, under the same names
IMAGE_DIR := $(patsubst %/,%,doc/images/$(GRADE_DIR))
IMAGE_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
# cells vanish below a pixel, so each picture is drawn at a fine scale and
# then shrunk
$(IMAGE_DIR)/vaslui_slice_placed.png: $(SLICE)/place.odb flow/image.tcl flow/image_scale.py
	mkdir -p $(IMAGE_DIR)
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(SLICE)/place.def IMAGE_RESOLUTION=0.125 IMAGE_PNG=$(SLICE)/place.ppm \
	  $(call picture,$(SLICE)/logs/image.log)
	python3 flow/image_scale.py $(SLICE)/place.ppm 2 $@
$(IMAGE_DIR)/vaslui_placed.png: $(TOP)/place.odb flow/image.tcl flow/image_scale.py
	mkdir -p $(IMAGE_DIR)
	IMAGE_LEFS="$(IMAGE_LEFS) $(SLICE)/views/vaslui_slice.lef" IMAGE_DEF=$(TOP)/place.def IMAGE_RESOLUTION=0.125 IMAGE_PNG=$(TOP)/place.ppm \
	  $(call picture,$(TOP)/logs/image.log)
	python3 flow/image_scale.py $(TOP)/place.ppm 4 $@
# the spine band of the placed top, cells coloured by unit, guide boxes dashed
$(IMAGE_DIR)/vaslui_spine_placed.png: $(TOP)/place.odb flow/spine_image.py flow/image_scale.py
	mkdir -p $(IMAGE_DIR)
	python3 flow/spine_image.py --def $(TOP)/place.def $(foreach lef,$(IMAGE_LEFS) $(SLICE)/views/vaslui_slice.lef,--lef $(lef)) --out $@
# the routed top, for the README; routing fills every pixel, so it is drawn
# coarser than the placed pictures to stay small
ROUTED_RESOLUTION := 0.25
ROUTED_SHRINK := 3
$(IMAGE_DIR)/vaslui_routed.png: $(TOP)/final.def $(SLICE)/views/vaslui_slice.lef flow/image.tcl flow/image_scale.py
	mkdir -p $(IMAGE_DIR) $(TOP)/logs
	IMAGE_LEFS="$(IMAGE_LEFS) $(SLICE)/views/vaslui_slice.lef" IMAGE_DEF=$(TOP)/final.def IMAGE_RESOLUTION=$(ROUTED_RESOLUTION) IMAGE_PNG=$(TOP)/final.ppm \
	  $(call picture,$(TOP)/logs/image_routed.log)
	python3 flow/image_scale.py $(TOP)/final.ppm $(ROUTED_SHRINK) $@
# the spare groups of each level's base, coloured by the query that placed them,
# from the last settings file of the level that sets spare_focus
spare_settings = $(patsubst flow/%,%,$(lastword $(shell grep -l '^set spare_focus {' $(filter %/$(1).tcl,$(2)))))
$(IMAGE_DIR)/vaslui_slice_spares.png: $(SLICE)/base.odb flow/spare_image.py flow/spine_image.py $(SLICE_SETTINGS)
	mkdir -p $(IMAGE_DIR)
	cd flow && python3 spare_image.py --def ../$(SLICE)/base.def $(foreach lef,$(IMAGE_LEFS),--lef $(lef)) \
	  --settings $(call spare_settings,vaslui_slice,$(SLICE_SETTINGS)) --scale 4 --out ../$@
$(IMAGE_DIR)/vaslui_spares.png: $(TOP)/base.odb flow/spare_image.py flow/spine_image.py $(TOP_SETTINGS)
	mkdir -p $(IMAGE_DIR)
	cd flow && python3 spare_image.py --def ../$(TOP)/base.def $(foreach lef,$(IMAGE_LEFS) $(abspath $(SLICE)/views/vaslui_slice.lef),--lef $(lef)) \
	  --settings $(call spare_settings,vaslui,$(TOP_SETTINGS)) --scale 2 --dot 2 --out ../$@
# the routed slice, cells coloured by threshold
$(IMAGE_DIR)/vaslui_slice_thresholds.png: $(SLICE)/final.def flow/threshold_image.py flow/spine_image.py flow/image_scale.py
	mkdir -p $(IMAGE_DIR)
	cd flow && python3 threshold_image.py --def ../$(SLICE)/final.def $(foreach lef,$(IMAGE_LEFS),--lef $(abspath $(lef))) --out ../$@
images: $(IMAGE_DIR)/vaslui_slice_placed.png $(IMAGE_DIR)/vaslui_placed.png $(IMAGE_DIR)/vaslui_spine_placed.png $(IMAGE_DIR)/vaslui_routed.png \
  $(IMAGE_DIR)/vaslui_slice_spares.png $(IMAGE_DIR)/vaslui_spares.png $(IMAGE_DIR)/vaslui_slice_thresholds.png

# the changed slice with the spares of the clamp and of the hold fix marked
$(IMAGE_DIR)/vaslui_slice_codes_spares.png: $(CODES_SLICE)/final.def $(SLICE_ECO) $(CODES_ECO) flow/codes_image.py flow/spine_image.py
	mkdir -p $(IMAGE_DIR)
	cd flow && python3 codes_image.py --def ../$(CODES_SLICE)/final.def $(foreach lef,$(IMAGE_LEFS),--lef $(lef)) \
	  --hold ../$(SLICE_ECO) --codes ../$(CODES_ECO) --scale 4 --out ../$@
.PHONY: codes-images
codes-images: $(IMAGE_DIR)/vaslui_slice_codes_spares.png

# static IR drop maps of each level at peak, from its sign-off run, with the
# die that sign-off measured
IR_SLICE_DIR ?= build/signoff/$(SLICE_NAME)
IR_TOP_DIR ?= build/signoff/$(TOP_NAME)
die_of = $(shell python3 -c "import json; figures = json.load(open('$(1)/report.json'))['figures']; print(figures['die_width_um'], figures['die_height_um'])")
.PHONY: ir-maps
ir-maps:
	python3 flow/ir_map.py $(IR_SLICE_DIR)/ir vaslui_slice --die $(call die_of,$(IR_SLICE_DIR)) --out $(IMAGE_DIR)
	python3 flow/ir_map.py $(IR_TOP_DIR)/ir vaslui --die $(call die_of,$(IR_TOP_DIR)) --out $(IMAGE_DIR)

# flat timing of both levels from their sign-off runs, every mode at SS and FF
.PHONY: flat-timing flat-bad-inputs
flat-timing:
	PNR_TOOL=$(PNR_TOOL) VT_LIST="$(VT_LIST)" tests/flat/run.sh
flat-bad-inputs:
	PNR_TOOL=$(PNR_TOOL) VT_LIST="$(VT_LIST)" tests/flat/bad_inputs.sh

# level metrics of the routed layouts: SLVT share, slice utilization, channels
# and routing layers
.PHONY: metrics metrics-bad-inputs
metrics:
	PNR_TOOL=$(PNR_TOOL) tests/metrics/run.sh
metrics-bad-inputs:
	PNR_TOOL=$(PNR_TOOL) tests/metrics/bad_inputs.sh

FORCE:

# netlist simulations
# NETLIST_SLICE and NETLIST_TOP may name any netlists of the two levels, such
# as the routed ones. By default they are written from the placed layouts.
NETLIST_DIR := build/$(GRADE_DIR)netlist
NETLIST_SLICE ?= $(NETLIST_DIR)/vaslui_slice.v
NETLIST_TOP ?= $(NETLIST_DIR)/vaslui.v
RESET_X_ALLOWED ?=
netlist_env = NETSIM=$(NETSIM) THREADS=$(THREADS) NETLIST_SLICE=$(NETLIST_SLICE) NETLIST_TOP=$(NETLIST_TOP) \
  X_ALLOWED="$(RESET_X_ALLOWED)"

.PHONY: netlist-reset netlist-scan netlist-bist netlist-checks netlist-bad-inputs

$(NETLIST_DIR)/vaslui_slice.v: $(SLICE)/place.odb tests/netlist/write_netlist.tcl
	mkdir -p $(NETLIST_DIR)/logs
	NETLIST_ODB=$< NETLIST_OUT=$@ $(call layout,tests/netlist/write_netlist.tcl,$(NETLIST_DIR)/logs/vaslui_slice.log)
$(NETLIST_DIR)/vaslui.v: $(TOP)/place.odb tests/netlist/write_netlist.tcl
	mkdir -p $(NETLIST_DIR)/logs
	NETLIST_ODB=$< NETLIST_OUT=$@ $(call layout,tests/netlist/write_netlist.tcl,$(NETLIST_DIR)/logs/vaslui.log)

netlist-reset: $(NETLIST_SLICE) $(NETLIST_TOP)
	$(netlist_env) tests/netlist/reset_x.sh
netlist-scan: $(NETLIST_SLICE) $(NETLIST_TOP)
	$(netlist_env) tests/netlist/scan_shift.sh
netlist-bist: $(NETLIST_SLICE) $(NETLIST_TOP)
	$(netlist_env) tests/netlist/bist_tap.sh

# all three, each run even when one before it fails; NETLIST_WORK puts their
# folders elsewhere, as for the ECO levels
netlist-checks: $(NETLIST_SLICE) $(NETLIST_TOP)
	status=0; \
	for check in reset_x scan_shift bist_tap; do \
	  $(netlist_env) $(if $(NETLIST_WORK),WORK=$(NETLIST_WORK)/$$check) tests/netlist/$$check.sh || status=1; \
	done; \
	exit $$status

# each check on inputs made faulty on purpose must fail
netlist-bad-inputs: $(NETLIST_SLICE) $(NETLIST_TOP)
	$(netlist_env) tests/netlist/bad_inputs.sh

# BIST started on the RTL with an odd count in every out_pack FIFO, BIST
# flushing an odd count in every one, and BIST that does both, outside
# sign-off's bench
.PHONY: bist-odd bist-odd-bad-inputs bist-odd-search
bist-odd:
	NETSIM=$(NETSIM) THREADS=$(THREADS) tests/bist/run.sh
bist-odd-bad-inputs:
	NETSIM=$(NETSIM) THREADS=$(THREADS) tests/bist/run.sh --bad
bist-odd-search:
	NETSIM=$(NETSIM) THREADS=$(THREADS) tests/bist/run.sh --search

# timing, IR and BIST records of a run in runs/, from the sign-off folders of
# both levels, the flat timing and the netlist checks of that run. The IR maps
# are drawn again from the same folders, so the records and the maps agree.
# Another grade's records go to runs/GRADE.
RECORD_SLICE_DIR ?= build/signoff/$(SLICE_NAME)
RECORD_TOP_DIR ?= build/signoff/$(TOP_NAME)
RECORD_FLAT_DIR ?= build/$(GRADE_DIR)flat
RECORD_NETLIST_DIR ?= $(NETLIST_DIR)
RECORD_NETLIST_LOG ?= build/$(GRADE_DIR)signoff_logs/netlist_checks.log
RECORD_COMMIT ?= HEAD
RECORD_OUT ?= $(patsubst %/,%,runs/$(GRADE_DIR))
RECORD_BUILD ?= build
RECORD_WORK := build/$(GRADE_DIR)records
# findings on earlier runs, kept by hand and appended to the grade's IR record
RECORD_IR_FINDINGS := $(wildcard runs/$(GRADE_DIR)ir_findings.rst)
RECORD_CLOCK_FINDINGS := $(wildcard runs/$(GRADE_DIR)clock_findings.rst)
record_args = --run $(RUN) --commit $(RECORD_COMMIT) --grade $(GRADE) --build $(RECORD_BUILD) --slice $(RECORD_SLICE_DIR) --top $(RECORD_TOP_DIR) \
  --flat $(RECORD_FLAT_DIR) --netlist $(RECORD_NETLIST_DIR) --netlist-log $(RECORD_NETLIST_LOG)
.PHONY: records records-bad-inputs
records:
	@test "$(RUN)" != unnamed || { echo "records: name the run, as in make records RUN=r18 RECORD_COMMIT=abc1234"; exit 1; }
	@for file in $(RECORD_SLICE_DIR)/report.json $(RECORD_TOP_DIR)/report.json; do \
	  test -s $$file || { echo "records: no sign-off report $$file"; exit 1; }; \
	done
	mkdir -p $(RECORD_WORK)
	$(MAKE) --no-print-directory ir-maps IR_SLICE_DIR=$(RECORD_SLICE_DIR) IR_TOP_DIR=$(RECORD_TOP_DIR) > $(RECORD_WORK)/ir_maps.log
	python3 scripts/record_tables.py $(record_args) --ir-log $(RECORD_WORK)/ir_maps.log $(if $(RECORD_IR_FINDINGS),--ir-findings $(RECORD_IR_FINDINGS)) \
	  $(if $(RECORD_CLOCK_FINDINGS),--clock-findings $(RECORD_CLOCK_FINDINGS)) --out $(RECORD_OUT)
records-bad-inputs:
	RUN=$(RUN) RECORD_COMMIT=$(RECORD_COMMIT) RECORD_BUILD=$(RECORD_BUILD) RECORD_SLICE_DIR=$(RECORD_SLICE_DIR) RECORD_TOP_DIR=$(RECORD_TOP_DIR) \
	  RECORD_FLAT_DIR=$(RECORD_FLAT_DIR) RECORD_NETLIST_DIR=$(RECORD_NETLIST_DIR) RECORD_NETLIST_LOG=$(RECORD_NETLIST_LOG) \
	  tests/records/bad_inputs.sh

# before-and-after timing of each level's ECO, from sign-off's timing of the
# bases and of the signed-off layouts
ECO_BASE_DIR ?= build/signoff_base
ECO_FINAL_DIR ?= build/signoff
.PHONY: eco-record eco-record-bad-inputs
eco-record:
	@test "$(RUN)" != unnamed || { echo "eco-record: name the run, as in make eco-record RUN=r20"; exit 1; }
	python3 scripts/eco_record.py --run $(RUN) --commit $(RECORD_COMMIT) --grade $(GRADE) --base $(ECO_BASE_DIR) --final $(ECO_FINAL_DIR) \
	  --out $(RECORD_OUT)/eco_record.rst
eco-record-bad-inputs:
	ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_FINAL_DIR=$(ECO_FINAL_DIR) tests/records/eco_bad_inputs.sh

# the record of the reserved-codes ECO of the grade, from the sign-off folders
# of the released and the ECO levels of one run
CODES_BASE_RUN := $(if $(GRADE_DIR),r26,r25)
.PHONY: codes-record codes-record-bad-inputs
codes-record: $(CODES_CLAMP) $(IMAGE_DIR)/vaslui_slice_codes_spares.png
	@test "$(RUN)" != unnamed || { echo "codes-record: name the run, as in make codes-record RUN=r27"; exit 1; }
	python3 scripts/codes_record.py --run $(RUN) --commit $(RECORD_COMMIT) --grade $(GRADE) --base-run $(CODES_BASE_RUN) \
	  --change $(CODES_ECO) --eco-log $(CODES_SLICE)/logs/eco.log --clamp $(CODES_SLICE)/reports \
	  --changes $(CODES_SLICE)/reports/eco_changes.tsv --def-before $(SLICE)/final.def --def-after $(CODES_SLICE)/final.def \
	  --slice-before build/signoff/$(SLICE_NAME) --slice-after build/signoff/$(CODES_SLICE_NAME) \
	  --top-before build/signoff/$(TOP_NAME) --top-after build/signoff/$(CODES_TOP_NAME) \
	  --image $(IMAGE_DIR)/vaslui_slice_codes_spares.png --out $(RECORD_OUT)/codes_record.rst
codes-record-bad-inputs: $(CODES_CLAMP) $(IMAGE_DIR)/vaslui_slice_codes_spares.png
	tests/records/codes_bad_inputs.sh

# the top's surviving mutants: port traces of every bench run, RTL against the
# mutant; exit 1 where a port differs
MUTANT ?= 109
.PHONY: mutant-ports
mutant-ports:
	NETSIM=$(NETSIM) FLOW_HOME=$(FLOW_HOME) tests/mutants/port_diff.sh $(MUTANT)

# mutant 10 acts only behind a held column 2 of the router; count such cycles
.PHONY: mutant10-probe mutant10-probe-bad-input
mutant10-probe:
	NETSIM=$(NETSIM) FLOW_HOME=$(FLOW_HOME) tests/mutants/probe10.sh
mutant10-probe-bad-input:
	NETSIM=$(NETSIM) FLOW_HOME=$(FLOW_HOME) tests/mutants/probe10.sh --slow-port; \
	  code=$$?; echo "exit $$code on a router whose port 7 refuses beats, 1 expected"; test $$code -eq 1

# the same state, proved unreachable from reset; exit 1 on a counterexample, 2 when undecided
.PHONY: mutant10-proof mutant10-proof-bad-input
mutant10-proof:
	python3 tests/mutants/proof10.py
mutant10-proof-bad-input:
	python3 tests/mutants/proof10.py --slow-port --work build/mutants/proof10_slow; \
	  code=$$?; echo "exit $$code on a router whose port 4 refuses beats, 1 expected"; test $$code -eq 1
