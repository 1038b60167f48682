// ============================================================================
// pad_ring.sv : signal and supply pads of the chip
// ============================================================================

module pad_ring (
    // chip pins
    input  logic       clk_core,
    input  logic       clk_conv,
    input  logic       clk_ring,
    input  logic       rst_n,
    input  logic [3:0] adc_a_data,
    input  logic       adc_a_frame,
    input  logic [3:0] adc_b_data,
    input  logic       adc_b_frame,
    input  logic       ring_in_data,
    input  logic       ring_in_frame,
    input  logic       scan_en,
    input  logic       scan_mode,
    input  logic [1:0] scan_in,
    output wire  [3:0] dac_a_data,
    output wire        dac_a_frame,
    output wire        dac_a_clk,
    output wire  [3:0] dac_b_data,
    output wire        dac_b_frame,
    output wire        dac_b_clk,
    output wire        ring_out_data,
    output wire        ring_out_frame,
    output wire        ring_irq,
    output wire  [1:0] scan_out,

    // core side
    output logic       clk_core_p2c,
    output logic       clk_conv_p2c,
    output logic       clk_ring_p2c,
    output logic       rst_n_p2c,
    output logic [3:0] adc_a_data_p2c,
    output logic       adc_a_frame_p2c,
    output logic [3:0] adc_b_data_p2c,
    output logic       adc_b_frame_p2c,
    output logic       ring_in_data_p2c,
    output logic       ring_in_frame_p2c,
    output logic       scan_en_p2c,
    output logic       scan_mode_p2c,
    output logic [1:0] scan_in_p2c,
    input  logic [3:0] dac_a_data_c2p,
    input  logic       dac_a_frame_c2p,
    input  logic       dac_a_clk_c2p,
    input  logic [3:0] dac_b_data_c2p,
    input  logic       dac_b_frame_c2p,
    input  logic       dac_b_clk_c2p,
    input  logic       ring_out_data_c2p,
    input  logic       ring_out_frame_c2p,
    input  logic       ring_irq_c2p,
    input  logic [1:0] scan_out_c2p
);

    // Supply pins of every pad are joined by the flow's global connections.

    // North, clocks and reset
    sg13g2_IOPadIn      u_pad_clk_core           (.pad (clk_core), .p2c (clk_core_p2c));
    sg13g2_IOPadIn      u_pad_clk_conv           (.pad (clk_conv), .p2c (clk_conv_p2c));
    sg13g2_IOPadIn      u_pad_clk_ring           (.pad (clk_ring), .p2c (clk_ring_p2c));
    sg13g2_IOPadIn      u_pad_rst_n              (.pad (rst_n), .p2c (rst_n_p2c));

    // West, span A converters
    sg13g2_IOPadIn      u_pad_adc_a_data0        (.pad (adc_a_data[0]), .p2c (adc_a_data_p2c[0]));
    sg13g2_IOPadIn      u_pad_adc_a_data1        (.pad (adc_a_data[1]), .p2c (adc_a_data_p2c[1]));
    sg13g2_IOPadIn      u_pad_adc_a_data2        (.pad (adc_a_data[2]), .p2c (adc_a_data_p2c[2]));
    sg13g2_IOPadIn      u_pad_adc_a_data3        (.pad (adc_a_data[3]), .p2c (adc_a_data_p2c[3]));
    sg13g2_IOPadIn      u_pad_adc_a_frame        (.pad (adc_a_frame), .p2c (adc_a_frame_p2c));
    sg13g2_IOPadOut30mA u_pad_dac_a_data0        (.pad (dac_a_data[0]), .c2p (dac_a_data_c2p[0]));
    sg13g2_IOPadOut30mA u_pad_dac_a_data1        (.pad (dac_a_data[1]), .c2p (dac_a_data_c2p[1]));
    sg13g2_IOPadOut30mA u_pad_dac_a_data2        (.pad (dac_a_data[2]), .c2p (dac_a_data_c2p[2]));
    sg13g2_IOPadOut30mA u_pad_dac_a_data3        (.pad (dac_a_data[3]), .c2p (dac_a_data_c2p[3]));
    sg13g2_IOPadOut30mA u_pad_dac_a_frame        (.pad (dac_a_frame), .c2p (dac_a_frame_c2p));
    sg13g2_IOPadOut30mA u_pad_dac_a_clk          (.pad (dac_a_clk), .c2p (dac_a_clk_c2p));

    // East, span B converters
    sg13g2_IOPadIn      u_pad_adc_b_data0        (.pad (adc_b_data[0]), .p2c (adc_b_data_p2c[0]));
    sg13g2_IOPadIn      u_pad_adc_b_data1        (.pad (adc_b_data[1]), .p2c (adc_b_data_p2c[1]));
    sg13g2_IOPadIn      u_pad_adc_b_data2        (.pad (adc_b_data[2]), .p2c (adc_b_data_p2c[2]));
    sg13g2_IOPadIn      u_pad_adc_b_data3        (.pad (adc_b_data[3]), .p2c (adc_b_data_p2c[3]));
    sg13g2_IOPadIn      u_pad_adc_b_frame        (.pad (adc_b_frame), .p2c (adc_b_frame_p2c));
    sg13g2_IOPadOut30mA u_pad_dac_b_data0        (.pad (dac_b_data[0]), .c2p (dac_b_data_c2p[0]));
    sg13g2_IOPadOut30mA u_pad_dac_b_data1        (.pad (dac_b_data[1]), .c2p (dac_b_data_c2p[1]));
    sg13g2_IOPadOut30mA u_pad_dac_b_data2        (.pad (dac_b_data[2]), .c2p (dac_b_data_c2p[2]));
    sg13g2_IOPadOut30mA u_pad_dac_b_data3        (.pad (dac_b_data[3]), .c2p (dac_b_data_c2p[3]));
    sg13g2_IOPadOut30mA u_pad_dac_b_frame        (.pad (dac_b_frame), .c2p (dac_b_frame_c2p));
    sg13g2_IOPadOut30mA u_pad_dac_b_clk          (.pad (dac_b_clk), .c2p (dac_b_clk_c2p));

    // South, register ring and scan
    sg13g2_IOPadIn      u_pad_ring_in_data       (.pad (ring_in_data), .p2c (ring_in_data_p2c));
    sg13g2_IOPadIn      u_pad_ring_in_frame      (.pad (ring_in_frame), .p2c (ring_in_frame_p2c));
    sg13g2_IOPadOut30mA u_pad_ring_out_data      (.pad (ring_out_data), .c2p (ring_out_data_c2p));
    sg13g2_IOPadOut30mA u_pad_ring_out_frame     (.pad (ring_out_frame), .c2p (ring_out_frame_c2p));
    sg13g2_IOPadOut30mA u_pad_ring_irq           (.pad (ring_irq), .c2p (ring_irq_c2p));
    sg13g2_IOPadIn      u_pad_scan_en            (.pad (scan_en), .p2c (scan_en_p2c));
    sg13g2_IOPadIn      u_pad_scan_mode          (.pad (scan_mode), .p2c (scan_mode_p2c));
    sg13g2_IOPadIn      u_pad_scan_in0           (.pad (scan_in[0]), .p2c (scan_in_p2c[0]));
    sg13g2_IOPadIn      u_pad_scan_in1           (.pad (scan_in[1]), .p2c (scan_in_p2c[1]));
    sg13g2_IOPadOut30mA u_pad_scan_out0          (.pad (scan_out[0]), .c2p (scan_out_c2p[0]));
    sg13g2_IOPadOut30mA u_pad_scan_out1          (.pad (scan_out[1]), .c2p (scan_out_c2p[1]));

    // Supply pads
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

endmodule
