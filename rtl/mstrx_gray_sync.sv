// Gray pointer synchronizer with a registered binary view.
module mstrx_gray_sync #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] binary_out
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary_next;

  mstrx_sync #(.WIDTH(WIDTH)) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (gray_in),
    .sync_out (gray_sync)
  );

  // GRAY TO BINARY
  always_comb begin
    binary_next[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary_next[i] = binary_next[i+1] ^ gray_sync[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binary_out <= '0;
    end else if (flush) begin
      binary_out <= '0;
    end else begin
      binary_out <= binary_next;
    end
  end

endmodule
