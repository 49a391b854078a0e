`timescale 1ns/1ps

// Self-checking top-level testbench of the Kankakee-VTR engine
module kvtr_tb;

  // Engine constants
  localparam int NUM_PHASES = 6;
  localparam int BEATS_OUT = 64;
  localparam int BEATS_KEPT = 256;
  localparam int SECTOR_CYCLES_MAX = 560;
  localparam logic [31:0] ID_VALUE = {16'h4B56, 8'h01, 8'(NUM_PHASES)};

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h030;
  localparam logic [11:0] ADDR_COUNT = 12'h034;

  // Settings in register order: RATIO, START, LEVELS, SHIFT
  localparam logic [31:0] SETTING_RESET [4] = '{32'd4096 * NUM_PHASES, 32'd0, 32'h0040_00C0, 32'd5};
  localparam logic [31:0] SETTING_MASK [4] = '{32'h0000_FFFF, 32'h0000_001F, 32'h00FF_FFFF, 32'h0000_000F};

  // Status bits
  localparam int SHORT = 0;
  localparam int LONG = 1;
  localparam int MARKER = 2;
  localparam int STRAY = 3;
  localparam int BUSY = 8;

  // Case sizes
  localparam int MAX_BEATS = 8192;
  localparam int MAX_SECTORS = 64;
  localparam int MAX_RUN_BEATS = 32768;
  localparam int MAX_RUN_SECTORS = 256;
  localparam logic [35:0] BEAT_EMPTY = 36'hF_0000_0000;
  localparam logic [32:0] WORD_EMPTY = 33'h1_0000_0000;

  // Timing inside a cycle: stimulus just after the falling edge, sampling just before the rising edge
  localparam real DRIVE_DELAY = 0.01;
  localparam real SAMPLE_MARGIN = 0.1;
  localparam int AXI_TIMEOUT = 64;
  localparam int STALL_LIMIT = 8000;
  localparam int HISTORY = 64;
  localparam int COUNT_WINDOW = 16;

  // Ports
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [31:0] smp_data = '0;
  logic        smp_first = 1'b0;
  logic        smp_last = 1'b0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [31:0] dec_data;
  logic        dec_first;
  logic        dec_last;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic [2:0]  axi_awprot = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic [2:0]  axi_arprot = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  kvtr_engine dut (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_first  (smp_first),
    .smp_last   (smp_last),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_awprot (axi_awprot),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_arprot (axi_arprot),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run options
  real   period_ns = 13.333;
  real   half_period = 6.6665;
  string test_name = "";
  string case_name = "";
  int    seed = 1;
  bit    trace = 1'b0;
  bit    clocks_on = 1'b0;
  bit    judging = 1'b0;
  int    edge_count = 0;
  int    error_count = 0;
  bit    finished = 1'b0;
  logic [31:0] prng_state = 32'h1234_5678;

  // Case data
  logic [35:0] beat_mem [MAX_BEATS];
  logic [32:0] expect_mem [MAX_SECTORS * BEATS_OUT];
  logic [32:0] default_mem [MAX_SECTORS * BEATS_OUT];
  logic [32:0] settings_mem [MAX_SECTORS * 4];
  logic [32:0] flags_mem [MAX_SECTORS];
  logic [32:0] counts_mem [4];
  int case_beats = 0;
  int case_sectors = 0;
  int case_decoded = 0;
  bit have_default = 1'b0;
  int beat_sector [MAX_BEATS];
  int sector_first_beat [MAX_SECTORS];
  int sector_end_beat [MAX_SECTORS];
  int decoded_of [MAX_SECTORS];
  int passes = 1;
  int total_beats = 0;
  int total_sectors = 0;

  // Stimulus control
  int  beat_gate = MAX_RUN_BEATS;
  int  sector_gate = MAX_RUN_SECTORS;
  bit  stream_pause = 1'b0;
  bit  stream_done = 1'b0;
  int  driver_waiting_sector = -1;
  int  smp_index = -1;
  int  smp_sector = -1;
  bit  stall_mode = 1'b0;
  bit  dec_ready_on = 1'b0;
  bit  dec_hold = 1'b0;
  bit  dec_random = 1'b0;
  bit  axi_random = 1'b0;
  bit  poll_on = 1'b0;
  bit  prefetch_busy = 1'b0;
  bit  reensure_after_reset = 1'b1;
  semaphore axi_lock;

  // Register models
  logic [31:0] staged_model [4];
  logic [31:0] active_model [4];
  bit cfg_reset_busy = 1'b0;
  int cfg_generation = 0;
  // 0: active settings are the case's, 1: old or reset values, 2: reset values
  int settings_state = 2;

  // Sample stream record
  int last_taken_index = -1;
  int last_taken_edge = -1;
  int beat_accept_edge [MAX_RUN_BEATS];
  int sector_accept_edge [MAX_RUN_SECTORS];
  int sector_mode [MAX_RUN_SECTORS];
  int sector_result [MAX_RUN_SECTORS];
  bit open_sector = 1'b0;
  int open_beats = 0;
  int open_id = -1;
  int accepted_count = 0;
  int emitted_count = 0;
  int emitted_total = 0;
  logic [3:0] rule_flags = '0;
  logic [3:0] case_flags = '0;
  bit flags_exact = 1'b1;
  int smp_ready_low_run = 0;
  int smp_ready_high_run = 0;
  int last_progress_edge = 0;

  // Decision stream record
  typedef struct {
    int sector;
    int mode;
  } pending_t;
  pending_t pending[$];
  int out_beat = 0;
  bit out_match_old = 1'b1;
  bit out_match_default = 1'b1;
  bit out_reported = 1'b0;
  int out_mismatches = 0;
  int dec_last_edge[$];
  real dec_last_time[$];
  logic prev_dec_wait = 1'b0;
  logic [33:0] prev_dec_word = '0;

  // Reset tracking
  int core_low_edges = 0;
  int core_high_edges = 100;
  int cfg_low_edges = 0;
  int cfg_high_edges = 100;
  int cfg_fall_edges = 100;
  bit core_hold = 1'b0;
  bit cfg_hold = 1'b0;
  int core_resets = 0;
  int cfg_resets = 0;

  // AXI record
  int write_outstanding = 0;
  int read_outstanding = 0;
  int write_due = -1;
  int read_due = -1;
  bit prev_b_wait = 1'b0;
  logic [1:0] prev_bresp = '0;
  bit prev_r_wait = 1'b0;
  logic [33:0] prev_r_word = '0;

  // Counter history for reads taken during traffic
  int hist_accepted [HISTORY];
  int hist_emitted [HISTORY];
  bit hist_busy [HISTORY];

  // ---------------------------------------------------------------------------
  // Reporting

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in test %s", error_count, test_name);
    end
    $finish;

    // The verdict must stay the last line, so the caller never resumes
    wait (!finished);
  endtask

  task automatic fail(string message);
    if (finished) return;
    error_count++;
    $display("BENCH FAIL: [%s] edge %0d, %0.3f ns: %s", test_name, edge_count, $realtime, message);
    if (error_count >= 20) begin
      finish_run();
    end
  endtask

  function automatic logic [31:0] prng();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int prng_range(int low, int high);
    return low + int'(prng() % 32'(high - low + 1));
  endfunction

  function automatic logic [11:0] staging_addr(int r);
    return 12'h004 + 12'(4 * r);
  endfunction

  function automatic logic [11:0] active_addr(int r);
    return 12'h020 + 12'(4 * r);
  endfunction

  function automatic logic [31:0] case_setting(int sector, int r);
    return settings_mem[4 * (sector % case_sectors) + r][31:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Case loading

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic require_file(string name);
    if (!file_exists(name)) begin
      fail($sformatf("case file %s is missing", name));
      finish_run();
    end
  endtask

  task automatic load_case(string name, bit need_default);
    string dir;
    int firsts;
    int current;
    dir = {"tests/cases/", name, "/"};
    require_file({dir, "counts.hex"});
    require_file({dir, "beats.hex"});
    require_file({dir, "settings.hex"});
    require_file({dir, "expect.hex"});
    require_file({dir, "flags.hex"});
    if (need_default) require_file({dir, "expect_default.hex"});

    foreach (beat_mem[i]) beat_mem[i] = BEAT_EMPTY;
    foreach (expect_mem[i]) expect_mem[i] = WORD_EMPTY;
    foreach (default_mem[i]) default_mem[i] = WORD_EMPTY;
    foreach (settings_mem[i]) settings_mem[i] = WORD_EMPTY;
    foreach (flags_mem[i]) flags_mem[i] = WORD_EMPTY;
    foreach (counts_mem[i]) counts_mem[i] = WORD_EMPTY;
    $readmemh({dir, "counts.hex"}, counts_mem);
    $readmemh({dir, "beats.hex"}, beat_mem);
    $readmemh({dir, "settings.hex"}, settings_mem);
    $readmemh({dir, "expect.hex"}, expect_mem);
    $readmemh({dir, "flags.hex"}, flags_mem);
    have_default = file_exists({dir, "expect_default.hex"});
    if (have_default) $readmemh({dir, "expect_default.hex"}, default_mem);

    // Counts
    for (int i = 0; i < 3; i++) begin
      if (counts_mem[i][32]) begin
        fail($sformatf("%scounts.hex is empty or short", dir));
        finish_run();
      end
    end
    case_beats = int'(counts_mem[0][31:0]);
    case_sectors = int'(counts_mem[1][31:0]);
    case_decoded = int'(counts_mem[2][31:0]);
    if (case_beats < 1 || case_beats > MAX_BEATS || case_sectors < 1 || case_sectors > MAX_SECTORS
        || case_decoded < 1 || case_decoded > case_sectors) begin
      fail($sformatf("%scounts.hex holds unusable counts %0d %0d %0d", dir, case_beats, case_sectors, case_decoded));
      finish_run();
    end

    // Beats
    if (beat_mem[case_beats - 1][35:34] != 2'b00 || (case_beats < MAX_BEATS && beat_mem[case_beats] != BEAT_EMPTY)) begin
      fail($sformatf("%sbeats.hex does not hold exactly %0d beats", dir, case_beats));
      finish_run();
    end
    firsts = 0;
    current = -1;
    for (int i = 0; i < case_beats; i++) begin
      if (beat_mem[i][33]) begin
        current = firsts;
        sector_first_beat[firsts] = i;
        sector_end_beat[firsts] = -1;
        firsts++;
      end
      beat_sector[i] = current;
      if (beat_mem[i][32] && current >= 0 && sector_end_beat[current] < 0) begin
        sector_end_beat[current] = i;
      end
    end
    if (firsts != case_sectors) begin
      fail($sformatf("%sbeats.hex has %0d first beats, counts.hex says %0d sectors", dir, firsts, case_sectors));
      finish_run();
    end

    // Settings and flags
    for (int n = 0; n < case_sectors; n++) begin
      if (flags_mem[n][32]) begin
        fail($sformatf("%sflags.hex is short", dir));
        finish_run();
      end
      for (int r = 0; r < 4; r++) begin
        if (settings_mem[4 * n + r][32]) begin
          fail($sformatf("%ssettings.hex is short", dir));
          finish_run();
        end
      end
    end

    // Decoded sectors
    current = 0;
    for (int n = 0; n < case_sectors; n++) begin
      if (flags_mem[n][4]) begin
        decoded_of[n] = -1;
      end else begin
        decoded_of[n] = current;
        current++;
      end
    end
    if (current != case_decoded) begin
      fail($sformatf("%sflags.hex gives %0d decoded sectors, counts.hex says %0d", dir, current, case_decoded));
      finish_run();
    end
    if (expect_mem[case_decoded * BEATS_OUT - 1][32]
        || (case_decoded < MAX_SECTORS && !expect_mem[case_decoded * BEATS_OUT][32])) begin
      fail($sformatf("%sexpect.hex does not hold exactly %0d sectors", dir, case_decoded));
      finish_run();
    end
    if (have_default && default_mem[case_sectors * BEATS_OUT - 1][32]) begin
      fail($sformatf("%sexpect_default.hex is short", dir));
      finish_run();
    end
    total_beats = case_beats * passes;
    total_sectors = case_sectors * passes;
    $display("case %s: %0d beats, %0d sectors, %0d decoded, %0d pass(es)", name, case_beats, case_sectors,
             case_decoded, passes);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    wait (clocks_on);
    forever begin
      #(half_period);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      edge_count++;
      #(half_period);
      clk = 1'b0;
    end
  end

  task automatic clk_drive_point();
    @(negedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic cfg_drive_point();
    @(negedge clk);
    if (cfg_clk) @(negedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic cfg_negedge();
    @(negedge clk);
    if (cfg_clk) @(negedge clk);
  endtask

  // From a drive point to just before the next rising edge
  task automatic to_sample_point();
    #(half_period - DRIVE_DELAY - SAMPLE_MARGIN);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Monitor, once per clk edge

  initial begin
    wait (clocks_on);
    forever begin
      @(negedge clk);
      #(half_period - SAMPLE_MARGIN);
      sample_edge(edge_count + 1);
    end
  end

  task automatic sample_edge(int e);
    bit cfg_edge;
    if (!judging) return;
    cfg_edge = (e % 2) == 1;
    track_core_reset(e);
    if (cfg_edge) track_cfg_reset(e);
    sample_stream(e);
    decision_stream(e);
    if (cfg_edge) axi_monitor(e);

    // Settings take their reset values on the fifth cfg_clk edge after the reset falls. A reset of
    // minimum length has risen by then, so this counts on through the release.
    if (cfg_edge && settings_state == 1 && cfg_fall_edges >= 5) settings_state = 2;

    hist_accepted[e % HISTORY] = accepted_count;
    hist_emitted[e % HISTORY] = emitted_count;
    hist_busy[e % HISTORY] = open_sector || pending.size() > 0;
    if (e - last_progress_edge > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (%0d sectors waiting for output)", STALL_LIMIT,
                     pending.size()));
      finish_run();
    end
  endtask

  // In test_mode the reset bypasses the synchronizer, so the handshakes are low
  // from the first edge of the reset and high again from the first edge after it
  task automatic track_core_reset(int e);
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_hold = core_low_edges >= (test_mode ? 2 : 4);
    end else begin
      if (core_low_edges > 0) begin
        core_low_edges = 0;
        core_high_edges = 0;
        core_release();
      end
      if (core_high_edges < 100) core_high_edges++;
      core_hold = !test_mode && core_high_edges <= 2;
    end
    if (core_hold && (smp_ready || dec_valid)) begin
      fail($sformatf("smp_ready %0b dec_valid %0b during the core reset", smp_ready, dec_valid));
    end
  endtask

  // The first edge after rst_n rises: everything in flight is gone
  task automatic core_release();
    pending.delete();
    out_beat = 0;
    out_match_old = 1'b1;
    out_match_default = 1'b1;
    out_reported = 1'b0;
    out_mismatches = 0;
    open_sector = 1'b0;
    open_beats = 0;
    open_id = -1;
    accepted_count = 0;
    emitted_count = 0;
    rule_flags = '0;
    case_flags = '0;
    flags_exact = core_resets == 0;
    prev_dec_wait = 1'b0;
  endtask

  task automatic track_cfg_reset(int e);
    if (!cfg_rst_n) begin
      if (cfg_low_edges == 0) cfg_fall_edges = 0;
      cfg_low_edges++;
      cfg_high_edges = 0;
      cfg_hold = cfg_low_edges >= (test_mode ? 2 : 4);
    end else begin
      if (cfg_low_edges > 0) begin
        cfg_low_edges = 0;
        cfg_high_edges = 0;
      end
      if (cfg_high_edges < 100) cfg_high_edges++;
      cfg_hold = !test_mode && cfg_high_edges <= 2;
    end
    if (cfg_fall_edges < 100) cfg_fall_edges++;
    if (cfg_hold && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
      fail($sformatf("AXI4-Lite handshake high during the configuration reset (aw %0b w %0b ar %0b b %0b r %0b)",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
  endtask

  // Sample stream
  task automatic sample_stream(int e);
    if (smp_ready) begin
      smp_ready_high_run++;
      smp_ready_low_run = 0;
    end else begin
      smp_ready_low_run++;
      smp_ready_high_run = 0;
    end
    if (!(smp_valid && smp_ready)) return;
    last_progress_edge = e;
    last_taken_index = smp_index;
    last_taken_edge = e;
    if (smp_index >= 0) beat_accept_edge[smp_index] = e;
    accept_beat(e, smp_first, smp_last, smp_sector);
  endtask

  // Sector rules of the interface
  task automatic accept_beat(int e, logic first, logic last, int sector);
    int n;
    pending_t entry;
    if (first) begin
      n = sector % case_sectors;
      if (open_sector) begin
        rule_flags[MARKER] = 1'b1;
        if (flags_exact && decoded_of[open_id % case_sectors] >= 0) begin
          fail($sformatf("case sector %0d is abandoned by sector %0d but flags.hex expects output",
                         open_id % case_sectors, n));
        end
        drop_pending(open_id);
      end
      open_sector = 1'b1;
      open_beats = 0;
      open_id = sector;
      case_flags = case_flags | flags_mem[n][3:0];
      sector_accept_edge[sector] = e;
      sector_mode[sector] = settings_state;
      if (decoded_of[n] >= 0) begin
        entry.sector = sector;
        entry.mode = settings_state;
        if (settings_state != 0 && !have_default) begin
          fail($sformatf("sector %0d may take reset settings but the case has no expect_default.hex", sector));
        end
        pending.push_back(entry);
      end
    end
    if (!open_sector) begin
      rule_flags[STRAY] = 1'b1;
      return;
    end
    open_beats++;
    if (last) begin
      n = open_id % case_sectors;
      if (open_beats > BEATS_KEPT) rule_flags[LONG] = 1'b1;
      rule_flags[SHORT] = rule_flags[SHORT] | flags_mem[n][SHORT];
      if (flags_exact && decoded_of[n] < 0) begin
        fail($sformatf("case sector %0d ends normally but flags.hex says it gives no output", n));
      end
      accepted_count = (accepted_count + 1) % 65536;
      open_sector = 1'b0;
    end
  endtask

  task automatic drop_pending(int sector);
    foreach (pending[i]) begin
      if (pending[i].sector == sector) begin
        pending.delete(i);
        return;
      end
    end
  endtask

  // Decision stream
  task automatic decision_stream(int e);
    logic [33:0] word;
    word = {dec_first, dec_last, dec_data};
    if (prev_dec_wait && core_high_edges >= 3 && rst_n) begin
      if (!dec_valid) begin
        fail("dec_valid withdrawn before the transfer");
      end else if (word != prev_dec_word) begin
        fail($sformatf("decision beat changed while waiting: %09h to %09h", prev_dec_word, word));
      end
    end
    prev_dec_wait = dec_valid && !dec_ready && rst_n && core_high_edges >= 3;
    prev_dec_word = word;
    if (dec_valid && dec_ready) begin
      if (trace) $display("trace: decision %08h first %0b last %0b at edge %0d", dec_data, dec_first, dec_last, e);
      last_progress_edge = e;
      decision_beat(e);
    end
  endtask

  task automatic decision_beat(int e);
    pending_t head;
    int n;
    logic [31:0] want_old;
    logic [31:0] want_default;
    if (pending.size() == 0) begin
      fail($sformatf("decision beat %08h with no sector expected", dec_data));
      return;
    end
    head = pending[0];
    n = head.sector % case_sectors;
    if (dec_first != (out_beat == 0) || dec_last != (out_beat == BEATS_OUT - 1)) begin
      fail($sformatf("sector %0d beat %0d has dec_first %0b dec_last %0b", head.sector, out_beat, dec_first,
                     dec_last));
    end
    want_old = expect_mem[decoded_of[n] * BEATS_OUT + out_beat][31:0];
    want_default = default_mem[n * BEATS_OUT + out_beat][31:0];
    if (dec_data != want_old) out_match_old = 1'b0;
    if (!have_default || dec_data != want_default) out_match_default = 1'b0;
    if ((head.mode == 0 && dec_data != want_old) || (head.mode == 2 && dec_data != want_default)) out_mismatches++;
    if (!out_reported && head.mode == 0 && !out_match_old) begin
      out_reported = 1'b1;
      fail($sformatf("sector %0d (case sector %0d) beat %0d: got %08h, expected %08h", head.sector, n, out_beat,
                     dec_data, want_old));
    end
    out_beat++;
    if (out_beat == BEATS_OUT) begin
      if (head.mode == 1 && !out_match_old && !out_match_default) begin
        fail($sformatf("sector %0d decoded with neither the old nor the reset settings", head.sector));
      end
      if (head.mode == 2 && !out_match_default) begin
        fail($sformatf("sector %0d decoded with %0s where the reset values were due", head.sector,
                       out_match_old ? "the old settings" : "neither the old settings nor the reset values"));
      end
      if (out_mismatches > 0) begin
        $display("sector %0d: %0d of %0d beats differ", head.sector, out_mismatches, BEATS_OUT);
      end
      sector_result[head.sector] = out_match_old ? 0 : (out_match_default ? 1 : -1);
      void'(pending.pop_front());
      emitted_count = (emitted_count + 1) % 65536;
      emitted_total++;
      dec_last_edge.push_back(e);
      dec_last_time.push_back($realtime);
      out_beat = 0;
      out_match_old = 1'b1;
      out_match_default = 1'b1;
      out_reported = 1'b0;
      out_mismatches = 0;
    end
  endtask

  // AXI4-Lite protocol, once per cfg_clk edge
  task automatic axi_monitor(int e);
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    logic [33:0] r_word;
    if (!cfg_rst_n || (!test_mode && cfg_high_edges <= 2)) begin
      write_outstanding = 0;
      read_outstanding = 0;
      write_due = -1;
      read_due = -1;
      prev_b_wait = 1'b0;
      prev_r_wait = 1'b0;
      return;
    end
    aw_fire = axi_awvalid && axi_awready;
    w_fire = axi_wvalid && axi_wready;
    ar_fire = axi_arvalid && axi_arready;
    b_fire = axi_bvalid && axi_bready;
    r_fire = axi_rvalid && axi_rready;
    r_word = {axi_rresp, axi_rdata};
    if (aw_fire || w_fire || ar_fire || b_fire || r_fire) last_progress_edge = e;

    // Stability of responses
    if (prev_b_wait && (!axi_bvalid || axi_bresp != prev_bresp)) fail("write response withdrawn or changed");
    if (prev_r_wait && (!axi_rvalid || r_word != prev_r_word)) fail("read response withdrawn or changed");
    prev_b_wait = axi_bvalid && !axi_bready;
    prev_bresp = axi_bresp;
    prev_r_wait = axi_rvalid && !axi_rready;
    prev_r_word = r_word;

    // Write channel
    if (aw_fire != w_fire) fail("write address and write data taken on different edges");
    if (axi_bvalid && write_outstanding == 0) fail("bvalid with no write outstanding");
    if (b_fire && axi_bresp != 2'b00) fail($sformatf("write response %0d", axi_bresp));
    if (write_outstanding > 0 && !axi_bvalid && write_due >= 0 && e >= write_due) begin
      fail("no write response by the second cfg_clk edge after the write");
      write_due = -1;
    end
    if (axi_bvalid) write_due = -1;
    if (b_fire && write_outstanding > 0) write_outstanding--;
    if (aw_fire && w_fire) begin
      write_outstanding++;
      write_due = e + 4;
    end

    // Read channel
    if (axi_rvalid && read_outstanding == 0) fail("rvalid with no read outstanding");
    if (r_fire && axi_rresp != 2'b00) fail($sformatf("read response %0d", axi_rresp));
    if (axi_rvalid && axi_arready) fail("arready high while read data is waiting");
    if (cfg_high_edges >= 4 && read_outstanding == 0 && !axi_rvalid && !axi_arready) begin
      fail("arready low while no read data is waiting");
    end
    if (read_outstanding > 0 && !axi_rvalid && read_due >= 0 && e >= read_due) begin
      fail("no read data by the second cfg_clk edge after the read");
      read_due = -1;
    end
    if (axi_rvalid) read_due = -1;
    if (r_fire && read_outstanding > 0) read_outstanding--;
    if (ar_fire) begin
      read_outstanding++;
      read_due = e + 4;
    end
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  task automatic axi_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input bit immediate, output int taken_edge);
    int skew;
    int cycles;
    int delay;
    bit aw_done;
    bit w_done;
    bit b_done;
    skew = axi_random ? prng_range(0, 2) : 0;
    delay = axi_random ? prng_range(0, 3) : 0;
    taken_edge = -1;
    if (immediate) #(DRIVE_DELAY);
    else cfg_drive_point();
    axi_awaddr = addr;
    axi_awprot = 3'(prng());
    axi_awvalid = 1'b1;
    if (skew == 0) begin
      axi_wdata = data;
      axi_wstrb = strb;
      axi_wvalid = 1'b1;
    end
    aw_done = 1'b0;
    w_done = 1'b0;
    cycles = 0;
    while (!(aw_done && w_done)) begin
      to_sample_point();
      if (axi_awvalid && axi_awready) begin
        aw_done = 1'b1;
        taken_edge = edge_count + 1;
      end
      if (axi_wvalid && axi_wready) w_done = 1'b1;
      cycles++;
      cfg_drive_point();
      if (aw_done) axi_awvalid = 1'b0;
      if (w_done) axi_wvalid = 1'b0;
      if (!w_done && !axi_wvalid && cycles >= skew) begin
        axi_wdata = data;
        axi_wstrb = strb;
        axi_wvalid = 1'b1;
      end
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("write to %03h not taken", addr));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    axi_wdata = 32'(prng());
    repeat (delay) begin
      to_sample_point();
      cfg_drive_point();
    end
    axi_bready = 1'b1;
    b_done = 1'b0;
    cycles = 0;
    while (!b_done) begin
      to_sample_point();
      b_done = axi_bvalid;
      cycles++;
      cfg_drive_point();
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("no write response for %03h", addr));
        break;
      end
    end
    axi_bready = 1'b0;
    if (trace) $display("trace: write %03h %08h strb %04b taken at edge %0d", addr, data, strb, taken_edge);
    note_write(addr, data, strb);
  endtask

  task automatic axi_read_raw(input logic [11:0] addr, input bit immediate, output logic [31:0] data,
                              output int taken_edge);
    int cycles;
    int delay;
    bit done;
    delay = axi_random ? prng_range(0, 3) : 0;
    taken_edge = -1;
    data = '0;
    if (immediate) #(DRIVE_DELAY);
    else cfg_drive_point();
    axi_araddr = addr;
    axi_arprot = 3'(prng());
    axi_arvalid = 1'b1;
    done = 1'b0;
    cycles = 0;
    while (!done) begin
      to_sample_point();
      if (axi_arready) begin
        done = 1'b1;
        taken_edge = edge_count + 1;
      end
      cycles++;
      cfg_drive_point();
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h not taken", addr));
        axi_arvalid = 1'b0;
        return;
      end
    end
    axi_arvalid = 1'b0;
    repeat (delay) begin
      to_sample_point();
      cfg_drive_point();
    end
    axi_rready = 1'b1;
    done = 1'b0;
    cycles = 0;
    while (!done) begin
      to_sample_point();
      if (axi_rvalid) begin
        done = 1'b1;
        data = axi_rdata;
      end
      cycles++;
      cfg_drive_point();
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("no read data for %03h", addr));
        break;
      end
    end
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    int taken_edge;
    axi_lock.get(1);
    axi_write_raw(addr, data, strb, 1'b0, taken_edge);
    axi_lock.put(1);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output int taken_edge);
    axi_lock.get(1);
    axi_read_raw(addr, 1'b0, data, taken_edge);
    axi_lock.put(1);
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    int taken_edge;
    axi_read(addr, data, taken_edge);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h (mask %08h)", what, addr, data, expected, mask));
    end
  endtask

  function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) result[8 * b +: 8] = data[8 * b +: 8];
    end
    return result;
  endfunction

  // Register model after a write response
  task automatic note_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] merged;
    for (int r = 0; r < 4; r++) begin
      if (addr == staging_addr(r)) staged_model[r] = merge_bytes(staged_model[r], data, strb) & SETTING_MASK[r];
    end
    merged = merge_bytes(32'h0, data, strb);
    if (addr == ADDR_COMMIT && merged[0]) begin
      for (int r = 0; r < 4; r++) active_model[r] = staged_model[r];
    end
    if (addr == ADDR_STATUS) begin
      rule_flags = rule_flags & ~merged[3:0];
      case_flags = case_flags & ~merged[3:0];
      if (merged[3:0] == 4'hF) flags_exact = 1'b1;
    end
  endtask

  // Holds the bus for all eight reads, so no settings write lands between them
  task automatic check_settings_registers(string what);
    logic [31:0] value;
    int e;
    wait (!prefetch_busy);
    axi_lock.get(1);
    for (int r = 0; r < 4; r++) begin
      axi_read_raw(staging_addr(r), 1'b0, value, e);
      if ((value & SETTING_MASK[r]) != staged_model[r]) begin
        fail($sformatf("%s: staging register %03h reads %08h, expected %08h", what, staging_addr(r), value,
                       staged_model[r]));
      end
      axi_read_raw(active_addr(r), 1'b0, value, e);
      if ((value & SETTING_MASK[r]) != active_model[r]) begin
        fail($sformatf("%s: active register %03h reads %08h, expected %08h", what, active_addr(r), value,
                       active_model[r]));
      end
    end
    axi_lock.put(1);
  endtask

  task automatic reset_models();
    for (int r = 0; r < 4; r++) begin
      staged_model[r] = SETTING_RESET[r];
      active_model[r] = SETTING_RESET[r];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Settings: commit a sector's settings just before its first beat

  function automatic bit settings_match(int sector);
    for (int r = 0; r < 4; r++) begin
      if ((active_model[r] & SETTING_MASK[r]) != (case_setting(sector, r) & SETTING_MASK[r])) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic ensure_settings(int sector);
    int generation;
    bit done;
    done = 1'b0;
    wait (!prefetch_busy);
    while (!done) begin
      wait (!cfg_reset_busy);
      generation = cfg_generation;
      if (!settings_match(sector)) begin
        for (int r = 0; r < 4; r++) begin
          if ((staged_model[r] & SETTING_MASK[r]) != (case_setting(sector, r) & SETTING_MASK[r])) begin
            axi_write(staging_addr(r), case_setting(sector, r));
          end
        end
        axi_write(ADDR_COMMIT, 32'h1);
      end
      if (generation == cfg_generation && !cfg_reset_busy && settings_match(sector)) begin
        done = 1'b1;
        settings_state = 0;
      end
    end
  endtask

  // Staging writes for the next sector go ahead while the current one streams
  task automatic prefetch_settings(int sector);
    prefetch_busy = 1'b1;
    for (int r = 0; r < 4; r++) begin
      if (!cfg_reset_busy && (staged_model[r] & SETTING_MASK[r]) != (case_setting(sector, r) & SETTING_MASK[r])) begin
        axi_write(staging_addr(r), case_setting(sector, r));
      end
    end
    prefetch_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sample stream driver

  function automatic int global_sector(int index);
    return (index / case_beats) * case_sectors + beat_sector[index % case_beats];
  endfunction

  task automatic drive_stream();
    int i;
    int sector;
    int generation;
    int gap;
    bit ensured;
    bit gap_done;
    bit resume;
    logic [35:0] beat;
    i = 0;
    resume = 1'b0;
    clk_drive_point();
    while (i < total_beats) begin
      beat = beat_mem[i % case_beats];
      sector = beat[33] ? global_sector(i) : -1;
      ensured = 1'b0;
      gap_done = !stall_mode || resume;
      resume = 1'b0;
      generation = cfg_generation;

      // Gates, settings and gaps, evaluated at drive points
      forever begin
        if (i >= beat_gate || stream_pause) begin
          clk_drive_point();
        end else if (beat[33] && (!ensured || (reensure_after_reset && generation != cfg_generation))) begin
          ensure_settings(sector);
          ensured = 1'b1;
          generation = cfg_generation;
          clk_drive_point();
        end else if (beat[33] && sector >= sector_gate) begin
          driver_waiting_sector = sector;
          clk_drive_point();
        end else if (!gap_done) begin
          gap_done = 1'b1;
          gap = prng_range(0, 999);
          if (gap < 200) wait_cycles(prng_range(1, 4));
          else if (gap < 220) wait_cycles(prng_range(10, 60));
          else if (gap < 223) wait_cycles(prng_range(100, 300));
          if (gap < 223) clk_drive_point();
        end else begin
          break;
        end
      end
      driver_waiting_sector = -1;

      // Offer and hold until taken
      smp_data = beat[31:0];
      smp_first = beat[33];
      smp_last = beat[32];
      smp_index = i;
      smp_sector = sector;
      smp_valid = 1'b1;
      forever begin
        to_sample_point();
        clk_drive_point();
        if (last_taken_index == i && last_taken_edge == edge_count) break;
        if (stream_pause) break;
      end
      smp_valid = 1'b0;
      if (last_taken_index == i && last_taken_edge == edge_count) begin
        smp_data = 32'(prng());
        if (beat[33] && sector + 1 < total_sectors && !settings_match(sector + 1)) begin
          launch_prefetch(sector + 1);
        end
        i++;
      end else begin
        resume = 1'b1;
      end
    end
    stream_done = 1'b1;
  endtask

  task automatic launch_prefetch(int sector);
    prefetch_busy = 1'b1;
    fork
      prefetch_settings(sector);
    join_none
  endtask

  // A beat outside the case, held until taken
  task automatic send_extra_beat(logic [31:0] data, logic first, logic last, input bit immediate, output int taken);
    int cycles;
    if (immediate) #(DRIVE_DELAY);
    else clk_drive_point();
    smp_data = data;
    smp_first = first;
    smp_last = last;
    smp_index = -2;
    smp_sector = -1;
    smp_valid = 1'b1;
    cycles = 0;
    forever begin
      to_sample_point();
      clk_drive_point();
      cycles++;
      if (last_taken_index == -2 && last_taken_edge == edge_count) break;
      if (cycles > 100) begin
        fail("extra beat not taken");
        break;
      end
    end
    taken = last_taken_edge;
    last_taken_index = -1;
    smp_valid = 1'b0;
  endtask

  // dec_ready
  initial begin
    int low_burst;
    low_burst = 0;
    wait (clocks_on);
    forever begin
      clk_drive_point();
      if (!dec_ready_on || dec_hold) begin
        dec_ready = 1'b0;
      end else if (dec_random) begin
        if (low_burst > 0) begin
          low_burst--;
          dec_ready = 1'b0;
        end else if (prng_range(0, 255) == 0) begin
          low_burst = prng_range(16, 200);
          dec_ready = 1'b0;
        end else begin
          dec_ready = prng_range(0, 99) < 70;
        end
      end else begin
        dec_ready = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reads during traffic

  function automatic bit value_in_history(int value, int e, bit emitted);
    for (int x = e - COUNT_WINDOW; x <= e + 4; x++) begin
      if (x >= 0 && x <= edge_count) begin
        if (emitted ? hist_emitted[x % HISTORY] == value : hist_accepted[x % HISTORY] == value) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_count_in_traffic(logic [31:0] value, int e);
    if (!value_in_history(int'(value[15:0]), e, 1'b0)) begin
      fail($sformatf("COUNT sectors accepted %0d, not a value of the last %0d cycles", value[15:0], COUNT_WINDOW));
    end
    if (!value_in_history(int'(value[31:16]), e, 1'b1)) begin
      fail($sformatf("COUNT sectors emitted %0d, not a value of the last %0d cycles", value[31:16], COUNT_WINDOW));
    end
  endtask

  task automatic check_busy_in_traffic(logic [31:0] value, int e);
    bit all_busy;
    bit all_idle;
    all_busy = 1'b1;
    all_idle = 1'b1;
    for (int x = e - COUNT_WINDOW; x <= e + 4 && x <= edge_count; x++) begin
      if (hist_busy[x % HISTORY]) all_idle = 1'b0;
      else all_busy = 1'b0;
    end
    if (all_busy && !value[BUSY]) fail("STATUS.BUSY low while a sector is held");
    if (all_idle && value[BUSY]) fail("STATUS.BUSY high while no sector is held");
  endtask

  task automatic poll_registers();
    logic [31:0] value;
    int e;
    while (poll_on) begin
      wait_cycles(prng_range(20, 200));
      if (!poll_on) break;
      axi_read(ADDR_COUNT, value, e);
      wait_cycles(2);
      if (e > COUNT_WINDOW + 8) check_count_in_traffic(value, e);
      axi_read(ADDR_STATUS, value, e);
      wait_cycles(2);
      if (e > COUNT_WINDOW + 8) check_busy_in_traffic(value, e);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Common steps

  task automatic initial_reset();
    reset_models();
    settings_state = 2;
    // Resets start released so that asserting them is an event: a zero-initialised simulator
    // never sees the asynchronous clear of a reset held from time zero.
    if (!$test$plusargs("reset_from_time_zero")) begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      clocks_on = 1'b1;
      wait_cycles(4);
      @(negedge clk);
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      judging = 1'b1;
    end else begin
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      judging = 1'b1;
      clocks_on = 1'b1;
    end
    wait_cycles(10);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    dec_ready_on = 1'b1;
    wait_cycles(6);
  endtask

  task automatic start_stream();
    fork
      drive_stream();
    join_none
  endtask

  // Until every sector taken so far is decoded and out
  task automatic wait_outputs();
    wait (stream_done && pending.size() == 0 && out_beat == 0);
    wait_cycles(8);
  endtask

  task automatic check_status_count(string what);
    logic [31:0] value;
    int e;
    axi_read(ADDR_STATUS, value, e);
    if (value[3:0] != rule_flags) begin
      fail($sformatf("%s: STATUS flags %04b, expected %04b", what, value[3:0], rule_flags));
    end
    if (flags_exact && rule_flags != case_flags) begin
      fail($sformatf("%s: flags.hex gives %04b, the sector rules give %04b", what, case_flags, rule_flags));
    end
    if (value[BUSY] != (open_sector || pending.size() > 0)) begin
      fail($sformatf("%s: STATUS.BUSY %0b", what, value[BUSY]));
    end
    axi_read(ADDR_COUNT, value, e);
    if (value != {16'(emitted_count), 16'(accepted_count)}) begin
      fail($sformatf("%s: COUNT %08h, expected %04h_%04h", what, value, 16'(emitted_count), 16'(accepted_count)));
    end
  endtask

  task automatic final_checks(int expected_sectors);
    if (expected_sectors >= 0 && emitted_total != expected_sectors) begin
      fail($sformatf("%0d sectors decoded, expected %0d", emitted_total, expected_sectors));
    end
    if (open_sector) fail("a sector is still open at the end of the case");
    check_status_count("end of run");
    check_settings_registers("end of run");
  endtask

  // cfg_rst_n falls at a negedge; the caller holds the AXI lock
  task automatic cfg_fall();
    cfg_rst_n = 1'b0;
    cfg_reset_busy = 1'b1;
    cfg_generation++;
    cfg_resets++;
    reset_models();
    settings_state = 1;
  endtask

  // First AXI access after the configuration reset, offered in the first cfg_clk cycle
  task automatic post_cfg_reset_access(logic [11:0] write_addr, logic [31:0] write_data);
    int first_edge;
    int write_edge;
    int read_edge;
    logic [31:0] value;
    bit immediate;
    immediate = !cfg_clk;
    first_edge = immediate ? edge_count + 1 : edge_count + 2;
    if (!immediate) @(negedge clk);
    fork
      axi_write_raw(write_addr, write_data, 4'hF, 1'b1, write_edge);
      axi_read_raw(ADDR_ID, 1'b1, value, read_edge);
    join
    if (value != ID_VALUE) fail($sformatf("ID read after the configuration reset gave %08h", value));
    if (read_edge > first_edge + 6) begin
      fail($sformatf("read offered at the configuration reset release taken %0d cycles later",
                     (read_edge - first_edge) / 2 + 1));
    end
    if (write_edge < 0 || write_edge > first_edge + 8) begin
      fail("write offered at the configuration reset release not taken in time");
    end
    $display("first access after configuration reset: read taken at cfg edge %0d, write at %0d after release",
             (read_edge - first_edge) / 2 + 1, (write_edge - first_edge) / 2 + 1);
  endtask

  // rst_n low for its minimum length; gives the first edge after release and the beat then offered
  task automatic core_pulse(bit pause_stream, output int release_edge, output int offered);
    @(negedge clk);
    rst_n = 1'b0;
    core_resets++;
    stream_pause = pause_stream;
    wait_cycles(4);
    rst_n = 1'b1;
    stream_pause = 1'b0;
    release_edge = edge_count + 1;
    #(2 * DRIVE_DELAY);
    offered = smp_valid ? smp_index : -1;
  endtask

  // The beat offered at the release must be taken by the fourth edge after it
  task automatic check_first_beat_after(int release_edge, int index);
    wait_cycles(8);
    if (index < 0) begin
      $display("no beat offered at the core reset release");
      return;
    end
    if (last_taken_index < index || beat_accept_edge[index] < release_edge) begin
      fail($sformatf("beat %0d offered at the core reset release was not taken", index));
    end else if (beat_accept_edge[index] > release_edge + 3) begin
      fail($sformatf("beat %0d offered at the core reset release taken %0d edges after it", index,
                     beat_accept_edge[index] - release_edge + 1));
    end else begin
      $display("beat %0d offered at core reset release taken at edge %0d after release", index,
               beat_accept_edge[index] - release_edge + 1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    int longest;
    int interval;
    real workload_end;
    load_case(case_name == "" ? "workload" : case_name, 1'b0);
    initial_reset();
    start_stream();
    wait_outputs();
    if (dec_last_edge.size() < 4) begin
      fail("too few sectors for a steady-state figure");
      return;
    end
    longest = 0;
    for (int k = 2; k + 1 < dec_last_edge.size(); k++) begin
      interval = dec_last_edge[k + 1] - dec_last_edge[k];
      if (interval > longest) longest = interval;
    end
    workload_end = dec_last_time[dec_last_time.size() - 1];
    $display("FIGURE sector_cycles %0d", longest);
    $display("FIGURE workload_start_ns %0d", longint'(dec_last_time[2]));
    $display("FIGURE workload_end_ns %0d", longint'(workload_end));
    if (longest > SECTOR_CYCLES_MAX) begin
      fail($sformatf("steady-state sector interval %0d cycles, limit %0d", longest, SECTOR_CYCLES_MAX));
    end

    // Idle window
    while ($realtime < workload_end + 2000.0 * period_ns) @(negedge clk);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    final_checks(case_decoded);
  endtask

  task automatic test_backpressure();
    int hold_cycles;
    load_case(case_name == "" ? "workload" : case_name, 1'b0);
    initial_reset();
    start_stream();
    wait (emitted_total == 3 && out_beat == 10);
    hold_cycles = 6 * SECTOR_CYCLES_MAX;
    @(negedge clk);
    dec_hold = 1'b1;
    $display("dec_ready held low for %0d cycles from %0.1f ns", hold_cycles, $realtime);
    wait_cycles(hold_cycles);
    if (smp_ready || !dec_valid) begin
      fail($sformatf("after %0d cycles of back-pressure smp_ready %0b dec_valid %0b", hold_cycles, smp_ready,
                     dec_valid));
    end
    $display("smp_ready low for the last %0d cycles of the back-pressure", smp_ready_low_run);
    dec_hold = 1'b0;
    wait_outputs();
    final_checks(case_decoded);
  endtask

  task automatic test_stalls();
    load_case(case_name == "" ? "workload" : case_name, 1'b0);
    initial_reset();
    stall_mode = 1'b1;
    dec_random = 1'b1;
    axi_random = 1'b1;
    poll_on = 1'b1;
    fork
      poll_registers();
    join_none
    start_stream();
    wait_outputs();
    poll_on = 1'b0;
    wait_cycles(100);
    final_checks(case_decoded);
  endtask

  task automatic test_plain(string default_case);
    load_case(case_name == "" ? default_case : case_name, 1'b0);
    initial_reset();
    start_stream();
    wait_outputs();
    final_checks(case_decoded);
  endtask

  // Settings case, then the squares case with large errors at shifts from 0 to 10
  task automatic test_settings();
    int decoded_before;
    test_plain("settings");
    if (case_name != "") return;
    decoded_before = emitted_total;
    load_case("squares", 1'b0);
    stream_done = 1'b0;
    last_taken_index = -1;
    start_stream();
    wait_outputs();
    final_checks(decoded_before + case_decoded);
  endtask

  // cfg_clk rising edges in [first, last], both clk edge numbers
  function automatic int cfg_edges_between(int first, int last);
    int count;
    count = 0;
    for (int e = first; e <= last; e++) begin
      if (e % 2 == 1) count++;
    end
    return count;
  endfunction

  // Runs beside the release of the configuration reset
  int access_sector = 0;
  bit access_done = 1'b0;

  task automatic post_access_task();
    post_cfg_reset_access(staging_addr(0), case_setting(access_sector, 0));
    access_done = 1'b1;
  endtask

  // Configuration reset in each cycle around a sector start
  task automatic test_cfg_reset();
    int offsets [12] = '{-9, -8, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2};
    int fall_at;
    int offer_at;
    int release_at;
    int last_step;
    int fall_edge [12];
    passes = 2;
    load_case(case_name == "" ? "resets" : case_name, 1'b1);
    if (!have_default) begin
      fail("case has no expect_default.hex");
      return;
    end
    initial_reset();
    reensure_after_reset = 1'b0;
    sector_gate = 0;
    start_stream();
    for (int k = 0; k < 12 && k < total_sectors; k++) begin
      wait (driver_waiting_sector == k);
      axi_lock.get(1);
      wait (smp_ready_high_run >= 2);
      if (offsets[k] <= 0) begin
        fall_at = 0;
        offer_at = -offsets[k];
      end else begin
        offer_at = 0;
        fall_at = offsets[k];
      end
      release_at = fall_at + 8;
      last_step = release_at > offer_at ? release_at : offer_at;
      access_done = 1'b0;
      for (int step = 0; step <= last_step; step++) begin
        @(negedge clk);
        if (step == fall_at) begin
          cfg_fall();
          fall_edge[k] = edge_count + 1;
        end
        if (step == offer_at) sector_gate = k + 1;
        if (step == release_at) begin
          cfg_rst_n = 1'b1;
          access_sector = k + 1;
          fork
            post_access_task();
          join_none
        end
      end
      wait (access_done);
      axi_lock.put(1);
      cfg_reset_busy = 1'b0;
      check_read(staging_addr(0), case_setting(k + 1, 0), SETTING_MASK[0], "write after configuration reset");
    end
    sector_gate = MAX_RUN_SECTORS;
    wait_outputs();
    for (int k = 0; k < 12 && k < total_sectors; k++) begin
      $display("sector %0d: first beat taken %0d clk edges (%0d cfg_clk edges) after cfg_rst_n fell, %0s allowed, decoded with %0s",
               k, sector_accept_edge[k] - fall_edge[k] + 1, cfg_edges_between(fall_edge[k], sector_accept_edge[k]),
               sector_mode[k] == 0 ? "old" : (sector_mode[k] == 2 ? "reset values" : "old or reset values"),
               sector_result[k] == 0 ? "old settings" : (sector_result[k] == 1 ? "reset values" : "neither"));
      if (offsets[k] <= 0 && sector_mode[k] == 0) fail($sformatf("sector %0d taken before the reset fell", k));
    end
    final_checks(total_sectors);
  endtask

  // Core reset alone: during input, during decode, during output
  task automatic test_core_reset();
    int release_edge;
    int offered;
    logic [31:0] pre_count;
    logic [3:0] pre_flags;
    int fall_edge;
    int stop;
    passes = 3;
    load_case(case_name == "" ? "resets" : case_name, 1'b0);
    stop = 2 * case_sectors;
    initial_reset();
    check_settings_registers("after reset");
    start_stream();

    // During input: beat 60 of sector 1, the stream keeps offering through the reset
    wait (last_taken_index >= sector_first_beat[1] + 60);
    sector_gate = 4;
    core_pulse(1'b0, release_edge, offered);
    $display("core reset during input released at edge %0d", release_edge);
    check_first_beat_after(release_edge, offered);
    check_settings_registers("after core reset during input");

    // During decode: stream idle, next sector offered in the first cycle after release
    wait (driver_waiting_sector == 4 && pending.size() == 1 && out_beat == 0);
    wait_cycles(100);
    pre_count = {16'(emitted_count), 16'(accepted_count)};
    pre_flags = rule_flags;
    fall_edge = 1 << 30;
    fork
      begin
        logic [31:0] value;
        int e;
        repeat (10) begin
          axi_read(ADDR_COUNT, value, e);
          if (e < fall_edge && value != pre_count) fail($sformatf("COUNT %08h before the core reset", value));
          if (e >= fall_edge && value != pre_count && value != 0) begin
            fail($sformatf("COUNT %08h around the core reset", value));
          end
          if (e >= fall_edge + 10 && e < fall_edge + 100 && value != 0) begin
            fail($sformatf("COUNT %08h after the core reset", value));
          end
          axi_read(ADDR_STATUS, value, e);
          if (e < fall_edge && value[3:0] != pre_flags) fail($sformatf("STATUS %08h before the core reset", value));
          if (e >= fall_edge && value[3:0] != pre_flags && value[3:0] != 0) begin
            fail($sformatf("STATUS %08h around the core reset", value));
          end
          if (e >= fall_edge + 10 && value[3:0] != 0) fail($sformatf("STATUS %08h after the core reset", value));
        end
      end
      begin
        wait_cycles(12);
        @(negedge clk);
        rst_n = 1'b0;
        core_resets++;
        fall_edge = edge_count + 1;
        wait_cycles(4);
        rst_n = 1'b1;
        sector_gate = MAX_RUN_SECTORS;
        release_edge = edge_count + 1;
        #(2 * DRIVE_DELAY);
        offered = smp_valid ? smp_index : -1;
      end
    join
    $display("core reset during decode released at edge %0d", release_edge);
    if (offered != sector_first_beat[4]) fail("first beat of the next sector not offered at the core reset release");
    check_first_beat_after(release_edge, offered);
    check_settings_registers("after core reset during decode");

    // During output: beat 30 of a sector leaving, input of later sectors going on
    wait (emitted_total >= 3 && out_beat == 30);
    sector_gate = stop;
    core_pulse(1'b0, release_edge, offered);
    $display("core reset during output released at edge %0d", release_edge);
    check_first_beat_after(release_edge, offered);
    check_settings_registers("after core reset during output");
    wait (driver_waiting_sector == stop && pending.size() == 0 && out_beat == 0);
    wait_cycles(8);
    $display("%0d sectors decoded after %0d core resets", emitted_total, core_resets);
    final_checks(-1);
    if (emitted_count == 0) fail("no sector decoded after the last core reset");

    test_mode_resets(stop);
    $display("%0d sectors decoded after the core reset in test_mode", emitted_count);
    if (emitted_count != total_sectors - stop - 1) begin
      fail($sformatf("%0d sectors decoded in test_mode, expected %0d", emitted_count, total_sectors - stop - 1));
    end
    final_checks(-1);
  endtask

  // Both resets in test_mode, where they act without the synchronizer delay
  task automatic test_mode_resets(int stop);
    int release_edge;
    int offered;
    int expected;
    int read_edge;
    int first_edge;
    logic [31:0] value;

    // Decisions of one sector held back, so dec_valid is high when the reset falls
    dec_hold = 1'b1;
    sector_gate = stop + 1;
    wait (driver_waiting_sector == stop + 1 && pending.size() == 1 && dec_valid);
    wait_cycles(20);
    clk_drive_point();
    test_mode = 1'b1;
    wait_cycles(8);

    // Core reset: handshakes low by the first edge, COUNT and STATUS cleared
    wait (!prefetch_busy);
    @(negedge clk);
    rst_n = 1'b0;
    core_resets++;
    @(negedge clk);
    #(half_period - SAMPLE_MARGIN);
    if (smp_ready || dec_valid) begin
      fail($sformatf("test_mode core reset: smp_ready %0b dec_valid %0b after its first edge", smp_ready, dec_valid));
    end
    check_read(ADDR_COUNT, 32'h0, 32'hFFFF_FFFF, "COUNT during the core reset in test_mode");
    check_read(ADDR_STATUS, 32'h0, 32'h0000_010F, "STATUS during the core reset in test_mode");
    @(negedge clk);
    rst_n = 1'b1;
    dec_hold = 1'b0;
    sector_gate = MAX_RUN_SECTORS;
    release_edge = edge_count + 1;
    #(2 * DRIVE_DELAY);
    offered = smp_valid ? smp_index : -1;
    expected = ((stop + 1) / case_sectors) * case_beats + sector_first_beat[(stop + 1) % case_sectors];
    if (offered != expected) fail("first beat of the next sector not offered at the test_mode reset release");
    wait_cycles(4);
    if (offered >= 0 && (last_taken_index < offered || beat_accept_edge[offered] < release_edge
                         || beat_accept_edge[offered] > release_edge + 1)) begin
      fail($sformatf("beat offered at the test_mode core reset release not taken by the second edge (edge %0d)",
                     beat_accept_edge[offered] - release_edge + 1));
    end
    wait_outputs();

    // Configuration reset: AXI4-Lite handshakes low by the first cfg_clk edge
    axi_lock.get(1);
    cfg_negedge();
    cfg_fall();
    @(negedge clk);
    #(half_period - SAMPLE_MARGIN);
    if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
      fail("test_mode configuration reset: an AXI4-Lite handshake is high after its first cfg_clk edge");
    end
    repeat (3) cfg_negedge();
    cfg_rst_n = 1'b1;
    first_edge = edge_count + 1;
    axi_read_raw(active_addr(0), 1'b1, value, read_edge);
    if (read_edge < 0 || read_edge > first_edge + 2) begin
      fail($sformatf("read offered at the test_mode configuration reset release taken at edge %0d after it",
                     read_edge - first_edge + 1));
    end
    if (value != SETTING_RESET[0]) fail($sformatf("ACTIVE_RATIO %08h after the test_mode configuration reset", value));
    axi_lock.put(1);
    cfg_reset_busy = 1'b0;
    axi_write(staging_addr(2), case_setting(1, 2));
    check_settings_registers("after the configuration reset in test_mode");
    clk_drive_point();
    test_mode = 1'b0;
    wait_cycles(8);
  endtask

  // Both resets from a random point of traffic
  task automatic test_both_resets();
    int release_edge;
    int offered;
    int delay;
    passes = 2;
    load_case(case_name == "" ? "resets" : case_name, 1'b1);
    initial_reset();
    stall_mode = 1'b1;
    dec_random = 1'b1;
    start_stream();
    delay = prng_range(300, 3000);
    $display("both resets after %0d cycles of traffic", delay);
    wait_cycles(delay);
    axi_lock.get(1);
    @(negedge clk);
    rst_n = 1'b0;
    cfg_fall();
    core_resets++;
    stream_pause = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    stream_pause = 1'b0;
    release_edge = edge_count + 1;
    #(2 * DRIVE_DELAY);
    offered = smp_valid ? smp_index : -1;
    wait_cycles(4);
    cfg_rst_n = 1'b1;
    post_cfg_reset_access(ADDR_STATUS, 32'h0);
    axi_lock.put(1);
    check_settings_registers("after both resets");
    cfg_reset_busy = 1'b0;
    check_first_beat_after(release_edge, offered);
    wait_outputs();
    $display("%0d sectors decoded", emitted_total);
    final_checks(-1);
    if (emitted_count == 0) fail("no sector decoded after the resets");
  endtask

  // Every register
  task automatic test_registers();
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] pattern [4];
    int write_edge;
    int read_edge;
    int stray_edge;
    bit same_edge_seen;
    logic [11:0] unmapped [9] = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    load_case(case_name == "" ? "markers" : case_name, 1'b0);
    initial_reset();

    // Reset values
    check_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_settings_registers("reset value");
    check_read(ADDR_STATUS, 32'h0, 32'h0000_010F, "STATUS reset value");
    check_read(ADDR_COUNT, 32'h0, 32'hFFFF_FFFF, "COUNT reset value");
    foreach (unmapped[i]) check_read(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped");

    // Byte lanes of every staging register
    for (int r = 0; r < 4; r++) begin
      axi_write(staging_addr(r), 32'h0);
      check_read(staging_addr(r), 32'h0, SETTING_MASK[r], "staging cleared");
      expected = 32'h0;
      for (int lane = 0; lane < 4; lane++) begin
        axi_write(staging_addr(r), 32'hFFFF_FFFF, 4'(1 << lane));
        expected = expected | (32'hFF << (8 * lane));
        check_read(staging_addr(r), expected, SETTING_MASK[r], $sformatf("wstrb lane %0d", lane));
      end
      axi_write(staging_addr(r), 32'hA5C3_5A3C);
      check_read(staging_addr(r), 32'hA5C3_5A3C, SETTING_MASK[r], "pattern");
      axi_write(staging_addr(r), 32'h5A3C_A5C3, 4'b0101);
      check_read(staging_addr(r), 32'hA53C_5AC3, SETTING_MASK[r], "wstrb 0101");
      axi_write(staging_addr(r), 32'h0F0F_0F0F, 4'b0000);
      check_read(staging_addr(r), 32'hA53C_5AC3, SETTING_MASK[r], "wstrb 0000");
      axi_write(staging_addr(r), 32'hC35A_3CA5, 4'b1010);
      check_read(staging_addr(r), 32'hC33C_3CC3, SETTING_MASK[r], "wstrb 1010");
    end
    for (int r = 0; r < 4; r++) begin
      check_read(active_addr(r), SETTING_RESET[r], SETTING_MASK[r], "active register after staging writes");
    end

    // Read-only and unmapped writes
    axi_write(ADDR_ID, 32'hFFFF_FFFF);
    check_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    for (int r = 0; r < 4; r++) axi_write(active_addr(r), ~SETTING_RESET[r]);
    axi_write(ADDR_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[i]) axi_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) check_read(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped after write");
    check_settings_registers("after read-only writes");
    check_read(ADDR_COUNT, 32'h0, 32'hFFFF_FFFF, "COUNT after write");
    check_read(ADDR_STATUS, 32'h0, 32'h0000_010F, "STATUS after write");

    // COMMIT copies all four, and only on a written 1 in bit 0
    pattern = '{32'h0000_9A5B, 32'h0000_0013, 32'h0038_F0C4, 32'h0000_0009};
    for (int r = 0; r < 4; r++) axi_write(staging_addr(r), pattern[r]);
    axi_write(ADDR_COMMIT, 32'h0);
    axi_write(ADDR_COMMIT, 32'hFFFF_FFFE);
    axi_write(ADDR_COMMIT, 32'hFFFF_FFFF, 4'b1110);
    check_settings_registers("COMMIT without bit 0");
    axi_write(ADDR_COMMIT, 32'h1);
    check_settings_registers("after COMMIT");
    pattern = '{32'h0000_8123, 32'h0000_001F, 32'h0047_00B9, 32'h0000_0002};
    for (int r = 0; r < 4; r++) axi_write(staging_addr(r), pattern[r]);
    check_settings_registers("staging writes after COMMIT");
    axi_write(ADDR_COMMIT, 32'hFFFF_FFFF, 4'b0001);
    check_settings_registers("second COMMIT");

    // Read and write of one address on the same edge
    same_edge_seen = 1'b0;
    for (int delay = 0; delay < 4; delay++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = staged_model[0];
      new_value = (old_value ^ 32'h0000_5A5A) & SETTING_MASK[0];
      axi_lock.get(1);
      cfg_negedge();
      fork
        axi_write_raw(staging_addr(0), new_value, 4'hF, 1'b1, write_edge);
        begin
          repeat (2 * delay) @(negedge clk);
          axi_read_raw(staging_addr(0), 1'b1, value, read_edge);
        end
      join
      axi_lock.put(1);
      if (read_edge == write_edge) same_edge_seen = 1'b1;
      expected = read_edge <= write_edge ? old_value : new_value;
      if ((value & SETTING_MASK[0]) != expected) begin
        fail($sformatf("read at edge %0d, write at %0d: got %08h, expected %08h", read_edge, write_edge, value,
                       expected));
      end
    end
    if (!same_edge_seen) fail("no read and write of one address met on the same edge");

    // Traffic with reads of STATUS and COUNT
    poll_on = 1'b1;
    fork
      poll_registers();
    join_none
    start_stream();
    wait_outputs();
    poll_on = 1'b0;
    wait_cycles(200);
    check_status_count("after the markers stream");

    // RW1C with byte lanes
    expected = {28'h0, rule_flags};
    axi_write(ADDR_STATUS, 32'h0000_000F, 4'b0000);
    axi_write(ADDR_STATUS, 32'hFFFF_FFF0);
    axi_write(ADDR_STATUS, 32'h0000_0F00, 4'b0010);
    check_read(ADDR_STATUS, expected, 32'h0000_010F, "STATUS after writes of zero");
    if (expected[3:0] != 4'hF) fail($sformatf("the markers stream set only flags %04b", expected[3:0]));
    for (int b = 0; b < 4; b++) begin
      axi_write(ADDR_STATUS, 32'(1 << b));
      expected[b] = 1'b0;
      check_read(ADDR_STATUS, expected, 32'h0000_010F, $sformatf("STATUS after clearing bit %0d", b));
    end

    // A stray beat on the edge of the clearing write
    same_edge_seen = 1'b0;
    for (int delay = 0; delay < 8; delay++) begin
      send_extra_beat(32'(prng()), 1'b0, 1'b0, 1'b0, stray_edge);
      wait_cycles(4);
      check_read(ADDR_STATUS, 32'h8, 32'h0000_010F, "STATUS after a stray beat");
      axi_lock.get(1);
      cfg_negedge();
      fork
        axi_write_raw(ADDR_STATUS, 32'h8, 4'hF, 1'b1, write_edge);
        begin
          repeat (delay) @(negedge clk);
          send_extra_beat(32'(prng()), 1'b0, 1'b0, 1'b1, stray_edge);
        end
      join
      axi_lock.put(1);
      wait_cycles(4);
      axi_read(ADDR_STATUS, value, read_edge);
      if (stray_edge == write_edge) same_edge_seen = 1'b1;
      if (stray_edge >= write_edge && !value[STRAY]) begin
        fail($sformatf("stray beat at edge %0d, clearing write at %0d: STRAY cleared", stray_edge, write_edge));
      end
      if (stray_edge < write_edge - 2 && value[STRAY]) begin
        fail($sformatf("stray beat at edge %0d, clearing write at %0d: STRAY still set", stray_edge, write_edge));
      end
      axi_write(ADDR_STATUS, 32'hF);
      rule_flags = '0;
      check_read(ADDR_STATUS, 32'h0, 32'h0000_010F, "STATUS after clearing");
    end
    if (!same_edge_seen) fail("no stray beat met a clearing write on the same edge");

    // COUNT is read-only
    axi_write(ADDR_COUNT, 32'h0);
    check_status_count("end of run");
    check_settings_registers("end of run");
  endtask

  // Markers case one group at a time, each group ending with a decoded sector
  task automatic test_markers();
    int group_end;
    int decoded_seen;
    load_case(case_name == "" ? "markers" : case_name, 1'b0);
    initial_reset();
    beat_gate = 0;
    start_stream();
    decoded_seen = 0;
    for (int n = 0; n < case_sectors; n++) begin
      if (decoded_of[n] < 0) continue;
      group_end = sector_end_beat[n];
      if (group_end < 0) begin
        fail($sformatf("case sector %0d gives output but has no last beat", n));
        return;
      end
      beat_gate = group_end + 1;
      decoded_seen++;
      wait (last_taken_index == group_end && emitted_total >= decoded_seen);
      wait_cycles(8);
      check_status_count($sformatf("after case sector %0d", n));
      axi_write(ADDR_STATUS, 32'hF);
      check_read(ADDR_STATUS, 32'h0, 32'h0000_010F, "STATUS cleared");
    end
    beat_gate = MAX_RUN_BEATS;
    wait (stream_done);
    wait_cycles(300);
    final_checks(case_decoded);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  int limit_cycles = 60000;

  initial begin
    axi_lock = new(1);
    foreach (beat_accept_edge[i]) beat_accept_edge[i] = -1;
    foreach (sector_accept_edge[i]) sector_accept_edge[i] = -1;
    foreach (sector_mode[i]) sector_mode[i] = -1;
    foreach (sector_result[i]) sector_result[i] = -1;
    foreach (hist_busy[i]) begin
      hist_busy[i] = 1'b0;
      hist_accepted[i] = 0;
      hist_emitted[i] = 0;
    end
    reset_models();
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    half_period = period_ns / 2.0;
    prng_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (prng_state == 0) prng_state = 32'h1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Watchdog
    fork
      begin
        wait (clocks_on);
        repeat (limit_cycles) @(posedge clk);
        fail($sformatf("watchdog: run longer than %0d cycles", limit_cycles));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "stalls": test_stalls();
      "ratio": test_plain("ratio");
      "settings": test_settings();
      "drift": test_plain("drift");
      "cfg_reset": test_cfg_reset();
      "core_reset": test_core_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "markers": test_markers();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
