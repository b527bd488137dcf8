// Burst input: skid buffer, frame position, pipeline enable and range cell checks.
module mtd_in_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // BURST INPUT
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [12:0] in_cell,
  input  logic [15:0] in_burst,

  // PIPELINE
  input  logic        hold,
  output logic        en,
  output logic [3:0]  pos,            // frame position of the sample taken at this edge
  output logic [63:0] sample,
  output logic        sample_bank,

  // FRAME START
  input  logic        take_enable,    // samples may be taken outside a frame
  input  logic        peek_enable,
  input  logic        new_bank,
  input  logic [7:0]  col_len_m1,
  output logic        head_valid,     // a first sample is offered to a frame boundary
  output logic [15:0] head_burst,
  input  logic        start_ok,
  input  logic        start_column,   // the range cell opens a column
  input  logic        start_set,
  output logic        first_valid,    // a sample is waiting or offered
  output logic [15:0] first_burst,

  // FRAME RECORD
  output logic        frame_live,
  output logic        frame_accepted, // live and not dropped
  output logic        frame_bank,
  output logic        frame_set,
  output logic [12:0] frame_cell,
  output logic [15:0] frame_burst,
  output logic        frame_end,      // position 15 passes at this edge
  output logic        frame_ok,       // and completes an accepted range cell

  // EVENTS
  output logic        gap_event,
  output logic        frame_error_event,
  output logic        drop_event
);

  // BUFFER STATE
  logic        main_full_q;
  logic [63:0] main_data_q;
  logic [12:0] main_cell_q;
  logic [15:0] main_burst_q;
  logic        skid_full_q;
  logic [63:0] skid_data_q;
  logic [12:0] skid_cell_q;
  logic [15:0] skid_burst_q;
  logic        in_ready_q;
  logic        peek_valid_q;
  logic [15:0] peek_burst_q;

  // FRAME STATE
  logic        en_q;
  logic [3:0]  pos_q;
  logic        live_q;
  logic        dropped_q;
  logic        gap_seen_q;
  logic        gap_stall_q;
  logic [12:0] cell_q;
  logic [15:0] burst_q;
  logic        bank_q;
  logic        set_q;
  logic        last_valid_q;
  logic [12:0] last_cell_q;

  logic        take;
  logic        boundary;
  logic        start;
  logic        drop;
  logic        continuing;
  logic        match;
  logic        frame_error;
  logic        consume;
  logic        main_free;
  logic        main_load;
  logic        skid_load;
  logic        main_full_d;
  logic        skid_full_d;
  logic        live_d;
  logic [3:0]  pos_d;
  logic        need_d;
  logic        en_d;
  logic        short_d;
  logic        first_d;
  logic        main_clk;
  logic        skid_clk;

  // HANDSHAKE AND FRAME DECISIONS
  assign take = in_valid && in_ready_q;
  assign boundary = en_q && pos_q == 4'd0;
  assign head_valid = boundary && main_full_q;
  assign head_burst = main_burst_q;
  assign start = head_valid && start_ok;

  assign drop = main_cell_q[12:5] > col_len_m1
             || (last_valid_q && !start_column && main_cell_q <= last_cell_q);

  // A sample of another range cell or burst ends the frame and stays in the main
  // register, where it is the first sample at the next frame boundary.
  assign continuing = en_q && pos_q != 4'd0 && live_q;
  assign match = main_cell_q == cell_q && main_burst_q == burst_q;
  assign frame_error = continuing && !match;
  assign consume = start || (continuing && match);

  // SKID BUFFER
  assign main_free = !main_full_q || consume;
  assign main_load = main_free && (skid_full_q || take);
  assign skid_load = take && !main_free;
  assign main_full_d = main_free ? (skid_full_q || take) : 1'b1;
  assign skid_full_d = skid_full_q ? !main_free : skid_load;

  mtd_clock_gate u_cg_main (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_mode),
    .gclk        (main_clk)
  );

  mtd_clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_mode),
    .gclk        (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_full_q) begin
      main_data_q <= skid_data_q;
      main_cell_q <= skid_cell_q;
      main_burst_q <= skid_burst_q;
    end else begin
      main_data_q <= in_data;
      main_cell_q <= in_cell;
      main_burst_q <= in_burst;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
    skid_cell_q <= in_cell;
    skid_burst_q <= in_burst;
  end

  // NEXT FRAME STATE
  always_comb begin
    live_d = live_q;
    if (start) begin
      live_d = 1'b1;
    end else if (boundary || frame_error || (en_q && pos_q == 4'd15)) begin
      live_d = 1'b0;
    end
  end

  assign pos_d = en_q ? pos_q + 4'd1 : pos_q;
  assign need_d = live_d && pos_d != 4'd0;

  // READY
  // A live frame takes samples until all of its 16 are held. A first sample is taken
  // only at the edge that ends a frame, and its second sample at the next edge, when the
  // first may start a frame.
  assign short_d = live_d && 5'(pos_d) + 5'(main_full_d) + 5'(skid_full_d) < 5'd16;
  assign first_d = take_enable && en_d && (pos_d == 4'd15 || (pos_d == 4'd0 && main_full_d));

  // PIPELINE ENABLE
  // The enable is registered, so it may only rise when the sample that the next
  // position needs is already held.
  assign en_d = !hold && !(need_d && !main_full_d);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      pos_q <= '0;
      live_q <= 1'b0;
      gap_stall_q <= 1'b0;
      main_full_q <= 1'b0;
      skid_full_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      en_q <= en_d;
      pos_q <= pos_d;
      live_q <= live_d;
      gap_stall_q <= need_d && !main_full_d;
      main_full_q <= main_full_d;
      skid_full_q <= skid_full_d;
      in_ready_q <= !skid_full_d && (short_d || first_d);
    end
  end

  // RANGE CELL RECORD
  always_ff @(posedge clk) begin
    if (start) begin
      cell_q <= main_cell_q;
      burst_q <= main_burst_q;
      bank_q <= new_bank;
      set_q <= start_set;
      dropped_q <= drop;
    end
    if (frame_end && frame_ok) begin
      last_cell_q <= cell_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid_q <= 1'b0;
      gap_seen_q <= 1'b0;
    end else begin
      if (start && start_column) begin
        last_valid_q <= 1'b0;
      end else if (frame_end && frame_ok) begin
        last_valid_q <= 1'b1;
      end
      if (start) begin
        gap_seen_q <= 1'b0;
      end else if (gap_event) begin
        gap_seen_q <= 1'b1;
      end
    end
  end

  // FIRST SAMPLE AFTER A MAP RESTART
  // The tag of a sample that is offered but not yet taken is read from its own register,
  // so that no sample is taken before the first column is loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peek_valid_q <= 1'b0;
    end else begin
      peek_valid_q <= peek_enable && in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (peek_enable) begin
      peek_burst_q <= in_burst;
    end
  end

  assign first_valid = main_full_q || peek_valid_q;
  assign first_burst = main_full_q ? main_burst_q : peek_burst_q;

  // OUTPUTS
  assign in_ready = in_ready_q;
  assign en = en_q;
  assign pos = pos_q;
  assign sample = main_data_q;
  assign sample_bank = pos_q == 4'd0 ? new_bank : bank_q;

  assign frame_live = live_q;
  assign frame_accepted = live_q && !dropped_q;
  assign frame_bank = bank_q;
  assign frame_set = set_q;
  assign frame_cell = cell_q;
  assign frame_burst = burst_q;
  assign frame_end = en_q && pos_q == 4'd15;
  assign frame_ok = continuing && match && !dropped_q;

  assign gap_event = gap_stall_q && live_q && !gap_seen_q;
  assign frame_error_event = frame_error;
  assign drop_event = frame_end && continuing && match && dropped_q;

endmodule
