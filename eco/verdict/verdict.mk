VERDICT := $(ECO)/verdict
VERDICT_UNFIXED := $(ECO)/verdict_unfixed
VERDICT_MODEL := eco/verdict/mrs_sync_late.sv
VERDICT_RTL := $(filter-out $(ECO)/rtl/mrs_sync.sv,$(ECO_RTL))
VERDICT_UNFIXED_RTL := $(patsubst $(ECO)/%,$(VERDICT_UNFIXED)/%,$(VERDICT_RTL))

# Only protocol pushes beyond the 720th word, and it starts a new load after that push.
VERDICT_RUNS := protocol
VERDICT_REFUSED_OKAY := to CFG_DATA with strobe f: *OKAY, expected PSLVERR
VERDICT_PUSHED_ERROR := to CFG_DATA with strobe f: PSLVERR, expected *OKAY
VERDICT_LATE_NOTE := mrs_sync model: .*u_error_sync resolves one edge late

.PHONY: eco-verdict eco-verdict-selftest

# fixed RTL with the late model
$(VERDICT)/bench/Vmoorea_mrs_tb: $(ECO)/source.done $(VERDICT_MODEL) $(TB_MODELS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --top-module moorea_mrs_tb --Mdir $(@D) -o $(@F) $(TB_MODELS) $(VERDICT_RTL) $(VERDICT_MODEL) \
		$(ECO)/tb/moorea_mrs_tb.sv > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; echo "MISS eco_verdict: bench build failed, see $(@D)/build.log"; exit 1; }

# unfixed RTL with the late model
$(VERDICT_UNFIXED)/source.done: eco/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(VERDICT_UNFIXED)/rtl $@
	mkdir -p $(VERDICT_UNFIXED)
	cp -r rtl $(VERDICT_UNFIXED)/
	patch -s -d $(VERDICT_UNFIXED) -p1 --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(VERDICT_UNFIXED)/bench/Vmoorea_mrs_tb: $(VERDICT_UNFIXED)/source.done $(ECO)/source.done $(VERDICT_MODEL) $(TB_MODELS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --top-module moorea_mrs_tb --Mdir $(@D) -o $(@F) $(TB_MODELS) $(VERDICT_UNFIXED_RTL) $(VERDICT_MODEL) \
		$(ECO)/tb/moorea_mrs_tb.sv > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; echo "MISS selftest_eco_verdict: bench build failed, see $(@D)/build.log"; exit 1; }

# The model prints one line for the instance that it delays, and a run without that line is a miss, so
# that a renamed instance cannot pass unnoticed.
eco-verdict: TB_BUILD := $(VERDICT)
eco-verdict: $(VERDICT)/bench/Vmoorea_mrs_tb
	@mkdir -p $(TB_BUILD)/runs
	@missed=""; passed=""; \
	for run in $(VERDICT_RUNS); do \
	  if $(call tb_run,$<,verdict_$$run,+test=$$run); then passed="$$passed $$run in $${seconds} s,"; \
	  else missed="$$missed $$run failed,"; continue; fi; \
	  [ $$(grep -c '$(VERDICT_LATE_NOTE)' $$log) -eq 1 ] || missed="$$missed $$run without the late stage,"; \
	done; \
	if [ -z "$$missed" ]; then echo "PASS eco_verdict: verdict one pclk edge late, passed$${passed%,} (logs in $(TB_BUILD)/runs)"; \
	else echo "MISS eco_verdict:$${missed%,} (logs in $(TB_BUILD)/runs)"; exit 1; fi

# The unfixed RTL must fail at a push response in both ways, a refused push answered OKAY and a later
# push answered PSLVERR. A run that ends without BENCH FAIL (a time-out or a crash) is a miss.
eco-verdict-selftest: TB_BUILD := $(VERDICT_UNFIXED)
eco-verdict-selftest: $(VERDICT_UNFIXED)/bench/Vmoorea_mrs_tb
	@mkdir -p $(TB_BUILD)/runs
	@missed=""; failed=""; refused=0; pushed=0; \
	for run in $(VERDICT_RUNS); do \
	  if $(call tb_run,$<,unfixed_$$run,+test=$$run); then missed="$$missed $$run passed,"; continue; fi; \
	  if ! grep -q '^BENCH FAIL' $$log; then missed="$$missed $$run did not finish,"; continue; fi; \
	  if [ $$(grep -c '$(VERDICT_LATE_NOTE)' $$log) -ne 1 ]; then missed="$$missed $$run without the late stage,"; continue; fi; \
	  refused=$$((refused + $$(grep -c '$(VERDICT_REFUSED_OKAY)' $$log))); \
	  pushed=$$((pushed + $$(grep -c '$(VERDICT_PUSHED_ERROR)' $$log))); \
	  failed="$$failed $$run in $${seconds} s,"; \
	done; \
	[ $$refused -gt 0 ] || missed="$$missed no refused push answered OKAY,"; \
	[ $$pushed -gt 0 ] || missed="$$missed no push answered PSLVERR,"; \
	results="refused pushes answered OKAY $$refused, pushes answered PSLVERR $$pushed"; \
	if [ -z "$$missed" ]; then echo "PASS selftest_eco_verdict: unfixed RTL failed$${failed%,}, $$results (logs in $(TB_BUILD)/runs)"; \
	else echo "MISS selftest_eco_verdict:$${missed%,}, $$results (logs in $(TB_BUILD)/runs)"; exit 1; fi
