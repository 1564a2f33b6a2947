.. ------------------------------------------------------------------
.. 57_layout_1_4.rst   first layouts of release 1.4's gated RTL
.. ------------------------------------------------------------------

===========================================
Run 57: Layout of release 1.4's gated RTL
===========================================

The gated RTL of commit ``cb2ce94`` (38 clock gates, half the capture reads)
went through the unchanged flow with ``make grt THREADS=8``. Synthesis gave
101,403 cells with 38 ``sg13g2_slgcp_1``. Setup at slow was -0.217 ns at
global route, against +0.165 ns for release 1.3's netlist, on the read of
``u_cap_bank1`` into ``u_align.cap_word[127]``:

.. code-block:: text

   2.395  clock network delay (propagated)   u_cap_bank1.u_macro/A_CLK
   5.481  7.876 ^ u_cap_bank1.u_macro/A_DOUT[63]
   1.703  8.153   clock network delay (propagated)   cap_word[127]/CLK
  -0.217  slack (VIOLATED)

The SRAM clock had come 0.68 ns after its read registers instead of
0.2 ns before them. Behind the new gates the ungated tree keeps 168 buffer
outputs, and the tap buffer that stood at the SRAM pin was fed from an
``sg13g2_buf_1`` of the tree 0.5 mm away, with 0.88 ns of slew. Commit
``9b5a892`` stands each tap buffer beside its tap, so that the strong buffer
drives the long wire. Every SRAM then leads its read registers by 0.13 to
0.24 ns, and setup at global route was -0.034 ns, now on the port path
``ref_ts[44]`` into ``u_ref_ingress.frame_ts``, through the 48-bit compare
of the timestamps. A beat that does not restart its frame carries the
frame's own timestamp, so commit ``3cf6ff5`` loads the timestamp at every
transfer, and the port path no longer passes the compare.

The table below gives the flow's own timer at each stage of the layout of
commit ``3cf6ff5`` with ``9b5a892`` (the layout that ``2175465`` builds).

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 14 16

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - Overflow
     - Router DRC
     - Cells
   * - place
     - -0.124
     - -0.649
     - -0.342
     - n/a
     - n/a
     - 114,276
   * - cts
     - +0.160
     - +0.301
     - +0.100
     - n/a
     - n/a
     - 115,194
   * - grt
     - +0.176
     - +0.210
     - +0.039
     - 4
     - n/a
     - 119,789
   * - final
     - +0.240
     - +0.263
     - +0.060
     - 4
     - 0
     - 119,790

The final global route leaves 4 tracks over the derated capacity on 3
gcell edges, at the west passage's north mouth beside the outer corner of
``u_cap_bank2`` (x 302 to 396, y 677 to 713 um), the die's tightest area at
106%. Release 1.3's layout ran its east twin at 102% with no overflow. Three
changes, each read at global route, did not clear it:

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 28

   * - Change
     - Overflow
     - Setup (ns)
     - Tightest area
   * - none
     - 4
     - +0.176
     - west mouth, 106%
   * - soft blockages on both passages' north mouths at the south row
     - 1
     - -0.114
     - north row's west corner, 112%
   * - the same at both capture rows' outer corners
     - 3
     - -0.119
     - lag row, 101%
   * - the placer's routability mode
     - 4
     - +0.150
     - west mouth, 105%
   * - routability mode with the router's layer adjustments
     - 3
     - +0.106
     - west mouth, 103%

The detailed router routes the layout with no violation, so the layout
keeps the unchanged floorplan and placement, and the overflow stands in
``signoff/pending`` with CI's allowance at 4 tracks (commit ``8df21a1``).
The cause is a passage sized for release 1.0's wire count, which the gated
read registers at the capture rows' pin edges now load more; widening the
passages would move the frozen outline's macros and was not tried. The
sign-off figures of this layout are those of run 60.
