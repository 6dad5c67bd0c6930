MOOREA := build/moorea_mrs
MOOREA_CPUS ?= 8-11
MOOREA_THREADS ?= 4
MOOREA_PERIOD_PS := 889
MOOREA_TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mrs_tile.json"))["files"]))')
MOOREA_RTL := rtl/mrs_pkg.sv $(filter-out rtl/mrs_pkg.sv rtl/mrs_tile.sv,$(wildcard rtl/*.sv))
MOOREA_NETLIST ?= $(MOOREA)/1_synth.v
MOOREA_TILE_LEF ?= build/mrs_tile/views/mrs_tile.lef
MOOREA_TILE_LIB_SLOW ?= build/mrs_tile/views/mrs_tile_slow.lib
MOOREA_TILE_LIB_FAST ?= build/mrs_tile/views/mrs_tile_fast.lib
MOOREA_SDC ?= constraints/moorea_mrs_func.sdc

MOOREA_VIEWS := $(MOOREA_TILE_LEF) $(MOOREA_TILE_LIB_SLOW) $(MOOREA_TILE_LIB_FAST)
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
	    FLOW_TILE_LIB_FAST=$(MOOREA_TILE_LIB_FAST) $(3) taskset -c $(MOOREA_CPUS) \
	    openroad -no_init -no_splash -threads $(MOOREA_THREADS) $(4) -exit flow/moorea_mrs/$(1).tcl \
	    > $(MOOREA)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(MOOREA)/logs/$(1).log; rm -f $@; exit 1; fi; \
	echo "run time $$(( $$(date +%s) - start )) s" | tee -a $(MOOREA)/logs/$(1).log
endef

.PHONY: moorea_mrs-synth moorea_mrs-floorplan moorea_mrs-pins moorea_mrs-pdn moorea_mrs-place moorea_mrs-cts \
  moorea_mrs-route moorea_mrs-final moorea_mrs-clean

moorea_mrs-synth: $(MOOREA_NETLIST)
moorea_mrs-floorplan: $(MOOREA)/2_floorplan.odb
moorea_mrs-pins: $(MOOREA)/3_pins.odb
moorea_mrs-pdn: $(MOOREA)/4_pdn.odb
moorea_mrs-place: $(MOOREA)/5_place.odb $(MOOREA)/reports/5_place_die.png
moorea_mrs-cts: $(MOOREA)/5_cts.odb
moorea_mrs-route: $(MOOREA)/5_route.odb
moorea_mrs-final: $(MOOREA)/6_final.gds $(MOOREA)/reports/6_final_die.png

# synthesis with the tiles as black boxes
$(MOOREA)/1_synth.v: $(MOOREA_RTL) $(MOOREA_TILE_RTL) flow/moorea_mrs/synth.tcl flow/common/synth.tcl
	@mkdir -p $(MOOREA)/logs $(MOOREA)/reports
	env FLOW_TOP=moorea_mrs FLOW_RTL="$(MOOREA_RTL)" FLOW_TILE_RTL="$(MOOREA_TILE_RTL)" \
	  FLOW_NETLIST=$@ FLOW_REPORTS=$(MOOREA)/reports FLOW_PERIOD_PS=$(MOOREA_PERIOD_PS) \
	  taskset -c $(MOOREA_CPUS) yosys -q -l $(MOOREA)/logs/synth.log -c flow/moorea_mrs/synth.tcl \
	  || { rm -f $@; exit 1; }

$(MOOREA)/2_floorplan.odb: $(MOOREA_NETLIST) $(MOOREA_SETUP) flow/moorea_mrs/floorplan.tcl
	$(call moorea_stage,floorplan,$(MOOREA_NETLIST))

$(MOOREA)/3_pins.odb: $(MOOREA)/2_floorplan.odb $(MOOREA_SETUP) flow/moorea_mrs/pins.tcl
	$(call moorea_stage,pins,$<)

$(MOOREA)/4_pdn.odb: $(MOOREA)/3_pins.odb $(MOOREA_SETUP) flow/moorea_mrs/pdn.tcl
	$(call moorea_stage,pdn,$<)

$(MOOREA)/5_place.odb: $(MOOREA)/4_pdn.odb $(MOOREA_SETUP) flow/moorea_mrs/place.tcl flow/moorea_mrs/scan.tcl
	$(call moorea_stage,place,$<)

$(MOOREA)/5_cts.odb: $(MOOREA)/5_place.odb $(MOOREA_SETUP) flow/moorea_mrs/clock.tcl flow/moorea_mrs/clock_report.tcl
	$(call moorea_stage,clock,$<)

$(MOOREA)/5_route.odb: $(MOOREA)/5_cts.odb $(MOOREA_SETUP) flow/moorea_mrs/route.tcl flow/moorea_mrs/clock_report.tcl
	$(call moorea_stage,route,$<)

$(MOOREA)/6_final.odb: $(MOOREA)/5_route.odb $(MOOREA_SETUP) flow/moorea_mrs/final.tcl flow/moorea_mrs/clock_report.tcl
	$(call moorea_stage,final,$<)

# The tiles are streamed from their own GDS once it exists, else as their abstracts. A stamp
# of it stands in for the file, which the tile's flow builds.
MOOREA_TILE_GDS ?= build/mrs_tile/6_final.gds
$(MOOREA)/stamps/tile_gds: FORCE
	@mkdir -p $(@D)
	@if test -s $(MOOREA_TILE_GDS); then sha256sum $(MOOREA_TILE_GDS); else echo "no tile GDS"; fi > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MOOREA)/6_final.gds: $(MOOREA)/6_final.odb $(MOOREA)/stamps/views $(MOOREA)/stamps/tile_gds flow/moorea_mrs/gds.py
	taskset -c $(MOOREA_CPUS) $(PYTHON_EXE) flow/moorea_mrs/gds.py $(MOOREA)/6_final.def $(MOOREA_TILE_LEF) \
	  $(MOOREA_TILE_GDS) $@ > $(MOOREA)/logs/gds.log 2>&1 || { cat $(MOOREA)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(MOOREA)/logs/gds.log

# the pictures are drawn by the GUI off screen
$(MOOREA)/reports/%_die.png: $(MOOREA)/%.odb flow/moorea_mrs/images.tcl
	rm -f $(MOOREA)/reports/$*_die.png $(MOOREA)/reports/$*_strip.png
	$(call moorea_stage,images,$<,QT_QPA_PLATFORM=offscreen,-gui)
	@test -s $(MOOREA)/reports/$*_die.png && test -s $(MOOREA)/reports/$*_strip.png

moorea_mrs-clean:
	rm -rf $(MOOREA)
