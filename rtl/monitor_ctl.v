// Analog monitor control. On the falling edge of mon_clk it raises START for
// one monitor cycle with SEL taken from monitor_select, waits for DONE low and
// then high, and captures CODE with the select used and a done count. A clk
// part takes the count, code and select once the count has been seen
// unchanged on two clk edges, and pulses monitor_done.
module monitor_ctl (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        mon_clk,
    input  wire        mon_rst_n,

    input  wire        monitor_enable,
    input  wire        monitor_select,

    output reg         mon_start,
    output reg         mon_select,
    input  wire [11:0] mon_code,
    input  wire        mon_done,

    output reg         monitor_done,
    output reg  [11:0] monitor_code,
    output reg         monitor_code_select,
    output reg  [7:0]  monitor_count
);

    localparam [1:0] IDLE      = 2'd0;
    localparam [1:0] WAIT_LOW  = 2'd1;
    localparam [1:0] WAIT_HIGH = 2'd2;

    reg  [1:0]  state;
    reg  [11:0] code_capture;
    reg         select_capture;
    reg  [7:0]  done_count;
    reg  [7:0]  count_sample;
    wire        count_update;

    // Conversion sequence on the monitor clock
    // DONE is not looked at before the first START, since its power-up state
    // is unknown.
    always @(negedge mon_clk or negedge mon_rst_n) begin
        if (!mon_rst_n) begin
            state      <= IDLE;
            mon_start  <= 1'b0;
            mon_select <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (monitor_enable) begin
                        state      <= WAIT_LOW;
                        mon_start  <= 1'b1;
                        mon_select <= monitor_select;
                    end
                end
                WAIT_LOW: begin
                    mon_start <= 1'b0;
                    if (!mon_done)
                        state <= WAIT_HIGH;
                end
                WAIT_HIGH: begin
                    if (mon_done)
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Code capture
    always @(negedge mon_clk or negedge mon_rst_n) begin
        if (!mon_rst_n) begin
            code_capture   <= 12'd0;
            select_capture <= 1'b0;
            done_count     <= 8'd0;
        end else if ((state == WAIT_HIGH) & mon_done) begin
            code_capture   <= mon_code;
            select_capture <= mon_select;
            done_count     <= done_count + 8'd1;
        end
    end

    // Transfer into clk
    // The monitor registers change once every eight clk cycles. We take them
    // only after the count has read the same on two clk edges, so a sample in
    // the cycle of a change is never used.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count_sample <= 8'd0;
        else
            count_sample <= done_count;
    end

    assign count_update = (count_sample == done_count) & (count_sample != monitor_count);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            monitor_done        <= 1'b0;
            monitor_code        <= 12'd0;
            monitor_code_select <= 1'b0;
            monitor_count       <= 8'd0;
        end else begin
            monitor_done <= count_update;
            if (count_update) begin
                monitor_code        <= code_capture;
                monitor_code_select <= select_capture;
                monitor_count       <= count_sample;
            end
        end
    end

endmodule
