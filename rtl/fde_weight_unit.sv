// Weight unit

module fde_weight_unit #(
    parameter int WEIGHT_MULTIPLIERS = 2
) (
    input  logic         clk,
    input  logic         pipe_clk,
    input  logic         reset_n,

    // weight input port
    input  logic [127:0] weight_in_data,
    input  logic [8:0]   weight_in_addr,
    input  logic         weight_in_valid,
    output logic         weight_in_ready,
    output logic         weight_held,
    output logic         weight_held_carrier,

    // pass control
    input  logic         pass_active,
    input  logic [1:0]   pass_kind,
    input  logic [2:0]   pass_span_log2,
    input  logic         pass_halve,
    input  logic         pass_source_bank,
    input  logic         pass_dest_bank,
    input  logic         pass_half,
    input  logic         pass_carrier,

    // issue
    input  logic         issue_valid,
    input  logic [7:0]   issue_position,
    input  logic         weight_read_enable,

    // bank capture registers
    input  logic [63:0]  lane0_bank_a_data,
    input  logic [63:0]  lane0_bank_b_data,
    input  logic [63:0]  lane1_bank_a_data,
    input  logic [63:0]  lane1_bank_b_data,
    input  logic [63:0]  weight_row0_data,
    input  logic [63:0]  weight_row1_data,

    // weight row writes
    output logic         weight_write_enable,
    output logic [8:0]   weight_write_address,
    output logic [63:0]  weight_row0_write_data,
    output logic [63:0]  weight_row1_write_data,

    // lane bank writes
    output logic         write0_valid,
    output logic [6:0]   write0_word,
    output logic [63:0]  write0_data,
    output logic         write1_valid,
    output logic [6:0]   write1_word,
    output logic [63:0]  write1_data,

    output logic         busy
);

    localparam logic [1:0] KIND_WEIGHTING = 2'd3;

    // Stop elaboration for any other multiplier count, because the issue
    // schedule and the stream order below are built for two.
    if (WEIGHT_MULTIPLIERS != 2) begin : g_unsupported_multiplier_count
        fde_weight_multipliers_must_be_two u_stop ();
    end

    logic weighting;
    assign weighting = pass_active & (pass_kind == KIND_WEIGHTING);

    // Weight holding register
    // The address and data registers have no reset, so a reset never moves
    // the write pins under a write. Only the enable falls with the reset.
    logic         held_q;
    logic         ready_q;
    logic [8:0]   held_address_q;
    logic [127:0] held_data_q;
    logic         weight_accept;
    logic         held_carrier_weighting;
    logic         held_next;

    assign weight_accept = weight_in_valid & ready_q;
    assign held_carrier_weighting = weighting & (pass_carrier == held_address_q[8]);
    assign weight_write_enable = held_q & ~weight_read_enable & ~held_carrier_weighting;
    assign held_next = weight_accept | (held_q & ~weight_write_enable);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            held_q <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            held_q <= held_next;
            ready_q <= ~held_next;
        end
    end

    // Load the port word in every cycle while empty
    // The accepted word is the last one loaded, and weight_in_valid stays off
    // the wide load enable, which leaves the port's late input a short path.
    always_ff @(posedge clk) begin
        if (ready_q) begin
            held_address_q <= weight_in_addr;
            held_data_q <= weight_in_data;
        end
    end

    assign weight_in_ready = ready_q;
    assign weight_held = held_q;
    assign weight_held_carrier = held_q & held_address_q[8];
    assign weight_write_address = held_address_q;
    assign weight_row0_write_data = held_data_q[63:0];
    assign weight_row1_write_data = held_data_q[127:64];

    // Keep a local copy of the source bank near the operand select
    // The copy lags by a cycle, which is safe because its first use comes two
    // cycles after the first issue of the pass.
    logic source_bank_q;

    always_ff @(posedge clk) begin
        source_bank_q <= pass_source_bank;
    end

    // Delay each issue until its words are in the capture registers
    logic       issue_accept;
    logic       read_valid_q;
    logic       read_odd_q;
    logic [6:0] read_word_q;
    logic       capture_valid_q;
    logic       capture_odd_q;
    logic [6:0] capture_word_q;
    logic       second_stream_q;
    logic       b_valid;
    logic       b_stream;
    logic       b_odd;
    logic [6:0] b_word;
    logic       m_valid;
    logic       m_stream;
    logic       m_odd;
    logic [6:0] m_word;
    logic       busy_q;

    assign issue_accept = issue_valid & weighting;

    always_ff @(posedge pipe_clk or negedge reset_n) begin
        if (!reset_n) begin
            read_valid_q <= 1'b0;
            capture_valid_q <= 1'b0;
            second_stream_q <= 1'b0;
            b_valid <= 1'b0;
            m_valid <= 1'b0;
            busy_q <= 1'b0;
        end else begin
            read_valid_q <= issue_accept;
            capture_valid_q <= read_valid_q;
            second_stream_q <= capture_valid_q;
            b_valid <= capture_valid_q | second_stream_q;
            m_valid <= b_valid;
            busy_q <= issue_accept | read_valid_q | capture_valid_q | second_stream_q | b_valid;
        end
    end

    always_ff @(posedge pipe_clk) begin
        read_odd_q <= issue_position[0];
        read_word_q <= issue_position[7:1];
        capture_odd_q <= read_odd_q;
        capture_word_q <= read_word_q;
        b_stream <= second_stream_q;
        m_stream <= b_stream;
        m_odd <= b_odd;
        m_word <= b_word;
    end

    // Hold the tag of a bin for its second stream
    always_ff @(posedge pipe_clk) begin
        if (capture_valid_q) begin
            b_odd <= capture_odd_q;
            b_word <= capture_word_q;
        end
    end

    assign busy = busy_q;

    // Check that weighting reads come at least two cycles apart
    always_ff @(posedge pipe_clk) begin
        if (reset_n) begin
            assert ((capture_valid_q && second_stream_q) !== 1'b1);
        end
    end

    // Select the source words of both lanes
    logic [63:0] lane0_word;
    logic [63:0] lane1_word;

    assign lane0_word = source_bank_q ? lane0_bank_b_data : lane0_bank_a_data;
    assign lane1_word = source_bank_q ? lane1_bank_b_data : lane1_bank_a_data;

    // Register the sample selects a cycle ahead
    // Both selects follow from the read stage, so the wide operand muxes are
    // driven straight from registers.
    logic sample_direct_q;
    logic sample_high_q;

    always_ff @(posedge pipe_clk) begin
        sample_direct_q <= read_valid_q & ~read_odd_q;
        sample_high_q <= read_valid_q ? read_odd_q : capture_odd_q;
    end

    // Hold the lane words and the second row for the later streams
    // Stream 0 of an even bin reads the capture registers directly. The
    // capture registers can change in the next cycle, because the output
    // stage may read the same banks between the weighting reads.
    logic [127:0] b_sample_hold;
    logic [63:0]  b_row1_hold;

    always_ff @(posedge pipe_clk) begin
        if (sample_direct_q) begin
            b_sample_hold <= {lane1_word, lane0_word};
        end
        if (capture_valid_q) begin
            b_row1_hold <= weight_row1_data;
        end
    end

    // Select the operands of this cycle's stream
    logic [31:0] sample0;
    logic [31:0] sample1;
    logic [31:0] weight0;
    logic [31:0] weight1;

    always_comb begin
        if (sample_direct_q) begin
            sample0 = lane0_word[31:0];
            sample1 = lane1_word[31:0];
        end else if (sample_high_q) begin
            sample0 = b_sample_hold[63:32];
            sample1 = b_sample_hold[127:96];
        end else begin
            sample0 = b_sample_hold[31:0];
            sample1 = b_sample_hold[95:64];
        end
    end

    assign weight0 = second_stream_q ? b_row1_hold[31:0] : weight_row0_data[31:0];
    assign weight1 = second_stream_q ? b_row1_hold[63:32] : weight_row0_data[63:32];

    // Multiply, w_s0 X0 in the first and w_s1 X1 in the second
    // The first multiplier adds 2^13, so that the bin sum is rounded half up.
    logic [32:0] product0_real;
    logic [32:0] product0_imag;
    logic [32:0] product1_real;
    logic [32:0] product1_imag;

    fde_weight_multiplier #(
        .OFFSET (33'd8192)
    ) u_multiplier0 (
        .clk       (pipe_clk),
        .weight    (weight0),
        .sample    (sample0),
        .real_part (product0_real),
        .imag_part (product0_imag)
    );

    fde_weight_multiplier #(
        .OFFSET (33'd0)
    ) u_multiplier1 (
        .clk       (pipe_clk),
        .weight    (weight1),
        .sample    (sample1),
        .real_part (product1_real),
        .imag_part (product1_imag)
    );

    // Add the bin sums, round and saturate
    function automatic logic [15:0] saturate(input logic [33:0] sum);
        if (sum[33:29] == {5{sum[33]}}) begin
            return sum[29:14];
        end else begin
            return {sum[33], {15{~sum[33]}}};
        end
    endfunction

    logic [33:0] sum_real;
    logic [33:0] sum_imag;
    logic [31:0] result;

    assign sum_real = {product0_real[32], product0_real} + {product1_real[32], product1_real};
    assign sum_imag = {product0_imag[32], product0_imag} + {product1_imag[32], product1_imag};
    assign result = {saturate(sum_imag), saturate(sum_real)};

    // Pair the even bin with the odd bin of the same stream
    logic [31:0] c_stream0_even;
    logic [31:0] c_stream1_even;

    always_ff @(posedge pipe_clk) begin
        if (m_valid & ~m_odd & ~m_stream) begin
            c_stream0_even <= result;
        end
        if (m_valid & ~m_odd & m_stream) begin
            c_stream1_even <= result;
        end
    end

    assign write0_valid = m_valid & m_odd & ~m_stream;
    assign write0_word = m_word;
    assign write0_data = {result, c_stream0_even};
    assign write1_valid = m_valid & m_odd & m_stream;
    assign write1_word = m_word;
    assign write1_data = {result, c_stream1_even};

endmodule
