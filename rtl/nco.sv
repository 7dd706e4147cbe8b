// Reference chirp and frequency offset as one phase, two outputs per step, with a quarter-wave table.
module nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,         // take a job and load the phase of sample 0
  input  logic               advance,       // step to the next pair
  input  logic [1:0]         sf_index,      // job fields, read with start
  input  logic               up_reference,
  input  logic [23:0]        freq,
  output logic signed [11:0] cosine_0,
  output logic signed [11:0] sine_0,
  output logic signed [11:0] cosine_1,
  output logic signed [11:0] sine_1
);

  // PHASE CONSTANTS
  // Phases count 2^-24 cycles. The 32-bit phase of the specification has
  // its low eight bits always zero, since every term is a multiple of 2^8.
  // The phase of pair m is theta(2m), the odd step theta(2m+1) - theta(2m)
  // and the pair step theta(2m+2) - theta(2m).
  logic [1:0]  held_sf_index;
  logic        held_up_reference;
  logic [23:0] chirp_rate;                   // 2^(23-SF)
  logic [23:0] held_chirp_rate;
  logic [23:0] start_increment;
  logic [23:0] odd_step_increment;
  logic [23:0] pair_step_increment;
  logic [23:0] odd_step_start;
  logic [23:0] pair_step_start;

  function automatic logic [23:0] chirp_rate_of(input logic [1:0] index);
    case (index)
      2'd0: return 24'h01_0000;
      2'd1: return 24'h00_8000;
      2'd2: return 24'h00_4000;
      default: return 24'h00_2000;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sf_index <= '0;
      held_up_reference <= 1'b0;
    end else if (start) begin
      held_sf_index <= sf_index;
      held_up_reference <= up_reference;
    end
  end

  assign chirp_rate = chirp_rate_of(sf_index);
  assign held_chirp_rate = chirp_rate_of(held_sf_index);
  assign odd_step_increment = held_up_reference ? held_chirp_rate << 2 : -(held_chirp_rate << 2);
  assign pair_step_increment = held_up_reference ? held_chirp_rate << 3 : -(held_chirp_rate << 3);
  assign start_increment = up_reference ? chirp_rate << 2 : -(chirp_rate << 2);
  assign odd_step_start = (up_reference ? 24'h80_0000 + chirp_rate : 24'h80_0000 - chirp_rate) - freq;
  assign pair_step_start = start_increment - (freq << 1);

  // PHASE ACCUMULATORS
  logic [23:0] phase;
  logic [23:0] odd_step;
  logic [23:0] pair_step;
  logic [23:0] odd_phase;
  logic [9:0]  index_0;
  logic [9:0]  index_1;

  assign odd_phase = phase + odd_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      odd_step <= '0;
      pair_step <= '0;
    end else if (start) begin
      phase <= '0;
      odd_step <= odd_step_start;
      pair_step <= pair_step_start;
    end else if (advance) begin
      phase <= phase + pair_step;
      odd_step <= odd_step + odd_step_increment;
      pair_step <= pair_step + pair_step_increment;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      index_0 <= phase[23:14];
      index_1 <= odd_phase[23:14];
    end
  end

  // TABLE LOOKUP AND QUADRANT SIGNS
  logic [10:0] sine_magnitude_0;
  logic [10:0] cosine_magnitude_0;
  logic [10:0] sine_magnitude_1;
  logic [10:0] cosine_magnitude_1;

  sine_table u_table_0 (
    .address (index_0[7:0]),
    .sine    (sine_magnitude_0),
    .cosine  (cosine_magnitude_0)
  );

  sine_table u_table_1 (
    .address (index_1[7:0]),
    .sine    (sine_magnitude_1),
    .cosine  (cosine_magnitude_1)
  );

  function automatic logic signed [11:0] signed_value(input logic [10:0] magnitude, input logic negate);
    logic signed [11:0] value;
    value = $signed({1'b0, magnitude});
    return negate ? -value : value;
  endfunction

  always_ff @(posedge clk) begin
    sine_0 <= signed_value(index_0[8] ? cosine_magnitude_0 : sine_magnitude_0, index_0[9]);
    cosine_0 <= signed_value(index_0[8] ? sine_magnitude_0 : cosine_magnitude_0, index_0[9] ^ index_0[8]);
    sine_1 <= signed_value(index_1[8] ? cosine_magnitude_1 : sine_magnitude_1, index_1[9]);
    cosine_1 <= signed_value(index_1[8] ? sine_magnitude_1 : cosine_magnitude_1, index_1[9] ^ index_1[8]);
  end

endmodule
