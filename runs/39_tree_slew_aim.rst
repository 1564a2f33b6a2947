.. ------------------------------------------------------------------
.. 39_tree_slew_aim.rst   the clock tree's size traced to its slew aim
.. ------------------------------------------------------------------

=====================================================
Run 39: The clock tree's size traced to its slew aim
=====================================================

Run 35 found that the 141 spare clock buffers alone turn the ``clk`` tree
from 1,479 buffers into 1,616 on release 1.2's placement, and could not
say why. This run traces the cause with eight more variants of ``make
cts-spare-trace``, from commit ``b476086`` on the placement stage of run
38's build, which is the release's placement. The layout, the views and
the RTL are unchanged.

1. The slew aim
===============

The tree builder aims its leaves at a slew that it takes from the
libraries, 83.6 ps here, unless an option sets another, and eases that aim
where it judges that the rows lack room (``tools/README.rst``, section 5).
Its log states the aim but not whether it eased it. The largest slew at a
register tells: every tree of about 1,480 buffers reaches 100.5 ps, about
a fifth above the aim, and fills its leaves with eight registers, while
every tree of 1,594 to 1,616 buffers stays at 84.6 ps, with many leaves of
six or seven. With the spare clock buffers the builder holds the aim;
without them it eases it.

2. Variants
===========

The new variants change the 141 spare clock buffers in place, or set the
builder's leaf slew aim explicitly. The 14 variants of run 35 gave their
figures again. The 22 ran three at a time with four threads each and took
44 s.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 14

   * - Variant
     - ``clk`` buffers
     - Leaves
     - Leaves of fanout 8
   * - none, as the clock tree stage builds it
     - 1,616
     - 1,300
     - 595
   * - the spare clock buffers taken away
     - 1,479
     - 1,198
     - 1,026
   * - the spare clock buffers as ``sg13g2_einvn_4``, the same footprint
     - 1,479
     - 1,198
     - 1,026
   * - the spare clock buffers as ``sg13g2_buf_4``
     - 1,479
     - 1,198
     - 1,028
   * - the spare clock buffers PLACED instead of FIRM
     - 1,479
     - 1,198
     - 1,026
   * - the spare clock buffers LOCKED
     - 1,616
     - 1,300
     - 595
   * - aim 83.6 ps given, all spare cells
     - 1,616
     - 1,300
     - 595
   * - aim 83.6 ps given, the spare clock buffers taken away
     - 1,614
     - 1,300
     - 608
   * - aim 100 ps given, all spare cells
     - 1,512
     - 1,200
     - 954
   * - aim 100 ps given, the spare clock buffers taken away
     - 1,479
     - 1,198
     - 942

So the builder holds its aim when strong buffers of its own family stand
fixed on the rows: the same 141 cells let it ease the aim when they are
PLACED, and cells of another kind in exactly their places do too. Their
connections play no part, as run 35's cut variants showed. With the aim
given, the spare clock buffers change the tree by 2 buffers at 83.6 ps
and by 33 at 100 ps. The rule inside the builder that turns on fixed
buffers cannot be seen from outside, and its code is not the public
OpenROAD tree builder, whose buffer choices read no placed instance.

Experiments outside the trace, on copies of the trace script that are
not kept, pointed the same way: moving the 141 buffers by 17 to 90 um, or
gathering them within 200 um of one point, kept the 1,616-buffer kind of
tree; 8 or 15 of them let the builder ease the aim, 70 or 71 held it. They
are indications and are not rebuilt by make.

3. What it costs
================

Run 35 estimated some 1.6 mW for the 137 buffers, in proportion to run
33's clock tree power. That estimate is withdrawn. The same copies of the
clock tree stage, run through the stage with the spare clock buffers held
PLACED during the tree, gave the 1,479-buffer tree at 0.2 mW less clock
power by the stage's own estimate, and an explicit aim of 100 ps gave
1,512 buffers at 1.4 mW less, with the worst setup slack at the stage 20 ps
lower. Neither is a sign-off figure, and neither was built into the
layout: the release's tree stays as it is, and the clock tree stage's
options are unchanged.

4. Not checked
==============

No variant was routed or signed off. The trace uses one placement, the
release's. How the other spare cells, taken away all at once, let the
builder ease the aim while the spare clock buffers stay (run 35's
``others`` variant) was not traced.
