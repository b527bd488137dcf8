// Moving-target detector: windowed Doppler FFT on two channels, clutter-map CFAR with notch.
module mtd #(
  parameter int FFT_WIDTH = 16
) (
  // CLOCKS, RESETS, SCAN
  input  logic        clk_core,
  input  logic        hclk,
  input  logic        rst_core_n,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // BURST INPUT
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [12:0] in_cell,
  input  logic [15:0] in_burst,

  // MAP LINKS
  output logic        mapout_valid,
  input  logic        mapout_ready,
  output logic [63:0] mapout_data,
  output logic        mapout_last,
  input  logic        mapin_valid,
  output logic        mapin_ready,
  input  logic [63:0] mapin_data,
  input  logic        mapin_last,

  // REPORTS
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  localparam int W = FFT_WIDTH;

  // RESETS
  logic rst_n;
  logic hrst_n;

  mtd_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  mtd_reset_sync u_ahb_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (hrst_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // REGISTER FILE AND CROSSING
  logic             commit_start;
  logic             snapshot_start;
  logic [5:0]       stream_index;
  logic [15:0]      stream_word;
  logic             commit_busy;
  logic             snapshot_busy;
  logic             core_active;
  logic             core_configured;
  logic             snapshot_load;
  logic [9:0][31:0] snapshot_count;

  logic             cfg_we;
  logic             cfg_bank;
  logic [5:0]       cfg_index;
  logic [15:0]      cfg_data;
  logic             cfg_new_bank;
  logic [1:0]       bank_busy;
  logic             cfg_valid;
  logic             cfg_enable;
  logic             cfg_preset;
  logic [7:0]       cfg_col_len_m1;
  logic [15:0]      cfg_preset_level;
  logic             cfg_restart;
  logic [9:0][31:0] count;
  logic [9:0]       event_pulse;

  mtd_ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hrst_n          (hrst_n),
    .scan_mode       (scan_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .commit_start    (commit_start),
    .snapshot_start  (snapshot_start),
    .stream_index    (stream_index),
    .stream_word     (stream_word),
    .commit_busy     (commit_busy),
    .snapshot_busy   (snapshot_busy),
    .core_active     (core_active),
    .core_configured (core_configured),
    .snapshot_load   (snapshot_load),
    .snapshot_count  (snapshot_count)
  );

  mtd_cfg_cdc u_cfg_cdc (
    .hclk             (hclk),
    .hrst_n           (hrst_n),
    .clk_core         (clk_core),
    .core_rst_n       (rst_n),
    .scan_mode        (scan_mode),
    .commit_start     (commit_start),
    .snapshot_start   (snapshot_start),
    .stream_index     (stream_index),
    .stream_word      (stream_word),
    .commit_busy      (commit_busy),
    .snapshot_busy    (snapshot_busy),
    .core_active      (core_active),
    .core_configured  (core_configured),
    .snapshot_load    (snapshot_load),
    .snapshot_count   (snapshot_count),
    .cfg_we           (cfg_we),
    .cfg_bank         (cfg_bank),
    .cfg_index        (cfg_index),
    .cfg_data         (cfg_data),
    .cfg_new_bank     (cfg_new_bank),
    .bank_busy        (bank_busy),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_preset       (cfg_preset),
    .cfg_col_len_m1   (cfg_col_len_m1),
    .cfg_preset_level (cfg_preset_level),
    .cfg_restart      (cfg_restart),
    .count            (count)
  );

  mtd_counters u_counters (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .event_pulse (event_pulse),
    .count       (count)
  );

  // INPUT STAGE
  logic        en;
  logic [3:0]  pos;
  logic [63:0] sample;
  logic        sample_bank;
  logic        hold;
  logic        take_enable;
  logic        peek_enable;
  logic [7:0]  col_len_m1;
  logic        head_valid;
  logic [15:0] head_burst;
  logic        start_ok;
  logic        start_column;
  logic        start_set;
  logic        first_valid;
  logic [15:0] first_burst;
  logic        frame_live;
  logic        frame_accepted;
  logic        frame_bank;
  logic        frame_set;
  logic [12:0] frame_cell;
  logic [15:0] frame_burst;
  logic        frame_end;
  logic        frame_ok;
  logic        gap_event;
  logic        frame_error_event;
  logic        drop_event;

  mtd_in_stage u_in_stage (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_cell           (in_cell),
    .in_burst          (in_burst),
    .hold              (hold),
    .en                (en),
    .pos               (pos),
    .sample            (sample),
    .sample_bank       (sample_bank),
    .take_enable       (take_enable),
    .peek_enable       (peek_enable),
    .new_bank          (cfg_new_bank),
    .col_len_m1        (col_len_m1),
    .head_valid        (head_valid),
    .head_burst        (head_burst),
    .start_ok          (start_ok),
    .start_column      (start_column),
    .start_set         (start_set),
    .first_valid       (first_valid),
    .first_burst       (first_burst),
    .frame_live        (frame_live),
    .frame_accepted    (frame_accepted),
    .frame_bank        (frame_bank),
    .frame_set         (frame_set),
    .frame_cell        (frame_cell),
    .frame_burst       (frame_burst),
    .frame_end         (frame_end),
    .frame_ok          (frame_ok),
    .gap_event         (gap_event),
    .frame_error_event (frame_error_event),
    .drop_event        (drop_event)
  );

  // DATA PATH
  // Windows see the sample taken at position pos, the FFTs two enabled cycles later.
  logic signed [W-1:0]   window_re [2];
  logic signed [W-1:0]   window_im [2];
  logic signed [W-1:0]   fft_re [2];
  logic signed [W-1:0]   fft_im [2];
  logic        [2*W-1:0] power [2];
  logic        [15:0]    log_level;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    mtd_window #(
      .FFT_WIDTH (W),
      .CHANNEL   (c)
    ) u_window (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .en        (en),
      .scan_mode (scan_mode),
      .in_re     (sample[32*c+15:32*c]),
      .in_im     (sample[32*c+31:32*c+16]),
      .in_pulse  (pos),
      .in_bank   (sample_bank),
      .cfg_we    (cfg_we),
      .cfg_bank  (cfg_bank),
      .cfg_index (cfg_index),
      .cfg_data  (cfg_data),
      .out_re    (window_re[c]),
      .out_im    (window_im[c])
    );

    mtd_fft16 #(
      .FFT_WIDTH (W)
    ) u_fft (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .en        (en),
      .scan_mode (scan_mode),
      .in_re     (window_re[c]),
      .in_im     (window_im[c]),
      .in_pos    (pos - 4'd2),
      .out_re    (fft_re[c]),
      .out_im    (fft_im[c])
    );

    mtd_power #(
      .FFT_WIDTH (W)
    ) u_power (
      .clk       (clk_core),
      .en        (en),
      .scan_mode (scan_mode),
      .in_re     (fft_re[c]),
      .in_im     (fft_im[c]),
      .out_power (power[c])
    );
  end

  mtd_log #(
    .FFT_WIDTH (W)
  ) u_log (
    .clk       (clk_core),
    .en        (en),
    .scan_mode (scan_mode),
    .in_power0 (power[0]),
    .in_power1 (power[1]),
    .out_log   (log_level)
  );

  // DETECT AND REPORTS
  logic        det_valid;
  logic [3:0]  det_pos;
  logic [15:0] det_level;
  logic        det_bank;
  logic [12:0] det_cell;
  logic [15:0] det_burst;
  logic        report_valid;
  logic [63:0] report_data;
  logic        stall_event;
  logic        report_sent_q;

  mtd_detect u_detect (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .en        (en),
    .scan_mode (scan_mode),
    .in_valid  (det_valid),
    .in_log    (log_level),
    .in_pos    (det_pos),
    .in_level  (det_level),
    .in_bank   (det_bank),
    .in_cell   (det_cell),
    .in_burst  (det_burst),
    .cfg_we    (cfg_we),
    .cfg_bank  (cfg_bank),
    .cfg_index (cfg_index),
    .cfg_data  (cfg_data),
    .out_valid (report_valid),
    .out_data  (report_data)
  );

  mtd_rpt_out u_rpt_out (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .in_valid    (report_valid),
    .in_data     (report_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .hold        (hold),
    .stall_event (stall_event)
  );

  // CLUTTER MAP
  logic                  stream_load;
  logic                  stream_fill;
  logic                  stream_set;
  logic [15:0]           stream_next_tag;
  logic [15:0]           stream_stored_tag;
  logic                  stream_data;
  logic [15:0]           stream_level;
  logic                  stream_flush;
  logic [1:0]            set_busy;
  logic                  stream_done;
  logic                  stream_quiet;
  logic                  stream_sram_set;
  logic [3:0]            stream_rd_en;
  logic [8:0]            stream_rd_addr;
  logic [3:0]            stream_wr_en;
  logic [8:0]            stream_wr_addr;
  logic [31:0]           stream_wr_data;
  logic [1:0][3:0]       sram_wr_en;
  logic [1:0][8:0]       sram_wr_addr;
  logic [1:0][3:0]       sram_wr_mask;
  logic [1:0][31:0]      sram_wr_data;
  logic [1:0][3:0]       sram_rd_en;
  logic [1:0][8:0]       sram_rd_addr;
  logic [1:0][3:0][31:0] sram_rd_bus;   // read bus of each set as it leaves bank k
  logic [1:0][31:0]      sram_rd_data;
  logic [31:0]           stream_rd_data;
  logic                  burst_event;
  logic                  tag_jump_event;
  logic                  tag_error_event;
  logic                  link_frame_error_event;

  mtd_map_ctrl u_map_ctrl (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .en                (en),
    .cfg_we            (cfg_we),
    .cfg_bank          (cfg_bank),
    .cfg_index         (cfg_index),
    .cfg_data          (cfg_data),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_preset        (cfg_preset),
    .cfg_col_len_m1    (cfg_col_len_m1),
    .cfg_preset_level  (cfg_preset_level),
    .cfg_restart       (cfg_restart),
    .bank_busy         (bank_busy),
    .take_enable       (take_enable),
    .peek_enable       (peek_enable),
    .col_len_m1        (col_len_m1),
    .head_valid        (head_valid),
    .head_burst        (head_burst),
    .start_ok          (start_ok),
    .start_column      (start_column),
    .start_set         (start_set),
    .first_valid       (first_valid),
    .first_burst       (first_burst),
    .frame_live        (frame_live),
    .frame_accepted    (frame_accepted),
    .frame_bank        (frame_bank),
    .frame_set         (frame_set),
    .frame_cell        (frame_cell),
    .frame_burst       (frame_burst),
    .frame_end         (frame_end),
    .frame_ok          (frame_ok),
    .log_level         (log_level),
    .det_valid         (det_valid),
    .det_pos           (det_pos),
    .det_level         (det_level),
    .det_bank          (det_bank),
    .det_cell          (det_cell),
    .det_burst         (det_burst),
    .stream_load       (stream_load),
    .stream_fill       (stream_fill),
    .stream_set        (stream_set),
    .stream_next_tag   (stream_next_tag),
    .stream_stored_tag (stream_stored_tag),
    .stream_data       (stream_data),
    .stream_level      (stream_level),
    .stream_flush      (stream_flush),
    .set_busy          (set_busy),
    .stream_done       (stream_done),
    .stream_quiet      (stream_quiet),
    .stream_sram_set   (stream_sram_set),
    .stream_rd_en      (stream_rd_en),
    .stream_rd_addr    (stream_rd_addr),
    .stream_wr_en      (stream_wr_en),
    .stream_wr_addr    (stream_wr_addr),
    .stream_wr_data    (stream_wr_data),
    .sram_wr_en        (sram_wr_en),
    .sram_wr_addr      (sram_wr_addr),
    .sram_wr_mask      (sram_wr_mask),
    .sram_wr_data      (sram_wr_data),
    .sram_rd_en        (sram_rd_en),
    .sram_rd_addr      (sram_rd_addr),
    .sram_rd_data      (sram_rd_data),
    .stream_rd_data    (stream_rd_data),
    .burst_event       (burst_event),
    .tag_jump_event    (tag_jump_event)
  );

  mtd_map_stream u_map_stream (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .cmd_load          (stream_load),
    .cmd_fill          (stream_fill),
    .cmd_set           (stream_set),
    .cmd_next_tag      (stream_next_tag),
    .cmd_stored_tag    (stream_stored_tag),
    .cmd_data          (stream_data),
    .cmd_level         (stream_level),
    .flush             (stream_flush),
    .col_len_m1        (col_len_m1),
    .set_busy          (set_busy),
    .done              (stream_done),
    .quiet             (stream_quiet),
    .sram_set          (stream_sram_set),
    .rd_en             (stream_rd_en),
    .rd_addr           (stream_rd_addr),
    .rd_data           (stream_rd_data),
    .wr_en             (stream_wr_en),
    .wr_addr           (stream_wr_addr),
    .wr_data           (stream_wr_data),
    .mapout_valid      (mapout_valid),
    .mapout_ready      (mapout_ready),
    .mapout_data       (mapout_data),
    .mapout_last       (mapout_last),
    .mapin_valid       (mapin_valid),
    .mapin_ready       (mapin_ready),
    .mapin_data        (mapin_data),
    .mapin_last        (mapin_last),
    .tag_error_event   (tag_error_event),
    .frame_error_event (link_frame_error_event)
  );

  // MAP MACROS
  // Set 0 is the north strip and set 1 the south strip. Bank k of a set holds bins 4k
  // to 4k + 3 of every map cell. The read bus of a set runs from bank 0 to bank 3 and then
  // to the map control.
  mtd_sram_512x32 u_sram_s0_b0 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .wr_en      (sram_wr_en[0][0]),
    .wr_addr    (sram_wr_addr[0]),
    .wr_mask    (sram_wr_mask[0]),
    .wr_data    (sram_wr_data[0]),
    .rd_en      (sram_rd_en[0][0]),
    .rd_addr    (sram_rd_addr[0]),
    .rd_bus_in  ('0),
    .rd_bus_out (sram_rd_bus[0][0])
  );

  mtd_sram_512x32 u_sram_s0_b1 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .wr_en      (sram_wr_en[0][1]),
    .wr_addr    (sram_wr_addr[0]),
    .wr_mask    (sram_wr_mask[0]),
    .wr_data    (sram_wr_data[0]),
    .rd_en      (sram_rd_en[0][1]),
    .rd_addr    (sram_rd_addr[0]),
    .rd_bus_in  (sram_rd_bus[0][0]),
    .rd_bus_out (sram_rd_bus[0][1])
  );

  mtd_sram_512x32 u_sram_s0_b2 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .wr_en      (sram_wr_en[0][2]),
    .wr_addr    (sram_wr_addr[0]),
    .wr_mask    (sram_wr_mask[0]),
    .wr_data    (sram_wr_data[0]),
    .rd_en      (sram_rd_en[0][2]),
    .rd_addr    (sram_rd_addr[0]),
    .rd_bus_in  (sram_rd_bus[0][1]),
    .rd_bus_out (sram_rd_bus[0][2])
  );

  mtd_sram_512x32 u_sram_s0_b3 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .wr_en      (sram_wr_en[0][3]),
    .wr_addr    (sram_wr_addr[0]),
    .wr_mask    (sram_wr_mask[0]),
    .wr_data    (sram_wr_data[0]),
    .rd_en      (sram_rd_en[0][3]),
    .rd_addr    (sram_rd_addr[0]),
    .rd_bus_in  (sram_rd_bus[0][2]),
    .rd_bus_out (sram_rd_bus[0][3])
  );

  mtd_sram_512x32 u_sram_s1_b0 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .wr_en      (sram_wr_en[1][0]),
    .wr_addr    (sram_wr_addr[1]),
    .wr_mask    (sram_wr_mask[1]),
    .wr_data    (sram_wr_data[1]),
    .rd_en      (sram_rd_en[1][0]),
    .rd_addr    (sram_rd_addr[1]),
    .rd_bus_in  ('0),
    .rd_bus_out (sram_rd_bus[1][0])
  );

  mtd_sram_512x32 u_sram_s1_b1 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .wr_en      (sram_wr_en[1][1]),
    .wr_addr    (sram_wr_addr[1]),
    .wr_mask    (sram_wr_mask[1]),
    .wr_data    (sram_wr_data[1]),
    .rd_en      (sram_rd_en[1][1]),
    .rd_addr    (sram_rd_addr[1]),
    .rd_bus_in  (sram_rd_bus[1][0]),
    .rd_bus_out (sram_rd_bus[1][1])
  );

  mtd_sram_512x32 u_sram_s1_b2 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .wr_en      (sram_wr_en[1][2]),
    .wr_addr    (sram_wr_addr[1]),
    .wr_mask    (sram_wr_mask[1]),
    .wr_data    (sram_wr_data[1]),
    .rd_en      (sram_rd_en[1][2]),
    .rd_addr    (sram_rd_addr[1]),
    .rd_bus_in  (sram_rd_bus[1][1]),
    .rd_bus_out (sram_rd_bus[1][2])
  );

  mtd_sram_512x32 u_sram_s1_b3 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .wr_en      (sram_wr_en[1][3]),
    .wr_addr    (sram_wr_addr[1]),
    .wr_mask    (sram_wr_mask[1]),
    .wr_data    (sram_wr_data[1]),
    .rd_en      (sram_rd_en[1][3]),
    .rd_addr    (sram_rd_addr[1]),
    .rd_bus_in  (sram_rd_bus[1][2]),
    .rd_bus_out (sram_rd_bus[1][3])
  );

  assign sram_rd_data[0] = sram_rd_bus[0][3];
  assign sram_rd_data[1] = sram_rd_bus[1][3];

  // EVENT COUNTERS
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      report_sent_q <= 1'b0;
    end else begin
      report_sent_q <= rpt_valid && rpt_ready;
    end
  end

  assign event_pulse[0] = frame_end && frame_ok;
  assign event_pulse[1] = report_sent_q;
  assign event_pulse[2] = gap_event;
  assign event_pulse[3] = frame_error_event;
  assign event_pulse[4] = drop_event;
  assign event_pulse[5] = tag_error_event;
  assign event_pulse[6] = link_frame_error_event;
  assign event_pulse[7] = burst_event;
  assign event_pulse[8] = tag_jump_event;
  assign event_pulse[9] = stall_event;

endmodule
