`timescale 1ns/1ps

module aesc_tb;

  localparam int N = 1024;
  localparam int LANES = 8;
  localparam int CHAINS = 138;
  localparam int HEADER = 68;
  localparam int MAX_FRAMES = 40;
  localparam int MAX_ENTRIES = HEADER + MAX_FRAMES * 332;
  localparam int REG_TIMEOUT = 1000;
  localparam logic [15:0] NO_FRAME = 16'hffff;
  localparam logic [15:0] OWN_BASE = 16'h1000;
  localparam int OWN_FRAMES = 32;

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] K_COUNT = 16'h0008;
  localparam logic [15:0] FRAMES_IN = 16'h000c;
  localparam logic [15:0] FRAMES_OUT = 16'h0010;
  localparam logic [15:0] FRAMES_DROPPED = 16'h0014;
  localparam logic [15:0] MASK = 16'h0100;
  localparam logic [15:0] LANE = 16'h0200;
  localparam logic [31:0] IDENTITY = 32'h0104_1041;
  localparam logic [31:0] BUSY = 32'h0000_0001;
  localparam logic [31:0] EN_APPLIED = 32'h0000_0002;
  localparam logic [31:0] FRAME_ERR = 32'h0000_0100;
  localparam logic [31:0] CFG_ERR = 32'h0000_0200;
  localparam logic [31:0] K_ERR = 32'h0000_0400;
  localparam logic [31:0] ALL = 32'hffff_ffff;
  localparam logic [31:0] MATRIX_BITS = 32'h01ff_ffff;
  localparam logic [31:0] OFFSET_BITS = 32'h0000_001f;

  // CLOCKS
  real period_ns = 1.0;
  real reg_period_ns = 4.0;
  real reg_phase_ns = 1.37;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reg_clk keeps an odd phase against clk, so its edges never meet a clk edge
  initial begin
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    #(reg_phase_ns);
    forever begin
      reg_clk = ~reg_clk;
      #(reg_period_ns / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic llr_valid = 1'b0;
  logic llr_ready;
  logic llr_last = 1'b0;
  logic [191:0] llr_data = '0;
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic dec_last;
  logic [31:0] dec_data;
  logic dec_crc_ok;
  logic [15:0] dec_metric;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  aesc_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_last (llr_last),
    .llr_data (llr_data),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_last (dec_last),
    .dec_data (dec_data),
    .dec_crc_ok (dec_crc_ok),
    .dec_metric (dec_metric),
    .reg_clk (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req (reg_req),
    .reg_we (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // RESULT REPORTING
  int errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
    if (errors >= 25) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // CASE FILE
  // Layout of the model's case files: frames, K, words, stride, 32 mask words, 8 x (AW, BW, AP, BP), then per
  // frame 32 beats, words, crc_ok, metric, winner and 32 result words, then per-lane data the bench ignores.
  logic [191:0] case_file [MAX_ENTRIES];
  string case_name = "";
  int case_frames = 0;
  int case_k = 0;
  int stride = 332;

  function automatic logic [31:0] case_mask(input int m);
    return case_file[4 + m][31:0];
  endfunction

  function automatic logic [31:0] case_lane(input int lane, input int r);
    return case_file[36 + 4 * lane + r][31:0];
  endfunction

  function automatic int frame_base(input int f);
    return HEADER + f * stride;
  endfunction

  task automatic load_case(input string name);
    int fd;
    string path;
    path = {"tests/cases/", name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"case file missing: ", path});
      finish_run();
    end
    $fclose(fd);
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      case_file[i] = '0;
    end
    $readmemh(path, case_file);
    case_name = name;
    case_frames = int'(case_file[0]);
    case_k = int'(case_file[1]);
    stride = int'(case_file[3]);
    if (stride != 332 || case_frames < 1 || case_frames > MAX_FRAMES || case_file[2] != (case_k + 31) / 32) begin
      fail($sformatf("case %s has an unexpected header: frames %0d, K %0d, stride %0d", path, case_frames, case_k, stride));
      finish_run();
    end
    $display("case %s: K = %0d, %0d frames", name, case_k, case_frames);
  endtask

  // BENCH STATE
  typedef struct packed {
    logic [191:0] data;
    logic last;
    logic [15:0] frame;
    logic [7:0] beat;
    logic [63:0] not_before;
  } beat_t;

  typedef struct packed {
    logic [15:0] frame;
    logic [6:0] words;
    logic crc_ok;
    logic [15:0] metric;
  } result_t;

  beat_t beat_q [$];
  result_t result_q [$];
  logic [31:0] word_q [$];
  longint in_start [$];
  longint out_start [$];
  longint last_accept = 0;
  int llr_idle_pct = 0;
  int dec_stall_pct = 0;
  logic dec_hold = 1'b0;
  logic llr_flush = 1'b0;
  logic feeding = 1'b0;
  int feed_next = 0;
  logic en_state = 1'b0;
  int k_taken = 0;
  int frame_beats = 0;
  logic frame_whole = 1'b1;
  logic [15:0] frame_id = '0;
  int frames_in = 0;
  int frames_out = 0;
  int frames_dropped = 0;
  int out_beat = 0;
  logic [31:0] shadow_mask [32];
  logic [31:0] shadow_lane [LANES][4];
  logic [31:0] config_mask [32];
  logic [31:0] config_lane [LANES][4];

  // frames drawn by the bench, with the results of the reference model
  logic [191:0] own_beat [OWN_FRAMES][32];
  logic own_crc_ok [OWN_FRAMES];
  logic [15:0] own_metric [OWN_FRAMES];
  logic [31:0] own_word [OWN_FRAMES][32];
  int own_count = 0;

  task automatic clear_shadow();
    for (int m = 0; m < 32; m++) begin
      shadow_mask[m] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      shadow_lane[lane][0] = IDENTITY;
      shadow_lane[lane][1] = '0;
      shadow_lane[lane][2] = IDENTITY;
      shadow_lane[lane][3] = '0;
    end
  endtask

  // A core reset drops every frame in flight and clears the register file.
  task automatic clear_core_state();
    result_q.delete();
    word_q.delete();
    out_beat = 0;
    frame_beats = 0;
    frames_in = 0;
    frames_out = 0;
    frames_dropped = 0;
    en_state = 1'b0;
    k_taken = 0;
    clear_shadow();
  endtask

  // EXPECTED RESULTS
  task automatic expect_result(input int f);
    result_t result;
    int base;
    int own;
    result.frame = 16'(f);
    result.words = 7'((k_taken + 31) / 32);
    if (f >= int'(OWN_BASE)) begin
      own = f - int'(OWN_BASE);
      result.crc_ok = own_crc_ok[own];
      result.metric = own_metric[own];
      result_q.push_back(result);
      for (int j = 0; j < int'(result.words); j++) begin
        word_q.push_back(own_word[own][j]);
      end
      return;
    end
    base = frame_base(f);
    result.crc_ok = case_file[base + 33][0];
    result.metric = case_file[base + 34][15:0];
    if (int'(result.words) != int'(case_file[base + 32])) begin
      fail($sformatf("K taken at EN (%0d) does not match case %s", k_taken, case_name));
    end
    result_q.push_back(result);
    for (int j = 0; j < int'(result.words); j++) begin
      word_q.push_back(case_file[base + 36 + j][31:0]);
    end
  endtask

  task automatic take_beat(input beat_t beat);
    if (frame_beats == 0) begin
      if (!en_state) begin
        fail($sformatf("llr_ beat accepted to start a frame while EN is 0 (frame %0d beat %0d)", beat.frame, beat.beat));
      end
      frame_id = beat.frame;
      frame_whole = 1'b1;
      in_start.push_back(cycle);
    end
    if (beat.frame != frame_id || int'(beat.beat) != frame_beats) begin
      frame_whole = 1'b0;
    end
    frame_beats = frame_beats + 1;
    if (beat.last) begin
      last_accept = cycle;
      if (frame_beats == 32 && frame_whole && frame_id != NO_FRAME) begin
        frames_in = frames_in + 1;
        expect_result(int'(frame_id));
      end else if (frame_beats == 32) begin
        fail("bench error: a 32-beat frame mixes frames");
      end else begin
        frames_dropped = frames_dropped + 1;
      end
      frame_beats = 0;
    end
  endtask

  function automatic logic [191:0] frame_beat(input int f, input int b);
    if (f >= int'(OWN_BASE)) begin
      return own_beat[f - int'(OWN_BASE)][b];
    end
    return case_file[frame_base(f) + b];
  endfunction

  task automatic push_beat(input int f, input int b, input logic last, input longint not_before);
    beat_t beat;
    beat.data = frame_beat(f, b % 32);
    beat.last = last;
    beat.frame = 16'(f);
    beat.beat = 8'(b);
    beat.not_before = not_before;
    beat_q.push_back(beat);
  endtask

  task automatic send_frame(input int f);
    for (int b = 0; b < 32; b++) begin
      push_beat(f, b, b == 31, 0);
    end
  endtask

  // LLR SOURCE
  always @(posedge clk) begin
    if (llr_valid && llr_ready && rst_n) begin
      if (beat_q.size() == 0) begin
        fail("bench error: beat accepted with none queued");
      end else begin
        take_beat(beat_q[0]);
        void'(beat_q.pop_front());
      end
    end
    if (llr_flush) begin
      beat_q.delete();
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
    end else if (!llr_valid || llr_ready) begin
      if (beat_q.size() > 0 && cycle >= longint'(beat_q[0].not_before) && random_below(100) >= llr_idle_pct) begin
        llr_valid <= 1'b1;
        llr_data <= beat_q[0].data;
        llr_last <= beat_q[0].last;
      end else begin
        llr_valid <= 1'b0;
        llr_last <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (feeding && beat_q.size() < 32) begin
      send_frame(feed_next % case_frames);
      feed_next = feed_next + 1;
    end
  end

  // DEC SINK AND CHECKER
  logic dec_waiting = 1'b0;
  logic [49:0] dec_held = '0;

  always @(posedge clk) begin
    dec_ready <= !dec_hold && random_below(100) >= dec_stall_pct;
  end

  task automatic take_result_beat();
    result_t result;
    logic [31:0] word;
    if (result_q.size() == 0) begin
      fail($sformatf("dec_ beat %h with no result outstanding", dec_data));
      return;
    end
    result = result_q[0];
    word = word_q.pop_front();
    if (out_beat == 0) begin
      out_start.push_back(cycle);
    end
    if (dec_data != word || dec_crc_ok != result.crc_ok || dec_metric != result.metric) begin
      fail($sformatf("result %0d (case frame %0d) beat %0d: data %h crc_ok %b metric %0d, expected %h %b %0d",
                     frames_out, result.frame, out_beat, dec_data, dec_crc_ok, $signed(dec_metric), word,
                     result.crc_ok, $signed(result.metric)));
    end
    if (dec_last != (out_beat == int'(result.words) - 1)) begin
      fail($sformatf("result %0d: dec_last %b at beat %0d of %0d", frames_out, dec_last, out_beat, result.words));
    end
    out_beat = out_beat + 1;
    if (dec_last || out_beat == int'(result.words)) begin
      while (out_beat < int'(result.words)) begin
        void'(word_q.pop_front());
        out_beat = out_beat + 1;
      end
      void'(result_q.pop_front());
      out_beat = 0;
      frames_out = frames_out + 1;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (dec_waiting && (!dec_valid || {dec_last, dec_crc_ok, dec_metric, dec_data} != dec_held)) begin
        fail("dec_ beat withdrawn or changed before it was accepted");
      end
      if (dec_valid && dec_ready) begin
        take_result_beat();
      end
    end
    dec_waiting <= rst_n && dec_valid && !dec_ready;
    dec_held <= {dec_last, dec_crc_ok, dec_metric, dec_data};
  end

  // CORE RESET CHECKS
  // Skipped on the first edges of the run, before the reset has acted on a random start.
  int edges_after_reset = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (cycle > 4 && llr_ready) begin
        fail("llr_ready high at a clk edge while rst_n is low");
      end
      if (cycle > 4 && dec_valid) begin
        fail("dec_valid high at a clk edge while rst_n is low");
      end
      edges_after_reset <= 0;
    end else begin
      if (edges_after_reset < 2 && (llr_ready || dec_valid)) begin
        fail("llr_ready or dec_valid high within two clk edges of the rst_n release");
      end
      if (edges_after_reset < 3) begin
        edges_after_reset <= edges_after_reset + 1;
      end
    end
  end

  // REGISTER PORT CHECKS
  // As for the core, the first reg_clk edges of the run come before the reset has acted on a random start.
  int reg_edges_after_reset = 0;
  int reg_edges = 0;
  logic reg_req_before = 1'b0;
  logic reg_ack_before = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_edges < 4) begin
      reg_edges <= reg_edges + 1;
    end
    if (!reg_rst_n) begin
      if (reg_edges >= 2 && reg_edges_after_reset == 0 && reg_ack) begin
        fail("reg_ack high while reg_rst_n is low");
      end
      reg_edges_after_reset <= 0;
    end else begin
      if (reg_edges_after_reset == 0 && reg_ack) begin
        fail("reg_ack high at the first reg_clk edge after reg_rst_n is released");
      end
      if (reg_edges_after_reset >= 2 && reg_ack && !reg_ack_before && !reg_req_before) begin
        fail("reg_ack rose without a request");
      end
      if (reg_edges_after_reset >= 2 && !reg_ack && reg_ack_before && reg_req_before) begin
        fail("reg_ack fell while reg_req was still high");
      end
      if (reg_edges_after_reset < 3) begin
        reg_edges_after_reset <= reg_edges_after_reset + 1;
      end
    end
    reg_req_before <= reg_req;
    reg_ack_before <= reg_ack;
  end

  // REGISTER HOST
  // The host is in the reg_rst_n domain, so a reg_rst_n pulse abandons its access.
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic done);
    int waited;
    done = 1'b0;
    read_data = '0;
    @(posedge reg_clk);
    if (!reg_rst_n) begin
      return;
    end
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
    end while (!reg_ack && waited < REG_TIMEOUT);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for the access to %h", address));
      reg_req <= 1'b0;
      return;
    end
    read_data = reg_rdata;
    done = 1'b1;
    reg_req <= 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (!reg_rst_n) begin
        return;
      end
    end while (reg_ack && waited < REG_TIMEOUT);
    if (reg_ack) begin
      fail($sformatf("reg_ack stays high after the access to %h", address));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic done;
    reg_access(1'b1, address, data, unused, done);
    if (!done) begin
      fail($sformatf("write of %h to %h not completed", data, address));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic done;
    reg_access(1'b0, address, '0, data, done);
    if (!done) begin
      fail($sformatf("read of %h not completed", address));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] care,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & care) != (expected & care)) begin
      fail($sformatf("%s: register %h reads %h, expected %h in bits %h", what, address, data, expected, care));
    end
  endtask

  // CONFIGURATION
  function automatic int mask_ones();
    int ones;
    ones = 0;
    for (int m = 0; m < 32; m++) begin
      ones = ones + $countones(shadow_mask[m]);
    end
    return ones;
  endfunction

  task automatic write_configuration();
    for (int m = 0; m < 32; m++) begin
      if (shadow_mask[m] != config_mask[m]) begin
        reg_write(MASK + 16'(4 * m), config_mask[m]);
        shadow_mask[m] = config_mask[m];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int r = 0; r < 4; r++) begin
        if (shadow_lane[lane][r] != config_lane[lane][r]) begin
          reg_write(LANE + 16'(16 * lane + 4 * r), config_lane[lane][r]);
          shadow_lane[lane][r] = config_lane[lane][r];
        end
      end
    end
    reg_expect(K_COUNT, 32'(mask_ones()), ALL, "K after configuration");
    reg_expect(STATUS, '0, CFG_ERR, "configuration written while idle");
  endtask

  task automatic case_configuration();
    for (int m = 0; m < 32; m++) begin
      config_mask[m] = case_mask(m);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int r = 0; r < 4; r++) begin
        config_lane[lane][r] = case_lane(lane, r);
      end
    end
  endtask

  task automatic configure();
    case_configuration();
    write_configuration();
  endtask

  task automatic set_enable();
    k_taken = mask_ones();
    en_state = 1'b1;
    reg_write(CTRL, 32'h1);
    reg_expect(CTRL, 32'h1, ALL, "CTRL after EN set");
    reg_expect(STATUS, EN_APPLIED, EN_APPLIED | K_ERR, "EN applied");
  endtask

  task automatic clear_enable();
    reg_write(CTRL, 32'h0);
    en_state = 1'b0;
  endtask

  task automatic check_counters(input string what);
    reg_expect(FRAMES_IN, 32'(frames_in), ALL, {what, ": FRAMES_IN"});
    reg_expect(FRAMES_OUT, 32'(frames_out), ALL, {what, ": FRAMES_OUT"});
    reg_expect(FRAMES_DROPPED, 32'(frames_dropped), ALL, {what, ": FRAMES_DROPPED"});
  endtask

  task automatic check_defaults(input string what);
    reg_expect(CTRL, '0, ALL, what);
    reg_expect(STATUS, '0, ALL, what);
    reg_expect(K_COUNT, '0, ALL, what);
    reg_expect(FRAMES_IN, '0, ALL, what);
    reg_expect(FRAMES_OUT, '0, ALL, what);
    reg_expect(FRAMES_DROPPED, '0, ALL, what);
    for (int m = 0; m < 32; m = m + 5) begin
      reg_expect(MASK + 16'(4 * m), '0, ALL, what);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(LANE + 16'(16 * lane), IDENTITY, ALL, what);
      reg_expect(LANE + 16'(16 * lane + 4), '0, ALL, what);
      reg_expect(LANE + 16'(16 * lane + 8), IDENTITY, ALL, what);
      reg_expect(LANE + 16'(16 * lane + 12), '0, ALL, what);
    end
  endtask

  // WAITING
  task automatic wait_results(input int limit, input string what);
    int waited;
    waited = 0;
    while ((beat_q.size() != 0 || frame_beats != 0 || result_q.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d beats unsent and %0d results outstanding after %0d cycles", what, beat_q.size(),
                     result_q.size(), limit));
    end
  endtask

  task automatic wait_outputs(input int limit, input string what);
    int waited;
    waited = 0;
    while ((frame_beats != 0 || result_q.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d results outstanding after %0d cycles", what, result_q.size(), limit));
    end
  endtask

  task automatic wait_queue(input int left, input int limit, input string what);
    int waited;
    waited = 0;
    while (beat_q.size() > left && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d beats still unsent after %0d cycles", what, beat_q.size(), limit));
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 60; poll++) begin
      reg_read(STATUS, status);
      if (!status[0]) begin
        return;
      end
    end
    fail({what, ": STATUS.BUSY stays high"});
  endtask

  // RESETS
  task automatic power_on();
    clear_shadow();
    #(20.3);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    #(3.3);
    rst_n = 1'b1;

    // The register side discards a write raised before it has seen the core reset end, which takes 26 clk
    // cycles and two reg_clk cycles from the release, so the first access waits that long.
    repeat (26) @(posedge clk);
    repeat (2) @(posedge reg_clk);
  endtask

  // Asserted and released off the clk edges. With flush, the upstream source is reset too.
  task automatic pulse_core_reset(input logic flush);
    rst_n = 1'b0;
    clear_core_state();
    if (flush) begin
      feeding = 1'b0;
      llr_flush = 1'b1;
    end
    #(12.3);
    rst_n = 1'b1;
    llr_flush = 1'b0;
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // An access with a reset of one side at offset_ns after reg_req rises.
  task automatic caught_access(input logic core, input real offset_ns, input logic write, input logic [15:0] address,
                               input logic [31:0] data, output logic [31:0] read_data, output logic done);
    fork
      reg_access(write, address, data, read_data, done);
      begin
        wait (reg_req === 1'b1);
        #(offset_ns);
        if (core) begin
          pulse_core_reset(1'b1);
          send_frame(feed_next % case_frames);
          feed_next = feed_next + 1;
        end else begin
          pulse_reg_reset();
        end
      end
    join
  endtask

  // A write raised while rst_n is low, after the register side has left its own reset inside the core reset or
  // just before it. Order 0 pulses reg_rst_n inside rst_n, order 1 releases it there, and order 2 asserts rst_n
  // after a reg_rst_n pulse. delay_ns moves the later assertion, and rst_n is released release_ns after the
  // fourth reg_clk edge of the request.
  task automatic write_across_resets(input int order, input real delay_ns, input real release_ns,
                                     input logic [15:0] address, input logic [31:0] data, input string what);
    case (order)
      0: begin
        rst_n = 1'b0;
        clear_core_state();
        repeat (5) @(posedge clk);
        #(delay_ns);
        pulse_reg_reset();
      end
      1: begin
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (2) @(posedge reg_clk);
        #(delay_ns);
        rst_n = 1'b0;
        clear_core_state();
        repeat (3) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      default: begin
        pulse_reg_reset();
        #(delay_ns);
        rst_n = 1'b0;
        clear_core_state();
      end
    endcase

    repeat (2) @(posedge reg_clk);
    fork
      reg_write(address, data);
      begin
        wait (reg_req === 1'b1);
        repeat (4) @(posedge reg_clk);
        #(release_ns);
        rst_n = 1'b1;
      end
    join
    reg_expect(address, '0, ALL, what);
    reg_expect(STATUS, '0, ALL, {what, ": STATUS"});
  endtask

  // REFERENCE MODEL
  // One lane as the plan of record defines it: y'[pi(i)] = y[i], SC decoding with 8-bit min-sum LLRs
  // saturated at 127, x[i] = x'[pi(i)], u = xG, the information bits at the unfrozen positions of u, CRC-11
  // over them and the correlation metric of x' against y'.
  bit model_unfrozen [N];
  logic [31:0] model_map [LANES][4];
  int frame_llr [N];
  int sc_llr [11][N];
  bit sc_left [10][N / 2];
  bit sc_codeword [N];
  bit model_bits [N];
  logic lane_crc_ok [LANES];
  int lane_metric [LANES];
  logic [31:0] lane_word [LANES][32];

  function automatic logic [4:0] apply_map(input logic [31:0] matrix, input logic [31:0] offset,
                                           input logic [4:0] index);
    logic [4:0] image;
    for (int r = 0; r < 5; r++) begin
      image[r] = ^(matrix[5 * r +: 5] & index) ^ offset[r];
    end
    return image;
  endfunction

  function automatic int clip_port(input int value);
    return (value < -31) ? -31 : value;
  endfunction

  function automatic int saturate(input int value);
    if (value > 127) begin
      return 127;
    end
    if (value < -127) begin
      return -127;
    end
    return value;
  endfunction

  function automatic int min_sum(input int a, input int b);
    int magnitude_a;
    int magnitude_b;
    int magnitude;
    magnitude_a = (a < 0) ? -a : a;
    magnitude_b = (b < 0) ? -b : b;
    magnitude = (magnitude_a < magnitude_b) ? magnitude_a : magnitude_b;
    return ((a < 0) != (b < 0)) ? -magnitude : magnitude;
  endfunction

  // (xG)[j] is the XOR of x[i] over every i with i AND j = j, done in place on model_bits.
  task automatic transform();
    int half;
    for (int level = 0; level < 10; level++) begin
      half = 1 << level;
      for (int base = 0; base < N; base = base + 2 * half) begin
        for (int j = base; j < base + half; j++) begin
          model_bits[j] = model_bits[j] ^ model_bits[j + half];
        end
      end
    end
  endtask

  // LANE MODEL PROCESS
  // The simulator compiles initial blocks without optimization, so the decoder runs in a clocked process of
  // its own, one lane per clk edge.
  logic model_pending = 1'b0;
  int model_lane;

  always @(posedge clk) if (model_pending) begin
    int position [N];
    logic [4:0] word_image [32];
    logic [4:0] position_image [32];
    logic [10:0] crc;
    logic feedback;
    int metric;
    int count;
    int top;
    int half;

    // y'[pi(i)] = y[i]
    for (int v = 0; v < 32; v++) begin
      word_image[v] = apply_map(model_map[model_lane][0], model_map[model_lane][1], 5'(v));
      position_image[v] = apply_map(model_map[model_lane][2], model_map[model_lane][3], 5'(v));
    end
    for (int i = 0; i < N; i++) begin
      position[i] = 32 * int'(word_image[i / 32]) + int'(position_image[i % 32]);
      sc_llr[10][position[i]] = clip_port(frame_llr[i]);
    end

    // SC decoding
    // sc_llr[10] holds y'. Level l keeps the 2^l LLRs of the current node and sc_left[l] the codeword of the
    // last left child of that size. The root codeword x' is left in sc_codeword.
    for (int i = 0; i < N; i++) begin
      top = 9;
      for (int l = 9; l >= 0; l--) begin
        if (((i >> l) & 1) == 1) begin
          top = l;
        end
      end
      for (int l = top; l >= 0; l--) begin
        half = 1 << l;
        if (((i >> l) & 1) == 1) begin
          for (int j = 0; j < half; j++) begin
            sc_llr[l][j] = saturate(sc_llr[l + 1][j + half] + (sc_left[l][j] ? -sc_llr[l + 1][j] : sc_llr[l + 1][j]));
          end
        end else begin
          for (int j = 0; j < half; j++) begin
            sc_llr[l][j] = min_sum(sc_llr[l + 1][j], sc_llr[l + 1][j + half]);
          end
        end
      end

      sc_codeword[0] = model_unfrozen[i] && sc_llr[0][0] < 0;
      for (int l = 0; l < 10; l++) begin
        half = 1 << l;
        if (((i >> l) & 1) == 0) begin
          for (int j = 0; j < half; j++) begin
            sc_left[l][j] = sc_codeword[j];
          end
          break;
        end
        for (int j = 0; j < half; j++) begin
          sc_codeword[j + half] = sc_codeword[j];
          sc_codeword[j] = sc_left[l][j] ^ sc_codeword[j];
        end
      end
    end

    // metric, x[i] = x'[pi(i)] and u = xG
    metric = 0;
    for (int i = 0; i < N; i++) begin
      metric = metric + (sc_codeword[i] ? -sc_llr[10][i] : sc_llr[10][i]);
      model_bits[i] = sc_codeword[position[i]];
    end
    transform();

    // information bits and CRC
    crc = '0;
    count = 0;
    for (int j = 0; j < 32; j++) begin
      lane_word[model_lane][j] = '0;
    end
    for (int i = 0; i < N; i++) begin
      if (model_unfrozen[i]) begin
        lane_word[model_lane][count / 32][count % 32] = model_bits[i];
        feedback = model_bits[i] ^ crc[10];
        crc = {crc[9:0], 1'b0} ^ (feedback ? 11'h621 : 11'h000);
        count = count + 1;
      end
    end
    lane_crc_ok[model_lane] = (crc == '0);
    lane_metric[model_lane] = metric;
    model_pending = 1'b0;
  end

  task automatic model_frame();
    for (int lane = 0; lane < LANES; lane++) begin
      model_lane = lane;
      model_pending = 1'b1;
      wait (!model_pending);
    end
  endtask

  function automatic logic beats(input int a, input int b);
    if (lane_crc_ok[a] != lane_crc_ok[b]) begin
      return lane_crc_ok[a];
    end
    return lane_metric[a] > lane_metric[b];
  endfunction

  function automatic int model_winner();
    int winner;
    winner = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (beats(lane, winner)) begin
        winner = lane;
      end
    end
    return winner;
  endfunction

  // Every other lane loses on CRC or metric, so a fault that changes the winner's candidate shows on dec_.
  function automatic logic winner_alone(input int winner);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != winner && !beats(winner, lane)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic model_configuration();
    for (int i = 0; i < N; i++) begin
      model_unfrozen[i] = config_mask[i / 32][i % 32];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int r = 0; r < 4; r++) begin
        model_map[lane][r] = config_lane[lane][r];
      end
    end
  endtask

  // The model must reproduce every lane of the case file before it is trusted with the bench's own frames.
  task automatic check_model(input int frames);
    int base;
    logic [31:0] entry;
    case_configuration();
    model_configuration();
    for (int f = 0; f < frames; f++) begin
      base = frame_base(f);
      for (int i = 0; i < N; i++) begin
        frame_llr[i] = int'($signed(case_file[base + i / 32][6 * (i % 32) +: 6]));
      end
      model_frame();
      for (int lane = 0; lane < LANES; lane++) begin
        entry = case_file[base + 68 + lane][31:0];
        if (lane_crc_ok[lane] != entry[16] || 16'(lane_metric[lane]) != entry[15:0]) begin
          fail($sformatf("bench error: model lane %0d of case %s frame %0d gives crc_ok %b metric %0d, case %b %0d",
                         lane, case_name, f, lane_crc_ok[lane], lane_metric[lane], entry[16], $signed(entry[15:0])));
        end
        for (int j = 0; j < (case_k + 31) / 32; j++) begin
          if (lane_word[lane][j] != case_file[base + 76 + 32 * lane + j][31:0]) begin
            fail($sformatf("bench error: model lane %0d of case %s frame %0d differs in word %0d", lane, case_name, f, j));
          end
        end
      end
      if (model_winner() != int'(case_file[base + 35])) begin
        fail($sformatf("bench error: model winner %0d of case %s frame %0d, case %0d", model_winner(), case_name, f,
                       case_file[base + 35]));
      end
    end
  endtask

  // OWN FRAMES
  // A codeword frame carries a random message and its CRC, encoded with the configured mask, plus noise that
  // is the sum of four uniform terms. A wide frame is uniform over the port range, -32 included. A narrow
  // frame is uniform over -4 to 3, where a change of one LSB or the handling of 0 moves decisions.
  typedef enum logic [1:0] {
    CODEWORD,
    WIDE,
    NARROW
  } frame_kind_t;

  localparam int NOISE = 5;

  task automatic draw_frame(input frame_kind_t kind);
    logic [10:0] crc;
    logic feedback;
    int data_bits;
    int count;
    int noise;
    if (kind == CODEWORD) begin
      data_bits = -11;
      for (int i = 0; i < N; i++) begin
        data_bits = data_bits + int'(model_unfrozen[i]);
      end
      crc = '0;
      count = 0;
      for (int i = 0; i < N; i++) begin
        model_bits[i] = 1'b0;
        if (model_unfrozen[i]) begin
          if (count < data_bits) begin
            model_bits[i] = (random_below(2) == 1);
            feedback = model_bits[i] ^ crc[10];
            crc = {crc[9:0], 1'b0} ^ (feedback ? 11'h621 : 11'h000);
          end else begin
            model_bits[i] = crc[10 - (count - data_bits)];
          end
          count = count + 1;
        end
      end
      transform();
      for (int i = 0; i < N; i++) begin
        noise = 0;
        for (int term = 0; term < 4; term++) begin
          noise = noise + random_below(2 * NOISE + 1) - NOISE;
        end
        frame_llr[i] = (model_bits[i] ? -8 : 8) + noise;
        frame_llr[i] = (frame_llr[i] > 31) ? 31 : (frame_llr[i] < -32) ? -32 : frame_llr[i];
      end
    end else if (kind == WIDE) begin
      for (int i = 0; i < N; i++) begin
        frame_llr[i] = random_below(64) - 32;
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        frame_llr[i] = random_below(8) - 4;
      end
    end
  endtask

  // Frames are drawn until the target lane wins alone, so that every lane's candidate is seen on dec_.
  task automatic send_own_frame(input int target, input frame_kind_t kind);
    int own;
    int winner;
    int attempts;
    attempts = 0;
    do begin
      draw_frame(kind);
      model_frame();
      winner = model_winner();
      attempts = attempts + 1;
    end while (!(winner == target && winner_alone(winner)) && attempts < 64);
    if (winner != target || !winner_alone(winner)) begin
      fail($sformatf("bench error: lane %0d does not win alone in %0d draws", target, attempts));
    end
    if (own_count >= OWN_FRAMES) begin
      fail("bench error: too many own frames");
      return;
    end
    own = own_count;
    own_count = own_count + 1;
    for (int b = 0; b < 32; b++) begin
      for (int k = 0; k < 32; k++) begin
        own_beat[own][b][6 * k +: 6] = 6'(frame_llr[32 * b + k]);
      end
    end
    own_crc_ok[own] = lane_crc_ok[winner];
    own_metric[own] = 16'(lane_metric[winner]);
    for (int j = 0; j < 32; j++) begin
      own_word[own][j] = lane_word[winner][j];
    end
    $display("own frame %0d: lane %0d wins%s with crc_ok %b, metric %0d, after %0d draws", own, winner,
             winner_alone(winner) ? " alone" : "", lane_crc_ok[winner], lane_metric[winner], attempts);
    send_frame(int'(OWN_BASE) + own);
  endtask

  // A lane takes a random invertible map, or one of the case's automorphisms.
  function automatic logic invertible(input logic [31:0] matrix);
    logic [4:0] row [5];
    logic [4:0] swap;
    int pivot;
    for (int r = 0; r < 5; r++) begin
      row[r] = matrix[5 * r +: 5];
    end
    for (int column = 0; column < 5; column++) begin
      pivot = -1;
      for (int r = 4; r >= column; r--) begin
        if (row[r][column]) begin
          pivot = r;
        end
      end
      if (pivot < 0) begin
        return 1'b0;
      end
      swap = row[pivot];
      row[pivot] = row[column];
      row[column] = swap;
      for (int r = 0; r < 5; r++) begin
        if (r != column && row[r][column]) begin
          row[r] = row[r] ^ row[column];
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] random_matrix();
    logic [31:0] matrix;
    do begin
      matrix = random_word() & MATRIX_BITS;
    end while (!invertible(matrix));
    return matrix;
  endfunction

  task automatic random_lane_map(input int lane);
    config_lane[lane][0] = random_matrix();
    config_lane[lane][1] = random_word() & OFFSET_BITS;
    config_lane[lane][2] = random_matrix();
    config_lane[lane][3] = random_word() & OFFSET_BITS;
  endtask

  task automatic random_configuration(input int decoding_lane);
    int source;
    for (int m = 0; m < 32; m++) begin
      config_mask[m] = case_mask(m);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == decoding_lane) begin
        source = random_below(LANES);
        for (int r = 0; r < 4; r++) begin
          config_lane[lane][r] = case_lane(source, r);
        end
      end else begin
        random_lane_map(lane);
      end
    end
    model_configuration();
  endtask

  // Lane l takes the in-word offset first + l on an identity matrix. Each lane also takes a random word matrix,
  // because SC decoding commutes with translations: on offsets alone every lane decodes the same codeword and
  // lane 0 wins each tie.
  task automatic offset_configuration(input int first);
    for (int m = 0; m < 32; m++) begin
      config_mask[m] = case_mask(m);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      config_lane[lane][0] = random_matrix();
      config_lane[lane][1] = 32'(first + lane) ^ OFFSET_BITS;
      config_lane[lane][2] = IDENTITY;
      config_lane[lane][3] = 32'(first + lane);
    end
    model_configuration();
  endtask

  // The swept lane starts on the identity map and the other lanes take random maps, which are kept while the
  // swept lane's in-word offset changes.
  task automatic sweep_configuration(input int swept);
    for (int m = 0; m < 32; m++) begin
      config_mask[m] = case_mask(m);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == swept) begin
        config_lane[lane][0] = IDENTITY;
        config_lane[lane][1] = '0;
        config_lane[lane][2] = IDENTITY;
        config_lane[lane][3] = '0;
      end else begin
        random_lane_map(lane);
      end
    end
    model_configuration();
  endtask

  // LANE REGISTER WALK
  // Every lane register is written in descending address order and read back. A write that also lands on a
  // register of higher address is seen here, one that lands on a lower address when the configuration is
  // written afterwards in ascending order and read back.
  task automatic walk_lane_registers();
    logic [31:0] pattern;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      for (int r = 3; r >= 0; r--) begin
        pattern = random_word();
        reg_write(LANE + 16'(16 * lane + 4 * r), pattern);
        shadow_lane[lane][r] = pattern & ((r % 2 == 0) ? MATRIX_BITS : OFFSET_BITS);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int r = 0; r < 4; r++) begin
        reg_expect(LANE + 16'(16 * lane + 4 * r), shadow_lane[lane][r], ALL, "lane register walk");
      end
    end
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int count;
    int first;
    int last;
    longint period;
    count = 12;
    void'($value$plusargs("frames=%d", count));
    configure();
    set_enable();
    for (int f = 0; f < count; f++) begin
      send_frame(f % case_frames);
    end
    wait_results(count * 3000 + 10000, "workload");

    // SUSTAINED PERIOD
    first = 2;
    last = out_start.size() - 1;
    if (last - first < 3) begin
      fail("too few results to measure the frame period");
    end else begin
      period = (out_start[last] - out_start[first] + longint'(last - first - 1)) / longint'(last - first);
      $display("first result %0d cycles after the first beat; input period %0d cycles",
               out_start[0] - in_start[0], (in_start[last] - in_start[first]) / longint'(last - first));
      $display("FIGURE frame_cycles %0d", period);
    end
    wait_idle("workload");
    check_counters("workload");
  endtask

  // RUN: SINGLE FRAME AND END OF BURST
  task automatic run_single();
    int m;
    logic [31:0] changed;
    configure();
    set_enable();

    // lone frame
    send_frame(0);
    wait_results(8000, "lone frame");
    wait_idle("after a lone frame");
    check_counters("lone frame");

    // burst, EN cleared, configuration refused while busy
    send_frame(1);
    send_frame(2);
    send_frame(3);
    wait_queue(0, 12000, "burst");
    clear_enable();
    reg_expect(STATUS, BUSY, BUSY | EN_APPLIED, "after EN cleared behind a burst");
    m = 31;
    changed = case_mask(m) ^ 32'h0000_0100;
    reg_write(MASK + 16'(4 * m), changed);
    reg_expect(MASK + 16'(4 * m), case_mask(m), ALL, "mask write while BUSY");
    reg_expect(STATUS, CFG_ERR, CFG_ERR, "mask write while BUSY");
    reg_write(STATUS, CFG_ERR);
    reg_expect(STATUS, '0, CFG_ERR, "CFG_ERR written with one");
    wait_outputs(12000, "end of burst");
    wait_idle("end of burst");
    check_counters("end of burst");

    // configuration accepted once idle
    reg_write(MASK + 16'(4 * m), changed);
    reg_expect(MASK + 16'(4 * m), changed, ALL, "mask write after the burst");
    reg_expect(STATUS, '0, CFG_ERR | BUSY | EN_APPLIED, "mask write after the burst");
    reg_expect(K_COUNT, 32'($countones(changed) - $countones(case_mask(m)) + case_k), ALL, "K follows the mask");
    reg_write(MASK + 16'(4 * m), case_mask(m));
    reg_expect(K_COUNT, 32'(case_k), ALL, "K after the mask is restored");

    // a frame waits while EN is 0
    send_frame(4);
    repeat (600) @(posedge clk);
    if (beat_q.size() != 32) begin
      fail("frame accepted while EN is 0");
    end
    set_enable();
    wait_results(8000, "frame after EN set again");
    wait_idle("final");
    check_counters("final");
  endtask

  // RUN: JUST IN TIME
  // Frame k's last beat is held until its decode could start: T(k) = max(A(k), T(k-1) + P), where A is the
  // acceptance of the last beat and P the steady period of back-to-back frames.
  task automatic run_justintime();
    int offsets [12] = '{-48, -40, -36, -34, -33, -32, -31, -30, -28, -16, 0, 6};
    longint period;
    longint start;
    longint target;
    int f;
    configure();
    set_enable();

    // steady period of three back-to-back frames
    send_frame(0);
    send_frame(1);
    send_frame(2);
    wait_results(14000, "back-to-back frames");
    period = out_start[out_start.size() - 1] - out_start[out_start.size() - 2];
    $display("steady period %0d cycles", period);

    // lone frame, then a chain of frames each just in time
    send_frame(3);
    wait_queue(0, 4000, "lone frame");
    repeat (2) @(posedge clk);
    start = last_accept;
    for (int i = 0; i < 12; i++) begin
      f = (4 + i) % case_frames;
      target = start + period + longint'(offsets[i]);
      for (int b = 0; b < 31; b++) begin
        push_beat(f, b, 1'b0, 0);
      end
      push_beat(f, 31, 1'b1, target - 1);
      wait_queue(0, 6000, "just-in-time frame");
      repeat (2) @(posedge clk);
      $display("frame %0d: last beat %0d cycles after its decode could start", f, last_accept - (start + period));
      start = (last_accept > start + period) ? last_accept : start + period;
    end
    wait_results(12000, "just in time");
    for (int i = 1; i < out_start.size(); i++) begin
      $display("result %0d starts %0d cycles after result %0d", i, out_start[i] - out_start[i - 1], i - 1);
    end
    wait_idle("just in time");
    check_counters("just in time");
  endtask

  // RUN: FRAMING
  task automatic run_framing();
    int left;
    configure();
    set_enable();

    // early, late and missing llr_last, each followed by a good frame
    send_frame(0);
    for (int b = 0; b < 20; b++) begin
      push_beat(1, b, b == 19, 0);
    end
    send_frame(2);
    for (int b = 0; b < 34; b++) begin
      push_beat(3, b, b == 33, 0);
    end
    send_frame(4);
    for (int b = 0; b < 32; b++) begin
      push_beat(5, b, 1'b0, 0);
    end
    send_frame(6);
    send_frame(7);
    wait_results(30000, "bad llr_last");
    if (frames_dropped != 3 || frames_in != 4) begin
      fail("bench error: framing sequence miscounted");
    end
    check_counters("bad llr_last");
    reg_expect(STATUS, FRAME_ERR, FRAME_ERR, "FRAME_ERR after dropped frames");
    reg_write(STATUS, FRAME_ERR);
    reg_expect(STATUS, '0, FRAME_ERR, "FRAME_ERR written with one");

    // EN cleared after beat 15: the frame is completed and decoded, the next waits
    for (int b = 0; b < 16; b++) begin
      push_beat(8, b, 1'b0, 0);
    end
    wait_queue(0, 2000, "first half of frame 8");
    clear_enable();
    for (int b = 16; b < 32; b++) begin
      push_beat(8, b, b == 31, 0);
    end
    send_frame(9);
    wait_outputs(8000, "frame completed after EN cleared");
    repeat (500) @(posedge clk);
    if (beat_q.size() != 32) begin
      fail("frame 9 accepted after EN was cleared");
    end
    wait_idle("EN cleared mid-frame");
    reg_expect(STATUS, '0, EN_APPLIED | BUSY, "EN cleared mid-frame");
    set_enable();
    wait_results(8000, "frame 9 after EN set again");

    // core reset at beat 16; the source keeps presenting the rest of the frame
    send_frame(10);
    wait_queue(16, 2000, "first half of frame 10");
    #(0.3);
    left = beat_q.size();
    pulse_core_reset(1'b0);
    $display("core reset after %0d beats of frame 10", 32 - left);
    repeat (30) @(posedge reg_clk);
    check_defaults("register after rst_n");
    if (beat_q.size() != left) begin
      fail("beats accepted after rst_n while EN is 0");
    end
    configure();
    set_enable();
    send_frame(11);
    send_frame(12);
    wait_results(12000, "frames after a core reset at beat 16");
    wait_idle("core reset at beat 16");
    check_counters("core reset at beat 16");
    reg_expect(STATUS, FRAME_ERR, FRAME_ERR, "FRAME_ERR for the rest of frame 10");
  endtask

  // RUN: REGISTER PORT RESETS
  task automatic run_regreset();
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] pattern;
    logic done;
    realtime started;
    real span;
    real offset;
    configure();
    set_enable();

    // length of one access
    started = $realtime;
    reg_read(K_COUNT, data);
    span = $realtime - started;
    $display("one register access takes %0.1f ns", span);

    // reg_rst_n alone at every phase of an access, in mid-traffic
    feeding = 1'b1;
    repeat (1500) @(posedge clk);
    for (int step = 0; step <= 10; step++) begin
      offset = step * span / 8.0 + 0.29;
      if (step % 2 == 0) begin
        caught_access(1'b0, offset, 1'b1, CTRL, 32'h1, data, done);
      end else begin
        caught_access(1'b0, offset, 1'b0, K_COUNT, '0, data, done);
        if (done && data != 32'(case_k)) begin
          fail($sformatf("read completed before reg_rst_n returned %h", data));
        end
      end
      reg_expect(K_COUNT, 32'(case_k), ALL, "first access after reg_rst_n");
      reg_expect(CTRL, 32'h1, ALL, "CTRL after a write of EN caught by reg_rst_n");
    end
    feeding = 1'b0;
    wait_results(16000, "traffic across reg_rst_n");
    clear_enable();
    wait_idle("traffic across reg_rst_n");
    check_counters("traffic across reg_rst_n");

    // caught configuration writes keep their own data
    old = case_mask(31);
    for (int step = 0; step <= 10; step++) begin
      offset = step * span / 8.0 + 0.61;
      pattern = 32'h5a0f_3c01 ^ (32'(step) << 20) ^ (32'(step) << 4);
      caught_access(1'b0, offset, 1'b1, MASK + 16'd124, pattern, data, done);
      reg_read(MASK + 16'd124, data);
      if (data != old && data != pattern) begin
        fail($sformatf("write caught by reg_rst_n left MASK[31] at %h (before %h, written %h)", data, old, pattern));
      end
      if (done && data != pattern) begin
        fail($sformatf("acknowledged write lost: MASK[31] %h, written %h", data, pattern));
      end
      old = data;
      reg_expect(CTRL, '0, ALL, "CTRL after a caught MASK write");
      reg_expect(MASK, case_mask(0), ALL, "MASK[0] after a caught MASK[31] write");
    end
    reg_write(MASK + 16'd124, case_mask(31));
    reg_expect(STATUS, '0, CFG_ERR | K_ERR, "caught writes in idle");

    // rst_n alone at every phase of an access, in mid-traffic
    for (int step = 0; step <= 6; step++) begin
      offset = step * span / 5.0 + 0.43;
      configure();
      set_enable();
      feeding = 1'b1;
      repeat (1200) @(posedge clk);
      if (step % 2 == 0) begin
        caught_access(1'b1, offset, 1'b1, CTRL, 32'h1, data, done);
      end else begin
        caught_access(1'b1, offset, 1'b0, FRAMES_IN, '0, data, done);
      end
      if (!done) begin
        fail($sformatf("access caught by rst_n at %0.1f ns not acknowledged", offset));
      end
      repeat (30) @(posedge reg_clk);
      reg_expect(CTRL, '0, ALL, "CTRL after a write of EN caught by rst_n");
      reg_expect(STATUS, '0, ALL, "STATUS after rst_n");
      reg_expect(K_COUNT, '0, ALL, "K after rst_n");
      reg_expect(FRAMES_IN, '0, ALL, "FRAMES_IN after rst_n");
      if (beat_q.size() != 32) begin
        fail("llr_ beat accepted after rst_n before EN was set");
      end
    end

    // A lane read that reg_rst_n catches before the core can have acknowledged it: 15 phases 1 ns apart, from
    // before the request reaches the core to 10.3 ns after the reg_clk edge that samples it. The host samples
    // a lane read's reg_ack no earlier than 7 reg_clk cycles after that edge; four of them are the two
    // synchronizer flops, the acknowledge register and the host's edge, so the core acknowledges more than
    // 12 ns after it, and reg_rst_n resets the handshake at the next clk edge. The core may still perform the
    // read, but its data must reach reg_rdata with no later acknowledge: the next one, of a write that rst_n
    // catches before the core performs it, carries the data of the read before.
    for (int step = 0; step <= 14; step++) begin
      offset = 0.3 + step;
      pattern = 32'h3c5a_0f96 ^ (32'(step) << 12);
      old = (32'h0155_aa33 ^ 32'(step)) & MATRIX_BITS;
      reg_write(LANE + 16'd48, old);
      shadow_lane[3][0] = old;
      reg_write(MASK + 16'd8, pattern);
      shadow_mask[2] = pattern;
      reg_expect(MASK + 16'd8, pattern, ALL, "MASK[2] before a lane read caught by reg_rst_n");
      caught_access(1'b0, offset, 1'b0, LANE + 16'd48, '0, data, done);
      if (done && data != old) begin
        fail($sformatf("lane read caught by reg_rst_n returned %h, expected %h", data, old));
      end
      repeat (4) @(posedge reg_clk);
      fork
        reg_access(1'b1, CTRL, 32'h1, data, done);
        begin
          wait (reg_req === 1'b1);
          #(0.43);
          pulse_core_reset(1'b1);
        end
      join
      if (!done) begin
        fail("write caught by rst_n after a lane read caught by reg_rst_n not acknowledged");
      end else if (data != pattern) begin
        fail($sformatf("lane read caught by reg_rst_n %0.1f ns after reg_req: reg_rdata %h at the next acknowledge, expected %h from the read before",
                       offset, data, pattern));
      end
      repeat (30) @(posedge reg_clk);
      reg_expect(CTRL, '0, ALL, "write caught by rst_n after a caught lane read");
    end
    check_defaults("register after lane reads caught by reg_rst_n");

    // a write in the first reg_clk cycle after rst_n ends is acknowledged and discarded
    pulse_core_reset(1'b1);
    reg_write(CTRL, 32'h1);
    repeat (30) @(posedge reg_clk);
    reg_expect(CTRL, '0, ALL, "write in the first cycle after rst_n");
    reg_expect(STATUS, '0, ALL, "write in the first cycle after rst_n");
    check_defaults("register after rst_n");

    // writes pending at the rst_n release, reg_rst_n inside rst_n
    for (int step = 0; step < 4; step++) begin
      write_across_resets(0, 0.5 * step, 0.3 + step, MASK + 16'(4 * step + 20), 32'h1234_5678 ^ 32'(step),
                          "reg_rst_n pulsed inside rst_n");
      write_across_resets(0, 0.5 * step, 0.3 + step, CTRL, 32'h1, "reg_rst_n pulsed inside rst_n");
      write_across_resets(1, 0.5 * step, 0.3 + step, MASK + 16'(4 * step + 20), 32'h1234_5678 ^ 32'(step),
                          "reg_rst_n released inside rst_n");
      write_across_resets(1, 0.5 * step, 0.3 + step, CTRL, 32'h1, "reg_rst_n released inside rst_n");
    end

    // rst_n 0 to 20 ns after a reg_rst_n release, in steps of an eighth of reg_clk
    for (int step = 0; step <= 40; step++) begin
      offset = 0.5 * step;
      if (step % 4 == 0) begin
        pattern = 32'h0f1e_2d3c ^ (32'(step) << 8);
        pulse_reg_reset();
        reg_write(MASK + 16'(4 * (step % 32)), pattern);
        reg_expect(MASK + 16'(4 * (step % 32)), pattern, ALL, "write in the first cycle after reg_rst_n");
      end
      write_across_resets(2, offset, 0.3 + (step % 4), MASK + 16'(4 * (step % 32)), 32'h1234_5678 ^ 32'(step),
                          $sformatf("rst_n %0.1f ns after reg_rst_n", offset));
      write_across_resets(2, offset, 0.3 + (step % 4), CTRL, 32'h1,
                          $sformatf("rst_n %0.1f ns after reg_rst_n", offset));
    end
    check_defaults("register after writes across both resets");

    // traffic after the resets
    configure();
    set_enable();
    send_frame(1);
    send_frame(2);
    wait_results(12000, "traffic after resets");
    wait_idle("traffic after resets");
    check_counters("traffic after resets");
  endtask

  // RUN: K RANGE
  task automatic run_krange();
    logic [31:0] word;
    int m;

    // K = 12
    configure();
    set_enable();
    for (int f = 0; f < 3; f++) begin
      send_frame(f);
    end
    wait_results(14000, "K = 12");
    clear_enable();
    wait_idle("K = 12");
    check_counters("K = 12");

    // EN refused at K = 0 and K = 11
    for (int i = 0; i < 32; i++) begin
      if (shadow_mask[i] != 0) begin
        reg_write(MASK + 16'(4 * i), '0);
        shadow_mask[i] = '0;
      end
    end
    reg_expect(K_COUNT, '0, ALL, "K of an empty mask");
    reg_write(CTRL, 32'h1);
    reg_expect(CTRL, '0, ALL, "EN with K = 0");
    reg_expect(STATUS, K_ERR, ALL, "EN with K = 0");
    reg_write(STATUS, K_ERR);
    reg_expect(STATUS, '0, ALL, "K_ERR written with one");
    m = 31;
    while (case_mask(m) == 0) begin
      m = m - 1;
    end
    configure();
    word = case_mask(m) & (case_mask(m) - 1);
    reg_write(MASK + 16'(4 * m), word);
    shadow_mask[m] = word;
    reg_expect(K_COUNT, 32'd11, ALL, "K = 11");
    send_frame(3);
    reg_write(CTRL, 32'h1);
    reg_expect(CTRL, '0, ALL, "EN with K = 11");
    reg_expect(STATUS, K_ERR, ALL, "EN with K = 11");
    repeat (300) @(posedge clk);
    if (beat_q.size() != 32) begin
      fail("frame accepted after EN was refused");
    end
    reg_write(STATUS, K_ERR);
    configure();
    set_enable();
    wait_results(8000, "K = 12 after refusals");
    clear_enable();
    wait_idle("K = 12 after refusals");

    // K = 1,024 and K = 100
    // a 32-word result fills the output FIFO while dec_ stalls
    load_case("k1024");
    configure();
    set_enable();
    dec_stall_pct = 60;
    for (int f = 0; f < 3; f++) begin
      send_frame(f);
    end
    wait_results(14000, "K = 1024");
    dec_stall_pct = 0;
    clear_enable();
    wait_idle("K = 1024");
    load_case("k0100");
    configure();
    set_enable();
    for (int f = 0; f < 3; f++) begin
      send_frame(f);
    end
    wait_results(14000, "K = 100");
    wait_idle("K = 100");
    check_counters("K range");
  endtask

  // RUN: LONG DEC_ STALL
  task automatic run_decstall();
    int waited;
    configure();
    set_enable();
    dec_hold = 1'b1;
    for (int f = 0; f < 4; f++) begin
      send_frame(f);
    end
    waited = 0;
    while (frames_in < 3 && waited < 12000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (frames_in < 3) begin
      fail($sformatf("only %0d frames accepted while dec_ready is low", frames_in));
    end
    repeat (7500) @(posedge clk);
    // two frames behind the unread result fill both channel buffers; the port registers hold at most two
    // beats of the next frame
    if (frames_in != 3 || frame_beats > 2) begin
      fail($sformatf("input not stopped after two frames behind an unread result: %0d frames and %0d beats accepted",
                     frames_in, frame_beats));
    end
    if (!dec_valid) begin
      fail("no result offered during the dec_ stall");
    end
    reg_expect(STATUS, BUSY, BUSY, "BUSY during the dec_ stall");
    dec_hold = 1'b0;
    wait_results(20000, "after the dec_ stall");
    wait_idle("after the dec_ stall");
    check_counters("after the dec_ stall");
  endtask

  // RUN: LANE REGISTER READ-BACK DURING TRAFFIC
  task automatic run_cfgread();
    logic [15:0] mapped [8] = '{CTRL, STATUS, K_COUNT, FRAMES_IN, FRAMES_OUT, FRAMES_DROPPED, MASK + 16'd124,
                                LANE + 16'h10};
    int sweeps;
    walk_lane_registers();
    configure();
    set_enable();
    dec_stall_pct = 75;
    for (int f = 0; f < 6; f++) begin
      send_frame(f);
    end
    repeat (200) @(posedge clk);

    // refused and ignored writes while busy
    reg_write(LANE + 16'h34, case_lane(3, 1) ^ 32'h1);
    reg_expect(LANE + 16'h34, case_lane(3, 1), ALL, "lane write while EN is 1");
    reg_expect(STATUS, CFG_ERR | BUSY | EN_APPLIED, CFG_ERR | BUSY | EN_APPLIED, "lane write while EN is 1");
    reg_write(STATUS, CFG_ERR | BUSY | EN_APPLIED);
    reg_expect(STATUS, BUSY | EN_APPLIED, CFG_ERR | BUSY | EN_APPLIED, "CFG_ERR written with one");
    reg_write(16'h0300, 32'hffff_ffff);
    reg_write(K_COUNT, 32'h0);
    reg_expect(16'h0300, '0, ALL, "unmapped address");
    reg_expect(16'h0018, '0, ALL, "unmapped address");
    reg_expect(16'h0280, '0, ALL, "unmapped address");
    reg_expect(16'hfffc, '0, ALL, "unmapped address");
    reg_expect(K_COUNT, 32'(case_k), ALL, "K after a write to it");
    reg_expect(LANE + 16'h0003, case_lane(0, 0), ALL, "address bits 1:0 ignored");

    // read-back while results leave
    sweeps = 0;
    while (result_q.size() != 0 || beat_q.size() != 0 || frame_beats != 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int r = 0; r < 4; r++) begin
          reg_expect(LANE + 16'(16 * lane + 4 * r), case_lane(lane, r), ALL, "lane register during traffic");
        end
      end
      for (int m = 0; m < 32; m = m + 3) begin
        reg_expect(MASK + 16'(4 * m), case_mask(m), ALL, "mask during traffic");
      end
      sweeps = sweeps + 1;
      if (sweeps > 20) begin
        fail("results still outstanding after 20 read-back sweeps");
        break;
      end
    end
    $display("%0d read-back sweeps during traffic", sweeps);
    dec_stall_pct = 0;
    wait_results(10000, "read-back");
    wait_idle("read-back");
    check_counters("read-back");

    // the mapped registers, now holding counts and configuration, are absent from every other page
    for (int i = 0; i < 8; i++) begin
      reg_expect(mapped[i] | (16'h0400 << (i % 6)), '0, ALL, "register seen on another page");
    end
  endtask

  // RUN: RANDOM STALLS
  logic stalls_running = 1'b0;

  always @(posedge clk) begin
    if (stalls_running && cycle % 400 == 0) begin
      llr_idle_pct = random_below(70);
      dec_stall_pct = (random_below(6) == 0) ? 100 : random_below(90);
    end
  end

  // Four configurations, each with one decoding lane on an automorphism of the code and the other lanes on
  // random maps. The codeword frame of a configuration is won by the decoding lane, and the uniform frames by
  // lanes 0 to 7 in turn. Between them the two seeds make every lane a decoding lane once and give it one wide
  // and one narrow frame.
  // Two more configurations put the lanes on in-word offsets, and each lane wins one uniform frame under each.
  // Seed 1 takes offsets 0 to 15 and seed 2 offsets 16 to 31. The in-word matrices are the identity, so every
  // source position of the permute crossbar meets every target position once on a winning lane.
  task automatic run_stalls(input int seed);
    int decoding;
    int target;
    check_model(4);
    stalls_running = 1'b1;
    target = 0;
    for (int c = 0; c < 4; c++) begin
      decoding = (seed + 1 + 2 * c) % LANES;
      random_configuration(decoding);
      write_configuration();
      set_enable();
      send_own_frame(decoding, CODEWORD);
      for (int f = 0; f < 2; f++) begin
        send_own_frame(target, ((target + seed) % 2 == 0) ? WIDE : NARROW);
        target = target + 1;
      end
      wait_results(3 * 5000 + 20000, "random stalls");
      clear_enable();
      wait_idle("random stalls");
    end

    // in-word offsets
    for (int c = 0; c < 2; c++) begin
      offset_configuration(16 * ((seed - 1) % 2) + 8 * c);
      write_configuration();
      set_enable();
      for (int lane = 0; lane < LANES; lane++) begin
        send_own_frame(lane, ((lane + c + seed) % 2 == 0) ? WIDE : NARROW);
      end
      wait_results(LANES * 5000 + 20000, "in-word offsets");
      clear_enable();
      wait_idle("in-word offsets");
    end
    stalls_running = 1'b0;
    llr_idle_pct = 0;
    dec_stall_pct = 0;
    check_counters("random stalls");
  endtask

  // RUN: CROSSBAR SWEEP
  // The swept lane's in-word offset takes all 32 values on an identity matrix, so every source position of its
  // own crossbar meets every target position. An in-word translation is an automorphism of the code, so the
  // swept lane decodes each codeword frame and wins it alone against the random maps of the other lanes.
  task automatic run_crossbar(input int swept);
    if (swept < 0 || swept >= LANES) begin
      fail($sformatf("no lane %0d to sweep", swept));
      return;
    end
    check_model(2);
    sweep_configuration(swept);
    for (int offset = 0; offset < 32; offset++) begin
      config_lane[swept][3] = 32'(offset);
      model_configuration();
      write_configuration();
      set_enable();
      send_own_frame(swept, CODEWORD);
      wait_results(12000, $sformatf("lane %0d at in-word offset %0d", swept, offset));
      clear_enable();
      wait_idle("crossbar sweep");
    end
    check_counters("crossbar sweep");
  endtask

  // WATCHDOG
  initial begin
    #(500_000.0);
    fail("watchdog: run did not finish in 500 us");
    finish_run();
  end

  // MAIN
  initial begin
    string test;
    string name;
    int seed;
    int lane;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    lane = 1;
    void'($value$plusargs("lane=%d", lane));
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    name = (test == "justintime") ? "justintime" : (test == "krange") ? "k0012" : "k0500";
    void'($value$plusargs("case=%s", name));
    $display("run %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns", test, seed, period_ns, reg_period_ns);
    load_case(name);
    power_on();
    case (test)
      "workload": run_workload();
      "single": run_single();
      "justintime": run_justintime();
      "framing": run_framing();
      "regreset": run_regreset();
      "krange": run_krange();
      "decstall": run_decstall();
      "cfgread": run_cfgread();
      "stalls": run_stalls(seed);
      "crossbar": run_crossbar(lane);
      default: fail({"unknown test ", test});
    endcase
    if (result_q.size() != 0 || beat_q.size() != 0) begin
      fail($sformatf("run ends with %0d results and %0d beats outstanding", result_q.size(), beat_q.size()));
    end
    finish_run();
  end

endmodule
