// Power of one FFT bin, re^2 + im^2.
module mtd_power #(
  parameter int FFT_WIDTH = 18
) (
  input  logic                          clk,
  input  logic                          en,
  input  logic                          scan_mode,
  input  logic signed [FFT_WIDTH-1:0]   in_re,
  input  logic signed [FFT_WIDTH-1:0]   in_im,
  output logic        [2*FFT_WIDTH-1:0] out_power
);

  localparam int W = FFT_WIDTH;
  localparam int LOW = W / 2;
  localparam int HIGH = W - LOW;

  logic                     pipe_clk;
  logic signed [HIGH-1:0]   high_re;
  logic signed [HIGH-1:0]   high_im;
  logic        [LOW-1:0]    low_re;
  logic        [LOW-1:0]    low_im;
  logic        [2*HIGH-2:0] high_square_re;
  logic        [2*HIGH-2:0] high_square_im;
  logic signed [W-1:0]      cross_re;
  logic signed [W-1:0]      cross_im;
  logic        [2*LOW-1:0]  low_square_re;
  logic        [2*LOW-1:0]  low_square_im;
  logic signed [2*W:0]      power_sum;

  mtd_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_mode),
    .gclk        (pipe_clk)
  );

  // PARTIAL SQUARES
  // Each input is split as high.2^LOW + low, so that x^2 = high^2.2^(2.LOW) +
  // high.low.2^(LOW+1) + low^2 and the multiply and the sum take one cycle each.
  assign high_re = in_re[W-1:LOW];
  assign high_im = in_im[W-1:LOW];
  assign low_re = in_re[LOW-1:0];
  assign low_im = in_im[LOW-1:0];

  always_ff @(posedge pipe_clk) begin
    high_square_re <= high_re * high_re;
    high_square_im <= high_im * high_im;
    cross_re <= high_re * signed'({1'b0, low_re});
    cross_im <= high_im * signed'({1'b0, low_im});
    low_square_re <= low_re * low_re;
    low_square_im <= low_im * low_im;
  end

  // SUM
  assign power_sum = (signed'({1'b0, high_square_re}) <<< (2 * LOW))
                   + (signed'({1'b0, high_square_im}) <<< (2 * LOW))
                   + (cross_re <<< (LOW + 1))
                   + (cross_im <<< (LOW + 1))
                   + signed'({1'b0, low_square_re})
                   + signed'({1'b0, low_square_im});

  always_ff @(posedge pipe_clk) begin
    out_power <= power_sum[2*W-1:0];
  end

endmodule
