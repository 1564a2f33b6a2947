.. ------------------------------------------------------------------
.. design_review.rst   review findings, fixes and their coverage
.. ------------------------------------------------------------------

==========================
guaviare-tmu Design Review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case
and fixed in the plan. The refined register, reset and stream interfaces were
then reviewed in the same way, and their four findings close the table.
Testbench runs are named by their plusargs, and flow runs by their record in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With three banks to a row, stream writes and lane results crossed the
       south row through two 60 um channels, 500 Metal2 and Metal4 tracks
       against 436 wires at four lanes.
     - high
     - Capture banks in rows of two at the centre, reference banks upright at
       the band's ends, and two open passages sized from the wire count at 60%
       of their tracks (Specification, section 13.3).
     - run 03 (first global route): the overflow lay nearly all in the centre
       channel, not the passages; the channel was widened to 80 um
   * - 2
     - A commit held through a long core reset reached the core after the
       streams reopened, so the first measurement ran on reset values, and a
       one-cycle reset was often missed by the ring.
     - high
     - Host registers live in the core domain and a core reset clears them.
       The streams stay closed until the next commit. Reset flags stay set
       until acknowledged, and no request is executed twice.
     - ``+test=core_reset``
   * - 3
     - Two commits during one measurement toggled the request back to its old
       parity, so neither was applied.
     - high
     - Staging and working sets both in the core domain, copied in one cycle
       at the next idle point, with a pending flag in ``STATUS``.
     - ``+test=commit``
   * - 4
     - The ready registers cleared one edge after the logic behind them
       entered reset, so a beat was accepted and dropped.
     - medium
     - Each ready and ``res_valid`` is gated at its port by the registered
       reset of the logic behind it.
     - ``+test=core_reset``
   * - 5
     - The last lag group was never written, group 0 passed stale values, and
       at five lanes lags 512 to 514 wrapped onto lags 0 to 2.
     - medium
     - A flush step after the last group. The lag writer drops the group-0
       value and every lag at or above ``lag_count``.
     - ``+test=peaks``, ``+test=lanes``
   * - 6
     - A ring reset on the third byte of a passing frame made the node take
       the fourth byte as a hop count and execute the rest.
     - medium
     - ``ring_in_valid`` frames each frame with an idle cycle between frames.
       After its reset the node waits for a low cycle, and a frame cut short
       is dropped.
     - ``+test=ring_reset``, ``+test=ring``
   * - 7
     - A capture length of 1,100 beats wrapped the bank writes with no flag,
       and a length of 0 never ended its frame.
     - medium
     - Frame lengths are checked, bank writes stay within the banks, and a
       failing set returns the CFG_ERR result.
     - ``+test=limits``
   * - 8
     - 6,000 ring and register cells in a 70 um north strip started at 74%
       density.
     - medium
     - Register file in the core domain on a register bus to the units, and a
       100 um north strip.
     - run 03: lane logic spread into the north strip, which is now held to
       25% density
   * - 9
     - The fallback floorplan's upright reference banks of 824 um with halos
       did not fit the compute band, and rows of three needed 2,513 um.
     - low
     - Replaced by the floorplan of finding 1, whose narrowest core is
       derived in the Specification, section 13.3.
     - run 02 (first placement) and the floorplan check: the macros fit a
       core of 2,432.64 um against the 2,162.5 um needed
   * - 10
     - ``ref_ts`` of 2^48 - 100 and ``rx_ts`` of 20 gave a raw delay near
       -2^53 and spoiled the regression sums.
     - low
     - The timestamp difference is taken modulo 2^48 and read as a signed
       48-bit value.
     - ``+test=calib``
   * - 11
     - With ``lag_first`` of 5, the window wording named words 1 to 5, two of
       them in bank 1.
     - low
     - The window is the four words from floor(s/4), and lane l takes window
       samples o+l to o+l+7.
     - ``+test=random +seed=1``, ``+test=random +seed=2``
   * - 12
     - A host reading a multi-word sum could get words from before and after
       one shot.
     - medium
     - The snapshot command copies all five sums in one cycle, and the host
       reads only the copies. A snapshot at an update takes the old values.
     - ``+test=calib``
   * - 13
     - A core reset in the middle of a frame left the front end's remaining
       beats to start the next frame, which shifted every later frame.
     - high
     - Every beat carries its frame's timestamp. A beat with a new timestamp
       restarts its frame as beat 0 and sets RESTART in the result.
     - ``+test=core_reset``
   * - 14
     - Staging writes made while a commit was pending were taken into the set
       being committed.
     - medium
     - While a commit is pending, staging writes and a second commit are
       refused and have no effect.
     - ``+test=commit``
   * - 15
     - An access in the first cycle after a core reset was reported refused
       but executed, so the host's retry ran it twice.
     - medium
     - After its reset the core executes nothing until the ring has
       acknowledged its reset flag and the request has been seen low. The
       ring refuses accesses until then.
     - ``+test=core_reset``

The throughput target is covered by ``+test=workload`` and result
backpressure by ``+test=backpressure``.

Power plan of release 1.4
=========================

The power plan of release 1.4 (guaviare-tmu Specification, sections 14.2
and 14.5) was reviewed in the same way, by a reviewer who had only the
requirements and the plan, before the layout was built. Each finding below
came with its failing case. Run 55 (``runs/55_power_plan_review.rst``)
keeps the cases in full.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - In idle with a configured block both streams wait with ready high,
       and a frame timestamp gate opened by ready clocked its 48 registers
       at every edge.
     - medium
     - The frame gates open on a transfer, as the beat gates do.
     - idle bench (``make power-idle-zero``), gating table of run 58
   * - 17
     - The sequencer waits in its OPEN state through idle, so a schedule gate
       opened in OPEN clocked 144 registers at every edge.
     - medium
     - The schedule gate opens in START, at least seven edges before the
       plan registers load.
     - idle bench, gating table of run 58; ``+test=workload``
   * - 18
     - A one-cycle core reset with the calibration unit idle: the table gave
       the gates of release 1.3 no reset term, so the sums would keep their
       values.
     - high as written, low in the RTL
     - Every gate whose registers have a reset value opens during
       ``core_rst_n``; the table now says so for the gates of release 1.3,
       which already had the term.
     - ``+test=core_reset``, ``make core-reset-twice``
   * - 19
     - The test enables of the ring node's two new clock gates were named in
       no bound from ``scan_en``, so a late ``scan_en`` could skip one shift
       edge of 185 flip-flops of chain 15.
     - low
     - The bound of 40 ns in ``shift`` and 32.25 ns in the layout
       constraints runs to every endpoint on ``ring_clk``, the gates' test
       enables among them; section 3.3 names them.
     - the layout constraints on run 57's final layout, +26.3 and +25.9 ns
       at the two gates' test enables; ``make scan-shift``
   * - 20
     - The enable budget left out the uncertainty, derate, clock-to-output
       and the gate's setup, 1.1 ns in all.
     - low
     - Section 14.2 gives 4.3 to 4.8 ns from a register and 2.2 to 2.7 ns
       from a pin.
     - sign-off timing of the layout (run 60)
   * - 21
     - With half the capture reads, a bank that skips a read keeps its word
       only behind its closed gate, so those four gates carry function,
       against the plan's claim that a gate only removes unused edges.
     - low
     - Section 14.2 names the four gates as carrying function.
     - every bench run, the netlist runs of the sign-off command
   * - 22
     - The hold gate's enable was given as formed at edge 8, where
       ``pass_valid`` loads at edge 7, and the ring reset register had two
       names.
     - low
     - Edge 7 and ``ring_rst_q_n`` throughout.
     - the Specification

Findings after release 1.3
==========================

The findings below were found on release 1.3's RTL and documents, each
with its failing case, and are fixed in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - A ring reset first sampled low at edge n while a frame leaves the
       node: ``ring_out_valid`` was already low at edge n + 1, so the byte
       due then was lost and the next node dropped the frame.
     - high
     - ``ring_out_valid`` comes from the last stage alone, which the reset
       clears at edge n + 1 (Interface, section 7.2).
     - ``+test=ring_reset``; run 61
   * - 24
     - A commit at the idle point with the streams open: beats were still
       accepted at the two edges after it, and the copy came at E + 4,
       where the Interface had the streams closed and the copy at the first
       idle edge.
     - medium
     - Interface, sections 2 and 6.1, give the edges of each case.
     - ``make interface-edges``; run 62
   * - 25
     - A snapshot written at the edge of a sum update copied the updated
       sums, where the Interface had the commands of a write act at its
       own edge.
     - low
     - Interface, section 6.2: the snapshot and clear act at the edge after
       the write.
     - ``make interface-edges``; run 62
   * - 26
     - With 15 or more ``clk`` edges in a ``ring_clk`` cycle, accesses
       just after two core resets came back done where Interface, section
       7.3, refuses them, and with ``clk`` as slow as ``ring_clk`` a write
       returned refused had been executed.
     - low
     - The ring rules are stated for 6 to 14 ``clk`` edges in a ring cycle
       (Interface, section 4.3; Integration Notes, section 4.1).
     - ``make reset-proofs`` (6 to 14 edges proved, 15 fails)
