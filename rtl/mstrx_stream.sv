// One stream: extractor, packer, FIFO with its SRAMs, and rate regenerator.
module mstrx_stream (
  // LINK DOMAIN
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        link_flush,
  input  logic        out_in_reset,
  input  logic [63:0] slot_data,
  input  logic [7:0]  slot_control,
  input  logic [1:0]  slot_select,
  input  logic        slot_restart,
  output logic [23:0] msa_mvid,
  output logic [23:0] msa_nvid,
  output logic [15:0] msa_htotal,
  output logic [15:0] msa_vtotal,
  output logic [15:0] msa_hstart,
  output logic [15:0] msa_vstart,
  output logic [15:0] msa_hsync,
  output logic [15:0] msa_vsync,
  output logic [15:0] msa_hwidth,
  output logic [15:0] msa_vheight,
  output logic [7:0]  msa_misc0,
  output logic [7:0]  msa_misc1,
  output logic        msa_error_event,
  output logic [1:0]  drop_count,
  output logic        discarding,

  // OUTPUT DOMAIN
  input  logic        out_clk,
  input  logic        out_reset_n,
  input  logic        out_flush,
  input  logic        link_in_reset,
  input  logic [8:0]  start_level,
  input  logic [8:0]  fill_target,
  input  logic [3:0]  trim_shift,
  output logic [8:0]  fill,
  output logic        rate_loaded,
  output logic        started,
  output logic        link_side_reset,
  output logic        underrun_event,
  output logic [63:0] str_data,
  output logic        str_valid,
  output logic        str_sof,
  output logic        str_eol,

  input  logic        scan_en
);

  logic [119:0] append_data;
  logic         append_valid;
  logic         append_continues;
  logic         append_new_word;
  logic         append_first;
  logic         append_sof;
  logic         append_full;
  logic         append_spill;
  logic         append_end;
  logic         append_low;
  logic         append_high;
  logic         spill_high;
  logic [55:0]  start_data;
  logic         start_valid;
  logic         start_sof;
  logic         start_end;
  logic         start_high;
  logic         open_end;
  logic [1:0]   lost_lines;
  logic [1:0]       write_enable;
  logic [1:0][7:0]  write_address;
  logic [1:0][31:0] write_data;
  logic [1:0]   word_start;
  logic         close;
  logic         close_sof;
  logic         close_eol;
  logic         close_short;
  logic         line_space;
  logic         word_space;
  logic         credit;
  logic         between_lines;
  logic         msa_toggle;
  logic         msa_held;

  mstrx_extract u_extract (
    .clk              (link_clk),
    .rst_n            (link_reset_n),
    .scan_en          (scan_en),
    .out_in_reset     (out_in_reset),
    .slot_data        (slot_data),
    .slot_control     (slot_control),
    .slot_select      (slot_select),
    .slot_restart     (slot_restart),
    .append_data      (append_data),
    .append_valid     (append_valid),
    .append_continues (append_continues),
    .append_new_word  (append_new_word),
    .append_first     (append_first),
    .append_sof       (append_sof),
    .append_full      (append_full),
    .append_spill     (append_spill),
    .append_end       (append_end),
    .append_low       (append_low),
    .append_high      (append_high),
    .spill_high       (spill_high),
    .start_data       (start_data),
    .start_valid      (start_valid),
    .start_sof        (start_sof),
    .start_end        (start_end),
    .start_high       (start_high),
    .open_end         (open_end),
    .lost_lines       (lost_lines),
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

  mstrx_pack u_pack (
    .clk              (link_clk),
    .rst_n            (link_reset_n),
    .scan_en          (scan_en),
    .link_flush       (link_flush),
    .append_data      (append_data),
    .append_valid     (append_valid),
    .append_continues (append_continues),
    .append_new_word  (append_new_word),
    .append_first     (append_first),
    .append_sof       (append_sof),
    .append_full      (append_full),
    .append_spill     (append_spill),
    .append_end       (append_end),
    .append_low       (append_low),
    .append_high      (append_high),
    .spill_high       (spill_high),
    .start_data       (start_data),
    .start_valid      (start_valid),
    .start_sof        (start_sof),
    .start_end        (start_end),
    .start_high       (start_high),
    .open_end         (open_end),
    .lost_lines       (lost_lines),
    .msa_held         (msa_held),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .word_start       (word_start),
    .close            (close),
    .close_sof        (close_sof),
    .close_eol        (close_eol),
    .close_short      (close_short),
    .line_space       (line_space),
    .word_space       (word_space),
    .drop_count       (drop_count),
    .discarding       (discarding)
  );

  mstrx_stream_fifo u_fifo (
    .link_clk        (link_clk),
    .link_reset_n    (link_reset_n),
    .link_flush      (link_flush),
    .out_clk         (out_clk),
    .out_reset_n     (out_reset_n),
    .out_flush       (out_flush),
    .link_in_reset   (link_in_reset),
    .scan_en         (scan_en),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .word_start      (word_start),
    .close           (close),
    .close_sof       (close_sof),
    .close_eol       (close_eol),
    .close_short     (close_short),
    .line_space      (line_space),
    .word_space      (word_space),
    .credit          (credit),
    .start_level     (start_level),
    .discarding      (discarding),
    .fill            (fill),
    .started         (started),
    .between_lines   (between_lines),
    .underrun_event  (underrun_event),
    .link_side_reset (link_side_reset),
    .str_data        (str_data),
    .str_valid       (str_valid),
    .str_sof         (str_sof),
    .str_eol         (str_eol)
  );

  mstrx_regen u_regen (
    .out_clk       (out_clk),
    .out_reset_n   (out_reset_n),
    .out_flush     (out_flush),
    .link_in_reset (link_in_reset),
    .scan_en       (scan_en),
    .msa_mvid      (msa_mvid),
    .msa_nvid      (msa_nvid),
    .msa_misc0     (msa_misc0),
    .msa_toggle    (msa_toggle),
    .fill_target   (fill_target),
    .trim_shift    (trim_shift),
    .fill          (fill),
    .started       (started),
    .between_lines (between_lines),
    .credit        (credit),
    .rate_loaded   (rate_loaded)
  );

endmodule
