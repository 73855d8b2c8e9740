// ----------------------------------------------------------------
// pse_top.sv: Styrax-PSE page swap engine, top level
// ----------------------------------------------------------------
module pse_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [1:0]   engine_id,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [1:0]   key_slot,
  input  logic [255:0] key_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_alarm,

  output logic [3:0]   host_awid,
  output logic [63:0]  host_awaddr,
  output logic [7:0]   host_awlen,
  output logic [2:0]   host_awsize,
  output logic [1:0]   host_awburst,
  output logic         host_awvalid,
  input  logic         host_awready,
  output logic [255:0] host_wdata,
  output logic [31:0]  host_wstrb,
  output logic         host_wlast,
  output logic         host_wvalid,
  input  logic         host_wready,
  input  logic [3:0]   host_bid,
  input  logic [1:0]   host_bresp,
  input  logic         host_bvalid,
  output logic         host_bready,
  output logic [3:0]   host_arid,
  output logic [63:0]  host_araddr,
  output logic [7:0]   host_arlen,
  output logic [2:0]   host_arsize,
  output logic [1:0]   host_arburst,
  output logic         host_arvalid,
  input  logic         host_arready,
  input  logic [3:0]   host_rid,
  input  logic [255:0] host_rdata,
  input  logic [1:0]   host_rresp,
  input  logic         host_rlast,
  input  logic         host_rvalid,
  output logic         host_rready,

  output logic [3:0]   lmem_awid,
  output logic [47:0]  lmem_awaddr,
  output logic [7:0]   lmem_awlen,
  output logic [2:0]   lmem_awsize,
  output logic [1:0]   lmem_awburst,
  output logic         lmem_awvalid,
  input  logic         lmem_awready,
  output logic [255:0] lmem_wdata,
  output logic [31:0]  lmem_wstrb,
  output logic         lmem_wlast,
  output logic         lmem_wvalid,
  input  logic         lmem_wready,
  input  logic [3:0]   lmem_bid,
  input  logic [1:0]   lmem_bresp,
  input  logic         lmem_bvalid,
  output logic         lmem_bready,
  output logic [3:0]   lmem_arid,
  output logic [47:0]  lmem_araddr,
  output logic [7:0]   lmem_arlen,
  output logic [2:0]   lmem_arsize,
  output logic [1:0]   lmem_arburst,
  output logic         lmem_arvalid,
  input  logic         lmem_arready,
  input  logic [3:0]   lmem_rid,
  input  logic [255:0] lmem_rdata,
  input  logic [1:0]   lmem_rresp,
  input  logic         lmem_rlast,
  input  logic         lmem_rvalid,
  output logic         lmem_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chain inputs are connected when the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [109:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [109:0] scan_out
);

  // ----------------------------------------------------------------
  // Resets and test entry
  // ----------------------------------------------------------------
  logic       core_rst_n;
  logic [3:0] lane_rst_n;
  logic       port_rst_n;
  logic       test_clear;
  logic       scan_unlock;
  logic       test_en;

  // The hub and each lane take their own copy of the last stage, so that
  // each lane's copy can be placed beside its pin
  reset_sync #(
    .COPIES (5)
  ) u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n ({lane_rst_n, core_rst_n})
  );

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  test_entry u_test_entry (
    .clk               (clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_clear        (test_clear),
    .scan_unlock       (scan_unlock),
    .scan_enable_gated (test_en)
  );

  // ----------------------------------------------------------------
  // Nets between the units
  // ----------------------------------------------------------------
  logic         cleared;
  logic         enable;
  logic         fault;
  logic [51:0]  page_base;
  logic [57:0]  tag_base;
  logic [57:0]  leaf_base;

  logic         cmd_busy;
  logic [3:0]   cmd_slot_busy;
  logic         head_valid;
  logic         head_bad;
  logic [1:0]   head_op;
  logic [1:0]   head_key;
  logic [7:0]   head_tag;
  logic [15:0]  head_page;
  logic [35:0]  head_frame;
  logic         head_pop;

  logic         key_accept;
  logic         key_pending;
  logic [3:0]   table_slot_busy;
  logic [1:0]   key_read_slot;
  logic         key_read_half;
  logic [127:0] key_read_data;
  logic         key_sent_valid;
  logic [1:0]   key_sent_lane;
  logic [1:0]   key_sent_slot;
  logic [15:0]  lane_has_key;

  logic         cs_read_req;
  logic [11:0]  cs_read_leaf;
  logic         cs_read_ack;
  logic         cs_read_valid;
  logic [31:0]  cs_read_data;
  logic         cs_back_req;
  logic [11:0]  cs_back_leaf;
  logic [31:0]  cs_back_value;
  logic         cs_back_ack;
  logic         cs_back_done;

  logic         fetch_req;
  logic [4:0]   fetch_entry;
  logic [1:0]   fetch_lane;
  logic [11:0]  fetch_leaf;
  logic         fetch_ack;
  logic         fetch_done;
  logic [4:0]   fetch_done_entry;
  logic         fetch_done_error;

  logic         assign_valid;
  logic [1:0]   assign_lane;
  logic [4:0]   assign_entry;
  logic [3:0]   lane_release;
  logic         launch_done;
  logic         launch_skip;
  logic [4:0]   launch_entry;
  logic [4:0]   launch_src;
  logic [1:0]   launch_lane;
  logic [31:0]  ready_vec;
  logic [31:0]  err_vec;
  logic [31:0]  swap_out_vec;
  logic         read_error;
  logic [4:0]   read_error_entry;

  logic         status_valid;
  logic [4:0]   status_entry;
  logic [3:0]   status_code;
  logic [27:0]  status_version;
  logic [31:0]  status_counter;
  logic         status_swap_out;
  logic         host_write_valid;
  logic [4:0]   host_write_entry;
  logic         host_write_error;
  logic         host_write_last;
  logic         lmem_write_valid;
  logic [4:0]   lmem_write_entry;
  logic         lmem_write_error;
  logic         lmem_write_last;
  logic         leaf_req;
  logic [4:0]   leaf_entry;
  logic [11:0]  leaf_index;
  logic [1:0]   leaf_lane;
  logic         leaf_second;
  logic         leaf_ack;
  logic         leaf_result_valid;
  logic [4:0]   leaf_result_entry;
  logic [1:0]   leaf_result_code;

  logic [4:0]      ext_req;
  logic [4:0][4:0] ext_index;
  logic [4:0]      ext_grant;
  logic [4:0]      ext_valid;
  logic [1:0]      rp_op;
  logic [1:0]      rp_key;
  logic [15:0]     rp_page;
  logic [35:0]     rp_frame;
  logic [31:0]     rp_counter;
  logic [4:0]      rp_src;

  logic         cpl_push;
  logic [7:0]   cpl_tag;
  logic [3:0]   cpl_status;
  logic [1:0]   cpl_op;
  logic [15:0]  cpl_page;
  logic [27:0]  cpl_version;
  logic         cpl_full;
  logic         table_busy;
  logic         leaf_dead;

  logic         launch_store_req;
  logic [5:0]   launch_store_addr;
  logic         write_back_req;
  logic [5:0]   write_back_addr;
  logic         write_back_grant;
  logic         fetch_store_req;
  logic [5:0]   fetch_store_addr;
  logic [255:0] fetch_store_data;
  logic         fetch_store_grant;
  logic         result_req;
  logic [5:0]   result_addr;
  logic [255:0] result_data;
  logic         result_grant;
  logic [255:0] store_data;

  logic         bus_valid;
  logic [1:0]   bus_lane;
  logic [2:0]   bus_kind;
  logic [127:0] bus_data;
  logic [3:0]   stage_empty;
  logic         read_req;
  logic [1:0]   read_kind;
  logic [2:0]   read_burst;
  logic [15:0]  read_page;
  logic [35:0]  read_frame;
  logic [1:0]   read_lane;
  logic         read_ack;
  logic         phase_start;
  logic [1:0]   phase_lane;
  logic         phase_tag;
  logic [1:0]   phase_tag_offset;
  logic [4:0]   phase_entry;
  logic [3:0]   phase_busy;

  logic [3:0]        lane_rx_valid;
  logic [3:0]        lane_rx_ready;
  logic [3:0][2:0]   lane_rx_kind;
  logic [3:0][127:0] lane_rx_data;
  logic [3:0]        lane_tx_valid;
  logic [3:0]        lane_tx_ready;
  logic [3:0][2:0]   lane_tx_kind;
  logic [3:0][127:0] lane_tx_data;
  logic [3:0]        lane_fault;

  logic         request;
  logic         access_write;
  logic [5:0]   access_word;
  logic [31:0]  access_wdata;
  logic         acknowledge;
  logic [31:0]  access_rdata;

  // ----------------------------------------------------------------
  // Command, key and completion ports
  // ----------------------------------------------------------------
  top_cmd_port u_cmd_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (test_en),
    .accept_allowed (cleared && enable && !key_pending),
    .key_accept     (key_accept),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .head_valid     (head_valid),
    .head_bad       (head_bad),
    .head_op        (head_op),
    .head_key       (head_key),
    .head_tag       (head_tag),
    .head_page      (head_page),
    .head_frame     (head_frame),
    .head_pop       (head_pop),
    .busy           (cmd_busy),
    .slot_busy      (cmd_slot_busy)
  );

  top_key_port u_key_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_clear     (test_clear),
    .test_en        (test_en),
    .accept_allowed (cleared),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_slot       (key_slot),
    .key_data       (key_data),
    .key_accept     (key_accept),
    .pending        (key_pending),
    .slot_busy      (table_slot_busy | cmd_slot_busy),
    .read_slot      (key_read_slot),
    .read_half      (key_read_half),
    .read_data      (key_read_data),
    .sent_valid     (key_sent_valid),
    .sent_lane      (key_sent_lane),
    .sent_slot      (key_sent_slot),
    .lane_has_key   (lane_has_key)
  );

  top_cpl_port u_cpl_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (test_en),
    .push         (cpl_push),
    .push_tag     (cpl_tag),
    .push_status  (cpl_status),
    .push_op      (cpl_op),
    .push_page    (cpl_page),
    .push_version (cpl_version),
    .queue_full   (cpl_full),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data)
  );

  // ----------------------------------------------------------------
  // Order table, counter store and in-flight store
  // ----------------------------------------------------------------
  top_order_table u_order_table (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (test_en),
    .cmd_valid         (head_valid),
    .cmd_bad           (head_bad),
    .cmd_op            (head_op),
    .cmd_key           (head_key),
    .cmd_tag           (head_tag),
    .cmd_page          (head_page),
    .cmd_frame         (head_frame),
    .cmd_pop           (head_pop),
    .cs_read_req       (cs_read_req),
    .cs_read_leaf      (cs_read_leaf),
    .cs_read_ack       (cs_read_ack),
    .cs_read_valid     (cs_read_valid),
    .cs_read_data      (cs_read_data),
    .cs_back_req       (cs_back_req),
    .cs_back_leaf      (cs_back_leaf),
    .cs_back_value     (cs_back_value),
    .cs_back_ack       (cs_back_ack),
    .cs_back_done      (cs_back_done),
    .fetch_req         (fetch_req),
    .fetch_entry       (fetch_entry),
    .fetch_lane        (fetch_lane),
    .fetch_leaf        (fetch_leaf),
    .fetch_ack         (fetch_ack),
    .fetch_done        (fetch_done),
    .fetch_done_entry  (fetch_done_entry),
    .fetch_done_error  (fetch_done_error),
    .assign_valid      (assign_valid),
    .assign_lane       (assign_lane),
    .assign_entry      (assign_entry),
    .lane_release      (lane_release),
    .launch_done       (launch_done),
    .launch_skip       (launch_skip),
    .launch_entry      (launch_entry),
    .launch_src        (launch_src),
    .launch_lane       (launch_lane),
    .ready_vec         (ready_vec),
    .err_vec           (err_vec),
    .swap_out_vec      (swap_out_vec),
    .read_error        (read_error),
    .read_error_entry  (read_error_entry),
    .status_valid      (status_valid),
    .status_entry      (status_entry),
    .status_code       (status_code),
    .status_version    (status_version),
    .status_counter    (status_counter),
    .status_swap_out   (status_swap_out),
    .host_write_valid  (host_write_valid),
    .host_write_entry  (host_write_entry),
    .host_write_error  (host_write_error),
    .host_write_last   (host_write_last),
    .lmem_write_valid  (lmem_write_valid),
    .lmem_write_entry  (lmem_write_entry),
    .lmem_write_error  (lmem_write_error),
    .lmem_write_last   (lmem_write_last),
    .leaf_req          (leaf_req),
    .leaf_entry        (leaf_entry),
    .leaf_index        (leaf_index),
    .leaf_lane         (leaf_lane),
    .leaf_second       (leaf_second),
    .leaf_ack          (leaf_ack),
    .leaf_result_valid (leaf_result_valid),
    .leaf_result_entry (leaf_result_entry),
    .leaf_result_code  (leaf_result_code),
    .ext_req           (ext_req),
    .ext_index         (ext_index),
    .ext_grant         (ext_grant),
    .ext_valid         (ext_valid),
    .rp_op             (rp_op),
    .rp_key            (rp_key),
    .rp_page           (rp_page),
    .rp_frame          (rp_frame),
    .rp_counter        (rp_counter),
    .rp_src            (rp_src),
    .cpl_push          (cpl_push),
    .cpl_tag           (cpl_tag),
    .cpl_status        (cpl_status),
    .cpl_op            (cpl_op),
    .cpl_page          (cpl_page),
    .cpl_version       (cpl_version),
    .cpl_full          (cpl_full),
    .slot_busy         (table_slot_busy),
    .busy              (table_busy),
    .leaf_dead         (leaf_dead)
  );

  top_counter_store u_counter_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cleared    (cleared),
    .read_req   (cs_read_req),
    .read_leaf  (cs_read_leaf),
    .read_ack   (cs_read_ack),
    .read_valid (cs_read_valid),
    .read_data  (cs_read_data),
    .back_req   (cs_back_req),
    .back_leaf  (cs_back_leaf),
    .back_value (cs_back_value),
    .back_ack   (cs_back_ack),
    .back_done  (cs_back_done)
  );

  top_leaf_store u_leaf_store (
    .clk              (clk),
    .launch_req       (launch_store_req),
    .launch_addr      (launch_store_addr),
    .write_back_req   (write_back_req),
    .write_back_addr  (write_back_addr),
    .write_back_grant (write_back_grant),
    .fetch_req        (fetch_store_req),
    .fetch_addr       (fetch_store_addr),
    .fetch_data       (fetch_store_data),
    .fetch_grant      (fetch_store_grant),
    .result_req       (result_req),
    .result_addr      (result_addr),
    .result_data      (result_data),
    .result_grant     (result_grant),
    .read_data        (store_data)
  );

  // ----------------------------------------------------------------
  // Launcher, read side and write side
  // ----------------------------------------------------------------
  top_launcher u_launcher (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .assign_valid     (assign_valid),
    .assign_lane      (assign_lane),
    .assign_entry     (assign_entry),
    .ready_vec        (ready_vec),
    .err_vec          (err_vec),
    .launch_done      (launch_done),
    .launch_skip      (launch_skip),
    .launch_entry     (launch_entry),
    .launch_src       (launch_src),
    .launch_lane      (launch_lane),
    .rp_req           (ext_req[0]),
    .rp_index         (ext_index[0]),
    .rp_grant         (ext_grant[0]),
    .rp_valid         (ext_valid[0]),
    .rp_op            (rp_op),
    .rp_key           (rp_key),
    .rp_page          (rp_page),
    .rp_frame         (rp_frame),
    .rp_counter       (rp_counter),
    .rp_src           (rp_src),
    .key_read_slot    (key_read_slot),
    .key_read_half    (key_read_half),
    .key_read_data    (key_read_data),
    .lane_has_key     (lane_has_key),
    .key_sent_valid   (key_sent_valid),
    .key_sent_lane    (key_sent_lane),
    .key_sent_slot    (key_sent_slot),
    .store_req        (launch_store_req),
    .store_addr       (launch_store_addr),
    .store_data       (store_data),
    .bus_valid        (bus_valid),
    .bus_lane         (bus_lane),
    .bus_kind         (bus_kind),
    .bus_data         (bus_data),
    .stage_empty      (stage_empty),
    .read_req         (read_req),
    .read_kind        (read_kind),
    .read_burst       (read_burst),
    .read_page        (read_page),
    .read_frame       (read_frame),
    .read_lane        (read_lane),
    .read_ack         (read_ack),
    .phase_start      (phase_start),
    .phase_lane       (phase_lane),
    .phase_tag        (phase_tag),
    .phase_tag_offset (phase_tag_offset),
    .phase_entry      (phase_entry),
    .phase_busy       (phase_busy)
  );

  top_rx_path u_rx_path (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_clear       (test_clear),
    .test_en          (test_en),
    .cleared          (cleared),
    .page_base        (page_base),
    .tag_base         (tag_base),
    .leaf_base        (leaf_base),
    .fetch_req        (fetch_req),
    .fetch_entry      (fetch_entry),
    .fetch_lane       (fetch_lane),
    .fetch_leaf       (fetch_leaf),
    .fetch_ack        (fetch_ack),
    .fetch_done       (fetch_done),
    .fetch_done_entry (fetch_done_entry),
    .fetch_done_error (fetch_done_error),
    .store_req        (fetch_store_req),
    .store_addr       (fetch_store_addr),
    .store_data       (fetch_store_data),
    .store_grant      (fetch_store_grant),
    .read_req         (read_req),
    .read_kind        (read_kind),
    .read_burst       (read_burst),
    .read_page        (read_page),
    .read_frame       (read_frame),
    .read_lane        (read_lane),
    .read_ack         (read_ack),
    .phase_start      (phase_start),
    .phase_lane       (phase_lane),
    .phase_tag        (phase_tag),
    .phase_tag_offset (phase_tag_offset),
    .phase_entry      (phase_entry),
    .phase_busy       (phase_busy),
    .launch_valid     (bus_valid),
    .launch_lane      (bus_lane),
    .launch_kind      (bus_kind),
    .launch_data      (bus_data),
    .stage_empty      (stage_empty),
    .read_error       (read_error),
    .read_error_entry (read_error_entry),
    .lane_rx_valid    (lane_rx_valid),
    .lane_rx_ready    (lane_rx_ready),
    .lane_rx_kind     (lane_rx_kind),
    .lane_rx_data     (lane_rx_data),
    .host_arid        (host_arid),
    .host_araddr      (host_araddr),
    .host_arlen       (host_arlen),
    .host_arsize      (host_arsize),
    .host_arburst     (host_arburst),
    .host_arvalid     (host_arvalid),
    .host_arready     (host_arready),
    .host_rid         (host_rid),
    .host_rdata       (host_rdata),
    .host_rresp       (host_rresp),
    .host_rlast       (host_rlast),
    .host_rvalid      (host_rvalid),
    .host_rready      (host_rready),
    .lmem_arid        (lmem_arid),
    .lmem_araddr      (lmem_araddr),
    .lmem_arlen       (lmem_arlen),
    .lmem_arsize      (lmem_arsize),
    .lmem_arburst     (lmem_arburst),
    .lmem_arvalid     (lmem_arvalid),
    .lmem_arready     (lmem_arready),
    .lmem_rid         (lmem_rid),
    .lmem_rdata       (lmem_rdata),
    .lmem_rresp       (lmem_rresp),
    .lmem_rlast       (lmem_rlast),
    .lmem_rvalid      (lmem_rvalid),
    .lmem_rready      (lmem_rready)
  );

  top_tx_path u_tx_path (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_clear        (test_clear),
    .test_en           (test_en),
    .page_base         (page_base),
    .tag_base          (tag_base),
    .leaf_base         (leaf_base),
    .lane_tx_valid     (lane_tx_valid),
    .lane_tx_ready     (lane_tx_ready),
    .lane_tx_kind      (lane_tx_kind),
    .lane_tx_data      (lane_tx_data),
    .swap_out_vec      (swap_out_vec),
    .err_vec           (err_vec),
    .status_valid      (status_valid),
    .status_entry      (status_entry),
    .status_code       (status_code),
    .status_version    (status_version),
    .status_counter    (status_counter),
    .status_swap_out   (status_swap_out),
    .rp_req            (ext_req[4:1]),
    .rp_index          (ext_index[4:1]),
    .rp_grant          (ext_grant[4:1]),
    .rp_valid          (ext_valid[4:1]),
    .rp_page           (rp_page),
    .rp_frame          (rp_frame),
    .lane_release      (lane_release),
    .host_write_valid  (host_write_valid),
    .host_write_entry  (host_write_entry),
    .host_write_error  (host_write_error),
    .host_write_last   (host_write_last),
    .lmem_write_valid  (lmem_write_valid),
    .lmem_write_entry  (lmem_write_entry),
    .lmem_write_error  (lmem_write_error),
    .lmem_write_last   (lmem_write_last),
    .leaf_req          (leaf_req),
    .leaf_entry        (leaf_entry),
    .leaf_index        (leaf_index),
    .leaf_lane         (leaf_lane),
    .leaf_second       (leaf_second),
    .leaf_ack          (leaf_ack),
    .leaf_result_valid (leaf_result_valid),
    .leaf_result_entry (leaf_result_entry),
    .leaf_result_code  (leaf_result_code),
    .result_req        (result_req),
    .result_addr       (result_addr),
    .result_data       (result_data),
    .result_grant      (result_grant),
    .write_back_req    (write_back_req),
    .write_back_addr   (write_back_addr),
    .write_back_grant  (write_back_grant),
    .store_data        (store_data),
    .host_awid         (host_awid),
    .host_awaddr       (host_awaddr),
    .host_awlen        (host_awlen),
    .host_awsize       (host_awsize),
    .host_awburst      (host_awburst),
    .host_awvalid      (host_awvalid),
    .host_awready      (host_awready),
    .host_wdata        (host_wdata),
    .host_wstrb        (host_wstrb),
    .host_wlast        (host_wlast),
    .host_wvalid       (host_wvalid),
    .host_wready       (host_wready),
    .host_bid          (host_bid),
    .host_bresp        (host_bresp),
    .host_bvalid       (host_bvalid),
    .host_bready       (host_bready),
    .lmem_awid         (lmem_awid),
    .lmem_awaddr       (lmem_awaddr),
    .lmem_awlen        (lmem_awlen),
    .lmem_awsize       (lmem_awsize),
    .lmem_awburst      (lmem_awburst),
    .lmem_awvalid      (lmem_awvalid),
    .lmem_awready      (lmem_awready),
    .lmem_wdata        (lmem_wdata),
    .lmem_wstrb        (lmem_wstrb),
    .lmem_wlast        (lmem_wlast),
    .lmem_wvalid       (lmem_wvalid),
    .lmem_wready       (lmem_wready),
    .lmem_bid          (lmem_bid),
    .lmem_bresp        (lmem_bresp),
    .lmem_bvalid       (lmem_bvalid),
    .lmem_bready       (lmem_bready)
  );

  // ----------------------------------------------------------------
  // Registers and the register port
  // ----------------------------------------------------------------
  top_reg_block u_reg_block (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .engine_id    (engine_id),
    .request      (request),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .acknowledge  (acknowledge),
    .access_rdata (access_rdata),
    .cleared      (cleared),
    .busy         (cmd_busy || table_busy),
    .key_pending  (key_pending),
    .fault_event  (|lane_fault || leaf_dead),
    .cpl_push     (cpl_push),
    .cpl_status   (cpl_status),
    .enable       (enable),
    .fault        (fault),
    .page_base    (page_base),
    .tag_base     (tag_base),
    .leaf_base    (leaf_base)
  );

  top_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (port_rst_n),
    .test_en      (test_en),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_alarm    (reg_alarm),
    .request      (request),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .acknowledge  (acknowledge),
    .access_rdata (access_rdata),
    .fault        (fault)
  );

  // ----------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------
  pse_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .engine_id (engine_id),
    .rx_valid  (lane_rx_valid[0]),
    .rx_ready  (lane_rx_ready[0]),
    .rx_kind   (lane_rx_kind[0]),
    .rx_data   (lane_rx_data[0]),
    .tx_valid  (lane_tx_valid[0]),
    .tx_ready  (lane_tx_ready[0]),
    .tx_kind   (lane_tx_kind[0]),
    .tx_data   (lane_tx_data[0]),
    .fault     (lane_fault[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:0]),
    .scan_out  (scan_out[15:0])
  );

  pse_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .engine_id (engine_id),
    .rx_valid  (lane_rx_valid[1]),
    .rx_ready  (lane_rx_ready[1]),
    .rx_kind   (lane_rx_kind[1]),
    .rx_data   (lane_rx_data[1]),
    .tx_valid  (lane_tx_valid[1]),
    .tx_ready  (lane_tx_ready[1]),
    .tx_kind   (lane_tx_kind[1]),
    .tx_data   (lane_tx_data[1]),
    .fault     (lane_fault[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[31:16]),
    .scan_out  (scan_out[31:16])
  );

  pse_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .engine_id (engine_id),
    .rx_valid  (lane_rx_valid[2]),
    .rx_ready  (lane_rx_ready[2]),
    .rx_kind   (lane_rx_kind[2]),
    .rx_data   (lane_rx_data[2]),
    .tx_valid  (lane_tx_valid[2]),
    .tx_ready  (lane_tx_ready[2]),
    .tx_kind   (lane_tx_kind[2]),
    .tx_data   (lane_tx_data[2]),
    .fault     (lane_fault[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[47:32]),
    .scan_out  (scan_out[47:32])
  );

  pse_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .engine_id (engine_id),
    .rx_valid  (lane_rx_valid[3]),
    .rx_ready  (lane_rx_ready[3]),
    .rx_kind   (lane_rx_kind[3]),
    .rx_data   (lane_rx_data[3]),
    .tx_valid  (lane_tx_valid[3]),
    .tx_ready  (lane_tx_ready[3]),
    .tx_kind   (lane_tx_kind[3]),
    .tx_data   (lane_tx_data[3]),
    .fault     (lane_fault[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[63:48]),
    .scan_out  (scan_out[63:48])
  );

  // ----------------------------------------------------------------
  // Top scan chain outputs, held at 0 until test entry has cleared
  // ----------------------------------------------------------------
  // Input A is tied here and rewired to each chain's last flop when the
  // chains are stitched
  AND2x2_ASAP7_75t_R u_scan_hold_0 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[64])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_1 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[65])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_2 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[66])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_3 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[67])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_4 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[68])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_5 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[69])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_6 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[70])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_7 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[71])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_8 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[72])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_9 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[73])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_10 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[74])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_11 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[75])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_12 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[76])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_13 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[77])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_14 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[78])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_15 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[79])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_16 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[80])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_17 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[81])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_18 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[82])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_19 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[83])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_20 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[84])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_21 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[85])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_22 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[86])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_23 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[87])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_24 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[88])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_25 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[89])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_26 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[90])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_27 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[91])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_28 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[92])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_29 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[93])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_30 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[94])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_31 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[95])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_32 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[96])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_33 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[97])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_34 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[98])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_35 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[99])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_36 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[100])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_37 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[101])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_38 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[102])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_39 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[103])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_40 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[104])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_41 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[105])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_42 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[106])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_43 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[107])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_44 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[108])
  );

  AND2x2_ASAP7_75t_R u_scan_hold_45 (
    .A (1'b0),
    .B (scan_unlock),
    .Y (scan_out[109])
  );

endmodule
