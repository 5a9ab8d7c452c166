// Kauri-TRN chip top: pad ring, matcher core and analog monitor
module kauri_trn #(
    parameter LANES = 12
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       pix_clk,
    input  wire [7:0] pix_data,
    input  wire       pix_fv,
    input  wire       pix_lv,
    input  wire       map_sel,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq,
    input  wire       test_mode,
    input  wire       scan_en,
    output wire [7:0] res_data,
    output wire       res_valid,
    output wire       res_last,
    output wire       res_clk
);

    wire       core_clk;
    wire       core_rst_n;
    wire       core_pix_clk;
    wire [7:0] core_pix_data;
    wire       core_pix_fv;
    wire       core_pix_lv;
    wire       core_map_sel;
    wire       core_spi_sclk;
    wire       core_spi_cs_n;
    wire       core_spi_mosi;
    wire       core_spi_miso;
    wire       core_irq;
    wire       core_test_mode;
    wire       core_scan_en;
    wire [7:0] core_res_data;
    wire       core_res_valid;
    wire       core_res_last;
    wire       core_res_clk;

    wire        mon_clk;
    wire        mon_start;
    wire        mon_select;
    wire [11:0] mon_code;
    wire        mon_done;

    // West: pixel port
    sg13g2_IOPadIn u_pad_pix_data_0 (.pad(pix_data[0]), .p2c(core_pix_data[0]));
    sg13g2_IOPadIn u_pad_pix_data_1 (.pad(pix_data[1]), .p2c(core_pix_data[1]));
    sg13g2_IOPadIn u_pad_pix_data_2 (.pad(pix_data[2]), .p2c(core_pix_data[2]));
    sg13g2_IOPadIn u_pad_pix_data_3 (.pad(pix_data[3]), .p2c(core_pix_data[3]));
    sg13g2_IOPadIn u_pad_pix_data_4 (.pad(pix_data[4]), .p2c(core_pix_data[4]));
    sg13g2_IOPadIn u_pad_pix_data_5 (.pad(pix_data[5]), .p2c(core_pix_data[5]));
    sg13g2_IOPadIn u_pad_pix_data_6 (.pad(pix_data[6]), .p2c(core_pix_data[6]));
    sg13g2_IOPadIn u_pad_pix_data_7 (.pad(pix_data[7]), .p2c(core_pix_data[7]));
    sg13g2_IOPadIn u_pad_pix_fv     (.pad(pix_fv),      .p2c(core_pix_fv));
    sg13g2_IOPadIn u_pad_pix_lv     (.pad(pix_lv),      .p2c(core_pix_lv));
    sg13g2_IOPadIn u_pad_map_sel    (.pad(map_sel),     .p2c(core_map_sel));
    sg13g2_IOPadIn u_pad_pix_clk    (.pad(pix_clk),     .p2c(core_pix_clk));

    // East: result port
    sg13g2_IOPadOut16mA u_pad_res_data_0 (.pad(res_data[0]), .c2p(core_res_data[0]));
    sg13g2_IOPadOut16mA u_pad_res_data_1 (.pad(res_data[1]), .c2p(core_res_data[1]));
    sg13g2_IOPadOut16mA u_pad_res_data_2 (.pad(res_data[2]), .c2p(core_res_data[2]));
    sg13g2_IOPadOut16mA u_pad_res_data_3 (.pad(res_data[3]), .c2p(core_res_data[3]));
    sg13g2_IOPadOut16mA u_pad_res_data_4 (.pad(res_data[4]), .c2p(core_res_data[4]));
    sg13g2_IOPadOut16mA u_pad_res_data_5 (.pad(res_data[5]), .c2p(core_res_data[5]));
    sg13g2_IOPadOut16mA u_pad_res_data_6 (.pad(res_data[6]), .c2p(core_res_data[6]));
    sg13g2_IOPadOut16mA u_pad_res_data_7 (.pad(res_data[7]), .c2p(core_res_data[7]));
    sg13g2_IOPadOut16mA u_pad_res_valid  (.pad(res_valid),   .c2p(core_res_valid));
    sg13g2_IOPadOut16mA u_pad_res_last   (.pad(res_last),    .c2p(core_res_last));
    sg13g2_IOPadOut16mA u_pad_res_clk    (.pad(res_clk),     .c2p(core_res_clk));

    // North: clock, reset, SPI and test
    sg13g2_IOPadIn      u_pad_clk       (.pad(clk),       .p2c(core_clk));
    sg13g2_IOPadIn      u_pad_rst_n     (.pad(rst_n),     .p2c(core_rst_n));
    sg13g2_IOPadIn      u_pad_spi_sclk  (.pad(spi_sclk),  .p2c(core_spi_sclk));
    sg13g2_IOPadIn      u_pad_spi_cs_n  (.pad(spi_cs_n),  .p2c(core_spi_cs_n));
    sg13g2_IOPadIn      u_pad_spi_mosi  (.pad(spi_mosi),  .p2c(core_spi_mosi));
    sg13g2_IOPadOut16mA u_pad_spi_miso  (.pad(spi_miso),  .c2p(core_spi_miso));
    sg13g2_IOPadOut16mA u_pad_irq       (.pad(irq),       .c2p(core_irq));
    sg13g2_IOPadIn      u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn      u_pad_scan_en   (.pad(scan_en),   .p2c(core_scan_en));

    // Core supply pads, one pair west and east, two pairs north and south
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w  ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w  ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e  ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e  ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();

    // I/O supply pads, more on the east for the switching outputs
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w  ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n  ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();

    // Monitor supplies: the pad pin joins the AVDD and AVSS nets, which the power grid script draws
    (* keep *) sg13g2_IOPadAnalog u_pad_avdd_0 ();
    (* keep *) sg13g2_IOPadAnalog u_pad_avss_0 ();
    (* keep *) sg13g2_IOPadAnalog u_pad_avdd_1 ();
    (* keep *) sg13g2_IOPadAnalog u_pad_avss_1 ();

    kauri_core #(
        .LANES (LANES)
    ) u_core (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .pix_clk    (core_pix_clk),
        .pix_data   (core_pix_data),
        .pix_fv     (core_pix_fv),
        .pix_lv     (core_pix_lv),
        .map_sel    (core_map_sel),
        .spi_sclk   (core_spi_sclk),
        .spi_cs_n   (core_spi_cs_n),
        .spi_mosi   (core_spi_mosi),
        .spi_miso   (core_spi_miso),
        .irq        (core_irq),
        .test_mode  (core_test_mode),
        .scan_en    (core_scan_en),
        .res_data   (core_res_data),
        .res_valid  (core_res_valid),
        .res_last   (core_res_last),
        .res_clk    (core_res_clk),
        .mon_clk    (mon_clk),
        .mon_start  (mon_start),
        .mon_select (mon_select),
        .mon_code   (mon_code),
        .mon_done   (mon_done)
    );

    analog_monitor u_monitor (
        .CLK    (mon_clk),
        .START  (mon_start),
        .SEL    (mon_select),
        .CODE   (mon_code),
        .DONE   (mon_done)
    );

endmodule
