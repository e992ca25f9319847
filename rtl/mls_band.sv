// =============================================================================
// mls_band.sv
// Receive slice of one band: ingress, detection, ring, derotation
// =============================================================================

module mls_band #(
  parameter int BAND   = 6,
  parameter int DECIM  = 16,
  parameter int PACE   = 3,
  parameter int WINDOW = 48
) (
  input  logic         clk,
  input  logic         hold_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic [47:0]  in_tdata,
  input  logic         in_tvalid,
  output logic         in_tready,

  output logic [47:0]  out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [15:0]  out_tag,
  output logic         out_restart,

  input  logic [23:0]  ddc_freq,
  input  logic [7:0]   det_threshold,
  input  logic         detect_enable,

  output logic         est_detect,
  output logic [15:0]  est_angle,

  input  logic         freq_load,
  input  logic [23:0]  freq_word,
  input  logic [23:0]  offset_word,
  output logic         est_valid,
  output logic [23:0]  est_cfo,
  output logic [23:0]  est_sfo,

  input  logic         replay,
  output logic         replay_active,

  input  logic         mbist_rst_n,
  input  logic         mbist_request,
  input  logic         mbist_select,
  output logic         mbist_done,
  output logic [3:0]   mbist_pass,
  output logic [255:0] mbist_signature
);

  // ---------------------------------------------------------------------------
  // Local resets
  // ---------------------------------------------------------------------------

  // The reset is registered once for the slice and once more for each unit,
  // so no reset net spans the slice in one cycle. Units leave reset one cycle
  // after the ingress and output stage, which is still earlier than any
  // sample reaches them.
  logic rst_n;
  logic mbist_local_rst_n;

  always_ff @(posedge clk) begin
    rst_n             <= hold_n;
    mbist_local_rst_n <= mbist_rst_n;
  end

  (* keep *) logic [1:0] ddc_rst_n;
  (* keep *) logic [1:0] detector_rst_n;
  (* keep *) logic [1:0] derotator_rst_n;
  (* keep *) logic       vector_rst_n;
  (* keep *) logic       ring_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    ddc_rst_n       <= {2{rst_n}};
    detector_rst_n  <= {2{rst_n}};
    derotator_rst_n <= {2{rst_n}};
    vector_rst_n    <= rst_n;
    ring_rst_n      <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Ingress skid buffer
  // ---------------------------------------------------------------------------

  logic [47:0] skid_data [2];
  logic        skid_ready;
  logic [1:0]  skid_count;
  logic        skid_head;
  logic        skid_tail;
  logic        push;
  logic        pop;
  logic [2:0]  pace_count;
  logic        ring_ready;
  logic [15:0] sample_tag;
  logic        sample_valid;
  logic [47:0] sample_data;

  assign in_tready = skid_ready;
  assign push      = in_tvalid & in_tready;
  assign pop  = (skid_count != 2'd0) & (pace_count == 3'd0) & ring_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_ready <= 1'b0;
      skid_count <= 2'd0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
    end else begin
      // Ready takes the unregistered hold, so it falls in the first cycle of
      // a reset and no beat is accepted into a skid buffer being cleared.
      skid_ready <= hold_n & ((skid_count + {1'b0, push} - {1'b0, pop}) < 2'd2);
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        skid_tail <= ~skid_tail;
      end
      if (pop) begin
        skid_head <= ~skid_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_tail] <= in_tdata;
    end
  end

  // Pacing and sample count

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_count <= 3'd0;
    end else if (pop) begin
      pace_count <= 3'(PACE - 1);
    end else if (pace_count != 3'd0) begin
      pace_count <= pace_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pop;
    end
  end

  // The next count is kept as a net of its own, so that the reset stays the
  // last gate ahead of the tag register. Synthesis had folded the reset into
  // the increment through the register's own output, which is 1 for either
  // value of that output but unknown in a four-state simulation.
  (* keep *) logic [15:0] sample_tag_next;

  assign sample_tag_next = pop ? sample_tag + 16'd1 : sample_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_tag <= 16'hffff;
    end else begin
      sample_tag <= sample_tag_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sample_data <= skid_data[skid_head];
    end
  end

  // ---------------------------------------------------------------------------
  // Detection
  // ---------------------------------------------------------------------------

  logic        ddc_valid [2];
  logic [15:0] ddc_i [2];
  logic [15:0] ddc_q [2];
  logic        det_valid [2];
  logic [23:0] corr_i [2];
  logic [23:0] corr_q [2];
  logic        above [2];
  logic        vector_valid;
  logic [15:0] vector_angle;

  for (genvar chain = 0; chain < 2; chain++) begin : g_chain_detect
    mls_ddc #(
      .DECIM (DECIM)
    ) u_ddc (
      .clk       (clk),
      .rst_n     (ddc_rst_n[chain]),
      .scan_en   (scan_en),
      .in_valid  (sample_valid),
      .in_sample (sample_data[24*chain +: 24]),
      .ddc_freq  (ddc_freq),
      .out_valid (ddc_valid[chain]),
      .out_i     (ddc_i[chain]),
      .out_q     (ddc_q[chain])
    );

    mls_detector #(
      .WINDOW (WINDOW),
      .LAG    (16)
    ) u_detector (
      .clk       (clk),
      .rst_n     (detector_rst_n[chain]),
      .scan_en   (scan_en),
      .in_valid  (ddc_valid[chain]),
      .in_i      (ddc_i[chain]),
      .in_q      (ddc_q[chain]),
      .threshold (det_threshold),
      .out_valid (det_valid[chain]),
      .corr_i    (corr_i[chain]),
      .corr_q    (corr_q[chain]),
      .above     (above[chain])
    );
  end

  mls_cordic_vec #(
    .WINDOW (WINDOW)
  ) u_cordic_vec (
    .clk       (clk),
    .rst_n     (vector_rst_n),
    .det_valid (det_valid[0]),
    .corr0_i   (corr_i[0]),
    .corr0_q   (corr_q[0]),
    .corr1_i   (corr_i[1]),
    .corr1_q   (corr_q[1]),
    .above0    (above[0]),
    .above1    (above[1]),
    .enable    (detect_enable),
    .est_valid (vector_valid),
    .est_angle (vector_angle)
  );

  // Transport register toward the tracker, also the est*_detect port register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_detect <= 1'b0;
    end else begin
      est_detect <= vector_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_valid) begin
      est_angle <= vector_angle;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring and MBIST
  // ---------------------------------------------------------------------------

  logic         ring_valid;
  logic         ring_ready_out;
  logic [47:0]  ring_data;
  logic [15:0]  ring_tag;
  logic         ring_restart;
  logic         mbist_active;
  logic [3:0]   mbist_ce;
  logic [3:0]   mbist_we;
  logic [7:0]   mbist_addr;
  logic [63:0]  mbist_wdata;
  logic [255:0] mbist_rdata;

  mls_ring u_ring (
    .clk           (clk),
    .rst_n         (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .wr_valid      (sample_valid),
    .wr_data       (sample_data),
    .wr_tag        (sample_tag),
    .wr_ready      (ring_ready),
    .replay        (replay),
    .replay_active (replay_active),
    .rd_valid      (ring_valid),
    .rd_ready      (ring_ready_out),
    .rd_data       (ring_data),
    .rd_tag        (ring_tag),
    .rd_restart    (ring_restart),
    .mbist_active  (mbist_active),
    .mbist_ce      (mbist_ce),
    .mbist_we      (mbist_we),
    .mbist_addr    (mbist_addr),
    .mbist_wdata   (mbist_wdata),
    .mbist_rdata   (mbist_rdata)
  );

  mls_mbist u_mbist (
    .clk       (clk),
    .rst_n     (mbist_local_rst_n),
    .scan_en   (scan_en),
    .start     (mbist_request),
    .select    (mbist_select),
    .active    (mbist_active),
    .ce        (mbist_ce),
    .we        (mbist_we),
    .addr      (mbist_addr),
    .wdata     (mbist_wdata),
    .rdata     (mbist_rdata),
    .done      (mbist_done),
    .pass      (mbist_pass),
    .signature (mbist_signature)
  );

  // ---------------------------------------------------------------------------
  // Derotation and output
  // ---------------------------------------------------------------------------

  logic        rotate_ready [2];
  logic        rotated_valid [2];
  logic [23:0] rotated_sample [2];
  logic [16:0] rotated_side [2];
  logic [23:0] freq_now [2];
  logic        out_ready_internal;

  assign ring_ready_out = rotate_ready[0];

  for (genvar chain = 0; chain < 2; chain++) begin : g_chain_rotate
    mls_derotator #(
      .SIDE (17)
    ) u_derotator (
      .clk        (clk),
      .rst_n      (derotator_rst_n[chain]),
      .scan_en    (scan_en),
      .freq_load  (freq_load),
      .freq_word  (freq_word),
      .in_valid   (ring_valid),
      .in_ready   (rotate_ready[chain]),
      .in_sample  (ring_data[24*chain +: 24]),
      .in_restart (ring_restart),
      .in_side    ({ring_restart, ring_tag}),
      .out_valid  (rotated_valid[chain]),
      .out_ready  (out_ready_internal),
      .out_sample (rotated_sample[chain]),
      .out_side   (rotated_side[chain]),
      .freq_now   (freq_now[chain])
    );
  end

  // The output beat is withdrawn in the first cycle of a reset, as ready is at
  // the input. A register of its own keeps the gate next to the port.
  (* keep *) logic output_open;
  logic            output_valid;

  always_ff @(posedge clk) begin
    output_open <= hold_n;
  end

  assign out_tvalid = output_valid & output_open;

  mls_band_out u_band_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (rotated_valid[0]),
    .in_ready    (out_ready_internal),
    .in_sample0  (rotated_sample[0]),
    .in_sample1  (rotated_sample[1]),
    .in_tag      (rotated_side[0][15:0]),
    .in_restart  (rotated_side[0][16]),
    .out_tdata   (out_tdata),
    .out_tvalid  (output_valid),
    .out_tready  (out_tready),
    .out_tag     (out_tag),
    .out_restart (out_restart)
  );

  // ---------------------------------------------------------------------------
  // Estimate port registers
  // ---------------------------------------------------------------------------

  // est_cfo is the chain 0 NCO frequency register itself.

  assign est_cfo = freq_now[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_sfo   <= 24'd0;
    end else begin
      est_valid <= freq_load;
      if (freq_load) begin
        est_sfo <= offset_word;
      end
    end
  end

endmodule
