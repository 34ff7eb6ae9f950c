// Write data proof harness

module write_data_formal
  import hle_pkg::*;
(
  input logic                  clk,
  input logic                  rst,
  input logic [BANK_CHAINS-1:0] scan_in,
  input logic                  lk_valid,
  input logic                  lk_update,
  input logic                  lk_victim_table,
  input logic                  lk_victim_slot,
  input logic [7:0]            lk_map,
  input logic [KEY_BITS-1:0]   lk_key,
  input logic [7:0]            lk_row0,
  input logic [7:0]            lk_row1,
  input logic                  mv_valid,
  input logic [2:0]            mv_op,
  input logic [7:0]            mv_map,
  input logic [KEY_BITS-1:0]   mv_key,
  input logic [VALUE_BITS-1:0] mv_value,
  input logic [7:0]            mv_row0,
  input logic [7:0]            mv_row1,
  input logic                  mv_table,
  input logic                  mv_slot,
  input logic                  mv_victim_table,
  input logic                  mv_victim_slot,
  input logic [3:0]            mv_entry,
  input logic [KEY_BITS-1:0]   mv_stash_key,
  input logic [VALUE_BITS-1:0] mv_stash_value
);

  // Leave the outputs open, so that only the write data's cone is kept.
  hle_bank u_bank (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .scan_in          (scan_in),
    .scan_out         (),
    .lk_valid         (lk_valid),
    .lk_update        (lk_update),
    .lk_victim_table  (lk_victim_table),
    .lk_victim_slot   (lk_victim_slot),
    .lk_map           (lk_map),
    .lk_key           (lk_key),
    .lk_row0          (lk_row0),
    .lk_row1          (lk_row1),
    .lkr_valid        (),
    .lkr_hit          (),
    .lkr_store        (),
    .lkr_index        (),
    .lkr_row          (),
    .lkr_value        (),
    .lkr_free         (),
    .lkr_free_table   (),
    .lkr_free_slot    (),
    .lkr_victim_key   (),
    .lkr_victim_value (),
    .mv_valid         (mv_valid),
    .mv_op            (mv_op),
    .mv_map           (mv_map),
    .mv_key           (mv_key),
    .mv_value         (mv_value),
    .mv_row0          (mv_row0),
    .mv_row1          (mv_row1),
    .mv_table         (mv_table),
    .mv_slot          (mv_slot),
    .mv_victim_table  (mv_victim_table),
    .mv_victim_slot   (mv_victim_slot),
    .mv_entry         (mv_entry),
    .mv_stash_key     (mv_stash_key),
    .mv_stash_value   (mv_stash_value),
    .mvr_valid        (),
    .mvr_hit          (),
    .mvr_store        (),
    .mvr_index        (),
    .mvr_row          (),
    .mvr_value        (),
    .mvr_free         (),
    .mvr_free_table   (),
    .mvr_free_slot    (),
    .mvr_victim_key   (),
    .mvr_victim_value ()
  );

endmodule

// check the SRAM write pins against the command register inside the partition
bind hle_bank write_data_check u_write_data_check (
  .clk          (clk),
  .rst          (rst),
  .clear_active (clear_active),
  .cmd_op       (cmd_op),
  .cmd_key      (cmd_key),
  .cmd_value    (cmd_value),
  .sram_we      (sram_we),
  .sram_wdata   (sram_wdata)
);
