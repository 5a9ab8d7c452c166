// Harris corner detector for camera frames. Each column of rows R-6 to R from
// the line buffer enters a three-column pixel window, and six cycles later the
// response at the centre (R-3, c-3) may replace the best corner of its tile in
// the band being streamed. Once the line of the band's last row has ended and
// its captures have drained, the eight band records leave in tile order and
// the trackers are emptied.
module harris (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        scan_en,
    input  wire        frame_start,
    input  wire        frame_map,
    input  wire        line_end,
    input  wire [8:0]  line_row,
    input  wire        frame_end,
    input  wire [31:0] harris_threshold,
    input  wire        column_valid,
    input  wire [8:0]  column_row,
    input  wire [8:0]  column_col,
    input  wire [55:0] column_rows,
    output wire [7:0]  tile_best_valid,
    output wire [55:0] tile_best_row,
    output wire [47:0] tile_best_col,
    output reg         corner_valid,
    output reg  [4:0]  corner_tile,
    output reg         corner_found,
    output reg  [8:0]  corner_row,
    output reg  [8:0]  corner_col,
    output reg         frame_closed
);

    genvar k;

    // Centre position and legality
    wire [6:0] centre_row = column_row[6:0] - 7'd3;
    wire [8:0] centre_col = column_col - 9'd3;
    wire       row_legal  = (centre_row >= 7'd7) & (centre_row <= 7'd119);
    wire       col_legal  = (centre_col[5:0] >= 6'd7) & (centre_col[5:0] <= 6'd55);

    // Pipeline control
    reg        valid_0;
    reg        valid_1;
    reg        legal_0;
    reg        legal_1;
    reg  [3:0] candidate;
    wire       pipe_busy;
    wire       window_clk;
    wire       pipe_clk;
    wire       history_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_0   <= 1'b0;
            valid_1   <= 1'b0;
            legal_0   <= 1'b0;
            legal_1   <= 1'b0;
            candidate <= 4'd0;
        end else if (clear) begin
            valid_0   <= 1'b0;
            valid_1   <= 1'b0;
            legal_0   <= 1'b0;
            legal_1   <= 1'b0;
            candidate <= 4'd0;
        end else begin
            valid_0   <= column_valid;
            valid_1   <= valid_0;
            legal_0   <= column_valid & row_legal & col_legal;
            legal_1   <= legal_0;
            candidate <= {candidate[2:0], legal_1};
        end
    end

    assign pipe_busy = valid_0 | valid_1 | (|candidate[2:0]);

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (column_valid),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_busy),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (valid_1),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    // Pixel window, columns c, c-1 and c-2
    reg [55:0] window_0;
    reg [55:0] window_1;
    reg [55:0] window_2;
    reg [15:0] position_0;
    reg [79:0] position_1_5;

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_0 <= 56'd0;
            window_1 <= 56'd0;
            window_2 <= 56'd0;
        end else begin
            window_0 <= column_rows;
            window_1 <= window_0;
            window_2 <= window_1;
        end
    end

    // Centre row mod 128 and column, one 16-bit slot per stage
    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n)
            position_0 <= 16'd0;
        else
            position_0 <= {centre_row, centre_col};
    end

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n)
            position_1_5 <= 80'd0;
        else
            position_1_5 <= {position_1_5[63:0], position_0};
    end

    wire [6:0] response_row = position_1_5[79:73];
    wire [8:0] response_col = position_1_5[72:64];

    // Sobel: horizontal smoothing of each window row for Iy
    wire [69:0] row_smooth;

    generate
        for (k = 0; k < 7; k = k + 1) begin : gen_row_smooth
            assign row_smooth[10*k+9:10*k] = {2'b00, window_2[8*k+7:8*k]} + {1'b0, window_1[8*k+7:8*k], 1'b0} + {2'b00, window_0[8*k+7:8*k]};
        end
    endgenerate

    // Sobel: gradients of rows R-5 to R-1 at column c-1
    wire [39:0] sobel_x;
    wire [39:0] sobel_y;
    reg  [39:0] gradient_x;
    reg  [39:0] gradient_y;

    generate
        for (k = 0; k < 5; k = k + 1) begin : gen_sobel
            wire [9:0]  right_sum = {2'b00, window_0[8*k+7:8*k]} + {1'b0, window_0[8*k+15:8*k+8], 1'b0} + {2'b00, window_0[8*k+23:8*k+16]};
            wire [9:0]  left_sum  = {2'b00, window_2[8*k+7:8*k]} + {1'b0, window_2[8*k+15:8*k+8], 1'b0} + {2'b00, window_2[8*k+23:8*k+16]};
            wire [10:0] x_full    = {1'b0, right_sum} - {1'b0, left_sum};
            wire [10:0] y_full    = {1'b0, row_smooth[10*k+29:10*k+20]} - {1'b0, row_smooth[10*k+9:10*k]};
            assign sobel_x[8*k+7:8*k] = x_full[10:3];
            assign sobel_y[8*k+7:8*k] = y_full[10:3];
        end
    endgenerate

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            gradient_x <= 40'd0;
            gradient_y <= 40'd0;
        end else begin
            gradient_x <= sobel_x;
            gradient_y <= sobel_y;
        end
    end

    // Gradient products of the five rows
    wire [74:0] square_x;
    wire [74:0] square_y;
    wire [79:0] cross_xy;

    generate
        for (k = 0; k < 5; k = k + 1) begin : gen_product
            wire signed [7:0]  gx    = gradient_x[8*k+7:8*k];
            wire signed [7:0]  gy    = gradient_y[8*k+7:8*k];
            wire signed [15:0] gx_gx = gx * gx;
            wire signed [15:0] gy_gy = gy * gy;
            wire signed [15:0] gx_gy = gx * gy;
            assign square_x[15*k+14:15*k] = gx_gx[14:0];
            assign square_y[15*k+14:15*k] = gy_gy[14:0];
            assign cross_xy[16*k+15:16*k] = gx_gy;
        end
    endgenerate

    // Column sums, kept for the last five columns
    wire [16:0] column_xx = {2'b00, square_x[14:0]} + {2'b00, square_x[29:15]} + {2'b00, square_x[44:30]} + {2'b00, square_x[59:45]} + {2'b00, square_x[74:60]};
    wire [16:0] column_yy = {2'b00, square_y[14:0]} + {2'b00, square_y[29:15]} + {2'b00, square_y[44:30]} + {2'b00, square_y[59:45]} + {2'b00, square_y[74:60]};
    wire [17:0] column_xy = {{2{cross_xy[15]}}, cross_xy[15:0]} + {{2{cross_xy[31]}}, cross_xy[31:16]} + {{2{cross_xy[47]}}, cross_xy[47:32]} + {{2{cross_xy[63]}}, cross_xy[63:48]} + {{2{cross_xy[79]}}, cross_xy[79:64]};
    reg  [84:0] history_xx;
    reg  [84:0] history_yy;
    reg  [89:0] history_xy;

    always @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            history_xx <= 85'd0;
            history_yy <= 85'd0;
            history_xy <= 90'd0;
        end else begin
            history_xx <= {history_xx[67:0], column_xx};
            history_yy <= {history_yy[67:0], column_yy};
            history_xy <= {history_xy[71:0], column_xy};
        end
    end

    // Window sums over columns c-5 to c-1, scaled by 1/16
    wire [18:0] sum_xx = {2'b00, history_xx[16:0]} + {2'b00, history_xx[33:17]} + {2'b00, history_xx[50:34]} + {2'b00, history_xx[67:51]} + {2'b00, history_xx[84:68]};
    wire [18:0] sum_yy = {2'b00, history_yy[16:0]} + {2'b00, history_yy[33:17]} + {2'b00, history_yy[50:34]} + {2'b00, history_yy[67:51]} + {2'b00, history_yy[84:68]};
    wire [19:0] sum_xy = {{2{history_xy[17]}}, history_xy[17:0]} + {{2{history_xy[35]}}, history_xy[35:18]} + {{2{history_xy[53]}}, history_xy[53:36]} + {{2{history_xy[71]}}, history_xy[71:54]} + {{2{history_xy[89]}}, history_xy[89:72]};
    reg  [14:0] term_a;
    reg  [14:0] term_b;
    reg  [15:0] term_c;
    reg  [15:0] trace;

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            term_a <= 15'd0;
            term_b <= 15'd0;
            term_c <= 16'd0;
            trace  <= 16'd0;
        end else begin
            term_a <= sum_xx[18:4];
            term_b <= sum_yy[18:4];
            term_c <= sum_xy[19:4];
            trace  <= {1'b0, sum_xx[18:4]} + {1'b0, sum_yy[18:4]};
        end
    end

    // Response products: A*B, C*C and the trace squared
    wire signed [15:0] signed_c      = term_c;
    wire signed [31:0] c_squared     = signed_c * signed_c;
    wire        [31:0] trace_squared = trace * trace;
    reg         [29:0] product_ab;
    reg         [29:0] product_cc;
    reg         [27:0] trace_term;

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ab <= 30'd0;
            product_cc <= 30'd0;
            trace_term <= 28'd0;
        end else begin
            product_ab <= term_a * term_b;
            product_cc <= c_squared[29:0];
            trace_term <= trace_squared[31:4];
        end
    end

    // Response. It lies within +-2^30 for any image, so 31 bits hold it
    // exactly and the threshold compare sign-extends it.
    reg [30:0] response;

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n)
            response <= 31'd0;
        else
            response <= {1'b0, product_ab} - {1'b0, product_cc} - {3'b000, trace_term};
    end

    // Tile trackers
    wire [2:0]  update_tile = response_col[8:6];
    wire [247:0] best_response;
    wire [30:0] tile_response = best_response[31*update_tile +: 31];
    wire        above_threshold = $signed({response[30], response}) > $signed(harris_threshold);
    wire        above_best = $signed(response) > $signed(tile_response);
    wire        better = candidate[3] & above_threshold & (above_best | ~tile_best_valid[update_tile]);
    wire [7:0]  update_mask = better ? (8'd1 << update_tile) : 8'd0;
    wire        sending;
    wire        tracker_reset;
    reg  [7:0]  best_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            best_valid <= 8'd0;
        else if (clear | frame_start | tracker_reset)
            best_valid <= 8'd0;
        else
            best_valid <= best_valid | update_mask;
    end

    generate
        for (k = 0; k < 8; k = k + 1) begin : gen_tile
            wire       tile_clk;
            reg [30:0] tile_best;
            reg [6:0]  tile_row;
            reg [5:0]  tile_col;

            clock_gate u_tile_gate (
                .clk         (clk),
                .enable      (update_mask[k]),
                .test_enable (scan_en),
                .gated_clk   (tile_clk)
            );

            always @(posedge tile_clk or negedge rst_n) begin
                if (!rst_n) begin
                    tile_best <= 31'd0;
                    tile_row  <= 7'd0;
                    tile_col  <= 6'd0;
                end else begin
                    tile_best <= response;
                    tile_row  <= response_row;
                    tile_col  <= response_col[5:0];
                end
            end

            assign best_response[31*k+30:31*k] = tile_best;
            assign tile_best_row[7*k+6:7*k]    = tile_row;
            assign tile_best_col[6*k+5:6*k]    = tile_col;
        end
    endgenerate

    assign tile_best_valid = best_valid;

    // Band records
    wire       band_done = line_end & ~frame_map & (line_row[6:0] == 7'd127);
    reg        band_pending;
    reg  [3:0] drain_count;
    reg  [1:0] send_band;
    reg  [2:0] send_tile;
    reg        close_pending;

    assign sending       = band_pending & (drain_count == 4'd0);
    assign tracker_reset = sending & (send_tile == 3'd7);

    // A pixel reaches its tracker nine cycles after it arrives, so the records
    // start nine cycles after the line end, by when its capture is written too.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_pending <= 1'b0;
            drain_count  <= 4'd0;
            send_band    <= 2'd0;
            send_tile    <= 3'd0;
        end else if (clear) begin
            band_pending <= 1'b0;
            drain_count  <= 4'd0;
            send_band    <= 2'd0;
            send_tile    <= 3'd0;
        end else if (band_done) begin
            band_pending <= 1'b1;
            drain_count  <= 4'd8;
            send_band    <= line_row[8:7];
            send_tile    <= 3'd0;
        end else if (sending) begin
            band_pending <= ~tracker_reset;
            send_tile    <= send_tile + 3'd1;
        end else if (band_pending) begin
            drain_count  <= drain_count - 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            corner_valid <= 1'b0;
        else if (clear)
            corner_valid <= 1'b0;
        else
            corner_valid <= sending;
    end

    wire       send_found = best_valid[send_tile];
    wire [6:0] send_row   = tile_best_row[7*send_tile +: 7];
    wire [5:0] send_col   = tile_best_col[6*send_tile +: 6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corner_tile  <= 5'd0;
            corner_found <= 1'b0;
            corner_row   <= 9'd0;
            corner_col   <= 9'd0;
        end else if (sending) begin
            corner_tile  <= {send_band, send_tile};
            corner_found <= send_found;
            corner_row   <= send_found ? {send_band, send_row} : 9'd0;
            corner_col   <= send_found ? {send_tile, send_col} : 9'd0;
        end
    end

    // Frame close, after any band record still to go. Map frames never close
    // here, because the queue answers frame_closed with short-frame records.
    wire frame_closed_next = close_pending & ~band_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_pending <= 1'b0;
            frame_closed  <= 1'b0;
        end else if (clear) begin
            close_pending <= 1'b0;
            frame_closed  <= 1'b0;
        end else begin
            close_pending <= (close_pending | (frame_end & ~frame_map)) & ~frame_closed_next;
            frame_closed  <= frame_closed_next;
        end
    end

endmodule
