module extract_msa_tb;

  // SYMBOLS
  localparam logic [7:0] SR = 8'h1C;
  localparam logic [7:0] ACT = 8'h7C;
  localparam logic [7:0] BS = 8'hBC;
  localparam logic [7:0] BE = 8'hFB;
  localparam logic [7:0] SS = 8'h5C;
  localparam logic [7:0] SE = 8'hFD;
  localparam logic [7:0] SF = 8'hFE;

  localparam realtime PERIOD = 7.407ns;
  localparam int CAPTURE_DELAY = 2;   // pair at L3, held values and toggle from the L5 edge
  localparam int FLIP_SPACING = 4;
  localparam int RESEND_DELAY = 1;    // first edge that reads out_in_reset low
  localparam int ERROR_LIMIT = 60;

  typedef struct packed {
    logic       control;
    logic [7:0] value;
  } symbol_t;

  typedef logic [23:0][7:0] msa_t;   // element p holds MSA place p
  typedef logic [7:0] bytes_t[$];

  class PairRecord;
    int edge_number;
    bit restart;
    bit link_reset;       // rst_n driven low at this edge
    bit out_reset;        // out_in_reset driven at this edge
    symbol_t symbols[$];
  endclass

  // DEVICE UNDER TEST
  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic out_in_reset = 0;
  logic [63:0] slot_data = '0;
  logic [7:0] slot_control = '0;
  logic [1:0] slot_select = '0;
  logic slot_restart = 0;
  logic [23:0] msa_mvid;
  logic [23:0] msa_nvid;
  logic [15:0] msa_htotal;
  logic [15:0] msa_vtotal;
  logic [15:0] msa_hstart;
  logic [15:0] msa_vstart;
  logic [15:0] msa_hsync;
  logic [15:0] msa_vsync;
  logic [15:0] msa_hwidth;
  logic [15:0] msa_vheight;
  logic [7:0] msa_misc0;
  logic [7:0] msa_misc1;
  logic msa_toggle;
  logic msa_error_event;
  logic msa_held;

  mstrx_extract dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .out_in_reset     (out_in_reset),
    .slot_data        (slot_data),
    .slot_control     (slot_control),
    .slot_select      (slot_select),
    .slot_restart     (slot_restart),
    .append_data      (),
    .append_valid     (),
    .append_continues (),
    .append_new_word  (),
    .append_first     (),
    .append_sof       (),
    .append_full      (),
    .append_spill     (),
    .append_end       (),
    .append_low       (),
    .append_high      (),
    .spill_high       (),
    .start_data       (),
    .start_valid      (),
    .start_sof        (),
    .start_end        (),
    .start_high       (),
    .open_end         (),
    .lost_lines       (),
    .msa_mvid         (msa_mvid),
    .msa_nvid         (msa_nvid),
    .msa_htotal       (msa_htotal),
    .msa_vtotal       (msa_vtotal),
    .msa_hstart       (msa_hstart),
    .msa_vstart       (msa_vstart),
    .msa_hsync        (msa_hsync),
    .msa_vsync        (msa_vsync),
    .msa_hwidth       (msa_hwidth),
    .msa_vheight      (msa_vheight),
    .msa_misc0        (msa_misc0),
    .msa_misc1        (msa_misc1),
    .msa_toggle       (msa_toggle),
    .msa_error_event  (msa_error_event),
    .msa_held         (msa_held)
  );

  always #(PERIOD / 2) clk = ~clk;

  // REPORTING
  string case_name = "start";
  int errors = 0;
  int checks = 0;
  int cases = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR at %0.1f ns: %s: %s", $realtime / 1ns, case_name, message);
  endfunction

  function automatic msa_t held_bytes();
    msa_t held;
    held[0] = msa_mvid[23:16];
    held[1] = msa_mvid[15:8];
    held[2] = msa_mvid[7:0];
    held[3] = msa_htotal[15:8];
    held[4] = msa_htotal[7:0];
    held[5] = msa_vtotal[15:8];
    held[6] = msa_vtotal[7:0];
    held[7] = msa_hstart[15:8];
    held[8] = msa_hstart[7:0];
    held[9] = msa_vstart[15:8];
    held[10] = msa_vstart[7:0];
    held[11] = msa_hsync[15:8];
    held[12] = msa_hsync[7:0];
    held[13] = msa_vsync[15:8];
    held[14] = msa_vsync[7:0];
    held[15] = msa_hwidth[15:8];
    held[16] = msa_hwidth[7:0];
    held[17] = msa_vheight[15:8];
    held[18] = msa_vheight[7:0];
    held[19] = msa_nvid[23:16];
    held[20] = msa_nvid[15:8];
    held[21] = msa_nvid[7:0];
    held[22] = msa_misc0;
    held[23] = msa_misc1;
    return held;
  endfunction

  function automatic string msa_difference(msa_t seen, msa_t expected);
    int differ = 0;
    int first = -1;
    for (int place = 0; place < 24; place++) begin
      if (seen[place] !== expected[place]) begin
        differ++;
        if (first < 0) first = place;
      end
    end
    if (differ == 0) return "";
    return $sformatf("place %0d reads %h, expected %h (%0d of 24 places differ)",
                     first, seen[first], expected[first], differ);
  endfunction

  function automatic msa_t to_msa(bytes_t values);
    msa_t msa = '0;
    for (int place = 0; place < 24 && place < values.size(); place++) msa[place] = values[place];
    return msa;
  endfunction

  // DRIVER
  // Every cycle drives a pair. Positions that the stream does not own carry random bytes and control symbols,
  // SS and SE among them, which the extractor must ignore.
  int edge_number = 0;
  logic rst_n_next = 0;
  logic out_in_reset_next = 0;
  int fall_plan = -1;     // edge at which out_in_reset falls, for placing an MSA against a resend
  PairRecord sent[$];
  symbol_t stream[$];     // stream symbols not yet sent
  int symbol_edge[$];     // edge at which each sent stream symbol was driven

  function automatic logic [8:0] junk();
    logic [7:0] codes[8] = '{SR, ACT, BS, BE, SS, SE, SF, 8'h3C};
    if ($urandom_range(3) == 0) return {1'b1, codes[$urandom_range(7)]};
    return {1'b0, 8'($urandom)};
  endfunction

  task automatic drive(input symbol_t symbols[$], input logic [1:0] select, input bit restart);
    logic [7:0][7:0] data;
    logic [7:0] control;
    PairRecord record = new;
    int taken = 0;

    for (int index = 0; index < 8; index++) {control[index], data[index]} = junk();
    for (int position = 0; position < 2; position++) begin
      if (select[position]) begin
        for (int lane = 0; lane < 4; lane++) begin
          {control[4 * position + lane], data[4 * position + lane]} = symbols[taken];
          record.symbols.push_back(symbols[taken]);
          taken++;
        end
      end
    end

    @(posedge clk);
    edge_number++;
    if (edge_number == fall_plan) out_in_reset_next = 0;
    slot_data <= data;
    slot_control <= control;
    slot_select <= select;
    slot_restart <= restart;
    rst_n <= rst_n_next;
    out_in_reset <= out_in_reset_next;
    record.edge_number = edge_number;
    record.restart = restart;
    record.link_reset = !rst_n_next;
    record.out_reset = out_in_reset_next;
    sent.push_back(record);
    repeat (taken) symbol_edge.push_back(edge_number);
  endtask

  task automatic idle(int cycles);
    symbol_t none[$];
    repeat (cycles) drive(none, 2'b00, 0);
  endtask

  // STREAM BUILDING
  function automatic int push(logic control, logic [7:0] value);
    stream.push_back({control, value});
    return symbol_edge.size() + stream.size() - 1;
  endfunction

  function automatic void push_data(bytes_t values);
    foreach (values[index]) void'(push(0, values[index]));
  endfunction

  function automatic void push_controls(logic [7:0] codes[$]);
    foreach (codes[index]) void'(push(1, codes[index]));
  endfunction

  // Fill with SF until the next symbol lands at the given byte of its pair.
  function automatic void pad_to(int position);
    while (stream.size() % 8 != position) void'(push(1, SF));
  endfunction

  function automatic bytes_t random_bytes(int length);
    bytes_t values;
    repeat (length) values.push_back(8'($urandom));
    return values;
  endfunction

  function automatic void split_bytes(bytes_t values, int count, output bytes_t head, output bytes_t rest);
    foreach (values[index]) if (index < count) head.push_back(values[index]); else rest.push_back(values[index]);
  endfunction

  function automatic void push_msa_start(bytes_t values);
    void'(push(1, SS));
    push_data(values);
  endfunction

  function automatic void push_msa_start_to_pair_end(bytes_t values, string message = "open MSA does not end its pair");
    push_msa_start(values);
    check_layout(stream.size() % 8 == 0, message);
  endfunction

  // Returns the index of the SE symbol.
  function automatic int push_msa_end(bytes_t values);
    push_data(values);
    return push(1, SE);
  endfunction

  // SS, the bytes and SE, placed so that SE is byte se_position of its pair (-1: no padding).
  // Returns the index of the SE symbol.
  function automatic int push_msa(bytes_t values, int se_position = -1);
    if (se_position >= 0) pad_to(((se_position - 1 - values.size()) % 8 + 8) % 8);
    void'(push(1, SS));
    return push_msa_end(values);
  endfunction

  // BE, a line of random bytes, BS
  function automatic void push_line(int length);
    void'(push(1, BE));
    push_data(random_bytes(length));
    void'(push(1, BS));
  endfunction

  // Send the stream on every slot, eight symbols a pair, the last pair filled with SF.
  task automatic send(bit restart = 0);
    symbol_t pair[$];
    while (stream.size() > 0) begin
      pair.delete();
      repeat (8) pair.push_back(stream.size() > 0 ? stream.pop_front() : symbol_t'({1'b1, SF}));
      drive(pair, 2'b11, restart);
      restart = 0;
    end
  endtask

  // Send the stream on one slot of a 64-slot MTP, four symbols every 32 cycles.
  task automatic send_one_slot(int slot);
    symbol_t part[$];
    while (stream.size() > 0) begin
      idle(slot / 2);
      part.delete();
      repeat (4) part.push_back(stream.size() > 0 ? stream.pop_front() : symbol_t'({1'b1, SF}));
      drive(part, slot % 2 ? 2'b10 : 2'b01, 0);
      idle(31 - slot / 2);
    end
  endtask

  task automatic send_msa(bytes_t values, int se_position = -1, int cycles = 5);
    void'(push_msa(values, se_position));
    send();
    idle(cycles);
  endtask

  task automatic send_msa_on_slot(bytes_t values, int slot);
    void'(push_msa(values));
    send_one_slot(slot);
    idle(3);
  endtask

  // OUTPUT RESETS
  task automatic hold_output_reset(int cycles);
    out_in_reset_next = 1;
    idle(cycles);
  endtask

  task automatic pulse_output_reset(int cycles);
    hold_output_reset(cycles);
    out_in_reset_next = 0;
    idle(12);
  endtask

  // MONITOR
  // Sampled between edges. Held values may change only at a toggle flip, flips are at least four cycles apart
  // and msa_held never falls outside a reset.
  int flip_edges[$];
  msa_t flip_values[$];
  int error_edges[$];
  int fall_edges[$];
  int held_rise_edge;
  bit monitor_armed = 0;
  msa_t previous_held;
  logic previous_toggle;
  logic previous_msa_held;
  logic previous_out_in_reset;
  int last_flip_edge;
  bit unknown_reported;

  always @(negedge clk) begin
    msa_t held;
    held = held_bytes();
    if (!rst_n) begin
      monitor_armed = 0;
    end else if (!monitor_armed) begin
      monitor_armed = 1;
      previous_held = held;
      previous_toggle = msa_toggle;
      previous_msa_held = msa_held;
      previous_out_in_reset = out_in_reset;
      last_flip_edge = -1000;
    end else begin
      if (!unknown_reported && $isunknown({held, msa_toggle, msa_held, msa_error_event})) begin
        error($sformatf("MSA outputs unknown at edge %0d", edge_number));
        unknown_reported = 1;
      end

      if (msa_toggle !== previous_toggle) begin
        if (edge_number - last_flip_edge < FLIP_SPACING)
          error($sformatf("toggle flipped at edge %0d, %0d cycles after the flip at edge %0d",
                          edge_number, edge_number - last_flip_edge, last_flip_edge));
        last_flip_edge = edge_number;
        flip_edges.push_back(edge_number);
        flip_values.push_back(held);
      end else if (held !== previous_held) begin
        error($sformatf("held values changed at edge %0d without a toggle flip: %s",
                        edge_number, msa_difference(held, previous_held)));
      end

      if (previous_msa_held === 1 && msa_held !== 1) error($sformatf("msa_held fell at edge %0d", edge_number));
      if (previous_msa_held === 0 && msa_held === 1) held_rise_edge = edge_number;
      if (previous_out_in_reset && !out_in_reset) fall_edges.push_back(edge_number);
      if (msa_error_event === 1) error_edges.push_back(edge_number);

      previous_held = held;
      previous_toggle = msa_toggle;
      previous_msa_held = msa_held;
      previous_out_in_reset = out_in_reset;
    end
  end

  // DIRECT CHECKS
  // Checks read the outputs a quarter period after the falling edge, after the monitor, and never let a
  // rising edge pass without a drive.
  int settled_edge = -1;

  task automatic settle();
    if (settled_edge != edge_number) begin
      @(negedge clk);
      #(PERIOD / 4);
      settled_edge = edge_number;
    end
  endtask

  task automatic expect_held(bytes_t values, string what);
    msa_t held;
    settle();
    held = held_bytes();
    checks++;
    if (held !== to_msa(values)) error($sformatf("%s: %s", what, msa_difference(held, to_msa(values))));
  endtask

  task automatic expect_msa_held(logic value, string what);
    settle();
    checks++;
    if (msa_held !== value) error($sformatf("%s: msa_held reads %b, expected %b", what, msa_held, value));
  endtask

  // Pulses seen since the mark, against the link cycles in which MSAs were discarded.
  task automatic expect_pulses(int mark, int expected, string what);
    settle();
    checks++;
    if (error_edges.size() - mark != expected)
      error($sformatf("%s: msa_error_event pulsed %0d times, expected %0d",
                      what, error_edges.size() - mark, expected));
  endtask

  task automatic send_expecting_pulses(int expected, string what);
    int mark = error_edges.size();
    send();
    idle(5);
    expect_pulses(mark, expected, what);
  endtask

  function automatic void check_layout(bit correct, string message);
    checks++;
    if (!correct) error({"stream layout: ", message});
  endfunction

  // Edge at which the pair of a sent stream symbol is at L5
  function automatic int capture_edge_of(int index);
    return symbol_edge[index] + CAPTURE_DELAY;
  endfunction

  // The caller formats both messages, and the difference is appended to changed.
  function automatic void check_flip(int flip_edge, msa_t expected, string missing, string changed);
    int found[$];
    string difference;
    checks++;
    found = flip_edges.find_first_index with (item == flip_edge);
    if (found.size() == 0) begin
      error(missing);
    end else begin
      difference = msa_difference(flip_values[found[0]], expected);
      if (difference != "") error({changed, difference});
    end
  endfunction

  function automatic string edge_list(int edges[$]);
    string text = "";
    foreach (edges[index]) text = {text, index > 0 ? " " : "", $sformatf("%0d", edges[index])};
    return edges.size() > 0 ? text : "none";
  endfunction

  // Flips seen from edge first up to the last edge driven, against the edges expected
  task automatic expect_flips(int first, int expected[$], string what);
    int seen[$];
    settle();
    checks++;
    seen = flip_edges.find with (item >= first);
    if (edge_list(seen) != edge_list(expected))
      error($sformatf("%s: toggle flipped at edges %s from edge %0d on, expected %s",
                      what, edge_list(seen), first, edge_list(expected)));
  endtask

  // Held values as the monitor read them after the flip at the given edge
  task automatic expect_flip_values(int flip_edge, bytes_t values, string what);
    settle();
    check_flip(flip_edge, to_msa(values),
               $sformatf("%s: no flip at edge %0d to read the held values from", what, flip_edge),
               $sformatf("%s: at the flip of edge %0d, ", what, flip_edge));
  endtask

  // CASES
  task automatic begin_case(string name);
    case_name = name;
    cases++;
    stream.delete();
    idle(2);
    rst_n_next = 0;
    idle(3);
    rst_n_next = 1;
    idle(3);
    sent.delete();
    symbol_edge.delete();
    flip_edges.delete();
    flip_values.delete();
    error_edges.delete();
    fall_edges.delete();
    held_rise_edge = -1;
    unknown_reported = 0;
    expect_held({}, "held values after reset");
    expect_msa_held(0, "after reset");
  endtask

  // Reference for the case: runs the interface note's MSA rules over every pair sent, and compares the
  // taken MSAs, flips, msa_held and pulses with what the monitor saw. A resend falls due at the first edge
  // that reads out_in_reset low after reading it high, and flips at the first L5 edge from then on with no
  // MSA partly received after that edge's pair and four cycles since the last flip. An MSA with only its SS,
  // or with more than 24 data bytes, does not hold the resend back. A take before then serves as the resend.
  task automatic end_case();
    int expected_flips[$];
    msa_t expected_values[$];
    int resend_flips[$];
    msa_t resend_values[$];
    int resend_falls[$];
    bit out_driven[int];
    int expected_pulses = 0;
    msa_t shadow = '0;
    msa_t held = '0;
    bit in_msa = 0;
    int count = 0;
    int last_flip = -1000;
    int first_take = -1;
    bit resend_due = 0;
    int due_fall = -1;

    idle(10);
    settle();

    foreach (sent[index]) out_driven[sent[index].edge_number] = sent[index].out_reset;

    foreach (sent[index]) begin
      PairRecord record = sent[index];
      int capture_edge = record.edge_number + CAPTURE_DELAY;
      bit reads_low = out_driven.exists(capture_edge - 1) && !out_driven[capture_edge - 1];
      bit read_high = out_driven.exists(capture_edge - 2) && out_driven[capture_edge - 2];
      bit discarded = 0;
      bit complete = 0;
      bit partly_received;
      msa_t complete_values;

      // Link reset
      if (record.link_reset) begin
        in_msa = 0;
        count = 0;
        held = '0;
        resend_due = 0;
        last_flip = -1000;
        continue;
      end

      if (read_high && reads_low && !resend_due) begin
        resend_due = 1;
        due_fall = capture_edge - 1;
      end
      if (record.restart) in_msa = 0;

      foreach (record.symbols[position]) begin
        symbol_t symbol = record.symbols[position];
        if (symbol.control) begin
          case (symbol.value)
            SS: begin
              if (in_msa) discarded = 1;
              in_msa = 1;
              count = 0;
            end
            SE: begin
              if (in_msa && count == 24) begin
                complete = 1;
                complete_values = shadow;
              end else if (in_msa) begin
                discarded = 1;
              end
              in_msa = 0;
            end
            BS, BE: begin
              if (in_msa) discarded = 1;
              in_msa = 0;
            end
            default: ;
          endcase
        end else if (in_msa) begin
          if (count < 24) shadow[count] = symbol.value;
          if (count < 25) count++;
        end
      end
      partly_received = in_msa && count > 0 && count <= 24;

      if (complete && capture_edge - last_flip >= FLIP_SPACING) begin
        expected_flips.push_back(capture_edge);
        expected_values.push_back(complete_values);
        held = complete_values;
        last_flip = capture_edge;
        resend_due = 0;
        if (first_take < 0) first_take = capture_edge;
      end else if (resend_due && reads_low && !partly_received && capture_edge - last_flip >= FLIP_SPACING) begin
        resend_flips.push_back(capture_edge);
        resend_values.push_back(held);
        resend_falls.push_back(due_fall);
        last_flip = capture_edge;
        resend_due = 0;
      end
      if (discarded) expected_pulses++;
    end

    checks++;
    if (resend_due)
      error($sformatf("case layout: out_in_reset fell at edge %0d, and the case ended before its resend", due_fall));

    // Taken MSAs
    foreach (expected_flips[index])
      check_flip(expected_flips[index], expected_values[index],
                 $sformatf("the MSA complete in the pair of edge %0d was not taken (no toggle flip at edge %0d)",
                           expected_flips[index] - CAPTURE_DELAY, expected_flips[index]),
                 $sformatf("held MSA after the flip at edge %0d: ", expected_flips[index]));

    // Resends
    foreach (resend_flips[index])
      check_flip(resend_flips[index], resend_values[index],
                 $sformatf("out_in_reset fell at edge %0d, and the toggle did not flip for the resend at edge %0d",
                           resend_falls[index], resend_flips[index]),
                 $sformatf("held values changed at the resend flip of edge %0d: ", resend_flips[index]));

    // Flips with no MSA to take and no resend
    foreach (flip_edges[index]) begin
      int expected[$];
      int resend[$];
      expected = expected_flips.find_first_index with (item == flip_edges[index]);
      resend = resend_flips.find_first_index with (item == flip_edges[index]);
      checks++;
      if (expected.size() == 0 && resend.size() == 0)
        error($sformatf("toggle flipped at edge %0d with no MSA to take and no resend due", flip_edges[index]));
    end

    // msa_held
    checks++;
    if (held_rise_edge != first_take) begin
      if (first_take < 0) error($sformatf("msa_held rose at edge %0d, but no MSA was taken", held_rise_edge));
      else error($sformatf("msa_held rose at edge %0d, expected at the first take, edge %0d",
                           held_rise_edge, first_take));
    end

    // Pulses
    checks++;
    if (error_edges.size() != expected_pulses)
      error($sformatf("msa_error_event pulsed %0d times, expected %0d (cycles that discard an MSA)",
                      error_edges.size(), expected_pulses));

    checks++;
    if (held_bytes() !== held) error($sformatf("held values at the end: %s", msa_difference(held_bytes(), held)));

    $display("case %s: %0d MSAs taken, %0d discarding cycles, %0d resend flips, %0d cycles",
             case_name, expected_flips.size(), expected_pulses, resend_flips.size(), sent.size());
  endtask

  // One whole MSA, taken at L5 of its SE pair
  task automatic case_basic();
    bytes_t first = random_bytes(24);
    begin_case("basic");
    send_msa(first, 7, 2);
    expect_held(first, "24-byte MSA");
    expect_msa_held(1, "after the first MSA");
    idle(4);
    end_case();
  endtask

  // 23, 24 and 25 bytes with 0 to 7 of their bytes in the SE pair, then longer ones
  task automatic case_length();
    int lengths[6] = '{0, 1, 26, 40, 56, 280};
    bytes_t taken;
    begin_case("length");
    for (int position = 0; position < 8; position++) begin
      int mark = error_edges.size();
      taken = random_bytes(24);
      send_msa(random_bytes(23), position);
      send_msa(random_bytes(25), position);
      send_msa(taken, position);
      expect_held(taken, $sformatf("24 bytes with %0d in the SE pair", position));
      expect_pulses(mark, 2, $sformatf("23 and 25 bytes with %0d in the SE pair", position));
    end
    foreach (lengths[index]) begin
      int mark = error_edges.size();
      send_msa(random_bytes(lengths[index]), 3);
      expect_held(taken, $sformatf("after an MSA of %0d bytes", lengths[index]));
      expect_pulses(mark, 1, $sformatf("MSA of %0d bytes", lengths[index]));
    end
    end_case();
  endtask

  // Second MSA ending three cycles after the first: not taken, not counted. Four cycles: taken.
  task automatic case_three_cycles();
    begin_case("three_cycles_apart");
    for (int position = 0; position < 8; position++) begin
      bytes_t first = random_bytes(24);
      bytes_t second = random_bytes(24);
      int mark = error_edges.size();
      int first_end = push_msa(first, position);
      int second_end = push_msa(second);
      int spacing;
      send();
      idle(6);
      spacing = symbol_edge[second_end] - symbol_edge[first_end];
      check_layout(spacing == (position < 6 ? 3 : 4),
                   $sformatf("second MSA ends %0d cycles after the first", spacing));
      if (position < 6) expect_held(first, $sformatf("second MSA 3 cycles later, first SE at byte %0d", position));
      else expect_held(second, $sformatf("second MSA 4 cycles later, first SE at byte %0d", position));
      expect_pulses(mark, 0, "two whole MSAs");
    end
    end_case();
  endtask

  // [last bytes of A, SE, SS, first bytes of B]: A is held whole, B later
  task automatic case_split_pair();
    begin_case("split_pair");
    for (int tail = 1; tail <= 6; tail++) begin
      bytes_t first = random_bytes(24);
      bytes_t second = random_bytes(24);
      bytes_t head;
      bytes_t rest;
      split_bytes(second, 6 - tail, head, rest);
      void'(push_msa(first, tail));
      push_msa_start_to_pair_end(head, "B's first bytes do not end the pair");
      send();
      idle(2);
      expect_held(first, $sformatf("A with %0d bytes in the pair of SE, SS and %0d bytes of B", tail, 6 - tail));
      idle(4);

      void'(push_msa_end(rest));
      send();
      idle(5);
      expect_held(second, $sformatf("B after %0d of its bytes shared A's SE pair", 6 - tail));
    end
    end_case();
  endtask

  // out_in_reset falls four edges on, with the MSA open after its head
  task automatic open_msa_across_resend(bytes_t head, string what);
    hold_output_reset(4);
    fall_plan = edge_number + 4;
    push_msa_start(head);
    send();
    idle(12);
    expect_flips(fall_plan, {}, what);
  endtask

  // Resend before any MSA: msa_held stays 0. Then the first MSA raises it, and a resend keeps it.
  task automatic case_resend();
    bytes_t first = random_bytes(24);
    bytes_t second = random_bytes(24);
    int fall;
    begin_case("resend");
    pulse_output_reset(6);
    expect_msa_held(0, "out_in_reset fell before any MSA");
    expect_held({}, "out_in_reset fell before any MSA");

    // out_in_reset high across the end of a link reset
    rst_n_next = 0;
    hold_output_reset(3);
    rst_n_next = 1;
    pulse_output_reset(5);
    expect_msa_held(0, "out_in_reset fell after a link reset, before any MSA");

    send_msa(first, 5, 2);
    expect_msa_held(1, "first MSA after the resend");
    expect_held(first, "first MSA after the resend");
    idle(6);

    pulse_output_reset(4);
    expect_msa_held(1, "resend with an MSA held");
    expect_held(first, "resend with an MSA held");
    expect_flips(fall_edges[$], {fall_edges[$] + RESEND_DELAY}, "resend with an MSA held");

    send_msa(second, 2, 6);
    expect_held(second, "MSA after the resend");

    // MSAs whose L5 edge is three and four cycles after the first edge that reads out_in_reset low. At three
    // cycles the SS is at L5 by that edge, so the resend waits and the take stands in for it.
    for (int gap = 3; gap <= 4; gap++) begin
      bytes_t late = random_bytes(24);
      string what = $sformatf("MSA ending %0d cycles after out_in_reset is read low", gap);
      int resend_edge;
      int first_pair;
      int expected[$];
      hold_output_reset(4);
      fall_plan = edge_number + 8;
      resend_edge = fall_plan + RESEND_DELAY;
      first_pair = resend_edge + gap - CAPTURE_DELAY - 3;
      idle(first_pair - 1 - edge_number);
      send_msa(late, 7, 6);
      if (gap >= FLIP_SPACING) expected.push_back(resend_edge);
      expected.push_back(resend_edge + gap);
      expect_held(late, what);
      expect_flips(fall_plan, expected, what);
      second = late;
      idle(6);
    end

    // Resend while an MSA is open, which completes 40 cycles later and is sent instead
    begin
      bytes_t open_msa = random_bytes(24);
      bytes_t head;
      bytes_t rest;
      int end_index;
      split_bytes(open_msa, 7, head, rest);
      open_msa_across_resend(head, "resend while an MSA is open");
      expect_held(second, "resend while an MSA is open");
      idle(28);
      end_index = push_msa_end(rest);
      send();
      idle(6);
      expect_held(open_msa, "MSA open across the resend");
      expect_flips(fall_plan, {capture_edge_of(end_index)}, "MSA open across the resend");
      second = open_msa;
    end

    // The same with 25 bytes: the resend flips at the SE that discards them
    begin
      bytes_t long_msa = random_bytes(25);
      bytes_t head;
      bytes_t rest;
      int mark = error_edges.size();
      int end_index;
      split_bytes(long_msa, 7, head, rest);
      open_msa_across_resend(head, "resend while a 25-byte MSA is open");
      end_index = push_msa_end(rest);
      send();
      idle(6);
      expect_held(second, "resend after a 25-byte MSA");
      expect_pulses(mark, 1, "25-byte MSA open across the resend");
      expect_flips(fall_plan, {capture_edge_of(end_index)}, "resend at the SE of a 25-byte MSA");
    end

    // SS alone at the end of the pair that is at L5 on the first edge that reads out_in_reset low. The resend
    // does not wait for it, and the MSA still ends four cycles later and is taken.
    begin
      bytes_t fresh = random_bytes(24);
      int start_index;
      int end_index;
      int resend_edge;
      hold_output_reset(4);
      pad_to(7);
      start_index = push(1, SS);
      end_index = push_msa_end(fresh);
      fall_plan = edge_number + 1 + CAPTURE_DELAY - RESEND_DELAY;
      resend_edge = fall_plan + RESEND_DELAY;
      send();
      idle(6);
      check_layout(capture_edge_of(start_index) == resend_edge,
                   "the SS pair is not at L5 on the first edge that reads out_in_reset low");
      expect_flips(fall_plan, {resend_edge, capture_edge_of(end_index)},
                   "resend with an SS alone at the end of its pair");
      expect_flip_values(resend_edge, second, "resend with an SS alone at the end of its pair");
      expect_held(fresh, "MSA whose SS was alone at the resend");
      second = fresh;
    end

    // 31 bytes open when out_in_reset is first read low. The resend does not wait, and the SE later discards
    // the MSA without a flip.
    begin
      int mark = error_edges.size();
      int last_index;
      int resend_edge;
      hold_output_reset(4);
      push_msa_start(random_bytes(30));
      last_index = push(0, 8'($urandom));
      fall_plan = edge_number + stream.size() / 8 + CAPTURE_DELAY - RESEND_DELAY;
      resend_edge = fall_plan + RESEND_DELAY;
      send();
      idle(8);
      check_layout(capture_edge_of(last_index) == resend_edge,
                   "the 31st byte is not at L5 on the first edge that reads out_in_reset low");
      expect_flips(fall_plan, {resend_edge}, "resend with 31 bytes open");
      expect_held(second, "resend with 31 bytes open");

      void'(push_msa_end(random_bytes(3)));
      send();
      idle(5);
      expect_pulses(mark, 1, "MSA of 34 bytes open across the resend");
      expect_flips(fall_plan, {resend_edge}, "SE of an MSA of 34 bytes after the resend");
      expect_held(second, "SE of an MSA of 34 bytes after the resend");
    end

    // out_in_reset read low one cycle after a take
    begin
      bytes_t taken = random_bytes(24);
      int end_index;
      hold_output_reset(4);
      end_index = push_msa(taken, 7);
      fall_plan = edge_number + stream.size() / 8 + CAPTURE_DELAY;
      send();
      idle(10);
      check_layout(capture_edge_of(end_index) == fall_plan,
                   "the take is not at the edge that drives out_in_reset low");
      expect_held(taken, "resend one cycle after a take");
      expect_flips(fall_plan, {fall_plan, fall_plan + FLIP_SPACING}, "resend one cycle after a take");
      second = taken;
    end

    // Two output resets: out_in_reset falls, rises for two cycles and falls again
    hold_output_reset(4);
    out_in_reset_next = 0;
    idle(1);
    fall = edge_number;
    pulse_output_reset(2);
    expect_held(second, "two output resets");
    expect_flips(fall, {fall + RESEND_DELAY, fall + RESEND_DELAY + FLIP_SPACING}, "two output resets");

    // Resend while an MSA is open on one slot: the wait lasts until the MSA is taken
    begin
      bytes_t slow = random_bytes(24);
      int end_index;
      hold_output_reset(4);
      end_index = push_msa(slow);
      fall_plan = edge_number + 40;
      send_one_slot(9);
      idle(3);
      expect_held(slow, "MSA on one slot open across the resend");
      expect_flips(fall_plan, {capture_edge_of(end_index)}, "MSA on one slot open across the resend");
    end
    end_case();
  endtask

  // Pair after an open MSA: SS SS SS, a data byte, the codes given and the SS of a whole MSA
  task automatic discard_many_in_pair(logic [7:0] codes[$], string what);
    bytes_t taken = random_bytes(24);
    push_msa_start_to_pair_end(random_bytes(15));
    push_controls({SS, SS, SS});
    void'(push(0, 8'h11));
    push_controls(codes);
    void'(push_msa(taken));
    send_expecting_pulses(1, what);
    expect_held(taken, "MSA begun by the last SS of that pair");
  endtask

  // Several MSAs discarded in one pair: one pulse
  task automatic case_one_pulse();
    bytes_t taken = random_bytes(24);
    begin_case("one_pulse_a_cycle");

    // SS restarts an open MSA
    push_msa_start(random_bytes(10));
    void'(push_msa(taken));
    send_expecting_pulses(1, "an SS restarts an open MSA");
    expect_held(taken, "MSA begun by the restarting SS");

    // open MSA, then SS SS SS d SS SS d d, the last MSA completed later
    discard_many_in_pair({SS}, "five MSAs discarded by SS in one pair");

    // open MSA, then SS SS SS d SS SE SS SS, then a whole MSA from the last SS
    discard_many_in_pair({SS, SE, SS}, "six MSAs discarded by SS and SE in one pair");

    // SS and BE in one pair, the line after it ended by BS
    pad_to(5);
    push_msa_start_to_pair_end(random_bytes(10));
    push_msa_start(random_bytes(2));
    push_line(12);
    push_data(random_bytes(3));
    send_expecting_pulses(1, "MSAs ended by SS and by BE in one pair");

    // discards in two successive pairs, by SE, then by SS and SE
    void'(push_msa(random_bytes(4)));
    push_msa_start({8'h22, 8'h33});
    void'(push_msa_end(random_bytes(3)));
    send_expecting_pulses(2, "MSAs ended short by SE in two successive pairs");

    push_msa_start(random_bytes(6));
    push_msa_start(random_bytes(3));
    push_controls({SS, SE});
    push_data(random_bytes(3));
    send_expecting_pulses(2, "MSAs restarted by SS in two successive pairs");

    // a take and a discard in one pair
    taken = random_bytes(24);
    void'(push_msa(taken, 2));
    push_controls({SS, SE});
    send_expecting_pulses(1, "an empty MSA after a taken one in its pair");
    expect_held(taken, "MSA taken in a pair that also discards one");
    end_case();
  endtask

  // BS or BE inside an MSA ends and discards it, also after 24 bytes
  task automatic case_blanking_inside();
    bytes_t first = random_bytes(24);
    bytes_t last = random_bytes(24);
    int ends[4] = '{12, 20, 24, 24};
    logic [7:0] codes[4] = '{BS, BE, BS, BE};
    begin_case("bs_be_inside");
    send_msa(first, 4);
    foreach (ends[index]) begin
      string code = codes[index] == BS ? "BS" : "BE";
      pad_to(index * 2);
      push_msa_start(random_bytes(ends[index]));
      if (codes[index] == BE) push_line(16);
      else void'(push(1, BS));
      push_data(random_bytes(3));
      send_expecting_pulses(1, $sformatf("%s after %0d MSA bytes", code, ends[index]));
      expect_held(first, $sformatf("held MSA after %s inside an MSA", code));
    end
    send_msa(last, 6);
    expect_held(last, "MSA after the discarded ones");
    end_case();
  endtask

  // Stream on one slot: four bytes every 32 cycles
  task automatic case_one_slot();
    bytes_t first = random_bytes(24);
    bytes_t second = random_bytes(24);
    begin_case("one_slot");
    send_msa_on_slot(first, 5);
    expect_held(first, "MSA on slot 5");
    send_msa_on_slot(second, 8);
    expect_held(second, "MSA on slot 8");
    void'(push_msa(random_bytes(25)));
    send_one_slot(8);
    send_msa_on_slot(random_bytes(23), 63);
    expect_held(second, "after 25 and 23 bytes on one slot");
    end_case();
  endtask

  // A restart drops the open MSA without a pulse
  task automatic case_restart();
    bytes_t first = random_bytes(24);
    bytes_t second = random_bytes(24);
    int mark;
    begin_case("restart");
    push_msa_start(random_bytes(15));
    send();
    mark = error_edges.size();
    void'(push_msa(first));
    send(1);
    idle(5);
    expect_held(first, "MSA that begins in the restart pair");

    push_msa_start(random_bytes(7));
    send();
    idle(2);
    void'(push(1, SF));
    send(1);
    idle(3);
    send_msa(second, 0);
    expect_held(second, "MSA after a restart in an idle pair");
    expect_pulses(mark, 0, "MSAs dropped by a restart");
    end_case();
  endtask

  // Back-to-back MSAs with random gaps, some of 25 bytes; the reference decides which are taken
  task automatic case_burst();
    begin_case("burst");
    for (int index = 0; index < 40; index++) begin
      repeat ($urandom_range(12)) void'(push(1, SF));
      void'(push_msa(random_bytes($urandom_range(5) == 0 ? 25 : 24)));
    end
    send();
    end_case();
  endtask

  // RUN
  initial begin
    #(PERIOD * 100000);
    error("time-out");
    $display("UNIT FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    case_basic();
    case_length();
    case_three_cycles();
    case_split_pair();
    case_resend();
    case_one_pulse();
    case_blanking_inside();
    case_one_slot();
    case_restart();
    case_burst();

    $display("%0d cases, %0d checks, %0d errors", cases, checks, errors);
    if (errors == 0 && checks > 0) $display("UNIT PASS");
    else $display("UNIT FAIL with %0d errors", errors);
    $finish;
  end

endmodule
