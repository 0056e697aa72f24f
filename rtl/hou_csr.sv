// Register port and the register side of the crossing to the core domain
//
// Every access but a STATUS read is passed to hou_cfg with a four-phase
// request and acknowledge, and the access is held in our own registers while
// the request is high. A STATUS read is answered here at once from synchronized
// status levels, so it also completes while the core is in reset. A register
// reset drops the request and the acknowledge, and we start the next core
// access only once the synchronized acknowledge is low again.
module hou_csr
  import hou_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_reset,

  // register port
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [2:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  // access to the core domain, held stable while access_request is high
  output logic        access_request,
  output logic        access_write,
  output logic [2:0]  access_address,
  output logic [31:0] access_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,

  // status levels from the core domain
  input  logic        status_idle,
  input  logic        status_in_reset,
  input  logic        status_error
);

  // synchronizers from the core domain
  logic acknowledge_seen;
  logic in_reset_seen;
  logic idle_seen;
  logic error_seen;

  hou_sync acknowledge_sync (
    .clock    (reg_clk),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_seen)
  );

  hou_sync in_reset_sync (
    .clock    (reg_clk),
    .data_in  (status_in_reset),
    .data_out (in_reset_seen)
  );

  hou_sync idle_sync (
    .clock    (reg_clk),
    .data_in  (status_idle),
    .data_out (idle_seen)
  );

  hou_sync error_sync (
    .clock    (reg_clk),
    .data_in  (status_error),
    .data_out (error_seen)
  );

  // request decode
  logic        status_read;
  logic        core_free;
  logic        core_start;
  logic        core_done;
  logic        status_start;

  assign status_read = !csr_write && csr_addr == 3'(CSR_STATUS);
  assign core_free = !acknowledge_seen && !in_reset_seen;

  // access states
  // A core reset seen while we wait makes us drop the request and raise it
  // again once the core is out of reset, because hou_cfg serves nothing after
  // its reset until it has seen the request low. The request always stays low
  // for a whole reg_clk cycle between accesses, which hou_cfg sees because
  // core_clk is several times faster.
  typedef enum logic [1:0] {
    IDLE,
    CORE_WAIT,
    ACKNOWLEDGED,
    RETRY
  } access_state_t;

  access_state_t state;

  assign status_start = state == IDLE && csr_req && status_read;
  assign core_start = state == IDLE && csr_req && !status_read && core_free;
  assign core_done = state == CORE_WAIT && acknowledge_seen && !in_reset_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      state <= IDLE;
      csr_ack <= 1'b0;
      access_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (status_start) begin
            state <= ACKNOWLEDGED;
            csr_ack <= 1'b1;
          end else if (core_start) begin
            state <= CORE_WAIT;
            access_request <= 1'b1;
          end
        end
        CORE_WAIT: begin
          if (in_reset_seen) begin
            state <= RETRY;
            access_request <= 1'b0;
          end else if (acknowledge_seen) begin
            state <= ACKNOWLEDGED;
            csr_ack <= 1'b1;
          end
        end
        ACKNOWLEDGED: begin
          if (!csr_req) begin
            state <= IDLE;
            csr_ack <= 1'b0;
            access_request <= 1'b0;
          end
        end
        default: begin
          if (core_free) begin
            state <= CORE_WAIT;
            access_request <= 1'b1;
          end
        end
      endcase
    end
  end

  // held access
  // These registers have no reset, so a register reset never changes them
  // under a request that the core side may still be sampling.
  always_ff @(posedge reg_clk) begin
    if (core_start) begin
      access_write <= csr_write;
      access_address <= csr_addr;
      access_data <= csr_wdata;
    end
  end

  // read data
  // Core read data is captured only under core_done, and a STATUS answer
  // takes the port through the output select instead.
  logic [31:0] core_read_data;
  logic [2:0]  status_bits;
  logic        status_answer;

  always_ff @(posedge reg_clk) begin
    if (core_done) begin
      core_read_data <= access_read_data;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (status_start) begin
      status_bits <= {error_seen, in_reset_seen, idle_seen};
    end
  end

  always_ff @(posedge reg_clk) begin
    if (status_start) begin
      status_answer <= 1'b1;
    end else if (core_start) begin
      status_answer <= 1'b0;
    end
  end

  assign csr_rdata = status_answer ? {29'd0, status_bits} : core_read_data;

endmodule
