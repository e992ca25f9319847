// =============================================================================
// mls_tb_tap.sv
// IEEE 1149.1 TAP driver
// =============================================================================

`timescale 1ns/1ps

module mls_tb_tap (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam int MAX_BITS = 512;

  int errors = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR tap @%0t: %s", $realtime, text);
  endfunction

  // TMS and TDI change on the falling edge, TDO is taken on the rising one.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic ignored;
    step(tms_value, 1'b0, ignored);
  endtask

  // Five TMS ones reach Test-Logic-Reset from any state, then Run-Test/Idle
  task automatic reset_logic();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  task automatic idle(input int count);
    repeat (count) move(1'b0);
  endtask

  // From Select through Capture and Shift back to Run-Test/Idle. With
  // pause_at above 0 the scan leaves Shift after that many bits, waits in
  // Pause and comes back through Exit2.
  task automatic shift(input logic [MAX_BITS-1:0] bits_in, input int count, input int pause_at,
                       output logic [MAX_BITS-1:0] bits_out);
    move(1'b0);
    shift_from_capture(bits_in, count, pause_at, bits_out);
  endtask

  // The rest of a scan entered at Capture, one tck cycle ahead of the
  // capture edge
  task automatic shift_from_capture(input logic [MAX_BITS-1:0] bits_in, input int count, input int pause_at,
                                    output logic [MAX_BITS-1:0] bits_out);
    logic bit_out;
    bits_out = '0;
    move(1'b0);
    for (int i = 0; i < count; i++) begin
      step(i == count - 1 || i == pause_at - 1, bits_in[i], bit_out);
      bits_out[i] = bit_out;
      if (i == pause_at - 1 && i != count - 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [MAX_BITS-1:0] bits_out;
    move(1'b1);
    move(1'b1);
    shift(MAX_BITS'(instruction), 4, 0, bits_out);
    captured = bits_out[3:0];
  endtask

  task automatic scan_dr(input logic [MAX_BITS-1:0] bits_in, input int count,
                         output logic [MAX_BITS-1:0] bits_out);
    move(1'b1);
    shift(bits_in, count, 0, bits_out);
  endtask

  task automatic scan_dr_paused(input logic [MAX_BITS-1:0] bits_in, input int count, input int pause_at,
                                output logic [MAX_BITS-1:0] bits_out);
    move(1'b1);
    shift(bits_in, count, pause_at, bits_out);
  endtask

  // Instruction scan with the IEEE 1149.1 capture check (xx01)
  task automatic load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    scan_ir(instruction, captured);
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("IR capture %b, low bits must be 01", captured));
    end
  endtask

endmodule
