// Scan capture testbench

`timescale 1ns / 1ps

module scan_capture_tb;

`include "capture_data.svh"

  localparam real HALF_PERIOD = 5.0;

  logic                  clk = 1'b0;
  logic                  hclk = 1'b0;
  logic                  scan_en = 1'b1;
  logic [CHAINS-1:0]     scan_in = '0;
  wire  [CHAINS-1:0]     scan_out;
  logic [INPUT_BITS-1:0] functional = '0;

  logic flop_state [FLOPS];
  logic load_state [FLOPS];
  logic load_clock = 1'b0;

`ifdef TOP_LEVEL
  localparam int FUNCTIONAL_BITS = 1 + 4 + 32 + 104 + 24 + 12 + 512 + 64 + 1 + 16 + 2 + 1 + 3 + 32 + 1;
  localparam int OUTPUT_BITS = 1 + 1 + 12 + 4 + 24 + 8 + 16 + 512 + 64 + 32 + 1 + 1;

  // capture order and the window around it, in half nanoseconds from the
  // last shift edge
  localparam int CAPTURE_CLK = 20;
  localparam int CAPTURE_HCLK = 40;
  localparam int SCAN_EN_RISE = 44;
  localparam int WINDOW = 50;

  logic         req_valid;
  logic [3:0]   req_opcode;
  logic [31:0]  req_outer_key;
  logic [103:0] req_inner_key;
  logic [23:0]  req_value;
  logic [11:0]  req_tag;
  logic [511:0] pt_in_data;
  logic [63:0]  pt_in_side;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  wire          req_ready;
  wire          resp_valid;
  wire  [11:0]  resp_tag;
  wire  [3:0]   resp_status;
  wire  [23:0]  resp_value;
  wire  [7:0]   resp_map;
  wire  [15:0]  resp_where;
  wire  [511:0] pt_out_data;
  wire  [63:0]  pt_out_side;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  assign {req_valid, req_opcode, req_outer_key, req_inner_key, req_value, req_tag, pt_in_data, pt_in_side,
          ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready} = functional[FUNCTIONAL_BITS-1:0];
  wire [OUTPUT_BITS-1:0] outputs = {req_ready, resp_valid, resp_tag, resp_status, resp_value, resp_map, resp_where,
                                    pt_out_data, pt_out_side, ahb_hrdata, ahb_hreadyout, ahb_hresp};

  mullite_hle dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_opcode    (req_opcode),
    .req_outer_key (req_outer_key),
    .req_inner_key (req_inner_key),
    .req_value     (req_value),
    .req_tag       (req_tag),
    .resp_valid    (resp_valid),
    .resp_tag      (resp_tag),
    .resp_status   (resp_status),
    .resp_value    (resp_value),
    .resp_map      (resp_map),
    .resp_where    (resp_where),
    .pt_in_data    (pt_in_data),
    .pt_in_side    (pt_in_side),
    .pt_out_data   (pt_out_data),
    .pt_out_side   (pt_out_side),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  localparam int FUNCTIONAL_BITS = 4 + 104 + 8 + 8 + 8 + 1 + 3 + 8 + 104 + 24 + 8 + 8 + 4 + 4 + 104 + 24;
  localparam int OUTPUT_BITS = 2 * (1 + 1 + 2 + 4 + 8 + 24 + 3 + 104 + 24);

  localparam int CAPTURE_CLK = 20;
  localparam int CAPTURE_HCLK = -1;
  localparam int SCAN_EN_RISE = 24;
  localparam int WINDOW = 30;

  logic         lk_valid;
  logic         lk_update;
  logic         lk_victim_slot;
  logic         lk_victim_table;
  logic [103:0] lk_key;
  logic [7:0]   lk_map;
  logic [7:0]   lk_row0;
  logic [7:0]   lk_row1;
  logic         mv_valid;
  logic [2:0]   mv_op;
  logic [7:0]   mv_map;
  logic [103:0] mv_key;
  logic [23:0]  mv_value;
  logic [7:0]   mv_row0;
  logic [7:0]   mv_row1;
  logic         mv_table;
  logic         mv_slot;
  logic         mv_victim_table;
  logic         mv_victim_slot;
  logic [3:0]   mv_entry;
  logic [103:0] mv_stash_key;
  logic [23:0]  mv_stash_value;
  wire          lkr_valid;
  wire          lkr_hit;
  wire  [1:0]   lkr_store;
  wire  [3:0]   lkr_index;
  wire  [7:0]   lkr_row;
  wire  [23:0]  lkr_value;
  wire          lkr_free;
  wire          lkr_free_table;
  wire          lkr_free_slot;
  wire  [103:0] lkr_victim_key;
  wire  [23:0]  lkr_victim_value;
  wire          mvr_valid;
  wire          mvr_hit;
  wire  [1:0]   mvr_store;
  wire  [3:0]   mvr_index;
  wire  [7:0]   mvr_row;
  wire  [23:0]  mvr_value;
  wire          mvr_free;
  wire          mvr_free_table;
  wire          mvr_free_slot;
  wire  [103:0] mvr_victim_key;
  wire  [23:0]  mvr_victim_value;

  assign {lk_valid, lk_update, lk_victim_slot, lk_victim_table, lk_key, lk_map, lk_row0, lk_row1,
          mv_valid, mv_op, mv_map, mv_key, mv_value, mv_row0, mv_row1, mv_table, mv_slot,
          mv_victim_table, mv_victim_slot, mv_entry, mv_stash_key, mv_stash_value} = functional[FUNCTIONAL_BITS-1:0];
  wire [OUTPUT_BITS-1:0] outputs = {lkr_valid, lkr_hit, lkr_store, lkr_index, lkr_row, lkr_value, lkr_free,
                                    lkr_free_table, lkr_free_slot, lkr_victim_key, lkr_victim_value,
                                    mvr_valid, mvr_hit, mvr_store, mvr_index, mvr_row, mvr_value, mvr_free,
                                    mvr_free_table, mvr_free_slot, mvr_victim_key, mvr_victim_value};

  // rst is active high
  hle_bank dut (
    .clk              (clk),
    .rst              (1'b0),
    .lk_valid         (lk_valid),
    .lk_update        (lk_update),
    .lk_victim_slot   (lk_victim_slot),
    .lk_victim_table  (lk_victim_table),
    .lk_key           (lk_key),
    .lk_map           (lk_map),
    .lk_row0          (lk_row0),
    .lk_row1          (lk_row1),
    .lkr_valid        (lkr_valid),
    .lkr_hit          (lkr_hit),
    .lkr_store        (lkr_store),
    .lkr_index        (lkr_index),
    .lkr_row          (lkr_row),
    .lkr_value        (lkr_value),
    .lkr_free         (lkr_free),
    .lkr_free_table   (lkr_free_table),
    .lkr_free_slot    (lkr_free_slot),
    .lkr_victim_key   (lkr_victim_key),
    .lkr_victim_value (lkr_victim_value),
    .mv_valid         (mv_valid),
    .mv_slot          (mv_slot),
    .mv_table         (mv_table),
    .mv_victim_slot   (mv_victim_slot),
    .mv_victim_table  (mv_victim_table),
    .mv_entry         (mv_entry),
    .mv_key           (mv_key),
    .mv_map           (mv_map),
    .mv_op            (mv_op),
    .mv_row0          (mv_row0),
    .mv_row1          (mv_row1),
    .mv_stash_key     (mv_stash_key),
    .mv_stash_value   (mv_stash_value),
    .mv_value         (mv_value),
    .mvr_valid        (mvr_valid),
    .mvr_hit          (mvr_hit),
    .mvr_store        (mvr_store),
    .mvr_index        (mvr_index),
    .mvr_row          (mvr_row),
    .mvr_value        (mvr_value),
    .mvr_free         (mvr_free),
    .mvr_free_table   (mvr_free_table),
    .mvr_free_slot    (mvr_free_slot),
    .mvr_victim_key   (mvr_victim_key),
    .mvr_victim_value (mvr_victim_value),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

`include "capture_access.svh"

  // Compile the state-setting forces into the second run alone. A force on a
  // net inside a cell model, even one that never executes, slows every event
  // of the netlist, and the first run's shifting then takes many times longer.
`ifdef CAPTURE_SECOND_RUN
`include "capture_set.svh"

  localparam string RUN = "capture";
`else
  localparam string RUN = "load";
`endif

  localparam int SAMPLES = SCAN_EN_RISE / 2 - 1;

  string folder;
  bit    second_run;
  logic  unloaded [PATTERNS][SCAN_FLOPS];
  bit    revealed [SCAN_FLOPS];

  int load_checked = 0;
  int load_wrong = 0;
  int load_unknown = 0;
  int other_unknown = 0;
  int unload_unknown = 0;
  int capture_checked = 0;
  int capture_wrong = 0;
  int capture_unknown = 0;
  int samples_checked = 0;
  int samples_wrong = 0;
  int output_unknown = 0;

  function automatic int open_file(string name, string how);
    int file;
    file = $fopen({folder, "/", name}, how);
    if (file == 0) begin
      $fatal(1, "capture: cannot open %s/%s", folder, name);
    end
    return file;
  endfunction

  function automatic int count_unknown(logic [OUTPUT_BITS-1:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  function automatic int count_differing(logic [OUTPUT_BITS-1:0] value, logic [OUTPUT_BITS-1:0] expected);
    int count = 0;
    for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
      if (value[bit_index] !== expected[bit_index]) count++;
    end
    return count;
  endfunction

  // compare the state after loading with the pattern
  task automatic check_load(int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        automatic int index = chain_first[chain] + position;
        automatic logic expected = pattern_bits[pattern][chain][position] ^ flop_inverted[index];
        if ($isunknown(flop_state[index])) begin
          if (load_unknown + load_wrong < 10) begin
            $display("capture: FAIL %s is %b after loading pattern %0d", flop_path(index), flop_state[index], pattern);
          end
          load_unknown++;
        end else if (flop_state[index] !== expected) begin
          if (load_unknown + load_wrong < 10) begin
            $display("capture: FAIL %s holds %b after loading pattern %0d, expected %b", flop_path(index), flop_state[index], pattern, expected);
          end
          load_wrong++;
        end
        load_checked++;
      end
    end
    for (int index = SCAN_FLOPS; index < FLOPS; index++) begin
      if ($isunknown(flop_state[index])) other_unknown++;
    end
  endtask

  // keep the state after loading for the second run
  task automatic write_state(int pattern);
    int file;
    file = open_file($sformatf("state_%0d.txt", pattern), "w");
    for (int index = 0; index < FLOPS; index++) begin
      $fwrite(file, "%b", flop_state[index]);
    end
    $fwrite(file, "\n");
    write_srams(file);
    $fclose(file);
  endtask

  task automatic read_state(int pattern);
    int file;
    int character;
    file = open_file($sformatf("state_%0d.txt", pattern), "r");
    for (int index = 0; index < FLOPS; index++) begin
      character = $fgetc(file);
      case (character)
        "0": load_state[index] = 1'b0;
        "1": load_state[index] = 1'b1;
        "x", "z": load_state[index] = 1'bx;
        default: $fatal(1, "capture: state_%0d.txt ends or is unreadable at flop %0d", pattern, index);
      endcase
    end
    $fclose(file);
  endtask

`ifdef CAPTURE_SECOND_RUN
  // set the state of the first run after loading
  // The flop models are built on UDPs, which take no deposit, so every flop
  // is clocked once through its forced CLK pin while the model's internal D
  // net is forced and its set and reset are held off. The D pin itself is
  // not forced, because a force on a pin reaches the whole net and so every
  // other flop on it. The SRAMs are written after the pulse, which may have
  // reached their clock pins too.
  task automatic set_state(int pattern);
    int file;
    string flop_line;
    read_state(pattern);
    force_flops();
    #1 load_clock = 1'b1;
    #1 load_clock = 1'b0;
    #1 release_flops();
    file = open_file($sformatf("state_%0d.txt", pattern), "r");
    void'($fgets(flop_line, file));
    read_srams(file);
    $fclose(file);
    #1;
  endtask
`endif

  // capture window from the last shift edge until the clocks are low again
  task automatic capture(int pattern, int outputs_file);
    logic [OUTPUT_BITS-1:0] expected;
    for (int tick = 1; tick <= WINDOW; tick++) begin
      #0.5;
      if (tick == 2) begin
        scan_en = 1'b0;
        scan_in = '0;
        functional = pattern_inputs[pattern];
      end
      if (tick == 4 && !second_run) begin
        sample_flops();
        check_load(pattern);
        write_state(pattern);
      end
      if (tick == 10) begin
        clk = 1'b0;
        hclk = 1'b0;
      end
      if (tick == CAPTURE_CLK) clk = 1'b1;
      if (tick == CAPTURE_CLK + 10) clk = 1'b0;
      if (tick == CAPTURE_HCLK) hclk = 1'b1;
      if (tick == CAPTURE_HCLK + 10) hclk = 1'b0;
      if (tick % 2 == 1 && tick > 2 && tick < SCAN_EN_RISE) begin
        if (!second_run) begin
          $fdisplay(outputs_file, "%b", outputs);
        end else begin
          if ($fscanf(outputs_file, "%b\n", expected) != 1) begin
            $fatal(1, "capture: outputs.txt ends at pattern %0d, tick %0d", pattern, tick);
          end
          if (outputs !== expected) begin
            if (samples_wrong < 10) begin
              $display("capture: FAIL outputs differ %0.1f ns after the last shift edge of pattern %0d: %0d bits", tick / 2.0, pattern,
                       count_differing(outputs, expected));
            end
            samples_wrong++;
          end
          output_unknown += count_unknown(outputs);
          samples_checked++;
        end
      end
      if (tick == SCAN_EN_RISE) begin
        if (!second_run) begin
          scan_en = 1'b1;
        end else begin
          sample_flops();
          check_capture(pattern);
        end
      end
    end
  endtask

  // compare the second run's captured state with the unloaded bits
  // A flop whose capture differs from what a shift would have left in it
  // shows a stuck SE pin, so those are counted too.
  task automatic check_capture(int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        automatic int index = chain_first[chain] + position;
        automatic logic shifted = (position == 0) ? flop_inverted[index] :
                                  load_state[index - 1] ^ flop_inverted[index - 1] ^ flop_inverted[index];
        if (!$isunknown(shifted) && flop_state[index] !== shifted) revealed[index] = 1'b1;
      end
    end
    for (int index = 0; index < SCAN_FLOPS; index++) begin
      if (flop_state[index] !== unloaded[pattern][index]) begin
        if (capture_wrong < 10) begin
          $display("capture: FAIL %s captured %b in pattern %0d, unloaded as %b", flop_path(index), flop_state[index], pattern,
                   unloaded[pattern][index]);
        end
        capture_wrong++;
      end else if ($isunknown(flop_state[index])) begin
        capture_unknown++;
      end
      capture_checked++;
    end
  endtask

  // shift one pattern in and the one before it out
  // Each bit is driven half a period ahead of the edge, and the last edge
  // is left high for the capture window.
  task automatic shift(int pattern);
    for (int edge_count = 1; edge_count <= LONGEST; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = LONGEST - edge_count;
        if (pattern > 0 && edge_count <= chain_length[chain]) begin
          automatic int index = chain_first[chain] + chain_length[chain] - edge_count;
          automatic logic value = scan_out[chain] ^ chain_inverted[chain][0] ^ flop_inverted[index];
          if ($isunknown(scan_out[chain])) unload_unknown++;
          unloaded[pattern - 1][index] = value;
        end
        scan_in[chain] = (pattern < PATTERNS && position < chain_length[chain]) ? pattern_bits[pattern][chain][position] : 1'b0;
      end
      #HALF_PERIOD;
      clk = 1'b1;
      hclk = 1'b1;
      if (edge_count < LONGEST || pattern == PATTERNS) begin
        #HALF_PERIOD;
        clk = 1'b0;
        hclk = 1'b0;
      end
    end
  endtask

  task automatic first_run();
    int outputs_file;
    int file;
    outputs_file = open_file("outputs.txt", "w");
    #HALF_PERIOD;
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      shift(pattern);
      if (pattern == PATTERNS) break;
      capture(pattern, outputs_file);
      $display("capture: pattern %0d (%s) loaded and captured, %0d wrong and %0d unknown flops so far", pattern,
               pattern_name[pattern], load_wrong, load_unknown);
    end
    $fclose(outputs_file);

    // keep the unloaded bits and the load result
    file = open_file("unloaded.txt", "w");
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      for (int index = 0; index < SCAN_FLOPS; index++) begin
        $fwrite(file, "%b", unloaded[pattern][index]);
      end
      $fwrite(file, "\n");
    end
    $fclose(file);
    file = open_file("load.txt", "w");
    $fdisplay(file, "%0d %0d %0d %0d", PATTERNS, load_checked, load_wrong, load_unknown);
    $fclose(file);
    if (load_wrong != 0 || load_unknown != 0 || load_checked != PATTERNS * SCAN_FLOPS) begin
      $fatal(1, "capture: FAIL, (a) %0d wrong and %0d unknown of %0d flops after loading", load_wrong, load_unknown, load_checked);
    end
    $display("capture: load PASS, (a) %0d of %0d scan flops held the shifted pattern in %0d patterns, %0d of %0d other flop states unknown, %0d unloaded bits unknown",
             load_checked, PATTERNS * SCAN_FLOPS, PATTERNS, other_unknown, PATTERNS * (FLOPS - SCAN_FLOPS), unload_unknown);
  endtask

`ifdef CAPTURE_SECOND_RUN
  task automatic second_run_patterns();
    bit failed = 1'b0;
    int revealing = 0;
    int outputs_file;
    int file;
    int character;
    int patterns;

    // read what the first run unloaded
    file = open_file("load.txt", "r");
    if ($fscanf(file, "%d %d %d %d", patterns, load_checked, load_wrong, load_unknown) != 4 || patterns != PATTERNS) begin
      $fatal(1, "capture: load.txt does not give %0d patterns", PATTERNS);
    end
    $fclose(file);
    file = open_file("unloaded.txt", "r");
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      for (int index = 0; index < SCAN_FLOPS; index++) begin
        character = $fgetc(file);
        case (character)
          "0": unloaded[pattern][index] = 1'b0;
          "1": unloaded[pattern][index] = 1'b1;
          "x", "z": unloaded[pattern][index] = 1'bx;
          default: $fatal(1, "capture: unloaded.txt ends or is unreadable at pattern %0d, flop %0d", pattern, index);
        endcase
      end
      void'($fgetc(file));
    end
    $fclose(file);

    // hold every scan enable pin at 0
    scan_en = 1'b0;
    force_scan_enables();
    outputs_file = open_file("outputs.txt", "r");
    #HALF_PERIOD;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      set_state(pattern);
      capture(pattern, outputs_file);
      $display("capture: pattern %0d (%s) captured again, %0d wrong flops and %0d differing samples so far", pattern,
               pattern_name[pattern], capture_wrong, samples_wrong);
      #HALF_PERIOD;
    end
    $fclose(outputs_file);

    // report every criterion before failing on any
    if (load_wrong != 0 || load_unknown != 0 || load_checked != PATTERNS * SCAN_FLOPS) begin
      $display("capture: FAIL, (a) the first run found %0d wrong and %0d unknown of %0d flops after loading", load_wrong, load_unknown,
               load_checked);
      failed = 1'b1;
    end
    if (capture_wrong != 0 || capture_checked != PATTERNS * SCAN_FLOPS) begin
      $display("capture: FAIL, (b) %0d of %0d unloaded bits differ from the second run's state", capture_wrong, capture_checked);
      failed = 1'b1;
    end
    if (samples_wrong != 0 || samples_checked != PATTERNS * SAMPLES) begin
      $display("capture: FAIL, (c) %0d of %0d output samples differ", samples_wrong, samples_checked);
      failed = 1'b1;
    end
    if (failed) begin
      $fatal(1, "capture: FAIL");
    end
    for (int index = 0; index < SCAN_FLOPS; index++) begin
      if (revealed[index]) revealing++;
    end
    $display("capture: PASS, %0d patterns: (a) %0d of %0d scan flops loaded as shifted in, (b) %0d of %0d unloaded bits equal to the second run (%0d unknown in both), (c) %0d of %0d samples of %0d outputs equal (%0d unknown bits)",
             PATTERNS, load_checked - load_wrong - load_unknown, load_checked, capture_checked - capture_wrong, capture_checked,
             capture_unknown, samples_checked - samples_wrong, samples_checked, OUTPUT_BITS, output_unknown);
    $display("capture: %0d of %0d scan flops captured other than a shift in at least one pattern, so a stuck SE pin shows there",
             revealing, SCAN_FLOPS);
  endtask
`endif

  initial begin
    automatic string run;
    if (!$value$plusargs("state=%s", folder)) begin
      $fatal(1, "capture: no +state=FOLDER given");
    end
    if (!$value$plusargs("run=%s", run) || !(run inside {"load", "capture"})) begin
      $fatal(1, "capture: give +run=load or +run=capture");
    end
    if (run != RUN) begin
      $fatal(1, "capture: +run=%s needs the testbench compiled for the %s run (CAPTURE_SECOND_RUN %s)", run, run,
             run == "capture" ? "defined" : "undefined");
    end
    if (FUNCTIONAL_BITS > INPUT_BITS) begin
      $fatal(1, "capture: %0d functional inputs, the patterns give %0d", FUNCTIONAL_BITS, INPUT_BITS);
    end
    second_run = (run == "capture");
    $display("capture: %s run, %0d patterns (seed %0d), %0d scan flops on %0d chains of up to %0d, %0d other flops, %0d SRAMs, %0d clock gates",
             run, PATTERNS, SEED, SCAN_FLOPS, CHAINS, LONGEST, FLOPS - SCAN_FLOPS, SRAMS, GATES);
`ifdef CAPTURE_SECOND_RUN
    second_run_patterns();
`else
    first_run();
`endif
    $finish;
  end

endmodule
