module register_port_core (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        held_write,
  input  logic [15:0] held_address,
  input  logic [31:0] held_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic        execute,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_value,

  output logic        log_read,
  output logic [6:0]  log_address,
  input  logic        log_conflict,
  input  logic [31:0] log_lower_half,
  output logic        log_latch
);

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    LOG_WAIT,
    ACK
  } state_t;

  state_t state;
  logic active;
  logic take;
  logic log_lower;

  assign active = rst_n & cfg_rst_n;
  assign take = active & (state == IDLE) & request;
  assign log_lower = ~access_write & (access_address[15:8] == 8'h01) & ~access_address[0];

  // access strobes
  assign execute = active & (state == EXEC);
  assign log_read = execute & log_lower;
  assign log_address = access_address[7:1];
  assign log_latch = active & (state == LOG_WAIT);

  // handshake
  always_ff @(posedge core_clk) begin
    if (!active) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= EXEC;
          end
        end
        EXEC: begin
          if (!log_lower) begin
            acknowledge <= 1'b1;
            state <= ACK;
          end else if (!log_conflict) begin
            state <= LOG_WAIT;
          end
        end
        LOG_WAIT: begin
          acknowledge <= 1'b1;
          state <= ACK;
        end
        default: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= held_write;
    access_address <= held_address;
    access_wdata <= held_wdata;
  end

  // read data
  // no reset here, so an acknowledge already on its way to the cfg domain
  // keeps its data through a core reset
  logic read_enable;
  logic read_clk;

  assign read_enable = (execute & ~log_lower) | log_latch;

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (log_latch) begin
      read_data <= log_lower_half;
    end else if (access_write) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

endmodule
