// Kauri-TRN core: the matcher from the pixel port to the result port, with the
// register file, SPI slave, monitor controller and the clock and reset unit
module kauri_core #(
    parameter LANES = 12
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pix_clk,
    input  wire [7:0]  pix_data,
    input  wire        pix_fv,
    input  wire        pix_lv,
    input  wire        map_sel,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    input  wire        test_mode,
    input  wire        scan_en,
    output wire [7:0]  res_data,
    output wire        res_valid,
    output wire        res_last,
    output wire        res_clk,
    output wire        mon_clk,
    output wire        mon_start,
    output wire        mon_select,
    input  wire [11:0] mon_code,
    input  wire        mon_done
);

    // Clocks and resets
    wire core_rst_n;
    wire pix_clk_int;
    wire pix_rst_n;
    wire pix_soft_clear;
    wire spi_clk_int;
    wire spi_rst_n;
    wire res_clk_div;
    wire res_phase_clk;
    wire res_rst_n;
    wire mon_rst_n;
    wire matcher_soft_reset;
    wire pixel_soft_reset;

    // Pixel stream
    wire       frame_start;
    wire       frame_map;
    wire       pixel_valid;
    wire [7:0] pixel_data;
    wire [8:0] pixel_row;
    wire [8:0] pixel_col;
    wire       line_end;
    wire [8:0] line_row;
    wire       frame_end;
    wire       frame_abort;
    wire       frame_discarded;
    wire       pixel_dropped;
    wire       matcher_idle;

    // Detection
    wire         column_valid;
    wire [8:0]   column_row;
    wire [8:0]   column_col;
    wire [127:0] column_data;
    wire [7:0]   tile_best_valid;
    wire [55:0]  tile_best_row;
    wire [47:0]  tile_best_col;
    wire         corner_valid;
    wire [4:0]   corner_tile;
    wire         corner_found;
    wire [8:0]   corner_row;
    wire [8:0]   corner_col;
    wire         frame_closed;
    wire         capture_valid;
    wire [8:0]   capture_addr;
    wire [127:0] capture_data;

    // Landmarks and frame state
    wire       lm_valid;
    wire       lm_ready;
    wire [4:0] lm_tile;
    wire       lm_found;
    wire [8:0] lm_row;
    wire [8:0] lm_col;
    wire       lm_short;
    wire [7:0] lm_frame;
    wire       frame_open;
    wire       matcher_busy;
    wire [4:0] results_sent;
    wire       frame_done;
    wire [7:0] frame_count;

    // Warp and map reads
    wire       map_read_valid;
    wire [6:0] map_read_x;
    wire [6:0] map_read_y;
    wire       map_sample_valid;
    wire [7:0] map_p00;
    wire [7:0] map_p01;
    wire [7:0] map_p10;
    wire [7:0] map_p11;
    wire        fill_ready;
    wire        fill_write_valid;
    wire [7:0]  fill_write_addr;
    wire [31:0] fill_write_data;
    wire        fill_done;
    wire [4:0]  fill_tile;
    wire        fill_found;
    wire [8:0]  fill_row;
    wire [8:0]  fill_col;
    wire        fill_short;
    wire [7:0]  fill_frame;
    wire        fill_outside;

    // Correlation
    wire         window_ready;
    wire [4:0]   window_tile;
    wire         window_found;
    wire [8:0]   window_row;
    wire [8:0]   window_col;
    wire         window_short;
    wire [7:0]   window_frame;
    wire         window_outside;
    wire         window_read_valid;
    wire [7:0]   window_read_addr;
    wire [31:0]  window_read_data;
    wire         window_release;
    wire         template_read_valid;
    wire [8:0]   template_read_addr;
    wire         template_read_grant;
    wire [127:0] template_read_data;
    wire         stats_valid;
    wire         stats_ready;
    wire [4:0]   stats_tile;
    wire [8:0]   stats_row;
    wire [8:0]   stats_col;
    wire         stats_short;
    wire [7:0]   stats_frame;
    wire         stats_outside;
    wire         stats_skip;
    wire         stats_first;
    wire         stats_last;
    wire [15:0]  stats_tsum;
    wire [23:0]  stats_tsq;
    wire [3:0]   stats_dx;
    wire [3:0]   stats_dy;
    wire [23:0]  stats_cross;
    wire [15:0]  stats_wsum;
    wire [23:0]  stats_wsq;

    // Results
    wire        result_valid;
    wire        result_ready;
    wire [63:0] result_word;
    wire        result_sent;
    wire        tx_empty;

    // Registers and SPI
    wire        spi_request;
    wire        spi_request_write;
    wire [6:0]  spi_request_addr;
    wire [31:0] spi_request_data;
    wire [31:0] spi_read_data;
    wire [31:0] harris_threshold;
    wire [31:0] var_floor;
    wire [15:0] score_min;
    wire [31:0] pose_h0;
    wire [31:0] pose_h1;
    wire [31:0] pose_h2;
    wire [31:0] pose_h3;
    wire [31:0] pose_h4;
    wire [31:0] pose_h5;
    wire [31:0] pose_h6;
    wire [31:0] pose_h7;
    wire [31:0] pose_h8;
    wire        monitor_enable;
    wire        monitor_select;
    wire        monitor_done;
    wire [11:0] monitor_code;
    wire        monitor_code_select;
    wire [7:0]  monitor_count;

    clock_reset u_clock_reset (
        .clk                (clk),
        .pix_clk            (pix_clk),
        .spi_sclk           (spi_sclk),
        .spi_cs_n           (spi_cs_n),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .matcher_soft_reset (matcher_soft_reset),
        .pixel_soft_reset   (pixel_soft_reset),
        .core_rst_n         (core_rst_n),
        .pix_clk_int        (pix_clk_int),
        .pix_rst_n          (pix_rst_n),
        .pix_soft_clear     (pix_soft_clear),
        .spi_clk_int        (spi_clk_int),
        .spi_rst_n          (spi_rst_n),
        .res_clk_out        (res_clk_div),
        .res_phase_clk      (res_phase_clk),
        .res_rst_n          (res_rst_n),
        .mon_clk            (mon_clk),
        .mon_rst_n          (mon_rst_n)
    );

    assign res_clk = res_clk_div;

    pixel_rx u_pixel_rx (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .clear           (matcher_soft_reset),
        .scan_en         (scan_en),
        .pix_clk         (pix_clk_int),
        .pix_rst_n       (pix_rst_n),
        .pix_soft_clear  (pix_soft_clear),
        .pix_data        (pix_data),
        .pix_fv          (pix_fv),
        .pix_lv          (pix_lv),
        .map_sel         (map_sel),
        .matcher_idle    (matcher_idle),
        .frame_start     (frame_start),
        .frame_map       (frame_map),
        .pixel_valid     (pixel_valid),
        .pixel_data      (pixel_data),
        .pixel_row       (pixel_row),
        .pixel_col       (pixel_col),
        .line_end        (line_end),
        .line_row        (line_row),
        .frame_end       (frame_end),
        .frame_abort     (frame_abort),
        .frame_discarded (frame_discarded),
        .pixel_dropped   (pixel_dropped)
    );

    map_store u_map_store (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .clear        (matcher_soft_reset),
        .scan_en      (scan_en),
        .pixel_valid  (pixel_valid),
        .frame_map    (frame_map),
        .pixel_data   (pixel_data),
        .pixel_row    (pixel_row[6:0]),
        .pixel_col    (pixel_col[6:0]),
        .read_valid   (map_read_valid),
        .read_x       (map_read_x),
        .read_y       (map_read_y),
        .sample_valid (map_sample_valid),
        .p00          (map_p00),
        .p01          (map_p01),
        .p10          (map_p10),
        .p11          (map_p11)
    );

    line_buffer u_line_buffer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .clear        (matcher_soft_reset),
        .frame_map    (frame_map),
        .pixel_valid  (pixel_valid),
        .pixel_data   (pixel_data),
        .pixel_row    (pixel_row),
        .pixel_col    (pixel_col),
        .column_valid (column_valid),
        .column_row   (column_row),
        .column_col   (column_col),
        .column_data  (column_data)
    );

    harris u_harris (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .clear            (matcher_soft_reset),
        .scan_en          (scan_en),
        .frame_start      (frame_start),
        .frame_map        (frame_map),
        .line_end         (line_end),
        .line_row         (line_row),
        .frame_end        (frame_end),
        .harris_threshold (harris_threshold),
        .column_valid     (column_valid),
        .column_row       (column_row),
        .column_col       (column_col),
        .column_rows      (column_data[127:72]),
        .tile_best_valid  (tile_best_valid),
        .tile_best_row    (tile_best_row),
        .tile_best_col    (tile_best_col),
        .corner_valid     (corner_valid),
        .corner_tile      (corner_tile),
        .corner_found     (corner_found),
        .corner_row       (corner_row),
        .corner_col       (corner_col),
        .frame_closed     (frame_closed)
    );

    patch_capture u_patch_capture (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .clear           (matcher_soft_reset),
        .scan_en         (scan_en),
        .column_valid    (column_valid),
        .column_row      (column_row),
        .column_col      (column_col),
        .column_data     (column_data),
        .tile_best_valid (tile_best_valid),
        .tile_best_row   (tile_best_row),
        .tile_best_col   (tile_best_col),
        .write_valid     (capture_valid),
        .write_addr      (capture_addr),
        .write_data      (capture_data)
    );

    template_store u_template_store (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .write_valid (capture_valid),
        .write_addr  (capture_addr),
        .write_data  (capture_data),
        .read_valid  (template_read_valid),
        .read_addr   (template_read_addr),
        .read_grant  (template_read_grant),
        .read_data   (template_read_data)
    );

    landmark_queue u_landmark_queue (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .clear        (matcher_soft_reset),
        .scan_en      (scan_en),
        .frame_start  (frame_start),
        .frame_map    (frame_map),
        .frame_end    (frame_end),
        .corner_valid (corner_valid),
        .corner_tile  (corner_tile),
        .corner_found (corner_found),
        .corner_row   (corner_row),
        .corner_col   (corner_col),
        .frame_closed (frame_closed),
        .lm_valid     (lm_valid),
        .lm_ready     (lm_ready),
        .lm_tile      (lm_tile),
        .lm_found     (lm_found),
        .lm_row       (lm_row),
        .lm_col       (lm_col),
        .lm_short     (lm_short),
        .lm_frame     (lm_frame),
        .result_sent  (result_sent),
        .tx_empty     (tx_empty),
        .matcher_idle (matcher_idle),
        .frame_open   (frame_open),
        .busy         (matcher_busy),
        .results_sent (results_sent),
        .frame_done   (frame_done),
        .frame_count  (frame_count)
    );

    warp u_warp (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .clear        (matcher_soft_reset),
        .scan_en      (scan_en),
        .lm_valid     (lm_valid),
        .lm_ready     (lm_ready),
        .lm_tile      (lm_tile),
        .lm_found     (lm_found),
        .lm_row       (lm_row),
        .lm_col       (lm_col),
        .lm_short     (lm_short),
        .lm_frame     (lm_frame),
        .pose_h0      (pose_h0),
        .pose_h1      (pose_h1),
        .pose_h2      (pose_h2),
        .pose_h3      (pose_h3),
        .pose_h4      (pose_h4),
        .pose_h5      (pose_h5),
        .pose_h6      (pose_h6),
        .pose_h7      (pose_h7),
        .pose_h8      (pose_h8),
        .read_valid   (map_read_valid),
        .read_x       (map_read_x),
        .read_y       (map_read_y),
        .sample_valid (map_sample_valid),
        .p00          (map_p00),
        .p01          (map_p01),
        .p10          (map_p10),
        .p11          (map_p11),
        .fill_ready   (fill_ready),
        .write_valid  (fill_write_valid),
        .write_addr   (fill_write_addr),
        .write_data   (fill_write_data),
        .fill_done    (fill_done),
        .fill_tile    (fill_tile),
        .fill_found   (fill_found),
        .fill_row     (fill_row),
        .fill_col     (fill_col),
        .fill_short   (fill_short),
        .fill_frame   (fill_frame),
        .fill_outside (fill_outside)
    );

    window_store u_window_store (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .clear          (matcher_soft_reset),
        .fill_ready     (fill_ready),
        .write_valid    (fill_write_valid),
        .write_addr     (fill_write_addr),
        .write_data     (fill_write_data),
        .fill_done      (fill_done),
        .fill_tile      (fill_tile),
        .fill_found     (fill_found),
        .fill_row       (fill_row),
        .fill_col       (fill_col),
        .fill_short     (fill_short),
        .fill_frame     (fill_frame),
        .fill_outside   (fill_outside),
        .window_ready   (window_ready),
        .window_tile    (window_tile),
        .window_found   (window_found),
        .window_row     (window_row),
        .window_col     (window_col),
        .window_short   (window_short),
        .window_frame   (window_frame),
        .window_outside (window_outside),
        .read_valid     (window_read_valid),
        .read_addr      (window_read_addr),
        .read_data      (window_read_data),
        .window_release (window_release)
    );

    correlator #(
        .LANES (LANES)
    ) u_correlator (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .clear               (matcher_soft_reset),
        .scan_en             (scan_en),
        .window_ready        (window_ready),
        .window_tile         (window_tile),
        .window_found        (window_found),
        .window_row          (window_row),
        .window_col          (window_col),
        .window_short        (window_short),
        .window_frame        (window_frame),
        .window_outside      (window_outside),
        .window_read_valid   (window_read_valid),
        .window_read_addr    (window_read_addr),
        .window_read_data    (window_read_data),
        .window_release      (window_release),
        .template_read_valid (template_read_valid),
        .template_read_addr  (template_read_addr),
        .template_read_grant (template_read_grant),
        .template_read_data  (template_read_data),
        .stats_valid         (stats_valid),
        .stats_ready         (stats_ready),
        .stats_tile          (stats_tile),
        .stats_row           (stats_row),
        .stats_col           (stats_col),
        .stats_short         (stats_short),
        .stats_frame         (stats_frame),
        .stats_outside       (stats_outside),
        .stats_skip          (stats_skip),
        .stats_first         (stats_first),
        .stats_last          (stats_last),
        .stats_tsum          (stats_tsum),
        .stats_tsq           (stats_tsq),
        .stats_dx            (stats_dx),
        .stats_dy            (stats_dy),
        .stats_cross         (stats_cross),
        .stats_wsum          (stats_wsum),
        .stats_wsq           (stats_wsq)
    );

    normalizer u_normalizer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .clear         (matcher_soft_reset),
        .stats_valid   (stats_valid),
        .stats_ready   (stats_ready),
        .stats_tile    (stats_tile),
        .stats_row     (stats_row),
        .stats_col     (stats_col),
        .stats_short   (stats_short),
        .stats_frame   (stats_frame),
        .stats_outside (stats_outside),
        .stats_skip    (stats_skip),
        .stats_first   (stats_first),
        .stats_last    (stats_last),
        .stats_tsum    (stats_tsum),
        .stats_tsq     (stats_tsq),
        .stats_dx      (stats_dx),
        .stats_dy      (stats_dy),
        .stats_cross   (stats_cross),
        .stats_wsum    (stats_wsum),
        .stats_wsq     (stats_wsq),
        .var_floor     (var_floor),
        .score_min     (score_min),
        .result_valid  (result_valid),
        .result_ready  (result_ready),
        .result_word   (result_word)
    );

    result_tx u_result_tx (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .clear         (matcher_soft_reset),
        .scan_en       (scan_en),
        .result_valid  (result_valid),
        .result_ready  (result_ready),
        .result_word   (result_word),
        .res_clk_div   (res_clk_div),
        .result_sent   (result_sent),
        .tx_empty      (tx_empty),
        .res_phase_clk (res_phase_clk),
        .res_rst_n     (res_rst_n),
        .res_data      (res_data),
        .res_valid     (res_valid),
        .res_last      (res_last)
    );

    spi_slave u_spi_slave (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .spi_clk       (spi_clk_int),
        .spi_rst_n     (spi_rst_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .request       (spi_request),
        .request_write (spi_request_write),
        .request_addr  (spi_request_addr),
        .request_data  (spi_request_data),
        .read_data     (spi_read_data)
    );

    regfile #(
        .LANES (LANES)
    ) u_regfile (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .request             (spi_request),
        .request_write       (spi_request_write),
        .request_addr        (spi_request_addr),
        .request_data        (spi_request_data),
        .read_data           (spi_read_data),
        .frame_start         (frame_start),
        .frame_map           (frame_map),
        .frame_discarded     (frame_discarded),
        .pixel_dropped       (pixel_dropped),
        .result_sent         (result_sent),
        .frame_done          (frame_done),
        .matcher_idle        (matcher_idle),
        .frame_open          (frame_open),
        .frame_count         (frame_count),
        .monitor_done        (monitor_done),
        .monitor_code        (monitor_code),
        .monitor_code_select (monitor_code_select),
        .monitor_count       (monitor_count),
        .matcher_soft_reset  (matcher_soft_reset),
        .pixel_soft_reset    (pixel_soft_reset),
        .monitor_enable      (monitor_enable),
        .monitor_select      (monitor_select),
        .harris_threshold    (harris_threshold),
        .var_floor           (var_floor),
        .score_min           (score_min),
        .pose_h0             (pose_h0),
        .pose_h1             (pose_h1),
        .pose_h2             (pose_h2),
        .pose_h3             (pose_h3),
        .pose_h4             (pose_h4),
        .pose_h5             (pose_h5),
        .pose_h6             (pose_h6),
        .pose_h7             (pose_h7),
        .pose_h8             (pose_h8),
        .irq                 (irq)
    );

    monitor_ctl u_monitor_ctl (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .mon_clk             (mon_clk),
        .mon_rst_n           (mon_rst_n),
        .monitor_enable      (monitor_enable),
        .monitor_select      (monitor_select),
        .mon_start           (mon_start),
        .mon_select          (mon_select),
        .mon_code            (mon_code),
        .mon_done            (mon_done),
        .monitor_done        (monitor_done),
        .monitor_code        (monitor_code),
        .monitor_code_select (monitor_code_select),
        .monitor_count       (monitor_count)
    );

endmodule
