.. ------------------------------------------------------------------
.. 08_full_signoff.rst   full sign-off of the frozen design
.. ------------------------------------------------------------------

=======================================
Run 08: Full sign-off, frozen design
=======================================

The layout was built by ``make finish`` from commit ``5824944`` and judged by
every check of the sign-off command. The RTL and outline freeze of commit
``9ad6fb7`` rebuilds this layout bit for bit (the final DEF and netlist
compare equal), so the run stands for the frozen design.

Every check passed but one. The record check failed because
``runs/signoff.csv`` had no row yet, and it was written by the recording run
that followed.

.. code-block:: text

   PASS  slack     30 of 30 items passed
   PASS  drc       3 of 3 items passed
   PASS  lvs       11 of 11 items passed
   PASS  rtl       6 of 6 items passed
   PASS  mutants   2 of 2 items passed
   PASS  gatesim   24 of 24 items passed
   ERROR record    runs/signoff.csv has no row for tmu: run once with --record
   SIGNOFF FAIL tmu (not signed off): 29 passed; failed: record

The main figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - 0.283 / 1.77 / 2.415 ns
   * - Setup slack, shift, slow / fast
     - 5.335 / 6.021 ns
   * - Hold slack, func, fast / typical / slow
     - 0.084 / 0.157 / 0.251 ns
   * - Hold slack, shift, fast
     - 0.084 ns
   * - Clock latency and skew of clk (slow)
     - 1.765 ns, 0.267 ns
   * - Port register skew
     - 0.114 ns
   * - Power on the workload run
     - 143.6 mW, 37.3 mW of it in the SRAMs
   * - Static IR drop
     - 3.34 mV, 0.28% of 1.2 V
   * - Placed cells, cell area, utilization
     - 116,017, 1,630,331 um2, 62.9%
   * - Router, DRC deck
     - 0 violations, 0 violations
   * - Coverage, lines and branches
     - 99.5%, 99.0%
   * - Mutants, all and control
     - 90%, 90%
   * - Search cycles, 512 lags over 512 samples
     - 8,371 (overhead 179)

The layout flow read +0.274 ns of setup and, with its extra 0.1 ns of SRAM
hold margin, +0.005 ns of hold at the fast corner. Sign-off read +0.283 ns and
+0.084 ns, so the flow's corner scaling agrees with sign-off within 10 ps on
setup. The global route overflowed by 10 tracks, and the detailed router
cleared them with no violation.
