// Workload activity window

`timescale 1ns/1ps

module activity_window;

  string dump_file = "activity.saif";
  int clocks;

  // dump the engine over the bench's measuring window, then end the run
  // The window closes after its last clock edge, while the bench drains its
  // requests with window_open still set, so the run ends at that edge.
  initial begin
    void'($value$plusargs("activity_file=%s", dump_file));
    @(posedge hle_tb.window_open);
    clocks = hle_tb.window_last - hle_tb.window_first + 1;
    $display("activity: dump from %0.3f ns for %0d clocks into %s", $realtime, clocks, dump_file);
    $dumpfile(dump_file);
    $dumpvars(0, hle_tb.dut);
    repeat (clocks) @(posedge hle_tb.clk);
    $display("activity: dump ends at %0.3f ns", $realtime);
    $finish;
  end

endmodule

bind hle_tb activity_window u_activity_window ();
