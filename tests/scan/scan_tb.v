// ============================================================================
// scan_tb.v
// Shift flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    localparam integer CHAINS       = 16;
    localparam real    PERIOD_NS    = 10.0;
    localparam integer WALK_CYCLES  = 48;
    localparam integer MARGIN       = 300;
    localparam integer MAX_CYCLES   = 8192;
    localparam integer MIN_WINDOW   = 64;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg                scan_clk;
    reg  [CHAINS-1:0]  scan_in;
    wire [CHAINS-1:0]  scan_out;

    // Every functional clock stays low, and every other input too
    dpu u_dpu (
        .pll_a       (1'b0),
        .pll_b       (1'b0),
        .fclk        (1'b0),
        .pclk        (1'b0),
        .scan_clk    (scan_clk),
        .pipe_rst_n  (1'b0),
        .fclk_rst_n  (1'b0),
        .pclk_rst_n  (1'b0),
        .axi_arready (1'b0),
        .axi_rdata   (256'd0),
        .axi_rid     (4'd0),
        .axi_rresp   (2'd0),
        .axi_rlast   (1'b0),
        .axi_rvalid  (1'b0),
        .axi_awready (1'b0),
        .axi_wready  (1'b0),
        .axi_bresp   (2'd0),
        .axi_bvalid  (1'b0),
        .apb_paddr   (16'd0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_pwdata  (32'd0),
        .scan_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Expected chains
    // ------------------------------------------------------------------------

    reg [31:0]       expected [0:2*CHAINS-1];
    reg [1023:0]     expected_file;
    integer          chain_length   [0:CHAINS-1];
    reg              chain_inverted [0:CHAINS-1];
    integer          cycles;

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    // A one walks across the chains two cycles apart, then each chain gets
    // its own pseudo-random sequence.
    reg [CHAINS-1:0] pattern  [0:MAX_CYCLES-1];
    reg [CHAINS-1:0] observed [0:MAX_CYCLES-1];
    reg [31:0]       lfsr     [0:CHAINS-1];

    task make_pattern;
        integer c;
        integer i;
        begin
            for (i = 0; i < CHAINS; i = i + 1)
                lfsr[i] = 32'h1234_5678 ^ (32'h9E37_79B9 * (i + 1));
            for (c = 0; c < MAX_CYCLES; c = c + 1) begin
                for (i = 0; i < CHAINS; i = i + 1) begin
                    if (c < WALK_CYCLES) begin
                        pattern[c][i] = (c == 8 + 2 * i);
                    end else begin
                        pattern[c][i] = lfsr[i][0];
                        lfsr[i] = {1'b0, lfsr[i][31:1]} ^ (lfsr[i][0] ? 32'h8020_0003 : 32'h0);
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // True when the output after the first delay cycles is the pattern,
    // delayed and optionally inverted
    function matches;
        input integer chain;
        input integer delay;
        input         invert;
        integer c;
        begin
            matches = 1'b1;
            for (c = delay; c < cycles; c = c + 1)
                if (observed[c][chain] !== (pattern[c - delay][chain] ^ invert))
                    matches = 1'b0;
        end
    endfunction

    integer failures;
    integer first_error;
    integer delay;
    integer found;
    integer found_inverted;
    integer longest;
    integer c;
    integer i;

    initial begin
        if (!$value$plusargs("expected=%s", expected_file)) begin
            $display("SCAN FAIL no +expected file");
            $finish;
        end
        $readmemh(expected_file, expected);
        longest = 0;
        for (i = 0; i < CHAINS; i = i + 1) begin
            chain_length[i] = expected[2 * i];
            chain_inverted[i] = expected[2 * i + 1];
            if (chain_length[i] > longest)
                longest = chain_length[i];
        end
        cycles = longest + WALK_CYCLES + MARGIN;
        make_pattern;

        // Shift
        scan_clk = 1'b0;
        scan_in = {CHAINS{1'b0}};
        for (c = 0; c < cycles; c = c + 1) begin
            #(PERIOD_NS / 4);
            observed[c] = scan_out;
            scan_in = pattern[c];
            #(PERIOD_NS / 4);
            scan_clk = 1'b1;
            #(PERIOD_NS / 2);
            scan_clk = 1'b0;
        end

        // Report
        $display("scan shift: %0d cycles of %0.1f ns", cycles, PERIOD_NS);
        failures = 0;
        for (i = 0; i < CHAINS; i = i + 1) begin
            first_error = -1;
            for (c = chain_length[i]; c < cycles; c = c + 1)
                if (first_error < 0 && observed[c][i] !== (pattern[c - chain_length[i]][i] ^ chain_inverted[i]))
                    first_error = c;
            if (first_error < 0) begin
                $display("chain %2d  length %4d  %-8s  PASS", i, chain_length[i],
                         chain_inverted[i] ? "inverted" : "true");
            end else begin
                failures = failures + 1;
                found = -1;
                found_inverted = 0;
                for (delay = 0; delay <= cycles - MIN_WINDOW && found < 0; delay = delay + 1) begin
                    if (matches(i, delay, 1'b0)) begin
                        found = delay;
                        found_inverted = 0;
                    end else if (matches(i, delay, 1'b1)) begin
                        found = delay;
                        found_inverted = 1;
                    end
                end
                if (found >= 0)
                    $display("chain %2d  length %4d  %-8s  FAIL at cycle %0d; returns the pattern after %0d cycles, %0s",
                             i, chain_length[i], chain_inverted[i] ? "inverted" : "true", first_error,
                             found, found_inverted ? "inverted" : "true");
                else
                    $display("chain %2d  length %4d  %-8s  FAIL at cycle %0d (got %b); returns no shifted pattern",
                             i, chain_length[i], chain_inverted[i] ? "inverted" : "true", first_error,
                             observed[first_error][i]);
            end
        end

        if (failures == 0)
            $display("SCAN PASS %0d chains", CHAINS);
        else
            $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
