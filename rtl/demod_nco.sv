// Slice oscillator
module demod_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [23:0] word,
  output logic [3:1]  step,
  output logic [7:0]  trig_magnitude,
  output logic        trig_negative
);

  logic [23:0] phase;
  logic        phase_carry;
  logic [1:0]  quadrant;
  logic [5:0]  index;

  // Pick the quarter turn: cos, cos, sin, -sin over the four cycles of a sample
  always_comb begin
    quadrant = phase[23:22];
    if (sample_valid || step[1]) begin
      quadrant = phase[23:22] + 2'd1;
    end else if (step[3]) begin
      quadrant = phase[23:22] + 2'd2;
    end
    index = quadrant[0] ? ~phase[21:16] : phase[21:16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step           <= '0;
      phase          <= '0;
      phase_carry    <= 1'b0;
      trig_magnitude <= '0;
      trig_negative  <= 1'b0;
    end else begin
      step <= {step[2:1], sample_valid};

      // Advance once a sample. The low bits move a cycle early, and the table bits only after
      // the last lookup of the sample.
      if (step[2]) begin
        {phase_carry, phase[15:0]} <= {1'b0, phase[15:0]} + {1'b0, word[15:0]};
      end
      if (step[3]) begin
        phase[23:16] <= phase[23:16] + word[23:16] + {7'd0, phase_carry};
      end

      trig_negative <= quadrant[1];

      // Look up a quarter sine, sampled half a step off the axes
      case (index)
        6'd0:  trig_magnitude <= 8'd3;
        6'd1:  trig_magnitude <= 8'd9;
        6'd2:  trig_magnitude <= 8'd16;
        6'd3:  trig_magnitude <= 8'd22;
        6'd4:  trig_magnitude <= 8'd28;
        6'd5:  trig_magnitude <= 8'd34;
        6'd6:  trig_magnitude <= 8'd41;
        6'd7:  trig_magnitude <= 8'd47;
        6'd8:  trig_magnitude <= 8'd53;
        6'd9:  trig_magnitude <= 8'd59;
        6'd10: trig_magnitude <= 8'd65;
        6'd11: trig_magnitude <= 8'd71;
        6'd12: trig_magnitude <= 8'd77;
        6'd13: trig_magnitude <= 8'd83;
        6'd14: trig_magnitude <= 8'd89;
        6'd15: trig_magnitude <= 8'd95;
        6'd16: trig_magnitude <= 8'd100;
        6'd17: trig_magnitude <= 8'd106;
        6'd18: trig_magnitude <= 8'd112;
        6'd19: trig_magnitude <= 8'd117;
        6'd20: trig_magnitude <= 8'd123;
        6'd21: trig_magnitude <= 8'd128;
        6'd22: trig_magnitude <= 8'd134;
        6'd23: trig_magnitude <= 8'd139;
        6'd24: trig_magnitude <= 8'd144;
        6'd25: trig_magnitude <= 8'd149;
        6'd26: trig_magnitude <= 8'd154;
        6'd27: trig_magnitude <= 8'd159;
        6'd28: trig_magnitude <= 8'd164;
        6'd29: trig_magnitude <= 8'd169;
        6'd30: trig_magnitude <= 8'd174;
        6'd31: trig_magnitude <= 8'd178;
        6'd32: trig_magnitude <= 8'd183;
        6'd33: trig_magnitude <= 8'd187;
        6'd34: trig_magnitude <= 8'd191;
        6'd35: trig_magnitude <= 8'd195;
        6'd36: trig_magnitude <= 8'd199;
        6'd37: trig_magnitude <= 8'd203;
        6'd38: trig_magnitude <= 8'd207;
        6'd39: trig_magnitude <= 8'd210;
        6'd40: trig_magnitude <= 8'd214;
        6'd41: trig_magnitude <= 8'd217;
        6'd42: trig_magnitude <= 8'd220;
        6'd43: trig_magnitude <= 8'd223;
        6'd44: trig_magnitude <= 8'd226;
        6'd45: trig_magnitude <= 8'd229;
        6'd46: trig_magnitude <= 8'd232;
        6'd47: trig_magnitude <= 8'd234;
        6'd48: trig_magnitude <= 8'd237;
        6'd49: trig_magnitude <= 8'd239;
        6'd50: trig_magnitude <= 8'd241;
        6'd51: trig_magnitude <= 8'd243;
        6'd52: trig_magnitude <= 8'd245;
        6'd53: trig_magnitude <= 8'd247;
        6'd54: trig_magnitude <= 8'd248;
        6'd55: trig_magnitude <= 8'd249;
        6'd56: trig_magnitude <= 8'd251;
        6'd57: trig_magnitude <= 8'd252;
        6'd58: trig_magnitude <= 8'd253;
        6'd59: trig_magnitude <= 8'd253;
        6'd60: trig_magnitude <= 8'd254;
        default: trig_magnitude <= 8'd255;
      endcase
    end
  end

endmodule
