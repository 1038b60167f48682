// ============================================================================
// scan_tb.sv : tester cycles for the scan shift and capture run
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;
  parameter int  INPUTS         = 1;
  parameter int  OUTPUTS        = 1;
  parameter int  SCAN_EN        = 0;
  parameter real PERIOD         = 50.0;
  parameter real INPUTS_AT      = 10.0;
  parameter real SCAN_EN_AT     = 10.0;
  parameter real FALL_AT        = 25.0;
  parameter real STROBE_AT      = 45.0;
  parameter real SCAN_EN_SETTLE = 38.148;

  logic               clock;
  logic [INPUTS-1:0]  drive;
  logic [INPUTS-1:0]  next_drive;
  logic [INPUTS-1:0]  held_mask;
  wire  [OUTPUTS-1:0] sense;
  string              stimulus_name;
  string              response_name;
  int                 stimulus;
  int                 response;
  int                 cycles;
  realtime            scan_en_changed;
  int                 scan_en_changes;
  int                 scan_en_edges;

  scan_dut dut (
    .clock (clock),
    .drive (drive),
    .sense (sense)
  );

  // --------------------------------------------------------------------------
  // scan_en settling
  // --------------------------------------------------------------------------
  // The span's functional SDC lets scan_en reach its flops and clock gates by
  // the fifth rising clk_core edge after the edge that launches it, with
  // 5.0 ns of input delay. Every rising tester clock edge must therefore come
  // at least SCAN_EN_SETTLE after the last change of scan_en at the pin.
  // The reset of drive at time 0 is not a tester change.
  always @(posedge drive[SCAN_EN] or negedge drive[SCAN_EN]) begin
    if ($realtime > 0) begin
      scan_en_changed = $realtime;
      scan_en_changes++;
    end
  end

  always @(posedge clock) begin
    if (scan_en_changes > 0) begin
      scan_en_edges++;
      assert ($realtime - scan_en_changed >= SCAN_EN_SETTLE)
        else $error("scan_tb: scan_en changed %.3f ns before the rising clock edge at %.3f ns, %.3f ns needed",
                    $realtime - scan_en_changed, $realtime, SCAN_EN_SETTLE);
    end
  end

  // --------------------------------------------------------------------------
  // Tester cycles
  // --------------------------------------------------------------------------
  // The clock rises at the start of every cycle but the first. Inputs, then
  // scan_en, change at their own times, the clock falls and the outputs are
  // strobed last.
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
    clock              = 1'b0;
    drive              = '0;
    held_mask          = '0;
    held_mask[SCAN_EN] = 1'b1;
    cycles             = 0;
    scan_en_changes    = 0;
    scan_en_edges      = 0;

    while ($fscanf(stimulus, "%b\n", next_drive) == 1) begin
      if (cycles > 0)
        clock = 1'b1;
      fork
        #(INPUTS_AT) drive = (next_drive & ~held_mask) | (drive & held_mask);
        #(SCAN_EN_AT) drive[SCAN_EN] = next_drive[SCAN_EN];
        #(FALL_AT) clock = 1'b0;
        #(STROBE_AT) $fwrite(response, "%b\n", sense);
      join
      #(PERIOD - STROBE_AT) cycles++;
    end

    $fwrite(response, "scan_en changes %0d, checked edges %0d\n", scan_en_changes, scan_en_edges);
    $fwrite(response, "cycles %0d\n", cycles);
    $fclose(stimulus);
    $fclose(response);
    $finish;
  end
endmodule
