// TLP statistics engine

module ste #(
  parameter RULES = 72
) (
  input         core_clk,
  input         core_rst_n,
  input         dn_fclk,
  input  [63:0] dn_data,
  input         dn_valid,
  input         dn_last,
  input         dn_rst_n,
  input         up_fclk,
  input  [63:0] up_data,
  input         up_valid,
  input         up_last,
  input         up_rst_n,
  input  [63:0] host_in_data,
  input         host_in_valid,
  output        host_in_ready,
  output [63:0] host_out_data,
  output        host_out_valid,
  input         host_out_ready,
  input         scan_clk,
  input         scan_mode,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  wire         core_clock;
  wire         dn_clock;
  wire         up_clock;
  wire         core_reset_n;
  wire         dn_write_reset_n;
  wire         dn_read_reset_n;
  wire         up_write_reset_n;
  wire         up_read_reset_n;
  wire         walk_hold;
  wire [5:0]   arrival_time;

  wire         dn_record_valid;
  wire [127:0] dn_record;
  wire         dn_full;
  wire [31:0]  dn_overflow_gray;
  wire [31:0]  dn_malformed_gray;
  wire         dn_transport_valid;
  wire [127:0] dn_transport_record;
  wire [5:0]   dn_transport_stamp;
  wire         dn_credit_return;
  wire [31:0]  dn_records;

  wire         up_record_valid;
  wire [127:0] up_record;
  wire         up_full;
  wire [31:0]  up_overflow_gray;
  wire [31:0]  up_malformed_gray;
  wire         up_transport_valid;
  wire [127:0] up_transport_record;
  wire [5:0]   up_transport_stamp;
  wire         up_credit_return;
  wire [31:0]  up_records;

  wire         command_request;
  wire [63:0]  command_header;
  wire [127:0] command_data;
  wire         command_grant;

  wire         slot_valid;
  wire         slot_command;
  wire         slot_direction;
  wire [127:0] slot_record;
  wire [63:0]  slot_header;

  wire         c6_valid;
  wire         c6_command;
  wire [63:0]  c6_header;
  wire [63:0]  c6_vector;
  wire         c6_direction;
  wire [12:0]  c6_bytes;
  wire         c6_hit;
  wire [6:0]   c6_index;
  wire         c6_latency_valid;
  wire [31:0]  c6_latency;

  wire [2:0]   c7_valid;
  wire [2:0]   c7_read;
  wire [2:0]   c7_clear;
  wire [26:0]  c7_bin;
  wire [38:0]  c7_bytes;
  wire [2:0]   c7_latency_valid;
  wire [95:0]  c7_latency;

  wire [2:0]   profile_response_valid;
  wire [383:0] profile_response_word;
  wire [2:0]   profile_walk_busy;
  wire         response_valid;
  wire [127:0] response_word;
  wire         walk_busy;

  // Clock muxes in front of each functional tree

  ste_clock_mux u_core_clock_mux (
    .functional_clock (core_clk),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (core_clock)
  );

  ste_clock_mux u_dn_clock_mux (
    .functional_clock (dn_fclk),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (dn_clock)
  );

  ste_clock_mux u_up_clock_mux (
    .functional_clock (up_fclk),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (up_clock)
  );

  // Reset domains

  ste_reset_sync u_core_reset_sync (
    .clock         (core_clock),
    .async_reset_n (core_rst_n),
    .hold          (1'b0),
    .scan_mode     (scan_mode),
    .reset_n       (core_reset_n)
  );

  // Clear each write side at once, since its forwarded clock may have
  // stopped, and keep it in reset until the clearing walk is over
  ste_reset_sync u_dn_write_reset_sync (
    .clock         (dn_clock),
    .async_reset_n (core_rst_n & dn_rst_n),
    .hold          (walk_hold),
    .scan_mode     (scan_mode),
    .reset_n       (dn_write_reset_n)
  );

  // Clear each read side at a core edge
  ste_port_reset_sync u_dn_read_reset_sync (
    .clock        (core_clock),
    .core_reset_n (core_rst_n),
    .port_reset_n (dn_rst_n),
    .scan_mode    (scan_mode),
    .reset_n      (dn_read_reset_n)
  );

  ste_reset_sync u_up_write_reset_sync (
    .clock         (up_clock),
    .async_reset_n (core_rst_n & up_rst_n),
    .hold          (walk_hold),
    .scan_mode     (scan_mode),
    .reset_n       (up_write_reset_n)
  );

  ste_port_reset_sync u_up_read_reset_sync (
    .clock        (core_clock),
    .core_reset_n (core_rst_n),
    .port_reset_n (up_rst_n),
    .scan_mode    (scan_mode),
    .reset_n      (up_read_reset_n)
  );

  // Downstream port

  ste_capture u_dn_capture (
    .clock          (dn_clock),
    .reset_n        (dn_write_reset_n),
    .scan_en        (scan_en),
    .data           (dn_data),
    .valid          (dn_valid),
    .last           (dn_last),
    .full           (dn_full),
    .record_valid   (dn_record_valid),
    .record         (dn_record),
    .overflow_gray  (dn_overflow_gray),
    .malformed_gray (dn_malformed_gray)
  );

  ste_cdc_fifo u_dn_fifo (
    .write_clock      (dn_clock),
    .write_reset_n    (dn_write_reset_n),
    .write_valid      (dn_record_valid),
    .write_record     (dn_record),
    .write_full       (dn_full),
    .read_clock       (core_clock),
    .read_reset_n     (core_reset_n),
    .read_clear_n     (dn_read_reset_n),
    .arrival_time     (arrival_time),
    .transport_valid  (dn_transport_valid),
    .transport_record (dn_transport_record),
    .transport_stamp  (dn_transport_stamp),
    .credit_return    (dn_credit_return),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en)
  );

  // Upstream port

  ste_capture u_up_capture (
    .clock          (up_clock),
    .reset_n        (up_write_reset_n),
    .scan_en        (scan_en),
    .data           (up_data),
    .valid          (up_valid),
    .last           (up_last),
    .full           (up_full),
    .record_valid   (up_record_valid),
    .record         (up_record),
    .overflow_gray  (up_overflow_gray),
    .malformed_gray (up_malformed_gray)
  );

  ste_cdc_fifo u_up_fifo (
    .write_clock      (up_clock),
    .write_reset_n    (up_write_reset_n),
    .write_valid      (up_record_valid),
    .write_record     (up_record),
    .write_full       (up_full),
    .read_clock       (core_clock),
    .read_reset_n     (core_reset_n),
    .read_clear_n     (up_read_reset_n),
    .arrival_time     (arrival_time),
    .transport_valid  (up_transport_valid),
    .transport_record (up_transport_record),
    .transport_stamp  (up_transport_stamp),
    .credit_return    (up_credit_return),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en)
  );

  // Merge

  ste_merge u_merge (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .dn_clear_n          (dn_read_reset_n),
    .up_clear_n          (up_read_reset_n),
    .scan_en             (scan_en),
    .walk_busy           (walk_busy),
    .walk_hold           (walk_hold),
    .arrival_time        (arrival_time),
    .dn_transport_valid  (dn_transport_valid),
    .dn_transport_record (dn_transport_record),
    .dn_transport_stamp  (dn_transport_stamp),
    .dn_credit_return    (dn_credit_return),
    .up_transport_valid  (up_transport_valid),
    .up_transport_record (up_transport_record),
    .up_transport_stamp  (up_transport_stamp),
    .up_credit_return    (up_credit_return),
    .command_request     (command_request),
    .command_header      (command_header),
    .command_data        (command_data),
    .command_grant       (command_grant),
    .slot_valid          (slot_valid),
    .slot_command        (slot_command),
    .slot_direction      (slot_direction),
    .slot_record         (slot_record),
    .slot_header         (slot_header),
    .dn_records          (dn_records),
    .up_records          (up_records)
  );

  // Classifier and latency tracker

  ste_classifier #(
    .RULES (RULES)
  ) u_classifier (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .slot_valid     (slot_valid),
    .slot_command   (slot_command),
    .slot_direction (slot_direction),
    .slot_record    (slot_record),
    .slot_header    (slot_header),
    .c6_valid       (c6_valid),
    .c6_command     (c6_command),
    .c6_header      (c6_header),
    .c6_vector      (c6_vector),
    .c6_direction   (c6_direction),
    .c6_bytes       (c6_bytes),
    .c6_hit         (c6_hit),
    .c6_index       (c6_index)
  );

  ste_latency_tracker u_tracker (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .slot_valid       (slot_valid),
    .slot_command     (slot_command),
    .slot_direction   (slot_direction),
    .slot_record      (slot_record),
    .c6_latency_valid (c6_latency_valid),
    .c6_latency       (c6_latency)
  );

  // Key profiles and update pipelines

  ste_profile_key #(
    .PROFILE (0)
  ) u_key0 (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .c6_valid           (c6_valid),
    .c6_command         (c6_command),
    .c6_header          (c6_header),
    .c6_vector          (c6_vector),
    .c6_direction       (c6_direction),
    .c6_bytes           (c6_bytes),
    .c6_hit             (c6_hit),
    .c6_index           (c6_index),
    .c6_latency_valid   (c6_latency_valid),
    .c6_latency         (c6_latency),
    .c7_valid           (c7_valid[0]),
    .c7_read            (c7_read[0]),
    .c7_clear           (c7_clear[0]),
    .c7_bin             (c7_bin[8:0]),
    .c7_bytes           (c7_bytes[12:0]),
    .c7_latency_valid   (c7_latency_valid[0]),
    .c7_latency         (c7_latency[31:0])
  );

  ste_profile_key #(
    .PROFILE (1)
  ) u_key1 (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .c6_valid           (c6_valid),
    .c6_command         (c6_command),
    .c6_header          (c6_header),
    .c6_vector          (c6_vector),
    .c6_direction       (c6_direction),
    .c6_bytes           (c6_bytes),
    .c6_hit             (c6_hit),
    .c6_index           (c6_index),
    .c6_latency_valid   (c6_latency_valid),
    .c6_latency         (c6_latency),
    .c7_valid           (c7_valid[1]),
    .c7_read            (c7_read[1]),
    .c7_clear           (c7_clear[1]),
    .c7_bin             (c7_bin[17:9]),
    .c7_bytes           (c7_bytes[25:13]),
    .c7_latency_valid   (c7_latency_valid[1]),
    .c7_latency         (c7_latency[63:32])
  );

  ste_profile_key #(
    .PROFILE (2)
  ) u_key2 (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .c6_valid           (c6_valid),
    .c6_command         (c6_command),
    .c6_header          (c6_header),
    .c6_vector          (c6_vector),
    .c6_direction       (c6_direction),
    .c6_bytes           (c6_bytes),
    .c6_hit             (c6_hit),
    .c6_index           (c6_index),
    .c6_latency_valid   (c6_latency_valid),
    .c6_latency         (c6_latency),
    .c7_valid           (c7_valid[2]),
    .c7_read            (c7_read[2]),
    .c7_clear           (c7_clear[2]),
    .c7_bin             (c7_bin[26:18]),
    .c7_bytes           (c7_bytes[38:26]),
    .c7_latency_valid   (c7_latency_valid[2]),
    .c7_latency         (c7_latency[95:64])
  );

  ste_update u_update0 (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .c7_valid           (c7_valid[0]),
    .c7_read            (c7_read[0]),
    .c7_clear           (c7_clear[0]),
    .c7_bin             (c7_bin[8:0]),
    .c7_bytes           (c7_bytes[12:0]),
    .c7_latency_valid   (c7_latency_valid[0]),
    .c7_latency         (c7_latency[31:0]),
    .response_valid     (profile_response_valid[0]),
    .response_word      (profile_response_word[127:0]),
    .walk_busy          (profile_walk_busy[0])
  );

  ste_update u_update1 (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .c7_valid           (c7_valid[1]),
    .c7_read            (c7_read[1]),
    .c7_clear           (c7_clear[1]),
    .c7_bin             (c7_bin[17:9]),
    .c7_bytes           (c7_bytes[25:13]),
    .c7_latency_valid   (c7_latency_valid[1]),
    .c7_latency         (c7_latency[63:32]),
    .response_valid     (profile_response_valid[1]),
    .response_word      (profile_response_word[255:128]),
    .walk_busy          (profile_walk_busy[1])
  );

  ste_update u_update2 (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .c7_valid           (c7_valid[2]),
    .c7_read            (c7_read[2]),
    .c7_clear           (c7_clear[2]),
    .c7_bin             (c7_bin[26:18]),
    .c7_bytes           (c7_bytes[38:26]),
    .c7_latency_valid   (c7_latency_valid[2]),
    .c7_latency         (c7_latency[95:64]),
    .response_valid     (profile_response_valid[2]),
    .response_word      (profile_response_word[383:256]),
    .walk_busy          (profile_walk_busy[2])
  );

  // Share one read-response bus, since each idle profile drives zeros
  assign response_valid = |profile_response_valid;
  assign response_word  = profile_response_word[383:256] | profile_response_word[255:128] | profile_response_word[127:0];
  assign walk_busy      = |profile_walk_busy;

  // Command unit

  ste_command #(
    .RULES (RULES)
  ) u_command (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .dn_clear_n        (dn_read_reset_n),
    .up_clear_n        (up_read_reset_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .walk_busy         (walk_hold),
    .host_in_data      (host_in_data),
    .host_in_valid     (host_in_valid),
    .host_in_ready     (host_in_ready),
    .host_out_data     (host_out_data),
    .host_out_valid    (host_out_valid),
    .host_out_ready    (host_out_ready),
    .command_request   (command_request),
    .command_header    (command_header),
    .command_data      (command_data),
    .command_grant     (command_grant),
    .response_valid    (response_valid),
    .response_word     (response_word),
    .dn_records        (dn_records),
    .up_records        (up_records),
    .dn_overflow_gray  (dn_overflow_gray),
    .up_overflow_gray  (up_overflow_gray),
    .dn_malformed_gray (dn_malformed_gray),
    .up_malformed_gray (up_malformed_gray)
  );

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = 16'd0;

endmodule
