// ============================================================================
// ring_if.sv : register ring interface and register bus master
// ============================================================================

module ring_if (
    input  logic        clk_ring,
    input  logic        ring_rst_n,
    input  logic        clk_core,
    input  logic        core_rst_n,

    // ring pins
    input  logic        ring_in_data,
    input  logic        ring_in_frame,
    output logic        ring_out_data,
    output logic        ring_out_frame,
    output logic        ring_irq,

    // register bus
    output logic        chip_req,
    output logic        span_a_req,
    output logic        span_b_req,
    output logic        reg_we,
    output logic [11:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        chip_ack,
    input  logic [31:0] chip_rdata,
    input  logic        span_a_ack,
    input  logic [31:0] span_a_rdata,
    input  logic        span_b_ack,
    input  logic [31:0] span_b_rdata,
    input  logic        span_a_active,
    input  logic        span_b_active,

    // chip register events
    output logic        error_disabled,
    output logic        error_timeout,
    output logic        error_reserved,
    output logic        error_overrun,
    input  logic        chip_irq
);

    // ========================================================================
    // Ring side, clk_ring
    // ========================================================================
    typedef enum logic [1:0] {
        RING_IDLE,
        RING_RECEIVE,
        RING_WAIT,
        RING_SEND
    } ring_state_t;

    ring_state_t ring_state_q;
    logic        in_data_q;
    logic        in_frame_q;
    logic [47:0] frame_q;
    logic [5:0]  bit_count_q;
    logic        request_toggle_q;
    logic        overrun_toggle_q;
    logic        response_toggle_sync;
    logic        response_seen_q;
    logic        response_event;
    logic        response_toggle_q;
    logic        response_error;
    logic [31:0] response_rdata;

    // Pin registers
    always_ff @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_data_q  <= 1'b0;
            in_frame_q <= 1'b0;
        end else begin
            in_data_q  <= ring_in_data;
            in_frame_q <= ring_in_frame;
        end
    end

    // Response toggle from clk_core
    sync_bit u_response_sync (
        .clk   (clk_ring),
        .rst_n (ring_rst_n),
        .d     (response_toggle_q),
        .q     (response_toggle_sync)
    );

    assign response_event = response_toggle_sync ^ response_seen_q;

    always_ff @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            response_seen_q <= 1'b0;
        end else begin
            response_seen_q <= response_toggle_sync;
        end
    end

    // Frame sequencer
    // One shift register serves both directions. It holds the request from
    // its last bit until the response is loaded, and a frame that starts in
    // that time or during the response is dropped as an overrun. RING_SEND
    // lasts two cycles past the last bit, because the pin registers delay
    // both the response and the next request frame by one cycle.
    always_ff @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_state_q     <= RING_IDLE;
            bit_count_q      <= 6'd0;
            request_toggle_q <= 1'b0;
            overrun_toggle_q <= 1'b0;
        end else begin
            case (ring_state_q)
                RING_IDLE, RING_RECEIVE: begin
                    if (in_frame_q) begin
                        ring_state_q <= RING_RECEIVE;
                        bit_count_q  <= 6'd1;
                    end else if (ring_state_q == RING_RECEIVE) begin
                        bit_count_q <= bit_count_q + 6'd1;
                        if (bit_count_q == 6'd47) begin
                            ring_state_q     <= RING_WAIT;
                            request_toggle_q <= ~request_toggle_q;
                        end
                    end
                end
                RING_WAIT: begin
                    if (in_frame_q) begin
                        overrun_toggle_q <= ~overrun_toggle_q;
                    end
                    if (response_event) begin
                        ring_state_q <= RING_SEND;
                        bit_count_q  <= 6'd0;
                    end
                end
                default: begin
                    if (in_frame_q) begin
                        overrun_toggle_q <= ~overrun_toggle_q;
                    end
                    if (bit_count_q == 6'd49) begin
                        ring_state_q <= RING_IDLE;
                    end else begin
                        bit_count_q <= bit_count_q + 6'd1;
                    end
                end
            endcase
        end
    end

    // Frame data
    // The response keeps the request's write bit, target and address.
    always_ff @(posedge clk_ring) begin
        if (ring_state_q == RING_IDLE || ring_state_q == RING_RECEIVE) begin
            if (in_frame_q || ring_state_q == RING_RECEIVE) begin
                frame_q <= {frame_q[46:0], in_data_q};
            end
        end else if (ring_state_q == RING_WAIT) begin
            if (response_event) begin
                frame_q <= {response_error, frame_q[47:45], frame_q[43:32], response_rdata};
            end
        end else begin
            frame_q <= {frame_q[46:0], 1'b0};
        end
    end

    // Response pins
    always_ff @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_data  <= 1'b0;
            ring_out_frame <= 1'b0;
        end else if (ring_state_q == RING_SEND && bit_count_q < 6'd48) begin
            ring_out_data  <= frame_q[47];
            ring_out_frame <= (bit_count_q == 6'd0);
        end else begin
            ring_out_data  <= 1'b0;
            ring_out_frame <= 1'b0;
        end
    end

    // Interrupt
    logic irq_sync;

    sync_bit u_irq_sync (
        .clk   (clk_ring),
        .rst_n (ring_rst_n),
        .d     (chip_irq),
        .q     (irq_sync)
    );

    always_ff @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_irq <= 1'b0;
        end else begin
            ring_irq <= irq_sync;
        end
    end

    // Handshake checks
    // The held request must not move while clk_core may still be reading
    // it, and a response must only come for a request.
    logic [47:0] frame_check_q;
    logic        held_check_q;

    always_ff @(posedge clk_ring) begin
        frame_check_q <= frame_q;
    end

    always_ff @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            held_check_q <= 1'b0;
        end else begin
            held_check_q <= (ring_state_q == RING_WAIT) && !response_event;
        end
    end

    // The checks wait for the domain's reset: a reset that is low from the
    // start clears the registers only at the first edge, while the checks
    // would read them before it (sign-off's netlist runs start from random
    // values)
    always_ff @(posedge clk_ring) begin
        if (ring_rst_n && held_check_q) begin
            assert (frame_q == frame_check_q)
                else $error("ring_if: held request changed before its response");
        end
        if (ring_rst_n && response_event) begin
            assert (ring_state_q == RING_WAIT)
                else $error("ring_if: response without a request");
        end
    end

    // ========================================================================
    // Bus master, clk_core
    // ========================================================================
    typedef enum logic [1:0] {
        BUS_IDLE,
        BUS_DECODE,
        BUS_WAIT
    } bus_state_t;

    bus_state_t  bus_state_q;
    logic        request_sync;
    logic        request_seen_q;
    logic        request_event;
    logic        overrun_sync;
    logic        overrun_seen_q;
    logic [1:0]  target_q;
    logic [9:0]  timer_q;
    logic        bus_ack;
    logic [31:0] bus_rdata;

    sync_bit u_request_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (request_toggle_q),
        .q     (request_sync)
    );

    sync_bit u_overrun_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (overrun_toggle_q),
        .q     (overrun_sync)
    );

    assign request_event = request_sync ^ request_seen_q;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_seen_q <= 1'b0;
            overrun_seen_q <= 1'b0;
            error_overrun  <= 1'b0;
        end else begin
            request_seen_q <= request_sync;
            overrun_seen_q <= overrun_sync;
            error_overrun  <= overrun_sync ^ overrun_seen_q;
        end
    end

    // Request capture
    // frame_q is held from the request toggle until the response, so it is
    // read here as qualified data. The bus registers are reset because the
    // spans register them at their boundary in every cycle.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reg_we    <= 1'b0;
            target_q  <= 2'd0;
            reg_addr  <= 12'd0;
            reg_wdata <= 32'd0;
        end else if (request_event) begin
            reg_we    <= frame_q[47];
            target_q  <= frame_q[46:45];
            reg_addr  <= frame_q[43:32];
            reg_wdata <= frame_q[31:0];
        end
    end

    // Acknowledge select
    always_comb begin
        case (target_q)
            2'd0: begin
                bus_ack   = chip_ack;
                bus_rdata = chip_rdata;
            end
            2'd1: begin
                bus_ack   = span_a_ack;
                bus_rdata = span_a_rdata;
            end
            default: begin
                bus_ack   = span_b_ack;
                bus_rdata = span_b_rdata;
            end
        endcase
    end

    // Bus sequencer
    // Every access gets 1024 cycles with the request high before it is
    // ended as a time-out.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bus_state_q       <= BUS_IDLE;
            chip_req          <= 1'b0;
            span_a_req        <= 1'b0;
            span_b_req        <= 1'b0;
            timer_q           <= 10'd0;
            response_toggle_q <= 1'b0;
            response_error    <= 1'b0;
            response_rdata    <= 32'd0;
            error_disabled    <= 1'b0;
            error_timeout     <= 1'b0;
            error_reserved    <= 1'b0;
        end else begin
            error_disabled <= 1'b0;
            error_timeout  <= 1'b0;
            error_reserved <= 1'b0;

            case (bus_state_q)
                BUS_IDLE: begin
                    if (request_event) begin
                        bus_state_q <= BUS_DECODE;
                    end
                end
                BUS_DECODE: begin
                    timer_q <= 10'd0;
                    if (target_q == 2'd3) begin
                        bus_state_q       <= BUS_IDLE;
                        response_toggle_q <= ~response_toggle_q;
                        response_error    <= 1'b1;
                        response_rdata    <= 32'd0;
                        error_reserved    <= 1'b1;
                    end else if ((target_q == 2'd1 && !span_a_active) ||
                                 (target_q == 2'd2 && !span_b_active)) begin
                        bus_state_q       <= BUS_IDLE;
                        response_toggle_q <= ~response_toggle_q;
                        response_error    <= 1'b1;
                        response_rdata    <= 32'd0;
                        error_disabled    <= 1'b1;
                    end else begin
                        bus_state_q <= BUS_WAIT;
                        chip_req    <= (target_q == 2'd0);
                        span_a_req  <= (target_q == 2'd1);
                        span_b_req  <= (target_q == 2'd2);
                    end
                end
                default: begin
                    timer_q <= timer_q + 10'd1;
                    if (bus_ack) begin
                        bus_state_q       <= BUS_IDLE;
                        chip_req          <= 1'b0;
                        span_a_req        <= 1'b0;
                        span_b_req        <= 1'b0;
                        response_toggle_q <= ~response_toggle_q;
                        response_error    <= 1'b0;
                        response_rdata    <= reg_we ? 32'd0 : bus_rdata;
                    end else if (timer_q == 10'd1023) begin
                        bus_state_q       <= BUS_IDLE;
                        chip_req          <= 1'b0;
                        span_a_req        <= 1'b0;
                        span_b_req        <= 1'b0;
                        response_toggle_q <= ~response_toggle_q;
                        response_error    <= 1'b1;
                        response_rdata    <= 32'd0;
                        error_timeout     <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Bus checks
    always_ff @(posedge clk_core) begin
        if (core_rst_n && request_event) begin
            assert (bus_state_q == BUS_IDLE)
                else $error("ring_if: request arrived while the bus was busy");
        end
    end

endmodule
