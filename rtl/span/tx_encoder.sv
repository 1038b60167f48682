// ============================================================================
// tx_encoder.sv : PRBS, trellis encoder, PAM16 mapper and precoder
// ============================================================================

module tx_encoder (
    input  logic               clk,
    input  logic               rst_n,

    // span control
    input  logic [1:0]         mode,
    input  logic [7:0]         symbol_cycle,

    // payload from the other span's store
    output logic               xs_req_out,
    input  logic [2:0]         xs_data_in,
    input  logic               xs_ok_in,

    // transmit history from echo_ctrl
    input  logic signed [11:0] hist_x,
    input  logic [6:0]         hist_k,
    input  logic               hist_valid,

    // precoder taps through eq_port
    output logic               pre_read,
    output logic [6:0]         pre_index,
    input  logic signed [23:0] pre_rdata,

    // new sample
    output logic signed [11:0] tx_sample,
    output logic               tx_sample_valid,
    output logic [15:0]        dac_word
);

    localparam logic [1:0] MODE_IDLE     = 2'd0;
    localparam logic [1:0] MODE_TRAINING = 2'd1;
    localparam logic [1:0] MODE_DATA     = 2'd2;

    logic training;
    logic data_mode;
    logic symbol_start;

    assign training     = (mode == MODE_TRAINING);
    assign data_mode    = (mode == MODE_DATA);
    assign symbol_start = (symbol_cycle == 8'd0);

    // ------------------------------------------------------------------------
    // Mode entry
    // ------------------------------------------------------------------------
    logic [1:0] mode_before;
    logic       enter_training;
    logic       enter_data;

    assign enter_training = symbol_start && training && (mode_before != MODE_TRAINING);
    assign enter_data     = symbol_start && data_mode && (mode_before != MODE_DATA);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_before <= MODE_IDLE;
        end else if (symbol_start) begin
            mode_before <= mode;
        end
    end

    // ------------------------------------------------------------------------
    // Triplet request and capture
    // ------------------------------------------------------------------------
    logic [2:0] triplet;
    logic [2:0] payload;

    assign payload = xs_ok_in ? xs_data_in : 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xs_req_out <= 1'b0;
        end else begin
            xs_req_out <= data_mode && (symbol_cycle == 8'd7);
        end
    end

    // ------------------------------------------------------------------------
    // Scrambler, x^23 + x^18 + 1
    // ------------------------------------------------------------------------
    // Fill is scrambled like payload, so the line never carries a constant
    // pattern that would bias the echo update.
    logic [22:0] line_history;
    logic [22:0] line_history_1;
    logic [22:0] line_history_2;
    logic [22:0] line_history_3;
    logic [2:0]  scrambled;

    assign scrambled[2]   = payload[2] ^ line_history[17] ^ line_history[22];
    assign line_history_1 = {line_history[21:0], scrambled[2]};

    assign scrambled[1]   = payload[1] ^ line_history_1[17] ^ line_history_1[22];
    assign line_history_2 = {line_history_1[21:0], scrambled[1]};

    assign scrambled[0]   = payload[0] ^ line_history_2[17] ^ line_history_2[22];
    assign line_history_3 = {line_history_2[21:0], scrambled[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            triplet      <= 3'd0;
            line_history <= 23'h7FFFFF;
        end else if (data_mode && (symbol_cycle == 8'd16)) begin
            triplet      <= scrambled;
            line_history <= line_history_3;
        end
    end

    // ------------------------------------------------------------------------
    // Trellis encoder and mapper
    // ------------------------------------------------------------------------
    logic [3:0]        state;
    logic [3:0]        level_index;
    logic signed [4:0] amplitude;

    assign level_index = {triplet[2:1], state[0], triplet[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= 4'd0;
            amplitude <= 5'sd0;
        end else if (enter_data) begin
            state <= 4'd0;
        end else if (data_mode && (symbol_cycle == 8'd17)) begin
            state     <= {state[0], state[3], state[2] ^ triplet[0], state[1] ^ state[0]};
            amplitude <= 5'($signed({1'b0, level_index, 1'b0}) - 6'sd15);
        end
    end

    // ------------------------------------------------------------------------
    // Precoder tap reads
    // ------------------------------------------------------------------------
    // P_(k+1) is read in symbol cycle 113 + k and arrives with x[n-k] from
    // the slot 1 sweep in symbol cycle 116 + k.
    logic pre_issue;

    assign pre_issue = data_mode && (symbol_cycle >= 8'd112) && (symbol_cycle <= 8'd207);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pre_read <= 1'b0;
        end else begin
            pre_read <= pre_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (pre_issue) begin
            pre_index <= 7'(symbol_cycle - 8'd112);
        end
    end

    // ------------------------------------------------------------------------
    // Precoder sum
    // ------------------------------------------------------------------------
    // Only bits 33:21 of the sum reach the wrapped sample, so the sum is kept
    // modulo 2^34. Both operands are registered here first, because the
    // history sample comes from echo_ctrl across u_eq.
    logic               mac_load;
    logic               mac_2;
    logic               mac_3;
    logic               mac_4;
    logic               first_2;
    logic               first_3;
    logic               first_4;
    logic signed [23:0] tap_operand;
    logic signed [11:0] x_operand;
    logic signed [35:0] product;
    logic [33:0]        feedback_sum;

    assign mac_load = hist_valid && data_mode;

    always_ff @(posedge clk) begin
        if (mac_load) begin
            tap_operand <= pre_rdata;
            x_operand   <= hist_x;
        end
    end

    multiply_24x12 #(
        .CARRY_SAVE (1'b1)
    ) u_multiply (
        .clk          (clk),
        .rst_n        (rst_n),
        .load         (mac_2),
        .multiplicand (tap_operand),
        .multiplier   (x_operand),
        .product      (product)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_2 <= 1'b0;
            mac_3 <= 1'b0;
            mac_4 <= 1'b0;
        end else begin
            mac_2 <= mac_load;
            mac_3 <= mac_2;
            mac_4 <= mac_3;
        end
    end

    always_ff @(posedge clk) begin
        if (mac_load) begin
            first_2 <= (hist_k == 7'd0);
        end
        if (mac_2) begin
            first_3 <= first_2;
        end
        if (mac_3) begin
            first_4 <= first_3;
        end
        if (mac_4) begin
            if (first_4) begin
                feedback_sum <= product[33:0];
            end else begin
                feedback_sum <= feedback_sum + product[33:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Training sequence
    // ------------------------------------------------------------------------
    logic [14:0] prbs;
    logic        prbs_bit;
    logic        sample_issue;

    assign prbs_bit     = prbs[14] ^ prbs[13];
    assign sample_issue = (symbol_cycle == 8'd215);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prbs <= 15'h7FFF;
        end else if (enter_training) begin
            prbs <= 15'h7FFF;
        end else if (training && sample_issue) begin
            prbs <= {prbs[13:0], prbs_bit};
        end
    end

    // ------------------------------------------------------------------------
    // New sample and DAC word
    // ------------------------------------------------------------------------
    logic [11:0] feedback_rounded;
    logic [11:0] precoded;

    assign feedback_rounded = feedback_sum[33:22] + 12'(feedback_sum[21]);
    assign precoded         = {amplitude, 7'd0} - feedback_rounded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_sample       <= 12'sd0;
            tx_sample_valid <= 1'b0;
            dac_word        <= 16'd0;
        end else begin
            tx_sample_valid <= sample_issue && (mode != MODE_IDLE);
            if (sample_issue) begin
                case (mode)
                    MODE_TRAINING: tx_sample <= prbs_bit ? 12'sd1024 : -12'sd1024;
                    MODE_DATA:     tx_sample <= $signed(precoded);
                    default:       tx_sample <= 12'sd0;
                endcase
            end
            if (symbol_start) begin
                dac_word <= (mode == MODE_IDLE) ? 16'd0 : {tx_sample, 4'd0};
            end
        end
    end

endmodule
