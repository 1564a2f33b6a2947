#!/usr/bin/env python3
# ------------------------------------------------------------------
# mutant_proofs.py   formal proofs that surviving mutants change no
#                    output, and their failing controls
# ------------------------------------------------------------------
"""Proves, for a surviving mutant of the sign-off command's mutant check,
that the mutated RTL gives the same outputs as the RTL, or states exactly
how they differ, and shows that the same proof fails on a control mutant
that changes them further.

Each proof builds a miter: two copies of the RTL modules concerned, one of
them mutated, share every input, and the miter asserts that their outputs
agree in every cycle after a first cycle in reset. The copies are written
from the committed RTL by text edits that must each match exactly once, so
that a change of the RTL stops the proof rather than passing it unedited.
Probe ports bring out the registers that the proof's lemmas compare. A
register block on a clock gate's output is rewritten to load while the
gate's enable or test enable is high, and the miters hold scan_en low. The
miters are in this folder; SymbiYosys runs them.

A proof passes when SymbiYosys reports PASS for it; a control passes when
SymbiYosys reports FAIL with a counterexample. Anything else (UNKNOWN, an
error, a time-out, a missing status) fails the script.

    mutant_proofs.py --out DIR [--only NAME ...] [--timeout S] [--jobs N] [--define NAME=VALUE ...]

--define adds a macro to every proof run, for a one-off run with a changed
setting; the expected status stays that of the proof.
"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent


# ------------------------------------------------------------------
# Text edits of the RTL
# ------------------------------------------------------------------

def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"mutant_proofs: {what}: the text to edit occurs {count} times, not once")
    return text.replace(old, new)


def rename(text, module, name):
    return replace_once(text, f"module {module} (", f"module {name} (", f"rename {module}")


def add_probes(text, anchor, probes, what):
    """Adds an output port f_NAME after the port line ANCHOR for each probe
    (name, width, expression) and assigns it before endmodule."""
    ports = "".join(f",\n  output logic [{width - 1}:0] f_{name}" for name, width, _ in probes)
    text = replace_once(text, anchor, anchor.rstrip("\n") + ports + "\n", f"{what} ports")
    assigns = "".join(f"  assign f_{name} = {expression};\n" for name, _, expression in probes)
    end = text.rindex("endmodule")
    return text[:end] + assigns + "\n" + text[end:]


# ------------------------------------------------------------------
# Gated register blocks
# ------------------------------------------------------------------

GATED_BLOCK = re.compile(r"tmu_clock_gate\s+\w+\s*\((?P<ports>[^;]*)\);|always_ff @\(posedge (?P<clock>\w+)\) begin")


def ungate(text, blocks, what, ticks=None):
    """Each register block on a tmu_clock_gate output becomes a block on the
    gate's input clock that loads while the gate's enable or test enable is
    high, which is what the latch-based gate passes. TICKS maps a clock to
    its domain's edge enable on the solver's clock. BLOCKS is the number of
    gated register blocks that TEXT must have."""
    ticks = ticks or {}
    gates = {}
    pieces = []
    position = 0
    count = 0
    for match in GATED_BLOCK.finditer(text):
        if match.group("ports") is not None:
            ports = dict(re.findall(r"\.(\w+)\s*\(([^)]*)\)", match.group("ports")))
            gates[ports["gclk"]] = ports
            continue
        gate = gates.get(match.group("clock"))
        if gate is None:
            continue
        condition = f"{gate['enable']} || {gate['test_enable']}"
        if gate["clk"] in ticks:
            condition = f"{ticks[gate['clk']]} && ({condition})"
        pieces.append(text[position:match.start()] + f"always_ff @(posedge {gate['clk']}) if ({condition}) begin")
        position = match.end()
        count += 1
    text = "".join(pieces) + text[position:]
    if count != blocks:
        raise SystemExit(f"mutant_proofs: {what}: {count} register blocks on gated clocks, not {blocks}")
    for clock in gates:
        if re.search(rf"posedge {clock}\b", text):
            raise SystemExit(f"mutant_proofs: {what}: {clock} clocks a block that was not rewritten")
    return text


# ------------------------------------------------------------------
# Mutant 93: tmu_peak.sv, the clear of save_carry at meas_start stuck off
# ------------------------------------------------------------------

PEAK_ANCHOR = "  output logic [8:0]  peak_index\n"

# The stages from the carry-save register to the running maximum, probed by
# both proofs on tmu_peak.
PEAK_STAGE_PROBES = [
    ("save_carry", 96, "{save_carry[1], save_carry[0]}"),
    ("save_en", 2, "save_en"),
    ("magnitude", 96, "{magnitude[1], magnitude[0]}"),
    ("magnitude_en", 2, "magnitude_en"),
    ("pair_valid", 1, "pair_valid"),
    ("pair_index", 9, "pair_index"),
    ("pair_magnitude", 48, "pair_magnitude"),
    ("best_magnitude", 48, "best_magnitude"),
]

PEAK_PROBES = PEAK_STAGE_PROBES + [
    ("upstream", 221, "{snoop_en, snoop_addr, snoop_data, save_sum[1], save_sum[0], save_addr, "
                      "magnitude_addr, done_delay}"),
]

# tmu_peak's register blocks on its four gated clocks
PEAK_GATED = 5

SAVE_BLOCK = """\
  always_ff @(posedge save_clk) begin
    if (!rst_n || meas_start) begin
      save_addr <= '0;
      save_sum[0] <= '0;
      save_sum[1] <= '0;
      save_carry[0] <= '0;
      save_carry[1] <= '0;
    end
    else begin
      save_addr <= snoop_addr;
      save_sum[0] <= square_sum[0];
      save_sum[1] <= square_sum[1];
      save_carry[0] <= square_carry[0];
      save_carry[1] <= square_carry[1];
    end
  end
"""

# Mutant 93 as the mutant check draws it: in the logic of save_carry alone,
# meas_start reads 0 in '!rst_n || meas_start'. The carry rows stay behind
# the save gate.
SAVE_BLOCK_93 = """\
  always_ff @(posedge save_clk) begin
    if (!rst_n || meas_start) begin
      save_addr <= '0;
      save_sum[0] <= '0;
      save_sum[1] <= '0;
    end
    else begin
      save_addr <= snoop_addr;
      save_sum[0] <= square_sum[0];
      save_sum[1] <= square_sum[1];
    end
  end

  always_ff @(posedge save_clk) begin
    if (!rst_n || 1'b0) begin
      save_carry[0] <= '0;
      save_carry[1] <= '0;
    end
    else begin
      save_carry[0] <= square_carry[0];
      save_carry[1] <= square_carry[1];
    end
  end
"""

# The control: mutant 93 with the clear of save_en at meas_start stuck off as
# well, so that the stale carry row is enabled.
SAVE_EN_CLEAR = """\
    if (!rst_n || meas_start) begin
      save_en <= '0;
"""
SAVE_EN_CLEAR_CONTROL = """\
    if (!rst_n || 1'b0) begin
      save_en <= '0;
"""


def peak_copies(control):
    rtl = (ROOT / "rtl/tmu_peak.sv").read_text()
    mutant = replace_once(rtl, SAVE_BLOCK, SAVE_BLOCK_93, "mutant 93")
    if control:
        mutant = replace_once(mutant, SAVE_EN_CLEAR, SAVE_EN_CLEAR_CONTROL, "control of 93")
    rtl = ungate(rtl, PEAK_GATED, "peak")
    mutant = ungate(mutant, PEAK_GATED + 1, "peak mutant")
    return {
        "peak_rtl": add_probes(rename(rtl, "tmu_peak", "peak_rtl"), PEAK_ANCHOR, PEAK_PROBES, "peak"),
        "peak_mutant": add_probes(rename(mutant, "tmu_peak", "peak_mutant"), PEAK_ANCHOR, PEAK_PROBES, "peak"),
    }


# ------------------------------------------------------------------
# Mutant 21: tmu_lane.sv, the reset of one partial-sum register moved to
# its neighbour
# ------------------------------------------------------------------

def concat(items):
    return "{" + ", ".join(items) + "}"


LANE_ANCHOR = "  output logic [31:0]  pass_q\n"

LANE_PROBES = [
    ("partial_sum", 96, concat(f"partial_sum[{p}][{j}]" for p in (1, 0) for j in (3, 2, 1, 0))),
    ("tree_rows", 76, concat(["tree_sum_row[1]", "tree_sum_row[0]", "tree_carry_high[1]", "tree_carry_high[0]",
                              "tree_carry_low[1]", "tree_carry_low[0]"])),
    ("accumulator", 64, "{accumulator[1], accumulator[0]}"),
    ("data_enable", 1, "data_enable"),
    ("pass_enable", 1, "pass_enable"),
    ("operand_first", 1, "operand_first"),
    ("partial_first", 1, "partial_first"),
    ("tree_first", 1, "tree_first"),
    ("operand_group", 10, "operand_group"),
    ("partial_group", 10, "partial_group"),
    ("tree_group", 10, "tree_group"),
    ("upstream", 438, concat(["operand_rx"] + [f"operand_c[{m}]" for m in range(8)]
                             + [f"operand_d[{m}]" for m in range(8)]
                             + [f"partial_carry[{p}][{j}]" for p in (1, 0) for j in (3, 2, 1, 0)]
                             + ["partial_c_sign", "partial_d_sign", "operand_valid", "operand_first",
                                "partial_valid", "partial_first", "tree_valid", "tree_first"])),
]

WRITER_ANCHOR = "  output logic                   lag_sat\n"

WRITER_PROBES = [
    ("hold", 256, "{hold_i, hold_q}"),
    ("hold_group", 10, "hold_group"),
    ("step_active", 1, "step_active"),
    ("step", 2, "step"),
    ("shift_data", 132, "{shift_even_i, shift_even_q, shift_odd_i, shift_odd_q}"),
    ("shift_take", 2, "{shift_odd_take, shift_even_take}"),
    ("writer_upstream", 10, "{shift_last, shift_addr, write_last}"),
]

PARTIAL_RESET = """\
          partial_sum[p][j]   <= '0;
          partial_carry[p][j] <= '0;"""


def partial_reset_21(entry):
    # The mutant check gives no register number: each of the eight is
    # proved in turn. Moving its reset to the neighbour leaves it unreset,
    # and the neighbour, reset anyway, is unchanged.
    return f"""\
          if (p * 4 + j != {entry}) partial_sum[p][j] <= '0;
          partial_carry[p][j] <= '0;"""


def lane_copies(entry):
    lane = (ROOT / "rtl/tmu_lane.sv").read_text()
    mutant = replace_once(lane, PARTIAL_RESET, partial_reset_21(entry), "mutant 21")
    writer = ungate((ROOT / "rtl/tmu_lag_writer.sv").read_text(), 3, "writer")
    copies = {}
    for name, text in (("lane_rtl", lane), ("lane_mutant", mutant)):
        copies[name] = add_probes(rename(ungate(text, 5, "lane"), "tmu_lane", name), LANE_ANCHOR, LANE_PROBES,
                                  "lane")
    for name in ("writer_rtl", "writer_mutant"):
        text = replace_once(writer, "module tmu_lag_writer\n", f"module {name}\n", "rename tmu_lag_writer")
        copies[name] = add_probes(text, WRITER_ANCHOR, WRITER_PROBES, "writer")
    return copies


# ------------------------------------------------------------------
# tmu_peak reads the write data only where its write enable is high
# ------------------------------------------------------------------

PEAK_DATA_PROBES = [
    ("snoop_en", 2, "snoop_en"),
    ("snoop_data", 96, "snoop_data"),
    ("square", 192, "{square_carry[1], square_carry[0], square_sum[1], square_sum[0]}"),
    ("save_sum", 96, "{save_sum[1], save_sum[0]}"),
] + PEAK_STAGE_PROBES + [
    ("upstream", 27, "{snoop_addr, save_addr, magnitude_addr, done_delay}"),
]

SQUARES = """\
    assign square_sum[bank] = g_depth[LEVELS-1].rows_out[0];
    assign square_carry[bank] = g_depth[LEVELS-1].rows_out[1];"""

SQUARES_TWIN = """\
    assign square_sum[bank] = snoop_data[48*bank +: 48] == f_twin_data[48*bank +: 48]
                              ? f_twin_square[48*bank +: 48] : g_depth[LEVELS-1].rows_out[0];
    assign square_carry[bank] = snoop_data[48*bank +: 48] == f_twin_data[48*bank +: 48]
                                ? f_twin_square[96+48*bank +: 48] : g_depth[LEVELS-1].rows_out[1];"""

TWIN_PORTS = "  output logic [8:0]  peak_index,\n  input  logic [95:0] f_twin_data,\n  input  logic [191:0] f_twin_square\n"


def peak_data_copies(control):
    rtl = (ROOT / "rtl/tmu_peak.sv").read_text()
    if control:
        rtl = replace_once(rtl, "pair_valid <= |magnitude_en;", "pair_valid <= 1'b1;", "control of peak data")
    rtl = ungate(rtl, PEAK_GATED, "peak")
    twin = replace_once(rtl, SQUARES, SQUARES_TWIN, "twin squares")
    twin = replace_once(twin, PEAK_ANCHOR, TWIN_PORTS, "twin ports")
    return {
        "peak_rtl": add_probes(rename(rtl, "tmu_peak", "peak_rtl"), PEAK_ANCHOR, PEAK_DATA_PROBES, "peak"),
        "peak_twin": add_probes(rename(twin, "tmu_peak", "peak_twin"), "  input  logic [191:0] f_twin_square\n",
                                PEAK_DATA_PROBES, "peak twin"),
    }


# ------------------------------------------------------------------
# The sequencer and aligner give group 0 until the first group
# ------------------------------------------------------------------

SEQUENCER_PROBES = [
    ("search", 1, "state == SEARCH"),
    ("waiting", 1, "state == OPEN || state == DRAIN"),
    ("cycle_zero", 1, "cycle == '0"),
    ("group", 10, "group"),
    ("plan_first", 1, "plan_first"),
    ("plan_group", 10, "plan_group"),
]

ALIGN_PROBES = [
    ("access_first", 1, "access_first"),
    ("access_group", 10, "access_group"),
    ("bank_first", 1, "bank_first"),
    ("bank_group", 10, "bank_group"),
]


def first_group_copies(control):
    sequencer = (ROOT / "rtl/tmu_sequencer.sv").read_text()
    if control:
        sequencer = replace_once(sequencer, "        group     <= '0;", "        group     <= 10'd1;",
                                 "control of the first group")
    sequencer = replace_once(ungate(sequencer, 3, "sequencer"), "module tmu_sequencer\n", "module sequencer_probe\n",
                             "rename sequencer")
    align = replace_once(ungate((ROOT / "rtl/tmu_align.sv").read_text(), 4, "aligner"), "module tmu_align\n",
                         "module align_probe\n", "rename aligner")
    return {
        "sequencer_probe": add_probes(sequencer, "  input  logic        result_taken\n", SEQUENCER_PROBES,
                                      "sequencer"),
        "align_probe": add_probes(align, "  output logic [127:0]         win_ref\n", ALIGN_PROBES, "aligner"),
    }


# ------------------------------------------------------------------
# Mutant 109: tmu_cdc.sv, the load condition of the reply data inverted
# ------------------------------------------------------------------

REPLY_BLOCK = """\
  always_ff @(posedge reply_clk) begin
    r_refused <= c_refused;
    r_rdata <= c_rdata;
  end
"""

# Mutant 109 as the mutant check draws it: c_done inverted in the logic of
# r_rdata alone. With the reply gate, whose enable is c_done, that register
# leaves the gate for a block on clk with the inverted load condition.
REPLY_BLOCK_109 = """\
  always_ff @(posedge reply_clk) begin
    r_refused <= c_refused;
  end

  always_ff @(posedge clk) begin
    if (!c_done) begin
      r_rdata <= c_rdata;
    end
  end
"""

# The control: a ring node that never marks its access lost, so a reply
# taken just before the core's reset flag arrives is granted.
ACCESS_LOST = """\
        if (core_down) begin
          access_lost <= 1'b1;
        end
"""


def tick(text, clock, enable, count, what):
    """Registers on CLOCK become registers on the solver's clock that load
    at the steps where ENABLE is high."""
    old = f"always_ff @(posedge {clock}) begin"
    found = text.count(old)
    if found != count:
        raise SystemExit(f"mutant_proofs: {what}: {found} register blocks on {clock}, not {count}")
    return text.replace(old, f"always_ff @(posedge {clock}) if ({enable}) begin")


def add_port(text, anchor, ports, what):
    return replace_once(text, anchor, anchor + "".join(f"  input  logic        {port},\n" for port in ports),
                        f"{what} ports")


RING_ANCHOR = "  input  logic        core_down\n"

RING_PROBES = [
    ("ring_control", 159, "{ring_rst_q_n, in_valid, in_data, hunt, discard, byte_count, frame_exec, pipe_valid, "
                          + ", ".join(f"pipe_data[{stage}]" for stage in range(1, 10))
                          + ", pipe_mark, access_state, req, write, addr, wdata, frame_refused, access_done, "
                          "access_refused, access_lost}"),
    ("reply_path", 80, "{access_rdata, " + ", ".join(f"pipe_data[{stage}]" for stage in range(10, 15))
                       + ", out_data}"),
    ("access_rdata", 32, "access_rdata"),
    ("pipe_mark", 8, "pipe_mark"),
    ("access_state", 2, "access_state"),
    ("access_flags", 4, "{frame_refused, access_done, access_refused, access_lost}"),
    ("frame", 7, "{in_valid, hunt, discard, byte_count, frame_exec}"),
    ("start", 1, "start"),
]

CDC_ANCHOR = "  input  logic [31:0] c_rdata\n"

CDC_SYNCS = ["u_ack_sync", "u_core_flag_sync", "u_ring_flag_ack_sync", "u_req_sync", "u_core_flag_ack_sync",
             "u_ring_flag_sync"]

CDC_PROBES = [
    ("syncs", 12, concat(f"{sync}.sync_q{stage}" for sync in CDC_SYNCS for stage in (1, 2))),
    ("flags", 4, "{ring_rst_flag, core_flag_ack, core_rst_flag, ring_flag_ack}"),
    ("access", 5, "{armed, executing, c_valid, core_ack, r_refused}"),
    ("fields", 41, "{c_write, c_addr, c_wdata}"),
    ("r_rdata", 32, "r_rdata"),
]

REGS_PROBES = [
    ("bus", 3, "{bus_read, bus_wait}"),
]


# The core's reset flag hold of tmu_cdc.sv, which the lemmas compare
CDC_HOLD_PROBES = [
    ("flag_hold", 5, "flag_hold"),
]


def sync_copy(text=None, name="sync_tick", blocks=1):
    """tmu_sync, or TEXT, renamed NAME, on the solver's clock with the
    enable tick. BLOCKS is the number of register blocks that it must have."""
    text = text or (ROOT / "rtl/tmu_sync.sv").read_text()
    sync = replace_once(text, "module tmu_sync #(", f"module {name} #(", "rename tmu_sync")
    sync = replace_once(sync, "  input  logic clk,\n", "  input  logic clk,\n  input  logic tick,\n", "sync ports")
    return tick(sync, "clk", "tick", blocks, "sync")


TICKS = {"ring_clk": "ring_tick", "clk": "core_tick"}


def cdc_copy(text, name, blocks, probes):
    """tmu_cdc, as TEXT, renamed NAME, with its registers and synchronizers
    on the solver's clock: ring_tick and core_tick are its domains' edges.
    BLOCKS is the number of register blocks on clk that TEXT must have,
    besides the two on its gated clocks."""
    text = ungate(text, 2, "cdc", TICKS)
    text = replace_once(text, "module tmu_cdc (", f"module {name} (", "rename tmu_cdc")
    text = add_port(text, "  input  logic        ring_clk,\n", ["ring_tick", "core_tick"], "cdc")
    count = text.count("tmu_sync #(")
    if count != 6:
        raise SystemExit(f"mutant_proofs: cdc: {count} synchronizers, not 6")
    text = text.replace("tmu_sync #(", "sync_tick #(")
    for clock, enable in (("ring_clk", "ring_tick"), ("clk", "core_tick")):
        old = f"    .clk   ({clock}),\n"
        if text.count(old) != 3:
            raise SystemExit(f"mutant_proofs: cdc: {text.count(old)} synchronizers on {clock}, not 3")
        text = text.replace(old, old + f"    .tick  ({enable}),\n")
    text = tick(text, "ring_clk", "ring_tick", 2, "cdc")
    text = tick(text, "clk", "core_tick", blocks, "cdc")
    return add_probes(text, CDC_ANCHOR, probes, "cdc")


def ring_copy(text, probes=RING_PROBES):
    text = replace_once(text, "module tmu_ring\n", "module ring_node\n", "rename tmu_ring")
    text = add_port(text, "  input  logic        ring_clk,\n", ["ring_tick"], "ring")
    text = ungate(text, 3, "ring", TICKS)
    text = tick(text, "ring_clk", "ring_tick", 10, "ring")
    return add_probes(text, RING_ANCHOR, probes, "ring")


def reply_copies(control):
    cdc = (ROOT / "rtl/tmu_cdc.sv").read_text()
    copies = {"sync_tick": sync_copy()}
    for name, text, blocks in (("cdc_rtl", cdc, 6),
                               ("cdc_mutant", replace_once(cdc, REPLY_BLOCK, REPLY_BLOCK_109, "mutant 109"), 7)):
        copies[name] = cdc_copy(text, name, blocks, CDC_PROBES + CDC_HOLD_PROBES)

    ring = (ROOT / "rtl/tmu_ring.sv").read_text()
    if control:
        ring = replace_once(ring, ACCESS_LOST, "", "control of 109")
    copies["ring_node"] = ring_copy(ring)

    regs = replace_once((ROOT / "rtl/tmu_regs.sv").read_text(), "module tmu_regs\n", "module regs_tick\n",
                        "rename tmu_regs")
    regs = add_port(regs, "  input  logic        clk,\n", ["core_tick"], "regs")
    regs = ungate(regs, 4, "regs", TICKS)
    regs = tick(regs, "clk", "core_tick", 3, "regs")
    copies["regs_tick"] = add_probes(regs, "  input  logic [31:0] result_rdata\n", REGS_PROBES, "regs")
    return copies


# ------------------------------------------------------------------
# Mutant 7: tmu_sync.sv, the reset of the first flop of the core's
# synchronizer of the ring's reset flag removed
# ------------------------------------------------------------------

SYNC_BLOCK = """\
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_q1 <= RESET_VALUE;
      sync_q2 <= RESET_VALUE;
    end else begin
      sync_q1 <= d;
      sync_q2 <= sync_q1;
    end
  end
"""

# Mutant 7 as the mutant check draws it: rst_n stuck at 1 in the logic of
# sync_q1 alone, in the instance u_ring_flag_sync only.
SYNC_BLOCK_7 = """\
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_q2 <= RESET_VALUE;
    end else begin
      sync_q2 <= sync_q1;
    end
  end

  always_ff @(posedge clk) begin
    if (!1'b1) begin
      sync_q1 <= RESET_VALUE;
    end else begin
      sync_q1 <= d;
    end
  end
"""

# A stronger mutant, for reset_proofs.py: neither flop of that synchronizer
# reset.
SYNC_BLOCK_7_BOTH = """\
  always_ff @(posedge clk) begin
    sync_q1 <= d;
    sync_q2 <= sync_q1;
  end
"""

RING_FLAG_SYNC = """\
  sync_tick #(
    .RESET_VALUE (1'b0)
  ) u_ring_flag_sync ("""


def sync_7_copy(mutant_block=SYNC_BLOCK_7):
    sync = replace_once((ROOT / "rtl/tmu_sync.sv").read_text(), SYNC_BLOCK, mutant_block, "mutant 7")
    return sync_copy(sync, "sync_tick_7", mutant_block.count("always_ff @(posedge clk) begin"))


def ring_flag_7(cdc):
    """A crossing written by cdc_copy with mutant 7's synchronizer in the
    instance u_ring_flag_sync alone."""
    return replace_once(cdc, RING_FLAG_SYNC, RING_FLAG_SYNC.replace("sync_tick #(", "sync_tick_7 #("),
                        "mutant 7 instance")


def crossing_miter_copies(edit=None, fault=None, extra=None):
    """The copies that crossing_miter.sv reads: the RTL's crossing as
    cdc_rtl, and as cdc_mutant the crossing with EDIT applied to the RTL's
    text and FAULT to the written copy, with the modules of EXTRA."""
    cdc = (ROOT / "rtl/tmu_cdc.sv").read_text()
    probes = CDC_PROBES + CDC_HOLD_PROBES
    mutant = cdc_copy(edit(cdc) if edit else cdc, "cdc_mutant", 6, probes)
    copies = {"sync_tick": sync_copy(),
              "cdc_rtl": cdc_copy(cdc, "cdc_rtl", 6, probes),
              "cdc_mutant": fault(mutant) if fault else mutant,
              "ring_node": ring_copy((ROOT / "rtl/tmu_ring.sv").read_text())}
    copies.update(extra or {})
    return copies


def ring_flag_copies():
    return crossing_miter_copies(fault=ring_flag_7, extra={"sync_tick_7": sync_7_copy()})


# ------------------------------------------------------------------
# Mutant 15: tmu_clock_gate.sv, the test enable of the gate of capture
# bank 3's read register stuck at 1
# ------------------------------------------------------------------

CAP_GATE = """\
      .enable      (access_read[b]),
      .test_enable (scan_en),
"""

# Mutant 15 as the mutant check draws it: SCE of u_align.g_cap_gate[3]'s
# cell tied high, so that gate passes every edge.
CAP_GATE_15 = """\
      .enable      (access_read[b]),
      .test_enable (scan_en | b == 3),
"""

ALIGN_ANCHOR = "  output logic [127:0]         win_ref\n"

ALIGN_15_PROBES = [
    ("bank_3", 64, "cap_word[255:192]"),
    ("access_read", 4, "access_read"),
    ("access_valid", 1, "access_valid"),
    ("bank_valid", 1, "bank_valid"),
    ("registers", 582, "{access_valid, access_read, access_first, access_group, access_shift, bank_valid, "
                       "bank_first, bank_group, bank_shift, cap_word[191:0], ref_word, window_offset, window}"),
]

SEQUENCER_15_PROBES = [
    ("search", 1, "state == SEARCH"),
    ("waiting", 1, "state == OPEN || state == DRAIN"),
    ("cycle_zero", 1, "cycle == '0"),
    ("plan_valid", 1, "plan_valid"),
    ("plan_first", 1, "plan_first"),
]

BANK_READ = "bank_read[b] = plan_valid & (plan_first | distance[1]);"

# The control: a group's first cycle reads only the two banks that a later
# cycle reads, so bank 3's register can reach the window unread since the
# reset.
BANK_READ_CONTROL = "bank_read[b] = plan_valid & distance[1];"


def align_15_copies(control=False):
    sequencer = replace_once(ungate((ROOT / "rtl/tmu_sequencer.sv").read_text(), 3, "sequencer"),
                             "module tmu_sequencer\n", "module sequencer_probe\n", "rename sequencer")
    if control:
        sequencer = replace_once(sequencer, BANK_READ, BANK_READ_CONTROL, "control of 15")
    align = (ROOT / "rtl/tmu_align.sv").read_text()
    copies = {"sequencer_probe": add_probes(sequencer, "  input  logic        result_taken\n",
                                            SEQUENCER_15_PROBES, "sequencer")}
    for name, text, what in (("align_rtl", align, "aligner"),
                             ("align_mutant", replace_once(align, CAP_GATE, CAP_GATE_15, "mutant 15"), "mutant 15")):
        text = replace_once(ungate(text, 4, what), "module tmu_align\n", f"module {name}\n", "rename aligner")
        copies[name] = add_probes(text, ALIGN_ANCHOR, ALIGN_15_PROBES, "aligner")
    return copies


# ------------------------------------------------------------------
# Mutant 112: tmu_sequencer.sv, the SEARCH term of the schedule gate's
# enable stuck at 0
# ------------------------------------------------------------------

SCHEDULE_ENABLE = ("  assign schedule_enable = ~rst_n | (state == START) | (state == SEARCH) | (state == FLUSH) "
                   "| plan_valid | plan_first;\n")

SCHEDULE_ENABLE_112 = ("  assign schedule_enable = ~rst_n | (state == START) | 1'b0 | (state == FLUSH) "
                       "| plan_valid | plan_first;\n")

# The control: plan_valid stuck at 0 in the same enable as well, so the
# gate closes again within the search.
SCHEDULE_ENABLE_112_CONTROL = ("  assign schedule_enable = ~rst_n | (state == START) | 1'b0 | (state == FLUSH) "
                               "| 1'b0 | plan_first;\n")

SEQUENCER_112_PROBES = [
    ("state", 4, "state"),
    ("control", 3, "{drain_last, plan_valid, plan_first}"),
    ("cycle", 8, "cycle"),
    ("group", 10, "group"),
    ("plan_group", 10, "plan_group"),
    ("cycle_last", 8, "cycle_last"),
    ("settings_ok", 1, "settings_ok"),
    ("schedule", 62, "{group_base, sample_start, cycle_last, lags_left, plan_sample, plan_cycle}"),
]


def sequencer_112_copies(control=False):
    sequencer = (ROOT / "rtl/tmu_sequencer.sv").read_text()
    mutant = replace_once(sequencer, SCHEDULE_ENABLE,
                          SCHEDULE_ENABLE_112_CONTROL if control else SCHEDULE_ENABLE_112, "mutant 112")
    copies = {}
    for name, text in (("sequencer_rtl", sequencer), ("sequencer_mutant", mutant)):
        text = replace_once(ungate(text, 3, name), "module tmu_sequencer\n", f"module {name}\n",
                            "rename sequencer")
        copies[name] = add_probes(text, "  input  logic        result_taken\n", SEQUENCER_112_PROBES,
                                  "sequencer")
    return copies


# ------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------

GATE = ["tests/formal/clock_gate_stub.sv"]
PACKAGE = ["rtl/tmu_pkg.sv"] + GATE

# The modules' own assertions sample the real clocks, which the proofs of
# the crossing replace by enables.
NO_ASSERTIONS = ["--ignore-assertions"]

# With the peak unit's gated stages the first trace of its write data
# control lies at step 7. Yices had not ruled out step 6 after 8 minutes,
# so that control is searched on the bit-level model, which takes a minute.
BIT_LEVEL_BMC = "abc bmc3"

# The ring node's byte pipeline is an array, which the solver handles
# faster as single registers.
MAP_MEMORY = ["memory_map"]


def proof(what, expect, copies, miter, mode, depth, defines=(), extra=(), slang=(), passes=(),
          engine="smtbmc yices"):
    return {"what": what, "expect": expect, "copies": copies, "miter": miter, "mode": mode, "depth": depth,
            "defines": list(defines), "extra": list(extra), "slang": list(slang), "passes": list(passes),
            "engine": engine}


PROOFS = {
    "mutant_93": proof(
        "mutant 93 (tmu_peak.sv, save_carry not cleared at meas_start) changes no output of tmu_peak",
        "PASS", lambda: peak_copies(control=False), "peak_93_miter.sv", "prove", 2, extra=GATE),
    "mutant_93_control": proof(
        "control: mutant 93 with save_en not cleared at meas_start either changes an output of tmu_peak",
        "FAIL", lambda: peak_copies(control=True), "peak_93_miter.sv", "bmc", 16, ["OUTPUTS_ONLY"], GATE),
}
for _entry in range(8):
    PROOFS[f"mutant_21_register_{_entry}"] = proof(
        f"mutant 21 on partial-sum register {_entry} (reset moved to its neighbour) changes neither the lag "
        "writer's enables, address, done and saturation flags nor any write data that is enabled",
        "PASS", (lambda entry=_entry: lane_copies(entry)), "lane_21_miter.sv", "prove", 2, extra=PACKAGE)
PROOFS.update({
    "mutant_21_control": proof(
        "control: without the sequencer's group 0 before the first group, mutant 21 reaches the lag writes",
        "FAIL", lambda: lane_copies(0), "lane_21_miter.sv", "bmc", 12,
        ["OUTPUTS_ONLY", "NO_FIRST_GROUP_ASSUMPTION"], PACKAGE),
    "peak_write_data": proof(
        "tmu_peak's outputs do not depend on a half of the lag write data whose write enable is low",
        "PASS", lambda: peak_data_copies(control=False), "peak_data_miter.sv", "prove", 2, extra=GATE),
    "peak_write_data_control": proof(
        "control: with every pair counted as valid, disabled write data reaches tmu_peak's outputs",
        "FAIL", lambda: peak_data_copies(control=True), "peak_data_miter.sv", "bmc", 12, ["OUTPUTS_ONLY"], GATE,
        engine=BIT_LEVEL_BMC),
    "first_group": proof(
        "the sequencer and aligner give the lanes group tag 0 from a core reset until the first group starts",
        "PASS", lambda: first_group_copies(control=False), "first_group_check.sv", "prove", 2, extra=PACKAGE),
    "first_group_control": proof(
        "control: a sequencer that counts from group 1 breaks it",
        "FAIL", lambda: first_group_copies(control=True), "first_group_check.sv", "bmc", 40, ["OUTPUTS_ONLY"],
        PACKAGE),
    "mutant_109": proof(
        "mutant 109 (tmu_cdc.sv, the reply data loaded except when c_done) changes neither the ring node's "
        "outputs nor the crossing's outputs to the core, with at least three core edges in each ring cycle",
        "PASS", lambda: reply_copies(control=False), "reply_109_miter.sv", "prove", 2, extra=PACKAGE,
        slang=NO_ASSERTIONS, passes=MAP_MEMORY),
    "mutant_109_control": proof(
        "control: with a ring node that never marks its access lost, mutant 109 changes the ring node's output",
        "FAIL", lambda: reply_copies(control=True), "reply_109_miter.sv", "prove", 2, ["OUTPUTS_ONLY"], PACKAGE,
        NO_ASSERTIONS, MAP_MEMORY, "abc pdr"),
    "mutant_109_clock_control": proof(
        "control: with only two core edges in each ring cycle, mutant 109 changes the ring node's output",
        "FAIL", lambda: reply_copies(control=False), "reply_109_miter.sv", "prove", 2,
        ["OUTPUTS_ONLY", "CORE_EDGES=2"], PACKAGE, NO_ASSERTIONS, MAP_MEMORY, "abc pdr"),
    "mutant_7_outputs": proof(
        "reached: mutant 7 (tmu_sync.sv:18, the first flop of u_ring_flag_sync not reset) changes an output "
        "of the ring node or of the crossing to the core, with 6 or 7 core edges in each ring cycle",
        "FAIL", ring_flag_copies, "crossing_miter.sv", "prove", 2, extra=PACKAGE, slang=NO_ASSERTIONS,
        passes=MAP_MEMORY, engine="abc pdr"),
    "mutant_15": proof(
        "mutant 15 (tmu_clock_gate.sv:12, bank 3's read register of u_align loaded at every edge) changes no "
        "output of tmu_align, with bank 3's read data changing only at its reads",
        "PASS", align_15_copies, "align_15_miter.sv", "prove", 2, extra=PACKAGE),
    "mutant_15_control": proof(
        "control: with bank 3's read data changing at any edge, mutant 15 changes the lanes' window",
        "FAIL", align_15_copies, "align_15_miter.sv", "bmc", 16, ["OUTPUTS_ONLY", "ANY_READ_DATA"], PACKAGE),
    "mutant_15_first_cycle_control": proof(
        "control: with a sequencer that reads only two banks in a group's first cycle, mutant 15 changes the "
        "lanes' window",
        "FAIL", lambda: align_15_copies(control=True), "align_15_miter.sv", "bmc", 30, ["OUTPUTS_ONLY"], PACKAGE),
    "mutant_112_outputs": proof(
        "reached: mutant 112 (tmu_sequencer.sv:215, the SEARCH term of the schedule gate's enable stuck at 0) "
        "changes the sequencer's outputs",
        "FAIL", sequencer_112_copies, "sequencer_112_miter.sv", "bmc", 16, ["OUTPUTS_ONLY", "SHARED_INPUTS"],
        PACKAGE),
    "mutant_112_delay": proof(
        "mutant 112 gives the RTL's sequencer outputs one cycle late from the first cycle of a search, with one "
        "extra first read of group 0",
        "PASS", sequencer_112_copies, "sequencer_112_miter.sv", "prove", 2, extra=PACKAGE),
    "mutant_112_control": proof(
        "control: with plan_valid also stuck at 0 in the enable, the mutant's schedule falls further behind",
        "FAIL", lambda: sequencer_112_copies(control=True), "sequencer_112_miter.sv", "bmc", 16, ["OUTPUTS_ONLY"],
        PACKAGE),
})


# Formal modules that a miter instantiates, read with it as formal code
MITER_MODELS = {
    "core_reset_check.sv": ["core_model.sv"],
    "crossing_miter.sv": ["core_model.sv"],
}


def sby_text(proof, copies):
    extra = [pathlib.Path(path).name for path in proof["extra"]]
    sources = extra + [f"{name}.sv" for name in copies]
    formal = MITER_MODELS.get(proof["miter"], []) + [proof["miter"]]
    defines = "".join(f" -D{name}" for name in proof["defines"])
    return "\n".join([
        "[options]",
        f"mode {proof['mode']}",
        f"depth {proof['depth']}",
        "",
        "[engines]",
        proof["engine"],
        "",
        "[script]",
        "read_slang " + "".join(f"{option} " for option in proof["slang"])
        + " ".join(f"--top {name}" for name in copies) + " " + " ".join(sources),
        f"read_verilog -formal -sv{defines} {' '.join(formal)}",
        f"prep -top {pathlib.Path(proof['miter']).stem}",
        *proof["passes"],
        "flatten",
        "opt -full",
        "opt_merge -share_all",
        "opt_clean",
        "",
        "[files]",
        *sources,
        *formal,
        "",
    ])


def run(name, proof, out, timeout, tool="mutant_proofs"):
    work = out / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    copies = proof["copies"]()
    for module, text in copies.items():
        (work / f"{module}.sv").write_text(
            f"// Written by tests/formal/{tool}.py from the RTL for the proof {name}.\n" + text)
    for path in proof["extra"]:
        shutil.copy(ROOT / path, work / pathlib.Path(path).name)
    for source in MITER_MODELS.get(proof["miter"], []) + [proof["miter"]]:
        shutil.copy(HERE / source, work / source)
    (work / f"{name}.sby").write_text(sby_text(proof, copies))
    start = time.time()
    try:
        result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=work, capture_output=True, text=True,
                                timeout=timeout)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        log = f"timed out after {timeout} s\n"
    except FileNotFoundError:
        log = "sby is not on PATH\n"
    seconds = time.time() - start
    (work / f"{name}.log").write_text(log)
    status_file = work / name / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "NONE"
    step = re.search(r"failed assertion .* step (\d+)", log)
    detail = f", counterexample at step {step.group(1)}" if status == "FAIL" and step else ""
    line = (f"{tool}: {name}: {status} (expected {proof['expect']}){detail}, {seconds:.1f} s; "
            f"{proof['what']}")
    return status == proof["expect"], line


def main(proofs=PROOFS, tool="mutant_proofs", description=__doc__):
    parser = argparse.ArgumentParser(description=description.splitlines()[0])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--define", action="append", default=[])
    args = parser.parse_args()
    names = args.only or list(proofs)
    unknown = [name for name in names if name not in proofs]
    if unknown:
        raise SystemExit(f"{tool}: no proof named {', '.join(unknown)}")
    out = args.out.resolve()
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = {name: pool.submit(run, name, dict(proofs[name], defines=proofs[name]["defines"] + args.define),
                                     out, args.timeout, tool)
                   for name in names}
        for name in names:
            ok, line = results[name].result()
            print(line, flush=True)
            if not ok:
                failed.append(name)
    print(f"{tool}: {len(names) - len(failed)} of {len(names)} as expected"
          + (f"; not as expected: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
