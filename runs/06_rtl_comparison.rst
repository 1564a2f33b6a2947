.. ------------------------------------------------------------------
.. 06_rtl_comparison.rst   full sign-off and the lane's carry register
.. ------------------------------------------------------------------

=======================================
Run 06: First full sign-off run
=======================================

The layout flow was run from commit ``6b07976`` with the ring fix of
``f1519a7`` and judged by every check of the sign-off command. All checks that
finished passed but one. The DRC deck was stopped before it ended, because
the fix below made a new layout necessary.

.. code-block:: text

   FAIL  rtl      registers: 344 of 9294 registers' next states differ from the
                  RTL: g_lane[0].u_lane.accumulator[0][10], ...
          note:   24 registers of the RTL have no partner:
                  g_lane[0].u_lane.tree_carry_high[1][2], ...
          note:   24 registers of the final netlist have no partner:
                  g_lane[0].u_lane.tree_carry_high[0][17], ...
   PASS  equiv    6 of 6 items passed
   PASS  mutants  2 of 2 items passed, five survivors

The lane's high carry register was declared with bits 19 to 3. Synthesis
kept those numbers, while the RTL reader of the comparison numbered the bits
from 0, so bits 3 to 16 were paired with the wrong partners and the
accumulators that they feed differed. The equivalence check of the final
netlist against the synthesized one passed, because both carry synthesis's
names. The register is now declared with bits 16 to 0, and the logic is
unchanged.

The five surviving mutants are a partial-product bit of lane 0 for a Booth
digit of two, a constant in lane 1's partial-sum stage, the peak unit's
clear between measurements, the reset of one reset-flag synchronizer and
the capture condition of the reply data. Run 07 answers them.

The figures that the run gave before it was stopped are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
   * - Setup slack, every mode and corner
     - met (slack 30 of 30 items)
   * - Coverage, lines and branches
     - passed, at least 90%
   * - Mutants
     - passed, five survivors
   * - Gate simulation, synthesized and final netlists
     - 24 of 24 items
   * - Power and IR drop
     - passed
