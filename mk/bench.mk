# TOP-LEVEL TESTBENCH

BENCH_BUILD   ?= $(BUILD)/tb
BENCH_JOBS    := 3
BENCH_PERIOD  := 7.518
BENCH_SEEDS   ?= 1 2 3
BENCH_RUNS    := workload recovery timeouts flood outstanding link_reset errors capture resets \
                 config_after_reset config_order timeout_restart
RUN           ?= $(BENCH_RUNS)

RTL_DIR       ?= rtl
BENCH_RTL     = $(patsubst rtl/%,$(RTL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BENCH_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS  := $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_SOURCES := tb/code_8b10b_pkg.sv model/srio_model_pkg.sv model/exerciser_model_pkg.sv tb/bench_pkg.sv \
                 tb/partner_pkg.sv tb/partner_pcs.sv tb/link_partner.sv tb/host_port.sv tb/ring_master.sv \
                 tb/scoreboard.sv tb/srio_exerciser_tb.sv
BENCH_FLAGS   := --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                 --top-module srio_exerciser_tb -j $(BENCH_JOBS)

# Build the bench into $(1) with extra Verilator options $(2), then run each of $(RUN) from there.
define bench_build
	@mkdir -p $(BENCH_BUILD)
	verilator $(BENCH_FLAGS) $(2) -Mdir $(1) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(1).build.log 2>&1 \
	  || { grep -E '%Error' $(1).build.log | head -40; echo "bench build failed"; exit 1; }
endef

define bench_runs
	failed=0; \
	for run in $(RUN); do \
	  start=$$(date +%s.%N); \
	  $(1)/Vsrio_exerciser_tb +test=$$run $(3) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$${run}$(2).log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -v '^- ' $(BENCH_BUILD)/$${run}$(2).log | tail -n 1 | grep -q '^BENCH PASS$$' \
	     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(BENCH_BUILD)/$${run}$(2).log; then \
	    printf '%-12s pass %6.1f s  %s\n' $$run $$seconds "$$(grep '^FIGURE' $(BENCH_BUILD)/$${run}$(2).log | tr '\n' ' ')"; \
	  else \
	    printf '%-12s FAIL %6.1f s\n' $$run $$seconds; grep -m 8 -E 'BENCH FAIL|%Error' $(BENCH_BUILD)/$${run}$(2).log; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed = 0
endef

.PHONY: bench bench-depth8 bench-random bench-selftest bench-timeout-selftest

bench:
	$(call bench_build,$(BENCH_BUILD)/obj,)
	@$(call bench_runs,$(BENCH_BUILD)/obj,,)

# The workload at a core-to-link FIFO of 8 entries. Sign-off never defines BENCH_DEPTH8.
bench-depth8: RUN = workload
bench-depth8:
	$(call bench_build,$(BENCH_BUILD)/depth8,-DBENCH_DEPTH8)
	@$(call bench_runs,$(BENCH_BUILD)/depth8,_depth8,)

# Every run from random flop, memory and variable values, as the gate-level runs start.
bench-random:
	$(call bench_build,$(BENCH_BUILD)/random,--x-assign unique --x-initial unique)
	@status=0; \
	for seed in $(BENCH_SEEDS); do \
	  echo "seed $$seed"; \
	  $(call bench_runs,$(BENCH_BUILD)/random,_seed$$seed,+verilator+rand+reset+2 +verilator+seed+$$seed) || status=1; \
	done; \
	exit $$status

# The partner against a second copy of itself, with the code tables and CRCs against the worked examples.
bench-selftest:
	@mkdir -p $(BENCH_BUILD)
	verilator $(BENCH_FLAGS:srio_exerciser_tb=partner_loopback_tb) -Mdir $(BENCH_BUILD)/selftest \
	  tb/code_8b10b_pkg.sv model/srio_model_pkg.sv tb/bench_pkg.sv tb/partner_pkg.sv tb/partner_pcs.sv \
	  tb/link_partner.sv tb/selftest/partner_loopback_tb.sv > $(BENCH_BUILD)/selftest.build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_BUILD)/selftest.build.log | head -40; exit 1; }
	@$(BENCH_BUILD)/selftest/Vpartner_loopback_tb > $(BENCH_BUILD)/selftest.log 2>&1; \
	  grep -v '^- ' $(BENCH_BUILD)/selftest.log | tail -n 4; \
	  grep -v '^- ' $(BENCH_BUILD)/selftest.log | tail -n 1 | grep -q '^BENCH PASS$$' \
	    && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/selftest.log

# The timeouts run against an acknowledgement time-out one link cycle short, whose first link-request comes 2,049
# cycles after the packet, and against a link-request that cuts into a started clock-compensation sequence instead
# of waiting for its second half. The run must fail on both.
TIMEOUT_SELFTEST      := $(BENCH_BUILD)/timeout_selftest
COMPENSATION_SELFTEST := $(BENCH_BUILD)/compensation_selftest

bench-timeout-selftest:
	@rm -rf $(TIMEOUT_SELFTEST) && mkdir -p $(TIMEOUT_SELFTEST)
	cp -r rtl $(TIMEOUT_SELFTEST)/rtl
	sed -i 's/ACK_TIMEOUT      = 2048;/ACK_TIMEOUT      = 2047;/' $(TIMEOUT_SELFTEST)/rtl/link_tx.sv
	grep -q 'ACK_TIMEOUT      = 2047;' $(TIMEOUT_SELFTEST)/rtl/link_tx.sv || { echo "bench-timeout-selftest: edit not taken"; exit 1; }
	@if $(MAKE) --no-print-directory bench RUN=timeouts RTL_DIR=$(TIMEOUT_SELFTEST)/rtl BENCH_BUILD=$(TIMEOUT_SELFTEST) \
	    > $(TIMEOUT_SELFTEST)/bench.log 2>&1; then \
	  echo "bench-timeout-selftest: the timeouts run passed a time-out one cycle short"; exit 1; fi
	@grep -q 'timeouts: link-request 2049 cycles after the last data column' $(TIMEOUT_SELFTEST)/timeouts.log \
	  || { echo "bench-timeout-selftest: failed, but not on the first link-request"; tail -5 $(TIMEOUT_SELFTEST)/bench.log; exit 1; }
	@echo "bench-timeout-selftest: the timeouts run failed on a link-request after 2,049 cycles, as it must"
	@rm -rf $(COMPENSATION_SELFTEST) && mkdir -p $(COMPENSATION_SELFTEST)
	cp -r rtl $(COMPENSATION_SELFTEST)/rtl
	sed -i 's/((recovery != RECOVERY_NONE) \& ~compensation_second);/(recovery != RECOVERY_NONE);/' \
	  $(COMPENSATION_SELFTEST)/rtl/link_tx.sv
	grep -q '| (recovery != RECOVERY_NONE);' $(COMPENSATION_SELFTEST)/rtl/link_tx.sv \
	  || { echo "bench-timeout-selftest: edit not taken"; exit 1; }
	@if $(MAKE) --no-print-directory bench RUN=timeouts RTL_DIR=$(COMPENSATION_SELFTEST)/rtl \
	    BENCH_BUILD=$(COMPENSATION_SELFTEST) > $(COMPENSATION_SELFTEST)/bench.log 2>&1; then \
	  echo "bench-timeout-selftest: the timeouts run passed a link-request that splits a clock-compensation sequence"; \
	  exit 1; fi
	@grep -q 'timeouts: no clock-compensation sequence started at' $(COMPENSATION_SELFTEST)/timeouts.log \
	  || { echo "bench-timeout-selftest: failed, but not on the delayed link-request"; \
	       tail -5 $(COMPENSATION_SELFTEST)/bench.log; exit 1; }
	@echo "bench-timeout-selftest: the timeouts run failed on a link-request that splits a sequence, as it must"
