// ============================================================================
// span_ctrl.sv : span mode, schedules, registers and clock enables
// ============================================================================

module span_ctrl (
    input  logic        clk,
    input  logic        rst_n,

    // boundary inputs
    input  logic        tx_sync,
    input  logic        enable,
    input  logic        bist_mode,

    // register bus
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [23:0] reg_wdata,
    output logic [31:0] reg_rdata,
    output logic        reg_ack,
    output logic        irq,
    output logic        stop_ready,

    // shared control
    output logic [1:0]  mode,
    output logic [7:0]  symbol_cycle,
    output logic [7:0]  symbol_cycle_front,
    output logic [7:0]  symbol_cycle_echo,
    output logic        adapt_echo,
    output logic        adapt_ffe,
    output logic        adapt_dfe,
    output logic [3:0]  mu_echo,
    output logic [3:0]  mu_ffe,
    output logic [3:0]  mu_dfe,
    output logic [3:0]  loop_kp,
    output logic [3:0]  loop_ki,
    output logic [3:0]  rc_shift,

    // unit status
    input  logic        rc_fresh,
    input  logic [31:0] rc_freq,
    input  logic        ec_valid,
    input  logic        decision_valid,
    input  logic [31:0] timing_freq,
    input  logic        slip,
    input  logic [4:0]  store_fill,
    input  logic        store_running,

    // tap windows
    output logic        host_tap_req,
    output logic        host_tap_we,
    output logic        host_tap_lane,
    output logic [7:0]  host_tap_addr,
    output logic [23:0] host_tap_wdata,
    input  logic        host_tap_ack,
    input  logic [23:0] host_tap_rdata,
    output logic        host_eq_req,
    output logic        host_eq_we,
    output logic [8:0]  host_eq_addr,
    output logic [23:0] host_eq_wdata,
    input  logic        host_eq_ack,
    input  logic [23:0] host_eq_rdata,

    // BIST engine
    input  logic        init_done,
    input  logic        bist_running,
    input  logic        bist_done,
    input  logic        bist_finished,
    input  logic [4:0]  bist_result,
    output logic        bist_start,
    output logic        history_hold,

    // unit clock enables
    output logic        front_clock_enable,
    output logic        echo_clock_enable,
    output logic        tx_clock_enable,
    output logic        rx_clock_enable,
    output logic        eq_clock_enable,
    output logic        viterbi_clock_enable,
    output logic        store_clock_enable,
    output logic        bist_clock_enable
);

    // ========================================================================
    // Constants
    // ========================================================================
    localparam logic [1:0]  MODE_IDLE     = 2'd0;
    localparam logic [1:0]  MODE_TRAINING = 2'd1;
    localparam logic [1:0]  MODE_DATA     = 2'd2;
    localparam logic [7:0]  LAST_CYCLE    = 8'd223;
    localparam logic [31:0] SPAN_ID       = 32'h0000_0001;

    localparam logic [11:0] ADDR_SPAN_ID     = 12'h000;
    localparam logic [11:0] ADDR_MODE        = 12'h001;
    localparam logic [11:0] ADDR_STATUS      = 12'h002;
    localparam logic [11:0] ADDR_ADAPT       = 12'h003;
    localparam logic [11:0] ADDR_MU          = 12'h004;
    localparam logic [11:0] ADDR_LOOP        = 12'h005;
    localparam logic [11:0] ADDR_SLIP_COUNT  = 12'h006;
    localparam logic [11:0] ADDR_STORE_FILL  = 12'h007;
    localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h008;
    localparam logic [11:0] ADDR_IRQ_MASK    = 12'h009;
    localparam logic [11:0] ADDR_BIST_CTRL   = 12'h00A;
    localparam logic [11:0] ADDR_BIST_RESULT = 12'h00B;
    localparam logic [11:0] ADDR_ECHO_COUNT  = 12'h00C;
    localparam logic [11:0] ADDR_DECISIONS   = 12'h00D;
    localparam logic [11:0] ADDR_TIMING_FREQ = 12'h00E;
    localparam logic [11:0] ADDR_RC_FREQ     = 12'h00F;

    typedef enum logic [1:0] {
        BUS_IDLE = 2'd0,
        BUS_TAP  = 2'd1,
        BUS_EQ   = 2'd2
    } bus_state_t;

    // ========================================================================
    // Symbol timing
    // ========================================================================
    logic symbol_boundary;

    assign symbol_boundary = tx_sync || symbol_cycle == LAST_CYCLE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_cycle <= 8'd0;
        end else if (symbol_boundary) begin
            symbol_cycle <= 8'd0;
        end else begin
            symbol_cycle <= symbol_cycle + 8'd1;
        end
    end

    // Copies of the count for the rate converter, which sits at the far end
    // of the column, and for echo_ctrl across u_eq, which the floorplan
    // places in the eq channel. Keep stops synthesis from merging them.
    (* keep *) logic [7:0] front_count;
    (* keep *) logic [7:0] echo_cycle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_count <= 8'd0;
        end else if (symbol_boundary) begin
            front_count <= 8'd0;
        end else begin
            front_count <= front_count + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            echo_cycle <= 8'd0;
        end else if (symbol_boundary) begin
            echo_cycle <= 8'd0;
        end else begin
            echo_cycle <= echo_cycle + 8'd1;
        end
    end

    assign symbol_cycle_front = front_count;
    assign symbol_cycle_echo  = echo_cycle;

    // ========================================================================
    // Register decode
    // ========================================================================
    bus_state_t  bus_state;
    logic        served;
    logic        idle;
    logic        bist_accepted;
    logic        bist_request;
    logic        bist_request_next;
    logic        access_new;
    logic        span_register;
    logic        tap_window;
    logic        eq_window;
    logic        register_write;

    assign access_new     = reg_req && !served && bus_state == BUS_IDLE && init_done;
    assign span_register  = reg_addr[11:8] == 4'h0;
    assign tap_window     = reg_addr[11:8] == 4'h1 || reg_addr[11:8] == 4'h2;
    assign eq_window      = reg_addr[11:9] == 3'b010;
    assign register_write = access_new && span_register && reg_we;

    logic write_mode;
    logic write_adapt;
    logic write_mu;
    logic write_loop;
    logic write_slip_count;
    logic write_irq_status;
    logic write_irq_mask;
    logic write_bist_ctrl;

    assign write_mode       = register_write && reg_addr == ADDR_MODE;
    assign write_adapt      = register_write && reg_addr == ADDR_ADAPT;
    assign write_mu         = register_write && reg_addr == ADDR_MU;
    assign write_loop       = register_write && reg_addr == ADDR_LOOP;
    assign write_slip_count = register_write && reg_addr == ADDR_SLIP_COUNT;
    assign write_irq_status = register_write && reg_addr == ADDR_IRQ_STATUS;
    assign write_irq_mask   = register_write && reg_addr == ADDR_IRQ_MASK;
    assign write_bist_ctrl  = register_write && reg_addr == ADDR_BIST_CTRL;

    // ========================================================================
    // Mode
    // ========================================================================
    // MODE holds the requested mode, which the span takes at the next symbol
    // boundary. A low enable forces the request to idle.
    logic [1:0] mode_request;
    logic [1:0] mode_last;
    logic       flush;
    logic [3:0] adapt_period;
    logic [3:0] adapt_count;
    logic [3:0] adapt_count_next;
    logic       adapt_wrap;

    assign adapt_wrap       = adapt_count + 4'd1 >= adapt_period;
    assign adapt_count_next = (mode != MODE_DATA || adapt_wrap) ? 4'd0 : adapt_count + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_request <= MODE_IDLE;
        end else if (!enable) begin
            mode_request <= MODE_IDLE;
        end else if (write_mode && !bist_accepted && reg_wdata[1:0] != 2'd3) begin
            mode_request <= reg_wdata[1:0];
        end
    end

    // Units stay clocked through the first symbol after a mode change so
    // that every pipeline drains and its SRAM ports return to idle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode        <= MODE_IDLE;
            mode_last   <= MODE_IDLE;
            flush       <= 1'b0;
            adapt_count <= 4'd0;
            adapt_echo  <= 1'b0;
            adapt_ffe   <= 1'b0;
            adapt_dfe   <= 1'b0;
        end else begin
            mode_last <= mode;

            if (symbol_boundary) begin
                mode  <= mode_request;
                flush <= mode_request != mode;
                case (mode_request)
                    MODE_TRAINING: begin
                        adapt_count <= 4'd0;
                        adapt_echo  <= 1'b1;
                        adapt_ffe   <= 1'b1;
                        adapt_dfe   <= 1'b1;
                    end
                    MODE_DATA: begin
                        adapt_count <= adapt_count_next;
                        adapt_echo  <= adapt_count_next == 4'd0;
                        adapt_ffe   <= adapt_count_next == 4'd0;
                        adapt_dfe   <= 1'b0;
                    end
                    default: begin
                        adapt_count <= 4'd0;
                        adapt_echo  <= 1'b0;
                        adapt_ffe   <= 1'b0;
                        adapt_dfe   <= 1'b0;
                    end
                endcase
            end

            assert (mode == mode_last || symbol_cycle == 8'd0)
                else $error("span_ctrl: mode changed away from symbol cycle 0");
            assert (!idle || mode == MODE_IDLE)
                else $error("span_ctrl: idle outside idle mode");
        end
    end

    // ========================================================================
    // Configuration registers
    // ========================================================================
    logic [11:0] mu;
    logic [11:0] loop_shifts;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt_period <= 4'd8;
            mu           <= 12'hCA8;
            loop_shifts  <= 12'h064;
        end else begin
            if (write_adapt) begin
                adapt_period <= reg_wdata[3:0] == 4'd0 ? 4'd1 : reg_wdata[3:0];
            end
            if (write_mu) begin
                mu <= reg_wdata[11:0];
            end
            if (write_loop) begin
                loop_shifts <= reg_wdata[11:0];
            end
        end
    end

    assign mu_echo  = mu[3:0];
    assign mu_ffe   = mu[7:4];
    assign mu_dfe   = mu[11:8];
    assign loop_kp  = loop_shifts[3:0];
    assign loop_ki  = loop_shifts[7:4];
    assign rc_shift = loop_shifts[11:8];

    // ========================================================================
    // Unit clock enables
    // ========================================================================
    // Each unit event is counted only when its unit was clocked in the cycle
    // that produced it, because a stopped unit holds its last strobe.
    logic       memory_busy;
    logic       units_on;
    logic       history_window;
    logic       viterbi_on;
    logic [1:0] echo_hold;
    logic [1:0] eq_hold;
    logic       echo_ran;
    logic       eq_ran;
    logic       rx_ran;
    logic       store_ran;
    logic       bist_ran;

    assign memory_busy = !init_done || bist_accepted || bist_running;
    assign units_on    = mode != MODE_IDLE || mode_request != MODE_IDLE || flush;
    assign viterbi_on  = mode == MODE_DATA || mode_request == MODE_DATA || flush;

    // echo_ctrl writes a zero sample into the history in every idle symbol,
    // which needs its clock from symbol cycle 206 to 218.
    assign history_window = mode == MODE_IDLE && symbol_cycle >= 8'd205 && symbol_cycle <= 8'd217;

    always_ff @(posedge clk or negedge rst_n) begin
        // Every gate is open during reset so that each unit is clocked while
        // its reset is applied, since a simulator takes an asynchronous reset
        // that is low from time zero only at a clock edge.
        if (!rst_n) begin
            front_clock_enable   <= 1'b1;
            echo_clock_enable    <= 1'b1;
            tx_clock_enable      <= 1'b1;
            rx_clock_enable      <= 1'b1;
            eq_clock_enable      <= 1'b1;
            viterbi_clock_enable <= 1'b1;
            store_clock_enable   <= 1'b1;
            bist_clock_enable    <= 1'b1;
            history_hold         <= 1'b1;
            echo_hold            <= 2'd0;
            eq_hold              <= 2'd0;
            echo_ran             <= 1'b0;
            eq_ran               <= 1'b0;
            rx_ran               <= 1'b0;
            store_ran            <= 1'b0;
            bist_ran             <= 1'b0;
        end else begin
            // Keep a unit clocked for three cycles after its host request so
            // that it can drop its acknowledge.
            echo_hold <= host_tap_req ? 2'd3 : echo_hold - {1'b0, echo_hold != 2'd0};
            eq_hold   <= host_eq_req ? 2'd3 : eq_hold - {1'b0, eq_hold != 2'd0};

            front_clock_enable   <= units_on || memory_busy;
            echo_clock_enable    <= units_on || memory_busy || history_window || host_tap_req
                                 || echo_hold != 2'd0;
            tx_clock_enable      <= units_on;
            rx_clock_enable      <= units_on;
            eq_clock_enable      <= units_on || memory_busy || host_eq_req || eq_hold != 2'd0;
            viterbi_clock_enable <= viterbi_on;
            store_clock_enable   <= enable;
            bist_clock_enable    <= memory_busy;
            history_hold         <= !init_done || bist_running || bist_start || bist_request
                                 || bist_request_next;

            echo_ran  <= echo_clock_enable;
            eq_ran    <= eq_clock_enable;
            rx_ran    <= rx_clock_enable;
            store_ran <= store_clock_enable;
            bist_ran  <= bist_clock_enable;
        end
    end

    // ========================================================================
    // BIST mode
    // ========================================================================
    // BIST mode is taken only from idle and is left once the request is gone
    // and no run is in progress. A run starts two cycles after its BIST_CTRL
    // write, so that the history hold is up before the last idle history
    // access and no access falls next to the BIST_EN change.
    assign bist_request_next = write_bist_ctrl && reg_wdata[0] && bist_accepted
                            && !bist_running && !bist_request && !bist_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_accepted <= 1'b0;
            bist_request  <= 1'b0;
            bist_start    <= 1'b0;
        end else begin
            if (bist_accepted) begin
                bist_accepted <= bist_mode || bist_running || bist_start;
            end else begin
                bist_accepted <= bist_mode && idle && !write_mode;
            end
            bist_request <= bist_request_next;
            bist_start   <= bist_request;
        end
    end

    // ========================================================================
    // Counters and interrupts
    // ========================================================================
    logic [15:0] slip_count;
    logic [31:0] echo_count;
    logic [31:0] decision_count;
    logic [1:0]  irq_status;
    logic [1:0]  irq_mask;
    logic        slip_event;
    logic        bist_event;

    assign slip_event = slip && store_ran;
    assign bist_event = bist_finished && bist_ran;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slip_count     <= 16'd0;
            echo_count     <= 32'd0;
            decision_count <= 32'd0;
            irq_status     <= 2'd0;
            irq_mask       <= 2'd0;
            irq            <= 1'b0;
        end else begin
            if (write_slip_count) begin
                slip_count <= 16'd0;
            end else if (slip_event && slip_count != 16'hFFFF) begin
                slip_count <= slip_count + 16'd1;
            end

            if (ec_valid && echo_ran) begin
                echo_count <= echo_count + 32'd1;
            end
            if (decision_valid && rx_ran) begin
                decision_count <= decision_count + 32'd1;
            end

            // A new event wins over a clear in the same cycle.
            irq_status[0] <= slip_event || (irq_status[0] && !(write_irq_status && reg_wdata[0]));
            irq_status[1] <= bist_event || (irq_status[1] && !(write_irq_status && reg_wdata[1]));
            if (write_irq_mask) begin
                irq_mask <= reg_wdata[1:0];
            end

            irq <= |(irq_status & irq_mask);
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================
    logic [31:0] register_data;
    logic [8:0]  status;

    assign status = {rc_fresh, store_running, |bist_result, bist_done, bist_running,
                     bist_accepted, idle, mode};

    always_comb begin
        case (reg_addr)
            ADDR_SPAN_ID:     register_data = SPAN_ID;
            ADDR_MODE:        register_data = {30'd0, mode_request};
            ADDR_STATUS:      register_data = {23'd0, status};
            ADDR_ADAPT:       register_data = {28'd0, adapt_period};
            ADDR_MU:          register_data = {20'd0, mu};
            ADDR_LOOP:        register_data = {20'd0, loop_shifts};
            ADDR_SLIP_COUNT:  register_data = {16'd0, slip_count};
            ADDR_STORE_FILL:  register_data = {27'd0, store_fill};
            ADDR_IRQ_STATUS:  register_data = {30'd0, irq_status};
            ADDR_IRQ_MASK:    register_data = {30'd0, irq_mask};
            ADDR_BIST_RESULT: register_data = {27'd0, bist_result};
            ADDR_ECHO_COUNT:  register_data = echo_count;
            ADDR_DECISIONS:   register_data = decision_count;
            ADDR_TIMING_FREQ: register_data = timing_freq;
            ADDR_RC_FREQ:     register_data = rc_freq;
            default:          register_data = 32'd0;
        endcase
    end

    // ========================================================================
    // Register bus and tap windows
    // ========================================================================
    // A request is served once and then ignored until reg_req falls, since
    // the boundary register still shows it in the cycle after reg_ack.
    // While BIST mode is accepted the tap windows answer at once with 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_state    <= BUS_IDLE;
            served       <= 1'b0;
            reg_ack      <= 1'b0;
            reg_rdata    <= 32'd0;
            host_tap_req <= 1'b0;
            host_eq_req  <= 1'b0;
        end else begin
            reg_ack <= 1'b0;
            if (!reg_req) begin
                served <= 1'b0;
            end

            case (bus_state)
                BUS_TAP: begin
                    if (host_tap_ack && echo_ran) begin
                        host_tap_req <= 1'b0;
                        reg_rdata    <= reg_we ? 32'd0 : {{8{host_tap_rdata[23]}}, host_tap_rdata};
                        reg_ack      <= 1'b1;
                        served       <= 1'b1;
                        bus_state    <= BUS_IDLE;
                    end
                end

                BUS_EQ: begin
                    if (host_eq_ack && eq_ran) begin
                        host_eq_req <= 1'b0;
                        reg_rdata   <= reg_we ? 32'd0 : {{8{host_eq_rdata[23]}}, host_eq_rdata};
                        reg_ack     <= 1'b1;
                        served      <= 1'b1;
                        bus_state   <= BUS_IDLE;
                    end
                end

                default: begin
                    if (access_new) begin
                        if ((tap_window || eq_window) && !bist_accepted) begin
                            if (tap_window) begin
                                host_tap_req <= 1'b1;
                                bus_state    <= BUS_TAP;
                            end else begin
                                host_eq_req <= 1'b1;
                                bus_state   <= BUS_EQ;
                            end
                        end else begin
                            reg_rdata <= (span_register && !reg_we) ? register_data : 32'd0;
                            reg_ack   <= 1'b1;
                            served    <= 1'b1;
                        end
                    end
                end
            endcase
        end
    end

    assign host_tap_we    = reg_we;
    assign host_tap_lane  = reg_addr[9];
    assign host_tap_addr  = reg_addr[7:0];
    assign host_tap_wdata = reg_wdata[23:0];
    assign host_eq_we     = reg_we;
    assign host_eq_addr   = reg_addr[8:0];
    assign host_eq_wdata  = reg_wdata[23:0];

    // ========================================================================
    // Idle report and clock stop
    // ========================================================================
    // The transmit history covers 192 symbols. The top may stop the clock of
    // a disabled span only once that many idle symbols have passed since the
    // last sample sent, so that every history word is 0 and a stopped clock
    // loses no symbol that counts. The SRAM clear and a BIST run leave the
    // history at 0.
    localparam logic [7:0] HISTORY_SYMBOLS = 8'd192;

    logic       idle_next;
    logic [7:0] quiet_symbols;

    assign idle_next = mode == MODE_IDLE && mode_request == MODE_IDLE && !flush && init_done
                    && !bist_running && bus_state == BUS_IDLE && !host_tap_req && !host_eq_req
                    && echo_hold == 2'd0 && eq_hold == 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_symbols <= HISTORY_SYMBOLS;
        end else if (!init_done || bist_running) begin
            quiet_symbols <= HISTORY_SYMBOLS;
        end else if (mode != MODE_IDLE) begin
            quiet_symbols <= 8'd0;
        end else if (symbol_boundary && quiet_symbols != HISTORY_SYMBOLS) begin
            quiet_symbols <= quiet_symbols + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle       <= 1'b0;
            stop_ready <= 1'b0;
        end else begin
            idle       <= idle_next;
            stop_ready <= idle_next && quiet_symbols == HISTORY_SYMBOLS;
        end
    end

endmodule
