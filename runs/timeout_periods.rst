Response time-out periods at non-zero TIMEOUT
=============================================

No run of the bench let a response time out at a non-zero TIMEOUT after a change, changed TIMEOUT between two
non-zero values, or carried a held TID across a change. The three rules of section "TIDs" of *SRIO link exerciser:
external interface* that cover this (a time-out between TIMEOUT x 64 and (TIMEOUT + 1) x 64 clk_core cycles, the
restart of every busy and held TID at a change, and a held TID freed after one more period) were seen only at
TIMEOUT 0 and at the default. A new last part of the run timeout_restart covers them. The RTL is unchanged.

The part
--------

It starts from the free TIDs and the default TIMEOUT that the rest of timeout_restart leaves, and writes TIMEOUT 8.
TIMEOUT is 8 or 32 units of 64 clk_core cycles, about 60.1 link cycles a unit. Requests are NWRITE_R, and the
partner drops an answer, answers after a set delay, or holds it until the run releases it. The counters of
CHECKER_STATUS0 and 2 are read by snapshot and compared step by step.

- An unanswered request at TIMEOUT 8: no time-out in a snapshot started 359 link cycles after it, one in a snapshot
  started 738 cycles after it.
- Four answers 357 cycles after their requests count good. Six answers at 544 cycles and two at 662 count as eight
  time-outs and eight late answers.
- TID 0 times out at TIMEOUT 8 and is held. TIMEOUT goes to 32 and, 4 units later, back to 8. A stream of requests
  answered at once shows when TID 0 is taken again, which must be at least 8 units after the second change
  (it came after 593 link cycles, against 481 to about 780 allowed).
- TIMEOUT from 32 to 8 with three requests busy: an answer 303 cycles after the change to a request 544 cycles old
  counts good, and the unanswered request and an answer 723 cycles after the change are two time-outs.
- TIMEOUT from 8 to 32 with four requests busy: answers after 9 units and just inside the new period count good, and
  no time-out comes before 31 units.

Latency between the TID table and the ports is allowed for as one unit each way where an answer must count good or
a TID must be free. A late answer needs no margin, since a request is timed from its arrival at the partner and an
answer from the partner's start of sending. A TIMEOUT write counts as changed from the start of its ring frame to
160 link cycles (32 clk_ring cycles) after it.

Results
-------

The part was first written as a thirteenth run, timeout_periods, and passed at seeds 1 to 12 in 99 us of
simulated time each. Sign-off's design check failed it (``fail bench/runs: 13 runs (at most 12)``), as the plan
allows 12 runs, so it now runs last inside timeout_restart.

.. list-table::
   :header-rows: 1

   * - RTL
     - thirteenth run, seeds 1 to 12
     - inside timeout_restart, default seed
   * - rtl/ as it stands
     - pass, 0.2 to 0.3 s each
     - pass at seeds 1 to 12, 138 to 143 us simulated, 0.3 s each
   * - tid_table's time-out one unit late
     - fails at all 12 seeds
     - fails (8 answers near the boundary count 2 good, 6 time-outs and 6 late)
   * - only held TIDs restarted at a change (busy ones not)
     - fails
     - fails in the earlier part of the run and in three checks of this part
   * - a held TID restarted only when the new period ends sooner
     - fails
     - not run
   * - no restart at all, or held TIDs not restarted
     - fails, by a stall: the TIDs that the power-up reset holds stay held for about 490 us
     - not run

Lines from the planted faults, inside timeout_restart:

.. code-block:: text

   BENCH FAIL at 82805.1 ns: timeout_periods: 8 answers 544 and 662 link cycles after the request, CHECKER_STATUS0 and 2 count 2 good, 6 time-outs and 6 late, expected 0, 8 and 8
   BENCH FAIL at 114445.1 ns: timeout_periods: TIMEOUT from 32 to 8, no answer and an answer 723 link cycles after the change, CHECKER_STATUS0 and 2 count 2 good, 0 time-outs and 0 late, expected 1, 2 and 1

and from the thirteenth run:

.. code-block:: text

   BENCH FAIL at 50365.1 ns: timeout_periods: TID 0 sent again 93 link cycles after TIMEOUT went from 32 back to 8, it must stay held for 481

``make bench`` passes 12 of 12 runs.

Not covered and weak:

- A time-out one unit late is caught by only one or two of the six answers near the boundary at each seed,
  depending on where a request falls within its unit. It was caught at all 12 seeds, with little to spare.
- No check catches a time-out one unit early, since answers that must count good leave two units for latency.
- The moment of a TIMEOUT change is known only to within 160 link cycles, the specified 32 clk_ring cycles.
- The one-unit latency margins are the run's own assumptions, not figures of the specification.
- The steps are fixed, so seeds move little: TID 0 came back after 593 cycles at 10 seeds and 545 at 2.
- The 16-bit wrap of an old deadline is not run.
