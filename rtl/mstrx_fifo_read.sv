// Output-domain half of a stream FIFO: SRAM prefetch, marks, stream registers and fill.
module mstrx_fifo_read (
  input  logic         out_clk,
  input  logic         out_reset_n,
  input  logic         out_flush,
  input  logic         scan_en,
  input  logic [8:0]   write_pointer,         // synchronized, binary
  input  logic [4:0]   mark_write_pointer,    // synchronized, binary
  input  logic [175:0] mark_entries,
  output logic         read_enable,
  output logic [7:0]   read_address,
  input  logic [63:0]  read_data,
  output logic [8:0]   leave_gray,
  output logic [4:0]   mark_read_gray,
  input  logic         credit,
  input  logic [8:0]   start_level,
  input  logic         link_discarding,       // link domain level
  output logic [63:0]  str_data,
  output logic         str_valid,
  output logic         str_sof,
  output logic         str_eol,
  output logic [8:0]   fill,
  output logic         started,
  output logic         between_lines,
  output logic         underrun_event
);

  logic [8:0]  read_pointer;   // words whose SRAM read has been issued
  logic [8:0]  leave_pointer;  // words that have left on the stream port
  logic [7:0]  leave_low;
  logic [8:0]  read_next;
  logic [8:0]  leave_next;
  logic [4:0]  mark_read;      // next queue entry to take into the head register
  logic [3:0]  mark_read_low;
  logic [4:0]  mark_next;
  logic        head_load;
  logic [3:0]  entry_select;   // mark read pointer when the head register loads, else the search pointer
  logic [10:0] selected_entry;
  logic        head_clk;
  logic        head_valid;
  logic [10:0] head_entry;     // word address, SOF, EOL, no second half
  logic        head_hit;
  logic        pending_sof;
  logic        pending_eol;
  logic        pending_swap;
  logic        pending_short;
  logic        line_swap;      // the line being read has its first halves in the high memory
  logic [2:0]  reserve_slot;   // one-hot
  logic [2:0]  head_slot;      // one-hot
  logic [1:0]  reserved;
  logic [2:0]  slot_full;
  logic [2:0]  capture;
  logic [63:0] slot_data [3];
  logic [2:0]  slot_sof;
  logic [2:0]  slot_eol;
  logic [2:0]  slot_swap;
  logic [2:0]  slot_short;
  logic [63:0] head_data;
  logic        head_ready;
  logic        pop;
  logic        holding;        // a line has ended and the next one waits to start
  logic        eol_pop;
  logic        eol_prefetched;
  logic [4:0]  search;         // oldest queue entry that may hold an EOL mark
  logic        search_shown;
  logic        search_seen;
  logic        search_step;
  logic        head_eol;
  logic        eol_marked;
  logic [7:0]  eol_address;    // word of the oldest EOL mark
  logic [8:0]  eol_offset;
  logic        eol_published;
  logic        line_ready;
  logic        discarding;
  logic        discard_idle;   // the link side discards and nothing is readable
  logic        discard_ready;  // the link side discards and a word is readable

  // READ ISSUE
  // Three slots cover the two cycles from read to capture and the cycle in which a slot is freed,
  // so a word can leave in every cycle without the issue depending on this cycle's credit.
  assign read_enable = !out_flush && read_pointer != write_pointer && reserved != 2'd3;
  assign read_address = read_pointer[7:0];
  assign read_next = read_pointer + 9'(read_enable);

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      read_pointer <= '0;
    end else if (out_flush) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_next;
    end
  end

  // MARKS
  // The oldest mark waits in a head register and goes with the word whose address it carries.
  // It is taken from the queue as soon as the synchronized pointer shows it, a cycle before its word.
  assign head_hit = head_valid && head_entry[10:3] == read_pointer[7:0];
  assign head_load = mark_read != mark_write_pointer && (!head_valid || (read_enable && head_hit));
  assign mark_next = mark_read + 5'(head_load);

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      mark_read_low <= '0;
      mark_read_gray <= '0;
      head_valid <= 1'b0;
    end else if (out_flush) begin
      mark_read_low <= '0;
      mark_read_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      mark_read_low <= mark_next[3:0];
      mark_read_gray <= mark_next ^ (mark_next >> 1);
      head_valid <= head_load || (head_valid && !(read_enable && head_hit));
    end
  end

  // The top bits of a binary count and its Gray code are equal
  assign mark_read = {mark_read_gray[4], mark_read_low};

  mstrx_clock_gate u_head_gate (
    .clk       (out_clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // The entry mux also serves the EOL search below, in every cycle in which the head register does not load
  assign entry_select = head_load ? mark_read[3:0] : search[3:0];
  assign selected_entry = mark_entries[11*entry_select +: 11];

  always_ff @(posedge head_clk) begin
    head_entry <= selected_entry;
  end

  // Halves alternate between the memories, so a line starts in the other memory exactly when the
  // line before ended with a word that has no second half
  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      line_swap <= 1'b0;
    end else if (out_flush) begin
      line_swap <= 1'b0;
    end else if (read_enable && head_hit && head_entry[0]) begin
      line_swap <= !line_swap;
    end
  end

  // Marks wait a cycle so that they enter a slot together with its data
  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      pending_sof <= 1'b0;
      pending_eol <= 1'b0;
      pending_swap <= 1'b0;
      pending_short <= 1'b0;
    end else begin
      pending_sof <= head_hit && head_entry[2];
      pending_eol <= head_hit && head_entry[1];
      pending_swap <= line_swap;
      pending_short <= head_hit && head_entry[0];
    end
  end

  // PREFETCH SLOTS
  assign head_ready = |(slot_full & head_slot);
  assign pop = credit && head_ready && !holding;

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      reserve_slot <= 3'b001;
      head_slot <= 3'b001;
      reserved <= '0;
      slot_full <= '0;
      capture <= '0;
    end else if (out_flush) begin
      reserve_slot <= 3'b001;
      head_slot <= 3'b001;
      reserved <= '0;
      slot_full <= '0;
      capture <= '0;
    end else begin
      if (read_enable) begin
        reserve_slot <= {reserve_slot[1:0], reserve_slot[2]};
      end
      if (pop) begin
        head_slot <= {head_slot[1:0], head_slot[2]};
      end
      reserved <= reserved + 2'(read_enable) - 2'(pop);
      slot_full <= (slot_full | capture) & ~(head_slot & {3{pop}});
      capture <= reserve_slot & {3{read_enable}};
    end
  end

  // The capture flops take the SRAM outputs with no logic in front, through one clock gate per slot
  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic        slot_clk;
    logic [63:0] data;
    logic        sof;
    logic        eol;
    logic        swap;
    logic        short_word;

    mstrx_clock_gate u_gate (
      .clk       (out_clk),
      .enable    (capture[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= read_data;
      sof <= pending_sof;
      eol <= pending_eol;
      swap <= pending_swap;
      short_word <= pending_short;
    end

    assign slot_data[s] = data;
    assign slot_sof[s] = sof;
    assign slot_eol[s] = eol;
    assign slot_swap[s] = swap;
    assign slot_short[s] = short_word;
  end

  assign head_data = ({64{head_slot[0]}} & slot_data[0]) | ({64{head_slot[1]}} & slot_data[1]) | ({64{head_slot[2]}} & slot_data[2]);

  // Halves in byte order; a last word without a second half leaves with bytes 4 to 7 at 0
  logic        head_swap;
  logic        head_short;
  logic [63:0] head_word;

  assign head_swap = |(slot_swap & head_slot);
  assign head_short = |(slot_short & head_slot);
  assign head_word[31:0] = head_swap ? head_data[63:32] : head_data[31:0];
  assign head_word[63:32] = head_short ? 32'd0 : (head_swap ? head_data[31:0] : head_data[63:32]);

  // STREAM REGISTERS
  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      str_valid <= 1'b0;
      str_sof <= 1'b0;
      str_eol <= 1'b0;
    end else begin
      str_valid <= pop;
      str_sof <= pop && |(slot_sof & head_slot);
      str_eol <= pop && |(slot_eol & head_slot);
    end
  end

  // The data is 0 whenever the valid flag is low, so it is clocked only to take a word or to clear one
  logic str_data_clk;

  mstrx_clock_gate u_str_data_gate (
    .clk       (out_clk),
    .enable    (pop || str_valid),
    .scan_en   (scan_en),
    .gated_clk (str_data_clk)
  );

  always_ff @(posedge str_data_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      str_data <= '0;
    end else begin
      str_data <= pop ? head_word : 64'd0;
    end
  end

  // LINE STATE AND UNDERRUN
  // A line cut short for want of space has no EOL, so an empty FIFO while the link side discards
  // also counts as between lines.
  mstrx_sync u_discarding_sync (
    .clk      (out_clk),
    .rst_n    (out_reset_n),
    .async_in (link_discarding),
    .sync_out (discarding)
  );

  assign discard_idle = discarding && fill == '0;

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      between_lines <= 1'b1;
      underrun_event <= 1'b0;
    end else if (out_flush) begin
      between_lines <= 1'b1;
      underrun_event <= 1'b0;
    end else begin
      if (pop) begin
        between_lines <= |(slot_eol & head_slot);
      end else if (discard_idle) begin
        between_lines <= 1'b1;
      end
      underrun_event <= credit && !head_ready && !between_lines && !discard_idle;
    end
  end

  // LINE START
  // After an EOL word has left, the next line waits for the start level again or for the last word of
  // any queued line to be readable, so that a line whose first words come in a burst after blanking does
  // not run dry. While the link side discards, any readable word will do, because a line cut short has
  // no EOL and a full FIFO may never reach the start level.
  assign eol_pop = pop && |(slot_eol & head_slot);
  assign eol_prefetched = |(slot_full & slot_eol);
  assign discard_ready = discarding && fill != '0;

  // Marks and words are published in address order, so only the oldest EOL mark needs a look. Behind a
  // cut line the head register holds the next frame's SOF mark, so the queue is searched as well. The
  // search pointer steps over one non-EOL mark a cycle and rests on an EOL mark until the head register
  // takes it. It looks only inside the synchronized mark pointer's window, and the path from the entry
  // it selects is bounded to one output period. While the head register loads another entry, the search
  // sees nothing and waits.
  assign search_shown = search != mark_write_pointer;
  assign search_seen = search_shown && (!head_load || search == mark_read);
  assign search_step = head_load ? search == mark_read : search_shown && !selected_entry[1];

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      search <= '0;
    end else if (out_flush) begin
      search <= '0;
    end else begin
      search <= search + 5'(search_step);
    end
  end

  // A mark is seen a few cycles before its word, so an EOL mark counts only once the write pointer has
  // passed its address
  assign head_eol = head_valid && head_entry[1];
  assign eol_marked = head_eol || (search_seen && selected_entry[1]);
  assign eol_address = head_eol ? head_entry[10:3] : selected_entry[10:3];
  assign eol_offset = {1'b0, eol_address - read_pointer[7:0]};
  assign eol_published = eol_marked && eol_offset < write_pointer - read_pointer;

  assign line_ready = fill >= start_level || eol_prefetched || eol_published || discard_ready;

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      holding <= 1'b0;
    end else if (out_flush) begin
      holding <= 1'b0;
    end else if (eol_pop || discard_idle) begin
      holding <= 1'b1;
    end else if (line_ready) begin
      holding <= 1'b0;
    end
  end

  // FILL AND START
  // A stream of short lines may never reach the start level, because the mark queue refuses lines
  // first, so a whole readable line also starts the stream.
  // A word's SRAM address is handed back to the link side only once the word has left, so the
  // prefetch slots stay inside the 256 words and the fill never exceeds 256.
  assign leave_pointer = {leave_gray[8], leave_low};
  assign leave_next = leave_pointer + 9'(pop);

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      leave_low <= '0;
      leave_gray <= '0;
      fill <= '0;
      started <= 1'b0;
    end else if (out_flush) begin
      leave_low <= '0;
      leave_gray <= '0;
      fill <= '0;
      started <= 1'b0;
    end else begin
      leave_low <= leave_next[7:0];
      leave_gray <= leave_next ^ (leave_next >> 1);
      fill <= write_pointer - leave_next;
      started <= started || line_ready;
    end
  end

endmodule
