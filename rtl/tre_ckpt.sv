// Checkpoint controller: drains boundary snapshots into the checkpoint memory and reads restore words.
module tre_ckpt (
  input  logic             clk,
  input  logic             clk_data,           // gated, save and restore data registers
  input  logic             rst_n,

  input  logic             save,               // with the boundary step
  input  logic [4:0]       save_row,
  input  logic [7:0][63:0] snap_word,          // by track

  input  logic             restore,
  input  logic [2:0]       restore_track,
  input  logic [4:0]       restore_row,
  output logic [7:0]       restore_load,       // by track
  output logic [63:0]      restore_data,

  output logic             data_gate_enable
);

  // DRAIN SCHEDULE
  // Counts the cycles after the boundary step. Tracks 0 to 3 are sampled in cycles 4 to 7 and tracks 4 to 7 in
  // cycles 8 to 11, each into the register of its band, and written one cycle later.
  logic [3:0] drain_cycle;
  logic [4:0] drain_row;
  logic       sample_a;
  logic       sample_b;
  logic [2:0] sample_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_cycle <= '0;
    end else if (save) begin
      drain_cycle <= 4'd1;
    end else if (drain_cycle == 4'd12) begin
      drain_cycle <= '0;
    end else if (drain_cycle != 4'd0) begin
      drain_cycle <= drain_cycle + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_row <= '0;
    end else if (save) begin
      drain_row <= save_row;
    end
  end

  assign sample_a = drain_cycle >= 4'd4 && drain_cycle <= 4'd7;
  assign sample_b = drain_cycle >= 4'd8 && drain_cycle <= 4'd11;
  assign sample_track = 3'(drain_cycle - 4'd4);

  // SAVE REGISTERS
  logic [63:0] save_a;
  logic [63:0] save_b;

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      save_a <= '0;
    end else if (sample_a) begin
      save_a <= snap_word[{1'b0, sample_track[1:0]}];
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      save_b <= '0;
    end else if (sample_b) begin
      save_b <= snap_word[{1'b1, sample_track[1:0]}];
    end
  end

  // MEMORY CONTROL
  logic       memory_write;
  logic       memory_read;
  logic [7:0] memory_address;
  logic       write_b;
  logic [2:0] read_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_write <= 1'b0;
      memory_read <= 1'b0;
      memory_address <= '0;
      write_b <= 1'b0;
      read_track <= '0;
    end else begin
      memory_write <= sample_a || sample_b;
      memory_read <= restore;
      write_b <= sample_b;
      if (sample_a || sample_b) begin
        memory_address <= {sample_track, drain_row};
      end else if (restore) begin
        memory_address <= {restore_track, restore_row};
        read_track <= restore_track;
      end
    end
  end

  logic [63:0] read_data;

  tre_sram_ckpt u_sram (
    .clk       (clk),
    .enable    (memory_write || memory_read),
    .write     (memory_write),
    .read      (memory_read),
    .address   (memory_address),
    .write_data(write_b ? save_b : save_a),
    .read_data (read_data)
  );

  // RESTORE WORDS
  logic       read_done;
  logic [2:0] done_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      done_track <= '0;
      restore_load <= '0;
    end else begin
      read_done <= memory_read;
      done_track <= read_track;
      restore_load <= read_done ? 8'(1) << done_track : 8'd0;
    end
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      restore_data <= '0;
    end else if (read_done) begin
      restore_data <= read_data;
    end
  end

  assign data_gate_enable = sample_a || sample_b || read_done;

endmodule
