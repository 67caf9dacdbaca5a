// One bank of 64 payload IDs in gated flops, with entry 0 fixed at 0.
module mstrx_slot_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [5:0]   write_slot,
  input  logic [5:0]   write_id,
  output logic [383:0] entries       // slot s in [6s+5:6s]
);

  assign entries[5:0] = '0;

  for (genvar slot = 1; slot < 64; slot++) begin : g_entry
    logic       entry_clk;
    logic [5:0] id;

    mstrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable && (write_slot == 6'(slot))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        id <= '0;
      end else begin
        id <= write_id;
      end
    end

    assign entries[6 * slot +: 6] = id;
  end

endmodule
