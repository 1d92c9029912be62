Configuration order and the response time-out after TIMEOUT 0
=============================================================

Two faults of release 1.2 were seen at the ports. The ring sent pending core words lowest address first, so after a
core reset, or when TIMEOUT, CAPTURE_SELECT and SCRIPT_START were written back to back ahead of CONTROL, the run
word reached the core before the words written for the run. The script then restarted at the default or old
SCRIPT_START with the old srcID. In the TID table each TID took its deadline once, at the take, from the TIMEOUT then
in effect. A TID taken under TIMEOUT 0 kept a deadline one unit after its take, and a change of TIMEOUT restarted
only held entries, so the stale deadline fired as soon as TIMEOUT was not 0 and good answers were counted late.

Fix, at commit 688fa73:

- ring_config_sender keeps the set of words that were pending when the run word was written, and sends the run word
  only once none of them is pending. After a reset of the far domain every other word is ahead of it. After the
  ring's own reset nothing is, so the default CONTROL 0 stops a running script before the other defaults arrive.
- tid_table restarts the period of every busy and held entry when TIMEOUT changes, and compares no deadline in the
  cycle of the restart, when the old ones are still in place.

Three runs were added to the top-level testbench, written from the specification: config_after_reset,
config_order and timeout_restart. Each was run with ``make bench RUN=... RTL_DIR=`` on a copy of release 1.2's
sources (rtl/ of 37fe38c with its FIFO patch applied) and on the repaired RTL.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2's RTL
     - repaired RTL
   * - config_after_reset
     - FAIL, 7 failures: after the reset the first packet is index 0's (dest 66, address 0000bad0, srcID 01) where
       index 50's (dest 22, address 00005000, srcID 5a) is due, and the same in the round in a WAIT
     - pass
   * - config_order
     - FAIL, 15 failures: rounds 0 to 5 start at the old SCRIPT_START or with the old srcID; round 6, with spaced
       frames, passes
     - pass
   * - timeout_restart
     - FAIL, 11 failures: 2 time-outs and 2 late answers after the write of 0x400 (the first capture record 697 ns
       after it, 17 TIDs busy), 1 and 1 after the ring reset (25 TIDs busy)
     - pass, slowest answer 256 link cycles

Lines from the runs on release 1.2's RTL:

.. code-block:: text

   BENCH FAIL at 10726.3 ns: config_after_reset: restart after a core reset with the script halted, SCRIPT_START 50: the first packet is ackID 1 ftype 6 ttype 0 dest 66 src 01 tid 00 addr 0000bad0 status 0 payload 8, expected address 00005000, destID 22 and srcID 5a
   BENCH FAIL at 6294.3 ns: config_order: round 0, SCRIPT_START 0 to 40: the first packet is ackID 0 ftype 6 ttype 0 dest 22 src 01 tid 00 addr 00006000 status 0 payload 8, expected address 00006400, destID 22 and srcID 01
   BENCH FAIL at 21405.1 ns: timeout_restart: after a write of 0x400, CHECKER_STATUS2 counts 2 more time-outs and 2 more late responses, although the partner answered every request within 256 link cycles

What failed on the way:

- The scoreboard let a restarted script's first packets carry srcID 01 after a core reset. That allowance had hidden
  the first fault, and it was removed.
- A first form of the ring fix sent the run word after every other pending word. test=resets failed on it: after a
  ring reset alone the ring sent every default again, and the running script built four packets with the default
  DEVICE_ID before CONTROL 0 stopped it (``BENCH FAIL at 18726.3 ns: scoreboard: script packet 43 (descriptor 0) is
  ... src 01 ..., expected ... src 5a``). A second form that set the words ahead whenever the far domain was seen
  not running failed the same way, since the ring's own reset also clears its far-reset synchronizer. The final form
  fills the set after a far reset only once the far domain has been seen running since the ring's reset.

The layout was started again from each form. The first form's synthesis gave 1,201,516 um2 of cells at the
floorplan, 0.4% less than the frozen RTL's through a different mapping, and 52.88% on the released die, so the die
was recomputed to 2,109.12 um wide for 53.00%. The second form's run on that die reached global route with no
overflow and a worst slack of -0.02 ns. The final form's synthesis gave 1,206,561 um2, 53.14% on the narrower die
and 53.01% on the released one, so the released die was kept and the layout started again on it as variant r4.

With the final RTL, ``make bench`` passed 12 of 12 runs, ``make test-infra`` passed (the register ring's unit bench
among them), and ``signoff run signoff/srio_exerciser.toml --only lock,design,bench,coverage,mutants -j 3`` gave
SIGNOFF PARTIAL with every check run passing: bench 18 of 18, lines 97.39%, branches 95.81% (no line or branch of
the two changed units left out), mutants 29 of 30 and 19 of 20, with the two survivors of earlier runs.

Not covered:

- The order of TIMEOUT and CAPTURE_SELECT against CONTROL is written but not seen at the ports.
- Case A waits about 4 us after the packet before the reset, not 30 us.
- A real time-out 65,536 cycles after a change (about 0.5 ms of simulation), held TIDs across a change, a change
  from one non-zero TIMEOUT to another, and the 16-bit wrap of an old deadline are not run.
- A core reset at the same instant as a ring reset sends the default CONTROL 0 first. The core has just taken the
  same defaults, so the order is not seen at the ports, and no run checks it.
- Only seed 1 at the default FIFO depth was run; bench-random was not.
