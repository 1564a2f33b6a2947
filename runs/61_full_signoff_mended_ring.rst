.. ------------------------------------------------------------------
.. 61_full_signoff_mended_ring.rst   sign-off of the mended ring node
.. ------------------------------------------------------------------

==============================================================
Run 61: Whole sign-off of the layout with the mended ring node
==============================================================

1. Cause and fix
================

The ring node's ``ring_out_valid`` was the last pipeline stage's valid
ANDed with ``ring_rst_q_n``, the ring reset's pin register. That register
falls at edge n, the first ``ring_clk`` edge that samples ``ring_rst_n``
low, one edge before the ring logic is in reset (guaviare-tmu Interface,
section 7.2). The byte due at the next node at edge n + 1 therefore left
with ``ring_out_valid`` low, and the next node dropped its frame. The
testbench's ``ring_reset`` run checks that byte:

.. code-block:: text

   ring_out_valid low at edge 999, the edge after the ring reset was first sampled low

Commit ``c6ce899`` drives ``ring_out_valid`` from the stage's valid alone,
which is cleared at edge n + 1. The core's ``rx_ready``, ``ref_ready`` and
``res_valid`` are gated by ``core_rst_n``, which falls at the Interface's
edge n + 1 of section 7.1, and need no change. On the mended RTL the bench
passed 16 of 16, ``make reset-proofs`` 33 of 33 entries as expected, and
the metal-only dry run's patched bench 12 of 12 once its patch was rebased
on the bench's four new lines (commit ``58d2f1c``).

2. Layout
=========

The unchanged flow on the mended RTL gave a new layout (final DEF MD5
``44d67bddc28df132618695264ee5c5d7``). Its repair round found 24 endpoints
below the hold margin at the fast corner (flow timer +0.026 ns after
routing) and added 732 hold buffers, after which the flow read +0.247 ns
setup at slow and +0.134 ns hold at fast. Commit ``2c43bd7`` commits its
views and picture (``doc/images/tmu_final_1_4.png``). The final global route
leaves 4 tracks of overflow beside ``u_cap_bank3`` (``signoff/pending``),
and the detailed router ends with no violation.

3. Sign-off
===========

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
``2c43bd7`` with an empty ``build/`` in 4,305 s. It rebuilt the same final
DEF, and the sign-off command printed, after 3,251 s in ``drc``:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        30 of 30 items passed, 293 s
   PASS  mutants      2 of 2 items passed, 1862 s
   PASS  drc          3 of 3 items passed, 3251 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, levels, faults, record

Commit ``54be89a`` commits the recorded figures. Every script after the
command passed: scan shift of all 16 chains, the four-state run (8 of 8),
the clock report, power and drop at fast, current density at slow and fast,
the views check, the chip route trial, the three reset runs and the
floorplan check. The figures against the layout before the mend (run 60)
and release 1.3 (run 44) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Run 60
     - Run 61
   * - Setup, func, slow / typical / fast (ns)
     - +0.187 / +1.792 / +2.462
     - +0.249 / +1.819 / +2.444
     - +0.257 / +1.814 / +2.422
   * - Setup, shift, slow / typical / fast (ns)
     - +5.278 / +5.737 / +6.001
     - +5.332 / +5.779 / +6.020
     - +4.975 / +5.584 / +5.913
   * - Hold, both modes, slow / typical / fast (ns)
     - +0.397 / +0.230 / +0.119
     - +0.266 / +0.139 / +0.067
     - +0.386 / +0.224 / +0.117
   * - Power, slow / fast, zero delay (mW)
     - 118.6 / 176.8
     - 90.1 / not judged
     - 89.9 / 132.7
   * - Static IR drop, slow, VDD / VSS
     - 0.25% / 0.23%
     - 0.25% (2.72 mV) / not read
     - 0.24% (2.63 mV) / 0.24% (2.61 mV)
   * - Current density with factor 2.17, slow / fast
     - 41.0% / 46.4%
     - not judged
     - 37.8% / 44.0%
   * - Placed cells, cell area (um2)
     - 118,027, 1,658,177
     - 119,790, 1,686,625
     - 119,287, 1,675,626
   * - Synthesized cells
     - 101,628
     - not read
     - 101,672
   * - Throughput (cycles)
     - 8,371
     - 8,371
     - 8,371

The worst setup path at slow in ``func`` runs from ``u_lag_bank1``'s read
to ``u_interp.fetch_data[51]`` (+0.257 ns). The worst hold path at fast is a
scan link between registers behind different clock gates,
``g_lane[3].u_lane.passed[0][31]`` to the scan input of
``u_lag_writer.hold_i[120]``, whose capture branch arrives 0.150 ns after
the launch branch; it meets hold with 117 ps, 2 ps less than release 1.3's
worst, and above release 1.1's +0.113 ns. Run 60's +0.067 ns came from the
same kind of link, on a layout whose fast-corner hold after routing stayed
above the repair round's trigger of 0.05 ns (+0.060 ns, run 57).

The views check found the models at most 16 ps optimistic. The clock
report gives 0.221 ns of skew at slow, the SRAM taps 0.234 ns ahead of the
mean register arrival, and every port register within 0.125 ns of the
mean. The chip route trial joined all 130 straps and routed 349 pin nets
and 8 feed-throughs with no violation, the worst input at 99.8% of its
antenna limit.

4. Mutants
==========

The mutant check drew its mutants on the mended RTL, and its numbers
differ from earlier draws. Four survive within its bars: 8, the first flop
of ``u_ring_flag_sync`` without reset, which earlier draws numbered 7
(run 47); 15, the test enable of ``u_align.g_cap_gate[3]`` stuck at 1; 21,
a partial-sum register's reset, as before (Formal proofs, section 1); and
112, ``state == SEARCH`` stuck at 0 in the sequencer's schedule gate
enable. Numbers 93 and 109 are other mutations in this draw: 93 is set
aside by the command's rule and 109 is caught.

5. Not judged here
==================

The metal-only dry run's whole sign-off, the release bars and CI's entry
ran in later runs. The overflow stays open.
