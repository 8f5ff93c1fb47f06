// Receive slice testbench
`timescale 1ns / 1ps

module demod_slice_tb;
  import wisun_pkg::*;

  localparam real SAMPLE_RATE = 30.0e6;
  localparam real PI = 3.14159265358979;
  localparam int  PSDU_BYTES = 20;
  localparam int  LEAD_BITS = 12;
  localparam int  PREAMBLE_BITS_SENT = 32;
  localparam int  TRAIL_BITS = 24;
  localparam int  FRAME_BITS = LEAD_BITS + PREAMBLE_BITS_SENT + 16 + 16 + 8 * PSDU_BYTES + TRAIL_BITS;

  logic        clk;
  logic        rst_n;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  channel_t    channel;
  logic        retune;
  logic [2:0]  uses;
  plan_cfg_t [N_PLANS-1:0] plan_cfg;
  bb_config_t  config_bb;
  logic [39:0] now_us;
  logic        preamble_seen;
  logic        receiving;
  logic [15:0] energy;
  logic        energy_valid;
  logic [7:0]  drops;
  logic        buf_cs;
  logic [8:0]  buf_addr;
  logic [31:0] buf_wdata;
  logic        frame_ready;
  logic [15:0] frame_phr;
  logic [39:0] frame_time;
  logic [15:0] frame_energy;
  channel_t    frame_channel;
  logic        frame_taken;

  logic [31:0] buffer [512];
  int          writes;
  int          errors;
  bit          bad_sfd;
  bit          seen_preamble;
  bit          seen_receiving;

  demod_slice #(
    .INDEX (0)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .channel       (channel),
    .retune        (retune),
    .uses          (uses),
    .plan_cfg      (plan_cfg),
    .config_bb     (config_bb),
    .now_us        (now_us),
    .preamble_seen (preamble_seen),
    .receiving     (receiving),
    .energy        (energy),
    .energy_valid  (energy_valid),
    .drops         (drops),
    .buf_cs        (buf_cs),
    .buf_addr      (buf_addr),
    .buf_wdata     (buf_wdata),
    .frame_ready   (frame_ready),
    .frame_phr     (frame_phr),
    .frame_time    (frame_time),
    .frame_energy  (frame_energy),
    .frame_channel (frame_channel),
    .frame_taken   (frame_taken)
  );

  // Clock and time base, with stimulus driven on the falling edge because the slice's gated clock
  // rises a delta after clk in simulation
  initial clk = 1'b0;
  always #4.1665 clk = ~clk;

  int prescale;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= 0;
      now_us   <= '0;
    end else if (prescale == 119) begin
      prescale <= 0;
      now_us   <= now_us + 40'd1;
    end else begin
      prescale <= prescale + 1;
    end
  end

  // Behavioral receive buffer on port A
  always @(posedge clk) begin
    if (buf_cs) begin
      buffer[buf_addr] <= buf_wdata;
      writes <= writes + 1;
    end
    if (preamble_seen) seen_preamble <= 1'b1;
    if (receiving) seen_receiving <= 1'b1;
  end

  // Print sliced bits with +trace
  bit trace;
  always @(posedge clk) begin
    if (trace && dut.bit_valid) $write("%0d", dut.bit_value);
  end

  // Error function, Abramowitz and Stegun 7.1.26
  function automatic real erf(input real x);
    real t;
    real y;
    real ax;
    ax = (x < 0.0) ? -x : x;
    t = 1.0 / (1.0 + 0.3275911 * ax);
    y = 1.0 - (((((1.061405429 * t - 1.453152027) * t) + 1.421413741) * t - 0.284496736) * t + 0.254829592) * t * $exp(-ax * ax);
    return (x < 0.0) ? -y : y;
  endfunction

  // Frequency pulse of one symbol, time in symbols from its centre
  function automatic real pulse(input real t, input bit gaussian);
    real c;
    if (!gaussian) begin
      return (t >= -0.5 && t < 0.5) ? 1.0 : 0.0;
    end
    c = PI * 0.5 * $sqrt(2.0 / $ln(2.0));
    return 0.5 * (erf(c * (t + 0.5)) - erf(c * (t - 0.5)));
  endfunction

  bit wanted_bits [FRAME_BITS];
  bit other_bits  [FRAME_BITS];
  logic [7:0] psdu [PSDU_BYTES];

  // Build the frame: lead-in, preamble, SFD, PHR, PSDU least significant bit first, trailer
  task automatic build_frame(input logic [15:0] phr);
    int n;
    logic [15:0] sfd_word;
    sfd_word = 16'h904E;
    n = 0;
    for (int k = 0; k < LEAD_BITS; k++) wanted_bits[n++] = 1'($urandom_range(1));
    for (int k = 0; k < PREAMBLE_BITS_SENT; k++) wanted_bits[n++] = (k % 2 == 0);
    for (int k = 15; k >= 0; k--) wanted_bits[n++] = sfd_word[k];
    for (int k = 15; k >= 0; k--) wanted_bits[n++] = phr[k];
    for (int b = 0; b < PSDU_BYTES; b++) begin
      psdu[b] = 8'($urandom);
      for (int k = 0; k < 8; k++) wanted_bits[n++] = psdu[b][k];
    end
    for (int k = 0; k < TRAIL_BITS; k++) wanted_bits[n++] = 1'($urandom_range(1));
    for (int k = 0; k < FRAME_BITS; k++) other_bits[k] = 1'($urandom_range(1));
  endtask

  function automatic real frequency(input int n, input int per_symbol, input bit gaussian, input bit wanted);
    real f;
    int  j;
    bit  b;
    f = 0.0;
    j = n / per_symbol;
    for (int k = j - 2; k <= j + 2; k++) begin
      if (k < 0 || k >= FRAME_BITS) continue;
      b = wanted ? wanted_bits[k] : other_bits[k];
      f += (b ? 1.0 : -1.0) * pulse((real'(n) + 0.5) / real'(per_symbol) - real'(k) - 0.5, gaussian);
    end
    return f;
  endfunction

  // Send the wanted frame on its channel and a stronger signal two nulls away
  task automatic send(input real bit_rate, input real h, input bit gaussian, input real carrier,
                      input real amplitude, input real other_amplitude);
    int  per_symbol;
    real phase_wanted;
    real phase_other;
    real deviation;
    real i_value;
    real q_value;
    int  i_int;
    int  q_int;
    per_symbol   = int'(SAMPLE_RATE / bit_rate);
    deviation    = h * bit_rate / 2.0;
    phase_wanted = 0.0;
    phase_other  = 1.0;
    for (int n = 0; n < FRAME_BITS * per_symbol; n++) begin
      i_value = amplitude * $cos(phase_wanted) + other_amplitude * $cos(phase_other);
      q_value = amplitude * $sin(phase_wanted) + other_amplitude * $sin(phase_other);
      i_int = int'(i_value);
      q_int = int'(q_value);
      if (i_int > 2047) i_int = 2047;
      if (i_int < -2048) i_int = -2048;
      if (q_int > 2047) q_int = 2047;
      if (q_int < -2048) q_int = -2048;
      @(negedge clk);
      sample_valid <= 1'b1;
      sample_i     <= 12'(i_int);
      sample_q     <= 12'(q_int);
      @(negedge clk);
      sample_valid <= 1'b0;
      repeat (2) @(negedge clk);
      phase_wanted += 2.0 * PI * (carrier + deviation * frequency(n, per_symbol, gaussian, 1'b1)) / SAMPLE_RATE;
      phase_other  += 2.0 * PI * (carrier + 20.0 * bit_rate + deviation * frequency(n, per_symbol, gaussian, 1'b0)) / SAMPLE_RATE;
      if (phase_wanted > PI) phase_wanted -= 2.0 * PI;
      if (phase_other > PI) phase_other -= 2.0 * PI;
      if (phase_wanted < -PI) phase_wanted += 2.0 * PI;
      if (phase_other < -PI) phase_other += 2.0 * PI;
    end
  endtask

  // One frame at one rate and modulation index
  task automatic run_case(input logic [2:0] rate_code, input real bit_rate, input real h, input bit gaussian,
                          input bit take = 1'b1);
    real  carrier;
    logic [23:0] word;
    int   case_errors;
    int   expected_energy;
    logic [7:0] drops_start;
    string modulation;
    case_errors = errors;
    drops_start = drops;
    modulation = gaussian ? "2-GFSK" : "2-FSK";
    $display("case: %0.0f kb/s, h = %0.2f, %s", bit_rate / 1000.0, h, modulation);

    config_bb.rx_rate = rate_code;
    word = plan_cfg[channel.plan].nco_base + 24'(channel.number) * plan_cfg[channel.plan].nco_step;
    carrier = real'($signed(word)) * SAMPLE_RATE / 16777216.0;
    $display("  channel %0d carrier %0.1f kHz, second signal at %0.1f kHz", channel.number, carrier / 1000.0,
             (carrier + 20.0 * bit_rate) / 1000.0);

    build_frame({5'd0, 11'(PSDU_BYTES)});
    writes = 0;
    seen_preamble = 1'b0;
    seen_receiving = 1'b0;
    @(negedge clk);
    retune <= 1'b1;
    uses   <= 3'b001;
    @(negedge clk);
    retune <= 1'b0;

    // Check the oscillator word nineteen cycles after the retune
    repeat (19) @(negedge clk);
    if (dut.word !== word) begin
      $display("  FAIL: oscillator word %h, expected %h", dut.word, word);
      errors++;
    end

    send(bit_rate, h, gaussian, carrier, 600.0, 1300.0);
    repeat (200) @(negedge clk);

    // Check the hand-off and the buffer
    if (!seen_preamble) begin
      $display("  FAIL: preamble never seen");
      errors++;
    end
    if (!seen_receiving) begin
      $display("  FAIL: SFD never found");
      errors++;
    end
    if (!frame_ready) begin
      $display("  FAIL: no frame ready");
      errors++;
    end else begin
      $display("  frame ready: PHR %h, time %0d us, energy %0d, %0d words written", frame_phr, frame_time,
               frame_energy, writes);
      if (frame_phr != {5'd0, 11'(PSDU_BYTES)}) begin
        $display("  FAIL: PHR %h", frame_phr);
        errors++;
      end
      if (frame_channel != channel) begin
        $display("  FAIL: frame channel");
        errors++;
      end
      if (writes != (PSDU_BYTES + 3) / 4) begin
        $display("  FAIL: %0d buffer writes", writes);
        errors++;
      end
      for (int b = 0; b < PSDU_BYTES; b++) begin
        if (buffer[b / 4][8 * (b % 4) +: 8] != psdu[b]) begin
          $display("  FAIL: byte %0d is %h, sent %h", b, buffer[b / 4][8 * (b % 4) +: 8], psdu[b]);
          errors++;
        end
      end
    end

    // A 600 LSB carrier on the channel reads 2829 in the model
    expected_energy = 2829;
    $display("  energy %0d (valid %0d), expected about %0d", energy, energy_valid, expected_energy);
    if (!energy_valid || energy < expected_energy * 95 / 100 || energy > expected_energy * 105 / 100) begin
      $display("  FAIL: energy reading");
      errors++;
    end
    if (drops != drops_start) begin
      $display("  FAIL: %0d drops", drops - drops_start);
      errors++;
    end
    if (!take) begin
      if (errors == case_errors) $display("  ok, frame left in the buffer");
      else $display("  failed");
      return;
    end

    @(negedge clk);
    frame_taken <= 1'b1;
    @(negedge clk);
    frame_taken <= 1'b0;
    repeat (2) @(negedge clk);
    if (frame_ready) begin
      $display("  FAIL: frame_ready stays after frame_taken");
      errors++;
    end
    if (errors == case_errors) $display("  ok");
    else $display("  failed");
  endtask

  // A frame that must be dropped and counted, with nothing written
  task automatic run_drop_case(input logic [15:0] phr, input string reason);
    real  carrier;
    logic [23:0] word;
    logic [7:0]  drops_before;
    logic        ready_before;
    int   case_errors;
    case_errors = errors;
    $display("case: 300 kb/s, frame dropped (%s)", reason);
    word = plan_cfg[channel.plan].nco_base + 24'(channel.number) * plan_cfg[channel.plan].nco_step;
    carrier = real'($signed(word)) * SAMPLE_RATE / 16777216.0;
    build_frame(phr);
    writes = 0;
    drops_before = drops;
    ready_before = frame_ready;
    send(300.0e3, 1.0, 1'b0, carrier, 600.0, 1300.0);
    repeat (200) @(negedge clk);
    $display("  drops %0d, %0d words written, frame_ready %0d", drops, writes, frame_ready);
    if (drops != drops_before + 8'd1) begin
      $display("  FAIL: drop not counted");
      errors++;
    end
    if (writes != 0) begin
      $display("  FAIL: %0d buffer writes", writes);
      errors++;
    end
    if (frame_ready != ready_before) begin
      $display("  FAIL: frame_ready changed");
      errors++;
    end
    if (errors == case_errors) $display("  ok");
    else $display("  failed");
  endtask

  initial begin
    errors = 0;
    bad_sfd = $test$plusargs("bad_sfd");
    trace = $test$plusargs("trace");
    rst_n = 1'b0;
    sample_valid = 1'b0;
    sample_i = '0;
    sample_q = '0;
    retune = 1'b0;
    uses = '0;
    frame_taken = 1'b0;
    config_bb = '0;
    plan_cfg = '0;
    channel = '{plan: 2'd1, number: 8'd3};
    plan_cfg[1].nco_base = 24'hFB0000;
    plan_cfg[1].nco_step = 24'h028000;
    config_bb.preamble_bits = 8'd16;
    config_bb.sfd_timeout = 16'd32;
    config_bb.sfd = bad_sfd ? 16'h904F : 16'h904E;
    config_bb.energy_window = 4'd6;
    repeat (11) @(negedge clk);
    rst_n = 1'b1;
    repeat (11) @(negedge clk);

    run_case(3'd4, 300.0e3, 0.5, 1'b1);
    run_case(3'd4, 300.0e3, 1.0, 1'b0, 1'b0);
    run_drop_case({5'd0, 11'(PSDU_BYTES)}, "buffer still full");
    @(negedge clk);
    frame_taken <= 1'b1;
    @(negedge clk);
    frame_taken <= 1'b0;
    run_drop_case(16'h0000, "length 0");
    channel = '{plan: 2'd1, number: 8'd1};
    run_case(3'd0, 50.0e3, 0.5, 1'b1);
    run_case(3'd0, 50.0e3, 1.0, 1'b0);

    $display("%0d errors", errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
