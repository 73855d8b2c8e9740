// ----------------------------------------------------------------
// stepb_correction.sv: stepping-B change as a correction of stepping A
// ----------------------------------------------------------------
module stepb_correction (
  // Stepping A's order table
  input  logic            rst_n,
  input  logic            status_valid,
  input  logic            free_valid,
  input  logic [2:0]      admit_state,
  input  logic            admit_start_a,
  input  logic            admit_classify_a,
  input  logic            admit_dead_a,
  input  logic            admit_fresh_a,
  input  logic            admit_in,
  input  logic [4:0]      admit_index,
  input  logic [4:0]      admit_last,
  input  logic [3:0]      admit_slot,
  input  logic [7:0]      lane_count,
  input  logic [1:0]      lane_pick,
  input  logic [2:0]      service_state,
  input  logic [4:0]      service_index,
  input  logic [31:0]     blocked,
  input  logic [31:0]     unblocked,
  input  logic [31:0]     blocked_d_a,
  input  logic [31:0]     copy_pending_d_a,
  input  logic [31:0]     pred_near,
  input  logic [31:0]     pred_far,
  input  logic [31:0]     swap_out,
  input  logic [127:0]    entry_state,
  input  logic [31:0]     verified,
  input  logic [31:0]     cs_read_data,
  input  logic [4:0]      rp_sel_a,
  input  logic [3:0]      rp_slot,
  input  logic [3:0]      rp_status,
  input  logic [31:0]     rp_counter,
  input  logic [2:0]      admit_state_d_a,
  input  logic [1:0]      admit_lane,
  input  logic [3:0]      admit_leaf_d_a,
  input  logic [4:0]      rp_src_d_a,

  // Launcher
  input  logic            launch_done,
  input  logic            launch_skip,
  input  logic [4:0]      launch_entry,

  // Added registers
  input  logic            admit_borrow,
  output logic            admit_borrow_d,
  input  logic            lend_found,
  output logic            lend_found_d,
  input  logic            lend_seen,
  output logic            lend_seen_d,
  input  logic            lend_phase,
  output logic            lend_phase_d,

  // Stepping B's values
  output logic            admit_start_b,
  output logic            admit_go_b,
  output logic            admit_classify_b,
  output logic            admit_dead_b,
  output logic            admit_fresh_b,
  output logic            admit_in_b,
  output logic [31:0]     copy_pending_d_b,
  output logic [31:0]     counter_read_b,
  output logic [4:0]      service_hold_b,
  output logic [4:0]      rp_src_d_b,
  output logic [2:0]      admit_state_d_b,
  output logic [4:0]      admit_index_hold_b,
  output logic [4:0]      admit_last_hold_b,
  output logic [1:0]      admit_lane_hold_b,
  output logic [3:0]      admit_leaf_d_b
);

  // ----------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------
  localparam logic [2:0] AdIdle     = 3'd0;
  localparam logic [2:0] AdInfo     = 3'd1;
  localparam logic [2:0] AdData     = 3'd2;
  localparam logic [2:0] AdLend     = 3'd7;
  localparam logic [2:0] SvIdle     = 3'd0;
  localparam logic [2:0] SvInfo     = 3'd1;
  localparam logic [3:0] Ready      = 4'd4;
  localparam logic [3:0] StLeafDead = 4'd7;

  // ----------------------------------------------------------------
  // Lender search
  // ----------------------------------------------------------------
  logic [31:0] lend_vec;
  logic [31:0] lender_vec;
  logic        lend_any;
  logic [4:0]  lend_index;
  logic        lend_hit;
  logic        lend_step;
  logic        lend_hold;
  logic        lend_swap;
  logic        lane_found;
  logic        borrow_start;
  logic        lend_ok;
  logic        lend_refused;
  logic        lend_done;
  logic        rp_lent;

  // A's compare of each pred with the freed index, service_index, comes
  // as two nets: four bits ORed and the fifth
  for (genvar i = 0; i < 32; i++) begin : g_lend
    assign lend_vec[i]   = blocked[i] && !pred_near[i] && !pred_far[i] && entry_state[4 * i +: 4] < Ready
                        && !swap_out[i];
    assign lender_vec[i] = verified[i] && entry_state[4 * i + 3];
  end

  always_comb begin
    lend_index = '0;
    for (int i = 0; i < 32; i++) begin
      lend_index = lend_index | (5'(i) & {5{lend_vec[i]}});
    end
  end

  assign lend_any = |lend_index || lend_vec[0];
  assign lend_hit = lend_any && lender_vec[service_index];

  always_comb begin
    lane_found = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (lane_count[2 * l +: 2] != 2'd2) begin
        lane_found = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Lending
  // ----------------------------------------------------------------
  assign lend_done    = admit_state == AdIdle && admit_borrow
                     && (launch_done || launch_skip) && launch_entry == admit_index;
  assign borrow_start = admit_state == AdIdle && !admit_borrow && lend_found && lane_found && !free_valid
                     && service_state != SvInfo;
  assign lend_ok      = admit_in && rp_slot != admit_slot && rp_status != StLeafDead;
  assign lend_refused = admit_state == AdLend && (!lend_ok || status_valid);

  // The index moves only after a search of it found nothing. A's job
  // start reaches neither flop.
  assign lend_step    = (lend_seen && !lend_found) || lend_refused;
  assign lend_hold    = !free_valid && !(service_state == SvIdle && lend_step);
  assign lend_found_d = rst_n && lend_hit && lend_hold;
  assign lend_seen_d  = rst_n && lend_hold && service_state == SvIdle;
  assign lend_phase_d = rst_n && admit_borrow && admit_state == AdData;

  always_comb begin
    admit_borrow_d = admit_borrow;
    if (borrow_start) begin
      admit_borrow_d = 1'b1;
    end
    if (lend_refused || lend_done) begin
      admit_borrow_d = 1'b0;
    end
    if (!rst_n) begin
      admit_borrow_d = 1'b0;
    end
  end

  // The idle sequencer's index steps, and stops on a pair. The step goes
  // into the index's hold path, which A's job start overrides, so that the
  // job start selects nothing here.
  always_comb begin
    service_hold_b = service_index;
    if (service_state == SvIdle && lend_step) begin
      service_hold_b = service_index + 5'd1;
    end
    if (!rst_n) begin
      service_hold_b = '0;
    end
  end

  // ----------------------------------------------------------------
  // Admission
  // ----------------------------------------------------------------
  // A borrowed swap-in reads neither the counter store nor the host. The
  // never test is A's admit_in && admit_fresh, so admit_in is masked too.
  assign admit_start_b    = admit_start_a && !admit_borrow
                         && !(lend_found && !free_valid && service_state != SvInfo);
  assign admit_classify_b = admit_classify_a || (admit_state == AdLend && lend_ok && !status_valid);
  assign admit_dead_b     = admit_dead_a && !admit_borrow;
  assign admit_fresh_b    = admit_fresh_a || admit_borrow;
  assign admit_in_b       = admit_in && !admit_borrow;

  // Where A's admit_start reaches only admit_state and lane_next it also
  // starts a borrow
  assign admit_go_b = admit_start_b || borrow_start;

  // A borrow reads the lender in a second AdInfo. A's next state in
  // AdLend, code 7, is AdIdle.
  always_comb begin
    admit_state_d_b = admit_state_d_a;
    if (rst_n && admit_borrow && admit_state == AdData) begin
      admit_state_d_b = AdInfo;
    end
    if (rst_n && lend_phase && admit_state == AdInfo) begin
      admit_state_d_b = AdLend;
    end
  end

  // The lender's index stands in admit_index for its read. A loads these
  // registers only at its own admission start, which never meets a borrow,
  // so B's values go into their hold paths, off A's pick.
  assign lend_swap = rst_n && ((admit_borrow && admit_state == AdData) || (lend_phase && admit_state == AdInfo));

  always_comb begin
    admit_index_hold_b = admit_index;
    admit_lane_hold_b  = admit_lane;
    admit_last_hold_b  = admit_last;
    if (lend_swap) begin
      admit_index_hold_b = admit_last;
      admit_last_hold_b  = admit_index;
    end
    if (rst_n && borrow_start) begin
      admit_index_hold_b = lend_index;
      admit_lane_hold_b  = lane_pick;
      admit_last_hold_b  = service_index;
    end
  end

  // The swap-in's slot waits in the counter read address until AdLend
  assign admit_leaf_d_b = admit_borrow ? rp_slot : admit_leaf_d_a;

  // The lent swap-in takes the counter that the lender's word holds
  assign counter_read_b = admit_borrow ? rp_counter : cs_read_data;

  // ----------------------------------------------------------------
  // Completion
  // ----------------------------------------------------------------
  // copy_pending is set while an entry is blocked, which holds a lent
  // swap-in's completion until its source is freed. The flop's own
  // inverted output keeps this to one cell.
  for (genvar i = 0; i < 32; i++) begin : g_copy
    assign copy_pending_d_b[i] = blocked_d_a[i] || (unblocked[i] && copy_pending_d_a[i]);
  end

  // ----------------------------------------------------------------
  // Entry read port
  // ----------------------------------------------------------------
  assign rp_lent    = admit_state == AdIdle && admit_borrow && rp_sel_a == admit_index;
  assign rp_src_d_b = rp_lent ? admit_last : rp_src_d_a;

endmodule
