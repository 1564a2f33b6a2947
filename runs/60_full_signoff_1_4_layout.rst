.. ------------------------------------------------------------------
.. 60_full_signoff_1_4_layout.rst   whole sign-off of release 1.4's layout
.. ------------------------------------------------------------------

==============================================
Run 60: Whole sign-off of release 1.4's layout
==============================================

``make signoff THREADS=8`` ran on a fresh clone of ``2175465`` with an empty
``build/``. It rebuilt the layout of run 57 (final DEF MD5
``55d82be2c29555164db8fdba0c55ef76``), and the sign-off command printed:

.. code-block:: text

   FAIL  rebuilt      0 of 5 items passed, 2 s
   PASS  drc          3 of 3 items passed, 3406 s
   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 1067, recorded as 1061 (within 0.02)
           fail power_mw: 90.139, recorded as 118.58 (within 2.37)
   SIGNOFF FAIL tmu (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

Every other check passed, mutants and coverage among them. Both failures
are release 1.3's recorded files against the new layout. ``rebuilt`` held
the committed views of release 1.3 to the new block; commit ``9db461d``
commits the views that this run wrote from the same DEF. ``record`` held
release 1.3's recorded power and excepted endpoints; ``signoff run
signoff/tmu.toml --only power,exceptions --record -j 8`` on the same layout
wrote them again in 403 s (``power_mw=90.139``, ``excepted_endpoints=1067``),
and commit ``0306898`` commits ``runs/signoff.csv``. No whole run has yet
judged the renewed views and record together.

The sign-off figures against release 1.3's (run 44) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.3
     - Run 60
   * - Setup, func, slow / typical / fast (ns)
     - +0.187 / +1.792 / +2.462
     - +0.249 / +1.819 / +2.444
   * - Setup, shift, slow / typical / fast (ns)
     - +5.278 / +5.737 / +6.001
     - +5.332 / +5.779 / +6.020
   * - Hold, both modes, slow / typical / fast (ns)
     - +0.397 / +0.230 / +0.119
     - +0.266 / +0.139 / +0.067
   * - Power, slow, zero delay (mW)
     - 118.6
     - 90.1
   * - Static IR drop, slow
     - 0.25%
     - 0.25% (2.72 mV)
   * - Placed cells, cell area (um2)
     - 118,027, 1,658,177
     - 119,790, 1,686,625
   * - Throughput (cycles)
     - 8,371
     - 8,371

Hold at fast is +0.067 ns, worse than release 1.3's +0.119 ns. The worst
paths are scan links between registers behind different clock gates, such
as ``u_align.ref_word[83]`` to the scan input of ``u_align.win_ref[83]``:
the capture register's gated branch arrives 0.117 ns after the launch
register's, because the tree builder balances gated branches only coarsely,
and the flow repairs hold only below its 0.1 ns margin in the layout
constraints. The path meets hold with 67 ps.

The mutant check passed its bars with one survivor in new logic: mutant
112, ``state == SEARCH`` stuck at 0 in the schedule gate's enable, which
``plan_valid`` keeps open through the search. It has no formal proof yet.

Not judged in this record: the project's own scripts after the sign-off
command (scan shift, four-state, clock report, power at fast, current
density, views, chip trial and the reset runs), which were still running
when the record was written.

The routed layout is drawn in ``doc/images/tmu_final_1_4.png`` by
``flow/tmu/image.tcl`` at the finish stage of the same DEF.
