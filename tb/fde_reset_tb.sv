// Four-state reset testbench

`timescale 1ns / 1ps

module fde_reset_tb;

    localparam realtime EQ_PERIOD = 8.695;
    localparam realtime H_PERIOD = 16.276;

    // Shortest reset that the interface description allows, in edges of each clock
    localparam int RESET_EDGES = 8;

    localparam int NEW_CHIPS = 192;
    localparam int BURST_TIMEOUT = 6000;
    localparam int READ_TIMEOUT = 64;

    // Ports
    logic         eq_clk = 1'b0;
    logic         hclk = 1'b0;
    logic         eq_rst_n = 1'bx;
    logic         hresetn = 1'bx;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = 'x;
    wire  [7:0]   scan_out;
    logic [47:0]  chip_in_data = 'x;
    logic         chip_in_carrier = 'x;
    logic         chip_in_valid = 1'b0;
    logic [127:0] weight_in_data = 'x;
    logic [8:0]   weight_in_addr = 'x;
    logic         weight_in_valid = 1'b0;
    wire          weight_in_ready;
    wire  [63:0]  chip_out_data;
    wire          chip_out_carrier;
    wire          chip_out_valid;
    logic         chip_out_ready = 1'b1;
    logic         hsel = 1'b0;
    logic [11:0]  haddr = 'x;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 'x;
    logic [2:0]   hsize = 'x;
    logic [31:0]  hwdata = 'x;
    wire          hready;
    wire  [31:0]  hrdata;
    wire          hreadyout;
    wire          hresp;

    // The block is the only slave on the bus
    assign hready = hreadyout;

    fde dut (
        .eq_clk           (eq_clk),
        .eq_rst_n         (eq_rst_n),
        .hclk             (hclk),
        .hresetn          (hresetn),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .chip_in_data     (chip_in_data),
        .chip_in_carrier  (chip_in_carrier),
        .chip_in_valid    (chip_in_valid),
        .weight_in_data   (weight_in_data),
        .weight_in_addr   (weight_in_addr),
        .weight_in_valid  (weight_in_valid),
        .weight_in_ready  (weight_in_ready),
        .chip_out_data    (chip_out_data),
        .chip_out_carrier (chip_out_carrier),
        .chip_out_valid   (chip_out_valid),
        .chip_out_ready   (chip_out_ready),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hready),
        .hrdata           (hrdata),
        .hreadyout        (hreadyout),
        .hresp            (hresp)
    );

    // Clocks, hclk started off the eq_clk grid
    always #(EQ_PERIOD / 2) eq_clk = ~eq_clk;

    initial begin
        #3.1;
        forever #(H_PERIOD / 2) hclk = ~hclk;
    end

    // Misses, each reported when first seen and counted
    int errors = 0;
    int misses [string];
    bit checking = 1'b0;

    function automatic void fail(input string text);
        errors++;
        if (!misses.exists(text)) begin
            misses[text] = 0;
            $error("%t: %s", $realtime, text);
        end
        misses[text]++;
    endfunction

    // Check the outputs of each domain in the middle of its cycle, and both
    // domains just after a reset is asserted
    task automatic check_eq_outputs();
        if ($isunknown(weight_in_ready))
            fail("weight_in_ready is unknown");
        if ($isunknown(chip_out_valid))
            fail("chip_out_valid is unknown");
        if (chip_out_valid === 1'b1 && $isunknown(chip_out_carrier))
            fail("chip_out_carrier is unknown while chip_out_valid is high");
        if (eq_rst_n === 1'b0 && weight_in_ready !== 1'b0)
            fail("weight_in_ready is not low during eq_rst_n");
        if (eq_rst_n === 1'b0 && chip_out_valid !== 1'b0)
            fail("chip_out_valid is not low during eq_rst_n");
        for (int chain = 0; chain < 7; chain++)
            if ($isunknown(scan_out[chain]))
                fail($sformatf("scan_out[%0d] is unknown", chain));
    endtask

    task automatic check_h_outputs();
        if ($isunknown(hreadyout))
            fail("hreadyout is unknown");
        if ($isunknown(hresp))
            fail("hresp is unknown");
        if ($isunknown(scan_out[7]))
            fail("scan_out[7] is unknown");
    endtask

    always @(negedge eq_clk)
        if (checking)
            check_eq_outputs();

    always @(negedge hclk)
        if (checking)
            check_h_outputs();

    // Count the transfers that leave
    int transfers = 0;

    always @(posedge eq_clk)
        if (chip_out_valid === 1'b1 && chip_out_ready === 1'b1)
            transfers++;

    // Assert the named resets between edges, hold them for the shortest
    // length, and release them between edges
    task automatic pulse_resets(input bit eq, input bit h);
        #1.3;
        if (eq)
            eq_rst_n = 1'b0;
        if (h)
            hresetn = 1'b0;
        #0.2;
        check_eq_outputs();
        check_h_outputs();
        hold_resets();
    endtask

    task automatic hold_resets();
        fork
            repeat (RESET_EDGES) @(posedge eq_clk);
            repeat (RESET_EDGES) @(posedge hclk);
        join
        #1.7;
        eq_rst_n = 1'b1;
        hresetn = 1'b1;
    endtask

    // One AHB read, whose data must be known when the data phase ends
    task automatic read_register(input logic [11:0] address);
        int waited;

        @(posedge hclk);
        hsel <= 1'b1;
        htrans <= 2'b10;
        haddr <= address;
        hwrite <= 1'b0;
        hsize <= 3'b010;

        waited = 0;
        do begin
            @(posedge hclk);
            waited++;
        end while (hreadyout !== 1'b1 && waited < READ_TIMEOUT);
        hsel <= 1'b0;
        htrans <= 2'b00;
        haddr <= 'x;
        hwrite <= 'x;
        hsize <= 'x;

        waited = 0;
        do begin
            @(posedge hclk);
            waited++;
        end while (hreadyout !== 1'b1 && waited < READ_TIMEOUT);
        if (hreadyout !== 1'b1)
            fail($sformatf("read of 0x%03h did not end", address));
        else if ($isunknown(hrdata))
            fail($sformatf("hrdata is unknown at the end of the read of 0x%03h (%h)", address, hrdata));
    endtask

    // ID, STATUS, BLOCKS, BLOCK_CYCLES and an unmapped address
    logic [11:0] addresses [5] = '{12'h000, 12'h004, 12'h008, 12'h00c, 12'h010};

    task automatic read_all_registers();
        foreach (addresses[index])
            read_register(addresses[index]);
    endtask

    // Chips with unknown data on one carrier, one a cycle
    task automatic send_chips(input int count, input logic carrier);
        repeat (count) begin
            @(posedge eq_clk);
            chip_in_valid <= 1'b1;
            chip_in_carrier <= carrier;
        end
        @(posedge eq_clk);
        chip_in_valid <= 1'b0;
        chip_in_carrier <= 'x;
    endtask

    initial begin
        int waited;

        $timeformat(-9, 1, " ns", 0);

        // Power up from unknown state, then assert both resets before the first edge
        $display("reset check: both resets from power-up, %0d edges of each clock", RESET_EDGES);
        #0.5;
        eq_rst_n = 1'b0;
        hresetn = 1'b0;
        #0.2;
        checking = 1'b1;
        check_eq_outputs();
        check_h_outputs();
        hold_resets();
        read_all_registers();
        repeat (50) @(posedge eq_clk);
        read_all_registers();
        $display("reset check: %0d errors after both resets", errors);

        // A block of unknown chips through unknown memories
        $display("reset check: %0d chips with unknown data on carrier 0", NEW_CHIPS);
        send_chips(NEW_CHIPS, 1'b0);
        waited = 0;
        while (transfers < NEW_CHIPS && waited < BURST_TIMEOUT) begin
            @(posedge eq_clk);
            waited++;
        end
        if (transfers < NEW_CHIPS)
            fail($sformatf("only %0d of %0d transfers left the block", transfers, NEW_CHIPS));
        $display("reset check: %0d transfers after %0d cycles, %0d errors", transfers, waited, errors);

        // eq_rst_n alone while chips come in
        $display("reset check: eq_rst_n alone during chip input");
        fork
            send_chips(40, 1'b1);
            begin
                repeat (20) @(posedge eq_clk);
                pulse_resets(1'b1, 1'b0);
            end
        join
        read_all_registers();
        repeat (50) @(posedge eq_clk);

        // hresetn alone while a read waits
        $display("reset check: hresetn alone during a read");
        fork
            read_register(12'h004);
            begin
                @(posedge hclk);
                pulse_resets(1'b0, 1'b1);
            end
        join
        read_all_registers();
        repeat (50) @(posedge eq_clk);

        foreach (misses[text])
            $display("reset check: %0d times: %s", misses[text], text);
        if (errors == 0)
            $display("RESET CHECK PASS");
        else
            $error("RESET CHECK FAIL: %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #(EQ_PERIOD * 20000);
        $error("RESET CHECK FAIL: watchdog");
        $finish;
    end

endmodule
