// ------------------------------------------------------------------
// glitch_dump.sv   dump window of the block's nets
// ------------------------------------------------------------------

`timescale 1ns/1ps

// A second top beside tmu_tb. The window opens and closes a quarter period
// after a clock edge, where a netlist run without delays is quiet. The dump
// starts only at the window because a dump slows the simulator from the
// moment it starts.
module glitch_dump;

  string   dump_file;
  longint  dump_from;
  longint  dump_to;
  realtime opened;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file)
        || !$value$plusargs("dump_from=%d", dump_from)
        || !$value$plusargs("dump_to=%d", dump_to))
      $fatal(1, "glitch_dump: +dump_file, +dump_from and +dump_to (core cycles) are needed");

    wait (tmu_tb.cycle >= dump_from);
    #(tmu_tb.period_ns / 4.0);
    $dumpfile(dump_file);
    $dumpvars(1, tmu_tb.dut);
    opened = $realtime;

    wait (tmu_tb.cycle >= dump_to);
    #(tmu_tb.period_ns / 4.0);
    $dumpoff;
    $display("dump window: cycles %0d to %0d, %0.3f ns to %0.3f ns", dump_from, dump_to, opened, $realtime);
  end

endmodule
