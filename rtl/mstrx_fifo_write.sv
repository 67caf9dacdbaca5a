// Link-domain half of a stream FIFO: word and mark pointers, publication and space.
module mstrx_fifo_write (
  input  logic       link_clk,
  input  logic       link_reset_n,
  input  logic       link_flush,
  input  logic [1:0] word_start,
  input  logic       close,
  input  logic       close_sof,
  input  logic       close_eol,
  input  logic       close_short,
  input  logic [8:0] leave_pointer,       // synchronized, binary
  input  logic [4:0] mark_read_pointer,   // synchronized, binary
  output logic       mark_push,
  output logic [3:0] mark_slot,
  output logic [10:0] mark_entry,
  output logic [8:0] data_gray,
  output logic [4:0] mark_gray,
  output logic       line_space,
  output logic       word_space
);

  logic [8:0] start_pointer;   // words started
  logic [8:0] close_pointer;   // words settled
  logic [8:0] publish_pointer [2];
  logic [3:0] mark_low;
  logic [4:0] mark_pointer;
  logic [8:0] start_next;
  logic [8:0] close_next;
  logic [4:0] mark_next;
  logic [8:0] words_used;
  logic [4:0] marks_used;
  logic       mark_full;
  logic       line_space_q;
  logic       word_space_q;

  // WORD AND MARK POINTERS
  assign mark_full = (mark_pointer - mark_read_pointer) == 5'd16;
  assign mark_push = close && (close_sof || close_eol) && !mark_full && !link_flush;
  assign mark_slot = mark_pointer[3:0];
  assign mark_entry = {close_pointer[7:0], close_sof, close_eol, close_eol && close_short};

  assign start_next = start_pointer + 9'(word_start);
  assign close_next = close_pointer + 9'(close);
  assign mark_next = mark_pointer + 5'(mark_push);

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      start_pointer <= '0;
      close_pointer <= '0;
      mark_low <= '0;
    end else if (link_flush) begin
      start_pointer <= '0;
      close_pointer <= '0;
      mark_low <= '0;
    end else begin
      start_pointer <= start_next;
      close_pointer <= close_next;
      mark_low <= mark_next[3:0];
    end
  end

  // The top bits of a binary count and its Gray code are equal
  assign mark_pointer = {mark_gray[4], mark_low};

  // PUBLICATION
  // A mark is published at the edge that writes it and its word three link cycles later. The output
  // domain then sees the mark at least one cycle before the word, even when the two synchronizers
  // resolve apart, which its head register needs.
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      mark_gray <= '0;
      publish_pointer <= '{default: '0};
      data_gray <= '0;
    end else if (link_flush) begin
      mark_gray <= '0;
      publish_pointer <= '{default: '0};
      data_gray <= '0;
    end else begin
      mark_gray <= mark_next ^ (mark_next >> 1);
      publish_pointer[0] <= close_pointer;
      publish_pointer[1] <= publish_pointer[0];
      data_gray <= publish_pointer[1] ^ (publish_pointer[1] >> 1);
    end
  end

  // SPACE
  // The packer decides a cycle before its write reaches us and starts up to two words a cycle, so
  // four uncounted word starts are allowed for. Marks are pushed only when words settle, so a line
  // start allows for the marks still owed by the three other words that the packer can hold, its own
  // two and one push seen late.
  assign words_used = start_next - leave_pointer;
  assign marks_used = mark_next - mark_read_pointer;

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      word_space_q <= 1'b0;
      line_space_q <= 1'b0;
    end else if (link_flush) begin
      word_space_q <= 1'b0;
      line_space_q <= 1'b0;
    end else begin
      word_space_q <= words_used <= 9'd252;
      line_space_q <= words_used <= 9'd252 && marks_used <= 5'd10;
    end
  end

  assign word_space = word_space_q && !link_flush;
  assign line_space = line_space_q && !link_flush;

endmodule
