// Report buffer of four entries in front of the report port register.
module mtd_rpt_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        hold,
  output logic        stall_event
);

  localparam int DEPTH = 4;

  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;                        // entries in the buffer, port register excluded
  logic [63:0] entry [DEPTH];
  logic        port_free;
  logic        buffer_empty;
  logic        push;
  logic        pop;
  logic        port_load;

  // HANDSHAKE
  // A report goes straight to the port register when the buffer is empty and the port
  // register is empty or being taken, so rpt_ready moves one report every cycle.
  assign port_free = !rpt_valid || rpt_ready;
  assign buffer_empty = count == 3'd0;
  assign pop = port_free && !buffer_empty;
  assign push = in_valid && !(port_free && buffer_empty);
  assign port_load = port_free && (in_valid || !buffer_empty);

  // BACKPRESSURE
  // The pipeline enable is registered, so a cycle without hold can still be followed by a
  // report in each of the next two cycles. Hold is raised when the stored reports and the
  // arriving one reach four, which leaves room for those two in the five places (four
  // entries and the port register). With rpt_ready high a stream of one report per cycle
  // occupies at most two places and never holds.
  assign hold = 3'(count + 3'(rpt_valid) + 3'(in_valid)) >= 3'd4;

  // stall_event is hold one cycle later, set in each cycle in which the enable is low
  // because of report backpressure (the cycles counted in CNT_RPT_STALL).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_event <= 1'b0;
    end else begin
      stall_event <= hold;
    end
  end

  // BUFFER
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    mtd_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == 2'(i)),
      .test_enable (scan_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_data;
    end

    assign entry[i] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // PORT REGISTER
  logic port_clk;

  mtd_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_mode),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    rpt_data <= buffer_empty ? in_data : entry[read_ptr];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= port_load || (rpt_valid && !rpt_ready);
    end
  end

  // A report arriving at a full buffer would be lost, so hold must have stopped it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && count == 3'(DEPTH)));
    end
  end

endmodule
