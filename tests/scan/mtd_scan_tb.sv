`timescale 1ns/1ps

module mtd_scan_tb;

  `include "chains.svh"

  // SHIFT TIMING
  localparam real PERIOD      = 50.0;
  localparam real HCLK_OFFSET = 15.0;   // the clocks are asynchronous, so hclk is shifted
  localparam real DRIVE_DELAY = 10.0;   // after the rising edge, before any falling edge
  localparam int  REPORTED    = 5;      // failures printed for each chain

  // CLOCKS
  logic clk_core = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #(PERIOD / 2);
    forever begin
      clk_core = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD / 2 + HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      #(PERIOD / 2);
      hclk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // PORTS
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  mtd dut (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .rst_core_n    (1'b1),
    .hresetn       (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       (64'h0),
    .in_cell       (13'h0),
    .in_burst      (16'h0),
    .mapout_valid  (),
    .mapout_ready  (1'b0),
    .mapout_data   (),
    .mapout_last   (),
    .mapin_valid   (1'b0),
    .mapin_ready   (),
    .mapin_data    (64'h0),
    .mapin_last    (1'b0),
    .rpt_valid     (),
    .rpt_ready     (1'b0),
    .rpt_data      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );

  // CHAINS
  // Every chain shifts a different PRBS31 sequence on the clock that the trace found for it. The
  // bit driven after rising edge k is expected at rising edge k + latency, read before the last
  // flop of the chain changes.
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  bit finished [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int LATENCY = CHAIN_LATENCY[chain*32 +: 32];
    localparam int LENGTH = CHAIN_LENGTH[chain*32 +: 32];
    localparam bit INVERTED = CHAIN_INVERTED[chain];

    wire clock = CHAIN_ON_HCLK[chain] ? hclk : clk_core;
    logic [30:0] prbs = 31'h5a5a_0001 ^ (31'h0123_4567 * (chain + 1));
    logic sent [0:CYCLES];
    logic expected;
    int edge_count = 0;

    initial begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      finished[chain] = 1'b0;
    end

    always @(posedge clock) begin
      // Check
      if (edge_count >= LATENCY && edge_count < LATENCY + SEQUENCE_LENGTH) begin
        expected = sent[edge_count - LATENCY] ^ INVERTED;
        checked[chain] = checked[chain] + 1;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain] = unknowns[chain] + 1;
          if (mismatches[chain] + unknowns[chain] <= REPORTED)
            $display("chain %0d: scan_out x at edge %0d, bit %0d", chain, edge_count, edge_count - LATENCY);
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain] = mismatches[chain] + 1;
          if (mismatches[chain] + unknowns[chain] <= REPORTED)
            $display("chain %0d: scan_out %b at edge %0d, bit %0d was %b",
                     chain, scan_out[chain], edge_count, edge_count - LATENCY, expected);
        end
      end
      if (edge_count == LATENCY + SEQUENCE_LENGTH)
        finished[chain] = 1'b1;

      // Drive
      #(DRIVE_DELAY);
      sent[edge_count] = prbs[30];
      scan_in[chain] = prbs[30];
      prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
      if (edge_count < CYCLES)
        edge_count = edge_count + 1;
    end
  end

  // RESULT
  function automatic bit all_finished();
    for (int chain = 0; chain < CHAINS; chain++)
      if (!finished[chain])
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin : result
    int failures;
    string failed;

    while (!all_finished() && $realtime < PERIOD * (CYCLES + 10))
      #(PERIOD);

    failures = 0;
    failed = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0s, %0d flops, latency %0d, %0d bits checked, %0d wrong, %0d unknown",
               chain, CHAIN_ON_HCLK[chain] ? "hclk" : "clk_core", CHAIN_LENGTH[chain*32 +: 32],
               CHAIN_LATENCY[chain*32 +: 32], checked[chain], mismatches[chain], unknowns[chain]);
      if (!finished[chain] || checked[chain] != SEQUENCE_LENGTH || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        failures = failures + 1;
        failed = {failed, $sformatf(" %0d", chain)};
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL chains%0s", failed);
    $finish(0);
  end

endmodule
