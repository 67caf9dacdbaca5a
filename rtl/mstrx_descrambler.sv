// Lane descrambler for two symbols per cycle, reset by SR.
module mstrx_descrambler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] early_data,
  input  logic       early_control,
  input  logic       early_reset,   // SR in the earlier position
  input  logic [7:0] late_data,
  input  logic       late_control,
  input  logic       late_reset,    // SR in the later position
  output logic [7:0] early_clear,
  output logic [7:0] late_clear
);

  localparam logic [15:0] SEED = 16'hFFFF;

  // One byte of the LFSR: eight mask bits, then the advanced state
  function automatic logic [23:0] lfsr_byte(input logic [15:0] start);
    logic [15:0] state;
    logic [7:0]  mask;
    state = start;
    for (int i = 0; i < 8; i++) begin
      mask[i] = state[15];
      state = {state[14:0], 1'b0} ^ (state[15] ? 16'h0039 : 16'h0000);
    end
    return {mask, state};
  endfunction

  localparam logic [23:0] SEED_STEP = lfsr_byte(SEED);

  logic [15:0] state;
  logic [23:0] early_step;
  logic [23:0] late_step;
  logic [7:0]  late_running; // later byte after a running earlier one
  logic [7:0]  late_seeded;  // later byte after an SR
  logic [15:0] state_next;

  // EARLIER SYMBOL
  assign early_step = lfsr_byte(state);
  assign early_clear = early_control ? early_data : early_data ^ early_step[23:16];

  // LATER SYMBOL
  // SR loads the seed and does not advance, so the symbol after it uses
  // FFFFh. Both results are formed and the reset only selects, because it
  // comes late from the check across the lanes.
  assign late_step = lfsr_byte(early_step[15:0]);
  assign late_running = late_data ^ late_step[23:16];
  assign late_seeded = late_data ^ SEED_STEP[23:16];

  always_comb begin
    if (late_control) begin
      late_clear = late_data;
    end else if (early_reset) begin
      late_clear = late_seeded;
    end else begin
      late_clear = late_running;
    end
  end

  // STATE
  always_comb begin
    if (late_reset) begin
      state_next = SEED;
    end else if (early_reset) begin
      state_next = SEED_STEP[15:0];
    end else begin
      state_next = late_step[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
    end else begin
      state <= state_next;
    end
  end

endmodule
