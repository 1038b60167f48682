// ============================================================================
// chip_regs.sv : chip control and status registers
// ============================================================================

module chip_regs (
    input  logic        clk_core,
    input  logic        rst_n,

    // register bus
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // status inputs
    input  logic [1:0]  span_irq,
    input  logic        error_disabled,
    input  logic        error_timeout,
    input  logic        error_reserved,
    input  logic        error_overrun,

    // controls
    output logic [1:0]  span_enable,
    output logic [1:0]  span_reset,
    output logic [1:0]  bist_mode,
    output logic [1:0]  adc_reset,
    output logic        irq
);

    // ========================================================================
    // Register map
    // ========================================================================
    localparam logic [11:0] ADDR_CHIP_ID     = 12'h000;
    localparam logic [11:0] ADDR_SPAN_ENABLE = 12'h001;
    localparam logic [11:0] ADDR_SPAN_RESET  = 12'h002;
    localparam logic [11:0] ADDR_BIST_MODE   = 12'h003;
    localparam logic [11:0] ADDR_ADC_RESET   = 12'h004;
    localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h005;
    localparam logic [11:0] ADDR_IRQ_MASK    = 12'h006;
    localparam logic [11:0] ADDR_BUS_ERROR   = 12'h007;

    localparam logic [31:0] CHIP_ID          = 32'h4832_5201;

    logic [1:0] span_enable_q;
    logic [1:0] span_reset_q;
    (* keep *) logic [1:0] bist_mode_q;
    logic [1:0] adc_reset_q;
    logic [2:0] irq_mask_q;
    logic [3:0] bus_error_q;
    logic [1:0] span_irq_q;
    logic [2:0] irq_status;
    logic       access;
    logic       write;

    // An access takes the first cycle of a request. The acknowledge follows
    // one cycle later, while the master still holds the request.
    assign access = reg_req && !reg_ack;
    assign write  = access && reg_we;

    assign irq_status = {|bus_error_q, span_irq_q};

    // ========================================================================
    // Control registers
    // ========================================================================
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            span_enable_q <= 2'd0;
            span_reset_q  <= 2'd0;
            bist_mode_q   <= 2'd0;
            adc_reset_q   <= 2'd0;
            irq_mask_q    <= 3'd0;
        end else if (write) begin
            case (reg_addr)
                ADDR_SPAN_ENABLE: span_enable_q <= reg_wdata[1:0];
                ADDR_SPAN_RESET:  span_reset_q  <= reg_wdata[1:0];
                ADDR_BIST_MODE:   bist_mode_q   <= reg_wdata[1:0];
                ADDR_ADC_RESET:   adc_reset_q   <= reg_wdata[1:0];
                ADDR_IRQ_MASK:    irq_mask_q    <= reg_wdata[2:0];
                default:          ;
            endcase
        end
    end

    // Bus errors
    // A new error in the cycle of a clearing write stays set.
    logic [3:0] error_set;
    logic [3:0] error_clear;

    assign error_set   = {error_overrun, error_reserved, error_timeout, error_disabled};
    assign error_clear = (write && reg_addr == ADDR_BUS_ERROR) ? reg_wdata[3:0] : 4'd0;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            bus_error_q <= 4'd0;
        end else begin
            bus_error_q <= (bus_error_q & ~error_clear) | error_set;
        end
    end

    // Interrupts
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            span_irq_q <= 2'd0;
            irq        <= 1'b0;
        end else begin
            span_irq_q <= span_irq;
            irq        <= |(irq_status & irq_mask_q);
        end
    end

    // ========================================================================
    // Read and acknowledge
    // ========================================================================
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= access;
            if (access) begin
                case (reg_addr)
                    ADDR_CHIP_ID:     reg_rdata <= CHIP_ID;
                    ADDR_SPAN_ENABLE: reg_rdata <= {30'd0, span_enable_q};
                    ADDR_SPAN_RESET:  reg_rdata <= {30'd0, span_reset_q};
                    ADDR_BIST_MODE:   reg_rdata <= {30'd0, bist_mode_q};
                    ADDR_ADC_RESET:   reg_rdata <= {30'd0, adc_reset_q};
                    ADDR_IRQ_STATUS:  reg_rdata <= {29'd0, irq_status};
                    ADDR_IRQ_MASK:    reg_rdata <= {29'd0, irq_mask_q};
                    ADDR_BUS_ERROR:   reg_rdata <= {28'd0, bus_error_q};
                    default:          reg_rdata <= 32'd0;
                endcase
            end
        end
    end

    assign span_enable = span_enable_q;
    assign span_reset  = span_reset_q;
    assign bist_mode   = bist_mode_q;
    assign adc_reset   = adc_reset_q;

endmodule
