// Host registers behind the SPI slave. An SPI request reads through a
// combinational mux in its own cycle and writes at the end of it. The pose
// passes from the shadow set (SPI) to the staged set on a commit, and from the
// staged set to the active set when a camera frame is accepted with a commit
// pending.
module regfile #(
    parameter LANES = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         request,
    input  wire         request_write,
    input  wire [6:0]   request_addr,
    input  wire [31:0]  request_data,
    output reg  [31:0]  read_data,

    input  wire         frame_start,
    input  wire         frame_map,
    input  wire         frame_discarded,
    input  wire         pixel_dropped,
    input  wire         result_sent,
    input  wire         frame_done,
    input  wire         matcher_idle,
    input  wire         frame_open,
    input  wire [7:0]   frame_count,

    input  wire         monitor_done,
    input  wire [11:0]  monitor_code,
    input  wire         monitor_code_select,
    input  wire [7:0]   monitor_count,

    output wire         matcher_soft_reset,
    output wire         pixel_soft_reset,
    output wire         monitor_enable,
    output wire         monitor_select,
    output reg  [31:0]  harris_threshold,
    output reg  [31:0]  var_floor,
    output reg  [15:0]  score_min,
    output wire [31:0]  pose_h0,
    output wire [31:0]  pose_h1,
    output wire [31:0]  pose_h2,
    output wire [31:0]  pose_h3,
    output wire [31:0]  pose_h4,
    output wire [31:0]  pose_h5,
    output wire [31:0]  pose_h6,
    output wire [31:0]  pose_h7,
    output wire [31:0]  pose_h8,
    output reg          irq
);

    localparam [6:0] ADDR_ID               = 7'h00;
    localparam [6:0] ADDR_CONTROL          = 7'h01;
    localparam [6:0] ADDR_STATUS           = 7'h02;
    localparam [6:0] ADDR_IRQ_STATUS       = 7'h03;
    localparam [6:0] ADDR_IRQ_ENABLE       = 7'h04;
    localparam [6:0] ADDR_HARRIS_THRESHOLD = 7'h05;
    localparam [6:0] ADDR_VAR_FLOOR        = 7'h06;
    localparam [6:0] ADDR_SCORE_MIN        = 7'h07;
    localparam [6:0] ADDR_POSE_COMMIT      = 7'h08;
    localparam [6:0] ADDR_ERRORS           = 7'h09;
    localparam [6:0] ADDR_DROP_COUNT       = 7'h0A;
    localparam [6:0] ADDR_MONITOR          = 7'h0B;
    localparam [6:0] ADDR_POSE_H0          = 7'h10;

    localparam [7:0] LANE_COUNT = LANES;

    // Reset pose, H8 down to H0
    localparam [287:0] POSE_RESET = {
        32'h4000_0000, 32'h0000_0000, 32'h0000_0000,
        32'h0000_0000, 32'h0000_4000, 32'h0000_0000,
        32'h0000_0000, 32'h0000_0000, 32'h0000_4000
    };

    reg  [3:0]   control;
    reg          monitor_single;
    reg  [3:0]   irq_status;
    reg  [3:0]   irq_enable;
    reg  [31:0]  host_harris_threshold;
    reg  [31:0]  host_var_floor;
    reg  [15:0]  host_score_min;
    reg          discarded;
    reg  [15:0]  discard_count;
    reg  [15:0]  drop_count;
    reg          monitor_valid;
    reg  [4:0]   results_sent;
    reg          pose_pending;
    reg  [7:0]   pose_sequence;
    reg  [287:0] staged_pose;
    reg  [287:0] active_pose;
    wire [287:0] shadow_pose;
    wire [31:0]  status_word;
    wire [31:0]  monitor_word;
    wire         write;
    wire         commit;
    wire         pose_apply;
    wire         errors_clear;
    wire [3:0]   irq_clear;
    wire [3:0]   irq_set;
    wire         staged_clk;
    wire         active_clk;

    assign write        = request & request_write;
    assign commit       = write & (request_addr == ADDR_POSE_COMMIT);
    assign pose_apply   = frame_start & ~frame_map & pose_pending;
    assign errors_clear = write & (request_addr == ADDR_ERRORS) & request_data[0];

    // Read mux
    assign status_word  = {3'd0, results_sent, frame_count, pose_sequence, 5'd0, frame_open, pose_pending, ~matcher_idle};
    assign monitor_word = {8'd0, monitor_count, monitor_valid, 2'd0, monitor_code_select, monitor_code};

    always @(*) begin
        case (request_addr)
            ADDR_ID:               read_data = {16'h4B54, LANE_COUNT, 8'h02};
            ADDR_CONTROL:          read_data = {26'd0, monitor_single, 1'b0, control};
            ADDR_STATUS:           read_data = status_word;
            ADDR_IRQ_STATUS:       read_data = {28'd0, irq_status};
            ADDR_IRQ_ENABLE:       read_data = {28'd0, irq_enable};
            ADDR_HARRIS_THRESHOLD: read_data = host_harris_threshold;
            ADDR_VAR_FLOOR:        read_data = host_var_floor;
            ADDR_SCORE_MIN:        read_data = {16'd0, host_score_min};
            ADDR_ERRORS:           read_data = {discard_count, 15'd0, discarded};
            ADDR_DROP_COUNT:       read_data = {16'd0, drop_count};
            ADDR_MONITOR:          read_data = monitor_word;
            7'h10:                 read_data = shadow_pose[31:0];
            7'h11:                 read_data = shadow_pose[63:32];
            7'h12:                 read_data = shadow_pose[95:64];
            7'h13:                 read_data = shadow_pose[127:96];
            7'h14:                 read_data = shadow_pose[159:128];
            7'h15:                 read_data = shadow_pose[191:160];
            7'h16:                 read_data = shadow_pose[223:192];
            7'h17:                 read_data = shadow_pose[255:224];
            7'h18:                 read_data = shadow_pose[287:256];
            default:               read_data = 32'd0;
        endcase
    end

    // Control
    // In single mode the conversion's own monitor_done clears monitor_enable,
    // five edges before the monitor controller looks at it for the next start.
    // A host write to CONTROL in the same cycle wins.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control        <= 4'd0;
            monitor_single <= 1'b0;
        end else if (write & (request_addr == ADDR_CONTROL)) begin
            control        <= request_data[3:0];
            monitor_single <= request_data[5];
        end else if (monitor_done & monitor_single) begin
            control[2]     <= 1'b0;
        end
    end

    // Configuration
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable            <= 4'd0;
            host_harris_threshold <= 32'h0001_0000;
            host_var_floor        <= 32'h0004_0000;
            host_score_min        <= 16'h4000;
        end else if (write) begin
            if (request_addr == ADDR_IRQ_ENABLE)
                irq_enable <= request_data[3:0];
            if (request_addr == ADDR_HARRIS_THRESHOLD)
                host_harris_threshold <= request_data;
            if (request_addr == ADDR_VAR_FLOOR)
                host_var_floor <= request_data;
            if (request_addr == ADDR_SCORE_MIN)
                host_score_min <= request_data[15:0];
        end
    end

    // Thresholds of the matcher, taken when a camera frame is accepted, so
    // that every tile and landmark of a frame is judged with one value
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            harris_threshold <= 32'h0001_0000;
            var_floor        <= 32'h0004_0000;
            score_min        <= 16'h4000;
        end else if (frame_start & ~frame_map) begin
            harris_threshold <= host_harris_threshold;
            var_floor        <= host_var_floor;
            score_min        <= host_score_min;
        end
    end

    assign matcher_soft_reset = control[0];
    assign pixel_soft_reset   = control[1];
    assign monitor_enable     = control[2];
    assign monitor_select     = control[3];

    // Interrupts
    // A bit set by hardware in the cycle of its clearing write stays set,
    // so the set term is applied after the clear.
    assign irq_clear = (write & (request_addr == ADDR_IRQ_STATUS)) ? request_data[3:0] : 4'd0;
    assign irq_set   = {pose_apply, monitor_done, frame_discarded, frame_done};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 4'd0;
            irq        <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            irq        <= |(irq_status & irq_enable);
        end
    end

    // Discarded frames
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discarded     <= 1'b0;
            discard_count <= 16'd0;
        end else if (errors_clear) begin
            discarded     <= frame_discarded;
            discard_count <= {15'd0, frame_discarded};
        end else if (frame_discarded) begin
            discarded     <= 1'b1;
            discard_count <= discard_count + {15'd0, ~&discard_count};
        end
    end

    // Dropped pixels
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drop_count <= 16'd0;
        else if (write & (request_addr == ADDR_DROP_COUNT))
            drop_count <= {15'd0, pixel_dropped};
        else if (pixel_dropped)
            drop_count <= drop_count + {15'd0, ~&drop_count};
    end

    // Monitor reading valid
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            monitor_valid <= 1'b0;
        else if (monitor_done)
            monitor_valid <= 1'b1;
    end

    // Results sent in this frame
    // The count also returns to 0 under the matcher reset, which drops the
    // frame whose results it was counting.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            results_sent <= 5'd0;
        else if (matcher_soft_reset | (frame_start & ~frame_map))
            results_sent <= 5'd0;
        else if (result_sent)
            results_sent <= results_sent + 5'd1;
    end

    // Shadow pose, one gated word per address
    // The pose gates are held open during reset so that the nonzero reset
    // values also load where the reset has no falling edge, as in a two-state
    // simulation that starts in reset.
    genvar k;
    generate
        for (k = 0; k < 9; k = k + 1) begin : g_shadow
            wire       word_clk;
            reg [31:0] word;

            clock_gate u_word_gate (
                .clk         (clk),
                .enable      (~rst_n | (write & (request_addr == ADDR_POSE_H0 + k))),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk or negedge rst_n) begin
                if (!rst_n)
                    word <= POSE_RESET[32 * k +: 32];
                else
                    word <= request_data;
            end

            assign shadow_pose[32 * k +: 32] = word;
        end
    endgenerate

    // Staged pose
    clock_gate u_staged_gate (
        .clk         (clk),
        .enable      (~rst_n | commit),
        .test_enable (scan_en),
        .gated_clk   (staged_clk)
    );

    always @(posedge staged_clk or negedge rst_n) begin
        if (!rst_n)
            staged_pose <= POSE_RESET;
        else
            staged_pose <= shadow_pose;
    end

    // Active pose
    // A commit in the cycle of a frame start loads the staged set while the
    // old staged set goes active, and pose_pending stays set for the next frame.
    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (~rst_n | pose_apply),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n)
            active_pose <= POSE_RESET;
        else
            active_pose <= staged_pose;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pose_pending  <= 1'b0;
            pose_sequence <= 8'd0;
        end else begin
            pose_pending  <= commit | (pose_pending & ~pose_apply);
            pose_sequence <= pose_sequence + {7'd0, pose_apply};
        end
    end

    assign pose_h0 = active_pose[31:0];
    assign pose_h1 = active_pose[63:32];
    assign pose_h2 = active_pose[95:64];
    assign pose_h3 = active_pose[127:96];
    assign pose_h4 = active_pose[159:128];
    assign pose_h5 = active_pose[191:160];
    assign pose_h6 = active_pose[223:192];
    assign pose_h7 = active_pose[255:224];
    assign pose_h8 = active_pose[287:256];

endmodule
