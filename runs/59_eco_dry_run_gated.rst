.. ------------------------------------------------------------------
.. 59_eco_dry_run_gated.rst   dry run's patches on release 1.4's RTL
.. ------------------------------------------------------------------

=====================================================
Run 59: Dry run of a metal-only fix on the gated RTL
=====================================================

The dry run's patches no longer applied to the gated RTL: ``make eco-src``
stopped on the identity hunk of ``rtl.patch``, since the release's revision
is now 2. The RTL and model patches were rebased so that the fix raises the
revision from 2 to 3 (commit ``f60a0b1``). ``make eco-bench`` then passed 12
of 12 runs on the patched RTL and failed 6 of 12 on the unpatched RTL, and
``make eco-synth`` gave 101,571 cells with 9,336 registers.

``tests/eco/patch.tcl`` first set bit 4 of the identity with an OR of the
register's input. On run 57's layout ``signoff run signoff/tmu_eco.toml
--only frozen,equiv`` failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 183 s
           fail registers: 1 of 9336 registers' next states differ from the synthesised netlist: u_regs.acc_rdata[4]

The OR also set the bit while the core was in reset. Commit ``46ead75``
routes it through a MUX2 that keeps the register's own input in reset, as
bit 5 already did, and gives the result register its new name. The metal-only
stage used 28 spares, rerouted 59 nets with no router violation and no base
cell changed (longest new net 356.0 um, setup at slow +0.241 ns by the
flow's timer), and both checks passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 98 s
   PASS  frozen       4 of 4 items passed, 157 s

CI's entry ran the same steps on a fresh clone of ``46ead75`` and passed
its ``eco`` part. The whole sign-off of the variant, ``make eco-signoff``,
was not run.
