// Block sequencer

module fde_sequencer (
    input  logic        clk,
    input  logic        reset_n,

    // block queues of the input writer
    input  logic [1:0]  block_ready,
    input  logic [1:0]  block_drop,
    input  logic [8:0]  head_start0,
    input  logic        head_first0,
    input  logic [8:0]  head_start1,
    input  logic        head_first1,
    input  logic [1:0]  ring_write_enable,

    // unit status
    input  logic [1:0]  lane_busy,
    input  logic        weight_busy,
    input  logic        weight_held,
    input  logic        weight_held_carrier,
    input  logic [1:0]  out_held_count,
    input  logic        out_read_request,

    output logic        block_taken,
    output logic        block_taken_carrier,

    // pass control
    output logic        pass_active,
    output logic [1:0]  pass_kind,
    output logic [2:0]  pass_span_log2,
    output logic        pass_halve,
    output logic        pass_source_bank,
    output logic        pass_dest_bank,
    output logic        pass_half,
    output logic        pass_carrier,

    // issue, cycle t
    output logic        issue_valid,
    output logic [7:0]  issue_position,
    output logic        issue_zero,

    // read requests, cycle t
    output logic [1:0]  ring_read_enable,
    output logic [8:0]  ring_read_address,
    output logic        bank_read_enable,
    output logic [6:0]  bank_read_word,
    output logic        weight_read_enable,
    output logic [8:0]  weight_read_address,

    // finished block
    output logic        block_done,
    output logic        block_done_carrier,
    output logic        block_done_bank,
    output logic        block_done_half,

    output logic        lane_clock_enable,
    output logic        weight_clock_enable,
    output logic        busy,
    output logic [15:0] block_cycles,
    output logic        block_cycles_valid
);

    localparam logic [1:0] KIND_F1 = 2'd0;
    localparam logic [1:0] KIND_FORWARD = 2'd1;
    localparam logic [1:0] KIND_INVERSE = 2'd2;
    localparam logic [1:0] KIND_WEIGHTING = 2'd3;

    localparam logic [4:0] LAST_PASS = 5'd16;

    typedef enum logic [1:0] {
        IDLE  = 2'd0,
        SETUP = 2'd1,
        ISSUE = 2'd2,
        DRAIN = 2'd3
    } state_t;

    state_t      state;
    logic [4:0]  pass_index;
    logic [8:0]  step;
    logic [1:0]  bubble_left;
    logic [2:0]  bubble_spacing;
    logic [1:0]  drain_wait;
    logic        next_bank;
    logic        block_first;
    logic [8:0]  block_start;
    logic [15:0] cycle_count;

    // Order of ready blocks over both carriers, oldest in entry 0
    logic [3:0] order_carrier;
    logic [2:0] order_count;
    logic [3:0] order_carrier_next;
    logic [2:0] order_count_next;

    // Start a block when the lanes are idle and at most one finished block
    // is still being read. A drop pulse means the queues moved one cycle ago
    // and the order list has not caught up, so wait one cycle.
    logic start_block;

    assign start_block = state == IDLE
                         && !block_done
                         && order_count != 3'd0
                         && block_drop == 2'b00
                         && lane_busy == 2'b00
                         && !weight_busy
                         && out_held_count <= 2'd1;

    assign block_taken = start_block;
    assign block_taken_carrier = order_carrier[0];

    always_comb begin
        logic seen;

        seen = 1'b0;
        order_carrier_next = order_carrier;
        order_count_next = order_count;

        // Pop the block just taken
        if (start_block) begin
            order_carrier_next = {1'b0, order_carrier[3:1]};
            order_count_next = order_count - 3'd1;
        end

        // Remove the oldest entry of a carrier whose block was dropped
        for (int c = 0; c < 2; c++) begin
            if (block_drop[c]) begin
                seen = 1'b0;
                for (int i = 0; i < 4; i++) begin
                    if (3'(i) < order_count_next && order_carrier_next[i] == 1'(c)) begin
                        seen = 1'b1;
                    end
                    if (seen) begin
                        order_carrier_next[i] = i < 3 ? order_carrier_next[i + 1] : 1'b0;
                    end
                end
                if (seen) begin
                    order_count_next = order_count_next - 3'd1;
                end
            end
        end

        // Append new blocks
        for (int c = 0; c < 2; c++) begin
            if (block_ready[c]) begin
                order_carrier_next[order_count_next[1:0]] = 1'(c);
                order_count_next = order_count_next + 3'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            order_carrier <= 4'd0;
            order_count   <= 3'd0;
        end else begin
            order_carrier <= order_carrier_next;
            order_count   <= order_count_next;
        end
    end

    // Pass descriptor of the pass loaded next
    logic [4:0] load_index;
    logic       load_bank;
    logic [1:0] load_kind;
    logic [2:0] load_span_log2;
    logic       load_halve;
    logic       load_dest_bank;

    assign load_index = state == IDLE ? 5'd0 : pass_index + 5'd1;
    assign load_bank = state == IDLE ? next_bank : pass_half;

    always_comb begin
        if (load_index == 5'd0) begin
            load_kind = KIND_F1;
            load_span_log2 = 3'd7;
            load_halve = 1'b0;
        end else if (load_index <= 5'd7) begin
            load_kind = KIND_FORWARD;
            load_span_log2 = 3'd7 - load_index[2:0];
            load_halve = load_index[0];
        end else if (load_index == 5'd8) begin
            load_kind = KIND_WEIGHTING;
            load_span_log2 = 3'd0;
            load_halve = 1'b0;
        end else begin
            load_kind = KIND_INVERSE;
            load_span_log2 = 3'(load_index - 5'd9);
            load_halve = !load_index[0];
        end
    end

    // The 17 passes alternate banks and end in bank X, where F1 wrote
    assign load_dest_bank = load_bank ^ load_index[0];

    // F1 reads chips 2j, 2j+128, 2j+1, 2j+129
    logic [7:0] f1_chip;
    logic       f1_zero;
    logic       f1_blocked;

    assign f1_chip = {step[0], step[7:2], step[1]};
    assign f1_zero = block_first && f1_chip[7:6] == 2'b00;
    assign f1_blocked = !f1_zero && ring_write_enable[pass_carrier];

    // Word of a butterfly pass: the pair index with the span bit inserted
    logic [5:0] pair_index;
    logic       pair_second;
    logic [6:0] pass_word;

    assign pair_index = step[6:1];
    assign pair_second = step[0];

    always_comb begin
        if (pass_span_log2 == 3'd0) begin
            pass_word = step[6:0];
        end else begin
            for (int i = 0; i < 7; i++) begin
                if (3'(i) < pass_span_log2 - 3'd1) begin
                    pass_word[i] = pair_index[i];
                end else if (3'(i) == pass_span_log2 - 3'd1) begin
                    pass_word[i] = pair_second;
                end else begin
                    pass_word[i] = pair_index[i - 1];
                end
            end
        end
    end

    // Issue decode (stage A)
    logic       issuing;
    logic       advance;
    logic       last_step;
    logic [7:0] reversed_position;

    assign issuing = state == ISSUE;

    always_comb begin
        issue_valid = 1'b0;
        issue_position = 8'd0;
        issue_zero = 1'b0;
        ring_read_enable = 2'b00;
        bank_read_enable = 1'b0;
        bank_read_word = pass_word;
        weight_read_enable = 1'b0;
        advance = 1'b0;
        last_step = 1'b0;

        case (pass_kind)
            KIND_F1: begin
                advance = issuing && !f1_blocked;
                issue_valid = advance;
                issue_position = f1_chip;
                issue_zero = issuing && f1_zero;
                ring_read_enable[pass_carrier] = advance && !f1_zero;
                last_step = step[7:0] == 8'd255;
            end
            KIND_FORWARD, KIND_INVERSE: begin
                advance = issuing && bubble_left == 2'd0;
                issue_valid = advance;
                issue_position = {pass_word, 1'b0};
                bank_read_enable = advance;
                last_step = step[6:0] == 7'd127;
            end
            default: begin
                // Weighting: lane words and bin 2m in slot 0, bin 2m+1 in slot 2
                advance = issuing;
                issue_valid = issuing && !step[0];
                issue_position = {step[8:2], step[1]};
                bank_read_enable = issuing && step[1:0] == 2'd0;
                bank_read_word = step[8:2];
                weight_read_enable = issue_valid;
                last_step = step == 9'd511;
            end
        endcase
    end

    assign ring_read_address = block_start + {1'b0, f1_chip};

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            reversed_position[i] = issue_position[7 - i];
        end
    end

    assign weight_read_address = {pass_carrier, reversed_position};

    // Output read bubble: two cycles between pairs of an inverse pass, at
    // most one in eight cycles
    logic start_bubble;

    assign start_bubble = pass_kind == KIND_INVERSE
                          && advance
                          && pair_second
                          && !last_step
                          && out_read_request
                          && bubble_spacing == 3'd7;

    // A held weight of this carrier must reach the weight rows before W
    logic weight_waits;

    assign weight_waits = pass_kind == KIND_WEIGHTING && weight_held && weight_held_carrier == pass_carrier;

    // Busy can be judged from the third cycle after the last issue, when
    // every unit has registered it
    logic drained;

    assign drained = drain_wait == 2'd2 && lane_busy == 2'b00 && !weight_busy;

    // Pass schedule
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state               <= IDLE;
            pass_index          <= 5'd0;
            step                <= 9'd0;
            bubble_left         <= 2'd0;
            bubble_spacing      <= 3'd7;
            drain_wait          <= 2'd0;
            next_bank           <= 1'b0;
            block_first         <= 1'b0;
            cycle_count         <= 16'd0;
            pass_active         <= 1'b0;
            pass_kind           <= KIND_F1;
            pass_span_log2      <= 3'd0;
            pass_halve          <= 1'b0;
            pass_source_bank    <= 1'b0;
            pass_dest_bank      <= 1'b0;
            pass_half           <= 1'b0;
            pass_carrier        <= 1'b0;
            block_done          <= 1'b0;
            block_cycles_valid  <= 1'b0;
            lane_clock_enable   <= 1'b0;
            weight_clock_enable <= 1'b0;
        end else begin
            block_done <= 1'b0;
            block_cycles_valid <= 1'b0;

            if (state != IDLE && cycle_count != 16'hffff) begin
                cycle_count <= cycle_count + 16'd1;
            end

            case (state)
                IDLE: begin
                    if (start_block) begin
                        state <= SETUP;
                        pass_index <= 5'd0;
                        next_bank <= !next_bank;
                        block_first <= block_taken_carrier ? head_first1 : head_first0;
                        pass_carrier <= block_taken_carrier;
                        pass_half <= next_bank;
                        lane_clock_enable <= 1'b1;
                    end
                end

                SETUP: begin
                    if (!weight_waits) begin
                        state <= ISSUE;
                        pass_active <= 1'b1;
                        step <= 9'd0;
                        bubble_left <= 2'd0;
                        bubble_spacing <= 3'd7;
                        if (pass_index == 5'd0) begin
                            cycle_count <= 16'd0;
                        end
                    end
                end

                ISSUE: begin
                    if (advance) begin
                        step <= step + 9'd1;
                    end

                    if (start_bubble) begin
                        bubble_left <= 2'd2;
                        bubble_spacing <= 3'd0;
                    end else begin
                        if (bubble_left != 2'd0) begin
                            bubble_left <= bubble_left - 2'd1;
                        end
                        if (bubble_spacing != 3'd7) begin
                            bubble_spacing <= bubble_spacing + 3'd1;
                        end
                    end

                    if (advance && last_step) begin
                        state <= DRAIN;
                        drain_wait <= 2'd0;
                    end
                end

                default: begin
                    if (drain_wait != 2'd2) begin
                        drain_wait <= drain_wait + 2'd1;
                    end else if (drained) begin
                        pass_active <= 1'b0;
                        if (pass_index == LAST_PASS) begin
                            state <= IDLE;
                            block_done <= 1'b1;
                            block_cycles_valid <= 1'b1;
                            lane_clock_enable <= 1'b0;
                            weight_clock_enable <= 1'b0;
                        end else begin
                            state <= SETUP;
                            pass_index <= load_index;
                            lane_clock_enable <= load_kind != KIND_WEIGHTING;
                            weight_clock_enable <= load_kind == KIND_WEIGHTING;
                        end
                    end
                end
            endcase

            // Load the pass control of the next pass
            if (start_block || (state == DRAIN && drained && pass_index != LAST_PASS)) begin
                pass_kind        <= load_kind;
                pass_span_log2   <= load_span_log2;
                pass_halve       <= load_halve;
                pass_dest_bank   <= load_dest_bank;
                pass_source_bank <= !load_dest_bank;
            end
        end
    end

    // Capture the block start and the finished block
    always_ff @(posedge clk) begin
        if (start_block) begin
            block_start <= block_taken_carrier ? head_start1 : head_start0;
        end
        if (state == DRAIN && drained && pass_index == LAST_PASS) begin
            block_done_carrier <= pass_carrier;
            block_done_bank    <= pass_dest_bank;
            block_done_half    <= pass_half;
            block_cycles       <= cycle_count;
        end
    end

    assign busy = state != IDLE;

    // Check the order list against the queues
    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert ((order_count_next > 3'd4) !== 1'b1);
            assert ((block_drop[0] && block_drop[1]) !== 1'b1);
        end
    end

endmodule
