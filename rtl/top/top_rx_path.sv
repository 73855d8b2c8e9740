// ----------------------------------------------------------------
// top_rx_path.sv: AXI read channels and lane rx streams
// ----------------------------------------------------------------
module top_rx_path (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_clear,
  input  logic               test_en,
  input  logic               cleared,

  // Base addresses, upper bits only
  input  logic [51:0]        page_base,
  input  logic [57:0]        tag_base,
  input  logic [57:0]        leaf_base,

  // Leaf fetch
  input  logic               fetch_req,
  input  logic [4:0]         fetch_entry,
  input  logic [1:0]         fetch_lane,
  input  logic [11:0]        fetch_leaf,
  output logic               fetch_ack,
  output logic               fetch_done,
  output logic [4:0]         fetch_done_entry,
  output logic               fetch_done_error,
  output logic               store_req,
  output logic [5:0]         store_addr,
  output logic [255:0]       store_data,
  input  logic               store_grant,

  // Launcher
  input  logic               read_req,
  input  logic [1:0]         read_kind,
  input  logic [2:0]         read_burst,
  input  logic [15:0]        read_page,
  input  logic [35:0]        read_frame,
  input  logic [1:0]         read_lane,
  output logic               read_ack,
  input  logic               phase_start,
  input  logic [1:0]         phase_lane,
  input  logic               phase_tag,
  input  logic [1:0]         phase_tag_offset,
  input  logic [4:0]         phase_entry,
  output logic [3:0]         phase_busy,
  input  logic               launch_valid,
  input  logic [1:0]         launch_lane,
  input  logic [2:0]         launch_kind,
  input  logic [127:0]       launch_data,
  output logic [3:0]         stage_empty,
  output logic               read_error,
  output logic [4:0]         read_error_entry,

  // Lane rx streams
  output logic [3:0]         lane_rx_valid,
  input  logic [3:0]         lane_rx_ready,
  output logic [3:0][2:0]    lane_rx_kind,
  output logic [3:0][127:0]  lane_rx_data,

  // Host read channels
  output logic [3:0]         host_arid,
  output logic [63:0]        host_araddr,
  output logic [7:0]         host_arlen,
  output logic [2:0]         host_arsize,
  output logic [1:0]         host_arburst,
  output logic               host_arvalid,
  input  logic               host_arready,
  input  logic [3:0]         host_rid,
  input  logic [255:0]       host_rdata,
  input  logic [1:0]         host_rresp,
  input  logic               host_rlast,
  input  logic               host_rvalid,
  output logic               host_rready,

  // Local-memory read channels
  output logic [3:0]         lmem_arid,
  output logic [47:0]        lmem_araddr,
  output logic [7:0]         lmem_arlen,
  output logic [2:0]         lmem_arsize,
  output logic [1:0]         lmem_arburst,
  output logic               lmem_arvalid,
  input  logic               lmem_arready,
  input  logic [3:0]         lmem_rid,
  input  logic [255:0]       lmem_rdata,
  input  logic [1:0]         lmem_rresp,
  input  logic               lmem_rlast,
  input  logic               lmem_rvalid,
  output logic               lmem_rready
);

  localparam logic [2:0] KindTag  = 3'd4;
  localparam logic [2:0] KindPage = 3'd5;

  localparam logic [1:0] ReadTag      = 2'd0;
  localparam logic [1:0] ReadLmemPage = 2'd2;

  assign host_arsize  = 3'd5;
  assign host_arburst = 2'b01;
  assign lmem_arlen   = 8'd15;
  assign lmem_arsize  = 3'd5;
  assign lmem_arburst = 2'b01;

  // ----------------------------------------------------------------
  // Host read addresses
  // ----------------------------------------------------------------
  logic        host_issue;
  logic        host_issue_fetch;
  logic        host_launch;
  logic [3:0]  host_outstanding;
  logic        host_ar_free;
  logic [58:0] base_sel;
  logic [58:0] offset_sel;
  logic [58:0] host_sum;
  logic [1:0]  host_ar_lane;
  logic [3:0]  desc_push;
  logic [5:0]  desc_data;
  logic        host_r_retire;
  logic [3:0]      desc_empty;
  logic [3:0]      desc_full;
  logic [3:0]      desc_pop;
  logic [3:0][5:0] desc_head;
  logic [3:0][3:0] desc_count;

  assign host_launch      = read_req && read_kind != ReadLmemPage;
  assign host_issue_fetch = fetch_req && host_ar_free && host_outstanding != 4'd8
                         && !desc_full[fetch_lane];
  assign host_issue       = host_issue_fetch
                         || (!fetch_req && host_launch && host_ar_free && host_outstanding != 4'd8
                             && !desc_full[read_lane]);
  assign fetch_ack        = host_issue_fetch;

  always_comb begin
    if (fetch_req) begin
      base_sel   = {leaf_base, 1'b0};
      offset_sel = {46'd0, fetch_leaf, 1'b0};
    end else if (read_kind == ReadTag) begin
      base_sel   = {tag_base, 1'b0};
      offset_sel = {45'd0, read_page[15:2]};
    end else begin
      base_sel   = {page_base, 7'd0};
      offset_sel = {36'd0, read_page, read_burst, 4'd0};
    end
  end

  // Addresses are summed in units of 32 bytes, the beat size
  assign host_sum     = base_sel + offset_sel;
  assign host_ar_lane = fetch_req ? fetch_lane : read_lane;

  // AR pin register
  logic [7:0]  host_len;
  logic [58:0] host_ar_addr;
  logic [1:0]  host_ar_id;

  assign host_len = fetch_req ? 8'd1 : (read_kind == ReadTag ? 8'd0 : 8'd15);

  top_port_skid #(
    .WIDTH (69)
  ) u_host_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (host_issue),
    .in_ready  (host_ar_free),
    .in_data   ({host_sum, host_len, host_ar_lane}),
    .out_valid (host_arvalid),
    .out_ready (host_arready),
    .out_data  ({host_ar_addr, host_arlen, host_ar_id})
  );

  assign host_araddr = {host_ar_addr, 5'd0};
  assign host_arid   = {2'd0, host_ar_id};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_outstanding <= '0;
    end else if (host_issue && !host_r_retire) begin
      host_outstanding <= host_outstanding + 4'd1;
    end else if (host_r_retire && !host_issue) begin
      host_outstanding <= host_outstanding - 4'd1;
    end
  end

  // Where each host read's data goes, in issue order for each ID
  assign desc_data = {fetch_req, fetch_req ? fetch_entry : 5'd0};


  for (genvar l = 0; l < 4; l++) begin : g_desc
    assign desc_push[l] = host_issue && host_ar_lane == 2'(l);

    top_fifo #(
      .WIDTH (6),
      .DEPTH (8)
    ) u_desc (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .push      (desc_push[l]),
      .push_data (desc_data),
      .pop       (desc_pop[l]),
      .head_data (desc_head[l]),
      .count     (desc_count[l])
    );

    assign desc_empty[l] = desc_count[l] == 4'd0;
    assign desc_full[l]  = desc_count[l] == 4'd8;
  end

  // ----------------------------------------------------------------
  // Local-memory read addresses
  // ----------------------------------------------------------------
  logic       lmem_issue;
  logic [3:0] lmem_outstanding;
  logic       lmem_ar_free;
  logic       lmem_r_retire;

  assign lmem_issue = read_req && read_kind == ReadLmemPage && lmem_ar_free
                   && lmem_outstanding != 4'd8;
  assign read_ack   = lmem_issue || (host_issue && !fetch_req);

  // AR pin register
  logic [38:0] lmem_ar_addr;
  logic [1:0]  lmem_ar_id;

  top_port_skid #(
    .WIDTH (41)
  ) u_lmem_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (lmem_issue),
    .in_ready  (lmem_ar_free),
    .in_data   ({read_frame, read_burst, read_lane}),
    .out_valid (lmem_arvalid),
    .out_ready (lmem_arready),
    .out_data  ({lmem_ar_addr, lmem_ar_id})
  );

  assign lmem_araddr = {lmem_ar_addr, 9'd0};
  assign lmem_arid   = {2'd0, lmem_ar_id};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lmem_outstanding <= '0;
    end else if (lmem_issue && !lmem_r_retire) begin
      lmem_outstanding <= lmem_outstanding + 4'd1;
    end else if (lmem_r_retire && !lmem_issue) begin
      lmem_outstanding <= lmem_outstanding - 4'd1;
    end
  end

  // ----------------------------------------------------------------
  // Data phase of each lane: optional tag, then 256 page beats
  // ----------------------------------------------------------------
  logic [3:0]      phase_tag_pending;
  logic [1:0]      phase_offset [4];
  logic [4:0]      phase_job    [4];
  logic [8:0]      phase_left   [4];
  logic [3:0]      page_taken;
  logic [3:0]      tag_taken;

  for (genvar l = 0; l < 4; l++) begin : g_phase
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase_busy[l]        <= 1'b0;
        phase_tag_pending[l] <= 1'b0;
      end else if (phase_start && phase_lane == 2'(l)) begin
        phase_busy[l]        <= 1'b1;
        phase_tag_pending[l] <= phase_tag;
        phase_offset[l]      <= phase_tag_offset;
        phase_job[l]         <= phase_entry;
        phase_left[l]        <= 9'd256;
      end else begin
        if (tag_taken[l]) begin
          phase_tag_pending[l] <= 1'b0;
        end
        if (page_taken[l]) begin
          phase_left[l] <= phase_left[l] - 9'd1;
          if (phase_left[l] == 9'd1) begin
            phase_busy[l] <= 1'b0;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Host read data
  // ----------------------------------------------------------------
  logic         host_r_valid;
  logic [1:0]   host_r_id;
  logic         host_r_foreign;
  logic [255:0] host_r_data;
  logic         host_r_resp;
  logic         host_r_last;
  logic         host_r_half;
  logic         host_r_pop;
  logic         host_r_clk;
  logic [5:0]   host_head;
  logic         host_to_store;
  logic         host_drop;
  logic         host_bus_req;
  logic         host_bus_grant;
  logic         host_is_tag;
  logic [2:0]   host_bus_kind;
  logic [127:0] host_bus_data;
  logic [3:0]   leaf_beat;
  logic [3:0]   leaf_error;
  logic         host_r_error;

  // Ready is held low while a beat waits, so one arriving beat always has room.
  // Until the counter store is cleared, beats of reads abandoned by the reset
  // are taken every cycle and dropped.
  always_ff @(posedge clk) begin
    if (!rst_n || !cleared) begin
      host_rready  <= 1'b1;
      host_r_valid <= 1'b0;
    end else begin
      host_rready  <= !(host_rvalid && host_rready) && (!host_r_valid || host_r_pop);
      if (host_rvalid && host_rready) begin
        host_r_valid <= 1'b1;
      end else if (host_r_pop) begin
        host_r_valid <= 1'b0;
      end
    end
  end

  clock_gate u_cg_host_r (
    .clk       (clk),
    .enable    (host_rvalid && host_rready),
    .test_en   (test_en),
    .gated_clk (host_r_clk)
  );

  always_ff @(posedge host_r_clk) begin
    host_r_id      <= host_rid[1:0];
    host_r_foreign <= host_rid[3:2] != 2'd0;
    host_r_data    <= host_rdata;
    host_r_resp    <= host_rresp != 2'd0;
    host_r_last <= host_rlast;
  end

  assign host_head     = desc_head[host_r_id];
  assign host_r_error  = host_r_resp;
  assign host_drop     = host_r_valid && (host_r_foreign || desc_empty[host_r_id]
                                          || (!host_head[5] && !phase_busy[host_r_id]));
  assign host_to_store = host_r_valid && !host_r_foreign && !desc_empty[host_r_id] && host_head[5];
  assign host_is_tag   = phase_tag_pending[host_r_id];
  assign host_bus_req  = host_r_valid && !host_drop && !host_to_store;

  // Leaf beats go to the in-flight store of the entry
  assign store_req  = host_to_store;
  assign store_addr = {host_head[4:0], leaf_beat[host_r_id]};
  assign store_data = host_r_data;

  always_comb begin
    host_r_pop = host_drop || (host_to_store && store_grant)
              || (host_bus_grant && (host_is_tag || host_r_half));
  end

  assign host_r_retire = host_r_pop && host_r_last && !host_r_foreign && !desc_empty[host_r_id];

  for (genvar l = 0; l < 4; l++) begin : g_desc_pop
    assign desc_pop[l] = host_r_retire && host_r_id == 2'(l);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_r_half <= 1'b0;
      leaf_beat   <= '0;
      leaf_error  <= '0;
    end else begin
      if (host_bus_grant && !host_is_tag) begin
        host_r_half <= !host_r_half;
      end
      if (host_to_store && store_grant) begin
        leaf_beat[host_r_id]  <= !host_r_last;
        leaf_error[host_r_id] <= host_r_last ? 1'b0 : leaf_error[host_r_id] || host_r_error;
      end
    end
  end

  assign fetch_done       = host_to_store && store_grant && host_r_last;
  assign fetch_done_entry = host_head[4:0];
  assign fetch_done_error = leaf_error[host_r_id] || host_r_error;

  assign host_bus_kind = host_is_tag ? KindTag : KindPage;

  always_comb begin
    if (host_is_tag) begin
      case (phase_offset[host_r_id])
        2'd0:    host_bus_data = {64'd0, host_r_data[63:0]};
        2'd1:    host_bus_data = {64'd0, host_r_data[127:64]};
        2'd2:    host_bus_data = {64'd0, host_r_data[191:128]};
        default: host_bus_data = {64'd0, host_r_data[255:192]};
      endcase
    end else begin
      host_bus_data = host_r_half ? host_r_data[255:128] : host_r_data[127:0];
    end
  end

  // ----------------------------------------------------------------
  // Local-memory read data
  // ----------------------------------------------------------------
  logic         lmem_r_valid;
  logic [1:0]   lmem_r_id;
  logic         lmem_r_foreign;
  logic [255:0] lmem_r_data;
  logic         lmem_r_resp;
  logic         lmem_r_last;
  logic         lmem_r_half;
  logic         lmem_r_pop;
  logic         lmem_r_clk;
  logic         lmem_r_send;
  logic         lmem_col_ready;
  logic         lmem_col_valid;
  logic [1:0]   lmem_col_id;
  logic         lmem_col_error;
  logic         lmem_col_last;
  logic [127:0] lmem_col_data;
  logic         lmem_col_pop;
  logic         lmem_drop;
  logic         lmem_bus_req;
  logic         lmem_bus_grant;

  // As on the host side, beats of reads abandoned by the reset are taken
  // every cycle and dropped until the counter store is cleared.
  always_ff @(posedge clk) begin
    if (!rst_n || !cleared) begin
      lmem_rready  <= 1'b1;
      lmem_r_valid <= 1'b0;
    end else begin
      lmem_rready  <= !(lmem_rvalid && lmem_rready) && (!lmem_r_valid || lmem_r_pop);
      if (lmem_rvalid && lmem_rready) begin
        lmem_r_valid <= 1'b1;
      end else if (lmem_r_pop) begin
        lmem_r_valid <= 1'b0;
      end
    end
  end

  clock_gate u_cg_lmem_r (
    .clk       (clk),
    .enable    (lmem_rvalid && lmem_rready),
    .test_en   (test_en),
    .gated_clk (lmem_r_clk)
  );

  always_ff @(posedge lmem_r_clk) begin
    lmem_r_id      <= lmem_rid[1:0];
    lmem_r_foreign <= lmem_rid[3:2] != 2'd0;
    lmem_r_data    <= lmem_rdata;
    lmem_r_resp    <= lmem_rresp != 2'd0;
    lmem_r_last    <= lmem_rlast;
  end

  // Beats with a foreign ID are dropped at the pin, the others go to the
  // column slice as two halves
  assign lmem_r_send = lmem_r_valid && !lmem_r_foreign && lmem_col_ready;
  assign lmem_r_pop  = lmem_r_valid && (lmem_r_foreign || (lmem_col_ready && lmem_r_half));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lmem_r_half <= 1'b0;
    end else if (lmem_r_send) begin
      lmem_r_half <= !lmem_r_half;
    end
  end

  // The pin register sits at the south-west corner and the lane switch in
  // the hub, so the half beats cross the west column in a slice of their
  // own. Its ready is a flop, because it runs back down the column.
  top_port_skid #(
    .WIDTH (132)
  ) u_lmem_column (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (lmem_r_send),
    .in_ready  (lmem_col_ready),
    .in_data   ({lmem_r_id, lmem_r_resp && lmem_r_half, lmem_r_last && lmem_r_half,
                 lmem_r_half ? lmem_r_data[255:128] : lmem_r_data[127:0]}),
    .out_valid (lmem_col_valid),
    .out_ready (lmem_col_pop),
    .out_data  ({lmem_col_id, lmem_col_error, lmem_col_last, lmem_col_data})
  );

  assign lmem_drop     = lmem_col_valid && !phase_busy[lmem_col_id];
  assign lmem_bus_req  = lmem_col_valid && !lmem_drop;
  assign lmem_col_pop  = lmem_drop || lmem_bus_grant;
  assign lmem_r_retire = lmem_bus_grant && lmem_col_last;

  // Read errors of the data phase mark the job, whose data still flows
  always_comb begin
    read_error       = 1'b0;
    read_error_entry = phase_job[host_r_id];
    if (lmem_bus_grant && lmem_col_error) begin
      read_error       = 1'b1;
      read_error_entry = phase_job[lmem_col_id];
    end else if (host_r_pop && host_bus_req && host_r_error) begin
      read_error = 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Rx bus into the lane stages
  // ----------------------------------------------------------------
  logic [3:0]   can_take;
  logic         bus_valid;
  logic [1:0]   bus_lane;
  logic [2:0]   bus_kind;
  logic [127:0] bus_data;
  logic [2:0]   bus_kind_clear;
  logic [127:0] bus_data_clear;
  logic [3:0]   stage_valid;

  assign lmem_bus_grant = lmem_bus_req && !launch_valid && can_take[lmem_col_id];
  assign host_bus_grant = host_bus_req && !launch_valid && !lmem_bus_grant && can_take[host_r_id];

  always_comb begin
    if (launch_valid) begin
      bus_valid = 1'b1;
      bus_lane  = launch_lane;
      bus_kind  = launch_kind;
      bus_data  = launch_data;
    end else if (lmem_bus_grant) begin
      bus_valid = 1'b1;
      bus_lane  = lmem_col_id;
      bus_kind  = KindPage;
      bus_data  = lmem_col_data;
    end else begin
      bus_valid = host_bus_grant;
      bus_lane  = host_r_id;
      bus_kind  = host_bus_kind;
      bus_data  = host_bus_data;
    end
  end

  // Test entry clears all four stages from the one bus
  assign bus_kind_clear = bus_kind & {3{!test_clear}};
  assign bus_data_clear = bus_data & {128{!test_clear}};

  for (genvar l = 0; l < 4; l++) begin : g_stage
    assign tag_taken[l]  = host_bus_grant && host_is_tag && host_r_id == 2'(l);
    assign page_taken[l] = (lmem_bus_grant && lmem_col_id == 2'(l))
                        || (host_bus_grant && !host_is_tag && host_r_id == 2'(l));

    top_lane_skid u_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_clear (test_clear),
      .test_en    (test_en),
      .in_valid   (bus_valid && bus_lane == 2'(l)),
      .in_ready   (can_take[l]),
      .in_kind    (bus_kind_clear),
      .in_data    (bus_data_clear),
      .out_valid  (stage_valid[l]),
      .out_ready  (lane_rx_ready[l]),
      .out_kind   (lane_rx_kind[l]),
      .out_data   (lane_rx_data[l])
    );

    assign stage_empty[l]   = !stage_valid[l] && can_take[l];
    assign lane_rx_valid[l] = stage_valid[l];
  end

endmodule
