.. ------------------------------------------------------------------
.. 62_interface_edges.rst   bench of the Interface's edges
.. ------------------------------------------------------------------

=================================================
Run 62: Bench of the Interface's commit edges
=================================================

The guaviare-tmu Interface gave the copy of a pending commit as "the first
edge at which a commit is pending and the core is idle", had the streams
accept no beat while a commit is pending at an idle point, gave no range of
clock ratios for the ring rules, did not say where a ring frame ends, and
had the commands of one write act at one edge. Commit ``8ff2876`` states the
edges that the design has. This run checks them with a directed bench,
``tests/cases/interface_edges_tb.sv`` (commit ``b0beb9a``), written from the
changed text, on the RTL of commit ``8ff2876``. It reads only the RTL and
changes no layout.

1. What the bench checks
========================

The bench drives the streams and the register ring at the block's clocks
(6.45 ns and 40 ns) and reads ``STATUS`` from the register file at every
edge, checked against three reads over the ring. Each item below is a
group of checks, and each passed at one, four and five lanes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Section
     - Edges checked
   * - 1, 2
     - Ready low at T + 1 to T + 4 after a take at T and high at T + 5,
       low at the check edge and the two after it and high at the third,
       closed while unconfigured and from the edge after a frame completes,
       a ready that rises with valid low
   * - 6.1
     - Busy set at the edge after the first beat and cleared at the edge
       after the take, 0 while an error result waits. The copy at E + 4
       after a commit at E with the streams open, at T + 3 after a take,
       at E + 2 while unconfigured, one edge later at T + 2 and at a
       passing set's check edge. First beats at E, E + 1 and E + 2 run on
       the old set, and those at E + 1 and E + 2 close both streams at
       E + 3 and E + 4. A failing set's error word within four cycles.
   * - 6.2, 8
     - A snapshot that acts at a sum update's edge or at a new result
       word's edge copies the values from before, one edge earlier or
       later the expected ones.
   * - Specification, 10
     - The search overhead of six sets (section 3 below).

The first version of the bench took the snapshot's edge to be the edge at
which its write sets the pending flag, as the Interface then read ("all at
the same edge"), and failed both snapshot checks:

.. code-block:: text

   interface_edges: s8_snapshot_sum_update       FAIL (0 passed, 1 failed)
   interface_edges: s8_snapshot_result_word      FAIL (0 passed, 1 failed)
   BENCH FAIL (2 errors, 0 checks not reached)

The register file registers the snapshot and clear pulses, so both act at
the edge after the write. Section 6.2 now says so, and the bench takes that
edge.

2. Faults
=========

The bench ran on three copies of the RTL under the build folder, each with
one edge moved, by ``INTERFACE_EDGES_RTL``, and failed on each:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Copy
     - Result
   * - ``tmu_ingress.sv``: ready registered once more
     - ``BENCH FAIL (73 errors, 12 checks not reached)``, 10 before the
       overhead checks were added
   * - ``tmu_regs.sv``: pending flag cleared one edge after the copy
     - ``BENCH FAIL (37 errors, 2 checks not reached)``
   * - ``tmu_regs.sv``: snapshot pulse one edge later
     - ``BENCH FAIL (2 errors, 0 checks not reached)``, the two
       snapshot checks
   * - ``tmu_sequencer.sv``: mutant 112 of run 61's draw, ``state ==
       SEARCH`` taken out of the schedule gate's enable
     - ``BENCH FAIL (1 errors, 0 checks not reached)``: ``overhead 180 at
       4 lanes for 512 lags over 512 samples, expected at most 179``

3. Search overhead
==================

The bench prints the overhead of the guaviare-tmu Specification, section 10,
from the edge that takes the completing beat to the edge that first samples
``res_valid`` high, less ceil(lags/``LANES``) x 64 cycles, for six sets of
512 samples. One and five lanes run on a copy of the package
(``INTERFACE_EDGES_LANES``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - ``LANES``
     - 1 lag
     - 3
     - 4
     - 5
     - 17
     - 512
   * - 1
     - 178
     - 178
     - 178
     - 178
     - 178
     - 178
   * - 4
     - 178
     - 179
     - 179
     - 178
     - 178
     - 179
   * - 5
     - 178
     - 179
     - 179
     - 180
     - 179
     - 178

The 512-lag set at four lanes takes 8,371 cycles, as the testbench's
workload run. The Specification gives the overhead as 178 to 180 cycles,
and at most 179 for the workload's set, and the bench holds every set to
the first bound (``s10_overhead``) and the 512-lag set to the second
(``s10_workload_overhead``). The second bound catches mutant 112, which the
testbench's range lets pass, and whose formal proof (Formal proofs,
section 10) shows each search starting one cycle late.

4. Not checked
==============

The bench does not reach a second commit refused while the first waits to
be copied, and reads ``STATUS`` inside the block because a ring read can't
be tied to one core edge. The ring rules' clock range (6 to 14 ``clk``
edges in a ``ring_clk`` cycle) and the bound after a ring reset rest on the
reset proofs' property "Executed after the resets" (Formal proofs, section
4), which this run did not change and which passed on the mended ring node
(33 of 33 as expected). A
run takes about 3 s, and CI runs it as ``make interface-edges``.
