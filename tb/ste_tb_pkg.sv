// Fakfak-STE testbench package

package ste_tb_pkg;
  import ste_model_pkg::*;

  // A generator of its own makes runs repeat exactly in every simulator.
  class ste_random;
    logic [63:0] state;
    string name;
    logic trace = 1'b0;
    longint draws = 0;

    function new(logic [63:0] seed, string name = "main");
      this.name = name;
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0)
        state = 64'd1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      draws++;
      if (trace)
        $display("trace: %0.3f draw %s %0d %h", $realtime, name, draws, state[63:32]);
      return state[63:32];
    endfunction

    function logic [63:0] next64();
      logic [31:0] high;
      high = next();
      return {high, next()};
    endfunction

    // draw from low to high
    function int range(int low, int high);
      logic [31:0] span;
      if (high <= low)
        return low;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function logic chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function real real_range(real low, real high);
      return low + (high - low) * (real'(next() >> 8) / 16777216.0);
    endfunction
  endclass

  // build DW0 around filler bits
  function automatic logic [31:0] make_dw0(logic [2:0] fmt, logic [4:0] kind, logic [2:0] traffic_class,
                                           logic [9:0] length, logic [31:0] filler);
    logic [31:0] dw0;
    dw0 = filler;
    dw0[31:29] = fmt;
    dw0[28:24] = kind;
    dw0[22:20] = traffic_class;
    dw0[9:0] = length;
    return dw0;
  endfunction

  // build a memory request
  function automatic record_t make_memory(logic write, logic four_dword, logic locked, logic [2:0] traffic_class,
                                          logic [9:0] length, logic [15:0] requester, logic [7:0] tag,
                                          logic [31:0] address, logic [31:0] filler);
    record_t record;
    record.dw0 = make_dw0({1'b0, write, four_dword}, locked ? 5'b00001 : 5'b00000, traffic_class, length, filler);
    record.dw1 = {requester, tag, filler[7:0]};
    record.dw2 = four_dword ? address : {address[31:2], 2'b00};
    record.timestamp = '0;
    return record;
  endfunction

  // build an I/O request
  function automatic record_t make_io(logic write, logic [15:0] requester, logic [7:0] tag, logic [31:0] address,
                                      logic [31:0] filler);
    record_t record;
    record.dw0 = make_dw0({1'b0, write, 1'b0}, 5'b00010, 3'd0, 10'd1, filler);
    record.dw1 = {requester, tag, 4'd0, filler[3:0]};
    record.dw2 = {address[31:2], 2'b00};
    record.timestamp = '0;
    return record;
  endfunction

  // build a configuration request
  function automatic record_t make_configuration(logic write, logic type1, logic [15:0] requester, logic [7:0] tag,
                                                 logic [15:0] completer, logic [9:0] register_number,
                                                 logic [31:0] filler);
    record_t record;
    record.dw0 = make_dw0({1'b0, write, 1'b0}, type1 ? 5'b00101 : 5'b00100, 3'd0, 10'd1, filler);
    record.dw1 = {requester, tag, 4'd0, filler[3:0]};
    record.dw2 = {completer, 4'd0, register_number, 2'b00};
    record.timestamp = '0;
    return record;
  endfunction

  // build an atomic request
  function automatic record_t make_atomic(int operation, logic four_dword, logic [2:0] traffic_class,
                                          logic [9:0] length, logic [15:0] requester, logic [7:0] tag,
                                          logic [31:0] address, logic [31:0] filler);
    record_t record;
    logic [4:0] kind;
    kind = (operation == 0) ? 5'b01100 : (operation == 1) ? 5'b01101 : 5'b01110;
    record.dw0 = make_dw0({1'b0, 1'b1, four_dword}, kind, traffic_class, length, filler);
    record.dw1 = {requester, tag, filler[7:0]};
    record.dw2 = four_dword ? address : {address[31:2], 2'b00};
    record.timestamp = '0;
    return record;
  endfunction

  // build a message
  function automatic record_t make_message(logic data, logic [2:0] routing, logic [2:0] traffic_class,
                                           logic [9:0] length, logic [15:0] requester, logic [7:0] tag,
                                           logic [7:0] code, logic [31:0] third);
    record_t record;
    record.dw0 = make_dw0({1'b0, data, 1'b1}, {2'b10, routing}, traffic_class, data ? length : 10'd0, third);
    record.dw1 = {requester, tag, code};
    record.dw2 = third;
    record.timestamp = '0;
    return record;
  endfunction

  // build a completion
  function automatic record_t make_completion(logic data, logic locked, logic [2:0] traffic_class, logic [9:0] length,
                                              logic [15:0] completer, logic [11:0] byte_count,
                                              logic [15:0] requester, logic [7:0] tag, logic [6:0] lower_address,
                                              logic [31:0] filler);
    record_t record;
    record.dw0 = make_dw0({1'b0, data, 1'b0}, locked ? 5'b01011 : 5'b01010, traffic_class,
                          data ? length : 10'd0, filler);
    record.dw1 = {completer, 3'd0, 1'b0, byte_count};
    record.dw2 = {requester, tag, filler[7], lower_address};
    record.timestamp = '0;
    return record;
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("%08h %08h %08h ts %08h", record.dw0, record.dw1, record.dw2, record.timestamp);
  endfunction

  // build command headers
  function automatic logic [63:0] rule_header(int number, logic enable);
    return {OP_RULE_WRITE, 9'd0, 7'(number), 7'd0, enable, 32'd0};
  endfunction

  function automatic logic [63:0] profile_header(int profile, logic [24:0] register_value);
    return {OP_PROFILE_WRITE, 14'd0, 2'(profile), 15'd0, register_value};
  endfunction

  function automatic logic [63:0] read_header(int profile, int bin, logic clear);
    return {OP_COUNTER_READ, 14'd0, 2'(profile), 7'd0, clear, 23'd0, 9'(bin)};
  endfunction

  function automatic logic [63:0] status_header(int number);
    return {OP_STATUS_READ, 52'd0, 4'(number)};
  endfunction

  function automatic logic [24:0] profile_value(logic enable, logic count_miss, int field_select, int index_bits,
                                                int miss_bin);
    return {9'(miss_bin), 8'd0, 3'(index_bits), 3'(field_select), count_miss, enable};
  endfunction

endpackage
