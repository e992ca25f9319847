// =============================================================================
// balloch_mls.sv
// Multi-link receive synchronizer, top level
// =============================================================================

module balloch_mls (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        tck,
  input  logic        trst_n,

  input  logic [47:0] in6_tdata,
  input  logic        in6_tvalid,
  output logic        in6_tready,
  input  logic [47:0] in5_tdata,
  input  logic        in5_tvalid,
  output logic        in5_tready,

  output logic [47:0] out6_tdata,
  output logic        out6_tvalid,
  input  logic        out6_tready,
  output logic [15:0] out6_tag,
  output logic        out6_restart,
  output logic [47:0] out5_tdata,
  output logic        out5_tvalid,
  input  logic        out5_tready,
  output logic [15:0] out5_tag,
  output logic        out5_restart,

  output logic        est6_detect,
  output logic        est6_valid,
  output logic [23:0] est6_cfo,
  output logic [23:0] est6_sfo,
  output logic        est5_detect,
  output logic        est5_valid,
  output logic [23:0] est5_cfo,
  output logic [23:0] est5_sfo,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam int WINDOW = 32;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_sync_n;
  logic axi_sync_n;
  logic tap_enable;
  logic mbist_select;
  logic mbist_request;
  logic core_hold_n;
  logic tracker_rst_n;

  mls_reset_sync u_reset_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_n)
  );

  mls_reset_sync u_reset_axi (
    .clk       (aclk),
    .rst_in_n  (aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_sync_n)
  );

  // The core obeys the TAP only while the clk copy of trst_n is high.
  mls_reset_sync u_reset_tap_core (
    .clk       (clk),
    .rst_in_n  (trst_n),
    .test_mode (1'b0),
    .rst_out_n (tap_enable)
  );

  // MBIST holds the receive path in its reset state. The band slices and the
  // tracker register this locally.
  assign core_hold_n = core_sync_n & ~mbist_select;

  always_ff @(posedge clk) begin
    tracker_rst_n <= core_hold_n;
  end

  // ---------------------------------------------------------------------------
  // TAP and MBIST control
  // ---------------------------------------------------------------------------

  logic         tap_select;
  logic         tap_start;
  logic         tap_request;
  logic [1:0]   control_sync;
  logic         done6;
  logic         done5;
  logic [3:0]   pass6;
  logic [3:0]   pass5;
  logic [255:0] signature6;
  logic [255:0] signature5;
  logic         done_all;

  mls_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .mbist_select    (tap_select),
    .mbist_start     (tap_start),
    .mbist_request   (tap_request),
    .mbist_done      (done_all),
    .mbist_pass      ({pass5, pass6}),
    .mbist_signature ({signature5, signature6})
  );

  mls_sync #(
    .WIDTH (2)
  ) u_sync_control (
    .clk (clk),
    .d   ({tap_request, tap_select}),
    .q   (control_sync)
  );

  // The request is start and select formed in tck, and it is never set while
  // select is clear. The engines start on the rising edge of request and
  // select together, so a request that arrives before its select waits for it.
  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      mbist_select  <= 1'b0;
      mbist_request <= 1'b0;
    end else begin
      mbist_select  <= control_sync[0] & tap_enable & ~test_mode;
      mbist_request <= control_sync[1] & tap_enable & ~test_mode;
    end
  end

  // Register the AND before it crosses into tck. A gate ahead of the first
  // synchronizer stage can glitch while its inputs change, and tck can catch
  // the glitch as a false done.
  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      done_all <= 1'b0;
    end else begin
      done_all <= done6 & done5;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI and registers
  // ---------------------------------------------------------------------------

  logic        nco_load;
  logic [23:0] nco6_freq;
  logic [23:0] nco5_freq;
  logic        jump;
  logic        freq_load;
  logic [23:0] freq6_word;
  logic [23:0] freq5_word;
  logic [23:0] offset_word;
  logic        replay_pulse;

  logic        write_request;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_ack;
  logic        write_error;
  logic        read_request;
  logic [11:2] read_address;
  logic        read_ack;
  logic        read_error;
  logic [31:0] read_data;

  mls_axi_slave u_axi_slave (
    .aclk            (aclk),
    .rst_n           (axi_sync_n),
    .core_rst_n      (core_sync_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .write_ack       (write_ack),
    .write_error     (write_error),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_ack        (read_ack),
    .read_error      (read_error),
    .read_data       (read_data)
  );

  logic [23:0] ddc6_freq;
  logic [23:0] ddc5_freq;
  logic [7:0]  det6_threshold;
  logic [7:0]  det5_threshold;
  logic        detect6_enable;
  logic        detect5_enable;
  logic        track_enable;
  logic        reinit;
  logic [23:0] meas6_ratio;
  logic [23:0] meas5_ratio;
  logic [23:0] nco6_ratio;
  logic [23:0] nco5_ratio;
  logic [23:0] sfo6_ratio;
  logic [23:0] sfo5_ratio;
  logic [23:0] cfo6_noise;
  logic [23:0] cfo5_noise;
  logic [23:0] sfo6_noise;
  logic [23:0] sfo5_noise;
  logic        sfo6_valid;
  logic        sfo5_valid;
  logic [23:0] sfo6_value;
  logic [23:0] sfo5_value;
  logic [23:0] proc_noise_offset;
  logic [23:0] proc_noise_drift;
  logic [23:0] predict_interval;
  logic [23:0] jump_threshold;
  logic [23:0] init_variance;
  logic        tracker_busy;
  logic        replay6_active;
  logic        replay5_active;
  logic [15:0] angle6;
  logic [15:0] angle5;
  logic [23:0] state_offset;
  logic [23:0] state_drift;
  logic [23:0] cov00;
  logic [23:0] cov01;
  logic [23:0] cov11;

  // Restart beats delivered, registered at the port before the counters
  logic restart6_sent;
  logic restart5_sent;

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      restart6_sent <= 1'b0;
      restart5_sent <= 1'b0;
    end else begin
      restart6_sent <= out6_tvalid & out6_tready & out6_restart;
      restart5_sent <= out5_tvalid & out5_tready & out5_restart;
    end
  end

  mls_regs u_regs (
    .clk               (clk),
    .rst_n             (core_sync_n),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_ack         (write_ack),
    .write_error       (write_error),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_ack          (read_ack),
    .read_error        (read_error),
    .read_data         (read_data),
    .ddc6_freq         (ddc6_freq),
    .ddc5_freq         (ddc5_freq),
    .det6_threshold    (det6_threshold),
    .det5_threshold    (det5_threshold),
    .detect6_en        (detect6_enable),
    .detect5_en        (detect5_enable),
    .track_enable      (track_enable),
    .reinit            (reinit),
    .meas6_ratio       (meas6_ratio),
    .meas5_ratio       (meas5_ratio),
    .nco6_ratio        (nco6_ratio),
    .nco5_ratio        (nco5_ratio),
    .sfo6_ratio        (sfo6_ratio),
    .sfo5_ratio        (sfo5_ratio),
    .cfo6_noise        (cfo6_noise),
    .cfo5_noise        (cfo5_noise),
    .sfo6_noise        (sfo6_noise),
    .sfo5_noise        (sfo5_noise),
    .sfo6_valid        (sfo6_valid),
    .sfo6_value        (sfo6_value),
    .sfo5_valid        (sfo5_valid),
    .sfo5_value        (sfo5_value),
    .proc_noise_offset (proc_noise_offset),
    .proc_noise_drift  (proc_noise_drift),
    .predict_interval  (predict_interval),
    .jump_threshold    (jump_threshold),
    .init_variance     (init_variance),
    .tracker_busy      (tracker_busy),
    .replay6_active    (replay6_active),
    .replay5_active    (replay5_active),
    .mbist_select      (mbist_select),
    .jump              (replay_pulse),
    .est6_detect       (est6_detect),
    .est5_detect       (est5_detect),
    .est6_angle        (angle6),
    .est5_angle        (angle5),
    .nco6_freq         (est6_cfo),
    .nco5_freq         (est5_cfo),
    .replay6           (restart6_sent),
    .replay5           (restart5_sent),
    .state_offset      (state_offset),
    .state_drift       (state_drift),
    .cov00             (cov00),
    .cov01             (cov01),
    .cov11             (cov11)
  );

  // ---------------------------------------------------------------------------
  // Tracker and its transport registers
  // ---------------------------------------------------------------------------

  mls_tracker u_tracker (
    .clk               (clk),
    .rst_n             (tracker_rst_n),
    .scan_en           (scan_en),
    .meas6_valid       (est6_detect),
    .meas6_angle       (angle6),
    .meas5_valid       (est5_detect),
    .meas5_angle       (angle5),
    .sfo6_valid        (sfo6_valid),
    .sfo6_value        (sfo6_value),
    .sfo5_valid        (sfo5_valid),
    .sfo5_value        (sfo5_value),
    .meas6_ratio       (meas6_ratio),
    .meas5_ratio       (meas5_ratio),
    .nco6_ratio        (nco6_ratio),
    .nco5_ratio        (nco5_ratio),
    .sfo6_ratio        (sfo6_ratio),
    .sfo5_ratio        (sfo5_ratio),
    .cfo6_noise        (cfo6_noise),
    .cfo5_noise        (cfo5_noise),
    .sfo6_noise        (sfo6_noise),
    .sfo5_noise        (sfo5_noise),
    .proc_noise_offset (proc_noise_offset),
    .proc_noise_drift  (proc_noise_drift),
    .predict_interval  (predict_interval),
    .jump_threshold    (jump_threshold),
    .init_variance     (init_variance),
    .track_enable      (track_enable),
    .reinit            (reinit),
    .nco_load          (nco_load),
    .nco6_freq         (nco6_freq),
    .nco5_freq         (nco5_freq),
    .state_offset      (state_offset),
    .state_drift       (state_drift),
    .cov00             (cov00),
    .cov01             (cov01),
    .cov11             (cov11),
    .jump              (jump),
    .busy              (tracker_busy)
  );

  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      freq_load    <= 1'b0;
      replay_pulse <= 1'b0;
    end else begin
      freq_load    <= nco_load;
      replay_pulse <= nco_load & jump;
    end
  end

  always_ff @(posedge clk) begin
    if (nco_load) begin
      freq6_word  <= nco6_freq;
      freq5_word  <= nco5_freq;
      offset_word <= state_offset;
    end
  end

  // ---------------------------------------------------------------------------
  // Band slices
  // ---------------------------------------------------------------------------

  mls_band #(
    .BAND   (6),
    .DECIM  (16),
    .PACE   (3),
    .WINDOW (WINDOW)
  ) u_band6 (
    .clk             (clk),
    .hold_n          (core_hold_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .in_tdata        (in6_tdata),
    .in_tvalid       (in6_tvalid),
    .in_tready       (in6_tready),
    .out_tdata       (out6_tdata),
    .out_tvalid      (out6_tvalid),
    .out_tready      (out6_tready),
    .out_tag         (out6_tag),
    .out_restart     (out6_restart),
    .ddc_freq        (ddc6_freq),
    .det_threshold   (det6_threshold),
    .detect_enable   (detect6_enable),
    .est_detect      (est6_detect),
    .est_angle       (angle6),
    .freq_load       (freq_load),
    .freq_word       (freq6_word),
    .offset_word     (offset_word),
    .est_valid       (est6_valid),
    .est_cfo         (est6_cfo),
    .est_sfo         (est6_sfo),
    .replay          (replay_pulse),
    .replay_active   (replay6_active),
    .mbist_rst_n     (core_sync_n),
    .mbist_request   (mbist_request),
    .mbist_select    (mbist_select),
    .mbist_done      (done6),
    .mbist_pass      (pass6),
    .mbist_signature (signature6)
  );

  mls_band #(
    .BAND   (5),
    .DECIM  (8),
    .PACE   (6),
    .WINDOW (WINDOW)
  ) u_band5 (
    .clk             (clk),
    .hold_n          (core_hold_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .in_tdata        (in5_tdata),
    .in_tvalid       (in5_tvalid),
    .in_tready       (in5_tready),
    .out_tdata       (out5_tdata),
    .out_tvalid      (out5_tvalid),
    .out_tready      (out5_tready),
    .out_tag         (out5_tag),
    .out_restart     (out5_restart),
    .ddc_freq        (ddc5_freq),
    .det_threshold   (det5_threshold),
    .detect_enable   (detect5_enable),
    .est_detect      (est5_detect),
    .est_angle       (angle5),
    .freq_load       (freq_load),
    .freq_word       (freq5_word),
    .offset_word     (offset_word),
    .est_valid       (est5_valid),
    .est_cfo         (est5_cfo),
    .est_sfo         (est5_sfo),
    .replay          (replay_pulse),
    .replay_active   (replay5_active),
    .mbist_rst_n     (core_sync_n),
    .mbist_request   (mbist_request),
    .mbist_select    (mbist_select),
    .mbist_done      (done5),
    .mbist_pass      (pass5),
    .mbist_signature (signature5)
  );

endmodule
