// =============================================================================
// mls_tap.sv
// IEEE 1149.1 TAP controller with MBIST registers
// =============================================================================

module mls_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         mbist_select,
  output logic         mbist_start,
  output logic         mbist_request,
  input  logic         mbist_done,
  input  logic [7:0]   mbist_pass,
  input  logic [511:0] mbist_signature
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1B0C_A001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_MBIST_SIG    = 4'b1010;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // The scan tester owns every flop in test_mode, so trst_n must not clear
  // them there. Outside test_mode the clear works with tck parked, which keeps
  // the MBIST controls off from power-up.
  logic clear_n;

  assign clear_n = trst_n | test_mode;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge clear_n) begin
    if (!clear_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge clear_n) begin
    if (!clear_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Unlisted codes select BYPASS
  logic [3:0] instruction;

  always_comb begin
    case (ir)
      IR_IDCODE, IR_MBIST_CTRL, IR_MBIST_STATUS, IR_MBIST_SIG: instruction = ir;
      default:                                                instruction = IR_BYPASS;
    endcase
  end

  // ---------------------------------------------------------------------------
  // MBIST done into tck
  // ---------------------------------------------------------------------------

  logic done_sync;
  logic done_ready;

  mls_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  // A pending start hides the done level of the previous run.
  assign done_ready = done_sync & ~mbist_start;

  // ---------------------------------------------------------------------------
  // MBIST control
  // ---------------------------------------------------------------------------

  // Start stays set until done has been seen low and then high again, so the
  // core sees exactly one rising edge per request.
  //
  // The core receives start and select as one request level, formed here.
  // One Update-DR can move start and select in opposite directions, and two
  // separately synchronized bits could then meet in clk as a request that was
  // never written.
  logic         start_seen;
  logic [511:0] dr;

  always_ff @(posedge tck or negedge clear_n) begin
    if (!clear_n) begin
      mbist_select  <= 1'b0;
      mbist_start   <= 1'b0;
      mbist_request <= 1'b0;
      start_seen    <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_select  <= 1'b0;
      mbist_start   <= 1'b0;
      mbist_request <= 1'b0;
      start_seen    <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      mbist_select  <= dr[1];
      mbist_start   <= dr[0];
      mbist_request <= dr[1] & dr[0];
      start_seen    <= 1'b0;
    end else if (mbist_start) begin
      if (!done_sync) begin
        start_seen <= 1'b1;
      end else if (start_seen) begin
        mbist_start   <= 1'b0;
        mbist_request <= 1'b0;
        start_seen    <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // All data registers share one shift register. Bit 0 faces TDO, and TDI
  // enters at the top bit of the selected register's length.
  logic         dr_clk;
  logic [511:0] dr_capture;
  logic [511:0] dr_shifted;

  mls_clock_gate u_dr_gate (
    .clk         (tck),
    .enable      (state == CAPTURE_DR || state == SHIFT_DR),
    .test_enable (scan_en),
    .gclk        (dr_clk)
  );

  always_comb begin
    dr_capture = '0;
    case (instruction)
      IR_IDCODE:       dr_capture[31:0] = IDCODE_VALUE;
      IR_MBIST_CTRL:   dr_capture[1:0]  = {mbist_select, mbist_start};
      IR_MBIST_STATUS: dr_capture[8:0]  = {mbist_pass & {8{done_ready}}, done_ready};
      IR_MBIST_SIG:    dr_capture       = mbist_signature & {512{done_ready}};
      default:         dr_capture[0]    = 1'b0;
    endcase
  end

  always_comb begin
    dr_shifted = {tap_tdi, dr[511:1]};
    case (instruction)
      IR_IDCODE:       dr_shifted[31]  = tap_tdi;
      IR_MBIST_CTRL:   dr_shifted[1]   = tap_tdi;
      IR_MBIST_STATUS: dr_shifted[8]   = tap_tdi;
      IR_MBIST_SIG:    dr_shifted[511] = tap_tdi;
      default:         dr_shifted[0]   = tap_tdi;
    endcase
  end

  always_ff @(posedge dr_clk) begin
    if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else begin
      dr <= dr_shifted;
    end
  end

  // ---------------------------------------------------------------------------
  // TDO
  // ---------------------------------------------------------------------------

  // Falling-edge flop. TDO is driven low outside the shift states because
  // this level has no tri-state output.
  always_ff @(negedge tck or negedge clear_n) begin
    if (!clear_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr[0];
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
