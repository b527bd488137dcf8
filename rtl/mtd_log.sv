// Sum of both channels' bin powers and its piecewise-linear log2 with ten fraction bits.
module mtd_log #(
  parameter int FFT_WIDTH = 18
) (
  input  logic                       clk,
  input  logic                       en,
  input  logic                       scan_mode,
  input  logic [2*FFT_WIDTH-1:0]     in_power0,
  input  logic [2*FFT_WIDTH-1:0]     in_power1,
  output logic [15:0]                out_log
);

  localparam int W = FFT_WIDTH;
  localparam int SUM_WIDTH = 2 * W + 1;
  localparam int KEPT = 18;                 // leading one, ten fraction bits, room for a fine shift of seven

  logic                 pipe_clk;
  logic [SUM_WIDTH-1:0] power_sum;
  logic [2:0]           coarse_shift;       // shifts by 32, 16 and 8
  logic [SUM_WIDTH-1:0] after_32;
  logic [SUM_WIDTH-1:0] after_16;
  logic [SUM_WIDTH-1:0] after_8;
  logic [KEPT-1:0]      kept;
  logic [2:0]           kept_shift;
  logic [2:0]           fine_shift;         // shifts by 4, 2 and 1
  logic [KEPT-1:0]      after_4;
  logic [KEPT-1:0]      after_2;
  logic [KEPT-1:0]      after_1;
  logic [5:0]           exponent;

  mtd_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_mode),
    .gclk        (pipe_clk)
  );

  // CHANNEL SUM
  always_ff @(posedge pipe_clk) begin
    power_sum <= in_power0 + in_power1;
  end

  // COARSE NORMALIZATION
  assign coarse_shift[2] = power_sum[SUM_WIDTH-1 -: 32] == '0;
  assign after_32 = coarse_shift[2] ? power_sum << 32 : power_sum;
  assign coarse_shift[1] = after_32[SUM_WIDTH-1 -: 16] == '0;
  assign after_16 = coarse_shift[1] ? after_32 << 16 : after_32;
  assign coarse_shift[0] = after_16[SUM_WIDTH-1 -: 8] == '0;
  assign after_8 = coarse_shift[0] ? after_16 << 8 : after_16;

  always_ff @(posedge pipe_clk) begin
    kept <= after_8[SUM_WIDTH-1 -: KEPT];
    kept_shift <= coarse_shift;
  end

  // FINE NORMALIZATION AND LOG WORD
  assign fine_shift[2] = kept[KEPT-1 -: 4] == '0;
  assign after_4 = fine_shift[2] ? kept << 4 : kept;
  assign fine_shift[1] = after_4[KEPT-1 -: 2] == '0;
  assign after_2 = fine_shift[1] ? after_4 << 2 : after_4;
  assign fine_shift[0] = !after_2[KEPT-1];
  assign after_1 = fine_shift[0] ? after_2 << 1 : after_2;
  assign exponent = 6'(2 * W) - {kept_shift, fine_shift};

  // A zero sum shifts the leading one out of reach and gives a log word of zero.
  always_ff @(posedge pipe_clk) begin
    out_log <= after_1[KEPT-1] ? {exponent, after_1[KEPT-2 -: 10]} : 16'd0;
  end

endmodule
