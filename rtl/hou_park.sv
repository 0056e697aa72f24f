// Park of waiting invokes
//
// Up to two park words a cycle enter a two-entry staging buffer, which writes
// one word a cycle into the 128x64 macro. Its room is judged after that write,
// so parks keep entering at one a cycle while the buffer is full. Reads run
// ahead into a three-word head buffer, so the head can leave every cycle, and
// each wave keeps a count of its parked words that drops when one leaves.
module hou_park (
  input  logic                      clock,
  input  logic                      reset,
  input  logic [1:0]                park_write,
  input  logic [1:0][63:0]          park_word,
  output logic [1:0]                park_room,
  output logic [hou_pkg::WAVES-1:0] wave_parked,
  output logic                      head_valid,
  output logic [63:0]               head_word,
  input  logic                      drain,
  output logic                      park_idle
);

  localparam int WAVES = hou_pkg::WAVES;
  localparam int WAVE_BITS = hou_pkg::WAVE_BITS;
  localparam int WAVE_LSB = hou_pkg::INVOKE_WAVE_LSB;
  localparam int FIFO_DEPTH = 128;
  localparam int POINTER_BITS = 7;
  localparam int COUNT_BITS = 8;

  // staging buffer, oldest word in place 0

  logic [1:0]            stage_valid;
  logic [63:0]           stage_word [2];
  logic [COUNT_BITS-1:0] fifo_count;
  logic                  write_out;
  logic [1:0]            kept_valid;
  logic [63:0]           kept_word [2];
  logic [63:0]           first_word;
  logic [2:0]            total;

  assign write_out = stage_valid[0] & (fifo_count != COUNT_BITS'(FIFO_DEPTH));
  assign park_room[0] = ~stage_valid[1] | write_out;
  assign park_room[1] = ~stage_valid[0] | (~stage_valid[1] & write_out);

  assign kept_valid = write_out ? {1'b0, stage_valid[1]} : stage_valid;
  assign kept_word[0] = write_out ? stage_word[1] : stage_word[0];
  assign kept_word[1] = stage_word[1];
  assign first_word = park_write[0] ? park_word[0] : park_word[1];
  assign total = 3'(kept_valid[0]) + 3'(kept_valid[1]) + 3'(park_write[0]) + 3'(park_write[1]);

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid <= 2'b00;
    end else begin
      stage_valid <= {total >= 3'd2, total != 3'd0};
    end
  end

  always_ff @(posedge clock) begin
    if (~kept_valid[0]) begin
      stage_word[0] <= first_word;
    end else begin
      stage_word[0] <= kept_word[0];
    end

    if (kept_valid[1]) begin
      stage_word[1] <= kept_word[1];
    end else if (kept_valid[0]) begin
      stage_word[1] <= first_word;
    end else begin
      stage_word[1] <= park_word[1];
    end
  end

  // FIFO in the park macro

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    read_issue;
  logic                    read_in_flight;
  logic [63:0]             read_data;
  logic [2:0]              held_valid;
  logic [63:0]             held_word [3];
  logic [1:0]              head_count;

  assign head_count = {1'b0, held_valid[0]} + {1'b0, held_valid[1]} + {1'b0, held_valid[2]};
  assign read_issue = (fifo_count != '0) & ((head_count + {1'b0, read_in_flight}) <= 2'd2);

  hou_rf_128x64 park_memory (
    .clock         (clock),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (write_out),
    .write_address (write_pointer),
    .write_data    (stage_word[0])
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      read_in_flight <= 1'b0;
    end else begin
      if (write_out) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_BITS'(write_out) - COUNT_BITS'(read_issue);
      read_in_flight <= read_issue;
    end
  end

  // head buffer, oldest word in place 0

  logic [2:0]  shifted_valid;
  logic [63:0] shifted_word [3];

  assign shifted_valid = drain ? {1'b0, held_valid[2:1]} : held_valid;
  assign shifted_word[0] = drain ? held_word[1] : held_word[0];
  assign shifted_word[1] = drain ? held_word[2] : held_word[1];
  assign shifted_word[2] = held_word[2];

  always_ff @(posedge clock) begin
    if (reset) begin
      held_valid <= 3'b000;
    end else begin
      held_valid <= shifted_valid | (read_in_flight ? (shifted_valid << 1) | 3'b001 : 3'b000);
    end
  end

  for (genvar place = 0; place < 3; place++) begin : head_place
    always_ff @(posedge clock) begin
      if (shifted_valid[place]) begin
        held_word[place] <= shifted_word[place];
      end else begin
        held_word[place] <= read_data;
      end
    end
  end

  assign head_valid = held_valid[0];
  assign head_word = held_word[0];

  // parked count of each wave

  logic [WAVE_BITS-1:0]  write_wave [2];
  logic [WAVE_BITS-1:0]  head_wave;
  logic [COUNT_BITS-1:0] wave_count [WAVES];

  assign write_wave[0] = park_word[0][WAVE_LSB +: WAVE_BITS];
  assign write_wave[1] = park_word[1][WAVE_LSB +: WAVE_BITS];
  assign head_wave = held_word[0][WAVE_LSB +: WAVE_BITS];

  // The parks of a cycle are registered and added to the count a cycle later,
  // to keep the count adder off the lookup path. Until then the registered
  // parks alone mark the wave as parked, so wave_parked is unchanged.
  for (genvar wave = 0; wave < WAVES; wave++) begin : wave_state
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] base;
    logic [1:0]            written;
    logic [1:0]            added;

    assign base = count - COUNT_BITS'(drain & (head_wave == WAVE_BITS'(wave)));
    assign written[0] = park_write[0] & (write_wave[0] == WAVE_BITS'(wave));
    assign written[1] = park_write[1] & (write_wave[1] == WAVE_BITS'(wave));

    always_ff @(posedge clock) begin
      if (reset) begin
        count <= '0;
        added <= 2'b00;
      end else begin
        count <= base + COUNT_BITS'(added[0]) + COUNT_BITS'(added[1]);
        added <= written;
      end
    end

    assign wave_parked[wave] = (count != '0) | (added != 2'b00);
    assign wave_count[wave] = count + COUNT_BITS'(added[0]) + COUNT_BITS'(added[1]);
  end

  assign park_idle = ~stage_valid[0] & (fifo_count == '0) & ~held_valid[0] & ~read_in_flight;

  // assertions

  logic [COUNT_BITS+4:0] parked_total;
  logic [COUNT_BITS+4:0] stored_total;

  always_comb begin
    parked_total = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      parked_total = parked_total + (COUNT_BITS + 5)'(wave_count[wave]);
    end
    stored_total = (COUNT_BITS + 5)'(fifo_count)
                 + (COUNT_BITS + 5)'(stage_valid[0]) + (COUNT_BITS + 5)'(stage_valid[1])
                 + (COUNT_BITS + 5)'(head_count) + (COUNT_BITS + 5)'(read_in_flight);
  end

  always @(posedge clock) begin
    if (!reset) begin
      assert (total <= 3'd2);
      assert (stage_valid != 2'b10);
      assert (!drain | held_valid[0]);
      assert (!(read_in_flight & (head_count == 2'd3) & ~drain));
      assert (parked_total == stored_total);
      for (int wave = 0; wave < WAVES; wave++) begin
        assert (!((wave_count[wave] == '0) & drain & (head_wave == WAVE_BITS'(wave))));
        assert (wave_count[wave] <= COUNT_BITS'(FIFO_DEPTH + 6));
      end
    end
  end

endmodule
