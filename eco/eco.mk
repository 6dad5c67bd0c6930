# Release 1.2: the functional change made as an ECO on release 1.1. The patches in eco/ are applied to a
# copy of the frozen RTL and testbench under build/eco, and the committed rtl/ and tb/ stay as released.
ECO := build/eco
ECO_RTL := $(ECO)/rtl/mrs_pkg.sv $(filter-out $(ECO)/rtl/mrs_pkg.sv,$(sort $(patsubst rtl/%,$(ECO)/rtl/%,$(wildcard rtl/*.sv)) $(ECO)/rtl/mrs_core_status.sv))
ECO_PATCHES := eco/rtl.patch eco/verdict.patch $(wildcard eco/tb.patch)

.PHONY: eco-source eco-bench eco-bench-one

eco-source: $(ECO)/source.done

$(ECO)/stamps/source: $(ECO_PATCHES) $(wildcard rtl/*.sv) tb/moorea_mrs_tb.sv FORCE
	$(call stamp,source)
$(ECO)/source.done: $(ECO)/stamps/source
	rm -rf $(ECO)/rtl $(ECO)/tb $@
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the patched bench on the patched RTL, each run as make bench runs it
ECO_TB_BUILD := $(ECO)/tb_build
ECO_TB_BIN := $(ECO_TB_BUILD)/bench/Vmoorea_mrs_tb
ECO_TB_RUNS = $(shell python3 -c 'import json; print(" ".join(p.split("=",1)[1].split()[0] for p in json.load(open("designs/moorea_mrs_eco.json"))["bench"]["plusargs"]))')

$(ECO_TB_BIN): $(ECO)/source.done $(TB_MODELS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --top-module moorea_mrs_tb --Mdir $(@D) -o $(@F) $(TB_MODELS) $(ECO_RTL) $(ECO)/tb/moorea_mrs_tb.sv \
		> $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

eco-bench: $(ECO_TB_BIN)
	@mkdir -p $(TB_BUILD)/runs
	@passed=0; failed=0; \
	for run in $(ECO_TB_RUNS); do \
	  if $(call tb_run,$(ECO_TB_BIN),eco_$$run,+test=$$run); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

eco-bench-one: $(ECO_TB_BIN)
	@mkdir -p $(TB_BUILD)/runs
	@$(call tb_run,$(ECO_TB_BIN),eco_$(RUN),+test=$(RUN))

# the patched files come from the copy
$(ECO_RTL) $(ECO)/tb/moorea_mrs_tb.sv: $(ECO)/source.done ;

# Synthesis of the patched RTL by the frozen synthesis script, the tiles again as black boxes
ECO_TOP := build/moorea_mrs_eco
ECO_TOP_RTL := $(filter-out $(ECO)/rtl/mrs_tile.sv,$(ECO_RTL))

$(ECO_TOP)/stamps/1_synth: $(ECO_TOP_RTL) $(MOOREA_TILE_RTL) flow/moorea_mrs/synth.tcl flow/common/synth.tcl FORCE
	$(call stamp,period $(MOOREA_PERIOD_PS))
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/stamps/1_synth
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	env FLOW_TOP=moorea_mrs FLOW_RTL="$(ECO_TOP_RTL)" FLOW_TILE_RTL="$(MOOREA_TILE_RTL)" \
	  FLOW_NETLIST=$@ FLOW_REPORTS=$(ECO_TOP)/reports FLOW_PERIOD_PS=$(MOOREA_PERIOD_PS) \
	  taskset -c $(MOOREA_CPUS) yosys -q -l $(ECO_TOP)/logs/synth.log -c flow/moorea_mrs/synth.tcl \
	  || { rm -f $@; exit 1; }

.PHONY: moorea_mrs_eco-synth
moorea_mrs_eco-synth: $(ECO_TOP)/1_synth.v

# The plan: the cells to add, from the difference of the two syntheses
ECO_LIBERTY := $(foreach vt,LVT RVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

$(ECO_TOP)/stamps/plan: $(MOOREA)/1_synth.v $(ECO_TOP)/1_synth.v eco/plan.py FORCE
	$(call stamp,plan)
$(ECO_TOP)/plan/plan.tcl: $(ECO_TOP)/stamps/plan
	@mkdir -p $(@D)
	python3 eco/plan.py $(MOOREA)/1_synth.v $(ECO_TOP)/1_synth.v $@ $(ECO_TOP)/plan/plan.txt $(ECO_LIBERTY) \
	  || { rm -f $@; exit 1; }

# The ECO stage on the routed database of release 1.1: the plan's cells placed and repaired, then the
# nets that they create or touch routed again
ECO_SETUP := $(MOOREA_SETUP) flow/moorea_mrs/scan.tcl

# On the layout of the verdict fix the router reached no violation at its 16th iteration.
ECO_ROUTE_ITERATIONS ?= 20
$(ECO_TOP)/stamps/5_eco_place: $(MOOREA)/6_final.odb $(ECO_TOP)/plan/plan.tcl $(ECO_SETUP) eco/eco.tcl FORCE
	$(call stamp,threads $(MOOREA_THREADS))
$(ECO_TOP)/5_eco_place.odb: $(ECO_TOP)/stamps/5_eco_place
	$(call eco_stage,eco,$(MOOREA)/6_final.odb,ECO_PLAN=$(ECO_TOP)/plan/plan.tcl,,eco/eco.tcl)

$(ECO_TOP)/stamps/5_eco_1: $(ECO_TOP)/5_eco_place.odb $(MOOREA_SETUP) eco/route.tcl eco/hold.tcl FORCE
	$(call stamp,threads $(MOOREA_THREADS) iterations $(ECO_ROUTE_ITERATIONS))
$(ECO_TOP)/5_eco_1.odb: $(ECO_TOP)/stamps/5_eco_1
	$(call eco_stage,eco_route_1,$(ECO_TOP)/5_eco_place.odb,ECO_START=$(MOOREA)/6_final.odb \
	  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_OUTPUT=$@ ECO_MARKERS=$(ECO_TOP)/reports/eco_check_drc_1.rpt,,eco/route.tcl)

# The rules checked again in a session of their own, for the record: the check in the routing session reads
# the router's copy of the design and misses corner spacing against the held nets.
$(ECO_TOP)/stamps/eco_check: $(ECO_TOP)/5_eco_1.odb $(MOOREA_SETUP) eco/check.tcl eco/hold.tcl FORCE
	$(call stamp,threads $(MOOREA_THREADS))
$(ECO_TOP)/reports/eco_markers.rpt: $(ECO_TOP)/stamps/eco_check
	$(call eco_stage,eco_check,$(ECO_TOP)/5_eco_1.odb,ECO_MARKERS=$@,,eco/check.tcl)

$(ECO_TOP)/5_eco.odb: $(ECO_TOP)/5_eco_1.odb $(ECO_TOP)/reports/eco_markers.rpt
	cp $< $@

.PHONY: moorea_mrs_eco-plan moorea_mrs_eco-place moorea_mrs_eco-eco
moorea_mrs_eco-plan: $(ECO_TOP)/plan/plan.tcl
moorea_mrs_eco-place: $(ECO_TOP)/5_eco_place.odb
moorea_mrs_eco-eco: $(ECO_TOP)/5_eco.odb
include eco/formal/formal.mk

# one openroad stage of the ECO'd unit, on pinned cores, with its log and run time
define eco_stage
	@mkdir -p $(ECO_TOP)/logs
	@echo "moorea_mrs_eco $(1)"
	@start=$$(date +%s); \
	if ! env FLOW_BUILD=$(ECO_TOP) FLOW_INPUT=$(2) FLOW_THREADS=$(MOOREA_THREADS) FLOW_SDC=$(MOOREA_SDC) \
	    FLOW_TILE_LEF=$(MOOREA_TILE_LEF) FLOW_TILE_LIB_SLOW=$(MOOREA_TILE_LIB_SLOW) \
	    FLOW_TILE_LIB_FAST=$(MOOREA_TILE_LIB_FAST) FLOW_TILE_CLOCK=$(MOOREA_TILE_CLOCK) $(3) taskset -c $(MOOREA_CPUS) \
	    openroad -no_init -no_splash -threads $(MOOREA_THREADS) $(4) -exit $(5) \
	    > $(ECO_TOP)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(ECO_TOP)/logs/$(1).log; rm -f $@; exit 1; fi; \
	echo "run time $$(( $$(date +%s) - start )) s" | tee -a $(ECO_TOP)/logs/$(1).log
endef

# the release flow's final stage on the ECO database: fill, checks, netlist, parasitics, reports
$(ECO_TOP)/stamps/6_final: $(ECO_TOP)/5_eco.odb $(MOOREA_SETUP) flow/moorea_mrs/final.tcl flow/moorea_mrs/clock_report.tcl FORCE
	$(call stamp,threads $(MOOREA_THREADS))
$(ECO_TOP)/6_final.odb: $(ECO_TOP)/stamps/6_final
	$(call eco_stage,final,$(ECO_TOP)/5_eco.odb,,,flow/moorea_mrs/final.tcl)
$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef: $(ECO_TOP)/6_final.odb ;

$(ECO_TOP)/stamps/gds: $(ECO_TOP)/6_final.odb $(MOOREA)/stamps/views $(MOOREA)/stamps/tile_gds flow/moorea_mrs/gds.py FORCE
	$(call stamp,gds)
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/stamps/gds
	taskset -c $(MOOREA_CPUS) $(PYTHON_EXE) flow/moorea_mrs/gds.py $(ECO_TOP)/6_final.def $(MOOREA_TILE_LEF) \
	  $(MOOREA_TILE_GDS) $@ > $(ECO_TOP)/logs/gds.log 2>&1 || { cat $(ECO_TOP)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_TOP)/logs/gds.log

# pictures: the release flow's two, and the strip with the ECO's cells marked
$(ECO_TOP)/stamps/images: $(ECO_TOP)/6_final.odb flow/moorea_mrs/images.tcl eco/images.tcl FORCE
	$(call stamp,images)
$(ECO_TOP)/reports/6_final_eco.png: $(ECO_TOP)/stamps/images
	rm -f $(ECO_TOP)/reports/6_final_die.png $(ECO_TOP)/reports/6_final_strip.png $@
	$(call eco_stage,images,$(ECO_TOP)/6_final.odb,QT_QPA_PLATFORM=offscreen,-gui,flow/moorea_mrs/images.tcl)
	$(call eco_stage,images_eco,$(ECO_TOP)/6_final.odb,QT_QPA_PLATFORM=offscreen ECO_START=$(MOOREA)/6_final.odb,-gui,eco/images.tcl)
	@test -s $(ECO_TOP)/reports/6_final_die.png && test -s $(ECO_TOP)/reports/6_final_strip.png && test -s $@

.PHONY: moorea_mrs_eco-final moorea_mrs_eco-gds moorea_mrs_eco-images
moorea_mrs_eco-final: $(ECO_TOP)/6_final.odb
moorea_mrs_eco-gds: $(ECO_TOP)/6_final.gds
moorea_mrs_eco-images: $(ECO_TOP)/reports/6_final_eco.png

# hand-off views of the ECO'd unit, as the release flow writes them
ECO_HANDOFF := $(ECO_TOP)/handoff

.PHONY: moorea_mrs_eco-handoff
moorea_mrs_eco-handoff: $(ECO_HANDOFF)/moorea_mrs.gds $(ECO_HANDOFF)/moorea_mrs.lef \
  $(ECO_HANDOFF)/moorea_mrs.v $(ECO_HANDOFF)/moorea_mrs.spef \
  $(foreach corner,$(MOOREA_CORNERS),$(ECO_HANDOFF)/moorea_mrs_$(corner).lib) \
  $(foreach mode,func shift,$(ECO_HANDOFF)/moorea_mrs_$(mode).sdc $(ECO_HANDOFF)/moorea_mrs_$(mode)_budgets.csv)

$(ECO_TOP)/stamps/handoff: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.spef $(MOOREA_TILE_LIB_TYPICAL) \
    $(MOOREA_SETUP) flow/moorea_mrs/views.tcl flow/moorea_mrs/abstract.tcl flow/moorea_mrs/sdc.tcl \
    constraints/moorea_mrs_shift.sdc FORCE
	$(call stamp,handoff)

$(ECO_HANDOFF)/moorea_mrs_%.lib: $(ECO_TOP)/stamps/handoff
	@mkdir -p $(@D)
	$(call eco_stage,views_$*,$(ECO_TOP)/6_final.odb,FLOW_CORNERS=$* FLOW_VIEWS=$(ECO_HANDOFF) \
	  FLOW_SPEF_INPUT=$(ECO_TOP)/6_final.spef FLOW_TILE_LIB=$(call moorea_tile_lib,$*),,flow/moorea_mrs/views.tcl)

$(ECO_HANDOFF)/moorea_mrs.lef $(ECO_HANDOFF)/moorea_mrs.v &: $(ECO_TOP)/stamps/handoff
	@mkdir -p $(@D)
	$(call eco_stage,abstract,$(ECO_TOP)/6_final.odb,FLOW_VIEWS=$(ECO_HANDOFF),,flow/moorea_mrs/abstract.tcl)

$(ECO_HANDOFF)/moorea_mrs_%.sdc: $(ECO_TOP)/stamps/handoff
	@mkdir -p $(@D)
	$(call eco_stage,sdc_$*,$(ECO_TOP)/6_final.odb,FLOW_MODE=$* FLOW_SPEF_INPUT=$(ECO_TOP)/6_final.spef \
	  FLOW_SDC_OUTPUT=$@,,flow/moorea_mrs/sdc.tcl)

$(ECO_HANDOFF)/moorea_mrs.spef: $(ECO_TOP)/stamps/handoff
	@mkdir -p $(@D)
	cp $(ECO_TOP)/6_final.spef $@

$(ECO_HANDOFF)/moorea_mrs.gds: $(ECO_TOP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/moorea_mrs_%_budgets.csv: $(ECO_HANDOFF)/moorea_mrs.v $(ECO_HANDOFF)/moorea_mrs.spef \
    constraints/moorea_mrs_%.sdc $(MOOREA_TILE_LEF) $(MOOREA_TILE_LIB_SLOW) /opt/signoff/sdc.tcl \
    flow/common/platform.tcl scripts/port_budgets.tcl
	@mkdir -p $(ECO_TOP)/logs
	@echo "moorea_mrs_eco budgets_$*"
	@log=$(ECO_TOP)/logs/budgets_$*.log; \
	if ! env FLOW_TOP=moorea_mrs FLOW_MODE=$* FLOW_CORNERS=slow FLOW_THREADS=$(MOOREA_THREADS) \
	    FLOW_INPUT=$(ECO_HANDOFF)/moorea_mrs.v FLOW_SPEF_INPUT=$(ECO_HANDOFF)/moorea_mrs.spef \
	    FLOW_SDC=constraints/moorea_mrs_$*.sdc FLOW_TILE_LEF=$(MOOREA_TILE_LEF) FLOW_TILE_LIB=$(MOOREA_TILE_LIB_SLOW) \
	    FLOW_BUDGETS=$@ taskset -c $(MOOREA_CPUS) openroad -no_init -no_splash -threads $(MOOREA_THREADS) \
	    -exit scripts/port_budgets.tcl > $$log 2>&1; then tail -n 30 $$log; rm -f $@; exit 1; fi; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $$log; then rm -f $@; exit 1; fi; \
	tail -n 1 $$log

# the project's own scripts on the ECO'd unit: its sign-off files, its database and its RTL
ECO_SIGNOFF := build/signoff/moorea_mrs_eco
.PHONY: eco-own-checks
eco-own-checks: $(ECO)/source.done
	$(MAKE) --no-print-directory own-checks SCRIPTS_TOP_SIGNOFF=$(ECO_SIGNOFF) SCRIPTS_TOP_ODB=$(ECO_TOP)/6_final.odb \
	  SCRIPTS_RTL="$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/moorea_mrs_eco.json"))["files"]))')"
include eco/verdict/verdict.mk
