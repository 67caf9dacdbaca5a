// Link-domain configuration registers, serving one handshake request at a time.
module mstrx_cfg_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_flush,

  // HANDSHAKE
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [11:0] access_write_data,
  output logic        access_acknowledge,
  output logic [15:0] access_read_data,

  // FRAMER TABLES AND STREAM IDS
  output logic        table_write,
  output logic        table_stream,
  output logic [5:0]  table_slot,
  output logic [5:0]  table_id,
  input  logic        table_done,
  output logic [5:0]  table_read_slot,
  output logic        table_read_stream,
  output logic        table_read_active,
  input  logic [5:0]  table_read_id,

  // LINK STATUS AND EVENTS
  input  logic        lanes_aligned,
  input  logic        locked,
  input  logic        align_lost_event,
  input  logic        lock_lost_event,
  input  logic        act_event,
  input  logic [7:0]  code_error_event,         // bit 4p+l: lane l at position p
  input  logic [7:0]  disparity_error_event,
  input  logic [5:0]  deskew_l0,
  input  logic [5:0]  deskew_l1,
  input  logic [5:0]  deskew_l2,
  input  logic [5:0]  deskew_l3,

  // STREAM EVENTS
  input  logic [1:0]  drop_count_0,
  input  logic [1:0]  drop_count_1,
  input  logic [1:0]  drop_count_2,
  input  logic [1:0]  drop_count_3,
  input  logic        msa_error_event_0,
  input  logic        msa_error_event_1,
  input  logic        msa_error_event_2,
  input  logic        msa_error_event_3,
  input  logic        discarding_0,
  input  logic        discarding_1,
  input  logic        discarding_2,
  input  logic        discarding_3,

  // MSA
  input  logic [23:0] msa_mvid_0,
  input  logic [23:0] msa_nvid_0,
  input  logic [15:0] msa_htotal_0,
  input  logic [15:0] msa_vtotal_0,
  input  logic [15:0] msa_hstart_0,
  input  logic [15:0] msa_vstart_0,
  input  logic [15:0] msa_hsync_0,
  input  logic [15:0] msa_vsync_0,
  input  logic [15:0] msa_hwidth_0,
  input  logic [15:0] msa_vheight_0,
  input  logic [7:0]  msa_misc0_0,
  input  logic [7:0]  msa_misc1_0,
  input  logic [23:0] msa_mvid_1,
  input  logic [23:0] msa_nvid_1,
  input  logic [15:0] msa_htotal_1,
  input  logic [15:0] msa_vtotal_1,
  input  logic [15:0] msa_hstart_1,
  input  logic [15:0] msa_vstart_1,
  input  logic [15:0] msa_hsync_1,
  input  logic [15:0] msa_vsync_1,
  input  logic [15:0] msa_hwidth_1,
  input  logic [15:0] msa_vheight_1,
  input  logic [7:0]  msa_misc0_1,
  input  logic [7:0]  msa_misc1_1,
  input  logic [23:0] msa_mvid_2,
  input  logic [23:0] msa_nvid_2,
  input  logic [15:0] msa_htotal_2,
  input  logic [15:0] msa_vtotal_2,
  input  logic [15:0] msa_hstart_2,
  input  logic [15:0] msa_vstart_2,
  input  logic [15:0] msa_hsync_2,
  input  logic [15:0] msa_vsync_2,
  input  logic [15:0] msa_hwidth_2,
  input  logic [15:0] msa_vheight_2,
  input  logic [7:0]  msa_misc0_2,
  input  logic [7:0]  msa_misc1_2,
  input  logic [23:0] msa_mvid_3,
  input  logic [23:0] msa_nvid_3,
  input  logic [15:0] msa_htotal_3,
  input  logic [15:0] msa_vtotal_3,
  input  logic [15:0] msa_hstart_3,
  input  logic [15:0] msa_vstart_3,
  input  logic [15:0] msa_hsync_3,
  input  logic [15:0] msa_vsync_3,
  input  logic [15:0] msa_hwidth_3,
  input  logic [15:0] msa_vheight_3,
  input  logic [7:0]  msa_misc0_3,
  input  logic [7:0]  msa_misc1_3
);

  typedef enum logic [2:0] {
    IDLE,
    TABLE_WRITE,
    TABLE_ADDRESS,
    TABLE_DATA,
    ACKNOWLEDGE
  } state_t;

  // REGISTER ADDRESSES
  localparam logic [5:0] STREAM_ID_GROUP   = 6'h20;   // 080h
  localparam logic [5:0] LINK_GROUP        = 6'h21;   // 084h
  localparam logic [5:0] CODE_GROUP        = 6'h22;   // 088h
  localparam logic [5:0] DISPARITY_GROUP   = 6'h23;   // 08Ch
  localparam logic [5:0] OVERFLOW_GROUP    = 6'h24;   // 090h
  localparam logic [5:0] MSA_ERROR_GROUP   = 6'h25;   // 094h
  localparam logic [5:0] DESKEW_GROUP      = 6'h26;   // 098h
  localparam logic [5:0] ACTIVE_ID_GROUP   = 6'h28;   // 0A0h
  localparam logic [1:0] LINK_STATUS       = 2'd0;
  localparam logic [1:0] LINK_EVENTS       = 2'd1;
  localparam logic [1:0] ACT_COUNT         = 2'd2;
  localparam logic [1:0] DISCARDING        = 2'd3;

  state_t      state;
  logic        request_seen;
  logic        armed;                         // request seen low since reset
  logic        start;
  logic        table_access;                  // slot tables and stream IDs, served by the framer
  logic        stream_access;
  logic        table_writable;
  logic        register_access;
  logic [5:0]  group;
  logic [1:0]  member;
  logic        group_write [1:5];
  logic        capture;
  logic        capture_clk;
  logic [15:0] read_value;
  logic        entry_clk;

  // INPUT GROUPS
  logic [1:0]  code_step [4];
  logic [1:0]  disparity_step [4];
  logic [1:0]  drop_count [4];
  logic        msa_error_event [4];
  logic [5:0]  deskew [4];
  logic [3:0]  discarding;
  logic [15:0] code_errors [4];
  logic [15:0] disparity_errors [4];
  logic [15:0] overflow [4];
  logic [15:0] msa_errors [4];
  logic [15:0] act_count;
  logic [15:0] msa_word [4][16];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_steps
    assign code_step[lane] = 2'(code_error_event[lane]) + 2'(code_error_event[lane + 4]);
    assign disparity_step[lane] = 2'(disparity_error_event[lane]) + 2'(disparity_error_event[lane + 4]);
  end

  assign drop_count[0] = drop_count_0;
  assign drop_count[1] = drop_count_1;
  assign drop_count[2] = drop_count_2;
  assign drop_count[3] = drop_count_3;
  assign msa_error_event[0] = msa_error_event_0;
  assign msa_error_event[1] = msa_error_event_1;
  assign msa_error_event[2] = msa_error_event_2;
  assign msa_error_event[3] = msa_error_event_3;
  assign deskew[0] = deskew_l0;
  assign deskew[1] = deskew_l1;
  assign deskew[2] = deskew_l2;
  assign deskew[3] = deskew_l3;
  assign discarding = {discarding_3, discarding_2, discarding_1, discarding_0};

  // MSA READ-BACK
  assign msa_word[0] = '{
    {8'd0, msa_mvid_0[23:16]}, msa_mvid_0[15:0], msa_htotal_0, msa_vtotal_0,
    msa_hstart_0, msa_vstart_0, msa_hsync_0, msa_vsync_0,
    msa_hwidth_0, msa_vheight_0, {8'd0, msa_nvid_0[23:16]}, msa_nvid_0[15:0],
    {msa_misc1_0, msa_misc0_0}, 16'd0, 16'd0, 16'd0
  };
  assign msa_word[1] = '{
    {8'd0, msa_mvid_1[23:16]}, msa_mvid_1[15:0], msa_htotal_1, msa_vtotal_1,
    msa_hstart_1, msa_vstart_1, msa_hsync_1, msa_vsync_1,
    msa_hwidth_1, msa_vheight_1, {8'd0, msa_nvid_1[23:16]}, msa_nvid_1[15:0],
    {msa_misc1_1, msa_misc0_1}, 16'd0, 16'd0, 16'd0
  };
  assign msa_word[2] = '{
    {8'd0, msa_mvid_2[23:16]}, msa_mvid_2[15:0], msa_htotal_2, msa_vtotal_2,
    msa_hstart_2, msa_vstart_2, msa_hsync_2, msa_vsync_2,
    msa_hwidth_2, msa_vheight_2, {8'd0, msa_nvid_2[23:16]}, msa_nvid_2[15:0],
    {msa_misc1_2, msa_misc0_2}, 16'd0, 16'd0, 16'd0
  };
  assign msa_word[3] = '{
    {8'd0, msa_mvid_3[23:16]}, msa_mvid_3[15:0], msa_htotal_3, msa_vtotal_3,
    msa_hstart_3, msa_vstart_3, msa_hsync_3, msa_vsync_3,
    msa_hwidth_3, msa_vheight_3, {8'd0, msa_nvid_3[23:16]}, msa_nvid_3[15:0],
    {msa_misc1_3, msa_misc0_3}, 16'd0, 16'd0, 16'd0
  };

  // REQUEST
  // The synchronizer comes out of reset high, so a request left up from before a link reset is never taken
  // for a new one: it is served only after it has been seen low.
  mstrx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (access_request),
    .sync_out (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // Address and data are held by the output side while the request is up
  assign start = (state == IDLE) && request_seen && armed && !link_flush;
  assign group = access_address[7:2];
  assign member = access_address[1:0];
  assign stream_access = (group == STREAM_ID_GROUP) || (group == ACTIVE_ID_GROUP);
  assign table_access = !access_address[7] || stream_access;
  assign table_writable = access_address[7] ? (group == STREAM_ID_GROUP) : (access_address[5:0] != 6'd0);
  assign register_access = start && !table_access;

  for (genvar index = 1; index < 6; index++) begin : g_group_write
    assign group_write[index] = register_access && access_write && (group == STREAM_ID_GROUP + 6'(index));
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_acknowledge <= 1'b0;
      table_write <= 1'b0;
    end else if (link_flush) begin
      state <= IDLE;
      access_acknowledge <= 1'b0;
      table_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && table_access && access_write && table_writable) begin
            table_write <= 1'b1;
            state <= TABLE_WRITE;
          end else if (start && table_access && !access_write) begin
            state <= TABLE_ADDRESS;
          end else if (start) begin
            access_acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        TABLE_WRITE: begin
          if (table_done) begin
            table_write <= 1'b0;
            access_acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        TABLE_ADDRESS: begin
          state <= TABLE_DATA;
        end

        TABLE_DATA: begin
          access_acknowledge <= 1'b1;
          state <= ACKNOWLEDGE;
        end

        ACKNOWLEDGE: begin
          if (!request_seen) begin
            access_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TABLE ENTRY
  // One slot register serves both the write and the read port of the framer. A stream ID takes the
  // stream from the low slot bits, and its active bank from bit 5 (0A0h) where a slot's is bit 6 (040h).
  mstrx_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (start && table_access),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_stream <= 1'b0;
      table_slot <= '0;
      table_id <= '0;
      table_read_active <= 1'b0;
    end else begin
      table_stream <= access_address[7];
      table_slot <= access_address[5:0];
      table_id <= access_write_data[5:0];
      table_read_active <= access_address[7] ? access_address[5] : access_address[6];
    end
  end

  assign table_read_slot = table_slot;
  assign table_read_stream = table_stream;

  // LINK EVENTS
  logic        events_clear;
  logic [10:0] event_flags;                   // disparity[3:0], code[3:0], ACT, lock lost, align lost
  logic [10:0] event_pulses;
  logic [10:0] event_clear_mask;
  logic        events_clk;

  assign events_clear = group_write[1] && (member == LINK_EVENTS);
  assign event_pulses = {
    disparity_error_event[7:4] | disparity_error_event[3:0],
    code_error_event[7:4] | code_error_event[3:0],
    act_event,
    lock_lost_event,
    align_lost_event
  };
  assign event_clear_mask = events_clear ? {access_write_data[11:4], access_write_data[2:0]} : 11'd0;

  mstrx_clock_gate u_events_gate (
    .clk       (clk),
    .enable    (events_clear || (event_pulses != 11'd0)),
    .scan_en   (scan_en),
    .gated_clk (events_clk)
  );

  // An event in the cycle of its clear keeps the flag set
  always_ff @(posedge events_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_flags <= '0;
    end else begin
      event_flags <= (event_flags & ~event_clear_mask) | event_pulses;
    end
  end

  // COUNTERS
  mstrx_cfg_counter #(
    .STEP_WIDTH (1),
    .SATURATE   (1'b0)
  ) u_act_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (1'b0),
    .step    (act_event),
    .count   (act_count)
  );

  for (genvar index = 0; index < 4; index++) begin : g_counters
    mstrx_cfg_counter #(
      .STEP_WIDTH (2)
    ) u_code_errors (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (group_write[2] && (member == 2'(index))),
      .step    (code_step[index]),
      .count   (code_errors[index])
    );

    mstrx_cfg_counter #(
      .STEP_WIDTH (2)
    ) u_disparity_errors (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (group_write[3] && (member == 2'(index))),
      .step    (disparity_step[index]),
      .count   (disparity_errors[index])
    );

    mstrx_cfg_counter #(
      .STEP_WIDTH (2)
    ) u_overflow (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (group_write[4] && (member == 2'(index))),
      .step    (drop_count[index]),
      .count   (overflow[index])
    );

    mstrx_cfg_counter #(
      .STEP_WIDTH (1)
    ) u_msa_errors (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (group_write[5] && (member == 2'(index))),
      .step    (msa_error_event[index]),
      .count   (msa_errors[index])
    );
  end

  // READ SELECT
  always_comb begin
    read_value = '0;
    case (group)
      LINK_GROUP: begin
        case (member)
          LINK_STATUS: read_value = {14'd0, locked, lanes_aligned};
          LINK_EVENTS: read_value = {4'd0, event_flags[10:3], 1'b0, event_flags[2:0]};
          ACT_COUNT:   read_value = act_count;
          DISCARDING:  read_value = {12'd0, discarding};
        endcase
      end
      CODE_GROUP:      read_value = code_errors[member];
      DISPARITY_GROUP: read_value = disparity_errors[member];
      OVERFLOW_GROUP:  read_value = overflow[member];
      MSA_ERROR_GROUP: read_value = msa_errors[member];
      DESKEW_GROUP:    read_value = {10'd0, deskew[member]};
      default: begin
        if (access_address[7:6] == 2'b11) begin
          read_value = msa_word[access_address[5:4]][access_address[3:0]];
        end
      end
    endcase
  end

  // READ DATA
  // No reset here, because the output side may still take the data after a link reset has cleared the acknowledge
  assign capture = !link_flush && ((register_access && !access_write) || (state == TABLE_DATA));

  mstrx_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_read_data <= (state == TABLE_DATA) ? {10'd0, table_read_id} : read_value;
  end

endmodule
