// Fakfak-STE top-level testbench

`timescale 1ns / 1ps

module ste_tb;
  import ste_model_pkg::*;
  import ste_tb_pkg::*;

  localparam int DN = 0;
  localparam int UP = 1;
  localparam real NEVER = 1.0e18;

  // beat states at the capture pins
  localparam int LIVE = 0;
  localparam int GREY = 1;
  localparam int DEAD = 2;

  // port traffic modes
  localparam int MODE_IDLE = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_LINE = 2;
  localparam int MODE_GAP = 3;

  // record styles
  localparam int STYLE_MIXED = 0;
  localparam int STYLE_POSTED = 1;
  localparam int STYLE_RESET = 2;
  localparam int STYLE_MISS = 3;
  localparam int STYLE_FLOOD = 4;
  localparam int STYLE_HOT = 5;
  localparam int STYLE_REQUESTS = 6;

  // scoreboard events, in merge order by key
  localparam int EVENT_RECORD = 0;
  localparam int EVENT_RULE = 1;
  localparam int EVENT_PROFILE = 2;
  localparam int EVENT_READ = 3;
  localparam int EVENT_STATUS = 4;

  // host commands and responses
  localparam int COMMAND_RULE = 0;
  localparam int COMMAND_PROFILE = 1;
  localparam int COMMAND_READ = 2;
  localparam int COMMAND_STATUS = 3;
  localparam int COMMAND_BAD = 4;

  localparam int CHECK_MODEL = 0;
  localparam int CHECK_RAW = 1;

  // digests of 64-bit FNV-1a over words
  localparam logic [63:0] DIGEST_START = 64'hCBF2_9CE4_8422_2325;
  localparam logic [63:0] DIGEST_PRIME = 64'h0000_0100_0000_01B3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // held record groups
  localparam int GROUP_PREFIX = 0;
  localparam int GROUP_SUFFIX = 1;
  localparam int GROUP_CORE = 2;
  localparam int GROUP_FLOOD = 3;
  localparam int GROUP_CUSTOM = 4;

  // run settings
  string test_name = "workload";
  logic [63:0] seed = 64'd1;
  real core_period = 8.0;
  real core_phase = 0.0;
  real fclk_period [2] = '{8.0, 8.0};
  real fclk_phase [2] = '{0.0, 0.0};
  logic fclk_running [2] = '{1'b1, 1'b1};
  logic fclk_locked = 1'b0;
  logic settings_ready = 1'b0;
  logic tracing = 1'b0;
  real lag_ns = 512.0;
  real spacing_ns = 48.0;
  real order_window_ns = 27.0;
  real deadline_ns = 1.0e6;
  int error_count = 0;
  int identity_reads = 0;
  int rules = 0;
  longint core_cycles = 0;
  ste_model model;
  ste_random random;
  ste_random host_random;
  typedef class ste_bench;
  ste_bench bench;

  // pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fclk [2] = '{1'b0, 1'b0};
  logic port_rst_n [2] = '{1'b0, 1'b0};
  logic [63:0] pin_data [2] = '{64'd0, 64'd0};
  logic pin_valid [2] = '{1'b0, 1'b0};
  logic pin_last [2] = '{1'b0, 1'b0};
  logic [63:0] host_in_data = 64'd0;
  logic host_in_valid = 1'b0;
  wire host_in_ready;
  wire [63:0] host_out_data;
  wire host_out_valid;
  logic host_out_ready = 1'b1;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  ste dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .dn_fclk(fclk[DN]),
    .dn_data(pin_data[DN]),
    .dn_valid(pin_valid[DN]),
    .dn_last(pin_last[DN]),
    .dn_rst_n(port_rst_n[DN]),
    .up_fclk(fclk[UP]),
    .up_data(pin_data[UP]),
    .up_valid(pin_valid[UP]),
    .up_last(pin_last[UP]),
    .up_rst_n(port_rst_n[UP]),
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_ready(host_in_ready),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_ready(host_out_ready),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic finish_run();
    logic [63:0] port_total;
    bench.report_read_wait();
    bench.report_probes();
    bench.note($sformatf("identity register: %0d reads, revision checked against %02h", identity_reads, REVISION));
    if (identity_reads == 0)
      bench.fail("no identity read, so the revision went unchecked");
    port_total = DIGEST_START;
    for (int i = 0; i < 4; i++)
      port_total = digest_add(port_total, port_digest[i]);
    $display("ports: digest %016h", port_total);
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // watchdog
  initial begin : watchdog
    wait (settings_ready);
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        bench.fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  // clocks
  initial begin : core_clock
    wait (settings_ready);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // copy the downstream clock while locked
  always @(fclk[DN])
    if (fclk_locked)
      fclk[UP] = fclk[DN];

  for (genvar p = 0; p < 2; p++) begin : forwarded
    initial begin
      wait (settings_ready);
      #(fclk_phase[p]);
      forever begin
        #(fclk_period[p] / 2.0);
        if ((fclk_running[p] || fclk[p]) && !(p == UP && fclk_locked))
          fclk[p] = ~fclk[p];
      end
    end
  end

  // trace the pins
  always @(core_clk) if (tracing) $display("trace: %0.3f pin core_clk %b", $realtime, core_clk);
  always @(core_rst_n) if (tracing) $display("trace: %0.3f pin core_rst_n %b", $realtime, core_rst_n);
  always @(host_in_data) if (tracing) $display("trace: %0.3f pin host_in_data %h", $realtime, host_in_data);
  always @(host_in_valid) if (tracing) $display("trace: %0.3f pin host_in_valid %b", $realtime, host_in_valid);
  always @(host_in_ready) if (tracing) $display("trace: %0.3f pin host_in_ready %b", $realtime, host_in_ready);
  always @(host_out_data) if (tracing) $display("trace: %0.3f pin host_out_data %h", $realtime, host_out_data);
  always @(host_out_valid) if (tracing) $display("trace: %0.3f pin host_out_valid %b", $realtime, host_out_valid);
  always @(host_out_ready) if (tracing) $display("trace: %0.3f pin host_out_ready %b", $realtime, host_out_ready);
  always @(fclk[DN]) if (tracing) $display("trace: %0.3f pin dn_fclk %b", $realtime, fclk[DN]);
  always @(fclk[UP]) if (tracing) $display("trace: %0.3f pin up_fclk %b", $realtime, fclk[UP]);
  always @(port_rst_n[DN]) if (tracing) $display("trace: %0.3f pin dn_rst_n %b", $realtime, port_rst_n[DN]);
  always @(port_rst_n[UP]) if (tracing) $display("trace: %0.3f pin up_rst_n %b", $realtime, port_rst_n[UP]);
  always @(pin_data[DN]) if (tracing) $display("trace: %0.3f pin dn_data %h", $realtime, pin_data[DN]);
  always @(pin_data[UP]) if (tracing) $display("trace: %0.3f pin up_data %h", $realtime, pin_data[UP]);
  always @(pin_valid[DN]) if (tracing) $display("trace: %0.3f pin dn_valid %b", $realtime, pin_valid[DN]);
  always @(pin_valid[UP]) if (tracing) $display("trace: %0.3f pin up_valid %b", $realtime, pin_valid[UP]);
  always @(pin_last[DN]) if (tracing) $display("trace: %0.3f pin dn_last %b", $realtime, pin_last[DN]);
  always @(pin_last[UP]) if (tracing) $display("trace: %0.3f pin up_last %b", $realtime, pin_last[UP]);

  // --------------------------------------------------------------------------
  // record bookkeeping

  typedef struct {
    record_t record;
    int direction;
    real first_pin;
    real first_time;
    real last_time;
    real last_pin;
    int first_state;
    logic held;
    int group;
  } sent_t;

  typedef struct {
    logic valid;
    logic last;
    logic [63:0] data;
    int record_id;
    logic first;
    real not_before;
  } slot_t;

  typedef struct {
    real assert_time;
    real release_time;
    real live_time;
    logic core;
  } episode_t;

  typedef struct {
    int kind;
    real key;
    int direction;
    record_t record;
    int record_id;
    int number;
    logic enable;
    logic [63:0] value;
    logic [63:0] mask;
    logic [24:0] profile_register;
    int profile;
    int bin;
    logic clear;
    logic [127:0] word;
    real issue_time;
    int status_register;
    logic [63:0] status_value;
    logic [31:0] low_records;
    int reset_count;
    logic [31:0] bad_snapshot;
    int check;
    int tag;
  } event_t;

  typedef struct {
    real time_ns;
    int direction;
    increment_t increment;
  } add_t;

  typedef struct {
    logic [63:0] beats [3];
    int count;
    int kind;
    int check;
    int tag;
  } command_entry_t;

  typedef struct {
    int kind;
    int profile;
    int bin;
    logic clear;
    int status_register;
    real issue_time;
    logic [31:0] low_records;
    int reset_count;
    logic [31:0] bad_snapshot;
    int check;
    int tag;
    logic timed;
  } expect_t;

  class ste_group;
    int kind;
    int direction;
    int record_ids[$];
    real walk_end;
    real assert_time;
  endclass

  sent_t sent [int];
  int next_record_id = 0;
  slot_t slots_dn[$];
  slot_t slots_up[$];
  slot_t driven [2];
  real driven_pin [2] = '{0.0, 0.0};
  int traffic_mode [2] = '{MODE_IDLE, MODE_IDLE};
  int traffic_style [2] = '{STYLE_MIXED, STYLE_MIXED};
  int records_left [2] = '{-1, -1};
  int records_generated [2] = '{0, 0};
  real first_offer_time [2] = '{NEVER, NEVER};
  real last_offer_time [2] = '{0.0, 0.0};
  logic line_phase [2] = '{1'b0, 1'b0};
  int fixed_gap = 0;
  int tag_limit = 255;
  episode_t episodes_dn[$];
  episode_t episodes_up[$];
  ste_group groups[$];
  int open_group [2] = '{-1, -1};
  int port_reset_count [2] = '{0, 0};
  real malformed_times_dn[$];
  real malformed_times_up[$];
  logic hold_all_records = 1'b0;
  int last_beat_id [2] = '{-1, -1};
  real last_beat_time [2] = '{0.0, 0.0};
  real last_lone_time [2] = '{0.0, 0.0};
  real last_first_time [2] = '{0.0, 0.0};

  event_t events[$];
  add_t pending_adds [int][$];
  int bin_outstanding [PROFILES * BINS];
  logic touched_bins [int];
  logic [127:0] raw_words [int];
  logic [63:0] raw_status [int];
  int next_raw_tag = 1;
  longint records_committed = 0;
  longint latency_records = 0;
  longint forwarded_records [PROFILES];
  int recent_bins [PROFILES][3];
  logic [63:0] configuration_digest = DIGEST_START;
  longint reads_resolved = 0;
  longint reads_split = 0;
  logic [63:0] readback_count [PROFILES];

  // tracker order guard
  real commit_request_time [ENTRIES];
  real commit_completion_time [ENTRIES];

  // --------------------------------------------------------------------------
  // reset episodes and beat states

  // --------------------------------------------------------------------------
  // capture monitor

  // --------------------------------------------------------------------------
  // bins and read resolution

  always @(posedge core_clk)
    bench.commit($realtime - lag_ns);

  // --------------------------------------------------------------------------
  // reset bookkeeping

  // --------------------------------------------------------------------------
  // merge and read-side probes

  // The probes bound into the merge, the FIFOs and the command unit call these functions. They
  // are compiled only into the probe build, because the bench itself sees the block at its pins.

  localparam int COMMAND_WAIT_LIMIT = 32;
  localparam int PORT_IN_FLIGHT = 15;
  localparam int CORE_IN_FLIGHT = 16;

  typedef struct {
    record_t record;
    logic optional;
    int epoch;
  } arrival_t;

  arrival_t arrivals_dn[$];
  arrival_t arrivals_up[$];
  logic merge_drops_allowed = 1'b0;
  int probes_bound = 0;
  longint merge_records_seen = 0;
  longint merge_records_lost = 0;
  longint merge_records_dropped = 0;
  int lost_by_reset [int];
  logic core_epoch [int];
  int lost_most = 0;
  int command_wait_most = -1;
  longint commands_granted = 0;
  longint commands_at_limit = 0;
  longint merge_pairs = 0;
  longint merge_ties = 0;
  int merge_oldest = 0;
  longint off_edge_changes = 0;
  logic window_output [2] = '{1'b0, 1'b0};
  logic window_transport [2] = '{1'b0, 1'b0};
  logic window_queue [2] = '{1'b0, 1'b0};
  int window_cycles [2] = '{0, 0};
  int window_takes [2] = '{0, 0};

  // A counter read taken with no response outstanding, and long after the command before it, returns
  // after a fixed number of cycles plus its wait for a merge slot. The shortest such read, with the
  // merge idle, gives the fixed part.
  real last_command_end = -1.0e9;
  int read_latency_least = 1000000;
  int read_latency_most = -1;
  longint reads_timed = 0;

  // add up the pin falls and the cycles before the read side's reset
  int falls = 0;
  int falls_output = 0;
  int falls_transport = 0;
  int falls_queue = 0;
  int falls_full = 0;
  int window_cycles_least = 1000;
  int window_cycles_most = -1;
  int window_takes_total = 0;
  logic window_open [2] = '{1'b0, 1'b0};

  // calls from the probes
  function automatic void probe_bound();
    probes_bound++;
  endfunction

  function automatic void probe_failed(string message);
    bench.probe_failed(message);
  endfunction

  function automatic int probe_port(string path);
    for (int i = 0; i + 4 < path.len(); i++)
      if (path.substr(i, i + 4) == "u_up_")
        return UP;
    return DN;
  endfunction

  function automatic void merge_record(int direction, logic [127:0] bits);
    bench.merge_record(direction, bits);
  endfunction

  function automatic void command_granted(int waited);
    bench.command_granted(waited);
  endfunction

  function automatic void merge_pair(int age_dn, int age_up);
    bench.merge_pair(age_dn, age_up);
  endfunction

  function automatic void off_edge(string path, real after_edge);
    bench.off_edge(path, after_edge);
  endfunction

  function automatic void window_start(int direction, logic output_full, logic transport_full, logic queue_full, logic from_merge);
    bench.window_start(direction, output_full, transport_full, queue_full, from_merge);
  endfunction

  function automatic void window_cycle(int direction, logic taken);
    bench.window_cycle(direction, taken);
  endfunction

  // --------------------------------------------------------------------------
  // record generators

  typedef struct {
    int entry;
    logic [15:0] requester;
    logic [7:0] tag;
    int remaining;
    int read_dwords;
    int kind;
    real time_ns;
  } open_request_t;

  localparam int OPEN_READ = 0;
  localparam int OPEN_WRITE = 1;
  localparam int OPEN_ATOMIC = 2;

  logic [15:0] requester_pool [8];

  // format and type bits of the field vector, with the masks that select kinds of TLP
  localparam logic [6:0] KIND_READ = 7'b00_00000;
  localparam logic [6:0] KIND_READ_MASK = 7'b10_11110;
  localparam logic [6:0] KIND_COMPLETION_DATA = 7'b10_01010;
  localparam logic [6:0] KIND_COMPLETION = 7'b00_01010;
  localparam logic [6:0] KIND_COMPLETION_MASK = 7'b11_11110;
  localparam logic [6:0] KIND_CONFIGURATION = 7'b00_00100;
  localparam logic [6:0] KIND_CONFIGURATION_MASK = 7'b00_11110;
  localparam logic [6:0] KIND_IO = 7'b00_00010;
  localparam logic [6:0] KIND_IO_MASK = 7'b00_11111;
  localparam logic [6:0] KIND_ATOMIC = 7'b00_01100;
  localparam logic [6:0] KIND_ATOMIC_MASK = 7'b00_11100;
  localparam logic [6:0] KIND_MESSAGE_DATA = 7'b10_10000;
  localparam logic [6:0] KIND_MESSAGE_DATA_MASK = 7'b10_11000;

  logic [31:0] timestamp_base = 32'd0;
  real gen_request_touch [ENTRIES];
  real gen_completion_touch [ENTRIES];
  open_request_t open_requests_dn[$];
  open_request_t open_requests_up[$];
  logic [7:0] reset_id [2] = '{8'd1, 8'd1};
  int flood_sequence [2] = '{0, 0};
  ste_model miss_configuration;
  ste_model neutral_before;
  ste_model neutral_after;
  logic neutral_active = 1'b0;
  int neutral_skipped = 0;
  logic [15:0] dead_requester [$];
  logic [7:0] dead_tag [$];
  int dead_direction [$];
  int completion_percent = 30;

  // --------------------------------------------------------------------------
  // drive the capture pins 1.4 to 3.6 ns after each edge

  // The two ports draw from one generator and share the tracker's records, so the edges of one time step
  // are taken by one process, downstream first. It waits for the nonblocking update that the edges
  // schedule, which comes after every process that they wake, the main run's included.
  int edge_steps = 0;
  real rise_time [2] = '{-1.0, -1.0};
  int edges_taken [2] = '{0, 0};
  slot_t drive_slot [2];
  real drive_delay [2] = '{0.0, 0.0};
  logic drive_last [2] = '{1'b0, 1'b0};
  logic [63:0] drive_data [2] = '{64'd0, 64'd0};
  logic [63:0] port_digest [4] = '{DIGEST_START, DIGEST_START, DIGEST_START, DIGEST_START};

  always @(posedge fclk[DN]) rise_time[DN] = $realtime;
  always @(posedge fclk[UP]) rise_time[UP] = $realtime;
  always @(posedge fclk[DN] or posedge fclk[UP]) edge_steps <= edge_steps + 1;

  // Fold a pin event into one digest, with its time in picoseconds. The time is copied into a real first,
  // because Verilator 5.046 truncates $realtime to whole nanoseconds where it is multiplied.
  function automatic void fold_port(int index, logic [63:0] bits, logic [63:0] data);
    real now;
    now = $realtime;
    port_digest[index] = digest_add(port_digest[index], 64'($rtoi(now * 1000.0 + 0.5)));
    port_digest[index] = digest_add(port_digest[index], bits);
    port_digest[index] = digest_add(port_digest[index], data);
  endfunction

  // take the edges of one time step, downstream first
  initial begin : capture_edges
    slot_t next;
    real edge_time;
    wait (settings_ready);
    driven[DN] = bench.idle_slot();
    driven[UP] = bench.idle_slot();
    forever begin
      @(edge_steps);
      edge_time = $realtime;
      for (int p = 0; p < 2; p++) begin
        if (rise_time[p] != edge_time)
          continue;
        fold_port(p, 64'd1, 64'd0);
        bench.beat_taken(p, driven[p], driven_pin[p], edge_time);
        next = bench.idle_slot();
        if (bench.slot_count(p) == 0)
          bench.fill_slots(p, edge_time);
        if (bench.slot_count(p) > 0 && edge_time >= ((p == DN) ? slots_dn[0].not_before : slots_up[0].not_before))
          next = bench.pop_slot(p);
        drive_delay[p] = random.real_range(1.4, 3.6);
        drive_slot[p] = next;
        drive_last[p] = next.last;
        drive_data[p] = next.data;
        if (!next.valid) begin
          drive_last[p] = random.chance(50);
          drive_data[p] = random.next64();
        end
        edges_taken[p]++;
      end
    end
  end

  // drive each port's pins after its delay
  for (genvar p = 0; p < 2; p++) begin : capture_driver
    initial begin
      real edge_time;
      wait (settings_ready);
      forever begin
        @(edges_taken[p]);
        edge_time = $realtime;
        #(drive_delay[p]);
        driven[p] = drive_slot[p];
        driven_pin[p] = edge_time + drive_delay[p];
        pin_valid[p] = drive_slot[p].valid;
        pin_last[p] = drive_last[p];
        pin_data[p] = drive_data[p];
        fold_port(p, {61'd2, drive_slot[p].valid, drive_last[p]}, drive_data[p]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // host link

  command_entry_t host_queue[$];
  int host_beat = 0;
  logic host_taken = 1'b0;
  logic host_in_gaps = 1'b0;
  int host_gap_percent = 30;
  int ready_mode = READY_ALWAYS;
  int ready_low_percent = 30;
  real host_delay = 1.5;
  expect_t expected[$];
  logic [63:0] response_beats [3];
  int response_index = 0;
  real response_valid_time = 0.0;
  logic response_valid_seen = 1'b0;
  logic sample_in_ready = 1'b0;
  logic sample_out_valid = 1'b0;
  logic [63:0] sample_out_data = 64'd0;
  logic out_held = 1'b0;
  logic [63:0] out_held_data = 64'd0;
  logic host_quiet_check = 1'b0;
  logic walk_pending = 1'b0;
  real core_release_time = NEVER;
  int walk_cycles = 0;
  int reset_epoch = 0;
  int sample_epoch = 0;
  longint host_commands = 0;
  longint host_responses = 0;

  initial begin : host_driver
    wait (settings_ready);
    forever begin
      @(negedge core_clk);
      sample_in_ready = host_in_ready;
      sample_out_valid = host_out_valid;
      sample_out_data = host_out_data;
      sample_epoch = reset_epoch;
      fold_port(3, {62'd0, sample_in_ready, sample_out_valid}, sample_out_valid ? sample_out_data : 64'd0);
      @(posedge core_clk);
      bench.host_edge($realtime, sample_epoch != reset_epoch);
      #(host_delay);
      if (!(host_in_valid && !host_taken)) begin
        if (host_queue.size() > 0 && !(host_in_gaps && host_random.chance(host_gap_percent))) begin
          host_in_valid = 1'b1;
          host_in_data = host_queue[0].beats[host_beat];
        end else begin
          host_in_valid = 1'b0;
          host_in_data = host_random.next64();
        end
      end
      case (ready_mode)
        READY_ALWAYS: host_out_ready = 1'b1;
        READY_RANDOM: host_out_ready = !host_random.chance(ready_low_percent);
        default: host_out_ready = 1'b0;
      endcase
      fold_port(2, {62'd0, host_in_valid, host_out_ready}, host_in_data);
    end
  end

  // --------------------------------------------------------------------------
  // waiting

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_host_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (host_queue.size() > 0 || host_beat != 0 || expected.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        bench.fail($sformatf("host link stuck: %0d commands and %0d responses outstanding", host_queue.size(),
                       expected.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_ports_idle();
    int waited;
    traffic_mode[DN] = MODE_IDLE;
    traffic_mode[UP] = MODE_IDLE;
    waited = 0;
    while (bench.slot_count(DN) > 0 || bench.slot_count(UP) > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        bench.fail("bench: capture slots do not drain");
        finish_run();
      end
    end
    cycles(3);
  endtask

  // wait until the model holds everything sent
  task automatic settle();
    wait_host_idle();
    #(lag_ns + 4.0 * core_period);
  endtask

  task automatic quiesce();
    wait_ports_idle();
    settle();
  endtask

  task automatic wait_raw_word(int tag, output logic [127:0] word);
    int waited;
    waited = 0;
    while (!raw_words.exists(tag)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        bench.fail("no response to a counter read");
        finish_run();
      end
    end
    word = raw_words[tag];
    raw_words.delete(tag);
  endtask

  task automatic wait_raw_status(int tag, output logic [63:0] value);
    int waited;
    waited = 0;
    while (!raw_status.exists(tag)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        bench.fail("no response to a status read");
        finish_run();
      end
    end
    value = raw_status[tag];
    raw_status.delete(tag);
  endtask

  task automatic read_raw(int profile, int bin, output logic [127:0] word);
    wait_raw_word(bench.send_read(profile, bin, 1'b0, CHECK_RAW), word);
  endtask

  task automatic status_raw(int number, output logic [63:0] value);
    wait_raw_status(bench.send_status(number, CHECK_RAW), value);
  endtask

  task automatic wait_record_taken(int direction, int id);
    int waited;
    waited = 0;
    while (last_beat_id[direction] < id) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100000) begin
        bench.fail("bench: a queued record was never sent");
        finish_run();
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // configuration

  ste_model current_configuration;

  // write rules and profiles, then fence
  task automatic configure(ste_model target, logic all_rules = 1'b1);
    for (int r = 0; r < rules; r++)
      if (all_rules || target.rule_enable[r] || target.rule_value[r] != 0 || target.rule_mask[r] != 0)
        bench.send_rule(r, target.rule_enable[r], target.rule_value[r], target.rule_mask[r]);
    for (int p = 0; p < PROFILES; p++)
      bench.send_profile(p, target.profile_register[p]);
    void'(bench.send_read(0, random.range(0, 511), 1'b0));
    wait_host_idle();
    current_configuration = target.copy();
  endtask

  // Records near a setting change are drawn so that they land in the same bins either way,
  // because the block may merge them on either side of the change.
  task automatic change_setting(ste_model after, int rule_number, int profile_number);
    neutral_before = current_configuration;
    neutral_after = after;
    neutral_active = 1'b1;
    #(lag_ns + 4.0 * fclk_period[0] + 4.0 * fclk_period[1]);
    if (rule_number >= 0)
      bench.send_rule(rule_number, after.rule_enable[rule_number], after.rule_value[rule_number],
                after.rule_mask[rule_number]);
    if (profile_number >= 0)
      bench.send_profile(profile_number, after.profile_register[profile_number]);
    void'(bench.send_random_read(511, 1'b0));
    wait_host_idle();
    neutral_active = 1'b0;
    current_configuration = after;
  endtask

  // --------------------------------------------------------------------------
  // resets

  int straddle_allowance [2] = '{0, 0};
  logic reset_pairing = 1'b0;
  localparam int SETTLED_CYCLES = 18;
  real expect_take_at = 0.0;

  task automatic port_reset_assert(int direction);
    bench.window_clear(direction);
    port_rst_n[direction] = 1'b0;
    bench.on_port_reset_assert(direction, $realtime);
  endtask

  task automatic port_reset_release(int direction);
    port_rst_n[direction] = 1'b1;
    bench.on_port_reset_release(direction, $realtime);
  endtask

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    reset_epoch++;
    if (host_beat > 0)
      host_in_valid = 1'b0;
    bench.host_core_reset();
    bench.on_core_reset_assert($realtime);
    core_release_time = NEVER;
    walk_pending = 1'b1;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    bench.on_core_reset_release($realtime);
  endtask

  // pulse core reset, judging outputs once it has acted
  task automatic core_reset_pulse(real length_ns);
    core_reset_assert();

    // check that the reset's assertion takes the host link down at once
    #(1.0);
    if (host_in_ready !== 1'b0)
      bench.fail("host_in_ready not low 1 ns after core reset assertion");
    if (host_out_valid !== 1'b0)
      bench.fail("host_out_valid not low 1 ns after core reset assertion");
    #(2.0 * core_period - 1.0);
    host_quiet_check = 1'b1;
    #(length_ns - 2.0 * core_period);
    core_reset_release();
  endtask

  task automatic wait_walk_end();
    int waited;
    waited = 0;
    while (walk_pending) begin
      @(posedge core_clk);
      waited++;
      if (waited > 700) begin
        bench.fail("host_in_ready never rose after core reset");
        finish_run();
      end
    end
    bench.note($sformatf("clearing walk over after %0d core cycles", walk_cycles));

    // The walk ends between 512 cycles after the release and the rise of host_in_ready, so only
    // records taken before the earlier time are surely inside it.
    foreach (groups[g])
      if (groups[g].kind == GROUP_CORE)
        groups[g].walk_end = core_release_time + 512.0 * core_period;
  endtask

  // present a command for the first cycle after recovery
  task automatic host_access_after_recovery(int status_number, int check, output int tag);
    real live;
    live = core_release_time + 540.0 * core_period;
    while ($realtime + core_period < live)
      @(posedge core_clk);
    expect_take_at = $realtime + core_period;
    tag = bench.send_status(status_number, check);
  endtask

  // The records kept by profile 2 must give the completer bin of profile 1 as well.
  task automatic check_completer_bin(ste_group group, int first, int kept);
    outcome_t outcome;
    logic [127:0] seen;
    logic [127:0] expected_word;
    int bin;
    bin = -1;
    foreach (group.record_ids[i]) begin
      outcome = model.classify(sent[group.record_ids[i]].record, group.direction);
      if (!outcome.counted[1] || (bin >= 0 && bin != outcome.bin[1]))
        bench.fail("bench: a reset group does not share one bin of profile 1");
      bin = outcome.bin[1];
    end
    read_raw(1, bin, seen);
    expected_word = model.counter[1][bin];
    for (int i = first; i < first + kept; i++)
      expected_word = word_add(expected_word,
                               model.increment_of(model.classify(sent[group.record_ids[i]].record, group.direction)));
    if (seen != expected_word)
      bench.fail($sformatf("port %0d: completer bin %0d of profile 1 holds %s, but the %0d records that profile 2 kept give %s, so a record was damaged or mixed",
                           group.direction, bin, word_text(seen), kept, word_text(expected_word)));
  endtask

  // Every record whose last beat reached the pins 18 core cycles before the pin fell must be kept.
  task automatic check_settled(ste_group group, int kept);
    int settled;
    real pin;
    settled = 0;
    pin = 0.0;
    foreach (group.record_ids[i])
      if (sent[group.record_ids[i]].last_pin <= group.assert_time - SETTLED_CYCLES * core_period) begin
        settled = i + 1;
        pin = sent[group.record_ids[i]].last_pin;
      end
    if (kept < settled)
      bench.fail($sformatf("port %0d: %0d records kept before the reset, but record %0d of the group reached the pins %0.1f ns before the pin fell",
                           group.direction, kept, settled, group.assert_time - pin));
  endtask

  // Records around a port reset are resolved from profile 2, which bins every record by requester
  // ID. Records around a core reset are resolved from the port's record count.
  task automatic resolve_groups(output int kept_total);
    ste_group group;
    logic [127:0] seen;
    logic [63:0] status_value;
    logic [127:0] candidate;
    logic [127:0] base;
    outcome_t outcome;
    int bin;
    int count;
    int kept;
    int eligible;
    logic found;
    int first;

    kept_total = 0;
    for (int g = 0; g < groups.size(); g++) begin
      group = groups[g];
      count = group.record_ids.size();
      if (group.kind == GROUP_PREFIX || group.kind == GROUP_SUFFIX) begin
        if (count == 0)
          continue;
        bin = -1;
        foreach (group.record_ids[i]) begin
          outcome = model.classify(sent[group.record_ids[i]].record, group.direction);
          if (!outcome.counted[2] || (bin >= 0 && bin != outcome.bin[2]))
            bench.fail("bench: a reset group does not share one bin of profile 2");
          bin = outcome.bin[2];
        end
        read_raw(2, bin, seen);
        base = model.counter[2][bin];
        found = 1'b0;
        kept = 0;
        for (int k = 0; k <= count && !found; k++) begin
          candidate = base;
          first = (group.kind == GROUP_PREFIX) ? 0 : count - k;
          for (int i = first; i < first + k; i++) begin
            outcome = model.classify(sent[group.record_ids[i]].record, group.direction);
            candidate = word_add(candidate, model.increment_of(outcome));
          end
          if (candidate == seen) begin
            found = 1'b1;
            kept = k;
          end
        end
        if (!found)
          bench.fail($sformatf("%s port %0d: %0d records around a reset, bin %0d of profile 2 holds %s, before them %s",
                         (group.kind == GROUP_PREFIX) ? "before reset" : "after release", group.direction,
                         count, bin, word_text(seen), word_text(base)));
        else begin
          first = (group.kind == GROUP_PREFIX) ? 0 : count - kept;
          if (reset_pairing)
            check_completer_bin(group, first, kept);
          if (group.kind == GROUP_PREFIX)
            check_settled(group, kept);
          for (int i = first; i < first + kept; i++)
            bench.take_into_model(group.direction, sent[group.record_ids[i]].record, sent[group.record_ids[i]].last_time,
                            group.kind == GROUP_SUFFIX);
        end
        bench.note($sformatf("port %0d %s reset: %0d of %0d records kept", group.direction,
                       (group.kind == GROUP_PREFIX) ? "before" : "after", kept, count));
        kept_total += kept;
      end else if (group.kind == GROUP_CORE) begin
        status_raw(group.direction, status_value);
        kept = int'(status_value[31:0]) - int'(model.records[group.direction]);
        eligible = 0;
        foreach (group.record_ids[i])
          if (sent[group.record_ids[i]].first_time >= group.walk_end)
            eligible++;
        if (kept < 0 || kept > eligible)
          bench.fail($sformatf("port %0d after core reset: %0d records counted, expected %0d to %0d (%0d arrived during the walk)",
                         group.direction, status_value[31:0], model.records[group.direction],
                         model.records[group.direction] + eligible, count - eligible));
        else begin
          for (int i = count - kept; i < count; i++)
            bench.take_into_model(group.direction, sent[group.record_ids[i]].record, sent[group.record_ids[i]].last_time,
                            1'b1);
          bench.note($sformatf("port %0d after core reset: %0d of %0d records after the walk kept, %0d during it dropped",
                         group.direction, kept, eligible, count - eligible));
        end
        kept_total += kept;
      end
    end
    groups.delete();
    open_group[DN] = -1;
    open_group[UP] = -1;

    // A record cut by a reset release may be counted as malformed.
    for (int p = 0; p < 2; p++) begin
      status_raw(STATUS_DN_MALFORMED + p, status_value);
      if (status_value[31:0] < model.malformed[p] || status_value[31:0] > model.malformed[p] + straddle_allowance[p])
        bench.fail($sformatf("port %0d: %0d malformed after reset, expected %0d to %0d", p, status_value[31:0],
                       model.malformed[p], model.malformed[p] + straddle_allowance[p]));
      bench.resync_malformed(p, status_value[31:0]);
      straddle_allowance[p] = 0;
    end
  endtask

  // compare every status register
  task automatic check_status();
    for (int n = 0; n < 16; n++)
      void'(bench.send_status(n));
    settle();
  endtask

  // read back the bins touched since the last readback, and a few others
  task automatic readback_touched();
    int count;
    count = 0;
    foreach (touched_bins[index]) begin
      void'(bench.send_read(index / BINS, index % BINS, 1'b0));
      count++;
    end
    for (int i = 0; i < 16; i++)
      void'(bench.send_random_read(511, 1'b0));
    touched_bins.delete();
    settle();
    check_status();
    bench.note($sformatf("read back %0d touched bins and 16 others", count));
  endtask

  // read back every bin
  task automatic readback(int stall);
    bench.note("final readback of all counters");
    readback_count[0] = 0;
    readback_count[1] = 0;
    readback_count[2] = 0;
    ready_mode = stall ? READY_RANDOM : READY_ALWAYS;
    touched_bins.delete();
    for (int p = 0; p < PROFILES; p++)
      for (int b = 0; b < BINS; b++)
        void'(bench.send_read(p, b, 1'b0));
    settle();
    ready_mode = READY_ALWAYS;
    check_status();
    bench.note($sformatf("readback done: %0d records committed, %0d carried a latency, %0d reads resolved, %0d with records pending",
                   records_committed, latency_records, reads_resolved, reads_split));
    bench.note($sformatf("host link: %0d commands taken, %0d responses checked", host_commands, host_responses));
  endtask

  // power up and read RULES
  task automatic power_up(logic early_reads);
    logic [63:0] identity;
    int tag;
    core_rst_n = 1'b0;
    port_rst_n[DN] = 1'b0;
    port_rst_n[UP] = 1'b0;
    #(10.0 * core_period);
    model = new(0);
    host_quiet_check = 1'b1;
    walk_pending = 1'b1;
    #(random.real_range(1.0, 9.0));
    port_rst_n[DN] = 1'b1;
    #(random.real_range(1.0, 9.0));
    port_rst_n[UP] = 1'b1;
    #(random.real_range(1.0, 9.0));
    core_reset_release();

    // queue reads with clear through the walk
    if (early_reads) begin
      void'(bench.send_read(0, 300, 1'b1));
      void'(bench.send_read(1, 0, 1'b1));
      void'(bench.send_read(2, 511, 1'b0));
      void'(bench.send_read(2, 300, 1'b1));
    end
    wait_walk_end();
    host_access_after_recovery(STATUS_IDENTITY, CHECK_RAW, tag);
    wait_raw_status(tag, identity);
    rules = int'(identity[7:0]);
    bench.note($sformatf("identity %04h: RULES %0d, revision %02h", identity[15:0], rules, identity[15:8]));
    if (rules < 16 || rules > 72 || identity[63:16] != 0)
      bench.fail($sformatf("identity register %016h", identity));
    if (rules < 1)
      finish_run();
    model = new(rules);
    current_configuration = new(rules);
    settle();
  endtask

  // --------------------------------------------------------------------------
  // traffic tasks

  task automatic start_traffic(int mode, int style, int count);
    for (int p = 0; p < 2; p++) begin
      traffic_style[p] = style;
      records_left[p] = count;
      traffic_mode[p] = mode;
    end
  endtask

  task automatic wait_traffic_done(int limit_cycles);
    int waited;
    waited = 0;
    while (records_left[DN] > 0 || records_left[UP] > 0) begin
      cycles(16);
      waited += 16;
      if (waited > limit_cycles) begin
        bench.fail($sformatf("bench: traffic not done after %0d cycles", waited));
        finish_run();
      end
    end
  endtask

  // poll counters and status
  task automatic host_activity(int commands, int clear_percent, int hot, int gap_low, int gap_high);
    int profile;
    int bin;
    for (int i = 0; i < commands; i++) begin
      if (random.chance(75)) begin
        profile = random.range(0, 2);
        bin = random.range(0, 511);
        if (hot && random.chance(70)) begin
          profile = random.range(0, 1);
          bin = random.range(0, (profile == 0) ? 2 : 1);
        end
        void'(bench.send_read(profile, bin, random.chance(clear_percent)));
      end else
        void'(bench.send_status(random.range(0, 15)));
      cycles(random.range(gap_low, gap_high));
      while (host_queue.size() > 3)
        cycles(1);
    end
  endtask

  // send one record and wait
  task automatic send_directed(int direction, record_t record, output real capture_time);
    int id;
    id = bench.queue_record(direction, record);
    wait_record_taken(direction, id);
    capture_time = last_beat_time[direction];
  endtask

  // send one record, return at its last edge
  task automatic send_directed_exact(int direction, record_t record, output real capture_time);
    int id;
    id = bench.queue_record(direction, record);
    while (last_beat_id[direction] < id) begin
      @(posedge fclk[0] or posedge fclk[1]);
      #(0.01);
    end
    capture_time = last_beat_time[direction];
  endtask

  // --------------------------------------------------------------------------
  // workload run

  // fold one word into a digest
  function automatic logic [63:0] digest_add(logic [63:0] digest, logic [63:0] word);
    return (digest ^ word) * DIGEST_PRIME;
  endfunction

  task automatic test_workload(int per_port);
    ste_model target;
    real span [2];
    real window;
    real rate;
    logic [127:0] expected_words [PROFILES][BINS];
    logic [127:0] word;
    logic [63:0] counter_digest;
    longint counted [PROFILES];
    int bins_used [PROFILES];
    int differences [PROFILES];

    power_up(1'b0);
    target = bench.capture_configuration();
    configure(target);
    $display("workload: configuration digest %016h", configuration_digest);

    bench.note($sformatf("workload: %0d records on each port, one every two forwarded-clock cycles", per_port));
    first_offer_time[DN] = NEVER;
    first_offer_time[UP] = NEVER;
    for (int p = 0; p < PROFILES; p++) begin
      forwarded_records[p] = 0;
      for (int i = 0; i < 3; i++)
        recent_bins[p][i] = -1;
    end
    @(posedge core_clk);
    $display("FIGURE traffic_start_ns %0.0f", $realtime);
    start_traffic(MODE_FULL, STYLE_MIXED, per_port);
    wait_traffic_done(8 * per_port + 1000);
    wait_ports_idle();
    $display("FIGURE traffic_end_ns %0.0f", $realtime);
    settle();

    // read back every bin and compare it with the model
    expected_words = model.counter;
    readback(0);
    counter_digest = DIGEST_START;
    for (int p = 0; p < PROFILES; p++) begin
      counted[p] = 0;
      bins_used[p] = 0;
      differences[p] = 0;
      for (int b = 0; b < BINS; b++) begin
        word = model.counter[p][b];
        counter_digest = digest_add(counter_digest, word[127:64]);
        counter_digest = digest_add(counter_digest, word[63:0]);
        counted[p] += word_count(word);
        if (word_count(word) != 0)
          bins_used[p]++;
        if (word != expected_words[p][b]) begin
          differences[p]++;
          bench.fail($sformatf("workload: profile %0d bin %0d read back %s, the model holds %s", p, b, word_text(word),
                               word_text(expected_words[p][b])));
        end
      end
    end
    $display("workload: counter digest %016h", counter_digest);

    for (int p = 0; p < PROFILES; p++) begin
      $display("workload: profile %0d counted %0d records in %0d bins", p, counted[p], bins_used[p]);
      bench.note($sformatf("workload: profile %0d: %0d of %0d bins differ from the model, %0d records followed an update of their bin within three slots",
                           p, differences[p], BINS, forwarded_records[p]));
      if (counted[p] != 2 * per_port)
        bench.fail($sformatf("workload: profile %0d counted %0d of the %0d records offered", p, counted[p],
                             2 * per_port));
    end
    bench.note($sformatf("workload: %0d of %0d records carried a latency", latency_records, records_committed));

    for (int p = 0; p < 2; p++)
      span[p] = last_offer_time[p] - first_offer_time[p] + fclk_period[p];
    window = (span[DN] + span[UP]) / 2.0 / core_period;
    rate = real'(readback_count[0]) / window;
    bench.note($sformatf("workload: %0d records offered over %0.1f core cycles, %0d found in the counters", 2 * per_port,
                   window, readback_count[0]));
    $display("FIGURE records_per_cycle %0.4f", rate);
  endtask

  // print a digest of the model's counters and each profile's count
  task automatic print_counters(string test);
    logic [127:0] word;
    logic [63:0] counter_digest;
    longint counted;
    int bins_used;
    counter_digest = DIGEST_START;
    for (int p = 0; p < PROFILES; p++)
      for (int b = 0; b < BINS; b++) begin
        word = model.counter[p][b];
        counter_digest = digest_add(counter_digest, word[127:64]);
        counter_digest = digest_add(counter_digest, word[63:0]);
      end
    $display("%s: counter digest %016h", test, counter_digest);
    for (int p = 0; p < PROFILES; p++) begin
      counted = 0;
      bins_used = 0;
      for (int b = 0; b < BINS; b++) begin
        counted += word_count(model.counter[p][b]);
        if (word_count(model.counter[p][b]) != 0)
          bins_used++;
      end
      $display("%s: profile %0d counted %0d records in %0d bins", test, p, counted, bins_used);
    end
  endtask

  // --------------------------------------------------------------------------
  // clock offset runs

  task automatic test_offset(int per_port, logic sweep);
    ste_model target;
    int done_cycles;
    real step;
    real period;
    power_up(1'b0);
    target = bench.random_configuration(0);
    configure(target);
    $display("offset: configuration digest %016h", configuration_digest);
    bench.note($sformatf("offset: forwarded clocks %0.4f and %0.4f ns against %0.4f ns, %0d records per port at line rate",
                   fclk_period[DN], fclk_period[UP], core_period, per_port));
    start_traffic(MODE_LINE, STYLE_MIXED, per_port);
    step = 0.004;
    done_cycles = 0;
    while (records_left[DN] > 0 || records_left[UP] > 0) begin
      host_activity(1, 30, 0, 150, 450);
      done_cycles += 300;

      // sweep the upstream clock
      // The new period is written after the edge's processes have run, so that a clock half that starts at
      // this edge takes the old period in every simulator.
      if (sweep) begin
        period = fclk_period[UP] + step;
        if (period >= 8.04) begin
          period = 8.04;
          step = -step;
        end else if (period <= 8.0) begin
          period = 8.0;
          step = -step;
        end
        fclk_period[UP] <= period;
      end
      if (done_cycles % 6000 < 300)
        bench.note($sformatf("offset: %0d and %0d records sent, %0d committed", records_generated[DN],
                       records_generated[UP], records_committed));
      if (done_cycles > 10 * per_port + 5000) begin
        bench.fail("bench: offset traffic did not finish");
        finish_run();
      end
    end
    quiesce();
    print_counters("offset");
    readback(1);
  endtask

  // --------------------------------------------------------------------------
  // port reset run

  // Records just before a reset may or may not have been merged, and records just after the release
  // may or may not be taken. Each side gets a fresh requester ID, so that profile 2 counts it apart.
  task automatic port_episode(int direction, real length_ns, int phase, logic first_access);
    real start;
    real live;
    int kept;
    void'(bench.fresh_reset_id(direction));
    #(2.0 * lag_ns);
    port_reset_assert(direction);
    #(length_ns / 2.0);
    void'(bench.fresh_reset_id(direction));
    #(length_ns / 2.0);
    if (phase >= 0) begin
      start = last_first_time[direction];
      while (last_first_time[direction] == start)
        #(0.1);
      #(0.5 + 1.0 * phase);
    end
    port_reset_release(direction);
    straddle_allowance[direction]++;
    live = $realtime + 64.0;
    if (first_access)
      void'(bench.record_at(direction, live, bench.timed(bench.reset_record(direction), bench.timestamp_at(live))));
    #(64.0 + lag_ns);
    void'(bench.fresh_reset_id(direction));
    #(lag_ns);
    quiesce();
    resolve_groups(kept);
    check_status();
  endtask

  // reset a port during a transfer
  task automatic transfer_episode(int direction, int cycle, logic lone_last);
    real taken;
    real live;
    int kept;
    traffic_mode[direction] = MODE_IDLE;
    wait_ports_idle();
    void'(bench.fresh_reset_id(direction));
    settle();
    send_directed_exact(direction, bench.timed(bench.reset_record(direction), bench.timestamp_at($realtime)), taken);
    if (lone_last) begin
      bench.push_slot(direction, bench.beat_slot(1'b1, random.next64(), -1, 1'b1));
      while (last_lone_time[direction] < taken) begin
        @(posedge fclk[0] or posedge fclk[1]);
        #(0.01);
      end
      taken = last_lone_time[direction];
    end
    #(taken + cycle * core_period + 0.3 - $realtime);
    port_reset_assert(direction);
    #(48.0);
    port_reset_release(direction);
    live = $realtime + 64.0;
    void'(bench.record_at(direction, live, bench.timed(bench.reset_record(direction), bench.timestamp_at(live))));
    #(64.0 + lag_ns);
    settle();
    resolve_groups(kept);
    bench.note($sformatf("port %0d reset %0d core cycles after the %s: %0d kept", direction, cycle,
                   lone_last ? "malformed beat" : "last beat", kept));
    if (cycle == 0 && !lone_last && kept != 0)
      bench.fail("a record whose port was reset 0.3 ns after its last beat was still merged");
    check_status();
  endtask

  // Reset a port with both ports at full rate, the pin falling at a set offset after a core edge
  // while records move from the FIFO towards the merge register. Unchanged rule writes and a
  // counter read first wait for merge slots and leave records queued behind them, more with more
  // writes. With stop_cycles of 0 or more the port's forwarded clock stops that many core cycles
  // before the pin falls.
  task automatic window_episode(int direction, real offset_ns, int stop_cycles, int rule_writes);
    int rule;
    int kept;
    real live;
    start_traffic(MODE_FULL, STYLE_RESET, -1);
    void'(bench.fresh_reset_id(direction));
    #(lag_ns);

    // queue commands behind the records
    void'(bench.send_read(0, random.range(0, 511), 1'b0, CHECK_RAW));
    for (int i = 0; i < rule_writes; i++) begin
      rule = random.range(0, rules - 1);
      bench.send_rule(rule, current_configuration.rule_enable[rule], current_configuration.rule_value[rule],
                      current_configuration.rule_mask[rule]);
    end
    wait_host_idle();

    // stop the clock, then place the pin fall
    if (stop_cycles >= 0) begin
      fclk_running[direction] = 1'b0;
      cycles(stop_cycles);
    end
    @(posedge core_clk);
    #(offset_ns);
    port_reset_assert(direction);
    #(24.0);
    void'(bench.fresh_reset_id(direction));
    #(24.0);
    port_reset_release(direction);
    straddle_allowance[direction]++;

    // restart the clock, then send a record at the end of recovery
    if (stop_cycles >= 0) begin
      #(5.0 * core_period);
      fclk_running[direction] = 1'b1;
      live = $realtime + 64.0 + 4.0 * fclk_period[direction];
      bench.set_live_time(direction, live);
    end else
      live = $realtime + 64.0;
    void'(bench.record_at(direction, live, bench.timed(bench.reset_record(direction), bench.timestamp_at(live))));
    #(64.0 + lag_ns);
    void'(bench.fresh_reset_id(direction));
    #(lag_ns);
    quiesce();
    resolve_groups(kept);
    check_status();
  endtask

  task automatic test_reset_ports();
    ste_model target;
    int kept;
    real live;
    real restart;
    real offset;
    int writes;
    power_up(1'b0);
    target = bench.random_configuration(1);
    target.write_profile(1, profile_value(1'b1, 1'b0, 5, 0, 0));
    target.write_profile(2, profile_value(1'b1, 1'b0, 4, 0, 0));
    configure(target);
    reset_pairing = 1'b1;
    start_traffic(MODE_LINE, STYLE_RESET, -1);
    cycles(200);

    // release at each record phase
    for (int p = 0; p < 2; p++) begin
      bench.note($sformatf("port %0d reset released at each phase of a record", p));
      start_traffic(MODE_LINE, STYLE_RESET, -1);
      traffic_mode[p] = MODE_FULL;
      for (int phase = 0; phase < 16; phase++) begin
        port_episode(p, 48.0, phase, phase % 2);
        start_traffic(MODE_LINE, STYLE_RESET, -1);
        traffic_mode[p] = MODE_FULL;
      end
    end

    // assert in each transfer cycle
    for (int p = 0; p < 2; p++) begin
      bench.note($sformatf("port %0d reset asserted in each cycle of a transfer", p));
      for (int cycle = 0; cycle < 10; cycle++) begin
        start_traffic(MODE_LINE, STYLE_RESET, -1);
        transfer_episode(p, cycle, cycle >= 5);
      end
    end

    // reset both ports together
    bench.note("both port resets together");
    start_traffic(MODE_LINE, STYLE_RESET, -1);
    void'(bench.fresh_reset_id(DN));
    void'(bench.fresh_reset_id(UP));
    #(2.0 * lag_ns);
    port_reset_assert(DN);
    port_reset_assert(UP);
    #(24.0);
    void'(bench.fresh_reset_id(DN));
    void'(bench.fresh_reset_id(UP));
    #(24.0);
    port_reset_release(DN);
    port_reset_release(UP);
    straddle_allowance[DN]++;
    straddle_allowance[UP]++;
    live = $realtime + 64.0;
    void'(bench.record_at(DN, live, bench.timed(bench.reset_record(DN), bench.timestamp_at(live))));
    void'(bench.record_at(UP, live, bench.timed(bench.reset_record(UP), bench.timestamp_at(live))));
    #(64.0 + 2.0 * lag_ns);
    quiesce();
    resolve_groups(kept);
    check_status();

    bench.note("overlapping port resets");
    start_traffic(MODE_LINE, STYLE_RESET, -1);
    void'(bench.fresh_reset_id(DN));
    void'(bench.fresh_reset_id(UP));
    #(2.0 * lag_ns);
    port_reset_assert(DN);
    #(20.0);
    port_reset_assert(UP);
    void'(bench.fresh_reset_id(DN));
    void'(bench.fresh_reset_id(UP));
    #(28.0);
    port_reset_release(DN);
    #(20.0);
    port_reset_release(UP);
    straddle_allowance[DN]++;
    straddle_allowance[UP]++;
    #(64.0 + 2.0 * lag_ns);
    quiesce();
    resolve_groups(kept);
    check_status();

    bench.note("long port reset");
    start_traffic(MODE_LINE, STYLE_RESET, -1);
    port_episode(UP, 400.0, -1, 1'b1);

    // reset a port with its clock stopped
    for (int p = 0; p < 2; p++) begin
      bench.note($sformatf("port %0d reset with its forwarded clock stopped", p));
      start_traffic(MODE_LINE, STYLE_RESET, -1);
      traffic_mode[p] = MODE_IDLE;
      while (bench.slot_count(p) > 0)
        cycles(1);
      cycles(8);
      void'(bench.fresh_reset_id(p));
      settle();
      fclk_running[p] = 1'b0;
      #(3.0 * fclk_period[p]);
      port_reset_assert(p);
      #(48.0);
      port_reset_release(p);
      host_activity(6, 50, 0, 10, 40);
      #(400.0);
      fclk_running[p] = 1'b1;
      restart = $realtime;
      live = restart + 64.0 + 4.0 * fclk_period[p];
      bench.set_live_time(p, live);
      void'(bench.record_at(p, live, bench.timed(bench.reset_record(p), bench.timestamp_at(live))));
      traffic_mode[p] = MODE_LINE;
      #(64.0 + 2.0 * lag_ns);
      quiesce();
      resolve_groups(kept);
      check_status();
    end

    // sweep the pin fall across two core cycles in quarter nanoseconds
    for (int p = 0; p < 2; p++) begin
      bench.note($sformatf("port %0d reset at every quarter nanosecond of two core cycles, both ports at full rate", p));
      for (int step = 0; step < 64; step++)
        window_episode(p, 0.25 * step, -1, step % 12);
    end

    // stop the clock with records on their way
    for (int p = 0; p < 2; p++) begin
      bench.note($sformatf("port %0d reset with its forwarded clock stopped in full-rate traffic", p));
      for (int stop = 0; stop < 8; stop++) begin
        offset = 0.25 * random.range(0, 31);
        writes = random.range(0, 11);
        window_episode(p, offset, stop, writes);
      end
    end

    quiesce();
    readback(0);
  endtask

  // --------------------------------------------------------------------------
  // short port reset run

  typedef struct {
    real core_phase;
    real fclk_phase [2];
    logic held_first [2];
    int lost [2];
    int in_flight [2];
    int overflow [2];
    int refused [2];
    real refused_ns [2];
    real taken_ns [2];
  } short_result_t;

  // Pulse the reset of one port, or of both, at an offset after a core edge and at a phase of the first
  // port's forwarded clock. Pulsed ports run at full rate and the other port at line rate. Only records in
  // flight at the fall may be lost: those whose last beat reached the pins less than 18 core cycles (144 ns)
  // before it, and the one whose beat 0 the port holds. The lost and in-flight figures count the first kind.
  //
  // With half_round set, a single pulsed port is instead left idle with its read pointer 8 records on from
  // its reset value, and sends one record right after the release. The write side, cleared to 0, then sees
  // its old view of the read pointer as a full FIFO until the read side's reset reaches it.
  task automatic short_pulse(int first_port, int last_port, real width_ns, real core_offset, real fclk_offset,
                             logic mid_record, logic half_round, output short_result_t result);
    real period;
    real fclk_edge [2];
    real core_edge;
    real candidate;
    real phase;
    real error;
    real best_error;
    real fall;
    real release_time;
    real live;
    real first_live [2];
    logic first_taken;
    int edges;
    int count;
    int kept;
    int kept_total;
    int errors_before;
    int direction;
    int group_bins[];
    int held_before[];
    int overflow_tags [2];
    int record_id;
    int earliest;
    logic [63:0] status_value;
    record_t record;
    outcome_t outcome;
    ste_group group;
    ste_group group_list[$];

    result.core_phase = 0.0;
    for (int p = 0; p < 2; p++) begin
      result.fclk_phase[p] = 0.0;
      result.held_first[p] = 1'b0;
      result.lost[p] = 0;
      result.in_flight[p] = 0;
      result.overflow[p] = 0;
      result.refused[p] = 0;
      result.refused_ns[p] = 0.0;
      result.taken_ns[p] = 0.0;
      first_live[p] = NEVER;
    end

    period = fclk_period[first_port];
    start_traffic(MODE_LINE, STYLE_RESET, -1);
    for (int p = first_port; p <= last_port; p++) begin
      traffic_mode[p] = MODE_FULL;
      void'(bench.fresh_reset_id(p));
    end

    // Leave 300 ns of traffic ahead of the fall, so that records older than 144 ns are there to be kept.
    earliest = 38;

    // send the records that bring the read pointer half way round, and wait until they are merged
    if (half_round) begin
      traffic_mode[first_port] = MODE_IDLE;
      status_raw(STATUS_DN_RECORDS + first_port, status_value);
      count = (8 - int'(status_value[3:0]) + 16) % 16;
      if (count < 4)
        count = count + 16;
      for (int i = 0; i < count; i++) begin
        record = bench.reset_record(first_port);
        record = bench.timed(record, bench.timestamp_at($realtime));
        record_id = bench.queue_record(first_port, record);
      end
      wait_record_taken(first_port, record_id);
      cycles(SETTLED_CYCLES + 8);
      earliest = 4;
    end

    // take one edge of each clock, and the beat taken at the first
    @(posedge fclk[first_port]);
    fclk_edge[first_port] = $realtime;
    #(0.01);
    first_taken = (last_first_time[first_port] == fclk_edge[first_port]);
    if (last_port != first_port) begin
      @(posedge fclk[last_port]);
      fclk_edge[last_port] = $realtime;
    end
    @(posedge core_clk);
    core_edge = $realtime;

    // find the core edge after which the offset lands nearest the clock phase
    best_error = NEVER;
    fall = 0.0;
    for (int n = earliest; n < earliest + 201; n++) begin
      candidate = core_edge + n * core_period + core_offset;
      phase = candidate - fclk_edge[first_port];
      phase = phase - period * $floor(phase / period);
      error = (phase > fclk_offset) ? phase - fclk_offset : fclk_offset - phase;
      if (period - error < error)
        error = period - error;
      if (error < best_error) begin
        best_error = error;
        fall = candidate;
      end
    end

    // move one forwarded clock cycle on where the port would hold the other beat
    edges = int'($floor((fall - fclk_edge[first_port]) / period));
    if (!half_round && (first_taken ^ edges[0]) != mid_record)
      fall = fall + period;

    // A record whose beat 0 is taken after the fall must carry a new reset ID, and one complete before it the
    // old ID. At full rate these start more than one and less than two cycles before the fall.
    #(fall - 12.0 - $realtime);
    for (int p = first_port; p <= last_port; p++)
      void'(bench.fresh_reset_id(p));

    // pulse the pins
    #(fall - $realtime);
    for (int p = first_port; p <= last_port; p++)
      port_reset_assert(p);
    result.core_phase = fall - core_edge - core_period * $floor((fall - core_edge) / core_period);
    for (int p = first_port; p <= last_port; p++) begin
      result.held_first[p] = (last_first_time[p] > last_beat_time[p]);
      result.fclk_phase[p] = fall - fclk_edge[p] - fclk_period[p] * $floor((fall - fclk_edge[p]) / fclk_period[p]);
    end
    #(width_ns);
    for (int p = first_port; p <= last_port; p++)
      port_reset_release(p);
    release_time = $realtime;

    // time a record to have its beat 0 taken at the first edge after the write side's release
    if (half_round) begin
      @(posedge fclk[first_port]);
      #(period / 2.0);
      record = bench.reset_record(first_port);
      record = bench.timed(record, bench.timestamp_at($realtime));
      record_id = bench.queue_record(first_port, record);
      traffic_mode[first_port] = MODE_FULL;
    end

    // note the first record to start after the recovery time, or the first kept before it
    live = release_time + 64.0;
    #(live + 3.0 * period - $realtime);
    for (int p = first_port; p <= last_port; p++)
      foreach (sent[id])
        if (sent[id].direction == p && sent[id].first_pin >= live && sent[id].first_pin < first_live[p])
          first_live[p] = sent[id].first_pin;
    #(8.0 * period);
    quiesce();

    // note each group's bin and how many records profile 2 held there before the groups are resolved
    group_bins = new[groups.size()];
    held_before = new[groups.size()];
    foreach (groups[g]) begin
      group = groups[g];
      group_bins[g] = -1;
      held_before[g] = 0;
      if (group.record_ids.size() == 0 || (group.kind != GROUP_PREFIX && group.kind != GROUP_SUFFIX))
        continue;
      outcome = model.classify(sent[group.record_ids[0]].record, group.direction);
      group_bins[g] = outcome.bin[2];
      held_before[g] = int'(word_count(model.counter[2][group_bins[g]]));
    end
    for (int p = first_port; p <= last_port; p++)
      overflow_tags[p] = bench.send_status(STATUS_DN_OVERFLOW + p, CHECK_RAW);

    // Resolve the groups, which takes the records kept into the model. This judges each group's bins and the
    // malformed count, and check_status below the record and overflow counts that the reset cleared.
    group_list = groups;
    errors_before = error_count;
    resolve_groups(kept_total);

    // Count the records lost at the fall and refused after the release. A group that did not resolve has
    // already failed the run and leaves no count.
    if (error_count > errors_before)
      bench.note("reset_short: the groups of this pulse did not resolve, so it gives no figures");
    foreach (group_list[g]) begin
      group = group_list[g];
      if (group_bins[g] < 0 || error_count > errors_before)
        continue;
      direction = group.direction;
      count = group.record_ids.size();
      kept = int'(word_count(model.counter[2][group_bins[g]])) - held_before[g];
      if (group.kind == GROUP_PREFIX) begin
        result.lost[direction] = count - kept;
        foreach (group.record_ids[i])
          if (sent[group.record_ids[i]].last_pin > group.assert_time - SETTLED_CYCLES * core_period)
            result.in_flight[direction]++;
        if (result.lost[direction] > result.in_flight[direction])
          bench.fail($sformatf("port %0d: a %0.2f ns reset pulse lost %0d records, but only %0d were in flight",
                               direction, width_ns, result.lost[direction], result.in_flight[direction]));
      end else if (kept >= 0 && kept <= count) begin
        result.refused[direction] = count - kept;
        if (kept < count)
          result.refused_ns[direction] = sent[group.record_ids[count - kept - 1]].first_pin - release_time;
        if (kept > 0)
          first_live[direction] = sent[group.record_ids[count - kept]].first_pin;
      end
    end

    // allow one overflow, from the write side's old view of the read pointer
    for (int p = first_port; p <= last_port; p++) begin
      result.taken_ns[p] = first_live[p] - release_time;
      wait_raw_status(overflow_tags[p], status_value);
      result.overflow[p] = int'(status_value[31:0]);
      if (result.overflow[p] > 1)
        bench.fail($sformatf("port %0d: a %0.2f ns reset pulse added %0d overflows, more than one", p, width_ns,
                             result.overflow[p]));
      model.overflow[p] = status_value[31:0];
    end
    check_status();
  endtask

  task automatic test_reset_short();
    ste_model target;
    short_result_t result;
    real widths [10] = '{0.2, 0.5, 1.1, 2.3, 3.7, 5.3, 7.9, 12.6, 24.4, 47.9};
    string names [3] = '{"dn", "up", "both"};
    int phases [3] = '{4, 4, 2};
    logic cells [2][8][8];
    int cells_hit [2];
    int set_pulses [3];
    int first_port;
    int last_port;
    int pulses;
    int held_count;
    int lost_most;
    int flight_at_most;
    int overflow_most;
    int overflow_pulses;
    real refused_most;
    real taken_most;
    real width;
    real core_offset;
    real fclk_offset;
    real sequence_value;
    logic half_round;
    string state;
    string refusals;

    power_up(1'b0);
    target = bench.random_configuration(1);
    target.write_profile(1, profile_value(1'b1, 1'b0, 5, 0, 0));
    target.write_profile(2, profile_value(1'b1, 1'b0, 4, 0, 0));
    configure(target);
    reset_pairing = 1'b1;

    pulses = 0;
    held_count = 0;
    lost_most = 0;
    flight_at_most = 0;
    overflow_most = 0;
    overflow_pulses = 0;
    refused_most = -NEVER;
    taken_most = 0.0;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 8; c++)
        for (int f = 0; f < 8; f++)
          cells[p][c][f] = 1'b0;

    // Spread the falls over both phases by a two-dimensional low-discrepancy sequence, with beat 0 held at
    // every second fall. Each single port then gets two pulses with its read pointer half way round, whose
    // release comes 1 ns before a forwarded clock edge and 5 ns before a core edge, so that the write side
    // takes the old read pointer before the read side's reset clears it.
    for (int set = 0; set < 3; set++) begin
      first_port = (set == 1) ? UP : DN;
      last_port = (set == 0) ? DN : UP;
      set_pulses[set] = 10 * phases[set] + ((set < 2) ? 2 : 0);
      bench.note($sformatf("reset_short: %0d pulses on %s, widths %0.2f to %0.2f ns", set_pulses[set], names[set],
                           widths[0], widths[9]));
      for (int n = 0; n < set_pulses[set]; n++) begin
        half_round = (n >= 10 * phases[set]);
        if (half_round) begin
          width = (n % 2 == 0) ? widths[0] : widths[3];
          core_offset = 3.0 - width;
          fclk_offset = fclk_period[first_port] - 1.0 - width;
        end else begin
          width = widths[n / phases[set]];
          sequence_value = 0.5 + pulses * 0.7548776662;
          core_offset = core_period * (sequence_value - $floor(sequence_value));
          sequence_value = 0.5 + pulses * 0.5698402910;
          fclk_offset = fclk_period[first_port] * (sequence_value - $floor(sequence_value));
        end
        short_pulse(first_port, last_port, width, core_offset, fclk_offset, n % 2 == 1, half_round, result);

        // add up the figures
        pulses++;
        if (result.held_first[first_port])
          held_count++;
        for (int p = first_port; p <= last_port; p++) begin
          cells[p][int'($floor(result.core_phase))][int'($floor(8.0 * result.fclk_phase[p] / fclk_period[p]))] = 1'b1;
          if (result.lost[p] > lost_most) begin
            lost_most = result.lost[p];
            flight_at_most = result.in_flight[p];
          end
          if (result.overflow[p] > overflow_most)
            overflow_most = result.overflow[p];
          if (result.overflow[p] > 0)
            overflow_pulses++;
          if (result.refused[p] > 0 && result.refused_ns[p] > refused_most)
            refused_most = result.refused_ns[p];
          if (result.taken_ns[p] > taken_most)
            taken_most = result.taken_ns[p];
          state = result.held_first[p] ? "beat 0 held" : "no beat held";
          if (half_round)
            state = "read pointer half way round";
          refusals = "none refused";
          if (result.refused[p] > 0)
            refusals = $sformatf("%0d refused up to %0.1f ns", result.refused[p], result.refused_ns[p]);
          bench.note($sformatf("reset_short: pulse %0d, port %0d of %s: %0.2f ns, %0.2f ns after core_clk, %0.2f ns after its clock, %s, lost %0d of %0d in flight, overflow %0d, %s, taken from %0.1f ns",
                               pulses, p, names[set], width, result.core_phase, result.fclk_phase[p], state,
                               result.lost[p], result.in_flight[p], result.overflow[p], refusals,
                               result.taken_ns[p]));
        end
      end
      readback_touched();
    end

    quiesce();
    readback(0);

    // summarize
    for (int p = 0; p < 2; p++) begin
      cells_hit[p] = 0;
      for (int c = 0; c < 8; c++)
        for (int f = 0; f < 8; f++)
          if (cells[p][c][f])
            cells_hit[p]++;
    end
    bench.note($sformatf("reset_short: %0d pulses (%0d on dn, %0d on up, %0d on both), 10 widths %0.2f to %0.2f ns, phases in %0d of 64 cells (1 ns of core_clk by 1/8 of the forwarded clock) on dn and %0d on up, beat 0 held at %0d falls; records lost at most %0d (of %0d in flight), overflow added at most %0d (at %0d port resets), records refused up to %0.1f ns and taken from %0.1f ns after release at the latest (recovery 64 ns)",
                         pulses, set_pulses[0], set_pulses[1], set_pulses[2], widths[0], widths[9], cells_hit[DN],
                         cells_hit[UP], held_count, lost_most, flight_at_most, overflow_most, overflow_pulses,
                         refused_most, taken_most));
  endtask

  // --------------------------------------------------------------------------
  // core reset run

  // reset the core in mid-traffic
  task automatic core_episode(real length_ns, logic port_resets, logic port_inside);
    ste_model next;
    real live;
    int kept;
    int tag;
    record_t probe;
    int probes;
    logic [15:0] completer;
    logic [31:0] filler;

    next = bench.miss_free_configuration(0);
    miss_configuration = next;
    start_traffic(MODE_LINE, STYLE_MIXED, -1);
    cycles(random.range(100, 300));

    dead_requester.delete();
    dead_tag.delete();
    dead_direction.delete();
    traffic_style[DN] = STYLE_REQUESTS;
    traffic_style[UP] = STYLE_REQUESTS;
    if (port_inside) begin
      port_reset_assert(DN);
      #(100.0);
    end
    if (port_resets) begin
      port_reset_assert(DN);
      port_reset_assert(UP);
    end
    core_reset_pulse(length_ns);
    if (port_resets) begin
      port_reset_release(DN);
      port_reset_release(UP);
    end
    void'(bench.send_read(0, 300, 1'b1));
    void'(bench.send_read(1, 300, 1'b1));
    void'(bench.send_read(2, 300, 1'b0));
    void'(bench.send_read(0, 299, 1'b1));
    if (port_inside) begin
      #(200.0);
      port_reset_release(DN);
    end

    // Requests stop 500 cycles after the release, so that all of them arrive during the walk.
    while ($realtime < core_release_time + 500.0 * core_period)
      cycles(1);
    traffic_style[DN] = STYLE_MISS;
    traffic_style[UP] = STYLE_MISS;
    wait_walk_end();
    straddle_allowance[DN]++;
    straddle_allowance[UP]++;

    // access everything right after recovery
    live = core_release_time + 540.0 * core_period;
    void'(bench.record_at(DN, live, bench.miss_record(DN, live)));
    void'(bench.record_at(UP, live, bench.miss_record(UP, live)));
    host_access_after_recovery(STATUS_IDENTITY, CHECK_MODEL, tag);
    configure(next, 1'b0);

    // probe the requests lost in the walk
    traffic_style[DN] = STYLE_POSTED;
    traffic_style[UP] = STYLE_POSTED;
    probes = 0;
    foreach (dead_tag[i]) begin
      if (probes >= 24)
        break;
      completer = 16'(random.next());
      filler = random.next();
      probe = make_completion(1'b0, 1'b0, 3'd0, 10'd0, completer, 12'd4, dead_requester[i], dead_tag[i], 7'd0,
                              filler);
      void'(bench.queue_record(1 - dead_direction[i], bench.timed(probe, bench.timestamp_at($realtime + 100.0))));
      probes++;
    end
    bench.note($sformatf("core reset: %0d requests arrived during reset and walk, %0d probed", dead_tag.size(), probes));
    cycles(100);
    start_traffic(MODE_LINE, STYLE_MIXED, -1);
    cycles(600);
    quiesce();
    resolve_groups(kept);
    readback_touched();
  endtask

  // reset the core during a transfer
  task automatic core_transfer_episode(int cycle);
    ste_model next;
    record_t record;
    real taken;
    real live;
    int kept;
    int tag;
    next = bench.miss_free_configuration(1);
    wait_ports_idle();
    settle();
    record = bench.random_posted(DN);
    send_directed_exact(DN, bench.timed(record, bench.timestamp_at($realtime)), taken);
    #(taken + cycle * core_period + 0.3 - $realtime);
    core_reset_pulse(48.0);
    wait_walk_end();
    live = core_release_time + 540.0 * core_period;
    record = bench.random_posted(DN);
    void'(bench.record_at(DN, live, bench.timed(record, bench.timestamp_at(live))));
    host_access_after_recovery(STATUS_DN_RECORDS, CHECK_MODEL, tag);
    configure(next, 1'b0);
    start_traffic(MODE_LINE, STYLE_POSTED, 60);
    wait_traffic_done(2000);
    quiesce();
    resolve_groups(kept);
    bench.note($sformatf("core reset %0d core cycles after a last beat: recovered", cycle));
    readback_touched();
  endtask

  // reset the core mid-command and mid-response
  task automatic core_host_episodes();
    ste_model next;
    logic [63:0] value;
    logic [63:0] mask;
    next = bench.miss_free_configuration(1);

    bench.note("core reset in the middle of a rule write");
    wait_ports_idle();
    settle();
    value = random.next64();
    mask = random.next64();
    bench.send_rule(0, 1'b1, value, mask);
    while (host_beat < 2)
      cycles(1);
    core_reset_pulse(48.0);
    wait_walk_end();
    wait_host_idle();
    status_raw(STATUS_BAD_COMMANDS, value);
    if (value != 64'd0)
      bench.fail($sformatf("after a core reset in a rule write, bad_commands reads %0d", value));
    configure(next, 1'b0);

    bench.note("core reset while a response waits for host_out_ready");
    ready_mode = READY_LOW;
    void'(bench.send_read(1, 17, 1'b1));
    void'(bench.send_status(STATUS_IDENTITY));
    while (!sample_out_valid)
      cycles(1);
    cycles(5);
    core_reset_pulse(48.0);
    ready_mode = READY_ALWAYS;
    wait_walk_end();
    cycles(40);
    status_raw(STATUS_IDENTITY, value);
    configure(next, 1'b0);
    start_traffic(MODE_LINE, STYLE_POSTED, 100);
    wait_traffic_done(2000);
    quiesce();
    readback_touched();
  endtask

  task automatic test_reset_core();
    ste_model target;
    power_up(1'b1);
    target = bench.miss_free_configuration(0);
    configure(target);

    bench.note("core reset alone in mid-traffic, minimum length");
    core_episode(48.0, 1'b0, 1'b0);
    bench.note("core reset alone, longer");
    core_episode(200.0, 1'b0, 1'b0);
    bench.note("all three resets together, minimum length");
    core_episode(48.0, 1'b1, 1'b0);
    bench.note("core reset inside a downstream port reset");
    core_episode(48.0, 1'b0, 1'b1);
    for (int cycle = 0; cycle < 8; cycle++)
      core_transfer_episode(cycle);
    core_host_episodes();
    start_traffic(MODE_LINE, STYLE_MIXED, 400);
    wait_traffic_done(4000);
    quiesce();
    readback(0);
  endtask

  // --------------------------------------------------------------------------
  // host run

  task automatic bad_commands_and_status();
    logic [63:0] bad [10];
    int order [16];
    int swap;
    int other;
    logic clear;
    bad[0] = {8'h00, 56'd0};
    bad[1] = {8'h05, 56'd0};
    bad[2] = {8'h7F, 56'd0};
    bad[3] = {8'h83, 56'd0};
    bad[4] = {8'h84, 56'd0};
    bad[5] = {8'hFF, 56'd0};
    bad[6] = rule_header(rules, 1'b1);
    bad[7] = rule_header(127, 1'b0);
    bad[8] = profile_header(3, 25'd1);
    bad[9] = read_header(3, 5, 1'b1);
    for (int i = 0; i < 10; i++) begin
      bench.send_bad(bad[i]);
      if (random.chance(50))
        void'(bench.send_status(STATUS_BAD_COMMANDS));
      if (random.chance(50)) begin
        clear = random.chance(30);
        void'(bench.send_random_read(511, clear));
      end
    end
    void'(bench.send_status(STATUS_BAD_COMMANDS));

    // read every status register, shuffled
    for (int i = 0; i < 16; i++)
      order[i] = i;
    for (int i = 15; i > 0; i--) begin
      other = random.range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    for (int i = 0; i < 16; i++) begin
      void'(bench.send_status(order[i]));
      if (random.chance(40))
        void'(bench.send_random_read(511, 1'b0));
    end
    wait_host_idle();
  endtask

  // Give every rule the same single-bit rule, for each field-vector bit and polarity, so that a
  // compare bit that passes when it should not moves a record off the miss bin of profile 0.
  task automatic rule_bit_sweep();
    ste_model after;
    logic [63:0] value;
    logic [63:0] mask;
    bench.note("host: all rules hinging on one field-vector bit, for each bit and polarity");
    traffic_mode[DN] = MODE_IDLE;
    traffic_mode[UP] = MODE_IDLE;
    wait_ports_idle();
    settle();
    after = current_configuration.copy();
    after.write_profile(0, profile_value(1'b1, 1'b1, 0, 7, 511));
    bench.send_profile(0, after.profile_register[0]);
    wait_host_idle();
    current_configuration = after;
    for (int bit_number = 0; bit_number < 64; bit_number++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        wait_ports_idle();
        settle();
        after = current_configuration.copy();
        mask = 64'd1 << bit_number;
        value = polarity ? mask : 64'd0;
        for (int r = 0; r < rules; r++) begin
          after.write_rule(r, 1'b1, value, mask);
          bench.send_rule(r, 1'b1, value, mask);
        end
        wait_host_idle();
        current_configuration = after;
        start_traffic(MODE_LINE, STYLE_MIXED, 4);
        wait_traffic_done(2000);
      end
    end
  endtask

  task automatic test_host();
    ste_model target;
    ste_model after;
    logic [63:0] value;
    logic [63:0] mask;
    int number;
    int ready_low_cycles;

    power_up(1'b1);
    target = bench.random_configuration(0);
    target.write_profile(0, profile_value(1'b1, 1'b1, 0, 0, 2));
    target.write_profile(1, profile_value(1'b1, 1'b1, 1, 0, 9));
    configure(target);
    start_traffic(MODE_LINE, STYLE_HOT, -1);

    bench.note("host: reads with clear among records, with stalls on both host directions");
    ready_mode = READY_RANDOM;
    host_in_gaps = 1'b1;
    host_activity(150, 60, 1, 2, 30);
    wait_host_idle();
    ready_mode = READY_ALWAYS;
    host_in_gaps = 1'b0;

    bench.note("host: records on one bin 1 to 5 merge slots apart");
    for (int gap = 0; gap < 4; gap++) begin
      fixed_gap = gap;
      start_traffic(MODE_GAP, STYLE_HOT, 100);
      host_activity(6, 50, 1, 10, 40);
      wait_traffic_done(4000);
    end
    start_traffic(MODE_LINE, STYLE_HOT, -1);

    bench.note("host: rule and profile writes among records");
    for (int i = 0; i < 12; i++) begin
      after = current_configuration.copy();
      if (i % 4 == 3) begin
        number = random.range(0, 2);
        after.write_profile(number, bench.random_profile());
        change_setting(after, -1, number);
      end else begin
        number = random.range(0, rules - 1);
        bench.random_rule(value, mask);
        after.write_rule(number, random.chance(80), value, mask);
        change_setting(after, number, -1);
      end
      host_activity(3, 50, 1, 5, 30);
    end
    bench.note($sformatf("host: %0d record slots left idle to keep records near a setting change neutral",
                   neutral_skipped));

    // change settings with the ports idle
    bench.note("host: rule and profile writes between records on idle ports");
    for (int i = 0; i < 8; i++) begin
      after = current_configuration.copy();
      wait_ports_idle();
      settle();
      if (i % 4 == 3) begin
        number = random.range(0, 2);
        after.write_profile(number, bench.random_profile());
        bench.send_profile(number, after.profile_register[number]);
      end else begin
        number = random.range(0, rules - 1);
        bench.random_rule(value, mask);
        after.write_rule(number, 1'b1, value, mask);
        bench.send_rule(number, 1'b1, value, mask);
      end
      void'(bench.send_random_read(511, 1'b0));
      wait_host_idle();
      current_configuration = after;
      start_traffic(MODE_LINE, STYLE_HOT, 40);
      wait_traffic_done(1000);
    end
    start_traffic(MODE_LINE, STYLE_HOT, -1);

    rule_bit_sweep();
    start_traffic(MODE_LINE, STYLE_HOT, -1);

    bench.note("host: back-to-back reads with clear while host_out_ready is held low");
    ready_mode = READY_LOW;
    for (int i = 0; i < 24; i++)
      void'(bench.send_random_read(8, 1'b1));
    ready_low_cycles = 0;
    for (int i = 0; i < 400; i++) begin
      cycles(1);
      if (!sample_in_ready)
        ready_low_cycles++;
    end
    bench.note($sformatf("host: host_in_ready low for %0d of 400 cycles with responses blocked", ready_low_cycles));
    ready_mode = READY_ALWAYS;
    wait_host_idle();

    bench.note("host: bad commands and status reads in order");
    bad_commands_and_status();
    traffic_mode[DN] = MODE_IDLE;
    traffic_mode[UP] = MODE_IDLE;
    quiesce();
    bad_commands_and_status();
    quiesce();
    readback(1);
  endtask

  // --------------------------------------------------------------------------
  // tracker run

  localparam logic [15:0] REQUESTER_A = 16'h0100;
  localparam logic [15:0] REQUESTER_B = 16'h0A21;
  localparam logic [15:0] REQUESTER_C = 16'h3F07;

  // send one record, then leave room
  task automatic step(int direction, record_t record, logic [31:0] timestamp);
    real taken;
    send_directed(direction, bench.timed(record, timestamp), taken);
    #(spacing_ns);
  endtask

  // check the model against worked-out values
  task automatic expect_bin(int tag, int count, logic [31:0] sum, logic [15:0] minimum, logic [15:0] maximum);
    logic [127:0] word;
    settle();
    word = model.counter[0][tag];
    if (word_count(word) != 24'(count) || word_sum(word) != sum || word_min(word) != minimum ||
        word_max(word) != maximum)
      bench.fail($sformatf("bench model: tag %0d bin holds %s, worked out count %0d sum %0d min %0d max %0d", tag,
                     word_text(word), count, sum, minimum, maximum));
  endtask

  // Records whose merge order is free are tried in every order the spacing allows, each on a copy
  // of the model.
  task automatic resolve_custom(int group);
    ste_group held;
    int count;
    int order [4];
    logic allowed;
    ste_model trial;
    ste_model chosen;
    int read_bins [$];
    outcome_t outcome;
    logic [127:0] seen [$];
    int match_count;
    int limit;
    int id_a;
    int id_b;

    held = groups[group];
    count = held.record_ids.size();
    foreach (held.record_ids[i]) begin
      outcome = model.classify(sent[held.record_ids[i]].record, sent[held.record_ids[i]].direction);
      for (int p = 0; p < PROFILES; p++)
        if (outcome.counted[p])
          read_bins.push_back(p * BINS + outcome.bin[p]);
    end
    read_bins = read_bins.unique();
    foreach (read_bins[i]) begin
      logic [127:0] word;
      read_raw(read_bins[i] / BINS, read_bins[i] % BINS, word);
      seen.push_back(word);
    end

    match_count = 0;
    limit = 1;
    for (int i = 2; i <= count; i++)
      limit *= i;
    for (int code = 0; code < 256 && code < 4 ** count; code++) begin
      logic used [4];
      allowed = 1'b1;
      for (int i = 0; i < 4; i++)
        used[i] = 1'b0;
      for (int i = 0; i < count; i++) begin
        order[i] = (code >> (2 * i)) & 3;
        if (order[i] >= count || used[order[i]])
          allowed = 1'b0;
        else
          used[order[i]] = 1'b1;
      end
      if (!allowed)
        continue;

      // skip orders the spacing forbids
      for (int i = 0; i < count; i++)
        for (int j = i + 1; j < count; j++) begin
          id_a = held.record_ids[order[i]];
          id_b = held.record_ids[order[j]];
          if (sent[id_a].direction == sent[id_b].direction && order[i] > order[j])
            allowed = 1'b0;
          if (sent[id_b].last_time + order_window_ns <= sent[id_a].last_time)
            allowed = 1'b0;
        end
      if (!allowed)
        continue;

      trial = model.copy();
      for (int i = 0; i < count; i++)
        void'(trial.apply_record(sent[held.record_ids[order[i]]].record, sent[held.record_ids[order[i]]].direction));
      allowed = 1'b1;
      foreach (read_bins[i])
        if (trial.counter[read_bins[i] / BINS][read_bins[i] % BINS] != seen[i])
          allowed = 1'b0;
      if (allowed) begin
        if (match_count == 0) begin
          chosen = trial;
          bench.note($sformatf("free-order records merged as %0d %0d %0d %0d", order[0], order[1], order[2], order[3]));
        end
        match_count++;
      end
    end
    if (match_count == 0) begin
      bench.fail($sformatf("%0d records of free order match no allowed merge order", count));
      foreach (read_bins[i])
        bench.note($sformatf("  profile %0d bin %0d holds %s, model before them %s", read_bins[i] / BINS, read_bins[i] % BINS,
                       word_text(seen[i]), word_text(model.counter[read_bins[i] / BINS][read_bins[i] % BINS])));
    end else
      model = chosen;
    groups.delete(group);
    open_group[DN] = -1;
    open_group[UP] = -1;
  endtask

  // Make the upstream clock a copy of the downstream one, or let it run free again. Both are low
  // when the copy starts, so that no edge is lost or added.
  real free_period = 8.0;

  task automatic lock_clocks(logic locked);
    wait (!fclk[DN] && !fclk[UP]);
    if (locked) begin
      free_period = fclk_period[UP];
      fclk_period[UP] = fclk_period[DN];
    end else
      fclk_period[UP] = free_period;
    fclk_locked = locked;
  endtask

  // Two records ready at the merge in one cycle go downstream first, so a completion launched with
  // its request matches only when the request came downstream.
  task automatic resolve_tie(int group);
    ste_group held;
    int down;
    int upward;
    ste_model downstream_first;
    ste_model upstream_first;
    outcome_t outcome;
    int read_bins [$];
    logic [127:0] word;
    logic matches_down;
    logic matches_up;

    held = groups[group];
    down = -1;
    upward = -1;
    foreach (held.record_ids[i])
      if (sent[held.record_ids[i]].direction == DN)
        down = held.record_ids[i];
      else
        upward = held.record_ids[i];
    if (held.record_ids.size() != 2 || down < 0 || upward < 0) begin
      bench.fail("bench: a tie needs one record on each port");
      return;
    end
    if (sent[down].last_time != sent[upward].last_time)
      bench.fail($sformatf("bench: tie records taken at %0.3f and %0.3f ns", sent[down].last_time, sent[upward].last_time));

    downstream_first = model.copy();
    void'(downstream_first.apply_record(sent[down].record, DN));
    void'(downstream_first.apply_record(sent[upward].record, UP));
    upstream_first = model.copy();
    void'(upstream_first.apply_record(sent[upward].record, UP));
    void'(upstream_first.apply_record(sent[down].record, DN));

    // read every bin of both records
    foreach (held.record_ids[i]) begin
      outcome = model.classify(sent[held.record_ids[i]].record, sent[held.record_ids[i]].direction);
      for (int p = 0; p < PROFILES; p++)
        if (outcome.counted[p])
          read_bins.push_back(p * BINS + outcome.bin[p]);
    end
    read_bins = read_bins.unique();
    matches_down = 1'b1;
    matches_up = 1'b1;
    foreach (read_bins[i]) begin
      read_raw(read_bins[i] / BINS, read_bins[i] % BINS, word);
      if (downstream_first.counter[read_bins[i] / BINS][read_bins[i] % BINS] != word)
        matches_down = 1'b0;
      if (upstream_first.counter[read_bins[i] / BINS][read_bins[i] % BINS] != word)
        matches_up = 1'b0;
    end
    if (matches_down && matches_up)
      bench.fail("bench: the two orders of a tie give the same counters");
    else if (matches_down)
      bench.note($sformatf("tracker: tie of a request on port %0d and its completion merged downstream first",
                           is_completion(sent[down].record.dw0) ? UP : DN));
    else if (matches_up)
      bench.fail("tracker: of two records ready in one cycle the upstream one was merged first");
    else
      bench.fail("tracker: two records ready in one cycle give counters of neither order");
    model = matches_up ? upstream_first : downstream_first;
    groups.delete(group);
    open_group[DN] = -1;
    open_group[UP] = -1;
  endtask

  task automatic tracker_directed();
    logic [31:0] base;
    real taken;
    real gap;
    int group;
    int id;
    int kept;
    record_t request;
    logic [15:0] requester;
    logic [31:0] address;
    logic [31:0] filler;

    base = random.next();

    // send request and completion back to back
    for (int offset = 0; offset < 3; offset++) begin
      bench.note($sformatf("tracker: request and completion arriving %0d cycles apart", offset));
      settle();
      group = bench.new_group(GROUP_CUSTOM, DN);
      open_group[DN] = group;
      open_group[UP] = group;
      hold_all_records = 1'b1;
      void'(bench.queue_record(DN, bench.timed(bench.read_request(REQUESTER_A, 200 + offset, 1), base)));
      bench.queue_idle(UP, offset);
      id = bench.queue_record(UP, bench.timed(bench.plain_completion(REQUESTER_A, 200 + offset), base + 32'd100));
      wait_record_taken(UP, id);
      #(spacing_ns);
      send_directed(UP, bench.timed(bench.plain_completion(REQUESTER_A, 200 + offset), base + 32'd300), taken);
      hold_all_records = 1'b0;
      settle();
      resolve_custom(group);
    end

    // launch a request and its completion in one cycle on locked clocks
    bench.note("tracker: request and completion ready at the merge in one cycle, forwarded clocks locked");
    lock_clocks(1'b1);
    for (int i = 0; i < 4; i++) begin
      settle();
      group = bench.new_group(GROUP_CUSTOM, DN);
      open_group[DN] = group;
      open_group[UP] = group;
      hold_all_records = 1'b1;
      @(posedge fclk[DN]);
      #(0.5);
      id = bench.queue_record(i % 2, bench.timed(bench.read_request(REQUESTER_A, 210 + i, 1), base));
      void'(bench.queue_record(1 - i % 2, bench.timed(bench.plain_completion(REQUESTER_A, 210 + i), base + 32'd100)));
      wait_record_taken(i % 2, id);
      wait_record_taken(1 - i % 2, id + 1);
      hold_all_records = 1'b0;
      settle();
      resolve_tie(group);
    end
    lock_clocks(1'b0);

    // send spaced pairs
    bench.note("tracker: request then completion, 32 to 64 ns apart, both directions");
    for (int i = 0; i < 6; i++) begin
      gap = (i % 3 == 0) ? 32.0 : (i % 3 == 1) ? 40.0 : 64.0;
      send_directed(i % 2, bench.timed(bench.read_request(REQUESTER_B, 128 + i, 2), base + 32'(i)), taken);
      #(taken + gap - 2.0 * fclk_period[1 - i % 2] - $realtime);
      send_directed(1 - i % 2, bench.timed(bench.data_completion(REQUESTER_B, 128 + i, 2, 8, 0), base + 32'(1000 * i + 77)), taken);
      #(spacing_ns);
      expect_bin(128 + i, 2, 32'(1000 * i + 77 - i), 16'(1000 * i + 77 - i), 16'(1000 * i + 77 - i));
    end

    // send split completions
    bench.note("tracker: split completions");
    step(DN, bench.read_request(REQUESTER_B, 140, 16), base);
    step(UP, bench.data_completion(REQUESTER_B, 140, 4, 64, 0), base + 32'd1000);
    step(UP, bench.data_completion(REQUESTER_B, 140, 4, 48, 0), base + 32'd2000);
    step(UP, bench.data_completion(REQUESTER_B, 140, 4, 32, 0), base + 32'd3000);
    step(UP, bench.data_completion(REQUESTER_B, 140, 4, 16, 0), base + 32'd4000);
    step(UP, bench.data_completion(REQUESTER_B, 140, 4, 16, 0), base + 32'd5000);
    expect_bin(140, 6, 32'd10000, 16'd1000, 16'd4000);
    step(DN, bench.read_request(REQUESTER_B, 141, 1), base);
    step(UP, bench.data_completion(REQUESTER_B, 141, 1, 3, 2), base + 32'd10);
    step(UP, bench.data_completion(REQUESTER_B, 141, 1, 2, 2), base + 32'd20);
    step(UP, bench.data_completion(REQUESTER_B, 141, 1, 2, 2), base + 32'd30);
    expect_bin(141, 4, 32'd30, 16'd10, 16'd20);
    step(UP, bench.read_request(REQUESTER_C, 142, 0), base);
    step(DN, bench.data_completion(REQUESTER_C, 142, 0, 0, 1), base + 32'd40);
    step(DN, bench.data_completion(REQUESTER_C, 142, 0, 0, 0), base + 32'd50);
    step(DN, bench.data_completion(REQUESTER_C, 142, 0, 0, 0), base + 32'd60);
    expect_bin(142, 4, 32'd90, 16'd40, 16'd50);
    step(DN, bench.read_request(REQUESTER_C, 143, 8), base);
    step(UP, bench.plain_completion(REQUESTER_C, 143), base + 32'd7);
    step(UP, bench.data_completion(REQUESTER_C, 143, 8, 32, 0), base + 32'd9);
    expect_bin(143, 3, 32'd7, 16'd7, 16'd7);

    // lose a request to a port reset
    bench.note("tracker: a request lost to a port reset, its tag reused");
    step(DN, bench.read_request(REQUESTER_A, 150, 1), base);
    step(UP, bench.data_completion(REQUESTER_A, 150, 1, 4, 0), base + 32'd111);
    settle();
    send_directed_exact(DN, bench.timed(bench.read_request(REQUESTER_A, 150, 1), base + 32'd500), taken);
    #(0.5);
    port_reset_assert(DN);
    #(48.0);
    port_reset_release(DN);
    #(64.0 + lag_ns);
    settle();
    resolve_groups(kept);
    if (kept != 0)
      bench.fail("a request whose port was reset 0.5 ns after its last beat was still merged");
    step(UP, bench.data_completion(REQUESTER_A, 150, 1, 4, 0), base + 32'd900);
    step(DN, bench.read_request(REQUESTER_A, 150, 1), base + 32'd1000);
    step(UP, bench.data_completion(REQUESTER_A, 150, 1, 4, 0), base + 32'd1333);
    expect_bin(150, 5, 32'd444, 16'd111, 16'd333);

    // reuse a tag
    bench.note("tracker: tag reuse and requester mismatch");
    step(DN, bench.read_request(REQUESTER_A, 151, 1), base);
    step(DN, bench.read_request(REQUESTER_B, 151, 1), base + 32'd50);
    step(UP, bench.data_completion(REQUESTER_A, 151, 1, 4, 0), base + 32'd90);
    step(UP, bench.data_completion(REQUESTER_B, 151, 1, 4, 0), base + 32'd100);
    expect_bin(151, 4, 32'd50, 16'd50, 16'd50);
    step(UP, bench.read_request(REQUESTER_C, 152, 1), base);
    step(DN, bench.data_completion(REQUESTER_B, 152, 1, 4, 0), base + 32'd10);
    step(UP, bench.data_completion(REQUESTER_C, 152, 1, 4, 0), base + 32'd20);
    step(DN, bench.data_completion(REQUESTER_C, 152, 1, 4, 0), base + 32'd30);
    expect_bin(152, 4, 32'd30, 16'd30, 16'd30);

    // clamp latency and saturate the sum
    bench.note("tracker: latency above 65535 and latency sum saturation");
    step(DN, bench.read_request(REQUESTER_B, 160, 1), base);
    step(UP, bench.data_completion(REQUESTER_B, 160, 1, 4, 0), base + 32'd100000);
    expect_bin(160, 2, 32'd100000, 16'hFFFF, 16'hFFFF);
    step(DN, bench.read_request(REQUESTER_B, 161, 1), base);
    step(UP, bench.data_completion(REQUESTER_B, 161, 1, 4, 0), base + 32'd65535);
    step(DN, bench.read_request(REQUESTER_B, 161, 1), base);
    step(UP, bench.data_completion(REQUESTER_B, 161, 1, 4, 0), base + 32'd65536);
    step(DN, bench.read_request(REQUESTER_B, 161, 1), base);
    step(UP, bench.data_completion(REQUESTER_B, 161, 1, 4, 0), base + 32'd65534);
    expect_bin(161, 6, 32'd196605, 16'd65534, 16'd65535);
    step(DN, bench.read_request(REQUESTER_C, 170, 2), base);
    step(UP, bench.data_completion(REQUESTER_C, 170, 1, 8, 0), base + 32'h8000_0005);
    step(UP, bench.data_completion(REQUESTER_C, 170, 1, 4, 0), base + 32'h8000_0009);
    expect_bin(170, 3, 32'hFFFF_FFFF, 16'hFFFF, 16'hFFFF);
    step(DN, bench.read_request(REQUESTER_C, 170, 1), base);
    step(UP, bench.data_completion(REQUESTER_C, 170, 1, 4, 0), base + 32'd3);
    expect_bin(170, 5, 32'hFFFF_FFFF, 16'd3, 16'hFFFF);

    // restart min and max with a clear
    void'(bench.send_read(0, 170, 1'b1));
    wait_host_idle();
    step(DN, bench.read_request(REQUESTER_C, 170, 1), base);
    step(UP, bench.data_completion(REQUESTER_C, 170, 1, 4, 0), base + 32'd1200);
    expect_bin(170, 2, 32'd1200, 16'd1200, 16'd1200);

    // wrap the timestamp
    step(DN, bench.read_request(REQUESTER_A, 171, 1), 32'hFFFF_FF00);
    step(UP, bench.data_completion(REQUESTER_A, 171, 1, 4, 0), 32'h0000_0100);
    expect_bin(171, 2, 32'h200, 16'h200, 16'h200);

    // complete from the request's own direction
    step(DN, bench.read_request(REQUESTER_A, 172, 1), base);
    step(DN, bench.data_completion(REQUESTER_A, 172, 1, 4, 0), base + 32'd5);
    step(UP, bench.data_completion(REQUESTER_A, 172, 1, 4, 0), base + 32'd8);
    expect_bin(172, 3, 32'd8, 16'd8, 16'd8);

    // open an entry with each request kind
    bench.note("tracker: request kinds");
    for (int kind = 0; kind < 14; kind++) begin
      requester = REQUESTER_B + 16'(kind);
      address = random.next();
      filler = random.next();
      case (kind)
        0: request = make_memory(1'b0, 1'b1, 1'b0, 3'd0, 10'd4, requester, 8'd180, address, filler);
        1: request = make_memory(1'b0, 1'b0, 1'b1, 3'd0, 10'd1, requester, 8'd181, address, filler);
        2: request = make_io(1'b0, requester, 8'd182, address, filler);
        3: request = make_io(1'b1, requester, 8'd183, address, filler);
        4: request = make_configuration(1'b0, 1'b0, requester, 8'd184, 16'h0800, 10'd4, filler);
        5: request = make_configuration(1'b1, 1'b0, requester, 8'd185, 16'h0800, 10'd4, filler);
        6: request = make_configuration(1'b0, 1'b1, requester, 8'd186, 16'h0900, 10'd4, filler);
        7: request = make_configuration(1'b1, 1'b1, requester, 8'd187, 16'h0900, 10'd4, filler);
        8: request = make_atomic(0, 1'b0, 3'd0, 10'd1, requester, 8'd188, address, filler);
        9: request = make_atomic(1, 1'b1, 3'd0, 10'd2, requester, 8'd189, address, filler);
        10: request = make_atomic(2, 1'b0, 3'd0, 10'd2, requester, 8'd190, address, filler);
        11: request = make_memory(1'b1, 1'b0, 1'b0, 3'd0, 10'd1, requester, 8'd191, address, filler);
        12: request = make_message(1'b0, 3'd0, 3'd0, 10'd0, requester, 8'd192, 8'h7F, filler);
        default: request = make_message(1'b1, 3'd2, 3'd0, 10'd1, requester, 8'd193, 8'h7E, filler);
      endcase
      step(kind % 2, request, base);
      step(1 - kind % 2, make_completion(1'b1, kind == 1, 3'd0, 10'd1, 16'h0800, 12'd4, requester, 8'(180 + kind),
                                         7'd0, random.next()), base + 32'(10 + kind));
      expect_bin(180 + kind, 2, (kind < 11) ? 32'(10 + kind) : 32'd0, (kind < 11) ? 16'(10 + kind) : 16'hFFFF,
                 (kind < 11) ? 16'(10 + kind) : 16'd0);
    end
  endtask

  task automatic test_tracker(int per_port);
    ste_model target;
    logic [63:0] value;
    logic [63:0] mask;
    int bin;
    logic clear;
    power_up(1'b0);
    target = new(rules);
    for (int r = 0; r < rules - 1; r++)
      if (random.chance(30)) begin
        bench.random_rule(value, mask);
        target.write_rule(r, 1'b1, value, mask);
      end
    target.write_rule(rules - 1, 1'b1, random.next64(), 64'd0);
    target.write_profile(0, profile_value(1'b1, 1'b1, 2, 0, 0));
    target.write_profile(1, profile_value(1'b1, 1'b1, 0, 7, 0));
    target.write_profile(2, profile_value(1'b1, 1'b0, 4, 0, 0));
    configure(target);

    tracker_directed();

    bench.note("tracker: random requests and completions at line rate, reads with clear of tag bins");
    tag_limit = 127;
    completion_percent = 40;
    start_traffic(MODE_LINE, STYLE_MIXED, per_port);
    while (records_left[DN] > 0 || records_left[UP] > 0) begin
      bin = random.range(0, 127);
      clear = random.chance(50);
      void'(bench.send_read(0, bin, clear));
      cycles(random.range(50, 200));
    end
    quiesce();
    readback(0);
  endtask

  // --------------------------------------------------------------------------
  // overflow run

  task automatic test_overflow(int per_port);
    ste_model target;
    int flood [2];
    logic [127:0] word;
    logic kept [2][2560];
    logic [39:0] dwords;
    int tags [$];
    int direction;
    int sequence_number;
    int kept_count [2];
    record_t record;
    int burst;
    logic [63:0] value;
    logic [63:0] mask;

    power_up(1'b0);
    target = new(rules);
    target.write_rule(0, 1'b1, 64'd1 << 43, 64'd1 << 43);
    target.write_rule(1, 1'b1, random.next64(), 64'd0);
    target.write_profile(0, profile_value(1'b1, 1'b1, 0, 0, 0));
    target.write_profile(1, profile_value(1'b1, 1'b0, 2, 1, 0));
    target.write_profile(2, profile_value(1'b1, 1'b0, 6, 0, 0));
    configure(target, 1'b0);

    // Each record's tag and length encode its place in its port's sequence, so that profile 1
    // tells which records were kept.
    bench.note($sformatf("overflow: %0d records per port at full rate, host commands taking merge slots", per_port));
    flood[DN] = bench.new_group(GROUP_FLOOD, DN);
    flood[UP] = bench.new_group(GROUP_FLOOD, UP);
    open_group[DN] = flood[DN];
    open_group[UP] = flood[UP];
    hold_all_records = 1'b1;
    merge_drops_allowed = 1'b1;
    start_traffic(MODE_FULL, STYLE_FLOOD, per_port);
    burst = 0;
    while (records_left[DN] > 0 || records_left[UP] > 0) begin
      void'(bench.send_read(2, 3, 1'b0));
      value = random.next64();
      mask = random.next64();
      bench.send_rule(5, 1'b0, value, mask);
      if (random.chance(30))
        void'(bench.send_status(random.range(0, 7), CHECK_RAW));
      cycles(random.range(4, 16));
      burst++;

      // send upstream in bursts
      if (records_left[UP] >= 0 && records_left[UP] < per_port / 2)
        traffic_mode[UP] = (burst % 20 < 15) ? MODE_FULL : MODE_IDLE;
      if (records_left[UP] == 0)
        traffic_mode[UP] = MODE_IDLE;
    end
    hold_all_records = 1'b0;
    quiesce();
    merge_drops_allowed = 1'b0;

    // decode the kept records
    for (int b = 0; b < BINS; b++)
      tags.push_back(bench.send_read(1, b, 1'b0, CHECK_RAW));
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 2560; s++)
        kept[p][s] = 1'b0;
    for (int b = 0; b < BINS; b++) begin
      wait_raw_word(tags[b], word);
      direction = (b < 256) ? UP : DN;
      dwords = word_bytes(word) >> 2;
      if (word_bytes(word)[1:0] != 2'd0 || dwords >= 40'd1024 || $countones(dwords) != int'(word_count(word)) ||
          word[63:0] != CLEARED_WORD[63:0])
        bench.fail($sformatf("overflow: tag bin %0d holds %s, which no set of records gives", b, word_text(word)));
      for (int m = 0; m < 10; m++)
        if (dwords[m])
          kept[direction][m * 256 + b % 256] = 1'b1;
    end

    // apply kept records, count the rest
    for (int p = 0; p < 2; p++) begin
      kept_count[p] = 0;
      foreach (groups[flood[p]].record_ids[i]) begin
        record = sent[groups[flood[p]].record_ids[i]].record;
        sequence_number = $clog2(int'(record.dw0[9:0])) * 256 + record.dw1[15:8];
        if (kept[p][sequence_number]) begin
          bench.take_into_model(p, record, sent[groups[flood[p]].record_ids[i]].last_time, 1'b1);
          kept[p][sequence_number] = 1'b0;
          kept_count[p]++;
        end else
          model.count_overflow(p);
      end
      for (int s = 0; s < 2560; s++)
        if (kept[p][s])
          bench.fail($sformatf("overflow: port %0d record %0d counted but never sent", p, s));
      bench.note($sformatf("overflow: port %0d offered %0d, kept %0d, dropped %0d", p,
                     groups[flood[p]].record_ids.size(), kept_count[p], model.overflow[p]));
    end
    for (int p = 0; p < 2; p++)
      if (model.overflow[p] == 0)
        bench.fail($sformatf("overflow: port %0d dropped no record, so its overflow count was not tested", p));
    groups.delete();
    open_group[DN] = -1;
    open_group[UP] = -1;
    readback(0);
  endtask

  // --------------------------------------------------------------------------
  // malformed run

  int stream_open = -1;
  logic [63:0] stream_first = 64'd0;

  task automatic test_malformed();
    ste_model target;
    record_t first;
    record_t second;
    record_t half;
    int other;
    power_up(1'b0);
    target = bench.random_configuration(0);
    configure(target);

    for (int p = 0; p < 2; p++) begin
      other = 1 - p;
      traffic_style[other] = STYLE_POSTED;
      records_left[other] = -1;
      traffic_mode[other] = MODE_LINE;
      traffic_mode[p] = MODE_IDLE;
      while (bench.slot_count(p) > 0)
        cycles(1);
      stream_open = -1;

      bench.note($sformatf("malformed: port %0d, last beats without a first beat", p));
      for (int i = 0; i < 3; i++) begin
        bench.stream_beat(p, 1'b1, random.next64());
        bench.queue_idle(p, i);
      end

      bench.note($sformatf("malformed: port %0d, first beats abandoned before a complete record", p));
      for (int i = 0; i < 6; i++) begin
        first = bench.random_posted(p);
        first.timestamp = random.next();
        second = bench.random_posted(p);
        second.timestamp = random.next();
        bench.stream_beat(p, 1'b0, {first.dw0, first.dw1});
        bench.queue_idle(p, i % 3);
        bench.stream_beat(p, 1'b0, {second.dw0, second.dw1});
        bench.queue_idle(p, i / 3);
        bench.stream_beat(p, 1'b1, {second.dw2, second.timestamp});
      end

      bench.note($sformatf("malformed: port %0d, an extra last beat and valid low inside records", p));
      for (int i = 0; i < 4; i++) begin
        first = bench.random_posted(p);
        first.timestamp = random.next();
        bench.stream_beat(p, 1'b0, {first.dw0, first.dw1});
        bench.queue_idle(p, 2 * i);
        bench.stream_beat(p, 1'b1, {first.dw2, first.timestamp});
        bench.stream_beat(p, 1'b1, random.next64());
      end

      bench.note($sformatf("malformed: port %0d, random beats from halves of records", p));
      for (int i = 0; i < 300; i++) begin
        half = bench.random_posted(p);
        half.timestamp = random.next();
        if (random.chance(50))
          bench.stream_beat(p, 1'b0, {half.dw0, half.dw1});
        else
          bench.stream_beat(p, 1'b1, {half.dw2, half.timestamp});
        if (random.chance(20))
          bench.queue_idle(p, random.range(1, 3));
      end
      while (bench.slot_count(p) > 0) begin
        void'(bench.send_status(STATUS_DN_MALFORMED + p));
        cycles(random.range(5, 30));
      end

      bench.note($sformatf("malformed: port %0d, a burst of 400 last beats", p));
      for (int i = 0; i < 400; i++)
        bench.stream_beat(p, 1'b1, random.next64());
      while (bench.slot_count(p) > 0) begin
        void'(bench.send_status(STATUS_DN_MALFORMED + p));
        cycles(random.range(3, 12));
      end
      cycles(20);
      void'(bench.send_status(STATUS_DN_MALFORMED + p));
      quiesce();
      check_status();
    end
    // drop a last beat that is the first beat after a port reset, without a count
    for (int p = 0; p < 2; p++) begin
      bench.note($sformatf("malformed: port %0d, a last beat first after a port reset", p));
      port_reset_assert(p);
      #(48.0);
      port_reset_release(p);
      #(64.0 + 2.0 * fclk_period[p]);
      bench.stream_beat(p, 1'b1, random.next64());
      bench.queue_idle(p, 4);
      quiesce();
      check_status();
    end
    start_traffic(MODE_LINE, STYLE_POSTED, 300);
    wait_traffic_done(3000);
    quiesce();
    readback(0);
  endtask

  // --------------------------------------------------------------------------
  // The functions sit in a class so that Verilator compiles each of them once instead of
  // inlining it at every call.

  class ste_bench;

    // errors and the verdict
    function void fail(string message);
      error_count++;
      if (error_count <= 40)
        $display("[%0.3f ns] ERROR %s", $realtime, message);
      if (error_count == 40)
        $display("[%0.3f ns] further errors are counted but not printed", $realtime);
    endfunction

    function void note(string message);
      $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    function int slot_count(int direction);
      return (direction == DN) ? slots_dn.size() : slots_up.size();
    endfunction

    function void push_slot(int direction, slot_t slot);
      if (direction == DN)
        slots_dn.push_back(slot);
      else
        slots_up.push_back(slot);
    endfunction

    function slot_t pop_slot(int direction);
      if (direction == DN)
        return slots_dn.pop_front();
      return slots_up.pop_front();
    endfunction

    function slot_t idle_slot();
      slot_t slot;
      slot.valid = 1'b0;
      slot.last = 1'b0;
      slot.data = 64'd0;
      slot.record_id = -1;
      slot.first = 1'b0;
      slot.not_before = 0.0;
      return slot;
    endfunction

    function slot_t beat_slot(logic last, logic [63:0] data, int record_id, logic first);
      slot_t slot;
      slot.valid = 1'b1;
      slot.last = last;
      slot.data = data;
      slot.record_id = record_id;
      slot.first = first;
      slot.not_before = 0.0;
      return slot;
    endfunction

    function int new_record(int direction, record_t record);
      sent_t entry;
      entry.record = record;
      entry.direction = direction;
      entry.first_pin = 0.0;
      entry.first_time = 0.0;
      entry.last_time = 0.0;
      entry.last_pin = 0.0;
      entry.first_state = LIVE;
      entry.held = hold_all_records;
      entry.group = -1;
      sent[next_record_id] = entry;
      next_record_id++;
      return next_record_id - 1;
    endfunction

    // queue both beats of a record
    function int queue_record(int direction, record_t record, int gap = 0);
      int id;
      id = new_record(direction, record);
      push_slot(direction, beat_slot(1'b0, {record.dw0, record.dw1}, id, 1'b1));
      for (int i = 0; i < gap; i++)
        push_slot(direction, idle_slot());
      push_slot(direction, beat_slot(1'b1, {record.dw2, record.timestamp}, id, 1'b0));
      return id;
    endfunction

    function void queue_idle(int direction, int cycles);
      for (int i = 0; i < cycles; i++)
        push_slot(direction, idle_slot());
    endfunction

    function void add_episode(int direction, episode_t episode);
      if (direction == DN) begin
        episodes_dn.push_back(episode);
        if (episodes_dn.size() > 8)
          void'(episodes_dn.pop_front());
      end else begin
        episodes_up.push_back(episode);
        if (episodes_up.size() > 8)
          void'(episodes_up.pop_front());
      end
    endfunction

    function void release_episodes(int direction, real release_time, real live_time, logic core);
      if (direction == DN) begin
        foreach (episodes_dn[i])
          if (episodes_dn[i].core == core && episodes_dn[i].release_time == NEVER) begin
            episodes_dn[i].release_time = release_time;
            episodes_dn[i].live_time = live_time;
          end
      end else begin
        foreach (episodes_up[i])
          if (episodes_up[i].core == core && episodes_up[i].release_time == NEVER) begin
            episodes_up[i].release_time = release_time;
            episodes_up[i].live_time = live_time;
          end
      end
    endfunction

    // A beat is dead when taken during a reset, and grey when taken after it but on the pins
    // before recovery ended.
    function int beat_state(int direction, real pin_time, real capture_time);
      int state;
      episode_t episode;
      int size;
      state = LIVE;
      size = (direction == DN) ? episodes_dn.size() : episodes_up.size();
      for (int i = 0; i < size; i++) begin
        episode = (direction == DN) ? episodes_dn[i] : episodes_up[i];
        if (capture_time >= episode.assert_time && capture_time < episode.release_time)
          return DEAD;
        if (capture_time >= episode.release_time && pin_time < episode.live_time)
          state = GREY;
      end
      return state;
    endfunction

    function int new_group(int kind, int direction);
      ste_group group;
      group = new();
      group.kind = kind;
      group.direction = direction;
      group.walk_end = NEVER;
      group.assert_time = NEVER;
      groups.push_back(group);
      return groups.size() - 1;
    endfunction

    function void count_malformed_time(int direction, real time_ns);
      if (direction == DN)
        malformed_times_dn.push_back(time_ns);
      else
        malformed_times_up.push_back(time_ns);
    endfunction

    function real malformed_time(int direction, int index);
      if (direction == DN)
        return (index < malformed_times_dn.size()) ? malformed_times_dn[index] : -1.0;
      return (index < malformed_times_up.size()) ? malformed_times_up[index] : -1.0;
    endfunction

    function logic [31:0] malformed_before(int direction, real time_ns);
      logic [31:0] count;
      count = 0;
      if (direction == DN) begin
        foreach (malformed_times_dn[i])
          if (malformed_times_dn[i] < time_ns)
            count++;
      end else begin
        foreach (malformed_times_up[i])
          if (malformed_times_up[i] < time_ns)
            count++;
      end
      return count;
    endfunction

    function void record_complete(int direction, int id, real capture_time);
      event_t entry;
      sent[id].last_time = capture_time;
      last_offer_time[direction] = capture_time;
      if (sent[id].held) begin
        if (open_group[direction] < 0)
          fail("bench: held record without a group");
        else begin
          sent[id].group = open_group[direction];
          groups[open_group[direction]].record_ids.push_back(id);
        end
        return;
      end
      entry = '{default: 0};
      entry.kind = EVENT_RECORD;
      entry.key = capture_time;
      entry.direction = direction;
      entry.record = sent[id].record;
      entry.record_id = id;
      events.push_back(entry);
    endfunction

    function void beat_taken(int direction, slot_t slot, real pin_time, real capture_time);
      int state;
      int first_state;
      logic complete;
      record_t assembled;
      logic [31:0] malformed_before_beat;
      int group;

      if (!slot.valid || model == null)
        return;
      if (slot.last && slot.record_id >= 0) begin
        last_beat_id[direction] = slot.record_id;
        last_beat_time[direction] = capture_time;
        sent[slot.record_id].last_pin = pin_time;
      end
      if (slot.last && slot.record_id < 0)
        last_lone_time[direction] = capture_time;
      if (slot.first && slot.record_id >= 0)
        last_first_time[direction] = capture_time;
      state = beat_state(direction, pin_time, capture_time);
      if (slot.record_id >= 0 && slot.first) begin
        sent[slot.record_id].first_pin = pin_time;
        sent[slot.record_id].first_time = capture_time;
        sent[slot.record_id].first_state = state;
        if (first_offer_time[direction] == NEVER)
          first_offer_time[direction] = capture_time;
      end
      first_state = (slot.record_id >= 0) ? sent[slot.record_id].first_state : state;

      if (state == LIVE && first_state == LIVE) begin
        malformed_before_beat = model.malformed[direction];
        complete = model.beat(direction, slot.last, slot.data, assembled);
        if (model.malformed[direction] != malformed_before_beat)
          count_malformed_time(direction, capture_time);
        if (complete) begin
          note_arrival(direction, assembled, 1'b0);
          if (slot.record_id < 0)
            fail("bench: a record completed from a lone beat");
          else if (assembled != sent[slot.record_id].record)
            fail("bench: assembled record differs from the record sent");
          else
            record_complete(direction, slot.record_id, capture_time);
        end
        return;
      end

      // hold records opened during recovery
      if (first_state == GREY && state != DEAD && slot.last && slot.record_id >= 0) begin
        group = open_group[direction];
        if (group < 0)
          fail("bench: grey record without a reset group");
        else begin
          sent[slot.record_id].last_time = capture_time;
          sent[slot.record_id].group = group;
          groups[group].record_ids.push_back(slot.record_id);
        end
        note_arrival(direction, sent[slot.record_id].record, 1'b1);
      end
    endfunction

    function void bin_add(int profile, int bin, int direction, real time_ns, increment_t increment);
      add_t entry;
      int index;
      index = profile * BINS + bin;
      touched_bins[index] = 1'b1;
      if (bin_outstanding[index] == 0) begin
        model.add(profile, bin, increment);
        return;
      end
      entry.time_ns = time_ns;
      entry.direction = direction;
      entry.increment = increment;
      if (!pending_adds.exists(index))
        pending_adds[index] = {};
      pending_adds[index].push_back(entry);
    endfunction

    function void fold_pending(int index);
      add_t list[$];
      if (!pending_adds.exists(index))
        return;
      list = pending_adds[index];
      foreach (list[i])
        model.add(index / BINS, index % BINS, list[i].increment);
      pending_adds.delete(index);
    endfunction

    function void take_into_model(int direction, record_t record, real capture_time, logic count_status);
      outcome_t outcome;
      int bin;
      outcome = model.take_record(record, direction, count_status);
      records_committed++;
      if (outcome.latency_valid)
        latency_records++;

      // guard tracker order across ports
      if (outcome.request || outcome.completion) begin
        if (outcome.request) begin
          if (capture_time - commit_completion_time[outcome.entry] < order_window_ns &&
              commit_completion_time[outcome.entry] - capture_time < order_window_ns)
            fail($sformatf("bench: request on entry %0d within the free merge window of a completion", outcome.entry));
          commit_request_time[outcome.entry] = capture_time;
        end else begin
          if (capture_time - commit_request_time[outcome.entry] < order_window_ns &&
              commit_request_time[outcome.entry] - capture_time < order_window_ns)
            fail($sformatf("bench: completion on entry %0d within the free merge window of a request", outcome.entry));
          commit_completion_time[outcome.entry] = capture_time;
        end
      end

      for (int p = 0; p < PROFILES; p++)
        if (outcome.counted[p])
          bin_add(p, outcome.bin[p], direction, capture_time, model.increment_of(outcome));

      // count records whose bin one of the three records ahead updated, which the update units forward
      for (int p = 0; p < PROFILES; p++) begin
        bin = outcome.counted[p] ? int'(outcome.bin[p]) : -1;
        if (bin >= 0 && (bin == recent_bins[p][0] || bin == recent_bins[p][1] || bin == recent_bins[p][2]))
          forwarded_records[p]++;
        recent_bins[p][2] = recent_bins[p][1];
        recent_bins[p][1] = recent_bins[p][0];
        recent_bins[p][0] = bin;
      end
    endfunction

    // The response holds a prefix of each port's pending records. The count tells how many, and
    // the whole word must then match.
    function void resolve_read(event_t entry);
      int index;
      add_t list[$];
      add_t down[$];
      add_t upward[$];
      logic [127:0] base;
      logic [127:0] candidate;
      int need;
      logic found;
      int taken_down;
      int taken_up;
      string text;

      index = entry.profile * BINS + entry.bin;
      base = model.counter[entry.profile][entry.bin];
      if (pending_adds.exists(index))
        list = pending_adds[index];
      foreach (list[i])
        if (list[i].direction == DN)
          down.push_back(list[i]);
        else
          upward.push_back(list[i]);

      need = int'(word_count(entry.word)) - int'(word_count(base));
      found = 1'b0;
      taken_down = 0;
      taken_up = 0;
      for (int i = 0; i <= down.size() && !found; i++) begin
        int j;
        logic consistent;
        j = need - i;
        if (j < 0 || j > upward.size())
          continue;
        consistent = 1'b1;

        // keep records older than the lag before
        if (i < down.size() && down[i].time_ns < entry.issue_time - lag_ns)
          consistent = 1'b0;
        if (j < upward.size() && upward[j].time_ns < entry.issue_time - lag_ns)
          consistent = 1'b0;

        // respect the response and the free window
        if (i > 0 && down[i - 1].time_ns >= entry.key)
          consistent = 1'b0;
        if (j > 0 && upward[j - 1].time_ns >= entry.key)
          consistent = 1'b0;
        if (i > 0 && j < upward.size() && upward[j].time_ns + order_window_ns <= down[i - 1].time_ns)
          consistent = 1'b0;
        if (j > 0 && i < down.size() && down[i].time_ns + order_window_ns <= upward[j - 1].time_ns)
          consistent = 1'b0;
        if (!consistent)
          continue;

        candidate = base;
        for (int k = 0; k < i; k++)
          candidate = word_add(candidate, down[k].increment);
        for (int k = 0; k < j; k++)
          candidate = word_add(candidate, upward[k].increment);
        if (candidate == entry.word) begin
          found = 1'b1;
          taken_down = i;
          taken_up = j;
        end
      end

      reads_resolved++;
      if (down.size() + upward.size() > 0)
        reads_split++;

      if (!found) begin
        text = $sformatf("counter read profile %0d bin %0d clear %0d issued at %0.1f ns: seen %s, held %s with %0d pending",
                         entry.profile, entry.bin, entry.clear, entry.issue_time, word_text(entry.word),
                         word_text(base), down.size() + upward.size());
        if (down.size() + upward.size() == 0)
          text = $sformatf("counter read profile %0d bin %0d clear %0d issued at %0.1f ns: seen %s, expected %s",
                           entry.profile, entry.bin, entry.clear, entry.issue_time, word_text(entry.word),
                           word_text(base));
        fail(text);
        // resynchronize to the block
        taken_down = 0;
        taken_up = 0;
        model.counter[entry.profile][entry.bin] = entry.word;
      end else begin
        model.counter[entry.profile][entry.bin] = entry.word;
      end

      if (entry.profile < PROFILES)
        readback_count[entry.profile] = readback_count[entry.profile] + {40'd0, word_count(entry.word)};

      // keep later records pending
      list.delete();
      for (int k = taken_down; k < down.size(); k++)
        list.push_back(down[k]);
      for (int k = taken_up; k < upward.size(); k++)
        list.push_back(upward[k]);
      pending_adds[index] = list;

      if (entry.clear)
        model.counter[entry.profile][entry.bin] = CLEARED_WORD;
      if (bin_outstanding[index] > 0)
        bin_outstanding[index]--;
      if (bin_outstanding[index] == 0)
        fold_pending(index);
    endfunction

    function void resolve_status(event_t entry);
      logic [63:0] value;
      logic [31:0] high_records;
      logic [31:0] low_malformed;
      logic [31:0] high_malformed;
      int direction;
      int number;

      value = entry.status_value;
      number = entry.status_register;
      raw_status[entry.tag] = value;

      // check the revision on raw reads too
      if (number == STATUS_IDENTITY) begin
        identity_reads++;
        if (value[15:8] !== REVISION)
          fail($sformatf("identity register %016h: revision %02h, expected %02h", value, value[15:8], REVISION));
      end
      if (entry.check == CHECK_RAW)
        return;

      if (value[63:32] != 32'd0)
        fail($sformatf("status register %0d: bits 63:32 are %08h", number, value[63:32]));
      case (number)
        STATUS_DN_RECORDS, STATUS_UP_RECORDS: begin
          direction = number;
          high_records = model.records[direction];
          if (entry.reset_count != port_reset_count[direction]) begin
          end else if (value[31:0] < entry.low_records || value[31:0] > high_records)
            fail($sformatf("status register %0d: %0d records, expected %0d to %0d", number, value[31:0],
                           entry.low_records, high_records));
        end
        STATUS_DN_OVERFLOW, STATUS_UP_OVERFLOW: begin
          direction = number - STATUS_DN_OVERFLOW;
          if (entry.reset_count == port_reset_count[direction] && value[31:0] != model.overflow[direction])
            fail($sformatf("status register %0d: %0d overflows, expected %0d", number, value[31:0],
                           model.overflow[direction]));
        end
        STATUS_DN_MALFORMED, STATUS_UP_MALFORMED: begin
          direction = number - STATUS_DN_MALFORMED;
          // A malformed beat is counted one or two port clock edges after it is taken, and the count
        // reaches the register at most 4 core cycles later.
        low_malformed = malformed_before(direction, entry.issue_time - 2.0 * fclk_period[direction] -
                                                    5.0 * core_period);
          high_malformed = malformed_before(direction, entry.key);
          if (entry.reset_count == port_reset_count[direction] &&
              (value[31:0] < low_malformed || value[31:0] > high_malformed))
            fail($sformatf("status register %0d read at %0.1f ns: %0d malformed, expected %0d to %0d (malformed beat %0d taken at %0.1f ns)",
                           number, entry.issue_time, value[31:0], low_malformed, high_malformed, value[31:0] + 1,
                           malformed_time(direction, int'(value[31:0]))));
        end
        STATUS_BAD_COMMANDS: begin
          if (value[31:0] != entry.bad_snapshot)
            fail($sformatf("status register 6: %0d bad commands, expected %0d", value[31:0], entry.bad_snapshot));
        end
        default: begin
          if (value != model.read_status(number))
            fail($sformatf("status register %0d: %016h, expected %016h", number, value, model.read_status(number)));
        end
      endcase
    endfunction

    function void process_event(event_t entry);
      case (entry.kind)
        EVENT_RECORD: begin
          take_into_model(entry.direction, entry.record, entry.key, 1'b1);
          sent.delete(entry.record_id);
        end
        EVENT_RULE: model.write_rule(entry.number, entry.enable, entry.value, entry.mask);
        EVENT_PROFILE: model.write_profile(entry.profile, entry.profile_register);
        EVENT_READ: begin
          if (entry.check == CHECK_RAW) begin
            raw_words[entry.tag] = entry.word;
            if (bin_outstanding[entry.profile * BINS + entry.bin] > 0)
              bin_outstanding[entry.profile * BINS + entry.bin]--;
            if (bin_outstanding[entry.profile * BINS + entry.bin] == 0)
              fold_pending(entry.profile * BINS + entry.bin);
          end else
            resolve_read(entry);
        end
        EVENT_STATUS: resolve_status(entry);
        default: fail("bench: unknown event");
      endcase
    endfunction

    function void commit(real horizon);
      if (model == null)
        return;
      while (events.size() > 0 && events[0].key <= horizon)
        process_event(events.pop_front());
    endfunction

    function void on_port_reset_assert(int direction, real assert_time);
      episode_t episode;
      event_t kept[$];
      int group;

      commit(assert_time - lag_ns);
      episode.assert_time = assert_time;
      episode.release_time = NEVER;
      episode.live_time = NEVER;
      episode.core = 1'b0;
      add_episode(direction, episode);

      // hold records that may be lost
      group = new_group(GROUP_PREFIX, direction);
      groups[group].assert_time = assert_time;
      foreach (events[i]) begin
        if (events[i].kind == EVENT_RECORD && events[i].direction == direction) begin
          groups[group].record_ids.push_back(events[i].record_id);
          sent[events[i].record_id].group = group;
        end else
          kept.push_back(events[i]);
      end
      events = kept;
      model.port_reset(direction);
      if (direction == DN)
        malformed_times_dn.delete();
      else
        malformed_times_up.delete();
      port_reset_count[direction]++;
      note_epoch(direction, 1'b0);
      open_group[direction] = new_group(GROUP_SUFFIX, direction);
    endfunction

    function void on_port_reset_release(int direction, real release_time);
      release_episodes(direction, release_time, release_time + 64.0, 1'b0);
    endfunction

    function void on_core_reset_assert(real assert_time);
      episode_t episode;
      commit(assert_time - lag_ns);
      episode.assert_time = assert_time;
      episode.release_time = NEVER;
      episode.live_time = NEVER;
      episode.core = 1'b1;
      add_episode(DN, episode);
      add_episode(UP, episode);
      events.delete();
      groups.delete();
      foreach (bin_outstanding[i])
        bin_outstanding[i] = 0;
      pending_adds.delete();
      if (model != null)
        model.core_reset();
      malformed_times_dn.delete();
      malformed_times_up.delete();
      port_reset_count[DN]++;
      port_reset_count[UP]++;
      note_epoch(DN, 1'b1);
      note_epoch(UP, 1'b1);
      open_group[DN] = new_group(GROUP_CORE, DN);
      open_group[UP] = new_group(GROUP_CORE, UP);
      foreach (commit_request_time[i]) begin
        commit_request_time[i] = -NEVER;
        commit_completion_time[i] = -NEVER;
      end
    endfunction

    function void on_core_reset_release(real release_time);
      release_episodes(DN, release_time, release_time + 540.0 * core_period, 1'b1);
      release_episodes(UP, release_time, release_time + 540.0 * core_period, 1'b1);
    endfunction

    function logic [31:0] timestamp_at(real time_ns);
      longint ticks;
      ticks = longint'(time_ns);
      return timestamp_base + ticks[31:0];
    endfunction

    function int open_count(int direction);
      return (direction == DN) ? open_requests_dn.size() : open_requests_up.size();
    endfunction

    function open_request_t open_at(int direction, int index);
      return (direction == DN) ? open_requests_dn[index] : open_requests_up[index];
    endfunction

    function void open_drop(int direction, int index);
      if (direction == DN)
        open_requests_dn.delete(index);
      else
        open_requests_up.delete(index);
    endfunction

    function void open_set(int direction, int index, open_request_t value);
      if (direction == DN)
        open_requests_dn[index] = value;
      else
        open_requests_up[index] = value;
    endfunction

    function logic [9:0] random_length();
      int pick;
      pick = random.range(0, 99);
      if (pick < 60)
        return 10'(random.range(1, 16));
      if (pick < 85)
        return 10'(random.range(17, 256));
      if (pick < 95)
        return 10'(random.range(257, 1023));
      return 10'd0;
    endfunction

    function logic [15:0] pool_requester();
      return requester_pool[random.range(0, 7)];
    endfunction

    function logic [2:0] random_class();
      if (random.chance(60))
        return 3'd0;
      return 3'(random.range(1, 7));
    endfunction

    // pick a tag free of completions
    function int free_request_tag(int direction, real last_time);
      int tag;
      int entry;
      for (int tries = 0; tries < 12; tries++) begin
        tag = random.range(0, tag_limit);
        entry = direction * 256 + tag;
        if (last_time - gen_completion_touch[entry] >= spacing_ns && gen_completion_touch[entry] - last_time < spacing_ns)
          return tag;
      end
      return -1;
    endfunction

    function record_t posted_record(int direction, logic [15:0] requester, logic [9:0] length);
      int pick;
      logic [31:0] filler;
      logic four_dword;
      logic [2:0] routing;
      logic [2:0] traffic_class;
      logic [7:0] tag;
      logic [7:0] code;
      logic [31:0] address;
      logic [31:0] third;
      filler = random.next();
      pick = random.range(0, 99);
      if (pick < 75) begin
        four_dword = random.chance(30);
        traffic_class = random_class();
        tag = 8'(random.next());
        address = random.next();
        return make_memory(1'b1, four_dword, 1'b0, traffic_class, length, requester, tag, address, filler);
      end
      routing = 3'(random.range(0, 5));
      traffic_class = random_class();
      tag = 8'(random.next());
      code = 8'(random.next());
      third = random.next();
      if (pick < 88)
        return make_message(1'b0, routing, traffic_class, 10'd0, requester, tag, code, third);
      return make_message(1'b1, routing, traffic_class, length, requester, tag, code, third);
    endfunction

    // draw a posted record, requester before length
    function record_t random_posted(int direction);
      logic [15:0] requester;
      logic [9:0] length;
      requester = pool_requester();
      length = random_length();
      return posted_record(direction, requester, length);
    endfunction

    function logic request_record(int direction, real last_time, output record_t record);
      int tag;
      int pick;
      logic [15:0] requester;
      logic [31:0] filler;
      logic four_dword;
      logic locked;
      logic write;
      logic type1;
      logic [2:0] traffic_class;
      logic [9:0] length;
      logic [31:0] address;
      logic [15:0] completer;
      logic [9:0] register_number;
      int operation;
      tag = free_request_tag(direction, last_time);
      if (tag < 0)
        return 1'b0;
      requester = pool_requester();
      filler = random.next();
      pick = random.range(0, 99);
      if (pick < 60) begin
        four_dword = random.chance(30);
        locked = random.chance(8);
        traffic_class = random_class();
        length = 10'd0;
        if (random.chance(90))
          length = 10'(random.range(1, 64));
        address = random.next();
        record = make_memory(1'b0, four_dword, locked, traffic_class, length, requester, 8'(tag), address, filler);
      end else if (pick < 72) begin
        write = random.chance(50);
        address = random.next();
        record = make_io(write, requester, 8'(tag), address, filler);
      end else if (pick < 88) begin
        write = random.chance(50);
        type1 = random.chance(40);
        completer = 16'(random.next());
        register_number = 10'(random.next());
        record = make_configuration(write, type1, requester, 8'(tag), completer, register_number, filler);
      end else begin
        operation = random.range(0, 2);
        four_dword = random.chance(50);
        traffic_class = random_class();
        length = 10'(random.range(1, 2));
        address = random.next();
        record = make_atomic(operation, four_dword, traffic_class, length, requester, 8'(tag), address, filler);
      end
      return 1'b1;
    endfunction

    // complete an open request
    function logic completion_record(int direction, real last_time, output record_t record);
      int other;
      int index;
      int candidates[$];
      open_request_t request;
      int lower;
      int dwords;
      int length;
      logic [15:0] requester;
      logic [31:0] filler;
      int tag;
      int entry;
      logic data;
      logic locked;
      logic [15:0] completer;
      logic [11:0] byte_count;

      other = 1 - direction;
      filler = random.next();
      for (int i = 0; i < open_count(other); i++) begin
        request = open_at(other, i);
        if (request.time_ns <= last_time - spacing_ns &&
            (last_time - gen_request_touch[request.entry] >= spacing_ns))
          candidates.push_back(i);
      end

      if (candidates.size() == 0) begin
        for (int tries = 0; tries < 8; tries++) begin
          tag = random.range(0, tag_limit);
          entry = other * 256 + tag;
          if (last_time - gen_request_touch[entry] >= spacing_ns && gen_request_touch[entry] - last_time < spacing_ns) begin
            data = random.chance(50);
            length = random.range(1, 8);
            completer = 16'(random.next());
            byte_count = 12'(random.next());
            requester = pool_requester();
            lower = random.range(0, 127);
            record = make_completion(data, 1'b0, 3'd0, 10'(length), completer, byte_count, requester, 8'(tag),
                                     7'(lower), filler);
            return 1'b1;
          end
        end
        return 1'b0;
      end

      index = candidates[random.range(0, candidates.size() - 1)];
      request = open_at(other, index);
      requester = request.requester;
      if (!random.chance(92))
        requester = pool_requester();
      case (request.kind)
        OPEN_READ: begin
          lower = 0;
          if (!random.chance(70))
            lower = random.range(0, 3);
          dwords = (request.remaining + lower + 3) / 4;
          if (random.chance(5)) begin
            // send an unsupported request
            completer = 16'(random.next());
            record = make_completion(1'b0, 1'b0, 3'd0, 10'd0, completer, 12'(request.remaining), requester,
                                     request.tag, 7'(lower), filler);
            request.remaining = 0;
          end else begin
            length = dwords;
            if (!random.chance(60))
              length = random.range(1, dwords);
            if (length > 1023)
              length = 1023;
            locked = random.chance(5);
            completer = 16'(random.next());
            record = make_completion(1'b1, locked, 3'd0, 10'(length), completer, 12'(request.remaining), requester,
                                     request.tag, 7'(lower), filler);
            if (request.remaining + lower <= 4 * length)
              request.remaining = 0;
            else
              request.remaining = request.remaining - 4 * length;
          end
        end
        OPEN_WRITE: begin
          completer = 16'(random.next());
          record = make_completion(1'b0, 1'b0, 3'd0, 10'd0, completer, 12'd4, requester, request.tag, 7'd0, filler);
          request.remaining = 0;
        end
        default: begin
          completer = 16'(random.next());
          record = make_completion(1'b1, 1'b0, 3'd0, 10'(request.read_dwords), completer,
                                   12'(4 * request.read_dwords), requester, request.tag, 7'd0, filler);
          request.remaining = 0;
        end
      endcase
      // a completion with another requester ID leaves the request open
      if (requester == request.requester) begin
        if (request.remaining <= 0)
          open_drop(other, index);
        else
          open_set(other, index, request);
      end
      return 1'b1;
    endfunction

    // note tracker use for spacing
    function void note_generated(int direction, record_t record, real last_time);
      open_request_t request;
      int entry;
      if (is_completion(record.dw0)) begin
        entry = (1 - direction) * 256 + record.dw2[15:8];
        gen_completion_touch[entry] = last_time;
      end else if (is_nonposted(record.dw0)) begin
        entry = direction * 256 + record.dw1[15:8];
        gen_request_touch[entry] = last_time;
        request.entry = entry;
        request.requester = record.dw1[31:16];
        request.tag = record.dw1[15:8];
        request.time_ns = last_time;
        request.read_dwords = 1;
        if (record.dw0[28:24] == 5'b00000 || record.dw0[28:24] == 5'b00001) begin
          request.kind = OPEN_READ;
          request.remaining = (record.dw0[9:0] == 10'd0) ? 4096 : 4 * record.dw0[9:0];
        end else if (record.dw0[28:24] == 5'b00010 || record.dw0[28:24] == 5'b00100 ||
                     record.dw0[28:24] == 5'b00101) begin
          request.kind = record.dw0[30] ? OPEN_WRITE : OPEN_ATOMIC;
          request.remaining = 4;
        end else begin
          request.kind = OPEN_ATOMIC;
          request.read_dwords = (record.dw0[9:0] == 10'd2) ? 2 : 1;
          request.remaining = 4 * request.read_dwords;
        end
        if (direction == DN) begin
          open_requests_dn.push_back(request);
          if (open_requests_dn.size() > 64)
            void'(open_requests_dn.pop_front());
        end else begin
          open_requests_up.push_back(request);
          if (open_requests_up.size() > 64)
            void'(open_requests_up.pop_front());
        end
      end
    endfunction

    function logic candidate_record(int direction, real last_time, output record_t record);
      int pick;
      logic [15:0] requester;
      logic [7:0] tag;
      logic [31:0] address;
      logic [31:0] filler;
      case (traffic_style[direction])
        STYLE_MIXED, STYLE_HOT: begin
          pick = random.range(0, 99);
          if (pick < completion_percent) begin
            if (completion_record(direction, last_time, record))
              return 1'b1;
          end else if (pick < completion_percent + 30) begin
            if (request_record(direction, last_time, record))
              return 1'b1;
          end
          record = random_posted(direction);
          if (traffic_style[direction] == STYLE_HOT)
            record.dw0[22:20] = {2'b00, record.dw0[20]};
          return 1'b1;
        end
        STYLE_POSTED: begin
          record = random_posted(direction);
          return 1'b1;
        end
        STYLE_RESET: begin
          record = reset_record(direction);
          return 1'b1;
        end
        STYLE_MISS: begin
          for (int tries = 0; tries < 64; tries++) begin
            record = random_posted(direction);
            if (!miss_configuration.classify(record, direction).hit)
              return 1'b1;
          end
          return 1'b0;
        end
        STYLE_REQUESTS: begin
          requester = pool_requester();
          tag = 8'(random.next());
          address = random.next();
          filler = random.next();
          record = make_memory(1'b0, 1'b0, 1'b0, 3'd0, 10'd1, requester, tag, address, filler);
          dead_requester.push_back(requester);
          dead_tag.push_back(record.dw1[15:8]);
          dead_direction.push_back(direction);
          return 1'b1;
        end
        STYLE_FLOOD: begin
          int sequence_number;
          sequence_number = flood_sequence[direction];
          if (sequence_number >= 2560)
            return 1'b0;
          requester = {direction[0], 7'(random.next()), 8'(sequence_number % 256)};
          address = random.next();
          filler = random.next();
          record = make_memory(1'b1, 1'b0, 1'b0, 3'd0, 10'(1 << (sequence_number / 256)), requester,
                               8'(sequence_number % 256), address, filler);
          flood_sequence[direction] = sequence_number + 1;
          return 1'b1;
        end
        default: return 1'b0;
      endcase
    endfunction

    function logic generate_record(int direction, real last_time, output record_t record);
      for (int tries = 0; tries < (neutral_active ? 64 : 1); tries++) begin
        if (!candidate_record(direction, last_time, record))
          return 1'b0;
        record.timestamp = timestamp_at(last_time);
        if (!neutral_active || neutral_before.same_outcome(record, direction, neutral_after)) begin
          note_generated(direction, record, last_time);
          return 1'b1;
        end
      end
      neutral_skipped++;
      return 1'b0;
    endfunction

    function void fill_slots(int direction, real edge_time);
      real period;
      record_t record;
      int gap;
      int mode;
      period = fclk_period[direction];
      mode = traffic_mode[direction];
      if (mode == MODE_IDLE || records_left[direction] == 0)
        return;
      gap = 0;
      if (mode == MODE_LINE) begin
        gap = line_phase[direction] ? 1 : 0;
        line_phase[direction] = ~line_phase[direction];
      end

      // place the line-rate gap
      if (gap > 0 && mode == MODE_LINE && random.chance(50)) begin
        if (!generate_record(direction, edge_time + 2.0 * period, record)) begin
          queue_idle(direction, 1);
          return;
        end
        void'(queue_record(direction, record));
        queue_idle(direction, gap);
      end else begin
        if (!generate_record(direction, edge_time + (2.0 + gap) * period, record)) begin
          queue_idle(direction, 1);
          return;
        end
        void'(queue_record(direction, record, gap));
      end
      if (mode == MODE_GAP)
        queue_idle(direction, fixed_gap);
      records_generated[direction]++;
      if (records_left[direction] > 0)
        records_left[direction]--;
    endfunction

    function command_entry_t command_of(logic [63:0] header, int kind, int check, int tag);
      command_entry_t command;
      command.beats[0] = header;
      command.beats[1] = 64'd0;
      command.beats[2] = 64'd0;
      command.count = 1;
      command.kind = kind;
      command.check = check;
      command.tag = tag;
      return command;
    endfunction

    function void send_rule(int number, logic enable, logic [63:0] value, logic [63:0] mask);
      command_entry_t command;
      command = command_of(rule_header(number, enable), COMMAND_RULE, CHECK_MODEL, 0);
      command.beats[1] = value;
      command.beats[2] = mask;
      command.count = 3;
      host_queue.push_back(command);
      for (int i = 0; i < 3; i++)
        configuration_digest = digest_add(configuration_digest, command.beats[i]);
    endfunction

    function void send_profile(int profile, logic [24:0] value);
      host_queue.push_back(command_of(profile_header(profile, value), COMMAND_PROFILE, CHECK_MODEL, 0));
      configuration_digest = digest_add(configuration_digest, profile_header(profile, value));
    endfunction

    function int send_read(int profile, int bin, logic clear, int check = CHECK_MODEL);
      host_queue.push_back(command_of(read_header(profile, bin, clear), COMMAND_READ, check, next_raw_tag));
      next_raw_tag++;
      return next_raw_tag - 1;
    endfunction

    // read a bin drawn at random, profile before bin
    function int send_random_read(int last_bin, logic clear);
      int profile;
      int bin;
      profile = random.range(0, 2);
      bin = random.range(0, last_bin);
      return send_read(profile, bin, clear);
    endfunction

    function int send_status(int number, int check = CHECK_MODEL);
      host_queue.push_back(command_of(status_header(number), COMMAND_STATUS, check, next_raw_tag));
      next_raw_tag++;
      return next_raw_tag - 1;
    endfunction

    function void send_bad(logic [63:0] header);
      host_queue.push_back(command_of(header, COMMAND_BAD, CHECK_MODEL, 0));
    endfunction

    function void header_taken(command_entry_t command, real now);
      command_t decoded;
      expect_t entry;
      decoded = decode_command(command.beats[0], rules);
      host_commands++;
      if (expect_take_at > 0.0) begin
        if (now > expect_take_at + 0.01)
          fail($sformatf("the command presented for the first cycle after recovery was taken %0.1f ns late",
                         now - expect_take_at));
        expect_take_at = 0.0;
      end
      if (decoded.bad != (command.kind == COMMAND_BAD))
        fail($sformatf("bench: command %016h decodes against its kind", command.beats[0]));
      if (decoded.bad) begin
        model.count_bad_command();
        return;
      end
      entry = '{default: 0};
      entry.issue_time = now;
      entry.check = command.check;
      entry.tag = command.tag;
      if (decoded.opcode == OP_COUNTER_READ) begin
        entry.kind = COMMAND_READ;
        entry.profile = decoded.profile;
        entry.bin = decoded.bin;
        entry.clear = decoded.clear;
        entry.timed = (expected.size() == 0 && ready_mode == READY_ALWAYS &&
                       now - last_command_end >= 64.0 * core_period);
        bin_outstanding[decoded.profile * BINS + decoded.bin]++;
        expected.push_back(entry);
      end else if (decoded.opcode == OP_STATUS_READ) begin
        entry.kind = COMMAND_STATUS;
        entry.status_register = decoded.status_register;
        if (decoded.status_register < 2) begin
          entry.low_records = model.records[decoded.status_register];
          entry.reset_count = port_reset_count[decoded.status_register];
        end else if (decoded.status_register < 6)
          entry.reset_count = port_reset_count[decoded.status_register % 2];
        entry.bad_snapshot = model.bad_commands;
        expected.push_back(entry);
      end
    endfunction

    function void command_done(command_entry_t command, real now);
      event_t entry;
      command_t decoded;
      decoded = decode_command(command.beats[0], rules);
      if (decoded.bad)
        return;
      entry = '{default: 0};
      entry.key = now;
      if (decoded.opcode == OP_RULE_WRITE) begin
        entry.kind = EVENT_RULE;
        entry.number = decoded.rule;
        entry.enable = decoded.enable;
        entry.value = command.beats[1];
        entry.mask = command.beats[2];
        events.push_back(entry);
      end else if (decoded.opcode == OP_PROFILE_WRITE) begin
        entry.kind = EVENT_PROFILE;
        entry.profile = decoded.profile;
        entry.profile_register = decoded.profile_register;
        events.push_back(entry);
      end
    endfunction

    function void response_beat(logic [63:0] data, real now);
      expect_t entry;
      logic [63:0] header;
      event_t done;
      int beats;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected response beat %016h", data));
        return;
      end
      entry = expected[0];
      beats = (entry.kind == COMMAND_READ) ? 3 : 2;
      if (response_index == 0) begin
        if (entry.kind == COMMAND_READ && entry.timed && ready_mode == READY_ALWAYS)
          read_latency(int'((now - entry.issue_time) / core_period));
        if (entry.kind == COMMAND_READ)
          header = read_header(entry.profile, entry.bin, entry.clear) ^ {OP_COUNTER_READ ^ OP_COUNTER_DATA, 56'd0};
        else
          header = status_header(entry.status_register) ^ {OP_STATUS_READ ^ OP_STATUS_DATA, 56'd0};
        if (data != header)
          fail($sformatf("response header %016h, expected %016h", data, header));
      end
      response_beats[response_index] = data;
      response_index++;
      if (response_index < beats)
        return;

      response_index = 0;
      response_valid_seen = 1'b0;
      host_responses++;
      void'(expected.pop_front());
      done = '{default: 0};
      done.key = response_valid_time;
      done.issue_time = entry.issue_time;
      done.check = entry.check;
      done.tag = entry.tag;
      if (entry.kind == COMMAND_READ) begin
        done.kind = EVENT_READ;
        done.profile = entry.profile;
        done.bin = entry.bin;
        done.clear = entry.clear;
        done.word = {response_beats[1], response_beats[2]};
      end else begin
        done.kind = EVENT_STATUS;
        done.status_register = entry.status_register;
        done.status_value = response_beats[1];
        done.low_records = entry.low_records;
        done.reset_count = entry.reset_count;
        done.bad_snapshot = entry.bad_snapshot;
      end
      events.push_back(done);
    endfunction

    function void host_edge(real now, logic reset_between);
      host_taken = 1'b0;

      // check the host link is quiet
      if (host_quiet_check) begin
        if (sample_out_valid)
          fail("host_out_valid high during core reset or the clearing walk");
        if (sample_in_ready) begin
          if (!walk_pending || core_release_time == NEVER)
            fail("host_in_ready high during core reset");
          else begin
            walk_cycles = int'((now - core_release_time) / core_period);
            walk_pending = 1'b0;
            host_quiet_check = 1'b0;
            if (walk_cycles < 512 || walk_cycles > 541)
              fail($sformatf("host_in_ready rose %0d core cycles after core reset release, expected 512 to 540",
                             walk_cycles));
          end
        end
      end

      // drop handshakes across a core reset
      if (reset_between || !core_rst_n) begin
        out_held = 1'b0;
        return;
      end

      if (host_in_valid && sample_in_ready) begin
        if (host_queue.size() == 0)
          fail("bench: host beat taken with no command queued");
        else begin
          if (host_beat == 0)
            header_taken(host_queue[0], now);
          host_beat++;
          if (host_beat >= host_queue[0].count) begin
            command_done(host_queue[0], now);
            last_command_end = now;
            void'(host_queue.pop_front());
            host_beat = 0;
          end
          host_taken = 1'b1;
        end
      end

      if (sample_out_valid && !response_valid_seen) begin
        response_valid_seen = 1'b1;
        response_valid_time = now;
      end
      if (out_held && (!sample_out_valid || sample_out_data != out_held_data))
        fail($sformatf("response beat changed while host_out_ready was low: %016h to %016h valid %0d",
                       out_held_data, sample_out_data, sample_out_valid));
      if (sample_out_valid && host_out_ready) begin
        response_beat(sample_out_data, now);
      end
      out_held = sample_out_valid && !host_out_ready;
      out_held_data = sample_out_data;
    endfunction

    // restart the host packet state
    function void host_core_reset();
      if (host_beat > 0) begin
        void'(host_queue.pop_front());
        host_beat = 0;
      end
      expected.delete();
      response_index = 0;
      response_valid_seen = 1'b0;
      out_held = 1'b0;
    endfunction

    function void random_rule(output logic [63:0] value, output logic [63:0] mask);
      logic [6:0] kinds [14];
      int pick;
      kinds = '{7'b00_00000, 7'b01_00000, 7'b10_00000, 7'b11_00000, 7'b00_00010, 7'b10_00010, 7'b00_00100,
                7'b10_00101, 7'b00_01010, 7'b10_01010, 7'b01_10000, 7'b11_10011, 7'b10_01100, 7'b11_01110};
      pick = random.range(0, 99);
      value = '0;
      mask = '0;
      if (pick < 16) begin
        mask[63:57] = 7'h7F;
        value[63:57] = kinds[random.range(0, 13)];
      end else if (pick < 26) begin
        mask[61:58] = 4'hF;
        value[63:57] = kinds[random.range(0, 13)];
      end else if (pick < 40) begin
        mask[43:28] = 16'hFFFF;
        value[43:28] = pool_requester();
      end else if (pick < 50) begin
        mask[30:28] = 3'h7;
        value[30:28] = 3'(random.next());
      end else if (pick < 57) begin
        mask[56:54] = 3'h7;
        value[56:54] = random_class();
      end else if (pick < 64) begin
        mask[11:8] = 4'hF;
        value[11:8] = 4'(random.next());
      end else if (pick < 71) begin
        mask[53:48] = 6'h3F;
      end else if (pick < 77) begin
        mask[27:12] = random.chance(50) ? 16'hFFFF : 16'h0000;
        mask[3:0] = 4'(random.next());
        value = random.next64() & mask;
      end else if (pick < 86) begin
        mask[63:57] = 7'h7F;
        mask[56:54] = 3'h7;
        value[63:57] = kinds[random.range(0, 13)];
        value[56:54] = random_class();
      end else if (pick < 96) begin
        mask = random.next64();
        for (int i = 0; i < 3; i++)
          mask = mask & random.next64();
        value = random.next64() & mask;
      end
    endfunction

    function logic [24:0] random_profile();
      logic enable;
      logic count_miss;
      int field_select;
      int index_bits;
      int miss_bin;
      enable = random.chance(90);
      count_miss = random.chance(50);
      field_select = random.range(0, 7);
      index_bits = random.range(0, 7);
      miss_bin = random.range(0, 511);
      return profile_value(enable, count_miss, field_select, index_bits, miss_bin);
    endfunction

    // Rules pick out the reads of each pool requester, completions, configuration and I/O requests, atomics and
    // messages with data. Posted writes and messages without data, about a third of the records, hit no rule
    // and go to each profile's miss bin, so that over a quarter of the records in each profile follow an update
    // of their bin within three slots and take the update units' forwarding path.
    function ste_model capture_configuration();
      ste_model target;
      target = new(rules);
      for (int r = 0; r < 8; r++)
        target.write_rule(r, 1'b1, {KIND_READ, 13'd0, requester_pool[r], 28'd0},
                          {KIND_READ_MASK, 13'd0, 16'hFFFF, 28'd0});
      target.write_rule(8, 1'b1, {KIND_COMPLETION_DATA, 57'd0}, {KIND_COMPLETION_MASK, 57'd0});
      target.write_rule(9, 1'b1, {KIND_COMPLETION, 57'd0}, {KIND_COMPLETION_MASK, 57'd0});
      target.write_rule(10, 1'b1, {KIND_CONFIGURATION, 57'd0}, {KIND_CONFIGURATION_MASK, 57'd0});
      target.write_rule(11, 1'b1, {KIND_IO, 57'd0}, {KIND_IO_MASK, 57'd0});
      target.write_rule(12, 1'b1, {KIND_ATOMIC, 57'd0}, {KIND_ATOMIC_MASK, 57'd0});
      target.write_rule(13, 1'b1, {KIND_MESSAGE_DATA, 57'd0}, {KIND_MESSAGE_DATA_MASK, 57'd0});

      // profiles by tag, by length and by completer ID
      target.write_profile(0, profile_value(1'b1, 1'b1, 2, 2, 511));
      target.write_profile(1, profile_value(1'b1, 1'b1, 6, 3, 511));
      target.write_profile(2, profile_value(1'b1, 1'b1, 5, 3, 511));
      return target;
    endfunction

    function ste_model random_configuration(int catch_all);
      ste_model target;
      logic [63:0] value;
      logic [63:0] mask;
      target = new(rules);
      for (int r = 0; r < rules; r++) begin
        random_rule(value, mask);
        target.write_rule(r, random.chance(75), value, mask);
      end
      if (catch_all)
        target.write_rule(rules - 1, 1'b1, random.next64(), 64'd0);
      for (int p = 0; p < PROFILES; p++)
        target.write_profile(p, random_profile());
      return target;
    endfunction

    // Queue a record whose first beat reaches the pins at the given time. Records not yet started
    // are dropped so that this one goes first.
    function int record_at(int direction, real live, record_t record);
      int keep;
      int id;
      keep = slot_count(direction);
      for (int i = 0; i < slot_count(direction); i++)
        if (((direction == DN) ? slots_dn[i].first : slots_up[i].first) &&
            ((direction == DN) ? slots_dn[i].valid : slots_up[i].valid)) begin
          keep = i;
          break;
        end
      while (slot_count(direction) > keep) begin
        if (direction == DN)
          void'(slots_dn.pop_back());
        else
          void'(slots_up.pop_back());
      end
      keep = slot_count(direction);
      id = queue_record(direction, record);
      if (direction == DN)
        slots_dn[keep].not_before = live - 1.4;
      else
        slots_up[keep].not_before = live - 1.4;
      return id;
    endfunction

    function void resync_malformed(int direction, logic [31:0] value);
      model.malformed[direction] = value;
      if (direction == DN) begin
        malformed_times_dn.delete();
        for (int i = 0; i < int'(value); i++)
          malformed_times_dn.push_back(0.0);
      end else begin
        malformed_times_up.delete();
        for (int i = 0; i < int'(value); i++)
          malformed_times_up.push_back(0.0);
      end
    endfunction

    function record_t timed(record_t record, logic [31:0] timestamp);
      record_t result;
      result = record;
      result.timestamp = timestamp;
      return result;
    endfunction

    // The reset ID goes into both the completer ID of the first beat and the requester ID of the
    // second, so that a record made of beats from two records counts in two bins that disagree.
    function record_t reset_record(int direction);
      logic [8:0] id;
      logic data;
      logic [2:0] traffic_class;
      logic [9:0] length;
      logic [6:0] completer;
      logic [11:0] byte_count;
      logic [6:0] requester;
      logic [7:0] tag;
      logic [6:0] lower;
      logic [31:0] filler;
      id = {direction[0], reset_id[direction]};
      data = random.chance(70);
      traffic_class = random_class();
      length = random_length();
      completer = 7'(random.next());
      byte_count = 12'(random.next());
      requester = 7'(random.next());
      tag = 8'(random.next());
      lower = 7'(random.next());
      filler = random.next();
      return make_completion(data, 1'b0, traffic_class, length, {completer, id}, byte_count, {requester, id}, tag,
                             lower, filler);
    endfunction

    function logic [7:0] fresh_reset_id(int direction);
      reset_id[direction] = reset_id[direction] + 8'd1;
      if (reset_id[direction] == 8'd0)
        reset_id[direction] = 8'd1;
      return reset_id[direction];
    endfunction

    function void set_live_time(int direction, real live_time);
      if (direction == DN)
        episodes_dn[episodes_dn.size() - 1].live_time = live_time;
      else
        episodes_up[episodes_up.size() - 1].live_time = live_time;
    endfunction

    function ste_model miss_free_configuration(int count_miss);
      ste_model target;
      target = random_configuration(0);
      for (int p = 0; p < PROFILES; p++) begin
        target.profile_register[p][1] = count_miss[0];
        target.profile_register[p][0] = 1'b1;
      end
      return target;
    endfunction

    function record_t miss_record(int direction, real live);
      record_t record;
      int saved;
      logic [15:0] requester;
      saved = traffic_style[direction];
      traffic_style[direction] = STYLE_MISS;
      if (!candidate_record(direction, live, record)) begin
        requester = pool_requester();
        record = posted_record(direction, requester, 10'd1);
      end
      traffic_style[direction] = saved;
      return timed(record, timestamp_at(live));
    endfunction

    function record_t read_request(logic [15:0] requester, int tag, int length);
      logic [31:0] address;
      logic [31:0] filler;
      address = random.next() & 32'hFFFF_FFF0;
      filler = random.next();
      return make_memory(1'b0, 1'b0, 1'b0, 3'd0, 10'(length), requester, 8'(tag), address, filler);
    endfunction

    function record_t data_completion(logic [15:0] requester, int tag, int length, int byte_count,
                                                int lower);
      return make_completion(1'b1, 1'b0, 3'd0, 10'(length), 16'hC0DE, 12'(byte_count), requester, 8'(tag), 7'(lower),
                             random.next());
    endfunction

    function record_t plain_completion(logic [15:0] requester, int tag);
      return make_completion(1'b0, 1'b0, 3'd0, 10'd0, 16'hC0DE, 12'd4, requester, 8'(tag), 7'd0, random.next());
    endfunction

    // add a beat to a hand-made stream
    function void stream_beat(int direction, logic last, logic [63:0] data);
      record_t record;
      int id;
      if (!last) begin
        record = '0;
        id = new_record(direction, record);
        push_slot(direction, beat_slot(1'b0, data, id, 1'b1));
        stream_open = id;
        stream_first = data;
      end else if (stream_open >= 0) begin
        id = stream_open;
        record = {stream_first, data};
        sent[id].record = record;
        push_slot(direction, beat_slot(1'b1, data, id, 1'b0));
        stream_open = -1;
      end else
        push_slot(direction, beat_slot(1'b1, data, -1, 1'b1));
    endfunction


    // merge and read-side probes

    function void read_latency(int latency);
      reads_timed++;
      if (latency < read_latency_least)
        read_latency_least = latency;
      if (latency > read_latency_most)
        read_latency_most = latency;
    endfunction

    function void report_read_wait();
      int waited;
      if (reads_timed == 0) begin
        note("host: no counter read timed");
        return;
      end
      waited = read_latency_most - read_latency_least;
      note($sformatf("host: %0d counter reads timed, response after %0d to %0d cycles, so a command waited %0d cycles at most",
                     reads_timed, read_latency_least, read_latency_most, waited));
      if (waited > COMMAND_WAIT_LIMIT)
        fail($sformatf("a counter read waited %0d cycles for a merge slot, over the %0d allowed", waited,
                       COMMAND_WAIT_LIMIT));
    endfunction

    function void probe_failed(string message);
      fail(message);
    endfunction

    // keep each record the capture port completes until the merge takes it
    function void note_arrival(int direction, record_t record, logic optional);
      arrival_t arrival;
      arrival.record = record;
      arrival.optional = optional;
      arrival.epoch = port_reset_count[direction];
      if (direction == DN)
        arrivals_dn.push_back(arrival);
      else
        arrivals_up.push_back(arrival);
    endfunction

    // A record in the merge register must be the oldest one of its port not yet merged, whole. Records
    // passed over are lost, which only a reset since their arrival or an overflow allows.
    function void merge_record(int direction, logic [127:0] bits);
      int index;
      int size;
      int key;
      int limit;
      arrival_t arrival;
      merge_records_seen++;
      size = (direction == DN) ? arrivals_dn.size() : arrivals_up.size();
      index = -1;
      for (int i = 0; i < size && index < 0; i++)
        if (((direction == DN) ? arrivals_dn[i].record : arrivals_up[i].record) == bits)
          index = i;
      if (index < 0) begin
        fail($sformatf("merge: port %0d record %s is no record that arrived and was not yet merged", direction,
                       record_text(record_t'(bits))));
        return;
      end
      for (int i = 0; i <= index; i++) begin
        arrival = (direction == DN) ? arrivals_dn.pop_front() : arrivals_up.pop_front();
        if (i == index || arrival.optional)
          continue;
        if (arrival.epoch == port_reset_count[direction]) begin
          merge_records_dropped++;
          if (!merge_drops_allowed)
            fail($sformatf("merge: port %0d record %s lost with no reset since it arrived", direction,
                           record_text(arrival.record)));
          continue;
        end
        merge_records_lost++;
        key = direction * 1000000 + arrival.epoch;
        lost_by_reset[key] = lost_by_reset.exists(key) ? lost_by_reset[key] + 1 : 1;
        if (lost_by_reset[key] > lost_most)
          lost_most = lost_by_reset[key];
        limit = (core_epoch.exists(key + 1) && core_epoch[key + 1]) ? CORE_IN_FLIGHT : PORT_IN_FLIGHT;
        if (lost_by_reset[key] == limit + 1)
          fail($sformatf("merge: port %0d lost more than the %0d records that can be in flight at a reset",
                         direction, limit));
      end
    endfunction

    function void note_epoch(int direction, logic core);
      core_epoch[direction * 1000000 + port_reset_count[direction]] = core;
    endfunction

    function void command_granted(int waited);
      commands_granted++;
      if (waited >= COMMAND_WAIT_LIMIT)
        commands_at_limit++;
      if (waited > command_wait_most)
        command_wait_most = waited;
    endfunction

    function void merge_pair(int age_dn, int age_up);
      merge_pairs++;
      if (age_dn == age_up)
        merge_ties++;
      if (age_dn > merge_oldest)
        merge_oldest = age_dn;
      if (age_up > merge_oldest)
        merge_oldest = age_up;
    endfunction

    function void off_edge(string path, real after_edge);
      off_edge_changes++;
      if (off_edge_changes <= 8)
        fail($sformatf("read side: %s changed %0.3f ns after a core edge, not at one", path, after_edge));
    endfunction

    function void window_start(int direction, logic output_full, logic transport_full, logic queue_full,
                               logic from_merge);
      if (from_merge) begin
        window_transport[direction] = transport_full;
        window_queue[direction] = queue_full;
      end else
        window_output[direction] = output_full;
    endfunction

    function void window_cycle(int direction, logic taken);
      window_cycles[direction]++;
      if (taken)
        window_takes[direction]++;
    endfunction

    function void window_fold(int direction);
      if (!window_open[direction])
        return;
      window_open[direction] = 1'b0;
      falls++;
      falls_output += window_output[direction];
      falls_transport += window_transport[direction];
      falls_queue += window_queue[direction];
      if (window_output[direction] && window_transport[direction] && window_queue[direction])
        falls_full++;
      if (window_cycles[direction] < window_cycles_least)
        window_cycles_least = window_cycles[direction];
      if (window_cycles[direction] > window_cycles_most)
        window_cycles_most = window_cycles[direction];
      window_takes_total += window_takes[direction];
    endfunction

    function void window_clear(int direction);
      window_fold(direction);
      window_open[direction] = 1'b1;
      window_output[direction] = 1'b0;
      window_transport[direction] = 1'b0;
      window_queue[direction] = 1'b0;
      window_cycles[direction] = 0;
      window_takes[direction] = 0;
    endfunction

    // summarize the probes
    function void report_probes();
      if (probes_bound == 0) begin
        note("merge and read-side probes not compiled in");
        return;
      end
      note($sformatf("merge: %0d commands granted, longest wait %0d cycles against the limit of %0d, %0d waited the limit",
                     commands_granted, command_wait_most, COMMAND_WAIT_LIMIT, commands_at_limit));
      note($sformatf("merge: %0d slots with records on both ports, %0d of them with equal stamps, oldest record %0d cycles",
                     merge_pairs, merge_ties, merge_oldest));
      note($sformatf("merge: %0d records checked in the merge register, %0d lost at resets, at most %0d at one reset, %0d dropped with no reset",
                     merge_records_seen, merge_records_lost, lost_most, merge_records_dropped));
      note($sformatf("read side: %0d changes off a core edge", off_edge_changes));
      window_fold(DN);
      window_fold(UP);
      if (falls > 0)
        note($sformatf("port resets: %0d pin falls, records in the output register at %0d, the transport register at %0d, the merge queue at %0d, all three at %0d, then %0d to %0d core edges before the read side's reset with %0d records merged",
                       falls, falls_output, falls_transport, falls_queue, falls_full, window_cycles_least,
                       window_cycles_most, window_takes_total));
      if (test_name == "reset_ports" && falls_full == 0)
        fail("port resets: no pin fell with records in the output and transport registers and the merge queue");
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // run

  initial begin : main
    int seed_value;
    int records;
    logic [63:0] name_hash;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.0;
    records = 0;
    void'($value$plusargs("records=%d", records));

    name_hash = 64'd0;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 64'd31 + 64'(test_name[i]);
    seed = 64'(seed_value) ^ name_hash;
    random = new(seed);

    // The host driver draws in every core cycle, and a draw of the main run at the same time would take the
    // simulator's order, so the driver has a generator of its own.
    host_random = new(random.next64(), "host");

    // print every draw and every pin change with +trace
    tracing = $test$plusargs("trace");
    random.trace = tracing;
    host_random.trace = tracing;
    bench = new();

    for (int i = 0; i < 8; i++)
      requester_pool[i] = 16'(random.next());
    timestamp_base = random.next();
    for (int e = 0; e < ENTRIES; e++) begin
      gen_request_touch[e] = -NEVER;
      gen_completion_touch[e] = -NEVER;
      commit_request_time[e] = -NEVER;
      commit_completion_time[e] = -NEVER;
    end
    foreach (bin_outstanding[i])
      bin_outstanding[i] = 0;
    for (int p = 0; p < PROFILES; p++)
      readback_count[p] = 0;
    lag_ns = 64.0 * core_period;

    // set the forwarded clock periods
    fclk_period[DN] = 8.0;
    fclk_period[UP] = 8.0;
    case (test_name)
      "offset_fast": begin
        fclk_period[DN] = 7.9976;
        fclk_period[UP] = 7.9976;
      end
      "offset_slow": begin
        fclk_period[DN] = 8.04;
        fclk_period[UP] = 8.04;
      end
      "offset_mixed": begin
        fclk_period[DN] = 7.9976;
        fclk_period[UP] = 8.0;
      end
      "overflow": begin
        fclk_period[DN] = 7.9976;
        fclk_period[UP] = 8.04;
      end
      // Run both forwarded clocks 0.5% slow, so that their phase against core_clk moves 0.04 ns a cycle and a
      // short pulse can be placed at any pair of phases within 200 cycles.
      "reset_short": begin
        fclk_period[DN] = 8.04;
        fclk_period[UP] = 8.04;
      end
      "workload": ;
      default: fclk_period[UP] = 7.9976;
    endcase
    core_phase = random.real_range(0.0, core_period);
    fclk_phase[DN] = random.real_range(0.0, fclk_period[DN]);
    fclk_phase[UP] = random.real_range(0.0, fclk_period[UP]);
    deadline_ns = 250000.0 * core_period;
    bench.note($sformatf("test %s, seed %0d, core_clk %0.4f ns, dn_fclk %0.4f ns, up_fclk %0.4f ns", test_name, seed_value,
                   core_period, fclk_period[DN], fclk_period[UP]));
    settings_ready = 1'b1;

    case (test_name)
      "workload": test_workload((records > 0) ? records : 6000);
      "offset_fast", "offset_slow": test_offset((records > 0) ? records : 8000, 1'b0);
      "offset_mixed": test_offset((records > 0) ? records : 8000, 1'b1);
      "reset_ports": test_reset_ports();
      "reset_short": test_reset_short();
      "reset_core": test_reset_core();
      "host": test_host();
      "tracker": test_tracker((records > 0) ? records : 2000);
      "overflow": test_overflow((records > 0) ? records : 2200);
      "malformed": test_malformed();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
