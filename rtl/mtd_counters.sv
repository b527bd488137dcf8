// Saturating event counters of the core.
module mtd_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [9:0]       event_pulse,
  output logic [9:0][31:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < 10; i++) begin
        if (event_pulse[i] && count[i] != '1) begin
          count[i] <= count[i] + 32'd1;
        end
      end
    end
  end

endmodule
