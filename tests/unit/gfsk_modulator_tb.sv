// GFSK modulator unit testbench
`timescale 1ns / 1ps

module gfsk_modulator_tb;
  import wisun_pkg::*;

  localparam int PREAMBLE_BYTES = 4;
  localparam int FRAME_BYTES = 10;
  localparam logic [15:0] SFD_WORD = 16'h904E;
  localparam logic [15:0] DEVIATION = 16'd164;
  localparam real AMPLITUDE = 1900.0;
  localparam real PI = 3.14159265358979;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  bb_config_t  config_bb;
  logic        start = 1'b0;
  logic [2:0]  rate = 3'd4;
  logic        gfsk = 1'b0;
  logic        fcs32 = 1'b1;
  logic [10:0] length = 11'(FRAME_BYTES);
  logic        done;
  logic        buf_cs;
  logic [8:0]  buf_addr;
  logic [31:0] buf_rdata;
  logic [11:0] dac_i;
  logic [11:0] dac_q;
  logic        dac_valid;

  int errors = 0;

  always #4.1667 clk = ~clk;

  gfsk_modulator dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .config_bb (config_bb),
    .start     (start),
    .rate      (rate),
    .gfsk      (gfsk),
    .fcs32     (fcs32),
    .length    (length),
    .done      (done),
    .buf_cs    (buf_cs),
    .buf_addr  (buf_addr),
    .buf_rdata (buf_rdata),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .dac_valid (dac_valid)
  );

  // Transmit buffer with two cycles of read latency
  logic [31:0] memory [512];
  logic [31:0] read_stage;

  always_ff @(posedge clk) begin
    if (buf_cs) begin
      read_stage <= memory[buf_addr];
    end
    buf_rdata <= read_stage;
  end

  // Record samples and their spacing
  int  sample_i [$];
  int  sample_q [$];
  int  last_valid_cycle;
  int  cycle;
  int  done_cycle;
  int  start_cycle;
  int  first_sample_cycle;
  logic collecting = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (collecting && dac_valid) begin
      if ((sample_i.size() > 0) && (cycle - last_valid_cycle != 4)) begin
        $display("ERROR: dac_valid spacing %0d at sample %0d", cycle - last_valid_cycle, sample_i.size());
        errors++;
      end
      if (sample_i.size() == 0) begin
        first_sample_cycle <= cycle;
      end
      last_valid_cycle <= cycle;
      sample_i.push_back(int'($signed(dac_i)));
      sample_q.push_back(int'($signed(dac_q)));
    end
    if (collecting && done) begin
      done_cycle <= cycle;
    end
  end

  initial cycle = 0;

  // Build the expected bit sequence of one frame
  logic [7:0] payload [FRAME_BYTES];
  int         expected [$];

  task automatic build_expected(input bit flip);
    logic [15:0] phr;
    expected.delete();
    for (int b = 0; b < PREAMBLE_BYTES * 8; b++) begin
      expected.push_back((b % 2 == 0) ? 1 : 0);
    end
    for (int b = 15; b >= 0; b--) begin
      expected.push_back(int'(SFD_WORD[b]));
    end
    phr = {3'b000, fcs32, 1'b0, length};
    for (int b = 15; b >= 0; b--) begin
      expected.push_back(int'(phr[b]));
    end
    for (int n = 0; n < FRAME_BYTES; n++) begin
      for (int b = 0; b < 8; b++) begin
        expected.push_back(int'(payload[n][b]));
      end
    end
    if (flip) begin
      expected[PREAMBLE_BYTES * 8 + 40] = 1 - expected[PREAMBLE_BYTES * 8 + 40];
    end
  endtask

  // Send one frame and demodulate it by the phase step between samples
  task automatic run_frame(input logic [2:0] frame_rate, input logic frame_gfsk, input bit flip);
    int   samples_per_symbol;
    int   symbols;
    int   bad_bits;
    real  step_i;
    real  step_q;
    real  angle;
    real  previous_i;
    real  previous_q;
    real  radius;
    real  centre_sum;
    int   centre_count;
    real  centre_mean;
    real  expected_step;
    real  sum;
    real  worst_radius;
    real  phase_step [$];

    case (frame_rate)
      3'd0: samples_per_symbol = 600;
      3'd1: samples_per_symbol = 300;
      3'd2: samples_per_symbol = 200;
      3'd3: samples_per_symbol = 150;
      default: samples_per_symbol = 100;
    endcase

    for (int n = 0; n < FRAME_BYTES; n++) begin
      payload[n] = 8'($urandom);
    end
    for (int w = 0; w < (FRAME_BYTES + 3) / 4; w++) begin
      memory[w] = '0;
      for (int j = 0; j < 4; j++) begin
        if (4 * w + j < FRAME_BYTES) begin
          memory[w][8 * j +: 8] = payload[4 * w + j];
        end
      end
    end
    build_expected(flip);
    symbols = expected.size();

    $display("frame: rate %0d, gfsk %0d, %0d symbols of %0d samples", frame_rate, frame_gfsk,
             symbols, samples_per_symbol);
    sample_i.delete();
    sample_q.delete();
    done_cycle = 0;
    rate = frame_rate;
    gfsk = frame_gfsk;
    collecting = 1'b1;
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    fork
      begin
        wait (done_cycle != 0);
      end
      begin
        repeat (4 * samples_per_symbol * (symbols + 4)) @(posedge clk);
        $display("ERROR: no done pulse");
        errors++;
      end
    join_any
    disable fork;
    repeat (3) @(posedge clk);
    collecting = 1'b0;

    $display("  %0d samples, first %0d cycles after start, done %0d cycles after the last", sample_i.size(),
             first_sample_cycle - start_cycle, done_cycle - last_valid_cycle);
    if (sample_i.size() != symbols * samples_per_symbol) begin
      $display("ERROR: %0d samples, expected %0d", sample_i.size(), symbols * samples_per_symbol);
      errors++;
    end
    if ((dac_i != 12'd0) || (dac_q != 12'd0) || dac_valid) begin
      $display("ERROR: outputs not idle after done");
      errors++;
    end

    // Convert samples to phase steps, starting from phase 0
    previous_i = AMPLITUDE;
    previous_q = 0.0;
    worst_radius = 0.0;
    phase_step.delete();
    for (int n = 0; n < sample_i.size(); n++) begin
      step_i = previous_i * real'(sample_i[n]) + previous_q * real'(sample_q[n]);
      step_q = previous_i * real'(sample_q[n]) - previous_q * real'(sample_i[n]);
      angle = $atan2(step_q, step_i);
      phase_step.push_back(angle);
      radius = $sqrt(real'(sample_i[n]) ** 2 + real'(sample_q[n]) ** 2);
      if ((radius - AMPLITUDE) ** 2 > worst_radius ** 2) begin
        worst_radius = radius - AMPLITUDE;
      end
      previous_i = real'(sample_i[n]);
      previous_q = real'(sample_q[n]);
    end
    if (worst_radius ** 2 > 9.0) begin
      $display("ERROR: amplitude off by %0.1f", worst_radius);
      errors++;
    end

    // Decide each symbol on the middle half of its samples
    bad_bits = 0;
    centre_sum = 0.0;
    centre_count = 0;
    for (int s = 0; s < symbols && (s + 1) * samples_per_symbol <= phase_step.size(); s++) begin
      sum = 0.0;
      for (int n = s * samples_per_symbol + samples_per_symbol / 4;
           n < s * samples_per_symbol + 3 * samples_per_symbol / 4; n++) begin
        sum += phase_step[n];
      end
      if ((sum > 0.0 ? 1 : 0) != expected[s]) begin
        if (bad_bits < 8) begin
          $display("ERROR: symbol %0d is %0d, expected %0d", s, sum > 0.0 ? 1 : 0, expected[s]);
        end
        bad_bits++;
      end
      if ((s > 0) && (s < PREAMBLE_BYTES * 8 - 1)) begin
        centre_sum += (expected[s] == 1 ? 1.0 : -1.0) * sum;
        centre_count += samples_per_symbol / 2;
      end
    end
    errors += bad_bits;
    $display("  %0d of %0d symbols wrong", bad_bits, symbols);

    // Compare the mean deviation over the middle of preamble symbols with the
    // filter's gain there, 0.798 for alternating symbols at BT = 0.5
    expected_step = 2.0 * PI * real'(DEVIATION) / 65536.0;
    centre_mean = centre_sum / real'(centre_count) / expected_step;
    $display("  preamble deviation %0.3f of the set deviation", centre_mean);
    if (frame_gfsk ? (centre_mean < 0.78 || centre_mean > 0.82) : (centre_mean < 0.98 || centre_mean > 1.02)) begin
      $display("ERROR: preamble deviation out of range");
      errors++;
    end
  endtask

  initial begin
    bit flip;
    flip = $test$plusargs("flip");
    config_bb = '0;
    config_bb.tx_preamble_bytes = 8'(PREAMBLE_BYTES);
    config_bb.sfd = SFD_WORD;
    config_bb.tx_deviation = DEVIATION;

    // Assert the reset with an edge, since the flops reset asynchronously
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    run_frame(3'd4, 1'b0, flip);
    run_frame(3'd4, 1'b1, flip);
    run_frame(3'd0, 1'b1, 1'b0);
    run_frame(3'd1, 1'b0, 1'b0);
    run_frame(3'd2, 1'b1, 1'b0);
    run_frame(3'd3, 1'b1, 1'b0);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
