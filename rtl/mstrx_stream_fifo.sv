// One stream's FIFO: two SRAMs, both pointer halves, the mark queue and the stream port.
module mstrx_stream_fifo (
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        link_flush,
  input  logic        out_clk,
  input  logic        out_reset_n,
  input  logic        out_flush,
  input  logic        link_in_reset,
  input  logic        scan_en,

  // packer, link domain
  input  logic [1:0]       write_enable,     // index 0 for u_sram_lo
  input  logic [1:0][7:0]  write_address,
  input  logic [1:0][31:0] write_data,
  input  logic [1:0]  word_start,
  input  logic        close,
  input  logic        close_sof,
  input  logic        close_eol,
  input  logic        close_short,
  output logic        line_space,
  output logic        word_space,

  // regenerator and configuration, output domain
  input  logic        credit,
  input  logic [8:0]  start_level,
  input  logic        discarding,         // link domain level
  output logic [8:0]  fill,
  output logic        started,
  output logic        between_lines,
  output logic        underrun_event,
  output logic        link_side_reset,

  // stream port
  output logic [63:0] str_data,
  output logic        str_valid,
  output logic        str_sof,
  output logic        str_eol
);

  logic [8:0]   data_gray;
  logic [4:0]   mark_gray;
  logic [8:0]   leave_gray;
  logic [4:0]   mark_read_gray;
  logic [8:0]   write_pointer;
  logic [4:0]   mark_write_pointer;
  logic [8:0]   leave_pointer;
  logic [4:0]   mark_read_pointer;
  logic         mark_push;
  logic [3:0]   mark_slot;
  logic [10:0]  mark_entry;
  logic [175:0] mark_entries;
  logic         read_enable;
  logic [7:0]   read_address;
  logic [63:0]  read_data;

  assign link_side_reset = link_in_reset;

  // MEMORIES
  mstrx_sram_2p u_sram_lo (
    .wr_clk  (link_clk),
    .wr_en   (write_enable[0]),
    .wr_addr (write_address[0]),
    .wr_data (write_data[0]),
    .rd_clk  (out_clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data[31:0])
  );

  mstrx_sram_2p u_sram_hi (
    .wr_clk  (link_clk),
    .wr_en   (write_enable[1]),
    .wr_addr (write_address[1]),
    .wr_data (write_data[1]),
    .rd_clk  (out_clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data[63:32])
  );

  // LINK DOMAIN
  mstrx_fifo_write u_write (
    .link_clk          (link_clk),
    .link_reset_n      (link_reset_n),
    .link_flush        (link_flush),
    .word_start        (word_start),
    .close             (close),
    .close_sof         (close_sof),
    .close_eol         (close_eol),
    .close_short       (close_short),
    .leave_pointer     (leave_pointer),
    .mark_read_pointer (mark_read_pointer),
    .mark_push         (mark_push),
    .mark_slot         (mark_slot),
    .mark_entry        (mark_entry),
    .data_gray         (data_gray),
    .mark_gray         (mark_gray),
    .line_space        (line_space),
    .word_space        (word_space)
  );

  mstrx_mark_queue u_marks (
    .link_clk   (link_clk),
    .scan_en    (scan_en),
    .push       (mark_push),
    .push_slot  (mark_slot),
    .push_entry (mark_entry),
    .entries    (mark_entries)
  );

  mstrx_gray_sync #(.WIDTH(9)) u_leave_sync (
    .clk        (link_clk),
    .rst_n      (link_reset_n),
    .flush      (link_flush),
    .gray_in    (leave_gray),
    .binary_out (leave_pointer)
  );

  mstrx_gray_sync #(.WIDTH(5)) u_mark_read_sync (
    .clk        (link_clk),
    .rst_n      (link_reset_n),
    .flush      (link_flush),
    .gray_in    (mark_read_gray),
    .binary_out (mark_read_pointer)
  );

  // OUTPUT DOMAIN
  mstrx_gray_sync #(.WIDTH(9)) u_write_sync (
    .clk        (out_clk),
    .rst_n      (out_reset_n),
    .flush      (out_flush),
    .gray_in    (data_gray),
    .binary_out (write_pointer)
  );

  mstrx_gray_sync #(.WIDTH(5)) u_mark_write_sync (
    .clk        (out_clk),
    .rst_n      (out_reset_n),
    .flush      (out_flush),
    .gray_in    (mark_gray),
    .binary_out (mark_write_pointer)
  );

  mstrx_fifo_read u_read (
    .out_clk            (out_clk),
    .out_reset_n        (out_reset_n),
    .out_flush          (out_flush),
    .scan_en            (scan_en),
    .write_pointer      (write_pointer),
    .mark_write_pointer (mark_write_pointer),
    .mark_entries       (mark_entries),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .leave_gray         (leave_gray),
    .mark_read_gray     (mark_read_gray),
    .credit             (credit),
    .start_level        (start_level),
    .link_discarding    (discarding),
    .str_data           (str_data),
    .str_valid          (str_valid),
    .str_sof            (str_sof),
    .str_eol            (str_eol),
    .fill               (fill),
    .started            (started),
    .between_lines      (between_lines),
    .underrun_event     (underrun_event)
  );

endmodule
