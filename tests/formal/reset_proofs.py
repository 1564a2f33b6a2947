#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_proofs.py   proofs of ring accesses around resets
# ------------------------------------------------------------------
"""Proves that the ring node and the crossing meet the guaviare-tmu
Interface, section 7.3, from any sequence of core and ring resets, and
shows the proof failing on the crossing without the core flag's hold, on
ring cycles longer than the hold allows and on a core reset too late for
an access in flight. Reached cases show that the assumptions leave each
case of the checks reachable. The same checks are proved on the crossing
with mutant 7, which changes an output but not the interface, and on the
crossing whose ring side's synchronizer of the core's acknowledge of the
ring's reset flag has no reset. A miter shows that fault changing an access
after core resets, and proves that it changes nothing with ring resets
alone. The checks of the bytes of each access and reply are proved on the
RTL and on the crossing without the ring's reset flag, and a miter shows
where that flag changes an access.

The copies of tmu_ring, tmu_cdc and tmu_sync, on the solver's clock with an
enable for each domain, are the ones that mutant_proofs.py writes for
mutant 109, and are run in the same way: PASS is required of a proof, FAIL
with a counterexample of a control or a reached case, and anything else
fails the script.

    reset_proofs.py --out DIR [--only NAME ...] [--timeout S] [--jobs N] [--define NAME=VALUE ...]
"""

import sys

import mutant_proofs as base
from mutant_proofs import ROOT, replace_once

# ------------------------------------------------------------------
# The crossing without the core flag's hold
# ------------------------------------------------------------------

# Removing these three texts gives the crossing as it was before the hold.
HOLD_BLOCK = """\
  // The acknowledge that the core sees after its reset may still be the
  // ring side's answer to the flag of an earlier reset, which the ring has
  // already seen fall. The flag therefore stays up for FLAG_HOLD cycles
  // after the reset, whatever the acknowledge reads. From the flag's rise
  // to the first acknowledge sample that may clear it lie at least
  // FLAG_HOLD - 1 cycles, 96.8 ns at the clk period of 6.45 ns: more than
  // two ring_clk periods of 40 ns, after which an old acknowledge has
  // fallen, and a high one answers this flag.
  localparam int FLAG_HOLD = 16;

  logic [$clog2(FLAG_HOLD+1)-1:0] flag_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_hold <= FLAG_HOLD;
    end else if (flag_hold != 0) begin
      flag_hold <= flag_hold - 1'b1;
    end
  end

"""
HOLD_CLEAR = "    end else if (core_flag_ack_seen && flag_hold == 0) begin\n"
PLAIN_CLEAR = "    end else if (core_flag_ack_seen) begin\n"
HOLD_ASSERTION = """\
  a_flag_held : assert property (@(posedge clk) disable iff (!rst_n)
    core_rst_flag && flag_hold != 0 |=> core_rst_flag);

"""

RING_DECIDE_PROBES = base.RING_PROBES + [("decide", 1, "decide")]


# The control of mutant 7's proofs: the core's first flop of the ring's
# reset flag read as high.
SYNC_FLAG_HIGH = replace_once(base.SYNC_BLOCK_7, "      sync_q1 <= d;\n", "      sync_q1 <= 1'b1;\n",
                              "control of mutant 7")


def reset_copies(hold=True, mutant_7=None, edit=None, ring_edit=None):
    cdc = (ROOT / "rtl/tmu_cdc.sv").read_text()
    if edit:
        cdc = edit(cdc)
    if hold:
        cdc = base.cdc_copy(cdc, "cdc_tick", 6, base.CDC_PROBES + base.CDC_HOLD_PROBES)
    else:
        cdc = replace_once(cdc, HOLD_BLOCK, "", "control without the hold, counter")
        cdc = replace_once(cdc, HOLD_CLEAR, PLAIN_CLEAR, "control without the hold, clear")
        cdc = replace_once(cdc, HOLD_ASSERTION, "", "control without the hold, assertion")
        cdc = base.cdc_copy(cdc, "cdc_tick", 5, base.CDC_PROBES + [("flag_hold", 5, "5'd0")])
    ring = (ROOT / "rtl/tmu_ring.sv").read_text()
    if ring_edit:
        ring = ring_edit(ring)
    ring = base.ring_copy(ring, RING_DECIDE_PROBES)
    copies = {"sync_tick": base.sync_copy(), "cdc_tick": cdc, "ring_node": ring}
    if mutant_7:
        copies.update(sync_tick_7=base.sync_7_copy(mutant_7), cdc_tick=base.ring_flag_7(cdc))
    return copies


# ------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------

CHECK = "core_reset_check.sv"
SLANG = base.NO_ASSERTIONS
PACKAGE = base.PACKAGE
PASSES = base.MAP_MEMORY

PROOFS = {
    "core_reset": base.proof(
        "section 7.3 around core and ring resets, with 6 or 7 core edges in each ring cycle",
        "PASS", reset_copies, CHECK, "prove", 2, extra=PACKAGE, slang=SLANG, passes=PASSES, engine="abc pdr"),
    "core_reset_ring_14": base.proof(
        "the same with 6 to 14 core edges in each ring cycle",
        "PASS", reset_copies, CHECK, "prove", 2, ["RING_MAX=14"], PACKAGE, SLANG, PASSES, "abc pdr"),
    "core_reset_no_hold": base.proof(
        "control: the crossing without the core flag's hold, as before it, executes an access that section 7.3 "
        "refuses",
        "FAIL", lambda: reset_copies(hold=False), CHECK, "prove", 2, ["CORE_RESETS_ONLY"], PACKAGE, SLANG, PASSES,
        "abc pdr"),
    "core_reset_ring_15": base.proof(
        "control: with 6 to 15 core edges in each ring cycle the crossing breaks section 7.3",
        "FAIL", reset_copies, CHECK, "prove", 2, ["RING_MAX=15", "CORE_RESETS_ONLY"], PACKAGE, SLANG, PASSES, "abc pdr"),
    "core_reset_in_flight_4": base.proof(
        "control: an access executed before a core reset that begins 4 ring edges before byte 1 leaves is "
        "returned done",
        "FAIL", reset_copies, CHECK, "prove", 2, ["IN_FLIGHT=4", "CORE_RESETS_ONLY"], PACKAGE, SLANG, PASSES, "abc pdr"),
}

# Mutant 7 changes an output (mutant_proofs.py, mutant_7_outputs); these
# show that it still meets the interface.
def mutant_7_copies():
    return reset_copies(mutant_7=base.SYNC_BLOCK_7)


PROOFS.update({
    "core_reset_mutant_7": base.proof(
        "mutant 7 (the first flop of u_ring_flag_sync not reset) meets section 7.3, with 6 or 7 core edges in "
        "each ring cycle",
        "PASS", mutant_7_copies, CHECK, "prove", 2, extra=PACKAGE, slang=SLANG, passes=PASSES, engine="abc pdr"),
    "core_reset_mutant_7_ring_14": base.proof(
        "the same with 6 to 14 core edges in each ring cycle",
        "PASS", mutant_7_copies, CHECK, "prove", 2, ["RING_MAX=14"], PACKAGE, SLANG, PASSES, "abc pdr"),
    "core_reset_mutant_7_both": base.proof(
        "the same with neither flop of u_ring_flag_sync reset, and 6 or 7 core edges in each ring cycle",
        "PASS", lambda: reset_copies(mutant_7=base.SYNC_BLOCK_7_BOTH), CHECK, "prove", 2, extra=PACKAGE,
        slang=SLANG, passes=PASSES, engine="abc pdr"),
    "core_reset_mutant_7_high": base.proof(
        "control: with the core's first flop of the ring's reset flag read as high, section 7.3 fails",
        "FAIL", lambda: reset_copies(mutant_7=SYNC_FLAG_HIGH), CHECK, "prove", 2, ["CORE_RESETS_ONLY"], PACKAGE,
        SLANG, PASSES, "abc pdr"),
})

# ------------------------------------------------------------------
# The ring side's synchronizer of the core's acknowledge of the ring's
# reset flag without reset
# ------------------------------------------------------------------

RING_FLAG_ACK_SYNC = """\
  sync_tick #(
    .RESET_VALUE (1'b0)
  ) u_ring_flag_ack_sync ("""


# The control of the fault's proofs: the first flop of that synchronizer
# read as high, so that the ring sees the acknowledge high for ever.
SYNC_ACK_HIGH = replace_once(base.SYNC_BLOCK_7_BOTH, "    sync_q1 <= d;\n", "    sync_q1 <= 1'b1;\n",
                             "control of the fault")


def sync_unreset_copy(block=base.SYNC_BLOCK_7_BOTH):
    """tmu_sync with BLOCK for its register block, as sync_tick_unreset."""
    sync = replace_once((ROOT / "rtl/tmu_sync.sv").read_text(), base.SYNC_BLOCK, block,
                        "synchronizer without reset")
    return base.sync_copy(sync, "sync_tick_unreset", 1)


def ring_ack_fault(cdc):
    """A crossing written by cdc_copy with the unreset synchronizer in the
    instance u_ring_flag_ack_sync alone."""
    return replace_once(cdc, RING_FLAG_ACK_SYNC, RING_FLAG_ACK_SYNC.replace("sync_tick #(", "sync_tick_unreset #("),
                        "fault instance")


def ring_ack_miter_copies(block=base.SYNC_BLOCK_7_BOTH):
    return base.crossing_miter_copies(fault=ring_ack_fault, extra={"sync_tick_unreset": sync_unreset_copy(block)})


def ring_ack_copies(block=base.SYNC_BLOCK_7_BOTH):
    copies = reset_copies()
    copies.update(sync_tick_unreset=sync_unreset_copy(block), cdc_tick=ring_ack_fault(copies["cdc_tick"]))
    return copies


MITER = "crossing_miter.sv"

PROOFS.update({
    "ring_ack_sync_outputs": base.proof(
        "reached: the fault (neither flop of u_ring_flag_ack_sync reset) changes an access to the core, with core "
        "and ring resets and 6 or 7 core edges in each ring cycle",
        "FAIL", ring_ack_miter_copies, MITER, "prove", 2, extra=PACKAGE, slang=SLANG, passes=PASSES,
        engine="abc pdr"),
    "ring_ack_sync_ring_resets": base.proof(
        "the fault changes no output of the ring node and no access to the core with ring resets alone after the "
        "first step, with 6 or 7 core edges in each ring cycle",
        "PASS", ring_ack_miter_copies, MITER, "prove", 2, ["RING_RESETS_ONLY"], PACKAGE, SLANG, PASSES, "abc pdr"),
    "ring_ack_sync_ring_resets_high": base.proof(
        "control: with the first flop of u_ring_flag_ack_sync read as high, ring resets alone change an access",
        "FAIL", lambda: ring_ack_miter_copies(SYNC_ACK_HIGH), MITER, "prove", 2, ["RING_RESETS_ONLY"], PACKAGE,
        SLANG, PASSES, "abc pdr"),
    "core_reset_ring_ack_sync": base.proof(
        "the fault meets section 7.3, with 6 or 7 core edges in each ring cycle",
        "PASS", ring_ack_copies, CHECK, "prove", 2, extra=PACKAGE, slang=SLANG, passes=PASSES, engine="abc pdr"),
    "core_reset_ring_ack_sync_ring_14": base.proof(
        "the same with 6 to 14 core edges in each ring cycle",
        "PASS", ring_ack_copies, CHECK, "prove", 2, ["RING_MAX=14"], PACKAGE, SLANG, PASSES, "abc pdr"),
    "core_reset_ring_ack_sync_high": base.proof(
        "control: with the first flop of u_ring_flag_ack_sync read as high, section 7.3 fails",
        "FAIL", lambda: ring_ack_copies(SYNC_ACK_HIGH), CHECK, "prove", 2, extra=PACKAGE, slang=SLANG,
        passes=PASSES, engine="abc pdr"),
})


# ------------------------------------------------------------------
# The crossing without the ring's reset flag
# ------------------------------------------------------------------

CORE_DOWN = "  assign r_core_down = core_flag_seen || core_flag_ack || ring_rst_flag || ring_flag_ack_seen;\n"
CORE_DOWN_CORE_ONLY = "  assign r_core_down = core_flag_seen || core_flag_ack;\n"
DISARM = "    end else if (core_rst_flag || ring_flag_seen || execute) begin\n"
DISARM_CORE_ONLY = "    end else if (core_rst_flag || execute) begin\n"


def ring_flag_removed(cdc):
    """The ring's flag and its acknowledge out of r_core_down, and the flag
    out of the core's disarm."""
    cdc = replace_once(cdc, CORE_DOWN, CORE_DOWN_CORE_ONLY, "ring flag out of r_core_down")
    return replace_once(cdc, DISARM, DISARM_CORE_ONLY, "ring flag out of the disarm")


# ------------------------------------------------------------------
# Ring nodes that break the Lost and Bytes checks
# ------------------------------------------------------------------

# The read data taken when the access starts, which is the reply of the
# access before it.
READ_DATA_AT_ACK = """\
    end else if (!start && access_state == ACCESS_REQUEST && ack && !core_down) begin
      access_rdata <= rdata;
"""
READ_DATA_AT_START = """\
    end else if (start) begin
      access_rdata <= rdata;
"""


def read_data_at_start(ring):
    return replace_once(ring, READ_DATA_AT_ACK, READ_DATA_AT_START, "read data at the start")


# The byte pipeline's valid bits kept through a ring reset.
PIPE_VALID_RESET = """\
    if (!ring_rst_q_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid[1] <= frame_byte && !frame_long;
"""


def pipe_valid_unreset(ring):
    kept = PIPE_VALID_RESET.replace("pipe_valid <= '0;", "pipe_valid <= pipe_valid;")
    return replace_once(ring, PIPE_VALID_RESET, kept, "pipe valid through the reset")


def ring_flag_miter_copies():
    return base.crossing_miter_copies(edit=ring_flag_removed)


BYTES = ["ACCESS_BYTES"]

PROOFS.update({
    "core_reset_bytes": base.proof(
        "with the checks of the bytes, the core executes its frame's access, and the reply carries the frame's "
        "bytes, with the core's read data for a read returned done, with 6 to 14 core edges in each ring cycle",
        "PASS", reset_copies, CHECK, "prove", 2, BYTES + ["RING_MAX=14"], PACKAGE, SLANG, PASSES, "abc pdr"),
    "core_reset_bytes_stale_read": base.proof(
        "control: a ring node that takes the read data when the access starts returns the read data of the "
        "access before",
        "FAIL", lambda: reset_copies(ring_edit=read_data_at_start), CHECK, "prove", 2, BYTES + ["CORE_RESETS_ONLY"],
        PACKAGE, SLANG, PASSES, "abc pdr"),
    "core_reset_pipe_unreset": base.proof(
        "control: a ring node whose byte pipeline keeps its valid bits through a ring reset forwards a frame "
        "lost in it",
        "FAIL", lambda: reset_copies(ring_edit=pipe_valid_unreset), CHECK, "prove", 2, extra=PACKAGE, slang=SLANG,
        passes=PASSES, engine="abc pdr"),
    "core_reset_no_ring_flag": base.proof(
        "the crossing without the ring's reset flag (out of r_core_down and of the core's disarm) meets every "
        "check, the bytes included, with 6 to 14 core edges in each ring cycle",
        "PASS", lambda: reset_copies(edit=ring_flag_removed), CHECK, "prove", 2, BYTES + ["RING_MAX=14"], PACKAGE,
        SLANG, PASSES, "abc pdr"),
    "ring_flag_outputs": base.proof(
        "reached: without the ring's reset flag the crossing changes an access to the core, with core and ring "
        "resets and 6 or 7 core edges in each ring cycle",
        "FAIL", ring_flag_miter_copies, MITER, "prove", 2, extra=PACKAGE, slang=SLANG, passes=PASSES,
        engine="abc pdr"),
    "ring_flag_ring_resets": base.proof(
        "without the ring's reset flag the crossing changes no output of the ring node and no access to the core "
        "with ring resets alone after the first step, with 6 or 7 core edges in each ring cycle",
        "PASS", ring_flag_miter_copies, MITER, "prove", 2, ["RING_RESETS_ONLY"], PACKAGE, SLANG, PASSES, "abc pdr"),
})


# Each case that the checks distinguish is reached: REACH=n asserts that
# case n never occurs, and abc pdr must find a trace to it.
REACH = {
    "zone_refused": (1, "a frame ending in the first ring cycle after edge m + 2, returned refused"),
    "live_done": (2, "a frame ending 8 or more ring cycles after edge m + 2, returned done"),
    "live_refused": (3, "a frame ending 8 or more ring cycles after edge m + 2, refused by the core"),
    "between_done": (4, "a frame ending 2 to 7 ring cycles after edge m + 2 or with a reset, returned done"),
    "between_refused": (5, "a frame ending 2 to 7 ring cycles after edge m + 2 or with a reset, refused and "
                           "not executed"),
    "undone_refused": (6, "an access executed, then a core reset, returned refused"),
    "undone_done": (7, "an access executed, then a core reset, returned done"),
    "early_refused": (8, "an access executed, then a core reset IN_FLIGHT or more ring edges before byte 1 "
                         "leaves, returned refused"),
    "older_reply": (9, "a reply checked while a later frame's window is open"),
    "tail_refused": (10, "a frame ending in the first ring cycle after edge m + 2 of a core reset that began "
                         "with the ring's acknowledge of the previous flag high, returned refused"),
    "read_done": (11, "a read returned done, with its last data byte checked"),
    "lost_executed": (12, "an access executed, then a ring reset before its reply, with the ring out of reset at "
                          "E + 10"),
}
for _name, (_case, _what) in REACH.items():
    PROOFS[f"core_reset_reach_{_name}"] = base.proof(
        f"reached: {_what}", "FAIL", reset_copies, CHECK, "prove", 2, [f"REACH={_case}"], PACKAGE, SLANG,
        PASSES, "abc pdr")


if __name__ == "__main__":
    sys.exit(base.main(PROOFS, "reset_proofs", __doc__))
