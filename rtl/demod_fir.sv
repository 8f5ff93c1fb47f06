// Compensating filter, discriminator and power, on one digit-serial multiplier
module demod_fir (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [2:0]         rate,
  input  logic               cic_valid,
  input  logic signed [15:0] cic_i,
  input  logic signed [15:0] cic_q,
  output logic               disc_valid,
  output logic               disc_bit,
  output logic               power_valid,
  output logic [17:0]        power
);

  // Products in issue order: six filter taps, the two squares, the two cross terms
  localparam logic [3:0] JOB_POWER_I = 4'd6;
  localparam logic [3:0] JOB_CROSS_Q = 4'd8;
  localparam logic [3:0] JOB_CROSS_I = 4'd9;

  logic               busy;
  logic [3:0]         job;
  logic [1:0]         digit;
  logic               last_digit;
  logic [2:0]         settle;
  logic               settled;
  logic signed [7:0]  coef_outer;
  logic signed [7:0]  coef_inner;
  logic signed [15:0] select_a;
  logic signed [15:0] select_b;
  logic signed [4:0]  digit_value;
  logic signed [4:0]  select_digit;
  logic signed [15:0] operand_a;
  logic signed [4:0]  operand_digit;
  logic [1:0]         operand_place;
  logic               operand_valid;
  logic               operand_load;
  logic [3:0]         operand_job;
  logic               operand_end;
  logic signed [20:0] product;
  logic [1:0]         product_place;
  logic               product_valid;
  logic               product_load;
  logic [3:0]         product_job;
  logic               product_end;
  logic signed [32:0] shifted;
  logic signed [32:0] accumulator;
  logic [16:0]        acc_low;
  logic signed [15:0] acc_high;
  logic               acc_carry;
  logic signed [15:0] high_held;
  logic               high_valid;
  logic               high_load;
  logic               high_end;
  logic [3:0]         high_job;
  logic               gap;
  logic [3:0]         done_job;
  logic               done_valid;
  logic signed [15:0] acc_scaled;
  logic signed [15:0] past1_i;
  logic signed [15:0] past2_i;
  logic signed [15:0] past1_q;
  logic signed [15:0] past2_q;
  logic signed [15:0] filtered_i;
  logic signed [15:0] filtered_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;

  // Tap weights per rate group, scaled by 64, equalize the CIC gain
  always_comb begin
    if (rate == 3'd2 || rate >= 3'd4) begin
      coef_outer = -8'sd9;
      coef_inner = 8'sd84;
    end else begin
      coef_outer = -8'sd11;
      coef_inner = 8'sd100;
    end
  end

  // Choose the operands of each product
  always_comb begin
    case (job)
      4'd0: begin
        select_a = cic_i;
        select_b = 16'(coef_outer);
      end
      4'd1: begin
        select_a = past1_i;
        select_b = 16'(coef_inner);
      end
      4'd2: begin
        select_a = past2_i;
        select_b = 16'(coef_outer);
      end
      4'd3: begin
        select_a = cic_q;
        select_b = 16'(coef_outer);
      end
      4'd4: begin
        select_a = past1_q;
        select_b = 16'(coef_inner);
      end
      4'd5: begin
        select_a = past2_q;
        select_b = 16'(coef_outer);
      end
      4'd6: begin
        select_a = filtered_i;
        select_b = filtered_i;
      end
      4'd7: begin
        select_a = filtered_q;
        select_b = filtered_q;
      end
      4'd8: begin
        select_a = filtered_q;
        select_b = previous_i;
      end
      default: begin
        select_a = filtered_i;
        select_b = previous_q;
      end
    endcase
  end

  // Take four bits of the second operand a cycle, the last digit signed
  assign last_digit = (job < JOB_POWER_I) ? (digit == 2'd1) : (digit == 2'd3);

  always_comb begin
    case (digit)
      2'd0:    digit_value = {1'b0, select_b[3:0]};
      2'd1:    digit_value = last_digit ? {select_b[7], select_b[7:4]} : {1'b0, select_b[7:4]};
      2'd2:    digit_value = {1'b0, select_b[11:8]};
      default: digit_value = {select_b[15], select_b[15:12]};
    endcase
  end

  // Subtract the second cross term by negating its digits
  assign select_digit = (job == JOB_CROSS_I) ? -digit_value : digit_value;

  // Weight each digit product by its place
  always_comb begin
    case (product_place)
      2'd0:    shifted = 33'(product);
      2'd1:    shifted = 33'(product) <<< 4;
      2'd2:    shifted = 33'(product) <<< 8;
      default: shifted = 33'(product) <<< 12;
    endcase
  end

  // Saturate the filter sum to 16 bits
  always_comb begin
    if (accumulator[32:21] == {12{accumulator[32]}}) begin
      acc_scaled = accumulator[21:6];
    end else begin
      acc_scaled = {accumulator[32], {15{~accumulator[32]}}};
    end
  end

  assign settled     = (settle == 3'd7);
  assign accumulator = {acc_high, acc_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy             <= 1'b0;
      job              <= '0;
      digit            <= '0;
      settle           <= '0;
      operand_a        <= '0;
      operand_digit    <= '0;
      operand_place    <= '0;
      operand_valid    <= 1'b0;
      operand_load     <= 1'b0;
      operand_job      <= '0;
      operand_end      <= 1'b0;
      product          <= '0;
      product_place    <= '0;
      product_valid    <= 1'b0;
      product_load     <= 1'b0;
      product_job      <= '0;
      product_end      <= 1'b0;
      acc_low          <= '0;
      acc_high         <= '0;
      acc_carry        <= 1'b0;
      high_held        <= '0;
      high_valid       <= 1'b0;
      high_load        <= 1'b0;
      high_end         <= 1'b0;
      high_job         <= '0;
      gap              <= 1'b0;
      done_job         <= '0;
      done_valid       <= 1'b0;
      past1_i          <= '0;
      past2_i          <= '0;
      past1_q          <= '0;
      past2_q          <= '0;
      filtered_i       <= '0;
      filtered_q       <= '0;
      previous_i       <= '0;
      previous_q       <= '0;
      disc_valid       <= 1'b0;
      disc_bit         <= 1'b0;
      power_valid      <= 1'b0;
      power            <= '0;
    end else begin
      // Step through the products once per decimated sample. A gap follows each finished sum, so
      // its lower half is read before the next product lands.
      gap <= 1'b0;
      if (cic_valid) begin
        busy  <= 1'b1;
        job   <= '0;
        digit <= '0;
      end else if (busy && !gap) begin
        if (last_digit) begin
          digit <= '0;
          job   <= job + 4'd1;
          gap   <= (job == 4'd2) || (job == 4'd5) || (job == 4'd7);
          if (job == JOB_CROSS_I) begin
            busy <= 1'b0;
          end
        end else begin
          digit <= digit + 2'd1;
        end
      end

      // Skip the samples that still hold the previous channel
      if (restart) begin
        settle <= '0;
      end else if (cic_valid && !settled) begin
        settle <= settle + 3'd1;
      end

      // Issue and multiply
      operand_a     <= select_a;
      operand_digit <= select_digit;
      operand_place <= digit;
      operand_valid <= busy && !cic_valid && !gap;
      operand_load  <= (digit == 2'd0) && (job == 4'd0 || job == 4'd3 || job == JOB_POWER_I || job == JOB_CROSS_Q);
      operand_job   <= job;
      operand_end   <= busy && !cic_valid && !gap && last_digit;

      product       <= operand_a * operand_digit;
      product_place <= operand_place;
      product_valid <= operand_valid;
      product_load  <= operand_load;
      product_job   <= operand_job;
      product_end   <= operand_end;

      // Add the low half, then the high half with its carry a cycle later
      if (product_valid) begin
        {acc_carry, acc_low} <= (product_load ? 18'd0 : {1'b0, acc_low}) + {1'b0, shifted[16:0]};
      end else begin
        acc_carry <= 1'b0;
      end
      high_held  <= shifted[32:17];
      high_valid <= product_valid;
      high_load  <= product_load;
      high_end   <= product_end;
      high_job   <= product_job;
      if (high_valid) begin
        acc_high <= (high_load ? 16'sd0 : acc_high) + high_held + {15'd0, acc_carry};
      end
      done_valid <= high_end;
      done_job   <= high_job;

      // Take each finished sum
      if (done_valid) begin
        case (done_job)
          4'd2: filtered_i <= acc_scaled;
          4'd5: filtered_q <= acc_scaled;
          4'd7: power <= accumulator[30:13];
          default: ;
        endcase
      end
      power_valid <= done_valid && (done_job == 4'd7) && settled;

      // Decide on the sign of the cross product and shift the history
      disc_valid <= done_valid && (done_job == JOB_CROSS_I) && settled;
      disc_bit   <= !accumulator[32] && (accumulator != '0);
      if (done_valid && done_job == JOB_CROSS_I) begin
        past1_i    <= cic_i;
        past2_i    <= past1_i;
        past1_q    <= cic_q;
        past2_q    <= past1_q;
        previous_i <= filtered_i;
        previous_q <= filtered_q;
      end
    end
  end

endmodule
