`timescale 1ns/1ps

module mtd_tb;

  // BENCH LIMITS
  localparam int MAX_SAMPLES   = 1 << 20;
  localparam int MAX_REPORTS   = 1 << 20;
  localparam int MAX_MAPOUT    = 1 << 17;
  localparam int MAX_MAPINIT   = 1 << 18;
  localparam int MAX_CONFIG    = 1 << 12;
  localparam int MAX_FAULTS    = 1 << 10;
  localparam int LATENCY_LIMIT = 36;
  localparam int STALL_LIMIT   = 40000;     // clk_core cycles without a transfer on any core port
  localparam int QUIET_CYCLES  = 200;
  localparam int RESULT_SLOTS  = 1 << 12;
  localparam int RESET_WAITS   = 8;         // hclk cycles after hresetn in which a transfer may wait

  // REGISTER MAP
  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CTRL         = 12'h004;
  localparam logic [11:0] A_COMMIT       = 12'h008;
  localparam logic [11:0] A_STATUS       = 12'h00C;
  localparam logic [11:0] A_COL_LEN      = 12'h010;
  localparam logic [11:0] A_WEIGHT       = 12'h014;
  localparam logic [11:0] A_CLUTTER_THR  = 12'h018;
  localparam logic [11:0] A_NOTCH_OFFSET = 12'h01C;
  localparam logic [11:0] A_PRESET_LEVEL = 12'h020;
  localparam logic [11:0] A_NOISE_THR    = 12'h040;
  localparam logic [11:0] A_WIN0         = 12'h080;
  localparam logic [11:0] A_WIN1         = 12'h0C0;
  localparam logic [11:0] A_SNAPSHOT     = 12'h100;
  localparam logic [11:0] A_CNT          = 12'h104;
  localparam logic [11:0] A_PHASE        = 12'hFFF;   // case files only, never sent on the bus
  localparam logic [11:0] A_HELD_PHASE   = 12'hFFE;   // case files only, never sent on the bus
  localparam logic [31:0] ID_VALUE       = 32'h4D54_4401;

  localparam int ST_COMMIT_BUSY     = 0;
  localparam int ST_SNAPSHOT_BUSY   = 1;
  localparam int ST_CORE_ACTIVE     = 2;
  localparam int ST_CORE_CONFIGURED = 3;

  localparam int CNT_CELLS       = 0;
  localparam int CNT_REPORTS     = 1;
  localparam int CNT_GAPS        = 2;
  localparam int CNT_FRAME_ERR   = 3;
  localparam int CNT_DROPPED     = 4;
  localparam int CNT_MAPIN_TAG   = 5;
  localparam int CNT_MAPIN_FRAME = 6;
  localparam int CNT_BURSTS      = 7;
  localparam int CNT_TAG_JUMP    = 8;
  localparam int CNT_RPT_STALL   = 9;

  localparam int SNAP_SETTLED  = 0;   // core out of reset and settled
  localparam int SNAP_IN_RESET = 1;   // rst_core_n low
  localparam int SNAP_WAKING   = 2;   // rst_core_n released, CORE_ACTIVE may still be low
  localparam int SNAP_UNJUDGED = 3;   // hresetn low or just released

  localparam logic [1:0] RESP_OKAY  = 2'd0;
  localparam logic [1:0] RESP_ERROR = 2'd1;
  localparam logic [1:0] RESP_ANY   = 2'd2;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam int DP_NONE  = 0;
  localparam int DP_OURS  = 1;
  localparam int DP_IDLE  = 2;
  localparam int DP_OTHER = 3;

  localparam int READY_HIGH     = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_STRETCH  = 2;
  localparam int READY_MIXED    = 3;
  localparam int READY_DROP     = 4;

  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        write;
    logic        sel;
    logic [1:0]  resp;
    logic        quiet;      // no read-data check
  } ahb_req_t;

  typedef struct packed {
    logic [28:0] key;
    longint      cycle;
  } pending_cell_t;

  // RUN CONTROL
  string       test;
  string       case_root;
  bit          trace;
  int unsigned seed;
  int unsigned rng;
  bit          failed = '0;
  longint      core_cycle = '0;
  longint      hclk_cycle = '0;
  longint      run_cycle_limit = '0;
  real         core_period;
  real         hclk_half;
  real         core_skew;

  // PORTS
  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [7:0]  scan_out = '0;
  logic        in_valid = 1'b0;
  logic        in_ready = '0;
  logic [63:0] in_data = '0;
  logic [12:0] in_cell = '0;
  logic [15:0] in_burst = '0;
  logic        mapout_valid = '0;
  logic        mapout_ready = 1'b0;
  logic [63:0] mapout_data = '0;
  logic        mapout_last = '0;
  logic        mapin_valid = 1'b0;
  logic        mapin_ready = '0;
  logic [63:0] mapin_data = '0;
  logic        mapin_last = 1'b0;
  logic        rpt_valid = '0;
  logic        rpt_ready = 1'b0;
  logic [63:0] rpt_data = '0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = TRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout = '0;
  logic        ahb_hresp = '0;
  logic [31:0] ahb_hrdata = '0;
  logic        other_phase = 1'b0;
  logic        other_ready = 1'b1;
  wire         ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  mtd dut (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .rst_core_n    (rst_core_n),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_cell       (in_cell),
    .in_burst      (in_burst),
    .mapout_valid  (mapout_valid),
    .mapout_ready  (mapout_ready),
    .mapout_data   (mapout_data),
    .mapout_last   (mapout_last),
    .mapin_valid   (mapin_valid),
    .mapin_ready   (mapin_ready),
    .mapin_data    (mapin_data),
    .mapin_last    (mapin_last),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // UTILITIES
  function automatic void fail(string why);
    if (!failed)
      $display("BENCH FAIL %s: %s (clk_core cycle %0d, hclk cycle %0d, %0t)", test, why, core_cycle, hclk_cycle, $time);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int unsigned urand();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int unsigned urange(int unsigned low, int unsigned high);
    return low + urand() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return (urand() % 100) < percent;
  endfunction

  function automatic logic [63:0] rand64();
    return {urand(), urand()};
  endfunction

  function automatic int unsigned text_hash(string text);
    int unsigned h = 32'h811C_9DC5;
    for (int i = 0; i < text.len(); i++)
      h = (h ^ text[i]) * 32'h0100_0193;
    return h;
  endfunction

  // REGISTER MODEL
  logic [31:0] working [64];       // working copy, by word address below 0x100

  function automatic bit is_config(logic [11:0] a);
    if (a[1:0] != 2'b00) return 1'b0;
    if (a == A_CTRL) return 1'b1;
    if (a >= A_COL_LEN && a <= A_PRESET_LEVEL) return 1'b1;
    if (a >= A_NOISE_THR && a < A_SNAPSHOT) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] a);
    if (a == A_CTRL) return 32'h3;
    if (a == A_COL_LEN || a == A_WEIGHT) return 32'hFF;
    if (a >= A_WIN0 && a < A_SNAPSHOT) return 32'hFFF;
    return 32'hFFFF;
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] a);
    if (a == A_CLUTTER_THR) return 32'hFFFF;
    if (a >= A_NOISE_THR && a < A_WIN0) return 32'hFFFF;
    if (a >= A_WIN0 && a < A_SNAPSHOT) return 32'hFFF;
    return 32'h0;
  endfunction

  function automatic void register_model_reset();
    for (int w = 0; w < 64; w++) begin
      working[w] = reset_value(12'(w * 4));
    end
  endfunction

  // Expected read data where it follows from the bus history alone.
  function automatic bit known_read(logic [11:0] a, output logic [31:0] value);
    value = 32'h0;
    if (a == A_ID) begin
      value = ID_VALUE;
      return 1'b1;
    end
    if (is_config(a)) begin
      value = working[a[7:2]];
      return 1'b1;
    end
    if (a == A_STATUS) return 1'b0;
    if (a >= A_CNT && a <= A_CNT + 12'd36) return 1'b0;
    return 1'b1;
  endfunction

  // CASE DATA
  logic [96:0] samples  [MAX_SAMPLES];   // {burst, 3'b0, cell, data}, top bit marks a missing line
  logic [64:0] reports  [MAX_REPORTS];
  logic [68:0] mapout   [MAX_MAPOUT];    // {3'b0, last, data}
  logic [64:0] mapinit  [MAX_MAPINIT];
  logic [44:0] config_w [MAX_CONFIG];    // {addr, data}
  logic [32:0] faults   [MAX_FAULTS];
  logic [32:0] counts   [18];
  bit          s_start  [MAX_SAMPLES];   // first sample of a range cell
  bit          s_last   [MAX_SAMPLES];   // last sample of a range cell
  bit          s_full   [MAX_SAMPLES];   // last sample of a 16-sample range cell
  bit          s_idle   [MAX_SAMPLES];   // the source may pause before this sample
  bit          r_last   [MAX_REPORTS];   // last report of a range cell
  string       case_name;
  int          n_config = '0;
  int          n_samples = '0;
  int          n_reports = '0;
  int          n_mapout = '0;
  int          init_len = '0;
  logic [15:0] init_tag = '0;
  int          init_columns = '0;
  int          n_faults = '0;
  int          n_phases = '0;

  function automatic logic [28:0] sample_key(int i);
    return {samples[i][95:80], samples[i][76:64]};
  endfunction

  function automatic logic [28:0] report_key(logic [63:0] word);
    return {word[63:48], word[36:24]};
  endfunction

  // Both kinds of phase directive read as A_PHASE here.
  function automatic logic [11:0] config_addr(int i);
    return (config_w[i][43:32] == A_HELD_PHASE) ? A_PHASE : config_w[i][43:32];
  endfunction

  function automatic bit phase_held(int i);
    return config_w[i][43:32] == A_HELD_PHASE;
  endfunction

  function automatic logic [31:0] config_data(int i);
    return config_w[i][31:0];
  endfunction

  task automatic need_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("case file %s is missing", path));
    $fclose(fd);
  endtask

  task automatic load_case(string name);
    string dir;
    int run;
    dir = {case_root, "/", name, "/"};
    case_name = name;
    need_file({dir, "counts.hex"});
    need_file({dir, "config.hex"});
    need_file({dir, "samples.hex"});
    need_file({dir, "mapinit.hex"});
    need_file({dir, "faults.hex"});
    need_file({dir, "reports.hex"});
    need_file({dir, "mapout.hex"});

    for (int i = 0; i < 18; i++) counts[i] = {1'b1, 32'h0};
    $readmemh({dir, "counts.hex"}, counts);
    for (int i = 0; i < 18; i++)
      if (counts[i][32]) fail($sformatf("%scounts.hex has fewer than 18 words", dir));
    n_config = int'(counts[0][31:0]);
    n_samples = int'(counts[1][31:0]);
    n_reports = int'(counts[2][31:0]);
    n_mapout = int'(counts[3][31:0]);
    init_len = int'(counts[4][31:0]);
    init_tag = counts[5][15:0];
    init_columns = int'(counts[6][31:0]);
    n_faults = int'(counts[7][31:0]);
    if (n_config > MAX_CONFIG || n_samples > MAX_SAMPLES || n_reports > MAX_REPORTS ||
        n_mapout > MAX_MAPOUT || 4 * init_len * init_columns > MAX_MAPINIT || n_faults > MAX_FAULTS)
      fail($sformatf("case %s is larger than the bench holds", name));
    if (init_len < 1 || init_len > 256) fail($sformatf("case %s gives column length %0d", name, init_len));

    for (int i = 0; i < n_config; i++) config_w[i] = {1'b1, 44'h0};
    for (int i = 0; i < n_samples; i++) samples[i] = {1'b1, 96'h0};
    for (int i = 0; i < n_reports; i++) reports[i] = {1'b1, 64'h0};
    for (int i = 0; i < n_mapout; i++) mapout[i] = {1'b1, 68'h0};
    for (int i = 0; i < 4 * init_len * init_columns; i++) mapinit[i] = {1'b1, 64'h0};
    for (int i = 0; i < n_faults; i++) faults[i] = {1'b1, 32'h0};
    $readmemh({dir, "config.hex"}, config_w);
    $readmemh({dir, "samples.hex"}, samples);
    $readmemh({dir, "reports.hex"}, reports);
    $readmemh({dir, "mapout.hex"}, mapout);
    $readmemh({dir, "mapinit.hex"}, mapinit);
    $readmemh({dir, "faults.hex"}, faults);
    for (int i = 0; i < n_config; i++) if (config_w[i][44]) fail({dir, "config.hex is shorter than counts.hex says"});
    for (int i = 0; i < n_samples; i++) if (samples[i][96]) fail({dir, "samples.hex is shorter than counts.hex says"});
    for (int i = 0; i < n_reports; i++) if (reports[i][64]) fail({dir, "reports.hex is shorter than counts.hex says"});
    for (int i = 0; i < n_mapout; i++) if (mapout[i][68]) fail({dir, "mapout.hex is shorter than counts.hex says"});
    for (int i = 0; i < 4 * init_len * init_columns; i++) if (mapinit[i][64]) fail({dir, "mapinit.hex is shorter than counts.hex says"});
    for (int i = 0; i < n_faults; i++) if (faults[i][32]) fail({dir, "faults.hex is shorter than counts.hex says"});

    // range cells as the source sees them
    run = 0;
    for (int i = 0; i < n_samples; i++) begin
      if (i == 0 || sample_key(i) != sample_key(i - 1) || run == 16) begin
        s_start[i] = 1'b1;
        s_idle[i] = (i == 0) || (run == 16);
        run = 0;
      end else begin
        s_start[i] = 1'b0;
        s_idle[i] = 1'b0;
      end
      run++;
    end
    run = 0;
    for (int i = 0; i < n_samples; i++) begin
      s_last[i] = (i == n_samples - 1) || s_start[i + 1];
      run = s_start[i] ? 1 : run + 1;
      s_full[i] = s_last[i] && run == 16;
    end
    for (int i = 0; i < n_reports; i++)
      r_last[i] = (i == n_reports - 1) || report_key(reports[i][63:0]) != report_key(reports[i + 1][63:0]);

    n_phases = 0;
    for (int i = 0; i < n_config; i++) begin
      if (config_addr(i) == A_PHASE) begin
        n_phases++;
        if (int'(config_data(i)) > n_samples)
          fail($sformatf("%s: phase directive at sample %0d is past the end", name, config_data(i)));
        else if (int'(config_data(i)) < n_samples && !s_idle[config_data(i)])
          fail($sformatf("%s: phase directive at sample %0d is inside a range cell", name, config_data(i)));
      end
    end
    run_cycle_limit = core_cycle + 64 * longint'(n_samples) + 400000;
    $display("case %s: %0d register writes, %0d samples, %0d reports, %0d map-out words, L %0d, T0 %h",
             name, n_config, n_samples, n_reports, n_mapout, init_len, init_tag);
  endtask

  // CORE-SIDE SAMPLES AT EACH EDGE
  logic        e_rst, e_in_valid, e_in_ready, e_rpt_valid, e_rpt_ready;
  logic        e_mo_valid, e_mo_ready, e_mo_last, e_mi_valid, e_mi_ready;
  logic [63:0] e_rpt_data, e_mo_data;
  logic        p_rst, p_rpt_valid, p_rpt_ready, p_mo_valid, p_mo_ready, p_mo_last;
  logic [63:0] p_rpt_data, p_mo_data;

  // PHASES AND THEIR TESTS
  int          phase_idx = '0;
  int          hook_busy_phase = '0;  // COMMIT refused and working-copy writes during its transfer
  int          hook_stop_phase = '0;  // taken with report backpressure and no idle wait
  int          hook_hold_phase = '0;  // taken with a map link held, so the block is not idle
  bit          hook_stopped = '0;

  // CORE RESET CONTROL
  int          core_rst_core_edges = '0;
  int          core_rst_hclk_edges = '0;
  int          core_rst_need_core = '0;
  int          core_rst_need_hclk = '0;
  bit          core_rst_seen = '0;
  int          core_reset_epoch = '0;
  longint      core_release_cycle = '0;
  longint      core_quiet_until = '0;
  longint      last_core_reset_cycle = '0;
  bit          restart_on_core_reset = '0;
  bit          mapin_junk_in_reset = '0;
  bit          dr17_window = '0;
  bit          dr17_arm = '0;
  bit          case_active = '0;
  longint      last_progress = '0;
  int          quiet = '0;

  // SOURCE STATE
  int          src_idx = '0;
  int          src_limit = '0;
  bit          src_on = '0;
  bit          src_valid = '0;
  bit          src_delay_chosen = '0;
  int          src_delay = '0;
  bit          src_fresh = '0;
  int          src_gap_pct = '0;
  int          src_gap_max = '0;
  int          src_idle_pct = '0;
  int          src_idle_max = '0;
  bit          src_wrap = '0;
  int          samples_taken = '0;
  logic [28:0] prev_key = '0;
  bit          prev_key_valid = '0;
  longint      grid_start = '0;       // a frame boundary, from the last complete range cell
  int          grid_disturb = '0;
  bit          grid_valid = '0;
  longint      start_offer_cycle = '0;
  longint      cell_offer_cycle = '0;
  bit          cell_timed = '0;
  longint      first_take_cycle = '0;
  longint      last_take_cycle = '0;
  int          gapped_cells = '0;
  bit          cell_gapped = '0;
  int          disturb_count = '0;
  longint      last_bp_cycle = '0;
  longint      last_gap_cycle = '0;
  bit          check_frames = '0;
  int          in_stall_run = '0;
  bit          burst_opening = '0;    // the range cell is the first of a new burst
  logic [15:0] burst_before = '0;

  // SINK STATE
  int          rpt_mode = '0;
  int          rpt_mode_left = '0;
  bit          rpt_phase_high = '0;
  bit          rpt_hold_low = '0;
  bit          rep_check = '0;
  int          rep_idx = '0;
  int          reports_seen = '0;
  longint      reports_total = '0;
  pending_cell_t lat_q [$];
  int          lat_max = '0;
  int          lat_count = '0;
  int          lat_limit_check = '0;

  // DRAM CONTROLLER STATE
  int          mo_mode = '0;
  int          mo_left_phase = '0;
  bit          mo_phase_high = '0;
  int          mi_gap_pct = '0;
  int          mi_delay_max = '0;
  bit          mo_check = '0;
  bit          dram_free = '0;
  int          mo_idx = '0;
  int          mo_words_left = '0;
  logic [15:0] mo_store_tag = '0;
  logic [63:0] mo_column [$];
  logic [63:0] dram_mem [int unsigned];
  int          dram_len [int unsigned];
  logic [15:0] ans_q_tag [$];
  int          ans_q_len [$];
  bit          ans_active = '0;
  int          ans_pos = '0;
  int          ans_len = '0;
  logic [15:0] ans_tag = '0;
  int          ans_kind = '0;
  int          ans_fault_word = '0;
  bit          ans_header_last = '0;    // answer cut to its header, which carries mapin_last
  bit          header_last_next = '0;
  int          ans_delay = '0;
  int          answer_count = '0;
  int          headers_seen = '0;
  int          answers_done = '0;
  int          mo_low_min = '0;
  int          mo_low_max = '0;
  int          mo_tail_pct = '0;      // chance of holding mapout_ready before a column's last two words
  bit          mo_tail_hold = '0;
  longint      mo_tail_start = '0;
  int          mo_hold_at = '0;       // sample count from which mapout_ready is held low
  int          ans_hold = '0;         // answer withheld until the release
  int          ans_pause = '0;        // data word at which that answer stops, -1 for its header
  int          release_commits = '0;  // COMMIT writes after which both holds end
  int          mo_drop_span = '0;     // data columns that get a one-cycle drop, one offset each
  int          mo_drop_next = '0;
  longint      mo_drop_at = '0;
  int          mo_drop_pct = '0;      // chance of a one-cycle drop in any other cycle
  bit          mo_dropped = '0;
  int          mo_drops = '0;         // drops that met a map-out word

  // AHB MASTER STATE
  ahb_req_t    ahb_q [$];
  int          ahb_q_id [$];
  int          ahb_posted = '0;
  int          ahb_completed = '0;
  logic [31:0] res_rdata [RESULT_SLOTS];
  bit          res_err [RESULT_SLOTS];
  bit          res_abort [RESULT_SLOTS];
  int          res_waits [RESULT_SLOTS];
  bit          ap_busy = '0;
  ahb_req_t    ap = '0;
  int          ap_id = '0;
  int          dp_kind = '0;
  ahb_req_t    dp = '0;
  int          dp_id = '0;
  int          dp_waits = '0;
  bit          dp_err1 = '0;
  bit          dp_waits_allowed = '0;
  int          other_wait = '0;
  int          ahb_idle_pct = '0;
  int          ahb_other_pct = '0;
  bit          hreset_junk = '0;
  int          hrst_edges = '0;
  int          hrst_need = '0;
  int          hrst_need_core = '0;
  bit          hrst_seen = '0;
  longint      hreset_release_cycle = '0;
  logic        h_rst, h_sel, h_ready, h_readyout, h_resp, h_core_rst;
  logic [1:0]  h_trans = '0;
  logic [31:0] h_rdata = '0;

  // BACKGROUND TRAFFIC
  bit          bg_on = '0;
  bit          bg_running = '0;
  bit          bg_check_cells = '0;
  logic [31:0] cnt_read [10];
  logic [31:0] cnt_prev [10];
  bit          cnt_prev_valid = '0;
  int          cnt_prev_epoch = '0;
  int          stall_expect = '0;     // 0 zero, 1 nonzero, 2 not checked

  // COUNTER REGISTER MODEL
  logic [31:0] cnt_regs [10];         // as last read back, or zero after hresetn
  bit          cnt_regs_known = '0;
  int          cnt_regs_writes = '0;  // SNAPSHOT writes that cnt_regs includes
  int          snapshot_writes = '0;
  int          snapshot_state = '0;   // core state at the last SNAPSHOT write
  int          snapshot_epoch = '0;   // core reset epoch at that write
  int          snapshot_low = '0;     // reports seen by that write
  int          hreset_count = '0;
  int          snapshots_judged [4] = '{default: 0};

  // CLOCKS
  initial begin
    real hclk_phase;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = $urandom ^ text_hash(test);
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.5;
    rng = seed | 32'h1;
    core_skew = core_period / 10.0;
    // hclk runs 0.01% slow of 20 ns so that its phase against clk_core sweeps through every value.
    hclk_half = 10.001;
    hclk_phase = 1.0 + real'(seed % 997) / 100.0;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(hclk_phase);
        forever #(hclk_half) hclk = ~hclk;
      end
    join_none
  end

  // CORE CLOCK STEP
  always @(posedge clk_core) begin
    p_rst = e_rst;
    p_rpt_valid = e_rpt_valid;
    p_rpt_ready = e_rpt_ready;
    p_rpt_data = e_rpt_data;
    p_mo_valid = e_mo_valid;
    p_mo_ready = e_mo_ready;
    p_mo_data = e_mo_data;
    p_mo_last = e_mo_last;
    e_rst = rst_core_n;
    e_in_valid = in_valid;
    e_in_ready = in_ready;
    e_rpt_valid = rpt_valid;
    e_rpt_ready = rpt_ready;
    e_rpt_data = rpt_data;
    e_mo_valid = mapout_valid;
    e_mo_ready = mapout_ready;
    e_mo_data = mapout_data;
    e_mo_last = mapout_last;
    e_mi_valid = mapin_valid;
    e_mi_ready = mapin_ready;
    #(core_skew);
    core_cycle++;
    core_step();
  end

  function automatic void core_step();
    core_reset_control();
    core_monitors();
    source_step();
    sink_step();
    dram_step();
    if (e_rpt_valid || e_mo_valid || (e_mi_valid && e_mi_ready) || !e_rst || !rst_core_n ||
        headers_seen != answers_done || ans_q_tag.size() > 0 || ans_active)
      quiet = 0;
    else
      quiet++;
    if (case_active && core_cycle - last_progress > STALL_LIMIT)
      fail($sformatf("no transfer on any core port for %0d cycles: samples %0d of %0d, reports %0d of %0d, map-out %0d of %0d, requests open %0d",
                     STALL_LIMIT, samples_taken, n_samples, rep_idx, n_reports, mo_idx, n_mapout, headers_seen - answers_done));
    if (core_cycle > run_cycle_limit)
      fail("run exceeded its cycle budget");
  endfunction

  function automatic void core_reset_control();
    if (!rst_core_n || !e_rst) begin
      if (!core_rst_seen) begin
        core_rst_seen = 1'b1;
        core_reset_epoch++;
        last_core_reset_cycle = core_cycle;
        reports_seen = 0;
        lat_q.delete();
        if (restart_on_core_reset) case_restart();
      end
      if (!e_rst) core_rst_core_edges++;
      last_bp_cycle = core_cycle;
      if (!rst_core_n && core_rst_core_edges >= core_rst_need_core && core_rst_hclk_edges >= core_rst_need_hclk) begin
        rst_core_n = 1'b1;
        core_release_cycle = core_cycle;
        core_quiet_until = core_cycle + 16;
        last_progress = core_cycle;
      end
    end else begin
      core_rst_seen = 1'b0;
    end
  endfunction

  function automatic void core_monitors();
    if (trace && (e_mo_valid || e_mi_valid))
      $display("%0d links mapout %0d/%0d mapin %0d/%0d", core_cycle, e_mo_valid, e_mo_ready, e_mi_valid, e_mi_ready);
    if (core_cycle < 2) return;
    if (!e_rst) begin
      if (e_in_ready) fail("in_ready high during rst_core_n");
      if (e_mi_ready) fail("mapin_ready high during rst_core_n");
      if (e_rpt_valid) fail("rpt_valid high during rst_core_n");
      if (e_mo_valid) fail("mapout_valid high during rst_core_n");
    end else if (core_cycle <= core_quiet_until || dr17_window) begin
      if (e_in_ready) fail("in_ready high before the core holds a configuration with ENABLE");
      if (e_mi_ready) fail("mapin_ready high before the core holds a configuration with ENABLE");
      if (e_rpt_valid) fail("rpt_valid high before the core holds a configuration with ENABLE");
      if (e_mo_valid) fail("mapout_valid high before the core holds a configuration with ENABLE");
    end
    if (p_rst && e_rst) begin
      if (p_rpt_valid && !p_rpt_ready) begin
        if (!e_rpt_valid) fail("rpt_valid dropped without a handshake");
        else if (e_rpt_data != p_rpt_data) fail("rpt_data changed while rpt_valid was high and rpt_ready low");
      end
      if (p_mo_valid && !p_mo_ready) begin
        if (!e_mo_valid) fail("mapout_valid dropped without a handshake");
        else if (e_mo_data != p_mo_data || e_mo_last != p_mo_last)
          fail("mapout_data or mapout_last changed while mapout_valid was high and mapout_ready low");
      end
    end
  endfunction

  // BURST SOURCE
  function automatic void case_restart();
    src_idx = 0;
    samples_taken = 0;
    src_valid = 1'b0;
    src_delay_chosen = 1'b0;
    src_fresh = 1'b1;
    prev_key_valid = 1'b0;
    grid_valid = 1'b0;
    first_take_cycle = -1;
    last_take_cycle = -1;
    gapped_cells = 0;
    cell_gapped = 1'b0;
    rep_idx = 0;
    mo_idx = 0;
    lat_q.delete();
    dram_mem.delete();
    dram_len.delete();
    answer_count = 0;
    dram_link_reset();
    last_progress = core_cycle;
  endfunction

  function automatic bit inside_cell();
    return src_idx > 0 && src_idx < n_samples && !s_start[src_idx] && samples_taken > 0;
  endfunction

  // The block may take the first samples of a range cell before its frame starts, so the
  // frame shows at the port by its last sample. Frames follow each other every 16 cycles, and
  // a cell starts at the first frame boundary at or after its first sample is offered.
  function automatic void take_sample();
    logic [28:0] key;
    longint expected;
    key = sample_key(src_idx);
    if (s_start[src_idx]) begin
      cell_timed = !src_fresh && prev_key_valid && prev_key[28:13] == key[28:13];
      burst_opening = !src_fresh && prev_key_valid && prev_key[28:13] != key[28:13];
      burst_before = prev_key[28:13];
      cell_offer_cycle = start_offer_cycle;
      cell_gapped = 1'b0;
      src_fresh = 1'b0;
    end
    if (s_full[src_idx]) begin
      if (cell_timed && check_frames && grid_valid && grid_disturb == disturb_count && core_cycle - last_bp_cycle > 64) begin
        expected = grid_start;
        while (expected < cell_offer_cycle) expected += 16;
        if (core_cycle - 15 != expected)
          fail($sformatf("range cell ending at sample %0d ran its frame from cycle %0d, expected %0d (first sample offered at %0d, frames from %0d)",
                         src_idx, core_cycle - 15, expected, cell_offer_cycle, grid_start));
      end
      // The frame ran from 15 cycles ago at the latest, and a new burst's frame must wait
      // until the idle set's map-out column has left.
      if (burst_opening && mo_words_left > 0 && mo_store_tag != burst_before)
        fail($sformatf("burst %h started its first range cell with %0d words of the column of burst %h still to leave on map-out",
                       key[28:13], mo_words_left, mo_store_tag));
      grid_start = core_cycle + 1;
      grid_disturb = disturb_count;
      grid_valid = 1'b1;
      lat_q.push_back('{key: key, cycle: core_cycle});
    end
    if (first_take_cycle < 0) first_take_cycle = core_cycle;
    last_take_cycle = core_cycle;
    prev_key = key;
    prev_key_valid = 1'b1;
    if (trace) $display("%0d sample %0d %h", core_cycle, src_idx, key);
    src_idx++;
    samples_taken = src_idx;
    src_valid = 1'b0;
    src_delay_chosen = 1'b0;
    last_progress = core_cycle;
    if (src_wrap && src_idx == n_samples) begin
      src_idx = 0;
      samples_taken = 0;
    end
  endfunction

  function automatic void note_gap_cycle();
    if (!inside_cell()) return;
    last_gap_cycle = core_cycle;
    disturb_count++;
    if (!cell_gapped) begin
      cell_gapped = 1'b1;
      gapped_cells++;
    end
  endfunction

  function automatic void source_step();
    bit handshake;
    handshake = e_in_valid && e_in_ready && e_rst;
    in_stall_run = (e_in_valid && !e_in_ready && e_rst) ? in_stall_run + 1 : 0;
    if (handshake) begin
      take_sample();
    end

    if (!src_valid) begin
      if (src_on && src_idx < src_limit && src_idx < n_samples) begin
        if (!src_delay_chosen) begin
          src_delay_chosen = 1'b1;
          src_delay = 0;
          if (s_start[src_idx]) begin
            if (s_idle[src_idx] && chance(src_idle_pct)) src_delay = urange(1, src_idle_max);
          end else if (chance(src_gap_pct)) begin
            src_delay = urange(1, src_gap_max);
          end
        end
        if (src_delay > 0) begin
          src_delay--;
          note_gap_cycle();
        end else begin
          src_valid = 1'b1;
          if (s_start[src_idx]) start_offer_cycle = core_cycle + 1;
        end
      end else begin
        note_gap_cycle();
      end
    end

    in_valid = src_valid;
    if (src_valid) begin
      in_data = samples[src_idx][63:0];
      in_cell = samples[src_idx][76:64];
      in_burst = samples[src_idx][95:80];
    end else begin
      in_data = rand64();
      if (!inside_cell()) begin
        in_cell = 13'(urand());
        in_burst = 16'(urand());
      end
    end
  endfunction

  // REPORT SINK
  function automatic void take_report(logic [63:0] word);
    pending_cell_t entry;
    int latency;
    if (trace) $display("%0d report %0d %h", core_cycle, rep_idx, word);
    reports_seen++;
    reports_total++;
    last_progress = core_cycle;
    if (!rep_check) return;
    if (rep_idx >= n_reports)
      fail($sformatf("report %0d (%h) is beyond the %0d expected", rep_idx, word, n_reports));
    else if (word != reports[rep_idx][63:0])
      fail($sformatf("report %0d is %h, expected %h", rep_idx, word, reports[rep_idx][63:0]));
    if (r_last[rep_idx]) begin
      while (lat_q.size() > 0 && lat_q[0].key != report_key(word)) void'(lat_q.pop_front());
      if (lat_q.size() > 0) begin
        entry = lat_q.pop_front();
        latency = int'(core_cycle - entry.cycle);
        if (last_bp_cycle < entry.cycle - 48 && last_gap_cycle < entry.cycle - 48 && last_core_reset_cycle < entry.cycle) begin
          lat_count++;
          if (latency > lat_max) lat_max = latency;
          if (lat_limit_check && latency > LATENCY_LIMIT)
            fail($sformatf("range cell %h: %0d cycles from its last sample to its last report, limit %0d",
                           entry.key, latency, LATENCY_LIMIT));
        end
      end
    end
    rep_idx++;
  endfunction

  function automatic void sink_step();
    bit ready;
    if (e_rpt_valid && e_rpt_ready && e_rst) take_report(e_rpt_data);
    case (rpt_mode)
      READY_HIGH: ready = 1'b1;
      default: begin
        if (rpt_mode_left == 0) begin
          rpt_phase_high = !rpt_phase_high;
          if (rpt_mode == READY_MIXED && chance(50))
            rpt_mode_left = rpt_phase_high ? urange(1, 4) : urange(1, 3);
          else
            rpt_mode_left = rpt_phase_high ? urange(1, 60) : urange(1, 300);
        end
        rpt_mode_left--;
        ready = rpt_phase_high;
      end
    endcase
    if (rpt_hold_low) ready = 1'b0;
    if (!ready) begin
      last_bp_cycle = core_cycle;
      disturb_count++;
    end
    rpt_ready = ready;
  endfunction

  // DRAM CONTROLLER MODEL
  function automatic void dram_link_reset();
    ans_q_tag.delete();
    ans_q_len.delete();
    ans_active = 1'b0;
    headers_seen = 0;
    answers_done = 0;
    header_last_next = 1'b0;
    mo_words_left = 0;
    mo_column.delete();
    mo_tail_hold = 1'b0;
    mapin_valid = 1'b0;
    mapin_last = 1'b0;
  endfunction

  function automatic int column_words(logic [15:0] tag);
    logic [15:0] offset;
    if (dram_len.exists(int'(tag))) return dram_len[int'(tag)];
    offset = tag - init_tag;
    if (int'(offset) < init_columns) return 4 * init_len;
    return 0;
  endfunction

  function automatic logic [63:0] dram_word(logic [15:0] tag, int word);
    logic [15:0] offset;
    if (word >= column_words(tag)) begin
      if (!dram_free) fail($sformatf("map-in request for word %0d of tag %h, which the DRAM does not hold", word, tag));
      return rand64();
    end
    if (dram_mem.exists({tag, 16'(word)})) return dram_mem[{tag, 16'(word)}];
    offset = tag - init_tag;
    return mapinit[int'(offset) * 4 * init_len + word][63:0];
  endfunction

  function automatic void take_mapout(logic [63:0] word, logic last);
    int length;
    last_progress = core_cycle;
    if (trace) $display("%0d mapout %0d %h %0d", core_cycle, mo_idx, word, last);
    if (mo_check) begin
      if (mo_idx >= n_mapout)
        fail($sformatf("map-out word %0d (%h, last %0d) is beyond the %0d expected", mo_idx, word, last, n_mapout));
      else if ({last, word} != mapout[mo_idx][64:0])
        fail($sformatf("map-out word %0d is %h last %0d, expected %h last %0d",
                       mo_idx, word, last, mapout[mo_idx][63:0], mapout[mo_idx][64]));
    end
    mo_idx++;
    if (mo_words_left == 0) begin
      length = int'(word[47:40]) + 1;
      if (word[39:33] != 7'h0 || word[63:48] != 16'h0) fail($sformatf("map-out header %h has nonzero reserved bits", word));
      if (word[32] == last) fail($sformatf("map-out header %h: mapout_last %0d does not match the data flag", word, last));
      ans_q_tag.push_back(word[15:0]);
      ans_q_len.push_back(length);
      headers_seen++;
      if (word[32] && mo_drop_next < mo_drop_span) begin
        mo_drop_at = core_cycle + 1 + mo_drop_next;
        mo_drop_next++;
      end
      if (word[32]) begin
        mo_words_left = 4 * length;
        mo_store_tag = word[31:16];
        mo_column.delete();
      end
    end else begin
      mo_column.push_back(word);
      mo_words_left--;
      if (mo_tail_pct > 0 && mo_words_left == 2 && chance(mo_tail_pct)) begin
        mo_tail_hold = 1'b1;
        mo_tail_start = core_cycle;
      end
      if ((mo_words_left == 0) != last) fail("mapout_last is not on the last data word of the column");
      if (mo_words_left == 0) begin
        if (column_words(mo_store_tag) < mo_column.size()) dram_len[int'(mo_store_tag)] = mo_column.size();
        foreach (mo_column[j]) dram_mem[{mo_store_tag, 16'(j)}] = mo_column[j];
      end
    end
  endfunction

  function automatic void start_answer();
    ans_tag = ans_q_tag.pop_front();
    ans_len = ans_q_len.pop_front();
    ans_active = 1'b1;
    ans_pos = -1;
    ans_kind = 0;
    ans_fault_word = 0;
    for (int i = 0; i < n_faults; i++) begin
      if (int'(faults[i][23:12]) == answer_count) begin
        ans_kind = int'(faults[i][31:24]);
        ans_fault_word = int'(faults[i][11:0]);
      end
    end
    ans_header_last = header_last_next;
    header_last_next = (ans_kind == 5);
    answer_count++;
    ans_delay = urange(0, mi_delay_max);
  endfunction

  function automatic void present_mapin();
    logic [15:0] tag;
    mapin_valid = 1'b1;
    if (ans_pos < 0) begin
      tag = (ans_kind == 2) ? ans_tag + 16'h0100 : ans_tag;
      mapin_data = (rand64() & 64'hFFFF_FFFF_FFFF_0000) | 64'(tag);
      mapin_last = ans_header_last;
    end else if (ans_pos < 4 * ans_len) begin
      mapin_data = dram_word(ans_tag, ans_pos);
      case (ans_kind)
        1: mapin_last = (ans_pos == ans_fault_word);
        3, 4, 5: mapin_last = 1'b0;
        default: mapin_last = (ans_pos == 4 * ans_len - 1);
      endcase
    end else begin
      mapin_data = 64'h0;
      mapin_last = 1'b1;
    end
  endfunction

  function automatic void dram_step();
    bit ready;
    if (!rst_core_n || !e_rst) begin
      dram_link_reset();
      if (mapin_junk_in_reset && !rst_core_n) begin
        mapin_valid = 1'b1;
        mapin_data = rand64();
        mapin_last = chance(50);
      end
      mapout_ready = chance(50);
      return;
    end
    if (e_mi_ready && headers_seen == answers_done)
      fail("mapin_ready high while no map-in request is outstanding");
    if (e_mo_valid && e_mo_ready) take_mapout(e_mo_data, e_mo_last);
    if (e_mi_valid && e_mi_ready) begin
      last_progress = core_cycle;
      if (trace) $display("%0d mapin %h %0d", core_cycle, mapin_data, mapin_last);
      if (mapin_last || ((ans_kind == 4 || ans_kind == 5) && ans_pos == 4 * ans_len - 1)) begin
        ans_active = 1'b0;
        answers_done++;
      end else begin
        ans_pos++;
      end
      mapin_valid = 1'b0;
    end

    if (!mapin_valid) begin
      if (!ans_active && ans_q_tag.size() > 0 && !(release_commits > 0 && answer_count == ans_hold && ans_pause < 0))
        start_answer();
      if (ans_active) begin
        if (ans_delay > 0) ans_delay--;
        else if (!(release_commits > 0 && answer_count - 1 == ans_hold && ans_pos == ans_pause) && !chance(mi_gap_pct))
          present_mapin();
      end
      if (!mapin_valid) begin
        mapin_data = rand64();
        mapin_last = chance(50);
      end
    end

    case (mo_mode)
      READY_HIGH: ready = 1'b1;
      READY_RANDOM: ready = chance(50);
      READY_DROP: begin
        ready = !(core_cycle + 1 == mo_drop_at || (!mo_dropped && chance(mo_drop_pct)));
        mo_dropped = !ready;
        if (!ready && mapout_valid) mo_drops++;
      end
      default: begin
        if (mo_left_phase == 0) begin
          mo_phase_high = !mo_phase_high;
          mo_left_phase = mo_phase_high ? urange(1, 40) : urange(mo_low_min, mo_low_max);
        end
        mo_left_phase--;
        ready = mo_phase_high;
      end
    endcase
    if (release_commits > 0 && samples_taken >= mo_hold_at) ready = 1'b0;

    // column tail held until the input waits, the samples run out or a time limit
    if (mo_tail_hold && (in_stall_run >= 40 || samples_taken == n_samples || core_cycle - mo_tail_start > 4000))
      mo_tail_hold = 1'b0;
    if (mo_tail_hold) ready = 1'b0;
    mapout_ready = ready;
  endfunction

  // HCLK STEP
  always @(posedge hclk) begin
    h_rst = hresetn;
    h_core_rst = rst_core_n;
    h_sel = ahb_hsel;
    h_trans = ahb_htrans;
    h_ready = ahb_hready;
    h_readyout = ahb_hreadyout;
    h_resp = ahb_hresp;
    h_rdata = ahb_hrdata;
    #1;
    hclk_cycle++;
    hclk_step();
  end

  function automatic void hclk_step();
    if (!h_core_rst && !rst_core_n) core_rst_hclk_edges++;
    if (!hresetn) begin
      if (!h_rst) hrst_edges++;
      if (!hrst_seen) begin
        hrst_seen = 1'b1;
        hreset_count++;
        for (int i = 0; i < 10; i++) cnt_regs[i] = 32'h0;
        cnt_regs_known = 1'b1;
        cnt_regs_writes = snapshot_writes;
        register_model_reset();
        ahb_abort();
      end
      if (hrst_edges >= hrst_need && (hrst_need_core == 0 || core_rst_core_edges >= hrst_need_core || rst_core_n)) begin
        hresetn = 1'b1;
        hrst_seen = 1'b0;
        hreset_release_cycle = hclk_cycle;
      end
    end
    ahb_step();
  endfunction

  function automatic void ahb_abort();
    if (dp_kind != DP_NONE && dp_id >= 0) begin
      res_abort[dp_id % RESULT_SLOTS] = 1'b1;
      ahb_completed++;
    end
    if (ap_busy && ap_id >= 0) begin
      res_abort[ap_id % RESULT_SLOTS] = 1'b1;
      ahb_completed++;
    end
    dp_kind = DP_NONE;
    ap_busy = 1'b0;
  endfunction

  function automatic void ahb_complete_plain();
    if (dp_id < 0) return;
    res_abort[dp_id % RESULT_SLOTS] = 1'b0;
    res_err[dp_id % RESULT_SLOTS] = 1'b0;
    res_waits[dp_id % RESULT_SLOTS] = 0;
    ahb_completed++;
  endfunction

  function automatic void ahb_complete();
    bit error;
    logic [1:0] expected;
    logic [31:0] value;
    int slot;
    error = h_resp;
    expected = (dp.size != 3'd2) ? RESP_ERROR : dp.resp;
    if (expected == RESP_OKAY && error)
      fail($sformatf("ERROR response to a %s of %h", dp.write ? "write" : "read", dp.addr));
    if (expected == RESP_ERROR && !error)
      fail($sformatf("OKAY response to a %s of %h with size %0d, expected ERROR", dp.write ? "write" : "read", dp.addr, dp.size));
    if (dp_waits > 0 && !dp_waits_allowed)
      fail($sformatf("%0d wait states on a %s of %h", dp_waits, dp.write ? "write" : "read", dp.addr));
    if (!error && dp.write) begin
      if (is_config(dp.addr)) working[dp.addr[7:2]] = dp.wdata & field_mask(dp.addr);
      if (dp.addr == A_COMMIT && dp.wdata[0] && dr17_arm) dr17_window = 1'b0;
      if (dp.addr == A_COMMIT && dp.wdata[0] && release_commits > 0 && phase_idx == hook_hold_phase) release_commits--;
      if (dp.addr == A_SNAPSHOT && dp.wdata[0]) begin
        snapshot_writes++;
        snapshot_epoch = core_reset_epoch;
        snapshot_low = reports_seen;
        if (hclk_cycle - hreset_release_cycle <= 10) snapshot_state = SNAP_UNJUDGED;
        else if (!h_core_rst) snapshot_state = SNAP_IN_RESET;
        else if (core_settled()) snapshot_state = SNAP_SETTLED;
        else snapshot_state = SNAP_WAKING;
      end
    end
    if (!error && !dp.write) begin
      if (known_read(dp.addr, value) && !dp.quiet && h_rdata != value)
        fail($sformatf("read of %h returned %h, expected %h", dp.addr, h_rdata, value));
      if (dp.addr == A_STATUS && h_rdata[31:4] != 28'h0)
        fail($sformatf("STATUS reads %h, unused bits set", h_rdata));
    end
    if (dp_id >= 0) begin
      slot = dp_id % RESULT_SLOTS;
      res_rdata[slot] = h_rdata;
      res_err[slot] = error;
      res_abort[slot] = 1'b0;
      res_waits[slot] = dp_waits;
      ahb_completed++;
    end
  endfunction

  function automatic ahb_req_t filler_transfer();
    ahb_req_t filler;
    filler.addr = 12'(urange(0, 1023) * 4);
    filler.wdata = urand();
    filler.resp = RESP_ANY;
    filler.quiet = 1'b1;
    filler.write = chance(50);
    if (chance(ahb_other_pct)) begin
      filler.size = 3'd2;
      filler.trans = TRANS_NONSEQ;
      filler.sel = 1'b0;
    end else begin
      filler.size = 3'(urange(0, 3));
      filler.trans = chance(50) ? TRANS_IDLE : TRANS_BUSY;
      filler.sel = chance(50);
    end
    return filler;
  endfunction

  function automatic void ahb_step();
    bit taken;
    taken = 1'b0;

    if (!hresetn) begin
      ahb_abort();
      other_phase = 1'b0;
      other_ready = 1'b1;
      ahb_hsel = hreset_junk;
      ahb_htrans = hreset_junk ? TRANS_NONSEQ : TRANS_IDLE;
      ahb_hwrite = chance(80);
      ahb_hsize = 3'd2;
      ahb_haddr = chance(30) ? A_COMMIT : (chance(30) ? A_SNAPSHOT : 12'(urange(0, 63) * 4));
      ahb_hwdata = chance(50) ? 32'h3 : urand();
      return;
    end

    if (!h_rst) begin
      if ((!h_readyout || h_resp) && hclk_cycle > 1) fail("ahb_hreadyout low or ahb_hresp high during hresetn");
    end else begin
      // data phase ending at this edge
      case (dp_kind)
        DP_OURS: begin
          if (h_resp && !h_readyout) begin
            if (dp_err1) fail("first ERROR cycle repeated");
            dp_err1 = 1'b1;
          end else if (h_resp && h_readyout) begin
            if (!dp_err1) fail("ERROR response without its first cycle (ahb_hreadyout low)");
          end else if (!h_resp && h_readyout) begin
            if (dp_err1) fail("ERROR response without its second cycle");
          end else begin
            if (dp_err1) fail("wait state inside an ERROR response");
            dp_waits++;
          end
          if (h_ready) begin
            ahb_complete();
            dp_kind = DP_NONE;
          end
        end
        DP_IDLE: begin
          if (!h_readyout || h_resp) fail("IDLE or BUSY transfer did not get a zero-wait OKAY response");
          ahb_complete_plain();
          dp_kind = DP_NONE;
        end
        DP_OTHER: begin
          if (!h_readyout || h_resp) fail("ahb_hreadyout low or ahb_hresp high during another slave's data phase");
          if (h_ready) begin
            ahb_complete_plain();
            dp_kind = DP_NONE;
          end
        end
        default: begin
          if (!h_readyout || h_resp) fail("ahb_hreadyout low or ahb_hresp high with no transfer of this slave in its data phase");
        end
      endcase

      // address phase taken at this edge
      taken = h_ready;
      if (taken) begin
        if (h_sel && h_trans[1]) dp_kind = DP_OURS;
        else if (h_sel) dp_kind = DP_IDLE;
        else if (h_trans[1]) dp_kind = DP_OTHER;
        else dp_kind = DP_NONE;
        dp = ap;
        dp_id = ap_busy ? ap_id : -1;
        if (dp_kind == DP_NONE && dp_id >= 0) ahb_complete_plain();
        dp_waits = 0;
        dp_err1 = 1'b0;
        dp_waits_allowed = (hclk_cycle - hreset_release_cycle) <= RESET_WAITS;
        if (dp_kind == DP_OTHER) other_wait = urange(0, 3);
        ap_busy = 1'b0;
      end
    end

    // other slave's wait states
    if (dp_kind == DP_OTHER) begin
      other_phase = 1'b1;
      other_ready = (other_wait == 0);
      if (other_wait > 0) other_wait--;
    end else begin
      other_phase = 1'b0;
      other_ready = 1'b1;
    end

    // next address phase
    if (!ap_busy) begin
      if (ahb_q.size() > 0 && !chance(ahb_idle_pct)) begin
        ap = ahb_q.pop_front();
        ap_id = ahb_q_id.pop_front();
      end else begin
        ap = filler_transfer();
        ap_id = -1;
      end
      ap_busy = 1'b1;
      ahb_hsel = ap.sel;
      ahb_htrans = ap.trans;
      ahb_haddr = ap.addr;
      ahb_hwrite = ap.write;
      ahb_hsize = ap.size;
    end
    ahb_hwdata = (dp_kind != DP_NONE && dp.write) ? dp.wdata : urand();
  endfunction

  // AHB TRANSFERS
  task automatic ahb_post(input logic [11:0] addr, input logic [31:0] wdata, input bit write,
                          input logic [2:0] size, input logic [1:0] trans, input bit sel,
                          input logic [1:0] resp, output int id);
    ahb_req_t r;
    r.addr = addr;
    r.wdata = wdata;
    r.size = size;
    r.trans = trans;
    r.write = write;
    r.sel = sel;
    r.resp = resp;
    r.quiet = 1'b0;
    id = ahb_posted;
    ahb_posted++;
    ahb_q.push_back(r);
    ahb_q_id.push_back(id);
  endtask

  task automatic ahb_wait(input int id, output logic [31:0] rdata, output bit error, output bit aborted);
    longint start;
    start = hclk_cycle;
    while (ahb_completed <= id) begin
      @(posedge hclk);
      #2;
      if (hclk_cycle - start > 200000) fail($sformatf("AHB transfer %0d never completed", id));
    end
    rdata = res_rdata[id % RESULT_SLOTS];
    error = res_err[id % RESULT_SLOTS];
    aborted = res_abort[id % RESULT_SLOTS];
  endtask

  task automatic ahb_access(input logic [11:0] addr, input logic [31:0] wdata, input bit write,
                            input logic [2:0] size, input logic [1:0] resp,
                            output logic [31:0] rdata, output bit error);
    int id;
    bit aborted;
    ahb_post(addr, wdata, write, size, TRANS_NONSEQ, 1'b1, resp, id);
    ahb_wait(id, rdata, error, aborted);
    if (aborted) fail($sformatf("AHB %s of %h abandoned by hresetn", write ? "write" : "read", addr));
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_access(addr, data, 1'b1, 3'd2, RESP_OKAY, rdata, error);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(addr, 32'h0, 1'b0, 3'd2, RESP_OKAY, data, error);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(A_STATUS, status);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(posedge hclk);
    #2;
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
    #(core_skew * 2.0);
  endtask

  function automatic bit core_settled();
    return rst_core_n && hresetn && core_cycle - core_release_cycle > 40 && hclk_cycle - hreset_release_cycle > 10;
  endfunction

  task automatic wait_status_clear(int index, string what);
    logic [31:0] status;
    longint start;
    start = hclk_cycle;
    forever begin
      read_status(status);
      if (!status[index]) break;
      if (hclk_cycle - start > 100000) fail($sformatf("%s stayed set for 100000 hclk cycles", what));
      hclk_wait(urange(1, 8));
    end
  endtask

  task automatic wait_status_set(int index, string what, int limit);
    logic [31:0] status;
    longint start;
    start = hclk_cycle;
    forever begin
      read_status(status);
      if (status[index]) break;
      if (hclk_cycle - start > limit) fail($sformatf("%s stayed low for %0d hclk cycles", what, limit));
      hclk_wait(urange(1, 8));
    end
  endtask

  // After a COMMIT the transfer of 54 words cannot be over within two hclk cycles.
  task automatic commit_and_wait(logic [31:0] value);
    logic [31:0] status;
    longint start;
    ahb_write(A_COMMIT, value);
    start = hclk_cycle;
    if (!value[0]) return;
    if (core_settled()) begin
      hclk_wait(1);
      read_status(status);
      if (!status[ST_COMMIT_BUSY]) fail("STATUS.COMMIT_BUSY not set after a COMMIT");
    end
    wait_status_clear(ST_COMMIT_BUSY, "STATUS.COMMIT_BUSY");
    if (trace) $display("configuration transfer over after %0d hclk cycles", hclk_cycle - start);
    if (core_settled()) wait_status_set(ST_CORE_CONFIGURED, "STATUS.CORE_CONFIGURED after a configuration transfer", 12);
  endtask

  // COUNTERS
  task automatic take_snapshot(bit check_bounds);
    int low;
    int high;
    int epoch;
    int writes;
    int hresets;
    int state;
    int write_epoch;
    int write_low;
    bit previous_known;
    bit unchanged;
    logic [31:0] previous [10];
    epoch = core_reset_epoch;
    low = reports_seen;
    writes = snapshot_writes;
    hresets = hreset_count;
    previous_known = cnt_regs_known && cnt_regs_writes == writes;
    previous = cnt_regs;
    ahb_write(A_SNAPSHOT, 32'h1);
    state = snapshot_state;
    write_epoch = snapshot_epoch;
    write_low = snapshot_low;
    wait_status_clear(ST_SNAPSHOT_BUSY, "STATUS.SNAPSHOT_BUSY");
    high = reports_seen;
    for (int i = 0; i < 10; i++) ahb_read(A_CNT + 12'(4 * i), cnt_read[i]);

    // The counter registers are known again only if no other SNAPSHOT or hresetn came between.
    if (snapshot_writes == writes + 1 && hreset_count == hresets) begin
      cnt_regs = cnt_read;
      cnt_regs_known = 1'b1;
      cnt_regs_writes = snapshot_writes;
    end else begin
      cnt_regs_known = 1'b0;
    end
    unchanged = 1'b1;
    for (int i = 0; i < 10; i++)
      if (cnt_read[i] != previous[i]) unchanged = 1'b0;

    if (!check_bounds || snapshot_writes != writes + 1 || hreset_count != hresets) begin
      cnt_prev_valid = 1'b0;
      return;
    end

    // written in core reset
    // CORE_ACTIVE is low, or the handshake is abandoned when it falls, so nothing is loaded.
    if (state == SNAP_IN_RESET) begin
      cnt_prev_valid = 1'b0;
      if (!previous_known) return;
      snapshots_judged[state]++;
      for (int i = 0; i < 10; i++)
        if (cnt_read[i] != previous[i])
          fail($sformatf("SNAPSHOT written while rst_core_n was low changed counter %0d from %0d to %0d", i, previous[i], cnt_read[i]));
      return;
    end

    // written just after the core reset
    // CORE_ACTIVE may still be low, so either the old registers or a fresh snapshot is right.
    if (state == SNAP_WAKING) begin
      cnt_prev_valid = 1'b0;
      if (!previous_known || write_epoch != core_reset_epoch) return;
      snapshots_judged[state]++;
      if (!unchanged && (int'(cnt_read[CNT_REPORTS]) < write_low || int'(cnt_read[CNT_REPORTS]) > high))
        fail($sformatf("snapshot after rst_core_n: CNT_REPORTS %0d is neither the old %0d nor inside the %0d to %0d reports seen around it",
                       cnt_read[CNT_REPORTS], previous[CNT_REPORTS], write_low, high));
      return;
    end

    if (state != SNAP_SETTLED || epoch != core_reset_epoch || !core_settled()) begin
      cnt_prev_valid = 1'b0;
      return;
    end
    snapshots_judged[state]++;
    if (int'(cnt_read[CNT_REPORTS]) < low || int'(cnt_read[CNT_REPORTS]) > high)
      fail($sformatf("snapshot CNT_REPORTS %0d outside the %0d to %0d reports seen around it", cnt_read[CNT_REPORTS], low, high));
    if (stall_expect == 0 && cnt_read[CNT_RPT_STALL] != 0)
      fail($sformatf("CNT_RPT_STALL %0d without report backpressure", cnt_read[CNT_RPT_STALL]));
    if (cnt_prev_valid && cnt_prev_epoch == epoch)
      for (int i = 0; i < 10; i++)
        if (cnt_read[i] < cnt_prev[i]) fail($sformatf("counter %0d fell from %0d to %0d", i, cnt_prev[i], cnt_read[i]));
    if (rep_check && case_active)
      for (int i = 0; i < 9; i++)
        if (int'(cnt_read[i]) > int'(counts[8 + i][31:0]) + (i == CNT_GAPS ? gapped_cells : 0))
          fail($sformatf("snapshot counter %0d is %0d, beyond its final %0d", i, cnt_read[i], counts[8 + i][31:0]));
    if (bg_check_cells && int'(cnt_read[CNT_CELLS]) * 16 > samples_taken)
      fail($sformatf("snapshot CNT_CELLS %0d with only %0d samples taken", cnt_read[CNT_CELLS], samples_taken));
    cnt_prev = cnt_read;
    cnt_prev_valid = 1'b1;
    cnt_prev_epoch = epoch;
  endtask

  task automatic check_final_counters();
    int expected;
    take_snapshot(1'b1);
    $display("counters: cells %0d reports %0d gaps %0d frame %0d dropped %0d tag %0d mapin_frame %0d bursts %0d jump %0d stall %0d",
             cnt_read[0], cnt_read[1], cnt_read[2], cnt_read[3], cnt_read[4], cnt_read[5], cnt_read[6],
             cnt_read[7], cnt_read[8], cnt_read[9]);
    for (int i = 0; i < 9; i++) begin
      expected = int'(counts[8 + i][31:0]) + (i == CNT_GAPS ? gapped_cells : 0);
      if (int'(cnt_read[i]) != expected)
        fail($sformatf("case %s: counter %0d reads %0d, expected %0d", case_name, i, cnt_read[i], expected));
    end
    if (stall_expect == 0 && cnt_read[CNT_RPT_STALL] != 0)
      fail($sformatf("CNT_RPT_STALL %0d without report backpressure", cnt_read[CNT_RPT_STALL]));
    if (stall_expect == 1 && cnt_read[CNT_RPT_STALL] == 0)
      fail("CNT_RPT_STALL is 0 after report backpressure");
  endtask

  task automatic background_traffic();
    logic [31:0] value;
    bg_running = 1'b1;
    while (bg_on) begin
      hclk_wait(urange(10, 120));
      if (!bg_on) break;
      case (urange(0, 3))
        0, 1: take_snapshot(1'b1);
        2: begin
          read_status(value);
          if (core_settled() && !value[ST_CORE_ACTIVE]) fail("STATUS.CORE_ACTIVE low while the core runs");
        end
        default: ahb_read(12'(urange(0, 63) * 4), value);
      endcase
    end
    bg_running = 1'b0;
  endtask

  task automatic stop_background();
    bg_on = 1'b0;
    while (bg_running) hclk_wait(1);
  endtask

  // RESETS
  task automatic assert_core_reset();
    core_rst_core_edges = 0;
    core_rst_hclk_edges = 0;
    core_rst_need_core = 8;
    core_rst_need_hclk = 3;
    rst_core_n = 1'b0;
  endtask

  task automatic assert_hreset();
    hrst_edges = 0;
    hrst_need = 4;
    hrst_need_core = 0;
    hresetn = 1'b0;
  endtask

  task automatic assert_both_resets();
    core_rst_core_edges = 0;
    core_rst_hclk_edges = 0;
    core_rst_need_core = 8;
    core_rst_need_hclk = 4;
    hrst_edges = 0;
    hrst_need = 4;
    hrst_need_core = 8;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
  endtask

  task automatic wait_resets_released();
    while (!rst_core_n || !hresetn) begin
      @(posedge hclk);
      #2;
    end
  endtask

  task automatic power_on();
    assert_both_resets();
    wait_resets_released();
    hclk_wait(2);
  endtask

  // CASE RUNNER

  function automatic int next_phase(int from);
    for (int i = from; i < n_config; i++)
      if (config_addr(i) == A_PHASE) return i;
    return n_config;
  endfunction

  function automatic void set_limit_from(int entry);
    src_limit = (entry < n_config) ? int'(config_data(entry)) : n_samples;
  endfunction

  function automatic void default_modes();
    src_gap_pct = 0;
    src_gap_max = 1;
    src_idle_pct = 0;
    src_idle_max = 1;
    src_wrap = 1'b0;
    rpt_mode = READY_HIGH;
    rpt_hold_low = 1'b0;
    mo_mode = READY_HIGH;
    mi_gap_pct = 0;
    mi_delay_max = 0;
    check_frames = 1'b1;
    lat_limit_check = 1;
    rep_check = 1'b1;
    mo_check = 1'b1;
    dram_free = 1'b0;
    stall_expect = 0;
    bg_check_cells = 1'b0;
    mo_hold_at = 1 << 30;
    mo_low_min = 100;
    mo_low_max = 1500;
    mo_tail_pct = 0;
    mo_drop_span = 0;
    mo_drop_next = 0;
    mo_drop_at = -1;
    mo_drop_pct = 0;
    mo_dropped = 1'b0;
    ans_hold = -1;
    ans_pause = -1;
    release_commits = 0;
    hook_hold_phase = -1;
  endfunction


  task automatic config_writes(int from, int phase, output int next);
    int i;
    i = from;
    while (i < n_config && config_addr(i) != A_PHASE) begin
      if (config_addr(i) == A_COMMIT && config_data(i)[0]) begin
        if (phase >= 0 && phase == hook_busy_phase) busy_commit_test(config_data(i));
        else commit_and_wait(config_data(i));
      end else begin
        ahb_write(config_addr(i), config_data(i));
      end
      i++;
    end
    next = i;
  endtask

  // A second COMMIT inside the transfer must be refused, and working-copy writes must not reach the core.
  task automatic busy_commit_test(logic [31:0] value);
    int first;
    int second;
    logic [31:0] rdata;
    logic [31:0] saved [64];
    bit error;
    bit aborted;
    ahb_post(A_COMMIT, value, 1'b1, 3'd2, TRANS_NONSEQ, 1'b1, RESP_OKAY, first);
    ahb_post(A_COMMIT, 32'h3, 1'b1, 3'd2, TRANS_NONSEQ, 1'b1, RESP_ERROR, second);
    ahb_wait(second, rdata, error, aborted);
    saved = working;
    for (int w = 0; w < 64; w++)
      if (is_config(12'(w * 4))) ahb_write(12'(w * 4), ~saved[w]);
    read_status(rdata);
    if (!rdata[ST_COMMIT_BUSY]) fail("configuration transfer ended before the working-copy writes; the test proves nothing");
    for (int w = 0; w < 64; w++)
      if (is_config(12'(w * 4))) ahb_read(12'(w * 4), rdata);
    wait_status_clear(ST_COMMIT_BUSY, "STATUS.COMMIT_BUSY");
    for (int w = 0; w < 64; w++)
      if (is_config(12'(w * 4))) ahb_write(12'(w * 4), saved[w]);
    $display("COMMIT during a transfer refused; working-copy writes during the transfer held back");
  endtask

  task automatic wait_samples(int count);
    while (samples_taken < count) @(posedge clk_core);
  endtask

  task automatic wait_idle();
    while (quiet < QUIET_CYCLES) @(posedge clk_core);
  endtask

  task automatic case_start(string name);
    int next;
    if (name != case_name) load_case(name);
    case_restart();
    reports_seen = 0;
    cnt_prev_valid = 1'b0;
    lat_max = 0;
    lat_count = 0;
    src_limit = 0;
    src_on = 1'b1;
    case_active = 1'b1;
    phase_idx = next_phase(0);
    if (phase_idx != 0) fail($sformatf("case %s does not begin with a phase directive", name));
    while (phase_idx < n_config && config_data(phase_idx) == 0) begin
      wait_idle();
      config_writes(phase_idx + 1, phase_idx, next);
      phase_idx = next;
    end
    set_limit_from(phase_idx);
    src_fresh = 1'b1;
    last_progress = core_cycle;
  endtask

  // Reports still to come from the last range cell before the new burst of a held phase.
  function automatic int old_reports_left(int at);
    int left;
    left = 0;
    for (int i = rep_idx; i < n_reports; i++)
      if (report_key(reports[i][63:0]) == sample_key(at - 17)) left++;
    return left;
  endfunction

  // A held phase ends the first range cell of a new burst. Its third sample is taken after
  // the frame boundary of the set swap, and rpt_ready is held low from then until the
  // writes are done. The report buffer and the port register hold five reports, so with six
  // or more still to come the old burst's last range cell has not passed detect, its update
  // is not written and the old column's map-out has not started.
  task automatic hold_old_burst(int at);
    longint start;
    wait_samples(at - 14);
    rpt_hold_low = 1'b1;
    start = core_cycle;
    while (in_stall_run < 16 && core_cycle - start < 400) @(posedge clk_core);
    if (old_reports_left(at) < 6)
      fail($sformatf("held phase at sample %0d: %0d reports of the old burst's last range cell still to come, the test needs 6",
                     at, old_reports_left(at)));
    $display("held phase at sample %0d: %0d reports of the old burst's last range cell held back, input %s",
             at, old_reports_left(at), in_stall_run >= 16 ? "stopped" : "running");
  endtask

  task automatic run_phases();
    int next;
    int at;
    while (phase_idx < n_config) begin
      at = int'(config_data(phase_idx));
      if (!phase_held(phase_idx)) wait_samples(at);
      if (phase_idx == hook_stop_phase) begin
        rpt_hold_low = 1'b1;
        core_wait(8);
      end else if (phase_idx == hook_hold_phase) begin
        core_wait(300);
        if (release_commits == 0) fail("map link hold ended before the restart");
      end else if (phase_held(phase_idx)) begin
        hold_old_burst(at);
      end else begin
        wait_idle();
      end
      config_writes(phase_idx + 1, phase_idx, next);
      if (phase_held(phase_idx)) begin
        if (old_reports_left(at) < 6)
          fail($sformatf("held phase at sample %0d: the old burst's last range cell passed detect before the writes were done", at));
        rpt_hold_low = 1'b0;
      end
      if (phase_idx == hook_stop_phase) begin
        hook_stopped = e_rpt_valid;
        core_wait(100);
        if (hook_stopped) $display("COMMIT with report backpressure at sample %0d: reports held in the pipeline", at);
        rpt_hold_low = 1'b0;
      end
      if (phase_idx == hook_hold_phase && release_commits != 0) fail("map link hold did not end with the restart");
      phase_idx = next;
      set_limit_from(phase_idx);
      src_fresh = 1'b1;
    end
  endtask

  task automatic case_finish();
    run_phases();
    while (!(samples_taken == n_samples && rep_idx == n_reports && mo_idx == n_mapout &&
             headers_seen == answers_done && quiet >= 300))
      @(posedge clk_core);
    stop_background();
    check_final_counters();
    case_active = 1'b0;
    $display("case %s passed: %0d samples, %0d reports, %0d map-out words, %0d answers",
             case_name, samples_taken, rep_idx, mo_idx, answer_count);
    case_name = "";
  endtask

  function automatic real cycles_per_cell();
    if (samples_taken < 16) return 0.0;
    return real'(last_take_cycle - first_take_cycle + 1) / (real'(samples_taken) / 16.0);
  endfunction

  // Reports that belong to the first cells of the case, in order.
  function automatic int prefix_reports(int cells);
    logic [28:0] keys [$];
    int r;
    int c;
    for (int i = 0; i < n_samples && keys.size() < cells; i++)
      if (s_start[i]) keys.push_back(sample_key(i));
    r = 0;
    c = 0;
    while (r < n_reports) begin
      while (c < keys.size() && keys[c] != report_key(reports[r][63:0])) c++;
      if (c >= keys.size()) break;
      r++;
    end
    return r;
  endfunction

  function automatic bit case_is_clean();
    return counts[8 + CNT_GAPS][31:0] == 0 && counts[8 + CNT_FRAME_ERR][31:0] == 0 &&
           counts[8 + CNT_DROPPED][31:0] == 0 && counts[8 + CNT_MAPIN_TAG][31:0] == 0 &&
           counts[8 + CNT_MAPIN_FRAME][31:0] == 0 && counts[8 + CNT_TAG_JUMP][31:0] == 0;
  endfunction

  task automatic need_plain_case();
    if (n_phases != 1) fail($sformatf("case %s changes its configuration; this run needs one configuration", case_name));
  endtask

  // RUNS
  task automatic run_workload();
    real rate;
    power_on();
    default_modes();
    bg_check_cells = 1'b1;
    case_start("workload");
    if (!case_is_clean()) fail("case workload is expected to be free of errors");
    bg_on = 1'b1;
    fork background_traffic(); join_none
    case_finish();
    rate = cycles_per_cell();
    $display("FIGURE cycles_per_cell %.3f", rate);
    $display("FIGURE latency_cycles %0d", lat_max);
    if (lat_count == 0) fail("no range cell qualified for the latency figure");
    if (rate > 16.0) fail($sformatf("sustained throughput %.3f cycles per range cell, more than 16", rate));
  endtask

  task automatic run_short();
    real rate;
    real worst;
    int latency;
    string names [4];
    names = '{"short_l1", "short_l8", "bursts", "visits"};
    worst = 0.0;
    latency = 0;
    foreach (names[k]) begin
      power_on();
      default_modes();
      case_start(names[k]);
      case_finish();
      rate = cycles_per_cell();
      $display("%s: %.3f cycles per range cell, latency %0d", names[k], rate, lat_max);
      if (rate > 16.0) fail($sformatf("%s: %.3f cycles per range cell across burst boundaries, more than 16", names[k], rate));
      if (rate > worst) worst = rate;
      if (lat_max > latency) latency = lat_max;
    end
    $display("FIGURE cycles_per_cell %.3f", worst);
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  task automatic run_backpressure();
    int cells;
    int settle_sample;
    longint settle_cycle;
    longint window_start;
    longint window_end;
    longint reports_at_start;
    longint reports_at_end;
    real rate;
    power_on();
    default_modes();
    stall_expect = 1;
    case_start("detect_all");
    cells = n_samples / 16;
    if (cells < 48) fail("case detect_all is too short for a sustained stretch");

    // random and long backpressure over the first half
    rpt_mode = READY_MIXED;
    wait_samples((cells / 2) * 16);
    rpt_mode = READY_HIGH;

    // then 16 reports in every range cell must leave at one word per cycle
    settle_sample = (cells / 2 + 8) * 16;
    wait_samples(settle_sample + 1);
    settle_cycle = last_take_cycle;
    while (core_cycle < settle_cycle + 40) @(posedge clk_core);
    #(core_skew * 2.0);
    window_start = core_cycle;
    reports_at_start = reports_total;
    wait_samples(n_samples);
    #(core_skew * 2.0);
    window_end = core_cycle;
    reports_at_end = reports_total;
    rate = real'(last_take_cycle - settle_cycle + 1) / (real'(n_samples - settle_sample) / 16.0);
    $display("sustained stretch: %.3f cycles per range cell, %0d reports in %0d cycles",
             rate, reports_at_end - reports_at_start, window_end - window_start);
    if (rate > 16.0) fail($sformatf("%.3f cycles per range cell with 16 detections per cell and rpt_ready high", rate));
    if (reports_at_end - reports_at_start != window_end - window_start)
      fail("report stream not one word per cycle with 16 detections per range cell");
    case_finish();
  endtask

  task automatic run_gaps();
    power_on();
    default_modes();
    src_gap_pct = 6;
    src_gap_max = 12;
    src_idle_pct = 25;
    src_idle_max = 40;
    case_start("short_l8");
    if (!case_is_clean()) fail("the gap run needs a case free of errors");
    case_finish();
    $display("%0d range cells had gaps", gapped_cells);
    if (gapped_cells == 0) fail("no gap was inserted");
  endtask

  task automatic run_framing();
    power_on();
    default_modes();
    src_idle_pct = 20;
    src_idle_max = 30;
    case_start("framing");
    case_finish();

    // answers without mapin_last, every header answered at once
    power_on();
    default_modes();
    mi_gap_pct = 0;
    mi_delay_max = 0;
    case_start("droplast");
    case_finish();
  endtask

  task automatic run_maplink();
    power_on();
    default_modes();
    mo_mode = READY_STRETCH;
    mo_tail_pct = 60;
    mi_gap_pct = 30;
    mi_delay_max = 0;
    src_idle_pct = 10;
    src_idle_max = 20;
    case_start("maplink");
    case_finish();

    // One-cycle drops of mapout_ready while a column's reads are in flight. Each data column
    // of bursts gets one drop, k cycles after its header is taken, for k = 0 to 23, which spans
    // all four words at L = 1. Only a drop that meets a word changes anything. Map-in answers
    // at once, so its writes follow the reads as closely as read-before-write allows.
    power_on();
    default_modes();
    mo_mode = READY_DROP;
    mo_drop_span = 24;
    case_start("bursts");
    case_finish();
    if (mo_drop_next != mo_drop_span)
      fail($sformatf("the drop sweep reached %0d of %0d offsets", mo_drop_next, mo_drop_span));
    $display("mapout_ready dropped for one cycle at offsets 0 to %0d after a header, %0d drops met a word",
             mo_drop_span - 1, mo_drops);

    // random one-cycle drops on longer columns
    power_on();
    default_modes();
    mo_mode = READY_DROP;
    mo_drop_pct = 50;
    case_start("visits");
    case_finish();
    $display("random one-cycle drops of mapout_ready: %0d met a word", mo_drops);
    if (mo_drops < 60) fail($sformatf("only %0d random drops met a map-out word", mo_drops));
  endtask

  task automatic run_core_reset();
    int at;
    int burst_start;
    int changes;
    longint start;
    bit stalled;
    power_on();
    default_modes();
    case_start("short_l8");
    need_plain_case();
    bg_on = 1'b1;
    fork background_traffic(); join_none
    at = int'(urange(n_samples * 3 / 10, n_samples * 6 / 10));
    wait_samples(at);
    // working-copy writes without COMMIT must not reach the core through the reload
    ahb_write(A_CTRL, 32'h0);
    for (int b = 0; b < 16; b++) ahb_write(A_NOISE_THR + 12'(4 * b), 32'h0);
    ahb_write(A_WIN0, 32'h0);
    ahb_write(A_CLUTTER_THR, 32'h0);
    restart_on_core_reset = 1'b1;
    mapin_junk_in_reset = 1'b1;

    // stop the pipeline inside a range cell, so that the reset meets a full input buffer
    while (samples_taken % 16 != 7) @(posedge clk_core);
    rpt_hold_low = 1'b1;
    start = core_cycle;
    while (in_stall_run < 16 && core_cycle - start < 4000) @(posedge clk_core);
    stalled = in_stall_run >= 16;
    at = samples_taken;
    #(real'(urange(0, 999)) * core_period / 1000.0);
    assert_core_reset();
    rpt_hold_low = 1'b0;
    while (!rst_core_n) @(posedge clk_core);
    $display("rst_core_n pulsed for 8 cycles after %0d samples, input %s; the case restarts",
             at, stalled ? "stalled by report backpressure" : "running");

    // reset again while a new burst waits for its column
    burst_start = 0;
    changes = 0;
    for (int i = 1; i < n_samples && burst_start == 0; i++) begin
      if (samples[i][95:80] != samples[i - 1][95:80]) changes++;
      if (changes == 2) burst_start = i;
    end
    if (burst_start == 0) fail("case short_l8 has fewer than three bursts");
    ans_hold = 2;
    release_commits = 1;
    wait_samples(burst_start);
    start = core_cycle;
    while (in_stall_run < 32 && core_cycle - start < 4000) @(posedge clk_core);
    if (in_stall_run < 32) fail("the new burst did not wait for its column");
    #(real'(urange(0, 999)) * core_period / 1000.0);
    assert_core_reset();
    release_commits = 0;
    while (!rst_core_n) @(posedge clk_core);
    mapin_junk_in_reset = 1'b0;
    $display("rst_core_n pulsed for 8 cycles while sample %0d waited for the set swap; the case restarts", burst_start);
    case_finish();
    restart_on_core_reset = 1'b0;
    wait_status_clear(ST_COMMIT_BUSY, "STATUS.COMMIT_BUSY");
    core_reset_map_sweep();
  endtask

  // rst_core_n at its minimum length in each of the 72 cycles from the first sample of the
  // second burst of short_l1. The window holds the set swap, the last updates of the first
  // burst, the level read and update of the new burst's first visit, and the map-out reads
  // and map-in writes of the first burst's column. After each reset the case starts again,
  // and it runs to its end after the last one.
  task automatic core_reset_map_sweep();
    int anchor;
    int span;
    power_on();
    default_modes();
    case_start("short_l1");
    need_plain_case();
    anchor = 0;
    for (int i = 1; i < n_samples && anchor == 0; i++)
      if (samples[i][95:80] != samples[i - 1][95:80]) anchor = i;
    if (anchor == 0) fail("case short_l1 has a single burst");
    restart_on_core_reset = 1'b1;
    mapin_junk_in_reset = 1'b1;
    span = 72;
    for (int offset = 0; offset < span; offset++) begin
      wait_samples(anchor + 1);
      repeat (offset) @(posedge clk_core);
      #(core_period / 2.0);
      assert_core_reset();
      while (!rst_core_n) @(posedge clk_core);
    end
    mapin_junk_in_reset = 1'b0;
    restart_on_core_reset = 1'b0;
    case_finish();
    $display("rst_core_n asserted in each of %0d cycles after sample %0d, the case restarted each time", span, anchor);
    wait_status_clear(ST_COMMIT_BUSY, "STATUS.COMMIT_BUSY");
  endtask

  task automatic check_register_file(logic [11:0] skip);
    logic [31:0] value;
    for (int w = 0; w < 64; w++) begin
      if (12'(w * 4) == skip || w * 4 == A_STATUS) continue;
      ahb_read(12'(w * 4), value);
      if (is_config(12'(w * 4)) && value != reset_value(12'(w * 4)))
        fail($sformatf("register %h reads %h after hresetn, reset value %h", w * 4, value, reset_value(12'(w * 4))));
    end
  endtask

  task automatic run_ahb_reset();
    int at;
    int id;
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    power_on();
    default_modes();
    case_start("short_l8");
    need_plain_case();
    at = int'(urange(n_samples * 3 / 10, n_samples * 6 / 10));
    wait_samples(at);
    take_snapshot(1'b1);
    hreset_junk = 1'b1;
    @(posedge hclk);
    #(real'(urange(0, 999)) * 0.02);
    assert_hreset();
    hclk_wait(1);
    value = urand() & 32'hFFFF;
    ahb_post(A_PRESET_LEVEL, value, 1'b1, 3'd2, TRANS_NONSEQ, 1'b1, RESP_OKAY, id);
    ahb_wait(id, rdata, error, aborted);
    hreset_junk = 1'b0;
    if (aborted) fail("the write in the first cycle after hresetn was abandoned");
    if (res_waits[id % RESULT_SLOTS] > 0)
      $display("write in the first cycle after hresetn held for %0d wait states", res_waits[id % RESULT_SLOTS]);
    ahb_read(A_PRESET_LEVEL, rdata);
    if (rdata != value) fail($sformatf("write in the first cycle after hresetn lost: PRESET_LEVEL reads %h, wrote %h", rdata, value));
    check_register_file(A_PRESET_LEVEL);
    hclk_wait(10);
    read_status(rdata);
    if (rdata[3:0] != 4'b1100)
      fail($sformatf("STATUS %h after hresetn alone, expected the core active and configured", rdata));
    $display("hresetn pulsed after %0d samples; the core kept its configuration", at);
    case_finish();
  endtask

  task automatic random_traffic(int cycles);
    longint stop;
    logic [31:0] value;
    bit error;
    stop = core_cycle + cycles;
    while (core_cycle < stop) begin
      case (urange(0, 9))
        0: ahb_write(A_COL_LEN, urange(0, 3));
        1: ahb_write(A_CTRL, urange(0, 3) | 32'h1);
        2: ahb_access(A_COMMIT, urange(0, 3) | 32'h1, 1'b1, 3'd2, RESP_ANY, value, error);
        3: begin
          ahb_write(A_SNAPSHOT, 32'h1);
          ahb_read(A_CNT + 12'(4 * urange(0, 9)), value);
        end
        4: ahb_write(A_NOISE_THR + 12'(4 * urange(0, 15)), urange(0, 16'hFFFF));
        5: ahb_write(A_CLUTTER_THR, urange(0, 16'hFFFF));
        6: ahb_write(A_WIN0 + 12'(4 * urange(0, 31)), urand());
        7: ahb_write(A_WEIGHT, urand());
        default: ahb_read(12'(urange(0, 127) * 4), value);
      endcase
      hclk_wait(urange(1, 40));
    end
  endtask

  task automatic run_both_resets();
    int next;
    logic [31:0] status;
    power_on();
    default_modes();
    load_case("short_l1");
    case_restart();
    // random start state
    rep_check = 1'b0;
    mo_check = 1'b0;
    dram_free = 1'b1;
    check_frames = 1'b0;
    lat_limit_check = 0;
    src_wrap = 1'b1;
    rpt_mode = READY_MIXED;
    mo_mode = READY_RANDOM;
    mi_gap_pct = 20;
    src_idle_pct = 20;
    src_idle_max = 20;
    src_limit = n_samples;
    src_on = 1'b1;
    ahb_write(A_COL_LEN, 32'h1);
    ahb_write(A_NOISE_THR, 32'h0);
    commit_and_wait(32'h3);
    ahb_write(A_CTRL, 32'h1);
    commit_and_wait(32'h3);
    random_traffic(int'(urange(2000, 8000)));
    @(posedge clk_core);
    #(real'(urange(0, 999)) * core_period / 1000.0);
    restart_on_core_reset = 1'b1;
    assert_both_resets();
    @(posedge clk_core);
    dr17_window = 1'b1;
    default_modes();
    src_on = 1'b0;
    wait_resets_released();
    restart_on_core_reset = 1'b0;
    case_restart();
    // nothing may move before a COMMIT with ENABLE
    src_limit = n_samples;
    src_fresh = 1'b1;
    src_on = 1'b1;
    mo_mode = READY_HIGH;
    hclk_wait(10);
    read_status(status);
    if (status[3:0] != 4'b0100) fail($sformatf("STATUS %h after both resets, expected only CORE_ACTIVE", status));
    need_plain_case();
    for (int i = 1; i < n_config && config_addr(i) != A_PHASE; i++) begin
      if (config_addr(i) == A_COMMIT) continue;
      if (config_addr(i) == A_CTRL) ahb_write(A_CTRL, config_data(i) & 32'hFFFF_FFFE);
      else ahb_write(config_addr(i), config_data(i));
    end
    commit_and_wait(32'h1);
    core_wait(400);
    if (samples_taken != 0) fail("sample taken before a COMMIT with ENABLE");
    // the case from its start
    case_active = 1'b1;
    cnt_prev_valid = 1'b0;
    dr17_arm = 1'b1;
    config_writes(1, 0, next);
    dr17_arm = 1'b0;
    if (dr17_window) fail("case short_l1 has no COMMIT in its first writes");
    phase_idx = next;
    set_limit_from(phase_idx);
    src_fresh = 1'b1;
    last_progress = core_cycle;
    case_finish();
  endtask

  task automatic run_prefix(int cells);
    int reports_due;
    reports_due = prefix_reports(cells);
    src_limit = cells * 16;
    wait_samples(cells * 16);
    while (rep_idx < reports_due) @(posedge clk_core);
    core_wait(64);
    src_limit = 0;
  endtask

  task automatic check_prefix_counters(int cells);
    take_snapshot(1'b1);
    if (int'(cnt_read[CNT_REPORTS]) != rep_idx)
      fail($sformatf("after the restart CNT_REPORTS reads %0d, %0d reports were sent", cnt_read[CNT_REPORTS], rep_idx));
    if (int'(cnt_read[CNT_CELLS]) > cells || int'(cnt_read[CNT_CELLS]) + 32 < cells)
      fail($sformatf("after the restart CNT_CELLS reads %0d for %0d range cells", cnt_read[CNT_CELLS], cells));
    for (int i = CNT_GAPS; i <= CNT_RPT_STALL; i++)
      if (i != CNT_BURSTS && cnt_read[i] != 0)
        fail($sformatf("after the restart counter %0d reads %0d, expected 0", i, cnt_read[i]));
  endtask

  task automatic reset_sweep_point(int cells);
    logic [31:0] status;
    assert_core_reset();
    while (!rst_core_n) @(posedge clk_core);
    src_on = 1'b1;
    run_prefix(cells);
    wait_status_clear(ST_COMMIT_BUSY, "STATUS.COMMIT_BUSY");
    read_status(status);
    if (status[3:0] != 4'b1100) fail($sformatf("STATUS %h after rst_core_n inside a handshake", status));
    check_prefix_counters(cells);
  endtask

  // rst_core_n at every hclk cycle of the first two word handshakes of a configuration
  // transfer. Both banks hold the complement of the case's configuration when the reset
  // lands, so a word that the reload loses shows in the reports.
  task automatic reset_word_sweep(int cells);
    int period;
    int points;
    int id;
    longint start;
    logic [31:0] rdata;
    bit error;
    bit aborted;

    // hclk cycles of one word, from a whole transfer of 55 words
    ahb_write(A_COMMIT, 32'h1);
    start = hclk_cycle;
    forever begin
      read_status(rdata);
      if (!rdata[ST_COMMIT_BUSY]) break;
      if (hclk_cycle - start > 100000) fail("STATUS.COMMIT_BUSY stayed set for 100000 hclk cycles");
    end
    period = (int'(hclk_cycle - start) + 54) / 55;
    if (period < 4) fail($sformatf("a configuration transfer took %0d hclk cycles, too few for 55 handshakes", hclk_cycle - start));

    points = 0;
    for (int offset = 0; offset <= 2 * period; offset++) begin
      commit_decoy();
      for (int i = 1; i < n_config && config_addr(i) != A_PHASE; i++)
        if (config_addr(i) != A_COMMIT) ahb_write(config_addr(i), config_data(i));
      ahb_write(A_COMMIT, 32'h1);
      hclk_wait(offset);
      #(real'(urange(0, 999)) * 0.02);

      // The committed copy waits to be sent again, so a COMMIT in the reset is refused.
      ahb_post(A_COMMIT, 32'h1, 1'b1, 3'd2, TRANS_NONSEQ, 1'b1, RESP_ERROR, id);
      reset_sweep_point(cells);
      ahb_wait(id, rdata, error, aborted);
      points++;
    end
    $display("rst_core_n asserted in each of %0d hclk cycles after a COMMIT, %0d per word, with decoys in both banks",
             points, period);
  endtask

  task automatic run_reset_sweep();
    real delay;
    int cells;
    int id;
    logic [31:0] status;
    logic [31:0] commit_value;
    int points;
    power_on();
    default_modes();
    case_start("short_l1");
    need_plain_case();
    if (!case_is_clean()) fail("the sweep needs a case free of errors");

    // hresetn across a configuration transfer; the abandoned transfer must never be applied
    points = 0;
    for (delay = 0.0; delay <= 400.0; delay += 7.3) begin
      ahb_write(A_CLUTTER_THR, 32'h0);
      ahb_write(A_NOTCH_OFFSET, 32'h0);
      ahb_write(A_NOISE_THR, 32'h0);
      ahb_write(A_WIN0, 32'h0);
      ahb_write(A_COMMIT, 32'h1);
      #(delay);
      assert_hreset();
      wait_resets_released();
      hclk_wait(10);
      read_status(status);
      if (status[3:0] != 4'b1100) fail($sformatf("STATUS %h after hresetn inside a transfer", status));
      points++;
    end
    // hresetn across a snapshot
    for (delay = 0.0; delay <= 300.0; delay += 7.3) begin
      ahb_write(A_SNAPSHOT, 32'h1);
      #(delay);
      assert_hreset();
      wait_resets_released();
      hclk_wait(6);
      take_snapshot(1'b1);
      points++;
    end
    $display("hresetn asserted at %0d points of configuration and snapshot handshakes", points);
    case_finish();

    // rst_core_n across a configuration transfer and across a snapshot
    cells = 36;
    if (n_samples < cells * 16) cells = n_samples / 16;
    commit_value = 32'h1;
    for (int i = 1; i < n_config && config_addr(i) != A_PHASE; i++)
      if (config_addr(i) != A_COMMIT) ahb_write(config_addr(i), config_data(i));
    restart_on_core_reset = 1'b1;
    case_active = 1'b1;
    mo_mode = READY_STRETCH;
    mo_low_min = 10;
    mo_low_max = 120;
    points = 0;
    for (delay = 0.0; delay < 320.0; delay += 11.9) begin
      ahb_write(A_COMMIT, commit_value);
      #(delay);
      reset_sweep_point(cells);
      points++;
    end
    // The SNAPSHOT is not waited for, so that the reset also lands before its data phase.
    for (delay = 0.0; delay <= 280.0; delay += 4.7) begin
      ahb_post(A_SNAPSHOT, 32'h1, 1'b1, 3'd2, TRANS_NONSEQ, 1'b1, RESP_OKAY, id);
      #(delay);
      reset_sweep_point(cells);
      points++;
    end
    $display("rst_core_n asserted at %0d points of configuration and snapshot handshakes", points);
    reset_word_sweep(cells);
    assert_core_reset();
    while (!rst_core_n) @(posedge clk_core);
    restart_on_core_reset = 1'b0;
    mo_mode = READY_HIGH;
    src_limit = n_samples;
    case_finish();
  endtask

  task automatic run_config();
    int busy_phase;
    int stop_phase;
    int next;
    bit plain;
    power_on();
    default_modes();
    stall_expect = 2;
    load_case("config");
    busy_phase = -1;
    stop_phase = -1;
    for (int p = 0; p < n_config; p++) begin
      if (config_addr(p) != A_PHASE || config_data(p) == 0) continue;
      plain = 1'b0;
      for (int i = p + 1; i < n_config && config_addr(i) != A_PHASE; i++) begin
        if (config_addr(i) == A_COMMIT && config_data(i)[0]) begin
          if (busy_phase < 0) busy_phase = p;
          plain = !config_data(i)[1];
        end
        if (config_addr(i) == A_CTRL || (config_addr(i) == A_COMMIT && config_data(i)[1])) begin
          plain = 1'b0;
          break;
        end
      end
      if (plain) stop_phase = p;
    end
    // a restart while the last swap's map-out column is still held by mapout_ready
    for (int p = 0; p < n_config; p++)
      if (config_addr(p) == A_PHASE && config_data(p) > 0)
        for (int i = p + 1; i < n_config && config_addr(i) != A_PHASE; i++)
          if (config_addr(i) == A_COMMIT && config_data(i)[1:0] == 2'b11) hook_hold_phase = p;
    if (hook_hold_phase < 0) fail("case config has no RESTART after a phase directive");
    for (int i = int'(config_data(hook_hold_phase)) - 1; i > 0; i--)
      if (samples[i][95:80] != samples[i - 1][95:80]) begin
        mo_hold_at = i - 32;
        break;
      end
    release_commits = 1;
    if (busy_phase < 0) fail("case config has no COMMIT after a phase directive");
    if (stop_phase < 0) fail("case config has no plain COMMIT after a phase directive for the backpressure test");
    hook_busy_phase = busy_phase;
    hook_stop_phase = stop_phase;
    case_start("config");
    case_finish();
    if (!hook_stopped) fail("no report was held in the pipeline when the COMMIT arrived");
    hook_busy_phase = -1;
    hook_stop_phase = -1;

    // restart command, ENABLE off and on, and a preset start in mid-stream
    power_on();
    default_modes();
    load_case("restart");
    for (int p = 1; p < n_config; p++)
      if (config_addr(p) == A_PHASE && hook_hold_phase < 0) hook_hold_phase = p;
    release_commits = 0;
    for (int i = hook_hold_phase + 1; i < n_config && config_addr(i) != A_PHASE; i++)
      if (config_addr(i) == A_COMMIT && config_data(i)[0]) release_commits++;
    // the held answer stops inside its data, so the drain finds a column half written
    ans_hold = 1;
    ans_pause = 2;
    case_start("restart");
    case_finish();

    // a restart before the old column's map-out has started
    power_on();
    default_modes();
    stall_expect = 1;
    case_start("restart_held");
    case_finish();
  endtask

  // Both configuration banks get the complement of the working copy.
  task automatic commit_decoy();
    logic [11:0] address;
    logic [31:0] saved [64];
    saved = working;
    for (int w = 0; w < 64; w++) begin
      address = 12'(w * 4);
      if (is_config(address) && address != A_CTRL && address != A_COL_LEN && address != A_PRESET_LEVEL)
        ahb_write(address, ~saved[w] & field_mask(address));
    end
    commit_and_wait(32'h1);
    commit_and_wait(32'h1);
  endtask

  task automatic run_registers();
    int id;
    int first;
    int cells;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] pattern;
    logic [31:0] saved [10];
    bit error;
    bit aborted;
    logic [11:0] unmapped [8];

    // a read in the first cycle after hresetn
    assert_both_resets();
    hclk_wait(1);
    ahb_post(A_ID, 32'h0, 1'b0, 3'd2, TRANS_NONSEQ, 1'b1, RESP_OKAY, id);
    ahb_wait(id, rdata, error, aborted);
    if (aborted) fail("read in the first cycle after hresetn abandoned");
    wait_resets_released();
    default_modes();
    hclk_wait(20);

    // reset values
    for (int a = 0; a < 12'h130; a += 4) begin
      ahb_read(12'(a), rdata);
      if (a == A_STATUS && rdata != 32'h4) fail($sformatf("STATUS %h after both resets, expected only CORE_ACTIVE", rdata));
      if (a >= A_CNT && a < A_CNT + 40 && rdata != 0) fail($sformatf("counter register %h reads %h after reset", a, rdata));
      if (is_config(12'(a)) && rdata != reset_value(12'(a))) fail($sformatf("register %h resets to %h", a, rdata));
    end

    // read and write, with a read straight behind each write
    for (int a = 0; a < 12'h100; a += 4) begin
      if (!is_config(12'(a))) continue;
      for (int k = 0; k < 3; k++) begin
        pattern = (k == 0) ? 32'hFFFF_FFFF : (k == 1) ? urand() : 32'h0;
        ahb_post(12'(a), pattern, 1'b1, 3'd2, TRANS_NONSEQ, 1'b1, RESP_OKAY, first);
        ahb_post(12'(a), 32'h0, 1'b0, 3'd2, TRANS_NONSEQ, 1'b1, RESP_OKAY, id);
        ahb_wait(id, rdata, error, aborted);
      end
      ahb_write(12'(a), reset_value(12'(a)));
    end

    // read-only, write-only and unmapped addresses
    ahb_write(A_ID, 32'h0);
    ahb_write(A_STATUS, 32'hF);
    for (int i = 0; i < 10; i++) ahb_write(A_CNT + 12'(4 * i), 32'hFFFF_FFFF);
    ahb_read(A_ID, rdata);
    ahb_read(A_COMMIT, rdata);
    ahb_read(A_SNAPSHOT, rdata);
    for (int i = 0; i < 10; i++) begin
      ahb_read(A_CNT + 12'(4 * i), rdata);
      if (rdata != 0) fail($sformatf("write to read-only counter register %0d took effect", i));
    end
    unmapped = '{12'h024, 12'h030, 12'h03C, 12'h12C, 12'h130, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      ahb_write(unmapped[k], urand());
      ahb_read(unmapped[k], rdata);
    end

    // sizes other than a word
    for (int s = 0; s < 8; s++) begin
      if (s == 2) continue;
      ahb_access(A_WEIGHT, 32'h5A, 1'b1, 3'(s), RESP_ERROR, rdata, error);
      ahb_access(A_ID, 32'h0, 1'b0, 3'(s), RESP_ERROR, rdata, error);
    end
    ahb_access(A_COMMIT, 32'h1, 1'b1, 3'd1, RESP_ERROR, rdata, error);
    ahb_access(A_SNAPSHOT, 32'h1, 1'b1, 3'd0, RESP_ERROR, rdata, error);
    ahb_read(A_WEIGHT, rdata);

    // transfers that are not taken
    ahb_post(A_WEIGHT, 32'h77, 1'b1, 3'd2, TRANS_IDLE, 1'b1, RESP_OKAY, id);
    ahb_wait(id, rdata, error, aborted);
    ahb_post(A_WEIGHT, 32'h78, 1'b1, 3'd2, TRANS_BUSY, 1'b1, RESP_OKAY, id);
    ahb_wait(id, rdata, error, aborted);
    ahb_post(A_WEIGHT, 32'h79, 1'b1, 3'd2, TRANS_NONSEQ, 1'b0, RESP_OKAY, id);
    ahb_wait(id, rdata, error, aborted);
    ahb_read(A_WEIGHT, rdata);
    if (rdata != 0) fail("a transfer that was not selected or not active changed WEIGHT");
    ahb_post(A_WEIGHT, 32'h7A, 1'b1, 3'd2, TRANS_SEQ, 1'b1, RESP_OKAY, id);
    ahb_wait(id, rdata, error, aborted);
    ahb_read(A_WEIGHT, rdata);
    ahb_write(A_WEIGHT, 32'h0);

    // COMMIT with bit 0 low, and a failed COMMIT, start no transfer
    ahb_write(A_COMMIT, 32'h2);
    hclk_wait(2);
    read_status(rdata);
    if (rdata[3:0] != 4'b0100) fail($sformatf("STATUS %h after COMMIT with bit 0 low", rdata));
    hclk_wait(200);
    read_status(rdata);
    if (rdata[3:0] != 4'b0100) fail($sformatf("STATUS %h: a COMMIT without bit 0 or with ERROR configured the core", rdata));

    // the preset case
    case_start("preset");

    // a PRESET_LEVEL committed after the restart waits for the next one
    src_limit = 0;
    value = working[A_PRESET_LEVEL[7:2]];
    ahb_write(A_PRESET_LEVEL, ~value & 32'hFFFF);
    commit_and_wait(32'h1);
    ahb_write(A_PRESET_LEVEL, value);
    src_limit = n_samples;

    // a SNAPSHOT written while one is in progress
    ahb_post(A_SNAPSHOT, 32'h1, 1'b1, 3'd2, TRANS_NONSEQ, 1'b1, RESP_OKAY, first);
    ahb_post(A_SNAPSHOT, 32'h1, 1'b1, 3'd2, TRANS_NONSEQ, 1'b1, RESP_OKAY, id);
    ahb_wait(id, rdata, error, aborted);
    wait_status_clear(ST_SNAPSHOT_BUSY, "STATUS.SNAPSHOT_BUSY");
    case_finish();
    for (int i = 0; i < 10; i++) saved[i] = cnt_read[i];

    // The reload after the core reset below must bring the case's PRESET_LEVEL, so it is
    // committed again.
    commit_and_wait(32'h1);

    // counters while the core is in reset
    core_rst_need_core = 1 << 30;
    core_rst_core_edges = 0;
    core_rst_hclk_edges = 0;
    core_rst_need_hclk = 3;
    rst_core_n = 1'b0;
    hclk_wait(20);
    read_status(rdata);
    if (rdata[ST_CORE_ACTIVE] || rdata[ST_CORE_CONFIGURED])
      fail($sformatf("STATUS %h while rst_core_n is low", rdata));
    for (int i = 0; i < 10; i++) begin
      ahb_read(A_CNT + 12'(4 * i), rdata);
      if (rdata != saved[i]) fail($sformatf("counter %0d reads %h in core reset, last snapshot %h", i, rdata, saved[i]));
    end
    ahb_write(A_SNAPSHOT, 32'h1);
    hclk_wait(4);
    read_status(rdata);
    if (rdata[ST_SNAPSHOT_BUSY]) fail("SNAPSHOT during core reset did not complete at once");
    for (int i = 0; i < 10; i++) begin
      ahb_read(A_CNT + 12'(4 * i), rdata);
      if (rdata != saved[i]) fail($sformatf("SNAPSHOT during core reset changed counter %0d to %h", i, rdata));
    end

    // a COMMIT while the core is in reset, refused only while COMMIT_BUSY shows
    read_status(rdata);
    $display("STATUS %h in core reset", rdata);
    ahb_access(A_COMMIT, 32'h1, 1'b1, 3'd2, rdata[ST_COMMIT_BUSY] ? RESP_ERROR : RESP_OKAY, rdata, error);
    hclk_wait(40);
    core_rst_need_core = 8;
    wait_resets_released();
    wait_status_set(ST_CORE_CONFIGURED, "STATUS.CORE_CONFIGURED after the core reloaded its configuration", 100000);
    wait_status_clear(ST_COMMIT_BUSY, "STATUS.COMMIT_BUSY");
    read_status(rdata);
    if (rdata[3:0] != 4'b1100) fail($sformatf("STATUS %h after the core reloaded its configuration", rdata));
    take_snapshot(1'b0);
    for (int i = 0; i < 10; i++)
      if (cnt_read[i] != 0) fail($sformatf("counter %0d reads %0d after rst_core_n", i, cnt_read[i]));

    // the reloaded configuration runs the preset case again from its start
    case_name = "preset";
    case_restart();
    reports_seen = 0;
    cnt_prev_valid = 1'b0;
    case_active = 1'b1;
    src_limit = n_samples;
    src_fresh = 1'b1;
    case_finish();

    // Configurations committed while the core is in reset. An hresetn pulse inside the core
    // reset clears the committed copy, so that the COMMIT is accepted, and the banks hold
    // other values beforehand, so that a word lost on the way shows in the reports.
    cells = 24;
    restart_on_core_reset = 1'b1;
    for (int round = 0; round < 4; round++) begin
      commit_decoy();
      core_rst_need_core = 1 << 30;
      core_rst_core_edges = 0;
      core_rst_hclk_edges = 0;
      core_rst_need_hclk = 3;
      rst_core_n = 1'b0;
      hclk_wait(4);
      assert_hreset();
      while (!hresetn) hclk_wait(1);
      hclk_wait(4);
      read_status(rdata);
      if (rdata[3:0] != 4'b0000) fail($sformatf("STATUS %h in core reset after hresetn", rdata));
      for (int i = 1; i < n_config && config_addr(i) != A_PHASE; i++)
        if (config_addr(i) != A_COMMIT) ahb_write(config_addr(i), config_data(i));
      ahb_write(A_COMMIT, 32'h1);
      read_status(rdata);
      if (rdata[3:2] != 2'b00) fail($sformatf("STATUS %h after a COMMIT in core reset", rdata));
      hclk_wait(urange(1, 20));
      #(real'(urange(0, 999)) * 0.02);
      core_rst_need_core = 8;
      while (!rst_core_n) @(posedge clk_core);
      wait_status_set(ST_CORE_CONFIGURED, "STATUS.CORE_CONFIGURED after a COMMIT in core reset", 100000);
      wait_status_clear(ST_COMMIT_BUSY, "STATUS.COMMIT_BUSY");
      case_active = 1'b1;
      src_fresh = 1'b1;
      run_prefix(cells);
      check_prefix_counters(cells);
    end
    restart_on_core_reset = 1'b0;
    case_active = 1'b0;
    ahb_read(A_ID, rdata);
  endtask

  // MAIN
  initial begin
    core_cycle = 0;
    hclk_cycle = 0;
    run_cycle_limit = 400000;
    register_model_reset();
    default_modes();
    hook_busy_phase = -1;
    hook_stop_phase = -1;
    ahb_idle_pct = 15;
    ahb_other_pct = 10;
    core_release_cycle = 0;
    hreset_release_cycle = -1000;
    last_bp_cycle = -1000;
    last_gap_cycle = -1000;
    last_core_reset_cycle = -1000;
    e_rst = 1'b0;
    core_rst_need_core = 8;
    core_rst_need_hclk = 4;
    hrst_need = 4;
    hrst_need_core = 8;
    #1;
    $display("test %s, seed %0d, clk_core %.3f ns, hclk %.3f ns", test, seed, core_period, 2.0 * hclk_half);
    case (test)
      "workload": run_workload();
      "short": run_short();
      "backpressure": run_backpressure();
      "gaps": run_gaps();
      "framing": run_framing();
      "maplink": run_maplink();
      "core_reset": run_core_reset();
      "ahb_reset": run_ahb_reset();
      "both_resets": run_both_resets();
      "reset_sweep": run_reset_sweep();
      "config": run_config();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (!failed) begin
      $display("snapshots judged: %0d settled, %0d in core reset, %0d just after it",
               snapshots_judged[SNAP_SETTLED], snapshots_judged[SNAP_IN_RESET], snapshots_judged[SNAP_WAKING]);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
