// ============================================================================
// scan_tb.sv : tester cycles for the scan shift and capture run
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;
  parameter int INPUTS  = 1;
  parameter int OUTPUTS = 1;

  logic               clock;
  logic [INPUTS-1:0]  drive;
  logic [INPUTS-1:0]  next_drive;
  wire  [OUTPUTS-1:0] sense;
  string              stimulus_name;
  string              response_name;
  int                 stimulus;
  int                 response;
  int                 cycles;

  scan_dut dut (
    .clock (clock),
    .drive (drive),
    .sense (sense)
  );

  // Tester cycle of 50 ns
  // The clock rises at the start of every cycle but the first. Inputs change
  // 10 ns after the rise, the clock falls at 25 ns and outputs are strobed
  // at 45 ns.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $display("scan_tb: error: +stimulus= and +response= are needed");
      $finish;
    end
    stimulus = $fopen(stimulus_name, "r");
    response = $fopen(response_name, "w");
    if (stimulus == 0 || response == 0) begin
      $display("scan_tb: error: cannot open %s or %s", stimulus_name, response_name);
      $finish;
    end
    clock  = 1'b0;
    drive  = '0;
    cycles = 0;

    while ($fscanf(stimulus, "%b\n", next_drive) == 1) begin
      if (cycles > 0)
        clock = 1'b1;
      #10 drive = next_drive;
      #15 clock = 1'b0;
      #20 $fwrite(response, "%b\n", sense);
      #5 cycles++;
    end

    $fwrite(response, "cycles %0d\n", cycles);
    $fclose(stimulus);
    $fclose(response);
    $finish;
  end
endmodule
