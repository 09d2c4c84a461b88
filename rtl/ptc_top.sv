// Spinel-PTC top: AXI4-Lite registers, correction unit, drift log, beam stream and the four channel partitions.
module ptc_top
  import ptc_pkg::*;
(
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,

  // ADC
  input  logic [13:0]  adc0_data,
  input  logic [13:0]  adc1_data,
  input  logic [13:0]  adc2_data,
  input  logic [13:0]  adc3_data,

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  // Byte address bits [1:0] and the protection bits are not decoded.
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // BEAM STREAM
  output logic         beam_tvalid,
  input  logic         beam_tready,
  output logic [191:0] beam_tdata,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // Every chain is stitched into the netlist after placement: chains 0 to 11
  // then run through the four partitions, whose RTL ties scan_out to 0, and
  // chains 12 and 13 hold the top's own clk and aclk flops.
  input  logic [13:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [13:0]  scan_out
);

  // RESETS
  logic rst_clk_n;
  logic rst_aclk_n;
  logic chan_rst_n_q;

  ptc_reset_sync u_rst_sync_clk (
    .clk(clk), .rst_in_n(rst_n), .test_mode(test_mode), .rst_out_n(rst_clk_n)
  );

  ptc_reset_sync u_rst_sync_aclk (
    .clk(aclk), .rst_in_n(rst_n), .test_mode(test_mode), .rst_out_n(rst_aclk_n)
  );

  // One register drives rst_n of all four partitions, so they leave reset together.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      chan_rst_n_q <= 1'b0;
    end else begin
      chan_rst_n_q <= 1'b1;
    end
  end

  // AXI4-LITE SLAVE
  logic        a_req_start;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        a_resp_done;
  logic        a_resp_err;
  logic [31:0] a_resp_rdata;

  ptc_axi_slave u_axi (
    .aclk          (aclk),
    .rst_n         (rst_aclk_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr[15:2]),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr[15:2]),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req_start     (a_req_start),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .resp_done     (a_resp_done),
    .resp_err      (a_resp_err),
    .resp_rdata    (a_resp_rdata)
  );

  // BRIDGE
  logic        c_req_valid;
  logic        c_resp_valid;
  logic        c_resp_err;
  logic [31:0] c_resp_rdata;

  ptc_bridge u_bridge (
    .aclk         (aclk),
    .rst_aclk_n   (rst_aclk_n),
    .a_req_start  (a_req_start),
    .a_resp_done  (a_resp_done),
    .a_resp_err   (a_resp_err),
    .a_resp_rdata (a_resp_rdata),
    .clk          (clk),
    .rst_clk_n    (rst_clk_n),
    .c_req_valid  (c_req_valid),
    .c_resp_valid (c_resp_valid),
    .c_resp_err   (c_resp_err),
    .c_resp_rdata (c_resp_rdata)
  );

  // GLOBAL REGISTERS
  logic            cfg_start;
  logic [DN_W-1:0] cfg_beat;
  logic            ack_valid;
  logic            rdata_valid;
  logic            pilot_valid;
  logic            beam_valid;
  logic [1:0]      up_chan;
  logic            up_beat;
  logic            up_refused;
  logic [31:0]     up_rdata;
  logic [7:0]      up_tag;
  logic [23:0]     up_i;
  logic [23:0]     up_q;
  logic            log_read_start;
  logic [10:0]     log_read_addr;
  logic            log_read_done;
  logic [31:0]     log_read_data;
  logic [8:0]      log_index;
  logic            log_wrapped;
  logic [29:0]     timestamp;
  logic            superseded;
  logic            low_pilot;
  logic [1:0]      low_pilot_chan;
  logic            frame_drop;
  logic            frame_mismatch;
  logic            ctl_run;
  logic            ctl_sync;
  logic [15:0]     alpha;
  logic [23:0]     ref_i;
  logic [23:0]     ref_q;
  logic [31:0]     threshold;
  logic [15:0]     log_every;

  ptc_top_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .aclk           (aclk),
    .rst_aclk_n     (rst_aclk_n),
    .scan_en        (scan_en),
    .req_valid      (c_req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .resp_valid     (c_resp_valid),
    .resp_err       (c_resp_err),
    .resp_rdata     (c_resp_rdata),
    .cfg_start      (cfg_start),
    .cfg_beat       (cfg_beat),
    .ack_valid      (ack_valid),
    .ack_chan       (up_chan),
    .ack_refused    (up_refused),
    .rdata_valid    (rdata_valid),
    .rdata_chan     (up_chan),
    .rdata_refused  (up_refused),
    .rdata_data     (up_rdata),
    .log_read_start (log_read_start),
    .log_read_addr  (log_read_addr),
    .log_read_done  (log_read_done),
    .log_read_data  (log_read_data),
    .log_index      (log_index),
    .log_wrapped    (log_wrapped),
    .timestamp      (timestamp),
    .superseded     (superseded),
    .low_pilot      (low_pilot),
    .low_pilot_chan (low_pilot_chan),
    .frame_drop     (frame_drop),
    .frame_mismatch (frame_mismatch),
    .ctl_run        (ctl_run),
    .ctl_sync       (ctl_sync),
    .alpha          (alpha),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .threshold      (threshold),
    .log_every      (log_every),
    .irq            (irq)
  );

  // LINK ENDPOINT
  logic             corr_valid;
  logic             corr_ready;
  logic [1:0]       corr_chan;
  logic [7:0]       corr_seq;
  logic [17:0]      corr_ci;
  logic [17:0]      corr_cq;
  logic             dn_valid [4];    // into partition n
  logic [DN_W-1:0]  dn_data  [4];
  logic             up_valid [4];    // out of partition n
  logic [UP_W-1:0]  up_data  [4];

  ptc_link_ep u_link (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .cfg_start   (cfg_start),
    .cfg_beat    (cfg_beat),
    .corr_valid  (corr_valid),
    .corr_ready  (corr_ready),
    .corr_chan   (corr_chan),
    .corr_seq    (corr_seq),
    .corr_ci     (corr_ci),
    .corr_cq     (corr_cq),
    .dn_valid    (dn_valid[0]),
    .dn_data     (dn_data[0]),
    .up_valid    (up_valid[0]),
    .up_data     (up_data[0]),
    .ack_valid   (ack_valid),
    .rdata_valid (rdata_valid),
    .pilot_valid (pilot_valid),
    .beam_valid  (beam_valid),
    .up_chan     (up_chan),
    .up_beat     (up_beat),
    .up_refused  (up_refused),
    .up_rdata    (up_rdata),
    .up_tag      (up_tag),
    .up_i        (up_i),
    .up_q        (up_q)
  );

  // PILOT PAIRS
  logic        pair_valid;
  logic [1:0]  pair_chan;
  logic [7:0]  pair_seq;
  logic [23:0] pair_p1_i;
  logic [23:0] pair_p1_q;
  logic [23:0] pair_p2_i;
  logic [23:0] pair_p2_q;

  ptc_pilot_collect u_pilots (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .pilot_valid (pilot_valid),
    .pilot_chan  (up_chan),
    .pilot_beat  (up_beat),
    .pilot_seq   (up_tag),
    .pilot_i     (up_i),
    .pilot_q     (up_q),
    .pair_valid  (pair_valid),
    .pair_chan   (pair_chan),
    .pair_seq    (pair_seq),
    .pair_p1_i   (pair_p1_i),
    .pair_p1_q   (pair_p1_q),
    .pair_p2_i   (pair_p2_i),
    .pair_p2_q   (pair_p2_q)
  );

  // CORRECTION UNIT
  ptc_corr u_corr (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .pair_valid     (pair_valid),
    .pair_chan      (pair_chan),
    .pair_seq       (pair_seq),
    .pair_p1_i      (pair_p1_i),
    .pair_p1_q      (pair_p1_q),
    .pair_p2_i      (pair_p2_i),
    .pair_p2_q      (pair_p2_q),
    .alpha          (alpha),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .threshold      (threshold),
    .corr_valid     (corr_valid),
    .corr_ready     (corr_ready),
    .corr_chan      (corr_chan),
    .corr_seq       (corr_seq),
    .corr_ci        (corr_ci),
    .corr_cq        (corr_cq),
    .superseded     (superseded),
    .low_pilot      (low_pilot),
    .low_pilot_chan (low_pilot_chan)
  );

  // DRIFT LOG
  logic         log_mem_en;
  logic         log_mem_write;
  logic [8:0]   log_mem_addr;
  logic [127:0] log_mem_wdata;
  logic [127:0] log_mem_rdata;

  ptc_log u_log (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .pair_valid  (pair_valid),
    .pair_chan   (pair_chan),
    .pair_p1_i   (pair_p1_i),
    .pair_p1_q   (pair_p1_q),
    .pair_p2_i   (pair_p2_i),
    .pair_p2_q   (pair_p2_q),
    .log_every   (log_every),
    .read_start  (log_read_start),
    .read_addr   (log_read_addr),
    .read_done   (log_read_done),
    .read_data   (log_read_data),
    .timestamp   (timestamp),
    .log_index   (log_index),
    .log_wrapped (log_wrapped),
    .mem_en      (log_mem_en),
    .mem_write   (log_mem_write),
    .mem_addr    (log_mem_addr),
    .mem_wdata   (log_mem_wdata),
    .mem_rdata   (log_mem_rdata)
  );

  ptc_sram #(.DEPTH(512), .WIDTH(64)) u_log0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .mem_en    (log_mem_en),
    .write_en  (log_mem_write),
    .addr      (log_mem_addr),
    .wdata     (log_mem_wdata[63:0]),
    .wmask     ({64{1'b1}}),
    .rdata     (log_mem_rdata[63:0])
  );

  ptc_sram #(.DEPTH(512), .WIDTH(64)) u_log1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .mem_en    (log_mem_en),
    .write_en  (log_mem_write),
    .addr      (log_mem_addr),
    .wdata     (log_mem_wdata[127:64]),
    .wmask     ({64{1'b1}}),
    .rdata     (log_mem_rdata[127:64])
  );

  // BEAM STREAM
  ptc_beam_buffer u_beam (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .scan_en        (scan_en),
    .beam_valid     (beam_valid),
    .beam_chan      (up_chan),
    .beam_frame     (up_tag),
    .beam_i         (up_i),
    .beam_q         (up_q),
    .beam_tvalid    (beam_tvalid),
    .beam_tready    (beam_tready),
    .beam_tdata     (beam_tdata),
    .frame_drop     (frame_drop),
    .frame_mismatch (frame_mismatch)
  );

  // CHANNEL PARTITIONS
  // Downstream runs top, P0 to P3; upstream P3 to P0, top. P3's east inputs are idle.
  logic [11:0] chain [5];    // into partition n's scan chains; 4 returns to scan_out

  // verilator lint_off UNUSEDSIGNAL
  logic            east_dn_valid;
  logic [DN_W-1:0] east_dn_data;
  // verilator lint_on UNUSEDSIGNAL

  assign chain[0] = scan_in[11:0];

  ptc_chan u_chan0 (
    .clk        (clk),
    .rst_n      (chan_rst_n_q),
    .adc_data   (adc0_data),
    .ctl_run    (ctl_run),
    .ctl_sync   (ctl_sync),
    .chan_id    (2'd0),
    .w_dn_valid (dn_valid[0]),
    .w_dn_data  (dn_data[0]),
    .e_dn_valid (dn_valid[1]),
    .e_dn_data  (dn_data[1]),
    .e_up_valid (up_valid[1]),
    .e_up_data  (up_data[1]),
    .w_up_valid (up_valid[0]),
    .w_up_data  (up_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[0]),
    .scan_out   (chain[1])
  );

  ptc_chan u_chan1 (
    .clk        (clk),
    .rst_n      (chan_rst_n_q),
    .adc_data   (adc1_data),
    .ctl_run    (ctl_run),
    .ctl_sync   (ctl_sync),
    .chan_id    (2'd1),
    .w_dn_valid (dn_valid[1]),
    .w_dn_data  (dn_data[1]),
    .e_dn_valid (dn_valid[2]),
    .e_dn_data  (dn_data[2]),
    .e_up_valid (up_valid[2]),
    .e_up_data  (up_data[2]),
    .w_up_valid (up_valid[1]),
    .w_up_data  (up_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[1]),
    .scan_out   (chain[2])
  );

  ptc_chan u_chan2 (
    .clk        (clk),
    .rst_n      (chan_rst_n_q),
    .adc_data   (adc2_data),
    .ctl_run    (ctl_run),
    .ctl_sync   (ctl_sync),
    .chan_id    (2'd2),
    .w_dn_valid (dn_valid[2]),
    .w_dn_data  (dn_data[2]),
    .e_dn_valid (dn_valid[3]),
    .e_dn_data  (dn_data[3]),
    .e_up_valid (up_valid[3]),
    .e_up_data  (up_data[3]),
    .w_up_valid (up_valid[2]),
    .w_up_data  (up_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[2]),
    .scan_out   (chain[3])
  );

  ptc_chan u_chan3 (
    .clk        (clk),
    .rst_n      (chan_rst_n_q),
    .adc_data   (adc3_data),
    .ctl_run    (ctl_run),
    .ctl_sync   (ctl_sync),
    .chan_id    (2'd3),
    .w_dn_valid (dn_valid[3]),
    .w_dn_data  (dn_data[3]),
    .e_dn_valid (east_dn_valid),
    .e_dn_data  (east_dn_data),
    .e_up_valid (1'b0),
    .e_up_data  ('0),
    .w_up_valid (up_valid[3]),
    .w_up_data  (up_data[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[3]),
    .scan_out   (chain[4])
  );

  // SCAN
  // Until stitching, chains 0 to 11 end in partition 3's scan_out, which its
  // RTL ties to 0, and chains 12 and 13 are tied to 0 here.
  assign scan_out = {2'b00, chain[4]};

endmodule
