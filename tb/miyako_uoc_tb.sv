// ============================================================================
// miyako_uoc_tb.sv : self-checking testbench of the micro-op cache
// ============================================================================

`timescale 1ns/1ps

module miyako_uoc_tb;

  import uoc_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHAINS        = 8 + 8 * WAYS;
  localparam int  LATENCY       = 6;
  localparam int  READY_BOUND   = 80;
  localparam real APB_PERIOD    = 10.0;
  localparam real TCK_PERIOD    = 40.0;
  localparam real APB_DRIVE     = 2.0;
  localparam real TAP_DRIVE     = 4.0;

  localparam bit [11:0] REG_VERSION = 12'h000;
  localparam bit [11:0] REG_CTRL    = 12'h004;
  localparam bit [11:0] REG_CMD     = 12'h008;
  localparam bit [11:0] REG_STATUS  = 12'h00C;
  localparam bit [11:0] REG_HITS    = 12'h010;
  localparam bit [11:0] REG_MISSES  = 12'h014;
  localparam bit [11:0] REG_FILLS   = 12'h018;
  localparam bit [11:0] REG_MERGES  = 12'h01C;

  localparam bit [31:0] CMD_FLUSH    = 32'h1;
  localparam bit [31:0] CMD_SNAPSHOT = 32'h2;

  localparam bit [31:0] CTRL_ENABLE    = 32'h1;
  localparam bit [31:0] CTRL_MERGE_OFF = 32'h2;

  localparam bit [3:0] IR_IDCODE      = 4'h1;
  localparam bit [3:0] IR_BIST_CTRL   = 4'h8;
  localparam bit [3:0] IR_BIST_STATUS = 4'h9;
  localparam bit [3:0] IR_BYPASS      = 4'hF;

  localparam bit [31:0] IDCODE      = 32'h0000_0001;
  localparam bit [31:0] VERSION     = 32'h0000_0200;

  // Done field of BIST_STATUS once every built way has finished
  localparam bit [7:0]  DONE_ALL    = 8'((1 << WAYS) - 1);

  // Lookups accepted at edge C+ENABLE_OLD or earlier see the old value of
  // CTRL.ENABLE, and from C+ENABLE_NEW on the new one
  localparam int ENABLE_OLD = 2;
  localparam int ENABLE_NEW = 4;

  // Expected response kinds
  localparam int WANT_ANY  = 0;
  localparam int WANT_HIT  = 1;
  localparam int WANT_MISS = 2;
  // 3 is a hit with a given lane 0; 4 is a lookup of the ENABLE probe,
  // whose response the probe judges by its edge
  localparam int WANT_EDGE = 4;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic              clk          = 1'b0;
  logic              rst_n        = 1'b1;
  logic              lookup_valid = 1'b0;
  wire               lookup_ready;
  logic [63:0]       lookup_addr  = '0;
  wire               uop_valid;
  wire               uop_hit;
  wire  [7:0]        uop_mask;
  wire  [511:0]      uop_data;
  wire  [47:0]       uop_offset;
  wire  [7:0]        uop_eoi;
  logic              fill_valid   = 1'b0;
  wire               fill_ready;
  logic [63:0]       fill_addr    = '0;
  logic [255:0]      fill_uop     = '0;
  logic [23:0]       fill_offset  = '0;
  logic [3:0]        fill_eoi     = '0;
  logic [2:0]        fill_count   = '0;
  logic              fill_end     = 1'b0;
  logic              pclk         = 1'b0;
  logic              presetn      = 1'b1;
  logic [11:0]       apb_paddr    = '0;
  logic              apb_psel     = 1'b0;
  logic              apb_penable  = 1'b0;
  logic              apb_pwrite   = 1'b0;
  logic [31:0]       apb_pwdata   = '0;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;
  logic              tck          = 1'b0;
  logic              trst_n       = 1'b1;
  logic              tms          = 1'b1;
  logic              tdi          = 1'b0;
  wire               tdo;
  logic [CHAINS-1:0] scan_in      = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              scan_en      = 1'b0;
  logic              test_mode    = 1'b0;

  // The design's own WAYS is 8. Runs at another WAYS set it here, and the
  // netlists, which have no parameter, run at 8 alone.
`ifdef UOC_WAYS
  miyako_uoc #(
    .WAYS (WAYS)
  ) dut (
`else
  miyako_uoc dut (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .lookup_valid (lookup_valid),
    .lookup_ready (lookup_ready),
    .lookup_addr  (lookup_addr),
    .uop_valid    (uop_valid),
    .uop_hit      (uop_hit),
    .uop_mask     (uop_mask),
    .uop_data     (uop_data),
    .uop_offset   (uop_offset),
    .uop_eoi      (uop_eoi),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_addr    (fill_addr),
    .fill_uop     (fill_uop),
    .fill_offset  (fill_offset),
    .fill_eoi     (fill_eoi),
    .fill_count   (fill_count),
    .fill_end     (fill_end),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  uoc_model model;
  longint   clk_edges   = 0;
  real      clk_rise_time = 0.0;
  longint   pclk_edges  = 0;
  longint   tck_edges   = 0;
  string    test_name   = "workload";
  int       errors      = 0;
  bit [31:0] random_state = 32'h1234_5678;
  real      clk_period  = 0.952;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns (core edge %0d): %s", $realtime, clk_edges + 1, message);
    if (errors == 200) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rnd(int n);
    if (n <= 1) return 0;
    return int'(random_next() % n);
  endfunction

  // ==========================================================================
  // Clocks and edge counts
  // ==========================================================================

  initial begin
    real period;
    period = 0.0;
    if ($value$plusargs("period_ns=%f", period) && period > 0.1) clk_period = period;
    #0.2;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  // In test mode the APB registers run on clk, and pclk stays high.
  wire apb_clock = test_mode ? clk : pclk;
  real apb_period = APB_PERIOD;
  real apb_drive  = APB_DRIVE;

  initial begin
    #0.7;
    forever begin
      pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      pclk = test_mode;
      #(APB_PERIOD / 2.0);
    end
  end

  initial begin
    #3.1;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  always @(posedge clk) begin
    clk_edges++;
    clk_rise_time = $realtime;
  end

  always @(posedge apb_clock) pclk_edges++;
  always @(posedge tck)  tck_edges++;

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // ==========================================================================
  // Lookup driver
  // ==========================================================================

  bit [63:0] lk_q        [$];
  int        lk_want_q   [$];
  bit [63:0] lk_data_q   [$];
  bit        lk_stream   = 1'b0;
  bit        lk_from_q   = 1'b0;
  longint    lk_filler   = 0;

  // Filler lookups come from a region that no line ever uses.
  function automatic bit [63:0] filler_key();
    lk_filler++;
    return {35'h7_ABCD_0123, 17'(lk_filler >> 6), 6'(lk_filler), 6'(lk_filler * 5)};
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(0.3 * clk_period);
      if (lk_q.size() > 0) begin
        lookup_valid = 1'b1;
        lookup_addr  = lk_q[0];
        lk_from_q    = 1'b1;
      end else if (lk_stream) begin
        lookup_valid = 1'b1;
        lookup_addr  = filler_key();
        lk_from_q    = 1'b0;
      end else begin
        lookup_valid = 1'b0;
        lk_from_q    = 1'b0;
      end
    end
  end

  function automatic void look(bit [63:0] key, int want = WANT_ANY, bit [63:0] lane0 = '0);
    lk_q.push_back(key);
    lk_want_q.push_back(want);
    lk_data_q.push_back(lane0);
  endfunction

  // Expect a hit whose first micro-op is lane0
  function automatic void look_data(bit [63:0] key, bit [63:0] lane0);
    look(key, 3, lane0);
  endfunction

  // ==========================================================================
  // Fill driver
  // ==========================================================================

  typedef struct {
    bit [63:0]  addr;
    bit [255:0] uop;
    bit [23:0]  offset;
    bit [3:0]   eoi;
    int         count;
    bit         last;
    int         gap;
  } beat_t;

  beat_t  fl_q [$];
  bit     fl_pause     = 1'b0;
  bit     fl_from_q    = 1'b0;
  int     fl_gap_count = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(0.3 * clk_period);
      if (fl_q.size() > 0 && !fl_pause && fl_gap_count >= fl_q[0].gap) begin
        fill_valid  = 1'b1;
        fill_addr   = fl_q[0].addr;
        fill_uop    = fl_q[0].uop;
        fill_offset = fl_q[0].offset;
        fill_eoi    = fl_q[0].eoi;
        fill_count  = 3'(fl_q[0].count);
        fill_end    = fl_q[0].last;
        fl_from_q   = 1'b1;
      end else begin
        if (fl_q.size() > 0 && !fl_pause) fl_gap_count++;
        fill_valid = 1'b0;
        fl_from_q  = 1'b0;
      end
    end
  end

  int uop_serial = 0;

  function automatic bit [63:0] uop_value(bit [63:0] addr, int lane);
    uop_serial++;
    return {addr[31:0] ^ (32'(uop_serial) * 32'h9E37_79B9), 8'(lane), 24'(uop_serial)};
  endfunction

  // One beat of single micro-op instructions at consecutive offsets
  function automatic bit [63:0] send_beat(bit [63:0] addr, int n, bit last, int gap = 0, bit [3:0] eoi = 4'hF);
    beat_t b;
    b.addr   = addr;
    b.uop    = '0;
    b.offset = '0;
    b.eoi    = '0;
    b.count  = n;
    b.last   = last;
    b.gap    = gap;
    for (int i = 0; i < n; i++) begin
      b.uop[64*i +: 64]  = uop_value(addr, i);
      b.offset[6*i +: 6] = addr[5:0] + 6'(i);
      b.eoi[i]           = eoi[i];
    end
    if (n == 0) b.offset[5:0] = addr[5:0];
    fl_q.push_back(b);
    return b.uop[63:0];
  endfunction

  // A whole line of n micro-ops; returns its first micro-op
  function automatic bit [63:0] send_line(bit [63:0] key, int n, int gap = 0);
    bit [63:0] first;
    if (n <= 4) return send_beat(key, n, 1'b1, gap);
    first = send_beat(key, 4, 1'b0, gap);
    void'(send_beat(key + 64'd4, n - 4, 1'b1, 0));
    return first;
  endfunction

  function automatic bit [63:0] key_of(int region, int page, int set, int offset);
    return {35'(region), 17'(page), 6'(set), 6'(offset)};
  endfunction

  // Instruction sequences: micro-ops are queued, then cut into beats
  bit [63:0] seq_base;
  bit [63:0] seq_uop [$];
  bit [5:0]  seq_off [$];
  bit        seq_eoi [$];

  function automatic void seq_window(bit [63:0] base);
    seq_base = {base[63:6], 6'd0};
    seq_uop.delete();
    seq_off.delete();
    seq_eoi.delete();
  endfunction

  function automatic void seq_instr(int offset, int uops);
    for (int i = 0; i < uops; i++) begin
      seq_uop.push_back(uop_value(seq_base | 64'(offset), 100 + i));
      seq_off.push_back(6'(offset));
      seq_eoi.push_back(i == uops - 1);
    end
  endfunction

  function automatic bit [63:0] seq_beat(int n, bit last, int gap = 0);
    beat_t b;
    b.uop    = '0;
    b.offset = '0;
    b.eoi    = '0;
    b.count  = n;
    b.last   = last;
    b.gap    = gap;
    b.addr   = seq_base | 64'(seq_off.size() > 0 ? seq_off[0] : 6'd0);
    for (int i = 0; i < n; i++) begin
      b.uop[64*i +: 64]  = seq_uop.pop_front();
      b.offset[6*i +: 6] = seq_off.pop_front();
      b.eoi[i]           = seq_eoi.pop_front();
    end
    fl_q.push_back(b);
    return b.uop[63:0];
  endfunction

  // A beat with no micro-op at a given offset of the window
  function automatic void seq_empty(int offset, bit last);
    beat_t b;
    b.uop    = '0;
    b.offset = 24'(offset);
    b.eoi    = '0;
    b.count  = 0;
    b.last   = last;
    b.gap    = 0;
    b.addr   = seq_base | 64'(offset);
    fl_q.push_back(b);
  endfunction

  // ==========================================================================
  // Core domain monitor
  // ==========================================================================

  uoc_expect exp_q [$];

  longint core_rst_k      = -100;
  longint core_rst_r      = -100;
  longint core_judge_from = 64'sh3FFF_FFFF_FFFF_FFFF;
  longint core_ready_by   = -1;
  bit     bist_run        = 1'b0;
  bit     bist_block      = 1'b0;
  longint bist_block_from = 0;

  longint both_low_run     = 0;
  longint both_low_longest = 0;

  // Counter copies last read back
  bit [127:0] copies_known = '0;

  bit     worlds_cut_seen  = 1'b0;

  // In test_mode every SRAM read returns the collar, the write data of the
  // edge before, so a lookup's outcome no longer follows the cache content.
  // Responses are then counted but not matched against the model.
  bit     collar_reads     = 1'b0;
  bit     mid_valid        = 1'b0;
  bit     mid_lookup_ready = 1'b0;
  bit     mid_fill_ready   = 1'b0;

  // Figures
  bit     meas_on    = 1'b0;
  longint meas_first = -1;
  longint meas_last  = -1;
  longint meas_uops  = 0;
  bit     fmeas_on   = 1'b0;
  longint fmeas_edges [$];
  int     latency_max = 0;
  longint responses   = 0;
  longint response_hits = 0;
  longint beats_taken = 0;

  // Ready outputs come from registers, so they hold from early in the cycle,
  // before the inputs change, to the next edge.
  always @(posedge clk) begin
    #(0.15 * clk_period);
    mid_lookup_ready = lookup_ready;
    mid_fill_ready   = fill_ready;
    mid_valid        = 1'b1;
  end

  always @(negedge clk) core_monitor();

  function automatic int popcount8(bit [7:0] v);
    int n = 0;
    for (int i = 0; i < 8; i++) n += int'(v[i]);
    return n;
  endfunction

  function automatic void core_monitor();
    longint    e         = clk_edges + 1;
    bit        lk_take   = (lookup_valid === 1'b1) && (lookup_ready === 1'b1);
    bit        fl_take   = (fill_valid === 1'b1) && (fill_ready === 1'b1);
    bit        dropped   = core_rst_k >= 0 && e > core_rst_k && e <= core_rst_k + 2;
    bit        optional  = core_rst_k >= 0 && e > core_rst_k && e <= core_rst_k + 2;
    bit        in_reset  = core_rst_k >= 0 && e >= core_rst_k + 3 && (core_rst_r < 0 || e <= core_rst_r + 2);
    int        want      = WANT_ANY;
    bit [63:0] lane0     = '0;
    bit [63:0] key       = lookup_addr;
    beat_t     b;

    // driver queues follow what the port took
    if (lk_take && lk_from_q) begin
      void'(lk_q.pop_front());
      want  = lk_want_q.pop_front();
      lane0 = lk_data_q.pop_front();
    end
    if (fl_take && fl_from_q) begin
      b = fl_q.pop_front();
      fl_gap_count = 0;
    end else begin
      b.addr   = fill_addr;
      b.uop    = fill_uop;
      b.offset = fill_offset;
      b.eoi    = fill_eoi;
      b.count  = int'(fill_count);
      b.last   = fill_end;
      b.gap    = 0;
    end

    if (e < core_judge_from) begin
      mid_valid = 1'b0;
      return;
    end

    // known control outputs
    if ($isunknown({lookup_ready, fill_ready, uop_valid, uop_hit, uop_mask}))
      fail($sformatf("unknown control output: lookup_ready %b fill_ready %b uop_valid %b uop_hit %b uop_mask %b",
                     lookup_ready, fill_ready, uop_valid, uop_hit, uop_mask));

    // no transfer while the core domain is in reset
    if (in_reset && (lookup_ready !== 1'b0 || fill_ready !== 1'b0))
      fail($sformatf("ready high in core reset: lookup_ready %b fill_ready %b (rst_n fell after edge %0d)", lookup_ready, fill_ready, core_rst_k));
    if (bist_block && e >= bist_block_from && (lookup_ready !== 1'b0 || fill_ready !== 1'b0))
      fail($sformatf("ready high while BIST runs: lookup_ready %b fill_ready %b", lookup_ready, fill_ready));

    if (mid_valid && (mid_lookup_ready !== lookup_ready || mid_fill_ready !== fill_ready))
      fail($sformatf("ready changed within the cycle: lookup_ready %b to %b, fill_ready %b to %b",
                     mid_lookup_ready, lookup_ready, mid_fill_ready, fill_ready));
    mid_valid = 1'b0;

    if (core_ready_by >= 0) begin
      if (lookup_ready === 1'b1) core_ready_by = -1;
      else if (e > core_ready_by && !bist_run) begin
        fail($sformatf("lookup_ready not up %0d cycles after rst_n rose", READY_BOUND));
        core_ready_by = -1;
      end
    end

    if (lookup_ready === 1'b0 && fill_ready === 1'b0) both_low_run++;
    else both_low_run = 0;
    if (both_low_run > both_low_longest) both_low_longest = both_low_run;

    model.tick(e, lookup_valid === 1'b1);
    if (model.worlds_cut > 0 && !worlds_cut_seen) begin
      fail($sformatf("more than %0d placements that MERGE_OFF allows, the rest are no longer judged", WORLDS_MOST));
      worlds_cut_seen = 1'b1;
    end

    // response of the lookup taken six edges ago
    if (exp_q.size() > 0 && exp_q[0].due == e) begin
      uoc_expect x = exp_q.pop_front();
      if (uop_valid !== 1'b1) begin
        model.forget(x);
        if (!optional) fail($sformatf("no response six cycles after the lookup: %s", x.describe()));
      end else if (collar_reads) begin
        model.forget(x);
        model.count_response(uop_hit === 1'b1);
        responses++;
        if (uop_hit === 1'b1) response_hits++;
        if (int'(e - x.accepted) > latency_max) latency_max = int'(e - x.accepted);
      end else if (x.want == WANT_EDGE) begin
        model.forget(x);
        model.count_response(uop_hit === 1'b1);
        probe_accepted.push_back(x.accepted);
        probe_hit.push_back(uop_hit === 1'b1);
        probe_mask.push_back(uop_mask);
        probe_lane0.push_back(uop_data[63:0]);
        responses++;
        if (uop_hit === 1'b1) response_hits++;
      end else begin
        string message = model.check(x, uop_hit, uop_mask, uop_data, uop_offset, uop_eoi);
        if (message != "") fail(message);
        if (x.want == WANT_HIT && uop_hit !== 1'b1) fail($sformatf("lookup %016h missed, a hit is required", x.key));
        if (x.want == WANT_MISS && uop_hit !== 1'b0) fail($sformatf("lookup %016h hit, a miss is required", x.key));
        if (x.want == 3 && (uop_hit !== 1'b1 || uop_data[63:0] !== x.lane0))
          fail($sformatf("lookup %016h: hit %b lane 0 %016h, expected the copy with lane 0 %016h\n    model: %s\n    set %s",
                         x.key, uop_hit, uop_data[63:0], x.lane0, x.describe(), model.sets[x.set].describe()));
        responses++;
        if (uop_hit === 1'b1) response_hits++;
        if (int'(e - x.accepted) > latency_max) latency_max = int'(e - x.accepted);
        if (meas_on) begin
          if (meas_first < 0) meas_first = e;
          meas_last  = e;
          meas_uops += popcount8(uop_mask);
        end
      end
    end else if (uop_valid !== 1'b0 && !optional) begin
      fail($sformatf("response with no lookup taken six cycles before: hit %b mask %02h%s", uop_hit, uop_mask,
                     core_rst_k >= 0 && e <= core_rst_k + 12 ? $sformatf(" (rst_n fell after edge %0d)", core_rst_k) : ""));
    end
    if (uop_valid === 1'b0 && (uop_hit !== 1'b0 || uop_mask !== 8'h00))
      fail($sformatf("uop_hit %b uop_mask %02h while uop_valid is low", uop_hit, uop_mask));

    // transfers of this edge
    if (lk_take && !dropped) begin
      uoc_expect x = model.lookup(key);
      x.due  = e + LATENCY;
      x.want = want;
      x.lane0 = lane0;
      exp_q.push_back(x);
    end
    if (fl_take && !dropped) begin
      model.beat(b.addr, b.uop, b.offset, b.eoi, b.count, b.last);
      beats_taken++;
      if (fmeas_on) fmeas_edges.push_back(e);
    end

    // everything in flight is gone once the reset has acted
    if (core_rst_k >= 0 && e == core_rst_k + 2) begin
      exp_q.delete();
      model.reset_all();
    end
  endfunction

  // ==========================================================================
  // APB domain monitor and master
  // ==========================================================================

  longint apb_rst_k      = -100;
  longint apb_rst_r      = -100;
  longint apb_judge_from = 64'sh3FFF_FFFF_FFFF_FFFF;
  bit     apb_abort      = 1'b0;

  always @(negedge apb_clock) apb_monitor();

  function automatic void apb_monitor();
    longint e        = pclk_edges + 1;
    bit     in_reset = apb_rst_k >= 0 && e >= apb_rst_k + 3 && (apb_rst_r < 0 || e <= apb_rst_r + 2);
    if (e >= apb_judge_from) begin
      if ($isunknown({apb_pready, apb_pslverr})) fail($sformatf("unknown APB output: pready %b pslverr %b", apb_pready, apb_pslverr));
      if (in_reset && apb_pready !== 1'b0) fail("apb_pready high in APB reset");
    end
  endfunction

  // APB outputs in test mode
  // In test mode the APB registers take the rising edge of clk, so every
  // change of their outputs must come while clk is high. The first edges
  // are skipped because a random start can change them before the reset.
  int apb_test_changes = 0;

  always @(apb_prdata or apb_pready or apb_pslverr) begin
    if (test_mode === 1'b1 && clk_edges >= 4) begin
      apb_test_changes++;
      if (clk !== 1'b1)
        fail($sformatf("APB outputs change with clk low in test mode: prdata %08h pready %b pslverr %b",
                       apb_prdata, apb_pready, apb_pslverr));
    end
  end

  // A CTRL write is given to the model at its setup, when its core edge is
  // not known yet, and again at the first core edge after it completes.
  // presetn clears MERGE_OFF at the pclk edge where it takes effect.
  bit ctrl_write_open = 1'b0;

  // Edge C of the last CTRL write, as section 4.5 of the interface
  // specification defines it
  longint ctrl_edge_c = -1;

  task automatic merge_off_edge(bit value);
    fork
      begin
        @(posedge clk);
        #(0.1 * clk_period);
        ctrl_edge_c = clk_edges;
        model.merge_off_reached(value, clk_edges);
      end
    join_none
  endtask

  initial begin
    forever begin
      @(negedge presetn);
      repeat (2) @(posedge apb_clock);
      if (presetn === 1'b0) merge_off_edge(1'b0);
    end
  end

  // One process drives the bus; tests queue their transfers to it. A
  // second transfer can follow the first back to back, its setup phase in
  // the cycle after the first one's last access cycle, as APB allows.
  bit        apb_request  = 1'b0;
  bit        apb_req_write;
  bit [11:0] apb_req_addr;
  bit [31:0] apb_req_wdata;
  bit [31:0] apb_res_rdata;
  bit        apb_res_err;
  int        apb_res_waits;
  bit        apb_res_done;
  bit        apb_req_next = 1'b0;
  bit        apb_next_write;
  bit [11:0] apb_next_addr;
  bit [31:0] apb_next_wdata;
  int        apb_next_waits;
  bit        apb_next_err;

  initial begin
    forever begin
      wait (apb_request);
      apb_res_rdata  = '0;
      apb_res_err    = 1'b0;
      apb_res_waits  = 0;
      apb_res_done   = 1'b0;
      apb_next_waits = 0;
      apb_next_err   = 1'b0;
      apb_serve();
      apb_request = 1'b0;
    end
  end

  task automatic apb_serve();
    int        count = apb_req_next ? 2 : 1;
    bit        write = apb_req_write;
    bit [11:0] addr  = apb_req_addr;
    bit [31:0] wdata = apb_req_wdata;
    int        waits;
    @(posedge apb_clock);
    #(apb_drive);
    for (int n = 0; n < count; n++) begin
      if (n == 1) begin
        write = apb_next_write;
        addr  = apb_next_addr;
        wdata = apb_next_wdata;
      end
      if (apb_abort) return;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = addr;
      apb_pwdata  = wdata;
      if (write && addr == REG_CTRL) begin
        model.merge_off_request(wdata[1]);
        ctrl_write_open = 1'b1;
      end
      @(posedge apb_clock);
      #(apb_drive);
      if (apb_abort) return;
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge apb_clock);
        if (apb_abort) return;
        if (apb_pready === 1'b1) break;
        waits++;
        if (waits > 3000) begin
          fail($sformatf("APB %s of %03h never completes", write ? "write" : "read", addr));
          if (ctrl_write_open) model.merge_off_cancel();
          ctrl_write_open = 1'b0;
          return;
        end
      end
      if (n == 0) begin
        apb_res_rdata = apb_prdata;
        apb_res_err   = apb_pslverr;
        apb_res_waits = waits;
      end else begin
        apb_next_err   = apb_pslverr;
        apb_next_waits = waits;
      end
      @(posedge apb_clock);
      if (ctrl_write_open && !apb_abort) merge_off_edge(wdata[1]);
      ctrl_write_open = 1'b0;
      #(apb_drive);
      if (apb_abort) return;
    end
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_res_done = 1'b1;
  endtask

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err, output int waits, output bit done);
    wait (!apb_request);
    apb_req_write = write;
    apb_req_addr  = addr;
    apb_req_wdata = wdata;
    apb_request   = 1'b1;
    wait (!apb_request);
    rdata = apb_res_rdata;
    err   = apb_res_err;
    waits = apb_res_waits;
    done  = apb_res_done;
  endtask

  // Two writes back to back; the second one's wait cycles are returned
  task automatic reg_write_pair(input bit [11:0] addr, input bit [31:0] data, input bit [11:0] next_addr,
                                input bit [31:0] next_data, output int next_waits);
    wait (!apb_request);
    apb_req_write  = 1'b1;
    apb_req_addr   = addr;
    apb_req_wdata  = data;
    apb_req_next   = 1'b1;
    apb_next_write = 1'b1;
    apb_next_addr  = next_addr;
    apb_next_wdata = next_data;
    apb_request    = 1'b1;
    wait (!apb_request);
    apb_req_next = 1'b0;
    next_waits   = apb_next_waits;
    if (!apb_res_done) return;
    if (apb_res_err || apb_next_err) fail($sformatf("APB writes of %03h and %03h back to back ended in pslverr", addr, next_addr));
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit err;
    int waits;
    bit done;
    apb_access(1'b0, addr, '0, data, err, waits, done);
    if (!done) return;
    if (err) fail($sformatf("APB read of %03h ended in pslverr", addr));
    if (waits != 0) fail($sformatf("APB read of %03h took %0d wait cycles", addr, waits));
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit        err;
    int        waits;
    bit        done;
    apb_access(1'b1, addr, data, rdata, err, waits, done);
    if (!done) return;
    if (err) fail($sformatf("APB write of %03h ended in pslverr", addr));
    if (waits != 0 && addr != REG_CMD) fail($sformatf("APB write of %03h took %0d wait cycles", addr, waits));
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s reads %08h, expected %08h", what, data, value));
  endtask

  // The setup phase of a read started right after presetn rises meets the
  // release of the reset, so one wait cycle is allowed there.
  task automatic reg_expect_after_reset(input bit [11:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    bit        err;
    int        waits;
    bit        done;
    apb_access(1'b0, addr, '0, data, err, waits, done);
    if (!done) return;
    if (err) fail($sformatf("APB read of %03h ended in pslverr", addr));
    if (waits > 1) fail($sformatf("APB read of %03h right after presetn took %0d wait cycles", addr, waits));
    if (data !== value) fail($sformatf("%s reads %08h, expected %08h", what, data, value));
  endtask

  task automatic reg_error(input bit write, input bit [11:0] addr);
    bit [31:0] rdata;
    bit        err;
    int        waits;
    bit        done;
    apb_access(write, addr, 32'hFFFF_FFFF, rdata, err, waits, done);
    if (done && err !== 1'b1) fail($sformatf("APB %s of %03h ended without pslverr", write ? "write" : "read", addr));
    if (done && waits != 0) fail($sformatf("APB %s of %03h took %0d wait cycles", write ? "write" : "read", addr, waits));
  endtask

  task automatic command(input bit [31:0] value);
    reg_write(REG_CMD, value);
  endtask

  task automatic wait_not_busy();
    bit [31:0] status;
    status = 32'h1;
    for (int i = 0; i < 200 && status[0]; i++) reg_read(REG_STATUS, status);
    if (status[0]) fail("STATUS.BUSY stays high");
  endtask

  // ==========================================================================
  // TAP master
  // ==========================================================================

  longint tap_rst_k      = -100;
  longint tap_rst_r      = -100;
  longint tap_judge_from = 64'sh3FFF_FFFF_FFFF_FFFF;
  bit     tap_abort      = 1'b0;

  always @(posedge tck) begin
    if (tck_edges >= tap_judge_from && $isunknown(tdo)) fail("tdo unknown");
  end

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tdo_value = 1'b0;
    if (tap_abort) return;
    @(negedge tck);
    #(TAP_DRIVE);
    if (tap_abort) return;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // One process drives the TAP: kind 0 idles, 1 resets by TMS, 2 scans
  // DR, 3 scans IR, always from and back to Run-Test/Idle. A scan can stop
  // in Pause after one bit, and a scan of no bits goes from Capture
  // straight to Exit1.
  bit        tap_request = 1'b0;
  int        tap_req_kind;
  int        tap_req_length;
  int        tap_req_pause = -1;
  bit [31:0] tap_req_data;
  bit [31:0] tap_res_data;

  initial begin
    bit b;
    forever begin
      wait (tap_request);
      tap_res_data = '0;
      case (tap_req_kind)
        0: repeat (tap_req_length) tap_step(1'b0, 1'b0, b);
        1: begin
          repeat (5) tap_step(1'b1, 1'b0, b);
          tap_step(1'b0, 1'b0, b);
        end
        default: begin
          tap_step(1'b1, 1'b0, b);
          if (tap_req_kind == 3) tap_step(1'b1, 1'b0, b);
          tap_step(1'b0, 1'b0, b);
          tap_step(tap_req_length == 0, 1'b0, b);
          for (int i = 0; i < tap_req_length; i++) begin
            bit last;
            bit pause;
            last  = i == tap_req_length - 1;
            pause = i == tap_req_pause;
            tap_step(last || pause, tap_req_data[i], b);
            tap_res_data[i] = b;
            if (pause) begin
              tap_step(1'b0, 1'b0, b);
              tap_step(1'b0, 1'b0, b);
              tap_step(1'b1, 1'b0, b);
              tap_step(last, 1'b0, b);
            end
          end
          if (tap_req_length == 0 || tap_req_pause != tap_req_length - 1) tap_step(1'b1, 1'b0, b);
          tap_step(1'b0, 1'b0, b);
        end
      endcase
      tap_request = 1'b0;
    end
  end

  task automatic tap_do(input int kind, input int length, input bit [31:0] data_in, output bit [31:0] data_out, input int pause = -1);
    wait (!tap_request);
    tap_req_kind   = kind;
    tap_req_length = length;
    tap_req_pause  = pause;
    tap_req_data   = data_in;
    tap_request    = 1'b1;
    wait (!tap_request);
    data_out = tap_res_data;
  endtask

  task automatic tap_idle(int n);
    bit [31:0] unused;
    tap_do(0, n, '0, unused);
  endtask

  task automatic tap_logic_reset();
    bit [31:0] unused;
    tap_do(1, 0, '0, unused);
  endtask

  task automatic tap_shift(input bit ir, input int n, input bit [31:0] data_in, output bit [31:0] data_out, input int pause = -1);
    tap_do(ir ? 3 : 2, n, data_in, data_out, pause);
  endtask

  task automatic tap_ir(input bit [3:0] code);
    bit [31:0] captured;
    tap_shift(1'b1, 4, 32'(code), captured);
    if (!tap_abort && captured[3:0] !== 4'b0001) fail($sformatf("instruction register captures %04b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_dr(input int n, input bit [31:0] data_in, output bit [31:0] data_out);
    tap_shift(1'b0, n, data_in, data_out);
  endtask

  task automatic tap_expect_idcode(input string when);
    bit [31:0] value;
    tap_dr(32, 32'hA5A5_5A5A, value);
    if (!tap_abort && value !== IDCODE) fail($sformatf("IDCODE %s reads %08h", when, value));
  endtask

  task automatic bist_status(output bit [15:0] status);
    bit [31:0] value;
    tap_ir(IR_BIST_STATUS);
    tap_dr(16, 32'h0, value);
    status = value[15:0];
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_ns = 1_000_000.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns) #1000;
    $display("ERROR: watchdog expired at %0.1f ns in run %s: %0d lookups and %0d beats queued, %0d responses due, lookup_ready %b fill_ready %b, APB request %b, TAP request %b",
             $realtime, test_name, lk_q.size(), fl_q.size(), exp_q.size(), lookup_ready, fill_ready, apb_request, tap_request);
    if (exp_q.size() > 0) $display("first response due at edge %0d, now at edge %0d", exp_q[0].due, clk_edges);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_assert();
    rst_n      = 1'b0;
    core_rst_k = clk_edges;
    core_rst_r = -1;
    if (core_judge_from > core_rst_k + 3) core_judge_from = core_rst_k + 3;
  endfunction

  function automatic void core_release();
    rst_n         = 1'b1;
    core_rst_r    = clk_edges;
    core_ready_by = bist_run ? -1 : clk_edges + 1 + READY_BOUND;
    if ($test$plusargs("trace")) $display("rst_n fell after edge %0d, rose after edge %0d", core_rst_k, core_rst_r);
  endfunction

  function automatic void apb_assert();
    presetn      = 1'b0;
    copies_known = '0;
    if (ctrl_write_open) model.merge_off_cancel();
    ctrl_write_open = 1'b0;
    apb_rst_k = pclk_edges;
    apb_rst_r = -1;
    if (apb_judge_from > apb_rst_k + 3) apb_judge_from = apb_rst_k + 3;
  endfunction

  function automatic void apb_release();
    presetn   = 1'b1;
    apb_rst_r = pclk_edges;
  endfunction

  function automatic void tap_assert();
    trst_n    = 1'b0;
    tap_rst_k = tck_edges;
    tap_rst_r = -1;
    if (tap_judge_from > tap_rst_k + 3) tap_judge_from = tap_rst_k + 3;
  endfunction

  function automatic void tap_release();
    trst_n    = 1'b1;
    tap_rst_r = tck_edges;
  endfunction

  // rst_n for a number of cycles, asserted at a fraction of the cycle
  task automatic core_reset_pulse(real phase, int length);
    @(posedge clk);
    #(phase * clk_period);
    core_assert();
    #(length * clk_period);
    core_release();
  endtask

  // presetn with an APB transfer attempted through the reset
  task automatic apb_reset_hold(int length);
    apb_assert();
    apb_abort   = 1'b1;
    apb_psel    = 1'b1;
    apb_penable = 1'b1;
    apb_pwrite  = 1'b0;
    apb_paddr   = REG_VERSION;
    #(length * apb_period);
    apb_release();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_abort   = 1'b0;
  endtask

  task automatic apb_reset_pulse(real phase, int length);
    @(posedge apb_clock);
    #(phase * apb_period);
    apb_reset_hold(length);
  endtask

  // trst_n; the TAP sees TMS low throughout
  task automatic tap_reset_hold(int length);
    tap_assert();
    tap_abort = 1'b1;
    tms       = 1'b0;
    #(length * TCK_PERIOD);
    tap_release();
    tap_abort = 1'b0;
  endtask

  task automatic tap_reset_pulse(real phase, int length);
    @(posedge tck);
    #(phase * TCK_PERIOD);
    tap_reset_hold(length);
  endtask

  // All three resets at one instant, each held for its minimum length
  task automatic all_reset_pulse(real phase);
    @(posedge clk);
    #(phase * clk_period);
    fork
      begin
        core_assert();
        #(8 * clk_period);
        core_release();
      end
      apb_reset_hold(4);
      tap_reset_hold(2);
    join
  endtask

  task automatic wait_lookup_ready(int bound);
    int n = 0;
    while (lookup_ready !== 1'b1 && n < bound) begin
      @(negedge clk);
      n++;
    end
    if (lookup_ready !== 1'b1) fail($sformatf("lookup_ready stays low for %0d cycles", bound));
  endtask

  // All three resets from time zero, then released
  task automatic power_on();
    core_assert();
    apb_assert();
    tap_assert();
    #100.0;
    core_release();
    #3.3;
    apb_release();
    #5.1;
    tap_release();
    wait_lookup_ready(200);
    tap_idle(2);

    // the port drops the first sequence after a reset
    void'(send_line(key_of(99, 9999, 63, 32), 1));
    drain();
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  task automatic drain();
    while (lk_q.size() > 0 || fl_q.size() > 0) @(posedge clk);
    cycles(LATENCY + 2);
  endtask

  // Every closed line is then written and every lookup answered
  task automatic settle();
    drain();
    while (exp_q.size() > 0 && !lk_stream) @(posedge clk);
    cycles(WRITE_BOUND + 4);
  endtask

  task automatic check_counters(input string when);
    bit [31:0] hit_count;
    bit [31:0] miss_count;
    bit [31:0] fill_count;
    bit [31:0] merge_count;
    string     message;
    command(CMD_SNAPSHOT);
    reg_read(REG_HITS,   hit_count);
    reg_read(REG_MISSES, miss_count);
    reg_read(REG_FILLS,  fill_count);
    reg_read(REG_MERGES, merge_count);
    copies_known = {hit_count, miss_count, fill_count, merge_count};
    message = model.check_counters(hit_count, miss_count, fill_count, merge_count);
    if (message != "") fail({"counters ", when, ":", message});
    else $display("counters %s: hits %0d misses %0d fills %0d merges %0d", when, hit_count, miss_count, fill_count, merge_count);
  endtask

  // Copies of a SNAPSHOT that the test has just issued
  task automatic expect_snapshot(input string when);
    bit [127:0] copies;
    string      message;
    read_copies(copies);
    copies_known = copies;
    message = model.check_counters(copies[127:96], copies[95:64], copies[63:32], copies[31:0]);
    if (message != "") fail({"counter copies ", when, ":", message});
  endtask

  task automatic read_copies(output bit [127:0] copies);
    reg_read(REG_HITS,   copies[127:96]);
    reg_read(REG_MISSES, copies[95:64]);
    reg_read(REG_FILLS,  copies[63:32]);
    reg_read(REG_MERGES, copies[31:0]);
  endtask

  function automatic string copies_text(bit [127:0] copies);
    return $sformatf("hits %0d misses %0d fills %0d merges %0d", copies[127:96], copies[95:64], copies[63:32], copies[31:0]);
  endfunction

  // No SNAPSHOT since the last one that was read back
  task automatic expect_copies_kept(input string when);
    bit [127:0] copies;
    read_copies(copies);
    if (copies !== copies_known)
      fail($sformatf("counter copies %s read %s, expected %s as last copied", when, copies_text(copies), copies_text(copies_known)));
  endtask

  // Flush with fills held back; lookups may go on
  task automatic flush_cache();
    fl_pause = 1'b1;
    cycles(3);
    model.flush_start();
    both_low_longest = 0;
    both_low_run     = 0;
    command(CMD_FLUSH);
    wait_not_busy();
    model.walk_clear();
    expect_copies_kept("after a FLUSH");
    if (both_low_longest < WALK_CYCLES)
      fail($sformatf("readies low for only %0d cycles around a flush walk", both_low_longest));
    fl_pause = 1'b0;
  endtask

  // Background traffic: short lines and lookups of recent keys
  bit        traffic_on = 1'b0;
  bit [63:0] traffic_keys [$];
  int        traffic_page = 0;

  task automatic traffic();
    while (traffic_on) begin
      if (fl_q.size() < 3 && rnd(3) == 0) begin
        bit [63:0] key = key_of(3, 3000 + traffic_page, 20 + rnd(16), 4 * rnd(8));
        traffic_page++;
        void'(send_line(key, 1 + rnd(8), rnd(3)));
        traffic_keys.push_back(key);
        if (traffic_keys.size() > 12) void'(traffic_keys.pop_front());
      end
      if (lk_q.size() < 4 && traffic_keys.size() > 0) look(traffic_keys[rnd(traffic_keys.size())]);
      cycles(1 + rnd(2));
    end
  endtask

  task automatic traffic_start();
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    cycles(4);
  endtask

  // Lines of the warm set and a check that they hit
  bit [63:0] warm_keys [$];

  task automatic warm_up(int region);
    warm_keys.delete();
    void'(send_line(key_of(99, 9900 + region, 63, 0), 1));
    for (int i = 0; i < 6; i++) begin
      bit [63:0] key = key_of(region, 40 + i, 2 + i, 8);
      void'(send_line(key, 2 + i, 0));
      warm_keys.push_back(key);
    end
    settle();
    foreach (warm_keys[i]) look(warm_keys[i], WANT_HIT);
    drain();
  endtask

  // After a walk: the first sequence is dropped, the next one is cached
  task automatic check_refill(int region, int page);
    bit [63:0] dropped_key = key_of(region, page, 17, 0);
    bit [63:0] kept_key    = key_of(region, page + 1, 17, 8);
    void'(send_line(dropped_key, 6));
    void'(send_line(kept_key, 3));
    settle();
    look(dropped_key, WANT_MISS);
    look(kept_key, WANT_HIT);
    foreach (warm_keys[i]) look(warm_keys[i]);
    drain();
  endtask

  // ==========================================================================
  // MERGE_OFF helpers
  // ==========================================================================

  task automatic merge_off_write(bit on);
    reg_write(REG_CTRL, on ? (CTRL_ENABLE | CTRL_MERGE_OFF) : CTRL_ENABLE);
  endtask

  // A set with a three-micro-op line in way 0 and an eight-micro-op line of
  // the returned key in way 1. A later copy of that key with up to five
  // micro-ops merges into way 0, behind the copy in way 1 in priority, or
  // is installed in way 2, ahead of it.
  function automatic void probe_prepare(int region, int page, int set, output bit [63:0] key, output bit [63:0] kept);
    void'(send_line(key_of(region, page, set, 40), 3));
    key  = key_of(region, page + 1, set, 0);
    kept = send_line(key, 8);
  endfunction

  // The copy is sent once the first line of its key is written, since a
  // copy closed while that line waits would be dropped.
  task automatic probe_copy(bit [63:0] key, output bit [63:0] copy);
    while (fl_q.size() > 0) @(posedge clk);
    cycles(WRITE_BOUND + 4);
    copy = send_line(key, 3);
  endtask

  function automatic void probe_look(bit [63:0] key, bit [63:0] kept, bit [63:0] copy, bit installed);
    look_data(key, installed ? copy : kept);
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    bit [63:0] keys_a [$];
    bit [63:0] keys_c [$];
    bit [63:0] keys_d [$];
    bit [63:0] keys_e [$];
    real       hit_rate;
    real       fill_rate;
    real       pair_rate;
    real       interval;
    real       mixed_hits;
    longint    mixed_start;
    longint    mixed_beats;

    power_on();

    // Two eight-micro-op lines in each even set fill its ways 0 and 1
    for (int round = 0; round < 2; round++) begin
      for (int set = 0; set < 64; set += 2) begin
        bit [63:0] key = key_of(1, 16 + round, set, 8 * round);
        void'(send_line(key, 8));
        keys_a.push_back(key);
      end
    end
    settle();

    // Hit stream
    meas_on    = 1'b1;
    meas_first = -1;
    meas_uops  = 0;
    for (int i = 0; i < 1024; i++) look(keys_a[i % keys_a.size()], WANT_HIT);
    drain();
    meas_on  = 1'b0;
    hit_rate = real'(meas_uops) / real'(meas_last - meas_first + 1);

    // One-beat lines over consecutive sets, as decode of straight code
    // gives them: an even set takes way 2, 2, 3, 3 and an odd one way 0,
    // 0, 1, 1 over four passes, so no two lines in a row share a way.
    fmeas_on = 1'b1;
    fmeas_edges.delete();
    for (int pass = 0; pass < 4; pass++) begin
      for (int set = 0; set < 64; set++) begin
        bit [63:0] key = key_of(2, 100 + pass, set, 4 * pass + 1);
        void'(send_line(key, 4));
        keys_c.push_back(key);
      end
    end
    drain();
    fmeas_on  = 1'b0;
    fill_rate = fill_stream_rate();
    settle();

    // Pairs of sets in turn: odd set 2k+1 takes ways 2 to 5 and even set
    // 2k ways 4 to 7, two lines a way, so each line follows one of its own
    // set two lines back.
    fmeas_on = 1'b1;
    fmeas_edges.delete();
    for (int pair = 0; pair < 8; pair++) begin
      for (int j = 0; j < 8; j++) begin
        bit [63:0] key_odd  = key_of(2, 200 + j, 2 * pair + 1, 4 * (j % 4) + 2);
        bit [63:0] key_even = key_of(2, 300 + j, 2 * pair, 4 * (j % 4) + 3);
        void'(send_line(key_odd, 4));
        void'(send_line(key_even, 4));
        keys_c.push_back(key_odd);
        keys_c.push_back(key_even);
      end
    end
    drain();
    fmeas_on  = 1'b0;
    pair_rate = fill_stream_rate();
    settle();
    foreach (keys_c[i]) look(keys_c[i], WANT_HIT);
    drain();
    if (fill_rate < 1.0 || pair_rate < 1.0)
      fail($sformatf("one-beat lines to ways that differ line by line are taken at %0.3f and %0.3f lines per cycle, not one", fill_rate, pair_rate));

    // Every line to way 2 of the odd sets 17 to 63: an install, then a merge
    fmeas_on = 1'b1;
    fmeas_edges.delete();
    for (int round = 0; round < 2; round++) begin
      for (int set = 17; set < 64; set += 2) begin
        bit [63:0] key = key_of(3, 300 + round, set, 16 * round);
        void'(send_line(key, 4));
        keys_d.push_back(key);
      end
    end
    drain();
    fmeas_on = 1'b0;
    interval = real'(fmeas_edges[$] - fmeas_edges[8]) / real'(fmeas_edges.size() - 9);
    settle();
    foreach (keys_d[i]) look(keys_d[i], WANT_HIT);
    drain();

    // Hits and fills together: lines into ways 4 to 7 of the even sets 16
    // to 62 while the hit stream reads ways 0 and 1 of every even set
    mixed_start = clk_edges;
    mixed_beats = beats_taken;
    meas_on     = 1'b1;
    meas_first  = -1;
    meas_uops   = 0;
    for (int round = 0; round < 8; round++) begin
      for (int set = 16; set < 64; set += 2) begin
        bit [63:0] key = key_of(4, 400 + round, set, 4 * (round % 8));
        void'(send_line(key, 4));
        keys_e.push_back(key);
      end
    end
    for (int i = 0; i < 700; i++) look(keys_a[(i * 7) % keys_a.size()], WANT_HIT);
    drain();
    meas_on    = 1'b0;
    mixed_hits = real'(meas_uops) / real'(meas_last - meas_first + 1);
    $display("mixed traffic: %0.2f micro-ops per cycle delivered, %0d fill beats in %0d cycles",
             mixed_hits, beats_taken - mixed_beats, clk_edges - mixed_start);
    settle();
    foreach (keys_e[i]) look(keys_e[i], WANT_HIT);
    foreach (keys_a[i]) look(keys_a[i], WANT_HIT);
    drain();
    settle();
    check_counters("after the workload");

    $display("set-pair fill stream: %0.3f lines per cycle", pair_rate);
    $display("FIGURE hit_uops_per_cycle %0.3f", hit_rate);
    $display("FIGURE fill_lines_per_cycle %0.3f", fill_rate);
    $display("FIGURE way_fill_interval_cycles %0.3f", interval);
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", clk_edges);
    check_figures("", hit_rate, fill_rate, interval, latency_max);

    workload_merge_off();
  endtask

  task automatic check_figures(string state, real hit_rate, real fill_rate, real interval, int latency);
    if (hit_rate < 8.0) fail($sformatf("hit stream%s delivers %0.3f micro-ops per cycle, not 8", state, hit_rate));
    if (fill_rate < 1.0) fail($sformatf("fill stream%s is taken at %0.3f lines per cycle, not 1", state, fill_rate));
    if (interval > 2.0) fail($sformatf("lines into one way%s are taken every %0.3f cycles, not 2", state, interval));
    if (latency != LATENCY) fail($sformatf("lookup latency%s is %0d cycles, not %0d", state, latency, LATENCY));
  endtask

  // The streams again with MERGE_OFF set, where every line takes a way of
  // its own. The even sets hold two hit lines in ways 0 and 1. Four passes
  // of one-beat lines over all sets then fill ways 2 to 5 of the even sets
  // and ways 0 to 3 of the odd ones, so no two lines in a row share a way.
  // One line to each odd set then goes to way 4.
  task automatic workload_merge_off();
    bit [63:0] keys_a [$];
    bit [63:0] keys_c [$];
    bit [63:0] keys_d [$];
    bit [63:0] keys_e [$];
    bit [31:0] merges_before;
    bit [31:0] merges_after;
    bit [31:0] fills_before;
    bit [31:0] fills_after;
    real       hit_rate;
    real       fill_rate;
    real       interval;
    real       mixed_hits;
    longint    mixed_start;
    longint    mixed_beats;
    int        lines = 0;

    flush_cache();
    merge_off_write(1'b1);
    reg_expect(REG_CTRL, CTRL_ENABLE | CTRL_MERGE_OFF, "CTRL with MERGE_OFF set");
    check_counters("before the streams with MERGE_OFF set");
    reg_read(REG_FILLS, fills_before);
    reg_read(REG_MERGES, merges_before);
    latency_max = 0;
    void'(send_line(key_of(99, 9998, 63, 32), 1));

    // Hit stream
    for (int round = 0; round < 2; round++) begin
      for (int set = 0; set < 64; set += 2) begin
        bit [63:0] key = key_of(1, 20 + round, set, 8 * round + 4);
        void'(send_line(key, 8));
        keys_a.push_back(key);
        lines++;
      end
    end
    settle();
    meas_on    = 1'b1;
    meas_first = -1;
    meas_uops  = 0;
    for (int i = 0; i < 1024; i++) look(keys_a[i % keys_a.size()], WANT_HIT);
    drain();
    meas_on  = 1'b0;
    hit_rate = real'(meas_uops) / real'(meas_last - meas_first + 1);

    // One-beat lines over consecutive sets
    fmeas_on = 1'b1;
    fmeas_edges.delete();
    for (int pass = 0; pass < 4; pass++) begin
      for (int set = 0; set < 64; set++) begin
        bit [63:0] key = key_of(2, 120 + pass, set, 4 * pass + 1);
        void'(send_line(key, 4));
        keys_c.push_back(key);
        lines++;
      end
    end
    drain();
    fmeas_on  = 1'b0;
    fill_rate = fill_stream_rate();
    settle();
    foreach (keys_c[i]) look(keys_c[i], WANT_HIT);
    drain();

    // Every line to way 4 of the odd sets
    fmeas_on = 1'b1;
    fmeas_edges.delete();
    for (int set = 1; set < 64; set += 2) begin
      bit [63:0] key = key_of(3, 320, set, 2);
      void'(send_line(key, 2));
      keys_d.push_back(key);
      lines++;
    end
    drain();
    fmeas_on = 1'b0;
    interval = real'(fmeas_edges[$] - fmeas_edges[8]) / real'(fmeas_edges.size() - 9);
    settle();
    foreach (keys_d[i]) look(keys_d[i], WANT_HIT);
    drain();

    // Hits and fills together: lines into ways 5 and 6 of the odd sets
    // while the hit stream reads ways 0 and 1 of the even sets
    mixed_start = clk_edges;
    mixed_beats = beats_taken;
    meas_on     = 1'b1;
    meas_first  = -1;
    meas_uops   = 0;
    for (int round = 0; round < 2; round++) begin
      for (int set = 1; set < 64; set += 2) begin
        bit [63:0] key = key_of(4, 420 + round, set, 4 * round + 3);
        void'(send_line(key, 1 + round));
        keys_e.push_back(key);
        lines++;
      end
    end
    for (int i = 0; i < 300; i++) look(keys_a[(i * 7) % keys_a.size()], WANT_HIT);
    drain();
    meas_on    = 1'b0;
    mixed_hits = real'(meas_uops) / real'(meas_last - meas_first + 1);
    $display("mixed traffic with MERGE_OFF set: %0.2f micro-ops per cycle delivered, %0d fill beats in %0d cycles",
             mixed_hits, beats_taken - mixed_beats, clk_edges - mixed_start);
    settle();
    foreach (keys_e[i]) look(keys_e[i], WANT_HIT);
    foreach (keys_a[i]) look(keys_a[i], WANT_HIT);
    drain();
    settle();
    check_counters("after the workload with MERGE_OFF set");

    // MERGE_COUNT holds and FILL_COUNT takes every line
    reg_read(REG_FILLS, fills_after);
    reg_read(REG_MERGES, merges_after);
    if (merges_after !== merges_before || fills_after !== fills_before + 32'(lines))
      fail($sformatf("with MERGE_OFF set %0d lines moved FILL_COUNT from %0d to %0d and MERGE_COUNT from %0d to %0d",
                     lines, fills_before, fills_after, merges_before, merges_after));
    merge_off_write(1'b0);

    $display("FIGURE hit_uops_per_cycle_merge_off %0.3f", hit_rate);
    $display("FIGURE fill_lines_per_cycle_merge_off %0.3f", fill_rate);
    $display("FIGURE way_fill_interval_cycles_merge_off %0.3f", interval);
    $display("FIGURE lookup_latency_cycles_merge_off %0d", latency_max);
    check_figures(" with MERGE_OFF set", hit_rate, fill_rate, interval, latency_max);
  endtask

  // Lines taken per cycle from the first to the last line of a stream
  function automatic real fill_stream_rate();
    if (fmeas_edges.size() < 2) return 0.0;
    if ($test$plusargs("trace"))
      for (int i = 1; i < fmeas_edges.size(); i++)
        if (fmeas_edges[i] != fmeas_edges[i - 1] + 1) $display("fill gap before line %0d: %0d cycles", i, fmeas_edges[i] - fmeas_edges[i - 1]);
    return real'(fmeas_edges.size()) / real'(fmeas_edges[$] - fmeas_edges[0] + 1);
  endfunction

  // ==========================================================================
  // Run: lookup stream
  // ==========================================================================

  task automatic test_stream();
    bit [63:0] keys [$];
    bit [63:0] first_data [$];

    power_on();
    lk_stream = 1'b1;
    cycles(4);

    // A key refilled while its first line waits: the refills are dropped
    for (int j = 0; j < 16; j++) begin
      bit [63:0] key  = key_of(5, 500 + j, 8 + j % 8, 4 * (j % 8));
      int        dups = 1 + j % 3;
      bit [63:0] data = send_line(key, 1 + j % 4);
      for (int d = 0; d < dups; d++) void'(send_line(key, 1 + (j + d + 1) % 4, d % 2));
      for (int i = 0; i < 44; i++) look(key);
      drain();
      look_data(key, data);
      keys.push_back(key);
      first_data.push_back(data);
      drain();
    end
    lk_stream = 1'b0;
    settle();
    check_counters("after refills under a lookup stream");

    // Bursts that fill the insertion buffer while every cycle has a lookup
    lk_stream = 1'b1;
    for (int burst = 0; burst < 8; burst++) begin
      bit [63:0] burst_keys [$];
      for (int i = 0; i < 5; i++) begin
        bit [63:0] key = key_of(6, 600 + burst, 16 + i, 8 * (burst % 4));
        void'(send_line(key, 1 + (i + burst) % 8));
        burst_keys.push_back(key);
        look(key);
      end
      drain();
      cycles(WRITE_BOUND + 1);
      foreach (burst_keys[i]) look(burst_keys[i], WANT_HIT);
      foreach (burst_keys[i]) keys.push_back(burst_keys[i]);
    end

    // Bursts with MERGE_OFF written as each starts, so the lines wait in
    // the insertion buffer while the write reaches the core. Three lines
    // that follow the write by far must see the new value.
    for (int burst = 0; burst < 6; burst++) begin
      bit [63:0] burst_keys [$];
      fork
        merge_off_write(burst % 2 == 0);
        begin
          @(posedge apb_psel);
          cycles(8 + 2 * burst);
          for (int i = 0; i < 5; i++) begin
            bit [63:0] key = key_of(6, 720 + burst, 48 + i, 8 * (burst % 4));
            void'(send_line(key, 1 + (i + 2 * burst) % 5));
            burst_keys.push_back(key);
            look(key);
          end
          cycles(36);
          for (int i = 0; i < 3; i++) begin
            bit [63:0] key = key_of(6, 730 + burst, 48 + i, 8 * (burst % 4) + 4);
            void'(send_line(key, 2));
            burst_keys.push_back(key);
            look(key);
          end
        end
      join
      drain();
      cycles(WRITE_BOUND + 1);
      foreach (burst_keys[i]) look(burst_keys[i], WANT_HIT);
      foreach (burst_keys[i]) keys.push_back(burst_keys[i]);
      lk_stream = 1'b0;
      settle();
      check_counters($sformatf("after burst %0d with a MERGE_OFF write", burst));
      lk_stream = 1'b1;
    end

    // Lookups of a set while its lines are being written
    for (int i = 0; i < 6; i++) begin
      bit [63:0] key = key_of(6, 700 + i, 24, 8 * i);
      void'(send_line(key, 1 + i));
      keys.push_back(key);
      for (int k = 0; k < 8; k++) look(key);
    end
    drain();
    lk_stream = 1'b0;
    settle();
    foreach (keys[i]) look(keys[i], WANT_HIT);
    drain();
    check_counters("after bursts under a lookup stream");

    // Flush under a lookup stream
    lk_stream = 1'b1;
    for (int i = 0; i < 200; i++) look(keys[i % keys.size()]);
    cycles(20);
    flush_cache();
    drain();
    foreach (keys[i]) look(keys[i], WANT_MISS);
    drain();
    lk_stream = 1'b0;
    settle();
    check_counters("after a flush under a lookup stream");

    // Flush with lines buffered, an open line and lookups in flight
    keys.delete();
    for (int i = 0; i < 4; i++) begin
      bit [63:0] key = key_of(6, 800 + i, 28 + i, 8);
      void'(send_line(key, 3 + i));
      keys.push_back(key);
    end
    settle();
    begin
      bit [63:0] open_key = key_of(6, 810, 40, 0);
      bit [63:0] late_key = key_of(6, 811, 41, 4);
      lk_stream = 1'b1;
      for (int i = 0; i < 3; i++) begin
        bit [63:0] key = key_of(6, 820 + i, 42 + i, 12);
        void'(send_line(key, 2 + i));
        keys.push_back(key);
      end
      seq_window(open_key);
      seq_instr(0, 2);
      seq_instr(2, 1);
      seq_instr(3, 2);
      seq_instr(5, 1);
      void'(seq_beat(3, 1'b0));
      for (int i = 0; i < 40; i++) look(keys[i % keys.size()]);
      while (fl_q.size() > 0) @(posedge clk);
      flush_cache();
      void'(seq_beat(3, 1'b1));
      void'(send_line(late_key, 4));
      drain();
      lk_stream = 1'b0;
      settle();
      look(open_key, WANT_MISS);
      look(open_key + 64'd3, WANT_MISS);
      look(late_key, WANT_HIT);
      foreach (keys[i]) look(keys[i], WANT_MISS);
      drain();
    end
    settle();
    check_counters("after a flush during traffic");
  endtask

  // ==========================================================================
  // Run: line building, placement, replacement, priority, regions
  // ==========================================================================

  task automatic test_placement();
    bit [63:0] w;
    bit [63:0] set_keys [$];
    bit [63:0] k;
    bit [63:0] copy_a, copy_c, copy_d, copy_g, copy_h;

    power_on();

    // ---- Lines from beats ----

    // Instructions aligned with beats, eight micro-ops in one line
    w = key_of(7, 701, 30, 0);
    seq_window(w);
    seq_instr(0, 2);
    seq_instr(3, 1);
    seq_instr(5, 3);
    seq_instr(9, 2);
    void'(seq_beat(3, 1'b0));
    void'(seq_beat(3, 1'b0));
    void'(seq_beat(2, 1'b1));

    // A ninth micro-op opens a second line
    w = key_of(7, 702, 31, 0);
    seq_window(w);
    seq_instr(0, 2);
    seq_instr(2, 2);
    seq_instr(4, 1);
    seq_instr(6, 3);
    seq_instr(10, 2);
    void'(seq_beat(4, 1'b0));
    void'(seq_beat(4, 1'b0));
    void'(seq_beat(2, 1'b1));

    // A new window closes the open line
    w = key_of(7, 703, 32, 0);
    seq_window(w);
    seq_instr(40, 2);
    void'(seq_beat(2, 1'b0));
    seq_window(key_of(7, 704, 32, 0));
    seq_instr(1, 3);
    void'(seq_beat(3, 1'b1));

    // An instruction across two beats is dropped with the rest of its beat
    w = key_of(7, 705, 33, 0);
    seq_window(w);
    seq_instr(0, 1);
    seq_instr(1, 4);
    seq_instr(5, 1);
    seq_instr(8, 2);
    void'(seq_beat(4, 1'b0));
    void'(seq_beat(2, 1'b0));
    void'(seq_beat(2, 1'b1));

    // An instruction of six micro-ops is not cached
    w = key_of(7, 706, 34, 0);
    seq_window(w);
    seq_instr(0, 6);
    seq_instr(7, 1);
    seq_instr(9, 2);
    void'(seq_beat(4, 1'b0));
    void'(seq_beat(2, 1'b0));
    void'(seq_beat(3, 1'b1));

    // An empty beat with fill_end closes the line
    w = key_of(7, 707, 35, 0);
    seq_window(w);
    seq_instr(2, 2);
    void'(seq_beat(2, 1'b0));
    seq_empty(4, 1'b1);
    seq_instr(4, 1);
    void'(seq_beat(1, 1'b1));

    // An empty beat without fill_end changes nothing
    w = key_of(7, 708, 36, 0);
    seq_window(w);
    seq_instr(0, 1);
    void'(seq_beat(1, 1'b0));
    seq_empty(1, 1'b0);
    seq_instr(1, 2);
    void'(seq_beat(2, 1'b1));

    // Discarding ends at fill_end even inside an instruction
    w = key_of(7, 709, 37, 0);
    seq_window(w);
    seq_instr(0, 5);
    seq_instr(6, 2);
    void'(seq_beat(4, 1'b0));
    void'(seq_beat(2, 1'b1));
    seq_uop.delete();
    seq_off.delete();
    seq_eoi.delete();
    seq_instr(20, 1);
    void'(seq_beat(1, 1'b1));

    // The committed part of a beat is kept, the rest is discarded
    w = key_of(7, 710, 38, 0);
    seq_window(w);
    seq_instr(0, 1);
    seq_instr(1, 3);
    seq_instr(4, 1);
    seq_instr(6, 1);
    seq_instr(7, 1);
    void'(seq_beat(3, 1'b0));
    void'(seq_beat(2, 1'b0));
    void'(seq_beat(2, 1'b1));

    // A beat that holds only the start of an instruction closes the open
    // line, which is kept
    w = key_of(7, 712, 40, 0);
    seq_window(w);
    seq_instr(8, 1);
    seq_instr(9, 2);
    seq_instr(12, 1);
    seq_instr(14, 1);
    void'(seq_beat(1, 1'b0));
    void'(seq_beat(1, 1'b0));
    void'(seq_beat(1, 1'b0));
    void'(seq_beat(2, 1'b1));
    w = key_of(7, 713, 41, 0);
    seq_window(w);
    seq_instr(0, 2);
    seq_instr(2, 4);
    seq_instr(6, 1);
    void'(seq_beat(2, 1'b0));
    void'(seq_beat(2, 1'b0));
    void'(seq_beat(3, 1'b1));

    // The same kind of line merged into a way that holds one entry
    w = key_of(7, 714, 42, 0);
    seq_window(w);
    seq_instr(30, 3);
    void'(seq_beat(3, 1'b1));
    settle();
    w = key_of(7, 715, 42, 0);
    seq_window(w);
    seq_instr(8, 1);
    seq_instr(9, 3);
    seq_instr(13, 1);
    void'(seq_beat(1, 1'b0));
    void'(seq_beat(1, 1'b0));
    void'(seq_beat(2, 1'b0));
    void'(seq_beat(1, 1'b1));

    // Two sequences in one window give two lines; the second merges into
    // the line installed just before it
    w = key_of(7, 711, 39, 0);
    seq_window(w);
    seq_instr(0, 2);
    seq_instr(2, 2);
    void'(seq_beat(2, 1'b1));
    void'(seq_beat(2, 1'b1));
    settle();

    look(key_of(7, 701, 30, 0), WANT_HIT);
    look(key_of(7, 701, 30, 3), WANT_MISS);
    look(key_of(7, 701, 30, 5), WANT_MISS);
    look(key_of(7, 702, 31, 0), WANT_HIT);
    look(key_of(7, 702, 31, 10), WANT_HIT);
    look(key_of(7, 702, 31, 4), WANT_MISS);
    look(key_of(7, 703, 32, 40), WANT_HIT);
    look(key_of(7, 704, 32, 1), WANT_HIT);
    look(key_of(7, 705, 33, 0), WANT_HIT);
    look(key_of(7, 705, 33, 1), WANT_MISS);
    look(key_of(7, 705, 33, 5), WANT_MISS);
    look(key_of(7, 705, 33, 8), WANT_HIT);
    look(key_of(7, 706, 34, 0), WANT_MISS);
    look(key_of(7, 706, 34, 7), WANT_HIT);
    look(key_of(7, 707, 35, 2), WANT_HIT);
    look(key_of(7, 707, 35, 4), WANT_HIT);
    look(key_of(7, 708, 36, 0), WANT_HIT);
    look(key_of(7, 709, 37, 0), WANT_MISS);
    look(key_of(7, 709, 37, 20), WANT_HIT);
    look(key_of(7, 710, 38, 0), WANT_HIT);
    look(key_of(7, 710, 38, 4), WANT_MISS);
    look(key_of(7, 710, 38, 6), WANT_HIT);
    look(key_of(7, 711, 39, 0), WANT_HIT);
    look(key_of(7, 711, 39, 2), WANT_HIT);
    look(key_of(7, 712, 40, 8), WANT_HIT);
    look(key_of(7, 712, 40, 9), WANT_MISS);
    look(key_of(7, 712, 40, 12), WANT_HIT);
    look(key_of(7, 712, 40, 14), WANT_MISS);
    look(key_of(7, 714, 42, 30), WANT_HIT);
    look(key_of(7, 715, 42, 8), WANT_HIT);
    look(key_of(7, 715, 42, 13), WANT_HIT);
    look(key_of(7, 713, 41, 0), WANT_HIT);
    look(key_of(7, 713, 41, 2), WANT_MISS);
    look(key_of(7, 713, 41, 6), WANT_MISS);

    // Exact keys: another offset, page or region never hits
    look(key_of(7, 701, 30, 1), WANT_MISS);
    look(key_of(7, 700, 30, 0), WANT_MISS);
    look(key_of(7, 701 + 65536, 30, 0), WANT_MISS);
    look(key_of(8, 701, 30, 0), WANT_MISS);
    look(key_of(7 + 16, 701, 30, 0), WANT_MISS);
    drain();
    check_counters("after line building");

    // ---- Merges and installs, back to back into one set ----

    set_keys.delete();
    begin
      int sizes [15] = '{3, 4, 2, 4, 3, 2, 8, 1, 4, 4, 4, 5, 2, 3, 1};
      foreach (sizes[i]) begin
        k = key_of(9, 900 + i, 50, 4 * (i % 4));
        void'(send_line(k, sizes[i]));
        set_keys.push_back(k);
      end
    end
    settle();
    foreach (set_keys[i]) look(set_keys[i], WANT_HIT);
    drain();
    check_counters("after merges into one set");

    // Replacement: phased so that the pseudo-LRU order is exact
    for (int round = 0; round < 6; round++) begin
      int hits_now = round % 3 + 1;
      for (int h = 0; h < hits_now; h++) begin
        int pick = (round * 5 + h * 3) % set_keys.size();
        look(set_keys[pick]);
      end
      drain();
      cycles(12);
      k = key_of(9, 950 + round, 50, 8 * (round % 4));
      void'(send_line(k, 2 + round));
      set_keys.push_back(k);
      settle();
      foreach (set_keys[i]) look(set_keys[i]);
      drain();
      cycles(12);
    end
    check_counters("after replacement in one set");

    // Back-to-back lines into one way of several sets
    set_keys.delete();
    for (int round = 0; round < 2; round++) begin
      for (int set = 52; set < 60; set++) begin
        k = key_of(9, 960 + round, set, 20 * round);
        void'(send_line(k, 4));
        set_keys.push_back(k);
      end
    end
    settle();
    foreach (set_keys[i]) look(set_keys[i], WANT_HIT);
    drain();

    // A line that does not fit the lowest way with one entry merges into
    // the next one
    set_keys.delete();
    begin
      int sizes [6] = '{6, 6, 3, 2, 2, 4};
      foreach (sizes[i]) begin
        k = key_of(9, 970 + i, 51, 8);
        void'(send_line(k, sizes[i]));
        set_keys.push_back(k);
        settle();
      end
    end
    foreach (set_keys[i]) look(set_keys[i], WANT_HIT);
    drain();
    check_counters("after merges by room");

    // ---- Several copies of one key ----

    k = key_of(10, 1000, 60, 12);
    copy_a = send_line(k, 2);
    settle();
    look_data(k, copy_a);
    drain();
    void'(send_line(k, 2));
    settle();
    look_data(k, copy_a);
    void'(send_line(key_of(10, 1001, 60, 0), 8));
    copy_c = send_line(k, 8);
    settle();
    look_data(k, copy_c);
    drain();
    copy_d = send_line(k, 4);
    settle();
    look_data(k, copy_d);
    drain();
    void'(send_line(key_of(10, 1002, 60, 0), 4));
    void'(send_line(k, 4));
    settle();
    look_data(k, copy_d);
    drain();

    k = key_of(10, 1010, 61, 20);
    for (int i = 0; i < 4; i++) void'(send_line(key_of(10, 1011 + i, 61, 0), 8));
    void'(send_line(k, 4));
    void'(send_line(key_of(10, 1015, 61, 0), 4));
    settle();
    copy_g = send_line(k, 8);
    settle();
    look_data(k, copy_g);
    drain();
    copy_h = send_line(k, 3);
    settle();
    look_data(k, copy_h);
    drain();
    void'(send_line(k, 2));
    settle();
    look_data(k, copy_h);
    drain();

    // A second entry in the north row wins over a first entry in the south row
    k = key_of(10, 1030, 59, 36);
    void'(send_line(key_of(10, 1031, 59, 0), 4));
    copy_a = send_line(k, 2);
    for (int i = 0; i < 3; i++) void'(send_line(key_of(10, 1032 + i, 59, 0), 8));
    settle();
    void'(send_line(k, 4));
    settle();
    look_data(k, copy_a);
    drain();

    // Only the way that answered is refreshed, so the other copies age out
    for (int i = 0; i < 3; i++) look(k);
    drain();
    cycles(12);
    void'(send_line(key_of(10, 1020, 61, 0), 8));
    settle();
    for (int i = 0; i < 3; i++) begin
      void'(send_line(key_of(10, 1021 + i, 61, 0), 8));
      settle();
      look(k);
      for (int j = 0; j < 4; j++) look(key_of(10, 1011 + j, 61, 0));
      look(key_of(10, 1015, 61, 0));
      for (int j = 0; j <= i; j++) look(key_of(10, 1021 + j, 61, 0));
      drain();
      cycles(12);
    end
    check_counters("after several copies");

    // ---- Cache disabled ----

    k = key_of(11, 1100, 62, 0);
    void'(send_line(k, 3));
    settle();
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL after clearing ENABLE");
    cycles(40);
    model.enable = 1'b0;
    look(k, WANT_MISS);
    look(key_of(7, 701, 30, 0), WANT_MISS);
    void'(send_line(key_of(11, 1101, 62, 8), 2));
    settle();
    reg_write(REG_CTRL, 32'h1);
    cycles(40);
    model.enable = 1'b1;
    look(k, WANT_HIT);
    look(key_of(11, 1101, 62, 8), WANT_MISS);
    drain();
    settle();
    check_counters("after the cache was disabled");

    // ---- Counters after back-to-back hits and fills ----

    for (int i = 0; i < 200; i++) look(key_of(9, 960 + (i / 8) % 2, 52 + i % 8, 20 * ((i / 8) % 2)), WANT_HIT);
    drain();
    for (int i = 0; i < 48; i++) void'(send_line(key_of(11, 1110 + i / 16, i % 16, 32 + 4 * (i / 16)), 1 + i % 4));
    settle();
    check_counters("after back-to-back hits and fills");

    // ---- Compaction off ----

    merge_off_placement();

    // ---- Region table ----

    flush_cache();
    void'(send_line(key_of(100, 1199, 63, 0), 1));
    set_keys.delete();
    for (int r = 0; r < REGIONS; r++) begin
      k = key_of(100 + r, 1200, r, 8);
      void'(send_line(k, 2));
      set_keys.push_back(k);
    end
    settle();
    foreach (set_keys[i]) look(set_keys[i], WANT_HIT);
    look(key_of(116, 1200, 0, 8), WANT_MISS);
    drain();

    // With ENABLE low no entry of the table hits
    reg_write(REG_CTRL, 32'h0);
    cycles(40);
    model.enable = 1'b0;
    foreach (set_keys[i]) look(set_keys[i], WANT_MISS);
    drain();
    reg_write(REG_CTRL, 32'h1);
    cycles(40);
    model.enable = 1'b1;
    foreach (set_keys[i]) look(set_keys[i], WANT_HIT);
    drain();

    // A seventeenth region empties the table and the cache; the lines
    // behind it in the buffer survive the walk
    both_low_longest = 0;
    both_low_run     = 0;
    void'(send_line(key_of(116, 1201, 20, 0), 2));
    void'(send_line(key_of(117, 1201, 21, 0), 3));
    void'(send_line(key_of(100, 1201, 22, 0), 4));
    drain();
    cycles(2 * WRITE_BOUND + WALK_CYCLES + 40);
    if (both_low_longest < WALK_CYCLES) fail($sformatf("readies low for only %0d cycles around a region walk", both_low_longest));
    settle();
    foreach (set_keys[i]) look(set_keys[i], WANT_MISS);
    look(key_of(116, 1201, 20, 0), WANT_HIT);
    look(key_of(117, 1201, 21, 0), WANT_HIT);
    look(key_of(100, 1201, 22, 0), WANT_HIT);
    drain();

    // Thirteen more regions fit without a walk, the next one walks again
    for (int r = 0; r < 13; r++) void'(send_line(key_of(120 + r, 1202, 30 + r, 0), 1));
    settle();
    look(key_of(116, 1201, 20, 0), WANT_HIT);
    look(key_of(100, 1201, 22, 0), WANT_HIT);
    for (int r = 0; r < 13; r++) look(key_of(120 + r, 1202, 30 + r, 0), WANT_HIT);
    drain();
    void'(send_line(key_of(140, 1203, 50, 0), 1));
    drain();
    cycles(2 * WRITE_BOUND + WALK_CYCLES + 40);
    settle();
    look(key_of(116, 1201, 20, 0), WANT_MISS);
    for (int r = 0; r < 13; r++) look(key_of(120 + r, 1202, 30 + r, 0), WANT_MISS);
    look(key_of(140, 1203, 50, 0), WANT_HIT);
    drain();
    settle();
    check_counters("after region walks");

    // A flush taken during a region walk drops the lines that wait behind
    // it, and lines of the same keys filled after the flush are written
    for (int r = 0; r < 15; r++) void'(send_line(key_of(150 + r, 1204, r, 0), 1));
    settle();
    begin
      // An initializer of three function calls leaves zeros after the
      // first in Verilator, so the keys are set one by one.
      bit [63:0] held [3];
      held[0] = key_of(170, 1205, 40, 0);
      held[1] = key_of(150, 1205, 41, 4);
      held[2] = key_of(151, 1205, 42, 8);
      fork
        command(CMD_FLUSH);
        begin
          @(posedge apb_psel);
          foreach (held[i]) void'(send_line(held[i], 2 + i));
          while (fl_q.size() > 0) @(posedge clk);
          model.flush_start();
        end
      join
      wait_not_busy();
      model.walk_clear();
      void'(send_line(key_of(150, 1206, 43, 0), 1));
      foreach (held[i]) void'(send_line(held[i], 3));
      settle();
      foreach (held[i]) look(held[i], WANT_HIT);
      look(key_of(150, 1206, 43, 0), WANT_MISS);
      drain();
      check_counters("after a flush during a region walk");
    end

    set_sweep();
    region_patterns();

    // ENABLE reaches the core domain at the edges that section 8.1 gives,
    // for six writes that end at different pclk phases against clk. This
    // comes last, so that the steps before keep their timing.
    warm_up(23);
    for (int i = 0; i < 3; i++) begin
      cycles(1 + 3 * i);
      enable_edge_probe(warm_keys[0], 1'b0, "with pclk");
      enable_edge_probe(warm_keys[0], 1'b1, "with pclk");
    end
    look(warm_keys[0], WANT_HIT);
    drain();
    check_counters("after the ENABLE probe");
  endtask

  // ==========================================================================
  // Region table, every stored bit at both values
  // ==========================================================================

  // Sixteen regions fill the table, then a second line of each must find
  // the region's entry, so no walk may follow. Bits 63 to 33 of the regions
  // are set in the first pass and clear in the second, and bits 32 to 29
  // count the entries up and then down.
  task automatic region_patterns();
    for (int pass = 0; pass < 2; pass++) begin
      bit [34:0] region;
      bit [63:0] first [REGIONS];
      bit [63:0] second [REGIONS];

      flush_cache();
      void'(send_line(key_of(100, 1299, 63, 0), 1));
      for (int r = 0; r < REGIONS; r++) begin
        region    = pass == 0 ? {31'h7FFF_FFFF, 4'(r)} : {31'h0, ~4'(r)};
        first[r]  = {region, 17'(1300 + pass), 6'(r), 6'd8};
        second[r] = {region, 17'(1302 + pass), 6'(16 + r), 6'd0};
        void'(send_line(first[r], 2));
      end
      settle();
      for (int r = 0; r < REGIONS; r++) void'(send_line(second[r], 3));
      settle();

      for (int r = 0; r < REGIONS; r++) begin
        look(first[r], WANT_HIT);
        look(second[r], WANT_HIT);
      end
      drain();
      check_counters($sformatf("after a second line in each of sixteen regions, pass %0d", pass));
    end
  endtask

  // ==========================================================================
  // Placement with MERGE_OFF
  // ==========================================================================

  task automatic merge_off_placement();
    bit [63:0] k;
    bit [63:0] w;
    bit [63:0] set_keys [$];
    int        sizes [15] = '{3, 4, 2, 4, 3, 2, 8, 1, 4, 4, 4, 5, 2, 3, 1};

    flush_cache();
    void'(send_line(key_of(33, 3399, 63, 0), 1));
    merge_off_write(1'b1);
    reg_expect(REG_CTRL, CTRL_ENABLE | CTRL_MERGE_OFF, "CTRL with MERGE_OFF set");

    // Back to back into one set, every line takes a way, so the ninth to
    // the fifteenth replace ways 0, 4, 2, 6, 1, 5 and 3, the first seven
    foreach (sizes[i]) begin
      k = key_of(33, 3300 + i, 50, 4 * (i % 4));
      void'(send_line(k, sizes[i]));
      set_keys.push_back(k);
    end
    settle();
    foreach (set_keys[i]) look(set_keys[i], i < 7 ? WANT_MISS : WANT_HIT);
    drain();
    check_counters("after lines into one set with MERGE_OFF set");

    // Two sequences in one window give two lines in two ways
    w = key_of(33, 3320, 39, 0);
    seq_window(w);
    seq_instr(0, 2);
    seq_instr(2, 2);
    void'(seq_beat(2, 1'b1));
    void'(seq_beat(2, 1'b1));
    settle();
    look(w, WANT_HIT);
    look(w + 64'd2, WANT_HIT);
    drain();
    if (model.set_ways_used(39) != 2) fail($sformatf("two lines of one window hold %0d ways with MERGE_OFF set", model.set_ways_used(39)));
    check_counters("after two lines of one window with MERGE_OFF set");

    // Sixteen lines into every set, one set after another, so that each
    // line finds the pseudo-LRU bits of the one before it in the set's own
    // state and not in the placement just made. The last eight replace the
    // first eight, in the order ways 0, 4, 2, 6, 1, 5, 3 and 7.
    flush_cache();
    void'(send_line(key_of(35, 3599, 63, 0), 1));
    for (int n = 0; n < 16; n++)
      for (int set = 0; set < 64; set++) void'(send_line(key_of(35, 3500 + n, set, 4 * (n % 4)), 4));
    settle();
    for (int n = 0; n < 16; n++)
      for (int set = 0; set < 64; set++) look(key_of(35, 3500 + n, set, 4 * (n % 4)), n < 8 ? WANT_MISS : WANT_HIT);
    drain();
    check_counters("after sixteen lines into every set with MERGE_OFF set");
    merge_off_write(1'b0);

    merge_off_sweep();
    merge_off_held();
    merge_off_rounds();
  endtask

  // MERGE_OFF written while a line that would merge is on its way, at a
  // sweep of delays from the setup phase of the write. A one-beat line in
  // an empty set follows it, and lookups of that line every other cycle
  // show by when both were placed. A line placed by edge C+2 must see the
  // old value and a line closed at C+2 or later the new one. A first pass
  // steps the delay by two cycles, a second by one around the edge.
  int sweep_judged [2][3];

  task automatic merge_off_sweep();
    foreach (sweep_judged[d, v]) sweep_judged[d][v] = 0;
    merge_off_sweep_pass(0, 2, 16);
    merge_off_sweep_pass(15, 1, 10);
    for (int d = 0; d < 2; d++) begin
      $display("MERGE_OFF %s in the sweep: %0d lines decided by the old value, %0d by either, %0d by the new",
               d == 0 ? "set" : "cleared", sweep_judged[d][0], sweep_judged[d][1], sweep_judged[d][2]);
      if (sweep_judged[d][0] == 0 || sweep_judged[d][2] == 0)
        fail($sformatf("the sweep with MERGE_OFF %s has no line that the model holds to one value on each side", d == 0 ? "set" : "cleared"));
    end
  endtask

  task automatic merge_off_sweep_pass(int first, int step, int count);
    bit [63:0] keys [32];
    bit [63:0] kept [32];
    string     verdicts [3] = '{"the old value", "either value", "the new value"};

    flush_cache();
    void'(send_line(key_of(30, 3999, 63, 0), 1));
    for (int i = 0; i < 2 * count; i++) probe_prepare(30, 3000 + 2 * i + 100 * first, i, keys[i], kept[i]);
    settle();
    for (int i = 0; i < 2 * count; i++) look_data(keys[i], kept[i]);
    drain();

    for (int i = 0; i < 2 * count; i++) begin
      bit        on     = (i % 2) == 0;
      int        delay  = first + step * (i / 2);
      int        change = model.change_count();
      bit [63:0] follow = key_of(30, 3100 + i + 100 * first, 32 + i, 0);
      bit [63:0] copy;
      int        low;
      int        high;
      int        verdict;
      fork
        merge_off_write(on);
        begin
          @(posedge apb_psel);
          cycles(delay);
          copy = send_line(keys[i], 3 + 2 * ((i / 2) % 2));
          void'(send_line(follow, 4));
          while (fl_q.size() > 0) @(posedge clk);
          repeat (20) begin
            look(follow);
            cycles(2);
          end
        end
      join
      settle();

      model.seen_by(keys[i], copy, low, high);
      verdict = high < change ? 0 : (low >= change ? 2 : 1);
      sweep_judged[i % 2][verdict]++;
      if ($test$plusargs("trace")) $display("MERGE_OFF %0b after a delay of %0d: decided by %s", on, delay, verdicts[verdict]);
      if (verdict == 1) look(keys[i]);
      else              probe_look(keys[i], kept[i], copy, verdict == 2 ? on : !on);
      drain();
    end
    check_counters($sformatf("after the MERGE_OFF sweep in steps of %0d", step));
  endtask

  // Lines that wait behind a region walk are decided when they are placed
  // after it, so a write that completes during the walk decides them. The
  // first of three lines into one set starts the walk, and the fill port
  // takes the other two before it stops. Seven lines that follow show by
  // the lines they replace how many ways the three took: with MERGE_OFF
  // set the first and the fifth are replaced, and with it clear the first
  // two, which share way 0.
  task automatic merge_off_held();
    for (int round = 0; round < 2; round++) begin
      bit        on = round == 0;
      int        change;
      int        low;
      int        high;
      bit [63:0] held [3];
      bit [63:0] data [3];
      bit [63:0] later [7];

      flush_cache();
      void'(send_line(key_of(40, 4099, 63, 0), 1));
      for (int r = 0; r < REGIONS; r++) void'(send_line(key_of(40 + r, 4000 + round, r, 0), 1));
      settle();
      change = model.change_count();
      held[0] = key_of(60 + round, 4010, 50, 40);
      held[1] = key_of(40, 4011, 50, 0);
      held[2] = key_of(40, 4012, 50, 8);
      fork
        merge_off_write(on);
        begin
          data[0] = send_line(held[0], 3);
          data[1] = send_line(held[1], 3);
          data[2] = send_line(held[2], 2);
        end
      join
      drain();
      cycles(2 * WRITE_BOUND + WALK_CYCLES + 40);
      settle();
      for (int i = 1; i < 3; i++) begin
        model.seen_by(held[i], data[i], low, high);
        if (low < change)
          fail($sformatf("line %0d held behind a region walk may see MERGE_OFF from before the write (changes %0d to %0d, write %0d)",
                         i, low, high, change));
      end
      check_counters($sformatf("after lines held behind a region walk, MERGE_OFF %s", on ? "set" : "cleared"));

      for (int i = 0; i < 7; i++) begin
        later[i] = key_of(40, 4020 + i, 50, 16);
        void'(send_line(later[i], 8));
      end
      settle();
      look(held[0], WANT_MISS);
      look(held[1], on ? WANT_HIT : WANT_MISS);
      look(held[2], WANT_HIT);
      foreach (later[i]) look(later[i], on && i == 1 ? WANT_MISS : WANT_HIT);
      drain();
      check_counters($sformatf("after lines behind the held ones, MERGE_OFF %s", on ? "set" : "cleared"));
    end
  endtask

  // Rounds of partial lines into sixteen sets, with MERGE_OFF written while
  // they flow. The lookups after each round hit or miss as the lines were
  // merged or installed and as they replaced others.
  task automatic merge_off_rounds();
    bit [63:0] keys [16][$];
    int        page = 0;

    flush_cache();
    void'(send_line(key_of(34, 3499, 63, 0), 1));
    for (int round = 0; round < 6; round++) begin
      if (round > 0) begin
        for (int s = 0; s < 16; s++) repeat (1 + rnd(2)) if (keys[s].size() > 0) look(keys[s][rnd(keys[s].size())]);
        drain();
        cycles(12);
      end
      lk_stream = 1'b1;
      fork
        begin
          for (int n = 0; n < 48; n++) begin
            bit [63:0] key = key_of(34, 3400 + page, n % 16, 4 * rnd(12));
            page++;
            void'(send_line(key, 1 + rnd(4), rnd(2)));
            keys[n % 16].push_back(key);
          end
          drain();
        end
        begin
          cycles(30 + rnd(30));
          merge_off_write(round % 2 == 0);
        end
      join
      lk_stream = 1'b0;
      settle();
      for (int s = 0; s < 16; s++) foreach (keys[s][i]) look(keys[s][i]);
      drain();
      for (int s = 0; s < 16; s++) begin
        bit [63:0] cached [$];
        foreach (keys[s][i]) if (model.cached(keys[s][i])) cached.push_back(keys[s][i]);
        keys[s] = cached;
      end
      check_counters($sformatf("after MERGE_OFF round %0d", round));
    end
    $display("MERGE_OFF rounds: at most %0d placements judged side by side", model.worlds_most);
  endtask

  // ==========================================================================
  // Set state of every set and way
  // ==========================================================================

  bit [63:0] sweep_keys [64][$];

  // Every key of every set is looked up; keys that the model no longer
  // holds are then forgotten.
  task automatic sweep_check(input string when);
    settle();
    for (int s = 0; s < 64; s++) foreach (sweep_keys[s][i]) look(sweep_keys[s][i]);
    drain();
    for (int s = 0; s < 64; s++) begin
      bit [63:0] kept [$];
      foreach (sweep_keys[s][i]) if (model.cached(sweep_keys[s][i])) kept.push_back(sweep_keys[s][i]);
      sweep_keys[s] = kept;
    end
    check_counters(when);
  endtask

  task automatic set_sweep();
    int page = 0;

    flush_cache();
    void'(send_line(key_of(20, 2999, 0, 0), 1));
    for (int s = 0; s < 64; s++) sweep_keys[s].delete();

    // Five micro-ops installed in each way, then three merged into each
    for (int w = 0; w < 8; w++) begin
      for (int s = 0; s < 64; s++) begin
        bit [63:0] key = key_of(20, 2000 + w, s, 0);
        void'(send_line(key, 5));
        sweep_keys[s].push_back(key);
      end
    end
    sweep_check("after an install in every way");
    for (int w = 0; w < 8; w++) begin
      for (int s = 0; s < 64; s++) begin
        bit [63:0] key = key_of(20, 2100 + w, s, 8);
        void'(send_line(key, 3));
        sweep_keys[s].push_back(key);
      end
    end
    sweep_check("after a merge into every way");

    // Hits on way t, on a way of the other pair of its half and on a way
    // of the other half leave way t's neighbour as the victim, so an
    // eight-micro-op line replaces it. Over eight rounds every set takes
    // this with every way as t.
    for (int round = 0; round < 8; round++) begin
      for (int s = 0; s < 64; s++) begin
        int t = (round + s) % 8;
        look(model.sets[s].entry0[t].key);
        look(model.sets[s].entry0[t ^ 2].key);
        look(model.sets[s].entry0[t ^ 4].key);
      end
      drain();
      cycles(12);
      for (int s = 0; s < 64; s++) begin
        bit [63:0] key = key_of(20, 2200 + page, s, 4 * rnd(12));
        page++;
        void'(send_line(key, 8));
        sweep_keys[s].push_back(key);
      end
      sweep_check($sformatf("after pseudo-LRU round %0d", round));
    end

    // Random hits, then lines of any size, sometimes two to one set back
    // to back
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < 64; s++) begin
        repeat (1 + rnd(3)) look(sweep_keys[s][rnd(sweep_keys[s].size())]);
      end
      drain();
      cycles(12);
      for (int s = 0; s < 64; s++) begin
        repeat (1 + int'(rnd(3) == 0)) begin
          bit [63:0] key = key_of(20, 2300 + page, s, 4 * rnd(12));
          page++;
          void'(send_line(key, 1 + rnd(8)));
          sweep_keys[s].push_back(key);
        end
      end
      sweep_check($sformatf("after replacement round %0d", round));
    end
  endtask

  // ==========================================================================
  // Run: registers, TAP and BIST
  // ==========================================================================

  task automatic bist_with_traffic();
    bit [31:0] value;
    bit [31:0] status;
    bit [15:0] result;

    lk_stream = 1'b1;
    foreach (warm_keys[i]) look(warm_keys[i]);
    fl_pause = 1'b1;
    cycles(3);
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 32'h1, value);
    if (value[0] !== 1'b0) fail("BIST_CTRL captures RUN set before the run");
    model.hold_pending();
    bist_run        = 1'b1;
    bist_block      = 1'b1;
    bist_block_from = clk_edges + 4;

    // The March takes 640 cycles after eight quiet ones, so no way is done
    // when BIST_STATUS is captured this early.
    begin
      longint run_edge = clk_edges;
      longint capture_edge;
      tap_ir(IR_BIST_STATUS);
      capture_edge = clk_edges + longint'(3.0 * TCK_PERIOD / clk_period) + 1;
      tap_dr(16, 32'h0, value);
      if (capture_edge - run_edge < 640 && value[15:0] !== 16'h0000)
        fail($sformatf("BIST_STATUS %04h %0d cycles after RUN was set", value[15:0], capture_edge - run_edge));
      $display("BIST_STATUS %04h about %0d cycles after RUN was set", value[15:0], capture_edge - run_edge);
    end

    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b1) fail($sformatf("STATUS %08h during BIST, BIST_ACTIVE expected", status));

    cycles(600);
    result = '0;
    for (int i = 0; i < 20 && result[7:0] != DONE_ALL; i++) begin
      bist_status(result);
      if (result[7:0] != DONE_ALL) cycles(100);
    end
    if (result[7:0] !== DONE_ALL) fail($sformatf("BIST_STATUS %04h: not every way is done", result));
    if (result[15:8] !== 8'h00) fail($sformatf("BIST_STATUS %04h: ways report a failure", result));
    $display("BIST_STATUS %04h", result);

    tap_ir(IR_BIST_CTRL);
    tap_dr(0, 32'h0, value);
    tap_dr(1, 32'h0, value);
    if (value[0] !== 1'b1) fail("BIST_CTRL does not capture RUN during the run");
    bist_block = 1'b0;
    bist_run   = 1'b0;
    model.walk_clear();
    wait_lookup_ready(400);
    fl_pause = 1'b0;
    lk_stream = 1'b0;
    drain();
    settle();

    bist_status(result);
    if (result !== 16'h0000) fail($sformatf("BIST_STATUS %04h after RUN was cleared", result));
    reg_read(REG_STATUS, status);
    if (status[1:0] !== 2'b00) fail($sformatf("STATUS %08h after BIST", status));
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] out;

    power_on();

    // ---- APB map ----

    reg_expect(REG_VERSION, VERSION, "VERSION");
    reg_expect(REG_CTRL,    32'h1,   "CTRL");
    reg_expect(REG_STATUS,  32'h0,   "STATUS");
    reg_expect(REG_HITS,    32'h0,   "HIT_COUNT");
    reg_expect(REG_MISSES,  32'h0,   "MISS_COUNT");
    reg_expect(REG_FILLS,   32'h0,   "FILL_COUNT");
    reg_expect(REG_MERGES,  32'h0,   "MERGE_COUNT");
    reg_read(REG_CMD, value);

    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL after writing 0");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h3, "CTRL after writing all ones");
    reg_write(REG_CTRL, CTRL_MERGE_OFF);
    reg_expect(REG_CTRL, 32'h2, "CTRL after writing MERGE_OFF alone");
    reg_write(REG_CTRL, 32'hFFFF_FFFD);
    reg_expect(REG_CTRL, 32'h1, "CTRL after writing all ones but MERGE_OFF");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h2, "CTRL after writing all ones but ENABLE");
    reg_write(REG_CTRL, 32'h1);

    // writes to read-only registers fail and change nothing
    reg_error(1'b1, REG_VERSION);
    reg_error(1'b1, REG_STATUS);
    reg_error(1'b1, REG_HITS);
    reg_error(1'b1, REG_MISSES);
    reg_error(1'b1, REG_FILLS);
    reg_error(1'b1, REG_MERGES);
    reg_expect(REG_VERSION, VERSION, "VERSION after a write");
    reg_expect(REG_HITS, 32'h0, "HIT_COUNT after a write");

    // other addresses fail both ways
    begin
      bit [11:0] holes [7] = '{12'h020, 12'h024, 12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h006};
      foreach (holes[i]) begin
        reg_error(1'b0, holes[i]);
        reg_error(1'b1, holes[i]);
      end
    end
    reg_expect(REG_CTRL, 32'h1, "CTRL after writes elsewhere");

    // a command write without FLUSH or SNAPSHOT ends at once
    reg_write(REG_CMD, 32'h0);
    reg_write(REG_CMD, 32'hFFFF_FFFC);
    reg_expect(REG_STATUS, 32'h0, "STATUS after empty commands");

    // ---- TAP ----

    tap_expect_idcode("after trst_n");
    tap_ir(IR_BYPASS);
    tap_dr(9, 32'h1B5, out);
    if (out[8:0] !== {8'hB5, 1'b0}) fail($sformatf("BYPASS shifts out %03h for 1B5", out[8:0]));
    begin
      bit [3:0] unlisted [6] = '{4'h0, 4'h2, 4'h7, 4'hA, 4'hE, 4'h3};
      foreach (unlisted[i]) begin
        tap_ir(unlisted[i]);
        tap_dr(5, 32'h1F, out);
        if (out[4:0] !== 5'h1E) fail($sformatf("instruction %h shifts out %02h, BYPASS expected", unlisted[i], out[4:0]));
      end
    end
    tap_ir(IR_IDCODE);
    tap_expect_idcode("selected by its code");

    // scans that stop in Pause-DR and Pause-IR shift on where they stopped
    tap_shift(1'b0, 32, 32'h0F0F_1234, out, 12);
    if (out !== IDCODE) fail($sformatf("IDCODE read with a pause after bit 12 reads %08h", out));
    tap_shift(1'b0, 32, 32'h0F0F_1234, out, 31);
    if (out !== IDCODE) fail($sformatf("IDCODE read with a pause after the last bit reads %08h", out));
    tap_shift(1'b1, 4, 32'(IR_BYPASS), out, 1);
    if (out[3:0] !== 4'b0001) fail($sformatf("instruction register captures %04b in a paused scan", out[3:0]));
    tap_dr(6, 32'h2D, out);
    if (out[5:0] !== 6'h1A) fail($sformatf("BYPASS selected by a paused IR scan shifts out %02h for 2D", out[5:0]));
    tap_shift(1'b1, 4, 32'(IR_IDCODE), out, 3);
    tap_expect_idcode("selected by an IR scan paused after its last bit");
    tap_ir(IR_BYPASS);
    tap_shift(1'b1, 0, 32'h0, out);
    tap_expect_idcode("after an IR scan of no bits, which updates the captured 0001");
    tap_ir(IR_BYPASS);
    tap_logic_reset();
    tap_expect_idcode("after Test-Logic-Reset by TMS");
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 32'h0, out);
    if (out[0] !== 1'b0) fail("BIST_CTRL captures RUN set after reset");

    // an update with nothing shifted writes back the captured RUN
    tap_dr(0, 32'h0, out);
    tap_dr(1, 32'h0, out);
    if (out[0] !== 1'b0) fail("BIST_CTRL captures RUN set after a scan of no bits");
    tap_ir(IR_BIST_STATUS);
    tap_dr(16, 32'h0, out);
    if (out[15:0] !== 16'h0) fail($sformatf("BIST_STATUS %04h before any run", out[15:0]));

    // ---- BIST through the TAP, under a lookup stream ----

    warm_up(12);
    check_counters("before BIST");
    bist_with_traffic();
    foreach (warm_keys[i]) look(warm_keys[i], WANT_MISS);
    for (int i = 0; i < 64; i++) look(key_of(12, 40 + i % 6, i, 8 * (i % 8)), WANT_MISS);
    drain();
    check_refill(12, 1300);
    settle();
    check_counters("after BIST");

    // FLUSH and SNAPSHOT in one write. Nothing is in flight, so the copies
    // hold the model's counts whether the snapshot is taken before or after
    // the flush.
    model.flush_start();
    command(CMD_FLUSH | CMD_SNAPSHOT);
    wait_not_busy();
    model.walk_clear();
    expect_snapshot("after FLUSH and SNAPSHOT in one write");
    foreach (warm_keys[i]) look(warm_keys[i], WANT_MISS);
    drain();
    check_refill(12, 1340);

    // FLUSH and SNAPSHOT in one write, back to back behind a write of
    // FLUSH, so that the flush's request waits for the first one's
    // acknowledge while the snapshot is taken. The snapshot is taken once,
    // when the core domain first sees the write, and the write then waits
    // for its flush (MIYAKO-UOC interface specification, section 8.1). The
    // core sees it while the first walk runs, so the copies hold the counts
    // from before that walk, although lookups are answered after it while
    // the write still waits.
    begin
      bit [127:0] counts_first;
      bit [127:0] counts_then;
      bit [127:0] copies;
      int         waits;
      int         answered;
      settle();
      fl_pause = 1'b1;
      cycles(3);
      counts_first = model.counts();
      model.flush_start();
      fork
        reg_write_pair(REG_CMD, CMD_FLUSH, REG_CMD, CMD_FLUSH | CMD_SNAPSHOT, waits);
        begin
          wait (lookup_ready === 1'b0);
          lk_stream = 1'b1;
        end
      join
      counts_then = model.counts();
      lk_stream = 1'b0;
      wait_not_busy();
      model.walk_clear();
      drain();
      fl_pause = 1'b0;
      read_copies(copies);
      answered = int'(counts_then[127:96] - counts_first[127:96]) + int'(counts_then[95:64] - counts_first[95:64]);
      $display("FLUSH and SNAPSHOT back to back behind a FLUSH: %0d wait cycles, %0d lookups answered before the write completed",
               waits, answered);
      if (answered == 0) fail("no lookup was answered before FLUSH and SNAPSHOT behind a FLUSH completed, so the copies tell nothing");
      if (copies !== counts_first)
        fail($sformatf("counter copies of FLUSH and SNAPSHOT behind a FLUSH read %s, expected %s as before the first walk",
                       copies_text(copies), copies_text(counts_first)));
      copies_known = copies;
    end
    check_counters("after FLUSH and SNAPSHOT behind a FLUSH");

    // RUN set while a flush walk runs stops the walk, and the walk after
    // BIST covers the flush. The flush is written at a sweep of delays
    // into the scan that sets RUN.
    for (int d = 0; d < 6; d++) begin
      bit [15:0] result;
      fl_pause = 1'b1;
      cycles(3);
      tap_ir(IR_BIST_CTRL);
      model.flush_start();
      fork
        begin
          tap_dr(1, 32'h1, value);
          bist_run        = 1'b1;
          bist_block      = 1'b1;
          bist_block_from = clk_edges + 4;
        end
        begin
          #(100.0 + 8.0 * d);
          command(CMD_FLUSH);
        end
      join
      cycles(700);
      result = '0;
      for (int p = 0; p < 20 && result[7:0] != DONE_ALL; p++) begin
        bist_status(result);
        if (result[7:0] != DONE_ALL) cycles(100);
      end
      if (result !== {8'h00, DONE_ALL}) fail($sformatf("BIST_STATUS %04h after RUN set during a flush", result));
      tap_ir(IR_BIST_CTRL);
      tap_dr(1, 32'h0, value);
      bist_block = 1'b0;
      bist_run   = 1'b0;
      model.walk_clear();
      wait_lookup_ready(400);
      wait_not_busy();
      expect_copies_kept("after a FLUSH met by BIST");
      fl_pause = 1'b0;
      if (d % 2 == 0) check_refill(12, 1320 + 2 * d);
      else            warm_up(12);
    end
    check_counters("after BIST during flush walks");
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  task automatic test_reset_core();
    real       phases [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
    bit [31:0] value;
    bit [15:0] result;
    longint    start;
    longint    access_end;
    int        span;
    int        first_offset;
    int        last_offset;
    bit        offsets_seen [int];
    int        snap_kept   = 0;
    int        snap_after  = 0;
    int        snap_either = 0;

    power_on();
    warm_up(13);
    check_counters("before rst_n in traffic");

    // rst_n alone in mid-traffic. A lookup and a beat are waiting at the
    // ports when it rises, so both are offered in its first cycle.
    foreach (phases[i]) begin
      traffic_start();
      lk_stream = 1'b1;
      cycles(50 + 7 * i);
      fork
        core_reset_pulse(phases[i], i == 4 ? 20 : 8);
        begin
          cycles(2);
          reg_expect(REG_VERSION, VERSION, "VERSION during core reset");
        end
        begin
          cycles(4);
          fl_pause = 1'b1;
          void'(send_line(key_of(13, 200 + i, 44, 4), 6));
          void'(send_line(key_of(13, 210 + i, 45, 8), 3));
          @(posedge rst_n);
          fl_pause = 1'b0;
          if (fl_q.size() == 0) fail("no beat waiting when rst_n rose");
        end
      join
      expect_copies_kept("after rst_n");
      cycles(150);
      lk_stream = 1'b0;
      traffic_stop();
      settle();
      foreach (warm_keys[k]) look(warm_keys[k], WANT_MISS);
      drain();
      check_counters("after rst_n in traffic");
      warm_up(13);
    end

    // the other domains keep their state
    reg_write(REG_CTRL, 32'h0);
    cycles(40);
    model.enable = 1'b0;
    fork
      core_reset_pulse(0.45, 8);
      tap_expect_idcode("while the core is in reset");
    join
    reg_expect(REG_CTRL, 32'h0, "CTRL after rst_n");
    wait_lookup_ready(200);
    look(key_of(13, 1, 1, 0), WANT_MISS);
    drain();
    reg_write(REG_CTRL, 32'h1);
    cycles(40);
    model.enable = 1'b1;
    warm_up(13);

    // rst_n alone in mid-traffic with MERGE_OFF set: the bit is kept, and
    // the lines placed after the reset are installed, those of the traffic
    // and a copy in a set where it would otherwise merge
    for (int i = 0; i < 2; i++) begin
      bit [63:0] key;
      bit [63:0] kept;
      bit [63:0] copy;
      merge_off_write(1'b1);
      traffic_start();
      lk_stream = 1'b1;
      cycles(40 + 9 * i);
      core_reset_pulse(0.25 + 0.5 * i, 8);
      reg_expect(REG_CTRL, CTRL_ENABLE | CTRL_MERGE_OFF, "CTRL after rst_n with MERGE_OFF set");
      wait_lookup_ready(200);
      probe_prepare(13, 1600 + 4 * i, 50 + i, key, kept);
      probe_copy(key, copy);
      cycles(150);
      lk_stream = 1'b0;
      traffic_stop();
      settle();
      probe_look(key, kept, copy, 1'b1);
      foreach (warm_keys[k]) look(warm_keys[k], WANT_MISS);
      drain();
      check_counters("after rst_n with MERGE_OFF set");
      merge_off_write(1'b0);
      warm_up(13);
    end

    // rst_n in each core cycle of a SNAPSHOT write, then of a FLUSH write,
    // from the setup to just past the end of the write. Every SNAPSHOT step
    // counts hits, misses, fills and merges, and the misses differ in number
    // from step to step, so a copy left from an earlier step is told apart.
    look(warm_keys[0]);
    drain();
    check_counters("before the handshake sweep");
    fork
      command(CMD_SNAPSHOT);
      begin
        @(posedge apb_psel);
        start = clk_edges;
        repeat (2) @(posedge apb_clock);
        access_end = clk_edges;
        @(negedge apb_psel);
        span = int'(clk_edges - start) + 2;
      end
    join
    $display("SNAPSHOT write: %0d core cycles from the setup to the end, edge P after %0d of them",
             span - 2, access_end - start);
    expect_copies_kept("after a SNAPSHOT with no traffic");

    // Edge P ends the first access cycle, and the core domain takes the
    // SNAPSHOT by edge P+4. A reset in effect after P+4 must keep that
    // copy. One in effect by edge P holds the take back until after the
    // reset, when nothing has been counted yet. In between, the take may
    // come before or after the reset. Each step aims the reset at one
    // edge relative to P, which it finds from the clock periods.
    first_offset = 3 - int'(access_end - start);
    last_offset  = span - int'(access_end - start);
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      longint     predicted;
      longint     effect;
      bit [127:0] taken;
      bit [127:0] after;
      bit [127:0] copies;
      int         step = offset - first_offset;
      warm_up(13);
      void'(send_line(key_of(13, 1700 + step, 2, 40), 2));
      settle();
      look(warm_keys[step % warm_keys.size()], WANT_HIT);
      repeat (1 + step % 3) look(filler_key());
      drain();
      fork
        command(CMD_SNAPSHOT);
        begin
          int at;
          @(posedge apb_psel);
          taken     = model.counts();
          predicted = clk_edges +
                      longint'($floor((2.0 * apb_period - apb_drive + $realtime - clk_rise_time) / clk_period));
          at        = int'(predicted + offset - clk_edges - 3);
          fork
            begin
              repeat (2) @(posedge apb_clock);
              access_end = clk_edges;
            end
            begin
              cycles(at < 0 ? 0 : at);
              core_reset_pulse(0.1 + 0.2 * (step % 5), 8);
            end
          join
        end
      join
      effect = core_rst_k + 2;
      if (access_end != predicted)
        fail($sformatf("SNAPSHOT sweep: the first access cycle ended after core edge %0d, predicted %0d", access_end, predicted));
      offsets_seen[int'(effect - access_end)] = 1'b1;
      wait_lookup_ready(200);

      after = model.counts();
      read_copies(copies);
      if (effect > access_end + 4) begin
        snap_kept++;
        if (copies !== taken)
          fail($sformatf("counter copies after a SNAPSHOT across rst_n read %s, expected %s, the copy taken by core edge %0d, before rst_n took effect at edge %0d",
                         copies_text(copies), copies_text(taken), access_end + 4, effect));
      end else if (effect <= access_end) begin
        snap_after++;
        if (copies !== after)
          fail($sformatf("counter copies after a SNAPSHOT across rst_n read %s, expected %s as taken after rst_n, which took effect at core edge %0d, before the first access cycle ended",
                         copies_text(copies), copies_text(after), effect));
      end else begin
        snap_either++;
        if (copies !== taken && copies !== after)
          fail($sformatf("counter copies after a SNAPSHOT across rst_n read %s, expected %s as taken before rst_n took effect at core edge %0d, or %s as taken after it",
                         copies_text(copies), copies_text(taken), effect, copies_text(after)));
      end
      if ($test$plusargs("trace"))
        $display("rst_n in effect at edge P%s%0d: copies %s", effect < access_end ? "-" : "+",
                 effect < access_end ? access_end - effect : effect - access_end, copies_text(copies));
      copies_known = copies;
    end
    for (int offset = first_offset + 1; offset <= last_offset; offset++)
      if (!offsets_seen.exists(offset)) fail($sformatf("no step of the SNAPSHOT sweep has rst_n in effect at edge P%s%0d",
                                                       offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
    $display("SNAPSHOT across rst_n: %0d steps keep the copy, %0d take it after the reset, %0d may do either",
             snap_kept, snap_after, snap_either);

    // FLUSH writes, the reset one cycle later each time
    for (int at = 0; at < span; at++) begin
      look(warm_keys[at % warm_keys.size()]);
      repeat (1 + at % 3) look(filler_key());
      drain();
      model.flush_start();
      fork
        command(CMD_FLUSH);
        begin
          @(posedge apb_psel);
          cycles(at);
          core_reset_pulse(0.1 + 0.2 * (at % 5), 8);
        end
      join
      wait_lookup_ready(200);
      wait_not_busy();
      model.walk_clear();
      expect_copies_kept("after a FLUSH across rst_n");
    end
    warm_up(13);
    check_counters("after the handshake sweep");

    // rst_n in each TCK cycle of a BIST run, and in each of the first core
    // cycles after RUN is set; the run starts again when the core is back
    for (int i = 0; i < 24; i++) begin
      real phase = 0.15 + 0.1 * (i % 8);
      lk_stream = 1'b1;
      fl_pause  = 1'b1;
      cycles(3);
      tap_ir(IR_BIST_CTRL);
      model.hold_pending();
      fork
        tap_dr(1, 32'h1, value);
        begin
          // RUN is updated at the falling edge that starts the sixth step
          repeat (6) @(negedge tck);
          bist_run        = 1'b1;
          bist_block      = 1'b1;
          bist_block_from = clk_edges + 6;
          if (i < 8) begin
            cycles(i);
            core_reset_pulse(phase, 8);
          end
        end
      join
      if (i >= 8) begin
        repeat (i - 8) @(posedge tck);
        core_reset_pulse(phase, 8);
      end
      bist_block_from = clk_edges + 8;
      cycles(700);
      result = '0;
      for (int p = 0; p < 20 && result[7:0] != DONE_ALL; p++) begin
        bist_status(result);
        if (result[7:0] != DONE_ALL) cycles(100);
      end
      if (result !== {8'h00, DONE_ALL}) fail($sformatf("BIST_STATUS %04h after rst_n during a run", result));
      tap_ir(IR_BIST_CTRL);
      tap_dr(1, 32'h0, value);
      bist_block = 1'b0;
      bist_run   = 1'b0;
      model.walk_clear();
      wait_lookup_ready(400);
      lk_stream = 1'b0;
      fl_pause  = 1'b0;
      if (i % 6 == 5) check_refill(13, 1400 + 2 * i);
    end
    warm_up(13);
    check_counters("after the BIST sweep");
  endtask

  // ==========================================================================
  // Run: APB reset
  // ==========================================================================

  task automatic test_reset_apb();
    real       phases [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
    longint    start;
    int        handshake;
    bit [31:0] data;
    bit        err;
    int        waits;
    bit        done;

    power_on();
    warm_up(14);

    // presetn alone in mid-traffic; the core goes on. Where MERGE_OFF was
    // set before, presetn clears it and a copy that follows merges again.
    foreach (phases[i]) begin
      bit        cleared = i % 2 == 1;
      bit [63:0] key;
      bit [63:0] kept;
      bit [63:0] copy;
      bit [63:0] key_before;
      bit [63:0] kept_before;
      bit [63:0] copy_before;
      if (cleared) begin
        merge_off_write(1'b1);
        probe_prepare(14, 1800 + 4 * i, 40 + i, key_before, kept_before);
        probe_copy(key_before, copy_before);
        cycles(WRITE_BOUND + 4);
      end
      traffic_start();
      fork
        begin
          for (int r = 0; r < 3; r++) apb_access(1'b0, REG_STATUS, '0, data, err, waits, done);
        end
        begin
          repeat (1 + i) @(posedge apb_clock);
          apb_reset_pulse(phases[i], i == 4 ? 9 : 4);
        end
      join
      reg_expect_after_reset(REG_VERSION, VERSION, "VERSION in the first cycle after presetn");
      reg_expect(REG_CTRL, 32'h1, "CTRL after presetn");
      expect_copies_kept("after presetn");
      if (cleared) begin
        probe_prepare(14, 1700 + 4 * i, 50 + i, key, kept);
        probe_copy(key, copy);
      end
      traffic_stop();
      settle();
      if (cleared) begin
        probe_look(key_before, kept_before, copy_before, 1'b1);
        probe_look(key, kept, copy, 1'b0);
      end
      foreach (warm_keys[k]) look(warm_keys[k], WANT_HIT);
      drain();
      check_counters("after presetn in traffic");
    end

    // CTRL returns to its reset value, with the cache enabled again and
    // MERGE_OFF clear
    reg_write(REG_CTRL, CTRL_MERGE_OFF);
    cycles(40);
    model.enable = 1'b0;
    look(warm_keys[0], WANT_MISS);
    drain();
    apb_reset_pulse(0.4, 4);
    reg_expect_after_reset(REG_CTRL, 32'h1, "CTRL after presetn");
    cycles(40);
    model.enable = 1'b1;
    foreach (warm_keys[k]) look(warm_keys[k], WANT_HIT);
    drain();

    // presetn in each APB cycle of a command handshake
    start = pclk_edges;
    command(CMD_SNAPSHOT);
    handshake = int'(pclk_edges - start);
    $display("command handshake: %0d APB cycles", handshake);
    for (int j = 0; j < 2 * (handshake + 2); j++) begin
      bit [31:0] cmd = (j >= handshake + 2) ? CMD_FLUSH : CMD_SNAPSHOT;
      int        at  = j % (handshake + 2);
      look(warm_keys[j % warm_keys.size()]);
      drain();
      if (cmd == CMD_FLUSH) model.flush_start();
      fork
        begin
          apb_access(1'b1, REG_CMD, cmd, data, err, waits, done);
        end
        begin
          @(posedge apb_psel);
          if (at == 0) begin
            #((0.3 + 0.4 * (j % 2)) * apb_period - apb_drive);
            apb_reset_hold(4);
          end else begin
            repeat (at - 1) @(posedge apb_clock);
            apb_reset_pulse(0.2 + 0.5 * (j % 2), 4);
          end
        end
      join
      reg_expect_after_reset(REG_VERSION, VERSION, "VERSION in the first cycle after presetn");
      expect_copies_kept("after presetn in a command handshake");
      if (cmd == CMD_FLUSH) begin
        flush_cache();
        warm_up(14);
      end
      check_counters("after presetn in a command handshake");
    end
  endtask

  // ==========================================================================
  // Run: TAP reset
  // ==========================================================================

  task automatic test_reset_tap();
    real       phases [6] = '{0.05, 0.25, 0.45, 0.55, 0.75, 0.95};
    bit [31:0] value;
    bit [15:0] result;

    power_on();
    warm_up(15);

    // trst_n alone in the middle of scans, with core traffic going on
    foreach (phases[i]) begin
      traffic_start();
      tap_ir(IR_BYPASS);
      fork
        begin
          if (i % 2) tap_dr(32, 32'hDEAD_BEEF, value);
          else       tap_ir(IR_BIST_STATUS);
        end
        begin
          repeat (2 + 2 * i) @(posedge tck);
          tap_reset_pulse(phases[i], i == 5 ? 5 : 2);
        end
      join
      tap_idle(2);
      tap_expect_idcode("in the first cycles after trst_n");
      traffic_stop();
      settle();
      foreach (warm_keys[k]) look(warm_keys[k], WANT_HIT);
      drain();
    end
    check_counters("after trst_n in traffic");

    // trst_n in each TCK cycle of a BIST run clears RUN, and the walk follows
    for (int i = 0; i < 18; i++) begin
      lk_stream = 1'b1;
      fl_pause  = 1'b1;
      cycles(3);
      tap_ir(IR_BIST_CTRL);
      tap_dr(1, 32'h1, value);
      model.hold_pending();
      bist_run        = 1'b1;
      bist_block      = 1'b1;
      bist_block_from = clk_edges + 4;
      tap_idle(i);
      fork
        tap_reset_pulse(0.1 + 0.1 * (i % 9), 2);
        begin
          @(negedge trst_n);
          bist_block = 1'b0;
        end
      join
      bist_run = 1'b0;
      model.walk_clear();
      wait_lookup_ready(400);
      tap_idle(2);
      tap_expect_idcode("after trst_n during BIST");
      tap_ir(IR_BIST_CTRL);
      tap_dr(1, 32'h0, value);
      if (value[0] !== 1'b0) fail("RUN still set after trst_n");
      if (i % 4 == 0) begin
        bist_status(result);
        if (result !== 16'h0000) fail($sformatf("BIST_STATUS %04h after trst_n ended the run", result));
      end
      lk_stream = 1'b0;
      fl_pause  = 1'b0;
      drain();
      if (i % 6 == 0) begin
        warm_up(15);
      end
    end
    check_refill(15, 1500);
    check_counters("after the BIST sweep");
  endtask

  // ==========================================================================
  // Run: BIST with a failing macro
  // ==========================================================================

  // March runs that the SRAM model has seen, a run restarted by rst_n too
  int bist_marches = 0;

  // One BIST run with a fault in the given way, or in none for -1
  task automatic bist_round(input int way, input string fault = "");
    bit [31:0] value;
    bit [15:0] result;
    bit [7:0]  failing;
    string     where;

    failing = way < 0 ? 8'h00 : 8'h01 << way;
    where   = way < 0 ? "no way" : $sformatf("way %0d", way);
    if (fault != "") where = {where, " (", fault, ")"};
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 32'h1, value);
    model.hold_pending();
    bist_run        = 1'b1;
    bist_block      = 1'b1;
    bist_block_from = clk_edges + 4;
    bist_marches++;

    // Fail bits may rise before done, but only the failing way's
    tap_ir(IR_BIST_STATUS);
    tap_idle(8);
    result = '0;
    for (int i = 0; i < 4 && result[7:0] != DONE_ALL; i++) begin
      if (i > 0) tap_idle(4);
      tap_dr(16, 32'h0, value);
      result = value[15:0];
      if ((result[15:8] & ~failing) != 8'h00)
        fail($sformatf("BIST_STATUS %04h with a fault in %s", result, where));
    end
    if (result !== {failing, DONE_ALL})
      fail($sformatf("BIST_STATUS %04h with a fault in %s, expected %04h", result, where, {failing, DONE_ALL}));
    if (way < 0) $display("BIST_STATUS %04h, fault in %s", result, where);
    else         $display("BIST_STATUS %04h, fail bit %0d for the fault in %s", result, 8 + way, where);

    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 32'h0, value);
    if (value[0] !== 1'b1) fail("BIST_CTRL does not capture RUN at the end of the run");
    bist_block = 1'b0;
    bist_run   = 1'b0;
    model.walk_clear();
    wait_lookup_ready(400);
  endtask

  // The SRAM model, given +march_fault, fails no way in the first March run
  // and then one way a run, from way 0 upwards. The run after the last way's
  // fails way 0 again, by a lost w0 of element 4 that only element 5 reads.
  // Every later run fails way 0, and those runs carry the rst_n sweep.
  task automatic test_bist_fail();
    bit [31:0] value;
    bit [15:0] result;

    if (!$test$plusargs("march_fault")) begin
      fail("run bist_fail needs +march_fault");
      return;
    end
    power_on();

    // The register is 16 bits at every WAYS, so the bits shifted in come
    // out from bit 16 on.
    tap_ir(IR_BIST_STATUS);
    tap_dr(32, 32'h0000_A5C3, value);
    if (value !== 32'hA5C3_0000)
      fail($sformatf("BIST_STATUS scan of 32 bits before any run reads %08h, expected a5c30000", value));

    bist_round(-1);
    for (int way = 0; way < WAYS; way++) bist_round(way);
    bist_round(0, "row 0 lost the w0 of element 4, which only element 5 reads");

    bist_status(result);
    if (result !== 16'h0000) fail($sformatf("BIST_STATUS %04h after RUN was cleared", result));

    bist_reset_sweep();
  endtask

  // ==========================================================================
  // BIST_STATUS while rst_n or RUN clears done and fail
  // ==========================================================================

  // Failing ways of each March run, counted from 1
  function automatic bit [7:0] march_failing(int march);
    if (march >= 2 && march <= WAYS + 1) return 8'h01 << (march - 2);
    if (march >= WAYS + 2)               return 8'h01;
    return 8'h00;
  endfunction

  function automatic string failing_text(bit [7:0] failing);
    for (int w = 0; w < 8; w++) if (failing[w]) return $sformatf("fault in way %0d", w);
    return "no fault";
  endfunction

  // Done and fail of a way may clear a TCK cycle apart in either order, so a
  // word read while they clear is judged by rule, not by value
  function automatic void status_judge(bit [15:0] status, bit [7:0] failing, string when);
    bit [15:0] built = {DONE_ALL, DONE_ALL};
    string     at    = $sformatf("BIST_STATUS %04h %s, %s", status, when, failing_text(failing));
    if ((status & ~built) != 16'h0000) fail({at, ": bits of ways that are not built are set"});
    if ((status[15:8] & ~failing) != 8'h00) fail({at, ": fail bit of a way without a fault"});
    for (int w = 0; w < WAYS; w++)
      if (status[w] && failing[w] && !status[8 + w]) fail($sformatf("%s: way %0d done without its fail bit", at, w));
  endfunction

  // RUN set from Run-Test/Idle
  task automatic bist_start();
    bit [31:0] value;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 32'h1, value);
    if (value[0] !== 1'b0) fail("BIST_CTRL captures RUN set before the run");
    model.hold_pending();
    bist_run        = 1'b1;
    bist_block      = 1'b1;
    bist_block_from = clk_edges + 4;
    bist_marches++;
  endtask

  // BIST_STATUS is read until every way is done, and must then show the fault
  task automatic bist_wait_done();
    bit [31:0] value;
    bit [15:0] status;
    bit [7:0]  failing = march_failing(bist_marches);
    string     when    = $sformatf("in March run %0d", bist_marches);

    tap_ir(IR_BIST_STATUS);
    status = '0;
    for (int i = 0; i < 12 && status[7:0] != DONE_ALL; i++) begin
      tap_dr(16, 32'h0, value);
      status = value[15:0];
      status_judge(status, failing, when);
    end
    if (status !== {failing, DONE_ALL})
      fail($sformatf("BIST_STATUS %04h %s, %s, expected %04h", status, when, failing_text(failing), {failing, DONE_ALL}));
  endtask

  // Points of the rst_n sweep
  int reset_full    = 0;
  int reset_cleared = 0;
  int reset_between = 0;

  // With BIST_STATUS selected, rst_n falls at an offset in ns from the edge
  // that leaves Capture-DR, six TCK cycles after the reference edge. RUN
  // stays set, so the core starts a new run after the reset.
  task automatic reset_point(input real offset);
    bit [31:0] value;
    bit [15:0] status;
    bit [7:0]  failing = march_failing(bist_marches);
    real       capture_at;
    string     when;

    when = $sformatf("with rst_n %0.1f ns %s the capturing edge", offset < 0.0 ? -offset : offset,
                     offset < 0.0 ? "before" : "after");
    @(posedge tck);
    capture_at = $realtime + 6.0 * TCK_PERIOD;
    fork
      begin
        tap_idle(3);
        if ($realtime != capture_at - 3.0 * TCK_PERIOD) fail("rst_n sweep: the scan starts off its edge");
        tap_dr(16, 32'h0, value);
      end
      begin
        #(capture_at + offset - $realtime);
        core_assert();
        #(8 * clk_period);
        core_release();
        bist_block_from = clk_edges + 8;
        bist_marches++;
      end
    join
    status = value[15:0];
    status_judge(status, failing, when);
    if (status === {failing, DONE_ALL}) reset_full++;
    else if (status === 16'h0000)       reset_cleared++;
    else                                reset_between++;
    $display("BIST_STATUS %04h %s, %s", status, when, failing_text(failing));
  endtask

  // RUN is cleared, and BIST_STATUS is captured at the first edge that the
  // TAP allows, with Update-DR going on to Select-DR and the IR scan
  task automatic run_clear_point();
    bit [15:0] status;
    bit [7:0]  failing = march_failing(bist_marches);
    bit        run_seen;
    bit        b;
    real       clear_at;
    real       capture_at;
    string     when;

    tap_ir(IR_BIST_CTRL);
    wait (!tap_request);

    // RUN shifted in as 0
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    tap_step(1'b1, 1'b0, run_seen);
    tap_step(1'b1, 1'b0, b);
    clear_at = $realtime + TCK_PERIOD / 2.0;
    if (run_seen !== 1'b1) fail("BIST_CTRL does not capture RUN at the end of the run");
    bist_block = 1'b0;
    bist_run   = 1'b0;
    model.walk_clear();

    // IR scan of BIST_STATUS
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    for (int i = 0; i < 4; i++) tap_step(i == 3, IR_BIST_STATUS[i], b);
    tap_step(1'b1, 1'b0, b);

    // BIST_STATUS captured and shifted out
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    capture_at = $realtime;
    for (int i = 0; i < 16; i++) begin
      tap_step(i == 15, 1'b0, b);
      status[i] = b;
    end
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);

    when = $sformatf("captured %0.1f ns after RUN was cleared", capture_at - clear_at);
    status_judge(status, failing, when);
    $display("BIST_STATUS %04h %s, %s", status, when, failing_text(failing));
    wait_lookup_ready(400);
  endtask

  // Each point takes a March run of its own. rst_n falls from 200 ns before
  // to 40 ns after the capturing edge in steps of 2.5 ns, 97 points in all.
  // The step is no multiple of the clk period, so the fall meets the clk
  // cycle at a new phase from one point to the next.
  task automatic bist_reset_sweep();
    bit [15:0] result;

    // first run ended by clearing RUN
    bist_start();
    bist_wait_done();
    run_clear_point();

    // rst_n sweep, each reset starting the next run
    bist_start();
    for (int step = 0; step <= 96; step++) begin
      bist_wait_done();
      reset_point(-200.0 + 2.5 * step);
    end

    // last run ended by clearing RUN
    bist_wait_done();
    run_clear_point();

    $display("rst_n sweep: %0d words full, %0d cleared, %0d between", reset_full, reset_cleared, reset_between);
    if (reset_full == 0 || reset_cleared == 0) fail("rst_n sweep does not cross the clear of done and fail");
`ifdef UOC_SYNC_SKEW
    skew_report();
`endif

    // back to operation
    bist_status(result);
    if (result !== 16'h0000) fail($sformatf("BIST_STATUS %04h after RUN was cleared", result));
    warm_up(12);
  endtask

`ifdef UOC_SYNC_SKEW
  // ==========================================================================
  // Synchronizer skew on the RTL
  // ==========================================================================

  // The RTL has no delays, so the done and fail synchronizers of a way
  // always resolve at one edge. With +skew=done or +skew=fail the first
  // stage of that synchronizer of the failing way takes every new value one
  // TCK cycle late, as a first stage that resolves late would.
  int  skew_way     = -1;
  bit  skew_done    = 1'b0;
  bit  skew_fail    = 1'b0;
  int  skew_rises   = 0;
  int  skew_falls   = 0;
  real done_rise_at = 0.0;

  initial begin
    string which;
    which = "";
    if ($value$plusargs("skew=%s", which)) begin end
    skew_done = which == "done";
    skew_fail = which == "fail";
    if (which != "" && !skew_done && !skew_fail) fail({"unknown synchronizer skew ", which});
  end

  always @(bist_marches) begin
    bit [7:0] failing;
    failing  = march_failing(bist_marches);
    skew_way = -1;
    for (int w = WAYS - 1; w >= 0; w--) if (failing[w]) skew_way = w;
  end

  // Every way finishes at the same edge
  always @(posedge dut.g_bist_sync[0].u_done_sync.d) done_rise_at = $realtime;

  // The first stage is held at its old value through the next TCK edge
  for (genvar w = 0; w < WAYS; w++) begin : g_skew
    always @(dut.g_bist_sync[w].u_done_sync.d) begin
      if (skew_done && skew_way == w && !$isunknown(dut.g_bist_sync[w].u_done_sync.d)) begin
        if (dut.g_bist_sync[w].u_done_sync.d) skew_rises++;
        else                                  skew_falls++;
        force dut.g_bist_sync[w].u_done_sync.sampled = !dut.g_bist_sync[w].u_done_sync.d;
        @(posedge tck);
        @(negedge tck);
        release dut.g_bist_sync[w].u_done_sync.sampled;
      end
    end

    always @(dut.g_bist_sync[w].u_fail_sync.d) begin
      if (skew_fail && skew_way == w && !$isunknown(dut.g_bist_sync[w].u_fail_sync.d)) begin
        if (dut.g_bist_sync[w].u_fail_sync.d) skew_rises++;
        else                                  skew_falls++;
        force dut.g_bist_sync[w].u_fail_sync.sampled = !dut.g_bist_sync[w].u_fail_sync.d;
        @(posedge tck);
        @(negedge tck);
        release dut.g_bist_sync[w].u_fail_sync.sampled;
      end
    end
  end

  task automatic skew_report();
    if (!skew_done && !skew_fail) return;
    $display("%s synchronizer late at %0d rises and %0d falls", skew_done ? "done" : "fail", skew_rises, skew_falls);
    if (skew_rises == 0 || skew_falls == 0) fail("synchronizer skew not applied at both a rise and a fall");
  endtask

  // BIST_STATUS captured at one TCK edge around the end of each run, and RUN
  // then cleared. Edge R is the one at which the first stage of the done
  // synchronizer takes done without skew. The first run finds R, counted
  // from the end of the scan that sets RUN.
  task automatic test_bist_skew_rise();
    bit [31:0] value;
    bit [15:0] status;
    bit [7:0]  failing;
    bit        seen [int];
    real       start_at;
    int        rise_edge;
    int        aim;
    int        idle;
    int        offset;
    string     when;

    if (!$test$plusargs("march_fault")) begin
      fail("run bist_skew_rise needs +march_fault");
      return;
    end
    power_on();
    bist_start();
    start_at = $realtime;
    bist_wait_done();
    rise_edge = int'($floor((done_rise_at - start_at) / TCK_PERIOD)) + 1;
    run_clear_point();

    // The IR scan takes 10 edges and the DR scan captures at its third.
    // The run of the lost write of element 4 is aimed at R+3, where done is
    // first shown.
    for (int march = 2; march <= WAYS + 2; march++) begin
      aim  = march == WAYS + 2 ? 3 : march - 3;
      idle = rise_edge + aim - 13;
      if (idle < 0) idle = 0;
      bist_start();
      start_at = $realtime;
      failing  = march_failing(bist_marches);
      tap_ir(IR_BIST_STATUS);
      tap_idle(idle);
      tap_dr(16, 32'h0, value);
      status = value[15:0];
      wait (done_rise_at > start_at);
      offset = 13 + idle - (int'($floor((done_rise_at - start_at) / TCK_PERIOD)) + 1);
      seen[offset] = 1'b1;
      when = $sformatf("captured at TCK edge R%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
      status_judge(status, failing, when);
      $display("BIST_STATUS %04h %s, %s", status, when, failing_text(failing));
      bist_wait_done();
      run_clear_point();
    end
    for (int edge_index = -1; edge_index <= WAYS - 2; edge_index++)
      if (!seen.exists(edge_index))
        fail($sformatf("no capture at TCK edge R%s%0d", edge_index < 0 ? "-" : "+", edge_index < 0 ? -edge_index : edge_index));
    skew_report();

    bist_status(status);
    if (status !== 16'h0000) fail($sformatf("BIST_STATUS %04h after RUN was cleared", status));
    warm_up(12);
  endtask
`endif

  // ==========================================================================
  // Run: resets at their minimum length from a random start
  // ==========================================================================

  task automatic domain_checks(input string when);
    wait_lookup_ready(200);
    reg_expect(REG_VERSION, VERSION, {"VERSION ", when});
    reg_expect(REG_CTRL, 32'h1, {"CTRL ", when});
    tap_idle(2);
    tap_expect_idcode(when);
    for (int i = 0; i < 64; i++) look(key_of(rnd(1 << 20), rnd(1 << 17), i, rnd(64)), WANT_MISS);
    drain();
    warm_up(16);
    check_counters(when);
  endtask

  task automatic test_reset_start(bit together);
    real phases [4] = '{0.15, 0.4, 0.65, 0.9};

    // nothing is judged until each domain's reset has acted
    cycles(30);
    if (together) begin
      all_reset_pulse(0.3);
    end else begin
      tap_reset_pulse(0.3, 2);
      tap_idle(2);
      tap_expect_idcode("after trst_n alone");
      apb_reset_pulse(0.6, 4);
      reg_expect_after_reset(REG_VERSION, VERSION, "VERSION after presetn alone");
      reg_expect(REG_CTRL, 32'h1, "CTRL after presetn alone");
      merge_off_write(1'b1);
      core_reset_pulse(0.85, 8);
      reg_expect(REG_CTRL, CTRL_ENABLE | CTRL_MERGE_OFF, "CTRL after rst_n alone with MERGE_OFF set");
      merge_off_write(1'b0);
    end
    domain_checks("after the resets from a random start");

    // all three together in traffic, at several points of the cycle, and
    // with MERGE_OFF set for every other one
    foreach (phases[i]) begin
      if (i % 2 == 1) merge_off_write(1'b1);
      traffic_start();
      tap_ir(IR_BYPASS);
      cycles(40);
      all_reset_pulse(phases[i]);
      traffic_stop();
      settle();
      domain_checks("after the resets together");
    end
  endtask

  // ==========================================================================
  // Run: random traffic
  // ==========================================================================

  task automatic random_line(bit [63:0] key, int gap);
    int uops = 0;
    int offset = int'(key[5:0]);
    int count;
    seq_window(key);
    while (uops < 8 && offset < 60) begin
      int n = 1 + rnd(3);
      if (rnd(12) == 0) n = 4;
      seq_instr(offset, n);
      uops   += n;
      offset += 1 + rnd(4);
    end
    // beats cut at instruction ends mostly, sometimes across one
    while (seq_uop.size() > 0) begin
      count = 1 + rnd(4);
      if (count > seq_uop.size()) count = seq_uop.size();
      if (rnd(6) != 0) begin
        int cut = 0;
        for (int i = 0; i < count; i++) if (seq_eoi[i]) cut = i + 1;
        if (cut > 0) count = cut;
      end
      void'(seq_beat(count, seq_uop.size() == count, seq_uop.size() == count ? gap : 0));
    end
  endtask

  task automatic test_random();
    bit [63:0] pool [$];
    int        sets [4];

    power_on();
    for (int s = 0; s < 4; s++) sets[s] = rnd(64);
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 7; k++) pool.push_back(key_of(17 + rnd(3), 1700 + rnd(5), sets[s], 4 * rnd(10)));
    end

    for (int step = 0; step < 2500; step++) begin
      int action = rnd(100);
      if (action < 40) begin
        repeat (1 + rnd(3)) look(rnd(5) == 0 ? filler_key() : pool[rnd(pool.size())]);
      end else if (action < 70) begin
        if (fl_q.size() < 6) random_line(pool[rnd(pool.size())], rnd(4));
      end else if (action < 72) begin
        lk_stream = !lk_stream;
      end else if (action == 72 && step % 5 == 0) begin
        drain();
        flush_cache();
      end else if (action == 73) begin
        lk_stream = 1'b0;
        settle();
        check_counters("during random traffic");
      end
      cycles(rnd(3));
    end
    lk_stream = 1'b0;
    settle();
    foreach (pool[i]) look(pool[i]);
    drain();
    settle();
    check_counters("after random traffic");
    $display("random traffic: %0d lines closed, %0d refills dropped, %0d evictions, %0d sets judged loosely, %0d lookups judged loosely",
             model.lines_closed, model.dropped, model.evictions, model.loose_sets, model.loose_lookups);

    // The same traffic with MERGE_OFF written at random times. The counters
    // are read some cycles after each write, which leaves the model fewer
    // placements to follow.
    begin
      longint last_write = clk_edges;
      bit     counted    = 1'b1;
      for (int step = 0; step < 1200; step++) begin
        int action = rnd(100);
        if (action < 40) begin
          repeat (1 + rnd(3)) look(rnd(5) == 0 ? filler_key() : pool[rnd(pool.size())]);
        end else if (action < 70) begin
          if (fl_q.size() < 6) random_line(pool[rnd(pool.size())], rnd(4));
        end else if (action < 72) begin
          lk_stream = !lk_stream;
        end else if (action < 80 && counted) begin
          merge_off_write(!model.merge_off());
          last_write = clk_edges;
          counted    = 1'b0;
        end else if (!counted && clk_edges > last_write + 60 + rnd(60)) begin
          lk_stream = 1'b0;
          settle();
          check_counters("during random traffic with MERGE_OFF writes");
          counted = 1'b1;
        end
        cycles(rnd(3));
      end
    end
    merge_off_write(1'b0);
    lk_stream = 1'b0;
    settle();
    foreach (pool[i]) look(pool[i]);
    drain();
    settle();
    check_counters("after random traffic with MERGE_OFF writes");
    $display("random traffic with MERGE_OFF writes: %0d lines closed, %0d sets judged loosely, at most %0d placements judged side by side",
             model.lines_closed, model.loose_sets, model.worlds_most);
  endtask

  // ==========================================================================
  // ENABLE edge
  // ==========================================================================

  function automatic string c_edge(longint d);
    return d < 0 ? $sformatf("C%0d", d) : $sformatf("C+%0d", d);
  endfunction

  // Responses of the probe's lookups, in order
  longint    probe_accepted [$];
  bit        probe_hit      [$];
  bit [7:0]  probe_mask     [$];
  bit [63:0] probe_lane0    [$];

  // Lookups of a cached key at every edge while CTRL.ENABLE is written to
  // value; each response is judged by the edge at which its lookup was
  // accepted, counted from edge C of the write (interface specification,
  // section 8.1). A lookup accepted at C+3 may see either value, as the
  // write can meet the window of the first synchronizer stage, so its
  // response is only listed.
  task automatic enable_edge_probe(input bit [63:0] key, input bit value, input string when);
    bit        stop = 1'b0;
    bit [7:0]  mask;
    bit [63:0] lane0;
    int        seen_old = 0;
    int        seen_new = 0;
    string     row = "";
    settle();
    probe_accepted.delete();
    probe_hit.delete();
    probe_mask.delete();
    probe_lane0.delete();
    ctrl_edge_c = -1;
    fork
      begin
        while (!stop) begin
          if (lk_q.size() < 2) look(key, WANT_EDGE);
          @(posedge clk);
        end
      end
      begin
        cycles(6);
        reg_write(REG_CTRL, {31'd0, value});
        while (ctrl_edge_c < 0) @(posedge clk);
        while (clk_edges < ctrl_edge_c + ENABLE_NEW + 6) @(posedge clk);
        stop = 1'b1;
      end
    join
    drain();
    while (exp_q.size() > 0) @(posedge clk);
    model.enable = value;
    mask  = '0;
    lane0 = '0;
    foreach (probe_accepted[i]) begin
      longint d      = probe_accepted[i] - ctrl_edge_c;
      bit     seen   = probe_hit[i] ? 1'b1 : 1'b0;
      bit     is_new = seen == value;
      if (d >= -2 && d <= ENABLE_NEW + 2) row = {row, $sformatf(" %s %s", c_edge(d), probe_hit[i] ? "hit" : "miss")};
      if (probe_hit[i]) begin
        if (mask == 0) begin
          mask  = probe_mask[i];
          lane0 = probe_lane0[i];
        end else if (probe_mask[i] != mask || probe_lane0[i] != lane0) begin
          fail($sformatf("ENABLE probe %s: hit at %s with mask %02h lane 0 %016h, before mask %02h lane 0 %016h",
                         when, c_edge(d), probe_mask[i], probe_lane0[i], mask, lane0));
        end
      end else if (probe_mask[i] != 0) begin
        fail($sformatf("ENABLE probe %s: miss at %s with mask %02h", when, c_edge(d), probe_mask[i]));
      end
      if (d <= ENABLE_OLD) begin
        seen_old++;
        if (is_new) fail($sformatf("ENABLE probe %s: lookup accepted at edge %s sees ENABLE %0b, the old value is %0b",
                                   when, c_edge(d), value, !value));
      end else if (d >= ENABLE_NEW) begin
        seen_new++;
        if (!is_new) fail($sformatf("ENABLE probe %s: lookup accepted at edge %s sees ENABLE %0b, the new value is %0b",
                                    when, c_edge(d), !value, value));
      end
    end
    if (seen_old < 4 || seen_new < 4)
      fail($sformatf("ENABLE probe %s: %0d lookups judged before the edge and %0d after, at least 4 each are needed",
                     when, seen_old, seen_new));
    $display("ENABLE probe %s, write of %0b, C = edge %0d:%s", when, value, ctrl_edge_c, row);
  endtask

  // ==========================================================================
  // Run: test mode at speed
  // ==========================================================================

  // With test_mode high and scan_en low the logic runs at speed, the resets
  // come straight from the pins and the APB registers run on clk, with pclk
  // held high. Lookups read the collars, so their outcomes and the counters
  // are not judged, only the response timing and the registers.
  task automatic test_capture();
    bit [31:0] status;
    bit [15:0] result;
    longint    quiet;

    power_on();
    collar_reads = 1'b1;
    reg_expect(REG_VERSION, VERSION, "VERSION in test mode");
    reg_expect(REG_CTRL, 32'h1, "CTRL in test mode");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL after writing 0 in test mode");
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_CTRL, 32'h3, "CTRL after writing 3 in test mode");
    reg_write(REG_CTRL, 32'h1);
    reg_error(1'b1, REG_STATUS);
    tap_expect_idcode("in test mode");

    // BIST status with no run started
    // A March of 64 rows takes about 640 cycles, so the status is read
    // 1,000 cycles after the reset to catch a way that starts one by itself.
    quiet = clk_edges - core_rst_r;
    if (quiet < 1000) cycles(int'(1000 - quiet));
    bist_status(result);
    if (result !== 16'h0000) fail($sformatf("BIST_STATUS %04h in test mode with no BIST run started", result));
    tap_ir(IR_IDCODE);

    warm_up(21);
    command(CMD_SNAPSHOT);
    read_copies(copies_known);

    // rst_n early in a cycle, in traffic
    for (int i = 0; i < 3; i++) begin
      traffic_start();
      lk_stream = 1'b1;
      cycles(40 + 5 * i);
      core_reset_pulse(0.05, 8 + 4 * i);
      expect_copies_kept("after rst_n in test mode");
      lk_stream = 1'b0;
      traffic_stop();
      wait_lookup_ready(200);
      settle();
      foreach (warm_keys[k]) look(warm_keys[k]);
      drain();
      warm_up(21);
      command(CMD_SNAPSHOT);
      read_copies(copies_known);
    end

    // presetn sets CTRL and the copies back
    reg_write(REG_CTRL, CTRL_MERGE_OFF);
    apb_reset_pulse(0.1, 4);
    reg_expect_after_reset(REG_CTRL, 32'h1, "CTRL after presetn in test mode");
    expect_copies_kept("after presetn in test mode");

    flush_cache();
    check_refill(21, 2100);
    reg_read(REG_STATUS, status);
    if (status[1:0] !== 2'b00) fail($sformatf("STATUS %08h after a flush in test mode", status));
    bist_status(result);
    if (result !== 16'h0000) fail($sformatf("BIST_STATUS %04h at the end of the run in test mode", result));
    tap_ir(IR_IDCODE);
    tap_expect_idcode("at the end of the run in test mode");
    if (apb_test_changes == 0) fail("APB outputs never change in test mode");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  bit run_started = 1'b0;

  initial begin
    int seed;
    model = new();
    model.verbose = $test$plusargs("verbose");
    seed  = 1;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    $display("run %s, seed %0d, core clock %0.3f ns", test_name, seed, clk_period);
    if (test_name != "reset_start" && test_name != "reset_together") begin
      rst_n   = 1'b0;
      presetn = 1'b0;
      trst_n  = 1'b0;
    end
    if (test_name == "capture") begin
      real period = 0.952;
      if ($value$plusargs("period_ns=%f", period)) begin end
      test_mode  = 1'b1;
      apb_period = period;
      apb_drive  = 0.3 * period;
    end
    case (test_name)
      "workload", "stream", "placement", "registers", "reset_core", "reset_apb",
      "reset_tap", "reset_start", "reset_together", "random", "capture", "bist_fail": run_started = 1'b1;
`ifdef UOC_SYNC_SKEW
      "bist_skew_rise": run_started = 1'b1;
`endif
      default: begin
        fail({"unknown run ", test_name});
        finish_run();
      end
    endcase
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stream") begin
      test_stream();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "placement") begin
      test_placement();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_tap") begin
      test_reset_tap();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_start" || test_name == "reset_together") begin
      test_reset_start(test_name == "reset_together");
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "capture") begin
      test_capture();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist_fail") begin
      test_bist_fail();
      finish_run();
    end
  end

`ifdef UOC_SYNC_SKEW
  initial begin
    wait (run_started);
    if (test_name == "bist_skew_rise") begin
      test_bist_skew_rise();
      finish_run();
    end
  end
`endif

  task automatic finish_run();
    drain();
    while (exp_q.size() > 0) @(posedge clk);
    cycles(10);
    if (model.loose_sets > 0 && (test_name == "workload" || test_name == "stream" || test_name == "placement" || test_name == "registers"))
      fail($sformatf("%0d sets could not be judged exactly in a run meant to be exact:%s", model.loose_sets, model.loose_list()));
    $display("%0d lookups answered, %0d hits, %0d fill beats, %0d core cycles, %0d errors",
             responses, response_hits, beats_taken, clk_edges, errors);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  endtask

endmodule
