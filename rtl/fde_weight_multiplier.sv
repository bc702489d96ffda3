// Complex weight multiplier

module fde_weight_multiplier #(
    parameter logic [32:0] OFFSET = 33'd0
) (
    input  logic        clk,
    input  logic [31:0] weight,
    input  logic [31:0] sample,
    output logic [32:0] real_part,
    output logic [32:0] imag_part
);

    // Recode both weight parts into radix-4 Booth digits
    logic [7:0] real_one;
    logic [7:0] real_two;
    logic [7:0] real_negative;
    logic [7:0] imag_one;
    logic [7:0] imag_two;
    logic [7:0] imag_negative;

    logic [16:0] real_bits;
    logic [16:0] imag_bits;

    assign real_bits = {weight[15:0], 1'b0};
    assign imag_bits = {weight[31:16], 1'b0};

    for (genvar k = 0; k < 8; k++) begin : g_digit
        assign real_one[k] = real_bits[2 * k + 1] ^ real_bits[2 * k];
        assign real_two[k] = (real_bits[2 * k + 2] & ~real_bits[2 * k + 1] & ~real_bits[2 * k])
                           | (~real_bits[2 * k + 2] & real_bits[2 * k + 1] & real_bits[2 * k]);
        assign real_negative[k] = real_bits[2 * k + 2];

        assign imag_one[k] = imag_bits[2 * k + 1] ^ imag_bits[2 * k];
        assign imag_two[k] = (imag_bits[2 * k + 2] & ~imag_bits[2 * k + 1] & ~imag_bits[2 * k])
                           | (~imag_bits[2 * k + 2] & imag_bits[2 * k + 1] & imag_bits[2 * k]);
        assign imag_negative[k] = imag_bits[2 * k + 2];
    end

    // Real part, wr xr - wi xi
    // The subtraction inverts the sign of every digit of wi, which is exact
    // also for wi = -32768.
    fde_weight_tree #(
        .OFFSET (OFFSET)
    ) u_real (
        .clk                 (clk),
        .first_one           (real_one),
        .first_two           (real_two),
        .first_negative      (real_negative),
        .first_multiplicand  (sample[15:0]),
        .second_one          (imag_one),
        .second_two          (imag_two),
        .second_negative     (~imag_negative),
        .second_multiplicand (sample[31:16]),
        .m_sum               (real_part)
    );

    // Imaginary part, wr xi + wi xr
    fde_weight_tree #(
        .OFFSET (OFFSET)
    ) u_imag (
        .clk                 (clk),
        .first_one           (real_one),
        .first_two           (real_two),
        .first_negative      (real_negative),
        .first_multiplicand  (sample[31:16]),
        .second_one          (imag_one),
        .second_two          (imag_two),
        .second_negative     (imag_negative),
        .second_multiplicand (sample[15:0]),
        .m_sum               (imag_part)
    );

endmodule
