.. ------------------------------------------------------------------
.. 44_full_signoff_1_3.rst   full sign-off and recorded figures of release 1.3
.. ------------------------------------------------------------------

==============================================================
Run 44: Full sign-off and recorded figures of release 1.3
==============================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit ``adbc614``, which holds the core's reset flag hold, the reset bench
runs, the views rebuilt on the new layout and the specification of the
hold, with an empty build folder, on eight threads. It rebuilt the layout
from synthesis, ran the sign-off command with its figures written to
``runs/signoff.csv`` (committed in ``cd89ddc``), and ran the project's
scripts. Run 45 shared the machine. The target ended with exit status 0
after 4,481 s (74.7 min). The command's last lines were:

.. code-block:: text

   figures: bench_search_cycles=8371 bench_lanes=4 synth_cells=1.0163e+05 die_area_um2=3.827e+06
            core_area_um2=3.7057e+06 cell_area_um2=1.6582e+06 wire_length_um=6.1822e+06 power_mw=118.58
            period_ns=6.45 setup_slack_ns=0.18717 hold_slack_ns=0.11908 timed_endpoints=47831
            exceptions=10 excepted_endpoints=1061 max_delays_ns=46.45 search_cycles=8371
            search_overhead_cycles=179
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, levels, faults, record

The record check has nothing to judge in a run that writes the record. The
lock check passed. The mutant check caught 28 of 30 and 18 of 20, with
survivors 7, 21, 93 and 109 as before, in 1,674 s; the DRC deck with its
extra rules passed last, after 3,324 s. The project's scripts printed:

.. code-block:: text

   scan_shift: 16 passed, 0 failed
   xprop: 8 passed, 0 failed
   clock_report: PASS
   current_density: worst 41.0% of the limit on VDD Metal1 at (559.39, 1092.42), activity factor 2.17, allowed 60%
   current_density: worst 45.3% of the limit on VDD Metal1 at (559.39, 1092.42), activity factor 2.17, allowed 60%
   check_views: PASS, 0 failed
   route_trial: 349 pin nets and 8 feed-throughs; 0 unrouted; 0 overflow; 0 router violations; ...
   route_trial: 0 antenna violations; 257 of 257 block inputs read; worst cumulative area ratio 99.9% of its limit
   route_trial: PASS
   core_reset_twice: 22140 cases, 11303 refused, 10837 done, 0 violations
   core_reset_rule, first reset 13 cycles: 4680 cases, 2388 refused, 2292 done, 0 violations
   core_reset_rule, first reset 40 cycles: 4680 cases, 2379 refused, 2301 done, 0 violations
   ring_reset_twice: 14000 cases, 7000 dropped, 0 refused, 7000 done, 0 violations
   check_floorplan: 0 failed, 0 pending

The final DEF equals run 43's byte for byte (MD5 ``a8b80013``).

2. Figures
==========

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2 (run 42)
     - Release 1.3 (run 44)
   * - Setup slack, ``func``, slow, typical, fast
     - +0.236, +1.689, +2.377 ns
     - +0.187, +1.792, +2.462 ns
   * - Setup slack, ``shift``, slow, typical, fast
     - +5.389, +5.816, +6.039 ns
     - +5.278, +5.737, +6.001 ns
   * - Hold slack, both modes, slow, typical, fast
     - +0.401, +0.235, +0.123 ns
     - +0.397, +0.230, +0.119 ns
   * - Worst setup path, ``func``, slow
     - ``u_lag_bank0`` read to ``u_interp.fetch_data[47]``
     - ``u_ref_bank0`` read (``A_DOUT[32]``) to ``u_align.ref_word[32]``
   * - Worst hold path, fast
     - ``g_lane[1].u_lane.passed[1][9]`` to ``accumulator[1][18]``
     - ``u_align.window[208]`` to ``g_lane[0].u_lane.operand_rx[10]``
       (scan input)
   * - Synthesized cells, placed cells, spare cells
     - 102,136, 118,272, 2,256
     - 101,628, 118,027, 2,256
   * - Standard-cell area
     - 1,659,064 um2
     - 1,658,177 um2
   * - Wire length
     - 6.161 m
     - 6.182 m
   * - Global route overflow (flow)
     - 9 tracks
     - 0
   * - Router violations, DRC deck, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Power on the workload, slow, typical, fast
     - 119.7, 143.7, 178.2 mW
     - 118.6, 142.4, 176.8 mW
   * - Static IR drop, slow, ``VDD`` and ``VSS``
     - 2.73 mV, 2.99 mV
     - 2.67 mV, 2.49 mV
   * - Static IR drop, fast, ``VDD`` and ``VSS``
     - 3.22 mV, 3.41 mV
     - 3.09 mV, 2.91 mV
   * - DC current density with the factor 2.17, slow and fast
     - 32.4%, 37.0% (``VDD`` Metal1 at (2,039, 1,289) um)
     - 41.0%, 45.3% (``VDD`` Metal1 rail cut at (559, 1,092) um)
   * - Mean clock arrival at registers, ``clk``, slow and fast
     - 1.688, 0.737 ns
     - 1.546, 0.670 ns
   * - Mean clock arrival at registers, ``ring_clk``, slow and fast
     - 1.050, 0.477 ns
     - 0.982, 0.455 ns
   * - Port registers from the mean arrival, slow
     - within 0.105 ns
     - within 0.085 ns
   * - Views against the block, worst optimism
     - 11 ps
     - 17 ps (``ring_clk``'s early latency at slow)
   * - Chip route trial, worst input antenna ratio
     - 99.7% of the limit
     - 99.9% of the limit

The typical corner's power and drop come from ``signoff run
signoff/tmu.toml --only power,ir -D power_corner=typ_1p20V_25C`` on this
run's build (SIGNOFF PARTIAL, power and ir passing): 142.4 mW, and a drop
of 2.84 mV on ``VDD`` and 2.66 mV on ``VSS``, 0.24% and 0.22% of 1.2 V. The current density's worst segment
moved to a 0.44 um cut of a Metal1 rail in the west of the compute band,
carrying 0.199 mA at fast; without the factor it is at 20.9% of the limit.
The limit is 60%, and the segment was not traced further. Hold at fast lies
above release 1.1's +0.113 ns.

The block is therefore signed off by the command, and every project script
passes.
