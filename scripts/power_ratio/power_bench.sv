// ============================================================================
// power_bench.sv : h2r_tb with a marked activity window
// ============================================================================

`timescale 1ns/1ps

module power_bench;

    import "DPI-C" function void power_window(input int open);

    h2r_tb tb ();

    // ========================================================================
    // Window
    // ========================================================================

    // The window opens +window_after local symbols after the ring write of
    // +window_data to +window_address of +window_target has been answered,
    // and it lasts +window_symbols.
    int    target;
    int    address;
    int    data;
    real   after_symbols;
    real   length_symbols;
    int    ticket;
    bit    found;

    initial begin
        if (!$value$plusargs("window_target=%d", target)
            || !$value$plusargs("window_address=%h", address)
            || !$value$plusargs("window_data=%h", data)
            || !$value$plusargs("window_after=%f", after_symbols)
            || !$value$plusargs("window_symbols=%f", length_symbols)) begin
            $display("POWER WINDOW ERROR: missing window plusargs");
            $finish;
        end

        // Trigger write
        found = 1'b0;
        while (!found) begin
            @(tb.u_ring.request_count);
            if (tb.u_ring.request_write
                && int'(tb.u_ring.request_target) == target
                && int'(tb.u_ring.request_address) == address
                && tb.u_ring.request_data == 32'(data)) begin
                found  = 1'b1;
                ticket = tb.u_ring.request_count;
            end
        end
        wait (tb.u_ring.served_count >= ticket);

        #(after_symbols * tb.symbol_ns);
        $display("POWER WINDOW OPEN %0.3f ns, %0.1f symbols", $realtime, length_symbols);
        power_window(1);
        #(length_symbols * tb.symbol_ns);
        power_window(0);
        $display("POWER WINDOW CLOSE %0.3f ns", $realtime);
    end

endmodule
