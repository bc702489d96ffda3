// FFT lane

module fde_fft_lane #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        reset_n,

    // pass control
    input  logic        pass_active,
    input  logic [1:0]  pass_kind,
    input  logic [2:0]  pass_span_log2,
    input  logic        pass_halve,
    input  logic        pass_source_bank,
    input  logic        pass_dest_bank,
    input  logic        pass_half,
    input  logic        pass_carrier,

    // issue, cycle t
    input  logic        issue_valid,
    input  logic [7:0]  issue_position,
    input  logic        issue_zero,

    // capture registers, cycle t+2
    input  logic [23:0] ring0_chip,
    input  logic [23:0] ring1_chip,
    input  logic [63:0] bank_a_data,
    input  logic [63:0] bank_b_data,

    // destination bank
    output logic        write_valid,
    output logic [6:0]  write_word,
    output logic [63:0] write_data,
    output logic        busy
);

    localparam logic [1:0] KIND_F1 = 2'd0;
    localparam logic [1:0] KIND_INVERSE = 2'd2;
    localparam logic [1:0] KIND_WEIGHTING = 2'd3;

    localparam logic [1:0] ROLE_SINGLE = 2'd0;
    localparam logic [1:0] ROLE_FIRST = 2'd1;
    localparam logic [1:0] ROLE_SECOND = 2'd2;

    // Copy the pass control
    logic [1:0] kind_q;
    logic [2:0] span_log2_q;
    logic       halve_q;
    logic       source_bank_q;
    logic       carrier_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            kind_q        <= KIND_F1;
            span_log2_q   <= 3'd0;
            halve_q       <= 1'b0;
            source_bank_q <= 1'b0;
            carrier_q     <= 1'b0;
        end else begin
            kind_q        <= pass_kind;
            span_log2_q   <= pass_span_log2;
            halve_q       <= pass_halve;
            source_bank_q <= pass_source_bank;
            carrier_q     <= pass_carrier;
        end
    end

    logic f1_pass;
    logic inverse_pass;
    logic single_span;

    assign f1_pass = kind_q == KIND_F1;
    assign inverse_pass = kind_q == KIND_INVERSE;
    assign single_span = span_log2_q == 3'd0;

    // Delay the issue tags to t+2
    logic       tag1_valid;
    logic [7:0] tag1_position;
    logic       tag1_zero;
    logic       tag2_valid;
    logic [7:0] tag2_position;
    logic       tag2_zero;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
        end else begin
            tag1_valid <= issue_valid && pass_kind != KIND_WEIGHTING;
            tag2_valid <= tag1_valid;
        end
    end

    always_ff @(posedge clk) begin
        tag1_position <= issue_position;
        tag1_zero     <= issue_zero;
        tag2_position <= tag1_position;
        tag2_zero     <= tag1_zero;
    end

    // A read whose position has bit S set is the lower input of its
    // butterflies and completes them. With span 1 every word is complete.
    logic tag1_lower;
    logic tag2_lower;
    logic tag2_upper;

    assign tag1_lower = tag1_valid && (single_span || tag1_position[span_log2_q]);
    assign tag2_lower = tag2_valid && (single_span || tag2_position[span_log2_q]);
    assign tag2_upper = tag2_valid && !tag2_lower;

    // Compute the twiddle exponent
    //
    // It is computed one cycle ahead for the butterfly that stage B forms
    // next: the one completed by the read in tag1, or else the odd-position
    // butterfly of the pair completed in tag2. Both samples of a pair share
    // the exponent of the inverse transform.
    logic [7:0] exponent_position;
    logic [6:0] reversed_position;
    logic [6:0] forward_exponent;
    logic [6:0] inverse_exponent;
    logic [6:0] exponent_q;

    assign exponent_position = tag1_lower ? tag1_position : {tag2_position[7:1], 1'b1};

    always_comb begin
        for (int i = 0; i < 7; i++) begin
            reversed_position[i] = exponent_position[7 - i];
        end
    end

    assign forward_exponent = 7'(exponent_position[6:0] << (3'd7 - span_log2_q));
    assign inverse_exponent = 7'((reversed_position & (7'h7f >> span_log2_q)) << span_log2_q);

    always_ff @(posedge clk) begin
        exponent_q <= inverse_pass ? inverse_exponent : forward_exponent;
    end

    // Select the read data
    logic [23:0] chip;
    logic [31:0] chip_sample;
    logic [63:0] bank_word;

    assign chip = carrier_q ? ring1_chip : ring0_chip;
    assign chip_sample = tag2_zero ? 32'd0 : {{4{chip[23]}}, chip[23:12], {4{chip[11]}}, chip[11:0]};
    assign bank_word = source_bank_q ? bank_b_data : bank_a_data;

    // Hold the upper read
    //
    // F1 holds the upper chip. Passes of span 2 or more hold the upper word,
    // and the odd half of the lower word for the pair's second butterfly.
    logic [63:0] b_pair_word;
    logic [31:0] b_held_odd;
    logic        pair_held;
    logic        second_pending;

    always_ff @(posedge clk) begin
        if (tag2_upper) begin
            b_pair_word[31:0]  <= f1_pass ? chip_sample : bank_word[31:0];
            b_pair_word[63:32] <= bank_word[63:32];
        end
        b_held_odd <= bank_word[63:32];
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pair_held      <= 1'b0;
            second_pending <= 1'b0;
        end else begin
            pair_held      <= tag2_upper || (pair_held && !tag2_lower);
            second_pending <= tag2_lower && !single_span && !f1_pass;
        end
    end

    // Choose the butterfly operands
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic        butterfly_valid;
    logic [1:0]  butterfly_role;

    always_comb begin
        if (second_pending) begin
            operand_a = b_pair_word[63:32];
            operand_b = b_held_odd;
        end else if (single_span) begin
            operand_a = bank_word[31:0];
            operand_b = bank_word[63:32];
        end else if (f1_pass) begin
            operand_a = b_pair_word[31:0];
            operand_b = chip_sample;
        end else begin
            operand_a = b_pair_word[31:0];
            operand_b = bank_word[31:0];
        end
    end

    assign butterfly_valid = tag2_lower || second_pending;

    always_comb begin
        if (single_span) begin
            butterfly_role = ROLE_SINGLE;
        end else if (second_pending || (f1_pass && tag2_position[0])) begin
            butterfly_role = ROLE_SECOND;
        end else begin
            butterfly_role = ROLE_FIRST;
        end
    end

    // Read the twiddle
    logic [15:0] twiddle_re;
    logic [15:0] twiddle_im;

    fde_twiddle_rom u_twiddle_rom (
        .exponent   (exponent_q),
        .twiddle_re (twiddle_re),
        .twiddle_im (twiddle_im)
    );

    // Add and subtract at 17 bits
    logic signed [16:0] b_sum_re;
    logic signed [16:0] b_sum_im;
    logic signed [16:0] b_diff_re;
    logic signed [16:0] b_diff_im;
    logic signed [15:0] b_twiddle_re;
    logic signed [15:0] b_twiddle_im;
    logic        [6:0]  b_word;
    logic        [1:0]  b_role;
    logic               b_valid;

    always_ff @(posedge clk) begin
        b_sum_re     <= $signed({operand_a[15], operand_a[15:0]}) + $signed({operand_b[15], operand_b[15:0]});
        b_sum_im     <= $signed({operand_a[31], operand_a[31:16]}) + $signed({operand_b[31], operand_b[31:16]});
        b_diff_re    <= $signed({operand_a[15], operand_a[15:0]}) - $signed({operand_b[15], operand_b[15:0]});
        b_diff_im    <= $signed({operand_a[31], operand_a[31:16]}) - $signed({operand_b[31], operand_b[31:16]});
        b_twiddle_re <= twiddle_re;
        b_twiddle_im <= twiddle_im;
        b_role       <= butterfly_role;
        if (tag2_lower) begin
            b_word <= tag2_position[7:1];
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= butterfly_valid;
        end
    end

    // Multiply the difference by the twiddle
    logic signed [31:0] product_rr;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_ri;
    logic signed [31:0] product_ir;

    fde_twiddle_multiplier u_multiplier_rr (
        .multiplicand (b_diff_re),
        .multiplier   (b_twiddle_re),
        .product      (product_rr)
    );

    fde_twiddle_multiplier u_multiplier_ii (
        .multiplicand (b_diff_im),
        .multiplier   (b_twiddle_im),
        .product      (product_ii)
    );

    fde_twiddle_multiplier u_multiplier_ri (
        .multiplicand (b_diff_re),
        .multiplier   (b_twiddle_im),
        .product      (product_ri)
    );

    fde_twiddle_multiplier u_multiplier_ir (
        .multiplicand (b_diff_im),
        .multiplier   (b_twiddle_re),
        .product      (product_ir)
    );

    // Register the products beside the held sum
    logic signed [31:0] m_product_rr;
    logic signed [31:0] m_product_ii;
    logic signed [31:0] m_product_ri;
    logic signed [31:0] m_product_ir;
    logic signed [16:0] m_sum_re;
    logic signed [16:0] m_sum_im;
    logic        [6:0]  m_word;
    logic        [1:0]  m_role;
    logic               m_valid;

    always_ff @(posedge clk) begin
        m_product_rr <= product_rr;
        m_product_ii <= product_ii;
        m_product_ri <= product_ri;
        m_product_ir <= product_ir;
        m_sum_re     <= b_sum_re;
        m_sum_im     <= b_sum_im;
        m_word       <= b_word;
        m_role       <= b_role;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            m_valid <= 1'b0;
        end else begin
            m_valid <= b_valid;
        end
    end

    // Sum the products with the rounding constant
    //
    // The inverse pass takes the conjugate twiddle by the signs of the terms,
    // so the stored imaginary part of -32768 acts as +32768 exactly.
    logic signed [32:0] rounding;
    logic signed [32:0] diff_full_re;
    logic signed [32:0] diff_full_im;

    assign rounding = halve_q ? 33'sd32768 : 33'sd16384;

    always_comb begin
        if (inverse_pass) begin
            diff_full_re = m_product_rr + m_product_ii + rounding;
            diff_full_im = m_product_ir - m_product_ri + rounding;
        end else begin
            diff_full_re = m_product_rr - m_product_ii + rounding;
            diff_full_im = m_product_ri + m_product_ir + rounding;
        end
    end

    // Scale by 2^-15, or by 2^-16 in a halving pass
    logic signed [17:0] diff_scaled_re;
    logic signed [17:0] diff_scaled_im;

    assign diff_scaled_re = halve_q ? 18'(diff_full_re >>> 16) : 18'(diff_full_re >>> 15);
    assign diff_scaled_im = halve_q ? 18'(diff_full_im >>> 16) : 18'(diff_full_im >>> 15);

    // Halve the sum, which then always fits in 16 bits
    logic signed [16:0] sum_halved_re;
    logic signed [16:0] sum_halved_im;

    assign sum_halved_re = (m_sum_re + 17'sd1) >>> 1;
    assign sum_halved_im = (m_sum_im + 17'sd1) >>> 1;

    // Saturate to 16 bits
    function automatic logic [15:0] saturate_18(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            return 16'h7fff;
        end else if (value < -18'sd32768) begin
            return 16'h8000;
        end else begin
            return value[15:0];
        end
    endfunction

    function automatic logic [15:0] saturate_17(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'h7fff;
        end else if (value < -17'sd32768) begin
            return 16'h8000;
        end else begin
            return value[15:0];
        end
    endfunction

    logic [31:0] sum_sample;
    logic [31:0] diff_sample;

    assign sum_sample[15:0] = halve_q ? sum_halved_re[15:0] : saturate_17(m_sum_re);
    assign sum_sample[31:16] = halve_q ? sum_halved_im[15:0] : saturate_17(m_sum_im);
    assign diff_sample[15:0] = saturate_18(diff_scaled_re);
    assign diff_sample[31:16] = saturate_18(diff_scaled_im);

    // Re-pair the writes
    //
    // The pair's first butterfly is held. The second writes the sum word at
    // once and the difference word in the next cycle, which no butterfly of
    // the next pair can claim.
    logic [31:0] c_sum_first;
    logic [31:0] c_diff_first;
    logic [31:0] c_diff_second;
    logic [6:0]  c_diff_word;
    logic        c_first_held;
    logic        c_diff_pending;
    logic        first_done;
    logic        second_done;
    logic [6:0]  sum_word;

    assign first_done = m_valid && m_role == ROLE_FIRST;
    assign second_done = m_valid && m_role == ROLE_SECOND;

    always_ff @(posedge clk) begin
        if (first_done) begin
            c_sum_first  <= sum_sample;
            c_diff_first <= diff_sample;
        end
        c_diff_second <= diff_sample;
        c_diff_word   <= m_word;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            c_first_held   <= 1'b0;
            c_diff_pending <= 1'b0;
        end else begin
            c_first_held   <= first_done || (c_first_held && !second_done);
            c_diff_pending <= second_done;
        end
    end

    // Clear bit S of the lower position to address the upper word
    assign sum_word = m_word & ~(7'd1 << (span_log2_q - 3'd1));

    always_comb begin
        if (c_diff_pending) begin
            write_valid = 1'b1;
            write_word = c_diff_word;
            write_data = {c_diff_second, c_diff_first};
        end else if (m_role == ROLE_SECOND) begin
            write_valid = m_valid;
            write_word = sum_word;
            write_data = {sum_sample, c_sum_first};
        end else begin
            write_valid = m_valid && m_role == ROLE_SINGLE;
            write_word = m_word;
            write_data = {diff_sample, sum_sample};
        end
    end

    // Report work in flight
    //
    // busy is high in exactly the cycles in which a lane register holds a
    // read or a result: from the cycle after the issue to the last write.
    logic busy_next;

    assign busy_next = (issue_valid && pass_kind != KIND_WEIGHTING)
                       || tag1_valid
                       || tag2_upper
                       || (pair_held && !tag2_lower)
                       || butterfly_valid
                       || (tag2_lower && !single_span && !f1_pass)
                       || b_valid
                       || (m_valid && m_role != ROLE_SINGLE)
                       || c_first_held;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
        end else begin
            busy <= busy_next;
        end
    end

    // Check the issue order
    assert property (@(posedge clk) disable iff (!reset_n) !(tag2_upper && pair_held))
        else $error("lane %0d: upper read at position %0d while another is held", LANE, tag2_position);

    assert property (@(posedge clk) disable iff (!reset_n) !(tag2_lower && !single_span && !pair_held))
        else $error("lane %0d: lower read at position %0d without its upper read", LANE, tag2_position);

endmodule
