// Pixel receiver. The pix_clk side samples the port on the falling edge and
// writes one 14-bit word per cycle that carries a pixel or a frame or line
// marker into a 16-word flop FIFO with Gray pointers. The clk side reads a
// word a cycle, accepts a start of frame only while the matcher is idle, and
// counts rows and columns of the accepted frame to give pixels and markers.
module pixel_rx (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       clear,
    input  wire       scan_en,
    input  wire       pix_clk,
    input  wire       pix_rst_n,
    input  wire       pix_soft_clear,
    input  wire [7:0] pix_data,
    input  wire       pix_fv,
    input  wire       pix_lv,
    input  wire       map_sel,
    input  wire       matcher_idle,
    output reg        frame_start,
    output reg        frame_map,
    output reg        pixel_valid,
    output reg  [7:0] pixel_data,
    output wire [8:0] pixel_row,
    output reg  [8:0] pixel_col,
    output reg        line_end,
    output reg  [8:0] line_row,
    output reg        frame_end,
    output reg        frame_abort,
    output reg        frame_discarded,
    output reg        pixel_dropped
);

    reg  [7:0]  capture_data;
    reg         capture_fv;
    reg         capture_lv;
    reg         capture_map_sel;
    reg  [7:0]  sampled_data;
    reg         sampled_fv;
    reg         sampled_lv;
    reg         sampled_map_sel;
    reg         fv_last;
    reg         lv_last;
    reg         frame_open;
    reg  [4:0]  write_pointer_gray;
    wire [13:0] entry_word [0:15];
    wire [4:0]  read_pointer_sync;
    wire [15:0] entry_clk;

    reg  [4:0]  read_pointer_gray;
    wire [4:0]  write_pointer_sync;
    reg         word_valid;
    reg         word_sof;
    reg         word_map;
    reg         word_eol;
    reg         word_eof;
    reg         word_abort;
    reg         word_pixel;
    reg  [7:0]  word_data;
    reg         frame_active;
    reg  [9:0]  row_count;
    reg  [9:0]  col_count;
    reg         end_pending;
    reg         abort_pending;

    // Port capture on the falling edge
    always @(negedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            capture_data <= 8'd0;
            capture_lv <= 1'b0;
            capture_map_sel <= 1'b0;
        end else begin
            capture_data <= pix_data;
            capture_lv <= pix_lv;
            capture_map_sel <= map_sel;
        end
    end

    // pix_fv is sampled through the reset too, so that the level before a
    // rise is known when the receiver leaves reset. fv_last comes out of
    // reset high: a rise is a sample at 1 after one at 0, the first of them
    // taken on the last falling edge before the receiver leaves reset. A
    // frame already under way then is ignored until pix_fv falls and rises.
    always @(negedge pix_clk)
        capture_fv <= pix_fv;

    always @(posedge pix_clk)
        sampled_fv <= capture_fv;

    // Second sample on the rising edge, so that the half-cycle path from the
    // capture flops carries no logic
    always @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            sampled_data <= 8'd0;
            sampled_lv <= 1'b0;
            sampled_map_sel <= 1'b0;
            fv_last <= 1'b1;
            lv_last <= 1'b0;
        end else begin
            sampled_data <= capture_data;
            sampled_lv <= capture_lv;
            sampled_map_sel <= capture_map_sel;
            fv_last <= sampled_fv;
            lv_last <= sampled_lv;
        end
    end

    // Frame and line markers
    wire frame_rise = sampled_fv & ~fv_last;
    wire frame_fall = ~sampled_fv & fv_last;
    wire line_fall = ~sampled_lv & lv_last;
    wire marker_sof = frame_rise & ~pix_soft_clear;
    wire in_frame = frame_open | marker_sof;
    wire marker_pixel = in_frame & sampled_fv & sampled_lv & ~pix_soft_clear;
    wire marker_eol = frame_open & line_fall & ~pix_soft_clear;
    wire marker_eof = frame_open & frame_fall & ~pix_soft_clear;
    wire marker_abort = frame_open & pix_soft_clear;

    wire write_request = marker_sof | marker_pixel | marker_eol | marker_eof | marker_abort;
    wire [13:0] write_word = {marker_sof, sampled_map_sel, marker_eol, marker_eof, marker_abort, marker_pixel, sampled_data};

    always @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n)
            frame_open <= 1'b0;
        else if (pix_soft_clear | marker_eof)
            frame_open <= 1'b0;
        else if (marker_sof)
            frame_open <= 1'b1;
    end

    // FIFO write side
    wire [4:0] write_pointer_binary = write_pointer_gray ^ (write_pointer_gray >> 1) ^ (write_pointer_gray >> 2) ^ (write_pointer_gray >> 3) ^ (write_pointer_gray >> 4);
    wire [4:0] write_pointer_next = write_pointer_binary + 5'd1;
    wire fifo_full = write_pointer_gray == {~read_pointer_sync[4:3], read_pointer_sync[2:0]};
    wire fifo_write = write_request & ~fifo_full;

    always @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n)
            write_pointer_gray <= 5'd0;
        else if (fifo_write)
            write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end

    // FIFO storage, one clock gate per word
    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            reg [13:0] fifo_word;

            clock_gate u_entry_gate (
                .clk         (pix_clk),
                .enable      (fifo_write & (write_pointer_binary[3:0] == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[entry])
            );

            always @(posedge entry_clk[entry] or negedge pix_rst_n) begin
                if (!pix_rst_n)
                    fifo_word <= 14'd0;
                else
                    fifo_word <= write_word;
            end

            assign entry_word[entry] = fifo_word;
        end
    endgenerate

    // Pointer synchronizers, one per Gray bit
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_pointer_sync
            sync_cell u_write_pointer_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (write_pointer_gray[bit_index]),
                .q     (write_pointer_sync[bit_index])
            );

            sync_cell u_read_pointer_sync (
                .clk   (pix_clk),
                .rst_n (pix_rst_n),
                .d     (read_pointer_gray[bit_index]),
                .q     (read_pointer_sync[bit_index])
            );
        end
    endgenerate

    // FIFO read side
    // A start of frame is held back while the last frame_end is on its way,
    // so that matcher_idle already reflects the closed frame when it is judged.
    wire hold = word_valid & word_sof & (end_pending | frame_end);
    wire fifo_has_word = read_pointer_gray != write_pointer_sync;
    wire fifo_read = fifo_has_word & ~hold;
    wire [4:0] read_pointer_binary = read_pointer_gray ^ (read_pointer_gray >> 1) ^ (read_pointer_gray >> 2) ^ (read_pointer_gray >> 3) ^ (read_pointer_gray >> 4);
    wire [4:0] read_pointer_next = read_pointer_binary + 5'd1;
    wire [13:0] read_word = entry_word[read_pointer_binary[3:0]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pointer_gray <= 5'd0;
        else if (fifo_read)
            read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_sof <= 1'b0;
            word_map <= 1'b0;
            word_eol <= 1'b0;
            word_eof <= 1'b0;
            word_abort <= 1'b0;
            word_pixel <= 1'b0;
            word_data <= 8'd0;
        end else if (!hold) begin
            word_valid <= fifo_has_word;
            if (fifo_has_word) begin
                word_sof <= read_word[13];
                word_map <= read_word[12];
                word_eol <= read_word[11];
                word_eof <= read_word[10];
                word_abort <= read_word[9];
                word_pixel <= read_word[8];
                word_data <= read_word[7:0];
            end
        end
    end

    // Frame acceptance
    wire live = word_valid & ~hold & ~clear;
    wire accept = live & word_sof & matcher_idle;
    wire discard = live & word_sof & ~matcher_idle;
    wire word_in_frame = word_sof ? matcher_idle : frame_active;
    wire take_pixel = live & word_in_frame & word_pixel;
    wire take_eol = live & word_in_frame & word_eol;
    wire take_close = live & word_in_frame & (word_eof | word_abort);

    // Position and size check
    wire [2:0] row_high = word_sof ? 3'd0 : row_count[9:7];
    wire [9:0] col = word_sof ? 10'd0 : col_count;
    wire map_now = word_sof ? word_map : frame_map;
    wire fits_camera = ~row_high[2] & ~col[9];
    wire fits_map = (row_high == 3'd0) & (col[9:7] == 3'd0);
    wire fits = map_now ? fits_map : fits_camera;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            frame_map <= 1'b0;
        end else if (clear) begin
            frame_active <= 1'b0;
        end else begin
            if (live)
                frame_active <= word_in_frame & ~word_eof & ~word_abort;
            if (accept)
                frame_map <= word_map;
        end
    end

    // Row and column counters, saturating at 512
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_count <= 10'd0;
            col_count <= 10'd0;
        end else begin
            if (accept)
                row_count <= 10'd0;
            else if (take_eol & ~row_count[9])
                row_count <= row_count + 10'd1;

            if (take_eol)
                col_count <= 10'd0;
            else if (take_pixel)
                col_count <= col[9] ? col : col + 10'd1;
            else if (accept)
                col_count <= 10'd0;
        end
    end

    // Outputs
    assign pixel_row = row_count[8:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            frame_discarded <= 1'b0;
            pixel_valid <= 1'b0;
            pixel_dropped <= 1'b0;
            pixel_data <= 8'd0;
            pixel_col <= 9'd0;
            line_end <= 1'b0;
            line_row <= 9'd0;
            end_pending <= 1'b0;
            abort_pending <= 1'b0;
            frame_end <= 1'b0;
            frame_abort <= 1'b0;
        end else begin
            frame_start <= accept;
            frame_discarded <= discard;
            pixel_valid <= take_pixel & fits;
            pixel_dropped <= take_pixel & ~fits;
            line_end <= take_eol & ~row_count[9];

            // frame_end trails its word by a cycle, so that it always follows
            // a line_end carried by the same word
            end_pending <= take_close;
            frame_end <= end_pending & ~clear;
            frame_abort <= end_pending & abort_pending & ~clear;

            if (take_pixel) begin
                pixel_data <= word_data;
                pixel_col <= col[8:0];
            end

            if (take_eol)
                line_row <= row_count[8:0];

            if (take_close)
                abort_pending <= word_abort;
        end
    end

endmodule
