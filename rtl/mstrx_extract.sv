// Stream extractor: classifies one stream's slot bytes, captures its MSA and compacts its pixel bytes.
module mstrx_extract (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          out_in_reset,

  // L3 slot pair from the framer
  input  logic [63:0]   slot_data,
  input  logic [7:0]    slot_control,
  input  logic [1:0]    slot_select,
  input  logic          slot_restart,     // the stream's ID changed at the boundary before this pair

  // L5 pixel bytes to the packer
  output logic [119:0]  append_data,      // bytes that extend the open line, placed after its residue
  output logic          append_valid,
  output logic          append_continues, // the bytes extend the line open at the start of the cycle
  output logic          append_new_word,  // the bytes begin a word
  output logic          append_first,     // that word is the first of its line
  output logic          append_sof,
  output logic          append_full,      // the low word reaches eight bytes
  output logic          append_spill,     // bytes reach into a second word
  output logic          append_end,       // the line of these bytes ends in the cycle
  output logic          append_low,       // bytes land in the first half of the word at the residue
  output logic          append_high,      // bytes land in the second half of that word
  output logic          spill_high,       // bytes land in the second half of the spilled word
  output logic [55:0]   start_data,       // bytes of a second line that starts in the cycle
  output logic          start_valid,
  output logic          start_sof,
  output logic          start_end,
  output logic          start_high,
  output logic          open_end,         // the line open at the start of the cycle ends in it
  output logic [1:0]    lost_lines,       // lines between the two above, dropped

  // Held MSA
  output logic [23:0]   msa_mvid,
  output logic [23:0]   msa_nvid,
  output logic [15:0]   msa_htotal,
  output logic [15:0]   msa_vtotal,
  output logic [15:0]   msa_hstart,
  output logic [15:0]   msa_vstart,
  output logic [15:0]   msa_hsync,
  output logic [15:0]   msa_vsync,
  output logic [15:0]   msa_hwidth,
  output logic [15:0]   msa_vheight,
  output logic [7:0]    msa_misc0,
  output logic [7:0]    msa_misc1,
  output logic          msa_toggle,
  output logic          msa_error_event,
  output logic          msa_held          // an MSA has been taken since reset
);

  localparam logic [7:0] SYMBOL_BS = 8'hBC;
  localparam logic [7:0] SYMBOL_BE = 8'hFB;
  localparam logic [7:0] SYMBOL_SS = 8'h5C;
  localparam logic [7:0] SYMBOL_SE = 8'hFD;
  localparam int MSA_BYTES = 24;

  // Running counts of set flags before each position, built as a small adder tree
  function automatic logic [8:0][3:0] prefix_count(input logic [7:0] flags);
    logic [3:0] pair01;
    logic [3:0] pair23;
    logic [3:0] pair45;
    logic [3:0] quad03;
    logic [3:0] quad47;
    pair01 = 4'(flags[0]) + 4'(flags[1]);
    pair23 = 4'(flags[2]) + 4'(flags[3]);
    pair45 = 4'(flags[4]) + 4'(flags[5]);
    quad03 = pair01 + pair23;
    quad47 = pair45 + 4'(flags[6]) + 4'(flags[7]);
    prefix_count[0] = 4'd0;
    prefix_count[1] = 4'(flags[0]);
    prefix_count[2] = pair01;
    prefix_count[3] = pair01 + 4'(flags[2]);
    prefix_count[4] = quad03;
    prefix_count[5] = quad03 + 4'(flags[4]);
    prefix_count[6] = quad03 + pair45;
    prefix_count[7] = quad03 + pair45 + 4'(flags[6]);
    prefix_count[8] = quad03 + quad47;
  endfunction

  // Kept bytes moved down over the gaps below them, in three steps of 1, 2 and 4 places. A byte's gap
  // never shrinks from one kept byte to the next, so no two bytes meet in a step.
  function automatic logic [7:0][7:0] compress(input logic [7:0] keep, input logic [63:0] bytes);
    logic [8:0][3:0] gap_count;
    logic [7:0][2:0] gap;
    logic [7:0]      kept;
    gap_count = prefix_count(~keep);
    for (int k = 0; k < 8; k++) begin
      compress[k] = keep[k] ? bytes[8*k +: 8] : 8'h00;
      gap[k] = gap_count[k][2:0];
      kept[k] = keep[k];
    end
    for (int step = 0; step < 3; step++) begin
      for (int k = 0; k < 8; k++) begin
        if (k + (1 << step) < 8 && kept[k + (1 << step)] && gap[k + (1 << step)][step]) begin
          compress[k] = compress[k + (1 << step)];
          gap[k] = gap[k + (1 << step)];
          kept[k] = 1'b1;
        end else if (gap[k][step]) begin
          compress[k] = 8'h00;
          kept[k] = 1'b0;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // L4 BYTE DECODE
  // ---------------------------------------------------------------------------

  logic [7:0] own;
  logic [7:0] blank_start;
  logic [7:0] blank_end;
  logic [7:0] secondary_start;
  logic [7:0] secondary_end;
  logic [7:0] line_event;
  logic [7:0] data_byte;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      own[k] = slot_select[k / 4];
      blank_start[k] = own[k] & slot_control[k] & (slot_data[8*k +: 8] == SYMBOL_BS);
      blank_end[k] = own[k] & slot_control[k] & (slot_data[8*k +: 8] == SYMBOL_BE);
      secondary_start[k] = own[k] & slot_control[k] & (slot_data[8*k +: 8] == SYMBOL_SS);
      secondary_end[k] = own[k] & slot_control[k] & (slot_data[8*k +: 8] == SYMBOL_SE);
      data_byte[k] = own[k] & ~slot_control[k];
    end
    line_event = blank_start | blank_end | secondary_start | secondary_end;
  end

  // ---------------------------------------------------------------------------
  // L4 STATE BEFORE EACH BYTE
  // ---------------------------------------------------------------------------

  // Carried from the previous cycle
  logic       in_line_q;
  logic       in_msa_q;
  logic [5:0] msa_count_q;   // data bytes since SS, read as 25 once past a full MSA
  logic       vbid_wait_q;   // BS seen, VB-ID not yet

  // A restart closes the line, the MSA and the VB-ID wait of the old payload before the pair's first byte
  logic       in_line_carried;
  logic       in_msa_carried;
  logic       vbid_wait_carried;

  assign in_line_carried = in_line_q && !slot_restart;
  assign in_msa_carried = in_msa_q && !slot_restart;
  assign vbid_wait_carried = vbid_wait_q && !slot_restart;

  logic [8:0][3:0] data_before;
  logic [8:0]      event_before;
  logic [8:0]      in_line_before;
  logic [8:0]      in_msa_before;
  logic [8:0]      vbid_wait_before;
  logic [8:0][5:0] msa_index;

  assign data_before = prefix_count(data_byte);

  // Index of a continued MSA for every count of data bytes, formed from the register alone. The count is
  // bounded here rather than before the register, where it would lengthen the pair's path.
  logic [5:0]      msa_count;
  logic [8:0][5:0] continued_index;
  logic [8:0]      continued_full;
  logic [8:0]      continued_open;

  assign msa_count = (msa_count_q > 6'(MSA_BYTES)) ? 6'(MSA_BYTES + 1) : msa_count_q;

  always_comb begin
    for (int count = 0; count <= 8; count++) begin
      continued_index[count] = msa_count + 6'(count);
      continued_full[count] = continued_index[count] == 6'(MSA_BYTES);
      continued_open[count] = continued_index[count] < 6'(MSA_BYTES);
    end
  end

  // Every event sets the mode outright, so the state before byte k follows from the last event before it
  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      logic       found;
      logic       line_mode;
      logic       msa_mode;
      logic       wait_mode;
      logic [3:0] since_base;
      logic [3:0] since;
      found = 1'b0;
      line_mode = in_line_carried;
      msa_mode = in_msa_carried;
      wait_mode = vbid_wait_carried;
      since_base = 4'd0;
      for (int j = k - 1; j >= 0; j--) begin
        if (!found && line_event[j]) begin
          found = 1'b1;
          line_mode = blank_end[j];
          msa_mode = secondary_start[j];
          wait_mode = blank_start[j];
          since_base = data_before[j];
        end
      end
      since = data_before[k] - since_base;
      event_before[k] = found;
      in_line_before[k] = line_mode;
      in_msa_before[k] = msa_mode;
      msa_index[k] = found ? 6'(since) : continued_index[data_before[k]];
      vbid_wait_before[k] = wait_mode & (since == 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // L4 CLASSIFY
  // ---------------------------------------------------------------------------

  logic [7:0] pixel;
  logic [7:0] msa_byte;
  logic [7:0] vbid_frame;
  logic [7:0] msa_accept;
  logic [7:0] msa_discard;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pixel[k] = data_byte[k] & in_line_before[k];
      msa_byte[k] = data_byte[k] & in_msa_before[k];
      vbid_frame[k] = data_byte[k] & vbid_wait_before[k] & slot_data[8*k];
      msa_accept[k] = secondary_end[k] & in_msa_carried & !event_before[k] & continued_full[data_before[k]];
      msa_discard[k] = in_msa_before[k] & (secondary_start[k] | secondary_end[k] | blank_start[k] | blank_end[k]) & !msa_accept[k];
    end
  end

  // ---------------------------------------------------------------------------
  // L4 LINE SEGMENTS
  // ---------------------------------------------------------------------------

  // The first and the last run of pixel bytes between BEs go to the packer; runs between them are dropped
  logic [7:0] first_run;
  logic [7:0] last_run;
  logic       first_continues;
  logic       first_ends;
  logic       last_ends;
  logic [2:0] run_count;

  always_comb begin
    logic [7:0] pixel_seen;
    logic [7:0] pixel_ahead;
    logic [7:0] blank_end_seen;
    logic [7:0] after_first_run;
    logic [7:0] before_last_run;
    logic       first_seen;
    logic       last_seen;
    logic       run_open;

    for (int k = 0; k < 8; k++) begin
      pixel_seen[k] = |(pixel & ~(8'hFF << k));
      blank_end_seen[k] = |(blank_end & ~(8'hFF << k));
      pixel_ahead[k] = |(pixel >> k);
    end

    for (int k = 0; k < 8; k++) begin
      after_first_run[k] = 1'b0;
      before_last_run[k] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        after_first_run[k] |= blank_end[i] & pixel_seen[i];
      end
      for (int i = k + 1; i < 8; i++) begin
        before_last_run[k] |= blank_end[i] & pixel_ahead[i];
      end
    end

    first_run = pixel & ~after_first_run;
    last_run = pixel & after_first_run & ~before_last_run;
    first_continues = |(first_run & ~blank_end_seen);

    first_seen = 1'b0;
    last_seen = 1'b0;
    first_ends = 1'b0;
    last_ends = 1'b0;
    for (int k = 0; k < 8; k++) begin
      first_ends |= first_seen & line_event[k];
      last_ends |= last_seen & line_event[k];
      first_seen |= first_run[k];
      last_seen |= last_run[k];
    end

    run_count = 3'd0;
    run_open = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (blank_end[k]) begin
        run_open = 1'b0;
      end
      if (pixel[k] && !run_open) begin
        run_count = run_count + 3'd1;
        run_open = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // L4 CARRIED STATE
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line_q <= 1'b0;
      in_msa_q <= 1'b0;
      msa_count_q <= '0;
      vbid_wait_q <= 1'b0;
    end else begin
      in_line_q <= in_line_before[8];
      in_msa_q <= in_msa_before[8];
      msa_count_q <= msa_index[8];
      vbid_wait_q <= vbid_wait_before[8];
    end
  end

  // ---------------------------------------------------------------------------
  // L4 REGISTERS TO COMPACTION
  // ---------------------------------------------------------------------------

  logic [63:0] byte_data_q;
  logic [7:0]  first_run_q;
  logic [7:2]  last_run_q;      // a last run begins after a pixel byte and a BE
  logic [7:0]  blank_end_q;
  logic [7:0]  vbid_frame_q;
  logic        first_continues_q;
  logic        first_ends_q;
  logic        last_ends_q;
  logic        open_end_q;
  logic [1:0]  lost_lines_q;
  logic        restart_q;

  // Only bytes of the stream are read at L5, so each half of the pair is taken only when it belongs to it
  for (genvar half = 0; half < 2; half++) begin : g_byte_half
    logic half_clk;

    mstrx_clock_gate u_half_gate (
      .clk       (clk),
      .enable    (slot_select[half]),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    logic [31:0] data_q;

    always_ff @(posedge half_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= slot_data[32*half +: 32];
      end
    end

    assign byte_data_q[32*half +: 32] = data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_run_q <= '0;
      last_run_q <= '0;
      blank_end_q <= '0;
      vbid_frame_q <= '0;
      first_continues_q <= 1'b0;
      first_ends_q <= 1'b0;
      last_ends_q <= 1'b0;
      open_end_q <= 1'b0;
      lost_lines_q <= '0;
      restart_q <= 1'b0;
    end else begin
      first_run_q <= first_run;
      last_run_q <= last_run[7:2];
      blank_end_q <= blank_end;
      vbid_frame_q <= vbid_frame;
      first_continues_q <= first_continues;
      first_ends_q <= first_ends;
      last_ends_q <= last_ends;
      open_end_q <= in_line_q & (slot_restart | (|line_event));
      lost_lines_q <= (run_count > 3'd2) ? 2'(run_count - 3'd2) : 2'd0;
      restart_q <= slot_restart;
    end
  end

  // ---------------------------------------------------------------------------
  // L4 MSA PLACES
  // ---------------------------------------------------------------------------

  // MSA bytes are written into the shadow at L5 from the registered pair, and the MSA is taken there, so
  // the pair's bytes never reach the held values or the toggle in the cycle in which they arrive
  logic [7:0]      msa_take;
  logic [7:0]      msa_take_q;
  logic [7:0][4:0] msa_place_q;
  logic            msa_complete_q;  // an MSA of 24 bytes ended in the pair

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      msa_take[k] = msa_byte[k] && (event_before[k] || continued_open[data_before[k]]);
    end
  end

  logic place_clk;

  mstrx_clock_gate u_place_gate (
    .clk       (clk),
    .enable    (|msa_take),
    .scan_en   (scan_en),
    .gated_clk (place_clk)
  );

  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      msa_place_q <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        msa_place_q[k] <= msa_index[k][4:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msa_take_q <= '0;
      msa_complete_q <= 1'b0;
      msa_error_event <= 1'b0;
    end else begin
      msa_take_q <= msa_take;
      msa_complete_q <= |msa_accept;
      msa_error_event <= |msa_discard;
    end
  end

  // ---------------------------------------------------------------------------
  // L5 MSA TOGGLE
  // ---------------------------------------------------------------------------

  // Two whole MSAs can end three cycles apart, and the second is then not taken, so that the held values
  // stay still for four cycles after every flip. The resend flip also waits until no MSA can be accepted
  // within the next four cycles.
  logic       accept;
  logic       out_in_reset_q;
  logic       resend_pending_q;
  logic       resend_safe;
  logic       resend;
  logic       flip;
  logic [2:0] since_flip_q;    // saturates at 4

  // No MSA can be accepted within four cycles of a pair that leaves none partly received
  assign resend_safe = !in_msa_q || msa_count_q == 6'd0 || msa_count_q > 6'(MSA_BYTES);
  assign accept = msa_complete_q & since_flip_q[2];
  assign resend = (resend_pending_q || (out_in_reset_q && !out_in_reset)) && !accept && since_flip_q[2] && resend_safe;
  assign flip = accept || resend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_in_reset_q <= 1'b0;
      resend_pending_q <= 1'b0;
      since_flip_q <= 3'd4;
      msa_toggle <= 1'b0;
      msa_held <= 1'b0;
    end else begin
      out_in_reset_q <= out_in_reset;
      resend_pending_q <= (resend_pending_q || (out_in_reset_q && !out_in_reset)) && !flip;
      since_flip_q <= flip ? 3'd1 : (since_flip_q[2] ? since_flip_q : since_flip_q + 3'd1);
      msa_toggle <= msa_toggle ^ flip;
      msa_held <= msa_held || accept;
    end
  end

  // ---------------------------------------------------------------------------
  // L5 MSA CAPTURE
  // ---------------------------------------------------------------------------

  // The shadow is kept as three rows of eight lanes, place 8 x row + lane. The bytes of one MSA run have
  // consecutive places, so two bytes of a cycle share a lane only when an SS restarts the MSA inside the
  // cycle, and the later byte wins. The earlier MSA then ended in the cycle and is discarded, or it was
  // accepted with its bytes ending at place 23 while the new one starts at place 0. With SE and SS both
  // fit in eight bytes, so they never share a lane.
  logic [7:0][7:0]           lane_value;
  logic [7:0][1:0]           lane_row;
  logic [7:0]                lane_write;
  logic [MSA_BYTES-1:0]      shadow_write;
  logic [7:0]                shadow_q [MSA_BYTES];
  logic [MSA_BYTES-1:0][7:0] held_next;
  logic [MSA_BYTES-1:0][7:0] held_q;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] hit;
      logic [7:0] later_hit;
      for (int k = 0; k < 8; k++) begin
        hit[k] = msa_take_q[k] && msa_place_q[k][2:0] == 3'(lane);
      end
      for (int k = 0; k < 8; k++) begin
        later_hit[k] = |(hit >> (k + 1));
      end
      lane_value[lane] = '0;
      lane_row[lane] = '0;
      for (int k = 0; k < 8; k++) begin
        lane_value[lane] |= {8{hit[k] && !later_hit[k]}} & byte_data_q[8*k +: 8];
        lane_row[lane] |= {2{hit[k] && !later_hit[k]}} & msa_place_q[k][4:3];
      end
      lane_write[lane] = |hit;
    end
  end

  always_comb begin
    for (int place = 0; place < MSA_BYTES; place++) begin
      shadow_write[place] = lane_write[place % 8] && lane_row[place % 8] == 2'(place / 8);
    end
  end

  // An MSA accepted in this cycle holds at most its last seven bytes here, in places 17 to 23, and an
  // MSA restarted after its SE cannot reach those places in the same cycle
  always_comb begin
    for (int place = 0; place < MSA_BYTES; place++) begin
      if (place >= MSA_BYTES - 7 && shadow_write[place]) begin
        held_next[place] = lane_value[place % 8];
      end else begin
        held_next[place] = shadow_q[place];
      end
    end
  end

  for (genvar place = 0; place < MSA_BYTES; place++) begin : g_shadow
    logic shadow_clk;

    mstrx_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (shadow_write[place]),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    logic [7:0] value_q;

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= lane_value[place % 8];
      end
    end

    assign shadow_q[place] = value_q;
  end

  logic held_clk;

  mstrx_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= held_next;
    end
  end

  assign msa_mvid = {held_q[0], held_q[1], held_q[2]};
  assign msa_htotal = {held_q[3], held_q[4]};
  assign msa_vtotal = {held_q[5], held_q[6]};
  assign msa_hstart = {held_q[7], held_q[8]};
  assign msa_vstart = {held_q[9], held_q[10]};
  assign msa_hsync = {held_q[11], held_q[12]};
  assign msa_vsync = {held_q[13], held_q[14]};
  assign msa_hwidth = {held_q[15], held_q[16]};
  assign msa_vheight = {held_q[17], held_q[18]};
  assign msa_nvid = {held_q[19], held_q[20], held_q[21]};
  assign msa_misc0 = held_q[22];
  assign msa_misc1 = held_q[23];

  // ---------------------------------------------------------------------------
  // L5 LINE STATE
  // ---------------------------------------------------------------------------

  logic [2:0] residue_q;       // bytes in the open line's partial word
  logic       line_words_q;    // the open line has begun a word
  logic       line_sof_q;      // the open line starts a frame
  logic       frame_pending_q; // a VB-ID has marked the next line as a frame start

  logic [7:0] sof_at;
  logic       line_sof_next;
  logic       frame_pending_next;

  // SOF of the line that each byte position belongs to. A VB-ID of the old payload is forgotten at a restart.
  always_comb begin
    logic line_sof;
    logic pending;
    line_sof = line_sof_q;
    pending = frame_pending_q && !restart_q;
    for (int k = 0; k < 8; k++) begin
      if (blank_end_q[k]) begin
        line_sof = pending;
        pending = 1'b0;
      end
      if (vbid_frame_q[k]) begin
        pending = 1'b1;
      end
      sof_at[k] = line_sof;
    end
    line_sof_next = line_sof;
    frame_pending_next = pending;
  end

  // ---------------------------------------------------------------------------
  // L5 COMPACTION
  // ---------------------------------------------------------------------------

  // The first run is placed straight after the residue, so the packer only has to OR it into the open word
  logic [8:0][3:0] first_rank;
  logic [8:0][3:0] last_rank;
  logic [2:0]      base;
  logic [3:0]      fill;
  logic [119:0]    append_next;
  logic [47:0]     start_next;

  assign first_rank = prefix_count(first_run_q);
  assign last_rank = prefix_count({last_run_q, 2'b00});
  assign base = first_continues_q ? residue_q : 3'd0;
  assign fill = 4'(base) + first_rank[8];

  logic [7:0][7:0] first_bytes;
  logic [7:0][7:0] last_bytes;

  assign first_bytes = compress(first_run_q, byte_data_q);
  assign last_bytes = compress({last_run_q, 2'b00}, byte_data_q);
  always_comb begin
    for (int slot = 0; slot < 15; slot++) begin
      append_next[8*slot +: 8] = '0;
      for (int shift = 0; shift < 8; shift++) begin
        if (slot - shift >= 0 && slot - shift < 8) begin
          append_next[8*slot +: 8] |= {8{base == 3'(shift)}} & first_bytes[slot - shift];
        end
      end
    end
  end
  assign start_next = last_bytes[5:0];

  // ---------------------------------------------------------------------------
  // L5 RUN FLAGS
  // ---------------------------------------------------------------------------

  logic       first_valid;
  logic       last_valid;
  logic       first_sof;
  logic       last_sof;
  logic [2:0] residue_next;
  logic       line_words_next;

  assign first_valid = |first_run_q;
  assign last_valid = |last_run_q;

  always_comb begin
    first_sof = 1'b0;
    last_sof = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      if (first_run_q[k]) begin
        first_sof = sof_at[k];
      end
    end
    for (int k = 7; k >= 2; k--) begin
      if (last_run_q[k]) begin
        last_sof = sof_at[k];
      end
    end
  end

  always_comb begin
    residue_next = 3'd0;
    line_words_next = 1'b0;
    if (in_line_q) begin
      if (last_valid && !last_ends_q) begin
        residue_next = last_rank[8][2:0];
        line_words_next = 1'b1;
      end else if (first_valid && !first_ends_q) begin
        residue_next = fill[2:0];
        line_words_next = 1'b1;
      end else if (|blank_end_q) begin
        residue_next = 3'd0;
        line_words_next = 1'b0;
      end else begin
        residue_next = residue_q;
        line_words_next = line_words_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue_q <= '0;
      line_words_q <= 1'b0;
      line_sof_q <= 1'b0;
      frame_pending_q <= 1'b0;
    end else begin
      residue_q <= residue_next;
      line_words_q <= line_words_next;
      line_sof_q <= line_sof_next;
      frame_pending_q <= frame_pending_next;
    end
  end

  // ---------------------------------------------------------------------------
  // L5 REGISTERS TO THE PACKER
  // ---------------------------------------------------------------------------

  // The packer reads the bytes only with their valid flag, and the spilled bytes only with append_spill
  logic        append_enable;
  logic        spill_enable;
  logic        append_clk;
  logic        spill_clk;
  logic        start_clk;
  logic [63:0] append_head_q;   // bytes for the word at the residue
  logic [55:0] append_tail_q;   // bytes spilled into the next word
  logic [47:0] start_data_q;    // a second line holds at most the six bytes after a pixel byte and its BE

  assign append_enable = first_valid;
  assign spill_enable = first_valid & fill[3] & (fill[2:0] != 3'd0);

  mstrx_clock_gate u_append_gate (
    .clk       (clk),
    .enable    (append_enable),
    .scan_en   (scan_en),
    .gated_clk (append_clk)
  );

  mstrx_clock_gate u_spill_gate (
    .clk       (clk),
    .enable    (spill_enable),
    .scan_en   (scan_en),
    .gated_clk (spill_clk)
  );

  mstrx_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (last_valid),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge append_clk or negedge rst_n) begin
    if (!rst_n) begin
      append_head_q <= '0;
    end else begin
      append_head_q <= append_next[63:0];
    end
  end

  always_ff @(posedge spill_clk or negedge rst_n) begin
    if (!rst_n) begin
      append_tail_q <= '0;
    end else begin
      append_tail_q <= append_next[119:64];
    end
  end

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_data_q <= '0;
    end else begin
      start_data_q <= start_next;
    end
  end

  assign append_data = {append_tail_q, append_head_q};
  assign start_data = {8'h00, start_data_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
      append_continues <= 1'b0;
      append_new_word <= 1'b0;
      append_first <= 1'b0;
      append_sof <= 1'b0;
      append_full <= 1'b0;
      append_spill <= 1'b0;
      append_end <= 1'b0;
      append_low <= 1'b0;
      append_high <= 1'b0;
      spill_high <= 1'b0;
      start_valid <= 1'b0;
      start_sof <= 1'b0;
      start_end <= 1'b0;
      start_high <= 1'b0;
      open_end <= 1'b0;
      lost_lines <= '0;
    end else begin
      append_valid <= first_valid;
      append_continues <= first_valid & first_continues_q;
      append_new_word <= first_valid & (base == 3'd0);
      append_first <= first_valid & (!first_continues_q | !line_words_q);
      append_sof <= first_valid & (!first_continues_q | !line_words_q) & first_sof;
      append_full <= first_valid & fill[3];
      append_spill <= first_valid & fill[3] & (fill[2:0] != 3'd0);
      append_end <= first_valid & first_ends_q;
      append_low <= first_valid & (base < 3'd4);
      append_high <= first_valid & (fill > 4'd4);
      spill_high <= first_valid & (fill > 4'd12);
      start_valid <= last_valid;
      start_sof <= last_valid & last_sof;
      start_end <= last_valid & last_ends_q;
      start_high <= last_valid & (last_rank[8] > 4'd4);
      open_end <= open_end_q;
      lost_lines <= lost_lines_q;
    end
  end

endmodule
