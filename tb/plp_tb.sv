`timescale 1ns/1ps

module plp_tb;

  // CONSTANTS

  localparam logic [15:0] MAGIC          = 16'h504C;
  localparam int          MANIFEST_SLOT  = 12;
  localparam int          PICK_TO_PIN    = 5;
  localparam int          CRC_TURNAROUND = 5;
  localparam int          SKID_BEATS     = 6;
  localparam int          STAGING_CYCLES = 4;
  localparam int          OPEN_COUNT_MAX = 256;
  localparam int          FLUSH_CYCLES_MAX = 1699;   // under 1,700
  localparam int          HOLDUP_CYCLES_MAX = 10;
  localparam int          HOLDUP_PULSE_MIN = 2;

  // The interface gives no upper bound on how long an accepted host beat may stay unwritten.
  // Within this many cycles of its acceptance, a payload of its SRAM may wait without a fault.
  localparam int          PENDING_WINDOW = 40;

  localparam logic [1:0]  OP_XOR     = 2'd0;
  localparam logic [1:0]  OP_LOAD    = 2'd1;
  localparam logic [1:0]  OP_PARK    = 2'd2;
  localparam logic [1:0]  OP_RELEASE = 2'd3;

  localparam int          STATUS_EMPTY   = 0;
  localparam int          STATUS_WRITTEN = 1;
  localparam int          STATUS_DROPPED = 2;

  localparam logic [7:0]  REG_RING_ID       = 8'h00;
  localparam logic [7:0]  REG_COST_FRAGMENT = 8'h01;
  localparam logic [7:0]  REG_COST_PARITY   = 8'h02;
  localparam logic [7:0]  REG_COST_MANIFEST = 8'h03;
  localparam logic [7:0]  REG_RING_STATUS   = 8'h04;
  localparam logic [7:0]  REG_CONTROL       = 8'h10;
  localparam logic [7:0]  REG_STATE         = 8'h11;
  localparam logic [7:0]  REG_SLOT_VALID    = 8'h12;
  localparam logic [7:0]  REG_REPLAY_FAILED = 8'h13;
  localparam logic [7:0]  REG_DROPPED       = 8'h14;
  localparam logic [7:0]  REG_FLUSH_SEQ     = 8'h15;
  localparam logic [7:0]  REG_LOG_POINTER   = 8'h16;
  localparam logic [7:0]  REG_MAN_INDEX     = 8'h18;
  localparam logic [7:0]  REG_MAN_COMMAND   = 8'h19;
  localparam logic [7:0]  REG_MAN_DATA      = 8'h20;

  localparam int          ST_RESET  = 0;
  localparam int          ST_REPLAY = 1;
  localparam int          ST_NORMAL = 2;
  localparam int          ST_FLUSH  = 3;
  localparam int          ST_DONE   = 4;

  // CLOCKS AND RUN OPTIONS

  real   period_ns = 1.25;
  string test_name = "workload";
  int    run_seed  = 1;
  logic  clk       = 1'b0;
  logic  ring_clk  = 1'b0;
  int    cycle     = 0;         // rising clk edges so far

  // The core clock runs at exactly the period passed. Its two half periods are whole picoseconds that add up
  // to it, the low half first: 625 and 625 ps at 1.25 ns, 555 and 556 ps at 1.111 ns. Rising edges then come
  // at half the period (rounded down) plus whole periods, which the ring phase step counts from. Half of the
  // period each time would round both halves to the time precision (556 ps at 1.111 ns, a 1.112 ns clock).
  longint clk_low_ps  = 625;
  longint clk_high_ps = 625;

  // A stop holds clk low for whole periods, so the rising edges after it keep their place against ring_clk.
  bit     clk_stop_request = 0;
  longint clk_stopped_periods = 0;    // periods left out by stops so far

  initial begin
    longint whole_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    whole_ps = longint'(period_ns * 1000.0);
    clk_low_ps = whole_ps / 2;
    clk_high_ps = whole_ps - clk_low_ps;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
      while (clk_stop_request) begin
        #(whole_ps / 1000.0);
        clk_stopped_periods++;
      end
    end
  end

  // The ring clock is offset by 0.3 ns so that no ring edge meets a core edge. The race sweep moves its
  // phase by stretching one low half.
  localparam int RING_PERIOD_PS = 10000;
  real ring_stretch_ns = 0.0;

  initial begin
    #0.3;
    forever begin
      #(RING_PERIOD_PS / 2000.0) ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2000.0) ring_clk = 1'b0;
      if (ring_stretch_ns > 0.0) begin
        #(ring_stretch_ns);
        ring_stretch_ns = 0.0;
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // CLOCK CHECK
  // The core clock must run at the period passed, not at one that the time precision rounds it to: every
  // rising clk edge comes period_ns after the one before, and the run's mean period over all its edges is
  // period_ns, both in whole picoseconds. The first wrong period fails at once; finish_run checks the mean.
  // A stop counts as the whole periods that the generator left out, no more and no less.
  longint clock_period_ps   = 0;
  longint clock_first_ps    = -1;
  longint clock_last_ps     = -1;
  longint clock_rises       = 0;
  longint clock_wrong       = 0;
  longint clock_stops_seen  = 0;     // stopped periods up to the last edge

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_period_ps = longint'(period_ns * 1000.0);
    if (real'(clock_period_ps) - period_ns * 1000.0 > 0.001 || period_ns * 1000.0 - real'(clock_period_ps) > 0.001)
      fail($sformatf("clock: period %f ns is no whole number of picoseconds", period_ns));
  end

  // The time goes through a real variable: read straight into an integer expression, the simulator gave
  // whole nanoseconds.
  always @(posedge clk) begin
    real    now_ns;
    longint now_ps;
    longint expected_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    expected_ps = (1 + clk_stopped_periods - clock_stops_seen) * clock_period_ps;
    if (clock_last_ps >= 0 && now_ps - clock_last_ps != expected_ps) begin
      if (clock_wrong == 0)
        fail($sformatf("clock: clk rose %0d ps after the edge before, not %0d ps", now_ps - clock_last_ps,
                       expected_ps));
      clock_wrong++;
    end
    clock_stops_seen = clk_stopped_periods;
    if (clock_first_ps < 0)
      clock_first_ps = now_ps;
    clock_last_ps = now_ps;
    clock_rises++;
  end

  function automatic void check_clock_period();
    if (clock_rises < 2)
      fail($sformatf("clock: %0d rising clk edges, too few to measure the period", clock_rises));
    else if (clock_last_ps - clock_first_ps != (clock_rises - 1 + clock_stops_seen) * clock_period_ps)
      fail($sformatf("clock: %0d periods took %0d ps, a mean of %0.3f ps, not %0d ps (%0d periods wrong)",
                     clock_rises - 1 + clock_stops_seen, clock_last_ps - clock_first_ps,
                     real'(clock_last_ps - clock_first_ps) / real'(clock_rises - 1 + clock_stops_seen),
                     clock_period_ps, clock_wrong));
    else if (clock_wrong != 0)
      fail($sformatf("clock: %0d periods were not %0d ps", clock_wrong, clock_period_ps));
  endfunction

  // DEVICE UNDER TEST

  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         scan_en        = 1'b0;
  logic [71:0]  scan_in        = '0;
  logic [71:0]  scan_out;
  logic [511:0] hw_tdata       = '0;
  logic [15:0]  hw_tuser       = '0;
  logic         hw_tvalid      = 1'b0;
  logic         hw_tlast       = 1'b0;
  logic         hw_tready;
  logic [511:0] pg_tdata;
  logic [5:0]   pg_tdest;
  logic [1:0]   pg_tuser;
  logic         pg_tvalid;
  logic         pg_tlast;
  logic [511:0] rp_tdata       = '0;
  logic         rp_tvalid      = 1'b0;
  logic         rp_tlast       = 1'b0;
  logic         rp_tready;
  logic [63:0]  die_busy       = '0;
  logic         pm_holdup      = 1'b0;
  logic [23:0]  pm_budget      = '0;
  logic         pm_flushing;
  logic         pm_done;
  logic         pm_short;
  logic [23:0]  pm_remaining;
  logic [15:0]  ring_in_data   = '0;
  logic         ring_in_valid  = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;

  plp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hw_tdata       (hw_tdata),
    .hw_tuser       (hw_tuser),
    .hw_tvalid      (hw_tvalid),
    .hw_tlast       (hw_tlast),
    .hw_tready      (hw_tready),
    .pg_tdata       (pg_tdata),
    .pg_tdest       (pg_tdest),
    .pg_tuser       (pg_tuser),
    .pg_tvalid      (pg_tvalid),
    .pg_tlast       (pg_tlast),
    .rp_tdata       (rp_tdata),
    .rp_tvalid      (rp_tvalid),
    .rp_tlast       (rp_tlast),
    .rp_tready      (rp_tready),
    .die_busy       (die_busy),
    .pm_holdup      (pm_holdup),
    .pm_budget      (pm_budget),
    .pm_flushing    (pm_flushing),
    .pm_done        (pm_done),
    .pm_short       (pm_short),
    .pm_remaining   (pm_remaining),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // FAILURES AND WATCHDOG

  int fail_count = 0;
  int fail_limit = 20;

  function automatic void fail(input string message);
    fail_count++;
    $display("BENCH FAIL cycle %0d (%0.2f ns): %s", cycle, $realtime, message);
    $error("%s", message);
    if (fail_count >= fail_limit)
      $fatal(1, "too many failures");
  endfunction

  function automatic void note(input string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  // The race sweeps of replay_holdup take about 2 ms.
  initial begin
    real limit_ns;
    limit_ns = selected("replay_holdup") ? 12000000.0 : 1500000.0;
    #(limit_ns);
    fail($sformatf("watchdog: the run did not finish within %0.1f ms", limit_ns / 1000000.0));
    $fatal(1, "watchdog");
  end

  // RANDOM NUMBERS

  // Own generator, so that every simulator draws the same stream from the seed.
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // Loops that call other functions carry Verilator's unroll_disable, because unrolled and inlined
  // they make its C++ too large to compile quickly.
  function automatic logic [511:0] random512();
    logic [511:0] value;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      value[64*i +: 64] = random64();
    return value;
  endfunction

  // CRC-32C

  logic [31:0] crc_table [256];

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'h82F63B78 : crc >> 1;
    return crc;
  endfunction

  function automatic void crc_setup();
    logic [31:0] crc;
    string text;
    for (int i = 0; i < 256; i++)
      crc_table[i] = crc_byte(32'd0, 8'(i));
    text = "123456789";
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_byte(crc, text[i]);
    if ((crc ^ 32'hFFFFFFFF) != 32'hE3069283)
      fail($sformatf("bench CRC-32C gives %h for the check string", crc ^ 32'hFFFFFFFF));
  endfunction

  // Beats are taken as 64 bytes from bits 7:0 up.
  function automatic logic [31:0] crc_beat(input logic [31:0] crc, input logic [511:0] beat);
    /*verilator unroll_disable*/
    for (int b = 0; b < 64; b++)
      crc = (crc >> 8) ^ crc_table[crc[7:0] ^ beat[8*b +: 8]];
    return crc;
  endfunction

  // FORMATS

  function automatic logic [63:0] header_word(input int slot, input int kind, input int beats,
                                              input logic [15:0] sequence_number);
    return {MAGIC, sequence_number, 15'd0, 9'(beats), 2'd0, 2'(kind), 4'(slot)};
  endfunction

  function automatic logic [63:0] trailer_word(input logic [31:0] crc, input logic [15:0] sequence_number);
    return {MAGIC, sequence_number, crc};
  endfunction

  function automatic logic [511:0] spread(input logic [63:0] word);
    return {8{word}};
  endfunction

  function automatic int slot_kind(input int slot);
    return slot < 8 ? 0 : 1;
  endfunction

  function automatic int slot_beats(input int slot);
    return slot < 8 ? 64 : 256;
  endfunction

  function automatic int slot_sram(input int slot);
    return slot < 8 ? 4 + slot % 2 : slot - 8;
  endfunction

  function automatic logic [15:0] host_user(input logic [1:0] op, input int stripe, input int fragment,
                                            input int target, input int row);
    return {2'b00, 8'(row), 1'(target), 1'(fragment), 2'(stripe), op};
  endfunction

  function automatic int log_next(input int pointer);
    return pointer == 255 ? 12 : pointer + 1;
  endfunction

  // REFERENCE STATE

  int           state = ST_RESET;
  bit           end_replay_pending = 0;
  bit           abort_open = 0;         // hold-up since the last core reset or acknowledge
  bit           checks_on = 0;
  int           core_assert_edge = 0;
  int           core_release_edge1 = -100;
  int           flush_edge1 = -1;       // first edge at which pm_holdup was high in a flush

  logic [511:0] slot_row   [12][256];
  bit           slot_known [12][256];
  bit           slot_valid [12];
  logic [1:0]   open_op    [12];
  int           open_count [12];
  logic [63:0]  descriptor [12];
  bit           descriptor_known [12];

  int           cost_ring [3] = '{1, 1, 1};   // fragment, parity, manifest
  logic [15:0]  flush_sequence = '0;
  int           log_pointer = 12;
  logic [15:0]  replay_failed = '0;
  logic [15:0]  dropped_mask = '0;

  function automatic logic [15:0] valid_mask();
    logic [15:0] mask = '0;
    for (int s = 0; s < 12; s++)
      mask[s] = slot_valid[s];
    return mask;
  endfunction

  function automatic void slot_empty(input int slot);
    slot_valid[slot] = 0;
    for (int r = 0; r < 256; r++)
      slot_known[slot][r] = 0;
  endfunction

  // A beat taken from the edge before the fall of rst_n to the eighth after it is lost with the slots. After
  // a shorter reset rp_tready can rise six cycles after rst_n, and the beats taken from then on count.
  function automatic bit reset_reaching(input int n);
    if (n < core_assert_edge - 1 || n >= core_assert_edge + 8)
      return 0;
    return core_release_edge1 <= core_assert_edge || n < core_release_edge1 + 5;
  endfunction

  // HOST WRITE DRIVER

  typedef struct packed {
    logic [511:0] data;
    logic [15:0]  user;
    logic         last;
  } host_beat_t;

  host_beat_t host_queue [$];
  host_beat_t host_current;
  bit         host_pin_valid = 0;       // hw_tvalid as driven for the coming edge
  bit         host_ready_seen = 0;      // hw_tready as it will be sampled at the coming edge
  bit         host_abort_request = 0;
  bit         host_accepted_last = 0;
  bit         host_valid_last = 0;
  int         host_accept_count = 0;
  int         host_accept_edge [6] = '{-1000, -1000, -1000, -1000, -1000, -1000};
  bit         host_cadence_on = 0;
  int         host_last_accept_edge = -1000;
  logic [15:0] host_last_accept_user = '0;

  function automatic void host_apply(input host_beat_t beat, input int edge_number);
    logic [1:0] op;
    int stripe;
    int fragment;
    int row;
    int target;
    op = beat.user[1:0];
    stripe = beat.user[3:2];
    fragment = beat.user[4];
    row = beat.user[13:6];
    if (op == OP_RELEASE) begin
      target = beat.user[5] ? 2 * stripe + fragment : 8 + stripe;
      slot_empty(target);
      open_count[target] = 0;
      open_op[target] = op;
    end else begin
      if (op == OP_PARK) begin
        target = 2 * stripe + fragment;
        row = row % 64;
        slot_row[target][row] = beat.data;
        slot_known[target][row] = 1;
      end else begin
        target = 8 + stripe;
        if (op == OP_LOAD) begin
          slot_row[target][row] = beat.data;
          slot_known[target][row] = 1;
        end else begin
          slot_row[target][row] = slot_row[target][row] ^ beat.data;
        end
      end
      slot_valid[target] = 1;
      open_op[target] = op;
      if (beat.last)
        open_count[target] = 0;
      else if (open_count[target] < OPEN_COUNT_MAX)
        open_count[target]++;
      host_accept_edge[slot_sram(target)] = edge_number;
    end
    host_last_accept_edge = edge_number;
    host_last_accept_user = beat.user;
    host_accept_count++;
  endfunction

  function automatic void host_step(input int n);
    bit accepted;
    accepted = host_pin_valid && host_ready_seen;

    // A beat taken while the reset is still reaching the flops is lost with the slots.
    if (accepted && reset_reaching(n))
      accepted = 0;

    // acceptance rules
    if (accepted) begin
      if (host_accepted_last)
        fail("host beats accepted at two consecutive edges");
      if (state == ST_FLUSH || state == ST_DONE) begin
        if (n > flush_edge1 + 2)
          fail($sformatf("host beat accepted at edge %0d after hold-up (edge 1 = %0d)", n, flush_edge1));
      end else if (state != ST_NORMAL && !end_replay_pending) begin
        fail("host beat accepted outside the normal state");
      end
      host_apply(host_current, n);
    end

    // one beat every two cycles while hw_tvalid is held
    if (host_cadence_on && state == ST_NORMAL && !end_replay_pending && host_pin_valid && host_valid_last &&
        !accepted && !host_accepted_last)
      fail("hw_tvalid held high for two cycles without an accepted beat");
    host_accepted_last = accepted;
    host_valid_last = host_pin_valid;

    // next beat
    if (accepted || host_abort_request)
      host_pin_valid = 0;
    if (host_abort_request) begin
      host_queue.delete();
      host_abort_request = 0;
    end
    if (!host_pin_valid && host_queue.size() > 0) begin
      host_current = host_queue.pop_front();
      host_pin_valid = 1;
    end
    if (host_pin_valid) begin
      hw_tdata = host_current.data;
      hw_tuser = host_current.user;
      hw_tlast = host_current.last;
    end else begin
      hw_tdata = random512();
      hw_tuser = 16'(random64());
      hw_tlast = random64() % 2 == 1;
    end
    hw_tvalid = host_pin_valid;
    host_ready_seen = hw_tready === 1'b1;
  endfunction

  // Queues one beat with random data. Fields that the operation does not use are random too.
  function automatic void host_push(input logic [1:0] op, input int stripe, input int fragment, input int target,
                                    input int row, input bit last);
    host_beat_t beat;
    if (op == OP_XOR || op == OP_LOAD)
      fragment = random_below(2);
    if (op != OP_RELEASE)
      target = random_below(2);
    if (op == OP_PARK)
      row = row % 64 + 64 * random_below(4);
    if (op == OP_RELEASE)
      row = random_below(256);
    beat.user = host_user(op, stripe, fragment, target, row);
    beat.data = random512();
    beat.last = last;
    host_queue.push_back(beat);
  endfunction

  // REPLAY DRIVER AND CHECKER MODEL

  typedef struct packed {
    logic [511:0] data;
    logic         last;
  } replay_beat_t;

  replay_beat_t replay_queue [$];
  replay_beat_t replay_current;
  bit           replay_pin_valid = 0;
  bit           replay_ready_seen = 0;
  bit           replay_abort_request = 0;
  bit           replay_accepted_last = 0;
  bit           replay_valid_last = 0;
  bit           replay_holdup = 0;      // hold-up raised in the replay state and not yet fallen
  int           replay_holdup_edge1 = -1;
  int           replay_index = 0;       // beats of the image in progress
  logic [511:0] replay_header;
  logic [511:0] replay_payload [260];
  logic [31:0]  replay_crc;
  int           replay_images = 0;      // images ended with rp_tlast
  int           replay_accept_count = 0;
  bit           replay_stale = 0;       // the beat on rp_tdata was held there across an abort or a core reset
  int           replay_stale_taken = 0;

  // A failing image empties every slot that one of its four header copies names.
  function automatic void replay_fail();
    logic [3:0]  named_slot;
    logic [15:0] named;
    named = '0;
    for (int i = 0; i < 4; i++) begin
      named_slot = replay_header[128*i +: 4];
      if (named_slot <= 11)
        named[named_slot] = 1;
    end
    for (int s = 0; s < 12; s++)
      if (named[s])
        slot_empty(s);
    replay_failed = replay_failed | (named != 0 ? named : 16'h8000);
  endfunction

  function automatic void replay_finish(input logic [511:0] trailer);
    logic [63:0] copy [4];
    logic [63:0] trailer_copy [4];
    bit          header_ok;
    bit          trailer_ok;
    int          slot;
    int          beats;
    int          written;
    for (int i = 0; i < 4; i++) begin
      copy[i] = replay_header[128*i +: 64];
      trailer_copy[i] = trailer[128*i +: 64];
    end
    slot = copy[0][3:0];
    beats = copy[0][16:8];
    header_ok = copy[0] == copy[1] && copy[0] == copy[2] && copy[0] == copy[3] && copy[0][63:48] == MAGIC &&
                slot <= 11 && copy[0][5:4] == 2'(slot_kind(slot)) && beats == slot_beats(slot);
    trailer_ok = replay_index == beats + 2 && trailer_copy[0] == trailer_copy[1] &&
                 trailer_copy[0] == trailer_copy[2] && trailer_copy[0] == trailer_copy[3] &&
                 trailer_copy[0][63:48] == MAGIC && trailer_copy[0][47:32] == copy[0][47:32] &&
                 trailer_copy[0][31:0] == (replay_crc ^ 32'hFFFFFFFF);
    if (header_ok && trailer_ok) begin
      for (int k = 0; k < beats; k++) begin
        slot_row[slot][k] = replay_payload[k];
        slot_known[slot][k] = 1;
      end
      slot_valid[slot] = 1;
    end else begin
      replay_fail();

      // Equal copies name one slot, and every lane writes the image's payload into that slot up to the
      // count, but never past the slot's last row. Those rows are known while the slot stays empty.
      if (copy[0] == copy[1] && copy[0] == copy[2] && copy[0] == copy[3] && slot <= 11) begin
        written = beats < slot_beats(slot) ? beats : slot_beats(slot);
        if (written > replay_index - 2)
          written = replay_index - 2;
        for (int k = 0; k < written; k++) begin
          slot_row[slot][k] = replay_payload[k];
          slot_known[slot][k] = 1;
        end
      end
    end
    replay_index = 0;
    replay_images++;
  endfunction

  function automatic void replay_apply(input replay_beat_t beat);
    replay_accept_count++;
    if (replay_holdup)
      return;
    replay_index++;
    if (replay_index == 1) begin
      replay_header = beat.data;
      replay_crc = crc_beat(32'hFFFFFFFF, beat.data);
    end else if (beat.last) begin
      replay_finish(beat.data);
    end else begin
      if (replay_index - 2 < 260)
        replay_payload[replay_index - 2] = beat.data;
      replay_crc = crc_beat(replay_crc, beat.data);
    end
  endfunction

  function automatic void replay_step(input int n);
    bit accepted;
    accepted = replay_pin_valid && replay_ready_seen;

    if (accepted && reset_reaching(n))
      accepted = 0;

    // acceptance rules
    if (accepted) begin
      if (state != ST_REPLAY)
        fail("replay beat accepted outside the replay state");
      else if (replay_holdup && n > replay_holdup_edge1 + 2)
        fail($sformatf("replay beat accepted at edge %0d during hold-up (edge 1 = %0d)", n, replay_holdup_edge1));
      if (replay_stale) begin
        replay_accept_count++;
        replay_stale_taken++;
      end else begin
        replay_apply(replay_current);
      end
    end

    // A beat still on the pins at the edge at which the core's flops enter reset (the third after rst_n
    // falls, also if rst_n has risen by then), or at an edge of the abort (from edge 4 of a hold-up in the
    // replay state), belongs to the interrupted replay until it is taken or withdrawn. The design takes it
    // and writes it nowhere.
    if (!replay_pin_valid || accepted)
      replay_stale = 0;
    else if (n == core_assert_edge + 2)
      replay_stale = 1;
    else if (state == ST_REPLAY && replay_holdup && n >= replay_holdup_edge1 + 3)
      replay_stale = 1;

    // one beat a cycle while rp_tvalid is held
    if (state == ST_REPLAY && !replay_holdup && replay_pin_valid && replay_valid_last && replay_accepted_last &&
        !accepted)
      fail("rp_tvalid held high and the replay stream missed a cycle");
    replay_accepted_last = accepted;
    replay_valid_last = replay_pin_valid;

    // next beat
    if (accepted || replay_abort_request)
      replay_pin_valid = 0;
    if (replay_abort_request) begin
      replay_queue.delete();
      replay_abort_request = 0;
    end
    if (!replay_pin_valid && replay_queue.size() > 0) begin
      replay_current = replay_queue.pop_front();
      replay_pin_valid = 1;
    end
    if (replay_pin_valid) begin
      rp_tdata = replay_current.data;
      rp_tlast = replay_current.last;
    end else begin
      rp_tdata = random512();
      rp_tlast = random64() % 2 == 1;
    end
    rp_tvalid = replay_pin_valid;
    replay_ready_seen = rp_tready === 1'b1;
  endfunction

  // DIE BUSY

  logic [63:0] busy_next = '0;           // pattern the tests ask for
  logic [63:0] busy_history [16] = '{default: '0};   // value sampled at edge e, at index e mod 16
  int          busy_start [64] = '{default: -1};     // first edge of the current busy run
  int          skid_count [64] = '{default: 0};
  int          skid_max = 0;

  function automatic void busy_step(input int n);
    logic [63:0] now;
    logic [63:0] previous;
    now = busy_history[n & 15];
    previous = busy_history[(n - 1) & 15];
    for (int d = 0; d < 64; d++) begin
      if (!now[d]) begin
        busy_start[d] = -1;
      end else if (!previous[d]) begin
        busy_start[d] = n;
        skid_count[d] = 0;
      end
    end
    die_busy = busy_next;
    busy_history[(n + 1) & 15] = busy_next;
  endfunction

  // FLUSH MODEL AND PROGRAM STREAM CHECKER

  bit           flush_active = 0;       // hold-up taken in the normal state, until core reset
  bit           flush_planned = 0;
  bit           flush_finished = 0;     // last trailer launched
  int           pick_start = 0;
  int           flush_seed = 0;
  int           flush_cost [3];
  bit           expected_short = 0;
  longint       expected_remaining = 0;
  int           plan_count = 0;
  int           plan_slot  [13];
  int           plan_beats [13];
  int           plan_die   [13];
  int           slot_image [12];
  int           entry_status [12];
  int           next_image = 0;
  int           flight_count = 0;
  int           flight_image [2];
  int           flight_picked [2];      // beats picked so far, header included
  int           flight_last_payload [2];
  logic [31:0]  flight_crc [2];
  int           round_robin_last = 63;
  bit           sram_read_seen [6];
  int           first_launch = -1;
  int           last_launch = -1;
  int           launch_count = 0;
  bit           flushing_seen = 0;
  int           remaining_last = 0;
  int           budget_value = 0;
  int           pg_ignore_until = 0;
  logic [511:0] capture [13][258];
  bit           compare_capture = 0;
  int           image_header_pick [13];
  int           image_header_launch [13];
  int           image_payload_launch [13];   // last payload beat
  int           image_trailer_launch [13];

  // channel cluster: an image without a trailer is dropped only after a core reset
  bit           channel_open [64];
  bit           channel_stale [64];
  int           channel_drops = 0;
  int           channel_drop_die = -1;

  function automatic void flush_begin();
    flush_active = 1;
    flush_planned = 0;
    flush_finished = 0;
    pick_start = flush_edge1 + 3;
    flush_seed = budget_value;
    flush_cost = cost_ring;
    next_image = 0;
    flight_count = 0;
    round_robin_last = 63;
    first_launch = -1;
    last_launch = -1;
    launch_count = 0;
    flushing_seen = 0;
    remaining_last = 1 << 24;
    for (int i = 0; i < 6; i++)
      sram_read_seen[i] = 0;
    for (int i = 0; i < 13; i++) begin
      image_header_pick[i] = -1;
      image_header_launch[i] = -1;
      image_payload_launch[i] = -1;
      image_trailer_launch[i] = -1;
    end
  endfunction

  function automatic void flush_plan();
    longint uncommitted;
    longint spent;
    int     fragments;
    fragments = 0;
    for (int s = 0; s < 8; s++)
      if (slot_valid[s])
        fragments++;
    uncommitted = longint'(flush_seed) - longint'(fragments) * 66 * flush_cost[0] - 5 * longint'(flush_cost[2]);
    expected_short = uncommitted < 0;
    plan_count = 0;
    dropped_mask = '0;
    for (int s = 0; s < 12; s++) begin
      slot_image[s] = -1;
      if (!slot_valid[s]) begin
        entry_status[s] = STATUS_EMPTY;
      end else if (s < 8 || 258 * longint'(flush_cost[1]) <= uncommitted) begin
        if (s >= 8)
          uncommitted -= 258 * longint'(flush_cost[1]);
        entry_status[s] = STATUS_WRITTEN;
        slot_image[s] = plan_count;
        plan_slot[plan_count] = s;
        plan_beats[plan_count] = slot_beats(s);
        plan_count++;
      end else begin
        entry_status[s] = STATUS_DROPPED;
        dropped_mask[s] = 1;
      end
    end
    plan_slot[plan_count] = MANIFEST_SLOT;
    plan_beats[plan_count] = 3;
    plan_count++;
    spent = 0;
    for (int i = 0; i < plan_count; i++)
      spent += longint'(plan_beats[i] + 2) * flush_cost[plan_slot[i] == MANIFEST_SLOT ? 2 : slot_kind(plan_slot[i])];
    expected_remaining = longint'(flush_seed) - spent;
    if (expected_remaining < 0)
      expected_remaining = 0;
    flush_planned = 1;
  endfunction

  function automatic logic [127:0] expected_entry(input int slot);
    logic [127:0] entry;
    entry = '0;
    entry[63:0] = descriptor[slot];
    entry[67:64] = 4'(slot);
    entry[69:68] = 2'(slot_kind(slot));
    entry[71:70] = 2'(entry_status[slot]);
    if (entry_status[slot] == STATUS_WRITTEN) begin
      entry[77:72] = 6'(plan_die[slot_image[slot]]);
      entry[86:78] = 9'(slot_beats(slot));
    end
    entry[87] = open_count[slot] != 0;
    entry[89:88] = open_op[slot];
    entry[98:90] = 9'(open_count[slot]);
    entry[127:112] = flush_sequence;
    return entry;
  endfunction

  // The operation field is only defined for an open packet.
  function automatic logic [127:0] entry_mask(input int slot);
    logic [127:0] mask;
    mask = '1;
    if (!descriptor_known[slot])
      mask[63:0] = '0;
    if (open_count[slot] == 0)
      mask[89:88] = '0;
    return mask;
  endfunction

  function automatic bit payload_may_wait(input int slot, input int pick);
    int sram;
    sram = slot_sram(slot);
    return !sram_read_seen[sram] && pick < host_accept_edge[sram] + PENDING_WINDOW;
  endfunction

  // Latest edge at which the entry of the slot may be staged. A started slot is decided at the pick of its
  // header, an empty or dropped one with the slot before it, slot 0 at flush start.
  function automatic int staging_bound(input int last_slot);
    int decided;
    int staged;
    decided = pick_start - 1;
    staged = decided;
    for (int s = 0; s <= last_slot; s++) begin
      if (slot_image[s] >= 0)
        decided = image_header_pick[slot_image[s]];
      staged = (decided > staged ? decided : staged) + STAGING_CYCLES;
    end
    return staged;
  endfunction

  function automatic bit die_owned(input int die);
    for (int a = 0; a < flight_count; a++)
      if (plan_die[flight_image[a]] == die)
        return 1;
    return 0;
  endfunction

  function automatic string beat_text(input int image, input int index);
    return $sformatf("image %0d (slot %0d) beat %0d", image, plan_slot[image], index);
  endfunction

  function automatic void check_content(input int image, input int index, input logic [31:0] crc);
    int           slot;
    int           beats;
    logic [511:0] expected;
    logic [511:0] mask;
    slot = plan_slot[image];
    beats = plan_beats[image];
    if (index == 0) begin
      expected = spread(header_word(slot, slot == MANIFEST_SLOT ? 2 : slot_kind(slot), beats, flush_sequence));
      mask = '1;
    end else if (index <= beats) begin
      if (slot == MANIFEST_SLOT) begin
        for (int lane = 0; lane < 4; lane++) begin
          expected[128*lane +: 128] = expected_entry(4 * (index - 1) + lane);
          mask[128*lane +: 128] = entry_mask(4 * (index - 1) + lane);
        end
      end else begin
        expected = slot_row[slot][index - 1];
        mask = slot_known[slot][index - 1] ? '1 : '0;
      end
    end else begin
      expected = spread(trailer_word(crc, flush_sequence));
      mask = '1;
    end
    if (((pg_tdata ^ expected) & mask) !== '0)
      fail($sformatf("%s data differs at bits %h", beat_text(image, index), (pg_tdata ^ expected) & mask));
    if (compare_capture && capture[slot][index] !== pg_tdata)
      fail($sformatf("%s differs from the same beat of the first flush", beat_text(image, index)));
    capture[slot][index] = pg_tdata;
  endfunction

  function automatic void flush_pick(input int n);
    int          pick;
    logic [63:0] busy;
    bit          seen;
    int          choice;
    int          header_die;
    int          image;
    int          die;
    int          ready;
    int          index;
    pick = n - PICK_TO_PIN;
    busy = busy_history[(n - PICK_TO_PIN - 1) & 15];
    seen = pg_tvalid === 1'b1;
    choice = -1;
    header_die = -1;

    // images in flight, oldest first
    for (int a = 0; a < flight_count; a++) begin
      if (choice < 0) begin
        image = flight_image[a];
        if (flight_picked[a] > plan_beats[image] && plan_slot[image] == MANIFEST_SLOT)
          ready = pick >= flight_last_payload[a] + 1 && flight_count == 1;
        else if (flight_picked[a] > plan_beats[image])
          ready = pick >= flight_last_payload[a] + CRC_TURNAROUND;
        else if (plan_slot[image] == MANIFEST_SLOT)
          ready = pick > staging_bound(4 * flight_picked[a] - 1) ? 1 : 2;
        else if (!payload_may_wait(plan_slot[image], pick))
          ready = 1;
        else
          ready = 2;
        if (busy[plan_die[image]])
          ready = 0;
        if (ready == 1 || (ready == 2 && seen && pg_tdest == plan_die[image]))
          choice = a;
      end
    end

    // next image on the next idle die
    if (choice < 0 && flight_count < 2 && next_image < plan_count) begin
      for (int i = 1; i <= 64; i++) begin
        die = (round_robin_last + i) % 64;
        if (header_die < 0 && !busy[die] && !die_owned(die))
          header_die = die;
      end
      if (header_die >= 0)
        choice = 2;
    end

    if (choice < 0) begin
      if (seen)
        fail($sformatf("beat for die %0d launched at edge %0d, but no beat could be picked at edge %0d",
                       pg_tdest, n, pick));
      return;
    end
    if (!seen) begin
      if (choice == 2)
        fail($sformatf("no beat at edge %0d: the header of image %0d (slot %0d) on die %0d was due (pick %0d)",
                       n, next_image, plan_slot[next_image], header_die, pick));
      else
        fail($sformatf("no beat at edge %0d: %s on die %0d was ready (pick %0d)", n,
                       beat_text(flight_image[choice], flight_picked[choice]), plan_die[flight_image[choice]], pick));
      return;
    end
    if ($isunknown({pg_tdest, pg_tuser, pg_tlast}))
      fail("program stream control unknown");

    if (choice == 2) begin
      // header
      image = next_image;
      if (pg_tdest !== 6'(header_die) || pg_tuser !== 2'd1 || pg_tlast !== 1'b0) begin
        fail($sformatf("expected the header of image %0d (slot %0d) on die %0d at edge %0d, saw die %0d kind %0d",
                       image, plan_slot[image], header_die, n, pg_tdest, pg_tuser));
        return;
      end
      plan_die[image] = header_die;
      image_header_pick[image] = pick;
      image_header_launch[image] = n;
      round_robin_last = header_die;
      flight_image[flight_count] = image;
      flight_picked[flight_count] = 1;
      flight_crc[flight_count] = crc_beat(32'hFFFFFFFF, pg_tdata);
      flight_count++;
      next_image++;
      check_content(image, 0, 32'd0);
    end else begin
      image = flight_image[choice];
      index = flight_picked[choice];
      die = plan_die[image];
      if (pg_tdest !== 6'(die)) begin
        fail($sformatf("expected %s on die %0d at edge %0d, saw die %0d", beat_text(image, index), die, n, pg_tdest));
        return;
      end
      if (index <= plan_beats[image]) begin
        // payload
        if (pg_tuser !== 2'd0 || pg_tlast !== 1'b0)
          fail($sformatf("%s: kind %0d last %0d, expected a payload beat", beat_text(image, index), pg_tuser, pg_tlast));
        check_content(image, index, 32'd0);
        flight_crc[choice] = crc_beat(flight_crc[choice], pg_tdata);
        if (plan_slot[image] != MANIFEST_SLOT)
          sram_read_seen[slot_sram(plan_slot[image])] = 1;
        if (index == plan_beats[image]) begin
          flight_last_payload[choice] = pick;
          image_payload_launch[image] = n;
        end
        flight_picked[choice]++;
      end else begin
        // trailer
        if (pg_tuser !== 2'd2 || pg_tlast !== 1'b1)
          fail($sformatf("%s: kind %0d last %0d, expected a trailer", beat_text(image, index), pg_tuser, pg_tlast));
        check_content(image, index, flight_crc[choice] ^ 32'hFFFFFFFF);
        image_trailer_launch[image] = n;
        if (choice == 0 && flight_count == 2) begin
          flight_image[0] = flight_image[1];
          flight_picked[0] = flight_picked[1];
          flight_last_payload[0] = flight_last_payload[1];
          flight_crc[0] = flight_crc[1];
        end
        flight_count--;
        if (flight_count == 0 && next_image == plan_count)
          flush_finished = 1;
      end
    end

    // launch record and skid bound
    die = pg_tdest;
    channel_beat(die, pg_tuser);
    if (first_launch < 0)
      first_launch = n;
    last_launch = n;
    launch_count++;
    if (busy_start[die] >= 0) begin
      skid_count[die]++;
      if (n - busy_start[die] + 1 > skid_max)
        skid_max = n - busy_start[die] + 1;
      if (n > busy_start[die] + SKID_BEATS - 1 || skid_count[die] > SKID_BEATS)
        fail($sformatf("beat for die %0d launched at edge %0d, its busy bit sampled high since edge %0d",
                       die, n, busy_start[die]));
    end
    if (!flush_finished && pm_flushing !== 1'b1)
      fail("pm_flushing low while the flush is running");
  endfunction

  function automatic void channel_beat(input int die, input logic [1:0] kind);
    if (kind == 2'd1) begin
      if (channel_open[die] && channel_stale[die]) begin
        channel_drops++;
        channel_drop_die = die;
        note($sformatf("channel drops the unfinished image of die %0d", die));
      end else if (channel_open[die]) begin
        fail($sformatf("header for die %0d, which holds an unfinished image", die));
      end
      channel_open[die] = 1;
      channel_stale[die] = 0;
    end else begin
      if (!channel_open[die] || channel_stale[die])
        fail($sformatf("beat of kind %0d for die %0d, which has no image open", kind, die));
      if (kind == 2'd2)
        channel_open[die] = 0;
    end
  endfunction

  bit trace_beats = 0;

  function automatic void program_step(input int n);
    if (trace_beats && pg_tvalid === 1'b1)
      $display("beat edge %0d die %0d kind %0d last %0d data %h", n, pg_tdest, pg_tuser, pg_tlast, pg_tdata[63:0]);
    if (flush_active && !flush_finished && n - PICK_TO_PIN >= pick_start) begin
      if (!flush_planned)
        flush_plan();
      flush_pick(n);
    end else if (pg_tvalid !== 1'b0 && n >= pg_ignore_until && checks_on) begin
      fail($sformatf("program beat at edge %0d outside a flush", n));
    end
    if (pg_tvalid === 1'b0 && n >= pg_ignore_until && checks_on
        && {pg_tdata, pg_tdest, pg_tuser, pg_tlast} !== '0)
      fail($sformatf("program stream not low between beats at edge %0d", n));
  endfunction

  // POWER MANAGER PINS AND STATE RULES

  function automatic void power_step(input int n);
    if (state == ST_FLUSH && flush_active) begin
      if (pm_flushing === 1'b1)
        flushing_seen = 1;
      // The running budget only falls once beats leave.
      if (first_launch >= 0 && pm_remaining > remaining_last)
        fail($sformatf("pm_remaining rose from %0d to %0d", remaining_last, pm_remaining));
      if (first_launch >= 0)
        remaining_last = pm_remaining;
      if (pm_done === 1'b1) begin
        if (!flush_finished) begin
          fail("pm_done high before the last beat of the flush left");
        end else begin
          if (!flushing_seen)
            fail("pm_flushing never rose during the flush");
          if (pm_flushing !== 1'b0)
            fail("pm_flushing still high with pm_done");
          if (longint'(pm_remaining) != expected_remaining)
            fail($sformatf("pm_remaining %0d at the end of the flush, expected %0d", pm_remaining, expected_remaining));
          if (pm_short !== expected_short)
            fail($sformatf("pm_short %0d, expected %0d", pm_short, expected_short));
          state = ST_DONE;
        end
      end
    end else if (state == ST_DONE) begin
      if (pm_done !== 1'b1)
        fail("pm_done fell before core reset");
      if (pm_flushing !== 1'b0)
        fail("pm_flushing high in the done state");
      if (pm_short !== expected_short)
        fail("pm_short changed in the done state");
    end

    // pm_budget must hold until pm_flushing rises, and is not read after
    if (flush_active && flushing_seen)
      pm_budget = 24'(random64());
    else
      pm_budget = 24'(budget_value);
  endfunction

  function automatic void state_rules(input int n);
    if ($isunknown({hw_tready, rp_tready, pg_tvalid, pm_flushing, pm_done, pm_short, pm_remaining}))
      fail("a control output is unknown");
    // After a reset of one or two cycles the model is in the replay state before the flops enter reset.
    if (n >= core_assert_edge && n < core_assert_edge + 3)
      return;
    case (state)
      ST_RESET: begin
        if (n >= core_assert_edge + 8 &&
            ({hw_tready, rp_tready, pg_tvalid, pm_flushing, pm_done, pm_short} !== 6'd0 || pm_remaining !== 24'd0))
          fail("outputs not low during core reset");
      end
      ST_REPLAY: begin
        if (!end_replay_pending && hw_tready !== 1'b0)
          fail("hw_tready high in the replay state");
        if ({pm_flushing, pm_done, pm_short} !== 3'd0)
          fail("pm_ outputs high in the replay state");
        if (replay_holdup && n >= replay_holdup_edge1 + 2 && rp_tready !== 1'b0)
          fail("rp_tready high during hold-up in the replay state");
        if (!replay_holdup && n == core_release_edge1 + 5 && rp_tready !== 1'b1)
          fail("rp_tready not high six cycles after rst_n rose");
      end
      ST_NORMAL: begin
        if (!end_replay_pending && rp_tready !== 1'b0)
          fail("rp_tready high in the normal state");
        if ({pm_flushing, pm_done, pm_short} !== 3'd0)
          fail("pm_ outputs high in the normal state");
      end
      ST_FLUSH, ST_DONE: begin
        if (n >= flush_edge1 + 2 && hw_tready !== 1'b0)
          fail($sformatf("hw_tready high at edge %0d, hold-up edge 1 was %0d", n, flush_edge1));
        if (rp_tready !== 1'b0)
          fail("rp_tready high during or after a flush");
      end
      default: ;
    endcase
  endfunction

  // HOLD-UP AGAINST END_REPLAY

  // While END_REPLAY races a hold-up pulse, the bench cannot tell in advance whether the hold-up finds the
  // block in the normal state. pm_flushing rising decides it, and the flush is then checked from edge 1 on.
  localparam int RACE_PULSE  = 4;        // cycles of pm_holdup high
  localparam int RACE_LONG   = 256;
  localparam int RACE_GAP    = 8;        // low cycles between two pulses
  localparam int RACE_FINE   = 24;       // offsets swept one cycle at a time at a line's end
  localparam int RACE_STRIDE = 4;
  localparam int RACE_DECIDE = 6;        // pm_flushing has risen by edge 7 if a flush started

  bit  race_watch = 0;
  int  race_edge1 = -1;
  bit  race_flushed = 0;

  function automatic void race_step(input int n);
    if (!race_watch || n < race_edge1)
      return;
    if (pm_flushing === 1'b1) begin
      race_watch = 0;
      race_flushed = 1;
      replay_holdup = 0;
      state = ST_FLUSH;
      flush_edge1 = race_edge1;
      flush_begin();
    end else if (n >= race_edge1 + RACE_DECIDE) begin
      race_watch = 0;
      race_flushed = 0;
      replay_index = 0;
      /*verilator unroll_disable*/
      for (int s = 0; s < 12; s++)
        slot_empty(s);
    end
  endfunction

  // CYCLE ENGINE

  // Every pin is driven and every output sampled at the falling edge, half a cycle from the DUT's edges.
  always @(negedge clk) begin
    race_step(cycle);
    if (checks_on)
      state_rules(cycle);
    host_step(cycle);
    replay_step(cycle);
    busy_step(cycle);
    program_step(cycle);
    power_step(cycle);
  end

  // NODE'S VIEW OF THE CORE RESET
  // The node sees the core in reset from the third ring_clk edge after rst_n falls to the fourth after it
  // rises, however short the reset. A core-domain request is open from the edge after the one that samples
  // its first flit to the edge that launches its status flit. A read of RING_STATUS returns the view at the
  // edge before the one that launches its status flit. A change of rst_n at the time of a ring edge may count
  // at either edge, so replies near one are not judged.
  int      ring_edge = 0;              // rising ring_clk edges so far
  int      node_fall_edges = 1000;     // ring edges since rst_n last fell, the first one after it as 1
  int      node_rise_edges = 1000;
  bit      node_in_reset = 1;          // at the last ring edge
  bit [1:0] node_in_reset_before = '1; // at the two edges before it, the later one in bit 0
  int      node_unsure_until = -1;
  realtime node_change_time = -1.0;
  realtime ring_rise_time = -1.0;
  bit      ring_span_open = 0;
  int      ring_span_first = 0;
  bit      ring_span_reset = 0;
  bit      ring_span_unsure = 0;
  bit      ring_reply_reset = 0;       // the last reply's request saw the core in reset
  bit      ring_reply_unsure = 0;
  bit [1:0] ring_reply_view = '0;      // node_in_reset_before at the last reply's status flit
  bit      ring_reply_view_unsure = 0;
  bit      ring_request_write = 0;     // write bit of the last request sent
  int      ring_reply_cycle = 0;       // clk edges at its status flit

  function automatic void node_reset_change(input bit rise);
    if (rise)
      node_rise_edges = 0;
    else
      node_fall_edges = 0;
    node_change_time = $realtime;
    if (node_change_time == ring_rise_time)
      node_unsure_until = ring_edge + 6;
  endfunction

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_rise_time = $realtime;
    if (ring_rise_time == node_change_time)
      node_unsure_until = ring_edge + 6;
    node_fall_edges++;
    node_rise_edges++;
    node_in_reset_before = {node_in_reset_before[0], node_in_reset};
    node_in_reset = node_fall_edges >= 3 && (rst_n !== 1'b1 || node_rise_edges <= 4);
    if (ring_span_open && ring_edge >= ring_span_first) begin
      ring_span_reset |= node_in_reset;
      ring_span_unsure |= ring_edge <= node_unsure_until;
    end
  end

  function automatic bit core_domain(input logic [7:0] address);
    return (address >= REG_CONTROL && address <= REG_LOG_POINTER) || address == REG_MAN_INDEX ||
           address == REG_MAN_COMMAND || (address >= REG_MAN_DATA && address <= REG_MAN_DATA + 8'd7);
  endfunction

  // status 1 and data 0 exactly when the node saw the core in reset
  function automatic void check_reset_status(input logic [7:0] address, input logic [1:0] status,
                                             input logic [15:0] data);
    if (!core_domain(address) || ring_reply_unsure)
      return;
    if (ring_reply_reset && (status !== 2'd1 || data !== 16'd0))
      fail($sformatf("ring reply for %h: status %0d data %h, expected status 1 (core seen in reset while open)",
                     address, status, data));
    else if (!ring_reply_reset && status === 2'd1)
      fail($sformatf("ring reply for %h: status 1, but the node never saw the core in reset while it was open",
                     address));
  endfunction

  function automatic void check_ring_status(input logic [7:0] address, input logic [1:0] status,
                                            input logic [15:0] data);
    if (address != REG_RING_STATUS || ring_request_write || status !== 2'd0 || ring_reply_view_unsure)
      return;
    if (data !== {15'd0, ring_reply_view[0]})
      fail($sformatf("RING_STATUS reads %h, expected %h, the view at the edge before the status flit", data,
                     {15'd0, ring_reply_view[0]}));
  endfunction

  // REGISTER RING

  localparam int RING_ACCESS = 1;        // request and reply
  localparam int RING_SEND   = 2;        // request only, the reply is collected later
  localparam int RING_RAW    = 3;        // two flits, also during ring reset, with no request opened

  int          ring_command = 0;
  bit          ring_command_write;
  logic [7:0]  ring_command_address;
  logic [15:0] ring_command_data;
  bit          ring_finished = 0;
  logic [1:0]  ring_result_status;
  logic [15:0] ring_result_data;
  int          ring_phase = 0;
  int          ring_waited = 0;
  bit          ring_open = 0;
  int          ring_reply_phase = 0;
  bit          ring_reply_ready = 0;
  logic [15:0] ring_reply_head;
  logic [15:0] ring_reply_data;
  int          ring_reset_edges = 0;
  bit          ring_checks_on = 0;
  realtime     ring_flit0_time = 0.0;    // the last request's first flit went on ring_in
  int          ring_flit1_cycle = 0;

  function automatic void ring_finish();
    ring_result_status = 2'd3;
    ring_result_data = '0;
    if (ring_command == RING_ACCESS) begin
      if (!ring_reply_ready) begin
        fail($sformatf("no ring reply for address %h", ring_command_address));
      end else begin
        ring_reply_ready = 0;
        ring_result_status = ring_reply_head[15:14];
        ring_result_data = ring_reply_data;
        if (ring_reply_head[7:0] !== ring_command_address)
          fail($sformatf("ring reply names address %h, request was %h", ring_reply_head[7:0], ring_command_address));
        if ((ring_command_write || ring_result_status != 2'd0) && ring_result_data !== 16'd0)
          fail($sformatf("ring reply to address %h: data %h, expected zero", ring_command_address, ring_result_data));
        check_reset_status(ring_command_address, ring_result_status, ring_result_data);
        check_ring_status(ring_command_address, ring_result_status, ring_result_data);
      end
    end
    ring_command = 0;
    ring_phase = 0;
    ring_finished = 1;
  endfunction

  always @(negedge ring_clk) begin
    // replies
    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_open = 0;
      ring_span_open = 0;
      ring_reply_phase = 0;
      ring_reply_ready = 0;
      if (ring_checks_on && ring_reset_edges >= 3 && ring_out_valid !== 1'b0)
        fail("ring_out_valid not low during ring reset");
    end else begin
      ring_reset_edges = 0;
      if (ring_checks_on && $isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail("ring_out_data unknown in a reply");
      if (ring_reply_phase == 1) begin
        if (ring_out_valid !== 1'b1)
          fail("reply flit 1 did not follow flit 0");
        ring_reply_data = ring_out_data;
        ring_reply_phase = 0;
        ring_open = 0;
        ring_reply_ready = 1;
      end else if (ring_out_valid === 1'b1) begin
        if (!ring_open)
          fail($sformatf("ring reply %h without an open request", ring_out_data));
        ring_reply_head = ring_out_data;
        ring_reply_phase = 1;
        ring_reply_reset = ring_span_reset;
        ring_reply_unsure = ring_span_unsure;
        ring_reply_view = node_in_reset_before;
        ring_reply_view_unsure = ring_edge - 1 <= node_unsure_until;
        ring_reply_cycle = cycle;
        ring_span_open = 0;
      end
    end

    // requests
    if (!ring_rst_n && ring_command != 0 && ring_command != RING_RAW) begin
      ring_in_valid = 1'b0;
      ring_finish();
    end else begin
      case (ring_phase)
        0: begin
          if (ring_command != 0) begin
            ring_in_valid = 1'b1;
            ring_in_data = {ring_command_write, 7'd0, ring_command_address};
            if (ring_command != RING_RAW) begin
              ring_open = 1;
              ring_reply_ready = 0;
              ring_span_open = 1;
              ring_span_first = ring_edge + 2;
              ring_span_reset = 0;
              ring_span_unsure = 0;
              ring_flit0_time = $realtime;
              ring_request_write = ring_command_write;
            end
            ring_phase = 1;
          end else begin
            ring_in_valid = 1'b0;
            ring_in_data = 16'(random64());
          end
        end
        1: begin
          ring_in_data = ring_command_data;
          ring_flit1_cycle = cycle;
          ring_waited = 0;
          if (ring_command == RING_ACCESS)
            ring_phase = 2;
          else
            ring_finish();
        end
        default: begin
          ring_in_valid = 1'b0;
          ring_in_data = 16'(random64());
          ring_waited++;
          if (ring_reply_ready || ring_waited > 400)
            ring_finish();
        end
      endcase
    end
  end

  task automatic ring_run(input int command, input bit write, input logic [7:0] address, input logic [15:0] data);
    ring_command_write = write;
    ring_command_address = address;
    ring_command_data = data;
    ring_finished = 0;
    ring_command = command;
    wait (ring_finished);
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [1:0] status, output logic [15:0] read_data);
    ring_run(RING_ACCESS, write, address, data);
    status = ring_result_status;
    read_data = ring_result_data;
  endtask

  // Waits for the reply to a request sent with RING_SEND.
  task automatic ring_collect(input logic [7:0] address, output logic [1:0] status, output logic [15:0] data);
    for (int i = 0; i < 400 && !ring_reply_ready; i++)
      @(negedge ring_clk);
    status = 2'd3;
    data = '0;
    if (!ring_reply_ready) begin
      fail($sformatf("no ring reply for address %h", address));
    end else begin
      ring_reply_ready = 0;
      status = ring_reply_head[15:14];
      data = ring_reply_data;
      if (ring_reply_head[7:0] !== address)
        fail($sformatf("ring reply names address %h, request was %h", ring_reply_head[7:0], address));
      check_reset_status(address, status, data);
      check_ring_status(address, status, data);
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [1:0]  status;
    logic [15:0] read_data;
    ring_access(1, address, data, status, read_data);
    if (status !== 2'd0)
      fail($sformatf("ring write of %h: status %0d", address, status));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    logic [1:0] status;
    ring_access(0, address, 16'(random64()), status, data);
    if (status !== 2'd0)
      fail($sformatf("ring read of %h: status %0d", address, status));
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    ring_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (register %h) reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic ring_expect_status(input bit write, input logic [7:0] address, input logic [1:0] expected,
                                    input string what);
    logic [1:0]  status;
    logic [15:0] data;
    ring_access(write, address, 16'h00A5, status, data);
    if (status !== expected)
      fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
  endtask

  // TEST STEPS

  task automatic sync();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) sync();
  endtask

  function automatic void model_core_reset();
    state = ST_RESET;
    end_replay_pending = 0;
    flush_active = 0;
    flush_finished = 0;
    flush_edge1 = -1;
    compare_capture = 0;
    replay_holdup = 0;
    replay_index = 0;
    abort_open = 0;
    /*verilator unroll_disable*/
    for (int s = 0; s < 12; s++) begin
      slot_empty(s);
      open_count[s] = 0;
      open_op[s] = OP_XOR;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++)
      host_accept_edge[i] = -1000;
    flush_sequence = '0;
    log_pointer = 12;
    replay_failed = '0;
    dropped_mask = '0;
    host_cadence_on = 0;
  endfunction

  function automatic void core_reset_assert();
    rst_n = 1'b0;
    pm_holdup = 1'b0;
    core_assert_edge = cycle + 1;
    pg_ignore_until = cycle + 9;
    node_reset_change(0);
    model_core_reset();
    /*verilator unroll_disable*/
    for (int d = 0; d < 64; d++)
      channel_stale[d] = channel_open[d];
  endfunction

  function automatic void core_reset_release();
    rst_n = 1'b1;
    core_release_edge1 = cycle + 1;
    node_reset_change(1);
    state = ST_REPLAY;
  endfunction

  task automatic core_reset_begin();
    sync();
    core_reset_assert();
  endtask

  task automatic core_reset_end();
    sync();
    core_reset_release();
  endtask

  task automatic ring_reset_begin();
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    cost_ring = '{1, 1, 1};
  endtask

  task automatic ring_reset_end();
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
  endtask

  // Waits until the ring node no longer sees the core in reset.
  task automatic wait_core_visible();
    logic [15:0] data;
    data = 16'd1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 40 && data[0] !== 1'b0; i++)
      ring_read(REG_RING_STATUS, data);
    if (data[0] !== 1'b0)
      fail("RING_STATUS still shows the core in reset");
  endtask

  task automatic power_up();
    model_core_reset();
    /*verilator unroll_disable*/
    for (int s = 0; s < 12; s++)
      descriptor_known[s] = 0;
    /*verilator unroll_disable*/
    for (int d = 0; d < 64; d++) begin
      channel_open[d] = 0;
      channel_stale[d] = 0;
    end
    core_assert_edge = 1;
    pg_ignore_until = 9;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      busy_history[i] = '0;
    /*verilator unroll_disable*/
    for (int d = 0; d < 64; d++)
      busy_start[d] = -1;
    wait_cycles(12);
    checks_on = 1;
    repeat (2) @(negedge ring_clk);
    ring_checks_on = 1;
    ring_reset_end();
    repeat (3) @(negedge ring_clk);
    core_reset_end();
    wait_cycles(8);
    wait_core_visible();
  endtask

  // END_REPLAY fails an image whose trailer has not arrived. An open abort drops the command.
  task automatic end_replay();
    end_replay_pending = 1;
    ring_write(REG_CONTROL, 16'h0001);
    if (!abort_open) begin
      if (state == ST_REPLAY && !replay_holdup && replay_index > 0) begin
        replay_fail();
        replay_index = 0;
      end
      if (state == ST_REPLAY)
        state = ST_NORMAL;
    end
    end_replay_pending = 0;
    host_cadence_on = 1;
  endtask

  // Firmware's acknowledge of an abort, once STATE shows the hold-up low.
  task automatic abort_acknowledge();
    logic [15:0] data;
    data = 16'h0004;
    /*verilator unroll_disable*/
    for (int i = 0; i < 40 && data[2] !== 1'b0; i++)
      ring_read(REG_STATE, data);
    if (data[2] !== 1'b0)
      fail("STATE still shows hold-up, so the abort cannot be acknowledged");
    ring_write(REG_CONTROL, 16'h0002);
    if (!pm_holdup)
      abort_open = 0;
  endtask

  task automatic set_costs(input int fragment, input int parity, input int manifest);
    ring_write(REG_COST_FRAGMENT, 16'(fragment));
    ring_write(REG_COST_PARITY, 16'(parity));
    ring_write(REG_COST_MANIFEST, 16'(manifest));
    cost_ring = '{fragment, parity, manifest};
  endtask

  task automatic set_flush_sequence(input logic [15:0] value);
    ring_write(REG_FLUSH_SEQ, value);
    flush_sequence = value;
  endtask

  task automatic set_log_pointer(input int value);
    ring_write(REG_LOG_POINTER, 16'(value));
    log_pointer = value;
  endtask

  // Writes the low half of entries 0 to 11. Words 1 to 3 are shared by all twelve.
  task automatic write_descriptors(input bit again);
    logic [47:0] common;
    logic [15:0] own;
    common = again ? descriptor[0][63:16] : 48'(random64());
    /*verilator unroll_disable*/
    for (int w = 1; w < 4; w++)
      ring_write(REG_MAN_DATA + 8'(w), common[16*(w-1) +: 16]);
    /*verilator unroll_disable*/
    for (int s = 0; s < 12; s++) begin
      own = again ? descriptor[s][15:0] : 16'(random64());
      ring_write(REG_MAN_INDEX, 16'(s));
      ring_write(REG_MAN_DATA, own);
      ring_write(REG_MAN_COMMAND, 16'h0002);
      descriptor[s] = {common, own};
      descriptor_known[s] = 1;
    end
  endtask

  task automatic read_entry(input int index, output logic [127:0] entry);
    logic [15:0] data;
    ring_write(REG_MAN_INDEX, 16'(index));
    ring_write(REG_MAN_COMMAND, 16'h0001);
    /*verilator unroll_disable*/
    for (int w = 0; w < 8; w++) begin
      ring_read(REG_MAN_DATA + 8'(w), data);
      entry[16*w +: 16] = data;
    end
  endtask

  task automatic host_wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((host_queue.size() > 0 || host_pin_valid) && waited < limit) begin
      sync();
      waited++;
    end
    if (host_queue.size() > 0 || host_pin_valid)
      fail("host beats not accepted in time");
    wait_cycles(PENDING_WINDOW);
  endtask

  task automatic host_abort();
    host_abort_request = 1;
    wait_cycles(2);
  endtask

  task automatic replay_wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((replay_queue.size() > 0 || replay_pin_valid) && waited < limit) begin
      sync();
      waited++;
    end
    if (replay_queue.size() > 0 || replay_pin_valid)
      fail("replay beats not accepted in time");
    wait_cycles(24);
  endtask

  task automatic replay_abort();
    replay_abort_request = 1;
    wait_cycles(2);
  endtask

  // Host packets that fill a slot: every row, one packet, closed by hw_tlast.
  function automatic void fill_fragment(input int slot);
    /*verilator unroll_disable*/
    for (int r = 0; r < 64; r++)
      host_push(OP_PARK, slot / 2, slot % 2, 0, r, r == 63);
  endfunction

  function automatic void fill_parity(input int slot);
    /*verilator unroll_disable*/
    for (int r = 0; r < 256; r++)
      host_push(OP_LOAD, slot - 8, 0, 0, r, r == 255);
  endfunction

  function automatic void xor_rows(input int slot, input int count);
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++)
      host_push(OP_XOR, slot - 8, 0, 0, random_below(256), i == count - 1);
  endfunction

  function automatic void fill_all();
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      fill_fragment(s);
    /*verilator unroll_disable*/
    for (int s = 8; s < 12; s++)
      fill_parity(s);
  endfunction

  task automatic holdup_rise();
    sync();
    pm_holdup = 1'b1;
    abort_open = 1;
    if (state == ST_NORMAL) begin
      flush_edge1 = cycle + 1;
      state = ST_FLUSH;
      flush_begin();
    end else if (state == ST_REPLAY) begin
      replay_holdup = 1;
      replay_holdup_edge1 = cycle + 1;
      replay_index = 0;
      /*verilator unroll_disable*/
      for (int s = 0; s < 12; s++)
        slot_empty(s);
    end
  endtask

  task automatic holdup_fall();
    sync();
    pm_holdup = 1'b0;
    replay_holdup = 0;
  endtask

  task automatic flush_wait_done(input int limit);
    int waited;
    waited = 0;
    while (state != ST_DONE && waited < limit) begin
      sync();
      waited++;
    end
    if (state != ST_DONE)
      fail($sformatf("flush not done after %0d cycles (%0d beats seen)", limit, launch_count));
  endtask

  task automatic flush_check_registers();
    ring_expect(REG_STATE, {12'd0, expected_short, pm_holdup, 2'd3}, "STATE after the flush");
    ring_expect(REG_DROPPED, dropped_mask, "DROPPED");
    /*verilator unroll_disable*/
    for (int k = 0; k < 12; k++)
      log_pointer = log_next(log_pointer);
    ring_expect(REG_LOG_POINTER, 16'(log_pointer), "LOG_POINTER after the flush");
  endtask

  task automatic run_flush(input int seed, input int limit);
    budget_value = seed;
    wait_cycles(2);
    holdup_rise();
    flush_wait_done(limit);
    flush_check_registers();
  endtask

  // Checks that log entries written by the last flush match the manifest image, from the entry of first_slot.
  task automatic check_log(input int first_pointer, input int count, input int first_slot = 0);
    logic [127:0] entry;
    logic [127:0] image_entry;
    int           pointer;
    pointer = first_pointer;
    /*verilator unroll_disable*/
    for (int k = 0; k < first_slot; k++)
      pointer = log_next(pointer);
    /*verilator unroll_disable*/
    for (int k = first_slot; k < first_slot + count; k++) begin
      read_entry(pointer, entry);
      image_entry = capture[MANIFEST_SLOT][1 + k / 4][128 * (k % 4) +: 128];
      if (entry !== image_entry)
        fail($sformatf("log entry %0d holds %h, the manifest image has %h for slot %0d", pointer, entry,
                       image_entry, k));
      pointer = log_next(pointer);
    end
  endtask

  task automatic print_figures();
    $display("FIGURE flush_cycles %0d", last_launch - flush_edge1 + 1);
    $display("FIGURE holdup_cycles %0d", first_launch - flush_edge1 + 1);
    $display("FIGURE flush_gap_cycles %0d", last_launch - first_launch + 1 - launch_count);
  endtask

  // REPLAY IMAGES

  logic [511:0] image_buffer [264];
  int           image_length = 0;

  function automatic void image_seal(input logic [15:0] sequence_number);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    /*verilator unroll_disable*/
    for (int k = 0; k < image_length - 1; k++)
      crc = crc_beat(crc, image_buffer[k]);
    image_buffer[image_length - 1] = spread(trailer_word(crc ^ 32'hFFFFFFFF, sequence_number));
  endfunction

  function automatic void image_build(input int slot, input logic [15:0] sequence_number);
    image_buffer[0] = spread(header_word(slot, slot_kind(slot), slot_beats(slot), sequence_number));
    /*verilator unroll_disable*/
    for (int k = 0; k < slot_beats(slot); k++)
      image_buffer[1 + k] = random512();
    image_length = slot_beats(slot) + 2;
    image_seal(sequence_number);
  endfunction

  function automatic void image_from_capture(input int slot);
    image_length = slot_beats(slot) + 2;
    /*verilator unroll_disable*/
    for (int k = 0; k < image_length; k++)
      image_buffer[k] = capture[slot][k];
  endfunction

  function automatic void image_push();
    replay_beat_t beat;
    /*verilator unroll_disable*/
    for (int k = 0; k < image_length; k++) begin
      beat.data = image_buffer[k];
      beat.last = k == image_length - 1;
      replay_queue.push_back(beat);
    end
  endfunction

  // TESTS

  task automatic prepare_normal(input logic [15:0] sequence_number);
    end_replay();
    set_flush_sequence(sequence_number);
    write_descriptors(0);
  endtask

  // Sustained flush of all twelve slots with every die idle.
  task automatic test_workload();
    power_up();
    prepare_normal(16'h5A17);
    fill_all();
    /*verilator unroll_disable*/
    for (int s = 8; s < 12; s++)
      xor_rows(s, 16);
    host_wait_idle(5000);
    run_flush(24'hFFFFFF, 2500);

    // flush_cycles counts the edges from the first edge at which pm_holdup is high (edge 1) to the
    // edge that launches the last trailer, both included. holdup_cycles counts the same up to the
    // first beat, and flush_gap_cycles the edges between the first and the last beat without pg_tvalid.
    print_figures();
    if (last_launch - flush_edge1 + 1 > FLUSH_CYCLES_MAX)
      fail($sformatf("flush_cycles over %0d", FLUSH_CYCLES_MAX));
    if (first_launch - flush_edge1 + 1 > HOLDUP_CYCLES_MAX)
      fail($sformatf("holdup_cycles over %0d", HOLDUP_CYCLES_MAX));
    if (last_launch - first_launch + 1 - launch_count != 0)
      fail("empty cycles in the sustained flush");
    if (plan_count != 13)
      fail("not every slot was flushed");
  endtask

  // Short budgets: costs set once, core reset before each flush.
  task automatic test_budget();
    int fragment_cost;
    int parity_cost;
    int manifest_cost;
    int all_fragments;
    int manifest;
    int parity;
    int seeds [6];
    logic [15:0] expected_dropped [6];
    bit          done;
    power_up();
    set_costs(3, 2, 7);
    fragment_cost = 3 * 66;
    parity = 258 * 2;
    manifest = 5 * 7;
    all_fragments = 3 * fragment_cost;
    seeds = '{0, all_fragments + manifest - 1, all_fragments + manifest, all_fragments + manifest + parity,
              all_fragments + manifest + parity - 1, all_fragments + manifest + 3 * parity - 1};
    expected_dropped = '{16'h0F00, 16'h0F00, 16'h0F00, 16'h0E00, 16'h0F00, 16'h0800};
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      if (i > 0) begin
        core_reset_begin();
        wait_cycles(20);
        core_reset_end();
        wait_cycles(8);
        wait_core_visible();
      end
      ring_expect(REG_COST_FRAGMENT, 16'd3, "COST_FRAGMENT after core reset");
      ring_expect(REG_COST_PARITY, 16'd2, "COST_PARITY after core reset");
      ring_expect(REG_COST_MANIFEST, 16'd7, "COST_MANIFEST after core reset");
      prepare_normal(16'(16'h0B00 + i));
      fill_fragment(0);
      fill_fragment(3);
      fill_fragment(6);
      if (i < 5) begin
        fill_parity(8);
        /*verilator unroll_disable*/
        for (int s = 9; s < 12; s++)
          host_push(OP_LOAD, s - 8, 0, 0, random_below(256), 1);
      end else begin
        // parity 8 stays empty, so slots 9 and 10 fit and 11 is dropped
        fill_parity(9);
        fill_parity(10);
        host_push(OP_LOAD, 3, 0, 0, 7, 1);
      end
      host_wait_idle(4000);
      run_flush(seeds[i], 2500);
      note($sformatf("seed %0d: dropped %h short %0d remaining %0d", seeds[i], dropped_mask, expected_short,
                     expected_remaining));
      if (dropped_mask !== expected_dropped[i])
        fail($sformatf("bench plan drops %h for seed %0d, expected %h", dropped_mask, seeds[i], expected_dropped[i]));
      if (expected_short != (seeds[i] < all_fragments + manifest))
        fail("bench plan disagrees on the short budget");
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        if (slot_valid[s] && entry_status[s] != STATUS_WRITTEN)
          fail("a fragment was not written");
    end

    // park to empty fragment slot 0 at edge 3 beside valid slot 4
    // The first decisions count that fragment, so a seed one short of two fragments, the manifest and
    // one parity drops parity 8.
    done = 0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 3 && !done; attempt++) begin
      core_reset_pulse();
      end_replay();
      set_flush_sequence(16'(16'h0B10 + attempt));
      fill_fragment(4);
      fill_parity(8);
      host_wait_idle(4000);
      budget_value = 2 * fragment_cost + manifest + parity - 1;
      wait_cycles(2 + attempt);
      holdup_rise();
      wait_cycles(2);
      host_push(OP_PARK, 0, 0, 0, 5, 1);
      flush_wait_done(1500);
      flush_check_registers();
      host_abort();
      if (host_last_accept_edge == flush_edge1 + 2) begin
        done = 1;
        if (dropped_mask !== 16'h0100 || entry_status[0] != STATUS_WRITTEN)
          fail($sformatf("bench plan for the park at edge 3: dropped %h, slot 0 status %0d", dropped_mask,
                         entry_status[0]));
      end else begin
        note("budget: the park was not accepted at edge 3, trying again");
      end
    end
    if (!done)
      fail("budget: no park beat was accepted at edge 3");

    parity_drops_alone(1, 1, 1, 100, 16'h0300);
    parity_drops_alone(1, 1, 1, 100, 16'h0F00);
    parity_drops_alone(0, 16'hFFFF, 0, 24'hFFFFFF, 16'h0F00);
    parity_drops_alone(0, 16'hFFFF, 0, 24'hFFFFFF, 16'h0300);
  endtask

  // No fragment valid and every valid parity too dear, so the manifest is the only image. All parities are
  // dropped at the first decision, and the manifest header is picked at edge 4 and on the pins at edge 9.
  task automatic parity_drops_alone(input int fragment, input int parity, input int manifest, input int seed,
                                    input logic [15:0] parities);
    int    log_start;
    int    holdup_cycles;
    string label;
    label = $sformatf("parities %h alone, costs %0d %0d %0d, seed %0d", parities, fragment, parity, manifest, seed);
    core_reset_pulse();
    set_costs(fragment, parity, manifest);
    end_replay();
    set_flush_sequence(16'h0B20 + 16'(parities[11:8]));
    /*verilator unroll_disable*/
    for (int s = 8; s < 12; s++)
      if (parities[s])
        host_push(OP_LOAD, s - 8, 0, 0, random_below(256), 1);
    host_wait_idle(400);
    log_start = log_pointer;
    run_flush(seed, 500);
    holdup_cycles = first_launch - flush_edge1 + 1;
    note($sformatf("%s: holdup_cycles %0d", label, holdup_cycles));
    if (plan_count != 1 || dropped_mask !== parities)
      fail($sformatf("%s: bench plan of %0d images drops %h", label, plan_count, dropped_mask));
    if (holdup_cycles != 9)
      fail($sformatf("%s: the manifest header left at edge %0d, expected edge 9", label, holdup_cycles));
    check_log(log_start, 4, 8);
    holdup_fall();
  endtask

  // Host writes at full rate, an open packet at hold-up, parks pending in the SRAM of the first fragment.
  task automatic test_host();
    power_up();
    prepare_normal(16'hC0DE);

    // all four operations in one stream with tvalid held
    /*verilator unroll_disable*/
    for (int r = 0; r < 64; r++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        host_push(OP_PARK, s / 2, s % 2, 0, r, r == 63);
      if (r % 2 == 0) begin
        /*verilator unroll_disable*/
        for (int s = 8; s < 12; s++)
          host_push(OP_LOAD, s - 8, 0, 0, r / 2, 0);
      end
    end
    /*verilator unroll_disable*/
    for (int r = 32; r < 256; r++) begin
      /*verilator unroll_disable*/
      for (int s = 8; s < 12; s++)
        host_push(OP_LOAD, s - 8, 0, 0, r, r == 255);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 80; i++) begin
      host_push(OP_XOR, 0, 0, 0, random_below(256), i % 10 == 9);
      host_push(OP_PARK, 1, 1, 0, random_below(64), i % 10 == 9);
      host_push(OP_XOR, 2, 1, 1, random_below(256), i % 10 == 9);
      host_push(OP_LOAD, 3, 0, 0, random_below(256), i % 10 == 9);
    end
    host_push(OP_RELEASE, 3, 1, 1, 0, 1);   // fragment slot 7
    host_push(OP_RELEASE, 3, 0, 0, 0, 0);   // parity slot 11
    host_push(OP_RELEASE, 1, 0, 1, 0, 0);   // fragment slot 2
    fill_fragment(2);

    // open packets of loads to parity 9 and parks to fragment 6, never closed by hw_tlast
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      host_push(OP_LOAD, 1, 0, 0, 100 + i, 0);
      host_push(OP_PARK, 3, 0, 0, i, 0);
    end
    host_push(OP_XOR, 2, 0, 0, 5, 0);
    host_push(OP_XOR, 2, 0, 0, 6, 0);
    host_push(OP_XOR, 2, 0, 0, 7, 1);

    // an open packet longer than the count, which stops at 256
    /*verilator unroll_disable*/
    for (int i = 0; i < 260; i++)
      host_push(OP_XOR, 2, 0, 0, random_below(256), 0);

    // parks to fragment 6, which shares fragment SRAM 0 with slot 0, keep coming through hold-up
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++)
      host_push(OP_PARK, 3, 0, 0, 24 + i % 40, 0);
    while (host_queue.size() > 160)
      sync();
    budget_value = 24'hFFFFFF;
    wait_cycles(3);
    holdup_rise();
    flush_wait_done(2500);
    flush_check_registers();
    host_abort();
    if (!(open_count[9] == 24 && open_op[9] == OP_LOAD && open_count[6] > 24 && open_op[6] == OP_PARK &&
          open_count[10] == 256))
      fail($sformatf("bench open packet record: slot 9 %0d beats, slot 6 %0d beats, slot 10 %0d beats", open_count[9],
                     open_count[6], open_count[10]));
    if (slot_valid[7] || slot_valid[11] || !slot_valid[2])
      fail("bench release record");
  endtask

  // Round trip, then header and CRC faults and one damaged lane copy.
  task automatic test_replay();
    logic [15:0] sequence_number;
    logic [63:0] damaged;
    power_up();
    sequence_number = 16'h7E57;
    prepare_normal(sequence_number);
    fill_all();
    /*verilator unroll_disable*/
    for (int s = 8; s < 12; s++)
      xor_rows(s, 8);
    host_wait_idle(5000);
    run_flush(24'hFFFFFF, 2500);
    holdup_fall();

    // replay every image of the first flush, flush again and compare
    core_reset_begin();
    wait_cycles(16);
    core_reset_end();
    wait_cycles(8);
    wait_core_visible();
    /*verilator unroll_disable*/
    for (int s = 0; s < 12; s++) begin
      image_from_capture(s);
      image_push();
    end
    replay_wait_idle(4000);
    ring_expect(REG_SLOT_VALID, 16'h0FFF, "SLOT_VALID after the replay");
    ring_expect(REG_REPLAY_FAILED, 16'h0000, "REPLAY_FAILED after the replay");
    end_replay();
    set_flush_sequence(sequence_number);
    write_descriptors(1);
    compare_capture = 1;
    run_flush(24'hFFFFFF, 2500);
    compare_capture = 0;
    holdup_fall();

    // faults
    core_reset_begin();
    wait_cycles(16);
    core_reset_end();
    wait_cycles(8);
    wait_core_visible();
    sequence_number = 16'h1D2E;
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++) begin
      image_build(s, sequence_number);
      image_push();
    end
    image_build(10, sequence_number);
    image_push();

    // slot 13 in every copy names no slot (slot - 8 would be fragment SRAM 1)
    image_build(0, sequence_number);
    image_buffer[0] = spread(header_word(13, 0, 64, sequence_number));
    image_seal(sequence_number);
    image_push();

    // payload bit flipped after the CRC
    image_build(2, sequence_number);
    image_buffer[40][300] = ~image_buffer[40][300];
    image_push();

    // bad magic
    image_build(4, sequence_number);
    damaged = header_word(4, 0, 64, sequence_number);
    damaged[63:48] = 16'h504D;
    image_buffer[0] = spread(damaged);
    image_seal(sequence_number);
    image_push();

    // parity slot with the fragment kind
    image_build(8, sequence_number);
    image_buffer[0] = spread(header_word(8, 0, 256, sequence_number));
    image_seal(sequence_number);
    image_push();

    // parity slot with a fragment's payload count, image of 256 beats
    image_build(11, sequence_number);
    image_buffer[0] = spread(header_word(11, 1, 64, sequence_number));
    image_seal(sequence_number);
    image_push();

    // rp_tlast one beat early
    image_build(9, sequence_number);
    image_length = image_length - 1;
    image_seal(sequence_number);
    image_push();

    // lane 2's header copy names fragment slot 6, so its beats past 64 must not be written
    image_build(10, sequence_number);
    damaged = header_word(6, 0, 64, sequence_number);
    image_buffer[0][256 +: 128] = {damaged, damaged};
    image_seal(sequence_number);
    image_push();

    // trailer CRC damaged in lane 1 only
    image_build(3, sequence_number);
    image_buffer[image_length - 1][128] = ~image_buffer[image_length - 1][128];
    image_push();

    // trailer sequence differs from the header's
    image_build(5, sequence_number);
    image_buffer[image_length - 1] = spread({MAGIC, sequence_number + 16'd1,
                                             image_buffer[image_length - 1][31:0]});
    image_push();

    // bad trailer magic
    image_build(1, sequence_number);
    image_buffer[image_length - 1] = spread({16'h504D, sequence_number, image_buffer[image_length - 1][31:0]});
    image_push();

    // rp_tlast one beat late
    image_build(7, sequence_number);
    image_buffer[image_length - 1] = random512();
    image_length = image_length + 1;
    image_seal(sequence_number);
    image_push();

    // good images again, slot 5 with new rows
    image_build(2, sequence_number);
    image_push();
    image_build(11, sequence_number);
    image_push();
    image_build(5, sequence_number);
    image_push();

    // fragment slot 6 with a parity's count and 256 payload beats; slots 0 and 2 share its SRAM
    image_build(11, sequence_number);
    image_buffer[0] = spread(header_word(6, 0, 256, sequence_number));
    image_seal(sequence_number);
    image_push();

    // parity slot 9 with a count of 258 and as many payload beats; rows 0 and 1 keep beats 0 and 1
    image_build(9, sequence_number);
    image_buffer[0] = spread(header_word(9, 1, 258, sequence_number));
    image_buffer[257] = random512();
    image_buffer[258] = random512();
    image_length = 260;
    image_seal(sequence_number);
    image_push();
    replay_wait_idle(8000);

    ring_expect(REG_SLOT_VALID, valid_mask(), "SLOT_VALID after faulty images");
    ring_expect(REG_REPLAY_FAILED, replay_failed, "REPLAY_FAILED after faulty images");
    if (valid_mask() !== 16'h0825 || replay_failed !== 16'h8FFE)
      fail($sformatf("bench replay record: valid %h failed %h", valid_mask(), replay_failed));
    ring_write(REG_REPLAY_FAILED, 16'h8014);
    replay_failed = replay_failed & ~16'h8014;
    ring_expect(REG_REPLAY_FAILED, replay_failed, "REPLAY_FAILED after write 1 to clear");
    prepare_normal(16'h2F00);

    // ABORT_ACK in the normal state, with slots valid and failed
    ring_write(REG_CONTROL, 16'h0002);
    ring_expect(REG_STATE, 16'h0001, "STATE after ABORT_ACK in the normal state");
    ring_expect(REG_SLOT_VALID, valid_mask(), "SLOT_VALID after ABORT_ACK in the normal state");
    ring_expect(REG_REPLAY_FAILED, replay_failed, "REPLAY_FAILED after ABORT_ACK in the normal state");

    // one XOR beat makes parity 9 valid, so the rows of its failed image are flushed
    host_push(OP_XOR, 1, 0, 0, 100, 1);
    host_wait_idle(100);
    if (!slot_known[9][0] || !slot_known[9][255])
      fail("bench replay record: rows of the failed parity 9 image are not known");
    run_flush(24'hFFFFFF, 2500);
  endtask

  // Hold-up in the replay state, mid-image and just after a trailer.
  task automatic test_replay_holdup();
    logic [15:0] sequence_number;
    int          images;
    byte         outcome;
    power_up();
    sequence_number = 16'h4444;

    // three images, hold-up in the middle of the third
    image_build(0, sequence_number);
    image_push();
    image_build(8, sequence_number);
    image_push();
    image_build(1, sequence_number);
    image_push();
    while (replay_accept_count < 66 + 258 + 20)
      sync();
    holdup_rise();
    wait_cycles(30);
    ring_expect(REG_SLOT_VALID, valid_mask(), "SLOT_VALID during hold-up in the replay state");
    ring_expect(REG_STATE, 16'h0004, "STATE during hold-up in the replay state");
    holdup_fall();
    replay_abort();
    wait_cycles(10);
    ring_expect(REG_STATE, 16'h0000, "STATE after hold-up fell in the replay state");
    abort_acknowledge();

    // restart from the first image, hold-up right after a trailer
    /*verilator unroll_disable*/
    for (int s = 0; s < 12; s++) begin
      if (s == 0 || s == 8 || s == 1) begin
        image_build(s, sequence_number);
        image_push();
      end
    end
    images = replay_images;
    while (replay_images < images + 2)
      sync();
    holdup_rise();
    wait_cycles(30);
    ring_expect(REG_SLOT_VALID, valid_mask(), "SLOT_VALID after hold-up at an image end");
    holdup_fall();
    replay_abort();
    wait_cycles(10);
    abort_acknowledge();

    // full restart, then a flush
    image_build(0, sequence_number);
    image_push();
    image_build(8, sequence_number);
    image_push();
    image_build(1, sequence_number);
    image_push();
    replay_wait_idle(2000);
    ring_expect(REG_SLOT_VALID, 16'h0103, "SLOT_VALID after the restarted replay");
    prepare_normal(16'h4445);
    run_flush(24'hFFFFFF, 1000);

    // END_REPLAY sent before a short hold-up pulse and put on ring_in 35 cycles after it falls
    race_phase(50, 12, RACE_PULSE, 0, 1, outcome);
    if (outcome != "A")
      fail($sformatf("race case: outcome %c, expected the abort and the restart", outcome));
    race_sweep();
    abort_commands();
    acknowledge_in_holdup();
    race_grid();
    held_beat_cases(0);
  endtask

  // An acknowledge that the core takes while the synchronized hold-up is high leaves the abort open.
  task automatic acknowledge_in_holdup();
    bit good;
    core_reset_pulse();
    race_images(0);
    replay_wait_idle(1000);
    holdup_rise();
    wait_cycles(8);
    ring_write(REG_CONTROL, 16'h0002);
    ring_expect(REG_STATE, 16'h0004, "STATE after ABORT_ACK during hold-up");
    if (pm_holdup !== 1'b1)
      fail("bench: hold-up fell before the acknowledge's reply");
    holdup_fall();
    wait_cycles(20);
    ring_expect(REG_SLOT_VALID, 16'h0000, "SLOT_VALID after an ABORT_ACK during hold-up");
    control_dropped(16'h0001, "STATE after END_REPLAY behind an ABORT_ACK taken during hold-up", good);
    if (!good)
      return;
    race_images(0);
    replay_wait_idle(1000);
    control_dropped(16'h0001, "STATE after a replay and END_REPLAY behind an ABORT_ACK taken during hold-up", good);
    if (!good)
      return;
    abort_acknowledge();
    race_images(0);
    replay_wait_idle(1000);
    end_replay();
    ring_expect(REG_STATE, 16'h0001, "STATE after the acknowledge that followed the fall");
    ring_expect(REG_SLOT_VALID, 16'h0001, "SLOT_VALID after the acknowledge that followed the fall");
  endtask

  // ABORT_ACK with no abort open, END_REPLAY with the abort open, and both in one write.
  task automatic abort_commands();
    bit good;
    core_reset_pulse();
    race_images(0);
    replay_wait_idle(1000);
    ring_write(REG_CONTROL, 16'h0002);
    ring_expect(REG_STATE, 16'h0000, "STATE after ABORT_ACK with no abort open");
    ring_expect(REG_SLOT_VALID, 16'h0001, "SLOT_VALID after ABORT_ACK with no abort open");
    end_replay();
    ring_expect(REG_STATE, 16'h0001, "STATE after END_REPLAY behind an ABORT_ACK with no abort open");
    ring_expect(REG_SLOT_VALID, 16'h0001, "SLOT_VALID after END_REPLAY behind an ABORT_ACK with no abort open");

    // Both commands are sent twice, because a design that closes the abort on END_REPLAY drops the first.
    core_reset_pulse();
    race_images(0);
    replay_wait_idle(1000);
    holdup_rise();
    wait_cycles(RACE_PULSE);
    holdup_fall();
    wait_cycles(20);
    control_dropped(16'h0001, "STATE after END_REPLAY with the abort open", good);
    if (!good)
      return;
    control_dropped(16'h0001, "STATE after a second END_REPLAY with the abort open", good);
    if (!good)
      return;
    control_dropped(16'h0003, "STATE after END_REPLAY and ABORT_ACK in one write", good);
    if (!good)
      return;
    abort_open = 0;
    race_images(0);
    replay_wait_idle(1000);
    end_replay();
    ring_expect(REG_STATE, 16'h0001, "STATE after the replay restarted behind the combined write");
    ring_expect(REG_SLOT_VALID, 16'h0001, "SLOT_VALID after the replay restarted behind the combined write");
  endtask

  // A CONTROL write whose END_REPLAY the open abort must drop. A block found in the normal state is followed,
  // so that the fault is reported once.
  task automatic control_dropped(input logic [15:0] value, input string what, output bit good);
    logic [15:0] data;
    logic [15:0] valid;
    end_replay_pending = 1;
    ring_write(REG_CONTROL, value);
    ring_read(REG_STATE, data);
    good = data[1:0] === 2'd0;
    if (!good) begin
      ring_read(REG_SLOT_VALID, valid);
      fail($sformatf("%s reads %h with SLOT_VALID %h, expected the replay state", what, data, valid));
      if (data[1:0] === 2'd1)
        state = ST_NORMAL;
    end
    end_replay_pending = 0;
  endtask

  function automatic void race_images(input bit full);
    image_build(0, 16'h4460);
    image_push();
    if (full) begin
      image_build(8, 16'h4460);
      image_push();
      image_build(1, 16'h4460);
      image_push();
    end
  endfunction

  // Firmware sends END_REPLAY for a complete replay at edge S, one ring cycle after a falling ring_clk edge,
  // and its first flit goes on ring_in at the first falling ring_clk edge delay_ns or more after that.
  // pm_holdup is high for width cycles and low again from edge S + offset. With a gap, a first pulse of the
  // same width falls gap cycles before that one rises.
  task automatic race_phase(input int delay_ns, input int offset, input int width, input int gap, input bit full,
                            output byte outcome);
    logic [1:0]  status;
    logic [15:0] data;
    logic [15:0] valid;
    int          send;
    int          span;
    int          lead;
    int          failures;
    string       label;
    label = $sformatf("race at delay %0d ns, pulse %0d, gap %0d, fall at send + %0d", delay_ns, width, gap, offset);
    if (width == RACE_PULSE && gap == 0)
      label = $sformatf("race at delay %0d ns, fall at send + %0d", delay_ns, offset);
    failures = fail_count;
    core_reset_pulse();
    race_images(full);
    replay_wait_idle(2000);
    budget_value = 24'hFFFFFF;
    span = gap > 0 ? 2 * width + gap : width;
    lead = 8;
    while (offset - span - 1 + lead < 0)
      lead += 8;
    @(negedge ring_clk);
    sync();
    send = cycle + lead;
    fork
      begin
        while (cycle < send)
          sync();
        #(delay_ns * 1.0);
        end_replay_pending = 1;
        ring_run(RING_SEND, 1, REG_CONTROL, 16'h0001);
        ring_collect(REG_CONTROL, status, data);
        if (status !== 2'd0 || data !== 16'd0)
          fail($sformatf("%s: END_REPLAY reply with status %0d data %h", label, status, data));
      end
      begin
        while (cycle < send + offset - span - 1)
          sync();
        pm_holdup = 1'b1;
        abort_open = 1;
        replay_holdup = 1;
        race_edge1 = cycle + 1;
        replay_holdup_edge1 = race_edge1;
        race_watch = 1;
        wait_cycles(width);
        pm_holdup = 1'b0;
        replay_holdup = 0;
        if (gap > 0) begin
          wait_cycles(gap);
          pm_holdup = 1'b1;
          abort_open = 1;
          if (state == ST_REPLAY) begin
            replay_holdup = 1;
            replay_holdup_edge1 = cycle + 1;
          end
          wait_cycles(width);
          pm_holdup = 1'b0;
          replay_holdup = 0;
        end
      end
    join
    while (race_watch)
      sync();

    // firmware reads STATE after the reply
    ring_read(REG_STATE, data);
    if (race_flushed) begin
      outcome = "F";
      end_replay_pending = 0;
      flush_wait_done(1500);
      flush_check_registers();
    end else if (data[1:0] !== 2'd0) begin
      outcome = data[1:0] === 2'd1 ? "N" : "X";
      ring_read(REG_SLOT_VALID, valid);
      fail($sformatf("%s: STATE reads %h with SLOT_VALID %h after the abort, expected the replay state", label,
                     data, valid));
      if (data[1:0] === 2'd1)
        state = ST_NORMAL;
      end_replay_pending = 0;
    end else begin
      outcome = "A";
      end_replay_pending = 0;
      abort_acknowledge();
      race_images(full);
      replay_wait_idle(2000);
      end_replay();
      ring_expect(REG_STATE, 16'h0001, {label, ": STATE after the restarted replay"});
      ring_expect(REG_SLOT_VALID, full ? 16'h0103 : 16'h0001, {label, ": SLOT_VALID after the restarted replay"});
      if (full)
        run_flush(24'hFFFFFF, 1500);
    end
    if (fail_count > failures && outcome != "N")
      outcome = "X";
  endtask

  // One line of the sweep: the fall moves one core cycle at a time from send + first to send + last.
  // One line of the sweep: the fall moves from send + first to send + last, one core cycle at a time over the
  // last fine offsets and RACE_STRIDE cycles at a time before them.
  task automatic race_line(input int delay_ns, input int width, input int gap,
                           input int first, input int last, input int fine, inout string pattern,
                           inout bit flushed, inout bit aborted);
    byte outcome;
    /*verilator unroll_disable*/
    for (int offset = first; offset <= last; offset += offset < last - fine + 1 ? RACE_STRIDE : 1) begin
      race_phase(delay_ns, offset, width, gap, 0, outcome);
      pattern = $sformatf("%s%c", pattern, outcome);
      flushed |= outcome == "F";
      aborted |= outcome != "F";
    end
  endtask

  // The last offset of a race line, in core cycles from the send: 80 ns (eight ring cycles) and the delivery
  // delay, rounded down to whole core periods, 64 + delay_ns * 4 / 5 at 1.25 ns. A count of core cycles
  // fixed at the 1.25 ns figures would end the line before END_REPLAY reaches the core at a shorter period.
  function automatic int race_last(input int delay_ns);
    return int'((80000 + 1000 * longint'(delay_ns)) / longint'(clk_low_ps + clk_high_ps));
  endfunction

  // The fall of pm_holdup moves one core cycle at a time against END_REPLAY, at each delivery delay, far
  // enough that the last phases find the block in the normal state.
  task automatic race_sweep();
    int    delays [3] = '{0, 20, 50};
    int    last;
    string pattern;
    bit    flushed;
    bit    aborted;
    /*verilator unroll_disable*/
    foreach (delays[d]) begin
      pattern = "";
      flushed = 0;
      aborted = 0;
      last = race_last(delays[d]);
      race_line(delays[d], RACE_PULSE, 0, 1, last, last, pattern, flushed, aborted);
      $display("RACE delay %0d ns, fall at send + 1 to %0d: %s", delays[d], last, pattern);
      if (!flushed || !aborted)
        fail($sformatf("race sweep at delay %0d ns did not reach both outcomes", delays[d]));
    end
  endtask

  // Moves the rising edges of ring_clk to phase_ps after a rising edge of clk, by one longer ring cycle. The
  // next rising ring edge after the one at now_ps comes a ring period and the stretch later, and the ring
  // period need not be a whole number of core periods (9 and 1 ps at 1.111 ns), so the stretch counts from
  // that edge, not from now_ps.
  task automatic ring_clock_phase(input int phase_ps);
    longint period_ps;
    longint now_ps;
    longint stretch_ps;
    real    now_ns;
    period_ps = longint'(period_ns * 1000.0);
    @(posedge ring_clk);
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    stretch_ps = ((longint'(phase_ps) - (now_ps + RING_PERIOD_PS - period_ps / 2)) % period_ps + period_ps) %
                 period_ps;
    if (stretch_ps != 0) begin
      ring_stretch_ns = stretch_ps / 1000.0;
      @(posedge ring_clk);
    end
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    if ((now_ps - period_ps / 2) % period_ps != longint'(phase_ps))
      fail($sformatf("ring_clk rose at %0d ps, not %0d ps after a clk edge", now_ps, phase_ps));
  endtask

  // Cycles from a CONTROL write's send to its reply.
  task automatic ring_round_trip(output int cycles);
    int start;
    sync();
    start = cycle;
    ring_write(REG_CONTROL, 16'h0002);
    cycles = cycle - start;
  endtask

  // The race again for the shortest pulse that the core must see, one as long as a ring round trip, a long
  // one and two short pulses whose second comes before any acknowledge, and the shortest pulse again at two
  // more phases of ring_clk. A long pulse is swept where END_REPLAY meets its fall and where it meets its rise.
  task automatic race_grid();
    int    phases [3] = '{925, 0, 300};
    int    delays [3] = '{0, 20, 50};
    int    widths [4];
    int    gaps [4];
    int    round_trip;
    int    last;
    int    span;
    string pattern;
    bit    flushed;
    bit    aborted;
    core_reset_pulse();
    ring_round_trip(round_trip);
    $display("RACE ring round trip %0d cycles", round_trip);
    widths = '{HOLDUP_PULSE_MIN, round_trip, RACE_LONG, HOLDUP_PULSE_MIN};
    gaps = '{0, 0, 0, RACE_GAP};
    /*verilator unroll_disable*/
    foreach (phases[p]) begin
      ring_clock_phase(phases[p]);
      /*verilator unroll_disable*/
      foreach (widths[w]) begin
        if (p > 0 && w > 0)
          break;
        /*verilator unroll_disable*/
        foreach (delays[d]) begin
          pattern = "";
          flushed = 0;
          aborted = 0;
          last = race_last(delays[d]);
          span = gaps[w] > 0 ? 2 * widths[w] + gaps[w] : widths[w];
          if (span <= RACE_FINE) begin
            race_line(delays[d], widths[w], gaps[w], 1, last + span - 4, RACE_FINE + span, pattern, flushed, aborted);
            $display("RACE phase %0d ps, pulse %0d, gap %0d, delay %0d ns, fall at send + 1 to %0d: %s", phases[p],
                     widths[w], gaps[w], delays[d], last + span - 4, pattern);
          end else begin
            race_line(delays[d], widths[w], gaps[w], 1, last, RACE_FINE, pattern, flushed, aborted);
            pattern = {pattern, " "};
            race_line(delays[d], widths[w], gaps[w], span - 3, last + span - 4, RACE_FINE, pattern, flushed, aborted);
            $display("RACE phase %0d ps, pulse %0d, gap %0d, delay %0d ns, fall at send + 1 to %0d and %0d to %0d: %s",
                     phases[p], widths[w], gaps[w], delays[d], last, span - 3, last + span - 4, pattern);
          end
          if (!flushed || !aborted)
            fail($sformatf("race at phase %0d ps, pulse %0d, gap %0d, delay %0d ns did not reach both outcomes",
                           phases[p], widths[w], gaps[w], delays[d]));
        end
      end
    end
    ring_clock_phase(925);
  endtask

  // Core reset alone in mid-traffic, ring accesses during it, first access after it.
  task automatic test_core_reset();
    logic [1:0]  status;
    logic [15:0] data;
    int          base;
    power_up();
    set_costs(2, 3, 1);
    prepare_normal(16'h0C01);
    fill_fragment(0);
    fill_fragment(1);
    fill_parity(8);
    /*verilator unroll_disable*/
    for (int i = 0; i < 300; i++)
      host_push(OP_XOR, 0, 0, 0, random_below(256), i % 8 == 7);
    while (host_queue.size() > 250)
      sync();

    // reset in the middle of the host stream, with tvalid held through it
    core_reset_begin();
    ring_expect_status(0, REG_STATE, 2'd1, "STATE read during core reset");
    ring_expect_status(1, REG_LOG_POINTER, 2'd1, "LOG_POINTER write during core reset");
    ring_expect_status(1, REG_CONTROL, 2'd1, "CONTROL write during core reset");
    ring_expect(REG_RING_STATUS, 16'h0001, "RING_STATUS during core reset");
    ring_expect(REG_RING_ID, 16'h504C, "RING_ID during core reset");
    ring_expect(REG_COST_FRAGMENT, 16'd2, "COST_FRAGMENT during core reset");
    ring_write(REG_COST_PARITY, 16'd5);
    cost_ring[1] = 5;

    // a replay image waits at the pins, so its header goes in at the first cycle rp_tready is high
    image_build(3, 16'h0C02);
    image_push();
    wait_cycles(4);
    core_reset_end();
    replay_wait_idle(1000);
    wait_core_visible();
    ring_expect(REG_LOG_POINTER, 16'd12, "LOG_POINTER after a write during core reset");
    ring_expect(REG_STATE, 16'h0000, "STATE after core reset");
    ring_expect(REG_SLOT_VALID, 16'h0008, "SLOT_VALID after core reset and one image");
    ring_expect(REG_COST_PARITY, 16'd5, "COST_PARITY after core reset");
    host_abort();
    prepare_normal(16'h0C03);
    fill_parity(9);
    host_wait_idle(2000);
    run_flush(24'h00FFFF, 1200);
    holdup_fall();

    // reset while a core request is crossing to the core
    ring_run(RING_SEND, 0, REG_SLOT_VALID, 16'd0);
    core_reset_begin();
    ring_collect(REG_SLOT_VALID, status, data);
    if (!ring_reply_reset || status != 2'd1 || data != 16'd0)
      fail($sformatf("reply to the request crossing at core reset: status %0d data %h, expected status 1", status,
                     data));
    wait_cycles(20);
    core_reset_end();
    wait_cycles(8);
    wait_core_visible();
    end_replay();

    // reset in the middle of a flush
    core_reset_begin();
    wait_cycles(20);
    core_reset_end();
    wait_cycles(8);
    wait_core_visible();
    prepare_normal(16'h0C04);
    fill_all();
    host_wait_idle(5000);
    budget_value = 24'hFFFFFF;
    wait_cycles(2);
    holdup_rise();
    while (launch_count < 700)
      sync();
    core_reset_begin();
    wait_cycles(30);
    core_reset_end();
    wait_cycles(8);
    wait_core_visible();
    ring_expect(REG_STATE, 16'h0000, "STATE after core reset in a flush");
    ring_expect(REG_SLOT_VALID, 16'h0000, "SLOT_VALID after core reset in a flush");

    // reset in the middle of a replay, with a core request open
    base = replay_accept_count;
    image_build(0, 16'h0C05);
    image_push();
    image_build(8, 16'h0C05);
    image_push();
    while (replay_accept_count < base + 66 + 100)
      sync();
    ring_run(RING_SEND, 0, REG_SLOT_VALID, 16'd0);
    @(negedge ring_clk);
    core_reset_begin();
    replay_abort();
    ring_collect(REG_SLOT_VALID, status, data);
    if (!ring_reply_reset || status != 2'd1 || data != 16'd0)
      fail($sformatf("reply to the request open at core reset: status %0d data %h, expected status 1", status, data));
    image_build(1, 16'h0C06);
    image_push();
    wait_cycles(10);
    core_reset_end();
    replay_wait_idle(1000);
    wait_core_visible();
    ring_expect(REG_SLOT_VALID, 16'h0002, "SLOT_VALID after core reset in a replay");
    prepare_normal(16'h0C07);
    run_flush(24'hFFFFFF, 1000);
    holdup_fall();

    holdup_at_release(1);
    holdup_at_release(0);
    abort_core_reset();
    held_beat_cases(1);
    end_replay_reset_sweep();
    header_after_short_reset();
    ring_status_sweep();
  endtask

  // Hold-up high as the core leaves reset, from before rst_n rises or from the first cycle after it. A header
  // waits at the replay pins throughout.
  task automatic holdup_at_release(input bit across);
    bit    good;
    string label;
    label = across ? "hold-up across the release" : "hold-up rising after the release";
    core_reset_begin();
    race_images(0);
    wait_cycles(8);
    if (across) begin
      pm_holdup = 1'b1;
      wait_cycles(8);
      core_reset_end();
      abort_open = 1;
      replay_holdup = 1;
      replay_holdup_edge1 = core_release_edge1 - 3;
    end else begin
      core_reset_end();
      holdup_rise();
    end
    wait_cycles(40);
    wait_core_visible();
    ring_expect(REG_STATE, 16'h0004, {"STATE with ", label});
    ring_expect(REG_SLOT_VALID, 16'h0000, {"SLOT_VALID with ", label});
    control_dropped(16'h0001, {"STATE after END_REPLAY with ", label}, good);
    if (!good)
      return;
    replay_abort();
    holdup_fall();
    wait_cycles(20);
    control_dropped(16'h0001, {"STATE after END_REPLAY without the acknowledge, ", label}, good);
    if (!good)
      return;
    abort_acknowledge();
    race_images(0);
    replay_wait_idle(1000);
    end_replay();
    ring_expect(REG_STATE, 16'h0001, {"STATE after the procedure, ", label});
    ring_expect(REG_SLOT_VALID, 16'h0001, {"SLOT_VALID after the procedure, ", label});
  endtask

  // A core reset closes an abort that is open in mid-replay.
  task automatic abort_core_reset();
    int base;
    core_reset_pulse();
    base = replay_accept_count;
    race_images(1);
    while (replay_accept_count < base + 66 + 100)
      sync();
    holdup_rise();
    wait_cycles(RACE_PULSE);
    holdup_fall();
    replay_abort();
    wait_cycles(20);
    ring_expect(REG_STATE, 16'h0000, "STATE after an abort in mid-replay");
    ring_expect(REG_SLOT_VALID, 16'h0000, "SLOT_VALID after an abort in mid-replay");
    core_reset_begin();
    wait_cycles(16);
    image_build(9, 16'h0C08);
    image_push();
    core_reset_end();
    replay_wait_idle(1000);
    wait_core_visible();
    end_replay();
    ring_expect(REG_STATE, 16'h0001, "STATE after END_REPLAY, the first ring write after a core reset with the abort open");
    ring_expect(REG_SLOT_VALID, 16'h0200, "SLOT_VALID after a core reset with the abort open and one image");
  endtask

  // END_REPLAY AGAINST A SHORT CORE RESET
  // rst_n is low for width cycles from the first sync point offset cycles after END_REPLAY's second flit goes
  // on ring_in (before it, if negative), and a source sends two images from the second falling clk edge after
  // the release. Whatever the reply, the write has no effect after the reset. The outcome is the reply's
  // status, or X for any failure.
  task automatic end_replay_reset(input int offset, input int width, output byte outcome);
    logic [1:0]  status;
    logic [15:0] data;
    realtime     flit1_time;
    bit          fallen;
    int          failures;
    string       label;
    label = $sformatf("END_REPLAY with rst_n low for %0d cycles from flit 1 + %0d", width, offset);
    failures = fail_count;
    core_reset_pulse();
    @(negedge ring_clk);
    flit1_time = $realtime + 4 * RING_PERIOD_PS / 1000.0;
    fallen = 0;
    status = 2'd3;
    fork
      begin
        repeat (2) @(negedge ring_clk);
        #1;
        end_replay_pending = 1;
        ring_run(RING_SEND, 1, REG_CONTROL, 16'h0001);
        if (ring_flit0_time + RING_PERIOD_PS / 1000.0 - flit1_time > 0.001 ||
            flit1_time - ring_flit0_time - RING_PERIOD_PS / 1000.0 > 0.001)
          fail($sformatf("%s: bench: flit 1 did not go on ring_in at %0.3f ns", label, flit1_time));
        ring_collect(REG_CONTROL, status, data);
        if (!fallen && status == 2'd0)
          state = ST_NORMAL;
        end_replay_pending = 0;
      end
      begin
        sync();
        while ($realtime < flit1_time + offset * period_ns)
          sync();
        fallen = 1;
        core_reset_assert();
        wait_cycles(width - 1);
        core_reset_end();
        sync();
        image_build(0, 16'h3A00);
        image_push();
        image_build(1, 16'h3A00);
        image_push();
      end
    join
    replay_wait_idle(1000);
    if (replay_pin_valid)
      replay_abort();
    wait_core_visible();
    ring_expect(REG_STATE, 16'h0000, {label, ": STATE after the reset"});
    ring_expect(REG_SLOT_VALID, 16'h0003, {label, ": SLOT_VALID after the reset and two images"});
    end_replay();
    ring_expect(REG_STATE, 16'h0001, {label, ": STATE after a second END_REPLAY"});
    outcome = status == 2'd1 ? "1" : (status == 2'd0 ? "0" : "X");
    if (fail_count > failures)
      outcome = "X";
  endtask

  // Cycles from the second flit of a core-domain request to its status flit.
  task automatic ring_reply_delay(output int cycles);
    logic [1:0]  status;
    logic [15:0] data;
    ring_run(RING_SEND, 0, REG_STATE, 16'd0);
    ring_collect(REG_STATE, status, data);
    cycles = ring_reply_cycle - ring_flit1_cycle;
  endtask

  // The two-cycle reset moves from before the first flit, where the node sees it only at the request's first
  // edges, to two ring periods after the status flit. It steps one cycle at a time over the 40 cycles before
  // the status flit, where the core has taken the write, and four at a time elsewhere.
  task automatic end_replay_reset_sweep();
    int    reply;
    int    first;
    int    last;
    byte   outcome;
    string pattern;
    bit    answered [2];
    core_reset_pulse();
    ring_reply_delay(reply);
    first = -int'(34000 / (clk_low_ps + clk_high_ps));
    last = reply + 16;
    pattern = "";
    answered = '{0, 0};
    /*verilator unroll_disable*/
    for (int offset = first; offset <= last; offset += offset < reply - 40 || offset >= reply + 4 ? 4 : 1) begin
      end_replay_reset(offset, 2, outcome);
      pattern = $sformatf("%s%c", pattern, outcome);
      if (outcome == "0" || outcome == "1")
        answered[outcome - "0"] = 1;
    end
    $display("RESET END_REPLAY status flit at flit 1 + %0d, rst_n low 2 cycles from flit 1 + %0d to %0d: %s", reply,
             first, last, pattern);
    if (!answered[0] || !answered[1])
      fail("END_REPLAY against a core reset: the sweep did not give both statuses");

    // the node takes the request in reset and decodes it after the release
    end_replay_reset(2, 5, outcome);
    if (outcome != "1")
      fail($sformatf("END_REPLAY with rst_n low for 5 cycles from flit 1 + 2: outcome %c, expected status 1", outcome));
  endtask

  // A header raised at the first falling clk edge after a two-cycle reset is on the pins at the third edge
  // after the fall, when the core's flops enter reset, so it is dropped as a held beat. The first payload
  // beat then heads an image that names no slot and runs to slot 0's trailer, and slot 1's image behind it
  // passes.
  task automatic header_after_short_reset();
    int taken;
    core_reset_pulse();
    image_build(0, 16'h3A10);
    image_buffer[1] = spread(header_word(15, 0, 64, 16'h3A10));
    image_seal(16'h3A10);
    core_reset_begin();
    sync();
    core_reset_end();
    taken = replay_stale_taken;
    image_push();
    image_build(1, 16'h3A10);
    image_push();
    replay_wait_idle(1000);
    wait_core_visible();
    if (replay_stale_taken != taken + 1 || valid_mask() !== 16'h0002 || replay_failed !== 16'h8000)
      fail($sformatf("header at the release of a two-cycle reset: bench record: %0d beats dropped, valid %h failed %h",
                     replay_stale_taken - taken, valid_mask(), replay_failed));
    ring_expect(REG_SLOT_VALID, 16'h0002, "SLOT_VALID after a header raised at the release of a two-cycle reset");
    ring_expect(REG_REPLAY_FAILED, 16'h8000, "REPLAY_FAILED after a header raised at the release of a two-cycle reset");
  endtask

  // RING_STATUS AGAINST A CORE RESET
  // The read goes on ring_in one ring cycle after a falling ring_clk edge, and rst_n falls, or rises after 40
  // cycles of reset, shift ring cycles after that edge. The outcome is the value read, or X for any failure.
  // telling marks a read whose view changed at the edge before its status flit.
  task automatic ring_status_reset(input bit rise, input int shift, output byte outcome, output bit telling);
    logic [1:0]  status;
    logic [15:0] data;
    int          failures;
    failures = fail_count;
    status = 2'd3;
    if (rise) begin
      core_reset_begin();
      wait_cycles(40);
    end
    @(negedge ring_clk);
    fork
      begin
        #1;
        ring_run(RING_SEND, 0, REG_RING_STATUS, 16'(random64()));
        ring_collect(REG_RING_STATUS, status, data);
      end
      begin
        repeat (shift) @(negedge ring_clk);
        if (rise)
          core_reset_end();
        else
          core_reset_begin();
      end
    join
    telling = ring_reply_view[0] != ring_reply_view[1] && !ring_reply_view_unsure;
    if (!rise) begin
      wait_cycles(16);
      core_reset_end();
    end
    wait_cycles(8);
    wait_core_visible();
    outcome = status != 2'd0 ? "X" : (data[0] ? "1" : "0");
    if (fail_count > failures)
      outcome = "X";
  endtask

  // Six placements of each change, one ring cycle apart, so that the view changes at successive edges across
  // the request.
  task automatic ring_status_sweep();
    byte   outcome;
    bit    telling;
    string pattern [2];
    int    told [2];
    /*verilator unroll_disable*/
    for (int rise = 0; rise < 2; rise++) begin
      pattern[rise] = "";
      told[rise] = 0;
      /*verilator unroll_disable*/
      for (int shift = 0; shift < 6; shift++) begin
        ring_status_reset(rise == 1, shift, outcome, telling);
        pattern[rise] = $sformatf("%s%c", pattern[rise], outcome);
        told[rise] += int'(telling);
      end
    end
    $display("RING_STATUS read against rst_n changing 0 to 5 ring cycles after the send: fall %s, rise %s", pattern[0],
             pattern[1]);
    if (told[0] == 0 || told[1] == 0)
      fail("RING_STATUS against a core reset: no read met a change of the view at the edge before its status flit");
  endtask

  // HELD REPLAY BEAT
  // A hold-up or a core reset in slot 0's payload leaves a payload beat on the pins, which the source keeps
  // there until it is taken. Firmware restarts the replay of slots 0, 1 and 8, sends the flagged images once
  // more and ends the replay.
  task automatic held_beat_case(input bit by_reset, input int index);
    logic [15:0] sequence_number;
    logic [15:0] failed;
    logic [15:0] valid;
    int          base;
    int          offset;
    int          length;
    int          taken;
    string       what;
    string       label;
    sequence_number = 16'h3900 + 16'(index);
    offset = 25 + random_below(31);
    length = by_reset ? 200 : 150 + random_below(101);
    what = "hold-up";
    if (by_reset)
      what = "core reset";
    label = $sformatf("held beat %0d (%s of %0d cycles, %0d cycles after the header)", index, what, length, offset);
    core_reset_pulse();
    base = replay_accept_count;
    image_build(0, sequence_number);
    image_push();
    image_build(1, sequence_number);
    image_push();
    image_build(8, sequence_number);
    image_push();
    while (replay_accept_count < base + 1 + offset)
      sync();
    taken = replay_stale_taken;
    if (by_reset) begin
      core_reset_begin();
      replay_queue.delete();
      wait_cycles(length - 1);
      core_reset_end();
      wait_cycles(8);
      wait_core_visible();
    end else begin
      holdup_rise();
      wait_cycles(4);
      replay_queue.delete();
      wait_cycles(length - 5);
      holdup_fall();
      abort_acknowledge();
    end
    if (replay_stale_taken != taken + 1 || replay_pin_valid)
      fail($sformatf("%s: bench: the beat on the pins was not held across the %s and then taken", label, what));

    // restart, then firmware's procedure
    image_build(0, sequence_number);
    image_push();
    image_build(1, sequence_number);
    image_push();
    image_build(8, sequence_number);
    image_push();
    replay_wait_idle(2000);
    ring_read(REG_REPLAY_FAILED, failed);
    if (failed !== 16'h0000)
      fail($sformatf("%s: REPLAY_FAILED reads %h after the restart, expected 0000", label, failed));
    if (replay_failed !== 16'h0000 || valid_mask() !== 16'h0103)
      fail($sformatf("%s: bench replay record: valid %h failed %h", label, valid_mask(), replay_failed));
    /*verilator unroll_disable*/
    for (int s = 0; s < 12; s++) begin
      if (failed[s] && (s == 0 || s == 1 || s == 8)) begin
        image_build(s, sequence_number);
        image_push();
      end
    end
    replay_wait_idle(2000);
    ring_write(REG_REPLAY_FAILED, failed);
    replay_failed = replay_failed & ~failed;
    end_replay();
    ring_expect(REG_STATE, 16'h0001, {label, ": STATE after END_REPLAY"});
    ring_expect(REG_REPLAY_FAILED, 16'h0000, {label, ": REPLAY_FAILED after END_REPLAY"});
    ring_read(REG_SLOT_VALID, valid);
    if (valid !== 16'h0103) begin
      fail($sformatf("%s: SLOT_VALID reads %h after END_REPLAY, expected 0103", label, valid));
      return;
    end
    run_flush(24'hFFFFFF, 1500);
    holdup_fall();
  endtask

  task automatic held_beat_cases(input bit by_reset);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      held_beat_case(by_reset, by_reset ? 4 + i : i);
  endtask

  // Ring reset alone in mid-traffic and in mid-flush.
  task automatic test_ring_reset();
    int          seed;
    logic [1:0]  status;
    logic [15:0] data;
    power_up();
    prepare_normal(16'h0D01);
    set_costs(4, 6, 2);
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      fill_fragment(s);
    fill_parity(8);
    fill_parity(9);
    /*verilator unroll_disable*/
    for (int i = 0; i < 300; i++)
      host_push(OP_XOR, i % 2, 0, 0, random_below(256), i % 6 == 5);
    while (host_queue.size() > 250)
      sync();

    // a core request is open when the ring reset comes, so no reply may follow
    ring_run(RING_SEND, 0, REG_STATE, 16'd0);
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    cost_ring = '{1, 1, 1};
    repeat (6) @(negedge ring_clk);

    // flits at the first two edges after release are ignored, the request at the third is answered
    #1;
    ring_command_write = 1'b1;
    ring_command_address = REG_COST_FRAGMENT;
    ring_command_data = 16'h0055;
    ring_finished = 0;
    ring_command = RING_RAW;
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    wait (ring_finished);
    ring_access(0, REG_COST_FRAGMENT, 16'd0, status, data);
    if (status !== 2'd0 || data !== 16'd1)
      fail($sformatf("first request after ring reset: status %0d data %h, expected COST_FRAGMENT 1", status, data));
    ring_expect(REG_COST_PARITY, 16'd1, "COST_PARITY after ring reset");
    ring_expect(REG_COST_MANIFEST, 16'd1, "COST_MANIFEST after ring reset");
    ring_expect(REG_RING_ID, 16'h504C, "RING_ID after ring reset");
    ring_expect(REG_SLOT_VALID, valid_mask(), "SLOT_VALID after ring reset");
    ring_expect(REG_FLUSH_SEQ, 16'h0D01, "FLUSH_SEQ after ring reset");
    host_wait_idle(2000);

    // ring write and ring reset during a flush act at the next flush
    set_costs(4, 6, 2);
    seed = 4 * 66 * 4 + 5 * 2 + 258 * 6 + 100;
    budget_value = seed;
    wait_cycles(2);
    holdup_rise();
    while (launch_count < 100)
      sync();
    ring_write(REG_COST_PARITY, 16'd9);
    ring_reset_begin();
    repeat (5) @(negedge ring_clk);
    ring_reset_end();
    repeat (3) @(negedge ring_clk);
    flush_wait_done(2000);
    flush_check_registers();
    if (dropped_mask !== 16'h0200)
      fail("bench plan for the flush with a ring reset");
    ring_expect(REG_COST_PARITY, 16'd1, "COST_PARITY after ring reset in a flush");
    holdup_fall();

    core_reset_begin();
    wait_cycles(16);
    core_reset_end();
    wait_cycles(8);
    wait_core_visible();
    prepare_normal(16'h0D02);
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      fill_fragment(s);
    fill_parity(8);
    fill_parity(9);
    host_wait_idle(3000);
    run_flush(seed, 2000);
    if (dropped_mask !== 16'h0000)
      fail("bench plan for the flush after ring reset");
    holdup_fall();
    abort_ring_reset();
    stopped_clock_resets();
  endtask

  // A ring reset leaves an abort that is open in mid-replay open.
  task automatic abort_ring_reset();
    int base;
    bit good;
    core_reset_pulse();
    base = replay_accept_count;
    race_images(1);
    while (replay_accept_count < base + 66 + 100)
      sync();
    holdup_rise();
    wait_cycles(RACE_PULSE);
    holdup_fall();
    replay_abort();
    wait_cycles(20);
    ring_reset_begin();
    repeat (6) @(negedge ring_clk);
    ring_reset_end();
    repeat (3) @(negedge ring_clk);
    control_dropped(16'h0001, "STATE after END_REPLAY, the first ring write after a ring reset with the abort open",
                    good);
    if (!good)
      return;
    image_build(9, 16'h0D03);
    image_push();
    replay_wait_idle(1000);
    ring_expect(REG_SLOT_VALID, 16'h0200, "SLOT_VALID after the first image behind a ring reset");
    control_dropped(16'h0001, "STATE after a second END_REPLAY behind a ring reset with the abort open", good);
    if (!good)
      return;
    abort_acknowledge();
    image_build(9, 16'h0D03);
    image_push();
    replay_wait_idle(1000);
    end_replay();
    ring_expect(REG_STATE, 16'h0001, "STATE after the acknowledge behind a ring reset");
    ring_expect(REG_SLOT_VALID, 16'h0200, "SLOT_VALID after the acknowledge behind a ring reset");
  endtask

  // CLOCK STOPPED ACROSS A RESET
  // The power manager may stop clk once pm_done is high. A ring or core reset that ends in the stop makes the
  // node raise its cost reload while clk is stopped, and the core's half of the crossing finds that request
  // high when clk runs again. The synchronizers hold that half in reset for four edges after the restart, and
  // it takes the reload 64 cycles later. A reply is then due within those edges and two round trips with clk
  // running, one for the reload and one for the request.
  localparam int STOP_RESET_EDGES    = 4;
  localparam int STOP_WAIT_CYCLES    = 64;
  localparam int STOP_RING_ID_CYCLES = 20;                                // ring cycles in the stop
  localparam int STOP_SEED           = 66 * 3 + 5 * 2 + 258 * 5 + 100;   // parity 9 dropped at costs 3, 5, 2

  int stop_bound = 0;        // clk edges from a request's send to its status flit

  task automatic clock_stop();
    sync();
    clk_stop_request = 1;
    @(negedge clk);
  endtask

  task automatic clock_start();
    clk_stop_request = 0;
    sync();
  endtask

  // cycle stands still while clk is stopped, so a request sent in the stop counts from the restart.
  task automatic stop_collect(input logic [7:0] address, input logic [15:0] expected, input int sent,
                              input string what);
    logic [1:0]  status;
    logic [15:0] data;
    ring_collect(address, status, data);
    if (status === 2'd3)
      fail($sformatf("%s: no reply, %0d cycles after its send or the restart", what, cycle - sent));
    else if (status !== 2'd0 || data !== expected)
      fail($sformatf("%s: status %0d data %h, expected status 0 data %h", what, status, data, expected));
    else if (ring_reply_cycle - sent > stop_bound)
      fail($sformatf("%s: answered %0d cycles after its send or the restart, bound %0d", what,
                     ring_reply_cycle - sent, stop_bound));
  endtask

  task automatic stop_read(input logic [7:0] address, input logic [15:0] expected, input string what);
    int sent;
    sent = cycle;
    ring_run(RING_SEND, 0, address, 16'(random64()));
    stop_collect(address, expected, sent, what);
  endtask

  task automatic stop_flush(input logic [15:0] drops, input string what);
    fill_fragment(0);
    fill_parity(8);
    fill_parity(9);
    host_wait_idle(3000);
    run_flush(STOP_SEED, 2000);
    if (dropped_mask !== drops)
      fail({"bench plan for the flush ", what});
    holdup_fall();
  endtask

  // In the done state: clk stops, a reset begins and ends, and clk runs again.
  task automatic stop_across_reset(input bit core);
    logic [1:0]  status;
    logic [15:0] data;
    int          sent;
    string       label;
    label = core ? "a core reset" : "a ring reset";

    // bound from a core-domain round trip
    sent = cycle;
    ring_run(RING_SEND, 0, REG_STATE, 16'(random64()));
    ring_collect(REG_STATE, status, data);
    stop_bound = STOP_RESET_EDGES + STOP_WAIT_CYCLES + 2 * (ring_reply_cycle - sent);

    clock_stop();
    stop_read(REG_RING_ID, MAGIC, {"RING_ID with clk stopped, ahead of ", label});
    if (core) begin
      @(negedge ring_clk);
      #1;
      core_reset_assert();
      repeat (6) @(negedge ring_clk);
      #1;
      core_reset_release();
    end else begin
      ring_reset_begin();
      repeat (6) @(negedge ring_clk);
      ring_reset_end();
    end
    repeat (3) @(negedge ring_clk);

    // After the reset the node reloads the core's cost copies first, so even RING_ID waits for clk
    // (Boxer-PLP interface, Resets); it is due within the bound once clk runs.
    sent = cycle;
    ring_run(RING_SEND, 0, REG_RING_ID, 16'(random64()));
    repeat (STOP_RING_ID_CYCLES) @(negedge ring_clk);

    clock_start();
    stop_collect(REG_RING_ID, MAGIC, sent, {"RING_ID read with clk stopped after ", label});
    if (core) begin
      stop_read(REG_STATE, 16'h0000, {"STATE after clk ran again, ", label, " in the stop"});
      stop_read(REG_RING_ID, MAGIC, {"RING_ID after clk ran again, ", label, " in the stop"});
    end else begin
      stop_read(REG_RING_ID, MAGIC, {"RING_ID after clk ran again, ", label, " in the stop"});
      stop_read(REG_STATE, {12'd0, expected_short, 3'd3}, {"STATE after clk ran again, ", label, " in the stop"});
    end
  endtask

  // The costs of each flush after a stop are the ring's: its reset values after a ring reset, and the values
  // written before the stop after a core reset, which the node loads into the core again.
  task automatic stopped_clock_resets();
    set_costs(3, 5, 2);
    stop_flush(16'h0200, "ahead of the first stop");

    stop_across_reset(0);
    ring_expect(REG_COST_FRAGMENT, 16'd1, "COST_FRAGMENT after a ring reset in the stop");
    ring_expect(REG_COST_PARITY, 16'd1, "COST_PARITY after a ring reset in the stop");
    core_reset_pulse();
    end_replay();
    ring_expect(REG_STATE, 16'h0001, "STATE after END_REPLAY behind a ring reset in the stop");
    stop_flush(16'h0000, "after a ring reset in the stop");

    set_costs(3, 5, 2);
    stop_across_reset(1);
    end_replay();
    ring_expect(REG_STATE, 16'h0001, "STATE after END_REPLAY, core reset in the stop");
    stop_flush(16'h0200, "after a core reset in the stop");
  endtask

  // Busy dies at the start, in mid-image, all at once, and at random.
  task automatic test_die_busy();
    int die;
    power_up();
    prepare_normal(16'h0E01);
    fill_all();
    host_wait_idle(5000);

    // one idle die at the start, which the second image may not share, then five
    busy_next = '1;
    busy_next[7] = 0;
    budget_value = 24'hFFFFFF;
    wait_cycles(2);
    holdup_rise();
    wait_cycles(150);
    busy_next[19] = 0;
    busy_next[33] = 0;
    busy_next[50] = 0;
    busy_next[62] = 0;
    while (launch_count < 400)
      sync();

    // the older image's die goes busy in mid-payload
    busy_next = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 2000 && !(flight_count > 0 && flight_picked[0] > 20 && flight_picked[0] < 40); i++)
      sync();
    die = plan_die[flight_image[0]];
    busy_next[die] = 1;
    wait_cycles(60);
    busy_next[die] = 0;

    // every die busy
    wait_cycles(50);
    busy_next = '1;
    wait_cycles(25);
    busy_next = '0;

    // random busy bits, one die in four busy on average
    /*verilator unroll_disable*/
    for (int i = 0; i < 200 && state == ST_FLUSH; i++) begin
      if (i % 4 == 0) begin
        busy_next = random64();
        busy_next = busy_next & random64();
      end
      sync();
    end
    busy_next = '0;

    // the last parity stalls alone, so the manifest starts beside it and may finish first
    for (int i = 0; i < 3000 && !(flight_count == 1 && next_image == plan_count - 1 && flight_picked[0] > 100); i++)
      sync();
    if (!(flight_count == 1 && next_image == plan_count - 1))
      fail("the last parity image was never seen alone in flight");
    die = plan_die[flight_image[0]];
    busy_next[die] = 1;
    wait_cycles(40);
    busy_next[die] = 0;
    flush_wait_done(3000);
    flush_check_registers();
    $display("skid: at most %0d beats launched for a die after its busy bit was sampled high", skid_max);
    if (skid_max == 0)
      fail("no beat was launched for a busy die, so the skid bound was not exercised");

    // fragment 0 alone, its die busy from edge 4
    // The manifest header goes out at edge 5 as the second image, and its payload waits for the staging.
    core_reset_pulse();
    end_replay();
    set_flush_sequence(16'h0E02);
    fill_fragment(0);
    host_wait_idle(400);
    budget_value = 24'hFFFFFF;
    wait_cycles(2);
    holdup_rise();
    wait_cycles(3);
    busy_next[0] = 1;
    wait_cycles(30);
    busy_next[0] = 0;
    flush_wait_done(1000);
    flush_check_registers();
    if (plan_die[0] != 0 || image_header_pick[plan_count - 1] != pick_start + 1)
      fail("die busy: the manifest header was not picked at edge 5 beside the stalled fragment");
  endtask

  // Register reset values, access rules, log wrap, ring access to the manifest during a flush.
  task automatic test_registers();
    logic [7:0]   read_only [5] = '{REG_RING_ID, REG_RING_STATUS, REG_STATE, REG_SLOT_VALID, REG_DROPPED};
    logic [1:0]   status;
    logic [15:0]  data;
    logic [127:0] entry;
    logic [127:0] pattern;
    power_up();
    ring_expect(REG_RING_ID, 16'h504C, "RING_ID");
    ring_expect(REG_COST_FRAGMENT, 16'd1, "COST_FRAGMENT reset value");
    ring_expect(REG_COST_PARITY, 16'd1, "COST_PARITY reset value");
    ring_expect(REG_COST_MANIFEST, 16'd1, "COST_MANIFEST reset value");
    ring_expect(REG_RING_STATUS, 16'd0, "RING_STATUS");
    ring_expect(REG_STATE, 16'd0, "STATE reset value");
    ring_expect(REG_SLOT_VALID, 16'd0, "SLOT_VALID reset value");
    ring_expect(REG_REPLAY_FAILED, 16'd0, "REPLAY_FAILED reset value");
    ring_expect(REG_DROPPED, 16'd0, "DROPPED reset value");
    ring_expect(REG_FLUSH_SEQ, 16'd0, "FLUSH_SEQ reset value");
    ring_expect(REG_LOG_POINTER, 16'd12, "LOG_POINTER reset value");
    ring_expect(REG_MAN_INDEX, 16'd0, "MAN_INDEX reset value");
    /*verilator unroll_disable*/
    for (int w = 0; w < 8; w++)
      ring_expect(REG_MAN_DATA + 8'(w), 16'd0, "MAN_DATA reset value");
    ring_expect_status(0, 8'h05, 2'd2, "read of unmapped 05");
    ring_expect_status(1, 8'h17, 2'd2, "write of unmapped 17");
    ring_expect_status(0, 8'h28, 2'd2, "read of unmapped 28");
    ring_expect_status(1, 8'hFF, 2'd2, "write of unmapped FF");
    /*verilator unroll_disable*/
    for (int a = 5; a < 256; a++)
      if (!(a >= 8'h10 && a <= 8'h16) && a != 8'h18 && a != 8'h19 && !(a >= 8'h20 && a <= 8'h27) && a % 3 != 0)
        ring_expect_status(a % 2, 8'(a), 2'd2, $sformatf("access to unmapped %h", a));

    // Writes to read-only registers change nothing, whatever their status.
    /*verilator unroll_disable*/
    foreach (read_only[i]) begin
      ring_access(1, read_only[i], 16'h5A5A, status, data);
      if (status !== 2'd0 && status !== 2'd2)
        fail($sformatf("write of read-only %h: status %0d", read_only[i], status));
    end
    ring_expect(REG_RING_ID, 16'h504C, "RING_ID after a write");
    ring_expect(REG_RING_STATUS, 16'd0, "RING_STATUS after a write");
    ring_expect(REG_STATE, 16'd0, "STATE after a write");
    ring_expect(REG_SLOT_VALID, 16'd0, "SLOT_VALID after a write");
    ring_expect(REG_DROPPED, 16'd0, "DROPPED after a write");

    // reads of the write-only registers
    ring_access(0, REG_CONTROL, 16'd0, status, data);
    if (status !== 2'd0 && status !== 2'd2)
      fail($sformatf("read of CONTROL: status %0d", status));
    if (data !== 16'd0)
      fail($sformatf("read of CONTROL returns %h", data));
    ring_access(0, REG_MAN_COMMAND, 16'd0, status, data);
    if (status !== 2'd0 && status !== 2'd2)
      fail($sformatf("read of MAN_COMMAND: status %0d", status));
    ring_expect(REG_STATE, 16'd0, "STATE after a read of CONTROL");

    // read and write
    set_costs(16'hFFFF, 16'h1234, 16'h0001);
    ring_expect(REG_COST_FRAGMENT, 16'hFFFF, "COST_FRAGMENT");
    ring_expect(REG_COST_PARITY, 16'h1234, "COST_PARITY");
    set_costs(1, 1, 1);
    ring_write(REG_MAN_INDEX, 16'd200);
    ring_expect(REG_MAN_INDEX, 16'd200, "MAN_INDEX");
    pattern[63:0] = random64();
    pattern[127:64] = random64();
    /*verilator unroll_disable*/
    for (int w = 0; w < 8; w++)
      ring_write(REG_MAN_DATA + 8'(w), pattern[16*w +: 16]);
    ring_write(REG_MAN_COMMAND, 16'h0002);
    /*verilator unroll_disable*/
    for (int w = 0; w < 8; w++)
      ring_write(REG_MAN_DATA + 8'(w), 16'd0);
    read_entry(200, entry);
    if (entry !== pattern)
      fail($sformatf("manifest entry 200 reads %h, written %h", entry, pattern));

    // STATE shows the synchronized hold-up
    holdup_rise();
    wait_cycles(8);
    ring_expect(REG_STATE, 16'h0004, "STATE with hold-up in the replay state");
    holdup_fall();
    wait_cycles(8);

    // The open abort is not readable through CONTROL, before or after its acknowledge.
    ring_access(0, REG_CONTROL, 16'd0, status, data);
    if (data !== 16'd0)
      fail($sformatf("read of CONTROL with the abort open returns %h", data));
    abort_acknowledge();
    ring_access(0, REG_CONTROL, 16'd0, status, data);
    if (data !== 16'd0)
      fail($sformatf("read of CONTROL after ABORT_ACK returns %h", data));

    // a flush that wraps the log
    prepare_normal(16'hA5A5);
    ring_expect(REG_STATE, 16'h0001, "STATE in the normal state");
    ring_write(REG_CONTROL, 16'h0001);
    ring_expect(REG_STATE, 16'h0001, "STATE after END_REPLAY in the normal state");
    set_log_pointer(250);
    fill_fragment(5);
    fill_parity(10);
    host_wait_idle(2000);
    budget_value = 24'hFFFFFF;
    wait_cycles(2);
    holdup_rise();
    while (launch_count < 10)
      sync();
    ring_expect(REG_STATE, 16'h0006, "STATE in a flush");
    read_entry(5, entry);
    if (entry[63:0] !== descriptor[5])
      fail("entry 5 read over the ring during a flush");
    holdup_fall();
    flush_wait_done(1000);
    flush_check_registers();
    check_log(250, 12);
    ring_expect(REG_SLOT_VALID, 16'h0420, "SLOT_VALID after the flush");

    // a flush with no valid slot is the manifest alone
    core_reset_begin();
    wait_cycles(16);
    core_reset_end();
    wait_cycles(8);
    wait_core_visible();
    ring_expect(REG_LOG_POINTER, 16'd12, "LOG_POINTER after core reset");
    prepare_normal(16'h0001);
    run_flush(24'd0, 200);
    check_log(12, 12);
  endtask

  // Random traffic, costs, budget and busy dies.
  task automatic test_random();
    bit          valid_gen [12];
    int          open_gen [12];
    int          slot;
    int          choice;
    int          costs [3];
    int          fragments;
    int          seed;
    int          log_start;
    bit          last;
    logic [15:0] data;
    logic [127:0] entry;
    power_up();
    choice = random_below(3);
    costs[0] = choice == 0 ? 1000 + random_below(30000) : 1 + random_below(4);
    costs[1] = choice == 0 ? 1000 + random_below(30000) : 1 + random_below(4);
    costs[2] = choice == 0 ? 1 + random_below(65535) : 1 + random_below(4);
    set_costs(costs[0], costs[1], costs[2]);
    prepare_normal(16'(random64()));
    log_start = 12 + random_below(244);
    set_log_pointer(log_start);

    // fill
    /*verilator unroll_disable*/
    for (int s = 0; s < 12; s++) begin
      valid_gen[s] = random_below(5) != 0;
      open_gen[s] = 0;
      if (valid_gen[s]) begin
        if (s < 8)
          fill_fragment(s);
        else
          fill_parity(s);
      end
    end

    // random operations on valid slots, releases and refills
    /*verilator unroll_disable*/
    for (int i = 0; i < 400; i++) begin
      choice = random_below(100);
      slot = random_below(12);
      if (choice < 85 && !valid_gen[slot]) begin
        if (slot < 8)
          fill_fragment(slot);
        else
          fill_parity(slot);
        valid_gen[slot] = 1;
        open_gen[slot] = 0;
      end else if (choice < 85) begin
        last = random_below(4) == 0 || open_gen[slot] >= 200;
        if (slot < 8)
          host_push(OP_PARK, slot / 2, slot % 2, 0, random_below(64), last);
        else
          host_push(choice < 50 ? OP_XOR : OP_LOAD, slot - 8, 0, 0, random_below(256), last);
        open_gen[slot] = last ? 0 : open_gen[slot] + 1;
      end else if (choice < 90) begin
        host_push(OP_RELEASE, slot < 8 ? slot / 2 : slot - 8, slot % 2, slot < 8, 0, random_below(2));
        valid_gen[slot] = 0;
        open_gen[slot] = 0;
      end
    end
    fragments = 0;
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      if (valid_gen[s])
        fragments++;

    // tail of data beats into valid slots, running into hold-up
    /*verilator unroll_disable*/
    for (int i = 0; i < 120; i++) begin
      slot = random_below(12);
      if (valid_gen[slot]) begin
        last = random_below(3) == 0 || open_gen[slot] >= 200;
        if (slot < 8)
          host_push(OP_PARK, slot / 2, slot % 2, 0, random_below(64), last);
        else
          host_push(OP_XOR, slot - 8, 0, 0, random_below(256), last);
        open_gen[slot] = last ? 0 : open_gen[slot] + 1;
      end
    end
    while (host_queue.size() > 60)
      sync();

    // seed near a boundary
    seed = fragments * 66 * costs[0] + 5 * costs[2];
    case (random_below(6))
      0: seed = 0;
      1: seed = seed - 1;
      2: seed = seed;
      3: seed = seed + random_below(3) * 258 * costs[1];
      4: seed = seed + 258 * costs[1] - 1;
      default: seed = 24'hFFFFFF;
    endcase
    if (seed < 0)
      seed = 0;
    if (seed > 24'hFFFFFF)
      seed = 24'hFFFFFF;
    budget_value = seed;
    note($sformatf("costs %0d %0d %0d, %0d fragments, seed %0d", costs[0], costs[1], costs[2], fragments, seed));
    wait_cycles(2);
    fork
      begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 3000 && state != ST_DONE; i++) begin
          if (i % 8 == 0)
            busy_next = random_below(3) == 0 ? random64() : '0;
          if (i % 8 == 0 && busy_next != 0) begin
            busy_next = busy_next & random64();
            busy_next = busy_next & random64();
          end
          sync();
        end
        busy_next = '0;
      end
      begin
        holdup_rise();
        if (random_below(2) == 0) begin
          wait_cycles(100 + random_below(400));
          holdup_fall();
        end
        wait_cycles(20);
        ring_read(REG_STATE, data);
        if (data[15:2] !== {12'd0, expected_short, pm_holdup} || data[1] !== 1'b1)
          fail($sformatf("STATE reads %h in a flush", data));
        slot = random_below(12);
        read_entry(slot, entry);
        if (entry[63:0] !== descriptor[slot])
          fail($sformatf("entry %0d read over the ring during a flush", slot));
        flush_wait_done(6000);
      end
    join
    busy_next = '0;
    flush_check_registers();
    host_abort();
    check_log(log_start, 4);
  endtask

  // PROTOCOL MODEL CASES

  task automatic core_reset_pulse();
    core_reset_begin();
    wait_cycles(16);
    core_reset_end();
    wait_cycles(8);
    wait_core_visible();
  endtask

  // Queues the first beats of the image in the buffer, with no rp_tlast.
  function automatic void image_push_open(input int beats);
    replay_beat_t beat;
    /*verilator unroll_disable*/
    for (int k = 0; k < beats; k++) begin
      beat.data = image_buffer[k];
      beat.last = 0;
      replay_queue.push_back(beat);
    end
  endfunction

  // Lines the hold-up up with the host stream, so that its beat at edge 3 is the last one accepted. The
  // phase is the number of extra cycles after a beat is accepted.
  task automatic holdup_after_beat(input int phase);
    while (host_last_accept_edge != cycle - 1)
      sync();
    wait_cycles(phase);
    holdup_rise();
  endtask

  // Case 8, stale replay beat. A payload beat held on rp_tdata across the abort is taken once rp_tready rises
  // and dropped, so the restarted images all pass. Its lane 0 copy names slot 5, the others no slot, so a
  // design that takes it as a header flags slot 5.
  task automatic case_stale_replay_beat(input logic [15:0] sequence_number);
    logic [63:0] named;
    logic [63:0] unnamed;
    int          taken;
    named = header_word(5, 0, 64, sequence_number);
    unnamed = header_word(15, 0, 64, sequence_number);
    image_build(0, sequence_number);
    image_push();
    image_build(8, sequence_number);
    /*verilator unroll_disable*/
    for (int k = 10; k < 60; k++) begin
      image_buffer[k][127:0] = {named, named};
      image_buffer[k][511:128] = {6{unnamed}};
    end
    image_seal(sequence_number);
    image_push();
    while (replay_accept_count < 66 + 20)
      sync();
    taken = replay_stale_taken;
    holdup_rise();
    wait_cycles(4);
    replay_queue.delete();
    wait_cycles(26);
    if (!replay_pin_valid)
      fail("case stale replay beat: no beat left on rp_tdata");
    ring_expect(REG_SLOT_VALID, 16'h0000, "case stale replay beat: SLOT_VALID after the abort");
    holdup_fall();
    abort_acknowledge();

    // restarted replay, behind the dropped beat
    if (replay_pin_valid || replay_stale_taken != taken + 1)
      fail("case stale replay beat: bench: the held beat was not taken before the restart");
    image_build(0, sequence_number);
    image_push();
    image_build(8, sequence_number);
    image_push();
    image_build(1, sequence_number);
    image_push();
    replay_wait_idle(2000);
    ring_expect(REG_SLOT_VALID, 16'h0103, "case stale replay beat: SLOT_VALID after the restart");
    ring_expect(REG_REPLAY_FAILED, 16'h0000, "case stale replay beat: REPLAY_FAILED after the restart");
    if (valid_mask() !== 16'h0103 || replay_failed !== 16'h0000)
      fail($sformatf("case stale replay beat: bench replay record: valid %h failed %h", valid_mask(), replay_failed));
    ring_write(REG_REPLAY_FAILED, 16'hFFFF);
    replay_failed = '0;
  endtask

  // Case 6, a damaged copy that names a valid slot. Lanes 0 and 1 name slot 8, lanes 2 and 3 slot 0.
  task automatic case_damaged_copy(input logic [15:0] sequence_number);
    logic [63:0] other;
    image_build(0, sequence_number);
    image_push();
    image_build(8, sequence_number);
    other = header_word(0, 0, 64, sequence_number);
    image_buffer[0][511:256] = {4{other}};
    image_seal(sequence_number);
    image_push();
    replay_wait_idle(2000);
    ring_expect(REG_SLOT_VALID, 16'h0002, "case damaged copy: SLOT_VALID");
    ring_expect(REG_REPLAY_FAILED, 16'h0101, "case damaged copy: REPLAY_FAILED");
    ring_write(REG_REPLAY_FAILED, 16'h0101);
    replay_failed = '0;
  endtask

  // Case 4, replay write meets a host write. END_REPLAY follows the last trailer at once, and an XOR beat
  // for the same slot waits on the pins for the first hw_tready.
  task automatic case_replay_then_host(input logic [15:0] sequence_number);
    int images;
    int accepted;
    image_build(9, sequence_number);
    image_push();
    host_push(OP_XOR, 1, 0, 0, 255, 1);
    images = replay_images;
    while (replay_images == images)
      sync();
    accepted = host_accept_count;
    end_replay();
    host_wait_idle(200);
    if (host_accept_count != accepted + 1 || host_last_accept_user[1:0] != OP_XOR)
      fail("case replay then host: the XOR beat was not accepted");
    set_flush_sequence(sequence_number);
    write_descriptors(0);
    run_flush(24'hFFFFFF, 1500);
    if (!slot_valid[9] || slot_image[9] < 0)
      fail("case replay then host: parity 9 not flushed");
  endtask

  // Case 5, END_REPLAY with an image open. Image B's copies name slots 2, 2, 3 and 3.
  task automatic case_end_replay_open(input logic [15:0] sequence_number);
    logic [63:0] other;
    image_build(2, sequence_number);
    image_push();
    image_build(3, sequence_number);
    image_push();
    image_build(2, sequence_number);
    other = header_word(3, 0, 64, sequence_number);
    image_buffer[0][511:256] = {4{other}};
    image_push_open(4);
    replay_wait_idle(2000);
    ring_expect(REG_SLOT_VALID, 16'h000C, "case END_REPLAY open: SLOT_VALID before END_REPLAY");
    end_replay();
    ring_expect(REG_STATE, 16'h0001, "case END_REPLAY open: STATE");
    ring_expect(REG_SLOT_VALID, 16'h0000, "case END_REPLAY open: SLOT_VALID");
    ring_expect(REG_REPLAY_FAILED, 16'h000C, "case END_REPLAY open: REPLAY_FAILED");
    ring_write(REG_REPLAY_FAILED, 16'h000C);
    replay_failed = '0;
  endtask

  // Case 2, payload read before the exec's write. XOR beats to parity 10 at full rate, the last one
  // accepted at edge 3; the header still leaves at edge 9.
  task automatic case_late_xor(input logic [15:0] sequence_number, output bit done);
    done = 0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 3 && !done; attempt++) begin
      if (attempt > 0) begin
        core_reset_pulse();
        end_replay();
      end
      set_flush_sequence(sequence_number + 16'(attempt));
      fill_parity(10);
      xor_rows(10, 400);
      while (host_queue.size() > 300)
        sync();
      ring_expect(REG_SLOT_VALID, 16'h0400, "case late XOR: SLOT_VALID before hold-up");
      budget_value = 24'hFFFFFF;
      holdup_after_beat(attempt % 2 == 0 ? 1 : 0);
      flush_wait_done(1500);
      flush_check_registers();
      host_abort();
      if (host_last_accept_edge == flush_edge1 + 2 && host_last_accept_user[1:0] == OP_XOR) begin
        done = 1;
        if (first_launch != flush_edge1 + 8)
          fail($sformatf("case late XOR: header launched at edge %0d, expected 9", first_launch - flush_edge1 + 1));
      end else begin
        note($sformatf("case late XOR: last beat at edge %0d, trying again", host_last_accept_edge - flush_edge1 + 1));
      end
    end
    if (!done)
      fail("case late XOR: no XOR beat was accepted at edge 3");
  endtask

  // Case 3, payload read with a host beat in flight. One open park beat to row 17 of slot 0 at edge 3.
  task automatic case_late_park(input logic [15:0] sequence_number);
    bit           done;
    logic [127:0] entry;
    done = 0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 3 && !done; attempt++) begin
      core_reset_pulse();
      end_replay();
      set_flush_sequence(sequence_number + 16'(attempt));
      fill_fragment(0);
      host_wait_idle(400);
      budget_value = 24'hFFFFFF;
      wait_cycles(2 + attempt);
      holdup_rise();
      wait_cycles(2);
      host_push(OP_PARK, 0, 0, 0, 17, 0);
      flush_wait_done(1500);
      flush_check_registers();
      host_abort();
      if (host_last_accept_edge == flush_edge1 + 2) begin
        done = 1;
        entry = capture[MANIFEST_SLOT][1][127:0];
        if (entry[87] !== 1'b1 || entry[89:88] !== OP_PARK || entry[98:90] !== 9'd1)
          fail($sformatf("case late park: entry of slot 0 records open %0d op %0d count %0d", entry[87],
                         entry[89:88], entry[98:90]));
      end else begin
        note("case late park: the beat was not accepted at edge 3, trying again");
      end
    end
    if (!done)
      fail("case late park: no park beat was accepted at edge 3");
  endtask

  // Case 1, manifest before the last parity trailer. Die 0 goes busy while payload beat 250 of parity 11
  // is on the pins and stays busy for 24 cycles.
  task automatic case_manifest_last(input logic [15:0] sequence_number);
    int parity;
    int manifest;
    core_reset_pulse();
    end_replay();
    set_flush_sequence(sequence_number);
    fill_parity(11);
    host_wait_idle(1000);
    budget_value = 24'hFFFFFF;
    wait_cycles(2);
    holdup_rise();
    while (first_launch < 0)
      sync();
    while (cycle < first_launch + 250)
      sync();
    busy_next[0] = 1;
    wait_cycles(24);
    busy_next[0] = 0;
    flush_wait_done(1000);
    flush_check_registers();
    parity = slot_image[11];
    manifest = plan_count - 1;
    if (plan_die[parity] != 0 || plan_die[manifest] != 1)
      fail("case manifest last: parity and manifest not on dies 0 and 1");
    if (image_payload_launch[manifest] > image_trailer_launch[parity])
      fail("case manifest last: the manifest payload did not leave during the stall");
    if (image_trailer_launch[parity] < first_launch + 251 + 24)
      fail("case manifest last: the parity trailer left while die 0 was busy");
    if (image_trailer_launch[manifest] != last_launch || image_trailer_launch[manifest] <= image_trailer_launch[parity])
      fail("case manifest last: the manifest trailer is not the last beat");
  endtask

  // Case 7, core reset in mid-image. Die 0 keeps an unfinished fragment image, and the next flush's first
  // header goes to die 0 as a new image.
  task automatic case_reset_mid_image(input logic [15:0] sequence_number);
    int drops;
    core_reset_pulse();
    end_replay();
    set_flush_sequence(sequence_number);
    fill_fragment(0);
    host_wait_idle(400);
    budget_value = 24'hFFFFFF;
    wait_cycles(2);
    holdup_rise();
    while (launch_count < 5)
      sync();
    core_reset_pulse();
    drops = channel_drops;
    end_replay();
    host_push(OP_PARK, 0, 0, 0, 3, 1);
    host_wait_idle(100);
    run_flush(24'hFFFFFF, 500);
    if (channel_drops != drops + 1 || channel_drop_die != 0 || plan_die[0] != 0)
      fail("case reset mid-image: the first header after the reset did not restart die 0");
  endtask

  task automatic test_counterexamples();
    bit done;
    power_up();
    case_stale_replay_beat(16'h3801);
    case_damaged_copy(16'h3806);
    case_replay_then_host(16'h3804);
    core_reset_pulse();
    case_end_replay_open(16'h3805);
    core_reset_pulse();
    end_replay();
    case_late_xor(16'h3802, done);
    case_late_park(16'h3803);
    case_manifest_last(16'h3810);
    case_reset_mid_image(16'h3807);
  endtask

  // MAIN

  function automatic bit selected(input string name);
    string chosen;
    chosen = "workload";
    void'($value$plusargs("test=%s", chosen));
    return chosen == name;
  endfunction

  task automatic finish_run();
    wait_cycles(20);
    check_clock_period();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", fail_count);
      $fatal(1, "bench failed");
    end
    $finish(0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    random_state = random_state ^ (64'(run_seed) * 64'hD1B54A32D192ED03);
    trace_beats = $test$plusargs("trace");
    void'($value$plusargs("fail_limit=%d", fail_limit));
    crc_setup();
    if (!(selected("workload") || selected("budget") || selected("host") || selected("replay") ||
          selected("replay_holdup") || selected("core_reset") || selected("ring_reset") || selected("die_busy") ||
          selected("registers") || selected("random") || selected("counterexamples")))
      fail($sformatf("unknown test %s", test_name));
  end

  // Each test has a process of its own, which keeps the simulator's generated code in pieces it compiles quickly.
  initial if (selected("workload")) begin test_workload(); finish_run(); end
  initial if (selected("budget")) begin test_budget(); finish_run(); end
  initial if (selected("host")) begin test_host(); finish_run(); end
  initial if (selected("replay")) begin test_replay(); finish_run(); end
  initial if (selected("replay_holdup")) begin test_replay_holdup(); finish_run(); end
  initial if (selected("core_reset")) begin test_core_reset(); finish_run(); end
  initial if (selected("ring_reset")) begin test_ring_reset(); finish_run(); end
  initial if (selected("die_busy")) begin test_die_busy(); finish_run(); end
  initial if (selected("registers")) begin test_registers(); finish_run(); end
  initial if (selected("random")) begin test_random(); finish_run(); end
  initial if (selected("counterexamples")) begin test_counterexamples(); finish_run(); end

endmodule
