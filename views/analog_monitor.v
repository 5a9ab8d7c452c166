// Behavioral model of the analog monitor. A START seen on a rising CLK begins a
// conversion: DONE falls on that edge and rises 12 cycles later with the fixed
// code for the SEL taken at the start. Every register that the outputs depend on
// is loaded on the start edge, so the model needs no reset.
module analog_monitor (
    input  wire        CLK,
    input  wire        START,
    input  wire        SEL,
    output reg  [11:0] CODE,
    output reg         DONE
);

    localparam [11:0] TEMPERATURE_CODE = 12'h5A3;
    localparam [11:0] SUPPLY_CODE      = 12'hA5C;
    localparam [3:0]  LAST_CYCLE       = 4'd11;

    reg       busy;
    reg       selected;
    reg [3:0] remaining;

    always @(posedge CLK) begin
        if (START) begin
            busy      <= 1'b1;
            selected  <= SEL;
            remaining <= LAST_CYCLE;
            DONE      <= 1'b0;
        end else if (busy) begin
            if (remaining == 4'd0) begin
                busy <= 1'b0;
                DONE <= 1'b1;
                CODE <= selected ? SUPPLY_CODE : TEMPERATURE_CODE;
            end else begin
                remaining <= remaining - 4'd1;
            end
        end
    end

endmodule
