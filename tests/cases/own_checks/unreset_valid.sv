module unreset_valid (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic [3:0] out_count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
    end else if (in_valid) begin
      out_count <= out_count + 4'd1;
    end
  end

  // out_valid misses the reset, so it stays unknown until the first beat
  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_valid <= 1'b1;
      out_data <= in_data;
    end
  end

endmodule
