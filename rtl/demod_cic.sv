// Third-order CIC decimator, I and Q interleaved
module demod_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [2:0]         rate,
  input  logic               sample_valid,
  input  logic [3:1]         step,
  input  logic signed [11:0] product,
  input  logic               product_negative,
  output logic signed [15:0] cic_i,
  output logic signed [15:0] cic_q,
  output logic               cic_valid
);

  // Each integrator is a pair of registers that swap every cycle, so one adder serves I and Q.
  // The adder is split at bit 16 and its upper half runs a cycle behind the lower half.
  logic [15:0] stage1_low_head;
  logic [15:0] stage1_low_tail;
  logic [14:0] stage1_high_head;
  logic [14:0] stage1_high_tail;
  logic [15:0] stage2_low_head;
  logic [15:0] stage2_low_tail;
  logic [14:0] stage2_high_head;
  logic [14:0] stage2_high_tail;
  logic [15:0] stage3_low_head;
  logic [15:0] stage3_low_tail;
  logic [14:0] stage3_high_head;
  logic [14:0] stage3_high_tail;
  logic        carry1;
  logic        carry2;
  logic        carry3;
  logic        extension;
  logic [15:0] addend1_low;
  logic [15:0] addend2_low;
  logic [14:0] addend2_high;
  logic [15:0] addend3_low;
  logic [14:0] addend3_high;
  logic [15:7] stage3_low_late;
  logic [30:7] stage3_value;

  logic [5:0]  count;
  logic [5:0]  count_last;
  logic        dump_i;
  logic        dump_q;
  logic [15:0] window;
  logic [15:0] comb_in;
  logic [15:0] comb1_a;
  logic [15:0] comb1_b;
  logic [15:0] comb2_a;
  logic [15:0] comb2_b;
  logic [15:0] comb3_a;
  logic [15:0] comb3_b;
  logic [15:0] diff1;
  logic [15:0] diff2;
  logic [15:0] diff3;

  // Apply the sine sign
  assign addend1_low = {{4{product[11]}}, product} ^ {16{product_negative}};

  // Pass each finished integrator value on once a sample
  assign addend2_low  = (step[1] || step[2]) ? stage1_low_head : '0;
  assign addend2_high = (step[2] || step[3]) ? stage1_high_head : '0;
  assign addend3_low  = (step[2] || step[3]) ? stage2_low_head : '0;
  assign addend3_high = (step[3] || sample_valid) ? stage2_high_head : '0;

  // Rejoin the halves of the last integrator
  assign stage3_value = {stage3_high_head, stage3_low_late};

  // Select decimation and output scaling by rate
  always_comb begin
    case (rate)
      3'd0: begin
        count_last = 6'd59;
        window     = stage3_value[30:15];
      end
      3'd1: begin
        count_last = 6'd29;
        window     = stage3_value[27:12];
      end
      3'd2: begin
        count_last = 6'd19;
        window     = stage3_value[25:10];
      end
      3'd3: begin
        count_last = 6'd14;
        window     = stage3_value[24:9];
      end
      default: begin
        count_last = 6'd9;
        window     = stage3_value[22:7];
      end
    endcase
  end

  // Comb chain on the decimated pair
  assign diff1 = comb_in - comb1_b;
  assign diff2 = diff1 - comb2_b;
  assign diff3 = diff2 - comb3_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_low_head  <= '0;
      stage1_low_tail  <= '0;
      stage1_high_head <= '0;
      stage1_high_tail <= '0;
      stage2_low_head  <= '0;
      stage2_low_tail  <= '0;
      stage2_high_head <= '0;
      stage2_high_tail <= '0;
      stage3_low_head  <= '0;
      stage3_low_tail  <= '0;
      stage3_high_head <= '0;
      stage3_high_tail <= '0;
      carry1           <= 1'b0;
      carry2           <= 1'b0;
      carry3           <= 1'b0;
      extension        <= 1'b0;
      stage3_low_late  <= '0;
      count            <= '0;
      dump_i           <= 1'b0;
      dump_q           <= 1'b0;
      comb_in          <= '0;
      comb1_a          <= '0;
      comb1_b          <= '0;
      comb2_a          <= '0;
      comb2_b          <= '0;
      comb3_a          <= '0;
      comb3_b          <= '0;
      cic_i            <= '0;
      cic_q            <= '0;
      cic_valid        <= 1'b0;
    end else begin
      // Integrate the lower halves
      {carry1, stage1_low_head} <= {1'b0, stage1_low_tail} + {1'b0, addend1_low} + {16'd0, product_negative};
      stage1_low_tail           <= stage1_low_head;
      {carry2, stage2_low_head} <= {1'b0, stage2_low_tail} + {1'b0, addend2_low};
      stage2_low_tail           <= stage2_low_head;
      {carry3, stage3_low_head} <= {1'b0, stage3_low_tail} + {1'b0, addend3_low};
      stage3_low_tail           <= stage3_low_head;

      // Integrate the upper halves a cycle later
      extension        <= product[11] ^ product_negative;
      stage1_high_head <= stage1_high_tail + {15{extension}} + {14'd0, carry1};
      stage1_high_tail <= stage1_high_head;
      stage2_high_head <= stage2_high_tail + addend2_high + {14'd0, carry2};
      stage2_high_tail <= stage2_high_head;
      stage3_high_head <= stage3_high_tail + addend3_high + {14'd0, carry3};
      stage3_high_tail <= stage3_high_head;
      stage3_low_late  <= stage3_low_head[15:7];

      // Count samples and dump every R-th
      if (restart) begin
        count <= '0;
      end else if (sample_valid) begin
        count <= (count == count_last) ? '0 : count + 6'd1;
      end
      dump_i  <= sample_valid && (count == count_last) && !restart;
      dump_q  <= dump_i;
      comb_in <= window;

      // Differentiate
      if (dump_i || dump_q) begin
        comb1_a <= comb_in;
        comb1_b <= comb1_a;
        comb2_a <= diff1;
        comb2_b <= comb2_a;
        comb3_a <= diff2;
        comb3_b <= comb3_a;
      end
      if (dump_i) begin
        cic_i <= diff3;
      end
      if (dump_q) begin
        cic_q <= diff3;
      end
      cic_valid <= dump_q;
    end
  end

endmodule
