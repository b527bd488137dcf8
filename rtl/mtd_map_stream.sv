// Map-out and map-in of the idle set over the map links, and the preset fill.
module mtd_map_stream (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  // COMMANDS
  input  logic                  cmd_load,
  input  logic                  cmd_fill,
  input  logic                  cmd_set,
  input  logic [15:0]           cmd_next_tag,
  input  logic [15:0]           cmd_stored_tag,
  input  logic                  cmd_data,
  input  logic [15:0]           cmd_level,
  input  logic                  flush,
  input  logic [7:0]            col_len_m1,
  input  logic [1:0]            set_busy,
  output logic                  done,
  output logic                  quiet,

  // SRAM OF THE STREAMING SET
  output logic                  sram_set,
  output logic [3:0]            rd_en,
  output logic [8:0]            rd_addr,
  input  logic [31:0]           rd_data,        // registered read bus of the set
  output logic [3:0]            wr_en,
  output logic [8:0]            wr_addr,
  output logic [31:0]           wr_data,

  // MAP-OUT LINK
  output logic                  mapout_valid,
  input  logic                  mapout_ready,
  output logic [63:0]           mapout_data,
  output logic                  mapout_last,

  // MAP-IN LINK
  input  logic                  mapin_valid,
  output logic                  mapin_ready,
  input  logic [63:0]           mapin_data,
  input  logic                  mapin_last,

  // EVENTS
  output logic                  tag_error_event,
  output logic                  frame_error_event
);

  // JOB
  // A load job sends one request, with the set's processed column when it has one, and
  // asks again with a header-only request until a complete column has been written.
  logic        job_q;
  logic        job_set_q;
  logic [15:0] job_next_tag_q;
  logic [15:0] job_stored_tag_q;
  logic        job_data_q;      // the next request carries the column
  logic        request_due_q;
  logic        loaded_q;
  logic        fill_q;
  logic [8:0]  fill_addr_q;
  logic [15:0] fill_level_q;
  logic [9:0]  last_word;
  logic [8:0]  last_fill_addr;
  logic        out_idle;
  logic        job_done;
  logic        fill_done;

  assign last_word = {col_len_m1, 2'b11};
  assign last_fill_addr = {col_len_m1, 1'b1};

  // MAP-OUT STATE
  logic        send_data_q;      // data words of a column are being read
  logic [9:0]  read_word_q;
  logic        read_half_q;
  logic [10:0] words_read_q;     // map-in may write words below this count
  logic [1:0]  credits_q;        // words read or queued and not yet sent
  logic [3:0]  land_low_q;
  logic [3:0]  land_high_q;
  logic [3:0]  land_last_q;
  logic        stage_full_q;
  logic        stage_last_q;
  logic        stage_header_q;
  logic [63:0] stage_data_q;
  logic        out_valid_q;
  logic        out_last_q;
  logic        out_header_q;
  logic [63:0] out_data_q;
  logic        header_sent_q;
  logic        header_issue;
  logic        word_issue;
  logic        reads_landing;
  logic        out_load;
  logic        sent;
  logic [63:0] header;
  logic        stage_clk;
  logic        out_clk;

  // MAP-IN STATE
  typedef enum logic [1:0] {
    IN_HEADER,
    IN_DATA,
    IN_DISCARD,
    IN_RESYNC                    // an answer ended without its last
  } in_state_t;

  in_state_t   in_state_q;
  logic [7:0]  answers_q;        // requests sent and not yet answered to their last word
  logic        in_full_q;
  logic        in_last_q;
  logic [63:0] in_data_q;
  logic        in_ready_q;
  logic [9:0]  in_word_q;
  logic        in_half_q;
  logic        in_take;
  logic        in_header;
  logic        in_discard;
  logic        in_tail;
  logic        in_resync_tag;
  logic        in_write;
  logic        in_consume;
  logic        in_full_d;
  logic        in_end;
  logic        in_end_next;
  logic        tag_error;
  logic        frame_error;
  logic        column_written;
  logic        ask_again;
  logic [7:0]  answers_d;
  logic        in_clk;

  // JOB CONTROL
  assign out_idle = !send_data_q && credits_q == 2'd0 && !reads_landing;
  assign job_done = job_q && loaded_q && !request_due_q && out_idle;
  assign fill_done = fill_q && fill_addr_q == last_fill_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_q <= 1'b0;
      request_due_q <= 1'b0;
      loaded_q <= 1'b0;
      fill_q <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= job_done || fill_done;
      if (flush) begin
        job_q <= 1'b0;
        request_due_q <= 1'b0;
        fill_q <= 1'b0;
      end else begin
        if (cmd_load) begin
          job_q <= 1'b1;
        end else if (job_done) begin
          job_q <= 1'b0;
        end
        if (cmd_load || ask_again) begin
          request_due_q <= 1'b1;
        end else if (header_issue) begin
          request_due_q <= 1'b0;
        end
        if (cmd_fill) begin
          fill_q <= 1'b1;
        end else if (fill_done) begin
          fill_q <= 1'b0;
        end
      end
      if (cmd_load || ask_again) begin
        loaded_q <= 1'b0;
      end else if (column_written) begin
        loaded_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_load || cmd_fill) begin
      job_set_q <= cmd_set;
    end
    if (cmd_load) begin
      job_next_tag_q <= cmd_next_tag;
      job_stored_tag_q <= cmd_stored_tag;
    end
    if (cmd_fill) begin
      fill_level_q <= cmd_level;
    end
    if (cmd_fill) begin
      fill_addr_q <= '0;
    end else if (fill_q) begin
      fill_addr_q <= fill_addr_q + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_data_q <= 1'b0;
    end else if (cmd_load) begin
      job_data_q <= cmd_data;
    end else if (header_issue) begin
      job_data_q <= 1'b0;
    end
  end

  // MAP-OUT
  // A request leaves as a header and, for a processed column, its 4L data words. Each
  // word takes two reads on port 1 of one bank, which land on the set's read bus register
  // four cycles later. A word's reads are issued only when the stage and output registers
  // have room for it, so no read can land on a full stage.
  assign header = {16'd0, col_len_m1, 7'd0, job_data_q, job_data_q ? job_stored_tag_q : 16'd0,
                   job_next_tag_q};
  assign reads_landing = land_low_q != '0 || land_high_q != '0;
  assign header_issue = job_q && request_due_q && !flush && !send_data_q && !reads_landing
                     && credits_q != 2'd2 && !(job_data_q && set_busy[job_set_q]);
  assign word_issue = send_data_q && !read_half_q && credits_q != 2'd2;
  assign sent = out_valid_q && mapout_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_data_q <= 1'b0;
      read_half_q <= 1'b0;
      credits_q <= '0;
      land_low_q <= '0;
      land_high_q <= '0;
      header_sent_q <= 1'b0;
    end else begin
      if (header_issue) begin
        send_data_q <= job_data_q;
      end else if (read_half_q && read_word_q == last_word) begin
        send_data_q <= 1'b0;
      end
      if (word_issue) begin
        read_half_q <= 1'b1;
      end else begin
        read_half_q <= 1'b0;
      end
      credits_q <= credits_q + 2'(header_issue || word_issue) - 2'(sent);
      land_low_q <= {land_low_q[2:0], word_issue};
      land_high_q <= {land_high_q[2:0], read_half_q};
      header_sent_q <= sent && out_header_q;
    end
  end

  always_ff @(posedge clk) begin
    if (header_issue) begin
      read_word_q <= '0;
    end else if (read_half_q) begin
      read_word_q <= read_word_q + 10'd1;
    end
    land_last_q <= {land_last_q[2:0], read_half_q && read_word_q == last_word};
  end

  // Map-in may write a word once both of its reads have been issued
  always_ff @(posedge clk) begin
    if (header_issue) begin
      words_read_q <= job_data_q ? 11'd0 : {1'b0, last_word} + 11'd1;
    end else if (read_half_q) begin
      words_read_q <= words_read_q + 11'd1;
    end
  end

  // Stage register: the header, or a word assembled from its two landed reads. The output
  // register loads only when it is empty, so words leave at most one every two cycles.
  assign out_load = stage_full_q && !out_valid_q;

  mtd_clock_gate u_cg_stage (
    .clk         (clk),
    .enable      (header_issue || land_low_q[3] || land_high_q[3]),
    .test_enable (scan_mode),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (header_issue) begin
      stage_data_q <= header;
      stage_last_q <= !job_data_q;
      stage_header_q <= 1'b1;
    end else begin
      if (land_low_q[3]) begin
        stage_data_q[31:0] <= rd_data;
      end
      if (land_high_q[3]) begin
        stage_data_q[63:32] <= rd_data;
        stage_last_q <= land_last_q[3];
      end
      stage_header_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_full_q <= 1'b0;
    end else if (header_issue || land_high_q[3]) begin
      stage_full_q <= 1'b1;
    end else if (out_load) begin
      stage_full_q <= 1'b0;
    end
  end

  // Output register
  mtd_clock_gate u_cg_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_mode),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= stage_data_q;
    out_header_q <= stage_header_q;
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
    end else begin
      out_last_q <= stage_last_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
    end else if (sent) begin
      out_valid_q <= 1'b0;
    end
  end

  assign mapout_valid = out_valid_q;
  assign mapout_data = out_data_q;
  assign mapout_last = out_last_q;

  // MAP-IN
  // Words of an answer are taken into the input register one at a time. A data word is
  // written in two cycles, one half to each address of its bank, after map-out has read
  // that word of the same set.
  assign in_take = mapin_valid && in_ready_q;
  assign in_resync_tag = in_data_q[15:0] == job_next_tag_q;
  assign in_header = in_full_q && (in_state_q == IN_HEADER
                                   || (in_state_q == IN_RESYNC && (!in_last_q || in_resync_tag)));
  assign in_tail = in_full_q && in_state_q == IN_RESYNC && in_last_q && !in_resync_tag;
  assign in_discard = in_full_q && (in_state_q == IN_DISCARD || (in_state_q == IN_DATA && flush));
  assign in_write = in_full_q && in_state_q == IN_DATA && !flush
                 && ({1'b0, in_word_q} < words_read_q || in_half_q);
  assign in_consume = in_header || in_tail || in_discard || (in_write && in_half_q);

  assign tag_error = in_header && !flush && !in_last_q && in_data_q[15:0] != job_next_tag_q;
  assign frame_error = (in_header && !flush && in_last_q)
                    || (in_write && in_half_q && (in_last_q != (in_word_q == last_word)));
  assign column_written = in_write && in_half_q && in_word_q == last_word;
  assign ask_again = (in_header && !flush && (in_last_q || tag_error))
                  || (in_write && in_half_q && in_last_q && in_word_q != last_word);

  // An answer ends at its last or, when that is missing, after data word 4L-1, whether it
  // is written or discarded. The word after a missing last is taken as the faulty answer's
  // tail when it carries a last and its bits 15:0 differ from the requested tag. Otherwise
  // it is the next answer's header, with or without a last, so an answer that follows at
  // once is neither lost nor waited for.
  assign in_end = (in_header && in_last_q)
               || ((in_discard || (in_write && in_half_q)) && (in_last_q || in_word_q == last_word));
  assign in_end_next = in_write && !in_half_q && (in_last_q || in_word_q == last_word);
  assign answers_d = answers_q + 8'(header_sent_q) - 8'(in_end);
  assign in_full_d = (in_full_q && !in_consume) || in_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_state_q <= IN_HEADER;
      answers_q <= '0;
      in_full_q <= 1'b0;
      in_ready_q <= 1'b0;
      in_half_q <= 1'b0;
    end else begin
      answers_q <= answers_d;
      in_full_q <= in_full_d;
      in_ready_q <= answers_d - 8'(in_end_next) != 8'd0 && (!in_full_d || (in_write && !in_half_q));
      if (in_consume) begin
        in_half_q <= 1'b0;
      end else if (in_write) begin
        in_half_q <= 1'b1;
      end
      case (in_state_q)
        IN_HEADER: begin
          if (in_header && !in_last_q && (flush || tag_error)) begin
            in_state_q <= IN_DISCARD;
          end else if (in_header && !in_last_q) begin
            in_state_q <= IN_DATA;
          end
        end
        IN_DATA: begin
          if (in_discard || (in_write && in_half_q)) begin
            if (in_last_q) begin
              in_state_q <= IN_HEADER;
            end else if (in_word_q == last_word) begin
              in_state_q <= IN_RESYNC;
            end else if (in_discard) begin
              in_state_q <= IN_DISCARD;
            end
          end
        end
        IN_DISCARD: begin
          if (in_discard && in_last_q) begin
            in_state_q <= IN_HEADER;
          end else if (in_discard && in_word_q == last_word) begin
            in_state_q <= IN_RESYNC;
          end
        end
        default: begin
          if (in_tail || (in_header && in_last_q)) begin
            in_state_q <= IN_HEADER;
          end else if (in_header && !in_last_q && (flush || tag_error)) begin
            in_state_q <= IN_DISCARD;
          end else if (in_header && !in_last_q) begin
            in_state_q <= IN_DATA;
          end
        end
      endcase
    end
  end

  mtd_clock_gate u_cg_in (
    .clk         (clk),
    .enable      (in_take),
    .test_enable (scan_mode),
    .gclk        (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= mapin_data;
    in_last_q <= mapin_last;
  end

  always_ff @(posedge clk) begin
    if (in_header) begin
      in_word_q <= '0;
    end else if (in_discard || (in_write && in_half_q)) begin
      in_word_q <= in_word_q + 10'd1;
    end
  end

  assign mapin_ready = in_ready_q;

  // SRAM REQUESTS
  // The read address is that of the word being issued, or its second half. A data word
  // j of the link holds map cell j / 4 in bank j mod 4.
  assign sram_set = job_set_q;

  always_comb begin
    rd_en = '0;
    if (word_issue || read_half_q) begin
      rd_en[read_word_q[1:0]] = 1'b1;
    end
    rd_addr = {read_word_q[9:2], read_half_q};

    wr_en = '0;
    if (fill_q) begin
      wr_en = 4'b1111;
      wr_addr = fill_addr_q;
      wr_data = {fill_level_q, fill_level_q};
    end else begin
      if (in_write) begin
        wr_en[in_word_q[1:0]] = 1'b1;
      end
      wr_addr = {in_word_q[9:2], in_half_q};
      wr_data = in_half_q ? in_data_q[63:32] : in_data_q[31:0];
    end
  end

  // STATUS
  assign quiet = !job_q && !fill_q && out_idle && !out_valid_q && !stage_full_q && answers_q == '0
              && !header_sent_q && !in_full_q && (in_state_q == IN_HEADER || in_state_q == IN_RESYNC);

  assign tag_error_event = tag_error;
  assign frame_error_event = frame_error;

endmodule
