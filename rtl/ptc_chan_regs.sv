// Configuration decode, channel registers, replies, status counters and correction latency measurement.
module ptc_chan_regs
  import ptc_pkg::*;
#(
  parameter int LO_W = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          chan_id,
  // downstream beat, registered in the link stage
  // verilator lint_off UNUSEDSIGNAL
  // The channel field is decoded in the link stage.
  input  logic [DN_W-1:0]     beat,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                cfg_beat,
  input  logic                corr_beat,
  input  logic                ctl_run_q,
  // channel state for reads
  input  logic                run_active,
  input  logic [8:0]          l_act,
  input  logic [7:0]          frame_last,
  input  logic [7:0]          pilot_seq,
  input  logic [3:0][23:0]    pilot_avg,
  input  logic [2:0]          drop_count,
  // pilot dumps for the latency measurement
  input  logic                dump_pulse,
  input  logic                restart,
  input  logic [7:0]          update_count,
  // LO table access
  output logic                tbl_en,
  output logic                tbl_we,
  output logic                tbl_sin,
  output logic [7:0]          tbl_entry,
  output logic [3*LO_W-1:0]   tbl_wdata,
  output logic [3*LO_W-1:0]   tbl_wmask,
  input  logic [3*LO_W-1:0]   cos_rdata,
  input  logic [3*LO_W-1:0]   sin_rdata,
  // FIR coefficients
  output logic                coef_we,
  output logic [5:0]          coef_widx,
  output logic [2:0]          coef_wstrb,
  output logic [17:0]         coef_wdata,
  output logic [5:0]          coef_ridx,
  input  logic [17:0]         coef_rdata,
  // settings
  output logic [8:0]          period,
  output logic [3:0]          shift_k,
  output logic                bypass,
  output logic [17:0]         corr_i,
  output logic [17:0]         corr_q,
  // reply to the upstream queue
  output logic                reply_valid,
  output logic                reply_read,
  output logic                reply_refused,
  output logic [31:0]         reply_data
);

  // REQUEST STAGE
  // A table access is judged by ctl_run as sampled at the edge that brought
  // the beat into the partition. run_active is checked as well: it can be 1
  // only after a restart that ctl_run rising meets in the same cycle.
  logic        req_valid;
  logic        req_read;
  logic [10:0] req_word;
  logic [3:0]  req_strb;
  logic [31:0] req_data;
  logic        req_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= cfg_beat;
    end
  end

  always_ff @(posedge clk) begin
    req_read    <= (beat[DN_TYPE_LSB +: 2] == DN_READ);
    req_word    <= beat[DN_ADDR_LSB +: DN_ADDR_W];
    req_strb    <= beat[DN_STRB_LSB +: 4];
    req_data    <= beat[31:0];
    req_running <= ctl_run_q;
  end

  // DECODE
  function automatic logic at(input logic [10:0] word, input logic [12:0] offset);
    return {word, 2'b00} == offset;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strb[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return result;
  endfunction

  logic        is_cos;
  logic        is_sin;
  logic        is_table;
  logic        is_fir;
  logic        is_period;
  logic        is_shift;
  logic        is_control;
  logic        is_lat_max;
  logic        is_read_only;
  logic        is_known;
  logic [31:0] period_merged;
  logic [31:0] shift_merged;
  logic        period_bad;
  logic        shift_bad;
  logic        refused;
  logic        write_ok;

  assign is_cos     = (req_word[10:9] == CH_LO_COS[12:11]);
  assign is_sin     = (req_word[10:9] == CH_LO_SIN[12:11]);
  assign is_table   = is_cos | is_sin;
  assign is_fir     = (req_word[10:6] == CH_FIR_COEF[12:8]);
  assign is_period  = at(req_word, CH_PERIOD);
  assign is_shift   = at(req_word, CH_SHIFT_K);
  assign is_control = at(req_word, CH_CONTROL);
  assign is_lat_max = at(req_word, CH_CORR_LAT_MAX);

  assign is_read_only = at(req_word, CH_PERIOD_ACTIVE) | at(req_word, CH_STATUS) | at(req_word, CH_QUEUE_OVF)
                      | at(req_word, CH_CORR_I) | at(req_word, CH_CORR_Q) | at(req_word, CH_CORR_SEQ)
                      | at(req_word, CH_P1_I) | at(req_word, CH_P1_Q) | at(req_word, CH_P2_I)
                      | at(req_word, CH_P2_Q) | at(req_word, CH_CHAN_ID);

  assign is_known = is_table | is_fir | is_period | is_shift | is_control | is_lat_max | is_read_only;

  // A range refusal judges the register value that the write would leave.
  assign period_merged = merge({23'd0, period}, req_data, req_strb);
  assign shift_merged  = merge({28'd0, shift_k}, req_data, req_strb);
  assign period_bad    = (period_merged < 32'd16) | (period_merged > 32'd256);
  assign shift_bad     = (shift_merged > 32'd15);

  assign refused = ~is_known
                 | (is_table & (req_running | run_active))
                 | (~req_read & is_read_only)
                 | (~req_read & is_period & period_bad)
                 | (~req_read & is_shift & shift_bad);

  assign write_ok = req_valid & ~req_read & ~refused;

  // SETTINGS
  logic settings_clk;
  logic lat_max_clear;

  ptc_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    ((write_ok & (is_period | is_shift | is_control)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      period  <= 9'd256;
      shift_k <= 4'd0;
      bypass  <= 1'b0;
    end else begin
      if (is_period) begin
        period <= period_merged[8:0];
      end
      if (is_shift) begin
        shift_k <= shift_merged[3:0];
      end
      if (is_control & req_strb[0]) begin
        bypass <= req_data[0];
      end
    end
  end

  assign lat_max_clear = write_ok & is_lat_max & (req_strb != 4'd0);

  // TABLE AND COEFFICIENT ACCESS
  logic [31:0] strb_mask;

  for (genvar b = 0; b < 4; b++) begin : g_strb_mask
    assign strb_mask[8*b +: 8] = {8{req_strb[b]}};
  end

  assign tbl_en    = req_valid & is_table & ~req_running & ~run_active;
  assign tbl_we    = ~req_read;
  assign tbl_sin   = is_sin;
  assign tbl_entry = req_word[8:1];
  assign tbl_wdata = (3*LO_W)'(req_word[0] ? {req_data, 32'd0} : {32'd0, req_data});
  assign tbl_wmask = (3*LO_W)'(req_word[0] ? {strb_mask, 32'd0} : {32'd0, strb_mask});

  assign coef_we    = write_ok & is_fir;
  assign coef_widx  = req_word[5:0];
  assign coef_wstrb = req_strb[2:0];
  assign coef_wdata = req_data[17:0];

  // REPLY PIPELINE
  // Every reply leaves three cycles after the request stage, the time that a
  // table read takes, so replies never meet.
  logic        read_valid_2;
  logic        valid_2;
  logic        read_2;
  logic        refused_2;
  logic        table_2;
  logic        sin_2;
  logic        upper_2;
  logic [10:0] word_2;
  logic        table_3;
  logic        sin_3;
  logic        upper_3;
  logic [31:0] read_value;
  logic [31:0] register_data;
  logic        read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2     <= 1'b0;
      reply_valid <= 1'b0;
    end else begin
      valid_2     <= req_valid;
      reply_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_2        <= req_read;
    refused_2     <= refused;
    table_2       <= is_table;
    sin_2         <= is_sin;
    upper_2       <= req_word[0];
    word_2        <= req_word;
    reply_read    <= read_2;
    reply_refused <= refused_2;
    table_3       <= table_2;
    sin_3         <= sin_2;
    upper_3       <= upper_2;
  end

  // REGISTER READS
  logic [15:0] queue_overflow;
  logic [15:0] lat_max;
  logic [7:0]  corr_seq;

  assign coef_ridx    = word_2[5:0];
  assign read_valid_2 = valid_2 & read_2 & ~refused_2 & ~table_2;

  always_comb begin
    read_value = 32'd0;
    if (word_2[10:6] == CH_FIR_COEF[12:8]) begin
      read_value = {{14{coef_rdata[17]}}, coef_rdata};
    end
    if (at(word_2, CH_PERIOD)) begin
      read_value = {23'd0, period};
    end
    if (at(word_2, CH_PERIOD_ACTIVE)) begin
      read_value = {23'd0, l_act};
    end
    if (at(word_2, CH_SHIFT_K)) begin
      read_value = {28'd0, shift_k};
    end
    if (at(word_2, CH_CONTROL)) begin
      read_value = {31'd0, bypass};
    end
    if (at(word_2, CH_STATUS)) begin
      read_value = {8'd0, pilot_seq, frame_last, 7'd0, run_active};
    end
    if (at(word_2, CH_QUEUE_OVF)) begin
      read_value = {16'd0, queue_overflow};
    end
    if (at(word_2, CH_CORR_LAT_MAX)) begin
      read_value = {16'd0, lat_max};
    end
    if (at(word_2, CH_CORR_I)) begin
      read_value = {{14{corr_i[17]}}, corr_i};
    end
    if (at(word_2, CH_CORR_Q)) begin
      read_value = {{14{corr_q[17]}}, corr_q};
    end
    if (at(word_2, CH_CORR_SEQ)) begin
      read_value = {24'd0, corr_seq};
    end
    if (at(word_2, CH_P1_I)) begin
      read_value = {{8{pilot_avg[0][23]}}, pilot_avg[0]};
    end
    if (at(word_2, CH_P1_Q)) begin
      read_value = {{8{pilot_avg[1][23]}}, pilot_avg[1]};
    end
    if (at(word_2, CH_P2_I)) begin
      read_value = {{8{pilot_avg[2][23]}}, pilot_avg[2]};
    end
    if (at(word_2, CH_P2_Q)) begin
      read_value = {{8{pilot_avg[3][23]}}, pilot_avg[3]};
    end
    if (at(word_2, CH_CHAN_ID)) begin
      read_value = {30'd0, chan_id};
    end
  end

  ptc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid_2 | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Reset to 0, so that the reply of a refused or table access never carries an unknown.
  always_ff @(posedge read_clk) begin
    register_data <= rst_n ? read_value : 32'd0;
  end

  // REPLY
  logic [3*LO_W-1:0] table_word;
  logic [63:0]       table_word_wide;

  assign table_word      = sin_3 ? sin_rdata : cos_rdata;
  assign table_word_wide = 64'(table_word);

  always_comb begin
    if (reply_refused) begin
      reply_data = 32'd0;
    end else if (table_3) begin
      reply_data = upper_3 ? table_word_wide[63:32] : table_word_wide[31:0];
    end else begin
      reply_data = register_data;
    end
  end

  // QUEUE OVERFLOW COUNT
  logic [16:0] overflow_sum;

  assign overflow_sum = {1'b0, queue_overflow} + {14'd0, drop_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_overflow <= 16'd0;
    end else if (drop_count != 3'd0) begin
      queue_overflow <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
    end
  end

  // CORRECTION
  logic corr_clk;

  ptc_clock_gate u_corr_gate (
    .clk       (clk),
    .enable    (corr_beat | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    if (!rst_n) begin
      corr_i   <= 18'h10000;
      corr_q   <= 18'd0;
      corr_seq <= 8'd0;
    end else begin
      corr_i   <= beat[17:0];
      corr_q   <= beat[DN_CQ_LSB +: 18];
      corr_seq <= beat[DN_SEQ_LSB +: 8];
    end
  end

  // LATENCY MEASUREMENT
  // since_dump counts from 1 in the cycle after a dump. A dump loaded at the
  // edge before the apply edge counts as the newest; one loaded at the apply
  // edge is seen only by later corrections. A correction counts only when its
  // seq is an update made since the restart and not yet covered, that is
  // (seq - oldest) <= (newest - oldest) modulo 256 with such an update made;
  // one computed from pilots of before the restart then leaves covered and
  // CORR_LAT_MAX alone. The restart edge clears the state and drops the
  // measurements of corrections applied at it or before it.
  logic [15:0] since_dump;
  logic [7:0]  newest;
  logic        have_newest;
  logic [7:0]  covered;
  logic        have_covered;
  logic [7:0]  beat_seq;
  logic [7:0]  seq_step;
  logic [7:0]  seq_span;
  logic        uncovered;
  logic        seq_new;
  logic [7:0]  oldest;
  logic [15:0] since_apply;
  logic [7:0]  newest_now;
  logic        have_newest_now;
  logic        measure_1;
  logic [15:0] since_1;
  logic [7:0]  span_1;
  logic [16:0] span_cycles;
  logic [17:0] lat_sum;
  logic        measure_2;
  logic [15:0] lat_2;

  assign beat_seq    = beat[DN_SEQ_LSB +: 8];
  assign oldest      = have_covered ? covered + 8'd1 : 8'd0;
  assign newest_now  = dump_pulse ? update_count : newest;
  assign since_apply = dump_pulse ? 16'd1 : (since_dump == 16'hFFFF) ? 16'hFFFF : since_dump + 16'd1;

  assign have_newest_now = have_newest | dump_pulse;
  assign uncovered   = have_newest_now & ~(have_covered & (newest_now == covered));
  assign seq_step    = beat_seq - oldest;
  assign seq_span    = newest_now - oldest;
  assign seq_new     = uncovered & (seq_step <= seq_span);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_dump   <= 16'hFFFF;
      newest       <= 8'd0;
      have_newest  <= 1'b0;
      covered      <= 8'd0;
      have_covered <= 1'b0;
      measure_1    <= 1'b0;
      measure_2    <= 1'b0;
    end else begin
      if (dump_pulse) begin
        since_dump <= 16'd1;
        newest     <= update_count;
      end else if (since_dump != 16'hFFFF) begin
        since_dump <= since_dump + 16'd1;
      end
      if (restart) begin
        have_newest  <= 1'b0;
        have_covered <= 1'b0;
      end else begin
        if (dump_pulse) begin
          have_newest <= 1'b1;
        end
        if (corr_beat & seq_new) begin
          covered      <= beat_seq;
          have_covered <= 1'b1;
        end
      end
      measure_1 <= corr_beat & seq_new & ~restart;
      measure_2 <= measure_1 & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    since_1 <= since_apply;
    span_1  <= newest_now - oldest;
  end

  assign span_cycles = span_1 * l_act;
  assign lat_sum     = {2'd0, since_1} + {1'd0, span_cycles};

  always_ff @(posedge clk) begin
    lat_2 <= (lat_sum[17:16] != 2'd0) ? 16'hFFFF : lat_sum[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lat_max <= 16'd0;
    end else if (restart | lat_max_clear) begin
      lat_max <= 16'd0;
    end else if (measure_2 & (lat_2 > lat_max)) begin
      lat_max <= lat_2;
    end
  end

endmodule
