Sign-off of the head and the clean rebuild
==========================================

Sign-off at commit 8d57a9a
--------------------------

The bench gained the scan_clk check of the resets run after the recorded sign-off run on fp16_eco, so we ran the
whole command again at commit 8d57a9a on the same layout, without ``--record``:
``signoff run signoff/srio_exerciser.toml -D variant=fp16_eco -j 6 --out build/so_head`` (45 minutes, beside a
flow run at 8 threads). It compared every recorded figure with runs/signoff.csv and the locked limits with their
copies in signoff/.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 266 s
   PASS  slack        57 of 57 items passed, 889 s
   PASS  gatesim      18 of 18 items passed, 2188 s
   PASS  drc          3 of 3 items passed, 2241 s
   PASS  mutants      2 of 2 items passed, 2403 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.1056 hold_slack_ns=0.030898 timed_endpoints=87544 ...
   SIGNOFF PASS srio_exerciser: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the recorded one to the six digits that runs/signoff.csv keeps. The mutant check caught 29 of 30 over all modules (1 more proved
equivalent) and 19 of 20 in control logic, against 28 and 19 before the new check.
