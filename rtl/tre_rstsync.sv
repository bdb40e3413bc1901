// Reset synchronizer with asynchronous assertion and release after two clock edges.
module tre_rstsync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // In scan mode the pin reset drives the flops directly so that the test controller owns it.
  assign rst_n_out = scan_mode ? rst_n_in : held;

endmodule
