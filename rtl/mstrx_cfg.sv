// Configuration port parser, output-domain registers and the output half of the configuration handshake.
module mstrx_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        out_flush,
  input  logic        link_in_reset,

  // CONFIGURATION PORT
  input  logic [15:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [15:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  // HANDSHAKE
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [11:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [15:0] access_read_data,

  // STREAM SET-UP
  output logic [8:0]  start_level_0,
  output logic [8:0]  start_level_1,
  output logic [8:0]  start_level_2,
  output logic [8:0]  start_level_3,
  output logic [8:0]  fill_target_0,
  output logic [8:0]  fill_target_1,
  output logic [8:0]  fill_target_2,
  output logic [8:0]  fill_target_3,
  output logic [3:0]  trim_shift_0,
  output logic [3:0]  trim_shift_1,
  output logic [3:0]  trim_shift_2,
  output logic [3:0]  trim_shift_3,

  // STREAM STATUS
  input  logic [8:0]  fill_0,
  input  logic [8:0]  fill_1,
  input  logic [8:0]  fill_2,
  input  logic [8:0]  fill_3,
  input  logic        rate_loaded_0,
  input  logic        rate_loaded_1,
  input  logic        rate_loaded_2,
  input  logic        rate_loaded_3,
  input  logic        started_0,
  input  logic        started_1,
  input  logic        started_2,
  input  logic        started_3,
  input  logic        link_side_reset_0,
  input  logic        link_side_reset_1,
  input  logic        link_side_reset_2,
  input  logic        link_side_reset_3,
  input  logic        underrun_event_0,
  input  logic        underrun_event_1,
  input  logic        underrun_event_2,
  input  logic        underrun_event_3
);

  typedef enum logic [2:0] {
    HEADER,
    WRITE_DATA,
    ACCESS,
    LINK_WAIT,
    SEND_HEADER,
    SEND_DATA,
    SEND_STATUS
  } state_t;

  typedef enum logic [1:0] {
    NO_ACCESS,
    READ_ONLY,
    READ_WRITE
  } access_t;

  // PACKET CODES
  localparam logic [2:0] OPCODE_WRITE  = 3'b001;
  localparam logic [2:0] OPCODE_READ   = 3'b010;
  localparam logic [1:0] SUCCESS       = 2'b00;
  localparam logic [1:0] ILLEGAL       = 2'b01;
  localparam logic [1:0] ADDRESS_ERROR = 2'b10;
  localparam logic [1:0] LINK_RESET    = 2'b11;

  // STREAM REGISTER OFFSETS
  localparam logic [3:0] START_LEVEL   = 4'd0;
  localparam logic [3:0] FILL_TARGET   = 4'd1;
  localparam logic [3:0] TRIM_SHIFT    = 4'd2;
  localparam logic [3:0] STREAM_STATUS = 4'd3;
  localparam logic [3:0] UNDERRUNS     = 4'd4;
  localparam logic [3:0] FILL          = 4'd5;

  state_t      state;
  state_t      state_next;
  logic [15:0] header;
  logic [9:0]  address;                       // runs past 1FFh at the end of a long packet
  logic [3:0]  remaining;                     // registers after this one
  logic [11:0] write_word;
  logic [1:0]  status;
  logic        cut;                           // link reset cut the packet
  logic        acknowledge_seen;
  logic        awaiting_release;              // acknowledge must be seen low before the next issue

  logic        write_packet;
  logic        read_packet;
  logic        in_transfer;
  logic        out_transfer;
  access_t     access;
  logic        permitted;
  logic        link_register;
  logic [1:0]  stream;
  logic [3:0]  offset;
  logic [15:0] local_value;

  logic        header_load;
  logic        word_load;
  logic        advance;
  logic        finish;
  logic [15:0] result;
  logic        output_load;
  logic [15:0] output_value;
  logic [1:0]  error;
  logic        issue;
  logic        local_write;

  // STREAM GROUPS
  logic [8:0]  start_level [4];
  logic [8:0]  fill_target [4];
  logic [3:0]  trim_shift [4];
  logic [15:0] underruns [4];
  logic [8:0]  fill [4];
  logic [2:0]  stream_status [4];
  logic        underrun_event [4];

  assign start_level_0 = start_level[0];
  assign start_level_1 = start_level[1];
  assign start_level_2 = start_level[2];
  assign start_level_3 = start_level[3];
  assign fill_target_0 = fill_target[0];
  assign fill_target_1 = fill_target[1];
  assign fill_target_2 = fill_target[2];
  assign fill_target_3 = fill_target[3];
  assign trim_shift_0 = trim_shift[0];
  assign trim_shift_1 = trim_shift[1];
  assign trim_shift_2 = trim_shift[2];
  assign trim_shift_3 = trim_shift[3];
  assign fill[0] = fill_0;
  assign fill[1] = fill_1;
  assign fill[2] = fill_2;
  assign fill[3] = fill_3;
  assign stream_status[0] = {link_side_reset_0, started_0, rate_loaded_0};
  assign stream_status[1] = {link_side_reset_1, started_1, rate_loaded_1};
  assign stream_status[2] = {link_side_reset_2, started_2, rate_loaded_2};
  assign stream_status[3] = {link_side_reset_3, started_3, rate_loaded_3};
  assign underrun_event[0] = underrun_event_0;
  assign underrun_event[1] = underrun_event_1;
  assign underrun_event[2] = underrun_event_2;
  assign underrun_event[3] = underrun_event_3;

  // ACKNOWLEDGE
  // Out of reset the acknowledge counts as high until it has been sampled low
  mstrx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (access_acknowledge),
    .sync_out (acknowledge_seen)
  );

  // ADDRESS DECODE
  assign write_packet = (header[15:13] == OPCODE_WRITE);
  assign read_packet = (header[15:13] == OPCODE_READ);
  assign in_transfer = cfg_in_valid && cfg_in_ready;
  assign out_transfer = cfg_out_valid && cfg_out_ready;
  assign link_register = (address[9:8] == 2'b00);
  assign stream = address[5:4];
  assign offset = address[3:0];

  always_comb begin
    case (address) inside
      [10'h000 : 10'h03F]: access = READ_WRITE;
      [10'h040 : 10'h07F]: access = READ_ONLY;
      [10'h080 : 10'h083]: access = READ_WRITE;
      10'h084:             access = READ_ONLY;
      10'h085:             access = READ_WRITE;
      [10'h086 : 10'h087]: access = READ_ONLY;
      [10'h088 : 10'h097]: access = READ_WRITE;
      [10'h098 : 10'h09B]: access = READ_ONLY;
      [10'h0A0 : 10'h0A3]: access = READ_ONLY;
      [10'h0C0 : 10'h0FF]: access = (offset <= 4'd12) ? READ_ONLY : NO_ACCESS;
      [10'h100 : 10'h13F]: begin
        case (offset)
          START_LEVEL, FILL_TARGET, TRIM_SHIFT, UNDERRUNS: access = READ_WRITE;
          STREAM_STATUS, FILL:                             access = READ_ONLY;
          default:                                         access = NO_ACCESS;
        endcase
      end
      default: access = NO_ACCESS;
    endcase
  end

  assign permitted = write_packet ? (access == READ_WRITE) : (access != NO_ACCESS);

  always_comb begin
    case (offset)
      START_LEVEL:   local_value = {7'd0, start_level[stream]};
      FILL_TARGET:   local_value = {7'd0, fill_target[stream]};
      TRIM_SHIFT:    local_value = {12'd0, trim_shift[stream]};
      STREAM_STATUS: local_value = {13'd0, stream_status[stream]};
      UNDERRUNS:     local_value = underruns[stream];
      FILL:          local_value = {7'd0, fill[stream]};
      default:       local_value = '0;
    endcase
  end

  // PACKET SEQUENCE
  always_comb begin
    state_next = state;
    header_load = 1'b0;
    word_load = 1'b0;
    advance = 1'b0;
    finish = 1'b0;
    result = '0;
    output_load = 1'b0;
    output_value = '0;
    error = SUCCESS;
    issue = 1'b0;
    local_write = 1'b0;

    case (state)
      HEADER: begin
        if (in_transfer) begin
          header_load = 1'b1;
          if (cfg_in_data[15:13] == OPCODE_WRITE) begin
            state_next = WRITE_DATA;
          end else begin
            output_load = 1'b1;
            output_value = cfg_in_data;
            state_next = SEND_HEADER;
          end
        end
      end

      WRITE_DATA: begin
        if (in_transfer) begin
          word_load = 1'b1;
          state_next = ACCESS;
        end
      end

      // A link-domain access waits here while the crossing is flushed or the last acknowledge is still up
      ACCESS: begin
        if (cut) begin
          finish = 1'b1;
        end else if (!permitted) begin
          error = ADDRESS_ERROR;
          finish = 1'b1;
        end else if (!link_register) begin
          local_write = write_packet;
          result = local_value;
          finish = 1'b1;
        end else if (link_in_reset) begin
          error = LINK_RESET;
          finish = 1'b1;
        end else if (!out_flush && !awaiting_release && !acknowledge_seen) begin
          issue = 1'b1;
          state_next = LINK_WAIT;
        end
      end

      LINK_WAIT: begin
        if (out_flush) begin
          error = LINK_RESET;
          finish = 1'b1;
        end else if (acknowledge_seen) begin
          result = access_read_data;
          finish = 1'b1;
        end
      end

      SEND_HEADER: begin
        if (out_transfer) begin
          output_load = 1'b1;
          if (read_packet) begin
            state_next = ACCESS;
          end else begin
            output_value = {14'd0, status};
            state_next = SEND_STATUS;
          end
        end
      end

      SEND_DATA: begin
        if (out_transfer) begin
          output_load = 1'b1;
          if (remaining == 4'd0) begin
            output_value = {14'd0, status};
            state_next = SEND_STATUS;
          end else begin
            advance = 1'b1;
            state_next = ACCESS;
          end
        end
      end

      SEND_STATUS: begin
        if (out_transfer) begin
          output_load = 1'b1;
          state_next = HEADER;
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase

    // A write packet is answered once its last data word has been used
    if (finish && read_packet) begin
      output_load = 1'b1;
      output_value = result;
      state_next = SEND_DATA;
    end else if (finish && (remaining == 4'd0)) begin
      output_load = 1'b1;
      output_value = header;
      state_next = SEND_HEADER;
    end else if (finish) begin
      advance = 1'b1;
      state_next = WRITE_DATA;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      cfg_in_ready <= 1'b0;
      cfg_out_valid <= 1'b0;
    end else begin
      state <= state_next;
      cfg_in_ready <= (state_next == HEADER) || (state_next == WRITE_DATA);
      cfg_out_valid <= (state_next == SEND_HEADER) || (state_next == SEND_DATA) || (state_next == SEND_STATUS);
    end
  end

  // PACKET STATUS
  // The first error of a packet is kept, and a link reset also stops its remaining accesses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= SUCCESS;
      cut <= 1'b0;
    end else if (header_load) begin
      status <= (cfg_in_data[15:13] == OPCODE_WRITE || cfg_in_data[15:13] == OPCODE_READ) ? SUCCESS : ILLEGAL;
      cut <= 1'b0;
    end else begin
      if ((status == SUCCESS) && (error != SUCCESS)) begin
        status <= error;
      end
      if (error == LINK_RESET) begin
        cut <= 1'b1;
      end
    end
  end

  // PACKET REGISTERS
  logic header_clk;
  logic position_clk;
  logic word_clk;
  logic output_clk;

  mstrx_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_load),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
    end else begin
      header <= cfg_in_data;
    end
  end

  mstrx_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (header_load || advance),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      remaining <= '0;
    end else if (header_load) begin
      address <= {1'b0, cfg_in_data[12:4]};
      remaining <= cfg_in_data[3:0];
    end else begin
      address <= address + 10'd1;
      remaining <= remaining - 4'd1;
    end
  end

  mstrx_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else begin
      write_word <= cfg_in_data[11:0];
    end
  end

  mstrx_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_data <= '0;
    end else begin
      cfg_out_data <= output_value;
    end
  end

  // HANDSHAKE
  // The request fields have no reset and change only at an issue, so a reset of either side never alters
  // an address or data word that the link side may still be using.
  logic request_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_request <= 1'b0;
      awaiting_release <= 1'b1;
    end else if (issue) begin
      access_request <= 1'b1;
    end else if (state == LINK_WAIT && finish) begin
      access_request <= 1'b0;
      awaiting_release <= 1'b1;
    end else if (!acknowledge_seen) begin
      awaiting_release <= 1'b0;
    end
  end

  mstrx_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_write <= write_packet;
    access_address <= address[7:0];
    access_write_data <= write_word;
  end

  // STREAM REGISTERS
  for (genvar index = 0; index < 4; index++) begin : g_stream
    logic       selected;
    logic [8:0] level;
    logic [8:0] target;
    logic [3:0] shift;
    logic       start_level_clk;
    logic       fill_target_clk;
    logic       trim_shift_clk;

    assign selected = local_write && (stream == 2'(index));

    mstrx_clock_gate u_start_level_gate (
      .clk       (clk),
      .enable    (selected && (offset == START_LEVEL)),
      .scan_en   (scan_en),
      .gated_clk (start_level_clk)
    );

    always_ff @(posedge start_level_clk or negedge rst_n) begin
      if (!rst_n) begin
        level <= 9'd64;
      end else begin
        level <= write_word[8:0];
      end
    end

    mstrx_clock_gate u_fill_target_gate (
      .clk       (clk),
      .enable    (selected && (offset == FILL_TARGET)),
      .scan_en   (scan_en),
      .gated_clk (fill_target_clk)
    );

    always_ff @(posedge fill_target_clk or negedge rst_n) begin
      if (!rst_n) begin
        target <= 9'd128;
      end else begin
        target <= write_word[8:0];
      end
    end

    mstrx_clock_gate u_trim_shift_gate (
      .clk       (clk),
      .enable    (selected && (offset == TRIM_SHIFT)),
      .scan_en   (scan_en),
      .gated_clk (trim_shift_clk)
    );

    always_ff @(posedge trim_shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        shift <= 4'd4;
      end else begin
        shift <= write_word[3:0];
      end
    end

    assign start_level[index] = level;
    assign fill_target[index] = target;
    assign trim_shift[index] = shift;

    mstrx_cfg_counter #(
      .STEP_WIDTH (1)
    ) u_underruns (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (selected && (offset == UNDERRUNS)),
      .step    (underrun_event[index]),
      .count   (underruns[index])
    );
  end

endmodule
