.. ------------------------------------------------------------------
.. 54_clock_tree_spare_buffers.rst   the clock tree's switch traced to one spare group
.. ------------------------------------------------------------------

=======================================================
Run 54: The clock tree's switch and one spare group
=======================================================

Runs 33, 35 and 39 found that the ``clk`` tree of release 1.2 took 134 more
buffers and 1.6 mW more with the 141 spare clock buffers in place, and could
not say why the tree builder reacts to them. This run repeats the trace on
release 1.3's placement, adds each tree's power, and finds the cause. It
changes no layout, view, flow script or RTL.

1. Cause
========

The builder makes one of two kinds of tree. Either it holds the leaf slew
aim that it takes from the libraries (83.6 ps, largest slew at a register
84.6 to 85.4 ps), or it eases the aim over the whole die (101.0 to 104.4 ps,
with many leaves of five or six registers). Which kind it makes is settled
at one branch point of the tree, at the south end of the centre channel,
where the south band's branches meet. On release 1.3's placement a single
spare cell stands there: ``spare_g015_clock`` at x = 1,329.60 um,
y = 117.18 um.

Without that cell, the builder places its own ``sg13g2_buf_8``
``clkbuf_7_3_0_clk`` on exactly its site, with six more branch buffers of
levels 5 to 9 within 40 um, and eases the aim. With any fixed cell on the
site the branch point moves and the aim holds. The cell's kind plays no
part: an ``sg13g2_einvn_4`` or ``sg13g2_buf_4`` in its place, or only a
placement blockage on its box, gives the same tree as the spare buffer.
Neither do its tie, its inputs or its dont_touch mark. A spare buffer
marked PLACED counts as movable, and the builder eases the aim as if it
were absent. The trace's own lines show the switch:

.. code-block:: text

   spare_trace: without_g015    1 of 2256 spare cells taken away ... clk 1696 buffers 1368 leaves 748 of fanout 8
   spare_trace: g015_blockage  140 of 2256 spare cells taken away,   1 changed ... clk 1659 buffers 1332 leaves 612 of fanout 8
   spare_trace: g014_blockage  140 of 2256 spare cells taken away,   1 changed ... clk 1696 buffers 1368 leaves 748 of fanout 8

So the hypothesis was tested with one variant and its control. All spare
clock buffers were taken away, and a placement blockage of 6.24 um by
3.78 um was placed on the box of ``spare_g015_clock``. The aim held
(1,659 buffers, 84.7 ps). The same blockage on the box of
``spare_g014_clock`` left it eased (1,696 buffers, 104.4 ps). A bisection
by quarters of the die led to the site before this test. Taking away the
141 MUX2 of the groups also eases the aim. ``spare_g015_mux`` stands in the
same group, 12 um west of the site, but whether it acts through the same
branch point was not tested. The spare clock buffers are therefore not
special to the builder. The spare cells change its tree only where a fixed cell
sits on one of its branch points.

The builder does not look at other instances of its buffer masters. The
public OpenROAD tree builder takes its cells from ``-buf_list`` or the
libraries, and its root cell from ``-root_buf`` or the first cell of that
list (OpenROAD manual, clock_tree_synthesis). The only instances of those
masters that it counts are buffers already on a clock net (OpenROAD pull
request 7134, "CTS fix wrong clock net skiping"), and no spare buffer is on
one. The einvn and blockage variants show the same for this builder.
Run 39 explained the switch by "strong buffers of its own family" standing
fixed on the rows. That explanation is withdrawn: on release 1.3's
placement an ``sg13g2_einvn_4`` in the same places holds the aim too.

2. Figures
==========

The table gives each tree of ``clk`` on release 1.3's placement. Latency,
skew and the largest slew are the builder's own figures from its log.
Power is the estimate of section 3. The ``ring_clk`` tree is the same in
every variant (43 buffers, 0.182 mW).

.. list-table::
   :header-rows: 1
   :widths: 34 9 13 16 8 9 11

   * - Variant
     - Buffers
     - Leaves (fanout 8)
     - Latency (ps)
     - Skew (ps)
     - Slew (ps)
     - Power (mW)
   * - none, as the clock tree stage builds it
     - 1,622
     - 1,332 (601)
     - 1,659.1 to 1,773.9
     - 114.8
     - 85.1
     - 26.106
   * - the 141 spare clock buffers taken away
     - 1,696
     - 1,368 (748)
     - 1,717.8 to 1,809.2
     - 91.4
     - 104.4
     - 26.356
   * - the spare clock buffers PLACED
     - 1,696
     - 1,368 (748)
     - 1,717.8 to 1,809.2
     - 91.4
     - 104.4
     - 26.355
   * - the spare clock buffers as ``sg13g2_einvn_4``
     - 1,622
     - 1,332 (602)
     - 1,666.1 to 1,773.9
     - 107.8
     - 84.6
     - 26.195
   * - the spare clock buffers as placement blockages
     - 1,622
     - 1,332 (601)
     - 1,659.1 to 1,773.9
     - 114.8
     - 85.1
     - 26.106
   * - only ``spare_g015_clock`` taken away
     - 1,696
     - 1,368 (748)
     - 1,717.8 to 1,809.2
     - 91.4
     - 104.4
     - 26.355
   * - only ``spare_g015_clock`` kept
     - 1,659
     - 1,332 (610)
     - 1,734.1 to 1,823.0
     - 88.9
     - 84.7
     - 25.923
   * - only a blockage on g015's box
     - 1,659
     - 1,332 (612)
     - 1,733.0 to 1,823.0
     - 90.0
     - 84.7
     - 25.919
   * - only a blockage on g014's box
     - 1,696
     - 1,368 (748)
     - 1,717.8 to 1,809.2
     - 91.4
     - 104.4
     - 26.356
   * - the MUX2 taken away
     - 1,686
     - 1,368 (747)
     - 1,695.7 to 1,773.1
     - 77.4
     - 102.9
     - 26.248
   * - all spare cells taken away
     - 1,655
     - 1,368 (749)
     - 1,875.8 to 1,998.9
     - 123.1
     - 102.7
     - 24.127
   * - aim 83.6 ps given, the spare clock buffers taken away
     - 1,659
     - 1,332 (609)
     - 1,730.3 to 1,817.2
     - 87.0
     - 85.1
     - 25.932
   * - aim 100 ps given, with or without the spare clock buffers
     - 1,668
     - 1,362 (750)
     - 1,830.8 to 1,935.7
     - 104.8
     - 102.8
     - 23.530

The leaves of the release's tree and of the tree without the spare clock
buffers, by fanout:

.. code-block:: text

   none   clk 1622 buffers 1332 leaves 601 of fanout 8 (leaves by fanout 1:4 2:12 3:19 4:50 5:116 6:278 7:252 8:601)
   clock  clk 1696 buffers 1368 leaves 748 of fanout 8 (leaves by fanout 1:3 2:13 3:29 4:88 5:307 6:145 7:35 8:748)

On release 1.3's placement the spare clock buffers make the tree 74
buffers smaller and 0.25 mW cheaper, with 58.7 ps less latency at the
first register and 23.4 ps more skew. This is the reverse of release 1.2,
because the kind of tree turns on one branch point and not on the spare
cells as such. The cheaper trees in the table are those with more latency:
with every spare cell taken away the tree draws 1.98 mW less but starts
216.7 ps later, and an explicit aim of 100 ps gives the same tree with and
without the spares, at 2.58 mW less and 171.7 ps more latency.

3. Power estimate
=================

``tests/cts/tree_power.tcl`` reads each tree that the trace saved at the
typical corner (``sg13g2_stdcell_typ_1p20V_25C``), with the functional
clocks propagated at 6.45 ns and 40 ns, so every net of the tree toggles
twice a period. Wires come from placement estimates with the kit's layer
values. The figure is the sum of internal, switching and leakage power over
the builder's buffers. A buffer's switching power is that of its output
net, wire and sink pins included. Clock gates, the registers' own clock pin
power, the port's net and the SRAM clock taps are not counted. The figure
is thus not comparable with the clock network of run 33, which is the
sign-off command's, on the workload and the routed layout.

4. Fix
======

``flow/tmu/cts.tcl`` is not changed. On release 1.3 the spare clock
buffers cost the tree nothing, and the tree with them is the smaller and
cheaper of the two kinds of tree. Holding the spare clock buffers PLACED
during the tree, which run 39 proposed, gives the larger tree here. The switch itself can be pinned only by an explicit leaf slew
aim, an option of this builder that OpenROAD's command lacks and that
stands in the tool settings. An aim of 100 ps would save some 2.6 mW in
the tree, but it costs latency, and on release 1.2 it cost 20 ps of setup
slack at the stage (run 39). It needs a whole run with timing and sign-off
before any release takes it.

5. What was run
===============

``make cts-spare-trace`` ran the 26 variants up to ``without_g015`` on the
placement stage's database of the whole run of release 1.3 (built from
commit ``6caa6b8``), linked into a build folder of its own with
``CTS_TRACE_DIR`` and ``TRACE_SAVE`` set and make's ``-o`` on the
placement stamp, so that nothing was rebuilt. The variants ran two at a
time with two threads each (122 s). The two blockage variants ran later through the same command
line as the make rule. ``tests/cts/tree_power.tcl`` then read every saved
tree (about 20 s for 26 trees, two at a time). It failed as it must on a
missing database and on the placement stage's database, which holds no
tree. The trace's files are those of commit ``7788ff1``. The bisection
by region that found the site ran on copies of the trace that are not
kept. It is repeated by the kept variants ``only_g015``, ``only_g014``,
``without_g015`` and the two blockages.

Not run: no tree was repaired, routed, timed beyond the builder's own
figures, or signed off. Latency, skew and slew are the builder's estimates,
and power is a typical placement estimate without the workload. Release
1.2's placement was not traced again, so why an ``sg13g2_einvn_4`` in the
spare buffers' places eased the aim there (run 39) is not explained. Which
cells sit on the builder's branch points will change with every placement.
