// Andkhoy-FDE bench at the 122.88 MHz grade's clocks

`timescale 1ns / 1ps

module fde_fast_tb;
    fde_tb bench ();

    // Hold hclk at its own period
    // The bench derives hclk from +period_ns by release 1.0's ratio of 16.276
    // to 8.695 ns, which gives 15.234 ns at 8.138 ns. The grade runs hclk at
    // 16.276 ns, as release 1.0 does. The value is put back at 0.5 ns, after
    // the bench has read its plusargs at time zero in whatever order and
    // before hclk first toggles at 3.1 ns. Nothing reads it in between.
    initial begin
        #0.5;
        bench.hclk_period = 16.276;
        $display("fde_fast_tb: hclk %.3f ns", bench.hclk_period);
    end
endmodule
