.. ------------------------------------------------------------------
.. README.rst   logic side of the spare-cell ECO dry run
.. ------------------------------------------------------------------

===========
ECO dry run
===========

Releases 1.2 and 1.3 of the block carry spare cells for metal-only fixes.
The dry run proves them with a small logic change made on the routed
database from spare cells alone. This folder holds that change as patches to copies of
the release sources, which stay as they are, and as the gates that build
it on the spares. The specification does not change, and the dry run's
layout is not released.

1 Changes
=========

The three changes below are made in the RTL and in the reference model
alike.

======  ===========================================  =============================================
Change  Rule                                         Registers in the synthesized netlist
======  ===========================================  =============================================
a       The identity register's revision field,      ``u_regs.acc_rdata[4]$_SDFFE_PP0P_`` and
        bits 7 to 4, reads one more than the         ``u_regs.acc_rdata[5]$_SDFFE_PP0P_``
        release's: 2 on releases 1.2 and 1.3, 3
        on release 1.4's RTL.
b       STATUS bit 5, LAG_SAT, clears at reset and   ``u_regs.lag_sat_seen$_SDFFE_PP0P_`` (new) and
        in the cycle of the snapshot pulse. In any   ``u_regs.acc_rdata[5]$_SDFFE_PP0P_``
        other cycle it sets while the lag writer's
        ``lag_sat`` is high, and otherwise holds.
c       A measured result word's LEVEL_SAT, bit 62,  ``u_result.res_data[62]$_SDFFE_PP0P_``
        is ``level_sat`` OR ``lag_sat``, because a
        clipped lag understates the level.
======  ===========================================  =============================================

The lag writer holds ``lag_sat`` until the next measurement starts, so a
snapshot taken before then clears bit 5 for one cycle only. Change b needs
one flip-flop and two or three gates, and change c one OR gate in front of
the multiplexer of ``res_data[62]``.

2 Files
=======

The files of the dry run are listed below.

=========================  =====================================================
File                       Contents
=========================  =====================================================
``rtl.patch``              Changes a to c in the package, register file, result
                           register and top level
``model.patch``            The revision, a model of STATUS bit 5 and the new
                           LEVEL_SAT
``tb.patch``               STATUS bit 5 against the model in every STATUS check,
                           the identity word from the model, and directed checks
                           at the end of the peaks run
``design.json``            The release's design file on the patched copy under
                           ``build/tmu_eco/src``
``patch.tcl``              The gates of the change on spare cells, the nets of
                           the block they read and the pins that move
``signoff/tmu_eco.toml``   Sign-off configuration of the dry run, with the
                           ``[frozen]`` table against the release layout
=========================  =====================================================

3 Gates
=======

``patch.tcl`` was written from the patched RTL's cones, in terms of the
registers of the routed block, and the equivalence checks of the sign-off
command prove it against the patched netlist and RTL. It uses 26 spares:
ten NOR2, five NAND2, eight inverters, one AOI21, one MUX2 and one
flip-flop. Change a and the read of bit 5 decode addresses 0x00 and 0x01
from ``u_cdc.c_addr``, ``c_valid`` and ``c_write``, and patch the D inputs
of ``u_regs.acc_rdata[4]`` and ``[5]``. Change b builds
``u_regs.lag_sat_seen`` on a spare flip-flop, whose output net takes that
name so that the checks pair the registers, with a spare inverter on a tie
cell as its reset's constant 1. Change c puts a NOR2 and an inverter
(``level_or``, ``level_or_p``) between ``u_interp.level_sat`` and its load
in the cone of ``u_result.res_data[62]``.

4 Make targets
==============

The targets below write into ``build/tmu_eco``, a build folder of the
variant's own.

=================  ============================================================
Target             Action
=================  ============================================================
``eco-src``        Copies rtl, model and tb to ``src`` and applies the patches,
                   failing on a hunk that needs fuzz or an offset, then checks
                   the ECO design file against the release's
``eco-synth``      Synthesizes the patched RTL with the release's script and
                   constraints into ``synth/tmu.v``
``eco-bench``      Runs the twelve bench runs on the simulator.
                   ``ECO_RTL_DIR=rtl`` puts the release RTL under the patched
                   bench and model.
``eco-layout``     Runs ``flow/tmu/spare_eco.tcl`` on the release's finished
                   database and writes the variant's final views, GDS and
                   picture
``eco-signoff``    Builds the release layout and the variant, and runs the
                   whole sign-off command with ``signoff/tmu_eco.toml``
=================  ============================================================

5 Logic results
===============

The following table records the first runs of the patched design.

===========================================================  ==========================  ========
Run                                                          Result                      Time
===========================================================  ==========================  ========
``make eco-src``                                             3 patches applied exactly   0.4 s
``make eco-bench``, patched RTL                              12 passed, 0 failed         10 s
Sign-off bench and design checks, patched design             design and bench pass       86 s
``make eco-bench ECO_RTL_DIR=rtl``, release RTL              6 passed, 6 failed          9 s
The same bench check on the release RTL                      6 of 12 runs fail           95 s
``make eco-synth``                                           101,589 cells, 9,323 flops  8 s
``make synth``, release                                      102,144 cells, 9,322 flops  7 s
===========================================================  ==========================  ========

On the release RTL the peaks run fails each directed check that can fail
there. The revision reads 1, bit 5 reads 0 after a saturated search, and a
word with LAG_SAT lacks LEVEL_SAT. The check that a snapshot clears bit 5
fails on patched RTL without the snapshot term, and the checks that the bit
holds fail where bit 5 reads ``lag_sat`` directly.

Synthesis restructures the netlist as a whole, so the patched netlist
differs from the release's in cells of other paths (555 fewer on release
1.2, 854 more on release 1.3), and serves as the reference for equivalence
rather than as a plan for the spare cells. The layout results are in the
run records "Run 28: ECO dry run on the spare cells" (release 1.2) and
"Run 45: ECO dry run on release 1.3's layout".

6 Release 1.4's RTL
===================

The RTL and model patches were rebased on release 1.4's gated RTL (revision
2 to 3), and the bench patch's hunks follow the locked testbench. ``make eco-src`` applies all
three exactly, ``make eco-bench`` passes 12 of 12 runs on the patched RTL and
fails 6 of 12 on the unpatched RTL, as before, and ``make eco-synth`` gives
101,571 cells with 9,336 registers. In ``patch.tcl`` change a now sets
bit 4 on a read of the identity, through a NAND2 and an inverter and, like
bit 5, a MUX2 that keeps the register's own input while the core is in
reset, and the result register takes the name that synthesis gives it on
the gated RTL. A first version without the multiplexer set bit 4 during
reset, and the equivalence check failed on ``u_regs.acc_rdata[4]``.

On the layout of run 61, ``make eco-layout`` uses 28 spares, reroutes 59
nets with no router violation and no base cell changed, with the longest
new net 363.7 um and setup at slow of +0.243 ns by the flow's timer. The
whole sign-off of the variant passes (run 64: ``SIGNOFF PASS tmu_eco: 30
passed``), with frozen 4 of 4 and equiv 6 of 6.
