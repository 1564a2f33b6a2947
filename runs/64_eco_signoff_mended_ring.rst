.. ------------------------------------------------------------------
.. 64_eco_signoff_mended_ring.rst   dry run's sign-off on release 1.4
.. ------------------------------------------------------------------

=========================================================================
Run 64: Whole sign-off of the metal-only dry run on the mended ring node
=========================================================================

The metal-only dry run (``tests/eco/README.rst``) was rebased on the
gated RTL in run 59. The locked testbench's four new lines in its
``ring_reset`` run moved two hunks of the bench patch, which ``eco-src``
then refused ("applies only with an offset or fuzz"); commit ``58d2f1c``
regenerates the hunks with no other change. On run 61's layout (final DEF
MD5 ``44d67bdd``) CI's ECO part then passed: the patched bench 12 of 12,
3 changes on 28 spares, 59 nets routed with no router violation, no base
cell changed, the longest new net 363.7 um, setup +0.243 ns at slow and
hold +0.134 ns at fast by the flow's timer, and the frozen (4 of 4) and
equivalence (6 of 6) checks.

This run is the whole sign-off command on the variant, in the main
checkout's build of commit ``54be89a`` (the same final DEF as run 61), as
``make eco-signoff`` runs it but with the record option, because the
variant's recorded figures were release 1.3's:

.. code-block:: text

   make eco-synth eco-layout THREADS=4
   signoff run signoff/tmu_eco.toml -j 6 --record

It took 3,388 s and ended with:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed, 3364 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tmu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes of base layers, pins, pin order and
outline. Equivalence proved 76 outputs, 9,336 registers and 2,128 macro
inputs equal to the patched netlist. The variant's slack against run 61's
layout is listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 61
     - Run 64 (dry run)
   * - Setup, func, slow / typical / fast (ns)
     - +0.257 / +1.814 / +2.422
     - +0.252 / +1.814 / +2.422
   * - Hold, both modes, slow / typical / fast (ns)
     - +0.386 / +0.224 / +0.117
     - +0.386 / +0.224 / +0.117
   * - Power, slow, zero delay (mW)
     - 89.91
     - 89.92

The worst setup path is the same in both (``u_lag_bank1`` to
``u_interp.fetch_data[51]``). The record's ``tmu_eco`` rows are written
again from this run. The dry run's layout is not released.
