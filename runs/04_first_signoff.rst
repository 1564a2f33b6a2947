.. ------------------------------------------------------------------
.. 04_first_signoff.rst   first sign-off of the routed block
.. ------------------------------------------------------------------

==============================
Run 04: First routed sign-off
==============================

The first routed layout (flow from the working tree after commit
``98228e7``, 113,187 cells, zero router violations, flow slack +0.263 ns setup
and +0.058 ns hold) was copied and judged by the sign-off command's structure,
crossings, size, timing and layout groups, then by its DRC and LVS decks.

The report's failing lines were these.

.. code-block:: text

   ERROR structure  yosys: Cannot add cell `\scan_en_tree_0_0' because a signal
                    with the same name was already created
   FAIL  parasitics 810 of 114089 loaded nets have no or partial parasitics:
                    scan_en_tree_0_0, scan_en_tree_0_1, ...
   FAIL  slack      setup/func/slow_1p08V_125C: -0.060605 ns,
                    g_lane[0].u_lane.partial_sum[1][1][0] -> tree_sum_row[1][2]
   FAIL  slack      hold/func/fast_1p32V_m40C: -0.00044 ns,
                    u_rx_ingress.wr_data[53] -> u_cap_bank2.u_macro/A_DIN[53]
   PASS  lvs        11 of 11 items passed, 1126 s
   PASS  drc        3 of 3 items passed, 2677 s

Crossings, power and IR drop could not run, because they read the same
netlist. Placement, grid, antenna, macros, electrical, corners, clocks, sdc,
constrained and exceptions passed.

The scan-enable buffer tree gave each buffer and its output net one name, so
the netlist could not be read and the extraction lost those nets. Buffers and
nets now have distinct names.

The flow had timed both corners with one nominal extraction, while sign-off
takes the extraction rules' capacitance times 1.12 at the slow corner and
0.88 at the fast one. With sign-off's own parasitics, the flow's timer
reproduced -0.0607 ns and -0.0005 ns exactly. The flow now scales its wire
estimates and its extraction per corner in the same way.

Write paths into the SRAMs lose about 0.11 ns of hold from global route to
the extracted fast corner. The flow's constraints add 0.1 ns of hold
uncertainty at the SRAM clock pins, on top of the general hold margin.

The figures below compare this run with run 05, which carried the fixes.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 04
     - Run 05
   * - Setup, func, slow
     - -0.061 ns
     - +0.274 ns
   * - Hold, func, fast
     - -0.0004 ns
     - +0.083 ns
   * - Hold, shift, fast
     - -0.0004 ns
     - +0.083 ns
   * - Structure, crossings, power, IR drop
     - could not run
     - pass (143.8 mW, 3.4 mV)
   * - Global route overflow
     - 67
     - 27
   * - Cells, fill excluded
     - 113,187
     - 115,057
