// =============================================================================
// mls_mbist_cross_tb.sv
// MBIST control crossing into clk under path skew
// =============================================================================

`timescale 1ns/1ps

module mls_mbist_cross_tb;

  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int         MAX_BITS        = 512;
  localparam int         RUN_OPERATIONS  = 10240;
  localparam int         DONE_POLLS      = 100;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  period_ns = 1.0;
  logic clk       = 1'b0;
  logic tck       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // 20 ns, with its edges 0.37 ns off the clk grid at 1 ns
  initial begin
    #3.37;
    forever begin
      #10.0 tck = ~tck;
    end
  end

  // ===========================================================================
  // Skew of the two crossing paths
  // ===========================================================================

  // +order=select_first delays bit 1 of u_sync_control by one clk period,
  // +order=select_last delays select (bit 0), and +order=together neither.
  string order;
  bit    request_delayed;
  bit    select_delayed;

  logic tap_start;
  logic tap_request;
  logic tap_select;
  logic request_late = 1'b0;
  logic select_late  = 1'b0;
  logic request_path;
  logic select_path;

  always @(tap_request) begin
    request_late <= #(period_ns) tap_request;
  end

  always @(tap_select) begin
    select_late <= #(period_ns) tap_select;
  end

  assign request_path = request_delayed ? request_late : tap_request;
  assign select_path  = select_delayed  ? select_late  : tap_select;

  // ===========================================================================
  // TAP, crossing and one engine
  // ===========================================================================

  logic rst_n     = 1'b0;
  logic trst_n    = 1'b1;
  logic test_mode = 1'b0;
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;

  logic         core_sync_n;
  logic         tap_enable;
  logic [1:0]   control_sync;
  logic         mbist_select;
  logic         mbist_request;
  logic         mbist_local_rst_n;
  logic         done_all;
  logic         done;
  logic [3:0]   pass;
  logic [255:0] signature;

  // One engine stands for both bands, so its pass bits and signatures fill
  // both halves of the TAP inputs.
  mls_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .mbist_select    (tap_select),
    .mbist_start     (tap_start),
    .mbist_request   (tap_request),
    .mbist_done      (done_all),
    .mbist_pass      ({pass, pass}),
    .mbist_signature ({signature, signature})
  );

  mls_tb_tap u_tap_driver (
    .tck (tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  // The crossing is not a module of its own. The resets, u_sync_control and
  // the clk registers below mirror balloch_mls and must be kept equal to it;
  // only the skew ahead of u_sync_control is the bench's.
  mls_reset_sync u_reset_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_n)
  );

  mls_reset_sync u_reset_tap_core (
    .clk       (clk),
    .rst_in_n  (trst_n),
    .test_mode (1'b0),
    .rst_out_n (tap_enable)
  );

  mls_sync #(
    .WIDTH (2)
  ) u_sync_control (
    .clk (clk),
    .d   ({request_path, select_path}),
    .q   (control_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      mbist_select  <= 1'b0;
      mbist_request <= 1'b0;
    end else begin
      mbist_select  <= control_sync[0] & tap_enable & ~test_mode;
      mbist_request <= control_sync[1] & tap_enable & ~test_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      done_all <= 1'b0;
    end else begin
      done_all <= done;
    end
  end

  // Engine reset as registered in mls_band
  always_ff @(posedge clk) begin
    mbist_local_rst_n <= core_sync_n;
  end

  logic [3:0]   ce;
  logic [3:0]   we;
  logic [7:0]   addr;
  logic [63:0]  wdata;
  logic [255:0] rdata;
  logic         active;

  mls_mbist u_mbist (
    .clk       (clk),
    .rst_n     (mbist_local_rst_n),
    .scan_en   (1'b0),
    .start     (mbist_request),
    .select    (mbist_select),
    .active    (active),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata),
    .done      (done),
    .pass      (pass),
    .signature (signature)
  );

  for (genvar m = 0; m < 4; m++) begin : g_macro
    mls_sram u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (ce[m]),
      .we        (we[m]),
      .addr      (addr),
      .wdata     (wdata),
      .rdata     (rdata[64*m +: 64])
    );
  end

  // ===========================================================================
  // Engine monitor
  // ===========================================================================

  int launches       = 0;
  int running_cycles = 0;
  int operations     = 0;
  int writes         = 0;
  int done_rises     = 0;
  int done_falls     = 0;
  bit counting       = 1'b0;
  bit done_seen      = 1'b0;

  always @(posedge clk) begin
    if (counting) begin
      launches       += int'(u_mbist.launch);
      running_cycles += int'(u_mbist.running);
      operations     += int'(ce != 4'b0000);
      writes         += int'(we != 4'b0000);
      done_rises     += int'(done & ~done_seen);
      done_falls     += int'(~done & done_seen);
    end
    done_seen <= done;
  end

  task automatic clear_counts();
    @(negedge clk);
    launches       = 0;
    running_cycles = 0;
    operations     = 0;
    writes         = 0;
    done_rises     = 0;
    done_falls     = 0;
    counting       = 1'b1;
  endtask

  function automatic string counts();
    return $sformatf("launches %0d, running cycles %0d, macro operations %0d, writes %0d, done rose %0d, fell %0d",
                     launches, running_cycles, operations, writes, done_rises, done_falls);
  endfunction

  // ===========================================================================
  // Checks
  // ===========================================================================

  int    errors = 0;
  string summary [$];

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR mbist_cross @%0t (%s): %s", $realtime, order, text);
  endfunction

  function automatic void conclude(string name, int errors_before);
    summary.push_back($sformatf("%-28s %s", name, errors == errors_before ? "pass" : "FAIL"));
  endfunction

  // ===========================================================================
  // TAP access
  // ===========================================================================

  task automatic write_control(input logic [1:0] value);
    logic [MAX_BITS-1:0] bits_out;
    u_tap_driver.load_ir(IR_MBIST_CTRL);
    u_tap_driver.scan_dr(MAX_BITS'(value), 2, bits_out);
  endtask

  task automatic read_status(output logic [8:0] status);
    logic [MAX_BITS-1:0] bits_out;
    u_tap_driver.load_ir(IR_MBIST_STATUS);
    u_tap_driver.scan_dr('0, 9, bits_out);
    status = bits_out[8:0];
  endtask

  // One poll takes 14 tck cycles, so the polls span about 2.7 runs.
  task automatic wait_done(input string name, output logic [8:0] status);
    logic [MAX_BITS-1:0] bits_out;
    u_tap_driver.load_ir(IR_MBIST_STATUS);
    for (int poll = 0; poll < DONE_POLLS; poll++) begin
      u_tap_driver.scan_dr('0, 9, bits_out);
      status = bits_out[8:0];
      if (status[0]) begin
        return;
      end
    end
    fail($sformatf("%s: no done after %0d polls of MBIST_STATUS", name, DONE_POLLS));
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // A written request launches exactly one run, which completes with every
  // macro passing.
  task automatic legal_request(input string name, input logic [1:0] previous);
    logic [8:0] status;
    int         errors_before;
    errors_before = errors;

    write_control(previous);
    u_tap_driver.idle(4);
    clear_counts();
    write_control(2'b11);
    wait_done(name, status);
    $display("%s: %s, MBIST_STATUS 0x%03h", name, counts(), status);
    if (launches != 1) begin
      fail($sformatf("%s: %0d launches, 1 expected", name, launches));
    end
    if (operations != RUN_OPERATIONS || done_rises != 1) begin
      fail($sformatf("%s: %0d macro operations and done rose %0d times, %0d and once expected", name, operations,
                     done_rises, RUN_OPERATIONS));
    end
    if (status !== 9'h1FF) begin
      fail($sformatf("%s: MBIST_STATUS 0x%03h, 0x1FF expected", name, status));
    end
    conclude(name, errors_before);
  endtask

  // A finished run, then 0b01 and 0b00. The result must stay.
  task automatic case_b();
    string      name = "case B (0b11, 0b01, 0b00)";
    logic [8:0] status;
    int         errors_before;
    errors_before = errors;

    clear_counts();
    write_control(2'b01);
    u_tap_driver.idle(4);
    write_control(2'b00);
    read_status(status);
    $display("%s: %s, MBIST_STATUS 0x%03h", name, counts(), status);
    if (launches != 0 || running_cycles != 0 || operations != 0) begin
      fail($sformatf("%s: the engine launched after 0b01 (%s)", name, counts()));
    end
    if (done_falls != 0) begin
      fail($sformatf("%s: done fell %0d times", name, done_falls));
    end
    if (status !== 9'h1FF) begin
      fail($sformatf("%s: MBIST_STATUS 0x%03h after 0b00, the finished run's 0x1FF expected", name, status));
    end
    conclude(name, errors_before);
  endtask

  // A run stopped with 0b01, then 0b10. No run may launch.
  task automatic case_a();
    string      name = "case A (0b01 stop, 0b10)";
    logic [8:0] status;
    int         errors_before;
    errors_before = errors;

    write_control(2'b10);
    u_tap_driver.idle(4);
    clear_counts();
    write_control(2'b11);
    u_tap_driver.idle(20);
    write_control(2'b01);
    u_tap_driver.idle(4);
    if (launches != 1 || operations == 0 || active || done) begin
      fail($sformatf("%s: the run to be stopped did not launch once and stop (%s, active %b, done %b)", name,
                     counts(), active, done));
    end

    clear_counts();
    write_control(2'b10);
    u_tap_driver.idle(20);
    read_status(status);
    $display("%s: %s, MBIST_STATUS 0x%03h", name, counts(), status);
    if (launches != 0 || running_cycles != 0 || operations != 0) begin
      fail($sformatf("%s: the engine launched after 0b10 (%s)", name, counts()));
    end
    if (status !== 9'h000) begin
      fail($sformatf("%s: MBIST_STATUS 0x%03h, 0 expected after a stopped run", name, status));
    end
    write_control(2'b00);
    conclude(name, errors_before);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    fork
      begin
        #200000.0;
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    void'($value$plusargs("order=%s", order));
    case (order)
      "select_first": request_delayed = 1'b1;
      "select_last":  select_delayed  = 1'b1;
      "together":     ;
      default: begin
        fail("+order must be select_first, select_last or together");
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    // The TAP clears on a falling trst_n, so it is driven low after time 0.
    #1.0;
    trst_n = 1'b0;
    #30.0;
    rst_n  = 1'b1;
    trst_n = 1'b1;
    u_tap_driver.reset_logic();

    legal_request("request 0b00 to 0b11", 2'b00);
    case_b();
    legal_request("request 0b10 to 0b11", 2'b10);
    case_a();

    $display("order %s", order);
    foreach (summary[i]) begin
      $display("  %s", summary[i]);
    end
    if (errors + u_tap_driver.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors + u_tap_driver.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
