// ============================================================================
// viterbi.sv : 16-state TC-PAM16 Viterbi decoder, traceback 16
// ============================================================================

module viterbi (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] fold_value,
    input  logic        fold_valid,

    output logic [2:0]  triplet,
    output logic        triplet_valid
);

    localparam int DEPTH = 17;

    typedef enum logic [2:0] {
        IDLE,
        ACS,
        SEARCH,
        SETTLE,
        TRACE
    } state_t;

    state_t      state;
    logic [13:0] value;
    logic [4:0]  step;
    logic [4:0]  count;
    logic [2:0]  butterfly;
    logic [1:0]  phase;

    assign butterfly = step[4:2];
    assign phase     = step[1:0];

    // ------------------------------------------------------------------------
    // Branch metrics
    // ------------------------------------------------------------------------
    // Subset c is offset by (15 - 2c) 2048, which touches only bits 13:11 of
    // t_c. One squarer serves both subsets of a butterfly, and the pair is
    // loaded in the read cycles of butterflies 0 and 4.
    logic [1:0]         subset;
    logic [2:0]         offset_high;
    logic signed [13:0] distance;
    logic [13:0]        magnitude;
    logic [6:0]         scaled;
    logic [12:0]        square;
    logic [12:0]        branch_even;
    logic [12:0]        branch_odd;

    assign subset      = {butterfly[2], phase[0]};
    assign offset_high = value[13:11] + (3'd7 - {subset, 1'b0});
    assign distance    = $signed({offset_high, value[10:0]});
    assign magnitude   = distance[13] ? 14'(-distance) : 14'(distance);
    assign scaled      = magnitude[13:7];
    assign square      = 13'(scaled) * 13'(scaled);

    always_ff @(posedge clk) begin
        if (state == ACS && butterfly[1:0] == 2'd0 && phase == 2'd0) begin
            branch_even <= square;
        end
        if (state == ACS && butterfly[1:0] == 2'd0 && phase == 2'd1) begin
            branch_odd <= square;
        end
    end

    // ------------------------------------------------------------------------
    // Path metric slots
    // ------------------------------------------------------------------------
    // The metrics are updated in place. New state s' = {n3, n2, n1, n0}
    // takes the slot of its b0 = 0 predecessor {n2, n1, n0 ^ n3, n3}, so the
    // slot of a state is a linear map of its number that changes every
    // symbol. slot_basis[i] holds the slot of state 2^i.
    logic [15:0] metric     [16];
    logic [3:0]  slot_basis [4];
    logic [3:0]  slot;
    logic [15:0] slot_metric;

    assign slot = ({4{butterfly[1]}} & slot_basis[3])
                ^ ({4{phase[0]}} & slot_basis[2])
                ^ ({4{butterfly[0] ^ butterfly[2]}} & slot_basis[1])
                ^ ({4{butterfly[2]}} & slot_basis[0]);

    assign slot_metric = metric[slot];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                slot_basis[i] <= 4'(1 << i);
            end
        end else if (state == SEARCH) begin
            slot_basis[0] <= slot_basis[1];
            slot_basis[1] <= slot_basis[2];
            slot_basis[2] <= slot_basis[3];
            slot_basis[3] <= slot_basis[1] ^ slot_basis[0];
        end
    end

    // ------------------------------------------------------------------------
    // Add, compare, select
    // ------------------------------------------------------------------------
    // Butterfly {n3, n2, n0} takes four cycles: the old metrics of
    // {n2, 0, n0 ^ n3, n3} and {n2, 1, n0 ^ n3, n3} are read in phases 0 and
    // 1, and the new states {n3, n2, 0, n0} and {n3, n2, 1, n0} are decided
    // in phases 2 and 3. Metrics wrap at 16 bits and are compared by the sign
    // of their difference.
    logic [15:0] hold_zero;
    logic [15:0] hold_one;
    logic        upper;
    logic [15:0] path_zero;
    logic [15:0] path_one;
    logic [15:0] gap;
    logic        gap_negative;
    logic        gap_positive;
    logic        choice;
    logic [15:0] survivor;
    logic [3:0]  new_state;

    always_ff @(posedge clk) begin
        if (state == ACS && phase == 2'd0) begin
            hold_zero <= slot_metric;
        end
        if (state == ACS && phase == 2'd1) begin
            hold_one <= slot_metric;
        end
    end

    // Phase 3 swaps the branch metrics and the sense of the compare, so
    // that one adder pair and one subtractor serve both new states. There
    // gap_positive is the sign of -gap, which is also set for gap = 8000h.
    assign upper     = phase[0];
    assign new_state = {butterfly[2], butterfly[1], upper, butterfly[0]};
    assign path_zero = hold_zero + 16'(upper ? branch_odd : branch_even);
    assign path_one  = hold_one + 16'(upper ? branch_even : branch_odd);
    assign gap       = path_one - path_zero;

    assign gap_negative = gap[15];
    assign gap_positive = (gap != 16'd0) && (!gap[15] || gap[14:0] == 15'd0);
    assign choice       = upper ? gap_positive : gap_negative;
    assign survivor     = (choice ^ upper) ? path_one : path_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 16; s++) begin
                metric[s] <= '0;
            end
        end else if (state == ACS && phase[1]) begin
            metric[slot] <= survivor;
        end
    end

    // ------------------------------------------------------------------------
    // Best state
    // ------------------------------------------------------------------------
    // The lowest metric wins, and the lower state number on a tie, so the
    // result does not depend on the decision order. The search runs one
    // cycle behind the decisions.
    logic        candidate_valid;
    logic        candidate_first;
    logic [15:0] candidate_metric;
    logic [3:0]  candidate_state;
    logic [3:0]  best_state;
    logic [15:0] best_metric;
    logic [15:0] gap_best;
    logic        candidate_wins;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= (state == ACS && phase[1]);
        end
    end

    always_ff @(posedge clk) begin
        if (state == ACS && phase[1]) begin
            candidate_first  <= (step == 5'd2);
            candidate_metric <= survivor;
            candidate_state  <= new_state;
        end
    end

    assign gap_best       = candidate_metric - best_metric;
    assign candidate_wins = candidate_first || gap_best[15]
                         || (gap_best == 16'd0 && candidate_state < best_state);

    always_ff @(posedge clk) begin
        if (candidate_valid && candidate_wins) begin
            best_state  <= candidate_state;
            best_metric <= candidate_metric;
        end
    end

    // ------------------------------------------------------------------------
    // Survivor memory
    // ------------------------------------------------------------------------
    // Row 0 holds the choices of the newest symbol. The choice bits are
    // shifted into row 0 in decision order, so bit {n3, n2, n0, n1} of a row
    // belongs to state {n3, n2, n1, n0}. Only bits 15:11 of the folded value
    // are kept, because the uncoded bits of every subset depend on nothing
    // below bit 11. They are stored XOR 19 so that a reset row decodes to
    // uncoded bits 0 for every subset, as a reset row of uncoded bits would.
    logic [15:0] choice_history [DEPTH];
    logic [4:0]  fold_history   [DEPTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < DEPTH; j++) begin
                choice_history[j] <= '0;
                fold_history[j]   <= '0;
            end
        end else begin
            if (state == IDLE && fold_valid) begin
                for (int j = 1; j < DEPTH; j++) begin
                    choice_history[j] <= choice_history[j-1];
                    fold_history[j]   <= fold_history[j-1];
                end
                fold_history[0] <= fold_value[15:11] ^ 5'd19;
            end
            if (state == ACS && phase[1]) begin
                choice_history[0] <= {choice, choice_history[0][15:1]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Traceback
    // ------------------------------------------------------------------------
    logic [3:0]  trace_state;
    logic        trace_choice;
    logic [1:0]  trace_subset;
    logic [4:0]  trace_rounded;

    assign trace_choice  = choice_history[count][{trace_state[3], trace_state[2],
                                                  trace_state[0], trace_state[1]}];
    assign trace_subset  = {trace_state[3], trace_choice};
    assign trace_rounded = (fold_history[DEPTH-1] ^ 5'd19) + (5'd19 - {2'd0, trace_subset, 1'b0});

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            value         <= '0;
            step          <= '0;
            count         <= '0;
            trace_state   <= '0;
            triplet       <= '0;
            triplet_valid <= 1'b0;
        end else begin
            triplet_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (fold_valid) begin
                        value <= fold_value[13:0];
                        step  <= '0;
                        state <= ACS;
                    end
                end
                ACS: begin
                    step <= step + 5'd1;
                    if (step == 5'd31) begin
                        state <= SEARCH;
                    end
                end
                SEARCH: begin
                    state <= SETTLE;
                end
                SETTLE: begin
                    count       <= '0;
                    trace_state <= best_state;
                    state       <= TRACE;
                end
                default: begin
                    trace_state <= {trace_state[2], trace_state[1] ^ trace_choice,
                                    trace_state[0] ^ trace_state[3], trace_state[3]};
                    count       <= count + 5'd1;
                    if (count == 5'(DEPTH - 1)) begin
                        triplet       <= {trace_rounded[4:3], trace_choice};
                        triplet_valid <= 1'b1;
                        state         <= IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        assert (!(fold_valid && state != IDLE))
            else $error("viterbi: symbol arrived while the decoder was busy");
    end

endmodule
