// ============================================================================
// eq_port.sv : u_eq port scheduling and write-back queue
// ============================================================================

module eq_port (
    input  logic        clk,
    input  logic        rst_n,

    // FFE
    input  logic        ffe_read,
    input  logic [4:0]  ffe_addr,
    input  logic        ffe_rmw,
    input  logic        ffe_push,
    input  logic [4:0]  ffe_push_addr,
    input  logic [23:0] ffe_push_data,
    input  logic        ffe_busy,

    // DFE
    input  logic        dfe_read,
    input  logic [6:0]  dfe_addr,
    input  logic        dfe_rmw,
    input  logic        dfe_push,
    input  logic [6:0]  dfe_push_addr,
    input  logic [23:0] dfe_push_data,
    input  logic        dfe_busy,

    output logic [23:0] tap_rdata,
    output logic        wb_room,
    output logic        wb_idle,

    // Precoder
    input  logic        pre_read,
    input  logic [6:0]  pre_index,
    output logic [23:0] pre_rdata,

    // Host window
    input  logic        host_eq_req,
    input  logic        host_eq_we,
    input  logic [8:0]  host_eq_addr,
    input  logic [23:0] host_eq_wdata,
    output logic        host_eq_ack,
    output logic [23:0] host_eq_rdata,

    // u_eq
    output logic        eq_a_read,
    output logic        eq_a_write,
    output logic [8:0]  eq_a_addr,
    output logic [31:0] eq_a_wdata,
    input  logic [23:0] eq_a_rdata,
    output logic        eq_b_read,
    output logic        eq_b_write,
    output logic [8:0]  eq_b_addr,
    output logic [31:0] eq_b_wdata,
    input  logic [23:0] eq_b_rdata
);

    localparam int          QUEUE_DEPTH = 8;
    localparam logic [8:0]  DFE_BASE    = 9'd64;
    localparam logic [8:0]  DFE_END     = 9'd160;
    localparam logic [8:0]  FFE_END     = 9'd32;
    localparam logic [8:0]  PRE_BASE    = 9'd256;

    typedef enum logic [1:0] {
        HOST_IDLE,
        HOST_WAIT,
        HOST_RELEASE
    } host_state_t;

    // ------------------------------------------------------------------------
    // Port A: tap reads
    // ------------------------------------------------------------------------
    // The requests come from registers in ffe and dfe_slicer, which never
    // read in the same cycle.
    assign eq_a_read  = ffe_read | dfe_read;
    assign eq_a_write = 1'b0;
    assign eq_a_addr  = ffe_read ? {4'b0000, ffe_addr} : DFE_BASE + {2'b00, dfe_addr};
    assign eq_a_wdata = '0;
    assign tap_rdata  = eq_a_rdata;

    // ------------------------------------------------------------------------
    // Write-back queue
    // ------------------------------------------------------------------------
    logic [32:0] queue_entry [QUEUE_DEPTH];
    logic [2:0]  queue_read;
    logic [2:0]  queue_write;
    logic [3:0]  queue_count;
    logic        queue_push;
    logic [32:0] push_entry;
    logic        queue_pop;
    logic        queue_empty;
    logic        rmw_now;
    logic [3:0]  rmw_history;
    logic [3:0]  pending;

    assign queue_push  = ffe_push | dfe_push;
    assign push_entry  = ffe_push ? {4'b0000, ffe_push_addr, ffe_push_data}
                                  : {DFE_BASE + {2'b00, dfe_push_addr}, dfe_push_data};
    assign queue_empty = (queue_count == 4'd0);
    assign queue_pop   = !pre_read && !queue_empty;

    // A read-modify-write read pushes its entry three (DFE) or four (FFE)
    // cycles later, so room is counted over the queue and the reads of the
    // last four cycles.
    assign rmw_now = (ffe_read && ffe_rmw) || (dfe_read && dfe_rmw);
    assign pending = queue_count + 4'(rmw_now) + 4'(rmw_history[0])
                   + 4'(rmw_history[1]) + 4'(rmw_history[2]) + 4'(rmw_history[3]);
    assign wb_room = (pending < 4'(QUEUE_DEPTH));
    assign wb_idle = queue_empty && !queue_push && (pending == 4'd0);

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_entry[queue_write] <= push_entry;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read  <= '0;
            queue_write <= '0;
            queue_count <= '0;
            rmw_history <= '0;
        end else begin
            rmw_history <= {rmw_history[2:0], rmw_now};
            if (queue_push) begin
                queue_write <= queue_write + 3'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 3'd1;
            end
            if (queue_push && !queue_pop) begin
                queue_count <= queue_count + 4'd1;
            end else if (queue_pop && !queue_push) begin
                queue_count <= queue_count - 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port B: precoder, write-backs, host
    // ------------------------------------------------------------------------
    host_state_t host_state;
    logic        host_region_busy;
    logic        host_grant;
    logic [1:0]  host_wait;
    logic        host_reading;

    assign host_region_busy = (host_eq_addr < FFE_END && ffe_busy)
                            || (host_eq_addr >= DFE_BASE && host_eq_addr < DFE_END && dfe_busy);
    assign host_grant = (host_state == HOST_IDLE) && host_eq_req && !pre_read
                     && queue_empty && !host_region_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_b_read  <= 1'b0;
            eq_b_write <= 1'b0;
            eq_b_addr  <= '0;
            eq_b_wdata <= '0;
        end else begin
            eq_b_read  <= pre_read || (host_grant && !host_eq_we);
            eq_b_write <= queue_pop || (host_grant && host_eq_we);
            if (pre_read) begin
                eq_b_addr <= PRE_BASE + {2'b00, pre_index};
            end else if (queue_pop) begin
                eq_b_addr  <= queue_entry[queue_read][32:24];
                eq_b_wdata <= {8'h00, queue_entry[queue_read][23:0]};
            end else if (host_grant) begin
                eq_b_addr  <= host_eq_addr;
                eq_b_wdata <= {8'h00, host_eq_wdata};
            end
        end
    end

    // The precoder read is issued one cycle after pre_read, so its word is in
    // the read register exactly three cycles after pre_read.
    assign pre_rdata = eq_b_rdata;

    // Host handshake
    // The request is ignored in the cycle of the acknowledge only, because
    // the clock of this unit may stop as soon as the request falls.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_state    <= HOST_IDLE;
            host_wait     <= '0;
            host_reading  <= 1'b0;
            host_eq_ack   <= 1'b0;
            host_eq_rdata <= '0;
        end else begin
            host_eq_ack <= 1'b0;
            case (host_state)
                HOST_IDLE: begin
                    if (host_grant) begin
                        host_state   <= HOST_WAIT;
                        host_reading <= !host_eq_we;
                        host_wait    <= host_eq_we ? 2'd0 : 2'd2;
                    end
                end
                HOST_WAIT: begin
                    if (host_wait == 2'd0) begin
                        host_eq_ack <= 1'b1;
                        if (host_reading) begin
                            host_eq_rdata <= eq_b_rdata;
                        end
                        host_state <= HOST_RELEASE;
                    end else begin
                        host_wait <= host_wait - 2'd1;
                    end
                end
                default: begin
                    host_state <= HOST_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        assert (!(queue_push && !queue_pop && queue_count == 4'(QUEUE_DEPTH)))
            else $error("eq_port: write-back queue overflow");
        assert (!(ffe_push && dfe_push))
            else $error("eq_port: FFE and DFE write-backs in one cycle");
        assert (!(ffe_read && dfe_read))
            else $error("eq_port: FFE and DFE reads in one cycle");
    end

endmodule
