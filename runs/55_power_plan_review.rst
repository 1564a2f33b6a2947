.. ------------------------------------------------------------------
.. 55_power_plan_review.rst   review of release 1.4's power plan
.. ------------------------------------------------------------------

=====================================
Run 55: Review of the power plan
=====================================

The power plan of release 1.4 was committed to the guaviare-tmu
Specification, sections 14.2 and 14.5, in commit ``e4758a1``, before any RTL
change. It was then reviewed by a reviewer who had no part in it and read
only the requirements, the Specification at that commit and the
guaviare-tmu Interface. The reviewer worked the first cycle of a search
after idle, gates closing with a search or a ring access in flight, each
reset alone with the gates closed and an access after it, scan entry and
exit, and the enable paths at the slow corner, and recomputed the plan's
counts.

Seven faults were shown, listed as findings 16 to 22 of the design review
table. Two (the frame timestamp gates opened by ready, and the schedule
gate opened in the sequencer's OPEN state) would have left 240 flip-flops
clocked in idle; the RTL of commit ``f113582`` opens them on a transfer and
in START. One (no reset term in the table's gates of release 1.3) is a
gap of the table only, since those gates' RTL already opens during
``core_rst_n``. The other four are wording and budget faults, mended in the
Specification by commit ``2175465``.

The cases worked without a fault were the first search cycle (every
register of the schedule gets its edge), the half capture reads (2T + 2
reads per group of T cycles, 50.8% of four reads at 512 samples), the lag
writer and peak stages, the held result under a low ``res_ready``, both
sides of a ring read, the reset edges of both domains, and the gate and
flip-flop counts (26 new gates, 38 at four lanes).

Not checked by the review: the RTL itself, which the bench, the four-state
check and the reset-twice runs judge (commits ``f9f9c70`` to ``cb2ce94``:
bench 16 of 16, ``make xprop`` 8 of 8, ``make core-reset-twice`` and
``make ring-reset-twice`` pass), and the enable paths' real timing, which
sign-off judges.
