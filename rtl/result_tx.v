// Result port. Results wait in a four-word FIFO, and the serializer loads the
// head word's bytes one at a time on the clk edges where res_clk rises. The
// port registers take each byte a quarter res_clk period later on
// res_phase_clk. The head word leaves the FIFO as its last byte is loaded, and
// one res_clk cycle with res_valid low follows every result.
module result_tx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        scan_en,

    input  wire        result_valid,
    output wire        result_ready,
    input  wire [63:0] result_word,

    input  wire        res_clk_div,
    output reg         result_sent,
    output wire        tx_empty,

    input  wire        res_phase_clk,
    input  wire        res_rst_n,
    output wire [7:0]  res_data,
    output wire        res_valid,
    output wire        res_last
);

    reg  [63:0] entry_0;
    reg  [63:0] entry_1;
    reg  [63:0] entry_2;
    reg  [63:0] entry_3;
    reg  [2:0]  write_ptr;
    reg  [2:0]  read_ptr;
    reg  [2:0]  byte_index;
    reg  [7:0]  byte_q;
    reg         byte_valid;
    reg         byte_last;
    reg  [7:0]  res_data_q;
    reg         res_valid_q;
    reg         res_last_q;
    reg  [63:0] head_word;
    reg  [7:0]  head_byte;
    wire        fifo_empty;
    wire        fifo_full;
    wire        push;
    wire        step;
    wire        pop;
    wire        entry_0_clk;
    wire        entry_1_clk;
    wire        entry_2_clk;
    wire        entry_3_clk;

    // FIFO pointers
    assign fifo_empty   = (write_ptr == read_ptr);
    assign fifo_full    = (write_ptr[1:0] == read_ptr[1:0]) & (write_ptr[2] != read_ptr[2]);
    assign result_ready = ~fifo_full;
    assign push         = result_valid & ~fifo_full;

    // res_clk rises on the next edge when its divider is low now
    assign step = ~res_clk_div;
    assign pop  = step & ~byte_last & ~fifo_empty & (byte_index == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
        end else if (clear) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
        end else begin
            write_ptr <= write_ptr + {2'd0, push};
            read_ptr  <= read_ptr + {2'd0, pop};
        end
    end

    // FIFO entries
    clock_gate u_entry_0_gate (
        .clk         (clk),
        .enable      (push & (write_ptr[1:0] == 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (entry_0_clk)
    );

    clock_gate u_entry_1_gate (
        .clk         (clk),
        .enable      (push & (write_ptr[1:0] == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (entry_1_clk)
    );

    clock_gate u_entry_2_gate (
        .clk         (clk),
        .enable      (push & (write_ptr[1:0] == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (entry_2_clk)
    );

    clock_gate u_entry_3_gate (
        .clk         (clk),
        .enable      (push & (write_ptr[1:0] == 2'd3)),
        .test_enable (scan_en),
        .gated_clk   (entry_3_clk)
    );

    always @(posedge entry_0_clk or negedge rst_n) begin
        if (!rst_n)
            entry_0 <= 64'd0;
        else
            entry_0 <= result_word;
    end

    always @(posedge entry_1_clk or negedge rst_n) begin
        if (!rst_n)
            entry_1 <= 64'd0;
        else
            entry_1 <= result_word;
    end

    always @(posedge entry_2_clk or negedge rst_n) begin
        if (!rst_n)
            entry_2 <= 64'd0;
        else
            entry_2 <= result_word;
    end

    always @(posedge entry_3_clk or negedge rst_n) begin
        if (!rst_n)
            entry_3 <= 64'd0;
        else
            entry_3 <= result_word;
    end

    // Head byte
    always @(*) begin
        case (read_ptr[1:0])
            2'd0:    head_word = entry_0;
            2'd1:    head_word = entry_1;
            2'd2:    head_word = entry_2;
            default: head_word = entry_3;
        endcase
    end

    always @(*) begin
        case (byte_index)
            3'd0:    head_byte = head_word[7:0];
            3'd1:    head_byte = head_word[15:8];
            3'd2:    head_byte = head_word[23:16];
            3'd3:    head_byte = head_word[31:24];
            3'd4:    head_byte = head_word[39:32];
            3'd5:    head_byte = head_word[47:40];
            3'd6:    head_byte = head_word[55:48];
            default: head_byte = head_word[63:56];
        endcase
    end

    // Serializer
    // After a last byte the next step only lowers byte_valid, which gives the
    // gap between results.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_q      <= 8'd0;
            byte_valid  <= 1'b0;
            byte_last   <= 1'b0;
            byte_index  <= 3'd0;
            result_sent <= 1'b0;
        end else if (clear) begin
            byte_valid  <= 1'b0;
            byte_last   <= 1'b0;
            byte_index  <= 3'd0;
            result_sent <= 1'b0;
        end else begin
            result_sent <= pop;
            if (step & byte_last) begin
                byte_valid <= 1'b0;
                byte_last  <= 1'b0;
            end else if (step & ~fifo_empty) begin
                byte_q     <= head_byte;
                byte_valid <= 1'b1;
                byte_last  <= (byte_index == 3'd7);
                byte_index <= byte_index + 3'd1;
            end
        end
    end

    assign tx_empty = fifo_empty & ~byte_valid;

    // Port registers
    always @(posedge res_phase_clk or negedge res_rst_n) begin
        if (!res_rst_n) begin
            res_data_q  <= 8'd0;
            res_valid_q <= 1'b0;
            res_last_q  <= 1'b0;
        end else begin
            res_data_q  <= byte_q;
            res_valid_q <= byte_valid;
            res_last_q  <= byte_last;
        end
    end

    assign res_valid = res_valid_q;
    assign res_last  = res_last_q;

    // Result pads through the scan output muxes
    scan_out_mux u_scan_mux_0 (
        .functional (res_data_q[0]),
        .scan_en    (scan_en),
        .out        (res_data[0])
    );

    scan_out_mux u_scan_mux_1 (
        .functional (res_data_q[1]),
        .scan_en    (scan_en),
        .out        (res_data[1])
    );

    scan_out_mux u_scan_mux_2 (
        .functional (res_data_q[2]),
        .scan_en    (scan_en),
        .out        (res_data[2])
    );

    scan_out_mux u_scan_mux_3 (
        .functional (res_data_q[3]),
        .scan_en    (scan_en),
        .out        (res_data[3])
    );

    scan_out_mux u_scan_mux_4 (
        .functional (res_data_q[4]),
        .scan_en    (scan_en),
        .out        (res_data[4])
    );

    scan_out_mux u_scan_mux_5 (
        .functional (res_data_q[5]),
        .scan_en    (scan_en),
        .out        (res_data[5])
    );

    scan_out_mux u_scan_mux_6 (
        .functional (res_data_q[6]),
        .scan_en    (scan_en),
        .out        (res_data[6])
    );

    scan_out_mux u_scan_mux_7 (
        .functional (res_data_q[7]),
        .scan_en    (scan_en),
        .out        (res_data[7])
    );

endmodule
