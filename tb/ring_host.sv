// ============================================================================
// ring_host.sv : register ring host model
// ============================================================================

`timescale 1ns/1ps

module ring_host (
    input  logic clk_ring,
    output logic ring_in_data,
    output logic ring_in_frame,
    input  logic ring_out_data,
    input  logic ring_out_frame,
    // Response frames are looked for once rst_n has been released: before
    // that the chip's outputs are not judged (its registers may still hold
    // their start-up values at the first clk_ring edge)
    input  logic listening
);

    // Request inputs are driven this long after the rising edge, inside the
    // 40 ns input budget, so that the chip samples them on the next edge.
    localparam real DRIVE_DELAY_NS = 10.0;
    localparam int  RESPONSE_WINDOW = 160;

    int          error_count;
    int          cycle;

    // Response receiver
    bit          receiving;
    int          received_bits;
    logic [47:0] receive_shift;
    logic [47:0] last_response;
    int          response_count;
    int          expected_responses;
    int          response_start_cycle;
    longint      response_start_ps;
    longint      response_end_ps;
    int          request_end_cycle;
    longint      request_end_ps;

    initial begin
        ring_in_data       = 1'b0;
        ring_in_frame      = 1'b0;
        error_count        = 0;
        cycle              = 0;
        receiving          = 1'b0;
        received_bits      = 0;
        response_count     = 0;
        expected_responses = 0;
        request_end_cycle  = 0;
    end

    function automatic longint now_ps();
        real now_ns;
        // A product with $realtime is taken in whole time units, so copy it first
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    task automatic fail(string reason);
        error_count++;
        $display("BENCH FAIL ring: %s (at %0.1f ns)", reason, $realtime);
    endtask

    // Response frames
    // Outputs change after the rising edge, so the value seen at an edge is
    // the one launched at the edge before.
    always @(posedge clk_ring) begin
        cycle = cycle + 1;
        if (receiving) begin
            if (ring_out_frame) begin
                fail($sformatf("response frame high on bit %0d", 47 - received_bits));
            end
            receive_shift = {receive_shift[46:0], ring_out_data};
            received_bits = received_bits + 1;
            if (received_bits == 48) begin
                receiving       = 1'b0;
                last_response   = receive_shift;
                response_end_ps = now_ps();
                response_count  = response_count + 1;
                if (response_count > expected_responses) begin
                    fail($sformatf("response %012h without a request", receive_shift));
                end
            end
        end else if (ring_out_frame && listening) begin
            receiving            = 1'b1;
            received_bits        = 1;
            receive_shift        = {47'b0, ring_out_data};
            response_start_cycle = cycle;
            response_start_ps    = now_ps();
        end
    end

    // Request frames
    // The first bit is driven after the next rising edge.
    task automatic send_frame(logic [47:0] frame);
        for (int position = 47; position >= 0; position--) begin
            @(posedge clk_ring);
            #(DRIVE_DELAY_NS);
            ring_in_data  = frame[position];
            ring_in_frame = (position == 47);
        end
        @(posedge clk_ring);
        request_end_cycle = cycle;
        request_end_ps    = now_ps();
        #(DRIVE_DELAY_NS);
        ring_in_data  = 1'b0;
        ring_in_frame = 1'b0;
    endtask

    // Waits for the response to the request just sent
    task automatic wait_response(output logic [47:0] response, output bit received);
        int target_count;
        target_count = expected_responses;
        received     = 1'b0;
        response     = '0;
        while (response_count < target_count && !receiving
               && cycle - request_end_cycle <= RESPONSE_WINDOW + 2) begin
            @(posedge clk_ring);
        end
        if (response_count < target_count && !receiving) begin
            fail($sformatf("no response within %0d cycles", RESPONSE_WINDOW));
            expected_responses = response_count;
            return;
        end
        while (response_count < target_count) begin
            @(posedge clk_ring);
        end
        response = last_response;
        received = 1'b1;
    endtask

    // Access server
    // Every access of the test is made here, so that a call site only fills
    // the request fields and waits. Inlining the whole access at each of the
    // test's call sites made the bench too large to compile.
    bit          request_write;
    logic [1:0]  request_target;
    logic [11:0] request_address;
    logic [31:0] request_data;
    bit          request_expect_error;
    bit          request_compare;
    logic [31:0] request_expected;
    logic [31:0] request_mask;
    string       request_name;
    bit          request_overrun;
    logic [47:0] request_second;
    int          request_count;
    int          served_count;
    logic [31:0] result_data;
    bit          result_error;
    bit          result_answered;
    logic [47:0] result_response;
    int          check_count;

    initial begin
        request_count = 0;
        served_count  = 0;
        check_count   = 0;
        forever begin
            wait (request_count != served_count);
            if (request_overrun) begin
                serve_overrun();
            end else begin
                serve_access();
            end
            served_count = served_count + 1;
        end
    end

    task automatic serve_access();
        logic [47:0] request;
        logic [47:0] response;
        bit          answered;
        request = {request_write, request_target, 1'b0, request_address,
                   request_write ? request_data : 32'h0};
        while (receiving) begin
            @(posedge clk_ring);
        end
        expected_responses = expected_responses + 1;
        send_frame(request);
        wait_response(response, answered);
        result_response = response;
        result_answered = answered;
        result_data     = response[31:0];
        result_error    = answered ? response[47] : 1'b1;
        check_count++;
        if (!answered) begin
            return;
        end
        if (response[46] !== request_write || response[45:44] !== request_target
            || response[43:32] !== request_address) begin
            fail($sformatf("response %012h does not echo request %012h", response, request));
        end
        if ((request_write || response[47]) && response[31:0] !== 32'h0) begin
            fail($sformatf("response %012h carries data on a write or an error", response));
        end
        if (response[47] != request_expect_error) begin
            fail($sformatf("%s of target %0d address %03h: error bit %0d, expected %0d",
                           request_write ? "write" : "read", request_target, request_address,
                           response[47], request_expect_error));
        end
        if (request_compare) begin
            check_count++;
            if ((response[31:0] & request_mask) != (request_expected & request_mask)) begin
                fail($sformatf("%s reads %08h, expected %08h under mask %08h", request_name,
                               response[31:0], request_expected, request_mask));
            end
        end
    endtask

    // A second frame sent before the response ends must be dropped
    task automatic serve_overrun();
        logic [47:0] first;
        logic [47:0] response;
        bit          answered;
        first = {request_write, request_target, 1'b0, request_address, 32'h0};
        while (receiving) begin
            @(posedge clk_ring);
        end
        expected_responses = expected_responses + 1;
        send_frame(first);
        send_frame(request_second);
        wait_response(response, answered);
        repeat (RESPONSE_WINDOW + 60) @(posedge clk_ring);
        result_response = response;
        result_answered = answered;
        result_data     = response[31:0];
        result_error    = answered ? response[47] : 1'b1;
    endtask

endmodule
