`timescale 1ns/1ps

module cmul_tb;

  localparam real PERIOD_NS    = 8.505;
  localparam int  RESET_CYCLES = 8;
  localparam int  FIRST_FRAME  = 80;    // cycle of the first y_valid
  localparam int  LATENCY      = 6;

  // Outputs can come 124 cycles apart, not 128, because an output completes
  // 72 to 76 cycles after its 8th beam dump and the dumps are 8L >= 128 apart.
  localparam int  GAP_MIN      = 124;
  localparam int  GAP_MAX      = 160;

  localparam int  WINDOW_FIRST = -2;
  localparam int  WINDOW_LAST  = 7;
  localparam int  OFFSETS      = WINDOW_LAST - WINDOW_FIRST + 1;
  localparam int  PREPARE      = -60;   // C and bypass set up for the next frame
  localparam int  KINDS        = 3;     // correction, bypass, both
  localparam int  SWEEP        = KINDS; // a new C in every cycle of the window
  localparam int  ROUNDS       = 8;
  localparam int  SINGLES      = OFFSETS * KINDS * ROUNDS;
  localparam int  FRAMES       = SINGLES + SINGLES / 4;
  localparam int  CYCLES       = FIRST_FRAME + FRAMES * GAP_MAX + 40;
  localparam int  SHOWN_ERRORS = 20;

  localparam logic [17:0] C_ONE = 18'h10000;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        y_valid = 1'b0;
  logic [23:0] y_i = '0;
  logic [23:0] y_q = '0;
  logic [17:0] corr_i = C_ONE;
  logic [17:0] corr_q = '0;
  logic        bypass = 1'b0;
  logic        z_valid;
  logic [23:0] z_i;
  logic [23:0] z_q;

  ptc_cmul dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .y_valid (y_valid),
    .y_i     (y_i),
    .y_q     (y_q),
    .corr_i  (corr_i),
    .corr_q  (corr_q),
    .bypass  (bypass),
    .z_valid (z_valid),
    .z_i     (z_i),
    .z_q     (z_q)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // STIMULUS TABLES
  // Index n holds the inputs of cycle n, driven at rising edge n.
  logic        stim_valid  [0:CYCLES-1];
  logic [23:0] stim_yi     [0:CYCLES-1];
  logic [23:0] stim_yq     [0:CYCLES-1];
  logic [17:0] stim_ci     [0:CYCLES-1];
  logic [17:0] stim_cq     [0:CYCLES-1];
  logic        stim_bypass [0:CYCLES-1];

  int frame_cycle  [0:FRAMES-1];    // cycle of y_valid
  int frame_kind   [0:FRAMES-1];
  int frame_offset [0:FRAMES-1];

  integer seed;
  integer first_seed;

  function automatic int pick(input int count);
    return int'($unsigned($random(seed)) % count);
  endfunction

  function automatic logic [17:0] new_corr();
    case (pick(12))
      0:       return 18'h1FFFF;
      1:       return 18'h20000;
      2:       return 18'h00000;
      3:       return C_ONE;
      4:       return 18'h30000;
      5:       return 18'h08000;
      6:       return 18'(pick(7) - 3);
      default: return 18'($random(seed));
    endcase
  endfunction

  function automatic logic [23:0] new_y();
    case (pick(10))
      0:       return 24'h7FFFFF;
      1:       return 24'h800000;
      2:       return 24'h800001;
      3:       return 24'(pick(7) - 3);
      4,
      5,
      6:       return 24'($random(seed));
      default: return 24'(22'($random(seed)));
    endcase
  endfunction

  // REFERENCE
  function automatic logic [23:0] sat24(input longint value);
    if (value > 64'sd8388607) return 24'h7FFFFF;
    if (value < -64'sd8388608) return 24'h800000;
    return value[23:0];
  endfunction

  // (y_first * c_first -/+ y_second * c_second + 2^15) >>> 16, saturated
  function automatic logic [23:0] product_sum(input logic [23:0] y_first, input logic [17:0] c_first,
                                              input logic [23:0] y_second, input logic [17:0] c_second,
                                              input bit subtract);
    longint a;
    longint b;
    longint p;
    longint q;
    longint sum;
    a = $signed(y_first);
    b = $signed(c_first);
    p = $signed(y_second);
    q = $signed(c_second);
    sum = subtract ? a * b - p * q : a * b + p * q;
    return sat24((sum + 64'sd32768) >>> 16);
  endfunction

  function automatic logic [17:0] eff_ci(input int n);
    return stim_bypass[n] ? C_ONE : stim_ci[n];
  endfunction

  function automatic logic [17:0] eff_cq(input int n);
    return stim_bypass[n] ? 18'h00000 : stim_cq[n];
  endfunction

  function automatic logic [47:0] reference(input int y_cycle, input int c_cycle);
    logic [23:0] yi;
    logic [23:0] yq;
    yi = stim_yi[y_cycle];
    yq = stim_yq[y_cycle];
    return {product_sum(yi, eff_cq(c_cycle), yq, eff_ci(c_cycle), 1'b0),
            product_sum(yi, eff_ci(c_cycle), yq, eff_cq(c_cycle), 1'b1)};
  endfunction

  // DIAGNOSIS
  // Finds the window offsets whose C explains each half of a wrong z, so that
  // a z formed from two corrections is named as such.
  function automatic string offset_name(input int offset);
    if (offset > 0) begin
      return $sformatf("+%0d", offset);
    end
    return $sformatf("%0d", offset);
  endfunction

  function automatic int scan_offset(input int index);
    return (index < WINDOW_LAST + 1) ? index : WINDOW_LAST - index;
  endfunction

  function automatic string explain(input int y_cycle, input logic [23:0] zi, input logic [23:0] zq);
    logic [23:0] yi;
    logic [23:0] yq;
    int          i_of_i;
    int          q_of_i;
    int          q_of_q;
    int          i_of_q;
    bit          found_i;
    bit          found_q;
    string       text;
    yi = stim_yi[y_cycle];
    yq = stim_yq[y_cycle];
    found_i = 1'b0;
    found_q = 1'b0;
    i_of_i = 0;
    q_of_i = 0;
    q_of_q = 0;
    i_of_q = 0;
    for (int a = 0; a < OFFSETS; a++) begin
      for (int b = 0; b < OFFSETS; b++) begin
        if (!found_i && product_sum(yi, eff_ci(y_cycle + scan_offset(a)), yq, eff_cq(y_cycle + scan_offset(b)), 1'b1) == zi) begin
          found_i = 1'b1;
          i_of_i = scan_offset(a);
          q_of_i = scan_offset(b);
        end
        if (!found_q && product_sum(yi, eff_cq(y_cycle + scan_offset(a)), yq, eff_ci(y_cycle + scan_offset(b)), 1'b0) == zq) begin
          found_q = 1'b1;
          q_of_q = scan_offset(a);
          i_of_q = scan_offset(b);
        end
      end
    end
    if (found_i) begin
      text = $sformatf("zI from CI at %s and CQ at %s", offset_name(i_of_i), offset_name(q_of_i));
    end else begin
      text = "zI from no C of the window";
    end
    if (found_q) begin
      text = {text, $sformatf(", zQ from CQ at %s and CI at %s", offset_name(q_of_q), offset_name(i_of_q))};
    end else begin
      text = {text, ", zQ from no C of the window"};
    end
    if (found_i && found_q) begin
      if (i_of_i != q_of_i || i_of_i != q_of_q || i_of_i != i_of_q) begin
        text = {text, ": mixes two corrections"};
      end else begin
        text = {text, $sformatf(": took the C of offset %s", offset_name(i_of_i))};
      end
    end
    return text;
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      0:       return "correction";
      1:       return "bypass";
      2:       return "correction and bypass";
      default: return "new C in every cycle";
    endcase
  endfunction

  // STIMULUS
  initial begin : stimulus
    int          single;
    int          next_y;
    int          f;
    int          rel;
    logic [17:0] ci;
    logic [17:0] cq;
    logic        bp;
    logic [17:0] old_ci;
    logic [17:0] old_cq;
    logic [23:0] yi;
    logic [23:0] yq;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    first_seed = seed;

    // frame times and plans
    single = 0;
    next_y = FIRST_FRAME;
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_cycle[frame] = next_y;
      if (frame % 5 == 4) begin
        frame_kind[frame]   = SWEEP;
        frame_offset[frame] = 0;
      end else begin
        frame_offset[frame] = WINDOW_FIRST + single % OFFSETS;
        frame_kind[frame]   = (single / OFFSETS) % KINDS;
        single++;
      end
      next_y += pick(2) ? GAP_MIN : GAP_MIN + pick(GAP_MAX - GAP_MIN + 1);
    end

    // inputs cycle by cycle
    ci = C_ONE;
    cq = '0;
    bp = 1'b0;
    yi = '0;
    yq = '0;
    f = 0;
    for (int n = 0; n < CYCLES; n++) begin
      stim_valid[n] = 1'b0;
      if (f < FRAMES) begin
        rel = n - frame_cycle[f];

        if (rel == PREPARE) begin
          ci = new_corr();
          cq = new_corr();
          case (frame_kind[f])
            0: bp = 1'b0;
            1: begin
              while (ci == C_ONE && cq == 18'h00000) begin
                ci = new_corr();
              end
              bp = pick(2);
            end
            default: bp = pick(2);
          endcase
        end

        if (frame_kind[f] == SWEEP && rel >= WINDOW_FIRST && rel <= WINDOW_LAST) begin
          ci = new_corr();
          cq = new_corr();
          bp = (pick(4) == 0);
        end else if (frame_kind[f] != SWEEP && rel == frame_offset[f]) begin
          if (frame_kind[f] != 1) begin
            old_ci = ci;
            old_cq = cq;
            while (ci == old_ci && cq == old_cq) begin
              ci = new_corr();
              cq = new_corr();
            end
          end
          if (frame_kind[f] != 0) begin
            bp = ~bp;
          end
        end

        if (rel == 0) begin
          stim_valid[n] = 1'b1;
          yi = new_y();
          yq = new_y();
        end

        if (rel == WINDOW_LAST) begin
          f++;
        end
      end
      stim_yi[n]     = yi;
      stim_yq[n]     = yq;
      stim_ci[n]     = ci;
      stim_cq[n]     = cq;
      stim_bypass[n] = bp;
    end
  end

  // DRIVE AND CHECK
  // At rising edge n the outputs of cycle n - 1 are checked, then the inputs
  // of cycle n are driven.
  int    cycle = -1;
  int    out_frame = 0;
  int    errors = 0;
  int    outputs = 0;
  int    saturated = 0;
  int    holding = 0;
  int    hold_end = 0;
  logic [23:0] held_i;
  logic [23:0] held_q;
  int    frames_at [0:KINDS][0:OFFSETS-1];
  int    visible_at [0:KINDS][0:OFFSETS-1];

  task automatic fail(input string text);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("FAIL cmul: %s", text);
    end
  endtask

  task automatic check_output();
    int          y_cycle;
    int          kind;
    int          slot;
    logic [47:0] expected;
    logic [47:0] other;
    bit          visible;
    string       change;

    y_cycle  = frame_cycle[out_frame];
    kind     = frame_kind[out_frame];
    expected = reference(y_cycle, y_cycle);
    outputs++;

    if ({z_q, z_i} !== expected) begin
      if (kind == SWEEP) begin
        change = $sformatf("%s from %0d to %s", kind_name(kind), WINDOW_FIRST, offset_name(WINDOW_LAST));
      end else begin
        change = $sformatf("%s at %s", kind_name(kind), offset_name(frame_offset[out_frame]));
      end
      fail($sformatf("frame %0d (y_valid in cycle %0d, %s): z = (%h, %h), expected (%h, %h) from C = (%h, %h) bypass %b; %s",
                     out_frame, y_cycle, change,
                     z_i, z_q, expected[23:0], expected[47:24],
                     stim_ci[y_cycle], stim_cq[y_cycle], stim_bypass[y_cycle],
                     explain(y_cycle, z_i, z_q)));
    end

    if (z_i == 24'h7FFFFF || z_i == 24'h800000 || z_q == 24'h7FFFFF || z_q == 24'h800000) begin
      saturated++;
    end

    // whether the change could show in this output
    visible = 1'b0;
    if (kind == SWEEP) begin
      slot = 0;
      for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
        other = reference(y_cycle, y_cycle + offset);
        if (other != expected) begin
          visible = 1'b1;
        end
      end
    end else begin
      slot = frame_offset[out_frame] - WINDOW_FIRST;
      other = reference(y_cycle, y_cycle + frame_offset[out_frame] - 1);
      visible = (other != reference(y_cycle, y_cycle + frame_offset[out_frame]));
    end
    frames_at[kind][slot]++;
    if (visible) begin
      visible_at[kind][slot]++;
    end

    held_i   = z_i;
    held_q   = z_q;
    holding  = 1;
    hold_end = (out_frame + 1 < FRAMES) ? frame_cycle[out_frame + 1] : CYCLES;
    out_frame++;
  endtask

  task automatic check_cycle(input int c);
    bit expect_valid;

    expect_valid = (out_frame < FRAMES) && (c == frame_cycle[out_frame] + LATENCY);

    if (holding && c <= hold_end && (z_i !== held_i || z_q !== held_q)) begin
      fail($sformatf("cycle %0d: z changed to (%h, %h) before the next y_valid, held (%h, %h)",
                     c, z_i, z_q, held_i, held_q));
    end

    if (z_valid !== expect_valid) begin
      if (expect_valid) begin
        fail($sformatf("frame %0d: no z_valid in cycle %0d, 6 cycles after its y_valid", out_frame, c));
      end else begin
        fail($sformatf("cycle %0d: z_valid = %b with no y_valid 6 cycles before", c, z_valid));
      end
    end

    if (expect_valid) begin
      check_output();
    end
  endtask

  task automatic report();
    int frames;
    int visible;
    $display("cmul: %0d outputs, y_valid %0d to %0d cycles apart, seed %0d", outputs, GAP_MIN, GAP_MAX, first_seed);
    for (int slot = 0; slot < OFFSETS; slot++) begin
      frames  = 0;
      visible = 0;
      for (int kind = 0; kind < KINDS; kind++) begin
        frames  += frames_at[kind][slot];
        visible += visible_at[kind][slot];
      end
      $display("cmul: change at %2s: %0d outputs (%0d correction, %0d bypass, %0d both), %0d where the old and new C give different z",
               offset_name(slot + WINDOW_FIRST), frames,
               frames_at[0][slot], frames_at[1][slot], frames_at[2][slot], visible);
    end
    $display("cmul: new C every cycle from %0d to %s: %0d outputs, %0d where the C of another cycle gives a different z",
             WINDOW_FIRST, offset_name(WINDOW_LAST), frames_at[SWEEP][0], visible_at[SWEEP][0]);
    $display("cmul: %0d outputs with zI or zQ saturated", saturated);
  endtask

  initial begin
    for (int kind = 0; kind <= KINDS; kind++) begin
      for (int slot = 0; slot < OFFSETS; slot++) begin
        frames_at[kind][slot]  = 0;
        visible_at[kind][slot] = 0;
      end
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;

    // reset has acted from cycle 0 on
    if (cycle >= 1) begin
      check_cycle(cycle - 1);
    end

    if (cycle < CYCLES) begin
      rst_n   <= (cycle >= RESET_CYCLES);
      scan_en <= 1'b0;
      y_valid <= stim_valid[cycle];
      y_i     <= stim_yi[cycle];
      y_q     <= stim_yq[cycle];
      corr_i  <= stim_ci[cycle];
      corr_q  <= stim_cq[cycle];
      bypass  <= stim_bypass[cycle];
    end else begin
      if (out_frame != FRAMES) begin
        fail($sformatf("%0d of %0d outputs seen", out_frame, FRAMES));
      end
      report();
      if (errors == 0) begin
        $display("PASS cmul: %0d outputs checked, corrections changed at offsets %0d to %s of y_valid",
                 outputs, WINDOW_FIRST, offset_name(WINDOW_LAST));
      end else begin
        $display("FAIL cmul: %0d errors in %0d outputs", errors, outputs);
      end
      $finish;
    end
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * (CYCLES + 100));
    $display("FAIL cmul: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
