// Sixteen-bit event counter with a clear from the configuration port.
module mstrx_cfg_counter #(
  parameter int STEP_WIDTH = 1,
  parameter bit SATURATE = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic [16:0] sum;
  logic [15:0] count_next;
  logic        full;
  logic        enable;
  logic        gated_clk;

  // NEXT VALUE
  // A clear restarts the count from the events of its own cycle. It selects last, because it comes from the
  // address decode and is the latest input.
  assign sum = {1'b0, count} + 17'(step);
  assign full = SATURATE && (count == 16'hFFFF);
  assign count_next = clear ? 16'(step) : ((SATURATE && sum[16]) ? 16'hFFFF : sum[15:0]);
  assign enable = clear || ((step != '0) && !full);

  // REGISTER
  mstrx_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
