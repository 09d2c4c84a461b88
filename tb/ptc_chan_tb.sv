// Self-checking testbench of ptc_chan against the reference model's vectors.
module ptc_chan_tb;

  import ptc_pkg::*;

  // SIZES
  localparam int MAX_CYC = 131072;
  localparam int MAX_DN = 8192;
  localparam int MAX_EUP = 8192;
  localparam int MAX_EXP = 8192;
  localparam int MAX_ERRORS = 5;
  localparam int LAT_SLACK = 12;   // pipeline cycles the bench cannot see: dump to pilot beat, beat to apply
  localparam int LAT_LIMIT = 65535;  // CORR_LAT_MAX saturates here
  localparam int FIRST_PILOT = 27;   // restart sample to the first pilot beat of its run, L = 16

  // DUT PORTS
  logic              clk;
  logic              rst_n;
  logic [13:0]       adc_data;
  logic              ctl_run;
  logic              ctl_sync;
  logic [1:0]        chan_id;
  logic              w_dn_valid;
  logic [DN_W-1:0]   w_dn_data;
  logic              e_dn_valid;
  logic [DN_W-1:0]   e_dn_data;
  logic              e_up_valid;
  logic [UP_W-1:0]   e_up_data;
  logic              w_up_valid;
  logic [UP_W-1:0]   w_up_data;
  logic              scan_en;
  logic              test_mode;
  logic [11:0]       scan_in;
  logic [11:0]       scan_out;

  ptc_chan dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_data   (adc_data),
    .ctl_run    (ctl_run),
    .ctl_sync   (ctl_sync),
    .chan_id    (chan_id),
    .w_dn_valid (w_dn_valid),
    .w_dn_data  (w_dn_data),
    .e_dn_valid (e_dn_valid),
    .e_dn_data  (e_dn_data),
    .e_up_valid (e_up_valid),
    .e_up_data  (e_up_data),
    .w_up_valid (w_up_valid),
    .w_up_data  (w_up_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // VECTORS
  logic [20:0]  stim    [0:MAX_CYC-1];
  logic [95:0]  dn_mem  [0:MAX_DN-1];
  logic [95:0]  eup_mem [0:MAX_EUP-1];
  logic [191:0] exp_mem [0:MAX_EXP-1];
  logic [31:0]  params  [0:15];
  logic [DN_W:0] dn_at  [0:MAX_CYC-1];   // {valid, beat} driven at w_dn for each edge
  logic [UP_W:0] eup_at [0:MAX_CYC-1];   // {valid, beat} driven at e_up for each edge

  int exp_q [3][MAX_EXP];   // expected own beats by class: 0 response, 1 pilot, 2 beam
  int exp_n [3];
  int exp_ptr [3];

  string test;
  string dir;
  real   period_ns;
  int    ncyc;
  int    ndn;
  int    neup;
  int    nexp;
  int    lat_period;
  int    print_figure;
  int    scan_seed;
  int    busy_first;      // e_up valid in every cycle from busy_first to busy_end - 1
  int    busy_end;
  int    busy_dropped;    // own beats that the queue drops in that stretch
  int    errors;
  string first_error;

  // COUNTS
  int n_fwd_up;
  int n_fwd_dn;
  int n_own [3];
  int n_skipped;
  int beam_first;
  int beam_last;
  int n_lat_checks;
  int n_lat_sat;          // CORR_LAT_MAX reads expected at the limit
  int n_split;            // own pilot pairs with a forwarded beat between their beats
  int lat_margin_min;
  int lat_margin_max;
  logic prev_slot_fwd;

  // OWN COUNT OF CORR_LAT_MAX
  int lat_max;            // -1: no measurement since the last clear
  int covered;            // -1: none covered since the restart
  int newest_seq;         // -1: no pilot update seen since the restart
  int newest_slot;
  int restart_slot;       // the last restart sample
  int lat_snap [0:63];    // the count at each CORR_LAT_MAX read request, in order
  int lat_snap_wr;
  int lat_snap_rd;
  logic last_was_pilot0;
  logic [7:0] last_pilot_seq;

  // CLOCK
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.505;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // WATCHDOG
  initial begin
    #(1.0);
    wait (ncyc > 0);
    #(period_ns * real'(ncyc + 2000));
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // REPORTING
  function automatic void fail(string msg);
    errors++;
    if (errors == 1) begin
      first_error = msg;
    end
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %s", msg);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("checked: %0d pilot, %0d beam, %0d response beats; %0d forwarded up, %0d forwarded down; %0d optional skipped; %0d latency reads",
               n_own[1], n_own[2], n_own[0], n_fwd_up, n_fwd_dn, n_skipped, n_lat_checks);
      if (n_split > 0) $display("own pilot pairs split by forwarded beats: %0d", n_split);
      if (n_lat_sat > 0) $display("CORR_LAT_MAX reads at the limit %0d: %0d", LAT_LIMIT, n_lat_sat);
      if (busy_end > busy_first) $display("own beats dropped at the full queue, absent from w_up as expected: %0d", busy_dropped);
      if (lat_margin_max >= lat_margin_min) $display("CORR_LAT_MAX minus the bench count: %0d..%0d cycles", lat_margin_min, lat_margin_max);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  // LOADING
  task automatic load_vectors();
    int fd;
    int cls;
    logic [31:0] cyc;
    string name;
    foreach (params[i]) params[i] = '0;
    name = {dir, "params.hex"};
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail({"missing vector file ", name});
      finish_run();
    end
    $fclose(fd);
    $readmemh(name, params);
    ncyc = int'(params[0]);
    ndn = int'(params[1]);
    neup = int'(params[2]);
    nexp = int'(params[3]);
    lat_period = int'(params[5]);
    print_figure = int'(params[6]);
    scan_seed = int'(params[7]);
    busy_first = int'(params[8]);
    busy_end = int'(params[9]);
    busy_dropped = int'(params[10]);
    chan_id = params[4][1:0];
    if (ncyc <= 0 || ncyc > MAX_CYC || ndn > MAX_DN || neup > MAX_EUP || nexp > MAX_EXP) begin
      fail("vector sizes out of range");
      finish_run();
    end
    $readmemh({dir, "stim.hex"}, stim, 0, ncyc - 1);
    if (ndn > 0) $readmemh({dir, "dn.hex"}, dn_mem, 0, ndn - 1);
    if (neup > 0) $readmemh({dir, "eup.hex"}, eup_mem, 0, neup - 1);
    if (nexp > 0) $readmemh({dir, "exp.hex"}, exp_mem, 0, nexp - 1);
    for (int c = 0; c < MAX_CYC; c++) begin
      dn_at[c] = '0;
      eup_at[c] = '0;
    end
    for (int i = 0; i < ndn; i++) begin
      cyc = dn_mem[i][95:64];
      dn_at[cyc] = {1'b1, dn_mem[i][DN_W-1:0]};
    end
    for (int i = 0; i < neup; i++) begin
      cyc = eup_mem[i][95:64];
      eup_at[cyc] = {1'b1, eup_mem[i][UP_W-1:0]};
    end
    for (int i = 0; i < nexp; i++) begin
      cls = beat_class(exp_mem[i][UP_W-1:0]);
      exp_q[cls][exp_n[cls]] = i;
      exp_n[cls]++;
    end
  endtask

  function automatic int beat_class(logic [UP_W-1:0] beat);
    case (beat[UP_TYPE_LSB +: 2])
      UP_PILOT: return 1;
      UP_BEAM:  return 2;
      default:  return 0;
    endcase
  endfunction

  // DRIVING
  task automatic drive(int c);
    logic [20:0] s;
    s = stim[c];
    adc_data = s[13:0];
    ctl_run = s[14];
    ctl_sync = s[15];
    rst_n = s[16];
    test_mode = s[17];
    scan_en = s[18];
    scan_in = s[18] ? 12'($urandom) : 12'h000;
    w_dn_valid = dn_at[c][DN_W];
    w_dn_data = dn_at[c][DN_W-1:0];
    e_up_valid = eup_at[c][UP_W];
    e_up_data = eup_at[c][UP_W-1:0];
  endtask

  // LATENCY COUNT
  // The bench counts from the cycle a pilot beat 0 leaves to the cycle a
  // correction enters; the partition counts from its dump to its apply. A
  // correction counts when its seq lies between the oldest update not yet
  // covered and the newest.
  task automatic note_downstream(int c);
    logic [DN_W-1:0] beat;
    int seq;
    int oldest;
    int span;
    int lat;
    if (!dn_at[c][DN_W] || !stim[c][16]) return;
    beat = dn_at[c][DN_W-1:0];
    if (beat[DN_CHAN_LSB +: 2] != chan_id) return;
    if (beat[DN_TYPE_LSB +: 2] == DN_CORR && newest_seq >= 0 && newest_seq != covered) begin
      seq = int'(beat[DN_SEQ_LSB +: 8]);
      oldest = covered < 0 ? 0 : ((covered + 1) & 255);
      span = (newest_seq - oldest) & 255;
      if (((seq - oldest) & 255) <= span) begin
        lat = (c - newest_slot) + span * lat_period;
        if (lat > lat_max) lat_max = lat;
        covered = seq;
      end
    end
    if (beat[DN_TYPE_LSB +: 2] == DN_WRITE && beat[DN_STRB_LSB +: 4] != 4'h0
        && {beat[DN_ADDR_LSB +: DN_ADDR_W], 2'b00} == 13'(CH_CORR_LAT_MAX)) begin
      lat_max = -1;
    end
    // A read returns the register two edges after its beat, so a restart
    // in those two edges has cleared it already.
    if (beat[DN_TYPE_LSB +: 2] == DN_READ && {beat[DN_ADDR_LSB +: DN_ADDR_W], 2'b00} == 13'(CH_CORR_LAT_MAX)) begin
      lat_snap[lat_snap_wr % 64] = (restart_at(c + 1) || restart_at(c + 2)) ? -1 : lat_max;
      lat_snap_wr++;
    end
  endtask

  function automatic bit restart_at(int c);
    return c < ncyc && stim[c][20];
  endfunction

  function automatic int lat_clamp(int lat);
    return lat > LAT_LIMIT ? LAT_LIMIT : lat;
  endfunction

  // OWN BEATS
  task automatic own_beat(int c, logic [UP_W-1:0] beat);
    int cls;
    int idx;
    logic [191:0] e;
    logic [UP_W-1:0] want;
    logic [UP_W-1:0] mask;
    logic [UP_W-1:0] hdr;
    int value;
    int count;
    cls = beat_class(beat);
    if (beat[UP_CHAN_LSB +: 2] != chan_id) begin
      fail($sformatf("cycle %0d: own beat %016h carries channel %0d, chan_id is %0d", c, beat, beat[UP_CHAN_LSB +: 2], chan_id));
    end
    if (last_was_pilot0 && !(beat[UP_TYPE_LSB +: 2] == UP_PILOT && beat[UP_BEAT_BIT] && beat[55:48] == last_pilot_seq)) begin
      fail($sformatf("cycle %0d: pilot beat 0 of update %0d not followed by its beat 1 in the own beats (got %016h)", c, last_pilot_seq, beat));
    end
    last_was_pilot0 = beat[UP_TYPE_LSB +: 2] == UP_PILOT && !beat[UP_BEAT_BIT];
    last_pilot_seq = beat[55:48];
    forever begin
      if (exp_ptr[cls] >= exp_n[cls]) begin
        fail($sformatf("cycle %0d: unexpected own beat %016h (class %0d)", c, beat, cls));
        return;
      end
      idx = exp_q[cls][exp_ptr[cls]];
      e = exp_mem[idx];
      want = e[UP_W-1:0];
      mask = e[64 +: UP_W];
      if (e[130:129] == 2'd1) begin
        hdr = {5'h1f, 56'h1_0000_0000};
        if (((beat ^ want) & hdr) == '0) begin
          value = int'(beat[31:0]);
          count = lat_snap_rd < lat_snap_wr ? lat_snap[lat_snap_rd % 64] : -2;
          lat_snap_rd++;
          n_lat_checks++;
          if (count == -2) begin
            fail($sformatf("cycle %0d: CORR_LAT_MAX reply without a read request", c));
          end else if (count < 0) begin
            if (value != 0) fail($sformatf("cycle %0d: CORR_LAT_MAX %0d, no correction measured since the clear: expected 0", c, value));
          end else if (value < lat_clamp(count + 1) || value > lat_clamp(count + LAT_SLACK)) begin
            fail($sformatf("cycle %0d: CORR_LAT_MAX %0d, bench count %0d: expected %0d..%0d", c, value, count,
                           lat_clamp(count + 1), lat_clamp(count + LAT_SLACK)));
          end
          if (count + 1 > LAT_LIMIT) n_lat_sat++;
          if (count >= 0 && count + LAT_SLACK <= LAT_LIMIT) begin
            if (value - count < lat_margin_min) lat_margin_min = value - count;
            if (value - count > lat_margin_max) lat_margin_max = value - count;
          end
          break;
        end
      end else if (((beat ^ want) & mask) == '0) begin
        break;
      end
      if (e[128]) begin
        exp_ptr[cls]++;
        n_skipped++;
        continue;
      end
      fail($sformatf("cycle %0d: own beat %016h, expected %016h under mask %016h (class %0d, entry %0d)", c, beat, want, mask, cls, idx));
      exp_ptr[cls]++;
      return;
    end
    exp_ptr[cls]++;
    n_own[cls]++;
    if (cls == 1 && beat[UP_BEAT_BIT] && prev_slot_fwd) begin
      n_split++;
    end
    // Pilot beats of the run before a restart can still leave after it.
    if (cls == 1 && !beat[UP_BEAT_BIT] && c >= restart_slot + FIRST_PILOT) begin
      newest_seq = int'(beat[55:48]);
      newest_slot = c;
    end
    if (cls == 2) begin
      if (beam_first < 0) beam_first = c;
      beam_last = c;
    end
  endtask

  task automatic check_deadlines(int c);
    int idx;
    for (int cls = 0; cls < 3; cls++) begin
      while (exp_ptr[cls] < exp_n[cls]) begin
        idx = exp_q[cls][exp_ptr[cls]];
        if (int'(exp_mem[idx][191:160]) >= c) break;
        if (exp_mem[idx][128]) begin
          exp_ptr[cls]++;
          n_skipped++;
          continue;
        end
        fail($sformatf("cycle %0d: own beat %016h (class %0d, entry %0d) not seen by its deadline %0d",
                       c, exp_mem[idx][UP_W-1:0], cls, idx, exp_mem[idx][191:160]));
        exp_ptr[cls]++;
      end
    end
  endtask

  // OUTPUTS AFTER EDGE c
  task automatic check_outputs(int c);
    logic [20:0] s;
    s = stim[c];
    if (s[20]) begin
      covered = -1;
      newest_seq = -1;
      lat_max = -1;
      restart_slot = c;
    end
    note_downstream(c);
    if (!s[19]) begin
      last_was_pilot0 = 1'b0;
      prev_slot_fwd = 1'b0;
      return;
    end
    if (!s[16]) begin
      if (e_dn_valid !== 1'b0 || w_up_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: valid output in reset (e_dn_valid %b, w_up_valid %b)", c, e_dn_valid, w_up_valid));
      end
      last_was_pilot0 = 1'b0;
      return;
    end
    if (e_dn_valid !== dn_at[c][DN_W] || (dn_at[c][DN_W] && e_dn_data !== dn_at[c][DN_W-1:0])) begin
      fail($sformatf("cycle %0d: e_dn %b %013h, expected w_dn of the cycle before, %b %013h",
                     c, e_dn_valid, e_dn_data, dn_at[c][DN_W], dn_at[c][DN_W-1:0]));
    end else if (dn_at[c][DN_W]) begin
      n_fwd_dn++;
    end
    if (eup_at[c][UP_W]) begin
      prev_slot_fwd = 1'b1;
      if (w_up_valid !== 1'b1 || w_up_data !== eup_at[c][UP_W-1:0]) begin
        fail($sformatf("cycle %0d: w_up %b %016h, expected forwarded e_up beat %016h", c, w_up_valid, w_up_data, eup_at[c][UP_W-1:0]));
      end else begin
        n_fwd_up++;
      end
    end else if (w_up_valid === 1'b1) begin
      own_beat(c, w_up_data);
      prev_slot_fwd = 1'b0;
    end else if (w_up_valid !== 1'b0) begin
      fail($sformatf("cycle %0d: w_up_valid unknown", c));
    end
    check_deadlines(c);
  endtask

  // MAIN
  initial begin
    errors = 0;
    first_error = "";
    ncyc = 0;
    n_fwd_up = 0;
    n_fwd_dn = 0;
    n_skipped = 0;
    n_lat_checks = 0;
    n_lat_sat = 0;
    n_split = 0;
    lat_margin_min = 1 << 30;
    lat_margin_max = -(1 << 30);
    prev_slot_fwd = 1'b0;
    beam_first = -1;
    beam_last = -1;
    lat_max = -1;
    covered = -1;
    newest_seq = -1;
    newest_slot = 0;
    restart_slot = 0;
    last_was_pilot0 = 1'b0;
    last_pilot_seq = '0;
    lat_snap_wr = 0;
    lat_snap_rd = 0;
    foreach (lat_snap[i]) lat_snap[i] = 0;
    chan_id = 2'd0;
    for (int i = 0; i < 3; i++) begin
      exp_ptr[i] = 0;
      exp_n[i] = 0;
      n_own[i] = 0;
    end
    rst_n = 1'b0;
    adc_data = '0;
    ctl_run = 1'b0;
    ctl_sync = 1'b0;
    w_dn_valid = 1'b0;
    w_dn_data = '0;
    e_up_valid = 1'b0;
    e_up_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test given");
      finish_run();
    end
    dir = {"tests/cases/ptc_chan/", test, "/"};
    load_vectors();
    if (busy_end > busy_first) begin
      $display("NOTE e_up valid in every cycle from %0d to %0d (%0d cycles): outside the specification's limits (L >= 16), the queue overflows",
               busy_first, busy_end - 1, busy_end - busy_first);
    end
    void'($urandom(scan_seed));
    drive(0);
    for (int c = 0; c < ncyc; c++) begin
      @(posedge clk);
      @(negedge clk);
      check_outputs(c);
      if (errors >= MAX_ERRORS) finish_run();
      if (c + 1 < ncyc) drive(c + 1);
    end
    if (print_figure != 0) begin
      if (n_own[2] < 2 || beam_last <= beam_first) begin
        fail("too few beam beats for the throughput figure");
      end else begin
        $display("FIGURE samples_per_cycle %0.4f",
                 real'(n_own[2] - 1) * 8.0 * real'(lat_period) / real'(beam_last - beam_first));
      end
    end
    if (n_own[0] + n_own[1] + n_own[2] == 0) fail("no own beat checked");
    finish_run();
  end

endmodule
