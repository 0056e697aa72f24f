// Four-state run of llama_hou from power-up, for Icarus
`timescale 1ns/1ps

module xcheck_tb;

  // clocks and resets
  // Both resets are low from power-up and every flop and macro word starts
  // unknown. We check the control outputs at the falling edge of their own
  // clock, once the reset synchronizers have had time to act.
  localparam int RESET_CYCLES = 40;
  localparam int CORE_SETTLE_CYCLES = 16;
  localparam int REG_SETTLE_CYCLES = 6;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.5555 core_clk = ~core_clk;

  initial begin
    #1.7;
    forever #5 reg_clk = ~reg_clk;
  end

  // ports
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic         trav_valid = 1'b0;
  logic         trav_ready;
  logic [511:0] trav_data = '0;
  logic         trav_handle_valid;
  logic [8:0]   trav_handle;
  logic         shader_req_valid = 1'b0;
  logic         shader_req_ready;
  logic [127:0] shader_req_data = '0;
  logic         shader_rsp_valid;
  logic [127:0] shader_rsp_data;
  logic [1:0]   invoke_valid = 2'b00;
  logic         invoke_ready;
  logic [55:0]  invoke_data0 = '0;
  logic [55:0]  invoke_data1 = '0;
  logic [1:0]   launch_valid;
  logic         launch_ready = 1'b1;
  logic [159:0] launch_data0;
  logic [159:0] launch_data1;
  logic         mem_req_valid;
  logic         mem_req_ready = 1'b1;
  logic [63:0]  mem_req_addr;
  logic [5:0]   mem_req_tag;
  logic         mem_rsp_valid = 1'b0;
  logic [5:0]   mem_rsp_tag = '0;
  logic [255:0] mem_rsp_data = '0;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_write = 1'b0;
  logic [2:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;

  llama_hou dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .trav_valid        (trav_valid),
    .trav_ready        (trav_ready),
    .trav_data         (trav_data),
    .trav_handle_valid (trav_handle_valid),
    .trav_handle       (trav_handle),
    .shader_req_valid  (shader_req_valid),
    .shader_req_ready  (shader_req_ready),
    .shader_req_data   (shader_req_data),
    .shader_rsp_valid  (shader_rsp_valid),
    .shader_rsp_data   (shader_rsp_data),
    .invoke_valid      (invoke_valid),
    .invoke_ready      (invoke_ready),
    .invoke_data0      (invoke_data0),
    .invoke_data1      (invoke_data1),
    .launch_valid      (launch_valid),
    .launch_ready      (launch_ready),
    .launch_data0      (launch_data0),
    .launch_data1      (launch_data1),
    .mem_req_valid     (mem_req_valid),
    .mem_req_ready     (mem_req_ready),
    .mem_req_addr      (mem_req_addr),
    .mem_req_tag       (mem_req_tag),
    .mem_rsp_valid     (mem_rsp_valid),
    .mem_rsp_tag       (mem_rsp_tag),
    .mem_rsp_data      (mem_rsp_data),
    .csr_req           (csr_req),
    .csr_ack           (csr_ack),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rdata         (csr_rdata)
  );

  // unknown control outputs
  localparam int SIGNALS = 8;

  function automatic string signal_name(input int index);
    case (index)
      0: return "trav_ready";
      1: return "trav_handle_valid";
      2: return "shader_req_ready";
      3: return "shader_rsp_valid";
      4: return "invoke_ready";
      5: return "launch_valid";
      6: return "mem_req_valid";
      default: return "csr_ack";
    endcase
  endfunction

  int  core_edges = 0;
  int  reg_edges = 0;
  int  unknown_count = 0;
  int  unknown_samples [SIGNALS];
  real first_unknown [SIGNALS];

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_samples[index] = 0;
    end
  end

  task automatic check_known(input int index, input logic [1:0] value);
    if (^value === 1'bx) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_samples[index]++;
      unknown_count++;
    end
  endtask

  always @(negedge core_clk) begin
    core_edges++;
    if (core_edges > CORE_SETTLE_CYCLES) begin
      check_known(0, {1'b0, trav_ready});
      check_known(1, {1'b0, trav_handle_valid});
      check_known(2, {1'b0, shader_req_ready});
      check_known(3, {1'b0, shader_rsp_valid});
      check_known(4, {1'b0, invoke_ready});
      check_known(5, launch_valid);
      check_known(6, {1'b0, mem_req_valid});
    end
  end

  always @(negedge reg_clk) begin
    reg_edges++;
    if (reg_edges > REG_SETTLE_CYCLES) begin
      check_known(7, {1'b0, csr_ack});
    end
  end

  // traffic counts
  logic [8:0] handles [$];
  int         launches = 0;
  int         responses = 0;
  int         register_accesses = 0;
  int         reads = 0;

  always @(posedge core_clk) begin
    if (trav_handle_valid === 1'b1) begin
      handles.push_back(trav_handle);
    end
    if (shader_rsp_valid === 1'b1) begin
      responses++;
    end
    if (launch_ready === 1'b1 && launch_valid[0] === 1'b1) begin
      launches++;
    end
    if (launch_ready === 1'b1 && launch_valid[1] === 1'b1) begin
      launches++;
    end
  end

  // memory: every read returns eight cycles after it is taken
  logic [5:0] return_tags [$];
  int         return_times [$];

  always @(posedge core_clk) begin
    mem_rsp_valid <= 1'b0;
    if (mem_req_valid === 1'b1 && mem_req_ready === 1'b1) begin
      return_tags.push_back(mem_req_tag);
      return_times.push_back(core_edges + 8);
      reads++;
    end
    if (return_times.size() > 0 && return_times[0] <= core_edges) begin
      void'(return_times.pop_front());
      mem_rsp_valid <= 1'b1;
      mem_rsp_tag <= return_tags.pop_front();
      mem_rsp_data <= {8{32'h5a5a_0000 | 32'(reads)}};
    end
  end

  // traversal objects: alternately HIT and MISS, with table fields set
  task automatic send_object(input int number);
    logic [255:0] ray_word;
    logic [255:0] hit_word;
    ray_word = {8{32'h3f80_0000 + 32'(number)}};
    hit_word = '0;
    hit_word[31:0] = 32'h4000_0000;
    hit_word[185:184] = number % 2 == 0 ? 2'd1 : 2'd2;
    hit_word[207:186] = 22'(number + 3);
    hit_word[231:208] = 24'(number * 5);
    hit_word[235:232] = 4'd1;
    hit_word[239:236] = 4'd2;
    hit_word[255:240] = 16'(number);
    @(posedge core_clk);
    trav_valid <= 1'b1;
    trav_data <= {hit_word, ray_word};
    do @(posedge core_clk); while (trav_ready !== 1'b1);
    trav_valid <= 1'b0;
  endtask

  // invoke pairs
  task automatic send_invoke(input logic [1:0] lanes, input logic [8:0] handle0, input logic [8:0] handle1, input int wave);
    @(posedge core_clk);
    invoke_valid <= lanes;
    invoke_data0 <= {42'(wave * 7), 5'(wave), handle0};
    invoke_data1 <= {42'(wave * 7 + 1), 5'(wave), handle1};
    do @(posedge core_clk); while (invoke_ready !== 1'b1);
    invoke_valid <= 2'b00;
  endtask

  // shader requests
  task automatic send_request(input logic [2:0] operation, input logic [2:0] group, input logic [8:0] handle,
                              input logic [1:0] object_type, input logic [95:0] data);
    @(posedge core_clk);
    shader_req_valid <= 1'b1;
    shader_req_data <= {data, object_type, 15'(responses + 1), handle, group, operation};
    do @(posedge core_clk); while (shader_req_ready !== 1'b1);
    shader_req_valid <= 1'b0;
  endtask

  // register accesses
  task automatic register_access(input logic write, input logic [2:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    while (csr_ack !== 1'b0) @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    do @(posedge reg_clk); while (csr_ack !== 1'b1);
    csr_req <= 1'b0;
    register_accesses++;
  endtask

  // verdict
  task automatic summary;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_samples[index] > 0) begin
        $display("%s unknown in %0d samples, first at %0.3f ns", signal_name(index), unknown_samples[index],
                 first_unknown[index]);
      end
    end
    $display("handles %0d, launches %0d, shader responses %0d, register accesses %0d, memory reads %0d",
             handles.size(), launches, responses, register_accesses, reads);
  endtask

  // sequence
  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #2.3;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(posedge reg_clk);

    // first invokes run on the configuration left by reset
    fork
      register_access(1'b0, 3'd7, 32'd0);
      for (int number = 0; number < 8; number++) begin
        send_object(number);
      end
    join
    wait (handles.size() >= 8);
    send_invoke(2'b11, handles[0], handles[1], 1);
    send_invoke(2'b11, handles[2], handles[3], 2);
    repeat (40) @(posedge core_clk);

    fork
      begin
        register_access(1'b1, 3'd0, 32'h0000_1000);
        register_access(1'b1, 3'd1, 32'h0000_0001);
        register_access(1'b1, 3'd2, 32'h0000_8000);
        register_access(1'b1, 3'd3, 32'h0000_0000);
        register_access(1'b1, 3'd4, 32'h0000_0040);
        register_access(1'b1, 3'd5, 32'h0000_0020);
        register_access(1'b0, 3'd1, 32'd0);
        register_access(1'b1, 3'd6, 32'd0);
        register_access(1'b1, 3'd7, 32'd4);
      end
      begin
        send_request(3'd0, 3'd3, handles[0], 2'd0, '0);
        send_request(3'd4, 3'd0, handles[1], 2'd0, '0);
        send_request(3'd2, 3'd0, 9'd0, 2'd2, 96'd9);
        send_request(3'd3, 3'd0, handles[2], 2'd0, '0);
      end
      begin
        send_invoke(2'b11, handles[0], handles[4], 1);
        send_invoke(2'b01, handles[5], handles[5], 3);
        send_invoke(2'b11, handles[6], handles[7], 3);
        send_invoke(2'b11, handles[2], handles[3], 2);
        send_invoke(2'b11, handles[0], handles[1], 4);
      end
    join
    repeat (200) @(posedge core_clk);
    register_access(1'b0, 3'd7, 32'd0);

    summary();
    if (unknown_count > 0) begin
      $display("XCHECK FAIL: %0d unknown control output samples after reset", unknown_count);
    end else if (handles.size() == 0 || launches == 0 || responses == 0 || register_accesses == 0) begin
      $display("XCHECK FAIL: the traffic did not pass through every port");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    summary();
    $display("XCHECK FAIL: traffic stalled, %0d unknown control output samples", unknown_count);
    $finish;
  end

endmodule
