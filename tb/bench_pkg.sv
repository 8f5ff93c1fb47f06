// Bench reference of the hop computation
package bench_pkg;

  localparam int CYCLES_PER_US = 120;

  // ring status codes
  localparam int ST_OK       = 0;
  localparam int ST_BB_RESET = 1;
  localparam int ST_UNMAPPED = 2;

  // register addresses
  localparam bit [15:0] A_RING_ID      = 16'h0000;
  localparam bit [15:0] A_RING_STATUS  = 16'h0001;
  localparam bit [15:0] A_STATUS       = 16'h0100;
  localparam bit [15:0] A_TIME_LO      = 16'h0101;
  localparam bit [15:0] A_TIME_HI      = 16'h0102;
  localparam bit [15:0] A_SCHED_CTRL   = 16'h0103;
  localparam bit [15:0] A_OWN_EUI_HI   = 16'h0104;
  localparam bit [15:0] A_OWN_EUI_LO   = 16'h0105;
  localparam bit [15:0] A_UC_SCHED     = 16'h0106;
  localparam bit [15:0] A_BC_SCHED     = 16'h0107;
  localparam bit [15:0] A_BC_DWELL     = 16'h0108;
  localparam bit [15:0] A_SLOTS        = 16'h0109;
  localparam bit [15:0] A_TX_LEAD      = 16'h010A;
  localparam bit [15:0] A_SETTLE       = 16'h010B;
  localparam bit [15:0] A_TX_STATUS    = 16'h010C;
  localparam bit [15:0] A_ALLOC_STAT   = 16'h010D;
  localparam bit [15:0] A_RX_MODE      = 16'h0110;
  localparam bit [15:0] A_SFD          = 16'h0111;
  localparam bit [15:0] A_ENERGY_CFG   = 16'h0112;
  localparam bit [15:0] A_CCA_CTRL     = 16'h0113;
  localparam bit [15:0] A_CCA_WINDOW   = 16'h0114;
  localparam bit [15:0] A_SLICE_STATE  = 16'h0118;
  localparam bit [15:0] A_TX_MODE      = 16'h0120;
  localparam bit [15:0] A_PLAN         = 16'h0140;
  localparam bit [15:0] A_NBR_DATA     = 16'h0180;
  localparam bit [15:0] A_NBR_CMD      = 16'h0185;
  localparam bit [15:0] A_PLAN_DATA_LO = 16'h0188;
  localparam bit [15:0] A_PLAN_DATA_HI = 16'h0189;
  localparam bit [15:0] A_PLAN_CMD     = 16'h018A;
  localparam bit [15:0] A_SWEEP        = 16'h0190;

  // transmit status codes
  localparam int TX_NONE     = 0;
  localparam int TX_SENT     = 1;
  localparam int TX_INVALID  = 2;
  localparam int TX_PLAN_OFF = 3;
  localparam int TX_BUSY     = 4;
  localparam int TX_NO_SLICE = 5;
  localparam int TX_LENGTH   = 6;

  // channel sources
  localparam int SRC_UNICAST   = 0;
  localparam int SRC_BROADCAST = 1;
  localparam int SRC_EXPLICIT  = 2;

  // hop outcomes of the reference
  localparam int HOP_OK       = 0;
  localparam int HOP_INVALID  = 1;
  localparam int HOP_PLAN_OFF = 2;

  typedef struct {
    bit          enable;
    int unsigned count;
    int unsigned allowed;
    int unsigned list_base;
    bit [15:0]   synth_base;
    bit [15:0]   synth_step;
    bit [23:0]   nco_base;
    bit [23:0]   nco_step;
  } plan_t;

  typedef struct {
    bit [63:0] eui;
    bit [39:0] ts;
    bit [23:0] phase;
    bit [7:0]  dwell;
    bit [1:0]  plan;
    bit        valid;
    bit [4:0]  spare;
    bit [15:0] slot_at_ts;
  } nbr_t;

  typedef struct {
    int        status;
    bit [1:0]  plan;
    bit [7:0]  number;
  } hop_t;

  function automatic bit [31:0] rot(bit [31:0] x, int k);
    return (x << k) | (x >> (32 - k));
  endfunction

  // Compute the final mixing round of lookup3 over a three-word key
  function automatic bit [31:0] dh1cf(bit [31:0] slot, bit [31:0] key_b, bit [31:0] key_c);
    bit [31:0] a, b, c;
    a = 32'hDEADBEEF + 32'd12;
    b = a;
    c = a;
    a += slot;
    b += key_b;
    c += key_c;
    c ^= b; c -= rot(b, 14);
    a ^= c; a -= rot(c, 11);
    b ^= a; b -= rot(a, 25);
    c ^= b; c -= rot(b, 16);
    a ^= c; a -= rot(c, 4);
    b ^= a; b -= rot(a, 14);
    c ^= b; c -= rot(b, 24);
    return c;
  endfunction

  function automatic bit [31:0] uc_hash(bit [15:0] slot, bit [63:0] eui);
    return dh1cf({16'd0, slot}, eui[31:0], eui[63:32]);
  endfunction

  function automatic bit [31:0] bc_hash(bit [15:0] slot, bit [15:0] bsi);
    return dh1cf({16'd0, slot}, {bsi, 16'd0}, 32'd0);
  endfunction

  // Slot of a neighbor's unicast schedule at time now (us)
  function automatic bit [15:0] nbr_slot(nbr_t n, bit [39:0] now);
    bit [39:0] elapsed;
    bit [63:0] t;
    elapsed = now - n.ts;
    t = 64'(n.phase) + 64'(elapsed);
    return n.slot_at_ts + 16'(t / (64'd1000 * 64'(n.dwell)));
  endfunction

  function automatic bit [31:0] recip(int unsigned n);
    bit [63:0] q;
    if (n == 0) return 32'hFFFF_FFFF;
    q = (64'd1 << 32) / 64'(n);
    if (q > 64'hFFFF_FFFF) q = 64'hFFFF_FFFF;
    return q[31:0];
  endfunction

  // Neighbor record banks
  function automatic bit [31:0] nbr_bank(nbr_t n, int bank);
    case (bank)
      0: return n.eui[63:32];
      1: return n.eui[31:0];
      2: return n.ts[31:0];
      3: return {n.dwell, n.phase};
      default: return {n.slot_at_ts, n.ts[39:32], n.valid, n.spare, n.plan};
    endcase
  endfunction

  function automatic nbr_t nbr_unpack(bit [31:0] b0, bit [31:0] b1, bit [31:0] b2,
                                      bit [31:0] b3, bit [31:0] b4);
    nbr_t n;
    n.eui        = {b0, b1};
    n.ts         = {b4[15:8], b2};
    n.phase      = b3[23:0];
    n.dwell      = b3[31:24];
    n.plan       = b4[1:0];
    n.valid      = b4[7];
    n.spare      = b4[6:2];
    n.slot_at_ts = b4[31:16];
    return n;
  endfunction

  function automatic bit nbr_equal(nbr_t x, nbr_t y);
    return x.eui == y.eui && x.ts == y.ts && x.phase == y.phase && x.dwell == y.dwell &&
           x.plan == y.plan && x.valid == y.valid && x.spare == y.spare &&
           x.slot_at_ts == y.slot_at_ts;
  endfunction

  // NCO word of a channel as a frequency in Hz
  function automatic real nco_hz(plan_t p, bit [7:0] number);
    bit [23:0] word;
    int signed s;
    word = p.nco_base + 24'(number) * p.nco_step;
    s = int'({{8{word[23]}}, word});
    return real'(s) * 30.0e6 / 16777216.0;
  endfunction

  function automatic int rate_kbps(int code);
    case (code)
      0: return 50;
      1: return 100;
      2: return 150;
      3: return 200;
      default: return 300;
    endcase
  endfunction

  // Converter samples per bit
  function automatic int samples_per_bit(int code);
    return 30000 / rate_kbps(code);
  endfunction

endpackage
