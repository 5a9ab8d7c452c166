// Landmark queue. Band records from the corner detector are kept in 16 slots
// indexed by the low tile bits and leave for the warp in tile order through an
// output register. Once the detector closes the frame, tiles that were never
// reported follow as short records, and the unit tracks the frame's results
// until the 32nd has been sent.
module landmark_queue (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       clear,
    input  wire       scan_en,
    input  wire       frame_start,
    input  wire       frame_map,
    input  wire       frame_end,
    input  wire       corner_valid,
    input  wire [4:0] corner_tile,
    input  wire       corner_found,
    input  wire [8:0] corner_row,
    input  wire [8:0] corner_col,
    input  wire       frame_closed,
    output reg        lm_valid,
    input  wire       lm_ready,
    output reg  [4:0] lm_tile,
    output reg        lm_found,
    output reg  [8:0] lm_row,
    output reg  [8:0] lm_col,
    output reg        lm_short,
    output wire [7:0] lm_frame,
    input  wire       result_sent,
    input  wire       tx_empty,
    output wire       matcher_idle,
    output reg        frame_open,
    output wire       busy,
    output reg  [4:0] results_sent,
    output reg        frame_done,
    output reg  [7:0] frame_count
);

    reg        results_due;
    reg        closed;
    reg  [5:0] received;
    reg  [5:0] dispatch;
    wire [15:0] slot_found;
    wire [8:0]  slot_row [0:15];
    wire [8:0]  slot_col [0:15];
    wire [15:0] slot_clk;

    wire camera_start = frame_start & ~frame_map;
    wire record_write = corner_valid & results_due;

    // Frame and result tracking
    assign matcher_idle = ~frame_open & ~results_due & tx_empty;
    assign busy = ~matcher_idle;
    assign lm_frame = frame_count;

    wire last_result = result_sent & results_due & (results_sent == 5'd31);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            results_due <= 1'b0;
            results_sent <= 5'd0;
            frame_done <= 1'b0;
        end else if (clear) begin
            frame_open <= 1'b0;
            results_due <= 1'b0;
            results_sent <= 5'd0;
            frame_done <= 1'b0;
        end else begin
            if (frame_start)
                frame_open <= 1'b1;
            else if (frame_end)
                frame_open <= 1'b0;

            if (camera_start)
                results_due <= 1'b1;
            else if (last_result)
                results_due <= 1'b0;

            if (camera_start)
                results_sent <= 5'd0;
            else if (result_sent & results_due)
                results_sent <= results_sent + 5'd1;

            frame_done <= last_result;

        end
    end

    // Frame count survives the matcher soft reset, as the registers do
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_count <= 8'd0;
        else if (camera_start & ~clear)
            frame_count <= frame_count + 8'd1;
    end

    // Record slots, one clock gate each
    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            reg       record_found;
            reg [8:0] record_row;
            reg [8:0] record_col;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (record_write & (corner_tile[3:0] == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk[slot])
            );

            always @(posedge slot_clk[slot] or negedge rst_n) begin
                if (!rst_n) begin
                    record_found <= 1'b0;
                    record_row <= 9'd0;
                    record_col <= 9'd0;
                end else begin
                    record_found <= corner_found;
                    record_row <= corner_row;
                    record_col <= corner_col;
                end
            end

            assign slot_found[slot] = record_found;
            assign slot_row[slot] = record_row;
            assign slot_col[slot] = record_col;
        end
    endgenerate

    // Dispatch in tile order
    wire reported = dispatch < received;
    wire available = ~dispatch[5] & (reported | closed);
    wire load = available & (~lm_valid | lm_ready);
    wire found = reported & slot_found[dispatch[3:0]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            received <= 6'd0;
            closed <= 1'b0;
            dispatch <= 6'd0;
            lm_valid <= 1'b0;
        end else if (clear | camera_start) begin
            received <= 6'd0;
            closed <= 1'b0;
            dispatch <= 6'd0;
            lm_valid <= 1'b0;
        end else begin
            if (record_write)
                received <= {1'b0, corner_tile} + 6'd1;

            if (frame_closed & results_due)
                closed <= 1'b1;

            if (load)
                dispatch <= dispatch + 6'd1;

            if (load)
                lm_valid <= 1'b1;
            else if (lm_ready)
                lm_valid <= 1'b0;
        end
    end

    // Landmark fields, zero position without a corner
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lm_tile <= 5'd0;
            lm_found <= 1'b0;
            lm_row <= 9'd0;
            lm_col <= 9'd0;
            lm_short <= 1'b0;
        end else if (load) begin
            lm_tile <= dispatch[4:0];
            lm_found <= found;
            lm_row <= found ? slot_row[dispatch[3:0]] : 9'd0;
            lm_col <= found ? slot_col[dispatch[3:0]] : 9'd0;
            lm_short <= ~reported;
        end
    end

endmodule
