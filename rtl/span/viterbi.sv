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
        METRIC,
        ACS,
        ACS_END,
        UPDATE,
        SETTLE,
        TRACE
    } state_t;

    state_t      state;
    logic [15:0] value;
    logic [4:0]  count;

    // ------------------------------------------------------------------------
    // Branch metrics and uncoded bits
    // ------------------------------------------------------------------------
    // Subset c is offset by (15 - 2c) 2048 so that its points sit at
    // multiples of 16384.
    logic [12:0] branch      [4];
    logic [1:0]  uncoded     [4];
    logic [12:0] branch_next [4];
    logic [1:0]  uncoded_next [4];

    for (genvar c = 0; c < 4; c++) begin : g_subset
        logic [15:0]        offset;
        logic signed [13:0] distance;
        logic [13:0]        magnitude;
        logic [6:0]         scaled;
        logic [15:0]        rounded;

        assign offset          = value + 16'(30720 - 4096 * c);
        assign distance        = $signed(offset[13:0]);
        assign magnitude       = distance[13] ? 14'(-distance) : 14'(distance);
        assign scaled          = magnitude[13:7];
        assign branch_next[c]  = 13'(scaled) * 13'(scaled);
        assign rounded         = offset + 16'd8192;
        assign uncoded_next[c] = rounded[15:14];
    end

    // The compare uses bm(2 n3 + 1) - bm(2 n3), so that it runs beside the
    // two additions instead of after them.
    logic signed [13:0] branch_step [2];

    always_ff @(posedge clk) begin
        if (state == METRIC) begin
            for (int c = 0; c < 4; c++) begin
                branch[c]  <= branch_next[c];
                uncoded[c] <= uncoded_next[c];
            end
            branch_step[0] <= $signed({1'b0, branch_next[1]}) - $signed({1'b0, branch_next[0]});
            branch_step[1] <= $signed({1'b0, branch_next[3]}) - $signed({1'b0, branch_next[2]});
        end
    end

    // ------------------------------------------------------------------------
    // Add, compare, select
    // ------------------------------------------------------------------------
    // One butterfly per cycle. Butterfly {n3, n2, n0} reads the old states
    // {n2, 0, n0^n3, n3} and {n2, 1, n0^n3, n3} and writes the new states
    // {n3, n2, 0, n0} and {n3, n2, 1, n0}. Path metrics wrap at 16 bits and
    // are compared by the sign of their difference, which is exact because
    // their spread stays below 4 x 4096. The old metrics and branch metrics
    // are selected and registered in one cycle and added, compared and
    // stored in the next; the new metrics go to metric_new, so no butterfly
    // reads what another writes.
    logic [15:0] metric     [16];
    logic [15:0] metric_new [16];
    logic [2:0]  butterfly;
    logic [3:0]  old_zero;
    logic [3:0]  old_one;
    logic [3:0]  new_zero;
    logic [3:0]  new_one;
    logic [15:0] branch_even;
    logic [15:0] branch_odd;
    logic [15:0] path_zero_even;
    logic [15:0] path_one_odd;
    logic [15:0] path_one_even;
    logic [15:0] path_zero_odd;
    logic [15:0] gap_zero;
    logic [15:0] gap_one;
    logic        choice_zero;
    logic        choice_one;
    logic [15:0] survivor_zero;
    logic [15:0] survivor_one;
    logic [15:0] choice_row;
    logic        acs_stored;
    logic        first_stored;
    logic [15:0] metric_zero;
    logic [15:0] metric_one;
    logic [15:0] branch_even_q;
    logic [15:0] branch_odd_q;
    logic [15:0] branch_step_q;
    logic [3:0]  new_zero_q;
    logic [3:0]  new_one_q;

    assign old_zero = {butterfly[1], 1'b0, butterfly[0] ^ butterfly[2], butterfly[2]};
    assign old_one  = {butterfly[1], 1'b1, butterfly[0] ^ butterfly[2], butterfly[2]};
    assign new_zero = {butterfly[2], butterfly[1], 1'b0, butterfly[0]};
    assign new_one  = {butterfly[2], butterfly[1], 1'b1, butterfly[0]};

    assign branch_even = 16'(branch[{butterfly[2], 1'b0}]);
    assign branch_odd  = 16'(branch[{butterfly[2], 1'b1}]);

    always_ff @(posedge clk) begin
        if (state == ACS) begin
            metric_zero   <= metric[old_zero];
            metric_one    <= metric[old_one];
            branch_even_q <= branch_even;
            branch_odd_q  <= branch_odd;
            branch_step_q <= 16'(branch_step[butterfly[2]]);
            new_zero_q    <= new_zero;
            new_one_q     <= new_one;
            first_stored  <= (butterfly == 3'd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acs_stored <= 1'b0;
        end else begin
            acs_stored <= (state == ACS);
        end
    end

    assign path_zero_even = metric_zero + branch_even_q;
    assign path_one_odd   = metric_one + branch_odd_q;
    assign path_one_even  = metric_one + branch_even_q;
    assign path_zero_odd  = metric_zero + branch_odd_q;

    assign gap_zero      = metric_one - metric_zero + branch_step_q;
    assign gap_one       = metric_zero - metric_one + branch_step_q;
    assign choice_zero   = gap_zero[15];
    assign choice_one    = gap_one[15];
    assign survivor_zero = choice_zero ? path_one_odd : path_zero_even;
    assign survivor_one  = choice_one ? path_zero_odd : path_one_even;

    always_ff @(posedge clk) begin
        if (acs_stored) begin
            metric_new[new_zero_q] <= survivor_zero;
            metric_new[new_one_q]  <= survivor_one;
        end
    end

    always_ff @(posedge clk) begin
        if (acs_stored) begin
            choice_row[new_zero_q] <= choice_zero;
            choice_row[new_one_q]  <= choice_one;
        end
    end

    // ------------------------------------------------------------------------
    // Best state
    // ------------------------------------------------------------------------
    // The lowest metric wins, and the lower state number on a tie, so the
    // result does not depend on the butterfly order. The search runs one
    // cycle behind the butterflies on registered survivors.
    logic [3:0]  best_state;
    logic [15:0] best_metric;
    logic        pair_valid;
    logic        pair_first;
    logic [15:0] pair_zero;
    logic [15:0] pair_one;
    logic [3:0]  pair_zero_state;
    logic [3:0]  pair_one_state;
    logic [3:0]  pair_state;
    logic [15:0] pair_metric;
    logic [15:0] gap_pair;
    logic [15:0] gap_best;
    logic        pair_wins;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= acs_stored;
        end
    end

    always_ff @(posedge clk) begin
        if (acs_stored) begin
            pair_first      <= first_stored;
            pair_zero       <= survivor_zero;
            pair_one        <= survivor_one;
            pair_zero_state <= new_zero_q;
            pair_one_state  <= new_one_q;
        end
    end

    assign gap_pair    = pair_one - pair_zero;
    assign pair_state  = gap_pair[15] ? pair_one_state : pair_zero_state;
    assign pair_metric = gap_pair[15] ? pair_one : pair_zero;
    assign gap_best    = pair_metric - best_metric;
    assign pair_wins   = pair_first || gap_best[15]
                      || (gap_best == 16'd0 && pair_state < best_state);

    always_ff @(posedge clk) begin
        if (pair_valid && pair_wins) begin
            best_state  <= pair_state;
            best_metric <= pair_metric;
        end
    end

    // ------------------------------------------------------------------------
    // Survivor memory
    // ------------------------------------------------------------------------
    // Entry 0 holds the choices of the newest symbol. The uncoded bits of
    // every subset are kept instead of the folded value.
    logic [15:0] choice_history  [DEPTH];
    logic [7:0]  uncoded_history [DEPTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 16; s++) begin
                metric[s] <= '0;
            end
            for (int j = 0; j < DEPTH; j++) begin
                choice_history[j]  <= '0;
                uncoded_history[j] <= '0;
            end
        end else if (state == UPDATE) begin
            for (int s = 0; s < 16; s++) begin
                metric[s] <= metric_new[s];
            end
            choice_history[0]  <= choice_row;
            uncoded_history[0] <= {uncoded[3], uncoded[2], uncoded[1], uncoded[0]};
            for (int j = 1; j < DEPTH; j++) begin
                choice_history[j]  <= choice_history[j-1];
                uncoded_history[j] <= uncoded_history[j-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Traceback
    // ------------------------------------------------------------------------
    logic [3:0]  trace_state;
    logic        trace_choice;
    logic [1:0]  trace_subset;
    logic [7:0]  oldest_uncoded;

    assign trace_choice   = choice_history[count][trace_state];
    assign trace_subset   = {trace_state[3], trace_choice};
    assign oldest_uncoded = uncoded_history[DEPTH-1];

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            value         <= '0;
            count         <= '0;
            butterfly     <= '0;
            trace_state   <= '0;
            triplet       <= '0;
            triplet_valid <= 1'b0;
        end else begin
            triplet_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (fold_valid) begin
                        value <= fold_value;
                        state <= METRIC;
                    end
                end
                METRIC: begin
                    butterfly <= '0;
                    state     <= ACS;
                end
                ACS: begin
                    butterfly <= butterfly + 3'd1;
                    if (butterfly == 3'd7) begin
                        state <= ACS_END;
                    end
                end
                ACS_END: begin
                    state <= UPDATE;
                end
                UPDATE: begin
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
                        triplet       <= {oldest_uncoded[2*trace_subset +: 2], trace_choice};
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
