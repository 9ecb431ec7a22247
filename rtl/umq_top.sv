// ===========================================================================
// umq_top.sv  Cantanhede-UMQ match index, spine and eight slices
// ===========================================================================

module umq_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [71:0] ev_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic reset_now;
  logic spine_reset;
  logic slice_reset_south;
  logic core_open;

  umq_spine_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .reset_now         (reset_now),
    .spine_reset       (spine_reset),
    .slice_reset_south (slice_reset_south),
    .core_open         (core_open)
  );

  // --------------------------------------------------------------------------
  // Intake
  // --------------------------------------------------------------------------

  logic [7:0][33:0] slice_status;
  logic [7:0][33:0] status_in;
  logic             awake;
  logic [7:0][8:0]  occupancy;
  logic [7:0]       req_valid;
  logic [95:0]      req_data;
  logic [7:0]       req_wake;
  logic             order_push;
  logic [4:0]       order_entry;
  logic [6:0]       order_count;
  logic             local_push;
  logic [51:0]      local_data;
  logic             local_pop;
  logic [7:0]       reply_pop;
  logic [7:0]       spill_done;
  logic             reduced;
  logic             load_request;
  logic             load_request_async;
  logic [23:0]      load_value;
  logic             load_ack;
  logic [23:0]      arrival;
  logic [1:0]       event_op;
  logic             event_issued;

  umq_sync u_load_sync (
    .clk  (clk),
    .rst  (spine_reset),
    .din  (load_request_async),
    .dout (load_request)
  );

  umq_spine_intake u_intake (
    .clk           (clk),
    .rst           (spine_reset),
    .reset_now     (reset_now),
    .core_open     (core_open),
    .scan_en       (scan_en),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_data       (ev_data),
    .status_in     (status_in),
    .awake         (awake),
    .occupancy     (occupancy),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_wake      (req_wake),
    .order_push    (order_push),
    .order_entry   (order_entry),
    .order_count   (order_count),
    .local_push    (local_push),
    .local_data    (local_data),
    .local_pop     (local_pop),
    .credit_return (reply_pop),
    .spill_done    (spill_done),
    .reduced       (reduced),
    .load_request  (load_request),
    .load_value    (load_value),
    .load_ack      (load_ack),
    .arrival       (arrival),
    .event_op      (event_op),
    .event_issued  (event_issued)
  );

  // --------------------------------------------------------------------------
  // Stations: equalizing registers for pairs 0 and 1, mid station for 2 and 3
  // --------------------------------------------------------------------------

  logic [7:0]       cmt_valid;
  logic [7:0]       cmt_commit;
  logic [7:0]       slice_enable;
  logic [7:0]       slice_rsp_valid;
  logic [7:0][80:0] slice_rsp;
  logic [7:0]       reply_valid;
  logic [7:0][80:0] reply;
  logic [7:0]       slice_req_valid;
  logic [7:0]       slice_wake;
  logic [95:0]      near_req_data;
  logic [95:0]      far_req_data;
  logic [3:0]       near_cmt_valid;
  logic [3:0]       far_cmt_valid;
  logic [7:0]       slice_commit;
  logic [7:0]       slice_cfg_enable;
  logic [7:0]       slice_reset;

  umq_spine_station #(
    .STATUS_STAGE (1'b0)
  ) u_station_near (
    .clk                (clk),
    .rst                (spine_reset),
    .scan_en            (scan_en),
    .req_valid_in       (req_valid[3:0]),
    .req_data_in        (req_data),
    .req_wake_in        (req_wake[3:0]),
    .req_valid          (slice_req_valid[3:0]),
    .req_data           (near_req_data),
    .req_wake           (slice_wake[3:0]),
    .cmt_valid_in       (cmt_valid[3:0]),
    .cmt_commit_in      (cmt_commit[3:0]),
    .cmt_valid          (near_cmt_valid),
    .cmt_commit         (slice_commit[3:0]),
    .rsp_valid_in       (slice_rsp_valid[3:0]),
    .rsp_data_in        (slice_rsp[3:0]),
    .rsp_valid          (reply_valid[3:0]),
    .rsp_data           (reply[3:0]),
    .awake              (awake),
    .status_in          (slice_status[3:0]),
    .status             (status_in[3:0]),
    .slice_enable_async (slice_enable[3:0]),
    .cfg_enable         (slice_cfg_enable[3:0]),
    .slice_reset_in     (slice_reset_south),
    .slice_reset        (slice_reset[3:0])
  );

  umq_spine_station #(
    .STATUS_STAGE (1'b1)
  ) u_station_mid (
    .clk                (clk),
    .rst                (spine_reset),
    .scan_en            (scan_en),
    .req_valid_in       (req_valid[7:4]),
    .req_data_in        (req_data),
    .req_wake_in        (req_wake[7:4]),
    .req_valid          (slice_req_valid[7:4]),
    .req_data           (far_req_data),
    .req_wake           (slice_wake[7:4]),
    .cmt_valid_in       (cmt_valid[7:4]),
    .cmt_commit_in      (cmt_commit[7:4]),
    .cmt_valid          (far_cmt_valid),
    .cmt_commit         (slice_commit[7:4]),
    .rsp_valid_in       (slice_rsp_valid[7:4]),
    .rsp_data_in        (slice_rsp[7:4]),
    .rsp_valid          (reply_valid[7:4]),
    .rsp_data           (reply[7:4]),
    .awake              (awake),
    .status_in          (slice_status[7:4]),
    .status             (status_in[7:4]),
    .slice_enable_async (slice_enable[7:4]),
    .cfg_enable         (slice_cfg_enable[7:4]),
    .slice_reset_in     (slice_reset_south),
    .slice_reset        (slice_reset[7:4])
  );

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------

  logic             order_ready;
  logic [4:0]       order_head;
  logic             order_pop;
  logic [51:0]      local_head;
  logic [7:0]       reply_ready;
  logic [7:0][54:0] reply_head;

  umq_spine_fifo #(
    .DEPTH (64),
    .WIDTH (5)
  ) u_order_queue (
    .clk       (clk),
    .rst       (spine_reset),
    .scan_en   (scan_en),
    .push      (order_push),
    .push_data (order_entry),
    .pop       (order_pop),
    .head      (order_head),
    .not_empty (order_ready),
    .count     (order_count)
  );

  umq_spine_fifo #(
    .DEPTH (2),
    .WIDTH (52)
  ) u_local_queue (
    .clk       (clk),
    .rst       (spine_reset),
    .scan_en   (scan_en),
    .push      (local_push),
    .push_data (local_data),
    .pop       (local_pop),
    .head      (local_head),
    .not_empty (),
    .count     ()
  );

  // Kind, src, handle and len. Only the reduction reads a reply's stamp,
  // from the candidate queue.
  for (genvar k = 0; k < 8; k++) begin : g_reply_queue
    umq_spine_fifo #(
      .DEPTH (16),
      .WIDTH (55)
    ) u_reply_queue (
      .clk       (clk),
      .rst       (spine_reset),
      .scan_en   (scan_en),
      .push      (reply_valid[k]),
      .push_data (reply[k][78:24]),
      .pop       (reply_pop[k]),
      .head      (reply_head[k]),
      .not_empty (reply_ready[k]),
      .count     ()
    );
  end

  // --------------------------------------------------------------------------
  // Early reduction and verdicts
  // --------------------------------------------------------------------------

  logic       verdict_found;
  logic [7:0] verdict_winner;
  logic [7:0] verdict_from_reply;
  logic       verdict_pop;

  umq_spine_verdict u_verdict (
    .clk             (clk),
    .rst             (spine_reset),
    .scan_en         (scan_en),
    .reply_valid     (reply_valid),
    .reply           (reply),
    .verdict_pop     (verdict_pop),
    .verdict_found   (verdict_found),
    .verdict_winner  (verdict_winner),
    .verdict_from_reply (verdict_from_reply),
    .reduced         (reduced),
    .cmt_valid       (cmt_valid),
    .cmt_commit      (cmt_commit)
  );

  // --------------------------------------------------------------------------
  // Result stage
  // --------------------------------------------------------------------------

  logic [2:0] result_kind;
  logic       result_taken;

  umq_spine_result u_result (
    .clk             (clk),
    .rst             (spine_reset),
    .reset_now       (reset_now),
    .scan_en         (scan_en),
    .order_ready     (order_ready),
    .order_head      (order_head),
    .order_pop       (order_pop),
    .reply_ready     (reply_ready),
    .reply_head      (reply_head),
    .reply_pop       (reply_pop),
    .spill_done      (spill_done),
    .local_head      (local_head),
    .local_pop       (local_pop),
    .verdict_found   (verdict_found),
    .verdict_winner  (verdict_winner),
    .verdict_from_reply (verdict_from_reply),
    .verdict_pop     (verdict_pop),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .result_kind     (result_kind),
    .result_taken    (result_taken)
  );

  // --------------------------------------------------------------------------
  // Counters and APB
  // --------------------------------------------------------------------------

  logic        transfer_request;
  logic [36:0] transfer_data;
  logic        transfer_ack;

  umq_spine_counters u_counters (
    .clk                (clk),
    .rst                (spine_reset),
    .scan_en            (scan_en),
    .event_op           (event_op),
    .event_issued       (event_issued),
    .result_kind        (result_kind),
    .result_taken       (result_taken),
    .arrival            (arrival),
    .occupancy          (occupancy),
    .transfer_request   (transfer_request),
    .transfer_data      (transfer_data),
    .transfer_ack_async (transfer_ack)
  );

  umq_apb u_apb (
    .pclk                   (pclk),
    .presetn                (presetn),
    .scan_en                (scan_en),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .slice_enable           (slice_enable),
    .load_request           (load_request_async),
    .load_value             (load_value),
    .load_ack_async         (load_ack),
    .transfer_request_async (transfer_request),
    .transfer_data          (transfer_data),
    .transfer_ack           (transfer_ack),
    .core_closed_async      (~core_open)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  umq_slice u_slice_0 (
    .clk              (clk),
    .rst              (slice_reset[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .req_wake         (slice_wake[0]),
    .req_valid        (slice_req_valid[0]),
    .req_op           (near_req_data[95:93]),
    .req_any_tag      (near_req_data[92]),
    .req_src          (near_req_data[91:80]),
    .req_tag          (near_req_data[79:64]),
    .req_handle       (near_req_data[63:40]),
    .req_len          (near_req_data[39:24]),
    .req_stamp        (near_req_data[23:0]),
    .rsp_valid        (slice_rsp_valid[0]),
    .rsp_kind         (slice_rsp[0][78:76]),
    .rsp_stamp        (slice_rsp[0][23:0]),
    .rsp_src          (slice_rsp[0][75:64]),
    .rsp_handle       (slice_rsp[0][63:40]),
    .rsp_len          (slice_rsp[0][39:24]),
    .rsp_any          (slice_rsp[0][79]),
    .rsp_second       (slice_rsp[0][80]),
    .cmt_valid        (near_cmt_valid[0]),
    .cmt_commit       (slice_commit[0]),
    .cfg_enable       (slice_cfg_enable[0]),
    .sts_oldest_valid (slice_status[0][33]),
    .sts_oldest_stamp (slice_status[0][32:9]),
    .sts_count        (slice_status[0][8:0])
  );

  umq_slice u_slice_1 (
    .clk              (clk),
    .rst              (slice_reset[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .req_wake         (slice_wake[1]),
    .req_valid        (slice_req_valid[1]),
    .req_op           (near_req_data[95:93]),
    .req_any_tag      (near_req_data[92]),
    .req_src          (near_req_data[91:80]),
    .req_tag          (near_req_data[79:64]),
    .req_handle       (near_req_data[63:40]),
    .req_len          (near_req_data[39:24]),
    .req_stamp        (near_req_data[23:0]),
    .rsp_valid        (slice_rsp_valid[1]),
    .rsp_kind         (slice_rsp[1][78:76]),
    .rsp_stamp        (slice_rsp[1][23:0]),
    .rsp_src          (slice_rsp[1][75:64]),
    .rsp_handle       (slice_rsp[1][63:40]),
    .rsp_len          (slice_rsp[1][39:24]),
    .rsp_any          (slice_rsp[1][79]),
    .rsp_second       (slice_rsp[1][80]),
    .cmt_valid        (near_cmt_valid[1]),
    .cmt_commit       (slice_commit[1]),
    .cfg_enable       (slice_cfg_enable[1]),
    .sts_oldest_valid (slice_status[1][33]),
    .sts_oldest_stamp (slice_status[1][32:9]),
    .sts_count        (slice_status[1][8:0])
  );

  umq_slice u_slice_2 (
    .clk              (clk),
    .rst              (slice_reset[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .req_wake         (slice_wake[2]),
    .req_valid        (slice_req_valid[2]),
    .req_op           (near_req_data[95:93]),
    .req_any_tag      (near_req_data[92]),
    .req_src          (near_req_data[91:80]),
    .req_tag          (near_req_data[79:64]),
    .req_handle       (near_req_data[63:40]),
    .req_len          (near_req_data[39:24]),
    .req_stamp        (near_req_data[23:0]),
    .rsp_valid        (slice_rsp_valid[2]),
    .rsp_kind         (slice_rsp[2][78:76]),
    .rsp_stamp        (slice_rsp[2][23:0]),
    .rsp_src          (slice_rsp[2][75:64]),
    .rsp_handle       (slice_rsp[2][63:40]),
    .rsp_len          (slice_rsp[2][39:24]),
    .rsp_any          (slice_rsp[2][79]),
    .rsp_second       (slice_rsp[2][80]),
    .cmt_valid        (near_cmt_valid[2]),
    .cmt_commit       (slice_commit[2]),
    .cfg_enable       (slice_cfg_enable[2]),
    .sts_oldest_valid (slice_status[2][33]),
    .sts_oldest_stamp (slice_status[2][32:9]),
    .sts_count        (slice_status[2][8:0])
  );

  umq_slice u_slice_3 (
    .clk              (clk),
    .rst              (slice_reset[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .req_wake         (slice_wake[3]),
    .req_valid        (slice_req_valid[3]),
    .req_op           (near_req_data[95:93]),
    .req_any_tag      (near_req_data[92]),
    .req_src          (near_req_data[91:80]),
    .req_tag          (near_req_data[79:64]),
    .req_handle       (near_req_data[63:40]),
    .req_len          (near_req_data[39:24]),
    .req_stamp        (near_req_data[23:0]),
    .rsp_valid        (slice_rsp_valid[3]),
    .rsp_kind         (slice_rsp[3][78:76]),
    .rsp_stamp        (slice_rsp[3][23:0]),
    .rsp_src          (slice_rsp[3][75:64]),
    .rsp_handle       (slice_rsp[3][63:40]),
    .rsp_len          (slice_rsp[3][39:24]),
    .rsp_any          (slice_rsp[3][79]),
    .rsp_second       (slice_rsp[3][80]),
    .cmt_valid        (near_cmt_valid[3]),
    .cmt_commit       (slice_commit[3]),
    .cfg_enable       (slice_cfg_enable[3]),
    .sts_oldest_valid (slice_status[3][33]),
    .sts_oldest_stamp (slice_status[3][32:9]),
    .sts_count        (slice_status[3][8:0])
  );

  umq_slice u_slice_4 (
    .clk              (clk),
    .rst              (slice_reset[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .req_wake         (slice_wake[4]),
    .req_valid        (slice_req_valid[4]),
    .req_op           (far_req_data[95:93]),
    .req_any_tag      (far_req_data[92]),
    .req_src          (far_req_data[91:80]),
    .req_tag          (far_req_data[79:64]),
    .req_handle       (far_req_data[63:40]),
    .req_len          (far_req_data[39:24]),
    .req_stamp        (far_req_data[23:0]),
    .rsp_valid        (slice_rsp_valid[4]),
    .rsp_kind         (slice_rsp[4][78:76]),
    .rsp_stamp        (slice_rsp[4][23:0]),
    .rsp_src          (slice_rsp[4][75:64]),
    .rsp_handle       (slice_rsp[4][63:40]),
    .rsp_len          (slice_rsp[4][39:24]),
    .rsp_any          (slice_rsp[4][79]),
    .rsp_second       (slice_rsp[4][80]),
    .cmt_valid        (far_cmt_valid[0]),
    .cmt_commit       (slice_commit[4]),
    .cfg_enable       (slice_cfg_enable[4]),
    .sts_oldest_valid (slice_status[4][33]),
    .sts_oldest_stamp (slice_status[4][32:9]),
    .sts_count        (slice_status[4][8:0])
  );

  umq_slice u_slice_5 (
    .clk              (clk),
    .rst              (slice_reset[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10]),
    .req_wake         (slice_wake[5]),
    .req_valid        (slice_req_valid[5]),
    .req_op           (far_req_data[95:93]),
    .req_any_tag      (far_req_data[92]),
    .req_src          (far_req_data[91:80]),
    .req_tag          (far_req_data[79:64]),
    .req_handle       (far_req_data[63:40]),
    .req_len          (far_req_data[39:24]),
    .req_stamp        (far_req_data[23:0]),
    .rsp_valid        (slice_rsp_valid[5]),
    .rsp_kind         (slice_rsp[5][78:76]),
    .rsp_stamp        (slice_rsp[5][23:0]),
    .rsp_src          (slice_rsp[5][75:64]),
    .rsp_handle       (slice_rsp[5][63:40]),
    .rsp_len          (slice_rsp[5][39:24]),
    .rsp_any          (slice_rsp[5][79]),
    .rsp_second       (slice_rsp[5][80]),
    .cmt_valid        (far_cmt_valid[1]),
    .cmt_commit       (slice_commit[5]),
    .cfg_enable       (slice_cfg_enable[5]),
    .sts_oldest_valid (slice_status[5][33]),
    .sts_oldest_stamp (slice_status[5][32:9]),
    .sts_count        (slice_status[5][8:0])
  );

  umq_slice u_slice_6 (
    .clk              (clk),
    .rst              (slice_reset[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12]),
    .req_wake         (slice_wake[6]),
    .req_valid        (slice_req_valid[6]),
    .req_op           (far_req_data[95:93]),
    .req_any_tag      (far_req_data[92]),
    .req_src          (far_req_data[91:80]),
    .req_tag          (far_req_data[79:64]),
    .req_handle       (far_req_data[63:40]),
    .req_len          (far_req_data[39:24]),
    .req_stamp        (far_req_data[23:0]),
    .rsp_valid        (slice_rsp_valid[6]),
    .rsp_kind         (slice_rsp[6][78:76]),
    .rsp_stamp        (slice_rsp[6][23:0]),
    .rsp_src          (slice_rsp[6][75:64]),
    .rsp_handle       (slice_rsp[6][63:40]),
    .rsp_len          (slice_rsp[6][39:24]),
    .rsp_any          (slice_rsp[6][79]),
    .rsp_second       (slice_rsp[6][80]),
    .cmt_valid        (far_cmt_valid[2]),
    .cmt_commit       (slice_commit[6]),
    .cfg_enable       (slice_cfg_enable[6]),
    .sts_oldest_valid (slice_status[6][33]),
    .sts_oldest_stamp (slice_status[6][32:9]),
    .sts_count        (slice_status[6][8:0])
  );

  umq_slice u_slice_7 (
    .clk              (clk),
    .rst              (slice_reset[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14]),
    .req_wake         (slice_wake[7]),
    .req_valid        (slice_req_valid[7]),
    .req_op           (far_req_data[95:93]),
    .req_any_tag      (far_req_data[92]),
    .req_src          (far_req_data[91:80]),
    .req_tag          (far_req_data[79:64]),
    .req_handle       (far_req_data[63:40]),
    .req_len          (far_req_data[39:24]),
    .req_stamp        (far_req_data[23:0]),
    .rsp_valid        (slice_rsp_valid[7]),
    .rsp_kind         (slice_rsp[7][78:76]),
    .rsp_stamp        (slice_rsp[7][23:0]),
    .rsp_src          (slice_rsp[7][75:64]),
    .rsp_handle       (slice_rsp[7][63:40]),
    .rsp_len          (slice_rsp[7][39:24]),
    .rsp_any          (slice_rsp[7][79]),
    .rsp_second       (slice_rsp[7][80]),
    .cmt_valid        (far_cmt_valid[3]),
    .cmt_commit       (slice_commit[7]),
    .cfg_enable       (slice_cfg_enable[7]),
    .sts_oldest_valid (slice_status[7][33]),
    .sts_oldest_stamp (slice_status[7][32:9]),
    .sts_count        (slice_status[7][8:0])
  );

  // Chains 16 and 17 are stitched with the spine's own flops later
  assign scan_out[17:16] = 2'b00;

endmodule
