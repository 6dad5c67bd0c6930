ECO_FORMAL := $(ECO)/formal
ECO_FORMAL_FILES := eco/formal/result_count.sby eco/formal/result_count_check.sv eco/formal/binary_count.sv

.PHONY: eco-proof

# The proof and the wrap cover must pass and the binary count must fail the one-bit step. An undecided
# proof (sby UNKNOWN), a time-out or a tool error is a miss.
eco-proof: $(ECO)/source.done $(ECO_FORMAL_FILES)
	@mkdir -p $(ECO_FORMAL)
	@cp $(ECO)/rtl/mrs_core_status.sv $(ECO_FORMAL_FILES) $(ECO_FORMAL)/
	@cd $(ECO_FORMAL) && missed=0; results=""; \
	for check in prove:PASS wrap:PASS binary:FAIL; do \
	  task=$${check%:*}; expected=$${check#*:}; log=result_count_$$task.log; \
	  start=$$SECONDS; \
	  sby -j 2 -f result_count.sby $$task > $$log 2>&1; \
	  verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$log | tail -1); \
	  verdict=$${verdict:-ERROR}; \
	  if [ $$task = binary ] && [ $$verdict = FAIL ]; then \
	    if grep -q 'failed assertion result_count_check.one_bit_step' $$log; then verdict="FAIL at one_bit_step"; else verdict="FAIL elsewhere"; missed=1; fi; \
	  elif [ $$verdict != $$expected ]; then missed=1; fi; \
	  results="$$results, $$task $$verdict in $$((SECONDS - start)) s"; \
	done; \
	results="smtbmc z3$$results (logs in $(ECO_FORMAL))"; \
	if [ $$missed -eq 0 ]; then echo "PASS eco_proof: $$results"; else echo "MISS eco_proof: $$results"; exit 1; fi
