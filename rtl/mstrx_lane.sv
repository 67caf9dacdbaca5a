// Lane front end: deskew ring sampled at the pins, then decode and descramble at the lane's offset.
module mstrx_lane #(
  parameter int DESKEW_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:0] lane_sym,
  output logic [1:0]  sr_found,          // L1, per position
  input  logic        read_load,         // take the read offset from the SR entries
  input  logic        read_position,     // position of the latest lane's SR
  input  logic        read_loaded,       // the SR pair of a later-position load is read now
  output logic [1:0]  read_sr,           // L2 combinational
  output logic [1:0]  read_error,        // L2 combinational
  input  logic [1:0]  descrambler_reset, // L2 combinational, from the SR check across lanes
  output logic [15:0] pair_data,         // L2, later symbol in [15:8]
  output logic [1:0]  pair_control,      // L2
  output logic [1:0]  pair_error,        // L2
  output logic [1:0]  pair_sr,           // L2
  output logic [1:0]  code_error,        // L2
  output logic [1:0]  disparity_error    // L2
);

  // The newest entry is read one cycle after its write, and an odd delay
  // spans two entries, so two entries beyond the depth are needed.
  localparam int ENTRIES = DESKEW_DEPTH + 2;

  localparam logic [9:0] SR_NEGATIVE = 10'b0010111100; // K28.0, jhgfiedcba
  localparam logic [9:0] SR_POSITIVE = 10'b1101000011;

  if (DESKEW_DEPTH < 8 || DESKEW_DEPTH > 32) begin : g_depth_check
    $error("DESKEW_DEPTH must lie between 8 and 32");
  end

  // L1 SR DETECT
  // K28.0 in either column is SR, also when it arrives with a disparity error
  logic [1:0] sr_in;

  assign sr_in[0] = (lane_sym[9:0] == SR_NEGATIVE) || (lane_sym[9:0] == SR_POSITIVE);
  assign sr_in[1] = (lane_sym[19:10] == SR_NEGATIVE) || (lane_sym[19:10] == SR_POSITIVE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sr_found <= '0;
    end else begin
      sr_found <= sr_in;
    end
  end

  // L1 RING WRITE
  // Every entry holds the raw pin value, so the pins see only the entry
  // flops and the SR compare within their input budget.
  logic [ENTRIES-1:0] write_select;  // one-hot
  logic [ENTRIES-1:0] newest_select; // entry written at the last edge
  logic [ENTRIES-1:0] entry_clk;
  logic [19:0]        ring_group [ENTRIES];
  logic [ENTRIES-1:0] ring_valid;    // written since reset

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
    end else begin
      write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
    end
  end

  assign newest_select = {write_select[0], write_select[ENTRIES-1:1]};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_ring
    mstrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_select[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [19:0] stored_group;
    logic        stored_valid;

    always_ff @(posedge entry_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        stored_group <= '0;
        stored_valid <= 1'b0;
      end else begin
        stored_group <= lane_sym;
        stored_valid <= 1'b1;
      end
    end

    assign ring_group[entry] = stored_group;
    assign ring_valid[entry] = stored_valid;
  end

  // LAST SR ENTRY
  logic [ENTRIES-1:0] sr_select;   // one-hot entry of the last SR
  logic               sr_position; // its position in that entry
  logic               sr_clk;

  mstrx_clock_gate u_sr_gate (
    .clk       (clk),
    .enable    (|sr_found),
    .scan_en   (scan_en),
    .gated_clk (sr_clk)
  );

  always_ff @(posedge sr_clk or negedge rst_n) begin
    if (!rst_n) begin
      sr_select <= ENTRIES'(1);
      sr_position <= 1'b0;
    end else begin
      sr_select <= newest_select;
      sr_position <= sr_found[1];
    end
  end

  // READ OFFSET
  // The SR entry becomes the read entry, moved by one entry when this lane's
  // SR position differs from the latest lane's, so that all SRs leave together.
  // With the latest SR in the earlier position the load takes effect in the
  // cycle that decides it, because that SR is already in the newest entry.
  // With it in the later position the SR pair is one cycle away, and the load
  // waits for it, so that the first pair read at the new offsets starts with
  // SR on every lane.
  logic [ENTRIES-1:0] base_select;
  logic               base_position;
  logic [ENTRIES-1:0] load_select;
  logic               load_now;
  logic               load_next;
  logic [ENTRIES-1:0] read_select; // one-hot entry read in this cycle, unless loaded
  logic               read_odd;    // pair starts at the later symbol of the entry before
  logic [ENTRIES-1:0] read_entry;
  logic               read_entry_odd;
  logic [ENTRIES-1:0] next_select;

  assign base_select = (|sr_found) ? newest_select : sr_select;
  assign base_position = (|sr_found) ? sr_found[1] : sr_position;

  always_comb begin
    if (base_position && !read_position) begin
      load_select = {base_select[ENTRIES-2:0], base_select[ENTRIES-1]};
    end else if (!base_position && read_position) begin
      load_select = {base_select[0], base_select[ENTRIES-1:1]};
    end else begin
      load_select = base_select;
    end
  end

  assign load_now = read_load && !read_position;
  assign load_next = read_load && read_position;
  assign read_entry = load_now ? load_select : read_select;
  assign read_entry_odd = load_now ? base_position : read_odd;
  assign next_select = load_next ? load_select : read_entry;

  // Reset to no delay, reading the newest entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= ENTRIES'(1) << (ENTRIES - 1);
      read_odd <= 1'b0;
    end else begin
      read_select <= {next_select[ENTRIES-2:0], next_select[ENTRIES-1]};
      read_odd <= load_next ? base_position : read_entry_odd;
    end
  end

  // L2 DESKEW READ
  logic [19:0] current_group;
  logic        current_valid;
  logic [9:0]  previous_group; // later symbol of the entry before
  logic        previous_valid;

  always_comb begin
    current_group = '0;
    current_valid = 1'b0;
    previous_group = '0;
    previous_valid = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      current_group = current_group | (ring_group[entry] & {20{read_entry[entry]}});
      current_valid = current_valid | (ring_valid[entry] & read_entry[entry]);
      previous_group = previous_group | (ring_group[entry][19:10] & {10{read_entry[(entry + 1) % ENTRIES]}});
      previous_valid = previous_valid | (ring_valid[entry] & read_entry[(entry + 1) % ENTRIES]);
    end
  end

  logic [9:0] early_group;
  logic [9:0] late_group;
  logic       early_sr;
  logic       late_sr;
  logic       early_valid;

  assign early_group = read_entry_odd ? previous_group : current_group[9:0];
  assign late_group = read_entry_odd ? current_group[9:0] : current_group[19:10];
  assign early_valid = read_entry_odd ? previous_valid : current_valid;

  // SR is compared again on the read side, which costs less than storing the
  // L1 flags in every entry and stays shorter than the decode beside it
  assign early_sr = (early_group == SR_NEGATIVE) || (early_group == SR_POSITIVE);
  assign late_sr = (late_group == SR_NEGATIVE) || (late_group == SR_POSITIVE);

  // L2 DECODE
  // The symbol order jumps where new offsets are loaded, so the running
  // disparity restarts there from the column of the SR that leads the pair.
  logic       disparity;
  logic       disparity_early;
  logic       disparity_middle;
  logic       disparity_next;
  logic [7:0] early_byte;
  logic [7:0] late_byte;
  logic       early_control;
  logic       late_control;
  logic [1:0] decode_code_error;
  logic [1:0] decode_disparity_error;
  logic [1:0] symbol_valid;
  logic [1:0] code_error_next;
  logic [1:0] disparity_error_next;

  assign disparity_early = ((load_now || read_loaded) && early_sr) ? early_group[0] : disparity;

  mstrx_dec8b10b u_decode_early (
    .code_group      (early_group),
    .disparity_in    (disparity_early),
    .data            (early_byte),
    .control         (early_control),
    .code_error      (decode_code_error[0]),
    .disparity_error (decode_disparity_error[0]),
    .disparity_out   (disparity_middle)
  );

  mstrx_dec8b10b u_decode_late (
    .code_group      (late_group),
    .disparity_in    (disparity_middle),
    .data            (late_byte),
    .control         (late_control),
    .code_error      (decode_code_error[1]),
    .disparity_error (decode_disparity_error[1]),
    .disparity_out   (disparity_next)
  );

  // Entries not yet written after reset hold zeros, which must not count as errors
  assign symbol_valid = {current_valid, early_valid};
  assign code_error_next = decode_code_error & symbol_valid;
  assign disparity_error_next = decode_disparity_error & symbol_valid;

  assign read_sr = {late_sr, early_sr};
  assign read_error = code_error_next | disparity_error_next;

  // Running disparity starts negative and stays there until written entries are read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= 1'b0;
    end else begin
      disparity <= disparity_next && current_valid;
    end
  end

  // L2 DESCRAMBLE
  logic [7:0] early_clear;
  logic [7:0] late_clear;

  mstrx_descrambler u_descrambler (
    .clk           (clk),
    .rst_n         (rst_n),
    .early_data    (early_byte),
    .early_control (early_control),
    .early_reset   (early_sr || descrambler_reset[0]),
    .late_data     (late_byte),
    .late_control  (late_control),
    .late_reset    (late_sr || descrambler_reset[1]),
    .early_clear   (early_clear),
    .late_clear    (late_clear)
  );

  // L2 OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_data <= '0;
      pair_control <= '0;
      pair_error <= '0;
      pair_sr <= '0;
      code_error <= '0;
      disparity_error <= '0;
    end else begin
      pair_data <= {late_clear, early_clear};
      pair_control <= {late_control, early_control};
      pair_error <= read_error;
      pair_sr <= read_sr;
      code_error <= code_error_next;
      disparity_error <= disparity_error_next;
    end
  end

endmodule
