// SRAM pin trace

`timescale 1ns/1ps

module sram_watch #(
  parameter int WIDTH = 128
) (
  input logic             clk,
  input logic             ce,
  input logic             ce_in,
  input logic             we_in,
  input logic [7:0]       addr_in,
  input logic [WIDTH-1:0] wd_in
);

  string folder = "sram_trace";
  string wrapper;
  int file;
  int clocks = 0;
  int cut;

  // open one trace a wrapper, named by its path
  initial begin
    void'($value$plusargs("sram_trace_dir=%s", folder));
    wrapper = $sformatf("%m");
    cut = wrapper.len() - 1;
    while (cut > 0 && wrapper[cut] != ".") cut--;
    wrapper = wrapper.substr(0, cut - 1);
    file = $fopen({folder, "/", wrapper, ".trace"}, "w");
    if (file == 0) $fatal(1, "sram_watch: cannot open %s/%s.trace", folder, wrapper);
    $fdisplay(file, "sram %s width %0d", wrapper, WIDTH);
  end

  // log the pins that the macro samples at each edge
  // Time is in ps, so that the comparison can place each edge in the
  // measuring window. The write data are logged only where the macro writes.
  always @(posedge clk) begin
    clocks++;
    if (ce_in && we_in) begin
      $fdisplay(file, "%0d %0d %b%b%b %h %h", clocks, $rtoi($realtime * 1000.0 + 0.5), ce, ce_in, we_in, addr_in, wd_in);
    end else begin
      $fdisplay(file, "%0d %0d %b%b%b %h", clocks, $rtoi($realtime * 1000.0 + 0.5), ce, ce_in, we_in, addr_in);
    end
  end

  final begin
    $fdisplay(file, "end %0d", clocks);
    $fclose(file);
  end

endmodule

bind hle_sram_256x128 sram_watch #(.WIDTH(128)) u_sram_watch (
  .clk     (clk),
  .ce      (ce),
  .ce_in   (u_ram.ce_in),
  .we_in   (u_ram.we_in),
  .addr_in (u_ram.addr_in),
  .wd_in   (u_ram.wd_in)
);

bind hle_sram_256x64 sram_watch #(.WIDTH(64)) u_sram_watch (
  .clk     (clk),
  .ce      (ce),
  .ce_in   (u_ram.ce_in),
  .we_in   (u_ram.we_in),
  .addr_in (u_ram.addr_in),
  .wd_in   (u_ram.wd_in)
);
