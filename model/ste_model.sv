// Fakfak-STE reference model

package ste_model_pkg;

  localparam int PROFILES = 3;
  localparam int BINS = 512;
  localparam int ENTRIES = 512;
  localparam int RULE_LIMIT = 128;

  localparam logic [23:0] COUNT_FULL = 24'hFF_FFFF;
  localparam logic [39:0] BYTES_FULL = 40'hFF_FFFF_FFFF;
  localparam logic [31:0] SUM_FULL = 32'hFFFF_FFFF;
  localparam logic [127:0] CLEARED_WORD = {24'd0, 40'd0, 32'd0, 16'hFFFF, 16'd0};

  localparam logic [7:0] OP_RULE_WRITE = 8'h01;
  localparam logic [7:0] OP_PROFILE_WRITE = 8'h02;
  localparam logic [7:0] OP_COUNTER_READ = 8'h03;
  localparam logic [7:0] OP_STATUS_READ = 8'h04;
  localparam logic [7:0] OP_COUNTER_DATA = 8'h83;
  localparam logic [7:0] OP_STATUS_DATA = 8'h84;
  localparam logic [7:0] REVISION = 8'h04;

  localparam int STATUS_DN_RECORDS = 0;
  localparam int STATUS_UP_RECORDS = 1;
  localparam int STATUS_DN_OVERFLOW = 2;
  localparam int STATUS_UP_OVERFLOW = 3;
  localparam int STATUS_DN_MALFORMED = 4;
  localparam int STATUS_UP_MALFORMED = 5;
  localparam int STATUS_BAD_COMMANDS = 6;
  localparam int STATUS_IDENTITY = 7;

  // summary record
  typedef struct packed {
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [31:0] timestamp;
  } record_t;

  // bin increment
  typedef struct packed {
    logic [12:0] bytes;
    logic latency_valid;
    logic [31:0] latency;
  } increment_t;

  // record outcome
  typedef struct packed {
    logic [63:0] vector;
    logic hit;
    logic [6:0] index;
    logic [12:0] bytes;
    logic request;
    logic completion;
    logic matched;
    logic final_completion;
    logic [8:0] entry;
    logic latency_valid;
    logic [31:0] latency;
    logic [2:0] counted;
    logic [2:0][8:0] bin;
  } outcome_t;

  // decode a command header
  typedef struct packed {
    logic bad;
    logic [7:0] opcode;
    logic [1:0] beats;
    logic [6:0] rule;
    logic enable;
    logic [1:0] profile;
    logic [24:0] profile_register;
    logic clear;
    logic [8:0] bin;
    logic [3:0] status_register;
  } command_t;

  // split a counter word
  function automatic logic [23:0] word_count(logic [127:0] word);
    return word[127:104];
  endfunction

  function automatic logic [39:0] word_bytes(logic [127:0] word);
    return word[103:64];
  endfunction

  function automatic logic [31:0] word_sum(logic [127:0] word);
    return word[63:32];
  endfunction

  function automatic logic [15:0] word_min(logic [127:0] word);
    return word[31:16];
  endfunction

  function automatic logic [15:0] word_max(logic [127:0] word);
    return word[15:0];
  endfunction

  function automatic string word_text(logic [127:0] word);
    return $sformatf("count %0d bytes %0d sum %0d min %0d max %0d", word[127:104], word[103:64],
                     word[63:32], word[31:16], word[15:0]);
  endfunction

  // add one record to a counter word
  function automatic logic [127:0] word_add(logic [127:0] word, increment_t increment);
    logic [24:0] count;
    logic [40:0] bytes;
    logic [32:0] sum;
    logic [15:0] minimum;
    logic [15:0] maximum;
    logic [15:0] clamped;

    count = {1'b0, word[127:104]} + 25'd1;
    bytes = {1'b0, word[103:64]} + {28'd0, increment.bytes};
    sum = {1'b0, word[63:32]};
    minimum = word[31:16];
    maximum = word[15:0];

    if (count[24])
      count[23:0] = COUNT_FULL;
    if (bytes[40])
      bytes[39:0] = BYTES_FULL;

    if (increment.latency_valid) begin
      sum = sum + {1'b0, increment.latency};
      if (sum[32])
        sum[31:0] = SUM_FULL;
      clamped = (increment.latency > 32'd65535) ? 16'hFFFF : increment.latency[15:0];
      if (clamped < minimum)
        minimum = clamped;
      if (clamped > maximum)
        maximum = clamped;
    end

    return {count[23:0], bytes[39:0], sum[31:0], minimum, maximum};
  endfunction

  // decode TLP kinds
  function automatic logic is_completion(logic [31:0] dw0);
    return dw0[28:25] == 4'b0101;
  endfunction

  function automatic logic is_configuration(logic [31:0] dw0);
    return dw0[28:25] == 4'b0010;
  endfunction

  function automatic logic is_message(logic [31:0] dw0);
    return dw0[28:27] == 2'b10;
  endfunction

  function automatic logic has_data(logic [31:0] dw0);
    return dw0[30];
  endfunction

  // Fmt[1] is not named for the locked read, so either value is taken as a request.
  function automatic logic is_nonposted(logic [31:0] dw0);
    logic [4:0] kind;
    kind = dw0[28:24];
    if (!dw0[30] && kind == 5'b00000)
      return 1'b1;
    if (kind == 5'b00001 || kind == 5'b00010 || kind == 5'b00100 || kind == 5'b00101)
      return 1'b1;
    if (dw0[30] && (kind == 5'b01100 || kind == 5'b01101 || kind == 5'b01110))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [12:0] payload_bytes(logic [31:0] dw0);
    if (!has_data(dw0))
      return 13'd0;
    if (dw0[9:0] == 10'd0)
      return 13'd4096;
    return {1'b0, dw0[9:0], 2'b00};
  endfunction

  function automatic logic [63:0] field_vector(record_t record);
    logic completion;
    logic [63:0] vector;
    completion = is_completion(record.dw0);
    vector[63:57] = record.dw0[30:24];
    vector[56:54] = record.dw0[22:20];
    vector[53:44] = record.dw0[9:0];
    vector[43:28] = completion ? record.dw2[31:16] : record.dw1[31:16];
    if (completion)
      vector[27:12] = record.dw1[31:16];
    else if (is_configuration(record.dw0))
      vector[27:12] = record.dw2[31:16];
    else
      vector[27:12] = 16'd0;
    vector[11:4] = completion ? record.dw2[15:8] : record.dw1[15:8];
    if (completion || (!record.dw0[29] && !is_message(record.dw0)))
      vector[3:0] = record.dw2[5:2];
    else
      vector[3:0] = 4'd0;
    return vector;
  endfunction

  // find the final completion
  function automatic logic final_completion(record_t record);
    logic [12:0] byte_count;
    logic [12:0] limit;
    if (!has_data(record.dw0))
      return 1'b1;
    byte_count = (record.dw1[11:0] == 12'd0) ? 13'd4096 : {1'b0, record.dw1[11:0]};
    limit = (record.dw0[9:0] == 10'd0) ? 13'd4096 : {1'b0, record.dw0[9:0], 2'b00};
    return ({1'b0, byte_count} + {12'd0, record.dw2[1:0]}) <= {1'b0, limit};
  endfunction

  function automatic command_t decode_command(logic [63:0] header, int rules);
    command_t command;
    command = '0;
    command.opcode = header[63:56];
    command.rule = header[46:40];
    command.enable = header[32];
    command.profile = header[41:40];
    command.profile_register = header[24:0] & 25'h1FF_00FF;
    command.clear = header[32];
    command.bin = header[8:0];
    command.status_register = header[3:0];
    case (command.opcode)
      OP_RULE_WRITE: begin
        command.beats = 2'd3;
        command.bad = int'(command.rule) >= rules;
      end
      OP_PROFILE_WRITE: begin
        command.beats = 2'd1;
        command.bad = command.profile == 2'd3;
      end
      OP_COUNTER_READ: begin
        command.beats = 2'd1;
        command.bad = command.profile == 2'd3;
      end
      OP_STATUS_READ: begin
        command.beats = 2'd1;
      end
      default: begin
        command.beats = 2'd1;
        command.bad = 1'b1;
      end
    endcase
    if (command.bad)
      command.beats = 2'd1;
    return command;
  endfunction

  class ste_model;
    int rules;

    // rules and profiles
    logic [63:0] rule_value[RULE_LIMIT];
    logic [63:0] rule_mask[RULE_LIMIT];
    logic rule_enable[RULE_LIMIT];
    logic [24:0] profile_register[PROFILES];

    // counters
    logic [127:0] counter[PROFILES][BINS];

    // latency tracker
    logic entry_valid[ENTRIES];
    logic [31:0] entry_timestamp[ENTRIES];
    logic [15:0] entry_requester[ENTRIES];

    // capture ports
    logic first_flag[2];
    logic fresh[2];
    logic [63:0] first_beat[2];

    // status registers
    logic [31:0] records[2];
    logic [31:0] overflow[2];
    logic [31:0] malformed[2];
    logic [31:0] bad_commands;

    function new(int rule_count);
      rules = rule_count;
      core_reset();
    endfunction

    function void core_reset();
      for (int r = 0; r < RULE_LIMIT; r++) begin
        rule_value[r] = '0;
        rule_mask[r] = '0;
        rule_enable[r] = 1'b0;
      end
      for (int p = 0; p < PROFILES; p++) begin
        profile_register[p] = '0;
        for (int b = 0; b < BINS; b++)
          counter[p][b] = CLEARED_WORD;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] = 1'b0;
        entry_timestamp[e] = '0;
        entry_requester[e] = '0;
      end
      port_reset(0);
      port_reset(1);
      bad_commands = '0;
    endfunction

    function void port_reset(int direction);
      first_flag[direction] = 1'b0;
      fresh[direction] = 1'b1;
      first_beat[direction] = '0;
      records[direction] = '0;
      overflow[direction] = '0;
      malformed[direction] = '0;
    endfunction

    function ste_model copy();
      ste_model other;
      other = new(rules);
      other.rule_value = rule_value;
      other.rule_mask = rule_mask;
      other.rule_enable = rule_enable;
      other.profile_register = profile_register;
      other.counter = counter;
      other.entry_valid = entry_valid;
      other.entry_timestamp = entry_timestamp;
      other.entry_requester = entry_requester;
      other.first_flag = first_flag;
      other.fresh = fresh;
      other.first_beat = first_beat;
      other.records = records;
      other.overflow = overflow;
      other.malformed = malformed;
      other.bad_commands = bad_commands;
      return other;
    endfunction

    // configuration
    function void write_rule(int number, logic enable, logic [63:0] value, logic [63:0] mask);
      rule_enable[number] = enable;
      rule_value[number] = value;
      rule_mask[number] = mask;
    endfunction

    function void write_profile(int profile, logic [24:0] register_value);
      profile_register[profile] = register_value & 25'h1FF_00FF;
    endfunction

    function void copy_configuration(ste_model other);
      rule_value = other.rule_value;
      rule_mask = other.rule_mask;
      rule_enable = other.rule_enable;
      profile_register = other.profile_register;
    endfunction

    // take one capture beat
    function logic beat(int direction, logic last, logic [63:0] data, output record_t record);
      logic after_reset;
      record = '0;
      after_reset = fresh[direction];
      fresh[direction] = 1'b0;
      if (!last) begin
        if (first_flag[direction])
          malformed[direction] = malformed[direction] + 32'd1;
        first_beat[direction] = data;
        first_flag[direction] = 1'b1;
        return 1'b0;
      end
      // the tail of a record cut by a reset is dropped without a count
      if (!first_flag[direction]) begin
        if (!after_reset)
          malformed[direction] = malformed[direction] + 32'd1;
        return 1'b0;
      end
      first_flag[direction] = 1'b0;
      record = {first_beat[direction], data};
      return 1'b1;
    endfunction

    function void count_overflow(int direction);
      overflow[direction] = overflow[direction] + 32'd1;
    endfunction

    // classify without side effects
    function outcome_t classify(record_t record, int direction);
      outcome_t outcome;
      logic [63:0] vector;
      logic [8:0] field;
      logic [3:0] width;
      logic [8:0] low_mask;
      logic [24:0] register_value;

      outcome = '0;
      vector = field_vector(record);
      outcome.vector = vector;
      outcome.hit = 1'b0;
      outcome.index = '0;
      for (int r = 0; r < rules; r++) begin
        if (rule_enable[r] && ((vector ^ rule_value[r]) & rule_mask[r]) == 64'd0) begin
          outcome.hit = 1'b1;
          outcome.index = r[6:0];
          break;
        end
      end
      outcome.bytes = payload_bytes(record.dw0);

      for (int p = 0; p < PROFILES; p++) begin
        register_value = profile_register[p];
        case (register_value[4:2])
          3'd0: field = {8'd0, direction[0]};
          3'd1: field = {6'd0, vector[56:54]};
          3'd2: field = {1'd0, vector[11:4]};
          3'd3: field = {2'd0, vector[63:57]};
          3'd4: field = vector[36:28];
          3'd5: field = vector[20:12];
          3'd6: field = vector[52:44];
          default: field = {5'd0, vector[3:0]};
        endcase
        width = 4'd9 - {1'b0, register_value[7:5]};
        low_mask = 9'((10'd1 << width) - 10'd1);
        outcome.counted[p] = 1'b0;
        outcome.bin[p] = '0;
        if (register_value[0]) begin
          if (outcome.hit) begin
            outcome.counted[p] = 1'b1;
            outcome.bin[p] = 9'(({9'd0, outcome.index} << width) | {9'd0, field & low_mask});
          end else if (register_value[1]) begin
            outcome.counted[p] = 1'b1;
            outcome.bin[p] = register_value[24:16];
          end
        end
      end
      return outcome;
    endfunction

    // take a record in merge order
    function outcome_t take_record(record_t record, int direction, logic count_status = 1'b1);
      outcome_t outcome;
      logic [8:0] entry;
      logic [15:0] requester;
      outcome = classify(record, direction);
      outcome.completion = is_completion(record.dw0);
      outcome.request = is_nonposted(record.dw0);

      if (outcome.completion) begin
        entry = {~direction[0], record.dw2[15:8]};
        requester = record.dw2[31:16];
        outcome.entry = entry;
        outcome.final_completion = final_completion(record);
        if (entry_valid[entry] && entry_requester[entry] == requester) begin
          outcome.matched = 1'b1;
          outcome.latency_valid = 1'b1;
          outcome.latency = record.timestamp - entry_timestamp[entry];
          if (outcome.final_completion)
            entry_valid[entry] = 1'b0;
        end
      end else if (outcome.request) begin
        entry = {direction[0], record.dw1[15:8]};
        outcome.entry = entry;
        entry_valid[entry] = 1'b1;
        entry_timestamp[entry] = record.timestamp;
        entry_requester[entry] = record.dw1[31:16];
      end

      if (count_status)
        records[direction] = records[direction] + 32'd1;
      return outcome;
    endfunction

    function increment_t increment_of(outcome_t outcome);
      increment_t increment;
      increment.bytes = outcome.bytes;
      increment.latency_valid = outcome.latency_valid;
      increment.latency = outcome.latency;
      return increment;
    endfunction

    function void add(int profile, int bin, increment_t increment);
      counter[profile][bin] = word_add(counter[profile][bin], increment);
    endfunction

    function void count_outcome(outcome_t outcome);
      for (int p = 0; p < PROFILES; p++)
        if (outcome.counted[p])
          add(p, outcome.bin[p], increment_of(outcome));
    endfunction

    // take a record and count it at once
    function outcome_t apply_record(record_t record, int direction);
      outcome_t outcome;
      outcome = take_record(record, direction);
      count_outcome(outcome);
      return outcome;
    endfunction

    function logic [127:0] read_counter(int profile, int bin, logic clear);
      logic [127:0] word;
      word = counter[profile][bin];
      if (clear)
        counter[profile][bin] = CLEARED_WORD;
      return word;
    endfunction

    function logic [63:0] read_status(int number);
      case (number)
        STATUS_DN_RECORDS: return {32'd0, records[0]};
        STATUS_UP_RECORDS: return {32'd0, records[1]};
        STATUS_DN_OVERFLOW: return {32'd0, overflow[0]};
        STATUS_UP_OVERFLOW: return {32'd0, overflow[1]};
        STATUS_DN_MALFORMED: return {32'd0, malformed[0]};
        STATUS_UP_MALFORMED: return {32'd0, malformed[1]};
        STATUS_BAD_COMMANDS: return {32'd0, bad_commands};
        STATUS_IDENTITY: return {48'd0, REVISION, 8'(rules)};
        default: return 64'd0;
      endcase
    endfunction

    function void count_bad_command();
      bad_commands = bad_commands + 32'd1;
    endfunction

    // compare bins under two settings
    function logic same_outcome(record_t record, int direction, ste_model other);
      outcome_t mine;
      outcome_t theirs;
      mine = classify(record, direction);
      theirs = other.classify(record, direction);
      return mine.counted == theirs.counted && mine.bin == theirs.bin;
    endfunction
  endclass

endpackage
