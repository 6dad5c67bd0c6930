SCRIPTS_BUILD := build/scripts
SCRIPTS_THREADS := 2
SCRIPTS_PENDING := $(SCRIPTS_BUILD)/pending.txt
SCRIPTS_OPENROAD := openroad -no_init -no_splash -threads $(SCRIPTS_THREADS) -exit
SCRIPTS_STA := sta -no_init -no_splash -threads $(SCRIPTS_THREADS) -exit
SCRIPTS_CHECK := SCRIPTS_PENDING=$(SCRIPTS_PENDING) scripts/check.sh
SCRIPTS_LOGS := $(SCRIPTS_BUILD)/logs

.PHONY: scripts-tile scripts-top scripts-selftest own-checks scripts-early-views

# Inputs: by default the final files that each level's sign-off run judged. SCRIPTS_STAGE=flow takes
# the flow's own final netlists and parasitics. SCRIPTS_STAGE=early takes the tile's clock-tree
# database and the top's, with netlists and parasitics estimated from placement, for work before
# routing. ASAP7 has one set of extraction rules, so one SPEF serves both corners in the flow.
SCRIPTS_STAGE ?= final
SCRIPTS_TILE_SIGNOFF ?= build/signoff/mrs_tile
SCRIPTS_TOP_SIGNOFF ?= build/signoff/moorea_mrs
ifeq ($(SCRIPTS_STAGE),flow)
SCRIPTS_TILE_NETLIST ?= build/mrs_tile/6_final.v
SCRIPTS_TOP_NETLIST ?= build/moorea_mrs/6_final.v
SCRIPTS_TILE_SPEF_SS ?= build/mrs_tile/6_final.spef
SCRIPTS_TILE_SPEF_FF ?= $(SCRIPTS_TILE_SPEF_SS)
SCRIPTS_TOP_SPEF_SS ?= build/moorea_mrs/6_final.spef
SCRIPTS_TOP_SPEF_FF ?= $(SCRIPTS_TOP_SPEF_SS)
endif
ifeq ($(SCRIPTS_STAGE),early)
SCRIPTS_TILE_ODB ?= build/mrs_tile/4_cts.odb
SCRIPTS_TOP_ODB ?= build/moorea_mrs/5_cts.odb
SCRIPTS_TILE_NETLIST ?= $(SCRIPTS_BUILD)/early/mrs_tile.v
SCRIPTS_TOP_NETLIST ?= $(SCRIPTS_BUILD)/early/moorea_mrs.v
SCRIPTS_TILE_SPEF_SS ?= $(SCRIPTS_BUILD)/early/mrs_tile.spef
SCRIPTS_TILE_SPEF_FF ?= $(SCRIPTS_TILE_SPEF_SS)
SCRIPTS_TOP_SPEF_SS ?= $(SCRIPTS_BUILD)/early/moorea_mrs.spef
SCRIPTS_TOP_SPEF_FF ?= $(SCRIPTS_TOP_SPEF_SS)
SCRIPTS_TILE_VIEWS := $(SCRIPTS_BUILD)/early/mrs_tile.spef
SCRIPTS_TOP_VIEWS := $(SCRIPTS_TILE_VIEWS) $(SCRIPTS_BUILD)/early/moorea_mrs.spef
endif
SCRIPTS_TILE_ODB ?= build/mrs_tile/6_final.odb
SCRIPTS_TOP_ODB ?= build/moorea_mrs/6_final.odb
SCRIPTS_TILE_NETLIST ?= $(SCRIPTS_TILE_SIGNOFF)/layout/final.v
SCRIPTS_TOP_NETLIST ?= $(SCRIPTS_TOP_SIGNOFF)/layout/final.v
SCRIPTS_TILE_SPEF_SS ?= $(SCRIPTS_TILE_SIGNOFF)/parasitics/SS.spef
SCRIPTS_TILE_SPEF_FF ?= $(SCRIPTS_TILE_SIGNOFF)/parasitics/FF.spef
SCRIPTS_TOP_SPEF_SS ?= $(SCRIPTS_TOP_SIGNOFF)/parasitics/SS.spef
SCRIPTS_TOP_SPEF_FF ?= $(SCRIPTS_TOP_SIGNOFF)/parasitics/FF.spef
SCRIPTS_TILE_FLOORPLAN ?= build/mrs_tile/2_floorplan.odb
SCRIPTS_TOP_SDC_func ?= constraints/moorea_mrs_func.sdc
SCRIPTS_TOP_SDC_shift ?= constraints/moorea_mrs_shift.sdc
SCRIPTS_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/moorea_mrs.json"))["files"]))')
SCRIPTS_BENCH_LOGS ?= $(wildcard build/signoff*/*/bench/run.*.log build/tb/runs/*.log)

# repair_timing -hold names each buffer it inserts hold<number>
SCRIPTS_HOLD_PATTERN ?= hold*

# kit Liberty of every flavour at one corner
SCRIPTS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
scripts_liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(SCRIPTS_LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))

# Shift sessions read the SEQ files without the clock gate's arc condition, which OpenSTA would take with
# scan_en held at 1 to disable the gate's clock (scripts/ungated_liberty.py).
SCRIPTS_UNGATED := $(SCRIPTS_BUILD)/liberty
scripts_liberty_shift = $(foreach file,$(call scripts_liberty,$(1)),\
  $(if $(findstring _SEQ_,$(file)),$(SCRIPTS_UNGATED)/$(notdir $(file)),$(file)))
$(SCRIPTS_UNGATED)/%.lib: $(SCRIPTS_LIB_DIR)/%.lib scripts/ungated_liberty.py
	@mkdir -p $(@D)
	python3 scripts/ungated_liberty.py $< $@

# runs each named check target and prints the count
define scripts_group
	@passed=0; failed=0; \
	for check in $(1); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

SCRIPTS_TILE_CHECKS := scripts-scan-shift-tile scripts-cell-mix-tile scripts-tile-utilization \
  scripts-latency-tile scripts-latency-return
SCRIPTS_TOP_CHECKS := scripts-four-state scripts-scan-shift-top scripts-flat-timing-SS-func scripts-flat-timing-FF-func \
  scripts-flat-timing-SS-shift scripts-flat-timing-FF-shift \
  scripts-stack-skew scripts-cell-mix-top scripts-channel-nets scripts-pin-order scripts-latency-total
SCRIPTS_SELFTESTS := selftest-scan-shift selftest-four-state selftest-flat-timing selftest-flat-timing-inside selftest-flat-timing-shift selftest-stack-skew \
  selftest-cell-mix selftest-tile-utilization selftest-channel-nets selftest-pin-order selftest-latency

.PHONY: $(SCRIPTS_TILE_CHECKS) $(SCRIPTS_TOP_CHECKS) $(SCRIPTS_SELFTESTS)

scripts-tile:
	$(call scripts_group,$(SCRIPTS_TILE_CHECKS),scripts-tile)

scripts-top:
	$(call scripts_group,$(SCRIPTS_TOP_CHECKS),scripts-top)

scripts-selftest:
	$(call scripts_group,$(SCRIPTS_SELFTESTS),scripts-selftest)

own-checks:
	$(call scripts_group,$(SCRIPTS_TILE_CHECKS) $(SCRIPTS_TOP_CHECKS) $(SCRIPTS_SELFTESTS),own-checks)

# early netlists and parasitics
scripts-early-views: $(SCRIPTS_BUILD)/early/mrs_tile.spef $(SCRIPTS_BUILD)/early/moorea_mrs.spef

define scripts_early_views
	@mkdir -p $(@D)
	FLOW_THREADS=$(SCRIPTS_THREADS) FLOW_CORNERS=slow SCRIPTS_ODB=$< SCRIPTS_SPEF=$@ \
	  SCRIPTS_NETLIST=$(@:.spef=.v) $(SCRIPTS_OPENROAD) scripts/early_views.tcl > $(@:.spef=.log) 2>&1 \
	  || { tail -5 $(@:.spef=.log); rm -f $@; exit 1; }
endef

$(SCRIPTS_BUILD)/early/mrs_tile.spef: build/mrs_tile/4_cts.odb scripts/early_views.tcl
	$(scripts_early_views)
$(SCRIPTS_BUILD)/early/moorea_mrs.spef: build/moorea_mrs/5_cts.odb scripts/early_views.tcl
	$(scripts_early_views)
$(SCRIPTS_BUILD)/early/%.v: $(SCRIPTS_BUILD)/early/%.spef ;

# simulation models of the kit's cells, from their Liberty function
SCRIPTS_MODELS := $(SCRIPTS_BUILD)/cells.v
$(SCRIPTS_MODELS): scripts/cell_models.tcl scripts/icg_model.v
	@mkdir -p $(@D)
	SCRIPTS_LIBERTY="$(call scripts_liberty,SS)" SCRIPTS_MODELS=$@ yosys -q -c scripts/cell_models.tcl \
	  > $(SCRIPTS_BUILD)/cells.log 2>&1 || { tail -5 $(SCRIPTS_BUILD)/cells.log; rm -f $@; exit 1; }

# scan shift
scripts_scan_shift = python3 scripts/scan_shift.py --models $(SCRIPTS_MODELS) \
  --threads $(SCRIPTS_THREADS)

scripts-scan-shift-tile: $(SCRIPTS_MODELS) $(SCRIPTS_TILE_VIEWS)
	@$(SCRIPTS_CHECK) scan_shift_tile $(SCRIPTS_LOGS)/scan_shift_tile.log $(scripts_scan_shift) \
	  --name scan_shift_tile --top mrs_tile --bench scripts/scan_shift_tile_tb.sv \
	  --netlist $(SCRIPTS_TILE_NETLIST) --ports s_scan_in,n_scan_out --chains 4 \
	  --build $(SCRIPTS_BUILD)/scan_shift/mrs_tile

scripts-scan-shift-top: $(SCRIPTS_MODELS) $(SCRIPTS_TOP_VIEWS)
	@$(SCRIPTS_CHECK) scan_shift_top $(SCRIPTS_LOGS)/scan_shift_top.log $(scripts_scan_shift) \
	  --name scan_shift_top --top moorea_mrs --bench scripts/scan_shift_top_tb.sv \
	  --netlist $(SCRIPTS_TOP_NETLIST) --netlist $(SCRIPTS_TILE_NETLIST) --ports scan_in,scan_out --chains 7 \
	  --build $(SCRIPTS_BUILD)/scan_shift/moorea_mrs

# four-state simulation of the rtl
scripts_four_state = scripts/four_state.sh $(2) $(1)

scripts-four-state:
	@$(SCRIPTS_CHECK) four_state $(SCRIPTS_LOGS)/four_state.log \
	  $(call scripts_four_state,$(SCRIPTS_RTL),$(SCRIPTS_BUILD)/four_state)

# flat timing of the stack, one corner and one mode a session: corner, output, top netlist, mode, tile netlist,
# and Liberty in place of the mode's own
scripts_flat_timing = env SCRIPTS_CORNER=$(1) SCRIPTS_MODE=$(4) \
  SCRIPTS_LIBERTY="$(or $(6),$(if $(filter shift,$(4)),$(call scripts_liberty_shift,$(1)),$(call scripts_liberty,$(1))))" \
  SCRIPTS_OUTPUT=$(2) SCRIPTS_TOP_NETLIST=$(3) SCRIPTS_TILE_NETLIST=$(or $(5),$(SCRIPTS_TILE_NETLIST)) \
  SCRIPTS_TOP_SPEF=$(SCRIPTS_TOP_SPEF_$(1)) SCRIPTS_TILE_SPEF=$(SCRIPTS_TILE_SPEF_$(1)) \
  SCRIPTS_SDC=$(SCRIPTS_TOP_SDC_$(4)) SCRIPTS_ARRIVALS=$(if $(filter SS-func,$(1)-$(4)),$(2)/arrivals.txt) \
  $(SCRIPTS_STA) scripts/flat_timing.tcl

SCRIPTS_FLAT_TIMING := $(foreach corner,SS FF,$(foreach mode,func shift,scripts-flat-timing-$(corner)-$(mode)))
$(SCRIPTS_FLAT_TIMING): scripts-flat-timing-%: $(SCRIPTS_TOP_VIEWS) \
  $(filter $(SCRIPTS_UNGATED)/%,$(call scripts_liberty_shift,SS) $(call scripts_liberty_shift,FF))
	@$(SCRIPTS_CHECK) flat_timing_$(subst -,_,$*) $(SCRIPTS_LOGS)/flat_timing_$*.log \
	  $(call scripts_flat_timing,$(word 1,$(subst -, ,$*)),$(SCRIPTS_BUILD)/flat_timing/$*,$(SCRIPTS_TOP_NETLIST),$(word 2,$(subst -, ,$*)))

# skew across the stack, from the slow corner's flat session
scripts-stack-skew:
	@$(SCRIPTS_CHECK) stack_skew $(SCRIPTS_LOGS)/stack_skew.log python3 scripts/stack_skew.py \
	  --arrivals $(SCRIPTS_BUILD)/flat_timing/SS-func/arrivals.txt --limit-ps 100

# hold buffers, SLVT share and utilization
scripts_cell_mix = env SCRIPTS_LEVEL=$(1) SCRIPTS_ODB=$(2) SCRIPTS_HOLD_PATTERN='$(SCRIPTS_HOLD_PATTERN)' \
  SCRIPTS_COUNTS=$(3) SCRIPTS_BLOCK_COUNTS=$(SCRIPTS_BUILD)/cell_mix/%s.txt $(SCRIPTS_OPENROAD) scripts/cell_mix.tcl

scripts-cell-mix-tile:
	@mkdir -p $(SCRIPTS_BUILD)/cell_mix
	@$(SCRIPTS_CHECK) cell_mix_tile $(SCRIPTS_LOGS)/cell_mix_tile.log \
	  $(call scripts_cell_mix,mrs_tile,$(SCRIPTS_TILE_ODB),$(SCRIPTS_BUILD)/cell_mix/mrs_tile.txt)

scripts-cell-mix-top:
	@mkdir -p $(SCRIPTS_BUILD)/cell_mix
	@$(SCRIPTS_CHECK) cell_mix_top $(SCRIPTS_LOGS)/cell_mix_top.log \
	  $(call scripts_cell_mix,moorea_mrs,$(SCRIPTS_TOP_ODB),$(SCRIPTS_BUILD)/cell_mix/moorea_mrs.txt)

# the outline is fixed from 60% at the floorplan
scripts-tile-utilization:
	@$(SCRIPTS_CHECK) tile_utilization $(SCRIPTS_LOGS)/tile_utilization.log env SCRIPTS_ODB=$(SCRIPTS_TILE_FLOORPLAN) \
	  SCRIPTS_UTILIZATION_PCT=60 $(SCRIPTS_OPENROAD) scripts/utilization.tcl

# tile-to-tile nets and pins of the top
scripts-channel-nets:
	@$(SCRIPTS_CHECK) channel_nets $(SCRIPTS_LOGS)/channel_nets.log env SCRIPTS_ODB=$(SCRIPTS_TOP_ODB) \
	  SCRIPTS_CHANNEL_MARGIN_UM=2 $(SCRIPTS_OPENROAD) scripts/channel_nets.tcl

scripts-pin-order:
	@$(SCRIPTS_CHECK) pin_order $(SCRIPTS_LOGS)/pin_order.log env SCRIPTS_ODB=$(SCRIPTS_TOP_ODB) \
	  $(SCRIPTS_OPENROAD) scripts/pin_order.tcl

# latency from the bench's FIGURE lines
scripts-latency-total:
	@$(SCRIPTS_CHECK) latency_total $(SCRIPTS_LOGS)/latency_total.log python3 scripts/latency.py \
	  --key latency_total --figure latency_cycles --max 470 $(SCRIPTS_BENCH_LOGS)

scripts-latency-tile:
	@$(SCRIPTS_CHECK) latency_tile $(SCRIPTS_LOGS)/latency_tile.log python3 scripts/latency.py \
	  --key latency_tile --figure tile_latency_cycles --max 26 $(SCRIPTS_BENCH_LOGS)

scripts-latency-return:
	@$(SCRIPTS_CHECK) latency_return $(SCRIPTS_LOGS)/latency_return.log python3 scripts/latency.py \
	  --key latency_return --figure tile_return_cycles --max 2 $(SCRIPTS_BENCH_LOGS)

# each check once on a deliberately bad input
SCRIPTS_BAD := $(SCRIPTS_BUILD)/selftest
SCRIPTS_EXPECT := scripts/expect_miss.sh

selftest-scan-shift: $(SCRIPTS_MODELS) $(SCRIPTS_TILE_VIEWS)
	@mkdir -p $(SCRIPTS_BAD)
	@python3 scripts/break_netlist.py $(SCRIPTS_TILE_NETLIST) $(SCRIPTS_BAD)/mrs_tile_cut_chain.v --scan-input 100
	@$(SCRIPTS_EXPECT) selftest_scan_shift $(SCRIPTS_BAD)/scan_shift.log 'chain [0-3] .*(never shows|corrupts|inverts)' \
	  $(scripts_scan_shift) --name scan_shift_tile --top mrs_tile --bench scripts/scan_shift_tile_tb.sv \
	  --netlist $(SCRIPTS_BAD)/mrs_tile_cut_chain.v --ports s_scan_in,n_scan_out --chains 4 \
	  --build $(SCRIPTS_BAD)/scan_shift

# the collector's out_valid keeps no reset in this copy
selftest-four-state:
	@rm -rf $(SCRIPTS_BAD)/rtl && mkdir -p $(SCRIPTS_BAD)/rtl && cp $(SCRIPTS_RTL) $(SCRIPTS_BAD)/rtl/
	@grep -c "^      out_valid <= 1'b0;$$" $(SCRIPTS_BAD)/rtl/mrs_collector.sv | grep -qx 1
	@sed -i "/^      out_valid <= 1'b0;$$/d" $(SCRIPTS_BAD)/rtl/mrs_collector.sv
	@$(SCRIPTS_EXPECT) selftest_four_state $(SCRIPTS_BAD)/four_state.log 'control output unknown' \
	  $(call scripts_four_state,$(addprefix $(SCRIPTS_BAD)/rtl/,$(notdir $(SCRIPTS_RTL))),$(SCRIPTS_BAD)/four_state)

# tile 2's clock arrives late through a chain of buffers, which breaks hold from tile 1 and the skew
$(SCRIPTS_BAD)/moorea_mrs_late_clock.v: $(SCRIPTS_TOP_NETLIST) scripts/break_netlist.py
	@mkdir -p $(@D)
	python3 scripts/break_netlist.py $< $@ --delay-clock u_tile_02 --stages 24

selftest-flat-timing: $(SCRIPTS_BAD)/moorea_mrs_late_clock.v
	@$(SCRIPTS_EXPECT) selftest_flat_timing $(SCRIPTS_BAD)/flat_timing.log 'u_tile_01 to u_tile_02 hold' \
	  $(call scripts_flat_timing,SS,$(SCRIPTS_BAD)/flat_timing,$<,func)

# inside every tile, one register of the multiply-add's pipeline takes its clock through a chain of buffers,
# which breaks hold into it from its neighbours in the tile and nowhere else
SCRIPTS_LATE_FLOP ?= g_lane[0].u_modmuladd.multiple_valid$$_SDFF_PN0_
$(SCRIPTS_BAD)/mrs_tile_late_flop.v: $(SCRIPTS_TILE_NETLIST) scripts/break_netlist.py
	@mkdir -p $(@D)
	python3 scripts/break_netlist.py $< $@ --delay-flop '$(SCRIPTS_LATE_FLOP)' --stages 12

selftest-flat-timing-inside: $(SCRIPTS_BAD)/mrs_tile_late_flop.v
	@$(SCRIPTS_EXPECT) selftest_flat_timing_inside $(SCRIPTS_BAD)/flat_timing_inside.log \
	  'every path hold -[0-9.]+ ps inside' \
	  $(call scripts_flat_timing,FF,$(SCRIPTS_BAD)/flat_timing_inside,$(SCRIPTS_TOP_NETLIST),func,$<)

# shift mode with the SEQ files as installed, whose clock gates pass no clock with scan_en held at 1
selftest-flat-timing-shift:
	@$(SCRIPTS_EXPECT) selftest_flat_timing_shift $(SCRIPTS_BAD)/flat_timing_shift.log \
	  '[0-9]+ unconstrained endpoints' \
	  $(call scripts_flat_timing,FF,$(SCRIPTS_BAD)/flat_timing_shift,$(SCRIPTS_TOP_NETLIST),shift,,$(call scripts_liberty,FF))

# the registers of the slow corner's flat session, all at 300 ps but tile 2's at 450 ps
selftest-stack-skew:
	@mkdir -p $(SCRIPTS_BAD)
	@awk '{ print $$1, ($$1 ~ /^u_tile_02\//) ? 450 : 300 }' $(SCRIPTS_BUILD)/flat_timing/SS-func/arrivals.txt \
	  > $(SCRIPTS_BAD)/arrivals.txt
	@$(SCRIPTS_EXPECT) selftest_stack_skew $(SCRIPTS_BAD)/stack_skew.log '150.0 ps .* at u_tile_02/.*limit 100 ps' \
	  python3 scripts/stack_skew.py --arrivals $(SCRIPTS_BAD)/arrivals.txt --limit-ps 100

# unplaced hold-named buffers of 10% of the area and SLVT inverters of 60% of the cells
scripts_bloat = env SCRIPTS_ODB=$(1) SCRIPTS_OUTPUT=$(2) SCRIPTS_AREA_SHARE=0.10 SCRIPTS_SLVT_SHARE=0.6 \
  SCRIPTS_HOLD_PREFIX=hold $(SCRIPTS_OPENROAD) scripts/selftest_bloat.tcl

selftest-cell-mix:
	@mkdir -p $(SCRIPTS_BAD)
	@$(call scripts_bloat,$(SCRIPTS_TILE_ODB),$(SCRIPTS_BAD)/mrs_tile_bloated.odb) > $(SCRIPTS_BAD)/bloat.log 2>&1 \
	  || { tail -3 $(SCRIPTS_BAD)/bloat.log; exit 1; }
	@$(SCRIPTS_EXPECT) selftest_cell_mix $(SCRIPTS_BAD)/cell_mix.log 'hold buffers .*; SLVT' \
	  $(call scripts_cell_mix,mrs_tile,$(SCRIPTS_BAD)/mrs_tile_bloated.odb,$(SCRIPTS_BAD)/cell_mix.txt)

selftest-tile-utilization:
	@mkdir -p $(SCRIPTS_BAD)
	@$(call scripts_bloat,$(SCRIPTS_TILE_FLOORPLAN),$(SCRIPTS_BAD)/floorplan_bloated.odb) \
	  > $(SCRIPTS_BAD)/bloat_floorplan.log 2>&1 || { tail -3 $(SCRIPTS_BAD)/bloat_floorplan.log; exit 1; }
	@$(SCRIPTS_EXPECT) selftest_tile_utilization $(SCRIPTS_BAD)/tile_utilization.log 'target 60' \
	  env SCRIPTS_ODB=$(SCRIPTS_BAD)/floorplan_bloated.odb SCRIPTS_UTILIZATION_PCT=60 \
	  $(SCRIPTS_OPENROAD) scripts/utilization.tcl

selftest-channel-nets:
	@mkdir -p $(SCRIPTS_BAD)
	@env SCRIPTS_ODB=$(SCRIPTS_TOP_ODB) SCRIPTS_OUTPUT=$(SCRIPTS_BAD)/moorea_mrs_buffer.odb SCRIPTS_DEFECT=buffer \
	  $(SCRIPTS_OPENROAD) scripts/selftest_top.tcl > $(SCRIPTS_BAD)/buffer.log 2>&1 \
	  || { tail -3 $(SCRIPTS_BAD)/buffer.log; exit 1; }
	@$(SCRIPTS_EXPECT) selftest_channel_nets $(SCRIPTS_BAD)/channel_nets.log 'selftest_channel_buffer' \
	  env SCRIPTS_ODB=$(SCRIPTS_BAD)/moorea_mrs_buffer.odb SCRIPTS_CHANNEL_MARGIN_UM=2 \
	  $(SCRIPTS_OPENROAD) scripts/channel_nets.tcl

selftest-pin-order:
	@mkdir -p $(SCRIPTS_BAD)
	@env SCRIPTS_ODB=$(SCRIPTS_TOP_ODB) SCRIPTS_OUTPUT=$(SCRIPTS_BAD)/moorea_mrs_swap.odb SCRIPTS_DEFECT=swap \
	  $(SCRIPTS_OPENROAD) scripts/selftest_top.tcl > $(SCRIPTS_BAD)/swap.log 2>&1 \
	  || { tail -3 $(SCRIPTS_BAD)/swap.log; exit 1; }
	@$(SCRIPTS_EXPECT) selftest_pin_order $(SCRIPTS_BAD)/pin_order.log 'south pin 0 is in_data\[1\]' \
	  env SCRIPTS_ODB=$(SCRIPTS_BAD)/moorea_mrs_swap.odb $(SCRIPTS_OPENROAD) scripts/pin_order.tcl

selftest-latency:
	@mkdir -p $(SCRIPTS_BAD)
	@printf 'FIGURE latency_cycles 408\nFIGURE latency_cycles 471\nBENCH PASS\n' > $(SCRIPTS_BAD)/latency.log
	@$(SCRIPTS_EXPECT) selftest_latency $(SCRIPTS_BAD)/latency_check.log 'latency_cycles 471, limit 470' \
	  python3 scripts/latency.py --key latency_total --figure latency_cycles --max 470 $(SCRIPTS_BAD)/latency.log

# power of each tile at its own activity
POWER_BUILD ?= $(SCRIPTS_BUILD)/power_tiles
POWER_THREADS ?= 4
POWER_PLUSARGS ?= +test=workload
POWER_TILE_NETLIST ?= $(SCRIPTS_TILE_SIGNOFF)/layout/final.v
POWER_TILE_ODB ?= $(SCRIPTS_TILE_SIGNOFF)/layout/final.odb
POWER_TILE_SPEF ?= $(SCRIPTS_TILE_SIGNOFF)/parasitics/TT.spef
POWER_SUMMARY ?= runs/power_tiles.txt
POWER_MIN_ANNOTATED_PCT ?= 95

scripts_power = python3 scripts/power_tiles.py --models $(or $(1),$(SCRIPTS_MODELS)) --bench-models $(TB_MODELS) \
  --design designs/moorea_mrs.json --bench $(TB_FILES) --plusargs '$(POWER_PLUSARGS)' --period-ns $(TB_PERIOD_NS) \
  --sdc constraints/mrs_tile_func.sdc --liberty "$(call scripts_liberty,TT)" --reference $(SCRIPTS_TILE_SIGNOFF)/power \
  --min-annotated-pct $(POWER_MIN_ANNOTATED_PCT) --build $(POWER_BUILD) --threads $(POWER_THREADS) \
  $(if $(POWER_RUN),--run '$(POWER_RUN)')

.PHONY: power-tiles power-cts selftest-power-tiles

power-tiles: $(SCRIPTS_MODELS)
	@mkdir -p $(POWER_BUILD)/final
	@set -o pipefail; $(scripts_power) --name power_tiles --netlist $(POWER_TILE_NETLIST) --odb $(POWER_TILE_ODB) \
	  --spef $(POWER_TILE_SPEF) --strip $(SCRIPTS_TOP_SIGNOFF)/power/instances.tsv --output $(POWER_BUILD)/final \
	  --summary $(POWER_SUMMARY) | tee $(POWER_BUILD)/final/power_tiles.log

# power at the clock-tree stage, with parasitics from placement
POWER_CTS_ODB ?= build/mrs_tile/4_cts.odb
POWER_CTS_TILES ?= u_tile_01
POWER_CTS_OUTPUT ?= $(POWER_BUILD)/cts/$(subst /,_,$(patsubst %/,%,$(dir $(POWER_CTS_ODB))))
POWER_CTS_SUMMARY ?= $(POWER_CTS_OUTPUT)/power_cts.txt

# The database is no prerequisite, because the flow's rule for it would run the clock stage again.
power-cts: $(SCRIPTS_MODELS)
	@test -f $(POWER_CTS_ODB) || { echo "MISS power_cts: $(POWER_CTS_ODB) does not exist"; exit 1; }
	@mkdir -p $(POWER_CTS_OUTPUT)
	@if [ ! $(POWER_CTS_OUTPUT)/mrs_tile.spef -nt $(POWER_CTS_ODB) ] || [ scripts/early_views.tcl -nt $(POWER_CTS_OUTPUT)/mrs_tile.spef ]; then \
	  FLOW_THREADS=$(SCRIPTS_THREADS) FLOW_CORNERS=typical SCRIPTS_ODB=$(POWER_CTS_ODB) \
	    SCRIPTS_SPEF=$(POWER_CTS_OUTPUT)/mrs_tile.spef SCRIPTS_NETLIST=$(POWER_CTS_OUTPUT)/mrs_tile.v \
	    $(SCRIPTS_OPENROAD) scripts/early_views.tcl > $(POWER_CTS_OUTPUT)/early_views.log 2>&1 \
	    || { tail -5 $(POWER_CTS_OUTPUT)/early_views.log; rm -f $(POWER_CTS_OUTPUT)/mrs_tile.spef; \
	         echo "MISS power_cts: no estimated views of $(POWER_CTS_ODB)"; exit 1; }; \
	fi
	@set -o pipefail; $(scripts_power) --name power_cts --netlist $(POWER_CTS_OUTPUT)/mrs_tile.v --odb $(POWER_CTS_ODB) \
	  --spef $(POWER_CTS_OUTPUT)/mrs_tile.spef --tiles $(POWER_CTS_TILES) --strip $(SCRIPTS_TOP_SIGNOFF)/power/instances.tsv \
	  --output $(POWER_CTS_OUTPUT) --summary $(POWER_CTS_SUMMARY) | tee $(POWER_CTS_OUTPUT)/power_cts.log

# A kit cell without a model, a database whose nets are named otherwise than the netlist's, and a window that
# ends after the run. The last two reuse the simulation that make power-tiles built.
POWER_SELFTESTS := selftest-power-tiles-model selftest-power-tiles-annotation selftest-power-tiles-window
.PHONY: $(POWER_SELFTESTS)

selftest-power-tiles:
	$(call scripts_group,$(POWER_SELFTESTS),selftest-power-tiles)

selftest-power-tiles-model: $(SCRIPTS_MODELS)
	@mkdir -p $(SCRIPTS_BAD)
	@awk '/^module INVx1_ASAP7_75t_R\(/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' $(SCRIPTS_MODELS) \
	  > $(SCRIPTS_BAD)/cells_without_inverter.v
	@$(SCRIPTS_EXPECT) selftest_power_tiles_model $(SCRIPTS_BAD)/power_tiles_model.log \
	  'no simulation model for INVx1_ASAP7_75t_R$$' \
	  $(call scripts_power,$(SCRIPTS_BAD)/cells_without_inverter.v) --name power_tiles --netlist $(POWER_TILE_NETLIST) \
	  --odb $(POWER_TILE_ODB) --spef $(POWER_TILE_SPEF) --output $(SCRIPTS_BAD)/power_tiles_model

selftest-power-tiles-annotation: $(SCRIPTS_MODELS)
	@mkdir -p $(SCRIPTS_BAD)
	@env SCRIPTS_ODB=$(POWER_TILE_ODB) SCRIPTS_OUTPUT=$(SCRIPTS_BAD)/mrs_tile_renamed.odb \
	  $(SCRIPTS_OPENROAD) scripts/selftest_power.tcl > $(SCRIPTS_BAD)/renamed.log 2>&1 \
	  || { tail -3 $(SCRIPTS_BAD)/renamed.log; exit 1; }
	@$(SCRIPTS_EXPECT) selftest_power_tiles_annotation $(SCRIPTS_BAD)/power_tiles_annotation.log \
	  'u_tile_01 has [0-9.]+% of its [0-9]+ pins annotated, below 95%' \
	  $(scripts_power) --name power_tiles --netlist $(POWER_TILE_NETLIST) --odb $(SCRIPTS_BAD)/mrs_tile_renamed.odb \
	  --spef $(POWER_TILE_SPEF) --tiles u_tile_01 --output $(SCRIPTS_BAD)/power_tiles_annotation

selftest-power-tiles-window: $(SCRIPTS_MODELS)
	@mkdir -p $(SCRIPTS_BAD)
	@$(SCRIPTS_EXPECT) selftest_power_tiles_window $(SCRIPTS_BAD)/power_tiles_window.log \
	  'u_tile_01: the run ended at [0-9.]+ ns, before the end of the window at 60000.0 ns' \
	  $(scripts_power) --name power_tiles --netlist $(POWER_TILE_NETLIST) --odb $(POWER_TILE_ODB) \
	  --spef $(POWER_TILE_SPEF) --window 22114.8:60000 --tiles u_tile_01 --output $(SCRIPTS_BAD)/power_tiles_window

# power by kind and by unit, from the per-instance table of a power run
SCRIPTS_POWER_RUN ?= the sign-off run in build/signoff
SCRIPTS_POWER_OUTPUT ?= runs
SCRIPTS_POWER_TILE_ODB ?= $(SCRIPTS_TILE_SIGNOFF)/layout/final.odb
SCRIPTS_POWER_TILE_TABLE ?= $(SCRIPTS_TILE_SIGNOFF)/power/instances.tsv
SCRIPTS_POWER_TILE_REPORT ?= $(SCRIPTS_TILE_SIGNOFF)/report.json
SCRIPTS_POWER_TOP_ODB ?= $(SCRIPTS_TOP_SIGNOFF)/layout/final.odb
SCRIPTS_POWER_TOP_TABLE ?= $(SCRIPTS_TOP_SIGNOFF)/power/instances.tsv
SCRIPTS_POWER_TOP_REPORT ?= $(SCRIPTS_TOP_SIGNOFF)/report.json

# level, database, table, report (empty for none), output
scripts_power_breakdown = env SCRIPTS_LEVEL=$(strip $(1)) SCRIPTS_ODB=$(strip $(2)) SCRIPTS_POWER_TABLE=$(strip $(3)) \
  SCRIPTS_POWER_REPORT=$(strip $(4)) SCRIPTS_OUTPUT=$(strip $(5)) SCRIPTS_RUN='$(SCRIPTS_POWER_RUN)' \
  $(SCRIPTS_OPENROAD) scripts/power_breakdown.tcl

.PHONY: power-breakdown power-breakdown-tile power-breakdown-top

power-breakdown: power-breakdown-tile power-breakdown-top

power-breakdown-tile:
	@mkdir -p $(SCRIPTS_LOGS) $(SCRIPTS_POWER_OUTPUT)
	@set -o pipefail; $(call scripts_power_breakdown,mrs_tile,$(SCRIPTS_POWER_TILE_ODB),$(SCRIPTS_POWER_TILE_TABLE),\
	  $(SCRIPTS_POWER_TILE_REPORT),$(SCRIPTS_POWER_OUTPUT)/power_breakdown_mrs_tile.txt) 2>&1 \
	  | tee $(SCRIPTS_LOGS)/power_breakdown_mrs_tile.log

power-breakdown-top:
	@mkdir -p $(SCRIPTS_LOGS) $(SCRIPTS_POWER_OUTPUT)
	@set -o pipefail; $(call scripts_power_breakdown,moorea_mrs,$(SCRIPTS_POWER_TOP_ODB),$(SCRIPTS_POWER_TOP_TABLE),\
	  $(SCRIPTS_POWER_TOP_REPORT),$(SCRIPTS_POWER_OUTPUT)/power_breakdown_moorea_mrs.txt) 2>&1 \
	  | tee $(SCRIPTS_LOGS)/power_breakdown_moorea_mrs.log

# The tile's table without its switching column, with a placement buffer renamed, with a row for a
# cell that the database lacks, and with the clock root at a hundred times its power.
SCRIPTS_POWER_BAD := $(SCRIPTS_BAD)/power_breakdown
SCRIPTS_POWER_SELFTESTS := selftest-power-breakdown-column selftest-power-breakdown-name \
  selftest-power-breakdown-absent selftest-power-breakdown-report
scripts_power_bad = $(call scripts_power_breakdown,mrs_tile,$(SCRIPTS_POWER_TILE_ODB),$(SCRIPTS_POWER_BAD)/$(1).tsv,\
  $(SCRIPTS_POWER_TILE_REPORT),$(SCRIPTS_POWER_BAD)/$(1).txt)

.PHONY: selftest-power-breakdown $(SCRIPTS_POWER_SELFTESTS)

selftest-power-breakdown:
	$(call scripts_group,$(SCRIPTS_POWER_SELFTESTS),selftest-power-breakdown)

selftest-power-breakdown-column:
	@mkdir -p $(SCRIPTS_POWER_BAD)
	@cut -f 1-3,5- $(SCRIPTS_POWER_TILE_TABLE) > $(SCRIPTS_POWER_BAD)/column.tsv
	@$(SCRIPTS_EXPECT) selftest_power_breakdown_column $(SCRIPTS_POWER_BAD)/column.log 'has no column switching_w' \
	  $(call scripts_power_bad,column)

selftest-power-breakdown-name:
	@mkdir -p $(SCRIPTS_POWER_BAD)
	@awk -F '\t' -v OFS='\t' '!done && $$1 ~ /^place[0-9]+$$/ { $$1 = "spare" substr($$1, 6); done = 1 } 1' \
	  $(SCRIPTS_POWER_TILE_TABLE) > $(SCRIPTS_POWER_BAD)/name.tsv
	@$(SCRIPTS_EXPECT) selftest_power_breakdown_name $(SCRIPTS_POWER_BAD)/name.log 'instance spare[0-9]+ .* matches no kind' \
	  $(call scripts_power_bad,name)

selftest-power-breakdown-absent:
	@mkdir -p $(SCRIPTS_POWER_BAD)
	@{ cat $(SCRIPTS_POWER_TILE_TABLE); printf 'place999999\tBUFx2_ASAP7_75t_L\t0.0\t0.0\t0.0\t0.0\n'; } \
	  > $(SCRIPTS_POWER_BAD)/absent.tsv
	@$(SCRIPTS_EXPECT) selftest_power_breakdown_absent $(SCRIPTS_POWER_BAD)/absent.log 'place999999 .* not in the database' \
	  $(call scripts_power_bad,absent)

selftest-power-breakdown-report:
	@mkdir -p $(SCRIPTS_POWER_BAD)
	@awk -F '\t' -v OFS='\t' -v CONVFMT=%.17g '$$1 == "clock_root" { for (i = 3; i <= 6; i++) $$i *= 100 } 1' \
	  $(SCRIPTS_POWER_TILE_TABLE) > $(SCRIPTS_POWER_BAD)/report.tsv
	@$(SCRIPTS_EXPECT) selftest_power_breakdown_report $(SCRIPTS_POWER_BAD)/report.log \
	  'table total [0-9.]+ mW differs from sign-off' $(call scripts_power_bad,report)

# The clock insertion table of the integration manual, one corner a session, on the files that each level's
# sign-off judged: make clock-latency writes runs/clock_latency.txt. Not a check: a report for the manual.
CLOCK_LATENCY_BUILD ?= $(SCRIPTS_BUILD)/clock_latency
CLOCK_LATENCY_SUMMARY ?= runs/clock_latency.txt
CLOCK_LATENCY_CORNERS := SS TT FF
SCRIPTS_TILE_SPEF_TT ?= $(SCRIPTS_TILE_SIGNOFF)/parasitics/TT.spef
SCRIPTS_TOP_SPEF_TT ?= $(SCRIPTS_TOP_SIGNOFF)/parasitics/TT.spef
.PHONY: clock-latency $(addprefix clock-latency-,$(CLOCK_LATENCY_CORNERS))
$(addprefix clock-latency-,$(CLOCK_LATENCY_CORNERS)): clock-latency-%:
	@mkdir -p $(CLOCK_LATENCY_BUILD)
	env SCRIPTS_CORNER=$* SCRIPTS_LIBERTY="$(call scripts_liberty,$*)" SCRIPTS_OUTPUT=$(CLOCK_LATENCY_BUILD)/$*.txt \
	  SCRIPTS_TOP_NETLIST=$(SCRIPTS_TOP_NETLIST) SCRIPTS_TILE_NETLIST=$(SCRIPTS_TILE_NETLIST) \
	  SCRIPTS_TOP_SPEF=$(SCRIPTS_TOP_SPEF_$*) SCRIPTS_TILE_SPEF=$(SCRIPTS_TILE_SPEF_$*) SCRIPTS_SDC=$(SCRIPTS_TOP_SDC_func) \
	  $(SCRIPTS_STA) scripts/clock_latency.tcl > $(CLOCK_LATENCY_BUILD)/$*.log 2>&1 || { tail -n 20 $(CLOCK_LATENCY_BUILD)/$*.log; exit 1; }
	@grep -q '^pclk_registers_ps ' $(CLOCK_LATENCY_BUILD)/$*.txt
clock-latency: $(addprefix clock-latency-,$(CLOCK_LATENCY_CORNERS))
	@{ echo "# generated by make clock-latency (scripts/clock_latency.tcl) from $(SCRIPTS_TOP_NETLIST) and $(SCRIPTS_TILE_NETLIST)"; \
	  for corner in $(CLOCK_LATENCY_CORNERS); do cat $(CLOCK_LATENCY_BUILD)/$$corner.txt; done; } > $(CLOCK_LATENCY_SUMMARY)
	@cat $(CLOCK_LATENCY_SUMMARY)
