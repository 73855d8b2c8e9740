// ----------------------------------------------------------------
// lane_ctrl.sv: job sequencing, key store and page buffer control
// ----------------------------------------------------------------
module lane_ctrl (
  input  logic              clk,
  input  logic              reset,
  input  logic              clear,
  input  logic              test_en,
  input  logic [1:0]        engine_id,

  input  logic              rx_valid,
  input  logic [2:0]        rx_kind,
  input  logic [127:0]      rx_data,
  output logic              rx_pop,

  output logic              tx_push,
  input  logic              tx_ready,
  output logic [2:0]        tx_kind,
  output logic [127:0]      tx_data,

  output logic [1:0]        mem_enable,
  output logic [1:0]        mem_write,
  output logic [1:0][7:0]   mem_address,
  output logic [1:0][127:0] mem_write_data,
  input  logic [1:0][127:0] mem_read_data,

  output logic              aes_start,
  output logic [127:0]      aes_block,
  output logic [255:0]      aes_key,
  input  logic [127:0]      aes_out,
  input  logic              aes_done,

  output logic              ghash_load,
  output logic              ghash_init,
  output logic [127:0]      ghash_x,
  output logic [127:0]      ghash_h,
  input  logic              ghash_ready,
  input  logic              ghash_last,
  input  logic              ghash_done,
  input  logic [63:0]       ghash_y,

  output logic              check_start,
  output logic [63:0]       check_calc_tag,
  output logic [63:0]       check_stored_tag,
  output logic              check_tag_enable,
  output logic [63:0]       check_calc_mac,
  output logic [63:0]       check_stored_mac,
  output logic              check_mac_enable,
  input  logic              check_done,
  input  logic              check_release,
  input  logic              check_fault,
  input  logic              check_tag_match,
  input  logic              check_mac_match,
  output logic              fault_event
);

  // ----------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------
  localparam logic [2:0] KindHeader = 3'd1;
  localparam logic [2:0] KindLeaf   = 3'd3;
  localparam logic [2:0] KindTag    = 3'd4;
  localparam logic [2:0] KindPage   = 3'd5;
  localparam logic [2:0] KindStatus = 3'd6;

  localparam logic [1:0] OpOut = 2'd1;
  localparam logic [1:0] OpIn  = 2'd2;

  localparam logic [3:0] StatusOk       = 4'd0;
  localparam logic [3:0] StatusWrap     = 4'd2;
  localparam logic [3:0] StatusNever    = 4'd3;
  localparam logic [3:0] StatusLeafMac  = 4'd4;
  localparam logic [3:0] StatusPageTag  = 4'd5;
  localparam logic [3:0] StatusFault    = 4'd8;

  localparam logic [2:0] BufFree   = 3'd0;
  localparam logic [2:0] BufLoad   = 3'd1;
  localparam logic [2:0] BufFull   = 3'd2;
  localparam logic [2:0] BufProc   = 3'd3;
  localparam logic [2:0] BufCheck  = 3'd4;
  localparam logic [2:0] BufResult = 3'd5;

  localparam logic [2:0] InHeader   = 3'd0;
  localparam logic [2:0] InPageKey0 = 3'd1;
  localparam logic [2:0] InPageKey1 = 3'd2;
  localparam logic [2:0] InTreeKey0 = 3'd3;
  localparam logic [2:0] InTreeKey1 = 3'd4;
  localparam logic [2:0] InLeaf     = 3'd5;
  localparam logic [2:0] InTag      = 3'd6;
  localparam logic [2:0] InPage     = 3'd7;

  localparam logic [2:0] SqHashPage = 3'd0;
  localparam logic [2:0] SqHashTree = 3'd1;
  localparam logic [2:0] SqData     = 3'd2;
  localparam logic [2:0] SqJ0Page   = 3'd3;
  localparam logic [2:0] SqJ0Old    = 3'd4;
  localparam logic [2:0] SqJ0New    = 3'd5;
  localparam logic [2:0] SqEnd      = 3'd6;

  localparam logic [2:0] GhOld     = 3'd1;
  localparam logic [2:0] GhNew     = 3'd2;
  localparam logic [2:0] GhPage    = 3'd3;
  localparam logic [2:0] GhPageLen = 3'd4;

  localparam logic [1:0] EndNone = 2'd0;
  localparam logic [1:0] EndPage = 2'd1;
  localparam logic [1:0] EndOld  = 2'd2;
  localparam logic [1:0] EndNew  = 2'd3;

  localparam logic [3:0] SlotLastCycle = 4'd14;
  localparam logic [3:0] DataReadCycle = 4'd14;

  // GHASH length blocks: 512 bits of additional data, or 32768 bits of text
  localparam logic [127:0] LeafLength = 128'h0000_0000_0000_0000_0002_0000_0000_0000;
  localparam logic [127:0] PageLength = 128'h0080_0000_0000_0000_0000_0000_0000_0000;

  // Bit j of a GHASH operand is bit 7-(j mod 8) of byte j/8 of the block
  function automatic logic [127:0] to_field(input logic [127:0] block);
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 8; k++) begin
        to_field[8*i+k] = block[8*i+7-k];
      end
    end
  endfunction

  function automatic logic [63:0] to_bytes64(input logic [63:0] field);
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        to_bytes64[8*i+k] = field[8*i+7-k];
      end
    end
  endfunction

  function automatic logic [2:0] intake_next(
    input logic [2:0] from,
    input logic       page_key,
    input logic       tree_key,
    input logic       fresh,
    input logic       swap_in
  );
    if ((from <= InPageKey0) && page_key) begin
      intake_next = InPageKey0;
    end else if ((from <= InTreeKey0) && tree_key) begin
      intake_next = InTreeKey0;
    end else if ((from <= InLeaf) && !fresh) begin
      intake_next = InLeaf;
    end else if ((from <= InTag) && swap_in) begin
      intake_next = InTag;
    end else begin
      intake_next = InPage;
    end
  endfunction

  function automatic logic [2:0] sequence_first(input logic page_key, input logic tree_key);
    if (page_key) begin
      sequence_first = SqHashPage;
    end else if (tree_key) begin
      sequence_first = SqHashTree;
    end else begin
      sequence_first = SqData;
    end
  endfunction

  // ----------------------------------------------------------------
  // Job contexts, one for each page buffer
  // ----------------------------------------------------------------
  logic [2:0]   buf_state_q   [2];
  logic [1:0]   ctx_op_q      [2];
  logic [1:0]   ctx_slot_q    [2];
  logic         ctx_page_key_q[2];
  logic         ctx_tree_key_q[2];
  logic         ctx_fresh_q   [2];
  logic [4:0]   ctx_job_q     [2];
  logic [15:0]  ctx_page_q    [2];
  logic [31:0]  ctx_counter_q [2];
  logic [27:0]  ctx_version_q [2];
  logic         ctx_wrap_q    [2];
  logic         ctx_never_q   [2];
  logic [3:0]   ctx_status_q  [2];
  logic [63:0]  ctx_tag_q     [2];
  logic [127:0] ctx_leaf      [2][4];
  logic [27:0]  slot_version  [2];
  logic [447:0] versions_out  [2];
  logic         replace       [2];

  // ----------------------------------------------------------------
  // Intake
  // ----------------------------------------------------------------
  logic         load_ptr_q;
  logic [2:0]   in_phase_q;
  logic [7:0]   in_count_q;
  logic         header_take;
  logic         header_drop;
  logic         beat_take;
  logic         key_beat;
  logic         leaf_beat;
  logic         tag_beat;
  logic         page_beat;
  logic         page_last;
  logic [1:0]   key_slot;
  logic         key_half;
  logic         key_clear;
  logic [127:0] key_in;
  logic [127:0] leaf_in;
  logic         load_page_key;
  logic         load_tree_key;
  logic         load_fresh;
  logic         load_swap_in;
  logic [27:0]  load_version;

  assign header_take = (in_phase_q == InHeader) & rx_valid & (rx_kind == KindHeader)
                     & (buf_state_q[load_ptr_q] == BufFree);
  assign header_drop = (in_phase_q == InHeader) & rx_valid & (rx_kind != KindHeader);
  assign beat_take   = (in_phase_q != InHeader) & rx_valid;
  assign rx_pop      = header_take | header_drop | beat_take;

  assign key_beat  = beat_take & (in_phase_q >= InPageKey0) & (in_phase_q <= InTreeKey1);
  assign leaf_beat = beat_take & (in_phase_q == InLeaf);
  assign tag_beat  = beat_take & (in_phase_q == InTag);
  assign page_beat = beat_take & (in_phase_q == InPage);
  assign page_last = page_beat & (in_count_q == 8'd255);

  assign load_page_key = ctx_page_key_q[load_ptr_q];
  assign load_tree_key = ctx_tree_key_q[load_ptr_q];
  assign load_fresh    = ctx_fresh_q[load_ptr_q];
  assign load_swap_in  = ctx_op_q[load_ptr_q] == OpIn;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_phase_q <= InHeader;
      in_count_q <= 8'd0;
      load_ptr_q <= 1'b0;
    end else if (header_take) begin
      in_phase_q <= intake_next(InPageKey0, rx_data[4], rx_data[5], rx_data[6], rx_data[1:0] == OpIn);
      in_count_q <= 8'd0;
    end else if (beat_take) begin
      case (in_phase_q)
        InPageKey0: begin
          in_phase_q <= InPageKey1;
        end
        InPageKey1: begin
          in_phase_q <= intake_next(InTreeKey0, load_page_key, load_tree_key, load_fresh, load_swap_in);
        end
        InTreeKey0: begin
          in_phase_q <= InTreeKey1;
        end
        InTreeKey1: begin
          in_phase_q <= intake_next(InLeaf, load_page_key, load_tree_key, load_fresh, load_swap_in);
        end
        InLeaf: begin
          if (in_count_q == 8'd3) begin
            in_phase_q <= intake_next(InTag, load_page_key, load_tree_key, load_fresh, load_swap_in);
            in_count_q <= 8'd0;
          end else begin
            in_count_q <= in_count_q + 8'd1;
          end
        end
        InTag: begin
          in_phase_q <= InPage;
        end
        default: begin
          in_count_q <= in_count_q + 8'd1;
          if (page_last) begin
            in_phase_q <= InHeader;
            load_ptr_q <= ~load_ptr_q;
          end
        end
      endcase
    end
  end

  // Key copies, two gated halves a slot
  logic [127:0] key_copy   [4][2];
  logic [255:0] key_full   [4];

  assign key_clear = reset | clear;
  assign key_in    = rx_data & {128{~key_clear}};
  assign key_slot  = (in_phase_q <= InPageKey1) ? ctx_slot_q[load_ptr_q] : 2'd0;
  assign key_half  = (in_phase_q == InPageKey1) | (in_phase_q == InTreeKey1);

  for (genvar s = 0; s < 4; s++) begin : g_key_slot
    for (genvar h = 0; h < 2; h++) begin : g_key_half
      logic         gated_clk;
      logic [127:0] copy_q;

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (key_clear | (key_beat & (key_slot == 2'(s)) & (key_half == 1'(h)))),
        .test_en   (test_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        copy_q <= key_in;
      end

      assign key_copy[s][h] = copy_q;
    end

    assign key_full[s] = {key_copy[s][1], key_copy[s][0]};
  end

  // ----------------------------------------------------------------
  // Processing sequencer, one AES block every 15 cycles
  // ----------------------------------------------------------------
  logic         proc_ptr_q;
  logic         seq_active_q;
  logic [3:0]   slot_cycle_q;
  logic [2:0]   seq_phase_q;
  logic [7:0]   data_index_q;
  logic [2:0]   seq_next;
  logic         slot_last;
  logic         job_end;
  logic         next_ready;
  logic         idle_start;
  logic         aes_read;

  logic [1:0]   proc_op;
  logic [1:0]   proc_slot;
  logic         proc_tree_key;
  logic         proc_fresh;
  logic [15:0]  proc_page;
  logic [31:0]  proc_counter;
  logic [27:0]  proc_version;
  logic [31:0]  leaf_counter;
  logic [31:0]  block_counter;
  logic [95:0]  page_iv;
  logic [95:0]  leaf_iv;
  logic         tree_block;

  assign proc_op       = ctx_op_q[proc_ptr_q];
  assign proc_slot     = ctx_slot_q[proc_ptr_q];
  assign proc_tree_key = ctx_tree_key_q[proc_ptr_q];
  assign proc_fresh    = ctx_fresh_q[proc_ptr_q];
  assign proc_page     = ctx_page_q[proc_ptr_q];
  assign proc_counter  = ctx_counter_q[proc_ptr_q];
  assign proc_version  = ctx_version_q[proc_ptr_q];

  always_comb begin
    case (seq_phase_q)
      SqHashPage: seq_next = proc_tree_key ? SqHashTree : SqData;
      SqHashTree: seq_next = SqData;
      SqData:     seq_next = (data_index_q == 8'd255) ? SqJ0Page : SqData;
      SqJ0Page:   seq_next = !proc_fresh ? SqJ0Old : ((proc_op == OpOut) ? SqJ0New : SqEnd);
      SqJ0Old:    seq_next = (proc_op == OpOut) ? SqJ0New : SqEnd;
      default:    seq_next = SqEnd;
    endcase
  end

  assign slot_last  = slot_cycle_q == SlotLastCycle;
  assign job_end    = seq_active_q & slot_last & (seq_next == SqEnd);
  assign next_ready = buf_state_q[~proc_ptr_q] == BufFull;
  assign idle_start = ~seq_active_q & (buf_state_q[proc_ptr_q] == BufFull);

  always_ff @(posedge clk) begin
    if (reset) begin
      proc_ptr_q   <= 1'b0;
      seq_active_q <= 1'b0;
      slot_cycle_q <= 4'd0;
      seq_phase_q  <= SqHashPage;
      data_index_q <= 8'd0;
    end else if (idle_start) begin
      seq_active_q <= 1'b1;
      slot_cycle_q <= 4'd0;
      seq_phase_q  <= sequence_first(ctx_page_key_q[proc_ptr_q], ctx_tree_key_q[proc_ptr_q]);
      data_index_q <= 8'd0;
    end else if (seq_active_q) begin
      if (!slot_last) begin
        slot_cycle_q <= slot_cycle_q + 4'd1;
      end else begin
        slot_cycle_q <= 4'd0;
        if (job_end) begin
          proc_ptr_q   <= ~proc_ptr_q;
          seq_active_q <= next_ready;
          seq_phase_q  <= sequence_first(ctx_page_key_q[~proc_ptr_q], ctx_tree_key_q[~proc_ptr_q]);
          data_index_q <= 8'd0;
        end else begin
          seq_phase_q <= seq_next;
          if (seq_phase_q == SqData) begin
            data_index_q <= data_index_q + 8'd1;
          end
        end
      end
    end
  end

  // Counter block: IV in bytes 0 to 11, block counter big-endian in 12 to 15
  assign leaf_counter  = (seq_phase_q == SqJ0New) ? proc_counter + 32'd1 : proc_counter;
  assign block_counter = (seq_phase_q == SqData) ? {24'd0, data_index_q} + 32'd2 : 32'd1;

  assign page_iv = {proc_version[7:0], proc_version[15:8], proc_version[23:16], {4'd0, proc_version[27:24]},
                    16'd0, proc_page[7:0], proc_page[15:8], 16'd0, {6'd0, engine_id}, 8'h01};
  assign leaf_iv = {leaf_counter[7:0], leaf_counter[15:8], leaf_counter[23:16], leaf_counter[31:24],
                    16'd0, proc_page[7:0], {4'd0, proc_page[11:8]}, 16'd0, {6'd0, engine_id}, 8'h02};

  assign tree_block = (seq_phase_q == SqHashTree) | (seq_phase_q == SqJ0Old) | (seq_phase_q == SqJ0New);

  always_comb begin
    if ((seq_phase_q == SqHashPage) || (seq_phase_q == SqHashTree)) begin
      aes_block = '0;
    end else if ((seq_phase_q == SqJ0Old) || (seq_phase_q == SqJ0New)) begin
      aes_block = {block_counter[7:0], block_counter[15:8], block_counter[23:16], block_counter[31:24], leaf_iv};
    end else begin
      aes_block = {block_counter[7:0], block_counter[15:8], block_counter[23:16], block_counter[31:24], page_iv};
    end
  end

  assign aes_start = seq_active_q & (slot_cycle_q == 4'd0);
  assign aes_key   = tree_block ? key_full[0] : key_full[proc_slot];
  assign aes_read  = seq_active_q & (seq_phase_q == SqData) & (slot_cycle_q == DataReadCycle);

  // Block in flight
  logic [2:0]   flight_phase_q;
  logic [7:0]   flight_index_q;
  logic [1:0]   flight_slot_q;
  logic         flight_last_q;
  logic [127:0] result_q;
  logic         write_pending_q;
  logic [7:0]   write_index_q;
  logic [8:0]   written_count_q;
  logic         check_ptr_q;
  logic         check_start_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_phase_q  <= SqEnd;
      flight_last_q   <= 1'b0;
      write_pending_q <= 1'b0;
      written_count_q <= 9'd0;
      check_start_q   <= 1'b0;
      check_ptr_q     <= 1'b0;
    end else begin
      if (aes_start) begin
        flight_phase_q <= seq_phase_q;
        flight_last_q  <= seq_next == SqEnd;
      end
      write_pending_q <= aes_done & (flight_phase_q == SqData);
      if (idle_start | job_end) begin
        written_count_q <= 9'd0;
      end else if (write_pending_q) begin
        written_count_q <= {1'b0, write_index_q} + 9'd1;
      end
      if (job_end) begin
        check_ptr_q <= proc_ptr_q;
      end
      check_start_q <= aes_done & flight_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (aes_start) begin
      flight_index_q <= data_index_q;
      flight_slot_q  <= (seq_phase_q == SqHashTree) ? 2'd0 : proc_slot;
    end
    if (aes_done) begin
      write_index_q <= flight_index_q;
    end
  end

  // The data block is read in the last round cycle, so its read data
  // meets the keystream in the done cycle
  always_ff @(posedge clk) begin
    if (clear) begin
      result_q <= '0;
    end else if (aes_done) begin
      result_q <= aes_out ^ mem_read_data[proc_ptr_q];
    end
  end

  // Hash keys, one gated register a slot
  logic [127:0] hash_key [4];

  for (genvar s = 0; s < 4; s++) begin : g_hash_key
    logic         gated_clk;
    logic [127:0] hash_q;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (key_clear | (aes_done & (flight_phase_q <= SqHashTree) & (flight_slot_q == 2'(s)))),
      .test_en   (test_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      hash_q <= aes_out & {128{~key_clear}};
    end

    assign hash_key[s] = hash_q;
  end

  // ----------------------------------------------------------------
  // GHASH program
  // ----------------------------------------------------------------
  logic         gh_active_q;
  logic [2:0]   gh_phase_q;
  logic [7:0]   gh_count_q;
  logic         gh_ptr_q;
  logic [1:0]   gh_op_q;
  logic         gh_fresh_q;
  logic [1:0]   gh_slot_q;
  logic         gh_go;
  logic         gh_read_q;
  logic         x_valid_q;
  logic [127:0] x_hold_q;
  logic         x_init_q;
  logic [1:0]   x_end_q;
  logic         x_tree_q;
  logic         op_tree_q;
  logic [1:0]   op_end_q;
  logic [1:0]   result_end_q;
  logic         fetch_free;
  logic         fetch_page;
  logic         fetch_const;
  logic         page_written;
  logic         port_taken;
  logic [63:0]  aad_header;
  logic [511:0] aad;
  logic [31:0]  aad_counter;
  logic [127:0] const_block;
  logic         gh_leaf_phase;
  logic         gh_sequence_end;

  // Starts in the first data slot, once the hash keys of the job are written
  assign gh_go = seq_active_q & (seq_phase_q == SqData) & (data_index_q == 8'd0) & (slot_cycle_q == 4'd1);

  assign gh_leaf_phase   = (gh_phase_q == GhOld) | (gh_phase_q == GhNew);
  assign gh_sequence_end = gh_leaf_phase ? (gh_count_q == 8'd4) : (gh_phase_q == GhPageLen);

  assign fetch_free   = gh_active_q & ~x_valid_q & ~gh_read_q;
  assign page_written = (gh_op_q == OpIn) | (written_count_q > {1'b0, gh_count_q});
  assign port_taken   = (proc_ptr_q == gh_ptr_q) & (aes_read | write_pending_q);
  assign fetch_page   = fetch_free & (gh_phase_q == GhPage) & page_written & ~port_taken;
  assign fetch_const  = fetch_free & (gh_phase_q != GhPage);

  // Additional data of the leaf MAC: leaf index, counter, two zero bytes, versions
  assign aad_counter = (gh_phase_q == GhNew) ? ctx_counter_q[gh_ptr_q] + 32'd1 : ctx_counter_q[gh_ptr_q];
  assign aad_header  = {16'd0, aad_counter[7:0], aad_counter[15:8], aad_counter[23:16], aad_counter[31:24],
                        ctx_page_q[gh_ptr_q][7:0], {4'd0, ctx_page_q[gh_ptr_q][11:8]}};
  assign aad         = {versions_out[gh_ptr_q], aad_header};

  always_comb begin
    if (gh_phase_q == GhPageLen) begin
      const_block = PageLength;
    end else if (gh_count_q[2]) begin
      const_block = LeafLength;
    end else begin
      const_block = aad[128*gh_count_q[1:0] +: 128];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gh_active_q <= 1'b0;
      gh_phase_q  <= GhPage;
      gh_count_q  <= 8'd0;
      gh_read_q   <= 1'b0;
      x_valid_q   <= 1'b0;
    end else begin
      gh_read_q <= fetch_page;
      if (gh_go) begin
        gh_active_q <= 1'b1;
        gh_count_q  <= 8'd0;
        if (proc_op == OpIn) begin
          gh_phase_q <= GhPage;
        end else if (proc_fresh) begin
          gh_phase_q <= GhNew;
        end else begin
          gh_phase_q <= GhOld;
        end
      end else if (fetch_page | fetch_const) begin
        gh_count_q <= gh_count_q + 8'd1;
        case (gh_phase_q)
          GhOld: begin
            if (gh_sequence_end) begin
              gh_count_q  <= 8'd0;
              gh_phase_q  <= GhNew;
              gh_active_q <= gh_op_q == OpOut;
            end
          end
          GhNew: begin
            if (gh_sequence_end) begin
              gh_count_q <= 8'd0;
              gh_phase_q <= GhPage;
            end
          end
          GhPage: begin
            if (gh_count_q == 8'd255) begin
              gh_phase_q <= GhPageLen;
            end
          end
          default: begin
            gh_count_q  <= 8'd0;
            gh_phase_q  <= GhOld;
            gh_active_q <= (gh_op_q == OpIn) & ~gh_fresh_q;
          end
        endcase
      end
      if (fetch_const | gh_read_q) begin
        x_valid_q <= 1'b1;
      end else if (ghash_load) begin
        x_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gh_go) begin
      gh_ptr_q   <= proc_ptr_q;
      gh_op_q    <= proc_op;
      gh_fresh_q <= proc_fresh;
      gh_slot_q  <= proc_slot;
    end
    if (fetch_page | fetch_const) begin
      x_init_q <= (gh_count_q == 8'd0) & (gh_phase_q != GhPageLen);
      x_tree_q <= gh_leaf_phase;
      if (!gh_sequence_end) begin
        x_end_q <= EndNone;
      end else if (gh_phase_q == GhOld) begin
        x_end_q <= EndOld;
      end else if (gh_phase_q == GhNew) begin
        x_end_q <= EndNew;
      end else begin
        x_end_q <= EndPage;
      end
    end
    if (ghash_load) begin
      op_tree_q <= x_tree_q;
      op_end_q  <= x_end_q;
    end
    if (ghash_last) begin
      result_end_q <= op_end_q;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      x_hold_q <= '0;
    end else if (gh_read_q) begin
      x_hold_q <= mem_read_data[gh_ptr_q];
    end else if (fetch_const) begin
      x_hold_q <= const_block;
    end
  end

  assign ghash_load = x_valid_q & ghash_ready;
  assign ghash_init = x_init_q;
  assign ghash_x    = to_field(x_hold_q);
  assign ghash_h    = to_field(op_tree_q ? hash_key[0] : hash_key[gh_slot_q]);

  // ----------------------------------------------------------------
  // Tag accumulators: GHASH result and E(J0), first eight bytes
  // ----------------------------------------------------------------
  logic [63:0] acc_page_q;
  logic [63:0] acc_old_q;
  logic [63:0] acc_new_q;
  logic [63:0] hash_bytes;
  logic        acc_reset;

  assign hash_bytes = to_bytes64(ghash_y[63:0]);
  assign acc_reset  = reset | clear | check_done;

  always_ff @(posedge clk) begin
    if (acc_reset) begin
      acc_page_q <= '0;
      acc_old_q  <= '0;
      acc_new_q  <= '0;
    end else begin
      acc_page_q <= acc_page_q
                  ^ ((aes_done & (flight_phase_q == SqJ0Page)) ? aes_out[63:0] : 64'd0)
                  ^ ((ghash_done & (result_end_q == EndPage)) ? hash_bytes : 64'd0);
      acc_old_q  <= acc_old_q
                  ^ ((aes_done & (flight_phase_q == SqJ0Old)) ? aes_out[63:0] : 64'd0)
                  ^ ((ghash_done & (result_end_q == EndOld)) ? hash_bytes : 64'd0);
      acc_new_q  <= acc_new_q
                  ^ ((aes_done & (flight_phase_q == SqJ0New)) ? aes_out[63:0] : 64'd0)
                  ^ ((ghash_done & (result_end_q == EndNew)) ? hash_bytes : 64'd0);
    end
  end

  // ----------------------------------------------------------------
  // Tag check and status
  // ----------------------------------------------------------------
  logic [1:0] check_op;
  logic [3:0] check_status;

  assign check_op         = ctx_op_q[check_ptr_q];
  assign check_start      = check_start_q;
  assign check_calc_tag   = acc_page_q;
  assign check_stored_tag = ctx_tag_q[check_ptr_q];
  assign check_tag_enable = check_op == OpIn;
  assign check_calc_mac   = acc_old_q;
  assign check_stored_mac = ctx_leaf[check_ptr_q][3][127:64];
  assign check_mac_enable = ~ctx_fresh_q[check_ptr_q];

  always_comb begin
    if (check_fault) begin
      check_status = StatusFault;
    end else if (!check_mac_match) begin
      check_status = StatusLeafMac;
    end else if (ctx_wrap_q[check_ptr_q]) begin
      check_status = StatusWrap;
    end else if (ctx_never_q[check_ptr_q]) begin
      check_status = StatusNever;
    end else if (!check_tag_match) begin
      check_status = StatusPageTag;
    end else if (check_release) begin
      check_status = StatusOk;
    end else begin
      check_status = StatusFault;
    end
  end

  // A decision that neither releases nor has a mismatch to report is a
  // FAULT too, and raises the fault output like every other.
  assign fault_event = check_done & (check_status == StatusFault);

  // ----------------------------------------------------------------
  // Context registers
  // ----------------------------------------------------------------
  assign leaf_in = rx_data & {128{~header_take}};

  for (genvar b = 0; b < 2; b++) begin : g_context
    logic        load_here;
    logic        check_here;
    logic        swap_out_done;
    logic [63:0] mac_q;

    assign load_here     = load_ptr_q == 1'(b);
    assign check_here    = check_done & (check_ptr_q == 1'(b));
    assign swap_out_done = check_here & (ctx_op_q[b] == OpOut);

    always_ff @(posedge clk) begin
      if (header_take & load_here) begin
        ctx_op_q[b]       <= rx_data[1:0];
        ctx_slot_q[b]     <= rx_data[3:2];
        ctx_page_key_q[b] <= rx_data[4];
        ctx_tree_key_q[b] <= rx_data[5];
        ctx_fresh_q[b]    <= rx_data[6];
        ctx_job_q[b]      <= rx_data[12:8];
        ctx_page_q[b]     <= rx_data[31:16];
      end
      if (header_take & load_here) begin
        ctx_counter_q[b] <= rx_data[63:32];
      end else if (swap_out_done) begin
        ctx_counter_q[b] <= ctx_counter_q[b] + 32'd1;
      end
      if (page_beat & load_here & (in_count_q == 8'd0)) begin
        ctx_version_q[b] <= load_version + {27'd0, ctx_op_q[b] == OpOut};
        ctx_wrap_q[b]    <= (ctx_op_q[b] == OpOut)
                          & ((load_version == 28'hfff_ffff) | (ctx_counter_q[b] == 32'hffff_fffe));
        ctx_never_q[b]   <= (ctx_op_q[b] == OpIn) & (load_version == 28'd0);
      end
      if (check_here) begin
        ctx_status_q[b] <= check_status;
      end
      // The test entry clears the page tag too: on swap-out it is
      // computed under the page key (interface section 9).
      if (clear) begin
        ctx_tag_q[b] <= '0;
      end else if (tag_beat & load_here) begin
        ctx_tag_q[b] <= rx_data[63:0];
      end else if (swap_out_done) begin
        ctx_tag_q[b] <= acc_page_q;
      end
    end

    // Gated leaf quarters, all four cleared by the header
    for (genvar q = 0; q < 4; q++) begin : g_leaf
      logic gated_clk;

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    ((header_take | (leaf_beat & (in_count_q[1:0] == 2'(q)))) & load_here),
        .test_en   (test_en),
        .gated_clk (gated_clk)
      );

      if (q == 3) begin : g_versions_high
        logic [63:0] half_q;

        always_ff @(posedge gated_clk) begin
          half_q <= leaf_in[63:0];
        end

        assign ctx_leaf[b][q] = {mac_q, half_q};
      end else begin : g_versions
        logic [127:0] quarter_q;

        always_ff @(posedge gated_clk) begin
          quarter_q <= leaf_in;
        end

        assign ctx_leaf[b][q] = quarter_q;
      end
    end

    // The MAC half of the last quarter also takes a swap-out's new MAC
    logic        mac_clk;

    clock_gate u_mac_clock_gate (
      .clk       (clk),
      .enable    (((header_take | (leaf_beat & (in_count_q[1:0] == 2'd3))) & load_here) | swap_out_done),
      .test_en   (test_en),
      .gated_clk (mac_clk)
    );

    always_ff @(posedge mac_clk) begin
      mac_q <= swap_out_done ? acc_new_q : leaf_in[127:64];
    end

    // The GHASH of the new leaf and a swap-out's result see the new version
    assign replace[b] = (gh_active_q & (gh_ptr_q == 1'(b)) & (buf_state_q[b] == BufProc))
                      ? (gh_phase_q == GhNew)
                      : (ctx_op_q[b] == OpOut);

    leaf_fields u_leaf_fields (
      .versions     ({ctx_leaf[b][3][63:0], ctx_leaf[b][2], ctx_leaf[b][1], ctx_leaf[b][0]}),
      .slot         (ctx_page_q[b][15:12]),
      .replace      (replace[b]),
      .new_version  (ctx_version_q[b]),
      .slot_version (slot_version[b]),
      .versions_out (versions_out[b])
    );
  end

  assign load_version = slot_version[load_ptr_q];

  // ----------------------------------------------------------------
  // Unload: STATUS, then PAGE x 256, TAG and LEAF x 4 as the job needs
  // ----------------------------------------------------------------
  logic         unload_ptr_q;
  logic [8:0]   un_issue_q;
  logic         out_valid_q;
  logic [8:0]   out_item_q;
  logic         un_active;
  logic [8:0]   un_last_item;
  logic         push_fail;
  logic         un_finish;
  logic         un_issue;
  logic         un_read;
  logic [511:0] unload_leaf;
  logic [127:0] status_beat;
  logic [3:0]   unload_status;
  logic [1:0]   unload_op;
  logic [1:0]   leaf_quarter;

  assign unload_status = ctx_status_q[unload_ptr_q];
  assign unload_op     = ctx_op_q[unload_ptr_q];
  assign un_active     = buf_state_q[unload_ptr_q] == BufResult;

  always_comb begin
    if (unload_status != StatusOk) begin
      un_last_item = 9'd0;
    end else if (unload_op == OpOut) begin
      un_last_item = 9'd261;
    end else begin
      un_last_item = 9'd256;
    end
  end

  // A beat refused by the edge stage is fetched again, so the page
  // buffer read needs no stall
  assign push_fail = out_valid_q & ~tx_ready;
  assign un_finish = out_valid_q & tx_ready & (out_item_q == un_last_item);
  assign un_issue  = un_active & tx_ready & ~push_fail & ~un_finish & (un_issue_q <= un_last_item);
  assign un_read   = un_issue & (un_issue_q != 9'd0) & (un_issue_q <= 9'd256);

  always_ff @(posedge clk) begin
    if (reset) begin
      unload_ptr_q <= 1'b0;
      un_issue_q   <= 9'd0;
      out_valid_q  <= 1'b0;
    end else if (un_finish) begin
      unload_ptr_q <= ~unload_ptr_q;
      un_issue_q   <= 9'd0;
      out_valid_q  <= 1'b0;
    end else if (push_fail) begin
      un_issue_q  <= out_item_q;
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= un_issue;
      if (un_issue) begin
        un_issue_q <= un_issue_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_item_q <= un_issue_q;
  end

  // A refused job reports neither version nor counter
  logic [31:0] status_counter;
  logic [27:0] status_version;

  assign status_counter = (unload_status == StatusOk) ? ctx_counter_q[unload_ptr_q] : 32'd0;
  assign status_version = (unload_status == StatusOk) ? ctx_version_q[unload_ptr_q] : 28'd0;
  assign status_beat    = {48'd0, status_counter, 4'd0, status_version,
                           4'd0, unload_status, 3'd0, ctx_job_q[unload_ptr_q]};
  assign unload_leaf  = {ctx_leaf[unload_ptr_q][3][127:64], versions_out[unload_ptr_q]};
  assign leaf_quarter = out_item_q[1:0] - 2'd2;

  always_comb begin
    if (out_item_q == 9'd0) begin
      tx_data = status_beat;
      tx_kind = KindStatus;
    end else if (out_item_q <= 9'd256) begin
      tx_data = mem_read_data[unload_ptr_q];
      tx_kind = KindPage;
    end else if (out_item_q == 9'd257) begin
      tx_data = {64'd0, ctx_tag_q[unload_ptr_q]};
      tx_kind = KindTag;
    end else begin
      tx_data = unload_leaf[128*leaf_quarter +: 128];
      tx_kind = KindLeaf;
    end
  end

  assign tx_push = out_valid_q;

  // ----------------------------------------------------------------
  // Buffer states
  // ----------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_buffer_state
    always_ff @(posedge clk) begin
      if (reset) begin
        buf_state_q[b] <= BufFree;
      end else if (header_take & (load_ptr_q == 1'(b))) begin
        buf_state_q[b] <= BufLoad;
      end else if (page_last & (load_ptr_q == 1'(b))) begin
        buf_state_q[b] <= BufFull;
      end else if ((idle_start & (proc_ptr_q == 1'(b))) | (job_end & next_ready & (proc_ptr_q != 1'(b)))) begin
        buf_state_q[b] <= BufProc;
      end else if (job_end & (proc_ptr_q == 1'(b))) begin
        buf_state_q[b] <= BufCheck;
      end else if (check_done & (check_ptr_q == 1'(b))) begin
        buf_state_q[b] <= BufResult;
      end else if (un_finish & (unload_ptr_q == 1'(b))) begin
        buf_state_q[b] <= BufFree;
      end
    end
  end

  // ----------------------------------------------------------------
  // Page buffer ports
  // ----------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_port
    logic intake_write;
    logic aes_write;
    logic aes_fetch;
    logic hash_fetch;
    logic unload_fetch;

    assign intake_write = page_beat & (load_ptr_q == 1'(b));
    assign aes_write    = write_pending_q & (proc_ptr_q == 1'(b));
    assign aes_fetch    = aes_read & (proc_ptr_q == 1'(b));
    assign hash_fetch   = fetch_page & (gh_ptr_q == 1'(b));
    assign unload_fetch = un_read & (unload_ptr_q == 1'(b));

    assign mem_enable[b]     = intake_write | aes_write | aes_fetch | hash_fetch | unload_fetch;
    assign mem_write[b]      = intake_write | aes_write;
    assign mem_write_data[b] = aes_write ? result_q : rx_data;

    always_comb begin
      if (intake_write) begin
        mem_address[b] = in_count_q;
      end else if (aes_write) begin
        mem_address[b] = write_index_q;
      end else if (aes_fetch) begin
        mem_address[b] = data_index_q;
      end else if (hash_fetch) begin
        mem_address[b] = gh_count_q;
      end else begin
        mem_address[b] = 8'(un_issue_q - 9'd1);
      end
    end
  end

endmodule
