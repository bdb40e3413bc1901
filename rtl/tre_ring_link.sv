// Serial link that carries four 32-bit slices of a ring row across row M, one slice a cycle.
module tre_ring_link (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       slot,             // one-hot, the slice sent in this cycle
  input  logic [3:0][31:0] send,
  output logic [3:0][31:0] received
);

  logic [31:0] wires;

  // SEND SIDE
  always_comb begin
    wires = '0;
    for (int index = 0; index < 4; index++) begin
      wires = wires | ({32{slot[index]}} & send[index]);
    end
  end

  // RECEIVE SIDE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (slot[index]) begin
          received[index] <= wires;
        end
      end
    end
  end

endmodule
