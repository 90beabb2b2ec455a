# Murphi models of the cell buffer (make model, outside CI)

MODEL_SRC := model/murphi
MODEL_OUT := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_LIBS := -lpthread -latomic

# Each line: name|model|sed script applied to the model|expected outcome.
# A run marked fail must stop on the property or error named after "fail:".
define MODEL_RUNS
protocol|buffer_protocol||pass
protocol_small|buffer_protocol|s/  CELLS: 3;/  CELLS: 2;/|pass
pipeline|pipeline||pass
pipeline_legal|pipeline|s/  BANK0_CELLS: 2;/  BANK0_CELLS: 4;/;s/  BANK1_CELLS: 2;/  BANK1_CELLS: 1;/;s/  QDEPTH: 2;/  QDEPTH: 4;/;s/RESERVED_ONLY: false/RESERVED_ONLY: true/|pass
protocol_no_reserve|buffer_protocol|s/  CELLS: 3;/  CELLS: 2;/;s/FIX_RESERVE: true/FIX_RESERVE: false/|fail:every admitted packet leaves or is dropped
protocol_no_abort_release|buffer_protocol|s/FIX_ABORT_RELEASE: true/FIX_ABORT_RELEASE: false/|fail:reservation equals the cells still owed
protocol_no_open_partition|buffer_protocol|s/FIX_OPEN_PARTITION: true/FIX_OPEN_PARTITION: false/|fail:reservation equals the cells still owed
protocol_no_reset_drop_rest|buffer_protocol|s/  CELLS: 3;/  CELLS: 2;/;s/FIX_RESET_DROP_REST: true/FIX_RESET_DROP_REST: false/|fail:every admitted packet leaves or is dropped
protocol_no_reset_cancel|buffer_protocol|s/FIX_RESET_CANCEL_FLIGHT: true/FIX_RESET_CANCEL_FLIGHT: false/|fail:tx space matches the FIFO
protocol_no_stale_credit|buffer_protocol|s/FIX_STALE_CREDIT: true/FIX_STALE_CREDIT: false/|fail:link credits are conserved
protocol_no_iso_continue|buffer_protocol|s/FIX_ISO_CONTINUE: true/FIX_ISO_CONTINUE: false/|fail:a locked packet never waits for a slot
pipeline_one_hold|pipeline|s/FIX_HOLD_STALL: true/FIX_HOLD_STALL: false/|fail:no cell lost or duplicated
pipeline_one_hold_legal|pipeline|s/  BANK0_CELLS: 2;/  BANK0_CELLS: 4;/;s/  BANK1_CELLS: 2;/  BANK1_CELLS: 1;/;s/  QDEPTH: 2;/  QDEPTH: 4;/;s/RESERVED_ONLY: false/RESERVED_ONLY: true/;s/FIX_HOLD_STALL: true/FIX_HOLD_STALL: false/|fail:no cell lost or duplicated
pipeline_no_r3_next|pipeline|s/FIX_R3_NEXT: true/FIX_R3_NEXT: false/|fail:next pointer read from an unwritten link word
pipeline_no_tail_last|pipeline|s/FIX_TAIL_LAST: true/FIX_TAIL_LAST: false/|fail:last flag read from an unwritten link word
pipeline_queue_1|pipeline|s/  QDEPTH: 2;/  QDEPTH: 1;/|fail:link write queue overflow
pipeline_queue_2|pipeline|s/  BANK0_CELLS: 2;/  BANK0_CELLS: 3;/;s/  BANK1_CELLS: 2;/  BANK1_CELLS: 3;/|fail:link write queue overflow
endef
export MODEL_RUNS

.PHONY: model
model:
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/summary.txt; \
	status=0; \
	while IFS='|' read -r name source script expect; do \
	  sed -e "$$script" $(MODEL_SRC)/$$source.m > $(MODEL_OUT)/$$name.m || exit 1; \
	  rumur --quiet --colour off --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$$name.c $(MODEL_OUT)/$$name.m || exit 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c $(MODEL_LIBS) || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1 < /dev/null; \
	  rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '[0-9]+ states' $(MODEL_OUT)/$$name.log | tail -1); \
	  if [ $$rc -eq 124 ]; then \
	    result="FAIL (time-out after $(MODEL_TIMEOUT) s)"; status=1; \
	  elif [ "$$expect" = pass ]; then \
	    if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$$name.log; then result=pass; else result="FAIL (see $$name.log)"; status=1; fi; \
	  else \
	    if [ $$rc -ne 0 ] && grep -qF "$${expect#fail:}" $(MODEL_OUT)/$$name.log; then result="fails as expected: $${expect#fail:}"; else result="FAIL (expected: $${expect#fail:})"; status=1; fi; \
	  fi; \
	  printf '%-28s %-12s %5d s  %s\n' "$$name" "$$states" "$$seconds" "$$result" | tee -a $(MODEL_OUT)/summary.txt; \
	done <<< "$$MODEL_RUNS"; \
	exit $$status
