// Azolla-PCU top level

module azolla_pcu #(
  parameter POINT_BUFFER_PATCHES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         rst_ring_n,
  input  logic         scan_en,
  // Read by the scan chains that the flow stitches
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  scan_out,

  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [31:0]  pt_x,
  input  logic [31:0]  pt_y,
  input  logic [31:0]  pt_z,
  input  logic [31:0]  pt_w,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [9:0]   hdr_id,
  input  logic [127:0] hdr_edge,
  input  logic [63:0]  hdr_inside,
  input  logic [31:0]  hdr_bound,

  output logic         st_valid,
  output logic [9:0]   st_id,
  output logic         st_survive,

  input  logic         rec_req_valid,
  output logic         rec_req_ready,
  input  logic [9:0]   rec_req_id,
  output logic         rec_rsp_valid,
  output logic [63:0]  rec_rsp_data,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic [2:0]   ring_node_id
);

  assign scan_out = 32'd0;

  // Resets
  logic clk_rst_n;
  logic ring_rst_n;
  logic fifo_clk_rst_n;
  logic fifo_wr_rst_n;
  logic fifo_wr_released;
  logic fifo_rd_rst_n;
  logic either_rst_n;

  // Clear the crossing FIFO on either reset, from each side's own synchronizer
  assign either_rst_n = rst_n && rst_ring_n;

  pcu_reset_sync u_rst_clk (.clk(clk), .arst_n(rst_n), .rst_n(clk_rst_n));
  pcu_reset_sync u_rst_ring (.clk(ring_clk), .arst_n(rst_ring_n), .rst_n(ring_rst_n));
  pcu_reset_sync u_rst_fifo_clk (.clk(clk), .arst_n(either_rst_n), .rst_n(fifo_clk_rst_n));
  pcu_reset_sync u_rst_fifo_ring (.clk(ring_clk), .arst_n(either_rst_n), .rst_n(fifo_wr_rst_n));

  // Hold the read side in reset until the write side has left it. A pulse
  // with no ring_clk edge inside clears the write pointer only at the next
  // ring_clk edge, and a read side released before then would take the old
  // pointer and replay old entries.
  pcu_sync u_sync_fifo_release (.clk(clk), .rst_n(fifo_clk_rst_n), .d(fifo_wr_rst_n), .q(fifo_wr_released));

  assign fifo_rd_rst_n = fifo_clk_rst_n && fifo_wr_released;

  // Status bits into the ring domain
  logic commit_pending;
  logic commit_pending_ring;
  logic clk_in_reset;

  pcu_sync u_sync_commit (.clk(ring_clk), .rst_n(ring_rst_n), .d(commit_pending), .q(commit_pending_ring));

  // The FIFO write-side reset is the clk reset as seen from ring_clk
  assign clk_in_reset = !fifo_wr_rst_n;

  // Issue stage outputs
  logic         iss_valid;
  logic [31:0]  iss_x;
  logic [31:0]  iss_y;
  logic [31:0]  iss_z;
  logic [31:0]  iss_w;
  logic [3:0]   iss_index;
  logic [2:0]   iss_slot;
  logic         iss_bank;
  logic         coef_we;
  logic [7:0]   coef_index;
  logic [67:0]  coef_data;
  logic         slot_available;
  logic [2:0]   slot_next;
  logic         slot_claim;
  logic         head_hdr_valid;
  logic [233:0] head_hdr;
  logic         head_hdr_take;

  // Configuration
  logic         cfg_bank;
  logic [31:0]  cfg_sx0;
  logic [31:0]  cfg_sx1;
  logic [31:0]  cfg_sy0;
  logic [31:0]  cfg_sy1;
  logic [23:0]  cfg_ox0;
  logic [23:0]  cfg_ox1;
  logic [23:0]  cfg_oy0;
  logic [23:0]  cfg_oy1;
  logic [15:0]  cfg_k0;
  logic [15:0]  cfg_k1;
  logic [7:0]   backlog_limit;
  logic         coef_req;
  logic [7:0]   coef_req_index;
  logic [67:0]  coef_req_data;
  logic         coef_ack;

  // Point pipeline
  logic         min_valid;
  logic [2:0]   min_slot;
  logic [191:0] min_dist;
  logic         rcp_valid;
  logic [31:0]  rcp_r;
  logic         prj_valid;
  logic [23:0]  prj_px;
  logic [23:0]  prj_py;
  logic [3:0]   prj_index;
  logic [2:0]   prj_slot;
  logic         prj_bank;

  // Patch engine
  logic         head_valid;
  logic [431:0] head_points;
  logic [191:0] head_minima;
  logic         head_bank;
  logic         head_take;
  logic         wr_valid;
  logic [9:0]   wr_id;
  logic [63:0]  wr_data;
  logic         wr_bank;

  // Crossing FIFO
  logic         fifo_wr_valid;
  logic [37:0]  fifo_wr_data;
  logic         fifo_wr_full;
  logic         fifo_rd_valid;
  logic [37:0]  fifo_rd_data;
  logic         fifo_pop;

  pcu_input #(.SLOTS(POINT_BUFFER_PATCHES)) u_input (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .pt_valid       (pt_valid),
    .pt_ready       (pt_ready),
    .pt_x           (pt_x),
    .pt_y           (pt_y),
    .pt_z           (pt_z),
    .pt_w           (pt_w),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_id         (hdr_id),
    .hdr_edge       (hdr_edge),
    .hdr_inside     (hdr_inside),
    .hdr_bound      (hdr_bound),
    .iss_valid      (iss_valid),
    .iss_x          (iss_x),
    .iss_y          (iss_y),
    .iss_z          (iss_z),
    .iss_w          (iss_w),
    .iss_index      (iss_index),
    .iss_slot       (iss_slot),
    .iss_bank       (iss_bank),
    .coef_we        (coef_we),
    .coef_index     (coef_index),
    .coef_data      (coef_data),
    .slot_available (slot_available),
    .slot_next      (slot_next),
    .slot_claim     (slot_claim),
    .head_hdr_valid (head_hdr_valid),
    .head_hdr       (head_hdr),
    .head_hdr_take  (head_hdr_take),
    .backlog_limit  (backlog_limit),
    .cfg_bank       (cfg_bank),
    .coef_req       (coef_req),
    .coef_req_index (coef_req_index),
    .coef_req_data  (coef_req_data),
    .coef_ack       (coef_ack)
  );

  pcu_plane u_plane (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .scan_en   (scan_en),
    .iss_valid (iss_valid),
    .iss_x     (iss_x),
    .iss_y     (iss_y),
    .iss_z     (iss_z),
    .iss_w     (iss_w),
    .iss_index (iss_index),
    .iss_slot  (iss_slot),
    .min_valid (min_valid),
    .min_slot  (min_slot),
    .min_dist  (min_dist)
  );

  pcu_recip u_recip (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .iss_valid  (iss_valid),
    .iss_w      (iss_w),
    .coef_we    (coef_we),
    .coef_index (coef_index),
    .coef_data  (coef_data),
    .rcp_valid  (rcp_valid),
    .rcp_r      (rcp_r)
  );

  pcu_project u_project (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .scan_en   (scan_en),
    .iss_valid (iss_valid),
    .iss_x     (iss_x),
    .iss_y     (iss_y),
    .iss_index (iss_index),
    .iss_slot  (iss_slot),
    .iss_bank  (iss_bank),
    .rcp_valid (rcp_valid),
    .rcp_r     (rcp_r),
    .cfg_sx0   (cfg_sx0),
    .cfg_sx1   (cfg_sx1),
    .cfg_sy0   (cfg_sy0),
    .cfg_sy1   (cfg_sy1),
    .cfg_ox0   (cfg_ox0),
    .cfg_ox1   (cfg_ox1),
    .cfg_oy0   (cfg_oy0),
    .cfg_oy1   (cfg_oy1),
    .prj_valid (prj_valid),
    .prj_px    (prj_px),
    .prj_py    (prj_py),
    .prj_index (prj_index),
    .prj_slot  (prj_slot),
    .prj_bank  (prj_bank)
  );

  pcu_point_buffer #(.SLOTS(POINT_BUFFER_PATCHES)) u_point_buffer (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .slot_claim     (slot_claim),
    .slot_available (slot_available),
    .slot_next      (slot_next),
    .prj_valid      (prj_valid),
    .prj_px         (prj_px),
    .prj_py         (prj_py),
    .prj_index      (prj_index),
    .prj_slot       (prj_slot),
    .prj_bank       (prj_bank),
    .min_valid      (min_valid),
    .min_slot       (min_slot),
    .min_dist       (min_dist),
    .head_valid     (head_valid),
    .head_points    (head_points),
    .head_minima    (head_minima),
    .head_bank      (head_bank),
    .head_take      (head_take)
  );

  pcu_patch u_patch (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_points    (head_points),
    .head_minima    (head_minima),
    .head_bank      (head_bank),
    .head_take      (head_take),
    .head_hdr_valid (head_hdr_valid),
    .head_hdr       (head_hdr),
    .head_hdr_take  (head_hdr_take),
    .cfg_k0         (cfg_k0),
    .cfg_k1         (cfg_k1),
    .wr_valid       (wr_valid),
    .wr_id          (wr_id),
    .wr_data        (wr_data),
    .wr_bank        (wr_bank)
  );

  pcu_record u_record (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_id         (wr_id),
    .wr_data       (wr_data),
    .st_valid      (st_valid),
    .st_id         (st_id),
    .st_survive    (st_survive),
    .rec_req_valid (rec_req_valid),
    .rec_req_ready (rec_req_ready),
    .rec_req_id    (rec_req_id),
    .rec_rsp_valid (rec_rsp_valid),
    .rec_rsp_data  (rec_rsp_data)
  );

  pcu_config u_config (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .fifo_valid     (fifo_rd_valid),
    .fifo_addr      (fifo_rd_data[37:32]),
    .fifo_data      (fifo_rd_data[31:0]),
    .fifo_pop       (fifo_pop),
    .iss_valid      (iss_valid),
    .iss_index      (iss_index),
    .iss_bank       (iss_bank),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .cfg_bank       (cfg_bank),
    .cfg_sx0        (cfg_sx0),
    .cfg_sx1        (cfg_sx1),
    .cfg_sy0        (cfg_sy0),
    .cfg_sy1        (cfg_sy1),
    .cfg_ox0        (cfg_ox0),
    .cfg_ox1        (cfg_ox1),
    .cfg_oy0        (cfg_oy0),
    .cfg_oy1        (cfg_oy1),
    .cfg_k0         (cfg_k0),
    .cfg_k1         (cfg_k1),
    .backlog_limit  (backlog_limit),
    .coef_req       (coef_req),
    .coef_req_index (coef_req_index),
    .coef_req_data  (coef_req_data),
    .coef_ack       (coef_ack),
    .commit_pending (commit_pending)
  );

  pcu_cdc_fifo #(.WIDTH(38), .DEPTH(8)) u_fifo (
    .wr_clk   (ring_clk),
    .wr_rst_n (fifo_wr_rst_n),
    .wr_valid (fifo_wr_valid),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_wr_full),
    .rd_clk   (clk),
    .rd_rst_n (fifo_rd_rst_n),
    .rd_valid (fifo_rd_valid),
    .rd_data  (fifo_rd_data),
    .rd_pop   (fifo_pop)
  );

  pcu_ring u_ring (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .fifo_wr_valid  (fifo_wr_valid),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_wr_full   (fifo_wr_full),
    .clk_in_reset   (clk_in_reset),
    .commit_pending (commit_pending_ring)
  );

endmodule
