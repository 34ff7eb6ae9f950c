// Write data check

module write_data_check
  import hle_pkg::*;
(
  input logic                  clk,
  input logic                  rst,
  input logic                  clear_active,
  input logic [2:0]            cmd_op,
  input logic [KEY_BITS-1:0]   cmd_key,
  input logic [VALUE_BITS-1:0] cmd_value,
  input logic [3:0]            sram_we,
  input logic [KEY_BITS+VALUE_BITS-1:0] sram_wdata
);

  localparam int ROW_BITS = KEY_BITS + VALUE_BITS;

  // Start from a reset of one clock. Every later clock is left free, further
  // resets included, and is checked.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (!checking) begin
      assume (rst);
    end
  end

  // row of release 2.1, from the command register and the clear
  logic                  zero_row;
  logic [VALUE_BITS-1:0] release_value;
  logic [ROW_BITS-1:0]   release_row;

  assign zero_row = clear_active | (cmd_op == MV_CLEAR_ROW);
  assign release_value = (zero_row | ~|cmd_key) ? '0 : cmd_value;
  assign release_row = zero_row ? '0 : {cmd_key, release_value};

  // write data of the clock before
  logic [ROW_BITS-1:0] last_wdata;

  always_ff @(posedge clk) begin
    last_wdata <= sram_wdata;
  end

  // check every clock after the first, rst high or low
  always_comb begin
    if (checking) begin
      if (|sram_we) begin
        write_row_as_release : assert (sram_wdata == release_row);
      end else begin
        held_without_write : assert (sram_wdata == last_wdata);
      end
    end
  end

endmodule
