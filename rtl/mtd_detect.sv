// Notch decision, threshold compare and report word for one Doppler bin.
module mtd_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        scan_mode,
  input  logic        in_valid,
  input  logic [15:0] in_log,
  input  logic [3:0]  in_pos,
  input  logic [15:0] in_level,
  input  logic        in_bank,
  input  logic [12:0] in_cell,
  input  logic [15:0] in_burst,
  input  logic        cfg_we,
  input  logic        cfg_bank,
  input  logic [5:0]  cfg_index,
  input  logic [15:0] cfg_data,
  output logic        out_valid,
  output logic [63:0] out_data
);

  localparam logic [5:0] FIRST_INDEX = 6'd32;    // NOISE_THR[0]
  localparam int CLUTTER_WORD = 16;
  localparam int NOTCH_WORD = 17;

  // THRESHOLD BANKS
  // Words 0 to 15 hold NOISE_THR, then CLUTTER_THR and NOTCH_OFFSET, as in the index map.
  logic [15:0] threshold [2][18];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar n = 0; n < 18; n++) begin : g_word
      logic        word_clk;
      logic        word_we;
      logic [15:0] word;

      assign word_we = cfg_we && cfg_bank == b && cfg_index == FIRST_INDEX + 6'(n);

      mtd_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_we),
        .test_enable (scan_mode),
        .gclk        (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= cfg_data;
      end

      assign threshold[b][n] = word;
    end
  end

  // DECISION
  logic [3:0]  bin;
  logic [15:0] noise_thr;
  logic [15:0] clutter_thr;
  logic [15:0] notch_offset;
  logic [16:0] notch_level;
  logic        notch;
  logic        detect;

  assign bin = {in_pos[0], in_pos[1], in_pos[2], in_pos[3]};
  assign noise_thr = threshold[in_bank][bin];
  assign clutter_thr = threshold[in_bank][CLUTTER_WORD];
  assign notch_offset = threshold[in_bank][NOTCH_WORD];
  assign notch_level = in_level + notch_offset;
  assign notch = in_level > clutter_thr;
  assign detect = notch ? {1'b0, in_log} > notch_level : in_log > noise_thr;

  // REPORT WORD
  logic data_clk;

  mtd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_mode),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= {in_burst, 11'd0, in_cell, 3'd0, notch, bin, in_log};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= en && in_valid && detect;
    end
  end

endmodule
