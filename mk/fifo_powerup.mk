# POWER-UP OF THE FIFO POSITIONS
# The read positions are known from the power-up reset on, before any clock edge.
FIFO_POWERUP_BUILD    = $(BUILD)/fifo_powerup
FIFO_POWERUP_SOURCES  = tests/units/async_fifo_powerup_tb.sv $(RTL_DIR)/sync_2ff.sv $(RTL_DIR)/async_fifo.sv
FIFO_POWERUP_SELFTEST = $(FIFO_POWERUP_BUILD)/selftest
FIFO_POWERUP_PATCH    = tests/units/async_fifo_sync_read_clear.patch

.PHONY: fifo-powerup fifo-powerup-selftest

fifo-powerup: INFRA_BUILD = $(FIFO_POWERUP_BUILD)
fifo-powerup:
	$(call icarus_run,async_fifo_powerup_12,async_fifo_powerup_tb,-DFIFO_DEPTH=12 $(FIFO_POWERUP_SOURCES))
	$(call icarus_run,async_fifo_powerup_8,async_fifo_powerup_tb,-DFIFO_DEPTH=8 $(FIFO_POWERUP_SOURCES))

# SELF-TEST
# A FIFO whose read position is cleared only at the read clock's edges must fail the bench on its read position
# alone, and on exactly two checks: unknown at power-up, and still at its old value after the read reset falls,
# until the next clock edge. Its write position passes, since that clear is synchronous in both forms.
fifo-powerup-selftest:
	@mkdir -p $(FIFO_POWERUP_SELFTEST)
	@patch -s -o $(FIFO_POWERUP_SELFTEST)/async_fifo.sv $(RTL_DIR)/async_fifo.sv $(FIFO_POWERUP_PATCH) \
	  || { echo "fifo-powerup-selftest: $(FIFO_POWERUP_PATCH) does not apply"; exit 1; }
	@iverilog -g2012 -DFIFO_DEPTH=12 -s async_fifo_powerup_tb -o $(FIFO_POWERUP_SELFTEST)/sync_clear.vvp \
	  tests/units/async_fifo_powerup_tb.sv $(RTL_DIR)/sync_2ff.sv $(FIFO_POWERUP_SELFTEST)/async_fifo.sv \
	  2> $(FIFO_POWERUP_SELFTEST)/compile.log \
	  || { grep -v sorry $(FIFO_POWERUP_SELFTEST)/compile.log; echo "fifo-powerup-selftest: compile failed"; exit 1; }
	@vvp -n $(FIFO_POWERUP_SELFTEST)/sync_clear.vvp > $(FIFO_POWERUP_SELFTEST)/sync_clear.log 2>&1 || true
	@log=$(FIFO_POWERUP_SELFTEST)/sync_clear.log; \
	grep -Eq '^[0-9]+ passed, 2 failed$$' $$log \
	  || { tail -n 20 $$log; echo "fifo-powerup-selftest: the FIFO with a synchronous read clear did not fail exactly two checks"; exit 1; }; \
	for line in 'case 1 at power-up: read position x' 'case 1 as the read reset falls: read position'; do \
	  grep -q "^FAIL.*$$line" $$log || { echo "fifo-powerup-selftest: no failure '$$line'"; exit 1; }; \
	done; \
	! grep '^FAIL' $$log | grep -v ': read position ' || { echo "fifo-powerup-selftest: other checks failed too"; exit 1; }; \
	grep -E '^FAIL|failed$$' $$log | sed 's/^/  /'
	@echo "fifo-powerup-selftest: the FIFO with a synchronous read clear failed on its read position, as it must"
