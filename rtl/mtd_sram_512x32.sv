// One 512 x 32 clutter-map macro with its write, address and read capture registers.
module mtd_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // WRITE PORT
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [3:0]  wr_mask,
  input  logic [31:0] wr_data,

  // READ PORT
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic [31:0] rd_bus_in,      // read bus from the banks before this one
  output logic [31:0] rd_bus_out
);

  logic        write_clk;
  logic        capture_clk;
  logic        wr_csb_q;
  logic [8:0]  wr_addr_q;
  logic [3:0]  wr_mask_q;
  logic [31:0] wr_data_q;
  logic        rd_csb_q;
  logic [8:0]  rd_addr_q;
  logic        rd_sample_q;    // the macro drives the word in this cycle
  logic [31:0] rd_data_q;
  logic        rd_land_q;      // rd_data_q took a word at the last edge
  logic [31:0] dout1;

  // WRITE REGISTERS
  mtd_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_mode),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr_q <= wr_addr;
    wr_mask_q <= wr_mask;
    wr_data_q <= wr_data;
  end

  // ADDRESS REGISTER AND READ TRACKING
  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_addr_q <= rd_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_csb_q <= 1'b1;
      rd_csb_q <= 1'b1;
      rd_sample_q <= 1'b0;
      rd_land_q <= 1'b0;
    end else begin
      wr_csb_q <= !wr_en;
      rd_csb_q <= !rd_en;
      rd_sample_q <= !rd_csb_q;
      rd_land_q <= rd_sample_q;
    end
  end

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (wr_csb_q),
    .web0   (1'b0),
    .wmask0 (wr_mask_q),
    .addr0  (wr_addr_q),
    .din0   (wr_data_q),
    .dout0  (),
    .clk1   (clk),
    .csb1   (rd_csb_q),
    .addr1  (rd_addr_q),
    .dout1  (dout1)
  );

  // READ CAPTURE
  // The macro drives dout1 after the falling edge and holds it only until just after the
  // next rising edge, so the word is captured at that edge whatever the pipeline does.
  mtd_clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (rd_sample_q),
    .test_enable (scan_mode),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data_q <= dout1;
  end

  // READ BUS
  // The banks of a set share one bus, chained along the strip. A bank drives it only in the
  // cycle after its word landed, and the map logic reads one bank of a set per cycle.
  assign rd_bus_out = rd_bus_in | (rd_data_q & {32{rd_land_q}});

endmodule
