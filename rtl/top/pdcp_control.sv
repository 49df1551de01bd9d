// Core-domain control of the engine: parser, key expander, descriptor pool, dispatcher and reorder
module pdcp_control
  import pdcp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // command stream
  input  logic                   cmdq_valid,
  output logic                   cmdq_ready,
  input  logic                   cmdq_last,
  input  logic [63:0]            cmdq_data,

  // completion stream
  output logic                   cplq_valid,
  input  logic                   cplq_ready,
  output logic [63:0]            cplq_data,
  input  logic [3:0]             cpl_departed,

  // data path
  output logic                   disp_valid,
  input  logic                   disp_ready,
  output logic [1:0]             disp_lane,
  output logic [3:0]             disp_ctx,
  output logic [6:0]             disp_tag,
  output logic [39:0]            disp_dest,
  output logic [7:0]             disp_seg_ptr,
  output logic [3:0]             disp_nseg,
  output logic [13:0]            disp_length,
  input  logic                   seg_req_valid,
  output logic                   seg_req_ready,
  input  logic [7:0]             seg_req_ptr,
  input  logic                   seg_req_last,
  output logic                   seg_rsp_valid,
  output logic [127:0]           seg_rsp_data,
  input  logic                   iodone_valid,
  input  logic [1:0]             iodone_lane,
  input  logic [3:0]             iodone_ctx,
  input  logic [1:0]             iodone_status,

  // lanes
  output logic [LANES-1:0]       wo_valid,
  output logic [3:0]             wo_ctx,
  output logic [6:0]             wo_tag,
  output logic [1:0]             wo_cipher,
  output logic [1:0]             wo_integ,
  output logic [31:0]            wo_count,
  output logic [4:0]             wo_bearer,
  output logic                   wo_dir,
  output logic [1:0]             wo_hdr_len,
  output logic [13:0]            wo_length,
  output logic [1:0]             wo_cipher_entry,
  output logic [1:0]             wo_integ_entry,
  output logic [LANES-1:0]       rk_valid,
  output logic [LANES-1:0]       rk_inval,
  output logic [LANES-1:0][1:0]  rk_entry,
  output logic [3:0]             rk_row,
  output logic [127:0]           rk_data,
  input  logic [LANES-1:0]       done_valid,
  input  logic [LANES-1:0][3:0]  done_ctx,
  input  logic [LANES-1:0][6:0]  done_tag,
  input  logic [LANES-1:0][1:0]  done_status,
  input  logic [LANES-1:0][31:0] done_maci
);

  logic                 key_word_valid;
  logic                 key_word_high;
  logic [63:0]          key_word;
  logic                 key_start;
  logic [3:0]           key_slot;
  logic                 expander_idle;
  logic [KEY_SLOTS-1:0] slot_busy;
  logic                 key_read_valid;
  logic [7:0]           key_read_addr;
  logic                 key_read_grant;

  logic                 retire_valid;
  logic                 retire_ready;
  logic [1:0]           release_valid;
  logic [1:0][3:0]      release_slot;

  logic                 pool_alloc_ok;
  logic                 pool_header_reserve;
  logic                 pool_seg_valid;
  logic                 pool_seg_first;
  logic [63:0]          pool_seg_data;
  logic                 pool_seg_ready;
  logic                 pool_header_valid;
  logic [127:0]         pool_header_data;
  logic                 pool_header_ready;
  logic                 pool_abort;
  logic                 header_pending;
  logic                 header_read_valid;
  logic [7:0]           header_read_ptr;
  logic                 header_read_grant;
  logic                 header_data_valid;
  logic [127:0]         pool_data;

  logic                 assign_valid;
  logic [1:0]           assign_lane;
  logic [3:0]           assign_ctx;
  logic [6:0]           assign_tag;
  logic                 free_valid;
  logic [1:0]           free_lane;
  logic [3:0]           free_ctx;

  logic                 bad_valid;
  logic [6:0]           bad_tag;
  logic                 bad_ready;

  // Each unit takes the reset from a register of its own, which can stand among the registers it
  // resets, so no single net has to reach every register of the control in one cycle. Synthesis
  // would merge these equal registers, so each is kept. All units leave reset in the same cycle.
  localparam int PARSER = 0;
  localparam int EXPANDER = 1;
  localparam int POOL = 2;
  localparam int DISPATCHER = 3;
  localparam int REORDER = 4;

  logic [4:0] unit_rst_n;

  for (genvar unit = 0; unit < 5; unit++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      unit_rst_n[unit] <= rst_n;
    end
  end

  pdcp_command_parser u_parser (
    .clk                 (clk),
    .rst_n               (unit_rst_n[PARSER]),
    .cmdq_valid          (cmdq_valid),
    .cmdq_ready          (cmdq_ready),
    .cmdq_last           (cmdq_last),
    .cmdq_data           (cmdq_data),
    .key_word_valid      (key_word_valid),
    .key_word_high       (key_word_high),
    .key_word            (key_word),
    .key_start           (key_start),
    .key_slot            (key_slot),
    .expander_idle       (expander_idle),
    .retire_valid        (retire_valid),
    .retire_ready        (retire_ready),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .pool_alloc_ok       (pool_alloc_ok),
    .pool_header_reserve (pool_header_reserve),
    .pool_seg_valid      (pool_seg_valid),
    .pool_seg_first      (pool_seg_first),
    .pool_seg_data       (pool_seg_data),
    .pool_seg_ready      (pool_seg_ready),
    .pool_header_valid   (pool_header_valid),
    .pool_header_data    (pool_header_data),
    .pool_header_ready   (pool_header_ready),
    .pool_abort          (pool_abort),
    .bad_valid           (bad_valid),
    .bad_tag             (bad_tag),
    .bad_ready           (bad_ready),
    .cpl_departed        (cpl_departed)
  );

  pdcp_key_expander u_expander (
    .clk            (clk),
    .rst_n          (unit_rst_n[EXPANDER]),
    .key_word_valid (key_word_valid),
    .key_word_high  (key_word_high),
    .key_word       (key_word),
    .start          (key_start),
    .start_slot     (key_slot),
    .idle           (expander_idle),
    .slot_busy      (slot_busy),
    .read_valid     (key_read_valid),
    .read_addr      (key_read_addr),
    .read_grant     (key_read_grant),
    .read_data      (rk_data)
  );

  pdcp_descriptor_pool u_pool (
    .clk               (clk),
    .rst_n             (unit_rst_n[POOL]),
    .alloc_ok          (pool_alloc_ok),
    .header_reserve    (pool_header_reserve),
    .seg_valid         (pool_seg_valid),
    .seg_first         (pool_seg_first),
    .seg_data          (pool_seg_data),
    .seg_ready         (pool_seg_ready),
    .header_valid      (pool_header_valid),
    .header_data       (pool_header_data),
    .header_ready      (pool_header_ready),
    .abort             (pool_abort),
    .header_pending    (header_pending),
    .header_read_valid (header_read_valid),
    .header_read_ptr   (header_read_ptr),
    .header_read_grant (header_read_grant),
    .header_data_valid (header_data_valid),
    .read_data         (pool_data),
    .seg_req_valid     (seg_req_valid),
    .seg_req_ready     (seg_req_ready),
    .seg_req_ptr       (seg_req_ptr),
    .seg_req_last      (seg_req_last),
    .seg_rsp_valid     (seg_rsp_valid),
    .seg_rsp_data      (seg_rsp_data)
  );

  pdcp_dispatcher u_dispatcher (
    .clk               (clk),
    .rst_n             (unit_rst_n[DISPATCHER]),
    .header_pending    (header_pending),
    .header_read_valid (header_read_valid),
    .header_read_ptr   (header_read_ptr),
    .header_read_grant (header_read_grant),
    .header_data_valid (header_data_valid),
    .pool_data         (pool_data),
    .slot_busy         (slot_busy),
    .key_read_valid    (key_read_valid),
    .key_read_addr     (key_read_addr),
    .key_read_grant    (key_read_grant),
    .retire_valid      (retire_valid),
    .retire_slot       (key_slot),
    .retire_ready      (retire_ready),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .assign_valid      (assign_valid),
    .assign_lane       (assign_lane),
    .assign_ctx        (assign_ctx),
    .assign_tag        (assign_tag),
    .free_valid        (free_valid),
    .free_lane         (free_lane),
    .free_ctx          (free_ctx),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .disp_lane         (disp_lane),
    .disp_ctx          (disp_ctx),
    .disp_tag          (disp_tag),
    .disp_dest         (disp_dest),
    .disp_seg_ptr      (disp_seg_ptr),
    .disp_nseg         (disp_nseg),
    .disp_length       (disp_length),
    .wo_valid          (wo_valid),
    .wo_ctx            (wo_ctx),
    .wo_tag            (wo_tag),
    .wo_cipher         (wo_cipher),
    .wo_integ          (wo_integ),
    .wo_count          (wo_count),
    .wo_bearer         (wo_bearer),
    .wo_dir            (wo_dir),
    .wo_hdr_len        (wo_hdr_len),
    .wo_length         (wo_length),
    .wo_cipher_entry   (wo_cipher_entry),
    .wo_integ_entry    (wo_integ_entry),
    .rk_valid          (rk_valid),
    .rk_inval          (rk_inval),
    .rk_entry          (rk_entry),
    .rk_row            (rk_row)
  );

  pdcp_completion_reorder u_reorder (
    .clk           (clk),
    .rst_n         (unit_rst_n[REORDER]),
    .done_valid    (done_valid),
    .done_ctx      (done_ctx),
    .done_tag      (done_tag),
    .done_status   (done_status),
    .done_maci     (done_maci),
    .iodone_valid  (iodone_valid),
    .iodone_lane   (iodone_lane),
    .iodone_ctx    (iodone_ctx),
    .iodone_status (iodone_status),
    .assign_valid  (assign_valid),
    .assign_lane   (assign_lane),
    .assign_ctx    (assign_ctx),
    .assign_tag    (assign_tag),
    .free_valid    (free_valid),
    .free_lane     (free_lane),
    .free_ctx      (free_ctx),
    .bad_valid     (bad_valid),
    .bad_tag       (bad_tag),
    .bad_ready     (bad_ready),
    .cplq_valid    (cplq_valid),
    .cplq_ready    (cplq_ready),
    .cplq_data     (cplq_data)
  );

endmodule
