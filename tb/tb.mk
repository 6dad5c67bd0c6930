TB_BUILD := build/tb
TB_THREADS := 2
TB_PERIOD_NS := 0.889
TB_RUNS := workload latency protocol core_reset apb_reset sweep_core_reset sweep_apb_reset reset_min random scrambled

TB_RTL := rtl/mrs_pkg.sv $(filter-out rtl/mrs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_FILES := tb/moorea_mrs_tb.sv
TB_TILE_FILES := tests/tile/mrs_tile_tb.sv

# signoff brings its own kit cell models, so this one is named here only
TB_MODELS := tb/models/icg_model.sv

TB_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(TB_THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	--x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
TB_BIN := $(TB_BUILD)/bench/Vmoorea_mrs_tb
TB_TILE_BIN := $(TB_BUILD)/tile/Vmrs_tile_tb

.PHONY: bench bench-one test-tile

$(TB_BIN): $(TB_RTL) $(TB_FILES) $(TB_MODELS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --top-module moorea_mrs_tb --Mdir $(@D) -o $(@F) $(TB_MODELS) $(TB_RTL) $(TB_FILES) \
		> $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(TB_TILE_BIN): $(TB_RTL) $(TB_TILE_FILES) $(TB_MODELS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --top-module mrs_tile_tb --Mdir $(@D) -o $(@F) $(TB_MODELS) $(TB_RTL) $(TB_TILE_FILES) \
		> $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# one run: program, name, plusargs; it passes when its last line before the simulator's report is BENCH PASS
define tb_run
	log=$(TB_BUILD)/runs/$(2).log; status=fail; \
	if (ulimit -t 300; $(1) +verilator+seed+1 $(3) $(TB_PLUSARGS) +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; then \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$$' $$log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' $$log; then status=pass; fi; \
	fi; \
	seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	printf '%-18s %-4s %6s s  %s\n' $(2) $$status "$$seconds" "$$(grep -h -e '^FIGURE' -e '^ERROR' $$log | head -3 | tr '\n' ' ')"; \
	[ $$status = pass ]
endef

bench: $(TB_BIN)
	@mkdir -p $(TB_BUILD)/runs
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  if $(call tb_run,$(TB_BIN),$$run,+test=$$run); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-one: $(TB_BIN)
	@mkdir -p $(TB_BUILD)/runs
	@$(call tb_run,$(TB_BIN),$(RUN),+test=$(RUN))

test-tile: $(TB_TILE_BIN)
	@mkdir -p $(TB_BUILD)/runs
	@$(call tb_run,$(TB_TILE_BIN),tile,+seed=1)
