// Clocks and resets of the core. The result and monitor clocks are divided
// from clk, and in scan shift (test_mode) every domain runs on clk with its
// asynchronous reset held inactive.
module clock_reset (
    input  wire clk,
    input  wire pix_clk,
    input  wire spi_sclk,
    input  wire spi_cs_n,
    input  wire rst_n,
    input  wire test_mode,
    input  wire matcher_soft_reset,
    input  wire pixel_soft_reset,
    output wire core_rst_n,
    output wire pix_clk_int,
    output wire pix_rst_n,
    output wire pix_soft_clear,
    output wire spi_clk_int,
    output wire spi_rst_n,
    output wire res_clk_out,
    output wire res_phase_clk,
    output wire res_rst_n,
    output wire mon_clk,
    output wire mon_rst_n
);

    wire core_rst_sync_n;
    wire pix_rst_sync_n;
    wire res_rst_sync_n;
    wire mon_rst_sync_n;
    wire spi_cs_n_sync;
    wire soft_reset_pix;
    reg  soft_reset_any;
    reg  spi_armed;
    reg  [1:0] spi_arm_age;
    reg  res_clk_div;
    reg  res_phase_q;
    reg  [2:0] mon_div;

    // Core reset: asserted at once, released through a synchronizer
    sync_cell u_core_rst_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_rst_sync_n)
    );

    assign core_rst_n = core_rst_sync_n | test_mode;

    // Test clock muxes
    clock_mux u_pix_clk_mux (
        .clk_func (pix_clk),
        .clk_test (clk),
        .select   (test_mode),
        .clk_out  (pix_clk_int)
    );

    clock_mux u_spi_clk_mux (
        .clk_func (spi_sclk),
        .clk_test (clk),
        .select   (test_mode),
        .clk_out  (spi_clk_int)
    );

    // Pixel clock reset and soft resets
    sync_cell u_pix_rst_sync (
        .clk   (pix_clk_int),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (pix_rst_sync_n)
    );

    assign pix_rst_n = pix_rst_sync_n | test_mode;

    // The OR of the two bits is registered on clk, so that the synchronizer sees
    // one register and a write that swaps the bits cannot glitch it
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            soft_reset_any <= 1'b0;
        else
            soft_reset_any <= matcher_soft_reset | pixel_soft_reset;
    end

    sync_cell u_soft_reset_sync (
        .clk   (pix_clk_int),
        .rst_n (pix_rst_n),
        .d     (soft_reset_any),
        .q     (soft_reset_pix)
    );

    assign pix_soft_clear = soft_reset_pix;

    // SPI reset: held while chip select is high, and after a chip reset until
    // chip select has been seen high, so that a transaction never starts
    // mid-byte. The chip-select synchronizer runs through the core reset, so
    // that spi_armed comes out of it set if chip select was high two clk edges
    // earlier. spi_armed rises on a sample two edges old, so for two edges
    // after it rises (or the core reset releases) a low chip select means that
    // the transaction may have begun before the release: spi_armed falls, the
    // SPI logic goes back into reset after at most two clk cycles, too short
    // for a command (8 spi_sclk edges), and the transaction is ignored whole.
    sync_cell u_spi_cs_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (spi_cs_n),
        .q     (spi_cs_n_sync)
    );

    always @(posedge clk) begin
        if (!core_rst_n)
            spi_armed <= spi_cs_n_sync;
        else if (~spi_arm_age[1] & ~spi_cs_n_sync)
            spi_armed <= 1'b0;
        else if (spi_cs_n_sync)
            spi_armed <= 1'b1;
    end

    // Edges since spi_armed last rose or the core reset released, to two
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            spi_arm_age <= 2'b00;
        else if (~spi_armed | (~spi_arm_age[1] & ~spi_cs_n_sync))
            spi_arm_age <= 2'b00;
        else
            spi_arm_age <= {spi_arm_age[0], 1'b1};
    end

    assign spi_rst_n = (~spi_cs_n & spi_armed & core_rst_n) | test_mode;

    // Result clock: clk / 2 on the rising edge, forwarded to the pad
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            res_clk_div <= 1'b0;
        else
            res_clk_div <= ~res_clk_div;
    end

    assign res_clk_out = res_clk_div;

    // Result phase clock: the divider sampled on the falling edge, so that it
    // always rises a quarter period after res_clk whatever the reset timing
    always @(negedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            res_phase_q <= 1'b0;
        else
            res_phase_q <= res_clk_div;
    end

    clock_mux u_res_phase_mux (
        .clk_func (res_phase_q),
        .clk_test (clk),
        .select   (test_mode),
        .clk_out  (res_phase_clk)
    );

    sync_cell u_res_rst_sync (
        .clk   (res_phase_clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (res_rst_sync_n)
    );

    assign res_rst_n = res_rst_sync_n | test_mode;

    // Monitor clock: clk / 8, taken through the test mux as the gate after the divider
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            mon_div <= 3'd0;
        else
            mon_div <= mon_div + 3'd1;
    end

    clock_mux u_mon_clk_mux (
        .clk_func (mon_div[2]),
        .clk_test (clk),
        .select   (test_mode),
        .clk_out  (mon_clk)
    );

    sync_cell u_mon_rst_sync (
        .clk   (mon_clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (mon_rst_sync_n)
    );

    assign mon_rst_n = mon_rst_sync_n | test_mode;

endmodule
