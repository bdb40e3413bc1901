// Register port on reg_clk with a four-phase handshake to the core register file.
module tre_regport (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_reset_reg,   // core reset seen on reg_clk, high while the core is in reset

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        we_hold,
  output logic [7:0]  addr_hold,
  output logic [31:0] wdata_hold,
  input  logic        done_level,
  input  logic [31:0] rdata_hold
);

  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_REQUEST = 2'd1;
  localparam logic [1:0] PORT_RESPOND = 2'd2;
  localparam logic [1:0] PORT_ACKNOWLEDGE = 2'd3;

  logic        request_pin;
  logic        write_pin;
  logic [7:0]  address_pin;
  logic [31:0] write_data_pin;
  logic        done_sync;
  logic [1:0]  state;
  logic        take_request;
  logic        done_arrived;

  // PIN REGISTERS
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pin <= 1'b0;
      write_pin <= 1'b0;
      address_pin <= '0;
      write_data_pin <= '0;
    end else begin
      request_pin <= reg_req;
      write_pin <= reg_we;
      address_pin <= reg_addr;
      write_data_pin <= reg_wdata;
    end
  end

  // DONE SYNCHRONIZER
  tre_sync u_done_sync (
    .clk  (reg_clk),
    .rst_n(rst_n),
    .d    (done_level),
    .q    (done_sync)
  );

  assign take_request = (state == PORT_IDLE) && request_pin && !done_sync && !core_reset_reg;
  assign done_arrived = (state == PORT_REQUEST) && done_sync;

  // HOLD REGISTERS
  // These have no reset, so that a port reset cannot change an access that the core may still be performing.
  always_ff @(posedge reg_clk) begin
    if (take_request) begin
      we_hold <= write_pin;
      addr_hold <= address_pin;
      wdata_hold <= write_data_pin;
    end
  end

  // HANDSHAKE
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (take_request) begin
            state <= PORT_REQUEST;
            req_level <= 1'b1;
          end
        end
        PORT_REQUEST: begin
          if (done_sync) begin
            state <= PORT_RESPOND;
            req_level <= 1'b0;
          end
        end
        PORT_RESPOND: begin
          state <= PORT_ACKNOWLEDGE;
          reg_ack <= 1'b1;
        end
        default: begin
          if (!request_pin && !done_sync) begin
            state <= PORT_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // READ DATA
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (done_arrived && !we_hold) begin
      reg_rdata <= rdata_hold;
    end
  end

endmodule
