// Channel partition: mixer, integrators, FIR, averager, correction and link stages for one ADC channel.
module ptc_chan
  import ptc_pkg::*;
#(
  parameter int LO_W = 12   // 12..18; the LO tables use the 64-bit macro above 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [13:0]     adc_data,
  input  logic            ctl_run,
  input  logic            ctl_sync,
  input  logic [1:0]      chan_id,
  input  logic            w_dn_valid,
  input  logic [DN_W-1:0] w_dn_data,
  output logic            e_dn_valid,
  output logic [DN_W-1:0] e_dn_data,
  input  logic            e_up_valid,
  input  logic [UP_W-1:0] e_up_data,
  output logic            w_up_valid,
  output logic [UP_W-1:0] w_up_data,
  input  logic            scan_en,
  input  logic            test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched into the netlist after placement.
  input  logic [11:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]     scan_out
);

  localparam int LO_BITS = 3 * LO_W;

  assign scan_out = 12'd0;

  // DOWNSTREAM LINK
  logic cfg_beat;
  logic corr_beat;

  ptc_link_dn u_link_dn (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .chan_id    (chan_id),
    .w_dn_valid (w_dn_valid),
    .w_dn_data  (w_dn_data),
    .e_dn_valid (e_dn_valid),
    .e_dn_data  (e_dn_data),
    .cfg_beat   (cfg_beat),
    .corr_beat  (corr_beat)
  );

  // LO SEQUENCE AND TABLES
  logic               tbl_en;
  logic               tbl_we;
  logic               tbl_sin;
  logic [7:0]         tbl_entry;
  logic [LO_BITS-1:0] tbl_wdata;
  logic [LO_BITS-1:0] tbl_wmask;
  logic               cos_en;
  logic               sin_en;
  logic               cos_we;
  logic               sin_we;
  logic [7:0]         lo_addr;
  logic [LO_BITS-1:0] lo_cos;
  logic [LO_BITS-1:0] lo_sin;
  logic               ctl_run_q;
  logic               run_active;
  logic [8:0]         l_act;
  logic [8:0]         period;
  logic               smp_first;
  logic               smp_dump;
  logic               smp_restart;
  logic               restart;

  ptc_lo_seq u_lo_seq (
    .clk         (clk),
    .rst_n       (rst_n),
    .ctl_run     (ctl_run),
    .ctl_sync    (ctl_sync),
    .period      (period),
    .tbl_en      (tbl_en),
    .tbl_we      (tbl_we),
    .tbl_sin     (tbl_sin),
    .tbl_entry   (tbl_entry),
    .cos_en      (cos_en),
    .sin_en      (sin_en),
    .cos_we      (cos_we),
    .sin_we      (sin_we),
    .lo_addr     (lo_addr),
    .ctl_run_q   (ctl_run_q),
    .run_active  (run_active),
    .l_act       (l_act),
    .restart     (restart),
    .smp_first   (smp_first),
    .smp_dump    (smp_dump),
    .smp_restart (smp_restart)
  );

  ptc_sram #(
    .DEPTH (256),
    .WIDTH (LO_BITS)
  ) u_lo_cos (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .mem_en    (cos_en),
    .write_en  (cos_we),
    .addr      (lo_addr),
    .wdata     (tbl_wdata),
    .wmask     (tbl_wmask),
    .rdata     (lo_cos)
  );

  ptc_sram #(
    .DEPTH (256),
    .WIDTH (LO_BITS)
  ) u_lo_sin (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .mem_en    (sin_en),
    .write_en  (sin_we),
    .addr      (lo_addr),
    .wdata     (tbl_wdata),
    .wmask     (tbl_wmask),
    .rdata     (lo_sin)
  );

  // MIXER AND INTEGRATORS
  logic [5:0][14+LO_W-1:0] prod;
  logic                    prod_first;
  logic                    prod_dump;
  logic                    prod_restart;
  logic [5:0][39:0]        dump_sum;
  logic                    dump_pulse;
  logic                    epoch;

  ptc_mixer #(
    .LO_W (LO_W)
  ) u_mixer (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_data     (adc_data),
    .lo_cos       (lo_cos),
    .lo_sin       (lo_sin),
    .smp_first    (smp_first),
    .smp_dump     (smp_dump),
    .smp_restart  (smp_restart),
    .prod         (prod),
    .prod_first   (prod_first),
    .prod_dump    (prod_dump),
    .prod_restart (prod_restart)
  );

  for (genvar i = 0; i < 6; i++) begin : g_int
    ptc_integrator #(
      .IN_W (14 + LO_W)
    ) u_int (
      .clk      (clk),
      .scan_en  (scan_en),
      .prod     (prod[i]),
      .first    (prod_first),
      .dump     (prod_dump),
      .dump_sum (dump_sum[i])
    );
  end

  // dump_pulse marks the cycle in which the dump registers hold a new period;
  // epoch marks the restart sample reaching the integrators.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_pulse <= 1'b0;
      epoch      <= 1'b0;
    end else begin
      dump_pulse <= prod_dump;
      epoch      <= prod_restart;
    end
  end

  // PILOT AVERAGER
  logic [3:0]       shift_k;
  logic [3:0][23:0] pilot_avg;
  logic             pilot_made;
  logic [7:0]       pilot_seq;
  logic [7:0]       update_count;

  ptc_averager u_averager (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .dump_pulse   (dump_pulse),
    .epoch        (epoch),
    .shift_k      (shift_k),
    .pilot_dump   (dump_sum[5:2]),
    .pilot_avg    (pilot_avg),
    .pilot_made   (pilot_made),
    .pilot_seq    (pilot_seq),
    .update_count (update_count)
  );

  // BEAM FIR
  logic        coef_we;
  logic [5:0]  coef_widx;
  logic [2:0]  coef_wstrb;
  logic [17:0] coef_wdata;
  logic [5:0]  coef_ridx;
  logic [17:0] coef_rdata;
  logic        hist_en;
  logic        hist_we;
  logic [7:0]  hist_addr;
  logic [63:0] hist_wdata;
  logic [63:0] hist_rdata;
  logic        y_valid;
  logic [23:0] y_i;
  logic [23:0] y_q;
  logic [7:0]  y_frame;

  ptc_fir u_fir (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .dump_pulse  (dump_pulse),
    .epoch       (epoch),
    .beam_dump_i (dump_sum[0]),
    .beam_dump_q (dump_sum[1]),
    .coef_we     (coef_we),
    .coef_widx   (coef_widx),
    .coef_wstrb  (coef_wstrb),
    .coef_wdata  (coef_wdata),
    .coef_ridx   (coef_ridx),
    .coef_rdata  (coef_rdata),
    .hist_en     (hist_en),
    .hist_we     (hist_we),
    .hist_addr   (hist_addr),
    .hist_wdata  (hist_wdata),
    .hist_rdata  (hist_rdata),
    .y_valid     (y_valid),
    .y_i         (y_i),
    .y_q         (y_q),
    .y_frame     (y_frame)
  );

  ptc_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_fir_hist (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .mem_en    (hist_en),
    .write_en  (hist_we),
    .addr      (hist_addr),
    .wdata     (hist_wdata),
    .wmask     ({64{1'b1}}),
    .rdata     (hist_rdata)
  );

  // CORRECTION
  logic        bypass;
  logic [17:0] corr_i;
  logic [17:0] corr_q;
  logic        z_valid;
  logic [23:0] z_i;
  logic [23:0] z_q;

  ptc_cmul u_cmul (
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

  // REGISTERS
  logic        reply_valid;
  logic        reply_read;
  logic        reply_refused;
  logic [31:0] reply_data;
  logic [2:0]  drop_count;

  ptc_chan_regs #(
    .LO_W (LO_W)
  ) u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .chan_id       (chan_id),
    .beat          (e_dn_data),
    .cfg_beat      (cfg_beat),
    .corr_beat     (corr_beat),
    .ctl_run_q     (ctl_run_q),
    .run_active    (run_active),
    .l_act         (l_act),
    .frame_last    (y_frame),
    .pilot_seq     (pilot_seq),
    .pilot_avg     (pilot_avg),
    .drop_count    (drop_count),
    .dump_pulse    (dump_pulse),
    .restart       (restart),
    .update_count  (update_count),
    .tbl_en        (tbl_en),
    .tbl_we        (tbl_we),
    .tbl_sin       (tbl_sin),
    .tbl_entry     (tbl_entry),
    .tbl_wdata     (tbl_wdata),
    .tbl_wmask     (tbl_wmask),
    .cos_rdata     (lo_cos),
    .sin_rdata     (lo_sin),
    .coef_we       (coef_we),
    .coef_widx     (coef_widx),
    .coef_wstrb    (coef_wstrb),
    .coef_wdata    (coef_wdata),
    .coef_ridx     (coef_ridx),
    .coef_rdata    (coef_rdata),
    .period        (period),
    .shift_k       (shift_k),
    .bypass        (bypass),
    .corr_i        (corr_i),
    .corr_q        (corr_q),
    .reply_valid   (reply_valid),
    .reply_read    (reply_read),
    .reply_refused (reply_refused),
    .reply_data    (reply_data)
  );

  // UPSTREAM LINK
  ptc_link_up u_link_up (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .chan_id       (chan_id),
    .e_up_valid    (e_up_valid),
    .e_up_data     (e_up_data),
    .w_up_valid    (w_up_valid),
    .w_up_data     (w_up_data),
    .reply_valid   (reply_valid),
    .reply_read    (reply_read),
    .reply_refused (reply_refused),
    .reply_data    (reply_data),
    .pilot_made    (pilot_made),
    .pilot_seq     (pilot_seq),
    .pilot_avg     (pilot_avg),
    .beam_made     (z_valid),
    .beam_frame    (y_frame),
    .beam_i        (z_i),
    .beam_q        (z_q),
    .drop_count    (drop_count)
  );

endmodule
