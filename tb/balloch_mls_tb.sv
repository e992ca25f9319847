// =============================================================================
// balloch_mls_tb.sv
// Self-checking top-level testbench of Balloch-MLS
// =============================================================================

`timescale 1ns/1ps

module balloch_mls_tb;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_CTRL              = 12'h004;
  localparam logic [11:0] REG_STATUS            = 12'h008;
  localparam logic [11:0] REG_JUMP_COUNT        = 12'h00C;
  localparam logic [11:0] BAND6                 = 12'h100;
  localparam logic [11:0] BAND5                 = 12'h200;
  localparam logic [11:0] DDC_FREQ              = 12'h000;
  localparam logic [11:0] DET_THRESHOLD         = 12'h004;
  localparam logic [11:0] MEAS_RATIO            = 12'h008;
  localparam logic [11:0] NCO_RATIO             = 12'h00C;
  localparam logic [11:0] SFO_RATIO             = 12'h010;
  localparam logic [11:0] CFO_NOISE             = 12'h014;
  localparam logic [11:0] SFO_NOISE             = 12'h018;
  localparam logic [11:0] SFO_MEAS              = 12'h01C;
  localparam logic [11:0] EST_COUNT             = 12'h020;
  localparam logic [11:0] EST_ANGLE             = 12'h024;
  localparam logic [11:0] NCO_FREQ              = 12'h028;
  localparam logic [11:0] REPLAY_COUNT          = 12'h02C;
  localparam logic [11:0] REG_PROC_NOISE_OFFSET = 12'h300;
  localparam logic [11:0] REG_PROC_NOISE_DRIFT  = 12'h304;
  localparam logic [11:0] REG_PREDICT_INTERVAL  = 12'h308;
  localparam logic [11:0] REG_JUMP_THRESHOLD    = 12'h30C;
  localparam logic [11:0] REG_INIT_VARIANCE     = 12'h310;
  localparam logic [11:0] REG_TRACK_CMD         = 12'h314;
  localparam logic [11:0] REG_STATE_OFFSET      = 12'h318;
  localparam logic [11:0] REG_STATE_DRIFT       = 12'h31C;
  localparam logic [11:0] REG_COV00             = 12'h320;
  localparam logic [11:0] REG_COV01             = 12'h324;
  localparam logic [11:0] REG_COV11             = 12'h328;

  // TAP instructions
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_MBIST_SIG    = 4'b1010;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE          = 32'h1B0C_A001;

  // ===========================================================================
  // Timing of the block seen at its ports
  // ===========================================================================

  // Minimum reset lengths
  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  AXI_RESET_CYCLES  = 2;
  localparam real TAP_RESET_NS      = 20.0;

  // Edges from rst_n sampled low to the band logic held in reset
  localparam int  CORE_RESET_DELAY  = 3;

  // Tracker NCO load to est*_valid seen at the bench, and AXI write
  // completion (aclk edge) to the tracker's input, in clk cycles
  localparam int  LOAD_TO_VALID     = 3;
  localparam int  WRITE_TO_TRACKER  = 3;

  // The ring alone absorbs this long an output stall at 320 Msps without
  // holding its input, from the replay pulse and in live operation (cycles).
  // The derotators and the output stage only add to it.
  localparam int  REPLAY_STALL_FREE = 18;
  localparam int  LIVE_STALL_FREE   = 3211;
  localparam int  REPLAY_STALLS [3] = '{18, 40, 400};

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  period_ns = 1.0;
  logic clk       = 1'b0;
  logic aclk      = 1'b0;
  logic tck       = 1'b0;
  bit   tck_run   = 1'b1;

  // aclk toggles on every rising clk edge, so its rising edges fall on every
  // other rising edge of clk, in the same time step.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk  = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk  = 1'b0;
    end
  end

  // 20 ns, started 3.37 ns in so that it never shares an edge with clk
  initial begin
    #3.37;
    forever begin
      if (tck_run) begin
        #10.0 tck = 1'b1;
        #10.0 tck = 1'b0;
      end else begin
        @(tck_run);
      end
    end
  end

  longint cycle  = 0;
  longint acycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge aclk) begin
    acycle <= acycle + 1;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        rst_n   = 1'b0;
  logic        aresetn = 1'b0;
  logic        trst_n  = 1'b1;

  // trst_n falls just after time zero, so that the TAP's asynchronous clears
  // see an edge in simulation as they see the level in silicon.
  initial begin
    #0.5;
    trst_n = 1'b0;
  end

  logic [47:0] in6_tdata;
  logic        in6_tvalid;
  logic        in6_tready;
  logic [47:0] in5_tdata;
  logic        in5_tvalid;
  logic        in5_tready;
  logic [47:0] out6_tdata;
  logic        out6_tvalid;
  logic        out6_tready;
  logic [15:0] out6_tag;
  logic        out6_restart;
  logic [47:0] out5_tdata;
  logic        out5_tvalid;
  logic        out5_tready;
  logic [15:0] out5_tag;
  logic        out5_restart;
  logic        est6_detect;
  logic        est6_valid;
  logic [23:0] est6_cfo;
  logic [23:0] est6_sfo;
  logic        est5_detect;
  logic        est5_valid;
  logic [23:0] est5_cfo;
  logic [23:0] est5_sfo;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic [23:0] scan_out;

  balloch_mls dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .in6_tdata     (in6_tdata),
    .in6_tvalid    (in6_tvalid),
    .in6_tready    (in6_tready),
    .in5_tdata     (in5_tdata),
    .in5_tvalid    (in5_tvalid),
    .in5_tready    (in5_tready),
    .out6_tdata    (out6_tdata),
    .out6_tvalid   (out6_tvalid),
    .out6_tready   (out6_tready),
    .out6_tag      (out6_tag),
    .out6_restart  (out6_restart),
    .out5_tdata    (out5_tdata),
    .out5_tvalid   (out5_tvalid),
    .out5_tready   (out5_tready),
    .out5_tag      (out5_tag),
    .out5_restart  (out5_restart),
    .est6_detect   (est6_detect),
    .est6_valid    (est6_valid),
    .est6_cfo      (est6_cfo),
    .est6_sfo      (est6_sfo),
    .est5_detect   (est5_detect),
    .est5_valid    (est5_valid),
    .est5_cfo      (est5_cfo),
    .est5_sfo      (est5_sfo),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_in       (24'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // ===========================================================================
  // Reset views
  // ===========================================================================

  // Port resets as sampled by the block, newest in bit 0. They start high so
  // that nothing is taken as reset before the block has sampled a reset,
  // and no output is judged before core_started.
  logic [7:0] core_seen    = '1;
  logic [3:0] axi_seen     = '1;
  bit         core_started = 1'b0;

  always @(posedge clk) begin
    if (core_in_reset) begin
      core_started <= 1'b1;
    end
  end

  always @(posedge clk) begin
    core_seen <= {core_seen[6:0], rst_n};
  end

  always @(posedge aclk) begin
    axi_seen <= {axi_seen[2:0], aresetn};
  end

  // mbist_hold is set when the TAP update that selects MBIST is issued;
  // mbist_settled once the hold must have reached the core.
  bit mbist_hold    = 1'b0;
  bit mbist_settled = 1'b0;

  logic core_hold;
  logic core_in_reset;
  logic axi_blocked;

  assign core_hold     = !rst_n || mbist_hold;
  assign core_in_reset = !core_seen[CORE_RESET_DELAY - 1] || mbist_settled;

  // The AXI readies fall at the first aclk edge at or after clk edge t+2,
  // t being the first edge that samples rst_n low, so no handshake may
  // complete from edge t+4 on. MBIST does not stop the AXI port.
  assign axi_blocked   = !axi_seen[1] || (core_seen[3:1] == 3'b000);

  // ===========================================================================
  // Agents
  // ===========================================================================

  mls_tb_band #(.BAND(6)) u_band6 (
    .clk           (clk),
    .core_hold     (core_hold),
    .core_in_reset (core_in_reset),
    .started       (core_started),
    .in_tdata      (in6_tdata),
    .in_tvalid     (in6_tvalid),
    .in_tready     (in6_tready),
    .out_tdata     (out6_tdata),
    .out_tvalid    (out6_tvalid),
    .out_tready    (out6_tready),
    .out_tag       (out6_tag),
    .out_restart   (out6_restart),
    .est_detect    (est6_detect),
    .est_valid     (est6_valid),
    .est_cfo       (est6_cfo)
  );

  mls_tb_band #(.BAND(5)) u_band5 (
    .clk           (clk),
    .core_hold     (core_hold),
    .core_in_reset (core_in_reset),
    .started       (core_started),
    .in_tdata      (in5_tdata),
    .in_tvalid     (in5_tvalid),
    .in_tready     (in5_tready),
    .out_tdata     (out5_tdata),
    .out_tvalid    (out5_tvalid),
    .out_tready    (out5_tready),
    .out_tag       (out5_tag),
    .out_restart   (out5_restart),
    .est_detect    (est5_detect),
    .est_valid     (est5_valid),
    .est_cfo       (est5_cfo)
  );

  mls_tb_axi u_axi (
    .clk     (clk),
    .aclk    (aclk),
    .aresetn (aresetn),
    .blocked (axi_blocked),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  mls_tb_tap u_tap (
    .tck (tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================

  string test_name = "workload";
  int    errors    = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR %s @%0d: %s", test_name, cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_band6.errors + u_band5.errors + u_axi.errors + u_tap.errors;
  endfunction

  task automatic finish();
    repeat (4) @(posedge clk);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Tests act at the falling clk edge, away from every edge the block uses
  task automatic clocks(input longint count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  // ===========================================================================
  // Tracker scoreboard
  // ===========================================================================

  // The tracker model runs in step with the block. Its inputs are est*_detect
  // with the angle that the detection model gave for it, and every register
  // write seen on the AXI port, applied WRITE_TO_TRACKER cycles after the
  // write completes there.
  bit     tracker_check    = 1'b1;
  bit     track_enable     = 1'b1;
  longint model_jumps      = 0;
  longint model_loads      = 0;
  longint seen_loads       = 0;
  longint latency_start    = -1;
  longint latency_max      = 0;
  longint latency_count    = 0;
  longint last_sfo_at      = -1;

  typedef struct {
    longint      at;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
  } write_event_t;

  typedef struct {
    longint      at;
    logic [23:0] nco6;
    logic [23:0] nco5;
    logic [23:0] offset;
    bit          jump;
  } load_event_t;

  write_event_t register_writes [$];
  load_event_t  expected_loads  [$];
  load_event_t  held_load         = '{0, '0, '0, '0, 1'b0};
  bit           estimate_mismatch = 1'b0;

  bit          monitor_aw   = 1'b0;
  bit          monitor_w    = 1'b0;
  logic [11:0] monitor_addr = '0;
  logic [31:0] monitor_data = '0;
  logic [3:0]  monitor_strb = '0;

  always @(posedge aclk) begin
    write_event_t event_now;
    if (!axi_seen[1]) begin
      monitor_aw = 1'b0;
      monitor_w  = 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        monitor_aw   = 1'b1;
        monitor_addr = s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        monitor_w    = 1'b1;
        monitor_data = s_axi_wdata;
        monitor_strb = s_axi_wstrb;
      end
      if (monitor_aw && monitor_w) begin
        event_now.at     = cycle + WRITE_TO_TRACKER;
        event_now.addr   = monitor_addr;
        event_now.data   = monitor_data;
        event_now.strobe = monitor_strb;
        register_writes.push_back(event_now);
        monitor_aw = 1'b0;
        monitor_w  = 1'b0;
      end
    end
  end

  function automatic longint merge24(longint old, logic [31:0] data, logic [3:0] strobe);
    logic [23:0] value;
    value = 24'(old);
    for (int b = 0; b < 3; b++) begin
      if (strobe[b]) begin
        value[8*b +: 8] = data[8*b +: 8];
      end
    end
    return longint'(value);
  endfunction

  longint sfo_meas [2] = '{0, 0};

  // Register values of the tracker after a core reset
  function automatic void tracker_registers_reset();
    sfo_meas[0] = 0;
    sfo_meas[1] = 0;
    mls_model_tracker::meas_ratio[0]     = register_reset(BAND6 + MEAS_RATIO);
    mls_model_tracker::meas_ratio[1]     = register_reset(BAND5 + MEAS_RATIO);
    mls_model_tracker::nco_ratio[0]      = register_reset(BAND6 + NCO_RATIO);
    mls_model_tracker::nco_ratio[1]      = register_reset(BAND5 + NCO_RATIO);
    mls_model_tracker::sfo_ratio[0]      = register_reset(BAND6 + SFO_RATIO);
    mls_model_tracker::sfo_ratio[1]      = register_reset(BAND5 + SFO_RATIO);
    mls_model_tracker::noise[0]          = register_reset(BAND6 + CFO_NOISE);
    mls_model_tracker::noise[1]          = register_reset(BAND5 + CFO_NOISE);
    mls_model_tracker::noise[2]          = register_reset(BAND6 + SFO_NOISE);
    mls_model_tracker::noise[3]          = register_reset(BAND5 + SFO_NOISE);
    mls_model_tracker::proc_noise_offset = register_reset(REG_PROC_NOISE_OFFSET);
    mls_model_tracker::proc_noise_drift  = register_reset(REG_PROC_NOISE_DRIFT);
    mls_model_tracker::predict_interval  = register_reset(REG_PREDICT_INTERVAL);
    mls_model_tracker::jump_threshold    = register_reset(REG_JUMP_THRESHOLD);
    mls_model_tracker::init_variance     = register_reset(REG_INIT_VARIANCE);
    track_enable = 1'b1;
    u_band6.detect_model.ddc_freq  = '0;
    u_band5.detect_model.ddc_freq  = '0;
    u_band6.detect_model.threshold = 8'h40;
    u_band5.detect_model.threshold = 8'h40;
    u_band6.detect_model.enable    = 1'b1;
    u_band5.detect_model.enable    = 1'b1;
  endfunction

  // Apply one register write; returns the SFO measurement it carries
  function automatic void apply_write(write_event_t w, inout bit sfo6, inout longint sfo6_value,
                                      inout bit sfo5, inout longint sfo5_value, inout bit reinit);
    int band;
    logic [11:0] offset;
    band   = (w.addr[11:8] == 4'h1) ? 0 : 1;
    offset = {4'h0, w.addr[7:0]};
    if (w.addr == REG_CTRL && w.strobe[0]) begin
      track_enable = w.data[2];
      u_band6.detect_model.enable = w.data[0];
      u_band5.detect_model.enable = w.data[1];
    end
    case (w.addr)
      REG_PROC_NOISE_OFFSET: mls_model_tracker::proc_noise_offset = merge24(mls_model_tracker::proc_noise_offset, w.data, w.strobe);
      REG_PROC_NOISE_DRIFT:  mls_model_tracker::proc_noise_drift  = merge24(mls_model_tracker::proc_noise_drift, w.data, w.strobe);
      REG_PREDICT_INTERVAL:  mls_model_tracker::predict_interval  = merge24(mls_model_tracker::predict_interval, w.data, w.strobe);
      REG_JUMP_THRESHOLD:    mls_model_tracker::jump_threshold    = merge24(mls_model_tracker::jump_threshold, w.data, w.strobe);
      REG_INIT_VARIANCE:     mls_model_tracker::init_variance     = merge24(mls_model_tracker::init_variance, w.data, w.strobe);
      REG_TRACK_CMD:         reinit = w.strobe[0] && w.data[0];
      default: ;
    endcase
    if (w.addr[11:8] == 4'h1 || w.addr[11:8] == 4'h2) begin
      case (offset)
        DDC_FREQ: begin
          if (band == 0) u_band6.detect_model.ddc_freq = 24'(merge24(longint'(u_band6.detect_model.ddc_freq), w.data, w.strobe));
          else           u_band5.detect_model.ddc_freq = 24'(merge24(longint'(u_band5.detect_model.ddc_freq), w.data, w.strobe));
        end
        DET_THRESHOLD: begin
          if (w.strobe[0]) begin
            if (band == 0) u_band6.detect_model.threshold = w.data[7:0];
            else           u_band5.detect_model.threshold = w.data[7:0];
          end
        end
        MEAS_RATIO: mls_model_tracker::meas_ratio[band] = merge24(mls_model_tracker::meas_ratio[band], w.data, w.strobe);
        NCO_RATIO:  mls_model_tracker::nco_ratio[band]  = merge24(mls_model_tracker::nco_ratio[band], w.data, w.strobe);
        SFO_RATIO:  mls_model_tracker::sfo_ratio[band]  = merge24(mls_model_tracker::sfo_ratio[band], w.data, w.strobe);
        CFO_NOISE:  mls_model_tracker::noise[band]      = merge24(mls_model_tracker::noise[band], w.data, w.strobe);
        SFO_NOISE:  mls_model_tracker::noise[2 + band]  = merge24(mls_model_tracker::noise[2 + band], w.data, w.strobe);
        SFO_MEAS: begin
          if (w.strobe[2:0] != 3'b000) begin
            sfo_meas[band] = merge24(sfo_meas[band], w.data, w.strobe);
            if (band == 0) begin
              sfo6       = 1'b1;
              sfo6_value = longint'($signed(24'(sfo_meas[0])));
            end else begin
              sfo5       = 1'b1;
              sfo5_value = longint'($signed(24'(sfo_meas[1])));
            end
          end
        end
        default: ;
      endcase
    end
  endfunction

  always @(posedge clk) begin
    bit          sfo6;
    bit          sfo5;
    bit          reinit;
    longint      sfo6_value;
    longint      sfo5_value;
    longint      angle6;
    longint      angle5;
    bit          was_busy;
    load_event_t load;

    sfo6       = 1'b0;
    sfo5       = 1'b0;
    reinit     = 1'b0;
    sfo6_value = 0;
    sfo5_value = 0;
    angle6     = 0;
    angle5     = 0;

    // the register file follows the synchronized core reset, the tracker the
    // core hold as well
    if (!core_seen[CORE_RESET_DELAY - 1]) begin
      tracker_registers_reset();
      model_jumps     = 0;
      u_band6.detects = 0;
      u_band5.detects = 0;
      u_band6.restarts_counted = 0;
      u_band5.restarts_counted = 0;
      register_writes.delete();
    end
    while (register_writes.size() > 0 && register_writes[0].at <= cycle) begin
      apply_write(register_writes.pop_front(), sfo6, sfo6_value, sfo5, sfo5_value, reinit);
      if (sfo6 || sfo5) begin
        last_sfo_at = cycle;
      end
    end
    if (est6_detect) begin
      angle6 = longint'(u_band6.take_estimate());
    end
    if (est5_detect) begin
      angle5 = longint'(u_band5.take_estimate());
    end

    if (core_in_reset) begin
      mls_model_tracker::reset();
      expected_loads.delete();
      latency_start = -1;
    end else begin
      was_busy = mls_model_tracker::busy;
      if ((est6_detect || est5_detect) && !was_busy && track_enable && latency_start < 0) begin
        latency_start = cycle;
      end
      mls_model_tracker::clock(est6_detect, angle6, est5_detect, angle5, sfo6, sfo6_value,
                               sfo5, sfo5_value, track_enable, reinit);
      if (mls_model_tracker::nco_load) begin
        load.at     = cycle + LOAD_TO_VALID;
        load.nco6   = 24'(mls_model_tracker::nco6_freq);
        load.nco5   = 24'(mls_model_tracker::nco5_freq);
        load.offset = 24'(mls_model_tracker::offset);
        load.jump   = mls_model_tracker::jump;
        expected_loads.push_back(load);
        model_loads++;
        if (load.jump) begin
          model_jumps++;
        end
      end
    end

    // loads seen at the ports
    if (!core_in_reset && core_started && tracker_check) begin
      if (expected_loads.size() > 0 && expected_loads[0].at == cycle) begin
        load = expected_loads.pop_front();
        if (!est6_valid || !est5_valid) begin
          fail($sformatf("est6_valid %b est5_valid %b where the tracker model loads", est6_valid, est5_valid));
        end else if (est6_cfo !== load.nco6 || est5_cfo !== load.nco5 || est6_sfo !== load.offset
                     || est5_sfo !== load.offset) begin
          fail($sformatf("load cfo %h %h sfo %h %h, model %h %h sfo %h", est6_cfo, est5_cfo, est6_sfo,
                         est5_sfo, load.nco6, load.nco5, load.offset));
        end
        held_load = load;
      end else if (est6_valid || est5_valid) begin
        fail($sformatf("est6_valid %b est5_valid %b without a load of the tracker model", est6_valid, est5_valid));
      end else if (expected_loads.size() > 0 && expected_loads[0].at < cycle) begin
        void'(expected_loads.pop_front());
        fail("tracker model load not seen at the ports");
      end

      // the estimate outputs hold their last load, 0 after a reset
      if (!mbist_hold && (est6_cfo !== held_load.nco6 || est5_cfo !== held_load.nco5
                          || est6_sfo !== held_load.offset || est5_sfo !== held_load.offset)) begin
        if (!estimate_mismatch) begin
          fail($sformatf("estimate outputs %h %h %h %h changed from the last load %h %h %h", est6_cfo, est5_cfo,
                         est6_sfo, est5_sfo, held_load.nco6, held_load.nco5, held_load.offset));
        end
        estimate_mismatch = 1'b1;
      end else begin
        estimate_mismatch = 1'b0;
      end
    end
    if (core_in_reset) begin
      held_load.nco6   = '0;
      held_load.nco5   = '0;
      held_load.offset = '0;
    end

    // update latency with the tracker idle
    if (est6_valid && est5_valid && !core_in_reset && core_started) begin
      seen_loads++;
      if (latency_start >= 0) begin
        latency_count++;
        if (cycle - latency_start > latency_max) begin
          latency_max = cycle - latency_start;
        end
        latency_start = -1;
      end
    end
  end

  // ===========================================================================
  // Register table
  // ===========================================================================

  localparam int ACCESS_RW = 0;
  localparam int ACCESS_RO = 1;
  localparam int ACCESS_WO = 2;

  typedef struct {
    logic [11:0] addr;
    int          access;
    logic [31:0] mask;
    logic [31:0] reset;
    bit          reset_known;
  } register_t;

  register_t registers [$];

  function automatic void add_register(logic [11:0] addr, int access, logic [31:0] mask,
                                       logic [31:0] reset, bit reset_known);
    register_t entry;
    entry.addr        = addr;
    entry.access      = access;
    entry.mask        = mask;
    entry.reset       = reset;
    entry.reset_known = reset_known;
    registers.push_back(entry);
  endfunction

  initial begin
    add_register(REG_ID,                ACCESS_RO, 32'hFFFFFFFF, 32'h4D4C5301, 1'b1);
    add_register(REG_CTRL,              ACCESS_RW, 32'h00000007, 32'h00000007, 1'b1);
    add_register(REG_STATUS,            ACCESS_RO, 32'h0000000F, 32'h00000000, 1'b0);
    add_register(REG_JUMP_COUNT,        ACCESS_RO, 32'h0000FFFF, 32'h00000000, 1'b1);
    for (int b = 0; b < 2; b++) begin
      logic [11:0] base;
      base = (b == 0) ? BAND6 : BAND5;
      add_register(base + DDC_FREQ,      ACCESS_RW, 32'h00FFFFFF, 32'h00000000, 1'b1);
      add_register(base + DET_THRESHOLD, ACCESS_RW, 32'h000000FF, 32'h00000040, 1'b1);
      add_register(base + MEAS_RATIO,    ACCESS_RW, 32'h00FFFFFF, (b == 0) ? 32'h00D1E85B : 32'h00F15010, 1'b1);
      add_register(base + NCO_RATIO,     ACCESS_RW, 32'h00FFFFFF, (b == 0) ? 32'h005004FB : 32'h0089A027, 1'b1);
      add_register(base + SFO_RATIO,     ACCESS_RW, 32'h00FFFFFF, 32'h00400000, 1'b1);
      add_register(base + CFO_NOISE,     ACCESS_RW, 32'h00FFFFFF, 32'h00004000, 1'b1);
      add_register(base + SFO_NOISE,     ACCESS_RW, 32'h00FFFFFF, 32'h00000A3D, 1'b1);
      add_register(base + SFO_MEAS,      ACCESS_RW, 32'h00FFFFFF, 32'h00000000, 1'b1);
      add_register(base + EST_COUNT,     ACCESS_RO, 32'h0000FFFF, 32'h00000000, 1'b1);
      add_register(base + EST_ANGLE,     ACCESS_RO, 32'h0000FFFF, 32'h00000000, 1'b1);
      add_register(base + NCO_FREQ,      ACCESS_RO, 32'h00FFFFFF, 32'h00000000, 1'b1);
      add_register(base + REPLAY_COUNT,  ACCESS_RO, 32'h0000FFFF, 32'h00000000, 1'b1);
    end
    add_register(REG_PROC_NOISE_OFFSET, ACCESS_RW, 32'h00FFFFFF, 32'h00000007, 1'b1);
    add_register(REG_PROC_NOISE_DRIFT,  ACCESS_RW, 32'h00FFFFFF, 32'h00000001, 1'b1);
    add_register(REG_PREDICT_INTERVAL,  ACCESS_RW, 32'h00FFFFFF, 32'h00000000, 1'b1);
    add_register(REG_JUMP_THRESHOLD,    ACCESS_RW, 32'h00FFFFFF, 32'h00008000, 1'b1);
    add_register(REG_INIT_VARIANCE,     ACCESS_RW, 32'h00FFFFFF, 32'h00640000, 1'b1);
    add_register(REG_TRACK_CMD,         ACCESS_WO, 32'h00000001, 32'h00000000, 1'b1);
    add_register(REG_STATE_OFFSET,      ACCESS_RO, 32'h00FFFFFF, 32'h00000000, 1'b1);
    add_register(REG_STATE_DRIFT,       ACCESS_RO, 32'h00FFFFFF, 32'h00000000, 1'b1);
    add_register(REG_COV00,             ACCESS_RO, 32'h00FFFFFF, 32'h00640000, 1'b1);
    add_register(REG_COV01,             ACCESS_RO, 32'h00FFFFFF, 32'h00000000, 1'b1);
    add_register(REG_COV11,             ACCESS_RO, 32'h00FFFFFF, 32'h00640000, 1'b1);
  end

  function automatic longint register_reset(logic [11:0] addr);
    foreach (registers[i]) begin
      if (registers[i].addr == addr) begin
        return longint'(registers[i].reset);
      end
    end
    return 0;
  endfunction

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic power_up(input bit tap_enabled);
    rst_n   = 1'b0;
    aresetn = 1'b0;
    trst_n  = 1'b0;
    clocks(4 * CORE_RESET_CYCLES);
    u_axi.point();
    rst_n   = 1'b1;
    aresetn = 1'b1;
    if (tap_enabled) begin
      trst_n = 1'b1;
    end
    clocks(8);
  endtask

  function automatic logic [31:0] frequency_word(real offset_mhz, real rate_mhz);
    return 32'(24'($rtoi(offset_mhz / rate_mhz * 16777216.0)));
  endfunction

  // Detection and tracker registers. A low threshold turns every
  // measurement into a jump.
  task automatic configure(input logic [23:0] jump_threshold, input bit detect);
    u_axi.write_ok(REG_CTRL, detect ? 32'h7 : 32'h4);
    u_axi.write_ok(BAND6 + DDC_FREQ, frequency_word(u_band6.primary_mhz, 320.0));
    u_axi.write_ok(BAND5 + DDC_FREQ, frequency_word(u_band5.primary_mhz, 160.0));
    u_axi.write_ok(BAND6 + DET_THRESHOLD, 32'h99);
    u_axi.write_ok(BAND5 + DET_THRESHOLD, 32'h99);
    u_axi.write_ok(BAND6 + MEAS_RATIO, 32'h00D1E85B);
    u_axi.write_ok(BAND5 + MEAS_RATIO, 32'h00F15010);
    u_axi.write_ok(BAND6 + NCO_RATIO, 32'h005004FB);
    u_axi.write_ok(BAND5 + NCO_RATIO, 32'h0089A027);
    u_axi.write_ok(BAND6 + SFO_RATIO, 32'h00400000);
    u_axi.write_ok(BAND5 + SFO_RATIO, 32'h00400000);
    u_axi.write_ok(BAND6 + CFO_NOISE, 32'h00004000);
    u_axi.write_ok(BAND5 + CFO_NOISE, 32'h00004000);
    u_axi.write_ok(BAND6 + SFO_NOISE, 32'h00000A3D);
    u_axi.write_ok(BAND5 + SFO_NOISE, 32'h00000A3D);
    u_axi.write_ok(REG_PROC_NOISE_OFFSET, 32'h7);
    u_axi.write_ok(REG_PROC_NOISE_DRIFT, 32'h1);
    u_axi.write_ok(REG_PREDICT_INTERVAL, 32'h0);
    u_axi.write_ok(REG_INIT_VARIANCE, 32'h00640000);
    u_axi.write_ok(REG_JUMP_THRESHOLD, 32'(jump_threshold));
    reinit_tracker();
  endtask

  task automatic sfo_write(input int band, input logic [23:0] value);
    u_axi.write_ok(((band == 6) ? BAND6 : BAND5) + SFO_MEAS, 32'(value));
  endtask

  task automatic reinit_tracker();
    u_axi.write_ok(REG_TRACK_CMD, 32'h1);
    clocks(120);
  endtask

  task automatic start_streams(input int offer, input int content);
    u_band6.content_mode = content;
    u_band5.content_mode = content;
    u_band6.restart_schedule();
    u_band5.restart_schedule();
    u_band6.offer_mode = offer;
    u_band5.offer_mode = offer;
  endtask

  task automatic stop_streams();
    u_band6.offer_mode = u_band6.OFFER_OFF;
    u_band5.offer_mode = u_band5.OFFER_OFF;
  endtask

  task automatic set_ready(input int mode);
    u_band6.ready_mode = mode;
    u_band5.ready_mode = mode;
  endtask

  // Wait until every replay started has caught up, on both bands
  task automatic wait_caught_up(input longint limit);
    longint waited;
    waited = 0;
    clocks(40);
    while ((u_band6.catching_up || u_band5.catching_up) && waited < limit) begin
      clocks(16);
      waited += 16;
    end
    if (waited >= limit) begin
      fail($sformatf("replay did not catch up: band6 %0d band5 %0d, latency limits %0d %0d",
                     u_band6.catching_up, u_band5.catching_up, u_band6.live_lag_limit, u_band5.live_lag_limit));
    end
  endtask

  task automatic wait_restarts(input longint band6_count, input longint band5_count, input longint limit);
    longint waited;
    waited = 0;
    while ((u_band6.restarts < band6_count || u_band5.restarts < band5_count) && waited < limit) begin
      clocks(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("restart beats %0d %0d, expected %0d %0d", u_band6.restarts, u_band5.restarts,
                     band6_count, band5_count));
    end
  endtask

  // Drain the outputs with the inputs stopped, then compare the counts
  task automatic drain_and_compare();
    stop_streams();
    set_ready(u_band6.READY_HIGH);
    wait_caught_up(20000);
    clocks(400);
    if (u_band6.expect_valid && 16'(u_band6.expect_tag) != 16'(u_band6.accepted)) begin
      fail($sformatf("band6 delivered up to tag %0d of %0d accepted", 16'(u_band6.expect_tag), 16'(u_band6.accepted)));
    end
    if (u_band5.expect_valid && 16'(u_band5.expect_tag) != 16'(u_band5.accepted)) begin
      fail($sformatf("band5 delivered up to tag %0d of %0d accepted", 16'(u_band5.expect_tag), 16'(u_band5.accepted)));
    end
    if (u_band6.lost + u_band6.accepted - u_band6.unsent != 0 || u_band5.lost + u_band5.accepted - u_band5.unsent != 0) begin
      fail($sformatf("accepted samples that never left: band6 %0d, band5 %0d",
                     u_band6.lost + u_band6.accepted - u_band6.unsent, u_band5.lost + u_band5.accepted - u_band5.unsent));
    end
  endtask

  // Counters of the register file against the bench
  task automatic compare_counters();
    logic [31:0] data;
    clocks(64);
    u_axi.read_ok(REG_JUMP_COUNT, data);
    if (data[15:0] != 16'(model_jumps)) begin
      fail($sformatf("JUMP_COUNT %0d, tracker model %0d", data[15:0], model_jumps));
    end
    u_axi.read_ok(BAND6 + REPLAY_COUNT, data);
    if (data[15:0] != 16'(u_band6.restarts_counted)) begin
      fail($sformatf("band6 REPLAY_COUNT %0d, restart beats %0d", data[15:0], u_band6.restarts_counted));
    end
    u_axi.read_ok(BAND5 + REPLAY_COUNT, data);
    if (data[15:0] != 16'(u_band5.restarts_counted)) begin
      fail($sformatf("band5 REPLAY_COUNT %0d, restart beats %0d", data[15:0], u_band5.restarts_counted));
    end
    u_axi.read_ok(BAND6 + EST_COUNT, data);
    if (data[15:0] != 16'(u_band6.detects)) begin
      fail($sformatf("band6 EST_COUNT %0d, est6_detect pulses %0d", data[15:0], u_band6.detects));
    end
    u_axi.read_ok(BAND5 + EST_COUNT, data);
    if (data[15:0] != 16'(u_band5.detects)) begin
      fail($sformatf("band5 EST_COUNT %0d, est5_detect pulses %0d", data[15:0], u_band5.detects));
    end
    if (u_band6.detect_check && u_band6.detects > 0) begin
      u_axi.expect_read(BAND6 + EST_ANGLE, 32'hFFFF, 32'(u_band6.last_angle), "band6 EST_ANGLE");
    end
    if (u_band5.detect_check && u_band5.detects > 0) begin
      u_axi.expect_read(BAND5 + EST_ANGLE, 32'hFFFF, 32'(u_band5.last_angle), "band5 EST_ANGLE");
    end
    u_axi.expect_read(BAND6 + NCO_FREQ, 32'hFFFFFF, 32'(u_band6.freq_loaded), "band6 NCO_FREQ");
    u_axi.expect_read(BAND5 + NCO_FREQ, 32'hFFFFFF, 32'(u_band5.freq_loaded), "band5 NCO_FREQ");
    if (u_band6.model_estimates != u_band6.detects || u_band5.model_estimates != u_band5.detects) begin
      if (u_band6.detect_check || u_band5.detect_check) begin
        fail($sformatf("estimates seen %0d %0d, detection model %0d %0d", u_band6.detects, u_band5.detects,
                       u_band6.model_estimates, u_band5.model_estimates));
      end
    end
  endtask

  // ===========================================================================
  // workload
  // ===========================================================================

  task automatic test_workload();
    longint start6;
    longint start5;
    real    start_ns;
    real    span_us;
    real    peak_start;
    real    peak_end;
    longint packet6;
    longint packet5;
    longint restarts6;
    longint restarts5;

    power_up(1'b0);
    configure(24'h000100, 1'b1);
    u_band6.detect_check = 1'b1;
    u_band5.detect_check = 1'b1;
    set_ready(u_band6.READY_HIGH);
    start_streams(u_band6.OFFER_HELD, u_band6.CONTENT_NOISE);

    // sustained rate, after the rings have filled
    clocks(6600);
    start6   = u_band6.accepted_total;
    start5   = u_band5.accepted_total;
    start_ns = $realtime;
    clocks(4000);
    span_us  = ($realtime - start_ns) / 1000.0;
    $display("FIGURE in6_msps %0.1f", real'(u_band6.accepted_total - start6) / span_us);
    $display("FIGURE in5_msps %0.1f", real'(u_band5.accepted_total - start5) / span_us);

    // peak: a packet on each link, whose estimates jump and replay all chains
    restarts6 = u_band6.restarts;
    restarts5 = u_band5.restarts;
    packet6   = u_band6.stream_index + 64;
    packet5   = u_band5.stream_index + 32;
    u_band6.add_packet(packet6, 20.0, 0.0, 500.0);
    u_band5.add_packet(packet5, 20.0, 0.0, 500.0);
    wait_restarts(restarts6 + 1, restarts5 + 1, 12000);

    // the window is the first stretch in which all four chains replay
    peak_start = 0.0;
    peak_end   = 0.0;
    for (int waited = 0; waited < 6000 && peak_end == 0.0; waited++) begin
      if (u_band6.catching_up && u_band5.catching_up && peak_start == 0.0) begin
        peak_start = $realtime;
      end
      if (!(u_band6.catching_up && u_band5.catching_up) && peak_start != 0.0) begin
        peak_end = $realtime;
      end
      clocks(1);
    end
    $display("FIGURE peak_start_ns %0.1f", peak_start);
    $display("FIGURE peak_end_ns %0.1f", peak_end);
    if (u_band6.stream_index >= packet6 + u_band6.packet_samples()
        || u_band5.stream_index >= packet5 + u_band5.packet_samples() || peak_end <= peak_start) begin
      fail("peak window is not inside both packets");
    end

    wait_caught_up(6000);
    clocks(6000);
    drain_and_compare();
    compare_counters();
  endtask

  // ===========================================================================
  // replay
  // ===========================================================================

  // Jumps come from sampling-offset writes with a jump threshold of zero.
  task automatic test_replay();
    longint restarts6;
    longint restarts5;

    power_up(1'b0);
    configure(24'h000000, 1'b0);
    u_band6.detect_check = 1'b1;
    u_band5.detect_check = 1'b1;
    set_ready(u_band6.READY_HIGH);
    start_streams(u_band6.OFFER_PACED, u_band6.CONTENT_RANDOM);
    clocks(6000);
    u_band6.clear_live_lag();
    u_band5.clear_live_lag();
    clocks(800);

    // full replay at 320 Msps with out6_tready high
    u_band6.set_live_lag(0);
    u_band5.set_live_lag(0);
    sfo_write(6, 24'h050000);
    wait_restarts(1, 1, 200);
    u_axi.expect_read(REG_STATUS, 32'h6, 32'h6, "STATUS during a replay of both bands");
    wait_caught_up(4000);
    $display("FIGURE replay_catchup_cycles %0d", u_band6.catchup_max);
    if (u_band6.since_restart < 1024) begin
      fail("replay shorter than the ring");
    end

    // jump during a replay
    restarts6 = u_band6.restarts;
    restarts5 = u_band5.restarts;
    clocks(200);
    sfo_write(6, 24'hFB0000);
    wait_restarts(restarts6 + 1, restarts5 + 1, 200);
    clocks(500);
    sfo_write(5, 24'h030000);
    wait_restarts(restarts6 + 2, restarts5 + 2, 400);
    wait_caught_up(4000);

    // out6_tready low at a replay start: up to the ring's own tolerance the
    // input must not notice, 40 cycles is reported, and 400 cycles must
    // reach a full ring and hold the input
    foreach (REPLAY_STALLS[i]) begin
      u_band6.low_run_max = 0;
      sfo_write(6, (i % 2 == 0) ? 24'h020000 : 24'hFD0000);
      while (!est6_valid) begin
        clocks(1);
      end
      u_band6.ready_mode = u_band6.READY_LOW;
      clocks(REPLAY_STALLS[i]);
      u_band6.ready_mode = u_band6.READY_HIGH;
      wait_caught_up(4000);
      $display("out6_tready low for %0d cycles at a replay start: in6_tready low for up to %0d cycles",
               REPLAY_STALLS[i], u_band6.low_run_max);
      if (REPLAY_STALLS[i] <= REPLAY_STALL_FREE && u_band6.low_run_max > 2 * 3) begin
        fail($sformatf("in6_tready fell in %0d cycles of out6_tready low at a replay start", REPLAY_STALLS[i]));
      end
      if (REPLAY_STALLS[i] >= 400 && u_band6.low_run_max <= 2 * 3) begin
        fail($sformatf("in6_tready did not fall in %0d cycles of out6_tready low at a replay start", REPLAY_STALLS[i]));
      end
    end

    // out6_tready low in live operation, within the ring's tolerance and
    // beyond it
    for (int i = 0; i < 2; i++) begin
      u_band6.restart_schedule();
      clocks(2000);
      u_band6.low_run_max = 0;
      u_band6.ready_mode = u_band6.READY_LOW;
      clocks((i == 0) ? LIVE_STALL_FREE : 3300);
      u_band6.ready_mode = u_band6.READY_HIGH;
      clocks(2000);
      $display("out6_tready low for %0d cycles live: in6_tready low for up to %0d cycles",
               (i == 0) ? LIVE_STALL_FREE : 3300, u_band6.low_run_max);
      if (i == 0 && u_band6.low_run_max > 2 * 3) begin
        fail("in6_tready fell within the ring's tolerance of out6_tready low");
      end
      if (i == 1 && u_band6.low_run_max <= 2 * 3) begin
        fail("in6_tready did not fall in 3,300 cycles of out6_tready low");
      end
    end

    // replay starting under backpressure with fetched samples pending
    u_band6.ready_percent = 40;
    u_band5.ready_percent = 40;
    set_ready(u_band6.READY_RANDOM);
    clocks(1500);
    restarts6 = u_band6.restarts;
    restarts5 = u_band5.restarts;
    sfo_write(6, 24'h010000);
    wait_restarts(restarts6 + 1, restarts5 + 1, 2000);
    clocks(3000);
    set_ready(u_band6.READY_HIGH);
    wait_caught_up(6000);

    // core reset, 300 samples, then a jump
    pulse_core_reset(CORE_RESET_CYCLES);
    configure(24'h000000, 1'b0);
    while (u_band6.accepted < 300) begin
      clocks(1);
    end
    restarts6 = u_band6.restarts;
    restarts5 = u_band5.restarts;
    sfo_write(6, 24'h040000);
    wait_restarts(restarts6 + 1, restarts5 + 1, 200);
    if (u_band6.restart_tag != 0 || u_band5.restart_tag != 0) begin
      fail($sformatf("after a core reset the replay starts at tags %0d and %0d", u_band6.restart_tag,
                     u_band5.restart_tag));
    end
    wait_caught_up(4000);

    drain_and_compare();
    compare_counters();
  endtask

  // ===========================================================================
  // replay_offsets
  // ===========================================================================

  // The paced source repeats every 25 cycles on both links. Jump j is
  // written at the aclk edge that lies j cycles into the pattern, so the 25
  // jumps cover every offset of both patterns.
  task automatic test_replay_offsets();
    longint anchor;
    longint target;
    longint restarts6;
    longint restarts5;

    power_up(1'b0);
    configure(24'h000000, 1'b0);
    u_band6.detect_check = 1'b1;
    u_band5.detect_check = 1'b1;
    set_ready(u_band6.READY_HIGH);
    start_streams(u_band6.OFFER_PACED, u_band6.CONTENT_RANDOM);
    anchor = u_band6.anchor_cycle;
    u_band5.align(u_band5.stream_index, anchor);
    clocks(6800);

    for (int j = 0; j < 25; j++) begin
      @(posedge aclk);
      target = cycle + 60;
      while ((target - anchor) % 25 != j || (target - cycle) % 2 != 0) begin
        target++;
      end
      while (cycle < target) begin
        @(posedge aclk);
      end
      restarts6 = u_band6.restarts;
      restarts5 = u_band5.restarts;
      sfo_write(6, (j % 2 == 0) ? 24'h020000 : 24'hFE0000);
      wait_restarts(restarts6 + 1, restarts5 + 1, 400);
      wait_caught_up(4000);
      if (u_band6.since_restart < 1024 || u_band5.since_restart < 1024) begin
        fail($sformatf("offset %0d: replays of %0d and %0d beats", j, u_band6.since_restart, u_band5.since_restart));
      end
    end

    drain_and_compare();
    compare_counters();
  endtask

  // ===========================================================================
  // replay_stall
  // ===========================================================================

  // A ring stalled for long holds up to 1,027 unfetched samples, three more
  // than its 1,024 valid ones. A replay then must not skip the oldest of
  // them, so the restart beat must carry the oldest tag that has not left.

  localparam int STALL_TRIALS = 6;
  localparam int STALL_LIMIT  = 9000;

  // Hold both outputs low until both rings refuse input
  task automatic stall_until_full();
    longint waited;
    set_ready(u_band6.READY_LOW);
    waited = 0;
    while ((u_band6.low_run < 40 || u_band5.low_run < 40) && waited < STALL_LIMIT) begin
      clocks(1);
      waited++;
    end
    if (waited >= STALL_LIMIT) begin
      fail($sformatf("input still taken after %0d cycles of output stall", STALL_LIMIT));
    end
  endtask

  // One jump, which replays both bands, seen through its load
  task automatic stall_jump(input logic [23:0] value);
    longint waited;
    sfo_write(6, value);
    waited = 0;
    while (!est6_valid && waited < 2000) begin
      clocks(1);
      waited++;
    end
    if (!est6_valid) begin
      fail("jump without a load");
    end
    clocks(1);
  endtask

  // Restart beats since 'restarts6' and 'restarts5', the last of them at the
  // oldest tag that had not left
  task automatic expect_stall_restart(input string what, input longint restarts6, input longint restarts5,
                                      input longint count);
    wait_restarts(restarts6 + count, restarts5 + count, 2000);
    wait_caught_up(6000);
    $display("%s: band6 restart tag %0d, oldest unsent %0d; band5 restart tag %0d, oldest unsent %0d", what,
             u_band6.restart_tag, 16'(u_band6.restart_unsent), u_band5.restart_tag, 16'(u_band5.restart_unsent));
    if (u_band6.restarts != restarts6 + count || u_band5.restarts != restarts5 + count) begin
      fail($sformatf("%s: %0d and %0d restart beats, expected %0d", what, u_band6.restarts - restarts6,
                     u_band5.restarts - restarts5, count));
    end
    if (u_band6.restart_gap != 0 || u_band5.restart_gap != 0) begin
      fail($sformatf("%s: restart tags %0d and %0d, oldest tags not sent %0d and %0d", what, u_band6.restart_tag,
                     u_band5.restart_tag, 16'(u_band6.restart_unsent), 16'(u_band5.restart_unsent)));
    end
  endtask

  // The transaction model, with tags 4 to 1,030 not sent and its window
  // at tag 7, must refuse a restart beat there and take one at tag 4
  function automatic void ring_model_skip();
    mls_model_ring::ring_model ring;
    string message;
    ring = new(8);
    for (int i = 0; i < 1031; i++) begin
      void'(ring.accept(16'(i)));
    end
    for (int i = 0; i < 4; i++) begin
      message = ring.check(16'(i), 1'b0);
      if (message != "") begin
        fail($sformatf("ring model: %s", message));
      end
    end
    ring.replay();

    message = ring.check(16'd7, 1'b1);
    $display("ring model, restart beat at tag 7: %s", message);
    if (message == "") begin
      fail("ring model took a restart beat that skips tags 4 to 6");
    end

    if (ring.oldest_tag() != 16'd4) begin
      fail($sformatf("ring model expects the restart beat at tag %0d, not 4", ring.oldest_tag()));
    end
    message = ring.check(16'd4, 1'b1);
    for (int i = 5; i < 1031 && message == ""; i++) begin
      message = ring.check(16'(i), 1'b0);
    end
    if (message == "") begin
      message = ring.drained();
    end
    if (message != "") begin
      fail($sformatf("ring model, replay from tag 4: %s", message));
    end
  endfunction

  task automatic test_replay_stall();
    longint restarts6;
    longint restarts5;

    ring_model_skip();

    power_up(1'b0);
    configure(24'h000000, 1'b0);
    u_band6.detect_check = 1'b1;
    u_band5.detect_check = 1'b1;
    set_ready(u_band6.READY_HIGH);
    start_streams(u_band6.OFFER_PACED, u_band6.CONTENT_RANDOM);
    clocks(1200);
    u_band6.clear_live_lag();
    u_band5.clear_live_lag();
    clocks(800);
    u_band6.set_live_lag(0);
    u_band5.set_live_lag(0);

    // one jump per stall, at several phases of the input
    for (int i = 0; i < STALL_TRIALS; i++) begin
      clocks(1500 + 300 * i);
      restarts6 = u_band6.restarts;
      restarts5 = u_band5.restarts;
      stall_until_full();
      stall_jump((i % 2 == 0) ? 24'h090000 : 24'hF70000);
      clocks(20 + 36 * i);
      set_ready(u_band6.READY_HIGH);
      expect_stall_restart($sformatf("stall %0d", i), restarts6, restarts5, 1);
    end

    // two jumps in one stall, whose pulses merge
    clocks(2000);
    restarts6 = u_band6.restarts;
    restarts5 = u_band5.restarts;
    stall_until_full();
    stall_jump(24'h090000);
    clocks(300);
    stall_jump(24'hF70000);
    clocks(100);
    set_ready(u_band6.READY_HIGH);
    expect_stall_restart("two jumps in one stall", restarts6, restarts5, 1);

    // output low from a core reset, a jump while the rings hold their first
    // few samples, a second once they are full: the first restart beat waits
    // in the FIFO meanwhile
    stop_streams();
    clocks(40);
    pulse_core_reset(CORE_RESET_CYCLES);
    configure(24'h000000, 1'b0);
    set_ready(u_band6.READY_LOW);
    restarts6 = u_band6.restarts;
    restarts5 = u_band5.restarts;
    start_streams(u_band6.OFFER_PACED, u_band6.CONTENT_RANDOM);
    stall_jump(24'h090000);
    $display("first jump after %0d and %0d samples", u_band6.accepted, u_band5.accepted);
    stall_until_full();
    stall_jump(24'hF70000);
    clocks(60);

    // The bands judge a restart tag against the last load only, and the
    // first restart beat leaves after the second load, so it is checked here.
    u_band6.check_restart = 1'b0;
    u_band5.check_restart = 1'b0;
    u_band6.restart_log.delete();
    u_band5.restart_log.delete();
    set_ready(u_band6.READY_HIGH);
    expect_stall_restart("jump early and late in a stall from reset", restarts6, restarts5, 2);
    if (u_band6.restart_log.size() == 0 || u_band5.restart_log.size() == 0
        || u_band6.restart_log[0] != 0 || u_band5.restart_log[0] != 0) begin
      fail("the first replay after a core reset does not start at tag 0");
    end
    u_band6.check_restart = 1'b1;
    u_band5.check_restart = 1'b1;

    // output low from a core reset, one jump once the rings are full
    stop_streams();
    clocks(40);
    pulse_core_reset(CORE_RESET_CYCLES);
    configure(24'h000000, 1'b0);
    set_ready(u_band6.READY_LOW);
    restarts6 = u_band6.restarts;
    restarts5 = u_band5.restarts;
    start_streams(u_band6.OFFER_PACED, u_band6.CONTENT_RANDOM);
    stall_until_full();
    stall_jump(24'h090000);
    clocks(150);
    set_ready(u_band6.READY_HIGH);
    expect_stall_restart("one jump in a stall from reset", restarts6, restarts5, 1);

    drain_and_compare();
    compare_counters();
  endtask

  // ===========================================================================
  // tracker
  // ===========================================================================

  // Both links see the same short training field, started so that their
  // estimates reach the tracker delta cycles apart. Packets start on
  // sample indices that repeat the DDC mixer phase, so every trial gives
  // the same estimate at the same distance from its anchor.
  longint offset6      = 0;
  longint offset5      = 0;
  longint next_packet6 = 0;
  longint next_packet5 = 0;

  task automatic packet_pair(input longint delta, input bit with_sfo, input bit band6_on, input bit band5_on,
                             input real ppm, input real shift_khz = 0.0, input bit [1:0] chains = 2'b11,
                             input real level = 500.0);
    longint start6;
    longint start5;
    longint at;
    longint detects6;
    longint detects5;
    longint shift;

    detects6 = u_band6.detects;
    detects5 = u_band5.detects;
    // The trigger re-arms after 64 quiet detector samples, which follow the
    // 64 samples of window and lag, so packets on a band are spaced by their
    // own length plus 136 detector samples.
    start6 = ((u_band6.stream_index + 200) / 32 + 1) * 32;
    start5 = ((u_band5.stream_index + 100) / 32 + 1) * 32;
    if (start6 < next_packet6) start6 = ((next_packet6 + 31) / 32) * 32;
    if (start5 < next_packet5) start5 = ((next_packet5 + 31) / 32) * 32;
    at = cycle + 800;
    if (at < cycle + (start6 - u_band6.stream_index) * 25 / 8 + 100) at = cycle + (start6 - u_band6.stream_index) * 25 / 8 + 100;
    if (at < cycle + (start5 - u_band5.stream_index) * 25 / 4 + 100) at = cycle + (start5 - u_band5.stream_index) * 25 / 4 + 100;
    next_packet6 = start6 + (u_band6.packet_length + 136) * 16;
    next_packet5 = start5 + (u_band5.packet_length + 136) * 8;
    shift  = delta - (offset5 - offset6);

    // An SFO write completes at an aclk edge, which has an even number in
    // this count, WRITE_TO_TRACKER cycles before it reaches the tracker.
    if (with_sfo && (at + offset6 - WRITE_TO_TRACKER) % 2 != 0) begin
      at++;
    end
    u_band6.align(start6, at);
    u_band5.align(start5, at + shift);
    if (band6_on) u_band6.add_packet(start6, ppm, shift_khz, level, chains);
    if (band5_on) u_band5.add_packet(start5, ppm, shift_khz, level, chains);

    if (with_sfo) begin
      while (cycle < at + offset6 - WRITE_TO_TRACKER - 1) begin
        clocks(1);
      end
      sfo_write(5, 24'h140000);
      if (last_sfo_at != u_band6.detect_cycle) begin
        fail($sformatf("SFO write reached the tracker at %0d, the estimate at %0d", last_sfo_at,
                       u_band6.detect_cycle));
      end
    end
    while ((band6_on && u_band6.detects == detects6) || (band5_on && u_band5.detects == detects5)) begin
      clocks(1);
      if (cycle > at + 12000) begin
        fail("packet not detected");
        break;
      end
    end
    if (band6_on) offset6 = u_band6.detect_cycle - at;
    if (band5_on) offset5 = u_band5.detect_cycle - at - shift;
    if (band6_on && band5_on && u_band5.detect_cycle - u_band6.detect_cycle != delta) begin
      fail($sformatf("estimates %0d cycles apart, %0d intended", u_band5.detect_cycle - u_band6.detect_cycle, delta));
    end
    if (band6_on) u_axi.expect_read(BAND6 + EST_ANGLE, 32'hFFFF, 32'(u_band6.last_angle), "band6 EST_ANGLE");
    if (band5_on) u_axi.expect_read(BAND5 + EST_ANGLE, 32'hFFFF, 32'(u_band5.last_angle), "band5 EST_ANGLE");
    clocks(2000);
  endtask

  // A packet on one chain of one band, the other chain and band quiet.
  // Once the packet has passed and the trigger could have re-armed, both
  // the block and the detection model must have given exactly one estimate.
  task automatic single_chain_packet(input int band, input int chain);
    longint detects6;
    longint detects5;
    longint estimates6;
    longint estimates5;
    longint expect6;
    longint expect5;
    real    noise6;
    real    noise5;

    // Zero input outside the packet. Noise alone crosses the threshold now
    // and then, which would add an estimate.
    noise6            = u_band6.noise_rms;
    noise5            = u_band5.noise_rms;
    u_band6.noise_rms = 0.0;
    u_band5.noise_rms = 0.0;

    // earlier packets over and the triggers re-armed
    while (u_band6.stream_index < next_packet6 || u_band5.stream_index < next_packet5) begin
      clocks(100);
    end
    clocks(1000);

    expect6    = (band == 6) ? 1 : 0;
    expect5    = (band == 5) ? 1 : 0;
    detects6   = u_band6.detects;
    detects5   = u_band5.detects;
    estimates6 = u_band6.model_estimates;
    estimates5 = u_band5.model_estimates;
    packet_pair(0, 1'b0, band == 6, band == 5, 20.0, 0.0, 2'(1 << chain));
    while ((band == 6) ? u_band6.stream_index < next_packet6 : u_band5.stream_index < next_packet5) begin
      clocks(100);
    end
    clocks(1000);

    if (u_band6.detects - detects6 != expect6 || u_band5.detects - detects5 != expect5) begin
      fail($sformatf("band %0d chain %0d packet gave %0d and %0d estimates", band, chain, u_band6.detects - detects6,
                     u_band5.detects - detects5));
    end
    if (u_band6.model_estimates - estimates6 != expect6 || u_band5.model_estimates - estimates5 != expect5) begin
      fail($sformatf("band %0d chain %0d packet gave %0d and %0d estimates in the model", band, chain,
                     u_band6.model_estimates - estimates6, u_band5.model_estimates - estimates5));
    end
    u_band6.noise_rms = noise6;
    u_band5.noise_rms = noise5;
  endtask

  // Weak packets cross the threshold while the detector's normalization
  // shift is still small. The faintest run without noise, so that the
  // shift stays near 0 over the whole crossing, and on one chain each, so
  // that the other chain cannot trigger first.
  task automatic weak_packets();
    real noise6;
    real noise5;

    packet_pair(0, 1'b0, 1'b1, 1'b1, 20.0, 0.0, 2'b11, 40.0);
    packet_pair(0, 1'b0, 1'b1, 1'b1, 20.0, 0.0, 2'b11, 100.0);

    noise6            = u_band6.noise_rms;
    noise5            = u_band5.noise_rms;
    u_band6.noise_rms = 0.0;
    u_band5.noise_rms = 0.0;
    packet_pair(0, 1'b0, 1'b1, 1'b1, 20.0, 0.0, 2'b01, 3.0);
    packet_pair(0, 1'b0, 1'b1, 1'b1, 20.0, 0.0, 2'b10, 3.0);
    packet_pair(0, 1'b0, 1'b1, 1'b1, 20.0, 0.0, 2'b11, 10.0);
    u_band6.noise_rms = noise6;
    u_band5.noise_rms = noise5;
  endtask

  // An interval of 2^k + 1 cycles loads a count with bit k alone set, so a
  // count bit stuck low gives a tick within the wait, where none is due.
  task automatic long_interval_ticks();
    longint loads_before;

    loads_before = seen_loads;
    for (int k = 9; k < 24; k++) begin
      u_axi.write_ok(REG_PREDICT_INTERVAL, 32'((1 << k) + 1));
      clocks(300);
      u_axi.write_ok(REG_PREDICT_INTERVAL, 32'd0);
    end
    if (seen_loads != loads_before) begin
      fail($sformatf("%0d loads with prediction intervals of 513 cycles and more", seen_loads - loads_before));
    end
  endtask

  task automatic test_tracker();
    longint loads_before;
    longint detects6;
    longint detects5;
    longint jumps_before;
    longint restarts5;
    real    offset6_ppm;
    real    offset5_ppm;

    power_up(1'b0);
    configure(24'h008000, 1'b1);
    u_band6.detect_check = 1'b1;
    u_band5.detect_check = 1'b1;
    u_band6.noise_rms = 0.0;
    u_band5.noise_rms = 0.0;
    u_band6.packet_length = 100;
    u_band5.packet_length = 100;
    set_ready(u_band6.READY_HIGH);
    start_streams(u_band6.OFFER_PACED, u_band6.CONTENT_NOISE);
    clocks(200);

    // one link at a time, tracker idle
    packet_pair(0, 1'b0, 1'b1, 1'b0, 20.0);
    packet_pair(0, 1'b0, 1'b0, 1'b1, 20.0);
    $display("FIGURE update_latency_cycles %0d", latency_max);

    // both links, 0 to 12 cycles apart, and with an SFO write in the cycle
    // of the 6 GHz estimate
    for (int delta = 0; delta <= 12; delta++) begin
      packet_pair(delta, 1'b0, 1'b1, 1'b1, 20.0 + 0.5 * delta);
    end
    packet_pair(0, 1'b1, 1'b1, 1'b1, 21.0);
    packet_pair(4, 1'b1, 1'b1, 1'b1, 19.0);

    // primary channel 150 MHz below the 6 GHz band centre at 20 ppm: after
    // the first estimate the second band agrees, so no jump
    reinit_tracker();
    jumps_before = model_jumps;
    packet_pair(0, 1'b0, 1'b1, 1'b0, 20.0);
    if (model_jumps != jumps_before + 1) begin
      fail("first estimate after reinitialization did not jump");
    end
    restarts5 = u_band5.restarts;
    packet_pair(0, 1'b0, 1'b0, 1'b1, 20.0);
    offset6_ppm = real'(mls_model_tracker::scale(mls_model_tracker::SOURCE_CFO6, longint'($signed(u_band6.last_angle)),
                                                 mls_model_tracker::meas_ratio[0])) / 65536.0;
    offset5_ppm = real'(mls_model_tracker::scale(mls_model_tracker::SOURCE_CFO5, longint'($signed(u_band5.last_angle)),
                                                 mls_model_tracker::meas_ratio[1])) / 65536.0;
    $display("20 ppm measured as %0.3f ppm at 6 GHz and %0.3f ppm at 5 GHz", offset6_ppm, offset5_ppm);
    if (model_jumps != jumps_before + 1 || u_band5.restarts != restarts5) begin
      fail("the second band's estimate jumped");
    end
    if (offset6_ppm - offset5_ppm > 0.5 || offset5_ppm - offset6_ppm > 0.5 || offset6_ppm < 19.5 || offset6_ppm > 20.5) begin
      fail("the bands disagree on a common 20 ppm offset");
    end

    // carrier offsets beyond a quarter turn per lag, either sign
    packet_pair(0, 1'b0, 1'b1, 1'b1, 0.0, 420.0);
    packet_pair(0, 1'b0, 1'b1, 1'b1, 0.0, -420.0);

    // Noise from here on. Zero input rules out no NCO phase, and the loads
    // below come too often for the scoreboard to follow every candidate.
    u_band6.noise_rms = 20.0;
    u_band5.noise_rms = 20.0;

    // measurements at both ends of the offset range, whose innovation
    // exceeds it, and scaled measurements beyond it
    reinit_tracker();
    sfo_write(6, 24'h7FFFFF);
    clocks(200);
    sfo_write(5, 24'h800000);
    clocks(200);
    sfo_write(6, 24'h7FFFFF);
    clocks(200);
    u_axi.write_ok(BAND6 + SFO_RATIO, 32'h7FFFFF);
    sfo_write(6, 24'h600000);
    clocks(200);
    sfo_write(6, 24'hA00000);
    clocks(200);
    sfo_write(6, 24'h600000);
    clocks(200);
    u_axi.write_ok(BAND6 + SFO_RATIO, 32'h400000);

    // prediction ticks between and against measurements
    reinit_tracker();
    sfo_write(6, 24'h020000);
    loads_before = seen_loads;
    u_axi.write_ok(REG_PREDICT_INTERVAL, 32'd150);
    sfo_write(5, 24'h028000);
    clocks(300);
    sfo_write(6, 24'h030000);
    sfo_write(5, 24'h034000);
    clocks(600);
    u_axi.write_ok(REG_PREDICT_INTERVAL, 32'd0);
    clocks(200);
    $display("prediction ticks: %0d loads in 1,100 cycles", seen_loads - loads_before);
    if (seen_loads - loads_before < 6) begin
      fail("too few loads with prediction ticks every 150 cycles");
    end

    // the interval set while tracking is off, ticks against measurements
    u_axi.write_ok(REG_CTRL, 32'h3);
    u_axi.write_ok(REG_PREDICT_INTERVAL, 32'd150);
    loads_before = seen_loads;
    u_axi.write_ok(REG_CTRL, 32'h7);
    sfo_write(5, 24'h030000);
    clocks(300);
    sfo_write(6, 24'h020000);
    sfo_write(5, 24'h024000);
    clocks(600);
    u_axi.write_ok(REG_PREDICT_INTERVAL, 32'd0);
    clocks(200);
    $display("prediction ticks after enabling: %0d loads in 1,100 cycles", seen_loads - loads_before);
    if (seen_loads - loads_before < 6) begin
      fail("too few loads with prediction ticks every 150 cycles after enabling");
    end

    long_interval_ticks();
    weak_packets();

    // one estimate per packet on a single chain
    single_chain_packet(6, 0);
    single_chain_packet(5, 1);

    // full-scale random input with a low threshold gives estimates at
    // random times, with the DDC and detector near their limits
    u_axi.write_ok(REG_JUMP_THRESHOLD, 32'h7FFFFF);
    u_axi.write_ok(BAND6 + DET_THRESHOLD, 32'h50);
    u_axi.write_ok(BAND5 + DET_THRESHOLD, 32'h50);
    u_band6.content_mode = u_band6.CONTENT_RANDOM;
    u_band5.content_mode = u_band5.CONTENT_RANDOM;
    detects6 = u_band6.detects;
    detects5 = u_band5.detects;
    clocks(30000);
    $display("estimates from random input: %0d and %0d", u_band6.detects - detects6, u_band5.detects - detects5);
    if (u_band6.detects == detects6 || u_band5.detects == detects5) begin
      fail("no estimate from full-scale random input");
    end

    drain_and_compare();
    compare_counters();
  endtask

  // ===========================================================================
  // derotation
  // ===========================================================================

  task automatic test_derotation();
    longint restarts6;
    longint restarts5;

    power_up(1'b0);
    configure(24'h000000, 1'b0);

    // exact gain of one, NCO words of 2^15 (1/512 turn) on both bands
    u_axi.write_ok(BAND6 + SFO_NOISE, 32'h0);
    u_axi.write_ok(BAND6 + NCO_RATIO, 32'h800000);
    u_axi.write_ok(BAND5 + NCO_RATIO, 32'h800000);
    reinit_tracker();

    // uneven input spacing and random output backpressure
    u_band6.jitter        = 3;
    u_band5.jitter        = 3;
    u_band6.ready_percent = 70;
    u_band5.ready_percent = 70;
    set_ready(u_band6.READY_RANDOM);
    start_streams(u_band6.OFFER_PACED, u_band6.CONTENT_RANDOM);
    clocks(3000);

    // live and replayed samples at 1/512 turn per sample
    restarts6 = u_band6.restarts;
    restarts5 = u_band5.restarts;
    sfo_write(6, 24'h400000);
    wait_restarts(restarts6 + 1, restarts5 + 1, 2000);
    clocks(6000);

    // corner samples at every multiple of 45 degrees
    u_band6.jitter = 0;
    u_band5.jitter = 0;
    set_ready(u_band6.READY_HIGH);
    u_band6.content_mode = u_band6.CONTENT_CORNER;
    u_band5.content_mode = u_band5.CONTENT_CORNER;
    clocks(7000);
    reinit_tracker();
    restarts6 = u_band6.restarts;
    restarts5 = u_band5.restarts;
    sfo_write(6, 24'hC00000);
    wait_restarts(restarts6 + 1, restarts5 + 1, 2000);
    wait_caught_up(4000);
    clocks(2000);

    drain_and_compare();
    compare_counters();
  endtask

  // ===========================================================================
  // resets
  // ===========================================================================

  // Reset pulses start at a falling clk edge and last 'count' sampling edges
  task automatic pulse_core_reset(input int count);
    rst_n = 1'b0;
    clocks(count);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input int count);
    u_axi.point();
    aresetn = 1'b0;
    repeat (count) u_axi.point();
    aresetn = 1'b1;
  endtask

  task automatic pulse_tap_reset();
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
  endtask

  // Every RW register back at its reset value
  task automatic expect_reset_values(input string what);
    foreach (registers[i]) begin
      if (registers[i].access == ACCESS_RW && registers[i].reset_known) begin
        u_axi.expect_read(registers[i].addr, registers[i].mask, registers[i].reset, what);
      end
    end
  endtask

  task automatic expect_idcode(input string what);
    logic [511:0] bits_out;
    u_tap.scan_dr('0, 32, bits_out);
    if (bits_out[31:0] !== IDCODE) begin
      fail($sformatf("%s: IDCODE %h", what, bits_out[31:0]));
    end
  endtask

  // Random register writes, TAP instructions and stream settings
  task automatic random_state();
    logic [2:0] resp;
    logic [3:0] captured;
    for (int i = 0; i < 12; i++) begin
      u_axi.write(registers[$urandom % registers.size()].addr & 12'hFFC, $urandom, resp);
    end
    u_tap.scan_ir(4'($urandom), captured);
    u_band6.ready_percent = 20 + $urandom % 80;
    u_band5.ready_percent = 20 + $urandom % 80;
    clocks($urandom % 500);
  endtask

  task automatic test_resets();
    logic [2:0]  resp;
    logic [2:0]  read_resp;
    logic [31:0] read_data;
    longint      accepted_writes;
    longint      accepted6;
    int          slverr;

    power_up(1'b1);
    configure(24'h008000, 1'b0);
    u_tap.reset_logic();
    u_band6.ready_percent = 70;
    u_band5.ready_percent = 70;
    set_ready(u_band6.READY_RANDOM);
    start_streams(u_band6.OFFER_PACED, u_band6.CONTENT_RANDOM);
    clocks(3000);

    // core reset alone in mid-traffic, then an access in the first cycle
    sfo_write(6, 24'h030000);
    random_state();
    set_ready(u_band6.READY_RANDOM);
    pulse_core_reset(CORE_RESET_CYCLES);
    u_axi.expect_read(REG_CTRL, 32'h7, 32'h7, "first access after rst_n");
    expect_reset_values("after rst_n alone");
    accepted6 = u_band6.accepted;
    clocks(500);
    if (u_band6.accepted <= accepted6 || u_band6.beats == 0) begin
      fail("streams did not resume after rst_n");
    end
    configure(24'h008000, 1'b0);

    // aresetn alone in mid-traffic, with accesses in flight
    random_state();
    configure(24'h008000, 1'b0);
    fork
      for (int i = 0; i < 6; i++) begin
        u_axi.write(BAND6 + DET_THRESHOLD, 32'h20 + i, resp);
      end
      begin
        clocks(13);
        pulse_axi_reset(AXI_RESET_CYCLES);
      end
    join
    u_axi.write_ok(BAND6 + DET_THRESHOLD, 32'h55);
    u_axi.expect_read(BAND6 + DET_THRESHOLD, 32'hFF, 32'h55, "access after aresetn");
    u_axi.expect_read(BAND5 + DET_THRESHOLD, 32'hFF, 32'h99, "register kept through aresetn");

    // TAP reset alone in mid-traffic and in mid-scan
    random_state();
    fork
      begin
        logic [511:0] bits_out;
        u_tap.scan_dr('0, 32, bits_out);
      end
      begin
        #300.0;
        pulse_tap_reset();
      end
    join
    u_tap.reset_logic();
    expect_idcode("first scan after trst_n");

    // core reset in each cycle of a write and of a read
    slverr = 0;
    for (int k = 0; k < 14; k++) begin
      configure(24'h008000, 1'b0);
      fork
        u_axi.write(BAND6 + DET_THRESHOLD, 32'h10 + k, resp);
        begin
          clocks(k);
          pulse_core_reset(CORE_RESET_CYCLES);
        end
      join
      if (resp == u_axi.SLVERR) begin
        slverr++;
      end else if (resp != u_axi.OKAY) begin
        fail($sformatf("write cut by rst_n after %0d cycles answered %0d", k, resp));
      end
      u_axi.expect_read(BAND6 + DET_THRESHOLD, 32'hFF, 32'h40, "write cut by rst_n");
      fork
        u_axi.read(BAND5 + DET_THRESHOLD, read_data, read_resp);
        begin
          clocks(k);
          pulse_core_reset(CORE_RESET_CYCLES);
        end
      join
      if (read_resp == u_axi.SLVERR) begin
        slverr++;
        if (read_data !== 32'h0) begin
          fail($sformatf("read answered SLVERR returns %h", read_data));
        end
      end else if (read_resp != u_axi.OKAY) begin
        fail($sformatf("read cut by rst_n after %0d cycles answered %0d", k, read_resp));
      end
    end
    if (slverr == 0) begin
      fail("no access was cut off by a core reset");
    end

    // aresetn in each cycle of a write
    for (int k = 0; k < 14; k++) begin
      u_axi.write_ok(BAND5 + DDC_FREQ, 32'h0);
      accepted_writes = u_axi.writes_accepted;
      fork
        u_axi.write(BAND5 + DDC_FREQ, 32'h1000 + k, resp);
        begin
          clocks(k);
          pulse_axi_reset(AXI_RESET_CYCLES);
        end
      join
      clocks(8);
      u_axi.expect_read(BAND5 + DDC_FREQ, 32'hFFFFFF, (u_axi.writes_accepted > accepted_writes) ? 32'h1000 + k : 32'h0,
                        $sformatf("write cut by aresetn after %0d cycles", k));
    end

    // all three at their minimum lengths together, from a random state
    for (int trial = 0; trial < 3; trial++) begin
      random_state();
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        pulse_axi_reset(AXI_RESET_CYCLES);
        pulse_tap_reset();
      join
      u_tap.reset_logic();
      expect_idcode("after all resets");
      expect_reset_values("after all resets");
      u_axi.expect_read(REG_STATUS, 32'h8, 32'h0, "MBIST select after all resets");
      configure(24'h008000, 1'b0);
      clocks(500);
    end

    drain_and_compare();
    compare_counters();
  endtask

  // ===========================================================================
  // axi
  // ===========================================================================

  // Each byte lane alone clears its byte of every RW register
  task automatic byte_lanes();
    logic [2:0]  resp;
    logic [31:0] expected;

    foreach (registers[i]) begin
      if (registers[i].access == ACCESS_RW) begin
        for (int lane = 0; lane < 4; lane++) begin
          u_axi.write_ok(registers[i].addr, 32'hFFFFFFFF);
          u_axi.write_full(registers[i].addr, 32'h0, 4'(1 << lane), 0, resp);
          if (resp != u_axi.OKAY) begin
            fail($sformatf("write of lane %0d to %h answered %0d", lane, registers[i].addr, resp));
          end
          expected = registers[i].mask & ~(32'hFF << (8 * lane));
          u_axi.expect_read(registers[i].addr, 32'hFFFFFFFF, expected, $sformatf("byte lane %0d alone", lane));
        end
      end
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [2:0]  resp;
    logic [2:0]  read_resp;
    logic [11:0] unmapped [8] = '{12'h010, 12'h030, 12'h0FC, 12'h130, 12'h1FC, 12'h32C, 12'h400, 12'hFFC};

    power_up(1'b0);
    clocks(200);

    // reset values
    foreach (registers[i]) begin
      if (registers[i].access != ACCESS_WO && registers[i].reset_known) begin
        u_axi.expect_read(registers[i].addr, registers[i].mask, registers[i].reset, "reset value");
      end
    end
    u_axi.expect_read(REG_TRACK_CMD, 32'hFFFFFFFF, 32'h0, "TRACK_CMD reads 0");

    // write and read back
    byte_lanes();
    for (int p = 0; p < 4; p++) begin
      pattern = (p == 0) ? 32'hFFFFFFFF : (p == 1) ? 32'hA5A5A5A5 : (p == 2) ? 32'h5A5A5A5A : 32'h0;
      foreach (registers[i]) begin
        if (registers[i].access == ACCESS_RW) begin
          u_axi.write_ok(registers[i].addr, pattern);
          u_axi.expect_read(registers[i].addr, 32'hFFFFFFFF, pattern & registers[i].mask, "write and read");
        end
      end
    end

    // RO registers ignore writes with OKAY
    u_axi.write_ok(REG_ID, 32'h0);
    u_axi.expect_read(REG_ID, 32'hFFFFFFFF, 32'h4D4C5301, "ID after a write");
    u_axi.write_ok(BAND6 + EST_COUNT, 32'hFFFF);
    u_axi.expect_read(BAND6 + EST_COUNT, 32'hFFFFFFFF, 32'h0, "EST_COUNT after a write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      u_axi.write(unmapped[i], 32'hFFFFFFFF, resp);
      if (resp != u_axi.SLVERR) begin
        fail($sformatf("write to unmapped %h answered %0d", unmapped[i], resp));
      end
      u_axi.read(unmapped[i], data, resp);
      if (resp != u_axi.SLVERR || data !== 32'h0) begin
        fail($sformatf("read of unmapped %h answered %0d with %h", unmapped[i], resp, data));
      end
    end

    // byte strobes and the low address bits
    u_axi.write_ok(BAND6 + DDC_FREQ, 32'h00123456);
    u_axi.write_full(BAND6 + DDC_FREQ, 32'hFFAAFFFF, 4'b1100, 0, resp);
    u_axi.expect_read(BAND6 + DDC_FREQ, 32'hFFFFFFFF, 32'h00AA3456, "byte strobes");
    u_axi.expect_read(REG_CTRL + 12'h1, 32'hFFFFFFFF, 32'h0, "byte address in CTRL");
    u_axi.write_full(BAND5 + SFO_MEAS, 32'h00FFFFFF, 4'b1000, 0, resp);
    u_axi.expect_read(BAND5 + SFO_MEAS, 32'hFFFFFFFF, 32'h0, "SFO_MEAS with no low strobe");

    // data before address, address before data
    u_axi.write_full(BAND5 + DET_THRESHOLD, 32'h12, 4'hF, -3, resp);
    u_axi.expect_read(BAND5 + DET_THRESHOLD, 32'hFF, 32'h12, "data before address");
    u_axi.write_full(BAND5 + DET_THRESHOLD, 32'h34, 4'hF, 5, resp);
    u_axi.expect_read(BAND5 + DET_THRESHOLD, 32'hFF, 32'h34, "address before data");

    // held responses
    u_axi.bready_gap = 5;
    u_axi.rready_gap = 7;
    u_axi.write_ok(BAND5 + DET_THRESHOLD, 32'h56);
    u_axi.expect_read(BAND5 + DET_THRESHOLD, 32'hFF, 32'h56, "held response");
    u_axi.bready_gap = 0;
    u_axi.rready_gap = 0;

    // a write and a read accepted at the same edge return the new value
    for (int i = 0; i < 4; i++) begin
      fork
        u_axi.write(BAND6 + DET_THRESHOLD, 32'h60 + i, resp);
        u_axi.read(BAND6 + DET_THRESHOLD, data, read_resp);
      join
      if (data[7:0] != 8'(32'h60 + i)) begin
        fail($sformatf("read with a write at the same edge returns %h", data));
      end
    end

    // a read accepted while a write waits for its response
    u_axi.bready_gap = 12;
    fork
      u_axi.write(BAND6 + DET_THRESHOLD, 32'h77, resp);
      begin
        clocks(10);
        u_axi.read(BAND6 + DET_THRESHOLD, data, read_resp);
      end
    join
    u_axi.bready_gap = 0;
    if (data[7:0] != 8'h77 || read_resp != u_axi.OKAY) begin
      fail($sformatf("read behind a pending write response returns %h", data));
    end
  endtask

  // ===========================================================================
  // tap
  // ===========================================================================

  task automatic test_tap();
    logic [511:0] bits_out;
    logic [3:0]   captured;
    logic [31:0]  data;
    longint       accepted6;

    // mission mode: tck parked and trst_n low from power-up, then trst_n rises
    tck_run = 1'b0;
    power_up(1'b0);
    configure(24'h008000, 1'b0);
    set_ready(u_band6.READY_HIGH);
    start_streams(u_band6.OFFER_PACED, u_band6.CONTENT_RANDOM);
    clocks(500);
    trst_n = 1'b1;
    clocks(2000);
    u_axi.expect_read(REG_STATUS, 32'h8, 32'h0, "MBIST select with tck parked");
    accepted6 = u_band6.accepted;
    clocks(1000);
    if (u_band6.accepted < accepted6 + 300) begin
      fail("streams stopped with trst_n raised and tck parked");
    end

    // IDCODE is the instruction after reset
    tck_run = 1'b1;
    u_tap.reset_logic();
    expect_idcode("IDCODE after Test-Logic-Reset");
    if (tap_tdo !== 1'b0) begin
      fail("tap_tdo not low in Run-Test/Idle");
    end

    // instruction capture and IDCODE by instruction
    u_tap.scan_ir(IR_IDCODE, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("IR captures %b", captured));
    end
    expect_idcode("IDCODE instruction");

    // a data scan paused in the middle
    u_tap.scan_dr_paused('0, 32, 13, bits_out);
    if (bits_out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE through Pause-DR %h", bits_out[31:0]));
    end

    // BYPASS, and an unlisted code acting as BYPASS
    for (int i = 0; i < 2; i++) begin
      u_tap.load_ir((i == 0) ? IR_BYPASS : 4'b0110);
      u_tap.scan_dr(512'hA5, 9, bits_out);
      if (bits_out[8:0] !== 9'h14A) begin
        fail($sformatf("bypass %0d returns %h", i, bits_out[8:0]));
      end
    end

    // MBIST registers before any run
    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.scan_dr('0, 2, bits_out);
    if (bits_out[1:0] !== 2'b00) begin
      fail($sformatf("MBIST_CTRL captures %b", bits_out[1:0]));
    end
    u_tap.load_ir(IR_MBIST_STATUS);
    u_tap.scan_dr('0, 9, bits_out);
    if (bits_out[8:0] !== 9'h0) begin
      fail($sformatf("MBIST_STATUS before a run %h", bits_out[8:0]));
    end

    // no core effect of any of this
    u_axi.expect_read(REG_STATUS, 32'h8, 32'h0, "MBIST select after TAP use");
    drain_and_compare();
  endtask

  // ===========================================================================
  // mbist
  // ===========================================================================

  logic [63:0] good_signature = '0;

  // Select and start in one scan; the core hold starts a few clk cycles after
  // the update, through the synchronizers.
  task automatic mbist_control(input bit select, input bit start);
    logic [511:0] bits_out;
    u_tap.load_ir(IR_MBIST_CTRL);
    if (select) begin
      mbist_hold = 1'b1;
    end else begin
      mbist_settled = 1'b0;
    end
    u_tap.scan_dr(512'({select, start}), 2, bits_out);
    if (select) begin
      clocks(12);
      mbist_settled = 1'b1;
    end else begin
      mbist_hold = 1'b0;
    end
  endtask

  task automatic mbist_wait(output logic [7:0] pass, input realtime limit_ns = 20000.0);
    logic [511:0] bits_out;
    realtime      start;
    start = $realtime;
    u_tap.load_ir(IR_MBIST_STATUS);
    do begin
      u_tap.scan_dr('0, 9, bits_out);
    end while (bits_out[0] !== 1'b1 && $realtime - start < limit_ns);
    if (bits_out[0] !== 1'b1) begin
      fail($sformatf("MBIST done not reached within %0.3f us", limit_ns / 1000.0));
    end
    pass = bits_out[8:1];
  endtask

  // One complete run; a stuck bit is expected in macro 'faulty' (-1: none)
  task automatic mbist_run(input int faulty, input int stuck_bit, input logic stuck_value);
    logic [7:0]   pass;
    logic [511:0] signatures;
    logic [63:0]  expected;
    bit           fails;

    mbist_control(1'b1, 1'b1);
    if (dut_ports_idle() == 1'b0) begin
      fail("ports not in their reset state during MBIST");
    end
    mbist_wait(pass);
    u_tap.load_ir(IR_MBIST_SIG);
    u_tap.scan_dr('0, 512, signatures);
    if (dut_ports_idle() == 1'b0) begin
      fail("ports not in their reset state during MBIST");
    end
    mbist_control(1'b0, 1'b0);

    fails = (faulty >= 0) && mls_model::mbist_stuck_fails(stuck_bit, stuck_value);
    for (int m = 0; m < 8; m++) begin
      expected = (m == faulty) ? mls_model::mbist_stuck_signature(stuck_bit, stuck_value) : good_signature;
      if (pass[m] !== !(fails && m == faulty)) begin
        fail($sformatf("MBIST pass of macro %0d is %b", m, pass[m]));
      end
      if (signatures[64*m +: 64] !== expected) begin
        fail($sformatf("MBIST signature of macro %0d is %h, model %h", m, signatures[64*m +: 64], expected));
      end
    end
    $display("MBIST pass %b", pass);
  endtask

  function automatic bit dut_ports_idle();
    return !in6_tready && !in5_tready && !out6_tvalid && !out5_tvalid;
  endfunction

  // The replay window after MBIST holds only samples accepted since
  task automatic jump_after_samples(input longint count);
    longint restarts6;
    longint restarts5;
    while (u_band6.accepted < count) begin
      clocks(1);
    end
    restarts6 = u_band6.restarts;
    restarts5 = u_band5.restarts;
    sfo_write(6, (u_band6.restarts % 2 == 0) ? 24'h030000 : 24'hFD0000);
    wait_restarts(restarts6 + 1, restarts5 + 1, 400);
    if (u_band6.restart_tag != 0 || u_band5.restart_tag != 0) begin
      fail($sformatf("replay after MBIST starts at tags %0d and %0d", u_band6.restart_tag, u_band5.restart_tag));
    end
    wait_caught_up(4000);
  endtask

  task automatic test_mbist();
    longint restarts6;

    good_signature = mls_model_mbist::good_signature();
    power_up(1'b1);
    configure(24'h000000, 1'b0);
    u_tap.reset_logic();
    set_ready(u_band6.READY_HIGH);
    start_streams(u_band6.OFFER_PACED, u_band6.CONTENT_RANDOM);
    clocks(4000);

    // MBIST during a replay stalled by the output
    restarts6 = u_band6.restarts;
    u_band6.ready_mode = u_band6.READY_LOW;
    sfo_write(6, 24'h020000);
    clocks(60);
    u_axi.expect_read(REG_STATUS, 32'h2, 32'h2, "replay active before MBIST");
    if (u_band6.restarts != restarts6) begin
      fail("restart beat left with out6_tready low");
    end
    mbist_run(-1, 0, 1'b0);
    u_band6.ready_mode = u_band6.READY_HIGH;
    jump_after_samples(300);

    // trst_n in the middle of a March element stops the run
    mbist_control(1'b1, 1'b1);
    clocks(3000);
    fork
      pulse_tap_reset();
      begin
        mbist_settled = 1'b0;
        mbist_hold    = 1'b0;
      end
    join
    clocks(200);
    u_axi.expect_read(REG_STATUS, 32'h8, 32'h0, "MBIST select after trst_n");
    jump_after_samples(u_band6.accepted + 300);
    u_tap.reset_logic();
    u_tap.load_ir(IR_MBIST_STATUS);
    mbist_wait_idle();

    // a full run afterwards
    mbist_run(-1, 0, 1'b0);
    jump_after_samples(300);

    // start written again during a run, then once more after done
    mbist_rewrite();
    mbist_relaunch();
    mbist_control(1'b0, 1'b0);
    jump_after_samples(300);
    mbist_start_alone();
    drain_and_compare();
    compare_counters();
    mbist_core_reset();
  endtask

  // A second 0b11 while start is still high must not relaunch the engines,
  // so done has to arrive one run after the first write, not after the second.
  task automatic mbist_rewrite();
    logic [7:0]   pass;
    logic [511:0] signatures;
    realtime      launch;
    realtime      elapsed;
    realtime      run_ns;

    run_ns = mls_model_mbist::RUN_CYCLES * period_ns;
    mbist_control(1'b1, 1'b1);
    launch = $realtime;
    clocks(3000);
    mbist_control(1'b1, 1'b1);
    mbist_wait(pass);
    elapsed = $realtime - launch;
    $display("MBIST done seen %0.3f us after launch, start rewritten at 3 us", elapsed / 1000.0);
    if (elapsed < run_ns || elapsed > run_ns + 1000.0) begin
      fail($sformatf("MBIST done seen %0.3f us after launch, run takes %0.3f us", elapsed / 1000.0,
                     run_ns / 1000.0));
    end

    // result of the first run
    u_tap.load_ir(IR_MBIST_SIG);
    u_tap.scan_dr('0, 512, signatures);
    if (pass !== 8'hFF) begin
      fail($sformatf("MBIST pass %b after start rewritten", pass));
    end
    for (int m = 0; m < 8; m++) begin
      if (signatures[64*m +: 64] !== good_signature) begin
        fail($sformatf("MBIST signature of macro %0d is %h after start rewritten, model %h", m,
                       signatures[64*m +: 64], good_signature));
      end
    end
  endtask

  // Called right after a completed run, with 0b11 still in MBIST_CTRL. The
  // TAP clears start by itself at done, so 0b11 alone must launch a new run
  // without 0b00 written in between.
  task automatic mbist_relaunch();
    logic [7:0]   pass;
    logic [511:0] signatures;
    realtime      launch;
    realtime      limit_ns;

    limit_ns = mls_model_mbist::RUN_CYCLES * period_ns + 1000.0;
    mbist_control(1'b1, 1'b1);
    launch = $realtime;
    mbist_wait(pass, limit_ns);
    $display("MBIST second run done seen %0.3f us after 0b11", ($realtime - launch) / 1000.0);

    u_tap.load_ir(IR_MBIST_SIG);
    u_tap.scan_dr('0, 512, signatures);
    if (pass !== 8'hFF) begin
      fail($sformatf("MBIST pass %b in a run launched by 0b11 alone", pass));
    end
    for (int m = 0; m < 8; m++) begin
      if (signatures[64*m +: 64] !== good_signature) begin
        fail($sformatf("MBIST signature of macro %0d is %h in a run launched by 0b11 alone, model %h", m,
                       signatures[64*m +: 64], good_signature));
      end
    end
  endtask

  // Start without select launches nothing, so the status of the last run
  // reads back unchanged once start is cleared
  task automatic mbist_start_alone();
    logic [511:0] bits_out;
    logic [8:0]   status;

    u_tap.load_ir(IR_MBIST_STATUS);
    u_tap.scan_dr('0, 9, bits_out);
    status = bits_out[8:0];
    if (status[0] !== 1'b1) begin
      fail("MBIST status not done after a run");
    end
    mbist_control(1'b0, 1'b1);
    clocks(300);
    mbist_control(1'b0, 1'b0);
    clocks(100);
    u_tap.load_ir(IR_MBIST_STATUS);
    u_tap.scan_dr('0, 9, bits_out);
    if (bits_out[8:0] !== status) begin
      fail($sformatf("MBIST status %b after start alone, %b before", bits_out[8:0], status));
    end
  endtask

  // rst_n reseeds every MISR within a few clk cycles, but the TAP keeps
  // reporting the old done until its synchronizer has seen done low. A
  // capture in that tck cycle must therefore read the seed in every macro.
  task automatic mbist_core_reset();
    logic [511:0] bits_out;
    logic [63:0]  signature;

    u_tap.load_ir(IR_MBIST_SIG);
    u_tap.move(1'b1);
    u_tap.move(1'b0);
    fork
      begin
        clocks(0);
        pulse_core_reset(CORE_RESET_CYCLES);
      end
      u_tap.shift_from_capture('0, 512, 0, bits_out);
    join
    for (int m = 0; m < 8; m++) begin
      signature = bits_out[64*m +: 64];
      if (signature !== mls_model_mbist::MISR_SEED) begin
        fail($sformatf("MBIST signature of macro %0d captured right after rst_n is %h, seed %h", m, signature,
                       mls_model_mbist::MISR_SEED));
      end
    end

    // done, pass and signature cleared
    u_tap.load_ir(IR_MBIST_STATUS);
    u_tap.scan_dr('0, 9, bits_out);
    if (bits_out[8:0] !== 9'h0) begin
      fail($sformatf("MBIST status %b after rst_n", bits_out[8:0]));
    end
    u_tap.load_ir(IR_MBIST_SIG);
    u_tap.scan_dr('0, 512, bits_out);
    if (bits_out !== '0) begin
      fail("MBIST signatures not cleared after rst_n");
    end
  endtask

  // After an aborted run the status reads not done
  task automatic mbist_wait_idle();
    logic [511:0] bits_out;
    u_tap.scan_dr('0, 9, bits_out);
    if (bits_out[0] !== 1'b0) begin
      fail("MBIST reports done after a run stopped by trst_n");
    end
  endtask

  task automatic test_mbist_fault();
    string path;
    int    stuck_bit;
    int    stuck_value;
    int    faulty;

    good_signature = mls_model_mbist::good_signature();
    path        = "";
    stuck_bit   = 0;
    stuck_value = 0;
    faulty      = -1;
    void'($value$plusargs("sram_stuck=%s", path));
    void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
    void'($value$plusargs("sram_stuck_value=%d", stuck_value));
    for (int m = 0; m < 4; m++) begin
      if (path == $sformatf("u_band6.u_ring.u_sram%0d", m)) faulty = m;
      if (path == $sformatf("u_band5.u_ring.u_sram%0d", m)) faulty = 4 + m;
    end
    if (faulty < 0) begin
      fail($sformatf("+sram_stuck=%s names no macro", path));
    end
    if (!mls_model::mbist_stuck_fails(stuck_bit, stuck_value[0])) begin
      fail($sformatf("bit %0d stuck at %0d escapes the March test of the model", stuck_bit, stuck_value));
    end

    power_up(1'b1);
    u_tap.reset_logic();
    mbist_run(faulty, stuck_bit, stuck_value[0]);
  endtask

  // ===========================================================================
  // Run selection and watchdog
  // ===========================================================================

  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    limit_us = 400.0;
    void'($value$plusargs("limit_us=%f", limit_us));

    fork
      begin
        #(limit_us * 1000.0);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload":       test_workload();
      "replay":         test_replay();
      "replay_offsets": test_replay_offsets();
      "replay_stall":   test_replay_stall();
      "tracker":        test_tracker();
      "derotation":     test_derotation();
      "resets":         test_resets();
      "axi":            test_axi();
      "tap":            test_tap();
      "mbist":          test_mbist();
      "mbist_fault":    test_mbist_fault();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
