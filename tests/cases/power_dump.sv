// ------------------------------------------------------------------
// power_dump.sv   dump of the block over one search
// ------------------------------------------------------------------

`timescale 1ns/1ps

// A second top beside tmu_tb. The window holds the core edges from the one
// that accepts the last beat of a search's frames to the one that raises
// res_valid, or those of +dump_from to +dump_to - 1 when both are given.
// It opens and closes a quarter period before an edge, because a routed
// netlist with delays is still settling a quarter period after one, and a
// dump slows the simulator from the moment it starts.
module power_dump;

  string   dump_file;
  int      search;
  longint  dump_from;
  longint  dump_to;
  bit      fixed;
  realtime opened;

  // Both streams complete at the coming edge
  function automatic bit frames_complete();
    bit complete [2];

    complete[0] = tmu_tb.frame_done[0]
                  || tmu_tb.beat_count[0] + (tmu_tb.rx_valid === 1'b1 && tmu_tb.rx_ready === 1'b1)
                     >= tmu_tb.frame_length(0);
    complete[1] = tmu_tb.frame_done[1]
                  || tmu_tb.beat_count[1] + (tmu_tb.ref_valid === 1'b1 && tmu_tb.ref_ready === 1'b1)
                     >= tmu_tb.frame_length(1);
    return complete[0] && complete[1];
  endfunction

  task automatic before_edge();
    @(posedge tmu_tb.clk);
    #(tmu_tb.period_ns * 0.75);
  endtask

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file))
      $fatal(1, "power_dump: +dump_file is needed");
    fixed = $value$plusargs("dump_from=%d", dump_from) && $value$plusargs("dump_to=%d", dump_to);
    if (!fixed && !$value$plusargs("dump_search=%d", search))
      $fatal(1, "power_dump: +dump_search, or +dump_from and +dump_to (core cycles), are needed");

    if (fixed) begin
      wait (tmu_tb.cycle >= dump_from);
      #(tmu_tb.period_ns * 0.75);
    end
    else begin
      before_edge();
      while (!(tmu_tb.searches_started == search - 1 && !tmu_tb.searching && tmu_tb.checks_on
               && frames_complete()))
        before_edge();
      dump_from = tmu_tb.cycle;
    end
    $dumpfile(dump_file);
    $dumpvars(1, tmu_tb.dut);
    opened = $realtime;

    if (fixed) begin
      wait (tmu_tb.cycle >= dump_to);
      #(tmu_tb.period_ns * 0.75);
    end
    else begin
      before_edge();
      while (tmu_tb.res_valid !== 1'b1)
        before_edge();
      dump_to = tmu_tb.cycle;
    end
    $dumpoff;
    $display("dump window: %s, cycles %0d to %0d, %0d cycles, %0.3f ns to %0.3f ns",
             fixed ? "fixed" : $sformatf("search %0d", search), dump_from, dump_to, dump_to - dump_from,
             opened, $realtime);
  end

endmodule
