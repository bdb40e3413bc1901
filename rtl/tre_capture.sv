// Sample bus registers at the west pins and the sample counts of the ring.
module tre_capture
  import tre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [63:0] smp_data,

  input  logic        commit,           // the ring writes a word at the coming edge

  output logic        accept,           // a word was accepted at the last edge
  output logic [63:0] word,
  output logic [11:0] accepted,         // words accepted before the one in word, modulo 4,096
  output logic [15:0] committed,        // words written to the ring, modulo 65,536
  output logic [12:0] fill,
  output logic [11:0] write_pointer
);

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= smp_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (smp_valid) begin
      word <= smp_data;
    end
  end

  // SAMPLE COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= '0;
    end else if (accept) begin
      accepted <= accepted + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else if (commit) begin
      committed <= committed + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (commit && fill != 13'(RING_DEPTH)) begin
      fill <= fill + 13'd1;
    end
  end

  assign write_pointer = committed[11:0];

endmodule
