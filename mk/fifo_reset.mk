# RESET RACE OF THE FIFO POSITIONS
# A reset that clears a FIFO position asynchronously can reach the position flops before wr_ready and the
# far-reset synchronizers (design review, case R20). The sweep resets one side at a time at offsets around its
# pushing or popping edges, with the position flops RACE_SKEW ns ahead of every other load of the reset.
RACE_BUILD   = $(BUILD)/fifo_reset
RACE_FIFO   ?= rtl/async_fifo.sv
RACE_SKEW   ?= 0.3
RACE_PASSES ?= 4
RACE_BENCH   = tests/units/async_fifo_reset_race_tb.sv tests/units/async_fifo_reset_race_sweep.sv
RACE_PATCH   = tests/units/async_fifo_reset_race_write_clear.patch

.PHONY: fifo-reset-race fifo-reset-race-selftest

# One sweep: $(1) FIFO source, $(2) its sync_2ff source, $(3) run folder.
# The copy under test gives every position flop with an asynchronous clear its own reset variable, declared
# ahead of the storage, which the testbench drives before the port. The copy fails to build if a position flop
# is left on the port's reset.
define race_sweep
	@mkdir -p $(3)
	@perl -0pe 's/^(  \/\/ STORAGE AND GRAY POINTERS\n)/  logic wr_position_rst_n;\n  logic rd_position_rst_n;\n\n$$1/m or die "no storage section\n"; \
	  s/(negedge (wr|rd)_)rst_n(\) begin\n\s*if \(!\2_)rst_n(\) begin\n\s*\2_position <=)/$$1position_rst_n$$3position_rst_n$$4/g' \
	  $(1) > $(3)/async_fifo.sv
	@! perl -0ne 'exit(/negedge (wr|rd)_rst_n\) begin\s*if \(!\1_rst_n\) begin\s*\1_position\s*</ ? 0 : 1)' $(3)/async_fifo.sv \
	  || { echo "$(3): a position flop is still cleared from the port"; exit 1; }
	@echo "$(3): $(1), $$(grep -c 'negedge .._position_rst_n' $(3)/async_fifo.sv) positions cleared asynchronously"
	@iverilog -g2012 -DRACE_SKEW=$(RACE_SKEW) -DRACE_PASSES=$(RACE_PASSES) -s async_fifo_reset_race_tb \
	  -o $(3)/sweep.vvp $(RACE_BENCH) $(2) $(3)/async_fifo.sv 2> $(3)/compile.log \
	  || { grep -v sorry $(3)/compile.log; echo "$(3): compile failed"; exit 1; }
	@start=$$(date +%s); timeout 900 vvp -n $(3)/sweep.vvp > $(3)/sweep.log 2>&1; \
	  echo "$(3): simulation exit status $$?, $$(( $$(date +%s) - start )) s"
	@grep -v '^ERROR\|\$$finish' $(3)/sweep.log | sed 's/^/  /'
endef

# The FIFO must deliver no wrong word or packet.
fifo-reset-race:
	$(call race_sweep,$(RACE_FIFO),$(dir $(RACE_FIFO))sync_2ff.sv,$(RACE_BUILD)/final)
	@log=$(RACE_BUILD)/final/sweep.log; \
	grep -Eq '^[0-9]+ passed, 0 failed$$' $$log && ! grep -q '^ERROR' $$log \
	  || { grep '^ERROR' $$log | head -n 20; echo "fifo-reset-race: FAIL"; exit 1; }
	@echo "fifo-reset-race: PASS"

# SELF-TEST
# A form that also clears the write position asynchronously is made from the FIFO by a patch and must fail with
# wrong words after write resets, and with nothing else.
fifo-reset-race-selftest:
	@mkdir -p $(RACE_BUILD)/selftest
	@patch -s -o $(RACE_BUILD)/selftest/earlier.sv $(RACE_FIFO) $(RACE_PATCH) \
	  || { echo "fifo-reset-race-selftest: $(RACE_PATCH) does not apply"; exit 1; }
	$(call race_sweep,$(RACE_BUILD)/selftest/earlier.sv,$(dir $(RACE_FIFO))sync_2ff.sv,$(RACE_BUILD)/selftest)
	@log=$(RACE_BUILD)/selftest/sweep.log; \
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log \
	  || { tail -n 5 $$log; echo "fifo-reset-race-selftest: the earlier form did not fail with its totals"; exit 1; }; \
	grep -q '^ERROR wrong word: .* write reset at' $$log \
	  || { echo "fifo-reset-race-selftest: no wrong word after a write reset"; exit 1; }; \
	! grep '^ERROR' $$log | grep -v '^ERROR wrong \(word\|packet\): .* write reset at' \
	  || { echo "fifo-reset-race-selftest: other checks failed too"; exit 1; }; \
	grep '^ERROR' $$log | head -n 4 | sed 's/^/  /'
	@echo "fifo-reset-race-selftest: the earlier form failed with wrong words after write resets, as it must"

# FAN-IN OF THE FIFO MEMORIES
# No flop cleared by a domain reset may feed a FIFO memory flop's D pin, except those that reach the memory
# only through wr_push (listed in the script). RESET_FANIN_NETLIST names another netlist.
RESET_FANIN_NETLIST ?= $(FLOW_WORK)/results/ihp-sg13g2/srio_exerciser/$(RELEASE_VARIANT)/6_final.v
RESET_FANIN_LIBS     = --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                       --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
RESET_FANIN_SELFTEST = $(RACE_BUILD)/fanin_selftest

.PHONY: fifo-reset-fanin fifo-reset-fanin-selftest

fifo-reset-fanin:
	@mkdir -p $(RACE_BUILD)
	@set -o pipefail; python3 scripts/fifo_reset_fanin.py $(RESET_FANIN_LIBS) $(RESET_FANIN_NETLIST) \
	  | tee $(RACE_BUILD)/fanin.log

# SELF-TEST
# Three copies of the netlist must fail, each for its own reason: one wr_position flop of the core-to-link FIFO
# moved from its tie cell to the RESET_B net of that FIFO's wr_ready, a line the parser cannot read, and the
# memory flops renamed.
fifo-reset-fanin-selftest:
	@mkdir -p $(RESET_FANIN_SELFTEST)
	@test -s $(RESET_FANIN_NETLIST) || { echo "fifo-reset-fanin-selftest: no netlist $(RESET_FANIN_NETLIST)"; exit 1; }
	@perl -0777 -pe '/\\u_c2l_fifo\.wr_ready\$$\S*\s*\([^;]*?\.RESET_B\(([^)]*)\)/ or die "no wr_ready flop\n"; my $$net = $$1; \
	  s/(\\u_c2l_fifo\.wr_position\[1\]\$$\S*\s*\([^;]*?\.RESET_B\()[^)]*/$$1$$net/ or die "no wr_position[1] flop\n"' \
	  $(RESET_FANIN_NETLIST) > $(RESET_FANIN_SELFTEST)/reset.v
	@sed '0,/^ *wire /s//@@ wire /' $(RESET_FANIN_NETLIST) > $(RESET_FANIN_SELFTEST)/parse.v
	@sed 's/_fifo\.memory\[/_fifo.storage[/g' $(RESET_FANIN_NETLIST) > $(RESET_FANIN_SELFTEST)/memory.v
	@status=0; \
	for case in reset parse memory; do \
	  python3 scripts/fifo_reset_fanin.py $(RESET_FANIN_LIBS) $(RESET_FANIN_SELFTEST)/$$case.v \
	    > $(RESET_FANIN_SELFTEST)/$$case.log 2>&1 && { echo "  $$case: passed"; status=1; continue; }; \
	  case $$case in \
	    reset)  expected='^FAIL u_c2l_fifo: u_c2l_fifo\.wr_position\[1\]\$$'; lines=1 ;; \
	    parse)  expected='^FAIL .*cannot parse'; lines=1 ;; \
	    memory) expected='^FAIL u_c2l_fifo: no memory flops found'; lines=2 ;; \
	  esac; \
	  if grep -q "$$expected" $(RESET_FANIN_SELFTEST)/$$case.log && \
	     [ $$(grep -c '^FAIL' $(RESET_FANIN_SELFTEST)/$$case.log) = $$lines ]; then \
	    echo "  $$case: $$(grep -m1 '^FAIL' $(RESET_FANIN_SELFTEST)/$$case.log)"; \
	  else \
	    echo "  $$case: failed without the expected line"; grep '^FAIL' $(RESET_FANIN_SELFTEST)/$$case.log | head -n 5; status=1; \
	  fi; \
	done; \
	[ $$status = 0 ] && echo "fifo-reset-fanin-selftest: every bad netlist failed, as it must" \
	  || { echo "fifo-reset-fanin-selftest: FAIL"; exit 1; }
