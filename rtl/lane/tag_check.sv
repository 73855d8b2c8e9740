// ----------------------------------------------------------------
// tag_check.sv: duplicated compare and encoded release decision
// ----------------------------------------------------------------
module tag_check (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        start,
  input  logic [63:0] calc_tag,
  input  logic [63:0] stored_tag,
  input  logic        tag_enable,
  input  logic [63:0] calc_mac,
  input  logic [63:0] stored_mac,
  input  logic        mac_enable,
  output logic        done,
  output logic        release_ok,
  output logic        fault,
  output logic        tag_match,
  output logic        mac_match
);

  // 1-of-4 codes with alternating parity: [parity][release]
  localparam logic [3:0] CodeEvenRelease  = 4'b1000;
  localparam logic [3:0] CodeEvenWithhold = 4'b0010;
  localparam logic [3:0] CodeOddRelease   = 4'b0100;
  localparam logic [3:0] CodeOddWithhold  = 4'b0001;

  logic       sample_first_q;
  logic       sample_second_q;
  logic       decide_q;
  logic       parity_q;
  logic       first_tag;
  logic       first_mac;
  logic       second_tag;
  logic       second_mac;
  logic       first_tag_q;
  logic       first_mac_q;
  logic       disagree_q;
  logic [3:0] decision_q;
  logic       release_bit;
  logic       code_release;
  logic       code_withhold;

  // The second copy samples the same operands one cycle after the first
  (* keep_hierarchy *)
  tag_compare u_compare_first (
    .clk        (clk),
    .clear      (clear),
    .sample     (start),
    .calc_tag   (calc_tag),
    .stored_tag (stored_tag),
    .tag_enable (tag_enable),
    .calc_mac   (calc_mac),
    .stored_mac (stored_mac),
    .mac_enable (mac_enable),
    .tag_match  (first_tag),
    .mac_match  (first_mac)
  );

  (* keep_hierarchy *)
  tag_compare u_compare_second (
    .clk        (clk),
    .clear      (clear),
    .sample     (sample_first_q),
    .calc_tag   (calc_tag),
    .stored_tag (stored_tag),
    .tag_enable (tag_enable),
    .calc_mac   (calc_mac),
    .stored_mac (stored_mac),
    .mac_enable (mac_enable),
    .tag_match  (second_tag),
    .mac_match  (second_mac)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_first_q  <= 1'b0;
      sample_second_q <= 1'b0;
      decide_q        <= 1'b0;
      parity_q        <= 1'b0;
    end else begin
      sample_first_q  <= start;
      sample_second_q <= sample_first_q;
      decide_q        <= sample_second_q;
      parity_q        <= ~parity_q;
    end
  end

  // Align the first copy with the second
  always_ff @(posedge clk) begin
    if (clear) begin
      first_tag_q <= 1'b0;
      first_mac_q <= 1'b0;
    end else if (sample_first_q) begin
      first_tag_q <= first_tag;
      first_mac_q <= first_mac;
    end
  end

  // Decision register, written with the parity of the current cycle
  assign release_bit = first_tag_q & first_mac_q & second_tag & second_mac;

  always_ff @(posedge clk) begin
    if (clear) begin
      disagree_q <= 1'b0;
      decision_q <= 4'b0000;
    end else if (sample_second_q) begin
      disagree_q <= (first_tag_q != second_tag) | (first_mac_q != second_mac);
      if (parity_q) begin
        decision_q <= release_bit ? CodeOddRelease : CodeOddWithhold;
      end else begin
        decision_q <= release_bit ? CodeEvenRelease : CodeEvenWithhold;
      end
    end
  end

  // Decode with the parity of the cycle that wrote the code
  assign code_release  = parity_q ? (decision_q == CodeEvenRelease) : (decision_q == CodeOddRelease);
  assign code_withhold = parity_q ? (decision_q == CodeEvenWithhold) : (decision_q == CodeOddWithhold);

  assign done       = decide_q;
  assign release_ok = code_release & ~disagree_q;
  // The status reads the second copy's match bits in the decision cycle
  // itself, after disagree_q was written, so the copies are compared
  // again there.
  assign fault      = disagree_q | (first_tag_q != second_tag) | (first_mac_q != second_mac)
                    | ~(code_release | code_withhold);
  assign tag_match  = second_tag;
  assign mac_match  = second_mac;

endmodule
