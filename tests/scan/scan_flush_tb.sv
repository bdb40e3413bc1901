// Shift harness that drives every scan chain of the netlist from a stimulus file and records the chain outputs.
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam real HALF_PERIOD = 20.0;

  logic shift_clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [8:0] stimulus [MAX_CYCLES];
  int cycles = 0;
  string stimulus_file;
  string response_file;
  int response;

  // Both clock ports carry the one shift clock, and every other input rests.
  tre dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .reg_clk(shift_clk),
    .reg_rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_data(64'd0),
    .srv_speed_ok(1'b0),
    .srv_speed(16'd0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .rpl_valid(),
    .rpl_data(),
    .hnd_valid(),
    .hnd_locked(),
    .hnd_lag(),
    .hnd_phase(),
    .hnd_freq(),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The output is sampled before each rising edge, so a chain of L flops returns bit t at sample t + L.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR the harness needs +stimulus, +response and +cycles");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("SCAN ERROR cannot write %s", response_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(HALF_PERIOD / 2.0);
      $fwrite(response, "%03h\n", scan_out);
      #(HALF_PERIOD / 2.0);
      shift_clk = 1'b1;
      #HALF_PERIOD;
      shift_clk = 1'b0;
    end

    $fclose(response);
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
