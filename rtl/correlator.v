// The correlator scores the landmark in the oldest full window buffer at all 81
// offsets, as nine dx passes of sixteen column pairs. Each pair's 144
// template-by-window products are spread over LANES multipliers while the next
// window column is prefetched, and the window box sums are kept as the rows 0 to
// 15 sum plus eight sliding differences. A finished pass is copied to an output
// bank, which rebuilds each offset's box sums as its records go to the normalizer
// while the next pass runs.
module correlator #(
    parameter LANES = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         scan_en,

    // Window buffer
    input  wire         window_ready,
    input  wire [4:0]   window_tile,
    input  wire         window_found,
    input  wire [8:0]   window_row,
    input  wire [8:0]   window_col,
    input  wire         window_short,
    input  wire [7:0]   window_frame,
    input  wire         window_outside,
    output wire         window_read_valid,
    output wire [7:0]   window_read_addr,
    input  wire [31:0]  window_read_data,
    output reg          window_release,

    // Template store
    output wire         template_read_valid,
    output wire [8:0]   template_read_addr,
    input  wire         template_read_grant,
    input  wire [127:0] template_read_data,

    // Records to the normalizer
    output reg          stats_valid,
    input  wire         stats_ready,
    output reg  [4:0]   stats_tile,
    output reg  [8:0]   stats_row,
    output reg  [8:0]   stats_col,
    output reg          stats_short,
    output reg  [7:0]   stats_frame,
    output reg          stats_outside,
    output reg          stats_skip,
    output reg          stats_first,
    output reg          stats_last,
    output wire [15:0]  stats_tsum,
    output wire [23:0]  stats_tsq,
    output reg  [3:0]   stats_dx,
    output reg  [3:0]   stats_dy,
    output wire [23:0]  stats_cross,
    output reg  [15:0]  stats_wsum,
    output reg  [23:0]  stats_wsq
);

    // Pair schedule, DY_PER_STEP offsets of ROWS_PER_STEP rows a cycle
    localparam DY_PER_STEP    = (LANES == 18) ? 9 : ((LANES == 16) ? 1 : 3);
    localparam ROWS_PER_STEP  = LANES / DY_PER_STEP;
    localparam DY_STEPS       = 9 / DY_PER_STEP;
    localparam PAIR_CYCLES    = 144 / LANES;
    localparam PART_BITS      = (ROWS_PER_STEP == 16) ? 20 :
                                ((ROWS_PER_STEP == 8) ? 19 : ((ROWS_PER_STEP == 4) ? 18 : 17));

    // Rotation after the last dy step of a row group (R - 9 + D, modulo 24)
    localparam ROW_TURN       = (ROWS_PER_STEP + DY_PER_STEP + 15) % 24;
    localparam TEMPLATE_TURN  = ROWS_PER_STEP % 16;

    // Box schedule, 24 window rows a pair through BOX_SLOTS squarers
    localparam BOX_SLOTS         = (24 + PAIR_CYCLES - 1) / PAIR_CYCLES;
    localparam DIFFERENCES       = (PAIR_CYCLES >= 8) ? 1 : 2;
    localparam DIFFERENCE_CYCLES = 8 / DIFFERENCES;
    localparam TEMPLATE_SLOTS    = (16 + PAIR_CYCLES - 1) / PAIR_CYCLES;

    localparam [3:0] LAST_CYCLE     = PAIR_CYCLES[3:0] - 4'd1;
    localparam [3:0] LAUNCH_CYCLE   = PAIR_CYCLES[3:0] - 4'd3;
    localparam [3:0] LAST_DY_STEP   = DY_STEPS[3:0] - 4'd1;
    localparam [3:0] FIRST_TURN     = DY_STEPS[3:0];
    localparam [3:0] DIFFERENCE_END = DIFFERENCE_CYCLES[3:0];

    localparam FETCH_IDLE     = 2'd0;
    localparam FETCH_RUN      = 2'd1;
    localparam FETCH_RELEASE  = 2'd2;
    localparam FETCH_SKIP     = 2'd3;

    function [191:0] turn_window;
        input [191:0] column;
        input integer bytes;
        integer b;
        begin
            for (b = 0; b < 24; b = b + 1)
                turn_window[8*b +: 8] = column[8*((b + bytes) % 24) +: 8];
        end
    endfunction

    function [127:0] turn_template;
        input [127:0] column;
        input integer bytes;
        integer b;
        begin
            for (b = 0; b < 16; b = b + 1)
                turn_template[8*b +: 8] = column[8*((b + bytes) % 16) +: 8];
        end
    endfunction

    // First window row held in byte 0 of the rotated column at a pair cycle
    function integer window_shift;
        input integer cycle;
        begin
            window_shift = (cycle / DY_STEPS) * ROWS_PER_STEP + (cycle % DY_STEPS) * DY_PER_STEP;
        end
    endfunction

    function integer template_shift;
        input integer cycle;
        begin
            template_shift = ((cycle / DY_STEPS) * ROWS_PER_STEP) % 16;
        end
    endfunction

    // Window row of a box slot, or -1. The first DIFFERENCE_CYCLES cycles take
    // rows v and v + 16 of each difference, the spare slots and later cycles
    // take rows 8 to 15.
    function integer box_row;
        input integer cycle;
        input integer slot;
        integer middle;
        begin
            if (cycle < DIFFERENCE_CYCLES && slot < DIFFERENCES)
                box_row = DIFFERENCES * cycle + slot;
            else if (cycle < DIFFERENCE_CYCLES && slot < 2 * DIFFERENCES)
                box_row = DIFFERENCES * cycle + slot - DIFFERENCES + 16;
            else begin
                if (cycle < DIFFERENCE_CYCLES)
                    middle = cycle * (BOX_SLOTS - 2 * DIFFERENCES) + slot - 2 * DIFFERENCES;
                else
                    middle = DIFFERENCE_CYCLES * (BOX_SLOTS - 2 * DIFFERENCES) +
                             (cycle - DIFFERENCE_CYCLES) * BOX_SLOTS + slot;
                box_row = (middle < 8) ? middle + 8 : -1;
            end
        end
    endfunction

    // Fetch state
    reg  [1:0]   fetch_state;
    reg  [3:0]   fetch_pass;
    reg  [3:0]   fetch_column;
    reg  [2:0]   fetch_word;
    reg          column_waiting;
    reg          fetch_skip;
    reg  [4:0]   fetch_tile;
    reg  [8:0]   fetch_row;
    reg  [8:0]   fetch_col;
    reg          fetch_short;
    reg  [7:0]   fetch_frame;
    reg          fetch_outside;

    // Read and load pipeline
    reg          read_pending_1;
    reg          read_pending_2;
    reg  [2:0]   read_word_1;
    reg  [2:0]   read_word_2;
    reg          fire_1;
    reg          fire_2;
    reg  [3:0]   fire_pass_1;
    reg  [3:0]   fire_pass_2;
    reg          fire_first_column_1;
    reg          fire_first_column_2;
    reg          fire_last_column_1;
    reg          fire_last_column_2;
    reg          copy_owed;

    // Lane state
    reg          lane_active;
    reg  [3:0]   pair_cycle;
    reg  [3:0]   dy_step;
    reg  [3:0]   lane_pass;
    reg          lane_first_column;
    reg          lane_last_column;

    // Column registers
    reg  [191:0] next_column;
    reg  [191:0] window_column;
    reg  [127:0] template_column;

    // Multiply stage
    reg  [16*LANES-1:0]          products;
    reg  [8*BOX_SLOTS-1:0]       box_values;
    reg  [16*BOX_SLOTS-1:0]      box_squares;
    reg  [8*TEMPLATE_SLOTS-1:0]  template_values;
    reg  [16*TEMPLATE_SLOTS-1:0] template_squares;
    reg                          multiply_valid;
    reg  [3:0]                   multiply_cycle;
    reg  [3:0]                   multiply_pass;
    reg                          multiply_first_column;
    reg                          multiply_last_column;

    // Sum stage
    reg  [PART_BITS*DY_PER_STEP-1:0] cross_parts;
    reg  [9:0]                       base_part_sum;
    reg  [17:0]                      base_part_square;
    reg  [9*DIFFERENCES-1:0]         difference_part_sum;
    reg  [17*DIFFERENCES-1:0]        difference_part_square;
    reg  [9:0]                       template_part_sum;
    reg  [17:0]                      template_part_square;
    reg                              sum_valid;
    reg  [3:0]                       sum_cycle;
    reg  [3:0]                       sum_pass;
    reg                              sum_first_column;
    reg                              sum_last_column;

    // Accumulators
    reg  [24*9-1:0] cross_acc;
    reg  [15:0]     base_sum_acc;
    reg  [23:0]     base_square_acc;
    reg  [13*8-1:0] difference_sum_acc;
    reg  [21*8-1:0] difference_square_acc;
    reg  [15:0]     template_sum;
    reg  [23:0]     template_square;
    reg             copy_due;
    reg  [3:0]      copy_pass;

    // Output bank
    reg  [24*9-1:0] bank_cross;
    reg  [13*8-1:0] bank_difference_sum;
    reg  [21*8-1:0] bank_difference_square;
    reg  [3:0]      records_left;
    reg             bank_last_pass;

    // Fetch control
    wire fetch_start = (fetch_state == FETCH_IDLE) && window_ready && !column_waiting;
    wire last_word = (fetch_word == 3'd5);
    wire last_column = (fetch_pass == 4'd8) && (fetch_column == 4'd15);

    assign window_read_valid = (fetch_state == FETCH_RUN) && !column_waiting;

    wire issue_last_word = window_read_valid && last_word;

    wire [4:0] window_u = {1'b0, fetch_pass} + {1'b0, fetch_column};

    assign window_read_addr = {1'b0, window_u, 2'b00} + {2'b00, window_u, 1'b0} + {5'd0, fetch_word};

    // Template read and pair launch. The read goes out two cycles ahead of the
    // load, so it may be granted from the third-last cycle of a pair.
    wire lanes_free = !lane_active || (pair_cycle >= LAUNCH_CYCLE);
    wire bank_empty = (records_left == 4'd0);

    // A pass's first pair starts only while the bank is empty or the previous
    // pass is copied, so the copy is never later than the accumulators' restart.
    wire bank_allows = (fetch_column != 4'd0) || !copy_owed || bank_empty;

    assign template_read_valid = (column_waiting || issue_last_word) && !fire_1 && !fire_2 &&
                                 lanes_free && bank_allows;
    assign template_read_addr = {fetch_tile, fetch_column};

    wire fire = template_read_valid && template_read_grant;
    wire load = fire_2;
    wire landing_last = read_pending_2 && (read_word_2 == 3'd5);

    // Bank control. A landmark without a corner waits until the pipeline and the
    // bank have drained, so that its record keeps its place.
    wire record_taken = stats_valid && stats_ready;
    wire copy = copy_due && bank_empty;
    wire pipeline_idle = !lane_active && !multiply_valid && !sum_valid && !fire_1 && !fire_2 &&
                         !column_waiting && !copy_owed && !copy_due;
    wire skip_insert = (fetch_state == FETCH_SKIP) && pipeline_idle && bank_empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_state <= FETCH_IDLE;
            fetch_pass <= 4'd0;
            fetch_column <= 4'd0;
            fetch_word <= 3'd0;
            column_waiting <= 1'b0;
            window_release <= 1'b0;
        end else if (clear) begin
            fetch_state <= FETCH_IDLE;
            fetch_pass <= 4'd0;
            fetch_column <= 4'd0;
            fetch_word <= 3'd0;
            column_waiting <= 1'b0;
            window_release <= 1'b0;
        end else begin
            window_release <= 1'b0;

            case (fetch_state)
                FETCH_IDLE: begin
                    if (fetch_start) begin
                        fetch_pass <= 4'd0;
                        fetch_column <= 4'd0;
                        fetch_word <= 3'd0;
                        if (window_found) begin
                            fetch_state <= FETCH_RUN;
                        end else begin
                            fetch_state <= FETCH_RELEASE;
                            window_release <= 1'b1;
                        end
                    end
                end
                FETCH_RUN: begin
                    if (window_read_valid) begin
                        fetch_word <= last_word ? 3'd0 : fetch_word + 3'd1;
                        if (issue_last_word && last_column) begin
                            fetch_state <= FETCH_RELEASE;
                            window_release <= 1'b1;
                        end
                    end
                end
                FETCH_RELEASE: begin
                    fetch_state <= fetch_skip ? FETCH_SKIP : FETCH_IDLE;
                end
                default: begin
                    if (skip_insert)
                        fetch_state <= FETCH_IDLE;
                end
            endcase

            // The pair counters move on at the template grant, because the
            // waiting column's template address still needs them.
            if (fire) begin
                fetch_column <= fetch_column + 4'd1;
                if (fetch_column == 4'd15)
                    fetch_pass <= (fetch_pass == 4'd8) ? 4'd0 : fetch_pass + 4'd1;
            end

            if (fire)
                column_waiting <= 1'b0;
            else if (issue_last_word)
                column_waiting <= 1'b1;
        end
    end

    // Descriptor of the landmark being fetched
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_skip <= 1'b0;
            fetch_tile <= 5'd0;
            fetch_row <= 9'd0;
            fetch_col <= 9'd0;
            fetch_short <= 1'b0;
            fetch_frame <= 8'd0;
            fetch_outside <= 1'b0;
        end else if (fetch_start) begin
            fetch_skip <= !window_found;
            fetch_tile <= window_tile;
            fetch_row <= window_row;
            fetch_col <= window_col;
            fetch_short <= window_short;
            fetch_frame <= window_frame;
            fetch_outside <= window_outside;
        end
    end

    // Read, grant and load pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending_1 <= 1'b0;
            read_pending_2 <= 1'b0;
            read_word_1 <= 3'd0;
            read_word_2 <= 3'd0;
            fire_1 <= 1'b0;
            fire_2 <= 1'b0;
            fire_pass_1 <= 4'd0;
            fire_pass_2 <= 4'd0;
            fire_first_column_1 <= 1'b0;
            fire_first_column_2 <= 1'b0;
            fire_last_column_1 <= 1'b0;
            fire_last_column_2 <= 1'b0;
            copy_owed <= 1'b0;
        end else if (clear) begin
            read_pending_1 <= 1'b0;
            read_pending_2 <= 1'b0;
            fire_1 <= 1'b0;
            fire_2 <= 1'b0;
            copy_owed <= 1'b0;
        end else begin
            read_pending_1 <= window_read_valid;
            read_pending_2 <= read_pending_1;
            read_word_1 <= fetch_word;
            read_word_2 <= read_word_1;
            fire_1 <= fire;
            fire_2 <= fire_1;
            fire_pass_1 <= fetch_pass;
            fire_pass_2 <= fire_pass_1;
            fire_first_column_1 <= (fetch_column == 4'd0);
            fire_first_column_2 <= fire_first_column_1;
            fire_last_column_1 <= (fetch_column == 4'd15);
            fire_last_column_2 <= fire_last_column_1;

            if (fire && fetch_column == 4'd15)
                copy_owed <= 1'b1;
            else if (copy)
                copy_owed <= 1'b0;
        end
    end

    // Lane sequencing
    wire lane_turn = (dy_step == LAST_DY_STEP);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_active <= 1'b0;
            pair_cycle <= 4'd0;
            dy_step <= 4'd0;
            lane_pass <= 4'd0;
            lane_first_column <= 1'b0;
            lane_last_column <= 1'b0;
        end else if (clear) begin
            lane_active <= 1'b0;
            pair_cycle <= 4'd0;
            dy_step <= 4'd0;
        end else if (load) begin
            lane_active <= 1'b1;
            pair_cycle <= 4'd0;
            dy_step <= 4'd0;
            lane_pass <= fire_pass_2;
            lane_first_column <= fire_first_column_2;
            lane_last_column <= fire_last_column_2;
        end else if (lane_active) begin
            if (pair_cycle == LAST_CYCLE)
                lane_active <= 1'b0;
            pair_cycle <= pair_cycle + 4'd1;
            dy_step <= lane_turn ? 4'd0 : dy_step + 4'd1;
        end
    end

    // Prefetch column
    wire prefetch_clk;

    clock_gate u_prefetch_gate (
        .clk         (clk),
        .enable      (read_pending_2),
        .test_enable (scan_en),
        .gated_clk   (prefetch_clk)
    );

    always @(posedge prefetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_column <= 192'd0;
        end else begin : prefetch_write
            integer word;
            for (word = 0; word < 6; word = word + 1)
                if (read_word_2 == word[2:0])
                    next_column[32*word +: 32] <= window_read_data;
        end
    end

    // Window column, rotated so that the lanes read fixed bytes. The last word
    // of a column can land in the load cycle itself, so it bypasses the prefetch.
    wire         window_clk;
    wire [191:0] window_loaded = {landing_last ? window_read_data : next_column[191:160],
                                  next_column[159:0]};

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (load | lane_active),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n)
            window_column <= 192'd0;
        else if (load)
            window_column <= window_loaded;
        else if (lane_turn)
            window_column <= turn_window(window_column, ROW_TURN);
        else
            window_column <= turn_window(window_column, DY_PER_STEP);
    end

    // Template column, turned by one row group at each row step
    wire template_clk;

    clock_gate u_template_gate (
        .clk         (clk),
        .enable      (load | (lane_active & lane_turn & (TEMPLATE_TURN != 0))),
        .test_enable (scan_en),
        .gated_clk   (template_clk)
    );

    always @(posedge template_clk or negedge rst_n) begin
        if (!rst_n)
            template_column <= 128'd0;
        else if (load)
            template_column <= template_read_data;
        else
            template_column <= turn_template(template_column, TEMPLATE_TURN);
    end

    // Box and template bytes of this cycle
    reg [8*BOX_SLOTS-1:0]      box_bytes;
    reg [8*TEMPLATE_SLOTS-1:0] template_bytes;

    always @* begin : byte_select
        integer slot;
        integer cycle;
        for (slot = 0; slot < BOX_SLOTS; slot = slot + 1) begin
            box_bytes[8*slot +: 8] = 8'd0;
            for (cycle = 0; cycle < PAIR_CYCLES; cycle = cycle + 1)
                if (pair_cycle == cycle[3:0] && box_row(cycle, slot) >= 0)
                    box_bytes[8*slot +: 8] =
                        window_column[8*((box_row(cycle, slot) - window_shift(cycle) + 24) % 24) +: 8];
        end

        for (slot = 0; slot < TEMPLATE_SLOTS; slot = slot + 1) begin
            template_bytes[8*slot +: 8] = 8'd0;
            for (cycle = 0; cycle < PAIR_CYCLES; cycle = cycle + 1)
                if (pair_cycle == cycle[3:0] && cycle * TEMPLATE_SLOTS + slot < 16)
                    template_bytes[8*slot +: 8] =
                        template_column[8*((cycle * TEMPLATE_SLOTS + slot - template_shift(cycle) + 16) % 16) +: 8];
        end
    end

    // Multiply stage
    wire multiply_clk;

    clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (lane_active),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    always @(posedge multiply_clk or negedge rst_n) begin
        if (!rst_n) begin
            products <= {16*LANES{1'b0}};
            box_values <= {8*BOX_SLOTS{1'b0}};
            box_squares <= {16*BOX_SLOTS{1'b0}};
            template_values <= {8*TEMPLATE_SLOTS{1'b0}};
            template_squares <= {16*TEMPLATE_SLOTS{1'b0}};
            multiply_cycle <= 4'd0;
            multiply_pass <= 4'd0;
            multiply_first_column <= 1'b0;
            multiply_last_column <= 1'b0;
        end else begin : multiply
            integer lane;
            integer slot;
            for (lane = 0; lane < LANES; lane = lane + 1)
                products[16*lane +: 16] <= template_column[8*(lane % ROWS_PER_STEP) +: 8] *
                                           window_column[8*(lane % ROWS_PER_STEP + lane / ROWS_PER_STEP) +: 8];

            for (slot = 0; slot < BOX_SLOTS; slot = slot + 1) begin
                box_values[8*slot +: 8] <= box_bytes[8*slot +: 8];
                box_squares[16*slot +: 16] <= box_bytes[8*slot +: 8] * box_bytes[8*slot +: 8];
            end

            for (slot = 0; slot < TEMPLATE_SLOTS; slot = slot + 1) begin
                template_values[8*slot +: 8] <= template_bytes[8*slot +: 8];
                template_squares[16*slot +: 16] <= template_bytes[8*slot +: 8] * template_bytes[8*slot +: 8];
            end

            multiply_cycle <= pair_cycle;
            multiply_pass <= lane_pass;
            multiply_first_column <= lane_first_column;
            multiply_last_column <= lane_last_column;
        end
    end

    // Sum stage
    reg [PART_BITS*DY_PER_STEP-1:0] cross_parts_next;
    reg [9:0]                       base_part_sum_next;
    reg [17:0]                      base_part_square_next;
    reg [9*DIFFERENCES-1:0]         difference_part_sum_next;
    reg [17*DIFFERENCES-1:0]        difference_part_square_next;
    reg [9:0]                       template_part_sum_next;
    reg [17:0]                      template_part_square_next;

    always @* begin : sums
        integer offset;
        integer lane;
        integer slot;
        integer cycle;
        reg [PART_BITS-1:0] part;
        reg in_base;
        for (offset = 0; offset < DY_PER_STEP; offset = offset + 1) begin
            part = {PART_BITS{1'b0}};
            for (lane = 0; lane < ROWS_PER_STEP; lane = lane + 1)
                part = part + {{(PART_BITS-16){1'b0}}, products[16*(offset * ROWS_PER_STEP + lane) +: 16]};
            cross_parts_next[PART_BITS*offset +: PART_BITS] = part;
        end

        // Rows 0 to 15 go to the base sum
        base_part_sum_next = 10'd0;
        base_part_square_next = 18'd0;
        for (slot = 0; slot < BOX_SLOTS; slot = slot + 1) begin
            in_base = 1'b0;
            for (cycle = 0; cycle < PAIR_CYCLES; cycle = cycle + 1)
                if (multiply_cycle == cycle[3:0] && box_row(cycle, slot) >= 0 && box_row(cycle, slot) < 16)
                    in_base = 1'b1;
            if (in_base) begin
                base_part_sum_next = base_part_sum_next + {2'b00, box_values[8*slot +: 8]};
                base_part_square_next = base_part_square_next + {2'b00, box_squares[16*slot +: 16]};
            end
        end

        // Row v + 16 less row v for the differences of this cycle
        for (slot = 0; slot < DIFFERENCES; slot = slot + 1) begin
            difference_part_sum_next[9*slot +: 9] = {1'b0, box_values[8*(DIFFERENCES + slot) +: 8]} -
                                              {1'b0, box_values[8*slot +: 8]};
            difference_part_square_next[17*slot +: 17] = {1'b0, box_squares[16*(DIFFERENCES + slot) +: 16]} -
                                                   {1'b0, box_squares[16*slot +: 16]};
        end

        template_part_sum_next = 10'd0;
        template_part_square_next = 18'd0;
        for (slot = 0; slot < TEMPLATE_SLOTS; slot = slot + 1) begin
            template_part_sum_next = template_part_sum_next + {2'b00, template_values[8*slot +: 8]};
            template_part_square_next = template_part_square_next + {2'b00, template_squares[16*slot +: 16]};
        end
    end

    wire sum_clk;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (multiply_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_parts <= {PART_BITS*DY_PER_STEP{1'b0}};
            base_part_sum <= 10'd0;
            base_part_square <= 18'd0;
            difference_part_sum <= {9*DIFFERENCES{1'b0}};
            difference_part_square <= {17*DIFFERENCES{1'b0}};
            template_part_sum <= 10'd0;
            template_part_square <= 18'd0;
            sum_cycle <= 4'd0;
            sum_pass <= 4'd0;
            sum_first_column <= 1'b0;
            sum_last_column <= 1'b0;
        end else begin
            cross_parts <= cross_parts_next;
            base_part_sum <= base_part_sum_next;
            base_part_square <= base_part_square_next;
            difference_part_sum <= difference_part_sum_next;
            difference_part_square <= difference_part_square_next;
            template_part_sum <= template_part_sum_next;
            template_part_square <= template_part_square_next;
            sum_cycle <= multiply_cycle;
            sum_pass <= multiply_pass;
            sum_first_column <= multiply_first_column;
            sum_last_column <= multiply_last_column;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else if (clear) begin
            multiply_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            multiply_valid <= lane_active;
            sum_valid <= multiply_valid;
        end
    end

    // Accumulate stage
    wire cross_restart = sum_first_column && (sum_cycle < FIRST_TURN);
    wire base_restart = sum_first_column && (sum_cycle == 4'd0);
    wire template_restart = base_restart && (sum_pass == 4'd0);
    wire difference_step = (sum_cycle < DIFFERENCE_END);

    // The cross and difference accumulators are rings whose heads take this
    // cycle's offsets. A pair turns each ring back to where it started.
    reg [24*9-1:0]  cross_next;
    reg [13*8-1:0]  difference_sum_next;
    reg [21*8-1:0]  difference_square_next;

    always @* begin : rings
        integer offset;
        integer source;
        reg [23:0] cross_head;
        reg [12:0] sum_head;
        reg [20:0] square_head;
        for (offset = 0; offset < 9; offset = offset + 1) begin
            if (offset < 9 - DY_PER_STEP) begin
                cross_next[24*offset +: 24] = cross_acc[24*(offset + DY_PER_STEP) +: 24];
            end else begin
                cross_head = cross_restart ? 24'd0 : cross_acc[24*(offset + DY_PER_STEP - 9) +: 24];
                cross_next[24*offset +: 24] = cross_head +
                    {{(24-PART_BITS){1'b0}}, cross_parts[PART_BITS*(offset + DY_PER_STEP - 9) +: PART_BITS]};
            end
        end

        for (offset = 0; offset < 8; offset = offset + 1) begin
            if (offset < 8 - DIFFERENCES) begin
                difference_sum_next[13*offset +: 13] = difference_sum_acc[13*(offset + DIFFERENCES) +: 13];
                difference_square_next[21*offset +: 21] = difference_square_acc[21*(offset + DIFFERENCES) +: 21];
            end else begin
                source = offset + DIFFERENCES - 8;
                sum_head = sum_first_column ? 13'd0 : difference_sum_acc[13*source +: 13];
                square_head = sum_first_column ? 21'd0 : difference_square_acc[21*source +: 21];
                difference_sum_next[13*offset +: 13] = sum_head +
                    {{4{difference_part_sum[9*source + 8]}}, difference_part_sum[9*source +: 9]};
                difference_square_next[21*offset +: 21] = square_head +
                    {{4{difference_part_square[17*source + 16]}}, difference_part_square[17*source +: 17]};
            end
        end
    end

    wire accumulate_clk;

    clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always @(posedge accumulate_clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_acc <= {24*9{1'b0}};
            base_sum_acc <= 16'd0;
            base_square_acc <= 24'd0;
            difference_sum_acc <= {13*8{1'b0}};
            difference_square_acc <= {21*8{1'b0}};
            template_sum <= 16'd0;
            template_square <= 24'd0;
        end else begin
            cross_acc <= cross_next;
            base_sum_acc <= (base_restart ? 16'd0 : base_sum_acc) + {6'd0, base_part_sum};
            base_square_acc <= (base_restart ? 24'd0 : base_square_acc) + {6'd0, base_part_square};
            if (difference_step) begin
                difference_sum_acc <= difference_sum_next;
                difference_square_acc <= difference_square_next;
            end
            if (sum_pass == 4'd0) begin
                template_sum <= (template_restart ? 16'd0 : template_sum) + {6'd0, template_part_sum};
                template_square <= (template_restart ? 24'd0 : template_square) + {6'd0, template_part_square};
            end
        end
    end

    // Pass end: the copy follows the last accumulation
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_due <= 1'b0;
            copy_pass <= 4'd0;
        end else if (clear) begin
            copy_due <= 1'b0;
        end else if (sum_valid && sum_last_column && sum_cycle == LAST_CYCLE) begin
            copy_due <= 1'b1;
            copy_pass <= sum_pass;
        end else if (copy) begin
            copy_due <= 1'b0;
        end
    end

    // Output bank, shifted down as records are taken. The window sums of the
    // next offset are the current ones plus its two differences.
    wire bank_clk;

    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (copy | record_taken | skip_insert),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    always @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_cross <= {24*9{1'b0}};
            bank_difference_sum <= {13*8{1'b0}};
            bank_difference_square <= {21*8{1'b0}};
            bank_last_pass <= 1'b0;
            stats_wsum <= 16'd0;
            stats_wsq <= 24'd0;
            stats_tile <= 5'd0;
            stats_row <= 9'd0;
            stats_col <= 9'd0;
            stats_short <= 1'b0;
            stats_frame <= 8'd0;
            stats_outside <= 1'b0;
            stats_skip <= 1'b0;
            stats_first <= 1'b0;
            stats_last <= 1'b0;
            stats_dx <= 4'd0;
            stats_dy <= 4'd0;
        end else if (copy) begin
            bank_cross <= cross_acc;
            bank_difference_sum <= difference_sum_acc;
            bank_difference_square <= difference_square_acc;
            bank_last_pass <= (copy_pass == 4'd8);
            stats_wsum <= base_sum_acc;
            stats_wsq <= base_square_acc;
            stats_skip <= 1'b0;
            stats_first <= (copy_pass == 4'd0);
            stats_last <= 1'b0;
            stats_dx <= copy_pass - 4'd4;
            stats_dy <= 4'b1100;

            // The fetch side moves on to the next landmark before the last pass
            // is copied, so the descriptor is taken with the first pass.
            if (copy_pass == 4'd0) begin
                stats_tile <= fetch_tile;
                stats_row <= fetch_row;
                stats_col <= fetch_col;
                stats_short <= fetch_short;
                stats_frame <= fetch_frame;
                stats_outside <= fetch_outside;
            end
        end else if (skip_insert) begin
            stats_tile <= fetch_tile;
            stats_row <= fetch_row;
            stats_col <= fetch_col;
            stats_short <= fetch_short;
            stats_frame <= fetch_frame;
            stats_outside <= fetch_outside;
            stats_skip <= 1'b1;
            stats_first <= 1'b1;
            stats_last <= 1'b1;
            stats_dx <= 4'd0;
            stats_dy <= 4'd0;
        end else begin
            bank_cross <= {24'd0, bank_cross[24*9-1:24]};
            bank_difference_sum <= {13'd0, bank_difference_sum[13*8-1:13]};
            bank_difference_square <= {21'd0, bank_difference_square[21*8-1:21]};
            stats_wsum <= stats_wsum + {{3{bank_difference_sum[12]}}, bank_difference_sum[12:0]};
            stats_wsq <= stats_wsq + {{3{bank_difference_square[20]}}, bank_difference_square[20:0]};
            stats_first <= 1'b0;
            stats_last <= bank_last_pass && (stats_dy == 4'd3);
            stats_dy <= stats_dy + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            records_left <= 4'd0;
            stats_valid <= 1'b0;
        end else if (clear) begin
            records_left <= 4'd0;
            stats_valid <= 1'b0;
        end else if (copy) begin
            records_left <= 4'd9;
            stats_valid <= 1'b1;
        end else if (skip_insert) begin
            records_left <= 4'd1;
            stats_valid <= 1'b1;
        end else if (record_taken) begin
            records_left <= records_left - 4'd1;
            stats_valid <= (records_left != 4'd1);
        end
    end

    assign stats_tsum = template_sum;
    assign stats_tsq = template_square;
    assign stats_cross = bank_cross[23:0];

endmodule
