.. ------------------------------------------------------------------
.. 24_grid_record_run.rst   recorded figures of the half-pitch grid
.. ------------------------------------------------------------------

===============================================
Run 24: Recorded figures of the half-pitch grid
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
``4516acc``, which holds grid B of run 23 and the views rebuilt from it, with
an empty build folder, on eight threads. It rebuilt the layout from synthesis,
ran the sign-off command with its figures written to ``runs/signoff.csv``,
and ran the project's scripts. The target ended with exit status 0 after
2,784 s (46.4 min). The command's last lines were:

.. code-block:: text

   figures: bench_search_cycles=8371 bench_lanes=4 synth_cells=1.0214e+05 die_area_um2=3.827e+06
            core_area_um2=3.7057e+06 cell_area_um2=1.6282e+06 wire_length_um=6.1465e+06 power_mw=141.83
            period_ns=6.45 setup_slack_ns=0.26181 hold_slack_ns=0.11299 timed_endpoints=47806
            exceptions=10 excepted_endpoints=1061 max_delays_ns=46.45 search_cycles=8371
            search_overhead_cycles=179
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, levels, faults, record

The record check has nothing to judge in a run that writes the record. Every
other check passed, drc last after 2,648 s. The project's scripts passed, the
current density at the factor of 1.0 that the commit still held (worst 20.8%
of the limit on VDD Metal1, allowed 60%).

The worst slack of each mode and corner was the following.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``
     - slow
     - +0.262
     - +0.404
   * - ``func``
     - typical
     - +1.708
     - +0.238
   * - ``func``
     - fast
     - +2.407
     - +0.113
   * - ``shift``
     - slow
     - +5.365
     - +0.404
   * - ``shift``
     - typical
     - +5.786
     - +0.238
   * - ``shift``
     - fast
     - +6.030
     - +0.113

The worst setup path now runs from ``u_cap_bank2``'s read data to
``u_align.cap_word[179]`` at the slow corner, and the worst hold path is a
scan link from lane 0 to ``u_lag_writer.hold_i[30]``. The static drop is
3.20 mV on ``VDD`` at (1,205, 1,138) um and 3.07 mV on ``VSS`` at (1,187,
1,142) um, in the compute band's centre, and the power is 141.8 mW, of
which the SRAMs take 37.3 mW.

The recorded figures against release 1.0 (run 20) are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 24
   * - Setup slack (ns)
     - 0.273
     - 0.262
   * - Hold slack (ns)
     - 0.083
     - 0.113
   * - Cell area (um2)
     - 1,620,140
     - 1,628,230
   * - Wire length (um)
     - 6,135,110
     - 6,146,480
   * - Power (mW)
     - 141.56
     - 141.83
