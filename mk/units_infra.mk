# UNIT TESTS OF THE FIFO AND THE REGISTER RING

RTL_DIR ?= rtl

FIFO_TEST_SOURCES := tests/units/async_fifo_tb.sv $(RTL_DIR)/sync_2ff.sv $(RTL_DIR)/async_fifo.sv
RING_TEST_SOURCES := $(RTL_DIR)/srio_pkg.sv tests/units/reg_ring_tb.sv $(RTL_DIR)/sync_2ff.sv \
                     $(RTL_DIR)/ring_config_sender.sv $(RTL_DIR)/ring_config_receiver.sv $(RTL_DIR)/reg_ring.sv

.PHONY: test-infra test-infra-selftest
test-infra:
	$(call icarus_run,sync_2ff,sync_2ff_tb,tests/units/sync_2ff_tb.sv $(RTL_DIR)/sync_2ff.sv)
	$(call icarus_run,async_fifo_12,async_fifo_tb,-DFIFO_DEPTH=12 $(FIFO_TEST_SOURCES))
	$(call icarus_run,async_fifo_8,async_fifo_tb,-DFIFO_DEPTH=8 $(FIFO_TEST_SOURCES))
	$(call icarus_run,reg_ring,reg_ring_tb,$(RING_TEST_SOURCES))

# SELF-TEST
# The synchronizer with its first stage left out of the reset must fail: it passes a far domain's level one
# edge early after its own reset.
test-infra-selftest:
	@mkdir -p $(INFRA_BUILD)/selftest
	@sed '/stage1 <= .0;/d' $(RTL_DIR)/sync_2ff.sv > $(INFRA_BUILD)/selftest/sync_2ff.sv
	@! cmp -s $(RTL_DIR)/sync_2ff.sv $(INFRA_BUILD)/selftest/sync_2ff.sv || { echo "selftest: the synchronizer was not changed"; exit 1; }
	@iverilog -g2012 -s sync_2ff_tb -o $(INFRA_BUILD)/selftest/sync_2ff.vvp tests/units/sync_2ff_tb.sv \
	  $(INFRA_BUILD)/selftest/sync_2ff.sv || { echo "selftest: compile failed"; exit 1; }
	@vvp -n $(INFRA_BUILD)/selftest/sync_2ff.vvp > $(INFRA_BUILD)/selftest/sync_2ff.log
	@grep -q '^ERROR .*stage 1 kept a value' $(INFRA_BUILD)/selftest/sync_2ff.log \
	  && echo "selftest: the synchronizer without the stage 1 reset failed as it must" \
	  || { cat $(INFRA_BUILD)/selftest/sync_2ff.log; echo "selftest: the synchronizer without the stage 1 reset passed"; exit 1; }
	@grep '^ERROR' $(INFRA_BUILD)/selftest/sync_2ff.log | sed 's/^/  /'
