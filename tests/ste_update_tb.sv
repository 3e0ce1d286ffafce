// Counter update bench
`timescale 1ns/1ps

module ste_update_tb;
  import ste_model_pkg::*;

  localparam real CLOCK_HALF = 4.0;
  localparam int RULE_COUNT = 64;
  localparam int WALK_TIMEOUT_CYCLES = 600;
  localparam int DRAIN_TIMEOUT_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int SHOWN_MISSES = 2;
  localparam int SHOWN_FAULTS = 6;
  localparam int FIELDS = 5;
  localparam int PATHS = 5;
  localparam int HALVES = 2;
  localparam int COUNT_HALF = 0;
  localparam int LATENCY_HALF = 1;
  localparam int PATH_RESULT = 0;
  localparam int PATH_CLEARED = 1;
  localparam int PATH_HISTORY1 = 2;
  localparam int PATH_HISTORY2 = 3;
  localparam int PATH_MEMORY = 4;

  // port B write or response the model expects, and the edge that took its slot
  typedef struct packed {
    logic [31:0] edge_taken;
    logic latency_half;
    logic [8:0] bin;
    logic [127:0] word;
  } expected_t;

  // slot in flight, with the forwarding path that each half must take
  typedef struct packed {
    logic [31:0] edge_taken;
    logic [8:0] bin;
    logic latency_half;
    logic clear;
    logic [2:0] count_path;
    logic [2:0] latency_path;
  } slot_t;

  reg clock = 1'b0;
  reg reset_n = 1'b0;
  reg c7_valid = 1'b0;
  reg c7_read = 1'b0;
  reg c7_clear = 1'b0;
  reg [8:0] c7_bin = 9'd0;
  reg [12:0] c7_bytes = 13'd0;
  reg c7_latency_valid = 1'b0;
  reg [31:0] c7_latency = 32'd0;
  wire response_valid;
  wire [127:0] response_word;
  wire walk_busy;

  ste_update dut (
    .clock            (clock),
    .reset_n          (reset_n),
    .c7_valid         (c7_valid),
    .c7_read          (c7_read),
    .c7_clear         (c7_clear),
    .c7_bin           (c7_bin),
    .c7_bytes         (c7_bytes),
    .c7_latency_valid (c7_latency_valid),
    .c7_latency       (c7_latency),
    .response_valid   (response_valid),
    .response_word    (response_word),
    .walk_busy        (walk_busy)
  );

  always #(CLOCK_HALF) clock = ~clock;

  // Number the edges, so that each slot knows the edge that takes it from C7
  int edges = 0;
  always @(posedge clock)
    edges <= edges + 1;

  // Port B of each half, at the macro pins
  wire count_write = dut.u_sram2.u_macro.B_MEN;
  wire count_write_other = dut.u_sram3.u_macro.B_MEN;
  wire latency_write = dut.u_sram0.u_macro.B_MEN;
  wire latency_write_other = dut.u_sram1.u_macro.B_MEN;
  wire [8:0] count_address = dut.u_sram2.u_macro.B_ADDR;
  wire [8:0] latency_address = dut.u_sram0.u_macro.B_ADDR;
  wire [127:0] write_word = {dut.u_sram3.u_macro.B_DIN, dut.u_sram2.u_macro.B_DIN, dut.u_sram1.u_macro.B_DIN,
                             dut.u_sram0.u_macro.B_DIN};

  // Run state
  ste_model model;
  expected_t write_queue[$];
  expected_t response_queue[$];
  slot_t in_flight[$];
  int slot_kinds[$];
  string report_name;
  string stimulus_list;
  string stimulus_names[$];
  string stimulus_name;
  string design_name;
  string group_name;
  integer report;
  int running;
  int misses;
  int words_checked;
  int field_misses[FIELDS];
  int slots;
  int writes;
  int half_writes[HALVES];
  int responses;
  int preloads;
  int bins_checked;
  int group_slots;
  int group_writes;
  int group_responses;
  int group_misses;
  int write_faults;
  int path_faults;
  int access_faults;
  int path_slots[HALVES][PATHS];
  int path_full[HALVES][PATHS];
  logic [31:0] random_state;

  // Name the word fields, halves and forwarding paths
  function automatic string field_name(int field);
    case (field)
      0: return "count";
      1: return "bytes";
      2: return "latency_sum";
      3: return "latency_min";
      default: return "latency_max";
    endcase
  endfunction

  function automatic logic [39:0] field_value(logic [127:0] word, int field);
    case (field)
      0: return {16'd0, word_count(word)};
      1: return word_bytes(word);
      2: return {8'd0, word_sum(word)};
      3: return {24'd0, word_min(word)};
      default: return {24'd0, word_max(word)};
    endcase
  endfunction

  function automatic string half_name(int half);
    return (half == COUNT_HALF) ? "count half" : "latency half";
  endfunction

  function automatic string path_name(int path);
    case (path)
      PATH_RESULT: return "result register (1 slot ahead)";
      PATH_CLEARED: return "cleared word (read with clear 1 slot ahead)";
      PATH_HISTORY1: return "first history register (2 slots ahead)";
      PATH_HISTORY2: return "second history register (3 slots ahead)";
      default: return "SRAM read (4 or more slots ahead)";
    endcase
  endfunction

  // Reach the macro models behind the SRAM wrappers
  task automatic memory_write(int bin, logic [127:0] word);
    dut.u_sram0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin] = word[31:0];
    dut.u_sram1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin] = word[63:32];
    dut.u_sram2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin] = word[95:64];
    dut.u_sram3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin] = word[127:96];
  endtask

  function automatic logic [127:0] memory_read(int bin);
    return {dut.u_sram3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin],
            dut.u_sram2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin],
            dut.u_sram1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin],
            dut.u_sram0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin]};
  endfunction

  // Stop on a fault that ends the run, after closing the report
  task automatic fail_run(string reason);
    $display("update: FAIL: %0s", reason);
    if (report != 0) begin
      $fdisplay(report, "");
      $fdisplay(report, "result: FAIL (%0s)", reason);
      $fclose(report);
      report = 0;
    end
    $display("UPDATE FAIL");
    $error("update check failed");
    $finish;
  endtask

  // Take a fault of the access checker bound into the unit
  function automatic void probe_failed(string message);
    access_faults++;
    if (access_faults <= SHOWN_FAULTS)
      $display("update: FAIL: %0s", message);
  endfunction

  // Show the first few faults of one kind
  function automatic void show_fault(ref int faults, input string message);
    faults++;
    if (faults <= SHOWN_FAULTS)
      $display("update: FAIL: %0s", message);
  endfunction

  // Compare some fields of a word with the model
  task automatic compare_fields(string what, logic [127:0] seen, logic [127:0] wanted, int first, int last);
    string fields;
    fields = "";
    words_checked++;
    for (int field = first; field <= last; field++) begin
      if (field_value(seen, field) !== field_value(wanted, field)) begin
        field_misses[field]++;
        fields = {fields, " ", field_name(field)};
      end
    end
    if (fields != "") begin
      misses++;
      group_misses++;
      if (group_misses <= SHOWN_MISSES) begin
        $display("update: FAIL: %0s differs from the model in%0s", what, fields);
        $display("update:   design %0s", word_text(seen));
        $display("update:   model  %0s", word_text(wanted));
      end
    end
  endtask

  task automatic compare_word(string what, logic [127:0] seen, logic [127:0] wanted);
    compare_fields(what, seen, wanted, 0, FIELDS - 1);
  endtask

  // Compare every bin in the SRAMs with the model
  task automatic compare_memory(string when);
    for (int bin = 0; bin < BINS; bin++)
      compare_word($sformatf("bin %03h %0s", bin, when), memory_read(bin), model.counter[0][bin]);
    bins_checked += BINS;
  endtask

  // Check every port B write of each half and every response against the model
  always @(negedge clock) begin
    expected_t wanted;
    if (running != 0 && walk_busy === 1'b0) begin
      if ($isunknown({count_write, count_write_other, latency_write, latency_write_other}))
        fail_run("port B enable unknown");
      if (count_write !== count_write_other || latency_write !== latency_write_other)
        fail_run($sformatf("port B enables %b%b%b%b of SRAMs 3 to 0 split a half", count_write_other, count_write,
                           latency_write_other, latency_write));

      if (count_write) begin
        if (write_queue.size() == 0)
          fail_run($sformatf("write to bin %03h with no slot in flight", count_address));
        wanted = write_queue.pop_front();
        if (count_address !== wanted.bin)
          fail_run($sformatf("write to bin %03h where the slot has bin %03h", count_address, wanted.bin));
        if (wanted.edge_taken + 3 != edges)
          show_fault(write_faults, $sformatf("write of bin %03h %0d edges after its slot left C7, 4 expected",
                                             wanted.bin, edges - wanted.edge_taken + 1));
        writes++;
        half_writes[COUNT_HALF]++;
        group_writes++;
        compare_fields($sformatf("count half of write %0d, bin %03h (%0s)", writes, wanted.bin, group_name),
                       write_word, wanted.word, 0, 1);
        if (latency_write && !wanted.latency_half)
          show_fault(write_faults, $sformatf("latency half of bin %03h written for a record without a latency (%0s)",
                                             wanted.bin, group_name));
        else if (!latency_write && wanted.latency_half)
          show_fault(write_faults, $sformatf("latency half of bin %03h not written for its slot (%0s)", wanted.bin,
                                             group_name));
        if (latency_write) begin
          half_writes[LATENCY_HALF]++;
          if (latency_address !== wanted.bin)
            show_fault(write_faults, $sformatf("latency half written at bin %03h where the slot has bin %03h",
                                               latency_address, wanted.bin));
          if (wanted.latency_half)
            compare_fields($sformatf("latency half of write %0d, bin %03h (%0s)", writes, wanted.bin, group_name),
                           write_word, wanted.word, 2, 4);
        end
      end else if (latency_write) begin
        show_fault(write_faults, $sformatf("latency half written at bin %03h with no count-half write",
                                           latency_address));
      end

      if (response_valid === 1'b1) begin
        if (response_queue.size() == 0)
          fail_run("response with no counter read in flight");
        wanted = response_queue.pop_front();
        responses++;
        group_responses++;
        compare_word($sformatf("response %0d for bin %03h (%0s)", responses, wanted.bin, group_name),
                     response_word, wanted.word);
      end else if (response_valid !== 1'b0) begin
        fail_run("response valid unknown");
      end else if (response_word !== 128'd0) begin
        fail_run($sformatf("response word %032h between responses, zero expected", response_word));
      end
    end
  end

  // Check the forwarding selects of each half at C10, and count the slots that each path serves and
  // those that take a full-scale sum from it
  always @(negedge clock) begin
    logic [PATHS-1:0] selects[HALVES];
    logic full_scale[HALVES];
    int index;
    int wanted[HALVES];
    logic in_half[HALVES];
    if (running != 0) begin
      index = -1;
      for (int i = 0; i < in_flight.size(); i++)
        if (in_flight[i].edge_taken + 2 == edges)
          index = i;
      if (dut.c10_valid !== (index >= 0))
        fail_run($sformatf("c10_valid %b where the bench has %0s at C10", dut.c10_valid,
                           (index >= 0) ? "a slot" : "no slot"));
      if (index >= 0) begin
        selects[COUNT_HALF] = {dut.select_memory, dut.select_history2, dut.select_history1, dut.select_cleared,
                               dut.select_result};
        selects[LATENCY_HALF] = {dut.select_latency_memory, dut.select_latency_history2, dut.select_latency_history1,
                                 dut.select_latency_cleared, dut.select_latency_result};
        full_scale[COUNT_HALF] = word_count(dut.forwarded_word) == COUNT_FULL
                                 || word_bytes(dut.forwarded_word) == BYTES_FULL;
        full_scale[LATENCY_HALF] = word_sum(dut.forwarded_word) == SUM_FULL;
        wanted[COUNT_HALF] = int'(in_flight[index].count_path);
        wanted[LATENCY_HALF] = int'(in_flight[index].latency_path);
        in_half[COUNT_HALF] = 1'b1;
        in_half[LATENCY_HALF] = in_flight[index].latency_half;
        for (int half = 0; half < HALVES; half++) begin
          if (!in_half[half])
            continue;
          if ($countones(selects[half]) != 1 || $isunknown(selects[half]))
            fail_run($sformatf("%0s forwarding select %05b for bin %03h is not one-hot", half_name(half), selects[half],
                               in_flight[index].bin));
          if (!selects[half][wanted[half]]) begin
            for (int path = 0; path < PATHS; path++)
              if (selects[half][path])
                show_fault(path_faults, $sformatf("%0s of bin %03h took its word from the %0s, the rule says the %0s (%0s)",
                                                  half_name(half), in_flight[index].bin, path_name(path),
                                                  path_name(wanted[half]), group_name));
          end
          for (int path = 0; path < PATHS; path++) begin
            if (selects[half][path]) begin
              path_slots[half][path]++;
              if (full_scale[half])
                path_full[half][path]++;
            end
          end
        end
      end
      while (in_flight.size() > 0 && in_flight[0].edge_taken + 4 < edges)
        void'(in_flight.pop_front());
    end
  end

  // Find the path each half must take: its own newest slot on the bin among the three ahead
  function automatic slot_t new_slot(logic [8:0] bin, logic latency_half, logic clear);
    slot_t slot;
    logic [2:0] path;
    slot.edge_taken = 32'(edges + 1);
    slot.bin = bin;
    slot.latency_half = latency_half;
    slot.clear = clear;
    slot.count_path = 3'(PATH_MEMORY);
    slot.latency_path = 3'(PATH_MEMORY);
    for (int i = 0; i < in_flight.size(); i++) begin
      if (in_flight[i].bin != bin || in_flight[i].edge_taken + 3 < slot.edge_taken)
        continue;
      case (slot.edge_taken - in_flight[i].edge_taken)
        1: path = in_flight[i].clear ? 3'(PATH_CLEARED) : 3'(PATH_RESULT);
        2: path = 3'(PATH_HISTORY1);
        default: path = 3'(PATH_HISTORY2);
      endcase
      // later entries are newer, so the last match wins
      slot.count_path = path;
      if (in_flight[i].latency_half)
        slot.latency_path = path;
    end
    return slot;
  endfunction

  // Issue one slot and queue what the model makes of it
  task automatic issue_record(logic [8:0] bin, logic [12:0] bytes, logic latency_valid, logic [31:0] latency);
    increment_t increment;
    expected_t wanted;
    increment.bytes = bytes;
    increment.latency_valid = latency_valid;
    increment.latency = latency;

    @(negedge clock);
    c7_valid = 1'b1;
    c7_read = 1'b0;
    c7_clear = 1'b0;
    c7_bin = bin;
    c7_bytes = bytes;
    c7_latency_valid = latency_valid;
    c7_latency = latency;
    in_flight.push_back(new_slot(bin, latency_valid, 1'b0));

    model.add(0, int'(bin), increment);
    wanted.edge_taken = 32'(edges + 1);
    wanted.latency_half = latency_valid;
    wanted.bin = bin;
    wanted.word = model.counter[0][bin];
    write_queue.push_back(wanted);
    slots++;
    group_slots++;
  endtask

  // Drive full-scale operands with a counter read, which must not count them
  task automatic issue_read(logic [8:0] bin, logic clear);
    expected_t wanted;

    @(negedge clock);
    c7_valid = 1'b1;
    c7_read = 1'b1;
    c7_clear = clear;
    c7_bin = bin;
    c7_bytes = 13'h1000;
    c7_latency_valid = 1'b1;
    c7_latency = 32'hFFFF_FFFF;
    in_flight.push_back(new_slot(bin, 1'b1, clear));

    wanted.edge_taken = 32'(edges + 1);
    wanted.latency_half = 1'b1;
    wanted.bin = bin;
    wanted.word = model.read_counter(0, int'(bin), clear);
    response_queue.push_back(wanted);
    wanted.word = model.counter[0][bin];
    write_queue.push_back(wanted);
    slots++;
    group_slots++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clock);
      c7_valid = 1'b0;
      c7_read = 1'b0;
      c7_clear = 1'b0;
    end
  endtask

  // Wait for every queued write, then let the forwarding registers empty
  task automatic drain();
    int cycles;
    idle(1);
    cycles = 0;
    while ((write_queue.size() != 0 || response_queue.size() != 0) && cycles < DRAIN_TIMEOUT_CYCLES) begin
      idle(1);
      cycles++;
    end
    if (write_queue.size() != 0 || response_queue.size() != 0)
      fail_run($sformatf("%0d writes and %0d responses missing %0d cycles after the last slot",
                         write_queue.size(), response_queue.size(), DRAIN_TIMEOUT_CYCLES));
    idle(SETTLE_CYCLES);
  endtask

  // Close a group with its line in the log and the report, after comparing the SRAMs with the model
  task automatic close_group();
    if (group_name == "")
      return;
    drain();
    compare_memory($sformatf("after %0s", group_name));
    $display("update: %0s: %0d slots, %0d writes, %0d responses, %0s", group_name, group_slots, group_writes,
             group_responses, group_misses == 0 ? "all match the model" : $sformatf("%0d differ", group_misses));
    $fdisplay(report, "| %0s | %0d | %0d | %0d | %0d |", group_name, group_slots, group_writes, group_responses,
              group_misses);
    group_name = "";
  endtask

  function automatic string trimmed(string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == 8'h0A || text[last] == 8'h0D || text[last] == 8'h20))
      last--;
    return last < 0 ? "" : text.substr(0, last);
  endfunction

  // Build a sequence over a given number of symbols in which every run of the given length appears once
  function automatic void de_bruijn(int symbols, int length);
    int word[$];
    int size;
    slot_kinds.delete();
    word.push_back(-1);
    while (word.size() > 0) begin
      word[word.size() - 1]++;
      size = word.size();
      if (length % size == 0)
        foreach (word[i])
          slot_kinds.push_back(word[i]);
      while (word.size() < length)
        word.push_back(word[word.size() - size]);
      while (word.size() > 0 && word[word.size() - 1] == symbols - 1)
        void'(word.pop_back());
    end

    // Repeat the start, so that the runs that wrap around also appear
    for (int i = 0; i < length - 1; i++)
      slot_kinds.push_back(slot_kinds[i]);
  endfunction

  // Vary the record values from one slot to the next
  function automatic logic [31:0] next_random();
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return random_state;
  endfunction

  // Issue every order of slot kinds on one bin, with a second bin for the other record
  task automatic issue_orders(logic [8:0] bin, logic [8:0] other, string symbols, int length);
    logic [31:0] value;
    logic [31:0] latency;
    logic [12:0] bytes;
    de_bruijn(symbols.len(), length);
    $display("update: %0d slots and idle cycles from %0s, every run of %0d", slot_kinds.size(), symbols, length);
    foreach (slot_kinds[i]) begin
      value = next_random();
      bytes = {value[9:0], 2'b00} + 13'd4;
      latency = value[31] ? {15'd0, value[30:14]} : {20'd0, value[27:16]};
      case (symbols[slot_kinds[i]])
        "L": issue_record(bin, bytes, 1'b1, latency);
        "N": issue_record(bin, bytes, 1'b0, 32'hFFFF_FFFF);
        "K": issue_read(bin, 1'b0);
        "C": issue_read(bin, 1'b1);
        "O": issue_record(other, bytes, 1'b1, latency);
        ".": idle(1);
        default: fail_run($sformatf("unknown slot kind %c in %0s", symbols[slot_kinds[i]], symbols));
      endcase
    end
  endtask

  // Split the comma-separated list of stimulus files
  function automatic void split_names(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          stimulus_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Read a stimulus file one line at a time
  task automatic run_stimulus();
    integer file;
    int line_number;
    int fields;
    string line;
    string keyword;
    string word;
    logic [63:0] bin;
    logic [63:0] other;
    logic [63:0] count;
    logic [63:0] bytes;
    logic [63:0] sum;
    logic [63:0] minimum;
    logic [63:0] maximum;
    logic [63:0] latency;
    logic [63:0] cycles;
    logic [127:0] preload_word;

    file = $fopen(stimulus_name, "r");
    if (file == 0)
      fail_run($sformatf("cannot read the stimulus %0s", stimulus_name));
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      line = trimmed(line);
      keyword = "";
      fields = $sscanf(line, "%s", keyword);
      if (fields != 1 || keyword.len() == 0 || keyword[0] == "#")
        continue;

      case (keyword)
        "group": begin
          close_group();
          group_name = trimmed(line.substr(6, line.len() - 1));
          group_slots = 0;
          group_writes = 0;
          group_responses = 0;
          group_misses = 0;
          $display("update: %0s", group_name);
        end

        "preload": begin
          fields = $sscanf(line, "%s %h %h %h %h %h %h", keyword, bin, count, bytes, sum, minimum, maximum);
          if (fields != 7 || bin > 64'h1FF || count > 64'hFF_FFFF || bytes > 64'hFF_FFFF_FFFF
              || sum > 64'hFFFF_FFFF || minimum > 64'hFFFF || maximum > 64'hFFFF)
            fail_run($sformatf("%0s line %0d not understood: %0s", stimulus_name, line_number, line));
          // Preload only into an idle pipeline, so that no forwarding register holds an older word of the bin
          drain();
          preload_word = {count[23:0], bytes[39:0], sum[31:0], minimum[15:0], maximum[15:0]};
          memory_write(int'(bin), preload_word);
          model.counter[0][bin[8:0]] = preload_word;
          preloads++;
        end

        "record": begin
          fields = $sscanf(line, "%s %h %h %s", keyword, bin, bytes, word);
          if (fields != 4 || bin > 64'h1FF || bytes > 64'h1000 || bytes[1:0] != 2'd0)
            fail_run($sformatf("%0s line %0d not understood: %0s", stimulus_name, line_number, line));
          if (word == "none") begin
            issue_record(bin[8:0], bytes[12:0], 1'b0, 32'hFFFF_FFFF);
          end else begin
            if ($sscanf(word, "%h", latency) != 1 || latency > 64'hFFFF_FFFF)
              fail_run($sformatf("%0s line %0d not understood: %0s", stimulus_name, line_number, line));
            issue_record(bin[8:0], bytes[12:0], 1'b1, latency[31:0]);
          end
        end

        "read": begin
          fields = $sscanf(line, "%s %h %s", keyword, bin, word);
          if (fields != 3 || bin > 64'h1FF || (word != "clear" && word != "keep"))
            fail_run($sformatf("%0s line %0d not understood: %0s", stimulus_name, line_number, line));
          issue_read(bin[8:0], word == "clear");
        end

        "idle": begin
          fields = $sscanf(line, "%s %h", keyword, cycles);
          if (fields != 2 || cycles > 64'd64)
            fail_run($sformatf("%0s line %0d not understood: %0s", stimulus_name, line_number, line));
          idle(int'(cycles));
        end

        "check": begin
          fields = $sscanf(line, "%s %h", keyword, bin);
          if (fields != 2 || bin > 64'h1FF)
            fail_run($sformatf("%0s line %0d not understood: %0s", stimulus_name, line_number, line));
          drain();
          compare_word($sformatf("bin %03h in the SRAMs (%0s)", bin, group_name), memory_read(int'(bin)),
                       model.counter[0][bin[8:0]]);
          bins_checked++;
        end

        "orders": begin
          fields = $sscanf(line, "%s %h %h %s %d", keyword, bin, other, word, cycles);
          if (fields != 5 || bin > 64'h1FF || other > 64'h1FF || bin == other || cycles < 64'd2 || cycles > 64'd6)
            fail_run($sformatf("%0s line %0d not understood: %0s", stimulus_name, line_number, line));
          issue_orders(bin[8:0], other[8:0], word, int'(cycles));
        end

        default:
          fail_run($sformatf("%0s line %0d not understood: %0s", stimulus_name, line_number, line));
      endcase
    end
    $fclose(file);
    close_group();
  endtask

  // Give up on a hung run
  initial begin
    #1000000.0;
    fail_run("watchdog expired at 1 ms");
  end

  initial begin
    int cycles;
    report = 0;
    running = 0;
    misses = 0;
    words_checked = 0;
    slots = 0;
    writes = 0;
    responses = 0;
    preloads = 0;
    bins_checked = 0;
    write_faults = 0;
    path_faults = 0;
    access_faults = 0;
    random_state = 32'h5EED_0001;
    group_name = "";
    for (int field = 0; field < FIELDS; field++)
      field_misses[field] = 0;
    for (int half = 0; half < HALVES; half++) begin
      half_writes[half] = 0;
      for (int path = 0; path < PATHS; path++) begin
        path_slots[half][path] = 0;
        path_full[half][path] = 0;
      end
    end
    model = new(RULE_COUNT);

    if (!$value$plusargs("stimulus=%s", stimulus_list))
      stimulus_list = "tests/cases/update_saturation.txt";
    split_names(stimulus_list);
    if (!$value$plusargs("design=%s", design_name))
      design_name = "rtl/ste_update.v";
    if (!$value$plusargs("report=%s", report_name))
      fail_run("no +report=FILE given");
    report = $fopen(report_name, "w");
    if (report == 0)
      fail_run($sformatf("cannot write %0s", report_name));
    $fdisplay(report, "Counter update with saturation, forwarding and SRAM access by half");
    $fdisplay(report, "");
    $fdisplay(report, "design: %0s", design_name);
    $fdisplay(report, "stimulus: %0s", stimulus_list);
    $fdisplay(report, "expected words: the reference model's word_add and counter read, slot by slot in issue order");
    $fdisplay(report, "");
    $fdisplay(report, "| group | slots | writes | responses | words differing |");
    $fdisplay(report, "| --- | --- | --- | --- | --- |");

    // Reset and let the clearing walk finish
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    cycles = 0;
    while (walk_busy !== 1'b0 && cycles < WALK_TIMEOUT_CYCLES) begin
      @(negedge clock);
      cycles++;
    end
    if (walk_busy !== 1'b0)
      fail_run($sformatf("clearing walk still busy after %0d cycles", WALK_TIMEOUT_CYCLES));
    $display("update: clearing walk done after %0d cycles", cycles);
    running = 1;
    idle(SETTLE_CYCLES);

    // Check the cleared bins before any preload
    group_misses = 0;
    compare_memory("after the walk");

    foreach (stimulus_names[i]) begin
      stimulus_name = stimulus_names[i];
      $display("update: stimulus %0s", stimulus_name);
      run_stimulus();
    end

    // Read back every bin at the end
    group_misses = 0;
    compare_memory("at the end");
    $display("update: %0d preloads, %0d slots, %0d writes, %0d responses, %0d bins compared in the SRAMs", preloads,
             slots, writes, responses, bins_checked);

    $fdisplay(report, "");
    $fdisplay(report, "| field | words differing |");
    $fdisplay(report, "| --- | --- |");
    for (int field = 0; field < FIELDS; field++)
      $fdisplay(report, "| %0s | %0d |", field_name(field), field_misses[field]);

    $fdisplay(report, "");
    $fdisplay(report, "| half | word taken from | slots | with a sum at full scale |");
    $fdisplay(report, "| --- | --- | --- | --- |");
    for (int half = 0; half < HALVES; half++) begin
      for (int path = 0; path < PATHS; path++) begin
        $fdisplay(report, "| %0s | %0s | %0d | %0d |", half_name(half), path_name(path), path_slots[half][path],
                  path_full[half][path]);
        $display("update: %0s: %0d slots took the word from the %0s, %0d with a sum at full scale", half_name(half),
                 path_slots[half][path], path_name(path), path_full[half][path]);
      end
    end

    // Print what the access checker counted
    $fdisplay(report, "");
    $fdisplay(report, "| half | slots | port A reads | reads skipped | port B writes of slots | walk writes |");
    $fdisplay(report, "| --- | --- | --- | --- | --- | --- |");
    for (int half = 0; half < HALVES; half++) begin
      $fdisplay(report, "| %0s | %0d | %0d | %0d | %0d | %0d |", half_name(half), dut.u_access_checker.slots[half],
                dut.u_access_checker.reads[half], dut.u_access_checker.skipped[half],
                dut.u_access_checker.writes[half], dut.u_access_checker.walk_writes);
      $display("update: %0s: %0d slots, %0d port A reads, %0d reads skipped, %0d port B writes of slots, %0d walk writes",
               half_name(half), dut.u_access_checker.slots[half], dut.u_access_checker.reads[half],
               dut.u_access_checker.skipped[half], dut.u_access_checker.writes[half],
               dut.u_access_checker.walk_writes);
    end
    $display("update: %0d write faults, %0d forwarding faults, %0d access faults", write_faults, path_faults,
             access_faults);
    $display("update: wrong enables in SRAM cycles: count half port A %0d, port B %0d, latency half port A %0d, port B %0d",
             dut.u_access_checker.wrong_enables[0][0], dut.u_access_checker.wrong_enables[0][1],
             dut.u_access_checker.wrong_enables[1][0], dut.u_access_checker.wrong_enables[1][1]);

    if (misses != 0)
      fail_run($sformatf({"%0d of %0d words differ from the model, in count %0d, bytes %0d, latency_sum %0d, ",
                          "latency_min %0d, latency_max %0d"}, misses, words_checked, field_misses[0], field_misses[1],
                         field_misses[2], field_misses[3], field_misses[4]));
    if (write_faults != 0)
      fail_run($sformatf("%0d port B writes break the access rule of their half", write_faults));
    if (path_faults != 0)
      fail_run($sformatf("%0d slots forwarded a half from another slot than its own newest on the bin", path_faults));
    if (access_faults != 0 || dut.u_access_checker.faults != 0)
      fail_run($sformatf("%0d SRAM port enables or addresses differ from the access rule", access_faults));

    // A path or access that the stimulus never reached leaves it short of its aim
    for (int half = 0; half < HALVES; half++) begin
      for (int path = 0; path < PATHS; path++) begin
        if (path_slots[half][path] == 0)
          fail_run($sformatf("no slot took its %0s from the %0s", half_name(half), path_name(path)));
        if (path != PATH_CLEARED && path_full[half][path] == 0)
          fail_run($sformatf("no slot took a full-scale sum in its %0s from the %0s", half_name(half), path_name(path)));
      end
      if (dut.u_access_checker.reads[half] == 0 || dut.u_access_checker.skipped[half] == 0
          || dut.u_access_checker.writes[half] == 0)
        fail_run($sformatf("the %0s saw no read, no skipped read or no write", half_name(half)));
    end
    if (dut.u_access_checker.walks != 1)
      fail_run($sformatf("the access checker saw %0d clearing walks, 1 expected", dut.u_access_checker.walks));

    $fdisplay(report, "");
    $fdisplay(report, "result: PASS, %0d slots, %0d words compared", slots, words_checked);
    $fclose(report);
    $display("UPDATE PASS");
    $finish;
  end

endmodule
