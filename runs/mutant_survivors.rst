Mutants that survive sign-off's draw
====================================

Sign-off's mutant check on r3_eco drew two mutants that the top-level bench does not catch (recorded sign-off run,
*Layout at the outline with the channel-entry clock trunk*):

.. code-block:: text

   note: survivor 21 (all): rtl/sync_2ff.sv:17: u_reg_ring.u_core_sender.u_far_reset_sync.stage1 is never reset
   note: survivor 107 (control): rtl/link_tx.sv:1256: u_link_tx.status_due is never reset

Far-reset synchronizer
----------------------

u_far_reset_sync brings the core reset into clk_ring for the register ring's core sender. With its first stage out
of the reset, a ring reset alone leaves that stage at 1 while the core runs, so after the release the sender sees
the core running one clk_ring edge early and sends the defaults to the core one clk_ring cycle (40 ns) sooner. The
specification bounds that delivery only from above (a written value reaches its domain within 32 clk_ring cycles),
so the top-level bench, which sees only the block's ports, has nothing to hold the earlier word against. A check of
the exact cycle at the ports would test the implementation rather than the specification.

The property that the mutant breaks belongs to the synchronizer itself: after its own reset a two-flop
synchronizer holds its output low for the first edge whatever its input, and passes a level after exactly two
edges. The unit test tests/units/sync_2ff_tb.sv checks that for the release between edges, for a reset asserted
in mid-cycle and for both directions of the input, on the reset and the plain forms. ``make test-infra`` runs it
with the other unit tests of the FIFO and the ring (11 passed, 0 failed). ``make test-infra-selftest`` runs it on
a copy of the synchronizer with the stage 1 reset line removed, which is mutant 21 applied to every instance, and
it fails as it must:

.. code-block:: text

   selftest: the synchronizer without the stage 1 reset failed as it must
     ERROR 200 ns: q rose at the first edge after the release, so stage 1 kept a value through the reset
     ERROR 480 ns: q rose at the first edge after a reset in mid-cycle

Sign-off draws its mutants against the top-level bench only (an extra bench of the same top does not count at a
release), so mutant 21 still counts as a survivor there. The unit test was not run under sign-off's mutant
check, and sign-off was not run again for it, since the RTL, the bench and the layout are unchanged.

Transmitter status flag
-----------------------

Sign-off's mutant removes the flop's asynchronous reset and leaves its data path as it is. During a link reset
status_count is held at zero, so the flop's next value is zero, and it takes that zero at the first clock edge of
the reset, since clk_link runs through every reset of at least 320 ns as the specification requires. From then on it
holds the same value as the flop with reset, so no test at the ports can tell the two apart. The bench's link-start
check in test=resets catches an RTL copy in which the flag holds its value through the reset, but that is not the
mutant that sign-off draws. It stays listed as a survivor with this reason.
