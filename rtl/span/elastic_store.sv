// ============================================================================
// elastic_store.sv : 16-triplet store toward the other span
// ============================================================================

module elastic_store (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [1:0] mode,
    input  logic       enable,

    // writer
    input  logic [2:0] triplet,
    input  logic       triplet_valid,

    // reader link
    input  logic       xs_req_in,
    output logic [2:0] xs_data_out,
    output logic       xs_ok_out,

    // status
    output logic       slip,
    output logic [4:0] store_fill,
    output logic       store_running
);

    // ========================================================================
    // Constants
    // ========================================================================
    localparam logic [1:0] MODE_DATA     = 2'd2;
    localparam logic [4:0] DEPTH         = 5'd16;
    localparam logic [4:0] CENTER        = 5'd8;
    localparam logic [8:0] ACTIVE_CYCLES = 9'd448;
    localparam logic [4:0] DISCARD       = 5'd28;

    // ========================================================================
    // Reader activity
    // ========================================================================
    // The timer is loaded on each request and the reader counts as active
    // for the 448 cycles that follow it.
    logic [8:0] active_timer;
    logic       reader_expires;

    assign reader_expires = !xs_req_in && active_timer == 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_timer <= 9'd0;
        end else if (xs_req_in) begin
            active_timer <= ACTIVE_CYCLES;
        end else if (active_timer != 9'd0) begin
            active_timer <= active_timer - 9'd1;
        end
    end

    // ========================================================================
    // Decoder restart
    // ========================================================================
    // The decoder's first DISCARD triplets after each entry to data mode are
    // dropped, because its survivor memory and the receive chain keep their
    // contents through a stop. The store clock stops two cycles after enable
    // falls, while mode may still read data, so a low enable is a stop too.
    logic       stopped;
    logic [4:0] discarded;
    logic       settled;

    assign stopped = mode != MODE_DATA || !enable;
    assign settled = discarded == DISCARD;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discarded <= 5'd0;
        end else if (stopped) begin
            discarded <= 5'd0;
        end else if (triplet_valid && !settled) begin
            discarded <= discarded + 5'd1;
        end
    end

    // ========================================================================
    // Store control
    // ========================================================================
    // The store is inactive with both flags low.
    logic       filling;
    logic       running;
    logic [3:0] read_pointer;
    logic [3:0] write_pointer;
    logic [4:0] fill;

    logic       held;
    logic       write;
    logic       pop;
    logic       underflow;
    logic       overflow;
    logic       fill_reached;

    assign held         = stopped || reader_expires;
    assign write        = triplet_valid && !stopped && settled && (filling || running);
    assign pop          = xs_req_in && running && fill != 5'd0;
    assign underflow    = xs_req_in && running && fill == 5'd0;
    assign overflow     = write && running && fill == DEPTH && !pop;
    assign fill_reached = write && filling && fill == CENTER - 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling       <= 1'b0;
            running       <= 1'b0;
            read_pointer  <= 4'd0;
            write_pointer <= 4'd0;
            fill          <= 5'd0;
            slip          <= 1'b0;
        end else begin
            slip <= underflow || overflow;

            // The store is held empty while the reader has gone away or
            // while its own span is stopped, so a span that stops decoding
            // never hands out triplets from before the stop.
            if (held) begin
                filling       <= 1'b0;
                running       <= 1'b0;
                read_pointer  <= 4'd0;
                write_pointer <= 4'd0;
                fill          <= 5'd0;
            end else begin
                // state
                if (xs_req_in && !filling && !running) begin
                    filling <= 1'b1;
                end else if (underflow) begin
                    filling <= 1'b1;
                    running <= 1'b0;
                end else if (fill_reached) begin
                    filling <= 1'b0;
                    running <= 1'b1;
                end

                // pointers and fill
                // An overflow drops the 8 oldest triplets and then stores the
                // new one, so the payload stays contiguous after the slip.
                if (overflow) begin
                    read_pointer  <= read_pointer + 4'd8;
                    write_pointer <= write_pointer + 4'd1;
                    fill          <= CENTER + 5'd1;
                end else begin
                    if (pop) begin
                        read_pointer <= read_pointer + 4'd1;
                    end
                    if (write) begin
                        write_pointer <= write_pointer + 4'd1;
                    end
                    fill <= fill + {4'd0, write} - {4'd0, pop};
                end
            end

            assert (fill <= DEPTH)
                else $error("elastic_store: fill above 16");
        end
    end

    // ========================================================================
    // Triplet storage
    // ========================================================================
    // Entries are always written before the read pointer reaches them, so
    // the array has no reset.
    logic [2:0] entries [16];

    always_ff @(posedge clk) begin
        if (write) begin
            entries[write_pointer] <= triplet;
        end
    end

    // ========================================================================
    // Answer to the reader
    // ========================================================================
    // Fill is answered as triplet 000 with xs_ok_out low. A held store
    // answers fill at once, without waiting for a request, because the top
    // unmasks xs_ok_out of a span that is enabled again before the store
    // clock runs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xs_data_out <= 3'd0;
            xs_ok_out   <= 1'b0;
        end else if (held) begin
            xs_data_out <= 3'd0;
            xs_ok_out   <= 1'b0;
        end else if (xs_req_in) begin
            if (pop) begin
                xs_data_out <= entries[read_pointer];
                xs_ok_out   <= 1'b1;
            end else begin
                xs_data_out <= 3'd0;
                xs_ok_out   <= 1'b0;
            end
        end
    end

    assign store_fill    = fill;
    assign store_running = running;

endmodule
