// Lane alignment: finds the SR offsets, checks later SRs and presents the aligned lanes.
module mstrx_align #(
  parameter int DESKEW_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lock_lost_event,
  // lanes in position order, bit or byte 4p + l for lane l at position p
  input  logic [7:0]  lane_sr_found,        // L1
  input  logic [7:0]  lane_code_error,      // L2
  input  logic [7:0]  lane_disparity_error, // L2
  input  logic [63:0] lane_data,            // L2
  input  logic [7:0]  lane_control,         // L2
  input  logic [7:0]  lane_error,           // L2
  input  logic [7:0]  lane_sr,              // L2
  input  logic [7:0]  lane_read_sr,         // L2 combinational
  input  logic [7:0]  lane_read_error,      // L2 combinational
  output logic        read_load,
  output logic        read_position,
  output logic        read_loaded,
  output logic [1:0]  descrambler_reset,
  // aligned lanes
  output logic [63:0] lanes_data,
  output logic [7:0]  lanes_control,
  output logic [7:0]  lanes_error,
  output logic        lanes_aligned,
  output logic [7:0]  code_error_event,
  output logic [7:0]  disparity_error_event,
  output logic        align_lost_event,
  output logic [5:0]  deskew_l0,
  output logic [5:0]  deskew_l1,
  output logic [5:0]  deskew_l2,
  output logic [5:0]  deskew_l3
);

  localparam int AGE_WIDTH = $clog2(DESKEW_DEPTH + 2);
  localparam int DELAY_WIDTH = $clog2(2 * DESKEW_DEPTH + 2);

  logic aligned;

  // ALIGNED LANES
  // These outputs are wires because the lanes hold the L2 registers.
  logic [7:0] sr_at;

  assign lanes_data = lane_data;
  assign lanes_control = lane_control;
  assign lanes_error = lane_error;
  assign code_error_event = lane_code_error;
  assign disparity_error_event = lane_disparity_error;
  assign sr_at = lane_sr;

  // DESCRAMBLER RESET
  // While aligned, SR on some lane and SR or an error on every other lane
  // resets every lane, so that a lane whose SR was hit by an error still
  // descrambles the data after it.
  always_comb begin
    for (int position = 0; position < 2; position++) begin
      descrambler_reset[position] = aligned && (|lane_read_sr[4 * position +: 4]) && (&(lane_read_sr[4 * position +: 4] | lane_read_error[4 * position +: 4]));
    end
  end

  // SR WINDOW
  // An SR is held for DESKEW_DEPTH cycles after the one that carried it, and
  // in the last of them only if the skew stays within 2 x DESKEW_DEPTH symbols.
  // The age test is registered a cycle ahead, because the acquire selects the
  // read entry of every lane in the same cycle.
  logic [3:0]                held;
  logic [3:0]                held_position;
  logic [3:0][AGE_WIDTH-1:0] held_age;   // cycles since the held SR
  logic [3:0]                held_young; // a further cycle stays short of the depth
  logic [3:0]                sr_now;
  logic [3:0]                now_position;
  logic [3:0]                candidate_position;
  logic [3:0][AGE_WIDTH-1:0] candidate_age;
  logic [3:0]                in_window;
  logic                      acquire;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sr_now[lane] = lane_sr_found[lane] || lane_sr_found[4 + lane];
      now_position[lane] = lane_sr_found[4 + lane];
      candidate_position[lane] = sr_now[lane] ? now_position[lane] : held_position[lane];
      candidate_age[lane] = sr_now[lane] ? '0 : held_age[lane] + 1'b1;
    end
  end

  assign read_position = |(sr_now & now_position);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      in_window[lane] = sr_now[lane] || (held[lane] && (held_young[lane] || held_position[lane] || !read_position));
    end
  end

  // An acquire on a later-position SR takes effect one cycle later, with the SR pair
  logic acquire_later;

  assign acquire = !aligned && !acquire_later && (|sr_now) && (&in_window);
  assign read_load = acquire;
  assign read_loaded = acquire_later;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      held_position <= '0;
      held_age <= '0;
      held_young <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        held[lane] <= !aligned && !acquire && (sr_now[lane] || (held[lane] && held_young[lane]));
        held_position[lane] <= candidate_position[lane];
        held_age[lane] <= candidate_age[lane];
        held_young[lane] <= candidate_age[lane] < AGE_WIDTH'(DESKEW_DEPTH - 1);
      end
    end
  end

  // DELAYS
  // A lane's delay is twice its SR age plus twice the latest SR position, less
  // its own SR position, and reaches 2 x DESKEW_DEPTH + 1. The register field
  // has six bits, and the value saturates at 63 when the depth is 32.
  logic [3:0][DELAY_WIDTH:0] full_delay;
  logic [3:0][5:0]           delay;
  logic [3:0][5:0]           deskew;
  logic                      deskew_clk;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      full_delay[lane] = (DELAY_WIDTH + 1)'(2 * candidate_age[lane]) + (DELAY_WIDTH + 1)'(2 * read_position) - (DELAY_WIDTH + 1)'(candidate_position[lane]);
      delay[lane] = (full_delay[lane] > 63) ? 6'd63 : full_delay[lane][5:0];
    end
  end

  mstrx_clock_gate u_deskew_gate (
    .clk       (clk),
    .enable    (acquire),
    .scan_en   (scan_en),
    .gated_clk (deskew_clk)
  );

  always_ff @(posedge deskew_clk or negedge rst_n) begin
    if (!rst_n) begin
      deskew <= '0;
    end else begin
      deskew <= delay;
    end
  end

  assign deskew_l0 = deskew[0];
  assign deskew_l1 = deskew[1];
  assign deskew_l2 = deskew[2];
  assign deskew_l3 = deskew[3];

  // SR CHECK
  // Each position with SR on some lane is one check, the earlier position
  // first. It is a hit when all four lanes have SR, unknown when every lane
  // without SR had an error there, and otherwise a miss.
  logic [1:0] position_hit;
  logic [1:0] position_miss;
  logic       miss_pending;   // a miss with no hit since
  logic       pending_middle; // the same, between the two positions
  logic       pending_after;
  logic       second_miss;
  logic       clear;

  always_comb begin
    for (int position = 0; position < 2; position++) begin
      position_hit[position] = aligned && (&sr_at[4 * position +: 4]);
      position_miss[position] = aligned && (|sr_at[4 * position +: 4]) && !(&(sr_at[4 * position +: 4] | lanes_error[4 * position +: 4]));
    end
  end

  assign pending_middle = position_miss[0] || (miss_pending && !position_hit[0]);
  assign pending_after = position_miss[1] || (pending_middle && !position_hit[1]);
  assign second_miss = (position_miss[0] && miss_pending) || (position_miss[1] && pending_middle);
  assign clear = aligned && (second_miss || lock_lost_event);

  // ALIGNMENT STATE
  // The alignment flag rises with the first pair read at the new offsets.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      acquire_later <= 1'b0;
      miss_pending <= 1'b0;
      align_lost_event <= 1'b0;
    end else begin
      aligned <= (acquire && !read_position) || acquire_later || (aligned && !clear);
      acquire_later <= acquire && read_position;
      miss_pending <= !acquire && !clear && pending_after;
      align_lost_event <= clear;
    end
  end

  assign lanes_aligned = aligned;

endmodule
