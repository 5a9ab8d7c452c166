// Warp engine. For each landmark it resamples the 24 x 24 map window through
// the active pose, one sample a cycle in column order, and writes four samples
// a word into the free window buffer. The start values of NX, NY and D are
// built by shift-and-add over the bits of the window origin, after which they
// step by the pose coefficients. D feeds a pipelined reciprocal, and NX and NY
// step in a second copy that trails D by the divider's depth.
module warp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        scan_en,

    input  wire        lm_valid,
    output wire        lm_ready,
    input  wire [4:0]  lm_tile,
    input  wire        lm_found,
    input  wire [8:0]  lm_row,
    input  wire [8:0]  lm_col,
    input  wire        lm_short,
    input  wire [7:0]  lm_frame,

    input  wire [31:0] pose_h0,
    input  wire [31:0] pose_h1,
    input  wire [31:0] pose_h2,
    input  wire [31:0] pose_h3,
    input  wire [31:0] pose_h4,
    input  wire [31:0] pose_h5,
    input  wire [31:0] pose_h6,
    input  wire [31:0] pose_h7,
    input  wire [31:0] pose_h8,

    output reg         read_valid,
    output reg  [6:0]  read_x,
    output reg  [6:0]  read_y,
    input  wire        sample_valid,
    input  wire [7:0]  p00,
    input  wire [7:0]  p01,
    input  wire [7:0]  p10,
    input  wire [7:0]  p11,

    input  wire        fill_ready,
    output reg         write_valid,
    output reg  [7:0]  write_addr,
    output reg  [31:0] write_data,
    output reg         fill_done,
    output reg  [4:0]  fill_tile,
    output reg         fill_found,
    output reg  [8:0]  fill_row,
    output reg  [8:0]  fill_col,
    output reg         fill_short,
    output reg  [7:0]  fill_frame,
    output reg         fill_outside
);

    wire        datapath_clk;
    wire        accept;
    wire        last_write;

    reg         busy;
    reg         setup_active;
    reg  [4:0]  setup_count;
    reg  [9:0]  origin_x;
    reg  [9:0]  origin_y;
    reg         step_active;
    reg  [4:0]  step_row;
    reg  [4:0]  step_column;
    reg  [6:0]  divider_active;
    reg  [5:0]  divider_wrap;
    reg         scale_active;
    reg         blend_active;
    reg  [9:0]  sample_count;

    reg  [47:0] nx_column;
    reg  [47:0] nx_current;
    reg  [47:0] ny_column;
    reg  [47:0] ny_current;
    reg  [47:0] d_column;
    reg  [47:0] d_current;
    reg  [23:0] nx_operand;
    reg  [23:0] ny_operand;
    reg         nx_low;
    reg         ny_low;
    reg         nx_high;
    reg         ny_high;
    reg  [13:0] x_scaled;
    reg  [13:0] y_scaled;
    reg         x_low;
    reg         y_low;
    reg         x_high;
    reg         y_high;
    reg         scale_in_range;
    reg  [15:0] fraction_x;
    reg  [19:0] fraction_y;
    reg  [4:0]  address_in_range;
    reg  [11:0] top;
    reg  [11:0] bottom;

    // Landmark handshake
    assign lm_ready = ~busy & fill_ready;
    assign accept = lm_valid & lm_ready;
    assign last_write = write_valid & (write_addr == 8'd143);

    // Busy stays up through the fill_done cycle, while fill_ready still shows the old buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 1'b0;
        else if (clear)
            busy <= 1'b0;
        else if (accept)
            busy <= 1'b1;
        else if (fill_done)
            busy <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fill_done <= 1'b0;
        else if (clear)
            fill_done <= 1'b0;
        else
            fill_done <= (accept & ~lm_found) | last_write;
    end

    // Descriptor
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_tile <= 5'd0;
            fill_found <= 1'b0;
            fill_row <= 9'd0;
            fill_col <= 9'd0;
            fill_short <= 1'b0;
            fill_frame <= 8'd0;
        end else if (accept) begin
            fill_tile <= lm_tile;
            fill_found <= lm_found;
            fill_row <= lm_row;
            fill_col <= lm_col;
            fill_short <= lm_short;
            fill_frame <= lm_frame;
        end
    end

    clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // Start value sequence
    wire       setup_last = setup_count == 5'd20;
    wire       setup_x_step = setup_active & ~setup_count[0] & ~setup_last;
    wire       setup_y_step = setup_active & setup_count[0];
    wire       setup_base_step = setup_active & setup_last;
    wire       setup_first = setup_active & (setup_count == 5'd0);
    wire       setup_negate = setup_active & (setup_count[4:1] == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_active <= 1'b0;
            setup_count <= 5'd0;
        end else if (clear) begin
            setup_active <= 1'b0;
            setup_count <= 5'd0;
        end else if (accept) begin
            setup_active <= lm_found;
            setup_count <= 5'd0;
        end else if (setup_active) begin
            setup_active <= ~setup_last;
            setup_count <= setup_count + 5'd1;
        end
    end

    // Window origin, most significant bit first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            origin_x <= 10'd0;
            origin_y <= 10'd0;
        end else if (accept) begin
            origin_x <= {1'b0, lm_col} - 10'd11;
            origin_y <= {1'b0, lm_row} - 10'd11;
        end else if (setup_y_step) begin
            origin_x <= {origin_x[8:0], 1'b0};
            origin_y <= {origin_y[8:0], 1'b0};
        end
    end

    // Window position of the leading copy
    wire step_wrap = step_row == 5'd23;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_active <= 1'b0;
            step_row <= 5'd0;
            step_column <= 5'd0;
        end else if (clear) begin
            step_active <= 1'b0;
            step_row <= 5'd0;
            step_column <= 5'd0;
        end else if (setup_base_step) begin
            step_active <= 1'b1;
            step_row <= 5'd0;
            step_column <= 5'd0;
        end else if (step_active) begin
            if (step_wrap) begin
                step_active <= step_column != 5'd23;
                step_row <= 5'd0;
                step_column <= step_column + 5'd1;
            end else begin
                step_row <= step_row + 5'd1;
            end
        end
    end

    // Pipeline flags
    wire trail_active = divider_active[5];
    wire trail_wrap = divider_wrap[5];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divider_active <= 7'd0;
            divider_wrap <= 6'd0;
            scale_active <= 1'b0;
            read_valid <= 1'b0;
            blend_active <= 1'b0;
        end else if (clear) begin
            divider_active <= 7'd0;
            divider_wrap <= 6'd0;
            scale_active <= 1'b0;
            read_valid <= 1'b0;
            blend_active <= 1'b0;
        end else begin
            divider_active <= {divider_active[5:0], step_active};
            divider_wrap <= {divider_wrap[4:0], step_wrap};
            scale_active <= divider_active[6];
            read_valid <= scale_active;
            blend_active <= sample_valid;
        end
    end

    // Pose coefficients
    wire [47:0] h0_wide = {{16{pose_h0[31]}}, pose_h0};
    wire [47:0] h1_wide = {{16{pose_h1[31]}}, pose_h1};
    wire [47:0] h2_wide = {{16{pose_h2[31]}}, pose_h2};
    wire [47:0] h3_wide = {{16{pose_h3[31]}}, pose_h3};
    wire [47:0] h4_wide = {{16{pose_h4[31]}}, pose_h4};
    wire [47:0] h5_wide = {{16{pose_h5[31]}}, pose_h5};
    wire [47:0] h6_wide = {{16{pose_h6[31]}}, pose_h6};
    wire [47:0] h7_wide = {{16{pose_h7[31]}}, pose_h7};
    wire [47:0] h8_wide = {{16{pose_h8[31]}}, pose_h8};
    wire [47:0] negate_mask = {48{setup_negate}};
    wire [47:0] negate_carry = {47'd0, setup_negate};

    // D stepping, leading copy
    wire        d_take_first = (setup_x_step & origin_x[9]) | (step_active & step_wrap);
    wire        d_take_second = (setup_y_step & origin_y[9]) | (step_active & ~step_wrap);
    wire        d_load_column = setup_active | (step_active & step_wrap);
    wire        d_load_current = setup_base_step | step_active;

    wire [47:0] d_base = setup_first ? 48'd0
                       : setup_x_step ? {d_column[46:0], 1'b0}
                       : (setup_active | step_wrap) ? d_column
                       : d_current;
    wire [47:0] d_term = ({48{d_take_first}} & h6_wide)
                       | ({48{d_take_second}} & h7_wide)
                       | ({48{setup_base_step}} & h8_wide);
    wire [47:0] d_sum = d_base + (d_term ^ negate_mask) + negate_carry;

    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n)
            d_column <= 48'd0;
        else if (d_load_column)
            d_column <= d_sum;
    end

    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n)
            d_current <= 48'd0;
        else if (d_load_current)
            d_current <= d_sum;
    end

    // NX and NY stepping, trailing copy
    wire        trail_take_first = (setup_x_step & origin_x[9]) | (trail_active & trail_wrap);
    wire        trail_take_second = (setup_y_step & origin_y[9]) | (trail_active & ~trail_wrap);
    wire        trail_load_column = setup_active | (trail_active & trail_wrap);
    wire        trail_load_current = setup_base_step | trail_active;
    wire        trail_from_column = setup_active | trail_wrap;

    wire [47:0] nx_base = setup_first ? 48'd0
                        : setup_x_step ? {nx_column[46:0], 1'b0}
                        : trail_from_column ? nx_column
                        : nx_current;
    wire [47:0] nx_term = ({48{trail_take_first}} & h0_wide)
                        | ({48{trail_take_second}} & h1_wide)
                        | ({48{setup_base_step}} & h2_wide);
    wire [47:0] nx_sum = nx_base + (nx_term ^ negate_mask) + negate_carry;

    wire [47:0] ny_base = setup_first ? 48'd0
                        : setup_x_step ? {ny_column[46:0], 1'b0}
                        : trail_from_column ? ny_column
                        : ny_current;
    wire [47:0] ny_term = ({48{trail_take_first}} & h3_wide)
                        | ({48{trail_take_second}} & h4_wide)
                        | ({48{setup_base_step}} & h5_wide);
    wire [47:0] ny_sum = ny_base + (ny_term ^ negate_mask) + negate_carry;

    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            nx_column <= 48'd0;
            ny_column <= 48'd0;
        end else if (trail_load_column) begin
            nx_column <= nx_sum;
            ny_column <= ny_sum;
        end
    end

    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            nx_current <= 48'd0;
            ny_current <= 48'd0;
        end else if (trail_load_current) begin
            nx_current <= nx_sum;
            ny_current <= ny_sum;
        end
    end

    // Reciprocal, two quotient bits a stage. Outside the valid range of D the
    // divisor is meaningless and the quotient is discarded with the sample.
    wire d_in_range = (d_current[47:31] == 17'd0) & (d_current[30:29] != 2'b00);

    genvar stage;
    generate
        for (stage = 0; stage < 7; stage = stage + 1) begin : divider
            wire [12:0]        remainder_in;
            wire [12:0]        divisor_in;
            wire               in_range_in;
            reg  [2*stage+1:0] quotient;
            reg                in_range;

            if (stage == 0) begin : head
                assign remainder_in = 13'd1024;
                assign divisor_in = d_current[30:18];
                assign in_range_in = d_in_range;
            end else begin : body
                assign remainder_in = divider[stage-1].carry.remainder;
                assign divisor_in = divider[stage-1].carry.divisor;
                assign in_range_in = divider[stage-1].in_range;
            end

            // Both outcomes of the first step are tried at once
            wire signed [16:0] quadrupled = {2'b00, remainder_in, 2'b00};
            wire signed [16:0] doubled = {3'b000, remainder_in, 1'b0};
            wire signed [16:0] divisor_wide = {4'b0000, divisor_in};
            wire signed [16:0] first_rest = doubled - divisor_wide;
            wire signed [16:0] kept_rest = quadrupled - divisor_wide;
            wire signed [16:0] taken_rest = quadrupled - divisor_wide - (divisor_wide <<< 1);
            wire               first_bit = ~first_rest[16];
            wire               second_bit = first_bit ? ~taken_rest[16] : ~kept_rest[16];

            if (stage == 0) begin : head_quotient
                always @(posedge datapath_clk or negedge rst_n) begin
                    if (!rst_n)
                        quotient <= 2'd0;
                    else
                        quotient <= {first_bit, second_bit};
                end
            end else begin : body_quotient
                always @(posedge datapath_clk or negedge rst_n) begin
                    if (!rst_n)
                        quotient <= {(2*stage+2){1'b0}};
                    else
                        quotient <= {divider[stage-1].quotient, first_bit, second_bit};
                end
            end

            always @(posedge datapath_clk or negedge rst_n) begin
                if (!rst_n)
                    in_range <= 1'b0;
                else
                    in_range <= in_range_in;
            end

            if (stage < 6) begin : carry
                wire [16:0] second_rest = first_bit ? (second_bit ? taken_rest : first_rest <<< 1)
                                                    : (second_bit ? kept_rest : quadrupled);
                reg  [12:0] remainder;
                reg  [12:0] divisor;

                always @(posedge datapath_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        remainder <= 13'd0;
                        divisor <= 13'd0;
                    end else begin
                        remainder <= second_rest[12:0];
                        divisor <= divisor_in;
                    end
                end
            end
        end
    endgenerate

    wire [13:0] reciprocal = divider[6].quotient;

    // Numerator range, in step with the last divider stage. For a valid D the
    // reciprocal is at least 2^11, so a numerator below 0 or at 2^24 and above
    // always lands outside the map. We multiply only the low 24 bits and keep
    // two flags, which gives the same XC and outside flag as the 28-bit clamp.
    wire nx_large = ~nx_current[47] & (nx_current[46:24] != 23'd0);
    wire ny_large = ~ny_current[47] & (ny_current[46:24] != 23'd0);

    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            nx_operand <= 24'd0;
            ny_operand <= 24'd0;
            nx_low <= 1'b0;
            ny_low <= 1'b0;
            nx_high <= 1'b0;
            ny_high <= 1'b0;
        end else begin
            nx_operand <= nx_current[23:0];
            ny_operand <= ny_current[23:0];
            nx_low <= nx_current[47];
            ny_low <= ny_current[47];
            nx_high <= nx_large;
            ny_high <= ny_large;
        end
    end

    // Scale by the reciprocal
    wire [37:0] x_product = nx_operand * reciprocal;
    wire [37:0] y_product = ny_operand * reciprocal;

    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_scaled <= 14'd0;
            y_scaled <= 14'd0;
            x_low <= 1'b0;
            y_low <= 1'b0;
            x_high <= 1'b0;
            y_high <= 1'b0;
            scale_in_range <= 1'b0;
        end else begin
            x_scaled <= x_product[37:24];
            y_scaled <= y_product[37:24];
            x_low <= nx_low;
            y_low <= ny_low;
            x_high <= nx_high;
            y_high <= ny_high;
            scale_in_range <= divider[6].in_range;
        end
    end

    // Map position clamp and read
    wire        x_above = x_high | (x_scaled > 14'd2031);
    wire        y_above = y_high | (y_scaled > 14'd2031);
    wire [10:0] x_limited = x_low ? 11'd0 : x_above ? 11'd2031 : x_scaled[10:0];
    wire [10:0] y_limited = y_low ? 11'd0 : y_above ? 11'd2031 : y_scaled[10:0];
    wire        sample_outside = ~scale_in_range | x_low | x_above | y_low | y_above;

    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_x <= 7'd0;
            read_y <= 7'd0;
        end else begin
            read_x <= x_limited[10:4];
            read_y <= y_limited[10:4];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fill_outside <= 1'b0;
        else if (accept)
            fill_outside <= 1'b0;
        else if (scale_active & sample_outside)
            fill_outside <= 1'b1;
    end

    // Fractions wait for the map data
    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            fraction_x <= 16'd0;
            fraction_y <= 20'd0;
            address_in_range <= 5'd0;
        end else begin
            fraction_x <= {fraction_x[11:0], x_limited[3:0]};
            fraction_y <= {fraction_y[15:0], y_limited[3:0]};
            address_in_range <= {address_in_range[3:0], scale_in_range};
        end
    end

    // Horizontal blend
    wire [3:0]  blend_fx = fraction_x[15:12];
    wire [4:0]  blend_fx_rest = 5'd16 - {1'b0, blend_fx};
    wire [11:0] top_sum = p00 * blend_fx_rest + p01 * blend_fx;
    wire [11:0] bottom_sum = p10 * blend_fx_rest + p11 * blend_fx;

    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            top <= 12'd0;
            bottom <= 12'd0;
        end else begin
            top <= top_sum;
            bottom <= bottom_sum;
        end
    end

    // Vertical blend and packing
    wire [3:0]  blend_fy = fraction_y[19:16];
    wire [4:0]  blend_fy_rest = 5'd16 - {1'b0, blend_fy};
    wire [15:0] sample_sum = top * blend_fy_rest + bottom * blend_fy + 16'd128;
    wire [7:0]  sample = address_in_range[4] ? sample_sum[15:8] : 8'd0;

    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n)
            write_data <= 32'd0;
        else if (blend_active)
            write_data <= {sample, write_data[31:8]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 10'd0;
            write_valid <= 1'b0;
            write_addr <= 8'd0;
        end else if (clear) begin
            sample_count <= 10'd0;
            write_valid <= 1'b0;
            write_addr <= 8'd0;
        end else begin
            write_valid <= blend_active & (sample_count[1:0] == 2'd3);
            if (accept)
                sample_count <= 10'd0;
            else if (blend_active)
                sample_count <= sample_count + 10'd1;
            if (blend_active)
                write_addr <= sample_count[9:2];
        end
    end

endmodule
