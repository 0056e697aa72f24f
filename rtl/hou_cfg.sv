// Configuration registers and the core side of the register crossing
//
// We serve one register access each time the synchronized request rises, with
// the address and data that hou_csr holds stable, and keep the acknowledge
// high until the request drops. A write of a base's LOW half waits in its own
// register until the HIGH write puts both halves in force in one cycle. A FLUSH
// write pulses flush_request and is acknowledged only after flush_done.
module hou_cfg
  import hou_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                scan_en,

  // access from hou_csr (reg_clk domain)
  input  logic                access_request,
  input  logic                access_write,
  input  logic [2:0]          access_address,
  input  logic [31:0]         access_data,
  output logic                access_acknowledge,
  output logic [31:0]         access_read_data,

  // status levels to hou_csr
  output logic                status_idle,
  output logic                status_in_reset,
  output logic                status_error,

  // configuration in force
  output logic [KEY_BITS-1:0] cfg_hit_base,
  output logic [KEY_BITS-1:0] cfg_miss_base,
  output logic [10:0]         cfg_hit_stride,
  output logic [10:0]         cfg_miss_stride,

  // back end and front end
  output logic                flush_request,
  input  logic                flush_done,
  input  logic                return_error,
  input  logic                backend_idle,
  input  logic                frontend_idle
);

  localparam int LOW_BITS = 27;

  // request synchronizer
  logic request_seen;

  hou_sync request_sync (
    .clock    (core_clk),
    .data_in  (access_request),
    .data_out (request_seen)
  );

  // hold after core reset
  // After a core reset we serve nothing until the request has been seen low.
  // An access caught by the reset is then retried by hou_csr, which sees
  // status_in_reset held high until it drops the request, so the read data
  // it may be sampling never changes under it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_in_reset <= 1'b1;
    end else if (!request_seen) begin
      status_in_reset <= 1'b0;
    end
  end

  // access states
  // We copy the held access into our own registers when we start to serve it,
  // so that the reg_clk data is sampled only under that enable. A flush whose
  // request drops before flush_done (a register reset) still waits for
  // flush_done, but then gives no acknowledge.
  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    FLUSH_WAIT,
    FLUSH_ABANDONED,
    ACKNOWLEDGED
  } access_state_t;

  access_state_t state;
  logic          start;
  logic          execute;
  logic          command_write;
  logic [2:0]    command_address;
  logic [31:0]   command_data;

  assign start = state == IDLE && request_seen && !status_in_reset;
  assign execute = state == EXECUTE;

  always_ff @(posedge core_clk) begin
    if (start) begin
      command_write <= access_write;
      command_address <= access_address;
      command_data <= access_data;
    end
  end

  // write decode
  logic write_hit_low;
  logic write_hit_high;
  logic write_miss_low;
  logic write_miss_high;
  logic write_hit_stride;
  logic write_miss_stride;
  logic write_flush;
  logic clear_error;

  assign write_hit_low = execute && command_write && command_address == 3'(CSR_HIT_BASE_LOW);
  assign write_hit_high = execute && command_write && command_address == 3'(CSR_HIT_BASE_HIGH);
  assign write_miss_low = execute && command_write && command_address == 3'(CSR_MISS_BASE_LOW);
  assign write_miss_high = execute && command_write && command_address == 3'(CSR_MISS_BASE_HIGH);
  assign write_hit_stride = execute && command_write && command_address == 3'(CSR_HIT_STRIDE);
  assign write_miss_stride = execute && command_write && command_address == 3'(CSR_MISS_STRIDE);
  assign write_flush = execute && command_write && command_address == 3'(CSR_FLUSH);
  assign clear_error = execute && command_write && command_address == 3'(CSR_STATUS) && command_data[2];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= IDLE;
      access_acknowledge <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      flush_request <= write_flush;
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (write_flush) begin
            state <= FLUSH_WAIT;
          end else begin
            state <= ACKNOWLEDGED;
            access_acknowledge <= 1'b1;
          end
        end
        FLUSH_WAIT: begin
          if (flush_done && request_seen) begin
            state <= ACKNOWLEDGED;
            access_acknowledge <= 1'b1;
          end else if (flush_done) begin
            state <= IDLE;
          end else if (!request_seen) begin
            state <= FLUSH_ABANDONED;
          end
        end
        FLUSH_ABANDONED: begin
          if (flush_done) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            access_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // base registers
  logic                hit_low_clock;
  logic                hit_base_clock;
  logic                miss_low_clock;
  logic                miss_base_clock;
  logic [LOW_BITS-1:0] hit_base_low;
  logic [LOW_BITS-1:0] miss_base_low;

  hou_clock_gate hit_low_gate (
    .clock       (core_clk),
    .enable      (write_hit_low || core_reset),
    .test_enable (scan_en),
    .gated_clock (hit_low_clock)
  );

  hou_clock_gate hit_base_gate (
    .clock       (core_clk),
    .enable      (write_hit_high || core_reset),
    .test_enable (scan_en),
    .gated_clock (hit_base_clock)
  );

  hou_clock_gate miss_low_gate (
    .clock       (core_clk),
    .enable      (write_miss_low || core_reset),
    .test_enable (scan_en),
    .gated_clock (miss_low_clock)
  );

  hou_clock_gate miss_base_gate (
    .clock       (core_clk),
    .enable      (write_miss_high || core_reset),
    .test_enable (scan_en),
    .gated_clock (miss_base_clock)
  );

  always_ff @(posedge hit_low_clock) begin
    if (core_reset) begin
      hit_base_low <= '0;
    end else begin
      hit_base_low <= command_data[31:5];
    end
  end

  always_ff @(posedge hit_base_clock) begin
    if (core_reset) begin
      cfg_hit_base <= '0;
    end else begin
      cfg_hit_base <= {command_data, hit_base_low};
    end
  end

  always_ff @(posedge miss_low_clock) begin
    if (core_reset) begin
      miss_base_low <= '0;
    end else begin
      miss_base_low <= command_data[31:5];
    end
  end

  always_ff @(posedge miss_base_clock) begin
    if (core_reset) begin
      cfg_miss_base <= '0;
    end else begin
      cfg_miss_base <= {command_data, miss_base_low};
    end
  end

  // strides
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_hit_stride <= '0;
    end else if (write_hit_stride) begin
      cfg_hit_stride <= command_data[15:5];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_miss_stride <= '0;
    end else if (write_miss_stride) begin
      cfg_miss_stride <= command_data[15:5];
    end
  end

  // sticky error and idle
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_error <= 1'b0;
    end else if (return_error) begin
      status_error <= 1'b1;
    end else if (clear_error) begin
      status_error <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= frontend_idle && backend_idle;
    end
  end

  // read data
  // Held without reset from one access to the next, while hou_csr samples it.
  logic [31:0] read_value;

  always_comb begin
    case (command_address)
      3'(CSR_HIT_BASE_LOW):   read_value = {cfg_hit_base[LOW_BITS-1:0], 5'd0};
      3'(CSR_HIT_BASE_HIGH):  read_value = cfg_hit_base[KEY_BITS-1:LOW_BITS];
      3'(CSR_MISS_BASE_LOW):  read_value = {cfg_miss_base[LOW_BITS-1:0], 5'd0};
      3'(CSR_MISS_BASE_HIGH): read_value = cfg_miss_base[KEY_BITS-1:LOW_BITS];
      3'(CSR_HIT_STRIDE):     read_value = {16'd0, cfg_hit_stride, 5'd0};
      3'(CSR_MISS_STRIDE):    read_value = {16'd0, cfg_miss_stride, 5'd0};
      default:                read_value = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (execute) begin
      access_read_data <= read_value;
    end
  end

endmodule
