module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] release_sync;
  logic [1:0] reset_pipe;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_sync <= 2'b00;
    end else begin
      release_sync <= {release_sync[0], 1'b1};
    end
  end

  // two plain flops, so both edges of reset are timed from clk
  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], ~release_sync[1]};
  end

  // test mode takes the reset straight from the pin
  assign reset = scan_mode ? ~rst_n : reset_pipe[1];

endmodule
