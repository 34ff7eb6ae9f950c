// Partition stash of release 2.1, a copy of rtl/hle_bank_stash.sv at commit 7b0304c

module hle_bank_stash
  import hle_pkg::*;
#(
  parameter int ENTRIES = STASH_DEPTH
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // command stage
  input  logic                  cmd_valid,
  input  logic [2:0]            cmd_op,
  input  logic [3:0]            cmd_entry,
  input  logic [7:0]            cmd_map,
  input  logic [KEY_BITS-1:0]   cmd_key,
  input  logic [KEY_BITS-1:0]   write_key,
  input  logic [VALUE_BITS-1:0] write_value,

  // select stage
  input  logic                  select_load,
  output logic                  hit,
  output logic [3:0]            index,
  output logic [VALUE_BITS-1:0] value
);

  // decode the command
  logic probe;
  logic write;
  logic invalidate;
  logic clear_map;

  assign probe = cmd_valid & (cmd_op == MV_PROBE);
  assign write = cmd_valid & ((cmd_op == MV_SWAP) | (cmd_op == MV_STASH_WRITE));
  assign invalidate = cmd_valid & ((cmd_op == MV_PLACE) | (cmd_op == MV_STASH_CLEAR));
  assign clear_map = cmd_valid & (cmd_op == MV_CLEAR_MAP);

  // entries
  logic [ENTRIES-1:0]                 entry_valid;
  logic [7:0]                         entry_map [ENTRIES];
  logic [KEY_BITS-1:0]                entry_key [ENTRIES];
  logic [VALUE_BITS-1:0]              entry_value [ENTRIES];
  logic [ENTRIES-1:0]                 map_equal;
  logic [ENTRIES-1:0]                 match;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic selected;
    logic load;
    logic gclk;

    assign selected = cmd_entry == 4'(i);
    assign load = write & selected;
    assign map_equal[i] = entry_map[i] == cmd_map;
    assign match[i] = entry_valid[i] & map_equal[i] & (entry_key[i] == cmd_key);

    // set on a write, clear on an invalidate or a map clear
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (load) begin
        entry_valid[i] <= 1'b1;
      end else if ((invalidate & selected) | (clear_map & map_equal[i])) begin
        entry_valid[i] <= 1'b0;
      end
    end

    hle_icg u_icg (
      .clk     (clk),
      .en      (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [7:0]            stored_map;
    logic [KEY_BITS-1:0]   stored_key;
    logic [VALUE_BITS-1:0] stored_value;

    always_ff @(posedge gclk) begin
      stored_map <= cmd_map;
      stored_key <= write_key;
      stored_value <= write_value;
    end

    assign entry_map[i] = stored_map;
    assign entry_key[i] = stored_key;
    assign entry_value[i] = stored_value;
  end

  // register the compare
  logic [ENTRIES-1:0] match_q;

  always_ff @(posedge clk) begin
    match_q <= match & {ENTRIES{probe}};
  end

  // pick the lowest matching entry
  logic [ENTRIES-1:0]    first;
  logic [3:0]            first_index;
  logic [VALUE_BITS-1:0] first_value;

  always_comb begin
    first = match_q & ~(match_q - 1'b1);
    first_index = '0;
    first_value = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      first_index = first_index | ({4{first[i]}} & 4'(i));
      first_value = first_value | ({VALUE_BITS{first[i]}} & entry_value[i]);
    end
  end

  logic select_gclk;

  hle_icg u_select_icg (
    .clk     (clk),
    .en      (select_load),
    .scan_en (scan_en),
    .gclk    (select_gclk)
  );

  always_ff @(posedge select_gclk) begin
    hit <= |match_q;
    index <= first_index;
    value <= first_value;
  end

endmodule
