// Directed chip tests: frames across rst_n, SPI after reset and threshold writes during a frame
`timescale 1ns/1ps

module directed_tb;

    // Registers
    localparam logic [6:0] ID               = 7'h00;
    localparam logic [6:0] CONTROL          = 7'h01;
    localparam logic [6:0] STATUS           = 7'h02;
    localparam logic [6:0] IRQ_STATUS       = 7'h03;
    localparam logic [6:0] IRQ_ENABLE       = 7'h04;
    localparam logic [6:0] HARRIS_THRESHOLD = 7'h05;
    localparam logic [6:0] VAR_FLOOR        = 7'h06;
    localparam logic [6:0] SCORE_MIN        = 7'h07;
    localparam logic [6:0] POSE_COMMIT      = 7'h08;
    localparam logic [6:0] ERRORS           = 7'h09;
    localparam logic [6:0] DROP_COUNT       = 7'h0A;
    localparam logic [6:0] POSE_H0          = 7'h10;

    localparam logic [31:0] ID_VALUE = 32'h4B54_0C02;

    // Registers that hold what is written, with their reset values
    localparam int HELD_COUNT = 14;
    localparam logic [6:0] HELD_ADDRESS [HELD_COUNT] = '{
        CONTROL, IRQ_ENABLE, HARRIS_THRESHOLD, VAR_FLOOR, SCORE_MIN,
        7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17, 7'h18
    };
    localparam logic [31:0] HELD_RESET [HELD_COUNT] = '{
        32'd0, 32'd0, 32'h0001_0000, 32'h0004_0000, 32'h0000_4000,
        32'h0000_4000, 32'd0, 32'd0, 32'd0, 32'h0000_4000, 32'd0, 32'd0, 32'd0, 32'h4000_0000
    };

    // Result fields: the frame count, and those kept for a tile whose values
    // are not specified (tile, reserved, short_frame and frame)
    localparam logic [63:0] FRAME_FIELD = 64'hFF00_0000_0000_0000;
    localparam logic [63:0] PARTIAL_FIELDS = 64'hFFF0_0000_007C_0000;

    // Pins
    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       pix_clk = 1'b0;
    logic [7:0] pix_data = 8'h00;
    logic       pix_fv = 1'b0;
    logic       pix_lv = 1'b0;
    logic       map_sel = 1'b0;
    logic       spi_sclk = 1'b0;
    logic       spi_cs_n = 1'b1;
    logic       spi_mosi = 1'b0;
    wire        spi_miso;
    wire        irq;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    wire  [7:0] res_data;
    wire        res_valid;
    wire        res_last;
    wire        res_clk;

    kauri_trn dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pix_clk   (pix_clk),
        .pix_data  (pix_data),
        .pix_fv    (pix_fv),
        .pix_lv    (pix_lv),
        .map_sel   (map_sel),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .res_data  (res_data),
        .res_valid (res_valid),
        .res_last  (res_last),
        .res_clk   (res_clk)
    );

    // Core clock
    real period_ns = 8.333;
    real clk_half = 4.1665;
    real clk_period = 8.333;

    always #(clk_half) clk = ~clk;

    // Pixel clock at 100 MHz. Port inputs change on pix_strobe, 2 ns after
    // the rising edge, inside the port's input delay window.
    logic pix_strobe = 1'b0;

    always begin
        pix_clk = 1'b1;
        #(2.0);
        pix_strobe = 1'b1;
        #(3.0);
        pix_clk = 1'b0;
        pix_strobe = 1'b0;
        #(5.0);
    end

    // Run state
    string test_name = "frame_at_reset";
    int    error_count = 0;

    function automatic void fail(input string message);
        error_count = error_count + 1;
        $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
    endfunction

    function automatic string describe(input logic [63:0] word);
        return $sformatf("%016h (tile %0d r %0d c %0d d(%0d,%0d) score %0d flags %06b frame %0d)",
                         word, word[22:18], word[17:9], word[8:0], $signed(word[26:23]), $signed(word[30:27]),
                         word[46:31], word[52:47], word[63:56]);
    endfunction

    // Result port monitor: every whole result is kept with its arrival time
    logic [63:0] result_word [$];
    real         result_time [$];
    int          results_received = 0;
    logic [63:0] assembled = 64'd0;
    int          byte_count = 0;

    always @(negedge rst_n)
        byte_count = 0;

    always @(posedge res_clk)
        if (rst_n) begin
            if (res_last && !res_valid)
                fail("res_last without res_valid");
            if (res_valid) begin
                assembled[byte_count * 8 +: 8] = res_data;
                byte_count = byte_count + 1;
                if (res_last) begin
                    if (byte_count != 8)
                        fail($sformatf("res_last on byte %0d", byte_count - 1));
                    else begin
                        result_word.push_back(assembled);
                        result_time.push_back($realtime);
                        results_received = results_received + 1;
                    end
                    byte_count = 0;
                end else if (byte_count == 8) begin
                    fail("eighth byte without res_last");
                    byte_count = 0;
                end
            end else if (byte_count != 0) begin
                fail($sformatf("res_valid fell after %0d bytes", byte_count));
                byte_count = 0;
            end
        end

    task automatic wait_results(input int count, input real limit_us, input string what, output logic arrived);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        while (results_received < count && $realtime < deadline)
            #(50.0);
        arrived = results_received >= count;
        if (!arrived)
            fail($sformatf("%s: %0d of 32 results after %0.0f us", what, 32 - (count - results_received), limit_us));
        #(100.0);
    endtask

    // SRAM accesses, counted by the probes bound at the end of this file.
    // Macros are numbered as in the chip testbench: map banks 0 to 3, line
    // buffer lanes, template halves, window buffers.
    localparam int SRAM_MACROS = 12;
    localparam int WINDOW_BUFFER = 10;

    string  sram_name [SRAM_MACROS] = '{
        "map bank 0", "map bank 1", "map bank 2", "map bank 3",
        "line buffer lane 0", "line buffer lane 1", "line buffer lane 2", "line buffer lane 3",
        "template half 0", "template half 1", "window buffer 0", "window buffer 1"
    };
    int     sram_probes = 0;
    longint sram_reads [SRAM_MACROS];
    longint sram_writes [SRAM_MACROS];
    longint idle_accesses [SRAM_MACROS];
    longint idle_marked [SRAM_MACROS];
    real    window_write_first = -1.0;
    real    window_write_last = -1.0;

    // STATUS.busy is taken inside the chip, because a register read cannot
    // place the start of idle to the cycle. It is sampled on the falling clk
    // edge, so that a probe sees the state of the cycle that ends at its edge.
    logic matcher_idle_before_edge = 1'b0;

    always @(negedge clk)
        matcher_idle_before_edge = dut.u_core.u_regfile.matcher_idle;

    function automatic void mark_idle_accesses();
        for (int k = 0; k < SRAM_MACROS; k++)
            idle_marked[k] = idle_accesses[k];
    endfunction

    function automatic longint idle_accesses_since();
        longint total = 0;
        for (int k = 0; k < SRAM_MACROS; k++)
            total = total + idle_accesses[k] - idle_marked[k];
        return total;
    endfunction

    function automatic longint window_writes();
        return sram_writes[WINDOW_BUFFER] + sram_writes[WINDOW_BUFFER + 1];
    endfunction

    // SPI host, mode 0 at 20 MHz: one process drives every transaction, so
    // that the many call sites stay small. spi_lead is the time from the
    // fall of spi_cs_n to the first rising spi_sclk edge.
    localparam real SPI_HALF = 25.0;
    localparam real SPI_DRIVE = 5.0;
    localparam real SPI_GAP = 60.0;
    localparam real FORTIETH_EDGE = SPI_HALF + 39.0 * 2.0 * SPI_HALF;

    logic        spi_request = 1'b0;
    logic [47:0] spi_outgoing = 48'd0;
    logic [47:0] spi_incoming = 48'd0;
    int          spi_edges = 0;
    real         spi_lead = SPI_HALF;

    always begin
        wait (spi_request);
        spi_incoming = 48'd0;
        spi_cs_n = 1'b0;
        spi_mosi = spi_outgoing[47];
        #(spi_lead);
        for (int k = 0; k < spi_edges; k++) begin
            spi_sclk = 1'b1;
            spi_incoming[47 - k] = spi_miso;
            #(SPI_HALF);
            spi_sclk = 1'b0;
            #(SPI_DRIVE);
            if (k < spi_edges - 1) begin
                spi_mosi = k < 47 ? spi_outgoing[46 - k] : 1'b0;
                #(SPI_HALF - SPI_DRIVE);
            end
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        spi_request = 1'b0;
    end

    // spi_miso must stay 0 while miso_quiet is set
    logic miso_quiet = 1'b0;

    always @(spi_miso or miso_quiet)
        if (miso_quiet && spi_miso !== 1'b0)
            fail("spi_miso is 1 during a transaction that must be ignored");

    task automatic spi_transfer(input logic [7:0] command, input logic [31:0] data, input int edges,
                                input real lead, output logic [31:0] received);
        spi_outgoing = command[7] ? {command, 40'd0} : {command, data, 8'd0};
        spi_edges = edges;
        spi_lead = lead;
        spi_request = 1'b1;
        wait (!spi_request);
        received = spi_incoming[31:0];
        if (command[7] && edges >= 16 && spi_incoming[47:32] != 16'd0 && !miso_quiet)
            fail($sformatf("spi_miso not 0 during the command and dummy bytes of a read of 0x%02h", command[6:0]));
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [31:0] value, input real gap = SPI_GAP);
        logic [31:0] ignored;
        spi_transfer({1'b0, address}, value, 40, SPI_HALF, ignored);
        #(gap);
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
        spi_transfer({1'b1, address}, 32'd0, 48, SPI_HALF, value);
        #(SPI_GAP);
    endtask

    task automatic expect_reg(input logic [6:0] address, input logic [31:0] expected, input logic [31:0] fields,
                              input string what);
        logic [31:0] value;
        reg_read(address, value);
        if (((value ^ expected) & fields) != 32'd0)
            fail($sformatf("%s: register 0x%02h reads %08h, expected %08h in %08h", what, address, value,
                           expected, fields));
    endtask

    // STATUS frame count, with busy and frame_open
    task automatic expect_frame_count(input int frame, input string what);
        expect_reg(STATUS, {8'd0, frame[7:0], 16'd0}, 32'h00FF_0005, what);
    endtask

    // Pixel port driver: a frame is requested with drive_request. With
    // drive_opened the test has raised pix_fv itself, at a moment of its own.
    localparam int LINE_GAP = 4;
    localparam int FRAME_GAP = 4;

    localparam int IDLE = 0;
    localparam int BLANK = 1;
    localparam int LINE = 2;
    localparam int TAIL = 3;

    logic [8:0]  frame_pixel [0:262144];
    logic [11:0] frame_length [0:512];
    int          frame_rows = 0;
    int          frame_pixels = 0;

    logic drive_request = 1'b0;
    logic drive_opened = 1'b0;
    logic drive_map_sel = 1'b0;
    int   drive_rows = 0;
    int   drive_state = IDLE;
    int   drive_count = 0;
    int   drive_index = 0;
    int   drive_column = 0;
    int   current_row = -1;
    real  row_start_time [0:511];
    real  row_end_time [0:511];

    always @(posedge pix_strobe)
        case (drive_state)
            IDLE:
                if (drive_request) begin
                    if (!drive_opened) begin
                        pix_fv = 1'b1;
                        map_sel = drive_map_sel;
                    end
                    current_row = 0;
                    drive_index = 0;
                    drive_count = 1;
                    drive_state = BLANK;
                end
            BLANK:
                if (drive_count > 0)
                    drive_count = drive_count - 1;
                else if (current_row == drive_rows) begin
                    pix_fv = 1'b0;
                    map_sel = 1'b0;
                    drive_count = FRAME_GAP;
                    drive_state = TAIL;
                end else begin
                    row_start_time[current_row] = $realtime;
                    pix_lv = 1'b1;
                    pix_data = frame_pixel[drive_index][7:0];
                    drive_index = drive_index + 1;
                    drive_column = 1;
                    drive_state = LINE;
                end
            LINE:
                if (drive_column == frame_length[current_row]) begin
                    pix_lv = 1'b0;
                    pix_data = 8'h00;
                    row_end_time[current_row] = $realtime;
                    current_row = current_row + 1;
                    drive_count = LINE_GAP - 1;
                    drive_state = BLANK;
                end else begin
                    pix_data = frame_pixel[drive_index][7:0];
                    drive_index = drive_index + 1;
                    drive_column = drive_column + 1;
                end
            TAIL:
                if (drive_count > 1)
                    drive_count = drive_count - 1;
                else begin
                    current_row = -1;
                    drive_request = 1'b0;
                    drive_state = IDLE;
                end
            default:
                drive_state = IDLE;
        endcase

    // Sends the loaded frame, closed after rows lines when rows >= 0
    task automatic send_frame(input logic is_map, input int rows = -1);
        drive_map_sel = is_map;
        drive_rows = rows < 0 || rows > frame_rows ? frame_rows : rows;
        drive_request = 1'b1;
        wait (!drive_request);
    endtask

    // Case files
    logic [32:0] file_value [0:8];
    logic [63:0] expected_word [0:31];
    logic [1:0]  expected_mask [0:31];

    function automatic string case_file(input string case_name, input string file);
        return {"tests/cases/", case_name, "/", file};
    endfunction

    task automatic load_frame(input string case_name, input int index);
        int total;
        for (int k = 0; k <= 262144; k++)
            frame_pixel[k] = 9'h100;
        for (int k = 0; k <= 512; k++)
            frame_length[k] = 12'd0;
        $readmemh(case_file(case_name, $sformatf("frame_%0d.lines", index)), frame_length);
        $readmemh(case_file(case_name, $sformatf("frame_%0d.hex", index)), frame_pixel);
        frame_rows = 0;
        total = 0;
        while (frame_rows < 512 && frame_length[frame_rows] != 12'd0) begin
            total = total + frame_length[frame_rows];
            frame_rows = frame_rows + 1;
        end
        frame_pixels = total;
        if (total == 0 || total > 262144 || frame_pixel[total - 1][8] || !frame_pixel[total][8])
            fail($sformatf("%s frame %0d: files missing or sizes disagree (%0d rows, %0d pixels)",
                           case_name, index, frame_rows, total));
    endtask

    task automatic send_map(input string case_name);
        for (int k = 0; k <= 262144; k++)
            frame_pixel[k] = 9'h100;
        $readmemh(case_file(case_name, "map.hex"), frame_pixel);
        if (frame_pixel[16383][8] || !frame_pixel[16384][8])
            fail($sformatf("%s: map.hex missing or not 128 x 128", case_name));
        for (int k = 0; k <= 512; k++)
            frame_length[k] = k < 128 ? 12'd128 : 12'd0;
        frame_rows = 128;
        frame_pixels = 16384;
        send_frame(1'b1);
    endtask

    // count values of a file of one hex word a line
    task automatic load_values(input string path, input int count);
        for (int k = 0; k < 9; k++)
            file_value[k] = 33'h1_0000_0000;
        $readmemh(path, file_value);
        for (int k = 0; k < count; k++)
            if (file_value[k][32])
                fail($sformatf("%s missing or short", path));
    endtask

    task automatic configure(input string case_name);
        load_values(case_file(case_name, "config.hex"), 3);
        reg_write(HARRIS_THRESHOLD, file_value[0][31:0]);
        reg_write(VAR_FLOOR, file_value[1][31:0]);
        reg_write(SCORE_MIN, file_value[2][31:0]);
    endtask

    task automatic set_pose(input string case_name, input int index);
        load_values(case_file(case_name, $sformatf("pose_%0d.hex", index)), 9);
        for (int k = 0; k < 9; k++)
            reg_write(POSE_H0 + k[6:0], file_value[k][31:0]);
        reg_write(POSE_COMMIT, 32'd0);
    endtask

    task automatic load_expected(input string case_name, input int index);
        for (int k = 0; k < 32; k++) begin
            expected_word[k] = 64'hFFFF_FFFF_FFFF_FFFF;
            expected_mask[k] = 2'd2;
        end
        $readmemh(case_file(case_name, $sformatf("expected_%0d.hex", index)), expected_word);
        $readmemh(case_file(case_name, $sformatf("expected_%0d.mask", index)), expected_mask);
        for (int k = 0; k < 32; k++)
            if (expected_word[k] == 64'hFFFF_FFFF_FFFF_FFFF || expected_mask[k] > 2'd1)
                fail($sformatf("%s expected %0d: file missing or short at %0d", case_name, index, k));
    endtask

    // The 32 results from first on against the loaded expected words, with
    // the frame count in their frame field
    task automatic check_results(input int first, input int frame, input string what);
        logic [63:0] expected;
        logic [63:0] fields;
        int wrong;
        wrong = 0;
        for (int k = 0; k < 32; k++) begin
            expected = expected_word[k];
            expected[63:56] = frame[7:0];
            fields = expected_mask[k][0] ? 64'hFFFF_FFFF_FFFF_FFFF : PARTIAL_FIELDS;
            if (first + k >= results_received) begin
                fail($sformatf("%s: result %0d missing", what, k));
                return;
            end
            if (((result_word[first + k] ^ expected) & fields) != 64'd0) begin
                if (wrong < 4)
                    fail($sformatf("%s, result %0d: got %s, expected %s", what, k, describe(result_word[first + k]),
                                   describe(expected)));
                wrong = wrong + 1;
            end
        end
        if (wrong > 4)
            fail($sformatf("%s: %0d results differ in all", what, wrong));
    endtask

    // The results of a frame whose tiles are all short
    task automatic check_short_results(input int first, input int frame, input string what);
        logic [63:0] expected;
        for (int k = 0; k < 32; k++) begin
            expected = {frame[7:0], 3'b000, 6'b100001, 16'd0, 4'd0, 4'd0, k[4:0], 18'd0};
            if (first + k >= results_received) begin
                fail($sformatf("%s: result %0d missing", what, k));
                return;
            end
            if (result_word[first + k] != expected) begin
                fail($sformatf("%s, result %0d: got %s, expected %s", what, k, describe(result_word[first + k]),
                               describe(expected)));
                return;
            end
        end
    endtask

    // Resets

    task automatic bring_up();
        real previous_edge;
        rst_n = 1'b0;
        #(200.0);
        @(posedge clk);
        previous_edge = $realtime;
        @(posedge clk);
        clk_period = $realtime - previous_edge;
        #(1.0);
        rst_n = 1'b1;
        #(100.0);
    endtask

    // rst_n rises phase ns after a rising clk edge, and an SPI transaction
    // starts offset ns from that rise (before it when negative)
    task automatic transaction_near_release(input logic [7:0] command, input logic [31:0] data, input int edges,
                                            input real phase, input real offset, input real lead,
                                            output logic [31:0] received);
        int ahead;
        real release_delay;
        rst_n = 1'b0;
        #(100.0);
        @(posedge clk);
        ahead = offset < 0.0 ? int'($ceil((1.0 - offset) / clk_period)) : 0;
        release_delay = ahead * clk_period + phase;
        fork
            begin
                #(release_delay);
                rst_n = 1'b1;
            end
            begin
                #(release_delay + offset);
                spi_transfer(command, data, edges, lead, received);
            end
        join
        #(SPI_GAP);
    endtask

    // Frames across rst_n

    // A camera frame of the workload at full rate, with rst_n low for width
    // ns from into_us into row reset_row. map_sel is held at map_level from
    // row 1 to the frame's end. Nothing may come of the frame, and the next
    // frame must be matched against the map as it was.
    task automatic frame_across_reset(input int reset_row, input real into_us, input real width,
                                      input logic map_level, input string what);
        int release_mark;
        logic arrived;
        load_frame("workload", 2);
        release_mark = results_received;
        fork
            send_frame(1'b0);
            begin
                wait (current_row >= 1);
                map_sel = map_level;
                wait (current_row >= reset_row);
                #(into_us * 1000.0);
                rst_n = 1'b0;
                #(width);
                rst_n = 1'b1;
                release_mark = results_received;
                $display("%s: rst_n low for %0.0f ns in row %0d, released at %0.3f us with map_sel %b", what,
                         width, reset_row, $realtime / 1000.0, map_level);
                #(50.0);
                expect_frame_count(0, {what, ", straight after the release"});

                // Registers are back at their reset values, so the host sets them again
                configure("workload");
                set_pose("workload", 1);
                expect_frame_count(0, {what, ", after the configuration"});
                wait (current_row >= 300 || !drive_request);
                expect_frame_count(0, {what, ", in row 300"});
            end
        join
        #(200000.0);
        if (results_received != release_mark)
            fail($sformatf("%s: %0d results after the release, first %s", what, results_received - release_mark,
                           describe(result_word[release_mark])));
        expect_frame_count(0, {what, ", 200 us after the frame"});
        expect_reg(DROP_COUNT, 32'd0, 32'h0000_FFFF, {what, ", 200 us after the frame"});

        // The next frame, rendered from the map
        load_frame("workload", 1);
        load_expected("workload", 1);
        release_mark = results_received;
        send_frame(1'b0);
        wait_results(release_mark + 32, 1000.0, {what, ", the frame after"}, arrived);
        check_results(release_mark, 1, {what, ", the frame after"});
        expect_frame_count(1, {what, ", after the frame after"});
    endtask

    // A one-line frame whose pix_fv rises rise_after ns after the second
    // rising pix_clk edge after rst_n rises, the edge on which the receiver
    // leaves reset (integration notes, Start-up and reset). rst_n rises
    // phase ns after a rising pix_clk edge.
    task automatic frame_at_release(input real phase, input real rise_after, input string what);
        int mark;
        logic arrived;
        load_frame("traffic", 3);
        rst_n = 1'b0;
        #(100.0);
        @(posedge pix_clk);
        #(phase);
        rst_n = 1'b1;
        @(posedge pix_clk);
        @(posedge pix_clk);
        #(rise_after);
        pix_fv = 1'b1;
        map_sel = 1'b0;
        mark = results_received;
        drive_opened = 1'b1;
        send_frame(1'b0);
        drive_opened = 1'b0;
        wait_results(mark + 32, 100.0, what, arrived);
        if (arrived)
            $display("%s: accepted", what);
        check_short_results(mark, 1, what);
        expect_frame_count(1, {what, ", afterwards"});
    endtask

    // A one-line frame whose pix_fv rises rise_after ns after the first
    // rising pix_clk edge after rst_n rises, so that the last falling edge
    // before the receiver leaves reset already samples it high. The frame is
    // under way at the release and must be ignored, without a discard, and
    // the next frame is frame 1.
    task automatic frame_before_release(input real phase, input real rise_after, input string what);
        int mark;
        logic arrived;
        load_frame("traffic", 3);
        rst_n = 1'b0;
        #(100.0);
        @(posedge pix_clk);
        #(phase);
        rst_n = 1'b1;
        @(posedge pix_clk);
        #(rise_after);
        pix_fv = 1'b1;
        map_sel = 1'b0;
        mark = results_received;
        drive_opened = 1'b1;
        send_frame(1'b0);
        drive_opened = 1'b0;
        #(100000.0);
        if (results_received != mark)
            fail($sformatf("%s: %0d results from a frame under way at the release, first %s", what,
                           results_received - mark, describe(result_word[mark])));
        else
            $display("%s: ignored", what);
        expect_frame_count(0, {what, ", after the ignored frame"});
        expect_reg(ERRORS, 32'd0, 32'hFFFF_FFFF, {what, ", after the ignored frame"});

        // pix_fv falls and rises again
        mark = results_received;
        send_frame(1'b0);
        wait_results(mark + 32, 100.0, {what, ", the frame after"}, arrived);
        check_short_results(mark, 1, {what, ", the frame after"});
        expect_frame_count(1, {what, ", after the frame after"});
    endtask

    task automatic run_frame_at_reset();
        bring_up();
        send_map("workload");
        #(1000.0);

        frame_across_reset(11, 0.7, 20.0, 1'b0, "rst_n in row 11, map_sel low");
        frame_across_reset(95, 4.9, 220.0, 1'b0, "rst_n in row 95, map_sel low");
        frame_across_reset(40, 2.3, 120.0, 1'b1, "rst_n in row 40, map_sel high");
        frame_across_reset(70, 0.05, 60.0, 1'b1, "rst_n in row 70, map_sel high");

        // Frames that start as soon as the receiver leaves reset
        frame_at_release(0.1, 1.0, "release 0.1 ns after pix_clk, pix_fv 1 ns after the second edge");
        frame_at_release(0.1, 6.0, "release 0.1 ns after pix_clk, pix_fv 1 ns after the falling edge");
        frame_at_release(7.0, 1.0, "release 7 ns after pix_clk, pix_fv 1 ns after the second edge");
        frame_at_release(7.0, 6.0, "release 7 ns after pix_clk, pix_fv 1 ns after the falling edge");

        // Frames that start while the receiver is still held
        frame_before_release(0.1, 1.0, "release 0.1 ns after pix_clk, pix_fv 1 ns after the first edge");
        frame_before_release(0.1, 4.0, "release 0.1 ns after pix_clk, pix_fv 4 ns after the first edge");
        frame_before_release(7.0, 1.0, "release 7 ns after pix_clk, pix_fv 1 ns after the first edge");
        frame_before_release(7.0, 4.0, "release 7 ns after pix_clk, pix_fv 4 ns after the first edge");
    endtask

    // SPI after reset

    // Reads every register that holds what is written, and STATUS and
    // IRQ_STATUS. Each must read its reset value, except target, which may
    // also read exactly value when taken is allowed. outcome is W when the
    // write was taken and r when it was not.
    task automatic check_held(input logic [6:0] target, input logic [31:0] value, input logic taken_allowed,
                              input string what, output string outcome);
        logic [31:0] read_value;
        outcome = "r";
        for (int k = 0; k < HELD_COUNT; k++) begin
            reg_read(HELD_ADDRESS[k], read_value);
            if (read_value == HELD_RESET[k])
                continue;
            if (HELD_ADDRESS[k] == target && taken_allowed && read_value == value)
                outcome = "W";
            else begin
                fail($sformatf("%s: register 0x%02h reads %08h, reset value %08h", what, HELD_ADDRESS[k],
                               read_value, HELD_RESET[k]));
                outcome = "x";
            end
        end
        reg_read(STATUS, read_value);
        if (read_value != 32'd0) begin
            fail($sformatf("%s: STATUS reads %08h, reset value 0", what, read_value));
            outcome = "x";
        end
        reg_read(IRQ_STATUS, read_value);
        if (read_value != 32'd0) begin
            fail($sformatf("%s: IRQ_STATUS reads %08h, reset value 0", what, read_value));
            outcome = "x";
        end
    endtask

    // Writes go with 48 SCLK edges, eight more than a write needs, which
    // the chip ignores. An SPI logic that missed the first edges would still
    // count 40 and write a shifted copy, which check_held then finds: a
    // shift by one turns an IRQ_ENABLE write into POSE_COMMIT, and a shift
    // by two turns either target into a POSE_H write.
    localparam logic [31:0] THRESHOLD_MARK = 32'h3C5A_9669;
    localparam logic [31:0] ENABLE_MARK = 32'h0000_000B;

    task automatic write_near_release(input logic [6:0] target, input logic [31:0] value, input real phase,
                                      input real offset, input real lead, input logic taken_allowed,
                                      output string outcome);
        logic [31:0] ignored;
        transaction_near_release({1'b0, target}, value, 48, phase, offset, lead, ignored);
        check_held(target, value, taken_allowed,
                   $sformatf("write of 0x%02h, chip select %0.1f ns from the release, phase %0.2f ns, lead %0.0f ns",
                             target, offset, phase, lead), outcome);
    endtask

    task automatic run_spi_after_reset();
        logic [31:0] value;
        logic [31:0] control;
        real phase;
        real offset;
        real lead;
        real leads [3] = '{15.0, 20.0, 25.0};
        real early [14];
        string outcome;
        string step;
        bring_up();
        early = '{-2000.0, -1000.0, -420.0, -150.0, -40.0, -10.0, -1.0, -0.1, 0.1, 1.0,
                  clk_period / 4.0, clk_period / 2.0, 3.0 * clk_period / 4.0, clk_period - 0.1};

        // The first transaction three clk cycles after the release, for
        // releases at 16 phases of clk
        for (int lead_index = 0; lead_index < 3; lead_index++) begin
            outcome = "";
            for (int k = 0; k < 16; k++) begin
                phase = 0.1 + k * clk_period / 16.0;
                transaction_near_release({1'b1, ID}, 32'd0, 48, phase, 3.0 * clk_period + 0.1, leads[lead_index],
                                         value);
                reg_read(CONTROL, control);
                if (value == ID_VALUE && control == 32'd0)
                    outcome = {outcome, "."};
                else begin
                    outcome = {outcome, "x"};
                    fail($sformatf("release %0.2f ns after clk, chip select 3 cycles and 0.1 ns later, lead %0.0f ns: ID %08h, CONTROL %08h",
                                   phase, leads[lead_index], value, control));
                end
            end
            $display("first transaction, SCLK lead %0.0f ns, releases 0.1 ns to %0.2f ns after clk: %s",
                     leads[lead_index], 0.1 + 15.0 * clk_period / 16.0, outcome);
        end

        // Chip select falling before rst_n rises or within a clk period
        // after: every write is ignored and every read returns zeros
        for (int phase_index = 0; phase_index < 2; phase_index++) begin
            phase = 0.1 + phase_index * clk_period / 2.0;
            for (int lead_index = 0; lead_index < 3; lead_index = lead_index + 2) begin
                lead = leads[lead_index];
                outcome = "";
                for (int k = 0; k < 14; k++) begin
                    write_near_release(HARRIS_THRESHOLD, THRESHOLD_MARK, phase, early[k], lead, 1'b0, step);
                    outcome = {outcome, step};
                    write_near_release(IRQ_ENABLE, ENABLE_MARK, phase, early[k], lead, 1'b0, step);
                    outcome = {outcome, step, " "};
                    miso_quiet = 1'b1;
                    transaction_near_release({1'b1, ID}, 32'd0, 48, phase, early[k], lead, value);
                    miso_quiet = 1'b0;
                    if (value != 32'd0)
                        fail($sformatf("read with chip select %0.1f ns from the release, phase %0.2f ns: %08h",
                                       early[k], phase, value));
                    reg_read(ID, value);
                    if (value != ID_VALUE)
                        fail($sformatf("ID after the read with chip select %0.1f ns from the release: %08h",
                                       early[k], value));
                end
                $display("HARRIS_THRESHOLD and IRQ_ENABLE written, chip select from 2 us before to 1 cycle after the release, phase %0.2f ns, lead %0.0f ns: %s",
                         phase, lead, outcome);
            end
        end

        // Chip select falling 1 to 3 clk periods after rst_n rises: a write
        // is taken whole or not at all
        for (int phase_index = 0; phase_index < 4; phase_index++) begin
            phase = 0.1 + phase_index * clk_period / 4.0;
            for (int target_index = 0; target_index < 2; target_index++) begin
                outcome = "";
                for (int k = 0; k <= 16; k++) begin
                    offset = clk_period + k * clk_period / 8.0;
                    if (target_index == 0)
                        write_near_release(HARRIS_THRESHOLD, THRESHOLD_MARK, phase, offset, 15.0, 1'b1, step);
                    else
                        write_near_release(IRQ_ENABLE, ENABLE_MARK, phase, offset, 15.0, 1'b1, step);
                    outcome = {outcome, step};
                end
                $display("%s written (W), not (r) or in part (x), chip select 1 to 3 cycles after the release, phase %0.2f ns: %s",
                         target_index == 0 ? "HARRIS_THRESHOLD" : "IRQ_ENABLE", phase, outcome);
            end
        end
    endtask

    // Threshold writes during a frame

    logic [63:0] reference_old [0:31];
    logic [63:0] reference_new [0:31];
    int frames_accepted = 0;

    // Where the 40th SCLK edge of a write lands: after the end of row 127 by
    // after_ns, or at the first pixel of row row
    localparam int AFTER_BAND = 0;
    localparam int AT_ROW = 1;

    // One 128-row frame of the loaded case, with a write landing as placed
    // when write_mode >= 0; first is the index of its first result
    task automatic threshold_frame(input int write_mode, input logic [6:0] address, input logic [31:0] value,
                                   input int row, input real after_ns, output int first);
        logic arrived;
        real start;
        first = results_received;
        frames_accepted = frames_accepted + 1;
        fork
            send_frame(1'b0, 128);
            if (write_mode == AFTER_BAND) begin
                wait (current_row >= 128);
                #(after_ns - FORTIETH_EDGE);
                reg_write(address, value, 0.0);
            end else if (write_mode == AT_ROW) begin
                wait (current_row >= row - 4);
                start = 10.0 * LINE_GAP;
                for (int r = row - 4; r < row; r++)
                    start = start + 10.0 * (frame_length[r] + LINE_GAP);
                #(start - FORTIETH_EDGE);
                reg_write(address, value, 0.0);
            end
        join
        wait_results(first + 32, 1000.0, $sformatf("frame %0d", frames_accepted), arrived);
        for (int k = 0; k < 32; k++)
            if (first + k < results_received && result_word[first + k][63:56] != frames_accepted[7:0])
                fail($sformatf("frame %0d, result %0d: %s", frames_accepted, k, describe(result_word[first + k])));
    endtask

    function automatic logic same_results(input int first, input logic [63:0] reference [0:31]);
        for (int k = 0; k < 32; k++)
            if (first + k >= results_received || ((result_word[first + k] ^ reference[k]) & ~FRAME_FIELD) != 64'd0)
                return 1'b0;
        return 1'b1;
    endfunction

    // A write applies from the next camera frame accepted after it (interface
    // specification, Ordering): results of a frame with a write in it must be
    // those of the old value throughout, and the next frame must take the new
    // value. Outcomes: old (o), new throughout (n), mixed (x); n and x fail.
    task automatic threshold_trial(input logic [6:0] address, input logic [31:0] old_value,
                                   input logic [31:0] new_value, input int write_mode, input int row,
                                   input real after_ns, input string where, output string outcome);
        int first;
        reg_write(address, old_value);
        threshold_frame(write_mode, address, new_value, row, after_ns, first);
        if (same_results(first, reference_old))
            outcome = "o";
        else if (same_results(first, reference_new)) begin
            outcome = "n";
            fail($sformatf("0x%02h written %s: the frame under way takes the new value throughout, result 0 %s against %s",
                           address, where, describe(result_word[first]), describe(reference_old[0])));
        end else begin
            outcome = "x";
            for (int k = 0; k < 32; k++)
                if (first + k < results_received && ((result_word[first + k] ^ reference_old[k]) & ~FRAME_FIELD) != 64'd0
                        && ((result_word[first + k] ^ reference_new[k]) & ~FRAME_FIELD) != 64'd0) begin
                    fail($sformatf("0x%02h written %s, result %0d: %s, old value gives %s, new value gives %s",
                                   address, where, k, describe(result_word[first + k]), describe(reference_old[k]),
                                   describe(reference_new[k])));
                    break;
                end
        end
        expect_reg(address, new_value, 32'hFFFF_FFFF, {"written ", where});

        threshold_frame(-1, address, new_value, 0, 0.0, first);
        if (!same_results(first, reference_new))
            fail($sformatf("0x%02h written %s: the next frame does not take the new value, result 0 %s against %s",
                           address, where, describe(result_word[first]), describe(reference_new[0])));
    endtask

    // Both references from the same frame, with each value set before it
    task automatic threshold_references(input logic [6:0] address, input logic [31:0] old_value,
                                        input logic [31:0] new_value);
        int first;
        reg_write(address, old_value);
        threshold_frame(-1, address, old_value, 0, 0.0, first);
        for (int k = 0; k < 32; k++)
            reference_old[k] = result_word[first + k];
        reg_write(address, new_value);
        threshold_frame(-1, address, new_value, 0, 0.0, first);
        for (int k = 0; k < 32; k++)
            reference_new[k] = result_word[first + k];
        $display("0x%02h at %08h, tile 0: %s", address, old_value, describe(reference_old[0]));
        $display("0x%02h at %08h, tile 0: %s", address, new_value, describe(reference_new[0]));
        if (((reference_old[0] ^ reference_new[0]) & ~FRAME_FIELD) == 64'd0)
            fail($sformatf("0x%02h: both values give tile 0 the same result, so the frame cannot tell them apart",
                           address));
    endtask

    task automatic run_threshold_write();
        string outcome;
        string step;
        int rows [4] = '{20, 43, 66, 90};
        bring_up();
        send_map("traffic");
        set_pose("traffic", 1);
        load_frame("traffic", 1);

        // VAR_FLOOR raised above every window's variance while tile 0's
        // offsets are judged
        threshold_references(VAR_FLOOR, 32'h0004_0000, 32'h4000_0000);
        outcome = "";
        for (int after_us = 4; after_us <= 16; after_us++) begin
            threshold_trial(VAR_FLOOR, 32'h0004_0000, 32'h4000_0000, AFTER_BAND, 0, 1000.0 * after_us,
                            $sformatf("%0d us after row 127", after_us), step);
            outcome = {outcome, step};
        end
        $display("VAR_FLOOR written 4 to 16 us after row 127, old (o), new (n) or mixed (x): %s", outcome);
        reg_write(VAR_FLOOR, 32'h0004_0000);

        // HARRIS_THRESHOLD raised above every response within band 0
        threshold_references(HARRIS_THRESHOLD, 32'h0001_0000, 32'h7FFF_FFFF);
        outcome = "";
        for (int k = 0; k < 4; k++) begin
            threshold_trial(HARRIS_THRESHOLD, 32'h0001_0000, 32'h7FFF_FFFF, AT_ROW, rows[k], 0.0,
                            $sformatf("at row %0d", rows[k]), step);
            outcome = {outcome, step};
        end
        $display("HARRIS_THRESHOLD written at rows 20, 43, 66 and 90, old (o), new (n) or mixed (x): %s", outcome);
    endtask

    // Matcher reset while a window is written

    // One 128-row frame of the traffic case with CONTROL.matcher_reset set
    // after_ns after the end of row 127 and cleared 1 us later. Nothing may
    // come of the frame, no SRAM may be enabled once the reset has made the
    // matcher idle, and the next frame must give the expected results.
    // written is the number of window words written before the reset.
    int camera_frames = 0;

    task automatic matcher_reset_trial(input real after_ns, input longint full_fill, input string what,
                                       output longint written);
        int mark;
        longint writes_before;
        logic arrived;
        real lead;
        real landed;
        mark = results_received;
        writes_before = window_writes();
        mark_idle_accesses();
        camera_frames = camera_frames + 1;

        // The write starts in row 120, since the fill begins sooner after
        // row 127 than a write takes
        fork
            send_frame(1'b0, 128);
            begin
                wait (current_row >= 120);
                lead = 0.0;
                for (int r = 120; r < 128; r++)
                    lead = lead + 10.0 * (frame_length[r] + LINE_GAP);
                #(lead + after_ns - FORTIETH_EDGE);
                landed = $realtime + FORTIETH_EDGE;
                reg_write(CONTROL, 32'd1, 0.0);
            end
        join
        written = window_writes() - writes_before;
        if (landed - row_end_time[127] - after_ns > 0.5 || landed - row_end_time[127] - after_ns < -0.5)
            fail($sformatf("%s: the write landed %0.3f us after row 127", what, (landed - row_end_time[127]) / 1000.0));
        #(1000.0);
        expect_reg(STATUS, 32'd0, 32'h0000_0005, {what, ", under the reset"});
        reg_write(CONTROL, 32'd0);
        #(20000.0);
        if (results_received != mark)
            fail($sformatf("%s: %0d results from the frame the reset dropped, first %s", what,
                           results_received - mark, describe(result_word[mark])));
        if (written == 0 || written >= full_fill)
            fail($sformatf("%s: %0d window words written before the reset, so it did not land in the fill",
                           what, written));
        if (idle_accesses_since() != 0) begin
            fail($sformatf("%s: %0d SRAM accesses while the matcher was idle", what, idle_accesses_since()));
            for (int k = 0; k < SRAM_MACROS; k++)
                if (idle_accesses[k] != idle_marked[k])
                    $display("  %s: %0d", sram_name[k], idle_accesses[k] - idle_marked[k]);
        end

        // The next frame
        mark = results_received;
        mark_idle_accesses();
        camera_frames = camera_frames + 1;
        send_frame(1'b0, 128);
        wait_results(mark + 32, 1000.0, {what, ", the frame after"}, arrived);
        check_results(mark, camera_frames, {what, ", the frame after"});
        expect_frame_count(camera_frames, {what, ", after the frame after"});
    endtask

    task automatic run_matcher_reset_fill();
        int mark;
        logic arrived;
        longint writes_before;
        longint full_fill;
        longint written;
        real fill_start;
        real fill_end;
        string outcome;
        bring_up();
        if (sram_probes != 16) begin
            fail($sformatf("%0d SRAM probes found their macro, expected 16", sram_probes));
            return;
        end
        send_map("traffic");
        set_pose("traffic", 1);
        load_frame("traffic", 1);
        load_expected("traffic", 1);

        // A frame without a reset places the window writes after row 127
        mark = results_received;
        writes_before = window_writes();
        window_write_first = -1.0;
        camera_frames = camera_frames + 1;
        send_frame(1'b0, 128);
        wait_results(mark + 32, 1000.0, "frame without a reset", arrived);
        check_results(mark, camera_frames, "frame without a reset");
        full_fill = window_writes() - writes_before;
        fill_start = window_write_first - row_end_time[127];
        fill_end = window_write_last - row_end_time[127];
        if (full_fill == 0 || window_write_first < 0.0) begin
            fail("frame without a reset writes no window, so no reset can land in a fill");
            return;
        end
        $display("frame without a reset: %0d window words written from %0.3f to %0.3f us after row 127", full_fill,
                 fill_start / 1000.0, fill_end / 1000.0);

        // Resets landing on successive cycles early in the fill, and near its end
        outcome = "";
        for (int k = 0; k < 16; k++) begin
            matcher_reset_trial(fill_start + k * 1.25 * clk_period, full_fill,
                                $sformatf("matcher reset %0.3f us after row 127", (fill_start + k * 1.25 * clk_period) / 1000.0),
                                written);
            outcome = {outcome, $sformatf(" %0d", written)};
        end
        for (int k = 0; k < 8; k++) begin
            matcher_reset_trial(fill_end - 300.0 - k * 1.25 * clk_period, full_fill,
                                $sformatf("matcher reset %0.3f us after row 127", (fill_end - 300.0 - k * 1.25 * clk_period) / 1000.0),
                                written);
            outcome = {outcome, $sformatf(" %0d", written)};
        end
        $display("matcher reset in the fill, window words written before it:%s", outcome);
    endtask

    // Run selection

    function automatic real run_budget_us(input string name);
        case (name)
            "frame_at_reset": return 40000.0;
            "spi_after_reset": return 30000.0;
            "threshold_write": return 20000.0;
            "matcher_reset_fill": return 20000.0;
            default: return 100.0;
        endcase
    endfunction

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns))
            clk_half = period_ns / 2.0;
        void'($value$plusargs("test=%s", test_name));
        $display("test %s, clk period %0.3f ns", test_name, period_ns);
        fork
            begin
                #(run_budget_us(test_name) * 1000.0);
                fail($sformatf("watchdog: %s still running after %0.0f us", test_name, run_budget_us(test_name)));
                $display("BENCH FAIL");
                $finish;
            end
        join_none
        case (test_name)
            "frame_at_reset": run_frame_at_reset();
            "spi_after_reset": run_spi_after_reset();
            "threshold_write": run_threshold_write();
            "matcher_reset_fill": run_matcher_reset_fill();
            default: fail($sformatf("no test named %s", test_name));
        endcase
        #(1000.0);
        if (error_count == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule

// SRAM access probe, bound to the kit's macros. The macro is found by its
// wrapper's name in the instance path. An access is a rising clock edge with
// the macro enabled, and an unknown enable counts as one.
module directed_sram_probe (
    input wire clk,
    input wire enable,
    input wire write
);

    localparam int MACROS = 12;

    string wrapper [MACROS] = '{
        "u_map_store.u_bank_0", "u_map_store.u_bank_1", "u_map_store.u_bank_2", "u_map_store.u_bank_3",
        "u_line_buffer.u_lane_0", "u_line_buffer.u_lane_1", "u_line_buffer.u_lane_2", "u_line_buffer.u_lane_3",
        "u_template_store.u_half_0", "u_template_store.u_half_1",
        "u_window_store.u_buffer_0", "u_window_store.u_buffer_1"
    };

    int index = -1;

    function automatic int macro_index(input string path);
        for (int k = 0; k < MACROS; k++)
            for (int start = 0; start + wrapper[k].len() <= path.len(); start++)
                if (path.substr(start, start + wrapper[k].len() - 1) == wrapper[k])
                    return k;
        return -1;
    endfunction

    initial begin
        index = macro_index($sformatf("%m"));
        if (index >= 0)
            directed_tb.sram_probes = directed_tb.sram_probes + 1;
    end

    always @(posedge clk)
        if (index >= 0 && enable !== 1'b0) begin
            if (write !== 1'b0) begin
                directed_tb.sram_writes[index] = directed_tb.sram_writes[index] + 1;
                if (index >= directed_tb.WINDOW_BUFFER) begin
                    if (directed_tb.window_write_first < 0.0)
                        directed_tb.window_write_first = $realtime;
                    directed_tb.window_write_last = $realtime;
                end
            end else
                directed_tb.sram_reads[index] = directed_tb.sram_reads[index] + 1;
            if (directed_tb.matcher_idle_before_edge)
                directed_tb.idle_accesses[index] = directed_tb.idle_accesses[index] + 1;
        end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist directed_sram_probe u_access (.clk(A_CLK), .enable(A_MEN), .write(A_WEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist directed_sram_probe u_access (.clk(A_CLK), .enable(A_MEN), .write(A_WEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist directed_sram_probe u_write_access (.clk(A_CLK), .enable(A_MEN), .write(1'b1));
bind RM_IHPSG13_2P_512x32_c2_bm_bist directed_sram_probe u_read_access (.clk(B_CLK), .enable(B_MEN), .write(1'b0));
