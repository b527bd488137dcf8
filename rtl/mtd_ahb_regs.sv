// AHB-Lite slave and register file of the moving-target detector.
module mtd_ahb_regs (
  input  logic             hclk,
  input  logic             hresetn,           // pin, bus-facing registers only
  input  logic             hrst_n,
  input  logic             scan_mode,

  // AHB-LITE SLAVE
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,

  // CROSSING SIDE
  output logic             commit_start,
  output logic             snapshot_start,
  input  logic [5:0]       stream_index,
  output logic [15:0]      stream_word,
  input  logic             commit_busy,
  input  logic             snapshot_busy,
  input  logic             core_active,
  input  logic             core_configured,
  input  logic             snapshot_load,
  input  logic [9:0][31:0] snapshot_count     // clk_core, held
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_COMMIT       = 10'h002;
  localparam logic [9:0] ADDR_STATUS       = 10'h003;
  localparam logic [9:0] ADDR_COL_LEN      = 10'h004;
  localparam logic [9:0] ADDR_WEIGHT       = 10'h005;
  localparam logic [9:0] ADDR_CLUTTER_THR  = 10'h006;
  localparam logic [9:0] ADDR_NOTCH_OFFSET = 10'h007;
  localparam logic [9:0] ADDR_PRESET_LEVEL = 10'h008;
  localparam logic [5:0] PAGE_NOISE_THR    = 6'h01;   // 0x040, 16 words
  localparam logic [5:0] PAGE_WIN0         = 6'h02;   // 0x080, 16 words
  localparam logic [5:0] PAGE_WIN1         = 6'h03;   // 0x0C0, 16 words
  localparam logic [9:0] ADDR_SNAPSHOT     = 10'h040;
  localparam logic [9:0] ADDR_CNT_FIRST    = 10'h041; // 0x104, 10 words

  localparam logic [31:0] BLOCK_ID = 32'h4D54_4401;

  // ADDRESS PHASE

  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        take;
  logic        size_ok;
  logic        dphase_q;
  logic        dphase_write_q;
  logic [9:0]  dphase_addr_q;
  logic        dphase_size_ok_q;

  assign take = ahb_hready && hreadyout_q && ahb_hsel && ahb_htrans[1];
  assign size_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);

  // The fabric releases hresetn on an hclk edge, so this register may take an
  // address phase in the first cycle while the rest of the slave is still in reset.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      dphase_q <= 1'b0;
      dphase_write_q <= 1'b0;
      dphase_addr_q <= '0;
      dphase_size_ok_q <= 1'b0;
    end else if (ahb_hready && hreadyout_q) begin
      dphase_q <= ahb_hsel && ahb_htrans[1];
      dphase_write_q <= ahb_hwrite;
      dphase_addr_q <= ahb_haddr[11:2];
      dphase_size_ok_q <= size_ok;
    end
  end

  // DATA PHASE

  logic write_now;
  logic commit_busy_view;
  logic snapshot_busy_view;

  assign write_now = dphase_q && dphase_write_q && hreadyout_q && !hresp_q;
  assign commit_start = write_now && dphase_addr_q == ADDR_COMMIT && ahb_hwdata[0];
  assign snapshot_start = write_now && dphase_addr_q == ADDR_SNAPSHOT && ahb_hwdata[0];

  // A COMMIT completing at this edge counts as busy, so a second COMMIT right
  // behind it is refused and STATUS read behind it shows the transfer.
  assign commit_busy_view = commit_busy || commit_start;
  assign snapshot_busy_view = snapshot_busy || (snapshot_start && core_active);

  // RESPONSE

  logic        wait_state;
  logic        wait_exit;
  logic        respond;
  logic        resp_write;
  logic [9:0]  resp_addr;
  logic        resp_size_ok;
  logic        resp_error;
  logic [31:0] read_value;

  assign wait_state = !hreadyout_q && !hresp_q;
  assign wait_exit = wait_state && hrst_n;
  assign respond = (take && hrst_n) || wait_exit;
  assign resp_write = wait_exit ? dphase_write_q : ahb_hwrite;
  assign resp_addr = wait_exit ? dphase_addr_q : ahb_haddr[11:2];
  assign resp_size_ok = wait_exit ? dphase_size_ok_q : size_ok;
  assign resp_error = !resp_size_ok || (resp_write && resp_addr == ADDR_COMMIT && commit_busy_view);

  // The response is decided in the address phase, or at the end of a wait for
  // the internal reset. These flops also leave reset with the pin, so that a
  // transfer taken in the first cycle is held with hreadyout low.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else if (hresp_q && !hreadyout_q) begin
      hreadyout_q <= 1'b1;
    end else if ((take || wait_state) && !hrst_n) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
    end else if (respond && resp_error) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b1;
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata_q <= '0;
    end else if (respond) begin
      hrdata_q <= (resp_write || resp_error) ? 32'd0 : read_value;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // WORKING COPY

  logic [1:0]        ctrl_q;
  logic [7:0]        col_len_q;
  logic [7:0]        weight_q;
  logic [15:0]       clutter_thr_q;
  logic [15:0]       notch_offset_q;
  logic [15:0]       preset_level_q;
  logic [15:0][15:0] noise_thr_q;
  logic [15:0][11:0] win0_q;
  logic [15:0][11:0] win1_q;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ctrl_q <= '0;
      col_len_q <= '0;
      weight_q <= '0;
      clutter_thr_q <= 16'hFFFF;
      notch_offset_q <= '0;
      preset_level_q <= '0;
    end else if (write_now) begin
      if (dphase_addr_q == ADDR_CTRL) begin
        ctrl_q <= ahb_hwdata[1:0];
      end
      if (dphase_addr_q == ADDR_COL_LEN) begin
        col_len_q <= ahb_hwdata[7:0];
      end
      if (dphase_addr_q == ADDR_WEIGHT) begin
        weight_q <= ahb_hwdata[7:0];
      end
      if (dphase_addr_q == ADDR_CLUTTER_THR) begin
        clutter_thr_q <= ahb_hwdata[15:0];
      end
      if (dphase_addr_q == ADDR_NOTCH_OFFSET) begin
        notch_offset_q <= ahb_hwdata[15:0];
      end
      if (dphase_addr_q == ADDR_PRESET_LEVEL) begin
        preset_level_q <= ahb_hwdata[15:0];
      end
    end
  end

  // Threshold and window registers have a clock gate each, which replaces their
  // load muxes. The gates also open during reset, so these registers reset on a
  // clock edge too, as a simulator that starts the reset low sees no falling edge.
  for (genvar n = 0; n < 16; n++) begin : g_table
    logic        noise_thr_gclk;
    logic        win0_gclk;
    logic        win1_gclk;
    logic [15:0] noise_thr_entry_q;
    logic [11:0] win0_entry_q;
    logic [11:0] win1_entry_q;

    mtd_clock_gate u_noise_thr_gate (
      .clk         (hclk),
      .enable      (!hrst_n || (write_now && dphase_addr_q == {PAGE_NOISE_THR, 4'(n)})),
      .test_enable (scan_mode),
      .gclk        (noise_thr_gclk)
    );

    mtd_clock_gate u_win0_gate (
      .clk         (hclk),
      .enable      (!hrst_n || (write_now && dphase_addr_q == {PAGE_WIN0, 4'(n)})),
      .test_enable (scan_mode),
      .gclk        (win0_gclk)
    );

    mtd_clock_gate u_win1_gate (
      .clk         (hclk),
      .enable      (!hrst_n || (write_now && dphase_addr_q == {PAGE_WIN1, 4'(n)})),
      .test_enable (scan_mode),
      .gclk        (win1_gclk)
    );

    always_ff @(posedge noise_thr_gclk or negedge hrst_n) begin
      if (!hrst_n) begin
        noise_thr_entry_q <= 16'hFFFF;
      end else begin
        noise_thr_entry_q <= ahb_hwdata[15:0];
      end
    end

    always_ff @(posedge win0_gclk or negedge hrst_n) begin
      if (!hrst_n) begin
        win0_entry_q <= 12'hFFF;
      end else begin
        win0_entry_q <= ahb_hwdata[11:0];
      end
    end

    always_ff @(posedge win1_gclk or negedge hrst_n) begin
      if (!hrst_n) begin
        win1_entry_q <= 12'hFFF;
      end else begin
        win1_entry_q <= ahb_hwdata[11:0];
      end
    end

    assign noise_thr_q[n] = noise_thr_entry_q;
    assign win0_q[n] = win0_entry_q;
    assign win1_q[n] = win1_entry_q;
  end

  // COMMITTED COPY

  // No reset: the copy is read only after a COMMIT since hresetn, which the
  // crossing tracks.
  logic              commit_gclk;
  logic [1:0]        ctrl_commit_q;
  logic [7:0]        col_len_commit_q;
  logic [7:0]        weight_commit_q;
  logic [15:0]       clutter_thr_commit_q;
  logic [15:0]       notch_offset_commit_q;
  logic [15:0]       preset_level_commit_q;
  logic [15:0][15:0] noise_thr_commit_q;
  logic [15:0][11:0] win0_commit_q;
  logic [15:0][11:0] win1_commit_q;
  logic              restart_commit_q;

  mtd_clock_gate u_commit_gate (
    .clk         (hclk),
    .enable      (commit_start),
    .test_enable (scan_mode),
    .gclk        (commit_gclk)
  );

  always_ff @(posedge commit_gclk) begin
    ctrl_commit_q <= ctrl_q;
    col_len_commit_q <= col_len_q;
    weight_commit_q <= weight_q;
    clutter_thr_commit_q <= clutter_thr_q;
    notch_offset_commit_q <= notch_offset_q;
    preset_level_commit_q <= preset_level_q;
    noise_thr_commit_q <= noise_thr_q;
    win0_commit_q <= win0_q;
    win1_commit_q <= win1_q;
    restart_commit_q <= ahb_hwdata[1];
  end

  // Stream word by index: 0-15 WIN0, 16-31 WIN1, 32-47 NOISE_THR, then singles, 63 END
  always_comb begin
    stream_word = '0;
    case (stream_index[5:4])
      2'd0: stream_word = {4'd0, win0_commit_q[stream_index[3:0]]};
      2'd1: stream_word = {4'd0, win1_commit_q[stream_index[3:0]]};
      2'd2: stream_word = noise_thr_commit_q[stream_index[3:0]];
      default: begin
        case (stream_index[3:0])
          4'd0: stream_word = clutter_thr_commit_q;
          4'd1: stream_word = notch_offset_commit_q;
          4'd2: stream_word = {8'd0, weight_commit_q};
          4'd3: stream_word = {8'd0, col_len_commit_q};
          4'd4: stream_word = preset_level_commit_q;
          4'd5: stream_word = {14'd0, ctrl_commit_q};
          4'd15: stream_word = {15'd0, restart_commit_q};
          default: stream_word = '0;
        endcase
      end
    endcase
  end

  // COUNTER REGISTERS

  logic              snapshot_gclk;
  logic [9:0][31:0]  cnt_q;

  mtd_clock_gate u_snapshot_gate (
    .clk         (hclk),
    .enable      (!hrst_n || snapshot_load),
    .test_enable (scan_mode),
    .gclk        (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk or negedge hrst_n) begin
    if (!hrst_n) begin
      cnt_q <= '0;
    end else begin
      cnt_q <= snapshot_count;
    end
  end

  // READ MUX

  // The bus address drives the mux directly, as the address phase leaves no time
  // for more. A read held in a wait while the internal reset ends finds every
  // register at its reset value, so it is answered from those values instead.
  logic [5:0]        read_page;
  logic [3:0]        read_word;
  logic [15:0][31:0] single_table;
  logic [15:0][31:0] cnt_table;
  logic [31:0]       page_value;
  logic [31:0]       reset_value;
  logic [31:0]       write_mask;
  logic [3:0]        status_value;

  assign read_page = ahb_haddr[11:6];
  assign read_word = ahb_haddr[5:2];
  assign status_value = {core_configured, core_active, snapshot_busy_view, commit_busy_view};

  always_comb begin
    single_table = '0;
    single_table[ADDR_ID[3:0]] = BLOCK_ID;
    single_table[ADDR_CTRL[3:0]] = {30'd0, ctrl_q};
    single_table[ADDR_STATUS[3:0]] = {28'd0, status_value};
    single_table[ADDR_COL_LEN[3:0]] = {24'd0, col_len_q};
    single_table[ADDR_WEIGHT[3:0]] = {24'd0, weight_q};
    single_table[ADDR_CLUTTER_THR[3:0]] = {16'd0, clutter_thr_q};
    single_table[ADDR_NOTCH_OFFSET[3:0]] = {16'd0, notch_offset_q};
    single_table[ADDR_PRESET_LEVEL[3:0]] = {16'd0, preset_level_q};
  end

  always_comb begin
    cnt_table = '0;
    for (int i = 0; i < 10; i++) begin
      cnt_table[ADDR_CNT_FIRST[3:0] + 4'(i)] = cnt_q[i];
    end
  end

  always_comb begin
    case (read_page)
      6'h00: page_value = single_table[read_word];
      PAGE_NOISE_THR: page_value = {16'd0, noise_thr_q[read_word]};
      PAGE_WIN0: page_value = {20'd0, win0_q[read_word]};
      PAGE_WIN1: page_value = {20'd0, win1_q[read_word]};
      ADDR_CNT_FIRST[9:4]: page_value = cnt_table[read_word];
      default: page_value = '0;
    endcase
  end

  // Reset values, for the read held over the end of the internal reset
  always_comb begin
    reset_value = '0;
    case (dphase_addr_q)
      ADDR_ID: reset_value = BLOCK_ID;
      ADDR_STATUS: reset_value = {28'd0, status_value};
      ADDR_CLUTTER_THR: reset_value = 32'h0000_FFFF;
      default: begin
        if (dphase_addr_q[9:4] == PAGE_NOISE_THR) begin
          reset_value = 32'h0000_FFFF;
        end else if (dphase_addr_q[9:4] == PAGE_WIN0 || dphase_addr_q[9:4] == PAGE_WIN1) begin
          reset_value = 32'h0000_0FFF;
        end
      end
    endcase
  end

  // Field mask of the register written in this cycle, zero if it is not writable
  always_comb begin
    write_mask = '0;
    case (dphase_addr_q)
      ADDR_CTRL: write_mask = 32'h0000_0003;
      ADDR_COL_LEN: write_mask = 32'h0000_00FF;
      ADDR_WEIGHT: write_mask = 32'h0000_00FF;
      ADDR_CLUTTER_THR: write_mask = 32'h0000_FFFF;
      ADDR_NOTCH_OFFSET: write_mask = 32'h0000_FFFF;
      ADDR_PRESET_LEVEL: write_mask = 32'h0000_FFFF;
      default: begin
        if (dphase_addr_q[9:4] == PAGE_NOISE_THR) begin
          write_mask = 32'h0000_FFFF;
        end else if (dphase_addr_q[9:4] == PAGE_WIN0 || dphase_addr_q[9:4] == PAGE_WIN1) begin
          write_mask = 32'h0000_0FFF;
        end
      end
    endcase
  end

  // A read right behind a write of the same register returns the written value
  always_comb begin
    if (wait_exit) begin
      read_value = reset_value;
    end else if (write_now && dphase_addr_q == ahb_haddr[11:2] && write_mask != '0) begin
      read_value = ahb_hwdata & write_mask;
    end else begin
      read_value = page_value;
    end
  end

endmodule
