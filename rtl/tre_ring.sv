// Sample ring of eight memories with write steering, row reads and row delivery to the lanes.
module tre_ring (
  input  logic          clk,
  input  logic          clk_read,        // gated, read capture and links
  input  logic [1:0]    clk_write,       // gated by band, write holding registers
  input  logic          rst_n,

  input  logic          write,
  input  logic [63:0]   write_word,
  input  logic [11:0]   write_index,
  output logic          commit,          // a word is written at the coming edge
  output logic [1:0]    write_gate_enable,

  input  logic          read,
  input  logic [8:0]    read_row,
  output logic          read_gate_enable,

  output logic          row_load,
  output logic          row_parity,
  output logic [511:0]  row_data         // track t in bits 64t+63:64t, sample b of the row in byte b
);

  // BAND REGISTERS
  // Index 0 is band A with memories 0 to 3 and index 1 is band B with memories 4 to 7. Each band register also holds
  // a word for one cycle while its memories are read, which is enough because no two words arrive back to back.
  logic [1:0]        write_pending;
  logic [1:0][63:0]  pending_word;
  logic [1:0][8:0]   pending_address;
  logic [1:0][1:0]   pending_memory;
  logic [1:0]        read_pending;
  logic [1:0][8:0]   read_address;
  logic [1:0]        band_commit;

  for (genvar band = 0; band < 2; band++) begin : gen_band
    logic take;

    assign take = write && write_index[2] == band[0];
    assign write_gate_enable[band] = take || !rst_n;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pending[band] <= 1'b0;
      end else if (take) begin
        write_pending[band] <= 1'b1;
      end else if (!read_pending[band]) begin
        write_pending[band] <= 1'b0;
      end
    end

    // The band's gate opens only for a word it takes, and in reset as in the register file.
    always_ff @(posedge clk_write[band] or negedge rst_n) begin
      if (!rst_n) begin
        pending_word[band] <= '0;
        pending_address[band] <= '0;
        pending_memory[band] <= '0;
      end else begin
        pending_word[band] <= write_word;
        pending_address[band] <= write_index[11:3];
        pending_memory[band] <= write_index[1:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending[band] <= 1'b0;
        read_address[band] <= '0;
      end else begin
        read_pending[band] <= read;
        if (read) begin
          read_address[band] <= read_row;
        end
      end
    end

    assign band_commit[band] = write_pending[band] && !read_pending[band];
  end

  assign commit = |band_commit;

  // READ PIPELINE
  // Stage 0 is the cycle after the memory read, stages 1 to 4 are the link slots and stage 5 delivers the row. The
  // capture registers must hold a row until stage 5, so row reads must be at least five cycles apart.
  logic [5:0] read_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[4:0], read_pending[0]};
    end
  end

  assign read_gate_enable = |read_stage[4:0];
  assign row_load = read_stage[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_parity <= 1'b0;
    end else if (read_stage[0]) begin
      row_parity <= read_address[0][0];
    end
  end

  // MEMORIES
  logic [7:0][63:0] capture;

  for (genvar memory = 0; memory < 8; memory++) begin : gen_macro
    localparam int BAND = memory / 4;

    logic        memory_read;
    logic        memory_write;
    logic [8:0]  memory_address;
    logic [63:0] read_data;
    logic [63:0] read_capture;

    assign memory_read = read_pending[BAND];
    assign memory_write = !read_pending[BAND] && write_pending[BAND] && pending_memory[BAND] == 2'(memory % 4);
    assign memory_address = memory_read ? read_address[BAND] : pending_address[BAND];

    tre_sram_ring u_sram (
      .clk       (clk),
      .enable    (memory_read || memory_write),
      .write     (memory_write),
      .read      (memory_read),
      .address   (memory_address),
      .write_data(pending_word[BAND]),
      .read_data (read_data)
    );

    // Nothing but this register may follow the memory output, whose clock-to-output takes most of the cycle.
    always_ff @(posedge clk_read or negedge rst_n) begin
      if (!rst_n) begin
        read_capture <= '0;
      end else if (read_stage[0]) begin
        read_capture <= read_data;
      end
    end

    assign capture[memory] = read_capture;
  end

  // LINKS ACROSS ROW M
  // Band A's lanes get bytes 0 to 3 of memories 4 to 7 and band B's lanes bytes 4 to 7 of memories 0 to 3.
  logic [3:0][31:0] send_to_a;
  logic [3:0][31:0] send_to_b;
  logic [3:0][31:0] received_a;
  logic [3:0][31:0] received_b;

  for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
    assign send_to_a[slice] = capture[4 + slice][31:0];
    assign send_to_b[slice] = capture[slice][63:32];
  end

  tre_ring_link u_link_to_a (
    .clk     (clk_read),
    .rst_n   (rst_n),
    .slot    (read_stage[4:1]),
    .send    (send_to_a),
    .received(received_a)
  );

  tre_ring_link u_link_to_b (
    .clk     (clk_read),
    .rst_n   (rst_n),
    .slot    (read_stage[4:1]),
    .send    (send_to_b),
    .received(received_b)
  );

  // ROW DELIVERY
  for (genvar track = 0; track < 8; track++) begin : gen_track
    for (genvar memory = 0; memory < 8; memory++) begin : gen_byte
      if (track / 4 == memory / 4) begin : gen_direct
        assign row_data[64*track + 8*memory +: 8] = capture[memory][8*track +: 8];
      end else if (track < 4) begin : gen_link_a
        assign row_data[64*track + 8*memory +: 8] = received_a[memory - 4][8*track +: 8];
      end else begin : gen_link_b
        assign row_data[64*track + 8*memory +: 8] = received_b[memory][8*(track - 4) +: 8];
      end
    end
  end

endmodule
