SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
IMAGE_TOOL := openroad
GDS_TOOL   := klayout

# the timer and the router read these SDC helpers too
SDC_DIR := /opt/signoff

# $(call synthesize,LEVEL,OUT_DIR,SDC,FILE_LIST,MACROS,BLACKBOXES)
synthesize = SDC_DIR=$(SDC_DIR) SYNTH_VT="$(VT_LIST)" DONT_USE="$(DONT_USE)" THREADS=$(THREADS) SYNTH_MACROS="$(5)" \
  $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(6) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# $(call cell_report,OUT_DIR,ESTIMATE,FILE): cells of the level against the plan
cell_report = { grep -E '^(cells|registers|area) ' $(1)/synth_results.txt; echo "estimate $(2)"; \
  echo; cat $(1)/synth_modules.txt; } > $(3); head -4 $(3)

# $(call layout,SCRIPT,LOG)
layout = $(PNR_TOOL) -exit $(1) > $(2) 2>&1 || { grep -v '^read ' $(2) | tail -30; exit 1; }

# $(call placement_overflow,LOG,SUMMARY): global placement's last density overflow
placement_overflow = sed -n 's/.*GPL-1019. Final overflow: *\([0-9.]*\).*/overflow \1/p' $(1) >> $(2)

# $(call route_congestion,LOG,REPORT): global routing's overflow and final congestion table
route_congestion = sed -n -e '/GRT-9038/p' -e '/GRT-0096/,/^Total/p' $(1) > $(2); cat $(2)

# $(call picture,LOG), with IMAGE_* in the environment
picture = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_init -exit flow/image.tcl > $(1) 2>&1 \
  || { tail -20 $(1); exit 1; }

# $(call equivalence,LEVEL,WORK_DIR,NETLIST,STAGES,FILE_LIST,LIBERTY)
# the checker refuses inputs in its working folder and paths through a link,
# so it runs in the real folder with its inputs one below
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) "$(6)"

# $(call stream,DEF,LEFS,CELL_GDS,ALLOW_EMPTY,GDS,LOG): the layout as GDS, with
# the cells' own layouts merged in
stream = $(GDS_TOOL) -zz -r flow/gds.py -rd def=$(1) -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
  -rd lefs="$(2)" -rd cells="$(3)" -rd allow_empty="$(4)" -rd out=$(5) > $(6) 2>&1 \
  || { tail -20 $(6); exit 1; }

# the simulator wrapper that the netlist checks call
NETSIM := tools/netsim.sh
