# UNIT BENCHES OF RELEASE 1.2
# Every unit bench runs on the patched copy of the sources. The power-up bench of the FIFO runs only here,
# because release 1.1 leaves the FIFO read positions unknown until a clock edge.
ECO_UNITS_BUILD   = $(BUILD)/eco/units
ECO_FIFO_SOURCES  = tests/units/async_fifo_powerup_tb.sv $(ECO_SOURCE)/rtl/sync_2ff.sv $(ECO_SOURCE)/rtl/async_fifo.sv
ECO_FIFO_SELFTEST = $(ECO_UNITS_BUILD)/fifo_powerup_selftest

.PHONY: eco-units eco-fifo-powerup eco-fifo-powerup-selftest

eco-units: eco-rtl
	@status=0; \
	$(MAKE) --no-print-directory test-units RTL_DIR=$(ECO_SOURCE)/rtl UNITS_BUILD=$(ECO_UNITS_BUILD) || status=1; \
	$(MAKE) --no-print-directory eco-fifo-powerup || status=1; \
	$(MAKE) --no-print-directory eco-fifo-powerup-selftest || status=1; \
	exit $$status

eco-fifo-powerup: INFRA_BUILD = $(ECO_UNITS_BUILD)/infra
eco-fifo-powerup: eco-rtl
	$(call icarus_run,async_fifo_powerup_12,async_fifo_powerup_tb,-DFIFO_DEPTH=12 $(ECO_FIFO_SOURCES))
	$(call icarus_run,async_fifo_powerup_8,async_fifo_powerup_tb,-DFIFO_DEPTH=8 $(ECO_FIFO_SOURCES))

# SELF-TEST
# Release 1.1's FIFO must fail the power-up bench on its read position alone, and on exactly two checks:
# unknown at power-up, and still at its old value after the read reset falls, until the next clock edge. Its
# write position passes, since release 1.2 keeps that clear at the write clock's edges.
eco-fifo-powerup-selftest:
	@mkdir -p $(ECO_FIFO_SELFTEST)
	@iverilog -g2012 -DFIFO_DEPTH=12 -s async_fifo_powerup_tb -o $(ECO_FIFO_SELFTEST)/release11.vvp \
	  tests/units/async_fifo_powerup_tb.sv rtl/sync_2ff.sv rtl/async_fifo.sv 2> $(ECO_FIFO_SELFTEST)/compile.log \
	  || { grep -v sorry $(ECO_FIFO_SELFTEST)/compile.log; echo "eco-fifo-powerup-selftest: compile failed"; exit 1; }
	@vvp -n $(ECO_FIFO_SELFTEST)/release11.vvp > $(ECO_FIFO_SELFTEST)/release11.log 2>&1 || true
	@log=$(ECO_FIFO_SELFTEST)/release11.log; \
	grep -Eq '^[0-9]+ passed, 2 failed$$' $$log \
	  || { tail -n 20 $$log; echo "eco-fifo-powerup-selftest: release 1.1's FIFO did not fail exactly two checks"; exit 1; }; \
	for line in 'case 1 at power-up: read position x' 'case 1 as the read reset falls: read position'; do \
	  grep -q "^FAIL.*$$line" $$log || { echo "eco-fifo-powerup-selftest: no failure '$$line'"; exit 1; }; \
	done; \
	! grep '^FAIL' $$log | grep -v ': read position ' || { echo "eco-fifo-powerup-selftest: other checks failed too"; exit 1; }; \
	grep -E '^FAIL|failed$$' $$log | sed 's/^/  /'
	@echo "eco-fifo-powerup-selftest: release 1.1's FIFO failed on its read position, as it must"
