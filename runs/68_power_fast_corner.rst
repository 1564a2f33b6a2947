.. ------------------------------------------------------------------
.. 68_power_fast_corner.rst   power at the fast corner with delays
.. ------------------------------------------------------------------

===========================================================
Run 68: Power at the fast corner with routed delays
===========================================================

Release 1.4 had its workload power with routed delays only at the typical
and slow corners (run 63), and the fast corner's figure came from the
zero-delay activity of the sign-off command's power check. The chip's
supply is sized for the largest figure, so ``make power-timed-fast`` now
writes an SDF of the fast corner, runs the workload and idle benches on
the final netlist annotated with it, and reads their activity and that of
the zero-delay runs with the fast corner's views (cells at
``fast_1p32V_m40C``, SRAMs at ``fast_1p32V_m55C``).

It ran on run 61's layout (final DEF MD5
``44d67bddc28df132618695264ee5c5d7``) with the sign-off command's
extraction of the typical and fast corners from run 61, in the working
tree that became commit ``6a35748``. The idle runs were added to the target
while the workload ran, so they ran in a second invocation beside it, and
the report was read again with ``6a35748``'s report script:

.. code-block:: text

   make -j2 power-timed-fast POWER_SIM_THREADS=3 POWER_THREADS=3 POWER_DIR=<own folder> \
        POWER_SPEF_TYP=<run 61>/typ_1p20V_25C.spef POWER_SPEF_FAST=<run 61>/fast_1p32V_m40C.spef
   make -j2 power-idle-zero power-idle-timed-fast POWER_SIM_THREADS=2 POWER_THREADS=2 <same folder and files>
   make power-timed-fast-report <same folder and files>

The first invocation took 1,156 s, the second about four minutes. The bench
found the same window as run 63 (``search 3, cycles 19107 to 27478``), and
the timed runs reported no timing check violation. The report reads:

.. code-block:: text

   analysis                                internal  switching    leakage      total
   workload_zero fast_1p32V_m40C             84.747     49.317      0.052    134.116
   workload_timed_fast fast_1p32V_m40C      111.521     73.323      0.052    184.896
   idle_zero fast_1p32V_m40C                  2.310      1.318      0.052      3.680
   idle_timed_fast fast_1p32V_m40C            2.310      1.318      0.052      3.680

The table below sets the fast corner beside run 63's corners, in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow (run 63)
     - Typical (run 63)
     - Fast (run 68)
   * - Workload, with delays
     - 125.87
     - 150.79
     - 184.90
   * - Workload, without delays
     - 91.17
     - 108.89
     - 134.12
   * - Idle
     - 2.61
     - 3.07
     - 3.68
   * - Energy of one search, with delays (uJ)
     - 6.796
     - 8.141
     - 9.983

The delays raise the workload's power by 37.9% at the fast corner, against
38.5% at typical. Of the 50.8 mW that they add, 42.1 mW is in the logic
group (the lanes' multipliers and trees, 37.5 to 79.6 mW) and 8.3 mW in the
registers. The SRAMs (29.9 mW) and the clock network (16.6 mW) are the same
with and without delays. Idle has no glitch, so both idle runs read the same.

The zero-delay workload reads 134.1 mW here and 132.7 mW in the sign-off
command's power check at the same corner (run 61); the two read the same
layout from different activity files and were not reconciled further.

The lanes' glitch factor of the current-density check was not recomputed
at the fast corner.
