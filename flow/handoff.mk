HANDOFF_READBACK ?= build/handoff_readback
HANDOFF_THREADS ?= 2
HANDOFF_PENDING ?= build/scripts/pending.txt
HANDOFF_BAD := $(HANDOFF_READBACK)/selftest

# the unit's hand-off is the ECO'd one of release 1.2
HANDOFF_TOP = $(ECO_HANDOFF)

.PHONY: handoff handoff-readback handoff-selftest

handoff: mrs_tile-handoff moorea_mrs_eco-handoff

# The read-back takes the hand-off folders as they are and builds nothing, so a missing view is a miss.
# Both levels run, the tile first, and a miss goes to the project's pending rows like the other scripts'.
handoff-readback:
	@mkdir -p $(HANDOFF_READBACK)
	@status=0; for top in mrs_tile moorea_mrs; do \
	  SCRIPTS_PENDING=$(HANDOFF_PENDING) scripts/check.sh handoff_readback_$$top $(HANDOFF_READBACK)/$$top.log \
	    $(PYTHON_EXE) scripts/handoff_readback.py $$top --output $(HANDOFF_READBACK)/$$top \
	    $$([ $$top = moorea_mrs ] && echo --views $(HANDOFF_TOP)) \
	    --threads $(HANDOFF_THREADS) || status=1; done; exit $$status

# Both scripts once on bad input. The budgets: the tile's functional constraints with s_rst_n left out
# of the port groups. The read-back: the top's hand-off with the LEF 2 nm wider and apb_paddr[0]
# moved 1 um north, and its functional constraints without the output delay of out_valid and with
# an exception on a pin that does not exist, at the slow corner only.
handoff-selftest:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/handoff
	sed 's/{s_rst_n s_fwd_\*/{s_fwd_*/' constraints/mrs_tile_func.sdc > $(HANDOFF_BAD)/mrs_tile_func.sdc
	@! grep -q s_rst_n $(HANDOFF_BAD)/mrs_tile_func.sdc
	@if env FLOW_TOP=mrs_tile FLOW_MODE=func FLOW_CORNERS=slow FLOW_THREADS=$(HANDOFF_THREADS) \
	    FLOW_INPUT=$(TILE_HANDOFF)/mrs_tile.v FLOW_SPEF_INPUT=$(TILE_HANDOFF)/mrs_tile_slow.spef \
	    FLOW_SDC=$(HANDOFF_BAD)/mrs_tile_func.sdc FLOW_BUDGETS=$(HANDOFF_BAD)/mrs_tile_func_budgets.csv \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/port_budgets.tcl \
	    > $(HANDOFF_BAD)/budgets.log 2>&1; then \
	  echo "MISS selftest_port_budgets: wrote budgets although s_rst_n has no input delay"; exit 1; fi
	@grep -q '^unconstrained: input s_rst_n has no input delay' $(HANDOFF_BAD)/budgets.log && \
	  test ! -e $(HANDOFF_BAD)/mrs_tile_func_budgets.csv || \
	  { tail -n 5 $(HANDOFF_BAD)/budgets.log; echo "MISS selftest_port_budgets: failed for another reason"; exit 1; }
	@echo "PASS selftest_port_budgets: writes no budgets when s_rst_n has no input delay"
	for file in moorea_mrs.gds moorea_mrs.v moorea_mrs.spef moorea_mrs_func_budgets.csv \
	    $(foreach corner,$(MOOREA_CORNERS),moorea_mrs_$(corner).lib); do \
	  ln -s $(abspath $(HANDOFF_TOP))/$$file $(HANDOFF_BAD)/handoff/$$file; done
	awk '/^  SIZE / { $$2 = sprintf("%.3f", $$2 + 0.002) } /^  PIN apb_paddr\[0\]$$/ { pin = 1 } \
	  pin && /^ *RECT / { $$3 += 1; $$5 += 1; pin = 0 } { print }' $(HANDOFF_TOP)/moorea_mrs.lef \
	  > $(HANDOFF_BAD)/handoff/moorea_mrs.lef
	{ grep -v 'set_output_delay.*get_ports {out_valid}' $(HANDOFF_TOP)/moorea_mrs_func.sdc; \
	  echo 'set_false_path -from [get_pins {u_tile_01/no_such_pin}]'; } > $(HANDOFF_BAD)/handoff/moorea_mrs_func.sdc
	@if $(PYTHON_EXE) scripts/handoff_readback.py moorea_mrs --views $(HANDOFF_BAD)/handoff \
	    --output $(HANDOFF_BAD)/readback --modes func --corners slow --threads $(HANDOFF_THREADS) \
	    > $(HANDOFF_BAD)/readback.log 2>&1; then \
	  echo "MISS selftest_handoff_readback: passed the bad hand-off"; exit 1; fi
	@missing=0; for pattern in 'die area in the GDS' 'pin apb_paddr\[0\] .* neither label nor pin shape' \
	    'warnings or errors while reading constraints' 'unconstrained endpoint' 'missing set_output_delay'; do \
	  grep -q -E "^problem: .*$$pattern" $(HANDOFF_BAD)/readback.log || { echo "not found: $$pattern"; missing=1; }; done; \
	if ((missing)); then echo "MISS selftest_handoff_readback: failed for another reason"; exit 1; fi
	@echo "PASS selftest_handoff_readback: finds each defect among $$(grep -c '^problem: ' $(HANDOFF_BAD)/readback.log) problems"
