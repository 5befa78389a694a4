// ====================================================================
// scan_tb.sv
// Scan shift through every chain of the netlist
// ====================================================================

`timescale 1ns/1ps

module scan_tb;

    localparam real SHIFT_PERIOD = 10.0;
    localparam int  CHAINS       = 12;
    localparam int  EXTRA_SHIFTS = 256;
    localparam int  MARKER_RUN   = 5;

    // ----------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------

    // Both clocks shift together, so one waveform drives them.
    logic shift_clock = 1'b0;

    always #(SHIFT_PERIOD / 2.0) shift_clock = ~shift_clock;

    // ----------------------------------------------------------------
    // Netlist
    // ----------------------------------------------------------------

    logic        rst_eng_n = 1'b1;
    logic        rst_wfm_n = 1'b1;
    logic        in_valid  = 1'b0;
    logic [31:0] in_data   = 32'd0;
    logic        out_ready = 1'b0;
    logic        pwr_req   = 1'b0;
    logic        dsp_pgood = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en   = 1'b1;
    logic [11:0] scan_in   = 12'd0;

    wire         in_ready;
    wire         out_valid;
    wire  [31:0] out_data;
    wire         pwr_ack;
    wire  [11:0] scan_out;

    demb dut (
        .clk_eng   (shift_clock),
        .rst_eng_n (rst_eng_n),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_ready  (in_ready),
        .clk_wfm   (shift_clock),
        .rst_wfm_n (rst_wfm_n),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_ready (out_ready),
        .pwr_req   (pwr_req),
        .pwr_ack   (pwr_ack),
        .dsp_pgood (dsp_pgood),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ----------------------------------------------------------------
    // Chain list
    // ----------------------------------------------------------------

    int chain_length [CHAINS];
    bit chain_inverts [CHAINS];
    int longest;

    task automatic read_chains();
        string path;
        string line;
        string domain;
        string clock_name;
        string inverts;
        int    handle;
        int    chain;
        int    length;
        int    found;

        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "NETSIM FAIL scan: no +chains=FILE");
        handle = $fopen(path, "r");
        if (handle == 0)
            $fatal(1, "NETSIM FAIL scan: cannot open %s", path);
        for (int i = 0; i < CHAINS; i++)
            chain_length[i] = 0;
        found = 0;
        while ($fgets(line, handle) > 0) begin
            if (line.substr(0, 5) != "chain ")
                continue;
            if ($sscanf(line, "chain %d domain %s clock %s length %d inverts %s",
                        chain, domain, clock_name, length, inverts) != 5)
                $fatal(1, "NETSIM FAIL scan: unreadable line %s", line);
            if (chain < 0 || chain >= CHAINS || chain_length[chain] != 0)
                $fatal(1, "NETSIM FAIL scan: chain %0d out of range or listed twice", chain);
            chain_length[chain] = length;
            chain_inverts[chain] = length % 2;
            if ((inverts == "yes") != chain_inverts[chain])
                $fatal(1, "NETSIM FAIL scan: chain %0d of %0d flops is listed with inverts %s",
                       chain, length, inverts);
            found++;
        end
        $fclose(handle);
        if (found != CHAINS)
            $fatal(1, "NETSIM FAIL scan: %0d chains listed, %0d expected", found, CHAINS);
        longest = 0;
        for (int i = 0; i < CHAINS; i++)
            if (chain_length[i] > longest)
                longest = chain_length[i];
    endtask

    // ----------------------------------------------------------------
    // Pattern
    // ----------------------------------------------------------------

    // 1100 repeated, with each chain's phase shifted by its number and a
    // run of five ones placed at a position of its own, so that swapped
    // or joined chains of equal length are told apart.
    function automatic bit pattern_bit(input int chain, input int shift);
        int marker;
        marker = 20 + 7 * chain;
        if (shift >= marker && shift < marker + MARKER_RUN)
            return 1'b1;
        return ((shift + chain) % 4) < 2;
    endfunction

    // ----------------------------------------------------------------
    // Shift and compare
    // ----------------------------------------------------------------

    int mismatches [CHAINS];
    int compared [CHAINS];

    initial begin
        int total;
        int failed;
        bit expected;

        read_chains();
        total = longest + EXTRA_SHIFTS;
        for (int i = 0; i < CHAINS; i++) begin
            mismatches[i] = 0;
            compared[i] = 0;
        end

        // Shift n takes scan_in at rising edge n. A chain of L flops shows
        // the bit of shift n - L + 1, inverted L times, after edge n, and
        // that is read at the falling edge before edge n + 1.
        for (int n = 1; n <= total; n++) begin
            @(negedge shift_clock);
            for (int c = 0; c < CHAINS; c++) begin
                if (n - chain_length[c] >= 1) begin
                    expected = pattern_bit(c, n - chain_length[c]) ^ chain_inverts[c];
                    compared[c]++;
                    if (scan_out[c] !== expected) begin
                        if (mismatches[c] < 4)
                            $display("NETSIM FAIL scan: chain %0d after shift %0d shows %b, expected %b",
                                     c, n - 1, scan_out[c], expected);
                        mismatches[c]++;
                    end
                end
                scan_in[c] = pattern_bit(c, n);
            end
        end

        failed = 0;
        for (int c = 0; c < CHAINS; c++) begin
            $display("chain %2d: %4d flops, inverts %0d, %4d bits compared, %4d mismatches",
                     c, chain_length[c], chain_inverts[c], compared[c], mismatches[c]);
            if (mismatches[c] != 0 || compared[c] < EXTRA_SHIFTS)
                failed++;
        end
        if (failed != 0)
            $fatal(1, "NETSIM FAIL scan: %0d of %0d chains", failed, CHAINS);
        $display("NETSIM PASS scan: %0d chains, %0d shifts", CHAINS, total);
        $finish;
    end

endmodule
