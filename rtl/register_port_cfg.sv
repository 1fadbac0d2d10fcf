module register_port_cfg (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    BUSY,
    DONE,
    WAIT_LOW,
    DRAIN
  } state_t;

  state_t state;
  logic take;
  logic complete;

  assign take = (state == IDLE) & reg_req & core_rst_n;
  assign complete = (state == BUSY) & acknowledge & core_rst_n;

  // handshake
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            request <= 1'b1;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (complete) begin
            reg_ack <= 1'b1;
            request <= 1'b0;
            state <= DONE;
          end
        end
        DONE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= DRAIN;
          end else if (!core_rst_n) begin
            reg_ack <= 1'b0;
            state <= WAIT_LOW;
          end
        end
        WAIT_LOW: begin
          if (!reg_req) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!acknowledge && core_rst_n) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request fields
  // they stay unchanged until the acknowledge has returned low, so the core
  // domain copies them without a synchronizer
  logic held_clk;

  clock_gate u_held_gate (
    .clk         (cfg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_write;
    held_address <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // read data
  logic rdata_enable;
  logic rdata_clk;

  assign rdata_enable = complete | ~rst_n;

  clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

endmodule
