// Tap energy metric
module brp_metric
  import brp_pkg::*;
#(
  parameter int NCH = NCH_BUILD
) (
  input  logic               clk,
  input  logic               reset_n_sync,
  input  config_t            core_config,
  input  logic               message_retire,
  input  logic               tap_write,
  input  logic [7:0]         tap_address,
  input  logic [128*NCH-1:0] tap_data,
  output logic               metric_valid,
  output logic [23:0]        metric_value,
  output logic [3:0]         metric_peak,
  output logic [5:0]         metric_slot
);

  // Sizes per word
  localparam int WORD_TAPS = 4;
  localparam int COMPONENTS = 2 * WORD_TAPS * NCH;
  localparam int TERM_WIDTH = 20;
  localparam int ENERGY_WIDTH = $clog2(NCH * (2 ** 19) + 1);
  localparam int WORD_SUM_WIDTH = ENERGY_WIDTH + 2;
  localparam int SUM_WIDTH = ENERGY_WIDTH + 4;

  logic reset;

  always_ff @(posedge clk)
    reset <= ~reset_n_sync;

  // Follow each word through the stages
  // A retiring message drops every word in flight, the one on tap_write included.
  logic [4:0] stage_valid;
  logic [1:0] stage_word [5];
  logic [5:0] stage_slot [5];

  always_ff @(posedge clk) begin
    if (reset || message_retire)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:0], tap_write};
  end

  always_ff @(posedge clk) begin
    stage_word[0] <= tap_address[1:0];
    stage_slot[0] <= tap_address[7:2];
    for (int s = 1; s < 5; s++) begin
      stage_word[s] <= stage_word[s-1];
      stage_slot[s] <= stage_slot[s-1];
    end
  end

  // Pass the shift along a chain of copies, one for each tap of the word.
  // Synthesis would merge parallel copies into one register with a fan-out
  // of several hundred. The shift changes only while no sweep runs, so the
  // few cycles the chain takes to settle never meet a tap.
  logic [2:0] shift [WORD_TAPS * NCH];

  always_ff @(posedge clk) begin
    shift[0] <= core_config.shift;
    for (int n = 1; n < WORD_TAPS * NCH; n++)
      shift[n] <= shift[n-1];
  end

  // Round and saturate every component to 10 bits.
  // The range checks look at the shifted value and the rounding bit in
  // parallel with the 10-bit increment, to keep the carry out of the path.
  logic signed [9:0] rounded [COMPONENTS];

  always_ff @(posedge clk) begin
    for (int n = 0; n < COMPONENTS; n++) begin
      logic signed [15:0] component;
      logic signed [15:0] shifted;
      logic               round_bit;
      logic               over;
      logic               under;
      component = tap_data[16*n +: 16];
      case (shift[n/2])
        3'd0: begin
          shifted = component;
          round_bit = 1'b0;
        end
        3'd1: begin
          shifted = component >>> 1;
          round_bit = component[0];
        end
        3'd2: begin
          shifted = component >>> 2;
          round_bit = component[1];
        end
        3'd3: begin
          shifted = component >>> 3;
          round_bit = component[2];
        end
        3'd4: begin
          shifted = component >>> 4;
          round_bit = component[3];
        end
        3'd5: begin
          shifted = component >>> 5;
          round_bit = component[4];
        end
        default: begin
          shifted = component >>> 6;
          round_bit = component[5];
        end
      endcase
      over = (shifted > 16'sd511) || ((shifted == 16'sd511) && round_bit);
      under = (shifted < -16'sd513) || ((shifted == -16'sd513) && !round_bit);
      if (over)
        rounded[n] <= 10'sd511;
      else if (under)
        rounded[n] <= -10'sd512;
      else
        rounded[n] <= shifted[9:0] + 10'(round_bit);
    end
  end

  // Split each square into 5-bit partial products
  logic [8:0] square_high [COMPONENTS];
  logic [9:0] square_low [COMPONENTS];
  logic [8:0] square_cross [COMPONENTS];

  always_ff @(posedge clk) begin
    for (int n = 0; n < COMPONENTS; n++) begin
      logic [9:0] magnitude;
      logic [4:0] high_part;
      logic [4:0] low_part;
      magnitude = rounded[n][9] ? 10'(-rounded[n]) : 10'(rounded[n]);
      high_part = magnitude[9:5];
      low_part = magnitude[4:0];
      square_high[n] <= 9'(high_part * high_part);
      square_low[n] <= 10'(low_part * low_part);
      square_cross[n] <= 9'(high_part * low_part);
    end
  end

  // Add I and Q squares of each tap and chain
  logic [TERM_WIDTH-1:0] chain_term [WORD_TAPS * NCH];

  always_ff @(posedge clk) begin
    for (int n = 0; n < WORD_TAPS * NCH; n++) begin
      logic [TERM_WIDTH-1:0] outer;
      logic [TERM_WIDTH-1:0] middle;
      outer = TERM_WIDTH'({square_high[2*n], square_low[2*n]})
            + TERM_WIDTH'({square_high[2*n+1], square_low[2*n+1]});
      middle = TERM_WIDTH'(square_cross[2*n]) + TERM_WIDTH'(square_cross[2*n+1]);
      chain_term[n] <= outer + (middle << 6);
    end
  end

  // Sum over chains into the tap energy
  logic [ENERGY_WIDTH-1:0] energy [WORD_TAPS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < WORD_TAPS; k++) begin
      logic [ENERGY_WIDTH-1:0] total;
      total = '0;
      for (int c = 0; c < NCH; c++)
        total = total + ENERGY_WIDTH'(chain_term[WORD_TAPS*c + k]);
      energy[k] <= total;
    end
  end

  // Sum the word and find its strongest tap
  logic [WORD_SUM_WIDTH-1:0] word_sum;
  logic [ENERGY_WIDTH-1:0]   word_peak_energy;
  logic [1:0]                word_peak;
  logic                      word_first;
  logic                      word_final;

  // Decode the word position a stage early, off the accumulator path
  always_ff @(posedge clk) begin
    word_first <= stage_word[3] == 2'd0;
    word_final <= stage_word[3] == 2'd3;
  end

  always_ff @(posedge clk) begin
    logic [ENERGY_WIDTH-1:0] lower_max;
    logic [ENERGY_WIDTH-1:0] upper_max;
    logic                    lower_pick;
    logic                    upper_pick;
    word_sum <= (WORD_SUM_WIDTH'(energy[0]) + WORD_SUM_WIDTH'(energy[1]))
              + (WORD_SUM_WIDTH'(energy[2]) + WORD_SUM_WIDTH'(energy[3]));
    lower_pick = energy[1] > energy[0];
    upper_pick = energy[3] > energy[2];
    lower_max = lower_pick ? energy[1] : energy[0];
    upper_max = upper_pick ? energy[3] : energy[2];
    if (upper_max > lower_max) begin
      word_peak_energy <= upper_max;
      word_peak <= {1'b1, upper_pick};
    end else begin
      word_peak_energy <= lower_max;
      word_peak <= {1'b0, lower_pick};
    end
  end

  // Accumulate the slot, restarting at word 0
  logic [SUM_WIDTH-1:0]    slot_sum;
  logic [ENERGY_WIDTH-1:0] slot_peak_energy;
  logic [3:0]              slot_peak;
  logic [SUM_WIDTH-1:0]    next_sum;
  logic                    new_peak;

  assign next_sum = (word_first ? '0 : slot_sum) + SUM_WIDTH'(word_sum);
  assign new_peak = word_first || (word_peak_energy > slot_peak_energy);

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      slot_sum <= next_sum;
      if (new_peak) begin
        slot_peak_energy <= word_peak_energy;
        slot_peak <= {stage_word[4], word_peak};
      end
    end
  end

  // Emit the saturated metric after word 3
  always_ff @(posedge clk) begin
    if (reset || message_retire)
      metric_valid <= 1'b0;
    else
      metric_valid <= stage_valid[4] && word_final;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4] && word_final) begin
      metric_value <= (next_sum > SUM_WIDTH'(24'hffffff)) ? 24'hffffff : next_sum[23:0];
      metric_peak <= new_peak ? {stage_word[4], word_peak} : slot_peak;
      metric_slot <= stage_slot[4];
    end
  end

endmodule
