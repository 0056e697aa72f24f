// Llama-HOU hit-object and deferred-invoke unit
module llama_hou
  import hou_pkg::*;
#(
  parameter int TRACKER_ENTRIES = hou_pkg::TRACKER_ENTRIES
)
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         trav_valid,
  output logic         trav_ready,
  input  logic [511:0] trav_data,
  output logic         trav_handle_valid,
  output logic [8:0]   trav_handle,

  input  logic         shader_req_valid,
  output logic         shader_req_ready,
  input  logic [127:0] shader_req_data,
  output logic         shader_rsp_valid,
  output logic [127:0] shader_rsp_data,

  input  logic [1:0]   invoke_valid,
  output logic         invoke_ready,
  input  logic [55:0]  invoke_data0,
  input  logic [55:0]  invoke_data1,

  output logic [1:0]   launch_valid,
  input  logic         launch_ready,
  output logic [159:0] launch_data0,
  output logic [159:0] launch_data1,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [63:0]  mem_req_addr,
  output logic [5:0]   mem_req_tag,
  input  logic         mem_rsp_valid,
  input  logic [5:0]   mem_rsp_tag,
  input  logic [255:0] mem_rsp_data,

  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [2:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata
);

  localparam int FORWARD_ENTRIES = 6;

  // resets
  logic core_reset;
  logic reg_reset;

  hou_reset_sync core_reset_sync (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  hou_reset_sync reg_reset_sync (
    .clock   (reg_clk),
    .reset_n (reg_rst_n),
    .reset   (reg_reset)
  );

  // Chains are stitched after synthesis; the scan inputs are read only then.
  assign scan_out = '0;

  // traversal intake
  logic                   free_one;
  logic                   free_two;
  logic                   free_three;
  logic                   construct_accept;
  logic                   object_valid;
  logic                   object_spare;
  logic                   object_take;
  logic [HANDLE_BITS-1:0] object_handle;
  logic [255:0]           object_ray;
  logic [255:0]           object_hit;
  logic [63:0]            object_index_word;

  hou_trav_in trav_in (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .trav_valid        (trav_valid),
    .trav_ready        (trav_ready),
    .trav_data         (trav_data),
    .free_one          (free_one),
    .free_two          (free_two),
    .free_three        (free_three),
    .construct_accept  (construct_accept),
    .object_valid      (object_valid),
    .object_spare      (object_spare),
    .object_take       (object_take),
    .object_ray        (object_ray),
    .object_hit        (object_hit),
    .object_index_word (object_index_word)
  );

  // allocator
  logic                   shader_touch;
  logic                   shader_touch_bank;
  logic                   shader_commit;
  logic                   shader_commit_bank;
  logic                   shader_want;
  logic                   shader_want_bank;
  logic                   trav_claim;
  logic                   trav_claim_bank;
  logic [HANDLE_BITS-1:0] decide_handle;
  logic                   decide_allocated;
  logic                   construct_request;
  logic                   construct_granted;
  logic [HANDLE_BITS-1:0] construct_handle;
  logic                   release_request;
  logic                   release_retire;
  logic                   lane0_read;
  logic                   lane1_read;
  logic [HANDLE_BITS-1:0] lane0_handle;
  logic [HANDLE_BITS-1:0] lane1_handle;
  logic                   lane0_allocated;
  logic                   lane1_allocated;
  logic                   alloc_idle;

  hou_alloc alloc (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .object_valid       (object_valid),
    .object_spare       (object_spare),
    .object_take        (object_take),
    .object_handle      (object_handle),
    .free_one           (free_one),
    .free_two           (free_two),
    .free_three         (free_three),
    .trav_handle_valid  (trav_handle_valid),
    .trav_handle        (trav_handle),
    .shader_touch       (shader_touch),
    .shader_touch_bank  (shader_touch_bank),
    .shader_commit      (shader_commit),
    .shader_commit_bank (shader_commit_bank),
    .shader_want        (shader_want),
    .shader_want_bank   (shader_want_bank),
    .trav_claim         (trav_claim),
    .trav_claim_bank    (trav_claim_bank),
    .decide_handle      (decide_handle),
    .decide_allocated   (decide_allocated),
    .construct_request  (construct_request),
    .construct_granted  (construct_granted),
    .construct_handle   (construct_handle),
    .release_request    (release_request),
    .release_retire     (release_retire),
    .lane0_handle       (lane0_handle),
    .lane1_handle       (lane1_handle),
    .lane0_allocated    (lane0_allocated),
    .lane1_allocated    (lane1_allocated),
    .idle               (alloc_idle)
  );

  // banks
  logic [1:0]        bank_read;
  logic              bank_read_hit;
  logic [1:0]        bank_construct;
  logic [7:0]        bank_address;
  logic [1:0]        construct_type;
  logic [15:0]       construct_miss_index;
  logic [1:0]        bank_write_back;
  logic [2:0]        modify_group;
  logic [95:0]       modify_data;
  logic [1:0][255:0] bank_read_data;

  for (genvar b = 0; b < 2; b++) begin : banks
    hou_bank bank (
      .core_clk             (core_clk),
      .core_reset           (core_reset),
      .trav_write           (object_take && object_handle[0] == 1'(b)),
      .trav_address         (object_handle[HANDLE_BITS-1:1]),
      .trav_ray             (object_ray),
      .trav_hit             (object_hit),
      .shader_read          (bank_read[b]),
      .shader_read_hit      (bank_read_hit),
      .shader_construct     (bank_construct[b]),
      .shader_address       (bank_address),
      .construct_type       (construct_type),
      .construct_miss_index (construct_miss_index),
      .shader_write_back    (bank_write_back[b]),
      .modify_group         (modify_group),
      .modify_data          (modify_data),
      .read_data            (bank_read_data[b])
    );
  end

  // index macros
  logic                   index_write;
  logic [HANDLE_BITS-1:0] index_write_handle;
  logic [63:0]            index_write_word;
  logic                   index_read;
  logic [HANDLE_BITS-1:0] index_read_handle;
  logic                   index_read_granted;
  logic                   index_read_blocked;
  logic [63:0]            lane0_word;
  logic [63:0]            lane1_word;
  logic [63:0]            shader_index_word;

  hou_index index (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .trav_write          (object_take),
    .trav_handle         (object_handle),
    .trav_word           (object_index_word),
    .shader_write        (index_write),
    .shader_write_handle (index_write_handle),
    .shader_write_word   (index_write_word),
    .lane0_read          (lane0_read),
    .lane0_handle        (lane0_handle),
    .lane1_read          (lane1_read),
    .lane1_handle        (lane1_handle),
    .shader_read         (index_read),
    .shader_read_handle  (index_read_handle),
    .shader_read_granted (index_read_granted),
    .lane0_word          (lane0_word),
    .lane1_word          (lane1_word),
    .shader_word         (shader_index_word)
  );

  // shader requests
  logic [FORWARD_ENTRIES-1:0]                  forward_valid;
  logic [FORWARD_ENTRIES-1:0]                  forward_construct;
  logic [FORWARD_ENTRIES-1:0][HANDLE_BITS-1:0] forward_handle;
  logic [FORWARD_ENTRIES-1:0][31:0]            forward_value;
  logic                                        decide_change;
  logic [HANDLE_BITS-1:0]                      decide_change_handle;
  logic                                        decide_change_allocated;
  logic                                        shader_idle;

  hou_shader #(
    .FORWARD_ENTRIES (FORWARD_ENTRIES)
  ) shader (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .shader_req_valid        (shader_req_valid),
    .shader_req_ready        (shader_req_ready),
    .shader_req_data         (shader_req_data),
    .shader_rsp_valid        (shader_rsp_valid),
    .shader_rsp_data         (shader_rsp_data),
    .decide_handle           (decide_handle),
    .decide_allocated        (decide_allocated),
    .construct_accept        (construct_accept),
    .construct_request       (construct_request),
    .construct_granted       (construct_granted),
    .construct_handle        (construct_handle),
    .release_request         (release_request),
    .release_retire          (release_retire),
    .touch                   (shader_touch),
    .touch_bank              (shader_touch_bank),
    .commit                  (shader_commit),
    .commit_bank             (shader_commit_bank),
    .want                    (shader_want),
    .want_bank               (shader_want_bank),
    .trav_claim              (trav_claim),
    .trav_claim_bank         (trav_claim_bank),
    .bank_read               (bank_read),
    .bank_read_hit           (bank_read_hit),
    .bank_construct          (bank_construct),
    .bank_address            (bank_address),
    .construct_type          (construct_type),
    .construct_miss_index    (construct_miss_index),
    .bank_write_back         (bank_write_back),
    .modify_group            (modify_group),
    .modify_data             (modify_data),
    .bank_read_data          (bank_read_data),
    .index_write             (index_write),
    .index_write_handle      (index_write_handle),
    .index_write_word        (index_write_word),
    .index_read              (index_read),
    .index_read_handle       (index_read_handle),
    .index_read_granted      (index_read_granted),
    .index_word              (shader_index_word),
    .index_read_blocked      (index_read_blocked),
    .forward_valid           (forward_valid),
    .forward_construct       (forward_construct),
    .forward_handle          (forward_handle),
    .forward_value           (forward_value),
    .decide_change           (decide_change),
    .decide_change_handle    (decide_change_handle),
    .decide_change_allocated (decide_change_allocated),
    .idle                    (shader_idle)
  );

  // invoke intake
  logic [1:0]                  beat_valid;
  logic [1:0][INVOKE_BITS-1:0] beat_invoke;
  logic [1:0][1:0]             beat_type;
  logic [1:0][63:0]            beat_index_word;
  logic                        lookup_credit;
  logic                        invoke_idle;

  hou_invoke #(
    .FORWARD_ENTRIES (FORWARD_ENTRIES)
  ) invoke (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .invoke_valid            (invoke_valid),
    .invoke_ready            (invoke_ready),
    .invoke_data0            (invoke_data0),
    .invoke_data1            (invoke_data1),
    .lane0_read              (lane0_read),
    .lane0_handle            (lane0_handle),
    .lane1_read              (lane1_read),
    .lane1_handle            (lane1_handle),
    .lane0_word              (lane0_word),
    .lane1_word              (lane1_word),
    .lane0_allocated         (lane0_allocated),
    .lane1_allocated         (lane1_allocated),
    .index_read_blocked      (index_read_blocked),
    .forward_valid           (forward_valid),
    .forward_construct       (forward_construct),
    .forward_handle          (forward_handle),
    .forward_value           (forward_value),
    .decide_change           (decide_change),
    .decide_change_handle    (decide_change_handle),
    .decide_change_allocated (decide_change_allocated),
    .beat_valid              (beat_valid),
    .beat_invoke             (beat_invoke),
    .beat_type               (beat_type),
    .beat_index_word         (beat_index_word),
    .lookup_credit           (lookup_credit),
    .idle                    (invoke_idle)
  );

  // address stages, one per beat slot
  logic [KEY_BITS-1:0]         cfg_hit_base;
  logic [KEY_BITS-1:0]         cfg_miss_base;
  logic [10:0]                 cfg_hit_stride;
  logic [10:0]                 cfg_miss_stride;
  logic [1:0]                  lookup_valid;
  logic [1:0][INVOKE_BITS-1:0] lookup_invoke;
  logic [1:0][1:0]             lookup_type;
  logic [1:0][KEY_BITS-1:0]    lookup_key;

  for (genvar s = 0; s < 2; s++) begin : addr
    hou_addr slot (
      .core_clk        (core_clk),
      .core_reset      (core_reset),
      .invoke_valid    (beat_valid[s]),
      .invoke_word     (beat_invoke[s]),
      .invoke_type     (beat_type[s]),
      .index_word      (beat_index_word[s]),
      .cfg_hit_base    (cfg_hit_base),
      .cfg_miss_base   (cfg_miss_base),
      .cfg_hit_stride  (cfg_hit_stride),
      .cfg_miss_stride (cfg_miss_stride),
      .lookup_valid    (lookup_valid[s]),
      .lookup_invoke   (lookup_invoke[s]),
      .lookup_type     (lookup_type[s]),
      .lookup_key      (lookup_key[s])
    );
  end

  // register port and configuration
  logic        access_request;
  logic        access_write;
  logic [2:0]  access_address;
  logic [31:0] access_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic        status_idle;
  logic        status_in_reset;
  logic        status_error;
  logic        flush_request;
  logic        flush_done;
  logic        return_error;
  logic        backend_idle;
  logic        frontend_idle;

  hou_csr csr (
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .csr_req            (csr_req),
    .csr_ack            (csr_ack),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_rdata          (csr_rdata),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .status_idle        (status_idle),
    .status_in_reset    (status_in_reset),
    .status_error       (status_error)
  );

  hou_cfg cfg (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .status_idle        (status_idle),
    .status_in_reset    (status_in_reset),
    .status_error       (status_error),
    .cfg_hit_base       (cfg_hit_base),
    .cfg_miss_base      (cfg_miss_base),
    .cfg_hit_stride     (cfg_hit_stride),
    .cfg_miss_stride    (cfg_miss_stride),
    .flush_request      (flush_request),
    .flush_done         (flush_done),
    .return_error       (return_error),
    .backend_idle       (backend_idle),
    .frontend_idle      (frontend_idle)
  );

  assign frontend_idle = !object_valid && alloc_idle && shader_idle && invoke_idle;

  // back end: tracker, park, launch slots
  logic [1:0]                      park_write;
  logic [1:0][63:0]                park_word;
  logic [1:0]                      park_room;
  logic [WAVES-1:0]                wave_parked;
  logic                            head_valid;
  logic [63:0]                     head_word;
  logic                            head_ready;
  logic [LAUNCH_KEY_BITS-1:0]      head_line;
  logic                            drain;
  logic [1:0]                      direct_valid;
  logic [1:0][INVOKE_BITS-1:0]     direct_invoke;
  logic [1:0][1:0]                 direct_type;
  logic [1:0][TAG_BITS-1:0]        direct_entry;
  logic [1:0][LAUNCH_KEY_BITS-1:0] direct_line;
  logic [1:0]                      direct_take;
  logic [1:0]                      release_valid;
  logic [1:0][TAG_BITS-1:0]        release_entry;
  logic                            slots_blocked;
  logic                            field_write;
  logic [TAG_BITS-1:0]             field_address;
  logic [LAUNCH_FIELD_BITS-1:0]    field_data;
  logic                            tracker_idle;
  logic                            park_idle;

  // record bytes 8 to 31 (mem_rsp_data[255:64]) are not used by this unit
  hou_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) tracker (
    .clock          (core_clk),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_invoke  (lookup_invoke),
    .lookup_type    (lookup_type),
    .lookup_key     (lookup_key),
    .lookup_credit  (lookup_credit),
    .flush_request  (flush_request),
    .flush_done     (flush_done),
    .return_error   (return_error),
    .tracker_idle   (tracker_idle),
    .park_write     (park_write),
    .park_word      (park_word),
    .park_room      (park_room),
    .wave_parked    (wave_parked),
    .head_valid     (head_valid),
    .head_type      (head_word[INVOKE_BITS +: 2]),
    .head_entry     (head_word[63 -: TAG_BITS]),
    .head_ready     (head_ready),
    .head_line      (head_line),
    .direct_valid   (direct_valid),
    .direct_invoke  (direct_invoke),
    .direct_type    (direct_type),
    .direct_entry   (direct_entry),
    .direct_line    (direct_line),
    .direct_take    (direct_take),
    .release_valid  (release_valid),
    .release_entry  (release_entry),
    .slots_blocked  (slots_blocked),
    .field_write    (field_write),
    .field_address  (field_address),
    .field_data     (field_data),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_tag    (mem_req_tag),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_fields (mem_rsp_data[LAUNCH_FIELD_BITS-1:0])
  );

  hou_park park (
    .clock       (core_clk),
    .reset       (core_reset),
    .park_write  (park_write),
    .park_word   (park_word),
    .park_room   (park_room),
    .wave_parked (wave_parked),
    .head_valid  (head_valid),
    .head_word   (head_word),
    .drain       (drain),
    .park_idle   (park_idle)
  );

  hou_launch launch (
    .clock         (core_clk),
    .reset         (core_reset),
    .direct_valid  (direct_valid),
    .direct_invoke (direct_invoke),
    .direct_type   (direct_type),
    .direct_entry  (direct_entry),
    .direct_line   (direct_line),
    .direct_take   (direct_take),
    .head_word     (head_word),
    .head_ready    (head_ready),
    .head_line     (head_line),
    .drain         (drain),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .slots_blocked (slots_blocked),
    .field_write   (field_write),
    .field_address (field_address),
    .field_data    (field_data),
    .tracker_idle  (tracker_idle),
    .park_idle     (park_idle),
    .backend_idle  (backend_idle),
    .launch_valid  (launch_valid),
    .launch_ready  (launch_ready),
    .launch_data0  (launch_data0),
    .launch_data1  (launch_data1)
  );

endmodule
