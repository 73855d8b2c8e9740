// ----------------------------------------------------------------
// top_cmd_port.sv: command pin register, decode and queue
// ----------------------------------------------------------------
module top_cmd_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         accept_allowed,
  input  logic         key_accept,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         head_valid,
  output logic         head_bad,
  output logic [1:0]   head_op,
  output logic [1:0]   head_key,
  output logic [7:0]   head_tag,
  output logic [15:0]  head_page,
  output logic [35:0]  head_frame,
  input  logic         head_pop,
  output logic         busy,
  output logic [3:0]   slot_busy
);

  logic         in_valid;
  logic [127:0] in_data;
  logic         in_clk;
  logic         bad;
  logic [64:0]  decoded;
  logic [64:0]  head;
  logic         empty;
  logic [3:0]   count;
  logic [4:0]   room_needed;

  // Pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cmd_valid && cmd_ready;
    end
  end

  clock_gate u_cg_in (
    .clk       (clk),
    .enable    (cmd_valid && cmd_ready),
    .test_en   (test_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= cmd_data;
  end

  // Ready counts the beat in the pin register and one that may arrive now,
  // so that it never needs cmd_valid from the pin
  assign room_needed = 5'(count) + 5'(in_valid) + 5'(cmd_ready) + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= accept_allowed && !key_accept && room_needed <= 5'd8;
    end
  end

  // Decode
  assign bad = in_data[1:0] == 2'd0
            || in_data[1:0] == 2'd3
            || in_data[3:2] == 2'd0
            || in_data[7:4] != 4'd0
            || in_data[43:32] != 12'd0
            || in_data[127:80] != 48'd0;

  assign decoded = {bad, in_data[1:0], in_data[3:2], in_data[15:8], in_data[31:16], in_data[79:44]};

  top_fifo #(
    .WIDTH (65),
    .DEPTH (8)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (in_valid),
    .push_data (decoded),
    .pop       (head_pop),
    .head_data (head),
    .count     (count)
  );

  assign empty = count == 4'd0;

  assign head_valid = !empty;
  assign head_bad   = head[64];
  assign head_op    = head[63:62];
  assign head_key   = head[61:60];
  assign head_tag   = head[59:52];
  assign head_page  = head[51:36];
  assign head_frame = head[35:0];
  assign busy       = in_valid || !empty;

  // Commands in the pin register and the queue for each key slot, counted
  // by their key_slot field, bad commands included. Slot 0 counts every
  // command, since every swap uses it.
  for (genvar s = 1; s < 4; s++) begin : g_slot
    logic       push_slot;
    logic       pop_slot;
    logic [3:0] slot_count;

    assign push_slot = in_valid && in_data[3:2] == 2'(s);
    assign pop_slot  = head_pop && head_key == 2'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_count <= '0;
      end else if (push_slot && !pop_slot) begin
        slot_count <= slot_count + 4'd1;
      end else if (pop_slot && !push_slot) begin
        slot_count <= slot_count - 4'd1;
      end
    end

    assign slot_busy[s] = push_slot || slot_count != 4'd0;
  end

  assign slot_busy[0] = busy;

endmodule
