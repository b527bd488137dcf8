`timescale 1ns/1ps

module mtd_fourstate_tb;

  // CHECK WINDOW
  localparam int START_CYCLES  = 0;      // clk_core cycles after both resets are released
  localparam int WINDOW_CYCLES = 1200;   // clk_core cycles checked
  localparam int WAIT_LIMIT    = 800;    // hclk or clk_core cycles for one step of the stimulus
  localparam int SAMPLES       = 16;

  // REGISTER MAP
  localparam logic [11:0] A_CTRL   = 12'h004;
  localparam logic [11:0] A_COMMIT = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;

  // CLOCKS
  logic clk_core = 1'b0;
  logic hclk = 1'b0;

  always #6.25 clk_core = !clk_core;
  always #10.0 hclk = !hclk;

  // PORTS
  logic        rst_core_n;
  logic        hresetn;
  logic [7:0]  scan_out;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [12:0] in_cell;
  logic [15:0] in_burst;
  logic        mapout_valid;
  logic [63:0] mapout_data;
  logic        mapout_last;
  logic        mapin_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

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
    .mapout_ready  (1'b1),
    .mapout_data   (mapout_data),
    .mapout_last   (mapout_last),
    .mapin_valid   (1'b0),
    .mapin_ready   (mapin_ready),
    .mapin_data    (64'h0),
    .mapin_last    (1'b0),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (1'b1),
    .rpt_data      (rpt_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),   // the only slave on its bus
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout)
  );

  // The kit's SRAM model prints every access unless told otherwise
  defparam dut.u_sram_s0_b0.u_macro.VERBOSE = 0;
  defparam dut.u_sram_s0_b1.u_macro.VERBOSE = 0;
  defparam dut.u_sram_s0_b2.u_macro.VERBOSE = 0;
  defparam dut.u_sram_s0_b3.u_macro.VERBOSE = 0;
  defparam dut.u_sram_s1_b0.u_macro.VERBOSE = 0;
  defparam dut.u_sram_s1_b1.u_macro.VERBOSE = 0;
  defparam dut.u_sram_s1_b2.u_macro.VERBOSE = 0;
  defparam dut.u_sram_s1_b3.u_macro.VERBOSE = 0;

  // RESULT
  bit failed = 1'b0;
  bit checking = 1'b0;

  task automatic fail(string what);
    if (!failed) begin
      failed = 1'b1;
      $display("FOURSTATE FAIL: %s at %t", what, $realtime);
      $finish;
    end
  endtask

  task automatic check_known(string name, logic value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %b", name, value));
    end
  endtask

  // CORE OUTPUTS
  // Each output is sampled at the edge that a receiving flop would use.
  int core_cycles = 0;

  always @(posedge clk_core) begin
    if (checking) begin
      core_cycles++;
      check_known("in_ready", in_ready);
      check_known("mapout_valid", mapout_valid);
      check_known("mapout_last", mapout_last);
      check_known("mapin_ready", mapin_ready);
      check_known("rpt_valid", rpt_valid);
      if (mapout_valid === 1'b1 && $isunknown(mapout_data)) fail("mapout_data is unknown while mapout_valid is high");
      if (rpt_valid === 1'b1 && $isunknown(rpt_data)) fail("rpt_data is unknown while rpt_valid is high");
    end
  end

  // AHB OUTPUTS
  bit read_phase = 1'b0;

  always @(posedge hclk) begin
    if (checking) begin
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp", ahb_hresp);
      if (read_phase && ahb_hreadyout === 1'b1 && !ahb_hresp && $isunknown(ahb_hrdata)) begin
        fail("ahb_hrdata is unknown at the end of a read");
      end
    end
    if (ahb_hreadyout === 1'b1) begin
      read_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  // RESETS
  // With both resets low the longer minimum length applies, so hresetn is released on the
  // first hclk edge after rst_core_n.
  int hclk_in_reset = 0;

  always @(posedge hclk) begin
    if (!rst_core_n) hclk_in_reset++;
  end

  // Nonblocking, so that every reset flop is already waiting for the edge from x
  initial begin
    rst_core_n <= 1'b0;
    hresetn <= 1'b0;
  end

  initial begin
    repeat (8) @(posedge clk_core);
    wait (hclk_in_reset >= 3);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge hclk);
    wait (rst_core_n === 1'b1);
    @(posedge hclk);
    hresetn <= 1'b1;
  end

  // IDLE INPUTS
  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_cell = '0;
    in_burst = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
  end

  // AHB TRANSFERS
  // Signals change on the hclk edge with nonblocking assignments, so the slave samples
  // them one edge later as it would from the fabric's flops.
  task automatic ahb_transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;

    ahb_hsel <= 1'b1;
    ahb_haddr <= addr;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    waits = 0;
    do begin
      @(posedge hclk);
      if (++waits > WAIT_LIMIT) fail($sformatf("AHB address phase of %h never taken", addr));
    end while (ahb_hreadyout !== 1'b1);

    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? wdata : 32'h0;
    waits = 0;
    do begin
      @(posedge hclk);
      if (++waits > WAIT_LIMIT) fail($sformatf("AHB data phase of %h never ended", addr));
    end while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(addr, 1'b1, data, rdata, error);
    if (error) fail($sformatf("ERROR response to the write of %h", addr));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_transfer(addr, 1'b0, 32'h0, data, error);
    if (error) fail($sformatf("ERROR response to the read of %h", addr));
  endtask

  // STIMULUS
  bit configured = 1'b0;
  int samples_taken = 0;
  int mapout_words = 0;

  always @(posedge clk_core) begin
    if (in_valid && in_ready === 1'b1) samples_taken++;
    if (mapout_valid === 1'b1) mapout_words++;
  end

  // ENABLE and PRESET, then COMMIT. The map restart fills set 0 with PRESET_LEVEL, so the
  // bench need not answer on map-in.
  initial begin : registers
    logic [31:0] status;
    int polls;

    wait (hresetn === 1'b1);
    @(posedge hclk);
    ahb_write(A_CTRL, 32'h3);
    ahb_write(A_COMMIT, 32'h1);
    polls = 0;
    do begin
      ahb_read(A_STATUS, status);
      if (++polls > WAIT_LIMIT) fail($sformatf("STATUS stays at %h after COMMIT", status));
    end while (status[0] !== 1'b0 || status[3] !== 1'b1);
    configured = 1'b1;
  end

  initial begin : samples
    int waits;

    wait (configured);
    @(posedge clk_core);
    in_cell <= 13'd0;
    in_burst <= 16'd1;
    for (int pulse = 0; pulse < SAMPLES; pulse++) begin
      in_valid <= 1'b1;
      in_data <= {16'(pulse * 5), 16'(-pulse * 3), 16'(pulse * 7), 16'(100 - pulse)};
      waits = 0;
      do begin
        @(posedge clk_core);
        if (++waits > WAIT_LIMIT) fail($sformatf("sample %0d never taken", pulse));
      end while (in_ready !== 1'b1);
    end
    in_valid <= 1'b0;
  end

  // WINDOW
  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (rst_core_n === 1'b1 && hresetn === 1'b1);
    repeat (START_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    wait (core_cycles == WINDOW_CYCLES);
    if (!configured) fail("COMMIT not complete inside the window");
    if (samples_taken != SAMPLES) fail($sformatf("%0d of %0d samples taken inside the window", samples_taken, SAMPLES));
    if (mapout_words == 0) fail("no map-out word inside the window");
    $display("FOURSTATE PASS: control outputs known for %0d clk_core cycles from %0d cycles after reset, %0d samples taken, %0d map-out words",
             WINDOW_CYCLES, START_CYCLES, samples_taken, mapout_words);
    $finish;
  end

endmodule
