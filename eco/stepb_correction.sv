// ----------------------------------------------------------------
// stepb_correction.sv: stepping-B change as a correction of stepping A
// ----------------------------------------------------------------
module stepb_correction (
  // Stepping A's order table
  input  logic            rst_n,
  input  logic [2:0]      admit_state,
  input  logic            admit_classify,
  input  logic            admit_start_a,
  input  logic            admit_dead_a,
  input  logic            admit_fresh_a,
  input  logic            admit_in,
  input  logic [7:0]      lane_count,
  input  logic [1:0]      lane_pick,
  input  logic [2:0]      service_state,
  input  logic [1:0]      service_kind,
  input  logic [4:0]      service_index,
  input  logic [31:0]     service_value,
  input  logic [31:0]     blocked,
  input  logic [31:0]     copy_pending,
  input  logic [159:0]    pred_differs,
  input  logic [31:0]     cs_read_data,
  input  logic            rp_req_service_a,
  input  logic [4:0]      rp_sel_a,
  input  logic [15:0]     rp_page,
  input  logic            rp_second,
  input  logic [4:0]      rp_src,
  input  logic [4:0]      rp_src_d_a,
  input  logic [2:0]      admit_state_d_a,
  input  logic [4:0]      admit_index_d_a,
  input  logic [1:0]      admit_lane_d_a,
  input  logic [1:0]      lane_next_d_a,
  input  logic [2:0]      service_state_d_a,
  input  logic [3:0]      admit_leaf_slot,
  input  logic [3:0]      admit_leaf_d_a,

  // Launcher
  input  logic            launch_done,
  input  logic            launch_skip,
  input  logic [4:0]      launcher_src,

  // Added registers
  input  logic            admit_borrow,
  output logic            admit_borrow_d,
  input  logic            lend_found,
  output logic            lend_found_d,
  input  logic            lend_read,
  output logic            lend_read_d,

  // Stepping B's values
  output logic            admit_start_b,
  output logic            admit_dead_b,
  output logic            admit_fresh_b,
  output logic            admit_in_b,
  output logic [31:0]     copy_pending_b,
  output logic [31:0]     counter_read_b,
  output logic            rp_req_service_b,
  output logic [4:0]      rp_src_d_b,
  output logic [2:0]      admit_state_d_b,
  output logic [4:0]      admit_index_d_b,
  output logic [1:0]      admit_lane_d_b,
  output logic [1:0]      lane_next_d_b,
  output logic [2:0]      service_state_d_b,
  output logic [3:0]      admit_leaf_d_b
);

  // ----------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------
  localparam logic [2:0] AdIdle     = 3'd0;
  localparam logic [2:0] AdInfo     = 3'd1;
  localparam logic [2:0] AdData     = 3'd2;
  localparam logic [2:0] AdClass    = 3'd5;
  localparam logic [2:0] AdLend     = 3'd7;
  localparam logic [2:0] SvData     = 3'd2;
  localparam logic [2:0] SvLeaf     = 3'd4;
  localparam logic [2:0] SvLend     = 3'd5;
  localparam logic [2:0] SvLendWait = 3'd6;
  localparam logic [1:0] KindLeaf   = 2'd1;

  // ----------------------------------------------------------------
  // Lending select
  // ----------------------------------------------------------------
  logic [31:0] lend_vec;
  logic        lend_any;
  logic [4:0]  lend_index;
  logic        lane_found;
  logic        borrow_start;
  logic        borrow_read;
  logic        lend_ok;
  logic        lend_refused;
  logic        lend_done;
  logic        lend_hit;

  for (genvar i = 0; i < 32; i++) begin : g_lend
    assign lend_vec[i] = blocked[i] && pred_differs[5 * i +: 5] == 5'd0;
  end

  assign lend_any = |lend_vec;

  always_comb begin
    lend_index = '0;
    for (int i = 0; i < 32; i++) begin
      lend_index = lend_index | (5'(i) & {5{lend_vec[i]}});
    end
  end

  always_comb begin
    lane_found = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (lane_count[2 * l +: 2] != 2'd2) begin
        lane_found = 1'b1;
      end
    end
  end

  assign lend_found_d = lend_any;
  assign borrow_start = admit_state == AdIdle && service_state == SvLend && lend_found && lane_found;
  assign borrow_read  = admit_state == AdData && admit_borrow;
  assign lend_ok      = admit_in && rp_page[15:12] != admit_leaf_slot;
  assign lend_refused = admit_state == AdLend && !lend_ok;

  // A skip reads the source from the order table, a launch from its own copy
  assign lend_done = (launch_done && launcher_src == service_index)
                  || (launch_skip && rp_src == service_index);

  // ----------------------------------------------------------------
  // Admission
  // ----------------------------------------------------------------
  assign admit_start_b = admit_start_a && !borrow_start;
  assign admit_dead_b  = admit_dead_a && !admit_borrow;
  assign admit_fresh_b = admit_fresh_a || admit_borrow;
  assign admit_in_b    = admit_in && !admit_borrow;

  always_comb begin
    admit_state_d_b = admit_state_d_a;
    admit_index_d_b = admit_index_d_a;
    admit_lane_d_b  = admit_lane_d_a;
    lane_next_d_b   = lane_next_d_a;
    if (rst_n && borrow_start) begin
      admit_state_d_b = AdInfo;
      admit_index_d_b = lend_index;
      admit_lane_d_b  = lane_pick;
      lane_next_d_b   = lane_pick + 2'd1;
    end else if (rst_n && borrow_read) begin
      admit_state_d_b = AdLend;
    end else if (rst_n && admit_state == AdLend) begin
      admit_state_d_b = lend_ok ? AdClass : AdIdle;
    end
  end

  // The swap-in's slot waits in the counter read address, which a borrow
  // does not use, for the compare with the lender's word in AdLend.
  assign admit_leaf_d_b = borrow_read ? rp_page[15:12] : admit_leaf_d_a;

  always_comb begin
    admit_borrow_d = admit_borrow;
    case (admit_state)
      AdIdle:  admit_borrow_d = admit_borrow || borrow_start;
      AdLend:  admit_borrow_d = admit_borrow && lend_ok;
      AdClass: admit_borrow_d = admit_borrow && !admit_classify;
      default: admit_borrow_d = admit_borrow;
    endcase
    if (!rst_n) begin
      admit_borrow_d = 1'b0;
    end
  end

  // The lent swap-in reads the counter that the lender holds. The select
  // sits on the counter store's leg of the entry counter bus, so that the
  // lane result's select stays as it was.
  for (genvar b = 0; b < 32; b++) begin : g_counter
    assign counter_read_b[b] = admit_borrow ? service_value[b] : cs_read_data[b];
  end

  // ----------------------------------------------------------------
  // Service
  // ----------------------------------------------------------------
  // A blocked entry is not yet done, which the sequencer sees as a copy
  // still pending.
  assign copy_pending_b = copy_pending | blocked;

  always_comb begin
    service_state_d_b = service_state_d_a;
    if (rst_n) begin
      case (service_state)
        SvData: begin
          if (service_kind == KindLeaf && !rp_second) begin
            service_state_d_b = SvLend;
          end
        end
        SvLend: begin
          if (!lend_found || (admit_state == AdIdle && !lane_found) || lend_refused) begin
            service_state_d_b = SvLeaf;
          end else if (admit_classify && admit_borrow) begin
            service_state_d_b = SvLendWait;
          end else begin
            service_state_d_b = SvLend;
          end
        end
        SvLendWait: begin
          service_state_d_b = lend_done ? SvLeaf : SvLendWait;
        end
        default: begin
          service_state_d_b = service_state_d_a;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Entry read port
  // ----------------------------------------------------------------
  // The lender's word is read in the borrower's AdData cycle on the
  // service's request, which selects service_index already.
  assign lend_read_d      = rst_n && admit_state == AdInfo && admit_borrow;
  assign rp_req_service_b = rp_req_service_a || lend_read;

  assign lend_hit   = service_state == SvLendWait && rp_sel_a == lend_index;
  assign rp_src_d_b = lend_hit ? service_index : rp_src_d_a;

endmodule
