// Window multiply of one channel with programmable per-pulse coefficients in two banks.
module mtd_window #(
  parameter int FFT_WIDTH = 18,
  parameter int CHANNEL = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        en,
  input  logic                        scan_mode,
  input  logic signed [15:0]          in_re,
  input  logic signed [15:0]          in_im,
  input  logic        [3:0]           in_pulse,
  input  logic                        in_bank,
  input  logic                        cfg_we,
  input  logic                        cfg_bank,
  input  logic        [5:0]           cfg_index,
  input  logic        [15:0]          cfg_data,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int W = FFT_WIDTH;

  // COEFFICIENT BANKS
  logic [11:0] coef [2][16];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar n = 0; n < 16; n++) begin : g_word
      logic        word_clk;
      logic        word_we;
      logic [11:0] word;

      assign word_we = cfg_we && cfg_bank == b && cfg_index == 6'(16 * CHANNEL + n);

      mtd_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_we),
        .test_enable (scan_mode),
        .gclk        (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= cfg_data[11:0];
      end

      assign coef[b][n] = word;
    end
  end

  // PIPELINE
  logic                pipe_clk;
  logic signed [15:0]  sample_re;
  logic signed [15:0]  sample_im;
  logic signed [17:0]  triple_re;
  logic signed [17:0]  triple_im;
  logic        [11:0]  sample_coef;
  logic signed [27:0]  product_re;
  logic signed [27:0]  product_im;

  mtd_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_mode),
    .gclk        (pipe_clk)
  );

  // Sample, triple and coefficient
  always_ff @(posedge pipe_clk) begin
    sample_re <= in_re;
    sample_im <= in_im;
    triple_re <= 3 * in_re;
    triple_im <= 3 * in_im;
    sample_coef <= coef[in_bank][in_pulse];
  end

  // Product
  // Each pair of coefficient bits selects 0, x, 2x or 3x, and 3x is formed in the cycle
  // before, which leaves six partial products for the multiply cycle.
  function automatic logic signed [27:0] multiply(
    input logic signed [15:0] value,
    input logic signed [17:0] triple,
    input logic        [11:0] factor
  );
    logic signed [17:0] partial [6];
    logic signed [27:0] sum;
    for (int k = 0; k < 6; k++) begin
      case (factor[2*k +: 2])
        2'd1: partial[k] = 18'(value);
        2'd2: partial[k] = 18'(value) <<< 1;
        2'd3: partial[k] = triple;
        default: partial[k] = '0;
      endcase
    end
    sum = '0;
    for (int k = 0; k < 6; k++) begin
      sum = sum + (28'(partial[k]) <<< (2 * k));
    end
    return sum;
  endfunction

  assign product_re = multiply(sample_re, triple_re, sample_coef);
  assign product_im = multiply(sample_im, triple_im, sample_coef);

  always_ff @(posedge pipe_clk) begin
    out_re <= product_re[27:28-W];
    out_im <= product_im[27:28-W];
  end

endmodule
