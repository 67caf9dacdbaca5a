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
  input  logic [55:0]   start_data,
  input  logic          start_valid,
  input  logic          start_sof,
  input  logic          start_end,
  input  logic          open_end,
  input  logic [1:0]    lost_lines,
  input  logic          msa_held,

  // L6 registers to the stream FIFO, sampled by the SRAM at L7
  output logic          write_enable,
  output logic [7:0]    write_address,
  output logic [63:0]   write_data,
  output logic          close,
  output logic          close_sof,
  output logic          close_eol,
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
  logic [DEPTH-1:0] dirty_q;    // holds bytes not yet written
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

  logic [63:0]      data_grown;
  logic [DEPTH-1:0] open_grown;
  logic [DEPTH-1:0] settled_grown;
  logic [DEPTH-1:0] eol_grown;
  logic [DEPTH-1:0] dirty_grown;

  logic [63:0]      data_next [DEPTH];
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] first_next;
  logic [DEPTH-1:0] sof_next;
  logic [DEPTH-1:0] open_next;
  logic [DEPTH-1:0] settled_next;
  logic [DEPTH-1:0] eol_next;
  logic [DEPTH-1:0] written_next;
  logic [DEPTH-1:0] dirty_next;
  logic [DEPTH-1:0] dropped_next;
  logic [DEPTH-1:0] after_loss_next;
  logic [DEPTH-1:0] resume_next;

  assign tail = head_q + 2'(count_q) - 2'd1;
  assign tail_open = (count_q != 3'd0) && open_q[tail];
  assign tail_unsettled = (count_q != 3'd0) && !open_q[tail] && !settled_q[tail] && !dropped_q[tail];
  assign grow = append_valid && append_continues && !append_new_word && !lost_q && tail_open;

  // Newest word grows, or learns its EOL
  always_comb begin
    data_grown = word_data_q[tail] | append_data[63:0];
    open_grown = open_q;
    settled_grown = settled_q;
    eol_grown = eol_q;
    dirty_grown = dirty_q;
    if (grow) begin
      dirty_grown[tail] = !dropped_q[tail];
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

  assign head_close = (count_q != 3'd0) && written_q[head_q] && !dirty_grown[head_q] && settled_grown[head_q] && !dropped_q[head_q];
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

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      data_next[entry] = word_data_q[entry];
      load[entry] = 1'b0;
    end
    first_next = first_q;
    sof_next = sof_q;
    open_next = open_grown;
    settled_next = settled_grown;
    eol_next = eol_grown;
    written_next = written_q;
    dirty_next = dirty_grown;
    dropped_next = dropped_q;
    after_loss_next = after_loss_q;
    resume_next = resume_q;

    if (grow) begin
      data_next[tail] = data_grown;
      load[tail] = 1'b1;
    end

    // Word begun by the first run of the cycle, or its spill
    if (append_create) begin
      data_next[append_place] = append_new_word ? append_data[63:0] : {8'h00, append_data[119:64]};
      load[append_place] = 1'b1;
      first_next[append_place] = append_word_first;
      sof_next[append_place] = append_word_first && append_sof;
      open_next[append_place] = !append_end && !(append_new_word && append_full);
      settled_next[append_place] = append_end;
      eol_next[append_place] = append_end;
      written_next[append_place] = 1'b0;
      dirty_next[append_place] = 1'b1;
      dropped_next[append_place] = 1'b0;
      after_loss_next[append_place] = loss_pending_q;
      resume_next[append_place] = append_word_first && append_sof && msa_held;
    end

    // Word begun by a second line
    if (start_create) begin
      data_next[start_place] = {8'h00, start_data};
      load[start_place] = 1'b1;
      first_next[start_place] = 1'b1;
      sof_next[start_place] = start_sof;
      open_next[start_place] = !start_end;
      settled_next[start_place] = start_end;
      eol_next[start_place] = start_end;
      written_next[start_place] = 1'b0;
      dirty_next[start_place] = 1'b1;
      dropped_next[start_place] = 1'b0;
      after_loss_next[start_place] = start_after_loss;
      resume_next[start_place] = start_sof && msa_held;
    end
  end

  // ---------------------------------------------------------------------------
  // WRITE PORT
  // ---------------------------------------------------------------------------

  // Words take the port in address order, so a rewrite is always of the newest address given out
  logic [1:0]  queued_entry;
  logic        queued_dirty;
  logic [1:0]  port_entry;
  logic        port_busy;
  logic        port_new;
  logic        port_first;
  logic [DEPTH-1:0] entry_start_allowed;
  logic        port_start_allowed;
  logic        port_allowed;
  logic        port_write;
  logic        port_drop;
  logic [63:0] port_data;

  // A new word can only take the place of a removed head, which is never dirty. The oldest dirty word
  // is therefore found among the words queued at the start of the cycle, ahead of the words begun in
  // it, and the search does not wait for the head removal.
  always_comb begin
    queued_dirty = 1'b0;
    queued_entry = head_q;
    for (int position = DEPTH - 1; position >= 0; position--) begin
      logic [1:0] entry;
      entry = head_q + 2'(position);
      if (3'(position) < count_q && dirty_grown[entry]) begin
        queued_dirty = 1'b1;
        queued_entry = entry;
      end
    end
  end

  // Whether a line may start is formed for each candidate from registers and inputs, so the late choice
  // only selects it. While discarding, only a frame start begun with an MSA held is given a line's space.
  assign entry_start_allowed = {DEPTH{line_space}} & (~({DEPTH{discarding_q}} | after_loss_q) | resume_q);

  // A queued word keeps its flags in this cycle, and a word begun in it is new
  always_comb begin
    port_busy = queued_dirty || append_create || start_create;
    if (queued_dirty) begin
      port_entry = queued_entry;
      port_new = !written_q[queued_entry];
      port_first = first_q[queued_entry];
      port_start_allowed = entry_start_allowed[queued_entry];
    end else if (append_create) begin
      port_entry = append_place;
      port_new = 1'b1;
      port_first = append_word_first;
      port_start_allowed = line_space && (!(discarding_q || loss_pending_q) || (append_sof && msa_held));
    end else if (start_create) begin
      port_entry = start_place;
      port_new = 1'b1;
      port_first = 1'b1;
      port_start_allowed = line_space
        && (!(discarding_q || loss_pending_q || append_word) || (start_sof && msa_held));
    end else begin
      port_entry = head_after;
      port_new = 1'b0;
      port_first = 1'b0;
      port_start_allowed = 1'b0;
    end
    if (port_first) begin
      port_allowed = port_start_allowed;
    end else begin
      port_allowed = word_space && !dropping_q;
    end
    port_write = port_busy && !link_flush && (!port_new || port_allowed);
    port_drop = port_busy && !link_flush && port_new && !port_allowed;
    port_data = data_next[port_entry];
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
      dirty_q <= '0;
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
      dirty_q <= '0;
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
      dirty_q <= dirty_next;
      dropped_q <= dropped_next;
      after_loss_q <= after_loss_next;
      resume_q <= resume_next;
      if (port_write || port_drop) begin
        written_q[port_entry] <= port_write;
        dirty_q[port_entry] <= 1'b0;
        dropped_q[port_entry] <= port_drop;
      end
      if ((port_write || port_drop) && port_new) begin
        after_loss_q[port_entry] <= 1'b0;
      end
      head_q <= head_after;
      count_q <= count_after;
      if ((port_write || port_drop) && (port_new || port_drop)) begin
        dropping_q <= port_first ? port_drop : (dropping_q || port_drop);
        discarding_q <= port_first ? port_drop : (discarding_q || port_drop);
      end
      lost_q <= lost_next;
      loss_pending_q <= loss_pending_next;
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

  logic       port_clk;
  logic       address_clk;
  logic [3:0] drop_base;
  logic [1:0] drop_late;
  logic [3:0][1:0] count_choice;
  logic [3:0][2:0] carry_choice;

  mstrx_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_write || link_flush),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= port_data;
    end
  end

  // The address registers move only when an address is given out, so the late port decision reaches
  // them through the gate and never through the increment. A rewrite finds write_address already
  // holding the newest address.
  mstrx_clock_gate u_address_gate (
    .clk       (clk),
    .enable    ((port_write && port_new) || link_flush),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      next_address_q <= '0;
    end else if (link_flush) begin
      write_address <= '0;
      next_address_q <= '0;
    end else begin
      write_address <= next_address_q;
      next_address_q <= next_address_q + 8'd1;
    end
  end

  // Several words can be lost in one cycle, so the count that does not fit is carried to the next.
  // The outcome for each number of words lost by the queue and the port is formed ahead, and those
  // late flags only select it.
  assign drop_base = 4'(drop_carry_q) + 4'(lost_lines);
  assign drop_late = 2'(append_drop) + 2'(start_drop) + 2'(port_drop);

  always_comb begin
    for (int late = 0; late < 4; late++) begin
      logic [3:0] total;
      total = drop_base + 4'(late);
      count_choice[late] = (total > 4'd3) ? 2'd3 : total[1:0];
      carry_choice[late] = (total > 4'd10) ? 3'd7 : ((total > 4'd3) ? 3'(total - 4'd3) : 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      close <= 1'b0;
      close_sof <= 1'b0;
      close_eol <= 1'b0;
      drop_count <= '0;
      drop_carry_q <= '0;
    end else begin
      write_enable <= port_write;
      close <= head_close && !link_flush;
      close_sof <= head_close && !link_flush && sof_q[head_q];
      close_eol <= head_close && !link_flush && eol_grown[head_q];
      drop_count <= count_choice[drop_late];
      drop_carry_q <= carry_choice[drop_late];
    end
  end

endmodule
