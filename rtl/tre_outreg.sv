// Replay and handoff registers at the east pins, clocked with the lanes that feed them.
module tre_outreg #(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0] clk_lane,
  input  logic             rst_n,

  input  logic [7:0]       rpl_valid_in,
  input  logic [63:0]      rpl_data_in,
  input  logic [127:0]     hnd_phase_in,
  input  logic [127:0]     hnd_freq_in,
  input  logic [7:0]       hnd_locked_in,
  input  logic             hnd_valid_in,
  input  logic [5:0]       hnd_lag_in,

  output logic [7:0]       rpl_valid,
  output logic [63:0]      rpl_data,
  output logic [7:0]       hnd_valid,
  output logic [7:0]       hnd_locked,
  output logic [5:0]       hnd_lag,
  output logic [127:0]     hnd_phase,
  output logic [127:0]     hnd_freq
);

  localparam int TRACKS = 8 / LANES;

  // TRACK REGISTERS
  for (genvar track = 0; track < 8; track++) begin : gen_track
    logic        replay_valid;
    logic [7:0]  replay_data;
    logic        handoff_valid;
    logic        handoff_locked;
    logic [15:0] handoff_phase;
    logic [15:0] handoff_freq;

    always_ff @(posedge clk_lane[track / TRACKS] or negedge rst_n) begin
      if (!rst_n) begin
        replay_valid <= 1'b0;
        replay_data <= '0;
        handoff_valid <= 1'b0;
        handoff_locked <= 1'b0;
        handoff_phase <= '0;
        handoff_freq <= '0;
      end else begin
        replay_valid <= rpl_valid_in[track];
        handoff_valid <= hnd_valid_in;
        if (rpl_valid_in[track]) begin
          replay_data <= rpl_data_in[8*track +: 8];
        end
        if (hnd_valid_in) begin
          handoff_locked <= hnd_locked_in[track];
          handoff_phase <= hnd_phase_in[16*track +: 16];
          handoff_freq <= hnd_freq_in[16*track +: 16];
        end
      end
    end

    assign rpl_valid[track] = replay_valid;
    assign rpl_data[8*track +: 8] = replay_data;
    assign hnd_valid[track] = handoff_valid;
    assign hnd_locked[track] = handoff_locked;
    assign hnd_phase[16*track +: 16] = handoff_phase;
    assign hnd_freq[16*track +: 16] = handoff_freq;
  end

  // HANDOFF LAG
  always_ff @(posedge clk_lane[0] or negedge rst_n) begin
    if (!rst_n) begin
      hnd_lag <= '0;
    end else if (hnd_valid_in) begin
      hnd_lag <= hnd_lag_in;
    end
  end

endmodule
