FLOW_THREADS ?= 8
export FLOW_THREADS
export FLOW_HOME
OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)
PYTHON_EXE ?= python3

.PHONY: FORCE flow mrs_tile-synth mrs_tile-floorplan mrs_tile-place mrs_tile-clock mrs_tile-grt \
  mrs_tile-route mrs_tile-eco mrs_tile-final mrs_tile-gds mrs_tile-lanes \
  mrs_tile-early mrs_tile-views mrs_tile-handoff check-floorplan check-floorplan-selftest

flow: mrs_tile-place

# A stage runs again when the content of its inputs changes, not their dates: its stamp holds
# the inputs' hashes and its settings, and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One tool run a stage, with its log and run time. A constraint that matches nothing only
# warns in OpenSTA, so the log is searched for it.
define run_stage
	@mkdir -p $(dir $(2)) $(dir $(2))logs $(dir $(2))reports
	@echo "$(notdir $(2))"
	@log=$(dir $(2))logs/$(basename $(notdir $(2))).log; start=$$(date +%s); \
	if ! $(1) > $$log 2>&1; then tail -n 30 $$log; rm -f $(2); exit 1; fi; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $$log; then rm -f $(2); exit 1; fi; \
	echo "run time $$(( $$(date +%s) - start )) s at $(FLOW_THREADS) threads" | tee -a $$log
endef

# mrs_tile
TILE := build/mrs_tile
TILE_PERIOD_PS := 889
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mrs_tile.json"))["files"]))')
TILE_SETUP := flow/common/platform.tcl flow/common/scan.tcl flow/common/reports.tcl \
  flow/mrs_tile/setup.tcl constraints/mrs_tile_func.sdc /opt/signoff/sdc.tcl

mrs_tile-synth: $(TILE)/1_synth.v
mrs_tile-floorplan: $(TILE)/2_floorplan.odb
mrs_tile-place: $(TILE)/3_place.odb
mrs_tile-clock: $(TILE)/4_cts.odb
mrs_tile-grt: $(TILE)/5_1_grt.odb
mrs_tile-route: $(TILE)/5_2_route.odb
mrs_tile-eco: $(TILE)/5_3_eco.odb
mrs_tile-final: $(TILE)/6_final.odb
mrs_tile-gds: $(TILE)/6_final.gds $(TILE)/reports/6_final.png

$(TILE)/stamps/1_synth: $(TILE_RTL) flow/common/synth.tcl FORCE
	$(call stamp,period $(TILE_PERIOD_PS))
$(TILE)/1_synth.v: $(TILE)/stamps/1_synth
	$(call run_stage,env FLOW_TOP=mrs_tile FLOW_RTL="$(TILE_RTL)" FLOW_NETLIST=$@ \
	  FLOW_REPORTS=$(TILE)/reports FLOW_PERIOD_PS=$(TILE_PERIOD_PS) yosys -c flow/common/synth.tcl,$@)

$(TILE)/stamps/2_floorplan: $(TILE)/1_synth.v $(TILE_SETUP) flow/mrs_tile/floorplan.tcl \
    flow/mrs_tile/pdn.tcl flow/mrs_tile/pins.tcl FORCE
	$(call stamp,threads $(FLOW_THREADS))
$(TILE)/2_floorplan.odb: $(TILE)/stamps/2_floorplan
	$(call run_stage,env FLOW_BUILD=$(TILE) FLOW_INPUT=$(TILE)/1_synth.v \
	  $(OPENROAD) flow/mrs_tile/floorplan.tcl,$@)

$(TILE)/stamps/3_place: $(TILE)/2_floorplan.odb $(TILE_SETUP) flow/mrs_tile/place.tcl \
    flow/mrs_tile/scan.tcl flow/common/layout_image.py FORCE
	$(call stamp,threads $(FLOW_THREADS))
$(TILE)/3_place.odb: $(TILE)/stamps/3_place
	$(call run_stage,env FLOW_BUILD=$(TILE) FLOW_INPUT=$(TILE)/2_floorplan.odb \
	  $(OPENROAD) flow/mrs_tile/place.tcl,$@)
	$(PYTHON_EXE) flow/common/layout_image.py $(TILE)/3_place.def $(TILE)/reports/3_place.png

$(TILE)/stamps/4_cts: $(TILE)/3_place.odb $(TILE_SETUP) flow/mrs_tile/clock.tcl FORCE
	$(call stamp,threads $(FLOW_THREADS))
$(TILE)/4_cts.odb: $(TILE)/stamps/4_cts
	$(call run_stage,env FLOW_BUILD=$(TILE) FLOW_INPUT=$(TILE)/3_place.odb \
	  $(OPENROAD) flow/mrs_tile/clock.tcl,$@)

$(TILE)/stamps/5_1_grt: $(TILE)/4_cts.odb $(TILE_SETUP) flow/mrs_tile/global_route.tcl FORCE
	$(call stamp,threads $(FLOW_THREADS))
$(TILE)/5_1_grt.odb: $(TILE)/stamps/5_1_grt
	$(call run_stage,env FLOW_BUILD=$(TILE) FLOW_INPUT=$(TILE)/4_cts.odb \
	  $(OPENROAD) flow/mrs_tile/global_route.tcl,$@)

$(TILE)/stamps/5_2_route: $(TILE)/5_1_grt.odb $(TILE_SETUP) flow/mrs_tile/detail_route.tcl FORCE
	$(call stamp,threads $(FLOW_THREADS))
$(TILE)/5_2_route.odb: $(TILE)/stamps/5_2_route
	$(call run_stage,env FLOW_BUILD=$(TILE) FLOW_INPUT=$(TILE)/5_1_grt.odb \
	  $(OPENROAD) flow/mrs_tile/detail_route.tcl,$@)

# last fixes on the routed tile; it passes the database on unchanged when timing is met
$(TILE)/stamps/5_3_eco: $(TILE)/5_2_route.odb $(TILE_SETUP) flow/mrs_tile/eco.tcl FORCE
	$(call stamp,threads $(FLOW_THREADS))
$(TILE)/5_3_eco.odb: $(TILE)/stamps/5_3_eco
	$(call run_stage,env FLOW_BUILD=$(TILE) FLOW_INPUT=$(TILE)/5_2_route.odb \
	  $(OPENROAD) flow/mrs_tile/eco.tcl,$@)

$(TILE)/stamps/6_final: $(TILE)/5_3_eco.odb $(TILE_SETUP) flow/mrs_tile/final.tcl FORCE
	$(call stamp,threads $(FLOW_THREADS))
$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.spef &: $(TILE)/stamps/6_final
	$(call run_stage,env FLOW_BUILD=$(TILE) FLOW_INPUT=$(TILE)/5_3_eco.odb \
	  $(OPENROAD) flow/mrs_tile/final.tcl,$(TILE)/6_final.odb)

# the GDS from the final DEF, with the kit's cell layouts as instances
$(TILE)/6_final.gds: $(TILE)/6_final.def flow/common/gds.py
	$(call run_stage,$(PYTHON_EXE) flow/common/gds.py $(TILE)/6_final.def $@ mrs_tile,$@)

$(TILE)/reports/6_final.png: $(TILE)/6_final.def flow/common/layout_image.py
	$(PYTHON_EXE) flow/common/layout_image.py $< $@

# the picture of the routed tile that the run record shows
runs/mrs_tile_layout.png: $(TILE)/reports/6_final.png
	cp $< $@

# Views of one stage: timing models, each corner in a session of its own, the abstract with the
# netlist, and once routed the extracted parasitics. $(1) is the folder, $(2) the stage.
define tile_views
$(1)/stamps/views: $(TILE)/$(2).odb flow/common/platform.tcl constraints/mrs_tile_func.sdc \
    /opt/signoff/sdc.tcl flow/mrs_tile/views.tcl flow/mrs_tile/abstract.tcl FORCE
	$$(call stamp,stage $(2))
$(1)/mrs_tile_%.lib $(1)/mrs_tile_%.spef: $(1)/stamps/views
	$$(call run_stage,env FLOW_CORNERS=$$* FLOW_VIEWS=$(1) FLOW_VIEW_STAGE=$(2) FLOW_SPEF=$(1)/mrs_tile_$$*.spef \
	  FLOW_INPUT=$(TILE)/$(2).odb $$(OPENROAD) flow/mrs_tile/views.tcl,$(1)/mrs_tile_$$*.lib)
$(1)/mrs_tile.lef $(1)/mrs_tile.v &: $(1)/stamps/views
	$$(call run_stage,env FLOW_VIEWS=$(1) FLOW_VIEW_STAGE=$(2) \
	  FLOW_INPUT=$(TILE)/$(2).odb $$(OPENROAD) flow/mrs_tile/abstract.tcl,$(1)/mrs_tile.lef)
endef

# An early set for the top comes from VIEW_STAGE=4_cts, and says so in its logs.
VIEW_STAGE ?= 6_final
TILE_CORNERS := slow typical fast
$(eval $(call tile_views,$(TILE)/views,$(VIEW_STAGE)))

mrs_tile-views: $(TILE)/views/mrs_tile.lef $(TILE)/views/mrs_tile.v \
  $(foreach corner,$(TILE_CORNERS),$(TILE)/views/mrs_tile_$(corner).lib)

# hand-off from the final database: the views above with SPEF, the constraints of each mode and the GDS
TILE_HANDOFF := $(TILE)/handoff
$(eval $(call tile_views,$(TILE_HANDOFF),6_final))

$(TILE_HANDOFF)/mrs_tile_%.sdc: $(TILE)/6_final.odb $(TILE)/6_final.spef constraints/mrs_tile_%.sdc \
    /opt/signoff/sdc.tcl flow/common/platform.tcl flow/mrs_tile/sdc.tcl
	$(call run_stage,env FLOW_MODE=$* FLOW_INPUT=$(TILE)/6_final.odb FLOW_SPEF_INPUT=$(TILE)/6_final.spef \
	  FLOW_SDC_OUTPUT=$@ FLOW_VIEW_STAGE=6_final $(OPENROAD) flow/mrs_tile/sdc.tcl,$@)

$(TILE_HANDOFF)/mrs_tile.gds: $(TILE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# the registers' clock latency after the clock pin, which the top's tree balances against
$(TILE_HANDOFF)/mrs_tile_clock.rpt: $(TILE)/6_final.odb
	@mkdir -p $(@D)
	cp $(TILE)/reports/6_final_clock.rpt $@

# the port budgets of each mode, read from the constraints on the hand-off netlist
$(TILE_HANDOFF)/mrs_tile_%_budgets.csv: $(TILE_HANDOFF)/mrs_tile.v $(TILE_HANDOFF)/mrs_tile_slow.spef \
    constraints/mrs_tile_%.sdc /opt/signoff/sdc.tcl flow/common/platform.tcl scripts/port_budgets.tcl
	$(call run_stage,env FLOW_TOP=mrs_tile FLOW_MODE=$* FLOW_CORNERS=slow FLOW_INPUT=$(TILE_HANDOFF)/mrs_tile.v \
	  FLOW_SPEF_INPUT=$(TILE_HANDOFF)/mrs_tile_slow.spef FLOW_SDC=constraints/mrs_tile_$*.sdc FLOW_BUDGETS=$@ \
	  $(OPENROAD) scripts/port_budgets.tcl,$@)

mrs_tile-handoff: $(TILE_HANDOFF)/mrs_tile.lef $(TILE_HANDOFF)/mrs_tile.v $(TILE_HANDOFF)/mrs_tile.gds \
  $(TILE_HANDOFF)/mrs_tile_clock.rpt \
  $(foreach corner,$(TILE_CORNERS),$(TILE_HANDOFF)/mrs_tile_$(corner).lib $(TILE_HANDOFF)/mrs_tile_$(corner).spef) \
  $(foreach mode,func shift,$(TILE_HANDOFF)/mrs_tile_$(mode).sdc $(TILE_HANDOFF)/mrs_tile_$(mode)_budgets.csv)

# LANES trial: the tile synthesized from a copy of the package with LANES set
mrs_tile-lanes:
	@case "$(LANES)" in 1|2) ;; *) echo "give LANES=1 or LANES=2"; exit 1;; esac
	@$(MAKE) --no-print-directory $(TILE)/lanes$(LANES)/1_synth.v
	@grep -E '^(cells|flops)' $(TILE)/lanes$(LANES)/reports/synth_stat.txt

.PRECIOUS: $(TILE)/lanes%/mrs_pkg.sv $(TILE)/lanes%/stamps/1_synth

$(TILE)/lanes%/mrs_pkg.sv: rtl/mrs_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int LANES = )[0-9]+;/\1$*;/' $< > $@
	@grep -q 'localparam int LANES = $*;' $@

$(TILE)/lanes%/stamps/1_synth: $(TILE)/lanes%/mrs_pkg.sv $(filter-out rtl/mrs_pkg.sv,$(TILE_RTL)) \
    flow/common/synth.tcl FORCE
	$(call stamp,period $(TILE_PERIOD_PS))
$(TILE)/lanes%/1_synth.v: $(TILE)/lanes%/stamps/1_synth
	$(call run_stage,env FLOW_TOP=mrs_tile \
	  FLOW_RTL="$(patsubst rtl/mrs_pkg.sv,$(TILE)/lanes$*/mrs_pkg.sv,$(TILE_RTL))" \
	  FLOW_NETLIST=$@ FLOW_REPORTS=$(TILE)/lanes$*/reports FLOW_PERIOD_PS=$(TILE_PERIOD_PS) \
	  yosys -c flow/common/synth.tcl,$@)

# floorplan and scan targets of the placed tile
check-floorplan: $(TILE)/3_place.odb
	FLOW_INPUT=$< $(OPENROAD) flow/check_floorplan.tcl

# the check must fail on a tile with one pin moved off its partner
check-floorplan-selftest: $(TILE)/3_place.odb
	@mkdir -p $(TILE)/selftest
	FLOW_INPUT=$< FLOW_OUTPUT=$(TILE)/selftest/moved_pin.odb $(OPENROAD) flow/check_floorplan_selftest.tcl
	@if FLOW_INPUT=$(TILE)/selftest/moved_pin.odb $(OPENROAD) flow/check_floorplan.tcl \
	    > $(TILE)/selftest/check.log 2>&1; then \
	  echo "check-floorplan passed a moved pin"; exit 1; fi
	@grep -q 'FAIL pins: n_fwd_data\[3\] ' $(TILE)/selftest/check.log \
	  || { cat $(TILE)/selftest/check.log; echo "check-floorplan failed for another reason"; exit 1; }
	@echo "check-floorplan fails on a moved pin, as it must"

mrs_tile-early: $(TILE)/3_place.odb
	signoff run signoff/mrs_tile.toml --early $< --out build/signoff-early/mrs_tile
