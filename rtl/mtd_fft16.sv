// Sixteen-point radix-2^2 single-path delay feedback FFT for one channel.
module mtd_fft16 #(
  parameter int FFT_WIDTH = 18
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        en,
  input  logic                        scan_mode,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  input  logic        [3:0]           in_pos,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int W = FFT_WIDTH;
  localparam int TWIDDLE_STAGES = 3;
  localparam int FULL_WIDTH = W + 16;    // twiddle product before the shift

  // STAGE CHAIN
  logic signed [W-1:0] stage_in_re  [4];
  logic signed [W-1:0] stage_in_im  [4];
  logic signed [W-1:0] stage_out_re [4];
  logic signed [W-1:0] stage_out_im [4];
  logic signed [W-1:0] twiddle_out_re;
  logic signed [W-1:0] twiddle_out_im;

  assign stage_in_re[0] = in_re;
  assign stage_in_im[0] = in_im;
  assign stage_in_re[1] = stage_out_re[0];
  assign stage_in_im[1] = stage_out_im[0];
  assign stage_in_re[2] = twiddle_out_re;
  assign stage_in_im[2] = twiddle_out_im;
  assign stage_in_re[3] = stage_out_re[2];
  assign stage_in_im[3] = stage_out_im[2];
  assign out_re = stage_out_re[3];
  assign out_im = stage_out_im[3];

  // BUTTERFLY STAGES
  for (genvar s = 0; s < 4; s++) begin : g_stage
    localparam int SPAN = 8 >> s;
    localparam int LATENCY_IN = 16 - (16 >> s) + s + (s >= 2 ? TWIDDLE_STAGES : 0);  // from the FFT input

    logic                stage_clk;
    logic [3:0]          next_pos;
    logic                second;                // sample pairs with the delayed one
    logic                rotate;                // second input takes the -j rotation
    logic signed [W-1:0] delay_re [SPAN];
    logic signed [W-1:0] delay_im [SPAN];
    logic signed [W-1:0] feedback_re;
    logic signed [W-1:0] feedback_im;
    logic signed [W-1:0] operand_re;
    logic signed [W-1:0] operand_im;
    logic signed [W:0]   plus_re;
    logic signed [W:0]   minus_re;
    logic signed [W:0]   plus_im;
    logic signed [W:0]   minus_im;
    logic signed [W:0]   sum_im;
    logic signed [W:0]   diff_im;
    logic signed [W-1:0] result_re;
    logic signed [W-1:0] result_im;

    mtd_clock_gate u_gate (
      .clk         (clk),
      .enable      (en),
      .test_enable (scan_mode),
      .gclk        (stage_clk)
    );

    // Frames are continuous, so the frame position at this stage is the input position
    // less the latency in front of it. The control registers load one position ahead.
    assign next_pos = 4'(in_pos + 1 - LATENCY_IN);

    always_ff @(posedge stage_clk) begin
      second <= next_pos[3-s];
    end

    if (s % 2 == 1) begin : g_rotate
      always_ff @(posedge stage_clk) begin
        rotate <= next_pos[4-s];
      end
    end else begin : g_plain
      assign rotate = 1'b0;
    end

    // BUTTERFLY
    assign feedback_re = delay_re[SPAN-1];
    assign feedback_im = delay_im[SPAN-1];
    assign operand_re = rotate ? stage_in_im[s] : stage_in_re[s];
    assign operand_im = rotate ? stage_in_re[s] : stage_in_im[s];
    assign plus_re = feedback_re + operand_re;
    assign minus_re = feedback_re - operand_re;
    assign plus_im = feedback_im + operand_im;
    assign minus_im = feedback_im - operand_im;
    assign sum_im = rotate ? minus_im : plus_im;
    assign diff_im = rotate ? plus_im : minus_im;

    // OUTPUT AND DELAY LINE
    always_ff @(posedge stage_clk) begin
      result_re <= second ? plus_re[W:1] : feedback_re;
      result_im <= second ? sum_im[W:1] : feedback_im;
      delay_re[0] <= second ? minus_re[W:1] : stage_in_re[s];
      delay_im[0] <= second ? diff_im[W:1] : stage_in_im[s];
      for (int i = 1; i < SPAN; i++) begin
        delay_re[i] <= delay_re[i-1];
        delay_im[i] <= delay_im[i-1];
      end
    end

    assign stage_out_re[s] = result_re;
    assign stage_out_im[s] = result_im;
  end

  // TWIDDLE MULTIPLIER
  // re = c.x_re + s.x_im and im = c.x_im - s.x_re are formed as |c|.a + |c - s|.b and
  // |c|.a + |c + s|.d, with the coefficient signs moved into a = +-(x_re + x_im), b = -+x_im
  // and d = -+x_re. Each magnitude is taken two bits at a time (0, x, 2x or 3x) in two byte
  // halves, which keeps the multiply stage to four partial products.
  localparam int VALUE_WIDTH = W + 3;
  localparam int HALF_WIDTH = W + 9;

  typedef struct packed {
    logic [14:0] cos_magnitude;               // |c|
    logic [14:0] diff_magnitude;              // |c - s|
    logic [14:0] sum_magnitude;               // |c + s|
    logic        cos_negative;
    logic        diff_negative;
    logic        sum_negative;
  } twiddle_t;

  // Coefficients of W16^e, e = q.(k1 + 2.k2) at position 8.k1 + 4.k2 + q
  function automatic twiddle_t twiddle(input logic [3:0] position);
    case (position)
      4'd9: return '{15'd15137, 15'd8867, 15'd21407, 1'b0, 1'b0, 1'b0};          // e = 1
      4'd5, 4'd10: return '{15'd11585, 15'd0, 15'd23170, 1'b0, 1'b0, 1'b0};      // e = 2
      4'd11, 4'd13: return '{15'd6270, 15'd8867, 15'd21407, 1'b0, 1'b1, 1'b0};   // e = 3
      4'd6: return '{15'd0, 15'd16384, 15'd16384, 1'b0, 1'b1, 1'b0};             // e = 4
      4'd7, 4'd14: return '{15'd11585, 15'd23170, 15'd0, 1'b1, 1'b1, 1'b0};      // e = 6
      4'd15: return '{15'd15137, 15'd8867, 15'd21407, 1'b1, 1'b1, 1'b1};         // e = 9
      default: return '{15'd16384, 15'd16384, 15'd16384, 1'b0, 1'b0, 1'b0};      // e = 0
    endcase
  endfunction

  function automatic logic signed [HALF_WIDTH-1:0] multiply_half(
    input logic signed [VALUE_WIDTH-1:0] value,
    input logic signed [VALUE_WIDTH-1:0] triple,
    input logic        [7:0]             magnitude
  );
    logic signed [VALUE_WIDTH-1:0] partial [4];
    logic signed [HALF_WIDTH-1:0]  sum;
    for (int k = 0; k < 4; k++) begin
      case (magnitude[2*k +: 2])
        2'd1: partial[k] = value;
        2'd2: partial[k] = value <<< 1;
        2'd3: partial[k] = triple;
        default: partial[k] = '0;
      endcase
    end
    sum = '0;
    for (int k = 0; k < 4; k++) begin
      sum = sum + (HALF_WIDTH'(partial[k]) <<< (2 * k));
    end
    return sum;
  endfunction

  logic                           twiddle_clk;
  twiddle_t                       sign_next;
  twiddle_t                       factor_next;
  logic                           cos_negative;    // signs of the sample in the butterfly register
  logic                           diff_negative;
  logic                           sum_negative;
  logic                           common_flip;
  logic                           re_flip;
  logic                           im_flip;
  logic signed [W-1:0]            flipped_sum_re;
  logic signed [W-1:0]            flipped_sum_im;
  logic signed [W-1:0]            flipped_re;
  logic signed [W-1:0]            flipped_im;
  logic [14:0]                    cos_magnitude;   // magnitudes of the sample in the pre-add register
  logic [14:0]                    diff_magnitude;
  logic [14:0]                    sum_magnitude;
  logic signed [VALUE_WIDTH-1:0]  common_value;
  logic signed [VALUE_WIDTH-1:0]  common_triple;
  logic signed [VALUE_WIDTH-1:0]  re_value;
  logic signed [VALUE_WIDTH-1:0]  re_triple;
  logic signed [VALUE_WIDTH-1:0]  im_value;
  logic signed [VALUE_WIDTH-1:0]  im_triple;
  logic signed [HALF_WIDTH-1:0]   common_low;
  logic signed [HALF_WIDTH-1:0]   common_high;
  logic signed [HALF_WIDTH-1:0]   re_low;
  logic signed [HALF_WIDTH-1:0]   re_high;
  logic signed [HALF_WIDTH-1:0]   im_low;
  logic signed [HALF_WIDTH-1:0]   im_high;
  logic signed [FULL_WIDTH-1:0]   full_re;
  logic signed [FULL_WIDTH-1:0]   full_im;

  mtd_clock_gate u_twiddle_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_mode),
    .gclk        (twiddle_clk)
  );

  // Coefficient lookup
  assign sign_next = twiddle(4'(in_pos + 3));
  assign factor_next = twiddle(4'(in_pos + 2));

  always_ff @(posedge twiddle_clk) begin
    cos_negative <= sign_next.cos_negative;
    diff_negative <= sign_next.diff_negative;
    sum_negative <= sign_next.sum_negative;
    cos_magnitude <= factor_next.cos_magnitude;
    diff_magnitude <= factor_next.diff_magnitude;
    sum_magnitude <= factor_next.sum_magnitude;
  end

  // Signed operands and triples
  // A negation is an inversion here plus a small constant in the same sum.
  assign common_flip = cos_negative;
  assign re_flip = !diff_negative;
  assign im_flip = !sum_negative;
  assign flipped_sum_re = stage_out_re[1] ^ {W{common_flip}};
  assign flipped_sum_im = stage_out_im[1] ^ {W{common_flip}};
  assign flipped_re = stage_out_re[1] ^ {W{im_flip}};
  assign flipped_im = stage_out_im[1] ^ {W{re_flip}};

  always_ff @(posedge twiddle_clk) begin
    common_value <= flipped_sum_re + flipped_sum_im + signed'({2'b00, common_flip, 1'b0});
    common_triple <= flipped_sum_re + (flipped_sum_re <<< 1) + flipped_sum_im + (flipped_sum_im <<< 1)
                   + signed'({1'b0, common_flip, common_flip, 1'b0});
    re_value <= flipped_im + signed'({1'b0, re_flip});
    re_triple <= flipped_im + (flipped_im <<< 1) + signed'({1'b0, re_flip, re_flip});
    im_value <= flipped_re + signed'({1'b0, im_flip});
    im_triple <= flipped_re + (flipped_re <<< 1) + signed'({1'b0, im_flip, im_flip});
  end

  // Half products
  always_ff @(posedge twiddle_clk) begin
    common_low <= multiply_half(common_value, common_triple, cos_magnitude[7:0]);
    common_high <= multiply_half(common_value, common_triple, {1'b0, cos_magnitude[14:8]});
    re_low <= multiply_half(re_value, re_triple, diff_magnitude[7:0]);
    re_high <= multiply_half(re_value, re_triple, {1'b0, diff_magnitude[14:8]});
    im_low <= multiply_half(im_value, im_triple, sum_magnitude[7:0]);
    im_high <= multiply_half(im_value, im_triple, {1'b0, sum_magnitude[14:8]});
  end

  // Sum, shift and saturation
  assign full_re = (common_high <<< 8) + (re_high <<< 8) + common_low + re_low;
  assign full_im = (common_high <<< 8) + (im_high <<< 8) + common_low + im_low;

  function automatic logic signed [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value[W+1:W-1] == 3'b000 || value[W+1:W-1] == 3'b111) begin
      return value[W-1:0];
    end
    return value[W+1] ? {1'b1, {(W-1){1'b0}}} : {1'b0, {(W-1){1'b1}}};
  endfunction

  always_ff @(posedge twiddle_clk) begin
    twiddle_out_re <= saturate(full_re[FULL_WIDTH-1:14]);
    twiddle_out_im <= saturate(full_im[FULL_WIDTH-1:14]);
  end

endmodule
