// ============================================================================
// h2r_span.sv : span partition top with units, SRAMs and clock gates
// ============================================================================

module h2r_span #(
    parameter int ECHO_LANES = 2
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic [15:0] adc_sample,
    input  logic        adc_valid,
    input  logic        adc_hold,
    output logic [15:0] dac_word,
    input  logic        tx_sync,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,
    output logic        reg_ack,
    output logic        xs_req_out,
    input  logic [2:0]  xs_data_in,
    input  logic        xs_ok_in,
    input  logic        xs_req_in,
    output logic [2:0]  xs_data_out,
    output logic        xs_ok_out,
    input  logic        enable,
    input  logic        bist_mode,
    output logic        irq,
    output logic        idle,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic        scan_in,
    output logic        scan_out
);

    // ========================================================================
    // Boundary registers
    // ========================================================================
    logic [15:0] adc_sample_q;
    logic        adc_valid_q;
    logic        adc_hold_q;
    logic        tx_sync_q;
    logic        reg_req_q;
    logic        reg_we_q;
    logic [11:0] reg_addr_q;
    logic [31:0] reg_wdata_q;
    logic [2:0]  xs_data_in_q;
    logic        xs_ok_in_q;
    logic        xs_req_in_q;
    logic        enable_q;
    logic        init_done;
    logic        functional_access;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            adc_valid_q <= 1'b0;
            adc_hold_q  <= 1'b0;
            tx_sync_q   <= 1'b0;
            reg_req_q   <= 1'b0;
            reg_we_q    <= 1'b0;
            xs_ok_in_q  <= 1'b0;
            xs_req_in_q <= 1'b0;
            enable_q    <= 1'b0;
        end else begin
            adc_valid_q <= adc_valid;
            adc_hold_q  <= adc_hold;
            tx_sync_q   <= tx_sync;
            reg_req_q   <= reg_req;
            reg_we_q    <= reg_we;
            xs_ok_in_q  <= xs_ok_in;
            xs_req_in_q <= xs_req_in;
            enable_q    <= enable;

            assert (init_done || !functional_access)
                else $error("h2r_span: SRAM access before init_done");
        end
    end

    // Data inputs are used only with their strobes, so they have no reset.
    always_ff @(posedge clk_core) begin
        adc_sample_q <= adc_sample;
        reg_addr_q   <= reg_addr;
        reg_wdata_q  <= reg_wdata;
        xs_data_in_q <= xs_data_in;
    end

    // The chain is inserted and stitched by the flow.
    assign scan_out = 1'b0;

    // ========================================================================
    // Span control
    // ========================================================================
    logic [1:0]  mode;
    logic [7:0]  symbol_cycle;
    logic [7:0]  symbol_cycle_front;
    logic [7:0]  symbol_cycle_echo;
    logic        adapt_echo;
    logic        adapt_ffe;
    logic        adapt_dfe;
    logic [3:0]  mu_echo;
    logic [3:0]  mu_ffe;
    logic [3:0]  mu_dfe;
    logic [3:0]  loop_kp;
    logic [3:0]  loop_ki;
    logic [3:0]  rc_shift;

    logic        host_tap_req;
    logic        host_tap_we;
    logic        host_tap_lane;
    logic [7:0]  host_tap_addr;
    logic [23:0] host_tap_wdata;
    logic        host_tap_ack;
    logic [23:0] host_tap_rdata;
    logic        host_eq_req;
    logic        host_eq_we;
    logic [8:0]  host_eq_addr;
    logic [23:0] host_eq_wdata;
    logic        host_eq_ack;
    logic [23:0] host_eq_rdata;

    logic        bist_running;
    logic        bist_done;
    logic        bist_finished;
    logic [4:0]  bist_result;
    logic        bist_start;
    logic        history_hold;

    logic        front_clock_enable;
    logic        echo_clock_enable;
    logic        tx_clock_enable;
    logic        rx_clock_enable;
    logic        eq_clock_enable;
    logic        viterbi_clock_enable;
    logic        store_clock_enable;
    logic        bist_clock_enable;

    logic signed [15:0] rc_sample;
    logic               rc_valid;
    logic               rc_fresh;
    logic [31:0]        rc_freq;
    logic signed [15:0] ec_sample;
    logic               ec_valid;
    logic               ec_fresh;
    logic [15:0]        tr_sample;
    logic               tr_valid;
    logic               tr_half;
    logic [31:0]        timing_freq;
    logic [15:0]        ted_value;
    logic [15:0]        ted_decision;
    logic               ted_valid;
    logic               decision_valid;
    logic [2:0]         triplet;
    logic               triplet_valid;
    logic               slip;
    logic [4:0]         store_fill;
    logic               store_running;

    span_ctrl u_span_ctrl (
        .clk                  (clk_core),
        .rst_n                (rst_n),
        .tx_sync              (tx_sync_q),
        .enable               (enable_q),
        .bist_mode            (bist_mode),
        .reg_req              (reg_req_q),
        .reg_we               (reg_we_q),
        .reg_addr             (reg_addr_q),
        .reg_wdata            (reg_wdata_q[23:0]),
        .reg_rdata            (reg_rdata),
        .reg_ack              (reg_ack),
        .irq                  (irq),
        .stop_ready           (idle),
        .mode                 (mode),
        .symbol_cycle         (symbol_cycle),
        .symbol_cycle_front   (symbol_cycle_front),
        .symbol_cycle_echo    (symbol_cycle_echo),
        .adapt_echo           (adapt_echo),
        .adapt_ffe            (adapt_ffe),
        .adapt_dfe            (adapt_dfe),
        .mu_echo              (mu_echo),
        .mu_ffe               (mu_ffe),
        .mu_dfe               (mu_dfe),
        .loop_kp              (loop_kp),
        .loop_ki              (loop_ki),
        .rc_shift             (rc_shift),
        .rc_fresh             (rc_fresh),
        .rc_freq              (rc_freq),
        .ec_valid             (ec_valid),
        .decision_valid       (decision_valid),
        .timing_freq          (timing_freq),
        .slip                 (slip),
        .store_fill           (store_fill),
        .store_running        (store_running),
        .host_tap_req         (host_tap_req),
        .host_tap_we          (host_tap_we),
        .host_tap_lane        (host_tap_lane),
        .host_tap_addr        (host_tap_addr),
        .host_tap_wdata       (host_tap_wdata),
        .host_tap_ack         (host_tap_ack),
        .host_tap_rdata       (host_tap_rdata),
        .host_eq_req          (host_eq_req),
        .host_eq_we           (host_eq_we),
        .host_eq_addr         (host_eq_addr),
        .host_eq_wdata        (host_eq_wdata),
        .host_eq_ack          (host_eq_ack),
        .host_eq_rdata        (host_eq_rdata),
        .init_done            (init_done),
        .bist_running         (bist_running),
        .bist_done            (bist_done),
        .bist_finished        (bist_finished),
        .bist_result          (bist_result),
        .bist_start           (bist_start),
        .history_hold         (history_hold),
        .front_clock_enable   (front_clock_enable),
        .echo_clock_enable    (echo_clock_enable),
        .tx_clock_enable      (tx_clock_enable),
        .rx_clock_enable      (rx_clock_enable),
        .eq_clock_enable      (eq_clock_enable),
        .viterbi_clock_enable (viterbi_clock_enable),
        .store_clock_enable   (store_clock_enable),
        .bist_clock_enable    (bist_clock_enable)
    );

    // ========================================================================
    // Unit clock gates
    // ========================================================================
    logic clk_front;
    logic clk_echo;
    logic clk_tx;
    logic clk_rx;
    logic clk_eq;
    logic clk_viterbi;
    logic clk_store;
    logic clk_bist;

    clock_gate u_gate_front (
        .clk         (clk_core),
        .enable      (front_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_front)
    );

    clock_gate u_gate_echo (
        .clk         (clk_core),
        .enable      (echo_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_echo)
    );

    clock_gate u_gate_tx (
        .clk         (clk_core),
        .enable      (tx_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_tx)
    );

    clock_gate u_gate_rx (
        .clk         (clk_core),
        .enable      (rx_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_rx)
    );

    clock_gate u_gate_eq (
        .clk         (clk_core),
        .enable      (eq_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_eq)
    );

    clock_gate u_gate_viterbi (
        .clk         (clk_core),
        .enable      (viterbi_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_viterbi)
    );

    clock_gate u_gate_store (
        .clk         (clk_core),
        .enable      (store_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_store)
    );

    clock_gate u_gate_bist (
        .clk         (clk_core),
        .enable      (bist_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_bist)
    );

    // ========================================================================
    // BIST ports
    // ========================================================================
    // March backgrounds, for the engine and for the compare in each wrapper
    localparam logic [31:0] BIST_BACKGROUND_0 = 32'h0000_0000;
    localparam logic [31:0] BIST_BACKGROUND_1 = 32'h5555_5555;

    logic        bist_en;
    logic [4:0]  bist_a_read;
    logic [4:0]  bist_a_write;
    logic [8:0]  bist_a_addr;
    logic [31:0] bist_a_wdata;
    logic [4:0]  bist_b_read;
    logic [4:0]  bist_b_write;
    logic [8:0]  bist_b_addr;
    logic [31:0] bist_b_wdata;

    logic                        bist_compare_port;
    logic                        bist_compare_background;
    logic                        bist_compare_bit;
    logic [4:0]                  bist_mismatch;
    logic [ECHO_LANES-1:0][31:0] tap_a_rdata;
    logic [ECHO_LANES-1:0][31:0] tap_b_rdata;
    logic [31:0]                 hist_a_rdata;
    logic [31:0]                 hist_b_rdata;
    logic [31:0]                 eq_a_rdata;
    logic [31:0]                 eq_b_rdata;
    logic [15:0]                 rcbuf_a_rdata;
    logic [15:0]                 rcbuf_b_rdata;

    span_bist #(
        .BACKGROUND_0 (BIST_BACKGROUND_0),
        .BACKGROUND_1 (BIST_BACKGROUND_1)
    ) u_span_bist (
        .clk           (clk_bist),
        .rst_n         (rst_n),
        .bist_start    (bist_start),
        .init_done     (init_done),
        .bist_running  (bist_running),
        .bist_done     (bist_done),
        .bist_finished (bist_finished),
        .bist_result   (bist_result),
        .bist_en       (bist_en),
        .bist_a_read   (bist_a_read),
        .bist_a_write  (bist_a_write),
        .bist_a_addr   (bist_a_addr),
        .bist_a_wdata  (bist_a_wdata),
        .bist_b_read   (bist_b_read),
        .bist_b_write  (bist_b_write),
        .bist_b_addr   (bist_b_addr),
        .bist_b_wdata  (bist_b_wdata),
        .bist_compare_port       (bist_compare_port),
        .bist_compare_background (bist_compare_background),
        .bist_compare_bit        (bist_compare_bit),
        .bist_mismatch           (bist_mismatch)
    );

    // ========================================================================
    // Front end
    // ========================================================================
    logic        rcbuf_a_read;
    logic [7:0]  rcbuf_a_addr;
    logic        rcbuf_b_write;
    logic [7:0]  rcbuf_b_addr;
    logic [15:0] rcbuf_b_wdata;

    rate_conv u_rate_conv (
        .clk          (clk_front),
        .rst_n        (rst_n),
        .mode         (mode),
        .symbol_cycle (symbol_cycle_front),
        .rc_shift     (rc_shift),
        .adc_sample   (adc_sample_q),
        .adc_valid    (adc_valid_q),
        .adc_hold     (adc_hold_q),
        .rc_sample    (rc_sample),
        .rc_valid     (rc_valid),
        .rc_fresh     (rc_fresh),
        .rc_freq      (rc_freq),
        .buf_a_read   (rcbuf_a_read),
        .buf_a_addr   (rcbuf_a_addr),
        .buf_a_rdata  (rcbuf_a_rdata),
        .buf_b_write  (rcbuf_b_write),
        .buf_b_addr   (rcbuf_b_addr),
        .buf_b_wdata  (rcbuf_b_wdata)
    );

    sram_2p #(
        .DEPTH (256),
        .WIDTH (16),
        .BIST_BACKGROUND_0 (BIST_BACKGROUND_0[15:0]),
        .BIST_BACKGROUND_1 (BIST_BACKGROUND_1[15:0])
    ) u_rcbuf (
        .clk          (clk_front),
        .test_enable  (scan_en),
        .a_read       (rcbuf_a_read),
        .a_write      (1'b0),
        .a_addr       (rcbuf_a_addr),
        .a_wdata      (16'd0),
        .a_rdata      (rcbuf_a_rdata),
        .b_read       (1'b0),
        .b_write      (rcbuf_b_write),
        .b_addr       (rcbuf_b_addr),
        .b_wdata      (rcbuf_b_wdata),
        .b_rdata      (rcbuf_b_rdata),
        .bist_en      (bist_en),
        .bist_a_read  (bist_a_read[4]),
        .bist_a_write (bist_a_write[4]),
        .bist_a_addr  (bist_a_addr[7:0]),
        .bist_a_wdata (bist_a_wdata[15:0]),
        .bist_b_read  (bist_b_read[4]),
        .bist_b_write (bist_b_write[4]),
        .bist_b_addr  (bist_b_addr[7:0]),
        .bist_b_wdata (bist_b_wdata[15:0]),
        .bist_compare_port       (bist_compare_port),
        .bist_compare_background (bist_compare_background),
        .bist_compare_bit        (bist_compare_bit),
        .bist_mismatch (bist_mismatch[4])
    );

    // ========================================================================
    // Echo canceller
    // ========================================================================
    logic signed [11:0]          hist_x;
    logic [6:0]                  hist_k;
    logic                        hist_valid;
    logic signed [11:0]          tx_sample;
    logic                        tx_sample_valid;

    logic                        lane_sweep_read;
    logic [ECHO_LANES-1:0]       lane_host_read;
    logic [ECHO_LANES-1:0]       lane_host_write;
    logic [7:0]                  lane_tap_addr;
    logic [23:0]                 lane_host_wdata;
    logic [ECHO_LANES-1:0][11:0] lane_x;
    logic                        lane_adapt;
    logic signed [21:0]          lane_step;
    logic [ECHO_LANES-1:0][41:0] lane_sum;
    logic [ECHO_LANES-1:0][23:0] lane_host_rdata;

    logic                        hist_a_read;
    logic [7:0]                  hist_a_addr;
    logic                        hist_b_read;
    logic                        hist_b_write;
    logic [7:0]                  hist_b_addr;
    logic [31:0]                 hist_b_wdata;

    echo_ctrl #(
        .ECHO_LANES (ECHO_LANES)
    ) u_echo_ctrl (
        .clk             (clk_echo),
        .rst_n           (rst_n),
        .mode            (mode),
        .symbol_cycle    (symbol_cycle_echo),
        .adapt_echo      (adapt_echo),
        .mu_echo         (mu_echo),
        .history_hold    (history_hold),
        .rc_sample       (rc_sample),
        .rc_valid        (rc_valid),
        .rc_fresh        (rc_fresh),
        .ec_sample       (ec_sample),
        .ec_valid        (ec_valid),
        .ec_fresh        (ec_fresh),
        .hist_x          (hist_x),
        .hist_k          (hist_k),
        .hist_valid      (hist_valid),
        .tx_sample       (tx_sample),
        .tx_sample_valid (tx_sample_valid),
        .host_tap_req    (host_tap_req),
        .host_tap_we     (host_tap_we),
        .host_tap_lane   (host_tap_lane),
        .host_tap_addr   (host_tap_addr),
        .host_tap_wdata  (host_tap_wdata),
        .host_tap_ack    (host_tap_ack),
        .host_tap_rdata  (host_tap_rdata),
        .lane_sweep_read (lane_sweep_read),
        .lane_host_read  (lane_host_read),
        .lane_host_write (lane_host_write),
        .lane_tap_addr   (lane_tap_addr),
        .lane_host_wdata (lane_host_wdata),
        .lane_x          (lane_x),
        .lane_adapt      (lane_adapt),
        .lane_step       (lane_step),
        .lane_sum        (lane_sum),
        .lane_host_rdata (lane_host_rdata),
        .hist_a_read     (hist_a_read),
        .hist_a_addr     (hist_a_addr),
        .hist_a_rdata    (hist_a_rdata),
        .hist_b_read     (hist_b_read),
        .hist_b_write    (hist_b_write),
        .hist_b_addr     (hist_b_addr),
        .hist_b_wdata    (hist_b_wdata),
        .hist_b_rdata    (hist_b_rdata)
    );

    sram_2p #(
        .DEPTH (256),
        .WIDTH (32),
        .BIST_BACKGROUND_0 (BIST_BACKGROUND_0[31:0]),
        .BIST_BACKGROUND_1 (BIST_BACKGROUND_1[31:0])
    ) u_hist (
        .clk          (clk_echo),
        .test_enable  (scan_en),
        .a_read       (hist_a_read),
        .a_write      (1'b0),
        .a_addr       (hist_a_addr),
        .a_wdata      (32'd0),
        .a_rdata      (hist_a_rdata),
        .b_read       (hist_b_read),
        .b_write      (hist_b_write),
        .b_addr       (hist_b_addr),
        .b_wdata      (hist_b_wdata),
        .b_rdata      (hist_b_rdata),
        .bist_en      (bist_en),
        .bist_a_read  (bist_a_read[2]),
        .bist_a_write (bist_a_write[2]),
        .bist_a_addr  (bist_a_addr[7:0]),
        .bist_a_wdata (bist_a_wdata),
        .bist_b_read  (bist_b_read[2]),
        .bist_b_write (bist_b_write[2]),
        .bist_b_addr  (bist_b_addr[7:0]),
        .bist_b_wdata (bist_b_wdata),
        .bist_compare_port       (bist_compare_port),
        .bist_compare_background (bist_compare_background),
        .bist_compare_bit        (bist_compare_bit),
        .bist_mismatch (bist_mismatch[2])
    );

    logic [ECHO_LANES-1:0]       tap_a_read;
    logic [ECHO_LANES-1:0][7:0]  tap_a_addr;
    logic [ECHO_LANES-1:0]       tap_b_write;
    logic [ECHO_LANES-1:0][7:0]  tap_b_addr;
    logic [ECHO_LANES-1:0][31:0] tap_b_wdata;

    for (genvar L = 0; L < ECHO_LANES; L++) begin : g_lane
        echo_lane u_lane (
            .clk         (clk_echo),
            .rst_n       (rst_n),
            .sweep_read  (lane_sweep_read),
            .host_read   (lane_host_read[L]),
            .host_write  (lane_host_write[L]),
            .tap_addr    (lane_tap_addr),
            .host_wdata  (lane_host_wdata),
            .x_in        (lane_x[L]),
            .adapt       (lane_adapt),
            .step        (lane_step),
            .lane_sum    (lane_sum[L]),
            .host_rdata  (lane_host_rdata[L]),
            .tap_a_read  (tap_a_read[L]),
            .tap_a_addr  (tap_a_addr[L]),
            .tap_a_rdata (tap_a_rdata[L]),
            .tap_b_write (tap_b_write[L]),
            .tap_b_addr  (tap_b_addr[L]),
            .tap_b_wdata (tap_b_wdata[L])
        );

        sram_2p #(
            .DEPTH (256),
            .WIDTH (32),
            .BIST_BACKGROUND_0 (BIST_BACKGROUND_0[31:0]),
            .BIST_BACKGROUND_1 (BIST_BACKGROUND_1[31:0])
        ) u_tap (
            .clk          (clk_echo),
            .test_enable  (scan_en),
            .a_read       (tap_a_read[L]),
            .a_write      (1'b0),
            .a_addr       (tap_a_addr[L]),
            .a_wdata      (32'd0),
            .a_rdata      (tap_a_rdata[L]),
            .b_read       (1'b0),
            .b_write      (tap_b_write[L]),
            .b_addr       (tap_b_addr[L]),
            .b_wdata      (tap_b_wdata[L]),
            .b_rdata      (tap_b_rdata[L]),
            .bist_en      (bist_en),
            .bist_a_read  (bist_a_read[L]),
            .bist_a_write (bist_a_write[L]),
            .bist_a_addr  (bist_a_addr[7:0]),
            .bist_a_wdata (bist_a_wdata),
            .bist_b_read  (bist_b_read[L]),
            .bist_b_write (bist_b_write[L]),
            .bist_b_addr  (bist_b_addr[7:0]),
            .bist_b_wdata (bist_b_wdata),
            .bist_compare_port       (bist_compare_port),
            .bist_compare_background (bist_compare_background),
            .bist_compare_bit        (bist_compare_bit),
            .bist_mismatch (bist_mismatch[L])
        );
    end

    // ========================================================================
    // Transmitter
    // ========================================================================
    logic        pre_read;
    logic [6:0]  pre_index;
    logic [23:0] pre_rdata;

    tx_encoder u_tx_encoder (
        .clk             (clk_tx),
        .rst_n           (rst_n),
        .mode            (mode),
        .symbol_cycle    (symbol_cycle),
        .xs_req_out      (xs_req_out),
        .xs_data_in      (xs_data_in_q),
        .xs_ok_in        (xs_ok_in_q),
        .hist_x          (hist_x),
        .hist_k          (hist_k),
        .hist_valid      (hist_valid),
        .pre_read        (pre_read),
        .pre_index       (pre_index),
        .pre_rdata       (pre_rdata),
        .tx_sample       (tx_sample),
        .tx_sample_valid (tx_sample_valid),
        .dac_word        (dac_word)
    );

    // ========================================================================
    // Receiver
    // ========================================================================
    logic [19:0] q;
    logic        q_valid;
    logic        sweep_start;
    logic        sweep_training;
    logic        sweep_fresh;
    logic        ffe_reads_done;
    logic [16:0] slicer_error;
    logic        slicer_done;
    logic        slicer_plausible;
    logic [15:0] fold_value;
    logic        fold_valid;

    logic        ffe_read;
    logic [4:0]  ffe_addr;
    logic        ffe_rmw;
    logic        ffe_push;
    logic [4:0]  ffe_push_addr;
    logic [23:0] ffe_push_data;
    logic        ffe_busy;
    logic        dfe_read;
    logic [6:0]  dfe_addr;
    logic        dfe_rmw;
    logic        dfe_push;
    logic [6:0]  dfe_push_addr;
    logic [23:0] dfe_push_data;
    logic        dfe_busy;
    logic [23:0] tap_rdata;
    logic        wb_room;
    logic        wb_idle;

    timing_rec u_timing_rec (
        .clk          (clk_rx),
        .rst_n        (rst_n),
        .ec_sample    (ec_sample),
        .ec_valid     (ec_valid),
        .ec_fresh     (ec_fresh),
        .loop_kp      (loop_kp),
        .loop_ki      (loop_ki),
        .ted_value    (ted_value),
        .ted_decision (ted_decision),
        .ted_valid    (ted_valid),
        .tr_sample    (tr_sample),
        .tr_valid     (tr_valid),
        .tr_half      (tr_half),
        .timing_freq  (timing_freq)
    );

    ffe u_ffe (
        .clk            (clk_rx),
        .rst_n          (rst_n),
        .mode           (mode),
        .adapt_ffe      (adapt_ffe),
        .mu_ffe         (mu_ffe),
        .ec_fresh       (ec_fresh),
        .tr_sample      (tr_sample),
        .tr_valid       (tr_valid),
        .tr_half        (tr_half),
        .q              (q),
        .q_valid        (q_valid),
        .sweep_start    (sweep_start),
        .sweep_training (sweep_training),
        .sweep_fresh    (sweep_fresh),
        .ffe_reads_done (ffe_reads_done),
        .slicer_error   (slicer_error),
        .slicer_done    (slicer_done),
        .slicer_plausible (slicer_plausible),
        .ffe_read       (ffe_read),
        .ffe_addr       (ffe_addr),
        .ffe_rmw        (ffe_rmw),
        .ffe_push       (ffe_push),
        .ffe_push_addr  (ffe_push_addr),
        .ffe_push_data  (ffe_push_data),
        .ffe_busy       (ffe_busy),
        .tap_rdata      (tap_rdata),
        .wb_room        (wb_room),
        .wb_idle        (wb_idle)
    );

    dfe_slicer u_dfe_slicer (
        .clk            (clk_rx),
        .rst_n          (rst_n),
        .adapt_dfe      (adapt_dfe),
        .mu_dfe         (mu_dfe),
        .q              (q),
        .q_valid        (q_valid),
        .sweep_start    (sweep_start),
        .sweep_training (sweep_training),
        .sweep_fresh    (sweep_fresh),
        .ffe_reads_done (ffe_reads_done),
        .slicer_error   (slicer_error),
        .slicer_done    (slicer_done),
        .slicer_plausible (slicer_plausible),
        .ted_value      (ted_value),
        .ted_decision   (ted_decision),
        .ted_valid      (ted_valid),
        .decision_valid (decision_valid),
        .fold_value     (fold_value),
        .fold_valid     (fold_valid),
        .dfe_read       (dfe_read),
        .dfe_addr       (dfe_addr),
        .dfe_rmw        (dfe_rmw),
        .dfe_push       (dfe_push),
        .dfe_push_addr  (dfe_push_addr),
        .dfe_push_data  (dfe_push_data),
        .dfe_busy       (dfe_busy),
        .tap_rdata      (tap_rdata),
        .wb_room        (wb_room)
    );

    // ========================================================================
    // Equalizer port
    // ========================================================================
    logic        eq_a_read;
    logic        eq_a_write;
    logic [8:0]  eq_a_addr;
    logic [31:0] eq_a_wdata;
    logic        eq_b_read;
    logic        eq_b_write;
    logic [8:0]  eq_b_addr;
    logic [31:0] eq_b_wdata;

    eq_port u_eq_port (
        .clk           (clk_eq),
        .rst_n         (rst_n),
        .ffe_read      (ffe_read),
        .ffe_addr      (ffe_addr),
        .ffe_rmw       (ffe_rmw),
        .ffe_push      (ffe_push),
        .ffe_push_addr (ffe_push_addr),
        .ffe_push_data (ffe_push_data),
        .ffe_busy      (ffe_busy),
        .dfe_read      (dfe_read),
        .dfe_addr      (dfe_addr),
        .dfe_rmw       (dfe_rmw),
        .dfe_push      (dfe_push),
        .dfe_push_addr (dfe_push_addr),
        .dfe_push_data (dfe_push_data),
        .dfe_busy      (dfe_busy),
        .tap_rdata     (tap_rdata),
        .wb_room       (wb_room),
        .wb_idle       (wb_idle),
        .pre_read      (pre_read),
        .pre_index     (pre_index),
        .pre_rdata     (pre_rdata),
        .host_eq_req   (host_eq_req),
        .host_eq_we    (host_eq_we),
        .host_eq_addr  (host_eq_addr),
        .host_eq_wdata (host_eq_wdata),
        .host_eq_ack   (host_eq_ack),
        .host_eq_rdata (host_eq_rdata),
        .eq_a_read     (eq_a_read),
        .eq_a_write    (eq_a_write),
        .eq_a_addr     (eq_a_addr),
        .eq_a_wdata    (eq_a_wdata),
        .eq_a_rdata    (eq_a_rdata[23:0]),
        .eq_b_read     (eq_b_read),
        .eq_b_write    (eq_b_write),
        .eq_b_addr     (eq_b_addr),
        .eq_b_wdata    (eq_b_wdata),
        .eq_b_rdata    (eq_b_rdata[23:0])
    );

    sram_2p #(
        .DEPTH (512),
        .WIDTH (32),
        .BIST_BACKGROUND_0 (BIST_BACKGROUND_0[31:0]),
        .BIST_BACKGROUND_1 (BIST_BACKGROUND_1[31:0])
    ) u_eq (
        .clk          (clk_eq),
        .test_enable  (scan_en),
        .a_read       (eq_a_read),
        .a_write      (eq_a_write),
        .a_addr       (eq_a_addr),
        .a_wdata      (eq_a_wdata),
        .a_rdata      (eq_a_rdata),
        .b_read       (eq_b_read),
        .b_write      (eq_b_write),
        .b_addr       (eq_b_addr),
        .b_wdata      (eq_b_wdata),
        .b_rdata      (eq_b_rdata),
        .bist_en      (bist_en),
        .bist_a_read  (bist_a_read[3]),
        .bist_a_write (bist_a_write[3]),
        .bist_a_addr  (bist_a_addr),
        .bist_a_wdata (bist_a_wdata),
        .bist_b_read  (bist_b_read[3]),
        .bist_b_write (bist_b_write[3]),
        .bist_b_addr  (bist_b_addr),
        .bist_b_wdata (bist_b_wdata),
        .bist_compare_port       (bist_compare_port),
        .bist_compare_background (bist_compare_background),
        .bist_compare_bit        (bist_compare_bit),
        .bist_mismatch (bist_mismatch[3])
    );

    // No unit may use an SRAM before the clear has ended.
    assign functional_access = rcbuf_a_read || rcbuf_b_write || hist_a_read || hist_b_read
                            || hist_b_write || (|tap_a_read) || (|tap_b_write)
                            || eq_a_read || eq_a_write || eq_b_read || eq_b_write;

    // ========================================================================
    // Decoder and store
    // ========================================================================
    viterbi u_viterbi (
        .clk           (clk_viterbi),
        .rst_n         (rst_n),
        .fold_value    (fold_value),
        .fold_valid    (fold_valid),
        .triplet       (triplet),
        .triplet_valid (triplet_valid)
    );

    logic [2:0] payload;

    descrambler u_descrambler (
        .clk             (clk_store),
        .rst_n           (rst_n),
        .enable          (mode == 2'd2),
        .scrambled       (triplet),
        .scrambled_valid (triplet_valid),
        .payload         (payload)
    );

    elastic_store u_elastic_store (
        .clk           (clk_store),
        .rst_n         (rst_n),
        .mode          (mode),
        .enable        (enable_q),
        .triplet       (payload),
        .triplet_valid (triplet_valid),
        .xs_req_in     (xs_req_in_q),
        .xs_data_out   (xs_data_out),
        .xs_ok_out     (xs_ok_out),
        .slip          (slip),
        .store_fill    (store_fill),
        .store_running (store_running)
    );

endmodule
