// Configuration stream and counter snapshot between hclk and clk_core.
module mtd_cfg_cdc (
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             scan_mode,

  // REGISTER FILE SIDE (HCLK)
  input  logic             commit_start,
  input  logic             snapshot_start,
  output logic [5:0]       stream_index,
  input  logic [15:0]      stream_word,
  output logic             commit_busy,
  output logic             snapshot_busy,
  output logic             core_active,
  output logic             core_configured,
  output logic             snapshot_load,
  output logic [9:0][31:0] snapshot_count,    // clk_core, held

  // BANK WRITE PORT (CLK_CORE)
  output logic             cfg_we,
  output logic             cfg_bank,
  output logic [5:0]       cfg_index,
  output logic [15:0]      cfg_data,
  output logic             cfg_new_bank,
  input  logic [1:0]       bank_busy,

  // HELD CONFIGURATION (CLK_CORE)
  output logic             cfg_valid,
  output logic             cfg_enable,
  output logic             cfg_preset,
  output logic [7:0]       cfg_col_len_m1,
  output logic [15:0]      cfg_preset_level,
  output logic             cfg_restart,

  // COUNTERS (CLK_CORE)
  input  logic [9:0][31:0] count
);

  // STREAM INDICES
  localparam logic [5:0] INDEX_LAST_BANK    = 6'd50;
  localparam logic [5:0] INDEX_COL_LEN      = 6'd51;
  localparam logic [5:0] INDEX_PRESET_LEVEL = 6'd52;
  localparam logic [5:0] INDEX_CTRL         = 6'd53;
  localparam logic [5:0] INDEX_END          = 6'd63;

  // HANDSHAKE LINES
  logic word_req_q;      // hclk
  logic snap_req_q;      // hclk
  logic word_ack_q;      // clk_core
  logic snap_ack_q;      // clk_core
  logic core_active_q;   // clk_core
  logic cfg_valid_q;     // clk_core

  // SYNCHRONIZERS

  // These chains have no reset. Each side then sees the other side's real
  // handshake state as soon as its own reset ends, and never a reset value
  // that looks idle.
  logic word_ack_sync;
  logic snap_ack_sync;
  logic word_req_sync;
  logic snap_req_sync;

  mtd_sync #(.WIDTH(4)) u_core_to_hclk_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({cfg_valid_q, core_active_q, snap_ack_q, word_ack_q}),
    .q     ({core_configured, core_active, snap_ack_sync, word_ack_sync})
  );

  mtd_sync #(.WIDTH(2)) u_hclk_to_core_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     ({snap_req_q, word_req_q}),
    .q     ({snap_req_sync, word_req_sync})
  );

  // STREAM SENDER (HCLK)

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_REQ,
    SEND_DROP
  } send_state_t;

  send_state_t send_state_q;
  logic        have_config_q;
  logic        pending_q;
  logic [5:0]  cfg_held_index_q;  // held, no reset
  logic [15:0] cfg_held_data_q;   // held, no reset
  logic        send_start;
  logic        send_next;
  logic        send_done;

  assign send_start = send_state_q == SEND_IDLE && pending_q && core_active && !word_ack_sync;
  assign send_next = send_state_q == SEND_DROP && core_active && !word_ack_sync && cfg_held_index_q != INDEX_END;
  assign send_done = send_state_q == SEND_DROP && core_active && !word_ack_sync && cfg_held_index_q == INDEX_END;

  always_comb begin
    if (send_state_q == SEND_IDLE) begin
      stream_index = '0;
    end else if (cfg_held_index_q == INDEX_CTRL) begin
      stream_index = INDEX_END;
    end else begin
      stream_index = cfg_held_index_q + 6'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (send_start || send_next) begin
      cfg_held_index_q <= stream_index;
      cfg_held_data_q <= stream_word;
    end
  end

  // A core reset seen at any point makes the last committed configuration due again
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      have_config_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      if (commit_start) begin
        have_config_q <= 1'b1;
      end
      if (commit_start || (have_config_q && !core_active)) begin
        pending_q <= 1'b1;
      end else if (send_done) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      send_state_q <= SEND_IDLE;
      word_req_q <= 1'b0;
    end else begin
      case (send_state_q)
        SEND_IDLE: begin
          if (send_start) begin
            send_state_q <= SEND_REQ;
            word_req_q <= 1'b1;
          end
        end
        SEND_REQ: begin
          if (!core_active || word_ack_sync) begin
            word_req_q <= 1'b0;
          end
          if (!core_active) begin
            send_state_q <= SEND_IDLE;
          end else if (word_ack_sync) begin
            send_state_q <= SEND_DROP;
          end
        end
        default: begin
          if (!core_active || send_done) begin
            send_state_q <= SEND_IDLE;
          end else if (send_next) begin
            send_state_q <= SEND_REQ;
            word_req_q <= 1'b1;
          end
        end
      endcase
    end
  end

  assign commit_busy = pending_q;

  // SNAPSHOT REQUESTER (HCLK)

  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_WAIT,
    SNAP_REQ,
    SNAP_DROP
  } snap_state_t;

  snap_state_t snap_state_q;

  assign snapshot_load = snap_state_q == SNAP_REQ && core_active && snap_ack_sync;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      snap_state_q <= SNAP_IDLE;
      snap_req_q <= 1'b0;
    end else begin
      case (snap_state_q)
        SNAP_IDLE: begin
          if (snapshot_start && core_active) begin
            snap_state_q <= SNAP_WAIT;
          end
        end
        SNAP_WAIT: begin
          if (!core_active) begin
            snap_state_q <= SNAP_DROP;
          end else if (!snap_ack_sync) begin
            snap_state_q <= SNAP_REQ;
            snap_req_q <= 1'b1;
          end
        end
        SNAP_REQ: begin
          if (!core_active || snap_ack_sync) begin
            snap_state_q <= SNAP_DROP;
            snap_req_q <= 1'b0;
          end
        end
        default: begin
          if (!snap_ack_sync) begin
            snap_state_q <= SNAP_IDLE;
          end
        end
      endcase
    end
  end

  assign snapshot_busy = snap_state_q != SNAP_IDLE;

  // STREAM RECEIVER (CLK_CORE)

  typedef enum logic [1:0] {
    RECV_WAIT_IDLE,
    RECV_IDLE,
    RECV_WORD,
    RECV_ACK
  } recv_state_t;

  recv_state_t recv_state_q;
  logic        cfg_we_q;
  logic        cfg_new_bank_q;
  logic        cfg_enable_q;
  logic        cfg_preset_q;
  logic [7:0]  cfg_col_len_m1_q;
  logic [15:0] cfg_preset_level_q;
  logic        cfg_restart_q;
  logic [5:0]  cfg_index_q;             // held, no reset
  logic [15:0] cfg_data_q;              // held, no reset
  logic [7:0]  staged_col_len_m1_q;     // held, no reset
  logic [15:0] staged_preset_level_q;   // held, no reset
  logic [1:0]  staged_ctrl_q;           // held, no reset
  logic        bank_word;
  logic        word_accept;
  logic        apply_end;

  assign bank_word = cfg_index_q <= INDEX_LAST_BANK;
  assign word_accept = recv_state_q == RECV_WORD && word_req_sync && (!bank_word || !bank_busy[!cfg_new_bank_q]);
  assign apply_end = word_accept && cfg_index_q == INDEX_END;

  always_ff @(posedge clk_core) begin
    if (recv_state_q == RECV_IDLE && word_req_sync) begin
      cfg_index_q <= cfg_held_index_q;
      cfg_data_q <= cfg_held_data_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (word_accept && cfg_index_q == INDEX_COL_LEN) begin
      staged_col_len_m1_q <= cfg_data_q[7:0];
    end
    if (word_accept && cfg_index_q == INDEX_PRESET_LEVEL) begin
      staged_preset_level_q <= cfg_data_q;
    end
    if (word_accept && cfg_index_q == INDEX_CTRL) begin
      staged_ctrl_q <= cfg_data_q[1:0];
    end
  end

  // After a core reset the request of an abandoned handshake can still be high,
  // since hclk may need four of its cycles to see the reset, so the receiver
  // first waits for it to fall. A word whose request falls before its bank is
  // free is dropped without an acknowledge. Only hresetn does that, and the next
  // transfer writes the bank again from its first word.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      recv_state_q <= RECV_WAIT_IDLE;
      word_ack_q <= 1'b0;
      cfg_we_q <= 1'b0;
    end else begin
      cfg_we_q <= word_accept && bank_word;
      case (recv_state_q)
        RECV_WAIT_IDLE: begin
          if (!word_req_sync) begin
            recv_state_q <= RECV_IDLE;
          end
        end
        RECV_IDLE: begin
          if (word_req_sync) begin
            recv_state_q <= RECV_WORD;
          end
        end
        RECV_WORD: begin
          if (!word_req_sync) begin
            recv_state_q <= RECV_IDLE;
          end else if (word_accept) begin
            recv_state_q <= RECV_ACK;
            word_ack_q <= 1'b1;
          end
        end
        default: begin
          if (!word_req_sync) begin
            recv_state_q <= RECV_IDLE;
            word_ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // HELD CONFIGURATION

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_active_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_new_bank_q <= 1'b0;
      cfg_enable_q <= 1'b0;
      cfg_preset_q <= 1'b0;
      cfg_col_len_m1_q <= '0;
      cfg_preset_level_q <= '0;
      cfg_restart_q <= 1'b0;
    end else begin
      core_active_q <= 1'b1;
      cfg_restart_q <= apply_end && cfg_data_q[0];
      if (apply_end) begin
        cfg_valid_q <= 1'b1;
        cfg_new_bank_q <= !cfg_new_bank_q;
        cfg_enable_q <= staged_ctrl_q[0];
        cfg_preset_q <= staged_ctrl_q[1];
        cfg_col_len_m1_q <= staged_col_len_m1_q;
        cfg_preset_level_q <= staged_preset_level_q;
      end
    end
  end

  assign cfg_we = cfg_we_q;
  assign cfg_bank = !cfg_new_bank_q;
  assign cfg_index = cfg_index_q;
  assign cfg_data = cfg_data_q;
  assign cfg_new_bank = cfg_new_bank_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_enable = cfg_enable_q;
  assign cfg_preset = cfg_preset_q;
  assign cfg_col_len_m1 = cfg_col_len_m1_q;
  assign cfg_preset_level = cfg_preset_level_q;
  assign cfg_restart = cfg_restart_q;

  // SNAPSHOT RESPONDER (CLK_CORE)

  logic             snap_armed_q;
  logic             snap_take;
  logic             snap_gclk;
  logic [9:0][31:0] snap_held_q;

  assign snap_take = snap_armed_q && snap_req_sync && !snap_ack_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snap_armed_q <= 1'b0;
      snap_ack_q <= 1'b0;
    end else begin
      if (!snap_req_sync) begin
        snap_armed_q <= 1'b1;
      end
      snap_ack_q <= snap_armed_q && snap_req_sync;
    end
  end

  mtd_clock_gate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (snap_take),
    .test_enable (scan_mode),
    .gclk        (snap_gclk)
  );

  // Held for the hclk side, so no reset: a core reset during the handshake
  // must not change what hclk may be capturing.
  always_ff @(posedge snap_gclk) begin
    snap_held_q <= count;
  end

  assign snapshot_count = snap_held_q;

endmodule
