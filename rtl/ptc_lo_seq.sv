// LO address counter, restart sequencing and LO table port select of one channel.
module ptc_lo_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctl_run,
  input  logic       ctl_sync,
  input  logic [8:0] period,
  // configuration access to a table, granted only while ctl_run is 0
  input  logic       tbl_en,
  input  logic       tbl_we,
  input  logic       tbl_sin,
  input  logic [7:0] tbl_entry,
  // table port
  output logic       cos_en,
  output logic       sin_en,
  output logic       cos_we,
  output logic       sin_we,
  output logic [7:0] lo_addr,
  // state
  output logic       ctl_run_q,
  output logic       run_active,
  output logic [8:0] l_act,
  // high in the cycle before the restart sample's edge
  output logic       restart,
  // flags of the sample whose LO address is on lo_addr this cycle
  output logic       smp_first,
  output logic       smp_dump,
  output logic       smp_restart
);

  logic [7:0] lo_count;
  logic       ctl_run_prev;
  logic       ctl_sync_q;
  logic       restart_request;
  logic       restart_pending;
  logic       period_last;
  logic       restart_now;
  logic       lo_read;

  // CONTROL SAMPLING
  // ctl_run counts as 0 before the first cycle, so a run already set when
  // reset ends requests a restart. A restart loads run_active from ctl_run
  // as sampled at its own edge; a fall clears it one cycle after the sample.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_run_q    <= 1'b0;
      ctl_run_prev <= 1'b0;
      ctl_sync_q   <= 1'b0;
    end else begin
      ctl_run_q    <= ctl_run;
      ctl_run_prev <= ctl_run_q;
      ctl_sync_q   <= ctl_sync;
    end
  end

  assign restart_request = (ctl_run_q & ~ctl_run_prev) | ctl_sync_q;

  // COUNTER AND RESTART
  // The reset state sits on the last address of a 256 period with a restart
  // pending, so the first cycle after reset is sample 0 of a restart.
  assign period_last = ({1'b0, lo_count} == l_act - 9'd1);
  assign restart_now = restart_pending & period_last;
  assign restart     = restart_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_count        <= 8'hFF;
      l_act           <= 9'd256;
      restart_pending <= 1'b1;
      run_active      <= 1'b0;
      smp_restart     <= 1'b0;
    end else begin
      lo_count        <= period_last ? 8'd0 : lo_count + 8'd1;
      // A request that meets the restart's own edge merges into it; a request
      // sampled at the restart sample or later asks for a new one.
      restart_pending <= restart_pending ? ~restart_now : restart_request;
      smp_restart     <= restart_now;
      if (restart_now) begin
        l_act      <= period;
        run_active <= ctl_run;
      end else begin
        run_active <= run_active & ctl_run_q;
      end
    end
  end

  // SAMPLE FLAGS
  // A period is dumped only when run_active holds to its last sample and no
  // restart follows it.
  assign smp_first = (lo_count == 8'd0);
  assign smp_dump  = period_last & run_active & ~restart_now;

  // TABLE PORT
  // A configuration access is granted only while run_active is 0, so it never
  // takes the port from a sample that can end in a dump.
  assign lo_read = run_active & ~tbl_en;
  assign cos_en  = lo_read | (tbl_en & ~tbl_sin);
  assign sin_en  = lo_read | (tbl_en & tbl_sin);
  assign cos_we  = tbl_en & tbl_we & ~tbl_sin;
  assign sin_we  = tbl_en & tbl_we & tbl_sin;
  assign lo_addr = tbl_en ? tbl_entry : lo_count;

endmodule
