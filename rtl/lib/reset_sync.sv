// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    (* keep *) logic stage1;
    (* keep *) logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan mode takes the reset straight from the pad so that ATPG controls it
    assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
