// Four-state check that no output of the engine is unknown once both resets have acted.
`timescale 1ns/1ps

module tre_fourstate_tb #(
  parameter int LANES = 4
);

  localparam realtime CLK_HALF = 4.1665;
  localparam realtime REG_CLK_HALF = 25.0;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         smp_valid = 1'b0;
  logic [63:0]  smp_data = '0;
  logic         srv_speed_ok = 1'b0;
  logic [15:0]  srv_speed = 16'h9000;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;

  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   rpl_valid;
  wire  [63:0]  rpl_data;
  wire  [7:0]   hnd_valid;
  wire  [7:0]   hnd_locked;
  wire  [5:0]   hnd_lag;
  wire  [127:0] hnd_phase;
  wire  [127:0] hnd_freq;
  wire  [8:0]   scan_out;

  bit           checking = 1'b0;
  int           checks = 0;
  int           unknowns = 0;
  int           protocol_errors = 0;
  logic [31:0]  read_data;
  bit           steady = 1'b0;
  int           replay_symbols = 0;
  int           handoffs = 0;

  // CLOCKS
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3.7;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // DESIGN
  tre #(
    .LANES(LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .srv_speed_ok(srv_speed_ok),
    .srv_speed   (srv_speed),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .rpl_valid   (rpl_valid),
    .rpl_data    (rpl_data),
    .hnd_valid   (hnd_valid),
    .hnd_locked  (hnd_locked),
    .hnd_lag     (hnd_lag),
    .hnd_phase   (hnd_phase),
    .hnd_freq    (hnd_freq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // OUTPUT CHECK
  task automatic check_output(input string name, input logic unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("unknown %s at %0.3f ns", name, $realtime);
      end
    end
  endtask

  task automatic check_outputs();
    checks++;
    check_output("reg_ack", $isunknown(reg_ack));
    check_output("reg_rdata", $isunknown(reg_rdata));
    check_output("rpl_valid", $isunknown(rpl_valid));
    check_output("rpl_data", $isunknown(rpl_data));
    check_output("hnd_valid", $isunknown(hnd_valid));
    check_output("hnd_locked", $isunknown(hnd_locked));
    check_output("hnd_lag", $isunknown(hnd_lag));
    check_output("hnd_phase", $isunknown(hnd_phase));
    check_output("hnd_freq", $isunknown(hnd_freq));
    check_output("scan_out", $isunknown(scan_out));
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // ACTIVITY
  always @(posedge clk) begin
    if (checking) begin
      replay_symbols += $countones(rpl_valid);
      if (hnd_valid[0] === 1'b1) begin
        handoffs++;
        $display("handoff at %0.3f ns, locked %b, lag %0d", $realtime, hnd_locked, hnd_lag);
      end
    end
  end

  // REGISTER ACCESS
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] result);
    int cycles;
    @(posedge reg_clk);
    #2;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 100) begin
      @(posedge reg_clk);
      cycles++;
    end
    result = reg_rdata;
    #2;
    reg_req = 1'b0;
    if (cycles == 100) begin
      $display("no acknowledge for address %h", address);
      protocol_errors++;
    end
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 100) begin
      @(posedge reg_clk);
      cycles++;
    end
  endtask

  // SAMPLE STREAM
  // Words come at 0.4 a cycle with random bytes, so that the ring and the lanes see data that the test did not pick.
  // A steady stream holds every track near one level, which gives the loops no timing error and lets them lock.
  task automatic send_samples(input int count);
    for (int word = 0; word < count; word++) begin
      @(posedge clk);
      #1;
      smp_valid = 1'b1;
      if (steady) begin
        for (int track = 0; track < 8; track++) begin
          smp_data[8*track +: 8] = 8'd63 + 8'($urandom_range(2));
        end
      end else begin
        smp_data = {$urandom, $urandom};
      end
      @(posedge clk);
      #1;
      smp_valid = 1'b0;
      if (word % 2 == 1) begin
        @(posedge clk);
        #1;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    #1;
`ifndef FOURSTATE_SKIP_RESET
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
`endif
    #100;
    checking = 1'b1;
    #400;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    #130;
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    #500;

    register_access(1'b0, 8'h00, 32'd0, read_data);
    register_access(1'b1, 8'h0B, 32'h5A5A_0F0F, read_data);
    register_access(1'b0, 8'h0B, 32'd0, read_data);
    if (read_data !== 32'h5A5A_0F0F) begin
      $display("SCRATCH read %h", read_data);
      protocol_errors++;
    end
    send_samples(300);

    // FIRST TURNAROUND
    steady = 1'b1;
    srv_speed_ok = 1'b1;
    send_samples(1500);

    // CORE RESET IN A TURNAROUND
    srv_speed_ok = 1'b0;
    send_samples(20);
    srv_speed_ok = 1'b1;
    send_samples(300);
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    send_samples(1500);

    // PORT RESET
    #1;
    reg_rst_n = 1'b0;
    #200;
    reg_rst_n = 1'b1;
    register_access(1'b0, 8'h06, 32'd0, read_data);
    $display("STATUS %h", read_data);

    // END OF THE LAST TURNAROUND
    srv_speed_ok = 1'b0;
    for (int poll = 0; poll < 100 && read_data[2:0] !== 3'd0; poll++) begin
      send_samples(500);
      register_access(1'b0, 8'h06, 32'd0, read_data);
    end
    $display("STATUS %h", read_data);
    register_access(1'b0, 8'h08, 32'd0, read_data);
    $display("FILL %h", read_data);
    #2000;
    if (rpl_valid !== 8'd0 || hnd_valid !== 8'd0) begin
      $display("replay or handoff still valid at the end");
      protocol_errors++;
    end
    $display("%0d replay symbols, %0d handoffs", replay_symbols, handoffs);

    $display("%0d checks, %0d unknown outputs, %0d protocol errors", checks, unknowns, protocol_errors);
    if (checks > 0 && unknowns == 0 && protocol_errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("watchdog expired");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
