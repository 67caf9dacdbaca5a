// Stream packer: turns compacted pixel bytes into FIFO word writes and closes with their marks.
module mstrx_pack (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          link_flush,

  // L5 pixel bytes from the extractor
  input  logic [119:0]  append_data,
  input  logic          append_valid,
  input  logic          append_continues,
  input  logic          append_new_word,
  input  logic          append_first,
  input  logic          append_sof,
  input  logic          append_full,
  input  logic          append_spill,
  input  logic          append_end,
  input  logic          append_low,
  input  logic          append_high,
  input  logic          spill_high,
  input  logic [55:0]   start_data,
  input  logic          start_valid,
  input  logic          start_sof,
  input  logic          start_end,
  input  logic          start_high,
  input  logic          open_end,
  input  logic [1:0]    lost_lines,
  input  logic          msa_held,

  // L6 registers to the stream FIFO, one write port per memory, sampled by the SRAM at L7
  output logic [1:0]        write_enable,
  output logic [1:0][7:0]   write_address,
  output logic [1:0][31:0]  write_data,
  output logic [1:0]        word_start,     // words that took an address, at most two
  output logic          close,
  output logic          close_sof,
  output logic          close_eol,
  output logic          close_short,
  input  logic          line_space,
  input  logic          word_space,

  output logic [1:0]    drop_count,
  output logic          discarding
);

  localparam int DEPTH = 4;

  // ---------------------------------------------------------------------------
  // WORD QUEUE
  // ---------------------------------------------------------------------------

  // Words wait here from their first byte until they are closed or dropped. Only the newest can grow.
  logic [63:0]      word_data_q [DEPTH];
  logic [DEPTH-1:0] first_q;    // first word of its line
  logic [DEPTH-1:0] sof_q;
  logic [DEPTH-1:0] open_q;     // partial word of a line that is still open
  logic [DEPTH-1:0] settled_q;  // EOL is known
  logic [DEPTH-1:0] eol_q;
  logic [DEPTH-1:0] written_q;  // has an address in the FIFO
  logic [DEPTH-1:0] dirty_first_q;  // first half holds bytes not yet written
  logic [DEPTH-1:0] dirty_second_q;
  logic [DEPTH-1:0] parity_q;   // memory of the first half
  logic [DEPTH-1:0] second_used_q;
  logic [DEPTH-1:0] dropped_q;
  logic [DEPTH-1:0] after_loss_q; // words were lost just before this line start
  logic [DEPTH-1:0] resume_q;   // frame start begun with an MSA held
  logic [1:0]       head_q;
  logic [2:0]       count_q;

  logic [7:0]       next_address_q;
  logic             dropping_q;   // the line at the write port lost its space
  logic             lost_q;       // the open line has no word in the queue to take its bytes
  logic [2:0]       drop_carry_q;
  logic             discarding_q; // lines are refused at the port until a frame start
  logic             loss_pending_q; // a loss that no newer word carries yet

  // ---------------------------------------------------------------------------
  // NEWEST WORD
  // ---------------------------------------------------------------------------

  logic [1:0]       tail;
  logic             tail_open;
  logic             tail_unsettled;
  logic             grow;

  logic [DEPTH-1:0] open_grown;
  logic [DEPTH-1:0] settled_grown;
  logic [DEPTH-1:0] eol_grown;
  logic [DEPTH-1:0] dirty_first_grown;
  logic [DEPTH-1:0] dirty_second_grown;
  logic [DEPTH-1:0] second_used_grown;

  logic [63:0]      data_next [DEPTH];
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] takes_append;   // grows by the cycle's low word, or begins with it
  logic [DEPTH-1:0] takes_spill;
  logic [DEPTH-1:0] takes_start;
  logic [DEPTH-1:0] fresh;          // begun in this cycle
  logic [DEPTH-1:0] first_next;
  logic [DEPTH-1:0] sof_next;
  logic [DEPTH-1:0] open_next;
  logic [DEPTH-1:0] settled_next;
  logic [DEPTH-1:0] eol_next;
  logic [DEPTH-1:0] written_next;
  logic [DEPTH-1:0] dirty_first_next;
  logic [DEPTH-1:0] dirty_second_next;
  logic [DEPTH-1:0] second_used_next;
  logic [DEPTH-1:0] dropped_next;
  logic [DEPTH-1:0] after_loss_next;
  logic [DEPTH-1:0] resume_next;

  assign tail = head_q + 2'(count_q) - 2'd1;
  assign tail_open = (count_q != 3'd0) && open_q[tail];
  assign tail_unsettled = (count_q != 3'd0) && !open_q[tail] && !settled_q[tail] && !dropped_q[tail];
  assign grow = append_valid && append_continues && !append_new_word && !lost_q && tail_open;

  // Newest word grows, or learns its EOL
  always_comb begin
    open_grown = open_q;
    settled_grown = settled_q;
    eol_grown = eol_q;
    dirty_first_grown = dirty_first_q;
    dirty_second_grown = dirty_second_q;
    second_used_grown = second_used_q;
    if (grow) begin
      dirty_first_grown[tail] = dirty_first_q[tail] || (append_low && !dropped_q[tail]);
      dirty_second_grown[tail] = dirty_second_q[tail] || (append_high && !dropped_q[tail]);
      second_used_grown[tail] = second_used_q[tail] || append_high;
      if (append_full || append_end) begin
        open_grown[tail] = 1'b0;
        settled_grown[tail] = append_spill || append_end;
        eol_grown[tail] = !append_spill && append_end;
      end
    end else begin
      if (tail_unsettled && append_valid && append_continues) begin
        settled_grown[tail] = 1'b1;
        eol_grown[tail] = 1'b0;
      end else if (tail_unsettled && open_end) begin
        settled_grown[tail] = 1'b1;
        eol_grown[tail] = 1'b1;
      end
      if (tail_open && open_end) begin
        open_grown[tail] = 1'b0;
        settled_grown[tail] = 1'b1;
        eol_grown[tail] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // HEAD REMOVAL
  // ---------------------------------------------------------------------------

  logic head_close;
  logic head_remove;

  assign head_close = (count_q != 3'd0) && written_q[head_q] && !dirty_first_grown[head_q] && !dirty_second_grown[head_q]
    && settled_grown[head_q] && !dropped_q[head_q];
  assign head_remove = head_close || ((count_q != 3'd0) && dropped_q[head_q] && !open_grown[head_q]);

  // ---------------------------------------------------------------------------
  // NEW WORDS
  // ---------------------------------------------------------------------------

  logic       append_word;
  logic       append_word_first;
  logic       room_one;
  logic       room_two;
  logic       append_create;
  logic       append_drop;
  logic       start_create;
  logic       start_drop;
  logic       lost_after_append;
  logic       lost_next;
  logic       start_after_loss;
  logic       loss_pending_next;
  logic [1:0] append_place;
  logic [1:0] start_place;
  logic [2:0] count_after;
  logic [1:0] head_after;

  assign append_word = append_valid && (append_new_word || append_spill);
  assign append_word_first = append_new_word && append_first;

  always_comb begin
    // Room for one or two new words, with the head removal entering last
    room_one = count_q != 3'(DEPTH) || head_remove;
    room_two = count_q < 3'(DEPTH - 1) || (count_q == 3'(DEPTH - 1) && head_remove);
    append_create = append_word && !link_flush && !(lost_q && !append_word_first) && room_one;
    append_drop = append_word && !append_create;
    start_create = start_valid && !link_flush && (append_create ? room_two : room_one);
    start_drop = start_valid && !start_create;

    if (append_word) begin
      lost_after_append = !append_create && !append_end;
    end else begin
      lost_after_append = lost_q && !open_end;
    end
    if (link_flush) begin
      lost_next = 1'b1;
    end else if (start_valid) begin
      lost_next = !start_create && !start_end;
    end else begin
      lost_next = lost_after_append;
    end

    append_place = head_q + 2'(count_q);
    start_place = append_place + 2'(append_create);
    head_after = head_q + 2'(head_remove);
    count_after = count_q - 3'(head_remove) + 3'(append_create) + 3'(start_create);
  end

  // ---------------------------------------------------------------------------
  // LOSS ORDER
  // ---------------------------------------------------------------------------

  // A word lost before the queue is newer than every queued word, so the loss rides on the next word
  // begun and takes effect when that word reaches the port. Such a word is always a line's first.
  // Lines dropped inside a cycle are counted but start no discarding, because no space was wanting.
  assign start_after_loss = !append_create && (loss_pending_q || append_word);
  assign loss_pending_next = start_valid ? !start_create : start_after_loss;

  // ---------------------------------------------------------------------------
  // QUEUE UPDATE
  // ---------------------------------------------------------------------------

  // Each entry loads its stored bytes with those of the cycle ORed in, or a fresh word's bytes alone
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      takes_append[entry] = (grow && tail == 2'(entry)) || (append_create && append_new_word && append_place == 2'(entry));
      takes_spill[entry] = append_create && !append_new_word && append_place == 2'(entry);
      takes_start[entry] = start_create && start_place == 2'(entry);
      fresh[entry] = (append_create && append_place == 2'(entry)) || takes_start[entry];
      load[entry] = takes_append[entry] || takes_spill[entry] || takes_start[entry];
      data_next[entry] = ({64{!fresh[entry]}} & word_data_q[entry])
        | ({64{takes_append[entry]}} & append_data[63:0])
        | ({64{takes_spill[entry]}} & {8'h00, append_data[119:64]})
        | ({64{takes_start[entry]}} & {8'h00, start_data});
    end
  end

  always_comb begin
    first_next = first_q;
    sof_next = sof_q;
    open_next = open_grown;
    settled_next = settled_grown;
    eol_next = eol_grown;
    written_next = written_q;
    dirty_first_next = dirty_first_grown;
    dirty_second_next = dirty_second_grown;
    second_used_next = second_used_grown;
    dropped_next = dropped_q;
    after_loss_next = after_loss_q;
    resume_next = resume_q;

    // Word begun by the first run of the cycle, or its spill
    if (append_create) begin
      first_next[append_place] = append_word_first;
      sof_next[append_place] = append_word_first && append_sof;
      open_next[append_place] = !append_end && !(append_new_word && append_full);
      settled_next[append_place] = append_end;
      eol_next[append_place] = append_end;
      written_next[append_place] = 1'b0;
      dirty_first_next[append_place] = 1'b1;
      dirty_second_next[append_place] = append_new_word ? append_high : spill_high;
      second_used_next[append_place] = append_new_word ? append_high : spill_high;
      dropped_next[append_place] = 1'b0;
      after_loss_next[append_place] = loss_pending_q;
      resume_next[append_place] = append_word_first && append_sof && msa_held;
    end

    // Word begun by a second line
    if (start_create) begin
      first_next[start_place] = 1'b1;
      sof_next[start_place] = start_sof;
      open_next[start_place] = !start_end;
      settled_next[start_place] = start_end;
      eol_next[start_place] = start_end;
      written_next[start_place] = 1'b0;
      dirty_first_next[start_place] = 1'b1;
      dirty_second_next[start_place] = start_high;
      second_used_next[start_place] = start_high;
      dropped_next[start_place] = 1'b0;
      after_loss_next[start_place] = start_after_loss;
      resume_next[start_place] = start_sof && msa_held;
    end
  end

  // ---------------------------------------------------------------------------
  // WRITE PORTS
  // ---------------------------------------------------------------------------

  // Words take addresses in order, through the first write of their first half. The two oldest words
  // without an address can take one in the same cycle, each through its own memory's port, which a
  // stream of short lines needs because its lines can start four in three cycles.
  logic [1:0]       undecided;
  logic [1:0][1:0]  undecided_entry;

  // A new word can only take the place of a removed head, which is never dirty or undecided. The search
  // therefore runs over the words queued at the start of the cycle and does not wait for the removal.
  always_comb begin
    logic found;
    undecided = '0;
    undecided_entry = '{default: head_q};
    found = 1'b0;
    for (int position = 0; position < DEPTH; position++) begin
      logic [1:0] entry;
      entry = head_q + 2'(position);
      if (3'(position) < count_q && !written_q[entry] && !dropped_q[entry]) begin
        if (!found) begin
          undecided[0] = 1'b1;
          undecided_entry[0] = entry;
        end else if (!undecided[1]) begin
          undecided[1] = 1'b1;
          undecided_entry[1] = entry;
        end
        found = 1'b1;
      end
    end
  end

  // Candidates in age order: the queued words without an address, then the words begun in this cycle
  logic [1:0]       new_valid;
  logic [1:0][1:0]  new_entry;
  logic [1:0]       new_first;
  logic [1:0]       new_loss;     // words were lost just before this line start
  logic [1:0]       new_resume;   // frame start begun with an MSA held
  logic             start_loss;

  assign start_loss = append_create ? 1'b0 : (loss_pending_q || append_word);

  always_comb begin
    logic [3:0]       candidate_valid;
    logic [3:0][1:0]  candidate_entry;
    logic [3:0]       candidate_first;
    logic [3:0]       candidate_loss;
    logic [3:0]       candidate_resume;
    candidate_valid = {start_create, append_create, undecided[1], undecided[0]};
    candidate_entry = {start_place, append_place, undecided_entry[1], undecided_entry[0]};
    candidate_first = {1'b1, append_word_first, first_q[undecided_entry[1]], first_q[undecided_entry[0]]};
    candidate_loss = {start_loss, loss_pending_q, after_loss_q[undecided_entry[1]], after_loss_q[undecided_entry[0]]};
    candidate_resume = {start_sof && msa_held, append_sof && msa_held,
                        resume_q[undecided_entry[1]], resume_q[undecided_entry[0]]};
    new_valid = '0;
    new_entry = '{default: head_after};
    new_first = '0;
    new_loss = '0;
    new_resume = '0;
    for (int candidate = 3; candidate >= 0; candidate--) begin
      if (candidate_valid[candidate]) begin
        new_valid[1] = new_valid[0];
        new_entry[1] = new_entry[0];
        new_first[1] = new_first[0];
        new_loss[1] = new_loss[0];
        new_resume[1] = new_resume[0];
        new_valid[0] = 1'b1;
        new_entry[0] = candidate_entry[candidate];
        new_first[0] = candidate_first[candidate];
        new_loss[0] = candidate_loss[candidate];
        new_resume[0] = candidate_resume[candidate];
      end
    end
  end

  // Halves alternate between the memories in the order they are given addresses. A line's first half
  // therefore goes into the memory that did not take the last half written, and the read side follows
  // the same rule from the EOL marks alone, whatever lines were dropped between them.
  logic       line_parity_q;     // memory of the open line's first halves
  logic       newest_parity_q;   // memory of the first half of the newest word with an address
  logic       newest_second_q;   // that word has a second half
  logic       newest_second;
  logic       start_parity;      // memory for a line's first half, from the newest word with an address
  logic [1:0] new_parity;
  logic [1:0] new_has_second;

  assign newest_second = newest_second_q || (grow && written_q[tail] && append_high);
  assign new_has_second[0] = second_used_next[new_entry[0]];
  assign new_has_second[1] = second_used_next[new_entry[1]];
  assign start_parity = newest_second ? newest_parity_q : !newest_parity_q;

  // Each memory takes the oldest half that holds unwritten bytes. A word without an address is younger
  // than every word with one. The oldest such word's second half may go with its first, through the
  // other port. A line start behind it is decided in the same cycle, through the other port when the
  // oldest is written without a second half, or through either when the oldest is dropped, since
  // refused lines can arrive four in three cycles too.
  logic [1:0]       old_valid;
  logic [1:0][1:0]  old_entry;
  logic [1:0][2:0]  old_rank;      // words with an address from the old entry to the newest
  logic [1:0]       new_taken;
  logic [1:0]       new_second;
  logic [1:0]       next_taken;
  logic             new_allowed;
  logic             next_allowed;
  logic             new_write;
  logic             new_drop;
  logic             next_write;
  logic             next_drop;
  logic             discarding_after;
  logic             new_second_dirty;
  logic [1:0]       port_write;
  logic [1:0][31:0] port_data;
  logic [1:0][7:0]  port_address;
  logic [1:0][1:0]  port_entry;
  logic [1:0]       port_high;

  // Words with an address hold consecutive addresses in queue order, the newest the one below the next
  // address, so a rewrite counts back from the next address instead of keeping an address in each entry
  always_comb begin
    new_parity[0] = new_first[0] ? start_parity : line_parity_q;
    for (int memory = 0; memory < 2; memory++) begin
      logic [2:0] newer_written;
      old_valid[memory] = 1'b0;
      old_entry[memory] = head_q;
      old_rank[memory] = '0;
      newer_written = '0;
      for (int position = DEPTH - 1; position >= 0; position--) begin
        logic [1:0] entry;
        logic       half_dirty;
        entry = head_q + 2'(position);
        half_dirty = (parity_q[entry] == 1'(memory)) ? dirty_first_grown[entry] : dirty_second_grown[entry];
        if (3'(position) < count_q && written_q[entry]) begin
          newer_written = newer_written + 3'd1;
        end
        if (3'(position) < count_q && written_q[entry] && half_dirty) begin
          old_valid[memory] = 1'b1;
          old_entry[memory] = entry;
          old_rank[memory] = newer_written;
        end
      end
      new_taken[memory] = new_valid[0] && !old_valid[memory] && new_parity[0] == 1'(memory);
    end

    // While discarding, only a frame start begun with an MSA held is given a line's space. The next word
    // is only ever a line start behind a word that is written, so a first word ahead of it has ended
    // the discard.
    if (new_first[0]) begin
      new_allowed = line_space && (!(discarding_q || new_loss[0]) || new_resume[0]);
    end else begin
      new_allowed = word_space && !dropping_q;
    end
    new_write = |new_taken && !link_flush && new_allowed;
    new_drop = |new_taken && !link_flush && !new_allowed;
    new_second_dirty = dirty_second_next[new_entry[0]];
    discarding_after = new_first[0] ? new_drop : (discarding_q || new_drop);
    next_allowed = line_space && (!(discarding_after || new_loss[1]) || new_resume[1]);
    new_parity[1] = new_write ? (new_has_second[0] ? new_parity[0] : !new_parity[0]) : start_parity;

    for (int memory = 0; memory < 2; memory++) begin
      new_second[memory] = new_taken[1 - memory] && new_write && new_second_dirty && !old_valid[memory];
      next_taken[memory] = (new_write || new_drop) && new_valid[1] && new_first[1] && new_parity[1] == 1'(memory)
        && !old_valid[memory] && !(new_taken[memory] && new_write) && !new_second[memory];
    end
    next_write = |next_taken && next_allowed;
    next_drop = |next_taken && !next_allowed;

    for (int memory = 0; memory < 2; memory++) begin
      if (old_valid[memory]) begin
        port_entry[memory] = old_entry[memory];
        port_high[memory] = parity_q[old_entry[memory]] != 1'(memory);
        port_write[memory] = !link_flush;
        port_address[memory] = next_address_q - 8'(old_rank[memory]);
      end else if (next_taken[memory]) begin
        port_entry[memory] = new_entry[1];
        port_high[memory] = 1'b0;
        port_write[memory] = next_write;
        port_address[memory] = next_address_q + 8'(new_write);
      end else begin
        port_entry[memory] = new_entry[0];
        port_high[memory] = !new_taken[memory];
        port_write[memory] = (new_taken[memory] || new_second[memory]) && new_write;
        port_address[memory] = next_address_q;
      end
    end
  end

  // Port data from the next state of the chosen entry
  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      logic [63:0] word;
      word = data_next[port_entry[memory]];
      port_data[memory] = port_high[memory] ? word[63:32] : word[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // QUEUE REGISTERS
  // ---------------------------------------------------------------------------

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word
    logic word_clk;

    mstrx_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (load[entry]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    logic [63:0] value_q;

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= data_next[entry];
      end
    end

    assign word_data_q[entry] = value_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= '0;
      sof_q <= '0;
      open_q <= '0;
      settled_q <= '0;
      eol_q <= '0;
      written_q <= '0;
      dirty_first_q <= '0;
      dirty_second_q <= '0;
      parity_q <= '0;
      second_used_q <= '0;
      dropped_q <= '0;
      after_loss_q <= '0;
      resume_q <= '0;
      head_q <= '0;
      count_q <= '0;
      dropping_q <= 1'b0;
      lost_q <= 1'b0;
      discarding_q <= 1'b1;
      loss_pending_q <= 1'b0;
    end else if (link_flush) begin
      dirty_first_q <= '0;
      dirty_second_q <= '0;
      after_loss_q <= '0;
      head_q <= '0;
      count_q <= '0;
      dropping_q <= 1'b0;
      lost_q <= 1'b1;
      discarding_q <= 1'b1;
      loss_pending_q <= 1'b0;
    end else begin
      first_q <= first_next;
      sof_q <= sof_next;
      open_q <= open_next;
      settled_q <= settled_next;
      eol_q <= eol_next;
      written_q <= written_next;
      dirty_first_q <= dirty_first_next;
      dirty_second_q <= dirty_second_next;
      second_used_q <= second_used_next;
      dropped_q <= dropped_next;
      after_loss_q <= after_loss_next;
      resume_q <= resume_next;
      for (int memory = 0; memory < 2; memory++) begin
        if (old_valid[memory]) begin
          if (parity_q[old_entry[memory]] == 1'(memory)) begin
            dirty_first_q[old_entry[memory]] <= 1'b0;
          end else begin
            dirty_second_q[old_entry[memory]] <= 1'b0;
          end
        end
      end
      if (new_write || new_drop) begin
        written_q[new_entry[0]] <= new_write;
        parity_q[new_entry[0]] <= new_parity[0];
        dirty_first_q[new_entry[0]] <= 1'b0;
        if (new_drop || |new_second) begin
          dirty_second_q[new_entry[0]] <= 1'b0;
        end
        dropped_q[new_entry[0]] <= new_drop;
        after_loss_q[new_entry[0]] <= 1'b0;
        dropping_q <= new_first[0] ? new_drop : (dropping_q || new_drop);
        discarding_q <= new_first[0] ? new_drop : (discarding_q || new_drop);
      end
      if (next_write || next_drop) begin
        written_q[new_entry[1]] <= next_write;
        parity_q[new_entry[1]] <= new_parity[1];
        dirty_first_q[new_entry[1]] <= 1'b0;
        if (next_drop) begin
          dirty_second_q[new_entry[1]] <= 1'b0;
        end
        dropped_q[new_entry[1]] <= next_drop;
        after_loss_q[new_entry[1]] <= 1'b0;
        dropping_q <= next_drop;
        discarding_q <= next_drop;
      end
      head_q <= head_after;
      count_q <= count_after;
      lost_q <= lost_next;
      loss_pending_q <= loss_pending_next;
    end
  end

  // The first line after a flush begins in the low memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_parity_q <= 1'b0;
      newest_parity_q <= 1'b1;
      newest_second_q <= 1'b0;
    end else if (link_flush) begin
      line_parity_q <= 1'b0;
      newest_parity_q <= 1'b1;
      newest_second_q <= 1'b0;
    end else if (next_write) begin
      line_parity_q <= new_parity[1];
      newest_parity_q <= new_parity[1];
      newest_second_q <= new_has_second[1];
    end else if (new_write) begin
      line_parity_q <= new_parity[0];
      newest_parity_q <= new_parity[0];
      newest_second_q <= new_has_second[0];
    end else begin
      newest_second_q <= newest_second;
    end
  end

  // A loss still on its way to the port already counts as discarding. The level is registered
  // because the output domain takes it through a synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
    end else begin
      discarding <= discarding_q || loss_pending_q || (after_loss_q != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // L6 OUTPUT REGISTERS
  // ---------------------------------------------------------------------------

  logic [3:0] drop_base;
  logic [2:0] drop_late;
  logic [4:0][1:0] count_choice;
  logic [4:0][2:0] carry_choice;

  // The late port decision reaches the data and address registers only through their gates
  for (genvar memory = 0; memory < 2; memory++) begin : g_port
    logic port_clk;

    mstrx_clock_gate u_port_gate (
      .clk       (clk),
      .enable    (port_write[memory]),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    logic [31:0] data;
    logic [7:0]  address;

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
        address <= '0;
      end else begin
        data <= port_data[memory];
        address <= port_address[memory];
      end
    end

    assign write_data[memory] = data;
    assign write_address[memory] = address;
  end

  logic next_address_clk;

  mstrx_clock_gate u_next_address_gate (
    .clk       (clk),
    .enable    (new_write || next_write || link_flush),
    .scan_en   (scan_en),
    .gated_clk (next_address_clk)
  );

  always_ff @(posedge next_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_address_q <= '0;
    end else if (link_flush) begin
      next_address_q <= '0;
    end else begin
      next_address_q <= (new_write && next_write) ? next_address_q + 8'd2 : next_address_q + 8'd1;
    end
  end

  // Several words can be lost in one cycle, so the count that does not fit is carried to the next.
  // The outcome for each number of words lost by the queue and the port is formed ahead, and those
  // late flags only select it.
  assign drop_base = 4'(drop_carry_q) + 4'(lost_lines);
  assign drop_late = 3'(append_drop) + 3'(start_drop) + 3'(new_drop) + 3'(next_drop);

  always_comb begin
    for (int late = 0; late < 5; late++) begin
      logic [3:0] total;
      total = drop_base + 4'(late);
      count_choice[late] = (total > 4'd3) ? 2'd3 : total[1:0];
      carry_choice[late] = (total > 4'd10) ? 3'd7 : ((total > 4'd3) ? 3'(total - 4'd3) : 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      word_start <= '0;
      close <= 1'b0;
      close_sof <= 1'b0;
      close_eol <= 1'b0;
      close_short <= 1'b0;
      drop_count <= '0;
      drop_carry_q <= '0;
    end else begin
      write_enable <= port_write;
      word_start <= 2'(new_write) + 2'(next_write);
      close <= head_close && !link_flush;
      close_sof <= head_close && !link_flush && sof_q[head_q];
      close_eol <= head_close && !link_flush && eol_grown[head_q];
      close_short <= !second_used_q[head_q];
      drop_count <= count_choice[drop_late];
      drop_carry_q <= carry_choice[drop_late];
    end
  end

endmodule
