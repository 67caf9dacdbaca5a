// Sixteen line and frame marks, written on the link clock and read by the output domain.
module mstrx_mark_queue (
  input  logic         link_clk,
  input  logic         scan_en,
  input  logic         push,
  input  logic [3:0]   push_slot,
  input  logic [10:0]  push_entry,   // word address, SOF, EOL, no second half
  output logic [175:0] entries
);

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic entry_clk;
    logic [10:0] entry;

    mstrx_clock_gate u_gate (
      .clk       (link_clk),
      .enable    (push && push_slot == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign entries[11*i +: 11] = entry;
  end

endmodule
