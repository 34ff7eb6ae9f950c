// Mullite-HLE reference model

package hle_model;

  import hle_pkg::STASH_DEPTH;
  import hle_pkg::PATH_MAX;
  import hle_pkg::MOVER_QUEUE;

  // opcodes
  localparam logic [3:0] OPCODE_LOOKUP = 4'd1;
  localparam logic [3:0] OPCODE_UPSERT = 4'd2;
  localparam logic [3:0] OPCODE_DELETE = 4'd3;

  // status codes
  localparam logic [3:0] STATUS_HIT = 4'd0;
  localparam logic [3:0] STATUS_MISS = 4'd1;
  localparam logic [3:0] STATUS_NOMAP = 4'd2;
  localparam logic [3:0] STATUS_INSERTED = 4'd3;
  localparam logic [3:0] STATUS_REPLACED = 4'd4;
  localparam logic [3:0] STATUS_DELETED = 4'd5;
  localparam logic [3:0] STATUS_NOTFOUND = 4'd6;
  localparam logic [3:0] STATUS_FULL = 4'd7;
  localparam logic [3:0] STATUS_BADOP = 4'd8;

  // stores in resp_where
  localparam logic [1:0] STORE_TABLE0 = 2'd0;
  localparam logic [1:0] STORE_TABLE1 = 2'd1;
  localparam logic [1:0] STORE_STASH = 2'd2;
  localparam logic [1:0] STORE_NONE = 2'd3;

  // counters in register order
  localparam int COUNT_LOOKUPS = 0;
  localparam int COUNT_HITS = 1;
  localparam int COUNT_KEY_MISSES = 2;
  localparam int COUNT_MAP_MISSES = 3;
  localparam int COUNT_UPDATES = 4;
  localparam int COUNT_DELETES = 5;
  localparam int COUNT_MOVED = 6;
  localparam int COUNT_STASH_INSERTS = 7;
  localparam int COUNT_FAILED = 8;
  localparam int COUNT_ERRORS = 9;
  localparam int COUNTERS = 10;

  // sizes and timing
  localparam int PARTITIONS = 4;
  localparam int ROWS = 256;
  localparam int KEY_BITS = 104;
  localparam int LOOKUP_LATENCY = 12;
  localparam int UPDATE_BOUND = 72;
  localparam int UPDATE_BOUND_QUEUED = 232;
  localparam int UPDATE_BOUND_BEHIND_FOUR = 282;
  localparam int SUSTAINED_PERCENT = 75;
  localparam logic [31:0] ID_VALUE = 32'h4D48_4C45;

  // S-box, entry i in bits 4i+3 to 4i
  localparam logic [63:0] SBOX_TABLE = 64'h2174_8FE3_DA09_B65C;

  typedef logic [KEY_BITS-1:0] key_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  map;
    key_t        key;
    logic [23:0] value;
  } entry_t;

  // one SRAM row or stash entry before and after one write
  typedef struct packed {
    logic        stash;
    logic [1:0]  partition;
    logic        which_table;
    logic        slot;
    logic [7:0]  row;
    logic [3:0]  entry;
    entry_t      old_entry;
    entry_t      new_entry;
    int          transition;
    int          update_id;
    int          old_mark;
  } change_t;

  typedef struct packed {
    logic [3:0]  status;
    logic [23:0] value;
    logic [7:0]  map;
    logic [15:0] where_field;
  } response_t;

  typedef struct packed {
    response_t   response;
    logic        mapped;
    logic [1:0]  partition;
    logic [7:0]  row0;
    logic [7:0]  row1;
    logic [31:0] hash;
    int          writes;
    int          steps;
    logic        stashed;
    logic        placed;
    logic        revisited;
    logic        ended_written;
  } outcome_t;

  // the four slots of a key's buckets in probe order, and its partition's stash
  typedef struct packed {
    logic [3:0][127:0] slot;
    entry_t [STASH_DEPTH-1:0] stash;
  } view_t;

  // CRC-32, polynomial 0x04C11DB7, MSB first, start 0xFFFFFFFF, no inversion
  function automatic logic [31:0] crc32(input key_t data, input int bits);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = bits - 1; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [3:0] sbox(input logic [3:0] nibble);
    return SBOX_TABLE[4*nibble +: 4];
  endfunction

  function automatic key_t seeded_key(input key_t key, input logic [31:0] seed);
    key_t result;
    for (int i = 0; i < KEY_BITS / 4; i++) begin
      result[4*i +: 4] = sbox(key[4*i +: 4] ^ seed[4*(i % 8) +: 4]);
    end
    return result;
  endfunction

  function automatic logic [31:0] outer_hash(input logic [31:0] outer_key);
    return crc32(key_t'(outer_key), 32);
  endfunction

  function automatic logic [31:0] inner_hash(input key_t key, input logic [31:0] seed);
    return crc32(seeded_key(key, seed), KEY_BITS);
  endfunction

  function automatic logic [7:0] size_mask(input logic [3:0] size);
    if (size >= 4'd8) return 8'hFF;
    return 8'((9'd1 << size) - 9'd1);
  endfunction

  function automatic logic [7:0] table_row(input logic [31:0] hash, input bit which_table,
                                           input logic [7:0] base, input logic [3:0] size);
    logic [7:0] field;
    field = which_table ? hash[23:16] : hash[15:8];
    return base + (field & size_mask(size));
  endfunction

  function automatic logic [15:0] where_table(input logic [1:0] partition, input bit which_table,
                                              input bit slot, input logic [7:0] row, input int writes);
    return {partition, 1'b0, which_table, 3'(writes), slot, row};
  endfunction

  function automatic logic [15:0] where_stash(input logic [1:0] partition, input int entry,
                                              input int writes);
    return {partition, STORE_STASH, 4'(entry), 5'd0, 3'(writes)};
  endfunction

  function automatic logic [15:0] where_none(input logic [1:0] partition);
    return {partition, STORE_NONE, 12'd0};
  endfunction

  function automatic string status_name(input logic [3:0] status);
    case (status)
      STATUS_HIT: return "HIT";
      STATUS_MISS: return "MISS";
      STATUS_NOMAP: return "NOMAP";
      STATUS_INSERTED: return "INSERTED";
      STATUS_REPLACED: return "REPLACED";
      STATUS_DELETED: return "DELETED";
      STATUS_NOTFOUND: return "NOTFOUND";
      STATUS_FULL: return "FULL";
      STATUS_BADOP: return "BADOP";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic string response_text(input response_t response);
    return $sformatf("%s value %06h map %0d where %04h", status_name(response.status),
                     response.value, response.map, response.where_field);
  endfunction

  class reference_model;

    // outer table, SRAM 2t+s
    logic        outer_valid [4][ROWS];
    logic [31:0] outer_key [4][ROWS];
    logic [7:0]  outer_descriptor [4][ROWS];

    // descriptors
    logic        descriptor_enable [ROWS];
    logic [3:0]  descriptor_size [ROWS];
    logic [7:0]  descriptor_base [ROWS];
    logic [31:0] descriptor_seed [ROWS];

    // inner tables and stashes
    key_t        slot_key [PARTITIONS][2][2][ROWS];
    logic [23:0] slot_value [PARTITIONS][2][2][ROWS];
    entry_t      stash [PARTITIONS][STASH_DEPTH];
    int          stash_mark [PARTITIONS];

    logic [31:0] counter [COUNTERS];

    // writes of updates not yet answered, oldest first
    change_t     log [$];
    int          transition;
    int          faults;

    function new();
      reset();
    endfunction

    function void reset();
      for (int sram = 0; sram < 4; sram++) begin
        for (int row = 0; row < ROWS; row++) begin
          outer_valid[sram][row] = 1'b0;
          outer_key[sram][row] = '0;
          outer_descriptor[sram][row] = '0;
        end
      end
      for (int index = 0; index < ROWS; index++) begin
        descriptor_enable[index] = 1'b0;
        descriptor_size[index] = '0;
        descriptor_base[index] = '0;
        descriptor_seed[index] = '0;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int t = 0; t < 2; t++) begin
          for (int s = 0; s < 2; s++) begin
            for (int row = 0; row < ROWS; row++) begin
              slot_key[p][t][s][row] = '0;
              slot_value[p][t][s][row] = '0;
            end
          end
        end
        for (int e = 0; e < STASH_DEPTH; e++) stash[p][e] = '0;
        stash_mark[p] = 0;
      end
      for (int i = 0; i < COUNTERS; i++) counter[i] = '0;
      log.delete();
      transition = 0;
    endfunction

    // report a broken model invariant
    function void fault(string text);
      faults++;
      $display("MODEL FAULT: %s", text);
    endfunction

    // control plane

    function void write_outer(int sram, logic [7:0] row, logic [31:0] word0, logic [31:0] word1);
      outer_key[sram][row] = word0;
      outer_valid[sram][row] = word1[8];
      outer_descriptor[sram][row] = word1[7:0];
    endfunction

    function logic [63:0] read_outer(int sram, logic [7:0] row);
      return {23'd0, outer_valid[sram][row], outer_descriptor[sram][row], outer_key[sram][row]};
    endfunction

    function void write_descriptor(logic [7:0] index, logic [31:0] word0, logic [31:0] word1);
      descriptor_seed[index] = word0;
      descriptor_enable[index] = word1[12];
      descriptor_size[index] = word1[11:8];
      descriptor_base[index] = word1[7:0];
    endfunction

    function logic [63:0] read_descriptor(logic [7:0] index);
      return {19'd0, descriptor_enable[index], descriptor_size[index], descriptor_base[index],
              descriptor_seed[index]};
    endfunction

    // clear a map's rows in every partition and its stash entries
    function void map_clear(logic [7:0] index, logic [7:0] base, logic [3:0] size);
      logic [7:0] row;
      for (int offset = 0; offset <= int'(size_mask(size)); offset++) begin
        row = base + 8'(offset);
        for (int p = 0; p < PARTITIONS; p++) begin
          for (int t = 0; t < 2; t++) begin
            for (int s = 0; s < 2; s++) begin
              slot_key[p][t][s][row] = '0;
              slot_value[p][t][s][row] = '0;
            end
          end
        end
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int e = 0; e < STASH_DEPTH; e++) begin
          if (stash[p][e].valid && stash[p][e].map == index) stash[p][e] = '0;
        end
      end
    endfunction

    function int stash_occupancy(int p);
      int count;
      count = 0;
      for (int e = 0; e < STASH_DEPTH; e++) count += int'(stash[p][e].valid);
      return count;
    endfunction

    function int lowest_free(int p);
      for (int e = 0; e < STASH_DEPTH; e++) begin
        if (!stash[p][e].valid) return e;
      end
      return -1;
    endfunction

    // outer lookup: first valid match in SRAM order, then the descriptor's enable
    function bit resolve(logic [31:0] key, output logic [7:0] index);
      logic [31:0] hash;
      logic [7:0] row;
      hash = outer_hash(key);
      index = '0;
      for (int sram = 0; sram < 4; sram++) begin
        row = (sram < 2) ? hash[7:0] : hash[15:8];
        if (outer_valid[sram][row] && outer_key[sram][row] == key) begin
          index = outer_descriptor[sram][row];
          if (descriptor_enable[index]) return 1'b1;
          index = '0;
          return 1'b0;
        end
      end
      return 1'b0;
    endfunction

    // place of a key in a map: hash, partition and rows
    function void locate(logic [7:0] index, key_t key, output logic [31:0] hash,
                         output logic [1:0] partition, output logic [7:0] row0,
                         output logic [7:0] row1);
      hash = inner_hash(key, descriptor_seed[index]);
      partition = hash[1:0];
      row0 = table_row(hash, 1'b0, descriptor_base[index], descriptor_size[index]);
      row1 = table_row(hash, 1'b1, descriptor_base[index], descriptor_size[index]);
    endfunction

    function view_t view(int p, logic [7:0] row0, logic [7:0] row1);
      view_t result;
      for (int i = 0; i < 4; i++) begin
        logic [7:0] row;
        row = (i < 2) ? row0 : row1;
        result.slot[i] = {slot_key[p][i/2][i%2][row], slot_value[p][i/2][i%2][row]};
      end
      for (int e = 0; e < STASH_DEPTH; e++) result.stash[e] = stash[p][e];
      return result;
    endfunction

    // probe of one state: four slots, then the stash from entry 0
    function response_t probe(view_t state, logic [7:0] index, key_t key, logic [1:0] partition,
                              logic [7:0] row0, logic [7:0] row1);
      response_t result;
      result.map = index;
      if (key != '0) begin
        for (int i = 0; i < 4; i++) begin
          if (state.slot[i][127:24] == key) begin
            result.status = STATUS_HIT;
            result.value = state.slot[i][23:0];
            result.where_field = where_table(partition, 1'(i / 2), 1'(i % 2), (i < 2) ? row0 : row1, 0);
            return result;
          end
        end
      end
      for (int e = 0; e < STASH_DEPTH; e++) begin
        if (state.stash[e].valid && state.stash[e].map == index && state.stash[e].key == key) begin
          result.status = STATUS_HIT;
          result.value = state.stash[e].value;
          result.where_field = where_stash(partition, e, 0);
          return result;
        end
      end
      result.status = STATUS_MISS;
      result.value = '0;
      result.where_field = where_none(partition);
      return result;
    endfunction

    // undo one logged write in a view of the same partition and rows
    function void undo(ref view_t state, input change_t change, input int p,
                       input logic [7:0] row0, input logic [7:0] row1);
      if (change.partition != 2'(p)) return;
      if (change.stash) begin
        state.stash[change.entry] = change.old_entry;
      end else if (change.row == (change.which_table ? row1 : row0)) begin
        state.slot[2*change.which_table + change.slot] = {change.old_entry.key, change.old_entry.value};
      end
    endfunction

    // every answer a LOOKUP may give while the logged updates are outstanding
    function void lookup_answers(logic [31:0] outer, key_t key, ref response_t answers[$]);
      logic [7:0] index;
      logic [31:0] hash;
      logic [1:0] partition;
      logic [7:0] row0;
      logic [7:0] row1;
      view_t state;
      response_t answer;
      bit known;
      answers.delete();
      if (!resolve(outer, index)) begin
        answer.status = STATUS_NOMAP;
        answer.value = '0;
        answer.map = '0;
        answer.where_field = where_none(2'd0);
        answers.push_back(answer);
        return;
      end
      locate(index, key, hash, partition, row0, row1);
      state = view(int'(partition), row0, row1);
      answers.push_back(probe(state, index, key, partition, row0, row1));
      for (int i = log.size() - 1; i >= 0; i--) begin
        undo(state, log[i], int'(partition), row0, row1);
        if (i == 0 || log[i - 1].transition != log[i].transition) begin
          answer = probe(state, index, key, partition, row0, row1);
          known = 0;
          foreach (answers[j]) if (answers[j] == answer) known = 1;
          if (!known) answers.push_back(answer);
        end
      end
    endfunction

    // logged writes

    function void write_slot(int p, bit which_table, bit slot, logic [7:0] row, key_t key,
                             logic [23:0] value, int update_id);
      change_t change;
      change = '0;
      change.partition = 2'(p);
      change.which_table = which_table;
      change.slot = slot;
      change.row = row;
      change.old_entry = {slot_key[p][which_table][slot][row] != '0, 8'd0,
                       slot_key[p][which_table][slot][row], slot_value[p][which_table][slot][row]};
      change.new_entry = {key != '0, 8'd0, key, value};
      change.transition = transition;
      change.update_id = update_id;
      log.push_back(change);
      slot_key[p][which_table][slot][row] = key;
      slot_value[p][which_table][slot][row] = value;
    endfunction

    function void write_stash(int p, int e, entry_t entry, int update_id);
      change_t change;
      change = '0;
      change.stash = 1'b1;
      change.partition = 2'(p);
      change.entry = 4'(e);
      change.old_entry = stash[p][e];
      change.new_entry = entry;
      change.transition = transition;
      change.update_id = update_id;
      change.old_mark = stash_mark[p];
      log.push_back(change);
      stash[p][e] = entry;

      // every state counts, so a walk's reserve entry raises the mark while it is held
      if (stash_occupancy(p) > stash_mark[p]) stash_mark[p] = stash_occupancy(p);
    endfunction

    // writes logged so far make one state that a probe can see
    function void end_transition();
      transition++;
    endfunction

    // forget the writes of an answered update
    function void retire(int update_id);
      while (log.size() > 0 && log[0].update_id == update_id) void'(log.pop_front());
    endfunction

    // take back the writes of an update that was only planned
    function void revert(int update_id);
      while (log.size() > 0 && log[$].update_id == update_id) begin
        change_t change;
        change = log.pop_back();
        if (change.stash) begin
          stash[change.partition][change.entry] = change.old_entry;
          stash_mark[change.partition] = change.old_mark;
        end else begin
          slot_key[change.partition][change.which_table][change.slot][change.row] = change.old_entry.key;
          slot_value[change.partition][change.which_table][change.slot][change.row] =
            change.old_entry.value;
        end
      end
    endfunction

    // one request as accepted; updates change the state at once
    function outcome_t request(logic [3:0] opcode, logic [31:0] outer, key_t key,
                               logic [23:0] value, int update_id);
      outcome_t outcome;
      logic [7:0] index;
      view_t state;
      response_t found;
      outcome = '0;

      // error opcodes and missing maps
      if (opcode != OPCODE_LOOKUP && opcode != OPCODE_UPSERT && opcode != OPCODE_DELETE) begin
        outcome.response.status = STATUS_BADOP;
        outcome.response.where_field = where_none(2'd0);
        return outcome;
      end
      if (!resolve(outer, index)) begin
        outcome.response.status = STATUS_NOMAP;
        outcome.response.where_field = where_none(2'd0);
        return outcome;
      end

      // probe of the key
      outcome.mapped = 1'b1;
      locate(index, key, outcome.hash, outcome.partition, outcome.row0, outcome.row1);
      state = view(int'(outcome.partition), outcome.row0, outcome.row1);
      found = probe(state, index, key, outcome.partition, outcome.row0, outcome.row1);
      outcome.response = found;
      if (opcode == OPCODE_LOOKUP) return outcome;
      if (opcode == OPCODE_DELETE) return delete_key(outcome, found, update_id);
      if (found.status == STATUS_HIT) return replace_key(outcome, found, key, value, update_id);
      return insert_key(outcome, index, key, value, update_id);
    endfunction

    function outcome_t delete_key(outcome_t outcome, response_t found, int update_id);
      int p;
      p = int'(outcome.partition);
      if (found.status != STATUS_HIT) begin
        outcome.response.status = STATUS_NOTFOUND;
        return outcome;
      end
      outcome.response.status = STATUS_DELETED;
      if (found.where_field[13:12] == STORE_STASH) begin
        write_stash(p, int'(found.where_field[11:8]), '0, update_id);
      end else begin
        write_slot(p, found.where_field[12], found.where_field[8], found.where_field[7:0], '0, '0,
                   update_id);
        outcome.writes = 1;
        outcome.response.where_field[11:9] = 3'd1;
      end
      end_transition();
      return outcome;
    endfunction

    function outcome_t replace_key(outcome_t outcome, response_t found, key_t key, logic [23:0] value,
                                   int update_id);
      int p;
      entry_t entry;
      p = int'(outcome.partition);
      outcome.response.status = STATUS_REPLACED;
      if (found.where_field[13:12] == STORE_STASH) begin
        entry = stash[p][found.where_field[11:8]];
        entry.value = value;
        write_stash(p, int'(found.where_field[11:8]), entry, update_id);
      end else begin
        write_slot(p, found.where_field[12], found.where_field[8], found.where_field[7:0], key, value,
                   update_id);
        outcome.writes = 1;
        outcome.response.where_field[11:9] = 3'd1;
      end
      end_transition();
      return outcome;
    endfunction

    function outcome_t insert_key(outcome_t outcome, logic [7:0] index, key_t key, logic [23:0] value,
                                  int update_id);
      int p;
      int reserve;
      logic [7:0] rows [2];
      p = int'(outcome.partition);
      rows[0] = outcome.row0;
      rows[1] = outcome.row1;
      reserve = lowest_free(p);

      // key 0 lives in the stash
      if (key == '0) begin
        if (reserve < 0) return full(outcome);
        return stash_key(outcome, index, key, value, reserve, update_id);
      end

      // first empty slot in probe order
      for (int i = 0; i < 4; i++) begin
        if (slot_key[p][i/2][i%2][rows[i/2]] == '0) begin
          write_slot(p, 1'(i / 2), 1'(i % 2), rows[i/2], key, value, update_id);
          end_transition();
          outcome.writes = 1;
          outcome.response.status = STATUS_INSERTED;
          outcome.response.value = value;
          outcome.response.where_field = where_table(2'(p), 1'(i / 2), 1'(i % 2), rows[i/2], 1);
          return outcome;
        end
      end

      if (reserve < 0) return full(outcome);
      if (descriptor_size[index] == 4'd0) return stash_key(outcome, index, key, value, reserve,
                                                            update_id);
      return walk(outcome, index, key, value, reserve, update_id);
    endfunction

    function outcome_t full(outcome_t outcome);
      outcome.response.status = STATUS_FULL;
      outcome.response.value = '0;
      outcome.response.where_field = where_none(outcome.partition);
      return outcome;
    endfunction

    function outcome_t stash_key(outcome_t outcome, logic [7:0] index, key_t key, logic [23:0] value,
                                 int entry, int update_id);
      write_stash(int'(outcome.partition), entry, {1'b1, index, key, value}, update_id);
      end_transition();
      outcome.stashed = 1'b1;
      outcome.response.status = STATUS_INSERTED;
      outcome.response.value = value;
      outcome.response.where_field = where_stash(outcome.partition, entry, 0);
      return outcome;
    endfunction

    // cuckoo walk with the lowest free stash entry as the reserve
    function outcome_t walk(outcome_t outcome, logic [7:0] index, key_t key, logic [23:0] value,
                            int reserve, int update_id);
      int p;
      bit which_table;
      bit slot;
      logic [7:0] row;
      key_t carried_key;
      logic [23:0] carried_value;
      key_t victim_key;
      logic [23:0] victim_value;
      logic [31:0] victim_hash;
      bit written [2][2][ROWS];
      bit done;
      p = int'(outcome.partition);
      for (int t = 0; t < 2; t++) begin
        for (int s = 0; s < 2; s++) begin
          for (int r = 0; r < ROWS; r++) written[t][s][r] = 0;
        end
      end
      carried_key = key;
      carried_value = value;
      which_table = outcome.hash[24];
      slot = outcome.hash[25];
      row = which_table ? outcome.row1 : outcome.row0;
      outcome.response.status = STATUS_INSERTED;
      outcome.response.value = value;
      done = 0;
      while (!done) begin

        // swap the carried entry with the victim
        victim_key = slot_key[p][which_table][slot][row];
        victim_value = slot_value[p][which_table][slot][row];
        if (victim_key == '0) fault($sformatf("walk found an empty victim slot, key %026h", key));
        victim_hash = inner_hash(victim_key, descriptor_seed[index]);
        if (victim_hash[1:0] != 2'(p) ||
            table_row(victim_hash, which_table, descriptor_base[index], descriptor_size[index]) != row)
          fault($sformatf("victim %026h is not in its own bucket", victim_key));
        write_slot(p, which_table, slot, row, carried_key, carried_value, update_id);
        write_stash(p, reserve, {1'b1, index, victim_key, victim_value}, update_id);
        end_transition();
        written[which_table][slot][row] = 1;
        outcome.steps++;

        // victim's other bucket
        which_table = !which_table;
        row = table_row(victim_hash, which_table, descriptor_base[index], descriptor_size[index]);
        for (int s = 0; s < 2 && !done; s++) begin
          if (slot_key[p][which_table][s][row] == '0) begin
            write_slot(p, which_table, 1'(s), row, victim_key, victim_value, update_id);
            write_stash(p, reserve, '0, update_id);
            end_transition();
            outcome.placed = 1'b1;
            done = 1;
          end
        end
        if (done) break;
        if (outcome.steps == PATH_MAX) break;

        // next victim, avoiding slots already written
        slot = outcome.hash[24 + outcome.steps + 1];
        if (written[which_table][slot][row]) begin
          slot = !slot;
          outcome.revisited = 1'b1;
          if (written[which_table][slot][row]) begin
            outcome.ended_written = 1'b1;
            break;
          end
        end
        carried_key = victim_key;
        carried_value = victim_value;
      end

      outcome.stashed = !outcome.placed;
      outcome.writes = outcome.steps + int'(outcome.placed);
      outcome.response.where_field = where_table(outcome.partition, outcome.hash[24], outcome.hash[25],
                                                 outcome.hash[24] ? outcome.row1 : outcome.row0,
                                                 outcome.writes);
      return outcome;
    endfunction

    // counters follow the responses
    function void count(logic [3:0] opcode, logic [3:0] status, outcome_t outcome);
      if (opcode == OPCODE_LOOKUP) counter[COUNT_LOOKUPS]++;
      if (opcode == OPCODE_UPSERT) counter[COUNT_UPDATES]++;
      if (opcode == OPCODE_DELETE) counter[COUNT_DELETES]++;
      case (status)
        STATUS_HIT: counter[COUNT_HITS]++;
        STATUS_MISS: counter[COUNT_KEY_MISSES]++;
        STATUS_NOMAP: counter[COUNT_MAP_MISSES]++;
        STATUS_FULL: counter[COUNT_FAILED]++;
        STATUS_BADOP: counter[COUNT_ERRORS]++;
        default: ;
      endcase
      if (status == STATUS_INSERTED) begin
        counter[COUNT_MOVED] += 32'(outcome.steps);
        counter[COUNT_STASH_INSERTS] += 32'(outcome.stashed);
      end
    endfunction

  endclass

endpackage
