// DisplayPort 1.4 MST main-link receiver with four lanes and four streams.
module mstrx #(
  parameter int DESKEW_DEPTH = 16
) (
  // LINK CLOCK DOMAIN
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [19:0] lane0_sym,
  input  logic [19:0] lane1_sym,
  input  logic [19:0] lane2_sym,
  input  logic [19:0] lane3_sym,

  // OUTPUT CLOCK DOMAIN
  input  logic        out_clk,
  input  logic        out_rst_n,
  output logic [63:0] str0_data,
  output logic        str0_valid,
  output logic        str0_sof,
  output logic        str0_eol,
  output logic [63:0] str1_data,
  output logic        str1_valid,
  output logic        str1_sof,
  output logic        str1_eol,
  output logic [63:0] str2_data,
  output logic        str2_valid,
  output logic        str2_sof,
  output logic        str2_eol,
  output logic [63:0] str3_data,
  output logic        str3_valid,
  output logic        str3_sof,
  output logic        str3_eol,

  // CONFIGURATION
  input  logic [15:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [15:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS AND FLUSH
  logic link_reset_n;
  logic out_reset_n;
  logic link_flush;
  logic out_flush;
  logic out_in_reset;
  logic link_in_reset;

  mstrx_reset_ctrl u_reset (
    .link_clk      (link_clk),
    .out_clk       (out_clk),
    .link_rst_n    (link_rst_n),
    .out_rst_n     (out_rst_n),
    .test_mode     (test_mode),
    .link_reset_n  (link_reset_n),
    .out_reset_n   (out_reset_n),
    .link_flush    (link_flush),
    .out_flush     (out_flush),
    .out_in_reset  (out_in_reset),
    .link_in_reset (link_in_reset)
  );

  // LANE FRONT END
  logic [19:0] lane_sym [4];
  logic [7:0]  lane_sr_found;
  logic [7:0]  lane_code_error;
  logic [7:0]  lane_disparity_error;
  logic [63:0] lane_data;
  logic [7:0]  lane_control;
  logic [7:0]  lane_error;
  logic [7:0]  lane_sr;
  logic [7:0]  lane_read_sr;
  logic [7:0]  lane_read_error;
  logic        read_load;
  logic        read_position;
  logic        read_loaded;
  logic [1:0]  descrambler_reset;

  assign lane_sym[0] = lane0_sym;
  assign lane_sym[1] = lane1_sym;
  assign lane_sym[2] = lane2_sym;
  assign lane_sym[3] = lane3_sym;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [15:0] pair_data;
    logic [1:0]  pair_control;
    logic [1:0]  pair_error;
    logic [1:0]  pair_sr;
    logic [1:0]  sr_found;
    logic [1:0]  code_error;
    logic [1:0]  disparity_error;
    logic [1:0]  read_sr;
    logic [1:0]  read_error;

    mstrx_lane #(
      .DESKEW_DEPTH (DESKEW_DEPTH)
    ) u_lane (
      .clk             (link_clk),
      .rst_n           (link_reset_n),
      .scan_en         (scan_en),
      .lane_sym        (lane_sym[lane]),
      .sr_found          (sr_found),
      .read_load         (read_load),
      .read_position     (read_position),
      .read_loaded       (read_loaded),
      .read_sr           (read_sr),
      .read_error        (read_error),
      .descrambler_reset (descrambler_reset),
      .pair_data         (pair_data),
      .pair_control      (pair_control),
      .pair_error        (pair_error),
      .pair_sr           (pair_sr),
      .code_error        (code_error),
      .disparity_error   (disparity_error)
    );

    // Byte 4p + lane holds this lane's symbol at position p
    for (genvar position = 0; position < 2; position++) begin : g_position
      assign lane_data[(4*position+lane)*8 +: 8]       = pair_data[position*8 +: 8];
      assign lane_control[4*position+lane]             = pair_control[position];
      assign lane_error[4*position+lane]               = pair_error[position];
      assign lane_sr[4*position+lane]                  = pair_sr[position];
      assign lane_sr_found[4*position+lane]            = sr_found[position];
      assign lane_code_error[4*position+lane]          = code_error[position];
      assign lane_disparity_error[4*position+lane]     = disparity_error[position];
      assign lane_read_sr[4*position+lane]             = read_sr[position];
      assign lane_read_error[4*position+lane]          = read_error[position];
    end
  end

  logic [63:0] lanes_data;
  logic [7:0]  lanes_control;
  logic [7:0]  lanes_error;
  logic        lanes_aligned;
  logic [7:0]  code_error_event;
  logic [7:0]  disparity_error_event;
  logic        align_lost_event;
  logic [5:0]  deskew [4];
  logic        locked;
  logic        lock_lost_event;
  logic        act_event;

  mstrx_align #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_align (
    .clk                   (link_clk),
    .rst_n                 (link_reset_n),
    .scan_en               (scan_en),
    .lock_lost_event       (lock_lost_event),
    .lane_sr_found         (lane_sr_found),
    .lane_code_error       (lane_code_error),
    .lane_disparity_error  (lane_disparity_error),
    .lane_data             (lane_data),
    .lane_control          (lane_control),
    .lane_error            (lane_error),
    .lane_sr               (lane_sr),
    .lane_read_sr          (lane_read_sr),
    .lane_read_error       (lane_read_error),
    .read_load             (read_load),
    .read_position         (read_position),
    .read_loaded           (read_loaded),
    .descrambler_reset     (descrambler_reset),
    .lanes_data            (lanes_data),
    .lanes_control         (lanes_control),
    .lanes_error           (lanes_error),
    .lanes_aligned         (lanes_aligned),
    .code_error_event      (code_error_event),
    .disparity_error_event (disparity_error_event),
    .align_lost_event      (align_lost_event),
    .deskew_l0             (deskew[0]),
    .deskew_l1             (deskew[1]),
    .deskew_l2             (deskew[2]),
    .deskew_l3             (deskew[3])
  );

  // FRAMER AND SLOT TABLES
  logic        table_write;
  logic        table_stream;
  logic [5:0]  table_slot;
  logic [5:0]  table_id;
  logic        table_done;
  logic [5:0]  table_read_slot;
  logic        table_read_stream;
  logic        table_read_active;
  logic [5:0]  table_read_id;
  logic [63:0] slot_data;
  logic [7:0]  slot_control;
  logic [1:0]  slot_select [4];
  logic        slot_restart [4];

  mstrx_framer u_framer (
    .clk               (link_clk),
    .rst_n             (link_reset_n),
    .scan_en           (scan_en),
    .lanes_data        (lanes_data),
    .lanes_control     (lanes_control),
    .lanes_error       (lanes_error),
    .lanes_aligned     (lanes_aligned),
    .table_write       (table_write),
    .table_stream      (table_stream),
    .table_slot        (table_slot),
    .table_id          (table_id),
    .table_read_slot   (table_read_slot),
    .table_read_stream (table_read_stream),
    .table_read_active (table_read_active),
    .table_read_id     (table_read_id),
    .table_done        (table_done),
    .slot_data         (slot_data),
    .slot_control      (slot_control),
    .slot_select_0     (slot_select[0]),
    .slot_select_1     (slot_select[1]),
    .slot_select_2     (slot_select[2]),
    .slot_select_3     (slot_select[3]),
    .slot_restart_0    (slot_restart[0]),
    .slot_restart_1    (slot_restart[1]),
    .slot_restart_2    (slot_restart[2]),
    .slot_restart_3    (slot_restart[3]),
    .locked            (locked),
    .lock_lost_event   (lock_lost_event),
    .act_event         (act_event)
  );

  // STREAMS
  logic [23:0] msa_mvid [4];
  logic [23:0] msa_nvid [4];
  logic [15:0] msa_htotal [4];
  logic [15:0] msa_vtotal [4];
  logic [15:0] msa_hstart [4];
  logic [15:0] msa_vstart [4];
  logic [15:0] msa_hsync [4];
  logic [15:0] msa_vsync [4];
  logic [15:0] msa_hwidth [4];
  logic [15:0] msa_vheight [4];
  logic [7:0]  msa_misc0 [4];
  logic [7:0]  msa_misc1 [4];
  logic        msa_error_event [4];
  logic [1:0]  drop_count [4];
  logic        discarding [4];
  logic [8:0]  start_level [4];
  logic [8:0]  fill_target [4];
  logic [3:0]  trim_shift [4];
  logic [8:0]  fill [4];
  logic        rate_loaded [4];
  logic        started [4];
  logic        link_side_reset [4];
  logic        underrun_event [4];

  mstrx_stream u_stream0 (
    .link_clk         (link_clk),
    .link_reset_n     (link_reset_n),
    .link_flush       (link_flush),
    .out_in_reset     (out_in_reset),
    .slot_data        (slot_data),
    .slot_control     (slot_control),
    .slot_select      (slot_select[0]),
    .slot_restart     (slot_restart[0]),
    .msa_mvid         (msa_mvid[0]),
    .msa_nvid         (msa_nvid[0]),
    .msa_htotal       (msa_htotal[0]),
    .msa_vtotal       (msa_vtotal[0]),
    .msa_hstart       (msa_hstart[0]),
    .msa_vstart       (msa_vstart[0]),
    .msa_hsync        (msa_hsync[0]),
    .msa_vsync        (msa_vsync[0]),
    .msa_hwidth       (msa_hwidth[0]),
    .msa_vheight      (msa_vheight[0]),
    .msa_misc0        (msa_misc0[0]),
    .msa_misc1        (msa_misc1[0]),
    .msa_error_event  (msa_error_event[0]),
    .drop_count       (drop_count[0]),
    .discarding       (discarding[0]),
    .out_clk          (out_clk),
    .out_reset_n      (out_reset_n),
    .out_flush        (out_flush),
    .link_in_reset    (link_in_reset),
    .start_level      (start_level[0]),
    .fill_target      (fill_target[0]),
    .trim_shift       (trim_shift[0]),
    .fill             (fill[0]),
    .rate_loaded      (rate_loaded[0]),
    .started          (started[0]),
    .link_side_reset  (link_side_reset[0]),
    .underrun_event   (underrun_event[0]),
    .str_data         (str0_data),
    .str_valid        (str0_valid),
    .str_sof          (str0_sof),
    .str_eol          (str0_eol),
    .scan_en          (scan_en)
  );

  mstrx_stream u_stream1 (
    .link_clk         (link_clk),
    .link_reset_n     (link_reset_n),
    .link_flush       (link_flush),
    .out_in_reset     (out_in_reset),
    .slot_data        (slot_data),
    .slot_control     (slot_control),
    .slot_select      (slot_select[1]),
    .slot_restart     (slot_restart[1]),
    .msa_mvid         (msa_mvid[1]),
    .msa_nvid         (msa_nvid[1]),
    .msa_htotal       (msa_htotal[1]),
    .msa_vtotal       (msa_vtotal[1]),
    .msa_hstart       (msa_hstart[1]),
    .msa_vstart       (msa_vstart[1]),
    .msa_hsync        (msa_hsync[1]),
    .msa_vsync        (msa_vsync[1]),
    .msa_hwidth       (msa_hwidth[1]),
    .msa_vheight      (msa_vheight[1]),
    .msa_misc0        (msa_misc0[1]),
    .msa_misc1        (msa_misc1[1]),
    .msa_error_event  (msa_error_event[1]),
    .drop_count       (drop_count[1]),
    .discarding       (discarding[1]),
    .out_clk          (out_clk),
    .out_reset_n      (out_reset_n),
    .out_flush        (out_flush),
    .link_in_reset    (link_in_reset),
    .start_level      (start_level[1]),
    .fill_target      (fill_target[1]),
    .trim_shift       (trim_shift[1]),
    .fill             (fill[1]),
    .rate_loaded      (rate_loaded[1]),
    .started          (started[1]),
    .link_side_reset  (link_side_reset[1]),
    .underrun_event   (underrun_event[1]),
    .str_data         (str1_data),
    .str_valid        (str1_valid),
    .str_sof          (str1_sof),
    .str_eol          (str1_eol),
    .scan_en          (scan_en)
  );

  mstrx_stream u_stream2 (
    .link_clk         (link_clk),
    .link_reset_n     (link_reset_n),
    .link_flush       (link_flush),
    .out_in_reset     (out_in_reset),
    .slot_data        (slot_data),
    .slot_control     (slot_control),
    .slot_select      (slot_select[2]),
    .slot_restart     (slot_restart[2]),
    .msa_mvid         (msa_mvid[2]),
    .msa_nvid         (msa_nvid[2]),
    .msa_htotal       (msa_htotal[2]),
    .msa_vtotal       (msa_vtotal[2]),
    .msa_hstart       (msa_hstart[2]),
    .msa_vstart       (msa_vstart[2]),
    .msa_hsync        (msa_hsync[2]),
    .msa_vsync        (msa_vsync[2]),
    .msa_hwidth       (msa_hwidth[2]),
    .msa_vheight      (msa_vheight[2]),
    .msa_misc0        (msa_misc0[2]),
    .msa_misc1        (msa_misc1[2]),
    .msa_error_event  (msa_error_event[2]),
    .drop_count       (drop_count[2]),
    .discarding       (discarding[2]),
    .out_clk          (out_clk),
    .out_reset_n      (out_reset_n),
    .out_flush        (out_flush),
    .link_in_reset    (link_in_reset),
    .start_level      (start_level[2]),
    .fill_target      (fill_target[2]),
    .trim_shift       (trim_shift[2]),
    .fill             (fill[2]),
    .rate_loaded      (rate_loaded[2]),
    .started          (started[2]),
    .link_side_reset  (link_side_reset[2]),
    .underrun_event   (underrun_event[2]),
    .str_data         (str2_data),
    .str_valid        (str2_valid),
    .str_sof          (str2_sof),
    .str_eol          (str2_eol),
    .scan_en          (scan_en)
  );

  mstrx_stream u_stream3 (
    .link_clk         (link_clk),
    .link_reset_n     (link_reset_n),
    .link_flush       (link_flush),
    .out_in_reset     (out_in_reset),
    .slot_data        (slot_data),
    .slot_control     (slot_control),
    .slot_select      (slot_select[3]),
    .slot_restart     (slot_restart[3]),
    .msa_mvid         (msa_mvid[3]),
    .msa_nvid         (msa_nvid[3]),
    .msa_htotal       (msa_htotal[3]),
    .msa_vtotal       (msa_vtotal[3]),
    .msa_hstart       (msa_hstart[3]),
    .msa_vstart       (msa_vstart[3]),
    .msa_hsync        (msa_hsync[3]),
    .msa_vsync        (msa_vsync[3]),
    .msa_hwidth       (msa_hwidth[3]),
    .msa_vheight      (msa_vheight[3]),
    .msa_misc0        (msa_misc0[3]),
    .msa_misc1        (msa_misc1[3]),
    .msa_error_event  (msa_error_event[3]),
    .drop_count       (drop_count[3]),
    .discarding       (discarding[3]),
    .out_clk          (out_clk),
    .out_reset_n      (out_reset_n),
    .out_flush        (out_flush),
    .link_in_reset    (link_in_reset),
    .start_level      (start_level[3]),
    .fill_target      (fill_target[3]),
    .trim_shift       (trim_shift[3]),
    .fill             (fill[3]),
    .rate_loaded      (rate_loaded[3]),
    .started          (started[3]),
    .link_side_reset  (link_side_reset[3]),
    .underrun_event   (underrun_event[3]),
    .str_data         (str3_data),
    .str_valid        (str3_valid),
    .str_sof          (str3_sof),
    .str_eol          (str3_eol),
    .scan_en          (scan_en)
  );


  // CONFIGURATION
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [11:0] access_write_data;
  logic        access_acknowledge;
  logic [15:0] access_read_data;

  mstrx_cfg u_cfg (
    .clk                (out_clk),
    .rst_n              (out_reset_n),
    .scan_en            (scan_en),
    .out_flush          (out_flush),
    .link_in_reset      (link_in_reset),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .start_level_0      (start_level[0]),
    .start_level_1      (start_level[1]),
    .start_level_2      (start_level[2]),
    .start_level_3      (start_level[3]),
    .fill_target_0      (fill_target[0]),
    .fill_target_1      (fill_target[1]),
    .fill_target_2      (fill_target[2]),
    .fill_target_3      (fill_target[3]),
    .trim_shift_0       (trim_shift[0]),
    .trim_shift_1       (trim_shift[1]),
    .trim_shift_2       (trim_shift[2]),
    .trim_shift_3       (trim_shift[3]),
    .fill_0             (fill[0]),
    .fill_1             (fill[1]),
    .fill_2             (fill[2]),
    .fill_3             (fill[3]),
    .rate_loaded_0      (rate_loaded[0]),
    .rate_loaded_1      (rate_loaded[1]),
    .rate_loaded_2      (rate_loaded[2]),
    .rate_loaded_3      (rate_loaded[3]),
    .started_0          (started[0]),
    .started_1          (started[1]),
    .started_2          (started[2]),
    .started_3          (started[3]),
    .link_side_reset_0  (link_side_reset[0]),
    .link_side_reset_1  (link_side_reset[1]),
    .link_side_reset_2  (link_side_reset[2]),
    .link_side_reset_3  (link_side_reset[3]),
    .underrun_event_0   (underrun_event[0]),
    .underrun_event_1   (underrun_event[1]),
    .underrun_event_2   (underrun_event[2]),
    .underrun_event_3   (underrun_event[3])
  );

  mstrx_cfg_link u_cfg_link (
    .clk                   (link_clk),
    .rst_n                 (link_reset_n),
    .scan_en               (scan_en),
    .link_flush            (link_flush),
    .access_request        (access_request),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_acknowledge    (access_acknowledge),
    .access_read_data      (access_read_data),
    .table_write           (table_write),
    .table_stream          (table_stream),
    .table_slot            (table_slot),
    .table_id              (table_id),
    .table_done            (table_done),
    .table_read_slot       (table_read_slot),
    .table_read_stream     (table_read_stream),
    .table_read_active     (table_read_active),
    .table_read_id         (table_read_id),
    .lanes_aligned         (lanes_aligned),
    .locked                (locked),
    .align_lost_event      (align_lost_event),
    .lock_lost_event       (lock_lost_event),
    .act_event             (act_event),
    .code_error_event      (code_error_event),
    .disparity_error_event (disparity_error_event),
    .deskew_l0             (deskew[0]),
    .deskew_l1             (deskew[1]),
    .deskew_l2             (deskew[2]),
    .deskew_l3             (deskew[3]),
    .drop_count_0          (drop_count[0]),
    .drop_count_1          (drop_count[1]),
    .drop_count_2          (drop_count[2]),
    .drop_count_3          (drop_count[3]),
    .msa_error_event_0     (msa_error_event[0]),
    .msa_error_event_1     (msa_error_event[1]),
    .msa_error_event_2     (msa_error_event[2]),
    .msa_error_event_3     (msa_error_event[3]),
    .discarding_0          (discarding[0]),
    .discarding_1          (discarding[1]),
    .discarding_2          (discarding[2]),
    .discarding_3          (discarding[3]),
    .msa_mvid_0            (msa_mvid[0]),
    .msa_nvid_0            (msa_nvid[0]),
    .msa_htotal_0          (msa_htotal[0]),
    .msa_vtotal_0          (msa_vtotal[0]),
    .msa_hstart_0          (msa_hstart[0]),
    .msa_vstart_0          (msa_vstart[0]),
    .msa_hsync_0           (msa_hsync[0]),
    .msa_vsync_0           (msa_vsync[0]),
    .msa_hwidth_0          (msa_hwidth[0]),
    .msa_vheight_0         (msa_vheight[0]),
    .msa_misc0_0           (msa_misc0[0]),
    .msa_misc1_0           (msa_misc1[0]),
    .msa_mvid_1            (msa_mvid[1]),
    .msa_nvid_1            (msa_nvid[1]),
    .msa_htotal_1          (msa_htotal[1]),
    .msa_vtotal_1          (msa_vtotal[1]),
    .msa_hstart_1          (msa_hstart[1]),
    .msa_vstart_1          (msa_vstart[1]),
    .msa_hsync_1           (msa_hsync[1]),
    .msa_vsync_1           (msa_vsync[1]),
    .msa_hwidth_1          (msa_hwidth[1]),
    .msa_vheight_1         (msa_vheight[1]),
    .msa_misc0_1           (msa_misc0[1]),
    .msa_misc1_1           (msa_misc1[1]),
    .msa_mvid_2            (msa_mvid[2]),
    .msa_nvid_2            (msa_nvid[2]),
    .msa_htotal_2          (msa_htotal[2]),
    .msa_vtotal_2          (msa_vtotal[2]),
    .msa_hstart_2          (msa_hstart[2]),
    .msa_vstart_2          (msa_vstart[2]),
    .msa_hsync_2           (msa_hsync[2]),
    .msa_vsync_2           (msa_vsync[2]),
    .msa_hwidth_2          (msa_hwidth[2]),
    .msa_vheight_2         (msa_vheight[2]),
    .msa_misc0_2           (msa_misc0[2]),
    .msa_misc1_2           (msa_misc1[2]),
    .msa_mvid_3            (msa_mvid[3]),
    .msa_nvid_3            (msa_nvid[3]),
    .msa_htotal_3          (msa_htotal[3]),
    .msa_vtotal_3          (msa_vtotal[3]),
    .msa_hstart_3          (msa_hstart[3]),
    .msa_vstart_3          (msa_vstart[3]),
    .msa_hsync_3           (msa_hsync[3]),
    .msa_vsync_3           (msa_vsync[3]),
    .msa_hwidth_3          (msa_hwidth[3]),
    .msa_vheight_3         (msa_vheight[3]),
    .msa_misc0_3           (msa_misc0[3]),
    .msa_misc1_3           (msa_misc1[3])
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs read 0
  assign scan_out = 8'd0;

endmodule
