// Reset synchronizers and the exchange of reset states between the link and output domains.
module mstrx_reset_ctrl (
  input  logic link_clk,
  input  logic out_clk,
  input  logic link_rst_n,
  input  logic out_rst_n,
  input  logic test_mode,
  output logic link_reset_n,
  output logic out_reset_n,
  output logic link_flush,
  output logic out_flush,
  output logic out_in_reset,   // link domain
  output logic link_in_reset   // output domain
);

  logic link_state;
  logic link_echo;
  logic link_ack;
  logic out_state;
  logic out_echo;
  logic out_ack;

  // RESET SYNCHRONIZERS
  mstrx_reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_reset_n)
  );

  mstrx_reset_sync u_out_reset_sync (
    .clk       (out_clk),
    .rst_in_n  (out_rst_n),
    .test_mode (test_mode),
    .rst_out_n (out_reset_n)
  );

  // LINK DOMAIN
  // The state is set by the reset itself, so a pulse shorter than a clock period still raises it
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_state <= 1'b1;
    end else begin
      link_state <= link_state & ~link_echo;
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_flush <= 1'b1;
    end else begin
      link_flush <= link_state | link_echo | out_in_reset;
    end
  end

  // The acknowledgement leaves at the edge at which the link halves clear their pointers, not before
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      out_ack <= 1'b0;
    end else begin
      out_ack <= out_in_reset & link_flush;
    end
  end

  mstrx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_out_state_sync (
    .clk      (link_clk),
    .rst_n    (link_reset_n),
    .async_in (out_state),
    .sync_out (out_in_reset)
  );

  mstrx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_link_echo_sync (
    .clk      (link_clk),
    .rst_n    (link_reset_n),
    .async_in (link_ack),
    .sync_out (link_echo)
  );

  // OUTPUT DOMAIN
  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      out_state <= 1'b1;
    end else begin
      out_state <= out_state & ~out_echo;
    end
  end

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      out_flush <= 1'b1;
    end else begin
      out_flush <= out_state | out_echo | link_in_reset;
    end
  end

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      link_ack <= 1'b0;
    end else begin
      link_ack <= link_in_reset & out_flush;
    end
  end

  mstrx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_link_state_sync (
    .clk      (out_clk),
    .rst_n    (out_reset_n),
    .async_in (link_state),
    .sync_out (link_in_reset)
  );

  mstrx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_out_echo_sync (
    .clk      (out_clk),
    .rst_n    (out_reset_n),
    .async_in (out_ack),
    .sync_out (out_echo)
  );

endmodule
