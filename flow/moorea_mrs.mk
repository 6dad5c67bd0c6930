MOOREA := build/moorea_mrs
MOOREA_CPUS ?= 0-7
MOOREA_THREADS ?= 8
MOOREA_PERIOD_PS := 889
MOOREA_TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mrs_tile.json"))["files"]))')
MOOREA_RTL := rtl/mrs_pkg.sv $(filter-out rtl/mrs_pkg.sv rtl/mrs_tile.sv,$(wildcard rtl/*.sv))
MOOREA_NETLIST ?= $(MOOREA)/1_synth.v
MOOREA_TILE_LEF ?= build/mrs_tile/views/mrs_tile.lef
MOOREA_TILE_LIB_SLOW ?= build/mrs_tile/views/mrs_tile_slow.lib
MOOREA_TILE_LIB_FAST ?= build/mrs_tile/views/mrs_tile_fast.lib
MOOREA_TILE_CLOCK ?= build/mrs_tile/reports/6_final_clock.rpt
MOOREA_SDC ?= constraints/moorea_mrs_func.sdc

MOOREA_VIEWS := $(MOOREA_TILE_LEF) $(MOOREA_TILE_LIB_SLOW) $(MOOREA_TILE_LIB_FAST) $(MOOREA_TILE_CLOCK)
MOOREA_SETUP := flow/common/platform.tcl flow/common/scan.tcl flow/common/reports.tcl flow/moorea_mrs/setup.tcl \
  $(MOOREA)/stamps/views $(MOOREA_SDC) /opt/signoff/sdc.tcl

# The tile's views are read, never built, from here: a stamp of their content stands in for
# them, so a new set of views starts the top again.
$(MOOREA)/stamps/views: FORCE
	@mkdir -p $(@D)
	@for view in $(MOOREA_VIEWS); do test -s $$view || { echo "missing tile view $$view"; exit 1; }; done
	@sha256sum $(MOOREA_VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one openroad stage on pinned cores, with its log and run time
# a failed stage leaves no database behind
define moorea_stage
	@mkdir -p $(MOOREA)/logs
	@echo "moorea_mrs $(1)"
	@start=$$(date +%s); \
	if ! env FLOW_BUILD=$(MOOREA) FLOW_INPUT=$(2) FLOW_THREADS=$(MOOREA_THREADS) FLOW_SDC=$(MOOREA_SDC) \
	    FLOW_TILE_LEF=$(MOOREA_TILE_LEF) FLOW_TILE_LIB_SLOW=$(MOOREA_TILE_LIB_SLOW) \
	    FLOW_TILE_LIB_FAST=$(MOOREA_TILE_LIB_FAST) FLOW_TILE_CLOCK=$(MOOREA_TILE_CLOCK) $(3) taskset -c $(MOOREA_CPUS) \
	    openroad -no_init -no_splash -threads $(MOOREA_THREADS) $(4) -exit flow/moorea_mrs/$(1).tcl \
	    > $(MOOREA)/logs/$(or $(5),$(1)).log 2>&1; then \
	  tail -n 30 $(MOOREA)/logs/$(or $(5),$(1)).log; rm -f $@; exit 1; fi; \
	echo "run time $$(( $$(date +%s) - start )) s" | tee -a $(MOOREA)/logs/$(or $(5),$(1)).log
endef

.PHONY: moorea_mrs-synth moorea_mrs-floorplan moorea_mrs-pins moorea_mrs-pdn moorea_mrs-place moorea_mrs-cts \
  moorea_mrs-route moorea_mrs-eco moorea_mrs-final moorea_mrs-clean

moorea_mrs-synth: $(MOOREA_NETLIST)
moorea_mrs-floorplan: $(MOOREA)/2_floorplan.odb
moorea_mrs-pins: $(MOOREA)/3_pins.odb
moorea_mrs-pdn: $(MOOREA)/4_pdn.odb
moorea_mrs-place: $(MOOREA)/5_place.odb $(MOOREA)/reports/5_place_die.png
moorea_mrs-cts: $(MOOREA)/5_cts.odb
moorea_mrs-route: $(MOOREA)/5_route.odb
moorea_mrs-eco: $(MOOREA)/5_eco.odb
moorea_mrs-final: $(MOOREA)/6_final.gds $(MOOREA)/reports/6_final_die.png

# Each stage runs again when the content of its inputs changes, not their dates: its stamp
# (the stamp macro of flow/flow.mk) holds the inputs' hashes and the thread count.

# synthesis with the tiles as black boxes
$(MOOREA)/stamps/1_synth: $(MOOREA_RTL) $(MOOREA_TILE_RTL) flow/moorea_mrs/synth.tcl flow/common/synth.tcl FORCE
	$(call stamp,period $(MOOREA_PERIOD_PS))
$(MOOREA)/1_synth.v: $(MOOREA)/stamps/1_synth
	@mkdir -p $(MOOREA)/logs $(MOOREA)/reports
	env FLOW_TOP=moorea_mrs FLOW_RTL="$(MOOREA_RTL)" FLOW_TILE_RTL="$(MOOREA_TILE_RTL)" \
	  FLOW_NETLIST=$@ FLOW_REPORTS=$(MOOREA)/reports FLOW_PERIOD_PS=$(MOOREA_PERIOD_PS) \
	  taskset -c $(MOOREA_CPUS) yosys -q -l $(MOOREA)/logs/synth.log -c flow/moorea_mrs/synth.tcl \
	  || { rm -f $@; exit 1; }

# stage name, database, input, stage scripts
define moorea_stamped
$(MOOREA)/stamps/$(2): $(3) $(MOOREA_SETUP) $(4) FORCE
	$$(call stamp,threads $(MOOREA_THREADS))
$(MOOREA)/$(2).odb: $(MOOREA)/stamps/$(2)
	$$(call moorea_stage,$(1),$(3))
endef

$(eval $(call moorea_stamped,floorplan,2_floorplan,$(MOOREA_NETLIST),flow/moorea_mrs/floorplan.tcl))
$(eval $(call moorea_stamped,pins,3_pins,$(MOOREA)/2_floorplan.odb,flow/moorea_mrs/pins.tcl))
$(eval $(call moorea_stamped,pdn,4_pdn,$(MOOREA)/3_pins.odb,flow/moorea_mrs/pdn.tcl))
$(eval $(call moorea_stamped,place,5_place,$(MOOREA)/4_pdn.odb,flow/moorea_mrs/place.tcl flow/moorea_mrs/scan.tcl))
$(eval $(call moorea_stamped,clock,5_cts,$(MOOREA)/5_place.odb,flow/moorea_mrs/clock.tcl flow/moorea_mrs/clock_report.tcl))
$(eval $(call moorea_stamped,route,5_route,$(MOOREA)/5_cts.odb,flow/moorea_mrs/route.tcl flow/moorea_mrs/clock_report.tcl))
$(eval $(call moorea_stamped,eco,5_eco,$(MOOREA)/5_route.odb,flow/moorea_mrs/eco.tcl flow/moorea_mrs/eco_nets.txt))
$(eval $(call moorea_stamped,final,6_final,$(MOOREA)/5_eco.odb,flow/moorea_mrs/final.tcl flow/moorea_mrs/clock_report.tcl))

# The tiles are streamed from their own GDS once it exists, else as their abstracts. A stamp
# of it stands in for the file, which the tile's flow builds.
MOOREA_TILE_GDS ?= build/mrs_tile/6_final.gds
$(MOOREA)/stamps/tile_gds: FORCE
	@mkdir -p $(@D)
	@if test -s $(MOOREA_TILE_GDS); then sha256sum $(MOOREA_TILE_GDS); else echo "no tile GDS"; fi > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the final stage writes these beside its database
$(MOOREA)/6_final.def $(MOOREA)/6_final.v $(MOOREA)/6_final.spef: $(MOOREA)/6_final.odb ;

$(MOOREA)/stamps/gds: $(MOOREA)/6_final.odb $(MOOREA)/stamps/views $(MOOREA)/stamps/tile_gds flow/moorea_mrs/gds.py FORCE
	$(call stamp,gds)
$(MOOREA)/6_final.gds: $(MOOREA)/stamps/gds
	taskset -c $(MOOREA_CPUS) $(PYTHON_EXE) flow/moorea_mrs/gds.py $(MOOREA)/6_final.def $(MOOREA_TILE_LEF) \
	  $(MOOREA_TILE_GDS) $@ > $(MOOREA)/logs/gds.log 2>&1 || { cat $(MOOREA)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(MOOREA)/logs/gds.log

# the pictures are drawn by the GUI off screen
.PRECIOUS: $(MOOREA)/stamps/images_%
$(MOOREA)/stamps/images_%: $(MOOREA)/%.odb flow/moorea_mrs/images.tcl FORCE
	$(call stamp,images)
$(MOOREA)/reports/%_die.png: $(MOOREA)/stamps/images_%
	rm -f $(MOOREA)/reports/$*_die.png $(MOOREA)/reports/$*_strip.png
	$(call moorea_stage,images,$(MOOREA)/$*.odb,QT_QPA_PLATFORM=offscreen,-gui)
	@test -s $(MOOREA)/reports/$*_die.png && test -s $(MOOREA)/reports/$*_strip.png

moorea_mrs-clean:
	rm -rf $(MOOREA)

# Hand-off views of the whole block from its final database: GDS, abstract, netlist, extracted
# parasitics, a timing view per corner (each in a session of its own) and the constraints of each mode.
MOOREA_HANDOFF := $(MOOREA)/handoff
MOOREA_TILE_LIB_TYPICAL ?= build/mrs_tile/views/mrs_tile_typical.lib
MOOREA_CORNERS := slow typical fast
moorea_tile_lib = $(MOOREA_TILE_LIB_$(shell echo $(1) | tr a-z A-Z))

.PHONY: moorea_mrs-handoff
moorea_mrs-handoff: $(MOOREA_HANDOFF)/moorea_mrs.gds $(MOOREA_HANDOFF)/moorea_mrs.lef \
  $(MOOREA_HANDOFF)/moorea_mrs.v $(MOOREA_HANDOFF)/moorea_mrs.spef \
  $(foreach corner,$(MOOREA_CORNERS),$(MOOREA_HANDOFF)/moorea_mrs_$(corner).lib) \
  $(foreach mode,func shift,$(MOOREA_HANDOFF)/moorea_mrs_$(mode).sdc $(MOOREA_HANDOFF)/moorea_mrs_$(mode)_budgets.csv)

$(MOOREA)/stamps/handoff: $(MOOREA)/6_final.odb $(MOOREA)/6_final.spef $(MOOREA_TILE_LIB_TYPICAL) \
    $(MOOREA_SETUP) flow/moorea_mrs/views.tcl flow/moorea_mrs/abstract.tcl flow/moorea_mrs/sdc.tcl \
    constraints/moorea_mrs_shift.sdc FORCE
	$(call stamp,handoff)

$(MOOREA_HANDOFF)/moorea_mrs_%.lib: $(MOOREA)/stamps/handoff
	@mkdir -p $(@D)
	$(call moorea_stage,views,$(MOOREA)/6_final.odb,FLOW_CORNERS=$* FLOW_VIEWS=$(MOOREA_HANDOFF) \
	  FLOW_SPEF_INPUT=$(MOOREA)/6_final.spef FLOW_TILE_LIB=$(call moorea_tile_lib,$*),,views_$*)

$(MOOREA_HANDOFF)/moorea_mrs.lef $(MOOREA_HANDOFF)/moorea_mrs.v &: $(MOOREA)/stamps/handoff
	@mkdir -p $(@D)
	$(call moorea_stage,abstract,$(MOOREA)/6_final.odb,FLOW_VIEWS=$(MOOREA_HANDOFF))

$(MOOREA_HANDOFF)/moorea_mrs_%.sdc: $(MOOREA)/stamps/handoff
	@mkdir -p $(@D)
	$(call moorea_stage,sdc,$(MOOREA)/6_final.odb,FLOW_MODE=$* FLOW_SPEF_INPUT=$(MOOREA)/6_final.spef \
	  FLOW_SDC_OUTPUT=$@,,sdc_$*)

$(MOOREA_HANDOFF)/moorea_mrs.spef: $(MOOREA)/stamps/handoff
	@mkdir -p $(@D)
	cp $(MOOREA)/6_final.spef $@

$(MOOREA_HANDOFF)/moorea_mrs.gds: $(MOOREA)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The port budgets of each mode, read from the constraints on the hand-off netlist. A name that
# matches nothing only warns, so the log is searched for it.
$(MOOREA_HANDOFF)/moorea_mrs_%_budgets.csv: $(MOOREA_HANDOFF)/moorea_mrs.v $(MOOREA_HANDOFF)/moorea_mrs.spef \
    constraints/moorea_mrs_%.sdc $(MOOREA_TILE_LEF) $(MOOREA_TILE_LIB_SLOW) /opt/signoff/sdc.tcl \
    flow/common/platform.tcl scripts/port_budgets.tcl
	@mkdir -p $(MOOREA)/logs
	@echo "moorea_mrs budgets_$*"
	@log=$(MOOREA)/logs/budgets_$*.log; \
	if ! env FLOW_TOP=moorea_mrs FLOW_MODE=$* FLOW_CORNERS=slow FLOW_THREADS=$(MOOREA_THREADS) \
	    FLOW_INPUT=$(MOOREA_HANDOFF)/moorea_mrs.v FLOW_SPEF_INPUT=$(MOOREA_HANDOFF)/moorea_mrs.spef \
	    FLOW_SDC=constraints/moorea_mrs_$*.sdc FLOW_TILE_LEF=$(MOOREA_TILE_LEF) FLOW_TILE_LIB=$(MOOREA_TILE_LIB_SLOW) \
	    FLOW_BUDGETS=$@ taskset -c $(MOOREA_CPUS) openroad -no_init -no_splash -threads $(MOOREA_THREADS) \
	    -exit scripts/port_budgets.tcl > $$log 2>&1; then tail -n 30 $$log; rm -f $@; exit 1; fi; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $$log; then rm -f $@; exit 1; fi; \
	tail -n 1 $$log
