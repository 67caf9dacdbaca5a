// MTP framer: slot count, lock, ACT swap and the payload-ID banks that steer each slot pair.
module mstrx_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // L2 ALIGNED LANES
  input  logic [63:0] lanes_data,
  input  logic [7:0]  lanes_control,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  lanes_error,     // headers are judged on the decoded symbols alone
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        lanes_aligned,

  // TABLE ACCESS
  input  logic        table_write,
  input  logic        table_stream,    // the access is of a stream ID, stream table_slot[1:0]
  input  logic [5:0]  table_slot,
  input  logic [5:0]  table_id,
  input  logic [5:0]  table_read_slot,
  input  logic        table_read_stream,
  input  logic        table_read_active,
  output logic [5:0]  table_read_id,
  output logic        table_done,

  // L3 SLOT PAIR
  output logic [63:0] slot_data,
  output logic [7:0]  slot_control,
  output logic [1:0]  slot_select_0,
  output logic [1:0]  slot_select_1,
  output logic [1:0]  slot_select_2,
  output logic [1:0]  slot_select_3,
  output logic        slot_restart_0,
  output logic        slot_restart_1,
  output logic        slot_restart_2,
  output logic        slot_restart_3,

  // STATUS
  output logic        locked,
  output logic        lock_lost_event,
  output logic        act_event
);

  localparam logic [7:0] SYMBOL_SR = 8'h1C;
  localparam logic [7:0] SYMBOL_ACT = 8'h7C;
  localparam logic [4:0] LAST_PAIR = 5'd31;

  logic [4:0]   count;              // pair at L2 while locked
  logic [1:0]   bad_headers;
  logic         act_due;
  logic         sel;                // active bank
  logic [11:0]  fetch;              // IDs of the pair at L2, slot 2p+1 in [11:6]
  logic [5:0]   fetch_stream [4];   // stream IDs from the bank that the fetch read
  logic [3:0]   fetch_restart;
  logic [5:0]   bank_stream [2][4];
  logic [5:0]   active_stream [4];
  logic [5:0]   pending_stream [4];
  logic [1:0]   select_next [4];
  logic [383:0] bank_entries [2];
  logic [383:0] active_entries;
  logic [383:0] pending_entries;
  logic [3:0]   lane_sr;
  logic [3:0]   lane_act;
  logic [3:0]   lane_empty;
  logic         header_sr;
  logic         header_act;
  logic         header_valid;
  logic         lock_start;
  logic         framing;
  logic [4:0]   pair_index;
  logic [4:0]   read_index;
  logic         at_header;
  logic         lose_lock;
  logic         act_detect;
  logic         flip;
  logic         perform;

  // HEADER DECODE
  // Slot 0 sits in the earlier position, lane l in byte l
  for (genvar lane = 0; lane < 4; lane++) begin : g_header_lane
    assign lane_sr[lane] = lanes_control[lane] && (lanes_data[8 * lane +: 8] == SYMBOL_SR);
    assign lane_act[lane] = lanes_control[lane] && (lanes_data[8 * lane +: 8] == SYMBOL_ACT);
    assign lane_empty[lane] = !lanes_control[lane] && (lanes_data[8 * lane +: 8] == 8'h00);
  end

  assign header_sr = &lane_sr;
  assign header_act = &lane_act;
  assign header_valid = header_sr || header_act || (&lane_empty);

  // SLOT COUNT AND LOCK
  assign lock_start = !locked && lanes_aligned && header_sr;
  assign framing = locked || lock_start;
  assign pair_index = lock_start ? 5'd0 : count;
  assign at_header = framing && (pair_index == 5'd0);
  assign lose_lock = locked && (!lanes_aligned || (at_header && !header_valid && (bad_headers == 2'd3)));

  // While unlocked the read stays on pair 0, so the fetch register is already right when SR arrives
  always_comb begin
    if (lock_start) begin
      read_index = 5'd1;
    end else if (locked) begin
      read_index = count + 5'd1;
    end else begin
      read_index = 5'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      count <= '0;
      bad_headers <= '0;
      lock_lost_event <= 1'b0;
    end else begin
      lock_lost_event <= lose_lock;
      if (lose_lock) begin
        locked <= 1'b0;
        bad_headers <= '0;
      end else if (lock_start) begin
        locked <= 1'b1;
        bad_headers <= '0;
      end else if (at_header) begin
        bad_headers <= header_valid ? 2'd0 : bad_headers + 2'd1;
      end
      if (framing) begin
        count <= read_index;
      end
    end
  end

  // ACT AND SWAP
  // The select flips at the edge that loads the fetch for slots 62 and 63,
  // so the read for slots 0 and 1 of the next MTP is the first from the new bank.
  // A swap still owed when lock is lost is made at once, to release a held write.
  assign act_detect = at_header && header_act && !lose_lock;
  assign flip = act_due && (lose_lock || (locked && (read_index == LAST_PAIR)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_due <= 1'b0;
      sel <= 1'b0;
      act_event <= 1'b0;
    end else begin
      act_due <= (act_due || act_detect) && !flip;
      sel <= sel ^ flip;
      act_event <= flip;
    end
  end

  // PENDING-BANK WRITE
  // A write held from ACT detection to the flip lands in the bank that is pending after it.
  // table_done is still high in the cycle before the request drops, so it blocks a second write.
  assign perform = table_write && !table_done && !act_due && !act_detect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_done <= 1'b0;
    end else begin
      table_done <= perform;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mstrx_slot_table u_table (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (perform && !table_stream && (sel != 1'(bank))),
      .write_slot   (table_slot),
      .write_id     (table_id),
      .entries      (bank_entries[bank])
    );
  end

  assign active_entries = sel ? bank_entries[1] : bank_entries[0];
  assign pending_entries = sel ? bank_entries[0] : bank_entries[1];

  // STREAM ID BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_stream_bank
    for (genvar stream = 0; stream < 4; stream++) begin : g_stream
      logic       id_clk;
      logic [5:0] id;

      mstrx_clock_gate u_gate (
        .clk       (clk),
        .enable    (perform && table_stream && (sel != 1'(bank)) && (table_slot[1:0] == 2'(stream))),
        .scan_en   (scan_en),
        .gated_clk (id_clk)
      );

      always_ff @(posedge id_clk or negedge rst_n) begin
        if (!rst_n) begin
          id <= '0;
        end else begin
          id <= table_id;
        end
      end

      assign bank_stream[bank][stream] = id;
    end
  end

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream_select
    assign active_stream[stream] = sel ? bank_stream[1][stream] : bank_stream[0][stream];
    assign pending_stream[stream] = sel ? bank_stream[0][stream] : bank_stream[1][stream];
  end

  // FETCH
  // The stream IDs are taken with the slot entries, so the pair's compare uses one bank throughout.
  // In the cycle after a flip the fetch is of slots 0 and 1, and a stream whose ID differs from the
  // one fetched before is restarted with that pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '0;
      fetch_stream <= '{default: '0};
      fetch_restart <= '0;
    end else begin
      fetch <= active_entries[12 * read_index +: 12];
      fetch_stream <= active_stream;
      for (int stream = 0; stream < 4; stream++) begin
        fetch_restart[stream] <= act_event && (active_stream[stream] != fetch_stream[stream]);
      end
    end
  end

  // STREAM SELECT AND L3 REGISTERS
  for (genvar stream = 0; stream < 4; stream++) begin : g_select
    for (genvar position = 0; position < 2; position++) begin : g_position
      assign select_next[stream][position] = framing && !lose_lock
        && !(at_header && (position == 0))
        && (fetch_stream[stream] != 6'd0)
        && (fetch[6 * position +: 6] == fetch_stream[stream]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data <= '0;
      slot_control <= '0;
      slot_select_0 <= '0;
      slot_select_1 <= '0;
      slot_select_2 <= '0;
      slot_select_3 <= '0;
      slot_restart_0 <= 1'b0;
      slot_restart_1 <= 1'b0;
      slot_restart_2 <= 1'b0;
      slot_restart_3 <= 1'b0;
    end else begin
      slot_data <= lanes_data;
      slot_control <= lanes_control;
      slot_select_0 <= select_next[0];
      slot_select_1 <= select_next[1];
      slot_select_2 <= select_next[2];
      slot_select_3 <= select_next[3];
      slot_restart_0 <= fetch_restart[0];
      slot_restart_1 <= fetch_restart[1];
      slot_restart_2 <= fetch_restart[2];
      slot_restart_3 <= fetch_restart[3];
    end
  end

  // TABLE READ PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_id <= '0;
    end else if (table_read_stream) begin
      table_read_id <= table_read_active ? active_stream[table_read_slot[1:0]] : pending_stream[table_read_slot[1:0]];
    end else begin
      table_read_id <= table_read_active ? active_entries[6 * table_read_slot +: 6] : pending_entries[6 * table_read_slot +: 6];
    end
  end

endmodule
