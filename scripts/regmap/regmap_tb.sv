// ============================================================================
// regmap_tb.sv : ring accesses from a step list, on h2r_top
// ============================================================================

`timescale 1ns/1ps

module regmap_tb;

    // ========================================================================
    // Timing
    // ========================================================================
    localparam real CORE_HALF_NS = 8.6296 / 2.0;
    localparam real CONV_HALF_NS = 61.035 / 2.0;
    localparam real RING_HALF_NS = 80.0 / 2.0;
    localparam real DRIVE_NS     = 10.0;
    localparam int  WINDOW       = 400;
    localparam int  MAX_STEPS    = 1024;

    // ========================================================================
    // Chip
    // ========================================================================
    logic       clk_core      = 1'b0;
    logic       clk_conv      = 1'b0;
    logic       clk_ring      = 1'b0;
    logic       rst_n         = 1'b1;
    logic       ring_in_data  = 1'b0;
    logic       ring_in_frame = 1'b0;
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
        .adc_a_data     (4'd0),
        .adc_a_frame    (1'b0),
        .dac_a_data     (dac_a_data),
        .dac_a_frame    (dac_a_frame),
        .dac_a_clk      (dac_a_clk),
        .adc_b_data     (4'd0),
        .adc_b_frame    (1'b0),
        .dac_b_data     (dac_b_data),
        .dac_b_frame    (dac_b_frame),
        .dac_b_clk      (dac_b_clk),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .ring_irq       (ring_irq),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (2'd0),
        .scan_out       (scan_out)
    );

    always #(CORE_HALF_NS) clk_core = ~clk_core;
    always #(CONV_HALF_NS) clk_conv = ~clk_conv;
    always #(RING_HALF_NS) clk_ring = ~clk_ring;

    // ========================================================================
    // Ring host
    // ========================================================================
    task automatic send_frame(input logic [47:0] frame);
        for (int position = 47; position >= 0; position--) begin
            @(posedge clk_ring);
            #(DRIVE_NS);
            ring_in_data  = frame[position];
            ring_in_frame = (position == 47);
        end
        @(posedge clk_ring);
        #(DRIVE_NS);
        ring_in_data  = 1'b0;
        ring_in_frame = 1'b0;
    endtask

    // Outputs change after the rising edge, so each bit is taken at the next one
    task automatic receive_frame(output logic [47:0] frame, output bit received);
        int waited;
        waited   = 0;
        received = 1'b0;
        frame    = '0;
        while (!ring_out_frame && waited < WINDOW) begin
            @(posedge clk_ring);
            waited++;
        end
        if (!ring_out_frame) begin
            return;
        end
        for (int position = 47; position >= 0; position--) begin
            frame[position] = ring_out_data;
            @(posedge clk_ring);
        end
        received = 1'b1;
    endtask

    // ========================================================================
    // Steps
    // ========================================================================
    // One step a line: write, target, address, data, expected data, mask,
    // expected error. A read compares under the mask.
    logic [31:0] steps [0:MAX_STEPS * 7 - 1];
    int          step_count;
    int          failures;

    initial begin
        string plan;
        logic [47:0] response;
        bit          received;
        logic        write;
        logic [1:0]  target;
        logic [11:0] address;
        logic [31:0] data;
        logic [31:0] expected;
        logic [31:0] mask;
        logic        error;

        failures = 0;
        if (!$value$plusargs("plan=%s", plan)) begin
            $display("regmap: FAIL, no +plan");
            $finish;
        end
        $readmemh(plan, steps);
        if (!$value$plusargs("steps=%d", step_count)) begin
            $display("regmap: FAIL, no +steps");
            $finish;
        end

        // rst_n falls after time 0, since a reset that is low from the start
        // clears the registers only at their first clock edge
        #1 rst_n = 1'b0;
        repeat (20) @(posedge clk_ring);
        rst_n = 1'b1;
        repeat (4) @(posedge clk_ring);

        for (int step = 0; step < step_count; step++) begin
            write    = steps[step * 7][0];
            target   = steps[step * 7 + 1][1:0];
            address  = steps[step * 7 + 2][11:0];
            data     = steps[step * 7 + 3];
            expected = steps[step * 7 + 4];
            mask     = steps[step * 7 + 5];
            error    = steps[step * 7 + 6][0];

            send_frame({write, target, 1'b0, address, data});
            receive_frame(response, received);
            if (!received) begin
                $display("regmap: step %0d no response", step);
                failures++;
            end else begin
                $display("regmap: step %0d response %012h", step, response);
                if (response[47] !== error) begin
                    failures++;
                end else if (!write && ((response[31:0] & mask) !== (expected & mask))) begin
                    failures++;
                end
            end
            repeat (4) @(posedge clk_ring);
        end

        $display("regmap: done, %0d steps, %0d differ", step_count, failures);
        $finish;
    end

endmodule
