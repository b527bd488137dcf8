// Moving-target detector: windowed Doppler FFT on two channels, clutter-map CFAR with notch.
module mtd #(
  parameter int FFT_WIDTH = 18
) (
  // CLOCKS, RESETS, SCAN
  input  logic        clk_core,
  input  logic        hclk,
  input  logic        rst_core_n,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // BURST INPUT
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [12:0] in_cell,
  input  logic [15:0] in_burst,

  // MAP LINKS
  output logic        mapout_valid,
  input  logic        mapout_ready,
  output logic [63:0] mapout_data,
  output logic        mapout_last,
  input  logic        mapin_valid,
  output logic        mapin_ready,
  input  logic [63:0] mapin_data,
  input  logic        mapin_last,

  // REPORTS
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

endmodule
