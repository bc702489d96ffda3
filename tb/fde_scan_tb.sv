// Scan shift testbench

`timescale 1ns / 1ps

module fde_scan_tb;

    // Shift clock on both clock ports, 25 MHz
    localparam realtime PERIOD = 40.0;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 100000;

    // Bits compared on each chain after its first bit has come out
    localparam int COMPARED = 64;

    // Ports
    logic         eq_clk = 1'b0;
    logic         hclk = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    fde dut (
        .eq_clk           (eq_clk),
        .eq_rst_n         (1'b1),
        .hclk             (hclk),
        .hresetn          (1'b1),
        .scan_en          (1'b1),
        .test_mode        (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .chip_in_data     (48'd0),
        .chip_in_carrier  (1'b0),
        .chip_in_valid    (1'b0),
        .weight_in_data   (128'd0),
        .weight_in_addr   (9'd0),
        .weight_in_valid  (1'b0),
        .weight_in_ready  (),
        .chip_out_data    (),
        .chip_out_carrier (),
        .chip_out_valid   (),
        .chip_out_ready   (1'b0),
        .hsel             (1'b0),
        .haddr            (12'd0),
        .htrans           (2'd0),
        .hwrite           (1'b0),
        .hsize            (3'd0),
        .hwdata           (32'd0),
        .hready           (1'b1),
        .hrdata           (),
        .hreadyout        (),
        .hresp            ()
    );

    // Chain lengths from the netlist
    int lengths [CHAINS];
    int longest = 0;

    // Pseudo-random pattern per chain
    bit patterns [CHAINS][$];

    function automatic bit [31:0] next_state(input bit [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    int errors = 0;
    int matched [CHAINS];

    initial begin
        bit [31:0] state;

        $timeformat(-9, 1, " ns", 0);

        // Read the lengths
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), lengths[chain]) ||
                lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
                $error("no usable length for chain %0d", chain);
                $finish;
            end
            longest = lengths[chain] > longest ? lengths[chain] : longest;
        end

        // Draw the patterns
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h1234_5678 + 32'(chain) * 32'h9e37_79b9;
            repeat (longest + COMPARED) begin
                state = next_state(state);
                patterns[chain].push_back(state[0]);
            end
        end
        $display("scan check: %0d chains, longest %0d, %0d shifts", CHAINS, longest, longest + COMPARED);

        // Shift: drive each bit before the rising edge, look at the outputs
        // after it, so that bit k leaves chain c after edge k + length(c)
        for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = patterns[chain][0];
        for (int edges = 1; edges <= longest + COMPARED; edges++) begin
            #(PERIOD / 2);
            eq_clk = 1'b1;
            hclk = 1'b1;
            #(PERIOD / 2);
            eq_clk = 1'b0;
            hclk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edges >= lengths[chain]) begin
                    if (scan_out[chain] !== patterns[chain][edges - lengths[chain]]) begin
                        errors++;
                        if (matched[chain] >= 0)
                            $error("%t: chain %0d: scan_out is %b after %0d shifts, bit %0d of the pattern is %b",
                                   $realtime, chain, scan_out[chain], edges, edges - lengths[chain],
                                   patterns[chain][edges - lengths[chain]]);
                        matched[chain] = -1;
                    end else if (matched[chain] >= 0) begin
                        matched[chain]++;
                    end
                end
                if (edges < longest + COMPARED)
                    scan_in[chain] = patterns[chain][edges];
            end
        end

        // Verdict per chain
        for (int chain = 0; chain < CHAINS; chain++)
            $display("scan check: chain %0d, %0d flip-flops: %s", chain, lengths[chain],
                     matched[chain] > 0 ? $sformatf("%0d bits arrived in order", matched[chain]) : "MISMATCH");
        if (errors == 0)
            $display("SCAN CHECK PASS");
        else
            $error("SCAN CHECK FAIL: %0d mismatched bits", errors);
        $finish;
    end

endmodule
