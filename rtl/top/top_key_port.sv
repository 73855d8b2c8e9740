// ----------------------------------------------------------------
// top_key_port.sv: key slots, pending load and lane key flags
// ----------------------------------------------------------------
module top_key_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_clear,
  input  logic         test_en,
  input  logic         accept_allowed,
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [1:0]   key_slot,
  input  logic [255:0] key_data,
  output logic         key_accept,
  output logic         pending,
  input  logic [3:0]   slot_busy,
  input  logic [1:0]   read_slot,
  input  logic         read_half,
  output logic [127:0] read_data,
  input  logic         sent_valid,
  input  logic [1:0]   sent_lane,
  input  logic [1:0]   sent_slot,
  output logic [15:0]  lane_has_key
);

  logic [255:0] load_key;
  logic [1:0]   load_slot;
  logic         load_clk;
  logic         effect;
  logic [255:0] slot_key [4];

  assign key_accept = key_valid && key_ready;
  assign effect     = pending && !slot_busy[load_slot];

  // Acceptance and effect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      key_ready <= 1'b0;
    end else begin
      if (key_accept) begin
        pending <= 1'b1;
      end else if (effect) begin
        pending <= 1'b0;
      end
      key_ready <= accept_allowed && !key_accept && !(pending && !effect);
    end
  end

  // Key port register, cleared together with the slots. The clear is
  // registered here, so that the core reset's fan-out ends at this flop
  // and not at the clock gates' enables. A clear therefore starts one
  // cycle after the reset or the test entry's clear, and the slots are
  // zero from its second cycle on (the test entry's clear lasts longer).
  logic slot_clear;

  always_ff @(posedge clk) begin
    slot_clear <= test_clear || !rst_n;
  end

  clock_gate u_cg_load (
    .clk       (clk),
    .enable    (key_accept || slot_clear),
    .test_en   (test_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_key  <= key_data & {256{!slot_clear}};
    load_slot <= key_slot & {2{!slot_clear}};
  end

  // Slots, cleared by the reset as well as by test entry. A clear loads
  // every slot from the key port register, which is zero from the second
  // cycle of the clear on, so no slot needs a clear gate of its own.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic         slot_clk;
    logic [255:0] stored;

    clock_gate u_cg_slot (
      .clk       (clk),
      .enable    ((effect && load_slot == 2'(s)) || slot_clear),
      .test_en   (test_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= load_key;
    end

    assign slot_key[s] = stored;
  end

  // Half of one slot, as an AND-OR over the eight halves
  always_comb begin
    read_data = '0;
    for (int h = 0; h < 8; h++) begin
      if ({read_slot, read_half} == 3'(h)) begin
        read_data = read_data | slot_key[h / 2][128 * (h % 2) +: 128];
      end
    end
  end

  // Lane copies, one flag for each lane and slot
  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar s = 0; s < 4; s++) begin : g_flag
      always_ff @(posedge clk) begin
        if (!rst_n || test_clear) begin
          lane_has_key[4 * l + s] <= 1'b0;
        end else if (effect && load_slot == 2'(s)) begin
          lane_has_key[4 * l + s] <= 1'b0;
        end else if (sent_valid && sent_lane == 2'(l) && sent_slot == 2'(s)) begin
          lane_has_key[4 * l + s] <= 1'b1;
        end
      end
    end
  end

endmodule
