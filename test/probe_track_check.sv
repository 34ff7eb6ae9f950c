// Probe tracking check

`timescale 1ns/1ps

module probe_track_check
  import hle_pkg::*;
(
  input logic clk,
  input logic rst
);

  localparam int ROW_BITS = KEY_BITS + VALUE_BITS;

  int starts = 0;
  int wrong = 0;

  // row of one slot SRAM of one partition
  function automatic logic [ROW_BITS-1:0] slot_row(logic [1:0] part, int number, logic [7:0] row);
    case ({part, 2'(number)})
      4'h0: return mullite_hle.u_bank0.u_table0_slot0.u_ram.mem[row];
      4'h1: return mullite_hle.u_bank0.u_table0_slot1.u_ram.mem[row];
      4'h2: return mullite_hle.u_bank0.u_table1_slot0.u_ram.mem[row];
      4'h3: return mullite_hle.u_bank0.u_table1_slot1.u_ram.mem[row];
      4'h4: return mullite_hle.u_bank1.u_table0_slot0.u_ram.mem[row];
      4'h5: return mullite_hle.u_bank1.u_table0_slot1.u_ram.mem[row];
      4'h6: return mullite_hle.u_bank1.u_table1_slot0.u_ram.mem[row];
      4'h7: return mullite_hle.u_bank1.u_table1_slot1.u_ram.mem[row];
      4'h8: return mullite_hle.u_bank2.u_table0_slot0.u_ram.mem[row];
      4'h9: return mullite_hle.u_bank2.u_table0_slot1.u_ram.mem[row];
      4'ha: return mullite_hle.u_bank2.u_table1_slot0.u_ram.mem[row];
      4'hb: return mullite_hle.u_bank2.u_table1_slot1.u_ram.mem[row];
      4'hc: return mullite_hle.u_bank3.u_table0_slot0.u_ram.mem[row];
      4'hd: return mullite_hle.u_bank3.u_table0_slot1.u_ram.mem[row];
      4'he: return mullite_hle.u_bank3.u_table1_slot0.u_ram.mem[row];
      default: return mullite_hle.u_bank3.u_table1_slot1.u_ram.mem[row];
    endcase
  endfunction

  // Compare what the mover starts an update from with the SRAMs. At a start
  // every earlier command of the mover has written its SRAM, and none of the
  // started update's own has.
  always @(posedge clk) begin
    logic [ROW_BITS-1:0] rows [4];
    logic [3:0] empty;
    logic [1:0] part;
    logic [3:0] choice;
    logic found;
    int number;
    string problem;

    if (!rst && mullite_hle.u_mover.pop && mullite_hle.u_mover.probe_hit
        && mullite_hle.u_mover.probe_store != STORE_STASH) begin
      part = mullite_hle.u_mover.head_part;
      number = {mullite_hle.u_mover.probe_store[0], mullite_hle.u_mover.probe_index[0]};
      rows[0] = slot_row(part, number, mullite_hle.u_mover.probe_store[0] ? mullite_hle.u_mover.head_row1
                                                                            : mullite_hle.u_mover.head_row0);
      starts++;
      if (rows[0][ROW_BITS-1:VALUE_BITS] != mullite_hle.u_mover.head_key) begin
        wrong++;
        $display("probe-track: WRONG at %0t, partition %0d key %026h: hit slot %0d holds %026h", $realtime, part,
                 mullite_hle.u_mover.head_key, number, rows[0][ROW_BITS-1:VALUE_BITS]);
      end
    end else if (!rst && mullite_hle.u_mover.pop && !mullite_hle.u_mover.probe_hit
                 && !mullite_hle.u_mover.head_delete && !mullite_hle.u_mover.head_key_zero) begin
      part = mullite_hle.u_mover.head_part;
      choice = mullite_hle.u_mover.head_choice;
      found = 1'b0;
      for (int n = 0; n < 4; n++) begin
        rows[n] = slot_row(part, n, n < 2 ? mullite_hle.u_mover.head_row0 : mullite_hle.u_mover.head_row1);
        empty[n] = rows[n][ROW_BITS-1:VALUE_BITS] == '0;
        found = found || rows[n][ROW_BITS-1:VALUE_BITS] == mullite_hle.u_mover.head_key;
      end

      problem = "";
      if (found) begin
        problem = "the key is in a slot";
      end else if (mullite_hle.u_mover.probe_free != (empty != 4'd0)) begin
        problem = $sformatf("free %0d, slots empty %b", mullite_hle.u_mover.probe_free, empty);
      end else if (mullite_hle.u_mover.probe_free
                   && !empty[{mullite_hle.u_mover.probe_free_table, mullite_hle.u_mover.probe_free_slot}]) begin
        problem = $sformatf("free slot %0d%0d is taken, slots empty %b", mullite_hle.u_mover.probe_free_table,
                            mullite_hle.u_mover.probe_free_slot, empty);
      end else if (mullite_hle.u_mover.probe_free
                   && {mullite_hle.u_mover.probe_free_table, mullite_hle.u_mover.probe_free_slot} != 2'(first_set(empty))) begin
        problem = $sformatf("free slot %0d%0d is not the first, slots empty %b", mullite_hle.u_mover.probe_free_table,
                            mullite_hle.u_mover.probe_free_slot, empty);
      end else if (!mullite_hle.u_mover.probe_free
                   && {mullite_hle.u_mover.probe_victim_key, mullite_hle.u_mover.probe_victim_value}
                      != rows[{choice[0], choice[1]}]) begin
        problem = $sformatf("victim %026h, slot %0d%0d holds %026h", mullite_hle.u_mover.probe_victim_key,
                            choice[0], choice[1], rows[{choice[0], choice[1]}][ROW_BITS-1:VALUE_BITS]);
      end
      starts++;
      if (problem != "") begin
        wrong++;
        $display("probe-track: WRONG at %0t, partition %0d rows %02h %02h key %026h: %s", $realtime, part,
                 mullite_hle.u_mover.head_row0, mullite_hle.u_mover.head_row1, mullite_hle.u_mover.head_key, problem);
      end
    end
  end

  function automatic int first_set(logic [3:0] bits);
    for (int n = 0; n < 4; n++) begin
      if (bits[n]) return n;
    end
    return 0;
  endfunction

  final begin
    $display("probe-track: %0d updates started from a table probe, %0d unlike the SRAMs", starts, wrong);
  end

endmodule

bind mullite_hle probe_track_check u_probe_track_check (.clk(clk), .rst(rst));
