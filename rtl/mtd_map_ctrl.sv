// Clutter-map control: map restarts, set swaps, level reads, per-bin sums and write-back.
module mtd_map_ctrl (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  // PIPELINE
  input  logic                  en,

  // CONFIGURATION
  input  logic                  cfg_we,
  input  logic                  cfg_bank,
  input  logic [5:0]            cfg_index,
  input  logic [15:0]           cfg_data,
  input  logic                  cfg_valid,
  input  logic                  cfg_enable,
  input  logic                  cfg_preset,
  input  logic [7:0]            cfg_col_len_m1,
  input  logic [15:0]           cfg_preset_level,
  input  logic                  cfg_restart,
  output logic [1:0]            bank_busy,

  // INPUT STAGE
  output logic                  take_enable,
  output logic                  peek_enable,
  output logic [7:0]            col_len_m1,
  input  logic                  head_valid,
  input  logic [15:0]           head_burst,
  output logic                  start_ok,
  output logic                  start_column,
  output logic                  start_set,
  input  logic                  first_valid,
  input  logic [15:0]           first_burst,
  input  logic                  frame_live,
  input  logic                  frame_accepted,
  input  logic                  frame_bank,
  input  logic                  frame_set,
  input  logic [12:0]           frame_cell,
  input  logic [15:0]           frame_burst,
  input  logic                  frame_end,
  input  logic                  frame_ok,

  // DETECT
  input  logic [15:0]           log_level,
  output logic                  det_valid,
  output logic [3:0]            det_pos,
  output logic [15:0]           det_level,
  output logic                  det_bank,
  output logic [12:0]           det_cell,
  output logic [15:0]           det_burst,

  // MAP STREAM
  output logic                  stream_load,
  output logic                  stream_fill,
  output logic                  stream_set,
  output logic [15:0]           stream_next_tag,
  output logic [15:0]           stream_stored_tag,
  output logic                  stream_data,
  output logic [15:0]           stream_level,
  output logic                  stream_flush,
  output logic [1:0]            set_busy,
  input  logic                  stream_done,
  input  logic                  stream_quiet,
  input  logic                  stream_sram_set,
  input  logic [3:0]            stream_rd_en,
  input  logic [8:0]            stream_rd_addr,
  input  logic [3:0]            stream_wr_en,
  input  logic [8:0]            stream_wr_addr,
  input  logic [31:0]           stream_wr_data,

  // SRAM PORTS, BY SET
  output logic [1:0][3:0]       sram_wr_en,
  output logic [1:0][8:0]       sram_wr_addr,
  output logic [1:0][3:0]       sram_wr_mask,
  output logic [1:0][31:0]      sram_wr_data,
  output logic [1:0][3:0]       sram_rd_en,
  output logic [1:0][8:0]       sram_rd_addr,
  input  logic [1:0][31:0]      sram_rd_data,   // read bus of each set
  output logic [31:0]           stream_rd_data,

  // EVENTS
  output logic                  burst_event,
  output logic                  tag_jump_event
);

  localparam logic [5:0] INDEX_WEIGHT = 6'd50;

  // ceil(2^21 / c) for visits of c = 1 to 32 range cells, indexed by c - 1
  localparam logic [32*22-1:0] RECIPROCAL = {
    22'd65536, 22'd67651, 22'd69906, 22'd72316,
    22'd74899, 22'd77673, 22'd80660, 22'd83887,
    22'd87382, 22'd91181, 22'd95326, 22'd99865,
    22'd104858, 22'd110377, 22'd116509, 22'd123362,
    22'd131072, 22'd139811, 22'd149797, 22'd161320,
    22'd174763, 22'd190651, 22'd209716, 22'd233017,
    22'd262144, 22'd299594, 22'd349526, 22'd419431,
    22'd524288, 22'd699051, 22'd1048576, 22'd2097152
  };

  function automatic logic [3:0] bitreverse(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // MAP STATE
  typedef enum logic [2:0] {
    RUN_OFF,
    RUN_DRAIN,
    RUN_WAIT,
    RUN_LOAD,
    RUN_ACTIVE
  } run_state_t;

  run_state_t  run_state_q;
  logic        enabled;
  logic        enabled_q;
  logic        restart_pending_q;
  logic        stop;
  logic        running;
  logic        drained;
  logic        apply;
  logic        first_start;
  logic        first_loaded;
  logic [7:0]  col_len_m1_q;
  logic        preset_q;
  logic [15:0] preset_level_q;
  logic [15:0] start_tag_q;
  logic        active_set_q;
  logic [15:0] active_tag_q;
  logic        idle_ready_q;
  logic [15:0] idle_tag_q;
  logic        column_fresh_q;
  logic        same_burst;
  logic        idle_match;
  logic        swap;
  logic        jump;

  logic        stream_load_q;
  logic        stream_fill_q;
  logic        stream_set_q;
  logic [15:0] stream_next_tag_q;
  logic [15:0] stream_stored_tag_q;
  logic        stream_data_q;

  // A restart command, or ENABLE applied after having been low, restarts the map.
  assign enabled = cfg_valid && cfg_enable;
  assign stop = !enabled || restart_pending_q;
  assign running = run_state_q == RUN_ACTIVE && !stop;
  assign apply = run_state_q == RUN_DRAIN && drained && enabled;
  assign first_start = run_state_q == RUN_WAIT && !stop && first_valid;
  assign first_loaded = run_state_q == RUN_LOAD && !stop && stream_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state_q <= RUN_OFF;
      enabled_q <= 1'b0;
      restart_pending_q <= 1'b0;
    end else begin
      enabled_q <= enabled;
      if (cfg_restart || (enabled && !enabled_q)) begin
        restart_pending_q <= 1'b1;
      end else if (run_state_q == RUN_DRAIN && drained) begin
        restart_pending_q <= 1'b0;
      end
      case (run_state_q)
        RUN_OFF: begin
          if (enabled) begin
            run_state_q <= RUN_DRAIN;
          end
        end
        RUN_DRAIN: begin
          if (drained && enabled) begin
            run_state_q <= RUN_WAIT;
          end else if (drained) begin
            run_state_q <= RUN_OFF;
          end
        end
        RUN_WAIT: begin
          if (stop) begin
            run_state_q <= RUN_DRAIN;
          end else if (first_valid) begin
            run_state_q <= RUN_LOAD;
          end
        end
        RUN_LOAD: begin
          if (stop) begin
            run_state_q <= RUN_DRAIN;
          end else if (stream_done) begin
            run_state_q <= RUN_ACTIVE;
          end
        end
        default: begin
          if (stop) begin
            run_state_q <= RUN_DRAIN;
          end
        end
      endcase
    end
  end

  // Column length and preset settings are applied only here, with both sets empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_len_m1_q <= '0;
      preset_q <= 1'b0;
      preset_level_q <= '0;
    end else if (apply) begin
      col_len_m1_q <= cfg_col_len_m1;
      preset_q <= cfg_preset;
      preset_level_q <= cfg_preset_level;
    end
  end

  // SET SWAP AND TAG JUMP
  // Decided while the new burst's first sample waits at a frame boundary, so a ready
  // idle set costs no cycle.
  assign same_burst = head_burst == active_tag_q;
  assign idle_match = idle_ready_q && idle_tag_q == head_burst;
  assign swap = running && head_valid && !same_burst && idle_match;
  assign jump = running && head_valid && !same_burst && idle_ready_q && !idle_match;

  assign start_ok = running && head_valid && (same_burst || idle_match);
  assign start_column = column_fresh_q || swap;
  assign start_set = active_set_q ^ swap;

  always_ff @(posedge clk) begin
    if (first_start) begin
      start_tag_q <= first_burst;
    end
    if (first_loaded) begin
      active_tag_q <= start_tag_q;
    end else if (swap) begin
      active_tag_q <= head_burst;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set_q <= 1'b0;
      idle_ready_q <= 1'b0;
      idle_tag_q <= '0;
      column_fresh_q <= 1'b0;
    end else begin
      if (first_loaded) begin
        active_set_q <= 1'b0;
      end else if (swap) begin
        active_set_q <= !active_set_q;
      end

      if (apply || first_loaded || swap || jump) begin
        idle_ready_q <= 1'b0;
      end else if (run_state_q == RUN_ACTIVE && stream_done) begin
        idle_ready_q <= 1'b1;
      end

      if (first_loaded) begin
        idle_tag_q <= start_tag_q + 16'd1;
      end else if (swap) begin
        idle_tag_q <= head_burst + 16'd1;
      end else if (jump) begin
        idle_tag_q <= head_burst;
      end

      if (first_loaded) begin
        column_fresh_q <= 1'b1;
      end else if (start_ok) begin
        column_fresh_q <= 1'b0;
      end
    end
  end

  // STREAM COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_load_q <= 1'b0;
      stream_fill_q <= 1'b0;
    end else begin
      stream_load_q <= (first_start && !preset_q) || first_loaded || swap || jump;
      stream_fill_q <= first_start && preset_q;
    end
  end

  always_ff @(posedge clk) begin
    if (first_start) begin
      stream_set_q <= 1'b0;
      stream_next_tag_q <= first_burst;
      stream_stored_tag_q <= '0;
      stream_data_q <= 1'b0;
    end else if (first_loaded) begin
      stream_set_q <= 1'b1;
      stream_next_tag_q <= start_tag_q + 16'd1;
      stream_stored_tag_q <= '0;
      stream_data_q <= 1'b0;
    end else if (swap) begin
      stream_set_q <= active_set_q;
      stream_next_tag_q <= head_burst + 16'd1;
      stream_stored_tag_q <= active_tag_q;
      stream_data_q <= 1'b1;
    end else if (jump) begin
      stream_set_q <= !active_set_q;
      stream_next_tag_q <= head_burst;
      stream_stored_tag_q <= '0;
      stream_data_q <= 1'b0;
    end
  end

  assign take_enable = running;
  assign peek_enable = run_state_q == RUN_WAIT;
  assign col_len_m1 = col_len_m1_q;

  assign stream_load = stream_load_q;
  assign stream_fill = stream_fill_q;
  assign stream_set = stream_set_q;
  assign stream_next_tag = stream_next_tag_q;
  assign stream_stored_tag = stream_stored_tag_q;
  assign stream_data = stream_data_q;
  assign stream_level = preset_level_q;
  assign stream_flush = run_state_q == RUN_OFF || run_state_q == RUN_DRAIN;

  assign burst_event = first_loaded || swap;
  assign tag_jump_event = jump;

  // WEIGHT BANKS
  logic [7:0] weight_q [2];

  always_ff @(posedge clk) begin
    if (cfg_we && cfg_index == INDEX_WEIGHT) begin
      weight_q[cfg_bank] <= cfg_data[7:0];
    end
  end

  // DETECT POSITION
  // Bin positions reach detect 29 enabled cycles after their samples, so the detect
  // position runs three ahead of the input position. It has a counter of its own, which
  // keeps the input position's load off the selects below.
  logic [3:0] det_pos_q;
  logic [3:0] next_pos_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_pos_q <= 4'd3;
      next_pos_q <= 4'd4;
    end else if (en) begin
      det_pos_q <= det_pos_q + 4'd1;
      next_pos_q <= next_pos_q + 4'd1;
    end
  end

  // RANGE CELL RECORDS
  // r1 holds the range cell that has just been received, and det the one whose bins
  // are at the detect input. det takes over from r1 before bin position 0.
  logic        new_visit;
  logic        open_q;
  logic [7:0]  open_cell_q;
  logic [4:0]  open_count_q;  // range cells in the visit, less one
  logic        open_buf_q;

  logic        r1_valid_q;
  logic        r1_first_q;
  logic [4:0]  r1_count_q;
  logic        r1_buf_q;
  logic        r1_bank_q;
  logic        r1_set_q;
  logic [12:0] r1_cell_q;
  logic [15:0] r1_burst_q;

  logic        det_valid_q;
  logic        det_first_q;
  logic [4:0]  det_count_q;
  logic        det_buf_q;
  logic        det_bank_q;
  logic        det_set_q;
  logic [12:0] det_cell_q;
  logic [15:0] det_burst_q;

  logic        record_end;
  logic        record_shift;

  assign record_end = frame_end && frame_ok;
  assign record_shift = en && det_pos_q == 4'd15;
  assign new_visit = !open_q || frame_cell[12:5] != open_cell_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      open_buf_q <= 1'b0;
      r1_valid_q <= 1'b0;
      det_valid_q <= 1'b0;
    end else begin
      if (apply || swap) begin
        open_q <= 1'b0;
      end else if (record_end) begin
        open_q <= 1'b1;
      end
      if (record_end && new_visit) begin
        open_buf_q <= !open_buf_q;
      end
      if (frame_end) begin
        r1_valid_q <= frame_ok;
      end
      if (record_shift) begin
        det_valid_q <= r1_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_end) begin
      open_cell_q <= frame_cell[12:5];
      open_count_q <= new_visit ? 5'd0 : open_count_q + 5'd1;
      r1_first_q <= new_visit;
      r1_count_q <= new_visit ? 5'd0 : open_count_q + 5'd1;
      r1_buf_q <= new_visit ? !open_buf_q : open_buf_q;
      r1_bank_q <= frame_bank;
      r1_set_q <= frame_set;
      r1_cell_q <= frame_cell;
      r1_burst_q <= frame_burst;
    end
    if (record_shift) begin
      det_first_q <= r1_first_q;
      det_count_q <= r1_count_q;
      det_buf_q <= r1_buf_q;
      det_bank_q <= r1_bank_q;
      det_set_q <= r1_set_q;
      det_cell_q <= r1_cell_q;
      det_burst_q <= r1_burst_q;
    end
  end

  // LEVEL READ
  // The first range cell of a visit reads its map cell as soon as the cell is complete:
  // eight words, one bank of its set per cycle, since the banks of a set share one read
  // bus. Word i lies in bank i mod 4 at half i / 4. The reads run on the free clock, and
  // each word lands in the bus register three cycles after its read and in the level
  // buffer that the visit owns one cycle later. The last word is there at detect position
  // 15, when the visit's first level is fetched.
  logic        read_q;
  logic [2:0]  read_word_q;
  logic [3:0]  land_q;
  logic [2:0]  land_word_q;
  logic        read_set_q;
  logic        read_buf_q;
  logic [7:0]  read_cell_q;
  logic        read_start;
  logic        read_busy;
  logic [1:0][31:0] rd_bus_q;
  logic [31:0] level_word;

  assign read_start = record_end && new_visit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      land_q <= '0;
    end else begin
      if (read_start) begin
        read_q <= 1'b1;
      end else if (read_word_q == 3'd7) begin
        read_q <= 1'b0;
      end
      land_q <= {land_q[2:0], read_q};
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_word_q <= '0;
      land_word_q <= '0;
      read_set_q <= frame_set;
      read_buf_q <= !open_buf_q;
      read_cell_q <= frame_cell[12:5];
    end else begin
      if (read_q) begin
        read_word_q <= read_word_q + 3'd1;
      end
      if (land_q[3]) begin
        land_word_q <= land_word_q + 3'd1;
      end
    end
  end

  assign read_busy = read_q || land_q != '0;

  // READ BUS REGISTERS
  // Each set's bus carries only the word that landed in that cycle, or zero, so these run
  // on the free clock. Map-out takes its words from here as well.
  always_ff @(posedge clk) begin
    rd_bus_q <= sram_rd_data;
  end

  assign level_word = read_set_q ? rd_bus_q[1] : rd_bus_q[0];
  assign stream_rd_data = stream_sram_set ? rd_bus_q[1] : rd_bus_q[0];

  // LEVEL BUFFERS
  // Two buffers by visit, indexed by bin. A visit's buffer is written only after the
  // visit two before it has left detect.
  logic [15:0] level_q [2][16];

  for (genvar b = 0; b < 2; b++) begin : g_level_buf
    for (genvar i = 0; i < 8; i++) begin : g_word
      localparam int K = i % 4;
      localparam int H = i / 4;

      logic        word_clk;
      logic        word_we;
      logic [31:0] pair;

      assign word_we = land_q[3] && land_word_q == 3'(i) && read_buf_q == b;

      mtd_clock_gate u_cg_level (
        .clk         (clk),
        .enable      (word_we),
        .test_enable (scan_mode),
        .gclk        (word_clk)
      );

      always_ff @(posedge word_clk) begin
        pair <= level_word;
      end

      assign level_q[b][4*K+2*H] = pair[15:0];
      assign level_q[b][4*K+2*H+1] = pair[31:16];
    end
  end

  // DETECT SIDEBAND
  // The level and the running sum of the next bin are fetched one enabled cycle ahead,
  // so detect and the update start from registers.
  logic        next_buf;
  logic [15:0] det_level_q;
  logic [20:0] acc_q [16];
  logic [20:0] acc_next_q;
  logic        det_take;

  assign det_pos = det_pos_q;
  assign next_buf = det_pos_q == 4'd15 ? r1_buf_q : det_buf_q;
  assign det_take = en && det_valid_q;

  always_ff @(posedge clk) begin
    if (en) begin
      det_level_q <= level_q[next_buf][bitreverse(next_pos_q)];
      acc_next_q <= acc_q[bitreverse(next_pos_q)];
    end
  end

  assign det_valid = det_valid_q;
  assign det_level = det_level_q;
  assign det_bank = det_bank_q;
  assign det_cell = det_cell_q;
  assign det_burst = det_burst_q;

  // MAP UPDATE
  // Every range cell of a visit writes new = M + ((mean - M) * w >>> 8) from the sums so
  // far, so the map cell holds the visit's update after its last range cell without
  // waiting for the next visit to begin. The stored level M of the visit stays in its
  // level buffer, and no visit reads a map cell that an earlier visit of the column wrote.
  // The update runs on the free clock, and each bin carries its target {set, map cell, bin}
  // down the stages.
  localparam int STAGES = 7;

  logic [STAGES:1]   upd_valid_q;
  logic [12:0]       upd_target_q [1:STAGES];
  logic [15:0]       upd_level_q [1:STAGES];
  logic [7:0]        upd_weight_q [1:5];
  logic [STAGES:1]   upd_clk;
  logic [15:0]       upd1_log_q;
  logic [20:0]       upd1_acc_q;
  logic              upd1_first_q;
  logic [21:0]       upd1_recip_q;
  logic [20:0]       sum;
  logic [20:0]       upd2_sum_q;
  logic [21:0]       upd2_recip_q;
  logic [26:0]       upd3_part_q [4];
  logic [15:0]       upd4_mean_q;
  logic signed [16:0] upd5_diff_q;
  logic signed [16:0] upd6_step_q;
  logic [15:0]       upd7_new_q;
  logic [42:0]       product;
  logic signed [24:0] scaled;
  logic [16:0]       updated;
  logic              update_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid_q <= '0;
    end else begin
      upd_valid_q <= {upd_valid_q[STAGES-1:1], det_take};
    end
  end

  assign update_busy = upd_valid_q != '0;

  // Target, stored level and weight move along with the bin
  for (genvar k = 1; k <= STAGES; k++) begin : g_upd_stage
    logic        stage_clk;
    logic        stage_we;
    logic [12:0] target;
    logic [12:0] target_d;
    logic [15:0] level;
    logic [15:0] level_d;

    if (k == 1) begin : g_first
      assign stage_we = det_take;
      assign target_d = {det_set_q, det_cell_q[12:5], bitreverse(det_pos_q)};
      assign level_d = det_level_q;
    end else begin : g_next
      assign stage_we = upd_valid_q[k-1];
      assign target_d = upd_target_q[k-1];
      assign level_d = upd_level_q[k-1];
    end

    mtd_clock_gate u_cg_upd (
      .clk         (clk),
      .enable      (stage_we),
      .test_enable (scan_mode),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      target <= target_d;
      level <= level_d;
    end

    assign upd_clk[k] = stage_clk;
    assign upd_target_q[k] = target;
    assign upd_level_q[k] = level;

    if (k == 1) begin : g_weight
      logic [7:0] weight;

      always_ff @(posedge stage_clk) begin
        weight <= weight_q[det_bank_q];
      end

      assign upd_weight_q[k] = weight;
    end else if (k <= 5) begin : g_weight
      logic [7:0] weight;

      always_ff @(posedge stage_clk) begin
        weight <= upd_weight_q[k-1];
      end

      assign upd_weight_q[k] = weight;
    end
  end

  // Log level, running sum and reciprocal of the visit's range cells so far
  always_ff @(posedge upd_clk[1]) begin
    upd1_log_q <= log_level;
    upd1_acc_q <= acc_next_q;
    upd1_first_q <= det_first_q;
    upd1_recip_q <= RECIPROCAL[22*det_count_q +: 22];
  end

  assign sum = upd1_first_q ? 21'(upd1_log_q) : upd1_acc_q + 21'(upd1_log_q);

  // PER-BIN SUMS
  // The sum of a bin is formed one stage into the update and written back there, one
  // clock after detect. The next read of that bin is at least 15 enabled cycles later.
  for (genvar k = 0; k < 16; k++) begin : g_acc
    logic        acc_clk;
    logic        acc_we;
    logic [20:0] total;

    assign acc_we = upd_valid_q[1] && upd_target_q[1][3:0] == 4'(k);

    mtd_clock_gate u_cg_acc (
      .clk         (clk),
      .enable      (acc_we),
      .test_enable (scan_mode),
      .gclk        (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      total <= sum;
    end

    assign acc_q[k] = total;
  end

  always_ff @(posedge upd_clk[2]) begin
    upd2_sum_q <= sum;
    upd2_recip_q <= upd1_recip_q;
  end

  // Partial products of the mean, one for each six bits of the reciprocal
  always_ff @(posedge upd_clk[3]) begin
    upd3_part_q[0] <= upd2_sum_q * upd2_recip_q[5:0];
    upd3_part_q[1] <= upd2_sum_q * upd2_recip_q[11:6];
    upd3_part_q[2] <= upd2_sum_q * upd2_recip_q[17:12];
    upd3_part_q[3] <= 27'(upd2_sum_q * upd2_recip_q[21:18]);
  end

  // Mean. It is below 2^16 because the sum is below 2^21.
  assign product = 43'(upd3_part_q[0]) + {10'd0, upd3_part_q[1], 6'd0} + {4'd0, upd3_part_q[2], 12'd0}
                 + {upd3_part_q[3][24:0], 18'd0};

  always_ff @(posedge upd_clk[4]) begin
    upd4_mean_q <= product[36:21];
  end

  // Mean less the stored level, then the weighted step
  assign scaled = upd5_diff_q * $signed({1'b0, upd_weight_q[5]});

  always_ff @(posedge upd_clk[5]) begin
    upd5_diff_q <= $signed({1'b0, upd4_mean_q}) - $signed({1'b0, upd_level_q[4]});
  end

  always_ff @(posedge upd_clk[6]) begin
    upd6_step_q <= scaled[24:8];
  end

  // New level, always between the mean and M
  assign updated = 17'(upd_level_q[6]) + upd6_step_q;

  always_ff @(posedge upd_clk[7]) begin
    upd7_new_q <= updated[15:0];
  end

  // SRAM PORTS
  // Port 1 of a set serves level reads while the set is active and map-out while it is
  // idle, port 0 the update and then map-in. The old set's last update and level read
  // finish before the stream starts on it, so the two never meet on one set.
  // Writes leave through a register of their own, so that the wires along the strip to the
  // write registers at the macros run from flop to flop. The busy flags count that register.
  logic [1:0][3:0]  sram_wr_en_q;
  logic [1:0][8:0]  sram_wr_addr_q;
  logic [1:0][3:0]  sram_wr_mask_q;
  logic [1:0][31:0] sram_wr_data_q;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic        level_read;
    logic        update_write;
    logic        stream_owns;
    logic [3:0]  wr_en;
    logic [8:0]  wr_addr;
    logic [3:0]  wr_mask;
    logic [31:0] wr_data;
    logic        write_clk;

    assign level_read = read_q && read_set_q == s;
    assign update_write = upd_valid_q[STAGES] && upd_target_q[STAGES][12] == s;
    assign stream_owns = stream_sram_set == s;

    always_comb begin
      if (level_read) begin
        sram_rd_en[s] = 4'b0001 << read_word_q[1:0];
        sram_rd_addr[s] = {read_cell_q, read_word_q[2]};
      end else begin
        sram_rd_en[s] = stream_owns ? stream_rd_en : 4'b0000;
        sram_rd_addr[s] = stream_rd_addr;
      end

      if (update_write) begin
        wr_en = 4'b0001 << upd_target_q[STAGES][3:2];
        wr_addr = {upd_target_q[STAGES][11:4], upd_target_q[STAGES][1]};
        wr_mask = upd_target_q[STAGES][0] ? 4'b1100 : 4'b0011;
        wr_data = {upd7_new_q, upd7_new_q};
      end else begin
        wr_en = stream_owns ? stream_wr_en : 4'b0000;
        wr_addr = stream_wr_addr;
        wr_mask = 4'b1111;
        wr_data = stream_wr_data;
      end
    end

    mtd_clock_gate u_cg_write (
      .clk         (clk),
      .enable      (wr_en != 4'b0000),
      .test_enable (scan_mode),
      .gclk        (write_clk)
    );

    always_ff @(posedge write_clk) begin
      sram_wr_addr_q[s] <= wr_addr;
      sram_wr_mask_q[s] <= wr_mask;
      sram_wr_data_q[s] <= wr_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_wr_en_q[s] <= '0;
      end else begin
        sram_wr_en_q[s] <= wr_en;
      end
    end
  end

  assign sram_wr_en = sram_wr_en_q;
  assign sram_wr_addr = sram_wr_addr_q;
  assign sram_wr_mask = sram_wr_mask_q;
  assign sram_wr_data = sram_wr_data_q;

  // BUSY FLAGS
  // A range cell holds its configuration bank until its last bin has passed detect, where
  // the weight is copied into the update. Its set stays busy until its last write has left
  // the write register.
  assign drained = !frame_live && !r1_valid_q && !det_valid_q && !read_busy && !update_busy
                && sram_wr_en_q == '0 && stream_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy <= '0;
      set_busy <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        bank_busy[i] <= (frame_accepted && frame_bank == 1'(i))
                     || (r1_valid_q && r1_bank_q == 1'(i))
                     || (det_valid_q && det_bank_q == 1'(i));
        set_busy[i] <= (frame_accepted && frame_set == 1'(i))
                    || (r1_valid_q && r1_set_q == 1'(i))
                    || (det_valid_q && det_set_q == 1'(i))
                    || (read_busy && read_set_q == 1'(i))
                    || sram_wr_en_q[i] != '0;
        for (int stage = 1; stage <= STAGES; stage++) begin
          if (upd_valid_q[stage] && upd_target_q[stage][12] == 1'(i)) begin
            set_busy[i] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
