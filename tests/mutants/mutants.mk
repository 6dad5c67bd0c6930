MUTANTS_BUILD ?= build/mutants
MUTANTS_JOBS ?= 4
MUTANTS_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
MUTANTS_CHECK_SEEDS ?= 1 2
MUTANTS_BUDGET_US ?= 150

MUTANTS_RTL := $(MUTANTS_BUILD)/rtl
MUTANTS_FILES := $(patsubst rtl/%,$(MUTANTS_RTL)/%,rtl/mrs_pkg.sv $(filter-out rtl/mrs_pkg.sv,$(sort $(wildcard rtl/*.sv))))
MUTANTS_MODELS := tb/models/icg_model.sv tests/mutants/mrs_mutant.sv
MUTANTS_COSIM := $(MUTANTS_BUILD)/cosim/Vcosim
MUTANTS_TILE_BENCH := $(MUTANTS_BUILD)/tile/Vtile
MUTANTS_TOP_BENCH := $(MUTANTS_BUILD)/bench/Vbench
MUTANTS_FORMAL := $(MUTANTS_BUILD)/formal

MUTANTS_VERILATOR := verilator --timing --timescale 1ns/1ps -j $(MUTANTS_JOBS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# survivors with the plusargs that place and aim them, and caught mutants that must show a difference
MUTANTS_EQUAL := 92 100 102 108
MUTANTS_ARGS_92 := +mutant_scope=u_tile_15 +aim_tile=15
MUTANTS_ARGS_100 := +mutant_scope=u_tile_09 +aim_tile=9
MUTANTS_DIFFER := 94 10 98

.PHONY: mutants mutants-equal mutants-differ mutants-formal mutants-tile-bench mutants-top-bench

# the frozen RTL with every mutant behind its number
$(MUTANTS_RTL)/.patched: $(wildcard rtl/*.sv) tests/mutants/rtl.patch
	rm -rf $(MUTANTS_RTL)
	mkdir -p $(MUTANTS_RTL)
	cp rtl/*.sv $(MUTANTS_RTL)/
	patch -s -p1 -d $(MUTANTS_RTL) < tests/mutants/rtl.patch
	touch $@

# -fno-inline keeps the multiply-add stage registers as variables, which Verilator randomizes at start
$(MUTANTS_COSIM): $(MUTANTS_RTL)/.patched $(MUTANTS_MODELS) tests/mutants/mrs_mutant_harness.sv tests/mutants/cosim.cpp
	@mkdir -p $(@D)
	$(MUTANTS_VERILATOR) -fno-inline --cc --exe --build --top-module mrs_mutant_harness --Mdir $(@D) -o $(@F) \
		$(MUTANTS_MODELS) $(MUTANTS_FILES) tests/mutants/mrs_mutant_harness.sv tests/mutants/cosim.cpp \
		> $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# the original and one mutant side by side, every output compared at every time step
mutants-equal-%: $(MUTANTS_COSIM)
	@echo "mutant $* against the frozen RTL, seeds $(MUTANTS_SEEDS)"
	@tests/mutants/cosim_seeds.sh $(MUTANTS_COSIM) $(MUTANTS_BUILD)/runs/$* equal $(MUTANTS_JOBS) $* \
		"$(MUTANTS_SEEDS)" +budget_us=$(MUTANTS_BUDGET_US) $(MUTANTS_ARGS_$*)

mutants-differ-%: $(MUTANTS_COSIM)
	@echo "mutant $* against the frozen RTL, seeds $(MUTANTS_CHECK_SEEDS)"
	@tests/mutants/cosim_seeds.sh $(MUTANTS_COSIM) $(MUTANTS_BUILD)/runs/$* different $(MUTANTS_JOBS) \
		$* "$(MUTANTS_CHECK_SEEDS)" +budget_us=$(MUTANTS_BUDGET_US) $(MUTANTS_ARGS_$*)

mutants-equal: $(addprefix mutants-equal-,$(MUTANTS_EQUAL))

mutants-differ: $(addprefix mutants-differ-,$(MUTANTS_DIFFER))

# tile 18 proved, and the same check failing without the modulus range and on the caught tile 11
$(MUTANTS_FORMAL)/.ready: $(MUTANTS_RTL)/.patched tests/mutants/madd.sby tests/mutants/madd_miter.sv tests/mutants/mrs_mutant_formal.sv tb/models/icg_model.sv
	rm -rf $(MUTANTS_FORMAL)
	mkdir -p $(MUTANTS_FORMAL)/frozen $(MUTANTS_FORMAL)/mutated
	cp rtl/mrs_pkg.sv rtl/mrs_clock_gate.sv rtl/mrs_madd_stage.sv rtl/mrs_modmuladd.sv $(MUTANTS_FORMAL)/frozen/
	cp $(addprefix $(MUTANTS_RTL)/,mrs_pkg.sv mrs_clock_gate.sv mrs_madd_stage.sv mrs_modmuladd.sv) $(MUTANTS_FORMAL)/mutated/
	cp tests/mutants/madd.sby tests/mutants/madd_miter.sv tests/mutants/mrs_mutant_formal.sv tb/models/icg_model.sv $(MUTANTS_FORMAL)/
	touch $@

# sby returns 0 for a proof and 2 for a counterexample; anything else is a failure
define mutants_sby
	cd $(MUTANTS_FORMAL) && sby -f madd.sby $(1) > $(1).log 2>&1; status=$$?; \
	echo "  $(1): $$(grep -h 'DONE' $(1).log | sed 's/.*DONE/DONE/')"; \
	if [ $$status -eq $(2) ]; then echo "PASS $(1)"; else echo "FAIL $(1), sby status $$status"; exit 1; fi
endef

mutants-formal: $(MUTANTS_FORMAL)/.ready
	@$(call mutants_sby,tile18,0)
	@$(call mutants_sby,tile18_any_modulus,2)
	@$(call mutants_sby,tile11,2)

# the tile bench passes on the frozen RTL and fails on mutants 92 and 100 placed in its tile
$(MUTANTS_TILE_BENCH): $(MUTANTS_RTL)/.patched $(MUTANTS_MODELS) tests/tile/mrs_tile_tb.sv
	@mkdir -p $(@D)
	$(MUTANTS_VERILATOR) --binary --top-module mrs_tile_tb --Mdir $(@D) -o $(@F) \
		$(MUTANTS_MODELS) $(MUTANTS_FILES) tests/tile/mrs_tile_tb.sv > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# the top-level bench's sweep_core_reset passes on the frozen RTL and fails on mutant 98; its build is slow
$(MUTANTS_TOP_BENCH): $(MUTANTS_RTL)/.patched $(MUTANTS_MODELS) tb/moorea_mrs_tb.sv
	@mkdir -p $(@D)
	$(MUTANTS_VERILATOR) --binary --top-module moorea_mrs_tb --Mdir $(@D) -o $(@F) \
		$(MUTANTS_MODELS) $(MUTANTS_FILES) tb/moorea_mrs_tb.sv > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# one bench run on a mutant: program, run name, mutant, expected verdict, plusargs
define mutants_bench
	log=$(MUTANTS_BUILD)/runs/$(2)_$(3).log; mkdir -p $(MUTANTS_BUILD)/runs; \
	$(1) +verilator+seed+1 +verilator+rand+reset+2 $(5) +mutant=$(3) +period_ns=0.889 > $$log 2>&1; \
	verdict=$$(grep -h -e '^BENCH PASS' -e '^BENCH FAIL' $$log | tail -1); \
	echo "  $(2), mutant $(3): $${verdict:-no verdict}, $(4) expected"; \
	case "$$verdict" in "BENCH $(4)"*) ;; *) exit 1 ;; esac
endef

mutants-tile-bench: $(MUTANTS_TILE_BENCH)
	@$(call mutants_bench,$(MUTANTS_TILE_BENCH),tile_seed1,0,PASS,+seed=1)
	@$(call mutants_bench,$(MUTANTS_TILE_BENCH),tile_seed2,0,PASS,+seed=2)
	@$(call mutants_bench,$(MUTANTS_TILE_BENCH),tile_seed1,92,FAIL,+seed=1)
	@$(call mutants_bench,$(MUTANTS_TILE_BENCH),tile_seed2,92,FAIL,+seed=2)
	@$(call mutants_bench,$(MUTANTS_TILE_BENCH),tile_seed1,100,FAIL,+seed=1)
	@$(call mutants_bench,$(MUTANTS_TILE_BENCH),tile_seed2,100,FAIL,+seed=2)
	@echo "PASS tile bench"

mutants-top-bench: $(MUTANTS_TOP_BENCH)
	@$(call mutants_bench,$(MUTANTS_TOP_BENCH),sweep_core_reset,0,PASS,+test=sweep_core_reset)
	@$(call mutants_bench,$(MUTANTS_TOP_BENCH),sweep_core_reset,98,FAIL,+test=sweep_core_reset)
	@echo "PASS top bench"

# every confirmation and self-check but the slow top-level bench build, with a count at the end
mutants:
	@passed=0; failed=0; \
	for target in $(addprefix mutants-equal-,$(MUTANTS_EQUAL)) $(addprefix mutants-differ-,$(MUTANTS_DIFFER)) \
	    mutants-formal mutants-tile-bench; do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
