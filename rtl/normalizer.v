// The normalizer tests each record from the correlator as a candidate and
// compares it with the landmark's peak by cross-multiplied squares, all on one
// shared 20 x 20 multiplier. The last two steps of a compare overlap the next
// record's first products. After the 81st record a restoring division gives the
// score, and the result word goes to the result port.
module normalizer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,

    // Records from the correlator
    input  wire        stats_valid,
    output wire        stats_ready,
    input  wire [4:0]  stats_tile,
    input  wire [8:0]  stats_row,
    input  wire [8:0]  stats_col,
    input  wire        stats_short,
    input  wire [7:0]  stats_frame,
    input  wire        stats_outside,
    input  wire        stats_skip,
    input  wire        stats_first,
    input  wire        stats_last,
    input  wire [15:0] stats_tsum,
    input  wire [23:0] stats_tsq,
    input  wire [3:0]  stats_dx,
    input  wire [3:0]  stats_dy,
    input  wire [23:0] stats_cross,
    input  wire [15:0] stats_wsum,
    input  wire [23:0] stats_wsq,

    // Configuration
    input  wire [31:0] var_floor,
    input  wire [15:0] score_min,

    // Result port
    output reg         result_valid,
    input  wire        result_ready,
    output reg  [63:0] result_word
);

    localparam ACCEPT             = 4'd0;
    localparam WINDOW_SQUARE      = 4'd1;
    localparam CORRELATION_SQUARE = 4'd2;
    localparam TEST               = 4'd3;
    localparam RIGHT_HIGH         = 4'd4;
    localparam LEFT_LOW           = 4'd5;
    localparam LEFT_HIGH          = 4'd6;
    localparam TEMPLATE_SQUARE    = 4'd7;
    localparam TEMPLATE_VARIANCE  = 4'd8;
    localparam DENOMINATOR        = 4'd9;
    localparam CLAMP              = 4'd10;
    localparam DIVIDE             = 4'd11;
    localparam RESULT             = 4'd12;

    reg  [3:0]  state;

    // Record
    reg  [23:0] record_cross;
    reg  [15:0] record_wsum;
    reg  [23:0] record_wsq;
    reg  [3:0]  record_dx;
    reg  [3:0]  record_dy;
    reg         record_last;
    reg         record_skip;
    reg         record_short;
    reg         record_outside;
    reg  [4:0]  record_tile;
    reg  [8:0]  record_row;
    reg  [8:0]  record_col;
    reg  [7:0]  record_frame;
    reg  [15:0] template_sum;
    reg  [23:0] template_square;

    // Arithmetic
    reg  [39:0] product;
    reg  [32:0] numerator;
    reg  [32:0] window_variance;
    reg  [32:0] template_variance;
    reg  [39:0] correlation_square;
    reg  [39:0] partial;
    reg  [59:0] right_term;
    reg  [59:0] left_term;
    reg  [19:0] candidate_vr;
    reg  [3:0]  candidate_dx;
    reg  [3:0]  candidate_dy;
    reg         left_pending;
    reg         compare_pending;

    // Peak
    reg         peak_valid;
    reg  [39:0] peak_square;
    reg  [19:0] peak_vr;
    reg  [3:0]  peak_dx;
    reg  [3:0]  peak_dy;

    // Division
    reg  [39:0] denominator;
    reg  [39:0] remainder;
    reg  [15:0] quotient;
    reg  [3:0]  divide_count;

    assign stats_ready = (state == ACCEPT);

    wire accept = stats_valid && (state == ACCEPT);

    wire [19:0] nr = numerator[31:12];
    wire [19:0] vr = window_variance[31:12];
    wire [19:0] vtr = template_variance[31:12];

    // num > 0, vw >= VAR_FLOOR and vr > 0
    wire candidate = !numerator[32] && (numerator[31:0] != 32'd0) &&
                     !window_variance[32] && (window_variance[31:0] >= var_floor) &&
                     (vr != 20'd0);
    wire template_usable = !template_variance[32] && (template_variance[31:0] >= 32'd4096);
    wire replaces = left_term > right_term;

    // Sequencer
    wire result_free = !result_valid || result_ready;

    reg  [3:0]  next_state;

    always @* begin
        next_state = state;
        case (state)
            ACCEPT: begin
                if (accept)
                    next_state = stats_skip ? RESULT : WINDOW_SQUARE;
            end
            WINDOW_SQUARE: begin
                next_state = CORRELATION_SQUARE;
            end
            CORRELATION_SQUARE: begin
                next_state = TEST;
            end
            TEST: begin
                if (candidate && peak_valid)
                    next_state = RIGHT_HIGH;
                else
                    next_state = record_last ? TEMPLATE_SQUARE : ACCEPT;
            end
            RIGHT_HIGH: begin
                next_state = LEFT_LOW;
            end
            LEFT_LOW: begin
                next_state = LEFT_HIGH;
            end
            LEFT_HIGH: begin
                next_state = record_last ? TEMPLATE_SQUARE : ACCEPT;
            end
            TEMPLATE_SQUARE: begin
                next_state = TEMPLATE_VARIANCE;
            end
            TEMPLATE_VARIANCE: begin
                next_state = DENOMINATOR;
            end
            DENOMINATOR: begin
                next_state = (peak_valid && template_usable) ? CLAMP : RESULT;
            end
            CLAMP: begin
                next_state = (peak_square >= product) ? RESULT : DIVIDE;
            end
            DIVIDE: begin
                if (divide_count == 4'd15)
                    next_state = RESULT;
            end
            default: begin
                if (result_free)
                    next_state = ACCEPT;
            end
        endcase
    end

    // The multiplier's operand select, one-hot and registered beside the state
    // from the same next state, so that no state decode lies ahead of the
    // multiplier (at 7.5 ns the decode and multiply from state missed setup at
    // slow). Bits: accept, window square, correlation square, test, right high,
    // left low, left high, template square, and the rest.
    localparam SELECT_ACCEPT             = 0;
    localparam SELECT_WINDOW_SQUARE      = 1;
    localparam SELECT_CORRELATION_SQUARE = 2;
    localparam SELECT_TEST               = 3;
    localparam SELECT_RIGHT_HIGH         = 4;
    localparam SELECT_LEFT_LOW           = 5;
    localparam SELECT_LEFT_HIGH          = 6;
    localparam SELECT_TEMPLATE_SQUARE    = 7;
    localparam SELECT_OTHER              = 8;

    function [8:0] operand_select_of(input [3:0] of_state);
        begin
            operand_select_of = 9'd0;
            case (of_state)
                ACCEPT:             operand_select_of[SELECT_ACCEPT] = 1'b1;
                WINDOW_SQUARE:      operand_select_of[SELECT_WINDOW_SQUARE] = 1'b1;
                CORRELATION_SQUARE: operand_select_of[SELECT_CORRELATION_SQUARE] = 1'b1;
                TEST:               operand_select_of[SELECT_TEST] = 1'b1;
                RIGHT_HIGH:         operand_select_of[SELECT_RIGHT_HIGH] = 1'b1;
                LEFT_LOW:           operand_select_of[SELECT_LEFT_LOW] = 1'b1;
                LEFT_HIGH:          operand_select_of[SELECT_LEFT_HIGH] = 1'b1;
                TEMPLATE_SQUARE:    operand_select_of[SELECT_TEMPLATE_SQUARE] = 1'b1;
                default:            operand_select_of[SELECT_OTHER] = 1'b1;
            endcase
        end
    endfunction

    reg  [8:0]  operand_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ACCEPT;
            operand_select <= operand_select_of(ACCEPT);
            divide_count <= 4'd0;
        end else if (clear) begin
            state <= ACCEPT;
            operand_select <= operand_select_of(ACCEPT);
            divide_count <= 4'd0;
        end else begin
            state <= next_state;
            operand_select <= operand_select_of(next_state);
            if (state == CLAMP)
                divide_count <= 4'd0;
            else if (state == DIVIDE)
                divide_count <= divide_count + 4'd1;
        end
    end

    // Shared multiplier, its operands selected by the registered one-hot select
    wire [19:0] operand_a =
        ({20{operand_select[SELECT_ACCEPT]}}             & {4'd0, stats_first ? stats_tsum : template_sum}) |
        ({20{operand_select[SELECT_WINDOW_SQUARE]}}      & {4'd0, record_wsum}) |
        ({20{operand_select[SELECT_CORRELATION_SQUARE]}} & nr) |
        ({20{operand_select[SELECT_TEST]}}               & peak_square[19:0]) |
        ({20{operand_select[SELECT_RIGHT_HIGH]}}         & peak_square[39:20]) |
        ({20{operand_select[SELECT_LEFT_LOW]}}           & correlation_square[19:0]) |
        ({20{operand_select[SELECT_LEFT_HIGH]}}          & correlation_square[39:20]) |
        ({20{operand_select[SELECT_TEMPLATE_SQUARE]}}    & {4'd0, template_sum}) |
        ({20{operand_select[SELECT_OTHER]}}              & peak_vr);
    wire [19:0] operand_b =
        ({20{operand_select[SELECT_ACCEPT]}}             & {4'd0, stats_wsum}) |
        ({20{operand_select[SELECT_WINDOW_SQUARE]}}      & {4'd0, record_wsum}) |
        ({20{operand_select[SELECT_CORRELATION_SQUARE]}} & nr) |
        ({20{operand_select[SELECT_TEST]}}               & vr) |
        ({20{operand_select[SELECT_RIGHT_HIGH]}}         & candidate_vr) |
        ({20{operand_select[SELECT_LEFT_LOW]}}           & peak_vr) |
        ({20{operand_select[SELECT_LEFT_HIGH]}}          & peak_vr) |
        ({20{operand_select[SELECT_TEMPLATE_SQUARE]}}    & {4'd0, template_sum}) |
        ({20{operand_select[SELECT_OTHER]}}              & vtr);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            product <= 40'd0;
        else if (state != ACCEPT || stats_valid)
            product <= operand_a * operand_b;
    end

    // Record registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_cross <= 24'd0;
            record_wsum <= 16'd0;
            record_wsq <= 24'd0;
            record_dx <= 4'd0;
            record_dy <= 4'd0;
            record_last <= 1'b0;
            record_skip <= 1'b0;
            record_short <= 1'b0;
            record_outside <= 1'b0;
            record_tile <= 5'd0;
            record_row <= 9'd0;
            record_col <= 9'd0;
            record_frame <= 8'd0;
            template_sum <= 16'd0;
            template_square <= 24'd0;
        end else if (accept) begin
            record_cross <= stats_cross;
            record_wsum <= stats_wsum;
            record_wsq <= stats_wsq;
            record_dx <= stats_dx;
            record_dy <= stats_dy;
            record_last <= stats_last;
            record_skip <= stats_skip;
            record_short <= stats_short;
            record_outside <= stats_outside;
            record_tile <= stats_tile;
            record_row <= stats_row;
            record_col <= stats_col;
            record_frame <= stats_frame;
            if (stats_first) begin
                template_sum <= stats_tsum;
                template_square <= stats_tsq;
            end
        end
    end

    // Correlation and variance terms
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            numerator <= 33'd0;
            window_variance <= 33'd0;
            template_variance <= 33'd0;
        end else begin
            if (state == WINDOW_SQUARE)
                numerator <= {1'b0, record_cross, 8'd0} - {1'b0, product[31:0]};
            if (state == CORRELATION_SQUARE)
                window_variance <= {1'b0, record_wsq, 8'd0} - {1'b0, product[31:0]};
            if (state == TEMPLATE_VARIANCE)
                template_variance <= {1'b0, template_square, 8'd0} - {1'b0, product[31:0]};
        end
    end

    // Cross-multiplied compare, right is nr_p^2 * vr_k and left is nr_k^2 * vr_p
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correlation_square <= 40'd0;
            partial <= 40'd0;
            right_term <= 60'd0;
            left_term <= 60'd0;
            candidate_vr <= 20'd0;
            candidate_dx <= 4'd0;
            candidate_dy <= 4'd0;
        end else begin
            if (state == TEST) begin
                correlation_square <= product;
                candidate_vr <= vr;
                candidate_dx <= record_dx;
                candidate_dy <= record_dy;
            end
            if (state == RIGHT_HIGH || state == LEFT_HIGH)
                partial <= product;
            if (state == LEFT_LOW)
                right_term <= {product, 20'd0} + {20'd0, partial};
            if (left_pending)
                left_term <= {product, 20'd0} + {20'd0, partial};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_pending <= 1'b0;
            compare_pending <= 1'b0;
        end else if (clear) begin
            left_pending <= 1'b0;
            compare_pending <= 1'b0;
        end else begin
            left_pending <= (state == LEFT_HIGH);
            compare_pending <= left_pending;
        end
    end

    // Peak, kept on a tie
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
            peak_square <= 40'd0;
            peak_vr <= 20'd0;
            peak_dx <= 4'd0;
            peak_dy <= 4'd0;
        end else if (clear) begin
            peak_valid <= 1'b0;
        end else if (accept && stats_first) begin
            peak_valid <= 1'b0;
        end else if (state == TEST && candidate && !peak_valid) begin
            peak_valid <= 1'b1;
            peak_square <= product;
            peak_vr <= vr;
            peak_dx <= record_dx;
            peak_dy <= record_dy;
        end else if (compare_pending && replaces) begin
            peak_square <= correlation_square;
            peak_vr <= candidate_vr;
            peak_dx <= candidate_dx;
            peak_dy <= candidate_dy;
        end
    end

    // Restoring division of nr_p^2 << 16 by vr_p * vtr, clamped at 65535
    wire [40:0] remainder_shifted = {remainder, 1'b0};
    wire        quotient_bit = (remainder_shifted >= {1'b0, denominator});
    wire [39:0] remainder_reduced = remainder_shifted[39:0] - denominator;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            denominator <= 40'd0;
            remainder <= 40'd0;
            quotient <= 16'd0;
        end else if (state == CLAMP) begin
            denominator <= product;
            remainder <= peak_square;
            quotient <= (peak_square >= product) ? 16'hffff : 16'd0;
        end else if (state == DIVIDE) begin
            remainder <= quotient_bit ? remainder_reduced : remainder_shifted[39:0];
            quotient <= {quotient[14:0], quotient_bit};
        end
    end

    // Result word. A flat window reports no peak, so low_score and edge_peak
    // stay clear and the offset is (0, 0).
    wire        flat_window = !peak_valid || !template_usable;
    wire [15:0] score = flat_window ? 16'd0 : quotient;
    wire [3:0]  result_dx = flat_window ? 4'd0 : peak_dx;
    wire [3:0]  result_dy = flat_window ? 4'd0 : peak_dy;
    wire        low_score = !flat_window && (score < score_min);
    wire        edge_peak = !flat_window && ((peak_dx == 4'b0100) || (peak_dx == 4'b1100) ||
                                             (peak_dy == 4'b0100) || (peak_dy == 4'b1100));

    wire [63:0] matched_word = {record_frame, 3'b000, 1'b0, flat_window, edge_peak, low_score,
                                record_outside, 1'b0, score, result_dy, result_dx, record_tile,
                                record_row, record_col};
    wire [63:0] no_corner_word = {record_frame, 3'b000, record_short, 4'b0000, 1'b1, 16'd0,
                                  4'd0, 4'd0, record_tile, 9'd0, 9'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_word <= 64'd0;
        end else if (clear) begin
            result_valid <= 1'b0;
        end else if (state == RESULT && result_free) begin
            result_valid <= 1'b1;
            result_word <= record_skip ? no_corner_word : matched_word;
        end else if (result_ready) begin
            result_valid <= 1'b0;
        end
    end

endmodule
