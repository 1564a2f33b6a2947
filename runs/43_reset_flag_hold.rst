.. ------------------------------------------------------------------
.. 43_reset_flag_hold.rst   the core's reset flag hold: RTL, bench, proof, layout
.. ------------------------------------------------------------------

====================================================
Run 43: The core's reset flag hold mends two resets
====================================================

Run 40 found that a second core reset in the tail of the first one's reset
flag handshake lets the core take the ring side's acknowledge of the first
flag, still high, as the acknowledge of its new flag. This run changes the
RTL, holds it to the bench and a proof, and builds its layout.

1. RTL
======

Commit ``8f25aca`` makes ``tmu_cdc`` hold the core's reset flag for
``FLAG_HOLD`` = 16 ``clk`` cycles after the core reset, whatever the
acknowledge reads, and clear it only then on a high acknowledge (five
flip-flops of a down counter and the gates of its compare). From the new
flag's rise to the first acknowledge sample that may clear it lie at least
15 cycles, 96.8 ns at 6.45 ns; within two ``ring_clk`` periods (80 ns) the
ring side has sampled the new flag, two flops deep, and an old acknowledge
has fallen, so a high acknowledge after the hold answers the new flag. A
plain wait for the acknowledge to fall before it may rise again would
deadlock when the second reset comes before the ring has seen the first
flag fall, since the ring then holds its acknowledge high. The hold rests on
a ``ring_clk`` cycle lasting at most seven ``clk`` cycles; the ``func``
periods give 6.2 (guaviare-tmu Specification, section 3.2). A new assertion,
``a_flag_held``, holds the flag high while the counter runs.

2. Bench
========

Commit ``ed69267`` widens ``core_reset_twice`` to frames ending 1 to 9
ring cycles after edge m + 2 of the second reset, wanting a refusal at 1
and an execution at 8 and 9, and adds ``ring_reset_twice``: a second ring
reset of 1 to 4 cycles starting 1 to 10 cycles after a first one of 4, with
or without a write in flight at the first, and a write whose frame ends 1
to 14 cycles after the second. A frame taken after a ring reset, with the
core out of reset, no commit pending and the previous frame 16 or more
cycles before, must be done (the guaviare-tmu Interface, sections 7.2 and
4.3); the Interface gives no other bound for it. ``core_reset_rule`` now
runs every second gap. On the RTL with the hold:

.. code-block:: text

   core_reset_twice: 22140 cases, 11303 refused, 10837 done, 0 violations     (2 min 27 s)
   core_reset_rule: 4680 + 4680 cases, 4767 refused, 4593 done, 0 violations  (1 min 23 s)
   ring_reset_twice: 14000 cases, 7000 dropped, 0 refused, 7000 done, 0 violations  (1 min 43 s)

Each check was seen to fail on a bad input, each a scratch copy of the RTL
that was not kept:

- the previous ``tmu_cdc``: ``core_reset_twice`` 82 violations, all at frame
  end 1 (34 done, 48 returned refused but executed);
- the flag held 64 cycles: ``core_reset_twice`` 4,920 violations, all at
  frame ends 8 and 9, and ``core_reset_rule`` 1,040 in each half;
- the core's acknowledge of the ring's reset flag made sticky:
  ``ring_reset_twice`` 14,000 violations;
- the ring node's input parser released during the reset:
  ``ring_reset_twice`` 1,000 violations, a frame starting at edge m + 1
  taken and executed.

One ring-side fault is not caught: the ring side's synchronizer of the
core's acknowledge left without reset (the mirror of the core's fault)
passes ``ring_reset_twice``. A frame taken after a ring reset cannot end
before edge m + 9, when the flag exchange is over, so the fault shows at no
port in the sweep. The sign-off command's bench runs pass (design 14 of 14,
bench 16 of 16).

3. Proof
========

Commit ``068061e`` adds ``make reset-proofs`` (``tests/formal/README.rst``,
section 4). The ring node, the crossing and its synchronizers, unabstracted,
with core and ring resets free at every edge and a core that answers within
the Interface's 8 core edges, are proved by property-directed reachability
to execute no access twice, to return an executed access done unless a core
reset follows it, to refuse a frame that ends from the reset's first edge to
the first ring cycle after edge m + 2, and to execute one that ends 8 or
more ring cycles after it, with 6 or 7 core edges in each ring cycle. It
took 2 min 45 s at four jobs:

.. code-block:: text

   reset_proofs: core_reset: PASS (expected PASS), 81.4 s
   reset_proofs: core_reset_ring_14: PASS (expected PASS), 164.6 s
   reset_proofs: core_reset_no_hold: FAIL (expected FAIL), counterexample at step 66, 3.3 s
   reset_proofs: core_reset_ring_15: FAIL (expected FAIL), counterexample at step 73, 39.9 s
   reset_proofs: core_reset_in_flight_4: FAIL (expected FAIL), counterexample at step 114, 48.8 s
   ...  ten reached cases, each FAIL as expected
   reset_proofs: 15 of 15 as expected

The control without the hold, equal to the crossing of releases 1.0 to 1.2,
fails with run 40's fault. The hold needs a ring cycle of at most 14 core
edges, not the two ring periods that its comment in the RTL gives, and
fails with 15. With 3 core edges in a ring cycle the execution at 8 ring
cycles fails (a one-off run, not in the script's list). The proof found
that an access in flight is returned refused only if the core logic
enters reset at most five ring cycles after its frame ends; later, the
reply may already read done. That holds for every release, and the
Interface, sections 7.3 and 8, now states the bound (commit ``0effb31``).

The hold commit had stopped ``make mutant-proofs``, whose copies of the
crossing count its register blocks; the copies now carry the hold counter,
and the script gave ``18 of 18 as expected`` in 7 min 30 s at four jobs.

4. Layout
=========

``make finish`` built the layout of the new RTL in 3.0 min on four threads,
and again on eight with the same DEF byte for byte (MD5 ``a8b80013``). The
synthesized netlist changed beyond the crossing: synthesis took another
path through the whole block (2,063,615 um2 of cells against 2,070,171),
and placement moved with it. The flow's own figures at the final stage:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 42)
     - Flag hold
   * - Global route overflow
     - 9 tracks
     - 0
   * - Setup slack, slow
     - +0.238 ns
     - +0.185 ns
   * - Hold slack, slow and fast
     - +0.405, +0.131 ns
     - +0.407, +0.104 ns
   * - Placed cells, area
     - 118,272, 1,659,064 um2
     - 118,027, 1,658,177 um2
   * - Router and antenna violations
     - 0, 0
     - 0, 0

The overflow of zero comes from a placement that moved with the netlist,
not from a change of the floorplan, grid or settings; the causes that
run 18 found (the south channel's mouths, the compute band's centre and the
east passage) are unchanged. At the route stage, before the ECO stage's
hold repair, hold at fast read -0.021 ns; the ECO stage repaired one
endpoint. ``make views`` rebuilt the LEF and the four models in 19 s. The
LEF's pins keep their shapes, layers and places; only their antenna
figures change (``clk`` now has Metal4 wire in its partial area). The views
and the layout pictures were committed in ``ce4f622``.

Run 44 signs the layout off.
