// ============================================================================
// echo_lane.sv : polyphase echo canceller lane, sign-data LMS
// ============================================================================

module echo_lane (
    input  logic               clk,
    input  logic               rst_n,

    // sweep and host commands from echo_ctrl
    input  logic               sweep_read,
    input  logic               host_read,
    input  logic               host_write,
    input  logic [7:0]         tap_addr,
    input  logic [23:0]        host_wdata,
    input  logic signed [11:0] x_in,
    input  logic               adapt,
    input  logic signed [21:0] step,

    // results to echo_ctrl
    output logic signed [41:0] lane_sum,
    output logic [23:0]        host_rdata,

    // u_tap functional ports
    output logic               tap_a_read,
    output logic [7:0]         tap_a_addr,
    input  logic [31:0]        tap_a_rdata,
    output logic               tap_b_write,
    output logic [7:0]         tap_b_addr,
    output logic [31:0]        tap_b_wdata
);

    localparam logic [6:0] LAST_TAP = 7'd95;

    // ------------------------------------------------------------------------
    // Tap read port
    // ------------------------------------------------------------------------
    logic sweep_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_a_read <= 1'b0;
            sweep_2    <= 1'b0;
        end else begin
            tap_a_read <= sweep_read | host_read;
            sweep_2    <= sweep_read;
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_read | host_read) begin
            tap_a_addr <= tap_addr;
        end
    end

    assign host_rdata = tap_a_rdata[23:0];

    // ------------------------------------------------------------------------
    // Sweep pipeline flags and addresses
    // ------------------------------------------------------------------------
    logic       sweep_3;
    logic       sweep_4;
    logic       sweep_5;
    logic       sweep_6;
    logic       sweep_7;
    logic [7:0] addr_3;
    logic [7:0] addr_4;
    logic [7:0] addr_5;
    logic [7:0] addr_6;
    logic       last_5;
    logic       last_6;
    logic       first_6;
    logic       first_7;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_3 <= 1'b0;
            sweep_4 <= 1'b0;
            sweep_5 <= 1'b0;
            sweep_6 <= 1'b0;
            sweep_7 <= 1'b0;
        end else begin
            sweep_3 <= sweep_2;
            sweep_4 <= sweep_3;
            sweep_5 <= sweep_4;
            sweep_6 <= sweep_5;
            sweep_7 <= sweep_6;
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_2) begin
            addr_3 <= tap_a_addr;
        end
        if (sweep_3) begin
            addr_4 <= addr_3;
        end
        if (sweep_4) begin
            addr_5  <= addr_4;
            last_5  <= (addr_4[6:0] == LAST_TAP);
        end
        if (sweep_5) begin
            addr_6  <= addr_5;
            last_6  <= last_5;
            first_6 <= (addr_5[6:0] == 7'd0);
        end
        if (sweep_6) begin
            first_7 <= first_6;
        end
    end

    // ------------------------------------------------------------------------
    // Product h x
    // ------------------------------------------------------------------------
    // Both operands are registered in the lane first, because the history
    // sample comes from echo_ctrl across the SRAM column and the tap from
    // the SRAM's output.
    logic signed [23:0] tap_value;
    logic signed [23:0] tap_operand;
    logic signed [11:0] x_operand;
    logic signed [35:0] product;

    assign tap_value = $signed(tap_a_rdata[23:0]);

    always_ff @(posedge clk) begin
        if (sweep_4) begin
            tap_operand <= tap_value;
            x_operand   <= x_in;
        end
    end

    multiply_24x12 u_multiply (
        .clk          (clk),
        .rst_n        (rst_n),
        .load         (sweep_5),
        .multiplicand (tap_operand),
        .multiplier   (x_operand),
        .product      (product)
    );

    // ------------------------------------------------------------------------
    // Lane sum
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (sweep_7) begin
            if (first_7) begin
                lane_sum <= 42'(product);
            end else begin
                lane_sum <= lane_sum + 42'(product);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sign-data update
    // ------------------------------------------------------------------------
    // Tap k takes the sign of the sample that tap k+1 reads one cycle later,
    // which is in x_operand when tap k is updated. The last tap of the lane
    // uses last_sign, which holds the oldest sample of the previous symbol's
    // slot 1 sweep. The step and adapt flag are registered here too, so that
    // the update uses only lane registers.
    logic signed [23:0] tap_held;
    logic signed [21:0] step_held;
    logic               adapt_held;
    logic               last_sign;
    logic               update_sign;
    logic signed [24:0] update_sum;
    logic signed [23:0] update_value;
    logic               is_last;

    always_ff @(posedge clk) begin
        if (sweep_5) begin
            tap_held <= tap_operand;
        end
        step_held <= step;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt_held <= 1'b0;
        end else begin
            adapt_held <= adapt;
        end
    end

    assign is_last     = last_6;
    assign update_sign = is_last ? last_sign : x_operand[11];
    assign update_sum  = update_sign ? (25'(tap_held) - 25'(step_held))
                                     : (25'(tap_held) + 25'(step_held));

    always_comb begin
        if (update_sum > 25'sd8388607) begin
            update_value = 24'sh7FFFFF;
        end else if (update_sum < -25'sd8388608) begin
            update_value = 24'sh800000;
        end else begin
            update_value = update_sum[23:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_sign <= 1'b0;
        end else if (sweep_6 && is_last && addr_6[7]) begin
            last_sign <= x_operand[11];
        end
    end

    // ------------------------------------------------------------------------
    // Write-back port
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_b_write <= 1'b0;
        end else begin
            tap_b_write <= (sweep_6 & adapt_held) | host_write;
        end
    end

    always_ff @(posedge clk) begin
        if (host_write) begin
            tap_b_addr  <= tap_addr;
            tap_b_wdata <= {8'd0, host_wdata};
        end else if (sweep_6 & adapt_held) begin
            tap_b_addr  <= addr_6;
            tap_b_wdata <= {8'd0, update_value};
        end
    end

endmodule
