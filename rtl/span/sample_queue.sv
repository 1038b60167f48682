// ============================================================================
// sample_queue.sv : four-sample queue from timing_rec to ffe
// ============================================================================

module sample_queue (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        push,
    input  logic [15:0] push_sample,
    input  logic        push_half,

    input  logic        pop,
    output logic [15:0] head_sample,
    output logic        head_half,
    output logic        empty
);

    logic [16:0] entry [4];
    logic [1:0]  read_index;
    logic [1:0]  write_index;
    logic [2:0]  count;

    assign head_sample = entry[read_index][15:0];
    assign head_half   = entry[read_index][16];
    assign empty       = (count == 3'd0);

    // Storage
    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_index] <= {push_half, push_sample};
        end
    end

    // Pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index  <= '0;
            write_index <= '0;
            count       <= '0;
        end else begin
            if (push) begin
                write_index <= write_index + 2'd1;
            end
            if (pop) begin
                read_index <= read_index + 2'd1;
            end
            if (push && !pop) begin
                count <= count + 3'd1;
            end else if (pop && !push) begin
                count <= count - 3'd1;
            end
        end
    end

    // No queue overflow
    always_ff @(posedge clk) begin
        assert (!(push && !pop && count == 3'd4))
            else $error("sample_queue: overflow, a timing_rec sample is lost");
        assert (!(pop && count == 3'd0))
            else $error("sample_queue: pop of an empty queue");
    end

endmodule
