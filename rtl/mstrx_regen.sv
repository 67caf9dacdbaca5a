// Rate regenerator: paces one stream's reads from its MSA and its FIFO fill.
module mstrx_regen (
  input  logic        out_clk,
  input  logic        out_reset_n,
  input  logic        out_flush,
  input  logic        link_in_reset,
  input  logic        scan_en,

  // MSA, held in the link domain
  input  logic [23:0] msa_mvid,
  input  logic [23:0] msa_nvid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  msa_misc0,     // only the component size and format are used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        msa_toggle,

  // set-up and FIFO state
  input  logic [8:0]  fill_target,
  input  logic [3:0]  trim_shift,
  input  logic [8:0]  fill,
  input  logic        started,
  input  logic        between_lines,

  output logic        credit,
  output logic        rate_loaded
);

  logic               toggle_sync;
  logic               toggle_seen;
  logic               msa_arrived;
  logic               msa_clk;
  logic [23:0]        mvid;
  logic [23:0]        nvid;
  logic [4:0]         format;        // MISC0[7:5] and MISC0[2:1]
  logic [10:0]        factor;        // bits per pixel x 27
  logic               captured;
  logic               msa_usable;
  logic               abandon;
  logic               busy;
  logic               finishing;
  logic [3:0]         sequence_count; // 13 to 3 multiply, 2 to 0 resolve
  logic               multiplying;
  logic               resolve_low;
  logic               resolve_middle;
  logic               resolve_high;
  logic               load;
  logic               shadow_clk;
  logic [23:0]        addend;
  logic [23:0]        partial_sum;    // high part of the product, with partial_carry
  logic [23:0]        partial_carry;
  logic [10:0]        product_low;    // factor bits left, then the low product bits
  logic [23:0]        next_sum;
  logic [23:0]        next_carry;
  logic [12:0]        step_low;
  logic [11:0]        step_high;
  logic               step_carry;
  logic [26:0]        nvid_times_eight;
  logic [26:0]        nvid_inverted;
  logic [12:0]        modulus_low;
  logic [12:0]        modulus_middle;
  logic [2:0]         modulus_high;
  logic               modulus_carry;
  logic [26:0]        shadow_modulus; // Nvid x 7
  logic               live_clk;
  logic [34:0]        live_step;
  logic [26:0]        live_modulus;  // Nvid x 7, the modulus over 128
  logic signed [9:0]  fill_error;
  logic signed [23:0] trim_shifted;
  logic               trim_high;
  logic               trim_low;
  logic signed [23:0] trim_next;
  logic               trim_hold;
  logic               trim_clk;
  logic signed [23:0] trim;
  logic signed [23:0] trim_following; // the trim after the next edge
  logic [34:3]        step_following;
  logic               eighth_narrow; // step / 8 lies below 2^23, so the floor can bind
  logic signed [35:0] excess;        // step - modulus
  logic               excess_narrow; // the excess lies within the trim's range
  logic signed [24:0] capped_sum;
  logic               trim_under_floor;
  logic               floored;       // increment = step - step / 8
  logic               capped;        // increment = modulus
  logic               running;
  logic [23:0]        trim_operand;
  logic [35:0]        acc;
  logic [36:0]        acc_wide;
  logic [36:0]        step_wide;
  logic [36:0]        modulus_wide;
  logic [36:0]        trim_wide;
  logic [36:0]        sum_bits;
  logic [36:0]        sum_carry;
  logic [36:0]        over_bits_2;
  logic [36:0]        over_carry_2;
  logic [35:0]        sum;           // acc + increment
  logic [36:0]        over;          // acc + increment - modulus

  // MSA CROSSING
  mstrx_sync #(.WIDTH(1)) u_toggle_sync (
    .clk      (out_clk),
    .rst_n    (out_reset_n),
    .async_in (msa_toggle),
    .sync_out (toggle_sync)
  );

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      toggle_seen <= 1'b0;
      captured <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      captured <= msa_arrived;
    end
  end

  assign msa_arrived = toggle_sync ^ toggle_seen;

  mstrx_clock_gate u_msa_gate (
    .clk       (out_clk),
    .enable    (msa_arrived),
    .scan_en   (scan_en),
    .gated_clk (msa_clk)
  );

  always_ff @(posedge msa_clk) begin
    mvid <= msa_mvid;
    nvid <= msa_nvid;
    format <= {msa_misc0[7:5], msa_misc0[2:1]};
  end

  // BITS PER PIXEL
  // Three components for RGB and YCbCr 4:4:4, two for YCbCr 4:2:2, from MISC0[7:5] and MISC0[2:1]
  always_comb begin
    case (format)
      5'b000_00, 5'b000_10: factor = 11'd486;
      5'b001_00, 5'b001_10: factor = 11'd648;
      5'b010_00, 5'b010_10: factor = 11'd810;
      5'b011_00, 5'b011_10: factor = 11'd972;
      5'b100_00, 5'b100_10: factor = 11'd1296;
      5'b000_01: factor = 11'd324;
      5'b001_01: factor = 11'd432;
      5'b010_01: factor = 11'd540;
      5'b011_01: factor = 11'd648;
      5'b100_01: factor = 11'd864;
      default: factor = 11'd0;
    endcase
  end

  // SHIFT-ADD SEQUENCE
  // Step is built LSB first, with its high part kept in carry-save form so that no multiply cycle has a
  // carry chain. Three more cycles resolve it and form Nvid x 7 in 12-bit slices with registered carries.
  // The live operands keep pacing the stream meanwhile. A newer MSA or a link reset abandons the sequence,
  // so the captured Mvid and Nvid still belong to it at the load.
  assign msa_usable = mvid != '0 && nvid != '0 && factor != '0 && !link_in_reset;
  assign abandon = msa_arrived || link_in_reset;
  assign load = finishing && !abandon;

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      busy <= 1'b0;
      finishing <= 1'b0;
      sequence_count <= '0;
    end else if (abandon) begin
      busy <= 1'b0;
      finishing <= 1'b0;
    end else if (captured) begin
      busy <= msa_usable;
      finishing <= 1'b0;
      sequence_count <= 4'd13;
    end else begin
      busy <= busy && sequence_count != 4'd0;
      finishing <= busy && sequence_count == 4'd0;
      sequence_count <= sequence_count - 4'(busy);
    end
  end

  assign multiplying = busy && sequence_count > 4'd2;
  assign resolve_low = busy && sequence_count == 4'd2;
  assign resolve_middle = busy && sequence_count == 4'd1;
  assign resolve_high = busy && sequence_count == 4'd0;

  mstrx_clock_gate u_shadow_gate (
    .clk       (out_clk),
    .enable    (captured || busy),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  // multiply step
  assign addend = product_low[0] ? mvid : 24'd0;
  assign next_sum = partial_sum ^ partial_carry ^ addend;
  assign next_carry = (partial_sum & partial_carry) | (partial_sum & addend) | (partial_carry & addend);

  // The high part stays below 2^24 at every step, so the resolved sum has no carry out
  assign step_low = {1'b0, partial_sum[11:0]} + {1'b0, partial_carry[11:0]};
  assign step_high = partial_sum[23:12] + partial_carry[23:12] + 12'(step_carry);

  // Nvid x 7 as Nvid x 8 plus the complement of Nvid plus one
  assign nvid_times_eight = {nvid, 3'd0};
  assign nvid_inverted = ~{3'd0, nvid};
  assign modulus_low = {1'b0, nvid_times_eight[11:0]} + {1'b0, nvid_inverted[11:0]} + 13'd1;
  assign modulus_middle = {1'b0, nvid_times_eight[23:12]} + {1'b0, nvid_inverted[23:12]} + 13'(modulus_carry);
  assign modulus_high = nvid_times_eight[26:24] + nvid_inverted[26:24] + 3'(modulus_carry);

  always_ff @(posedge shadow_clk) begin
    if (captured) begin
      partial_sum <= '0;
      partial_carry <= '0;
      product_low <= factor;
    end else if (multiplying) begin
      partial_sum <= {1'b0, next_sum[23:1]};
      partial_carry <= next_carry;
      product_low <= {next_sum[0], product_low[10:1]};
    end

    if (resolve_low) begin
      partial_sum[11:0] <= step_low[11:0];
      step_carry <= step_low[12];
      shadow_modulus[11:0] <= modulus_low[11:0];
      modulus_carry <= modulus_low[12];
    end

    if (resolve_middle) begin
      partial_sum[23:12] <= step_high;
      shadow_modulus[23:12] <= modulus_middle[11:0];
      modulus_carry <= modulus_middle[12];
    end

    if (resolve_high) begin
      shadow_modulus[26:24] <= modulus_high;
    end
  end

  // LIVE OPERANDS
  mstrx_clock_gate u_live_gate (
    .clk       (out_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (live_clk)
  );

  always_ff @(posedge live_clk) begin
    live_step <= {partial_sum, product_low};
    live_modulus <= shadow_modulus;
  end

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      rate_loaded <= 1'b0;
    end else if (link_in_reset) begin
      rate_loaded <= 1'b0;
    end else if (load) begin
      rate_loaded <= 1'b1;
    end
  end

  // TRIM
  // The trim holds while the FIFO is empty between lines, so blanking does not wind it down
  assign fill_error = $signed({1'b0, fill}) - $signed({1'b0, fill_target});
  assign trim_shifted = 24'(fill_error) <<< trim_shift;
  assign trim_hold = fill == '0 && between_lines;

  // The fill error has ten bits, so only a shift of 15 can pass +-8388607. Testing its top bits
  // replaces two 26-bit compares.
  assign trim_high = trim_shift == 4'd15 && !fill_error[9] && fill_error[8];
  assign trim_low = trim_shift == 4'd15 && fill_error[9] && (!fill_error[8] || fill_error[7:0] == '0);

  always_comb begin
    if (trim_high) begin
      trim_next = 24'sd8388607;
    end else if (trim_low) begin
      trim_next = -24'sd8388607;
    end else begin
      trim_next = trim_shifted;
    end
  end

  mstrx_clock_gate u_trim_gate (
    .clk       (out_clk),
    .enable    (out_flush || !trim_hold),
    .scan_en   (scan_en),
    .gated_clk (trim_clk)
  );

  always_ff @(posedge trim_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      trim <= '0;
    end else if (out_flush) begin
      trim <= '0;
    end else begin
      trim <= trim_next;
    end
  end

  // INCREMENT BOUNDS
  // The increment is step + trim, bounded below by step - step / 8 and above by the modulus. The floor
  // changes an operand of the accumulator, so it is decided a cycle ahead from the next cycle's trim and
  // step. The cap only makes the accumulator keep its value, so it is decided in the accumulator's cycle.
  // Each compare with the trim is 25 bits wide, because where step / 8 or step - modulus lies outside the
  // trim's range the bound binds either always or never.
  assign trim_following = out_flush ? '0 : (trim_hold ? trim : trim_next);
  assign step_following = load ? {partial_sum, product_low[10:3]} : live_step[34:3];
  assign eighth_narrow = step_following[34:26] == '0;
  assign trim_under_floor = eighth_narrow && $signed({trim_following[23], trim_following}) + $signed({2'b00, step_following[25:3]}) < 0;

  always_ff @(posedge out_clk) begin
    floored <= trim_under_floor;
  end

  // ACCUMULATOR
  // Sum and sum minus modulus are formed side by side from carry-save pairs, and each final add uses
  // parallel-prefix carries, so the add, compare and wrap fit one output cycle. A floored increment
  // enters as step plus the complement of step / 8, with the carry-in in the free low bit of the carry
  // row. A capped increment adds and takes away the modulus, so the accumulator keeps its value.
  // A load leaves the accumulator as it is. After a smaller modulus it can lie at or above the modulus,
  // and it then issues a credit in every cycle and falls by modulus - increment until it lies below.
  function automatic logic [36:0] prefix_add(logic [36:0] left, logic [36:0] right, logic carry_in);
    logic [36:0] propagate_bits;
    logic [36:0] group_generate;
    logic [36:0] group_propagate;
    propagate_bits = left ^ right;
    group_generate = left & right;
    group_generate[0] = group_generate[0] | (propagate_bits[0] & carry_in);
    group_propagate = propagate_bits;
    for (int level = 0; level < 6; level++) begin
      for (int position = 0; position < 37; position++) begin
        if (((position >> level) & 1) == 1) begin
          logic [5:0] source;
          source = 6'(((position >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[source]);
          group_propagate[position] = group_propagate[position] & group_propagate[source];
        end
      end
    end
    prefix_add = propagate_bits ^ {group_generate[35:0], carry_in};
  endfunction

  assign running = started && rate_loaded && !out_flush;
  assign acc_wide = {1'b0, acc};
  assign step_wide = {2'b00, live_step};
  assign modulus_wide = ~{3'b000, live_modulus, 7'd0};
  assign trim_operand = floored ? {1'b1, ~live_step[25:3]} : trim;
  assign trim_wide = 37'($signed(trim_operand));

  // step + bounded trim >= modulus, where the bounded trim is the operand plus its carry-in
  assign excess = $signed({1'b0, live_step}) - $signed({2'b00, live_modulus, 7'd0});
  assign excess_narrow = excess[35:23] == '0 || excess[35:23] == '1;
  assign capped_sum = {trim_operand[23], trim_operand} + excess[24:0] + 25'(floored);
  assign capped = excess_narrow ? capped_sum >= 0 : !excess[35];

  assign sum_bits = acc_wide ^ step_wide ^ trim_wide;
  assign sum_carry = {(acc_wide[35:0] & step_wide[35:0]) | (acc_wide[35:0] & trim_wide[35:0]) | (step_wide[35:0] & trim_wide[35:0]), floored};
  assign sum = 36'(prefix_add(sum_bits, sum_carry, 1'b0));

  // The modulus enters as its complement, and the carry-in of the final add makes it a subtraction
  assign over_bits_2 = sum_bits ^ sum_carry ^ modulus_wide;
  assign over_carry_2 = {(sum_bits[35:0] & sum_carry[35:0]) | (sum_bits[35:0] & modulus_wide[35:0]) | (sum_carry[35:0] & modulus_wide[35:0]), 1'b0};
  assign over = prefix_add(over_bits_2, over_carry_2, 1'b1);

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      acc <= '0;
      credit <= 1'b0;
    end else if (!running) begin
      acc <= '0;
      credit <= 1'b0;
    end else if (capped) begin
      credit <= 1'b1;
    end else if (!over[36]) begin
      acc <= over[35:0];
      credit <= 1'b1;
    end else begin
      acc <= sum;
      credit <= 1'b0;
    end
  end

  // ACCUMULATOR CHECK
  // The result keeps a bit above the accumulator, so an overflow fails the check
  function automatic logic [37:0] rate_update(logic [35:0] value, logic [34:0] step, logic [33:0] modulus, logic signed [23:0] offset);
    logic signed [39:0] added;
    logic signed [39:0] lowest;
    logic signed [39:0] limit;
    logic signed [39:0] total;
    added = $signed({5'd0, step}) + 40'(offset);
    lowest = $signed({5'd0, step - (step >> 3)});
    limit = $signed({6'd0, modulus});
    if (added < lowest) begin
      added = lowest;
    end
    if (added > limit) begin
      added = limit;
    end
    total = $signed({4'd0, value}) + added;
    if (total >= limit) begin
      rate_update = {1'b1, 37'(total - limit)};
    end else begin
      rate_update = {1'b0, 37'(total)};
    end
  endfunction

  step_from_msa : assert property (@(posedge out_clk) disable iff (out_flush)
    load |=> live_step == 35'(mvid) * 35'(factor) && live_modulus == 27'(nvid) * 27'd7);

  accumulator_every_cycle : assert property (@(posedge out_clk) disable iff (out_flush)
    running |=> {credit, 1'b0, acc} == $past(rate_update(acc, live_step, {live_modulus, 7'd0}, trim)));

endmodule
