// Launch slots, launch-field reads and the launch port
//
// Each cycle two slots are filled from the direct lanes and the park head. The
// head goes first unless a direct invoke of its wave is waiting, and direct lane
// 0 always goes before lane 1. A slot reads its entry's launch fields from the
// macro of its lane, and in the next cycle the packet is built and joins a
// three-beat output queue whose head drives the port. Slots are filled only
// while that queue can take every beat already on its way, so launch_ready moves
// the queue and nothing else.
module hou_launch (
  input  logic                                          clock,
  input  logic                                          reset,

  input  logic [1:0]                                    direct_valid,
  input  logic [1:0][hou_pkg::INVOKE_BITS-1:0]          direct_invoke,
  input  logic [1:0][1:0]                               direct_type,
  input  logic [1:0][hou_pkg::TAG_BITS-1:0]             direct_entry,
  input  logic [1:0][hou_pkg::LAUNCH_KEY_BITS-1:0]      direct_line,
  output logic [1:0]                                    direct_take,

  input  logic [63:0]                                   head_word,
  input  logic                                          head_ready,
  input  logic [hou_pkg::LAUNCH_KEY_BITS-1:0]           head_line,
  output logic                                          drain,

  output logic [1:0]                                    release_valid,
  output logic [1:0][hou_pkg::TAG_BITS-1:0]             release_entry,
  output logic                                          slots_blocked,

  input  logic                                          field_write,
  input  logic [hou_pkg::TAG_BITS-1:0]                  field_address,
  input  logic [hou_pkg::LAUNCH_FIELD_BITS-1:0]         field_data,

  input  logic                                          tracker_idle,
  input  logic                                          park_idle,
  output logic                                          backend_idle,

  output logic [1:0]                                    launch_valid,
  input  logic                                          launch_ready,
  output logic [hou_pkg::PACKET_BITS-1:0]               launch_data0,
  output logic [hou_pkg::PACKET_BITS-1:0]               launch_data1
);

  localparam int INVOKE_BITS = hou_pkg::INVOKE_BITS;
  localparam int TAG_BITS = hou_pkg::TAG_BITS;
  localparam int WAVE_BITS = hou_pkg::WAVE_BITS;
  localparam int WAVE_LSB = hou_pkg::INVOKE_WAVE_LSB;
  localparam int LINE_BITS = hou_pkg::LAUNCH_KEY_BITS;
  localparam int FIELD_BITS = hou_pkg::LAUNCH_FIELD_BITS;
  localparam int PACKET_BITS = hou_pkg::PACKET_BITS;
  localparam int PLACES = 3;

  // slot assignment

  logic [INVOKE_BITS-1:0] head_invoke;
  logic [1:0]             head_type;
  logic [TAG_BITS-1:0]    head_entry;
  logic [WAVE_BITS-1:0]   head_wave;
  logic                   direct_first;
  logic                   room;
  logic [1:0]             read_valid;
  logic [1:0]             queue_count;
  logic [1:0]             head_rank;
  logic [1:0]             direct_rank [2];
  logic                   take_head;

  assign head_invoke = head_word[INVOKE_BITS-1:0];
  assign head_type = head_word[INVOKE_BITS +: 2];
  assign head_entry = head_word[63 -: TAG_BITS];
  assign head_wave = head_invoke[WAVE_LSB +: WAVE_BITS];

  assign direct_first = (direct_valid[0] & (direct_invoke[0][WAVE_LSB +: WAVE_BITS] == head_wave))
                      | (direct_valid[1] & (direct_invoke[1][WAVE_LSB +: WAVE_BITS] == head_wave));
  assign room = ({1'b0, queue_count} + 3'(|read_valid)) <= 3'd2;
  assign slots_blocked = ~room;

  assign direct_rank[0] = {1'b0, ~direct_first & head_ready};
  assign direct_rank[1] = direct_first ? {1'b0, direct_valid[0]} : {1'b0, head_ready} + {1'b0, direct_valid[0]};
  assign head_rank = direct_first ? {1'b0, direct_valid[0]} + {1'b0, direct_valid[1]} : 2'd0;

  assign direct_take[0] = room & direct_valid[0];
  assign direct_take[1] = room & direct_valid[1] & (direct_rank[1] != 2'd2);
  assign take_head = room & head_ready & (head_rank != 2'd2);
  assign drain = take_head;

  logic [1:0]             slot_valid;
  logic [INVOKE_BITS-1:0] slot_invoke [2];
  logic [1:0]             slot_type [2];
  logic [TAG_BITS-1:0]    slot_entry [2];
  logic [LINE_BITS-1:0]   slot_line [2];
  logic [1:0]             slot_has_entry;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_valid[slot] = 1'b0;
      slot_invoke[slot] = head_invoke;
      slot_type[slot] = head_type;
      slot_entry[slot] = head_entry;
      slot_line[slot] = head_line;
      if (take_head & (head_rank == 2'(slot))) begin
        slot_valid[slot] = 1'b1;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (direct_take[lane] & (direct_rank[lane] == 2'(slot))) begin
          slot_valid[slot] = 1'b1;
          slot_invoke[slot] = direct_invoke[lane];
          slot_type[slot] = direct_type[lane];
          slot_entry[slot] = direct_entry[lane];
          slot_line[slot] = direct_line[lane];
        end
      end
      slot_has_entry[slot] = slot_valid[slot] & (slot_type[slot][0] ^ slot_type[slot][1]);
    end
  end

  // launch-field reads, one macro per launch lane, both written by each return

  logic [FIELD_BITS-1:0] fields [2];

  for (genvar slot = 0; slot < 2; slot++) begin : field_lane
    logic [FIELD_BITS-1:0] read_data;

    hou_rf_64x64 field_memory (
      .clock         (clock),
      .read_enable   (slot_has_entry[slot]),
      .read_address  (slot_entry[slot]),
      .read_data     (read_data),
      .write_enable  (field_write),
      .write_address (field_address),
      .write_data    (field_data)
    );

    assign fields[slot] = read_data;
    assign release_valid[slot] = slot_has_entry[slot];
    assign release_entry[slot] = slot_entry[slot];
  end

  // read stage: packets are built from the fields as they leave the macros

  logic [INVOKE_BITS-1:0] read_invoke [2];
  logic [1:0]             read_type [2];
  logic [LINE_BITS-1:0]   read_line [2];
  logic [1:0]             read_has_entry;
  logic [PACKET_BITS-1:0] packet [2];

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 2'b00;
    end else begin
      read_valid <= slot_valid;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : packet_lane
    logic [INVOKE_BITS-1:0] invoke;
    logic [1:0]             invoke_type;
    logic [LINE_BITS-1:0]   line;
    logic                   has_entry;

    always_ff @(posedge clock) begin
      invoke <= slot_invoke[slot];
      invoke_type <= slot_type[slot];
      line <= slot_line[slot];
      has_entry <= slot_has_entry[slot];
    end

    assign read_invoke[slot] = invoke;
    assign read_type[slot] = invoke_type;
    assign read_line[slot] = line;
    assign read_has_entry[slot] = has_entry;

    assign packet[slot] = {read_has_entry[slot] ? read_line[slot] : {LINE_BITS{1'b0}},
                           read_type[slot],
                           read_invoke[slot][8:0],
                           read_invoke[slot][WAVE_LSB +: WAVE_BITS],
                           read_invoke[slot][INVOKE_BITS-1:hou_pkg::INVOKE_PAYLOAD_LSB],
                           read_has_entry[slot] ? fields[slot] : {FIELD_BITS{1'b0}}};
  end

  // output queue; place 0 drives the port

  logic [1:0]             place_valid [PLACES];
  logic [PACKET_BITS-1:0] place_packet [PLACES][2];
  logic [PLACES-1:0]      occupied;
  logic                   take;
  logic [1:0]             kept;

  for (genvar place = 0; place < PLACES; place++) begin : occupancy
    assign occupied[place] = |place_valid[place];
  end

  assign queue_count = 2'(occupied[0]) + 2'(occupied[1]) + 2'(occupied[2]);
  assign take = launch_ready & occupied[0];
  assign kept = queue_count - 2'(take);

  for (genvar place = 0; place < PLACES; place++) begin : queue_place
    logic [1:0]             shifted_valid;
    logic [PACKET_BITS-1:0] shifted_packet [2];

    if (place < PLACES - 1) begin : from_next
      assign shifted_valid = take ? place_valid[place + 1] : place_valid[place];
      assign shifted_packet[0] = take ? place_packet[place + 1][0] : place_packet[place][0];
      assign shifted_packet[1] = take ? place_packet[place + 1][1] : place_packet[place][1];
    end else begin : from_last
      assign shifted_valid = take ? 2'b00 : place_valid[place];
      assign shifted_packet[0] = place_packet[place][0];
      assign shifted_packet[1] = place_packet[place][1];
    end

    logic [1:0]             valid;
    logic [PACKET_BITS-1:0] lane_packet [2];

    always_ff @(posedge clock) begin
      if (reset) begin
        valid <= 2'b00;
      end else if (2'(place) < kept) begin
        valid <= shifted_valid;
      end else if (2'(place) == kept) begin
        valid <= read_valid;
      end else begin
        valid <= 2'b00;
      end
    end

    always_ff @(posedge clock) begin
      if (2'(place) < kept) begin
        lane_packet[0] <= shifted_packet[0];
        lane_packet[1] <= shifted_packet[1];
      end else begin
        lane_packet[0] <= packet[0];
        lane_packet[1] <= packet[1];
      end
    end

    assign place_valid[place] = valid;
    assign place_packet[place][0] = lane_packet[0];
    assign place_packet[place][1] = lane_packet[1];
  end

  assign launch_valid = place_valid[0];
  assign launch_data0 = place_packet[0][0];
  assign launch_data1 = place_packet[0][1];

  // idle

  always_ff @(posedge clock) begin
    if (reset) begin
      backend_idle <= 1'b0;
    end else begin
      backend_idle <= tracker_idle & park_idle & (queue_count == 2'd0) & ~|read_valid;
    end
  end

  // assertions

  always @(posedge clock) begin
    if (!reset) begin
      assert (({1'b0, kept} + 3'(|read_valid)) <= 3'(PLACES));
      assert (launch_valid != 2'b10);
      assert (slot_valid != 2'b10);
      assert (!(direct_take[1] & direct_valid[0] & ~direct_take[0]));
      for (int place = 0; place < PLACES - 1; place++) begin
        assert (occupied[place] | ~occupied[place + 1]);
      end
    end
  end

endmodule
