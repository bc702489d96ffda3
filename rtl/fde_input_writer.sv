// Chip input writer

module fde_input_writer (
    input  logic        clk,
    input  logic        reset_n,

    // chips in
    input  logic [47:0] chip_in_data,
    input  logic        chip_in_carrier,
    input  logic        chip_in_valid,

    // oldest block of a carrier taken by the sequencer
    input  logic        block_taken,
    input  logic        block_taken_carrier,

    // ring writes
    output logic [1:0]  ring_write_enable,
    output logic [8:0]  ring_write_address,
    output logic [47:0] ring_write_data,

    // block queues
    output logic [1:0]  block_ready,
    output logic [1:0]  block_drop,
    output logic [8:0]  head_start0,
    output logic        head_first0,
    output logic [8:0]  head_start1,
    output logic        head_first1,
    output logic [1:0]  overrun
);

    localparam int NEW_CHIPS = 192;

    // A write at this distance before a queued block's first chip leaves
    // 16 more chips before the ring overwrites it.
    localparam logic [8:0] DROP_DISTANCE = 9'd17;

    // Register the chip input
    logic        input_valid_q;
    logic        input_carrier_q;
    logic [47:0] input_data_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            input_valid_q <= 1'b0;
        end else begin
            input_valid_q <= chip_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (chip_in_valid) begin
            input_carrier_q <= chip_in_carrier;
            input_data_q    <= chip_in_data;
        end
    end

    // Per-carrier ring pointer, chip count and block queue
    logic [8:0] write_pointer [2];
    logic [7:0] chip_count [2];
    logic       first_pending [2];
    logic [1:0] queue_count [2];
    logic [8:0] queue_start [2][2];
    logic       queue_first [2][2];

    logic [1:0] carrier_write;
    logic [1:0] carrier_ready;
    logic [1:0] carrier_take;
    logic [1:0] carrier_drop;

    for (genvar c = 0; c < 2; c++) begin : g_carrier

        logic       last_chip;
        logic       head_due;
        logic       pop;
        logic [1:0] count_after_pop;
        logic [8:0] block_start;

        assign carrier_write[c] = input_valid_q && input_carrier_q == 1'(c);
        assign last_chip = chip_count[c] == 8'(NEW_CHIPS - 1);
        assign carrier_ready[c] = carrier_write[c] && last_chip;
        assign carrier_take[c] = block_taken && block_taken_carrier == 1'(c);

        // A take and a drop of the same head in one cycle: the take wins.
        // The block then still has 16 chips of margin, and the next entry
        // is a block further on, so nothing is dropped.
        assign head_due = queue_count[c] != 2'd0 && queue_start[c][0] - write_pointer[c] == DROP_DISTANCE;
        assign carrier_drop[c] = carrier_write[c] && head_due && !carrier_take[c];

        assign pop = carrier_take[c] || carrier_drop[c];
        assign count_after_pop = queue_count[c] - {1'b0, pop};

        // The block starts at its first previous chip, 255 before the last
        assign block_start = write_pointer[c] - 9'd255;

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                write_pointer[c] <= 9'd0;
                chip_count[c]    <= 8'd0;
                first_pending[c] <= 1'b1;
                queue_count[c]   <= 2'd0;
                queue_first[c][0] <= 1'b0;
                queue_first[c][1] <= 1'b0;
            end else begin
                if (carrier_write[c]) begin
                    write_pointer[c] <= write_pointer[c] + 9'd1;
                    chip_count[c]    <= last_chip ? 8'd0 : chip_count[c] + 8'd1;
                end

                if (carrier_ready[c]) begin
                    first_pending[c] <= 1'b0;
                end

                if (pop) begin
                    queue_first[c][0] <= queue_first[c][1];
                end
                if (carrier_ready[c]) begin
                    queue_first[c][count_after_pop[0]] <= first_pending[c];
                end

                queue_count[c] <= count_after_pop + {1'b0, carrier_ready[c]};
            end
        end

        always_ff @(posedge clk) begin
            if (pop) begin
                queue_start[c][0] <= queue_start[c][1];
            end
            if (carrier_ready[c]) begin
                queue_start[c][count_after_pop[0]] <= block_start;
            end
        end

        // Check the queue bounds
        always_ff @(posedge clk) begin
            if (reset_n) begin
                assert ((carrier_take[c] && queue_count[c] == 2'd0) !== 1'b1);
                assert ((carrier_ready[c] && count_after_pop == 2'd2) !== 1'b1);
            end
        end

    end

    // Write the ring and report the queues
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ring_write_enable <= 2'b00;
            block_ready       <= 2'b00;
            block_drop        <= 2'b00;
        end else begin
            ring_write_enable <= carrier_write;
            block_ready       <= carrier_ready;
            block_drop        <= carrier_drop;
        end
    end

    always_ff @(posedge clk) begin
        if (input_valid_q) begin
            ring_write_address <= write_pointer[input_carrier_q];
            ring_write_data    <= input_data_q;
        end
    end

    assign head_start0 = queue_start[0][0];
    assign head_first0 = queue_first[0][0];
    assign head_start1 = queue_start[1][0];
    assign head_first1 = queue_first[1][0];
    assign overrun = block_drop;

endmodule
