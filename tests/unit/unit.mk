MADD_UNIT_DIR := build/unit/madd
MADD_UNIT_SOURCES := \
	rtl/mrs_pkg.sv \
	rtl/mrs_clock_gate.sv \
	rtl/mrs_madd_stage.sv \
	rtl/mrs_modmuladd.sv \
	tests/unit/icg_model.sv \
	tests/unit/madd_tb.sv

.PHONY: test-madd madd-vectors

test-madd:
	mkdir -p $(MADD_UNIT_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
		--top-module madd_tb --Mdir $(MADD_UNIT_DIR) -o madd_tb $(MADD_UNIT_SOURCES)
	$(MADD_UNIT_DIR)/madd_tb +vectors=tests/cases/madd/vectors.hex

madd-vectors:
	python3 tests/unit/gen_madd_vectors.py tests/cases/madd/vectors.hex
