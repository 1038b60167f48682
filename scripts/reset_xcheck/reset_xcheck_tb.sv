// ============================================================================
// reset_xcheck_tb.sv : four-state check of the chip outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    // ========================================================================
    // Timing
    // ========================================================================
    localparam real CORE_HALF_NS = 8.6296 / 2.0;
    localparam real CONV_HALF_NS = 61.035 / 2.0;
    localparam real RING_HALF_NS = 80.0 / 2.0;

    localparam int RESET_CYCLES  = 120;
    localparam int SETTLE_CYCLES = 300;
    localparam int CHECK_CYCLES  = 200;

    // ========================================================================
    // Chip
    // ========================================================================
    logic       clk_core = 1'b0;
    logic       clk_conv = 1'b0;
    logic       clk_ring = 1'b0;
    logic       rst_n;
    logic [3:0] adc_a_data    = 4'd0;
    logic       adc_a_frame   = 1'b0;
    logic [3:0] adc_b_data    = 4'd0;
    logic       adc_b_frame   = 1'b0;
    logic       ring_in_data  = 1'b0;
    logic       ring_in_frame = 1'b0;
    logic       scan_en       = 1'b0;
    logic       scan_mode     = 1'b0;
    logic [1:0] scan_in       = 2'd0;

    wire  [3:0] dac_a_data;
    wire        dac_a_frame;
    wire        dac_a_clk;
    wire  [3:0] dac_b_data;
    wire        dac_b_frame;
    wire        dac_b_clk;
    wire        ring_out_data;
    wire        ring_out_frame;
    wire        ring_irq;
    wire  [1:0] scan_out;

    h2r_top u_chip (
        .clk_core       (clk_core),
        .clk_conv       (clk_conv),
        .clk_ring       (clk_ring),
        .rst_n          (rst_n),
        .adc_a_data     (adc_a_data),
        .adc_a_frame    (adc_a_frame),
        .dac_a_data     (dac_a_data),
        .dac_a_frame    (dac_a_frame),
        .dac_a_clk      (dac_a_clk),
        .adc_b_data     (adc_b_data),
        .adc_b_frame    (adc_b_frame),
        .dac_b_data     (dac_b_data),
        .dac_b_frame    (dac_b_frame),
        .dac_b_clk      (dac_b_clk),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .ring_irq       (ring_irq),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================
    always #(CORE_HALF_NS) clk_core = ~clk_core;
    always #(CONV_HALF_NS) clk_conv = ~clk_conv;
    always #(RING_HALF_NS) clk_ring = ~clk_ring;

    // ========================================================================
    // Output check
    // ========================================================================
    int unsigned failures = 0;

    task automatic check_pin(input string name, input logic [3:0] value, input int width);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
                failures++;
                if (failures <= 20)
                    $display("reset_xcheck: %t %s[%0d] = %b", $time, name, bit_index, value[bit_index]);
            end
        end
    endtask

    task automatic check_outputs();
        check_pin("dac_a_data",     dac_a_data,     4);
        check_pin("dac_a_frame",    dac_a_frame,    1);
        check_pin("dac_a_clk",      dac_a_clk,      1);
        check_pin("dac_b_data",     dac_b_data,     4);
        check_pin("dac_b_frame",    dac_b_frame,    1);
        check_pin("dac_b_clk",      dac_b_clk,      1);
        check_pin("ring_out_data",  ring_out_data,  1);
        check_pin("ring_out_frame", ring_out_frame, 1);
        check_pin("ring_irq",       ring_irq,       1);
        check_pin("scan_out",       scan_out,       2);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    // +no_reset holds rst_n high from time zero, the bad case that must fail
    initial begin
        $timeformat(-9, 1, " ns", 0);
        // Drive rst_n low with a nonblocking write so that the asynchronous
        // resets see a falling edge. A declaration value raises no event, and
        // the reset flops stayed X up to the first clock edge.
        if ($test$plusargs("no_reset"))
            rst_n = 1'b1;
        else
            rst_n <= 1'b0;

        // Release after the edge, so that no flop samples it in the same step
        repeat (RESET_CYCLES) @(posedge clk_core);
        rst_n <= 1'b1;

        repeat (SETTLE_CYCLES) @(posedge clk_core);

        repeat (CHECK_CYCLES) begin
            @(negedge clk_core);
            check_outputs();
        end

        if (failures == 0)
            $display("reset_xcheck: PASS, no output X or Z in %0d core cycles from cycle %0d after reset",
                     CHECK_CYCLES, SETTLE_CYCLES);
        else
            $display("reset_xcheck: FAIL, %0d output samples X or Z in %0d core cycles from cycle %0d after reset",
                     failures, CHECK_CYCLES, SETTLE_CYCLES);
        $finish;
    end

endmodule
