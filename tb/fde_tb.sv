// Andkhoy-FDE testbench

`timescale 1ns / 1ps

module fde_tb;

    // Register map
    localparam logic [11:0] ID_ADDRESS = 12'h000;
    localparam logic [11:0] STATUS_ADDRESS = 12'h004;
    localparam logic [11:0] BLOCKS_ADDRESS = 12'h008;
    localparam logic [11:0] BLOCK_CYCLES_ADDRESS = 12'h00c;
    localparam logic [31:0] ID_VALUE = 32'h4644_4501;
    localparam logic [31:0] STATUS_OVERRUN = 32'h0000_0003;
    localparam logic [31:0] STATUS_BUSY = 32'h0000_0010;
    localparam logic [31:0] STATUS_WEIGHT_HELD = 32'h0000_0020;

    // Minimum reset lengths, in cycles of each clock
    localparam int EQ_RESET_EQ_CYCLES = 8;
    localparam int EQ_RESET_HCLK_CYCLES = 8;
    localparam int H_RESET_EQ_CYCLES = 8;
    localparam int H_RESET_HCLK_CYCLES = 8;

    // A domain takes transfers from this rising edge after its reset pin rises
    // (released away from the first edge). The hclk side sees eq_rst_n after
    // at most this many hclk edges.
    localparam int FIRST_EDGE_AFTER_RELEASE = 3;
    localparam int EQ_RESET_SEEN_HCLK_EDGES = 3;

    // Block timing
    localparam int NEW_CHIPS = 192;
    localparam int LINE_RATE_CYCLES = 11500;
    localparam int LINE_RATE_CHIPS = 384;
    localparam int HALF_BLOCK_PERIOD = 2875;
    localparam int DROP_CHIP = 432;
    localparam int MINIMUM_BLOCK_CYCLES = 2688;
    localparam int SAFE_STALL_CYCLES = 6800;
    localparam int LONG_STALL_CYCLES = 8000;

    // The last chips of a burst are held until this long after the third block behind it is ready
    localparam int HELD_TAIL_CHIPS = 3;
    localparam int HELD_TAIL_MARGIN = 2900;

    // Read bubbles. A block reaches I1 about 1,740 cycles after it becomes ready (F1 with its
    // stalls, F2 to F8, W and nine round trips). A bubble comes at most once in eight cycles, so
    // a chip waits at most two bubble periods. The held block needs over 40 bubble cycles even if
    // every pass turnaround lets seven reads through, and ring stalls move a block by up to 9.
    localparam int INVERSE_PASS_START = 1800;
    localparam int BUBBLE_GAP_LIMIT = 16;
    localparam int MINIMUM_BUBBLE_CYCLES = 32;

    // The middle of a block's W pass, which runs from about 1,220 to 1,730 cycles after it becomes ready
    localparam int WEIGHTING_MIDDLE = 1480;

    // Take and drop trials start from the release that brings them into one cycle
    localparam int TAKE_AT_DROP_OFFSET = 186;
    localparam int TAKE_TRIALS = 8;

    // Case file layout, as tests/cases/gen_cases.py writes it
    localparam int CHIPS_PER_CARRIER = 4096;
    localparam int BLOCK_SLOTS = 32;
    localparam int CARRIER_SLOTS = BLOCK_SLOTS * NEW_CHIPS;
    localparam int VARIANT_SLOTS = 2 * CARRIER_SLOTS;
    localparam int VARIANTS = 9;
    localparam int RACE_WRITES = 8;

    // Stimulus modes
    localparam int CHIPS_OFF = 0;
    localparam int CHIPS_LINE_RATE = 1;
    localparam int READY_ALWAYS = 0;
    localparam int READY_ALTERNATE = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_LINE_RATE = 3;
    localparam int READY_COUNTED = 4;
    localparam int BLOCK_PENDING = 0;
    localparam int BLOCK_SENDING = 1;
    localparam int BLOCK_DELIVERED = 2;
    localparam int BLOCK_DROPPED = 3;

    // Ports
    logic         eq_clk = 1'b0;
    logic         hclk = 1'b0;
    logic         eq_rst_n = 1'b1;
    logic         hresetn = 1'b1;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;
    logic [47:0]  chip_in_data = '0;
    logic         chip_in_carrier = 1'b0;
    logic         chip_in_valid = 1'b0;
    logic [127:0] weight_in_data = '0;
    logic [8:0]   weight_in_addr = '0;
    logic         weight_in_valid = 1'b0;
    wire          weight_in_ready;
    wire  [63:0]  chip_out_data;
    wire          chip_out_carrier;
    wire          chip_out_valid;
    logic         chip_out_ready = 1'b0;
    logic         hsel = 1'b0;
    logic [11:0]  haddr = '0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize = 3'd0;
    logic [31:0]  hwdata = '0;
    wire          hready;
    wire  [31:0]  hrdata;
    wire          hreadyout;
    wire          hresp;

    // Probe inputs that must reach no output in the same cycle
    logic         probe_flip = 1'b0;
    logic         hready_hold = 1'b0;
    wire          chip_out_ready_pin = chip_out_ready ^ probe_flip;
    wire          weight_in_valid_pin = weight_in_valid ^ probe_flip;
    wire  [8:0]   weight_in_addr_pin = weight_in_addr ^ {9{probe_flip}};

    assign hready = hreadyout & ~hready_hold;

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
        .weight_in_addr   (weight_in_addr_pin),
        .weight_in_valid  (weight_in_valid_pin),
        .weight_in_ready  (weight_in_ready),
        .chip_out_data    (chip_out_data),
        .chip_out_carrier (chip_out_carrier),
        .chip_out_valid   (chip_out_valid),
        .chip_out_ready   (chip_out_ready_pin),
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

    // Run settings
    string test_name = "workload";
    string case_name = "traffic";
    real eq_period = 8.695;
    real hclk_period = 16.276;
    real hclk_start = 3.1;
    int seed = 1;
    int watchdog_cycles = 60000;

    // The count after the first reset under test_mode and the second reset delay the traffic of
    // the registers run by test_mode_added_cycles, and the traffic's bound moves by as much
    int test_mode_added_cycles = 0;

    // Clocks and cycle counts
    int cycle = 0;
    int hcycle = 0;
    bit clocks_on = 1'b0;
    realtime eq_edge_time = 0.0;
    realtime h_edge_time = 0.0;

    always @(posedge eq_clk) begin
        cycle <= cycle + 1;
        eq_edge_time = $realtime;
    end

    always @(posedge hclk) begin
        hcycle <= hcycle + 1;
        h_edge_time = $realtime;
    end

    // Case data
    logic [47:0]  chip_words [CHIPS_PER_CARRIER * 2];
    logic [127:0] weight_words [1024];
    logic [63:0]  expected_words [VARIANTS * VARIANT_SLOTS];
    logic [139:0] race_words [64];
    int blocks_in_case [2];

    // Loops over blocks run to a variable bound, because Verilator unrolls constant
    // bounds at every call site and the nested loops then no longer compile.
    int tracked_blocks = BLOCK_SLOTS;

    // Errors and verdict
    int error_count = 0;
    string first_error = "";

    function automatic void report_error(string message);
        error_count += 1;
        if (error_count == 1)
            first_error = message;
        if (error_count <= 12)
            $display("ERROR cycle %0d: %s", cycle, message);
        if (error_count == 40) begin
            $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
            $finish;
        end
    endfunction

    function automatic void stop_now(string message);
        $display("ERROR cycle %0d: %s", cycle, message);
        $display("BENCH FAIL: %s", message);
        $finish;
    endfunction

    // Random streams: 0 main, 1 despreader
    int unsigned random_state [2];

    function automatic int unsigned next_random(int stream);
        int unsigned x;
        x = random_state[stream];
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        random_state[stream] = x;
        return x;
    endfunction

    function automatic int random_below(int limit);
        return int'(next_random(0) % limit);
    endfunction

    // Chip source

    int chip_mode [2];
    int chip_start [2];
    int chip_total [2];
    int chip_taken [2];
    int chip_time [2][CHIPS_PER_CARRIER];
    bit chip_flood = 1'b0;
    int eq_edges_after_release = 0;
    int ports_open_edge = FIRST_EDGE_AFTER_RELEASE;

    // While eq_rst_n is asserted the flood offers the carriers in turn, or only flood_carrier
    // where that is 0 or 1. Under test_mode the block takes the last of these chips at the first
    // edge, so its carrier is then known whatever the parity of the release cycle.
    int flood_carrier = -1;
    int first_chip_carrier = -1;

    function automatic int chip_due(int carrier, int index);
        longint offset;
        offset = (longint'(index) * LINE_RATE_CYCLES + LINE_RATE_CHIPS - 1) / LINE_RATE_CHIPS;
        return chip_start[carrier] + int'(offset);
    endfunction

    always @(posedge eq_clk) begin : chip_source
        int carrier;
        int pick;
        int due;
        int best;

        if (eq_rst_n !== 1'b1)
            eq_edges_after_release = 0;
        else if (eq_edges_after_release < 1000)
            eq_edges_after_release += 1;

        // Count the chip taken at this edge
        if (chip_in_valid === 1'b1 && eq_rst_n === 1'b1 && eq_edges_after_release >= ports_open_edge) begin
            carrier = chip_in_carrier;
            chip_time[carrier][chip_taken[carrier]] = cycle;
            chip_taken[carrier] += 1;
        end

        // Offer the next chip
        pick = -1;
        if (chip_flood && chip_taken[0] == 0 && chip_taken[1] == 0) begin
            if (eq_rst_n === 1'b1)
                pick = 0;
            else if (flood_carrier >= 0)
                pick = flood_carrier;
            else
                pick = cycle % 2;
        end else begin
            best = 0;
            for (carrier = 0; carrier < 2; carrier++) begin
                if (chip_mode[carrier] == CHIPS_LINE_RATE && chip_taken[carrier] < chip_total[carrier]) begin
                    due = chip_due(carrier, chip_taken[carrier]);
                    if (due <= cycle + 1 && (pick < 0 || due < best)) begin
                        pick = carrier;
                        best = due;
                    end
                end
            end
        end
        if (pick >= 0) begin
            chip_in_valid <= 1'b1;
            chip_in_carrier <= pick[0];
            chip_in_data <= chip_words[pick * CHIPS_PER_CARRIER + chip_taken[pick]];
        end else begin
            chip_in_valid <= 1'b0;
        end
    end

    function automatic int block_ready_cycle(int carrier, int block);
        int last;
        last = (block + 1) * NEW_CHIPS - 1;
        return (chip_taken[carrier] > last) ? chip_time[carrier][last] : -1;
    endfunction

    function automatic int block_drop_cycle(int carrier, int block);
        int chip;
        chip = block * NEW_CHIPS + DROP_CHIP - 1;
        return (chip_taken[carrier] > chip) ? chip_time[carrier][chip] : 32'h7fff_ffff;
    endfunction

    // Weight source

    localparam int WEIGHT_QUEUE = 2048;
    logic [8:0]   weight_queue_address [WEIGHT_QUEUE];
    logic [127:0] weight_queue_data [WEIGHT_QUEUE];
    int weight_accept_cycle [WEIGHT_QUEUE];
    int weight_hold [WEIGHT_QUEUE];
    int weight_head = 0;
    int weight_tail = 0;
    int weight_holding = -1;
    int weight_last_accept = -10;

    always @(posedge eq_clk) begin : weight_source
        bit taken;

        if (eq_rst_n !== 1'b1 && weight_in_ready !== 1'b0)
            report_error("weight_in_ready is not low during eq_rst_n");
        if (eq_rst_n === 1'b1 && eq_edges_after_release >= FIRST_EDGE_AFTER_RELEASE && $isunknown(weight_in_ready))
            report_error("weight_in_ready is unknown");

        // Close the hold of the last weight taken
        if (weight_holding >= 0 && weight_in_ready === 1'b1) begin
            weight_hold[weight_holding] = cycle - weight_accept_cycle[weight_holding];
            weight_holding = -1;
        end

        taken = weight_in_valid === 1'b1 && weight_in_ready === 1'b1;
        if (taken) begin
            if (cycle == weight_last_accept + 1)
                report_error("weights taken in two consecutive cycles");
            weight_accept_cycle[weight_head] = cycle;
            weight_hold[weight_head] = -1;
            weight_holding = weight_head;
            weight_last_accept = cycle;
            weight_head += 1;
        end

        // Offer the next weight
        if (weight_in_valid !== 1'b1 || taken) begin
            if (weight_head < weight_tail) begin
                weight_in_valid <= 1'b1;
                weight_in_addr <= weight_queue_address[weight_head];
                weight_in_data <= weight_queue_data[weight_head];
            end else begin
                weight_in_valid <= 1'b0;
            end
        end
    end

    function automatic void queue_weight(logic [8:0] address, logic [127:0] data);
        weight_queue_address[weight_tail] = address;
        weight_queue_data[weight_tail] = data;
        weight_accept_cycle[weight_tail] = -1;
        weight_hold[weight_tail] = -1;
        weight_tail += 1;
    endfunction

    // Despreader

    int ready_mode = READY_ALWAYS;
    bit ready_stall = 1'b0;
    int release_transfers = 0;

    always @(posedge eq_clk) begin : despreader
        bit next;
        int unsigned draw;
        draw = next_random(1);
        case (ready_mode)
            READY_ALTERNATE: next = !chip_out_ready;
            READY_RANDOM:    next = !chip_out_ready || draw[4];
            READY_LINE_RATE: next = (cycle % 15) == 14;
            READY_COUNTED: begin
                if (chip_out_valid === 1'b1 && chip_out_ready === 1'b1 && release_transfers > 0)
                    release_transfers -= 1;
                next = release_transfers > 0;
            end
            default:         next = 1'b1;
        endcase
        chip_out_ready <= next && !ready_stall;
    end

    // Output checker

    int out_block [2];
    int out_index [2];
    int out_variant [2][BLOCK_SLOTS];
    int block_state [2][BLOCK_SLOTS];
    int first_valid_cycle [2][BLOCK_SLOTS];
    int burst_carrier = -1;
    int order_carrier [64];
    int order_block [64];
    int order_count = 0;
    bit drops_allowed = 1'b0;
    bit offer_pending = 1'b0;
    logic [64:0] offer_word;
    int mismatch_count = 0;
    int stall_start = -1;
    int stall_carrier = -1;
    int stall_block = -1;

    function automatic logic [63:0] expected_word(int carrier, int block, int index);
        return expected_words[out_variant[carrier][block] * VARIANT_SLOTS + carrier * CARRIER_SLOTS + block * NEW_CHIPS + index];
    endfunction

    function automatic void clear_outputs();
        for (int carrier = 0; carrier < 2; carrier++) begin
            out_block[carrier] = 0;
            out_index[carrier] = 0;
            for (int block = 0; block < tracked_blocks; block++) begin
                block_state[carrier][block] = BLOCK_PENDING;
                first_valid_cycle[carrier][block] = -1;
            end
        end
        burst_carrier = -1;
        order_count = 0;
        offer_pending = 1'b0;
    endfunction

    // Identify the block of a new burst
    function automatic void start_burst(int carrier, logic [63:0] word);
        int block;
        int skip;
        block = out_block[carrier];
        if (block >= blocks_in_case[carrier]) begin
            report_error($sformatf("carrier %0d sends a block after its last expected block %0d", carrier, block - 1));
            return;
        end
        if (drops_allowed && word !== expected_word(carrier, block, 0)) begin
            for (skip = 1; skip <= 4 && block + skip < blocks_in_case[carrier]; skip++) begin
                if (word === expected_word(carrier, block + skip, 0)) begin
                    for (int dropped = block; dropped < block + skip; dropped++) begin
                        block_state[carrier][dropped] = BLOCK_DROPPED;
                        $display("cycle %0d: carrier %0d block %0d was dropped", cycle, carrier, dropped);
                    end
                    out_block[carrier] = block + skip;
                    break;
                end
            end
        end
        block = out_block[carrier];
        block_state[carrier][block] = BLOCK_SENDING;
        first_valid_cycle[carrier][block] = cycle;
        burst_carrier = carrier;
        if (order_count < 64) begin
            order_carrier[order_count] = carrier;
            order_block[order_count] = block;
            order_count += 1;
        end
        if (stall_start == -2 && carrier == stall_carrier) begin
            stall_block = block;
            stall_start = cycle;
            ready_stall <= 1'b1;
            $display("cycle %0d: chip_out_ready held low from the first chip of carrier %0d block %0d", cycle, carrier, block);
        end
    endfunction

    always @(posedge eq_clk) begin : output_checker
        int carrier;
        int block;
        logic [63:0] expected;

        if (eq_rst_n !== 1'b1) begin
            if (chip_out_valid !== 1'b0)
                report_error("chip_out_valid is not low during eq_rst_n");
            offer_pending = 1'b0;
        end else if (clocks_on && eq_edges_after_release >= FIRST_EDGE_AFTER_RELEASE) begin
            if ($isunknown(chip_out_valid))
                report_error("chip_out_valid is unknown");
            if (offer_pending && (chip_out_valid !== 1'b1 || {chip_out_carrier, chip_out_data} !== offer_word))
                report_error("chip_out_valid fell or the offered chip changed before it was taken");
            if (chip_out_valid === 1'b1) begin
                carrier = chip_out_carrier;
                if (burst_carrier >= 0 && carrier != burst_carrier)
                    report_error($sformatf("a chip of carrier %0d inside a burst of carrier %0d", carrier, burst_carrier));
                if (burst_carrier < 0)
                    start_burst(carrier, chip_out_data);
                block = out_block[carrier];
                if (chip_out_ready === 1'b1 && block < blocks_in_case[carrier]) begin
                    expected = expected_word(carrier, block, out_index[carrier]);
                    if (chip_out_data !== expected) begin
                        mismatch_count += 1;
                        report_error($sformatf("mismatch carrier %0d block %0d index %0d expected %h got %h",
                                               carrier, block, out_index[carrier], expected, chip_out_data));
                    end
                    out_index[carrier] += 1;
                    if (out_index[carrier] == NEW_CHIPS) begin
                        block_state[carrier][block] = BLOCK_DELIVERED;
                        $display("cycle %0d: carrier %0d block %0d delivered", cycle, carrier, block);
                        out_index[carrier] = 0;
                        out_block[carrier] += 1;
                        burst_carrier = -1;
                    end
                end
            end
            offer_pending = chip_out_valid === 1'b1 && chip_out_ready !== 1'b1;
            offer_word = {chip_out_carrier, chip_out_data};
        end
    end

    // AHB master

    localparam int AHB_ITEMS = 64;
    localparam int AHB_STALL_LIMIT = 40;
    logic        item_select [AHB_ITEMS];
    logic [1:0]  item_trans [AHB_ITEMS];
    logic        item_write [AHB_ITEMS];
    logic [11:0] item_address [AHB_ITEMS];
    logic [2:0]  item_size [AHB_ITEMS];
    logic [31:0] item_wdata [AHB_ITEMS];
    logic [31:0] item_rdata [AHB_ITEMS];
    int          item_waits [AHB_ITEMS];
    int          item_start [AHB_ITEMS];
    int          item_end [AHB_ITEMS];
    int          item_start_cycle [AHB_ITEMS];
    int          item_end_cycle [AHB_ITEMS];
    int item_count = 0;
    bit ahb_busy = 1'b0;
    bit ahb_aborted = 1'b0;
    int h_edges_after_release = 0;
    int h_edges_in_reset = 0;
    int eq_reset_fall_hcycle = -1000;
    int eq_release_cycle = -1000;
    int h_release_hcycle = -1000;

    function automatic void ahb_add(logic select, logic [1:0] trans, logic write, logic [11:0] address,
                                    logic [2:0] size, logic [31:0] wdata);
        item_select[item_count] = select;
        item_trans[item_count] = trans;
        item_write[item_count] = write;
        item_address[item_count] = address;
        item_size[item_count] = size;
        item_wdata[item_count] = wdata;
        item_rdata[item_count] = 'x;
        item_waits[item_count] = 0;
        item_start[item_count] = -1;
        item_end[item_count] = -1;
        item_count += 1;
    endfunction

    function automatic void drive_item(int item);
        hsel <= item_select[item];
        htrans <= item_trans[item];
        hwrite <= item_write[item];
        haddr <= item_address[item];
        hsize <= item_size[item];
    endfunction

    function automatic void drive_idle();
        hsel <= 1'b0;
        htrans <= 2'b00;
        hwrite <= 1'b0;
        haddr <= '0;
        hsize <= 3'd2;
    endfunction

    // Timing of STATUS reads
    //
    // WEIGHT_HELD is the full flag of the holding register whose empty flag is weight_in_ready, so
    // the port shows its value in every cycle. Either value may be read in reset and shortly after.
    localparam int HELD_HISTORY = 256;
    localparam int HCLK_HISTORY = 128;
    localparam int HELD_EITHER = 2;
    localparam int HELD_SETTLE_EDGES = 24;
    realtime held_history_time [HELD_HISTORY];
    int held_history_value [HELD_HISTORY];
    int held_history_count = 0;
    int held_edges_after_release = 0;
    realtime hclk_edge_time [HCLK_HISTORY];
    int status_reads_timed = 0;
    int status_reads_decisive = 0;

    // Record the flag at every eq_clk edge
    always @(posedge eq_clk) begin : held_history
        int index;
        if (eq_rst_n !== 1'b1)
            held_edges_after_release = 0;
        else if (held_edges_after_release < 1000)
            held_edges_after_release += 1;
        index = held_history_count % HELD_HISTORY;
        held_history_time[index] = $realtime;
        if (eq_rst_n !== 1'b1 || held_edges_after_release <= HELD_SETTLE_EDGES || $isunknown(weight_in_ready))
            held_history_value[index] = HELD_EITHER;
        else
            held_history_value[index] = weight_in_ready ? 0 : 1;
        held_history_count += 1;
    end

    // A STATUS read returns WEIGHT_HELD as it stood in the eq_clk cycle in which the crossing acted
    // on it. That cycle ends after the address phase, and the acknowledge then passes two hclk
    // synchronizer stages, so it ends at least two hclk edges before the transfer does. A read whose
    // window holds one value while the next hclk cycle shows the other is counted as decisive.
    function automatic void check_status_timing(int item);
        realtime address_time;
        realtime act_limit;
        realtime late_limit;
        int index;
        int window_values;
        int late_values;
        logic held;

        // Take only STATUS reads that waited on the crossing
        if (!item_select[item] || !item_trans[item][1] || item_write[item] || item_address[item][11:2] != 10'd1)
            return;
        if (item_end[item] - 2 <= item_start[item] || item_end[item] - item_start[item] >= HCLK_HISTORY)
            return;

        // Collect the values of the window and of the hclk cycle after it
        address_time = hclk_edge_time[item_start[item] % HCLK_HISTORY];
        act_limit = hclk_edge_time[(item_end[item] - 2) % HCLK_HISTORY];
        late_limit = hclk_edge_time[(item_end[item] - 1) % HCLK_HISTORY];
        window_values = 0;
        late_values = 0;
        for (int back = 1; back <= HELD_HISTORY && back <= held_history_count; back++) begin
            index = (held_history_count - back) % HELD_HISTORY;
            if (held_history_time[index] <= address_time)
                break;
            if (held_history_value[index] == HELD_EITHER)
                return;
            if (held_history_time[index] <= act_limit)
                window_values |= 1 << held_history_value[index];
            else if (held_history_time[index] <= late_limit)
                late_values |= 1 << held_history_value[index];
        end
        if (window_values == 0)
            return;

        // Check the value read
        status_reads_timed += 1;
        if (window_values != 3 && (late_values & ~window_values) != 0)
            status_reads_decisive += 1;
        held = item_rdata[item][5];
        if ($isunknown(held) || !window_values[held])
            report_error($sformatf("STATUS read from hclk edge %0d to %0d returns WEIGHT_HELD %b, which weight_in_ready showed in no eq_clk cycle from the address phase to two hclk edges before the end",
                                   item_start[item], item_end[item], held));
    endfunction

    // Run the listed transfers back to back, as a pipelined master does. The first
    // address phase is driven at the next hclk edge, or at once when called between
    // edges. The master is an always block, so that it samples the bus before the
    // edge in every simulator, and Verilator builds its code once.
    int ahb_requests = 0;
    int ahb_served = 0;
    bit ahb_at_once = 1'b0;
    bit master_running = 1'b0;
    int address_item = 0;
    int data_item = -1;
    int master_stall = 0;

    task automatic ahb_run(input bit at_once = 1'b0);
        int target;
        if (ahb_busy)
            stop_now("two AHB sequences at once in the bench");
        ahb_busy = 1'b1;
        ahb_at_once = at_once;
        if (at_once)
            drive_item(0);
        ahb_requests += 1;
        target = ahb_requests;
        wait (ahb_served == target);
        ahb_busy = 1'b0;
    endtask

    always @(posedge hclk) begin : ahb_master
        bit presented;
        hclk_edge_time[hcycle % HCLK_HISTORY] = $realtime;
        presented = 1'b1;
        if (!master_running && ahb_requests != ahb_served) begin
            master_running = 1'b1;
            ahb_aborted = 1'b0;
            address_item = 0;
            data_item = -1;
            master_stall = 0;
            if (!ahb_at_once) begin
                drive_item(0);
                presented = 1'b0;
            end
        end
        if (master_running && presented) begin
            if (hresetn !== 1'b1) begin
                drive_idle();
                ahb_aborted = 1'b1;
                master_running = 1'b0;
            end else if (hready === 1'b1) begin
                if (data_item >= 0) begin
                    item_rdata[data_item] = hrdata;
                    item_end[data_item] = hcycle;
                    item_end_cycle[data_item] = cycle;
                    check_status_timing(data_item);
                end
                data_item = -1;
                if (address_item < item_count) begin
                    data_item = address_item;
                    item_start[data_item] = hcycle;
                    item_start_cycle[data_item] = cycle;
                    hwdata <= item_wdata[data_item];
                    address_item += 1;
                    if (address_item < item_count)
                        drive_item(address_item);
                    else
                        drive_idle();
                end else begin
                    master_running = 1'b0;
                end
                master_stall = 0;
            end else begin
                if (data_item >= 0)
                    item_waits[data_item] += 1;
                master_stall += 1;
                if (master_stall > AHB_STALL_LIMIT)
                    stop_now($sformatf("AHB transfer to %h stalled for %0d hclk cycles", item_address[data_item], master_stall));
            end
            if (!master_running)
                ahb_served += 1;
        end
    end

    task automatic ahb_read(input logic [11:0] address, input logic [2:0] size, output logic [31:0] data,
                            output int waits);
        item_count = 0;
        ahb_add(1'b1, 2'b10, 1'b0, address, size, 32'h0);
        ahb_run();
        data = item_rdata[0];
        waits = item_waits[0];
        item_count = 0;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [2:0] size, input logic [31:0] data);
        item_count = 0;
        ahb_add(1'b1, 2'b10, 1'b1, address, size, data);
        ahb_run();
        item_count = 0;
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        int waits;
        ahb_read(address, 3'd2, data, waits);
        if ($isunknown(data))
            report_error($sformatf("read of %h returns unknown bits %h", address, data));
        if (address >= 12'h004 && address <= 12'h00c && eq_rst_n === 1'b1 && waits < 1)
            report_error($sformatf("read of eq_clk register %h completed without the crossing", address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [2:0] size, input logic [31:0] mask,
                                   input logic [31:0] expected, input string what);
        logic [31:0] data;
        int waits;
        ahb_read(address, size, data, waits);
        if ((data & mask) !== (expected & mask))
            report_error($sformatf("%s: read of %h (size %0d) returns %h, expected %h under mask %h",
                                   what, address, size, data, expected, mask));
    endtask

    // Bus rules
    bit trace_ahb = 1'b0;

    always @(posedge hclk) begin : ahb_monitor
        if (trace_ahb)
            $display("hclk %0d: hresetn %b hsel %b htrans %b hwrite %b haddr %h hsize %0d hwdata %h hready %b | hreadyout %b hresp %b hrdata %h",
                     hcycle, hresetn, hsel, htrans, hwrite, haddr, hsize, hwdata, hready, hreadyout, hresp, hrdata);
        if (hresetn !== 1'b1) begin
            h_edges_after_release = 0;
            if (h_edges_in_reset < 1000)
                h_edges_in_reset += 1;
        end else begin
            h_edges_in_reset = 0;
            if (h_edges_after_release < 1000)
                h_edges_after_release += 1;
        end
        if (hresp !== 1'b0 && clocks_on)
            report_error($sformatf("hresp is %b, not OKAY", hresp));
        if (hresetn !== 1'b1 && h_edges_in_reset >= 2 && hreadyout !== 1'b1)
            report_error("hreadyout is not high during hresetn");
        if (hresetn === 1'b1 && h_edges_after_release >= FIRST_EDGE_AFTER_RELEASE && $isunknown(hreadyout))
            report_error("hreadyout is unknown");
    end

    // Resets and waits

    task automatic eq_cycles(input int count);
        repeat (count) @(negedge eq_clk);
    endtask

    task automatic until_cycle(input int target);
        while (cycle < target)
            @(negedge eq_clk);
    endtask

    function automatic real reset_length();
        real length;
        length = EQ_RESET_EQ_CYCLES * eq_period;
        if (EQ_RESET_HCLK_CYCLES * hclk_period > length)
            length = EQ_RESET_HCLK_CYCLES * hclk_period;
        if (H_RESET_EQ_CYCLES * eq_period > length)
            length = H_RESET_EQ_CYCLES * eq_period;
        if (H_RESET_HCLK_CYCLES * hclk_period > length)
            length = H_RESET_HCLK_CYCLES * hclk_period;
        return length;
    endfunction

    function automatic real clock_phase(realtime when, realtime edge_time, real period);
        real offset;
        offset = when - edge_time;
        return (offset - period * $floor(offset / period)) / period;
    endfunction

    // Wait until a reset asserted now and released after the minimum length has both
    // ends well inside the cycles of the clocks that it resets
    task automatic wait_reset_window(input bit eq, input bit h);
        real length;
        bit good;
        length = reset_length();
        for (int step = 0; step < 400; step++) begin
            good = 1'b1;
            if (eq && !(clock_phase($realtime, eq_edge_time, eq_period) inside {[0.2 : 0.8]}
                        && clock_phase($realtime + length, eq_edge_time, eq_period) inside {[0.25 : 0.75]}))
                good = 1'b0;
            if (h && !(clock_phase($realtime, h_edge_time, hclk_period) inside {[0.2 : 0.8]}
                       && clock_phase($realtime + length, h_edge_time, hclk_period) inside {[0.25 : 0.75]}))
                good = 1'b0;
            if (good)
                return;
            #(0.25);
        end
        stop_now("bench: no reset window found");
    endtask

    // Stop the eq-side stimulus
    function automatic void clear_eq_side(int weight_set);
        weight_in_valid <= 1'b0;
        weight_head = 0;
        weight_tail = 0;
        weight_holding = -1;
        for (int carrier = 0; carrier < 2; carrier++) begin
            chip_mode[carrier] = CHIPS_OFF;
            chip_taken[carrier] = 0;
            for (int block = 0; block < tracked_blocks; block++)
                out_variant[carrier][block] = weight_set;
        end
        chip_flood = 1'b1;
        clear_outputs();
    endfunction

    // Restart the chips at the release
    function automatic void chips_after_release(int blocks);
        chip_start[0] = eq_release_cycle;
        chip_start[1] = eq_release_cycle + HALF_BLOCK_PERIOD;
        chip_total[0] = blocks * NEW_CHIPS;
        chip_total[1] = blocks * NEW_CHIPS;
        chip_mode[0] = blocks > 0 ? CHIPS_LINE_RATE : CHIPS_OFF;
        chip_mode[1] = blocks > 0 ? CHIPS_LINE_RATE : CHIPS_OFF;
    endfunction

    // Assert the chosen resets now and release them after the minimum length. After an
    // eq_clk reset the weights of weight_set are offered at once and chips follow.
    task automatic pulse_resets(input bit eq, input bit h, input int weight_set, input int blocks_after);
        real length;
        length = reset_length();
        if (eq) begin
            eq_rst_n = 1'b0;
            eq_reset_fall_hcycle = hcycle;
            clear_eq_side(weight_set);
            for (int bin = 0; bin < 512; bin++)
                queue_weight(bin[8:0], weight_words[weight_set * 512 + bin]);
        end
        if (h)
            hresetn = 1'b0;
        #(0.5);
        if (eq && (chip_out_valid !== 1'b0 || weight_in_ready !== 1'b0))
            report_error("chip_out_valid or weight_in_ready did not fall as eq_rst_n was asserted");
        #(length - 0.5);
        if (eq) begin
            eq_rst_n = 1'b1;
            eq_release_cycle = cycle;
            chips_after_release(blocks_after);
        end
        if (h) begin
            hresetn = 1'b1;
            h_release_hcycle = hcycle;
        end
        if (eq && h)
            $display("cycle %0d: eq_rst_n and hresetn released after %.1f ns", cycle, length);
        else if (eq)
            $display("cycle %0d: eq_rst_n released after %.1f ns", cycle, length);
        else
            $display("cycle %0d: hresetn released after %.1f ns", cycle, length);
    endtask

    // Start the clocks through both resets
    task automatic power_up();
        clocks_on = 1'b1;
        fork
            forever #(eq_period / 2.0) eq_clk = ~eq_clk;
            begin
                #(hclk_start);
                forever #(hclk_period / 2.0) hclk = ~hclk;
            end
        join_none
        // Assert both resets after time zero, so that asynchronous resets see an edge
        #(1.0);
        eq_rst_n = 1'b0;
        hresetn = 1'b0;
        clear_eq_side(0);
        chip_flood = 1'b0;
        drive_idle();
        repeat (10) @(posedge hclk);
        @(posedge eq_clk);
        #(0.5 * eq_period);
        eq_rst_n = 1'b1;
        eq_release_cycle = cycle;
        @(posedge hclk);
        #(0.5 * hclk_period);
        hresetn = 1'b1;
        h_release_hcycle = hcycle;
        repeat (4) @(posedge hclk);
        eq_cycles(4);
    endtask

    // Load one weight set
    task automatic load_weights(input int weight_set);
        int first;
        first = weight_tail;
        for (int bin = 0; bin < 512; bin++)
            queue_weight(bin[8:0], weight_words[weight_set * 512 + bin]);
        wait_weights();
        check_holds(first, weight_tail, 2);
        $display("cycle %0d: weight set %0d loaded", cycle, weight_set);
    endtask

    task automatic wait_weights();
        int deadline;
        deadline = cycle + 1500;
        while (weight_head < weight_tail || weight_holding >= 0) begin
            @(negedge eq_clk);
            if (cycle > deadline)
                stop_now($sformatf("weights stopped at %0d of %0d", weight_head, weight_tail));
        end
    endtask

    // Outside its carrier's W pass a weight is written in one cycle, so ready is back two edges later
    function automatic void check_holds(int first, int last, int limit);
        for (int index = first; index < last; index++) begin
            if (weight_hold[index] > limit) begin
                report_error($sformatf("weight %0d kept weight_in_ready low for %0d cycles outside its W pass",
                                       index, weight_hold[index]));
                break;
            end
        end
    endfunction

    // Start both carriers at line rate
    function automatic void start_chips(int first, int offset, int blocks0, int blocks1);
        chip_start[0] = first;
        chip_start[1] = first + offset;
        chip_total[0] = blocks0 * NEW_CHIPS;
        chip_total[1] = blocks1 * NEW_CHIPS;
        chip_mode[0] = CHIPS_LINE_RATE;
        chip_mode[1] = CHIPS_LINE_RATE;
    endfunction

    function automatic int blocks_in_state(int carrier, int state);
        int count;
        count = 0;
        for (int block = 0; block < tracked_blocks; block++)
            if (block_state[carrier][block] == state)
                count += 1;
        return count;
    endfunction

    function automatic int blocks_delivered(int carrier);
        return blocks_in_state(carrier, BLOCK_DELIVERED);
    endfunction

    function automatic int blocks_dropped(int carrier);
        return blocks_in_state(carrier, BLOCK_DROPPED);
    endfunction

    function automatic int blocks_resolved(int carrier);
        return blocks_delivered(carrier) + blocks_dropped(carrier);
    endfunction

    task automatic wait_blocks(input int blocks0, input int blocks1, input int limit);
        while (blocks_resolved(0) < blocks0 || blocks_resolved(1) < blocks1) begin
            @(negedge eq_clk);
            if (cycle > limit)
                stop_now($sformatf("only %0d and %0d of %0d and %0d blocks left the block by cycle %0d",
                                   blocks_resolved(0), blocks_resolved(1), blocks0, blocks1, limit));
        end
        eq_cycles(50);
    endtask

    task automatic wait_ready(input int carrier, input int block, output int ready);
        while (block_ready_cycle(carrier, block) < 0) begin
            @(negedge eq_clk);
            if (cycle > watchdog_cycles - 100)
                stop_now($sformatf("carrier %0d block %0d never became ready", carrier, block));
        end
        ready = block_ready_cycle(carrier, block);
    endtask

    // Block figures and register checks

    int latency_window_end = 32'h7fff_ffff;
    int idle_latency = -1;
    int contended_latency = -1;
    int longest_latency = 0;

    // A block found the lanes idle when every older block had offered its first chip
    function automatic void measure_latency();
        int ready;
        int other_ready;
        int latency;
        bit idle;
        idle_latency = -1;
        contended_latency = -1;
        longest_latency = 0;
        for (int carrier = 0; carrier < 2; carrier++) begin
            for (int block = 0; block < tracked_blocks; block++) begin
                ready = block_ready_cycle(carrier, block);
                if (ready < 0 || first_valid_cycle[carrier][block] < 0 || ready > latency_window_end)
                    continue;
                latency = first_valid_cycle[carrier][block] - ready;
                idle = 1'b1;
                for (int other_carrier = 0; other_carrier < 2; other_carrier++) begin
                    for (int other = 0; other < tracked_blocks; other++) begin
                        other_ready = block_ready_cycle(other_carrier, other);
                        if (other_ready >= 0 && other_ready < ready
                            && !(first_valid_cycle[other_carrier][other] >= 0 && first_valid_cycle[other_carrier][other] <= ready))
                            idle = 1'b0;
                    end
                end
                if (idle)
                    $display("latency carrier %0d block %0d: %0d cycles, lanes idle", carrier, block, latency);
                else
                    $display("latency carrier %0d block %0d: %0d cycles, contended", carrier, block, latency);
                if (idle && latency > idle_latency)
                    idle_latency = latency;
                if (!idle && latency > contended_latency)
                    contended_latency = latency;
                if (latency > longest_latency)
                    longest_latency = latency;
            end
        end
    endfunction

    // Blocks leave in the order in which they became ready
    function automatic void check_block_order();
        for (int index = 1; index < order_count; index++) begin
            if (block_ready_cycle(order_carrier[index], order_block[index])
                < block_ready_cycle(order_carrier[index - 1], order_block[index - 1]))
                report_error($sformatf("carrier %0d block %0d left after carrier %0d block %0d, which became ready later",
                                       order_carrier[index], order_block[index], order_carrier[index - 1], order_block[index - 1]));
        end
    endfunction

    // Check the registers after the traffic
    task automatic check_final_registers(input logic [31:0] overrun, output logic [31:0] block_cycles);
        logic [31:0] expected_blocks;
        expected_blocks = {16'(blocks_delivered(1)), 16'(blocks_delivered(0))};
        expect_register(BLOCKS_ADDRESS, 3'd2, 32'hffff_ffff, expected_blocks, "BLOCKS after the traffic");
        expect_register(STATUS_ADDRESS, 3'd2, 32'hffff_ffff, overrun, "STATUS after the traffic");
        read_register(BLOCK_CYCLES_ADDRESS, block_cycles);
        measure_latency();
        if (block_cycles[15:0] < MINIMUM_BLOCK_CYCLES || block_cycles[31:16] < MINIMUM_BLOCK_CYCLES)
            report_error($sformatf("BLOCK_CYCLES %h is below the %0d cycles that the passes take", block_cycles,
                                   MINIMUM_BLOCK_CYCLES));
        if (block_cycles[31:16] > block_cycles[15:0])
            report_error($sformatf("BLOCK_CYCLES %h: the latest block is longer than the longest", block_cycles));
        if (latency_window_end == 32'h7fff_ffff && block_cycles[15:0] > longest_latency)
            report_error($sformatf("BLOCK_CYCLES longest %0d exceeds every port latency (at most %0d)", block_cycles[15:0],
                                   longest_latency));
        check_block_order();
        $display("BLOCKS %h, BLOCK_CYCLES longest %0d latest %0d", expected_blocks, block_cycles[15:0], block_cycles[31:16]);
    endtask

    // BLOCKS lies between the blocks that had left before a read and those ready by its end
    function automatic void check_blocks_value(logic [31:0] data, int start, int finish, string what);
        int low;
        int high;
        for (int carrier = 0; carrier < 2; carrier++) begin
            low = 0;
            high = 0;
            for (int block = 0; block < tracked_blocks; block++) begin
                if (first_valid_cycle[carrier][block] >= 0 && first_valid_cycle[carrier][block] < start)
                    low += 1;
                if (block_ready_cycle(carrier, block) >= 0 && block_ready_cycle(carrier, block) <= finish)
                    high += 1;
            end
            if ($isunknown(data) || int'(data[16 * carrier +: 16]) < low || int'(data[16 * carrier +: 16]) > high)
                report_error($sformatf("%s: BLOCKS %h, carrier %0d, while %0d to %0d blocks had finished", what, data, carrier,
                                       low, high));
        end
    endfunction

    task automatic check_blocks_in_flight();
        logic [31:0] data;
        int start;
        start = cycle;
        read_register(BLOCKS_ADDRESS, data);
        check_blocks_value(data, start, cycle, "read in traffic");
    endtask

    // BUSY is high while a block is clearly in process and low when none is pending
    task automatic check_busy_in_flight();
        logic [31:0] data;
        int start;
        int finish;
        int ready;
        bit running;
        bit pending;
        start = cycle;
        read_register(STATUS_ADDRESS, data);
        finish = cycle;
        running = 1'b0;
        pending = 1'b0;
        for (int carrier = 0; carrier < 2; carrier++) begin
            for (int block = 0; block < tracked_blocks; block++) begin
                ready = block_ready_cycle(carrier, block);
                if (ready >= 0 && ready <= finish
                    && (first_valid_cycle[carrier][block] < 0 || first_valid_cycle[carrier][block] > start - 30))
                    pending = 1'b1;
                if (ready >= 0 && ready + 100 < start && ready + 2600 > finish && first_valid_cycle[carrier][block] < 0)
                    running = 1'b1;
            end
        end
        if (!pending && data[4] !== 1'b0)
            report_error($sformatf("STATUS %h shows BUSY with no block ready", data));
        if (running && data[4] !== 1'b1)
            report_error($sformatf("STATUS %h does not show BUSY while a block is in process", data));
        if ((data & ~(STATUS_OVERRUN | STATUS_BUSY | STATUS_WEIGHT_HELD)) !== 32'h0)
            report_error($sformatf("STATUS %h has bits set outside its fields", data));
    endtask

    // Flip chip_out_ready, weight_in_valid and weight_in_addr between edges; no output may follow
    task automatic probe_paths(input int count);
        logic [66:0] snapshot;
        for (int probe = 0; probe < count; probe++) begin
            eq_cycles(37);
            #(1.0);
            snapshot = {weight_in_ready, chip_out_valid, chip_out_carrier, chip_out_data};
            probe_flip = 1'b1;
            #(0.5);
            if ({weight_in_ready, chip_out_valid, chip_out_carrier, chip_out_data} !== snapshot)
                report_error($sformatf("weight_in_ready, chip_out_valid, chip_out_carrier, chip_out_data follow chip_out_ready, weight_in_valid and weight_in_addr in the same cycle: %b %b %b %h, then %b %b %b %h",
                                       snapshot[66], snapshot[65], snapshot[64], snapshot[63:0], weight_in_ready,
                                       chip_out_valid, chip_out_carrier, chip_out_data));
            probe_flip = 1'b0;
        end
    endtask

    // Check registers during traffic
    task automatic watch_registers(input int blocks, input int spacing);
        while (blocks_resolved(0) + blocks_resolved(1) < blocks) begin
            repeat (spacing + random_below(spacing / 2)) @(negedge hclk);
            check_blocks_in_flight();
            check_busy_in_flight();
        end
    endtask

    // Runs

    // Sustained two-carrier workload at line rate, offset by half a block period
    task automatic run_workload();
        logic [31:0] block_cycles;
        power_up();
        load_weights(0);
        ready_mode = READY_RANDOM;
        start_chips(cycle + 4, HALF_BLOCK_PERIOD, 4, 4);
        fork
            probe_paths(200);
            watch_registers(8, 700);
            wait_blocks(4, 4, 40000);
        join
        check_final_registers(32'h0, block_cycles);
        $display("FIGURE block_cycles %0d", block_cycles[15:0]);
        $display("FIGURE latency_cycles %0d", idle_latency);
        if (contended_latency >= 0)
            report_error($sformatf("a block of the offset workload found the lanes busy (latency %0d)", contended_latency));
    endtask

    // Full-scale DC, tone, QPSK and alternating chips under identity weights
    task automatic run_full_scale();
        logic [31:0] block_cycles;
        power_up();
        load_weights(0);
        ready_mode = READY_ALTERNATE;
        start_chips(cycle + 4, HALF_BLOCK_PERIOD, 4, 4);
        wait_blocks(4, 4, 40000);
        check_final_registers(32'h0, block_cycles);
    endtask

    // Carriers in phase, back to back, with the despreader always ready; then the longest safe stall
    task automatic run_in_phase();
        logic [31:0] block_cycles;
        power_up();
        load_weights(0);
        ready_mode = READY_ALWAYS;
        start_chips(cycle + 4, 0, 3, 3);
        stall_carrier = 1;
        while (blocks_resolved(1) < 1)
            @(negedge eq_clk);
        stall_start = -2;
        while (stall_start < 0)
            @(negedge eq_clk);
        latency_window_end = stall_start;
        until_cycle(stall_start + SAFE_STALL_CYCLES);
        ready_mode = READY_ALTERNATE;
        ready_stall <= 1'b0;
        $display("cycle %0d: chip_out_ready released after %0d cycles, then taken in every second cycle", cycle,
                 SAFE_STALL_CYCLES);
        drops_allowed = 1'b1;
        wait_blocks(3, 3, 40000);
        if (blocks_dropped(0) + blocks_dropped(1) != 0)
            report_error("a stall within the safe length dropped a block");
        check_final_registers(32'h0, block_cycles);
        $display("FIGURE contended_latency_cycles %0d", contended_latency);
        $display("in phase: longest latency of a block served first %0d cycles", idle_latency);
        check_held_tail();
    endtask

    // Hold the last chips of one burst until two more blocks have finished behind it. The
    // held burst has all its words read, so the next block of the other carrier and then
    // the next of its own carrier both finish and wait. The block after them must not start
    // before the despreader moves, so BLOCKS counts exactly those two.
    task automatic check_held_tail();
        logic [31:0] block_cycles;
        logic [31:0] blocks;
        logic [31:0] expected;
        int first_block;
        int ready;
        int stall_begin;

        // Send two more blocks of each carrier, offset by half a block period
        first_block = blocks_resolved(0);
        for (int carrier = 0; carrier < 2; carrier++) begin
            chip_start[carrier] = cycle + 4 + carrier * HALF_BLOCK_PERIOD
                                  - (chip_due(carrier, first_block * NEW_CHIPS) - chip_start[carrier]);
            chip_total[carrier] = (first_block + 2) * NEW_CHIPS;
        end
        release_transfers = NEW_CHIPS - HELD_TAIL_CHIPS;
        ready_mode = READY_COUNTED;

        // Stop the despreader a few chips before the end of the first burst
        while (out_block[0] == first_block && out_index[0] < NEW_CHIPS - HELD_TAIL_CHIPS)
            @(negedge eq_clk);
        stall_begin = cycle;
        if (out_block[0] != first_block)
            report_error($sformatf("carrier 0 block %0d left whole, though its last %0d chips were held", first_block,
                                   HELD_TAIL_CHIPS));

        // Hold it until the block after the two would have finished had it started when ready
        wait_ready(1, first_block + 1, ready);
        until_cycle(ready + HELD_TAIL_MARGIN);
        read_register(BLOCKS_ADDRESS, blocks);
        expected = {16'(blocks_delivered(1) + 1), 16'(blocks_delivered(0) + 2)};
        if (blocks !== expected)
            report_error($sformatf("BLOCKS %h with the last %0d chips of carrier 0 block %0d held for %0d cycles, expected %h",
                                   blocks, HELD_TAIL_CHIPS, first_block, cycle - stall_begin, expected));
        $display("cycle %0d: last %0d chips of carrier 0 block %0d held for %0d cycles, BLOCKS %h", cycle,
                 HELD_TAIL_CHIPS, first_block, cycle - stall_begin, blocks);

        // Take the rest in order
        ready_mode = READY_ALWAYS;
        wait_blocks(first_block + 2, first_block + 2, cycle + 12000);
        if (blocks_dropped(0) + blocks_dropped(1) != 0)
            report_error("holding the tail of a burst dropped a block");
        check_final_registers(32'h0, block_cycles);
    endtask

    // Weight writes around each W pass, in race blocks and quiet blocks
    int race_delay = -1;

    task automatic run_weight_race();
        logic [31:0] block_cycles;
        power_up();
        load_weights(0);
        ready_mode = READY_ALWAYS;
        start_chips(cycle + 4, HALF_BLOCK_PERIOD, 4, 4);
        calibrate_weighting(0, 0);
        race_block(1, 0, 0, 0);
        race_block(0, 1, 8, 1);
        quiet_block(1, 1, 32);
        quiet_block(0, 2, 33);
        race_block(1, 2, 16, 2);
        race_block(0, 3, 24, 3);
        quiet_block(1, 3, 34);
        wait_blocks(4, 4, 40000);
        check_final_registers(32'h0, block_cycles);
    endtask

    // Rewrite one weight with its own value until a write is held through the W pass
    task automatic calibrate_weighting(input int carrier, input int block);
        int ready;
        int index;
        int first;
        logic [31:0] status;
        wait_ready(carrier, block, ready);
        until_cycle(ready + 700);
        first = weight_tail;
        index = -1;
        while (index < 0) begin
            if (weight_head == weight_tail && weight_holding < 0)
                queue_weight({carrier[0], 8'd0}, weight_words[carrier * 256]);
            @(negedge eq_clk);
            if (weight_holding >= 0 && cycle - weight_accept_cycle[weight_holding] > 40)
                index = weight_holding;
            if (cycle > ready + 2700)
                stop_now("no weight was held through the W pass of the first block");
        end
        race_delay = weight_accept_cycle[index] - ready;
        $display("cycle %0d: a weight taken %0d cycles after the block became ready waits for the end of its W pass",
                 cycle, race_delay);
        read_register(STATUS_ADDRESS, status);
        if (status[5] !== 1'b1 || status[4] !== 1'b1)
            report_error($sformatf("STATUS %h does not show WEIGHT_HELD and BUSY while a weight waits for W", status));
        wait_weights();
        check_holds(first, index, 2);
        check_holds(index + 1, weight_tail, 2);
        if (weight_hold[index] > 600)
            report_error($sformatf("a weight held through W kept weight_in_ready low for %0d cycles", weight_hold[index]));
    endtask

    // Eight writes for the carrier, offered in every cycle from ten cycles before its W pass
    task automatic race_block(input int carrier, input int block, input int first_write, input int phase);
        int ready;
        int first;
        int held;
        int prefix;
        wait_ready(carrier, block, ready);
        until_cycle(ready + race_delay - 11 + phase);
        first = weight_tail;
        for (int write = 0; write < RACE_WRITES; write++)
            queue_weight(race_words[first_write + write][136:128], race_words[first_write + write][127:0]);
        wait_weights();
        held = -1;
        for (int index = first; index < weight_tail; index++) begin
            if (weight_hold[index] > 2) begin
                if (held >= 0)
                    report_error($sformatf("race writes %0d and %0d both kept weight_in_ready low", held - first, index - first));
                else
                    held = index;
                if (weight_hold[index] > 600)
                    report_error($sformatf("a race write kept weight_in_ready low for %0d cycles", weight_hold[index]));
                if (weight_hold[index] < 40)
                    report_error($sformatf("a race write was held %0d cycles, neither written at once nor kept to the end of W",
                                           weight_hold[index]));
            end
        end
        prefix = (held < 0) ? RACE_WRITES : held - first;
        out_variant[carrier][block] = prefix;
        $display("carrier %0d block %0d: race writes taken %0d to %0d cycles after ready, W takes the first %0d",
                 carrier, block, weight_accept_cycle[first] - ready, weight_accept_cycle[weight_tail - 1] - ready, prefix);
        if (held < 0)
            $display("note: no race write of carrier %0d block %0d waited for W", carrier, block);
    endtask

    // One write for the other carrier in the middle of this carrier's W pass
    task automatic quiet_block(input int carrier, input int block, input int write);
        int ready;
        int first;
        wait_ready(carrier, block, ready);
        until_cycle(ready + race_delay + 100);
        first = weight_tail;
        queue_weight(race_words[write][136:128], race_words[write][127:0]);
        wait_weights();
        if (weight_hold[first] > 3)
            report_error($sformatf("a weight for the other carrier kept weight_in_ready low for %0d cycles during W",
                                   weight_hold[first]));
        $display("carrier %0d block %0d: a weight for the other carrier during W is written within %0d cycles", carrier,
                 block, weight_hold[first]);
    endtask

    // A stall beyond the safe length drops the block that cannot start in time
    task automatic run_overrun();
        logic [31:0] block_cycles;
        logic [31:0] overrun;
        power_up();
        load_weights(0);
        ready_mode = READY_ALWAYS;
        drops_allowed = 1'b1;
        start_chips(cycle + 4, 0, 4, 4);
        stall_carrier = 1;
        stall_start = -2;
        while (stall_start < 0)
            @(negedge eq_clk);
        until_cycle(stall_start + LONG_STALL_CYCLES);
        ready_stall <= 1'b0;
        $display("cycle %0d: chip_out_ready released after %0d cycles", cycle, LONG_STALL_CYCLES);
        wait_blocks(4, 4, 45000);
        check_drops();
        overrun = {30'h0, blocks_dropped(1) > 0, blocks_dropped(0) > 0};
        check_final_registers(overrun, block_cycles);
        check_overrun_clear(overrun);
        check_take_at_drop();
    endtask

    // Once the stall has begun, only the oldest waiting block can still start; later blocks whose
    // ring runs out before the stall ends are dropped, and those with time to spare are kept.
    function automatic void check_drops();
        int stall_ready;
        int stall_end;
        int ready;
        int deadline;
        int next_ready;
        int next_carrier;
        int next_block;
        stall_end = stall_start + LONG_STALL_CYCLES;
        stall_ready = block_ready_cycle(stall_carrier, stall_block);
        next_ready = 32'h7fff_ffff;
        next_carrier = -1;
        next_block = -1;
        for (int carrier = 0; carrier < 2; carrier++)
            for (int block = 0; block < blocks_in_case[carrier]; block++) begin
                ready = block_ready_cycle(carrier, block);
                if (ready > stall_ready && ready < next_ready) begin
                    next_ready = ready;
                    next_carrier = carrier;
                    next_block = block;
                end
            end
        for (int carrier = 0; carrier < 2; carrier++) begin
            for (int block = 0; block < blocks_in_case[carrier]; block++) begin
                ready = block_ready_cycle(carrier, block);
                deadline = block_drop_cycle(carrier, block);
                if (ready < 0)
                    continue;
                if (block_state[carrier][block] == BLOCK_DROPPED && (deadline < stall_start || deadline > stall_end + 1500))
                    report_error($sformatf("carrier %0d block %0d was dropped though its ring did not run out during the stall",
                                           carrier, block));
                if (ready <= stall_ready)
                    continue;
                if (carrier == next_carrier && block == next_block) begin
                    if (block_state[carrier][block] != BLOCK_DELIVERED)
                        report_error($sformatf("carrier %0d block %0d, the oldest waiting when the stall began, was not delivered",
                                               carrier, block));
                end else if (deadline < stall_end - 100) begin
                    if (block_state[carrier][block] != BLOCK_DROPPED)
                        report_error($sformatf("carrier %0d block %0d could not start before its ring ran out, but was not dropped",
                                               carrier, block));
                end else if (deadline > stall_end + 1500) begin
                    if (block_state[carrier][block] != BLOCK_DELIVERED)
                        report_error($sformatf("carrier %0d block %0d had time after the stall but was not delivered", carrier, block));
                end
            end
        end
        $display("dropped blocks: carrier 0 %0d, carrier 1 %0d", blocks_dropped(0), blocks_dropped(1));
    endfunction

    // OVERRUN bits are cleared only by a 1 in byte lane 0
    task automatic check_overrun_clear(input logic [31:0] overrun);
        if (overrun == 32'h0) begin
            report_error("the long stall dropped no block, so the OVERRUN bits were not tested");
            return;
        end
        ahb_write(STATUS_ADDRESS, 3'd2, 32'h0000_0000);
        expect_register(STATUS_ADDRESS, 3'd2, STATUS_OVERRUN, overrun, "STATUS after writing 0");
        ahb_write(STATUS_ADDRESS + 12'd1, 3'd0, 32'h0000_ff00);
        ahb_write(STATUS_ADDRESS + 12'd2, 3'd0, 32'h00ff_0000);
        ahb_write(STATUS_ADDRESS + 12'd3, 3'd0, 32'hff00_0000);
        ahb_write(STATUS_ADDRESS + 12'd2, 3'd1, 32'hffff_0000);
        expect_register(STATUS_ADDRESS, 3'd2, STATUS_OVERRUN, overrun, "STATUS after writing 1 to byte lanes 1 to 3");
        ahb_write(STATUS_ADDRESS, 3'd0, 32'h0000_0001);
        expect_register(STATUS_ADDRESS, 3'd2, STATUS_OVERRUN, overrun & 32'h2, "STATUS after a byte write clearing OVERRUN0");
        ahb_write(STATUS_ADDRESS, 3'd1, 32'h0000_0002);
        expect_register(STATUS_ADDRESS, 3'd2, 32'hffff_ffff, 32'h0, "STATUS after a halfword write clearing OVERRUN1");
        $display("OVERRUN bits %b cleared through byte lane 0 only", overrun[1:0]);
    endtask

    // A block taken in the cycle in which a ring write would drop it is either sent, or dropped
    // with its OVERRUN bit; which of the two is not stated, so both pass. Each trial holds two
    // finished blocks and a waiting one, then lets the despreader take exactly the oldest block,
    // so that the waiting block is taken a fixed number of cycles later. The release moves
    // against the dropping chip until one cycle separates a kept block from a dropped one.
    task automatic check_take_at_drop();
        int trial_block [TAKE_TRIALS];
        int trial_offset [TAKE_TRIALS];
        bit trial_overrun [TAKE_TRIALS];
        int trials;
        int block;
        int offset;
        int step;
        int kept_offset;
        int dropped_offset;
        int drop_due;
        int ready;
        int last_block;
        bit mismatch;
        logic [31:0] status;

        // Send the rest of carrier 0 with the despreader held
        block = blocks_resolved(0);
        ready_mode = READY_COUNTED;
        release_transfers = 0;
        chip_start[0] = cycle + 4 - (chip_due(0, block * NEW_CHIPS) - chip_start[0]);
        chip_total[0] = blocks_in_case[0] * NEW_CHIPS;
        block += 2;

        trials = 0;
        mismatch = 1'b0;
        offset = TAKE_AT_DROP_OFFSET;
        step = 1;
        kept_offset = 32'h7fff_ffff;
        dropped_offset = -32'h7fff_ffff;
        while (kept_offset != dropped_offset + 1) begin
            if (take_mismatch(trial_block, trial_overrun, trials)) begin
                mismatch = 1'b1;
                break;
            end
            if (trials == TAKE_TRIALS || block + 1 >= blocks_in_case[0] || kept_offset <= dropped_offset) begin
                report_error($sformatf("no trial brought the take and the drop into one cycle (kept from %0d, dropped up to %0d)",
                                       kept_offset, dropped_offset));
                break;
            end

            // Release the despreader for one block, the given number of cycles before the dropping chip
            drop_due = chip_due(0, block * NEW_CHIPS + DROP_CHIP - 1);
            wait_ready(0, block, ready);
            until_cycle(drop_due - offset);
            release_transfers = NEW_CHIPS;
            until_cycle(drop_due + 40);
            if (chip_time[0][block * NEW_CHIPS + DROP_CHIP - 1] != drop_due)
                stop_now($sformatf("bench: chip %0d was taken at cycle %0d, not %0d", block * NEW_CHIPS + DROP_CHIP - 1,
                                   chip_time[0][block * NEW_CHIPS + DROP_CHIP - 1], drop_due));
            read_register(STATUS_ADDRESS, status);
            if (status[0] === 1'b1)
                ahb_write(STATUS_ADDRESS, 3'd2, 32'h0000_0001);
            trial_block[trials] = block;
            trial_offset[trials] = offset;
            trial_overrun[trials] = status[0] === 1'b1;
            trials += 1;
            $display("cycle %0d: carrier 0 block %0d, despreader released %0d cycles before its dropping chip: OVERRUN0 %b",
                     cycle, block, offset, status[0]);

            // A dropped block lets the next one start at once, so the trial after it waits one block more
            if (status[0] === 1'b1) begin
                if (offset > dropped_offset)
                    dropped_offset = offset;
                block += 2;
            end else begin
                if (offset < kept_offset)
                    kept_offset = offset;
                block += 1;
            end
            if (kept_offset != 32'h7fff_ffff && dropped_offset != -32'h7fff_ffff) begin
                offset = (kept_offset + dropped_offset) / 2;
            end else if (kept_offset != 32'h7fff_ffff) begin
                offset = kept_offset - step;
                step *= 2;
            end else begin
                offset = dropped_offset + step;
                step *= 2;
            end
        end

        // Stop the chips at the end of the current block and drain
        last_block = (chip_taken[0] + NEW_CHIPS - 1) / NEW_CHIPS;
        chip_total[0] = last_block * NEW_CHIPS;
        ready_mode = READY_ALWAYS;
        wait_blocks(last_block, 4, cycle + 12000);

        if (!mismatch)
            void'(take_mismatch(trial_block, trial_overrun, trials));
        expect_register(STATUS_ADDRESS, 3'd2, STATUS_OVERRUN, 32'h0, "STATUS after the take and drop trials");
        $display("take and drop in one cycle: a release %0d cycles before the dropping chip keeps the block, %0d drops it",
                 kept_offset, dropped_offset);
    endtask

    // A trial's block must be dropped exactly when its OVERRUN bit was set
    function automatic bit take_mismatch(int trial_block [TAKE_TRIALS], bit trial_overrun [TAKE_TRIALS], int trials);
        int state;
        string fate;
        take_mismatch = 1'b0;
        for (int trial = 0; trial < trials; trial++) begin
            state = block_state[0][trial_block[trial]];
            if ((state == BLOCK_DROPPED && !trial_overrun[trial]) || (state == BLOCK_DELIVERED && trial_overrun[trial])) begin
                fate = (state == BLOCK_DROPPED) ? "dropped" : "sent";
                report_error($sformatf("carrier 0 block %0d was %s, but OVERRUN0 read %b after its dropping chip",
                                       trial_block[trial], fate, trial_overrun[trial]));
                take_mismatch = 1'b1;
            end
        end
    endfunction

    // A despreader at line rate, one transfer in 15 cycles
    task automatic run_line_rate_despreader();
        logic [31:0] block_cycles;
        logic [31:0] overrun;
        power_up();
        load_weights(0);
        ready_mode = READY_LINE_RATE;
        drops_allowed = 1'b1;
        start_chips(cycle + 4, HALF_BLOCK_PERIOD, 3, 3);
        wait_blocks(3, 3, 45000);
        overrun = {30'h0, blocks_dropped(1) > 0, blocks_dropped(0) > 0};
        check_final_registers(overrun, block_cycles);
        $display("FIGURE line_rate_block_cycles %0d", block_cycles[15:0]);
        $display("FIGURE line_rate_dropped_blocks %0d", blocks_dropped(0) + blocks_dropped(1));
        check_read_bubbles();
    endtask

    // Hold one block back through the forward passes of the next, then take every chip
    task automatic check_read_bubbles();
        logic [31:0] held_cycles;
        logic [31:0] bubbled_cycles;
        int held_block;
        int ready;
        int release_cycle;
        int last_transfer;
        int longest_gap;
        int transfers;
        int deadline;

        // Send two more blocks of carrier 0 with the despreader held
        held_block = blocks_resolved(0);
        ready_mode = READY_ALWAYS;
        ready_stall = 1'b1;
        chip_start[0] = cycle + 4 - (chip_due(0, held_block * NEW_CHIPS) - chip_start[0]);
        chip_total[0] = (held_block + 2) * NEW_CHIPS;
        deadline = cycle + 12000;
        while (first_valid_cycle[0][held_block] < 0) begin
            @(negedge eq_clk);
            if (cycle > deadline)
                stop_now($sformatf("carrier 0 block %0d never offered a chip", held_block));
        end
        read_register(BLOCK_CYCLES_ADDRESS, held_cycles);

        // Release the despreader inside the next block's first inverse pass
        wait_ready(0, held_block + 1, ready);
        until_cycle(ready + INVERSE_PASS_START);
        ready_stall = 1'b0;
        release_cycle = cycle;
        last_transfer = cycle;
        longest_gap = 0;
        transfers = 0;
        while (block_state[0][held_block] != BLOCK_DELIVERED) begin
            @(negedge eq_clk);
            if (chip_out_valid === 1'b1 && chip_out_ready === 1'b1) begin
                if (cycle - last_transfer > longest_gap)
                    longest_gap = cycle - last_transfer;
                last_transfer = cycle;
                transfers += 1;
            end
            if (cycle > release_cycle + 3000)
                stop_now($sformatf("carrier 0 block %0d did not drain after the despreader was released", held_block));
        end
        while (first_valid_cycle[0][held_block + 1] < 0) begin
            @(negedge eq_clk);
            if (cycle > release_cycle + 4000)
                stop_now($sformatf("carrier 0 block %0d never offered a chip", held_block + 1));
        end
        read_register(BLOCK_CYCLES_ADDRESS, bubbled_cycles);
        if (longest_gap > BUBBLE_GAP_LIMIT)
            report_error($sformatf("carrier 0 block %0d waited %0d cycles for a chip while the next block ran its inverse passes",
                                   held_block, longest_gap));
        if (bubbled_cycles[31:16] < held_cycles[31:16] + MINIMUM_BUBBLE_CYCLES)
            report_error($sformatf("BLOCK_CYCLES latest %0d of a block that let %0d chips through its inverse passes is not %0d above the %0d of the block before",
                                   bubbled_cycles[31:16], transfers, MINIMUM_BUBBLE_CYCLES, held_cycles[31:16]));
        $display("bubbles: %0d transfers from %0d to %0d cycles after ready, longest gap %0d, first chip of next at %0d, BLOCK_CYCLES latest %0d then %0d",
                 transfers, release_cycle - ready, last_transfer - ready, longest_gap,
                 first_valid_cycle[0][held_block + 1] - ready, held_cycles[31:16], bubbled_cycles[31:16]);
        wait_blocks(held_block + 2, 3, cycle + 8000);
    endtask

    // While eq_rst_n is asserted, eq_clk registers read zero at once and ID still answers
    task automatic check_during_eq_reset();
        logic [31:0] data;
        int waits;
        while (hcycle < eq_reset_fall_hcycle + EQ_RESET_SEEN_HCLK_EDGES)
            @(negedge hclk);
        ahb_read(BLOCKS_ADDRESS, 3'd2, data, waits);
        if (data !== 32'h0 || waits != 0)
            report_error($sformatf("BLOCKS read during eq_rst_n returns %h after %0d wait states", data, waits));
        ahb_read(ID_ADDRESS, 3'd2, data, waits);
        if (data !== ID_VALUE)
            report_error($sformatf("ID read during eq_rst_n returns %h", data));
    endtask

    // The first chip after eq_rst_n, of either carrier, is taken at the third edge, and the first
    // weight at the fourth
    task automatic check_after_eq_reset(input bit weight_at_first_edge);
        logic [31:0] data;
        int weight_edge;
        int chip_edge;
        while ((chip_taken[0] == 0 && chip_taken[1] == 0) || weight_head == 0)
            @(negedge eq_clk);
        if (chip_taken[1] == 0 || (chip_taken[0] > 0 && chip_time[0][0] < chip_time[1][0]))
            first_chip_carrier = 0;
        else
            first_chip_carrier = 1;
        if (first_chip_carrier != (flood_carrier >= 0 ? flood_carrier : 0))
            stop_now($sformatf("bench: the first chip counted after eq_rst_n is of carrier %0d, not of the carrier offered",
                               first_chip_carrier));
        chip_edge = chip_time[first_chip_carrier][0] - eq_release_cycle + 1;
        if (chip_edge != ports_open_edge)
            report_error($sformatf("the first chip offered after eq_rst_n, of carrier %0d, was taken at edge %0d after the release, not %0d",
                                   first_chip_carrier, chip_edge, ports_open_edge));
        weight_edge = weight_accept_cycle[0] - eq_release_cycle + 1;
        $display("cycle %0d: first chip, of carrier %0d, taken at edge %0d and first weight at edge %0d after eq_rst_n rose",
                 cycle, first_chip_carrier, chip_edge, weight_edge);
        if (weight_edge < ports_open_edge + 1 || (weight_at_first_edge && weight_edge != ports_open_edge + 1))
            report_error($sformatf("the weight offered through eq_rst_n was taken at edge %0d after the release, not %0d",
                                   weight_edge, ports_open_edge + 1));
        wait_weights();
        check_holds(0, weight_tail, 2);
        if (chip_taken[0] >= NEW_CHIPS || chip_taken[1] >= NEW_CHIPS)
            stop_now("bench: a block was ready before the weights were loaded again");
        read_register(BLOCKS_ADDRESS, data);
        if (data !== 32'h0)
            report_error($sformatf("BLOCKS reads %h after eq_rst_n", data));
        $display("cycle %0d: weights loaded again after eq_rst_n", cycle);
    endtask

    // An eq_clk reset in mid-traffic; the next blocks are first blocks under a reloaded weight set
    task automatic run_eq_reset();
        logic [31:0] block_cycles;
        logic [31:0] data;
        power_up();
        load_weights(0);
        ready_mode = READY_RANDOM;
        start_chips(cycle + 4, HALF_BLOCK_PERIOD, 4, 4);
        until_cycle(cycle + 9000 + random_below(HALF_BLOCK_PERIOD));
        read_register(BLOCKS_ADDRESS, data);
        if (data == 32'h0)
            report_error("no block had finished before the eq_clk reset");
        wait_reset_window(1'b1, 1'b0);
        $display("cycle %0d: eq_rst_n asserted with %0d and %0d chips taken, BLOCKS %h", cycle, chip_taken[0],
                 chip_taken[1], data);
        fork
            pulse_resets(1'b1, 1'b0, 1, 2);
            check_during_eq_reset();
        join
        check_after_eq_reset(1'b1);
        wait_blocks(2, 2, cycle + 20000);
        check_final_registers(32'h0, block_cycles);
        reset_in_weighting();
    endtask

    // An eq_clk reset in the middle of a weighting pass, then one block of each carrier
    task automatic reset_in_weighting();
        logic [31:0] block_cycles;
        logic [31:0] status;
        int ready;

        // Send one more block of carrier 0 and assert the reset in the middle of its W pass
        chip_start[0] = cycle + 4 - (chip_due(0, 2 * NEW_CHIPS) - chip_start[0]);
        chip_total[0] = 3 * NEW_CHIPS;
        wait_ready(0, 2, ready);
        until_cycle(ready + WEIGHTING_MIDDLE - 100);
        read_register(STATUS_ADDRESS, status);
        if (status[4] !== 1'b1)
            report_error($sformatf("STATUS %h does not show BUSY in the weighting pass of carrier 0 block 2", status));
        until_cycle(ready + WEIGHTING_MIDDLE);
        wait_reset_window(1'b1, 1'b0);
        $display("cycle %0d: eq_rst_n asserted %0d cycles after carrier 0 block 2 became ready", cycle, cycle - ready);
        pulse_resets(1'b1, 1'b0, 0, 1);
        check_after_eq_reset(1'b1);
        wait_blocks(1, 1, cycle + 15000);
        check_final_registers(32'h0, block_cycles);
    endtask

    // An access in the first hclk cycles after hresetn: the domain takes transfers from the third edge
    task automatic access_after_h_reset(input int first_edge, input bit eq_also);
        int sampled;
        item_count = 0;
        for (int idle = 1; idle < first_edge; idle++)
            ahb_add(1'b0, 2'b00, 1'b0, 12'h0, 3'd2, 32'h0);
        ahb_add(1'b1, 2'b10, 1'b0, ID_ADDRESS, 3'd2, 32'h0);
        ahb_add(1'b1, 2'b10, 1'b0, BLOCKS_ADDRESS, 3'd2, 32'h0);
        ahb_add(1'b1, 2'b10, 1'b0, ID_ADDRESS, 3'd2, 32'h0);
        ahb_add(1'b1, 2'b10, 1'b0, BLOCKS_ADDRESS, 3'd2, 32'h0);
        ahb_run(1'b1);
        for (int item = first_edge - 1; item < first_edge + 3; item++) begin
            sampled = item_start[item] - h_release_hcycle + 1;
            if (sampled < ports_open_edge)
                continue;
            if (item_address[item] == ID_ADDRESS && item_rdata[item] !== ID_VALUE)
                report_error($sformatf("ID read at edge %0d after hresetn returns %h", sampled, item_rdata[item]));
            if (item_address[item] == BLOCKS_ADDRESS) begin
                if (eq_also && item_rdata[item] !== 32'h0)
                    report_error($sformatf("BLOCKS read at edge %0d after both resets returns %h", sampled, item_rdata[item]));
                if (!eq_also)
                    check_blocks_value(item_rdata[item], item_start_cycle[item], item_end_cycle[item], "read after hresetn");
            end
        end
        $display("cycle %0d: reads from edge %0d after hresetn: ID %h, BLOCKS %h, ID %h, BLOCKS %h", cycle, first_edge,
                 item_rdata[first_edge - 1], item_rdata[first_edge], item_rdata[first_edge + 1], item_rdata[first_edge + 2]);
        item_count = 0;
    endtask

    // An hclk reset in mid-traffic that cuts an AHB transfer short; equalization goes on
    task automatic run_ahb_reset();
        logic [31:0] block_cycles;
        power_up();
        load_weights(0);
        ready_mode = READY_RANDOM;
        start_chips(cycle + 4, HALF_BLOCK_PERIOD, 3, 3);
        until_cycle(cycle + 8000 + random_below(HALF_BLOCK_PERIOD));
        for (int first_edge = 1; first_edge <= FIRST_EDGE_AFTER_RELEASE; first_edge++) begin
            item_count = 0;
            ahb_add(1'b1, 2'b10, 1'b0, BLOCK_CYCLES_ADDRESS, 3'd2, 32'h0);
            fork
                ahb_run();
                begin
                    repeat (2 + first_edge) @(posedge hclk);
                    wait_reset_window(1'b0, 1'b1);
                    pulse_resets(1'b0, 1'b1, 0, 0);
                end
            join
            if (!ahb_aborted)
                report_error("an AHB transfer was not cut short by hresetn");
            access_after_h_reset(first_edge, 1'b0);
            repeat (random_below(200)) @(negedge hclk);
        end
        wait_blocks(3, 3, 40000);
        if (blocks_dropped(0) + blocks_dropped(1) != 0)
            report_error("hresetn disturbed equalization");
        check_final_registers(32'h0, block_cycles);
    endtask

    // Both resets in mid-traffic
    task automatic run_both_resets();
        logic [31:0] block_cycles;
        logic [31:0] data;
        power_up();
        load_weights(0);
        ready_mode = READY_RANDOM;
        start_chips(cycle + 4, HALF_BLOCK_PERIOD, 4, 4);
        until_cycle(cycle + 9000 + random_below(HALF_BLOCK_PERIOD));
        read_register(BLOCKS_ADDRESS, data);
        if (data == 32'h0)
            report_error("no block had finished before the resets");
        wait_reset_window(1'b1, 1'b1);
        $display("cycle %0d: both resets asserted with %0d and %0d chips taken", cycle, chip_taken[0], chip_taken[1]);
        pulse_resets(1'b1, 1'b1, 1, 2);
        access_after_h_reset(1, 1'b1);
        check_after_eq_reset(1'b0);
        wait_blocks(2, 2, cycle + 20000);
        check_final_registers(32'h0, block_cycles);
    endtask

    // A reset that starts in cycle k of an AHB transfer that crosses into eq_clk
    task automatic sweep_reset(input bit eq, input bit h, input int k, input int blocks_after);
        int asserted;
        logic [31:0] data;
        item_count = 0;
        ahb_add(1'b1, 2'b10, 1'b0, h ? BLOCK_CYCLES_ADDRESS : BLOCKS_ADDRESS, 3'd2, 32'h0);
        fork
            ahb_run();
            begin
                repeat (k + 1) @(posedge hclk);
                #(0.5 * hclk_period);
                asserted = hcycle;
                pulse_resets(eq, h, 1, blocks_after);
            end
        join
        if (h && !ahb_aborted)
            report_error($sformatf("the transfer under hresetn in its cycle %0d was not cut short", k));
        if (!h) begin
            data = item_rdata[0];
            if (item_end[0] > asserted + EQ_RESET_SEEN_HCLK_EDGES + 4)
                report_error($sformatf("a read waiting on the crossing ended %0d hclk edges after eq_rst_n, not at once",
                                       item_end[0] - asserted + 1));
            if (item_end[0] >= asserted + EQ_RESET_SEEN_HCLK_EDGES + 1 && data !== 32'h0)
                report_error($sformatf("a read cut by eq_rst_n in its cycle %0d returns %h, not zero", k, data));
            if (data !== 32'h0)
                check_blocks_value(data, item_start_cycle[0], item_end_cycle[0], "read as eq_rst_n rose");
            $display("cycle %0d: eq_rst_n in cycle %0d of a BLOCKS read: it ended at edge %0d after the assertion with %h",
                     cycle, k, item_end[0] - asserted + 1, data);
        end
        item_count = 0;
        if (h) begin
            access_after_h_reset(FIRST_EDGE_AFTER_RELEASE, eq);
        end else begin
            repeat (6) @(negedge hclk);
            expect_register(BLOCKS_ADDRESS, 3'd2, 32'hffff_ffff, 32'h0, "BLOCKS after eq_rst_n");
        end
        expect_register(ID_ADDRESS, 3'd2, 32'hffff_ffff, ID_VALUE, "ID after a reset in a transfer");
        repeat (3 + random_below(5)) @(negedge hclk);
    endtask

    // Each reset alone and both together, starting in every cycle of a crossing transfer
    task automatic run_reset_sweep();
        logic [31:0] block_cycles;
        logic [31:0] data;
        int waits;
        int cycles;
        power_up();
        load_weights(0);
        ready_mode = READY_RANDOM;
        start_chips(cycle + 4, HALF_BLOCK_PERIOD, 2, 2);
        while (block_ready_cycle(0, 1) < 0)
            @(negedge eq_clk);
        ahb_read(BLOCK_CYCLES_ADDRESS, 3'd2, data, waits);
        cycles = waits + 2;
        $display("cycle %0d: a crossing read takes %0d hclk cycles; hresetn sweep", cycle, cycles);
        for (int k = 0; k < cycles; k++)
            sweep_reset(1'b0, 1'b1, k, 0);
        while (blocks_resolved(0) < 2)
            @(negedge eq_clk);
        if (blocks_dropped(0) + blocks_dropped(1) != 0)
            report_error("hresetn disturbed equalization");
        $display("cycle %0d: eq_rst_n sweep", cycle);
        sweep_reset(1'b1, 1'b0, cycles / 2, 0);
        for (int k = 0; k < cycles; k++)
            sweep_reset(1'b1, 1'b0, k, 0);
        $display("cycle %0d: sweep of both resets", cycle);
        for (int k = 0; k < cycles; k++)
            sweep_reset(1'b1, 1'b1, k, k == cycles - 1 ? 1 : 0);
        check_after_eq_reset(1'b0);
        wait_blocks(1, 1, cycle + 15000);
        check_final_registers(32'h0, block_cycles);
    endtask

    // Registers, sizes, byte lanes, unmapped addresses and bus forms
    task automatic run_registers();
        logic [31:0] block_cycles;
        power_up();
        check_register_map();
        check_status_read_timing();
        check_test_mode_resets();
        ready_mode = READY_ALTERNATE;
        start_chips(cycle + 4, HALF_BLOCK_PERIOD, 1, 1);
        check_bus_forms();
        fork
            probe_paths(100);
            watch_registers(2, 300);
            wait_blocks(1, 1, 20000 + test_mode_added_cycles);
        join
        check_final_registers(32'h0, block_cycles);
        check_read_only(block_cycles);
    endtask

    // With test_mode the resets come straight from the pins, so the ports open at the first edge.
    // The check runs twice, with carrier 1 chips and then carrier 0 chips offered through the
    // reset. The first time, the rest of that block follows, and STATUS shows that the block
    // counted the chip at the first edge and no other. The second time, the carrier 0 chip opens
    // the block of the traffic that follows in the registers run, whose output is checked.
    task automatic check_test_mode_resets();
        int count_start_cycle;
        for (int carrier = 1; carrier >= 0; carrier--) begin
            test_mode = 1'b1;
            ports_open_edge = 1;
            flood_carrier = carrier;
            eq_cycles(4);
            wait_reset_window(1'b1, 1'b1);
            pulse_resets(1'b1, 1'b1, 0, 0);
            access_after_h_reset(1, 1'b1);
            check_after_eq_reset(1'b0);
            flood_carrier = -1;
            test_mode = 1'b0;
            ports_open_edge = FIRST_EDGE_AFTER_RELEASE;
            if (carrier == 1) begin
                count_start_cycle = cycle;
                check_first_block_count(carrier);
            end
        end
        test_mode_added_cycles = cycle - count_start_cycle;
        $display("cycle %0d: resets under test_mode checked, %0d cycles added before the traffic", cycle,
                 test_mode_added_cycles);
    endtask

    // After a reset in which one chip of the carrier was taken, send the rest of its first block.
    // No block is in process after 191 chips from the release, and one is after the 192nd, so
    // the block took the chip at the first edge and none before it. BUSY follows the 192nd chip
    // within a few cycles and stays high for about 2,800, so each read waits 16 cycles.
    task automatic check_first_block_count(input int carrier);
        logic [31:0] status;
        logic [31:0] status_first;
        chip_start[carrier] = cycle + 4 - (chip_due(carrier, 1) - chip_start[carrier]);
        chip_total[carrier] = NEW_CHIPS - 1;
        chip_mode[carrier] = CHIPS_LINE_RATE;
        while (chip_taken[carrier] < NEW_CHIPS - 1)
            @(negedge eq_clk);
        eq_cycles(16);
        read_register(STATUS_ADDRESS, status);
        status_first = status;
        if (status[4] !== 1'b0)
            report_error($sformatf("STATUS %h shows BUSY after %0d chips of carrier %0d from the release under test_mode: a chip before the first edge was taken",
                                   status, NEW_CHIPS - 1, carrier));
        chip_total[carrier] = NEW_CHIPS;
        while (chip_taken[carrier] < NEW_CHIPS)
            @(negedge eq_clk);
        eq_cycles(16);
        read_register(STATUS_ADDRESS, status);
        if (status[4] !== 1'b1)
            report_error($sformatf("STATUS %h does not show BUSY after %0d chips of carrier %0d from the release under test_mode: the chip at the first edge was not taken",
                                   status, NEW_CHIPS, carrier));
        chip_mode[carrier] = CHIPS_OFF;
        $display("cycle %0d: carrier %0d chips from the release under test_mode: STATUS %h after chip %0d, %h after chip %0d",
                 cycle, carrier, status_first, NEW_CHIPS - 1, status, NEW_CHIPS);
    endtask

    // Offer one weight at each offset from the address phase of a STATUS read in turn, twice, so
    // that the one-cycle WEIGHT_HELD pulse also falls after the crossing has acted, where the read
    // must not show it
    localparam int HELD_PULSE_OFFSETS = 32;
    localparam int HELD_PULSE_TRIALS = 2 * HELD_PULSE_OFFSETS;

    task automatic check_status_read_timing();
        int decisive;
        int timed;
        int held_reads;
        decisive = status_reads_decisive;
        timed = status_reads_timed;
        held_reads = 0;
        for (int trial = 0; trial < HELD_PULSE_TRIALS; trial++) begin

            // Read STATUS and offer a weight the trial's number of cycles after the address phase
            repeat (1 + trial % 3) @(negedge hclk);
            item_count = 0;
            ahb_add(1'b1, 2'b10, 1'b0, STATUS_ADDRESS, 3'd2, 32'h0);
            fork
                ahb_run();
                begin
                    while (item_start[0] < 0)
                        @(negedge eq_clk);
                    eq_cycles(trial % HELD_PULSE_OFFSETS);
                    queue_weight(9'(trial), weight_words[trial]);
                end
            join
            if (item_rdata[0][5] === 1'b1)
                held_reads += 1;
            item_count = 0;
            wait_weights();
        end

        // Require reads that decide
        $display("cycle %0d: STATUS read timing: %0d reads timed, %0d show WEIGHT_HELD, %0d with the pulse after the crossing acted",
                 cycle, status_reads_timed - timed, held_reads, status_reads_decisive - decisive);
        if (status_reads_timed - timed != HELD_PULSE_TRIALS)
            report_error($sformatf("only %0d of %0d STATUS reads could be timed against weight_in_ready",
                                   status_reads_timed - timed, HELD_PULSE_TRIALS));
        if (status_reads_decisive == decisive)
            report_error("no STATUS read saw WEIGHT_HELD change only after its crossing had acted, so the read timing was not tested");
    endtask

    task automatic check_register_map();
        logic [11:0] unmapped [10];
        unmapped = '{12'h010, 12'h014, 12'h0fc, 12'h100, 12'h104, 12'h204, 12'h404, 12'h800, 12'h808, 12'hffc};

        // Read every register at every size and offset
        for (int offset = 0; offset < 4; offset++) begin
            expect_register(ID_ADDRESS + 12'(offset), 3'd0, 32'hffff_ffff, ID_VALUE, "ID byte read");
            expect_register(STATUS_ADDRESS + 12'(offset), 3'd0, 32'hffff_ffff, 32'h0, "STATUS byte read after reset");
            expect_register(BLOCKS_ADDRESS + 12'(offset), 3'd0, 32'hffff_ffff, 32'h0, "BLOCKS byte read after reset");
            expect_register(BLOCK_CYCLES_ADDRESS + 12'(offset), 3'd0, 32'hffff_ffff, 32'h0, "BLOCK_CYCLES byte read after reset");
        end
        for (int offset = 0; offset < 4; offset += 2) begin
            expect_register(ID_ADDRESS + 12'(offset), 3'd1, 32'hffff_ffff, ID_VALUE, "ID halfword read");
            expect_register(STATUS_ADDRESS + 12'(offset), 3'd1, 32'hffff_ffff, 32'h0, "STATUS halfword read");
            expect_register(BLOCKS_ADDRESS + 12'(offset), 3'd1, 32'hffff_ffff, 32'h0, "BLOCKS halfword read");
            expect_register(BLOCK_CYCLES_ADDRESS + 12'(offset), 3'd1, 32'hffff_ffff, 32'h0, "BLOCK_CYCLES halfword read");
        end

        // Write every register at every size; read-only fields keep their values
        for (int size = 0; size < 3; size++) begin
            for (int offset = 0; offset < 4; offset += (1 << size)) begin
                for (int register = 0; register < 4; register++)
                    ahb_write(12'(4 * register + offset), 3'(size), 32'hffff_ffff);
                expect_register(ID_ADDRESS, 3'd2, 32'hffff_ffff, ID_VALUE, "ID after writes");
                expect_register(STATUS_ADDRESS, 3'd2, 32'hffff_ffff, 32'h0, "STATUS after writes");
                expect_register(BLOCKS_ADDRESS, 3'd2, 32'hffff_ffff, 32'h0, "BLOCKS after writes");
                expect_register(BLOCK_CYCLES_ADDRESS, 3'd2, 32'hffff_ffff, 32'h0, "BLOCK_CYCLES after writes");
            end
        end

        // Unmapped addresses read zero and ignore writes
        foreach (unmapped[index]) begin
            ahb_write(unmapped[index], 3'd2, 32'hffff_ffff);
            expect_register(unmapped[index], 3'd2, 32'hffff_ffff, 32'h0, "unmapped read");
            expect_register(unmapped[index], 3'd0, 32'hffff_ffff, 32'h0, "unmapped byte read");
        end
        expect_register(ID_ADDRESS, 3'd2, 32'hffff_ffff, ID_VALUE, "ID after unmapped writes");
        expect_register(STATUS_ADDRESS, 3'd2, 32'hffff_ffff, 32'h0, "STATUS after unmapped writes");
        $display("cycle %0d: register map checked", cycle);
    endtask

    // Back-to-back transfers, IDLE and BUSY, a deselected slave and a bus stalled elsewhere
    task automatic check_bus_forms();
        item_count = 0;
        ahb_add(1'b1, 2'b10, 1'b0, ID_ADDRESS, 3'd2, 32'h0);
        ahb_add(1'b1, 2'b10, 1'b0, STATUS_ADDRESS, 3'd2, 32'h0);
        ahb_add(1'b1, 2'b10, 1'b1, STATUS_ADDRESS, 3'd2, 32'hffff_ffff);
        ahb_add(1'b1, 2'b10, 1'b0, BLOCKS_ADDRESS, 3'd2, 32'h0);
        ahb_add(1'b1, 2'b00, 1'b1, STATUS_ADDRESS, 3'd2, 32'hffff_ffff);
        ahb_add(1'b1, 2'b10, 1'b0, ID_ADDRESS, 3'd1, 32'h0);
        ahb_add(1'b1, 2'b01, 1'b0, STATUS_ADDRESS, 3'd2, 32'h0);
        ahb_add(1'b1, 2'b11, 1'b0, STATUS_ADDRESS, 3'd2, 32'h0);
        ahb_add(1'b1, 2'b11, 1'b0, BLOCKS_ADDRESS, 3'd2, 32'h0);
        ahb_add(1'b1, 2'b01, 1'b0, BLOCK_CYCLES_ADDRESS, 3'd2, 32'h0);
        ahb_add(1'b1, 2'b11, 1'b0, BLOCK_CYCLES_ADDRESS, 3'd2, 32'h0);
        ahb_add(1'b0, 2'b10, 1'b0, BLOCKS_ADDRESS, 3'd2, 32'h0);
        ahb_add(1'b1, 2'b10, 1'b0, 12'h020, 3'd2, 32'h0);
        ahb_add(1'b1, 2'b10, 1'b0, ID_ADDRESS, 3'd0, 32'h0);
        ahb_run();
        if (item_rdata[0] !== ID_VALUE || item_rdata[5] !== ID_VALUE || item_rdata[13] !== ID_VALUE)
            report_error($sformatf("ID in a back-to-back sequence reads %h %h %h", item_rdata[0], item_rdata[5], item_rdata[13]));
        if ((item_rdata[1] & 32'hffff_ffcf) !== 32'h0 || (item_rdata[7] & 32'hffff_ffcf) !== 32'h0)
            report_error($sformatf("STATUS in a back-to-back sequence reads %h and %h", item_rdata[1], item_rdata[7]));
        if (item_rdata[3] !== 32'h0 || item_rdata[8] !== 32'h0 || item_rdata[10] !== 32'h0 || item_rdata[12] !== 32'h0)
            report_error($sformatf("BLOCKS, BLOCK_CYCLES or an unmapped word read %h %h %h %h in a back-to-back sequence",
                                   item_rdata[3], item_rdata[8], item_rdata[10], item_rdata[12]));
        for (int item = 0; item < 14; item++)
            if ((item_trans[item] == 2'b00 || item_trans[item] == 2'b01 || !item_select[item]) && item_waits[item] != 0)
                report_error($sformatf("an IDLE, BUSY or deselected transfer got %0d wait states", item_waits[item]));
        item_count = 0;

        // An address phase while another slave holds hready low is not taken
        @(posedge hclk);
        hready_hold <= 1'b1;
        hsel <= 1'b1;
        htrans <= 2'b10;
        haddr <= BLOCKS_ADDRESS;
        hwrite <= 1'b0;
        repeat (3) @(posedge hclk);
        hready_hold <= 1'b0;
        drive_idle();
        repeat (4) begin
            @(posedge hclk);
            if (hreadyout !== 1'b1)
                report_error("the slave took an address phase while hready was low");
        end
        expect_register(ID_ADDRESS, 3'd2, 32'hffff_ffff, ID_VALUE, "ID after a stalled bus");
        $display("cycle %0d: bus forms checked", cycle);
    endtask

    // Check read-only counts
    task automatic check_read_only(input logic [31:0] block_cycles);
        logic [31:0] blocks;
        read_register(BLOCKS_ADDRESS, blocks);
        for (int size = 0; size < 3; size++) begin
            ahb_write(BLOCKS_ADDRESS, 3'(size), 32'h0);
            ahb_write(BLOCK_CYCLES_ADDRESS, 3'(size), 32'h0);
        end
        expect_register(BLOCKS_ADDRESS, 3'd2, 32'hffff_ffff, blocks, "BLOCKS after writes of zero");
        expect_register(BLOCK_CYCLES_ADDRESS, 3'd2, 32'hffff_ffff, block_cycles, "BLOCK_CYCLES after writes of zero");
    endtask

    // Run selection

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        // Each clock takes its period from a plusarg of its own, and hclk may start later or
        // earlier than at 3.1 ns
        void'($value$plusargs("period_ns=%f", eq_period));
        void'($value$plusargs("hclk_period_ns=%f", hclk_period));
        void'($value$plusargs("hclk_start_ns=%f", hclk_start));
        if (eq_period <= 0.0 || hclk_period <= 0.0 || hclk_start < 0.0)
            stop_now($sformatf("bench: eq_clk %.3f ns, hclk %.3f ns from %.3f ns cannot run", eq_period, hclk_period,
                               hclk_start));
        void'($value$plusargs("seed=%d", seed));
        trace_ahb = $test$plusargs("trace_ahb");
        random_state[0] = 32'h9e37_79b9 ^ seed;
        random_state[1] = 32'h85eb_ca6b ^ (seed * 7);

        if (test_name == "full_scale")
            case_name = "full_scale";
        else if (test_name == "weight_race")
            case_name = "race";
        $readmemh({"tests/cases/", case_name, "_chips.hex"}, chip_words);
        $readmemh({"tests/cases/", case_name, "_weights.hex"}, weight_words);
        $readmemh({"tests/cases/", case_name, "_expected.hex"}, expected_words);
        if (case_name == "race")
            $readmemh("tests/cases/race_writes.hex", race_words);
        blocks_in_case[0] = (case_name == "traffic") ? 14 : 4;
        blocks_in_case[1] = blocks_in_case[0];
        for (int carrier = 0; carrier < 2; carrier++)
            for (int block = 0; block < tracked_blocks; block++)
                out_variant[carrier][block] = 0;
        $display("test %s, case %s, seed %0d, eq_clk %.3f ns, hclk %.3f ns", test_name, case_name, seed, eq_period,
                 hclk_period);
        if ($test$plusargs("hclk_start_ns="))
            $display("hclk rises first at %.3f ns", hclk_start + hclk_period / 2.0);

        case (test_name)
            "workload":             begin watchdog_cycles = 45000; run_workload(); end
            "full_scale":           begin watchdog_cycles = 45000; run_full_scale(); end
            "in_phase":             begin watchdog_cycles = 60000; run_in_phase(); end
            "weight_race":          begin watchdog_cycles = 45000; run_weight_race(); end
            "overrun":              begin watchdog_cycles = 90000; run_overrun(); end
            "line_rate_despreader": begin watchdog_cycles = 60000; run_line_rate_despreader(); end
            "eq_reset":             begin watchdog_cycles = 60000; run_eq_reset(); end
            "ahb_reset":            begin watchdog_cycles = 40000; run_ahb_reset(); end
            "both_resets":          begin watchdog_cycles = 45000; run_both_resets(); end
            "reset_sweep":          begin watchdog_cycles = 45000; run_reset_sweep(); end
            "registers":            begin watchdog_cycles = 30000; run_registers(); end
            default:                stop_now({"unknown test ", test_name});
        endcase

        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
        $finish;
    end

    // Watchdog
    initial begin
        #(1.0);
        forever begin
            @(negedge eq_clk);
            if (cycle > watchdog_cycles)
                stop_now($sformatf("watchdog: the run did not finish within %0d eq_clk cycles", watchdog_cycles));
        end
    end

endmodule
