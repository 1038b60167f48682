// ============================================================================
// h2r_top.sv : H2R regenerator chip top level
// ============================================================================

module h2r_top (
    input  logic       clk_core,
    input  logic       clk_conv,
    input  logic       clk_ring,
    input  logic       rst_n,
    input  logic [3:0] adc_a_data,
    input  logic       adc_a_frame,
    output logic [3:0] dac_a_data,
    output logic       dac_a_frame,
    output logic       dac_a_clk,
    input  logic [3:0] adc_b_data,
    input  logic       adc_b_frame,
    output logic [3:0] dac_b_data,
    output logic       dac_b_frame,
    output logic       dac_b_clk,
    input  logic       ring_in_data,
    input  logic       ring_in_frame,
    output logic       ring_out_data,
    output logic       ring_out_frame,
    output logic       ring_irq,
    input  logic       scan_en,
    input  logic       scan_mode,
    input  logic [1:0] scan_in,
    output logic [1:0] scan_out
);

    // ========================================================================
    // Pads
    // ========================================================================
    logic       clk_core_p2c;
    logic       clk_conv_p2c;
    logic       clk_ring_p2c;
    logic       rst_n_p2c;
    logic [3:0] adc_a_data_p2c;
    logic       adc_a_frame_p2c;
    logic [3:0] adc_b_data_p2c;
    logic       adc_b_frame_p2c;
    logic       ring_in_data_p2c;
    logic       ring_in_frame_p2c;
    logic       scan_en_p2c;
    logic       scan_mode_p2c;
    logic [1:0] scan_in_p2c;
    logic [3:0] dac_a_data_c2p;
    logic       dac_a_frame_c2p;
    logic       dac_a_clk_c2p;
    logic [3:0] dac_b_data_c2p;
    logic       dac_b_frame_c2p;
    logic       dac_b_clk_c2p;
    logic       ring_out_data_c2p;
    logic       ring_out_frame_c2p;
    logic       ring_irq_c2p;
    logic [1:0] scan_out_c2p;

    pad_ring u_pad_ring (
        .clk_core           (clk_core),
        .clk_conv           (clk_conv),
        .clk_ring           (clk_ring),
        .rst_n              (rst_n),
        .adc_a_data         (adc_a_data),
        .adc_a_frame        (adc_a_frame),
        .adc_b_data         (adc_b_data),
        .adc_b_frame        (adc_b_frame),
        .ring_in_data       (ring_in_data),
        .ring_in_frame      (ring_in_frame),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (scan_in),
        .dac_a_data         (dac_a_data),
        .dac_a_frame        (dac_a_frame),
        .dac_a_clk          (dac_a_clk),
        .dac_b_data         (dac_b_data),
        .dac_b_frame        (dac_b_frame),
        .dac_b_clk          (dac_b_clk),
        .ring_out_data      (ring_out_data),
        .ring_out_frame     (ring_out_frame),
        .ring_irq           (ring_irq),
        .scan_out           (scan_out),
        .clk_core_p2c       (clk_core_p2c),
        .clk_conv_p2c       (clk_conv_p2c),
        .clk_ring_p2c       (clk_ring_p2c),
        .rst_n_p2c          (rst_n_p2c),
        .adc_a_data_p2c     (adc_a_data_p2c),
        .adc_a_frame_p2c    (adc_a_frame_p2c),
        .adc_b_data_p2c     (adc_b_data_p2c),
        .adc_b_frame_p2c    (adc_b_frame_p2c),
        .ring_in_data_p2c   (ring_in_data_p2c),
        .ring_in_frame_p2c  (ring_in_frame_p2c),
        .scan_en_p2c        (scan_en_p2c),
        .scan_mode_p2c      (scan_mode_p2c),
        .scan_in_p2c        (scan_in_p2c),
        .dac_a_data_c2p     (dac_a_data_c2p),
        .dac_a_frame_c2p    (dac_a_frame_c2p),
        .dac_a_clk_c2p      (dac_a_clk_c2p),
        .dac_b_data_c2p     (dac_b_data_c2p),
        .dac_b_frame_c2p    (dac_b_frame_c2p),
        .dac_b_clk_c2p      (dac_b_clk_c2p),
        .ring_out_data_c2p  (ring_out_data_c2p),
        .ring_out_frame_c2p (ring_out_frame_c2p),
        .ring_irq_c2p       (ring_irq_c2p),
        .scan_out_c2p       (scan_out_c2p)
    );

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    logic       core_rst_n;
    logic       conv_rst_n;
    logic       ring_rst_n;
    logic       dac_a_rst_n;
    logic       dac_b_rst_n;
    logic       span_a_clk;
    logic       span_b_clk;
    logic       span_a_rst_n;
    logic       span_b_rst_n;
    logic [1:0] span_enable;
    logic [1:0] span_reset;
    logic [1:0] span_idle;
    logic [1:0] bist_mode;
    logic [1:0] adc_reset;

    clk_rst u_clk_rst (
        .clk_core     (clk_core_p2c),
        .clk_conv     (clk_conv_p2c),
        .clk_ring     (clk_ring_p2c),
        .clk_dac_a    (dac_a_clk_c2p),
        .clk_dac_b    (dac_b_clk_c2p),
        .rst_n        (rst_n_p2c),
        .scan_mode    (scan_mode_p2c),
        .scan_en      (scan_en_p2c),
        .span_enable  (span_enable),
        .span_reset   (span_reset),
        .span_idle    (span_idle),
        .core_rst_n   (core_rst_n),
        .conv_rst_n   (conv_rst_n),
        .ring_rst_n   (ring_rst_n),
        .dac_a_rst_n  (dac_a_rst_n),
        .dac_b_rst_n  (dac_b_rst_n),
        .span_a_clk   (span_a_clk),
        .span_b_clk   (span_b_clk),
        .span_a_rst_n (span_a_rst_n),
        .span_b_rst_n (span_b_rst_n)
    );

    // Span output masks
    // A span that is disabled or in soft reset shows idle values, never
    // frozen ones.
    logic span_a_active;
    logic span_b_active;

    assign span_a_active = span_enable[0] & ~span_reset[0];
    assign span_b_active = span_enable[1] & ~span_reset[1];

    // ========================================================================
    // Symbol timer
    // ========================================================================
    logic tx_sync;
    logic dac_rise;
    logic dac_fall;
    logic dac_load;

    tx_timer u_tx_timer (
        .clk_core  (clk_core_p2c),
        .rst_n     (core_rst_n),
        .tx_sync   (tx_sync),
        .dac_rise  (dac_rise),
        .dac_fall  (dac_fall),
        .dac_load  (dac_load)
    );

    // ========================================================================
    // Converter ports
    // ========================================================================
    logic [15:0] span_a_adc_sample;
    logic        span_a_adc_valid;
    logic        span_a_adc_hold;
    logic [15:0] span_a_dac_word;
    logic [15:0] span_b_adc_sample;
    logic        span_b_adc_valid;
    logic        span_b_adc_hold;
    logic [15:0] span_b_dac_word;

    adc_rx u_adc_a (
        .clk_conv   (clk_conv_p2c),
        .conv_rst_n (conv_rst_n),
        .clk_core   (clk_core_p2c),
        .core_rst_n (core_rst_n),
        .scan_mode  (scan_mode_p2c),
        .adc_reset  (adc_reset[0]),
        .adc_data   (adc_a_data_p2c),
        .adc_frame  (adc_a_frame_p2c),
        .adc_sample (span_a_adc_sample),
        .adc_valid  (span_a_adc_valid),
        .adc_hold   (span_a_adc_hold)
    );

    adc_rx u_adc_b (
        .clk_conv   (clk_conv_p2c),
        .conv_rst_n (conv_rst_n),
        .clk_core   (clk_core_p2c),
        .core_rst_n (core_rst_n),
        .scan_mode  (scan_mode_p2c),
        .adc_reset  (adc_reset[1]),
        .adc_data   (adc_b_data_p2c),
        .adc_frame  (adc_b_frame_p2c),
        .adc_sample (span_b_adc_sample),
        .adc_valid  (span_b_adc_valid),
        .adc_hold   (span_b_adc_hold)
    );

    dac_tx u_dac_a (
        .clk_core   (clk_core_p2c),
        .core_rst_n (core_rst_n),
        .dac_rst_n  (dac_a_rst_n),
        .scan_mode  (scan_mode_p2c),
        .dac_rise   (dac_rise),
        .dac_fall   (dac_fall),
        .dac_load   (dac_load),
        .dac_word   (span_a_dac_word & {16{span_a_active}}),
        .clk_dac    (dac_a_clk_c2p),
        .dac_data   (dac_a_data_c2p),
        .dac_frame  (dac_a_frame_c2p)
    );

    dac_tx u_dac_b (
        .clk_core   (clk_core_p2c),
        .core_rst_n (core_rst_n),
        .dac_rst_n  (dac_b_rst_n),
        .scan_mode  (scan_mode_p2c),
        .dac_rise   (dac_rise),
        .dac_fall   (dac_fall),
        .dac_load   (dac_load),
        .dac_word   (span_b_dac_word & {16{span_b_active}}),
        .clk_dac    (dac_b_clk_c2p),
        .dac_data   (dac_b_data_c2p),
        .dac_frame  (dac_b_frame_c2p)
    );

    // ========================================================================
    // Register ring and chip registers
    // ========================================================================
    logic        chip_req;
    logic        span_a_req;
    logic        span_b_req;
    logic        reg_we;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        chip_ack;
    logic [31:0] chip_rdata;
    logic        span_a_ack;
    logic [31:0] span_a_rdata;
    logic        span_b_ack;
    logic [31:0] span_b_rdata;
    logic        span_a_irq;
    logic        span_b_irq;
    logic        error_disabled;
    logic        error_timeout;
    logic        error_reserved;
    logic        error_overrun;
    logic        chip_irq;

    ring_if u_ring_if (
        .clk_ring       (clk_ring_p2c),
        .ring_rst_n     (ring_rst_n),
        .clk_core       (clk_core_p2c),
        .core_rst_n     (core_rst_n),
        .ring_in_data   (ring_in_data_p2c),
        .ring_in_frame  (ring_in_frame_p2c),
        .ring_out_data  (ring_out_data_c2p),
        .ring_out_frame (ring_out_frame_c2p),
        .ring_irq       (ring_irq_c2p),
        .chip_req       (chip_req),
        .span_a_req     (span_a_req),
        .span_b_req     (span_b_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .chip_ack       (chip_ack),
        .chip_rdata     (chip_rdata),
        .span_a_ack     (span_a_ack & span_a_active),
        .span_a_rdata   (span_a_rdata),
        .span_b_ack     (span_b_ack & span_b_active),
        .span_b_rdata   (span_b_rdata),
        .span_a_active  (span_a_active),
        .span_b_active  (span_b_active),
        .error_disabled (error_disabled),
        .error_timeout  (error_timeout),
        .error_reserved (error_reserved),
        .error_overrun  (error_overrun),
        .chip_irq       (chip_irq)
    );

    chip_regs u_chip_regs (
        .clk_core       (clk_core_p2c),
        .rst_n          (core_rst_n),
        .reg_req        (chip_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (chip_ack),
        .reg_rdata      (chip_rdata),
        .span_irq       ({span_b_irq & span_b_active, span_a_irq & span_a_active}),
        .error_disabled (error_disabled),
        .error_timeout  (error_timeout),
        .error_reserved (error_reserved),
        .error_overrun  (error_overrun),
        .span_enable    (span_enable),
        .span_reset     (span_reset),
        .bist_mode      (bist_mode),
        .adc_reset      (adc_reset),
        .irq            (chip_irq)
    );

    // ========================================================================
    // Spans
    // ========================================================================
    // The store link runs crosswise, and each span sees the other's payload
    // flag masked.
    logic       span_a_xs_req;
    logic [2:0] span_a_xs_data;
    logic       span_a_xs_ok;
    logic       span_b_xs_req;
    logic [2:0] span_b_xs_data;
    logic       span_b_xs_ok;
    logic       span_a_scan_out;
    logic       span_b_scan_out;

    h2r_span u_span_a (
        .clk_core    (span_a_clk),
        .rst_n       (span_a_rst_n),
        .adc_sample  (span_a_adc_sample),
        .adc_valid   (span_a_adc_valid),
        .adc_hold    (span_a_adc_hold),
        .dac_word    (span_a_dac_word),
        .tx_sync     (tx_sync),
        .reg_req     (span_a_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (span_a_rdata),
        .reg_ack     (span_a_ack),
        .xs_req_out  (span_a_xs_req),
        .xs_data_in  (span_b_xs_data),
        .xs_ok_in    (span_b_xs_ok & span_b_active),
        .xs_req_in   (span_b_xs_req),
        .xs_data_out (span_a_xs_data),
        .xs_ok_out   (span_a_xs_ok),
        .enable      (span_enable[0]),
        .bist_mode   (bist_mode[0]),
        .irq         (span_a_irq),
        .idle        (span_idle[0]),
        .scan_en     (scan_en_p2c),
        .scan_mode   (scan_mode_p2c),
        .scan_in     (scan_in_p2c[0]),
        .scan_out    (span_a_scan_out)
    );

    h2r_span u_span_b (
        .clk_core    (span_b_clk),
        .rst_n       (span_b_rst_n),
        .adc_sample  (span_b_adc_sample),
        .adc_valid   (span_b_adc_valid),
        .adc_hold    (span_b_adc_hold),
        .dac_word    (span_b_dac_word),
        .tx_sync     (tx_sync),
        .reg_req     (span_b_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (span_b_rdata),
        .reg_ack     (span_b_ack),
        .xs_req_out  (span_b_xs_req),
        .xs_data_in  (span_a_xs_data),
        .xs_ok_in    (span_a_xs_ok & span_a_active),
        .xs_req_in   (span_a_xs_req),
        .xs_data_out (span_b_xs_data),
        .xs_ok_out   (span_b_xs_ok),
        .enable      (span_enable[1]),
        .bist_mode   (bist_mode[1]),
        .irq         (span_b_irq),
        .idle        (span_idle[1]),
        .scan_en     (scan_en_p2c),
        .scan_mode   (scan_mode_p2c),
        .scan_in     (scan_in_p2c[1]),
        .scan_out    (span_b_scan_out)
    );

    // Scan outputs stay low outside scan mode
    assign scan_out_c2p[0] = scan_mode_p2c & span_a_scan_out;
    assign scan_out_c2p[1] = scan_mode_p2c & span_b_scan_out;

endmodule
