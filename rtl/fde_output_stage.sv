// Output stage

module fde_output_stage (
    input  logic        clk,
    input  logic        reset_n,

    // finished blocks
    input  logic        block_done,
    input  logic        block_done_carrier,
    input  logic        block_done_bank,
    input  logic        block_done_half,

    // lane bank reads
    output logic        read_request,
    output logic        read_bank,
    output logic [7:0]  read_address,
    input  logic        read_grant,
    input  logic [63:0] lane0_bank_a_data,
    input  logic [63:0] lane0_bank_b_data,
    input  logic [63:0] lane1_bank_a_data,
    input  logic [63:0] lane1_bank_b_data,

    // chips out
    output logic [63:0] chip_out_data,
    output logic        chip_out_carrier,
    output logic        chip_out_valid,
    input  logic        chip_out_ready,

    output logic [1:0]  held_count,
    output logic        active
);

    // Three words keep one transfer a cycle going while the banks grant a
    // read in at least three cycles of four.
    localparam int BUFFER_WORDS = 3;
    localparam int POINTER_BITS = $clog2(BUFFER_WORDS);
    localparam int COUNT_BITS = $clog2(BUFFER_WORDS + 1);
    localparam logic [6:0] FIRST_WORD = 7'd32;
    localparam logic [6:0] LAST_WORD = 7'd127;

    // Block queue, oldest at the head
    logic [1:0] queue_count_q;
    logic       head_carrier_q;
    logic       head_bank_q;
    logic       head_half_q;
    logic       second_carrier_q;
    logic       second_bank_q;
    logic       second_half_q;
    logic [6:0] word_q;
    logic       request_q;

    // Reads in flight, one and two cycles after the grant
    logic       flight1_q;
    logic       flight1_bank_q;
    logic       flight1_carrier_q;
    logic       flight2_q;
    logic       flight2_bank_q;
    logic       flight2_carrier_q;

    // Word buffer
    logic [127:0]            buffer_data_q [BUFFER_WORDS];
    logic                    buffer_carrier_q [BUFFER_WORDS];
    logic [POINTER_BITS-1:0] write_pointer_q;
    logic [POINTER_BITS-1:0] read_pointer_q;
    logic [COUNT_BITS-1:0]   buffer_count_q;
    logic [COUNT_BITS-1:0]   reserved_q;
    logic                    odd_q;

    // Output slots
    logic [63:0] slot_data_q [2];
    logic        slot_carrier_q [2];
    logic [1:0]  slot_valid_q;
    logic        head_slot_q;
    logic        active_q;

    // Next state
    logic                    grant;
    logic                    last_read;
    logic [1:0]              count_after_pop;
    logic [1:0]              queue_count_next;
    logic                    head_from_second;
    logic                    head_from_input;
    logic                    second_from_input;
    logic                    sent;
    logic                    fill_slot;
    logic [1:0]              slot_valid_next;
    logic                    load;
    logic                    pop;
    logic [COUNT_BITS-1:0]   reserved_next;
    logic [COUNT_BITS-1:0]   buffer_count_next;
    logic                    request_next;
    logic                    active_next;
    logic [127:0]            head_word;
    logic                    head_carrier;
    logic [63:0]             lane0_word;
    logic [63:0]             lane1_word;

    // Step a buffer pointer around the entries
    function automatic logic [POINTER_BITS-1:0] next_pointer(logic [POINTER_BITS-1:0] pointer);
        if (pointer == POINTER_BITS'(BUFFER_WORDS - 1)) begin
            return '0;
        end
        return pointer + 1'b1;
    endfunction

    // Count a read as done in the cycle of its grant
    assign grant = request_q & read_grant;
    assign last_read = grant & (word_q == LAST_WORD);

    // Queue the finished block behind any block still being read
    assign count_after_pop = queue_count_q - {1'b0, last_read};
    assign queue_count_next = count_after_pop + {1'b0, block_done};
    assign head_from_second = last_read & (queue_count_q == 2'd2);
    assign head_from_input = block_done & (count_after_pop == 2'd0);
    assign second_from_input = block_done & (count_after_pop == 2'd1);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_count_q <= 2'd0;
            head_carrier_q <= 1'b0;
            head_bank_q <= 1'b0;
            head_half_q <= 1'b0;
            second_carrier_q <= 1'b0;
            second_bank_q <= 1'b0;
            second_half_q <= 1'b0;
            word_q <= FIRST_WORD;
        end else begin
            queue_count_q <= queue_count_next;
            if (head_from_second) begin
                head_carrier_q <= second_carrier_q;
                head_bank_q <= second_bank_q;
                head_half_q <= second_half_q;
            end else if (head_from_input) begin
                head_carrier_q <= block_done_carrier;
                head_bank_q <= block_done_bank;
                head_half_q <= block_done_half;
            end
            if (second_from_input) begin
                second_carrier_q <= block_done_carrier;
                second_bank_q <= block_done_bank;
                second_half_q <= block_done_half;
            end
            if (last_read) begin
                word_q <= FIRST_WORD;
            end else if (grant) begin
                word_q <= word_q + 7'd1;
            end
        end
    end

    // Output side of the buffer
    // Two output slots take turns, so chip_out_ready only moves the slot
    // state. The 64-bit slot registers load from registered state alone,
    // which keeps the port's late ready off their enables.
    assign sent = slot_valid_q[head_slot_q] & chip_out_ready;
    assign fill_slot = (slot_valid_q == 2'b00) ? head_slot_q : ~head_slot_q;
    assign load = ~slot_valid_q[fill_slot] & (buffer_count_q != '0);
    assign pop = load & odd_q;

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            slot_valid_next[slot] = (slot_valid_q[slot] & ~(sent & (head_slot_q == 1'(slot))))
                                  | (load & (fill_slot == 1'(slot)));
        end
    end

    // Reserve a buffer word for every read from its request on, so a
    // granted read always finds room when its data arrives.
    assign reserved_next = reserved_q + COUNT_BITS'(grant) - COUNT_BITS'(pop);
    assign buffer_count_next = buffer_count_q + COUNT_BITS'(flight2_q) - COUNT_BITS'(pop);
    assign request_next = (queue_count_next != 2'd0) & (reserved_next < COUNT_BITS'(BUFFER_WORDS));
    assign active_next = (queue_count_next != 2'd0) | (reserved_next != '0) | (slot_valid_next != 2'b00);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_q <= 1'b0;
            flight1_q <= 1'b0;
            flight2_q <= 1'b0;
            reserved_q <= '0;
            buffer_count_q <= '0;
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            odd_q <= 1'b0;
            slot_valid_q <= 2'b00;
            head_slot_q <= 1'b0;
            active_q <= 1'b0;
        end else begin
            request_q <= request_next;
            flight1_q <= grant;
            flight2_q <= flight1_q;
            reserved_q <= reserved_next;
            buffer_count_q <= buffer_count_next;
            if (flight2_q) begin
                write_pointer_q <= next_pointer(write_pointer_q);
            end
            if (pop) begin
                read_pointer_q <= next_pointer(read_pointer_q);
            end
            if (load) begin
                odd_q <= ~odd_q;
            end
            slot_valid_q <= slot_valid_next;
            if (sent) begin
                head_slot_q <= ~head_slot_q;
            end
            active_q <= active_next;
        end
    end

    // Carry the bank and carrier of each read to its data
    always_ff @(posedge clk) begin
        flight1_bank_q <= head_bank_q;
        flight1_carrier_q <= head_carrier_q;
        flight2_bank_q <= flight1_bank_q;
        flight2_carrier_q <= flight1_carrier_q;
    end

    // Capture both lanes' words two cycles after the grant
    assign lane0_word = flight2_bank_q ? lane0_bank_b_data : lane0_bank_a_data;
    assign lane1_word = flight2_bank_q ? lane1_bank_b_data : lane1_bank_a_data;

    always_ff @(posedge clk) begin
        for (int index = 0; index < BUFFER_WORDS; index++) begin
            if (flight2_q && write_pointer_q == POINTER_BITS'(index)) begin
                buffer_data_q[index] <= {lane1_word, lane0_word};
                buffer_carrier_q[index] <= flight2_carrier_q;
            end
        end
    end

    // Select the oldest word without indexing past the last entry
    always_comb begin
        head_word = buffer_data_q[0];
        head_carrier = buffer_carrier_q[0];
        for (int index = 1; index < BUFFER_WORDS; index++) begin
            if (read_pointer_q == POINTER_BITS'(index)) begin
                head_word = buffer_data_q[index];
                head_carrier = buffer_carrier_q[index];
            end
        end
    end

    // Send the even positions of a word, then the odd ones
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (int slot = 0; slot < 2; slot++) begin
                slot_data_q[slot] <= 64'd0;
                slot_carrier_q[slot] <= 1'b0;
            end
        end else if (load) begin
            if (odd_q) begin
                slot_data_q[fill_slot] <= {head_word[127:96], head_word[63:32]};
            end else begin
                slot_data_q[fill_slot] <= {head_word[95:64], head_word[31:0]};
            end
            slot_carrier_q[fill_slot] <= head_carrier;
        end
    end

    // The sequencer never finishes a third block while two wait for reads
    assert property (@(posedge clk) disable iff (!reset_n)
        !(block_done && !last_read && queue_count_q == 2'd2));

    assign read_request = request_q;
    assign read_bank = head_bank_q;
    assign read_address = {head_half_q, word_q};
    assign chip_out_data = slot_data_q[head_slot_q];
    assign chip_out_carrier = slot_carrier_q[head_slot_q];
    assign chip_out_valid = slot_valid_q[head_slot_q];
    assign held_count = queue_count_q;
    assign active = active_q;

endmodule
