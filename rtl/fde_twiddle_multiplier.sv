// Twiddle multiplier

module fde_twiddle_multiplier (
    input  logic signed [16:0] multiplicand,
    input  logic signed [15:0] multiplier,
    output logic signed [31:0] product
);

    // The product of a 17-bit difference and a Q1.15 twiddle never
    // exceeds 65535 * 32768 in magnitude, so 32 bits hold it exactly.
    logic signed [32:0] full_product;

    assign full_product = multiplicand * multiplier;
    assign product = full_product[31:0];

endmodule
