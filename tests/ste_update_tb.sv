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
  localparam int FIELDS = 5;
  localparam int PATHS = 5;

  // port B write or response the model expects
  typedef struct packed {
    logic [8:0] bin;
    logic [127:0] word;
  } expected_t;

  reg clock = 1'b0;
  reg reset_n = 1'b0;
  reg c7_valid = 1'b0;
  reg c7_read = 1'b0;
  reg c7_clear = 1'b0;
  reg [8:0] c7_bin = 9'd0;
  reg [12:0] c7_bytes = 13'd0;
  reg c7_latency_valid = 1'b0;
  reg [31:0] c7_latency = 32'd0;
  reg [15:0] c7_latency_clamped = 16'd0;
  wire response_valid;
  wire [127:0] response_word;
  wire walk_busy;

  ste_update dut (
    .clock              (clock),
    .reset_n            (reset_n),
    .c7_valid           (c7_valid),
    .c7_read            (c7_read),
    .c7_clear           (c7_clear),
    .c7_bin             (c7_bin),
    .c7_bytes           (c7_bytes),
    .c7_latency_valid   (c7_latency_valid),
    .c7_latency         (c7_latency),
    .c7_latency_clamped (c7_latency_clamped),
    .response_valid     (response_valid),
    .response_word      (response_word),
    .walk_busy          (walk_busy)
  );

  always #(CLOCK_HALF) clock = ~clock;

  // Run state
  ste_model model;
  expected_t write_queue[$];
  expected_t response_queue[$];
  string report_name;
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
  int responses;
  int preloads;
  int group_slots;
  int group_writes;
  int group_responses;
  int group_misses;
  int path_slots[PATHS];
  int path_full[PATHS];

  // Name the word fields and forwarding paths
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

  // The key profile clamps the latency at C7. Take the clamp from the model's own update of a
  // cleared word, whose minimum then equals the clamped latency.
  function automatic logic [15:0] clamped_latency(logic [31:0] latency);
    increment_t probe;
    probe.bytes = 13'd0;
    probe.latency_valid = 1'b1;
    probe.latency = latency;
    return word_min(word_add(CLEARED_WORD, probe));
  endfunction

  function automatic string path_name(int path);
    case (path)
      0: return "result register (1 slot ahead)";
      1: return "cleared word (read with clear 1 slot ahead)";
      2: return "first history register (2 slots ahead)";
      3: return "second history register (3 slots ahead)";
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

  // Compare one word with the model, field by field
  task automatic compare_word(string what, logic [127:0] seen, logic [127:0] wanted);
    string fields;
    fields = "";
    words_checked++;
    for (int field = 0; field < FIELDS; field++) begin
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

  // Check every port B write and every response against the model
  always @(negedge clock) begin
    expected_t wanted;
    if (running != 0 && walk_busy === 1'b0) begin
      if (dut.write_enable !== 1'b0) begin
        if (dut.write_enable !== 1'b1)
          fail_run("write enable unknown");
        if (write_queue.size() == 0)
          fail_run($sformatf("write to bin %03h with no slot in flight", dut.write_address));
        wanted = write_queue.pop_front();
        if (dut.write_address !== wanted.bin)
          fail_run($sformatf("write to bin %03h where the slot has bin %03h", dut.write_address, wanted.bin));
        writes++;
        group_writes++;
        compare_word($sformatf("write %0d of bin %03h (%0s)", writes, wanted.bin, group_name),
                     dut.write_data, wanted.word);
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

  // Count the slots that each forwarding path serves, and those that take a full-scale sum from it
  always @(negedge clock) begin
    logic [PATHS-1:0] selects;
    logic full_scale;
    if (running != 0 && dut.c10_valid === 1'b1) begin
      selects = {dut.select_memory, dut.select_history2, dut.select_history1, dut.select_cleared, dut.select_result};
      if ($countones(selects) != 1 || $isunknown(selects))
        fail_run($sformatf("forwarding select %05b for bin %03h is not one-hot", selects, dut.c10_bin));
      full_scale = word_count(dut.forwarded_word) == COUNT_FULL || word_bytes(dut.forwarded_word) == BYTES_FULL
                   || word_sum(dut.forwarded_word) == SUM_FULL;
      for (int path = 0; path < PATHS; path++) begin
        if (selects[path]) begin
          path_slots[path]++;
          if (full_scale)
            path_full[path]++;
        end
      end
    end
  end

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
    c7_latency_clamped = clamped_latency(latency);

    model.add(0, int'(bin), increment);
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
    c7_latency_clamped = clamped_latency(32'hFFFF_FFFF);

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

  // Close a group with its line in the log and the report
  task automatic close_group();
    if (group_name == "")
      return;
    drain();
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

  // Read the stimulus one line at a time
  task automatic run_stimulus();
    integer file;
    int line_number;
    int fields;
    string line;
    string keyword;
    string word;
    logic [63:0] bin;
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
    group_name = "";
    for (int field = 0; field < FIELDS; field++)
      field_misses[field] = 0;
    for (int path = 0; path < PATHS; path++) begin
      path_slots[path] = 0;
      path_full[path] = 0;
    end
    model = new(RULE_COUNT);

    if (!$value$plusargs("stimulus=%s", stimulus_name))
      stimulus_name = "tests/cases/update_saturation.txt";
    if (!$value$plusargs("design=%s", design_name))
      design_name = "rtl/ste_update.v";
    if (!$value$plusargs("report=%s", report_name))
      fail_run("no +report=FILE given");
    report = $fopen(report_name, "w");
    if (report == 0)
      fail_run($sformatf("cannot write %0s", report_name));
    $fdisplay(report, "Counter update with saturation and forwarding");
    $fdisplay(report, "");
    $fdisplay(report, "design: %0s", design_name);
    $fdisplay(report, "stimulus: %0s", stimulus_name);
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
    for (int bin = 0; bin < BINS; bin++)
      compare_word($sformatf("bin %03h after the walk", bin), memory_read(bin), model.counter[0][bin]);

    run_stimulus();

    // Read back every bin at the end
    group_misses = 0;
    for (int bin = 0; bin < BINS; bin++)
      compare_word($sformatf("bin %03h at the end", bin), memory_read(bin), model.counter[0][bin]);
    $display("update: %0d preloads, %0d slots, %0d writes, %0d responses, %0d bins read back twice", preloads, slots,
             writes, responses, BINS);

    $fdisplay(report, "");
    $fdisplay(report, "| field | words differing |");
    $fdisplay(report, "| --- | --- |");
    for (int field = 0; field < FIELDS; field++)
      $fdisplay(report, "| %0s | %0d |", field_name(field), field_misses[field]);

    $fdisplay(report, "");
    $fdisplay(report, "| word taken from | slots | with a sum at full scale |");
    $fdisplay(report, "| --- | --- | --- |");
    for (int path = 0; path < PATHS; path++) begin
      $fdisplay(report, "| %0s | %0d | %0d |", path_name(path), path_slots[path], path_full[path]);
      $display("update: %0d slots took the word from the %0s, %0d with a sum at full scale", path_slots[path],
               path_name(path), path_full[path]);
    end

    if (misses != 0)
      fail_run($sformatf({"%0d of %0d words differ from the model, in count %0d, bytes %0d, latency_sum %0d, ",
                          "latency_min %0d, latency_max %0d"}, misses, words_checked, field_misses[0], field_misses[1],
                         field_misses[2], field_misses[3], field_misses[4]));

    // A path that never carried a saturated sum leaves the stimulus short of its aim
    for (int path = 0; path < PATHS; path++) begin
      if (path_slots[path] == 0)
        fail_run($sformatf("no slot took its word from the %0s", path_name(path)));
      if (path != 1 && path_full[path] == 0)
        fail_run($sformatf("no slot took a full-scale sum from the %0s", path_name(path)));
    end

    $fdisplay(report, "");
    $fdisplay(report, "result: PASS, %0d slots, %0d words compared", slots, words_checked);
    $fclose(report);
    $display("UPDATE PASS");
    $finish;
  end

endmodule
